  // storage device on the far end of the emulator link

  typedef enum int {LINK_OFF, LINK_TRAIN, LINK_WAIT, LINK_UP} link_state_t;

  // Frames from the block are acted on this many words late. A block that drops the link mid-frame
  // sends PRBS words as payload before its first TRAIN, and the delay lets that TRAIN arrive first.
  localparam int RX_DELAY = 24;

  link_state_t device_state = LINK_OFF;
  bit device_enable = 1;
  longint device_cycle = 0;
  int link_ups = 0;
  int link_downs = 0;
  bit link_down_expected = 0;

  // transmitter
  logic [63:0] device_prbs = '1;
  int device_group = 0;
  bit device_sent_locked = 0;
  frame tx_frame = null;
  int tx_index = 0;
  frame control_queue[$];
  command device_active[$];
  command device_aborting[$];
  int rdata_turn = 0;
  logic [64:0] inject_words[$];
  bit inject_then_down = 0;

  // receiver
  bit device_locked = 0;
  int device_lock_count = 0;
  bit device_far_locked = 0;
  logic [63:0] rx_previous = '0;
  bit rx_previous_valid = 0;
  bit block_train_seen = 0;
  int block_group = 0;
  logic [64:0] rx_delay[$];
  bit rx_in_frame = 0;
  logic [63:0] rx_header = '0;
  logic [63:0] rx_payload[$];
  int rx_words = 0;
  bit trace_link = 0;
  int block_settle = 0;
  int cmd_headers_seen = 0;
  bit far_lock_lost = 0;

  function automatic void device_go_down();
    sb.device_link_down();
    link_downs++;
    device_state = device_enable ? LINK_TRAIN : LINK_OFF;
    device_locked = 0;
    device_lock_count = 0;
    device_far_locked = 0;
    device_sent_locked = 0;
    device_group = 0;
    rx_previous_valid = 0;
    block_train_seen = 0;
    block_group = 0;
    rx_delay.delete();
    rx_in_frame = 0;
    rx_payload.delete();
    tx_frame = null;
    control_queue.delete();
    device_active.delete();
    device_aborting.delete();
    inject_words.delete();
  endfunction

  // the far end loses lock: it trains again, starting with a TRAIN word
  function automatic void device_lose_lock();
    link_down_expected = 1;
    device_go_down();
    far_lock_lost = 1;
    device_group = 15;
  endfunction

  task automatic device_core_reset();
    link_down_expected = 1;
    device_go_down();
  endtask

  task automatic tx_reset_begin();
    link_down_expected = 1;
    device_go_down();
  endtask

  task automatic rx_reset_begin();
    link_down_expected = 1;
    if (device_state != LINK_UP) begin
      block_train_seen = 0;
      rx_previous_valid = 0;
    end
  endtask

  function automatic void device_set_enable(bit value);
    device_enable = value;
    if (!value) begin
      if (device_state != LINK_OFF) begin
        device_go_down();
      end
      device_state = LINK_OFF;
    end else if (device_state == LINK_OFF) begin
      device_go_down();
    end
  endfunction

  // frames to the block

  function automatic frame status_frame(command c, bit answer);
    frame f;
    logic [63:0] word;
    f = new(answer ? SEND_ANSWER : SEND_STATUS, c);
    f.words.push_back(header(FT_STATUS, c.tag, 0, 0, answer ? 3'b010 : 3'b000, 32));
    for (int w = 0; w < 4; w++) begin
      word = '0;
      for (int i = 0; i < 8; i++) begin
        word[8 * i +: 8] = answer ? (8 * w + i < 4 ? 8'h5A : 8'h00) : c.status_payload[8 * w + i];
      end
      f.words.push_back(word);
    end
    return f;
  endfunction

  function automatic frame request_frame(command c, int count, bit last);
    frame f;
    f = new(SEND_REQUEST, c);
    f.count = count;
    f.last = last;
    f.words.push_back(header(c.write ? FT_WREQ : FT_RREQ, c.tag, 0, count, {2'b00, last}, 0));
    return f;
  endfunction

  function automatic frame rdata_frame(command c, int packet, bit counted);
    frame f;
    int size;
    f = new(SEND_RDATA, c);
    f.counted = counted;
    size = c.sizes[packet < c.sizes.size() ? packet : c.sizes.size() - 1];
    f.words.push_back(header(FT_RDATA, c.tag, 0, packet, 3'b000, size));
    for (int w = 0; w < payload_words(size); w++) begin
      f.words.push_back(packet_word(c.uid, packet, size, w));
    end
    return f;
  endfunction

  function automatic void frame_sent(frame f);
    case (f.kind)
      SEND_REQUEST: begin
        sb.device_sent_request(f.cmd, f.count, f.last);
      end
      SEND_RDATA: begin
        if (f.counted) begin
          sb.device_sent_rdata(f.cmd);
          f.cmd.rdata_queued--;
        end
      end
      SEND_STATUS: begin
        sb.device_sent_status(f.cmd, 0);
        foreach (device_active[i]) begin
          if (device_active[i] == f.cmd) begin
            device_active.delete(i);
            break;
          end
        end
      end
      SEND_ANSWER: begin
        sb.device_sent_status(f.cmd, 1);
        sb.zombie_answered(f.cmd);
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void device_schedule();
    command c;
    int outstanding;
    int count;
    for (int i = 0; i < device_active.size(); i++) begin
      c = device_active[i];
      if (c.status_queued) begin
        continue;
      end
      if (c.write) begin
        outstanding = c.device_asked - c.device_packets;
      end else begin
        outstanding = c.device_asked - c.device_packets - c.rdata_queued;
      end
      if (c.device_asked < c.ask_total && !(c.request_hold && !c.request_released)) begin
        count = c.chunk;
        if (count > c.ask_total - c.device_asked) begin
          count = c.ask_total - c.device_asked;
        end
        if (count > 255) begin
          count = 255;
        end
        if (outstanding + count <= c.ahead) begin
          control_queue.push_back(request_frame(c, count, c.write && c.mark_last &&
                                                c.device_asked + count == c.ask_total));
          c.device_asked += count;
        end
      end
      if (c.device_packets >= c.status_after && c.rdata_queued == 0 && (!c.status_hold || c.status_released)) begin
        if (c.status_due == 0) begin
          c.status_due = device_cycle + c.status_delay + 1;
        end
        if (device_cycle >= c.status_due) begin
          if (!c.write && c.extra_rdata) begin
            control_queue.push_back(rdata_frame(c, c.device_packets, 0));
          end
          control_queue.push_back(status_frame(c, 0));
          c.status_queued = 1;
        end
      end
    end
    for (int i = 0; i < device_aborting.size(); i++) begin
      c = device_aborting[i];
      if (device_cycle >= c.answer_due) begin
        if (c.late_rdata && !c.write) begin
          control_queue.push_back(rdata_frame(c, c.device_packets, 0));
        end
        control_queue.push_back(status_frame(c, 1));
        device_aborting.delete(i);
        i--;
      end
    end
  endfunction

  function automatic frame pick_frame();
    command c;
    int n;
    if (control_queue.size() > 0) begin
      return control_queue.pop_front();
    end
    n = device_active.size();
    for (int k = 0; k < n; k++) begin
      c = device_active[(rdata_turn + k) % n];
      if (!c.write && !c.status_queued && c.device_packets + c.rdata_queued < c.credit &&
          c.device_packets + c.rdata_queued < c.status_after) begin
        rdata_turn = (rdata_turn + k + 1) % n;
        c.rdata_queued++;
        return rdata_frame(c, c.device_packets + c.rdata_queued - 1, 1);
      end
    end
    return null;
  endfunction

  function automatic logic [64:0] training_word();
    if (device_group == 15) begin
      device_group = 0;
      if (device_locked) begin
        device_sent_locked = 1;
      end
      return {1'b1, header(FT_TRAIN, 0, 0, 0, {device_locked, 2'b00}, 0)};
    end
    device_group++;
    device_prbs = prbs_next(device_prbs);
    return {1'b0, device_prbs};
  endfunction

  function automatic logic [64:0] frame_word();
    logic [64:0] word;
    if (tx_frame == null) begin
      if (inject_words.size() > 0) begin
        word = inject_words.pop_front();
        if (inject_words.size() == 0 && inject_then_down) begin
          inject_then_down = 0;
          link_down_expected = 1;
          device_go_down();
        end
        return word;
      end
      tx_frame = pick_frame();
      tx_index = 0;
      if (tx_frame == null) begin
        return '0;
      end
    end
    word = {tx_index == 0, tx_frame.words[tx_index]};
    tx_index++;
    if (tx_index == tx_frame.words.size()) begin
      frame_sent(tx_frame);
      tx_frame = null;
    end
    return word;
  endfunction

  always @(posedge clk_emu_rx) begin
    logic [64:0] word;
    device_cycle++;
    word = '0;
    case (device_state)
      LINK_OFF: begin
        word = '0;
      end
      LINK_TRAIN: begin
        if (device_locked && device_far_locked && device_sent_locked) begin
          device_state = LINK_WAIT;
          word = frame_word();
        end else begin
          word = training_word();
        end
      end
      default: begin
        device_schedule();
        word = frame_word();
      end
    endcase
    emu_rx_frame <= word[64];
    emu_rx_data <= word[63:0];
  end

  // frames from the block

  function automatic void device_start(command c);
    c.device_asked = 0;
    c.rdata_queued = 0;
    c.status_queued = 0;
    c.status_due = 0;
    device_active.push_back(c);
  endfunction

  function automatic void device_abort_received(command c);
    foreach (device_active[i]) begin
      if (device_active[i] == c) begin
        device_active.delete(i);
        break;
      end
    end
    for (int i = control_queue.size() - 1; i >= 0; i--) begin
      if (control_queue[i].cmd == c) begin
        control_queue.delete(i);
      end
    end
    c.rdata_queued = (tx_frame != null && tx_frame.cmd == c && tx_frame.kind == SEND_RDATA) ? 1 : 0;
    c.status_queued = 1;
    c.answer_due = device_cycle + c.abort_delay;
    device_aborting.push_back(c);
  endfunction

  function automatic void handle_frame();
    logic [3:0] kind;
    int stream;
    int length;
    logic [7:0] bytes[32];
    command c;
    rx_in_frame = 0;
    kind = rx_header[63:60];
    stream = rx_header[55:48];
    length = rx_header[15:0];
    case (kind)
      FT_CMD: begin
        for (int i = 0; i < 32; i++) begin
          bytes[i] = rx_payload[i / 8][8 * (i % 8) +: 8];
        end
        c = sb.device_cmd_frame(stream, rx_header[47:40], bytes);
        device_start(c);
      end
      FT_WDATA: begin
        sb.device_wdata(stream, rx_header[39:32], length, rx_payload);
      end
      FT_RCREDIT: begin
        sb.device_rcredit(stream, rx_header[39:32]);
      end
      FT_ABORT: begin
        c = sb.device_abort(stream);
        device_abort_received(c);
      end
      default: begin
      end
    endcase
    rx_payload.delete();
  endfunction

  function automatic void parse_word(logic [64:0] entry);
    logic [63:0] word;
    logic [3:0] kind;
    int length;
    word = entry[63:0];
    if (rx_in_frame) begin
      if (entry[64]) begin
        fail($sformatf("header %016x inside a frame from the block", word));
      end
      rx_payload.push_back(word);
      if (rx_payload.size() == rx_words) begin
        handle_frame();
      end
      return;
    end
    if (!entry[64]) begin
      if (word != 0) begin
        fail($sformatf("idle word %016x from the block is not zero", word));
      end
      return;
    end
    kind = word[63:60];
    length = word[15:0];
    if (word[59:56] != 0 || word[31:16] != 0) begin
      fail($sformatf("header %016x from the block has reserved bits set", word));
    end
    case (kind)
      FT_CMD: begin
        if (length != 32 || word[39:32] != 0) begin
          fail($sformatf("CMD header %016x", word));
        end
      end
      FT_WDATA: begin
        if (length < 1 || length > 1024 || word[47:40] != 0) begin
          fail($sformatf("WDATA header %016x", word));
        end
      end
      FT_RCREDIT, FT_ABORT: begin
        if (length != 0 || word[47:40] != 0 || (kind == FT_ABORT && word[39:32] != 0)) begin
          fail($sformatf("ABORT or RCREDIT header %016x", word));
        end
      end
      default: begin
        fail($sformatf("frame type 0x%0x from the block (header %016x)", kind, word));
      end
    endcase
    rx_header = word;
    rx_words = payload_words(length);
    rx_payload.delete();
    if (rx_words == 0) begin
      handle_frame();
    end else begin
      rx_in_frame = 1;
    end
  endfunction

  function automatic void link_came_up(logic [64:0] entry);
    device_state = LINK_UP;
    link_ups++;
    link_down_expected = 0;
    sb.device_link_up();
    rx_delay.push_back(entry);
  endfunction

  function automatic void training_receive(logic [64:0] entry);
    logic [63:0] word;
    logic [63:0] predicted;
    word = entry[63:0];
    if (entry[64]) begin
      if (word[63:60] != FT_TRAIN) begin
        if (device_state == LINK_WAIT) begin
          link_came_up(entry);
          return;
        end
        // the block sends frames until the TRAIN word that reports the lost lock reaches it
        if (far_lock_lost && !block_train_seen) begin
          return;
        end
        fail($sformatf("header %016x from the block before the link is up", word));
      end
      if ((word & ~(64'd1 << 18)) != header(FT_TRAIN, 0, 0, 0, 3'b000, 0)) begin
        fail($sformatf("TRAIN word %016x has fields other than bit 18", word));
      end
      if (block_train_seen && block_group != 15) begin
        fail($sformatf("TRAIN word from the block after %0d PRBS words", block_group));
      end
      // words ahead of the first TRAIN may be the rest of a cut frame
      if (!block_train_seen) begin
        rx_previous_valid = 0;
      end
      block_train_seen = 1;
      far_lock_lost = 0;
      block_group = 0;
      if (word[18]) begin
        device_far_locked = 1;
      end else if (device_state == LINK_WAIT) begin
        link_down_expected = 1;
        device_go_down();
      end
      return;
    end
    if (word == 0) begin
      if (device_state == LINK_WAIT || (device_locked && device_far_locked && device_sent_locked)) begin
        link_came_up(entry);
        return;
      end
      if (block_train_seen) begin
        if (!device_sent_locked) begin
          fail("the block left training before the far end reported lock");
        end
        if (!device_far_locked) begin
          fail("the block left training without sending TRAIN with bit 18");
        end
      end
      device_lock_count = 0;
      rx_previous_valid = 0;
      return;
    end
    predicted = prbs_next(rx_previous);
    if (rx_previous_valid && word == predicted) begin
      if (device_lock_count < 1000) begin
        device_lock_count++;
      end
      if (device_lock_count >= 128) begin
        device_locked = 1;
      end
    end else begin
      device_lock_count = 0;
    end
    if (block_train_seen) begin
      block_group++;
      if (block_group > 15) begin
        fail("more than 15 PRBS words between TRAIN words from the block");
      end
      if (rx_previous_valid && word != predicted) begin
        fail($sformatf("training word %016x from the block does not continue the PRBS (expected %016x)", word,
                       predicted));
      end
    end
    rx_previous = word;
    rx_previous_valid = 1;
  endfunction

  always @(posedge clk_emu_tx) begin
    logic [64:0] entry;
    entry = {emu_tx_frame, emu_tx_data};
    if (trace_link && (device_state != LINK_UP || entry != 0)) begin
      $display("%0t link from block %0d %016x (device %s)", $time, entry[64], entry[63:0], device_state.name());
    end
    // the block's transmit side leaves reset a few cycles after its reset inputs rise
    block_settle = (!rst_emu_tx_n || !rst_core_n) ? 0 : block_settle + 1;
    if (started && block_settle < 8 && device_state != LINK_UP) begin
      block_train_seen = 0;
      rx_previous_valid = 0;
    end else if (started) begin
      case (device_state)
        LINK_OFF: begin
        end
        LINK_TRAIN, LINK_WAIT: begin
          training_receive(entry);
        end
        default: begin
          if (entry[64] && entry[63:60] == FT_TRAIN) begin
            if (!link_down_expected) begin
              fail("the block dropped the link (TRAIN while up) with no cause");
            end
            device_go_down();
            training_receive(entry);
          end else begin
            if (entry[64] && entry[63:60] == FT_CMD) begin
              cmd_headers_seen++;
            end
            rx_delay.push_back(entry);
            if (rx_delay.size() > RX_DELAY) begin
              parse_word(rx_delay.pop_front());
            end
          end
        end
      endcase
    end
  end
