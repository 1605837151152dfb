// ===========================================================================
// tb_mask.sv : masking unit and scale egress testbench
// ===========================================================================

module tb_mask;

  // =========================================================================
  // Clock and ports
  // =========================================================================

  logic clk = 1'b0;

  always #5 clk = !clk;

  logic          rst;
  logic          port_clear;
  logic          run_next;
  logic          tile_start;
  logic          tile_active;
  logic [9:0]    cfg_beats;
  logic [11:0]   cfg_height;
  logic [15:0]   cfg_epsilon;
  logic [3:0]    cfg_mag_shift;
  logic [15:0]   cfg_logw_hl;
  logic [15:0]   cfg_logw_lh;
  logic [15:0]   cfg_logw_hh;
  logic [1023:0] cfg_pwl;
  logic          d1_valid;
  logic [1:0]    d1_band;
  logic [63:0]   d1_data;
  logic [10:0]   d1_row;
  logic [7:0]    d1_beat;
  logic          d1_row_last;
  logic          mask_valid;
  logic [1:0]    mask_band;
  logic [6:0]    mask_cb_row;
  logic [4:0]    mask_cb_col;
  logic [15:0]   mask_scale;
  logic          mask_last;
  logic          mask_done;
  logic [31:0]   cbs_tdata;
  logic          cbs_tlast;
  logic          cbs_tvalid;
  logic          cbs_tready;
  logic          cbs_space;
  logic          cbs_empty;

  mask u_mask (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .run_next      (run_next),
    .tile_start    (tile_start),
    .tile_active   (tile_active),
    .cfg_beats     (cfg_beats),
    .cfg_height    (cfg_height),
    .cfg_epsilon   (cfg_epsilon),
    .cfg_mag_shift (cfg_mag_shift),
    .cfg_logw_hl   (cfg_logw_hl),
    .cfg_logw_lh   (cfg_logw_lh),
    .cfg_logw_hh   (cfg_logw_hh),
    .cfg_pwl       (cfg_pwl),
    .d1_valid      (d1_valid),
    .d1_band       (d1_band),
    .d1_data       (d1_data),
    .d1_row        (d1_row),
    .d1_beat       (d1_beat),
    .d1_row_last   (d1_row_last),
    .mask_valid    (mask_valid),
    .mask_band     (mask_band),
    .mask_cb_row   (mask_cb_row),
    .mask_cb_col   (mask_cb_col),
    .mask_scale    (mask_scale),
    .mask_last     (mask_last),
    .mask_done     (mask_done)
  );

  egress_cbs u_egress_cbs (
    .clk         (clk),
    .rst         (rst),
    .port_clear  (port_clear),
    .run_next    (run_next),
    .mask_valid  (mask_valid),
    .mask_band   (mask_band),
    .mask_cb_row (mask_cb_row),
    .mask_cb_col (mask_cb_col),
    .mask_scale  (mask_scale),
    .mask_last   (mask_last),
    .cbs_tdata   (cbs_tdata),
    .cbs_tlast   (cbs_tlast),
    .cbs_tvalid  (cbs_tvalid),
    .cbs_tready  (cbs_tready),
    .cbs_space   (cbs_space),
    .cbs_empty   (cbs_empty)
  );

  // =========================================================================
  // Case data
  // =========================================================================

  int          beats;
  int          height;
  int          idle_pct;
  int          stall_pct;
  int          ready_pct;
  int          reset_after;
  int          band_rows [4];
  int          row_beats;
  logic [63:0] band_data [4][$];
  logic [31:0] expected [4][$];
  int          taken [4];
  int          expected_total;
  int          errors;
  int          checked;
  int          tiles;

  task automatic load_case(input string path);
    int fd;
    int code;
    int count;
    logic [63:0] word;
    int values [11];
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    for (int i = 0; i < 11; i++) begin
      code = $fscanf(fd, "%d", values[i]);
    end
    beats       = values[0];
    height      = values[1];
    idle_pct    = values[7];
    stall_pct   = values[8];
    ready_pct   = values[9];
    reset_after = values[10];
    cfg_beats     <= 10'(values[0]);
    cfg_height    <= 12'(values[1]);
    cfg_epsilon   <= 16'(values[2]);
    cfg_mag_shift <= 4'(values[3]);
    cfg_logw_hl   <= 16'(values[4]);
    cfg_logw_lh   <= 16'(values[5]);
    cfg_logw_hh   <= 16'(values[6]);
    for (int k = 0; k < 32; k++) begin
      code = $fscanf(fd, "%h", word);
      cfg_pwl[32 * k +: 32] <= word[31:0];
    end
    expected_total = 0;
    for (int b = 1; b <= 3; b++) begin
      band_data[b].delete();
      code = $fscanf(fd, "%d %d", band_rows[b], row_beats);
      for (int i = 0; i < band_rows[b] * row_beats; i++) begin
        code = $fscanf(fd, "%h", word);
        band_data[b].push_back(word);
      end
    end
    for (int b = 1; b <= 3; b++) begin
      expected[b].delete();
      code = $fscanf(fd, "%d", count);
      for (int i = 0; i < count; i++) begin
        code = $fscanf(fd, "%h", word);
        expected[b].push_back(word[31:0]);
      end
      expected_total += count;
    end
    if (code != 1) begin
      $fatal(1, "short case file %s", path);
    end
    $fclose(fd);
  endtask

  // =========================================================================
  // Hold and ready
  // =========================================================================

  logic run_tb;
  int   stall_left;
  int   ready_left;
  logic stall_n;

  assign run_next = cbs_space && stall_n;

  always @(posedge clk) begin
    run_tb <= run_next;
    if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      stall_n    <= 1'b0;
    end else if ($urandom_range(999) < 10 * stall_pct) begin
      stall_left <= $urandom_range(30);
      stall_n    <= 1'b0;
    end else begin
      stall_n <= 1'b1;
    end
    if (ready_left > 0) begin
      ready_left <= ready_left - 1;
      cbs_tready <= 1'b0;
    end else if ($urandom_range(99) >= ready_pct) begin
      ready_left <= $urandom_range(12);
      cbs_tready <= 1'b0;
    end else begin
      cbs_tready <= 1'b1;
    end
  end

  // =========================================================================
  // Level-1 beat source
  // =========================================================================

  // Behaves as a gated engine: it advances only in cycles with run high and
  // a tile active, and never sends two beats of one band back to back.
  int   next_row [4];
  int   next_beat [4];
  int   last_band;
  int   warmup;
  int   beats_sent;
  int   beats_total;
  logic source_enable;

  assign source_enable = run_tb && tile_active;

  always @(posedge clk) begin
    int choices [$];
    int band;
    if (rst) begin
      d1_valid  <= 1'b0;
      last_band <= 0;
    end else if (source_enable) begin
      choices.delete();
      for (int b = 1; b <= 3; b++) begin
        if ((b != last_band) && (next_row[b] < band_rows[b])) begin
          choices.push_back(b);
        end
      end
      if (warmup > 0) begin
        warmup <= warmup - 1;
      end
      if ((warmup == 0) && (choices.size() > 0) && ($urandom_range(99) >= idle_pct)) begin
        band = choices[$urandom_range(choices.size() - 1)];
        d1_valid    <= 1'b1;
        d1_band     <= 2'(band);
        d1_row      <= 11'(next_row[band]);
        d1_beat     <= 8'(next_beat[band]);
        d1_row_last <= (next_beat[band] == row_beats - 1);
        d1_data     <= band_data[band][next_row[band] * row_beats + next_beat[band]];
        if (next_beat[band] == row_beats - 1) begin
          next_beat[band] <= 0;
          next_row[band]  <= next_row[band] + 1;
        end else begin
          next_beat[band] <= next_beat[band] + 1;
        end
        last_band  <= band;
        beats_sent <= beats_sent + 1;
      end else begin
        d1_valid  <= 1'b0;
        d1_data   <= 'x;
        last_band <= 0;
      end
    end
  end

  // =========================================================================
  // Scale checker
  // =========================================================================

  int   received;
  int   pushed;
  int   queue_peak;
  logic reset_seen;

  // Control outputs stay known from the end of the first reset on
  always @(posedge clk) begin
    if (reset_seen && $isunknown({mask_valid, mask_done, cbs_tvalid, cbs_space, cbs_empty})) begin
      $display("ERROR: unknown control output at %0t", $time);
      errors++;
    end
  end

  always @(posedge clk) begin
    logic [31:0] want;
    int band;
    if (tile_active && !rst && (reset_after == 0)) begin
      if (cbs_tvalid && cbs_tready) begin
        band = int'(cbs_tdata[29:28]);
        if ((band < 1) || (taken[band] >= expected[band].size())) begin
          $display("ERROR tile %0d: unexpected scale %08x", tiles, cbs_tdata);
          errors++;
        end else begin
          want = expected[band][taken[band]];
          taken[band] <= taken[band] + 1;
          if (cbs_tdata !== want) begin
            $display("ERROR tile %0d: scale %08x, expected %08x", tiles, cbs_tdata, want);
            errors++;
          end
          if (cbs_tlast !== (received + 1 == expected_total)) begin
            $display("ERROR tile %0d: tlast %0d on scale %0d of %0d", tiles, cbs_tlast,
                     received + 1, expected_total);
            errors++;
          end
        end
        received <= received + 1;
        checked++;
      end
      if (u_egress_cbs.push) begin
        pushed <= pushed + 1;
      end
      if (u_egress_cbs.push && mask_done) begin
        $display("ERROR tile %0d: done before scale %0d of %0d", tiles, pushed + 1,
                 expected_total);
        errors++;
      end
    end
    if (!rst && (tiles > 0 || tile_active) && (int'(u_mask.u_queue.count) > queue_peak)) begin
      queue_peak <= int'(u_mask.u_queue.count);
    end
  end

  // =========================================================================
  // Sequence
  // =========================================================================

  // The sequence drives its inputs at the falling edge. A change made by a
  // process that resumes at the rising edge can reach the gated registers
  // at that same edge in the simulator.

  task automatic reset_block();
    port_clear <= 1'b1;
    @(negedge clk);
    rst <= 1'b1;
    repeat (8) @(negedge clk);
    port_clear  <= 1'b0;
    rst         <= 1'b0;
    tile_active <= 1'b0;
    reset_seen  <= 1'b1;
    repeat (4) @(negedge clk);
  endtask

  task automatic run_tile(input string path);
    int timeout;
    load_case(path);
    for (int b = 1; b <= 3; b++) begin
      next_row[b]  <= 0;
      next_beat[b] <= 0;
      taken[b]     <= 0;
    end
    beats_total = 0;
    for (int b = 1; b <= 3; b++) begin
      beats_total += band_rows[b] * row_beats;
    end
    received   <= 0;
    pushed     <= 0;
    beats_sent <= 0;
    warmup     <= 6 + $urandom_range(20);
    tile_start  <= 1'b1;
    tile_active <= 1'b1;
    @(negedge clk);
    tile_start <= 1'b0;
    timeout = 0;
    if (reset_after > 0) begin
      while (beats_sent < reset_after) begin
        @(negedge clk);
      end
      reset_block();
      $display("tile %0d: %s abandoned by reset after %0d beats", tiles, path, beats_sent);
      tiles++;
      return;
    end
    while (!((beats_sent == beats_total) && (received == expected_total) && mask_done
             && cbs_empty && !cbs_tvalid)) begin
      @(negedge clk);
      timeout++;
      if (timeout > 200 * (beats_total + 200)) begin
        $display("ERROR tile %0d: time-out, %0d of %0d beats, %0d of %0d scales", tiles,
                 beats_sent, beats_total, received, expected_total);
        errors++;
        break;
      end
    end
    tile_active <= 1'b0;
    repeat ($urandom_range(1, 6)) @(negedge clk);
    $display("tile %0d: %s %0d x %0d, %0d scales checked in %0d cycles", tiles, path,
             4 * beats, height, received, timeout);
    tiles++;
  endtask

  initial begin
    string list;
    string path;
    int    fd;
    int    code;
    errors      = 0;
    checked     = 0;
    tiles       = 0;
    queue_peak  = 0;
    reset_seen  = 1'b0;
    stall_pct   = 0;
    ready_pct   = 100;
    reset_after = 0;
    stall_left  = 0;
    ready_left  = 0;
    tile_start  = 1'b0;
    tile_active = 1'b0;
    rst         = 1'b1;
    port_clear  = 1'b1;
    for (int b = 1; b <= 3; b++) begin
      band_rows[b] = 0;
    end
    if (!$value$plusargs("cases=%s", list)) begin
      $fatal(1, "no +cases=LIST");
    end
    repeat (2) @(negedge clk);
    reset_block();
    fd = $fopen(list, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", list);
    end
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%s", path);
      if (code == 1) begin
        run_tile(path);
      end
    end
    $fclose(fd);
    $display("queue_peak %0d", queue_peak);
    if ((errors == 0) && (checked > 0)) begin
      $display("PASS %0d tiles, %0d scales checked", tiles, checked);
      $finish;
    end else begin
      $fatal(1, "FAIL %0d errors, %0d scales checked", errors, checked);
    end
  end

endmodule
