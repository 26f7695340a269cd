module uasp #(
  parameter int STREAMS = 32
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_usb,
  input  logic         rst_usb_n,
  input  logic         clk_emu_rx,
  input  logic         rst_emu_rx_n,
  input  logic         clk_emu_tx,
  input  logic         rst_emu_tx_n,
  input  logic         clk_apb,
  input  logic         rst_apb_n,

  input  logic         usb_cmd_valid,
  output logic         usb_cmd_ready,
  input  logic [127:0] usb_cmd_data,
  input  logic [15:0]  usb_cmd_stream,
  input  logic         usb_cmd_last,
  input  logic [3:0]   usb_cmd_bytes,

  input  logic         usb_dout_valid,
  output logic         usb_dout_ready,
  input  logic [127:0] usb_dout_data,
  input  logic [15:0]  usb_dout_stream,
  input  logic         usb_dout_last,
  input  logic [3:0]   usb_dout_bytes,

  output logic         usb_sts_valid,
  input  logic         usb_sts_ready,
  output logic [127:0] usb_sts_data,
  output logic [15:0]  usb_sts_stream,
  output logic         usb_sts_last,
  output logic [3:0]   usb_sts_bytes,

  output logic         usb_din_valid,
  input  logic         usb_din_ready,
  output logic [127:0] usb_din_data,
  output logic [15:0]  usb_din_stream,
  output logic         usb_din_last,
  output logic [3:0]   usb_din_bytes,

  output logic         usb_prime_valid,
  input  logic         usb_prime_ready,
  output logic [15:0]  usb_prime_stream,
  output logic         usb_prime_dir,
  output logic [4:0]   usb_prime_packets,

  input  logic [63:0]  emu_rx_data,
  input  logic         emu_rx_frame,

  output logic [63:0]  emu_tx_data,
  output logic         emu_tx_frame,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  input  logic         scan_enable,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // chains are stitched after placement; the ports stand here so that the RTL and the abstract agree
  assign scan_out = '0;

endmodule
