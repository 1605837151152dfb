// ===========================================================================
// l1_lift_mirror.sv : lifting half-step with optional edge mirror
// ===========================================================================

// With mirror set the result is base + 2 R(COEF * tap), which equals two
// half-steps on the same neighbour because the level-1 column values never
// saturate between them.
module l1_lift_mirror #(
  parameter int COEF = 0
) (
  input  logic signed [15:0] base,
  input  logic signed [15:0] tap,
  input  logic               mirror,
  output logic signed [15:0] sum
);

  localparam logic signed [16:0] COEF_Q14 = 17'(COEF);

  logic signed [32:0] product;
  logic signed [18:0] rounded;
  logic signed [19:0] addend;
  logic signed [19:0] total;

  // Product, rounded half up to two fractional bits
  assign product = 33'(tap) * 33'(COEF_Q14);
  assign rounded = 19'((product + 33'sd8192) >>> 14);
  assign addend  = mirror ? (20'(rounded) <<< 1) : 20'(rounded);

  // Sum, saturated to 16 bits
  assign total = 20'(base) + addend;
  assign sum = (total > 20'sd32767)  ? 16'sh7fff :
               (total < -20'sd32768) ? 16'sh8000 :
                                       total[15:0];

endmodule
