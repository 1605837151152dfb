// ===========================================================================
// lx_horz.sv : row pipe, subband packing and beat merge of levels 2-5
// ===========================================================================

module lx_horz #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               run_next,
  input  logic               tile_active,
  input  logic               lx_busy,
  input  logic               v_valid,
  input  logic               v_high,
  input  logic signed [15:0] v_even,
  input  logic signed [15:0] v_odd,
  input  logic               v_full,
  input  logic               v_first,
  input  logic               v_last,
  input  logic               v_high_last,
  input  logic [1:0]         v_level,
  input  logic [2:0]         v_row,
  input  logic [1:0]         v_buffer,
  output logic               ll_valid,
  output logic [15:0]        ll_value,
  output logic [8:0]         ll_index,
  output logic               ll_last,
  output logic [1:0]         ll_level,
  output logic [1:0]         ll_buffer,
  output logic               beat_valid,
  output logic [31:0]        beat_data,
  output logic [15:0]        beat_user,
  output logic               beat_last,
  output logic               horz_idle
);

  localparam int TAG_WIDTH   = 9;
  localparam int MERGE_DEPTH = 8;

  // Band codes: 0 LL5, 1 HL, 2 LH, 3 HH
  localparam logic [1:0] BAND_LL = 2'd0;
  localparam logic [1:0] BAND_HL = 2'd1;
  localparam logic [1:0] BAND_LH = 2'd2;
  localparam logic [1:0] BAND_HH = 2'd3;

  typedef struct packed {
    logic       high;
    logic       high_last;
    logic [1:0] level;
    logic [2:0] row;
    logic [1:0] buffer;
  } tag_t;

  typedef struct packed {
    logic        last;
    logic [15:0] user;
    logic [31:0] data;
  } beat_t;

  // =========================================================================
  // Clock gate and reset
  // =========================================================================

  logic run;
  logic rst_local;
  logic gate_enable;
  logic gclk;
  logic beat_ready;

  always_ff @(posedge clk) begin
    run       <= run_next;
    rst_local <= rst;
  end

  if (LANES == 4) begin : g_four

    assign gate_enable = (run & (tile_active | lx_busy)) | rst_local;
    assign beat_ready  = beat_valid;

  end else begin : g_two

    // The unit advances in the second cycle of every step, and its beat is
    // offered to the egress in the step's first cycle only. The phase
    // follows lx_vert's, on the same enable and reset.
    logic phase;

    always_ff @(posedge clk) begin
      if (rst_local) begin
        phase <= 1'b0;
      end else if (run & (tile_active | lx_busy)) begin
        phase <= !phase;
      end
    end

    assign gate_enable = (run & (tile_active | lx_busy) & phase) | rst_local;
    assign beat_valid  = beat_ready && !phase;

  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // =========================================================================
  // Row pipe
  // =========================================================================

  // The lane's pairs come from another gated branch of the clock tree, so
  // they are registered here before the pipe's first multiply.
  logic               in_valid;
  logic signed [15:0] in_even;
  logic signed [15:0] in_odd;
  logic               in_full;
  logic               in_first;
  logic               in_last;
  tag_t               in_tag;
  logic               pipe_valid;
  logic signed [15:0] pipe_low;
  logic signed [15:0] pipe_high;
  logic               pipe_full;
  logic               pipe_first;
  logic               pipe_last;
  tag_t               pipe_tag;

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= v_valid;
    end
  end

  always_ff @(posedge gclk) begin
    in_even  <= v_even;
    in_odd   <= v_odd;
    in_full  <= v_full;
    in_first <= v_first;
    in_last  <= v_last;
    in_tag   <= '{high: v_high, high_last: v_high_last, level: v_level, row: v_row, buffer: v_buffer};
  end

  lx_hpipe #(.TAG_WIDTH(TAG_WIDTH)) u_pipe (
    .clk       (gclk),
    .rst       (rst_local),
    .in_valid  (in_valid),
    .in_even   (in_even),
    .in_odd    (in_odd),
    .in_full   (in_full),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_tag    (in_tag),
    .out_valid (pipe_valid),
    .out_low   (pipe_low),
    .out_high  (pipe_high),
    .out_full  (pipe_full),
    .out_first (pipe_first),
    .out_last  (pipe_last),
    .out_tag   (pipe_tag)
  );

  // Pairs leave in order, so the pair index is counted here rather than
  // carried through the pipe
  logic [8:0] index_count;
  logic [8:0] index;

  assign index = pipe_first ? '0 : index_count;

  always_ff @(posedge gclk) begin
    if (pipe_valid) begin
      index_count <= index + 9'd1;
    end
  end

  // =========================================================================
  // LL rows of levels 2 to 4 to the slot writer
  // =========================================================================

  logic low_is_ll5;

  assign low_is_ll5 = (pipe_tag.level == 2'd3);
  assign ll_valid  = pipe_valid && !pipe_tag.high && !low_is_ll5;
  assign ll_value  = pipe_low;
  assign ll_index  = index;
  assign ll_last   = pipe_last;
  assign ll_level  = pipe_tag.level;
  assign ll_buffer = pipe_tag.buffer;

  // =========================================================================
  // Subband packing
  // =========================================================================

  // Rows leave the pipe one after the other and every row empties both
  // packers with its last pair, so one packer serves the low coefficients
  // of every band and one the high coefficients.
  logic [1:0]  low_band;
  logic [1:0]  high_band;
  logic        low_pack;
  logic        high_pack;
  logic        low_beat_valid;
  logic        high_beat_valid;
  logic [15:0] low_hold;
  logic [15:0] high_hold;
  beat_t       low_beat;
  beat_t       high_beat;
  logic [2:0]  user_level;

  assign low_band   = pipe_tag.high ? BAND_LH : BAND_LL;
  assign high_band  = pipe_tag.high ? BAND_HH : BAND_HL;
  assign low_pack   = pipe_valid && (pipe_tag.high || low_is_ll5);
  assign high_pack  = pipe_valid && pipe_full;
  assign user_level = 3'(pipe_tag.level) + 3'd2;

  // A coefficient at an even index waits for its partner unless it ends the row
  assign low_beat_valid  = low_pack && (index[0] || pipe_last);
  assign high_beat_valid = high_pack && (index[0] || pipe_tag.high_last);

  assign low_beat.last  = pipe_last;
  assign low_beat.user  = {user_level, low_band, pipe_tag.row, index[8:1]};
  assign low_beat.data  = index[0] ? {pipe_low, low_hold} : {16'h0000, pipe_low};
  assign high_beat.last = pipe_tag.high_last;
  assign high_beat.user = {user_level, high_band, pipe_tag.row, index[8:1]};
  assign high_beat.data = index[0] ? {pipe_high, high_hold} : {16'h0000, pipe_high};

  always_ff @(posedge gclk) begin
    if (low_pack && !index[0]) begin
      low_hold <= pipe_low;
    end
    if (high_pack && !index[0]) begin
      high_hold <= pipe_high;
    end
  end

  logic [1:0] holding;

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      holding <= '0;
    end else begin
      if (low_pack) begin
        holding[0] <= !low_beat_valid;
      end
      if (high_pack) begin
        holding[1] <= !high_beat_valid;
      end
    end
  end

  // =========================================================================
  // Beat merge
  // =========================================================================

  beat_t      merge_store [MERGE_DEPTH];
  logic [2:0] merge_write_ptr;
  logic [2:0] merge_read_ptr;
  logic [3:0] merge_count;
  logic [1:0] merge_pushes;
  logic       merge_pop;

  assign merge_pushes = 2'(low_beat_valid) + 2'(high_beat_valid);
  assign merge_pop = (merge_count != '0);

  always_ff @(posedge gclk) begin
    if (low_beat_valid) begin
      merge_store[merge_write_ptr] <= low_beat;
    end
    if (high_beat_valid) begin
      merge_store[merge_write_ptr + 3'(low_beat_valid)] <= high_beat;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      merge_write_ptr <= '0;
      merge_read_ptr  <= '0;
      merge_count     <= '0;
    end else begin
      merge_write_ptr <= merge_write_ptr + 3'(merge_pushes);
      merge_read_ptr  <= merge_read_ptr + 3'(merge_pop);
      merge_count     <= merge_count + 4'(merge_pushes) - 4'(merge_pop);
    end
  end

  // The egress takes the beat in every cycle in which this unit's clock runs
  if (LANES == 4) begin : g_beat_four

    always_ff @(posedge gclk) begin
      if (rst_local) begin
        beat_valid <= 1'b0;
      end else begin
        beat_valid <= merge_pop;
      end
    end

  end else begin : g_beat_two

    always_ff @(posedge gclk) begin
      if (rst_local) begin
        beat_ready <= 1'b0;
      end else begin
        beat_ready <= merge_pop;
      end
    end

  end

  always_ff @(posedge gclk) begin
    if (merge_pop) begin
      {beat_last, beat_user, beat_data} <= merge_store[merge_read_ptr];
    end
  end

  // =========================================================================
  // Idle
  // =========================================================================

  logic [4:0] in_flight;

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      in_flight <= '0;
      horz_idle <= 1'b1;
    end else begin
      in_flight <= in_flight + 5'(v_valid) - 5'(pipe_valid);
      horz_idle <= (in_flight == '0) && !v_valid && (holding == '0) && (merge_count == '0) &&
                   !beat_ready;
    end
  end

  // =========================================================================
  // Checks
  // =========================================================================

  always_ff @(posedge gclk) begin
    if (!rst_local) begin
      assert (!(merge_count + 4'(merge_pushes) > 4'(MERGE_DEPTH)))
        else $error("lx_horz: beat merge overflow");
    end
  end

  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $error("lx_horz: LANES must be 2 or 4, not %0d", LANES);
  end

endmodule
