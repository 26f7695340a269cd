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
endmodule
