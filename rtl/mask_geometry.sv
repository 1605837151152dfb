// ===========================================================================
// mask_geometry.sv : per-subband sizes of the tile for masking
// ===========================================================================

module mask_geometry (
  input  logic        clk,
  input  logic [9:0]  cfg_beats,
  input  logic [11:0] cfg_height,
  output logic [11:0] rows       [16],
  output logic [11:0] last_row   [16],
  output logic [6:0]  last_word  [16],
  output logic [3:0]  last_lanes [16],
  output logic [5:0]  last_width [16],
  output logic        odd_width  [16],
  output logic [15:0] empty
);

  // Subband index i: HL, LH, HH of level i / 3 + 1, and 15 for LL5
  logic [11:0] level_width  [1:5];
  logic [11:0] level_height [1:5];
  logic [10:0] width        [16];

  // Input of each level
  always_ff @(posedge clk) begin
    level_width[1]  <= {cfg_beats, 2'b00};
    level_height[1] <= cfg_height;
    for (int level = 2; level <= 5; level++) begin
      level_width[level]  <= 12'((13'(level_width[level - 1]) + 13'd1) >> 1);
      level_height[level] <= 12'((13'(level_height[level - 1]) + 13'd1) >> 1);
    end
  end

  // Subband sizes, low bands take the odd sample
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      int level;
      logic low_column;
      logic low_row;
      level      = (i == 15) ? 5 : (i / 3) + 1;
      low_column = (i == 15) || (i % 3 == 1);
      low_row    = (i == 15) || (i % 3 == 0);
      width[i] <= 11'((13'(level_width[level]) + 13'(low_column)) >> 1);
      rows[i]  <= 12'((13'(level_height[level]) + 13'(low_row)) >> 1);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      last_row[i]   <= rows[i] - 12'd1;
      last_word[i]  <= 7'((width[i] - 11'd1) >> 3);
      last_lanes[i] <= {1'b0, 3'(width[i] - 11'd1)} + 4'd1;
      last_width[i] <= {1'b0, 5'(width[i] - 11'd1)} + 6'd1;
      odd_width[i]  <= width[i][0];
      empty[i]      <= (rows[i] == '0);
    end
  end

endmodule
