module gray_sync #(
  parameter int WIDTH = 3
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] gray_out
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    synchronizer u_sync (
      .clk     (clk),
      .data_in (gray_in[i]),
      .data_out(gray_out[i])
    );
  end

endmodule
