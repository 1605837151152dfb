// ===========================================================================
// dwtm.sv : wavelet transform and masking block, top level
// ===========================================================================

module dwtm #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic [63:0] in_tdata,
  input  logic        in_tuser,
  input  logic        in_tlast,
  input  logic        in_tvalid,
  output logic        in_tready,

  output logic [63:0] l1_tdata,
  output logic [15:0] l1_tuser,
  output logic        l1_tlast,
  output logic        l1_tvalid,
  input  logic        l1_tready,

  output logic [31:0] lx_tdata,
  output logic [15:0] lx_tuser,
  output logic        lx_tlast,
  output logic        lx_tvalid,
  input  logic        lx_tready,

  output logic [31:0] cbs_tdata,
  output logic        cbs_tlast,
  output logic        cbs_tvalid,
  input  logic        cbs_tready
);

  // ===========================================================================
  // Sizing check
  // ===========================================================================

  // A four-sample beat splits into two or four lanes, not three
  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $error("dwtm: LANES = %0d is not built; use 2 or 4", LANES);
  end

  // ===========================================================================
  // Reset
  // ===========================================================================

  logic rst_sync_n;
  logic port_clear;
  logic rst;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  // Handshakes clear at the first edge after rst_n falls, the control
  // registers one edge later.
  assign port_clear = !rst_sync_n;

  always_ff @(posedge clk) begin
    rst <= port_clear;
  end

  // Scan is inserted in the layout
  assign scan_out = '0;

  // ===========================================================================
  // Stall and idle
  // ===========================================================================

  logic l1_space;
  logic lx_space;
  logic cbs_space;
  logic l1_empty;
  logic lx_empty;
  logic cbs_empty;
  logic l1_done;
  logic lx_done;
  logic mask_done;
  logic run_next;
  logic block_idle;

  assign run_next = l1_space & lx_space & cbs_space;
  assign block_idle = l1_done & lx_done & mask_done & l1_empty & lx_empty & cbs_empty;

  // ===========================================================================
  // Ingress and configuration
  // ===========================================================================

  logic          config_write;
  logic [7:0]    config_addr;
  logic [31:0]   config_data;
  logic          config_load;
  logic          tile_start;
  logic          tile_active;
  logic          beat_valid;
  logic [10*LANES-1:0]            beat_samples;
  logic [$clog2(2048 / LANES)-1:0] beat_index;
  logic [31:0]   beat_line;

  logic [9:0]    cfg_beats;
  logic [31:0]   cfg_last_line;
  logic          cfg_signed;
  logic [15:0]   cfg_epsilon;
  logic [3:0]    cfg_mag_shift;
  logic [255:0]  cfg_logw;
  logic [1023:0] cfg_pwl;

  logic ingress_tready;

  ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk           (clk),
    .rst           (rst),
    .port_clear    (port_clear),
    .run_next      (run_next),
    .block_idle    (block_idle),
    .in_tdata      (in_tdata),
    .in_tuser      (in_tuser),
    .in_tvalid     (in_tvalid),
    .in_tready     (ingress_tready),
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

  // The ready register clears only at the next edge, so rst_n also gates
  // the port directly. A source then never completes a transfer at an edge
  // at which rst_n is low.
  assign in_tready = ingress_tready && rst_n;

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

  // ===========================================================================
  // Level-1 engines
  // ===========================================================================

  logic        row_valid;
  logic        row_high;
  logic        row_first;
  logic        row_second;
  logic        row_last;
  logic [16*LANES-1:0] row_data;

  logic        ll1_valid;
  logic [8*LANES-1:0]  ll1_data;
  logic        ll1_row_last;

  logic        d1_valid;
  logic [1:0]  d1_band;
  logic [63:0] d1_data;
  logic [5:0]  d1_row;
  logic [7:0]  d1_beat;
  logic        d1_row_last;

  l1_vert #(
    .LANES (LANES)
  ) u_l1_vert (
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

  l1_horz #(
    .LANES (LANES)
  ) u_l1_horz (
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

  // ===========================================================================
  // Shared engine, levels 2 to 5
  // ===========================================================================

  logic        lx_busy;
  logic [3:0]  row_kind;
  logic        row_top2;
  logic        row_top4;
  logic        row_out;
  logic [2:0]  row_row;
  logic [1:0]  row_buffer;
  logic        job_start;
  logic        job_periodic;
  logic [1:0]  job_level;
  logic [3:0]  job_kind;
  logic        job_top2;
  logic        job_top4;
  logic        job_out;
  logic        job_input;
  logic        job_release;
  logic [2:0]  job_row;
  logic [8:0]  job_last_pair;
  logic        job_odd;
  logic [1:0]  job_read_buffer;
  logic [1:0]  job_write_buffer;

  logic        ll_done;
  logic [1:0]  ll_done_level;
  logic        release_valid;
  logic [1:0]  release_buffer;
  logic        vert_idle;
  logic        horz_idle;

  logic        v_valid;
  logic        v_high;
  logic [15:0] v_even;
  logic [15:0] v_odd;
  logic        v_full;
  logic        v_first;
  logic        v_last;
  logic        v_high_last;
  logic [1:0]  v_level;
  logic [2:0]  v_row;
  logic [1:0]  v_buffer;

  logic        ll_valid;
  logic [15:0] ll_value;
  logic [8:0]  ll_index;
  logic        ll_last;
  logic [1:0]  ll_level;
  logic [1:0]  ll_buffer;

  logic        lx_beat_valid;
  logic [31:0] lx_beat_data;
  logic [15:0] lx_beat_user;
  logic        lx_beat_last;
  logic        lx_beat_push;

  lx_sched #(
    .LANES (LANES)
  ) u_lx_sched (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .run_next         (run_next),
    .tile_start       (tile_start),
    .tile_active      (tile_active),
    .cfg_beats        (cfg_beats),
    .cfg_last_line    (cfg_last_line),
    .ll1_valid        (ll1_valid),
    .ll1_row_last     (ll1_row_last),
    .ll_done          (ll_done),
    .ll_done_level    (ll_done_level),
    .release_valid    (release_valid),
    .release_buffer   (release_buffer),
    .vert_idle        (vert_idle),
    .horz_idle        (horz_idle),
    .lx_busy          (lx_busy),
    .lx_done          (lx_done),
    .row_kind         (row_kind),
    .row_top2         (row_top2),
    .row_top4         (row_top4),
    .row_out          (row_out),
    .row_row          (row_row),
    .row_buffer       (row_buffer),
    .job_start        (job_start),
    .job_periodic     (job_periodic),
    .job_level        (job_level),
    .job_kind         (job_kind),
    .job_top2         (job_top2),
    .job_top4         (job_top4),
    .job_out          (job_out),
    .job_input        (job_input),
    .job_release      (job_release),
    .job_row          (job_row),
    .job_last_pair    (job_last_pair),
    .job_odd          (job_odd),
    .job_read_buffer  (job_read_buffer),
    .job_write_buffer (job_write_buffer)
  );

  lx_vert #(
    .LANES (LANES)
  ) u_lx_vert (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .run_next         (run_next),
    .tile_active      (tile_active),
    .lx_busy          (lx_busy),
    .cfg_beats        (cfg_beats),
    .ll1_valid        (ll1_valid),
    .ll1_data         (ll1_data),
    .ll1_row_last     (ll1_row_last),
    .row_kind         (row_kind),
    .row_top2         (row_top2),
    .row_top4         (row_top4),
    .row_out          (row_out),
    .row_row          (row_row),
    .row_buffer       (row_buffer),
    .job_start        (job_start),
    .job_periodic     (job_periodic),
    .job_level        (job_level),
    .job_kind         (job_kind),
    .job_top2         (job_top2),
    .job_top4         (job_top4),
    .job_out          (job_out),
    .job_input        (job_input),
    .job_release      (job_release),
    .job_row          (job_row),
    .job_last_pair    (job_last_pair),
    .job_odd          (job_odd),
    .job_read_buffer  (job_read_buffer),
    .job_write_buffer (job_write_buffer),
    .ll_valid         (ll_valid),
    .ll_value         (ll_value),
    .ll_index         (ll_index),
    .ll_last          (ll_last),
    .ll_level         (ll_level),
    .ll_buffer        (ll_buffer),
    .v_valid          (v_valid),
    .v_high           (v_high),
    .v_even           (v_even),
    .v_odd            (v_odd),
    .v_full           (v_full),
    .v_first          (v_first),
    .v_last           (v_last),
    .v_high_last      (v_high_last),
    .v_level          (v_level),
    .v_row            (v_row),
    .v_buffer         (v_buffer),
    .ll_done          (ll_done),
    .ll_done_level    (ll_done_level),
    .release_valid    (release_valid),
    .release_buffer   (release_buffer),
    .vert_idle        (vert_idle)
  );

  lx_horz #(
    .LANES (LANES)
  ) u_lx_horz (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .run_next     (run_next),
    .tile_active  (tile_active),
    .lx_busy      (lx_busy),
    .v_valid      (v_valid),
    .v_high       (v_high),
    .v_even       (v_even),
    .v_odd        (v_odd),
    .v_full       (v_full),
    .v_first      (v_first),
    .v_last       (v_last),
    .v_high_last  (v_high_last),
    .v_level      (v_level),
    .v_row        (v_row),
    .v_buffer     (v_buffer),
    .ll_valid     (ll_valid),
    .ll_value     (ll_value),
    .ll_index     (ll_index),
    .ll_last      (ll_last),
    .ll_level     (ll_level),
    .ll_buffer    (ll_buffer),
    .beat_valid   (lx_beat_valid),
    .beat_data    (lx_beat_data),
    .beat_user    (lx_beat_user),
    .beat_last    (lx_beat_last),
    .horz_idle    (horz_idle)
  );

  egress_lx u_egress_lx (
    .clk        (clk),
    .rst        (rst),
    .port_clear (port_clear),
    .run_next   (run_next),
    .beat_valid (lx_beat_valid),
    .beat_data  (lx_beat_data),
    .beat_user  (lx_beat_user),
    .beat_last  (lx_beat_last),
    .lx_tdata   (lx_tdata),
    .lx_tuser   (lx_tuser),
    .lx_tlast   (lx_tlast),
    .lx_tvalid  (lx_tvalid),
    .lx_tready  (lx_tready),
    .lx_space   (lx_space),
    .lx_empty   (lx_empty),
    .beat_push  (lx_beat_push)
  );

  // ===========================================================================
  // Masking
  // ===========================================================================

  logic        mask_valid;
  logic [2:0]  mask_level;
  logic [1:0]  mask_band;
  logic [5:0]  mask_cb_row;
  logic [4:0]  mask_cb_col;
  logic [15:0] mask_scale;
  logic        mask_last;

  // The levels 2 to 5 beats are taken where they enter u_egress_lx, with the
  // egress's own push strobe, so that each beat counts exactly once.
  mask #(
    .LANES (LANES)
  ) u_mask (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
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
    .lx_push       (lx_beat_push),
    .lx_data       (lx_beat_data),
    .lx_user       (lx_beat_user),
    .lx_last       (lx_beat_last),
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

endmodule
