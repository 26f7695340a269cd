`timescale 1ns / 1ps

module usb_ingress_tb;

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
  logic         cmd_valid;
  logic         cmd_ready = 1'b0;
  logic [127:0] cmd_data;
  logic         cmd_last;
  logic [3:0]   cmd_bytes;
  logic         dout_desc_valid;
  logic         dout_desc_ready = 1'b0;
  logic [15:0]  dout_desc_stream;
  logic [10:0]  dout_desc_bytes;
  logic         dout_read_enable = 1'b0;
  logic [127:0] dout_read_data;
  logic         usb_in_reset;

  usb_ingress dut (
    .clk_usb         (clk_usb),
    .usb_reset       (usb_reset),
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .test_enable     (1'b0),
    .usb_cmd_valid   (usb_cmd_valid),
    .usb_cmd_ready   (usb_cmd_ready),
    .usb_cmd_data    (usb_cmd_data),
    .usb_cmd_stream  (16'd0),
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

  // packets and IUs, by number
  localparam int COUNT = 1024;

  int packet_bytes [COUNT];
  int packet_stream [COUNT];
  bit packet_dropped [COUNT];
  int unit_beats [COUNT];
  int unit_bytes [COUNT];
  bit unit_dropped [COUNT];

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
      packet_dropped[i] = 1'b0;
      unit_beats[i] = $urandom_range(2, 1);
      unit_bytes[i] = $urandom_range(15, 0);
      unit_dropped[i] = 1'b0;
    end
  end

  // usb driver, data-out
  int dout_id = 0;
  int dout_beat = 0;
  int dout_limit = 0;
  int dout_stop_id = -1;
  int dout_stop_beat = 0;
  bit dout_abort = 1'b0;
  int dropped_closed = 0;

  always @(posedge clk_usb) begin
    if (usb_dout_valid && usb_dout_ready) begin
      if (usb_dout_last) begin
        if (packet_dropped[dout_id]) begin
          dropped_closed++;
        end
        dout_id++;
        dout_beat = 0;
      end else begin
        dout_beat++;
      end
    end
    if (dout_abort) begin
      dout_abort = 1'b0;
      dout_id++;
      dout_beat = 0;
      usb_dout_valid <= 1'b0;
    end else if (!usb_dout_valid || usb_dout_ready) begin
      if (dout_id < dout_limit && !(dout_id == dout_stop_id && dout_beat == dout_stop_beat)
          && $urandom_range(3) != 0) begin
        usb_dout_valid <= 1'b1;
        usb_dout_data <= pattern(1, dout_id, dout_beat);
        usb_dout_stream <= 16'(packet_stream[dout_id]);
        usb_dout_last <= dout_beat == beats_of(packet_bytes[dout_id]) - 1;
        if (dout_beat == beats_of(packet_bytes[dout_id]) - 1) begin
          usb_dout_bytes <= 4'(packet_bytes[dout_id] % 16);
        end else begin
          usb_dout_bytes <= 4'd0;
        end
      end else begin
        usb_dout_valid <= 1'b0;
      end
    end
  end

  // usb driver, command
  int cmd_id = 0;
  int cmd_beat = 0;
  int cmd_limit = 0;
  int cmd_stop_id = -1;
  int cmd_stop_beat = 0;

  always @(posedge clk_usb) begin
    if (usb_cmd_valid && usb_cmd_ready) begin
      if (usb_cmd_last) begin
        if (unit_dropped[cmd_id]) begin
          dropped_closed++;
        end
        cmd_id++;
        cmd_beat = 0;
      end else begin
        cmd_beat++;
      end
    end
    if (!usb_cmd_valid || usb_cmd_ready) begin
      if (cmd_id < cmd_limit && !(cmd_id == cmd_stop_id && cmd_beat == cmd_stop_beat)
          && $urandom_range(3) == 0) begin
        usb_cmd_valid <= 1'b1;
        usb_cmd_data <= pattern(2, cmd_id, cmd_beat);
        usb_cmd_last <= cmd_beat == unit_beats[cmd_id] - 1;
        if (cmd_beat == unit_beats[cmd_id] - 1) begin
          usb_cmd_bytes <= 4'(unit_bytes[cmd_id]);
        end else begin
          usb_cmd_bytes <= 4'd0;
        end
      end else begin
        usb_cmd_valid <= 1'b0;
      end
    end
  end

  // core consumer, command
  int cmd_expect = 0;
  int cmd_expect_beat = 0;
  int cmd_received = 0;

  always @(posedge clk_core) begin
    // a core reset discards an IU that the core had begun to take
    if (core_reset && cmd_expect_beat != 0) begin
      cmd_expect++;
      cmd_expect_beat = 0;
    end
    if (cmd_valid && cmd_ready) begin
      // a dropped IU may have had its first beat taken before the core reset
      while (cmd_expect_beat == 0 && cmd_expect < COUNT && unit_dropped[cmd_expect]
             && cmd_data[31:0] != 32'(cmd_expect)) begin
        cmd_expect++;
      end
      check(cmd_data == pattern(2, cmd_expect, cmd_expect_beat),
            $sformatf("command IU %0d beat %0d: data (IU %0d beat %0d)", cmd_expect, cmd_expect_beat,
                      cmd_data[31:0], cmd_data[63:48]));
      check(cmd_last == (cmd_expect_beat == unit_beats[cmd_expect] - 1),
            $sformatf("command IU %0d beat %0d: last", cmd_expect, cmd_expect_beat));
      if (cmd_last) begin
        check(cmd_bytes == 4'(unit_bytes[cmd_expect]), $sformatf("command IU %0d: bytes", cmd_expect));
        cmd_expect++;
        cmd_expect_beat = 0;
        cmd_received++;
      end else begin
        cmd_expect_beat++;
      end
    end
    cmd_ready <= $urandom_range(1) == 1;
  end

  // core consumer, data-out
  int dout_expect = 0;
  int dout_received = 0;
  int words_left = 0;
  int read_id = 0;
  int read_beat = 0;
  bit check_pending = 1'b0;
  int check_id = 0;
  int check_beat = 0;
  int issue_id = 0;
  int issue_beat = 0;

  always @(posedge clk_core) begin
    if (check_pending) begin
      check(dout_read_data == pattern(1, check_id, check_beat),
            $sformatf("packet %0d word %0d: data", check_id, check_beat));
    end
    check_pending = dout_read_enable;
    check_id = issue_id;
    check_beat = issue_beat;

    if (dout_desc_valid && dout_desc_ready) begin
      while (dout_expect < COUNT && packet_dropped[dout_expect]) begin
        dout_expect++;
      end
      check(dout_desc_stream == 16'(packet_stream[dout_expect]),
            $sformatf("packet %0d: stream %0d", dout_expect, dout_desc_stream));
      check(dout_desc_bytes == 11'(packet_bytes[dout_expect]),
            $sformatf("packet %0d: bytes %0d, expected %0d", dout_expect, dout_desc_bytes,
                      packet_bytes[dout_expect]));
      read_id = dout_expect;
      read_beat = 0;
      words_left = beats_of(packet_bytes[dout_expect]);
      dout_expect++;
      dout_received++;
    end

    if (words_left > 0 && $urandom_range(3) != 0) begin
      dout_read_enable <= 1'b1;
      issue_id = read_id;
      issue_beat = read_beat;
      read_beat++;
      words_left--;
    end else begin
      dout_read_enable <= 1'b0;
    end
    dout_desc_ready <= words_left == 0 && $urandom_range(1) == 1;
  end

  // protocol and reset checks
  bit hold_watch = 1'b0;
  int closing_units = 0;
  realtime reset_at = 0.0;
  realtime closed_at = 0.0;
  realtime released_at = 0.0;
  int dout_stalls = 0;
  int cmd_stalls = 0;

  always @(posedge clk_core) begin
    if (hold_watch && dut.core_run) begin
      check(dropped_closed == closing_units, "core side left reset before the usb side closed its packets");
      hold_watch = 1'b0;
      released_at = $realtime;
    end
    if (!dut.core_run) begin
      check(!cmd_valid && !dout_desc_valid, "core-side valid while the core side is in reset");
    end
  end

  always @(posedge clk_usb) begin
    if (usb_reset) begin
      check(!usb_cmd_ready && !usb_dout_ready, "ready during usb reset");
    end
    if (hold_watch && dropped_closed == closing_units && closed_at == 0.0) begin
      closed_at = $realtime;
    end
    if (dut.usb_run && usb_dout_valid && !usb_dout_ready) begin
      dout_stalls++;
    end
    if (dut.usb_run && usb_cmd_valid && !usb_cmd_ready) begin
      cmd_stalls++;
    end
  end

  // sequence
  int expected_packets = 0;
  int expected_units = 0;

  task automatic send(input int packets, input int units);
    dout_limit += packets;
    cmd_limit += units;
    expected_packets += packets;
    expected_units += units;
  endtask

  task automatic drain(input string phase);
    fork
      wait (dout_received == expected_packets && cmd_received == expected_units && words_left == 0
            && dout_id == dout_limit && cmd_id == cmd_limit);
      begin
        #200us;
        check(1'b0, $sformatf("%s: drain timed out, %0d of %0d packets, %0d of %0d IUs", phase,
                              dout_received, expected_packets, cmd_received, expected_units));
        $finish;
      end
    join_any
    disable fork;
    repeat (8) @(posedge clk_core);
  endtask

  initial begin
    repeat (40) @(posedge clk_usb);
    rst_usb_n = 1'b1;
    rst_core_n = 1'b1;
    wait (dut.core_run);

    // random traffic
    send(120, 80);
    drain("traffic");
    $display("traffic: %0d packets, %0d IUs, ready low on %0d data-out and %0d command offers",
             dout_received, cmd_received, dout_stalls, cmd_stalls);

    // core reset with a packet and an IU open and the usb side paused
    packet_bytes[dout_limit] = 1024;
    packet_dropped[dout_limit] = 1'b1;
    dout_stop_id = dout_limit;
    dout_stop_beat = 20;
    unit_beats[cmd_limit] = 2;
    unit_dropped[cmd_limit] = 1'b1;
    cmd_stop_id = cmd_limit;
    cmd_stop_beat = 1;
    dout_limit++;
    cmd_limit++;
    wait (dout_id == dout_stop_id && dout_beat == dout_stop_beat && cmd_id == cmd_stop_id
          && cmd_beat == cmd_stop_beat);
    @(posedge clk_usb);
    @(posedge clk_core);
    closing_units = dropped_closed + 2;
    rst_core_n = 1'b0;
    wait (core_reset);
    reset_at = $realtime;
    hold_watch = 1'b1;
    repeat (128) @(posedge clk_core);
    rst_core_n = 1'b1;
    repeat (300) @(posedge clk_core);
    check(hold_watch, "core side left reset while the usb side was paused");
    dout_stop_id = -1;
    cmd_stop_id = -1;
    send(60, 40);
    drain("core reset");
    check(!hold_watch, "core side never left reset");
    check(dropped_closed == closing_units, "open packet or IU not closed");
    $display("core reset: usb side closed %0.1f ns and core side released %0.1f ns after the reset",
             closed_at - reset_at, released_at - reset_at);

    // usb reset with a packet open
    packet_dropped[dout_limit] = 1'b1;
    packet_bytes[dout_limit] = 1024;
    dout_stop_id = dout_limit;
    dout_stop_beat = 7;
    dout_limit++;
    wait (dout_id == dout_stop_id && dout_beat == dout_stop_beat);
    @(posedge clk_usb);
    rst_usb_n = 1'b0;
    dout_abort = 1'b1;
    fork
      begin
        wait (usb_in_reset);
      end
      begin
        #1us;
        check(1'b0, "usb_in_reset never rose");
      end
    join_any
    disable fork;
    repeat (40) @(posedge clk_usb);
    rst_usb_n = 1'b1;
    dout_stop_id = -1;
    wait (!usb_in_reset && dut.core_run);
    send(40, 20);
    drain("usb reset");

    if (errors == 0) begin
      $display("PASS usb_ingress_tb: %0d packets and %0d IUs checked, 2 packets and 1 IU dropped across resets",
               dout_received, cmd_received);
    end else begin
      $display("FAIL usb_ingress_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
