// ===========================================================================
// tb_lx.sv : levels 2 to 5 engine and egress testbench
// ===========================================================================

module tb_lx #(
  parameter int LANES = 4
);

  // =========================================================================
  // Schedule constants
  // =========================================================================

  localparam int KIND_LOAD = 0;
  localparam int KIND_P    = 1;
  localparam int KIND_PD1  = 2;
  localparam int KIND_EVEN = 3;
  localparam int KIND_COPY = 4;
  localparam int KIND_FQ   = 5;
  localparam int KIND_FD   = 6;
  localparam int KIND_FS   = 7;
  localparam int KIND_FM   = 8;
  localparam int KIND_FT   = 9;
  localparam int KIND_FL   = 10;

  // Cycles from the issue cycle I of a pair; at two lanes, steps of two
  // cycles, with the even column at the lane in the second cycle of step
  // I + 1 and the odd column in the first cycle of step I + 2
  localparam int ROW_ISSUE     = 1;
  localparam int READ_ACCESS   = 1;
  localparam int LANE_IN       = (LANES == 4) ? 2 : 1;
  localparam int WRITE_REQUEST = (LANES == 4) ? 9 : 5;
  localparam int ANNOUNCE      = 3;
  localparam int LL_WORD_READY = 2;
  localparam int PERIOD        = 10;
  localparam int PERIOD_PAIRS  = 8;

  localparam int SLOT_BASE     = 224;
  localparam int SLOT_WORDS    = 64;
  localparam int MERGE_DEPTH   = 8;
  localparam int EGRESS_DEPTH  = 8;
  localparam int ERROR_LIMIT   = 12;

  // Accesses that the schedule asks of a line
  localparam int NEED_READ      = 0;
  localparam int NEED_LOAD_READ = 1;
  localparam int NEED_WRITE     = 2;
  localparam int NEED_X_READ    = 3;

  // =========================================================================
  // Clock and ports
  // =========================================================================

  logic clk = 1'b0;

  always #5 clk = !clk;

  logic        rst;
  logic        port_clear;
  logic        run_next;
  logic        tile_start;
  logic        tile_active;
  logic        scan_en;
  logic [9:0]  cfg_beats;
  logic [31:0] cfg_last_line;
  logic        ll1_valid;
  logic [31:0] ll1_data;
  logic        ll1_row_last;
  logic [15:0] ll1_value;

  logic        lx_busy;
  logic        lx_done;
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
  logic        beat_valid;
  logic [31:0] beat_data;
  logic [15:0] beat_user;
  logic        beat_last;
  logic        beat_push;
  logic [31:0] lx_tdata;
  logic [15:0] lx_tuser;
  logic        lx_tlast;
  logic        lx_tvalid;
  logic        lx_tready;
  logic        lx_space;
  logic        lx_empty;

  lx_sched #(.LANES(LANES)) u_lx_sched (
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

  lx_vert #(.LANES(LANES)) u_lx_vert (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .run_next         (run_next),
    .tile_active      (tile_active),
    .lx_busy          (lx_busy),
    .cfg_beats        (cfg_beats),
    .ll1_valid        (ll1_valid),
    .ll1_data         ((8 * LANES)'((LANES == 4) ? ll1_data : 32'(ll1_value))),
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

  lx_horz #(.LANES(LANES)) u_lx_horz (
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
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_user    (beat_user),
    .beat_last    (beat_last),
    .horz_idle    (horz_idle)
  );

  egress_lx u_egress_lx (
    .clk        (clk),
    .rst        (rst),
    .port_clear (port_clear),
    .run_next   (run_next),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_user  (beat_user),
    .beat_last  (beat_last),
    .lx_tdata   (lx_tdata),
    .lx_tuser   (lx_tuser),
    .lx_tlast   (lx_tlast),
    .lx_tvalid  (lx_tvalid),
    .lx_tready  (lx_tready),
    .lx_space   (lx_space),
    .lx_empty   (lx_empty),
    .beat_push  (beat_push)
  );

  // =========================================================================
  // Probes into the units
  // =========================================================================

  // Lane inputs and write-back (lx_lane ports), macro inputs, row pipe output
  wire         lane_valid    = u_lx_vert.u_lx_lane.in_valid;
  wire [3:0]   lane_kind     = u_lx_vert.u_lx_lane.in_kind;
  wire         lane_top2     = u_lx_vert.u_lx_lane.in_top2;
  wire         lane_top4     = u_lx_vert.u_lx_lane.in_top4;
  wire         lane_out      = u_lx_vert.u_lx_lane.in_out;
  wire         lane_full     = u_lx_vert.u_lx_lane.in_full;
  wire [31:0]  lane_x        = 32'(u_lx_vert.u_lx_lane.in_x);
  wire         lane_wb_valid = u_lx_vert.u_lx_lane.wb_valid;
  wire [127:0] lane_wb_word  = u_lx_vert.u_lx_lane.wb_word;

  // The macros' inputs, and the access of the cycle checked: at two lanes
  // that of the step's first cycle
  wire          macro_ce    [4];
  wire          macro_we    [4];
  wire [7:0]    macro_addr  [4];
  wire [127:0]  macro_wdata [4];
  logic         port_ce     [4];
  logic         port_we     [4];
  logic [7:0]   port_addr   [4];
  logic [127:0] port_wdata  [4];

  assign macro_ce[0]  = u_lx_vert.u_lx_line0.ce;
  assign macro_we[0] = u_lx_vert.u_lx_line0.we;
  assign macro_addr[0] = u_lx_vert.u_lx_line0.addr;
  assign macro_wdata[0] = u_lx_vert.u_lx_line0.wdata;
  assign macro_ce[1]  = u_lx_vert.u_lx_line1.ce;
  assign macro_we[1] = u_lx_vert.u_lx_line1.we;
  assign macro_addr[1] = u_lx_vert.u_lx_line1.addr;
  assign macro_wdata[1] = u_lx_vert.u_lx_line1.wdata;
  assign macro_ce[2]  = u_lx_vert.u_lx_line2.ce;
  assign macro_we[2] = u_lx_vert.u_lx_line2.we;
  assign macro_addr[2] = u_lx_vert.u_lx_line2.addr;
  assign macro_wdata[2] = u_lx_vert.u_lx_line2.wdata;
  assign macro_ce[3]  = u_lx_vert.u_lx_line3.ce;
  assign macro_we[3] = u_lx_vert.u_lx_line3.we;
  assign macro_addr[3] = u_lx_vert.u_lx_line3.addr;
  assign macro_wdata[3] = u_lx_vert.u_lx_line3.wdata;

  // Row pipe output, tag {high, high_last, level, row, buffer}
  wire         pipe_valid = u_lx_horz.u_pipe.out_valid;
  wire         pipe_full  = u_lx_horz.u_pipe.out_full;
  wire         pipe_first = u_lx_horz.u_pipe.out_first;
  wire         pipe_last  = u_lx_horz.u_pipe.out_last;
  wire [8:0]   pipe_tag   = u_lx_horz.u_pipe.out_tag;

  // The beat register, offered to the egress in one cycle of its step
  wire         beat_taken = u_lx_horz.beat_ready;

  // =========================================================================
  // Case data
  // =========================================================================

  typedef struct packed {
    logic [31:0] tdata;
    logic [15:0] tuser;
    logic        tlast;
  } beat_t;

  string       case_name;
  int          inputs;
  int          beats;
  int          height;
  int          ll1_rows;
  int          arrival [];
  logic [31:0] pairs [];
  beat_t       expected [16][$];
  int          received;
  int          errors;
  int          tile_number;

  // Geometry of the tile, index = level
  int columns [6];
  int level_pairs [6];
  int level_rows [6];
  int slot_span;
  int buffer_count;

  // Cycle numbering: cycle 0 is the first engine cycle after the edge that
  // takes tile_start; only cycles in which the engine's clock runs count.
  // At two lanes a cycle of the checks is a step: the step's accesses come
  // in its first cycle, and the units advance at the end of its second.
  // tick counts the cycles themselves, phase is 1 in a step's second cycle.
  int         cycle;
  int         tick;
  bit         counting;
  logic       tb_run;
  logic       tb_rst;
  logic       phase;
  wire        live = (tb_run && (tile_active || lx_busy)) || tb_rst;
  wire        step_end = (LANES == 4) || phase;

  // =========================================================================
  // Reporting
  // =========================================================================

  task automatic fail(input string check, input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR %s: %s: cycle %0d: %s", check, case_name, cycle, message);
    end
  endtask

  // =========================================================================
  // Pass sequence of a column
  // =========================================================================

  typedef struct {
    int kind;
    int m;
    int row;
  } pass_t;

  function automatic pass_t column_pass(input int rows, input int index);
    pass_t p;
    int    flush;
    p.row = -1;
    if (rows == 1) begin
      p.kind = KIND_COPY;
      p.m    = 0;
      p.row  = 0;
    end else if (index < rows) begin
      p.row = index;
      if (index == 0) begin
        p.kind = KIND_LOAD;
        p.m    = 0;
      end else if (index % 2 == 1) begin
        p.kind = (index == rows - 1) ? KIND_PD1 : KIND_P;
        p.m    = (index - 1) / 2;
      end else begin
        p.kind = KIND_EVEN;
        p.m    = index / 2;
      end
    end else begin
      flush = index - rows;
      if (rows % 2 == 0) begin
        p.m    = rows / 2 + ((flush >= 2) ? 1 : 0);
        p.kind = (flush == 0) ? KIND_FD : (flush == 1) ? KIND_FS : (flush == 2) ? KIND_FM : KIND_FT;
      end else begin
        p.m    = (rows - 1) / 2 + ((flush == 3) ? 2 : (flush >= 1) ? 1 : 0);
        p.kind = (flush == 0) ? KIND_FQ : (flush == 1) ? KIND_FM : (flush == 2) ? KIND_FT : KIND_FL;
      end
    end
    return p;
  endfunction

  function automatic int pass_count(input int rows);
    return (rows == 1) ? 1 : rows + 4;
  endfunction

  function automatic bit low_shape(input int kind);
    return kind == KIND_LOAD || kind == KIND_EVEN || kind == KIND_FD || kind == KIND_FM ||
           kind == KIND_FL;
  endfunction

  function automatic bit emits(input pass_t p);
    return p.kind == KIND_COPY || p.m >= 2;
  endfunction

  // A low row of levels 2 to 4 goes to the slot
  function automatic bit emits_ll(input int level, input pass_t p);
    return level < 5 && emits(p) && (p.kind == KIND_COPY || low_shape(p.kind));
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_LOAD: return "load";
      KIND_P:    return "P";
      KIND_PD1:  return "P+d1";
      KIND_EVEN: return "even";
      KIND_COPY: return "copy";
      KIND_FQ:   return "Fq";
      KIND_FD:   return "Fd";
      KIND_FS:   return "Fs";
      KIND_FM:   return "Fm";
      KIND_FT:   return "Ft";
      KIND_FL:   return "Fl";
      default:   return $sformatf("kind%0d", kind);
    endcase
  endfunction

  // =========================================================================
  // Expected engine activity
  // =========================================================================

  typedef struct {
    int          level;
    int          index;
    int          pair;
    int          kind;
    bit          top2;
    bit          top4;
    bit          out;
    bit          full;
    bit          row_pair;
    int          arrival;
    bit          check_x;
    bit          check_odd;
    logic [31:0] x;
  } lane_t;

  typedef struct {
    int           what;
    int           address;
    bit           defer;
    int           level;
    int           index;
    int           pair;
    logic [127:0] data;
    int           slot_word;
    int           ll_key;
    int           ll_word;
  } access_t;

  typedef struct {
    int  line;
    int  address;
    bit  defer;
    int  level;
    int  index;
    int  pair;
  } writeback_t;

  typedef struct {
    int           ready;
    int           slot_word;
    logic [127:0] data;
    int           values;
    int           ll_key;
    int           ll_word;
  } ll_word_t;

  typedef struct {
    int start;
    int level;
    int row;
    bit reader;
    int input_key;
  } low_pass_t;

  lane_t      lane_need [int];
  access_t    port_need [longint][$];
  writeback_t wb_need [int];
  ll_word_t   ll_queue [2][$];
  low_pass_t  low_passes [$];

  // Column state: pass that wrote each word and write-backs in flight
  int         state_tile  [1024];
  int         state_level [1024];
  int         state_index [1024];
  int         pending     [1024];

  // Slot words: the LL word each holds until its reader takes it
  bit         slot_unread [SLOT_WORDS];
  int         slot_key    [SLOT_WORDS];
  int         slot_word   [SLOT_WORDS];

  // LL rows of the tile by key level * 4096 + row
  logic [15:0] ll_values [int][$];
  int          ll_first  [int];
  int          ll_rows_out [6];
  int          ll_key_now;
  int          ll_word_values;

  // Pass state of every level
  int         next_pass [6];
  int         row_now;
  int         pair_now;

  // Merge queue and egress FIFO occupancy
  int         merge_count;
  int         merge_pushes;
  int         egress_held;

  int         passes_seen;

  // Totals over the run
  int         seen_pairs;
  int         seen_ll1;
  int         seen_reads;
  int         seen_writes;
  int         seen_deferred;
  int         seen_x_reads;
  int         seen_ll_writes;
  int         merge_peak;
  int         egress_peak;
  int         gclk_edges;
  int         live_edges;
  bit         trace_passes;

  function automatic longint need_key(input int at, input int line);
    return longint'(at) * 4 + longint'(line);
  endfunction

  function automatic int state_line(input int level, input int pair);
    return (level == 2) ? pair % 2 : 2 + pair % 2;
  endfunction

  function automatic int state_address(input int level, input int pair);
    case (level)
      2:       return pair / 2;
      3:       return pair / 2;
      4:       return 128 + pair / 2;
      default: return 192 + pair / 2;
    endcase
  endfunction

  task automatic need_access(input int at, input int line, input access_t access);
    port_need[need_key(at, line)].push_back(access);
  endtask

  task automatic need_lane(input int at, input lane_t pair);
    if (lane_need.exists(at)) begin
      fail("lane", $sformatf("L%0d %s pair %0d and L%0d %s pair %0d both issue in cycle %0d",
                             lane_need[at].level, kind_name(lane_need[at].kind), lane_need[at].pair,
                             pair.level, kind_name(pair.kind), pair.pair, at - LANE_IN));
      return;
    end
    lane_need[at] = pair;
  endtask

  // One pair of a pass issued in cycle issue
  task automatic predict_pair(input int issue, input int level, input int index, input pass_t p,
                              input int pair, input bit row_pair, input int arrival,
                              input logic [31:0] x, input bit check_x, input bit check_odd);
    lane_t      lane;
    access_t    access;
    writeback_t wb;
    int         line;

    lane.level     = level;
    lane.index     = index;
    lane.pair      = pair;
    lane.kind      = p.kind;
    lane.top2      = (p.m == 1);
    lane.top4      = (p.m == 2) && low_shape(p.kind);
    lane.out       = emits(p);
    lane.full      = !(columns[level] % 2 == 1 && pair == level_pairs[level] - 1);
    lane.row_pair  = row_pair;
    lane.arrival   = arrival;
    lane.check_x   = check_x;
    lane.check_odd = check_odd;
    lane.x         = x;
    need_lane(issue + LANE_IN, lane);

    if (p.kind == KIND_COPY) begin
      return;
    end
    line           = state_line(level, pair);
    access         = '{default: 0};
    access.what    = (p.kind == KIND_LOAD) ? NEED_LOAD_READ : NEED_READ;
    access.address = state_address(level, pair);
    access.level   = level;
    access.index   = index;
    access.pair    = pair;
    need_access(issue + READ_ACCESS, line, access);

    wb.line    = line;
    wb.address = access.address;
    wb.defer   = row_pair;
    wb.level   = level;
    wb.index   = index;
    wb.pair    = pair;
    if (wb_need.exists(issue + WRITE_REQUEST)) begin
      fail("lane", $sformatf("two write-backs due in cycle %0d", issue + WRITE_REQUEST));
    end
    wb_need[issue + WRITE_REQUEST] = wb;
  endtask

  task automatic add_low_pass(input int start, input int level, input pass_t p, input bit reader,
                              input int input_key);
    low_pass_t entry;
    int        at;
    entry.start     = start;
    entry.level     = level;
    entry.row       = (p.kind == KIND_COPY) ? 0 : p.m - 2;
    entry.reader    = reader;
    entry.input_key = input_key;
    at = low_passes.size();
    while (at > 0 && low_passes[at - 1].start > start) begin
      at--;
    end
    low_passes.insert(at, entry);
  endtask

  task automatic trace_pass(input int start, input int level, input int kind);
    passes_seen++;
    if (trace_passes) begin
      $display("trace %s %0d %0d %0d", case_name, start, level, kind);
    end
  endtask

  // LL1 pair of row r, pair p, in cycle c: issued in c + 1
  task automatic ll1_pair(input int c, input logic [31:0] data);
    pass_t p;
    p = column_pass(level_rows[2], row_now);
    if (pair_now == 0) begin
      if (next_pass[2] != row_now) begin
        fail("sequence", $sformatf("LL1 row %0d arrives with level 2 at pass %0d", row_now, next_pass[2]));
      end
      next_pass[2] = row_now + 1;
      trace_pass(c + ROW_ISSUE, 2, p.kind);
      if (emits_ll(2, p)) begin
        add_low_pass(c + ROW_ISSUE, 2, p, 1'b0, -1);
      end
    end
    predict_pair(c + ROW_ISSUE, 2, row_now, p, pair_now, 1'b1, c, data, 1'b1, 1'b1);
    if (pair_now == beats - 1) begin
      pair_now = 0;
      row_now++;
    end else begin
      pair_now++;
    end
  endtask

  // Free job announced in cycle c, first pair in c + 3
  task automatic free_job(input int c);
    int    level;
    int    start;
    int    n;
    int    index;
    int    issue;
    int    input_key;
    int    words;
    int    first;
    int    slot;
    int    line;
    bit    reader;
    bit    periodic;
    pass_t p;
    access_t access;
    logic [31:0] x;
    bit    odd_value;

    level = int'(job_level) + 2;
    start = c + ANNOUNCE;
    index = next_pass[level];
    if (index >= pass_count(level_rows[level]) || (level == 2 && index < level_rows[2])) begin
      fail("sequence", $sformatf("L%0d job announced with no pass left to run (pass %0d)", level, index));
      return;
    end
    p = column_pass(level_rows[level], index);
    if (int'(job_kind) != p.kind) begin
      fail("sequence", $sformatf("L%0d pass %0d is %s, the job announced is %s", level, index,
                                 kind_name(p.kind), kind_name(int'(job_kind))));
    end
    next_pass[level] = index + 1;
    trace_pass(start, level, int'(job_kind));

    // Readers and the level 3 and 4 passes that write LL issue in periods
    n      = level_pairs[level];
    reader = (level >= 3) && (p.row >= 0);
    periodic   = reader || (level >= 3 && level <= 4 && emits_ll(level, p));

    input_key = -1;
    first     = 0;
    if (reader) begin
      input_key = (level - 1) * 4096 + p.row;
      if (!ll_first.exists(input_key) || ll_values[input_key].size() != columns[level]) begin
        fail("slot_read", $sformatf("L%0d %s of row %0d starts before LL%0d row %0d is complete",
                                    level, kind_name(p.kind), p.row, level - 1, p.row));
        reader = 1'b0;
      end else begin
        first = ll_first[input_key];
      end
    end
    if (emits_ll(level, p)) begin
      add_low_pass(start, level, p, reader, input_key);
    end

    for (int q = 0; q < n; q++) begin
      issue = periodic ? start + PERIOD * (q / PERIOD_PAIRS) + q % PERIOD_PAIRS : start + q;
      x = '0;
      odd_value = 1'b0;
      if (reader) begin
        x[15:0] = ll_values[input_key][2 * q];
        if (2 * q + 1 < columns[level]) begin
          x[31:16]  = ll_values[input_key][2 * q + 1];
          odd_value = 1'b1;
        end
      end
      predict_pair(issue, level, index, p, q, 1'b0, -1, x, reader, odd_value);
    end

    // x words: period k takes words 2k and 2k + 1, line 2 in the cycle
    // before the period and line 3 in its first cycle
    if (reader) begin
      words = (columns[level] + 7) / 8;
      for (int w = 0; w < words; w++) begin
        slot = first + w;
        line = 2 + slot % 2;
        access           = '{default: 0};
        access.what      = NEED_X_READ;
        access.address   = SLOT_BASE + slot / 2;
        access.level     = level;
        access.index     = index;
        access.slot_word = slot;
        access.ll_key    = input_key;
        access.ll_word   = w;
        need_access(start + PERIOD * (w / 2) - ((line == 2) ? 1 : 0), line, access);
      end
    end
  endtask

  // =========================================================================
  // Checks of one engine cycle
  // =========================================================================

  task automatic check_lane(input int c);
    lane_t want;
    if (!lane_need.exists(c)) begin
      if (lane_valid) begin
        fail("lane", $sformatf("pair of kind %s at the lane with none issued", kind_name(int'(lane_kind))));
      end
      return;
    end
    want = lane_need[c];
    lane_need.delete(c);
    if (want.row_pair && (!lane_valid || int'(lane_kind) != want.kind ||
                          (want.check_x && !x_matches(want)))) begin
      fail("ll1_taken", $sformatf("LL1 row %0d pair %0d of cycle %0d (%08x) not issued in cycle %0d: lane valid %0b kind %0d x %08x",
                                  want.index, want.pair, want.arrival, want.x, want.arrival + ROW_ISSUE,
                                  lane_valid, lane_kind, lane_x));
      return;
    end
    if (!lane_valid || int'(lane_kind) != want.kind || lane_top2 !== want.top2 ||
        lane_top4 !== want.top4 || lane_out !== want.out || lane_full !== want.full) begin
      fail("lane", $sformatf("L%0d %s pass %0d pair %0d: lane valid %0b kind %0d top2 %0b top4 %0b out %0b full %0b, expected kind %0d top2 %0b top4 %0b out %0b full %0b",
                             want.level, kind_name(want.kind), want.index, want.pair, lane_valid,
                             lane_kind, lane_top2, lane_top4, lane_out, lane_full, want.kind,
                             want.top2, want.top4, want.out, want.full));
      return;
    end
    seen_pairs++;
    seen_ll1 += int'(want.row_pair);
    if (want.check_x && (lane_x[15:0] !== want.x[15:0] ||
                         (LANES == 4 && want.check_odd && lane_x[31:16] !== want.x[31:16]))) begin
      fail("slot_read", $sformatf("L%0d %s pass %0d pair %0d: x %08x, expected %08x from the slot",
                                  want.level, kind_name(want.kind), want.index, want.pair, lane_x, want.x));
    end
    column_want  = want;
    column_valid = (LANES == 2);
  endtask

  function automatic bit x_matches(input lane_t want);
    return (LANES == 4) ? (lane_x === want.x) : (lane_x[15:0] === want.x[15:0]);
  endfunction

  // Two lanes: the odd column of the pair checked at the end of the step
  // before, in the first cycle of this step
  lane_t column_want;
  bit    column_valid;

  task automatic check_column();
    lane_t want;
    if (!column_valid) begin
      if (lane_valid) begin
        fail("lane", "odd column at the lane with no pair issued");
      end
      return;
    end
    want = column_want;
    column_valid = 1'b0;
    if (!lane_valid || int'(lane_kind) != want.kind || lane_top2 !== want.top2 ||
        lane_top4 !== want.top4 || lane_out !== want.out || lane_full !== want.full) begin
      fail("lane", $sformatf("L%0d %s pass %0d pair %0d: odd column valid %0b kind %0d, expected kind %0d",
                             want.level, kind_name(want.kind), want.index, want.pair, lane_valid,
                             lane_kind, want.kind));
      return;
    end
    if (want.check_x && want.check_odd && lane_x[15:0] !== want.x[31:16]) begin
      fail(want.row_pair ? "ll1_taken" : "slot_read",
           $sformatf("L%0d %s pass %0d pair %0d: odd column x %04x, expected %04x",
                     want.level, kind_name(want.kind), want.index, want.pair, lane_x[15:0], want.x[31:16]));
    end
  endtask

  // Two lanes: a macro is accessed in the first cycle of a step only
  task automatic check_second_cycle();
    for (int line = 0; line < 4; line++) begin
      if (macro_ce[line]) begin
        fail("sram_port", $sformatf("line %0d accessed in the second cycle of a step", line));
      end
    end
  endtask

  task automatic check_writeback(input int c);
    writeback_t wb;
    access_t    access;
    if (!wb_need.exists(c)) begin
      if (lane_wb_valid) begin
        fail("lane", "write-back word from the lane with none due");
      end
      return;
    end
    wb = wb_need[c];
    wb_need.delete(c);
    if (!lane_wb_valid) begin
      fail("lane", $sformatf("L%0d pass %0d pair %0d: no write-back word in cycle I + 9",
                             wb.level, wb.index, wb.pair));
      return;
    end
    access         = '{default: 0};
    access.what    = NEED_WRITE;
    access.address = wb.address;
    access.defer   = wb.defer;
    access.level   = wb.level;
    access.index   = wb.index;
    access.pair    = wb.pair;
    access.data    = lane_wb_word;
    need_access(c + 1, wb.line, access);
  endtask

  // LL values of levels 2 to 4 gather into slot words
  task automatic check_ll(input int c);
    low_pass_t pass;
    ll_word_t  word;
    int        key;
    int        index;
    int        slot;
    if (!ll_valid) begin
      return;
    end
    index = int'(ll_index);
    if (index == 0) begin
      if (low_passes.size() == 0) begin
        fail("ll_write", "LL row from no low-row pass");
        return;
      end
      pass = low_passes.pop_front();
      if (int'(ll_level) + 2 != pass.level) begin
        fail("ll_write", $sformatf("LL row of level %0d, expected level %0d", int'(ll_level) + 2, pass.level));
      end
      key = pass.level * 4096 + pass.row;
      ll_key_now = key;
      ll_values[key] = {};
      if (int'(ll_buffer) >= buffer_count) begin
        fail("ll_write", $sformatf("LL%0d row %0d in buffer %0d of %0d", pass.level, pass.row,
                                   ll_buffer, buffer_count));
      end
      if (pass.reader && int'(ll_buffer) * slot_span != ll_first[pass.input_key]) begin
        fail("ll_write", $sformatf("LL%0d row %0d in buffer %0d, not in place over its input",
                                   pass.level, pass.row, ll_buffer));
      end
      ll_first[key] = int'(ll_buffer) * slot_span;
      ll_rows_out[pass.level]++;
      ll_word_values = 0;
    end
    key = ll_key_now;
    if (index != ll_values[key].size()) begin
      fail("ll_write", $sformatf("LL value %0d of a row, expected %0d", index, ll_values[key].size()));
      return;
    end
    ll_values[key].push_back(ll_value);
    ll_word_values++;
    if (index % 8 == 7 || ll_last) begin
      slot = ll_first[key] + index / 8;
      word.ready     = c + LL_WORD_READY;
      word.slot_word = slot;
      word.values    = ll_word_values;
      word.ll_key    = key;
      word.ll_word   = index / 8;
      word.data      = '0;
      for (int v = 0; v < ll_word_values; v++) begin
        word.data[16 * v +: 16] = ll_values[key][8 * (index / 8) + v];
      end
      ll_queue[slot % 2].push_back(word);
      ll_word_values = 0;
    end
    if (ll_last && ll_values[key].size() != columns[key / 4096 + 1]) begin
      fail("ll_write", $sformatf("LL%0d row %0d ends after %0d values, expected %0d", key / 4096,
                                 key % 4096, ll_values[key].size(), columns[key / 4096 + 1]));
    end
  endtask

  function automatic string access_text(input int line, input access_t access);
    case (access.what)
      NEED_READ:      return $sformatf("state read of L%0d pass %0d pair %0d at word %0d",
                                       access.level, access.index, access.pair, access.address);
      NEED_LOAD_READ: return $sformatf("load read of L%0d pair %0d at word %0d", access.level,
                                       access.pair, access.address);
      NEED_WRITE:     return $sformatf("write-back of L%0d pass %0d pair %0d at word %0d",
                                       access.level, access.index, access.pair, access.address);
      default:        return $sformatf("x read of slot word %0d for L%0d pass %0d", access.slot_word,
                                       access.level, access.index);
    endcase
  endfunction

  function automatic bit port_matches(input int line, input access_t access);
    if (!port_ce[line] || int'(port_addr[line]) != access.address) begin
      return 1'b0;
    end
    if (access.what == NEED_WRITE) begin
      return port_we[line] && port_wdata[line] === access.data;
    end
    return !port_we[line];
  endfunction

  // A state read: the word must hold the previous pass of its column, with
  // no write-back of it still to come
  task automatic state_read(input int line, input access_t access);
    int slot;
    slot = line * 256 + access.address;
    if (access.what == NEED_READ) begin
      if (pending[slot] != 0) begin
        fail("pending_write", $sformatf("line %0d word %0d read for L%0d pass %0d pair %0d while its write-back is pending",
                                        line, access.address, access.level, access.index, access.pair));
      end else if (state_tile[slot] != tile_number || state_level[slot] != access.level ||
                   state_index[slot] != access.index - 1) begin
        fail("pending_write", $sformatf("line %0d word %0d read for L%0d pass %0d pair %0d holds tile %0d L%0d pass %0d",
                                        line, access.address, access.level, access.index, access.pair,
                                        state_tile[slot], state_level[slot], state_index[slot]));
      end
    end
    pending[slot]++;
    seen_reads += int'(access.what == NEED_READ);
  endtask

  task automatic state_write(input int line, input access_t access);
    int slot;
    slot = line * 256 + access.address;
    if (pending[slot] == 0) begin
      fail("pending_write", $sformatf("line %0d word %0d written with no read before it", line, access.address));
    end else begin
      pending[slot]--;
    end
    seen_writes++;
    state_tile[slot]  = tile_number;
    state_level[slot] = access.level;
    state_index[slot] = access.index;
  endtask

  task automatic slot_read(input int line, input access_t access);
    int slot;
    slot = access.slot_word;
    if (!slot_unread[slot] || slot_key[slot] != access.ll_key || slot_word[slot] != access.ll_word) begin
      fail("slot_read", $sformatf("x read of slot word %0d for LL%0d row %0d word %0d finds %s LL%0d row %0d word %0d",
                                  slot, access.ll_key / 4096, access.ll_key % 4096, access.ll_word,
                                  slot_unread[slot] ? "unread" : "read", slot_key[slot] / 4096,
                                  slot_key[slot] % 4096, slot_word[slot]));
    end
    slot_unread[slot] = 1'b0;
    seen_x_reads++;
  endtask

  task automatic ll_write(input int line, input ll_word_t word);
    logic [127:0] mask;
    int           slot;
    slot = word.slot_word;
    mask = '0;
    for (int v = 0; v < word.values; v++) begin
      mask[16 * v +: 16] = 16'hFFFF;
    end
    if ((port_wdata[line] & mask) !== word.data) begin
      fail("ll_write", $sformatf("slot word %0d written with %h, expected %h", slot,
                                 port_wdata[line] & mask, word.data));
    end
    if (slot_unread[slot]) begin
      fail("slot_overwrite", $sformatf("slot word %0d (LL%0d row %0d word %0d) overwritten by LL%0d row %0d word %0d before its read",
                                       slot, slot_key[slot] / 4096, slot_key[slot] % 4096, slot_word[slot],
                                       word.ll_key / 4096, word.ll_key % 4096, word.ll_word));
    end
    seen_ll_writes++;
    slot_unread[slot] = 1'b1;
    slot_key[slot]    = word.ll_key;
    slot_word[slot]   = word.ll_word;
  endtask

  // Every access that the schedule asks of a line in this cycle, against
  // the access at the macro
  task automatic check_line(input int c, input int line);
    access_t  needs [$];
    access_t  moved;
    ll_word_t head;
    bit       claimed;
    longint   key;
    string    seen;

    key = need_key(c, line);
    if (port_need.exists(key)) begin
      needs = port_need[key];
      port_need.delete(key);
    end

    // A level-2 row write-back that meets a read waits one cycle
    for (int i = needs.size() - 1; i >= 0 && needs.size() > 1; i--) begin
      if (needs[i].what == NEED_WRITE && needs[i].defer) begin
        moved = needs[i];
        moved.defer = 1'b0;
        need_access(c + 1, line, moved);
        needs.delete(i);
        seen_deferred++;
      end
    end
    if (needs.size() > 1) begin
      fail("sram_port", $sformatf("line %0d needs %0d accesses: %s and %s", line, needs.size(),
                                  access_text(line, needs[0]), access_text(line, needs[1])));
    end

    claimed = 1'b0;
    if (needs.size() > 0) begin
      if (port_matches(line, needs[0])) begin
        claimed = 1'b1;
        case (needs[0].what)
          NEED_READ, NEED_LOAD_READ: state_read(line, needs[0]);
          NEED_WRITE:                state_write(line, needs[0]);
          default:                   slot_read(line, needs[0]);
        endcase
      end else begin
        fail("sram_port", $sformatf("line %0d: %s not done at the macro (ce %0b we %0b word %0d)", line,
                                    access_text(line, needs[0]), port_ce[line], port_we[line],
                                    port_addr[line]));
      end
    end

    // LL words take the cycles that the schedule leaves free, in order
    if (line >= 2 && ll_queue[line - 2].size() > 0) begin
      head = ll_queue[line - 2][0];
      if (!claimed && head.ready <= c && port_ce[line] && port_we[line] &&
          int'(port_addr[line]) == SLOT_BASE + head.slot_word / 2) begin
        ll_write(line, head);
        void'(ll_queue[line - 2].pop_front());
        claimed = 1'b1;
      end else if (!claimed && head.ready <= c && !port_ce[line] && needs.size() == 0) begin
        fail("ll_write", $sformatf("line %0d free, LL%0d row %0d word %0d waits since cycle %0d", line,
                                   head.ll_key / 4096, head.ll_key % 4096, head.ll_word, head.ready));
      end
    end
    if (port_ce[line] && !claimed) begin
      seen = "read";
      if (port_we[line]) begin
        seen = "write";
      end
      fail("sram_port", $sformatf("line %0d: %s of word %0d that the schedule does not ask for", line,
                                  seen, port_addr[line]));
    end
  endtask

  // Beats into the merge queue from the row pipe output: a lone beat at a
  // row end, else one for every two coefficients of a band
  int pipe_index;

  task automatic check_merge();
    int  index;
    bit  high_row;
    bit  level5;
    int  pushes;
    merge_count += merge_pushes - int'(beat_taken);
    merge_peak = (merge_count > merge_peak) ? merge_count : merge_peak;
    if (merge_count > MERGE_DEPTH || merge_count < 0) begin
      fail("merge_depth", $sformatf("merge queue holds %0d beats", merge_count));
      merge_count = (merge_count < 0) ? 0 : merge_count;
    end
    pushes = 0;
    if (pipe_valid) begin
      index    = pipe_first ? 0 : pipe_index;
      high_row = pipe_tag[8];
      level5   = (pipe_tag[6:5] == 2'd3);
      if ((high_row || level5) && (index % 2 == 1 || pipe_last)) begin
        pushes++;
      end
      if (pipe_full && (index % 2 == 1 || pipe_tag[7])) begin
        pushes++;
      end
      pipe_index = index + 1;
    end
    merge_pushes = pushes;
  endtask

  // =========================================================================
  // Engine cycle monitor
  // =========================================================================

  always @(posedge clk) begin
    tb_run <= run_next;
    tb_rst <= rst;
    if (tb_rst) begin
      phase <= 1'b0;
    end else if (live) begin
      phase <= !phase;
    end
  end

  // Two lanes: LL1 values into pairs. A pair whose odd value comes in the
  // first cycle of a step belongs to that step, else to the next.
  bit          value_odd;
  bit          pair_pending;
  int          pair_due;
  logic [15:0] even_hold;
  logic [31:0] pair_data;

  task automatic ll1_value_in();
    if (step_end && pair_pending && pair_due == cycle) begin
      ll1_pair(cycle, pair_data);
      pair_pending = 1'b0;
    end
    if (ll1_valid) begin
      if (!value_odd) begin
        even_hold = ll1_value;
        value_odd = 1'b1;
      end else begin
        if (pair_pending) begin
          fail("ll1_taken", "an LL1 pair comes before the step of the one before");
        end
        pair_data    = {ll1_value, even_hold};
        pair_due     = phase ? cycle + 1 : cycle;
        pair_pending = 1'b1;
        value_odd    = 1'b0;
      end
    end
  endtask

  always @(posedge u_lx_vert.gclk) begin
    if (counting && !tb_rst) begin
      gclk_edges++;
    end
  end

  always @(posedge clk) begin
    if (counting && live && !tb_rst) begin
      if (LANES == 4 || !phase) begin
        for (int line = 0; line < 4; line++) begin
          port_ce[line]    = macro_ce[line];
          port_we[line]    = macro_we[line];
          port_addr[line]  = macro_addr[line];
          port_wdata[line] = macro_wdata[line];
        end
      end
      if (LANES == 2) begin
        ll1_value_in();
        if (phase) begin
          check_second_cycle();
        end else begin
          check_column();
        end
      end
      tick++;
      if (step_end) begin
        live_edges++;
        if (LANES == 4 && ll1_valid) begin
          ll1_pair(cycle, ll1_data);
        end
        if (job_start) begin
          free_job(cycle);
        end
        check_lane(cycle);
        check_writeback(cycle);
        check_ll(cycle);
        for (int line = 0; line < 4; line++) begin
          check_line(cycle, line);
        end
        check_merge();
        cycle++;
      end
    end
  end

  // Egress FIFO: beats pushed and not yet taken, less the port register
  always @(posedge clk) begin
    if (rst || port_clear) begin
      egress_held <= 0;
    end else begin
      if (egress_held - int'(lx_tvalid) > EGRESS_DEPTH) begin
        fail("egress_depth", $sformatf("egress FIFO holds %0d beats", egress_held - int'(lx_tvalid)));
      end
      egress_held <= egress_held + int'(beat_push) - int'(lx_tvalid && lx_tready);
      if (egress_held - int'(lx_tvalid) > egress_peak) begin
        egress_peak <= egress_held - int'(lx_tvalid);
      end
    end
  end

  // =========================================================================
  // Stimulus
  // =========================================================================

  // Run stalls stand for the other egress FIFOs, lx_tready for the receiver
  bit   stall_mode;
  bit   tready_mode;
  bit   chain;
  bit   stress;
  int   stall_left;
  int   tready_left;
  logic stall_free;
  int   feed;

  assign run_next = lx_space && stall_free;

  always @(negedge clk) begin
    if (stall_left > 0) begin
      stall_left--;
      stall_free = 1'b0;
    end else if (stall_mode && ($urandom_range(0, 99) < 3)) begin
      stall_left = $urandom_range(0, 24);
      stall_free = 1'b0;
    end else begin
      stall_free = 1'b1;
    end
    if (tready_left > 0) begin
      tready_left--;
      lx_tready = 1'b0;
    end else if (tready_mode && ($urandom_range(0, 999) < 2)) begin
      tready_left = $urandom_range(50, 400);
      lx_tready   = 1'b0;
    end else begin
      lx_tready = tready_mode ? ($urandom_range(0, 99) < 60) : 1'b1;
    end

    // LL1 pair (two lanes: value) of the cycle that ends at the next edge,
    // held while stalled
    if (counting && feed < ll1_rows * inputs && arrival[feed] == ((LANES == 4) ? cycle : tick)) begin
      ll1_valid    = 1'b1;
      ll1_data     = pairs[feed];
      ll1_value    = pairs[feed][15:0];
      ll1_row_last = (feed % inputs == inputs - 1);
    end else begin
      ll1_valid    = 1'b0;
      ll1_row_last = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (counting && live && !tb_rst && ll1_valid) begin
      feed <= feed + 1;
    end
  end

  // Beats against the head of their subband's expected stream
  always @(posedge clk) begin
    if (lx_tvalid && lx_tready && !rst) begin
      int    key;
      beat_t want;
      key = (int'(lx_tuser[15:13]) - 2) * 4 + int'(lx_tuser[12:11]);
      received++;
      if (key < 0 || key > 15 || expected[key].size() == 0) begin
        fail("beat", $sformatf("unexpected beat tuser %04x tdata %08x", lx_tuser, lx_tdata));
      end else begin
        want = expected[key].pop_front();
        if (want != {lx_tdata, lx_tuser, lx_tlast}) begin
          fail("beat", $sformatf("level %0d band %0d: got %08x %04x %0d, expected %08x %04x %0d",
                                 key / 4 + 2, key % 4, lx_tdata, lx_tuser, lx_tlast,
                                 want.tdata, want.tuser, want.tlast));
        end
      end
    end
  end

  // =========================================================================
  // Cases
  // =========================================================================

  task automatic load_case(input string name, output int count);
    int          file;
    int          key;
    int          tlast;
    string       line;
    string       label;
    logic [31:0] tdata;
    logic [15:0] tuser;

    file = $fopen({name, ".in"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s.in", name);
    end
    void'($fgets(line, file));
    void'($fscanf(file, "%d %d %d %s", beats, height, ll1_rows, label));
    inputs  = beats * 4 / LANES;
    arrival = new[ll1_rows * inputs];
    pairs   = new[ll1_rows * inputs];
    for (int i = 0; i < ll1_rows * inputs; i++) begin
      void'($fscanf(file, "%d %h", arrival[i], pairs[i]));
    end
    $fclose(file);

    file = $fopen({name, ".exp"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s.exp", name);
    end
    void'($fgets(line, file));
    count = 0;
    for (int k = 0; k < 16; k++) begin
      expected[k].delete();
    end
    while ($fscanf(file, "%d %h %h %d", key, tdata, tuser, tlast) == 4) begin
      expected[key].push_back({tdata, tuser, 1'(tlast)});
      count++;
    end
    $fclose(file);
  endtask

  task automatic clear_tile();
    columns[2] = 2 * beats;
    columns[3] = beats;
    columns[4] = (columns[3] + 1) / 2;
    columns[5] = (columns[4] + 1) / 2;
    level_rows[2] = (height + 1) / 2;
    for (int l = 2; l <= 5; l++) begin
      level_pairs[l] = (columns[l] + 1) / 2;
      if (l > 2) begin
        level_rows[l] = (level_rows[l - 1] + 1) / 2;
      end
      next_pass[l]   = 0;
      ll_rows_out[l] = 0;
    end
    slot_span    = (beats + 7) / 8;
    buffer_count = (SLOT_WORDS / slot_span < 4) ? SLOT_WORDS / slot_span : 4;
    row_now      = 0;
    pair_now     = 0;
    lane_need.delete();
    port_need.delete();
    wb_need.delete();
    ll_queue[0].delete();
    ll_queue[1].delete();
    low_passes.delete();
    ll_values.delete();
    ll_first.delete();
    passes_seen = 0;
    gclk_edges  = 0;
    live_edges  = 0;
  endtask

  // After a reset the macros hold nothing that a read may expect
  task automatic clear_memories();
    for (int i = 0; i < 1024; i++) begin
      state_tile[i]  = -1;
      state_level[i] = 0;
      state_index[i] = 0;
      pending[i]     = 0;
    end
    for (int i = 0; i < SLOT_WORDS; i++) begin
      slot_unread[i] = 1'b0;
      slot_key[i]    = -1;
      slot_word[i]   = 0;
    end
    merge_count  = 0;
    merge_pushes = 0;
  endtask

  // Everything that the tile asked of the engine has happened
  task automatic check_tile_end();
    int left;
    if (lane_need.size() != 0 || wb_need.size() != 0 || port_need.size() != 0) begin
      fail("end", $sformatf("%0d lane pairs, %0d write-backs and %0d accesses never seen",
                            lane_need.size(), wb_need.size(), port_need.size()));
    end
    if (ll_queue[0].size() != 0 || ll_queue[1].size() != 0 || low_passes.size() != 0) begin
      fail("end", $sformatf("%0d LL words never written, %0d LL rows never produced",
                            ll_queue[0].size() + ll_queue[1].size(), low_passes.size()));
    end
    left = 0;
    for (int i = 0; i < 1024; i++) begin
      left += pending[i];
    end
    if (left != 0) begin
      fail("end", $sformatf("%0d write-backs still pending at lx_done", left));
    end
    left = 0;
    for (int i = 0; i < SLOT_WORDS; i++) begin
      left += int'(slot_unread[i]);
    end
    if (left != 0) begin
      fail("end", $sformatf("%0d slot words never read", left));
    end
    for (int l = 2; l <= 5; l++) begin
      if (next_pass[l] != pass_count(level_rows[l])) begin
        fail("end", $sformatf("level %0d ran %0d of %0d passes", l, next_pass[l], pass_count(level_rows[l])));
      end
    end
    if (gclk_edges != live_edges) begin
      fail("end", $sformatf("%0d engine clock edges against %0d counted cycles", gclk_edges, live_edges));
    end
  endtask

  task automatic run_case(input string name, input int index, output bit passed);
    int count;
    int limit;
    int left;
    case_name = name;
    for (int i = name.len() - 1; i >= 0; i--) begin
      if (name[i] == "/") begin
        case_name = name.substr(i + 1, name.len() - 1);
        break;
      end
    end
    load_case(name, count);
    stall_mode  = stress || (index % 2 == 1);
    tready_mode = stress || (index % 3 != 0);

    // Reset, port clear one cycle ahead. With +chain only the first tile
    // follows a reset and the others follow the previous tile.
    if (index == 0 || !chain) begin
      @(negedge clk);
      port_clear  = 1'b1;
      tile_active = 1'b0;
      @(negedge clk);
      rst = 1'b1;
      repeat (6) @(negedge clk);
      port_clear = 1'b0;
      rst = 1'b0;
      clear_memories();
    end
    repeat (4) @(negedge clk);

    cfg_beats   = 10'(beats);
    cfg_last_line = 32'(height - 1);
    errors      = 0;
    received    = 0;
    feed        = 0;
    tile_number = index;
    clear_tile();

    // Tile start in an engine cycle; the next engine cycle is cycle 0. At two
    // lanes the start comes in a step's second cycle, so that the next
    // cycle opens step 0.
    if (LANES == 2) begin
      tile_active = 1'b1;
      while (!(tb_run && !tb_rst && phase)) begin
        @(negedge clk);
      end
    end
    while (!(tb_run && !tb_rst)) begin
      @(negedge clk);
    end
    tile_start  = 1'b1;
    tile_active = 1'b1;
    @(negedge clk);
    tile_start   = 1'b0;
    cycle        = 0;
    tick         = 0;
    value_odd    = 1'b0;
    pair_pending = 1'b0;
    column_valid = 1'b0;
    counting     = 1'b1;

    limit = (400000 + 80 * beats * height) * 4 / LANES;
    while (!(lx_done && lx_empty && !lx_tvalid && feed == ll1_rows * inputs) && limit > 0 &&
           errors < 100) begin
      @(negedge clk);
      limit--;
    end
    counting    = 1'b0;
    tile_active = 1'b0;
    check_tile_end();
    repeat (4) @(negedge clk);

    left = 0;
    for (int k = 0; k < 16; k++) begin
      left += expected[k].size();
    end
    if (limit == 0) begin
      fail("end", "timed out");
    end else if (errors >= 100) begin
      fail("end", "stopped after 100 errors");
    end
    passed = (errors == 0) && (left == 0) && (received == count);
    $display("%s %s: %0d of %0d beats, %0d errors, %0d missing, %0d passes, %0d cycles, stalls %0d, tready %0d",
             passed ? "PASS" : "FAIL", case_name, received, count, errors, left, passes_seen, cycle,
             stall_mode, tready_mode);
  endtask

  initial begin
    string list;
    string name;
    string label;
    int    file;
    int    count;
    int    index;
    int    pass_count;
    int    fail_count;
    bit    passed;

    rst          = 1'b1;
    port_clear   = 1'b1;
    tile_start   = 1'b0;
    tile_active  = 1'b0;
    scan_en      = 1'b0;
    cfg_beats    = 10'd16;
    cfg_last_line = 32'd0;
    ll1_valid    = 1'b0;
    ll1_data     = '0;
    ll1_value    = '0;
    ll1_row_last = 1'b0;
    phase        = 1'b0;
    tick         = 0;
    value_odd    = 1'b0;
    pair_pending = 1'b0;
    column_valid = 1'b0;
    stall_left   = 0;
    tready_left  = 0;
    stall_mode   = 1'b0;
    tready_mode  = 1'b0;
    stall_free   = 1'b1;
    lx_tready    = 1'b1;
    counting     = 1'b0;
    cycle        = 0;
    feed         = 0;
    errors       = 0;
    case_name    = "-";
    egress_held  = 0;
    pipe_index   = 0;
    seen_pairs     = 0;
    seen_ll1       = 0;
    seen_reads     = 0;
    seen_writes    = 0;
    seen_deferred  = 0;
    seen_x_reads   = 0;
    seen_ll_writes = 0;
    merge_peak     = 0;
    egress_peak    = 0;
    clear_memories();

    // Fault runs turn off the units' own assertions, so that the bench's
    // checks are seen to catch the fault.
    if ($test$plusargs("no_unit_assertions")) begin
      $assertoff;
    end
    trace_passes = $test$plusargs("trace");
    chain        = $test$plusargs("chain");
    stress       = $test$plusargs("stress");
    if (!$value$plusargs("cases=%s", list)) begin
      $fatal(1, "no +cases list");
    end
    file = $fopen(list, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", list);
    end

    index      = 0;
    pass_count = 0;
    fail_count = 0;
    while ($fscanf(file, "%s %d %s", name, count, label) == 3) begin
      run_case(name, index, passed);
      if (passed) begin
        pass_count++;
      end else begin
        fail_count++;
      end
      index++;
    end
    $fclose(file);

    $display("checked %0d lane pairs (%0d LL1 pairs), %0d state reads, %0d write-backs (%0d deferred), %0d x reads, %0d LL words",
             seen_pairs, seen_ll1, seen_reads, seen_writes, seen_deferred, seen_x_reads, seen_ll_writes);
    $display("peaks: merge queue %0d of %0d beats, egress FIFO %0d of %0d beats", merge_peak, MERGE_DEPTH,
             egress_peak, EGRESS_DEPTH);
    $display("%0d passed, %0d failed", pass_count, fail_count);
`ifdef LL1_CHECK
    $display("ll1 check: %0d rows checked against the LL1 source rules", dwtm_ll1_check_pkg::rows_checked);
    if (dwtm_ll1_check_pkg::rows_checked == 0) begin
      fail_count++;
    end
`endif
    if (fail_count != 0 || pass_count == 0) begin
      $display("BENCH FAIL");
      $fatal(1, "levels 2 to 5 engine testbench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
