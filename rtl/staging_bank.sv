module staging_bank (
  input  logic         clk,
  input  logic         reset,

  input  logic         din_select,
  input  logic [7:0]   din_row,
  input  logic         dout_select,
  input  logic [7:0]   dout_row,
  input  logic [127:0] dout_data,
  input  logic         rx_select,
  input  logic [7:0]   rx_row,
  input  logic [127:0] rx_data,
  input  logic         tx_select,
  input  logic [7:0]   tx_row,

  output logic [127:0] read_data
);

  // bank input register
  logic         enable;
  logic         write;
  logic [7:0]   address;
  logic [127:0] write_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      write <= 1'b0;
    end else begin
      enable <= din_select | dout_select | rx_select | tx_select;
      write <= dout_select | rx_select;
    end
  end

  always_ff @(posedge clk) begin
    address <= ({8{din_select}} & din_row)
             | ({8{dout_select}} & dout_row)
             | ({8{rx_select}} & rx_row)
             | ({8{tx_select}} & tx_row);
    write_data <= ({128{dout_select}} & dout_data) | ({128{rx_select}} & rx_data);
  end

  // macro pair
  logic [127:0] macro_data;

  sram_1rw #(.WORDS(256), .BITS(64)) u_low (
    .clk       (clk),
    .enable    (enable),
    .write     (write),
    .address   (address),
    .write_data(write_data[63:0]),
    .read_data (macro_data[63:0])
  );

  sram_1rw #(.WORDS(256), .BITS(64)) u_high (
    .clk       (clk),
    .enable    (enable),
    .write     (write),
    .address   (address),
    .write_data(write_data[127:64]),
    .read_data (macro_data[127:64])
  );

  // bank read register
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
