// ===========================================================================
// lx_hstep_one.sv : one lifting step of the one-sample row pipe
// ===========================================================================

module lx_hstep_one #(
  parameter int COEF      = 0,
  parameter bit PARITY    = 1'b1,
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic signed [15:0]   in_value,
  input  logic signed [15:0]   in_tap,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic                 in_odd,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic signed [15:0]   out_value,
  output logic signed [15:0]   out_tap,
  output logic                 out_first,
  output logic                 out_last,
  output logic                 out_odd,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // Each of the three stages is a bare half-step. A sample that takes no
  // half-step in a stage gets a zero tap, since h(a, 0, k) = a exactly.
  // Every tap is prepared in a register of the stage before, already
  // selected, so that no select lies between a register and a multiplier
  // other than the gate of the upper tap. in_tap and out_tap carry the
  // same value as in_value and out_value, and feed only the multipliers.

  // =========================================================================
  // Half-step
  // =========================================================================

  // h(base, tap) = sat16(base + R(COEF tap)). The two overflow flags are
  // signs of sums of their own, with the bound folded into the rounding
  // constant, so that they come out of the adder trees together with the
  // sum instead of after it.
  localparam logic signed [34:0] COEF_Q14  = 35'(COEF);
  localparam logic signed [34:0] ROUND     = 35'sd8192;
  localparam logic signed [34:0] LIMIT     = 35'sd536870912;

  function automatic logic signed [15:0] half_step(input logic signed [15:0] base,
                                                   input logic signed [15:0] tap);
    logic signed [34:0] total;
    logic signed [34:0] above;
    logic signed [34:0] below;
    total = (35'(base) <<< 14) + 35'(tap) * COEF_Q14 + ROUND;
    above = (35'(base) <<< 14) + 35'(tap) * COEF_Q14 + (ROUND - LIMIT);
    below = (35'(base) <<< 14) + 35'(tap) * COEF_Q14 + (ROUND + LIMIT);
    if (!above[34]) begin
      return 16'sh7fff;
    end else if (below[34]) begin
      return 16'sh8000;
    end
    return total[29:14];
  endfunction

  // =========================================================================
  // Lower half-step, as the sample arrives
  // =========================================================================

  logic                 in_target;
  logic signed [15:0]   lower_tap;
  logic signed [15:0]   lower_sum;

  // A one-sample row passes unchanged
  assign in_target = (in_odd == PARITY) && !(in_first && in_last);

  assign lower_sum = half_step(in_value, lower_tap);

  // The lower tap of the next sample of the row, zero when that sample is
  // not a target. It is cleared while the window is empty, which also
  // covers the first sample after reset.
  logic center_valid;

  always_ff @(posedge clk) begin
    if (in_valid || !center_valid) begin
      lower_tap <= (in_valid && !in_last && (in_odd != PARITY)) ? in_tap : '0;
    end
  end

  // =========================================================================
  // Window
  // =========================================================================

  // The window moves on valid samples only, so a row may arrive with gaps.
  // The centre takes its upper half-step when its right neighbour arrives,
  // or at once when it ends the row.
  logic signed [15:0]   center_value;
  logic                 center_first;
  logic                 center_last;
  logic                 center_odd;
  logic [TAG_WIDTH-1:0] center_tag;
  logic                 center_upper;
  logic                 center_edge;
  logic signed [15:0]   center_mirror;
  logic                 fire;

  assign fire = center_valid && (center_last || in_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      center_valid <= 1'b0;
    end else if (in_valid) begin
      center_valid <= 1'b1;
    end else if (fire) begin
      center_valid <= 1'b0;
    end
  end

  // Mirror at the row ends: the first sample takes its right neighbour
  // twice, the last one its left neighbour twice, both in the last stage.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      center_value  <= lower_sum;
      center_first  <= in_first;
      center_last   <= in_last;
      center_odd    <= in_odd;
      center_tag    <= in_tag;
      center_upper  <= in_target && !in_last;
      center_edge   <= in_target && in_first;
      center_mirror <= in_last ? lower_tap : '0;
    end
  end

  // =========================================================================
  // Upper half-step
  // =========================================================================

  logic signed [15:0]   upper_tap;
  logic signed [15:0]   upper_sum;
  logic                 half_valid;
  logic signed [15:0]   half_value;
  logic signed [15:0]   half_tap;
  logic                 half_first;
  logic                 half_last;
  logic                 half_odd;
  logic [TAG_WIDTH-1:0] half_tag;

  assign upper_tap = center_upper ? in_tap : '0;

  assign upper_sum = half_step(center_value, upper_tap);

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    half_value <= upper_sum;
    half_tap   <= center_edge ? in_value : center_mirror;
    half_first <= center_first;
    half_last  <= center_last;
    half_odd   <= center_odd;
    half_tag   <= center_tag;
  end

  // =========================================================================
  // Edge half-step
  // =========================================================================

  logic signed [15:0] edge_sum;

  assign edge_sum = half_step(half_value, half_tap);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= half_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_value <= edge_sum;
    out_tap   <= edge_sum;
    out_first <= half_first;
    out_last  <= half_last;
    out_odd   <= half_odd;
    out_tag   <= half_tag;
  end

endmodule
