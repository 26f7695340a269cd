// behavioural stand-in with the port list of rtl/apb_regs.sv; it records the core's counters for the test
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

  import core_test_pkg::*;

  assign apb_prdata = '0;
  assign apb_pready = 1'b1;
  assign apb_pslverr = 1'b0;
  assign apb_irq = 1'b0;

  always_ff @(posedge clk_core) begin
    if (~core_reset) begin
      error_seen <= error_seen | error_set;
      commands_accepted <= commands_accepted + int'(command_accepted);
      packets_out <= packets_out + int'(packet_out);
      packets_in <= packets_in + int'(packet_in);
      if (packet_cycles_valid & (int'(packet_cycles) > longest_packet)) begin
        longest_packet <= int'(packet_cycles);
      end
      slots_free <= int'(free_slots);
    end
  end

endmodule
