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
  input  logic [STREAMS-1:0]     write_append_hit,
  input  logic [STREAMS-1:0]     write_stream_hit,
  input  logic [4:0]             write_append_slot,
  input  logic                   read_append,
  input  logic [STREAMS-1:0]     read_append_hit,
  input  logic [STREAMS-1:0]     read_stream_hit,
  input  logic [4:0]             read_append_slot,

  input  logic                   din_pop,
  input  logic [STREAMS-1:0]     din_pop_hit,
  input  logic [4:0]             din_pop_slot,
  input  logic                   tx_pop,
  input  logic [STREAMS-1:0]     tx_pop_hit,
  input  logic [4:0]             tx_pop_slot,
  input  logic                   flush,
  input  logic [STREAMS-1:0]     flush_hit,
  input  logic [STREAM_BITS-1:0] flush_stream,

  input  logic [3:0]             release_valid,
  input  logic [4:0]             release_slot [4],

  input  logic [STREAMS-1:0]     head_next,
  output logic [4:0]             head_first,
  output logic [4:0]             first_slot [STREAMS],
  output logic [4:0]             staged [STREAMS],
  output logic [STREAMS-1:0]     staged_any,
  output logic [10:0]            slot_bytes [32]
);

  function automatic logic [31:0] slot_bit(input logic [4:0] slot);
    return 32'd1 << slot;
  endfunction

  function automatic logic [4:0] slot_index(input logic [31:0] one_hot);
    logic [4:0] index;
    index = '0;
    for (int s = 0; s < 32; s++) begin
      index = index | (one_hot[s] ? 5'(s) : 5'd0);
    end
    return index;
  endfunction

  function automatic logic [4:0] first_of(input logic [STREAMS-1:0] hit);
    logic [4:0] slot;
    slot = '0;
    for (int i = 0; i < STREAMS; i++) begin
      slot = slot | (hit[i] ? first_slot[i] : 5'd0);
    end
    return slot;
  endfunction

  logic [31:0]            busy;
  logic [31:0]            filled;
  logic [STREAM_BITS-1:0] owner [32];
  logic [4:0]             next_slot [32];
  logic [4:0]             last_slot [STREAMS];

  // free slots from either end, one-hot for the writes and encoded for the users
  logic [31:0] idle;
  logic [31:0] idle_below;
  logic [31:0] idle_above;
  logic [31:0] low_hit;
  logic [31:0] high_hit;

  assign idle = ~busy;

  always_comb begin
    idle_below = '0;
    idle_above = '0;
    for (int s = 1; s < 32; s++) begin
      idle_below[s] = idle_below[s-1] | idle[s-1];
      idle_above[31-s] = idle_above[32-s] | idle[32-s];
    end
  end

  assign low_hit = idle & ~idle_below;
  assign high_hit = idle & ~idle_above;
  assign low_free = slot_index(low_hit);
  assign high_free = slot_index(high_hit);

  // slot table
  logic [31:0] flush_mask;
  logic [31:0] released;
  logic [31:0] popped;

  always_comb begin
    released = '0;
    for (int s = 0; s < 32; s++) begin
      flush_mask[s] = flush & filled[s] & (owner[s] == flush_stream);
      for (int r = 0; r < 4; r++) begin
        released[s] = released[s] | (release_valid[r] & (release_slot[r] == 5'(s)));
      end
    end
  end

  assign popped = (din_pop ? slot_bit(din_pop_slot) : 32'd0) | (tx_pop ? slot_bit(tx_pop_slot) : 32'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
      filled <= '0;
    end else begin
      busy <= (busy & ~flush_mask & ~released)
            | (low_take ? low_hit : 32'd0)
            | (high_take ? high_hit : 32'd0);
      filled <= (filled & ~flush_mask & ~popped)
              | (write_append ? slot_bit(write_append_slot) : 32'd0)
              | (read_append ? slot_bit(read_append_slot) : 32'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 32; s++) begin
      if (low_take & low_hit[s]) begin
        owner[s] <= low_owner;
        slot_bytes[s] <= low_bytes;
      end
      if (high_take & high_hit[s]) begin
        owner[s] <= high_owner;
        slot_bytes[s] <= high_bytes;
      end
    end
  end

  // per-stream events
  logic [STREAMS-1:0] write_hit;
  logic [STREAMS-1:0] read_hit;
  logic [STREAMS-1:0] pop_hit;
  logic [STREAMS-1:0] empty;

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      write_hit[i] = write_append_hit[i];
      read_hit[i] = read_append_hit[i];
      pop_hit[i] = (din_pop & din_pop_hit[i]) | (tx_pop & tx_pop_hit[i]);
      empty[i] = ~staged_any[i];
    end
  end

  // A pop moves its stream's first slot on in the next cycle, from registered values, which keeps
  // the pop decision off the two slot lookups. Until then first_slot still names the popped slot,
  // which is safe because a stream is never popped in two cycles in a row. An append in the pop's
  // cycle links behind the popped slot, and an append to a list that the pop emptied takes the
  // first slot itself.
  logic               advance;
  logic [STREAMS-1:0] advance_hit;
  logic [4:0]         advance_slot;
  logic [4:0]         advance_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      advance <= 1'b0;
      advance_hit <= '0;
      advance_slot <= '0;
    end else begin
      advance <= din_pop | tx_pop;
      advance_hit <= pop_hit;
      advance_slot <= din_pop ? din_pop_slot : tx_pop_slot;
    end
  end

  assign advance_next = next_slot[advance_slot];

  // arrival order of each stream's staged packets, one list a stream linked through the slots
  logic [4:0] first_next [STREAMS];

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      if (write_hit[i] & empty[i]) begin
        first_next[i] = write_append_slot;
      end else if (read_hit[i] & empty[i]) begin
        first_next[i] = read_append_slot;
      end else if (advance & advance_hit[i]) begin
        first_next[i] = advance_next;
      end else begin
        first_next[i] = first_slot[i];
      end
    end
  end

  // the same choice for the next head, with the events gathered first and the slots chosen last
  logic       head_write_new;
  logic       head_read_new;
  logic       head_advance;
  logic [4:0] head_first_kept;
  logic [4:0] head_first_next;

  always_comb begin
    head_write_new = 1'b0;
    head_read_new = 1'b0;
    head_advance = 1'b0;
    head_first_kept = '0;
    for (int i = 0; i < STREAMS; i++) begin
      head_write_new = head_write_new | (head_next[i] & write_hit[i] & empty[i]);
      head_read_new = head_read_new | (head_next[i] & read_hit[i] & empty[i]);
      head_advance = head_advance | (head_next[i] & advance & advance_hit[i]);
      head_first_kept = head_first_kept | (head_next[i] ? first_slot[i] : 5'd0);
    end
    if (head_write_new) begin
      head_first_next = write_append_slot;
    end else if (head_read_new) begin
      head_first_next = read_append_slot;
    end else if (head_advance) begin
      head_first_next = advance_next;
    end else begin
      head_first_next = head_first_kept;
    end
  end

  // the next head write's first slot is kept in a register of its own for the transmit side
  always_ff @(posedge clk) begin
    if (reset) begin
      head_first <= '0;
    end else begin
      head_first <= head_first_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < STREAMS; i++) begin
      if (reset) begin
        first_slot[i] <= '0;
        last_slot[i] <= '0;
      end else begin
        first_slot[i] <= first_next[i];
        if (write_hit[i]) begin
          last_slot[i] <= write_append_slot;
        end else if (read_hit[i]) begin
          last_slot[i] <= read_append_slot;
        end
      end
    end
  end

  logic [4:0] write_last;
  logic [4:0] read_last;
  logic       write_link;
  logic       read_link;

  // the tails are looked up with the appending streams as known at the start of the cycle, and
  // the appends themselves enable the links last
  logic write_listed;
  logic read_listed;

  always_comb begin
    write_last = '0;
    write_listed = 1'b0;
    read_last = '0;
    read_listed = 1'b0;
    for (int i = 0; i < STREAMS; i++) begin
      write_last = write_last | (write_stream_hit[i] ? last_slot[i] : 5'd0);
      write_listed = write_listed | (write_stream_hit[i] & ~empty[i]);
      read_last = read_last | (read_stream_hit[i] ? last_slot[i] : 5'd0);
      read_listed = read_listed | (read_stream_hit[i] & ~empty[i]);
    end
  end

  assign write_link = write_append & write_listed;
  assign read_link = read_append & read_listed;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 32; s++) begin
      if (write_link & (write_last == 5'(s))) begin
        next_slot[s] <= write_append_slot;
      end
      if (read_link & (read_last == 5'(s))) begin
        next_slot[s] <= read_append_slot;
      end
    end
  end

  // the pop, which comes last, only selects between two sums
  logic [4:0] staged_appended [STREAMS];
  logic [4:0] staged_popped [STREAMS];

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      staged_appended[i] = staged[i] + 5'(write_hit[i]) + 5'(read_hit[i]);
      staged_popped[i] = staged[i] - 5'd1 + 5'(write_hit[i]) + 5'(read_hit[i]);
    end
  end

  // a nonzero flag beside each count, formed without the sums; a popped list holds at least one
  always_ff @(posedge clk) begin
    for (int i = 0; i < STREAMS; i++) begin
      if (reset | (flush & flush_hit[i])) begin
        staged[i] <= '0;
        staged_any[i] <= 1'b0;
      end else if (pop_hit[i]) begin
        staged[i] <= staged_popped[i];
        staged_any[i] <= (staged[i] > 5'd1) | write_hit[i] | read_hit[i];
      end else begin
        staged[i] <= staged_appended[i];
        staged_any[i] <= staged_any[i] | write_hit[i] | read_hit[i];
      end
    end
  end

  no_double_take: assert property (@(posedge clk) disable iff (reset) ~(low_take & high_take) | (low_free != high_free));
  low_take_free: assert property (@(posedge clk) disable iff (reset) ~low_take | ~busy[low_free]);
  high_take_free: assert property (@(posedge clk) disable iff (reset) ~high_take | ~busy[high_free]);
  pop_has_packet: assert property (@(posedge clk) disable iff (reset) ((pop_hit & empty) == '0));
  one_pop: assert property (@(posedge clk) disable iff (reset) ~(din_pop & tx_pop));
  din_pop_first: assert property (@(posedge clk) disable iff (reset) ~din_pop | (din_pop_slot == first_of(din_pop_hit)));
  tx_pop_first: assert property (@(posedge clk) disable iff (reset) ~tx_pop | (tx_pop_slot == first_of(tx_pop_hit)));
  append_hits: assert property (@(posedge clk) disable iff (reset)
    (write_append == (|write_append_hit)) & (read_append == (|read_append_hit)));
  append_streams: assert property (@(posedge clk) disable iff (reset)
    ((write_append_hit & ~write_stream_hit) == '0) & ((read_append_hit & ~read_stream_hit) == '0)
    & $onehot0(write_stream_hit) & $onehot0(read_stream_hit));
  appends_apart: assert property (@(posedge clk) disable iff (reset) ~(write_append & read_append) | ((write_append_hit & read_hit) == '0));
  flush_alone: assert property (@(posedge clk) disable iff (reset)
    ~flush | (((write_hit | read_hit | pop_hit) & flush_hit) == '0));
  logic [STREAMS-1:0] staged_check;

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      staged_check[i] = (staged[i] != '0);
    end
  end

  staged_flag: assert property (@(posedge clk) disable iff (reset) staged_any == staged_check);
  one_next_head: assert property (@(posedge clk) disable iff (reset) $onehot0(head_next));
  no_pop_after_pop: assert property (@(posedge clk) disable iff (reset) ~advance | ((pop_hit & advance_hit) == '0));
  one_hot_hits: assert property (@(posedge clk) disable iff (reset)
    $onehot0(write_append_hit) & $onehot0(read_append_hit) & $onehot0(din_pop_hit) & $onehot0(tx_pop_hit) & $onehot0(flush_hit));
  flush_hit_stream: assert property (@(posedge clk) disable iff (reset) ~flush | (flush_hit == (STREAMS'(1) << flush_stream)));

endmodule
