// ===========================================================================
// tb_lane2_split.sv : self-checking testbench of the widened lane 2
// ===========================================================================

module tb_lane2_split;

  // =========================================================================
  // Clock and design
  // =========================================================================

  logic clk = 1'b0;

  always #5 clk = !clk;

  logic         rst;
  logic         in_valid;
  logic [2:0]   in_kind;
  logic [31:0]  in_x;
  logic [127:0] in_word;
  logic         low_valid;
  logic [31:0]  low_pair;
  logic         wb_valid;
  logic [127:0] wb_word;

  lane2_split u_dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_kind   (in_kind),
    .in_x      (in_x),
    .in_word   (in_word),
    .low_valid (low_valid),
    .low_pair  (low_pair),
    .wb_valid  (wb_valid),
    .wb_word   (wb_word)
  );

  // =========================================================================
  // Vectors
  // =========================================================================

  // One line a word: gap, kind, then x, A, Q, T, U of each column, the
  // write-back flag and fields A, Q, T, U of each column, the low flag and
  // the two low samples
  localparam int FIELDS = 24;

  typedef int vector_t [FIELDS];

  vector_t       vectors [$];
  logic [127:0]  wb_expected [$];
  logic [31:0]   low_expected [$];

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

  function automatic logic [63:0] column(input int a, input int q, input int t, input int u);
    return {16'(u), 16'(t), 16'(q), 16'(a)};
  endfunction

  // =========================================================================
  // Checks
  // =========================================================================

  int errors = 0;
  int wb_checked = 0;
  int low_checked = 0;

  always @(negedge clk) begin
    if (!rst && wb_valid) begin
      if (wb_expected.size() == 0) begin
        errors++;
        $display("ERROR %0t: write-back with none expected", $time);
      end else begin
        if (wb_word !== wb_expected[0]) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR %0t: write-back %h, expected %h", $time, wb_word, wb_expected[0]);
          end
        end
        void'(wb_expected.pop_front());
        wb_checked++;
      end
    end
    if (!rst && low_valid) begin
      if (low_expected.size() == 0) begin
        errors++;
        $display("ERROR %0t: low pair with none expected", $time);
      end else begin
        if (low_pair !== low_expected[0]) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR %0t: low pair %h, expected %h", $time, low_pair, low_expected[0]);
          end
        end
        void'(low_expected.pop_front());
        low_checked++;
      end
    end
  end

  // =========================================================================
  // Stimulus
  // =========================================================================

  initial begin
    string   path;
    vector_t v;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    read_vectors(path);

    rst      = 1'b1;
    in_valid = 1'b0;
    in_kind  = '0;
    in_x     = '0;
    in_word  = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    foreach (vectors[i]) begin
      v = vectors[i];
      repeat (v[0]) begin
        @(negedge clk);
        in_valid = 1'b0;
        in_kind  = 3'($urandom);
        in_x     = $urandom;
        in_word  = {$urandom, $urandom, $urandom, $urandom};
      end
      @(negedge clk);
      in_valid = 1'b1;
      in_kind  = 3'(v[1]);
      in_x     = {16'(v[7]), 16'(v[2])};
      in_word  = {column(v[8], v[9], v[10], v[11]), column(v[3], v[4], v[5], v[6])};
      if (v[12] != 0) begin
        wb_expected.push_back({column(v[17], v[18], v[19], v[20]), column(v[13], v[14], v[15], v[16])});
      end
      if (v[21] != 0) begin
        low_expected.push_back({16'(v[23]), 16'(v[22])});
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (20) @(negedge clk);

    if (wb_expected.size() != 0 || low_expected.size() != 0) begin
      errors++;
      $display("ERROR %0t: %0d write-backs and %0d low pairs never came", $time,
               wb_expected.size(), low_expected.size());
    end
    $display("lane2_split: %0d words, %0d write-backs and %0d low pairs checked, %0d errors",
             vectors.size(), wb_checked, low_checked, errors);
    if (errors != 0 || vectors.size() == 0) begin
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
