// ===========================================================================
// mask_geometry.sv : per-subband sizes of the tile for masking
// ===========================================================================

module mask_geometry (
  input  logic        clk,
  input  logic [9:0]  cfg_beats,
  input  logic [31:0] cfg_last_line,
  output logic [11:0] rows       [16],
  output logic [30:0] last_row   [16],
  output logic [6:0]  last_word  [16],
  output logic [3:0]  last_lanes [16],
  output logic [5:0]  last_width [16],
  output logic        odd_width  [16],
  output logic [15:0] empty
);

  // Each level has two widths and two heights, one for the low half (which
  // takes the odd sample) and one for the high half. Subband index i is HL,
  // LH, HH of level i / 3 + 1, and 15 for LL5.
  logic [11:0] level_width    [1:5];
  logic [11:0] half_rows      [1:5][2];
  logic [30:0] half_last_row  [1:5][2];
  logic        half_empty     [1:5][2];
  logic [6:0]  half_last_word [1:5][2];
  logic [5:0]  half_last_cb   [1:5][2];

  // Input of each level
  always_ff @(posedge clk) begin
    level_width[1] <= {cfg_beats, 2'b00};
    for (int level = 2; level <= 5; level++) begin
      level_width[level] <= 12'((13'(level_width[level - 1]) + 13'd1) >> 1);
    end
  end

  // Halves: index 1 is the low half. Level k takes lines 0 to
  // cfg_last_line >> (k - 1), so the last row of its low half is
  // cfg_last_line >> k, one less for the high half when the level's line
  // count is odd, and the high half is empty for a single line. A row index
  // of level k fits in 32 - k bits.
  for (genvar level = 1; level <= 5; level++) begin : g_level
    localparam int LAST_BITS = 32 - level;

    logic [LAST_BITS-1:0] low_last;
    logic [LAST_BITS-1:0] high_last;

    assign low_last = LAST_BITS'(cfg_last_line >> level);

    always_ff @(posedge clk) begin
      high_last <= low_last - LAST_BITS'(!cfg_last_line[level - 1]);
    end

    assign half_last_row[level][1] = 31'(low_last);
    assign half_last_row[level][0] = 31'(high_last);
    assign half_empty[level][1]    = 1'b0;
    assign half_empty[level][0]    = (cfg_last_line >> (level - 1)) == '0;
  end

  // Row count of each half modulo 2048, with bit 11 set from 2048 rows on
  always_ff @(posedge clk) begin
    for (int level = 1; level <= 5; level++) begin
      for (int low = 0; low < 2; low++) begin
        half_rows[level][low] <= {(half_last_row[level][low][30:11] != '0) || (&half_last_row[level][low][10:0]),
                                  11'(half_last_row[level][low][10:0] + 11'd1)};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int level = 1; level <= 5; level++) begin
      for (int low = 0; low < 2; low++) begin
        logic [11:0] width;
        width = 12'((13'(level_width[level]) + 13'(low)) >> 1);
        half_last_word[level][low] <= 7'((width - 12'd1) >> 3);
        half_last_cb[level][low]   <= {1'b0, 5'(width - 12'd1)} + 6'd1;
      end
    end
  end

  // Subbands: HL is row low and column high, LH row high and column low
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      int level;
      int low_column;
      int low_row;
      level      = (i == 15) ? 5 : (i / 3) + 1;
      low_column = ((i == 15) || (i % 3 == 1)) ? 1 : 0;
      low_row    = ((i == 15) || (i % 3 == 0)) ? 1 : 0;
      rows[i]       = half_rows[level][low_row];
      last_row[i]   = half_last_row[level][low_row];
      last_word[i]  = half_last_word[level][low_column];
      last_width[i] = half_last_cb[level][low_column];
      last_lanes[i] = {last_width[i][2:0] == 3'd0, last_width[i][2:0]};
      odd_width[i]  = last_width[i][0];
      empty[i]      = half_empty[level][low_row];
    end
  end

endmodule
