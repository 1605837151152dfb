// ===========================================================================
// mask_contrast.sv : coefficient magnitude to contrast, five stages
// ===========================================================================

module mask_contrast (
  input  logic          clk,
  input  logic [15:0]   coefficient,
  input  logic [3:0]    mag_shift,
  input  logic [1023:0] pwl,
  output logic [15:0]   contrast
);

  logic [15:0] negated;
  logic [14:0] shifted;
  logic [14:0] magnitude_q;
  logic [9:0]  index_q;
  logic [31:0] entry;
  logic [15:0] slope_q;
  logic [15:0] base_q;
  logic [4:0]  fraction_q;
  logic [17:0] part_low;
  logic [17:0] part_mid;
  logic [15:0] part_high;
  logic [15:0] base_q2;
  logic [19:0] sum_low;
  logic [21:0] sum_high;
  logic [21:0] total;

  // Magnitude, clamped to 32767
  assign negated = 16'(-coefficient);

  always_ff @(posedge clk) begin
    if (!coefficient[15]) begin
      magnitude_q <= coefficient[14:0];
    end else if (negated[15]) begin
      magnitude_q <= 15'h7fff;
    end else begin
      magnitude_q <= negated[14:0];
    end
  end

  // Shift and table index
  assign shifted = magnitude_q >> mag_shift;

  always_ff @(posedge clk) begin
    index_q <= (shifted[14:10] != '0) ? 10'h3ff : shifted[9:0];
  end

  // Segment select
  assign entry = pwl[32 * index_q[9:5] +: 32];

  always_ff @(posedge clk) begin
    slope_q    <= entry[31:16];
    base_q     <= entry[15:0];
    fraction_q <= index_q[4:0];
  end

  // slope * f in three partial products, two bits of f each
  always_ff @(posedge clk) begin
    part_low  <= 18'(slope_q) * 18'(fraction_q[1:0]);
    part_mid  <= 18'(slope_q) * 18'(fraction_q[3:2]);
    part_high <= fraction_q[4] ? slope_q : 16'd0;
    base_q2   <= base_q;
  end

  // The base enters as base * 32, which leaves the five bits below the
  // shift free of carries, so the sum equals base + ((slope * f) >> 5).
  always_ff @(posedge clk) begin
    sum_low  <= 20'(part_low) + {part_mid, 2'b00};
    sum_high <= {1'b0, base_q2, 5'b0} + {2'b00, part_high, 4'b0};
  end

  assign total = 22'(sum_low) + sum_high;

  always_ff @(posedge clk) begin
    contrast <= total[21] ? 16'hffff : total[20:5];
  end

endmodule
