module emu_rx_port (
  input  logic        clk_emu_rx,
  input  logic        emu_rx_reset,
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        test_enable,

  input  logic [63:0] emu_rx_data,
  input  logic        emu_rx_frame,

  input  logic        tx_reset_active,
  output logic        rx_locked,
  output logic        remote_locked,
  output logic        rx_link_up,

  output logic        rx_valid,
  output logic        rx_frame,
  output logic [63:0] rx_data,
  output logic        rx_locked_core,
  output logic        remote_locked_core
);

  localparam logic [3:0] TYPE_TRAIN = 4'hF;

  // pin registers
  // the forwarded clock samples the pins directly, so their phase is held by the
  // input constraints (FPGA LVDS resources: Xilinx 7-series LVDS primitives and
  // Altera/Intel LVDS IP cores, section 4.3.4)
  logic [63:0] pin_data;
  logic        pin_frame;

  always_ff @(posedge clk_emu_rx) begin
    pin_data <= emu_rx_data;
    pin_frame <= emu_rx_frame;
  end

  // resets seen in the receive domain
  logic core_reset_rx;
  logic tx_reset_rx;
  logic read_reset_rx;
  logic read_reset_q;
  logic write_reset_q;
  logic link_hold;

  synchronizer u_core_reset_rx (
    .clk     (clk_emu_rx),
    .data_in (core_reset),
    .data_out(core_reset_rx)
  );

  synchronizer u_tx_reset_rx (
    .clk     (clk_emu_rx),
    .data_in (tx_reset_active),
    .data_out(tx_reset_rx)
  );

  synchronizer u_read_reset_rx (
    .clk     (clk_emu_rx),
    .data_in (read_reset_q),
    .data_out(read_reset_rx)
  );

  always_ff @(posedge clk_emu_rx) begin
    write_reset_q <= emu_rx_reset | core_reset_rx;
  end

  assign link_hold = emu_rx_reset | core_reset_rx | tx_reset_rx;

  // word decode
  // frames are found by the flag on each header, in the way that the frame flag
  // aligns words in LVDS ADC receiver design and debug notes, section 3.4
  logic [3:0]  header_type;
  logic        is_train;
  logic        type_known;
  logic        length_bad;
  logic [10:0] length_rounded;
  logic [7:0]  payload_words;
  logic [7:0]  payload_remaining;
  logic        in_frame;
  logic        far_end_active;
  logic [5:0]  grace_count;
  logic        link_drop;
  logic        push;

  assign header_type = pin_data[63:60];
  assign is_train = header_type == TYPE_TRAIN;
  // the device sends types 0x8 to 0xB
  assign type_known = header_type[3:2] == 2'b10;
  assign length_bad = pin_data[15:0] > 16'd1024;
  assign length_rounded = pin_data[10:0] + 11'd7;
  assign payload_words = length_rounded[10:3];
  assign in_frame = payload_remaining != 8'd0;

  // a TRAIN word with the locked bit is taken as the far end still leaving
  // training, until its first idle word or header shows that it is up or 64 words
  // have passed. Without this grace the two ends cannot both stop training across
  // the crossing delay.
  assign link_drop = rx_link_up
                   & pin_frame
                   & (in_frame
                      | (is_train & (~pin_data[18] | far_end_active))
                      | (~is_train & (~type_known | length_bad)));

  assign push = rx_link_up & ~link_drop & (pin_frame ? ~is_train : in_frame);

  // prbs check
  // nothing is pushed before lock, as capture waits for PLL lock in FPGA LVDS
  // resources: Xilinx 7-series LVDS primitives and Altera/Intel LVDS IP cores,
  // section 4.2.1
  logic [30:0] previous_state;
  logic [63:0] predicted_word;
  logic        prediction_good;
  logic [6:0]  match_count;

  prbs31_next u_predict (
    .state(previous_state),
    .word (predicted_word)
  );

  // an all-zero word predicts itself, so idle words must never count towards lock
  assign prediction_good = (pin_data == predicted_word) & (pin_data != 64'd0);

  always_ff @(posedge clk_emu_rx) begin
    if (link_hold) begin
      previous_state <= '0;
    end
    else if (~pin_frame) begin
      previous_state <= pin_data[63:33];
    end
  end

  // training and link state
  always_ff @(posedge clk_emu_rx) begin
    if (link_hold | link_drop) begin
      match_count <= '0;
      rx_locked <= 1'b0;
      remote_locked <= 1'b0;
      rx_link_up <= 1'b0;
    end
    else if (~rx_link_up) begin
      if (pin_frame) begin
        if (is_train) begin
          remote_locked <= pin_data[18];
        end
      end
      else if (prediction_good) begin
        match_count <= match_count + 7'd1;
        if (match_count == 7'd127) begin
          rx_locked <= 1'b1;
        end
      end
      else begin
        match_count <= '0;
      end
      rx_link_up <= rx_locked & remote_locked;
    end
  end

  // frame tracking
  always_ff @(posedge clk_emu_rx) begin
    if (link_hold | link_drop | ~rx_link_up) begin
      payload_remaining <= '0;
    end
    else if (pin_frame) begin
      if (~is_train) begin
        payload_remaining <= payload_words;
      end
    end
    else if (in_frame) begin
      payload_remaining <= payload_remaining - 8'd1;
    end
  end

  always_ff @(posedge clk_emu_rx) begin
    if (link_hold | link_drop | ~rx_link_up) begin
      grace_count <= '0;
      far_end_active <= 1'b0;
    end
    else if (~far_end_active) begin
      grace_count <= grace_count + 6'd1;
      if ((grace_count == 6'd63) | (pin_frame & ~is_train) | (~pin_frame & (pin_data == 64'd0))) begin
        far_end_active <= 1'b1;
      end
    end
  end

  // receive fifo, write side
  // the 64 words only cross clocks and never serve as an elastic buffer, as in
  // LVDS ADC receiver design and debug notes, section 3.5
  logic        write_enable;
  logic [6:0]  write_pointer;
  logic [6:0]  write_pointer_next;
  logic [6:0]  write_gray;
  logic [63:0] frame_flags;

  assign write_enable = push & ~read_reset_rx;
  assign write_pointer_next = write_pointer + 7'd1;

  // the pointer is cleared only once the reader is seen in reset, so that the
  // reader never sees it jump while it is still reading
  always_ff @(posedge clk_emu_rx) begin
    if (read_reset_rx) begin
      write_pointer <= '0;
      write_gray <= '0;
    end
    else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge clk_emu_rx) begin
    if (write_enable) begin
      frame_flags[write_pointer[5:0]] <= pin_frame;
    end
  end

  // receive fifo, read side
  logic        emu_reset_core;
  logic        read_reset;
  logic [6:0]  write_gray_core;
  logic [6:0]  read_pointer;
  logic [6:0]  read_pointer_next;
  logic [6:0]  read_gray;
  logic        read_enable;
  logic        read_valid;
  logic        read_flag;
  logic [63:0] fifo_data;

  synchronizer u_write_reset_core (
    .clk     (clk_core),
    .data_in (write_reset_q),
    .data_out(emu_reset_core)
  );

  for (genvar i = 0; i < 7; i++) begin : g_write_gray
    synchronizer u_sync (
      .clk     (clk_core),
      .data_in (write_gray[i]),
      .data_out(write_gray_core[i])
    );
  end

  assign read_reset = core_reset | emu_reset_core;

  always_ff @(posedge clk_core) begin
    read_reset_q <= read_reset;
  end

  assign read_enable = ~read_reset & (write_gray_core != read_gray);
  assign read_pointer_next = read_pointer + 7'd1;

  always_ff @(posedge clk_core) begin
    if (read_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
    end
    else if (read_enable) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  regfile_2clk u_fifo (
    .write_clk    (clk_emu_rx),
    .write_enable (write_enable),
    .write_address(write_pointer[5:0]),
    .write_data   (pin_data),
    .read_clk     (clk_core),
    .read_enable  (read_enable),
    .read_address (read_pointer[5:0]),
    .read_data    (fifo_data)
  );

  always_ff @(posedge clk_core) begin
    if (read_reset) begin
      read_valid <= 1'b0;
      rx_valid <= 1'b0;
    end
    else begin
      read_valid <= read_enable;
      rx_valid <= read_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    read_flag <= frame_flags[read_pointer[5:0]];
    rx_frame <= read_valid & read_flag;
  end

  always_ff @(posedge clk_core) begin
    if (read_valid) begin
      rx_data <= fifo_data;
    end
  end

  // the core reads every cycle that the fifo is not empty, so it cannot overflow
  always @(posedge clk_emu_rx) begin
    if (write_enable & ~read_reset) begin
      assert (7'(write_pointer - read_pointer) < 7'd64)
        else $error("receive fifo overflow");
    end
  end

  // lock state for the LINK register
  synchronizer u_rx_locked_core (
    .clk     (clk_core),
    .data_in (rx_locked),
    .data_out(rx_locked_core)
  );

  synchronizer u_remote_locked_core (
    .clk     (clk_core),
    .data_in (remote_locked),
    .data_out(remote_locked_core)
  );

endmodule
