module sram_1rw #(
  parameter int WORDS = 256,
  parameter int BITS = 64,
  localparam int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                 clk,
  input  logic                 enable,
  input  logic                 write,
  input  logic [ADDR_BITS-1:0] address,
  input  logic [BITS-1:0]      write_data,
  output logic [BITS-1:0]      read_data
);

  if (WORDS == 256 && BITS == 64) begin : g_256x64
    fakeram_256x64 u_macro (
      .clk    (clk),
      .ce_in  (enable),
      .we_in  (write),
      .addr_in(address),
      .wd_in  (write_data),
      .rd_out (read_data)
    );
  end else if (WORDS == 128 && BITS == 64) begin : g_128x64
    fakeram7_128x64 u_macro (
      .clk    (clk),
      .ce_in  (enable),
      .we_in  (write),
      .addr_in(address),
      .wd_in  (write_data),
      .rd_out (read_data)
    );
  end

endmodule
