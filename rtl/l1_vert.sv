// ===========================================================================
// l1_vert.sv : level-1 vertical lifting engine, two or four lanes
// ===========================================================================

module l1_vert #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        run_next,
  input  logic        scan_en,
  input  logic        tile_start,
  input  logic        tile_active,

  input  logic [9:0]  cfg_beats,
  input  logic [31:0] cfg_last_line,
  input  logic        cfg_signed,

  input  logic                               beat_valid,
  input  logic [10*LANES-1:0]                beat_samples,
  input  logic [$clog2(2048 / LANES) - 1:0]  beat_index,
  input  logic [31:0]                        beat_line,

  output logic                               row_valid,
  output logic                               row_high,
  output logic                               row_first,
  output logic                               row_second,
  output logic                               row_last,
  output logic [16*LANES-1:0]                row_data
);

  // A slot is one column of every lane: a beat at four lanes, a pair of
  // samples at two
  localparam int SLOT_BITS = $clog2(2048 / LANES);

  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $error("l1_vert: LANES = %0d is not built; use 2 or 4", LANES);
  end

  // Per-column pass controls, carried with each slot down the pipeline
  typedef struct packed {
    logic                 valid;
    logic [SLOT_BITS-1:0] beat;
    logic                 write;
    logic [SLOT_BITS-2:0] word;
    logic                 first;
    logic                 second;
    logic                 last;
    logic                 a_base_x;
    logic                 a_tap_f2;
    logic                 b_base_f2;
    logic                 c_base_f1;
    logic                 a_zero;
    logic                 b_zero;
    logic                 b_mirror;
    logic                 q_mirror;
    logic                 write_f1_p;
    logic                 write_f2_x;
    logic                 d_base_q;
    logic                 write_q_qn;
    logic                 write_q_s1;
    logic                 d_mirror;
    logic                 write_f1_d2;
    logic                 write_t_tn;
    logic                 write_u_s1;
    logic                 write_u_un;
    logic                 out_low;
    logic                 out_high;
    logic                 out_copy;
    logic                 pick_low;
  } slot_t;

  // ===========================================================================
  // Clock gate
  // ===========================================================================

  logic rst_local;
  logic run;
  logic busy;
  logic gate_enable;
  logic gclk;

  always_ff @(posedge clk) begin
    rst_local <= rst;
    run       <= run_next;
  end

  assign gate_enable = (run && (tile_active || busy)) || rst_local;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // ===========================================================================
  // Tile constants
  // ===========================================================================

  logic [SLOT_BITS-1:0] last_beat;
  logic                 beats_odd;
  logic                 drain_late;
  logic                 height_odd;
  logic                 height_one;
  logic                 height_two;
  logic                 height_three;
  logic                 height_four;

  // Two lanes take two slots a beat, so a line never ends on a lone column
  if (LANES == 4) begin : g_slots_beat
    always_ff @(posedge clk) begin
      last_beat <= 9'(cfg_beats - 10'd1);
    end

    assign beats_odd  = cfg_beats[0];
    assign drain_late = 1'b0;
  end else begin : g_slots_pair
    always_ff @(posedge clk) begin
      last_beat <= {9'(cfg_beats - 10'd1), 1'b1};
    end

    assign beats_odd = 1'b0;

    // A last line of odd BEATS with a gap inside it delays the drain by two
    // cycles, as the ingress delays the next line after such a line (the
    // LL1 source rules of the levels 2 to 5 engine). The engine's clock
    // runs only with run high, so an edge without a slot inside a line is
    // a gap in the input.
    logic line_open;
    logic line_gapped;

    always_ff @(posedge gclk) begin
      if (rst_local || tile_start) begin
        line_open   <= 1'b0;
        line_gapped <= 1'b0;
      end else if (beat_valid && beat_index == last_beat) begin
        line_open <= 1'b0;
      end else if (beat_valid && beat_index == '0) begin
        line_open   <= 1'b1;
        line_gapped <= 1'b0;
      end else if (line_open && !beat_valid) begin
        line_gapped <= 1'b1;
      end
    end

    assign drain_late = line_gapped && cfg_beats[0];
  end

  assign height_odd   = !cfg_last_line[0];
  assign height_one   = cfg_last_line == 32'd0;
  assign height_two   = cfg_last_line == 32'd1;
  assign height_three = cfg_last_line == 32'd2;
  assign height_four  = cfg_last_line == 32'd3;

  // ===========================================================================
  // Drain passes
  // ===========================================================================

  // After the last line the remaining rows leave one per pass, without
  // input. An even height runs passes 0 to 3, an odd height passes 0 to 3
  // with the roles of even and odd swapped, and heights 2 and 3 skip the
  // pass that would produce nothing.
  logic                 drain_run;
  logic                 drain_hold;
  logic                 drain_wait;
  logic [1:0]           drain_pass;
  logic [SLOT_BITS-1:0] drain_beat;
  logic                 input_last;

  assign input_last = beat_valid && !drain_run && beat_line == cfg_last_line && beat_index == last_beat;

  // Only a two-lane drain waits after a gapped line, so the four-lane drain
  // has no wait register. Both are written out in full, because folding
  // them into one block changed the mapping of the two-lane netlist.
  if (LANES == 4) begin : g_drain_beat
    assign drain_wait = 1'b0;

    always_ff @(posedge gclk) begin
      if (rst_local || tile_start) begin
        drain_run  <= 1'b0;
        drain_hold <= 1'b0;
        drain_pass <= '0;
        drain_beat <= '0;
      end else if (input_last) begin
        drain_run  <= !height_one;
        drain_hold <= beats_odd;
        drain_pass <= height_three ? 2'd1 : 2'd0;
        drain_beat <= '0;
      end else if (drain_run) begin
        if (drain_hold) begin
          drain_hold <= 1'b0;
        end else if (drain_beat == last_beat) begin
          drain_beat <= '0;
          drain_hold <= beats_odd;
          drain_run  <= drain_pass != 2'd3;
          drain_pass <= (height_two && drain_pass == 2'd0) ? 2'd2 : drain_pass + 2'd1;
        end else begin
          drain_beat <= drain_beat + 1'b1;
        end
      end
    end
  end else begin : g_drain_pair
    always_ff @(posedge gclk) begin
      if (rst_local || tile_start) begin
        drain_run  <= 1'b0;
        drain_hold <= 1'b0;
        drain_wait <= 1'b0;
        drain_pass <= '0;
        drain_beat <= '0;
      end else if (input_last) begin
        drain_run  <= !height_one;
        drain_hold <= beats_odd || drain_late;
        drain_wait <= drain_late;
        drain_pass <= height_three ? 2'd1 : 2'd0;
        drain_beat <= '0;
      end else if (drain_run) begin
        if (drain_wait) begin
          drain_wait <= 1'b0;
        end else if (drain_hold) begin
          drain_hold <= 1'b0;
        end else if (drain_beat == last_beat) begin
          drain_beat <= '0;
          drain_hold <= beats_odd;
          drain_run  <= drain_pass != 2'd3;
          drain_pass <= (height_two && drain_pass == 2'd0) ? 2'd2 : drain_pass + 2'd1;
        end else begin
          drain_beat <= drain_beat + 1'b1;
        end
      end
    end
  end

  // ===========================================================================
  // Slot decode
  // ===========================================================================

  slot_t slot_v0;

  logic                 lone_pending;
  logic [SLOT_BITS-2:0] lone_word;
  logic                 slot_valid;
  logic [SLOT_BITS-1:0] slot_beat;
  logic                 phantom;

  logic line_zero;
  logic line_odd;
  logic line_two;
  logic line_four;
  logic line_last;
  logic line_above_four;

  logic kind_zero;
  logic kind_odd;
  logic kind_two;
  logic kind_even;
  logic kind_drain_even;
  logic kind_drain_odd;
  logic kind_drain_second;
  logic kind_drain_last;

  assign slot_valid = drain_run ? !drain_hold : beat_valid;
  assign slot_beat  = drain_run ? drain_beat : beat_index;

  // The empty slot after a lone last column carries that column's write
  assign phantom = !slot_valid && lone_pending;

  assign line_zero       = beat_line == 32'd0;
  assign line_odd        = beat_line[0];
  assign line_two        = beat_line == 32'd2;
  assign line_four       = beat_line == 32'd4;
  assign line_last       = beat_line == cfg_last_line;
  assign line_above_four = beat_line > 32'd4;

  // Input lines
  assign kind_zero = !drain_run && line_zero;
  assign kind_odd  = !drain_run && line_odd;
  assign kind_two  = !drain_run && line_two;
  assign kind_even = !drain_run && !line_odd && !line_zero && !line_two;

  // Drain passes
  assign kind_drain_even   = drain_run && !height_odd && drain_pass == 2'd0;
  assign kind_drain_odd    = drain_run && (height_odd ? !drain_pass[0] : drain_pass[0]);
  assign kind_drain_second = drain_run && (height_odd ? drain_pass == 2'd1 : drain_pass == 2'd2);
  assign kind_drain_last   = drain_run && height_odd && drain_pass == 2'd3;

  always_comb begin
    slot_v0 = '0;
    slot_v0.valid  = slot_valid;
    slot_v0.beat   = slot_beat;
    slot_v0.write  = (slot_valid && slot_beat[0]) || phantom;
    slot_v0.word   = slot_valid ? slot_beat[SLOT_BITS-1:1] : lone_word;
    slot_v0.first  = slot_beat == SLOT_BITS'(0);
    slot_v0.second = slot_beat == SLOT_BITS'(1);
    slot_v0.last   = slot_beat == last_beat;

    slot_v0.a_base_x    = kind_odd;
    slot_v0.a_tap_f2    = kind_odd || kind_drain_even;
    slot_v0.b_base_f2   = kind_two || (kind_drain_even && height_two);
    slot_v0.c_base_f1   = kind_drain_last;
    slot_v0.a_zero      = kind_drain_second || kind_drain_last;
    slot_v0.b_zero      = kind_drain_last;
    slot_v0.b_mirror    = kind_two || (kind_drain_even && height_two);
    slot_v0.q_mirror    = (kind_two && height_three) || (kind_even && line_last);
    slot_v0.write_f1_p  = kind_odd;
    slot_v0.write_f2_x  = kind_zero || kind_two || kind_even;
    slot_v0.d_base_q    = kind_drain_last;
    slot_v0.write_q_qn  = kind_two || kind_even;
    slot_v0.write_q_s1  = kind_drain_even;
    slot_v0.d_mirror    = (kind_even && line_four) || (kind_drain_even && height_four)
                          || (kind_drain_second && (height_two || height_three))
                          || kind_drain_last;
    slot_v0.write_f1_d2 = kind_even || kind_drain_even || kind_drain_second;
    slot_v0.write_t_tn  = kind_two || kind_even || kind_drain_even;
    slot_v0.write_u_s1  = kind_two || (kind_drain_even && height_two);
    slot_v0.write_u_un  = kind_even || (kind_drain_even && !height_two);

    slot_v0.out_low  = kind_even || (kind_drain_even && !height_two) || kind_drain_second
                       || kind_drain_last;
    slot_v0.out_high = (kind_odd && line_above_four) || kind_drain_odd;
    slot_v0.out_copy = kind_zero && height_one;
    slot_v0.pick_low = !slot_v0.out_high && !slot_v0.out_copy;
  end

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      lone_pending <= 1'b0;
    end else begin
      lone_pending <= slot_valid && slot_v0.last && beats_odd;
    end
  end

  always_ff @(posedge gclk) begin
    if (slot_valid) begin
      lone_word <= slot_beat[SLOT_BITS-1:1];
    end
  end

  // ===========================================================================
  // Control pipeline
  // ===========================================================================

  slot_t slot_p1;
  slot_t slot_p2;
  slot_t slot_p3;
  slot_t slot_unpack;
  slot_t slot_s1;
  slot_t slot_s2;
  slot_t slot_s3;
  slot_t slot_s4;

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      slot_p1     <= '0;
      slot_p2     <= '0;
      slot_p3     <= '0;
      slot_unpack <= '0;
      slot_s1     <= '0;
      slot_s2     <= '0;
      slot_s3     <= '0;
      slot_s4     <= '0;
    end else begin
      slot_p1     <= slot_v0;
      slot_p2     <= slot_p1;
      slot_p3     <= slot_p2;
      slot_unpack <= slot_p3;
      slot_s1     <= slot_unpack;
      slot_s2     <= slot_s1;
      slot_s3     <= slot_s2;
      slot_s4     <= slot_s3;
    end
  end

  // ===========================================================================
  // Line SRAM access
  // ===========================================================================

  // A word is read when the first column of its pair enters and written
  // when its second column leaves stage 4. A write that meets a read waits
  // one cycle in the write buffer. Reads and writes are each at least two
  // cycles apart, so the buffer is always free again one cycle later.
  logic                 read_request;
  logic                 write_request;
  logic                 issue_read;
  logic                 issue_pending;
  logic                 issue_write;
  logic                 pending_load;
  logic                 pending_valid;
  logic [SLOT_BITS-2:0] pending_addr;
  logic                 sram_ce;
  logic                 sram_we;
  logic [7:0]           sram_addr;
  logic                 read_pending;

  logic                 line_ce    [4];
  logic                 line_we    [4];
  logic [7:0]           line_addr  [4];
  logic [127:0]         line_wdata [4];
  logic [127:0]         line_rdata [4];
  logic [127:0]         lane_rdata [LANES];
  logic [127:0]         lane_wdata [LANES];

  assign read_request  = slot_v0.valid && !slot_v0.beat[0];
  assign write_request = slot_s4.write;

  if (LANES == 4) begin : g_access_beat

    assign issue_read    = read_request;
    assign issue_pending = !read_request && pending_valid;
    assign issue_write   = !read_request && !pending_valid && write_request;
    assign pending_load  = write_request && (read_request || pending_valid);

    always_ff @(posedge gclk) begin
      if (rst_local) begin
        sram_ce       <= 1'b0;
        sram_we       <= 1'b0;
        pending_valid <= 1'b0;
        read_pending  <= 1'b0;
      end else begin
        sram_ce       <= issue_read || issue_pending || issue_write;
        sram_we       <= issue_pending || issue_write;
        pending_valid <= pending_load || (pending_valid && read_request);
        read_pending  <= sram_ce && !sram_we;
      end
    end

    always_ff @(posedge gclk) begin
      if (issue_read) begin
        sram_addr <= slot_v0.beat[8:1];
      end else if (issue_pending) begin
        sram_addr <= pending_addr;
      end else if (issue_write) begin
        sram_addr <= slot_s4.word;
      end
    end

    // One SRAM a lane, all on one address
    for (genvar line = 0; line < 4; line++) begin : g_line
      assign line_ce[line]    = sram_ce;
      assign line_we[line]    = sram_we;
      assign line_addr[line]  = sram_addr;
      assign line_wdata[line] = lane_wdata[line];
      assign lane_rdata[line] = line_rdata[line];
    end

  end else begin : g_access_pair

    // Lane l keeps its even words in u_l1_line<2l> and its odd words in
    // u_l1_line<2l+1>. Both lanes share the address and enables of a bank.
    // A read and a write meet only in the same bank, and the write buffer
    // is shared by the two banks because a lane still writes at most one
    // word every two cycles.
    logic       read_bank;
    logic       write_bank;
    logic       pending_bank;
    logic       read_meets_write;
    logic       read_meets_pending;
    logic [1:0] bank_ce;
    logic [1:0] bank_we;
    logic [7:0] bank_addr [2];
    logic       read_odd;

    assign read_bank          = slot_v0.beat[1];
    assign write_bank         = slot_s4.word[0];
    assign pending_bank       = pending_addr[0];
    assign read_meets_write   = read_request && read_bank == write_bank;
    assign read_meets_pending = read_request && read_bank == pending_bank;

    assign issue_read    = read_request;
    assign issue_pending = pending_valid && !read_meets_pending;
    assign issue_write   = write_request && !read_meets_write && !pending_valid;
    assign pending_load  = write_request && (read_meets_write || pending_valid);

    always_ff @(posedge gclk) begin
      if (rst_local) begin
        bank_ce       <= '0;
        bank_we       <= '0;
        pending_valid <= 1'b0;
        read_pending  <= 1'b0;
      end else begin
        for (int bank = 0; bank < 2; bank++) begin
          bank_ce[bank] <= (issue_read && read_bank == 1'(bank))
                           || (issue_pending && pending_bank == 1'(bank))
                           || (issue_write && write_bank == 1'(bank));
          bank_we[bank] <= (issue_pending && pending_bank == 1'(bank))
                           || (issue_write && write_bank == 1'(bank));
        end
        pending_valid <= pending_load || (pending_valid && read_meets_pending);
        read_pending  <= |(bank_ce & ~bank_we);
      end
    end

    always_ff @(posedge gclk) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (issue_read && read_bank == 1'(bank)) begin
          bank_addr[bank] <= slot_v0.beat[SLOT_BITS-1:2];
        end else if (issue_pending && pending_bank == 1'(bank)) begin
          bank_addr[bank] <= pending_addr[SLOT_BITS-2:1];
        end else if (issue_write && write_bank == 1'(bank)) begin
          bank_addr[bank] <= slot_s4.word[SLOT_BITS-2:1];
        end
      end
      read_odd <= bank_ce[1] && !bank_we[1];
    end

    for (genvar line = 0; line < 4; line++) begin : g_line
      assign line_ce[line]    = bank_ce[line % 2];
      assign line_we[line]    = bank_we[line % 2];
      assign line_addr[line]  = bank_addr[line % 2];
      assign line_wdata[line] = lane_wdata[line / 2];
    end

    for (genvar lane = 0; lane < 2; lane++) begin : g_read
      assign lane_rdata[lane] = read_odd ? line_rdata[2*lane + 1] : line_rdata[2*lane];
    end

  end

  always_ff @(posedge gclk) begin
    if (pending_load) begin
      pending_addr <= slot_s4.word;
    end
  end

  // ===========================================================================
  // Line SRAMs
  // ===========================================================================

  sram_256x128 u_l1_line0 (
    .clk   (gclk),
    .ce    (line_ce[0]),
    .we    (line_we[0]),
    .addr  (line_addr[0]),
    .wdata (line_wdata[0]),
    .rdata (line_rdata[0])
  );

  sram_256x128 u_l1_line1 (
    .clk   (gclk),
    .ce    (line_ce[1]),
    .we    (line_we[1]),
    .addr  (line_addr[1]),
    .wdata (line_wdata[1]),
    .rdata (line_rdata[1])
  );

  sram_256x128 u_l1_line2 (
    .clk   (gclk),
    .ce    (line_ce[2]),
    .we    (line_we[2]),
    .addr  (line_addr[2]),
    .wdata (line_wdata[2]),
    .rdata (line_rdata[2])
  );

  sram_256x128 u_l1_line3 (
    .clk   (gclk),
    .ce    (line_ce[3]),
    .we    (line_we[3]),
    .addr  (line_addr[3]),
    .wdata (line_wdata[3]),
    .rdata (line_rdata[3])
  );

  // ===========================================================================
  // Lanes
  // ===========================================================================

  logic [9:0]         lane_sample [LANES];
  logic signed [15:0] lane_value  [LANES];

  if (LANES == 4) begin : g_sample_beat
    for (genvar lane = 0; lane < 4; lane++) begin : g_shift
      assign lane_sample[lane] = beat_samples[10*lane +: 10];
    end
  end else begin : g_sample_pair
    // The pair comes straight from the ingress queue, so the DC level shift
    // is made here, in front of the lane's first register
    for (genvar lane = 0; lane < 2; lane++) begin : g_shift
      assign lane_sample[lane] = {beat_samples[10*lane + 9] ^ !cfg_signed,
                                  beat_samples[10*lane +: 9]};
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    l1_vert_lane u_lane (
      .clk           (gclk),
      .sample        (lane_sample[lane]),
      .sram_rdata    (lane_rdata[lane]),
      .read_capture  (read_pending),
      .column_odd    (slot_p3.beat[0]),
      .a_base_x      (slot_p3.a_base_x),
      .a_tap_f2      (slot_p3.a_tap_f2),
      .b_base_f2     (slot_p3.b_base_f2),
      .c_base_f1     (slot_p3.c_base_f1),
      .a_zero        (slot_p3.a_zero),
      .b_zero        (slot_p3.b_zero),
      .b_mirror      (slot_unpack.b_mirror),
      .q_mirror      (slot_unpack.q_mirror),
      .write_f1_p    (slot_unpack.write_f1_p),
      .write_f2_x    (slot_unpack.write_f2_x),
      .d_base_q      (slot_s1.d_base_q),
      .write_q_qn    (slot_s1.write_q_qn),
      .write_q_s1    (slot_s1.write_q_s1),
      .d_mirror      (slot_s2.d_mirror),
      .write_f1_d2   (slot_s2.write_f1_d2),
      .write_t_tn    (slot_s2.write_t_tn),
      .write_u_s1    (slot_s2.write_u_s1),
      .pick_copy     (slot_s2.out_copy),
      .write_u_un    (slot_s3.write_u_un),
      .pick_low      (slot_s3.pick_low),
      .stash_load    (slot_s4.valid && !slot_s4.beat[0]),
      .write_load    (issue_write),
      .pending_load  (pending_load),
      .pending_issue (issue_pending),
      .sram_wdata    (lane_wdata[lane]),
      .row_value     (lane_value[lane])
    );

    assign row_data[16*lane +: 16] = lane_value[lane];
  end

  // ===========================================================================
  // Row output
  // ===========================================================================

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= slot_s4.valid && (slot_s4.out_low || slot_s4.out_high || slot_s4.out_copy);
    end
  end

  always_ff @(posedge gclk) begin
    row_high   <= slot_s4.out_high;
    row_first  <= slot_s4.first;
    row_second <= slot_s4.second;
    row_last   <= slot_s4.last;
  end

  // ===========================================================================
  // Busy
  // ===========================================================================

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      busy <= 1'b0;
    end else begin
      busy <= drain_run || pending_valid || row_valid || slot_p1.valid || slot_p1.write
              || slot_p2.valid || slot_p3.valid || slot_unpack.valid || slot_s1.valid
              || slot_s2.valid || slot_s3.valid || slot_s4.valid || slot_s4.write;
    end
  end

endmodule
