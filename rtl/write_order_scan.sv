module write_order_scan #(
  parameter int STREAMS = 32,
  localparam int STREAM_BITS = $clog2(STREAMS)
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic [7:0]             next_sequence,
  input  logic [STREAMS-1:0]     in_order,
  input  logic [7:0]             sequence_number [STREAMS],

  output logic                   head_valid,
  output logic [STREAM_BITS-1:0] head_stream,
  output logic [STREAMS-1:0]     head_hit,
  output logic                   head_valid_next,
  output logic [STREAMS-1:0]     head_next,
  output logic                   waiting_next
);

  // writes are ordered by sequence number, so the pointer walks the numbers handed out so far
  // and passes over a number whose command is a read or a write that has left the order
  logic [7:0]         pointer;
  logic [STREAMS-1:0] match;
  logic               found;
  logic               behind;

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      match[i] = in_order[i] & (sequence_number[i] == pointer);
    end
  end

  assign found = |match;
  assign behind = (pointer != next_sequence);

  // head seen by the loop in the next cycle, with the full reserve held while the pointer moves
  assign head_valid_next = found;
  assign head_next = match;
  assign waiting_next = ~found & behind;

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
      head_valid <= 1'b0;
      head_stream <= '0;
      head_hit <= '0;
    end else begin
      if (~found & behind) begin
        pointer <= pointer + 1'b1;
      end
      head_valid <= found;
      head_hit <= match;
      for (int i = 0; i < STREAMS; i++) begin
        if (match[i]) begin
          head_stream <= STREAM_BITS'(i);
        end
      end
    end
  end

  one_head: assert property (@(posedge clk) disable iff (reset) $countones(match) <= 1);

endmodule
