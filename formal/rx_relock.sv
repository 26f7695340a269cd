module rx_relock (
  input  logic        clk_emu_rx,
  input  logic        emu_rx_reset,
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic [63:0] emu_rx_data,
  input  logic        emu_rx_frame,
  input  logic        tx_reset_active
);

  logic        rx_locked;
  logic        remote_locked;
  logic        rx_link_up;
  logic        rx_valid;
  logic        rx_frame;
  logic [63:0] rx_data;
  logic        rx_locked_core;
  logic        remote_locked_core;

  emu_rx_port u_port (
    .test_enable(1'b0),
    .*
  );

  // receive cycles since rx_link_up was last high, saturating
  logic [7:0] low;
  logic       link_before;

  always_ff @(posedge clk_emu_rx) begin
    link_before <= rx_link_up;
    if (rx_link_up) begin
      low <= '0;
    end else if (low != 8'd255) begin
      low <= low + 8'd1;
    end
  end

`ifdef TIGHT
  localparam logic [7:0] LOW_CYCLES = 8'd131;
`else
  localparam logic [7:0] LOW_CYCLES = 8'd130;
`endif

  always_comb begin
    if (rx_link_up && !link_before) begin
      relock: assert (low >= LOW_CYCLES);
    end
`ifndef TIGHT
    if (!rx_link_up && !rx_locked) begin
      matched: assert (8'(u_port.match_count) + 8'(remote_locked) <= low);
    end
    if (!rx_link_up && rx_locked) begin
      locked: assert (low >= 8'd128 + 8'(remote_locked));
    end
    if (rx_link_up) begin
      up_locked: assert (rx_locked);
    end
`endif
  end

endmodule
