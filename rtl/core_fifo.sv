module core_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int POINTER_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             flush,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,

  output logic             empty,
  output logic             full
);

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    do_push;
  logic                    do_pop;

  assign empty = (count == '0);
  assign full = (count == COUNT_BITS'(DEPTH));
  assign do_push = push & ~full;
  assign do_pop = pop & ~empty;
  assign pop_data = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (do_push) begin
      entry[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (do_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (do_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(do_push) - COUNT_BITS'(do_pop);
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (reset) ~push | ~full | pop);

endmodule
