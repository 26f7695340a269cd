module frame_receiver #(
  parameter int STREAMS = 32,
  localparam int STREAM_BITS = $clog2(STREAMS)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   link_up,

  input  logic                   rx_valid,
  input  logic                   rx_frame,
  input  logic [63:0]            rx_data,

  input  logic [STREAMS-1:0]     stream_active,
  input  logic [STREAMS-1:0]     stream_aborting,
  input  logic [STREAMS-1:0]     stream_answer_wait,
  input  logic [STREAMS-1:0]     stream_write,
  input  logic [STREAMS-1:0]     stream_credit,

  output logic                   request_valid,
  output logic [7:0]             request_count,
  output logic                   request_last,
  output logic                   status_valid,
  output logic [STREAM_BITS-1:0] status_stream,
  output logic                   answer_valid,
  output logic [STREAM_BITS-1:0] answer_stream,
  output logic                   arrival_valid,
  output logic [STREAM_BITS-1:0] arrival_stream,
  output logic [10:0]            arrival_bytes,
  input  logic [4:0]             arrival_slot,
  output logic                   drop_valid,
  output logic [STREAMS-1:0]     event_hit,
  output logic                   end_valid,
  output logic [STREAMS-1:0]     end_hit,
  output logic [4:0]             end_slot,
  output logic                   end_keep,

  output logic                   status_write,
  output logic [6:0]             status_address,
  output logic [63:0]            status_data,

  output logic                   write_valid,
  input  logic                   write_ready,
  output logic [4:0]             write_slot,
  output logic [5:0]             write_word,
  output logic [127:0]           write_data,

  output logic                   error_frame
);

  localparam logic [3:0] TYPE_RDATA = 4'h8;
  localparam logic [3:0] TYPE_WREQ = 4'h9;
  localparam logic [3:0] TYPE_RREQ = 4'hA;
  localparam logic [3:0] TYPE_STATUS = 4'hB;

  // received word, registered
  logic               word_valid;
  logic               word_frame;
  logic [63:0]        word_data;
  logic [STREAMS-1:0] tag_hit;

  // the tag is decoded as the word is taken, zero for a tag out of range
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      word_frame <= 1'b0;
      word_data <= '0;
      tag_hit <= '0;
    end else begin
      word_valid <= rx_valid & link_up;
      word_frame <= rx_frame;
      word_data <= rx_data;
      for (int i = 0; i < STREAMS; i++) begin
        tag_hit[i] <= (rx_data[55:48] == 8'(i + 1));
      end
    end
  end

  // header fields
  logic [3:0]             kind;
  logic [7:0]             tag;
  logic [7:0]             count;
  logic                   answers_abort;
  logic                   last_flag;
  logic [15:0]            length;
  logic [13:0]            length_words;
  logic [STREAM_BITS-1:0] stream;
  logic [STREAMS-1:0]     read_hit;
  logic [STREAMS-1:0]     write_hit;

  assign kind = word_data[63:60];
  assign tag = word_data[55:48];
  assign count = word_data[39:32];
  assign answers_abort = word_data[17];
  assign last_flag = word_data[16];
  assign length = word_data[15:0];
  assign length_words = 14'((17'(length) + 17'd7) >> 3);
  assign stream = STREAM_BITS'(tag - 8'd1);
  assign read_hit = tag_hit & ~stream_write;
  assign write_hit = tag_hit & stream_write;

  typedef enum logic [2:0] {
    CLASS_DISCARD,
    CLASS_DATA,
    CLASS_STATUS,
    CLASS_ANSWER
  } frame_class_t;

  logic                   header;
  logic                   payload;
  logic                   in_frame;
  frame_class_t           frame_class;
  frame_class_t           header_class;
  logic [STREAM_BITS-1:0] frame_stream;
  logic [4:0]             frame_slot;
  logic [13:0]            frame_left;
  logic [6:0]             frame_word;
  logic [63:0]            low_half;
  logic                   cut;
  logic                   data_accept;
  logic                   data_drop;
  logic                   request_accept;
  logic                   request_ignore;
  logic                   status_accept;
  logic                   status_ignore;
  logic                   answer_accept;
  logic                   header_error;
  logic                   frame_last;
  logic [4:0]             slot_now;

  assign header = word_valid & word_frame;
  assign payload = word_valid & ~word_frame & in_frame;
  assign cut = (header | ~link_up) & in_frame & (frame_class == CLASS_DATA);

  // the device's frame against the stream's state
  assign data_accept = (kind == TYPE_RDATA) & (|(read_hit & stream_active & stream_credit))
                     & (length != '0) & (length <= 16'd1024);
  assign data_drop = (kind == TYPE_RDATA) & (|(read_hit & stream_aborting & stream_credit));
  assign request_accept = ((kind == TYPE_WREQ) & (|(write_hit & stream_active))) | ((kind == TYPE_RREQ) & (|(read_hit & stream_active)));
  assign request_ignore = ((kind == TYPE_WREQ) | (kind == TYPE_RREQ)) & (|(tag_hit & stream_aborting));
  assign status_accept = (kind == TYPE_STATUS) & ~answers_abort & (|(tag_hit & stream_active));
  assign status_ignore = (kind == TYPE_STATUS) & ~answers_abort & (|(tag_hit & stream_aborting));
  assign answer_accept = (kind == TYPE_STATUS) & answers_abort & (|(tag_hit & stream_answer_wait));
  assign header_error = (((kind == TYPE_RDATA) & ~data_accept & ~data_drop)
                       | (((kind == TYPE_WREQ) | (kind == TYPE_RREQ)) & ~request_accept & ~request_ignore)
                       | ((kind == TYPE_STATUS) & ~status_accept & ~status_ignore & ~answer_accept));

  always_comb begin
    if (data_accept) begin
      header_class = CLASS_DATA;
    end else if (status_accept) begin
      header_class = CLASS_STATUS;
    end else if (answer_accept) begin
      header_class = CLASS_ANSWER;
    end else begin
      header_class = CLASS_DISCARD;
    end
  end

  assign frame_last = payload & (frame_left == 14'd1);

  // the slot arrives with the arrival event, one cycle after the header
  assign slot_now = arrival_valid ? arrival_slot : frame_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame <= 1'b0;
      frame_class <= CLASS_DISCARD;
      frame_stream <= '0;
      frame_slot <= '0;
      frame_left <= '0;
      frame_word <= '0;
      low_half <= '0;
    end else begin
      if (arrival_valid) begin
        frame_slot <= arrival_slot;
      end
      if (~link_up) begin
        in_frame <= 1'b0;
      end else if (header) begin
        in_frame <= (length_words != '0);
        frame_class <= header_class;
        frame_stream <= stream;
        frame_left <= length_words;
        frame_word <= '0;
      end else if (payload) begin
        frame_left <= frame_left - 1'b1;
        frame_word <= frame_word + 1'b1;
        if (frame_left == 14'd1) begin
          in_frame <= 1'b0;
        end
        if (~frame_word[0]) begin
          low_half <= word_data;
        end
      end
    end
  end

  // status payload into the status store
  assign status_write = payload & (frame_class == CLASS_STATUS) & (frame_word < 7'd4);
  assign status_address = 7'({frame_stream, frame_word[1:0]});
  assign status_data = word_data;

  // data words into staging, two link words to one staging word
  typedef struct packed {
    logic                   write;
    logic                   finish;
    logic                   keep;
    logic [STREAM_BITS-1:0] stream;
    logic [4:0]             slot;
    logic [5:0]             word;
    logic [127:0]           data;
  } staging_entry_t;

  staging_entry_t push_entry;
  staging_entry_t head_entry;
  logic           push;
  logic           pop;
  logic           queue_empty;
  logic           queue_full;
  logic           data_word;

  assign data_word = payload & (frame_class == CLASS_DATA);
  assign push = (data_word & (frame_word[0] | frame_last)) | cut;

  always_comb begin
    push_entry.write = data_word;
    push_entry.finish = frame_last | cut;
    push_entry.keep = ~cut;
    push_entry.stream = frame_stream;
    push_entry.slot = slot_now;
    push_entry.word = frame_word[6:1];
    push_entry.data = frame_word[0] ? {word_data, low_half} : {64'd0, word_data};
    if (cut) begin
      push_entry.write = 1'b0;
    end
  end

  // staging words come at most every second cycle and the port waits a few cycles at most
  core_fifo #(
    .WIDTH($bits(staging_entry_t)),
    .DEPTH(3)
  ) u_staging_queue (
    .clk      (clk),
    .reset    (reset),
    .flush    (1'b0),
    .push     (push),
    .push_data(push_entry),
    .pop      (pop),
    .pop_data (head_entry),
    .empty    (queue_empty),
    .full     (queue_full)
  );

  assign write_valid = ~queue_empty & head_entry.write;
  assign write_slot = head_entry.slot;
  assign write_word = head_entry.word;
  assign write_data = head_entry.data;
  assign pop = ~queue_empty & (~head_entry.write | write_ready);

  // the packet joins its stream's list only after its last word has reached the bank
  localparam int END_DELAY = 3;

  logic [END_DELAY-1:0]   end_delay_valid;
  logic [STREAM_BITS-1:0] end_delay_stream [END_DELAY];
  logic [4:0]             end_delay_slot [END_DELAY];
  logic                   end_delay_keep [END_DELAY];

  always_ff @(posedge clk) begin
    if (reset) begin
      end_delay_valid <= '0;
    end else begin
      end_delay_valid <= {end_delay_valid[END_DELAY-2:0], pop & head_entry.finish};
    end
    end_delay_stream[0] <= head_entry.stream;
    end_delay_slot[0] <= head_entry.slot;
    end_delay_keep[0] <= head_entry.keep;
    for (int i = 1; i < END_DELAY; i++) begin
      end_delay_stream[i] <= end_delay_stream[i-1];
      end_delay_slot[i] <= end_delay_slot[i-1];
      end_delay_keep[i] <= end_delay_keep[i-1];
    end
  end

  // the last stage also holds its stream one-hot
  always_ff @(posedge clk) begin
    for (int i = 0; i < STREAMS; i++) begin
      end_hit[i] <= (end_delay_stream[END_DELAY-2] == STREAM_BITS'(i));
    end
  end

  assign end_valid = end_delay_valid[END_DELAY-1];
  assign end_slot = end_delay_slot[END_DELAY-1];
  assign end_keep = end_delay_keep[END_DELAY-1];

  // events
  logic status_end;
  logic answer_end;

  assign status_end = (header & status_accept & (length_words == '0)) | (frame_last & (frame_class == CLASS_STATUS));
  assign answer_end = (header & answer_accept & (length_words == '0)) | (frame_last & (frame_class == CLASS_ANSWER));

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      status_valid <= 1'b0;
      answer_valid <= 1'b0;
      arrival_valid <= 1'b0;
      drop_valid <= 1'b0;
      error_frame <= 1'b0;
    end else begin
      request_valid <= header & link_up & request_accept;
      status_valid <= status_end & link_up;
      answer_valid <= answer_end & link_up;
      arrival_valid <= header & link_up & data_accept;
      drop_valid <= header & link_up & data_drop;
      error_frame <= header & link_up & header_error;
    end
  end

  always_ff @(posedge clk) begin
    request_count <= count;
    request_last <= last_flag;
    status_stream <= header ? stream : frame_stream;
    answer_stream <= header ? stream : frame_stream;
    arrival_stream <= stream;
    arrival_bytes <= 11'(length);
    event_hit <= tag_hit;
  end

  staging_queue_room: assert property (@(posedge clk) disable iff (reset) ~push | ~queue_full);

endmodule
