// ===========================================================================
// l1_horz_two_lane.sv : level-1 horizontal lifting at two samples a cycle
// ===========================================================================

module l1_horz_two_lane
  import dwt_constants_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        tile_start,

  input  logic        row_valid,
  input  logic        row_high,
  input  logic        row_first,
  input  logic        row_second,
  input  logic        row_last,
  input  logic [31:0] row_data,

  output logic        ll1_valid,
  output logic [15:0] ll1_data,
  output logic        ll1_row_last,

  output logic        d1_valid,
  output logic [1:0]  d1_band,
  output logic [63:0] d1_data,
  output logic [5:0]  d1_row,
  output logic [7:0]  d1_beat,
  output logic        d1_row_last,

  output logic        busy
);

  localparam logic [1:0] BAND_HL = 2'd1;
  localparam logic [1:0] BAND_LH = 2'd2;
  localparam logic [1:0] BAND_HH = 2'd3;

  // Slot p of a row carries columns 2p and 2p+1 and completes output pair
  // p-2. The two flush slots after a row's last pair complete pairs L-1 and
  // L with the units that the first two pairs of a row leave free, so the
  // next row may follow at once.
  typedef struct packed {
    logic valid;
    logic first;
    logic second;
    logic third;
    logic flush1;
    logic flush2;
    logic out_valid;
    logic out_high;
  } flags_t;

  // ===========================================================================
  // Slot flags
  // ===========================================================================

  logic   flush1;
  logic   flush2;
  logic   flush_high;
  logic   after_second;
  flags_t flags0;
  flags_t flags1;
  flags_t flags2;
  flags_t flags3;
  flags_t flags4;
  flags_t flags5;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush1       <= 1'b0;
      flush2       <= 1'b0;
      after_second <= 1'b0;
    end else begin
      flush1 <= row_valid && row_last;
      flush2 <= flush1;
      if (row_valid) begin
        after_second <= row_second;
      end
    end
  end

  // Held for both flush slots, because the next row may start in the first
  always_ff @(posedge clk) begin
    if (row_valid && row_last) begin
      flush_high <= row_high;
    end
  end

  assign flags0.valid     = row_valid;
  assign flags0.first     = row_valid && row_first;
  assign flags0.second    = row_valid && row_second;
  assign flags0.third     = row_valid && after_second;
  assign flags0.flush1    = flush1;
  assign flags0.flush2    = flush2;
  assign flags0.out_valid = (row_valid && !row_first && !row_second) || flush1 || flush2;
  assign flags0.out_high  = (flush1 || flush2) ? flush_high : row_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      flags1 <= '0;
      flags2 <= '0;
      flags3 <= '0;
      flags4 <= '0;
      flags5 <= '0;
    end else begin
      flags1 <= flags0;
      flags2 <= flags1;
      flags3 <= flags2;
      flags4 <= flags3;
      flags5 <= flags4;
    end
  end

  // ===========================================================================
  // Lifting datapath
  // ===========================================================================

  // Each step has a lower unit, which starts a value of the slot's own
  // pair, and an upper unit, which completes the value that the previous
  // pair started in a held register. No level-1 row value reaches the
  // 16-bit limits (dwtm Arithmetic, section 7), so no unit has a clamp.
  logic signed [15:0] even0;
  logic signed [15:0] odd0;
  logic signed [15:0] alpha_lower;
  logic signed [15:0] alpha_tap;
  logic signed [15:0] alpha_upper;
  logic signed [15:0] beta_tap;
  logic signed [15:0] beta_lower;
  logic signed [15:0] beta_upper;
  logic signed [15:0] gamma_lower;
  logic signed [15:0] gamma_tap;
  logic signed [15:0] gamma_upper;
  logic signed [15:0] delta_tap;
  logic signed [15:0] delta_lower;
  logic signed [15:0] delta_upper;
  logic signed [15:0] low_scaled;
  logic signed [15:0] high_scaled;

  logic signed [15:0] even_held;
  logic signed [15:0] partial_d1;
  logic signed [15:0] partial_s1;
  logic signed [15:0] partial_d2;
  logic signed [15:0] partial_s2;

  logic signed [15:0] stage1_even;
  logic signed [15:0] stage1_d1;
  logic signed [15:0] stage2_d1;
  logic signed [15:0] stage2_s1;
  logic signed [15:0] stage3_s1;
  logic signed [15:0] stage3_d2;
  logic signed [15:0] stage4_s2;
  logic signed [15:0] stage4_high;
  logic signed [15:0] stage5_low;

  assign even0 = row_data[15:0];
  assign odd0  = row_data[31:16];

  // Step 1, alpha. Stage 1 holds e[p] and d1[p-1].
  lift_half #(.COEF(ALPHA), .SATURATE(1'b0)) u_alpha_lower (
    .base (odd0),
    .tap  (even0),
    .sum  (alpha_lower)
  );

  // The first flush slot takes the mirror x[W] = x[W-2] from the held pair
  assign alpha_tap = flush1 ? even_held : even0;

  lift_half #(.COEF(ALPHA), .SATURATE(1'b0)) u_alpha_upper (
    .base (partial_d1),
    .tap  (alpha_tap),
    .sum  (alpha_upper)
  );

  always_ff @(posedge clk) begin
    if (row_valid) begin
      even_held  <= even0;
      partial_d1 <= alpha_lower;
    end
  end

  always_ff @(posedge clk) begin
    stage1_even <= even0;
    stage1_d1   <= alpha_upper;
  end

  // Step 2, beta. Stage 2 holds d1[p-1] and s1[p-1]. The first pair keeps
  // e[0] unchanged, and the second adds the mirror d1[-1] = d1[1] twice.
  assign beta_tap = flags1.first ? 16'sd0 : stage1_d1;

  lift_half #(.COEF(BETA), .SATURATE(1'b0)) u_beta_lower (
    .base (stage1_even),
    .tap  (beta_tap),
    .sum  (beta_lower)
  );

  l1_lift_mirror #(.COEF(BETA)) u_beta_upper (
    .base   (partial_s1),
    .tap    (stage1_d1),
    .mirror (flags1.second),
    .sum    (beta_upper)
  );

  always_ff @(posedge clk) begin
    if (flags1.valid) begin
      partial_s1 <= beta_lower;
    end
  end

  always_ff @(posedge clk) begin
    stage2_d1 <= stage1_d1;
    stage2_s1 <= beta_upper;
  end

  // Step 3, gamma. Stage 3 holds s1[p-1] and d2[p-2]. The second flush
  // slot takes the mirror s1[W] = s1[W-2] from the first, one stage ahead.
  lift_half #(.COEF(GAMMA), .SATURATE(1'b0)) u_gamma_lower (
    .base (stage2_d1),
    .tap  (stage2_s1),
    .sum  (gamma_lower)
  );

  assign gamma_tap = flags2.flush2 ? stage3_s1 : stage2_s1;

  lift_half #(.COEF(GAMMA), .SATURATE(1'b0)) u_gamma_upper (
    .base (partial_d2),
    .tap  (gamma_tap),
    .sum  (gamma_upper)
  );

  always_ff @(posedge clk) begin
    if (flags2.valid || flags2.flush1) begin
      partial_d2 <= gamma_lower;
    end
  end

  always_ff @(posedge clk) begin
    stage3_s1 <= stage2_s1;
    stage3_d2 <= gamma_upper;
  end

  // Step 4, delta. Stage 4 holds s2[p-2] and the scaled d2[p-2]. The
  // second pair keeps s1[0] unchanged, and the third adds the mirror
  // d2[-1] = d2[1] twice.
  assign delta_tap = flags3.second ? 16'sd0 : stage3_d2;

  lift_half #(.COEF(DELTA), .SATURATE(1'b0)) u_delta_lower (
    .base (stage3_s1),
    .tap  (delta_tap),
    .sum  (delta_lower)
  );

  l1_lift_mirror #(.COEF(DELTA)) u_delta_upper (
    .base   (partial_s2),
    .tap    (stage3_d2),
    .mirror (flags3.third),
    .sum    (delta_upper)
  );

  lift_scale #(.COEF(K), .SATURATE(1'b0)) u_scale_high (
    .value  (stage3_d2),
    .scaled (high_scaled)
  );

  always_ff @(posedge clk) begin
    if (flags3.valid || flags3.flush1) begin
      partial_s2 <= delta_lower;
    end
  end

  always_ff @(posedge clk) begin
    stage4_s2   <= delta_upper;
    stage4_high <= high_scaled;
  end

  // Scaling of the low band. Stage 5 holds the scaled s2[p-2].
  lift_scale #(.COEF(INV_K), .SATURATE(1'b0)) u_scale_low (
    .value  (stage4_s2),
    .scaled (low_scaled)
  );

  always_ff @(posedge clk) begin
    stage5_low <= low_scaled;
  end

  // ===========================================================================
  // Band packing
  // ===========================================================================

  // The high band is packed from stage 4 and the low band from stage 5, so
  // in a high row the HH1 beat leaves one cycle ahead of the LH1 beat of
  // the same columns. Beats end at least two slots apart, so the two
  // packers never finish in the same cycle.
  logic [9:0]  high_index;
  logic [9:0]  low_index;
  logic [1:0]  high_position;
  logic [1:0]  low_position;
  logic        high_end;
  logic        low_end;
  logic [47:0] high_held;
  logic [47:0] low_held;
  logic [63:0] high_beat;
  logic [63:0] low_beat;
  logic [5:0]  low_row;
  logic [5:0]  high_row;

  assign high_position = high_index[1:0];
  assign low_position  = low_index[1:0];
  assign high_end      = flags4.out_valid && (high_position == 2'd3 || flags4.flush2);
  assign low_end       = flags5.out_valid && (low_position == 2'd3 || flags5.flush2);

  always_ff @(posedge clk) begin
    if (rst) begin
      high_index <= '0;
      low_index  <= '0;
    end else begin
      if (flags4.out_valid) begin
        high_index <= flags4.flush2 ? '0 : high_index + 10'd1;
      end
      if (flags5.out_valid) begin
        low_index <= flags5.flush2 ? '0 : low_index + 10'd1;
      end
    end
  end

  // Written by position, not by a computed part-select, which one
  // synthesis front end was seen to read with the product cut to two bits
  always_ff @(posedge clk) begin
    if (flags4.out_valid) begin
      case (high_position)
        2'd0:    high_held[15:0]  <= stage4_high;
        2'd1:    high_held[31:16] <= stage4_high;
        2'd2:    high_held[47:32] <= stage4_high;
        default: ;
      endcase
    end
    if (flags5.out_valid) begin
      case (low_position)
        2'd0:    low_held[15:0]  <= stage5_low;
        2'd1:    low_held[31:16] <= stage5_low;
        2'd2:    low_held[47:32] <= stage5_low;
        default: ;
      endcase
    end
  end

  // Coefficients past the row end of a short last beat are zero
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (i < high_position) begin
        high_beat[16*i +: 16] = high_held[16*i +: 16];
      end else if (i == high_position) begin
        high_beat[16*i +: 16] = stage4_high;
      end else begin
        high_beat[16*i +: 16] = '0;
      end
      if (i < low_position) begin
        low_beat[16*i +: 16] = low_held[16*i +: 16];
      end else if (i == low_position) begin
        low_beat[16*i +: 16] = stage5_low;
      end else begin
        low_beat[16*i +: 16] = '0;
      end
    end
  end

  // Row counts modulo 64, taken when the last low value leaves
  always_ff @(posedge clk) begin
    if (rst || tile_start) begin
      low_row  <= '0;
      high_row <= '0;
    end else if (flags5.out_valid && flags5.flush2) begin
      if (flags5.out_high) begin
        high_row <= high_row + 6'd1;
      end else begin
        low_row <= low_row + 6'd1;
      end
    end
  end

  // LL1
  always_ff @(posedge clk) begin
    if (rst) begin
      ll1_valid <= 1'b0;
    end else begin
      ll1_valid <= flags5.out_valid && !flags5.out_high;
    end
  end

  always_ff @(posedge clk) begin
    ll1_data     <= stage5_low;
    ll1_row_last <= flags5.flush2;
  end

  // Detail beats. The high band's row count is still that of its row,
  // because the count moves one stage later.
  always_ff @(posedge clk) begin
    if (rst) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= high_end || (low_end && flags5.out_high);
    end
  end

  always_ff @(posedge clk) begin
    if (high_end) begin
      d1_band     <= flags4.out_high ? BAND_HH : BAND_HL;
      d1_data     <= high_beat;
      d1_row      <= flags4.out_high ? high_row : low_row;
      d1_beat     <= high_index[9:2];
      d1_row_last <= flags4.flush2;
    end else begin
      d1_band     <= BAND_LH;
      d1_data     <= low_beat;
      d1_row      <= high_row;
      d1_beat     <= low_index[9:2];
      d1_row_last <= flags5.flush2;
    end
  end

  // ===========================================================================
  // Busy
  // ===========================================================================

  function automatic logic live(input flags_t flags);
    return flags.valid || flags.flush1 || flags.flush2;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= row_valid || flush1 || flush2 || live(flags1) || live(flags2) || live(flags3)
              || live(flags4) || live(flags5) || d1_valid || ll1_valid;
    end
  end

endmodule
