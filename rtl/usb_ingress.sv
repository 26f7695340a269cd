module usb_ingress (
  input  logic         clk_usb,
  input  logic         usb_reset,
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         test_enable,

  input  logic         usb_cmd_valid,
  output logic         usb_cmd_ready,
  input  logic [127:0] usb_cmd_data,
  input  logic [15:0]  usb_cmd_stream,
  input  logic         usb_cmd_last,
  input  logic [3:0]   usb_cmd_bytes,

  input  logic         usb_dout_valid,
  output logic         usb_dout_ready,
  input  logic [127:0] usb_dout_data,
  input  logic [15:0]  usb_dout_stream,
  input  logic         usb_dout_last,
  input  logic [3:0]   usb_dout_bytes,

  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [127:0] cmd_data,
  output logic         cmd_last,
  output logic [3:0]   cmd_bytes,

  output logic         dout_desc_valid,
  input  logic         dout_desc_ready,
  output logic [15:0]  dout_desc_stream,
  output logic [10:0]  dout_desc_bytes,
  input  logic         dout_read_enable,
  output logic [127:0] dout_read_data,

  output logic         usb_in_reset
);

  logic usb_down;
  logic usb_run;
  logic usb_closing;
  logic usb_flush;
  logic usb_closed;
  logic usb_idle;
  logic core_run;
  logic core_flush;

  logic cmd_write_ready;
  logic cmd_accept;
  logic cmd_push;
  logic cmd_in_unit;
  logic cmd_head_valid;

  logic         dout_accept;
  logic         dout_write;
  logic         dout_room;
  logic         dout_in_packet;
  logic [5:0]   dout_beats;
  logic [6:0]   dout_write_pointer;
  logic [6:0]   dout_write_pointer_next;
  logic [6:0]   dout_read_pointer;
  logic [6:0]   dout_read_pointer_next;
  logic [6:0]   dout_read_gray;
  logic [6:0]   dout_read_gray_seen;
  logic [6:0]   dout_read_pointer_seen;
  logic [6:0]   dout_words_next;
  logic         dout_read;

  logic         desc_pending;
  logic [15:0]  desc_stream;
  logic [10:0]  desc_bytes;
  logic [4:0]   desc_last_bytes;
  logic [2:0]   desc_used;
  logic [2:0]   desc_claimed;
  logic         desc_head_valid;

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
    .usb_in_reset(usb_in_reset)
  );

  assign usb_idle = usb_down || usb_flush;
  assign usb_closed = !cmd_in_unit && !dout_in_packet;

  // command pipe
  // an IU open at a core reset is taken and dropped up to its last beat
  assign usb_cmd_ready = usb_run ? cmd_write_ready : usb_closing && cmd_in_unit;
  assign cmd_accept = usb_cmd_valid && usb_cmd_ready;
  assign cmd_push = cmd_accept && usb_run;

  always_ff @(posedge clk_usb) begin
    if (usb_idle) begin
      cmd_in_unit <= 1'b0;
    end else if (cmd_accept) begin
      cmd_in_unit <= !usb_cmd_last;
    end
  end

  async_fifo_flop #(
    .WIDTH(133)
  ) u_cmd_fifo (
    .write_clk   (clk_usb),
    .write_reset (usb_flush),
    .write_enable(cmd_push),
    .write_data  ({usb_cmd_data, usb_cmd_last, usb_cmd_bytes}),
    .write_ready (cmd_write_ready),
    .write_used  (),
    .read_clk    (clk_core),
    .read_reset  (core_flush),
    .read_enable (cmd_ready && core_run),
    .read_valid  (cmd_head_valid),
    .read_data   ({cmd_data, cmd_last, cmd_bytes}),
    .test_enable (test_enable)
  );

  assign cmd_valid = cmd_head_valid && core_run;

  // data-out words
  assign usb_dout_ready = usb_run ? dout_room : usb_closing && dout_in_packet;
  assign dout_accept = usb_dout_valid && usb_dout_ready;
  assign dout_write = dout_accept && usb_run;
  assign dout_write_pointer_next = dout_write_pointer + {6'd0, dout_write};

  gray_sync #(
    .WIDTH(7)
  ) u_dout_read_sync (
    .clk     (clk_usb),
    .gray_in (dout_read_gray),
    .gray_out(dout_read_gray_seen)
  );

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      dout_read_pointer_seen[i] = ^(dout_read_gray_seen >> i);
    end
  end

  // ready is registered, so room is judged for the cycle after this one
  assign dout_words_next = dout_write_pointer_next - dout_read_pointer_seen;
  assign desc_claimed = desc_used + {2'd0, desc_pending} + {2'd0, dout_write && usb_dout_last};

  always_ff @(posedge clk_usb) begin
    if (usb_flush) begin
      dout_write_pointer <= '0;
    end else begin
      dout_write_pointer <= dout_write_pointer_next;
    end
  end

  always_ff @(posedge clk_usb) begin
    if (usb_idle) begin
      dout_room <= 1'b0;
      dout_in_packet <= 1'b0;
      dout_beats <= '0;
      desc_pending <= 1'b0;
    end else begin
      dout_room <= !dout_words_next[6] && desc_claimed <= 3'd3;
      if (dout_accept) begin
        dout_in_packet <= !usb_dout_last;
      end
      if (dout_write) begin
        if (usb_dout_last) begin
          dout_beats <= '0;
        end else begin
          dout_beats <= dout_beats + 6'd1;
        end
      end
      desc_pending <= dout_write && usb_dout_last;
    end
  end

  regfile_2clk u_dout_low (
    .write_clk    (clk_usb),
    .write_enable (dout_write),
    .write_address(dout_write_pointer[5:0]),
    .write_data   (usb_dout_data[63:0]),
    .read_clk     (clk_core),
    .read_enable  (dout_read),
    .read_address (dout_read_pointer[5:0]),
    .read_data    (dout_read_data[63:0])
  );

  regfile_2clk u_dout_high (
    .write_clk    (clk_usb),
    .write_enable (dout_write),
    .write_address(dout_write_pointer[5:0]),
    .write_data   (usb_dout_data[127:64]),
    .read_clk     (clk_core),
    .read_enable  (dout_read),
    .read_address (dout_read_pointer[5:0]),
    .read_data    (dout_read_data[127:64])
  );

  // data-out descriptors
  // the word pointer does not cross, because the core reads only the words that a descriptor
  // announces. the descriptor is pushed the cycle after the packet's last word is written and
  // then needs two synchronizer stages, so every word is in the register file before the core sees it
  assign desc_last_bytes = usb_dout_bytes == 4'd0 ? 5'd16 : {1'b0, usb_dout_bytes};

  always_ff @(posedge clk_usb) begin
    if (dout_write && usb_dout_last) begin
      desc_stream <= usb_dout_stream;
      desc_bytes <= {1'b0, dout_beats, 4'd0} + {6'd0, desc_last_bytes};
    end
  end

  async_fifo_flop #(
    .WIDTH(27)
  ) u_desc_fifo (
    .write_clk   (clk_usb),
    .write_reset (usb_flush),
    .write_enable(desc_pending),
    .write_data  ({desc_stream, desc_bytes}),
    .write_ready (),
    .write_used  (desc_used),
    .read_clk    (clk_core),
    .read_reset  (core_flush),
    .read_enable (dout_desc_ready && core_run),
    .read_valid  (desc_head_valid),
    .read_data   ({dout_desc_stream, dout_desc_bytes}),
    .test_enable (test_enable)
  );

  assign dout_desc_valid = desc_head_valid && core_run;

  // core read pointer
  assign dout_read = dout_read_enable && core_run;
  assign dout_read_pointer_next = dout_read_pointer + 7'd1;

  always_ff @(posedge clk_core) begin
    if (core_flush) begin
      dout_read_pointer <= '0;
      dout_read_gray <= '0;
    end else if (dout_read) begin
      dout_read_pointer <= dout_read_pointer_next;
      dout_read_gray <= dout_read_pointer_next ^ (dout_read_pointer_next >> 1);
    end
  end

endmodule
