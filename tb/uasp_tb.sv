`timescale 1ns/1ps

module uasp_tb;

  import uasp_config::STREAMS;
  import uasp_model::*;

  // clocks and resets
  logic clk_core = 0;
  logic clk_usb = 0;
  logic clk_emu_rx = 0;
  logic clk_emu_tx = 0;
  logic clk_apb = 0;
  logic rst_core_n = 0;
  logic rst_usb_n = 0;
  logic rst_emu_rx_n = 0;
  logic rst_emu_tx_n = 0;
  logic rst_apb_n = 0;

  // USB pipes
  logic usb_cmd_valid = 0;
  logic usb_cmd_ready;
  logic [127:0] usb_cmd_data = '0;
  logic [15:0] usb_cmd_stream = '0;
  logic usb_cmd_last = 0;
  logic [3:0] usb_cmd_bytes = '0;

  logic usb_dout_valid = 0;
  logic usb_dout_ready;
  logic [127:0] usb_dout_data = '0;
  logic [15:0] usb_dout_stream = '0;
  logic usb_dout_last = 0;
  logic [3:0] usb_dout_bytes = '0;

  logic usb_sts_valid;
  logic usb_sts_ready = 0;
  logic [127:0] usb_sts_data;
  logic [15:0] usb_sts_stream;
  logic usb_sts_last;
  logic [3:0] usb_sts_bytes;

  logic usb_din_valid;
  logic usb_din_ready = 0;
  logic [127:0] usb_din_data;
  logic [15:0] usb_din_stream;
  logic usb_din_last;
  logic [3:0] usb_din_bytes;

  logic usb_prime_valid;
  logic usb_prime_ready = 0;
  logic [15:0] usb_prime_stream;
  logic usb_prime_dir;
  logic [4:0] usb_prime_packets;

  // emulator link
  logic [63:0] emu_rx_data = '0;
  logic emu_rx_frame = 0;
  logic [63:0] emu_tx_data;
  logic emu_tx_frame;

  // APB and scan
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic scan_enable = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  uasp dut (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .clk_usb           (clk_usb),
    .rst_usb_n         (rst_usb_n),
    .clk_emu_rx        (clk_emu_rx),
    .rst_emu_rx_n      (rst_emu_rx_n),
    .clk_emu_tx        (clk_emu_tx),
    .rst_emu_tx_n      (rst_emu_tx_n),
    .clk_apb           (clk_apb),
    .rst_apb_n         (rst_apb_n),
    .usb_cmd_valid     (usb_cmd_valid),
    .usb_cmd_ready     (usb_cmd_ready),
    .usb_cmd_data      (usb_cmd_data),
    .usb_cmd_stream    (usb_cmd_stream),
    .usb_cmd_last      (usb_cmd_last),
    .usb_cmd_bytes     (usb_cmd_bytes),
    .usb_dout_valid    (usb_dout_valid),
    .usb_dout_ready    (usb_dout_ready),
    .usb_dout_data     (usb_dout_data),
    .usb_dout_stream   (usb_dout_stream),
    .usb_dout_last     (usb_dout_last),
    .usb_dout_bytes    (usb_dout_bytes),
    .usb_sts_valid     (usb_sts_valid),
    .usb_sts_ready     (usb_sts_ready),
    .usb_sts_data      (usb_sts_data),
    .usb_sts_stream    (usb_sts_stream),
    .usb_sts_last      (usb_sts_last),
    .usb_sts_bytes     (usb_sts_bytes),
    .usb_din_valid     (usb_din_valid),
    .usb_din_ready     (usb_din_ready),
    .usb_din_data      (usb_din_data),
    .usb_din_stream    (usb_din_stream),
    .usb_din_last      (usb_din_last),
    .usb_din_bytes     (usb_din_bytes),
    .usb_prime_valid   (usb_prime_valid),
    .usb_prime_ready   (usb_prime_ready),
    .usb_prime_stream  (usb_prime_stream),
    .usb_prime_dir     (usb_prime_dir),
    .usb_prime_packets (usb_prime_packets),
    .emu_rx_data       (emu_rx_data),
    .emu_rx_frame      (emu_rx_frame),
    .emu_tx_data       (emu_tx_data),
    .emu_tx_frame      (emu_tx_frame),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .apb_irq           (apb_irq),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  scoreboard sb = new();

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real core_period_ns = 1.111;
  int core_period_ps = 1111;
  int usb_period_ps = 3200;
  int rx_period_ps = 10000;
  int tx_period_ps = 10000;
  int apb_period_ps = 10000;
  int rx_phase_ps = 0;
  int tx_phase_ps = 3700;
  int apb_phase_ps = 6300;
  int usb_phase_ps = 900;
  int usb_stretch_ps = 0;
  real limit_us = 300.0;
  int unsigned random_state = 32'h1234_5678;

  // reset minimums, in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 128;
  localparam int USB_RESET_CYCLES = 32;
  localparam int RX_RESET_CYCLES = 16;
  localparam int TX_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 8;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < unsigned'(percent);
  endfunction

  `include "uasp_host.svh"
  `include "uasp_device.svh"
  `include "uasp_apb.svh"
  `include "uasp_tests.svh"

  // clocks
  task automatic run_core_clock();
    #(1ps);
    forever begin
      #((core_period_ps / 2) * 1ps);
      clk_core = 1;
      #((core_period_ps - core_period_ps / 2) * 1ps);
      clk_core = 0;
    end
  endtask

  // a stretch set during a high phase lengthens the low phase that follows, once
  task automatic run_usb_clock();
    #(usb_phase_ps * 1ps);
    forever begin
      clk_usb = 1;
      #((usb_period_ps / 2) * 1ps);
      clk_usb = 0;
      #((usb_period_ps - usb_period_ps / 2 + usb_stretch_ps) * 1ps);
      usb_stretch_ps = 0;
    end
  endtask

  // position of now within the clk_core period, counted from its rising edge
  function automatic int core_phase_ps();
    longint now_ps;
    now_ps = longint'($realtime * 1000.0 + 0.5);
    return int'((now_ps - 1 - core_period_ps / 2) % core_period_ps);
  endfunction

  task automatic run_rx_clock();
    #((rx_phase_ps + 1) * 1ps);
    forever begin
      clk_emu_rx = 1;
      #((rx_period_ps / 2) * 1ps);
      clk_emu_rx = 0;
      #((rx_period_ps - rx_period_ps / 2) * 1ps);
    end
  endtask

  task automatic run_tx_clock();
    #(tx_phase_ps * 1ps);
    forever begin
      clk_emu_tx = 1;
      #((tx_period_ps / 2) * 1ps);
      clk_emu_tx = 0;
      #((tx_period_ps - tx_period_ps / 2) * 1ps);
    end
  endtask

  task automatic run_apb_clock();
    #(apb_phase_ps * 1ps);
    forever begin
      clk_apb = 1;
      #((apb_period_ps / 2) * 1ps);
      clk_apb = 0;
      #((apb_period_ps - apb_period_ps / 2) * 1ps);
    end
  endtask

  // resets at their minimum length, counted on their own clocks; each ends on the
  // second edge after its port rises, where the interface says the block leaves reset
  task automatic pulse_core_reset(int cycles = CORE_RESET_CYCLES);
    rst_core_n = 0;
    core_reset_begin();
    repeat (cycles) @(posedge clk_core);
    #(100ps);
    rst_core_n = 1;
    repeat (2) @(posedge clk_core);
    #(100ps);
  endtask

  task automatic pulse_usb_reset(int cycles = USB_RESET_CYCLES);
    rst_usb_n = 0;
    usb_reset_begin();
    repeat (cycles) @(posedge clk_usb);
    #(100ps);
    rst_usb_n = 1;
    repeat (2) @(posedge clk_usb);
    #(100ps);
  endtask

  task automatic pulse_rx_reset(int cycles = RX_RESET_CYCLES);
    rst_emu_rx_n = 0;
    rx_reset_begin();
    repeat (cycles) @(posedge clk_emu_rx);
    #(100ps);
    rst_emu_rx_n = 1;
    repeat (2) @(posedge clk_emu_rx);
    #(100ps);
  endtask

  task automatic pulse_tx_reset(int cycles = TX_RESET_CYCLES);
    rst_emu_tx_n = 0;
    tx_reset_begin();
    repeat (cycles) @(posedge clk_emu_tx);
    #(100ps);
    rst_emu_tx_n = 1;
    repeat (2) @(posedge clk_emu_tx);
    #(100ps);
  endtask

  task automatic pulse_apb_reset(int cycles = APB_RESET_CYCLES);
    rst_apb_n = 0;
    apb_reset_begin();
    repeat (cycles) @(posedge clk_apb);
    #(100ps);
    rst_apb_n = 1;
    repeat (2) @(posedge clk_apb);
    #(100ps);
  endtask

  task automatic pulse_all_resets();
    fork
      pulse_core_reset();
      pulse_usb_reset();
      pulse_rx_reset();
      pulse_tx_reset();
      pulse_apb_reset();
    join
  endtask

  // watchdog
  initial begin
    #1ps;
    while ($realtime < limit_us * 1000.0) begin
      #(1000ns);
    end
    fail($sformatf("watchdog: test %s still running after %0.1f us:%s", test_name, limit_us, sb.busy_text()));
  end

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
    end
    trace_link = $test$plusargs("trace_link");
    trace_apb = $test$plusargs("trace_apb");
    trace_usb = $test$plusargs("trace_usb");
    core_period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) begin
      random_state = 1;
    end
    void'(random32());
    configure_test();
    fork
      run_core_clock();
      run_usb_clock();
      run_rx_clock();
      run_tx_clock();
      run_apb_clock();
    join_none
    note($sformatf("test %s seed %0d clk_core %0d ps", test_name, seed, core_period_ps));
    run_test();
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
