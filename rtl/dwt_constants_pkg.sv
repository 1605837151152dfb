// ===========================================================================
// dwt_constants_pkg.sv : 9/7 lifting and scaling constants, Q2.14
// ===========================================================================

package dwt_constants_pkg;

  // Rounded half up from the standard's values times 2^14
  localparam int ALPHA = -25987;
  localparam int BETA  = -868;
  localparam int GAMMA = 14466;
  localparam int DELTA = 7266;
  localparam int K     = 20155;
  localparam int INV_K = 13318;

endpackage
