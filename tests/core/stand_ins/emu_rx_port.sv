// behavioural stand-in with the port list of rtl/emu_rx_port.sv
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

  import core_test_pkg::*;

  assign rx_locked = link_is_up;
  assign remote_locked = link_is_up;
  assign rx_link_up = link_is_up;
  assign rx_locked_core = link_is_up;
  assign remote_locked_core = link_is_up;

  logic [63:0] word_memory [64];
  logic        frame_memory [64];
  int          write_pointer = 0;
  int          read_pointer = 0;
  int          payload_left = 0;

  // frame words only; idle words are not passed on
  always_ff @(posedge clk_emu_rx) begin
    if (emu_rx_reset | ~link_is_up) begin
      payload_left <= 0;
    end else if (emu_rx_frame) begin
      word_memory[write_pointer % 64] <= emu_rx_data;
      frame_memory[write_pointer % 64] <= 1'b1;
      write_pointer <= write_pointer + 1;
      payload_left <= (int'(emu_rx_data[15:0]) + 7) / 8;
    end else if (payload_left > 0) begin
      word_memory[write_pointer % 64] <= emu_rx_data;
      frame_memory[write_pointer % 64] <= 1'b0;
      write_pointer <= write_pointer + 1;
      payload_left <= payload_left - 1;
    end
  end

  always_ff @(posedge clk_core) begin
    rx_valid <= 1'b0;
    if (core_reset) begin
      read_pointer <= write_pointer;
    end else if (read_pointer != write_pointer) begin
      rx_valid <= 1'b1;
      rx_frame <= frame_memory[read_pointer % 64];
      rx_data <= word_memory[read_pointer % 64];
      read_pointer <= read_pointer + 1;
    end
  end

endmodule
