module stream_credit_loop #(
  parameter int STREAMS = 32
) (
  input  logic               clk,
  input  logic               reset,

  input  logic [STREAMS-1:0] grantable_next,
  input  logic [4:0]         need_limit [STREAMS],
  input  logic [STREAMS-1:0] stream_write,
  input  logic [4:0]         release_count [STREAMS],
  input  logic [5:0]         release_total,

  input  logic               head_valid_next,
  input  logic [STREAMS-1:0] head_next,
  input  logic               order_waiting_next,

  output logic [STREAMS-1:0] held_zero,
  output logic [5:0]         free,

  output logic               grant_valid,
  output logic [STREAMS-1:0] grant,
  output logic [4:0]         grant_count
);

  localparam int SLOTS = 32;

  function automatic logic [STREAMS-1:0] at_or_above(input logic [STREAMS-1:0] value);
    logic [STREAMS-1:0] spread;
    spread = value;
    for (int distance = 1; distance < STREAMS; distance = distance * 2) begin
      spread = spread | (spread << distance);
    end
    return spread;
  endfunction

  function automatic logic [STREAMS-1:0] lowest_one(input logic [STREAMS-1:0] value);
    return value & ~(at_or_above(value) << 1);
  endfunction

  // loop state
  logic [4:0]         held [STREAMS];
  logic [4:0]         headroom_need [STREAMS];
  logic [STREAMS-1:0] eligible;
  logic [STREAMS-1:0] above;
  logic [5:0]         free_above;
  logic [5:0]         free_later;
  logic [STREAMS-1:0] head;
  logic [STREAMS-1:0] write;

  // precomputed from registers, off the loop
  logic [4:0]         held_base [STREAMS];
  logic [4:0]         headroom_base [STREAMS];
  logic [4:0]         grantable_min [STREAMS];
  logic [STREAMS-1:0] grantable_nonzero;
  logic [6:0]         free_base;
  logic [4:0]         head_headroom;
  logic [7:0]         head_reserve;
  logic [7:0]         free_above_base;
  logic [7:0]         free_later_base;

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      held_base[i] = held[i] - release_count[i];
      headroom_base[i] = 5'd16 - held_base[i];
      if (~grantable_next[i]) begin
        grantable_min[i] = '0;
      end else if (need_limit[i] < headroom_base[i]) begin
        grantable_min[i] = need_limit[i];
      end else begin
        grantable_min[i] = headroom_base[i];
      end
      grantable_nonzero[i] = grantable_next[i] & (need_limit[i] != '0) & (headroom_base[i] != '0);
    end
  end

  // the head's reserve is its own headroom, at most 16 because held never exceeds 16
  always_comb begin
    head_headroom = '0;
    for (int i = 0; i < STREAMS; i++) begin
      head_headroom = head_headroom | (head_next[i] ? headroom_base[i] : 5'd0);
    end
  end

  assign free_base = {1'b0, free} + {1'b0, release_total};
  assign head_reserve = head_valid_next ? {3'd0, head_headroom} : (order_waiting_next ? 8'd16 : 8'd0);
  assign free_above_base = {1'b0, free_base} - head_reserve;

  // A later write also leaves one slot to the reads, because its staged data waits for the head
  // write while a device may serve a read first. The slot is taken as the adder's carry, so the
  // sum costs no more than free_above_base, and it is kept while the head changes as well.
  assign free_later_base = {1'b0, free_base} + ~head_reserve + {7'd0, ~(head_valid_next | order_waiting_next)};

  // pick: the one-hot pick drives the per-stream updates, while the picked stream's own values
  // come out of two balanced priority trees, which are shorter than the one-hot search and mux
  localparam int LEAVES = 1 << $clog2(STREAMS);

  // leaf data: need 12:8, head 7, write 6, next head 5, held 4:0
  logic [STREAMS-1:0] masked;
  logic [STREAMS-1:0] pick;
  logic               masked_any [2*LEAVES];
  logic               eligible_any [2*LEAVES];
  logic [12:0]        masked_data [2*LEAVES];
  logic [12:0]        eligible_data [2*LEAVES];
  logic [12:0]        picked_data;
  logic [4:0]         picked_need;
  logic               picked_head;
  logic               picked_later;
  logic               picked_next_head;
  logic [4:0]         picked_held_base;

  assign masked = eligible & above;
  assign pick = (|masked) ? lowest_one(masked) : lowest_one(eligible);

  always_comb begin
    for (int i = 0; i < LEAVES; i++) begin
      if (i < STREAMS) begin
        masked_any[LEAVES + i] = masked[i];
        eligible_any[LEAVES + i] = eligible[i];
        masked_data[LEAVES + i] = {headroom_need[i], head[i], write[i], head_next[i], held_base[i]};
      end else begin
        masked_any[LEAVES + i] = 1'b0;
        eligible_any[LEAVES + i] = 1'b0;
        masked_data[LEAVES + i] = '0;
      end
      eligible_data[LEAVES + i] = masked_data[LEAVES + i];
    end
    for (int node = LEAVES - 1; node >= 1; node--) begin
      masked_any[node] = masked_any[2 * node] | masked_any[2 * node + 1];
      masked_data[node] = masked_any[2 * node] ? masked_data[2 * node] : masked_data[2 * node + 1];
      eligible_any[node] = eligible_any[2 * node] | eligible_any[2 * node + 1];
      eligible_data[node] = eligible_any[2 * node] ? eligible_data[2 * node] : eligible_data[2 * node + 1];
    end
    masked_any[0] = 1'b0;
    eligible_any[0] = 1'b0;
    masked_data[0] = '0;
    eligible_data[0] = '0;
  end

  assign picked_data = masked_any[1] ? masked_data[1] : eligible_data[1];
  assign picked_need = picked_data[12:8];
  assign picked_head = picked_data[7];
  assign picked_later = picked_data[6];
  assign picked_next_head = picked_data[5];
  assign picked_held_base = picked_data[4:0];

  // grant, with the subtractions for either outcome of the min taken beside the compare
  logic [4:0] amount;
  logic       need_below_free;
  logic       need_below_above;
  logic       need_below_later;
  logic       pick_next_head;
  logic [6:0] free_less_need;
  logic [6:0] free_less_free;
  logic [6:0] free_less_above;
  logic [6:0] free_less_later;
  logic [7:0] above_less_need;
  logic [7:0] above_less_free;
  logic [7:0] above_less_above;
  logic [7:0] above_less_later;
  logic [7:0] later_less_need;
  logic [7:0] later_less_free;
  logic [7:0] later_less_above;
  logic [7:0] later_less_later;
  logic [6:0] free_after;
  logic [7:0] free_above_after;
  logic [7:0] free_later_after;

  assign need_below_free = ({1'b0, picked_need} < free);
  assign need_below_above = ({1'b0, picked_need} < free_above);
  assign need_below_later = ({1'b0, picked_need} < free_later);
  assign pick_next_head = picked_next_head & head_valid_next;

  always_comb begin
    if (picked_head) begin
      amount = need_below_free ? picked_need : free[4:0];
    end else if (picked_later) begin
      amount = need_below_later ? picked_need : free_later[4:0];
    end else begin
      amount = need_below_above ? picked_need : free_above[4:0];
    end
  end

  assign free_less_need = free_base - {2'd0, picked_need};
  assign free_less_free = free_base - {1'b0, free};
  assign free_less_above = free_base - {1'b0, free_above};
  assign free_less_later = free_base - {1'b0, free_later};
  assign above_less_need = free_above_base - {3'd0, picked_need};
  assign above_less_free = free_above_base - {2'd0, free};
  assign above_less_above = free_above_base - {2'd0, free_above};
  assign above_less_later = free_above_base - {2'd0, free_later};
  assign later_less_need = free_later_base - {3'd0, picked_need};
  assign later_less_free = free_later_base - {2'd0, free};
  assign later_less_above = free_later_base - {2'd0, free_above};
  assign later_less_later = free_later_base - {2'd0, free_later};

  // the picked stream's new held count comes from one adder each way
  logic       grant_is_need;
  logic [4:0] held_plus_need;
  logic [4:0] held_plus_grant;
  logic [4:0] picked_held;

  assign grant_is_need = picked_head ? need_below_free : (picked_later ? need_below_later : need_below_above);
  assign held_plus_need = picked_held_base + picked_need;
  assign held_plus_grant = picked_held_base + (picked_head ? free[4:0] : (picked_later ? free_later[4:0] : free_above[4:0]));
  assign picked_held = grant_is_need ? held_plus_need : held_plus_grant;

  always_comb begin
    if (picked_head) begin
      free_after = need_below_free ? free_less_need : free_less_free;
      free_above_after = need_below_free ? above_less_need : above_less_free;
      free_later_after = need_below_free ? later_less_need : later_less_free;
    end else if (picked_later) begin
      free_after = need_below_later ? free_less_need : free_less_later;
      free_above_after = need_below_later ? above_less_need : above_less_later;
      free_later_after = need_below_later ? later_less_need : later_less_later;
    end else begin
      free_after = need_below_above ? free_less_need : free_less_above;
      free_above_after = need_below_above ? above_less_need : above_less_above;
      free_later_after = need_below_above ? later_less_need : later_less_above;
    end
    if (~(|pick)) begin
      free_after = free_base;
      free_above_after = free_above_base;
      free_later_after = free_later_base;
    end
    if (pick_next_head) begin
      free_above_after = free_above_base;
      free_later_after = free_later_base;
    end
  end

  // whether any slot stays free, from compares beside the subtractions
  logic free_after_nonzero;

  always_comb begin
    if (~(|eligible)) begin
      free_after_nonzero = (free_base != '0);
    end else if (grant_is_need) begin
      free_after_nonzero = (free_base != {2'd0, picked_need});
    end else if (picked_head) begin
      free_after_nonzero = (release_total != '0);
    end else if (picked_later) begin
      free_after_nonzero = (free_base != {1'b0, free_later});
    end else begin
      free_after_nonzero = (free_base != {1'b0, free_above});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free <= 6'(SLOTS);
      free_above <= 6'(SLOTS);
      free_later <= 6'(SLOTS);
      eligible <= '0;
      above <= '1;
      head <= '0;
      grant_valid <= 1'b0;
      grant <= '0;
      grant_count <= '0;
    end else begin
      free <= free_after[5:0];
      free_above <= free_above_after[7] ? 6'd0 : free_above_after[5:0];
      free_later <= free_later_after[7] ? 6'd0 : free_later_after[5:0];
      head <= head_valid_next ? head_next : '0;
      grant_valid <= (|pick) & (amount != '0);
      grant <= pick;
      grant_count <= amount;
      if (|pick) begin
        above <= at_or_above(pick) & ~pick;
      end
      for (int i = 0; i < STREAMS; i++) begin
        eligible[i] <= grantable_nonzero[i] & ~pick[i] & free_after_nonzero;
      end
    end
  end

  // The write flags are copied here so that the entries' late gated clocks stay off the pick. A
  // flag changes only with a new command, long before its stream can be eligible.
  always_ff @(posedge clk) begin
    if (reset) begin
      write <= '0;
    end else begin
      write <= stream_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < STREAMS; i++) begin
      if (reset) begin
        held[i] <= '0;
      end else begin
        held[i] <= pick[i] ? picked_held : held_base[i];
      end
    end
  end

  // A headroom is read only while its stream is eligible, and a stream becomes eligible only a
  // cycle after a reset or after its own pick, when its headroom has been formed again. So the
  // grant is not taken off here and the register needs no reset.
  always_ff @(posedge clk) begin
    for (int i = 0; i < STREAMS; i++) begin
      headroom_need[i] <= grantable_min[i];
    end
  end

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      held_zero[i] = (held[i] == '0);
    end
  end

  // invariants of the pool
  logic [6:0] held_sum;

  always_comb begin
    held_sum = {1'b0, free};
    for (int i = 0; i < STREAMS; i++) begin
      held_sum = held_sum + {2'd0, held[i]};
    end
  end

  free_after_flag: assert property (@(posedge clk) disable iff (reset) free_after_nonzero == (free_after != '0));
  pool_conserved: assert property (@(posedge clk) disable iff (reset) held_sum == 7'(SLOTS));
  grant_in_range: assert property (@(posedge clk) disable iff (reset) ~(|pick) | (amount <= picked_need));
  no_zero_grant: assert property (@(posedge clk) disable iff (reset) ~grant_valid | (grant_count != '0));
  logic held_over;
  logic release_over;

  always_comb begin
    held_over = 1'b0;
    release_over = 1'b0;
    for (int i = 0; i < STREAMS; i++) begin
      held_over = held_over | (held[i] > 5'd16);
      release_over = release_over | (release_count[i] > held[i]);
    end
  end

  held_in_range: assert property (@(posedge clk) disable iff (reset) ~held_over);
  release_in_range: assert property (@(posedge clk) disable iff (reset) ~release_over);

endmodule
