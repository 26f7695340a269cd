`timescale 1ns / 1ps

module apb_regs_tb;

  localparam int STREAMS = 24;

  logic clk_apb = 1'b0;
  logic clk_core = 1'b0;

  always #5.0 clk_apb = ~clk_apb;
  always #0.5555 clk_core = ~clk_core;

  logic rst_apb_n;
  logic rst_core_n;
  logic apb_reset;
  logic core_reset;

  reset_sync u_apb_reset (.clk(clk_apb), .reset_n(rst_apb_n), .reset(apb_reset));
  reset_sync u_core_reset (.clk(clk_core), .reset_n(rst_core_n), .reset(core_reset));

  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

  logic        link_up = 1'b0;
  logic        rx_locked = 1'b0;
  logic        remote_locked = 1'b0;
  logic [5:0]  free_slots = 6'd32;
  logic [5:0]  error_set = '0;
  logic        command_accepted = 1'b0;
  logic        packet_out = 1'b0;
  logic        packet_in = 1'b0;
  logic        packet_cycles_valid = 1'b0;
  logic [6:0]  packet_cycles = '0;

  apb_regs #(.STREAMS(STREAMS)) dut (
    .clk_apb            (clk_apb),
    .apb_reset          (apb_reset),
    .clk_core           (clk_core),
    .core_reset         (core_reset),
    .apb_psel           (psel),
    .apb_penable        (penable),
    .apb_pwrite         (pwrite),
    .apb_paddr          (paddr),
    .apb_pwdata         (pwdata),
    .apb_prdata         (prdata),
    .apb_pready         (pready),
    .apb_pslverr        (pslverr),
    .apb_irq            (irq),
    .link_up            (link_up),
    .rx_locked          (rx_locked),
    .remote_locked      (remote_locked),
    .free_slots         (free_slots),
    .error_set          (error_set),
    .command_accepted   (command_accepted),
    .packet_out         (packet_out),
    .packet_in          (packet_in),
    .packet_cycles_valid(packet_cycles_valid),
    .packet_cycles      (packet_cycles)
  );

  localparam logic [11:0] ID            = 12'h000;
  localparam logic [11:0] IRQ_EN        = 12'h004;
  localparam logic [11:0] STREAMS_REG   = 12'h008;
  localparam logic [11:0] LINK          = 12'h010;
  localparam logic [11:0] SLOTS         = 12'h014;
  localparam logic [11:0] ERR           = 12'h018;
  localparam logic [11:0] COMMANDS      = 12'h01C;
  localparam logic [11:0] PACKETS_OUT   = 12'h020;
  localparam logic [11:0] PACKETS_IN    = 12'h024;
  localparam logic [11:0] PACKET_CYCLES = 12'h028;

  logic [11:0] unknown_addresses[7] = '{12'h00C, 12'h002, 12'h011, 12'h02C, 12'h030, 12'h100, 12'hFFC};

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // APB3 master; signals change 1 ns after the rising edge and pready is sampled
  // 1 ns before it
  logic [31:0] read_data;
  bit          slave_error;
  int          wait_states;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge clk_apb);
    #1;
    penable = 1'b1;
    wait_states = 0;
    forever begin
      #8;
      if (pready) begin
        read_data = prdata;
        slave_error = pslverr;
        @(posedge clk_apb);
        #1;
        break;
      end
      @(posedge clk_apb);
      #1;
      wait_states++;
      if (wait_states > 50) begin
        check(1'b0, $sformatf("access to %h hangs", address));
        break;
      end
    end
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input bit core_side);
    access(1'b0, address, '0);
    check(!slave_error, $sformatf("read %h: pslverr", address));
    check(read_data === value, $sformatf("read %h: %h, expected %h", address, read_data, value));
    if (core_side) begin
      check(wait_states > 0 && wait_states < 20,
            $sformatf("read %h: %0d wait states", address, wait_states));
    end
    else begin
      check(wait_states == 0, $sformatf("read %h: %0d wait states", address, wait_states));
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] value);
    access(1'b1, address, value);
    check(!slave_error, $sformatf("write %h: pslverr", address));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address);
    access(write, address, 32'hFFFF_FFFF);
    check(slave_error, $sformatf("%s %h: no pslverr", write ? "write" : "read", address));
    check(read_data === 32'd0, $sformatf("access %h: prdata %h with pslverr", address, read_data));
    check(wait_states == 0, $sformatf("access %h: %0d wait states with pslverr", address, wait_states));
  endtask

  // core-side stimulus, 0.1 ns after the core edge
  task automatic core_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #0.1;
  endtask

  task automatic pulse_counters(input int commands, input int outs, input int ins);
    int command_count;
    int out_count;
    int in_count;
    command_count = 0;
    out_count = 0;
    in_count = 0;
    core_cycles(1);
    while (command_count < commands || out_count < outs || in_count < ins) begin
      command_accepted = command_count < commands && $urandom_range(0, 3) != 0;
      packet_out = out_count < outs && $urandom_range(0, 1) != 0;
      packet_in = in_count < ins;
      command_count += int'(command_accepted);
      out_count += int'(packet_out);
      in_count += int'(packet_in);
      core_cycles(1);
    end
    command_accepted = 1'b0;
    packet_out = 1'b0;
    packet_in = 1'b0;
  endtask

  task automatic sample_cycles(input int value);
    core_cycles(1);
    packet_cycles_valid = 1'b1;
    packet_cycles = 7'(value);
    core_cycles(1);
    packet_cycles_valid = 1'b0;
  endtask

  task automatic set_errors(input logic [5:0] bits);
    core_cycles(1);
    error_set = bits;
    core_cycles(1);
    error_set = '0;
  endtask

  // core update in the cycle that a write reaches the core
  logic [5:0] collide_errors = '0;
  int         collide_cycles = -1;

  // a new request seen at this edge is applied at the next one
  always @(posedge clk_core) begin
    if ((dut.request_toggle_core != dut.request_seen) && dut.request_write) begin
      #0.1;
      if (collide_errors != 0) begin
        error_set = collide_errors;
      end
      if (collide_cycles >= 0) begin
        packet_cycles_valid = 1'b1;
        packet_cycles = 7'(collide_cycles);
      end
      @(posedge clk_core);
      #0.1;
      if (collide_errors != 0) begin
        error_set = '0;
      end
      if (collide_cycles >= 0) begin
        packet_cycles_valid = 1'b0;
      end
    end
  end

  task automatic core_reset_pulse();
    rst_core_n = 1'b0;
    repeat (128) @(posedge clk_core);
    rst_core_n = 1'b1;
  endtask

  initial begin
    rst_apb_n = 1'b0;
    rst_core_n = 1'b0;
    repeat (20) @(posedge clk_apb);
    #1;
    rst_apb_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (6) @(posedge clk_apb);
    #1;

    // reset values
    expect_read(ID, 32'h5541_5350, 1'b0);
    expect_read(IRQ_EN, 32'd0, 1'b0);
    expect_read(STREAMS_REG, 32'(STREAMS), 1'b0);
    expect_read(LINK, 32'd0, 1'b1);
    expect_read(SLOTS, 32'd32, 1'b1);
    expect_read(ERR, 32'd0, 1'b1);
    expect_read(COMMANDS, 32'd0, 1'b1);
    expect_read(PACKETS_OUT, 32'd0, 1'b1);
    expect_read(PACKETS_IN, 32'd0, 1'b1);
    expect_read(PACKET_CYCLES, 32'd0, 1'b1);
    check(!irq, "irq after reset");

    // unknown addresses, and read-only registers ignore writes
    foreach (unknown_addresses[i]) begin
      expect_error(1'b0, unknown_addresses[i]);
      expect_error(1'b1, unknown_addresses[i]);
    end
    write(ID, 32'h1234_5678);
    write(STREAMS_REG, 32'd3);
    write(COMMANDS, 32'd7);
    expect_read(ID, 32'h5541_5350, 1'b0);
    expect_read(STREAMS_REG, 32'(STREAMS), 1'b0);
    expect_read(COMMANDS, 32'd0, 1'b1);

    // IRQ_EN holds its six bits
    write(IRQ_EN, 32'hFFFF_FFFF);
    check(wait_states == 0, "IRQ_EN write waited");
    expect_read(IRQ_EN, 32'h3F, 1'b0);
    write(IRQ_EN, 32'h0);

    // core inputs and counters
    link_up = 1'b1;
    rx_locked = 1'b1;
    free_slots = 6'd17;
    expect_read(LINK, 32'd3, 1'b1);
    remote_locked = 1'b1;
    link_up = 1'b0;
    expect_read(LINK, 32'd6, 1'b1);
    expect_read(SLOTS, 32'd17, 1'b1);
    pulse_counters(1000, 333, 77);
    expect_read(COMMANDS, 32'd1000, 1'b1);
    expect_read(PACKETS_OUT, 32'd333, 1'b1);
    expect_read(PACKETS_IN, 32'd77, 1'b1);

    // ERR is write-one-to-clear and drives the interrupt through IRQ_EN
    set_errors(6'b100101);
    expect_read(ERR, 32'h25, 1'b1);
    repeat (4) @(posedge clk_apb);
    check(!irq, "irq with IRQ_EN clear");
    write(IRQ_EN, 32'h01);
    repeat (4) @(posedge clk_apb);
    check(irq, "irq not raised by ERR bit 0");
    write(ERR, 32'h04);
    expect_read(ERR, 32'h21, 1'b1);
    write(ERR, 32'h01);
    expect_read(ERR, 32'h20, 1'b1);
    repeat (4) @(posedge clk_apb);
    check(!irq, "irq still high after its bit was cleared");
    write(IRQ_EN, 32'h20);
    repeat (4) @(posedge clk_apb);
    check(irq, "irq not raised by ERR bit 5");

    // a bit set in the cycle of its clear stays set
    collide_errors = 6'b000010;
    write(ERR, 32'h22);
    collide_errors = '0;
    expect_read(ERR, 32'h02, 1'b1);
    write(ERR, 32'h02);
    expect_read(ERR, 32'h00, 1'b1);

    // PACKET_CYCLES keeps the maximum; a write clears it
    sample_cycles(10);
    sample_cycles(40);
    sample_cycles(20);
    expect_read(PACKET_CYCLES, 32'd40, 1'b1);
    write(PACKET_CYCLES, 32'd0);
    expect_read(PACKET_CYCLES, 32'd0, 1'b1);
    sample_cycles(5);
    expect_read(PACKET_CYCLES, 32'd5, 1'b1);
    collide_cycles = 33;
    write(PACKET_CYCLES, 32'hFFFF_FFFF);
    collide_cycles = -1;
    expect_read(PACKET_CYCLES, 32'd33, 1'b1);

    // APB reset clears IRQ_EN alone
    write(IRQ_EN, 32'h3F);
    set_errors(6'b010000);
    repeat (4) @(posedge clk_apb);
    check(irq, "irq not raised before the APB reset");
    rst_apb_n = 1'b0;
    repeat (8) @(posedge clk_apb);
    #1;
    rst_apb_n = 1'b1;
    repeat (3) @(posedge clk_apb);
    #1;
    check(!irq, "irq after the APB reset");
    expect_read(IRQ_EN, 32'd0, 1'b0);
    expect_read(ERR, 32'h10, 1'b1);
    expect_read(COMMANDS, 32'd1000, 1'b1);

    // an APB reset that lands while a core access is in flight leaves the
    // handshake usable; done twice so that the toggle is caught at both values
    repeat (2) begin
      psel = 1'b1;
      pwrite = 1'b0;
      paddr = COMMANDS;
      rst_apb_n = 1'b0;
      @(posedge clk_apb);
      #1;
      penable = 1'b1;
      @(posedge clk_apb);
      #1;
      check(dut.request_pending, "no core request in flight at the APB reset");
      psel = 1'b0;
      penable = 1'b0;
      repeat (8) @(posedge clk_apb);
      #1;
      rst_apb_n = 1'b1;
      repeat (3) @(posedge clk_apb);
      #1;
      expect_read(PACKETS_OUT, 32'd333, 1'b1);
    end
    expect_read(COMMANDS, 32'd1000, 1'b1);

    // during a core reset, core registers answer at once with an error
    rst_core_n = 1'b0;
    repeat (8) @(posedge clk_apb);
    #1;
    expect_error(1'b0, LINK);
    expect_error(1'b0, COMMANDS);
    expect_error(1'b1, ERR);
    expect_error(1'b1, PACKET_CYCLES);
    expect_read(ID, 32'h5541_5350, 1'b0);
    write(IRQ_EN, 32'h10);
    rst_core_n = 1'b1;
    repeat (6) @(posedge clk_apb);
    #1;
    check(!irq, "ERR not cleared by the core reset");
    expect_read(ERR, 32'd0, 1'b1);
    expect_read(COMMANDS, 32'd0, 1'b1);
    expect_read(PACKETS_OUT, 32'd0, 1'b1);
    expect_read(PACKETS_IN, 32'd0, 1'b1);
    expect_read(PACKET_CYCLES, 32'd0, 1'b1);

    // a core access in flight when the core reset starts completes with an error
    rst_core_n = 1'b0;
    access(1'b0, COMMANDS, '0);
    check(slave_error && read_data === 32'd0, "access cut by the core reset did not end with pslverr");
    check(wait_states < 10, $sformatf("access cut by the core reset took %0d wait states", wait_states));
    repeat (20) @(posedge clk_apb);
    rst_core_n = 1'b1;

    // first access after a core reset ends, started 0 to 7 APB cycles after the release
    for (int delay = 0; delay < 8; delay++) begin
      pulse_counters(5 + delay, 0, 0);
      rst_core_n = 1'b0;
      repeat (16) @(posedge clk_apb);
      #1;
      rst_core_n = 1'b1;
      repeat (delay) @(posedge clk_apb);
      #1;
      access(1'b0, COMMANDS, '0);
      $display("first access %0d APB cycles after the core reset: %s, %0d wait states", delay,
               slave_error ? "pslverr" : "data", wait_states);
      if (slave_error) begin
        check(wait_states == 0 && read_data === 32'd0,
              $sformatf("release + %0d: error response with %0d wait states", delay, wait_states));
        check(delay < 4, $sformatf("release + %0d: still answered as in reset", delay));
        expect_read(COMMANDS, 32'd0, 1'b1);
      end
      else begin
        check(read_data === 32'd0, $sformatf("release + %0d: COMMANDS %0d", delay, read_data));
      end
      pulse_counters(3, 0, 0);
      expect_read(COMMANDS, 32'd3, 1'b1);
    end

    if (errors != 0) begin
      $fatal(1, "FAIL apb_regs: %0d errors", errors);
    end
    $display("PASS apb_regs");
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "FAIL apb_regs: timeout");
  end

endmodule
