module status_store (
  input  logic        clk,
  input  logic        reset,

  input  logic        write_valid,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,

  input  logic        read_valid,
  output logic        read_ready,
  input  logic [6:0]  read_address,
  output logic        read_data_valid,
  output logic [63:0] read_data
);

  // the writer never waits, and a read takes the port in a cycle without a write
  logic        read_taken;
  logic        sram_valid;
  logic [63:0] sram_data;

  assign read_ready = ~write_valid;
  assign read_taken = read_valid & ~write_valid;

  sram_1rw #(
    .WORDS(128),
    .BITS (64)
  ) u_sram (
    .clk       (clk),
    .enable    (write_valid | read_valid),
    .write     (write_valid),
    .address   (write_valid ? write_address : read_address),
    .write_data(write_data),
    .read_data (sram_data)
  );

  // the macro output is registered before it fans out
  always_ff @(posedge clk) begin
    if (reset) begin
      sram_valid <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      sram_valid <= read_taken;
      read_data_valid <= sram_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sram_valid) begin
      read_data <= sram_data;
    end
  end

endmodule
