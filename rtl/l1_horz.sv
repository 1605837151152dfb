// ===========================================================================
// l1_horz.sv : level-1 horizontal lifting engine and band packing
// ===========================================================================

module l1_horz
  import dwt_constants_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        run_next,
  input  logic        scan_en,
  input  logic        tile_start,
  input  logic        tile_active,

  input  logic        row_valid,
  input  logic        row_high,
  input  logic        row_first,
  input  logic        row_second,
  input  logic        row_last,
  input  logic [16*LANES-1:0] row_data,

  output logic        ll1_valid,
  output logic [8*LANES-1:0]  ll1_data,
  output logic        ll1_row_last,

  output logic        d1_valid,
  output logic [1:0]  d1_band,
  output logic [63:0] d1_data,
  output logic [5:0]  d1_row,
  output logic [7:0]  d1_beat,
  output logic        d1_row_last
);

  localparam logic [1:0] BAND_HL = 2'd1;
  localparam logic [1:0] BAND_LH = 2'd2;
  localparam logic [1:0] BAND_HH = 2'd3;

  // Slot j of a row holds input columns 4j to 4j+3 and, after the four
  // steps, output columns 4j-4 to 4j-1, so each step reaches one slot back
  // through a register of the previous slot's values. The slot after a
  // row's last beat finishes that row with mirrored taps on its low-side
  // units while its high-side units start the next row.
  typedef struct packed {
    logic valid;
    logic first;
    logic second;
    logic flush;
    logic out_valid;
    logic out_high;
    logic out_last;
  } flags_t;

  // ===========================================================================
  // Clock gate
  // ===========================================================================

  logic rst_local;
  logic run;
  logic busy;
  logic gate_enable;
  logic gclk;

  always_ff @(posedge clk) begin
    rst_local <= rst;
    run       <= run_next;
  end

  assign gate_enable = (run && (tile_active || busy)) || rst_local;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // ===========================================================================
  // Engine
  // ===========================================================================

  if (LANES == 2) begin : g_two_lane

    l1_horz_two_lane u_engine (
      .clk          (gclk),
      .rst          (rst_local),
      .tile_start   (tile_start),
      .row_valid    (row_valid),
      .row_high     (row_high),
      .row_first    (row_first),
      .row_second   (row_second),
      .row_last     (row_last),
      .row_data     (row_data),
      .ll1_valid    (ll1_valid),
      .ll1_data     (ll1_data),
      .ll1_row_last (ll1_row_last),
      .d1_valid     (d1_valid),
      .d1_band      (d1_band),
      .d1_data      (d1_data),
      .d1_row       (d1_row),
      .d1_beat      (d1_beat),
      .d1_row_last  (d1_row_last),
      .busy         (busy)
    );

  end else begin : g_four_lane

    if (LANES != 4) begin : g_lanes_check
      $error("l1_horz: LANES = %0d is not built; use 2 or 4", LANES);
    end

    // ===========================================================================
    // Slot flags
    // ===========================================================================

    logic   flush_next;
    logic   previous_high;
    flags_t flags_h0;
    flags_t flags_h1;
    flags_t flags_h2;
    flags_t flags_h3;
    flags_t flags_h4;
    flags_t flags_h5;
    flags_t flags_h6;
    flags_t flags_h7;
    flags_t flags_h8;
    flags_t flags_h9;

    always_ff @(posedge gclk) begin
      if (rst_local) begin
        flush_next <= 1'b0;
      end else begin
        flush_next <= row_valid && row_last;
      end
    end

    always_ff @(posedge gclk) begin
      if (row_valid) begin
        previous_high <= row_high;
      end
    end

    assign flags_h0.valid     = row_valid;
    assign flags_h0.first     = row_valid && row_first;
    assign flags_h0.second    = row_valid && row_second;
    assign flags_h0.flush     = flush_next;
    assign flags_h0.out_valid = (row_valid && !row_first) || flush_next;
    assign flags_h0.out_high  = flush_next ? previous_high : row_high;
    assign flags_h0.out_last  = flush_next;

    always_ff @(posedge gclk) begin
      if (rst_local) begin
        flags_h1 <= '0;
        flags_h2 <= '0;
        flags_h3 <= '0;
        flags_h4 <= '0;
        flags_h5 <= '0;
        flags_h6 <= '0;
        flags_h7 <= '0;
        flags_h8 <= '0;
        flags_h9 <= '0;
      end else begin
        flags_h1 <= flags_h0;
        flags_h2 <= flags_h1;
        flags_h3 <= flags_h2;
        flags_h4 <= flags_h3;
        flags_h5 <= flags_h4;
        flags_h6 <= flags_h5;
        flags_h7 <= flags_h6;
        flags_h8 <= flags_h7;
        flags_h9 <= flags_h8;
      end
    end

    // ===========================================================================
    // Lifting datapath
    // ===========================================================================

    // Register names per lane: stage<n>_q holds lane position <lane> of slot
    // stage n, previous<n>_q the previous slot's value at stage n
    logic signed [15:0] h0 [4];
    logic signed [15:0] h1 [4];
    logic signed [15:0] h2 [4];
    logic signed [15:0] h3 [4];
    logic signed [15:0] h4 [4];
    logic signed [15:0] h5 [4];
    logic signed [15:0] h6 [4];
    logic signed [15:0] h7 [4];
    logic signed [15:0] h8 [4];
    logic signed [15:0] h9 [4];
    logic signed [15:0] p0 [4];
    logic signed [15:0] p2 [4];
    logic signed [15:0] p4 [4];
    logic signed [15:0] p6 [4];
    logic signed [15:0] n1 [4];
    logic signed [15:0] n2 [4];
    logic signed [15:0] n3 [4];
    logic signed [15:0] n4 [4];
    logic signed [15:0] n5 [4];
    logic signed [15:0] n6 [4];
    logic signed [15:0] n7 [4];
    logic signed [15:0] n8 [4];
    logic signed [15:0] n9 [4];
    logic signed [15:0] tap1;
    logic signed [15:0] tap1_next;
    logic signed [15:0] tap5;
    logic signed [15:0] tap5_next;
    logic signed [15:0] tap2_high;
    logic signed [15:0] tap7_low;

    for (genvar lane = 0; lane < 4; lane++) begin : g_input
      assign h0[lane] = row_data[16*lane +: 16];
    end

    // No level-1 row half-step or scaling reaches the 16-bit limits (dwtm
    // Arithmetic, section 7), so every unit below leaves its clamp out

    // Step 1, alpha. Lanes of stage 1: r0, partial d1[4j+1], r2, partial d1[4j-1]
    lift_half #(.COEF(ALPHA), .SATURATE(1'b0)) u_alpha_low_a (
      .base (p0[3]),
      .tap  (p0[2]),
      .sum  (n1[3])
    );

    lift_half #(.COEF(ALPHA), .SATURATE(1'b0)) u_alpha_high_a (
      .base (h0[1]),
      .tap  (h0[0]),
      .sum  (n1[1])
    );

    assign n1[0]     = h0[0];
    assign n1[2]     = h0[2];
    assign tap1_next = flags_h0.flush ? p0[2] : h0[0];

    // Stage 2 lanes: r0, d1[4j+1], r2, d1[4j-1]
    lift_half #(.COEF(ALPHA), .SATURATE(1'b0)) u_alpha_low_b (
      .base (h1[3]),
      .tap  (tap1),
      .sum  (n2[3])
    );

    lift_half #(.COEF(ALPHA), .SATURATE(1'b0)) u_alpha_high_b (
      .base (h1[1]),
      .tap  (h1[2]),
      .sum  (n2[1])
    );

    assign n2[0] = h1[0];
    assign n2[2] = h1[2];

    // Step 2, beta. Stage 3 lanes: partial s1[4j], d1[4j+1], partial s1[4j-2], d1[4j-1]
    assign tap2_high = flags_h2.first ? h2[1] : h2[3];

    lift_half #(.COEF(BETA), .SATURATE(1'b0)) u_beta_high_a (
      .base (h2[0]),
      .tap  (tap2_high),
      .sum  (n3[0])
    );

    lift_half #(.COEF(BETA), .SATURATE(1'b0)) u_beta_low_a (
      .base (p2[2]),
      .tap  (p2[1]),
      .sum  (n3[2])
    );

    assign n3[1] = h2[1];
    assign n3[3] = h2[3];

    // Stage 4 lanes: s1[4j], d1[4j+1], s1[4j-2], d1[4j-1]
    lift_half #(.COEF(BETA), .SATURATE(1'b0)) u_beta_high_b (
      .base (h3[0]),
      .tap  (h3[1]),
      .sum  (n4[0])
    );

    lift_half #(.COEF(BETA), .SATURATE(1'b0)) u_beta_low_b (
      .base (h3[2]),
      .tap  (h3[3]),
      .sum  (n4[2])
    );

    assign n4[1] = h3[1];
    assign n4[3] = h3[3];

    // Step 3, gamma. Stage 5 lanes: s1[4j], partial d2[4j-3], s1[4j-2], partial d2[4j-1]
    lift_half #(.COEF(GAMMA), .SATURATE(1'b0)) u_gamma_low_a (
      .base (p4[1]),
      .tap  (p4[0]),
      .sum  (n5[1])
    );

    lift_half #(.COEF(GAMMA), .SATURATE(1'b0)) u_gamma_high_a (
      .base (h4[3]),
      .tap  (h4[2]),
      .sum  (n5[3])
    );

    assign n5[0]     = h4[0];
    assign n5[2]     = h4[2];
    assign tap5_next = flags_h4.flush ? h4[2] : h4[0];

    // Stage 6 lanes: s1[4j], d2[4j-3], s1[4j-2], d2[4j-1]
    lift_half #(.COEF(GAMMA), .SATURATE(1'b0)) u_gamma_low_b (
      .base (h5[1]),
      .tap  (h5[2]),
      .sum  (n6[1])
    );

    lift_half #(.COEF(GAMMA), .SATURATE(1'b0)) u_gamma_high_b (
      .base (h5[3]),
      .tap  (tap5),
      .sum  (n6[3])
    );

    assign n6[0] = h5[0];
    assign n6[2] = h5[2];

    // Step 4, delta. Stage 7 lanes: partial s2[4j-4], d2[4j-3], partial s2[4j-2], d2[4j-1]
    assign tap7_low = flags_h6.second ? h6[1] : p6[3];

    lift_half #(.COEF(DELTA), .SATURATE(1'b0)) u_delta_low_a (
      .base (p6[0]),
      .tap  (tap7_low),
      .sum  (n7[0])
    );

    lift_half #(.COEF(DELTA), .SATURATE(1'b0)) u_delta_high_a (
      .base (h6[2]),
      .tap  (h6[1]),
      .sum  (n7[2])
    );

    assign n7[1] = h6[1];
    assign n7[3] = h6[3];

    // Stage 8 lanes: s2[4j-4], d2[4j-3], s2[4j-2], d2[4j-1]
    lift_half #(.COEF(DELTA), .SATURATE(1'b0)) u_delta_low_b (
      .base (h7[0]),
      .tap  (h7[1]),
      .sum  (n8[0])
    );

    lift_half #(.COEF(DELTA), .SATURATE(1'b0)) u_delta_high_b (
      .base (h7[2]),
      .tap  (h7[3]),
      .sum  (n8[2])
    );

    assign n8[1] = h7[1];
    assign n8[3] = h7[3];

    // Scaling. Stage 9 lanes: low 2j-2, high 2j-2, low 2j-1, high 2j-1
    lift_scale #(.COEF(INV_K), .SATURATE(1'b0)) u_scale_low0 (
      .value  (h8[0]),
      .scaled (n9[0])
    );

    lift_scale #(.COEF(K), .SATURATE(1'b0)) u_scale_high0 (
      .value  (h8[1]),
      .scaled (n9[1])
    );

    lift_scale #(.COEF(INV_K), .SATURATE(1'b0)) u_scale_low1 (
      .value  (h8[2]),
      .scaled (n9[2])
    );

    lift_scale #(.COEF(K), .SATURATE(1'b0)) u_scale_high1 (
      .value  (h8[3]),
      .scaled (n9[3])
    );

    // Pipeline and previous-slot registers
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic signed [15:0] stage1_q;
      logic signed [15:0] stage2_q;
      logic signed [15:0] stage3_q;
      logic signed [15:0] stage4_q;
      logic signed [15:0] stage5_q;
      logic signed [15:0] stage6_q;
      logic signed [15:0] stage7_q;
      logic signed [15:0] stage8_q;
      logic signed [15:0] stage9_q;
      logic signed [15:0] previous0_q;
      logic signed [15:0] previous2_q;
      logic signed [15:0] previous4_q;
      logic signed [15:0] previous6_q;

      always_ff @(posedge gclk) begin
        stage1_q <= n1[lane];
        stage2_q <= n2[lane];
        stage3_q <= n3[lane];
        stage4_q <= n4[lane];
        stage5_q <= n5[lane];
        stage6_q <= n6[lane];
        stage7_q <= n7[lane];
        stage8_q <= n8[lane];
        stage9_q <= n9[lane];
      end

      always_ff @(posedge gclk) begin
        if (flags_h0.valid) begin
          previous0_q <= h0[lane];
        end
        if (flags_h2.valid) begin
          previous2_q <= h2[lane];
        end
        if (flags_h4.valid) begin
          previous4_q <= h4[lane];
        end
        if (flags_h6.valid) begin
          previous6_q <= h6[lane];
        end
      end

      assign h1[lane] = stage1_q;
      assign h2[lane] = stage2_q;
      assign h3[lane] = stage3_q;
      assign h4[lane] = stage4_q;
      assign h5[lane] = stage5_q;
      assign h6[lane] = stage6_q;
      assign h7[lane] = stage7_q;
      assign h8[lane] = stage8_q;
      assign h9[lane] = stage9_q;
      assign p0[lane] = previous0_q;
      assign p2[lane] = previous2_q;
      assign p4[lane] = previous4_q;
      assign p6[lane] = previous6_q;
    end

    // Mirror taps, selected one stage ahead
    always_ff @(posedge gclk) begin
      tap1 <= tap1_next;
      tap5 <= tap5_next;
    end

    // ===========================================================================
    // Band packing
    // ===========================================================================

    // Each output slot gives two coefficients of each of its two bands. A
    // beat of four leaves at every odd slot. In a high row the HH1 beat
    // waits one cycle behind its LH1 beat, so that no band has beats on d1
    // in consecutive cycles. With an odd BEATS the half beats at the row end
    // wait in the spill registers, and the empty slot that then follows
    // every row leaves room for them.
    logic [8:0]  out_index;
    logic [5:0]  low_row;
    logic [5:0]  high_row;
    logic [31:0] hold_low;
    logic [31:0] hold_high;
    logic [31:0] pair_low;
    logic [31:0] pair_high;
    logic        odd_slot;
    logic        slot_low;
    logic        slot_high;
    logic [7:0]  out_beat;

    logic        spill_valid;
    logic [1:0]  spill_band;
    logic [63:0] spill_data;
    logic [5:0]  spill_row;
    logic [7:0]  spill_beat;
    logic        spill_last;
    logic        spill2_valid;
    logic [63:0] spill2_data;

    assign pair_low  = {h9[2], h9[0]};
    assign pair_high = {h9[3], h9[1]};
    assign odd_slot  = out_index[0];
    assign slot_low  = flags_h9.out_valid && !flags_h9.out_high;
    assign slot_high = flags_h9.out_valid && flags_h9.out_high;
    assign out_beat  = out_index[8:1];

    always_ff @(posedge gclk) begin
      if (rst_local || tile_start) begin
        out_index <= '0;
        low_row   <= '0;
        high_row  <= '0;
      end else if (flags_h9.out_valid) begin
        out_index <= flags_h9.out_last ? '0 : out_index + 9'd1;
        if (flags_h9.out_last && !flags_h9.out_high) begin
          low_row <= low_row + 6'd1;
        end
        if (flags_h9.out_last && flags_h9.out_high) begin
          high_row <= high_row + 6'd1;
        end
      end
    end

    always_ff @(posedge gclk) begin
      if (flags_h9.out_valid && !odd_slot) begin
        hold_low  <= pair_low;
        hold_high <= pair_high;
      end
    end

    // LL1
    always_ff @(posedge gclk) begin
      if (rst_local) begin
        ll1_valid <= 1'b0;
      end else begin
        ll1_valid <= slot_low;
      end
    end

    always_ff @(posedge gclk) begin
      ll1_data     <= pair_low;
      ll1_row_last <= flags_h9.out_last;
    end

    // Detail beats
    always_ff @(posedge gclk) begin
      if (rst_local) begin
        d1_valid     <= 1'b0;
        spill_valid  <= 1'b0;
        spill2_valid <= 1'b0;
      end else if (slot_low && odd_slot) begin
        d1_valid    <= 1'b1;
        d1_band     <= BAND_HL;
        d1_data     <= {pair_high, hold_high};
        d1_row      <= low_row;
        d1_beat     <= out_beat;
        d1_row_last <= flags_h9.out_last;
      end else if (slot_low && flags_h9.out_last) begin
        d1_valid    <= 1'b0;
        spill_valid <= 1'b1;
        spill_band  <= BAND_HL;
        spill_data  <= {32'd0, pair_high};
        spill_row   <= low_row;
        spill_beat  <= out_beat;
        spill_last  <= 1'b1;
      end else if (slot_high && odd_slot) begin
        d1_valid    <= 1'b1;
        d1_band     <= BAND_LH;
        d1_data     <= {pair_low, hold_low};
        d1_row      <= high_row;
        d1_beat     <= out_beat;
        d1_row_last <= flags_h9.out_last;
        spill_valid <= 1'b1;
        spill_band  <= BAND_HH;
        spill_data  <= {pair_high, hold_high};
        spill_row   <= high_row;
        spill_beat  <= out_beat;
        spill_last  <= flags_h9.out_last;
      end else if (slot_high && flags_h9.out_last) begin
        d1_valid     <= spill_valid;
        d1_band      <= spill_band;
        d1_data      <= spill_data;
        d1_row       <= spill_row;
        d1_beat      <= spill_beat;
        d1_row_last  <= spill_last;
        spill_valid  <= 1'b1;
        spill_band   <= BAND_LH;
        spill_data   <= {32'd0, pair_low};
        spill_row    <= high_row;
        spill_beat   <= out_beat;
        spill_last   <= 1'b1;
        spill2_valid <= 1'b1;
        spill2_data  <= {32'd0, pair_high};
      end else begin
        d1_valid     <= spill_valid;
        d1_band      <= spill_band;
        d1_data      <= spill_data;
        d1_row       <= spill_row;
        d1_beat      <= spill_beat;
        d1_row_last  <= spill_last;
        spill_valid  <= spill2_valid;
        spill_band   <= BAND_HH;
        spill_data   <= spill2_data;
        spill2_valid <= 1'b0;
      end
    end

    // ===========================================================================
    // Busy
    // ===========================================================================

    always_ff @(posedge gclk) begin
      if (rst_local) begin
        busy <= 1'b0;
      end else begin
        busy <= flush_next || flags_h1.valid || flags_h2.valid || flags_h3.valid
                || flags_h4.valid || flags_h5.valid || flags_h6.valid || flags_h7.valid
                || flags_h8.valid || flags_h9.out_valid || spill_valid || spill2_valid
                || d1_valid || ll1_valid;
      end
    end

  end

endmodule
