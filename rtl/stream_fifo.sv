// ===========================================================================
// stream_fifo.sv : output stream FIFO with registered port stage
// ===========================================================================

module stream_fifo #(
  parameter int WIDTH  = 8,
  parameter int DEPTH  = 8,
  parameter int MARGIN = 4
) (
  input  logic             clk,
  input  logic             port_clear,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             space,
  output logic             empty,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  localparam int PTR_BITS   = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]      store [DEPTH];
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [COUNT_BITS-1:0] count;
  logic                  pop;
  logic                  load_out;
  logic [COUNT_BITS-1:0] count_next;

  // Output register takes the head when it is empty or being taken
  assign load_out = !out_valid || out_ready;
  assign pop = load_out && (count != '0);

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      store[write_ptr] <= push_data;
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count_next;
    end
  end

  // Flags from the registered state, so that TREADY reaches only the
  // pointers and the port stage and never the stall that fans out
  assign space = (COUNT_BITS'(DEPTH) - count) >= COUNT_BITS'(MARGIN);
  assign empty = (count == '0) && !out_valid;

  // Port stage
  always_ff @(posedge clk) begin
    if (port_clear || rst) begin
      out_valid <= 1'b0;
    end else if (load_out) begin
      out_valid <= pop;
    end
  end

  // The port data is reset too, so that TLAST and TUSER are never unknown
  // at the ports after reset, valid or not. It takes the control reset and
  // not the asynchronous port clear, so that a clear that lands on two
  // different edges never zeroes part of a beat while TVALID is still high.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_data <= '0;
    end else if (pop) begin
      out_data <= store[read_ptr];
    end
  end

endmodule
