  // APB master

  localparam int APB_TIMEOUT = 400;

  logic [31:0] irq_enable_model = '0;
  int apb_last_waits = 0;
  bit apb_last_error = 0;
  bit trace_apb = 0;
  bit apb_hold_in_reset = 0;

  always @(posedge clk_apb) begin
    if (trace_apb && (apb_psel || !rst_apb_n)) begin
      $display("%0t apb rst %0d psel %0d penable %0d pwrite %0d paddr %03x pready %0d pslverr %0d prdata %08x",
               $time, rst_apb_n, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pready, apb_pslverr, apb_prdata);
    end
  end

  // read data outside a completing read
  always @(posedge clk_apb) begin
    if (started && apb_prdata != 0 && (!apb_pready || apb_pslverr || (apb_psel && apb_penable && apb_pwrite))) begin
      fail($sformatf("apb_prdata 0x%08x outside a completing read (psel %0d penable %0d pwrite %0d pready %0d pslverr %0d)",
                     apb_prdata, apb_psel, apb_penable, apb_pwrite, apb_pready, apb_pslverr));
    end
  end

  // Transfers are driven from this always block and never from a task, because Verilator lets a flop
  // see a nonblocking assignment that a task makes just after the same clock edge.
  class apb_request;
    bit write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit error;
    int waits;
    bit done;
    bit abandoned;

    function new(bit write_value, logic [11:0] address_value, logic [31:0] wdata_value);
      write = write_value;
      address = address_value;
      wdata = wdata_value;
      rdata = '0;
      error = 0;
      waits = 0;
      done = 0;
      abandoned = 0;
    endfunction
  endclass

  apb_request apb_queue[$];
  apb_request apb_current = null;
  int apb_phase = 0;

  function automatic void apb_present(apb_request request);
    apb_current = request;
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= request.write;
    apb_paddr <= request.address;
    apb_pwdata <= request.wdata;
    apb_phase = 1;
  endfunction

  // with apb_hold_in_reset the access under way keeps psel and penable through rst_apb_n
  always @(posedge clk_apb) begin
    if (!rst_apb_n && !(apb_hold_in_reset && apb_current != null)) begin
      if (apb_current != null) begin
        apb_current.abandoned = 1;
        apb_current.done = 1;
        apb_current = null;
      end
      while (apb_queue.size() > 0) begin
        apb_current = apb_queue.pop_front();
        apb_current.abandoned = 1;
        apb_current.done = 1;
        apb_current = null;
      end
      apb_psel <= 0;
      apb_penable <= 0;
      apb_phase = 0;
    end else begin
      case (apb_phase)
        1: begin
          apb_penable <= 1;
          apb_phase = 2;
        end
        2: begin
          if (apb_pready) begin
            apb_current.rdata = apb_prdata;
            apb_current.error = apb_pslverr;
            apb_current.done = 1;
            apb_current = null;
            if (apb_queue.size() > 0) begin
              apb_present(apb_queue.pop_front());
            end else begin
              apb_psel <= 0;
              apb_penable <= 0;
              apb_phase = 0;
            end
          end else begin
            apb_current.waits++;
            if (apb_current.waits > APB_TIMEOUT) begin
              fail($sformatf("APB %s of 0x%03x never completed", access_name(apb_current.write),
                             apb_current.address));
            end
          end
        end
        default: begin
          if (apb_queue.size() > 0) begin
            apb_present(apb_queue.pop_front());
          end
        end
      endcase
    end
  end

  function automatic apb_request apb_post(bit write, logic [11:0] address, logic [31:0] wdata);
    apb_request request;
    request = new(write, address, wdata);
    apb_queue.push_back(request);
    return request;
  endfunction

  task automatic apb_wait(apb_request request);
    while (!request.done) begin
      @(posedge clk_apb);
    end
    apb_last_waits = request.waits;
    apb_last_error = request.error;
  endtask

  // With now set, the setup phase is presented at once (the caller is between clock edges),
  // so that the block samples it at the next edge.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, input bit now = 0);
    apb_request request;
    request = new(write, address, wdata);
    if (now) begin
      if (apb_phase != 0) begin
        fail("bench: APB access requested while another is in progress");
      end
      apb_current = request;
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = wdata;
      apb_phase = 1;
    end else begin
      apb_queue.push_back(request);
    end
    apb_wait(request);
    rdata = request.rdata;
    error = request.error;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    apb_access(0, address, '0, value, error);
    if (error) begin
      fail($sformatf("APB read of 0x%03x returned pslverr", address));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    apb_access(1, address, value, unused, error);
    if (error) begin
      fail($sformatf("APB write of 0x%03x returned pslverr", address));
    end
    if (address == REG_IRQ_EN) begin
      irq_enable_model = value;
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value != expected) begin
      fail($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x", what, address, value, expected));
    end
  endtask

  task automatic reg_expect_range(input logic [11:0] address, input int low, input int high, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (int'(value) < low || int'(value) > high) begin
      fail($sformatf("%s: register 0x%03x reads %0d, expected %0d to %0d", what, address, value, low, high));
    end
  endtask

  // an address that decodes to nothing
  task automatic expect_decode_error(input bit write, input logic [11:0] address);
    logic [31:0] value;
    bit error;
    apb_access(write, address, 32'hFFFF_FFFF, value, error);
    if (!error) begin
      fail($sformatf("APB %s of unused address 0x%03x without pslverr", access_name(write), address));
    end
    if (!write && value != 0) begin
      fail($sformatf("APB read of unused address 0x%03x returned 0x%08x", address, value));
    end
  endtask

  // a core register while rst_core_n is asserted: at once, pslverr, zero data
  task automatic expect_core_in_reset(apb_request request);
    string what;
    apb_wait(request);
    what = access_name(request.write);
    if (request.waits != 0) begin
      fail($sformatf("APB %s of 0x%03x during the core reset took %0d wait states", what, request.address,
                     request.waits));
    end
    if (!request.error) begin
      fail($sformatf("APB %s of 0x%03x during the core reset without pslverr", what, request.address));
    end
    if (request.rdata != 0) begin
      fail($sformatf("APB read of 0x%03x during the core reset returned 0x%08x", request.address, request.rdata));
    end
  endtask

  task automatic apb_reset_begin();
    irq_enable_model = '0;
  endtask

  task automatic wait_apb(int cycles);
    repeat (cycles) @(posedge clk_apb);
  endtask

  // ERR against the model, then irq for each enable, then clearing bit by bit
  task automatic check_err_and_irq(string what);
    logic [31:0] value;
    logic [31:0] expected;
    wait_apb(8);
    reg_read(REG_ERR, value);
    expected = sb.err_expected;
    if ((value & ~sb.err_dontcare) != (expected & ~sb.err_dontcare)) begin
      fail($sformatf("%s: ERR reads 0x%02x, expected 0x%02x (don't care 0x%02x)", what, value, expected,
                     sb.err_dontcare));
    end
    reg_write(REG_IRQ_EN, 32'h0);
    wait_apb(8);
    if (apb_irq) begin
      fail($sformatf("%s: apb_irq high with IRQ_EN 0", what));
    end
    for (int n = 0; n < 6; n++) begin
      reg_write(REG_IRQ_EN, 32'd1 << n);
      wait_apb(8);
      if (apb_irq != value[n]) begin
        fail($sformatf("%s: apb_irq %0d with IRQ_EN bit %0d and ERR 0x%02x", what, apb_irq, n, value));
      end
    end
    reg_write(REG_IRQ_EN, 32'h3F);
    for (int n = 0; n < 6; n++) begin
      if (value[n]) begin
        reg_write(REG_ERR, 32'd1 << n);
        value[n] = 0;
        wait_apb(8);
        reg_expect(REG_ERR, value, $sformatf("%s, ERR after clearing bit %0d", what, n));
        if (apb_irq != (value[5:0] != 0)) begin
          fail($sformatf("%s: apb_irq %0d after clearing ERR bit %0d", what, apb_irq, n));
        end
      end
    end
    reg_write(REG_IRQ_EN, 32'h0);
    sb.err_expected = '0;
    sb.err_dontcare = '0;
  endtask
