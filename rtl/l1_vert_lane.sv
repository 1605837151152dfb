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

  // Stage 2 controls, one stage early
  input  logic                b_tap_zero,
  input  logic                b_mirror,
  input  logic                q_mirror,
  input  logic                write_f1_p,
  input  logic                write_f2_x,

  // Stage 3 controls, one stage early
  input  logic                c_tap_zero,
  input  logic                d_base_s1,
  input  logic                write_q_qn,
  input  logic                write_q_s1,

  // Stage 4 controls, one stage early
  input  logic                d_mirror,
  input  logic                write_f1_d2,
  input  logic                write_t_tn,
  input  logic                write_u_s1,

  // Write-back and output controls, one stage early
  input  logic                write_u_un,
  input  logic                out_high,
  input  logic                out_copy,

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

  always_ff @(posedge clk) begin
    unpack_a_base <= a_base_x ? field_x : field_f1;
    unpack_a_tap  <= a_tap_f2 ? field_f2 : field_x;
    unpack_b_base <= b_base_f2 ? field_f2 : field_q;
    unpack_c_base <= c_base_f1 ? field_f1 : field_t;
    unpack_x      <= sample_p3;
    unpack_old    <= column;
  end

  // ===========================================================================
  // Lane copies of the stage controls
  // ===========================================================================

  // Each lane registers its own copy so that no control net spans the lanes
  logic stage2_b_tap_zero;
  logic stage2_b_mirror;
  logic stage2_q_mirror;
  logic stage2_write_f1_p;
  logic stage2_write_f2_x;
  logic stage3_c_tap_zero;
  logic stage3_d_base_s1;
  logic stage3_write_q_qn;
  logic stage3_write_q_s1;
  logic stage4_d_mirror;
  logic stage4_write_f1_d2;
  logic stage4_write_t_tn;
  logic stage4_write_u_s1;
  logic stage5_write_u_un;
  logic stage5_out_high;
  logic stage5_out_copy;

  always_ff @(posedge clk) begin
    stage2_b_tap_zero  <= b_tap_zero;
    stage2_b_mirror    <= b_mirror;
    stage2_q_mirror    <= q_mirror;
    stage2_write_f1_p  <= write_f1_p;
    stage2_write_f2_x  <= write_f2_x;
    stage3_c_tap_zero  <= c_tap_zero;
    stage3_d_base_s1   <= d_base_s1;
    stage3_write_q_qn  <= write_q_qn;
    stage3_write_q_s1  <= write_q_s1;
    stage4_d_mirror    <= d_mirror;
    stage4_write_f1_d2 <= write_f1_d2;
    stage4_write_t_tn  <= write_t_tn;
    stage4_write_u_s1  <= write_u_s1;
    stage5_write_u_un  <= write_u_un;
    stage5_out_high    <= out_high;
    stage5_out_copy    <= out_copy;
  end

  // ===========================================================================
  // Stage 1 : alpha
  // ===========================================================================

  logic signed [15:0] alpha_sum;

  lift_half #(.COEF(ALPHA)) u_alpha (
    .base (unpack_a_base),
    .tap  (unpack_a_tap),
    .sum  (alpha_sum)
  );

  logic signed [15:0] stage1_r1;
  logic signed [15:0] stage1_b_base;
  logic signed [15:0] stage1_c_base;
  logic [9:0]         stage1_x;
  logic [63:0]        stage1_old;

  always_ff @(posedge clk) begin
    stage1_r1     <= alpha_sum;
    stage1_b_base <= unpack_b_base;
    stage1_c_base <= unpack_c_base;
    stage1_x      <= unpack_x;
    stage1_old    <= unpack_old;
  end

  // ===========================================================================
  // Stage 2 : beta
  // ===========================================================================

  logic signed [15:0] stage1_xq;
  logic signed [15:0] beta_tap;
  logic signed [15:0] beta_sum;
  logic signed [15:0] beta_next;

  assign stage1_xq = {{4{stage1_x[9]}}, stage1_x, 2'b00};
  assign beta_tap  = stage2_b_tap_zero ? 16'sd0 : stage1_r1;

  l1_lift_mirror #(.COEF(BETA)) u_beta (
    .base   (stage1_b_base),
    .tap    (beta_tap),
    .mirror (stage2_b_mirror),
    .sum    (beta_sum)
  );

  l1_lift_mirror #(.COEF(BETA)) u_beta_next (
    .base   (stage1_xq),
    .tap    (stage1_r1),
    .mirror (stage2_q_mirror),
    .sum    (beta_next)
  );

  logic signed [15:0] stage2_s1;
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
    stage2_s1     <= beta_sum;
    stage2_qn     <= beta_next;
    stage2_r1     <= stage1_r1;
    stage2_c_base <= stage1_c_base;
    stage2_f1     <= stage2_write_f1_p ? stage1_r1[13:0] : stage1_old[63:50];
    stage2_f2     <= stage2_write_f2_x ? stage1_x : stage1_old[49:40];
    stage2_high   <= stage1_old[63:50];
    stage2_q      <= stage1_old[39:27];
    stage2_t      <= stage1_old[26:13];
    stage2_u      <= stage1_old[12:0];
  end

  // ===========================================================================
  // Stage 3 : gamma
  // ===========================================================================

  logic signed [15:0] gamma_tap;
  logic signed [15:0] gamma_sum;
  logic signed [15:0] gamma_next;

  assign gamma_tap = stage3_c_tap_zero ? 16'sd0 : stage2_s1;

  lift_half #(.COEF(GAMMA)) u_gamma (
    .base (stage2_c_base),
    .tap  (gamma_tap),
    .sum  (gamma_sum)
  );

  lift_half #(.COEF(GAMMA)) u_gamma_next (
    .base (stage2_r1),
    .tap  (stage2_s1),
    .sum  (gamma_next)
  );

  logic signed [15:0] stage3_d2;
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
    stage3_d2     <= gamma_sum;
    stage3_tn     <= gamma_next;
    stage3_s1     <= stage2_s1;
    stage3_d_base <= stage3_d_base_s1 ? stage2_s1 : 16'(signed'(stage2_u));
    stage3_f1     <= stage2_f1;
    stage3_f2     <= stage2_f2;
    stage3_high   <= stage2_high;
    stage3_t      <= stage2_t;
    stage3_u      <= stage2_u;
    if (stage3_write_q_qn) begin
      stage3_q <= stage2_qn[12:0];
    end else if (stage3_write_q_s1) begin
      stage3_q <= stage2_s1[12:0];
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

  lift_half #(.COEF(DELTA)) u_delta_next (
    .base (stage3_s1),
    .tap  (stage3_d2),
    .sum  (delta_next)
  );

  logic signed [15:0] stage4_s2;
  logic signed [15:0] stage4_un;
  logic [13:0]        stage4_f1;
  logic [9:0]         stage4_f2;
  logic signed [15:0] stage4_high;
  logic [12:0]        stage4_q;
  logic [13:0]        stage4_t;
  logic [12:0]        stage4_u;

  // The deferred high row is scaled a stage early, off the stage-5 path
  logic signed [15:0] high_scaled;

  lift_scale #(.COEF(K)) u_scale_high (
    .value  (16'(signed'(stage3_high))),
    .scaled (high_scaled)
  );

  always_ff @(posedge clk) begin
    stage4_s2   <= delta_sum;
    stage4_un   <= delta_next;
    stage4_f1   <= stage4_write_f1_d2 ? stage3_d2[13:0] : stage3_f1;
    stage4_f2   <= stage3_f2;
    stage4_high <= high_scaled;
    stage4_q    <= stage3_q;
    stage4_t    <= stage4_write_t_tn ? stage3_tn[13:0] : stage3_t;
    stage4_u    <= stage4_write_u_s1 ? stage3_s1[12:0] : stage3_u;
  end

  // ===========================================================================
  // Stage 5 : scaling and output
  // ===========================================================================

  logic signed [15:0] low_scaled;

  lift_scale #(.COEF(INV_K)) u_scale_low (
    .value  (stage4_s2),
    .scaled (low_scaled)
  );

  // A one-line tile copies the line unscaled, the sample sits in F2
  always_ff @(posedge clk) begin
    if (stage5_out_copy) begin
      row_value <= {{4{stage4_f2[9]}}, stage4_f2, 2'b00};
    end else if (stage5_out_high) begin
      row_value <= stage4_high;
    end else begin
      row_value <= low_scaled;
    end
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
