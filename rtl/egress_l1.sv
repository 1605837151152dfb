// ===========================================================================
// egress_l1.sv : level-1 stream FIFO, tags and done flag
// ===========================================================================

module egress_l1 (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_clear,
  input  logic        run_next,
  input  logic        tile_start,
  input  logic [31:0] cfg_last_line,

  input  logic        d1_valid,
  input  logic [1:0]  d1_band,
  input  logic [63:0] d1_data,
  input  logic [5:0]  d1_row,
  input  logic [7:0]  d1_beat,
  input  logic        d1_row_last,

  output logic [63:0] l1_tdata,
  output logic [15:0] l1_tuser,
  output logic        l1_tlast,
  output logic        l1_tvalid,
  input  logic        l1_tready,

  output logic        l1_space,
  output logic        l1_empty,
  output logic        l1_done
);

  logic        rst_local;
  logic        run;
  logic        push;
  logic [80:0] push_data;
  logic [80:0] out_data;
  logic [32:0] rows_left;

  always_ff @(posedge clk) begin
    rst_local <= rst;
    run       <= run_next;
  end

  // ===========================================================================
  // FIFO
  // ===========================================================================

  // d1 comes from a gated engine and holds while run is low
  assign push      = d1_valid && run;
  assign push_data = {d1_band, d1_row, d1_beat, d1_row_last, d1_data};

  stream_fifo #(
    .WIDTH  (81),
    .DEPTH  (8),
    .MARGIN (4)
  ) u_fifo (
    .clk        (clk),
    .port_clear (port_clear),
    .rst        (rst_local),
    .push       (push),
    .push_data  (push_data),
    .space      (l1_space),
    .empty      (l1_empty),
    .out_valid  (l1_tvalid),
    .out_data   (out_data),
    .out_ready  (l1_tready)
  );

  assign l1_tuser = out_data[80:65];
  assign l1_tlast = out_data[64];
  assign l1_tdata = out_data[63:0];

  // ===========================================================================
  // Done
  // ===========================================================================

  // HL1 has ceil(H/2) rows, LH1 and HH1 floor(H/2) each, H + floor(H/2)
  // in all. The count runs down to 0 at the last row, so that no add feeds
  // the compare.
  always_ff @(posedge clk) begin
    if (rst_local) begin
      rows_left <= '0;
      l1_done   <= 1'b1;
    end else if (tile_start) begin
      rows_left <= 33'(cfg_last_line) + 33'(cfg_last_line[31:1]) + 33'(cfg_last_line[0]);
      l1_done   <= 1'b0;
    end else if (push && d1_row_last) begin
      rows_left <= rows_left - 33'd1;
      l1_done   <= rows_left == '0;
    end
  end

endmodule
