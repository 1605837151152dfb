// ===========================================================================
// l1_lift_mirror.sv : lifting half-step with optional edge mirror
// ===========================================================================

// With mirror set the result is base + 2 R(COEF * tap), which equals two
// half-steps on the same neighbour because the level-1 column values never
// saturate between them (dwtm Arithmetic, section 7). For the same reason
// the result is not clamped.
module l1_lift_mirror #(
  parameter int COEF = 0
) (
  input  logic signed [15:0] base,
  input  logic signed [15:0] tap,
  input  logic               mirror,
  output logic signed [15:0] sum
);

  localparam logic signed [34:0] COEF_Q14 = 35'(COEF);
  localparam logic [13:0]        COEF_LOW = 14'(COEF);

  logic [13:0]        low_product;
  logic signed [34:0] single_sum;
  logic signed [34:0] double_sum;

  // Bit 13 of COEF * tap, from the low bits alone
  assign low_product = tap[13:0] * COEF_LOW;

  // Both forms are one adder tree each, so the mirror costs only the
  // final choice. 2 R(p) equals (2 p + 2^14 p[13]) >> 14 exactly, whereas
  // rounding 2 p once would differ from two roundings for half the taps.
  assign single_sum = (35'(base) <<< 14) + 35'(tap) * COEF_Q14 + 35'sd8192;
  assign double_sum = (35'(base) <<< 14) + 35'(tap) * (COEF_Q14 <<< 1)
                      + (35'(low_product[13]) <<< 14);

  assign sum = mirror ? double_sum[29:14] : single_sum[29:14];

endmodule
