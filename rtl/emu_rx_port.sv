module emu_rx_port (
  input  logic        clk_emu_rx,
  input  logic        emu_rx_reset,
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        test_enable,

  input  logic [63:0] emu_rx_data,
  input  logic        emu_rx_frame,

  input  logic        tx_reset_active,
  output logic        rx_locked,
  output logic        remote_locked,
  output logic        rx_link_up,

  output logic        rx_valid,
  output logic        rx_frame,
  output logic [63:0] rx_data,
  output logic        rx_locked_core,
  output logic        remote_locked_core
);
endmodule
