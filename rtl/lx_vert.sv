// ===========================================================================
// lx_vert.sv : vertical lanes, queues and memories of levels 2-5
// ===========================================================================

module lx_vert (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               run_next,
  input  logic               tile_active,
  input  logic               lx_busy,
  input  logic               lx_phase,
  input  logic [9:0]         cfg_beats,
  input  logic               ll1_valid,
  input  logic [31:0]        ll1_data,
  input  logic               ll1_row_last,
  input  logic [1:0]         ll1_route,
  input  logic               job_start,
  input  logic [1:0]         job_level,
  input  logic [3:0]         job_kind,
  input  logic               job_top2,
  input  logic               job_top4,
  input  logic               job_out_low,
  input  logic               job_out_high,
  input  logic [2:0]         job_row,
  input  logic [10:0]        job_width,
  input  logic [1:0]         job_read_slot,
  input  logic [1:0]         job_write_slot,
  input  logic               ll_valid,
  input  logic [15:0]        ll_value,
  input  logic [8:0]         ll_index,
  input  logic               ll_last,
  input  logic [1:0]         ll_level,
  input  logic [1:0]         ll_slot,
  output logic               v_low_valid,
  output logic               v_high_valid,
  output logic signed [15:0] v_low,
  output logic signed [15:0] v_high,
  output logic               v_first,
  output logic               v_last,
  output logic               v_odd,
  output logic [8:0]         v_index,
  output logic               v_band_last,
  output logic [1:0]         v_level,
  output logic [2:0]         v_row,
  output logic [1:0]         v_slot,
  output logic               ll_written,
  output logic [1:0]         ll_written_level,
  output logic               ll_written_first,
  output logic               ll_written_last,
  output logic               ll_written_pair,
  output logic               lx_pause,
  output logic               vert_idle
);

  import dwt_constants_pkg::*;

  // Pass kinds, as issued by the scheduler
  localparam logic [3:0] KIND_LOAD     = 4'd0;
  localparam logic [3:0] KIND_P        = 4'd1;
  localparam logic [3:0] KIND_PD1      = 4'd2;
  localparam logic [3:0] KIND_EVEN     = 4'd3;
  localparam logic [3:0] KIND_EVENLAST = 4'd4;
  localparam logic [3:0] KIND_COPY     = 4'd5;
  localparam logic [3:0] KIND_FA       = 4'd6;
  localparam logic [3:0] KIND_FB       = 4'd7;
  localparam logic [3:0] KIND_F1       = 4'd8;
  localparam logic [3:0] KIND_F2       = 4'd9;

  // LL1 routes
  localparam logic [1:0] ROUTE_QUEUE = 2'd0;
  localparam logic [1:0] ROUTE_LOAD  = 2'd1;
  localparam logic [1:0] ROUTE_P     = 2'd2;
  localparam logic [1:0] ROUTE_PD1   = 2'd3;

  // Memory map
  localparam logic [7:0] LEVEL5_BASE = 8'd128;
  localparam logic [7:0] QUEUE_BASE  = 8'd192;
  localparam int         PAIR_DELAY  = 12;

  // Column state, 64 bits: U T Q A
  typedef struct packed {
    logic signed [15:0] u;
    logic signed [15:0] t;
    logic signed [15:0] q;
    logic signed [15:0] a;
  } state_t;

  // Control of one column through the main lane
  typedef struct packed {
    logic       valid;
    logic       real_column;
    logic       first;
    logic       last;
    logic       band_last;
    logic [8:0] index;
    logic       odd;
    logic [1:0] level;
    logic [2:0] row;
    logic [1:0] slot;
    logic       out_low;
    logic       out_high;
    logic       copy;
    logic       top4;
    logic       q_zero;
    logic [1:0] d1_sel;
    logic [1:0] s1_sel;
    logic [1:0] a_sel;
    logic [2:0] q_sel;
    logic [1:0] t_sel;
    logic [1:0] u_sel;
    logic       write;
    logic [1:0] sram;
    logic [7:0] address;
    logic [1:0] x_source;
    logic [2:0] x_lane;
  } ctrl_t;

  // =========================================================================
  // Half-step
  // =========================================================================

  // h(base, tap, k) = sat16(base + R(k tap)). The two overflow flags are
  // signs of sums of their own, with the bound folded into the rounding
  // constant, so that they come out of the adder trees together with the
  // sum instead of after it.
  localparam logic signed [34:0] ROUND = 35'sd8192;
  localparam logic signed [34:0] LIMIT = 35'sd536870912;

  function automatic logic signed [15:0] half_step(input logic signed [15:0] base,
                                                   input logic signed [15:0] tap,
                                                   input int                 coef);
    logic signed [34:0] total;
    logic signed [34:0] above;
    logic signed [34:0] below;
    total = (35'(base) <<< 14) + 35'(tap) * 35'(coef) + ROUND;
    above = (35'(base) <<< 14) + 35'(tap) * 35'(coef) + (ROUND - LIMIT);
    below = (35'(base) <<< 14) + 35'(tap) * 35'(coef) + (ROUND + LIMIT);
    if (!above[34]) begin
      return 16'sh7fff;
    end else if (below[34]) begin
      return 16'sh8000;
    end
    return total[29:14];
  endfunction

  // =========================================================================
  // Clock gate and reset
  // =========================================================================

  logic run;
  logic rst_local;
  logic gate_enable;
  logic gclk;

  always_ff @(posedge clk) begin
    run       <= run_next;
    rst_local <= rst;
  end

  assign gate_enable = (run & (tile_active | lx_busy)) | rst_local;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // =========================================================================
  // Row buffer slots
  // =========================================================================

  logic [8:0] slot_words;
  logic [7:0] slot_base [4];

  always_ff @(posedge gclk) begin
    slot_words   <= 9'((cfg_beats + 10'd1) >> 1);
    slot_base[0] <= 8'd0;
    slot_base[1] <= 8'(slot_words);
    slot_base[2] <= 8'({slot_words, 1'b0});
    slot_base[3] <= 8'({slot_words, 1'b0} + {1'b0, slot_words});
  end

  // =========================================================================
  // LL1 input
  // =========================================================================

  logic        pair_valid_q;
  logic [31:0] pair_q;
  logic [8:0]  pair_index_q;
  logic        pair_last_q;
  logic [1:0]  pair_route_q;
  logic [8:0]  pair_count;

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      pair_valid_q <= 1'b0;
      pair_count   <= '0;
    end else begin
      pair_valid_q <= ll1_valid;
      if (ll1_valid) begin
        pair_count <= ll1_row_last ? '0 : pair_count + 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    pair_q       <= ll1_data;
    pair_index_q <= pair_count;
    pair_last_q  <= ll1_row_last;
    pair_route_q <= ll1_route;
  end

  // =========================================================================
  // LL1 queue writer (queued rows, line 3 words 192 to 255)
  // =========================================================================

  // Pairs are gathered four to a word, and a word is written in the cycle
  // after its last pair. It waits in a two-entry queue when the main lane
  // reads line 3 in that cycle, which happens only when LL1 has gaps or the
  // row ends in a partial word.
  typedef struct packed {
    logic [7:0]   address;
    logic [127:0] data;
  } queue_word_t;

  logic         queue_pair;
  logic [1:0]   queue_lane;
  logic         queue_word_done;
  logic [31:0]  gather [3];
  queue_word_t  queue_new;
  queue_word_t  queue_pending [2];
  logic [1:0]   queue_pending_count;
  logic         queue_head_pending;
  logic         queue_push;
  logic         queue_pop;
  logic         queue_write_request;
  logic [7:0]   queue_write_address;
  logic [127:0] queue_write_data;
  logic [7:0]   queue_written;
  logic         main_queue_read;

  assign queue_pair      = pair_valid_q && (pair_route_q == ROUTE_QUEUE);
  assign queue_lane      = pair_index_q[1:0];
  assign queue_word_done = queue_pair && ((queue_lane == 2'd3) || pair_last_q);

  always_comb begin
    queue_new.address = QUEUE_BASE + {2'b00, pair_index_q[7:2]};
    for (int i = 0; i < 4; i++) begin
      if (i == 3 || 2'(i) == queue_lane) begin
        queue_new.data[32*i +: 32] = pair_q;
      end else begin
        queue_new.data[32*i +: 32] = gather[i];
      end
    end
  end

  // The oldest word goes out unless the main lane reads line 3
  assign queue_head_pending  = (queue_pending_count != '0);
  assign queue_write_request = (queue_head_pending || queue_word_done) && !main_queue_read;
  assign queue_write_address = queue_head_pending ? queue_pending[0].address : queue_new.address;
  assign queue_write_data    = queue_head_pending ? queue_pending[0].data : queue_new.data;
  assign queue_pop  = queue_write_request && queue_head_pending;
  assign queue_push = queue_word_done && !(queue_write_request && !queue_head_pending);

  always_ff @(posedge gclk) begin
    if (queue_pair && (queue_lane != 2'd3)) begin
      gather[queue_lane] <= pair_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      queue_pending_count <= '0;
      queue_written       <= '0;
    end else begin
      queue_pending_count <= queue_pending_count + 2'(queue_push) - 2'(queue_pop);
      if (queue_pair && (pair_index_q == '0)) begin
        queue_written <= 8'(queue_write_request);
      end else if (queue_write_request) begin
        queue_written <= queue_written + 8'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (queue_pop) begin
      queue_pending[0] <= (queue_pending_count == 2'd2) ? queue_pending[1] : queue_new;
    end else if (queue_push && (queue_pending_count == '0)) begin
      queue_pending[0] <= queue_new;
    end
    if (queue_push && ((queue_pending_count == 2'd2) || (queue_pending_count == 2'd1 && !queue_pop))) begin
      queue_pending[1] <= queue_new;
    end
  end

  // =========================================================================
  // Lane 2: P rows of level 2, two columns a cycle
  // =========================================================================

  // The pairs wait PAIR_DELAY cycles so that the read-modify-write of a row
  // after a queued row starts only once the main lane has written back the
  // last words of that row. Three more stages align the pair with the read.
  localparam int DELAY_LENGTH = PAIR_DELAY + 3;

  logic        delay_valid [DELAY_LENGTH];
  logic [1:0]  delay_route [DELAY_LENGTH];
  logic [8:0]  delay_index [DELAY_LENGTH];
  logic [31:0] delay_pair  [DELAY_LENGTH];

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      for (int i = 0; i < DELAY_LENGTH; i++) begin
        delay_valid[i] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= pair_valid_q && (pair_route_q != ROUTE_QUEUE);
      for (int i = 1; i < DELAY_LENGTH; i++) begin
        delay_valid[i] <= delay_valid[i-1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    delay_route[0] <= pair_route_q;
    delay_index[0] <= pair_index_q;
    delay_pair[0]  <= pair_q;
    for (int i = 1; i < DELAY_LENGTH; i++) begin
      delay_route[i] <= delay_route[i-1];
      delay_index[i] <= delay_index[i-1];
      delay_pair[i]  <= delay_pair[i-1];
    end
  end

  logic         lane2_read_request;
  logic         lane2_read_sram;
  logic [7:0]   lane2_read_address;

  assign lane2_read_request = delay_valid[PAIR_DELAY-1];
  assign lane2_read_sram    = delay_index[PAIR_DELAY-1][0];
  assign lane2_read_address = delay_index[PAIR_DELAY-1][8:1];

  // Alpha stage: P = x + R(alpha A) for both columns. A load row takes a
  // zero tap and keeps x. The tap is taken from the SRAM read data into a
  // register of its own, in the cycle that loads the read registers, so the
  // multiply starts at a register and not at a selection.
  localparam int LANE2_AT = DELAY_LENGTH - 1;

  logic [127:0]       line_rdata [4];
  logic [127:0]       line0_rdata_q;
  logic [127:0]       line1_rdata_q;
  logic [127:0]       lane2_word;
  state_t             lane2_state [2];
  logic signed [15:0] lane2_tap [2];
  logic signed [15:0] lane2_x [2];
  logic signed [15:0] lane2_p [2];
  logic signed [15:0] lane2_d1 [2];

  assign lane2_word = delay_index[LANE2_AT][0] ? line1_rdata_q : line0_rdata_q;

  // A cycle without a pair takes a zero tap, so that the unknown read data
  // of an idle SRAM stays out of the lane.
  always_ff @(posedge gclk) begin
    for (int j = 0; j < 2; j++) begin
      if (delay_valid[LANE2_AT-1] && (delay_route[LANE2_AT-1] != ROUTE_LOAD)) begin
        lane2_tap[j] <= delay_index[LANE2_AT-1][0] ? line_rdata[1][64*j +: 16] : line_rdata[0][64*j +: 16];
      end else begin
        lane2_tap[j] <= '0;
      end
    end
  end

  logic               lane2_a_valid;
  logic [1:0]         lane2_a_route;
  logic [8:0]         lane2_a_index;
  state_t             lane2_a_state [2];
  logic signed [15:0] lane2_a_x [2];
  logic signed [15:0] lane2_a_p [2];
  logic signed [15:0] lane2_a_tap [2];

  for (genvar j = 0; j < 2; j++) begin : g_lane2
    assign lane2_state[j] = lane2_word[64*j +: 64];
    assign lane2_x[j] = delay_pair[LANE2_AT][16*j +: 16];
    assign lane2_p[j] = half_step(lane2_x[j], lane2_tap[j], ALPHA);

    assign lane2_d1[j] = half_step(lane2_a_p[j], lane2_a_tap[j], ALPHA);
  end

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      lane2_a_valid <= 1'b0;
    end else begin
      lane2_a_valid <= delay_valid[LANE2_AT];
    end
  end

  always_ff @(posedge gclk) begin
    lane2_a_route <= delay_route[LANE2_AT];
    lane2_a_index <= delay_index[LANE2_AT];
    for (int j = 0; j < 2; j++) begin
      lane2_a_state[j] <= lane2_state[j];
      lane2_a_x[j]     <= lane2_x[j];
      lane2_a_p[j]     <= lane2_p[j];
      lane2_a_tap[j]   <= (delay_route[LANE2_AT] == ROUTE_PD1) ? lane2_state[j].a : '0;
    end
  end

  // Second alpha stage, with a zero tap except on the last odd row, and the
  // new column state
  logic         lane2_w_valid;
  logic         lane2_w_sram;
  logic [7:0]   lane2_w_address;
  logic [127:0] lane2_w_data;
  state_t       lane2_new [2];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      lane2_new[j] = lane2_a_state[j];
      lane2_new[j].a = lane2_d1[j];
      if (lane2_a_route == ROUTE_LOAD) begin
        lane2_new[j].q = lane2_a_x[j];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      lane2_w_valid <= 1'b0;
    end else begin
      lane2_w_valid <= lane2_a_valid;
    end
  end

  always_ff @(posedge gclk) begin
    lane2_w_sram    <= lane2_a_index[0];
    lane2_w_address <= lane2_a_index[8:1];
    lane2_w_data    <= {lane2_new[1], lane2_new[0]};
  end

  // A lane-2 write that meets a lane-2 read of its SRAM waits one cycle in
  // that SRAM's deferral register. Reads of one SRAM are at least two cycles
  // apart, so the next cycle is free.
  logic         lane2_defer_valid   [2];
  logic [7:0]   lane2_defer_address [2];
  logic [127:0] lane2_defer_data    [2];
  logic         lane2_write_request [2];
  logic [7:0]   lane2_write_address [2];
  logic [127:0] lane2_write_data    [2];
  logic         lane2_new_write     [2];
  logic         lane2_read_here     [2];

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      lane2_new_write[n] = lane2_w_valid && (lane2_w_sram == 1'(n));
      lane2_read_here[n] = lane2_read_request && (lane2_read_sram == 1'(n));
      lane2_write_request[n] = (lane2_defer_valid[n] || lane2_new_write[n]) && !lane2_read_here[n];
      lane2_write_address[n] = lane2_defer_valid[n] ? lane2_defer_address[n] : lane2_w_address;
      lane2_write_data[n]    = lane2_defer_valid[n] ? lane2_defer_data[n] : lane2_w_data;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      lane2_defer_valid[0] <= 1'b0;
      lane2_defer_valid[1] <= 1'b0;
    end else begin
      for (int n = 0; n < 2; n++) begin
        lane2_defer_valid[n] <= (lane2_defer_valid[n] || lane2_new_write[n]) && lane2_read_here[n];
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int n = 0; n < 2; n++) begin
      if (lane2_new_write[n] && !lane2_defer_valid[n]) begin
        lane2_defer_address[n] <= lane2_w_address;
        lane2_defer_data[n]    <= lane2_w_data;
      end
    end
  end

  // =========================================================================
  // Main lane: column issue
  // =========================================================================

  logic        issue_busy;
  logic [10:0] issue_count;
  logic [10:0] issue_column;
  logic        issue_active;
  logic        issue_valid;
  logic [10:0] job_cycles;
  logic        job_input;
  logic        queue_wait;
  logic        pause_hold;
  ctrl_t       issue_ctrl;

  assign issue_active = job_start || issue_busy;
  assign issue_column = job_start ? '0 : issue_count;
  assign job_cycles   = (job_level == 2'd0) ? job_width : job_width + 11'(job_width[0]);
  assign job_input    = (job_kind <= KIND_COPY);

  // A queued row with gaps may leave the pass ahead of the queue. The pass
  // then pauses for two cycles at a time. A pause of one cycle would move
  // its next line 0 read onto a line 0 write still in flight, and a pause of
  // four would hold the pass up to three cycles longer than the gap that
  // caused it, which the next lane-2 row does not allow for.
  assign queue_wait = issue_active && job_input && (job_level == 2'd0) &&
                      (issue_column[2:0] == 3'd0) && (queue_written <= {1'b0, issue_column[9:3]});
  assign lx_pause    = pause_hold || queue_wait;
  assign issue_valid = issue_active && !lx_pause;

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      issue_busy  <= 1'b0;
      issue_count <= '0;
      pause_hold  <= 1'b0;
    end else begin
      issue_busy  <= issue_active && !(issue_valid && (issue_column + 11'd1 >= job_cycles));
      issue_count <= issue_valid ? issue_column + 11'd1 : issue_column;
      pause_hold  <= queue_wait && !pause_hold;
    end
  end

  // Pass decode
  always_comb begin
    issue_ctrl = '0;
    issue_ctrl.valid       = issue_valid;
    issue_ctrl.real_column = issue_column < job_width;
    issue_ctrl.first       = issue_column == '0;
    issue_ctrl.last        = issue_column == job_width - 11'd1;
    issue_ctrl.band_last   = issue_column + 11'd2 >= job_width;
    issue_ctrl.index       = issue_column[9:1];
    issue_ctrl.odd         = issue_column[0];
    issue_ctrl.level       = job_level;
    issue_ctrl.row         = job_row;
    issue_ctrl.slot        = job_write_slot;
    issue_ctrl.out_low     = job_out_low && issue_ctrl.real_column;
    issue_ctrl.out_high    = job_out_high && issue_ctrl.real_column;
    issue_ctrl.top4        = job_top4;
    case (job_kind)
      KIND_LOAD: begin
        issue_ctrl.a_sel = 2'd1;
        issue_ctrl.q_sel = 3'd1;
        issue_ctrl.write = 1'b1;
      end
      KIND_P: begin
        issue_ctrl.d1_sel = 2'd1;
        issue_ctrl.a_sel  = 2'd2;
        issue_ctrl.write  = 1'b1;
      end
      KIND_PD1: begin
        issue_ctrl.d1_sel = 2'd1;
        issue_ctrl.a_sel  = 2'd3;
        issue_ctrl.write  = 1'b1;
      end
      KIND_EVEN, KIND_EVENLAST: begin
        issue_ctrl.s1_sel = job_top2 ? 2'd1 : 2'd0;
        issue_ctrl.a_sel  = 2'd1;
        issue_ctrl.q_sel  = (job_kind == KIND_EVENLAST) ? 3'd3 : 3'd2;
        issue_ctrl.t_sel  = 2'd1;
        issue_ctrl.u_sel  = job_top2 ? 2'd2 : 2'd1;
        issue_ctrl.write  = 1'b1;
      end
      KIND_COPY: begin
        issue_ctrl.copy = 1'b1;
      end
      KIND_FA: begin
        issue_ctrl.d1_sel = 2'd2;
        issue_ctrl.s1_sel = job_top2 ? 2'd1 : 2'd0;
        issue_ctrl.q_sel  = 3'd4;
        issue_ctrl.t_sel  = 2'd1;
        issue_ctrl.u_sel  = job_top2 ? 2'd2 : 2'd1;
        issue_ctrl.write  = 1'b1;
      end
      KIND_FB: begin
        issue_ctrl.d1_sel = 2'd3;
        issue_ctrl.s1_sel = 2'd2;
      end
      KIND_F1: begin
        issue_ctrl.d1_sel = 2'd3;
        issue_ctrl.s1_sel = 2'd2;
        issue_ctrl.t_sel  = 2'd2;
        issue_ctrl.u_sel  = 2'd1;
        issue_ctrl.write  = 1'b1;
      end
      KIND_F2: begin
        issue_ctrl.d1_sel = 2'd3;
        issue_ctrl.q_zero = 1'b1;
      end
      default: begin
      end
    endcase

    // Column state word: level 2 alternates line 0 and line 1 every two columns
    case (job_level)
      2'd0: begin
        issue_ctrl.sram    = {1'b0, issue_column[1]};
        issue_ctrl.address = issue_column[9:2];
      end
      2'd1: begin
        issue_ctrl.sram    = 2'd2;
        issue_ctrl.address = issue_column[8:1];
      end
      2'd2: begin
        issue_ctrl.sram    = 2'd3;
        issue_ctrl.address = {1'b0, issue_column[7:1]};
      end
      default: begin
        issue_ctrl.sram    = 2'd3;
        issue_ctrl.address = LEVEL5_BASE + {2'b00, issue_column[6:1]};
      end
    endcase

    // Input samples: the LL1 queue at level 2, the LL row buffer below
    if (job_input) begin
      issue_ctrl.x_source = (job_level == 2'd0) ? 2'd1 : 2'd2;
    end
    issue_ctrl.x_lane = (job_level == 2'd0) ? issue_column[2:0] : {2'b00, issue_column[0]};
  end

  logic       main_state_read;
  logic       main_ll_read;
  logic [7:0] main_queue_address;
  logic [7:0] main_ll_address;

  assign main_state_read    = issue_valid && !issue_column[0] && (job_kind != KIND_COPY);
  assign main_queue_read    = issue_valid && job_input && (job_level == 2'd0) && (issue_column[2:0] == 3'd0);
  assign main_ll_read       = issue_valid && job_input && (job_level != 2'd0) && !issue_column[0];
  assign main_queue_address = QUEUE_BASE + {2'b00, issue_column[8:3]};
  assign main_ll_address    = slot_base[job_read_slot] + issue_column[8:1];

  // Fetch delay: SRAM access, then the data register
  ctrl_t fetch_ctrl [3];

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      fetch_ctrl[0].valid <= 1'b0;
      fetch_ctrl[1].valid <= 1'b0;
      fetch_ctrl[2].valid <= 1'b0;
    end else begin
      fetch_ctrl[0] <= issue_ctrl;
      fetch_ctrl[1] <= fetch_ctrl[0];
      fetch_ctrl[2] <= fetch_ctrl[1];
    end
  end

  // =========================================================================
  // SRAM ports
  // =========================================================================

  logic [127:0] line2_rdata_q;
  logic [127:0] line3_rdata_q;
  logic [31:0]  llbuf_rdata_q;

  // Write-back of the main lane (issued from stage 5)
  logic         wb_request;
  logic [1:0]   wb_sram;
  logic [7:0]   wb_address;
  logic [127:0] wb_data;

  // Row buffer writes (issued in phase 1, accessed in phase 0)
  logic         ll_write_request;
  logic [7:0]   ll_write_address;
  logic [31:0]  ll_write_data;

  logic         line_ce    [4];
  logic         line_we    [4];
  logic [7:0]   line_addr  [4];
  logic [127:0] line_wdata [4];
  logic         line_read_q [4];
  logic         line_ce_q    [4];
  logic         line_we_q    [4];
  logic [7:0]   line_addr_q  [4];
  logic [127:0] line_wdata_q [4];
  logic [2:0]   line_requests [4];

  always_comb begin
    // Write data follows the main write-back while a line is not written,
    // which keeps the hold select off the path from the delta half-step.
    for (int n = 0; n < 4; n++) begin
      line_ce[n]    = 1'b0;
      line_we[n]    = 1'b0;
      line_addr[n]  = line_addr_q[n];
      line_wdata[n] = wb_data;
      line_requests[n] = '0;
      if (main_state_read && (issue_ctrl.sram == 2'(n))) begin
        line_ce[n]   = 1'b1;
        line_addr[n] = issue_ctrl.address;
        line_requests[n] = line_requests[n] + 3'd1;
      end
      if (wb_request && (wb_sram == 2'(n))) begin
        line_ce[n]    = 1'b1;
        line_we[n]    = 1'b1;
        line_addr[n]  = wb_address;
        line_wdata[n] = wb_data;
        line_requests[n] = line_requests[n] + 3'd1;
      end
    end

    // Lane 2 on lines 0 and 1
    for (int n = 0; n < 2; n++) begin
      if (lane2_read_request && (lane2_read_sram == 1'(n))) begin
        line_ce[n]   = 1'b1;
        line_we[n]   = 1'b0;
        line_addr[n] = lane2_read_address;
        line_requests[n] = line_requests[n] + 3'd1;
      end
      if (lane2_write_request[n]) begin
        line_ce[n]    = 1'b1;
        line_we[n]    = 1'b1;
        line_addr[n]  = lane2_write_address[n];
        line_wdata[n] = lane2_write_data[n];
        line_requests[n] = line_requests[n] + 3'd1;
      end
    end

    // LL1 queue on line 3
    if (queue_write_request) begin
      line_ce[3]    = 1'b1;
      line_we[3]    = 1'b1;
      line_addr[3]  = queue_write_address;
      line_wdata[3] = queue_write_data;
      line_requests[3] = line_requests[3] + 3'd1;
    end
    if (main_queue_read) begin
      line_ce[3]   = 1'b1;
      line_we[3]   = 1'b0;
      line_addr[3] = main_queue_address;
      line_requests[3] = line_requests[3] + 3'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      for (int n = 0; n < 4; n++) begin
        line_ce_q[n]   <= 1'b0;
        line_read_q[n] <= 1'b0;
      end
    end else begin
      for (int n = 0; n < 4; n++) begin
        line_ce_q[n]   <= line_ce[n];
        line_read_q[n] <= line_ce_q[n] && !line_we_q[n];
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int n = 0; n < 4; n++) begin
      line_we_q[n]    <= line_we[n];
      line_addr_q[n]  <= line_addr[n];
      line_wdata_q[n] <= line_wdata[n];
    end
  end

  sram_256x128 u_lx_line0 (
    .clk   (gclk),
    .ce    (line_ce_q[0]),
    .we    (line_we_q[0]),
    .addr  (line_addr_q[0]),
    .wdata (line_wdata_q[0]),
    .rdata (line_rdata[0])
  );

  sram_256x128 u_lx_line1 (
    .clk   (gclk),
    .ce    (line_ce_q[1]),
    .we    (line_we_q[1]),
    .addr  (line_addr_q[1]),
    .wdata (line_wdata_q[1]),
    .rdata (line_rdata[1])
  );

  sram_256x128 u_lx_line2 (
    .clk   (gclk),
    .ce    (line_ce_q[2]),
    .we    (line_we_q[2]),
    .addr  (line_addr_q[2]),
    .wdata (line_wdata_q[2]),
    .rdata (line_rdata[2])
  );

  sram_256x128 u_lx_line3 (
    .clk   (gclk),
    .ce    (line_ce_q[3]),
    .we    (line_we_q[3]),
    .addr  (line_addr_q[3]),
    .wdata (line_wdata_q[3]),
    .rdata (line_rdata[3])
  );

  // Read data registers, loaded only in the cycle after a read
  always_ff @(posedge gclk) begin
    if (line_read_q[0]) begin
      line0_rdata_q <= line_rdata[0];
    end
    if (line_read_q[1]) begin
      line1_rdata_q <= line_rdata[1];
    end
    if (line_read_q[2]) begin
      line2_rdata_q <= line_rdata[2];
    end
    if (line_read_q[3]) begin
      line3_rdata_q <= line_rdata[3];
    end
  end

  // LL row buffer
  logic        llbuf_ce;
  logic        llbuf_we;
  logic [7:0]  llbuf_addr;
  logic [31:0] llbuf_wdata;
  logic        llbuf_ce_q;
  logic        llbuf_we_q;
  logic [7:0]  llbuf_addr_q;
  logic [31:0] llbuf_wdata_q;
  logic        llbuf_read_q;
  logic [31:0] llbuf_rdata;

  always_comb begin
    llbuf_ce    = 1'b0;
    llbuf_we    = 1'b0;
    llbuf_addr  = llbuf_addr_q;
    llbuf_wdata = llbuf_wdata_q;
    if (main_ll_read) begin
      llbuf_ce   = 1'b1;
      llbuf_addr = main_ll_address;
    end else if (ll_write_request) begin
      llbuf_ce    = 1'b1;
      llbuf_we    = 1'b1;
      llbuf_addr  = ll_write_address;
      llbuf_wdata = ll_write_data;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      llbuf_ce_q   <= 1'b0;
      llbuf_read_q <= 1'b0;
    end else begin
      llbuf_ce_q   <= llbuf_ce;
      llbuf_read_q <= llbuf_ce_q && !llbuf_we_q;
    end
  end

  always_ff @(posedge gclk) begin
    llbuf_we_q    <= llbuf_we;
    llbuf_addr_q  <= llbuf_addr;
    llbuf_wdata_q <= llbuf_wdata;
    if (llbuf_read_q) begin
      llbuf_rdata_q <= llbuf_rdata;
    end
  end

  sram_256x32 u_lx_llbuf (
    .clk   (gclk),
    .ce    (llbuf_ce_q),
    .we    (llbuf_we_q),
    .addr  (llbuf_addr_q),
    .wdata (llbuf_wdata_q),
    .rdata (llbuf_rdata)
  );

  // =========================================================================
  // Main lane: stage 0, operands
  // =========================================================================

  // Every half-step of stages 1 to 6 is bare. A kind that bypasses a
  // half-step gives it a zero tap, since h(a, 0, k) = a exactly, and the
  // operands of stage 1 are selected here, in a stage of its own.
  logic [127:0]       fetch_word;
  state_t             fetch_state;
  logic signed [15:0] fetch_x;

  always_comb begin
    case (fetch_ctrl[2].sram)
      2'd0:    fetch_word = line0_rdata_q;
      2'd1:    fetch_word = line1_rdata_q;
      2'd2:    fetch_word = line2_rdata_q;
      default: fetch_word = line3_rdata_q;
    endcase
    fetch_state = fetch_ctrl[2].odd ? fetch_word[127:64] : fetch_word[63:0];
    if (fetch_ctrl[2].q_zero) begin
      fetch_state.q = '0;
    end
    case (fetch_ctrl[2].x_source)
      2'd1:    fetch_x = line3_rdata_q[16*fetch_ctrl[2].x_lane +: 16];
      2'd2:    fetch_x = llbuf_rdata_q[16*fetch_ctrl[2].x_lane[0] +: 16];
      default: fetch_x = '0;
    endcase
  end

  ctrl_t              s0_ctrl;
  state_t             s0_state;
  logic signed [15:0] s0_x;
  logic signed [15:0] s0_base;
  logic signed [15:0] s0_tap;

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      s0_ctrl.valid <= 1'b0;
    end else begin
      s0_ctrl <= fetch_ctrl[2];
    end
  end

  // Stage 1 operands: d1 = h(A, x), P = h(x, A), d1 = A in Fa, zero in the
  // flushes that take s1 from Q
  always_ff @(posedge gclk) begin
    s0_state <= fetch_state;
    s0_x     <= fetch_x;
    case (fetch_ctrl[2].d1_sel)
      2'd1: begin
        s0_base <= fetch_x;
        s0_tap  <= fetch_state.a;
      end
      2'd2: begin
        s0_base <= fetch_state.a;
        s0_tap  <= '0;
      end
      2'd3: begin
        s0_base <= '0;
        s0_tap  <= '0;
      end
      default: begin
        s0_base <= fetch_state.a;
        s0_tap  <= fetch_x;
      end
    endcase
  end

  // =========================================================================
  // Stage 1: d1, or P
  // =========================================================================

  logic signed [15:0] stage1_sum;

  assign stage1_sum = half_step(s0_base, s0_tap, ALPHA);

  ctrl_t              s1_ctrl;
  state_t             s1_state;
  logic signed [15:0] s1_x;
  logic signed [15:0] s1_d1;
  logic signed [15:0] s1_d1_tap;

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      s1_ctrl.valid <= 1'b0;
    end else begin
      s1_ctrl <= s0_ctrl;
    end
  end

  // d1 is held twice, so that each beta half-step has its own register
  always_ff @(posedge gclk) begin
    s1_state  <= s0_state;
    s1_x      <= s0_x;
    s1_d1     <= stage1_sum;
    s1_d1_tap <= stage1_sum;
  end

  // =========================================================================
  // Stage 2: first beta half-steps, d1 of P+d1
  // =========================================================================

  logic signed [15:0] stage2_qmid;
  logic signed [15:0] stage2_qn;
  logic signed [15:0] stage2_pd1;

  assign stage2_qmid = half_step(s1_state.q, s1_d1, BETA);

  assign stage2_qn = half_step(s1_x, s1_d1_tap, BETA);

  assign stage2_pd1 = half_step(s1_d1, s1_state.a, ALPHA);

  ctrl_t              s2_ctrl;
  state_t             s2_state;
  logic signed [15:0] s2_x;
  logic signed [15:0] s2_d1;
  logic signed [15:0] s2_d1_top;
  logic signed [15:0] s2_pd1;
  logic signed [15:0] s2_qmid;
  logic signed [15:0] s2_qn;

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      s2_ctrl.valid <= 1'b0;
    end else begin
      s2_ctrl <= s1_ctrl;
    end
  end

  always_ff @(posedge gclk) begin
    s2_state  <= s1_state;
    s2_x      <= s1_x;
    s2_d1     <= s1_d1;
    s2_d1_top <= (s1_ctrl.s1_sel == 2'd1) ? s1_d1_tap : '0;
    s2_pd1    <= stage2_pd1;
    s2_qmid   <= stage2_qmid;
    s2_qn     <= stage2_qn;
  end

  // =========================================================================
  // Stage 3: s1, with the second beta half-steps of the edges
  // =========================================================================

  // s1 takes a second half-step with the mirrored d1 at the top edge, and
  // the bottom of an odd height completes s1 of the last row from Q.
  logic signed [15:0] stage3_s1;
  logic signed [15:0] stage3_qx;

  assign stage3_s1 = half_step(s2_qmid, s2_d1_top, BETA);

  assign stage3_qx = half_step(s2_qn, s2_d1, BETA);

  ctrl_t              s3_ctrl;
  state_t             s3_state;
  logic signed [15:0] s3_x;
  logic signed [15:0] s3_d1;
  logic signed [15:0] s3_pd1;
  logic signed [15:0] s3_s1;
  logic signed [15:0] s3_s1_tap;
  logic signed [15:0] s3_qn;
  logic signed [15:0] s3_qx;

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      s3_ctrl.valid <= 1'b0;
    end else begin
      s3_ctrl <= s2_ctrl;
    end
  end

  always_ff @(posedge gclk) begin
    s3_state  <= s2_state;
    s3_x      <= s2_x;
    s3_d1     <= s2_d1;
    s3_pd1    <= s2_pd1;
    s3_qn     <= s2_qn;
    s3_qx     <= stage3_qx;
    s3_s1     <= stage3_s1;
    s3_s1_tap <= stage3_s1;
  end

  // =========================================================================
  // Stage 4: gamma
  // =========================================================================

  logic signed [15:0] stage4_d2;
  logic signed [15:0] stage4_tn;

  assign stage4_d2 = half_step(s3_state.t, s3_s1, GAMMA);

  assign stage4_tn = half_step(s3_d1, s3_s1_tap, GAMMA);

  ctrl_t              s4_ctrl;
  state_t             s4_state;
  logic signed [15:0] s4_x;
  logic signed [15:0] s4_d1;
  logic signed [15:0] s4_pd1;
  logic signed [15:0] s4_s1;
  logic signed [15:0] s4_u_other;
  logic signed [15:0] s4_qn;
  logic signed [15:0] s4_qx;
  logic signed [15:0] s4_d2;
  logic signed [15:0] s4_d2_tap;
  logic signed [15:0] s4_tn;

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      s4_ctrl.valid <= 1'b0;
    end else begin
      s4_ctrl <= s3_ctrl;
    end
  end

  always_ff @(posedge gclk) begin
    s4_state   <= s3_state;
    s4_x       <= s3_x;
    s4_d1      <= s3_d1;
    s4_pd1     <= s3_pd1;
    s4_s1      <= s3_s1;
    s4_u_other <= (s3_ctrl.u_sel == 2'd2) ? s3_s1 : s3_state.u;
    s4_qn      <= s3_qn;
    s4_qx      <= s3_qx;
    s4_d2      <= stage4_d2;
    s4_d2_tap  <= stage4_d2;
    s4_tn      <= stage4_tn;
  end

  // =========================================================================
  // Stage 5: delta, new column state and write-back
  // =========================================================================

  logic signed [15:0] stage5_umid;
  logic signed [15:0] stage5_un;
  state_t             stage5_new;

  assign stage5_umid = half_step(s4_state.u, s4_d2, DELTA);

  assign stage5_un = half_step(s4_s1, s4_d2_tap, DELTA);

  always_comb begin
    stage5_new = s4_state;
    case (s4_ctrl.a_sel)
      2'd1:    stage5_new.a = s4_x;
      2'd2:    stage5_new.a = s4_d1;
      2'd3:    stage5_new.a = s4_pd1;
      default: stage5_new.a = s4_state.a;
    endcase
    case (s4_ctrl.q_sel)
      3'd1:    stage5_new.q = s4_x;
      3'd2:    stage5_new.q = s4_qn;
      3'd3:    stage5_new.q = s4_qx;
      3'd4:    stage5_new.q = s4_s1;
      default: stage5_new.q = s4_state.q;
    endcase
    case (s4_ctrl.t_sel)
      2'd1:    stage5_new.t = s4_tn;
      2'd2:    stage5_new.t = s4_d2;
      default: stage5_new.t = s4_state.t;
    endcase
    stage5_new.u = (s4_ctrl.u_sel == 2'd1) ? stage5_un : s4_u_other;
  end

  // The even column waits one cycle for its partner, then both go out as
  // one word. A phantom column completes the last word of an odd width.
  state_t wb_hold;

  always_ff @(posedge gclk) begin
    if (s4_ctrl.valid && !s4_ctrl.odd) begin
      wb_hold <= stage5_new;
    end
  end

  assign wb_request = s4_ctrl.valid && s4_ctrl.odd && s4_ctrl.write;
  assign wb_sram    = s4_ctrl.sram;
  assign wb_address = s4_ctrl.address;
  assign wb_data    = {stage5_new, wb_hold};

  ctrl_t              s5_ctrl;
  logic signed [15:0] s5_x;
  logic signed [15:0] s5_d2;
  logic signed [15:0] s5_d2_top;
  logic signed [15:0] s5_umid;

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      s5_ctrl.valid <= 1'b0;
    end else begin
      s5_ctrl <= s4_ctrl;
    end
  end

  always_ff @(posedge gclk) begin
    s5_x      <= s4_x;
    s5_d2     <= s4_d2;
    s5_d2_top <= s4_ctrl.top4 ? s4_d2_tap : '0;
    s5_umid   <= stage5_umid;
  end

  // =========================================================================
  // Stage 6: s2, with the second delta half-step of the top edge
  // =========================================================================

  logic signed [15:0] stage6_s2;

  assign stage6_s2 = half_step(s5_umid, s5_d2_top, DELTA);

  ctrl_t              s6_ctrl;
  logic signed [15:0] s6_x;
  logic signed [15:0] s6_d2;
  logic signed [15:0] s6_s2;

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      s6_ctrl.valid <= 1'b0;
    end else begin
      s6_ctrl <= s5_ctrl;
    end
  end

  always_ff @(posedge gclk) begin
    s6_x  <= s5_x;
    s6_d2 <= s5_d2;
    s6_s2 <= stage6_s2;
  end

  // =========================================================================
  // Stage 7: scaling, samples to the row pipes
  // =========================================================================

  logic signed [15:0] stage7_low;
  logic signed [15:0] stage7_high;

  lift_scale #(.COEF(INV_K)) u_scale_low (
    .value  (s6_s2),
    .scaled (stage7_low)
  );

  lift_scale #(.COEF(K)) u_scale_high (
    .value  (s6_d2),
    .scaled (stage7_high)
  );

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      v_low_valid  <= 1'b0;
      v_high_valid <= 1'b0;
    end else begin
      v_low_valid  <= s6_ctrl.valid && s6_ctrl.out_low;
      v_high_valid <= s6_ctrl.valid && s6_ctrl.out_high;
    end
  end

  // A one-row input is copied to the low band unchanged
  always_ff @(posedge gclk) begin
    v_low       <= s6_ctrl.copy ? s6_x : stage7_low;
    v_high      <= stage7_high;
    v_first     <= s6_ctrl.first;
    v_last      <= s6_ctrl.last;
    v_odd       <= s6_ctrl.odd;
    v_index     <= s6_ctrl.index;
    v_band_last <= s6_ctrl.band_last;
    v_level     <= s6_ctrl.level;
    v_row       <= s6_ctrl.row;
    v_slot      <= s6_ctrl.slot;
  end

  // =========================================================================
  // Row buffer writer
  // =========================================================================

  typedef struct packed {
    logic [7:0]  address;
    logic [31:0] data;
    logic [1:0]  level;
    logic        first;
    logic        last;
    logic        pair;
  } ll_word_t;

  logic [15:0] ll_hold_value;
  logic        ll_hold_valid;
  logic        ll_push;
  ll_word_t    ll_push_word;
  ll_word_t    ll_fifo [2];
  logic [1:0]  ll_fifo_count;
  logic        ll_pop;

  // A value at an even index waits for its partner unless it ends the row
  assign ll_push = ll_valid && (ll_index[0] || ll_last);
  assign ll_push_word.address = slot_base[ll_slot] + ll_index[8:1];
  assign ll_push_word.data    = ll_index[0] ? {ll_value, ll_hold_value} : {16'h0000, ll_value};
  assign ll_push_word.level   = ll_level;
  assign ll_push_word.first   = (ll_index[8:1] == '0);
  assign ll_push_word.last    = ll_last;
  assign ll_push_word.pair    = ll_index[0];

  assign ll_pop = lx_phase && (ll_fifo_count != '0);
  assign ll_write_request = ll_pop;
  assign ll_write_address = ll_fifo[0].address;
  assign ll_write_data    = ll_fifo[0].data;

  always_ff @(posedge gclk) begin
    if (ll_valid && !ll_index[0]) begin
      ll_hold_value <= ll_value;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      ll_fifo_count <= '0;
      ll_hold_valid <= 1'b0;
    end else begin
      ll_fifo_count <= ll_fifo_count + 2'(ll_push) - 2'(ll_pop);
      if (ll_valid) begin
        ll_hold_valid <= !ll_push;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (ll_pop) begin
      ll_fifo[0] <= (ll_fifo_count == 2'd2) ? ll_fifo[1] : ll_push_word;
    end else if (ll_push && (ll_fifo_count == '0)) begin
      ll_fifo[0] <= ll_push_word;
    end
    if (ll_push && ((ll_fifo_count == 2'd2) || (ll_fifo_count == 2'd1 && !ll_pop))) begin
      ll_fifo[1] <= ll_push_word;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      ll_written <= 1'b0;
    end else begin
      ll_written <= ll_pop;
    end
  end

  always_ff @(posedge gclk) begin
    ll_written_level <= ll_fifo[0].level;
    ll_written_first <= ll_fifo[0].first;
    ll_written_last  <= ll_fifo[0].last;
    ll_written_pair  <= ll_fifo[0].pair;
  end

  // =========================================================================
  // Idle
  // =========================================================================

  logic delay_busy;

  always_comb begin
    delay_busy = 1'b0;
    for (int i = 0; i < DELAY_LENGTH; i++) begin
      delay_busy = delay_busy | delay_valid[i];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      vert_idle <= 1'b1;
    end else begin
      vert_idle <= !issue_valid && !fetch_ctrl[0].valid && !fetch_ctrl[1].valid &&
                   !fetch_ctrl[2].valid && !s0_ctrl.valid && !s1_ctrl.valid && !s2_ctrl.valid &&
                   !s3_ctrl.valid && !s4_ctrl.valid && !s5_ctrl.valid && !s6_ctrl.valid &&
                   !v_low_valid && !v_high_valid && !delay_busy && !lane2_a_valid &&
                   !lane2_w_valid && !lane2_defer_valid[0] && !lane2_defer_valid[1] &&
                   (queue_pending_count == '0) && !pair_valid_q && (ll_fifo_count == '0) &&
                   !ll_hold_valid && !ll_valid;
    end
  end

  // =========================================================================
  // Checks
  // =========================================================================

  always_ff @(posedge gclk) begin
    if (!rst_local) begin
      for (int n = 0; n < 4; n++) begin
        assert (line_requests[n] <= 3'd1)
          else $error("lx_vert: two accesses to line %0d in one cycle", n);
      end
      assert (!(queue_push && (queue_pending_count == 2'd2) && !queue_pop))
        else $error("lx_vert: LL1 queue write overflow");
      for (int n = 0; n < 2; n++) begin
        assert (!(lane2_defer_valid[n] && lane2_new_write[n]))
          else $error("lx_vert: two lane-2 writes wait for line %0d", n);
      end
      assert (!(main_ll_read && ll_write_request))
        else $error("lx_vert: row buffer read and write in one cycle");
      assert (!(ll_push && (ll_fifo_count == 2'd2) && !ll_pop))
        else $error("lx_vert: row buffer write queue overflow");
    end
  end

endmodule
