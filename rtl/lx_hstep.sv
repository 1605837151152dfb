// ===========================================================================
// lx_hstep.sv : one lifting step of a row pipe
// ===========================================================================

module lx_hstep #(
  parameter int COEF      = 0,
  parameter bit PARITY    = 1'b1,
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic signed [15:0]   in_value,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic                 in_odd,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic signed [15:0]   out_value,
  output logic                 out_first,
  output logic                 out_last,
  output logic                 out_odd,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // =========================================================================
  // Window
  // =========================================================================

  // The window moves on valid samples only, so a row may arrive with gaps.
  // The centre is lifted when its right neighbour arrives, or at once when
  // it ends the row.
  logic                 center_valid;
  logic signed [15:0]   center_value;
  logic                 center_first;
  logic                 center_last;
  logic                 center_odd;
  logic [TAG_WIDTH-1:0] center_tag;
  logic signed [15:0]   left_value;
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

  always_ff @(posedge clk) begin
    if (in_valid) begin
      center_value <= in_value;
      center_first <= in_first;
      center_last  <= in_last;
      center_odd   <= in_odd;
      center_tag   <= in_tag;
    end
    if (fire) begin
      left_value <= center_value;
    end
  end

  // =========================================================================
  // First half-step
  // =========================================================================

  logic                 target;
  logic signed [15:0]   lower;
  logic signed [15:0]   upper;
  logic signed [15:0]   partial;
  logic                 half_valid;
  logic                 half_target;
  logic signed [15:0]   half_value;
  logic signed [15:0]   half_upper;
  logic                 half_first;
  logic                 half_last;
  logic                 half_odd;
  logic [TAG_WIDTH-1:0] half_tag;

  // Whole-sample mirror at both row ends, and a one-sample row passes
  assign target = (center_odd == PARITY) && !(center_first && center_last);
  assign lower = center_first ? in_value : left_value;
  assign upper = center_last ? left_value : in_value;

  lift_half #(.COEF(COEF)) u_lower (
    .base (center_value),
    .tap  (lower),
    .sum  (partial)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    half_target <= target;
    half_value  <= target ? partial : center_value;
    half_upper  <= upper;
    half_first  <= center_first;
    half_last   <= center_last;
    half_odd    <= center_odd;
    half_tag    <= center_tag;
  end

  // =========================================================================
  // Second half-step
  // =========================================================================

  logic signed [15:0] full;

  lift_half #(.COEF(COEF)) u_upper (
    .base (half_value),
    .tap  (half_upper),
    .sum  (full)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= half_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_value <= half_target ? full : half_value;
    out_first <= half_first;
    out_last  <= half_last;
    out_odd   <= half_odd;
    out_tag   <= half_tag;
  end

endmodule
