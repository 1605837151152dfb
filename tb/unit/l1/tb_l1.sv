// ===========================================================================
// tb_l1.sv : level-1 path testbench, ingress to level-1 egress
// ===========================================================================

module tb_l1 #(
  parameter int LANES = 4
);

  localparam int INPUT_DEPTH = 1 << 18;
  localparam int BEAT_DEPTH  = 1 << 17;
  localparam int TILE_DEPTH  = 256;
  localparam int LINE_DEPTH  = 4096;
  localparam int TIMEOUT     = 4000;
  localparam int SLOT_BITS   = $clog2(2048 / LANES);

  // =========================================================================
  // Clock, reset and stimulus controls
  // =========================================================================

  logic clk = 1'b0;

  always #5 clk = !clk;

  logic port_clear;
  logic rst;
  logic scan_en;
  int   ready_percent;
  int   run_percent;
  int   valid_percent;
  int   latency_limit;
  int   cycle;
  bit   stall_free;

  initial begin
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("run=%d", run_percent)) run_percent = 100;
    if (!$value$plusargs("valid=%d", valid_percent)) valid_percent = 100;
    if (!$value$plusargs("latency_max=%d", latency_limit)) latency_limit = 0;
    stall_free = ready_percent == 100 && run_percent == 100 && valid_percent == 100;
  end

  // =========================================================================
  // Path under test
  // =========================================================================

  logic [63:0]   in_tdata;
  logic          in_tuser;
  logic          in_tvalid;
  logic          in_tready;
  logic [63:0]   l1_tdata;
  logic [15:0]   l1_tuser;
  logic          l1_tlast;
  logic          l1_tvalid;
  logic          l1_tready;

  logic          run_next;
  logic          run_other;
  logic          block_idle;
  logic          tile_start;
  logic          tile_active;
  logic          config_write;
  logic [7:0]    config_addr;
  logic [31:0]   config_data;
  logic          config_load;
  logic [9:0]    cfg_beats;
  logic [31:0]   cfg_last_line;
  logic          cfg_signed;
  logic [15:0]   cfg_epsilon;
  logic [3:0]    cfg_mag_shift;
  logic [255:0]  cfg_logw;
  logic [1023:0] cfg_pwl;
  logic          beat_valid;
  logic [10*LANES-1:0]  beat_samples;
  logic [SLOT_BITS-1:0] beat_index;
  logic [31:0]   beat_line;
  logic          row_valid;
  logic          row_high;
  logic          row_first;
  logic          row_second;
  logic          row_last;
  logic [16*LANES-1:0] row_data;
  logic          ll1_valid;
  logic [8*LANES-1:0]  ll1_data;
  logic          ll1_row_last;
  logic          d1_valid;
  logic [1:0]    d1_band;
  logic [63:0]   d1_data;
  logic [5:0]    d1_row;
  logic [7:0]    d1_beat;
  logic          d1_row_last;
  logic          l1_space;
  logic          l1_empty;
  logic          l1_done;

  // The other units' space and done flags are stood in for by a random
  // stall on run_next
  assign run_next   = l1_space && run_other;
  assign block_idle = l1_done && l1_empty;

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

  l1_horz #(.LANES(LANES)) u_l1_horz (
    .clk          (clk),
    .rst          (rst),
    .run_next     (run_next),
    .scan_en      (scan_en),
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

  egress_l1 u_egress_l1 (
    .clk           (clk),
    .rst           (rst),
    .port_clear    (port_clear),
    .run_next      (run_next),
    .tile_start    (tile_start),
    .cfg_last_line (cfg_last_line),
    .d1_valid      (d1_valid),
    .d1_band       (d1_band),
    .d1_data       (d1_data),
    .d1_row        (d1_row),
    .d1_beat       (d1_beat),
    .d1_row_last   (d1_row_last),
    .l1_tdata      (l1_tdata),
    .l1_tuser      (l1_tuser),
    .l1_tlast      (l1_tlast),
    .l1_tvalid     (l1_tvalid),
    .l1_tready     (l1_tready),
    .l1_space      (l1_space),
    .l1_empty      (l1_empty),
    .l1_done       (l1_done)
  );

  // =========================================================================
  // Vectors
  // =========================================================================

  logic [67:0] input_memory [INPUT_DEPTH];
  logic [23:0] tile_memory  [TILE_DEPTH];
  logic [83:0] hl_memory    [BEAT_DEPTH];
  logic [83:0] lh_memory    [BEAT_DEPTH];
  logic [83:0] hh_memory    [BEAT_DEPTH];
  logic [35:0] pair_memory  [BEAT_DEPTH];
  int          input_count;
  int          tile_count;
  int          band_count [3];
  int          pair_count;
  int          vector_lanes;
  string       directory;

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
    fields = $fscanf(handle, "%d %d %d %d %d %d %d", input_count, tile_count,
                     band_count[0], band_count[1], band_count[2], pair_count, vector_lanes);
    if (fields != 7 || vector_lanes != LANES) begin
      $fatal(1, "FAIL counts.txt has %0d fields, vectors for %0d lanes", fields, vector_lanes);
    end
    $fclose(handle);
    $readmemh({directory, "/input.hex"}, input_memory);
    $readmemh({directory, "/tiles.hex"}, tile_memory);
    $readmemh({directory, "/hl.hex"}, hl_memory);
    $readmemh({directory, "/lh.hex"}, lh_memory);
    $readmemh({directory, "/hh.hex"}, hh_memory);
    $readmemh({directory, "/ll.hex"}, pair_memory);
  end

  function automatic logic [83:0] expected_beat(int band, int index);
    case (band)
      0:       return hl_memory[index];
      1:       return lh_memory[index];
      default: return hh_memory[index];
    endcase
  endfunction

  // =========================================================================
  // Drivers
  // =========================================================================

  int input_index;

  initial begin
    scan_en    = 1'b0;
    port_clear = 1'b1;
    rst        = 1'b1;
    in_tvalid  = 1'b0;
    l1_tready  = 1'b0;
    run_other  = 1'b1;
    repeat (8) @(posedge clk);
    port_clear = 1'b0;
    @(posedge clk);
    rst = 1'b0;
  end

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
      l1_tready <= $urandom_range(99) < ready_percent;
      run_other <= $urandom_range(99) < run_percent;
    end
  end

  // =========================================================================
  // Checkers
  // =========================================================================

  int band_index [3];
  int pair_index;
  int errors;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && l1_tvalid && l1_tready) begin
      int band;
      logic [83:0] want;
      logic [83:0] got;
      band = int'(l1_tuser[15:14]) - 1;
      got  = {l1_tuser, 3'b000, l1_tlast, l1_tdata};
      if (band < 0) begin
        $error("FAIL l1 beat with band 0 at cycle %0d", cycle);
        errors <= errors + 1;
      end else if (band_index[band] >= band_count[band]) begin
        $error("FAIL extra l1 beat %h", got);
        errors <= errors + 1;
      end else begin
        want = expected_beat(band, band_index[band]);
        if (got !== want) begin
          $error("FAIL band %0d beat %0d: got %h want %h", band + 1, band_index[band], got, want);
          errors <= errors + 1;
        end
        band_index[band] <= band_index[band] + 1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && u_l1_horz.gate_enable && ll1_valid) begin
      if (pair_index >= pair_count) begin
        $error("FAIL extra LL1 word");
        errors <= errors + 1;
      end else if ({3'b000, ll1_row_last, 32'(ll1_data)} !== pair_memory[pair_index]) begin
        $error("FAIL LL1 word %0d: got %h want %h", pair_index, {ll1_row_last, 32'(ll1_data)},
               pair_memory[pair_index]);
        errors <= errors + 1;
      end
      pair_index <= pair_index + 1;
    end
  end

  // =========================================================================
  // Schedule assertions
  // =========================================================================

  logic   previous_d1_valid;
  logic [1:0] previous_d1_band;
  int     buffer_uses;

  always @(posedge clk) begin
    if (!rst && u_l1_vert.gate_enable) begin
      if (u_l1_vert.pending_valid && u_l1_vert.read_request) begin
        $error("FAIL write buffer still full when a read comes, cycle %0d", cycle);
        errors <= errors + 1;
      end
      if (u_l1_vert.pending_load) begin
        buffer_uses <= buffer_uses + 1;
      end
      if (u_l1_vert.lone_pending && u_l1_vert.slot_valid) begin
        $error("FAIL no empty slot after a lone column, cycle %0d", cycle);
        errors <= errors + 1;
      end
    end
    if (!rst && u_l1_horz.gate_enable) begin
      if (d1_valid && previous_d1_valid && d1_band == previous_d1_band) begin
        $error("FAIL band %0d on d1 in consecutive cycles, cycle %0d", d1_band, cycle);
        errors <= errors + 1;
      end
      previous_d1_valid <= d1_valid;
      previous_d1_band  <= d1_band;
    end
  end

  // =========================================================================
  // Figures
  // =========================================================================

  // Input side
  int in_tile;
  int in_beat;
  int in_line;
  int line_end_cycle [LINE_DEPTH];
  int tile_end_cycle;
  int tile_first_cycle;
  int idle_count;
  bit at_line_end;
  int line_end_idle_max;
  int in_idle_in_lines;
  int gap_max;
  int gap_count;
  bit in_gap;
  bit accepted_data;

  function automatic int tile_beats(int t);
    return int'(tile_memory[t][21:12]);
  endfunction

  function automatic int tile_height(int t);
    return int'(tile_memory[t][11:0]);
  endfunction

  function automatic int band_rows(int t, int band);
    return (band == 0) ? (tile_height(t) + 1) / 2 : tile_height(t) / 2;
  endfunction

  // At two lanes the cycle after each data beat is refused by design and
  // is not counted as idle
  always @(posedge clk) begin
    if (!rst) begin
      accepted_data <= in_tvalid && in_tready && !in_tuser;
      if (in_tvalid && in_tready && !in_tuser) begin
        if (at_line_end && idle_count > line_end_idle_max) begin
          line_end_idle_max <= idle_count;
        end
        if (in_gap) begin
          in_gap <= 1'b0;
        end
        idle_count <= 0;
        if (in_beat == tile_beats(in_tile) - 1) begin
          line_end_cycle[in_line] <= cycle;
          in_beat <= 0;
          if (in_line == tile_height(in_tile) - 1) begin
            tile_end_cycle <= cycle;
            in_line        <= 0;
            in_tile        <= in_tile + 1;
            at_line_end    <= 1'b0;
            in_gap         <= 1'b1;
            gap_count      <= 0;
          end else begin
            in_line     <= in_line + 1;
            at_line_end <= 1'b1;
          end
        end else begin
          in_beat     <= in_beat + 1;
          at_line_end <= 1'b0;
        end
      end else if (in_tvalid && !in_tready && !in_gap && !(LANES == 2 && accepted_data)) begin
        idle_count <= idle_count + 1;
        if (!at_line_end && in_beat != 0) begin
          in_idle_in_lines <= in_idle_in_lines + 1;
        end
      end
      // Gap: cycles from the tile's last beat until the input is ready again
      if (in_gap && !in_tready) begin
        gap_count <= gap_count + 1;
      end else if (in_gap && in_tready && gap_count > 0) begin
        if (gap_count + 1 > gap_max) begin
          gap_max <= gap_count + 1;
        end
        $display("tile %0d gap %0d", in_tile - 1, gap_count + 1);
        gap_count <= 0;
        in_gap    <= 1'b0;
      end
    end
  end

  // Output side
  int out_tile [3];
  int out_row [3];
  int latency_max;
  int drain_max;
  int tile_last_out;
  int bands_done;

  always @(posedge clk) begin
    if (l1_tvalid && l1_tready && l1_tlast) begin
      int band;
      int height;
      int rows;
      int line;
      int latency;
      int tile;
      band = int'(l1_tuser[15:14]) - 1;
      tile = out_tile[band];
      while (band_rows(tile, band) == 0) begin
        tile = tile + 1;
      end
      height = tile_height(tile);
      rows   = band_rows(tile, band);
      line   = (band == 0) ? 2 * out_row[band] + 4 : 2 * out_row[band] + 5;
      if (line <= height - 1) begin
        latency = cycle - line_end_cycle[line];
        if (latency > latency_max) begin
          latency_max <= latency;
        end
        if (stall_free && latency_limit > 0 && latency > latency_limit) begin
          $error("FAIL latency: line %0d of tile %0d: %0d cycles, above %0d", line, tile, latency,
                 latency_limit);
          errors <= errors + 1;
        end
      end
      out_tile[band] <= tile;
      if (out_row[band] == rows - 1) begin
        out_row[band]  <= 0;
        out_tile[band] <= tile + 1;
        if (cycle - tile_end_cycle > drain_max) begin
          drain_max <= cycle - tile_end_cycle;
        end
        if (stall_free) begin
          $display("tile %0d %0dx%0d band %0d drain %0d", tile, 4 * tile_beats(tile), height,
                   band + 1, cycle - tile_end_cycle);
        end
      end else begin
        out_row[band] <= out_row[band] + 1;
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
      if (band_index[0] + band_index[1] + band_index[2] + pair_index != last_progress
          || (in_tvalid && in_tready)) begin
        last_progress = band_index[0] + band_index[1] + band_index[2] + pair_index;
        quiet = 0;
      end else begin
        quiet = quiet + 1;
      end
      if (band_index[0] == band_count[0] && band_index[1] == band_count[1]
          && band_index[2] == band_count[2] && pair_index == pair_count
          && input_index == input_count && l1_done && l1_empty) begin
        break;
      end
      if (quiet > TIMEOUT) begin
        $display("FAIL timeout: inputs %0d/%0d HL1 %0d/%0d LH1 %0d/%0d HH1 %0d/%0d LL1 %0d/%0d",
                 input_index, input_count, band_index[0], band_count[0], band_index[1],
                 band_count[1], band_index[2], band_count[2], pair_index, pair_count);
        $fatal(1, "FAIL timeout");
      end
    end
    repeat (20) @(posedge clk);
    $display("cycles %0d, write buffer uses %0d", cycle, buffer_uses);
    if (stall_free) begin
      $display("FIGURE l1_latency_max %0d", latency_max);
      $display("FIGURE line_end_idle_max %0d", line_end_idle_max);
      $display("FIGURE in_idle_in_lines %0d", in_idle_in_lines);
      $display("FIGURE drain_max %0d", drain_max);
      $display("FIGURE gap_max %0d", gap_max);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL %0d errors", errors);
    end
    $display("PASS %0d lanes, %0d tiles, %0d HL1, %0d LH1, %0d HH1 beats, %0d LL1 words", LANES,
             tile_count, band_count[0], band_count[1], band_count[2], pair_count);
    $finish;
  end

endmodule
