// ===========================================================================
// tb_lx_horz.sv : self-checking testbench of the row pipe and packing
// ===========================================================================

module tb_lx_horz #(
  parameter int LANES = 4
);

  // =========================================================================
  // Clock and design
  // =========================================================================

  logic clk = 1'b0;

  always #5 clk = !clk;

  // Two lanes: the unit advances once a step of two cycles, the latency
  // counts steps, and its inputs are taken in the second cycle of a step
  localparam int STEP    = 4 / LANES;
  localparam int LATENCY = 14 * STEP;

  logic               rst;
  logic               v_valid;
  logic               v_high;
  logic signed [15:0] v_even;
  logic signed [15:0] v_odd;
  logic               v_full;
  logic               v_first;
  logic               v_last;
  logic               v_high_last;
  logic [1:0]         v_level;
  logic [2:0]         v_row;
  logic [1:0]         v_buffer;
  logic               ll_valid;
  logic [15:0]        ll_value;
  logic [8:0]         ll_index;
  logic               ll_last;
  logic [1:0]         ll_level;
  logic [1:0]         ll_buffer;
  logic               beat_valid;
  logic [31:0]        beat_data;
  logic [15:0]        beat_user;
  logic               beat_last;
  logic               horz_idle;

  lx_horz #(.LANES(LANES)) u_dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .run_next    (1'b1),
    .tile_active (1'b1),
    .lx_busy     (1'b1),
    .v_valid     (v_valid),
    .v_high      (v_high),
    .v_even      (v_even),
    .v_odd       (v_odd),
    .v_full      (v_full),
    .v_first     (v_first),
    .v_last      (v_last),
    .v_high_last (v_high_last),
    .v_level     (v_level),
    .v_row       (v_row),
    .v_buffer    (v_buffer),
    .ll_valid    (ll_valid),
    .ll_value    (ll_value),
    .ll_index    (ll_index),
    .ll_last     (ll_last),
    .ll_level    (ll_level),
    .ll_buffer   (ll_buffer),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_user   (beat_user),
    .beat_last   (beat_last),
    .horz_idle   (horz_idle)
  );

  // =========================================================================
  // Vectors
  // =========================================================================

  // rows.txt, one line a pair: gap, high, level, row, buffer, even, odd,
  // full, first, last, high-last, index, low and high coefficient.
  // beats.txt, one line a beat: level, band, data, user, last.
  localparam int FIELDS = 14;

  typedef int vector_t [FIELDS];

  typedef struct {
    int          due;
    logic [15:0] value;
    logic [8:0]  index;
    logic        last;
    logic [1:0]  level;
    logic [1:0]  buffer;
    int          line;
  } ll_t;

  typedef struct {
    logic [31:0] data;
    logic [15:0] user;
    logic        last;
  } beat_t;

  vector_t vectors [$];
  ll_t     ll_expected [$];
  beat_t   beat_expected [16][$];
  int      beats_expected = 0;

  task automatic read_rows(input string path);
    int      file;
    vector_t line;
    int      count;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while (!$feof(file)) begin
      if ($fscanf(file, "%d", line[0]) != 1) begin
        break;
      end
      count = 1;
      for (int f = 1; f < FIELDS; f++) begin
        count += $fscanf(file, "%d", line[f]);
      end
      if (count != FIELDS) begin
        $fatal(1, "short line %0d in %s", vectors.size() + 1, path);
      end
      vectors.push_back(line);
    end
    $fclose(file);
  endtask

  task automatic read_beats(input string path);
    int          file;
    int          level;
    int          band;
    longint      data;
    int          user;
    int          last;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%d %d %d %d %d", level, band, data, user, last) == 5) begin
      beat_expected[4 * level + band].push_back('{data: 32'(data), user: 16'(user), last: last[0]});
      beats_expected++;
    end
    $fclose(file);
  endtask

  // =========================================================================
  // Checks
  // =========================================================================

  int cycle = 0;
  bit stimulus_done = 1'b0;
  int errors = 0;
  int ll_checked = 0;
  int ll_timed = 0;
  int beats_checked = 0;
  int busy_cycles = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Second cycle of a step, in which the unit's clock runs
  logic step_end;

  if (LANES == 2) begin : g_step
    assign step_end = u_dut.g_two.phase;
  end else begin : g_cycle
    assign step_end = 1'b1;
  end

  task automatic error(input string text);
    errors++;
    if (errors <= 12) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  always @(negedge clk) begin
    int key;
    if (!rst && ll_valid && step_end) begin
      if (ll_expected.size() == 0) begin
        error("LL value with none expected");
      end else begin
        if ({ll_value, ll_index, ll_last, ll_level, ll_buffer} !==
            {ll_expected[0].value, ll_expected[0].index, ll_expected[0].last, ll_expected[0].level,
             ll_expected[0].buffer}) begin
          error($sformatf("line %0d LL %0d index %0d last %b level %0d buffer %0d, expected %0d index %0d last %b level %0d buffer %0d",
                          ll_expected[0].line, $signed(ll_value), ll_index, ll_last, ll_level, ll_buffer,
                          $signed(ll_expected[0].value), ll_expected[0].index, ll_expected[0].last,
                          ll_expected[0].level, ll_expected[0].buffer));
        end
        if (ll_expected[0].due >= 0) begin
          ll_timed++;
          if (ll_expected[0].due != cycle) begin
            error($sformatf("line %0d LL in cycle %0d, due in %0d", ll_expected[0].line, cycle,
                            ll_expected[0].due));
          end
        end
        void'(ll_expected.pop_front());
        ll_checked++;
      end
    end

    if (!rst && beat_valid) begin
      key = 4 * (int'(beat_user[15:13]) - 2) + int'(beat_user[12:11]);
      if (beat_user[15:13] < 3'd2 || beat_expected[key].size() == 0) begin
        error($sformatf("beat %h user %h with none expected in its subband", beat_data, beat_user));
      end else begin
        if ({beat_data, beat_user, beat_last} !==
            {beat_expected[key][0].data, beat_expected[key][0].user, beat_expected[key][0].last}) begin
          error($sformatf("beat %h user %h last %b, expected %h user %h last %b", beat_data, beat_user,
                          beat_last, beat_expected[key][0].data, beat_expected[key][0].user,
                          beat_expected[key][0].last));
        end
        void'(beat_expected[key].pop_front());
        beats_checked++;
      end
    end

    if (!rst && !horz_idle) begin
      busy_cycles++;
    end
  end

  // =========================================================================
  // Stimulus
  // =========================================================================

  task automatic idle_inputs();
    v_valid     = 1'b0;
    v_high      = 1'($urandom);
    v_even      = 16'($urandom);
    v_odd       = 16'($urandom);
    v_full      = 1'($urandom);
    v_first     = 1'($urandom);
    v_last      = 1'($urandom);
    v_high_last = 1'($urandom);
    v_level     = 2'($urandom);
    v_row       = 3'($urandom);
    v_buffer    = 2'($urandom);
  endtask

  task automatic next_step();
    @(negedge clk);
    while (!step_end) begin
      @(negedge clk);
    end
  endtask

  // A pair is due at the pipe output 14 cycles after it enters when the
  // rest of its row follows without a gap
  function automatic bit row_without_gaps(int first);
    for (int i = first + 1; i < vectors.size() && vectors[i][8] == 0; i++) begin
      if (vectors[i][0] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin : stimulus
    string   path;
    vector_t v;
    bit      timed;

    if (!$value$plusargs("rows=%s", path)) begin
      $fatal(1, "no +rows=FILE");
    end
    read_rows(path);
    if (!$value$plusargs("beats=%s", path)) begin
      $fatal(1, "no +beats=FILE");
    end
    read_beats(path);

    rst = 1'b1;
    idle_inputs();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    if (horz_idle !== 1'b1) begin
      error("not idle after reset");
    end

    foreach (vectors[i]) begin
      v = vectors[i];
      if (v[8] != 0) begin
        timed = row_without_gaps(i);
      end
      repeat (v[0]) begin
        next_step();
        idle_inputs();
      end
      next_step();
      v_valid     = 1'b1;
      v_high      = v[1][0];
      v_level     = 2'(v[2]);
      v_row       = 3'(v[3]);
      v_buffer    = 2'(v[4]);
      v_even      = 16'(v[5]);
      v_odd       = 16'(v[6]);
      v_full      = v[7][0];
      v_first     = v[8][0];
      v_last      = v[9][0];
      v_high_last = v[10][0];
      if (!v[1][0] && v[2] != 3) begin
        ll_expected.push_back('{due: timed ? cycle + LATENCY : -1, value: 16'(v[12]), index: 9'(v[11]),
                                last: v[9][0], level: 2'(v[2]), buffer: 2'(v[4]), line: i + 1});
      end
    end
    next_step();
    idle_inputs();
    stimulus_done = 1'b1;
  end

  // =========================================================================
  // Verdict
  // =========================================================================

  initial begin : verdict
    int left;
    wait (stimulus_done);
    repeat (LATENCY + 30) @(negedge clk);

    left = 0;
    for (int k = 0; k < 16; k++) begin
      left += beat_expected[k].size();
    end
    if (ll_expected.size() != 0 || left != 0) begin
      error($sformatf("%0d LL values and %0d beats never came", ll_expected.size(), left));
    end
    if (horz_idle !== 1'b1 || busy_cycles == 0) begin
      error($sformatf("idle %b at the end after %0d busy cycles", horz_idle, busy_cycles));
    end
    $display("lx_horz: %0d pairs in, %0d LL values (%0d timed) and %0d of %0d beats checked, %0d errors",
             vectors.size(), ll_checked, ll_timed, beats_checked, beats_expected, errors);
    if (errors != 0 || ll_checked == 0 || beats_checked == 0) begin
      $display("BENCH FAIL");
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin : watchdog
    repeat (2000000) @(posedge clk);
    $display("ERROR: no verdict after 2,000,000 cycles");
    $display("BENCH FAIL");
    $fatal(1);
  end

endmodule
