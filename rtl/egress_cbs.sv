// ===========================================================================
// egress_cbs.sv : codeblock scale stream FIFO and packing
// ===========================================================================

module egress_cbs (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_clear,
  input  logic        run_next,
  input  logic        mask_valid,
  input  logic [2:0]  mask_level,
  input  logic [1:0]  mask_band,
  input  logic [5:0]  mask_cb_row,
  input  logic [4:0]  mask_cb_col,
  input  logic [15:0] mask_scale,
  input  logic        mask_last,
  output logic [31:0] cbs_tdata,
  output logic        cbs_tlast,
  output logic        cbs_tvalid,
  input  logic        cbs_tready,
  output logic        cbs_space,
  output logic        cbs_empty
);

  logic        run;
  logic        rst_local;
  logic        push;
  logic [32:0] push_data;

  always_ff @(posedge clk) begin
    run       <= run_next;
    rst_local <= rst;
  end

  // The masking unit holds its scale while run is low, so only a cycle with
  // run high may push it.
  assign push = mask_valid && run;
  assign push_data = {mask_last, mask_level, mask_band, mask_cb_row, mask_cb_col, mask_scale};

  stream_fifo #(
    .WIDTH  (33),
    .DEPTH  (8),
    .MARGIN (4)
  ) u_fifo (
    .clk        (clk),
    .port_clear (port_clear),
    .rst        (rst_local),
    .push       (push),
    .push_data  (push_data),
    .space      (cbs_space),
    .empty      (cbs_empty),
    .out_valid  (cbs_tvalid),
    .out_data   ({cbs_tlast, cbs_tdata}),
    .out_ready  (cbs_tready)
  );

endmodule
