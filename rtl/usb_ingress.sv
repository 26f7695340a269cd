module usb_ingress (
  input  logic         clk_usb,
  input  logic         usb_reset,
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         test_enable,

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

  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [127:0] cmd_data,
  output logic         cmd_last,
  output logic [3:0]   cmd_bytes,

  output logic         dout_desc_valid,
  input  logic         dout_desc_ready,
  output logic [15:0]  dout_desc_stream,
  output logic [10:0]  dout_desc_bytes,
  input  logic         dout_read_enable,
  output logic [127:0] dout_read_data,

  output logic         usb_in_reset
);
endmodule
