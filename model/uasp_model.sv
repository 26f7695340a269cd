`timescale 1ns/1ps

package uasp_model;

  import uasp_config::STREAMS;

  localparam int SLOT_COUNT = 32;
  localparam int HOLD_LIMIT = 16;

  // information unit IDs
  localparam logic [7:0] IU_COMMAND = 8'h01;
  localparam logic [7:0] IU_SENSE = 8'h03;
  localparam logic [7:0] IU_RESPONSE = 8'h04;
  localparam logic [7:0] IU_TASK = 8'h05;
  localparam logic [7:0] IU_READ_READY = 8'h06;
  localparam logic [7:0] IU_WRITE_READY = 8'h07;

  // response codes
  localparam logic [7:0] RC_COMPLETE = 8'h00;
  localparam logic [7:0] RC_INVALID_IU = 8'h02;
  localparam logic [7:0] RC_NOT_SUPPORTED = 8'h04;
  localparam logic [7:0] RC_OVERLAPPED = 8'h0A;

  localparam logic [7:0] TMF_ABORT_TASK = 8'h01;

  // frame types
  localparam logic [3:0] FT_CMD = 4'h1;
  localparam logic [3:0] FT_WDATA = 4'h2;
  localparam logic [3:0] FT_RCREDIT = 4'h3;
  localparam logic [3:0] FT_ABORT = 4'h4;
  localparam logic [3:0] FT_RDATA = 4'h8;
  localparam logic [3:0] FT_WREQ = 4'h9;
  localparam logic [3:0] FT_RREQ = 4'hA;
  localparam logic [3:0] FT_STATUS = 4'hB;
  localparam logic [3:0] FT_TRAIN = 4'hF;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_IRQ_EN = 12'h004;
  localparam logic [11:0] REG_STREAMS = 12'h008;
  localparam logic [11:0] REG_LINK = 12'h010;
  localparam logic [11:0] REG_SLOTS = 12'h014;
  localparam logic [11:0] REG_ERR = 12'h018;
  localparam logic [11:0] REG_COMMANDS = 12'h01C;
  localparam logic [11:0] REG_PACKETS_OUT = 12'h020;
  localparam logic [11:0] REG_PACKETS_IN = 12'h024;
  localparam logic [11:0] REG_PACKET_CYCLES = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h5541_5350;

  // ERR bits
  localparam int ERR_TAG = 0;
  localparam int ERR_OVERLAP = 1;
  localparam int ERR_IU = 2;
  localparam int ERR_DATA = 3;
  localparam int ERR_FRAME = 4;
  localparam int ERR_LINK = 5;

  bit failed = 0;
  string fail_rule = "";

  function automatic void fail(string reason);
    string rule;
    rule = "";
    if (fail_rule != "") begin
      rule = {" [", fail_rule, "]"};
    end
    if (!failed) begin
      $display("BENCH FAIL %s%s (at %0t ps)", reason, rule, $time);
    end
    failed = 1;
    $finish;
  endfunction

  function automatic void note(string text);
    if (!failed) begin
      $display("%s", text);
    end
  endfunction

  function automatic bit write_opcode(logic [7:0] opcode);
    return opcode inside {8'h0A, 8'h2A, 8'hAA, 8'h8A};
  endfunction

  // link header
  function automatic logic [63:0] header(logic [3:0] kind, int stream, int sequence_number, int count,
                                         logic [2:0] flags, int length);
    logic [63:0] word;
    word = '0;
    word[63:60] = kind;
    word[55:48] = stream[7:0];
    word[47:40] = sequence_number[7:0];
    word[39:32] = count[7:0];
    word[18:16] = flags;
    word[15:0] = length[15:0];
    return word;
  endfunction

  function automatic int payload_words(int length);
    return (length + 7) / 8;
  endfunction

  // PRBS-31, x^31 + x^28 + 1, bit 0 of a word sent first
  function automatic logic [63:0] prbs_next(logic [63:0] previous);
    logic [127:0] bits;
    bits = {64'd0, previous};
    for (int i = 64; i < 128; i++) begin
      bits[i] = bits[i - 28] ^ bits[i - 31];
    end
    return bits[127:64];
  endfunction

  // test data, a function of command, packet and word so that misrouted data shows
  function automatic logic [63:0] pattern_word(int unsigned uid, int unsigned packet, int unsigned word);
    logic [63:0] x;
    x = {uid[19:0], packet[11:0], word[11:0], 20'h5A3C9};
    x = x ^ (x >> 31);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 29);
    x = x * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 32);
    return x;
  endfunction

  function automatic logic [63:0] byte_mask(int bytes);
    logic [63:0] mask;
    mask = '0;
    for (int i = 0; i < 8; i++) begin
      if (i < bytes) begin
        mask[8 * i +: 8] = 8'hFF;
      end
    end
    return mask;
  endfunction

  // expected payload word w of a packet, unused bytes cleared
  function automatic logic [63:0] packet_word(int unsigned uid, int unsigned packet, int size, int w);
    int remaining;
    remaining = size - 8 * w;
    if (remaining >= 8) begin
      return pattern_word(uid, packet, w);
    end
    return pattern_word(uid, packet, w) & byte_mask(remaining);
  endfunction

  // a string ternary inside $sformatf is padded to the longer operand, so names come from here
  function automatic string access_name(bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic string ready_name(logic [7:0] id);
    if (id == IU_WRITE_READY) begin
      return "Write Ready";
    end
    return "Read Ready";
  endfunction

  function automatic string hex_bytes(logic [7:0] data[], int count);
    string text;
    text = "";
    for (int i = 0; i < count; i++) begin
      text = {text, $sformatf("%02x", data[i])};
    end
    return text;
  endfunction

  class command;
    int unsigned uid;
    int tag;
    bit write;
    logic [7:0] iu[32];
    int sizes[$];

    // device plan
    int ask_total;
    int chunk;
    int ahead;
    bit mark_last;
    int status_after;
    int status_delay;
    bit status_hold;
    bit request_hold;
    bit request_released;
    bit extra_rdata;
    bit late_rdata;
    int abort_delay;
    logic [7:0] status_payload[32];

    // host plan
    bit host_hold;

    // progress
    int seq;
    bit accepted;
    bit at_device;
    bit device_status_sent;
    bit abort_requested;
    bit abort_frame_seen;
    bit abort_answer_sent;
    bit usb_reset_aborted;
    bit linkdown_allowed;
    bit finished;
    bit status_released;
    int requested;
    bit wreq_last_sent;
    int credit;
    int device_packets;
    int host_primed;
    int host_sent;
    int host_din_primes;
    int host_din_packets;
    bit ready_offered;
    longint ready_offer_cycle;
    bit ready_received;

    // device bookkeeping
    int device_asked;
    int rdata_queued;
    bit status_queued;
    longint status_due;
    longint answer_due;
    realtime usb_reset_time;

    function new(int unsigned uid_value, int tag_value, bit write_value, int packet_count,
                 int packet_size);
      uid = uid_value;
      tag = tag_value;
      write = write_value;
      for (int i = 0; i < packet_count; i++) begin
        sizes.push_back(packet_size);
      end
      ask_total = packet_count;
      chunk = 16;
      ahead = 255;
      mark_last = 1;
      status_after = packet_count;
      status_delay = 0;
      status_hold = 0;
      request_hold = 0;
      request_released = 0;
      extra_rdata = 0;
      late_rdata = 0;
      abort_delay = 0;
      host_hold = 0;
      seq = -1;
      accepted = 0;
      at_device = 0;
      device_status_sent = 0;
      abort_requested = 0;
      abort_frame_seen = 0;
      abort_answer_sent = 0;
      usb_reset_aborted = 0;
      linkdown_allowed = 0;
      finished = 0;
      status_released = 0;
      requested = 0;
      wreq_last_sent = 0;
      credit = 0;
      device_packets = 0;
      host_primed = 0;
      host_sent = 0;
      host_din_primes = 0;
      host_din_packets = 0;
      ready_offered = 0;
      ready_offer_cycle = 0;
      ready_received = 0;
      device_asked = 0;
      rdata_queued = 0;
      status_queued = 0;
      status_due = 0;
      answer_due = 0;
      usb_reset_time = 0;
      build_iu();
      build_status();
    endfunction

    function int packets();
      return sizes.size();
    endfunction

    function void set_sizes(int list[$]);
      sizes = list;
      ask_total = list.size();
      status_after = list.size();
    endfunction

    // Command IU: the CDB carries the command's uid and packet count
    function void build_iu();
      foreach (iu[i]) begin
        iu[i] = 8'h00;
      end
      iu[0] = IU_COMMAND;
      iu[2] = tag[15:8];
      iu[3] = tag[7:0];
      iu[9] = uid[7:0];
      iu[16] = write ? 8'h2A : 8'h28;
      iu[18] = uid[31:24];
      iu[19] = uid[23:16];
      iu[20] = uid[15:8];
      iu[21] = uid[7:0];
      iu[22] = 8'(sizes.size() >> 8);
      iu[23] = 8'(sizes.size());
      iu[25] = 8'hC3;
    endfunction

    // STATUS payload: bytes 0 to 3 are junk, since the block replaces them
    function void build_status();
      logic [63:0] x;
      foreach (status_payload[i]) begin
        status_payload[i] = 8'h00;
      end
      x = pattern_word(uid, 16'hFFF, 0);
      status_payload[0] = 8'hDE;
      status_payload[1] = 8'hAD;
      status_payload[2] = 8'hBE;
      status_payload[3] = 8'hEF;
      status_payload[6] = x[0] ? 8'h02 : 8'h00;
      if (x[0]) begin
        status_payload[15] = 8'd18;
        for (int i = 16; i < 32; i++) begin
          status_payload[i] = 8'(pattern_word(uid, 16'hFFE, i) >> 5);
        end
      end
    endfunction
  endclass

  typedef enum int {SEND_REQUEST, SEND_RDATA, SEND_STATUS, SEND_ANSWER} send_kind_t;

  // one frame from the device
  class frame;
    send_kind_t kind;
    command cmd;
    logic [63:0] words[$];
    int count;
    bit last;
    bit counted;

    function new(send_kind_t kind_value, command cmd_value);
      kind = kind_value;
      cmd = cmd_value;
      count = 0;
      last = 0;
      counted = 1;
    endfunction
  endclass

  typedef enum int {ITEM_COMMAND, ITEM_TASK, ITEM_BAD} item_kind_t;

  // one IU on the command pipe
  class iu_item;
    item_kind_t kind;
    command cmd;
    int tag;
    logic [7:0] function_code;
    int managed;
    logic [7:0] expected_code;
    int error_bit;
    logic [127:0] data[$];
    logic [3:0] bytes[$];

    function new(item_kind_t kind_value);
      kind = kind_value;
      cmd = null;
      tag = 0;
      function_code = 8'h00;
      managed = 0;
      expected_code = 8'h00;
      error_bit = -1;
    endfunction

    function void add_beat(logic [127:0] beat, int byte_count);
      data.push_back(beat);
      bytes.push_back(4'(byte_count));
    endfunction
  endclass

  class scoreboard;
    command by_uid[int unsigned];
    command host_active[int];
    command zombies[int];
    command device_cmd[int];
    command cmd_queue[$];
    command device_order[$];
    command pending_abort[int];
    logic [7:0] expect_response[int][$];

    int next_seq;
    int unsigned next_uid;
    logic [31:0] err_expected;
    logic [31:0] err_dontcare;
    int commands_min;
    int commands_max;
    int packets_out_min;
    int packets_out_max;
    int packets_in_min;
    int packets_in_max;
    longint usb_cycle;
    int din_packets;
    int dout_packets;
    bit device_up;
    realtime device_down_time;

    // snapshots taken when a Sense IU is first offered
    int offer_din_packets[int];
    int offer_open_din[int];
    int offer_unsent[int];
    int offer_abort_unsent[int];

    function new();
      next_seq = 0;
      next_uid = 1;
      err_expected = '0;
      err_dontcare = '0;
      commands_min = 0;
      commands_max = 0;
      packets_out_min = 0;
      packets_out_max = 0;
      packets_in_min = 0;
      packets_in_max = 0;
      usb_cycle = 0;
      din_packets = 0;
      dout_packets = 0;
      device_up = 0;
      device_down_time = 0;
    endfunction

    function command new_command(int tag, bit write, int packet_count, int packet_size);
      command c;
      c = new(next_uid, tag, write, packet_count, packet_size);
      by_uid[next_uid] = c;
      next_uid++;
      return c;
    endfunction

    function bit tag_free(int tag);
      return !host_active.exists(tag) && !zombies.exists(tag) && !pending_abort.exists(tag) &&
             !(expect_response.exists(tag) && expect_response[tag].size() != 0);
    endfunction

    function void expect_code(int tag, logic [7:0] code);
      expect_response[tag].push_back(code);
    endfunction

    // host side

    function void host_item_sent(iu_item item);
      command c;
      case (item.kind)
        ITEM_COMMAND: begin
          c = item.cmd;
          if (c.tag == 0 || c.tag > STREAMS) begin
            expect_code(c.tag, RC_INVALID_IU);
            err_expected[ERR_TAG] = 1;
          end else if (host_active.exists(c.tag)) begin
            expect_code(c.tag, RC_OVERLAPPED);
            err_expected[ERR_OVERLAP] = 1;
          end else begin
            if (zombies.exists(c.tag) || pending_abort.exists(c.tag)) begin
              fail($sformatf("bench: tag %0d reused while still held", c.tag));
            end
            c.accepted = 1;
            // the block may take it before it sees the link go down, and then end it so
            if (!device_up && $realtime - device_down_time < 2000.0) begin
              c.linkdown_allowed = 1;
            end
            c.seq = next_seq;
            next_seq = (next_seq + 1) % 256;
            host_active[c.tag] = c;
            cmd_queue.push_back(c);
            commands_min++;
            commands_max++;
          end
        end
        ITEM_TASK: begin
          if (item.function_code != TMF_ABORT_TASK) begin
            expect_code(item.tag, RC_NOT_SUPPORTED);
          end else if (!host_active.exists(item.managed)) begin
            expect_code(item.tag, RC_COMPLETE);
          end else begin
            c = host_active[item.managed];
            c.abort_requested = 1;
            pending_abort[item.tag] = c;
          end
        end
        ITEM_BAD: begin
          expect_code(item.tag, item.expected_code);
          if (item.error_bit >= 0) begin
            err_expected[item.error_bit] = 1;
          end
        end
        default: begin
        end
      endcase
    endfunction

    function command lookup_host(int stream, string what);
      if (host_active.exists(stream)) begin
        return host_active[stream];
      end
      if (zombies.exists(stream)) begin
        if (zombies[stream].device_status_sent) begin
          return zombies[stream];
        end
        fail($sformatf("%s on tag %0d after its command was aborted by the USB reset", what, stream));
      end
      fail($sformatf("%s on tag %0d, which has no command", what, stream));
      return null;
    endfunction

    // first cycle of an IU on usb_sts_
    function void host_sts_offer(int stream, logic [127:0] beat, int open_din_stream, int unsent);
      logic [7:0] id;
      command c;
      id = beat[7:0];
      if (id == IU_WRITE_READY || id == IU_READ_READY) begin
        c = lookup_host(stream, ready_name(id));
        if (c.write != (id == IU_WRITE_READY)) begin
          fail($sformatf("%s offered for a %s on tag %0d", ready_name(id), access_name(c.write), stream));
        end
        if (c.ready_offered) begin
          fail($sformatf("second Read/Write Ready for tag %0d", stream));
        end
        if (c.write && c.requested == 0) begin
          fail($sformatf("Write Ready for tag %0d before the device asked for data", stream));
        end
        if (!c.write && c.device_packets == 0) begin
          fail($sformatf("Read Ready for tag %0d before any read data was sent", stream));
        end
        c.ready_offered = 1;
        c.ready_offer_cycle = usb_cycle;
      end else if (id == IU_SENSE) begin
        offer_din_packets[stream] = host_active.exists(stream) ? host_active[stream].host_din_packets :
                                    zombies.exists(stream) ? zombies[stream].host_din_packets : -1;
        offer_open_din[stream] = open_din_stream;
        offer_unsent[stream] = unsent;
      end else if (id == IU_RESPONSE && pending_abort.exists(stream)) begin
        c = pending_abort[stream];
        offer_abort_unsent[stream] = c.host_primed - c.host_sent;
        // with no ABORT frame the stream had ended, so its data-in packets past staging go first
        if (!c.abort_frame_seen && !c.write &&
            (c.host_din_packets != c.host_din_primes || open_din_stream == stream)) begin
          fail($sformatf("Response 0x00 for the abort of tag %0d offered with %0d of %0d primed data-in packets sent (Model check, Decisions: Response after the data-in packets that had left staging)",
                         c.tag, c.host_din_packets, c.host_din_primes));
        end
      end
    endfunction

    function void host_ready_received(int stream, logic [7:0] id);
      command c;
      c = lookup_host(stream, "Read/Write Ready");
      if (c.ready_received) begin
        fail($sformatf("second Read/Write Ready accepted for tag %0d", stream));
      end
      c.ready_received = 1;
    endfunction

    function void finish_host(command c);
      c.finished = 1;
      if (host_active.exists(c.tag) && host_active[c.tag] == c) begin
        host_active.delete(c.tag);
      end
      if (zombies.exists(c.tag) && zombies[c.tag] == c) begin
        zombies.delete(c.tag);
      end
      for (int i = cmd_queue.size() - 1; i >= 0; i--) begin
        if (cmd_queue[i] == c) begin
          cmd_queue.delete(i);
        end
      end
    endfunction

    function bit sense_matches(logic [7:0] iu[32], int tag, logic [7:0] payload[32]);
      if (iu[0] != IU_SENSE || iu[1] != 0 || iu[2] != tag[15:8] || iu[3] != tag[7:0]) begin
        return 0;
      end
      for (int i = 4; i < 32; i++) begin
        if (iu[i] != payload[i]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function void linkdown_payload(output logic [7:0] payload[32]);
      foreach (payload[i]) begin
        payload[i] = 8'h00;
      end
      payload[6] = 8'h02;
      payload[15] = 8'd16;
      payload[16] = 8'h70;
      payload[18] = 8'h0B;
      payload[23] = 8'h08;
    endfunction

    function void host_sense(int stream, logic [7:0] iu[32]);
      command c;
      logic [7:0] linkdown[32];
      bit device_content;
      bit linkdown_content;
      c = lookup_host(stream, "Sense IU");
      if (c.abort_frame_seen) begin
        fail($sformatf("Sense IU for tag %0d, whose command was aborted by an ABORT frame", stream));
      end
      linkdown_payload(linkdown);
      device_content = sense_matches(iu, stream, c.status_payload);
      linkdown_content = sense_matches(iu, stream, linkdown);
      if (device_content) begin
        if (!c.device_status_sent) begin
          fail($sformatf("Sense IU for tag %0d before the device sent its STATUS", stream));
        end
      end else if (linkdown_content) begin
        if (!c.linkdown_allowed) begin
          fail($sformatf("link-down Sense IU for tag %0d without a link-down", stream));
        end
      end else begin
        fail($sformatf("Sense IU content for tag %0d: got %s", stream, hex_bytes(iu, 32)));
      end

      // drains
      if (!offer_din_packets.exists(stream)) begin
        fail($sformatf("Sense IU for tag %0d was never offered", stream));
      end
      if (c.write) begin
        if (offer_unsent[stream] != 0) begin
          fail($sformatf("Sense IU for write tag %0d offered with %0d primed packets not yet sent",
                         stream, offer_unsent[stream]));
        end
      end else begin
        if (offer_open_din[stream] == stream) begin
          fail($sformatf("Sense IU for read tag %0d offered inside its data-in packet", stream));
        end
        if (device_content && !c.linkdown_allowed && offer_din_packets[stream] != c.device_packets) begin
          fail($sformatf("Sense IU for read tag %0d offered after %0d of %0d data-in packets",
                         stream, offer_din_packets[stream], c.device_packets));
        end
        if (c.host_din_packets > c.device_packets) begin
          fail($sformatf("read tag %0d received more packets than the device sent", stream));
        end
      end
      offer_din_packets.delete(stream);
      finish_host(c);
    endfunction

    function void host_response(int stream, logic [7:0] code);
      command c;
      if (pending_abort.exists(stream)) begin
        c = pending_abort[stream];
        if (code != RC_COMPLETE) begin
          fail($sformatf("Response 0x%02x for the ABORT TASK on tag %0d", code, stream));
        end
        if (!c.linkdown_allowed && c.abort_frame_seen && !c.abort_answer_sent) begin
          fail($sformatf("abort of tag %0d completed before the device answered the ABORT", c.tag));
        end
        if (!c.linkdown_allowed && !c.abort_frame_seen && c.at_device && !c.device_status_sent) begin
          fail($sformatf("abort of tag %0d completed with no ABORT frame to the device", c.tag));
        end
        if (!offer_abort_unsent.exists(stream) || offer_abort_unsent[stream] != 0) begin
          fail($sformatf("abort of tag %0d completed with primed packets not yet sent", c.tag));
        end
        offer_abort_unsent.delete(stream);
        pending_abort.delete(stream);
        if (!c.finished) begin
          finish_host(c);
        end
        return;
      end
      if (!expect_response.exists(stream) || expect_response[stream].size() == 0) begin
        fail($sformatf("unexpected Response 0x%02x on tag %0d", code, stream));
      end
      if (expect_response[stream][0] != code) begin
        fail($sformatf("Response on tag %0d: got 0x%02x, expected 0x%02x", stream, code,
                       expect_response[stream][0]));
      end
      void'(expect_response[stream].pop_front());
    endfunction

    // first cycle of a prime offer
    function void host_prime_offer(int stream, bit dir, int packets, int unsent);
      command c;
      c = lookup_host(stream, "prime");
      if (c.finished) begin
        fail($sformatf("prime for finished tag %0d", stream));
      end
      if (dir != !c.write) begin
        fail($sformatf("prime direction %0d for tag %0d", dir, stream));
      end
      if (dir == 0) begin
        if (packets < 1 || packets > HOLD_LIMIT) begin
          fail($sformatf("data-out prime of %0d packets on tag %0d", packets, stream));
        end
        if (c.host_primed == 0 && !(c.ready_offered && c.ready_offer_cycle < usb_cycle)) begin
          fail($sformatf("first data-out prime of tag %0d offered before its Write Ready", stream));
        end
        if (c.host_primed + packets > c.requested) begin
          fail($sformatf("tag %0d primed for %0d packets, the device asked for %0d", stream,
                         c.host_primed + packets, c.requested));
        end
        if (unsent + packets > HOLD_LIMIT) begin
          fail($sformatf("tag %0d would hold %0d slots (%0d primed and not sent, %0d more)", stream,
                         unsent + packets, unsent, packets));
        end
      end else begin
        if (packets != 1) begin
          fail($sformatf("data-in prime of %0d packets on tag %0d", packets, stream));
        end
        if (c.host_din_primes == 0 && !(c.ready_offered && c.ready_offer_cycle < usb_cycle)) begin
          fail($sformatf("first data-in prime of tag %0d offered before its Read Ready", stream));
        end
        if (c.host_din_primes + 1 > c.device_packets) begin
          fail($sformatf("data-in prime for tag %0d with no staged packet", stream));
        end
      end
    endfunction

    function void host_prime_taken(int stream, bit dir, int packets);
      command c;
      c = lookup_host(stream, "prime");
      if (dir == 0) begin
        c.host_primed += packets;
      end else begin
        c.host_din_primes += 1;
      end
    endfunction

    function command host_din_start(int stream);
      command c;
      int primes_left;
      c = lookup_host(stream, "data-in packet");
      primes_left = c.host_din_primes - c.host_din_packets;
      if (c.write) begin
        fail($sformatf("data-in packet on write tag %0d", stream));
      end
      if (primes_left <= 0) begin
        fail($sformatf("data-in packet on tag %0d without a prime before it", stream));
      end
      if (c.host_din_packets >= c.device_packets) begin
        fail($sformatf("data-in packet %0d on tag %0d, the device sent %0d", c.host_din_packets, stream,
                       c.device_packets));
      end
      return c;
    endfunction

    function void host_din_done(command c);
      c.host_din_packets++;
      din_packets++;
      packets_in_min++;
      packets_in_max++;
    endfunction

    function void host_dout_done(command c, bit primed);
      if (primed) begin
        c.host_sent++;
        dout_packets++;
        packets_out_max++;
      end
    endfunction

    // device side

    function command device_cmd_frame(int stream, int sequence_number, logic [7:0] payload[32]);
      int unsigned uid;
      command c;
      int position;
      uid = {payload[18], payload[19], payload[20], payload[21]};
      if (!by_uid.exists(uid)) begin
        fail($sformatf("CMD frame with an unknown CDB on tag %0d", stream));
      end
      c = by_uid[uid];
      if (!c.accepted) begin
        fail($sformatf("CMD frame on tag %0d carries the Command IU that was refused (Interface, Commands: the earlier command is not affected)",
                       stream));
      end
      for (int i = 0; i < 32; i++) begin
        if (payload[i] != c.iu[i]) begin
          fail($sformatf("CMD frame payload byte %0d for tag %0d: got 0x%02x, expected 0x%02x", i, c.tag,
                         payload[i], c.iu[i]));
        end
      end
      if (stream != c.tag) begin
        fail($sformatf("CMD frame stream %0d for tag %0d", stream, c.tag));
      end
      if (sequence_number != c.seq) begin
        fail($sformatf("CMD frame sequence %0d for tag %0d, expected %0d", sequence_number, c.tag, c.seq));
      end
      position = -1;
      foreach (cmd_queue[i]) begin
        if (cmd_queue[i] == c) begin
          position = i;
          break;
        end
      end
      if (position < 0 && c.finished) begin
        fail($sformatf("CMD frame for tag %0d sequence %0d after its command ended at the host", c.tag,
                       sequence_number));
      end
      if (position < 0) begin
        fail($sformatf("CMD frame for tag %0d sequence %0d that must not be sent", c.tag, sequence_number));
      end
      for (int i = 0; i < position; i++) begin
        if (cmd_queue[i].linkdown_allowed && !cmd_queue[i].abort_requested && !cmd_queue[i].usb_reset_aborted) begin
          fail($sformatf("CMD frame sequence %0d sent before sequence %0d (tag %0d), which the link going down left with neither its link-down Sense IU nor a new CMD frame",
                         sequence_number, cmd_queue[i].seq, cmd_queue[i].tag));
        end
        if (!cmd_queue[i].abort_requested && !cmd_queue[i].usb_reset_aborted) begin
          fail($sformatf("CMD frame sequence %0d sent before sequence %0d", sequence_number, cmd_queue[i].seq));
        end
      end
      for (int i = 0; i <= position; i++) begin
        void'(cmd_queue.pop_front());
      end
      if (device_cmd.exists(stream) && !device_cmd[stream].device_status_sent &&
          !device_cmd[stream].abort_answer_sent) begin
        fail($sformatf("CMD frame for tag %0d while the device still holds its previous command", stream));
      end
      if (c.usb_reset_aborted) begin
        if ($realtime - c.usb_reset_time > 1000.0) begin
          fail($sformatf("CMD frame for tag %0d long after the USB reset dropped it", c.tag));
        end
        zombies[c.tag] = c;
      end
      c.at_device = 1;
      c.linkdown_allowed = 0;
      device_cmd[stream] = c;
      if (c.write) begin
        device_order.push_back(c);
      end
      return c;
    endfunction

    function bit left_write_order(command w);
      return w.device_status_sent || w.abort_frame_seen || w.abort_requested || w.usb_reset_aborted ||
             (w.wreq_last_sent && w.device_packets >= w.requested);
    endfunction

    function command device_command(int stream, string what);
      if (!device_cmd.exists(stream)) begin
        fail($sformatf("%s frame for tag %0d, which the device does not hold", what, stream));
      end
      return device_cmd[stream];
    endfunction

    function void device_wdata(int stream, int packet, int length, logic [63:0] payload[$]);
      command c;
      c = device_command(stream, "WDATA");
      if (!c.write) begin
        fail($sformatf("WDATA frame for read tag %0d", stream));
      end
      if (c.abort_frame_seen) begin
        fail($sformatf("WDATA frame for tag %0d after its ABORT", stream));
      end
      if (packet != c.device_packets % 256) begin
        fail($sformatf("WDATA packet number %0d on tag %0d, expected %0d", packet, stream,
                       c.device_packets % 256));
      end
      if (c.device_packets >= c.requested) begin
        fail($sformatf("WDATA packet %0d on tag %0d beyond the %0d asked for", c.device_packets, stream,
                       c.requested));
      end
      if (length != c.sizes[c.device_packets]) begin
        fail($sformatf("WDATA packet %0d on tag %0d has %0d bytes, expected %0d", c.device_packets, stream,
                       length, c.sizes[c.device_packets]));
      end
      for (int w = 0; w < payload.size(); w++) begin
        logic [63:0] mask;
        mask = (length - 8 * w >= 8) ? '1 : byte_mask(length - 8 * w);
        if ((payload[w] & mask) != packet_word(c.uid, c.device_packets, length, w)) begin
          fail($sformatf("WDATA packet %0d on tag %0d word %0d: got %016x, expected %016x", c.device_packets,
                         stream, w, payload[w] & mask, packet_word(c.uid, c.device_packets, length, w)));
        end
      end
      foreach (device_order[i]) begin
        if (device_order[i] == c) begin
          break;
        end
        if (!left_write_order(device_order[i])) begin
          fail($sformatf("WDATA for tag %0d (sequence %0d) before the head write tag %0d (sequence %0d)",
                         stream, c.seq, device_order[i].tag, device_order[i].seq));
        end
      end
      while (device_order.size() > 0 && left_write_order(device_order[0]) && device_order[0] != c) begin
        void'(device_order.pop_front());
      end
      c.device_packets++;
      packets_out_min++;
    endfunction

    function void device_rcredit(int stream, int count);
      command c;
      c = device_command(stream, "RCREDIT");
      if (c.write) begin
        fail($sformatf("RCREDIT frame for write tag %0d", stream));
      end
      if (c.abort_frame_seen) begin
        fail($sformatf("RCREDIT frame for tag %0d after its ABORT", stream));
      end
      if (count < 1 || count > HOLD_LIMIT) begin
        fail($sformatf("RCREDIT of %0d on tag %0d", count, stream));
      end
      if (c.credit + count > c.requested) begin
        fail($sformatf("RCREDIT on tag %0d brings credit to %0d, the device offered %0d", stream,
                       c.credit + count, c.requested));
      end
      // the data-in path holds a few packets that have left staging
      if (c.credit + count - c.host_din_packets > HOLD_LIMIT + 6) begin
        fail($sformatf("read tag %0d credited %0d packets with only %0d delivered", stream, c.credit + count,
                       c.host_din_packets));
      end
      c.credit += count;
    endfunction

    function command device_abort(int stream);
      command c;
      c = device_command(stream, "ABORT");
      if (!c.abort_requested && !c.usb_reset_aborted) begin
        fail($sformatf("ABORT frame for tag %0d that nobody aborted", stream));
      end
      if (c.abort_frame_seen) begin
        fail($sformatf("second ABORT frame for tag %0d", stream));
      end
      if (c.finished) begin
        fail($sformatf("ABORT frame for tag %0d after its command finished", stream));
      end
      c.abort_frame_seen = 1;
      return c;
    endfunction

    function void device_sent_request(command c, int count, bit last);
      c.requested += count;
      if (last) begin
        c.wreq_last_sent = 1;
      end
    endfunction

    function void device_sent_rdata(command c);
      c.device_packets++;
    endfunction

    function void device_sent_status(command c, bit answer);
      if (answer) begin
        c.abort_answer_sent = 1;
      end else begin
        c.device_status_sent = 1;
      end
    endfunction

    function void device_link_down();
      command c;
      if (device_up) begin
        err_expected[ERR_LINK] = 1;
      end
      foreach (host_active[tag]) begin
        c = host_active[tag];
        c.linkdown_allowed = 1;
      end
      foreach (device_cmd[tag]) begin
        c = device_cmd[tag];
        c.at_device = 0;
        if (zombies.exists(tag) && zombies[tag] == c) begin
          zombies.delete(tag);
        end
      end
      device_cmd.delete();
      device_order.delete();
      device_up = 0;
      device_down_time = $realtime;
    endfunction

    function void device_link_up();
      device_up = 1;
    endfunction

    // resets

    function void usb_reset();
      command c;
      foreach (host_active[tag]) begin
        c = host_active[tag];
        c.usb_reset_aborted = 1;
        c.usb_reset_time = $realtime;
        if (c.at_device) begin
          zombies[tag] = c;
        end
      end
      host_active.delete();
      pending_abort.delete();
      expect_response.delete();
      offer_din_packets.delete();
      offer_abort_unsent.delete();
      packets_in_max = 1 << 30;
      packets_out_max = 1 << 30;
      commands_max++;
    endfunction

    function void zombie_answered(command c);
      if (zombies.exists(c.tag) && zombies[c.tag] == c) begin
        zombies.delete(c.tag);
      end
    endfunction

    function void core_reset();
      command c;
      foreach (host_active[tag]) begin
        host_active[tag].finished = 1;
      end
      foreach (device_cmd[tag]) begin
        device_cmd[tag].finished = 1;
      end
      host_active.delete();
      zombies.delete();
      pending_abort.delete();
      expect_response.delete();
      cmd_queue.delete();
      device_cmd.delete();
      device_order.delete();
      offer_din_packets.delete();
      offer_abort_unsent.delete();
      next_seq = 0;
      err_expected = '0;
      err_dontcare = '0;
      commands_min = 0;
      commands_max = 0;
      packets_out_min = 0;
      packets_out_max = 0;
      packets_in_min = 0;
      packets_in_max = 0;
      device_up = 0;
    endfunction

    // quiescence

    function string busy_text();
      string text;
      text = "";
      foreach (host_active[tag]) begin
        text = {text, $sformatf(" tag%0d(%s seq%0d dev%0d req%0d primed%0d sent%0d din%0d)", tag,
                                access_name(host_active[tag].write), host_active[tag].seq,
                                host_active[tag].device_packets, host_active[tag].requested,
                                host_active[tag].host_primed, host_active[tag].host_sent,
                                host_active[tag].host_din_packets)};
      end
      foreach (zombies[tag]) begin
        text = {text, $sformatf(" zombie%0d", tag)};
      end
      foreach (pending_abort[tag]) begin
        text = {text, $sformatf(" abort%0d", tag)};
      end
      foreach (expect_response[tag]) begin
        if (expect_response[tag].size() != 0) begin
          text = {text, $sformatf(" response%0d", tag)};
        end
      end
      return text;
    endfunction

    function bit idle();
      foreach (expect_response[tag]) begin
        if (expect_response[tag].size() != 0) begin
          return 0;
        end
      end
      return host_active.size() == 0 && zombies.size() == 0 && pending_abort.size() == 0;
    endfunction
  endclass

endpackage
