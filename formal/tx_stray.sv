module tx_stray #(
  parameter int LINK_LOW = 72,
  parameter int GAP = 8
) (
  input  logic        clk_core,
  input  logic        clk_emu_tx,
  input  logic        core_reset,
  input  logic        emu_tx_reset,
  input  logic        rx_locked,
  input  logic        rx_link_up,
  input  logic        offer,
  input  logic [10:0] offer_length
);

  logic [63:0] emu_tx_data;
  logic        emu_tx_frame;
  logic        tx_reset_active;
  logic        tx_valid;
  logic        tx_ready;
  logic        tx_frame;
  logic [63:0] tx_data;
  logic        link_up;

  emu_tx_port u_port (
    .test_enable(1'b0),
    .*
  );

  function automatic logic [6:0] binary(input logic [6:0] gray);
    for (int i = 0; i < 7; i++) begin
      binary[i] = ^(gray >> i);
    end
  endfunction

  function automatic logic [7:0] words(input logic [10:0] length);
    logic [10:0] rounded;
    rounded = length + 11'd7;
    return rounded[10:3];
  endfunction

  // writer, with the output register of the frame sender
  logic        word_valid;
  logic        word_frame;
  logic [10:0] word_length;
  logic [7:0]  load_owed;
  logic        word_free;
  logic        load;
  logic        push;
  logic [7:0]  offer_words;

  assign word_free = ~word_valid | tx_ready;
  assign load = link_up & word_free & offer;
  assign push = tx_valid & tx_ready;
  assign tx_valid = word_valid & link_up;
  assign tx_frame = word_frame;
  assign tx_data = {53'd0, word_length};

`ifdef EXTRA_WORD
  assign offer_words = words(offer_length) + 8'd1;
`else
  assign offer_words = words(offer_length);
`endif

  always_ff @(posedge clk_core) begin
    if (core_reset | ~link_up) begin
      word_valid <= 1'b0;
      load_owed <= '0;
    end else if (load) begin
      word_valid <= 1'b1;
      word_frame <= load_owed == 8'd0;
      word_length <= load_owed == 8'd0 ? offer_length : 11'd0;
      load_owed <= load_owed == 8'd0 ? offer_words : load_owed - 8'd1;
    end else if (tx_ready) begin
      word_valid <= 1'b0;
    end
  end

  // Interface, Link frames: a payload of 1,024 bytes at most
  always_comb begin
    assume (offer_length <= 11'd1024);
  end

  // words of the pushed frame still owed, and the frame's own count
  logic [7:0] owed;
  logic [7:0] frame_words;
  logic       frame_long;
  logic       cut;

  assign owed = word_valid ? (word_frame ? 8'd0 : load_owed + 8'd1) : load_owed;

  always_ff @(posedge clk_core) begin
    if (core_reset | ~link_up) begin
      cut <= 1'b1;
    end else if (push) begin
      cut <= 1'b0;
    end
    if (push & word_frame) begin
      frame_words <= load_owed;
      frame_long <= load_owed >= 8'd16;
    end
  end

  // rate inside a long frame once its first payload word is out: the next push follows
  // within GAP core cycles in which the fifo has room
  logic       rate_on;
  logic [3:0] gap;
  logic       core_started;

  initial cut = 1'b1;

  always_ff @(posedge clk_core) begin
    core_started <= 1'b1;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset | ~link_up) begin
      rate_on <= 1'b0;
      gap <= '0;
    end else if (push) begin
      rate_on <= ~word_frame & frame_long & (load_owed != 8'd0);
      gap <= '0;
    end else if (rate_on & tx_ready) begin
      gap <= gap + 4'd1;
    end
  end

  always_comb begin
    assume (gap < 4'(GAP));
  end

  // per fifo slot, the payload words that its frame still owes after it
  logic [7:0] slot_owed [64];

  always_ff @(posedge clk_core) begin
    if (push) begin
      slot_owed[u_port.write_pointer[5:0]] <= load_owed;
    end
  end

  logic [7:0] fetch_owed;
  logic [7:0] head_owed;
  logic [7:0] available_owed;

  always_ff @(posedge clk_emu_tx) begin
    if (u_port.fetch) begin
      fetch_owed <= slot_owed[u_port.read_pointer[5:0]];
    end
    if (u_port.fetch_pending & ~u_port.consume) begin
      head_owed <= fetch_owed;
    end
  end

  assign available_owed = u_port.fetch_pending ? fetch_owed : head_owed;

  // clocks: clk_core toggles on every formal step, and each clk_emu_tx period holds 8 to 10
  // clk_core rises, a rise at the same step counted with the period that it opens
  (* gclk *) logic global_clock;
  logic       core_before;
  logic       tx_before;
  logic       core_rise;
  logic       tx_rise;
  logic [3:0] core_count;
  logic [3:0] period_rises;

  assign core_rise = clk_core & ~core_before;
  assign tx_rise = clk_emu_tx & ~tx_before;

  always_ff @(posedge global_clock) begin
    core_before <= clk_core;
    tx_before <= clk_emu_tx;
    if (tx_rise) begin
      core_count <= 4'(core_rise);
    end else if (core_rise) begin
      core_count <= core_count + 4'd1;
    end
  end

  // core rises since the last clk_emu_tx rise, this step included
  assign period_rises = tx_rise ? 4'(core_rise) : core_count + 4'(core_rise);

  always_comb begin
    assume (clk_core != core_before);
    assume (core_count <= 4'd10);
    assume (period_rises <= 4'd10);
    if (tx_rise) begin
      assume (core_count >= 4'd8);
    end
  end

  // inputs change at a rise of their own clock
  logic       core_reset_before;
  logic       offer_before;
  logic [10:0] offer_length_before;
  logic       emu_tx_reset_before;
  logic       rx_link_up_before;

  always_ff @(posedge global_clock) begin
    core_reset_before <= core_reset;
    offer_before <= offer;
    offer_length_before <= offer_length;
    emu_tx_reset_before <= emu_tx_reset;
    rx_link_up_before <= rx_link_up;
  end

  always_comb begin
    if (!core_rise) begin
      assume (core_reset == core_reset_before);
      assume (offer == offer_before);
      assume (offer_length == offer_length_before);
    end
    if (!tx_rise) begin
      assume (emu_tx_reset == emu_tx_reset_before);
    end
  end

`ifdef WITNESS
  // one fixed clock phase and a link that stays up shorten the search for a witness trace
  logic [4:0] phase;

  always_ff @(posedge global_clock) begin
    phase <= (phase == 5'd23) ? 5'd8 : phase + 5'd1;
  end

  always_comb begin
    assume (clk_emu_tx == (phase >= 5'd16));
    assume (!core_reset && !emu_tx_reset && rx_link_up && rx_locked && offer);
  end
`endif

  // Interface, Clocks and resets: rst_core_n lasts at least 128 clk_core cycles and rst_emu_tx_n
  // at least 16 clk_emu_tx cycles
  logic       core_reset_q;
  logic [7:0] core_reset_cycles;
  logic       emu_tx_reset_q;
  logic [4:0] emu_tx_reset_cycles;

  always_ff @(posedge clk_core) begin
    core_reset_q <= core_reset;
    if (!core_reset) begin
      core_reset_cycles <= '0;
    end else if (core_reset_cycles != 8'd128) begin
      core_reset_cycles <= core_reset_cycles + 8'd1;
    end
  end

  always_ff @(posedge clk_emu_tx) begin
    emu_tx_reset_q <= emu_tx_reset;
    if (!emu_tx_reset) begin
      emu_tx_reset_cycles <= '0;
    end else if (emu_tx_reset_cycles != 5'd16) begin
      emu_tx_reset_cycles <= emu_tx_reset_cycles + 5'd1;
    end
  end

  always_comb begin
    if (core_reset_q && !core_reset) begin
      assume (core_reset_cycles == 8'd128);
    end
    if (emu_tx_reset_q && !emu_tx_reset) begin
      assume (emu_tx_reset_cycles == 5'd16);
    end
  end

  // rx_relock shows that rx_link_up stays low for 130 receive cycles once it falls, taken
  // here as LINK_LOW transmit cycles; the first rise is free
  logic [7:0] link_wait;

  always_ff @(posedge global_clock) begin
    if (rx_link_up_before & ~rx_link_up) begin
      link_wait <= 8'(LINK_LOW);
    end else if (tx_rise & ~rx_link_up & (link_wait != 8'd0)) begin
      link_wait <= link_wait - 8'd1;
    end
  end

  always_comb begin
    if (~rx_link_up_before & rx_link_up) begin
      assume (link_wait == 8'd0);
    end
  end

  // the count as of this step, for comparison with the clk_emu_tx flops
  logic [7:0] link_wait_now;

  assign link_wait_now = (rx_link_up_before & ~rx_link_up) ? 8'(LINK_LOW)
                       : (tx_rise & ~rx_link_up & (link_wait != 8'd0)) ? link_wait - 8'd1
                       : link_wait;

  // transmit cycles since tx_up fell, saturating
  logic [7:0] down;

  initial down = 8'd255;

  always_ff @(posedge clk_emu_tx) begin
    if (u_port.tx_up) begin
      down <= '0;
    end else if (down != 8'd255) begin
      down <= down + 8'd1;
    end
  end

  // transmit cycles since tx_up rose, saturating
  logic [1:0] up;

  always_ff @(posedge clk_emu_tx) begin
    if (!u_port.tx_up) begin
      up <= '0;
    end else if (up != 2'd3) begin
      up <= up + 2'd1;
    end
  end

  // transmit cycles that have seen the core reset, and that have applied a transmit reset
  logic [3:0] core_reset_edges;
  logic [3:0] reset_edges;
  logic       reset_since_fall;
  logic       room_reset;

  always_ff @(posedge clk_emu_tx) begin
    if (!core_reset) begin
      core_reset_edges <= '0;
    end else if (core_reset_edges != 4'd15) begin
      core_reset_edges <= core_reset_edges + 4'd1;
    end
    if (!u_port.transmit_reset) begin
      reset_edges <= '0;
    end else if (reset_edges != 4'd15) begin
      reset_edges <= reset_edges + 4'd1;
    end
    if (u_port.transmit_reset) begin
      reset_since_fall <= 1'b1;
    end else if (u_port.tx_up) begin
      reset_since_fall <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    room_reset <= u_port.tx_reset_core;
  end

  // core cycles with link_up low, saturating, for the frame sender's proof
  logic [4:0] link_low;
  logic       link_up_before;

  initial link_low = 5'd31;

  always_ff @(posedge clk_core) begin
    link_up_before <= link_up;
    if (link_up) begin
      link_low <= '0;
    end else if (link_low != 5'd31) begin
      link_low <= link_low + 5'd1;
    end
  end

  // views of the design
  logic [6:0] wp;
  logic [6:0] rp;
  logic [6:0] fill;
  logic [6:0] seen1;
  logic [6:0] seen2;
  logic [6:0] wtx;
  logic [6:0] read_seen1;
  logic [6:0] rpc;
  logic [6:0] write_stage0;
  logic [6:0] write_stage1;
  logic [6:0] read_stage0;
  logic [6:0] read_stage1;
  logic       tx_up;
  logic       in_frame;
  logic       available;
  logic [7:0] remaining;
  logic [7:0] previous_owed;
  logic [7:0] last_owed;
  logic [7:0] drain;
  logic [7:0] rise;

  for (genvar i = 0; i < 7; i++) begin : g_view
    assign write_stage0[i] = u_port.g_write_gray[i].u_sync.stage[0];
    assign write_stage1[i] = u_port.g_write_gray[i].u_sync.stage[1];
    assign read_stage0[i] = u_port.g_read_gray[i].u_sync.stage[0];
    assign read_stage1[i] = u_port.g_read_gray[i].u_sync.stage[1];
  end

  assign wp = u_port.write_pointer;
  assign rp = u_port.read_pointer;
  assign fill = wp - rp;
  assign seen1 = binary(write_stage0);
  assign seen2 = binary(write_stage1);
  assign wtx = u_port.write_pointer_tx;
  assign read_seen1 = binary(read_stage0);
  assign rpc = binary(read_stage1);
  assign tx_up = u_port.tx_up;
  assign in_frame = u_port.in_frame;
  assign available = u_port.available;
  assign remaining = u_port.payload_remaining;
  assign previous_owed = available ? available_owed : remaining;
  assign last_owed = fill != 7'd0 ? slot_owed[6'(wp - 7'd1)] : previous_owed;
  assign drain = 8'(fill) + 8'((fill != 7'd0) | available);
  assign rise = u_port.u_rx_link_up_tx.stage[1] ? 8'd1
              : u_port.u_rx_link_up_tx.stage[0] ? 8'd2
              : rx_link_up ? 8'd3
              : 8'd3 + link_wait_now;

  // the claim: no word without the flag stands at the head between frames while up
  always_comb begin
    stray: assert (!(tx_up & ~in_frame & available & ~u_port.available_flag));
  end

  // a long frame leaves while its writer still owes words: the reach task must find it
`ifdef REACH
  always_comb begin
    flowing: assert (!(tx_up && in_frame && rate_on && remaining >= 8'd8
                       && 8'(fill) < remaining - 8'd1));
  end
`endif

  // pointers and their crossings, apart from the first transmit cycles of a reset
  logic early;

  assign early = tx_reset_active & (reset_edges < 4'd4);

  always_comb begin
    gray_write: assert (u_port.write_gray == (wp ^ (wp >> 1)));
    gray_read: assert (u_port.read_gray == (rp ^ (rp >> 1)));
  end

  always_comb begin
    if (!early) begin
      fill_bound: assert (fill <= 7'd64);
      order_wtx: assert (7'(wtx - rp) <= 7'(seen2 - rp));
      order_seen2: assert (7'(seen2 - rp) <= 7'(seen1 - rp));
      order_seen1: assert (7'(seen1 - rp) <= fill);
      if (read_seen1 != rp) begin
        read_lag1: assert (period_rises <= 4'd1 && 7'(rp - read_seen1) == 7'd1 && rpc == read_seen1);
      end
      if (rpc != read_seen1) begin
        read_lag2: assert (period_rises <= 4'd2 && 7'(read_seen1 - rpc) == 7'd1 && read_seen1 == rp);
      end
      write_bound: assert (7'(wp - rpc) <= 7'd64);
      if (u_port.room) begin
        room_high: assert (7'(wp - rpc) <= 7'd63);
      end else if (core_started && !room_reset) begin
        room_low: assert (7'(wp - rpc) >= 7'd63);
      end
    end
    if (!core_started) begin
      start_state: assert (wp == 7'd0 && rp == 7'd0 && wtx == 7'd0 && seen1 == 7'd0 && seen2 == 7'd0
                           && !available && remaining == 8'd0 && !link_up
                           && !u_port.u_link_up_core.stage[0] && cut && !word_valid && !rate_on);
    end
  end

  // the writer
  logic [5:0] header_slot_index;

  assign header_slot_index = 6'(wp - 7'd1 - 7'(frame_words - owed));

  always_comb begin
    if (word_valid & word_frame) begin
      header_count: assert (load_owed == words(word_length) && load_owed <= 8'd128);
    end
    owed_bound: assert (owed <= 8'd128 && load_owed <= 8'd128);
    if (word_valid && !word_frame) begin
      payload_bound: assert (load_owed < 8'd128 && word_length == 11'd0);
    end
    rate_frame: assert (rate_on == (frame_long && !cut && owed != 8'd0 && owed < frame_words));
    if (!cut && owed != 8'd0 && !rate_on && !early) begin
      header_waits: assert (8'(fill) + 8'(available) >= frame_words - owed + 8'd1);
    end
    if (!cut && 8'(fill) >= frame_words - owed + 8'd1 && !early) begin
      header_slot: assert (u_port.frame_flags[header_slot_index]
                           && slot_owed[header_slot_index] == frame_words);
    end
    if (!cut && 8'(fill) == frame_words - owed && available && !early) begin
      header_head: assert (u_port.available_flag && available_owed == frame_words);
    end
    if (tx_up && !cut && 8'(fill) + 8'(available) <= frame_words - owed) begin
      if (available) begin
        header_gone: assert (in_frame && 8'(fill) + owed == remaining - 8'd1);
      end else begin
        frame_gone: assert (fill == 7'd0 && owed == 8'd0 && remaining == 8'd0);
      end
    end
    if (cut && link_up && !core_reset && !early) begin
      cut_empty: assert (fill == 7'd0 && !available && remaining == 8'd0);
    end
    if (cut) begin
      cut_clear: assert (owed == 8'd0 && (!word_valid || word_frame));
    end else begin
      owed_frame: assert (owed <= frame_words);
    end
    frame_size: assert (frame_long == (frame_words >= 8'd16) && frame_words <= 8'd128);
  end

  // frames in the fifo while up
  logic [5:0] slot_offset [64];
  logic [63:0] slot_used;
  logic [7:0]  slot_behind [64];

  for (genvar k = 0; k < 64; k++) begin : g_slot
    localparam int PREVIOUS = (k + 63) % 64;

    assign slot_offset[k] = 6'(k) - rp[5:0];
    assign slot_used[k] = 7'(slot_offset[k]) < fill;
    assign slot_behind[k] = 8'(fill - 7'(slot_offset[k]) - 7'd1);

    always_comb begin
      slot_high: assert (u_port.u_fifo.u_macro.memory[k][63:11] == '0
                         && u_port.u_fifo.u_macro.memory[k][10:0] <= 11'd1024);
      if (tx_up & slot_used[k]) begin
        if (slot_offset[k] == 6'd0) begin
          slot_flag_first: assert (u_port.frame_flags[k] == (previous_owed == 8'd0));
          if (!u_port.frame_flags[k]) begin
            slot_count_first: assert (slot_owed[k] == previous_owed - 8'd1);
          end
        end else begin
          slot_flag: assert (u_port.frame_flags[k] == (slot_owed[PREVIOUS] == 8'd0));
          if (!u_port.frame_flags[k]) begin
            slot_count: assert (slot_owed[k] == slot_owed[PREVIOUS] - 8'd1);
          end
        end
        if (u_port.frame_flags[k]) begin
          slot_header: assert (slot_owed[k] == words(u_port.u_fifo.u_macro.memory[k][10:0]));
        end
      end
      if (!early && slot_used[k] && u_port.frame_flags[k] && slot_behind[k] < slot_owed[k]) begin
        slot_open: assert (cut || (owed == slot_owed[k] - slot_behind[k] && frame_words == slot_owed[k]));
      end
    end
  end

  always_comb begin
    read_high: assert (u_port.fifo_data[63:11] == '0 && u_port.head_data[63:11] == '0);
    read_length: assert (u_port.fifo_data[10:0] <= 11'd1024 && u_port.head_data[10:0] <= 11'd1024);
    word_bound: assert (word_length <= 11'd1024);
    if (tx_up) begin
      if (available) begin
        if (u_port.available_flag) begin
          head_header: assert (!in_frame && available_owed == words(u_port.available_word[10:0]));
        end else begin
          head_payload: assert (in_frame && available_owed == remaining - 8'd1);
        end
      end
      if (in_frame) begin
        head_present: assert (available);
      end
      if (available && u_port.available_flag && 8'(fill) < available_owed) begin
        head_open: assert (cut || (owed == available_owed - 8'(fill) && frame_words == available_owed));
      end
      if (!cut) begin
        writer_owed: assert (owed == last_owed);
      end else begin
        writer_cut: assert ((fill == 7'd0 && !available && remaining == 8'd0) || core_reset);
      end
    end
  end

  // enough of an open frame is ahead of the reader, less one word for each transmit cycle
  // that a core reset has stopped the writer before it reaches the reader
  logic [7:0] ahead;
  logic [7:0] reset_margin;
  logic [7:0] reset_margin2;

  assign ahead = remaining - 8'd1;
  assign reset_margin = core_reset_edges == 4'd0 ? 8'd3 : core_reset_edges == 4'd1 ? 8'd2 : 8'd1;
  assign reset_margin2 = core_reset_edges >= 4'd2 ? 8'd1 : 8'd2;

  always_comb begin
    if (tx_up & in_frame) begin
      ahead_wtx: assert (8'(7'(wtx - rp)) >= ((ahead < 8'd1) ? ahead : 8'd1));
      if (!core_reset) begin
        ahead_seen2: assert (8'(7'(seen2 - rp)) >= ((ahead < 8'd2) ? ahead : 8'd2));
        ahead_seen1: assert (8'(7'(seen1 - rp)) >= ((ahead < 8'd3) ? ahead : 8'd3));
        ahead_writer: assert ((8'(fill) >= ((ahead < 8'd4) ? ahead : 8'd4))
                              || (rate_on && gap >= period_rises && wp == seen1));
        if (8'(fill) < ahead) begin
          ahead_rate: assert (rate_on && !cut && owed == ahead - 8'(fill));
        end
      end else begin
        ahead_reset_seen2: assert (core_reset_edges <= 4'd2
                                   && 8'(7'(seen2 - rp)) >= ((ahead < reset_margin2) ? ahead : reset_margin2));
        ahead_reset_seen1: assert (8'(7'(seen1 - rp)) >= ((ahead < reset_margin) ? ahead : reset_margin));
        ahead_reset_writer: assert (8'(fill) >= ((ahead < reset_margin) ? ahead : reset_margin));
        if (core_reset_edges != 4'd0) begin
          ahead_reset_stop: assert (wp == seen1);
        end
      end
    end
  end

  // link up: the writer starts only after the rise, on an empty fifo
  logic link_seen0;
  logic link_seen1;

  assign link_seen0 = u_port.u_rx_link_up_tx.stage[0];
  assign link_seen1 = u_port.u_rx_link_up_tx.stage[1];

  always_comb begin
    link_wait_bound: assert (link_wait <= 8'(LINK_LOW));
    if (tx_up && !link_seen1) begin
      fall_next: assert (!link_seen0 && !rx_link_up && link_wait_now >= 8'(LINK_LOW - 2));
    end
    if (link_seen1 && !link_seen0) begin
      fall_later: assert (!rx_link_up && link_wait_now >= 8'(LINK_LOW - 1));
    end
    if (link_seen0 && !rx_link_up) begin
      fall_now: assert (link_wait_now == 8'(LINK_LOW));
    end
    if (tx_up && !u_port.u_link_up_core.stage[0]) begin
      rise_stage0: assert (up == 2'd0 && period_rises <= 4'd1 && !link_up);
    end
    if (u_port.u_link_up_core.stage == 2'b01) begin
      rise_between: assert (tx_up && up == 2'd0 && period_rises <= 4'd2);
    end
    if (tx_up && !link_up) begin
      rise_stage1: assert (up == 2'd0 && period_rises <= 4'd2 && fill == 7'd0 && !available
                           && remaining == 8'd0 && cut && !word_valid);
    end
  end

  // link down: the writer stops and the reader drains before the link can return
  always_comb begin
    if (u_port.u_link_up_core.stage[0]) begin
      link_stage0: assert (tx_up || (down == 8'd0 && period_rises <= 4'd1));
    end
    if (link_up) begin
      link_stage1: assert (tx_up || (down == 8'd0 && period_rises <= 4'd2));
    end
    if (!tx_up && (down != 8'd0 || period_rises >= 4'd4)) begin
      down_writer: assert (!word_valid && load_owed == 8'd0 && !rate_on && cut);
    end
    if (!tx_up && down >= 8'd1 && !early) begin
      down_seen1: assert (seen1 == wp);
      down_frame: assert (remaining == 8'd0);
    end
    if (!tx_up && down >= 8'd2 && !early) begin
      down_seen2: assert (seen2 == wp);
    end
    if (!tx_up && down >= 8'd3 && !early) begin
      down_wtx: assert (wtx == wp);
    end
    if (!tx_up && down >= 8'd3 && !reset_since_fall) begin
      down_drain: assert (drain < rise);
    end
    if (!tx_up && !reset_since_fall) begin
      down_rise: assert (9'(rise) + 9'(down) >= 9'(LINK_LOW));
    end
  end

  // link_up stays low for at least 16 core cycles once it falls
  always_comb begin
    if (link_up && !link_up_before) begin
      link_rests: assert (link_low >= 5'd16);
    end
    if (!tx_up && down < 8'd4 && (down != 8'd0 || period_rises >= 4'd3)) begin
      link_low_down: assert (link_low >= 5'(8'd8 * down + 8'(period_rises) - 8'd3));
    end
    if (!tx_up && down >= 8'd4 && down != 8'd255) begin
      link_low_more: assert (link_low >= 5'd29);
    end
    if (!tx_up && down == 8'd255) begin
      link_low_long: assert (link_low >= 5'd29);
    end
    if (tx_up && !link_up) begin
      link_low_up: assert (link_low >= 5'd16);
    end
    if (tx_reset_active) begin
      reset_down: assert (9'(reset_edges) <= 9'(down) + 9'd1);
    end
    if (!tx_reset_active && reset_since_fall && !tx_up) begin
      after_down: assert (down >= 8'd2);
    end
  end

  // resets: the reader is cleared at once, the writer's pointer a few core cycles later
  always_comb begin
    reset_active: assert (tx_reset_active == (reset_edges != 4'd0));
    reset_counts: assert (core_reset_cycles <= 8'd128 && emu_tx_reset_cycles <= 5'd16);
    core_seen: assert ((core_reset_edges == 4'd0 || u_port.u_core_reset_tx.stage[0])
                       && (core_reset_edges < 4'd2 || u_port.u_core_reset_tx.stage[1])
                       && (core_reset_edges < 4'd3 || tx_reset_active));
    if (core_reset) begin
      core_cycles: assert (9'(core_reset_cycles) <= 9'd10 * 9'(core_reset_edges) + 9'(period_rises));
    end
    if (u_port.u_core_reset_tx.stage == 2'b11) begin
      core_length: assert (5'(reset_edges) + 5'd2 >= 5'(core_reset_edges));
    end
    if (u_port.u_core_reset_tx.stage[0] && !core_reset) begin
      core_long: assert (core_reset_edges >= 4'd12);
    end
    if (u_port.u_core_reset_tx.stage == 2'b10) begin
      core_tail: assert (reset_edges >= 4'd10);
    end
    emu_length: assert (reset_edges >= ((emu_tx_reset_cycles < 5'd15) ? 4'(emu_tx_reset_cycles) : 4'd15));
    if (tx_reset_active && reset_edges < 4'd3) begin
      reset_long: assert (u_port.transmit_reset);
    end
    if (tx_reset_active) begin
      reset_reader: assert (rp == 7'd0 && u_port.read_gray == 7'd0 && wtx == 7'd0 && !u_port.fetch_pending
                            && !u_port.head_valid && !tx_up && remaining == 8'd0 && reset_since_fall
                            && !u_port.locked_sent);
      if (reset_edges >= 4'd2 || period_rises >= 4'd2) begin
        reset_core0: assert (u_port.u_tx_reset_core.stage[0]);
      end
      if (reset_edges >= 4'd2 || period_rises >= 4'd3) begin
        reset_core1: assert (u_port.tx_reset_core && read_stage0 == 7'd0);
      end
      if (reset_edges >= 4'd2 || period_rises >= 4'd4) begin
        reset_writer: assert (read_stage1 == 7'd0 && wp == 7'd0 && !link_up && !u_port.u_link_up_core.stage[0]
                              && cut && !word_valid && load_owed == 8'd0 && !rate_on && room_reset && !u_port.room);
      end
      if (reset_edges >= 4'd2) begin
        reset_seen1: assert (seen1 == 7'd0);
      end
      if (reset_edges >= 4'd3) begin
        reset_seen2: assert (seen2 == 7'd0);
      end
    end else begin
      if (u_port.u_tx_reset_core.stage[0]) begin
        after_core0: assert (period_rises <= 4'd1 && u_port.tx_reset_core);
      end
      if (u_port.tx_reset_core) begin
        after_core1: assert (period_rises <= 4'd2 && room_reset);
      end
      if (room_reset) begin
        after_room: assert (period_rises <= 4'd3);
      end
    end
    if (!tx_reset_active && (u_port.u_tx_reset_core.stage != 2'd0 || room_reset)
        || !tx_up && reset_since_fall && !tx_reset_active) begin
      after_clear: assert (rp == 7'd0 && wp == 7'd0 && wtx == 7'd0 && seen1 == 7'd0 && seen2 == 7'd0
                           && read_stage0 == 7'd0 && read_stage1 == 7'd0 && !available && remaining == 8'd0
                           && !tx_up && cut && !word_valid && load_owed == 8'd0 && !rate_on && !link_up
                           && !u_port.u_link_up_core.stage[0]);
    end
  end

endmodule
