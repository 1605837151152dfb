// ===========================================================================
// lx_hpipe_one.sv : release 1.0.1 one-sample row pipe, for comparison
// ===========================================================================

module lx_hpipe_one #(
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
  output logic                 out_odd,
  output logic [TAG_WIDTH-1:0] out_tag
);

  import dwt_constants_pkg::*;

  logic                 step_valid [5];
  logic signed [15:0]   step_value [5];
  logic signed [15:0]   step_tap   [5];
  logic                 step_first [5];
  logic                 step_last  [5];
  logic                 step_odd   [5];
  logic [TAG_WIDTH-1:0] step_tag   [5];

  assign step_valid[0] = in_valid;
  assign step_value[0] = in_value;
  assign step_tap[0]   = in_value;
  assign step_first[0] = in_first;
  assign step_last[0]  = in_last;
  assign step_odd[0]   = in_odd;
  assign step_tag[0]   = in_tag;

  // =========================================================================
  // Lifting steps
  // =========================================================================

  localparam int STEP_COEF   [4] = '{ALPHA, BETA, GAMMA, DELTA};
  localparam bit STEP_PARITY [4] = '{1'b1, 1'b0, 1'b1, 1'b0};

  for (genvar s = 0; s < 4; s++) begin : g_step
    lx_hstep_one #(
      .COEF      (STEP_COEF[s]),
      .PARITY    (STEP_PARITY[s]),
      .TAG_WIDTH (TAG_WIDTH)
    ) u_step (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (step_valid[s]),
      .in_value  (step_value[s]),
      .in_tap    (step_tap[s]),
      .in_first  (step_first[s]),
      .in_last   (step_last[s]),
      .in_odd    (step_odd[s]),
      .in_tag    (step_tag[s]),
      .out_valid (step_valid[s+1]),
      .out_value (step_value[s+1]),
      .out_tap   (step_tap[s+1]),
      .out_first (step_first[s+1]),
      .out_last  (step_last[s+1]),
      .out_odd   (step_odd[s+1]),
      .out_tag   (step_tag[s+1])
    );
  end

  // =========================================================================
  // Scaling
  // =========================================================================

  logic signed [15:0] low_scaled;
  logic signed [15:0] high_scaled;
  logic               single;

  lift_scale #(.COEF(INV_K)) u_low (
    .value  (step_value[4]),
    .scaled (low_scaled)
  );

  // The high scaling takes the second copy of the step result
  lift_scale #(.COEF(K)) u_high (
    .value  (step_tap[4]),
    .scaled (high_scaled)
  );

  // A one-sample row is copied to the low band without scaling
  assign single = step_first[4] && step_last[4];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= step_valid[4];
    end
  end

  always_ff @(posedge clk) begin
    out_value <= single ? step_value[4] : (step_odd[4] ? high_scaled : low_scaled);
    out_odd   <= step_odd[4];
    out_tag   <= step_tag[4];
  end

endmodule
