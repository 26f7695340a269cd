`timescale 1ns / 1ps

// core-side traffic for one end of the link: numbered frames out, and a check of
// the frames that come in from the other end
module emu_link_end #(
  parameter int SIDE = 0,
  parameter int PEER = 1
) (
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        link_up,
  input  logic        enable,
  input  int          down_events,

  output logic        tx_valid,
  input  logic        tx_ready,
  output logic        tx_frame,
  output logic [63:0] tx_data,

  input  logic        rx_valid,
  input  logic        rx_frame,
  input  logic [63:0] rx_data
);

  int errors = 0;
  int frames_sent = 0;
  int frames_received = 0;
  int frames_cut = 0;
  int words_received = 0;
  int last_sent = -1;
  int last_received = -1;

  // xorshift, seeded by +seed=N
  logic [31:0] random_state;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) * 32'd2654435761 + 32'(SIDE);
  end

  function automatic int pick(input int low, input int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + int'(random_state % 32'(high - low + 1));
  endfunction

  function automatic logic [63:0] payload(input int side, input int sequence_number, input int index);
    return {8'(side), 24'(sequence_number), 16'(index), 16'(sequence_number * 7 + index * 13)};
  endfunction

  function automatic logic [63:0] header(input int sequence_number, input int length);
    return {4'h8 + 4'(sequence_number % 4), 4'd0, 8'(sequence_number >> 16), 16'(sequence_number), 16'd0, 16'(length)};
  endfunction

  // sender
  int  send_sequence = -1;
  int  send_length;
  int  send_index;
  int  send_words;
  int  gap = 0;
  bit  sending = 0;

  always @(posedge clk_core) begin
    if (core_reset) begin
      tx_valid <= 1'b0;
      sending = 0;
    end
    else begin
      if (tx_valid && tx_ready) begin
        send_index++;
        if (send_index == send_words) begin
          frames_sent++;
          last_sent = send_sequence;
          sending = 0;
          gap = pick(0, 3) == 0 ? pick(0, 200) : 0;
        end
      end
      if (!link_up) begin
        sending = 0;
      end
      else if (!sending && enable) begin
        if (gap > 0) begin
          gap--;
        end
        else begin
          send_sequence++;
          send_length = pick(0, 3) == 0 ? pick(0, 40) : pick(0, 1024);
          send_words = 1 + (send_length + 7) / 8;
          send_index = 0;
          sending = 1;
        end
      end
      if (!sending) begin
        tx_valid <= 1'b0;
      end
      else if ((tx_valid && !tx_ready) || pick(0, 3) != 0) begin
        tx_valid <= 1'b1;
        tx_frame <= send_index == 0;
        tx_data <= send_index == 0 ? header(send_sequence, send_length)
                                   : payload(SIDE, send_sequence, send_index - 1);
      end
      else begin
        tx_valid <= 1'b0;
      end
    end
  end

  // receiver
  bit receiving = 0;
  int receive_sequence;
  int receive_words;
  int receive_index;
  int down_at_last = 0;

  task automatic complete_frame();
    frames_received++;
    if (down_events == down_at_last && receive_sequence != last_received + 1) begin
      errors++;
      $display("ERROR at %0t: side %0d got frame %0d after %0d with the link up", $time, SIDE,
               receive_sequence, last_received);
    end
    else if (receive_sequence <= last_received) begin
      errors++;
      $display("ERROR at %0t: side %0d got frame %0d after %0d", $time, SIDE, receive_sequence,
               last_received);
    end
    last_received = receive_sequence;
    down_at_last = down_events;
    receiving = 0;
  endtask

  task automatic cut_frame();
    frames_cut++;
    if (down_events == down_at_last) begin
      errors++;
      $display("ERROR at %0t: side %0d frame %0d cut with the link up", $time, SIDE, receive_sequence);
    end
    receiving = 0;
  endtask

  // A transmitter in reset sends idle words, which an open frame at the far end
  // takes as payload until training starts. A zero word in the wrong place is
  // therefore an error only when no link-down event follows within 3 us.
  bit      suspect = 0;
  realtime suspect_time;
  int      suspect_down;
  string   suspect_message;

  task automatic bad_word(input string message);
    if (rx_data != 64'd0) begin
      errors++;
      $display("ERROR at %0t: side %0d %s", $time, SIDE, message);
    end
    else if (!suspect) begin
      suspect = 1;
      suspect_time = $realtime;
      suspect_down = down_events;
      suspect_message = message;
    end
    if (receiving) begin
      frames_cut++;
    end
    receiving = 0;
  endtask

  always @(posedge clk_core) begin
    if (suspect && $realtime - suspect_time > 3000.0) begin
      if (down_events == suspect_down) begin
        errors++;
        $display("ERROR at %0t: side %0d %s", $time, SIDE, suspect_message);
      end
      suspect = 0;
    end
  end

  always @(posedge clk_core) begin
    if (core_reset || !link_up) begin
      if (receiving) begin
        cut_frame();
      end
    end
    // the receiver can still deliver a few words of a cut frame after link_up falls
    if (!core_reset && link_up && rx_valid) begin
      words_received++;
      if (rx_frame) begin
        if (receiving) begin
          cut_frame();
        end
        receive_sequence = {rx_data[55:48], rx_data[47:32]};
        receive_words = (int'(rx_data[15:0]) + 7) / 8;
        receive_index = 0;
        if (rx_data[63:60] != 4'h8 + 4'(receive_sequence % 4)) begin
          errors++;
          $display("ERROR at %0t: side %0d header %h has the wrong type", $time, SIDE, rx_data);
        end
        receiving = 1;
        if (receive_words == 0) begin
          complete_frame();
        end
      end
      else if (!receiving) begin
        bad_word($sformatf("payload word %h outside a frame at %0t", rx_data, $time));
      end
      else begin
        if (rx_data !== payload(PEER, receive_sequence, receive_index)) begin
          bad_word($sformatf("frame %0d word %0d is %h at %0t", receive_sequence, receive_index,
                             rx_data, $time));
        end
        else begin
          receive_index++;
          if (receive_index == receive_words) begin
            complete_frame();
          end
        end
      end
    end
  end

endmodule
