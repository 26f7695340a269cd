module apb_regs #(
  parameter int STREAMS = 32
) (
  input  logic        clk_apb,
  input  logic        apb_reset,
  input  logic        clk_core,
  input  logic        core_reset,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  input  logic        link_up,
  input  logic        rx_locked,
  input  logic        remote_locked,
  input  logic [5:0]  free_slots,
  input  logic [5:0]  error_set,
  input  logic        command_accepted,
  input  logic        packet_out,
  input  logic        packet_in,
  input  logic        packet_cycles_valid,
  input  logic [6:0]  packet_cycles
);

  localparam logic [31:0] ID_VALUE = 32'h5541_5350;

  localparam logic [11:0] ADDRESS_ID            = 12'h000;
  localparam logic [11:0] ADDRESS_IRQ_EN        = 12'h004;
  localparam logic [11:0] ADDRESS_STREAMS       = 12'h008;
  localparam logic [11:0] ADDRESS_LINK          = 12'h010;
  localparam logic [11:0] ADDRESS_PACKET_CYCLES = 12'h028;

  localparam logic [3:0] INDEX_LINK          = 4'd4;
  localparam logic [3:0] INDEX_SLOTS         = 4'd5;
  localparam logic [3:0] INDEX_ERR           = 4'd6;
  localparam logic [3:0] INDEX_COMMANDS      = 4'd7;
  localparam logic [3:0] INDEX_PACKETS_OUT   = 4'd8;
  localparam logic [3:0] INDEX_PACKETS_IN    = 4'd9;
  localparam logic [3:0] INDEX_PACKET_CYCLES = 4'd10;

  // address decode
  logic setup_phase;
  logic access_done;
  logic select_id;
  logic select_irq_enable;
  logic select_streams;
  logic select_core;

  assign setup_phase = apb_psel & ~apb_penable;
  assign access_done = apb_psel & apb_penable & apb_pready;

  assign select_id = apb_paddr == ADDRESS_ID;
  assign select_irq_enable = apb_paddr == ADDRESS_IRQ_EN;
  assign select_streams = apb_paddr == ADDRESS_STREAMS;
  assign select_core = (apb_paddr >= ADDRESS_LINK)
                     & (apb_paddr <= ADDRESS_PACKET_CYCLES)
                     & (apb_paddr[1:0] == 2'd0);

  // apb side
  logic        core_reset_apb;
  logic [5:0]  irq_enable;
  logic        core_wait;
  logic        request_pending;
  logic        request_toggle;
  logic        response_toggle;
  logic        response_toggle_apb;
  logic        handshake_idle;
  logic [3:0]  request_index;
  logic        request_write;
  logic [5:0]  request_data;
  logic [31:0] response_data;

  synchronizer u_core_reset_apb (
    .clk     (clk_apb),
    .data_in (core_reset),
    .data_out(core_reset_apb)
  );

  synchronizer u_response_toggle_apb (
    .clk     (clk_apb),
    .data_in (response_toggle),
    .data_out(response_toggle_apb)
  );

  assign handshake_idle = request_toggle == response_toggle_apb;

  // responses are registered in the setup phase, so an APB register answers in
  // its access phase and no input reaches an output without a flop
  // An access that meets the reset, in either phase, is ended at once with an error
  // rather than left waiting, because the synchronized reset outlasts the port by two edges.
  always_ff @(posedge clk_apb) begin
    if (apb_reset) begin
      apb_pready <= apb_psel & ~access_done;
      apb_pslverr <= apb_psel & ~access_done;
      apb_prdata <= '0;
      core_wait <= 1'b0;
    end
    else if (access_done) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end
    else if (setup_phase) begin
      if (select_id) begin
        apb_pready <= 1'b1;
        apb_prdata <= apb_pwrite ? 32'd0 : ID_VALUE;
      end
      else if (select_irq_enable) begin
        apb_pready <= 1'b1;
        apb_prdata <= apb_pwrite ? 32'd0 : {26'd0, irq_enable};
      end
      else if (select_streams) begin
        apb_pready <= 1'b1;
        apb_prdata <= apb_pwrite ? 32'd0 : 32'(STREAMS);
      end
      else if (select_core & ~core_reset_apb) begin
        core_wait <= 1'b1;
      end
      else begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end
    end
    else if (core_wait) begin
      if (core_reset_apb) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
        core_wait <= 1'b0;
      end
      else if (request_pending & handshake_idle) begin
        apb_pready <= 1'b1;
        apb_prdata <= apb_pwrite ? 32'd0 : response_data;
        core_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_apb) begin
    if (apb_reset) begin
      irq_enable <= '0;
    end
    else if (access_done & apb_pwrite & select_irq_enable) begin
      irq_enable <= apb_pwdata[5:0];
    end
  end

  // the toggles are reset by the core reset alone. After an APB reset in the
  // middle of an access the core still answers, and a new request waits for it.
  // A write is sent twice: first as a read, which the core answers without effect,
  // then as the write itself in the edge that completes the access. An access that
  // the APB reset cuts therefore never changes a core register.
  logic commit_write;

  assign commit_write = core_wait & request_pending & handshake_idle & apb_pwrite;

  always_ff @(posedge clk_apb) begin
    if (core_reset_apb) begin
      request_toggle <= 1'b0;
      request_pending <= 1'b0;
    end
    else if (apb_reset) begin
      request_pending <= 1'b0;
    end
    else if (core_wait & ~request_pending & handshake_idle) begin
      request_toggle <= ~request_toggle;
      request_pending <= 1'b1;
    end
    else if (request_pending & handshake_idle) begin
      request_toggle <= request_toggle ^ commit_write;
      request_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_apb) begin
    if (core_wait & ~request_pending & handshake_idle) begin
      request_index <= apb_paddr[5:2];
      request_write <= 1'b0;
      request_data <= apb_pwdata[5:0];
    end
    else if (commit_write & ~apb_reset & ~core_reset_apb) begin
      request_write <= 1'b1;
    end
  end

  // interrupt
  logic [5:0] error_bits;
  logic [5:0] error_apb;

  for (genvar i = 0; i < 6; i++) begin : g_error_apb
    synchronizer u_sync (
      .clk     (clk_apb),
      .data_in (error_bits[i]),
      .data_out(error_apb[i])
    );
  end

  always_ff @(posedge clk_apb) begin
    if (apb_reset) begin
      apb_irq <= 1'b0;
    end
    else begin
      apb_irq <= |(error_apb & irq_enable);
    end
  end

  // core side of the handshake
  logic        request_toggle_core;
  logic        request_seen;
  logic        access_valid;
  logic [3:0]  access_index;
  logic        access_write;
  logic [5:0]  access_data;

  synchronizer u_request_toggle_core (
    .clk     (clk_core),
    .data_in (request_toggle),
    .data_out(request_toggle_core)
  );

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      request_seen <= 1'b0;
      access_valid <= 1'b0;
      response_toggle <= 1'b0;
    end
    else begin
      request_seen <= request_toggle_core;
      access_valid <= request_toggle_core ^ request_seen;
      if (access_valid) begin
        response_toggle <= ~response_toggle;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (request_toggle_core ^ request_seen) begin
      access_index <= request_index;
      access_write <= request_write;
      access_data <= request_data;
    end
  end

  // core registers
  logic [31:0] command_count;
  logic [31:0] packet_out_count;
  logic [31:0] packet_in_count;
  logic [6:0]  packet_cycles_max;
  logic [31:0] read_value;
  logic        write_err;
  logic        write_packet_cycles;

  assign write_err = access_valid & access_write & (access_index == INDEX_ERR);
  assign write_packet_cycles = access_valid & access_write & (access_index == INDEX_PACKET_CYCLES);

  // a bit that the core sets in the cycle of its clear stays set
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      error_bits <= '0;
    end
    else if (write_err) begin
      error_bits <= (error_bits & ~access_data) | error_set;
    end
    else begin
      error_bits <= error_bits | error_set;
    end
  end

  // a sample in the cycle of a clear is kept
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      packet_cycles_max <= '0;
    end
    else if (write_packet_cycles) begin
      packet_cycles_max <= packet_cycles_valid ? packet_cycles : 7'd0;
    end
    else if (packet_cycles_valid & (packet_cycles > packet_cycles_max)) begin
      packet_cycles_max <= packet_cycles;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      command_count <= '0;
    end
    else if (command_accepted) begin
      command_count <= command_count + 32'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      packet_out_count <= '0;
    end
    else if (packet_out) begin
      packet_out_count <= packet_out_count + 32'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      packet_in_count <= '0;
    end
    else if (packet_in) begin
      packet_in_count <= packet_in_count + 32'd1;
    end
  end

  always_comb begin
    case (access_index)
      INDEX_LINK:          read_value = {29'd0, remote_locked, rx_locked, link_up};
      INDEX_SLOTS:         read_value = {26'd0, free_slots};
      INDEX_ERR:           read_value = {26'd0, error_bits};
      INDEX_COMMANDS:      read_value = command_count;
      INDEX_PACKETS_OUT:   read_value = packet_out_count;
      INDEX_PACKETS_IN:    read_value = packet_in_count;
      INDEX_PACKET_CYCLES: read_value = {25'd0, packet_cycles_max};
      default:             read_value = '0;
    endcase
  end

  // held until the next access, so the APB side can take it after the toggle
  always_ff @(posedge clk_core) begin
    if (access_valid) begin
      response_data <= read_value;
    end
  end

endmodule
