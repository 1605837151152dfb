// ===========================================================================
// lx_vert.sv : pair issue, lane and memories of levels 2-5
// ===========================================================================

module lx_vert #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               run_next,
  input  logic               tile_active,
  input  logic               lx_busy,
  input  logic [9:0]         cfg_beats,
  input  logic               ll1_valid,
  input  logic [8*LANES-1:0] ll1_data,
  input  logic               ll1_row_last,
  input  logic [3:0]         row_kind,
  input  logic               row_top2,
  input  logic               row_top4,
  input  logic               row_out,
  input  logic [2:0]         row_row,
  input  logic [1:0]         row_buffer,
  input  logic               job_start,
  input  logic               job_periodic,
  input  logic [1:0]         job_level,
  input  logic [3:0]         job_kind,
  input  logic               job_top2,
  input  logic               job_top4,
  input  logic               job_out,
  input  logic               job_input,
  input  logic               job_release,
  input  logic [2:0]         job_row,
  input  logic [8:0]         job_last_pair,
  input  logic               job_odd,
  input  logic [1:0]         job_read_buffer,
  input  logic [1:0]         job_write_buffer,
  input  logic               ll_valid,
  input  logic [15:0]        ll_value,
  input  logic [8:0]         ll_index,
  input  logic               ll_last,
  input  logic [1:0]         ll_level,
  input  logic [1:0]         ll_buffer,
  output logic               v_valid,
  output logic               v_high,
  output logic signed [15:0] v_even,
  output logic signed [15:0] v_odd,
  output logic               v_full,
  output logic               v_first,
  output logic               v_last,
  output logic               v_high_last,
  output logic [1:0]         v_level,
  output logic [2:0]         v_row,
  output logic [1:0]         v_buffer,
  output logic               ll_done,
  output logic [1:0]         ll_done_level,
  output logic               release_valid,
  output logic [1:0]         release_buffer,
  output logic               vert_idle
);

  // A copy pass has no column state; every other pass reads it, a load
  // too, which keeps the lines' use the same for every kind
  localparam logic [3:0] KIND_COPY = 4'd4;


  // Write-back request after issue, LL words held for each of lines 2 and 3
  localparam int WRITE_BACK = (LANES == 4) ? 9 : 5;
  localparam int LL_DEPTH   = 4;

  typedef struct packed {
    logic       first;
    logic       last;
    logic       high_last;
    logic [1:0] level;
    logic [2:0] row;
    logic [1:0] buffer;
  } tag_t;

  localparam int TAG_WIDTH = $bits(tag_t);

  // One pair on its way from issue to the lane
  typedef struct packed {
    logic        valid;
    logic        read;
    logic [1:0]  line;
    logic [7:0]  address;
    logic [3:0]  kind;
    logic        top2;
    logic        top4;
    logic        out;
    logic        full;
    logic        from_slot;
    logic        slot_line;
    logic [1:0]  slot_pair;
    tag_t        tag;
  } issue_t;

  // =========================================================================
  // Clock gate and reset
  // =========================================================================

  logic        run;
  logic        rst_local;
  logic        gate_enable;
  logic        gclk;
  logic        cycle_clk;
  logic        phase;
  logic        pair_valid;
  logic        pair_last;
  logic [31:0] pair_data;

  always_ff @(posedge clk) begin
    run       <= run_next;
    rst_local <= rst;
  end

  if (LANES == 4) begin : g_four

    assign gate_enable = (run & (tile_active | lx_busy)) | rst_local;
    assign cycle_clk   = gclk;
    assign phase       = 1'b1;
    assign pair_valid  = ll1_valid;
    assign pair_last   = ll1_row_last;
    assign pair_data   = ll1_data;

  end else begin : g_two

    // The unit advances in the second cycle of every step. The lane, the
    // macros and their input registers run on the cycle clock, and LL1 is
    // paired on it as in lx_sched.
    logic        cycle_enable;
    logic        value_odd;
    logic        pending;
    logic        pending_last;
    logic [15:0] even_value;

    assign cycle_enable = (run & (tile_active | lx_busy)) | rst_local;
    assign gate_enable  = (run & (tile_active | lx_busy) & phase) | rst_local;

    clock_gate u_cycle_gate (
      .clk         (clk),
      .enable      (cycle_enable),
      .test_enable (scan_en),
      .gated_clk   (cycle_clk)
    );

    always_ff @(posedge cycle_clk) begin
      if (rst_local) begin
        phase        <= 1'b0;
        value_odd    <= 1'b0;
        pending      <= 1'b0;
        pending_last <= 1'b0;
      end else begin
        phase <= !phase;
        if (ll1_valid) begin
          value_odd <= !value_odd && !ll1_row_last;
        end
        if (ll1_valid && value_odd) begin
          pending      <= 1'b1;
          pending_last <= ll1_row_last;
        end else if (phase) begin
          pending <= 1'b0;
        end
      end
    end

    always_ff @(posedge cycle_clk) begin
      if (ll1_valid && !value_odd) begin
        even_value <= ll1_data;
      end
      if (ll1_valid && value_odd) begin
        pair_data <= {ll1_data, even_value};
      end
    end

    assign pair_valid = pending;
    assign pair_last  = pending && pending_last;

  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // =========================================================================
  // Slot buffers
  // =========================================================================

  // Word k of the LL row in buffer b is slot word b x S + k, in line 2 for
  // an even slot word and line 3 for an odd one, at word 224 + g/2. S words
  // hold an LL2 row; with S above 32 only buffer 0 exists.
  logic [5:0] slot_words;
  logic [5:0] buffer_base [4];

  always_ff @(posedge gclk) begin
    slot_words     <= 6'((cfg_beats + 10'd7) >> 3);
    buffer_base[0] <= '0;
    buffer_base[1] <= slot_words;
    buffer_base[2] <= {slot_words[4:0], 1'b0};
    buffer_base[3] <= {slot_words[4:0], 1'b0} + slot_words;
  end

  // =========================================================================
  // LL1 pairs, level-2 row passes
  // =========================================================================

  logic [8:0]  pair_count;
  issue_t      row_pair;
  issue_t      row_new;
  logic [31:0] row_x [2];

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      pair_count <= '0;
    end else if (pair_valid) begin
      pair_count <= pair_last ? '0 : pair_count + 9'd1;
    end
  end

  // Pair p issues in the cycle after it arrives and keeps its state in line
  // p%2, word p/2. An LL1 row has an even number of columns, so every pair
  // is full.
  always_comb begin
    row_new               = '0;
    row_new.valid         = pair_valid;
    row_new.read          = (row_kind != KIND_COPY);
    row_new.line          = {1'b0, pair_count[0]};
    row_new.address       = pair_count[8:1];
    row_new.kind          = row_kind;
    row_new.top2          = row_top2;
    row_new.top4          = row_top4;
    row_new.out           = row_out;
    row_new.full          = 1'b1;
    row_new.tag.first     = (pair_count == '0);
    row_new.tag.last      = pair_last;
    row_new.tag.high_last = pair_last;
    row_new.tag.row       = row_row;
    row_new.tag.buffer    = row_buffer;
  end

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      row_pair.valid <= 1'b0;
    end else begin
      row_pair <= row_new;
    end
  end

  always_ff @(posedge gclk) begin
    row_x[0] <= pair_data;
    row_x[1] <= row_x[0];
  end

  // =========================================================================
  // Free jobs
  // =========================================================================

  // A job is announced three cycles before its first pair. A periodic job
  // issues pair 8k + j in cycle 10k + j after its start, a full-rate job
  // one pair a cycle.
  typedef struct packed {
    logic       periodic;
    logic [1:0] level;
    logic [3:0] kind;
    logic       top2;
    logic       top4;
    logic       out;
    logic       input_row;
    logic       releases;
    logic [2:0] row;
    logic [8:0] last_pair;
    logic [8:0] high_last_pair;
    logic       odd;
    logic [1:0] read_buffer;
    logic [1:0] write_buffer;
    logic [5:0] first_word;
  } job_t;

  job_t       next_job;
  job_t       job;
  logic       next_valid;
  logic       next_wait;
  logic       job_move;
  logic       job_active;
  logic [3:0] job_phase;
  logic [8:0] job_pair;
  logic       job_issue;
  logic       job_end;

  assign job_move  = next_valid && !next_wait;
  assign job_issue = job_active && !(job.periodic && job_phase[3]);
  assign job_end   = job_issue && (job_pair == job.last_pair);

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      next_valid <= 1'b0;
      next_wait  <= 1'b0;
      job_active <= 1'b0;
      job_phase  <= '0;
      job_pair   <= '0;
    end else begin
      next_wait <= job_start;
      if (job_start) begin
        next_valid <= 1'b1;
      end else if (job_move) begin
        next_valid <= 1'b0;
      end

      if (job_move) begin
        job_active <= 1'b1;
        job_phase  <= '0;
        job_pair   <= '0;
      end else if (job_active) begin
        job_active <= !job_end;
        job_phase  <= (job_phase == 4'd9) ? '0 : job_phase + 4'd1;
        job_pair   <= job_pair + 9'(job_issue);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (job_start) begin
      next_job.periodic       <= job_periodic;
      next_job.level          <= job_level;
      next_job.kind           <= job_kind;
      next_job.top2           <= job_top2;
      next_job.top4           <= job_top4;
      next_job.out            <= job_out;
      next_job.input_row      <= job_input;
      next_job.releases       <= job_release;
      next_job.row            <= job_row;
      next_job.last_pair      <= job_last_pair;
      next_job.high_last_pair <= job_last_pair - 9'(job_odd);
      next_job.odd            <= job_odd;
      next_job.read_buffer    <= job_read_buffer;
      next_job.write_buffer   <= job_write_buffer;
      next_job.first_word     <= buffer_base[job_read_buffer];
    end
    if (job_move) begin
      job <= next_job;
    end
  end

  // Pair p of level 2 sits in line p%2 and of levels 3 to 5 in line
  // 2 + p%2, at word p/2 of the level's area: level 3 from word 0, level 4
  // from 128, level 5 from 192
  issue_t     job_pair_issue;
  logic [7:0] state_address;

  always_comb begin
    case (job.level)
      2'd2:    state_address = {2'b10, job_pair[6:1]};
      2'd3:    state_address = {3'b110, job_pair[5:1]};
      default: state_address = job_pair[8:1];
    endcase
    job_pair_issue               = '0;
    job_pair_issue.valid         = job_issue;
    job_pair_issue.read          = (job.kind != KIND_COPY);
    job_pair_issue.line          = {job.level != 2'd0, job_pair[0]};
    job_pair_issue.address       = state_address;
    job_pair_issue.kind          = job.kind;
    job_pair_issue.top2          = job.top2;
    job_pair_issue.top4          = job.top4;
    job_pair_issue.out           = job.out;
    job_pair_issue.full          = !(job.odd && job_pair == job.last_pair);
    job_pair_issue.from_slot     = job.input_row;
    job_pair_issue.slot_line     = job.first_word[0] ^ job_pair[2];
    job_pair_issue.slot_pair     = job_pair[1:0];
    job_pair_issue.tag.first     = (job_pair == '0);
    job_pair_issue.tag.last      = (job_pair == job.last_pair);
    job_pair_issue.tag.high_last = (job_pair == job.high_last_pair);
    job_pair_issue.tag.level     = job.level;
    job_pair_issue.tag.row       = job.row;
    job_pair_issue.tag.buffer    = job.write_buffer;
  end

  // =========================================================================
  // Issue
  // =========================================================================

  // The scheduler keeps free jobs clear of the level-2 row passes
  issue_t issue;
  issue_t lane_pair [2];

  assign issue = row_pair.valid ? row_pair : job_pair_issue;

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      lane_pair[0].valid <= 1'b0;
      lane_pair[1].valid <= 1'b0;
    end else begin
      lane_pair[0] <= issue;
      lane_pair[1] <= lane_pair[0];
    end
  end

  // Write-back address, from issue to the lane's write-back word
  logic [1:0] wb_line    [WRITE_BACK - 2];
  logic [7:0] wb_address [WRITE_BACK - 2];

  always_ff @(posedge gclk) begin
    wb_line[0]    <= lane_pair[1].line;
    wb_address[0] <= lane_pair[1].address;
    for (int i = 1; i < WRITE_BACK - 2; i++) begin
      wb_line[i]    <= wb_line[i-1];
      wb_address[i] <= wb_address[i-1];
    end
  end

  // =========================================================================
  // Slot reads
  // =========================================================================

  // Period k of a reader takes words 2k and 2k+1 of its input row, one from
  // each line; line 2 reads its word in the cycle before the period and
  // line 3 in the period's first cycle. Period 0 is read while the job is
  // announced, the others in cycles 8 and 9 of the period before.
  logic       fetch        [2];
  logic       fetch_next;
  logic       fetch_job;
  logic [5:0] fetch_period;
  logic [5:0] fetch_first;
  logic [6:0] fetch_last;
  logic [6:0] fetch_word   [2];
  logic [5:0] fetch_slot   [2];
  logic [7:0] fetch_address [2];
  logic [6:0] job_reads;
  logic [6:0] next_reads;
  logic       read_job;
  logic       read_next;
  logic       release_now;

  assign fetch_next   = next_valid && next_job.input_row;
  assign fetch_job    = job_active && job.input_row && job.periodic && (job_phase >= 4'd8);
  assign fetch_period = fetch_next ? '0 : job_pair[8:3];
  assign fetch_first  = fetch_next ? next_job.first_word : job.first_word;
  assign fetch_last   = fetch_next ? 7'(next_job.last_pair[8:2]) : 7'(job.last_pair[8:2]);

  // Words of one period sit in lines 2 and 3 in the order of their slot
  // word's parity
  always_comb begin
    for (int n = 0; n < 2; n++) begin
      fetch_word[n]    = {fetch_period, 1'b0} + 7'(fetch_first[0] ^ 1'(n));
      fetch_slot[n]    = fetch_first + fetch_word[n][5:0];
      fetch_address[n] = {3'b111, fetch_slot[n][5:1]};
    end
    fetch[0] = ((fetch_next && next_wait) || (fetch_job && !job_phase[0])) && (fetch_word[0] <= fetch_last);
    fetch[1] = ((fetch_next && !next_wait) || (fetch_job && job_phase[0])) && (fetch_word[1] <= fetch_last);
  end

  // A buffer that takes no LL row of the job is free from the cycle that
  // reads its last word
  assign read_next   = (fetch[0] || fetch[1]) && fetch_next;
  assign read_job    = (fetch[0] || fetch[1]) && !fetch_next;
  assign release_now = (read_job && job.releases && job_reads == 7'd1) ||
                       (read_next && next_job.releases && next_reads == 7'd1);

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= release_now;
    end
  end

  always_ff @(posedge gclk) begin
    release_buffer <= read_next ? next_job.read_buffer : job.read_buffer;
  end

  always_ff @(posedge gclk) begin
    if (job_start) begin
      next_reads <= 7'(job_last_pair[8:2]) + 7'd1;
    end else begin
      next_reads <= next_reads - 7'(read_next);
    end
    if (job_move) begin
      job_reads <= next_reads - 7'(read_next);
    end else begin
      job_reads <= job_reads - 7'(read_job);
    end
  end

  // =========================================================================
  // SRAM ports
  // =========================================================================

  logic [127:0] line_rdata   [4];
  logic         line_ce      [4];
  logic         line_we      [4];
  logic [7:0]   line_addr    [4];
  logic [127:0] line_wdata   [4];
  logic         line_ce_q    [4];
  logic         line_we_q    [4];
  logic [7:0]   line_addr_q  [4];
  logic [127:0] line_wdata_q [4];
  logic [2:0]   line_requests [4];

  logic         wb_valid;
  logic [127:0] wb_word;
  logic         wb_request   [4];
  logic         state_read   [4];
  logic         slot_read    [4];
  logic         held_valid   [2];
  logic [7:0]   held_address [2];
  logic [127:0] held_word    [2];
  logic         ll_pop       [2];

  typedef struct packed {
    logic [1:0]   level;
    logic [7:0]   address;
    logic [127:0] data;
  } ll_word_t;

  ll_word_t   ll_head  [2];
  logic [2:0] ll_count [2];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      state_read[n] = issue.valid && issue.read && (issue.line == 2'(n));
      wb_request[n] = wb_valid && (wb_line[WRITE_BACK-3] == 2'(n));
      slot_read[n]  = (n >= 2) && fetch[n & 1];
    end

    // Reads first. A level-2 write that meets a read of its line waits one
    // cycle in the line's write buffer; reads of one line are never in
    // consecutive cycles, so the next cycle is free.
    for (int n = 0; n < 4; n++) begin
      line_ce[n]       = 1'b0;
      line_we[n]       = 1'b0;
      line_addr[n]     = line_addr_q[n];
      line_wdata[n]    = wb_word;
      line_requests[n] = '0;
      if (state_read[n]) begin
        line_ce[n]       = 1'b1;
        line_addr[n]     = issue.address;
        line_requests[n] = line_requests[n] + 3'd1;
      end
      if (slot_read[n]) begin
        line_ce[n]       = 1'b1;
        line_addr[n]     = fetch_address[n & 1];
        line_requests[n] = line_requests[n] + 3'd1;
      end
    end

    for (int n = 0; n < 2; n++) begin
      if (!state_read[n] && (held_valid[n] || wb_request[n])) begin
        line_ce[n]       = 1'b1;
        line_we[n]       = 1'b1;
        line_addr[n]     = held_valid[n] ? held_address[n] : wb_address[WRITE_BACK-3];
        line_wdata[n]    = held_valid[n] ? held_word[n] : wb_word;
        line_requests[n] = line_requests[n] + 3'd1;
      end
    end

    // Lines 2 and 3: write-backs, then LL words in the cycles left
    for (int n = 2; n < 4; n++) begin
      if (wb_request[n]) begin
        line_ce[n]       = 1'b1;
        line_we[n]       = 1'b1;
        line_addr[n]     = wb_address[WRITE_BACK-3];
        line_requests[n] = line_requests[n] + 3'd1;
      end
      ll_pop[n-2] = !state_read[n] && !slot_read[n] && !wb_request[n] && (ll_count[n-2] != '0);
      if (ll_pop[n-2]) begin
        line_ce[n]       = 1'b1;
        line_we[n]       = 1'b1;
        line_addr[n]     = ll_head[n-2].address;
        line_wdata[n]    = ll_head[n-2].data;
        line_requests[n] = line_requests[n] + 3'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      for (int n = 0; n < 2; n++) begin
        held_valid[n] <= 1'b0;
      end
    end else begin
      for (int n = 0; n < 2; n++) begin
        held_valid[n] <= (held_valid[n] || wb_request[n]) && state_read[n];
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int n = 0; n < 2; n++) begin
      if (wb_request[n] && !held_valid[n]) begin
        held_address[n] <= wb_address[WRITE_BACK-3];
        held_word[n]    <= wb_word;
      end
    end
  end

  // Two lanes access a macro only in the first cycle of a step
  always_ff @(posedge cycle_clk) begin
    if (rst_local) begin
      for (int n = 0; n < 4; n++) begin
        line_ce_q[n] <= 1'b0;
      end
    end else begin
      for (int n = 0; n < 4; n++) begin
        line_ce_q[n] <= line_ce[n] && phase;
      end
    end
  end

  always_ff @(posedge cycle_clk) begin
    for (int n = 0; n < 4; n++) begin
      line_we_q[n]    <= line_we[n];
      line_addr_q[n]  <= line_addr[n];
      line_wdata_q[n] <= line_wdata[n];
    end
  end

  sram_256x128 u_lx_line0 (
    .clk   (cycle_clk),
    .ce    (line_ce_q[0]),
    .we    (line_we_q[0]),
    .addr  (line_addr_q[0]),
    .wdata (line_wdata_q[0]),
    .rdata (line_rdata[0])
  );

  sram_256x128 u_lx_line1 (
    .clk   (cycle_clk),
    .ce    (line_ce_q[1]),
    .we    (line_we_q[1]),
    .addr  (line_addr_q[1]),
    .wdata (line_wdata_q[1]),
    .rdata (line_rdata[1])
  );

  sram_256x128 u_lx_line2 (
    .clk   (cycle_clk),
    .ce    (line_ce_q[2]),
    .we    (line_we_q[2]),
    .addr  (line_addr_q[2]),
    .wdata (line_wdata_q[2]),
    .rdata (line_rdata[2])
  );

  sram_256x128 u_lx_line3 (
    .clk   (cycle_clk),
    .ce    (line_ce_q[3]),
    .we    (line_we_q[3]),
    .addr  (line_addr_q[3]),
    .wdata (line_wdata_q[3]),
    .rdata (line_rdata[3])
  );

  // =========================================================================
  // Slot words and x
  // =========================================================================

  logic         slot_access [2];
  logic         slot_return [2];
  logic [127:0] slot_x      [2];
  logic [127:0] x_word;

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      for (int n = 0; n < 2; n++) begin
        slot_access[n] <= 1'b0;
        slot_return[n] <= 1'b0;
      end
    end else begin
      for (int n = 0; n < 2; n++) begin
        slot_access[n] <= fetch[n];
        slot_return[n] <= slot_access[n];
      end
    end
  end

  // Two lanes take the word in the cycle after its access, a step ahead
  // of the four-lane slot_return, so its first pair needs no bypass.
  always_ff @(posedge gclk) begin
    for (int n = 0; n < 2; n++) begin
      if ((LANES == 4) ? slot_return[n] : slot_access[n]) begin
        slot_x[n] <= line_rdata[n + 2];
      end
    end
  end

  // A word may be read in the issue cycle of its first pair, whose x is
  // then taken from the macro's output instead of the word register
  always_comb begin
    if ((LANES == 4) && slot_return[lane_pair[0].slot_line]) begin
      x_word = line_rdata[{1'b1, lane_pair[0].slot_line}];
    end else begin
      x_word = slot_x[lane_pair[0].slot_line];
    end
  end

  logic [31:0] x_next;
  logic [31:0] x_value;

  assign x_next = lane_pair[0].from_slot ? x_word[32*lane_pair[0].slot_pair +: 32] : row_x[1];

  always_ff @(posedge gclk) begin
    x_value <= x_next;
  end

  // =========================================================================
  // Lane
  // =========================================================================

  localparam int COLUMNS = LANES / 2;

  logic                  lane_valid;
  logic [3:0]            lane_kind;
  logic                  lane_top2;
  logic                  lane_top4;
  logic                  lane_out;
  logic                  lane_full;
  logic                  lane_second;
  logic [16*COLUMNS-1:0] lane_x;
  logic [64*COLUMNS-1:0] lane_word;
  tag_t                  lane_tag;
  logic                  out_valid;
  logic                  out_high;
  logic [15:0]           out_even;
  logic [15:0]           out_odd;
  logic                  out_full;
  tag_t                  out_tag;

  if (LANES == 4) begin : g_lane_pair

    assign lane_valid  = lane_pair[1].valid;
    assign lane_kind   = lane_pair[1].kind;
    assign lane_top2   = lane_pair[1].top2;
    assign lane_top4   = lane_pair[1].top4;
    assign lane_out    = lane_pair[1].out;
    assign lane_full   = lane_pair[1].full;
    assign lane_second = 1'b0;
    assign lane_x      = x_value;
    assign lane_word   = line_rdata[lane_pair[1].line];
    assign lane_tag    = lane_pair[1].tag;

  end else begin : g_lane_column

    // The macro's read data lasts one cycle, so the odd column's half of
    // the word is held for the step's first cycle, in which that column
    // enters the lane. The even column enters in the second cycle of the
    // step after the issue, from the read data and x_next.
    issue_t      column;
    logic [63:0] word_second;

    always_ff @(posedge gclk) begin
      word_second <= line_rdata[lane_pair[0].line][127:64];
    end

    assign column      = phase ? lane_pair[0] : lane_pair[1];
    assign lane_valid  = column.valid;
    assign lane_kind   = column.kind;
    assign lane_top2   = column.top2;
    assign lane_top4   = column.top4;
    assign lane_out    = column.out;
    assign lane_full   = column.full;
    assign lane_second = !phase;
    assign lane_x      = phase ? x_next[15:0] : x_value[31:16];
    assign lane_word   = phase ? line_rdata[lane_pair[0].line][63:0] : word_second;
    assign lane_tag    = column.tag;

  end

  lx_lane #(.TAG_WIDTH(TAG_WIDTH), .COLUMNS(COLUMNS)) u_lx_lane (
    .clk       (cycle_clk),
    .rst       (rst_local),
    .in_valid  (lane_valid),
    .in_kind   (lane_kind),
    .in_top2   (lane_top2),
    .in_top4   (lane_top4),
    .in_out    (lane_out),
    .in_full   (lane_full),
    .in_second (lane_second),
    .in_x      (lane_x),
    .in_word   (lane_word),
    .in_tag    (lane_tag),
    .wb_valid  (wb_valid),
    .wb_word   (wb_word),
    .out_valid (out_valid),
    .out_high  (out_high),
    .out_even  (out_even),
    .out_odd   (out_odd),
    .out_full  (out_full),
    .out_tag   (out_tag)
  );

  assign v_valid     = out_valid;
  assign v_high      = out_high;
  assign v_even      = out_even;
  assign v_odd       = out_odd;
  assign v_full      = out_full;
  assign v_first     = out_tag.first;
  assign v_last      = out_tag.last;
  assign v_high_last = out_tag.high_last;
  assign v_level     = out_tag.level;
  assign v_row       = out_tag.row;
  assign v_buffer    = out_tag.buffer;

  // =========================================================================
  // LL writer
  // =========================================================================

  // Eight values make a word; the last word of a row may be partial
  logic [15:0] ll_gather [7];
  logic        ll_gathering;
  logic        ll_push;
  logic [5:0]  ll_slot_word;
  ll_word_t    ll_new;
  logic        ll_new_line;

  assign ll_push      = ll_valid && ((ll_index[2:0] == 3'd7) || ll_last);
  assign ll_slot_word = buffer_base[ll_buffer] + ll_index[8:3];
  assign ll_new_line  = ll_slot_word[0];

  always_comb begin
    ll_new.level   = ll_level;
    ll_new.address = {3'b111, ll_slot_word[5:1]};
    for (int i = 0; i < 8; i++) begin
      if (i == 7 || 3'(i) == ll_index[2:0]) begin
        ll_new.data[16*i +: 16] = ll_value;
      end else begin
        ll_new.data[16*i +: 16] = ll_gather[i];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (ll_valid && (ll_index[2:0] != 3'd7)) begin
      ll_gather[ll_index[2:0]] <= ll_value;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      ll_gathering <= 1'b0;
    end else if (ll_valid) begin
      ll_gathering <= !ll_push;
    end
  end

  // One FIFO for each of lines 2 and 3
  ll_word_t   ll_fifo [2][LL_DEPTH];
  logic [1:0] ll_write_ptr [2];
  logic [1:0] ll_read_ptr  [2];
  logic       ll_push_line [2];

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      ll_push_line[n] = ll_push && (ll_new_line == 1'(n));
      ll_head[n]      = ll_fifo[n][ll_read_ptr[n]];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      for (int n = 0; n < 2; n++) begin
        ll_write_ptr[n] <= '0;
        ll_read_ptr[n]  <= '0;
        ll_count[n]     <= '0;
      end
    end else begin
      for (int n = 0; n < 2; n++) begin
        ll_write_ptr[n] <= ll_write_ptr[n] + 2'(ll_push_line[n]);
        ll_read_ptr[n]  <= ll_read_ptr[n] + 2'(ll_pop[n]);
        ll_count[n]     <= ll_count[n] + 3'(ll_push_line[n]) - 3'(ll_pop[n]);
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int n = 0; n < 2; n++) begin
      if (ll_push_line[n]) begin
        ll_fifo[n][ll_write_ptr[n]] <= ll_new;
      end
    end
  end

  // A row is done in the cycle that writes its last word left in the
  // FIFOs. Words of one level wait in both FIFOs, so they are counted.
  logic [2:0] level_words [3];
  logic [1:0] level_pops  [3];
  logic       level_last  [3];
  logic       done_now;
  logic [1:0] done_level;

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      level_pops[l] = 2'(ll_pop[0] && ll_head[0].level == 2'(l)) + 2'(ll_pop[1] && ll_head[1].level == 2'(l));
    end
    done_now   = 1'b0;
    done_level = '0;
    for (int l = 2; l >= 0; l--) begin
      if (level_last[l] && level_words[l] == 3'(level_pops[l])) begin
        done_now   = 1'b1;
        done_level = 2'(l);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      ll_done <= 1'b0;
      for (int l = 0; l < 3; l++) begin
        level_words[l] <= '0;
        level_last[l]  <= 1'b0;
      end
    end else begin
      ll_done <= done_now;
      for (int l = 0; l < 3; l++) begin
        level_words[l] <= level_words[l] + 3'(ll_push && ll_level == 2'(l)) - 3'(level_pops[l]);
        if (ll_push && ll_last && ll_level == 2'(l)) begin
          level_last[l] <= 1'b1;
        end else if (done_now && done_level == 2'(l)) begin
          level_last[l] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    ll_done_level <= done_level;
  end

  // =========================================================================
  // Idle
  // =========================================================================

  // The lane is drained ten cycles after the last issue
  logic [3:0] lane_drain;

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      lane_drain <= '0;
      vert_idle  <= 1'b1;
    end else begin
      lane_drain <= issue.valid ? 4'd10 : lane_drain - 4'(lane_drain != '0);
      vert_idle  <= !pair_valid && !row_pair.valid && !next_valid && !job_active && (lane_drain == '0) &&
                    !held_valid[0] && !held_valid[1] && !ll_gathering && !ll_valid &&
                    (ll_count[0] == '0) && (ll_count[1] == '0);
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
      for (int n = 2; n < 4; n++) begin
        assert (!(wb_request[n] && (state_read[n] || slot_read[n])))
          else $error("lx_vert: write-back meets a read of line %0d", n);
      end
      for (int n = 0; n < 2; n++) begin
        assert (!(held_valid[n] && wb_request[n]))
          else $error("lx_vert: two write-backs wait for line %0d", n);
        assert (!(ll_push_line[n] && ll_count[n] == 3'(LL_DEPTH) && !ll_pop[n]))
          else $error("lx_vert: LL write FIFO of line %0d overflows", n + 2);
      end
      assert (!(row_pair.valid && job_issue))
        else $error("lx_vert: a free job meets a level-2 row pass");
    end
  end

  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $error("lx_vert: LANES must be 2 or 4, not %0d", LANES);
  end

endmodule
