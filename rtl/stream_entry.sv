module stream_entry #(
  parameter int STREAM_BITS = 5
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,

  input  logic                   new_command,
  input  logic                   new_write,
  input  logic [7:0]             new_sequence,
  input  logic                   command_sent,
  input  logic                   command_busy,
  input  logic                   status_end,
  input  logic                   abort_request,
  input  logic [STREAM_BITS-1:0] abort_tag,
  input  logic                   abort_sent,
  input  logic                   abort_answer,
  input  logic                   link_down,
  input  logic                   host_reset,

  input  logic                   request_valid,
  input  logic [7:0]             request_count,
  input  logic                   request_last,
  input  logic [9:0]             request_need,
  input  logic [9:0]             grant_need,

  input  logic                   grant_valid,
  input  logic [4:0]             grant_count,
  input  logic                   offer_taken,
  input  logic                   arrival,
  input  logic                   append,
  input  logic                   release_select,
  input  logic                   held_zero,

  input  logic                   din_push,
  input  logic                   din_retire,

  input  logic                   ready_handed,
  input  logic                   ready_done,
  input  logic                   final_handed,
  input  logic                   final_done,

  output logic [2:0]             state,
  output logic                   write,
  output logic [7:0]             sequence_number,
  output logic                   in_order,
  output logic [9:0]             need,
  output logic [4:0]             need_limit_next,
  output logic                   grantable_next,
  output logic [4:0]             pending,
  output logic [4:0]             outstanding,
  output logic                   silent,
  output logic                   answer_wait,
  output logic                   abortable,
  output logic                   abort_frame_due,
  output logic                   release_due,
  output logic                   flush_staged,
  output logic                   return_outstanding,
  output logic                   ready_wanted,
  output logic                   ready_ok,
  output logic                   final_wanted,
  output logic [2:0]             final_kind,
  output logic [STREAM_BITS-1:0] final_tag
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] QUEUED = 3'd1;
  localparam logic [2:0] ACTIVE = 3'd2;
  localparam logic [2:0] ENDING = 3'd3;
  localparam logic [2:0] ABORT = 3'd4;

  localparam logic [1:0] READY_NONE = 2'd0;
  localparam logic [1:0] READY_WANT = 2'd1;
  localparam logic [1:0] READY_HANDED = 2'd2;
  localparam logic [1:0] READY_DONE = 2'd3;

  // kinds as the pipe unit numbers them
  localparam logic [2:0] KIND_RESPONSE = 3'd0;
  localparam logic [2:0] KIND_SENSE = 3'd3;
  localparam logic [2:0] KIND_LINK_SENSE = 3'd4;

  logic                   link_sense;
  logic                   last_request;
  logic                   respond;
  logic [1:0]             ready_state;
  logic                   final_sent;
  logic [2:0]             din_count;
  logic [STREAM_BITS-1:0] tag;

  logic [2:0]             state_n;
  logic                   write_n;
  logic [7:0]             sequence_number_n;
  logic                   in_order_n;
  logic                   link_sense_n;
  logic                   last_request_n;
  logic                   silent_n;
  logic                   respond_n;
  logic                   answer_wait_n;
  logic                   abort_frame_due_n;
  logic                   release_due_n;
  logic [9:0]             need_n;
  logic [4:0]             pending_n;
  logic [4:0]             outstanding_n;
  logic [1:0]             ready_state_n;
  logic                   final_sent_n;
  logic [2:0]             din_count_n;
  logic [STREAM_BITS-1:0] tag_n;

  logic                   drained;
  logic                   final_ready;
  logic                   order_done;
  logic                   ready_cancel;
  logic [9:0]             need_sum;
  logic                   need_sum_zero;
  logic                   entry_clk;
  logic                   din_pending;

  // what a release pass returns
  assign flush_staged = write | (state == ABORT) | silent;
  assign return_outstanding = write ? silent : ((state == ENDING) | ((state == ABORT) & ~answer_wait));

  // end of the command
  assign din_pending = (din_count != '0);
  assign drained = held_zero & ~din_pending & ~release_due & (ready_state != READY_HANDED);
  assign final_ready = drained & ~final_sent & ((state == ENDING) | ((state == ABORT) & ~answer_wait & ~abort_frame_due));
  assign final_wanted = final_ready & ~silent & ((state == ENDING) | respond);
  assign final_kind = (state == ABORT) ? KIND_RESPONSE : (link_sense ? KIND_LINK_SENSE : KIND_SENSE);
  assign final_tag = tag;

  // an abort is taken until the Sense IU is handed on, and not while the command ends silently
  assign abortable = (state == QUEUED) | (state == ACTIVE) | ((state == ENDING) & ~final_sent & ~silent);

  assign ready_wanted = (ready_state == READY_WANT) & ~silent & ((state == ACTIVE) | (~write & (state == ENDING)));
  assign ready_ok = (ready_state == READY_DONE);
  assign ready_cancel = (ready_state == READY_WANT) & ~ready_wanted;

  // a write also leaves the order once the device has asked for its last packet and every one has gone
  assign order_done = in_order & last_request & held_zero;

  always_comb begin
    state_n = state;
    write_n = write;
    sequence_number_n = sequence_number;
    in_order_n = in_order & ~(order_done & need_sum_zero);
    link_sense_n = link_sense;
    last_request_n = last_request | ((state == ACTIVE) & request_valid & request_last);
    silent_n = silent;
    respond_n = respond;
    answer_wait_n = answer_wait;
    abort_frame_due_n = abort_frame_due;
    release_due_n = release_due & ~release_select;
    ready_state_n = ready_state;
    final_sent_n = final_sent | final_handed;
    tag_n = tag;

    // state changes
    case (state)
      IDLE: begin
        if (new_command) begin
          state_n = QUEUED;
          write_n = new_write;
          sequence_number_n = new_sequence;
          in_order_n = new_write;
          link_sense_n = 1'b0;
          last_request_n = 1'b0;
          silent_n = 1'b0;
          respond_n = 1'b0;
          answer_wait_n = 1'b0;
          abort_frame_due_n = 1'b0;
          release_due_n = 1'b0;
          final_sent_n = 1'b0;
        end
      end
      QUEUED: begin
        if ((host_reset | abort_request) & command_busy) begin
          // the command frame is already on its way, so the device must be told
          state_n = ABORT;
          in_order_n = 1'b0;
          silent_n = host_reset;
          respond_n = ~host_reset;
          tag_n = abort_tag;
          answer_wait_n = ~link_down;
          abort_frame_due_n = ~link_down;
          release_due_n = 1'b1;
        end else if (host_reset) begin
          state_n = IDLE;
        end else if (abort_request) begin
          state_n = ABORT;
          in_order_n = 1'b0;
          respond_n = 1'b1;
          tag_n = abort_tag;
        end else if (command_sent & link_down) begin
          // the frame was handed on before the link went down, so the command ends as a sent one
          state_n = ENDING;
          in_order_n = 1'b0;
          link_sense_n = 1'b1;
          release_due_n = 1'b1;
        end else if (command_sent) begin
          state_n = ACTIVE;
        end
      end
      ACTIVE: begin
        if (host_reset | abort_request) begin
          state_n = ABORT;
          in_order_n = 1'b0;
          silent_n = host_reset;
          respond_n = ~host_reset;
          tag_n = abort_tag;
          answer_wait_n = ~link_down;
          abort_frame_due_n = ~link_down;
          release_due_n = 1'b1;
        end else if (link_down | status_end) begin
          state_n = ENDING;
          in_order_n = 1'b0;
          link_sense_n = link_down & ~status_end;
          release_due_n = 1'b1;
        end
      end
      ENDING: begin
        if (host_reset & final_sent) begin
          state_n = IDLE;
        end else if (host_reset) begin
          silent_n = 1'b1;
          release_due_n = 1'b1;
        end else if (abort_request) begin
          // the device has ended the command, so no ABORT frame and no answer to wait for
          state_n = ABORT;
          respond_n = 1'b1;
          tag_n = abort_tag;
          release_due_n = 1'b1;
        end else if (final_done | (final_ready & silent)) begin
          state_n = IDLE;
        end
      end
      ABORT: begin
        if ((host_reset & final_sent) | final_done | (final_ready & (silent | ~respond))) begin
          state_n = IDLE;
        end
        if (host_reset) begin
          silent_n = 1'b1;
          respond_n = 1'b0;
          release_due_n = 1'b1;
        end
        if (link_down) begin
          answer_wait_n = 1'b0;
          abort_frame_due_n = 1'b0;
          release_due_n = 1'b1;
        end
        if (abort_sent) begin
          abort_frame_due_n = 1'b0;
        end
        if (abort_answer) begin
          answer_wait_n = 1'b0;
          release_due_n = 1'b1;
        end
      end
      default: begin
        state_n = IDLE;
      end
    endcase

    // read ready and write ready
    case (ready_state)
      READY_NONE: begin
        if ((write & grant_valid & (state == ACTIVE)) | (~write & append)) begin
          ready_state_n = READY_WANT;
        end
      end
      READY_WANT: begin
        if (ready_handed) begin
          ready_state_n = READY_HANDED;
        end else if (ready_cancel) begin
          ready_state_n = READY_NONE;
        end
      end
      READY_HANDED: begin
        if (host_reset) begin
          ready_state_n = READY_NONE;
        end else if (ready_done) begin
          ready_state_n = READY_DONE;
        end
      end
      default: begin
      end
    endcase

    if (state_n == IDLE) begin
      in_order_n = 1'b0;
      release_due_n = 1'b0;
      ready_state_n = READY_NONE;
      final_sent_n = 1'b0;
    end
  end

  // credit counters, with the wide need sums formed once in the scheduler
  assign need_sum = ((state == ACTIVE) & request_valid) ? request_need : (grant_valid ? grant_need : need);

  // active in the next cycle, taken from the two ways into ACTIVE rather than from state_n
  logic active_next;

  assign active_next = ((state == QUEUED) & command_sent & ~host_reset & ~abort_request & ~link_down)
                     | ((state == ACTIVE) & ~host_reset & ~abort_request & ~link_down & ~status_end);
  assign need_n = active_next ? need_sum : '0;

  // a zero sum is found from the entry's own need, which keeps the shared request sum off the
  // order flag; a grant never exceeds the need, so only a request of 0 can leave it at 0
  assign need_sum_zero = (grant_valid ? (need == 10'(grant_count)) : (need == '0))
                       & ~((state == ACTIVE) & request_valid & (request_count != '0));

  // the loop takes only min(need, 16), so it is formed in six bits beside a registered flag for
  // a need of 32 or more, which keeps the wide sum off the loop's input. Both outcomes of a
  // request are formed first and the request picks one. The loop ignores the value of a stream
  // that is not active in the next cycle.
  logic       need_high;
  logic [6:0] need_small;
  logic [6:0] need_small_request;
  logic [4:0] limit_plain;
  logic [4:0] limit_request;

  assign need_small = {2'd0, need[4:0]} - (grant_valid ? {2'd0, grant_count} : 7'd0);
  assign need_small_request = need_small + {3'd0, request_count[3:0]};
  assign limit_plain = (need_high | (need_small >= 7'd16)) ? 5'd16 : need_small[4:0];
  assign limit_request = (need_high | (request_count[7:4] != '0) | (need_small_request >= 7'd16)) ? 5'd16 : need_small_request[4:0];
  assign need_limit_next = ((state == ACTIVE) & request_valid) ? limit_request : limit_plain;

  always_ff @(posedge entry_clk) begin
    if (reset) begin
      need_high <= 1'b0;
    end else begin
      need_high <= (need_n[9:5] != '0);
    end
  end
  assign grantable_next = active_next;

  assign pending_n = ((release_select | offer_taken) ? 5'd0 : pending) + (grant_valid ? grant_count : 5'd0);
  assign outstanding_n = (release_select & return_outstanding) ? 5'd0 : (outstanding + (offer_taken ? pending : 5'd0) - (arrival ? 5'd1 : 5'd0));

  // packets pushed to the data-in crossing whose last beat has not yet been taken
  assign din_count_n = host_reset ? 3'd0 : (din_count + 3'(din_push) - 3'(din_retire));

  // the entry is clocked only in cycles with an event for it, or while its command is ending
  logic entry_enable;

  assign entry_enable = new_command | command_sent | status_end | abort_request | abort_sent | abort_answer
                      | link_down | host_reset | request_valid | grant_valid | offer_taken | arrival | append
                      | release_select | din_push | din_retire | ready_handed | ready_done | final_handed | final_done
                      | final_ready | order_done | ready_cancel;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (entry_enable),
    .reset      (reset),
    .test_enable(test_enable),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (reset) begin
      state <= IDLE;
      write <= 1'b0;
      sequence_number <= '0;
      in_order <= 1'b0;
      link_sense <= 1'b0;
      last_request <= 1'b0;
      silent <= 1'b0;
      respond <= 1'b0;
      answer_wait <= 1'b0;
      abort_frame_due <= 1'b0;
      release_due <= 1'b0;
      need <= '0;
      pending <= '0;
      outstanding <= '0;
      ready_state <= READY_NONE;
      final_sent <= 1'b0;
      din_count <= '0;
      tag <= '0;
    end else begin
      state <= state_n;
      write <= write_n;
      sequence_number <= sequence_number_n;
      in_order <= in_order_n;
      link_sense <= link_sense_n;
      last_request <= last_request_n;
      silent <= silent_n;
      respond <= respond_n;
      answer_wait <= answer_wait_n;
      abort_frame_due <= abort_frame_due_n;
      release_due <= release_due_n;
      need <= need_n;
      pending <= pending_n;
      outstanding <= outstanding_n;
      ready_state <= ready_state_n;
      final_sent <= final_sent_n;
      din_count <= din_count_n;
      tag <= tag_n;
    end
  end

  // every change of the entry must come with its clock
  logic entry_changes;

  assign entry_changes = {state_n, write_n, sequence_number_n, in_order_n, link_sense_n, last_request_n, silent_n, respond_n,
                          answer_wait_n, abort_frame_due_n, release_due_n, need_n, pending_n, outstanding_n,
                          ready_state_n, final_sent_n, din_count_n, tag_n}
                      != {state, write, sequence_number, in_order, link_sense, last_request, silent, respond,
                          answer_wait, abort_frame_due, release_due, need, pending, outstanding,
                          ready_state, final_sent, din_count, tag};

  enable_covers_change: assert property (@(posedge clk) disable iff (reset) ~entry_changes | entry_enable);
  no_release_with_grant: assert property (@(posedge clk) disable iff (reset) ~release_select | (~grant_valid & ~offer_taken));
  no_outstanding_underflow: assert property (@(posedge clk) disable iff (reset) ~arrival | (outstanding != '0) | offer_taken);
  need_flag: assert property (@(posedge clk) disable iff (reset) need_high == (need[9:5] != '0));
  need_limit_exact: assert property (@(posedge clk) disable iff (reset)
    (state_n != ACTIVE) | (need_limit_next == ((need_n > 10'd16) ? 5'd16 : need_n[4:0])));
  active_next_exact: assert property (@(posedge clk) disable iff (reset) active_next == (state_n == ACTIVE));
  grant_within_need: assert property (@(posedge clk) disable iff (reset) ~(grant_valid & (state == ACTIVE)) | (need >= 10'(grant_count)));
  need_zero_exact: assert property (@(posedge clk) disable iff (reset) ~in_order | (need_sum_zero == (need_sum == '0)));
  no_din_overflow: assert property (@(posedge clk) disable iff (reset) ~din_push | (din_count != 3'd7));

endmodule
