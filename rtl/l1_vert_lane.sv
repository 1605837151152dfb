// ===========================================================================
// l1_vert_lane.sv : level-1 vertical lifting datapath of one lane
// ===========================================================================

module l1_vert_lane
  import dwt_constants_pkg::*;
(
  input  logic                clk,

  input  logic [9:0]          sample,
  input  logic [127:0]        sram_rdata,
  input  logic                read_capture,

  // Unpack
  input  logic                column_odd,
  input  logic                a_base_x,
  input  logic                a_tap_f2,
  input  logic                b_base_f2,
  input  logic                c_base_f1,
  input  logic                a_zero,
  input  logic                b_zero,

  // Stage 2 controls, one stage early
  input  logic                b_mirror,
  input  logic                q_mirror,
  input  logic                write_f1_p,
  input  logic                write_f2_x,

  // Stage 3 controls, one stage early
  input  logic                d_base_q,
  input  logic                write_q_qn,
  input  logic                write_q_s1,

  // Stage 4 controls, one stage early
  input  logic                d_mirror,
  input  logic                write_f1_d2,
  input  logic                write_t_tn,
  input  logic                write_u_s1,

  // Stage 4 output choice, two stages early
  input  logic                pick_copy,

  // Write-back and output controls, one stage early
  input  logic                write_u_un,
  input  logic                pick_low,

  // Write-back, in the stage-4 cycle
  input  logic                stash_load,
  input  logic                write_load,
  input  logic                pending_load,
  input  logic                pending_issue,

  output logic [127:0]        sram_wdata,
  output logic signed [15:0]  row_value
);

  // Column word: F1 [63:50], F2 [49:40], Q [39:27], T [26:13], U [12:0]

  // ===========================================================================
  // Sample delay to the unpack stage
  // ===========================================================================

  logic [9:0]  sample_p1;
  logic [9:0]  sample_p2;
  logic [9:0]  sample_p3;

  always_ff @(posedge clk) begin
    sample_p1 <= sample;
    sample_p2 <= sample_p1;
    sample_p3 <= sample_p2;
  end

  // ===========================================================================
  // Line SRAM read register
  // ===========================================================================

  logic [127:0] read_word;

  always_ff @(posedge clk) begin
    if (read_capture) begin
      read_word <= sram_rdata;
    end
  end

  // ===========================================================================
  // Unpack
  // ===========================================================================

  logic [63:0]        column;
  logic signed [15:0] field_f1;
  logic signed [15:0] field_f2;
  logic signed [15:0] field_q;
  logic signed [15:0] field_t;
  logic signed [15:0] field_x;

  assign column   = column_odd ? read_word[127:64] : read_word[63:0];
  assign field_f1 = 16'(signed'(column[63:50]));
  assign field_f2 = {{4{column[49]}}, column[49:40], 2'b00};
  assign field_q  = 16'(signed'(column[39:27]));
  assign field_t  = 16'(signed'(column[26:13]));
  assign field_x  = {{4{sample_p3[9]}}, sample_p3, 2'b00};

  logic signed [15:0] unpack_a_base;
  logic signed [15:0] unpack_a_tap;
  logic signed [15:0] unpack_b_base;
  logic signed [15:0] unpack_c_base;
  logic [9:0]         unpack_x;
  logic [63:0]        unpack_old;

  // A zeroed operand pair makes d1 zero, and a zeroed b base makes s1
  // zero, which replaces a zero-tap choice in the half-step stages
  always_ff @(posedge clk) begin
    if (a_zero) begin
      unpack_a_base <= '0;
      unpack_a_tap  <= '0;
    end else begin
      unpack_a_base <= a_base_x ? field_x : field_f1;
      unpack_a_tap  <= a_tap_f2 ? field_f2 : field_x;
    end
    if (b_zero) begin
      unpack_b_base <= '0;
    end else begin
      unpack_b_base <= b_base_f2 ? field_f2 : field_q;
    end
    unpack_c_base <= c_base_f1 ? field_f1 : field_t;
    unpack_x      <= sample_p3;
    unpack_old    <= column;
  end

  // ===========================================================================
  // Lane copies of the stage controls
  // ===========================================================================

  // Each lane registers its own copy so that no control net spans the lanes
  logic stage2_b_mirror;
  logic stage2_q_mirror;
  logic stage2_write_f1_p;
  logic stage2_write_f2_x;
  logic stage3_d_base_q;
  logic stage3_write_q_qn;
  logic stage3_write_q_s1;
  logic stage4_d_mirror;
  logic stage4_write_f1_d2;
  logic stage4_write_t_tn;
  logic stage4_write_u_s1;
  logic stage4_pick_copy;
  logic stage5_write_u_un;
  logic stage5_pick_low;

  always_ff @(posedge clk) begin
    stage2_b_mirror    <= b_mirror;
    stage2_q_mirror    <= q_mirror;
    stage2_write_f1_p  <= write_f1_p;
    stage2_write_f2_x  <= write_f2_x;
    stage3_d_base_q    <= d_base_q;
    stage3_write_q_qn  <= write_q_qn;
    stage3_write_q_s1  <= write_q_s1;
    stage4_d_mirror    <= d_mirror;
    stage4_write_f1_d2 <= write_f1_d2;
    stage4_write_t_tn  <= write_t_tn;
    stage4_write_u_s1  <= write_u_s1;
    stage4_pick_copy   <= pick_copy;
    stage5_write_u_un  <= write_u_un;
    stage5_pick_low    <= pick_low;
  end

  // ===========================================================================
  // Stage 1 : alpha
  // ===========================================================================

  logic signed [15:0] alpha_sum;

  // No level-1 half-step or scaling reaches the 16-bit limits (dwtm
  // Arithmetic, section 7), so the clamps are left out of this lane
  lift_half #(.COEF(ALPHA), .SATURATE(1'b0)) u_alpha (
    .base (unpack_a_base),
    .tap  (unpack_a_tap),
    .sum  (alpha_sum)
  );

  logic signed [15:0] stage1_r1;
  logic signed [15:0] stage1_r1_next;
  logic signed [15:0] stage1_b_base;
  logic signed [15:0] stage1_c_base;
  logic [9:0]         stage1_x;
  logic [63:0]        stage1_old;

  // Each stage result is held twice: one copy feeds the main unit of the
  // next stage and the other the next-field unit and the write-back, so
  // that no register drives more than one or two multipliers.
  always_ff @(posedge clk) begin
    stage1_r1      <= alpha_sum;
    stage1_r1_next <= alpha_sum;
    stage1_b_base  <= unpack_b_base;
    stage1_c_base  <= unpack_c_base;
    stage1_x       <= unpack_x;
    stage1_old     <= unpack_old;
  end

  // ===========================================================================
  // Stage 2 : beta
  // ===========================================================================

  logic signed [15:0] stage1_xq;
  logic signed [15:0] beta_sum;
  logic signed [15:0] beta_next;

  assign stage1_xq = {{4{stage1_x[9]}}, stage1_x, 2'b00};

  l1_lift_mirror #(.COEF(BETA)) u_beta (
    .base   (stage1_b_base),
    .tap    (stage1_r1),
    .mirror (stage2_b_mirror),
    .sum    (beta_sum)
  );

  l1_lift_mirror #(.COEF(BETA)) u_beta_next (
    .base   (stage1_xq),
    .tap    (stage1_r1_next),
    .mirror (stage2_q_mirror),
    .sum    (beta_next)
  );

  logic signed [15:0] stage2_s1;
  logic signed [15:0] stage2_s1_next;
  logic signed [15:0] stage2_qn;
  logic signed [15:0] stage2_r1;
  logic signed [15:0] stage2_c_base;
  logic [13:0]        stage2_f1;
  logic [9:0]         stage2_f2;
  logic [13:0]        stage2_high;
  logic [12:0]        stage2_q;
  logic [13:0]        stage2_t;
  logic [12:0]        stage2_u;

  always_ff @(posedge clk) begin
    stage2_s1      <= beta_sum;
    stage2_s1_next <= beta_sum;
    stage2_qn      <= beta_next;
    stage2_r1      <= stage1_r1_next;
    stage2_c_base  <= stage1_c_base;
    stage2_f1      <= stage2_write_f1_p ? stage1_r1_next[13:0] : stage1_old[63:50];
    stage2_f2      <= stage2_write_f2_x ? stage1_x : stage1_old[49:40];
    stage2_high    <= stage1_old[63:50];
    stage2_q       <= stage1_old[39:27];
    stage2_t       <= stage1_old[26:13];
    stage2_u       <= stage1_old[12:0];
  end

  // ===========================================================================
  // Stage 3 : gamma
  // ===========================================================================

  logic signed [15:0] gamma_sum;
  logic signed [15:0] gamma_next;

  lift_half #(.COEF(GAMMA), .SATURATE(1'b0)) u_gamma (
    .base (stage2_c_base),
    .tap  (stage2_s1),
    .sum  (gamma_sum)
  );

  lift_half #(.COEF(GAMMA), .SATURATE(1'b0)) u_gamma_next (
    .base (stage2_r1),
    .tap  (stage2_s1_next),
    .sum  (gamma_next)
  );

  logic signed [15:0] stage3_d2;
  logic signed [15:0] stage3_d2_next;
  logic signed [15:0] stage3_tn;
  logic signed [15:0] stage3_s1;
  logic signed [15:0] stage3_d_base;
  logic [13:0]        stage3_f1;
  logic [9:0]         stage3_f2;
  logic [13:0]        stage3_high;
  logic [12:0]        stage3_q;
  logic [13:0]        stage3_t;
  logic [12:0]        stage3_u;

  always_ff @(posedge clk) begin
    stage3_d2      <= gamma_sum;
    stage3_d2_next <= gamma_sum;
    stage3_tn      <= gamma_next;
    stage3_s1      <= stage2_s1_next;
    stage3_d_base  <= stage3_d_base_q ? 16'(signed'(stage2_q)) : 16'(signed'(stage2_u));
    stage3_f1      <= stage2_f1;
    stage3_f2      <= stage2_f2;
    stage3_high    <= stage2_high;
    stage3_t       <= stage2_t;
    stage3_u       <= stage2_u;
    if (stage3_write_q_qn) begin
      stage3_q <= stage2_qn[12:0];
    end else if (stage3_write_q_s1) begin
      stage3_q <= stage2_s1_next[12:0];
    end else begin
      stage3_q <= stage2_q;
    end
  end

  // ===========================================================================
  // Stage 4 : delta
  // ===========================================================================

  logic signed [15:0] delta_sum;
  logic signed [15:0] delta_next;

  l1_lift_mirror #(.COEF(DELTA)) u_delta (
    .base   (stage3_d_base),
    .tap    (stage3_d2),
    .mirror (stage4_d_mirror),
    .sum    (delta_sum)
  );

  lift_half #(.COEF(DELTA), .SATURATE(1'b0)) u_delta_next (
    .base (stage3_s1),
    .tap  (stage3_d2_next),
    .sum  (delta_next)
  );

  logic signed [15:0] stage4_s2;
  logic signed [15:0] stage4_un;
  logic [13:0]        stage4_f1;
  logic [9:0]         stage4_f2;
  logic signed [15:0] stage4_other;
  logic [12:0]        stage4_q;
  logic [13:0]        stage4_t;
  logic [12:0]        stage4_u;

  // The deferred high row is scaled a stage early, off the stage-5 path
  logic signed [15:0] high_scaled;

  lift_scale #(.COEF(K), .SATURATE(1'b0)) u_scale_high (
    .value  (16'(signed'(stage3_high))),
    .scaled (high_scaled)
  );

  always_ff @(posedge clk) begin
    stage4_s2    <= delta_sum;
    stage4_un    <= delta_next;
    stage4_f1    <= stage4_write_f1_d2 ? stage3_d2_next[13:0] : stage3_f1;
    stage4_f2    <= stage3_f2;
    stage4_other <= stage4_pick_copy ? {{4{stage3_f2[9]}}, stage3_f2, 2'b00} : high_scaled;
    stage4_q     <= stage3_q;
    stage4_t     <= stage4_write_t_tn ? stage3_tn[13:0] : stage3_t;
    stage4_u     <= stage4_write_u_s1 ? stage3_s1[12:0] : stage3_u;
  end

  // ===========================================================================
  // Stage 5 : scaling and output
  // ===========================================================================

  logic signed [15:0] low_scaled;

  lift_scale #(.COEF(INV_K), .SATURATE(1'b0)) u_scale_low (
    .value  (stage4_s2),
    .scaled (low_scaled)
  );

  // The high row and the unscaled copy of a one-line tile (the sample
  // sits in F2) are chosen in stage 4, off the scaling path
  always_ff @(posedge clk) begin
    row_value <= stage5_pick_low ? low_scaled : stage4_other;
  end

  // ===========================================================================
  // Write-back
  // ===========================================================================

  logic [63:0]  new_column;
  logic [63:0]  stash;
  logic [127:0] new_word;
  logic [127:0] pending_word;
  logic [127:0] write_word;

  assign new_column = {stage4_f1, stage4_f2, stage4_q, stage4_t,
                       stage5_write_u_un ? stage4_un[12:0] : stage4_u};
  assign new_word   = {new_column, stash};

  always_ff @(posedge clk) begin
    if (stash_load) begin
      stash <= new_column;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_load) begin
      pending_word <= new_word;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_issue) begin
      write_word <= pending_word;
    end else if (write_load) begin
      write_word <= new_word;
    end
  end

  assign sram_wdata = write_word;

endmodule
