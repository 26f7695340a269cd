module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // held open in reset so that a synchronous reset reaches every flop behind the gate
  logic open;
  assign open = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (open),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
