module staging_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         dout_start_valid,
  output logic         dout_start_ready,
  input  logic [4:0]   dout_start_slot,
  input  logic [6:0]   dout_start_words,
  output logic         dout_fifo_read_enable,
  input  logic [127:0] dout_fifo_read_data,
  output logic         dout_done,

  input  logic         din_start_valid,
  output logic         din_start_ready,
  input  logic [4:0]   din_start_slot,
  input  logic [6:0]   din_start_words,
  output logic         din_fifo_write_enable,
  output logic [127:0] din_fifo_write_data,
  output logic         din_done,

  input  logic         rx_write_valid,
  output logic         rx_write_ready,
  input  logic [4:0]   rx_write_slot,
  input  logic [5:0]   rx_write_word,
  input  logic [127:0] rx_write_data,

  input  logic         tx_read_valid,
  output logic         tx_read_ready,
  input  logic [4:0]   tx_read_slot,
  input  logic [5:0]   tx_read_word,
  output logic         tx_read_data_valid,
  output logic [127:0] tx_read_data,

  output logic         packet_cycles_valid,
  output logic [6:0]   packet_cycles
);
endmodule
