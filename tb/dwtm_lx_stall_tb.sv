// ===========================================================================
// dwtm_lx_stall_tb.sv : block testbench with lx_tready held low
// ===========================================================================

`timescale 1ns/1ps

module dwtm_lx_stall_tb #(
  parameter int LANES = 4
);

  // =========================================================================
  // Limits
  // =========================================================================

  localparam int INPUT_DEPTH  = 131072;
  localparam int L1_DEPTH     = 131072;
  localparam int LX_DEPTH     = 65536;
  localparam int CBS_DEPTH    = 8192;
  localparam int COUNT_DEPTH  = 43;
  localparam int MAX_LINES    = 4096;
  localparam int MAX_ROWS     = 2048;
  localparam int ERROR_LIMIT  = 20;
  localparam int IDLE_LIMIT   = 20000 * 4 / LANES;
  localparam int RESET_CYCLES = 8;

  // Egress FIFO of 8 beats that stops the block below 4 free beats. With a
  // full stream it holds one beat besides the port register, so the fourth
  // low cycle of lx_tready in a full-stream pass brings it to 5 and stops
  // the block.
  localparam int STOP_LOWS    = 4;

  // At two lanes an input beat takes two cycles and a beat enters the FIFO
  // at most every other cycle, so no window is full. There the block must
  // stop exactly when the beats pushed and not yet taken reach six, five in
  // the FIFO and one in the port register.
  localparam int BEAT_CYCLES  = 4 / LANES;
  localparam int STOP_BACKLOG = 6;

  // =========================================================================
  // Device under test
  // =========================================================================

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [63:0] in_tdata;
  logic        in_tuser;
  logic        in_tlast;
  logic        in_tvalid;
  logic        in_tready;
  logic [63:0] l1_tdata;
  logic [15:0] l1_tuser;
  logic        l1_tlast;
  logic        l1_tvalid;
  logic        l1_tready;
  logic [31:0] lx_tdata;
  logic [15:0] lx_tuser;
  logic        lx_tlast;
  logic        lx_tvalid;
  logic        lx_tready;
  logic [31:0] cbs_tdata;
  logic        cbs_tlast;
  logic        cbs_tvalid;
  logic        cbs_tready;

`ifdef BENCH_SETS_LANES
  dwtm #(.LANES(LANES)) dut (
`else
  dwtm dut (
`endif
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_tdata   (in_tdata),
    .in_tuser   (in_tuser),
    .in_tlast   (in_tlast),
    .in_tvalid  (in_tvalid),
    .in_tready  (in_tready),
    .l1_tdata   (l1_tdata),
    .l1_tuser   (l1_tuser),
    .l1_tlast   (l1_tlast),
    .l1_tvalid  (l1_tvalid),
    .l1_tready  (l1_tready),
    .lx_tdata   (lx_tdata),
    .lx_tuser   (lx_tuser),
    .lx_tlast   (lx_tlast),
    .lx_tvalid  (lx_tvalid),
    .lx_tready  (lx_tready),
    .cbs_tdata  (cbs_tdata),
    .cbs_tlast  (cbs_tlast),
    .cbs_tvalid (cbs_tvalid),
    .cbs_tready (cbs_tready)
  );

  // Stop of the block by the levels 2 to 5 FIFO, and its pushes
  wire        lx_space  = dut.lx_space;
  wire        run_next  = dut.run_next;
  wire        lx_push   = dut.lx_beat_push;
  wire        lx_run    = dut.u_egress_lx.run;

  // =========================================================================
  // Case files (format of tests/cases/README.rst)
  // =========================================================================

  logic [71:0] input_mem [INPUT_DEPTH];
  logic [47:0] tile_mem  [1];
  logic [95:0] l1_mem    [L1_DEPTH];
  logic [63:0] lx_mem    [LX_DEPTH];
  logic [43:0] cbs_mem   [CBS_DEPTH];
  logic [31:0] count_mem [COUNT_DEPTH];

  logic [95:0] l1_queue  [4][$];
  logic [63:0] lx_queue  [16][$];
  logic [43:0] cbs_queue [16][$];

  string  folder;
  int     entry_count;
  int     l1_count;
  int     lx_count;
  int     cbs_count;
  int     beats;
  int     height;
  longint cycle_limit;

  // =========================================================================
  // Run options and state
  // =========================================================================

  int          seed;
  int          low_permille;
  int          burst;
  logic [31:0] random_state;

  longint cycle;
  int     errors;
  int     idle_cycles;
  bit     started;
  bit     finishing;
  int     position;
  bit     accepted;
  int     checked;

  // Input and level-1 timing, as the FIGURE lines of dwtm_tb define them
  int     beat_in_tile;
  longint line_first_edge;
  longint line_last_edge [MAX_LINES];
  longint row_edge [4][MAX_ROWS];
  int     row_count [4];
  bit     at_line_end;
  int     line_end_count;
  int     in_idle_in_lines;
  int     line_end_idle_max;
  int     l1_latency_max;

  // lx_tready and the stops it causes
  int     burst_left;
  int     low_cycles;
  int     stop_cycles;
  int     stop_cycles_in_tile;
  longint first_stop;
  bit     tile_input_done;

  // Full-stream windows
  bit     window_open;
  int     window_lows;
  int     window_count;
  int     window_lows_max;
  int     windows_over;
  int     lows_before_stop;

  // Two lanes: beats held by the egress and the runs of low lx_tready
  int     backlog;
  int     backlog_before_stop;
  int     low_run;
  bit     low_run_stopped;
  int     low_run_absorbed_max;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  function automatic int maximum(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // =========================================================================
  // Loading
  // =========================================================================

  function automatic int cbs_index(input logic [31:0] word);
    int level;
    int band;
    level = int'(word[31:29]);
    band  = int'(word[28:27]);
    if (level == 5 && band == 0) begin
      return 15;
    end
    if (level < 1 || level > 5 || band == 0) begin
      return -1;
    end
    return 3 * (level - 1) + band - 1;
  endfunction

  task automatic load_case();
    $readmemh({folder, "counts.hex"}, count_mem);
    entry_count = count_mem[0];
    l1_count    = count_mem[2];
    lx_count    = count_mem[3];
    cbs_count   = count_mem[4];
    cycle_limit = 3 * BEAT_CYCLES * longint'(count_mem[5]);
    if (count_mem[1] != 1 || entry_count > INPUT_DEPTH || l1_count > L1_DEPTH ||
        lx_count > LX_DEPTH || cbs_count > CBS_DEPTH) begin
      $fatal(1, "case %s: one tile within the bench's memories expected", folder);
    end
    $readmemh({folder, "input.hex"}, input_mem, 0, entry_count - 1);
    $readmemh({folder, "tiles.hex"}, tile_mem, 0, 0);
    $readmemh({folder, "l1.hex"}, l1_mem, 0, l1_count - 1);
    $readmemh({folder, "lx.hex"}, lx_mem, 0, lx_count - 1);
    $readmemh({folder, "cbs.hex"}, cbs_mem, 0, cbs_count - 1);
    beats  = int'(tile_mem[0][15:0]);
    height = int'(tile_mem[0][31:16]);

    for (int i = 0; i < l1_count; i++) begin
      l1_queue[int'(l1_mem[i][79:78])].push_back(l1_mem[i]);
    end
    for (int i = 0; i < lx_count; i++) begin
      lx_queue[(int'(lx_mem[i][47:45]) - 2) * 4 + int'(lx_mem[i][44:43])].push_back(lx_mem[i]);
    end
    for (int i = 0; i < cbs_count; i++) begin
      cbs_queue[cbs_index(cbs_mem[i][31:0])].push_back(cbs_mem[i]);
    end
    $display("case %s: %0d x %0d, %0d input entries; %0d l1 beats, %0d lx beats and %0d scales to check",
             folder, 4 * beats, height, entry_count, l1_count, lx_count, cbs_count);
  endtask

  // =========================================================================
  // Output checks
  // =========================================================================

  task automatic check_l1();
    int          band;
    logic [95:0] want;
    band = int'(l1_tuser[15:14]);
    if (l1_queue[band].size() == 0) begin
      fail($sformatf("extra l1 beat: tuser %h tdata %h", l1_tuser, l1_tdata));
      return;
    end
    want = l1_queue[band].pop_front();
    checked++;
    if (l1_tdata !== want[63:0] || l1_tuser !== want[79:64] || l1_tlast !== want[80]) begin
      fail($sformatf("l1 beat: tuser %h tdata %h tlast %b, expected tuser %h tdata %h tlast %b",
                     l1_tuser, l1_tdata, l1_tlast, want[79:64], want[63:0], want[80]));
    end
    if (want[80] && row_count[band] < MAX_ROWS) begin
      row_edge[band][row_count[band]] = cycle;
      row_count[band]++;
    end
  endtask

  task automatic check_lx();
    int          key;
    logic [63:0] want;
    key = (int'(lx_tuser[15:13]) - 2) * 4 + int'(lx_tuser[12:11]);
    if (key < 0 || key > 15 || lx_queue[key].size() == 0) begin
      fail($sformatf("extra lx beat: tuser %h tdata %h", lx_tuser, lx_tdata));
      return;
    end
    want = lx_queue[key].pop_front();
    checked++;
    if (lx_tdata !== want[31:0] || lx_tuser !== want[47:32] || lx_tlast !== want[48]) begin
      fail($sformatf("lx beat: tuser %h tdata %h tlast %b, expected tuser %h tdata %h tlast %b",
                     lx_tuser, lx_tdata, lx_tlast, want[47:32], want[31:0], want[48]));
    end
  endtask

  task automatic check_cbs();
    int          key;
    logic [43:0] want;
    key = cbs_index(cbs_tdata);
    if (key < 0 || cbs_queue[key].size() == 0) begin
      fail($sformatf("extra scale: tdata %h", cbs_tdata));
      return;
    end
    want = cbs_queue[key].pop_front();
    checked++;
    if (cbs_tdata !== want[31:0]) begin
      fail($sformatf("scale: tdata %h, expected %h", cbs_tdata, want[31:0]));
    end
  endtask

  function automatic bit queues_empty();
    for (int b = 0; b < 4; b++) begin
      if (l1_queue[b].size() != 0) begin
        return 1'b0;
      end
    end
    for (int k = 0; k < 16; k++) begin
      if (lx_queue[k].size() != 0 || cbs_queue[k].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // =========================================================================
  // Input accounting
  // =========================================================================

  task automatic take_data();
    int line;
    int beat_in_line;
    line         = beat_in_tile / beats;
    beat_in_line = beat_in_tile % beats;
    if (beat_in_line == 0) begin
      line_first_edge = cycle;
      if (line > 0) begin
        line_end_idle_max = maximum(line_end_idle_max, line_end_count);
      end
      line_end_count = 0;
      at_line_end    = 1'b0;
    end
    if (beat_in_line == beats - 1) begin
      in_idle_in_lines += int'(cycle - line_first_edge) - BEAT_CYCLES * (beats - 1);
      line_last_edge[line] = cycle;
      at_line_end = (line < height - 1);
    end
    beat_in_tile++;
    tile_input_done = (beat_in_tile == beats * height);
  endtask

  task automatic level1_latency();
    int     row;
    longint produced;
    for (int line = 4; line < height; line++) begin
      if (line % 2 == 0) begin
        row      = (line - 4) / 2;
        produced = row_edge[1][row];
      end else begin
        row      = (line - 5) / 2;
        produced = (row_edge[2][row] > row_edge[3][row]) ? row_edge[2][row] : row_edge[3][row];
      end
      l1_latency_max = maximum(l1_latency_max, int'(produced - line_last_edge[line]));
    end
  endtask

  // =========================================================================
  // Full-stream passes and stops
  // =========================================================================

  // A full-stream window is a run of beats into the egress FIFO in
  // consecutive cycles of the engine (an odd LL1 row's pass, a full-rate
  // high-row flush); a cycle of the engine without a beat ends it. Its low
  // cycles of lx_tready are counted up to the first stop for the expectation.
  task automatic close_window();
    if (!window_open) begin
      return;
    end
    window_count++;
    window_lows_max = maximum(window_lows_max, window_lows);
    windows_over += int'(window_lows >= STOP_LOWS);
    window_open = 1'b0;
  endtask

  task automatic watch_stream();
    if (!lx_space) begin
      stop_cycles++;
      if (!tile_input_done || !queues_empty()) begin
        stop_cycles_in_tile++;
      end
      if (first_stop < 0) begin
        first_stop = cycle;
      end
    end
    if (!lx_tready) begin
      low_cycles++;
    end

    if (lx_run && !lx_push) begin
      close_window();
    end
    if (lx_push && !window_open) begin
      window_open = 1'b1;
      window_lows = 0;
    end
    if (window_open && !lx_tready) begin
      window_lows++;
      if (first_stop < 0) begin
        lows_before_stop = maximum(lows_before_stop, window_lows);
      end
    end

    if (first_stop < 0 || first_stop == cycle) begin
      backlog_before_stop = maximum(backlog_before_stop, backlog);
    end
    backlog += int'(lx_push) - int'(lx_tvalid && lx_tready);
    if (!lx_tready) begin
      low_run++;
      low_run_stopped |= !lx_space;
    end else begin
      if (low_run > 0 && !low_run_stopped) begin
        low_run_absorbed_max = maximum(low_run_absorbed_max, low_run);
      end
      low_run         = 0;
      low_run_stopped = 1'b0;
    end
  endtask

  // =========================================================================
  // Monitor
  // =========================================================================

  task automatic finish_run();
    bit    stopped;
    bit    expected;
    bit    agrees;
    string stopped_text;
    string expected_text;
    string note;
    if (finishing) begin
      return;
    end
    finishing = 1'b1;
    close_window();
    level1_latency();
    stopped  = (stop_cycles_in_tile > 0);
    if (LANES == 4) begin
      expected = (lows_before_stop >= STOP_LOWS);
      agrees   = (burst > 1) ? (!expected || stopped) : (stopped == expected);
    end else begin
      expected = (backlog_before_stop >= STOP_BACKLOG);
      agrees   = (stopped == expected);
    end
    $display("run: lx_tready low in %0d.%0d%% of cycles, bursts of 1 to %0d, seed %0d: %0d cycles, %0d low",
             low_permille / 10, low_permille % 10, burst, seed, cycle, low_cycles);
    $display("checked %0d output beats and scales", checked);
    $display("FIGURE in_idle_in_lines %0d", in_idle_in_lines);
    $display("FIGURE line_end_idle_max %0d", line_end_idle_max);
    $display("FIGURE l1_latency_max %0d", l1_latency_max);
    $display("FIGURE lx_stop_cycles %0d", stop_cycles_in_tile);
    $display("FIGURE full_stream_lows_max %0d", window_lows_max);
    $display("full-stream windows %0d, %0d with %0d or more low cycles; most low cycles in one before the first stop %0d",
             window_count, windows_over, STOP_LOWS, lows_before_stop);
    if (LANES == 2) begin
      $display("FIGURE backlog_max %0d", backlog_before_stop);
      $display("FIGURE low_run_absorbed_max %0d", low_run_absorbed_max);
    end
    stopped_text  = "no";
    expected_text = "no";
    note          = "";
    if (stopped) begin
      stopped_text = "yes";
    end
    if (expected) begin
      expected_text = "yes";
    end
    if (LANES == 4 && burst > 1 && !expected && stopped) begin
      note = " (a burst outside the full-stream windows may stop it too)";
    end
    $display("level 1 stopped: %s, expected: %s%s", stopped_text, expected_text, note);
    if (!agrees) begin
      errors++;
      $display("ERROR level 1 stopped: %s, against the expectation", stopped_text);
    end
    if (!queues_empty()) begin
      errors++;
      $display("ERROR expected beats never came out");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (started) begin
      cycle++;
      if (rst_n) begin
        accepted = in_tvalid && in_tready;
        if (accepted && !in_tuser) begin
          take_data();
        end else if (at_line_end && in_tvalid && !in_tready) begin
          line_end_count++;
        end
        if (l1_tvalid && l1_tready) check_l1();
        if (lx_tvalid && lx_tready) check_lx();
        if (cbs_tvalid && cbs_tready) check_cbs();
        watch_stream();
        if (in_tvalid && in_tready || lx_tvalid && lx_tready || l1_tvalid && l1_tready) begin
          idle_cycles = 0;
        end else if (++idle_cycles > IDLE_LIMIT) begin
          fail("watchdog: no transfer");
          finish_run();
        end
        if (cycle > cycle_limit) begin
          fail("watchdog: run too long");
          finish_run();
        end
      end
    end
  end

  // =========================================================================
  // Driver
  // =========================================================================

  // lx_tready low in bursts of 1 to burst cycles, (burst + 1) / 2 long on
  // average, started at random so that low_permille of the cycles are low
  function automatic bit draw_tready();
    if (burst_left > 0) begin
      burst_left--;
      return 1'b0;
    end
    if (int'(next_random() % (1000 * (burst + 1))) < 2 * low_permille) begin
      burst_left = int'(next_random() % burst);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(negedge clk) begin
    if (started && rst_n) begin
      lx_tready = draw_tready();
      if (accepted) begin
        position++;
        accepted = 1'b0;
      end
      in_tvalid = (position < entry_count);
      if (in_tvalid) begin
        if (input_mem[position][71:68] != 4'd0) begin
          $fatal(1, "input.hex: entry %0d is not a beat", position);
        end
        in_tuser = input_mem[position][64];
        in_tlast = input_mem[position][65];
        in_tdata = input_mem[position][63:0];
      end
      if (position >= entry_count && tile_input_done && queues_empty()) begin
        repeat (64) @(posedge clk);
        finish_run();
      end
    end
  end

  // =========================================================================
  // Clock, reset and run
  // =========================================================================

  initial begin
    clk        = 1'b0;
    rst_n      = 1'b1;
    scan_en    = 1'b0;
    scan_in    = '0;
    in_tvalid  = 1'b0;
    in_tuser   = 1'b0;
    in_tlast   = 1'b0;
    in_tdata   = '0;
    l1_tready  = 1'b1;
    lx_tready  = 1'b1;
    cbs_tready = 1'b1;
    forever begin
      #0.34;
      clk = ~clk;
    end
  end

  initial begin
    $assertoff(0, dut);
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case folder");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("low_permille=%d", low_permille)) begin
      low_permille = 0;
    end
    if (!$value$plusargs("burst=%d", burst)) begin
      burst = 1;
    end
    random_state = 32'h9E3779B9 ^ seed;

    started               = 1'b0;
    finishing             = 1'b0;
    cycle                 = 0;
    errors                = 0;
    idle_cycles           = 0;
    position              = 0;
    accepted              = 1'b0;
    checked               = 0;
    beat_in_tile          = 0;
    line_first_edge       = 0;
    at_line_end           = 1'b0;
    line_end_count        = 0;
    in_idle_in_lines      = 0;
    line_end_idle_max     = 0;
    l1_latency_max        = 0;
    burst_left            = 0;
    low_cycles            = 0;
    stop_cycles           = 0;
    stop_cycles_in_tile   = 0;
    first_stop            = -1;
    tile_input_done       = 1'b0;
    window_open           = 1'b0;
    window_lows           = 0;
    window_count          = 0;
    window_lows_max       = 0;
    windows_over          = 0;
    lows_before_stop      = 0;
    backlog               = 0;
    backlog_before_stop   = 0;
    low_run               = 0;
    low_run_stopped       = 1'b0;
    low_run_absorbed_max  = 0;
    for (int b = 0; b < 4; b++) begin
      row_count[b] = 0;
    end
    load_case();

    // Reset off the clock edges, then the tile with no input gaps
    #0.2;
    rst_n = 1'b0;
    #(RESET_CYCLES * 0.68);
    $asserton(0, dut);
    rst_n = 1'b1;
    @(negedge clk);
    started = 1'b1;
  end

endmodule
