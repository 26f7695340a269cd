module usb_egress (
  input  logic         clk_usb,
  input  logic         usb_reset,
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         test_enable,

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

  input  logic         sts_valid,
  output logic         sts_ready,
  input  logic [127:0] sts_data,
  input  logic [15:0]  sts_stream,
  input  logic         sts_last,
  input  logic [3:0]   sts_bytes,

  input  logic         prime_valid,
  output logic         prime_ready,
  input  logic [15:0]  prime_stream,
  input  logic [4:0]   prime_packets,

  output logic         din_room,
  input  logic         din_write_enable,
  input  logic [127:0] din_write_data,
  input  logic         din_desc_push,
  input  logic [15:0]  din_desc_stream,
  input  logic [10:0]  din_desc_bytes,
  output logic [7:0]   din_done_count
);
endmodule
