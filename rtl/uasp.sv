module uasp #(
  parameter int STREAMS = uasp_config::STREAMS
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_usb,
  input  logic         rst_usb_n,
  input  logic         clk_emu_rx,
  input  logic         rst_emu_rx_n,
  input  logic         clk_emu_tx,
  input  logic         rst_emu_tx_n,
  input  logic         clk_apb,
  input  logic         rst_apb_n,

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

  input  logic [63:0]  emu_rx_data,
  input  logic         emu_rx_frame,

  output logic [63:0]  emu_tx_data,
  output logic         emu_tx_frame,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  input  logic         scan_enable,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int STREAM_BITS = $clog2(STREAMS);

  // resets, each synchronized in its own domain
  logic core_reset;
  logic usb_reset;
  logic emu_rx_reset;
  logic emu_tx_reset;
  logic apb_reset;

  reset_sync u_core_reset (
    .clk    (clk_core),
    .reset_n(rst_core_n),
    .reset  (core_reset)
  );

  reset_sync u_usb_reset (
    .clk    (clk_usb),
    .reset_n(rst_usb_n),
    .reset  (usb_reset)
  );

  reset_sync u_emu_rx_reset (
    .clk    (clk_emu_rx),
    .reset_n(rst_emu_rx_n),
    .reset  (emu_rx_reset)
  );

  reset_sync u_emu_tx_reset (
    .clk    (clk_emu_tx),
    .reset_n(rst_emu_tx_n),
    .reset  (emu_tx_reset)
  );

  reset_sync u_apb_reset (
    .clk    (clk_apb),
    .reset_n(rst_apb_n),
    .reset  (apb_reset)
  );

  // USB crossings
  logic         cmd_valid;
  logic         cmd_ready;
  logic [127:0] cmd_data;
  logic         cmd_last;
  logic [3:0]   cmd_bytes;
  logic         dout_desc_valid;
  logic         dout_desc_ready;
  logic [15:0]  dout_desc_stream;
  logic [10:0]  dout_desc_bytes;
  logic         dout_read_enable;
  logic [127:0] dout_read_data;
  logic         usb_in_reset;

  logic         sts_valid;
  logic         sts_ready;
  logic [127:0] sts_data;
  logic [15:0]  sts_stream;
  logic         sts_last;
  logic [3:0]   sts_bytes;
  logic         sts_ready_iu_head;
  logic         prime_valid;
  logic         prime_ready;
  logic [15:0]  prime_stream;
  logic [4:0]   prime_packets;
  logic         din_room;
  logic         din_write_enable;
  logic [127:0] din_write_data;
  logic         din_desc_push;
  logic [15:0]  din_desc_stream;
  logic [10:0]  din_desc_bytes;
  logic [7:0]   din_done_count;

  usb_ingress u_usb_ingress (
    .clk_usb         (clk_usb),
    .usb_reset       (usb_reset),
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .test_enable     (scan_enable),
    .usb_cmd_valid   (usb_cmd_valid),
    .usb_cmd_ready   (usb_cmd_ready),
    .usb_cmd_data    (usb_cmd_data),
    .usb_cmd_stream  (usb_cmd_stream),
    .usb_cmd_last    (usb_cmd_last),
    .usb_cmd_bytes   (usb_cmd_bytes),
    .usb_dout_valid  (usb_dout_valid),
    .usb_dout_ready  (usb_dout_ready),
    .usb_dout_data   (usb_dout_data),
    .usb_dout_stream (usb_dout_stream),
    .usb_dout_last   (usb_dout_last),
    .usb_dout_bytes  (usb_dout_bytes),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data),
    .cmd_last        (cmd_last),
    .cmd_bytes       (cmd_bytes),
    .dout_desc_valid (dout_desc_valid),
    .dout_desc_ready (dout_desc_ready),
    .dout_desc_stream(dout_desc_stream),
    .dout_desc_bytes (dout_desc_bytes),
    .dout_read_enable(dout_read_enable),
    .dout_read_data  (dout_read_data),
    .usb_in_reset    (usb_in_reset)
  );

  usb_egress u_usb_egress (
    .clk_usb          (clk_usb),
    .usb_reset        (usb_reset),
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .test_enable      (scan_enable),
    .usb_sts_valid    (usb_sts_valid),
    .usb_sts_ready    (usb_sts_ready),
    .usb_sts_data     (usb_sts_data),
    .usb_sts_stream   (usb_sts_stream),
    .usb_sts_last     (usb_sts_last),
    .usb_sts_bytes    (usb_sts_bytes),
    .usb_din_valid    (usb_din_valid),
    .usb_din_ready    (usb_din_ready),
    .usb_din_data     (usb_din_data),
    .usb_din_stream   (usb_din_stream),
    .usb_din_last     (usb_din_last),
    .usb_din_bytes    (usb_din_bytes),
    .usb_prime_valid  (usb_prime_valid),
    .usb_prime_ready  (usb_prime_ready),
    .usb_prime_stream (usb_prime_stream),
    .usb_prime_dir    (usb_prime_dir),
    .usb_prime_packets(usb_prime_packets),
    .sts_valid        (sts_valid),
    .sts_ready        (sts_ready),
    .sts_data         (sts_data),
    .sts_stream       (sts_stream),
    .sts_last         (sts_last),
    .sts_bytes        (sts_bytes),
    .sts_ready_iu_head(sts_ready_iu_head),
    .prime_valid      (prime_valid),
    .prime_ready      (prime_ready),
    .prime_stream     (prime_stream),
    .prime_packets    (prime_packets),
    .din_room         (din_room),
    .din_write_enable (din_write_enable),
    .din_write_data   (din_write_data),
    .din_desc_push    (din_desc_push),
    .din_desc_stream  (din_desc_stream),
    .din_desc_bytes   (din_desc_bytes),
    .din_done_count   (din_done_count)
  );

  // emulator link
  logic        tx_reset_active;
  logic        rx_locked;
  logic        remote_locked;
  logic        rx_link_up;
  logic        rx_valid;
  logic        rx_frame;
  logic [63:0] rx_data;
  logic        rx_locked_core;
  logic        remote_locked_core;
  logic        tx_valid;
  logic        tx_ready;
  logic        tx_frame;
  logic [63:0] tx_data;
  logic        link_up;

  emu_rx_port u_emu_rx_port (
    .clk_emu_rx        (clk_emu_rx),
    .emu_rx_reset      (emu_rx_reset),
    .clk_core          (clk_core),
    .core_reset        (core_reset),
    .test_enable       (scan_enable),
    .emu_rx_data       (emu_rx_data),
    .emu_rx_frame      (emu_rx_frame),
    .tx_reset_active   (tx_reset_active),
    .rx_locked         (rx_locked),
    .remote_locked     (remote_locked),
    .rx_link_up        (rx_link_up),
    .rx_valid          (rx_valid),
    .rx_frame          (rx_frame),
    .rx_data           (rx_data),
    .rx_locked_core    (rx_locked_core),
    .remote_locked_core(remote_locked_core)
  );

  emu_tx_port u_emu_tx_port (
    .clk_emu_tx     (clk_emu_tx),
    .emu_tx_reset   (emu_tx_reset),
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .test_enable    (scan_enable),
    .emu_tx_data    (emu_tx_data),
    .emu_tx_frame   (emu_tx_frame),
    .rx_locked      (rx_locked),
    .rx_link_up     (rx_link_up),
    .tx_reset_active(tx_reset_active),
    .tx_valid       (tx_valid),
    .tx_ready       (tx_ready),
    .tx_frame       (tx_frame),
    .tx_data        (tx_data),
    .link_up        (link_up)
  );

  // staging
  logic         dout_start_valid;
  logic         dout_start_ready;
  logic [4:0]   dout_start_slot;
  logic [6:0]   dout_start_words;
  logic         dout_fifo_read_enable;
  logic         dout_drop_read;
  logic         dout_done;
  logic         din_start_valid;
  logic         din_start_ready;
  logic [4:0]   din_start_slot;
  logic [6:0]   din_start_words;
  logic         din_done;
  logic         rx_write_valid;
  logic         rx_write_ready;
  logic [4:0]   rx_write_slot;
  logic [5:0]   rx_write_word;
  logic [127:0] rx_write_data;
  logic         tx_read_valid;
  logic         tx_read_ready;
  logic [4:0]   tx_read_slot;
  logic [5:0]   tx_read_word;
  logic         tx_read_data_valid;
  logic [127:0] tx_read_data;
  logic         packet_cycles_valid;
  logic [6:0]   packet_cycles;

  // a dropped data-out packet is read out of the crossing by the scheduler, never while staging reads it
  assign dout_read_enable = dout_fifo_read_enable | dout_drop_read;

  staging_buffer u_staging_buffer (
    .clk                  (clk_core),
    .reset                (core_reset),
    .test_enable          (scan_enable),
    .dout_start_valid     (dout_start_valid),
    .dout_start_ready     (dout_start_ready),
    .dout_start_slot      (dout_start_slot),
    .dout_start_words     (dout_start_words),
    .dout_fifo_read_enable(dout_fifo_read_enable),
    .dout_fifo_read_data  (dout_read_data),
    .dout_done            (dout_done),
    .din_start_valid      (din_start_valid),
    .din_start_ready      (din_start_ready),
    .din_start_slot       (din_start_slot),
    .din_start_words      (din_start_words),
    .din_fifo_write_enable(din_write_enable),
    .din_fifo_write_data  (din_write_data),
    .din_done             (din_done),
    .rx_write_valid       (rx_write_valid),
    .rx_write_ready       (rx_write_ready),
    .rx_write_slot        (rx_write_slot),
    .rx_write_word        (rx_write_word),
    .rx_write_data        (rx_write_data),
    .tx_read_valid        (tx_read_valid),
    .tx_read_ready        (tx_read_ready),
    .tx_read_slot         (tx_read_slot),
    .tx_read_word         (tx_read_word),
    .tx_read_data_valid   (tx_read_data_valid),
    .tx_read_data         (tx_read_data),
    .packet_cycles_valid  (packet_cycles_valid),
    .packet_cycles        (packet_cycles)
  );

  // core control
  logic [STREAMS-1:0]     stream_idle;
  logic [STREAMS-1:0]     stream_queued;
  logic [STREAMS-1:0]     stream_active;
  logic [STREAMS-1:0]     stream_aborting;
  logic [STREAMS-1:0]     stream_answer_wait;
  logic [STREAMS-1:0]     stream_write;
  logic [STREAMS-1:0]     stream_credit;
  logic [7:0]             stream_sequence [STREAMS];

  logic                   command_valid;
  logic [STREAM_BITS-1:0] command_stream;
  logic                   command_write;
  logic [7:0]             command_sequence;
  logic                   abort_valid;
  logic [STREAM_BITS-1:0] abort_stream;
  logic [STREAM_BITS-1:0] abort_tag;
  logic                   abort_accepted;
  logic                   iu_valid;
  logic                   iu_ready;
  logic [2:0]             iu_kind;
  logic [STREAM_BITS-1:0] iu_stream;
  logic [15:0]            iu_tag;
  logic                   iu_done_valid;
  logic                   iu_done_final;
  logic [STREAM_BITS-1:0] iu_done_stream;

  logic                   command_sent_valid;
  logic [STREAM_BITS-1:0] command_sent_stream;
  logic [STREAMS-1:0]     command_busy_hit;
  logic                   request_valid;
  logic [7:0]             request_count;
  logic                   request_last;
  logic                   status_valid;
  logic [STREAM_BITS-1:0] status_stream;
  logic                   answer_valid;
  logic [STREAM_BITS-1:0] answer_stream;
  logic                   rx_arrival_valid;
  logic [STREAM_BITS-1:0] rx_arrival_stream;
  logic [10:0]            rx_arrival_bytes;
  logic [4:0]             rx_slot;
  logic                   rx_drop_valid;
  logic [STREAMS-1:0]     rx_event_hit;
  logic                   rx_end_valid;
  logic [STREAMS-1:0]     rx_end_hit;
  logic [4:0]             rx_end_slot;
  logic                   rx_end_keep;
  logic                   tx_packet_valid;
  logic [STREAM_BITS-1:0] tx_packet_stream;
  logic [4:0]             tx_packet_slot;
  logic [10:0]            tx_packet_bytes;
  logic [7:0]             tx_packet_number;
  logic                   tx_packet_take;
  logic                   tx_done_valid;
  logic [STREAM_BITS-1:0] tx_done_stream;
  logic [4:0]             tx_done_slot;
  logic                   credit_valid;
  logic [STREAM_BITS-1:0] credit_stream;
  logic [4:0]             credit_count;
  logic                   credit_take;
  logic                   abort_frame_valid;
  logic [STREAM_BITS-1:0] abort_frame_stream;
  logic                   abort_frame_take;

  logic                   command_write_valid;
  logic [7:0]             command_write_address;
  logic [63:0]            command_write_data;
  logic                   command_read_valid;
  logic                   command_read_ready;
  logic [7:0]             command_read_address;
  logic                   command_data_valid;
  logic [63:0]            command_data;
  logic                   status_write;
  logic [6:0]             status_write_address;
  logic [63:0]            status_write_data;
  logic                   status_read_valid;
  logic                   status_read_ready;
  logic [6:0]             status_read_address;
  logic                   status_data_valid;
  logic [63:0]            status_data;

  logic [5:0]             free_slots;
  logic                   error_tag;
  logic                   error_overlap;
  logic                   error_iu;
  logic                   error_data;
  logic                   error_frame;
  logic                   error_link;
  logic                   command_accepted;
  logic                   packet_out;
  logic                   packet_in;

  pipe_unit #(
    .STREAMS(STREAMS)
  ) u_pipe_unit (
    .clk                (clk_core),
    .reset              (core_reset),
    .usb_in_reset       (usb_in_reset),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_data           (cmd_data),
    .cmd_last           (cmd_last),
    .cmd_bytes          (cmd_bytes),
    .stream_idle        (stream_idle),
    .store_write_valid  (command_write_valid),
    .store_write_address(command_write_address),
    .store_write_data   (command_write_data),
    .command_valid      (command_valid),
    .command_stream     (command_stream),
    .command_write      (command_write),
    .command_sequence   (command_sequence),
    .abort_valid        (abort_valid),
    .abort_stream       (abort_stream),
    .abort_tag          (abort_tag),
    .abort_accepted     (abort_accepted),
    .iu_valid           (iu_valid),
    .iu_ready           (iu_ready),
    .iu_kind            (iu_kind),
    .iu_stream          (iu_stream),
    .iu_tag             (iu_tag),
    .iu_done_valid      (iu_done_valid),
    .iu_done_final      (iu_done_final),
    .iu_done_stream     (iu_done_stream),
    .status_read_valid  (status_read_valid),
    .status_read_ready  (status_read_ready),
    .status_read_address(status_read_address),
    .status_data_valid  (status_data_valid),
    .status_data        (status_data),
    .sts_valid          (sts_valid),
    .sts_ready          (sts_ready),
    .sts_data           (sts_data),
    .sts_stream         (sts_stream),
    .sts_last           (sts_last),
    .sts_bytes          (sts_bytes),
    .error_tag          (error_tag),
    .error_overlap      (error_overlap),
    .error_iu           (error_iu),
    .command_accepted   (command_accepted)
  );

  stream_scheduler #(
    .STREAMS(STREAMS)
  ) u_stream_scheduler (
    .clk                (clk_core),
    .reset              (core_reset),
    .test_enable        (scan_enable),
    .link_up            (link_up),
    .usb_in_reset       (usb_in_reset),
    .command_valid      (command_valid),
    .command_stream     (command_stream),
    .command_write      (command_write),
    .command_sequence   (command_sequence),
    .abort_valid        (abort_valid),
    .abort_stream       (abort_stream),
    .abort_tag          (abort_tag),
    .abort_accepted     (abort_accepted),
    .stream_idle        (stream_idle),
    .iu_valid           (iu_valid),
    .iu_ready           (iu_ready),
    .iu_kind            (iu_kind),
    .iu_stream          (iu_stream),
    .iu_tag             (iu_tag),
    .iu_done_valid      (iu_done_valid),
    .iu_done_final      (iu_done_final),
    .iu_done_stream     (iu_done_stream),
    .sts_ready_iu_head  (sts_ready_iu_head),
    .stream_queued      (stream_queued),
    .stream_active      (stream_active),
    .stream_aborting    (stream_aborting),
    .stream_answer_wait (stream_answer_wait),
    .stream_write       (stream_write),
    .stream_credit      (stream_credit),
    .stream_sequence    (stream_sequence),
    .command_sent_valid (command_sent_valid),
    .command_sent_stream(command_sent_stream),
    .command_busy_hit   (command_busy_hit),
    .request_valid      (request_valid),
    .request_count      (request_count),
    .request_last       (request_last),
    .status_valid       (status_valid),
    .status_stream      (status_stream),
    .answer_valid       (answer_valid),
    .answer_stream      (answer_stream),
    .rx_arrival_valid   (rx_arrival_valid),
    .rx_arrival_stream  (rx_arrival_stream),
    .rx_arrival_bytes   (rx_arrival_bytes),
    .rx_slot            (rx_slot),
    .rx_drop_valid      (rx_drop_valid),
    .rx_event_hit       (rx_event_hit),
    .rx_end_valid       (rx_end_valid),
    .rx_end_hit         (rx_end_hit),
    .rx_end_slot        (rx_end_slot),
    .rx_end_keep        (rx_end_keep),
    .tx_packet_valid    (tx_packet_valid),
    .tx_packet_stream   (tx_packet_stream),
    .tx_packet_slot     (tx_packet_slot),
    .tx_packet_bytes    (tx_packet_bytes),
    .tx_packet_number   (tx_packet_number),
    .tx_packet_take     (tx_packet_take),
    .tx_done_valid      (tx_done_valid),
    .tx_done_stream     (tx_done_stream),
    .tx_done_slot       (tx_done_slot),
    .credit_valid       (credit_valid),
    .credit_stream      (credit_stream),
    .credit_count       (credit_count),
    .credit_take        (credit_take),
    .abort_frame_valid  (abort_frame_valid),
    .abort_frame_stream (abort_frame_stream),
    .abort_frame_take   (abort_frame_take),
    .dout_desc_valid    (dout_desc_valid),
    .dout_desc_ready    (dout_desc_ready),
    .dout_desc_stream   (dout_desc_stream),
    .dout_desc_bytes    (dout_desc_bytes),
    .dout_drop_read     (dout_drop_read),
    .dout_start_valid   (dout_start_valid),
    .dout_start_ready   (dout_start_ready),
    .dout_start_slot    (dout_start_slot),
    .dout_start_words   (dout_start_words),
    .dout_done          (dout_done),
    .din_start_valid    (din_start_valid),
    .din_start_ready    (din_start_ready),
    .din_start_slot     (din_start_slot),
    .din_start_words    (din_start_words),
    .din_done           (din_done),
    .din_room           (din_room),
    .din_desc_push      (din_desc_push),
    .din_desc_stream    (din_desc_stream),
    .din_desc_bytes     (din_desc_bytes),
    .din_done_count     (din_done_count),
    .prime_valid        (prime_valid),
    .prime_ready        (prime_ready),
    .prime_stream       (prime_stream),
    .prime_packets      (prime_packets),
    .free_slots         (free_slots),
    .error_data         (error_data),
    .error_link         (error_link),
    .packet_out         (packet_out),
    .packet_in          (packet_in)
  );

  resequencer #(
    .STREAMS(STREAMS)
  ) u_resequencer (
    .clk                 (clk_core),
    .reset               (core_reset),
    .link_up             (link_up),
    .stream_queued       (stream_queued),
    .stream_active       (stream_active),
    .stream_aborting     (stream_aborting),
    .stream_answer_wait  (stream_answer_wait),
    .stream_write        (stream_write),
    .stream_credit       (stream_credit),
    .stream_sequence     (stream_sequence),
    .command_sent_valid  (command_sent_valid),
    .command_sent_stream (command_sent_stream),
    .command_busy_hit    (command_busy_hit),
    .request_valid       (request_valid),
    .request_count       (request_count),
    .request_last        (request_last),
    .status_valid        (status_valid),
    .status_stream       (status_stream),
    .answer_valid        (answer_valid),
    .answer_stream       (answer_stream),
    .rx_arrival_valid    (rx_arrival_valid),
    .rx_arrival_stream   (rx_arrival_stream),
    .rx_arrival_bytes    (rx_arrival_bytes),
    .rx_slot             (rx_slot),
    .rx_drop_valid       (rx_drop_valid),
    .rx_event_hit        (rx_event_hit),
    .rx_end_valid        (rx_end_valid),
    .rx_end_hit          (rx_end_hit),
    .rx_end_slot         (rx_end_slot),
    .rx_end_keep         (rx_end_keep),
    .tx_packet_valid     (tx_packet_valid),
    .tx_packet_stream    (tx_packet_stream),
    .tx_packet_slot      (tx_packet_slot),
    .tx_packet_bytes     (tx_packet_bytes),
    .tx_packet_number    (tx_packet_number),
    .tx_packet_take      (tx_packet_take),
    .tx_done_valid       (tx_done_valid),
    .tx_done_stream      (tx_done_stream),
    .tx_done_slot        (tx_done_slot),
    .credit_valid        (credit_valid),
    .credit_stream       (credit_stream),
    .credit_count        (credit_count),
    .credit_take         (credit_take),
    .abort_frame_valid   (abort_frame_valid),
    .abort_frame_stream  (abort_frame_stream),
    .abort_frame_take    (abort_frame_take),
    .command_read_valid  (command_read_valid),
    .command_read_ready  (command_read_ready),
    .command_read_address(command_read_address),
    .command_data_valid  (command_data_valid),
    .command_data        (command_data),
    .status_write        (status_write),
    .status_address      (status_write_address),
    .status_data         (status_write_data),
    .rx_write_valid      (rx_write_valid),
    .rx_write_ready      (rx_write_ready),
    .rx_write_slot       (rx_write_slot),
    .rx_write_word       (rx_write_word),
    .rx_write_data       (rx_write_data),
    .tx_read_valid       (tx_read_valid),
    .tx_read_ready       (tx_read_ready),
    .tx_read_slot        (tx_read_slot),
    .tx_read_word        (tx_read_word),
    .tx_read_data_valid  (tx_read_data_valid),
    .tx_read_data        (tx_read_data),
    .rx_valid            (rx_valid),
    .rx_frame            (rx_frame),
    .rx_data             (rx_data),
    .tx_valid            (tx_valid),
    .tx_ready            (tx_ready),
    .tx_frame            (tx_frame),
    .tx_data             (tx_data),
    .error_frame         (error_frame)
  );

  command_store u_command_store (
    .clk            (clk_core),
    .reset          (core_reset),
    .write_valid    (command_write_valid),
    .write_address  (command_write_address),
    .write_data     (command_write_data),
    .read_valid     (command_read_valid),
    .read_ready     (command_read_ready),
    .read_address   (command_read_address),
    .read_data_valid(command_data_valid),
    .read_data      (command_data)
  );

  status_store u_status_store (
    .clk            (clk_core),
    .reset          (core_reset),
    .write_valid    (status_write),
    .write_address  (status_write_address),
    .write_data     (status_write_data),
    .read_valid     (status_read_valid),
    .read_ready     (status_read_ready),
    .read_address   (status_read_address),
    .read_data_valid(status_data_valid),
    .read_data      (status_data)
  );

  // registers
  apb_regs #(
    .STREAMS(STREAMS)
  ) u_apb_regs (
    .clk_apb            (clk_apb),
    .apb_reset          (apb_reset),
    .clk_core           (clk_core),
    .core_reset         (core_reset),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .apb_irq            (apb_irq),
    .link_up            (link_up),
    .rx_locked          (rx_locked_core),
    .remote_locked      (remote_locked_core),
    .free_slots         (free_slots),
    .error_set          ({error_link, error_frame, error_data, error_iu, error_overlap, error_tag}),
    .command_accepted   (command_accepted),
    .packet_out         (packet_out),
    .packet_in          (packet_in),
    .packet_cycles_valid(packet_cycles_valid),
    .packet_cycles      (packet_cycles)
  );

  // chains are stitched after placement; the ports stand here so that the RTL and the abstract agree
  assign scan_out = '0;

endmodule
