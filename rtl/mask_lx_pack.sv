// ===========================================================================
// mask_lx_pack.sv : levels 2 to 5 contrast, packed eight a word
// ===========================================================================

module mask_lx_pack #(
  parameter int LANES = 4
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          start,
  input  logic          beat_push,
  input  logic [31:0]   beat_data,
  input  logic [15:0]   beat_user,
  input  logic          beat_last,
  input  logic [3:0]    mag_shift,
  input  logic [1023:0] pwl,
  input  logic          odd_width [16],
  input  logic [30:0]   last_row  [16],
  output logic          op_valid,
  output logic [3:0]    op_index,
  output logic [11:0]   op_row,
  output logic [6:0]    op_word,
  output logic          op_last,
  output logic          op_final,
  output logic [63:0]   op_data,
  output logic          busy
);

  // The row is kept modulo 2048, with bit 11 set from row 2048 on
  typedef struct packed {
    logic [3:0]  index;
    logic [11:0] row;
    logic        final_row;
    logic [5:0]  word;
    logic [1:0]  position;
    logic        last;
  } tag_t;

  // =========================================================================
  // Input stage and row counters
  // =========================================================================

  // The beat is registered as it comes, and its row is read from the
  // level's counter in the next cycle, so that no port path reaches the
  // counters.
  logic        valid [1:7];
  tag_t        tag_s1;
  tag_t        tag   [2:7];
  logic [15:0] user_s1;
  logic        last_s1;
  logic [31:0] data_s1;
  logic [3:0]  index_s1;
  logic [1:0]  level_s1;
  logic        high_s1;
  logic [29:0] row_count [4];
  logic        high_ended [4];
  logic [30:0] level_last [4][2];
  logic [29:0] row_s1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid[1] <= 1'b0;
    end else begin
      valid[1] <= beat_push;
    end
  end

  // Subband index 3 (HL2) to 14 (HH5), 15 for LL5
  always_ff @(posedge clk) begin
    user_s1  <= beat_user;
    last_s1  <= beat_last;
    index_s1 <= (beat_user[12:11] == 2'd0) ? 4'd15
              : 4'(3 * (int'(beat_user[15:13]) - 1) + int'(beat_user[12:11]) - 1);
  end

  // Two lanes map the beat's coefficients in its two cycles
  if (LANES == 4) begin : g_data_four
    always_ff @(posedge clk) begin
      data_s1 <= beat_data;
    end
  end else begin : g_data_two
    always_ff @(posedge clk) begin
      if (beat_push) begin
        data_s1 <= beat_data;
      end
    end
  end

  // Level less two, and the half of the level's rows that the subband lies in
  assign level_s1 = (index_s1 == 4'd15) ? 2'd3 : 2'(index_s1 / 4'd3 - 4'd1);
  assign high_s1  = (index_s1 != 4'd15) && (index_s1 % 4'd3 != 4'd0);

  // HL and LL5 end their rows in the low half, LH and HH in the high half
  for (genvar level = 0; level < 4; level++) begin : g_level_last
    assign level_last[level][0] = last_row[3 * level + 3];
    assign level_last[level][1] = last_row[3 * level + 4];
  end

  assign row_s1 = row_count[level_s1];

  always_comb begin
    tag_s1.index     = index_s1;
    tag_s1.row       = {row_s1[29:11] != '0, row_s1[10:0]};
    tag_s1.final_row = 31'(row_s1) == level_last[level_s1][high_s1];
    tag_s1.word      = user_s1[7:2];
    tag_s1.position  = user_s1[1:0];
    tag_s1.last      = last_s1;
  end

  // Rows of levels 2 to 5, one count a level in the 32 - k bits of a row
  // index of level k. Every level sends low row r (HL, with LL5 at level 5),
  // then high row r (LH and HH), before any beat of its row r + 1, so the
  // count moves once both high bands have ended row r.
  for (genvar level = 0; level < 4; level++) begin : g_row_count
    localparam int ROW_BITS = 30 - level;

    logic [ROW_BITS-1:0] count;
    logic                ended;

    always_ff @(posedge clk) begin
      if (rst || start) begin
        count <= '0;
        ended <= 1'b0;
      end else if (valid[1] && last_s1 && high_s1 && level_s1 == 2'(level)) begin
        ended <= !ended;
        if (ended) begin
          count <= count + ROW_BITS'(1);
        end
      end
    end

    assign row_count[level]  = 30'(count);
    assign high_ended[level] = ended;
  end

  // =========================================================================
  // Contrast
  // =========================================================================

  localparam int MAPPERS = LANES / 2;

  logic [15:0] coefficient [MAPPERS];
  logic [15:0] contrast    [MAPPERS];

  if (LANES == 4) begin : g_input_four
    assign coefficient[0] = data_s1[15:0];
    assign coefficient[1] = data_s1[31:16];
  end else begin : g_input_two
    assign coefficient[0] = valid[2] ? data_s1[31:16] : data_s1[15:0];
  end

  for (genvar lane = 0; lane < MAPPERS; lane++) begin : g_lane
    mask_contrast u_contrast (
      .clk         (clk),
      .coefficient (coefficient[lane]),
      .mag_shift   (mag_shift),
      .pwl         (pwl),
      .contrast    (contrast[lane])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 2; i <= 7; i++) begin
        valid[i] <= 1'b0;
      end
    end else begin
      for (int i = 2; i <= 7; i++) begin
        valid[i] <= valid[i - 1];
      end
    end
  end

  // At two lanes the tag stays through both cycles of its beat
  if (LANES == 4) begin : g_tag_four
    always_ff @(posedge clk) begin
      tag[2] <= tag_s1;
    end
  end else begin : g_tag_two
    always_ff @(posedge clk) begin
      if (valid[1]) begin
        tag[2] <= tag_s1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 3; i <= 7; i++) begin
      tag[i] <= tag[i - 1];
    end
  end

  // =========================================================================
  // Word packing
  // =========================================================================

  // The second coefficient of the last beat of an odd-length row lies past
  // the row end. Its contrast is forced to zero, also in the stored rows.
  logic [15:0] pair;
  logic [15:0] held [16][3];
  logic [63:0] word_data;
  logic        emit;
  logic        pair_valid;
  logic        pair_late;

  if (LANES == 4) begin : g_pair_four
    assign pair = {(tag[7].last && odd_width[tag[7].index]) ? 8'd0 : contrast[1][15:8],
                   contrast[0][15:8]};
    assign emit = valid[7] && (tag[7].last || (tag[7].position == 2'd3));
    assign pair_valid = valid[7];
    assign pair_late  = 1'b0;
  end else begin : g_pair_two
    // The first coefficient's contrast waits a cycle for the second
    logic [7:0] first_value;

    always_ff @(posedge clk) begin
      if (valid[7]) begin
        first_value <= contrast[0][15:8];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        pair_late <= 1'b0;
      end else begin
        pair_late <= valid[7];
      end
    end

    assign pair = {(tag[7].last && odd_width[tag[7].index]) ? 8'd0 : contrast[0][15:8],
                   first_value};
    assign emit = pair_late && (tag[7].last || (tag[7].position == 2'd3));
    assign pair_valid = pair_late;
  end

  always_comb begin
    word_data = '0;
    for (int p = 0; p < 4; p++) begin
      if (2'(p) == tag[7].position) begin
        word_data[16 * p +: 16] = pair;
      end else if (2'(p) < tag[7].position) begin
        word_data[16 * p +: 16] = held[tag[7].index][p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid && !emit) begin
      held[tag[7].index][tag[7].position] <= pair;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    op_index <= tag[7].index;
    op_row   <= tag[7].row;
    op_word  <= {1'b0, tag[7].word};
    op_last  <= tag[7].last;
    op_final <= tag[7].last && tag[7].final_row;
    op_data  <= word_data;
  end

  always_comb begin
    busy = op_valid || pair_late;
    for (int i = 1; i <= 7; i++) begin
      busy = busy || valid[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && valid[1]) begin
      assert ((user_s1[15:13] >= 3'd2) && (user_s1[15:13] <= 3'd5));
      assert ((user_s1[12:11] != 2'd0) || (user_s1[15:13] == 3'd5));
      assert (high_s1 || !high_ended[level_s1])
        else $error("mask_lx_pack: low row beat before both high bands ended their row");
    end
  end

  // One mapper takes two cycles a beat
  if (LANES == 2) begin : g_pace_check
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(valid[1] && beat_push))
          else $error("mask_lx_pack: levels 2 to 5 beats in consecutive cycles");
      end
    end
  end

endmodule
