// ===========================================================================
// lift_scale.sv : rounded and saturated scaling by a constant
// ===========================================================================

module lift_scale #(
  parameter int COEF     = 0,
  parameter bit SATURATE = 1'b1
) (
  input  logic signed [15:0] value,
  output logic signed [15:0] scaled
);

  localparam logic signed [16:0] COEF_Q14 = 17'(COEF);

  logic signed [32:0] product;
  logic signed [18:0] rounded;

  assign product = 33'(value) * 33'(COEF_Q14);
  assign rounded = 19'((product + 33'sd8192) >>> 14);

  // Saturation to 16 bits, left out only where the result is known to fit
  if (SATURATE) begin : g_saturate
    assign scaled = (rounded > 19'sd32767)  ? 16'sh7fff :
                    (rounded < -19'sd32768) ? 16'sh8000 :
                                              rounded[15:0];
  end else begin : g_wrap
    assign scaled = rounded[15:0];
  end

endmodule
