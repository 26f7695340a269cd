  // USB controller and host

  localparam int PIPE_STS = 0;
  localparam int PIPE_DIN = 1;
  localparam int PIPE_PRIME = 2;

  // the reset synchronizers need a few cycles before a port must go quiet
  localparam int USB_GRACE = 4;
  localparam int CORE_GRACE = 10;

  bit started = 0;
  int core_epoch = 0;
  int usb_reset_edges = 0;
  int core_reset_edges = 0;
  bit core_window = 0;

  // command pipe
  iu_item cmd_items[$];
  iu_item cmd_item = null;
  int cmd_beat = 0;
  bit cmd_dropped = 0;
  int cmd_gap_percent = 0;
  bit cmd_hold_mid = 0;
  bit cmd_first_after_reset = 0;
  int cmd_item_gap = 0;
  int cmd_gap_left = 0;

  // data-out pipe
  bit dout_active = 0;
  command dout_cmd = null;
  int dout_stream = 0;
  int dout_size = 0;
  int dout_packet = 0;
  int dout_beat = 0;
  int dout_epoch = 0;
  bit dout_primed = 0;
  bit dout_dropped = 0;
  int dout_gap_percent = 0;
  bit dout_hold = 0;
  int inject_stream[$];
  int inject_size[$];

  // outbound pipes
  int sts_ready_percent = 100;
  int din_ready_percent = 100;
  int prime_ready_percent = 100;
  bit sts_pause = 0;
  bit din_pause = 0;
  bit prime_pause = 0;
  bit out_pending[3] = '{0, 0, 0};
  logic [148:0] out_held[3] = '{'0, '0, '0};
  bit out_open[3] = '{0, 0, 0};
  bit out_closing[3] = '{0, 0, 0};
  int out_budget[3] = '{0, 0, 0};
  int out_beats[3] = '{0, 0, 0};
  int out_stream[3] = '{0, 0, 0};
  bit trace_usb = 0;
  bit sts_new = 0;
  bit prime_new = 0;

  int din_stop_after = -1;
  int sts_stop_after = -1;
  int dout_stop_after = -1;

  logic [7:0] sts_bytes[48];
  command din_cmd = null;
  int din_size = 0;
  int din_index = 0;

  function automatic int host_unsent(int stream);
    if (sb.host_active.exists(stream) && sb.host_active[stream].write) begin
      return sb.host_active[stream].host_primed - sb.host_active[stream].host_sent;
    end
    return 0;
  endfunction

  function automatic int bytes_field(int size, int beat);
    int remaining;
    remaining = size - 16 * beat;
    return remaining >= 16 ? 0 : remaining;
  endfunction

  function automatic logic [127:0] packet_beat(int unsigned uid, int packet, int size, int beat);
    return {packet_word(uid, packet, size, 2 * beat + 1), packet_word(uid, packet, size, 2 * beat)};
  endfunction

  function automatic logic [127:0] beat_mask(int size, int beat);
    logic [127:0] mask;
    int remaining;
    remaining = size - 16 * beat;
    mask = '0;
    for (int i = 0; i < 16; i++) begin
      if (i < remaining) begin
        mask[8 * i +: 8] = 8'hFF;
      end
    end
    return mask;
  endfunction

  // IU builders

  function automatic iu_item command_item(command c);
    iu_item item;
    logic [127:0] beat;
    item = new(ITEM_COMMAND);
    item.cmd = c;
    item.tag = c.tag;
    for (int b = 0; b < 2; b++) begin
      beat = '0;
      for (int i = 0; i < 16; i++) begin
        beat[8 * i +: 8] = c.iu[16 * b + i];
      end
      item.add_beat(beat, 0);
    end
    return item;
  endfunction

  function automatic iu_item task_item(int tag, logic [7:0] function_code, int managed);
    iu_item item;
    logic [127:0] beat;
    item = new(ITEM_TASK);
    item.tag = tag;
    item.function_code = function_code;
    item.managed = managed;
    beat = '0;
    beat[7:0] = IU_TASK;
    beat[23:16] = tag[15:8];
    beat[31:24] = tag[7:0];
    beat[39:32] = function_code;
    beat[55:48] = managed[15:8];
    beat[63:56] = managed[7:0];
    item.add_beat(beat, 0);
    return item;
  endfunction

  // an IU that the block must refuse with Response 0x02
  function automatic iu_item bad_item(int tag, logic [7:0] id, int beats, int last_bytes, int error_bit);
    iu_item item;
    logic [127:0] beat;
    item = new(ITEM_BAD);
    item.tag = tag;
    item.expected_code = RC_INVALID_IU;
    item.error_bit = error_bit;
    for (int b = 0; b < beats; b++) begin
      beat = '0;
      if (b == 0) begin
        beat[7:0] = id;
        beat[23:16] = tag[15:8];
        beat[31:24] = tag[7:0];
      end
      if (b == 1 && id == IU_COMMAND) begin
        beat[7:0] = 8'h28;
      end
      item.add_beat(beat, b == beats - 1 ? last_bytes : 0);
    end
    return item;
  endfunction

  task automatic issue(command c);
    cmd_items.push_back(command_item(c));
  endtask

  task automatic issue_task(int tag, logic [7:0] function_code, int managed);
    cmd_items.push_back(task_item(tag, function_code, managed));
  endtask

  function automatic bit host_quiet();
    return cmd_items.size() == 0 && cmd_item == null && !dout_active && inject_stream.size() == 0;
  endfunction

  // resets

  task automatic usb_reset_begin();
    sb.usb_reset();
    cmd_items.delete();
    cmd_item = null;
    dout_active = 0;
    inject_stream.delete();
    inject_size.delete();
    din_cmd = null;
    for (int p = 0; p < 3; p++) begin
      out_beats[p] = 0;
      out_open[p] = 0;
    end
  endtask

  task automatic core_reset_begin();
    core_epoch++;
    core_window = 1;
    sb.core_reset();
    if (cmd_item != null && cmd_beat > 0) begin
      cmd_dropped = 1;
    end
    if (dout_active && dout_beat > 0) begin
      dout_dropped = 1;
    end
    device_core_reset();
  endtask

  // outbound rules

  // stability, quiet ports in reset, and the closing of a packet cut by a core reset
  task automatic check_outbound(int pipe, string name, bit valid, bit ready, logic [148:0] signals, int stream,
                                bit last);
    bit fire;
    fire = valid && ready;
    if (out_pending[pipe] && rst_usb_n && usb_reset_edges == 0) begin
      if (!valid) begin
        fail($sformatf("%s valid dropped before the beat was taken", name));
      end
      if (core_window) begin
        if (out_held[pipe][148:133] != signals[148:133] && pipe != PIPE_PRIME) begin
          fail($sformatf("%s stream changed while a beat waited", name));
        end
      end else if (out_held[pipe] != signals) begin
        fail($sformatf("%s signals changed while valid waited for ready", name));
      end
    end
    if (usb_reset_edges > USB_GRACE && valid) begin
      fail($sformatf("%s valid while rst_usb_n is asserted", name));
    end

    if (core_reset_edges == CORE_GRACE) begin
      out_closing[pipe] = out_open[pipe] || valid;
      out_budget[pipe] = valid ? 1 : 0;
    end
    if (core_reset_edges > CORE_GRACE && valid && !out_closing[pipe]) begin
      fail($sformatf("%s valid while rst_core_n is asserted", name));
    end
    if (fire && out_closing[pipe]) begin
      if (pipe == PIPE_PRIME || last) begin
        out_closing[pipe] = 0;
      end else if (out_budget[pipe] > 0) begin
        out_budget[pipe]--;
      end else begin
        fail($sformatf("%s packet cut by the core reset did not end with last on its next beat", name));
      end
    end
    if (fire && !last && pipe != PIPE_PRIME) begin
      out_open[pipe] = 1;
    end
    if (fire && last) begin
      out_open[pipe] = 0;
    end
    out_pending[pipe] = valid && !ready;
    out_held[pipe] = signals;
  endtask

  task automatic check_inbound(string name, bit ready, bit open);
    if (usb_reset_edges > USB_GRACE && ready) begin
      fail($sformatf("%s ready while rst_usb_n is asserted", name));
    end
    if (core_reset_edges > CORE_GRACE && ready && !open) begin
      fail($sformatf("%s ready while rst_core_n is asserted", name));
    end
  endtask

  // monitors

  task automatic monitor_sts(bit fire);
    int total;
    logic [7:0] iu[32];
    logic [7:0] id;
    bit in_window;
    if (!rst_usb_n) begin
      out_beats[PIPE_STS] = 0;
      return;
    end
    in_window = core_window;
    if (sts_new && out_beats[PIPE_STS] == 0 && !in_window && usb_sts_data[7:0] == IU_RESPONSE &&
        sb.pending_abort.exists(usb_sts_stream) && !sb.pending_abort[usb_sts_stream].abort_frame_seen &&
        usb_prime_valid && usb_prime_dir && usb_prime_stream == usb_sts_stream) begin
      fail($sformatf("Response 0x00 for the abort of tag %0d offered while a data-in prime of the tag waits (Model check, Decisions: Response after the data-in packets that had left staging)",
                     usb_sts_stream));
    end
    if (sts_new && out_beats[PIPE_STS] == 0 && !in_window) begin
      sb.host_sts_offer(usb_sts_stream, usb_sts_data, din_cmd != null ? din_cmd.tag : -1,
                        host_unsent(usb_sts_stream));
    end
    if (!fire) begin
      return;
    end
    if (out_beats[PIPE_STS] == 0) begin
      out_stream[PIPE_STS] = usb_sts_stream;
    end else if (usb_sts_stream != out_stream[PIPE_STS]) begin
      fail($sformatf("usb_sts_stream changed inside an IU (%0d, %0d)", out_stream[PIPE_STS], usb_sts_stream));
    end
    if (!usb_sts_last && usb_sts_bytes != 0) begin
      fail("usb_sts_bytes below 16 on a beat that is not the last");
    end
    if (out_beats[PIPE_STS] < 3) begin
      for (int i = 0; i < 16; i++) begin
        sts_bytes[16 * out_beats[PIPE_STS] + i] = usb_sts_data[8 * i +: 8];
      end
    end
    out_beats[PIPE_STS]++;
    if (!usb_sts_last) begin
      if (out_beats[PIPE_STS] > 2 && !in_window) begin
        fail("IU on usb_sts_ longer than 2 beats");
      end
      return;
    end
    total = 16 * (out_beats[PIPE_STS] - 1) + (usb_sts_bytes == 0 ? 16 : usb_sts_bytes);
    out_beats[PIPE_STS] = 0;
    if (in_window) begin
      return;
    end
    id = sts_bytes[0];
    for (int i = 0; i < 32; i++) begin
      iu[i] = sts_bytes[i];
    end
    if (iu[2] != usb_sts_stream[15:8] || iu[3] != usb_sts_stream[7:0]) begin
      fail($sformatf("IU 0x%02x tag %02x%02x on usb_sts_stream %0d", id, iu[2], iu[3], usb_sts_stream));
    end
    if (iu[1] != 0) begin
      fail($sformatf("IU 0x%02x byte 1 is 0x%02x", id, iu[1]));
    end
    case (id)
      IU_SENSE: begin
        if (total != 32) begin
          fail($sformatf("Sense IU of %0d bytes", total));
        end
        sb.host_sense(usb_sts_stream, iu);
      end
      IU_RESPONSE: begin
        if (total != 8) begin
          fail($sformatf("Response IU of %0d bytes", total));
        end
        if (iu[4] != 0 || iu[5] != 0 || iu[6] != 0) begin
          fail("Response IU bytes 4 to 6 not zero");
        end
        sb.host_response(usb_sts_stream, iu[7]);
      end
      IU_READ_READY, IU_WRITE_READY: begin
        if (total != 4) begin
          fail($sformatf("Read/Write Ready IU of %0d bytes", total));
        end
        sb.host_ready_received(usb_sts_stream, id);
      end
      default: begin
        fail($sformatf("IU ID 0x%02x on usb_sts_", id));
      end
    endcase
  endtask

  task automatic monitor_din(bit fire);
    logic [127:0] mask;
    logic [127:0] expected;
    if (!rst_usb_n) begin
      out_beats[PIPE_DIN] = 0;
      din_cmd = null;
      return;
    end
    if (!fire) begin
      return;
    end
    if (out_beats[PIPE_DIN] == 0) begin
      out_stream[PIPE_DIN] = usb_din_stream;
      din_cmd = null;
      if (!core_window && rst_usb_n) begin
        din_cmd = sb.host_din_start(usb_din_stream);
        din_index = din_cmd.host_din_packets;
        din_size = din_cmd.sizes[din_index];
      end
    end else if (usb_din_stream != out_stream[PIPE_DIN]) begin
      fail($sformatf("usb_din_stream changed inside a packet (%0d, %0d)", out_stream[PIPE_DIN], usb_din_stream));
    end
    if (!usb_din_last && usb_din_bytes != 0) begin
      fail("usb_din_bytes below 16 on a beat that is not the last");
    end
    if (core_window) begin
      din_cmd = null;
    end
    if (din_cmd != null) begin
      if (16 * out_beats[PIPE_DIN] >= din_size) begin
        fail($sformatf("data-in packet %0d on tag %0d longer than %0d bytes", din_index, din_cmd.tag, din_size));
      end
      mask = beat_mask(din_size, out_beats[PIPE_DIN]);
      expected = packet_beat(din_cmd.uid, din_index, din_size, out_beats[PIPE_DIN]);
      if ((usb_din_data & mask) != expected) begin
        fail($sformatf("data-in packet %0d on tag %0d beat %0d: got %032x, expected %032x", din_index,
                       din_cmd.tag, out_beats[PIPE_DIN], usb_din_data & mask, expected));
      end
      if (usb_din_last) begin
        if (16 * (out_beats[PIPE_DIN] + 1) < din_size) begin
          fail($sformatf("data-in packet %0d on tag %0d ended after %0d beats", din_index, din_cmd.tag,
                         out_beats[PIPE_DIN] + 1));
        end
        if (usb_din_bytes != bytes_field(din_size, out_beats[PIPE_DIN])) begin
          fail($sformatf("data-in packet on tag %0d: bytes %0d on the last beat, expected %0d", din_cmd.tag,
                         usb_din_bytes, bytes_field(din_size, out_beats[PIPE_DIN])));
        end
      end
    end
    out_beats[PIPE_DIN]++;
    if (out_beats[PIPE_DIN] > 64) begin
      fail("data-in packet longer than 64 beats");
    end
    if (usb_din_last) begin
      out_beats[PIPE_DIN] = 0;
      if (din_cmd != null) begin
        sb.host_din_done(din_cmd);
      end
      din_cmd = null;
    end
  endtask

  task automatic monitor_prime(bit fire);
    if (core_window || !rst_usb_n) begin
      return;
    end
    if (prime_new) begin
      sb.host_prime_offer(usb_prime_stream, usb_prime_dir, usb_prime_packets, host_unsent(usb_prime_stream));
    end
    if (fire) begin
      sb.host_prime_taken(usb_prime_stream, usb_prime_dir, usb_prime_packets);
    end
  endtask

  // drivers

  task automatic drive_cmd(bit fire);
    if (fire) begin
      if (!rst_core_n) begin
        cmd_dropped = 1;
      end
      cmd_beat++;
      if (cmd_beat == cmd_item.data.size()) begin
        if (!cmd_dropped) begin
          sb.host_item_sent(cmd_item);
        end
        cmd_item = null;
        cmd_gap_left = cmd_item_gap;
      end
    end
    if (!rst_usb_n) begin
      cmd_item = null;
      usb_cmd_valid <= 0;
      return;
    end
    if (cmd_item == null && cmd_gap_left > 0) begin
      cmd_gap_left--;
      usb_cmd_valid <= 0;
      return;
    end
    if (cmd_item == null) begin
      if ((rst_core_n && cmd_items.size() > 0) || cmd_first_after_reset) begin
        if (cmd_items.size() > 0) begin
          cmd_item = cmd_items.pop_front();
          cmd_beat = 0;
          cmd_dropped = 0;
        end
        cmd_first_after_reset = 0;
      end
    end
    if (cmd_item == null) begin
      usb_cmd_valid <= 0;
      return;
    end
    if (usb_cmd_valid && !fire) begin
      return;
    end
    if ((cmd_beat > 0 && cmd_hold_mid) || (cmd_gap_percent > 0 && chance(cmd_gap_percent))) begin
      usb_cmd_valid <= 0;
      return;
    end
    usb_cmd_valid <= 1;
    usb_cmd_data <= cmd_item.data[cmd_beat];
    usb_cmd_bytes <= cmd_item.bytes[cmd_beat];
    usb_cmd_last <= (cmd_beat == cmd_item.data.size() - 1);
    usb_cmd_stream <= '0;
  endtask

  function automatic command pick_dout();
    command candidates[$];
    command c;
    foreach (sb.host_active[tag]) begin
      c = sb.host_active[tag];
      if (c.write && c.ready_received && c.host_primed > c.host_sent && !c.host_hold) begin
        candidates.push_back(c);
      end
    end
    if (candidates.size() == 0) begin
      return null;
    end
    return candidates[random32() % candidates.size()];
  endfunction

  task automatic drive_dout(bit fire);
    command c;
    logic [127:0] beat;
    if (fire) begin
      if (dout_beat == 0) begin
        if (!rst_core_n) begin
          dout_dropped = 1;
        end else if (dout_epoch != core_epoch) begin
          dout_primed = 0;
        end
      end else if (!rst_core_n) begin
        dout_dropped = 1;
      end
      dout_beat++;
      if (16 * dout_beat >= dout_size) begin
        if (!dout_dropped) begin
          if (dout_primed) begin
            sb.host_dout_done(dout_cmd, 1);
          end else begin
            sb.err_expected[ERR_DATA] = 1;
          end
        end
        dout_active = 0;
      end
    end
    if (!rst_usb_n) begin
      dout_active = 0;
      usb_dout_valid <= 0;
      return;
    end
    if (!dout_active && rst_core_n && !dout_hold) begin
      if (inject_stream.size() > 0) begin
        dout_active = 1;
        dout_cmd = null;
        dout_stream = inject_stream.pop_front();
        dout_size = inject_size.pop_front();
        dout_packet = 0;
        dout_primed = 0;
      end else begin
        c = pick_dout();
        if (c != null) begin
          dout_active = 1;
          dout_cmd = c;
          dout_stream = c.tag;
          dout_packet = c.host_sent;
          dout_size = c.sizes[dout_packet];
          dout_primed = 1;
        end
      end
      if (dout_active) begin
        dout_beat = 0;
        dout_dropped = 0;
        dout_epoch = core_epoch;
      end
    end
    if (!dout_active) begin
      usb_dout_valid <= 0;
      return;
    end
    if (usb_dout_valid && !fire) begin
      return;
    end
    if ((dout_stop_after >= 0 && dout_beat == dout_stop_after) ||
        (dout_gap_percent > 0 && chance(dout_gap_percent))) begin
      usb_dout_valid <= 0;
      return;
    end
    usb_dout_valid <= 1;
    usb_dout_stream <= 16'(dout_stream);
    beat = {4{random32()}};
    if (dout_cmd != null) begin
      beat = packet_beat(dout_cmd.uid, dout_packet, dout_size, dout_beat);
    end
    usb_dout_data <= beat;
    usb_dout_bytes <= 4'(bytes_field(dout_size, dout_beat));
    usb_dout_last <= (16 * (dout_beat + 1) >= dout_size);
  endtask

  // Holds a Sense IU at beat sts_stop_after and takes every other IU. After a transfer the next
  // beat is not yet visible, so ready stays low for a cycle.
  function automatic bit sts_may_take(bit fire);
    if (!usb_sts_valid || fire) begin
      return 0;
    end
    if (out_beats[PIPE_STS] == 0) begin
      return !(usb_sts_data[7:0] == IU_SENSE && sts_stop_after == 0);
    end
    return !(sts_bytes[0] == IU_SENSE && out_beats[PIPE_STS] == sts_stop_after);
  endfunction

  // clock

  always @(posedge clk_usb) begin
    bit sts_fire;
    bit din_fire;
    bit prime_fire;
    bit cmd_fire;
    bit dout_fire;
    sb.usb_cycle++;
    usb_reset_edges = rst_usb_n ? 0 : usb_reset_edges + 1;
    core_reset_edges = rst_core_n ? 0 : core_reset_edges + 1;
    sts_fire = usb_sts_valid && usb_sts_ready;
    din_fire = usb_din_valid && usb_din_ready;
    prime_fire = usb_prime_valid && usb_prime_ready;
    cmd_fire = usb_cmd_valid && usb_cmd_ready;
    dout_fire = usb_dout_valid && usb_dout_ready;

    sts_new = usb_sts_valid && !out_pending[PIPE_STS];
    prime_new = usb_prime_valid && !out_pending[PIPE_PRIME];
    if (trace_usb) begin
      if (sts_new && out_beats[PIPE_STS] == 0) begin
        $display("%0t usb sts offer id %02x stream %0d", $time, usb_sts_data[7:0], usb_sts_stream);
      end
      if (prime_new) begin
        $display("%0t usb prime offer stream %0d dir %0d packets %0d", $time, usb_prime_stream, usb_prime_dir,
                 usb_prime_packets);
      end
      if (sts_fire && usb_sts_last) begin
        $display("%0t usb sts taken stream %0d", $time, usb_sts_stream);
      end
      if (prime_fire) begin
        $display("%0t usb prime taken stream %0d", $time, usb_prime_stream);
      end
      if (din_fire && out_beats[PIPE_DIN] == 0) begin
        $display("%0t usb din first beat stream %0d", $time, usb_din_stream);
      end
      if (cmd_fire && usb_cmd_last) begin
        $display("%0t usb cmd item sent", $time);
      end
    end
    if (started) begin
      check_outbound(PIPE_STS, "usb_sts", usb_sts_valid, usb_sts_ready,
                     {usb_sts_stream, usb_sts_data, usb_sts_last, usb_sts_bytes}, usb_sts_stream, usb_sts_last);
      check_outbound(PIPE_DIN, "usb_din", usb_din_valid, usb_din_ready,
                     {usb_din_stream, usb_din_data, usb_din_last, usb_din_bytes}, usb_din_stream, usb_din_last);
      check_outbound(PIPE_PRIME, "usb_prime", usb_prime_valid, usb_prime_ready,
                     {usb_prime_stream, 127'd0, usb_prime_dir, usb_prime_packets}, usb_prime_stream, 1'b1);
      check_inbound("usb_cmd", usb_cmd_ready, cmd_item != null && cmd_beat > 0);
      check_inbound("usb_dout", usb_dout_ready, dout_active && dout_beat > 0);
      monitor_sts(sts_fire);
      monitor_din(din_fire);
      monitor_prime(prime_fire);
    end
    if (core_window && rst_core_n && !out_closing[PIPE_STS] && !out_closing[PIPE_DIN] &&
        !out_closing[PIPE_PRIME] && out_beats[PIPE_STS] == 0 && out_beats[PIPE_DIN] == 0) begin
      core_window = 0;
    end

    drive_cmd(cmd_fire);
    drive_dout(dout_fire);
    if (sts_stop_after >= 0) begin
      usb_sts_ready <= sts_may_take(sts_fire);
    end else begin
      usb_sts_ready <= !sts_pause && (sts_ready_percent >= 100 || chance(sts_ready_percent));
    end
    usb_din_ready <= !din_pause && !(din_stop_after >= 0 && out_beats[PIPE_DIN] == din_stop_after) &&
                     (din_ready_percent >= 100 || chance(din_ready_percent));
    usb_prime_ready <= !prime_pause && (prime_ready_percent >= 100 || chance(prime_ready_percent));
  end
