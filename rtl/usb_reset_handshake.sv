module usb_reset_handshake (
  input  logic clk_usb,
  input  logic usb_reset,
  input  logic clk_core,
  input  logic core_reset,

  input  logic usb_closed,
  output logic usb_down,
  output logic usb_run,
  output logic usb_closing,
  output logic usb_flush,

  output logic core_run,
  output logic core_flush,
  output logic usb_in_reset
);

  typedef enum logic [1:0] {
    USB_RUN,
    USB_CLOSE,
    USB_ACKNOWLEDGE,
    USB_WAKE
  } usb_state_t;

  typedef enum logic [1:0] {
    CORE_RUN,
    CORE_REQUEST,
    CORE_FLUSH,
    CORE_RELEASE
  } core_state_t;

  usb_state_t  usb_state;
  usb_state_t  usb_state_next;
  core_state_t core_state;
  core_state_t core_state_next;
  logic        core_running;

  logic [2:0] usb_reset_delay;
  logic       request;
  logic       request_seen;
  logic       acknowledge;
  logic       acknowledge_seen;
  logic       request_again;

  // usb reset
  // the usb-side pointers are cleared three cycles into the usb reset, once the core side has
  // seen usb_in_reset and stopped using them, so the core never samples the jump
  always_ff @(posedge clk_usb) begin
    usb_reset_delay <= {usb_reset_delay[1:0], usb_reset};
  end

  assign usb_down = usb_reset || usb_reset_delay != 3'b000;

  synchronizer u_usb_reset_sync (
    .clk     (clk_core),
    .data_in (usb_reset_delay[0]),
    .data_out(usb_in_reset)
  );

  // usb side of the core reset
  synchronizer u_request_sync (
    .clk     (clk_usb),
    .data_in (request),
    .data_out(request_seen)
  );

  always_comb begin
    usb_state_next = usb_state;
    case (usb_state)
      USB_RUN: begin
        if (request_seen) begin
          usb_state_next = USB_CLOSE;
        end
      end
      USB_CLOSE: begin
        if (usb_closed) begin
          usb_state_next = USB_ACKNOWLEDGE;
        end
      end
      USB_ACKNOWLEDGE: begin
        if (!request_seen) begin
          usb_state_next = USB_WAKE;
        end
      end
      default: begin
        usb_state_next = USB_RUN;
      end
    endcase
  end

  // acknowledge follows the state by a cycle, so it rises on the edge that clears the pointers
  always_ff @(posedge clk_usb) begin
    if (usb_down) begin
      usb_state <= USB_RUN;
      acknowledge <= 1'b0;
    end else begin
      usb_state <= usb_state_next;
      acknowledge <= usb_state == USB_ACKNOWLEDGE || usb_state == USB_WAKE;
    end
  end

  assign usb_run = usb_state == USB_RUN && !usb_down;
  assign usb_closing = usb_state == USB_CLOSE && !usb_down;
  assign usb_flush = usb_reset_delay[2] || usb_state == USB_ACKNOWLEDGE || usb_state == USB_WAKE;

  // core side
  synchronizer u_acknowledge_sync (
    .clk     (clk_core),
    .data_in (acknowledge),
    .data_out(acknowledge_seen)
  );

  always_comb begin
    core_state_next = core_state;
    case (core_state)
      CORE_RUN: begin
        if (core_reset) begin
          core_state_next = CORE_REQUEST;
        end
      end
      CORE_REQUEST: begin
        if (acknowledge_seen) begin
          core_state_next = CORE_FLUSH;
        end
      end
      CORE_FLUSH: begin
        if (!core_reset) begin
          core_state_next = CORE_RELEASE;
        end
      end
      default: begin
        if (!acknowledge_seen) begin
          if (core_reset || request_again) begin
            core_state_next = CORE_REQUEST;
          end else begin
            core_state_next = CORE_RUN;
          end
        end
      end
    endcase
  end

  // a core reset that arrives while the last acknowledge is still high is requested again once
  // acknowledge has fallen, to avoid taking a stale acknowledge
  always_ff @(posedge clk_core) begin
    if (usb_in_reset) begin
      if (core_reset) begin
        core_state <= CORE_REQUEST;
      end else begin
        core_state <= CORE_RUN;
      end
      request <= core_reset;
      request_again <= 1'b0;
      core_running <= !core_reset;
    end else begin
      core_state <= core_state_next;
      request <= core_state_next == CORE_REQUEST || core_state_next == CORE_FLUSH;
      request_again <= core_state == CORE_RELEASE && acknowledge_seen && (request_again || core_reset);
      core_running <= core_state_next == CORE_RUN;
    end
  end

  // the resets stay outside the flop, because the crossing must refuse transfers from the first
  // cycle of either reset and a flop would take them a cycle late
  assign core_run = core_running && !core_reset && !usb_in_reset;
  assign core_flush = core_state == CORE_FLUSH || core_state == CORE_RELEASE || usb_in_reset;

endmodule
