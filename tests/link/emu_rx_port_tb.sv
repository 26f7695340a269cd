`timescale 1ns / 1ps

module emu_rx_port_tb;

  logic clk_emu_rx = 1'b0;
  logic clk_core = 1'b0;

  always #5.0 clk_emu_rx = ~clk_emu_rx;
  always #0.5555 clk_core = ~clk_core;

  logic        emu_rx_reset;
  logic        core_reset;
  logic        tx_reset_active;
  logic [63:0] emu_rx_data;
  logic        emu_rx_frame;
  logic        rx_locked;
  logic        remote_locked;
  logic        rx_link_up;
  logic        rx_valid;
  logic        rx_frame;
  logic [63:0] rx_data;
  logic        rx_locked_core;
  logic        remote_locked_core;

  emu_rx_port dut (
    .clk_emu_rx        (clk_emu_rx),
    .emu_rx_reset      (emu_rx_reset),
    .clk_core          (clk_core),
    .core_reset        (core_reset),
    .test_enable       (1'b0),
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

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // far end: bit-serial PRBS-31, x^31 + x^28 + 1, newest bit in history[0]
  logic [30:0] history;

  task automatic prbs_seed();
    history = '1;
  endtask

  function automatic logic [63:0] prbs_next_word();
    logic [63:0] word;
    logic        new_bit;
    for (int i = 0; i < 64; i++) begin
      new_bit = history[30] ^ history[27];
      history = {history[29:0], new_bit};
      word[i] = new_bit;
    end
    return word;
  endfunction

  function automatic logic [63:0] header(input logic [3:0] kind, input logic [7:0] stream,
                                         input logic [15:0] length);
    return {kind, 4'd0, stream, 8'd0, 8'd0, 16'd0, length};
  endfunction

  function automatic logic [63:0] train(input bit locked);
    return {4'hF, 41'd0, locked, 18'd0};
  endfunction

  // one word per receive clock, changed away from the sampling edge
  task automatic send(input logic flag, input logic [63:0] data);
    emu_rx_frame = flag;
    emu_rx_data = data;
    @(posedge clk_emu_rx);
    #1;
  endtask

  task automatic idle(input int words);
    repeat (words) send(1'b0, 64'd0);
  endtask

  // core side capture
  logic [64:0] received[$];
  logic [64:0] expected[$];

  always @(posedge clk_core) begin
    if (rx_valid) begin
      received.push_back({rx_frame, rx_data});
    end
  end

  task automatic compare_words(input string step);
    repeat (20) @(posedge clk_emu_rx);
    #1;
    check(received.size() == expected.size(),
          $sformatf("%s: %0d words received, %0d expected", step, received.size(), expected.size()));
    for (int i = 0; i < received.size() && i < expected.size(); i++) begin
      if (received[i] !== expected[i]) begin
        check(1'b0, $sformatf("%s: word %0d is %h, expected %h", step, i, received[i], expected[i]));
        break;
      end
    end
    received.delete();
    expected.delete();
  endtask

  task automatic send_frame(input logic [3:0] kind, input logic [15:0] length, input bit record);
    logic [63:0] word;
    word = header(kind, 8'($urandom), length);
    send(1'b1, word);
    if (record) expected.push_back({1'b1, word});
    for (int i = 0; i < (length + 7) / 8; i++) begin
      word = {$urandom, $urandom};
      send(1'b0, word);
      if (record) expected.push_back({1'b0, word});
    end
  endtask

  task automatic wait_state(input string step, input bit locked, input bit remote, input bit up);
    send(1'b0, 64'd0);
    send(1'b0, 64'd0);
    check(rx_locked == locked, $sformatf("%s: rx_locked %b", step, rx_locked));
    check(remote_locked == remote, $sformatf("%s: remote_locked %b", step, remote_locked));
    check(rx_link_up == up, $sformatf("%s: rx_link_up %b", step, rx_link_up));
  endtask

  // training groups from a fresh seed until the link is up, then one idle word
  task automatic bring_up();
    int words;
    prbs_seed();
    words = 0;
    while (!rx_link_up) begin
      for (int i = 0; i < 15; i++) send(1'b0, prbs_next_word());
      send(1'b1, train(1'b1));
      words += 16;
      if (words > 400) begin
        check(1'b0, "link did not come up");
        return;
      end
    end
    idle(1);
  endtask

  task automatic pulse_emu_reset();
    emu_rx_reset = 1'b1;
    idle(16);
    emu_rx_reset = 1'b0;
    idle(4);
  endtask

  initial begin
    emu_rx_reset = 1'b1;
    core_reset = 1'b1;
    tx_reset_active = 1'b0;
    emu_rx_frame = 1'b0;
    emu_rx_data = '0;
    repeat (20) @(posedge clk_emu_rx);
    #1;
    emu_rx_reset = 1'b0;
    core_reset = 1'b0;
    idle(8);

    // idle words never lock the receiver
    idle(300);
    wait_state("zeros", 1'b0, 1'b0, 1'b0);

    // lock on the 128th correct prediction; other flagged words are ignored in training
    prbs_seed();
    for (int i = 0; i < 128; i++) begin
      send(1'b0, prbs_next_word());
      if (i == 60) send(1'b1, header(4'h1, 8'd3, 16'd32) | 64'h4_0000);
    end
    repeat (3) send(1'b1, header(4'h8, 8'd1, 16'd8));
    check(!rx_locked, "locked after 127 correct predictions");
    send(1'b0, prbs_next_word());
    repeat (3) send(1'b1, header(4'h8, 8'd1, 16'd8));
    check(rx_locked, "not locked after 128 correct predictions");
    check(!remote_locked && !rx_link_up, "link state moved without a TRAIN word");
    repeat (10) @(posedge clk_emu_rx);
    check(rx_locked_core, "rx_locked_core did not follow");
    compare_words("training pushes nothing");

    // one bad word restarts the count
    pulse_emu_reset();
    wait_state("after receive reset", 1'b0, 1'b0, 1'b0);
    prbs_seed();
    for (int i = 0; i < 100; i++) send(1'b0, prbs_next_word());
    // a bad bit in 63:33 also spoils the next prediction
    send(1'b0, prbs_next_word() ^ (64'd1 << 40));
    for (int i = 0; i < 128; i++) send(1'b0, prbs_next_word());
    repeat (3) send(1'b1, header(4'h8, 8'd1, 16'd8));
    check(!rx_locked, "a corrupted word did not restart the count");
    send(1'b0, prbs_next_word());
    repeat (3) send(1'b1, header(4'h8, 8'd1, 16'd8));
    check(rx_locked, "not locked 128 correct words after a corrupted word");

    // far end lock comes from TRAIN words
    send(1'b1, train(1'b0));
    wait_state("TRAIN unlocked", 1'b1, 1'b0, 1'b0);
    send(1'b1, train(1'b1));
    send(1'b0, prbs_next_word());
    send(1'b0, prbs_next_word());
    check(rx_link_up, "link not up with both ends locked");
    repeat (10) @(posedge clk_emu_rx);
    check(remote_locked_core, "remote_locked_core did not follow");

    // the far end may still send a TRAIN word with the locked bit as it leaves training
    for (int i = 0; i < 12; i++) send(1'b0, prbs_next_word());
    send(1'b1, train(1'b1));
    wait_state("TRAIN in grace", 1'b1, 1'b1, 1'b1);

    // frames pass intact; idle and stray words outside frames are not pushed
    send_frame(4'h8, 16'd1024, 1'b1);
    send_frame(4'h9, 16'd0, 1'b1);
    send(1'b0, 64'h1234);
    send_frame(4'hA, 16'd0, 1'b1);
    send_frame(4'hB, 16'd32, 1'b1);
    idle(3);
    for (int i = 0; i < 20; i++) begin
      send_frame(4'h8 + 4'($urandom_range(0, 3)), 16'($urandom_range(0, 1024)), 1'b1);
      idle($urandom_range(0, 2));
    end
    check(rx_link_up, "link dropped during frames");
    compare_words("frames");

    // a TRAIN word once the far end is up takes the link down
    send(1'b1, train(1'b1));
    wait_state("TRAIN while up", 1'b0, 1'b0, 1'b0);

    // framing errors
    bring_up();
    send(1'b1, header(4'h5, 8'd0, 16'd0));
    wait_state("unknown type", 1'b0, 1'b0, 1'b0);
    compare_words("unknown type not pushed");

    bring_up();
    send(1'b1, header(4'h8, 8'd2, 16'd1025));
    wait_state("length 1025", 1'b0, 1'b0, 1'b0);

    bring_up();
    send_frame(4'hB, 16'd32, 1'b1);
    send(1'b1, header(4'h8, 8'd2, 16'd64));
    expected.push_back({1'b1, header(4'h8, 8'd2, 16'd64)});
    for (int i = 0; i < 3; i++) begin
      send(1'b0, 64'(i + 1));
      expected.push_back({1'b0, 64'(i + 1)});
    end
    send(1'b1, header(4'h9, 8'd2, 16'd0));
    wait_state("header inside a frame", 1'b0, 1'b0, 1'b0);
    compare_words("cut frame");

    bring_up();
    send(1'b1, train(1'b1));
    wait_state("TRAIN with locked bit after idle", 1'b0, 1'b0, 1'b0);

    // in grace, a TRAIN word without the locked bit still takes the link down
    prbs_seed();
    for (int i = 0; i < 300 && !rx_link_up; i++) begin
      send(1'b0, prbs_next_word());
      if (i % 15 == 14) send(1'b1, train(1'b1));
    end
    check(rx_link_up, "link did not come up for grace tests");
    send(1'b1, train(1'b0));
    wait_state("unlocked TRAIN in grace", 1'b0, 1'b0, 1'b0);

    // grace ends 64 words after the link comes up
    prbs_seed();
    for (int i = 0; i < 300 && !rx_link_up; i++) begin
      send(1'b0, prbs_next_word());
      if (i % 15 == 14) send(1'b1, train(1'b1));
    end
    for (int i = 0; i < 70; i++) send(1'b0, prbs_next_word());
    send(1'b1, train(1'b1));
    wait_state("TRAIN after grace", 1'b0, 1'b0, 1'b0);

    // resets take the link down
    bring_up();
    tx_reset_active = 1'b1;
    idle(3);
    tx_reset_active = 1'b0;
    wait_state("transmit reset", 1'b0, 1'b0, 1'b0);

    bring_up();
    pulse_emu_reset();
    wait_state("receive reset", 1'b0, 1'b0, 1'b0);

    bring_up();
    send_frame(4'h8, 16'd64, 1'b1);
    compare_words("before core reset");
    send(1'b1, header(4'h8, 8'd4, 16'd1024));
    for (int i = 0; i < 10; i++) send(1'b0, 64'(i));
    core_reset = 1'b1;
    fork
      begin
        repeat (130) @(posedge clk_core);
        core_reset = 1'b0;
      end
      for (int i = 0; i < 40; i++) send(1'b0, 64'(i));
    join
    check(!rx_link_up, "core reset left the link up");
    received.delete();
    expected.delete();
    idle(20);
    compare_words("after core reset");

    // the first frame after a core reset passes intact
    bring_up();
    send_frame(4'hA, 16'd0, 1'b1);
    send_frame(4'h8, 16'd200, 1'b1);
    compare_words("first frames after core reset");

    if (errors != 0) begin
      $fatal(1, "FAIL emu_rx_port: %0d errors", errors);
    end
    $display("PASS emu_rx_port");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL emu_rx_port: timeout");
  end

endmodule
