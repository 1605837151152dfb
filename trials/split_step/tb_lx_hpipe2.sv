// ===========================================================================
// tb_lx_hpipe2.sv : self-checking testbench of the two-sample row pipe
// ===========================================================================

module tb_lx_hpipe2;

  // =========================================================================
  // Clock and designs
  // =========================================================================

  logic clk = 1'b0;

  always #5 clk = !clk;

  localparam int TAG_WIDTH = 8;

  logic                 rst;
  logic                 in_valid;
  logic signed [15:0]   in_even;
  logic signed [15:0]   in_odd;
  logic                 in_full;
  logic                 in_first;
  logic                 in_last;
  logic [TAG_WIDTH-1:0] in_tag;
  logic                 out_valid;
  logic signed [15:0]   out_low;
  logic signed [15:0]   out_high;
  logic                 out_full;
  logic                 out_first;
  logic                 out_last;
  logic [TAG_WIDTH-1:0] out_tag;

  lx_hpipe2 #(.TAG_WIDTH(TAG_WIDTH)) u_dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_even   (in_even),
    .in_odd    (in_odd),
    .in_full   (in_full),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_low   (out_low),
    .out_high  (out_high),
    .out_full  (out_full),
    .out_first (out_first),
    .out_last  (out_last),
    .out_tag   (out_tag)
  );

  // The engine's one-sample pipe takes the same rows at one sample a cycle
  logic                 one_valid;
  logic signed [15:0]   one_value;
  logic                 one_first;
  logic                 one_last;
  logic                 one_odd;
  logic                 one_out_valid;
  logic signed [15:0]   one_out_value;
  logic                 one_out_odd;
  logic [0:0]           one_out_tag;

  lx_hpipe_one u_one (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (one_valid),
    .in_value  (one_value),
    .in_first  (one_first),
    .in_last   (one_last),
    .in_odd    (one_odd),
    .in_tag    (1'b0),
    .out_valid (one_out_valid),
    .out_value (one_out_value),
    .out_odd   (one_out_odd),
    .out_tag   (one_out_tag)
  );

  // =========================================================================
  // Vectors
  // =========================================================================

  // One line a pair: gap, even, odd, full, first, last, low, high
  localparam int FIELDS = 8;

  typedef int vector_t [FIELDS];

  typedef struct packed {
    logic signed [15:0]   low;
    logic signed [15:0]   high;
    logic                 full;
    logic                 first;
    logic                 last;
    logic [TAG_WIDTH-1:0] tag;
  } pair_t;

  typedef struct packed {
    logic signed [15:0] value;
    logic               odd;
  } sample_t;

  vector_t vectors [$];
  pair_t   pair_expected [$];
  sample_t sample_expected [$];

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

  // =========================================================================
  // Checks
  // =========================================================================

  bit pairs_done = 1'b0;
  bit samples_done = 1'b0;
  int errors = 0;
  int pairs_checked = 0;
  int samples_checked = 0;
  int rows_checked = 0;

  always @(negedge clk) begin
    pair_t got;
    if (!rst && out_valid) begin
      got = '{low: out_low, high: out_full ? out_high : 16'sd0, full: out_full, first: out_first,
              last: out_last, tag: out_tag};
      if (pair_expected.size() == 0) begin
        errors++;
        $display("ERROR %0t: pair with none expected", $time);
      end else begin
        if (got !== pair_expected[0]) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR %0t: two-sample pipe low %0d high %0d full %b first %b last %b tag %0d, expected low %0d high %0d full %b first %b last %b tag %0d",
                     $time, got.low, got.high, got.full, got.first, got.last, got.tag,
                     pair_expected[0].low, pair_expected[0].high, pair_expected[0].full,
                     pair_expected[0].first, pair_expected[0].last, pair_expected[0].tag);
          end
        end
        rows_checked += out_last;
        void'(pair_expected.pop_front());
        pairs_checked++;
      end
    end
    if (!rst && one_out_valid) begin
      if (sample_expected.size() == 0) begin
        errors++;
        $display("ERROR %0t: one-sample pipe output with none expected", $time);
      end else begin
        if ({one_out_value, one_out_odd} !== sample_expected[0]) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR %0t: one-sample pipe %0d odd %b, expected %0d odd %b", $time,
                     one_out_value, one_out_odd, sample_expected[0].value, sample_expected[0].odd);
          end
        end
        void'(sample_expected.pop_front());
        samples_checked++;
      end
    end
  end

  // =========================================================================
  // Stimulus
  // =========================================================================

  // Pairs of the two-sample pipe, with the gaps of the vectors
  initial begin : pair_stimulus
    string   path;
    vector_t v;
    int      row;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    read_vectors(path);

    rst      = 1'b1;
    in_valid = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    row = 0;
    foreach (vectors[i]) begin
      v = vectors[i];
      repeat (v[0]) begin
        @(negedge clk);
        in_valid = 1'b0;
        in_even  = 16'($urandom);
        in_odd   = 16'($urandom);
        in_full  = 1'($urandom);
        in_first = 1'($urandom);
        in_last  = 1'($urandom);
        in_tag   = TAG_WIDTH'($urandom);
      end
      @(negedge clk);
      in_valid = 1'b1;
      in_even  = 16'(v[1]);
      in_odd   = 16'(v[2]);
      in_full  = v[3][0];
      in_first = v[4][0];
      in_last  = v[5][0];
      in_tag   = TAG_WIDTH'(row);
      pair_expected.push_back('{low: 16'(v[6]), high: 16'(v[7]), full: v[3][0], first: v[4][0],
                                last: v[5][0], tag: TAG_WIDTH'(row)});
      row += v[5];
    end
    @(negedge clk);
    in_valid   = 1'b0;
    pairs_done = 1'b1;
  end

  // Samples of the one-sample pipe, back to back
  initial begin : sample_stimulus
    vector_t v;

    one_valid = 1'b0;
    wait (vectors.size() != 0);
    repeat (4) @(negedge clk);

    foreach (vectors[i]) begin
      v = vectors[i];
      for (int s = 0; s < 1 + v[3]; s++) begin
        @(negedge clk);
        one_valid = 1'b1;
        one_value = 16'(v[1 + s]);
        one_odd   = s[0];
        one_first = v[4][0] && s == 0;
        one_last  = v[5][0] && s == v[3];
        sample_expected.push_back('{value: 16'(v[6 + s]), odd: s[0]});
      end
    end
    @(negedge clk);
    one_valid    = 1'b0;
    samples_done = 1'b1;
  end

  // =========================================================================
  // Verdict
  // =========================================================================

  initial begin : verdict
    wait (pairs_done && samples_done);
    repeat (40) @(negedge clk);

    if (pair_expected.size() != 0 || sample_expected.size() != 0) begin
      errors++;
      $display("ERROR %0t: %0d pairs and %0d samples never came", $time, pair_expected.size(),
               sample_expected.size());
    end
    $display("lx_hpipe2: %0d rows, %0d pairs checked; lx_hpipe: %0d samples checked; %0d errors",
             rows_checked, pairs_checked, samples_checked, errors);
    if (errors != 0 || pairs_checked == 0) begin
      $display("BENCH FAIL");
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

  // =========================================================================
  // Time-out
  // =========================================================================

  initial begin : watchdog
    repeat (2000000) @(posedge clk);
    $display("ERROR: no verdict after 2,000,000 cycles");
    $display("BENCH FAIL");
    $fatal(1);
  end

endmodule
