module pipe_unit #(
  parameter int STREAMS = 32,
  localparam int STREAM_BITS = $clog2(STREAMS)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   usb_in_reset,

  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic [127:0]           cmd_data,
  input  logic                   cmd_last,
  input  logic [3:0]             cmd_bytes,

  input  logic [STREAMS-1:0]     stream_idle,

  output logic                   store_write_valid,
  output logic [7:0]             store_write_address,
  output logic [63:0]            store_write_data,

  output logic                   command_valid,
  output logic [STREAM_BITS-1:0] command_stream,
  output logic                   command_write,
  output logic [7:0]             command_sequence,

  output logic                   abort_valid,
  output logic [STREAM_BITS-1:0] abort_stream,
  output logic [STREAM_BITS-1:0] abort_tag,
  input  logic                   abort_accepted,

  input  logic                   iu_valid,
  output logic                   iu_ready,
  input  logic [2:0]             iu_kind,
  input  logic [STREAM_BITS-1:0] iu_stream,
  input  logic [15:0]            iu_tag,
  output logic                   iu_done_valid,
  output logic                   iu_done_final,
  output logic [STREAM_BITS-1:0] iu_done_stream,

  output logic                   status_read_valid,
  input  logic                   status_read_ready,
  output logic [6:0]             status_read_address,
  input  logic                   status_data_valid,
  input  logic [63:0]            status_data,

  output logic                   sts_valid,
  input  logic                   sts_ready,
  output logic [127:0]           sts_data,
  output logic [15:0]            sts_stream,
  output logic                   sts_last,
  output logic [3:0]             sts_bytes,

  output logic                   error_tag,
  output logic                   error_overlap,
  output logic                   error_iu,
  output logic                   command_accepted
);

  localparam logic [2:0] KIND_RESPONSE = 3'd0;
  localparam logic [2:0] KIND_READ_READY = 3'd1;
  localparam logic [2:0] KIND_WRITE_READY = 3'd2;
  localparam logic [2:0] KIND_LINK_SENSE = 3'd4;

  localparam logic [7:0] IU_COMMAND = 8'h01;
  localparam logic [7:0] IU_SENSE = 8'h03;
  localparam logic [7:0] IU_RESPONSE = 8'h04;
  localparam logic [7:0] IU_TASK = 8'h05;
  localparam logic [7:0] IU_READ_READY = 8'h06;
  localparam logic [7:0] IU_WRITE_READY = 8'h07;

  localparam logic [7:0] RESPONSE_COMPLETE = 8'h00;
  localparam logic [7:0] RESPONSE_INVALID = 8'h02;
  localparam logic [7:0] RESPONSE_NOT_SUPPORTED = 8'h04;
  localparam logic [7:0] RESPONSE_OVERLAPPED = 8'h0A;

  function automatic logic tag_valid(input logic [15:0] tag);
    return (tag != '0) & (tag <= 16'(STREAMS));
  endfunction

  function automatic logic [STREAM_BITS-1:0] stream_of(input logic [15:0] tag);
    return STREAM_BITS'(tag - 16'd1);
  endfunction

  // IU queue, fed by the scheduler and by the parser
  typedef struct packed {
    logic [2:0]             kind;
    logic [7:0]             code;
    logic [15:0]            tag;
    logic [STREAM_BITS-1:0] stream;
    logic                   notify;
  } iu_entry_t;

  iu_entry_t queue_push_entry;
  iu_entry_t queue_entry;
  logic      queue_push;
  logic      queue_pop;
  logic      queue_empty;
  logic      queue_full;
  logic      parser_push;
  iu_entry_t parser_entry;
  logic      can_push;

  assign iu_ready = ~queue_full & ~usb_in_reset;
  assign can_push = ~queue_full & ~iu_valid & ~usb_in_reset;
  assign queue_push = (iu_valid & iu_ready) | parser_push;

  always_comb begin
    if (iu_valid) begin
      queue_push_entry.kind = iu_kind;
      queue_push_entry.code = RESPONSE_COMPLETE;
      queue_push_entry.tag = iu_tag;
      queue_push_entry.stream = iu_stream;
      queue_push_entry.notify = 1'b1;
    end else begin
      queue_push_entry = parser_entry;
    end
  end

  core_fifo #(
    .WIDTH($bits(iu_entry_t)),
    .DEPTH(4)
  ) u_iu_queue (
    .clk      (clk),
    .reset    (reset),
    .flush    (usb_in_reset),
    .push     (queue_push),
    .push_data(queue_push_entry),
    .pop      (queue_pop),
    .pop_data (queue_entry),
    .empty    (queue_empty),
    .full     (queue_full)
  );

  // command pipe parser
  typedef enum logic [1:0] {
    PARSE_BEAT,
    PARSE_STORE_HIGH,
    PARSE_DECIDE
  } parse_state_t;

  parse_state_t parse_state;
  logic [1:0]   beat;
  logic [7:0]   iu_id;
  logic [15:0]  tag;
  logic         has_tag;
  logic [7:0]   function_code;
  logic [15:0]  managed_tag;
  logic [7:0]   operation;
  logic [3:0]   last_bytes;
  logic         stored;
  logic         store_beat;
  logic         pop_beat;
  logic [15:0]  beat_tag;
  logic         beat_stored;

  logic         is_command;
  logic         is_task;
  logic         bad_iu;
  logic         bad_tag;
  logic         overlap;
  logic         accept_command;
  logic         abort_task;
  logic         decided;
  logic         write_operation;

  assign beat_tag = {cmd_data[23:16], cmd_data[31:24]};

  // a stream still reads idle in the cycle after its command is accepted, so that command's
  // stream is taken as busy here to keep a following IU on its tag out of the store
  logic beat_stream_free;

  assign beat_stream_free = stream_idle[stream_of(beat_tag)] & ~(command_valid & (command_stream == stream_of(beat_tag)));
  assign beat_stored = (beat == 2'd0) ? ((cmd_data[7:0] == IU_COMMAND) & tag_valid(beat_tag) & beat_stream_free)
                                      : ((beat == 2'd1) & stored);
  assign store_beat = (parse_state == PARSE_BEAT) & cmd_valid & ~usb_in_reset & beat_stored;
  assign pop_beat = ((parse_state == PARSE_BEAT) & cmd_valid & ~usb_in_reset & ~beat_stored) | (parse_state == PARSE_STORE_HIGH);
  assign cmd_ready = pop_beat;

  // two store words a beat
  logic [STREAM_BITS-1:0] store_stream;

  assign store_stream = (beat == 2'd0) ? stream_of(beat_tag) : stream_of(tag);
  assign store_write_valid = store_beat | (parse_state == PARSE_STORE_HIGH);
  assign store_write_address = 8'({store_stream, 1'b0, beat[0], parse_state == PARSE_STORE_HIGH});
  assign store_write_data = (parse_state == PARSE_STORE_HIGH) ? cmd_data[127:64] : cmd_data[63:0];

  always_ff @(posedge clk) begin
    if (reset | usb_in_reset) begin
      parse_state <= PARSE_BEAT;
      beat <= '0;
      iu_id <= '0;
      tag <= '0;
      has_tag <= 1'b0;
      function_code <= '0;
      managed_tag <= '0;
      operation <= '0;
      last_bytes <= '0;
      stored <= 1'b0;
    end else begin
      if ((parse_state == PARSE_BEAT) & cmd_valid) begin
        if (beat == 2'd0) begin
          iu_id <= cmd_data[7:0];
          tag <= beat_tag;
          has_tag <= (cmd_bytes == 4'd0) | (cmd_bytes >= 4'd4);
          function_code <= cmd_data[39:32];
          managed_tag <= {cmd_data[55:48], cmd_data[63:56]};
          stored <= beat_stored;
        end
        if (beat == 2'd1) begin
          operation <= cmd_data[7:0];
          stored <= stored & beat_stored;
        end
        last_bytes <= cmd_bytes;
      end
      if (pop_beat) begin
        if (beat != 2'd3) begin
          beat <= beat + 1'b1;
        end
        if (cmd_last) begin
          parse_state <= PARSE_DECIDE;
        end else begin
          parse_state <= PARSE_BEAT;
        end
      end else if (store_beat) begin
        parse_state <= PARSE_STORE_HIGH;
      end
      if (parse_state == PARSE_DECIDE) begin
        if (decided) begin
          parse_state <= PARSE_BEAT;
          beat <= '0;
          stored <= 1'b0;
        end
      end
    end
  end

  // outcome of a complete IU
  assign is_command = (iu_id == IU_COMMAND);
  assign is_task = (iu_id == IU_TASK);
  assign bad_iu = ~(is_command | is_task)
                | (is_command & ~((beat == 2'd2) & (last_bytes == 4'd0)))
                | (is_task & ~((beat == 2'd1) & (last_bytes == 4'd0)));
  assign bad_tag = ~tag_valid(tag);
  assign overlap = ~stream_idle[stream_of(tag)] | ~stored;
  assign write_operation = (operation == 8'h0A) | (operation == 8'h2A) | (operation == 8'hAA) | (operation == 8'h8A);
  assign accept_command = (parse_state == PARSE_DECIDE) & ~bad_iu & ~bad_tag & is_command & ~overlap;
  assign abort_task = ~bad_iu & ~bad_tag & is_task & (function_code == 8'h01) & tag_valid(managed_tag);

  assign abort_valid = (parse_state == PARSE_DECIDE) & abort_task & can_push;
  assign abort_stream = stream_of(managed_tag);
  assign abort_tag = stream_of(tag);

  always_comb begin
    parser_push = 1'b0;
    parser_entry.kind = KIND_RESPONSE;
    parser_entry.code = RESPONSE_COMPLETE;
    parser_entry.tag = tag;
    parser_entry.stream = '0;
    parser_entry.notify = 1'b0;
    decided = 1'b0;
    if (parse_state == PARSE_DECIDE) begin
      if (bad_iu) begin
        parser_entry.code = RESPONSE_INVALID;
        parser_entry.tag = has_tag ? tag : 16'd0;
        parser_push = can_push;
      end else if (bad_tag) begin
        parser_entry.code = RESPONSE_INVALID;
        parser_push = can_push;
      end else if (is_command) begin
        if (overlap) begin
          parser_entry.code = RESPONSE_OVERLAPPED;
          parser_push = can_push;
        end else begin
          decided = accept_command;
        end
      end else if (function_code != 8'h01) begin
        parser_entry.code = RESPONSE_NOT_SUPPORTED;
        parser_push = can_push;
      end else begin
        // An abort that the scheduler does not take for a busy stream waits here until the stream
        // is idle, so that its answer follows the end of the command.
        parser_entry.code = RESPONSE_COMPLETE;
        parser_push = can_push & ~(abort_task & (abort_accepted | ~stream_idle[abort_stream]));
        decided = can_push & ~(abort_task & ~abort_accepted & ~stream_idle[abort_stream]);
      end
      if (parser_push) begin
        decided = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
      command_stream <= '0;
      command_write <= 1'b0;
      command_sequence <= '0;
      command_accepted <= 1'b0;
      error_tag <= 1'b0;
      error_overlap <= 1'b0;
      error_iu <= 1'b0;
    end else begin
      command_valid <= accept_command;
      command_accepted <= accept_command;
      if (accept_command) begin
        command_stream <= stream_of(tag);
        command_write <= write_operation;
      end
      if (command_valid) begin
        command_sequence <= command_sequence + 1'b1;
      end
      error_iu <= parser_push & bad_iu;
      error_tag <= parser_push & ~bad_iu & bad_tag;
      error_overlap <= parser_push & ~bad_iu & ~bad_tag & is_command & overlap;
    end
  end

  // status pipe
  typedef enum logic [2:0] {
    BUILD_IDLE,
    BUILD_READ,
    BUILD_WAIT,
    BUILD_OFFER
  } build_state_t;

  build_state_t build_state;
  iu_entry_t    current;
  logic         second_beat;
  logic [1:0]   reads_issued;
  logic [1:0]   reads_returned;
  logic [127:0] beat_data;
  logic         beat_last;
  logic [3:0]   beat_bytes;
  logic         beat_accepted;

  function automatic logic [127:0] short_iu(input logic [7:0] id, input logic [15:0] tag_value, input logic [7:0] code);
    logic [127:0] data;
    data = '0;
    data[7:0] = id;
    data[23:16] = tag_value[15:8];
    data[31:24] = tag_value[7:0];
    data[63:56] = code;
    return data;
  endfunction

  assign queue_pop = (build_state == BUILD_IDLE) & ~queue_empty & ~usb_in_reset;
  assign beat_accepted = (build_state == BUILD_OFFER) & sts_ready & ~usb_in_reset;
  assign status_read_valid = (build_state == BUILD_READ);
  assign status_read_address = 7'({current.stream, second_beat, reads_issued[0]});

  always_ff @(posedge clk) begin
    if (reset | usb_in_reset) begin
      build_state <= BUILD_IDLE;
      current <= '0;
      second_beat <= 1'b0;
      reads_issued <= '0;
      reads_returned <= '0;
      beat_data <= '0;
      beat_last <= 1'b0;
      beat_bytes <= '0;
    end else begin
      case (build_state)
        BUILD_IDLE: begin
          if (queue_pop) begin
            current <= queue_entry;
            second_beat <= 1'b0;
            reads_issued <= '0;
            reads_returned <= '0;
            beat_last <= 1'b1;
            beat_bytes <= 4'd0;
            build_state <= BUILD_OFFER;
            case (queue_entry.kind)
              KIND_RESPONSE: begin
                beat_data <= short_iu(IU_RESPONSE, queue_entry.tag, queue_entry.code);
                beat_bytes <= 4'd8;
              end
              KIND_READ_READY: begin
                beat_data <= short_iu(IU_READ_READY, queue_entry.tag, 8'd0);
                beat_bytes <= 4'd4;
              end
              KIND_WRITE_READY: begin
                beat_data <= short_iu(IU_WRITE_READY, queue_entry.tag, 8'd0);
                beat_bytes <= 4'd4;
              end
              KIND_LINK_SENSE: begin
                // check condition, sense length 16
                beat_data <= short_iu(IU_SENSE, queue_entry.tag, 8'd0) | {8'h10, 64'd0, 8'h02, 48'd0};
                beat_last <= 1'b0;
              end
              default: begin
                beat_last <= 1'b0;
                build_state <= BUILD_READ;
              end
            endcase
          end
        end
        BUILD_READ: begin
          if (status_read_ready) begin
            reads_issued <= reads_issued + 1'b1;
            if (reads_issued == 2'd1) begin
              build_state <= BUILD_WAIT;
            end
          end
        end
        BUILD_WAIT: begin
          if (reads_returned == 2'd2) begin
            if (~second_beat) begin
              beat_data[31:0] <= {current.tag[7:0], current.tag[15:8], 8'd0, IU_SENSE};
            end
            build_state <= BUILD_OFFER;
          end
        end
        BUILD_OFFER: begin
          if (beat_accepted) begin
            if (beat_last) begin
              build_state <= BUILD_IDLE;
            end else begin
              second_beat <= 1'b1;
              beat_last <= 1'b1;
              if (current.kind == KIND_LINK_SENSE) begin
                // fixed sense data: current information, aborted command, additional length 8
                beat_data <= {64'd0, 8'h08, 32'd0, 8'h0B, 8'h00, 8'h70};
              end else begin
                reads_issued <= '0;
                reads_returned <= '0;
                build_state <= BUILD_READ;
              end
            end
          end
        end
        default: begin
          build_state <= BUILD_IDLE;
        end
      endcase
      if (status_data_valid & (build_state != BUILD_IDLE)) begin
        reads_returned <= reads_returned + 1'b1;
        if (reads_returned[0]) begin
          beat_data[127:64] <= status_data;
        end else begin
          beat_data[63:0] <= status_data;
        end
      end
    end
  end

  assign sts_valid = (build_state == BUILD_OFFER) & ~usb_in_reset;
  assign sts_data = beat_data;
  assign sts_stream = current.tag;
  assign sts_last = beat_last;
  assign sts_bytes = beat_bytes;

  always_ff @(posedge clk) begin
    if (reset) begin
      iu_done_valid <= 1'b0;
      iu_done_final <= 1'b0;
      iu_done_stream <= '0;
    end else begin
      iu_done_valid <= beat_accepted & beat_last & current.notify;
      iu_done_final <= (current.kind != KIND_READ_READY) & (current.kind != KIND_WRITE_READY);
      iu_done_stream <= current.stream;
    end
  end

endmodule
