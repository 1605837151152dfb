// ===========================================================================
// tb_mask.sv : masking unit and scale egress testbench
// ===========================================================================

module tb_mask #(
  parameter int LANES = 4
);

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
  logic [31:0]   cfg_last_line;
  logic [15:0]   cfg_epsilon;
  logic [3:0]    cfg_mag_shift;
  logic [255:0]  cfg_logw;
  logic [1023:0] cfg_pwl;
  logic          d1_valid;
  logic [1:0]    d1_band;
  logic [63:0]   d1_data;
  logic [7:0]    d1_beat;
  logic          d1_row_last;
  logic          lx_push;
  logic [31:0]   lx_data;
  logic [15:0]   lx_user;
  logic          lx_last;
  logic          mask_valid;
  logic [2:0]    mask_level;
  logic [1:0]    mask_band;
  logic [5:0]    mask_cb_row;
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

  mask #(
    .LANES (LANES)
  ) u_mask (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .run_next      (run_next),
    .tile_start    (tile_start),
    .tile_active   (tile_active),
    .cfg_beats     (cfg_beats),
    .cfg_last_line (cfg_last_line),
    .cfg_epsilon   (cfg_epsilon),
    .cfg_mag_shift (cfg_mag_shift),
    .cfg_logw      (cfg_logw),
    .cfg_pwl       (cfg_pwl),
    .d1_valid      (d1_valid),
    .d1_band       (d1_band),
    .d1_data       (d1_data),
    .d1_beat       (d1_beat),
    .d1_row_last   (d1_row_last),
    .lx_push       (lx_push),
    .lx_data       (lx_data),
    .lx_user       (lx_user),
    .lx_last       (lx_last),
    .mask_valid    (mask_valid),
    .mask_level    (mask_level),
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
    .mask_level  (mask_level),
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

  typedef struct {
    int          cycle;
    int          band;
    int          row;
    int          beat;
    logic        last;
    logic [63:0] data;
  } l1_entry_t;

  typedef struct {
    int          cycle;
    logic [15:0] user;
    logic        last;
    logic [31:0] data;
  } lx_entry_t;

  int          beats;
  int          height;
  int          idle_pct;
  int          stall_pct;
  int          ready_pct;
  int          reset_after;
  int          realistic;
  int          lx_rate;
  l1_entry_t   l1_list [$];
  lx_entry_t   lx_list [$];
  logic [31:0] expected [16][$];
  int          taken [16];
  int          expected_total;
  int          errors;
  int          checked;
  int          tiles;

  function automatic int index_of(input logic [31:0] word);
    int level;
    int band;
    level = int'(word[31:29]);
    band  = int'(word[28:27]);
    if ((level == 5) && (band == 0)) begin
      return 15;
    end
    if ((level < 1) || (level > 5) || (band == 0)) begin
      return -1;
    end
    return 3 * (level - 1) + band - 1;
  endfunction

  task automatic load_case(input string path);
    int fd;
    int code;
    int count;
    logic [63:0] word;
    int values [10];
    l1_entry_t l1_entry;
    lx_entry_t lx_entry;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    for (int i = 0; i < 10; i++) begin
      code = $fscanf(fd, "%d", values[i]);
    end
    beats       = values[0];
    height      = values[1];
    idle_pct    = values[4];
    stall_pct   = values[5];
    ready_pct   = values[6];
    reset_after = values[7];
    realistic   = values[8];
    lx_rate     = values[9];
    cfg_beats     <= 10'(values[0]);
    cfg_last_line <= 32'(values[1] - 1);
    cfg_epsilon   <= 16'(values[2]);
    cfg_mag_shift <= 4'(values[3]);
    for (int k = 0; k < 16; k++) begin
      code = $fscanf(fd, "%h", word);
      cfg_logw[16 * k +: 16] <= word[15:0];
    end
    for (int k = 0; k < 32; k++) begin
      code = $fscanf(fd, "%h", word);
      cfg_pwl[32 * k +: 32] <= word[31:0];
    end
    l1_list.delete();
    code = $fscanf(fd, "%d", count);
    for (int i = 0; i < count; i++) begin
      code = $fscanf(fd, "%d %d %d %d %d %h", l1_entry.cycle, l1_entry.band, l1_entry.row,
                     l1_entry.beat, l1_entry.last, l1_entry.data);
      l1_list.push_back(l1_entry);
    end
    lx_list.delete();
    code = $fscanf(fd, "%d", count);
    for (int i = 0; i < count; i++) begin
      code = $fscanf(fd, "%d %h %d %h", lx_entry.cycle, lx_entry.user, lx_entry.last,
                     lx_entry.data);
      lx_list.push_back(lx_entry);
    end
    expected_total = 0;
    for (int b = 0; b < 16; b++) begin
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
  // Beat sources
  // =========================================================================

  // Both behave as gated engines: they advance only in cycles with run high
  // and a tile active. With realistic timing, each entry leaves in the gated
  // cycle that the cycle models give it. With random timing, both sources
  // keep the engines' order within a level, because the unit counts the rows
  // of a level's subbands together. The level-1 source never sends two beats
  // of one subband back to back, and the levels 2 to 5 source picks a level
  // in proportion to its beats left.
  //
  // At two lanes the random level-1 source spends two credits a beat and
  // earns one a cycle, up to l1_credit_limit, so it averages at most one
  // beat every two cycles with short bursts. The levels 2 to 5 source then
  // leaves lx_spacing cycles free after every beat.
  int   gated_cycle;
  int   l1_next;
  int   lx_next;
  int   lx_level_left [2:5];
  int   lx_level_pos  [2:5];
  int   lx_successor  [];
  int   last_band;
  int   warmup;
  int   l1_credit;
  int   l1_credit_limit;
  int   lx_spacing;
  int   lx_wait;
  int   l1_sent;
  int   lx_sent;
  int   beats_sent;
  logic source_enable;

  assign source_enable = run_tb && tile_active;
  assign beats_sent = l1_sent + lx_sent;

  // Each levels 2 to 5 entry links to the next entry of its level
  task automatic prepare_sources();
    int level_end [2:5];
    lx_successor = new[lx_list.size()];
    for (int level = 2; level <= 5; level++) begin
      lx_level_pos[level]  = lx_list.size();
      lx_level_left[level] = 0;
      level_end[level]     = -1;
    end
    foreach (lx_list[i]) begin
      int level;
      level = int'(lx_list[i].user[15:13]);
      lx_successor[i] = lx_list.size();
      if (level_end[level] < 0) begin
        lx_level_pos[level] = i;
      end else begin
        lx_successor[level_end[level]] = i;
      end
      level_end[level] = i;
      lx_level_left[level]++;
    end
    gated_cycle = 0;
    l1_next     = 0;
    lx_next     = 0;
    l1_sent     = 0;
    lx_sent     = 0;
    last_band   = 0;
  endtask

  always @(posedge clk) begin
    int pick;
    int total;
    int credit;
    if (rst) begin
      d1_valid  <= 1'b0;
      lx_push   <= 1'b0;
      last_band <= 0;
      l1_credit <= 0;
      lx_wait   <= 0;
    end else if (source_enable) begin
      gated_cycle <= gated_cycle + 1;
      if (warmup > 0) begin
        warmup <= warmup - 1;
      end
      credit = (l1_credit < l1_credit_limit) ? l1_credit + 1 : l1_credit;

      // Level-1 beats
      pick = -1;
      if (realistic != 0) begin
        if ((l1_next < l1_list.size()) && (l1_list[l1_next].cycle <= gated_cycle)) begin
          pick = l1_next;
          l1_next <= l1_next + 1;
        end
      end else if ((warmup == 0) && ($urandom_range(99) >= idle_pct)
                   && ((LANES == 4) || (credit >= 2))) begin
        if ((l1_next < l1_list.size()) && (l1_list[l1_next].band != last_band)) begin
          pick = l1_next;
          l1_next <= l1_next + 1;
        end
      end
      if (pick >= 0) begin
        d1_valid    <= 1'b1;
        d1_band     <= 2'(l1_list[pick].band);
        d1_beat     <= 8'(l1_list[pick].beat);
        d1_row_last <= l1_list[pick].last;
        d1_data     <= l1_list[pick].data;
        last_band   <= l1_list[pick].band;
        l1_sent     <= l1_sent + 1;
        if (realistic == 0) begin
          credit = credit - 2;
        end
      end else begin
        d1_valid  <= 1'b0;
        d1_data   <= 'x;
        last_band <= 0;
      end

      // Levels 2 to 5 beats
      pick = -1;
      if (realistic != 0) begin
        if ((lx_next < lx_list.size()) && (lx_list[lx_next].cycle <= gated_cycle)) begin
          pick = lx_next;
          lx_next <= lx_next + 1;
        end
      end else if ((warmup == 0) && ($urandom_range(99) < lx_rate)
                   && ((LANES == 4) || (lx_wait == 0))) begin
        total = 0;
        for (int level = 2; level <= 5; level++) begin
          total += lx_level_left[level];
        end
        if (total > 0) begin
          total = $urandom_range(total - 1);
          for (int level = 2; level <= 5; level++) begin
            if ((pick < 0) && (total < lx_level_left[level])) begin
              pick = lx_level_pos[level];
              lx_level_pos[level]  <= lx_successor[pick];
              lx_level_left[level] <= lx_level_left[level] - 1;
            end
            total -= lx_level_left[level];
          end
        end
      end
      if (pick >= 0) begin
        lx_push <= 1'b1;
        lx_user <= lx_list[pick].user;
        lx_last <= lx_list[pick].last;
        lx_data <= lx_list[pick].data;
        lx_sent <= lx_sent + 1;
      end else begin
        lx_push <= 1'b0;
        lx_data <= 'x;
      end
      lx_wait   <= (pick >= 0) ? lx_spacing : ((lx_wait > 0) ? lx_wait - 1 : 0);
      l1_credit <= credit;
    end
  end

  // =========================================================================
  // Scale checker
  // =========================================================================

  int   received;
  int   pushed;
  int   op_peak;
  int   event_peak;
  int   tile_op_peak;
  int   tile_event_peak;
  int   beat_peak;
  logic reset_seen;

  // Level-1 beats waiting for the two lanes
  int beat_count;

  if (LANES == 2) begin : g_beat_count
    assign beat_count = int'(u_mask.g_l1_two.beat_count);
  end else begin : g_beat_count
    assign beat_count = 0;
  end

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
        band = index_of(cbs_tdata);
        if ((band < 0) || (taken[band] >= expected[band].size())) begin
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
    if (!rst && tile_active && (beat_count > beat_peak)) begin
      beat_peak <= beat_count;
    end
    if (!rst && tile_active && (int'(u_mask.u_op_queue.count) > tile_op_peak)) begin
      tile_op_peak <= int'(u_mask.u_op_queue.count);
    end
    if (!rst && tile_active && (int'(u_mask.u_event_queue.count) > tile_event_peak)) begin
      tile_event_peak <= int'(u_mask.u_event_queue.count);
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
    int total;
    load_case(path);
    prepare_sources();
    for (int b = 0; b < 16; b++) begin
      taken[b] <= 0;
    end
    total    = l1_list.size() + lx_list.size();
    received <= 0;
    pushed   <= 0;
    tile_op_peak    <= 0;
    tile_event_peak <= 0;
    warmup   <= 6 + $urandom_range(20);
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
    while (!((beats_sent == total) && (received == expected_total) && mask_done
             && cbs_empty && !cbs_tvalid)) begin
      @(negedge clk);
      timeout++;
      if (timeout > 200 * (total + 200)) begin
        $display("ERROR tile %0d: time-out, %0d of %0d beats, %0d of %0d scales", tiles,
                 beats_sent, total, received, expected_total);
        errors++;
        break;
      end
    end
    tile_active <= 1'b0;
    repeat ($urandom_range(1, 6)) @(negedge clk);
    $display("tile %0d: %s %0d x %0d, %0d scales checked in %0d cycles, queue peaks %0d %0d%s",
             tiles, path, 4 * beats, height, received, timeout, tile_op_peak, tile_event_peak,
             (realistic != 0) ? ", realistic timing" : "");
    op_peak    = (tile_op_peak > op_peak) ? tile_op_peak : op_peak;
    event_peak = (tile_event_peak > event_peak) ? tile_event_peak : event_peak;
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
    op_peak     = 0;
    event_peak  = 0;
    beat_peak   = 0;
    realistic   = 0;
    lx_rate     = 0;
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
    if (!$value$plusargs("l1_credit=%d", l1_credit_limit)) begin
      l1_credit_limit = 5;
    end
    if (!$value$plusargs("lx_spacing=%d", lx_spacing)) begin
      lx_spacing = 1;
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
    $display("lanes %0d, peak occupancy: level-1 beat queue %0d, word queue %0d, event queue %0d",
             LANES, beat_peak, op_peak, event_peak);
    if ((errors == 0) && (checked > 0)) begin
      $display("PASS %0d tiles, %0d scales checked", tiles, checked);
      $finish;
    end else begin
      $fatal(1, "FAIL %0d errors, %0d scales checked", errors, checked);
    end
  end

endmodule
