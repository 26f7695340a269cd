module frame_sender #(
  parameter int STREAMS = 32,
  localparam int STREAM_BITS = $clog2(STREAMS)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   link_up,

  input  logic [STREAMS-1:0]     stream_queued,
  input  logic [7:0]             stream_sequence [STREAMS],
  output logic                   command_sent_valid,
  output logic [STREAM_BITS-1:0] command_sent_stream,
  output logic [STREAMS-1:0]     command_busy_hit,

  output logic                   store_read_valid,
  input  logic                   store_read_ready,
  output logic [7:0]             store_read_address,
  input  logic                   store_data_valid,
  input  logic [63:0]            store_data,

  input  logic                   abort_frame_valid,
  input  logic [STREAM_BITS-1:0] abort_frame_stream,
  output logic                   abort_frame_take,
  input  logic                   credit_valid,
  input  logic [STREAM_BITS-1:0] credit_stream,
  input  logic [4:0]             credit_count,
  output logic                   credit_take,
  input  logic                   packet_valid,
  input  logic [STREAM_BITS-1:0] packet_stream,
  input  logic [4:0]             packet_slot,
  input  logic [10:0]            packet_bytes,
  input  logic [7:0]             packet_number,
  output logic                   packet_take,
  output logic                   packet_done_valid,
  output logic [STREAM_BITS-1:0] packet_done_stream,
  output logic [4:0]             packet_done_slot,

  output logic                   read_valid,
  input  logic                   read_ready,
  output logic [4:0]             read_slot,
  output logic [5:0]             read_word,
  input  logic                   read_data_valid,
  input  logic [127:0]           read_data,

  output logic                   tx_valid,
  input  logic                   tx_ready,
  output logic                   tx_frame,
  output logic [63:0]            tx_data
);

  localparam logic [3:0] TYPE_CMD = 4'h1;
  localparam logic [3:0] TYPE_WDATA = 4'h2;
  localparam logic [3:0] TYPE_RCREDIT = 4'h3;
  localparam logic [3:0] TYPE_ABORT = 4'h4;

  function automatic logic [63:0] header(input logic [3:0] kind, input logic [STREAM_BITS-1:0] stream,
                                         input logic [7:0] sequence_number, input logic [7:0] count,
                                         input logic [15:0] length);
    return {kind, 4'd0, 8'(stream) + 8'd1, sequence_number, count, 16'd0, length};
  endfunction

  // output word register
  logic        word_valid;
  logic        word_frame;
  logic [63:0] word_data;
  logic        word_free;
  logic        load;
  logic        load_early;
  logic        load_frame;
  logic [63:0] load_data;

  assign word_free = ~word_valid | tx_ready;
  assign tx_valid = word_valid & link_up;
  assign tx_frame = word_frame;
  assign tx_data = word_data;

  always_ff @(posedge clk) begin
    if (reset | ~link_up) begin
      word_valid <= 1'b0;
    end else if (load) begin
      word_valid <= 1'b1;
    end else if (tx_ready) begin
      word_valid <= 1'b0;
    end
  end

  // The word is written in every idle cycle that has room, with or without a start, and is not
  // valid then unless a frame starts. This keeps the starts off the 64 word flops.
  always_ff @(posedge clk) begin
    if (reset | ~link_up) begin
      word_frame <= 1'b0;
      word_data <= '0;
    end else if (load_early) begin
      word_frame <= load_frame;
      word_data <= load_data;
    end
  end

  // Commands go in the order in which they were numbered, kept as an age matrix because the
  // 8-bit numbers wrap while a command waits for the link. A command entering the queue is
  // younger than every queued one, at most one enters in a cycle, and it is left out of the
  // search until its row and column are written at the end of that cycle.
  logic [STREAMS-1:0]     queued_last;
  logic [STREAMS-1:0]     queued_entering;
  logic [STREAMS-1:0]     queued_older [STREAMS];
  logic [STREAMS-1:0]     queued_sent;
  logic [STREAMS-1:0]     unsent;
  logic [STREAMS-1:0]     command_match;
  logic                   command_found;
  logic [STREAM_BITS-1:0] found_stream;
  logic [7:0]             found_sequence;
  logic                   command_done;

  assign queued_entering = stream_queued & ~queued_last;
  assign unsent = stream_queued & queued_last & ~queued_sent;

  always_comb begin
    found_stream = '0;
    found_sequence = '0;
    for (int i = 0; i < STREAMS; i++) begin
      command_match[i] = unsent[i] & ((queued_older[i] & unsent) == '0);
      if (command_match[i]) begin
        found_stream = STREAM_BITS'(i);
      end
      found_sequence = found_sequence | (command_match[i] ? stream_sequence[i] : 8'd0);
    end
  end

  assign command_found = |unsent;

  always_ff @(posedge clk) begin
    for (int i = 0; i < STREAMS; i++) begin
      if (reset) begin
        queued_older[i] <= '0;
      end else if (queued_entering[i]) begin
        queued_older[i] <= stream_queued & queued_last;
      end else begin
        queued_older[i] <= queued_older[i] & ~queued_entering;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queued_last <= '0;
    end else begin
      queued_last <= stream_queued;
    end
  end

  // frame sequencing
  typedef enum logic [2:0] {
    SEND_IDLE,
    SEND_COMMAND_READ,
    SEND_COMMAND_WAIT,
    SEND_COMMAND_PUSH,
    SEND_DATA,
    SEND_DATA_DRAIN
  } send_state_t;

  send_state_t            send_state;
  logic [1:0]             command_word;
  logic [63:0]            command_data;
  logic                   command_read_open;
  logic [STREAM_BITS-1:0] data_stream;
  logic [4:0]             data_slot;
  logic [6:0]             data_words;
  logic [7:0]             data_link_words;
  logic [6:0]             data_issued;
  logic [7:0]             data_pushed;
  logic [2:0]             data_reserved;
  logic                   start_abort;
  logic                   start_credit;
  logic                   start_command;
  logic [STREAM_BITS-1:0] command_stream;
  logic                   start_packet;
  logic                   idle_ready;

  assign idle_ready = (send_state == SEND_IDLE) & link_up & word_free;
  assign start_abort = idle_ready & abort_frame_valid;
  assign start_credit = idle_ready & ~abort_frame_valid & credit_valid;
  assign start_command = idle_ready & ~abort_frame_valid & ~credit_valid & command_found & ~command_read_open;
  assign start_packet = idle_ready & ~abort_frame_valid & ~credit_valid & ~command_found & packet_valid;

  assign abort_frame_take = start_abort;
  assign credit_take = start_credit;
  assign packet_take = start_packet;

  // write data buffer, a word's two halves go out low half first
  logic         buffer_empty;
  logic         buffer_full;
  logic [127:0] buffer_word;
  logic         buffer_pop;
  logic         half;
  logic         issue;
  logic         push_data_word;
  logic         last_data_word;

  core_fifo #(
    .WIDTH(128),
    .DEPTH(2)
  ) u_data_buffer (
    .clk      (clk),
    .reset    (reset),
    .flush    (1'b0),
    .push     (read_data_valid),
    .push_data(read_data),
    .pop      (buffer_pop),
    .pop_data (buffer_word),
    .empty    (buffer_empty),
    .full     (buffer_full)
  );

  assign issue = (send_state == SEND_DATA) & link_up & (data_issued != data_words) & (data_reserved != 3'd2);
  assign read_valid = issue;
  assign read_slot = data_slot;
  assign read_word = data_issued[5:0];

  assign last_data_word = (data_pushed == data_link_words - 1'b1);
  assign push_data_word = (send_state == SEND_DATA) & link_up & ~buffer_empty & word_free;
  assign buffer_pop = (push_data_word & (half | last_data_word)) | ((send_state == SEND_DATA_DRAIN) & ~buffer_empty);

  // the word is chosen in the same order as the starts, and the output's room enables it last
  logic load_wanted;

  always_comb begin
    load_frame = (send_state == SEND_IDLE);
    if (send_state == SEND_IDLE) begin
      if (abort_frame_valid) begin
        load_data = header(TYPE_ABORT, abort_frame_stream, 8'd0, 8'd0, 16'd0);
      end else if (credit_valid) begin
        load_data = header(TYPE_RCREDIT, credit_stream, 8'd0, 8'(credit_count), 16'd0);
      end else if (command_found) begin
        load_data = header(TYPE_CMD, found_stream, found_sequence, 8'd0, 16'd32);
      end else begin
        load_data = header(TYPE_WDATA, packet_stream, 8'd0, packet_number, 16'(packet_bytes));
      end
    end else if (send_state == SEND_COMMAND_PUSH) begin
      load_data = command_data;
    end else begin
      load_data = half ? buffer_word[127:64] : buffer_word[63:0];
    end
  end

  assign load = start_abort | start_credit | start_command | start_packet
              | ((send_state == SEND_COMMAND_PUSH) & link_up & word_free) | push_data_word;
  assign load_wanted = ((send_state == SEND_IDLE) & link_up)
                     | ((send_state == SEND_COMMAND_PUSH) & link_up)
                     | ((send_state == SEND_DATA) & link_up & ~buffer_empty);
  assign load_early = word_free & load_wanted;

  assign command_done = (send_state == SEND_COMMAND_PUSH) & link_up & word_free & (command_word == 2'd3);
  assign store_read_valid = (send_state == SEND_COMMAND_READ) & link_up;
  assign store_read_address = 8'({command_stream, 3'(command_word)});

  // command frame under way, whose stream must be aborted at the device too
  // one-hot, so the scheduler's entries need no decode behind the late start
  // The hit is held through the cycle of command_sent_valid, in which the entry is still queued,
  // so that an abort or USB reset in that cycle still sends an ABORT frame.
  logic [STREAMS-1:0] command_hit;

  assign command_busy_hit = (start_command ? command_match : '0)
                          | (((send_state == SEND_COMMAND_READ) | (send_state == SEND_COMMAND_WAIT) | (send_state == SEND_COMMAND_PUSH)
                              | command_sent_valid) ? command_hit : '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      send_state <= SEND_IDLE;
      command_word <= '0;
      command_data <= '0;
      command_stream <= '0;
      command_hit <= '0;
      command_read_open <= 1'b0;
      data_stream <= '0;
      data_slot <= '0;
      data_words <= '0;
      data_link_words <= '0;
      data_issued <= '0;
      data_pushed <= '0;
      data_reserved <= '0;
      half <= 1'b0;
    end else begin
      if (store_read_valid & store_read_ready) begin
        command_read_open <= 1'b1;
      end else if (store_data_valid) begin
        command_read_open <= 1'b0;
      end
      data_reserved <= data_reserved + 3'(issue & read_ready) - 3'(buffer_pop);
      case (send_state)
        SEND_IDLE: begin
          // The packet registers are read only in SEND_DATA, which is entered only from here.
          // They follow the offered packet in every idle cycle, which keeps the start off them.
          data_stream <= packet_stream;
          data_slot <= packet_slot;
          data_words <= 7'((12'(packet_bytes) + 12'd15) >> 4);
          data_link_words <= 8'((12'(packet_bytes) + 12'd7) >> 3);
          data_issued <= '0;
          data_pushed <= '0;
          half <= 1'b0;
          if (start_command) begin
            command_word <= '0;
            command_stream <= found_stream;
            command_hit <= command_match;
            send_state <= SEND_COMMAND_READ;
          end else if (start_packet) begin
            send_state <= SEND_DATA;
          end
        end
        SEND_COMMAND_READ: begin
          if (~link_up) begin
            send_state <= SEND_IDLE;
          end else if (store_read_ready) begin
            send_state <= SEND_COMMAND_WAIT;
          end
        end
        SEND_COMMAND_WAIT: begin
          if (store_data_valid) begin
            command_data <= store_data;
            if (link_up) begin
              send_state <= SEND_COMMAND_PUSH;
            end else begin
              send_state <= SEND_IDLE;
            end
          end
        end
        SEND_COMMAND_PUSH: begin
          if (~link_up) begin
            send_state <= SEND_IDLE;
          end else if (word_free) begin
            command_word <= command_word + 1'b1;
            if (command_word == 2'd3) begin
              send_state <= SEND_IDLE;
            end else begin
              send_state <= SEND_COMMAND_READ;
            end
          end
        end
        SEND_DATA: begin
          if (issue & read_ready) begin
            data_issued <= data_issued + 1'b1;
          end
          if (~link_up) begin
            send_state <= SEND_DATA_DRAIN;
          end else if (push_data_word) begin
            data_pushed <= data_pushed + 1'b1;
            half <= ~half;
            if (last_data_word) begin
              send_state <= SEND_IDLE;
            end
          end
        end
        SEND_DATA_DRAIN: begin
          // reads already issued still return their data
          if ((data_reserved == '0) | ((data_reserved == 3'd1) & buffer_pop)) begin
            send_state <= SEND_IDLE;
          end
        end
        default: begin
          send_state <= SEND_IDLE;
        end
      endcase
    end
  end

  // a sent command stays queued until its event has reached the scheduler
  always_ff @(posedge clk) begin
    if (reset) begin
      queued_sent <= '0;
    end else begin
      queued_sent <= (queued_sent | (command_done ? command_hit : '0)) & stream_queued;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (reset) begin
      command_sent_valid <= 1'b0;
      command_sent_stream <= '0;
      packet_done_valid <= 1'b0;
      packet_done_stream <= '0;
      packet_done_slot <= '0;
    end else begin
      command_sent_valid <= command_done;
      command_sent_stream <= command_stream;
      packet_done_valid <= ((send_state == SEND_DATA) & link_up & push_data_word & last_data_word)
                         | ((send_state == SEND_DATA_DRAIN) & ((data_reserved == '0) | ((data_reserved == 3'd1) & buffer_pop)));
      packet_done_stream <= data_stream;
      packet_done_slot <= data_slot;
    end
  end

  one_command: assert property (@(posedge clk) disable iff (reset) $onehot0(command_match));
  load_covered: assert property (@(posedge clk) disable iff (reset) ~load | load_early);
  buffer_room: assert property (@(posedge clk) disable iff (reset) ~read_data_valid | ~buffer_full);

endmodule
