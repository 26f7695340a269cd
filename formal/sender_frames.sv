module sender_frames #(
  parameter int STREAMS = uasp_config::STREAMS,
  localparam int STREAM_BITS = $clog2(STREAMS)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   link_up,

  input  logic [STREAMS-1:0]     stream_queued,
  input  logic [8*STREAMS-1:0]   stream_sequence_flat,
  input  logic                   store_read_ready,
  input  logic [63:0]            store_data,

  input  logic                   abort_frame_valid,
  input  logic [STREAM_BITS-1:0] abort_frame_stream,
  input  logic                   credit_valid,
  input  logic [STREAM_BITS-1:0] credit_stream,
  input  logic [4:0]             credit_count,
  input  logic                   packet_valid,
  input  logic [STREAM_BITS-1:0] packet_stream,
  input  logic [4:0]             packet_slot,
  input  logic [10:0]            packet_bytes,
  input  logic [7:0]             packet_number,

  input  logic                   read_ready,
  input  logic [127:0]           read_data,
  input  logic                   tx_ready
);

  logic [7:0]             stream_sequence [STREAMS];
  logic                   command_sent_valid;
  logic [STREAM_BITS-1:0] command_sent_stream;
  logic [STREAMS-1:0]     command_busy_hit;
  logic                   store_read_valid;
  logic [7:0]             store_read_address;
  logic                   store_data_valid;
  logic                   abort_frame_take;
  logic                   credit_take;
  logic                   packet_take;
  logic                   packet_done_valid;
  logic [STREAM_BITS-1:0] packet_done_stream;
  logic [4:0]             packet_done_slot;
  logic                   read_valid;
  logic [4:0]             read_slot;
  logic [5:0]             read_word;
  logic                   read_data_valid;
  logic                   tx_valid;
  logic                   tx_frame;
  logic [63:0]            tx_data;

  for (genvar i = 0; i < STREAMS; i++) begin : g_sequence
    assign stream_sequence[i] = stream_sequence_flat[8*i +: 8];
  end

  frame_sender #(
    .STREAMS(STREAMS)
  ) u_sender (
    .*
  );

  // the command store answers two cycles after it takes a read, and a staged read returns
  // four cycles after it is accepted; both are cleared by the core reset
  logic [1:0] store_pipe;
  logic [3:0] read_pipe;

  always_ff @(posedge clk) begin
    if (reset) begin
      store_pipe <= '0;
      read_pipe <= '0;
    end else begin
      store_pipe <= {store_pipe[0], store_read_valid & store_read_ready};
      read_pipe <= {read_pipe[2:0], read_valid & read_ready};
    end
  end

  assign store_data_valid = store_pipe[1];
  assign read_data_valid = read_pipe[3];

  // the sender's own assertions use $onehot0, which the reader does not take, so this part is
  // read without assertions and the checks sit in a module of their own
  frame_check u_check (
    .clk            (clk),
    .reset          (reset),
    .link_up        (link_up),
    .packet_bytes   (packet_bytes),
    .tx_valid       (tx_valid),
    .tx_ready       (tx_ready),
    .tx_frame       (tx_frame),
    .tx_data        (tx_data),
    .word_valid     (u_sender.word_valid),
    .send_state     (3'(u_sender.send_state)),
    .command_word   (u_sender.command_word),
    .data_link_words(u_sender.data_link_words),
    .data_pushed    (u_sender.data_pushed),
    .store_pipe     (store_pipe),
    .read_valid     (read_valid),
    .read_ready     (read_ready),
    .read_pipe      (read_pipe),
    .data_reserved  (u_sender.data_reserved),
    .data_issued    (u_sender.data_issued),
    .data_words     (u_sender.data_words),
    .half           (u_sender.half),
    .buffer_count   (u_sender.u_data_buffer.count)
  );

endmodule

module frame_check (
  input  logic        clk,
  input  logic        reset,
  input  logic        link_up,
  input  logic [10:0] packet_bytes,
  input  logic        tx_valid,
  input  logic        tx_ready,
  input  logic        tx_frame,
  input  logic [63:0] tx_data,
  input  logic        word_valid,
  input  logic [2:0]  send_state,
  input  logic [1:0]  command_word,
  input  logic [7:0]  data_link_words,
  input  logic [7:0]  data_pushed,
  input  logic [1:0]  store_pipe,
  input  logic        read_valid,
  input  logic        read_ready,
  input  logic [3:0]  read_pipe,
  input  logic [2:0]  data_reserved,
  input  logic [6:0]  data_issued,
  input  logic [6:0]  data_words,
  input  logic        half,
  input  logic [1:0]  buffer_count
);

`ifdef SHORT_LINK_LOW
  `define LINK_LOW 1
`else
  `define LINK_LOW 16
`endif

  // Interface, Link frames: a write-data packet has 1 to 1,024 bytes
  always_comb begin
    assume (packet_bytes >= 11'd1 && packet_bytes <= 11'd1024);
  end

  // Plan, Bank rotation: a transmit read waits at most three cycles
  logic [1:0] read_wait;

  always_ff @(posedge clk) begin
    if (reset || !read_valid || read_ready) begin
      read_wait <= '0;
    end else begin
      read_wait <= read_wait + 2'd1;
    end
  end

`ifndef ANY_WAIT
  always_comb begin
    if (read_valid && read_wait == 2'd3) begin
      assume (read_ready);
    end
  end
`endif

  // the transmit fifo takes nothing during a core reset
  always_comb begin
    if (reset) begin
      assume (!tx_ready);
    end
  end

  // link_up stays low for at least 16 core cycles once it falls, as tx_stray shows
  logic [4:0] link_low;
  logic       link_before;

  always_ff @(posedge clk) begin
    link_before <= link_up;
    if (link_up) begin
      link_low <= '0;
    end else if (link_low != 5'd31) begin
      link_low <= link_low + 5'd1;
    end
  end

  initial link_low = 5'd31;

  always_comb begin
    if (link_up && !link_before) begin
      assume (link_low >= 5'd`LINK_LOW);
    end
  end

  // pushes make whole frames, and a header comes first after a reset or link_up low
  function automatic logic [7:0] words(input logic [10:0] length);
    logic [10:0] rounded;
    rounded = length + 11'd7;
    return rounded[10:3];
  endfunction

  logic       push;
  logic [7:0] owed;
  logic       cut;

  assign push = tx_valid & tx_ready;

  initial cut = 1'b1;

  always_ff @(posedge clk) begin
    if (reset | ~link_up) begin
      cut <= 1'b1;
    end else if (push) begin
      cut <= 1'b0;
    end
    if (push) begin
      owed <= tx_frame ? words(tx_data[10:0]) : owed - 8'd1;
    end
  end

  // the sender's states by their enumeration, as wires because a blackbox takes no parameters
  logic       command_read;
  logic       command_wait;
  logic       command_push;
  logic       data_state;
  logic       drain_state;
  logic       command_state;
  logic [7:0] load_owed;
  logic       header_held;
  logic       payload_held;

  assign command_read = send_state == 3'd1;
  assign command_wait = send_state == 3'd2;
  assign command_push = send_state == 3'd3;
  assign data_state = send_state == 3'd4;
  assign drain_state = send_state == 3'd5;
  assign command_state = command_read | command_wait | command_push;
  assign load_owed = command_state ? 8'd4 - 8'(command_word)
                   : data_state ? data_link_words - data_pushed
                   : 8'd0;
  assign header_held = word_valid & tx_frame;
  assign payload_held = word_valid & ~tx_frame;

  // the sender's state against the words of its frame still to be loaded
  always_comb begin
    state_known: assert (send_state <= 3'd5);
    if (data_state) begin
      data_count: assert (data_pushed < data_link_words && data_link_words <= 8'd128);
    end
    if (header_held) begin
      held_header: assert (words(tx_data[10:0]) == load_owed && tx_data[15:0] <= 16'd1024
                           && (owed == 8'd0 || cut) && (!data_state || data_pushed == 8'd0)
                           && (!command_state || command_word == 2'd0));
    end else if (!cut && !drain_state) begin
      held_owed: assert (owed == load_owed + 8'(payload_held));
    end
    if (cut && word_valid) begin
      cut_header: assert (tx_frame);
    end
    if (cut && (command_read || command_push || data_state)) begin
      cut_state: assert (header_held);
    end
    if (command_wait) begin
      wait_read: assert (store_pipe != 2'd0);
      if (cut && !header_held) begin
        wait_cut: assert (!link_up && link_low <= 5'd2);
      end
    end
    if (drain_state) begin
      drain_cut: assert (cut && !word_valid);
    end
  end

  // rate: in a frame of more than 15 payload words, once its first payload word is out, the
  // next push follows within 8 cycles in which the fifo has room
  logic       frame_long;
  logic       rate_on;
  logic [3:0] gap;

  always_ff @(posedge clk) begin
    if (reset | ~link_up) begin
      rate_on <= 1'b0;
      gap <= '0;
    end else if (push) begin
      rate_on <= ~tx_frame & frame_long & (owed != 8'd1);
      gap <= '0;
    end else if (rate_on & tx_ready) begin
      gap <= gap + 4'd1;
    end
    if (push & tx_frame) begin
      frame_long <= words(tx_data[10:0]) >= 8'd16;
    end
  end

  always_comb begin
    rate: assert (gap < 4'd8);
    if (!cut && !header_held && command_state) begin
      long_command: assert (!frame_long);
    end
    if (!cut && !header_held && data_state) begin
      long_data: assert (frame_long == (data_link_words >= 8'd16));
    end
    if (rate_on) begin
      rate_frame: assert (!cut && frame_long && owed != 8'd0
                          && (data_state && data_link_words >= 8'd16
                              || send_state == 3'd0 && payload_held && owed == 8'd1));
    end
    if (!data_state && !drain_state) begin
      reads_idle: assert (data_reserved == 3'd0 && read_pipe == 4'd0 && buffer_count == 2'd0);
    end else begin
      reads_held: assert (data_reserved == 3'(read_pipe[0]) + 3'(read_pipe[1]) + 3'(read_pipe[2])
                                          + 3'(read_pipe[3]) + 3'(buffer_count)
                          && data_reserved <= 3'd2);
    end
    if (data_state) begin
      reads_words: assert (data_pushed == 8'd2 * 8'(data_issued - 7'(data_reserved)) + 8'(half)
                           && data_issued <= data_words
                           && 8'(data_words) == (data_link_words + 8'd1) >> 1);
    end
  end

  // a write-data frame of 16 words or more is pushed to its end: the reach task must find it
`ifdef REACH
  always_comb begin
    long_frame_done: assert (!(push && !tx_frame && owed == 8'd1 && frame_long));
  end
`endif

  always_comb begin
    if (push) begin
      if (tx_frame) begin
        frame_header: assert ((owed == 8'd0 || cut) && tx_data[15:0] <= 16'd1024);
      end else begin
        frame_payload: assert (owed != 8'd0 && !cut);
      end
    end
  end

endmodule
