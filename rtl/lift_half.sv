// ===========================================================================
// lift_half.sv : one rounded and saturated lifting half-step
// ===========================================================================

module lift_half #(
  parameter int COEF     = 0,
  parameter bit SATURATE = 1'b1
) (
  input  logic signed [15:0] base,
  input  logic signed [15:0] tap,
  output logic signed [15:0] sum
);

  localparam logic signed [34:0] COEF_Q14 = 35'(COEF);

  logic signed [34:0] scaled_sum;
  logic signed [20:0] total;

  // base + R(COEF * tap) equals one sum shifted once, because base is an
  // integer at the output scale; a single adder tree then serves both.
  assign scaled_sum = (35'(base) <<< 14) + 35'(tap) * COEF_Q14 + 35'sd8192;
  assign total = 21'(scaled_sum >>> 14);

  // Saturation to 16 bits. Without it the sum wraps, which a caller may
  // choose only where a bound analysis shows that it never leaves the range.
  if (SATURATE) begin : g_saturate
    assign sum = (total > 21'sd32767)  ? 16'sh7fff :
                 (total < -21'sd32768) ? 16'sh8000 :
                                         total[15:0];
  end else begin : g_wrap
    assign sum = total[15:0];
  end

endmodule
