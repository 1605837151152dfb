// ===========================================================================
// lx_sched.sv : job scheduler and row buffer slots of levels 2-5
// ===========================================================================

module lx_sched (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        run_next,
  input  logic        tile_start,
  input  logic        tile_active,
  input  logic [9:0]  cfg_beats,
  input  logic [11:0] cfg_height,
  input  logic        ll1_valid,
  input  logic        ll1_row_last,
  input  logic        ll_written,
  input  logic [1:0]  ll_written_level,
  input  logic        ll_written_first,
  input  logic        ll_written_last,
  input  logic        ll_written_pair,
  input  logic        lx_pause,
  input  logic        vert_idle,
  input  logic        horz_idle,
  output logic        lx_busy,
  output logic        lx_phase,
  output logic        lx_done,
  output logic [1:0]  ll1_route,
  output logic        job_start,
  output logic [1:0]  job_level,
  output logic [3:0]  job_kind,
  output logic        job_top2,
  output logic        job_top4,
  output logic        job_out_low,
  output logic        job_out_high,
  output logic [2:0]  job_row,
  output logic [10:0] job_width,
  output logic [1:0]  job_read_slot,
  output logic [1:0]  job_write_slot
);

  localparam logic [3:0] KIND_LOAD     = 4'd0;
  localparam logic [3:0] KIND_P        = 4'd1;
  localparam logic [3:0] KIND_PD1      = 4'd2;
  localparam logic [3:0] KIND_EVEN     = 4'd3;
  localparam logic [3:0] KIND_EVENLAST = 4'd4;
  localparam logic [3:0] KIND_COPY     = 4'd5;
  localparam logic [3:0] KIND_FA       = 4'd6;
  localparam logic [3:0] KIND_FB       = 4'd7;
  localparam logic [3:0] KIND_F1       = 4'd8;
  localparam logic [3:0] KIND_F2       = 4'd9;

  localparam logic [1:0] ROUTE_QUEUE = 2'd0;
  localparam logic [1:0] ROUTE_LOAD  = 2'd1;
  localparam logic [1:0] ROUTE_P     = 2'd2;
  localparam logic [1:0] ROUTE_PD1   = 2'd3;

  // Main lane figures
  localparam int PAIR_DELAY  = 12;
  localparam int SAME_LEVEL  = 10;

  typedef struct packed {
    logic        valid;
    logic [3:0]  kind;
    logic [11:0] row;
    logic        input_row;
    logic        out_low;
    logic        out_high;
    logic [2:0]  out_row;
    logic        top2;
    logic        top4;
  } pass_t;

  // Pass over a column of `rows` rows: row passes, then two flush passes
  function automatic pass_t decode(input logic [11:0] rows, input logic [11:0] row,
                                   input logic [1:0] stage);
    pass_t       p;
    logic [11:0] m;
    logic        output_pass;
    p = '0;
    m = '0;
    p.valid = (stage != 2'd3);
    p.row = row;
    if (stage == 2'd0) begin
      if (rows == 12'd1) begin
        p.kind = KIND_COPY;
        m = 12'd2;
      end else if (row == '0) begin
        p.kind = KIND_LOAD;
      end else if (row[0]) begin
        p.kind = (row == rows - 12'd1) ? KIND_PD1 : KIND_P;
      end else begin
        p.kind = (row == rows - 12'd1) ? KIND_EVENLAST : KIND_EVEN;
        m = {1'b0, row[11:1]};
      end
    end else if (stage == 2'd1) begin
      p.kind = rows[0] ? KIND_F1 : KIND_FA;
      m = {1'b0, rows[11:1]} + 12'(rows[0]);
    end else begin
      p.kind = rows[0] ? KIND_F2 : KIND_FB;
      m = {1'b0, rows[11:1]} + (rows[0] ? 12'd2 : 12'd1);
    end
    output_pass = (p.kind == KIND_EVEN) || (p.kind == KIND_EVENLAST) || (p.kind == KIND_FA);
    p.input_row = (p.kind <= KIND_COPY);
    p.out_low  = (output_pass && m >= 12'd2) || (p.kind == KIND_COPY) || (p.kind == KIND_FB) ||
                 (p.kind == KIND_F1) || (p.kind == KIND_F2);
    p.out_high = (output_pass && m >= 12'd2) || (p.kind == KIND_FB) || (p.kind == KIND_F1);
    p.out_row  = (p.kind == KIND_COPY) ? 3'd0 : 3'(m - 12'd2);
    p.top2     = (m == 12'd1);
    p.top4     = (m == 12'd2);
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

  always_ff @(posedge clk) begin
    run       <= run_next;
    rst_local <= rst;
  end

  assign gate_enable = (run & (tile_active | lx_busy)) | rst_local;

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

  // Settles within three gated cycles of tile_start, long before LL1 row 0
  logic [10:0] level_width [4];
  logic [11:0] level_rows  [4];
  logic [10:0] level_cycles [4];
  logic [10:0] level_threshold [4];
  logic [2:0]  slot_count;
  logic [11:0] hold_load;
  logic [11:0] hold_reload;

  always_ff @(posedge gclk) begin
    level_width[0] <= {cfg_beats, 1'b0};
    level_width[1] <= 11'(cfg_beats);
    level_width[2] <= 11'((cfg_beats + 10'd1) >> 1);
    level_width[3] <= (level_width[2] + 11'd1) >> 1;
    level_rows[0]  <= 12'((13'(cfg_height) + 13'd1) >> 1);
    for (int l = 1; l < 4; l++) begin
      level_rows[l] <= 12'((13'(level_rows[l-1]) + 13'd1) >> 1);
    end
    level_cycles[0] <= level_width[0];
    for (int l = 0; l < 4; l++) begin
      if (l > 0) begin
        level_cycles[l] <= level_width[l] + 11'(level_width[l][0]);
      end
      level_threshold[l] <= (((level_width[l] + 11'd1) >> 1) + 11'd4 < level_width[l]) ?
                            ((level_width[l] + 11'd1) >> 1) + 11'd4 : level_width[l];
    end
    slot_count <= (cfg_beats <= 10'd128) ? 3'd4 :
                  (cfg_beats <= 10'd170) ? 3'd3 :
                  (cfg_beats <= 10'd256) ? 3'd2 : 3'd1;
    hold_load   <= {cfg_beats, 2'b00} - 12'd1;
    hold_reload <= {1'b0, cfg_beats, 1'b0} - 12'd1;
  end

  // =========================================================================
  // Phase
  // =========================================================================

  // Main-lane jobs of levels 3 to 5 start in phase 0, so their row buffer
  // and column reads access in phase 1 and every row buffer write in phase 0.
  always_ff @(posedge gclk) begin
    if (rst_local) begin
      lx_phase <= 1'b0;
    end else begin
      lx_phase <= !lx_phase;
    end
  end

  // =========================================================================
  // LL1 rows
  // =========================================================================

  logic [11:0] ll1_row;
  logic        in_row;
  logic        row_first;
  logic        rows_arrived;
  logic        forced_pipe [4];
  logic [11:0] forced_row;
  logic        hold_active;
  logic [11:0] hold_count;

  assign row_first = ll1_valid && !in_row;
  assign rows_arrived = (ll1_row == level_rows[0]);

  always_comb begin
    if (level_rows[0] == 12'd1) begin
      ll1_route = ROUTE_QUEUE;
    end else if (ll1_row == '0) begin
      ll1_route = ROUTE_LOAD;
    end else if (ll1_row[0]) begin
      ll1_route = (ll1_row == level_rows[0] - 12'd1) ? ROUTE_PD1 : ROUTE_P;
    end else begin
      ll1_route = ROUTE_QUEUE;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_local || start_seen) begin
      ll1_row     <= '0;
      in_row      <= 1'b0;
      hold_active <= 1'b0;
      hold_count  <= '0;
      for (int i = 0; i < 4; i++) begin
        forced_pipe[i] <= 1'b0;
      end
    end else begin
      if (ll1_valid) begin
        in_row <= !ll1_row_last;
        if (ll1_row_last) begin
          ll1_row <= ll1_row + 12'd1;
        end
      end
      forced_pipe[0] <= row_first && (ll1_route == ROUTE_QUEUE);
      for (int i = 1; i < 4; i++) begin
        forced_pipe[i] <= forced_pipe[i-1];
      end

      // The next queued row comes four line times after this even row at the
      // earliest, and the main lane must be free for it by then. The odd row
      // between renews the hold, because gaps stretch the even row and its
      // paused pass but never bring the next queued row closer than two line
      // times after the odd row.
      if (row_first && !ll1_row[0]) begin
        hold_active <= (ll1_row + 12'd2 <= level_rows[0] - 12'd1);
        hold_count  <= hold_load;
      end else if (row_first) begin
        hold_active <= (ll1_row + 12'd1 <= level_rows[0] - 12'd1);
        hold_count  <= hold_reload;
      end else if (hold_count != '0) begin
        hold_count <= hold_count - 12'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (row_first) begin
      forced_row <= ll1_row;
    end
  end

  // =========================================================================
  // Pass state of every level
  // =========================================================================

  // Index 0 is level 2, whose row passes follow LL1; its stage counts the
  // flush passes only.
  logic [11:0] pass_row   [4];
  logic [1:0]  pass_stage [4];
  pass_t       candidate  [4];
  pass_t       forced_pass;

  always_ff @(posedge gclk) begin
    candidate[0] <= decode(level_rows[0], '0, pass_stage[0]);
    candidate[0].valid <= (pass_stage[0] == 2'd1 || pass_stage[0] == 2'd2) && rows_arrived;
    for (int l = 1; l < 4; l++) begin
      candidate[l] <= decode(level_rows[l], pass_row[l], pass_stage[l]);
    end
  end

  assign forced_pass = decode(level_rows[0], forced_row, 2'd0);

  // =========================================================================
  // LL rows in the row buffer
  // =========================================================================

  // Indexed by a two-bit level, so every array has four entries and no
  // index can fall outside it; the fourth is never written.
  logic [11:0] rows_done [4];
  logic        writing   [4];
  logic [10:0] written   [4];

  always_ff @(posedge gclk) begin
    if (rst_local || start_seen) begin
      for (int l = 0; l < 4; l++) begin
        rows_done[l] <= '0;
        writing[l]   <= 1'b0;
        written[l]   <= '0;
      end
    end else if (ll_written) begin
      if (ll_written_first) begin
        written[ll_written_level] <= 11'd1 + 11'(ll_written_pair);
      end else begin
        written[ll_written_level] <= written[ll_written_level] + 11'd1 + 11'(ll_written_pair);
      end
      writing[ll_written_level] <= !ll_written_last;
      if (ll_written_last) begin
        rows_done[ll_written_level] <= rows_done[ll_written_level] + 12'd1;
      end
    end
  end

  // =========================================================================
  // Slots and slot queues
  // =========================================================================

  // A slot holds one LL row. A pass that reads a row and has a low output
  // writes the next level's row into the same slot behind its read pointer.
  logic [3:0] slot_busy;
  logic [3:0] slot_valid;
  logic       slot_available;
  logic [1:0] slot_free;
  logic [1:0] slot_queue [4][4];
  logic [1:0] queue_head [4];
  logic [1:0] queue_tail [4];

  assign slot_valid = (slot_count == 3'd4) ? 4'b1111 :
                      (slot_count == 3'd3) ? 4'b0111 :
                      (slot_count == 3'd2) ? 4'b0011 : 4'b0001;
  assign slot_available = ((~slot_busy & slot_valid) != '0);

  always_comb begin
    slot_free = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (!slot_busy[s] && slot_valid[s]) begin
        slot_free = 2'(s);
      end
    end
  end

  // =========================================================================
  // Job selection
  // =========================================================================

  logic [10:0] main_count;
  logic [10:0] level_count [4];
  logic        forced_now;
  logic        lane_open;
  logic [3:0]  ready;
  logic        hold_ok [4];
  logic        data_ok [4];
  logic        schedule;
  logic [1:0]  pick;
  pass_t       chosen;
  logic [1:0]  chosen_level;
  logic        start_now;
  logic        reads_slot;
  logic        writes_slot;
  logic [1:0]  read_slot;
  logic [1:0]  write_slot;

  // The hold is armed for the row after next when a queued row arrives, so
  // no job may start while that row's own pass is on its way.
  assign forced_now = forced_pipe[3];
  assign lane_open = (main_count <= 11'd1) && lx_phase && !forced_pipe[0] && !forced_pipe[1] &&
                     !forced_pipe[2] && !forced_now;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      if (!hold_active) begin
        hold_ok[l] = 1'b1;
      end else if (l >= 2) begin
        // Levels 4 and 5 share line 3 with the LL1 queue
        hold_ok[l] = (12'(level_cycles[l]) + 12'd5 <= hold_count);
      end else begin
        hold_ok[l] = (12'(level_cycles[l]) <= hold_count + 12'd4);
      end

      // A queued level-2 pass may pause, so level 3 reads whole LL2 rows
      if (l >= 1 && candidate[l].input_row) begin
        data_ok[l] = (rows_done[l-1] > candidate[l].row) ||
                     ((l >= 2) && writing[l-1] && (rows_done[l-1] == candidate[l].row) &&
                      (written[l-1] >= level_threshold[l]));
      end else if (candidate[l].out_low && l < 3) begin
        data_ok[l] = slot_available;
      end else begin
        data_ok[l] = 1'b1;
      end

      ready[l] = candidate[l].valid && (level_count[l] <= 11'd1) && hold_ok[l] && data_ok[l];
    end
  end

  assign schedule = lane_open && (ready != '0);
  assign pick = ready[3] ? 2'd3 : ready[2] ? 2'd2 : ready[1] ? 2'd1 : 2'd0;
  assign start_now = forced_now || schedule;
  assign chosen_level = forced_now ? 2'd0 : pick;
  assign chosen = forced_now ? forced_pass : candidate[pick];

  assign reads_slot  = chosen.input_row && (chosen_level != 2'd0);
  assign writes_slot = chosen.out_low && (chosen_level != 2'd3);
  assign read_slot   = (chosen_level != 2'd0) ? slot_queue[chosen_level - 2'd1][queue_head[chosen_level - 2'd1]] : 2'd0;
  assign write_slot  = reads_slot ? read_slot : slot_free;

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      job_start <= 1'b0;
    end else begin
      job_start <= start_now;
    end
  end

  always_ff @(posedge gclk) begin
    if (start_now) begin
      job_level      <= chosen_level;
      job_kind       <= chosen.kind;
      job_top2       <= chosen.top2;
      job_top4       <= chosen.top4;
      job_out_low    <= chosen.out_low;
      job_out_high   <= chosen.out_high;
      job_row        <= chosen.out_row;
      job_width      <= level_width[chosen_level];
      job_read_slot  <= read_slot;
      job_write_slot <= write_slot;
    end
  end

  // Counters, pass state and slots
  always_ff @(posedge gclk) begin
    if (rst_local || start_seen) begin
      main_count <= '0;
      slot_busy  <= '0;
      for (int l = 0; l < 4; l++) begin
        level_count[l] <= '0;
        pass_row[l]    <= '0;
        pass_stage[l]  <= '0;
      end
      for (int l = 0; l < 4; l++) begin
        queue_head[l] <= '0;
        queue_tail[l] <= '0;
      end
    end else begin
      // A paused pass holds the main lane and its level
      if (main_count != '0 && !lx_pause) begin
        main_count <= main_count - 11'd1;
      end
      for (int l = 0; l < 4; l++) begin
        if (level_count[l] != '0 && !(l == 0 && lx_pause)) begin
          level_count[l] <= level_count[l] - 11'd1;
        end
      end

      // Lane-2 rows keep level 2 busy until their last write-back
      if (ll1_valid && ll1_row_last && (ll1_route != ROUTE_QUEUE)) begin
        level_count[0] <= 11'(PAIR_DELAY + 9);
      end

      // Level-2 flushes follow the last LL1 row
      if (ll1_valid && ll1_row_last && (ll1_row + 12'd1 == level_rows[0])) begin
        pass_stage[0] <= (level_rows[0] == 12'd1) ? 2'd3 : 2'd1;
      end

      if (start_now) begin
        main_count <= level_cycles[chosen_level];
        if (chosen_level == 2'd0) begin
          level_count[0] <= level_cycles[0] + 11'(SAME_LEVEL);
        end else begin
          level_count[chosen_level] <= (level_cycles[chosen_level] < 11'(SAME_LEVEL)) ?
                                       11'(SAME_LEVEL) : level_cycles[chosen_level];
        end

        if (!forced_now) begin
          if (chosen_level == 2'd0 || pass_stage[chosen_level] != 2'd0) begin
            pass_stage[chosen_level] <= pass_stage[chosen_level] + 2'd1;
          end else begin
            pass_row[chosen_level] <= pass_row[chosen_level] + 12'd1;
            if (pass_row[chosen_level] + 12'd1 == level_rows[chosen_level]) begin
              pass_stage[chosen_level] <= (level_rows[chosen_level] == 12'd1) ? 2'd3 : 2'd1;
            end
          end
        end

        if (reads_slot) begin
          queue_head[chosen_level - 2'd1] <= queue_head[chosen_level - 2'd1] + 2'd1;
          if (!writes_slot) begin
            slot_busy[read_slot] <= 1'b0;
          end
        end
        if (writes_slot) begin
          queue_tail[chosen_level] <= queue_tail[chosen_level] + 2'd1;
          if (!reads_slot) begin
            slot_busy[write_slot] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (start_now && writes_slot) begin
      slot_queue[chosen_level][queue_tail[chosen_level]] <= write_slot;
    end
  end

  // =========================================================================
  // Done
  // =========================================================================

  logic       all_issued;
  logic [1:0] settle;

  assign all_issued = rows_arrived && !in_row && (pass_stage[0] == 2'd3) && (pass_stage[1] == 2'd3) &&
                      (pass_stage[2] == 2'd3) && (pass_stage[3] == 2'd3) && (main_count == '0) &&
                      !forced_pipe[0] && !forced_pipe[1] && !forced_pipe[2] && !forced_pipe[3] &&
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

  always_ff @(posedge gclk) begin
    if (!rst_local && !start_seen) begin
      assert (!forced_now || (main_count <= 11'd1))
        else $error("lx_sched: main lane busy when a queued LL1 row starts");
      assert (!(forced_now && forced_pass.out_low && !slot_available))
        else $error("lx_sched: no row buffer slot for a queued LL1 row");
    end
  end

endmodule
