module write_order_scan #(
  parameter int STREAMS = 32,
  localparam int STREAM_BITS = $clog2(STREAMS)
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic [STREAMS-1:0]     in_order,

  output logic                   head_valid,
  output logic [STREAM_BITS-1:0] head_stream,
  output logic [STREAMS-1:0]     head_hit,
  output logic                   head_valid_next,
  output logic [STREAMS-1:0]     head_next,
  output logic                   waiting_next
);

  // The order is kept as an age matrix rather than by the 8-bit sequence numbers, which wrap
  // while a head write waits. A write entering the order is younger than every write in it, and
  // at most one write enters in a cycle. Its row and column are written at the end of that cycle,
  // so the write is left out of the search until then.
  logic [STREAMS-1:0] in_order_last;
  logic [STREAMS-1:0] entering;
  logic [STREAMS-1:0] settled;
  logic [STREAMS-1:0] older [STREAMS];
  logic [STREAMS-1:0] match;
  logic               found;
  logic               leaving;

  assign entering = in_order & ~in_order_last;
  assign settled = in_order & in_order_last;

  // no head is named in the cycle in which the last one leaves, so that the transmit side
  // numbers the next head's packets from 0 again
  assign leaving = |(head_hit & ~in_order);

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      match[i] = settled[i] & ~leaving & ((older[i] & settled) == '0);
    end
  end

  assign found = |match;

  // head seen by the loop in the next cycle, with the full reserve held while the head changes
  assign head_valid_next = found;
  assign head_next = match;
  assign waiting_next = ~found & (leaving | (|entering));

  always_ff @(posedge clk) begin
    if (reset) begin
      in_order_last <= '0;
      head_valid <= 1'b0;
      head_stream <= '0;
      head_hit <= '0;
    end else begin
      in_order_last <= in_order;
      head_valid <= found;
      head_hit <= match;
      for (int i = 0; i < STREAMS; i++) begin
        if (match[i]) begin
          head_stream <= STREAM_BITS'(i);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < STREAMS; i++) begin
      if (reset) begin
        older[i] <= '0;
      end else if (entering[i]) begin
        older[i] <= settled;
      end else begin
        older[i] <= older[i] & ~entering;
      end
    end
  end

  one_head: assert property (@(posedge clk) disable iff (reset) $countones(match) <= 1);
  one_entering: assert property (@(posedge clk) disable iff (reset) $countones(entering) <= 1);
  head_when_settled: assert property (@(posedge clk) disable iff (reset) (settled == '0) | found | leaving);

endmodule
