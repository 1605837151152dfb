// ===========================================================================
// tb_l1_horz.sv : horizontal engine testbench against the reference model
// ===========================================================================

module tb_l1_horz;

  parameter int LANES = 2;

  localparam int ROW_DEPTH   = 1 << 12;
  localparam int VALUE_DEPTH = 1 << 21;
  localparam int BEAT_DEPTH  = 1 << 17;
  localparam int LL1_DEPTH   = 1 << 19;
  localparam int TIMEOUT     = 2000;
  localparam int DRAIN_LIMIT = 500;
  localparam int LL1_WIDTH   = 8 * LANES + 1;

  // =========================================================================
  // Clock, reset and stimulus controls
  // =========================================================================

  logic clk = 1'b0;

  always #5 clk = !clk;

  logic  rst;
  int    gap_percent;
  int    row_gap_percent;
  int    run_percent;
  int    drop_active;
  int    drop_delay;
  int    low_limit;
  int    high_limit;
  string directory;

  initial begin
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("row_gap=%d", row_gap_percent)) row_gap_percent = 0;
    if (!$value$plusargs("run=%d", run_percent)) run_percent = 100;
    if (!$value$plusargs("drop_active=%d", drop_active)) drop_active = 1;
    if (!$value$plusargs("drop_delay=%d", drop_delay)) drop_delay = 2;
    if (!$value$plusargs("low_limit=%d", low_limit)) low_limit = 1000;
    if (!$value$plusargs("high_limit=%d", high_limit)) high_limit = 1000;
    if (!$value$plusargs("dir=%s", directory)) directory = ".";
  end

  // =========================================================================
  // Engine under test
  // =========================================================================

  logic                  run_next;
  logic                  tile_start;
  logic                  tile_active;
  logic                  row_valid;
  logic                  row_high;
  logic                  row_first;
  logic                  row_second;
  logic                  row_last;
  logic [16*LANES-1:0]   row_data;
  logic                  ll1_valid;
  logic [8*LANES-1:0]    ll1_data;
  logic                  ll1_row_last;
  logic                  d1_valid;
  logic [1:0]            d1_band;
  logic [63:0]           d1_data;
  logic [5:0]            d1_row;
  logic [7:0]            d1_beat;
  logic                  d1_row_last;

  l1_horz #(
    .LANES (LANES)
  ) u_dut (
    .clk          (clk),
    .rst          (rst),
    .run_next     (run_next),
    .scan_en      (1'b0),
    .tile_start   (tile_start),
    .tile_active  (tile_active),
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
    .d1_row_last  (d1_row_last)
  );

  // =========================================================================
  // Vectors
  // =========================================================================

  int                   row_count;
  int                   value_count;
  int                   ll1_count;
  int                   band_count [3];
  logic                 row_tile_first [ROW_DEPTH];
  logic                 row_is_high    [ROW_DEPTH];
  int                   row_pairs      [ROW_DEPTH];
  logic [15:0]          values         [VALUE_DEPTH];
  logic [LL1_WIDTH-1:0] ll1_expected   [LL1_DEPTH];
  logic [83:0]          hl_expected    [BEAT_DEPTH];
  logic [83:0]          lh_expected    [BEAT_DEPTH];
  logic [83:0]          hh_expected    [BEAT_DEPTH];

  initial begin
    int handle;
    int first;
    int high;
    int pairs;
    handle = $fopen({directory, "/rows.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "FAIL cannot open %s/rows.txt", directory);
    end
    void'($fscanf(handle, "%d %d %d %d %d %d", row_count, value_count, ll1_count,
                  band_count[0], band_count[1], band_count[2]));
    for (int r = 0; r < row_count; r++) begin
      void'($fscanf(handle, "%d %d %d", first, high, pairs));
      row_tile_first[r] = first[0];
      row_is_high[r]    = high[0];
      row_pairs[r]      = pairs;
    end
    $fclose(handle);
    $readmemh({directory, "/values.hex"}, values);
    $readmemh({directory, "/ll1.hex"}, ll1_expected);
    $readmemh({directory, "/hl.hex"}, hl_expected);
    $readmemh({directory, "/lh.hex"}, lh_expected);
    $readmemh({directory, "/hh.hex"}, hh_expected);
    if (row_count == 0 || ll1_count == 0 || band_count[0] == 0) begin
      $fatal(1, "FAIL empty vectors in %s", directory);
    end
    if (row_count > ROW_DEPTH || value_count > VALUE_DEPTH || ll1_count > LL1_DEPTH
        || band_count[0] > BEAT_DEPTH || band_count[1] > BEAT_DEPTH || band_count[2] > BEAT_DEPTH) begin
      $fatal(1, "FAIL vectors in %s exceed the testbench memories", directory);
    end
  end

  // =========================================================================
  // Cycle count and engine edges
  // =========================================================================

  int cycle;
  bit engine_edge;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge u_dut.gclk) begin
    engine_edge = 1'b1;
  end

  // =========================================================================
  // Driver
  // =========================================================================

  // Inputs change on the falling edge. A slot is taken by the engine at
  // a rising edge of its gated clock, which is what advances the driver.
  typedef enum int {IDLE, START, ROWS, DRAIN, DONE} state_t;

  state_t state;
  int     row_index;
  int     slot_index;
  int     value_index;
  int     gap_left;
  int     drain_count;
  int     drain_edges;
  int     drain_cycles;
  int     engine_edges;
  int     last_engine_edge;
  int     follow_count [2];
  bit     presenting;
  int     last_edge [ROW_DEPTH];
  int     rows_sent;

  function automatic int draw_gap(int percent);
    int roll;
    roll = $urandom_range(99);
    if (roll >= percent) return 0;
    roll = $urandom_range(99);
    if (roll < 35) return 1;
    if (roll < 55) return 2;
    return $urandom_range(20, 3);
  endfunction

  task automatic present_slot();
    int slots;
    slots      = row_pairs[row_index] * 2 / LANES;
    row_valid  = 1'b1;
    row_high   = row_is_high[row_index];
    row_first  = slot_index == 0;
    row_second = slot_index == 1;
    row_last   = slot_index == slots - 1;
    for (int i = 0; i < LANES; i++) begin
      row_data[16*i +: 16] = values[value_index + i];
    end
    presenting = 1'b1;
  endtask

  task automatic present_idle();
    row_valid  = 1'b0;
    row_first  = 1'b0;
    row_second = 1'b0;
    row_last   = 1'b0;
    row_data   = {LANES{16'hdead}};
    presenting = 1'b0;
  endtask

  initial begin
    rst         = 1'b1;
    run_next    = 1'b1;
    tile_start  = 1'b0;
    tile_active = 1'b0;
    row_high    = 1'b0;
    state       = IDLE;
    row_index   = 0;
    value_index = 0;
    rows_sent   = 0;
    present_idle();
    repeat (6) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    state = START;
    forever begin
      @(negedge clk);
      run_next = $urandom_range(99) < run_percent;
      if (engine_edge) begin
        engine_edge = 1'b0;
        engine_edges++;
        case (state)
          START: begin
            if (tile_start) begin
              tile_start = 1'b0;
              state      = ROWS;
              slot_index = 0;
              gap_left   = 0;
            end
          end
          ROWS: begin
            if (presenting) begin
              if (row_first && row_index > 0 && !row_tile_first[row_index]) begin
                if (engine_edges - last_engine_edge <= 2) begin
                  follow_count[engine_edges - last_engine_edge - 1]++;
                end
              end
              if (row_last) begin
                last_engine_edge     = engine_edges;
                last_edge[row_index] = cycle;
                rows_sent++;
              end
              value_index += LANES;
              if (row_last) begin
                row_index++;
                slot_index = 0;
                gap_left   = draw_gap(row_gap_percent);
                // Four lanes need the empty slot that follows a row of odd BEATS
                if (LANES == 4 && (row_pairs[row_index - 1] % 4) == 2 && gap_left == 0) begin
                  gap_left = 1;
                end
                if (row_index == row_count || row_tile_first[row_index]) begin
                  state        = DRAIN;
                  drain_count  = 0;
                  drain_edges  = 0;
                  drain_cycles = 0;
                end
              end else begin
                slot_index++;
                gap_left = draw_gap(gap_percent);
              end
            end else if (gap_left > 0) begin
              gap_left--;
            end
          end
          DRAIN: begin
            drain_edges++;
          end
          default: begin
          end
        endcase
      end
      case (state)
        START: begin
          present_idle();
          tile_start  = 1'b1;
          tile_active = 1'b1;
        end
        ROWS: begin
          if (gap_left > 0) begin
            present_idle();
          end else begin
            present_slot();
          end
        end
        DRAIN: begin
          present_idle();
          // The block holds tile_active for a few edges after the last row
          if (drop_active != 0 && drain_edges >= drop_delay) begin
            tile_active = 1'b0;
          end
          // The next tile starts only once the engine is idle, as in the block
          if (!u_dut.busy && !d1_valid && !ll1_valid) begin
            drain_count++;
          end else begin
            drain_count = 0;
          end
          drain_cycles++;
          if (drain_cycles > DRAIN_LIMIT) begin
            $fatal(1, "FAIL engine not idle %0d cycles after the tile's last row, cycle %0d",
                   drain_cycles, cycle);
          end
          if (drain_count >= 3) begin
            tile_active = 1'b0;
            state = (row_index == row_count) ? DONE : START;
          end
        end
        default: begin
          present_idle();
        end
      endcase
    end
  end

  // =========================================================================
  // Checks
  // =========================================================================

  int          errors;
  int          ll1_index;
  int          band_index [3];
  logic [83:0] want;
  logic [83:0] got;
  int          row_done_index;
  int          row_done_beats;
  int          latency_max [2][2];
  int          latency_min [2][2];
  int          latency_rows [2][2];
  int          beats_seen;
  int          first_beat_cycle;
  int          last_beat_cycle;
  logic        previous_valid;
  logic [1:0]  previous_band;

  initial begin
    for (int h = 0; h < 2; h++) begin
      for (int o = 0; o < 2; o++) begin
        latency_max[h][o] = -1;
        latency_min[h][o] = 1 << 30;
      end
    end
  end

  // Every failure counts, and each kind is printed ten times at most
  typedef enum int {
    LL1_VALUE, EXTRA_LL1, BEAT_VALUE, EXTRA_BEAT, BAND_ZERO, EARLY_LAST, TAIL_LIMIT, SAME_BAND
  } failure_t;

  int failures [8];

  function automatic bit tally(failure_t kind);
    errors++;
    failures[kind]++;
    return failures[kind] <= 10;
  endfunction

  function automatic logic [83:0] expected_beat(int band, int index);
    case (band)
      0:       return hl_expected[index];
      1:       return lh_expected[index];
      default: return hh_expected[index];
    endcase
  endfunction

  // Outputs are read on the falling edge and count as taken at the next
  // rising edge when run is high, as the level-1 egress takes them.
  always @(negedge clk) begin
    if (!rst && u_dut.run) begin
      if (ll1_valid) begin
        if (ll1_index >= ll1_count) begin
          if (tally(EXTRA_LL1)) begin
            $display("FAIL extra LL1 word, cycle %0d", cycle);
          end
        end else if ({ll1_row_last, ll1_data} !== ll1_expected[ll1_index]) begin
          if (tally(LL1_VALUE)) begin
            $display("FAIL LL1 word %0d: got %h want %h, cycle %0d", ll1_index,
                     {ll1_row_last, ll1_data}, ll1_expected[ll1_index], cycle);
          end
        end
        ll1_index++;
      end

      if (d1_valid) begin
        if (d1_band == 2'd0) begin
          if (tally(BAND_ZERO)) begin
            $display("FAIL d1 beat with band 0, cycle %0d", cycle);
          end
        end else begin
          got = {d1_row_last, 5'd0, d1_row, d1_beat, d1_data};
          if (band_index[d1_band - 1] >= band_count[d1_band - 1]) begin
            if (tally(EXTRA_BEAT)) begin
              $display("FAIL extra band %0d beat, cycle %0d", d1_band, cycle);
            end
          end else begin
            want = expected_beat(d1_band - 1, band_index[d1_band - 1]);

            // The engine keeps the row modulo 64
            want[82:78] = '0;
            if (got !== want) begin
              if (tally(BEAT_VALUE)) begin
                $display("FAIL band %0d beat %0d: got last %0d row %0d beat %0d %h, want last %0d row %0d beat %0d %h, cycle %0d",
                         d1_band, band_index[d1_band - 1], got[83], got[82:72], got[71:64], got[63:0],
                         want[83], want[82:72], want[71:64], want[63:0], cycle);
              end
            end
          end
          band_index[d1_band - 1]++;
        end
        if (beats_seen == 0) begin
          first_beat_cycle = cycle;
        end
        beats_seen++;
        last_beat_cycle = cycle;

        // Line latency tail: edge of the row's last input to the edge that
        // takes the row's last detail beat
        if (d1_row_last) begin
          row_done_beats++;
          if (row_done_index >= rows_sent) begin
            if (tally(EARLY_LAST)) begin
              $display("FAIL row-last beat before its row's last input, cycle %0d", cycle);
            end
          end else if (row_done_beats == (row_is_high[row_done_index] ? 2 : 1)) begin
            automatic int high = row_is_high[row_done_index];
            automatic int odd  = (row_pairs[row_done_index] % 4) == 2;
            automatic int tail = cycle + 1 - last_edge[row_done_index];
            if (tail > latency_max[high][odd]) latency_max[high][odd] = tail;
            if (tail < latency_min[high][odd]) latency_min[high][odd] = tail;
            latency_rows[high][odd]++;
            if (tail > (high ? high_limit : low_limit)) begin
              if (tally(TAIL_LIMIT)) begin
                $display("FAIL row %0d tail %0d cycles above the limit, cycle %0d", row_done_index, tail, cycle);
              end
            end
            row_done_index++;
            row_done_beats = 0;
          end
        end
      end
    end
  end

  // No band on d1 in consecutive engine cycles
  always @(posedge u_dut.gclk) begin
    if (!rst) begin
      if (d1_valid && previous_valid && d1_band == previous_band) begin
        if (tally(SAME_BAND)) begin
          $display("FAIL band %0d on d1 in consecutive cycles, cycle %0d", d1_band, cycle);
        end
      end
      previous_valid <= d1_valid;
      previous_band  <= d1_band;
    end
  end

  // =========================================================================
  // End of run
  // =========================================================================

  int quiet;

  initial begin
    quiet = 0;
    wait (state == DONE);
    while (quiet < TIMEOUT && (ll1_index < ll1_count || band_index[0] < band_count[0]
           || band_index[1] < band_count[1] || band_index[2] < band_count[2])) begin
      @(negedge clk);
      quiet++;
    end
    repeat (20) @(negedge clk);
    if (ll1_index != ll1_count) begin
      $display("FAIL LL1 words: %0d of %0d", ll1_index, ll1_count);
      errors++;
    end
    for (int b = 0; b < 3; b++) begin
      if (band_index[b] != band_count[b]) begin
        $display("FAIL band %0d beats: %0d of %0d", b + 1, band_index[b], band_count[b]);
        errors++;
      end
    end
    if (row_done_index != row_count) begin
      $display("FAIL rows completed: %0d of %0d", row_done_index, row_count);
      errors++;
    end
    $display("RESULT lanes %0d: %0d rows, %0d LL1 words, %0d/%0d/%0d HL1/LH1/HH1 beats, %0d errors",
             LANES, row_count, ll1_index, band_index[0], band_index[1], band_index[2], errors);
    $display("RESULT rows starting 1 and 2 slots after the previous row's last: %0d and %0d",
             follow_count[0], follow_count[1]);
    for (int h = 0; h < 2; h++) begin
      for (int o = 0; o < 2; o++) begin
        if (latency_rows[h][o] > 0) begin
          $display("FIGURE tail %s row, %s BEATS: %0d to %0d cycles over %0d rows",
                   h ? "high" : "low", o ? "odd" : "even",
                   latency_min[h][o], latency_max[h][o], latency_rows[h][o]);
        end
      end
    end
    if (errors != 0) begin
      $fatal(1, "FAIL %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #(64'd200_000_000);
    $fatal(1, "FAIL time limit");
  end

endmodule
