// ===========================================================================
// lx_horz.sv : row pipes, subband packing and beat merge of levels 2-5
// ===========================================================================

module lx_horz (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               run_next,
  input  logic               tile_active,
  input  logic               lx_busy,
  input  logic               v_low_valid,
  input  logic               v_high_valid,
  input  logic signed [15:0] v_low,
  input  logic signed [15:0] v_high,
  input  logic               v_first,
  input  logic               v_last,
  input  logic               v_odd,
  input  logic [8:0]         v_index,
  input  logic               v_band_last,
  input  logic [1:0]         v_level,
  input  logic [2:0]         v_row,
  input  logic [1:0]         v_slot,
  output logic               ll_valid,
  output logic [15:0]        ll_value,
  output logic [8:0]         ll_index,
  output logic               ll_last,
  output logic [1:0]         ll_level,
  output logic [1:0]         ll_slot,
  output logic               beat_valid,
  output logic [31:0]        beat_data,
  output logic [15:0]        beat_user,
  output logic               beat_last,
  output logic               horz_idle
);

  localparam int TAG_WIDTH   = 17;
  localparam int MERGE_DEPTH = 8;

  typedef struct packed {
    logic [1:0] slot;
    logic [1:0] level;
    logic [2:0] row;
    logic       band_last;
    logic [8:0] index;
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
  // Row pipes
  // =========================================================================

  tag_t               in_tag;
  logic               low_valid;
  logic signed [15:0] low_value;
  logic               low_odd;
  tag_t               low_tag;
  logic               high_pipe_valid;
  logic signed [15:0] high_pipe_value;
  logic               high_pipe_odd;
  tag_t               high_pipe_tag;

  assign in_tag = '{slot: v_slot, level: v_level, row: v_row, band_last: v_band_last, index: v_index};

  lx_hpipe #(.TAG_WIDTH(TAG_WIDTH)) u_low_pipe (
    .clk       (gclk),
    .rst       (rst_local),
    .in_valid  (v_low_valid),
    .in_value  (v_low),
    .in_first  (v_first),
    .in_last   (v_last),
    .in_odd    (v_odd),
    .in_tag    (in_tag),
    .out_valid (low_valid),
    .out_value (low_value),
    .out_odd   (low_odd),
    .out_tag   (low_tag)
  );

  lx_hpipe #(.TAG_WIDTH(TAG_WIDTH)) u_high_pipe (
    .clk       (gclk),
    .rst       (rst_local),
    .in_valid  (v_high_valid),
    .in_value  (v_high),
    .in_first  (v_first),
    .in_last   (v_last),
    .in_odd    (v_odd),
    .in_tag    (in_tag),
    .out_valid (high_pipe_valid),
    .out_value (high_pipe_value),
    .out_odd   (high_pipe_odd),
    .out_tag   (high_pipe_tag)
  );

  // High-row coefficients are held back two cycles, so that at level 5 the
  // two pipes complete their beats in alternate pairs of cycles.
  logic               high_delay_valid [2];
  logic signed [15:0] high_delay_value [2];
  logic               high_delay_odd   [2];
  tag_t               high_delay_tag   [2];

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      high_delay_valid[0] <= 1'b0;
      high_delay_valid[1] <= 1'b0;
    end else begin
      high_delay_valid[0] <= high_pipe_valid;
      high_delay_valid[1] <= high_delay_valid[0];
    end
  end

  always_ff @(posedge gclk) begin
    high_delay_value[0] <= high_pipe_value;
    high_delay_odd[0]   <= high_pipe_odd;
    high_delay_tag[0]   <= high_pipe_tag;
    high_delay_value[1] <= high_delay_value[0];
    high_delay_odd[1]   <= high_delay_odd[0];
    high_delay_tag[1]   <= high_delay_tag[0];
  end

  // =========================================================================
  // LL rows of levels 2 to 4 to the row buffer
  // =========================================================================

  logic low_is_ll5;

  assign low_is_ll5 = (low_tag.level == 2'd3);
  assign ll_valid = low_valid && !low_odd && !low_is_ll5;
  assign ll_value = low_value;
  assign ll_index = low_tag.index;
  assign ll_last  = low_tag.band_last;
  assign ll_level = low_tag.level;
  assign ll_slot  = low_tag.slot;

  // =========================================================================
  // Subband packing
  // =========================================================================

  logic               low_pack_valid;
  logic [1:0]         low_pack_band;
  logic               high_pack_valid;
  logic [1:0]         high_pack_band;
  logic signed [15:0] high_value;
  logic               high_odd;
  tag_t               high_tag;
  logic [15:0]        hold_value [4];
  beat_t              low_beat;
  beat_t              high_beat;
  logic               low_beat_valid;
  logic               high_beat_valid;

  assign high_value = high_delay_value[1];
  assign high_odd   = high_delay_odd[1];
  assign high_tag   = high_delay_tag[1];

  // Band codes: 0 LL5, 1 HL, 2 LH, 3 HH
  assign low_pack_valid  = low_valid && (low_odd || low_is_ll5);
  assign low_pack_band   = low_odd ? 2'd1 : 2'd0;
  assign high_pack_valid = high_delay_valid[1];
  assign high_pack_band  = high_odd ? 2'd3 : 2'd2;

  // A coefficient at an even index waits for its partner unless it ends the row
  assign low_beat_valid  = low_pack_valid && (low_tag.index[0] || low_tag.band_last);
  assign high_beat_valid = high_pack_valid && (high_tag.index[0] || high_tag.band_last);

  assign low_beat.last  = low_tag.band_last;
  assign low_beat.user  = {3'(low_tag.level) + 3'd2, low_pack_band, low_tag.row, low_tag.index[8:1]};
  assign low_beat.data  = low_tag.index[0] ? {low_value, hold_value[low_pack_band]} : {16'h0000, low_value};
  assign high_beat.last = high_tag.band_last;
  assign high_beat.user = {3'(high_tag.level) + 3'd2, high_pack_band, high_tag.row, high_tag.index[8:1]};
  assign high_beat.data = high_tag.index[0] ? {high_value, hold_value[high_pack_band]} : {16'h0000, high_value};

  logic [3:0] holding;

  always_ff @(posedge gclk) begin
    if (low_pack_valid && !low_tag.index[0]) begin
      hold_value[low_pack_band] <= low_value;
    end
    if (high_pack_valid && !high_tag.index[0]) begin
      hold_value[high_pack_band] <= high_value;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      holding <= '0;
    end else begin
      if (low_pack_valid) begin
        holding[low_pack_band] <= !low_beat_valid;
      end
      if (high_pack_valid) begin
        holding[high_pack_band] <= !high_beat_valid;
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
  always_ff @(posedge gclk) begin
    if (rst_local) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= merge_pop;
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

  logic [4:0] low_in_flight;
  logic [4:0] high_in_flight;

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      low_in_flight  <= '0;
      high_in_flight <= '0;
      horz_idle      <= 1'b1;
    end else begin
      low_in_flight  <= low_in_flight + 5'(v_low_valid) - 5'(low_valid);
      high_in_flight <= high_in_flight + 5'(v_high_valid) - 5'(high_delay_valid[1]);
      horz_idle      <= (low_in_flight == '0) && (high_in_flight == '0) && !v_low_valid &&
                        !v_high_valid && (holding == '0) && (merge_count == '0) && !beat_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_local) begin
      assert (!(merge_count + 4'(merge_pushes) > 4'(MERGE_DEPTH)))
        else $error("lx_horz: beat merge overflow");
    end
  end

endmodule
