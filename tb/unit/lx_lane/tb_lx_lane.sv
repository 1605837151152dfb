// ===========================================================================
// tb_lx_lane.sv : self-checking testbench of the two-column lane
// ===========================================================================

module tb_lx_lane #(
  parameter int COLUMNS = 2
);

  // =========================================================================
  // Clock and design
  // =========================================================================

  logic clk = 1'b0;

  always #5 clk = !clk;

  // One column a cycle: the pair's even column enters in an even cycle and
  // the odd column in the next, and the pair leaves a cycle later
  localparam int TAG_WIDTH  = 16;
  localparam int WB_LATENCY = (COLUMNS == 2) ? 7 : 8;
  localparam int LATENCY    = (COLUMNS == 2) ? 8 : 9;

  logic                 rst;
  logic                 in_valid;
  logic [3:0]           in_kind;
  logic                 in_top2;
  logic                 in_top4;
  logic                 in_out;
  logic                 in_full;
  logic                 in_second;
  logic [16*COLUMNS-1:0] in_x;
  logic [64*COLUMNS-1:0] in_word;
  logic [TAG_WIDTH-1:0] in_tag;
  logic                 wb_valid;
  logic [127:0]         wb_word;
  logic                 out_valid;
  logic                 out_high;
  logic signed [15:0]   out_even;
  logic signed [15:0]   out_odd;
  logic                 out_full;
  logic [TAG_WIDTH-1:0] out_tag;

  lx_lane #(.TAG_WIDTH(TAG_WIDTH), .COLUMNS(COLUMNS)) u_dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_kind   (in_kind),
    .in_top2   (in_top2),
    .in_top4   (in_top4),
    .in_out    (in_out),
    .in_full   (in_full),
    .in_second (in_second),
    .in_x      (in_x),
    .in_word   (in_word),
    .in_tag    (in_tag),
    .wb_valid  (wb_valid),
    .wb_word   (wb_word),
    .out_valid (out_valid),
    .out_high  (out_high),
    .out_even  (out_even),
    .out_odd   (out_odd),
    .out_full  (out_full),
    .out_tag   (out_tag)
  );

  // =========================================================================
  // Vectors
  // =========================================================================

  // One line a pair: gap, kind, top2, top4, out, full, x of both columns,
  // the eight fields read, write, the eight fields written, high, and the
  // two output samples
  localparam int FIELDS = 28;

  typedef int vector_t [FIELDS];

  typedef struct {
    int           due;
    logic [127:0] word;
    int           line;
  } wb_t;

  typedef struct {
    int                   due;
    logic                 high;
    logic signed [15:0]   even;
    logic signed [15:0]   odd;
    logic                 full;
    logic [TAG_WIDTH-1:0] tag;
    int                   line;
  } pair_t;

  vector_t vectors [$];
  wb_t     wb_expected [$];
  pair_t   pair_expected [$];

  task automatic read_vectors(input string path);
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

  function automatic logic [127:0] word_of(vector_t v, int first);
    logic [127:0] word;
    for (int f = 0; f < 8; f++) begin
      word[16*f +: 16] = 16'(v[first + f]);
    end
    return word;
  endfunction

  // =========================================================================
  // Checks
  // =========================================================================

  int  cycle = 0;
  bit  stimulus_done = 1'b0;
  int  errors = 0;
  int  words_checked = 0;
  int  pairs_checked = 0;
  int  kind_count [16];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic error(input string text);
    errors++;
    if (errors <= 12) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  always @(negedge clk) begin
    if (!rst && wb_valid) begin
      if (wb_expected.size() == 0) begin
        error("write-back with none expected");
      end else begin
        if (wb_expected[0].due != cycle) begin
          error($sformatf("write-back of line %0d in cycle %0d, due in %0d", wb_expected[0].line,
                          cycle, wb_expected[0].due));
        end else if (wb_word !== wb_expected[0].word) begin
          error($sformatf("line %0d write-back %h, expected %h", wb_expected[0].line, wb_word,
                          wb_expected[0].word));
        end
        void'(wb_expected.pop_front());
        words_checked++;
      end
    end
    if (wb_expected.size() != 0 && wb_expected[0].due < cycle) begin
      error($sformatf("write-back of line %0d missing", wb_expected[0].line));
      void'(wb_expected.pop_front());
    end

    // One column a cycle: the pair is held for two cycles and read in the first
    if (!rst && out_valid && (COLUMNS == 2 || cycle % 2 == 1)) begin
      if (pair_expected.size() == 0) begin
        error("output pair with none expected");
      end else begin
        if (pair_expected[0].due != cycle) begin
          error($sformatf("pair of line %0d in cycle %0d, due in %0d", pair_expected[0].line,
                          cycle, pair_expected[0].due));
        end else if ({out_high, out_even, out_odd, out_full, out_tag} !==
                     {pair_expected[0].high, pair_expected[0].even, pair_expected[0].odd,
                      pair_expected[0].full, pair_expected[0].tag}) begin
          error($sformatf("line %0d pair high %b %0d %0d full %b tag %0d, expected high %b %0d %0d full %b tag %0d",
                          pair_expected[0].line, out_high, out_even, out_odd, out_full, out_tag,
                          pair_expected[0].high, pair_expected[0].even, pair_expected[0].odd,
                          pair_expected[0].full, pair_expected[0].tag));
        end
        void'(pair_expected.pop_front());
        pairs_checked++;
      end
    end
    if (pair_expected.size() != 0 && pair_expected[0].due < cycle) begin
      error($sformatf("pair of line %0d missing", pair_expected[0].line));
      void'(pair_expected.pop_front());
    end
  end

  // =========================================================================
  // Stimulus
  // =========================================================================

  task automatic idle_inputs();
    in_valid = 1'b0;
    in_kind  = 4'($urandom_range(0, 10));
    in_top2  = 1'($urandom);
    in_top4  = 1'($urandom);
    in_out   = 1'($urandom);
    in_full  = 1'($urandom);
    in_x     = (16 * COLUMNS)'($urandom);
    in_word  = (64 * COLUMNS)'({$urandom, $urandom, $urandom, $urandom});
    in_tag   = TAG_WIDTH'($urandom);
  endtask

  // Column of the cycle: the even column enters in even cycles
  always @(negedge clk) begin
    in_second = (COLUMNS == 1) && (cycle % 2 == 1);
  end

  initial begin : stimulus
    string   path;
    vector_t v;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    read_vectors(path);

    rst = 1'b1;
    idle_inputs();
    repeat (4) @(negedge clk);
    rst = 1'b0;

    if (COLUMNS == 1 && cycle % 2 == 0) begin
      @(negedge clk);
      idle_inputs();
    end

    foreach (vectors[i]) begin
      v = vectors[i];
      repeat (v[0] * (3 - COLUMNS)) begin
        @(negedge clk);
        idle_inputs();
      end
      @(negedge clk);
      in_valid = 1'b1;
      in_kind  = 4'(v[1]);
      in_top2  = v[2][0];
      in_top4  = v[3][0];
      in_out   = v[4][0];
      in_full  = v[5][0];
      in_tag   = TAG_WIDTH'(i);
      if (COLUMNS == 2) begin
        in_x    = (16 * COLUMNS)'({16'(v[7]), 16'(v[6])});
        in_word = (64 * COLUMNS)'(word_of(v, 8));
      end else begin
        in_x    = (16 * COLUMNS)'(16'(v[6]));
        in_word = (64 * COLUMNS)'(word_of(v, 8));
      end
      kind_count[v[1]]++;
      if (v[16] != 0) begin
        wb_expected.push_back('{due: cycle + WB_LATENCY, word: word_of(v, 17), line: i + 1});
      end
      if (v[4] != 0) begin
        pair_expected.push_back('{due: cycle + LATENCY, high: v[25][0], even: 16'(v[26]),
                                  odd: 16'(v[27]), full: v[5][0], tag: TAG_WIDTH'(i), line: i + 1});
      end
      if (COLUMNS == 1) begin
        @(negedge clk);
        in_x    = (16 * COLUMNS)'(16'(v[7]));
        in_word = (64 * COLUMNS)'(word_of(v, 8) >> 64);
      end
    end
    @(negedge clk);
    idle_inputs();
    stimulus_done = 1'b1;
  end

  // =========================================================================
  // Verdict
  // =========================================================================

  initial begin : verdict
    wait (stimulus_done);
    repeat (LATENCY + 4) @(negedge clk);

    if (wb_expected.size() != 0 || pair_expected.size() != 0) begin
      error($sformatf("%0d write-backs and %0d pairs never came", wb_expected.size(),
                      pair_expected.size()));
    end
    $display("lx_lane: %0d pairs in, %0d write-backs and %0d output pairs checked, %0d errors",
             vectors.size(), words_checked, pairs_checked, errors);
    $write("lx_lane: pairs by kind");
    for (int k = 0; k <= 10; k++) begin
      $write(" %0d", kind_count[k]);
    end
    $write("\n");
    if (errors != 0 || words_checked == 0 || pairs_checked == 0) begin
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
