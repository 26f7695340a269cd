module staging_read_port (
  input  logic              clk,
  input  logic              reset,

  input  logic [7:0]        select,
  input  logic              last,
  input  logic [7:0][127:0] bank_data,

  output logic              data_valid,
  output logic              data_last,
  output logic [127:0]      data
);

  // select follows the word to the bank read register
  logic [7:0] select_access;
  logic [7:0] select_macro;
  logic [7:0] select_bank;
  logic       last_access;
  logic       last_macro;
  logic       last_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_access <= '0;
      select_macro <= '0;
      select_bank <= '0;
      last_access <= 1'b0;
      last_macro <= 1'b0;
      last_bank <= 1'b0;
    end else begin
      select_access <= select;
      select_macro <= select_access;
      select_bank <= select_macro;
      last_access <= last;
      last_macro <= last_access;
      last_bank <= last_macro;
    end
  end

  // one partial select in each column channel
  logic [1:0][127:0] channel_data;

  always_comb begin
    channel_data = '0;
    for (int pair = 0; pair < 4; pair++) begin
      channel_data[0] = channel_data[0] | ({128{select_bank[pair]}} & bank_data[pair]);
      channel_data[1] = channel_data[1] | ({128{select_bank[pair + 4]}} & bank_data[pair + 4]);
    end
  end

  // port read register
  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
      data_last <= 1'b0;
    end else begin
      data_valid <= |select_bank;
      data_last <= last_bank;
    end
  end

  always_ff @(posedge clk) begin
    data <= channel_data[0] | channel_data[1];
  end

endmodule
