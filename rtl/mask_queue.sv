// ===========================================================================
// mask_queue.sv : codeblock event queue, two pushes per cycle
// ===========================================================================

module mask_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push_first,
  input  logic [WIDTH-1:0] first_data,
  input  logic             push_second,
  input  logic [WIDTH-1:0] second_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty
);

  localparam int PTR_BITS   = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]      store [DEPTH];
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [PTR_BITS-1:0]   second_ptr;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS:0]   count_next;

  // DEPTH is a power of two, so the pointers wrap by themselves
  assign second_ptr = push_first ? write_ptr + 1'b1 : write_ptr;
  assign count_next = (COUNT_BITS + 1)'(count) + (COUNT_BITS + 1)'(push_first)
                    + (COUNT_BITS + 1)'(push_second) - (COUNT_BITS + 1)'(pop);

  // Storage
  always_ff @(posedge clk) begin
    if (push_first) begin
      store[write_ptr] <= first_data;
    end
    if (push_second) begin
      store[second_ptr] <= second_data;
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_BITS'(push_first) + PTR_BITS'(push_second);
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= COUNT_BITS'(count_next);
    end
  end

  assign head = store[read_ptr];
  assign empty = (count == '0);

  // The producer cannot wait, so an overflow loses a codeblock sum
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (count_next <= (COUNT_BITS + 1)'(DEPTH));
    end
  end

endmodule
