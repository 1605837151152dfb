// ===========================================================================
// half_step_reg.sv : one registered alpha half-step
// ===========================================================================

module half_step_reg (
  input  logic               clk,
  input  logic signed [15:0] base,
  input  logic signed [15:0] tap,
  output logic signed [15:0] sum
);

  import dwt_constants_pkg::*;
  import split_trial_pkg::*;

  logic signed [15:0] base_q;
  logic signed [15:0] tap_q;

  always_ff @(posedge clk) begin
    base_q <= base;
    tap_q  <= tap;
    sum    <= half_step(base_q, tap_q, ALPHA);
  end

endmodule
