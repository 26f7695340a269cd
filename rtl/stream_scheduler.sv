module stream_scheduler #(
  parameter int STREAMS = 32,
  localparam int STREAM_BITS = $clog2(STREAMS)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,
  input  logic                   link_up,
  input  logic                   usb_in_reset,

  input  logic                   command_valid,
  input  logic [STREAM_BITS-1:0] command_stream,
  input  logic                   command_write,
  input  logic [7:0]             command_sequence,
  input  logic                   abort_valid,
  input  logic [STREAM_BITS-1:0] abort_stream,
  input  logic [STREAM_BITS-1:0] abort_tag,
  output logic                   abort_accepted,
  output logic [STREAMS-1:0]     stream_idle,

  output logic                   iu_valid,
  input  logic                   iu_ready,
  output logic [2:0]             iu_kind,
  output logic [STREAM_BITS-1:0] iu_stream,
  output logic [15:0]            iu_tag,
  input  logic                   iu_done_valid,
  input  logic                   iu_done_final,
  input  logic [STREAM_BITS-1:0] iu_done_stream,
  input  logic                   sts_ready_iu_head,

  output logic [STREAMS-1:0]     stream_queued,
  output logic [STREAMS-1:0]     stream_active,
  output logic [STREAMS-1:0]     stream_aborting,
  output logic [STREAMS-1:0]     stream_answer_wait,
  output logic [STREAMS-1:0]     stream_write,
  output logic [STREAMS-1:0]     stream_credit,
  output logic [7:0]             stream_sequence [STREAMS],

  input  logic                   command_sent_valid,
  input  logic [STREAM_BITS-1:0] command_sent_stream,
  input  logic [STREAMS-1:0]     command_busy_hit,
  input  logic                   request_valid,
  input  logic [7:0]             request_count,
  input  logic                   request_last,
  input  logic                   status_valid,
  input  logic [STREAM_BITS-1:0] status_stream,
  input  logic                   answer_valid,
  input  logic [STREAM_BITS-1:0] answer_stream,
  input  logic                   rx_arrival_valid,
  input  logic [STREAM_BITS-1:0] rx_arrival_stream,
  input  logic [10:0]            rx_arrival_bytes,
  output logic [4:0]             rx_slot,
  input  logic                   rx_drop_valid,
  input  logic [STREAMS-1:0]     rx_event_hit,
  input  logic                   rx_end_valid,
  input  logic [STREAMS-1:0]     rx_end_hit,
  input  logic [4:0]             rx_end_slot,
  input  logic                   rx_end_keep,

  output logic                   tx_packet_valid,
  output logic [STREAM_BITS-1:0] tx_packet_stream,
  output logic [4:0]             tx_packet_slot,
  output logic [10:0]            tx_packet_bytes,
  output logic [7:0]             tx_packet_number,
  input  logic                   tx_packet_take,
  input  logic                   tx_done_valid,
  input  logic [STREAM_BITS-1:0] tx_done_stream,
  input  logic [4:0]             tx_done_slot,
  output logic                   credit_valid,
  output logic [STREAM_BITS-1:0] credit_stream,
  output logic [4:0]             credit_count,
  input  logic                   credit_take,
  output logic                   abort_frame_valid,
  output logic [STREAM_BITS-1:0] abort_frame_stream,
  input  logic                   abort_frame_take,

  input  logic                   dout_desc_valid,
  output logic                   dout_desc_ready,
  input  logic [15:0]            dout_desc_stream,
  input  logic [10:0]            dout_desc_bytes,
  output logic                   dout_drop_read,
  output logic                   dout_start_valid,
  input  logic                   dout_start_ready,
  output logic [4:0]             dout_start_slot,
  output logic [6:0]             dout_start_words,
  input  logic                   dout_done,

  output logic                   din_start_valid,
  input  logic                   din_start_ready,
  output logic [4:0]             din_start_slot,
  output logic [6:0]             din_start_words,
  input  logic                   din_done,
  input  logic                   din_room,
  output logic                   din_desc_push,
  output logic [15:0]            din_desc_stream,
  output logic [10:0]            din_desc_bytes,
  input  logic [7:0]             din_done_count,

  output logic                   prime_valid,
  input  logic                   prime_ready,
  output logic [15:0]            prime_stream,
  output logic [4:0]             prime_packets,

  output logic [5:0]             free_slots,
  output logic                   error_data,
  output logic                   error_link,
  output logic                   packet_out,
  output logic                   packet_in
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] QUEUED = 3'd1;
  localparam logic [2:0] ACTIVE = 3'd2;
  localparam logic [2:0] ENDING = 3'd3;
  localparam logic [2:0] ABORT = 3'd4;

  localparam logic [2:0] KIND_RESPONSE = 3'd0;
  localparam logic [2:0] KIND_READ_READY = 3'd1;
  localparam logic [2:0] KIND_WRITE_READY = 3'd2;

  // a prime leaves only this many cycles after its ready IU reached the head of the status crossing
  localparam int READY_DELAY = 8;

  function automatic logic [STREAMS-1:0] decode(input logic valid, input logic [STREAM_BITS-1:0] stream);
    logic [STREAMS-1:0] one_hot;
    for (int i = 0; i < STREAMS; i++) begin
      one_hot[i] = valid & (stream == STREAM_BITS'(i));
    end
    return one_hot;
  endfunction

  function automatic logic [15:0] tag_of(input logic [STREAM_BITS-1:0] stream);
    return 16'(stream) + 16'd1;
  endfunction

  // link and USB reset edges
  logic link_up_last;
  logic usb_in_reset_last;
  logic link_down;
  logic host_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_up_last <= 1'b0;
      usb_in_reset_last <= 1'b0;
    end else begin
      link_up_last <= link_up;
      usb_in_reset_last <= usb_in_reset;
    end
  end

  assign link_down = link_up_last & ~link_up;
  assign host_reset = usb_in_reset & ~usb_in_reset_last;
  assign error_link = link_down;

  // stream table
  logic [2:0]         state [STREAMS];
  logic [STREAMS-1:0] write;
  logic [7:0]         sequence_number [STREAMS];
  logic [STREAMS-1:0] in_order;
  logic [4:0]         need_limit [STREAMS];
  logic [9:0]         need [STREAMS];
  logic [9:0]         request_need;
  logic [9:0]         grant_need;
  logic [STREAMS-1:0] grantable_next;
  logic [4:0]         pending [STREAMS];
  logic [4:0]         outstanding [STREAMS];
  logic [STREAMS-1:0] silent;
  logic [STREAMS-1:0] answer_wait;
  logic [STREAMS-1:0] abortable;
  logic [STREAMS-1:0] abort_frame_due;
  logic [STREAMS-1:0] release_due;
  logic [STREAMS-1:0] flush_staged;
  logic [STREAMS-1:0] return_outstanding;
  logic [STREAMS-1:0] ready_wanted;
  logic [STREAMS-1:0] ready_ok;
  logic [STREAMS-1:0] final_wanted;
  logic [2:0]         final_kind [STREAMS];
  logic [STREAM_BITS-1:0] final_tag [STREAMS];

  // per-stream events of this cycle
  logic [STREAMS-1:0] new_command_hit;
  logic [STREAMS-1:0] command_sent_hit;
  logic [STREAMS-1:0] status_hit;
  logic [STREAMS-1:0] abort_hit;
  logic [STREAMS-1:0] abort_sent_hit;
  logic [STREAMS-1:0] answer_hit;
  logic [STREAMS-1:0] request_hit;
  logic [STREAMS-1:0] offer_hit;
  logic [STREAMS-1:0] arrival_hit;
  logic [STREAMS-1:0] append_hit;
  logic [STREAMS-1:0] release_hit;
  logic [STREAMS-1:0] din_push_hit;
  logic [STREAMS-1:0] din_retire_hit;
  logic [STREAMS-1:0] ready_handed_hit;
  logic [STREAMS-1:0] ready_done_hit;
  logic [STREAMS-1:0] final_handed_hit;
  logic [STREAMS-1:0] final_done_hit;

  // loop
  logic [STREAMS-1:0] held_zero;
  logic               grant_valid;
  logic [STREAMS-1:0] grant;
  logic [4:0]         grant_count;

  // pool
  logic [4:0]         first_slot [STREAMS];
  logic [4:0]         staged [STREAMS];
  logic [STREAMS-1:0] staged_any;
  logic [10:0]        slot_bytes [32];
  logic [4:0]         low_free;
  logic               low_take;
  logic [STREAM_BITS-1:0] low_owner;
  logic [10:0]        low_bytes;
  logic               write_append;
  logic [STREAMS-1:0] write_append_hit;
  logic [4:0]         write_append_slot;
  logic               read_append;
  logic               flush;
  logic [STREAMS-1:0] flush_hit;
  logic [STREAM_BITS-1:0] flush_stream;
  logic [3:0]         slot_release_valid;
  logic [4:0]         slot_release [4];


  for (genvar i = 0; i < STREAMS; i++) begin : g_entry
    stream_entry #(
      .STREAM_BITS(STREAM_BITS)
    ) u_entry (
      .clk               (clk),
      .reset             (reset),
      .test_enable       (test_enable),
      .new_command       (new_command_hit[i]),
      .new_write         (command_write),
      .new_sequence      (command_sequence),
      .command_sent      (command_sent_hit[i]),
      .command_busy      (command_busy_hit[i]),
      .status_end        (status_hit[i]),
      .abort_request     (abort_hit[i]),
      .abort_tag         (abort_tag),
      .abort_sent        (abort_sent_hit[i]),
      .abort_answer      (answer_hit[i]),
      .link_down         (link_down),
      .host_reset        (host_reset),
      .request_valid     (request_hit[i]),
      .request_count     (request_count),
      .request_last      (request_last),
      .request_need      (request_need),
      .grant_need        (grant_need),
      .grant_valid       (grant_valid & grant[i]),
      .grant_count       (grant_count),
      .offer_taken       (offer_hit[i]),
      .arrival           (arrival_hit[i]),
      .append            (append_hit[i]),
      .release_select    (release_hit[i]),
      .held_zero         (held_zero[i]),
      .din_push          (din_push_hit[i]),
      .din_retire        (din_retire_hit[i]),
      .ready_handed      (ready_handed_hit[i]),
      .ready_done        (ready_done_hit[i]),
      .final_handed      (final_handed_hit[i]),
      .final_done        (final_done_hit[i]),
      .state             (state[i]),
      .write             (write[i]),
      .sequence_number   (sequence_number[i]),
      .in_order          (in_order[i]),
      .need              (need[i]),
      .need_limit_next   (need_limit[i]),
      .grantable_next    (grantable_next[i]),
      .pending           (pending[i]),
      .outstanding       (outstanding[i]),
      .silent            (silent[i]),
      .answer_wait       (answer_wait[i]),
      .abortable         (abortable[i]),
      .abort_frame_due   (abort_frame_due[i]),
      .release_due       (release_due[i]),
      .flush_staged      (flush_staged[i]),
      .return_outstanding(return_outstanding[i]),
      .ready_wanted      (ready_wanted[i]),
      .ready_ok          (ready_ok[i]),
      .final_wanted      (final_wanted[i]),
      .final_kind        (final_kind[i]),
      .final_tag         (final_tag[i])
    );
  end

  // new need of the stream that the device asked more of, and of the stream granted in the last cycle
  logic [9:0]  granted_need;
  logic [10:0] request_sum;

  always_comb begin
    granted_need = '0;
    for (int i = 0; i < STREAMS; i++) begin
      granted_need = granted_need | (grant[i] ? need[i] : 10'd0);
    end
  end

  assign grant_need = granted_need - 10'(grant_count);

  // the receiver's events carry their stream one-hot
  logic [9:0] requested_need;

  always_comb begin
    requested_need = '0;
    for (int i = 0; i < STREAMS; i++) begin
      requested_need = requested_need | (rx_event_hit[i] ? need[i] : 10'd0);
    end
  end

  assign request_sum = {1'b0, requested_need} + 11'(request_count)
                     - ((grant_valid & (|(grant & rx_event_hit))) ? 11'(grant_count) : 11'd0);
  assign request_need = request_sum[10] ? 10'h3ff : request_sum[9:0];

  // state seen by the other units
  logic [STREAMS-1:0] outstanding_nonzero;

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      stream_idle[i] = (state[i] == IDLE);
      stream_queued[i] = (state[i] == QUEUED);
      stream_active[i] = (state[i] == ACTIVE);
      stream_aborting[i] = (state[i] == ABORT);
      stream_answer_wait[i] = (state[i] == ABORT) & answer_wait[i] & ~abort_frame_due[i];
      outstanding_nonzero[i] = (outstanding[i] != '0);
    end
  end

  assign stream_write = write;
  assign stream_credit = outstanding_nonzero;
  assign stream_sequence = sequence_number;

  // commands and aborts from the pipe unit
  assign new_command_hit = decode(command_valid, command_stream);
  assign abort_accepted = abort_valid & abortable[abort_stream];
  assign abort_hit = decode(abort_valid, abort_stream) & abortable;

  // resequencer events
  assign command_sent_hit = decode(command_sent_valid, command_sent_stream);
  assign request_hit = request_valid ? rx_event_hit : '0;
  assign status_hit = decode(status_valid, status_stream);
  assign answer_hit = decode(answer_valid, answer_stream);

  // write order
  logic                   head_valid;
  logic [STREAM_BITS-1:0] head_stream;
  logic [STREAMS-1:0]     head_hit;
  logic                   head_valid_next;
  logic [STREAMS-1:0]     head_next;
  logic                   waiting_next;

  write_order_scan #(
    .STREAMS(STREAMS)
  ) u_order (
    .clk            (clk),
    .reset          (reset),
    .in_order       (in_order),
    .head_valid     (head_valid),
    .head_stream    (head_stream),
    .head_hit       (head_hit),
    .head_valid_next(head_valid_next),
    .head_next      (head_next),
    .waiting_next   (waiting_next)
  );

  // release pass, one stream a cycle; a stream granted in the last cycle waits for its grant to land
  logic                   release_any;
  logic [STREAMS-1:0]     release_grant;
  logic [STREAMS-1:0]     release_choice;
  logic [STREAM_BITS-1:0] release_stream;
  logic [4:0]             bulk_count;
  logic [4:0]             bulk_pending;
  logic [4:0]             bulk_staged;
  logic [4:0]             bulk_outstanding;
  logic                   flush_choice;

  stream_arbiter #(
    .WIDTH      (STREAMS),
    .ROUND_ROBIN(1'b0)
  ) u_release_arbiter (
    .clk    (clk),
    .reset  (reset),
    .request(release_due & ~grant),
    .accept (1'b1),
    .any    (release_any),
    .grant  (release_grant),
    .choice (release_choice),
    .index  (release_stream)
  );

  // the chosen stream's counts are looked up before its request is known to hold
  always_comb begin
    bulk_pending = '0;
    bulk_staged = '0;
    bulk_outstanding = '0;
    flush_choice = 1'b0;
    for (int i = 0; i < STREAMS; i++) begin
      bulk_pending = bulk_pending | (release_choice[i] ? pending[i] : 5'd0);
      bulk_staged = bulk_staged | ((release_choice[i] & flush_staged[i]) ? staged[i] : 5'd0);
      bulk_outstanding = bulk_outstanding | ((release_choice[i] & return_outstanding[i]) ? outstanding[i] : 5'd0);
      flush_choice = flush_choice | (release_choice[i] & flush_staged[i]);
    end
  end

  assign release_hit = release_any ? release_grant : '0;
  assign bulk_count = release_any ? (bulk_pending + bulk_staged + bulk_outstanding) : 5'd0;
  assign flush = release_any & flush_choice;
  assign flush_hit = release_grant;
  assign flush_stream = release_stream;

  // releases reach the held counts and the free count together, a cycle later
  logic [STREAMS-1:0] tx_release_hit;
  logic [STREAMS-1:0] din_release_hit;
  logic [STREAMS-1:0] dout_release_hit;
  logic [STREAMS-1:0] rx_drop_hit;
  logic [STREAMS-1:0] rx_release_hit;
  logic [4:0]         release_next [STREAMS];
  logic [4:0]         release_q [STREAMS];
  logic [5:0]         release_total;

  // the released count of a pass is registered before it is summed with the single releases
  logic [4:0]         bulk_q;
  logic [STREAMS-1:0] bulk_hit_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      bulk_q <= '0;
      bulk_hit_q <= '0;
    end else begin
      bulk_q <= bulk_count;
      bulk_hit_q <= release_hit;
    end
  end

  // each single release names one stream, so the total needs only the five strobes
  logic       tx_release;
  logic       din_release;
  logic       dout_release;
  logic       rx_release;
  logic [2:0] single_count [STREAMS];

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      single_count[i] = 3'(tx_release_hit[i]) + 3'(din_release_hit[i]) + 3'(dout_release_hit[i])
                      + 3'(rx_drop_hit[i]) + 3'(rx_release_hit[i]);
      release_next[i] = (bulk_hit_q[i] ? bulk_q : 5'd0) + 5'(single_count[i]);
    end
  end

  // The three releases that come late in the cycle are counted apart and added to the rest
  // after the register, where the loop has time for it.
  logic [5:0] early_total;
  logic [1:0] late_count;
  logic [5:0] early_total_q;
  logic [1:0] late_count_q;

  assign early_total = 6'(bulk_q) + 6'(tx_release) + 6'(rx_drop_valid);
  assign late_count = 2'(din_release) + 2'(dout_release) + 2'(rx_release);
  assign release_total = early_total_q + 6'(late_count_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      early_total_q <= '0;
      late_count_q <= '0;
      for (int i = 0; i < STREAMS; i++) begin
        release_q[i] <= '0;
      end
    end else begin
      early_total_q <= early_total;
      late_count_q <= late_count;
      for (int i = 0; i < STREAMS; i++) begin
        release_q[i] <= release_next[i];
      end
    end
  end

  stream_credit_loop #(
    .STREAMS(STREAMS)
  ) u_loop (
    .clk               (clk),
    .reset             (reset),
    .grantable_next    (grantable_next),
    .need_limit        (need_limit),
    .stream_write      (write),
    .release_count     (release_q),
    .release_total     (release_total),
    .head_valid_next   (head_valid_next),
    .head_next         (head_next),
    .order_waiting_next(waiting_next),
    .held_zero         (held_zero),
    .free              (free_slots),
    .grant_valid       (grant_valid),
    .grant             (grant),
    .grant_count       (grant_count)
  );

  // data-out port: descriptor, then a slot or a drop
  typedef enum logic [2:0] {
    DOUT_IDLE,
    DOUT_DECIDE,
    DOUT_START,
    DOUT_BUSY,
    DOUT_DROP
  } dout_state_t;

  dout_state_t            dout_state;
  logic [10:0]            dout_bytes;
  logic [STREAM_BITS-1:0] dout_stream;
  logic [STREAMS-1:0]     dout_hit;
  logic [15:0]            dout_desc_less_one;
  logic [6:0]             dout_words;
  logic [4:0]             dout_slot;
  logic [6:0]             dout_left;
  logic [STREAMS-1:0]     dout_accept_hit;
  logic [STREAMS-1:0]     dout_drain_hit;
  logic [STREAMS-1:0]     dout_keep_hit;
  logic                   dout_busy_done;
  logic                   dout_accept;
  logic                   dout_drain;
  logic                   dout_keep;

  // the stream is decoded as the descriptor is taken, one-hot and zero for a tag out of range
  assign dout_desc_less_one = dout_desc_stream - 16'd1;
  assign dout_words = 7'((12'(dout_bytes) + 12'd15) >> 4);

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      dout_accept_hit[i] = dout_hit[i] & write[i] & stream_active[i] & outstanding_nonzero[i];
      dout_drain_hit[i] = dout_hit[i] & write[i] & ((state[i] == ENDING) | stream_aborting[i]) & outstanding_nonzero[i] & ~silent[i];
      dout_keep_hit[i] = dout_hit[i] & stream_active[i] & write[i];
    end
  end

  assign dout_accept = |dout_accept_hit;
  assign dout_drain = |dout_drain_hit;
  assign dout_keep = |dout_keep_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      dout_state <= DOUT_IDLE;
      dout_stream <= '0;
      dout_hit <= '0;
      dout_bytes <= '0;
      dout_slot <= '0;
      dout_left <= '0;
    end else begin
      case (dout_state)
        DOUT_IDLE: begin
          if (dout_desc_valid & ~usb_in_reset) begin
            dout_stream <= STREAM_BITS'(dout_desc_less_one);
            dout_hit <= (dout_desc_less_one < 16'(STREAMS)) ? decode(1'b1, STREAM_BITS'(dout_desc_less_one)) : '0;
            dout_bytes <= dout_desc_bytes;
            dout_state <= DOUT_DECIDE;
          end
        end
        DOUT_DECIDE: begin
          dout_left <= dout_words;
          if (dout_accept) begin
            dout_slot <= low_free;
            dout_state <= DOUT_START;
          end else begin
            dout_state <= DOUT_DROP;
          end
        end
        DOUT_START: begin
          if (dout_start_ready) begin
            dout_state <= DOUT_BUSY;
          end
        end
        DOUT_BUSY: begin
          if (dout_done) begin
            dout_state <= DOUT_IDLE;
          end
        end
        DOUT_DROP: begin
          dout_left <= dout_left - 1'b1;
          if (dout_left == 7'd1) begin
            dout_state <= DOUT_IDLE;
          end
        end
        default: begin
          dout_state <= DOUT_IDLE;
        end
      endcase
    end
  end

  assign dout_desc_ready = (dout_state == DOUT_IDLE) & ~usb_in_reset;
  assign dout_drop_read = (dout_state == DOUT_DROP);
  assign dout_start_valid = (dout_state == DOUT_START);
  assign dout_start_slot = dout_slot;
  assign dout_start_words = dout_left;
  assign error_data = (dout_state == DOUT_DECIDE) & ~dout_accept & ~dout_drain;
  assign packet_out = (dout_state == DOUT_BUSY) & dout_done;

  assign low_take = (dout_state == DOUT_DECIDE) & dout_accept;
  assign low_owner = dout_stream;
  assign low_bytes = dout_bytes;
  // the per-stream events take each stream's own condition, not the gathered one
  assign dout_busy_done = (dout_state == DOUT_BUSY) & dout_done;
  assign write_append = dout_busy_done & dout_keep;
  assign write_append_hit = dout_busy_done ? dout_keep_hit : '0;
  assign write_append_slot = dout_slot;
  assign dout_release = ((dout_state == DOUT_DECIDE) & dout_drain) | (dout_busy_done & ~dout_keep);
  assign dout_release_hit = ((dout_state == DOUT_DECIDE) ? dout_drain_hit : '0) | (dout_busy_done ? (dout_hit & ~dout_keep_hit) : '0);

  // data-in port: staged read packets, stream by stream in arrival order
  typedef enum logic [2:0] {
    DIN_IDLE,
    DIN_START,
    DIN_BUSY,
    DIN_PUSH,
    DIN_SETTLE
  } din_state_t;

  din_state_t             din_state;
  logic [STREAMS-1:0]     din_request;
  logic                   din_any;
  logic [STREAMS-1:0]     din_grant;
  logic [STREAMS-1:0]     din_choice;
  logic [STREAM_BITS-1:0] din_pick;
  logic [4:0]             din_first;
  logic [STREAM_BITS-1:0] din_stream;
  logic [STREAMS-1:0]     din_hit;
  logic [4:0]             din_slot;
  logic [10:0]            din_bytes;
  logic [7:0]             din_seen;
  logic [1:0]             din_settle;
  logic                   din_free;
  logic                   din_pop;

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      din_request[i] = ~write[i] & (stream_active[i] | (state[i] == ENDING)) & ~silent[i] & staged_any[i] & ready_ok[i];
    end
  end

  assign din_free = (din_state == DIN_IDLE) & din_room & ~usb_in_reset;
  assign din_pop = din_free & din_any;

  stream_arbiter #(
    .WIDTH(STREAMS)
  ) u_din_arbiter (
    .clk    (clk),
    .reset  (reset),
    .request(din_request),
    .accept (din_free),
    .any    (din_any),
    .grant  (din_grant),
    .choice (din_choice),
    .index  (din_pick)
  );

  always_comb begin
    din_first = '0;
    for (int i = 0; i < STREAMS; i++) begin
      din_first = din_first | (din_choice[i] ? first_slot[i] : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      din_state <= DIN_IDLE;
      din_stream <= '0;
      din_hit <= '0;
      din_slot <= '0;
      din_bytes <= '0;
      din_settle <= '0;
    end else begin
      case (din_state)
        DIN_IDLE: begin
          if (din_pop) begin
            din_stream <= din_pick;
            din_hit <= din_grant;
            din_slot <= din_first;
            din_bytes <= slot_bytes[din_first];
            din_state <= DIN_START;
          end
        end
        DIN_START: begin
          if (din_start_ready) begin
            din_state <= DIN_BUSY;
          end
        end
        DIN_BUSY: begin
          if (din_done) begin
            din_state <= DIN_PUSH;
          end
        end
        DIN_PUSH: begin
          din_settle <= 2'd3;
          din_state <= DIN_SETTLE;
        end
        DIN_SETTLE: begin
          // the room flag is seen after the crossing's pointers have moved
          din_settle <= din_settle - 1'b1;
          if (din_settle == 2'd1) begin
            din_state <= DIN_IDLE;
          end
        end
        default: begin
          din_state <= DIN_IDLE;
        end
      endcase
    end
  end

  // packets pushed to the crossing retire in order as the host takes their last beat
  logic                   retire_empty;
  logic                   retire_full;
  logic                   retire;
  logic [STREAM_BITS-1:0] retire_stream;

  assign retire = (din_seen != din_done_count) & ~retire_empty & ~usb_in_reset;

  core_fifo #(
    .WIDTH(STREAM_BITS),
    .DEPTH(8)
  ) u_retire_queue (
    .clk      (clk),
    .reset    (reset),
    .flush    (usb_in_reset),
    .push     (din_state == DIN_PUSH),
    .push_data(din_stream),
    .pop      (retire),
    .pop_data (retire_stream),
    .empty    (retire_empty),
    .full     (retire_full)
  );

  always_ff @(posedge clk) begin
    if (reset | usb_in_reset) begin
      din_seen <= din_done_count;
    end else if (retire) begin
      din_seen <= din_seen + 1'b1;
    end
  end

  assign din_retire_hit = decode(retire, retire_stream);

  assign din_start_valid = (din_state == DIN_START);
  assign din_start_slot = din_slot;
  assign din_start_words = 7'((12'(din_bytes) + 12'd15) >> 4);
  assign din_desc_push = (din_state == DIN_PUSH);
  assign din_desc_stream = tag_of(din_stream);
  assign din_desc_bytes = din_bytes;
  // a packet pushed during a USB reset is flushed with the crossing and never retires
  assign din_push_hit = ((din_state == DIN_PUSH) & ~usb_in_reset) ? din_hit : '0;
  assign din_release = (din_state == DIN_BUSY) & din_done;
  assign din_release_hit = din_release ? din_hit : '0;
  assign packet_in = (din_state == DIN_BUSY) & din_done;

  // head write packets for the transmit side, numbered from 0 for each command
  logic       tx_pop;
  logic [7:0] head_packet_number;

  always_ff @(posedge clk) begin
    if (reset | ~head_valid) begin
      head_packet_number <= '0;
    end else if (tx_pop) begin
      head_packet_number <= head_packet_number + 1'b1;
    end
  end

  logic [STREAMS-1:0] head_ready;
  logic [4:0]         head_first;

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      head_ready[i] = head_hit[i] & in_order[i] & stream_active[i] & staged_any[i];
    end
  end

  assign tx_packet_valid = (|head_ready) & ~din_pop;
  assign tx_packet_stream = head_stream;
  assign tx_packet_slot = head_first;
  assign tx_packet_bytes = slot_bytes[head_first];
  assign tx_packet_number = head_packet_number;
  assign tx_pop = tx_packet_valid & tx_packet_take;
  assign tx_release = tx_done_valid;
  assign tx_release_hit = decode(tx_done_valid, tx_done_stream);

  // receive side
  logic               read_keep;
  logic [STREAMS-1:0] read_keep_hit;
  logic [STREAMS-1:0] read_append_hit;

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      read_keep_hit[i] = rx_end_hit[i] & rx_end_keep & ~write[i] & (stream_active[i] | (state[i] == ENDING)) & ~silent[i];
      read_append_hit[i] = rx_end_valid & read_keep_hit[i];
      rx_release_hit[i] = rx_end_valid & rx_end_hit[i] & ~read_keep_hit[i];
    end
  end

  assign rx_drop_hit = rx_drop_valid ? rx_event_hit : '0;
  assign read_keep = |read_keep_hit;
  assign read_append = rx_end_valid & read_keep;
  assign rx_release = rx_end_valid & ~read_keep;

  assign arrival_hit = ((dout_state == DOUT_DECIDE) ? (dout_accept_hit | dout_drain_hit) : '0)
                     | (rx_arrival_valid ? rx_event_hit : '0)
                     | rx_drop_hit;
  assign append_hit = write_append_hit | read_append_hit;

  assign slot_release_valid = {rx_end_valid & ~read_keep,
                               (dout_state == DOUT_BUSY) & dout_done & ~dout_keep,
                               (din_state == DIN_BUSY) & din_done,
                               tx_done_valid};
  assign slot_release[0] = tx_done_slot;
  assign slot_release[1] = din_slot;
  assign slot_release[2] = dout_slot;
  assign slot_release[3] = rx_end_slot;

  slot_pool #(
    .STREAMS(STREAMS)
  ) u_pool (
    .clk                (clk),
    .reset              (reset),
    .low_free           (low_free),
    .low_take           (low_take),
    .low_owner          (low_owner),
    .low_bytes          (low_bytes),
    .high_free          (rx_slot),
    .high_take          (rx_arrival_valid),
    .high_owner         (rx_arrival_stream),
    .high_bytes         (rx_arrival_bytes),
    .write_append       (write_append),
    .write_append_hit   (write_append_hit),
    .write_stream_hit   (dout_hit),
    .write_append_slot  (write_append_slot),
    .read_append        (read_append),
    .read_append_hit    (read_append_hit),
    .read_stream_hit    (rx_end_hit),
    .read_append_slot   (rx_end_slot),
    .din_pop            (din_pop),
    .din_pop_hit        (din_grant),
    .din_pop_slot       (din_first),
    .tx_pop             (tx_pop),
    .tx_pop_hit         (head_hit),
    .tx_pop_slot        (head_first),
    .flush              (flush),
    .flush_hit          (flush_hit),
    .flush_stream       (flush_stream),
    .release_valid      (slot_release_valid),
    .release_slot       (slot_release),
    .head_next          (head_next),
    .head_first         (head_first),
    .first_slot         (first_slot),
    .staged             (staged),
    .staged_any         (staged_any),
    .slot_bytes         (slot_bytes)
  );

  // write primes
  logic [STREAMS-1:0]     prime_request;
  logic                   prime_any;
  logic [STREAMS-1:0]     prime_choice;
  logic [STREAM_BITS-1:0] prime_pick;
  logic                   prime_take;

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      prime_request[i] = write[i] & stream_active[i] & (pending[i] != '0) & ready_ok[i];
    end
  end

  stream_arbiter #(
    .WIDTH(STREAMS)
  ) u_prime_arbiter (
    .clk    (clk),
    .reset  (reset),
    .request(prime_request),
    .accept (~usb_in_reset & prime_ready),
    .any    (prime_any),
    .grant  (),
    .choice (prime_choice),
    .index  (prime_pick)
  );

  assign prime_valid = prime_any & ~usb_in_reset;
  assign prime_stream = tag_of(prime_pick);
  assign prime_take = prime_valid & prime_ready;

  // read credit frames
  logic [STREAMS-1:0] credit_request;
  logic [STREAMS-1:0] credit_choice;
  logic               credit_taken;

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      credit_request[i] = ~write[i] & stream_active[i] & (pending[i] != '0);
    end
  end

  stream_arbiter #(
    .WIDTH(STREAMS)
  ) u_credit_arbiter (
    .clk    (clk),
    .reset  (reset),
    .request(credit_request),
    .accept (credit_take),
    .any    (credit_valid),
    .grant  (),
    .choice (credit_choice),
    .index  (credit_stream)
  );

  always_comb begin
    prime_packets = '0;
    credit_count = '0;
    for (int i = 0; i < STREAMS; i++) begin
      prime_packets = prime_packets | (prime_choice[i] ? pending[i] : 5'd0);
      credit_count = credit_count | (credit_choice[i] ? pending[i] : 5'd0);
    end
  end

  assign credit_taken = credit_valid & credit_take;
  assign offer_hit = (prime_take ? prime_choice : '0) | (credit_taken ? credit_choice : '0);

  // abort frames
  logic [STREAMS-1:0] abort_frame_request;
  logic [STREAMS-1:0] abort_frame_choice;

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      abort_frame_request[i] = stream_aborting[i] & abort_frame_due[i];
    end
  end

  stream_arbiter #(
    .WIDTH      (STREAMS),
    .ROUND_ROBIN(1'b0)
  ) u_abort_arbiter (
    .clk    (clk),
    .reset  (reset),
    .request(abort_frame_request),
    .accept (abort_frame_take),
    .any    (abort_frame_valid),
    .grant  (),
    .choice (abort_frame_choice),
    .index  (abort_frame_stream)
  );

  assign abort_sent_hit = (abort_frame_valid & abort_frame_take) ? abort_frame_choice : '0;

  // IUs for the pipe unit
  logic                   iu_any;
  logic [STREAMS-1:0]     iu_choice;
  logic [STREAM_BITS-1:0] iu_pick;
  logic                   iu_take;
  logic                   iu_ready_kind;
  logic                   iu_write;
  logic [2:0]             iu_final_kind;
  logic [STREAM_BITS-1:0] iu_final_tag;

  stream_arbiter #(
    .WIDTH      (STREAMS),
    .ROUND_ROBIN(1'b0)
  ) u_iu_arbiter (
    .clk    (clk),
    .reset  (reset),
    .request(ready_wanted | final_wanted),
    .accept (~usb_in_reset & iu_ready),
    .any    (iu_any),
    .grant  (),
    .choice (iu_choice),
    .index  (iu_pick)
  );

  always_comb begin
    iu_ready_kind = 1'b0;
    iu_write = 1'b0;
    iu_final_kind = '0;
    iu_final_tag = '0;
    for (int i = 0; i < STREAMS; i++) begin
      iu_ready_kind = iu_ready_kind | (iu_choice[i] & ready_wanted[i]);
      iu_write = iu_write | (iu_choice[i] & write[i]);
      iu_final_kind = iu_final_kind | (iu_choice[i] ? final_kind[i] : 3'd0);
      iu_final_tag = iu_final_tag | (iu_choice[i] ? final_tag[i] : STREAM_BITS'(0));
    end
  end

  assign iu_valid = iu_any & ~usb_in_reset;
  assign iu_stream = iu_pick;
  assign iu_kind = iu_ready_kind ? (iu_write ? KIND_WRITE_READY : KIND_READ_READY) : iu_final_kind;
  assign iu_tag = (~iu_ready_kind & (iu_final_kind == KIND_RESPONSE)) ? tag_of(iu_final_tag) : tag_of(iu_pick);
  assign iu_take = iu_valid & iu_ready;
  assign ready_handed_hit = (iu_take & iu_ready_kind) ? iu_choice : '0;
  assign final_handed_hit = (iu_take & ~iu_ready_kind) ? iu_choice : '0;
  assign final_done_hit = decode(iu_done_valid & iu_done_final, iu_done_stream);

  // ready IUs wait in the status crossing's order until each reaches its head. An IU that
  // entered an empty crossing reaches its head in the cycle that it is reported, so it
  // passes the queue.
  logic                   ready_iu_done;
  logic                   ready_wait_empty;
  logic                   ready_wait_full;
  logic [STREAM_BITS-1:0] ready_wait_stream;
  logic                   ready_head_valid;
  logic [STREAM_BITS-1:0] ready_head_stream;

  assign ready_iu_done = iu_done_valid & ~iu_done_final;

  core_fifo #(
    .WIDTH(STREAM_BITS),
    .DEPTH(4)
  ) u_ready_wait (
    .clk      (clk),
    .reset    (reset),
    .flush    (usb_in_reset),
    .push     (ready_iu_done & ~(ready_wait_empty & sts_ready_iu_head)),
    .push_data(iu_done_stream),
    .pop      (sts_ready_iu_head),
    .pop_data (ready_wait_stream),
    .empty    (ready_wait_empty),
    .full     (ready_wait_full)
  );

  assign ready_head_valid = sts_ready_iu_head & (~ready_wait_empty | ready_iu_done);
  assign ready_head_stream = ready_wait_empty ? iu_done_stream : ready_wait_stream;

  logic [READY_DELAY-1:0] ready_delay_valid;
  logic [STREAM_BITS-1:0] ready_delay_stream [READY_DELAY];

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_delay_valid <= '0;
    end else begin
      ready_delay_valid <= {ready_delay_valid[READY_DELAY-2:0], ready_head_valid};
    end
    ready_delay_stream[0] <= ready_head_stream;
    for (int i = 1; i < READY_DELAY; i++) begin
      ready_delay_stream[i] <= ready_delay_stream[i-1];
    end
  end

  assign ready_done_hit = decode(ready_delay_valid[READY_DELAY-1], ready_delay_stream[READY_DELAY-1]);

  // checks
  retire_room: assert property (@(posedge clk) disable iff (reset) ~(din_state == DIN_PUSH) | ~retire_full);
  retire_known: assert property (@(posedge clk) disable iff (reset | usb_in_reset) (din_seen == din_done_count) | ~retire_empty);
  logic [5:0] single_sum;

  always_comb begin
    single_sum = '0;
    for (int i = 0; i < STREAMS; i++) begin
      single_sum = single_sum + 6'(single_count[i]);
    end
  end

  logic [4:0] head_first_check;

  always_comb begin
    head_first_check = '0;
    for (int i = 0; i < STREAMS; i++) begin
      head_first_check = head_first_check | (head_hit[i] ? first_slot[i] : 5'd0);
    end
  end

  head_first_exact: assert property (@(posedge clk) disable iff (reset) head_first == head_first_check);
  release_total_exact: assert property (@(posedge clk) disable iff (reset) (early_total + 6'(late_count)) == (6'(bulk_q) + single_sum));
  event_hit_stream: assert property (@(posedge clk) disable iff (reset)
    ~(rx_arrival_valid | request_valid | rx_drop_valid) | $onehot(rx_event_hit));
  arrival_hit_stream: assert property (@(posedge clk) disable iff (reset) ~rx_arrival_valid | (rx_event_hit == decode(1'b1, rx_arrival_stream)));
  one_pop: assert property (@(posedge clk) disable iff (reset) ~(din_pop & tx_pop));
  ready_head_known: assert property (@(posedge clk) disable iff (reset | usb_in_reset) ~sts_ready_iu_head | ready_head_valid);
  ready_wait_room: assert property (@(posedge clk) disable iff (reset | usb_in_reset) ~ready_iu_done | ~ready_wait_full);
  abort_from_pipe: assert property (@(posedge clk) disable iff (reset) ~abort_valid | ~command_valid);

endmodule
