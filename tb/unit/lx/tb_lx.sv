// ===========================================================================
// tb_lx.sv : levels 2 to 5 engine and egress testbench
// ===========================================================================

module tb_lx;

  // =========================================================================
  // Clock and ports
  // =========================================================================

  logic clk = 1'b0;

  always #5 clk = !clk;

  logic        rst;
  logic        port_clear;
  logic        run_next;
  logic        tile_start;
  logic        tile_active;
  logic        scan_en;
  logic [9:0]  cfg_beats;
  logic [11:0] cfg_height;
  logic        ll1_valid;
  logic [31:0] ll1_data;
  logic        ll1_row_last;

  logic        lx_busy;
  logic        lx_phase;
  logic        lx_done;
  logic [1:0]  ll1_route;
  logic        job_start;
  logic [1:0]  job_level;
  logic [3:0]  job_kind;
  logic        job_top2;
  logic        job_top4;
  logic        job_out_low;
  logic        job_out_high;
  logic [2:0]  job_row;
  logic [10:0] job_width;
  logic [1:0]  job_read_slot;
  logic [1:0]  job_write_slot;
  logic        ll_written;
  logic [1:0]  ll_written_level;
  logic        ll_written_first;
  logic        ll_written_last;
  logic        ll_written_pair;
  logic        lx_pause;
  logic        vert_idle;
  logic        horz_idle;
  logic        v_low_valid;
  logic        v_high_valid;
  logic [15:0] v_low;
  logic [15:0] v_high;
  logic        v_first;
  logic        v_last;
  logic        v_odd;
  logic [8:0]  v_index;
  logic        v_band_last;
  logic [1:0]  v_level;
  logic [2:0]  v_row;
  logic [1:0]  v_slot;
  logic        ll_valid;
  logic [15:0] ll_value;
  logic [8:0]  ll_index;
  logic        ll_last;
  logic [1:0]  ll_level;
  logic [1:0]  ll_slot;
  logic        beat_valid;
  logic [31:0] beat_data;
  logic [15:0] beat_user;
  logic        beat_last;
  logic [31:0] lx_tdata;
  logic [15:0] lx_tuser;
  logic        lx_tlast;
  logic        lx_tvalid;
  logic        lx_tready;
  logic        lx_space;
  logic        lx_empty;

  lx_sched u_lx_sched (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .run_next         (run_next),
    .tile_start       (tile_start),
    .tile_active      (tile_active),
    .cfg_beats        (cfg_beats),
    .cfg_height       (cfg_height),
    .ll1_valid        (ll1_valid),
    .ll1_row_last     (ll1_row_last),
    .ll_written       (ll_written),
    .ll_written_level (ll_written_level),
    .ll_written_first (ll_written_first),
    .ll_written_last  (ll_written_last),
    .ll_written_pair  (ll_written_pair),
    .lx_pause         (lx_pause),
    .vert_idle        (vert_idle),
    .horz_idle        (horz_idle),
    .lx_busy          (lx_busy),
    .lx_phase         (lx_phase),
    .lx_done          (lx_done),
    .ll1_route        (ll1_route),
    .job_start        (job_start),
    .job_level        (job_level),
    .job_kind         (job_kind),
    .job_top2         (job_top2),
    .job_top4         (job_top4),
    .job_out_low      (job_out_low),
    .job_out_high     (job_out_high),
    .job_row          (job_row),
    .job_width        (job_width),
    .job_read_slot    (job_read_slot),
    .job_write_slot   (job_write_slot)
  );

  lx_vert u_lx_vert (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .run_next         (run_next),
    .tile_active      (tile_active),
    .lx_busy          (lx_busy),
    .lx_phase         (lx_phase),
    .cfg_beats        (cfg_beats),
    .ll1_valid        (ll1_valid),
    .ll1_data         (ll1_data),
    .ll1_row_last     (ll1_row_last),
    .ll1_route        (ll1_route),
    .job_start        (job_start),
    .job_level        (job_level),
    .job_kind         (job_kind),
    .job_top2         (job_top2),
    .job_top4         (job_top4),
    .job_out_low      (job_out_low),
    .job_out_high     (job_out_high),
    .job_row          (job_row),
    .job_width        (job_width),
    .job_read_slot    (job_read_slot),
    .job_write_slot   (job_write_slot),
    .ll_valid         (ll_valid),
    .ll_value         (ll_value),
    .ll_index         (ll_index),
    .ll_last          (ll_last),
    .ll_level         (ll_level),
    .ll_slot          (ll_slot),
    .v_low_valid      (v_low_valid),
    .v_high_valid     (v_high_valid),
    .v_low            (v_low),
    .v_high           (v_high),
    .v_first          (v_first),
    .v_last           (v_last),
    .v_odd            (v_odd),
    .v_index          (v_index),
    .v_band_last      (v_band_last),
    .v_level          (v_level),
    .v_row            (v_row),
    .v_slot           (v_slot),
    .ll_written       (ll_written),
    .ll_written_level (ll_written_level),
    .ll_written_first (ll_written_first),
    .ll_written_last  (ll_written_last),
    .ll_written_pair  (ll_written_pair),
    .lx_pause         (lx_pause),
    .vert_idle        (vert_idle)
  );

  lx_horz u_lx_horz (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .run_next     (run_next),
    .tile_active  (tile_active),
    .lx_busy      (lx_busy),
    .v_low_valid  (v_low_valid),
    .v_high_valid (v_high_valid),
    .v_low        (v_low),
    .v_high       (v_high),
    .v_first      (v_first),
    .v_last       (v_last),
    .v_odd        (v_odd),
    .v_index      (v_index),
    .v_band_last  (v_band_last),
    .v_level      (v_level),
    .v_row        (v_row),
    .v_slot       (v_slot),
    .ll_valid     (ll_valid),
    .ll_value     (ll_value),
    .ll_index     (ll_index),
    .ll_last      (ll_last),
    .ll_level     (ll_level),
    .ll_slot      (ll_slot),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_user    (beat_user),
    .beat_last    (beat_last),
    .horz_idle    (horz_idle)
  );

  egress_lx u_egress_lx (
    .clk        (clk),
    .rst        (rst),
    .port_clear (port_clear),
    .run_next   (run_next),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_user  (beat_user),
    .beat_last  (beat_last),
    .lx_tdata   (lx_tdata),
    .lx_tuser   (lx_tuser),
    .lx_tlast   (lx_tlast),
    .lx_tvalid  (lx_tvalid),
    .lx_tready  (lx_tready),
    .lx_space   (lx_space),
    .lx_empty   (lx_empty)
  );

  // =========================================================================
  // Stimulus and expectation
  // =========================================================================

  typedef struct packed {
    logic [31:0] tdata;
    logic [15:0] tuser;
    logic        tlast;
  } beat_t;

  int          beats;
  int          height;
  int          ll1_rows;
  int          row_start [];
  logic [31:0] pairs [];
  int          pair_gap [];
  beat_t       expected [16][$];
  int          errors;
  int          received;

  // Run stalls stand for the other egress FIFOs, tready for the receiver
  bit          stall_mode;
  bit          tready_mode;
  bit          chain;
  int          stall_left;
  int          tready_left;
  logic        stall_free;

  // The level-1 engine advances in the same cycles as the engine under test
  logic        tb_run;
  int          engine_cycle;
  int          feed_row;
  int          feed_pair;
  int          feed_at;

  always_ff @(posedge clk) begin
    tb_run <= run_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ll1_valid    <= 1'b0;
      ll1_row_last <= 1'b0;
    end else if (tb_run && tile_active) begin
      engine_cycle <= engine_cycle + 1;
      if (feed_row < ll1_rows && engine_cycle + 1 >= row_start[feed_row] &&
          engine_cycle + 1 >= feed_at) begin
        ll1_valid    <= 1'b1;
        ll1_data     <= pairs[feed_row * beats + feed_pair];
        ll1_row_last <= (feed_pair == beats - 1);
        if (feed_pair == beats - 1) begin
          feed_pair <= 0;
          feed_row  <= feed_row + 1;
          feed_at   <= 0;
        end else begin
          feed_pair <= feed_pair + 1;
          feed_at   <= engine_cycle + 2 + pair_gap[feed_row * beats + feed_pair + 1];
        end
      end else begin
        ll1_valid    <= 1'b0;
        ll1_row_last <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      stall_free <= 1'b0;
    end else if (stall_mode && ($urandom_range(0, 99) < 3)) begin
      stall_left <= $urandom_range(0, 24);
      stall_free <= 1'b0;
    end else begin
      stall_free <= 1'b1;
    end
    // Random tready, with a rare long low period
    if (tready_left > 0) begin
      tready_left <= tready_left - 1;
      lx_tready   <= 1'b0;
    end else if (tready_mode && ($urandom_range(0, 999) < 2)) begin
      tready_left <= $urandom_range(50, 400);
      lx_tready   <= 1'b0;
    end else begin
      lx_tready <= tready_mode ? ($urandom_range(0, 99) < 60) : 1'b1;
    end
  end

  assign run_next = lx_space && stall_free;

  // Every beat against the head of its subband's expected stream
  always_ff @(posedge clk) begin
    if (lx_tvalid && lx_tready && !rst) begin
      int    key;
      beat_t want;
      key = (int'(lx_tuser[15:13]) - 2) * 4 + int'(lx_tuser[12:11]);
      received <= received + 1;
      if (key < 0 || key > 15 || expected[key].size() == 0) begin
        errors <= errors + 1;
        if (errors < 10) begin
          $display("ERROR: unexpected beat tuser %04x tdata %08x", lx_tuser, lx_tdata);
        end
      end else begin
        want = expected[key].pop_front();
        if (want != {lx_tdata, lx_tuser, lx_tlast}) begin
          errors <= errors + 1;
          if (errors < 10) begin
            $display("ERROR: level %0d band %0d: got %08x %04x %0d, expected %08x %04x %0d",
                     key / 4 + 2, key % 4, lx_tdata, lx_tuser, lx_tlast,
                     want.tdata, want.tuser, want.tlast);
          end
        end
      end
    end
  end

  // Job trace for comparison with the cycle model
  bit trace_jobs;
  int pause_cycles;

  always_ff @(posedge clk) begin
    if (tb_run && lx_pause) begin
      pause_cycles <= pause_cycles + 1;
    end
  end

  always_ff @(posedge clk) begin
    if (trace_jobs && tb_run && job_start) begin
      $display("job %0d L%0d kind %0d width %0d slots %0d/%0d", engine_cycle, job_level + 2,
               job_kind, job_width, job_read_slot, job_write_slot);
    end
  end

  // =========================================================================
  // Cases
  // =========================================================================

  task automatic load_case(input string name, output int count);
    int    file;
    int    start;
    int    key;
    int    tlast;
    string line;
    logic [31:0] tdata;
    logic [15:0] tuser;
    file = $fopen({name, ".in"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s.in", name);
    end
    void'($fgets(line, file));
    void'($fscanf(file, "%d %d %d", beats, height, ll1_rows));
    row_start = new[ll1_rows];
    pairs = new[ll1_rows * beats];
    pair_gap = new[ll1_rows * beats];
    for (int r = 0; r < ll1_rows; r++) begin
      void'($fscanf(file, "%d", start));
      row_start[r] = start;
      for (int p = 0; p < beats; p++) begin
        void'($fscanf(file, "%d %h", pair_gap[r * beats + p], pairs[r * beats + p]));
      end
    end
    $fclose(file);

    file = $fopen({name, ".exp"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s.exp", name);
    end
    void'($fgets(line, file));
    count = 0;
    for (int k = 0; k < 16; k++) begin
      expected[k].delete();
    end
    while ($fscanf(file, "%d %h %h %d", key, tdata, tuser, tlast) == 4) begin
      expected[key].push_back({tdata, tuser, 1'(tlast)});
      count++;
    end
    $fclose(file);
  endtask

  task automatic run_case(input string name, input int index, output bit passed);
    int count;
    int limit;
    int left;
    load_case(name, count);
    stall_mode  = (index % 2 == 1);
    tready_mode = (index % 3 != 0);

    // Reset, port clear one cycle ahead. With +chain only the first tile
    // follows a reset and the others follow the previous tile.
    if (index == 0 || !chain) begin
      @(negedge clk);
      port_clear  = 1'b1;
      tile_active = 1'b0;
      @(negedge clk);
      rst = 1'b1;
      repeat (6) @(negedge clk);
      port_clear = 1'b0;
      rst = 1'b0;
    end
    repeat (4) @(negedge clk);

    cfg_beats    = 10'(beats);
    cfg_height   = 12'(height);
    engine_cycle = 0;
    feed_row     = 0;
    feed_pair    = 0;
    feed_at      = 0;
    errors       = 0;
    received     = 0;
    pause_cycles = 0;

    // Tile start in a running cycle
    while (!(tb_run && run_next)) begin
      @(negedge clk);
    end
    tile_start  = 1'b1;
    tile_active = 1'b1;
    @(negedge clk);
    tile_start = 1'b0;

    limit = 200000 + 60 * beats * height;
    while (!(lx_done && lx_empty && !lx_tvalid) && limit > 0) begin
      @(negedge clk);
      limit--;
    end
    tile_active = 1'b0;
    repeat (4) @(negedge clk);

    left = 0;
    for (int k = 0; k < 16; k++) begin
      left += expected[k].size();
    end
    passed = (limit > 0) && (errors == 0) && (left == 0) && (received == count);
    $display("%s %s: %0d of %0d beats, %0d errors, %0d missing%s, stalls %0d, tready %0d, paused %0d",
             passed ? "PASS" : "FAIL", name, received, count, errors, left,
             (limit > 0) ? "" : ", timed out", stall_mode, tready_mode, pause_cycles);
  endtask

  initial begin
    string list;
    string name;
    int    file;
    int    count;
    int    index;
    int    pass_count;
    int    fail_count;
    bit    passed;

    rst         = 1'b1;
    port_clear  = 1'b1;
    tile_start  = 1'b0;
    tile_active = 1'b0;
    scan_en     = 1'b0;
    cfg_beats   = 10'd16;
    cfg_height  = 12'd1;
    stall_left  = 0;
    tready_left = 0;
    stall_mode  = 1'b0;
    tready_mode = 1'b0;

    trace_jobs = $test$plusargs("trace");
    chain      = $test$plusargs("chain");
    if (!$value$plusargs("cases=%s", list)) begin
      $fatal(1, "no +cases list");
    end
    file = $fopen(list, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", list);
    end

    index = 0;
    pass_count = 0;
    fail_count = 0;
    while ($fscanf(file, "%s %d", name, count) == 2) begin
      run_case(name, index, passed);
      if (passed) begin
        pass_count++;
      end else begin
        fail_count++;
      end
      index++;
    end
    $fclose(file);

    $display("%0d passed, %0d failed", pass_count, fail_count);
    if (fail_count != 0 || pass_count == 0) begin
      $fatal(1, "levels 2 to 5 engine testbench failed");
    end
    $finish;
  end

endmodule
