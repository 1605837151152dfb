// ===========================================================================
// dwtm_reset_fall_tb.sv : input handshake at reset falls in the window
// ===========================================================================

`timescale 1ps/1ps

module dwtm_reset_fall_tb #(
  parameter int LANES = 2
);

  // =========================================================================
  // Limits
  // =========================================================================

  localparam int PERIOD_PS      = 680;
  localparam int RESET_CYCLES   = 10;
  localparam int READY_CYCLES   = 6;
  localparam int SETTLE_CYCLES  = 300;
  localparam int IDLE_LIMIT     = 5000;
  localparam int CYCLE_LIMIT    = 200000;
  localparam int ERROR_LIMIT    = 30;

  localparam int TILE_BEATS     = 16;
  localparam int TILE_HEIGHT    = 32;
  localparam int CONFIG_BEATS   = 2;
  localparam int SESSION_BEATS  = CONFIG_BEATS + TILE_BEATS * TILE_HEIGHT;

  // Falls after an edge, in ps, across the assertion window
  localparam int OFFSET_COUNT   = 3;
  localparam int OFFSETS [OFFSET_COUNT] = '{120, 200, 290};

  // Data beats of the tile taken before a fall is placed
  localparam int POINT_COUNT    = 4;
  localparam int POINTS [POINT_COUNT] = '{70, 201, 334, 467};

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
  dwtm #(
    .LANES (LANES)
  ) dut (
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

  // =========================================================================
  // State
  // =========================================================================

  longint cycle;
  int     errors;
  int     position;
  int     idle_cycles;
  int     reset_edges;
  int     release_edges;
  int     ready_edges_max;
  int     falls;
  int     falls_with_output;
  int     input_taken;
  int     l1_taken;
  int     lx_taken;
  int     cbs_taken;
  bit     tile_done;

  // The fall under test, and the outputs just after its edge n
  bit          fall_armed;
  longint      fall_edge;
  longint      fall_delay;
  int          fall_point;
  logic [2:0]  valid_after_edge;
  logic [80:0] l1_after_edge;
  logic [48:0] lx_after_edge;
  logic [32:0] cbs_after_edge;

  // =========================================================================
  // Reporting
  // =========================================================================

  task automatic finish_run();
    $display("%0d cycles, %0d falls, %0d of them with an output beat taken at edge n+1",
             cycle, falls, falls_with_output);
    $display("in_tready high at edge %0d after a release, at the latest", ready_edges_max);
    if (errors == 0) begin
      $display("RESET FALL PASS");
    end else begin
      $display("%0d errors", errors);
      $display("RESET FALL FAIL");
    end
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  // =========================================================================
  // Expected beats of one tile
  // =========================================================================

  function automatic int ceil_div(int a, int b);
    return (a + b - 1) / b;
  endfunction

  // Subband sizes as in dwtm Interface, sections 5 to 7, band 0 LL to 3 HH
  task automatic tile_counts(int width, int height, output int l1, output int lx, output int cbs);
    int columns [4];
    int rows    [4];
    int per_beat;

    l1  = 0;
    lx  = 0;
    cbs = 0;
    for (int level = 1; level <= 5; level++) begin
      columns = '{(width + 1) / 2, width / 2, (width + 1) / 2, width / 2};
      rows    = '{(height + 1) / 2, (height + 1) / 2, height / 2, height / 2};
      per_beat = (level == 1) ? 4 : 2;
      for (int band = (level == 5) ? 0 : 1; band < 4; band++) begin
        if (level == 1) begin
          l1 += rows[band] * ceil_div(columns[band], per_beat);
        end else begin
          lx += rows[band] * ceil_div(columns[band], per_beat);
        end
        cbs += ceil_div(columns[band], 32) * ceil_div(rows[band], 32);
      end
      width  = columns[0];
      height = rows[0];
    end
  endtask

  // =========================================================================
  // Source
  // =========================================================================

  // Register writes for BEATS and HEIGHT, then the samples as a ramp
  function automatic logic [65:0] session_beat(int index);
    int          beat;
    logic [63:0] data;

    if (index == 0) begin
      return {1'b0, 1'b1, 24'd0, 8'h00, 32'(TILE_BEATS)};
    end
    if (index == 1) begin
      return {1'b0, 1'b1, 24'd0, 8'h01, 32'(TILE_HEIGHT)};
    end
    beat = index - CONFIG_BEATS;
    data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      data[16 * lane +: 16] = 16'((beat * 4 + lane) * 53 % 1024);
    end
    return {beat % TILE_BEATS == TILE_BEATS - 1, 1'b0, data};
  endfunction

  // A beat is offered in every cycle, in reset too
  always @(negedge clk) begin
    if (position < SESSION_BEATS) begin
      in_tvalid = 1'b1;
      {in_tlast, in_tuser, in_tdata} = session_beat(position);
    end else begin
      in_tvalid = 1'b0;
      in_tuser  = 1'b0;
      in_tlast  = 1'b0;
      in_tdata  = '0;
    end
  end

  // =========================================================================
  // Monitor
  // =========================================================================

  always @(posedge clk) begin
    bit in_take;
    bit l1_take;
    bit lx_take;
    bit cbs_take;

    cycle++;
    in_take  = in_tvalid && in_tready !== 1'b0;
    l1_take  = l1_tvalid && l1_tready;
    lx_take  = lx_tvalid && lx_tready;
    cbs_take = cbs_tvalid && cbs_tready;

    if (cycle > longint'(CYCLE_LIMIT)) begin
      fail($sformatf("watchdog: run exceeds %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
    if (position < SESSION_BEATS && rst_n && !in_take) begin
      idle_cycles++;
      if (idle_cycles > IDLE_LIMIT) begin
        fail($sformatf("watchdog: no input beat taken for %0d cycles", IDLE_LIMIT));
        finish_run();
      end
    end else begin
      idle_cycles = 0;
    end

    if (!rst_n) begin
      reset_edges++;
      release_edges = 0;
      if (in_take) begin
        fail($sformatf("input beat %0d transferred at reset edge %0d: in_tvalid %b in_tready %b",
                       position, reset_edges, in_tvalid, in_tready));
      end

      // Edge n+1: outputs still as they left edge n, so a beat taken is whole
      if (reset_edges == 1 && fall_armed) begin
        $display("fall %0d ps after edge %0d, tile beat %0d: at edge n+1 in_tvalid %b in_tready %b, taken l1 %b lx %b cbs %b",
                 fall_delay, fall_edge, fall_point, in_tvalid, in_tready, l1_take, lx_take, cbs_take);
        if (cycle != fall_edge + 1) begin
          fail($sformatf("first reset edge %0d is not edge n+1 = %0d", cycle, fall_edge + 1));
        end
        if ({l1_tvalid, lx_tvalid, cbs_tvalid} !== valid_after_edge
            || (l1_tvalid && {l1_tlast, l1_tuser, l1_tdata} !== l1_after_edge)
            || (lx_tvalid && {lx_tlast, lx_tuser, lx_tdata} !== lx_after_edge)
            || (cbs_tvalid && {cbs_tlast, cbs_tdata} !== cbs_after_edge)) begin
          fail($sformatf("an output changed between edge n and n+1: tvalid %b, after edge n %b",
                         {l1_tvalid, lx_tvalid, cbs_tvalid}, valid_after_edge));
        end
        if (l1_take || lx_take || cbs_take) begin
          falls_with_output++;
        end
        fall_armed = 1'b0;
      end else if (reset_edges > 1 && (l1_tvalid || lx_tvalid || cbs_tvalid)) begin
        fail($sformatf("reset edge %0d: l1_tvalid %b lx_tvalid %b cbs_tvalid %b",
                       reset_edges, l1_tvalid, lx_tvalid, cbs_tvalid));
      end
    end else begin
      // in_tready within the specification's limit after the release
      if (reset_edges > 0) begin
        reset_edges   = 0;
        release_edges = 1;
      end
      if (release_edges > 0) begin
        if (in_tready) begin
          ready_edges_max = (release_edges > ready_edges_max) ? release_edges : ready_edges_max;
          release_edges = 0;
        end else if (release_edges > READY_CYCLES) begin
          fail($sformatf("in_tready still low %0d cycles after the release", release_edges));
          release_edges = 0;
        end else begin
          release_edges++;
        end
      end
      if (in_take) begin
        input_taken++;
      end
      if (l1_take) begin
        l1_taken++;
      end
      if (lx_take) begin
        lx_taken++;
      end
      if (cbs_take) begin
        cbs_taken++;
        if (cbs_tlast) begin
          tile_done = 1'b1;
        end
      end
    end

    // The source counts what it sees taken, in reset too
    if (in_take) begin
      position++;
    end
  end

  // The ready register must already be clear when rst_n rises
  always @(posedge rst_n) begin
    if (dut.ingress_tready !== 1'b0) begin
      fail($sformatf("ingress_tready is %b at the rise of rst_n", dut.ingress_tready));
    end
  end

  // =========================================================================
  // Falls
  // =========================================================================

  // Drops rst_n offset ps after an edge n after which in_tready is high
  task automatic fall_after_ready(int offset, int point);
    time edge_time;

    forever begin
      @(posedge clk);
      edge_time = $time;
      #1;
      if (rst_n && in_tvalid && in_tready) begin
        break;
      end
    end
    fall_edge        = cycle;
    fall_point       = point;
    valid_after_edge = {l1_tvalid, lx_tvalid, cbs_tvalid};
    l1_after_edge    = {l1_tlast, l1_tuser, l1_tdata};
    lx_after_edge    = {lx_tlast, lx_tuser, lx_tdata};
    cbs_after_edge   = {cbs_tlast, cbs_tdata};
    fall_armed       = 1'b1;
    #(offset - 1);
    rst_n      = 1'b0;
    fall_delay = longint'($time - edge_time);
    falls++;
    if (fall_delay != longint'(offset)) begin
      fail($sformatf("rst_n fell %0d ps after edge n, not %0d ps", fall_delay, offset));
    end
  endtask

  // Holds the reset, then releases it between edges and restarts the source
  task automatic hold_and_release();
    repeat (RESET_CYCLES) @(posedge clk);
    #200;
    rst_n       = 1'b1;
    position    = 0;
    input_taken = 0;
    l1_taken    = 0;
    lx_taken    = 0;
    cbs_taken   = 0;
    tile_done   = 1'b0;
  endtask

  // =========================================================================
  // Clock and run
  // =========================================================================

  initial begin : clock_source
    clk = 1'b0;
    forever begin
      #(PERIOD_PS / 2);
      clk = ~clk;
    end
  end

  initial begin : run
    int l1_expected;
    int lx_expected;
    int cbs_expected;

    cycle             = 0;
    errors            = 0;
    position          = 0;
    idle_cycles       = 0;
    reset_edges       = 0;
    release_edges     = 0;
    ready_edges_max   = 0;
    falls             = 0;
    falls_with_output = 0;
    input_taken       = 0;
    l1_taken          = 0;
    lx_taken          = 0;
    cbs_taken         = 0;
    tile_done         = 1'b0;
    fall_armed        = 1'b0;

    scan_en    = 1'b0;
    scan_in    = '0;
    l1_tready  = 1'b1;
    lx_tready  = 1'b1;
    cbs_tready = 1'b1;
    rst_n      = 1'b1;

    // The block's own assertions judge only states reached from a reset
    $assertoff(0, dut);
    #100;
    rst_n = 1'b0;
    hold_and_release();
    $asserton(0, dut);

    tile_counts(4 * TILE_BEATS, TILE_HEIGHT, l1_expected, lx_expected, cbs_expected);
    $display("tile %0d x %0d at %0d lanes: %0d l1 beats, %0d lx beats, %0d scales",
             4 * TILE_BEATS, TILE_HEIGHT, LANES, l1_expected, lx_expected, cbs_expected);

    // Falls in mid-tile, one tile each
    for (int p = 0; p < POINT_COUNT; p++) begin
      for (int o = 0; o < OFFSET_COUNT; o++) begin
        wait (position >= CONFIG_BEATS + POINTS[p]);
        fall_after_ready(OFFSETS[o], position - CONFIG_BEATS);
        hold_and_release();
      end
    end

    // A whole tile after the last release
    wait (position >= SESSION_BEATS && tile_done);
    repeat (SETTLE_CYCLES) @(posedge clk);
    if (input_taken != SESSION_BEATS || l1_taken != l1_expected || lx_taken != lx_expected
        || cbs_taken != cbs_expected) begin
      fail($sformatf("last tile: %0d input, %0d l1, %0d lx beats and %0d scales taken, expected %0d, %0d, %0d and %0d",
                     input_taken, l1_taken, lx_taken, cbs_taken, SESSION_BEATS, l1_expected, lx_expected,
                     cbs_expected));
    end else begin
      $display("last tile: %0d input beats, %0d l1 beats, %0d lx beats and %0d scales, as expected",
               input_taken, l1_taken, lx_taken, cbs_taken);
    end
    if (falls != POINT_COUNT * OFFSET_COUNT) begin
      fail($sformatf("%0d falls placed, %0d planned", falls, POINT_COUNT * OFFSET_COUNT));
    end
    finish_run();
  end

endmodule
