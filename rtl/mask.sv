// ===========================================================================
// mask.sv : level-1 masking, contrast sums to codeblock scales
// ===========================================================================

module mask (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          run_next,
  input  logic          tile_start,
  input  logic          tile_active,
  input  logic [9:0]    cfg_beats,
  input  logic [11:0]   cfg_height,
  input  logic [15:0]   cfg_epsilon,
  input  logic [3:0]    cfg_mag_shift,
  input  logic [15:0]   cfg_logw_hl,
  input  logic [15:0]   cfg_logw_lh,
  input  logic [15:0]   cfg_logw_hh,
  input  logic [1023:0] cfg_pwl,
  input  logic          d1_valid,
  input  logic [1:0]    d1_band,
  input  logic [63:0]   d1_data,
  input  logic [10:0]   d1_row,
  input  logic [7:0]    d1_beat,
  input  logic          d1_row_last,
  output logic          mask_valid,
  output logic [1:0]    mask_band,
  output logic [6:0]    mask_cb_row,
  output logic [4:0]    mask_cb_col,
  output logic [15:0]   mask_scale,
  output logic          mask_last,
  output logic          mask_done
);

  typedef struct packed {
    logic        drain;
    logic [1:0]  band;
    logic [7:0]  beat;
    logic        first;
    logic        beat_zero;
    logic        last;
    logic        trim;
    logic        emit;
    logic        parity;
    logic        top;
    logic        bottom;
    logic        single;
    logic [10:0] row_out;
  } beat_t;

  typedef struct packed {
    logic [1:0]  band;
    logic [4:0]  column;
    logic [5:0]  cb_row;
    logic        first_row;
    logic        last_row;
    logic [5:0]  height;
    logic        last_column;
    logic        band_end;
    logic [24:0] sum;
  } event_t;

  typedef struct packed {
    logic [1:0]  band;
    logic [4:0]  column;
    logic [5:0]  cb_row;
    logic        last_row;
    logic        band_end;
  } tag_t;

  // =========================================================================
  // Clock gate and reset
  // =========================================================================

  logic run;
  logic rst_local;
  logic busy;
  logic busy_q;
  logic gate_enable;
  logic gclk;
  logic start_hold;
  logic start_seen;

  always_ff @(posedge clk) begin
    run       <= run_next;
    rst_local <= rst;
  end

  // busy_q trails the pipeline by one edge, which only keeps the gate open
  // for one more cycle, and nothing starts without tile_active.
  assign gate_enable = (run & (tile_active | busy_q)) | rst_local;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // A tile start in a cycle with run low is kept on the free clock until
  // the next gated edge, which would otherwise miss the pulse.
  always_ff @(posedge clk) begin
    if (gate_enable) begin
      start_hold <= 1'b0;
    end else if (tile_start) begin
      start_hold <= 1'b1;
    end
  end

  assign start_seen = tile_start | start_hold;

  // =========================================================================
  // Tile geometry
  // =========================================================================

  // Settles within six gated cycles of tile_start, long before the first
  // level-1 beat.
  logic [9:0]  beats;
  logic [11:0] height;
  logic [7:0]  last_beat;
  logic        beats_odd;
  logic [3:0]  mag_shift;
  logic [11:0] rows_hl;
  logic [11:0] rows_lh;
  logic [11:0] last_row_hl;
  logic [11:0] last_row_lh;
  logic [2:0]  bands_empty;
  logic [4:0]  half_width;
  logic [15:0] epsilon;
  logic [17:0] eps_low;
  logic [17:0] eps_mid;
  logic [15:0] eps_high;
  logic [19:0] eps_low_mid;
  logic [15:0] eps_high_q;
  logic [21:0] eps_full;
  logic [21:0] eps_last;

  always_ff @(posedge gclk) begin
    beats       <= cfg_beats;
    height      <= cfg_height;
    last_beat   <= 8'((beats - 10'd1) >> 1);
    beats_odd   <= beats[0];
    mag_shift   <= cfg_mag_shift;
    rows_hl     <= 12'((13'(height) + 13'd1) >> 1);
    rows_lh     <= {1'b0, height[11:1]};
    last_row_hl <= rows_hl - 12'd1;
    last_row_lh <= rows_lh - 12'd1;
    bands_empty <= {{2{rows_lh == '0}}, 1'b0};
    half_width  <= {1'b0, 4'(beats[3:0] - 4'd1)} + 5'd1;
    epsilon     <= (cfg_epsilon == '0) ? 16'd1 : cfg_epsilon;
  end

  // EPS * 32 and EPS * width of the last codeblock column (2 * half_width)
  always_ff @(posedge gclk) begin
    eps_low     <= 18'(epsilon) * 18'(half_width[1:0]);
    eps_mid     <= 18'(epsilon) * 18'(half_width[3:2]);
    eps_high    <= half_width[4] ? epsilon : 16'd0;
    eps_low_mid <= 20'(eps_low) + {eps_mid, 2'b00};
    eps_high_q  <= eps_high;
    eps_last    <= {1'b0, 20'(eps_low_mid) + {eps_high_q, 4'b0}, 1'b0};
    eps_full    <= {1'b0, epsilon, 5'b0};
  end

  // =========================================================================
  // Drain passes
  // =========================================================================

  // After the last row of a band, one pass reads the two stored rows to form
  // the bottom row's sums. Its beats take the cycles without a level-1 beat.
  logic [2:0]  drain_pending;
  logic [2:0]  drain_pending_next;
  logic        drain_active;
  logic [1:0]  drain_band;
  logic [7:0]  drain_beat;
  logic [11:0] drain_rows;
  logic        drain_start;
  logic [1:0]  drain_pick;
  logic        drain_inject;
  logic        drain_trigger;

  logic        s1_valid;
  logic [1:0]  s1_band;
  logic [10:0] s1_row;
  logic [7:0]  s1_beat;
  logic        s1_last;
  logic [63:0] s1_data;
  logic [11:0] s1_last_row;

  assign s1_last_row = (s1_band == 2'd1) ? last_row_hl : last_row_lh;
  assign drain_trigger = s1_valid && s1_last && ({1'b0, s1_row} == s1_last_row);
  assign drain_start = !drain_active && (drain_pending != '0);
  assign drain_inject = drain_active && !s1_valid;
  assign drain_rows = (drain_band == 2'd1) ? rows_hl : rows_lh;

  always_comb begin
    if (drain_pending[0]) begin
      drain_pick = 2'd1;
    end else if (drain_pending[1]) begin
      drain_pick = 2'd2;
    end else begin
      drain_pick = 2'd3;
    end
    drain_pending_next = drain_pending;
    if (drain_trigger) begin
      drain_pending_next[s1_band - 2'd1] = 1'b1;
    end
    if (drain_start) begin
      drain_pending_next[drain_pick - 2'd1] = 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_local || start_seen) begin
      drain_pending <= '0;
      drain_active  <= 1'b0;
    end else begin
      drain_pending <= drain_pending_next;
      if (drain_start) begin
        drain_active <= 1'b1;
      end else if (drain_inject && (drain_beat == last_beat)) begin
        drain_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (drain_start) begin
      drain_band <= drain_pick;
      drain_beat <= '0;
    end else if (drain_inject) begin
      drain_beat <= drain_beat + 8'd1;
    end
  end

  // =========================================================================
  // Input stage
  // =========================================================================

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= d1_valid;
    end
  end

  always_ff @(posedge gclk) begin
    s1_band <= d1_band;
    s1_row  <= d1_row;
    s1_beat <= d1_beat;
    s1_last <= d1_row_last;
    s1_data <= d1_data;
  end

  // A drain beat takes a cycle without a level-1 beat in the input stage. It
  // carries the band's row count as its row, so that row - 1 is the output
  // row and the SRAM parity works as for a level-1 row.
  logic        pick_drain;
  logic [1:0]  pick_band;
  logic [11:0] pick_row;
  logic [7:0]  pick_beat;
  logic        pick_last;

  always_comb begin
    pick_drain = !s1_valid;
    pick_band  = s1_valid ? s1_band : drain_band;
    pick_row   = s1_valid ? {1'b0, s1_row} : drain_rows;
    pick_beat  = s1_valid ? s1_beat : drain_beat;
    pick_last  = s1_valid ? s1_last : (drain_beat == last_beat);
  end

  // =========================================================================
  // Beat pipeline control
  // =========================================================================

  logic [16:2] stage_valid;
  beat_t       stage [2:16];
  beat_t       s2_next;

  always_comb begin
    s2_next.drain     = pick_drain;
    s2_next.band      = pick_band;
    s2_next.beat      = pick_beat;
    s2_next.first     = (pick_beat[2:0] == 3'd0);
    s2_next.beat_zero = (pick_beat == '0);
    s2_next.last      = pick_last;
    s2_next.trim      = pick_last && beats_odd;
    s2_next.emit      = pick_drain || (pick_row != '0);
    s2_next.parity    = pick_row[0];
    s2_next.top       = !pick_drain && (pick_row == 12'd1);
    s2_next.bottom    = pick_drain && (pick_row != 12'd1);
    s2_next.single    = pick_drain && (pick_row == 12'd1);
    s2_next.row_out   = 11'(pick_row - 12'd1);
  end

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[15:2], s1_valid || drain_inject};
    end
  end

  always_ff @(posedge gclk) begin
    stage[2] <= s2_next;
    for (int i = 3; i <= 16; i++) begin
      stage[i] <= stage[i - 1];
    end
  end

  // =========================================================================
  // Contrast map
  // =========================================================================

  logic [15:0] contrast [4];
  logic [63:0] current;
  logic [63:0] current_s8;
  logic [63:0] current_s9;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    mask_contrast u_contrast (
      .clk         (gclk),
      .coefficient (s1_data[16 * lane +: 16]),
      .mag_shift   (mag_shift),
      .pwl         (cfg_pwl),
      .contrast    (contrast[lane])
    );
  end

  // Lanes past the row end hold zero, also in the stored rows
  assign current = {stage[7].trim ? 16'd0 : contrast[3],
                    stage[7].trim ? 16'd0 : contrast[2],
                    contrast[1],
                    contrast[0]};

  always_ff @(posedge gclk) begin
    current_s8 <= current;
    current_s9 <= current_s8;
  end

  // =========================================================================
  // Contrast row SRAMs
  // =========================================================================

  // Band b keeps rows of even index in u_mask_row{2b-2} and odd rows in
  // u_mask_row{2b-1}. A beat reads both at its position, then writes the
  // new row over the older one in the next cycle. The next beat of the band
  // is two or more cycles later, so the ports never collide.
  logic [5:0]  row_read;
  logic [5:0]  row_write;
  logic [5:0]  row_ce;
  logic [5:0]  row_we;
  logic [7:0]  row_addr [6];
  logic [63:0] row_wdata;
  logic [63:0] row_rdata [6];
  logic [63:0] row_captured [6];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      row_read[i]  = stage_valid[6] && stage[6].emit
                  && (2'(i >> 1) == stage[6].band - 2'd1);
      row_write[i] = stage_valid[7] && !stage[7].drain
                  && (3'(i) == {stage[7].band - 2'd1, stage[7].parity});
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      row_ce <= '0;
      row_we <= '0;
    end else begin
      row_ce <= row_read | row_write;
      row_we <= row_write;
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 6; i++) begin
      row_addr[i] <= row_write[i] ? stage[7].beat : stage[6].beat;
    end
    row_wdata <= current;
  end

  always_ff @(posedge gclk) begin
    if (!rst_local) begin
      assert ((row_read & row_write) == '0);
    end
  end

  sram_256x64 u_mask_row0 (
    .clk   (gclk),
    .ce    (row_ce[0]),
    .we    (row_we[0]),
    .addr  (row_addr[0]),
    .wdata (row_wdata),
    .rdata (row_rdata[0])
  );

  sram_256x64 u_mask_row1 (
    .clk   (gclk),
    .ce    (row_ce[1]),
    .we    (row_we[1]),
    .addr  (row_addr[1]),
    .wdata (row_wdata),
    .rdata (row_rdata[1])
  );

  sram_256x64 u_mask_row2 (
    .clk   (gclk),
    .ce    (row_ce[2]),
    .we    (row_we[2]),
    .addr  (row_addr[2]),
    .wdata (row_wdata),
    .rdata (row_rdata[2])
  );

  sram_256x64 u_mask_row3 (
    .clk   (gclk),
    .ce    (row_ce[3]),
    .we    (row_we[3]),
    .addr  (row_addr[3]),
    .wdata (row_wdata),
    .rdata (row_rdata[3])
  );

  sram_256x64 u_mask_row4 (
    .clk   (gclk),
    .ce    (row_ce[4]),
    .we    (row_we[4]),
    .addr  (row_addr[4]),
    .wdata (row_wdata),
    .rdata (row_rdata[4])
  );

  sram_256x64 u_mask_row5 (
    .clk   (gclk),
    .ce    (row_ce[5]),
    .we    (row_we[5]),
    .addr  (row_addr[5]),
    .wdata (row_wdata),
    .rdata (row_rdata[5])
  );

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 6; i++) begin
      row_captured[i] <= row_rdata[i];
    end
  end

  // =========================================================================
  // Vertical sum
  // =========================================================================

  // Operands per case, older = row r-2, newer = row r-1, current = row r:
  //   level-1 row r >= 2     older + newer + current
  //   level-1 row 1          current + newer + current
  //   drain, two rows or more older + newer + older
  //   drain, one row         newer + newer + newer
  logic [63:0] pair_even;
  logic [63:0] pair_odd;
  logic [63:0] older;
  logic [63:0] newer;
  logic [63:0] operand_a;
  logic [63:0] operand_c;
  logic [63:0] term_a;
  logic [63:0] term_b;
  logic [63:0] term_c;
  logic [16:0] pair [4];
  logic [63:0] term_c_s11;
  logic [17:0] column [4];

  always_comb begin
    case (stage[9].band)
      2'd1 : begin
        pair_even = row_captured[0];
        pair_odd  = row_captured[1];
      end
      2'd2 : begin
        pair_even = row_captured[2];
        pair_odd  = row_captured[3];
      end
      default : begin
        pair_even = row_captured[4];
        pair_odd  = row_captured[5];
      end
    endcase
    older     = stage[9].parity ? pair_odd : pair_even;
    newer     = stage[9].parity ? pair_even : pair_odd;
    if (stage[9].single) begin
      operand_a = newer;
    end else if (stage[9].top) begin
      operand_a = current_s9;
    end else begin
      operand_a = older;
    end
    if (stage[9].single) begin
      operand_c = newer;
    end else if (stage[9].bottom) begin
      operand_c = older;
    end else begin
      operand_c = current_s9;
    end
  end

  always_ff @(posedge gclk) begin
    term_a <= operand_a;
    term_b <= newer;
    term_c <= operand_c;
  end

  always_ff @(posedge gclk) begin
    for (int lane = 0; lane < 4; lane++) begin
      pair[lane] <= 17'(term_a[16 * lane +: 16]) + 17'(term_b[16 * lane +: 16]);
    end
    term_c_s11 <= term_c;
  end

  always_ff @(posedge gclk) begin
    for (int lane = 0; lane < 4; lane++) begin
      column[lane] <= 18'(pair[lane]) + 18'(term_c_s11[16 * lane +: 16]);
    end
  end

  // =========================================================================
  // Horizontal sum per codeblock row segment
  // =========================================================================

  // The sum of S over columns c0..c1 of one row is
  //   3 * (column sums c0..c1) + col[c0-1] - col[c0] + col[c1+1] - col[c1]
  // with col[-1] = col[1] and col[N] = col[N-2]. A segment closes when the
  // first beat of the next one brings col[c1+1], or at the row end.
  logic [17:0]        previous_column [3];
  logic [17:0]        previous;
  logic               first_beat;
  logic signed [18:0] left_term;
  logic signed [18:0] right_term;
  logic signed [18:0] close_term;
  logic [18:0]        pair_low;
  logic [18:0]        pair_high;
  logic signed [18:0] left_s13;
  logic signed [18:0] right_s13;
  logic signed [18:0] close_s13;
  logic [19:0]        total_s14;
  logic signed [19:0] edges_s14;
  logic signed [18:0] close_s14;
  logic [21:0]        triple_s15;
  logic signed [19:0] edges_s15;
  logic signed [18:0] close_s15;
  logic [25:0]        segment_s16;
  logic signed [18:0] close_s16;

  always_comb begin
    case (stage[12].band)
      2'd1    : previous = previous_column[0];
      2'd2    : previous = previous_column[1];
      default : previous = previous_column[2];
    endcase
  end
  assign first_beat = stage[12].first;

  always_comb begin
    left_term = '0;
    if (stage[12].beat_zero) begin
      left_term = 19'(column[1]) - 19'(column[0]);
    end else if (first_beat) begin
      left_term = 19'(previous) - 19'(column[0]);
    end
    right_term = '0;
    if (stage[12].last && stage[12].trim) begin
      right_term = 19'(column[0]) - 19'(column[1]);
    end else if (stage[12].last) begin
      right_term = 19'(column[2]) - 19'(column[3]);
    end
    close_term = 19'(column[0]) - 19'(previous);
  end

  always_ff @(posedge gclk) begin
    pair_low  <= 19'(column[0]) + 19'(column[1]);
    pair_high <= 19'(column[2]) + 19'(column[3]);
    left_s13  <= left_term;
    right_s13 <= right_term;
    close_s13 <= close_term;
    if (stage_valid[12] && stage[12].emit) begin
      previous_column[stage[12].band - 2'd1] <= column[3];
    end
  end

  // Three times the column total plus the edge terms, one adder a stage
  always_ff @(posedge gclk) begin
    total_s14  <= 20'(pair_low) + 20'(pair_high);
    edges_s14  <= 20'(left_s13) + 20'(right_s13);
    close_s14  <= close_s13;
    triple_s15 <= {1'b0, total_s14, 1'b0} + 22'(total_s14);
    edges_s15  <= edges_s14;
    close_s15  <= close_s14;
    segment_s16 <= 26'(triple_s15) + 26'(edges_s15);
    close_s16   <= close_s15;
  end

  logic [25:0] segment_sum [3];
  logic [25:0] segment_open;
  logic [25:0] segment_base;
  logic [25:0] segment_next;
  logic        open_first;
  event_t      close_event;
  event_t      end_event;
  logic        close_push;
  logic        end_push;

  assign open_first = stage[16].first;
  always_comb begin
    case (stage[16].band)
      2'd1    : segment_open = segment_sum[0];
      2'd2    : segment_open = segment_sum[1];
      default : segment_open = segment_sum[2];
    endcase
  end

  assign segment_base = open_first ? '0 : segment_open;
  assign segment_next = segment_base + segment_s16;

  assign close_push = stage_valid[16] && stage[16].emit && open_first && !stage[16].beat_zero;
  assign end_push = stage_valid[16] && stage[16].emit && stage[16].last;

  always_comb begin
    close_event.band        = stage[16].band;
    close_event.column      = 5'(stage[16].beat[7:3] - 5'd1);
    close_event.cb_row      = stage[16].row_out[10:5];
    close_event.first_row   = (stage[16].row_out[4:0] == 5'd0);
    close_event.last_row    = stage[16].drain || (stage[16].row_out[4:0] == 5'd31);
    close_event.height      = 6'(stage[16].row_out[4:0]) + 6'd1;
    close_event.last_column = 1'b0;
    close_event.band_end       = 1'b0;
    close_event.sum         = 25'(segment_open + 26'(close_s16));
    end_event               = close_event;
    end_event.column        = stage[16].beat[7:3];
    end_event.last_column   = 1'b1;
    end_event.band_end         = stage[16].drain;
    end_event.sum           = 25'(segment_next);
  end

  always_ff @(posedge gclk) begin
    if (stage_valid[16] && stage[16].emit) begin
      segment_sum[stage[16].band - 2'd1] <= segment_next;
    end
  end

  // =========================================================================
  // Codeblock events
  // =========================================================================

  event_t     head;
  logic       queue_empty;
  event_t     close_event_q;
  event_t     end_event_q;
  logic       close_push_q;
  logic       end_push_q;
  logic       slot;
  logic       pop;
  logic       head_reads;
  logic [6:0] head_addr;
  logic       hazard;
  logic       recent_write;
  logic [6:0] recent_addr;

  // Registered ahead of the queue, whose eight entries load from these
  always_ff @(posedge gclk) begin
    if (rst_local) begin
      close_push_q <= 1'b0;
      end_push_q   <= 1'b0;
    end else begin
      close_push_q <= close_push;
      end_push_q   <= end_push;
    end
  end

  always_ff @(posedge gclk) begin
    close_event_q <= close_event;
    end_event_q   <= end_event;
  end

  mask_queue #(
    .WIDTH ($bits(event_t)),
    .DEPTH (8)
  ) u_queue (
    .clk         (gclk),
    .rst         (rst_local),
    .push_first  (close_push_q),
    .first_data  (close_event_q),
    .push_second (end_push_q),
    .second_data (end_event_q),
    .pop         (pop),
    .head        (head),
    .empty       (queue_empty)
  );

  // =========================================================================
  // Codeblock accumulators
  // =========================================================================

  // Events leave on even slots only. The read of an event is at the SRAM
  // edge after its slot and its write three edges later, so reads fall on
  // odd edges and writes on even ones. An event that reads the word written
  // by the event of the previous slot waits one slot.
  assign head_reads = !head.first_row;
  assign head_addr = {head.band - 2'd1, head.column};
  assign hazard = recent_write && head_reads && (recent_addr == head_addr);
  assign pop = slot && !queue_empty && !hazard;

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      slot         <= 1'b0;
      recent_write <= 1'b0;
    end else begin
      slot <= !slot;
      if (slot) begin
        recent_write <= pop && !head.last_row;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (slot) begin
      recent_addr <= head_addr;
    end
  end

  logic [3:1]  event_valid;
  event_t      event_stage [1:3];
  logic [21:0] eps_width;
  logic [23:0] eps_part_low;
  logic [23:0] eps_part_mid;
  logic [23:0] eps_part_high;
  logic [25:0] eps_low_mid_s3;
  logic [23:0] eps_high_s3;
  logic [31:0] cb_rdata;
  logic [31:0] cb_captured;
  logic [29:0] block_sum;
  logic        write_back;
  logic        cb_ce;
  logic        cb_we;
  logic [7:0]  cb_addr;
  logic [31:0] cb_wdata;

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      event_valid <= '0;
    end else begin
      event_valid <= {event_valid[2:1], pop};
    end
  end

  always_ff @(posedge gclk) begin
    event_stage[1] <= head;
    event_stage[2] <= event_stage[1];
    event_stage[3] <= event_stage[2];
  end

  // EPS * n = EPS * width * height, height in three pairs of bits
  assign eps_width = event_stage[1].last_column ? eps_last : eps_full;

  always_ff @(posedge gclk) begin
    eps_part_low   <= 24'(eps_width) * 24'(event_stage[1].height[1:0]);
    eps_part_mid   <= 24'(eps_width) * 24'(event_stage[1].height[3:2]);
    eps_part_high  <= 24'(eps_width) * 24'(event_stage[1].height[5:4]);
    eps_low_mid_s3 <= 26'(eps_part_low) + {eps_part_mid, 2'b00};
    eps_high_s3    <= eps_part_high;
  end

  // The first row of a codeblock row loads the accumulator
  assign block_sum = (event_stage[3].first_row ? 30'd0 : cb_captured[29:0])
                   + 30'(event_stage[3].sum);
  assign write_back = event_valid[3] && !event_stage[3].last_row;

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      cb_ce <= 1'b0;
      cb_we <= 1'b0;
    end else begin
      cb_ce <= (pop && head_reads) || write_back;
      cb_we <= write_back;
    end
  end

  always_ff @(posedge gclk) begin
    cb_addr  <= write_back ? {1'b0, event_stage[3].band - 2'd1, event_stage[3].column}
                           : {1'b0, head_addr};
    cb_wdata <= 32'(block_sum);
  end

  always_ff @(posedge gclk) begin
    if (!rst_local) begin
      assert (!(pop && head_reads && write_back));
    end
  end

  sram_256x32 u_mask_cb (
    .clk   (gclk),
    .ce    (cb_ce),
    .we    (cb_we),
    .addr  (cb_addr),
    .wdata (cb_wdata),
    .rdata (cb_rdata)
  );

  always_ff @(posedge gclk) begin
    cb_captured <= cb_rdata;
  end

  // =========================================================================
  // Scale
  // =========================================================================

  logic [10:4] scale_valid;
  tag_t        tag [4:10];
  logic [29:0] sum_s4;
  logic [27:0] eps_count_s4;
  logic [15:0] total_low_s5;
  logic        carry_s5;
  logic [13:0] sum_high_s5;
  logic [11:0] eps_high_s5;
  logic [27:0] eps_count_s5;
  logic [31:0] total_s6;
  logic [31:0] eps_count_s6;
  logic [15:0] log_total;
  logic [15:0] log_eps;
  logic [15:0] logw;
  logic [17:0] weighted_s10;
  logic [15:0] log_total_s10;
  logic [17:0] difference;
  logic [15:0] scale;
  logic [2:0]  bands_done;
  logic [2:0]  band_bit;
  logic        tile_last;

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      scale_valid <= '0;
    end else begin
      scale_valid <= {scale_valid[9:4], event_valid[3] && event_stage[3].last_row};
    end
  end

  always_ff @(posedge gclk) begin
    tag[4].band     <= event_stage[3].band;
    tag[4].column   <= event_stage[3].column;
    tag[4].cb_row   <= event_stage[3].cb_row;
    tag[4].last_row <= event_stage[3].last_row;
    tag[4].band_end <= event_stage[3].band_end;
    for (int i = 5; i <= 10; i++) begin
      tag[i] <= tag[i - 1];
    end
    sum_s4       <= block_sum;
    eps_count_s4 <= 28'(eps_low_mid_s3) + {eps_high_s3, 4'b0};
    {carry_s5, total_low_s5} <= 17'(sum_s4[15:0]) + 17'(eps_count_s4[15:0]);
    sum_high_s5  <= sum_s4[29:16];
    eps_high_s5  <= eps_count_s4[27:16];
    eps_count_s5 <= eps_count_s4;
    total_s6     <= {2'b00, 14'(sum_high_s5 + 14'(eps_high_s5) + 14'(carry_s5)), total_low_s5};
    eps_count_s6 <= 32'(eps_count_s5);
  end

  mask_log2 u_log_total (
    .clk       (gclk),
    .value     (total_s6),
    .log_value (log_total)
  );

  mask_log2 u_log_eps (
    .clk       (gclk),
    .value     (eps_count_s6),
    .log_value (log_eps)
  );

  // LOGW + L(EPS * n) - L(SUM + EPS * n), saturated to Q4.11
  always_comb begin
    case (tag[9].band)
      2'd1    : logw = cfg_logw_hl;
      2'd2    : logw = cfg_logw_lh;
      default : logw = cfg_logw_hh;
    endcase
  end

  always_ff @(posedge gclk) begin
    weighted_s10   <= 18'(signed'(logw)) + 18'(log_eps);
    log_total_s10  <= log_total;
  end

  assign difference = weighted_s10 - 18'(log_total_s10);

  always_comb begin
    if (!difference[17] && (difference[16:15] != 2'b00)) begin
      scale = 16'h7fff;
    end else if (difference[17] && (difference[16:15] != 2'b11)) begin
      scale = 16'h8000;
    end else begin
      scale = difference[15:0];
    end
  end

  // =========================================================================
  // Output and done
  // =========================================================================

  // The last scale of the tile is the final scale of the band that finishes
  // last, which is known once the other bands are done or empty.
  assign band_bit = 3'b001 << (tag[10].band - 2'd1);
  assign tile_last = tag[10].band_end && ((bands_done | bands_empty | band_bit) == 3'b111);

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      mask_valid <= 1'b0;
    end else begin
      mask_valid <= scale_valid[10];
    end
  end

  always_ff @(posedge gclk) begin
    mask_band   <= tag[10].band;
    mask_cb_row <= {1'b0, tag[10].cb_row};
    mask_cb_col <= tag[10].column;
    mask_scale  <= scale;
    mask_last   <= tile_last;
  end

  always_ff @(posedge gclk) begin
    if (rst_local || start_seen) begin
      bands_done <= '0;
    end else if (scale_valid[10] && tag[10].band_end) begin
      bands_done <= bands_done | band_bit;
    end
  end

  // Set at the edge that pushes the last scale, idle after reset
  always_ff @(posedge gclk) begin
    if (rst_local) begin
      mask_done <= 1'b1;
    end else if (start_seen) begin
      mask_done <= 1'b0;
    end else if (mask_valid && mask_last) begin
      mask_done <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= busy;
    end
  end

  assign busy = s1_valid
             || (stage_valid != '0)
             || close_push_q
             || end_push_q
             || !queue_empty
             || (event_valid != '0)
             || (scale_valid != '0)
             || mask_valid
             || drain_active
             || (drain_pending != '0);

endmodule
