module slot_pool #(
  parameter int STREAMS = 32,
  localparam int STREAM_BITS = $clog2(STREAMS)
) (
  input  logic                   clk,
  input  logic                   reset,

  output logic [4:0]             low_free,
  input  logic                   low_take,
  input  logic [STREAM_BITS-1:0] low_owner,
  input  logic [10:0]            low_bytes,
  output logic [4:0]             high_free,
  input  logic                   high_take,
  input  logic [STREAM_BITS-1:0] high_owner,
  input  logic [10:0]            high_bytes,

  input  logic                   write_append,
  input  logic [STREAM_BITS-1:0] write_append_stream,
  input  logic [4:0]             write_append_slot,
  input  logic                   read_append,
  input  logic [STREAM_BITS-1:0] read_append_stream,
  input  logic [4:0]             read_append_slot,

  input  logic                   pop,
  input  logic [STREAM_BITS-1:0] pop_stream,
  input  logic                   flush,
  input  logic [STREAM_BITS-1:0] flush_stream,

  input  logic [3:0]             release_valid,
  input  logic [4:0]             release_slot [4],

  output logic [4:0]             first_slot [STREAMS],
  output logic [4:0]             staged [STREAMS],
  output logic [10:0]            slot_bytes [32]
);

  logic [31:0]            busy;
  logic [31:0]            filled;
  logic [STREAM_BITS-1:0] owner [32];
  logic [4:0]             next_slot [32];
  logic [4:0]             last_slot [STREAMS];

  // free slots from either end
  always_comb begin
    low_free = '0;
    for (int s = 31; s >= 0; s--) begin
      if (~busy[s]) begin
        low_free = 5'(s);
      end
    end
    high_free = '0;
    for (int s = 0; s < 32; s++) begin
      if (~busy[s]) begin
        high_free = 5'(s);
      end
    end
  end

  // slot table
  logic [31:0] flush_mask;
  logic [31:0] released;
  logic [4:0]  pop_slot;

  assign pop_slot = first_slot[pop_stream];

  always_comb begin
    released = '0;
    for (int s = 0; s < 32; s++) begin
      flush_mask[s] = flush & filled[s] & (owner[s] == flush_stream);
      for (int r = 0; r < 4; r++) begin
        released[s] = released[s] | (release_valid[r] & (release_slot[r] == 5'(s)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
      filled <= '0;
    end else begin
      busy <= (busy & ~flush_mask & ~released)
            | (low_take ? (32'd1 << low_free) : 32'd0)
            | (high_take ? (32'd1 << high_free) : 32'd0);
      filled <= (filled & ~flush_mask & ~(pop ? (32'd1 << pop_slot) : 32'd0))
              | (write_append ? (32'd1 << write_append_slot) : 32'd0)
              | (read_append ? (32'd1 << read_append_slot) : 32'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (low_take) begin
      owner[low_free] <= low_owner;
      slot_bytes[low_free] <= low_bytes;
    end
    if (high_take) begin
      owner[high_free] <= high_owner;
      slot_bytes[high_free] <= high_bytes;
    end
  end

  // arrival order of each stream's staged packets, one list a stream linked through the slots
  logic write_empty;
  logic read_empty;

  assign write_empty = (staged[write_append_stream] == '0) | (pop & (pop_stream == write_append_stream) & (staged[write_append_stream] == 5'd1));
  assign read_empty = (staged[read_append_stream] == '0) | (pop & (pop_stream == read_append_stream) & (staged[read_append_stream] == 5'd1));

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < STREAMS; i++) begin
        first_slot[i] <= '0;
        last_slot[i] <= '0;
      end
    end else begin
      if (pop) begin
        first_slot[pop_stream] <= next_slot[pop_slot];
      end
      if (write_append) begin
        last_slot[write_append_stream] <= write_append_slot;
        if (write_empty) begin
          first_slot[write_append_stream] <= write_append_slot;
        end
      end
      if (read_append) begin
        last_slot[read_append_stream] <= read_append_slot;
        if (read_empty) begin
          first_slot[read_append_stream] <= read_append_slot;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_append & ~write_empty) begin
      next_slot[last_slot[write_append_stream]] <= write_append_slot;
    end
    if (read_append & ~read_empty) begin
      next_slot[last_slot[read_append_stream]] <= read_append_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < STREAMS; i++) begin
      if (reset | (flush & (flush_stream == STREAM_BITS'(i)))) begin
        staged[i] <= '0;
      end else begin
        staged[i] <= staged[i]
                   + 5'(write_append & (write_append_stream == STREAM_BITS'(i)))
                   + 5'(read_append & (read_append_stream == STREAM_BITS'(i)))
                   - 5'(pop & (pop_stream == STREAM_BITS'(i)));
      end
    end
  end

  no_double_take: assert property (@(posedge clk) disable iff (reset) ~(low_take & high_take) | (low_free != high_free));
  low_take_free: assert property (@(posedge clk) disable iff (reset) ~low_take | ~busy[low_free]);
  high_take_free: assert property (@(posedge clk) disable iff (reset) ~high_take | ~busy[high_free]);
  pop_has_packet: assert property (@(posedge clk) disable iff (reset) ~pop | (staged[pop_stream] != '0));
  appends_apart: assert property (@(posedge clk) disable iff (reset) ~(write_append & read_append) | (write_append_stream != read_append_stream));
  flush_alone: assert property (@(posedge clk) disable iff (reset)
    ~flush | ~((write_append & (write_append_stream == flush_stream)) | (read_append & (read_append_stream == flush_stream)) | (pop & (pop_stream == flush_stream))));

endmodule
