// ===========================================================================
// tb_l1_vert.sv : ingress and level-1 vertical engine testbench
// ===========================================================================

module tb_l1_vert #(
  parameter int LANES = 4
);

  localparam int INPUT_DEPTH = 1 << 20;
  localparam int SLOT_DEPTH  = 1 << 20;
  localparam int TILE_DEPTH  = 1024;
  localparam int LINE_DEPTH  = 4096;
  localparam int TIMEOUT     = 4000;
  localparam int SLOT_BITS   = $clog2(2048 / LANES);
  localparam int ROW_BITS    = 16 * LANES + 3;

  // =========================================================================
  // Clock, reset and stimulus controls
  // =========================================================================

  logic clk = 1'b0;

  always #5 clk = !clk;

  logic port_clear;
  logic rst;
  logic scan_en;
  int   run_percent;
  int   valid_percent;
  int   latency_limit;
  bit   idle_check;
  int   cycle;
  bit   stall_free;

  initial begin
    if (!$value$plusargs("run=%d", run_percent)) run_percent = 100;
    if (!$value$plusargs("valid=%d", valid_percent)) valid_percent = 100;
    if (!$value$plusargs("latency_max=%d", latency_limit)) latency_limit = 0;
    idle_check = $test$plusargs("no_idle_in_lines");
    stall_free = run_percent == 100 && valid_percent == 100;
  end

  // =========================================================================
  // Units under test
  // =========================================================================

  logic [63:0]                in_tdata;
  logic                       in_tuser;
  logic                       in_tvalid;
  logic                       in_tready;

  logic                       run_next;
  logic                       block_idle;
  logic                       tile_start;
  logic                       tile_active;
  logic                       config_write;
  logic [7:0]                 config_addr;
  logic [31:0]                config_data;
  logic                       config_load;
  logic [9:0]                 cfg_beats;
  logic [31:0]                cfg_last_line;
  logic                       cfg_signed;
  logic [15:0]                cfg_epsilon;
  logic [3:0]                 cfg_mag_shift;
  logic [255:0]               cfg_logw;
  logic [1023:0]              cfg_pwl;
  logic                       beat_valid;
  logic [10*LANES-1:0]        beat_samples;
  logic [SLOT_BITS-1:0]       beat_index;
  logic [31:0]                beat_line;
  logic                       row_valid;
  logic                       row_high;
  logic                       row_first;
  logic                       row_second;
  logic                       row_last;
  logic [16*LANES-1:0]        row_data;

  ingress #(.LANES(LANES)) u_ingress (
    .clk           (clk),
    .rst           (rst),
    .port_clear    (port_clear),
    .run_next      (run_next),
    .block_idle    (block_idle),
    .in_tdata      (in_tdata),
    .in_tuser      (in_tuser),
    .in_tvalid     (in_tvalid),
    .in_tready     (in_tready),
    .cfg_beats     (cfg_beats),
    .cfg_last_line (cfg_last_line),
    .cfg_signed    (cfg_signed),
    .config_write  (config_write),
    .config_addr   (config_addr),
    .config_data   (config_data),
    .config_load   (config_load),
    .tile_start    (tile_start),
    .tile_active   (tile_active),
    .beat_valid    (beat_valid),
    .beat_samples  (beat_samples),
    .beat_index    (beat_index),
    .beat_line     (beat_line)
  );

  config_regs u_config (
    .clk           (clk),
    .rst           (rst),
    .write_valid   (config_write),
    .write_addr    (config_addr),
    .write_data    (config_data),
    .load          (config_load),
    .cfg_beats     (cfg_beats),
    .cfg_last_line (cfg_last_line),
    .cfg_signed    (cfg_signed),
    .cfg_epsilon   (cfg_epsilon),
    .cfg_mag_shift (cfg_mag_shift),
    .cfg_logw      (cfg_logw),
    .cfg_pwl       (cfg_pwl)
  );

  l1_vert #(.LANES(LANES)) u_l1_vert (
    .clk           (clk),
    .rst           (rst),
    .run_next      (run_next),
    .scan_en       (scan_en),
    .tile_start    (tile_start),
    .tile_active   (tile_active),
    .cfg_beats     (cfg_beats),
    .cfg_last_line (cfg_last_line),
    .cfg_signed    (cfg_signed),
    .beat_valid    (beat_valid),
    .beat_samples  (beat_samples),
    .beat_index    (beat_index),
    .beat_line     (beat_line),
    .row_valid     (row_valid),
    .row_high      (row_high),
    .row_first     (row_first),
    .row_second    (row_second),
    .row_last      (row_last),
    .row_data      (row_data)
  );

  // =========================================================================
  // Vectors
  // =========================================================================

  logic [67:0]       input_memory [INPUT_DEPTH];
  logic [43:0]       tile_memory  [TILE_DEPTH];
  logic [ROW_BITS-1:0] low_memory [SLOT_DEPTH];
  logic [ROW_BITS-1:0] high_memory [SLOT_DEPTH];
  int                input_count;
  int                tile_count;
  int                low_count;
  int                high_count;
  int                vector_lanes;
  string             directory;

  initial begin
    int handle;
    int fields;
    if (!$value$plusargs("dir=%s", directory)) begin
      $fatal(1, "FAIL no +dir");
    end
    handle = $fopen({directory, "/counts.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "FAIL cannot open %s/counts.txt", directory);
    end
    fields = $fscanf(handle, "%d %d %d %d %d", input_count, tile_count, low_count, high_count,
                     vector_lanes);
    if (fields != 5 || vector_lanes != LANES) begin
      $fatal(1, "FAIL counts.txt: %0d fields, vectors for %0d lanes", fields, vector_lanes);
    end
    $fclose(handle);
    $readmemh({directory, "/input.hex"}, input_memory);
    $readmemh({directory, "/tiles.hex"}, tile_memory);
    $readmemh({directory, "/low.hex"}, low_memory);
    $readmemh({directory, "/high.hex"}, high_memory);
  end

  function automatic int tile_beats(int t);
    return int'(tile_memory[t][21:12]);
  endfunction

  function automatic int tile_height(int t);
    return int'(tile_memory[t][11:0]);
  endfunction

  function automatic int tile_slots(int t);
    return int'(tile_memory[t][43:24]);
  endfunction

  // =========================================================================
  // Drivers
  // =========================================================================

  int  input_index;
  int  row_tile;
  int  tile_slots_seen;
  logic run_other;

  initial begin
    scan_en    = 1'b0;
    port_clear = 1'b1;
    rst        = 1'b1;
    in_tvalid  = 1'b0;
    run_other  = 1'b1;
    repeat (8) @(posedge clk);
    port_clear = 1'b0;
    @(posedge clk);
    rst = 1'b0;
  end

  assign run_next = run_other;

  // The later units are stood in for by a done flag raised once every row
  // slot of the tile has left
  assign block_idle = row_tile >= 0 && tile_slots_seen == tile_slots(row_tile)
                      && !u_l1_vert.busy;

  always @(posedge clk) begin
    int next;
    if (!rst) begin
      next = input_index;
      if (in_tvalid && in_tready) begin
        next = input_index + 1;
      end
      input_index <= next;
      if (in_tvalid && !in_tready) begin
        in_tvalid <= 1'b1;
      end else if (next < input_count) begin
        in_tvalid <= $urandom_range(99) < valid_percent;
        in_tuser  <= input_memory[next][64];
        in_tdata  <= input_memory[next][63:0];
      end else begin
        in_tvalid <= 1'b0;
      end
      run_other <= $urandom_range(99) < run_percent;
    end
  end

  // =========================================================================
  // Row checker
  // =========================================================================

  int low_index;
  int high_index;
  int errors;

  initial row_tile = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && tile_start) begin
      row_tile        <= row_tile + 1;
      tile_slots_seen <= 0;
    end
    if (!rst && u_l1_vert.gate_enable && row_valid) begin
      logic [ROW_BITS-1:0] got;
      logic [ROW_BITS-1:0] want;
      got = {row_last, row_second, row_first, row_data};
      tile_slots_seen <= tile_slots_seen + 1;
      if (row_high) begin
        want = high_memory[high_index];
        if (high_index >= high_count) begin
          $error("FAIL rows: extra high slot %h, cycle %0d", got, cycle);
          errors <= errors + 1;
        end else if (got !== want) begin
          $error("FAIL rows: high slot %0d: got %h want %h, cycle %0d", high_index, got, want,
                 cycle);
          errors <= errors + 1;
        end
        high_index <= high_index + 1;
      end else begin
        want = low_memory[low_index];
        if (low_index >= low_count) begin
          $error("FAIL rows: extra low slot %h, cycle %0d", got, cycle);
          errors <= errors + 1;
        end else if (got !== want) begin
          $error("FAIL rows: low slot %0d: got %h want %h, cycle %0d", low_index, got, want, cycle);
          errors <= errors + 1;
        end
        low_index <= low_index + 1;
      end
    end
  end

  // =========================================================================
  // Line SRAM checks
  // =========================================================================

  // Every read and write the engine asks for must reach its SRAM at the
  // requested word, and each word must see its reads and writes alternate:
  // a pass reads a word only after the previous pass wrote it, and writes
  // it only after reading it.
  logic [3:0]  line_ce;
  logic [3:0]  line_we;
  logic [7:0]  line_addr [4];
  int          word_reads  [4][256];
  int          word_writes [4][256];
  bit          read_due;
  int          read_word_index;
  int          write_wait [$];
  int          write_cycle [$];
  int          buffer_uses;
  int          engine_cycle;

  assign line_ce = {u_l1_vert.u_l1_line3.ce, u_l1_vert.u_l1_line2.ce,
                    u_l1_vert.u_l1_line1.ce, u_l1_vert.u_l1_line0.ce};
  assign line_we = {u_l1_vert.u_l1_line3.we, u_l1_vert.u_l1_line2.we,
                    u_l1_vert.u_l1_line1.we, u_l1_vert.u_l1_line0.we};
  assign line_addr[0] = u_l1_vert.u_l1_line0.addr;
  assign line_addr[1] = u_l1_vert.u_l1_line1.addr;
  assign line_addr[2] = u_l1_vert.u_l1_line2.addr;
  assign line_addr[3] = u_l1_vert.u_l1_line3.addr;

  // SRAMs of a word: all four at four lanes, one bank of both lanes at two
  function automatic bit word_line(int word, int line);
    return LANES == 4 || (line % 2) == (word % 2);
  endfunction

  function automatic int word_address(int word);
    return LANES == 4 ? word : word / 2;
  endfunction

  always @(posedge clk) begin
    if (!rst && u_l1_vert.gate_enable) begin
      engine_cycle <= engine_cycle + 1;

      // A read asked for in the previous cycle is made now, as a read
      if (read_due) begin
        for (int line = 0; line < 4; line++) begin
          if (word_line(read_word_index, line)
              && !(line_ce[line] && !line_we[line]
                   && line_addr[line] == 8'(word_address(read_word_index)))) begin
            $error("FAIL sram_read: read of word %0d not made on u_l1_line%0d, cycle %0d",
                   read_word_index, line, cycle);
            errors <= errors + 1;
          end
        end
      end
      read_due        <= u_l1_vert.issue_read;
      read_word_index <= int'(u_l1_vert.slot_v0.beat) / 2;

      // Accesses at the SRAM pins in this cycle
      for (int line = 0; line < 4; line++) begin
        if (line_ce[line]) begin
          if (line_we[line]) begin
            if (word_writes[line][line_addr[line]] + 1 != word_reads[line][line_addr[line]]) begin
              $error("FAIL sram_order: u_l1_line%0d word %0d written twice without a read,",
                     line, line_addr[line], " cycle %0d", cycle);
              errors <= errors + 1;
            end
            word_writes[line][line_addr[line]] <= word_writes[line][line_addr[line]] + 1;
          end else begin
            if (word_writes[line][line_addr[line]] != word_reads[line][line_addr[line]]) begin
              $error("FAIL sram_order: u_l1_line%0d word %0d read before its last pass wrote it,",
                     line, line_addr[line], " cycle %0d", cycle);
              errors <= errors + 1;
            end
            word_reads[line][line_addr[line]] <= word_reads[line][line_addr[line]] + 1;
          end
        end
      end

      // A write asked for is made in one of the next two cycles, as a write
      if (write_wait.size() > 0) begin
        bit made;
        made = 1'b1;
        for (int line = 0; line < 4; line++) begin
          if (word_line(write_wait[0], line)
              && !(line_ce[line] && line_we[line]
                   && line_addr[line] == 8'(word_address(write_wait[0])))) begin
            made = 1'b0;
          end
        end
        if (made) begin
          void'(write_wait.pop_front());
          void'(write_cycle.pop_front());
        end else if (engine_cycle - write_cycle[0] >= 2) begin
          $error("FAIL sram_write: write of word %0d not made, cycle %0d", write_wait[0], cycle);
          errors <= errors + 1;
          void'(write_wait.pop_front());
          void'(write_cycle.pop_front());
        end
      end
      if (u_l1_vert.write_request) begin
        write_wait.push_back(int'(u_l1_vert.slot_s4.word));
        write_cycle.push_back(engine_cycle);
      end

      // Write buffer and the empty slot after a lone column
      if (u_l1_vert.pending_valid && u_l1_vert.read_request) begin
        $error("FAIL buffer: write buffer still full when a read comes, cycle %0d", cycle);
        errors <= errors + 1;
      end
      if (u_l1_vert.pending_load) begin
        buffer_uses <= buffer_uses + 1;
      end
      if (u_l1_vert.lone_pending && u_l1_vert.slot_valid) begin
        $error("FAIL lone: no empty slot after a lone column, cycle %0d", cycle);
        errors <= errors + 1;
      end
    end
  end

  // =========================================================================
  // Latency
  // =========================================================================

  // From the cycle that accepts a line's last beat to the cycle in which
  // the row that line produces has its last slot on row_data
  int in_beat;
  int in_line;
  int in_tile;
  int line_end_cycle [LINE_DEPTH];
  int rows_seen;
  int latency_max;
  int latency_min = 1 << 30;
  int first_accept;
  int last_accept;
  int data_beats;
  bit accepted_data;
  int idle_in_lines;
  int idle_at_line_ends;

  // Refused cycles of a waiting beat. At two lanes the cycle after each
  // data beat is refused by design and is not counted.
  always @(posedge clk) begin
    if (!rst) begin
      accepted_data <= in_tvalid && in_tready && !in_tuser;
      if (in_tvalid && !in_tready && data_beats > 0 && !(LANES == 2 && accepted_data)
          && !(in_beat == 0 && in_line == 0)) begin
        if (in_beat != 0) begin
          idle_in_lines <= idle_in_lines + 1;
          if (stall_free && idle_check) begin
            $error("FAIL idle: refused inside line %0d of tile %0d at beat %0d, cycle %0d", in_line,
                   in_tile, in_beat, cycle);
            errors <= errors + 1;
          end
        end else begin
          idle_at_line_ends <= idle_at_line_ends + 1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && in_tvalid && in_tready && !in_tuser) begin
      if (data_beats == 0) begin
        first_accept <= cycle;
      end
      last_accept <= cycle;
      data_beats  <= data_beats + 1;
      if (in_beat == tile_beats(in_tile) - 1) begin
        line_end_cycle[in_line] <= cycle;
        in_beat <= 0;
        if (in_line == tile_height(in_tile) - 1) begin
          in_line <= 0;
          in_tile <= in_tile + 1;
        end else begin
          in_line <= in_line + 1;
        end
      end else begin
        in_beat <= in_beat + 1;
      end
    end
    if (!rst && tile_start) begin
      rows_seen <= 0;
    end else if (!rst && u_l1_vert.gate_enable && row_valid && row_last) begin
      int line;
      int latency;
      rows_seen <= rows_seen + 1;
      line = rows_seen + 4;
      if (tile_height(row_tile) > 1 && line <= tile_height(row_tile) - 1) begin
        latency = cycle - line_end_cycle[line];
        if (latency > latency_max) begin
          latency_max <= latency;
        end
        if (latency < latency_min) begin
          latency_min <= latency;
        end
        if (stall_free && latency_limit > 0 && latency > latency_limit) begin
          $error("FAIL latency: row of line %0d of tile %0d: latency %0d above %0d", line, row_tile,
                 latency, latency_limit);
          errors <= errors + 1;
        end
      end
    end
  end

  // =========================================================================
  // End of test
  // =========================================================================

  initial begin
    int quiet;
    int last_progress;
    wait (!rst);
    quiet = 0;
    last_progress = 0;
    while (1) begin
      @(posedge clk);
      if (low_index + high_index != last_progress || (in_tvalid && in_tready)) begin
        last_progress = low_index + high_index;
        quiet = 0;
      end else begin
        quiet = quiet + 1;
      end
      if (low_index == low_count && high_index == high_count && input_index == input_count
          && !tile_active) begin
        break;
      end
      if (quiet > TIMEOUT) begin
        $display("FAIL timeout: inputs %0d/%0d low slots %0d/%0d high slots %0d/%0d",
                 input_index, input_count, low_index, low_count, high_index, high_count);
        $fatal(1, "FAIL timeout");
      end
    end
    repeat (20) @(posedge clk);
    if (write_wait.size() != 0) begin
      $error("FAIL sram_write: %0d writes never made", write_wait.size());
      errors = errors + 1;
    end
    $display("cycles %0d, write buffer uses %0d", cycle, buffer_uses);
    if (stall_free) begin
      $display("FIGURE row_latency_max %0d", latency_max);
      $display("FIGURE row_latency_min %0d", latency_min);
      $display("FIGURE idle_in_lines %0d", idle_in_lines);
      $display("FIGURE idle_at_line_ends %0d", idle_at_line_ends);
      $display("FIGURE input_cycles_per_beat %0.3f",
               real'(last_accept - first_accept) / real'(data_beats - 1));
    end
    if (errors != 0) begin
      $fatal(1, "FAIL %0d errors", errors);
    end
    $display("PASS %0d lanes, %0d tiles, %0d low and %0d high slots", LANES, tile_count, low_count,
             high_count);
    $finish;
  end

endmodule
