module ingress_push (
  input  logic         clk_usb,
  input  logic         usb_reset,
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         test_enable,

  input  logic         usb_cmd_valid,
  input  logic [127:0] usb_cmd_data,
  input  logic [15:0]  usb_cmd_stream,
  input  logic         usb_cmd_last,
  input  logic [3:0]   usb_cmd_bytes,

  input  logic         usb_dout_valid,
  input  logic [127:0] usb_dout_data,
  input  logic [15:0]  usb_dout_stream,
  input  logic         usb_dout_last,
  input  logic [3:0]   usb_dout_bytes,

  input  logic         cmd_ready,
  input  logic         dout_desc_ready,
  input  logic         dout_read_enable
);

  logic         usb_cmd_ready;
  logic         usb_dout_ready;
  logic         cmd_valid;
  logic [127:0] cmd_data;
  logic         cmd_last;
  logic [3:0]   cmd_bytes;
  logic         dout_desc_valid;
  logic [15:0]  dout_desc_stream;
  logic [10:0]  dout_desc_bytes;
  logic [127:0] dout_read_data;
  logic         usb_in_reset;

  usb_ingress u_ingress (.*);

  // the mutant's command FIFO, written on every accepted beat, beside the block's own
  logic         mutant_write_ready;
  logic         mutant_read_valid;
  logic [132:0] mutant_read_data;

  async_fifo_flop #(
    .WIDTH(133)
  ) u_mutant_fifo (
    .write_clk   (clk_usb),
    .write_reset (u_ingress.usb_flush),
    .write_enable(u_ingress.cmd_accept),
    .write_data  ({usb_cmd_data, usb_cmd_last, usb_cmd_bytes}),
    .write_ready (mutant_write_ready),
    .write_used  (),
    .read_clk    (clk_core),
    .read_reset  (u_ingress.core_flush),
    .read_enable (cmd_ready && u_ingress.core_run),
    .read_valid  (mutant_read_valid),
    .read_data   (mutant_read_data),
    .test_enable (test_enable)
  );

  // the pipe unit reads the head beat while cmd_valid is high and in the core cycle after
  logic cmd_valid_before;

  always_ff @(posedge clk_core) begin
    cmd_valid_before <= cmd_valid;
  end

  // each output of the FIFO must match wherever the block uses it. the facts task proves the
  // control facts, and the head task takes them as given, because the head data closes only on them
`ifdef HEAD_DATA
  `define CONTROL_FACT assume
`else
  `define CONTROL_FACT assert
`endif

  logic [2:0] extra_pushes;
  logic       head_diverged;

  assign extra_pushes = u_mutant_fifo.write_pointer - u_ingress.u_cmd_fifo.write_pointer;

  // the head register takes an entry on every core edge, from FIFOs that may then differ
  always_ff @(posedge clk_core) begin
    head_diverged <= extra_pushes != 3'd0;
  end

  always_comb begin
    if (u_ingress.usb_run) begin
      `CONTROL_FACT (mutant_write_ready == u_ingress.cmd_write_ready);
    end
    if (u_ingress.core_run) begin
      `CONTROL_FACT (mutant_read_valid == u_ingress.cmd_head_valid);
    end
    `CONTROL_FACT (u_mutant_fifo.read_pointer == u_ingress.u_cmd_fifo.read_pointer);
    `CONTROL_FACT (extra_pushes <= 3'd4);
    if (extra_pushes != 3'd0 || head_diverged) begin
      `CONTROL_FACT (!u_ingress.core_run && !cmd_valid_before);
    end
`ifdef HEAD_DATA
    if (extra_pushes == 3'd0) begin
      assert (u_mutant_fifo.g_entry[0].word == u_ingress.u_cmd_fifo.g_entry[0].word);
      assert (u_mutant_fifo.g_entry[1].word == u_ingress.u_cmd_fifo.g_entry[1].word);
      assert (u_mutant_fifo.g_entry[2].word == u_ingress.u_cmd_fifo.g_entry[2].word);
      assert (u_mutant_fifo.g_entry[3].word == u_ingress.u_cmd_fifo.g_entry[3].word);
    end
    if (!head_diverged) begin
      assert (mutant_read_data == u_ingress.u_cmd_fifo.read_data);
    end
    if (cmd_valid || cmd_valid_before) begin
      assert (mutant_read_data == {cmd_data, cmd_last, cmd_bytes});
    end
`endif
  end

  // every input is registered in its own domain (Interface, USB pipes; Interface, Ports, Clocks
  // and resets), and the core-side ones come from clk_core logic, so each changes only at an edge
  (* gclk *) logic global_clock;
  logic       clk_usb_before;
  logic       clk_core_before;
  logic [4:0] usb_inputs_before;
  logic [3:0] core_inputs_before;
  logic [4:0] usb_inputs;
  logic [3:0] core_inputs;

  assign usb_inputs = {usb_reset, usb_cmd_valid, usb_cmd_last, usb_dout_valid, usb_dout_last};
  assign core_inputs = {core_reset, cmd_ready, dout_desc_ready, dout_read_enable};

  always_ff @(posedge global_clock) begin
    clk_usb_before <= clk_usb;
    clk_core_before <= clk_core;
    usb_inputs_before <= usb_inputs;
    core_inputs_before <= core_inputs;
  end

  always_comb begin
    if (!(clk_usb && !clk_usb_before)) begin
      assume (usb_inputs == usb_inputs_before);
    end
    if (!(clk_core && !clk_core_before)) begin
      assume (core_inputs == core_inputs_before);
    end
  end

  // Interface, Ports, Clocks and resets: clk_core runs at 900 MHz and clk_usb at 312.5 MHz,
  // so every clk_usb period holds at least two rising edges of clk_core
  logic [1:0] core_edges;

  always_ff @(posedge global_clock) begin
    if (clk_usb && !clk_usb_before) begin
      core_edges <= '0;
    end else if (clk_core && !clk_core_before && core_edges != 2'd2) begin
      core_edges <= core_edges + 2'd1;
    end
  end

  always_comb begin
    if (clk_usb && !clk_usb_before) begin
      assume (core_edges == 2'd2);
    end
  end

  // Interface, Ports, Clocks and resets: rst_usb_n lasts at least 32 clk_usb cycles and
  // rst_core_n at least 128 clk_core cycles; 4 of each are enough for the proof
  logic       usb_reset_before;
  logic [2:0] usb_reset_cycles;
  logic       core_reset_before;
  logic [2:0] core_reset_cycles;

  always_ff @(posedge clk_usb) begin
    usb_reset_before <= usb_reset;
    if (!usb_reset) begin
      usb_reset_cycles <= '0;
    end else if (usb_reset_cycles != 3'd4) begin
      usb_reset_cycles <= usb_reset_cycles + 3'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    core_reset_before <= core_reset;
    if (!core_reset) begin
      core_reset_cycles <= '0;
    end else if (core_reset_cycles != 3'd4) begin
      core_reset_cycles <= core_reset_cycles + 3'd1;
    end
  end

  always_comb begin
    if (usb_reset_before && !usb_reset) begin
      assume (usb_reset_cycles == 3'd4);
    end
    if (core_reset_before && !core_reset) begin
      assume (core_reset_cycles == 3'd4);
    end
  end

endmodule
