`timescale 1ns / 1ps

module usb_egress_tb;

  logic clk_usb = 1'b0;
  logic clk_core = 1'b0;

  always #1.6 clk_usb = ~clk_usb;
  always #0.5555 clk_core = ~clk_core;

  logic rst_usb_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic usb_reset;
  logic core_reset;

  reset_sync u_usb_reset_sync (
    .clk    (clk_usb),
    .reset_n(rst_usb_n),
    .reset  (usb_reset)
  );

  reset_sync u_core_reset_sync (
    .clk    (clk_core),
    .reset_n(rst_core_n),
    .reset  (core_reset)
  );

  logic         usb_sts_valid;
  logic         usb_sts_ready = 1'b0;
  logic [127:0] usb_sts_data;
  logic [15:0]  usb_sts_stream;
  logic         usb_sts_last;
  logic [3:0]   usb_sts_bytes;
  logic         usb_din_valid;
  logic         usb_din_ready = 1'b0;
  logic [127:0] usb_din_data;
  logic [15:0]  usb_din_stream;
  logic         usb_din_last;
  logic [3:0]   usb_din_bytes;
  logic         usb_prime_valid;
  logic         usb_prime_ready = 1'b0;
  logic [15:0]  usb_prime_stream;
  logic         usb_prime_dir;
  logic [4:0]   usb_prime_packets;
  logic         sts_valid = 1'b0;
  logic         sts_ready;
  logic [127:0] sts_data = '0;
  logic [15:0]  sts_stream = '0;
  logic         sts_last = 1'b0;
  logic [3:0]   sts_bytes = '0;
  logic         prime_valid = 1'b0;
  logic         prime_ready;
  logic [15:0]  prime_stream = '0;
  logic [4:0]   prime_packets = '0;
  logic         din_room;
  logic         din_write_enable = 1'b0;
  logic [127:0] din_write_data = '0;
  logic         din_desc_push = 1'b0;
  logic [15:0]  din_desc_stream = '0;
  logic [10:0]  din_desc_bytes = '0;
  logic [7:0]   din_done_count;

  usb_egress dut (
    .clk_usb          (clk_usb),
    .usb_reset        (usb_reset),
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .test_enable      (1'b0),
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

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR at %0t: %s", $time, message);
      end
    end
  endtask

  function automatic logic [127:0] pattern(input int kind, input int id, input int beat);
    logic [31:0] mix;
    mix = (id * 32'h9e3779b1) ^ (beat * 32'h85ebca6b) ^ (kind * 32'hc2b2ae35);
    return {mix, ~mix, beat[15:0], kind[15:0], id};
  endfunction

  function automatic int beats_of(input int bytes);
    return (bytes + 15) / 16;
  endfunction

  // packets, IUs and primes, by number
  localparam int COUNT = 1024;

  int packet_bytes [COUNT];
  int packet_stream [COUNT];
  int unit_beats [COUNT];
  int unit_bytes [COUNT];
  int unit_stream [COUNT];
  int prime_count [COUNT];
  int prime_tag [COUNT];
  bit prime_flushed [COUNT];

  initial begin
    for (int i = 0; i < COUNT; i++) begin
      case (i % 6)
        0: packet_bytes[i] = 16;
        1: packet_bytes[i] = 512;
        2: packet_bytes[i] = 1008;
        3: packet_bytes[i] = 1024;
        default: packet_bytes[i] = $urandom_range(1024, 1);
      endcase
      packet_stream[i] = $urandom_range(32, 1);
      unit_beats[i] = $urandom_range(2, 1);
      unit_bytes[i] = $urandom_range(15, 0);
      unit_stream[i] = $urandom_range(32, 1);
      prime_count[i] = $urandom_range(16, 1);
      prime_tag[i] = $urandom_range(32, 1);
      prime_flushed[i] = 1'b0;
    end
  end

  // core driver, status
  int sts_id = 0;
  int sts_beat = 0;
  int sts_limit = 0;
  int sts_stop_id = -1;
  int sts_stop_beat = 0;

  always @(posedge clk_core) begin
    if (core_reset) begin
      if (sts_beat != 0) begin
        sts_id++;
        sts_beat = 0;
      end
      sts_valid <= 1'b0;
    end else begin
      if (sts_valid && sts_ready) begin
        if (sts_last) begin
          sts_id++;
          sts_beat = 0;
        end else begin
          sts_beat++;
        end
      end
      if (!sts_valid || sts_ready) begin
        if (sts_id < sts_limit && !(sts_id == sts_stop_id && sts_beat == sts_stop_beat)
            && $urandom_range(3) == 0) begin
          sts_valid <= 1'b1;
          sts_data <= pattern(3, sts_id, sts_beat);
          sts_stream <= 16'(unit_stream[sts_id]);
          sts_last <= sts_beat == unit_beats[sts_id] - 1;
          if (sts_beat == unit_beats[sts_id] - 1) begin
            sts_bytes <= 4'(unit_bytes[sts_id]);
          end else begin
            sts_bytes <= 4'd0;
          end
        end else begin
          sts_valid <= 1'b0;
        end
      end
    end
  end

  // core driver, write primes
  int prime_id = 0;
  int prime_limit = 0;

  always @(posedge clk_core) begin
    if (prime_valid && prime_ready) begin
      prime_id++;
    end
    if (!prime_valid || prime_ready) begin
      if (prime_id < prime_limit && $urandom_range(3) == 0) begin
        prime_valid <= 1'b1;
        prime_stream <= 16'(prime_tag[prime_id]);
        prime_packets <= 5'(prime_count[prime_id]);
      end else begin
        prime_valid <= 1'b0;
      end
    end
  end

  // core driver, data-in: whole packets on consecutive cycles once the FIFO is empty
  int din_id = 0;
  int din_limit = 0;
  int din_word = 0;
  bit din_writing = 1'b0;
  bit din_push_late = 1'b0;

  always @(posedge clk_core) begin
    din_write_enable <= 1'b0;
    din_desc_push <= 1'b0;
    if (!din_writing && din_push_late) begin
      din_push_late = 1'b0;
      din_desc_push <= 1'b1;
      din_id++;
    end else if (!din_writing && din_room && din_id < din_limit && $urandom_range(3) == 0) begin
      din_writing = 1'b1;
      din_word = 0;
    end
    if (din_writing) begin
      din_write_enable <= 1'b1;
      din_write_data <= pattern(4, din_id, din_word);
      din_word++;
      if (din_word == beats_of(packet_bytes[din_id])) begin
        din_writing = 1'b0;
        din_desc_stream <= 16'(packet_stream[din_id]);
        din_desc_bytes <= 11'(packet_bytes[din_id]);
        if ($urandom_range(1) == 0) begin
          din_desc_push <= 1'b1;
          din_id++;
        end else begin
          din_push_late = 1'b1;
        end
      end
    end
  end

  // usb side, status
  int sts_expect = 0;
  int sts_expect_beat = 0;
  int sts_received = 0;
  int sts_hold_id = -1;
  int sts_hold_beat = 0;
  bit sts_closing = 1'b0;
  int sts_real_left = 0;
  int closed_units = 0;

  always @(posedge clk_usb) begin
    if (usb_sts_valid && usb_sts_ready) begin
      if (sts_closing && sts_real_left == 0) begin
        check(usb_sts_last && usb_sts_bytes == 4'd0, "status IU not closed by its next beat");
        check(usb_sts_stream == 16'(unit_stream[sts_expect]), "closing status beat on another stream");
        sts_closing = 1'b0;
        sts_expect++;
        sts_expect_beat = 0;
        closed_units++;
      end else begin
        if (sts_closing) begin
          sts_real_left--;
        end
        check(usb_sts_data == pattern(3, sts_expect, sts_expect_beat),
              $sformatf("status IU %0d beat %0d: data (IU %0d beat %0d)", sts_expect, sts_expect_beat,
                        usb_sts_data[31:0], usb_sts_data[63:48]));
        check(usb_sts_stream == 16'(unit_stream[sts_expect]), $sformatf("status IU %0d: stream", sts_expect));
        check(usb_sts_last == (sts_expect_beat == unit_beats[sts_expect] - 1),
              $sformatf("status IU %0d beat %0d: last", sts_expect, sts_expect_beat));
        if (usb_sts_last) begin
          check(usb_sts_bytes == 4'(unit_bytes[sts_expect]), $sformatf("status IU %0d: bytes", sts_expect));
          sts_expect++;
          sts_expect_beat = 0;
          sts_received++;
        end else begin
          check(usb_sts_bytes == 4'd0, $sformatf("status IU %0d: bytes on an inner beat", sts_expect));
          sts_expect_beat++;
        end
      end
    end
    usb_sts_ready <= !(sts_expect == sts_hold_id && sts_expect_beat == sts_hold_beat)
                     && $urandom_range(3) != 0;
  end

  // usb side, primes and data-in
  int prime_expect = 0;
  int primes_received = 0;
  int din_primes = 0;
  bit prime_hold = 1'b0;
  int prime_stall = 0;
  int din_expect = 0;
  int din_expect_beat = 0;
  int din_received = 0;
  int din_done = 0;
  bit din_primed = 1'b0;
  int din_hold_id = -1;
  int din_hold_beat = 0;
  bit din_closing = 1'b0;
  int din_real_left = 0;

  always @(posedge clk_usb) begin
    if (usb_din_valid) begin
      check(din_primed, "data-in beat offered before its prime was accepted");
    end
    if (usb_prime_valid && usb_prime_ready) begin
      if (usb_prime_dir) begin
        check(!din_primed, "second data-in prime before the packet was sent");
        check(usb_prime_packets == 5'd1, "data-in prime with packets other than 1");
        check(usb_prime_stream == 16'(packet_stream[din_expect]),
              $sformatf("data-in prime for packet %0d: stream", din_expect));
        din_primed = 1'b1;
        din_primes++;
      end else begin
        while (prime_expect < COUNT && prime_flushed[prime_expect]) begin
          prime_expect++;
        end
        check(usb_prime_stream == 16'(prime_tag[prime_expect]), $sformatf("write prime %0d: stream", prime_expect));
        check(usb_prime_packets == 5'(prime_count[prime_expect]), $sformatf("write prime %0d: packets", prime_expect));
        prime_expect++;
        primes_received++;
      end
    end
    if (usb_din_valid && usb_din_ready) begin
      if (din_closing && din_real_left == 0) begin
        check(usb_din_last && usb_din_bytes == 4'd0, "data-in packet not closed by its next beat");
        check(usb_din_stream == 16'(packet_stream[din_expect]), "closing data-in beat on another stream");
        din_closing = 1'b0;
        din_primed = 1'b0;
        din_expect++;
        din_expect_beat = 0;
        closed_units++;
      end else begin
        if (din_closing) begin
          din_real_left--;
        end
        check(usb_din_data == pattern(4, din_expect, din_expect_beat),
              $sformatf("packet %0d beat %0d: data (packet %0d beat %0d)", din_expect, din_expect_beat,
                        usb_din_data[31:0], usb_din_data[63:48]));
        check(usb_din_stream == 16'(packet_stream[din_expect]), $sformatf("packet %0d: stream", din_expect));
        check(usb_din_last == (din_expect_beat == beats_of(packet_bytes[din_expect]) - 1),
              $sformatf("packet %0d beat %0d: last", din_expect, din_expect_beat));
        if (usb_din_last) begin
          check(usb_din_bytes == 4'(packet_bytes[din_expect] % 16), $sformatf("packet %0d: bytes", din_expect));
          din_primed = 1'b0;
          din_expect++;
          din_expect_beat = 0;
          din_received++;
          din_done++;
        end else begin
          check(usb_din_bytes == 4'd0, $sformatf("packet %0d: bytes on an inner beat", din_expect));
          din_expect_beat++;
        end
      end
    end
    // stalls of the prime channel let both kinds of prime queue up
    if (prime_stall > 0) begin
      prime_stall--;
    end else if ($urandom_range(63) == 0) begin
      prime_stall = 40;
    end
    usb_prime_ready <= !prime_hold && prime_stall == 0 && $urandom_range(3) != 0;
    usb_din_ready <= !(din_expect == din_hold_id && din_expect_beat == din_hold_beat)
                     && $urandom_range(3) != 0;
  end

  // round robin when both kinds of prime wait
  int contested = 0;
  bit last_pick_din = 1'b0;

  always @(posedge clk_usb) begin
    if (dut.prime_pick_din || dut.prime_pick_write) begin
      if (dut.din_request && dut.prime_write_request) begin
        check(dut.prime_pick_din != last_pick_din, "prime arbitration not round robin");
        contested++;
      end
      last_pick_din = dut.prime_pick_din;
    end
  end

  // offers stay, unchanged, until taken
  logic         sts_offered = 1'b0;
  logic [148:0] sts_offer;
  logic         din_offered = 1'b0;
  logic [148:0] din_offer;
  logic         prime_offered = 1'b0;
  logic [21:0]  prime_offer;

  always @(posedge clk_usb) begin
    if (!usb_reset) begin
      if (sts_offered) begin
        check(usb_sts_valid && {usb_sts_data, usb_sts_stream, usb_sts_last, usb_sts_bytes} == sts_offer,
              "status beat withdrawn or changed");
      end
      if (din_offered) begin
        check(usb_din_valid && {usb_din_data, usb_din_stream, usb_din_last, usb_din_bytes} == din_offer,
              "data-in beat withdrawn or changed");
      end
      if (prime_offered) begin
        check(usb_prime_valid && {usb_prime_stream, usb_prime_dir, usb_prime_packets} == prime_offer,
              "prime withdrawn or changed");
      end
    end
    sts_offered <= usb_sts_valid && !usb_sts_ready;
    sts_offer <= {usb_sts_data, usb_sts_stream, usb_sts_last, usb_sts_bytes};
    din_offered <= usb_din_valid && !usb_din_ready;
    din_offer <= {usb_din_data, usb_din_stream, usb_din_last, usb_din_bytes};
    prime_offered <= usb_prime_valid && !usb_prime_ready;
    prime_offer <= {usb_prime_stream, usb_prime_dir, usb_prime_packets};
    if (usb_reset) begin
      check(!usb_sts_valid && !usb_din_valid && !usb_prime_valid, "valid during usb reset");
    end
  end

  // core side held in reset until the usb side has closed
  bit hold_watch = 1'b0;
  int closing_units = 0;
  realtime reset_at = 0.0;
  realtime closed_at = 0.0;
  realtime released_at = 0.0;

  // the count of closed packets belongs to the core side, so it must read zero until that side runs
  always @(posedge clk_core) begin
    if (hold_watch && !core_reset) begin
      check(din_done_count == 8'd0, $sformatf("din_done_count %0d while the core side is held in reset", din_done_count));
    end
  end

  always @(posedge clk_core) begin
    if (hold_watch) begin
      if (sts_ready || prime_ready || din_room) begin
        check(closed_units == closing_units && !usb_prime_valid,
              "core side left reset before the usb side closed its packets");
        hold_watch = 1'b0;
        released_at = $realtime;
      end else if (closed_units == closing_units && closed_at == 0.0) begin
        closed_at = $realtime;
      end
    end
  end

  // sequence
  int expected_units = 0;
  int expected_primes = 0;
  int expected_packets = 0;

  task automatic send(input int units, input int primes, input int packets);
    sts_limit += units;
    prime_limit += primes;
    din_limit += packets;
    expected_units += units;
    expected_primes += primes;
    expected_packets += packets;
  endtask

  task automatic drain(input string phase);
    fork
      wait (sts_received == expected_units && primes_received == expected_primes
            && din_received == expected_packets);
      begin
        #200us;
        check(1'b0, $sformatf("%s: drain timed out, %0d of %0d IUs, %0d of %0d primes, %0d of %0d packets",
                              phase, sts_received, expected_units, primes_received, expected_primes,
                              din_received, expected_packets));
        $display("din_id %0d din_limit %0d din_expect %0d beat %0d primed %0b writing %0b room %0b phase %0d",
                 din_id, din_limit, din_expect, din_expect_beat, din_primed, din_writing, din_room, dut.din_phase);
        $finish;
      end
    join_any
    disable fork;
    repeat (20) @(posedge clk_core);
    check(din_done_count == 8'(din_done), $sformatf("%s: din_done_count %0d, expected %0d", phase,
                                                     din_done_count, din_done % 256));
  endtask

  initial begin
    repeat (40) @(posedge clk_usb);
    rst_usb_n = 1'b1;
    rst_core_n = 1'b1;
    wait (dut.core_run);

    // random traffic
    send(100, 300, 300);
    drain("traffic");
    $display("traffic: %0d IUs, %0d write primes, %0d packets behind %0d data-in primes, din_done_count %0d",
             sts_received, primes_received, din_received, din_primes, din_done_count);

    // core reset with a status IU and a data-in packet open, the usb side paused
    unit_beats[sts_limit] = 2;
    sts_stop_id = sts_limit;
    sts_stop_beat = 1;
    sts_limit++;
    packet_bytes[din_limit] = 1024;
    din_hold_id = din_limit;
    din_hold_beat = 10;
    din_limit++;
    wait (sts_expect == sts_stop_id && sts_expect_beat == 1 && din_expect == din_hold_id
          && din_expect_beat == din_hold_beat && usb_din_valid);
    prime_hold = 1'b1;
    prime_flushed[prime_limit + 1] = 1'b1;
    prime_flushed[prime_limit + 2] = 1'b1;
    prime_limit += 3;
    expected_primes++;
    wait (usb_prime_valid && prime_id == prime_limit);
    repeat (4) @(posedge clk_usb);
    closing_units = closed_units + 2;
    sts_closing = 1'b1;
    sts_real_left = usb_sts_valid ? 1 : 0;
    din_closing = 1'b1;
    din_real_left = usb_din_valid ? 1 : 0;
    @(posedge clk_core);
    rst_core_n = 1'b0;
    wait (core_reset);
    reset_at = $realtime;
    hold_watch = 1'b1;
    repeat (128) @(posedge clk_core);
    rst_core_n = 1'b1;
    repeat (300) @(posedge clk_core);
    check(hold_watch, "core side left reset while the usb side was paused");
    din_done = 0;
    sts_hold_id = -1;
    din_hold_id = -1;
    prime_hold = 1'b0;
    sts_stop_id = -1;
    wait (!hold_watch);
    check(closed_units == closing_units, "open IU or packet not closed");
    $display("core reset: usb side closed %0.1f ns and core side released %0.1f ns after the reset",
             closed_at - reset_at, released_at - reset_at);
    send(60, 100, 100);
    drain("core reset");

    if (errors == 0) begin
      $display("PASS usb_egress_tb: %0d IUs, %0d write primes and %0d packets checked, 1 IU and 1 packet closed, 2 primes flushed, %0d contested prime picks",
               sts_received, primes_received, din_received, contested);
    end else begin
      $display("FAIL usb_egress_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
