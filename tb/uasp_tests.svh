  // test sequences

  bit traffic_stop = 0;
  int traffic_short_percent = 0;
  int traffic_max_chunk = 20;
  int traffic_status_delay = 40;
  bit traffic_pauses = 0;

  task automatic wait_ns(int ns);
    #(ns * 1ns);
  endtask

  task automatic begin_case(string name);
    note($sformatf("case %s (%0.1f us)", name, $realtime / 1000.0));
  endtask

  function automatic command make(int tag, bit write, int packets, int size = 1024);
    return sb.new_command(tag, write, packets, size);
  endfunction

  function automatic void set_sizes(command c, int sizes[$]);
    c.set_sizes(sizes);
    c.build_iu();
  endfunction

  function automatic bit tag_queued(int tag);
    if (cmd_item != null && cmd_item.tag == tag) begin
      return 1;
    end
    foreach (cmd_items[i]) begin
      if (cmd_items[i].tag == tag) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit device_quiet();
    return control_queue.size() == 0 && tx_frame == null && device_aborting.size() == 0 &&
           inject_words.size() == 0;
  endfunction

  task automatic wait_link_up(int timeout_us = 20);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (device_state != LINK_UP) begin
      @(posedge clk_emu_rx);
      if ($realtime > limit) begin
        fail($sformatf("link not up after %0d us", timeout_us));
      end
    end
  endtask

  task automatic wait_quiet(int timeout_us = 100);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    forever begin
      while (!(sb.idle() && host_quiet() && device_quiet())) begin
        @(posedge clk_usb);
        if ($realtime > limit) begin
          fail($sformatf("not quiet after %0d us:%s", timeout_us, sb.busy_text()));
        end
      end
      wait_ns(400);
      if (sb.idle() && host_quiet() && device_quiet()) begin
        break;
      end
    end
  endtask

  task automatic check_quiet_registers(string what);
    if (device_state == LINK_UP) begin
      reg_expect(REG_LINK, 32'h7, {what, ", LINK"});
    end
    reg_expect(REG_SLOTS, SLOT_COUNT, {what, ", free slots"});
    reg_expect_range(REG_COMMANDS, sb.commands_min, sb.commands_max, {what, ", COMMANDS"});
    reg_expect_range(REG_PACKETS_OUT, sb.packets_out_min, sb.packets_out_max, {what, ", PACKETS_OUT"});
    reg_expect_range(REG_PACKETS_IN, sb.packets_in_min, sb.packets_in_max, {what, ", PACKETS_IN"});
    check_err_and_irq(what);
  endtask

  task automatic bring_up();
    device_set_enable(1);
    pulse_all_resets();
    started = 1;
    wait_link_up();
  endtask

  function automatic command random_command(int tag, int max_packets);
    command c;
    int sizes[$];
    int count;
    c = make(tag, chance(50), 1);
    count = random_range(1, max_packets);
    for (int i = 0; i < count; i++) begin
      if (chance(traffic_short_percent)) begin
        case (random_range(0, 3))
          0: sizes.push_back(16);
          1: sizes.push_back(512);
          2: sizes.push_back(1008);
          default: sizes.push_back(random_range(1, 1024));
        endcase
      end else begin
        sizes.push_back(1024);
      end
    end
    set_sizes(c, sizes);
    c.chunk = random_range(1, traffic_max_chunk);
    c.ahead = random_range(c.chunk, 48);
    c.mark_last = chance(70);
    c.status_delay = random_range(0, traffic_status_delay);
    return c;
  endfunction

  function automatic int free_tag(int first, int last);
    int span;
    int start;
    int tag;
    span = last - first + 1;
    start = random_range(0, span - 1);
    for (int k = 0; k < span; k++) begin
      tag = first + (start + k) % span;
      if (sb.tag_free(tag) && !tag_queued(tag)) begin
        return tag;
      end
    end
    return 0;
  endfunction

  task automatic random_traffic(int total, int first, int last, int max_active, int max_packets);
    int issued;
    int tag;
    issued = 0;
    while (issued < total && !traffic_stop) begin
      if (sb.host_active.size() + cmd_items.size() < max_active) begin
        tag = free_tag(first, last);
        if (tag != 0) begin
          issue(random_command(tag, max_packets));
          issued++;
        end
      end
      repeat (random_range(1, 12)) @(posedge clk_usb);
    end
  endtask

  // long stalls on one USB pipe at a time
  task automatic random_pauses();
    while (traffic_pauses) begin
      wait_ns(random_range(800, 2500));
      case (random_range(0, 3))
        0: sts_pause = 1;
        1: din_pause = 1;
        2: prime_pause = 1;
        default: dout_hold = 1;
      endcase
      wait_ns(random_range(200, 900));
      sts_pause = 0;
      din_pause = 0;
      prime_pause = 0;
      dout_hold = 0;
    end
  endtask

  task automatic set_throttle(int percent, int gap);
    sts_ready_percent = percent;
    din_ready_percent = percent;
    prime_ready_percent = percent;
    cmd_gap_percent = gap;
    dout_gap_percent = gap;
  endtask

  task automatic wait_commands(command list[$], int timeout_us, string what);
    realtime limit;
    bit done;
    limit = $realtime + timeout_us * 1000.0;
    forever begin
      done = 1;
      foreach (list[i]) begin
        if (!list[i].finished) begin
          done = 0;
        end
      end
      if (done) begin
        break;
      end
      @(posedge clk_usb);
      if ($realtime > limit) begin
        fail($sformatf("%s did not finish:%s", what, sb.busy_text()));
      end
    end
  endtask

  // a small batch on fresh tags, used after every disturbance
  task automatic check_traffic(string what, int first = 1, int last = 8);
    command list[$];
    for (int tag = first; tag <= last; tag++) begin
      list.push_back(make(tag, tag % 2 == 0, 1 + tag % 3, tag % 3 == 0 ? 512 : 1024));
      issue(list[$]);
    end
    wait_commands(list, 60, what);
    wait_quiet();
  endtask

  // workload

  task automatic test_workload();
    logic [31:0] cycles;
    begin_case("workload.sustained");
    set_throttle(100, 0);
    traffic_max_chunk = 16;
    traffic_status_delay = 0;
    random_traffic(24, 1, STREAMS, 16, 6);
    wait_quiet(200);
    reg_read(REG_PACKET_CYCLES, cycles);
    $display("FIGURE packet_cycles %0d", cycles);
    if (cycles < 64) begin
      fail($sformatf("PACKET_CYCLES %0d is below the 64 words of a 1 KB packet", cycles));
    end
    check_quiet_registers("workload");
    test_workload_read_behind_reserve();
  endtask

  // mixed

  task automatic test_mixed();
    begin_case($sformatf("mixed.random seed %0d", seed));
    set_throttle(random_range(30, 90), random_range(0, 40));
    traffic_short_percent = 30;
    traffic_pauses = 1;
    fork
      random_pauses();
    join_none
    random_traffic(36, 1, 12, 8, 12);
    wait_quiet(200);
    traffic_pauses = 0;
    check_quiet_registers("mixed");
    wait_ns(4000);
    test_mixed_ready_behind_stall();
  endtask

  // ordering

  task automatic test_ordering();
    command w1;
    command w2;
    command w3;
    command r1;
    command r2;
    command list[$];
    logic [31:0] value;
    set_throttle(80, 10);

    begin_case("ordering.long_stream");
    dout_hold = 1;
    w1 = make(3, 1, 34);
    w1.chunk = 34;
    issue(w1);
    while (w1.host_primed < 16) begin
      @(posedge clk_usb);
    end
    wait_ns(3000);
    if (w1.host_primed != 16) begin
      fail($sformatf("tag 3 primed for %0d packets with none sent", w1.host_primed));
    end
    reg_expect(REG_SLOTS, 16, "ordering.long_stream, free slots with 16 held");
    dout_hold = 0;
    wait_commands('{w1}, 150, "ordering.long_stream, write");
    din_pause = 1;
    r1 = make(4, 0, 34);
    r1.chunk = 34;
    issue(r1);
    while (r1.credit < 16) begin
      @(posedge clk_usb);
    end
    wait_ns(3000);
    reg_read(REG_SLOTS, value);
    if (value < 16 - 3) begin
      fail($sformatf("ordering.long_stream: %0d free slots while one read is stalled", value));
    end
    din_pause = 0;
    wait_commands('{r1}, 150, "ordering.long_stream, read");
    wait_quiet();
    reg_expect(REG_SLOTS, SLOT_COUNT, "ordering.long_stream, free slots");

    begin_case("ordering.three_writes");
    w1 = make(5, 1, 32);
    w2 = make(6, 1, 32);
    w3 = make(7, 1, 32);
    w1.chunk = 16;
    w1.ahead = 16;
    w2.chunk = 16;
    w2.ahead = 16;
    w3.chunk = 16;
    w3.ahead = 16;
    issue(w1);
    issue(w2);
    issue(w3);
    wait_commands('{w1, w2, w3}, 300, "ordering.three_writes");
    wait_quiet();

    begin_case("ordering.status_only");
    w1 = make(8, 1, 4);
    w1.ask_total = 0;
    w1.status_after = 0;
    w2 = make(9, 1, 4);
    issue(w1);
    issue(w2);
    wait_commands('{w1, w2}, 60, "ordering.status_only");

    begin_case("ordering.partial_write");
    w1 = make(10, 1, 16);
    w1.ask_total = 8;
    w1.mark_last = 0;
    w1.status_after = 8;
    w2 = make(11, 1, 8);
    issue(w1);
    issue(w2);
    wait_commands('{w1, w2}, 100, "ordering.partial_write");

    begin_case("ordering.status_with_primes_out");
    dout_gap_percent = 50;
    w1 = make(12, 1, 16);
    w1.status_after = 4;
    w2 = make(13, 1, 4);
    issue(w1);
    issue(w2);
    wait_commands('{w1, w2}, 100, "ordering.status_with_primes_out");
    dout_gap_percent = 10;
    wait_quiet();

    begin_case("ordering.reverse");
    w1 = make(14, 1, 4);
    w2 = make(15, 1, 4);
    w1.host_hold = 1;
    issue(w1);
    issue(w2);
    while (w2.host_sent < 4) begin
      @(posedge clk_usb);
    end
    wait_ns(500);
    if (w1.device_packets != 0 || w2.device_packets != 0) begin
      fail("ordering.reverse: write data reached the device before the head write's data");
    end
    w1.host_hold = 0;
    wait_commands('{w1, w2}, 60, "ordering.reverse");

    begin_case("ordering.short_packets");
    w1 = make(16, 1, 1);
    set_sizes(w1, '{16, 512, 1008, 1024, 16, 1, 17});
    r1 = make(2, 0, 1);
    set_sizes(r1, '{16, 512, 1008, 1024, 16, 1, 17});
    issue(w1);
    issue(r1);
    wait_commands('{w1, r1}, 60, "ordering.short_packets");
    wait_quiet();

    // the first write keeps its STATUS back, so only its last WREQ can take it out of the order
    begin_case("ordering.last_request_each_tag");
    for (int tag = 1; tag <= STREAMS; tag++) begin
      w1 = make(tag, 1, 1, 16);
      w1.status_hold = 1;
      w2 = make(tag % STREAMS + 1, 1, 1, 16);
      issue(w1);
      issue(w2);
      wait_commands('{w2}, 20, $sformatf("ordering.last_request_each_tag, write behind tag %0d", tag));
      w1.status_released = 1;
      wait_commands('{w1}, 20, "ordering.last_request_each_tag");
    end
    wait_quiet();

    // two stalled reads hold every slot between them, so almost every slot is linked behind
    // another in a stream's list
    begin_case("ordering.reads_fill_slots");
    din_pause = 1;
    r1 = make(2, 0, HOLD_LIMIT);
    r2 = make(3, 0, HOLD_LIMIT);
    issue(r1);
    issue(r2);
    while (r1.device_packets + r2.device_packets < 2 * HOLD_LIMIT) begin
      @(posedge clk_usb);
    end
    wait_ns(1000);
    din_pause = 0;
    wait_commands('{r1, r2}, 60, "ordering.reads_fill_slots");
    wait_quiet();
    check_quiet_registers("ordering");
    test_ordering_wrap();
    test_ordering_command_wrap();
  endtask

  // early status

  task automatic test_early_status();
    command r1;
    command r2;
    command w1;
    command w2;
    set_throttle(90, 5);

    begin_case("early_status.read_while_data_in_busy");
    din_ready_percent = 40;
    r1 = make(1, 0, 12);
    r2 = make(2, 0, 4);
    r2.chunk = 4;
    r2.status_after = 2;
    issue(r1);
    issue(r2);
    wait_commands('{r1, r2}, 100, "early_status.read_while_data_in_busy");
    din_ready_percent = 90;
    wait_quiet();
    reg_expect(REG_SLOTS, SLOT_COUNT, "early_status.read_while_data_in_busy, free slots");

    begin_case("early_status.write_with_primes_out");
    dout_gap_percent = 70;
    w1 = make(3, 1, 16);
    w1.status_after = 2;
    w2 = make(4, 1, 8);
    issue(w1);
    issue(w2);
    wait_commands('{w1, w2}, 150, "early_status.write_with_primes_out");
    dout_gap_percent = 5;
    w1 = make(3, 1, 4);
    issue(w1);
    wait_commands('{w1}, 60, "early_status.write_with_primes_out, tag reused");
    wait_quiet();

    begin_case("early_status.sense_after_final_beat");
    din_pause = 1;
    r1 = make(5, 0, 3);
    set_sizes(r1, '{1024, 1024, 300});
    issue(r1);
    while (!r1.device_status_sent) begin
      @(posedge clk_usb);
    end
    wait_ns(1500);
    din_pause = 0;
    din_ready_percent = 20;
    wait_commands('{r1}, 60, "early_status.sense_after_final_beat");
    din_ready_percent = 90;
    wait_quiet();
    check_quiet_registers("early_status");
    test_abort_after_status_read();
    test_abort_after_status_data_in();
    test_abort_after_status_data_out();
    test_abort_twice();
  endtask

  // aborts

  task automatic test_abort();
    command r1;
    command w1;
    command r2;
    command list[$];
    int tag;
    set_throttle(85, 10);

    begin_case("abort.task_read");
    din_ready_percent = 50;
    r1 = make(6, 0, 16);
    r1.abort_delay = 200;
    issue(r1);
    while (r1.device_packets < 4) begin
      @(posedge clk_usb);
    end
    issue_task(15, TMF_ABORT_TASK, 6);
    wait_quiet();
    if (!r1.abort_frame_seen) begin
      fail("abort.task_read: no ABORT frame reached the device");
    end
    din_ready_percent = 85;
    r1 = make(6, 0, 4);
    issue(r1);
    wait_commands('{r1}, 60, "abort.task_read, tag reused");

    begin_case("abort.task_write");
    dout_gap_percent = 60;
    w1 = make(7, 1, 16);
    w1.chunk = 8;
    w1.abort_delay = 100;
    issue(w1);
    while (w1.host_sent < 3) begin
      @(posedge clk_usb);
    end
    issue_task(16, TMF_ABORT_TASK, 7);
    wait_quiet();
    dout_gap_percent = 10;
    w1 = make(7, 1, 4);
    issue(w1);
    wait_commands('{w1}, 60, "abort.task_write, tag reused");
    wait_quiet();
    reg_expect(REG_SLOTS, SLOT_COUNT, "abort.task, free slots");

    begin_case("abort.unsent_command");
    device_lose_lock();
    wait_ns(200);
    device_set_enable(0);
    wait_ns(500);
    r1 = make(8, 0, 2);
    issue(r1);
    wait_ns(500);
    issue_task(15, TMF_ABORT_TASK, 8);
    wait_quiet();
    device_set_enable(1);
    wait_link_up();
    r1 = make(8, 0, 2);
    issue(r1);
    wait_commands('{r1}, 60, "abort.unsent_command, tag reused");
    wait_quiet();

    begin_case("abort.usb_reset");
    r1 = make(9, 0, 16);
    w1 = make(10, 1, 16);
    r2 = make(11, 0, 8);
    r1.abort_delay = 50;
    w1.abort_delay = 80;
    issue(r1);
    issue(w1);
    issue(r2);
    while (r1.device_packets < 3 || w1.host_sent < 2) begin
      @(posedge clk_usb);
    end
    wait_ns(random_range(0, 300));
    pulse_usb_reset();
    wait_ns(1500);
    wait_quiet();
    reg_expect(REG_SLOTS, SLOT_COUNT, "abort.usb_reset, free slots");
    list.delete();
    list.push_back(make(9, 0, 4));
    list.push_back(make(10, 1, 4));
    list.push_back(make(11, 0, 4));
    foreach (list[i]) begin
      issue(list[i]);
    end
    wait_commands(list, 60, "abort.usb_reset, tags reused");
    wait_quiet();

    begin_case("abort.link_down");
    r1 = make(12, 0, 16);
    w1 = make(13, 1, 16);
    issue(r1);
    issue(w1);
    while (r1.device_packets < 3 || w1.device_packets < 2) begin
      @(posedge clk_usb);
    end
    device_lose_lock();
    wait_commands('{r1, w1}, 60, "abort.link_down");
    wait_link_up();
    list.delete();
    list.push_back(make(12, 0, 4));
    list.push_back(make(13, 1, 4));
    foreach (list[i]) begin
      issue(list[i]);
    end
    wait_commands(list, 60, "abort.link_down, tags reused");
    wait_quiet();

    begin_case("abort.status_crossing");
    set_throttle(100, 0);
    r1 = make(14, 0, 2);
    r1.status_hold = 1;
    issue(r1);
    while (r1.host_din_packets < 2) begin
      @(posedge clk_usb);
    end
    wait_ns(300);
    issue_task(16, TMF_ABORT_TASK, 14);
    while (cmd_items.size() != 0 || cmd_item != null) begin
      @(posedge clk_usb);
    end
    r1.status_released = 1;
    wait_quiet();
    if (!(r1.abort_frame_seen && r1.device_status_sent)) begin
      fail("abort.status_crossing: the ABORT did not cross the device's STATUS");
    end
    r1 = make(14, 0, 2);
    r1.status_hold = 1;
    issue(r1);
    wait_ns(3000);
    if (r1.finished) begin
      fail("abort.status_crossing: new command on tag 14 ended before its own STATUS");
    end
    r1.status_released = 1;
    wait_commands('{r1}, 60, "abort.status_crossing, tag reused");
    wait_quiet();

    // the device sends one more RDATA within credit before each answer
    begin_case("abort.each_tag");
    din_ready_percent = 30;
    for (int tag = 1; tag <= STREAMS; tag++) begin
      r1 = make(tag, 0, 8);
      r1.late_rdata = 1;
      r1.abort_delay = 100;
      issue(r1);
      while (r1.device_packets < 2) begin
        @(posedge clk_usb);
      end
      issue_task(tag % STREAMS + 1, TMF_ABORT_TASK, tag);
      wait_quiet();
      if (!r1.abort_frame_seen) begin
        fail($sformatf("abort.each_tag: no ABORT frame for tag %0d reached the device", tag));
      end
    end
    din_ready_percent = 85;
    reg_expect(REG_SLOTS, SLOT_COUNT, "abort.each_tag, free slots");
    check_quiet_registers("abort");
    test_abort_handed_on();
  endtask

  // errors

  task automatic test_errors();
    command r1;
    command w1;
    command c;
    set_throttle(90, 5);

    begin_case("errors.overlap_active");
    r1 = make(1, 0, 2);
    r1.status_hold = 1;
    issue(r1);
    while (!r1.at_device) begin
      @(posedge clk_usb);
    end
    issue(make(1, 1, 2));
    wait_ns(1500);
    r1.status_released = 1;
    wait_quiet();
    check_err_and_irq("errors.overlap_active");

    begin_case("errors.overlap_status_on_link");
    din_pause = 1;
    r1 = make(2, 0, 2);
    r1.status_hold = 1;
    issue(r1);
    while (r1.device_packets < 2) begin
      @(posedge clk_usb);
    end
    r1.status_released = 1;
    issue(make(2, 0, 1));
    while (!r1.device_status_sent) begin
      @(posedge clk_usb);
    end
    wait_ns(1000);
    issue(make(2, 1, 1));
    wait_ns(1500);
    din_pause = 0;
    wait_quiet();
    check_err_and_irq("errors.overlap_status_on_link");

    begin_case("errors.tag_range");
    issue(make(0, 0, 1));
    issue(make(STREAMS + 1, 1, 1));
    issue(make(16'h1234, 0, 1));
    c = make(STREAMS, 1, 2);
    issue(c);
    wait_commands('{c}, 60, "errors.tag_range, highest tag");
    wait_quiet();
    check_err_and_irq("errors.tag_range");

    begin_case("errors.unknown_iu");
    cmd_items.push_back(bad_item(3, 8'h02, 1, 0, ERR_IU));
    cmd_items.push_back(bad_item(3, 8'h06, 1, 4, ERR_IU));
    wait_quiet();
    check_err_and_irq("errors.unknown_iu");

    begin_case("errors.wrong_length");
    cmd_items.push_back(bad_item(4, IU_COMMAND, 1, 0, ERR_IU));
    cmd_items.push_back(bad_item(5, IU_COMMAND, 3, 0, ERR_IU));
    cmd_items.push_back(bad_item(6, IU_COMMAND, 2, 8, ERR_IU));
    cmd_items.push_back(bad_item(7, IU_TASK, 2, 0, ERR_IU));
    cmd_items.push_back(bad_item(8, IU_TASK, 1, 8, ERR_IU));
    wait_quiet();
    check_err_and_irq("errors.wrong_length");
    check_traffic("errors.wrong_length, tags reused", 4, 8);

    begin_case("errors.unsupported_tmf");
    issue_task(9, 8'h02, 1);
    issue_task(9, 8'h08, 0);
    wait_quiet();

    begin_case("errors.abort_idle");
    issue_task(10, TMF_ABORT_TASK, 11);
    wait_quiet();
    check_err_and_irq("errors.tmf");

    begin_case("errors.frame_idle_stream");
    inject_words.push_back({1'b1, header(FT_WREQ, 12, 0, 1, 3'b000, 0)});
    inject_words.push_back({1'b1, header(FT_RDATA, 13, 0, 0, 3'b000, 16)});
    inject_words.push_back({1'b0, 64'h1111_2222_3333_4444});
    inject_words.push_back({1'b0, 64'h5555_6666_7777_8888});
    inject_words.push_back({1'b1, header(FT_STATUS, 14, 0, 0, 3'b000, 32)});
    repeat (4) inject_words.push_back({1'b0, 64'h0});
    inject_words.push_back({1'b1, header(FT_RREQ, 15, 0, 2, 3'b000, 0)});
    sb.err_expected[ERR_FRAME] = 1;
    wait_quiet();
    check_err_and_irq("errors.frame_idle_stream");
    check_traffic("errors.frame_idle_stream, traffic after", 12, 15);

    begin_case("errors.frame_aborted_stream");
    r1 = make(16, 0, 8);
    r1.late_rdata = 1;
    r1.abort_delay = 100;
    din_ready_percent = 30;
    issue(r1);
    while (r1.device_packets < 2) begin
      @(posedge clk_usb);
    end
    issue_task(1, TMF_ABORT_TASK, 16);
    wait_quiet();
    din_ready_percent = 90;
    check_err_and_irq("errors.frame_aborted_stream");

    begin_case("errors.rdata_beyond_credit");
    r1 = make(2, 0, 2);
    r1.extra_rdata = 1;
    issue(r1);
    wait_quiet();
    sb.err_expected[ERR_FRAME] = 1;
    check_err_and_irq("errors.rdata_beyond_credit");

    begin_case("errors.unprimed_data_out");
    inject_stream.push_back(11);
    inject_size.push_back(64);
    wait_quiet();
    w1 = make(12, 1, 2);
    w1.status_hold = 1;
    issue(w1);
    while (w1.device_packets < 2) begin
      @(posedge clk_usb);
    end
    inject_stream.push_back(12);
    inject_size.push_back(1024);
    while (inject_stream.size() != 0 || dout_active) begin
      @(posedge clk_usb);
    end
    wait_ns(1000);
    w1.status_released = 1;
    wait_quiet();
    check_err_and_irq("errors.unprimed_data_out");
    check_traffic("errors, traffic after", 13, 16);
    check_quiet_registers("errors");
    test_errors_refused_behind();
  endtask

  // core reset

  task automatic core_reset_and_recover();
    pulse_core_reset();
    wait_link_up();
  endtask

  // a minimum core reset lasts 14 APB cycles, room for three accesses after the synchronizers
  task automatic apb_during_core_reset(int set);
    apb_request first;
    apb_request second;
    apb_request third;
    logic [31:0] value;
    bit error;
    wait_apb(4);
    case (set)
      0: begin
        first = apb_post(0, REG_LINK, '0);
        second = apb_post(1, REG_ERR, 32'h3F);
        third = apb_post(0, REG_SLOTS, '0);
        expect_core_in_reset(first);
        expect_core_in_reset(second);
        expect_core_in_reset(third);
      end
      1: begin
        expect_core_in_reset(apb_post(0, REG_ERR, '0));
        expect_core_in_reset(apb_post(1, REG_PACKET_CYCLES, 32'h1));
        apb_access(0, REG_ID, '0, value, error);
        if (error || value != ID_VALUE) begin
          fail($sformatf("ID during the core reset reads 0x%08x, pslverr %0d", value, error));
        end
      end
      default: begin
        first = apb_post(0, REG_PACKET_CYCLES, '0);
        second = apb_post(0, REG_COMMANDS, '0);
        third = apb_post(0, REG_PACKETS_IN, '0);
        expect_core_in_reset(first);
        expect_core_in_reset(second);
        expect_core_in_reset(third);
      end
    endcase
  endtask

  task automatic test_reset_core();
    command r1;
    command w1;
    logic [31:0] value;
    bit error;
    set_throttle(100, 0);

    for (int beat = 0; beat < 5; beat++) begin
      for (int paused = 0; paused < 2; paused++) begin
        if (paused) begin
          begin_case($sformatf("reset_core.data_in_beat_%0d_paused", beat));
        end else begin
          begin_case($sformatf("reset_core.data_in_beat_%0d", beat));
        end
        r1 = make(1, 0, 2);
        set_sizes(r1, '{80, 80});
        r1.status_hold = 1;
        din_stop_after = beat;
        issue(r1);
        while (!(usb_din_valid && out_beats[PIPE_DIN] == beat && !usb_din_ready)) begin
          @(posedge clk_usb);
        end
        if (!paused) begin
          din_stop_after = -1;
          @(posedge clk_usb);
        end
        if (beat < 3 && paused) begin
          fork
            pulse_core_reset();
            apb_during_core_reset(beat);
          join
          apb_access(0, REG_SLOTS, '0, value, error, 1);
          if (!(error ? value == 0 : value == SLOT_COUNT)) begin
            fail($sformatf("SLOTS in the first cycle after the core reset: 0x%08x, pslverr %0d", value, error));
          end
        end else begin
          pulse_core_reset();
        end
        wait_ns(paused ? 300 : 0);
        din_stop_after = -1;
        wait_link_up();
        wait_quiet();
        check_traffic("reset_core, traffic after", 2, 3);
      end
    end

    for (int beat = 0; beat < 2; beat++) begin
      begin_case($sformatf("reset_core.sense_beat_%0d", beat));
      r1 = make(4, 0, 1);
      sts_stop_after = beat;
      issue(r1);
      while (!(usb_sts_valid && out_beats[PIPE_STS] == beat &&
               (beat == 0 ? usb_sts_data[7:0] == IU_SENSE : sts_bytes[0] == IU_SENSE))) begin
        @(posedge clk_usb);
      end
      pulse_core_reset();
      wait_ns(300);
      sts_stop_after = -1;
      wait_link_up();
      wait_quiet();
    end

    begin_case("reset_core.data_out_paused");
    w1 = make(5, 1, 2);
    w1.status_hold = 1;
    dout_stop_after = 3;
    issue(w1);
    while (!(dout_active && dout_beat == 3)) begin
      @(posedge clk_usb);
    end
    wait_ns(100);
    pulse_core_reset();
    wait_ns(300);
    dout_stop_after = -1;
    wait_link_up();
    wait_quiet();

    begin_case("reset_core.command_paused");
    cmd_hold_mid = 1;
    issue(make(6, 0, 1));
    while (!(cmd_item != null && cmd_beat == 1)) begin
      @(posedge clk_usb);
    end
    pulse_core_reset();
    wait_ns(300);
    cmd_hold_mid = 0;
    wait_link_up();
    wait_quiet();

    begin_case("reset_core.traffic_after");
    set_throttle(80, 10);
    random_traffic(8, 1, 8, 6, 6);
    wait_quiet();
    check_quiet_registers("reset_core");
  endtask

  // each reset alone

  task automatic start_background(int count);
    traffic_stop = 0;
    fork
      random_traffic(count, 1, 10, 6, 10);
    join_none
  endtask

  task automatic test_reset_each();
    int downs;
    command r1;
    command r2;
    command list[$];
    logic [31:0] value;
    bit error;
    set_throttle(85, 10);

    begin_case("reset_each.usb");
    start_background(12);
    wait_ns(random_range(1500, 4000));
    traffic_stop = 1;
    r1 = make(11, 0, 2);
    pulse_usb_reset();
    cmd_items.push_back(command_item(r1));
    cmd_first_after_reset = 1;
    wait_ns(1500);
    wait_quiet();
    if (!r1.finished) begin
      fail("reset_each.usb: the command offered after the reset did not complete");
    end
    reg_expect(REG_SLOTS, SLOT_COUNT, "reset_each.usb, free slots");
    check_traffic("reset_each.usb, traffic after");

    begin_case("reset_each.emu_rx");
    start_background(10);
    wait_ns(random_range(1500, 4000));
    traffic_stop = 1;
    pulse_rx_reset();
    wait_link_up();
    wait_quiet();
    check_traffic("reset_each.emu_rx, traffic after");

    begin_case("reset_each.emu_tx");
    start_background(10);
    wait_ns(random_range(1500, 4000));
    traffic_stop = 1;
    pulse_tx_reset();
    wait_link_up();
    wait_quiet();
    check_traffic("reset_each.emu_tx, traffic after");

    begin_case("reset_each.emu_rx_idle_link");
    r1 = make(12, 0, 2);
    r2 = make(13, 1, 2);
    r1.status_hold = 1;
    r2.status_hold = 1;
    issue(r1);
    issue(r2);
    while (!(r1.device_packets == 2 && r2.device_packets == 2)) begin
      @(posedge clk_usb);
    end
    wait_quiet_pipes();
    downs = link_downs;
    pulse_rx_reset();
    wait_commands('{r1, r2}, 40, "reset_each.emu_rx_idle_link");
    if (link_downs == downs) begin
      fail("reset_each.emu_rx_idle_link: the far end never saw TRAIN");
    end
    wait_link_up();
    wait_quiet();
    check_traffic("reset_each.emu_rx_idle_link, traffic after");
    begin_case("reset_each.apb");
    issue(make(0, 0, 1));
    wait_quiet();
    reg_write(REG_IRQ_EN, 32'h3F);
    start_background(10);
    wait_ns(random_range(1500, 4000));
    pulse_apb_reset();
    apb_access(0, REG_IRQ_EN, '0, value, error, 1);
    if (error || value != 0) begin
      fail($sformatf("IRQ_EN in the first cycle after the APB reset: 0x%08x, pslverr %0d", value, error));
    end
    reg_expect(REG_ID, ID_VALUE, "reset_each.apb, ID");
    if (apb_irq) begin
      fail("reset_each.apb: apb_irq high after the APB reset");
    end
    wait_quiet();
    check_quiet_registers("reset_each.apb");

    check_quiet_registers("reset_each");
    test_reset_each_handed_on();
  endtask

  // waits until nothing moves on the USB pipes
  task automatic wait_quiet_pipes();
    int calm;
    calm = 0;
    while (calm < 100) begin
      @(posedge clk_usb);
      calm = (usb_sts_valid || usb_din_valid || usb_prime_valid || usb_cmd_valid || usb_dout_valid) ? 0 : calm + 1;
    end
  endtask

  // all resets

  task automatic test_reset_all();
    string domains[5] = '{"core", "usb", "emu_rx", "emu_tx", "apb"};
    command c;
    apb_request request;
    logic [31:0] value;
    bit error;
    set_throttle(85, 10);

    begin_case("reset_all.random_state");
    start_background(40);
    wait_ns(random_range(2000, 6000));
    traffic_stop = 1;
    pulse_all_resets();
    wait_link_up();
    wait_quiet();
    check_quiet_registers("reset_all.random_state");
    check_traffic("reset_all.random_state, traffic after");

    for (int domain = 0; domain < 5; domain++) begin
      for (int offset = 0; offset < 4; offset++) begin
        begin_case($sformatf("reset_all.crossing_%s_%0d", domains[domain], offset));
        c = make(1 + offset, offset % 2 == 0, 1);
        c.status_hold = (domain == 2);
        if (domain == 4) begin
          // the access is cut short by the reset
          request = apb_post(0, REG_SLOTS, '0);
          @(posedge clk_apb);
          repeat (offset) @(posedge clk_apb);
          pulse_apb_reset();
          apb_access(0, REG_SLOTS, '0, value, error, 1);
          if (error || value != SLOT_COUNT) begin
            fail($sformatf("SLOTS after an APB reset inside an access: 0x%08x, pslverr %0d", value, error));
          end
          continue;
        end
        issue(c);
        if (domain == 2) begin
          while (!(c.device_packets == c.packets() || c.host_sent == c.packets()) || !c.at_device) begin
            @(posedge clk_usb);
          end
          c.status_released = 1;
          while (!c.device_status_sent) begin
            @(posedge clk_emu_rx);
          end
          repeat (offset) @(posedge clk_emu_rx);
          pulse_rx_reset();
        end else begin
          while (cmd_item == null) begin
            @(posedge clk_usb);
          end
          while (cmd_item != null) begin
            @(posedge clk_usb);
          end
          case (domain)
            0: begin
              repeat (offset) @(posedge clk_core);
              pulse_core_reset();
            end
            1: begin
              repeat (offset) @(posedge clk_usb);
              pulse_usb_reset();
              wait_ns(1500);
            end
            default: begin
              repeat (offset * 2) @(posedge clk_emu_tx);
              pulse_tx_reset();
            end
          endcase
        end
        wait_link_up();
        wait_quiet();
        check_traffic("reset_all, traffic after", 5, 6);
      end
    end
    check_quiet_registers("reset_all");
    test_reset_all_data_in_leaving();
  endtask

  // link

  task automatic frame_error_case(string name, logic [64:0] words[$]);
    begin_case(name);
    sb.err_dontcare[ERR_FRAME] = 1;
    foreach (words[i]) begin
      inject_words.push_back(words[i]);
    end
    inject_then_down = 1;
    while (inject_words.size() != 0) begin
      @(posedge clk_emu_rx);
    end
    wait_link_up();
    reg_expect(REG_LINK, 32'h7, {name, ", LINK after retraining"});
    check_traffic({name, ", traffic after"});
    check_err_and_irq(name);
  endtask

  task automatic test_link();
    command r1;
    command w1;
    set_throttle(85, 10);

    begin_case("link.training_drift");
    reg_expect(REG_LINK, 32'h7, "link.training_drift, LINK");
    check_traffic("link.training_drift, traffic");
    check_err_and_irq("link.training_drift");

    begin_case("link.far_end_loses_lock");
    device_lose_lock();
    wait_ns(100);
    wait_link_up();
    reg_expect(REG_LINK, 32'h7, "link.far_end_loses_lock, LINK");
    check_traffic("link.far_end_loses_lock, traffic after");
    check_err_and_irq("link.far_end_loses_lock");

    frame_error_case("link.framing_unknown_type", '{{1'b1, 64'h5000_0000_0000_0000}});
    frame_error_case("link.framing_header_in_frame",
                     '{{1'b1, header(FT_RDATA, 1, 0, 0, 3'b000, 64)}, {1'b0, 64'h1}, {1'b0, 64'h2},
                       {1'b1, header(FT_WREQ, 1, 0, 1, 3'b000, 0)}});
    frame_error_case("link.framing_length", '{{1'b1, header(FT_RDATA, 1, 0, 0, 3'b000, 1025)}});

    begin_case("link.down_mid_traffic");
    r1 = make(7, 0, 16);
    w1 = make(8, 1, 16);
    issue(r1);
    issue(w1);
    while (r1.device_packets < 2 || w1.device_packets < 2) begin
      @(posedge clk_usb);
    end
    device_lose_lock();
    wait_commands('{r1, w1}, 60, "link.down_mid_traffic");
    wait_link_up();
    check_traffic("link.down_mid_traffic, traffic after");
    check_quiet_registers("link");
    test_link_lock_lost_on_cmd();
  endtask

  // registers

  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] unused_addresses[$];
    logic [11:0] read_only[$];
    logic [31:0] previous_value;

    begin_case("registers.reset_values");
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_IRQ_EN, 0, "IRQ_EN");
    reg_expect(REG_STREAMS, STREAMS, "STREAMS");
    reg_expect(REG_SLOTS, SLOT_COUNT, "SLOTS");
    reg_expect(REG_ERR, 0, "ERR");
    reg_expect(REG_COMMANDS, 0, "COMMANDS");
    reg_expect(REG_PACKETS_OUT, 0, "PACKETS_OUT");
    reg_expect(REG_PACKETS_IN, 0, "PACKETS_IN");
    reg_expect(REG_PACKET_CYCLES, 0, "PACKET_CYCLES");
    if (apb_irq) begin
      fail("apb_irq high after reset");
    end
    wait_link_up();
    reg_expect(REG_LINK, 32'h7, "LINK once trained");

    begin_case("registers.unused_addresses");
    unused_addresses = '{12'h00C, 12'h02C, 12'h030, 12'h100, 12'h800, 12'hFFC, 12'h002, 12'h011, 12'h01A};
    foreach (unused_addresses[i]) begin
      expect_decode_error(0, unused_addresses[i]);
      expect_decode_error(1, unused_addresses[i]);
    end
    reg_expect(REG_IRQ_EN, 0, "IRQ_EN after writes to unused addresses");
    reg_expect(REG_ERR, 0, "ERR after writes to unused addresses");

    begin_case("registers.read_write");
    reg_write(REG_IRQ_EN, 32'h15);
    reg_expect(REG_IRQ_EN, 32'h15, "IRQ_EN");
    reg_write(REG_IRQ_EN, 32'h2A);
    reg_expect(REG_IRQ_EN, 32'h2A, "IRQ_EN");
    reg_write(REG_IRQ_EN, 32'h0);

    begin_case("registers.read_only");
    read_only = '{REG_ID, REG_STREAMS, REG_LINK, REG_SLOTS, REG_COMMANDS, REG_PACKETS_OUT, REG_PACKETS_IN};
    foreach (read_only[i]) begin
      logic [31:0] unused;
      bit error;
      reg_read(read_only[i], previous_value);
      apb_access(1, read_only[i], ~previous_value, unused, error);
      reg_expect(read_only[i], previous_value, "read-only register after a write");
    end

    begin_case("registers.counters");
    check_traffic("registers.counters", 1, 4);
    reg_expect(REG_COMMANDS, 4, "COMMANDS");
    reg_expect(REG_PACKETS_OUT, sb.dout_packets, "PACKETS_OUT");
    reg_expect(REG_PACKETS_IN, sb.din_packets, "PACKETS_IN");
    reg_read(REG_PACKET_CYCLES, value);
    if (value < 64) begin
      fail($sformatf("PACKET_CYCLES %0d after 1 KB packets", value));
    end
    reg_write(REG_PACKET_CYCLES, 32'h0000_1234);
    reg_expect(REG_PACKET_CYCLES, 0, "PACKET_CYCLES after a write");
    begin
      command w1;
      w1 = make(5, 1, 1, 16);
      issue(w1);
      wait_commands('{w1}, 30, "registers.counters, short packet");
      wait_quiet();
    end
    reg_read(REG_PACKET_CYCLES, value);
    if (value < 1 || value >= 64) begin
      fail($sformatf("PACKET_CYCLES %0d after one 16-byte packet", value));
    end

    begin_case("registers.err_rw1c");
    issue(make(0, 0, 1));
    cmd_items.push_back(bad_item(6, 8'h02, 1, 0, ERR_IU));
    wait_quiet();
    reg_expect(REG_ERR, 32'h05, "ERR with TAG and IU");
    reg_write(REG_ERR, 32'h0);
    reg_expect(REG_ERR, 32'h05, "ERR after writing 0");
    reg_write(REG_ERR, 32'h01);
    reg_expect(REG_ERR, 32'h04, "ERR after clearing TAG");
    sb.err_expected = 32'h04;
    check_err_and_irq("registers.err_rw1c");

    begin_case("registers.irq");
    issue(make(0, 0, 1));
    wait_quiet();
    reg_write(REG_IRQ_EN, 32'h3E);
    wait_apb(8);
    if (apb_irq) begin
      fail("apb_irq high with its ERR bit masked");
    end
    reg_write(REG_IRQ_EN, 32'h01);
    wait_apb(8);
    if (!apb_irq) begin
      fail("apb_irq low with ERR.TAG set and enabled");
    end
    reg_write(REG_ERR, 32'h3F);
    wait_apb(8);
    if (apb_irq) begin
      fail("apb_irq high after ERR was cleared");
    end
    reg_write(REG_IRQ_EN, 32'h0);
    sb.err_expected = '0;

    begin_case("registers.apb_reset");
    issue(make(0, 0, 1));
    wait_quiet();
    reg_write(REG_IRQ_EN, 32'h01);
    wait_apb(8);
    if (!apb_irq) begin
      fail("apb_irq low with ERR.TAG set and enabled");
    end
    pulse_apb_reset();
    reg_expect(REG_IRQ_EN, 0, "IRQ_EN after the APB reset");
    reg_expect(REG_ERR, 32'h01, "ERR after the APB reset");
    if (apb_irq) begin
      fail("apb_irq high after the APB reset");
    end
    check_quiet_registers("registers");
    test_registers_reset_in_access();
  endtask

  // selection

  function automatic void configure_test();
    case (test_name)
      "ordering": begin
        limit_us = 800.0;
      end
      "link": begin
        rx_period_ps = 10050;
        limit_us = 1500.0;
      end
      "reset_all": begin
        tx_period_ps = 10030;
        rx_phase_ps = random_range(0, 9999);
        limit_us = 700.0;
      end
      "reset_each": begin
        limit_us = 800.0;
      end
      "abort": begin
        limit_us = 450.0;
      end
      "mixed": begin
        rx_phase_ps = random_range(0, 9999);
        tx_phase_ps = random_range(0, 9999);
        apb_phase_ps = random_range(0, 9999);
        usb_phase_ps = random_range(0, 3199);
      end
      default: begin
      end
    endcase
  endfunction

  // +case= runs one later phase alone, straight after bring-up, to look at it without the run's earlier checks
  task automatic run_case(string name);
    case (name)
      "abort_handed_on": test_abort_handed_on();
      "reset_each_handed_on": test_reset_each_handed_on();
      "link_lock_lost_on_cmd": test_link_lock_lost_on_cmd();
      "abort_after_status_read": test_abort_after_status_read();
      "abort_after_status_data_in": test_abort_after_status_data_in();
      "abort_after_status_data_out": test_abort_after_status_data_out();
      "abort_twice": test_abort_twice();
      "reset_all_data_in_leaving": test_reset_all_data_in_leaving();
      "errors_refused_behind": test_errors_refused_behind();
      "ordering_wrap": test_ordering_wrap();
      "ordering_command_wrap": test_ordering_command_wrap();
      "workload_read_behind_reserve": test_workload_read_behind_reserve();
      "mixed_ready_behind_stall": test_mixed_ready_behind_stall();
      "registers_reset_in_access": test_registers_reset_in_access();
      default: fail($sformatf("unknown case %s", name));
    endcase
  endtask

  task automatic run_test();
    string case_name;
    if ($value$plusargs("case=%s", case_name)) begin
      bring_up();
      run_case(case_name);
      return;
    end
    if (test_name == "registers") begin
      device_set_enable(1);
      pulse_all_resets();
      started = 1;
    end else begin
      bring_up();
    end
    case (test_name)
      "workload": test_workload();
      "mixed": test_mixed();
      "ordering": test_ordering();
      "early_status": test_early_status();
      "abort": test_abort();
      "errors": test_errors();
      "reset_core": test_reset_core();
      "reset_each": test_reset_each();
      "reset_all": test_reset_all();
      "link": test_link();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // cases met at the cycle a CMD frame is handed on, and after

  task automatic wait_until_accepted(command c, int timeout_us, string what);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (!c.accepted) begin
      @(posedge clk_usb);
      if ($realtime > limit) begin
        fail($sformatf("%s: Command IU on tag %0d not taken in %0d us", what, c.tag, timeout_us));
      end
    end
  endtask

  // an ABORT TASK 0 to 20 cycles behind the Command IU that it aborts
  task automatic test_abort_handed_on();
    command r1;
    set_throttle(100, 0);
    fail_rule = "Interface, Aborts: an active stream is aborted by an ABORT frame, an unsent one at once";
    for (int gap = 0; gap <= 20; gap++) begin
      begin_case($sformatf("abort.handed_on_gap_%0d", gap));
      r1 = make(8, 0, 2);
      r1.status_hold = 1;
      cmd_item_gap = gap;
      issue(r1);
      issue_task(15, TMF_ABORT_TASK, 8);
      wait_quiet(40);
      cmd_item_gap = 0;
      wait_ns(500);
      if (r1.at_device && !r1.abort_frame_seen) begin
        fail($sformatf("abort.handed_on_gap_%0d: tag 8 reached the device and no ABORT frame followed", gap));
      end
    end
    r1 = make(8, 0, 2);
    issue(r1);
    wait_commands('{r1}, 30, "abort.handed_on, tag reused");
    wait_quiet();
    fail_rule = "";
  endtask

  // one Command IU on tag 2, started at a chosen phase of clk_core, and rst_usb_n falling offset
  // cycles after its last beat, the first of them stretched by stretch_ps
  task automatic usb_reset_behind_command(string name, int offset, int stretch_ps, int phase_ps);
    command r1;
    realtime limit;
    realtime start;
    begin_case(name);
    r1 = make(2, 0, 1);
    r1.ask_total = 0;
    r1.status_hold = 1;
    // each clk_usb cycle moves its edge 133 ps back against clk_core
    limit = $realtime + 100.0;
    while (!(core_phase_ps() >= phase_ps && core_phase_ps() < phase_ps + core_period_ps / 6)) begin
      @(posedge clk_usb);
      if ($realtime > limit) begin
        fail($sformatf("bench: clk_core phase %0d ps not met at a clk_usb edge", phase_ps));
      end
    end
    issue(r1);
    wait_until_accepted(r1, 10, name);
    usb_stretch_ps = stretch_ps;
    repeat (offset) @(posedge clk_usb);
    pulse_usb_reset();
    start = $realtime;
    limit = start + 20000.0;
    while ($realtime < limit && !(r1.at_device && r1.abort_frame_seen) &&
           !(!r1.at_device && $realtime > start + 2000.0)) begin
      @(posedge clk_usb);
    end
    if (r1.at_device && !r1.abort_frame_seen) begin
      fail($sformatf("%s: the CMD frame of tag 2 reached the device and no ABORT frame followed in 20 us", name));
    end
    wait_quiet(40);
  endtask

  // The Command IU and rst_usb_n both reach the core from clk_usb edges, so whole-cycle offsets
  // alone keep one relation between the CMD hand-on and the reset and can miss the cycle after
  // the hand-on. A stretch of up to 2.5 clk_core periods in half-period steps fills the gap
  // between offsets, and three phases of clk_core at the IU cover each point of that sweep.
  task automatic test_reset_each_handed_on();
    command r1;
    int stretch_ps;
    set_throttle(100, 0);
    fail_rule = "Interface, Resets: rst_usb_n aborts every active stream by ABORT frames and drops queued commands";
    for (int offset = 2; offset <= 8; offset++) begin
      for (int step = 0; step < 6; step++) begin
        for (int phase = 0; phase < 3; phase++) begin
          stretch_ps = step * core_period_ps / 2;
          usb_reset_behind_command($sformatf("reset_each.usb_handed_on_%0d_stretch_%0d_phase_%0d", offset, stretch_ps,
                                             phase), offset, stretch_ps, phase * core_period_ps / 3);
        end
      end
    end
    for (int offset = 0; offset <= 40; offset++) begin
      if (offset < 2 || offset > 8) begin
        usb_reset_behind_command($sformatf("reset_each.usb_handed_on_%0d", offset), offset, 0, 0);
      end
    end
    r1 = make(2, 0, 1);
    issue(r1);
    wait_commands('{r1}, 30, "reset_each.usb_handed_on, tag reused");
    wait_quiet();
    fail_rule = "";
  endtask

  // $realtime is read into a variable first, as Verilator scales it to whole nanoseconds inside a
  // product
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // first rising edge after time, of a clock that first rises at first
  function automatic longint edge_after(longint time_ps, longint first, int period_ps);
    if (time_ps < first) begin
      return first;
    end
    return first + ((time_ps - first) / period_ps + 1) * period_ps;
  endfunction

  // One Command IU whose last beat falls offset_ps after the point from which its CMD frame would be
  // handed on in the core cycle ahead of the link-down, with the far end's unlocked TRAIN word chosen
  // to set that cycle. The link-down leaves the receiver two receive cycles after the word is driven,
  // takes the first transmit edge, two more transmit cycles and two core cycles, so it lands on the
  // transmit clock's grid. A word whose crossings fall within 100 ps of an edge is skipped, because
  // the order of coincident edges is the simulator's.
  task automatic lock_loss_at_hand_on(string name, command c, int offset_ps, output bit sent_again);
    longint usb_edge;
    longint train_edge;
    longint receiver_down;
    longint transmit_edge;
    longint transmit_down;
    longint core_edge;
    longint last_beat;
    longint lead;
    int stretch_ps;
    realtime limit;
    begin_case(name);
    @(posedge clk_usb);
    usb_edge = now_ps();
    train_edge = edge_after(usb_edge + 10000 - 1, rx_phase_ps + 1, rx_period_ps);
    forever begin
      receiver_down = train_edge + 2 * rx_period_ps;
      transmit_edge = edge_after(receiver_down, tx_phase_ps, tx_period_ps);
      transmit_down = transmit_edge + 2 * tx_period_ps;
      core_edge = edge_after(transmit_down, 1 + core_period_ps / 2, core_period_ps);
      if (transmit_edge - receiver_down >= 100 && core_edge - transmit_down >= 100) begin
        break;
      end
      train_edge += rx_period_ps;
    end

    // command_done begins 25.6 to 26.7 ns after the last beat at an idle link
    last_beat = core_edge - 26150 + offset_ps;
    lead = (last_beat - 3 * usb_period_ps - usb_edge) / usb_period_ps;
    stretch_ps = int'(last_beat - 3 * usb_period_ps - usb_edge - lead * usb_period_ps);
    if (lead < 1 || usb_stretch_ps != 0) begin
      fail($sformatf("bench: %s: no clk_usb edge left to place the last beat at %0d ps", name, last_beat));
    end

    fork
      begin
        #((train_edge - rx_period_ps / 2 - now_ps()) * 1ps);
        device_lose_lock();
      end
      begin
        repeat (lead) @(posedge clk_usb);
        #(100ps);
        usb_stretch_ps = stretch_ps;
        issue(c);
        limit = $realtime + 100.0;
        do begin
          @(posedge clk_usb);
        end while (!(usb_cmd_valid && usb_cmd_ready && usb_cmd_last) && $realtime < limit);
        if (now_ps() != last_beat) begin
          fail($sformatf("bench: %s: last beat at %0d ps, planned at %0d ps", name, now_ps(), last_beat));
        end
      end
    join
    wait_link_up();
    wait_commands('{c}, 60, $sformatf("%s: tag %0d after the link went down", name, c.tag));
    sent_again = c.device_status_sent;
    wait_quiet();
  endtask

  // The far end loses lock while it takes one of twelve CMD frames. Back to back, the frames are
  // handed on at the transmit clock's pace, so every third attempt spaces the Command IUs instead
  // and the hand-on falls at the command pipe's phase. Ahead of that, a read on tag 10 and a write on
  // tag 4 have the link-down meet their hand-on over six core cycles in half-period steps.
  task automatic test_link_lock_lost_on_cmd();
    command list[$];
    command c;
    bit sent_again;
    string outcomes;
    int target;
    int delay_ns;
    realtime limit;
    set_throttle(100, 0);
    fail_rule = "Interface, Link down: a sent command ends with the link-down Sense IU, an unsent one is sent again";
    cmd_item_gap = 0;
    for (int write = 0; write <= 1; write++) begin
      outcomes = "";
      for (int step = -4; step <= 8; step++) begin
        c = make(write ? 4 : 10, write, 1, 64);
        c.status_delay = 20;
        lock_loss_at_hand_on($sformatf("link.lock_lost_at_hand_on_tag_%0d_%0d_ps", c.tag, step * core_period_ps / 2),
                             c, step * core_period_ps / 2, sent_again);
        outcomes = {outcomes, sent_again ? "C" : "S"};
        if ((step == -4 && sent_again) || (step == 8 && !sent_again)) begin
          fail($sformatf("bench: link.lock_lost_at_hand_on_tag_%0d: the sweep does not straddle the hand-on (%s)",
                         c.tag, outcomes));
        end
      end
      // S for the link-down Sense IU, C for the CMD frame sent again
      note($sformatf("link.lock_lost_at_hand_on_tag_%0d outcomes %s", c.tag, outcomes));
    end

    for (int attempt = 0; attempt < 180; attempt++) begin
      target = 2 + attempt % 9;
      delay_ns = (attempt * 13) % 120;
      cmd_item_gap = attempt % 3 == 0 ? 0 : 14 + attempt % 7;
      begin_case($sformatf("link.lock_lost_on_cmd_%0d (CMD %0d, %0d ns, gap %0d)", attempt, target, delay_ns,
                           cmd_item_gap));
      list.delete();
      for (int tag = 1; tag <= 12; tag++) begin
        list.push_back(make(tag, 0, 1, 64));
        list[$].status_delay = 20;
      end
      target += cmd_headers_seen;
      foreach (list[i]) begin
        issue(list[i]);
      end
      limit = $realtime + 10000.0;
      while (cmd_headers_seen < target) begin
        @(posedge clk_emu_tx);
        if ($realtime > limit) begin
          fail("link.lock_lost_on_cmd: CMD frames did not leave");
        end
      end
      wait_ns(delay_ns);
      device_lose_lock();
      cmd_item_gap = 0;
      wait_link_up();
      wait_commands(list, 60, $sformatf("link.lock_lost_on_cmd_%0d: the commands after the link went down", attempt));
      wait_quiet();
    end
    fail_rule = "";
  endtask

  // ABORT TASK for a stream that has ended but has not yet sent its Sense IU

  task automatic test_abort_after_status_read();
    command r1;
    set_throttle(100, 0);
    fail_rule = "Model check, Decisions: an ended stream's abort sends no ABORT frame and no Sense IU, then Response 0x00";
    for (int delay = 0; delay <= 120; delay += 4) begin
      begin_case($sformatf("early_status.abort_after_status_%0d_ns", delay));
      r1 = make(3, 0, 1);
      r1.ask_total = 0;
      r1.status_after = 0;
      issue(r1);
      while (!r1.device_status_sent) begin
        @(posedge clk_emu_rx);
      end
      wait_ns(delay);
      issue_task(9, TMF_ABORT_TASK, 3);
      wait_quiet(40);
    end
    r1 = make(3, 0, 2);
    issue(r1);
    wait_commands('{r1}, 30, "early_status.abort_after_status, tag reused");
    wait_quiet();
    fail_rule = "";
  endtask

  task automatic test_abort_after_status_data_in();
    command r1;
    int primes;
    set_throttle(100, 0);
    fail_rule = "Model check, Decisions: an ended stream's abort sends no ABORT frame and no Sense IU, then Response 0x00";
    begin_case("early_status.abort_with_data_in_held");
    din_pause = 1;
    r1 = make(4, 0, 4);
    issue(r1);
    while (!r1.device_status_sent) begin
      @(posedge clk_usb);
    end
    wait_ns(3000);
    issue_task(10, TMF_ABORT_TASK, 4);
    while (tag_queued(10)) begin
      @(posedge clk_usb);
    end
    primes = r1.host_din_primes;
    wait_ns(3000);
    din_pause = 0;
    wait_quiet(40);
    if (r1.abort_frame_seen) begin
      fail("early_status.abort_with_data_in_held: ABORT frame for a read whose STATUS had arrived");
    end
    // staged packets are released, only the primes taken before the abort still deliver
    if (r1.host_din_primes != primes || r1.host_din_packets > primes) begin
      fail($sformatf("early_status.abort_with_data_in_held: %0d data-in primes and %0d packets on tag 4 after its abort, %0d primes taken before it",
                     r1.host_din_primes, r1.host_din_packets, primes));
    end
    reg_expect(REG_SLOTS, SLOT_COUNT, "early_status.abort_with_data_in_held, free slots after the abort");
    r1 = make(4, 0, 2);
    issue(r1);
    wait_commands('{r1}, 30, "early_status.abort_with_data_in_held, tag reused");
    wait_quiet();
    reg_expect(REG_SLOTS, SLOT_COUNT, "early_status.abort_with_data_in_held, free slots");
    fail_rule = "";
  endtask

  task automatic test_abort_after_status_data_out();
    command w1;
    realtime limit;
    set_throttle(100, 0);
    fail_rule = "Model check, Decisions: an ended stream's abort sends no ABORT frame and no Sense IU, then Response 0x00 after the drain";
    for (int link = 0; link < 2; link++) begin
      begin_case(link ? "early_status.abort_after_link_down_primed" : "early_status.abort_after_status_primed");
      w1 = make(5, 1, 5);
      w1.host_hold = 1;
      if (link) begin
        w1.status_hold = 1;
      end else begin
        w1.status_after = 0;
        w1.status_delay = 30;
      end
      issue(w1);
      limit = $realtime + 20000.0;
      while (w1.host_primed < 5 || !(link || w1.device_status_sent)) begin
        @(posedge clk_usb);
        if ($realtime > limit) begin
          fail("early_status.abort_after_status_primed: the prime of 5 or the STATUS did not come");
        end
      end
      if (link) begin
        device_lose_lock();
      end
      wait_ns(1000);
      issue_task(11, TMF_ABORT_TASK, 5);
      wait_ns(3000);
      w1.host_hold = 0;
      if (link) begin
        wait_link_up();
      end
      wait_quiet(40);
      if (w1.abort_frame_seen) begin
        fail("early_status.abort_after_status_primed: ABORT frame for a write that had ended");
      end
    end
    w1 = make(5, 1, 2);
    issue(w1);
    wait_commands('{w1}, 30, "early_status.abort_after_status_primed, tag reused");
    wait_quiet();
    reg_expect(REG_SLOTS, SLOT_COUNT, "early_status.abort_after_status_primed, free slots");
    fail_rule = "";
  endtask

  // a second ABORT TASK while the device holds the answer to the first
  task automatic test_abort_twice();
    command r1;
    set_throttle(100, 0);
    fail_rule = "Interface, Aborts: Response 0x00 only once the answer has arrived and the drain is done";
    begin_case("early_status.abort_twice");
    r1 = make(3, 0, 2);
    r1.status_hold = 1;
    r1.abort_delay = 1500;
    issue(r1);
    while (r1.host_din_packets < 2) begin
      @(posedge clk_usb);
    end
    issue_task(8, TMF_ABORT_TASK, 3);
    while (!r1.abort_frame_seen) begin
      @(posedge clk_usb);
    end
    wait_ns(1000);
    issue_task(9, TMF_ABORT_TASK, 3);
    wait_quiet(60);
    r1 = make(3, 0, 2);
    issue(r1);
    wait_commands('{r1}, 30, "early_status.abort_twice, tag reused");
    wait_quiet();
    fail_rule = "";
  endtask

  // rst_usb_n while a read's second packet leaves staging
  task automatic test_reset_all_data_in_leaving();
    command r1;
    set_throttle(100, 0);
    fail_rule = "Interface, Resets and Aborts: a stream takes a new command once its abort has ended";
    for (int delay = 0; delay <= 160; delay += 4) begin
      begin_case($sformatf("reset_all.usb_data_in_leaving_%0d_ns", delay));
      r1 = make(4, 0, 2);
      set_sizes(r1, '{1002, 1002});
      r1.status_hold = 1;
      issue(r1);
      while (r1.device_packets < 2) begin
        @(posedge clk_emu_rx);
      end
      wait_ns(delay);
      pulse_usb_reset();
      wait_ns(1500);
      wait_quiet(40);
      reg_expect(REG_SLOTS, SLOT_COUNT, "reset_all.usb_data_in_leaving, free slots");
      r1 = make(4, 0, 1);
      issue(r1);
      wait_commands('{r1}, 30, $sformatf("reset_all.usb_data_in_leaving_%0d_ns, tag 4 reused", delay));
      wait_quiet();
    end
    fail_rule = "";
  endtask

  // a refused IU 0 to 4 cycles behind an accepted Command IU on its tag
  task automatic test_errors_refused_behind();
    command r1;
    set_throttle(100, 0);
    fail_rule = "Interface, Commands: a refused IU leaves the earlier command unchanged";
    for (int gap = 0; gap <= 4; gap++) begin
      for (int kind = 0; kind < 3; kind++) begin
        begin_case($sformatf("errors.refused_behind_gap_%0d_kind_%0d", gap, kind));
        r1 = make(1, 0, 2);
        cmd_item_gap = gap;
        issue(r1);
        case (kind)
          0: issue(make(1, 1, 1));
          1: cmd_items.push_back(bad_item(1, IU_COMMAND, 3, 0, ERR_IU));
          default: cmd_items.push_back(bad_item(1, IU_COMMAND, 1, 0, ERR_IU));
        endcase
        wait_commands('{r1}, 30, "errors.refused_behind");
        wait_quiet(40);
        cmd_item_gap = 0;
      end
    end
    check_err_and_irq("errors.refused_behind");
    fail_rule = "";
  endtask

  // reads with no data that use up sequence numbers
  task automatic pass_reads(int count, int first, int last);
    command list[$];
    int issued;
    int tag;
    issued = 0;
    while (issued < count) begin
      tag = free_tag(first, last);
      if (tag != 0 && cmd_items.size() < 4) begin
        list.push_back(make(tag, 0, 1));
        list[$].ask_total = 0;
        list[$].status_after = 0;
        issue(list[$]);
        issued++;
      end else begin
        @(posedge clk_usb);
      end
    end
    wait_commands(list, 200, "ordering.write_order_wrap, reads");
  endtask

  // writes a full turn of sequence numbers behind a waiting head write
  task automatic test_ordering_wrap();
    command a;
    command b;
    command c;
    realtime limit;
    set_throttle(100, 0);
    fail_rule = "Interface, Write data: only the head write sends, in the order in which the writes were accepted";
    for (int distance = 255; distance <= 256; distance++) begin
      begin_case($sformatf("ordering.write_order_wrap_%0d", distance));
      a = make(1, 1, 2);
      a.request_hold = 1;
      issue(a);
      while (!a.at_device) begin
        @(posedge clk_usb);
      end
      pass_reads(distance - 1, 3, STREAMS);
      b = make(2, 1, 2);
      issue(b);
      wait_until_accepted(b, 10, "ordering.write_order_wrap");
      if (b.seq != (a.seq + distance) % 256) begin
        fail($sformatf("bench: write tag 2 took sequence %0d, expected %0d", b.seq, (a.seq + distance) % 256));
      end
      limit = $realtime + 20000.0;
      while (b.host_sent < 2) begin
        @(posedge clk_usb);
        if ($realtime > limit) begin
          fail("ordering.write_order_wrap: the later write's data was not taken into staging");
        end
      end
      wait_ns(500);
      a.request_released = 1;
      wait_commands('{a, b}, 40, $sformatf("ordering.write_order_wrap_%0d: writes %0d apart", distance, distance));
      wait_quiet();
    end

    begin_case("ordering.write_order_wrap_129_302");
    a = make(1, 1, 2);
    a.request_hold = 1;
    issue(a);
    while (!a.at_device) begin
      @(posedge clk_usb);
    end
    pass_reads(128, 4, STREAMS);
    c = make(3, 1, 2);
    issue(c);
    wait_until_accepted(c, 10, "ordering.write_order_wrap_129_302");
    pass_reads(172, 4, STREAMS);
    b = make(2, 1, 2);
    issue(b);
    wait_until_accepted(b, 10, "ordering.write_order_wrap_129_302");
    if (c.seq != (a.seq + 129) % 256 || b.seq != (a.seq + 302) % 256) begin
      fail($sformatf("bench: writes took sequences %0d and %0d after %0d", c.seq, b.seq, a.seq));
    end
    limit = $realtime + 20000.0;
    while (b.host_sent < 2 || c.host_sent < 2) begin
      @(posedge clk_usb);
      if ($realtime > limit) begin
        fail("ordering.write_order_wrap_129_302: the later writes' data was not taken into staging");
      end
    end
    wait_ns(500);
    a.request_released = 1;
    wait_commands('{a, b, c}, 40, "ordering.write_order_wrap_129_302: writes 129 and 302 behind the head");
    wait_quiet();
    reg_expect(REG_SLOTS, SLOT_COUNT, "ordering.write_order_wrap, free slots");
    fail_rule = "";
  endtask

  // CMD frames in acceptance order across a wrap of the 8-bit numbers: while the link is down,
  // commands on other tags take numbers and are aborted until the numbers pass the waiting one
  task automatic test_ordering_command_wrap();
    command first;
    command second;
    command third;
    command passed;
    set_throttle(100, 0);
    fail_rule = "Interface, Link frames: CMD frames leave in the order in which the commands were accepted";
    begin_case("ordering.command_wrap");
    device_lose_lock();
    wait_ns(200);
    device_set_enable(0);
    wait_ns(500);
    first = make(1, 0, 1);
    issue(first);
    wait_until_accepted(first, 10, "ordering.command_wrap");
    for (int i = 0; i < 255; i++) begin
      passed = make(4 + i % 13, i % 2 == 1, 1);
      issue(passed);
      issue_task(17, TMF_ABORT_TASK, passed.tag);
      wait_commands('{passed}, 10, "ordering.command_wrap, aborted command");
    end
    second = make(2, 0, 1);
    third = make(3, 1, 1);
    issue(second);
    issue(third);
    wait_until_accepted(third, 10, "ordering.command_wrap");
    if (second.seq != first.seq || third.seq != (first.seq + 1) % 256) begin
      fail($sformatf("bench: tags 2 and 3 took sequences %0d and %0d after %0d", second.seq, third.seq, first.seq));
    end
    wait_ns(500);
    device_set_enable(1);
    wait_link_up();
    wait_commands('{first, second, third}, 60, "ordering.command_wrap: commands queued across the wrap");
    wait_quiet();
    reg_expect(REG_SLOTS, SLOT_COUNT, "ordering.command_wrap, free slots");
    fail_rule = "";
  endtask

  // a read served ahead of the head write while a later write's data fills staging
  task automatic test_workload_read_behind_reserve();
    command a;
    command b;
    command r;
    realtime limit;
    set_throttle(100, 0);
    fail_rule = "Plan, Credit loop: the write order cannot deadlock; Interface, Slots and credit";
    begin_case("workload.read_behind_reserve");
    a = make(1, 1, 4);
    a.request_hold = 1;
    b = make(2, 1, 16);
    issue(a);
    issue(b);
    // the later write takes what credit it is given, up to its 16 packets
    limit = $realtime + 30000.0;
    forever begin
      int sent;
      sent = b.host_sent;
      wait_ns(2000);
      if (b.host_sent >= 16 || $realtime > limit || (b.host_sent == sent && b.host_sent == b.host_primed)) begin
        break;
      end
    end
    r = make(3, 0, 2);
    issue(r);
    limit = $realtime + 20000.0;
    while (r.credit < 2) begin
      @(posedge clk_usb);
      if ($realtime > limit) begin
        fail($sformatf("workload.read_behind_reserve: read tag 3 credited %0d of 2 packets in 20 us while write tag 2's 16 packets wait behind head write tag 1",
                       r.credit));
      end
    end
    wait_commands('{r}, 30, "workload.read_behind_reserve, read");
    a.request_released = 1;
    wait_commands('{a, b}, 60, "workload.read_behind_reserve, writes");
    wait_quiet();
    reg_expect(REG_SLOTS, SLOT_COUNT, "workload.read_behind_reserve, free slots");
    fail_rule = "";
  endtask

  // Read Ready and Write Ready behind a Response held on usb_sts_
  task automatic test_mixed_ready_behind_stall();
    command c;
    realtime limit;
    set_throttle(100, 0);
    fail_rule = "Interface, Resource conflicts: the Ready IU is offered before its stream's first prime";
    for (int write = 0; write < 2; write++) begin
      begin_case(write ? "mixed.write_ready_behind_stall" : "mixed.read_ready_behind_stall");
      sts_pause = 1;
      issue_task(5, TMF_ABORT_TASK, 6);
      limit = $realtime + 5000.0;
      while (!usb_sts_valid) begin
        @(posedge clk_usb);
        if ($realtime > limit) begin
          fail("mixed.ready_behind_stall: the Response IU was not offered");
        end
      end
      c = make(7, write, 1);
      issue(c);
      limit = $realtime + 20000.0;
      while (!(write ? c.requested == 1 : c.device_packets == 1)) begin
        @(posedge clk_usb);
        if ($realtime > limit) begin
          fail("mixed.ready_behind_stall: the device did not ask for or send the packet");
        end
      end
      wait_ns(3000);
      sts_pause = 0;
      wait_commands('{c}, 30, "mixed.ready_behind_stall");
      wait_quiet();
    end
    fail_rule = "";
  endtask

  // rst_apb_n meeting an access in its access phase
  task automatic test_registers_reset_in_access();
    apb_request request;
    logic [31:0] value;
    int waited;
    bit reset_done;
    for (int write = 0; write < 2; write++) begin
      for (int offset = 0; offset <= 4; offset++) begin
        begin_case($sformatf("registers.apb_reset_in_%s_%0d", access_name(write), offset));
        fail_rule = "";
        issue(make(0, 0, 1));
        wait_quiet();
        wait_apb(8);
        reg_expect(REG_ERR, 32'h01, "registers.apb_reset_in_access, ERR before");
        fail_rule = "Integration, Resets: a reset of one domain alone is allowed at any time";
        apb_hold_in_reset = 1;
        request = apb_post(write, REG_ERR, 32'h3F);
        while (apb_current != request) begin
          @(posedge clk_apb);
        end
        repeat (offset) @(posedge clk_apb);
        reset_done = 0;
        fork
          begin
            pulse_apb_reset();
            reset_done = 1;
          end
        join_none
        waited = 0;
        while (!request.done) begin
          @(posedge clk_apb);
          waited++;
          if (waited > 10 + APB_RESET_CYCLES + 64) begin
            fail($sformatf("registers.apb_reset_in_%s_%0d: apb_pready low %0d cycles into an access that rst_apb_n met",
                           access_name(write), offset, waited));
          end
        end
        while (!reset_done) begin
          @(posedge clk_apb);
        end
        apb_hold_in_reset = 0;
        if (request.error && request.rdata != 0) begin
          fail($sformatf("registers.apb_reset_in_access: read data 0x%08x with pslverr", request.rdata));
        end
        wait_apb(8);
        reg_read(REG_ERR, value);
        if (request.error || !write) begin
          if (value != 32'h01) begin
            fail($sformatf("registers.apb_reset_in_%s_%0d: ERR reads 0x%02x after an access cut with pslverr, expected 0x01",
                           access_name(write), offset, value));
          end
          if (!write && !request.error && request.rdata != 32'h01) begin
            fail($sformatf("registers.apb_reset_in_read_%0d: ERR read 0x%08x", offset, request.rdata));
          end
        end else if (value != 0) begin
          fail($sformatf("registers.apb_reset_in_write_%0d: ERR reads 0x%02x after a completed clearing write",
                         offset, value));
        end
        if (value != 0) begin
          reg_write(REG_ERR, 32'h3F);
        end
        sb.err_expected = '0;
      end
    end
    fail_rule = "";
  endtask
