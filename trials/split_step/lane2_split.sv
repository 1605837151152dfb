// ===========================================================================
// lane2_split.sv : widened lane 2 of the split-step schedule
// ===========================================================================

module lane2_split (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [2:0]   in_kind,
  input  logic [31:0]  in_x,
  input  logic [127:0] in_word,
  output logic         low_valid,
  output logic [31:0]  low_pair,
  output logic         wb_valid,
  output logic [127:0] wb_word
);

  import dwt_constants_pkg::*;
  import split_trial_pkg::*;

  // Pass kinds. Even-last has the arithmetic of even, and m is the
  // vertical row 2m of the pass.
  localparam logic [2:0] KIND_LOAD = 3'd0;
  localparam logic [2:0] KIND_EVEN = 3'd1;
  localparam logic [2:0] KIND_TOP2 = 3'd2;
  localparam logic [2:0] KIND_TOP4 = 3'd3;
  localparam logic [2:0] KIND_COPY = 3'd4;

  typedef struct packed {
    logic signed [15:0] u;
    logic signed [15:0] t;
    logic signed [15:0] q;
    logic signed [15:0] a;
  } state_t;

  typedef struct packed {
    logic valid;
    logic load;
    logic copy;
    logic top2;
    logic top4;
    logic out_low;
  } ctrl_t;

  // =========================================================================
  // Control
  // =========================================================================

  ctrl_t in_ctrl;
  ctrl_t ctrl [1:6];

  assign in_ctrl.valid   = in_valid;
  assign in_ctrl.load    = (in_kind == KIND_LOAD);
  assign in_ctrl.copy    = (in_kind == KIND_COPY);
  assign in_ctrl.top2    = (in_kind == KIND_TOP2);
  assign in_ctrl.top4    = (in_kind == KIND_TOP4);
  assign in_ctrl.out_low = (in_kind == KIND_EVEN) || (in_kind == KIND_TOP4) || (in_kind == KIND_COPY);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s <= 6; s++) begin
        ctrl[s].valid <= 1'b0;
      end
    end else begin
      ctrl[1].valid <= in_ctrl.valid;
      for (int s = 2; s <= 6; s++) begin
        ctrl[s].valid <= ctrl[s-1].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    {ctrl[1].load, ctrl[1].copy, ctrl[1].top2, ctrl[1].top4, ctrl[1].out_low} <=
      {in_ctrl.load, in_ctrl.copy, in_ctrl.top2, in_ctrl.top4, in_ctrl.out_low};
    for (int s = 2; s <= 6; s++) begin
      {ctrl[s].load, ctrl[s].copy, ctrl[s].top2, ctrl[s].top4, ctrl[s].out_low} <=
        {ctrl[s-1].load, ctrl[s-1].copy, ctrl[s-1].top2, ctrl[s-1].top4, ctrl[s-1].out_low};
    end
  end

  // =========================================================================
  // Columns
  // =========================================================================

  state_t             wb_state [2];
  logic signed [15:0] low      [2];

  for (genvar c = 0; c < 2; c++) begin : g_column

    state_t             in_state;
    logic signed [15:0] x;

    assign in_state = in_word[64*c +: 64];
    assign x        = in_x[16*c +: 16];

    // Stage 1: d1
    logic signed [15:0] s1_x;
    logic signed [15:0] s1_d1;
    logic signed [15:0] s1_q;
    logic signed [15:0] s1_t;
    logic signed [15:0] s1_u;

    always_ff @(posedge clk) begin
      s1_x  <= x;
      s1_d1 <= half_step(in_state.a, x, ALPHA);
      s1_q  <= in_state.q;
      s1_t  <= in_state.t;
      s1_u  <= in_state.u;
    end

    // Stage 2: first beta half-step, top tap
    logic signed [15:0] s2_x;
    logic signed [15:0] s2_d1;
    logic signed [15:0] s2_d1_top;
    logic signed [15:0] s2_s1_mid;
    logic signed [15:0] s2_t;
    logic signed [15:0] s2_u;

    always_ff @(posedge clk) begin
      s2_x      <= s1_x;
      s2_d1     <= s1_d1;
      s2_d1_top <= ctrl[1].top2 ? s1_d1 : '0;
      s2_s1_mid <= half_step(s1_q, s1_d1, BETA);
      s2_t      <= s1_t;
      s2_u      <= s1_u;
    end

    // Stage 3: s1, with the mirrored d1 at m = 1
    logic signed [15:0] s3_x;
    logic signed [15:0] s3_d1;
    logic signed [15:0] s3_s1;
    logic signed [15:0] s3_t;
    logic signed [15:0] s3_u;

    always_ff @(posedge clk) begin
      s3_x  <= s2_x;
      s3_d1 <= s2_d1;
      s3_s1 <= half_step(s2_s1_mid, s2_d1_top, BETA);
      s3_t  <= s2_t;
      s3_u  <= s2_u;
    end

    // Stage 4: d2
    logic signed [15:0] s4_x;
    logic signed [15:0] s4_d1;
    logic signed [15:0] s4_s1;
    logic signed [15:0] s4_d2;
    logic signed [15:0] s4_t;
    logic signed [15:0] s4_u;

    always_ff @(posedge clk) begin
      s4_x  <= s3_x;
      s4_d1 <= s3_d1;
      s4_s1 <= s3_s1;
      s4_d2 <= half_step(s3_t, s3_s1, GAMMA);
      s4_t  <= s3_t;
      s4_u  <= s3_u;
    end

    // Write-back word, to the SRAM's own write register
    always_comb begin
      if (ctrl[4].load) begin
        wb_state[c] = '{u: s4_u, t: s4_t, q: s4_x, a: s4_x};
      end else begin
        wb_state[c] = '{u: s4_d2, t: s4_s1, q: s4_d1, a: s4_x};
      end
    end

    // Stage 5: first delta half-step, top tap
    logic signed [15:0] s5_x;
    logic signed [15:0] s5_s2_mid;
    logic signed [15:0] s5_d2_top;

    always_ff @(posedge clk) begin
      s5_x      <= s4_x;
      s5_s2_mid <= half_step(s4_u, s4_d2, DELTA);
      s5_d2_top <= ctrl[4].top4 ? s4_d2 : '0;
    end

    // Stage 6: s2, with the mirrored d2 at m = 2
    logic signed [15:0] s6_x;
    logic signed [15:0] s6_s2;

    always_ff @(posedge clk) begin
      s6_x  <= s5_x;
      s6_s2 <= half_step(s5_s2_mid, s5_d2_top, DELTA);
    end

    // Stage 7: scaling, a copy pass keeps x
    logic signed [15:0] scaled;

    lift_scale #(.COEF(INV_K)) u_scale (
      .value  (s6_s2),
      .scaled (scaled)
    );

    always_ff @(posedge clk) begin
      low[c] <= ctrl[6].copy ? s6_x : scaled;
    end

  end

  // =========================================================================
  // Outputs
  // =========================================================================

  assign wb_valid = ctrl[4].valid && !ctrl[4].copy;
  assign wb_word  = {wb_state[1], wb_state[0]};
  assign low_pair = {low[1], low[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      low_valid <= 1'b0;
    end else begin
      low_valid <= ctrl[6].valid && ctrl[6].out_low;
    end
  end

endmodule
