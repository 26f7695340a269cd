module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  // the scan flops have no asynchronous reset, so the reset is taken synchronously
  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], reset_n};
  end

  assign reset = ~stage[1];

endmodule
