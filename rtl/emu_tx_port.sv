module emu_tx_port (
  input  logic        clk_emu_tx,
  input  logic        emu_tx_reset,
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        test_enable,

  output logic [63:0] emu_tx_data,
  output logic        emu_tx_frame,

  input  logic        rx_locked,
  input  logic        rx_link_up,
  output logic        tx_reset_active,

  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic        tx_frame,
  input  logic [63:0] tx_data,
  output logic        link_up
);
endmodule
