`timescale 1ps / 1ps

module core_tb;

  import core_test_pkg::*;

  localparam int STREAMS = uasp_config::STREAMS;
  localparam int TAGS = 64;

  // the cases are written for 32 streams, and a tag above STREAMS moves down by 32 - STREAMS
  function automatic int tag(int nominal);
    return (nominal > STREAMS) ? nominal - 32 + STREAMS : nominal;
  endfunction

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_usb = 1'b0;
  logic clk_emu_rx = 1'b0;
  logic clk_emu_tx = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_usb_n = 1'b0;
  logic rst_emu_rx_n = 1'b0;
  logic rst_emu_tx_n = 1'b0;
  logic rst_apb_n = 1'b0;

  always begin
    #556 clk_core = 1'b1;
    #555 clk_core = 1'b0;
  end

  always #1600 clk_usb = ~clk_usb;
  always #5000 clk_emu_rx = ~clk_emu_rx;
  always #5000 clk_apb = ~clk_apb;

  initial begin
    #1300;
    forever #5000 clk_emu_tx = ~clk_emu_tx;
  end

  // design
  logic         usb_cmd_valid = 1'b0;
  logic         usb_cmd_ready;
  logic [127:0] usb_cmd_data = '0;
  logic         usb_cmd_last = 1'b0;
  logic [3:0]   usb_cmd_bytes = '0;
  logic         usb_dout_valid = 1'b0;
  logic         usb_dout_ready;
  logic [127:0] usb_dout_data = '0;
  logic [15:0]  usb_dout_stream = '0;
  logic         usb_dout_last = 1'b0;
  logic [3:0]   usb_dout_bytes = '0;
  logic         usb_sts_valid;
  logic         usb_sts_ready = 1'b1;
  logic [127:0] usb_sts_data;
  logic [15:0]  usb_sts_stream;
  logic         usb_sts_last;
  logic [3:0]   usb_sts_bytes;
  logic         usb_din_valid;
  logic         usb_din_ready = 1'b1;
  logic [127:0] usb_din_data;
  logic [15:0]  usb_din_stream;
  logic         usb_din_last;
  logic [3:0]   usb_din_bytes;
  logic         usb_prime_valid;
  logic         usb_prime_ready = 1'b1;
  logic [15:0]  usb_prime_stream;
  logic         usb_prime_dir;
  logic [4:0]   usb_prime_packets;
  logic [63:0]  emu_rx_data = '0;
  logic         emu_rx_frame = 1'b0;
  logic [63:0]  emu_tx_data;
  logic         emu_tx_frame;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic [15:0]  scan_out;

  uasp #(
    .STREAMS(STREAMS)
  ) u_dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .clk_usb          (clk_usb),
    .rst_usb_n        (rst_usb_n),
    .clk_emu_rx       (clk_emu_rx),
    .rst_emu_rx_n     (rst_emu_rx_n),
    .clk_emu_tx       (clk_emu_tx),
    .rst_emu_tx_n     (rst_emu_tx_n),
    .clk_apb          (clk_apb),
    .rst_apb_n        (rst_apb_n),
    .usb_cmd_valid    (usb_cmd_valid),
    .usb_cmd_ready    (usb_cmd_ready),
    .usb_cmd_data     (usb_cmd_data),
    .usb_cmd_stream   (16'd0),
    .usb_cmd_last     (usb_cmd_last),
    .usb_cmd_bytes    (usb_cmd_bytes),
    .usb_dout_valid   (usb_dout_valid),
    .usb_dout_ready   (usb_dout_ready),
    .usb_dout_data    (usb_dout_data),
    .usb_dout_stream  (usb_dout_stream),
    .usb_dout_last    (usb_dout_last),
    .usb_dout_bytes   (usb_dout_bytes),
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
    .emu_rx_data      (emu_rx_data),
    .emu_rx_frame     (emu_rx_frame),
    .emu_tx_data      (emu_tx_data),
    .emu_tx_frame     (emu_tx_frame),
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'b0),
    .apb_paddr        (12'd0),
    .apb_pwdata       (32'd0),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq),
    .scan_enable      (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out)
  );

  int errors = 0;

  function automatic void fail(string message);
    $display("%0t ERROR %s", $time, message);
    errors++;
  endfunction

  // data patterns and test command descriptors
  localparam logic [7:0] OP_READ = 8'h28;
  localparam logic [7:0] OP_WRITE = 8'h2A;
  localparam logic [7:0] FLAG_STATUS_ONLY = 8'h01;
  localparam logic [7:0] FLAG_EARLY = 8'h02;
  localparam logic [7:0] FLAG_SLOW = 8'h04;
  localparam logic [7:0] FLAG_CHECK = 8'h08;

  function automatic logic [7:0] pattern(int seed, int tag, int packet, int offset);
    return 8'(seed + tag * 3 + packet * 7 + offset);
  endfunction

  function automatic logic [127:0] pattern_beat(int seed, int tag, int packet, int beat);
    logic [127:0] data;
    for (int i = 0; i < 16; i++) begin
      data[8*i +: 8] = pattern(seed, tag, packet, 16 * beat + i);
    end
    return data;
  endfunction

  typedef logic [7:0] iu_bytes_t [32];

  function automatic iu_bytes_t status_payload(int tag, int status, int seed);
    iu_bytes_t payload;
    for (int i = 0; i < 32; i++) begin
      payload[i] = 8'h00;
    end
    payload[0] = 8'hEE;
    payload[1] = 8'hEE;
    payload[2] = 8'hEE;
    payload[3] = 8'hEE;
    payload[6] = 8'(status);
    payload[15] = 8'd18;
    payload[16] = 8'h70;
    payload[18] = (status != 0) ? 8'h05 : 8'h00;
    payload[20] = 8'(tag);
    payload[21] = 8'(seed);
    return payload;
  endfunction

  // expected outcome of each tag's command
  typedef enum int {
    EXPECT_NONE,
    EXPECT_SENSE,
    EXPECT_LINK_SENSE,
    EXPECT_SILENT
  } expect_t;

  bit      host_active [TAGS];
  bit      host_write [TAGS];
  int      host_packets [TAGS];
  int      host_bytes [TAGS];
  int      host_seed [TAGS];
  int      host_status [TAGS];
  int      host_data_expected [TAGS];
  expect_t host_expect [TAGS];
  int      host_sent [TAGS];
  int      host_credit [TAGS];
  bit      host_ready_seen [TAGS];
  bit      host_ready_offered [TAGS];
  int      host_din_packets [TAGS];
  int      host_din_primes [TAGS];
  bit      host_done [TAGS];
  int      responses [TAGS];
  int      response_code [TAGS];
  int      completed = 0;

  // command pipe
  logic [127:0] cmd_queue_data [$];
  logic         cmd_queue_last [$];
  logic [3:0]   cmd_queue_bytes [$];

  always @(posedge clk_usb) begin
    if ((usb_cmd_valid & usb_cmd_ready) | host_in_reset) begin
      usb_cmd_valid <= 1'b0;
    end
    if (~host_in_reset & ~(usb_cmd_valid & ~usb_cmd_ready) & (cmd_queue_data.size() != 0)) begin
      usb_cmd_valid <= 1'b1;
      usb_cmd_data <= cmd_queue_data.pop_front();
      usb_cmd_last <= cmd_queue_last.pop_front();
      usb_cmd_bytes <= cmd_queue_bytes.pop_front();
    end
  end

  task automatic send_beat(logic [127:0] data, logic last, logic [3:0] bytes);
    cmd_queue_data.push_back(data);
    cmd_queue_last.push_back(last);
    cmd_queue_bytes.push_back(bytes);
  endtask

  task automatic send_command(int tag, logic [7:0] opcode, int packets, int bytes, int seed, logic [7:0] flags,
                              int chunk, int early, int status, expect_t outcome);
    logic [127:0] beat0;
    logic [127:0] beat1;
    bit           write;
    write = (opcode == OP_WRITE);
    beat0 = '0;
    beat0[7:0] = 8'h01;
    beat0[23:16] = 8'(tag >> 8);
    beat0[31:24] = 8'(tag);
    beat1 = '0;
    beat1[7:0] = opcode;
    beat1[15:8] = flags;
    beat1[23:16] = 8'(packets >> 8);
    beat1[31:24] = 8'(packets);
    beat1[39:32] = 8'(bytes >> 8);
    beat1[47:40] = 8'(bytes);
    beat1[55:48] = 8'(chunk);
    beat1[63:56] = 8'(early);
    beat1[71:64] = 8'(seed);
    beat1[79:72] = 8'(status);
    if (tag < TAGS) begin
      host_active[tag] = 1'b1;
      host_write[tag] = write;
      host_packets[tag] = packets;
      host_bytes[tag] = bytes;
      host_seed[tag] = seed;
      host_status[tag] = status;
      host_expect[tag] = outcome;
      host_sent[tag] = 0;
      host_credit[tag] = 0;
      host_ready_seen[tag] = 1'b0;
      host_ready_offered[tag] = 1'b0;
      host_din_packets[tag] = 0;
      host_din_primes[tag] = 0;
      host_done[tag] = 1'b0;
      if ((flags & FLAG_STATUS_ONLY) != 0) begin
        host_data_expected[tag] = 0;
      end else if ((flags & FLAG_EARLY) != 0) begin
        host_data_expected[tag] = early;
      end else begin
        host_data_expected[tag] = packets;
      end
    end
    send_beat(beat0, 1'b0, 4'd0);
    send_beat(beat1, 1'b1, 4'd0);
  endtask

  task automatic send_task_management(int tag, int function_code, int managed);
    logic [127:0] beat;
    beat = '0;
    beat[7:0] = 8'h05;
    beat[23:16] = 8'(tag >> 8);
    beat[31:24] = 8'(tag);
    beat[39:32] = 8'(function_code);
    beat[55:48] = 8'(managed >> 8);
    beat[63:56] = 8'(managed);
    send_beat(beat, 1'b1, 4'd0);
  endtask

  // data-out pipe: packets for primed streams
  int dout_tag = 0;
  int dout_beat = 0;
  int dout_beats = 0;
  int dout_extra = 0;

  always @(posedge clk_usb) begin
    if (host_in_reset) begin
      usb_dout_valid <= 1'b0;
      dout_tag = 0;
      dout_beat = 0;
    end else if (usb_dout_valid & usb_dout_ready) begin
      if (usb_dout_last) begin
        usb_dout_valid <= 1'b0;
        dout_beat = 0;
        dout_tag = 0;
      end else begin
        dout_beat++;
        usb_dout_data <= pattern_beat(host_seed[dout_tag], dout_tag, host_sent[dout_tag] - 1, dout_beat);
        usb_dout_last <= (dout_beat == dout_beats - 1);
        usb_dout_bytes <= (dout_beat == dout_beats - 1) ? 4'(host_bytes[dout_tag]) : 4'd0;
      end
    end
    if (~host_in_reset & (~usb_dout_valid | (usb_dout_valid & usb_dout_ready & usb_dout_last))) begin
      if (dout_extra != 0) begin
        // a packet nobody primed
        usb_dout_valid <= 1'b1;
        usb_dout_stream <= 16'(dout_extra);
        usb_dout_data <= '1;
        usb_dout_last <= 1'b1;
        usb_dout_bytes <= 4'd0;
        dout_extra = 0;
      end else begin
        for (int t = 1; t < TAGS; t++) begin
          if ((dout_tag == 0) & host_active[t] & host_write[t] & (host_credit[t] != 0) & (host_sent[t] < host_packets[t])) begin
            dout_tag = t;
            dout_beat = 0;
            dout_beats = (host_bytes[t] + 15) / 16;
            host_credit[t]--;
            host_sent[t]++;
            usb_dout_valid <= 1'b1;
            usb_dout_stream <= 16'(t);
            usb_dout_data <= pattern_beat(host_seed[t], t, host_sent[t] - 1, 0);
            usb_dout_last <= (dout_beats == 1);
            usb_dout_bytes <= (dout_beats == 1) ? 4'(host_bytes[t]) : 4'd0;
          end
        end
      end
    end
  end

  // prime channel
  always @(posedge clk_usb) begin
    if (usb_prime_valid & usb_prime_ready & ~host_in_reset) begin
      int t;
      t = int'(usb_prime_stream);
      if ((t == 0) | (t >= TAGS) | ~host_active[t]) begin
        fail($sformatf("prime for inactive stream %0d", t));
      end else if (~usb_prime_dir) begin
        if (~host_write[t]) fail($sformatf("data-out prime for read stream %0d", t));
        if (~host_ready_offered[t] & ~ready_on_offer(t)) fail($sformatf("data-out prime for stream %0d before its write ready IU", t));
        if ((usb_prime_packets == 0) | (usb_prime_packets > 16)) fail($sformatf("prime of %0d packets", usb_prime_packets));
        host_credit[t] += int'(usb_prime_packets);
      end else begin
        if (host_write[t]) fail($sformatf("data-in prime for write stream %0d", t));
        if (~host_ready_offered[t] & ~ready_on_offer(t)) fail($sformatf("data-in prime for stream %0d before its read ready IU", t));
        if (usb_prime_packets != 1) fail("data-in prime count is not 1");
        host_din_primes[t]++;
      end
    end
  end

  // data-in pipe
  int din_beat = 0;
  int din_tag = 0;

  always @(posedge clk_usb) begin
    usb_din_ready <= ($urandom_range(0, 7) != 0);
    if (host_in_reset) begin
      din_beat = 0;
    end else if (usb_din_valid & usb_din_ready) begin
      int t;
      int packet;
      int beats;
      t = int'(usb_din_stream);
      if (din_beat == 0) begin
        din_tag = t;
        if ((t == 0) | (t >= TAGS) | ~host_active[t]) begin
          fail($sformatf("data-in packet for inactive stream %0d", t));
        end else if (host_din_primes[t] <= host_din_packets[t]) begin
          fail($sformatf("data-in packet for stream %0d without a prime", t));
        end
      end else if (t != din_tag) begin
        fail("stream changed inside a data-in packet");
      end
      if ((t > 0) & (t < TAGS)) begin
        packet = host_din_packets[t];
        beats = (host_bytes[t] + 15) / 16;
        if (usb_din_data != pattern_beat(host_seed[t], t, packet, din_beat)) begin
          if (~((din_beat == beats - 1) & (host_bytes[t] % 16 != 0))) begin
            fail($sformatf("data-in stream %0d packet %0d beat %0d data", t, packet, din_beat));
          end
        end
        if (usb_din_last != (din_beat == beats - 1)) fail($sformatf("data-in stream %0d last flag on beat %0d", t, din_beat));
      end
      if (usb_din_last) begin
        din_beat = 0;
        if ((t > 0) & (t < TAGS)) begin
          host_din_packets[t]++;
        end
      end else begin
        din_beat++;
      end
    end
  end

  // status pipe
  logic [7:0] sts_bytes [32];
  int         sts_beat = 0;

  function automatic bit ready_on_offer(int t);
    return usb_sts_valid & (sts_beat == 0) & (int'(usb_sts_stream) == t) & ((usb_sts_data[7:0] == 8'h06) | (usb_sts_data[7:0] == 8'h07));
  endfunction


  always @(posedge clk_usb) begin
    usb_sts_ready <= ($urandom_range(0, 3) != 0);
    if (usb_sts_valid & (sts_beat == 0)) begin
      int t;
      t = int'(usb_sts_stream);
      if ((t < TAGS) & ((usb_sts_data[7:0] == 8'h06) | (usb_sts_data[7:0] == 8'h07))) begin
        host_ready_offered[t] = 1'b1;
      end
    end
    if (host_in_reset) begin
      sts_beat = 0;
    end else if (usb_sts_valid & usb_sts_ready) begin
      for (int i = 0; i < 16; i++) begin
        sts_bytes[16 * sts_beat + i] = usb_sts_data[8*i +: 8];
      end
      if (usb_sts_last) begin
        status_iu(sts_beat + 1, int'(usb_sts_stream), int'(usb_sts_bytes));
        sts_beat = 0;
      end else begin
        sts_beat++;
      end
    end
  end

  function automatic void status_iu(int beats, int stream, int last_bytes);
    int tag;
    tag = {sts_bytes[2], sts_bytes[3]};
    if (tag != stream) fail($sformatf("status IU tag %0d on stream %0d", tag, stream));
    case (sts_bytes[0])
      8'h04: begin
        if ((beats != 1) | (last_bytes != 8)) fail("response IU length");
        if (tag < TAGS) begin
          responses[tag]++;
          response_code[tag] = int'(sts_bytes[7]);
        end
      end
      8'h06, 8'h07: begin
        if ((beats != 1) | (last_bytes != 4)) fail("ready IU length");
        if ((tag >= TAGS) | ~host_active[tag]) begin
          fail($sformatf("ready IU for inactive tag %0d", tag));
        end else begin
          if (host_ready_seen[tag]) fail($sformatf("second ready IU for tag %0d", tag));
          if ((sts_bytes[0] == 8'h07) != host_write[tag]) fail($sformatf("ready IU of the wrong kind for tag %0d", tag));
          host_ready_seen[tag] = 1'b1;
        end
      end
      8'h03: begin
        if ((beats != 2) | (last_bytes != 0)) fail("sense IU length");
        if ((tag >= TAGS) | ~host_active[tag]) begin
          fail($sformatf("sense IU for inactive tag %0d", tag));
        end else begin
          check_sense(tag);
        end
      end
      default: begin
        fail($sformatf("unknown status IU 0x%02x", sts_bytes[0]));
      end
    endcase
  endfunction

  function automatic void check_sense(int tag);
    iu_bytes_t expected;
    if (host_expect[tag] == EXPECT_LINK_SENSE) begin
      for (int i = 0; i < 32; i++) begin
        expected[i] = 8'h00;
      end
      expected[6] = 8'h02;
      expected[15] = 8'h10;
      expected[16] = 8'h70;
      expected[18] = 8'h0B;
      expected[23] = 8'h08;
    end else if (host_expect[tag] == EXPECT_SENSE) begin
      expected = status_payload(tag, host_status[tag], host_seed[tag]);
    end else begin
      fail($sformatf("sense IU for tag %0d that expects none", tag));
      return;
    end
    if ((sts_bytes[1] != 0)) fail("sense IU byte 1");
    for (int i = 4; i < 32; i++) begin
      if (sts_bytes[i] != expected[i]) begin
        fail($sformatf("sense IU tag %0d byte %0d is 0x%02x, expected 0x%02x", tag, i, sts_bytes[i], expected[i]));
      end
    end
    if (host_expect[tag] == EXPECT_SENSE) begin
      if (~host_write[tag] & (host_din_packets[tag] != host_data_expected[tag])) begin
        fail($sformatf("sense IU for read tag %0d after %0d of %0d packets", tag, host_din_packets[tag], host_data_expected[tag]));
      end
      if (host_write[tag] & (host_data_expected[tag] == host_packets[tag]) & (host_sent[tag] != host_packets[tag])) begin
        fail($sformatf("sense IU for write tag %0d after %0d of %0d packets", tag, host_sent[tag], host_packets[tag]));
      end
      if ((host_data_expected[tag] != 0) & ~host_ready_seen[tag]) begin
        fail($sformatf("sense IU for tag %0d without a ready IU", tag));
      end
    end
    host_done[tag] = 1'b1;
    host_active[tag] = 1'b0;
    completed++;
  endfunction

  // device: frames from the block
  localparam logic [3:0] TYPE_CMD = 4'h1;
  localparam logic [3:0] TYPE_WDATA = 4'h2;
  localparam logic [3:0] TYPE_RCREDIT = 4'h3;
  localparam logic [3:0] TYPE_ABORT = 4'h4;
  localparam logic [3:0] TYPE_RDATA = 4'h8;
  localparam logic [3:0] TYPE_WREQ = 4'h9;
  localparam logic [3:0] TYPE_RREQ = 4'hA;
  localparam logic [3:0] TYPE_STATUS = 4'hB;

  bit   device_active [TAGS];
  bit   device_write [TAGS];
  bit   device_asked_all [TAGS];
  int   device_asked [TAGS];
  int   device_order [$];
  bit   device_aborted [TAGS];
  int   device_credit [TAGS];
  int   device_received [TAGS];
  int   device_generation = 0;
  int   device_last_sequence = -1;
  int   device_commands = 0;
  int   device_abort_answers = 0;

  logic [63:0] device_out_data [$];
  logic        device_out_frame [$];

  function automatic logic [63:0] header(logic [3:0] kind, int tag, int count, logic [2:0] flags, int length);
    return {kind, 4'd0, 8'(tag), 8'd0, 8'(count), 13'd0, flags, 16'(length)};
  endfunction

  function automatic void device_send(logic [63:0] words [$]);
    for (int i = 0; i < words.size(); i++) begin
      device_out_data.push_back(words[i]);
      device_out_frame.push_back(i == 0);
    end
  endfunction

  function automatic void device_status(int tag, int status, int seed, bit answers_abort);
    logic [63:0] words [$];
    iu_bytes_t   payload;
    logic [63:0] word;
    payload = status_payload(tag, status, seed);
    words.push_back(header(TYPE_STATUS, tag, 0, {1'b0, answers_abort, 1'b0}, 32));
    for (int w = 0; w < 4; w++) begin
      for (int i = 0; i < 8; i++) begin
        word[8*i +: 8] = payload[8 * w + i];
      end
      words.push_back(word);
    end
    device_send(words);
  endfunction

  always @(negedge clk_emu_rx) begin
    if (link_is_up & (device_out_data.size() != 0)) begin
      emu_rx_data <= device_out_data.pop_front();
      emu_rx_frame <= device_out_frame.pop_front();
    end else begin
      emu_rx_data <= '0;
      emu_rx_frame <= 1'b0;
    end
  end

  // frames from the block, parsed at the device
  logic [63:0] frame_words [$];
  int          frame_left = 0;

  always @(negedge clk_emu_tx) begin
    if (~link_is_up) begin
      frame_left = 0;
      frame_words.delete();
    end else if (emu_tx_frame) begin
      if (frame_left != 0) fail("device: header inside a frame");
      frame_words.delete();
      frame_words.push_back(emu_tx_data);
      frame_left = (int'(emu_tx_data[15:0]) + 7) / 8;
      if (frame_left == 0) device_frame();
    end else if (frame_left != 0) begin
      frame_words.push_back(emu_tx_data);
      frame_left--;
      if (frame_left == 0) device_frame();
    end else if (emu_tx_data != 0) begin
      fail("device: data outside a frame");
    end
  end

  task automatic device_frame();
    logic [63:0] head;
    int          tag;
    int          count;
    head = frame_words[0];
    tag = int'(head[55:48]);
    count = int'(head[39:32]);
    case (head[63:60])
      TYPE_CMD: begin
        logic [7:0] iu [32];
        for (int w = 0; w < 4; w++) begin
          for (int i = 0; i < 8; i++) begin
            iu[8 * w + i] = frame_words[1 + w][8*i +: 8];
          end
        end
        // sequence numbers rise; a command aborted before it was sent leaves a gap
        if ((device_last_sequence >= 0) & ((8'(head[47:40] - 8'(device_last_sequence)) == 0) | (8'(head[47:40] - 8'(device_last_sequence)) > 8'd127))) begin
          fail($sformatf("device: CMD sequence %0d after %0d", head[47:40], device_last_sequence));
        end
        device_last_sequence = int'(head[47:40]);
        if (tag != {iu[2], iu[3]}) fail("device: CMD tag differs from the IU");
        if (device_active[tag]) fail($sformatf("device: CMD for tag %0d that it still holds", tag));
        device_active[tag] = 1'b1;
        device_write[tag] = (iu[16] == OP_WRITE);
        device_asked_all[tag] = 1'b0;
        device_asked[tag] = 0;
        if (device_write[tag]) begin
          device_order.push_back(tag);
        end
        device_aborted[tag] = 1'b0;
        device_credit[tag] = 0;
        device_received[tag] = 0;
        device_commands++;
        fork
          device_command(tag, iu, device_generation);
        join_none
      end
      TYPE_WDATA: begin
        int bytes;
        bytes = int'(head[15:0]);
        if (~device_active[tag]) begin
          // write data already on its way when the device sent its status
        end else begin
          // every earlier write must be finished before this one sends data
          foreach (device_order[i]) begin
            int earlier;
            earlier = device_order[i];
            if (earlier == tag) break;
            if (device_active[earlier] & ~device_aborted[earlier] & ~(device_asked_all[earlier] & (device_received[earlier] == device_asked[earlier]))) begin
              fail($sformatf("device: WDATA for tag %0d before write tag %0d finished", tag, earlier));
            end
          end
          if (count != device_received[tag] % 256) fail($sformatf("device: WDATA tag %0d packet %0d, expected %0d", tag, count, device_received[tag]));
          if (bytes != host_bytes[tag]) fail($sformatf("device: WDATA tag %0d length %0d", tag, bytes));
          for (int k = 0; k < bytes; k++) begin
            if (frame_words[1 + k / 8][8*(k % 8) +: 8] != pattern(host_seed[tag], tag, device_received[tag], k)) begin
              fail($sformatf("device: WDATA tag %0d packet %0d byte %0d", tag, device_received[tag], k));
              break;
            end
          end
          device_received[tag]++;
        end
      end
      TYPE_RCREDIT: begin
        if ((count == 0) | (count > 16)) fail($sformatf("device: RCREDIT of %0d", count));
        device_credit[tag] += count;
      end
      TYPE_ABORT: begin
        device_aborted[tag] = 1'b1;
        fork
          device_abort(tag, device_generation);
        join_none
      end
      default: begin
        fail($sformatf("device: frame type %0d", head[63:60]));
      end
    endcase
  endtask

  task automatic device_abort(int tag, int generation);
    // the command's own status goes first, then the answer to the abort
    repeat (200) @(posedge clk_emu_rx);
    if (generation != device_generation) return;
    device_status(tag, 0, 0, 1'b1);
    device_abort_answers++;
  endtask

  task automatic device_command(int tag, logic [7:0] iu [32], int generation);
    bit          write;
    logic [7:0]  flags;
    int          packets;
    int          bytes;
    int          chunk;
    int          early;
    int          seed;
    int          status;
    int          limit;
    int          asked;
    logic [63:0] words [$];
    write = (iu[16] == OP_WRITE);
    flags = iu[17];
    packets = {iu[18], iu[19]};
    bytes = {iu[20], iu[21]};
    chunk = (iu[22] == 0) ? 255 : int'(iu[22]);
    early = int'(iu[23]);
    seed = int'(iu[24]);
    status = int'(iu[25]);
    limit = ((flags & FLAG_EARLY) != 0) ? early : packets;
    if ((flags & FLAG_STATUS_ONLY) != 0) begin
      limit = 0;
    end
    repeat (20) @(posedge clk_emu_rx);
    if ((flags & FLAG_SLOW) != 0) begin
      repeat (300) @(posedge clk_emu_rx);
    end

    // ask for the data in chunks
    asked = 0;
    while ((asked < packets) & (limit != 0)) begin
      int count;
      count = ((packets - asked) < chunk) ? (packets - asked) : chunk;
      asked += count;
      words.delete();
      words.push_back(header(write ? TYPE_WREQ : TYPE_RREQ, tag, count, {2'b00, write & (asked == packets)}, 0));
      if ((generation != device_generation) | device_aborted[tag]) break;
      device_asked[tag] = asked;
      device_asked_all[tag] = (asked == packets);
      device_send(words);
    end

    // move the data
    if (write) begin
      while ((device_received[tag] < limit) & (generation == device_generation) & ~device_aborted[tag]) begin
        @(posedge clk_emu_rx);
      end
    end else begin
      for (int p = 0; p < limit; p++) begin
        while ((device_credit[tag] == 0) & (generation == device_generation) & ~device_aborted[tag]) begin
          @(posedge clk_emu_rx);
        end
        if ((generation != device_generation) | device_aborted[tag]) break;
        device_credit[tag]--;
        words.delete();
        words.push_back(header(TYPE_RDATA, tag, p, 3'b000, bytes));
        for (int w = 0; w < (bytes + 7) / 8; w++) begin
          logic [63:0] word;
          for (int i = 0; i < 8; i++) begin
            word[8*i +: 8] = pattern(seed, tag, p, 8 * w + i);
          end
          words.push_back(word);
        end
        device_send(words);
        while ((device_out_data.size() > 200) & (generation == device_generation)) begin
          @(posedge clk_emu_rx);
        end
      end
    end
    if (generation != device_generation) return;
    device_status(tag, device_aborted[tag] ? 2 : status, seed, 1'b0);
    device_active[tag] = 1'b0;
    device_order = device_order.find(x) with (x != tag);
  endtask

  // link down at the device: every command it holds is dropped
  task automatic take_link_down(int cycles);
    link_allowed = 1'b0;
    device_generation++;
    device_out_data.delete();
    device_out_frame.delete();
    for (int t = 0; t < TAGS; t++) begin
      device_active[t] = 1'b0;
    end
    device_order.delete();
    repeat (cycles) @(posedge clk_core);
    link_allowed = 1'b1;
  endtask

  // USB reset: the host forgets every command and the block aborts them
  bit host_in_reset = 1'b0;

  task automatic usb_reset_pulse(int usb_cycles);
    host_in_reset = 1'b1;
    @(posedge clk_usb);
    rst_usb_n = 1'b0;
    cmd_queue_data.delete();
    cmd_queue_last.delete();
    cmd_queue_bytes.delete();
    repeat (usb_cycles) @(posedge clk_usb);
    for (int t = 0; t < TAGS; t++) begin
      if (host_active[t]) begin
        host_active[t] = 1'b0;
        host_expect[t] = EXPECT_SILENT;
      end
    end
    rst_usb_n = 1'b1;
    repeat (4) @(posedge clk_usb);
    host_in_reset = 1'b0;
  endtask

  // checks
  task automatic wait_completed(int count, int limit_us);
    int waited;
    waited = 0;
    while ((completed < count) & (waited < limit_us * 1000)) begin
      @(posedge clk_usb);
      waited += 3;
    end
    if (completed < count) fail($sformatf("only %0d of %0d commands completed", completed, count));
  endtask

  task automatic wait_quiet();
    int quiet;
    quiet = 0;
    while (quiet < 2000) begin
      @(posedge clk_core);
      if ((u_dut.u_stream_scheduler.free_slots == 6'd32) & (&u_dut.u_stream_scheduler.stream_idle)) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if ($time > 64'd4000000000) begin
        fail("design never went idle");
        break;
      end
    end
  endtask

  task automatic expect_response(int tag, int code);
    int waited;
    waited = 0;
    while ((responses[tag] == 0) & (waited < 20000)) begin
      @(posedge clk_usb);
      waited++;
    end
    if (responses[tag] == 0) begin
      fail($sformatf("no response IU on tag %0d", tag));
    end else if (response_code[tag] != code) begin
      fail($sformatf("response 0x%02x on tag %0d, expected 0x%02x", response_code[tag], tag, code));
    end
    responses[tag] = 0;
  endtask

  task automatic check_idle(string name);
    wait_quiet();
    if (u_dut.u_stream_scheduler.free_slots != 6'd32) fail($sformatf("%s: free slots %0d", name, u_dut.u_stream_scheduler.free_slots));
    for (int t = 1; t < TAGS; t++) begin
      if (host_active[t] & (host_expect[t] != EXPECT_SILENT) & (host_expect[t] != EXPECT_NONE)) begin
        fail($sformatf("%s: tag %0d never completed", name, t));
      end
    end
    $display("%0t %s done: %0d commands, %0d errors", $time, name, completed, errors);
  endtask

  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_usb_n = 1'b0;
    rst_emu_rx_n = 1'b0;
    rst_emu_tx_n = 1'b0;
    rst_apb_n = 1'b0;
    repeat (200) @(posedge clk_core);
    rst_core_n = 1'b1;
    rst_usb_n = 1'b1;
    rst_emu_rx_n = 1'b1;
    rst_emu_tx_n = 1'b1;
    rst_apb_n = 1'b1;
    while (~link_is_up) @(posedge clk_core);
  endtask

  // tests
  initial begin
    int base;
    reset_all();

    // one write, one read
    send_command(1, OP_WRITE, 4, 1024, 5, 8'h00, 0, 0, 0, EXPECT_SENSE);
    wait_completed(1, 100);
    send_command(2, OP_READ, 4, 1024, 9, 8'h00, 0, 0, 0, EXPECT_SENSE);
    wait_completed(2, 100);
    check_idle("single write and read");

    // short packets
    send_command(3, OP_WRITE, 3, 512, 11, 8'h00, 0, 0, 0, EXPECT_SENSE);
    send_command(4, OP_READ, 2, 16, 13, 8'h00, 0, 0, 0, EXPECT_SENSE);
    send_command(5, OP_READ, 3, 1008, 17, 8'h00, 1, 0, 0, EXPECT_SENSE);
    send_command(6, OP_WRITE, 2, 1, 19, 8'h00, 0, 0, 0, EXPECT_SENSE);
    wait_completed(6, 200);
    check_idle("short packets");

    // three writes of 40 packets and two reads side by side
    base = completed;
    send_command(7, OP_WRITE, 40, 1024, 21, 8'h00, 16, 0, 0, EXPECT_SENSE);
    send_command(8, OP_WRITE, 40, 1024, 23, 8'h00, 16, 0, 0, EXPECT_SENSE);
    send_command(9, OP_READ, 24, 1024, 25, 8'h00, 8, 0, 0, EXPECT_SENSE);
    send_command(10, OP_WRITE, 40, 1024, 27, 8'h00, 16, 0, 0, EXPECT_SENSE);
    send_command(11, OP_READ, 40, 1024, 29, 8'h00, 40, 0, 2, EXPECT_SENSE);
    wait_completed(base + 5, 2000);
    check_idle("concurrent streams");

    // errors on the command pipe
    send_command(0, OP_READ, 1, 16, 1, 8'h00, 0, 0, 0, EXPECT_NONE);
    expect_response(0, 8'h02);
    send_command(STREAMS + 1, OP_READ, 1, 16, 1, 8'h00, 0, 0, 0, EXPECT_NONE);
    expect_response(STREAMS + 1, 8'h02);
    send_beat({120'd0, 8'h09}, 1'b1, 4'd0);
    expect_response(0, 8'h02);
    send_task_management(12, 8'h02, 3);
    expect_response(12, 8'h04);
    send_task_management(13, 8'h01, 14);
    expect_response(13, 8'h00);
    base = completed;
    send_command(15, OP_READ, 2, 64, 31, FLAG_SLOW, 0, 0, 0, EXPECT_SENSE);
    repeat (200) @(posedge clk_usb);
    send_beat({96'd0, 8'd15, 8'd0, 8'd0, 8'h01}, 1'b0, 4'd0);
    send_beat(128'd0, 1'b1, 4'd0);
    expect_response(15, 8'h0A);
    wait_completed(base + 1, 200);
    if (error_seen[2:0] != 3'b111) fail($sformatf("error bits %b after the pipe errors", error_seen));
    check_idle("command pipe errors");

    // data-out packet that nobody primed
    dout_extra = 20;
    repeat (400) @(posedge clk_usb);
    if (~error_seen[3]) fail("data error not flagged");

    // abort of an active read
    host_expect[16] = EXPECT_NONE;
    send_command(16, OP_READ, 30, 1024, 33, 8'h00, 0, 0, 0, EXPECT_NONE);
    while (host_din_packets[16] < 3) @(posedge clk_usb);
    send_task_management(tag(17), 8'h01, 16);
    expect_response(tag(17), 8'h00);
    host_active[16] = 1'b0;
    check_idle("abort of a read");

    // write ended early by the device, then a write behind it
    base = completed;
    send_command(tag(18), OP_WRITE, 20, 1024, 35, FLAG_EARLY, 20, 5, 2, EXPECT_SENSE);
    send_command(tag(19), OP_WRITE, 6, 1024, 37, 8'h00, 0, 0, 0, EXPECT_SENSE);
    send_command(tag(20), OP_WRITE, 6, 1024, 39, FLAG_STATUS_ONLY, 0, 0, 2, EXPECT_SENSE);
    wait_completed(base + 3, 500);
    check_idle("early status");

    // link down in mid-transfer
    base = completed;
    send_command(tag(21), OP_READ, 40, 1024, 41, FLAG_SLOW, 0, 0, 0, EXPECT_LINK_SENSE);
    send_command(tag(22), OP_WRITE, 40, 1024, 43, FLAG_SLOW, 0, 0, 0, EXPECT_LINK_SENSE);
    repeat (3000) @(posedge clk_usb);
    take_link_down(500);
    send_command(tag(23), OP_READ, 2, 1024, 45, 8'h00, 0, 0, 0, EXPECT_SENSE);
    wait_completed(base + 3, 500);
    if (~error_seen[5]) fail("link error not flagged");
    check_idle("link down");

    // a request from the device for a stream that has no command
    begin
      logic [63:0] words [$];
      words.push_back(header(TYPE_WREQ, STREAMS + 1, 4, 3'b000, 0));
      device_send(words);
      repeat (400) @(posedge clk_core);
      if (~error_seen[4]) fail("frame error not flagged");
    end

    // abort of an active write
    send_command(tag(26), OP_WRITE, 40, 1024, 47, 8'h00, 8, 0, 0, EXPECT_NONE);
    while (host_sent[tag(26)] < 4) @(posedge clk_usb);
    send_task_management(tag(27), 8'h01, tag(26));
    expect_response(tag(27), 8'h00);
    host_active[tag(26)] = 1'b0;
    check_idle("abort of a write");

    // abort of a command that never left the queue
    link_allowed = 1'b0;
    device_generation++;
    base = device_commands;
    send_command(tag(28), OP_READ, 2, 1024, 49, 8'h00, 0, 0, 0, EXPECT_NONE);
    send_command(tag(29), OP_WRITE, 2, 1024, 51, 8'h00, 0, 0, 0, EXPECT_SENSE);
    repeat (300) @(posedge clk_usb);
    send_task_management(tag(30), 8'h01, tag(28));
    expect_response(tag(30), 8'h00);
    host_active[tag(28)] = 1'b0;
    link_allowed = 1'b1;
    wait_completed(completed + 1, 500);
    if (device_commands != base + 1) fail("an aborted queued command reached the device");
    check_idle("abort of a queued command");

    // USB reset in mid-transfer, then the same tags again
    send_command(tag(31), OP_READ, 40, 1024, 53, 8'h00, 8, 0, 0, EXPECT_SENSE);
    send_command(tag(32), OP_WRITE, 40, 1024, 55, 8'h00, 8, 0, 0, EXPECT_SENSE);
    while ((host_din_packets[tag(31)] < 5) | (host_sent[tag(32)] < 5)) @(posedge clk_usb);
    base = device_abort_answers;
    usb_reset_pulse(40);
    check_idle("USB reset");
    if (device_abort_answers != base + 2) fail($sformatf("%0d aborts answered after the USB reset", device_abort_answers - base));
    base = completed;
    send_command(tag(31), OP_WRITE, 3, 1024, 57, 8'h00, 0, 0, 0, EXPECT_SENSE);
    send_command(tag(32), OP_READ, 3, 1024, 59, 8'h00, 0, 0, 0, EXPECT_SENSE);
    wait_completed(base + 2, 500);
    check_idle("tags after the USB reset");

    if (packets_out == 0 | packets_in == 0 | commands_accepted != device_commands + 1) begin
      fail($sformatf("counters: %0d commands accepted, %0d at the device, %0d packets out, %0d in",
                     commands_accepted, device_commands, packets_out, packets_in));
    end
    $display("%0d commands accepted (one aborted before it was sent), %0d packets staged from USB, %0d sent to USB", commands_accepted, packets_out, packets_in);

    if (errors != 0) begin
      $fatal(1, "FAIL core smoke test, %0d errors", errors);
    end
    $display("PASS core smoke test, %0d commands, longest staging packet %0d cycles", completed, longest_packet);
    $finish;
  end

  initial begin
    #(64'd6_000_000_000);
    $fatal(1, "FAIL core smoke test, time limit");
  end

endmodule
