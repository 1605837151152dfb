// ===========================================================================
// lx_hpipe.sv : two-sample row pipe, four lifting steps and scaling
// ===========================================================================

module lx_hpipe #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic signed [15:0]   in_even,
  input  logic signed [15:0]   in_odd,
  input  logic                 in_full,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic signed [15:0]   out_low,
  output logic signed [15:0]   out_high,
  output logic                 out_full,
  output logic                 out_first,
  output logic                 out_last,
  output logic [TAG_WIDTH-1:0] out_tag
);

  import dwt_constants_pkg::*;

  logic                 step_valid [5];
  logic signed [15:0]   step_even  [5];
  logic signed [15:0]   step_odd   [5];
  logic                 step_full  [5];
  logic                 step_first [5];
  logic                 step_last  [5];
  logic [TAG_WIDTH-1:0] step_tag   [5];

  assign step_valid[0] = in_valid;
  assign step_even[0]  = in_even;
  assign step_odd[0]   = in_odd;
  assign step_full[0]  = in_full;
  assign step_first[0] = in_first;
  assign step_last[0]  = in_last;
  assign step_tag[0]   = in_tag;

  // =========================================================================
  // Lifting steps
  // =========================================================================

  localparam int STEP_COEF   [4] = '{ALPHA, BETA, GAMMA, DELTA};
  localparam bit STEP_PARITY [4] = '{1'b1, 1'b0, 1'b1, 1'b0};

  for (genvar s = 0; s < 4; s++) begin : g_step
    lx_hstep #(
      .COEF      (STEP_COEF[s]),
      .PARITY    (STEP_PARITY[s]),
      .TAG_WIDTH (TAG_WIDTH)
    ) u_step (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (step_valid[s]),
      .in_even   (step_even[s]),
      .in_odd    (step_odd[s]),
      .in_full   (step_full[s]),
      .in_first  (step_first[s]),
      .in_last   (step_last[s]),
      .in_tag    (step_tag[s]),
      .out_valid (step_valid[s+1]),
      .out_even  (step_even[s+1]),
      .out_odd   (step_odd[s+1]),
      .out_full  (step_full[s+1]),
      .out_first (step_first[s+1]),
      .out_last  (step_last[s+1]),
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
    .value  (step_even[4]),
    .scaled (low_scaled)
  );

  lift_scale #(.COEF(K)) u_high (
    .value  (step_odd[4]),
    .scaled (high_scaled)
  );

  // A one-sample row is copied to the low band without scaling
  assign single = step_first[4] && !step_full[4];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= step_valid[4];
    end
  end

  always_ff @(posedge clk) begin
    out_low   <= single ? step_even[4] : low_scaled;
    out_high  <= high_scaled;
    out_full  <= step_full[4];
    out_first <= step_first[4];
    out_last  <= step_last[4];
    out_tag   <= step_tag[4];
  end

endmodule
