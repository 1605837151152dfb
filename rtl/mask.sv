// ===========================================================================
// mask.sv : masking of every output subband, codeblock scales
// ===========================================================================

module mask #(
  parameter int LANES = 4
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          run_next,
  input  logic          tile_start,
  input  logic          tile_active,
  input  logic [9:0]    cfg_beats,
  input  logic [31:0]   cfg_last_line,
  input  logic [15:0]   cfg_epsilon,
  input  logic [3:0]    cfg_mag_shift,
  input  logic [255:0]  cfg_logw,
  input  logic [1023:0] cfg_pwl,
  input  logic          d1_valid,
  input  logic [1:0]    d1_band,
  input  logic [63:0]   d1_data,
  input  logic [7:0]    d1_beat,
  input  logic          d1_row_last,
  input  logic          lx_push,
  input  logic [31:0]   lx_data,
  input  logic [15:0]   lx_user,
  input  logic          lx_last,
  output logic          mask_valid,
  output logic [2:0]    mask_level,
  output logic [1:0]    mask_band,
  output logic [5:0]    mask_cb_row,
  output logic [4:0]    mask_cb_col,
  output logic [15:0]   mask_scale,
  output logic          mask_last,
  output logic          mask_done
);

  localparam int OP_DEPTH    = 16;
  localparam int EVENT_DEPTH = 16;

  if ((LANES != 2) && (LANES != 4)) begin : g_lanes_check
    $error("mask: LANES = %0d is not built; use 2 or 4", LANES);
  end

  // A row is kept modulo 2048, with bit 11 set from row 2048 on, which
  // leaves the tests for rows 0 and 1 and the codeblock row modulo 64 exact
  typedef struct packed {
    logic        drain;
    logic [3:0]  index;
    logic [1:0]  pair;
    logic [11:0] row;
    logic [6:0]  word;
    logic        last;
    logic [63:0] data;
  } op_t;

  typedef struct packed {
    logic        drain;
    logic [3:0]  index;
    logic [1:0]  pair;
    logic [6:0]  word;
    logic        first;
    logic        word_zero;
    logic        last;
    logic [3:0]  lanes;
    logic        emit;
    logic        parity;
    logic        top;
    logic        bottom;
    logic        single;
    logic [10:0] row_out;
  } stage_t;

  typedef struct packed {
    logic [3:0]  index;
    logic [4:0]  column;
    logic [7:0]  address;
    logic [5:0]  cb_row;
    logic        first_row;
    logic        last_row;
    logic [10:0] count;
    logic        band_end;
    logic [16:0] sum;
  } event_t;

  typedef struct packed {
    logic [3:0]  index;
    logic [4:0]  column;
    logic [5:0]  cb_row;
    logic        band_end;
  } tag_t;

  // Row SRAM pair of a subband: HL rows in 0 and 1, LH in 2 and 3, HH in 4
  // and 5. LL5 shares the HL pair, in the words above HL5.
  function automatic logic [1:0] pair_of(input logic [3:0] index);
    if (index == 4'd15) begin
      return 2'd0;
    end
    return 2'(index % 3);
  endfunction

  // First word of a subband's rows in its two row SRAMs. Every base is a
  // multiple of the subband's largest row length, so base | word = base + word.
  function automatic logic [7:0] row_base(input logic [3:0] index);
    case (index)
      4'd0, 4'd1, 4'd2    : return 8'd0;
      4'd3, 4'd4, 4'd5    : return 8'd128;
      4'd6, 4'd7, 4'd8    : return 8'd192;
      4'd9, 4'd10, 4'd11  : return 8'd224;
      4'd12, 4'd13, 4'd14 : return 8'd240;
      default             : return 8'd248;
    endcase
  endfunction

  // First accumulator word of a subband, one word per codeblock column. Each
  // base is a multiple of the subband's largest column count, as above.
  function automatic logic [7:0] cb_base(input logic [3:0] index);
    case (index)
      4'd0    : return 8'd0;
      4'd1    : return 8'd32;
      4'd2    : return 8'd64;
      4'd3    : return 8'd96;
      4'd4    : return 8'd112;
      4'd5    : return 8'd128;
      4'd6    : return 8'd144;
      4'd7    : return 8'd152;
      4'd8    : return 8'd160;
      4'd9    : return 8'd168;
      4'd10   : return 8'd172;
      4'd11   : return 8'd176;
      4'd12   : return 8'd180;
      4'd13   : return 8'd182;
      4'd14   : return 8'd184;
      default : return 8'd186;
    endcase
  endfunction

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

  // Settles within eight gated cycles of tile_start, long before the first
  // level-1 beat.
  logic [11:0] rows       [16];
  logic [30:0] last_row   [16];
  logic [6:0]  last_word  [16];
  logic [3:0]  last_lanes [16];
  logic [5:0]  last_width [16];
  logic        odd_width  [16];
  logic [15:0] bands_empty;
  logic [3:0]  mag_shift;
  logic [15:0] epsilon;

  mask_geometry u_geometry (
    .clk           (gclk),
    .cfg_beats     (cfg_beats),
    .cfg_last_line (cfg_last_line),
    .rows          (rows),
    .last_row      (last_row),
    .last_word     (last_word),
    .last_lanes    (last_lanes),
    .last_width    (last_width),
    .odd_width     (odd_width),
    .empty         (bands_empty)
  );

  always_ff @(posedge gclk) begin
    mag_shift <= cfg_mag_shift;
    epsilon   <= (cfg_epsilon == '0) ? 16'd1 : cfg_epsilon;
  end

  // =========================================================================
  // Level-1 contrast and packing
  // =========================================================================

  typedef struct packed {
    logic [1:0]  index;
    logic [6:0]  word;
    logic        half;
    logic        last;
    logic        trim;
  } l1_tag_t;

  logic                s1_valid;
  logic [16*LANES-1:0] s1_data;
  logic                l1_valid [2:7];
  l1_tag_t             l1_tag   [1:7];
  logic [15:0]         contrast [LANES];
  logic [31:0]         quad;
  logic [31:0]         l1_held  [4];
  logic                l1_emit;
  logic                l1_waiting;
  logic                l1_op_valid;
  op_t                 l1_op;
  logic                l1_op_final;
  logic                l1_beat_done;
  logic [30:0]         l1_row;
  logic                l1_high_ended;
  logic [30:0]         l1_last_row;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mask_contrast u_contrast (
      .clk         (gclk),
      .coefficient (s1_data[16 * lane +: 16]),
      .mag_shift   (mag_shift),
      .pwl         (cfg_pwl),
      .contrast    (contrast[lane])
    );
  end

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      for (int i = 2; i <= 7; i++) begin
        l1_valid[i] <= 1'b0;
      end
    end else begin
      l1_valid[2] <= s1_valid;
      for (int i = 3; i <= 7; i++) begin
        l1_valid[i] <= l1_valid[i - 1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 2; i <= 7; i++) begin
      l1_tag[i] <= l1_tag[i - 1];
    end
  end

  // Two beats make a word. Lanes past the row end hold zero, also in the
  // stored rows.
  if (LANES == 4) begin : g_l1_four
    always_ff @(posedge gclk) begin
      if (rst_local) begin
        s1_valid <= 1'b0;
      end else begin
        s1_valid <= d1_valid;
      end
    end

    always_ff @(posedge gclk) begin
      l1_tag[1].index <= d1_band - 2'd1;
      l1_tag[1].word  <= d1_beat[7:1];
      l1_tag[1].half  <= d1_beat[0];
      l1_tag[1].last  <= d1_row_last;
      l1_tag[1].trim  <= d1_row_last && cfg_beats[0];
      s1_data         <= d1_data;
    end

    assign quad = {l1_tag[7].trim ? 16'd0 : {contrast[3][15:8], contrast[2][15:8]},
                   contrast[1][15:8], contrast[0][15:8]};
    assign l1_emit = l1_valid[7] && (l1_tag[7].half || l1_tag[7].last);

    always_ff @(posedge gclk) begin
      if (l1_valid[7] && !l1_emit) begin
        l1_held[l1_tag[7].index] <= quad;
      end
    end

    assign l1_waiting   = 1'b0;
    assign l1_beat_done = l1_valid[7];
  end else begin : g_l1_two
    localparam int BEAT_DEPTH = 4;

    typedef struct packed {
      logic [1:0]  index;
      logic [7:0]  beat;
      logic        last;
      logic [63:0] data;
    } beat_t;

    beat_t       beat_store [BEAT_DEPTH];
    beat_t       beat_head;
    logic [1:0]  beat_write;
    logic [1:0]  beat_read;
    logic [2:0]  beat_count;
    logic [3:0]  beat_count_next;
    logic        beat_done;
    logic        second_half;
    logic        second [1:7];
    logic [15:0] first_pair;
    logic        quad_valid;

    // Beat queue ahead of the lanes
    assign beat_head       = beat_store[beat_read];
    assign beat_done       = (beat_count != '0) && second_half;
    assign beat_count_next = 4'(beat_count) + 4'(d1_valid) - 4'(beat_done);

    always_ff @(posedge gclk) begin
      if (d1_valid) begin
        beat_store[beat_write] <= '{index: d1_band - 2'd1, beat: d1_beat,
                                    last: d1_row_last, data: d1_data};
      end
    end

    always_ff @(posedge gclk) begin
      if (rst_local) begin
        beat_write  <= '0;
        beat_read   <= '0;
        beat_count  <= '0;
        second_half <= 1'b0;
        s1_valid    <= 1'b0;
      end else begin
        beat_write  <= beat_write + 2'(d1_valid);
        beat_read   <= beat_read + 2'(beat_done);
        beat_count  <= 3'(beat_count_next);
        second_half <= (beat_count != '0) && !second_half;
        s1_valid    <= (beat_count != '0);
      end
    end

    // The level-1 engine sends no more beats than the lanes map, two cycles
    // a beat, apart from short bursts. A full queue loses coefficients.
    always_ff @(posedge gclk) begin
      if (!rst_local) begin
        assert (beat_count_next <= 4'(BEAT_DEPTH))
          else $error("mask: level-1 beat queue overflow");
      end
    end

    assign l1_waiting = (beat_count != '0);

    // Coefficients 0 and 1 of the head beat, then 2 and 3
    always_ff @(posedge gclk) begin
      l1_tag[1].index <= beat_head.index;
      l1_tag[1].word  <= beat_head.beat[7:1];
      l1_tag[1].half  <= beat_head.beat[0];
      l1_tag[1].last  <= beat_head.last;
      l1_tag[1].trim  <= beat_head.last && cfg_beats[0];
      s1_data         <= second_half ? beat_head.data[63:32] : beat_head.data[31:0];
    end

    always_ff @(posedge gclk) begin
      second[1] <= second_half;
      for (int i = 2; i <= 7; i++) begin
        second[i] <= second[i - 1];
      end
    end

    // The first half waits here for the second
    always_ff @(posedge gclk) begin
      if (l1_valid[7] && !second[7]) begin
        first_pair <= {contrast[1][15:8], contrast[0][15:8]};
      end
    end

    assign quad       = {l1_tag[7].trim ? 16'd0 : {contrast[1][15:8], contrast[0][15:8]}, first_pair};
    assign quad_valid   = l1_valid[7] && second[7];
    assign l1_emit      = quad_valid && (l1_tag[7].half || l1_tag[7].last);
    assign l1_beat_done = quad_valid;

    always_ff @(posedge gclk) begin
      if (quad_valid && !l1_emit) begin
        l1_held[l1_tag[7].index] <= quad;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      l1_op_valid <= 1'b0;
    end else begin
      l1_op_valid <= l1_emit;
    end
  end

  // Level-1 rows, one count for the three bands. The engine sends HL1 row r,
  // then LH1 and HH1 row r, before any beat of row r + 1, so the count moves
  // once both high bands have ended row r. The row goes on modulo 2048, with
  // bit 11 set from row 2048 on.
  always_ff @(posedge gclk) begin
    if (rst_local || start_seen) begin
      l1_row        <= '0;
      l1_high_ended <= 1'b0;
    end else if (l1_beat_done && l1_tag[7].last && (l1_tag[7].index != 2'd0)) begin
      l1_high_ended <= !l1_high_ended;
      if (l1_high_ended) begin
        l1_row <= l1_row + 31'd1;
      end
    end
  end

  // HL1 lies in the low half, LH1 and HH1 in the high half
  assign l1_last_row = (l1_tag[7].index == 2'd0) ? last_row[0] : last_row[1];

  always_ff @(posedge gclk) begin
    if (!rst_local && l1_beat_done) begin
      assert (!(l1_high_ended && (l1_tag[7].index == 2'd0)))
        else $error("mask: HL1 beat before both high bands ended their row");
    end
  end

  always_ff @(posedge gclk) begin
    l1_op.drain <= 1'b0;
    l1_op.index <= {2'b00, l1_tag[7].index};
    l1_op.pair  <= l1_tag[7].index;
    l1_op.row   <= {l1_row[30:11] != '0, l1_row[10:0]};
    l1_op.word  <= l1_tag[7].word;
    l1_op.last  <= l1_tag[7].last;
    l1_op.data  <= l1_tag[7].half ? {quad, l1_held[l1_tag[7].index]} : {32'd0, quad};
    l1_op_final <= l1_tag[7].last && (l1_row == l1_last_row);
  end

  // =========================================================================
  // Levels 2 to 5 contrast and packing
  // =========================================================================

  logic        lx_op_valid;
  logic [3:0]  lx_op_index;
  logic [11:0] lx_op_row;
  logic [6:0]  lx_op_word;
  logic        lx_op_last;
  logic [63:0] lx_op_data;
  op_t         lx_op;
  logic        lx_op_final;
  logic        lx_busy;

  mask_lx_pack #(
    .LANES (LANES)
  ) u_lx_pack (
    .clk        (gclk),
    .rst        (rst_local),
    .start      (start_seen),
    .beat_push  (lx_push),
    .beat_data  (lx_data),
    .beat_user  (lx_user),
    .beat_last  (lx_last),
    .mag_shift  (mag_shift),
    .pwl        (cfg_pwl),
    .odd_width  (odd_width),
    .last_row   (last_row),
    .op_valid   (lx_op_valid),
    .op_index   (lx_op_index),
    .op_row     (lx_op_row),
    .op_word    (lx_op_word),
    .op_last    (lx_op_last),
    .op_final   (lx_op_final),
    .op_data    (lx_op_data),
    .busy       (lx_busy)
  );

  assign lx_op = '{drain: 1'b0, index: lx_op_index, pair: pair_of(lx_op_index), row: lx_op_row,
                   word: lx_op_word, last: lx_op_last, data: lx_op_data};

  // =========================================================================
  // Word queue
  // =========================================================================

  op_t  head;
  logic op_empty;
  logic pop;

  mask_queue #(
    .WIDTH ($bits(op_t)),
    .DEPTH (OP_DEPTH)
  ) u_op_queue (
    .clk         (gclk),
    .rst         (rst_local),
    .push_first  (l1_op_valid),
    .first_data  (l1_op),
    .push_second (lx_op_valid),
    .second_data (lx_op),
    .pop         (pop),
    .head        (head),
    .empty       (op_empty)
  );

  // =========================================================================
  // Drain passes
  // =========================================================================

  // After the last row of a subband, one pass reads the two stored rows to
  // form the bottom row's sums. Its words take the cycles in which the word
  // queue is empty, so the subband's last word has issued before them.
  logic [15:0] drain_pending;
  logic [15:0] drain_pending_next;
  logic        drain_active;
  logic [3:0]  drain_index;
  logic [6:0]  drain_word;
  logic        drain_start;
  logic [3:0]  drain_pick;
  logic        drain_issue;
  op_t         drain_op;

  assign drain_start = !drain_active && (drain_pending != '0);

  always_comb begin
    drain_pick = '0;
    for (int i = 15; i >= 0; i--) begin
      if (drain_pending[i]) begin
        drain_pick = 4'(i);
      end
    end
    drain_pending_next = drain_pending;
    if (l1_op_valid && l1_op_final) begin
      drain_pending_next[l1_op.index] = 1'b1;
    end
    if (lx_op_valid && lx_op_final) begin
      drain_pending_next[lx_op.index] = 1'b1;
    end
    if (drain_start) begin
      drain_pending_next[drain_pick] = 1'b0;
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
      end else if (drain_issue && drain_op.last) begin
        drain_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (drain_start) begin
      drain_index <= drain_pick;
      drain_word  <= '0;
    end else if (drain_issue) begin
      drain_word <= drain_word + 7'd1;
    end
  end

  // A drain word carries the subband's row count as its row, so that row - 1
  // is the output row and the SRAM parity works as for a stored row.
  assign drain_op = '{drain: 1'b1, index: drain_index, pair: pair_of(drain_index),
                      row: rows[drain_index], word: drain_word,
                      last: (drain_word == last_word[drain_index]), data: 64'd0};

  // =========================================================================
  // Issue
  // =========================================================================

  // Every word reads both row SRAMs of its pair at the edge after its issue
  // cycle and writes its own row over the older one at the next edge. A word
  // that would read the pair written at that edge waits one cycle.
  op_t        candidate;
  logic       candidate_valid;
  logic [1:0] candidate_pair;
  logic       hazard;
  logic       issue;
  logic       write_recent;
  logic [1:0] write_pair;
  stage_t     issued;

  assign candidate       = op_empty ? drain_op : head;
  assign candidate_valid = !op_empty || drain_active;
  assign candidate_pair  = candidate.pair;
  assign hazard          = write_recent && (write_pair == candidate_pair);
  assign pop             = issue && !op_empty;
  assign drain_issue     = issue && op_empty;

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      write_recent <= 1'b0;
    end else begin
      write_recent <= issue && !candidate.drain;
    end
  end

  always_ff @(posedge gclk) begin
    write_pair <= candidate_pair;
  end

  always_comb begin
    issued.drain     = candidate.drain;
    issued.index     = candidate.index;
    issued.pair      = candidate_pair;
    issued.word      = candidate.word;
    issued.first     = (candidate.word[1:0] == 2'd0);
    issued.word_zero = (candidate.word == '0);
    issued.last      = candidate.last;
    issued.lanes     = last_lanes[candidate.index];
    issued.emit      = candidate.drain || (candidate.row != '0);
    issued.parity    = candidate.row[0];
    issued.top       = !candidate.drain && (candidate.row == 12'd1);
    issued.bottom    = candidate.drain && (candidate.row != 12'd1);
    issued.single    = candidate.drain && (candidate.row == 12'd1);
    issued.row_out   = 11'(candidate.row - 12'd1);
  end

  // =========================================================================
  // Stage pipeline
  // =========================================================================

  logic        stage_valid [1:10];
  stage_t      stage       [1:10];
  logic [63:0] current     [1:3];

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      for (int i = 1; i <= 10; i++) begin
        stage_valid[i] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= issue;
      for (int i = 2; i <= 10; i++) begin
        stage_valid[i] <= stage_valid[i - 1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    stage[1]   <= issued;
    current[1] <= candidate.data;
    for (int i = 2; i <= 10; i++) begin
      stage[i] <= stage[i - 1];
    end
    current[2] <= current[1];
    current[3] <= current[2];
  end

  // Two lanes leave a cycle free after every word, which the vertical sum
  // takes for the second half of the word.
  if (LANES == 4) begin : g_issue_four
    assign issue = candidate_valid && !hazard;
  end else begin : g_issue_two
    assign issue = candidate_valid && !hazard && !stage_valid[1];
  end

  // =========================================================================
  // Contrast row SRAMs
  // =========================================================================

  // Subband s keeps rows of even index in u_mask_row{2p} and odd rows in
  // u_mask_row{2p+1}, p being its pair, at row_base(s) + word.
  logic [5:0]  row_read;
  logic [5:0]  row_write;
  logic [5:0]  row_ce;
  logic [5:0]  row_we;
  logic [7:0]  read_addr;
  logic [7:0]  write_addr;
  logic [7:0]  row_addr [6];
  logic [63:0] row_wdata;
  logic [63:0] row_rdata [6];
  logic [63:0] row_captured [6];

  assign read_addr  = row_base(candidate.index) | 8'(candidate.word);
  assign write_addr = row_base(stage[1].index) | 8'(stage[1].word);

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      row_read[i]  = issue && (2'(i >> 1) == candidate_pair);
      row_write[i] = stage_valid[1] && !stage[1].drain
                  && (3'(i) == {stage[1].pair, stage[1].parity});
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
      row_addr[i] <= row_write[i] ? write_addr : read_addr;
    end
    row_wdata <= current[1];
  end

  always_ff @(posedge gclk) begin
    if (!rst_local) begin
      assert ((row_read & row_write) == '0)
        else $error("mask: row SRAM read and write in one cycle");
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

  // =========================================================================
  // Vertical sum
  // =========================================================================

  // Operands per case, older = row r-2, newer = row r-1, current = row r:
  //   row r >= 2                older + newer + current
  //   row 1                     current + newer + current
  //   drain, two rows or more   older + newer + older
  //   drain, one row            newer + newer + newer
  logic [63:0] pair_even;
  logic [63:0] pair_odd;
  logic [63:0] older;
  logic [63:0] newer;
  logic [63:0] operand_a;
  logic [63:0] operand_c;
  logic [63:0] term_a;
  logic [63:0] term_b;
  logic [63:0] term_c;
  logic [9:0]  column [8];

  if (LANES == 4) begin : g_vertical_four
    always_ff @(posedge gclk) begin
      for (int i = 0; i < 6; i++) begin
        row_captured[i] <= row_rdata[i];
      end
    end

    always_comb begin
      case (stage[3].pair)
        2'd0 : begin
          pair_even = row_captured[0];
          pair_odd  = row_captured[1];
        end
        2'd1 : begin
          pair_even = row_captured[2];
          pair_odd  = row_captured[3];
        end
        default : begin
          pair_even = row_captured[4];
          pair_odd  = row_captured[5];
        end
      endcase
      older = stage[3].parity ? pair_odd : pair_even;
      newer = stage[3].parity ? pair_even : pair_odd;
      if (stage[3].single) begin
        operand_a = newer;
      end else if (stage[3].top) begin
        operand_a = current[3];
      end else begin
        operand_a = older;
      end
      if (stage[3].single) begin
        operand_c = newer;
      end else if (stage[3].bottom) begin
        operand_c = older;
      end else begin
        operand_c = current[3];
      end
    end

    always_ff @(posedge gclk) begin
      term_a <= operand_a;
      term_b <= newer;
      term_c <= operand_c;
    end

    always_ff @(posedge gclk) begin
      for (int lane = 0; lane < 8; lane++) begin
        column[lane] <= 10'(term_a[8 * lane +: 8]) + 10'(term_b[8 * lane +: 8])
                      + 10'(term_c[8 * lane +: 8]);
      end
    end
  end else begin : g_vertical_two
    // A word's stored rows are taken from the SRAM outputs in its stage 2,
    // columns 0 to 3 are summed in its stage 3 and columns 4 to 7 in the
    // free cycle after it.
    logic [63:0] older_q;
    logic [63:0] newer_q;
    logic [31:0] current_high;
    logic        high;
    logic        single;
    logic        top;
    logic        bottom;
    logic [31:0] older_half;
    logic [31:0] newer_half;
    logic [31:0] current_half;
    logic [31:0] operand_a_half;
    logic [31:0] operand_c_half;
    logic [9:0]  half_sum [4];

    always_comb begin
      case (stage[2].pair)
        2'd0 : begin
          pair_even = row_rdata[0];
          pair_odd  = row_rdata[1];
        end
        2'd1 : begin
          pair_even = row_rdata[2];
          pair_odd  = row_rdata[3];
        end
        default : begin
          pair_even = row_rdata[4];
          pair_odd  = row_rdata[5];
        end
      endcase
      older = stage[2].parity ? pair_odd : pair_even;
      newer = stage[2].parity ? pair_even : pair_odd;
    end

    always_ff @(posedge gclk) begin
      if (stage_valid[2]) begin
        older_q <= older;
        newer_q <= newer;
      end
      current_high <= current[3][63:32];
    end

    assign high   = stage_valid[4];
    assign single = high ? stage[4].single : stage[3].single;
    assign top    = high ? stage[4].top : stage[3].top;
    assign bottom = high ? stage[4].bottom : stage[3].bottom;

    always_comb begin
      older_half   = high ? older_q[63:32] : older_q[31:0];
      newer_half   = high ? newer_q[63:32] : newer_q[31:0];
      current_half = high ? current_high : current[3][31:0];
      if (single) begin
        operand_a_half = newer_half;
      end else if (top) begin
        operand_a_half = current_half;
      end else begin
        operand_a_half = older_half;
      end
      if (single) begin
        operand_c_half = newer_half;
      end else if (bottom) begin
        operand_c_half = older_half;
      end else begin
        operand_c_half = current_half;
      end
      for (int lane = 0; lane < 4; lane++) begin
        half_sum[lane] = 10'(operand_a_half[8 * lane +: 8]) + 10'(newer_half[8 * lane +: 8])
                       + 10'(operand_c_half[8 * lane +: 8]);
      end
    end

    always_ff @(posedge gclk) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (high) begin
          column[lane + 4] <= half_sum[lane];
        end else begin
          column[lane] <= half_sum[lane];
        end
      end
    end
  end

  // =========================================================================
  // Horizontal sum per codeblock row segment
  // =========================================================================

  // The sum of S over columns c0..c1 of one row is
  //   3 * (column sums c0..c1) + col[c0-1] - col[c0] + col[c1+1] - col[c1]
  // with col[-1] = col[1] and col[N] = col[N-2]. A segment closes when the
  // first word of the next one brings col[c1+1], or at the row end.
  logic [9:0]         previous_column [16];
  logic [9:0]         previous;
  logic signed [11:0] left_term;
  logic signed [11:0] right_term;
  logic signed [11:0] close_term;
  logic signed [11:0] edge_difference [8];
  logic [10:0]        pair_sum [4];
  logic signed [11:0] left_s6;
  logic signed [11:0] right_s6;
  logic signed [11:0] close_s6;
  logic [11:0]        quad_low_s7;
  logic [11:0]        quad_high_s7;
  logic signed [12:0] edges_s7;
  logic signed [11:0] close_s7;
  logic [12:0]        total_s8;
  logic signed [12:0] edges_s8;
  logic signed [11:0] close_s8;
  logic [14:0]        triple_s9;
  logic signed [12:0] edges_s9;
  logic signed [11:0] close_s9;
  logic [16:0]        segment_s10;
  logic signed [11:0] close_s10;

  assign previous = previous_column[stage[5].index];

  // edge_difference[k] = col[k-1] - col[k], the right edge term of a row
  // that ends in lane k
  always_comb begin
    edge_difference[0] = stage[5].word_zero ? 12'sd0 : 12'(previous) - 12'(column[0]);
    for (int k = 1; k < 8; k++) begin
      edge_difference[k] = 12'(column[k - 1]) - 12'(column[k]);
    end
  end

  always_comb begin
    left_term = '0;
    if (stage[5].word_zero) begin
      left_term = (stage[5].last && (stage[5].lanes == 4'd1)) ? 12'sd0
                : 12'(column[1]) - 12'(column[0]);
    end else if (stage[5].first) begin
      left_term = 12'(previous) - 12'(column[0]);
    end
    right_term = '0;
    if (stage[5].last) begin
      right_term = edge_difference[3'(stage[5].lanes - 4'd1)];
    end
    close_term = 12'(column[0]) - 12'(previous);
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 4; k++) begin
      pair_sum[k] <= 11'(column[2 * k]) + 11'(column[2 * k + 1]);
    end
    left_s6  <= left_term;
    right_s6 <= right_term;
    close_s6 <= close_term;
    if (stage_valid[5] && stage[5].emit) begin
      previous_column[stage[5].index] <= column[7];
    end
  end

  // Three times the column total plus the edge terms, one adder a stage
  always_ff @(posedge gclk) begin
    quad_low_s7  <= 12'(pair_sum[0]) + 12'(pair_sum[1]);
    quad_high_s7 <= 12'(pair_sum[2]) + 12'(pair_sum[3]);
    edges_s7     <= 13'(left_s6) + 13'(right_s6);
    close_s7     <= close_s6;
    total_s8     <= 13'(quad_low_s7) + 13'(quad_high_s7);
    edges_s8     <= edges_s7;
    close_s8     <= close_s7;
    triple_s9    <= {1'b0, total_s8, 1'b0} + 15'(total_s8);
    edges_s9     <= edges_s8;
    close_s9     <= close_s8;
    segment_s10  <= 17'(triple_s9) + 17'(edges_s9);
    close_s10    <= close_s9;
  end

  logic [16:0] segment_sum [16];
  logic [16:0] segment_open;
  logic [16:0] segment_next;
  logic [5:0]  width_s9;
  logic [5:0]  height_s9;
  logic [5:0]  block_height;
  logic        forward;
  logic [10:0] end_count;
  event_t      close_event;
  event_t      end_event;
  logic        close_push;
  logic        end_push;

  // The open segment and the size of the row's last codeblock are read
  // ahead of stage 10. Drain words of one subband issue back to back, so the
  // segment of a word still in stage 10 is forwarded.
  assign forward = stage_valid[10] && stage[10].emit && (stage[10].index == stage[9].index);

  always_ff @(posedge gclk) begin
    width_s9     <= last_width[stage[8].index];
    height_s9    <= 6'(stage[8].row_out[4:0]) + 6'd1;
    segment_open <= forward ? segment_next : segment_sum[stage[9].index];
    block_height <= height_s9;
    end_count    <= 11'(width_s9) * 11'(height_s9);
  end

  assign segment_next = (stage[10].first ? 17'd0 : segment_open) + segment_s10;

  assign close_push = stage_valid[10] && stage[10].emit && stage[10].first && !stage[10].word_zero;
  assign end_push   = stage_valid[10] && stage[10].emit && stage[10].last;

  always_comb begin
    close_event.index     = stage[10].index;
    close_event.column    = 5'(stage[10].word[6:2] - 5'd1);
    close_event.address   = cb_base(stage[10].index) | 8'(close_event.column);
    close_event.cb_row    = stage[10].row_out[10:5];
    close_event.first_row = (stage[10].row_out[4:0] == 5'd0);
    close_event.last_row  = stage[10].drain || (stage[10].row_out[4:0] == 5'd31);
    close_event.count     = {block_height, 5'd0};
    close_event.band_end  = 1'b0;
    close_event.sum       = 17'(segment_open + 17'(close_s10));
    end_event             = close_event;
    end_event.column      = stage[10].word[6:2];
    end_event.address     = cb_base(stage[10].index) | 8'(end_event.column);
    end_event.count       = end_count;
    end_event.band_end    = stage[10].drain;
    end_event.sum         = segment_next;
  end

  always_ff @(posedge gclk) begin
    if (stage_valid[10] && stage[10].emit) begin
      segment_sum[stage[10].index] <= segment_next;
    end
  end

  // =========================================================================
  // Codeblock events
  // =========================================================================

  event_t     event_head;
  logic       event_empty;
  event_t     close_event_q;
  event_t     end_event_q;
  logic       close_push_q;
  logic       end_push_q;
  logic       slot;
  logic       event_pop;
  logic       head_reads;
  logic [7:0] head_addr;
  logic       cb_hazard;
  logic       recent_write;
  logic [7:0] recent_addr;

  // Registered ahead of the queue, whose entries load from these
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
    .DEPTH (EVENT_DEPTH)
  ) u_event_queue (
    .clk         (gclk),
    .rst         (rst_local),
    .push_first  (close_push_q),
    .first_data  (close_event_q),
    .push_second (end_push_q),
    .second_data (end_event_q),
    .pop         (event_pop),
    .head        (event_head),
    .empty       (event_empty)
  );

  // =========================================================================
  // Codeblock accumulators
  // =========================================================================

  // Events leave on even slots only. The read of an event is at the SRAM
  // edge after its slot and its write three edges later, so reads fall on
  // odd edges and writes on even ones. An event that reads the word written
  // by the event of the previous slot waits one slot.
  assign head_reads = !event_head.first_row;
  assign head_addr  = event_head.address;
  assign cb_hazard  = recent_write && head_reads && (recent_addr == head_addr);
  assign event_pop  = slot && !event_empty && !cb_hazard;

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      slot         <= 1'b0;
      recent_write <= 1'b0;
    end else begin
      slot <= !slot;
      if (slot) begin
        recent_write <= event_pop && !event_head.last_row;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (slot) begin
      recent_addr <= head_addr;
    end
  end

  logic        event_valid [1:3];
  event_t      event_stage [1:3];
  logic [7:0]  event_addr  [1:3];
  logic [18:0] eps_part [4];
  logic [21:0] eps_low_s3;
  logic [21:0] eps_high_s3;
  logic [31:0] cb_rdata;
  logic [31:0] cb_captured;
  logic [21:0] block_sum;
  logic        write_back;
  logic        cb_ce;
  logic        cb_we;
  logic [7:0]  cb_addr;
  logic [31:0] cb_wdata;

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      for (int i = 1; i <= 3; i++) begin
        event_valid[i] <= 1'b0;
      end
    end else begin
      event_valid[1] <= event_pop;
      event_valid[2] <= event_valid[1];
      event_valid[3] <= event_valid[2];
    end
  end

  always_ff @(posedge gclk) begin
    event_stage[1] <= event_head;
    event_addr[1]  <= head_addr;
    for (int i = 2; i <= 3; i++) begin
      event_stage[i] <= event_stage[i - 1];
      event_addr[i]  <= event_addr[i - 1];
    end
  end

  // EPS * n, n in four groups of bits
  always_ff @(posedge gclk) begin
    eps_part[0] <= 19'(epsilon) * 19'(event_stage[1].count[2:0]);
    eps_part[1] <= 19'(epsilon) * 19'(event_stage[1].count[5:3]);
    eps_part[2] <= 19'(epsilon) * 19'(event_stage[1].count[8:6]);
    eps_part[3] <= 19'(epsilon) * 19'(event_stage[1].count[10:9]);
    eps_low_s3  <= 22'(eps_part[0]) + {eps_part[1], 3'b000};
    eps_high_s3 <= 22'(eps_part[2]) + {eps_part[3], 3'b000};
  end

  // The first row of a codeblock row loads the accumulator
  assign block_sum = (event_stage[3].first_row ? 22'd0 : cb_captured[21:0])
                   + 22'(event_stage[3].sum);
  assign write_back = event_valid[3] && !event_stage[3].last_row;

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      cb_ce <= 1'b0;
      cb_we <= 1'b0;
    end else begin
      cb_ce <= (event_pop && head_reads) || write_back;
      cb_we <= write_back;
    end
  end

  always_ff @(posedge gclk) begin
    cb_addr  <= write_back ? event_addr[3] : head_addr;
    cb_wdata <= 32'(block_sum);
  end

  always_ff @(posedge gclk) begin
    if (!rst_local) begin
      assert (!(event_pop && head_reads && write_back))
        else $error("mask: accumulator read and write in one cycle");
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

  logic        scale_valid [4:10];
  tag_t        tag [4:10];
  logic [21:0] sum_s4;
  logic [27:0] eps_count_s4;
  logic [15:0] total_low_s5;
  logic        carry_s5;
  logic [11:0] sum_high_s5;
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
  logic [15:0] bands_done;
  logic [15:0] band_bit;
  logic        tile_last;

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      for (int i = 4; i <= 10; i++) begin
        scale_valid[i] <= 1'b0;
      end
    end else begin
      scale_valid[4] <= event_valid[3] && event_stage[3].last_row;
      for (int i = 5; i <= 10; i++) begin
        scale_valid[i] <= scale_valid[i - 1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    tag[4].index    <= event_stage[3].index;
    tag[4].column   <= event_stage[3].column;
    tag[4].cb_row   <= event_stage[3].cb_row;
    tag[4].band_end <= event_stage[3].band_end;
    for (int i = 5; i <= 10; i++) begin
      tag[i] <= tag[i - 1];
    end
    sum_s4       <= block_sum;
    eps_count_s4 <= 28'(eps_low_s3) + {eps_high_s3, 6'b0};
    {carry_s5, total_low_s5} <= 17'(sum_s4[15:0]) + 17'(eps_count_s4[15:0]);
    sum_high_s5  <= 12'(sum_s4[21:16]);
    eps_high_s5  <= eps_count_s4[27:16];
    eps_count_s5 <= eps_count_s4;
    total_s6     <= {4'b0000, 12'(sum_high_s5 + eps_high_s5 + 12'(carry_s5)), total_low_s5};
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
  assign logw = cfg_logw[16 * tag[9].index +: 16];

  always_ff @(posedge gclk) begin
    weighted_s10  <= 18'(signed'(logw)) + 18'(log_eps);
    log_total_s10 <= log_total;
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

  // The last scale of the tile is the final scale of the subband that
  // finishes last, which is known once every other one is done or empty.
  assign band_bit  = 16'd1 << tag[10].index;
  assign tile_last = tag[10].band_end && ((bands_done | bands_empty | band_bit) == 16'hffff);

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      mask_valid <= 1'b0;
    end else begin
      mask_valid <= scale_valid[10];
    end
  end

  always_ff @(posedge gclk) begin
    if (tag[10].index == 4'd15) begin
      mask_level <= 3'd5;
      mask_band  <= 2'd0;
    end else begin
      mask_level <= 3'(tag[10].index / 3) + 3'd1;
      mask_band  <= 2'(tag[10].index % 3) + 2'd1;
    end
    mask_cb_row <= tag[10].cb_row;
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

  always_comb begin
    busy = s1_valid || l1_waiting || l1_op_valid || lx_busy || !op_empty || drain_active
        || (drain_pending != '0) || close_push_q || end_push_q || !event_empty || mask_valid;
    for (int i = 2; i <= 7; i++) begin
      busy = busy || l1_valid[i];
    end
    for (int i = 1; i <= 10; i++) begin
      busy = busy || stage_valid[i];
    end
    for (int i = 1; i <= 3; i++) begin
      busy = busy || event_valid[i];
    end
    for (int i = 4; i <= 10; i++) begin
      busy = busy || scale_valid[i];
    end
  end

endmodule
