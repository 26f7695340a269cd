module staging_tb;

  localparam int READ_LATENCY_LIMIT = 6;
  localparam int START_WAIT_LIMIT = 3;
  localparam int TX_LATENCY = 4;
  localparam int PERIOD_LIMIT = 70;
  localparam int CYCLE_LIMIT = 200000;

  // packet_cycles pulse relative to the done pulses of this implementation
  localparam int DOUT_REPORT_OFFSET = 1;
  localparam int DIN_REPORT_OFFSET = -1;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         test_enable = 1'b0;

  logic         dout_start_valid = 1'b0;
  logic         dout_start_ready;
  logic [4:0]   dout_start_slot = '0;
  logic [6:0]   dout_start_words = '0;
  logic         dout_fifo_read_enable;
  logic [127:0] dout_fifo_read_data = '0;
  logic         dout_done;

  logic         din_start_valid = 1'b0;
  logic         din_start_ready;
  logic [4:0]   din_start_slot = '0;
  logic [6:0]   din_start_words = '0;
  logic         din_fifo_write_enable;
  logic [127:0] din_fifo_write_data;
  logic         din_done;

  logic         rx_write_valid = 1'b0;
  logic         rx_write_ready;
  logic [4:0]   rx_write_slot = '0;
  logic [5:0]   rx_write_word = '0;
  logic [127:0] rx_write_data = '0;

  logic         tx_read_valid = 1'b0;
  logic         tx_read_ready;
  logic [4:0]   tx_read_slot = '0;
  logic [5:0]   tx_read_word = '0;
  logic         tx_read_data_valid;
  logic [127:0] tx_read_data;

  logic         packet_cycles_valid;
  logic [6:0]   packet_cycles;

  staging_buffer u_dut (.*);

  always #0.5 clk = ~clk;

  typedef struct packed {
    logic [4:0] slot;
    logic [6:0] words;
  } stream_request_t;

  typedef struct packed {
    logic [4:0]   slot;
    logic [5:0]   word;
    logic [127:0] data;
  } emulator_request_t;

  typedef struct packed {
    logic [127:0] data;
    logic         first;
    logic         last;
  } read_word_t;

  typedef struct packed {
    logic [127:0] data;
    logic [31:0]  cycle;
  } tx_expect_t;

  // reference slots
  logic [127:0] model [32][64];

  int cycle = 0;
  int errors = 0;

  // stimulus settings
  bit back_to_back = 1'b0;
  bit random_streams = 1'b0;
  int short_percent = 0;
  int emulator_percent = 0;

  stream_request_t   dout_requests [$];
  stream_request_t   din_requests [$];
  emulator_request_t rx_requests [$];
  emulator_request_t tx_requests [$];

  // port state
  int                dout_lock [32];
  int                din_lock [32];
  bit                dout_offering = 1'b0;
  stream_request_t   dout_offer;
  int                dout_offer_cycle;
  bit                dout_offer_free;
  stream_request_t   dout_inflight [$];
  logic [127:0]      dout_fifo [$];
  logic [127:0]      dout_written [$];
  int                dout_pop_plan [$];
  int                dout_pops_left = 0;
  bit                dout_popped = 1'b0;
  int                dout_first_pop = -1;

  bit                din_offering = 1'b0;
  stream_request_t   din_offer;
  int                din_offer_cycle;
  bit                din_offer_free;
  stream_request_t   din_inflight [$];
  int                din_accept_cycles [$];
  read_word_t        din_expect [$];
  bit                din_wrote = 1'b0;
  int                din_first_write = -1;

  bit                rx_offering = 1'b0;
  emulator_request_t rx_offer;
  int                rx_offer_cycle;
  bit                tx_offering = 1'b0;
  emulator_request_t tx_offer;
  int                tx_offer_cycle;
  tx_expect_t        tx_expect [$];

  // results
  int read_latency_last = -1;
  int read_latency_max = 0;
  int start_wait_last = -1;
  int start_wait_max = 0;
  int dout_period_max = 0;
  int din_period_max = 0;
  int rx_wait_last = -1;
  int rx_wait_max = 0;
  int tx_wait_last = -1;
  int tx_wait_max = 0;
  int rx_stalls = 0;
  int tx_stalls = 0;
  int packets_out = 0;
  int packets_in = 0;
  int rx_writes = 0;
  int tx_reads = 0;
  int reports = 0;
  int shared_reports = 0;
  int expected_report [int];
  int observed_report [int];

  task automatic fail(string message);
    errors++;
    $display("error: cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [6:0] random_words();
    int draw;
    draw = $urandom_range(99);
    if (draw < short_percent / 2) begin
      return 7'($urandom_range(1, 4));
    end
    if (draw < short_percent) begin
      return 7'($urandom_range(5, 63));
    end
    return 7'd64;
  endfunction

  function automatic void note_report(int report_cycle, int words);
    if (expected_report.exists(report_cycle) && expected_report[report_cycle] != words) begin
      shared_reports++;
    end
    if (!expected_report.exists(report_cycle) || expected_report[report_cycle] < words) begin
      expected_report[report_cycle] = words;
    end
  endfunction

  // slot ownership kept by the bench so that every read has one defined answer
  function automatic bit free_for_dout(int slot);
    return dout_lock[slot] == 0
        && din_lock[slot] == 0
        && !(rx_offering && rx_offer.slot == 5'(slot))
        && !(tx_offering && tx_offer.slot == 5'(slot));
  endfunction

  function automatic bit free_for_din(int slot);
    return dout_lock[slot] == 0 && !(rx_offering && rx_offer.slot == 5'(slot));
  endfunction

  function automatic bit free_for_rx(int slot);
    return dout_lock[slot] == 0 && din_lock[slot] == 0;
  endfunction

  function automatic bit free_for_tx(int slot);
    return dout_lock[slot] == 0;
  endfunction

  // data-out port
  task automatic observe_dout();
    stream_request_t request;
    int wait_cycles;

    if (dout_start_valid && dout_start_ready) begin
      dout_inflight.push_back(dout_offer);
      dout_pop_plan.push_back(int'(dout_offer.words));
      wait_cycles = cycle - dout_offer_cycle;
      if (dout_offer_free) begin
        start_wait_last = wait_cycles;
        if (wait_cycles > start_wait_max) begin
          start_wait_max = wait_cycles;
        end
        if (wait_cycles > START_WAIT_LIMIT) begin
          fail($sformatf("data-out start waited %0d cycles", wait_cycles));
        end
      end
      dout_offering = 1'b0;
    end

    if (dout_fifo_read_enable) begin
      if (dout_pops_left == 0) begin
        if (dout_pop_plan.size() == 0) begin
          fail("data-out pop without an accepted packet");
        end else begin
          dout_pops_left = dout_pop_plan.pop_front();
          if (back_to_back && dout_first_pop >= 0 && cycle - dout_first_pop > dout_period_max) begin
            dout_period_max = cycle - dout_first_pop;
          end
          dout_first_pop = cycle;
        end
      end else if (!dout_popped) begin
        fail("data-out pops are not on consecutive cycles");
      end
      if (dout_pops_left > 0) begin
        dout_pops_left--;
      end
      if (dout_fifo.size() == 0) begin
        fail("data-out pop from an empty FIFO");
        dout_fifo_read_data <= random_word();
      end else begin
        dout_fifo_read_data <= dout_fifo.pop_front();
      end
    end else begin
      dout_fifo_read_data <= random_word();
    end
    dout_popped = dout_fifo_read_enable;

    if (dout_done) begin
      if (dout_inflight.size() == 0) begin
        fail("dout_done without a packet");
      end else begin
        request = dout_inflight.pop_front();
        for (int word = 0; word < int'(request.words); word++) begin
          model[request.slot][word] = dout_written.pop_front();
        end
        dout_lock[request.slot]--;
        note_report(cycle + DOUT_REPORT_OFFSET, int'(request.words));
        packets_out++;
      end
    end
  endtask

  // data-in port
  task automatic observe_din();
    stream_request_t request;
    read_word_t      expected;
    int              wait_cycles;
    int              latency;

    if (din_start_valid && din_start_ready) begin
      din_inflight.push_back(din_offer);
      din_accept_cycles.push_back(cycle);
      for (int word = 0; word < int'(din_offer.words); word++) begin
        expected.data = model[din_offer.slot][word];
        expected.first = word == 0;
        expected.last = word == int'(din_offer.words) - 1;
        din_expect.push_back(expected);
      end
      wait_cycles = cycle - din_offer_cycle;
      if (din_offer_free) begin
        start_wait_last = wait_cycles;
        if (wait_cycles > start_wait_max) begin
          start_wait_max = wait_cycles;
        end
        if (wait_cycles > START_WAIT_LIMIT) begin
          fail($sformatf("data-in start waited %0d cycles", wait_cycles));
        end
      end
      din_offering = 1'b0;
    end

    if (din_fifo_write_enable) begin
      if (din_expect.size() == 0) begin
        fail("data-in write without a packet");
      end else begin
        expected = din_expect.pop_front();
        if (din_fifo_write_data !== expected.data) begin
          fail($sformatf("data-in word %h, expected %h", din_fifo_write_data, expected.data));
        end
        if (expected.first) begin
          latency = cycle - din_accept_cycles.pop_front();
          read_latency_last = latency;
          if (latency > read_latency_max) begin
            read_latency_max = latency;
          end
          if (back_to_back && din_first_write >= 0 && cycle - din_first_write > din_period_max) begin
            din_period_max = cycle - din_first_write;
          end
          din_first_write = cycle;
        end else if (!din_wrote) begin
          fail("data-in writes are not on consecutive cycles");
        end
        if (din_done !== expected.last) begin
          fail("din_done does not mark the last word");
        end
        if (expected.last) begin
          request = din_inflight.pop_front();
          din_lock[request.slot]--;
          note_report(cycle + DIN_REPORT_OFFSET, int'(request.words));
          packets_in++;
        end
      end
    end else if (din_done) begin
      fail("din_done without a write");
    end
    din_wrote = din_fifo_write_enable;
  endtask

  // emulator ports
  task automatic observe_emulator();
    tx_expect_t expected;
    int         wait_cycles;

    if (rx_write_ready && !rx_write_valid) begin
      fail("rx_write_ready without rx_write_valid");
    end
    if (tx_read_ready && !tx_read_valid) begin
      fail("tx_read_ready without tx_read_valid");
    end

    // the receive write is applied first, as in the buffer
    if (rx_write_valid && rx_write_ready) begin
      model[rx_write_slot][rx_write_word] = rx_write_data;
      wait_cycles = cycle - rx_offer_cycle;
      rx_wait_last = wait_cycles;
      if (wait_cycles > rx_wait_max) begin
        rx_wait_max = wait_cycles;
      end
      rx_offering = 1'b0;
      rx_writes++;
    end else if (rx_write_valid) begin
      rx_stalls++;
    end

    if (tx_read_valid && tx_read_ready) begin
      expected.data = model[tx_read_slot][tx_read_word];
      expected.cycle = 32'(cycle);
      tx_expect.push_back(expected);
      wait_cycles = cycle - tx_offer_cycle;
      tx_wait_last = wait_cycles;
      if (wait_cycles > tx_wait_max) begin
        tx_wait_max = wait_cycles;
      end
      tx_offering = 1'b0;
      tx_reads++;
    end else if (tx_read_valid) begin
      tx_stalls++;
    end

    if (tx_read_data_valid) begin
      if (tx_expect.size() == 0) begin
        fail("transmit data without a request");
      end else begin
        expected = tx_expect.pop_front();
        if (tx_read_data !== expected.data) begin
          fail($sformatf("transmit word %h, expected %h", tx_read_data, expected.data));
        end
        if (cycle - int'(expected.cycle) != TX_LATENCY) begin
          fail($sformatf("transmit latency %0d", cycle - int'(expected.cycle)));
        end
      end
    end

    if (packet_cycles_valid) begin
      observed_report[cycle] = int'(packet_cycles);
    end
  endtask

  task automatic choose_emulator();
    int slot;
    bit found;

    if (!rx_offering) begin
      found = 1'b0;
      if (rx_requests.size() > 0) begin
        rx_offer = rx_requests.pop_front();
        found = 1'b1;
      end else if ($urandom_range(99) < emulator_percent) begin
        repeat (4) begin
          slot = $urandom_range(31);
          if (!found && free_for_rx(slot)) begin
            rx_offer.slot = 5'(slot);
            rx_offer.word = 6'($urandom_range(63));
            rx_offer.data = random_word();
            found = 1'b1;
          end
        end
      end
      if (found) begin
        rx_offering = 1'b1;
        rx_offer_cycle = cycle + 1;
      end
    end

    if (!tx_offering) begin
      found = 1'b0;
      if (tx_requests.size() > 0) begin
        tx_offer = tx_requests.pop_front();
        found = 1'b1;
      end else if ($urandom_range(99) < emulator_percent) begin
        repeat (4) begin
          slot = $urandom_range(31);
          if (!found && free_for_tx(slot)) begin
            tx_offer.slot = 5'(slot);
            tx_offer.word = 6'($urandom_range(63));
            tx_offer.data = '0;
            found = 1'b1;
          end
        end
      end
      if (found) begin
        tx_offering = 1'b1;
        tx_offer_cycle = cycle + 1;
      end
    end

    rx_write_valid <= rx_offering;
    rx_write_slot <= rx_offer.slot;
    rx_write_word <= rx_offer.word;
    rx_write_data <= rx_offering ? rx_offer.data : random_word();
    tx_read_valid <= tx_offering;
    tx_read_slot <= tx_offer.slot;
    tx_read_word <= tx_offer.word;
  endtask

  task automatic choose_streams();
    int              slot;
    bit              found;
    stream_request_t request;
    logic [127:0]    data;

    if (!dout_offering && (back_to_back || dout_inflight.size() == 0)) begin
      found = 1'b0;
      if (dout_requests.size() > 0) begin
        if (free_for_dout(int'(dout_requests[0].slot))) begin
          request = dout_requests.pop_front();
          found = 1'b1;
        end
      end else if (random_streams) begin
        repeat (4) begin
          slot = $urandom_range(31);
          if (!found && free_for_dout(slot)) begin
            request.slot = 5'(slot);
            request.words = random_words();
            found = 1'b1;
          end
        end
      end
      if (found) begin
        dout_offering = 1'b1;
        dout_offer = request;
        dout_offer_cycle = cycle + 1;
        dout_offer_free = dout_inflight.size() == 0;
        dout_lock[request.slot]++;
        for (int word = 0; word < int'(request.words); word++) begin
          data = random_word();
          dout_fifo.push_back(data);
          dout_written.push_back(data);
        end
      end
    end

    if (!din_offering && (back_to_back || din_inflight.size() == 0)) begin
      found = 1'b0;
      if (din_requests.size() > 0) begin
        if (free_for_din(int'(din_requests[0].slot))) begin
          request = din_requests.pop_front();
          found = 1'b1;
        end
      end else if (random_streams) begin
        repeat (4) begin
          slot = $urandom_range(31);
          if (!found && free_for_din(slot)) begin
            request.slot = 5'(slot);
            request.words = random_words();
            found = 1'b1;
          end
        end
      end
      if (found) begin
        din_offering = 1'b1;
        din_offer = request;
        din_offer_cycle = cycle + 1;
        din_offer_free = din_inflight.size() == 0;
        din_lock[request.slot]++;
      end
    end

    dout_start_valid <= dout_offering;
    dout_start_slot <= dout_offer.slot;
    dout_start_words <= dout_offer.words;
    din_start_valid <= din_offering;
    din_start_slot <= din_offer.slot;
    din_start_words <= din_offer.words;
  endtask

  // bench engine, sampling the cycle that ends at this edge
  always @(posedge clk) begin
    if (!reset) begin
      observe_dout();
      observe_din();
      observe_emulator();
      choose_emulator();
      choose_streams();
    end
    if (cycle > CYCLE_LIMIT) begin
      $fatal(1, "error: no progress after %0d cycles", cycle);
    end
    cycle++;
  end

  function automatic bit idle();
    return dout_requests.size() == 0
        && din_requests.size() == 0
        && rx_requests.size() == 0
        && tx_requests.size() == 0
        && !dout_offering
        && !din_offering
        && !rx_offering
        && !tx_offering
        && dout_inflight.size() == 0
        && din_inflight.size() == 0
        && din_expect.size() == 0
        && tx_expect.size() == 0
        && dout_fifo.size() == 0;
  endfunction

  task automatic wait_idle();
    do begin
      @(negedge clk);
    end while (!idle());
    repeat (8) begin
      @(negedge clk);
    end
  endtask

  // compares the packet_cycles pulses of one test with the packets that finished
  task automatic check_reports(string test, int required);
    foreach (expected_report[report_cycle]) begin
      if (!observed_report.exists(report_cycle)) begin
        fail($sformatf("%s: no packet_cycles pulse for %0d cycles", test, expected_report[report_cycle]));
      end else if (observed_report[report_cycle] != expected_report[report_cycle]) begin
        fail($sformatf("%s: packet_cycles %0d, expected %0d", test, observed_report[report_cycle], expected_report[report_cycle]));
      end
      if (required > 0 && expected_report[report_cycle] != required) begin
        fail($sformatf("%s: packet of %0d cycles", test, expected_report[report_cycle]));
      end
    end
    foreach (observed_report[report_cycle]) begin
      if (!expected_report.exists(report_cycle)) begin
        fail($sformatf("%s: stray packet_cycles pulse %0d", test, observed_report[report_cycle]));
      end
    end
    reports += observed_report.size();
    expected_report.delete();
    observed_report.delete();
  endtask

  task automatic offer_streams(int first_dout_slot, int first_din_slot, int count, int words);
    stream_request_t request;
    for (int packet = 0; packet < count; packet++) begin
      request.slot = 5'(first_dout_slot + packet);
      request.words = 7'(words);
      dout_requests.push_back(request);
      request.slot = 5'(first_din_slot + packet);
      din_requests.push_back(request);
    end
  endtask

  task automatic offer_emulator(int rx_slot, int rx_word, int tx_slot, int tx_word);
    emulator_request_t request;
    request.slot = 5'(rx_slot);
    request.word = 6'(rx_word);
    request.data = random_word();
    rx_requests.push_back(request);
    request.slot = 5'(tx_slot);
    request.word = 6'(tx_word);
    request.data = '0;
    tx_requests.push_back(request);
  endtask

  initial begin
    stream_request_t request;
    int              packets;

    repeat (4) begin
      @(negedge clk);
    end
    reset = 1'b0;

    // fill every slot
    back_to_back = 1'b1;
    for (int slot = 0; slot < 32; slot++) begin
      request.slot = 5'(slot);
      request.words = 7'd64;
      dout_requests.push_back(request);
    end
    wait_idle();
    check_reports("fill", 64);

    // uncontended staged read
    back_to_back = 1'b0;
    request.slot = 5'd9;
    request.words = 7'd64;
    din_requests.push_back(request);
    wait_idle();
    $display("staged read %0d cycles", read_latency_last);
    if (read_latency_last < 0 || read_latency_last > READ_LATENCY_LIMIT) begin
      fail($sformatf("staged read takes %0d cycles", read_latency_last));
    end
    if (start_wait_last != 0) begin
      fail($sformatf("a start alone waited %0d cycles", start_wait_last));
    end
    check_reports("staged read", 64);

    // full packets back to back on both streaming ports
    back_to_back = 1'b1;
    dout_first_pop = -1;
    din_first_write = -1;
    packets = packets_out + packets_in;
    offer_streams(0, 16, 8, 64);
    wait_idle();
    packets = packets_out + packets_in - packets;
    $display("back to back: %0d packets, period %0d cycles out and %0d cycles in", packets, dout_period_max, din_period_max);
    if (dout_period_max > PERIOD_LIMIT || din_period_max > PERIOD_LIMIT) begin
      fail("back-to-back full packets are too far apart");
    end
    check_reports("back to back", 64);

    // short packets, back to back and then one at a time
    for (int words = 1; words <= 9; words++) begin
      offer_streams(words, 31 - words, 1, words);
    end
    offer_streams(2, 20, 4, 1);
    wait_idle();
    back_to_back = 1'b0;
    offer_streams(10, 14, 3, 33);
    offer_streams(5, 25, 3, 63);
    offer_streams(0, 30, 2, 1);
    wait_idle();
    check_reports("short packets", 0);

    // both emulator ports on one bank pair
    offer_emulator(3, 2, 3, 2);
    wait_idle();
    if (rx_wait_last != 0 || tx_wait_last != 1) begin
      fail($sformatf("shared bank pair: receive waited %0d, transmit waited %0d", rx_wait_last, tx_wait_last));
    end
    offer_emulator(6, 13, 1, 2);
    wait_idle();
    if (rx_wait_last != 0 || tx_wait_last != 1) begin
      fail($sformatf("shared bank pair: receive waited %0d, transmit waited %0d", rx_wait_last, tx_wait_last));
    end
    offer_emulator(6, 13, 1, 3);
    wait_idle();
    if (rx_wait_last != 0 || tx_wait_last != 0) begin
      fail($sformatf("separate bank pairs: receive waited %0d, transmit waited %0d", rx_wait_last, tx_wait_last));
    end

    // random traffic on all four ports
    random_streams = 1'b1;
    short_percent = 40;
    emulator_percent = 50;
    start_wait_max = 0;
    repeat (15000) begin
      @(negedge clk);
    end
    back_to_back = 1'b1;
    repeat (15000) begin
      @(negedge clk);
    end
    random_streams = 1'b0;
    emulator_percent = 0;
    wait_idle();
    check_reports("random", 0);

    $display("packets: %0d out, %0d in; emulator: %0d writes, %0d reads; %0d packet_cycles pulses, %0d for two packets of different lengths",
             packets_out, packets_in, rx_writes, tx_reads, reports, shared_reports);
    $display("emulator stalls: receive %0d (longest wait %0d), transmit %0d (longest wait %0d)",
             rx_stalls, rx_wait_max, tx_stalls, tx_wait_max);
    $display("longest start wait of a free port: %0d cycles; longest staged read: %0d cycles",
             start_wait_max, read_latency_max);
    if (rx_stalls == 0 || tx_stalls == 0) begin
      fail("the emulator ports never waited for a bank pair");
    end
    if (shared_reports == 0) begin
      fail("packets of different lengths never finished in one cycle");
    end
    if (rx_wait_max > 2) begin
      fail($sformatf("a receive write waited %0d cycles", rx_wait_max));
    end
    if (read_latency_max > READ_LATENCY_LIMIT) begin
      fail($sformatf("a staged read took %0d cycles", read_latency_max));
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
