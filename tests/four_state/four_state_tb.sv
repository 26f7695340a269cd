`timescale 1ns/1ps

module four_state_tb;

  localparam int IDLE_CYCLES = 900;
  localparam int TRAFFIC_CYCLES = 300;

  // reset minimums, in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 128;
  localparam int USB_RESET_CYCLES = 32;
  localparam int RX_RESET_CYCLES = 16;
  localparam int TX_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 8;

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

  // idle inputs: nothing offered, every outbound pipe ready, silent link
  logic usb_cmd_valid = 0;
  logic [127:0] usb_cmd_data = '0;
  logic [15:0] usb_cmd_stream = '0;
  logic usb_cmd_last = 0;
  logic [3:0] usb_cmd_bytes = '0;
  logic usb_dout_valid = 0;
  logic [127:0] usb_dout_data = '0;
  logic [15:0] usb_dout_stream = '0;
  logic usb_dout_last = 0;
  logic [3:0] usb_dout_bytes = '0;
  logic usb_sts_ready = 1;
  logic usb_din_ready = 1;
  logic usb_prime_ready = 1;
  logic [63:0] emu_rx_data = '0;
  logic emu_rx_frame = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic scan_enable = 0;
  logic [15:0] scan_in = '0;

  wire usb_cmd_ready;
  wire usb_dout_ready;
  wire usb_sts_valid;
  wire [127:0] usb_sts_data;
  wire [15:0] usb_sts_stream;
  wire usb_sts_last;
  wire [3:0] usb_sts_bytes;
  wire usb_din_valid;
  wire [127:0] usb_din_data;
  wire [15:0] usb_din_stream;
  wire usb_din_last;
  wire [3:0] usb_din_bytes;
  wire usb_prime_valid;
  wire [15:0] usb_prime_stream;
  wire usb_prime_dir;
  wire [4:0] usb_prime_packets;
  wire [63:0] emu_tx_data;
  wire emu_tx_frame;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire apb_irq;
  wire [15:0] scan_out;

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

  // clocks, each with its own phase
  always begin
    #0.555 clk_core = 1;
    #0.556 clk_core = 0;
  end

  initial begin
    #0.3;
    forever begin
      #1.6 clk_usb = 1;
      #1.6 clk_usb = 0;
    end
  end

  initial begin
    #0.7;
    forever begin
      #5 clk_emu_rx = 1;
      #5 clk_emu_rx = 0;
    end
  end

  initial begin
    #3.7;
    forever begin
      #5 clk_emu_tx = 1;
      #5 clk_emu_tx = 0;
    end
  end

  initial begin
    #6.3;
    forever begin
      #5 clk_apb = 1;
      #5 clk_apb = 0;
    end
  end

  // each reset is held from time 0 for its minimum, then released between edges
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #0.1 rst_core_n = 1;
  end

  initial begin
    repeat (USB_RESET_CYCLES) @(posedge clk_usb);
    #0.1 rst_usb_n = 1;
  end

  initial begin
    repeat (RX_RESET_CYCLES) @(posedge clk_emu_rx);
    #0.1 rst_emu_rx_n = 1;
  end

  initial begin
    repeat (TX_RESET_CYCLES) @(posedge clk_emu_tx);
    #0.1 rst_emu_tx_n = 1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge clk_apb);
    #0.1 rst_apb_n = 1;
  end

  // unknown samples per output
  localparam int OUTPUTS = 23;

  string names [OUTPUTS] = '{
    "usb_cmd_ready", "usb_dout_ready", "usb_sts_valid", "usb_sts_last", "usb_din_valid", "usb_din_last",
    "usb_prime_valid", "usb_prime_stream", "usb_prime_dir", "usb_prime_packets",
    "usb_sts_data (valid high)", "usb_sts_stream (valid high)", "usb_sts_bytes (valid high)",
    "usb_din_data (valid high)", "usb_din_stream (valid high)", "usb_din_bytes (valid high)",
    "emu_tx_frame", "emu_tx_data", "apb_pready", "apb_pslverr", "apb_irq", "apb_prdata (access phase)",
    "scan_out"
  };
  int unknown_count [OUTPUTS];
  int sample_count [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  bit checking = 0;

  // $isunknown is avoided, because Icarus 13 can take it as true for a known operand in a condition
  function automatic bit unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic sample(input int index, input bit is_unknown);
    sample_count[index]++;
    if (is_unknown) begin
      if (unknown_count[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown_count[index]++;
    end
  endtask

  always @(posedge clk_usb) begin
    if (checking) begin
      sample(0, unknown(usb_cmd_ready));
      sample(1, unknown(usb_dout_ready));
      sample(2, unknown(usb_sts_valid));
      sample(3, unknown(usb_sts_last));
      sample(4, unknown(usb_din_valid));
      sample(5, unknown(usb_din_last));
      sample(6, unknown(usb_prime_valid));
      sample(7, unknown(usb_prime_stream));
      sample(8, unknown(usb_prime_dir));
      sample(9, unknown(usb_prime_packets));
      if (usb_sts_valid === 1'b1) begin
        sample(10, unknown(usb_sts_data));
        sample(11, unknown(usb_sts_stream));
        sample(12, unknown(usb_sts_bytes));
      end
      if (usb_din_valid === 1'b1) begin
        sample(13, unknown(usb_din_data));
        sample(14, unknown(usb_din_stream));
        sample(15, unknown(usb_din_bytes));
      end
    end
  end

  // the link has no valid, since a word is taken on every edge
  always @(posedge clk_emu_tx) begin
    if (checking) begin
      sample(16, unknown(emu_tx_frame));
      sample(17, unknown(emu_tx_data));
    end
  end

  always @(posedge clk_apb) begin
    if (checking) begin
      sample(18, unknown(apb_pready));
      sample(19, unknown(apb_pslverr));
      sample(20, unknown(apb_irq));
      if (apb_psel && apb_penable && apb_pready === 1'b1) begin
        sample(21, unknown(apb_prdata));
      end
    end
  end

  always @(posedge clk_core) begin
    if (checking) begin
      sample(22, unknown(scan_out));
    end
  end

  // every reset has ended on the second edge of its clock after its release
  initial begin
    wait (rst_core_n && rst_usb_n && rst_emu_rx_n && rst_emu_tx_n && rst_apb_n);
    fork
      repeat (2) @(posedge clk_core);
      repeat (2) @(posedge clk_usb);
      repeat (2) @(posedge clk_emu_rx);
      repeat (2) @(posedge clk_emu_tx);
      repeat (2) @(posedge clk_apb);
    join
    #0.1;
    checking = 1;
    $display("idle inputs from %0.3f ns for %0d core cycles", $realtime, IDLE_CYCLES);
    repeat (IDLE_CYCLES) @(posedge clk_core);
    $display("Command IU on tag 0 and APB reads of ID and SLOTS from %0.3f ns", $realtime);
    fork
      usb_command_tag_zero();
      begin
        apb_read(12'h000);
        apb_read(12'h014);
      end
    join
    repeat (TRAFFIC_CYCLES) @(posedge clk_core);
    #0.1;
    checking = 0;
    report();
    $finish;
  end

  // data outputs under valid: the tag draws a Response IU, and the reads complete with prdata
  task automatic usb_command_tag_zero();
    int waits;
    @(posedge clk_usb);
    #0.1;
    for (int beat = 0; beat < 2; beat++) begin
      usb_cmd_valid = 1;
      usb_cmd_data = beat == 0 ? 128'h01 : 128'h0;
      usb_cmd_last = beat == 1;
      waits = 0;
      @(posedge clk_usb);
      while (usb_cmd_ready !== 1'b1 && waits < 400) begin
        waits++;
        @(posedge clk_usb);
      end
      #0.1;
      if (waits == 400) begin
        $display("NOT ACCEPTED usb_cmd beat %0d", beat);
      end
    end
    usb_cmd_valid = 0;
    usb_cmd_last = 0;
    usb_cmd_data = '0;
  endtask

  task automatic apb_read(input logic [11:0] address);
    int waits;
    @(posedge clk_apb);
    #0.1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = address;
    @(posedge clk_apb);
    #0.1;
    apb_penable = 1;
    waits = 0;
    @(posedge clk_apb);
    while (apb_pready !== 1'b1 && waits < 400) begin
      waits++;
      @(posedge clk_apb);
    end
    #0.1;
    if (waits == 400) begin
      $display("NOT ACCEPTED APB read of 0x%03x", address);
    end
    apb_psel = 0;
    apb_penable = 0;
    apb_paddr = '0;
  endtask

  function automatic void report();
    int failures;
    int samples;
    failures = 0;
    samples = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      samples += sample_count[i];
      if (unknown_count[i] != 0) begin
        $display("UNKNOWN %s: %0d of %0d samples, first at %0.3f ns", names[i], unknown_count[i],
                 sample_count[i], first_unknown[i]);
        failures++;
      end
    end
    for (int i = 0; i < OUTPUTS; i++) begin
      if (sample_count[i] == 0 && i >= 13 && i <= 15) begin
        $display("NOTE %s not sampled, since data-in needs a trained link", names[i]);
      end else if (sample_count[i] == 0) begin
        $display("NOT SAMPLED %s", names[i]);
        failures++;
      end
    end
    $display("DONE %0d samples, %0d outputs failed", samples, failures);
  endfunction

endmodule
