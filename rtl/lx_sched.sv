// ===========================================================================
// lx_sched.sv : pass sequence, free jobs and slot buffers of levels 2-5
// ===========================================================================

module lx_sched #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        run_next,
  input  logic        tile_start,
  input  logic        tile_active,
  input  logic [9:0]  cfg_beats,
  input  logic [31:0] cfg_last_line,
  input  logic        ll1_valid,
  input  logic        ll1_row_last,
  input  logic        ll_done,
  input  logic [1:0]  ll_done_level,
  input  logic        release_valid,
  input  logic [1:0]  release_buffer,
  input  logic        vert_idle,
  input  logic        horz_idle,
  output logic        lx_busy,
  output logic        lx_done,
  output logic [3:0]  row_kind,
  output logic        row_top2,
  output logic        row_top4,
  output logic        row_out,
  output logic [2:0]  row_row,
  output logic [1:0]  row_buffer,
  output logic        job_start,
  output logic        job_periodic,
  output logic [1:0]  job_level,
  output logic [3:0]  job_kind,
  output logic        job_top2,
  output logic        job_top4,
  output logic        job_out,
  output logic        job_input,
  output logic        job_release,
  output logic [2:0]  job_row,
  output logic [8:0]  job_last_pair,
  output logic        job_odd,
  output logic [1:0]  job_read_buffer,
  output logic [1:0]  job_write_buffer
);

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

  // Stages of a level: row passes, four flushes, done
  localparam logic [2:0] STAGE_ROWS = 3'd0;
  localparam logic [2:0] STAGE_DONE = 3'd5;

  // A job is chosen four cycles before its first pair, which issues in a
  // cycle an even number of cycles after the tile start. Its level waits
  // 10 cycles from the choice, two more for every period after the first.
  localparam logic [9:0] LEVEL_WAIT = 10'd10;

  typedef struct packed {
    logic [3:0] kind;
    logic       last_row;
    logic       low;
    logic       out;
    logic       top2;
    logic       top4;
    logic [2:0] out_row;
  } pass_t;

  // Pass of a column whose last row is `last_row`, at row `row` or flush
  // `stage`. A pass stands for vertical row m = half + step: half of the row
  // index for a row pass, half the last row for a flush, and the step adds
  // up to two. A flush of an even row count takes one more step, because
  // half its last row is one less than half its row count.
  function automatic pass_t decode(input logic [30:0] last_row, input logic [30:0] row,
                                   input logic [2:0] stage);
    pass_t       p;
    logic [29:0] half;
    logic [1:0]  step;
    p    = '0;
    half = (stage == STAGE_ROWS) ? row[30:1] : last_row[30:1];
    step = '0;
    if (stage == STAGE_ROWS) begin
      p.last_row = (row == last_row);
      if (last_row == '0) begin
        p.kind = KIND_COPY;
      end else if (row == '0) begin
        p.kind = KIND_LOAD;
      end else if (row[0]) begin
        p.kind = p.last_row ? KIND_PD1 : KIND_P;
      end else begin
        p.kind = KIND_EVEN;
      end
    end else if (last_row[0]) begin
      step = (stage >= 3'd3) ? 2'd2 : 2'd1;
      case (stage)
        3'd1:    p.kind = KIND_FD;
        3'd2:    p.kind = KIND_FS;
        3'd3:    p.kind = KIND_FM;
        default: p.kind = KIND_FT;
      endcase
    end else begin
      step = (stage == 3'd4) ? 2'd2 : (stage >= 3'd2) ? 2'd1 : 2'd0;
      case (stage)
        3'd1:    p.kind = KIND_FQ;
        3'd2:    p.kind = KIND_FM;
        3'd3:    p.kind = KIND_FT;
        default: p.kind = KIND_FL;
      endcase
    end

    // m >= 2, m == 1 and m == 2 without forming m
    p.low     = (p.kind == KIND_LOAD) || (p.kind == KIND_EVEN) || (p.kind == KIND_COPY) ||
                (p.kind == KIND_FD) || (p.kind == KIND_FM) || (p.kind == KIND_FL);
    p.out     = (step == 2'd2) || (step == 2'd1 && half != '0) || (half[29:1] != '0) || (p.kind == KIND_COPY);
    p.top2    = (step == 2'd0 && half == 30'd1) || (step == 2'd1 && half == '0);
    p.top4    = p.low && ((step == 2'd0 && half == 30'd2) || (step == 2'd1 && half == 30'd1) ||
                          (step == 2'd2 && half == '0));
    p.out_row = (p.kind == KIND_COPY) ? 3'd0 : half[2:0] + 3'(step) - 3'd2;
    return p;
  endfunction

  // =========================================================================
  // Clock gate and reset
  // =========================================================================

  logic run;
  logic rst_local;
  logic gate_enable;
  logic gclk;
  logic start_hold;
  logic start_seen;
  logic pair_valid;
  logic pair_last;
  logic cycle_clk;
  logic phase;

  always_ff @(posedge clk) begin
    run       <= run_next;
    rst_local <= rst;
  end

  if (LANES == 4) begin : g_four

    assign gate_enable = (run & (tile_active | lx_busy)) | rst_local;
    assign pair_valid  = ll1_valid;
    assign pair_last   = ll1_row_last;
    assign cycle_clk   = gclk;
    assign phase       = 1'b1;

  end else begin : g_two

    // The unit advances once every two cycles, in the second cycle of each
    // step. LL1 comes one value a cycle and is paired on the cycle clock; a
    // pair is seen in the step in which its odd value arrives, or in the
    // next step when that value comes in the step's second cycle.
    logic cycle_enable;
    logic value_odd;
    logic pending;
    logic pending_last;

    assign cycle_enable = (run & (tile_active | lx_busy)) | rst_local;
    assign gate_enable  = (run & (tile_active | lx_busy) & phase) | rst_local;

    clock_gate u_cycle_gate (
      .clk         (clk),
      .enable      (cycle_enable),
      .test_enable (scan_en),
      .gated_clk   (cycle_clk)
    );

    always_ff @(posedge cycle_clk) begin
      if (rst_local) begin
        phase        <= 1'b0;
        value_odd    <= 1'b0;
        pending      <= 1'b0;
        pending_last <= 1'b0;
      end else begin
        phase <= !phase;
        if (ll1_valid) begin
          value_odd <= !value_odd && !ll1_row_last;
        end
        if (ll1_valid && value_odd) begin
          pending      <= 1'b1;
          pending_last <= ll1_row_last;
        end else if (phase) begin
          pending <= 1'b0;
        end
      end
    end

    assign pair_valid = pending;
    assign pair_last  = pending && pending_last;

  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // A tile start in a cycle with the gate closed is kept on the free clock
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

  // Settles within six gated cycles of tile_start, long before LL1 row 0.
  // Level 2 has BEATS pairs; below it a level has half the columns of the
  // level above, rounded up, and a pair holds two columns.
  logic [30:0] level_last_row [4];
  logic [3:0]  level_single;
  logic [9:0]  level_columns [1:3];
  logic        level_odd [4];
  logic [8:0]  level_last_pair [4];
  logic [9:0]  periodic_span [4];
  logic [9:0]  full_span [4];
  logic [9:0]  periodic_wait [4];
  logic [2:0]  buffer_count;
  logic [6:0]  slot_words;
  logic        beats_odd;
  logic [10:0] room_next;
  logic [10:0] room_end;
  logic [10:0] room_end_stretched;

  // Level l + 2 reads ceil(H / 2^(l+1)) LL rows, so its last row is
  // (H - 1) >> (l + 1). The active set holds still while a tile runs.
  for (genvar l = 0; l < 4; l++) begin : g_level_rows
    assign level_last_row[l] = 31'(cfg_last_line >> (l + 1));
    assign level_single[l]   = level_last_row[l] == '0;
  end

  always_ff @(posedge gclk) begin
    level_columns[1]   <= cfg_beats;
    level_columns[2]   <= 10'((11'(cfg_beats) + 11'd1) >> 1);
    level_columns[3]   <= 10'((11'(level_columns[2]) + 11'd1) >> 1);
    level_odd[0]       <= 1'b0;
    level_last_pair[0] <= 9'(cfg_beats - 10'd1);
    for (int l = 1; l < 4; l++) begin
      level_odd[l]       <= level_columns[l][0];
      level_last_pair[l] <= 9'(((11'(level_columns[l]) + 11'd1) >> 1) - 11'd1);
    end

    // A periodic job of n pairs spans n + 2 (ceil(n/8) - 1) cycles, and its
    // level waits two cycles more for each period after the first
    for (int l = 0; l < 4; l++) begin
      full_span[l]     <= 10'(level_last_pair[l]) + 10'd1;
      periodic_span[l] <= 10'(level_last_pair[l]) + 10'd1 + 10'({level_last_pair[l][8:3], 1'b0});
      periodic_wait[l] <= LEVEL_WAIT + 10'({level_last_pair[l][8:3], 1'b0});
    end

    slot_words   <= 7'((cfg_beats + 10'd7) >> 3);
    buffer_count <= (slot_words <= 7'd16) ? 3'd4 :
                    (slot_words <= 7'd21) ? 3'd3 :
                    (slot_words <= 7'd32) ? 3'd2 : 3'd1;
    beats_odd          <= cfg_beats[0];
    room_next          <= 11'(cfg_beats) - 11'd3;
    room_end           <= 11'(cfg_beats) - 11'd2;
    room_end_stretched <= 11'(cfg_beats) - 11'd1;
  end

  // =========================================================================
  // Parity
  // =========================================================================

  // Every free job starts an even number of cycles after the tile start,
  // so that its state reads and write-backs, nine cycles apart, keep to
  // cycles of opposite parity on each line.
  logic odd_cycle;

  always_ff @(posedge gclk) begin
    if (rst_local || start_seen) begin
      odd_cycle <= 1'b0;
    end else begin
      odd_cycle <= !odd_cycle;
    end
  end

  // =========================================================================
  // LL1 rows
  // =========================================================================

  logic [30:0] ll1_row;
  logic        in_row;
  logic        row_gapped;
  logic        row_first;
  logic        row_end;
  logic        row_open;
  logic        row_stretch;
  logic        rows_arrived;
  logic        interlock;
  logic [10:0] window;
  pass_t       row_pass;
  logic [1:0]  row_allocated;

  assign row_first    = pair_valid && !in_row;
  assign row_end      = pair_valid && pair_last;
  assign row_open     = pair_valid ? !pair_last : in_row;

  // The next LL1 row issues its first pair no earlier than BEATS + 2 cycles
  // after the last pair of this one arrived, one more for an odd BEATS
  // after a row with gaps. The window holds the span that a job chosen now
  // may have, four cycles short of that pair.
  assign row_stretch = beats_odd && row_gapped;

  always_ff @(posedge gclk) begin
    if (rst_local || start_seen) begin
      ll1_row      <= '0;
      rows_arrived <= 1'b0;
      interlock    <= 1'b0;
      in_row       <= 1'b0;
      row_gapped   <= 1'b0;
      window       <= '0;
    end else begin
      in_row <= row_open;

      // The rows interlock from the start of the first LL1 row to the start
      // of the last
      if (row_first) begin
        interlock <= !row_pass.last_row;
      end
      if (row_end) begin
        ll1_row      <= ll1_row + 31'd1;
        rows_arrived <= ll1_row == level_last_row[0];
      end
      row_gapped <= row_first ? 1'b0 : (row_gapped || (in_row && !pair_valid));
      if (row_end) begin
        window <= row_stretch ? room_end : room_next;
      end else begin
        window <= window - 11'(window != '0);
      end
    end
  end

  // The pass of the row now arriving
  always_ff @(posedge gclk) begin
    row_pass <= decode(level_last_row[0], ll1_row, STAGE_ROWS);
  end

  assign row_kind = row_pass.kind;
  assign row_top2 = row_pass.top2;
  assign row_top4 = row_pass.top4;
  assign row_out  = row_pass.out;
  assign row_row  = row_pass.out_row;

  // =========================================================================
  // Slot buffers
  // =========================================================================

  // A buffer holds one LL row. A pass that reads a row and has a low
  // output writes the next level's row into the same buffer behind its
  // reads; otherwise the buffer is free once the row's last word is read.
  // Queue l holds the buffers with LL rows of level l + 2 in order.
  logic [3:0] buffer_busy;
  logic [3:0] buffer_released;
  logic [3:0] buffer_valid;
  logic       buffer_available;
  logic [1:0] buffer_free;
  logic [1:0] buffer_queue [4][4];
  logic [1:0] queue_head [4];
  logic [1:0] queue_tail [4];

  assign buffer_valid = (buffer_count == 3'd4) ? 4'b1111 :
                        (buffer_count == 3'd3) ? 4'b0111 :
                        (buffer_count == 3'd2) ? 4'b0011 : 4'b0001;
  // A buffer is free from the cycle that reads its last word
  assign buffer_released  = release_valid ? (4'b0001 << release_buffer) : '0;
  assign buffer_available = ((~buffer_busy & buffer_valid) != '0) || release_valid;

  always_comb begin
    buffer_free = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if ((!buffer_busy[b] || buffer_released[b]) && buffer_valid[b]) begin
        buffer_free = 2'(b);
      end
    end
  end

  // A level-2 row takes the free buffer at its first pair and keeps it
  assign row_buffer = in_row ? row_allocated : buffer_free;

  // =========================================================================
  // Pass state of every level
  // =========================================================================

  // Index 0 is level 2, whose row passes follow LL1; its stage counts the
  // flushes only. The next pass of every level is decoded a cycle ahead
  // with what its choice and start need.
  typedef struct packed {
    pass_t      pass;
    logic       valid;
    logic       reader;
    logic       periodic;
    logic       needs_buffer;
    logic       writes_buffer;
    logic [9:0] span;
    logic [9:0] level_wait;
  } candidate_t;

  logic [30:0] pass_row   [1:3];
  logic [2:0]  pass_stage [4];
  logic [2:0]  rows_ready [4];
  pass_t       next_pass  [4];
  candidate_t  candidate  [4];

  always_comb begin
    next_pass[0] = decode(level_last_row[0], '0, pass_stage[0]);
    for (int l = 1; l < 4; l++) begin
      next_pass[l] = decode(level_last_row[l], pass_row[l], pass_stage[l]);
    end
  end

  // A reader and a pass that writes LL take the period pattern, the others
  // run at one pair a cycle
  logic       next_reader   [4];
  logic       next_low      [4];
  logic       next_periodic [4];
  logic [9:0] next_span     [4];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      next_reader[l]   = (l != 0) && (pass_stage[l] == STAGE_ROWS);
      next_low[l]      = next_pass[l].low && next_pass[l].out && (l != 3);
      next_periodic[l] = next_reader[l] || (next_low[l] && l != 0);
      next_span[l]     = next_periodic[l] ? periodic_span[l] : full_span[l];
    end
  end

  always_ff @(posedge gclk) begin
    for (int l = 0; l < 4; l++) begin
      candidate[l].pass          <= next_pass[l];
      candidate[l].valid         <= (pass_stage[l] != STAGE_DONE) && (l != 0 || pass_stage[l] != STAGE_ROWS);
      candidate[l].reader        <= next_reader[l];
      candidate[l].periodic      <= next_periodic[l];
      candidate[l].needs_buffer  <= next_low[l] && !next_reader[l];
      candidate[l].writes_buffer <= next_low[l];
      candidate[l].span          <= next_span[l];
      candidate[l].level_wait    <= next_periodic[l] ? periodic_wait[l] : LEVEL_WAIT;
    end
  end

  // =========================================================================
  // Free-job choice
  // =========================================================================

  logic        lane_free;
  logic [9:0]  lane_wait;
  logic [1:0]  start_wait;
  logic [9:0]  level_wait [4];
  logic        upper_pending;
  logic [1:0]  upper_wait;
  logic [3:0]  ready;
  logic [3:0]  blocked;
  logic [3:0]  fits;
  logic [3:0]  fits_end;
  logic [2:0]  choice_open;
  logic [2:0]  choice_end;
  logic        decide;
  logic [1:0]  pick;
  logic [1:0]  read_choice [2];
  logic [1:0]  write_choice [2];
  logic [1:0]  read_buffer;
  logic [1:0]  write_buffer;

  // The waits count down to 1 from the choice. The lane is free once the
  // last pair has issued and the job has started, a level once every pair
  // is read at least 10 cycles after its previous pass issued it, and a
  // reader two cycles after the lane when a job of levels 3 to 5 held it.
  assign lane_free = (lane_wait[9:1] == '0) && (start_wait == '0);

  // The last pair must issue before the next LL1 row's first pair; at the
  // last pair of a row the window is taken from the row's own figures. An
  // LL row is ready from the cycle that writes its last word.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      ready[l] = candidate[l].valid &&
                 (!candidate[l].reader || rows_ready[l] != '0 || (ll_done && ll_done_level == 2'(l - 1))) &&
                 (!candidate[l].needs_buffer || buffer_available);
      blocked[l]  = odd_cycle || (level_wait[l][9:1] != '0) || (candidate[l].reader && upper_wait != '0);
      fits[l]     = !interlock || (11'(candidate[l].span) <= window);
      fits_end[l] = !interlock || (11'(candidate[l].span) <= (row_stretch ? room_end_stretched : room_end));
    end
  end

  // The levels are tried from 5 to 2. The first ready one that is out of
  // parity or still waiting stops the choice for this cycle; one that
  // would run into the next LL1 row gives way to the next level. The
  // choice is formed both for a cycle without an LL1 pair and for the
  // cycle of a row's last pair, so that pair_valid only drives the last
  // select.
  function automatic logic [2:0] choose(input logic [3:0] ready_levels, input logic [3:0] blocked_levels,
                                        input logic [3:0] fit_levels);
    logic       searching;
    logic [2:0] choice;
    searching = 1'b1;
    choice    = '0;
    for (int l = 3; l >= 0; l--) begin
      if (searching && ready_levels[l]) begin
        if (blocked_levels[l]) begin
          searching = 1'b0;
        end else if (fit_levels[l]) begin
          searching = 1'b0;
          choice    = {1'b1, 2'(l)};
        end
      end
    end
    return choice;
  endfunction

  assign choice_open = choose(ready, blocked, fits);
  assign choice_end  = choose(ready, blocked, fits_end);
  assign decide      = lane_free && (pair_valid ? (pair_last && choice_end[2]) : (!in_row && choice_open[2]));
  assign pick        = pair_valid ? choice_end[1:0] : choice_open[1:0];

  // A reader takes the oldest buffer of the level above and writes its LL
  // row in place; a pass with a low row and no input takes a free buffer
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [1:0] level;
      level = (c == 0) ? choice_open[1:0] : choice_end[1:0];
      read_choice[c]  = buffer_queue[level - 2'd1][queue_head[level - 2'd1]];
      write_choice[c] = candidate[level].reader ? read_choice[c] : buffer_free;
    end
  end

  assign read_buffer  = pair_valid ? read_choice[1] : read_choice[0];
  assign write_buffer = pair_valid ? write_choice[1] : write_choice[0];

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      job_start <= 1'b0;
    end else begin
      job_start <= decide;
    end
  end

  always_ff @(posedge gclk) begin
    if (decide) begin
      job_periodic     <= candidate[pick].periodic;
      job_level        <= pick;
      job_kind         <= candidate[pick].pass.kind;
      job_top2         <= candidate[pick].pass.top2;
      job_top4         <= candidate[pick].pass.top4;
      job_out          <= candidate[pick].pass.out;
      job_input        <= candidate[pick].reader;
      job_release      <= candidate[pick].reader && !candidate[pick].writes_buffer;
      job_row          <= candidate[pick].pass.out_row;
      job_last_pair    <= level_last_pair[pick];
      job_odd          <= level_odd[pick];
      job_read_buffer  <= read_buffer;
      job_write_buffer <= write_buffer;
    end
  end

  // Row of the next pass of levels 3 to 5, as wide as the level's last row
  for (genvar l = 1; l < 4; l++) begin : g_pass_row
    localparam int LAST_BITS = 31 - l;

    logic [LAST_BITS-1:0] row;

    always_ff @(posedge gclk) begin
      if (rst_local || start_seen) begin
        row <= '0;
      end else if (decide && pick == 2'(l) && pass_stage[l] == STAGE_ROWS) begin
        row <= row + LAST_BITS'(1);
      end
    end

    assign pass_row[l] = 31'(row);
  end

  // Waits, pass state and buffers
  logic row_low;

  assign row_low = row_pass.low && row_pass.out;

  always_ff @(posedge gclk) begin
    if (rst_local || start_seen) begin
      lane_wait     <= '0;
      start_wait    <= '0;
      upper_pending <= 1'b0;
      upper_wait    <= '0;
      buffer_busy   <= '0;
      for (int l = 0; l < 4; l++) begin
        level_wait[l] <= '0;
        pass_stage[l] <= STAGE_ROWS;
        rows_ready[l] <= '0;
        queue_head[l] <= '0;
        queue_tail[l] <= '0;
      end
    end else begin
      lane_wait  <= lane_wait - 10'(lane_wait != '0);
      start_wait <= start_wait - 2'(start_wait != '0);
      for (int l = 0; l < 4; l++) begin
        level_wait[l] <= level_wait[l] - 10'(level_wait[l] != '0);
      end
      if (upper_pending && lane_wait == 10'd2) begin
        upper_pending <= 1'b0;
        upper_wait    <= 2'd2;
      end else begin
        upper_wait <= upper_wait - 2'(upper_wait != '0);
      end

      // Level-2 flushes follow the last LL1 row
      if (row_first && row_pass.last_row) begin
        pass_stage[0] <= level_single[0] ? STAGE_DONE : 3'd1;
      end

      // A buffer released in this cycle may be taken again at once
      if (release_valid) begin
        buffer_busy[release_buffer] <= 1'b0;
      end

      if (row_first && row_low) begin
        buffer_busy[buffer_free] <= 1'b1;
        queue_tail[0]            <= queue_tail[0] + 2'd1;
      end

      // A complete LL row of level l + 1 is ready for level l + 2
      for (int l = 1; l < 4; l++) begin
        rows_ready[l] <= rows_ready[l] + 3'(ll_done && ll_done_level == 2'(l - 1))
                         - 3'(decide && pick == 2'(l) && candidate[pick].reader);
      end

      if (decide) begin
        lane_wait        <= candidate[pick].span;
        start_wait       <= 2'd3;
        level_wait[pick] <= candidate[pick].level_wait;
        upper_pending    <= (pick != 2'd0);

        if (pick == 2'd0 || pass_stage[pick] != STAGE_ROWS) begin
          pass_stage[pick] <= pass_stage[pick] + 3'd1;
        end else begin
          if (candidate[pick].pass.last_row) begin
            pass_stage[pick] <= level_single[pick] ? STAGE_DONE : 3'd1;
          end
        end

        if (candidate[pick].reader) begin
          queue_head[pick - 2'd1] <= queue_head[pick - 2'd1] + 2'd1;
        end
        if (candidate[pick].writes_buffer) begin
          queue_tail[pick] <= queue_tail[pick] + 2'd1;
          if (!candidate[pick].reader) begin
            buffer_busy[write_buffer] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (row_first && row_low) begin
      row_allocated                  <= buffer_free;
      buffer_queue[0][queue_tail[0]] <= buffer_free;
    end
    if (decide && candidate[pick].writes_buffer) begin
      buffer_queue[pick][queue_tail[pick]] <= write_buffer;
    end
  end

  // =========================================================================
  // Done
  // =========================================================================

  logic       all_issued;
  logic [1:0] settle;

  assign all_issued = rows_arrived && !in_row && (pass_stage[0] == STAGE_DONE) && (pass_stage[1] == STAGE_DONE) &&
                      (pass_stage[2] == STAGE_DONE) && (pass_stage[3] == STAGE_DONE) && (lane_wait[9:1] == '0) &&
                      !job_start;

  // Done, and idle, after reset
  always_ff @(posedge gclk) begin
    if (rst_local) begin
      lx_busy <= 1'b0;
      lx_done <= 1'b1;
      settle  <= '0;
    end else if (start_seen) begin
      lx_busy <= 1'b1;
      lx_done <= 1'b0;
      settle  <= '0;
    end else if (lx_busy) begin
      if (all_issued && vert_idle && horz_idle) begin
        settle <= settle + 2'd1;
        if (settle == 2'd3) begin
          lx_busy <= 1'b0;
          lx_done <= 1'b1;
        end
      end else begin
        settle <= '0;
      end
    end
  end

  // =========================================================================
  // Checks
  // =========================================================================

  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $error("lx_sched: LANES must be 2 or 4, not %0d", LANES);
  end

  always_ff @(posedge gclk) begin
    if (!rst_local && !start_seen) begin
      assert (!(row_first && row_low && !buffer_available))
        else $error("lx_sched: no slot buffer for LL1 row %0d", ll1_row);
    end
  end

endmodule
