module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

`ifdef FOUR_STATE
  // The gate starts closed and an enable that is not a known 1 keeps it closed, so that a flop
  // behind it is reset only if the gate opens during reset. An unknown enable after reset is reported.
  int unknown_edges = 0;
  int checked_edges = 0;
  realtime first_unknown;

  initial enable_latch = 1'b0;

  always_latch begin
    if (!CLK) begin
      enable_latch = (ENA | SE) === 1'b1;
    end
  end

  always @(posedge CLK) begin
    if (four_state_tb.checking) begin
      checked_edges++;
      if ((ENA | SE) !== 1'b0 && (ENA | SE) !== 1'b1) begin
        if (unknown_edges == 0) begin
          first_unknown = $realtime;
        end
        unknown_edges++;
      end
    end
  end

  final begin
    if (unknown_edges != 0) begin
      $display("UNKNOWN clock gate enable %m: %0d of %0d edges, first at %0.3f ns", unknown_edges,
               checked_edges, first_unknown);
    end
  end
`else
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
`endif

  assign GCLK = CLK & enable_latch;

endmodule
