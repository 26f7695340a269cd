module pipe_view #(
  parameter int STREAMS = uasp_config::STREAMS,
  localparam int STREAM_BITS = $clog2(STREAMS)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   usb_in_reset,

  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic [127:0]           cmd_data,
  input  logic                   cmd_last,
  input  logic [3:0]             cmd_bytes,
  input  logic [127:0]           other_data,
  input  logic                   other_last,
  input  logic [3:0]             other_bytes,

  input  logic [STREAMS-1:0]     stream_idle,

  output logic                   store_write_valid,
  output logic [7:0]             store_write_address_taken,
  output logic [63:0]            store_write_data_taken,

  output logic                   command_valid,
  output logic [STREAM_BITS-1:0] command_stream,
  output logic                   command_write,
  output logic [7:0]             command_sequence,

  output logic                   abort_valid,
  output logic [STREAM_BITS-1:0] abort_stream,
  output logic [STREAM_BITS-1:0] abort_tag,
  input  logic                   abort_accepted,

  input  logic                   iu_valid,
  output logic                   iu_ready,
  input  logic [2:0]             iu_kind,
  input  logic [STREAM_BITS-1:0] iu_stream,
  input  logic [15:0]            iu_tag,
  output logic                   iu_done_valid,
  output logic                   iu_done_final,
  output logic [STREAM_BITS-1:0] iu_done_stream,

  output logic                   status_read_valid,
  input  logic                   status_read_ready,
  output logic [6:0]             status_read_address,
  input  logic                   status_data_valid,
  input  logic [63:0]            status_data,

  output logic                   sts_valid,
  input  logic                   sts_ready,
  output logic [127:0]           sts_data,
  output logic [15:0]            sts_stream,
  output logic                   sts_last,
  output logic [3:0]             sts_bytes,

  output logic                   error_tag,
  output logic                   error_overlap,
  output logic                   error_iu,
  output logic                   command_accepted
);

  // the head beat is taken as valid only while cmd_valid is high and in the cycle after;
  // at any other time the unit sees other_data in its place
  logic cmd_valid_before;
  logic head_shown;

  always_ff @(posedge clk) begin
    cmd_valid_before <= cmd_valid;
  end

  assign head_shown = cmd_valid | cmd_valid_before;

  // the command store takes the address and data only in a cycle with store_write_valid
  logic [7:0]  store_write_address;
  logic [63:0] store_write_data;

  assign store_write_address_taken = store_write_valid ? store_write_address : '0;
  assign store_write_data_taken = store_write_valid ? store_write_data : '0;

  pipe_unit #(
    .STREAMS(STREAMS)
  ) u_pipe_unit (
    .cmd_data (head_shown ? cmd_data : other_data),
    .cmd_last (head_shown ? cmd_last : other_last),
    .cmd_bytes(head_shown ? cmd_bytes : other_bytes),
    .*
  );

endmodule
