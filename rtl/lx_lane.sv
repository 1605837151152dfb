// ===========================================================================
// lx_lane.sv : two-column vertical lane of levels 2-5
// ===========================================================================

module lx_lane #(
  parameter int TAG_WIDTH = 1,
  parameter int COLUMNS   = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic [3:0]           in_kind,
  input  logic                 in_top2,
  input  logic                 in_top4,
  input  logic                 in_out,
  input  logic                 in_full,
  input  logic                 in_second,
  input  logic [16*COLUMNS-1:0] in_x,
  input  logic [64*COLUMNS-1:0] in_word,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 wb_valid,
  output logic [127:0]         wb_word,
  output logic                 out_valid,
  output logic                 out_high,
  output logic signed [15:0]   out_even,
  output logic signed [15:0]   out_odd,
  output logic                 out_full,
  output logic [TAG_WIDTH-1:0] out_tag
);

  import dwt_constants_pkg::*;

  // Pass kinds
  localparam logic [3:0] KIND_LOAD = 4'd0;
  localparam logic [3:0] KIND_P    = 4'd1;
  localparam logic [3:0] KIND_PD1  = 4'd2;
  localparam logic [3:0] KIND_EVEN = 4'd3;
  localparam logic [3:0] KIND_COPY = 4'd4;
  localparam logic [3:0] KIND_FQ   = 4'd5;
  localparam logic [3:0] KIND_FD   = 4'd6;
  localparam logic [3:0] KIND_FS   = 4'd7;
  localparam logic [3:0] KIND_FM   = 4'd8;
  localparam logic [3:0] KIND_FT   = 4'd9;
  localparam logic [3:0] KIND_FL   = 4'd10;

  // Operand sources
  localparam logic [1:0] ALPHA_BASE_R0   = 2'd0;
  localparam logic [1:0] ALPHA_BASE_X    = 2'd1;
  localparam logic [1:0] ALPHA_BASE_R1   = 2'd2;
  localparam logic [1:0] ALPHA_BASE_ZERO = 2'd3;
  localparam logic [1:0] ALPHA_TAP_X     = 2'd0;
  localparam logic [1:0] ALPHA_TAP_R0    = 2'd1;
  localparam logic [1:0] ALPHA_TAP_ZERO  = 2'd2;
  localparam logic [1:0] TAP_ZERO        = 2'd0;
  localparam logic [1:0] TAP_CHAIN       = 2'd1;
  localparam logic [1:0] TAP_FIELD       = 2'd2;

  // Write-back sources
  localparam logic [1:0] F0_X      = 2'd0;
  localparam logic [1:0] F0_R0     = 2'd1;
  localparam logic [1:0] F0_ALPHA  = 2'd2;
  localparam logic [1:0] F0_ALPHA2 = 2'd3;
  localparam logic [1:0] F1_ALPHA  = 2'd0;
  localparam logic [1:0] F1_BETA2  = 2'd1;
  localparam logic [1:0] F1_GAMMA  = 2'd2;

  // Column state, 64 bits: R3 R2 R1 R0
  typedef struct packed {
    logic signed [15:0] r3;
    logic signed [15:0] r2;
    logic signed [15:0] r1;
    logic signed [15:0] r0;
  } state_t;

  typedef struct packed {
    logic                 write;
    logic                 emit;
    logic                 high;
    logic                 copy;
    logic                 full;
    logic                 load;
    logic [1:0]           alpha_base;
    logic [1:0]           alpha_tap;
    logic                 beta1_base_r0;
    logic [1:0]           beta2_tap;
    logic                 beta2_base_r0;
    logic                 gamma_high;
    logic [1:0]           gamma_tap;
    logic                 delta2_base_field;
    logic [1:0]           delta2_tap;
    logic [1:0]           f0_sel;
    logic                 f0_beta2;
    logic [1:0]           f1_sel;
    logic                 f3_delta2;
    logic [TAG_WIDTH-1:0] tag;
  } ctrl_t;

  // =========================================================================
  // Half-step
  // =========================================================================

  // h(base, tap, k) = sat16(base + R(k tap)). The two overflow flags are
  // signs of sums of their own, with the bound folded into the rounding
  // constant, so that they come out of the adder trees together with the
  // sum instead of after it.
  localparam logic signed [34:0] ROUND = 35'sd8192;
  localparam logic signed [34:0] LIMIT = 35'sd536870912;

  function automatic logic signed [15:0] half_step(input logic signed [15:0] base,
                                                   input logic signed [15:0] tap,
                                                   input int                 coef);
    logic signed [34:0] total;
    logic signed [34:0] above;
    logic signed [34:0] below;
    total = (35'(base) <<< 14) + 35'(tap) * 35'(coef) + ROUND;
    above = (35'(base) <<< 14) + 35'(tap) * 35'(coef) + (ROUND - LIMIT);
    below = (35'(base) <<< 14) + 35'(tap) * 35'(coef) + (ROUND + LIMIT);
    if (!above[34]) begin
      return 16'sh7fff;
    end else if (below[34]) begin
      return 16'sh8000;
    end
    return total[29:14];
  endfunction

  // =========================================================================
  // Pass decode
  // =========================================================================

  // A low-row pass runs the even chain and a high-row pass completes the
  // split state {x, d1, s1, d2}, with Q on the second beta unit, T on gamma
  // and U on the second delta unit. The bases of those two units come from
  // a select of two registers, which stays off the multiplier's path.
  //
  // In a low-row pass gamma takes s1 from before the top-edge beta
  // half-step. The two differ only at m = 1, where d2 is never read.
  ctrl_t in_ctrl;

  always_comb begin
    in_ctrl = '0;
    in_ctrl.full  = in_full;
    in_ctrl.tag   = in_tag;
    in_ctrl.write = 1'b1;
    in_ctrl.emit  = in_out;
    in_ctrl.alpha_tap = ALPHA_TAP_ZERO;
    case (in_kind)
      KIND_LOAD, KIND_EVEN, KIND_FD, KIND_FM, KIND_FL: begin
        in_ctrl.load       = (in_kind == KIND_LOAD);
        in_ctrl.beta2_tap  = in_top2 ? TAP_CHAIN : TAP_ZERO;
        in_ctrl.gamma_tap  = (in_kind == KIND_FL) ? TAP_ZERO : TAP_CHAIN;
        in_ctrl.delta2_tap = in_top4 ? TAP_CHAIN : TAP_ZERO;
        in_ctrl.f0_sel     = F0_X;
        in_ctrl.f1_sel     = F1_ALPHA;
        case (in_kind)
          KIND_EVEN: begin
            in_ctrl.alpha_base = ALPHA_BASE_R0;
            in_ctrl.alpha_tap  = ALPHA_TAP_X;
          end
          KIND_FD: begin
            in_ctrl.alpha_base = ALPHA_BASE_R0;
            in_ctrl.f0_beta2   = 1'b1;
          end
          KIND_FM, KIND_FL: begin
            in_ctrl.alpha_base = ALPHA_BASE_ZERO;
            in_ctrl.f0_beta2   = 1'b1;
            in_ctrl.f1_sel     = F1_GAMMA;
          end
          default: begin
            in_ctrl.alpha_base = ALPHA_BASE_ZERO;
          end
        endcase
      end
      KIND_P, KIND_PD1, KIND_FQ, KIND_FS, KIND_FT: begin
        in_ctrl.high              = 1'b1;
        in_ctrl.beta2_base_r0     = (in_kind != KIND_FQ);
        in_ctrl.beta2_tap         = (in_kind == KIND_FQ) ? TAP_CHAIN :
                                    (in_kind == KIND_P || in_kind == KIND_PD1) ? TAP_FIELD : TAP_ZERO;
        in_ctrl.gamma_high        = 1'b1;
        in_ctrl.gamma_tap         = (in_kind == KIND_FT) ? TAP_ZERO : TAP_FIELD;
        in_ctrl.delta2_base_field = 1'b1;
        in_ctrl.delta2_tap        = in_top2 ? TAP_ZERO : TAP_FIELD;
        in_ctrl.f0_sel            = F0_R0;
        in_ctrl.f1_sel            = F1_BETA2;
        in_ctrl.f3_delta2         = 1'b1;
        case (in_kind)
          KIND_P: begin
            in_ctrl.alpha_base = ALPHA_BASE_X;
            in_ctrl.alpha_tap  = ALPHA_TAP_R0;
            in_ctrl.f0_sel     = F0_ALPHA;
          end
          KIND_PD1: begin
            in_ctrl.alpha_base = ALPHA_BASE_X;
            in_ctrl.alpha_tap  = ALPHA_TAP_R0;
            in_ctrl.f0_sel     = F0_ALPHA2;
          end
          KIND_FQ: begin
            // Q takes two beta half-steps with d1 = R1, so alpha hands R1
            // on to the first beta unit's tap
            in_ctrl.alpha_base    = ALPHA_BASE_R1;
            in_ctrl.beta1_base_r0 = 1'b1;
          end
          default: begin
            in_ctrl.alpha_base = ALPHA_BASE_ZERO;
          end
        endcase
      end
      KIND_COPY: begin
        in_ctrl.copy       = 1'b1;
        in_ctrl.write      = 1'b0;
        in_ctrl.alpha_base = ALPHA_BASE_ZERO;
        in_ctrl.f0_sel     = F0_X;
      end
      default: begin
        in_ctrl.write = 1'b0;
        in_ctrl.emit  = 1'b0;
      end
    endcase
  end

  // =========================================================================
  // Control pipeline
  // =========================================================================

  logic  valid [7];
  ctrl_t ctrl  [7];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 7; s++) begin
        valid[s] <= 1'b0;
      end
    end else begin
      valid[0] <= in_valid;
      for (int s = 1; s < 7; s++) begin
        valid[s] <= valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    ctrl[0] <= in_ctrl;
    for (int s = 1; s < 7; s++) begin
      ctrl[s] <= ctrl[s-1];
    end
  end

  // =========================================================================
  // Columns
  // =========================================================================

  state_t             wb_state  [COLUMNS];
  logic signed [15:0] out_next  [COLUMNS];
  logic signed [15:0] out_value [COLUMNS];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column

    state_t             in_state;
    logic signed [15:0] x;

    assign in_state = in_word[64*c +: 64];
    assign x        = in_x[16*c +: 16];

    // -----------------------------------------------------------------------
    // Stage 0: operands
    // -----------------------------------------------------------------------

    // A load ignores its read data. The bases of alpha, of the first beta
    // unit, of gamma and of the first delta unit are then zero, and they
    // are cleared in the registers that feed them, off the half-steps.

    // F0 carries R0 up to the second beta unit in a high-row pass, which
    // writes F0 no earlier than stage 3, and F3 carries R2 up to the second
    // delta unit, so neither needs a register of its own
    logic signed [15:0] s0_base;
    logic signed [15:0] s0_tap;
    logic signed [15:0] s0_f0;
    logic signed [15:0] s0_r1;
    logic signed [15:0] s0_f3;
    logic signed [15:0] s0_r3;

    always_ff @(posedge clk) begin
      case (in_ctrl.alpha_base)
        ALPHA_BASE_R0: s0_base <= in_state.r0;
        ALPHA_BASE_X:  s0_base <= x;
        ALPHA_BASE_R1: s0_base <= in_state.r1;
        default:       s0_base <= '0;
      endcase
      case (in_ctrl.alpha_tap)
        ALPHA_TAP_X:  s0_tap <= x;
        ALPHA_TAP_R0: s0_tap <= in_state.r0;
        default:      s0_tap <= '0;
      endcase
      s0_f0 <= (in_ctrl.f0_sel == F0_X) ? x : in_state.r0;
      s0_r1 <= in_state.r1;
      s0_f3 <= in_state.r2;
      s0_r3 <= in_state.r3;
    end

    // -----------------------------------------------------------------------
    // Stage 1: alpha
    // -----------------------------------------------------------------------

    logic signed [15:0] alpha_sum;
    logic signed [15:0] s1_alpha;
    logic signed [15:0] s1_alpha_tap;
    logic signed [15:0] s1_f0;
    logic signed [15:0] s1_r1;
    logic signed [15:0] s1_f3;
    logic signed [15:0] s1_r3;

    assign alpha_sum = half_step(s0_base, s0_tap, ALPHA);

    // The alpha result is held twice, so that the beta multiplier has a
    // register of its own
    always_ff @(posedge clk) begin
      s1_alpha     <= alpha_sum;
      s1_alpha_tap <= alpha_sum;
      s1_f0        <= s0_f0;
      s1_r1        <= ctrl[0].load ? '0 : s0_r1;
      s1_f3        <= s0_f3;
      s1_r3        <= s0_r3;
    end

    // -----------------------------------------------------------------------
    // Stage 2: first beta, second alpha
    // -----------------------------------------------------------------------

    logic signed [15:0] beta1_base;
    logic signed [15:0] s2_beta;
    logic signed [15:0] s2_alpha2;
    logic signed [15:0] s2_beta2_tap;
    logic signed [15:0] s2_f0;
    logic signed [15:0] s2_f1;
    logic signed [15:0] s2_r1;
    logic signed [15:0] s2_f3;
    logic signed [15:0] s2_r3;

    assign beta1_base = ctrl[1].beta1_base_r0 ? s1_f0 : s1_r1;

    always_ff @(posedge clk) begin
      s2_beta   <= half_step(beta1_base, s1_alpha_tap, BETA);
      s2_alpha2 <= half_step(s1_alpha, s1_f0, ALPHA);
      case (ctrl[1].beta2_tap)
        TAP_CHAIN: s2_beta2_tap <= s1_alpha_tap;
        TAP_FIELD: s2_beta2_tap <= s1_r1;
        default:   s2_beta2_tap <= '0;
      endcase
      s2_f0 <= s1_f0;
      s2_f1 <= s1_alpha;
      s2_r1 <= s1_r1;
      s2_f3 <= s1_f3;
      s2_r3 <= s1_r3;
    end

    // -----------------------------------------------------------------------
    // Stage 3: second beta
    // -----------------------------------------------------------------------

    logic signed [15:0] beta2_base;
    logic signed [15:0] s3_beta2;
    logic signed [15:0] s3_gamma_base;
    logic signed [15:0] s3_gamma_tap;
    logic signed [15:0] s3_f0;
    logic signed [15:0] s3_f1;
    logic signed [15:0] s3_f3;
    logic signed [15:0] s3_r3;

    assign beta2_base = ctrl[2].beta2_base_r0 ? s2_f0 : s2_beta;

    always_ff @(posedge clk) begin
      s3_beta2      <= half_step(beta2_base, s2_beta2_tap, BETA);
      if (ctrl[2].load) begin
        s3_gamma_base <= '0;
      end else begin
        s3_gamma_base <= ctrl[2].gamma_high ? s2_r1 : s2_f3;
      end
      case (ctrl[2].gamma_tap)
        TAP_CHAIN: s3_gamma_tap <= s2_beta;
        TAP_FIELD: s3_gamma_tap <= s2_f3;
        default:   s3_gamma_tap <= '0;
      endcase
      case (ctrl[2].f0_sel)
        F0_ALPHA:  s3_f0 <= s2_f1;
        F0_ALPHA2: s3_f0 <= s2_alpha2;
        default:   s3_f0 <= s2_f0;
      endcase
      s3_f1 <= s2_f1;
      s3_f3 <= s2_f3;
      s3_r3 <= s2_r3;
    end

    // -----------------------------------------------------------------------
    // Stage 4: gamma
    // -----------------------------------------------------------------------

    logic signed [15:0] gamma_sum;
    logic signed [15:0] s4_gamma;
    logic signed [15:0] s4_gamma_copy;
    logic signed [15:0] s4_f0;
    logic signed [15:0] s4_f1;
    logic signed [15:0] s4_f2;
    logic signed [15:0] s4_f3;
    logic signed [15:0] s4_r3;

    assign gamma_sum = half_step(s3_gamma_base, s3_gamma_tap, GAMMA);

    // gamma is held twice, once for the first delta multiplier alone
    always_ff @(posedge clk) begin
      s4_gamma      <= gamma_sum;
      s4_gamma_copy <= gamma_sum;
      s4_f0         <= ctrl[3].f0_beta2 ? s3_beta2 : s3_f0;
      s4_f1         <= (ctrl[3].f1_sel == F1_BETA2) ? s3_beta2 : s3_f1;
      s4_f2         <= s3_beta2;
      s4_f3         <= s3_f3;
      s4_r3         <= ctrl[3].load ? '0 : s3_r3;
    end

    // -----------------------------------------------------------------------
    // Stage 5: first delta
    // -----------------------------------------------------------------------

    logic signed [15:0] s5_delta;
    logic signed [15:0] s5_delta2_tap;
    logic signed [15:0] s5_f0;
    logic signed [15:0] s5_f1;
    logic signed [15:0] s5_f2;
    logic signed [15:0] s5_f3;

    always_ff @(posedge clk) begin
      s5_delta <= half_step(s4_r3, s4_gamma, DELTA);
      case (ctrl[4].delta2_tap)
        TAP_CHAIN: s5_delta2_tap <= s4_gamma_copy;
        TAP_FIELD: s5_delta2_tap <= s4_r3;
        default:   s5_delta2_tap <= '0;
      endcase
      s5_f0 <= s4_f0;
      s5_f1 <= (ctrl[4].f1_sel == F1_GAMMA) ? s4_gamma_copy : s4_f1;
      s5_f2 <= ctrl[4].high ? s4_gamma_copy : s4_f2;
      s5_f3 <= ctrl[4].high ? s4_f3 : s4_gamma_copy;
    end

    // -----------------------------------------------------------------------
    // Stage 6: second delta, high-row scaling
    // -----------------------------------------------------------------------

    logic signed [15:0] delta2_base;
    logic signed [15:0] high_scaled;
    logic signed [15:0] s6_delta2;
    logic signed [15:0] s6_high;
    logic signed [15:0] s6_f0;
    logic signed [15:0] s6_f1;
    logic signed [15:0] s6_f2;
    logic signed [15:0] s6_f3;

    assign delta2_base = ctrl[5].delta2_base_field ? s5_f3 : s5_delta;

    // The high row scales R3, which the second delta unit has as its tap
    // in every high-row pass that emits. It is scaled here, a stage ahead
    // of the low row, so that only one scaler meets the output select.
    lift_scale #(.COEF(K)) u_scale_high (
      .value  (s5_delta2_tap),
      .scaled (high_scaled)
    );

    always_ff @(posedge clk) begin
      s6_delta2 <= half_step(delta2_base, s5_delta2_tap, DELTA);
      s6_high   <= high_scaled;
      s6_f0     <= s5_f0;
      s6_f1     <= s5_f1;
      s6_f2     <= s5_f2;
      s6_f3     <= s5_f3;
    end

    assign wb_state[c] = '{r3: ctrl[6].f3_delta2 ? s6_delta2 : s6_f3, r2: s6_f2, r1: s6_f1, r0: s6_f0};

    // -----------------------------------------------------------------------
    // Stage 7: low-row scaling
    // -----------------------------------------------------------------------

    logic signed [15:0] low_scaled;

    lift_scale #(.COEF(INV_K)) u_scale_low (
      .value  (s6_delta2),
      .scaled (low_scaled)
    );

    // A copy pass leaves x unscaled
    always_comb begin
      if (ctrl[6].copy) begin
        out_next[c] = s6_f0;
      end else if (ctrl[6].high) begin
        out_next[c] = s6_high;
      end else begin
        out_next[c] = low_scaled;
      end
    end

  end

  // =========================================================================
  // Outputs
  // =========================================================================

  if (COLUMNS == 2) begin : g_pair

    always_ff @(posedge clk) begin
      out_value[0] <= out_next[0];
      out_value[1] <= out_next[1];
    end

    assign wb_valid = valid[6] && ctrl[6].write;
    assign wb_word  = {wb_state[1], wb_state[0]};
    assign out_even = out_value[0];
    assign out_odd  = out_value[1];

    always_ff @(posedge clk) begin
      if (rst) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= valid[6] && ctrl[6].emit;
      end
    end

    always_ff @(posedge clk) begin
      out_high <= ctrl[6].high;
      out_full <= ctrl[6].full;
      out_tag  <= ctrl[6].tag;
    end

  end else begin : g_single

    // The even column of a pair enters one cycle ahead of the odd one, and
    // the columns alternate in every cycle, valid or not. The even column's
    // write-back and output wait one cycle, so that the word and the pair
    // leave together in the odd column's cycle and then hold for two.
    logic               second [7];
    state_t             wb_first;
    logic signed [15:0] out_first;
    logic signed [15:0] pair_even;
    logic signed [15:0] pair_odd;

    always_ff @(posedge clk) begin
      second[0] <= in_second;
      for (int s = 1; s < 7; s++) begin
        second[s] <= second[s-1];
      end
    end

    always_ff @(posedge clk) begin
      if (!second[6]) begin
        wb_first  <= wb_state[0];
        out_first <= out_next[0];
      end
    end

    assign wb_valid = valid[6] && ctrl[6].write && second[6];
    assign wb_word  = {wb_state[0], wb_first};
    assign out_even = pair_even;
    assign out_odd  = pair_odd;

    always_ff @(posedge clk) begin
      if (rst) begin
        out_valid <= 1'b0;
      end else if (second[6]) begin
        out_valid <= valid[6] && ctrl[6].emit;
      end
    end

    always_ff @(posedge clk) begin
      if (second[6]) begin
        pair_even <= out_first;
        pair_odd  <= out_next[0];
        out_high  <= ctrl[6].high;
        out_full  <= ctrl[6].full;
        out_tag   <= ctrl[6].tag;
      end
    end

  end

  // =========================================================================
  // Checks
  // =========================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!in_valid || in_kind <= KIND_FL)
        else $error("lx_lane: unknown pass kind %0d", in_kind);
    end
  end

  if (COLUMNS != 1 && COLUMNS != 2) begin : g_columns_check
    $error("lx_lane: COLUMNS must be 1 or 2, not %0d", COLUMNS);
  end

endmodule
