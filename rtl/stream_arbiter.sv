module stream_arbiter #(
  parameter int WIDTH = 32,
  parameter bit ROUND_ROBIN = 1'b1,
  localparam int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [WIDTH-1:0]      request,
  input  logic                  accept,
  output logic                  any,
  output logic [WIDTH-1:0]      grant,
  output logic [WIDTH-1:0]      choice,
  output logic [INDEX_BITS-1:0] index
);

  function automatic logic [WIDTH-1:0] at_or_above(input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] spread;
    spread = value;
    for (int distance = 1; distance < WIDTH; distance = distance * 2) begin
      spread = spread | (spread << distance);
    end
    return spread;
  endfunction

  // the choice is made a cycle ahead and holds only while its request is still up,
  // which keeps the search off the paths of its users
  logic [WIDTH-1:0] chosen;

  assign grant = chosen & request;
  assign choice = chosen;
  assign any = |grant;

  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      index = index | (chosen[i] ? INDEX_BITS'(i) : '0);
    end
  end

  // round robin: requests above the last accepted one go first
  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] next_choice;

  function automatic logic [WIDTH-1:0] first_of(input logic [WIDTH-1:0] open_request, input logic [WIDTH-1:0] above_mask);
    logic [WIDTH-1:0] masked;
    masked = open_request & above_mask;
    if (|masked) begin
      return masked & ~(at_or_above(masked) << 1);
    end
    return open_request & ~(at_or_above(open_request) << 1);
  endfunction

  // Both outcomes of the accept are searched, so the late accept only selects. An accept
  // without a grant changes nothing, so a user need not fold its own grant into it.
  assign next_choice = accept ? first_of(request & ~chosen, above) : first_of(request, above);

  always_ff @(posedge clk) begin
    if (reset) begin
      chosen <= '0;
    end else begin
      chosen <= next_choice;
    end
  end

  if (ROUND_ROBIN) begin : g_round_robin
    always_ff @(posedge clk) begin
      if (reset) begin
        above <= '1;
      end else if (accept & any) begin
        above <= at_or_above(chosen) & ~chosen;
      end
    end
  end else begin : g_fixed
    assign above = '0;
  end

endmodule
