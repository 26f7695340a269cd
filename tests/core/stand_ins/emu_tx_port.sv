// behavioural stand-in with the port list of rtl/emu_tx_port.sv; no training, the link is up while the test allows it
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

  import core_test_pkg::*;

  int up_count = 0;

  // the link comes up some time after reset and falls when the test takes it down
  always_ff @(posedge clk_core) begin
    if (core_reset | ~link_allowed) begin
      up_count <= 0;
      link_up <= 1'b0;
    end else if (up_count < 300) begin
      up_count <= up_count + 1;
      link_up <= 1'b0;
    end else begin
      link_up <= 1'b1;
    end
    link_is_up <= link_up;
  end

  assign tx_reset_active = 1'b0;

  logic [63:0] word_memory [64];
  logic        frame_memory [64];
  int          write_pointer = 0;
  int          read_pointer = 0;
  int          frame_left = 0;
  int          held;
  int          frame_words;

  assign tx_ready = ((write_pointer - read_pointer) < 64);

  always_ff @(posedge clk_core) begin
    if (~link_up) begin
      write_pointer <= read_pointer;
    end else if (tx_valid & tx_ready) begin
      word_memory[write_pointer % 64] <= tx_data;
      frame_memory[write_pointer % 64] <= tx_frame;
      write_pointer <= write_pointer + 1;
    end
  end

  // a frame starts once the whole frame or sixteen words are held, as the real port does
  assign held = write_pointer - read_pointer;
  assign frame_words = 1 + (int'(word_memory[read_pointer % 64][15:0]) + 7) / 8;

  always_ff @(posedge clk_emu_tx) begin
    emu_tx_data <= '0;
    emu_tx_frame <= 1'b0;
    if (emu_tx_reset | ~link_up) begin
      read_pointer <= write_pointer;
      frame_left <= 0;
    end else if (frame_left > 0) begin
      if (held == 0) begin
        $error("transmit frame ran dry in its payload");
      end else begin
        emu_tx_data <= word_memory[read_pointer % 64];
        read_pointer <= read_pointer + 1;
        frame_left <= frame_left - 1;
      end
    end else if ((held > 0) & ((held >= frame_words) | (held >= 16))) begin
      if (~frame_memory[read_pointer % 64]) begin
        $error("transmit word outside a frame");
      end
      emu_tx_data <= word_memory[read_pointer % 64];
      emu_tx_frame <= 1'b1;
      read_pointer <= read_pointer + 1;
      frame_left <= frame_words - 1;
    end
  end

endmodule
