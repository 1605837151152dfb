// ===========================================================================
// split_trial_pkg.sv : half-step of the split-step trial datapaths
// ===========================================================================

package split_trial_pkg;

  // Copy of the half-step of lx_vert.sv, unchanged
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

endpackage
