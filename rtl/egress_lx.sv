// ===========================================================================
// egress_lx.sv : levels 2 to 5 coefficient stream FIFO
// ===========================================================================

module egress_lx (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_clear,
  input  logic        run_next,
  input  logic        beat_valid,
  input  logic [31:0] beat_data,
  input  logic [15:0] beat_user,
  input  logic        beat_last,
  output logic [31:0] lx_tdata,
  output logic [15:0] lx_tuser,
  output logic        lx_tlast,
  output logic        lx_tvalid,
  input  logic        lx_tready,
  output logic        lx_space,
  output logic        lx_empty,
  output logic        beat_push
);

  logic        run;
  logic        rst_local;
  logic        push;
  logic [48:0] push_data;

  always_ff @(posedge clk) begin
    run       <= run_next;
    rst_local <= rst;
  end

  // The row pipes hold their beat while run is low, so only a cycle with
  // run high may push it.
  assign push = beat_valid && run;
  assign beat_push = push;
  assign push_data = {beat_last, beat_user, beat_data};

  stream_fifo #(
    .WIDTH  (49),
    .DEPTH  (8),
    .MARGIN (4)
  ) u_fifo (
    .clk        (clk),
    .port_clear (port_clear),
    .rst        (rst_local),
    .push       (push),
    .push_data  (push_data),
    .space      (lx_space),
    .empty      (lx_empty),
    .out_valid  (lx_tvalid),
    .out_data   ({lx_tlast, lx_tuser, lx_tdata}),
    .out_ready  (lx_tready)
  );

endmodule
