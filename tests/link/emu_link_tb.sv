`timescale 1ns / 1ps

// two complete link ends back to back; each receive clock is the far transmit
// clock delayed, and the two transmit clocks differ by 200 to 1400 ppm so that
// every crossing sweeps through all phases
module emu_link_tb;

  // clocks
  logic clk_core_a = 1'b0;
  logic clk_core_b = 1'b0;
  logic clk_tx_a = 1'b0;
  logic clk_tx_b = 1'b0;
  logic clk_rx_a = 1'b0;
  logic clk_rx_b = 1'b0;

  // +seed=N moves the second end's clocks and the wire delays
  int  seed = 1;
  real core_half_b = 0.5585;
  real tx_half_b = 5.004;
  real wire_delay_ab = 3.1;
  real wire_delay_ba = 2.3;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    core_half_b = 0.5540 + 0.0005 * (seed % 11);
    tx_half_b = 5.001 + 0.001 * (seed % 7);
    wire_delay_ab = 0.5 + 0.7 * (seed % 13);
    wire_delay_ba = 0.5 + 0.9 * (seed % 10);
  end

  always #0.5555 clk_core_a = ~clk_core_a;
  always #(core_half_b) clk_core_b = ~clk_core_b;
  always #5.000 clk_tx_a = ~clk_tx_a;
  always #(tx_half_b) clk_tx_b = ~clk_tx_b;
  always @(clk_tx_a) clk_rx_b <= #(wire_delay_ab) clk_tx_a;
  always @(clk_tx_b) clk_rx_a <= #(wire_delay_ba) clk_tx_b;

  // resets, active low as at the block's ports
  logic rst_core_n_a;
  logic rst_core_n_b;
  logic rst_tx_n_a;
  logic rst_tx_n_b;
  logic rst_rx_n_a;
  logic rst_rx_n_b;
  logic core_reset_a;
  logic core_reset_b;
  logic tx_reset_a;
  logic tx_reset_b;
  logic rx_reset_a;
  logic rx_reset_b;

  reset_sync u_core_reset_a (.clk(clk_core_a), .reset_n(rst_core_n_a), .reset(core_reset_a));
  reset_sync u_core_reset_b (.clk(clk_core_b), .reset_n(rst_core_n_b), .reset(core_reset_b));
  reset_sync u_tx_reset_a (.clk(clk_tx_a), .reset_n(rst_tx_n_a), .reset(tx_reset_a));
  reset_sync u_tx_reset_b (.clk(clk_tx_b), .reset_n(rst_tx_n_b), .reset(tx_reset_b));
  reset_sync u_rx_reset_a (.clk(clk_rx_a), .reset_n(rst_rx_n_a), .reset(rx_reset_a));
  reset_sync u_rx_reset_b (.clk(clk_rx_b), .reset_n(rst_rx_n_b), .reset(rx_reset_b));

  // wires between the ends, with a word injected on request
  logic [63:0] wire_data_ab;
  logic        wire_frame_ab;
  logic [63:0] wire_data_ba;
  logic        wire_frame_ba;
  logic [63:0] tx_data_a;
  logic        tx_frame_a;
  logic [63:0] tx_data_b;
  logic        tx_frame_b;
  logic        inject_ab = 1'b0;
  logic        inject_ba = 1'b0;
  logic [63:0] inject_data;
  logic        inject_frame;

  assign wire_data_ab = inject_ab ? inject_data : tx_data_a;
  assign wire_frame_ab = inject_ab ? inject_frame : tx_frame_a;
  assign wire_data_ba = inject_ba ? inject_data : tx_data_b;
  assign wire_frame_ba = inject_ba ? inject_frame : tx_frame_b;

  // end a
  logic        rx_locked_a;
  logic        remote_locked_a;
  logic        rx_link_up_a;
  logic        tx_reset_active_a;
  logic        link_up_a;
  logic        core_tx_valid_a;
  logic        core_tx_ready_a;
  logic        core_tx_frame_a;
  logic [63:0] core_tx_data_a;
  logic        core_rx_valid_a;
  logic        core_rx_frame_a;
  logic [63:0] core_rx_data_a;
  logic        rx_locked_core_a;
  logic        remote_locked_core_a;

  emu_tx_port u_tx_a (
    .clk_emu_tx     (clk_tx_a),
    .emu_tx_reset   (tx_reset_a),
    .clk_core       (clk_core_a),
    .core_reset     (core_reset_a),
    .test_enable    (1'b0),
    .emu_tx_data    (tx_data_a),
    .emu_tx_frame   (tx_frame_a),
    .rx_locked      (rx_locked_a),
    .rx_link_up     (rx_link_up_a),
    .tx_reset_active(tx_reset_active_a),
    .tx_valid       (core_tx_valid_a),
    .tx_ready       (core_tx_ready_a),
    .tx_frame       (core_tx_frame_a),
    .tx_data        (core_tx_data_a),
    .link_up        (link_up_a)
  );

  emu_rx_port u_rx_a (
    .clk_emu_rx        (clk_rx_a),
    .emu_rx_reset      (rx_reset_a),
    .clk_core          (clk_core_a),
    .core_reset        (core_reset_a),
    .test_enable       (1'b0),
    .emu_rx_data       (wire_data_ba),
    .emu_rx_frame      (wire_frame_ba),
    .tx_reset_active   (tx_reset_active_a),
    .rx_locked         (rx_locked_a),
    .remote_locked     (remote_locked_a),
    .rx_link_up        (rx_link_up_a),
    .rx_valid          (core_rx_valid_a),
    .rx_frame          (core_rx_frame_a),
    .rx_data           (core_rx_data_a),
    .rx_locked_core    (rx_locked_core_a),
    .remote_locked_core(remote_locked_core_a)
  );

  // end b
  logic        rx_locked_b;
  logic        remote_locked_b;
  logic        rx_link_up_b;
  logic        tx_reset_active_b;
  logic        link_up_b;
  logic        core_tx_valid_b;
  logic        core_tx_ready_b;
  logic        core_tx_frame_b;
  logic [63:0] core_tx_data_b;
  logic        core_rx_valid_b;
  logic        core_rx_frame_b;
  logic [63:0] core_rx_data_b;
  logic        rx_locked_core_b;
  logic        remote_locked_core_b;

  emu_tx_port u_tx_b (
    .clk_emu_tx     (clk_tx_b),
    .emu_tx_reset   (tx_reset_b),
    .clk_core       (clk_core_b),
    .core_reset     (core_reset_b),
    .test_enable    (1'b0),
    .emu_tx_data    (tx_data_b),
    .emu_tx_frame   (tx_frame_b),
    .rx_locked      (rx_locked_b),
    .rx_link_up     (rx_link_up_b),
    .tx_reset_active(tx_reset_active_b),
    .tx_valid       (core_tx_valid_b),
    .tx_ready       (core_tx_ready_b),
    .tx_frame       (core_tx_frame_b),
    .tx_data        (core_tx_data_b),
    .link_up        (link_up_b)
  );

  emu_rx_port u_rx_b (
    .clk_emu_rx        (clk_rx_b),
    .emu_rx_reset      (rx_reset_b),
    .clk_core          (clk_core_b),
    .core_reset        (core_reset_b),
    .test_enable       (1'b0),
    .emu_rx_data       (wire_data_ab),
    .emu_rx_frame      (wire_frame_ab),
    .tx_reset_active   (tx_reset_active_b),
    .rx_locked         (rx_locked_b),
    .remote_locked     (remote_locked_b),
    .rx_link_up        (rx_link_up_b),
    .rx_valid          (core_rx_valid_b),
    .rx_frame          (core_rx_frame_b),
    .rx_data           (core_rx_data_b),
    .rx_locked_core    (rx_locked_core_b),
    .remote_locked_core(remote_locked_core_b)
  );

  // core-side traffic
  int down_events = 0;
  bit traffic = 1'b0;

  int down_a = 0;
  int down_b = 0;

  always @(negedge rx_link_up_a) down_a++;
  always @(negedge rx_link_up_b) down_b++;
  always @(negedge rx_link_up_a or negedge rx_link_up_b or negedge link_up_a or negedge link_up_b
           or posedge core_reset_a or posedge core_reset_b) begin
    down_events++;
  end

  emu_link_end #(.SIDE(1), .PEER(2)) u_end_a (
    .clk_core   (clk_core_a),
    .core_reset (core_reset_a),
    .link_up    (link_up_a),
    .enable     (traffic),
    .down_events(down_events),
    .tx_valid   (core_tx_valid_a),
    .tx_ready   (core_tx_ready_a),
    .tx_frame   (core_tx_frame_a),
    .tx_data    (core_tx_data_a),
    .rx_valid   (core_rx_valid_a),
    .rx_frame   (core_rx_frame_a),
    .rx_data    (core_rx_data_a)
  );

  emu_link_end #(.SIDE(2), .PEER(1)) u_end_b (
    .clk_core   (clk_core_b),
    .core_reset (core_reset_b),
    .link_up    (link_up_b),
    .enable     (traffic),
    .down_events(down_events),
    .tx_valid   (core_tx_valid_b),
    .tx_ready   (core_tx_ready_b),
    .tx_frame   (core_tx_frame_b),
    .tx_data    (core_tx_data_b),
    .rx_valid   (core_rx_valid_b),
    .rx_frame   (core_rx_frame_b),
    .rx_data    (core_rx_data_b)
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // training words from end a against a bit-serial PRBS-31 reference
  logic [64:0] training_words[$];

  // the reset sends unlocked TRAIN words too, so a run of them counts as the first one
  always @(posedge clk_rx_b) begin
    if (training_words.size() == 1 && {wire_frame_ab, wire_data_ab} === training_words[0]) begin
    end
    else if (training_words.size() < 48 && (training_words.size() > 0 || wire_data_ab != 64'd0)) begin
      training_words.push_back({wire_frame_ab, wire_data_ab});
    end
  end

  task automatic check_training();
    logic [30:0] history;
    logic [63:0] expected_word;
    logic        new_bit;
    history = '1;
    for (int i = 0; i < 48; i++) begin
      if (i % 16 == 0) begin
        check(training_words[i] === {1'b1, 4'hF, 60'd0},
              $sformatf("training word %0d is %h, expected an unlocked TRAIN", i, training_words[i]));
      end
      else begin
        for (int j = 0; j < 64; j++) begin
          new_bit = history[30] ^ history[27];
          history = {history[29:0], new_bit};
          expected_word[j] = new_bit;
        end
        check(training_words[i] === {1'b0, expected_word},
              $sformatf("training word %0d is %h, expected %h", i, training_words[i], expected_word));
      end
    end
  endtask

  task automatic wait_link_up(input string step);
    realtime start;
    start = $realtime;
    fork
      wait (link_up_a && link_up_b);
      #50us;
    join_any
    disable fork;
    check(link_up_a && link_up_b, $sformatf("%s: link not up after 50 us", step));
    $display("%s: link up after %0.2f us", step, ($realtime - start) / 1000.0);
  endtask

  task automatic inject(input bit toward_b, input logic frame, input logic [63:0] data);
    inject_frame = frame;
    inject_data = data;
    if (toward_b) begin
      @(posedge clk_rx_b);
      #1 inject_ab = 1'b1;
      @(posedge clk_rx_b);
      #1 inject_ab = 1'b0;
    end
    else begin
      @(posedge clk_rx_a);
      #1 inject_ba = 1'b1;
      @(posedge clk_rx_a);
      #1 inject_ba = 1'b0;
    end
  endtask

  // TRAIN words taken in the grace after the link comes up
  int grace_a = 0;
  int grace_b = 0;

  always @(posedge clk_rx_a) begin
    if (u_rx_a.rx_link_up && u_rx_a.pin_frame && u_rx_a.is_train && !u_rx_a.link_drop) grace_a++;
  end

  always @(posedge clk_rx_b) begin
    if (u_rx_b.rx_link_up && u_rx_b.pin_frame && u_rx_b.is_train && !u_rx_b.link_drop) grace_b++;
  end

  int down_a_mark;
  int down_b_mark;

  task automatic mark_links();
    down_a_mark = down_a;
    down_b_mark = down_b;
  endtask

  task automatic expect_down(input string step);
    for (int i = 0; i < 500 && !(down_a > down_a_mark && down_b > down_b_mark && !link_up_a && !link_up_b); i++) begin
      #10ns;
    end
    check(down_a > down_a_mark && down_b > down_b_mark, $sformatf("%s: link not down at both ends", step));
  endtask

  initial begin
    int events_before;
    rst_core_n_a = 1'b0;
    rst_core_n_b = 1'b0;
    rst_tx_n_a = 1'b0;
    rst_tx_n_b = 1'b0;
    rst_rx_n_a = 1'b0;
    rst_rx_n_b = 1'b0;
    #300ns;
    rst_core_n_a = 1'b1;
    rst_tx_n_b = 1'b1;
    #37ns;
    rst_rx_n_a = 1'b1;
    rst_rx_n_b = 1'b1;
    #81ns;
    rst_core_n_b = 1'b1;
    rst_tx_n_a = 1'b1;

    wait_link_up("reset");
    check(training_words.size() == 48, "training words not captured");
    check_training();
    check(rx_locked_core_a && remote_locked_core_a && rx_locked_core_b && remote_locked_core_b,
          "lock state not seen in the core domain");
    check(down_a == 0 && down_b == 0, "link went down during the first training");

    traffic = 1'b1;
    #60us;

    mark_links();
    inject(1'b1, 1'b1, {4'h5, 60'd0});
    expect_down("unknown type");
    wait_link_up("after unknown type");
    #20us;

    mark_links();
    inject(1'b0, 1'b1, {4'hF, 41'd0, 1'b1, 18'd0});
    expect_down("far end TRAIN");
    wait_link_up("after far end TRAIN");
    #20us;

    mark_links();
    inject(1'b1, 1'b1, {4'h8, 44'd0, 16'd2000});
    expect_down("length 2000");
    wait_link_up("after length 2000");
    #20us;

    mark_links();
    @(posedge clk_tx_b);
    rst_tx_n_b = 1'b0;
    #160ns;
    rst_tx_n_b = 1'b1;
    expect_down("transmit reset");
    wait_link_up("after transmit reset");
    #20us;

    mark_links();
    rst_rx_n_a = 1'b0;
    #160ns;
    rst_rx_n_a = 1'b1;
    expect_down("receive reset");
    wait_link_up("after receive reset");
    #20us;

    // one end locks long before the other
    mark_links();
    rst_rx_n_b = 1'b0;
    #5us;
    rst_rx_n_b = 1'b1;
    expect_down("long receive reset");
    wait_link_up("after long receive reset");
    #20us;

    mark_links();
    rst_core_n_b = 1'b0;
    #144ns;
    rst_core_n_b = 1'b1;
    expect_down("core reset");
    wait_link_up("after core reset");
    #20us;

    // drain and check that nothing sent since the last event was lost
    events_before = down_events;
    traffic = 1'b0;
    #20us;
    check(down_events == events_before, "link went down while draining");
    check(u_end_b.last_received == u_end_a.last_sent,
          $sformatf("a to b: last frame received %0d, last sent %0d", u_end_b.last_received, u_end_a.last_sent));
    check(u_end_a.last_received == u_end_b.last_sent,
          $sformatf("b to a: last frame received %0d, last sent %0d", u_end_a.last_received, u_end_b.last_sent));

    errors += u_end_a.errors + u_end_b.errors;
    $display("a to b: %0d frames sent, %0d received, %0d cut", u_end_a.frames_sent,
             u_end_b.frames_received, u_end_b.frames_cut);
    $display("b to a: %0d frames sent, %0d received, %0d cut", u_end_b.frames_sent,
             u_end_a.frames_received, u_end_a.frames_cut);
    $display("link-down events: %0d at a, %0d at b; TRAIN words in grace: %0d at a, %0d at b",
             down_a, down_b, grace_a, grace_b);
    check(u_end_b.frames_received > 250 && u_end_a.frames_received > 250, "too few frames passed");
    if (errors != 0) begin
      $fatal(1, "FAIL emu_link: %0d errors", errors);
    end
    $display("PASS emu_link seed %0d", seed);
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL emu_link: timeout");
  end

endmodule
