module emu_tx_port (
  input  logic        clk_emu_tx,
  input  logic        emu_tx_reset,
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        test_enable,

  output logic [63:0] emu_tx_data,
  output logic        emu_tx_frame,

  input  logic        rx_locked,
  input  logic        rx_link_up,
  output logic        tx_reset_active,

  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic        tx_frame,
  input  logic [63:0] tx_data,
  output logic        link_up
);

  localparam logic [3:0] TYPE_TRAIN = 4'hF;

  // resets seen in the transmit domain
  logic core_reset_tx;
  logic transmit_reset;

  synchronizer u_core_reset_tx (
    .clk     (clk_emu_tx),
    .data_in (core_reset),
    .data_out(core_reset_tx)
  );

  assign transmit_reset = emu_tx_reset | core_reset_tx;

  always_ff @(posedge clk_emu_tx) begin
    tx_reset_active <= transmit_reset;
  end

  // transmit fifo, write side
  logic        tx_reset_core;
  logic        room;
  logic        push;
  logic [6:0]  write_pointer;
  logic [6:0]  write_pointer_next;
  logic [6:0]  write_gray;
  logic [6:0]  write_gray_next;
  logic [6:0]  full_gray;
  logic [6:0]  read_gray;
  logic [6:0]  read_gray_core;
  logic [63:0] frame_flags;

  synchronizer u_tx_reset_core (
    .clk     (clk_core),
    .data_in (tx_reset_active),
    .data_out(tx_reset_core)
  );

  for (genvar i = 0; i < 7; i++) begin : g_read_gray
    synchronizer u_sync (
      .clk     (clk_core),
      .data_in (read_gray[i]),
      .data_out(read_gray_core[i])
    );
  end

  assign push = tx_valid & tx_ready;
  assign write_pointer_next = write_pointer + 7'd1;
  assign write_gray_next = push ? write_pointer_next ^ (write_pointer_next >> 1) : write_gray;
  assign full_gray = {~read_gray_core[6:5], read_gray_core[4:0]};

  // the pointer is cleared only once the reader is seen in reset, so that the
  // reader never sees it jump while it is still reading
  always_ff @(posedge clk_core) begin
    if (tx_reset_core) begin
      write_pointer <= '0;
      write_gray <= '0;
    end
    else if (push) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_gray_next;
    end
  end

  // room is a flop, judged on the pointer after this cycle's push and the read pointer as seen
  // now. the core reset stays outside it, so that no word is taken in the reset's first cycle.
  // room still stands in the first cycle of tx_reset_core, but link_up falls with it and the
  // sender offers nothing
  always_ff @(posedge clk_core) begin
    room <= ~tx_reset_core & (write_gray_next != full_gray);
  end

  assign tx_ready = room & ~core_reset;

  always_ff @(posedge clk_core) begin
    if (push) begin
      frame_flags[write_pointer[5:0]] <= tx_frame;
    end
  end

  // transmit fifo, read side
  logic [6:0]  write_gray_tx;
  logic [6:0]  write_binary;
  logic [6:0]  write_pointer_tx;
  logic [6:0]  read_pointer;
  logic [6:0]  read_pointer_next;
  logic [6:0]  occupancy;
  logic        empty;
  logic        fetch;
  logic        fetch_pending;
  logic        fetch_flag;
  logic [63:0] fifo_data;

  for (genvar i = 0; i < 7; i++) begin : g_write_gray
    synchronizer u_sync (
      .clk     (clk_emu_tx),
      .data_in (write_gray[i]),
      .data_out(write_gray_tx[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      write_binary[i] = ^(write_gray_tx >> i);
    end
  end

  always_ff @(posedge clk_emu_tx) begin
    if (transmit_reset) begin
      write_pointer_tx <= '0;
    end
    else begin
      write_pointer_tx <= write_binary;
    end
  end

  assign occupancy = write_pointer_tx - read_pointer;
  assign empty = occupancy == 7'd0;
  assign read_pointer_next = read_pointer + 7'd1;

  always_ff @(posedge clk_emu_tx) begin
    if (transmit_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
      fetch_pending <= 1'b0;
    end
    else begin
      fetch_pending <= fetch;
      if (fetch) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
    end
  end

  always_ff @(posedge clk_emu_tx) begin
    if (fetch) begin
      fetch_flag <= frame_flags[read_pointer[5:0]];
    end
  end

  regfile_2clk u_fifo (
    .write_clk    (clk_core),
    .write_enable (push),
    .write_address(write_pointer[5:0]),
    .write_data   (tx_data),
    .read_clk     (clk_emu_tx),
    .read_enable  (fetch),
    .read_address (read_pointer[5:0]),
    .read_data    (fifo_data)
  );

  // link state
  logic rx_locked_tx;
  logic rx_link_up_tx;
  logic tx_up;
  logic locked_sent;

  synchronizer u_rx_locked_tx (
    .clk     (clk_emu_tx),
    .data_in (rx_locked),
    .data_out(rx_locked_tx)
  );

  synchronizer u_rx_link_up_tx (
    .clk     (clk_emu_tx),
    .data_in (rx_link_up),
    .data_out(rx_link_up_tx)
  );

  // training ends only after one TRAIN word has told the far end that this end
  // is locked, otherwise an end that locks last would go up unannounced
  always_ff @(posedge clk_emu_tx) begin
    if (transmit_reset) begin
      tx_up <= 1'b0;
    end
    else begin
      tx_up <= rx_link_up_tx & (tx_up | locked_sent);
    end
  end

  synchronizer u_link_up_core (
    .clk     (clk_core),
    .data_in (tx_up),
    .data_out(link_up)
  );

  // training words
  logic [30:0] prbs_state;
  logic [63:0] prbs_word;
  logic [3:0]  group_index;
  logic        train_slot;
  logic [63:0] train_word;

  prbs31_next u_generate (
    .state(prbs_state),
    .word (prbs_word)
  );

  assign train_slot = group_index == 4'd15;
  assign train_word = {TYPE_TRAIN, 41'd0, rx_locked_tx, 18'd0};

  // held at the seed while up, so every training period starts from all ones.
  // A period opens with its TRAIN word, so that a frame cut by the link going
  // down ends at the far end as a header inside a frame before any PRBS word
  // can be taken as its payload.
  always_ff @(posedge clk_emu_tx) begin
    if (transmit_reset | tx_up) begin
      prbs_state <= '1;
      group_index <= 4'd15;
      locked_sent <= 1'b0;
    end
    else begin
      group_index <= group_index + 4'd1;
      if (train_slot) begin
        locked_sent <= locked_sent | rx_locked_tx;
      end
      else begin
        prbs_state <= prbs_word[63:33];
      end
    end
  end

  // frame scheduling
  logic        head_valid;
  logic        head_flag;
  logic [63:0] head_data;
  logic        available;
  logic        available_flag;
  logic [63:0] available_word;
  logic [10:0] length_rounded;
  logic [7:0]  payload_words;
  logic [7:0]  payload_remaining;
  logic        in_frame;
  logic        frame_ready;
  logic        start_frame;
  logic        consume;
  logic        send_word;

  assign available = fetch_pending | head_valid;
  assign available_word = fetch_pending ? fifo_data : head_data;
  assign available_flag = fetch_pending ? fetch_flag : head_flag;
  assign length_rounded = available_word[10:0] + 11'd7;
  assign payload_words = length_rounded[10:3];
  assign in_frame = payload_remaining != 8'd0;

  // a frame leaves only when it cannot run dry, because an idle word inside a
  // frame would be taken as payload. 15 words behind the header cover the core's
  // fill rate.
  assign frame_ready = ({1'b0, occupancy} >= payload_words) | (occupancy >= 7'd15);
  assign start_frame = tx_up & ~in_frame & available & available_flag & frame_ready;

  // a word without the flag between frames is a stray and is dropped, as is
  // everything while the link is down
  assign consume = available & (~tx_up | in_frame | ~available_flag | frame_ready);
  assign fetch = ~transmit_reset & ~empty & (~available | consume);
  assign send_word = tx_up & available & (in_frame | start_frame);

  always_ff @(posedge clk_emu_tx) begin
    if (transmit_reset) begin
      head_valid <= 1'b0;
    end
    else begin
      head_valid <= available & ~consume;
    end
  end

  always_ff @(posedge clk_emu_tx) begin
    if (fetch_pending & ~consume) begin
      head_data <= fifo_data;
      head_flag <= fetch_flag;
    end
  end

  always_ff @(posedge clk_emu_tx) begin
    if (transmit_reset | ~tx_up) begin
      payload_remaining <= '0;
    end
    else if (start_frame) begin
      payload_remaining <= payload_words;
    end
    else if (in_frame) begin
      payload_remaining <= payload_remaining - 8'd1;
    end
  end

  // output registers
  // A reset sends unlocked TRAIN words, not zeros, because the far end would take
  // zeros as the payload of an open frame.
  always_ff @(posedge clk_emu_tx) begin
    if (transmit_reset) begin
      emu_tx_data <= {TYPE_TRAIN, 60'd0};
      emu_tx_frame <= 1'b1;
    end
    else if (~tx_up) begin
      emu_tx_data <= train_slot ? train_word : prbs_word;
      emu_tx_frame <= train_slot;
    end
    else if (send_word) begin
      emu_tx_data <= available_word;
      emu_tx_frame <= available_flag;
    end
    else begin
      emu_tx_data <= '0;
      emu_tx_frame <= 1'b0;
    end
  end

  // the core keeps a started frame ahead of the link, and sends lengths of 1024 at most
  always @(posedge clk_emu_tx) begin
    if (~transmit_reset & tx_up & in_frame) begin
      assert (available)
        else $error("transmit fifo ran dry inside a frame");
    end
    if (~transmit_reset & start_frame) begin
      assert (available_word[15:0] <= 16'd1024)
        else $error("transmit frame longer than 1024 bytes");
    end
  end

endmodule
