// ===========================================================================
// lx_hstep.sv : one lifting step of the two-sample row pipe
// ===========================================================================

module lx_hstep #(
  parameter int COEF      = 0,
  parameter bit PARITY    = 1'b1,
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic signed [15:0]   in_even,
  input  logic signed [15:0]   in_odd,
  input  logic                 in_full,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic signed [15:0]   out_even,
  output logic signed [15:0]   out_odd,
  output logic                 out_full,
  output logic                 out_first,
  output logic                 out_last,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // A pair holds samples 2j and 2j+1 of a row. The odd sample is missing
  // (in_full low) only in the last pair of a row of odd length. Each step
  // takes two bare half-steps, lower neighbour first, and its taps are
  // selected into registers one stage ahead of their multipliers.

  // =========================================================================
  // Half-step
  // =========================================================================

  // h(base, tap) = sat16(base + R(COEF tap)). The two overflow flags are
  // signs of sums of their own, with the bound folded into the rounding
  // constant, so that they come out of the adder trees together with the
  // sum instead of after it.
  localparam logic signed [34:0] COEF_Q14 = 35'(COEF);
  localparam logic signed [34:0] ROUND    = 35'sd8192;
  localparam logic signed [34:0] LIMIT    = 35'sd536870912;

  function automatic logic signed [15:0] half_step(input logic signed [15:0] base,
                                                   input logic signed [15:0] tap);
    logic signed [34:0] total;
    logic signed [34:0] above;
    logic signed [34:0] below;
    total = (35'(base) <<< 14) + 35'(tap) * COEF_Q14 + ROUND;
    above = (35'(base) <<< 14) + 35'(tap) * COEF_Q14 + (ROUND - LIMIT);
    below = (35'(base) <<< 14) + 35'(tap) * COEF_Q14 + (ROUND + LIMIT);
    if (!above[34]) begin
      return 16'sh7fff;
    end else if (below[34]) begin
      return 16'sh8000;
    end
    return total[29:14];
  endfunction

  logic                 mid_valid;
  logic signed [15:0]   mid_base;
  logic signed [15:0]   mid_tap;
  logic signed [15:0]   mid_other;
  logic                 mid_full;
  logic                 mid_first;
  logic                 mid_last;
  logic [TAG_WIDTH-1:0] mid_tag;

  if (PARITY) begin : g_odd

    // =======================================================================
    // Odd samples: lower half-step as the pair arrives
    // =======================================================================

    // The upper neighbour is the even sample of the next pair, so the pair
    // waits in the window until that pair arrives, or leaves at once when
    // it ends the row and takes its own even sample as the mirror.
    logic                 wait_valid;
    logic signed [15:0]   wait_lower;
    logic signed [15:0]   wait_even;
    logic                 wait_full;
    logic                 wait_first;
    logic                 wait_last;
    logic [TAG_WIDTH-1:0] wait_tag;
    logic                 fire;

    assign fire = wait_valid && (wait_last || in_valid);

    always_ff @(posedge clk) begin
      if (rst) begin
        wait_valid <= 1'b0;
      end else if (in_valid) begin
        wait_valid <= 1'b1;
      end else if (fire) begin
        wait_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid) begin
        wait_lower <= half_step(in_odd, in_even);
        wait_even  <= in_even;
        wait_full  <= in_full;
        wait_first <= in_first;
        wait_last  <= in_last;
        wait_tag   <= in_tag;
      end
    end

    // Upper tap
    always_ff @(posedge clk) begin
      if (rst) begin
        mid_valid <= 1'b0;
      end else begin
        mid_valid <= fire;
      end
    end

    always_ff @(posedge clk) begin
      mid_base  <= wait_lower;
      mid_tap   <= wait_last ? wait_even : in_even;
      mid_other <= wait_even;
      mid_full  <= wait_full;
      mid_first <= wait_first;
      mid_last  <= wait_last;
      mid_tag   <= wait_tag;
    end

    // =======================================================================
    // Upper half-step
    // =======================================================================

    always_ff @(posedge clk) begin
      if (rst) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= mid_valid;
      end
    end

    always_ff @(posedge clk) begin
      out_even  <= mid_other;
      out_odd   <= half_step(mid_base, mid_tap);
      out_full  <= mid_full;
      out_first <= mid_first;
      out_last  <= mid_last;
      out_tag   <= mid_tag;
    end

  end else begin : g_even

    // =======================================================================
    // Even samples: taps
    // =======================================================================

    // The neighbours are the odd samples of the previous and of the same
    // pair. The first pair takes its own odd sample twice, a last pair
    // without one takes the previous pair's twice, and a row of one sample
    // passes unchanged.
    logic signed [15:0]   previous_odd;
    logic                 single;
    logic                 take_valid;
    logic signed [15:0]   take_even;
    logic signed [15:0]   take_lower_tap;
    logic signed [15:0]   take_upper_tap;
    logic signed [15:0]   take_odd;
    logic                 take_full;
    logic                 take_first;
    logic                 take_last;
    logic [TAG_WIDTH-1:0] take_tag;

    assign single = in_first && !in_full;

    always_ff @(posedge clk) begin
      if (in_valid) begin
        previous_odd <= in_odd;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        take_valid <= 1'b0;
      end else begin
        take_valid <= in_valid;
      end
    end

    always_ff @(posedge clk) begin
      take_even      <= in_even;
      take_lower_tap <= single ? '0 : (in_first ? in_odd : previous_odd);
      take_upper_tap <= single ? '0 : (in_full ? in_odd : previous_odd);
      take_odd       <= in_odd;
      take_full      <= in_full;
      take_first     <= in_first;
      take_last      <= in_last;
      take_tag       <= in_tag;
    end

    // =======================================================================
    // Lower half-step
    // =======================================================================

    always_ff @(posedge clk) begin
      if (rst) begin
        mid_valid <= 1'b0;
      end else begin
        mid_valid <= take_valid;
      end
    end

    always_ff @(posedge clk) begin
      mid_base  <= half_step(take_even, take_lower_tap);
      mid_tap   <= take_upper_tap;
      mid_other <= take_odd;
      mid_full  <= take_full;
      mid_first <= take_first;
      mid_last  <= take_last;
      mid_tag   <= take_tag;
    end

    // =======================================================================
    // Upper half-step
    // =======================================================================

    always_ff @(posedge clk) begin
      if (rst) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= mid_valid;
      end
    end

    always_ff @(posedge clk) begin
      out_even  <= half_step(mid_base, mid_tap);
      out_odd   <= mid_other;
      out_full  <= mid_full;
      out_first <= mid_first;
      out_last  <= mid_last;
      out_tag   <= mid_tag;
    end

  end

endmodule
