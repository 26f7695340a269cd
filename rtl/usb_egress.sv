module usb_egress (
  input  logic         clk_usb,
  input  logic         usb_reset,
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         test_enable,

  output logic         usb_sts_valid,
  input  logic         usb_sts_ready,
  output logic [127:0] usb_sts_data,
  output logic [15:0]  usb_sts_stream,
  output logic         usb_sts_last,
  output logic [3:0]   usb_sts_bytes,

  output logic         usb_din_valid,
  input  logic         usb_din_ready,
  output logic [127:0] usb_din_data,
  output logic [15:0]  usb_din_stream,
  output logic         usb_din_last,
  output logic [3:0]   usb_din_bytes,

  output logic         usb_prime_valid,
  input  logic         usb_prime_ready,
  output logic [15:0]  usb_prime_stream,
  output logic         usb_prime_dir,
  output logic [4:0]   usb_prime_packets,

  input  logic         sts_valid,
  output logic         sts_ready,
  input  logic [127:0] sts_data,
  input  logic [15:0]  sts_stream,
  input  logic         sts_last,
  input  logic [3:0]   sts_bytes,
  output logic         sts_ready_iu_head,

  input  logic         prime_valid,
  output logic         prime_ready,
  input  logic [15:0]  prime_stream,
  input  logic [4:0]   prime_packets,

  output logic         din_room,
  input  logic         din_write_enable,
  input  logic [127:0] din_write_data,
  input  logic         din_desc_push,
  input  logic [15:0]  din_desc_stream,
  input  logic [10:0]  din_desc_bytes,
  output logic [7:0]   din_done_count
);

  typedef enum logic [1:0] {
    DIN_IDLE,
    DIN_PRIME,
    DIN_SEND
  } din_phase_t;

  logic usb_down;
  logic usb_run;
  logic usb_closing;
  logic usb_flush;
  logic usb_closed;
  logic usb_idle;
  logic core_run;
  logic core_flush;

  logic         sts_write_ready;
  logic         sts_head_valid;
  logic [127:0] sts_head_data;
  logic [15:0]  sts_head_stream;
  logic         sts_head_last;
  logic [3:0]   sts_head_bytes;
  logic         sts_offer;
  logic         sts_accept;
  logic         sts_held;
  logic         sts_close;
  logic         sts_in_unit;
  logic         sts_in_unit_next;
  logic [15:0]  sts_unit_stream;
  logic         sts_push;
  logic         sts_ready_iu;
  logic [2:0]   sts_used;
  logic [2:0]   sts_write_count;
  logic [2:0]   sts_read_seen;
  logic [3:0]   sts_ready_mark;
  logic         sts_ready_reached;

  logic         prime_write_ready;
  logic         prime_head_valid;
  logic [15:0]  prime_head_stream;
  logic [4:0]   prime_head_packets;
  logic         prime_accept;
  logic         prime_free;
  logic         prime_write_request;
  logic         prime_pick_din;
  logic         prime_pick_write;
  logic         prime_last_din;
  logic         prime_offered;

  din_phase_t   din_phase;
  logic         din_request;
  logic         din_accept;
  logic         din_read;
  logic         din_close;
  logic         din_beat_valid;
  logic [6:0]   din_words_left;
  logic [6:0]   din_words;
  logic [6:0]   din_read_pointer;
  logic [6:0]   din_read_pointer_next;
  logic [6:0]   din_read_gray;
  logic [6:0]   din_read_gray_seen;
  logic [6:0]   din_write_pointer;
  logic [6:0]   din_write_pointer_next;
  logic [6:0]   din_write_gray_next;
  logic         din_room_ahead;
  logic         din_write;
  logic         din_desc_valid;
  logic [15:0]  din_desc_head_stream;
  logic [10:0]  din_desc_head_bytes;
  logic [7:0]   done_count;
  logic [7:0]   done_count_next;
  logic [7:0]   done_gray;
  logic [7:0]   done_gray_seen;
  logic [7:0]   done_count_seen;

  // reset handshake
  usb_reset_handshake u_handshake (
    .clk_usb     (clk_usb),
    .usb_reset   (usb_reset),
    .clk_core    (clk_core),
    .core_reset  (core_reset),
    .usb_closed  (usb_closed),
    .usb_down    (usb_down),
    .usb_run     (usb_run),
    .usb_closing (usb_closing),
    .usb_flush   (usb_flush),
    .core_run    (core_run),
    .core_flush  (core_flush),
    .usb_in_reset()
  );

  assign usb_idle = usb_down || usb_flush;
  assign usb_closed = !sts_in_unit && !sts_held && !sts_close && !prime_offered
                    && din_phase == DIN_IDLE && !din_beat_valid;

  // status pipe
  async_fifo_flop #(
    .WIDTH(149)
  ) u_sts_fifo (
    .write_clk   (clk_core),
    .write_reset (core_flush),
    .write_enable(sts_push),
    .write_data  ({sts_data, sts_stream, sts_last, sts_bytes}),
    .write_ready (sts_write_ready),
    .write_used  (sts_used),
    .read_clk    (clk_usb),
    .read_reset  (usb_flush),
    .read_enable (sts_accept && !sts_close),
    .read_valid  (sts_head_valid),
    .read_data   ({sts_head_data, sts_head_stream, sts_head_last, sts_head_bytes}),
    .test_enable (test_enable)
  );

  assign sts_ready = sts_write_ready && core_run;
  assign sts_push = sts_valid && sts_ready;

  // Read Ready and Write Ready IUs at the head of the status FIFO, as the core sees it. The
  // core sees the head only after the USB side has taken every beat ahead, so a prime sent
  // after this event finds its IU offered on usb_sts_ however long the controller stalls.
  assign sts_ready_iu = sts_last && sts_bytes == 4'd4 && (sts_data[7:0] == 8'h06 || sts_data[7:0] == 8'h07);
  assign sts_read_seen = sts_write_count - sts_used;
  assign sts_ready_reached = sts_used != 3'd0 && sts_ready_mark[sts_read_seen[1:0]];
  assign sts_ready_iu_head = sts_ready_reached;

  // the count follows the FIFO's own write pointer, so it is cleared only with the FIFO
  always_ff @(posedge clk_core) begin
    if (core_flush) begin
      sts_write_count <= '0;
    end else begin
      sts_write_count <= sts_write_count + {2'b00, sts_push};
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_flush || core_reset) begin
      sts_ready_mark <= '0;
    end else begin
      if (sts_ready_reached) begin
        sts_ready_mark[sts_read_seen[1:0]] <= 1'b0;
      end
      if (sts_push) begin
        sts_ready_mark[sts_write_count[1:0]] <= sts_ready_iu;
      end
    end
  end

  // a beat on offer at a core reset stays until it is taken, and a closing beat follows if the
  // IU is still open. the closing beat carries the FIFO head as data, which is stable because
  // the core side stopped writing before it raised the request
  assign sts_offer = sts_head_valid && (usb_run || sts_held);
  assign usb_sts_valid = !usb_down && (sts_offer || sts_close);
  assign usb_sts_data = sts_head_data;
  assign usb_sts_stream = sts_close ? sts_unit_stream : sts_head_stream;
  assign usb_sts_last = sts_close || sts_head_last;
  assign usb_sts_bytes = sts_close ? 4'd0 : sts_head_bytes;
  assign sts_accept = usb_sts_valid && usb_sts_ready;
  assign sts_in_unit_next = sts_accept ? !usb_sts_last : sts_in_unit;

  always_ff @(posedge clk_usb) begin
    if (usb_idle) begin
      sts_held <= 1'b0;
      sts_close <= 1'b0;
      sts_in_unit <= 1'b0;
    end else begin
      sts_held <= sts_offer && !usb_sts_ready;
      sts_in_unit <= sts_in_unit_next;
      if (sts_close) begin
        sts_close <= !usb_sts_ready;
      end else begin
        sts_close <= usb_closing && sts_in_unit_next && !(sts_offer && !usb_sts_ready);
      end
    end
  end

  always_ff @(posedge clk_usb) begin
    if (sts_accept && !usb_sts_last) begin
      sts_unit_stream <= usb_sts_stream;
    end
  end

  // write primes
  async_fifo_flop #(
    .WIDTH(21)
  ) u_prime_fifo (
    .write_clk   (clk_core),
    .write_reset (core_flush),
    .write_enable(prime_valid && prime_ready),
    .write_data  ({prime_stream, prime_packets}),
    .write_ready (prime_write_ready),
    .write_used  (),
    .read_clk    (clk_usb),
    .read_reset  (usb_flush),
    .read_enable (prime_pick_write),
    .read_valid  (prime_head_valid),
    .read_data   ({prime_head_stream, prime_head_packets}),
    .test_enable (test_enable)
  );

  assign prime_ready = prime_write_ready && core_run;

  // prime channel, round robin between write primes and data-in primes
  assign din_request = usb_run && din_phase == DIN_IDLE && din_desc_valid;
  assign usb_prime_valid = prime_offered && !usb_down;
  assign prime_accept = usb_prime_valid && usb_prime_ready;
  assign prime_free = !prime_offered || prime_accept;
  assign prime_write_request = usb_run && prime_head_valid;
  assign prime_pick_din = prime_free && din_request && !(prime_write_request && prime_last_din);
  assign prime_pick_write = prime_free && prime_write_request && !prime_pick_din;

  always_ff @(posedge clk_usb) begin
    if (usb_idle) begin
      prime_offered <= 1'b0;
      prime_last_din <= 1'b0;
    end else begin
      prime_offered <= (prime_offered && !prime_accept) || prime_pick_din || prime_pick_write;
      if (prime_pick_din || prime_pick_write) begin
        prime_last_din <= prime_pick_din;
      end
    end
  end

  // the prime fields are reset, so that no output is unknown while the valid is low
  always_ff @(posedge clk_usb) begin
    if (usb_down) begin
      usb_prime_stream <= '0;
      usb_prime_dir <= 1'b0;
      usb_prime_packets <= '0;
    end else if (prime_pick_din) begin
      usb_prime_stream <= din_desc_head_stream;
      usb_prime_dir <= 1'b1;
      usb_prime_packets <= 5'd1;
    end else if (prime_pick_write) begin
      usb_prime_stream <= prime_head_stream;
      usb_prime_dir <= 1'b0;
      usb_prime_packets <= prime_head_packets;
    end
  end

  // data-in descriptors
  async_fifo_flop #(
    .WIDTH(27)
  ) u_din_desc_fifo (
    .write_clk   (clk_core),
    .write_reset (core_flush),
    .write_enable(din_desc_push && core_run),
    .write_data  ({din_desc_stream, din_desc_bytes}),
    .write_ready (),
    .write_used  (),
    .read_clk    (clk_usb),
    .read_reset  (usb_flush),
    .read_enable (din_accept && usb_din_last),
    .read_valid  (din_desc_valid),
    .read_data   ({din_desc_head_stream, din_desc_head_bytes}),
    .test_enable (test_enable)
  );

  // data-in packet
  // the beat on offer is the register file's output, which holds while read_enable is low.
  // a packet open at a core reset is closed by a beat with last set and no read
  assign din_words = din_desc_head_bytes[10:4] + {6'd0, din_desc_head_bytes[3:0] != 4'd0};
  assign usb_din_valid = din_beat_valid && !usb_down;
  assign din_accept = usb_din_valid && usb_din_ready;
  assign din_read = usb_run && din_phase == DIN_SEND && din_words_left != 7'd0
                  && (!din_beat_valid || din_accept);
  assign din_close = usb_closing && din_phase == DIN_SEND
                   && (!din_beat_valid || (din_accept && !usb_din_last));

  always_ff @(posedge clk_usb) begin
    if (usb_idle) begin
      din_phase <= DIN_IDLE;
      din_beat_valid <= 1'b0;
      din_words_left <= '0;
    end else begin
      case (din_phase)
        DIN_IDLE: begin
          if (prime_pick_din) begin
            din_phase <= DIN_PRIME;
          end
        end
        DIN_PRIME: begin
          if (prime_accept) begin
            din_phase <= DIN_SEND;
            din_words_left <= din_words;
          end
        end
        default: begin
          if (din_accept && usb_din_last) begin
            din_phase <= DIN_IDLE;
          end
          if (din_read) begin
            din_words_left <= din_words_left - 7'd1;
          end
        end
      endcase
      din_beat_valid <= din_read || din_close || (din_beat_valid && !din_accept);
    end
  end

  always_ff @(posedge clk_usb) begin
    if (din_phase == DIN_PRIME) begin
      usb_din_stream <= din_desc_head_stream;
    end
    if (usb_down) begin
      usb_din_last <= 1'b0;
    end else if (din_read) begin
      usb_din_last <= din_words_left == 7'd1;
      if (din_words_left == 7'd1) begin
        usb_din_bytes <= din_desc_head_bytes[3:0];
      end else begin
        usb_din_bytes <= 4'd0;
      end
    end else if (din_close) begin
      usb_din_last <= 1'b1;
      usb_din_bytes <= 4'd0;
    end
  end

  assign din_read_pointer_next = din_read_pointer + {6'd0, din_read};

  always_ff @(posedge clk_usb) begin
    if (usb_flush) begin
      din_read_pointer <= '0;
      din_read_gray <= '0;
    end else begin
      din_read_pointer <= din_read_pointer_next;
      din_read_gray <= din_read_pointer_next ^ (din_read_pointer_next >> 1);
    end
  end

  regfile_2clk u_din_low (
    .write_clk    (clk_core),
    .write_enable (din_write),
    .write_address(din_write_pointer[5:0]),
    .write_data   (din_write_data[63:0]),
    .read_clk     (clk_usb),
    .read_enable  (din_read),
    .read_address (din_read_pointer[5:0]),
    .read_data    (usb_din_data[63:0])
  );

  regfile_2clk u_din_high (
    .write_clk    (clk_core),
    .write_enable (din_write),
    .write_address(din_write_pointer[5:0]),
    .write_data   (din_write_data[127:64]),
    .read_clk     (clk_usb),
    .read_enable  (din_read),
    .read_address (din_read_pointer[5:0]),
    .read_data    (usb_din_data[127:64])
  );

  // core write pointer and room
  // the write pointer does not cross, because the usb side starts a packet on its descriptor,
  // which the core pushes after the packet's last word
  assign din_write = din_write_enable && core_run;
  assign din_write_pointer_next = din_write_pointer + {6'd0, din_write};
  assign din_write_gray_next = din_write_pointer_next ^ (din_write_pointer_next >> 1);

  gray_sync #(
    .WIDTH(7)
  ) u_din_read_sync (
    .clk     (clk_core),
    .gray_in (din_read_gray),
    .gray_out(din_read_gray_seen)
  );

  always_ff @(posedge clk_core) begin
    if (core_flush) begin
      din_write_pointer <= '0;
      din_room_ahead <= 1'b0;
    end else begin
      din_write_pointer <= din_write_pointer_next;
      din_room_ahead <= din_write_gray_next == din_read_gray_seen;
    end
  end

  assign din_room = din_room_ahead && core_run;

  // packets done
  assign done_count_next = done_count + 8'd1;

  always_ff @(posedge clk_usb) begin
    if (usb_flush) begin
      done_count <= '0;
      done_gray <= '0;
    end else if (din_accept && usb_din_last) begin
      done_count <= done_count_next;
      done_gray <= done_count_next ^ (done_count_next >> 1);
    end
  end

  gray_sync #(
    .WIDTH(8)
  ) u_done_sync (
    .clk     (clk_core),
    .gray_in (done_gray),
    .gray_out(done_gray_seen)
  );

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      done_count_seen[i] = ^(done_gray_seen >> i);
    end
  end

  // the count is held at zero until the core side runs again, because the usb side still counts
  // the packet that it closes at a core reset and clears its counter only after that
  always_ff @(posedge clk_core) begin
    if (!core_run) begin
      din_done_count <= '0;
    end else begin
      din_done_count <= done_count_seen;
    end
  end

endmodule
