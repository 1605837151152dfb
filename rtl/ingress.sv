// ===========================================================================
// ingress.sv : input port, beat queue, line and tile control
// ===========================================================================

module ingress #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_clear,
  input  logic        run_next,
  input  logic        block_idle,

  input  logic [63:0] in_tdata,
  input  logic        in_tuser,
  input  logic        in_tvalid,
  output logic        in_tready,

  input  logic [9:0]  cfg_beats,
  input  logic [31:0] cfg_last_line,
  input  logic        cfg_signed,
  output logic        config_write,
  output logic [7:0]  config_addr,
  output logic [31:0] config_data,
  output logic        config_load,

  output logic        tile_start,
  output logic        tile_active,

  output logic                               beat_valid,
  output logic [10*LANES-1:0]                beat_samples,
  output logic [$clog2(2048 / LANES) - 1:0]  beat_index,
  output logic [31:0]                        beat_line
);

  localparam int QUEUE_DEPTH = 4;

  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $error("ingress: LANES = %0d is not built; use 2 or 4", LANES);
  end

  // Settling time before block_idle is trusted after tile_start
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  logic        rst_local;
  logic        run;

  logic        port_valid;
  logic        port_user;
  logic        port_first;
  logic [63:0] port_data;
  logic [39:0] port_samples;
  logic        port_beat;

  logic        feed_open;
  logic [8:0]  feed_beat;
  logic [31:0] feed_line;
  logic        feed_line_step;
  logic        feed_line_clear;
  logic        feed_last_line;
  logic        feed_line_end;
  logic        feed_tile_end;
  logic        tile_fed;
  logic        tile_fed_next;

  logic        accept;
  logic        accept_data;
  logic        room_idle;
  logic        room_accept;
  logic        ready_idle;
  logic        ready_data;
  logic        ready_user;

  logic [39:0] queue_samples [QUEUE_DEPTH];
  logic        queue_first [QUEUE_DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic [2:0]  queue_count_next;
  logic        queue_empty;
  logic        push;
  logic        pop;

  logic        head_valid;
  logic        head_first;
  logic [39:0] head_samples;

  logic        out_valid;
  logic        out_lone_last;
  logic [39:0] out_samples;
  logic [8:0]  next_beat;
  logic [31:0] next_line;
  logic [8:0]  load_beat;
  logic [31:0] load_line;
  logic        load_line_end;

  logic        consume;
  logic        bubble_now;
  logic        force_bubble;
  logic        slot_free;
  logic        start_ok;
  logic        load;

  logic [2:0]  settle_count;
  logic        armed;
  logic        retire;
  logic        tile_begin;

  logic        pair_second;
  logic        pair_second_next;
  logic        pair_take;
  logic        head_line_end;
  logic        line_open;
  logic        line_gapped;
  logic [1:0]  feed_wait;

  logic [8:0]  last_beat;

  always_ff @(posedge clk) begin
    rst_local <= rst;
    run       <= run_next;
  end

  // Registered, so it lags cfg_beats by one cycle at a tile's start, when
  // the first beats are compared and no line of 16 or more beats can end
  always_ff @(posedge clk) begin
    last_beat <= 9'(cfg_beats - 10'd1);
  end

  // ===========================================================================
  // Input port
  // ===========================================================================

  assign accept      = in_tvalid && in_tready;
  assign accept_data = accept && !in_tuser;

  always_ff @(posedge clk) begin
    if (port_clear || rst_local) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  // The port registers take the bus in every cycle and are read only
  // under port_valid, so that in_tvalid reaches no more than the
  // handshake and the acceptance counters
  always_ff @(posedge clk) begin
    port_user  <= in_tuser;
    port_data  <= in_tdata;
    port_first <= !in_tuser && !feed_open;
  end

  for (genvar i = 0; i < 4; i++) begin : g_port_sample
    assign port_samples[10*i +: 10] = port_data[16*i +: 10];
  end

  assign port_beat = port_valid && !port_user;

  // Configuration beats
  assign config_write = port_valid && port_user;
  assign config_addr  = port_data[39:32];
  assign config_data  = port_data[31:0];

  // The first data beat of a tile copies the pending set
  assign config_load = port_beat && port_first;

  // ===========================================================================
  // Acceptance counters
  // ===========================================================================

  assign feed_line_end = feed_beat == last_beat;
  assign feed_tile_end = feed_line_end && feed_last_line;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      feed_open <= 1'b0;
      feed_beat <= '0;
    end else if (accept_data) begin
      feed_open <= !feed_tile_end;
      if (feed_line_end) begin
        feed_beat <= '0;
      end else begin
        feed_beat <= feed_beat + 9'd1;
      end
    end
  end

  // The line count moves one edge after a line's last beat and its compare
  // one edge later, long before the next line ends, so that the port's
  // handshake drives no 32-bit enable or compare.
  always_ff @(posedge clk) begin
    if (rst_local) begin
      feed_line_step  <= 1'b0;
      feed_line_clear <= 1'b0;
      feed_line       <= '0;
      feed_last_line  <= 1'b0;
    end else begin
      feed_line_step  <= accept_data && feed_line_end && !feed_tile_end;
      feed_line_clear <= accept_data && feed_tile_end;
      feed_last_line  <= feed_line == cfg_last_line;
      if (feed_line_clear) begin
        feed_line <= '0;
      end else if (feed_line_step) begin
        feed_line <= feed_line + 32'd1;
      end
    end
  end

  assign tile_fed_next = (tile_fed && !retire) || (accept_data && feed_tile_end);

  always_ff @(posedge clk) begin
    if (rst_local) begin
      tile_fed <= 1'b0;
    end else begin
      tile_fed <= tile_fed_next;
    end
  end

  // ===========================================================================
  // Ready
  // ===========================================================================

  // The outcomes of the handshake are formed from registers, so that
  // in_tvalid and in_tuser only steer the last choice.
  if (LANES == 4) begin : g_ready_beat
    // Room for every beat that can still arrive before a low ready takes
    // effect, with one entry to spare
    assign room_idle   = queue_count_next <= 3'(QUEUE_DEPTH - 2);
    assign room_accept = queue_count_next <= 3'(QUEUE_DEPTH - 3);
    assign ready_data  = run_next && room_accept && !(tile_fed && !retire)
                         && !(feed_line_end && cfg_beats[0]) && !feed_tile_end;
  end else begin : g_ready_pair
    // A line's first beat is taken only when the queue will be empty or hold
    // just a beat whose second pair leaves next. Without stalls every beat
    // of the line then sends its first pair straight from the port register.
    // Within a line one more beat may wait, so that the tile's first beat,
    // held a cycle for tile_start, leaves a backlog to the end of line 0
    // rather than an idle cycle inside it. Ready drops for the cycle after
    // every data beat, which holds the engines for two cycles.
    assign room_idle   = queue_count_next == 3'd0 || (queue_count_next == 3'd1 && pair_second_next)
                         || (feed_beat != 9'd0 && queue_count_next <= 3'd2);
    assign room_accept = room_idle;
    assign ready_data  = 1'b0;
  end

  assign ready_idle = run_next && room_idle && !(tile_fed && !retire);
  assign ready_user = run_next && room_accept && !(tile_fed && !retire);

  always_ff @(posedge clk) begin
    if (port_clear || rst || rst_local) begin
      in_tready <= 1'b0;
    end else if (!accept) begin
      in_tready <= ready_idle;
    end else if (in_tuser) begin
      in_tready <= ready_user;
    end else begin
      in_tready <= ready_data;
    end
  end

  // ===========================================================================
  // Beat queue
  // ===========================================================================

  assign queue_empty  = queue_count == '0;
  assign head_valid   = queue_empty ? port_beat : 1'b1;
  assign head_first   = queue_empty ? port_first : queue_first[queue_read];
  assign head_samples = queue_empty ? port_samples : queue_samples[queue_read];

  if (LANES == 4) begin : g_queue_beat
    assign pop  = load && !queue_empty;
    assign push = port_beat && !(load && queue_empty);
  end else begin : g_queue_pair
    // Every beat is queued. Its first pair may leave from the port register
    // in the same cycle, and the beat is popped with its second pair.
    assign pop  = pair_take && pair_second;
    assign push = port_beat;
  end

  always_comb begin
    queue_count_next = queue_count;
    if (push && !pop) begin
      queue_count_next = queue_count + 3'd1;
    end else if (pop && !push) begin
      queue_count_next = queue_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_samples[queue_write] <= port_samples;
      queue_first[queue_write]   <= port_first;
    end
  end

  // ===========================================================================
  // Output slot to the vertical engine
  // ===========================================================================

  if (LANES == 4) begin : g_slot

    // The engines take the slot at every edge on which their clocks run.
    // After the last beat of a line with an odd BEATS one empty slot is
    // forced, so that the lone column's write-back keeps the two-cycle
    // spacing of the line SRAMs.
    assign consume    = run && tile_active;
    assign bubble_now = out_valid && out_lone_last && consume;
    assign slot_free  = force_bubble ? consume : ((!out_valid || consume) && !bubble_now);
    assign start_ok   = !tile_active && run_next;
    assign load       = slot_free && head_valid && (head_first ? start_ok : tile_active);

    assign load_beat     = head_first ? '0 : next_beat;
    assign load_line     = head_first ? '0 : next_line;
    assign load_line_end = load_beat == last_beat;

    always_ff @(posedge clk) begin
      if (rst_local) begin
        out_valid    <= 1'b0;
        force_bubble <= 1'b0;
        next_beat    <= '0;
        next_line    <= '0;
      end else begin
        force_bubble <= bubble_now || (force_bubble && !consume);
        if (bubble_now) begin
          out_valid <= 1'b0;
        end else if (slot_free) begin
          out_valid <= load;
        end
        if (load) begin
          next_beat <= load_line_end ? '0 : load_beat + 9'd1;
          next_line <= load_line_end ? load_line + 32'd1 : load_line;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        out_samples   <= head_samples;
        beat_index    <= load_beat;
        beat_line     <= load_line;
        out_lone_last <= load_line_end && cfg_beats[0];
      end
    end

    assign beat_valid = out_valid;

    // DC level shift, after the register so that a tile's first beat sees
    // the FORMAT loaded with it
    for (genvar i = 0; i < 4; i++) begin : g_shift
      assign beat_samples[10*i + 9]      = out_samples[10*i + 9] ^ !cfg_signed;
      assign beat_samples[10*i +: 9]     = out_samples[10*i +: 9];
    end

    assign tile_begin = load && head_first;

  end else begin : g_pair

    // The engines take one pair a cycle straight from the head of the
    // queue, and the DC level shift is left to the first lane stage. The
    // first beat of a tile waits for tile_start so that the active set is
    // loaded when it enters.
    assign start_ok   = !tile_active && run_next;
    assign tile_begin = head_valid && head_first && !pair_second && start_ok;
    assign beat_valid = head_valid && ((head_first && !pair_second) ? tile_start : tile_active) && feed_wait == 2'd0;
    assign pair_take  = beat_valid && run;

    // A line of odd BEATS with a gap inside it is followed by two empty
    // cycles, because the levels 2 to 5 engine needs its LL1 row to start
    // that much later after such a row (the LL1 source rules).
    always_ff @(posedge clk) begin
      if (rst_local) begin
        line_open   <= 1'b0;
        line_gapped <= 1'b0;
        feed_wait   <= '0;
      end else begin
        if (pair_take && pair_second && head_line_end) begin
          line_open <= 1'b0;
          feed_wait <= (line_gapped && cfg_beats[0]) ? 2'd2 : 2'd0;
        end else if (pair_take && !pair_second && next_beat == '0) begin
          line_open   <= 1'b1;
          line_gapped <= 1'b0;
        end else if (run && line_open && !pair_take) begin
          line_gapped <= 1'b1;
        end
        if (run && feed_wait != 2'd0) begin
          feed_wait <= feed_wait - 2'd1;
        end
      end
    end

    assign pair_second_next = pair_take ? !pair_second : pair_second;

    assign head_line_end = next_beat == last_beat;

    always_ff @(posedge clk) begin
      if (rst_local) begin
        pair_second <= 1'b0;
        next_beat   <= '0;
        next_line   <= '0;
      end else begin
        pair_second <= pair_second_next;
        if (tile_begin) begin
          next_beat <= '0;
          next_line <= '0;
        end else if (pop) begin
          next_beat <= head_line_end ? '0 : next_beat + 9'd1;
          next_line <= head_line_end ? next_line + 32'd1 : next_line;
        end
      end
    end

    assign beat_samples = pair_second ? head_samples[39:20] : head_samples[19:0];
    assign beat_index   = {next_beat, pair_second};
    assign beat_line    = next_line;
  end

  // ===========================================================================
  // Tile control
  // ===========================================================================

  assign armed  = settle_count == SETTLE_CYCLES;
  assign retire = tile_active && tile_fed && armed && block_idle;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      tile_start   <= 1'b0;
      tile_active  <= 1'b0;
      settle_count <= '0;
    end else begin
      tile_start <= tile_begin;
      if (tile_begin) begin
        tile_active  <= 1'b1;
        settle_count <= '0;
      end else begin
        if (retire) begin
          tile_active <= 1'b0;
        end
        if (tile_active && run && !armed) begin
          settle_count <= settle_count + 3'd1;
        end
      end
    end
  end

endmodule
