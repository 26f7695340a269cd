module staging_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         dout_start_valid,
  output logic         dout_start_ready,
  input  logic [4:0]   dout_start_slot,
  input  logic [6:0]   dout_start_words,
  output logic         dout_fifo_read_enable,
  input  logic [127:0] dout_fifo_read_data,
  output logic         dout_done,

  input  logic         din_start_valid,
  output logic         din_start_ready,
  input  logic [4:0]   din_start_slot,
  input  logic [6:0]   din_start_words,
  output logic         din_fifo_write_enable,
  output logic [127:0] din_fifo_write_data,
  output logic         din_done,

  input  logic         rx_write_valid,
  output logic         rx_write_ready,
  input  logic [4:0]   rx_write_slot,
  input  logic [5:0]   rx_write_word,
  input  logic [127:0] rx_write_data,

  input  logic         tx_read_valid,
  output logic         tx_read_ready,
  input  logic [4:0]   tx_read_slot,
  input  logic [5:0]   tx_read_word,
  output logic         tx_read_data_valid,
  output logic [127:0] tx_read_data,

  output logic         packet_cycles_valid,
  output logic [6:0]   packet_cycles
);

  // rotation count
  logic [2:0] cycle_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 3'd1;
    end
  end

  // streaming starts
  logic       din_start;
  logic [2:0] din_start_phase;
  logic       din_busy;
  logic [2:0] din_phase;
  logic       dout_start;
  logic [2:0] dout_start_phase;
  logic       dout_busy;
  logic [2:0] dout_phase;

  // data-in wins a tie on the phase, and data-out then claims the next phase one cycle later
  assign din_start_ready = !din_busy && !(dout_busy && dout_phase == din_start_phase);
  assign din_start = din_start_valid && din_start_ready;

  assign dout_start_ready = !dout_busy
                          && !(din_busy && din_phase == dout_start_phase)
                          && !(din_start && din_start_phase == dout_start_phase);
  assign dout_start = dout_start_valid && dout_start_ready;

  // data-in port
  logic       din_issue_last;
  logic [7:0] din_row;
  logic [7:0] din_bank;
  logic       din_report_valid;
  logic [6:0] din_report_cycles;

  staging_stream #(.LEAD(1)) u_din_stream (
    .clk          (clk),
    .reset        (reset),
    .cycle_count  (cycle_count),
    .start        (din_start),
    .start_slot   (din_start_slot),
    .start_words  (din_start_words),
    .start_phase  (din_start_phase),
    .busy         (din_busy),
    .phase        (din_phase),
    .issue        (),
    .issue_last   (din_issue_last),
    .issue_row    (din_row),
    .issue_bank   (din_bank),
    .report_valid (din_report_valid),
    .report_cycles(din_report_cycles)
  );

  // data-out port
  logic       dout_issue;
  logic [7:0] dout_issue_row;
  logic [7:0] dout_issue_bank;
  logic       dout_report_valid;
  logic [6:0] dout_report_cycles;

  staging_stream #(.LEAD(3)) u_dout_stream (
    .clk          (clk),
    .reset        (reset),
    .cycle_count  (cycle_count),
    .start        (dout_start),
    .start_slot   (dout_start_slot),
    .start_words  (dout_start_words),
    .start_phase  (dout_start_phase),
    .busy         (dout_busy),
    .phase        (dout_phase),
    .issue        (dout_issue),
    .issue_last   (),
    .issue_row    (dout_issue_row),
    .issue_bank   (dout_issue_bank),
    .report_valid (dout_report_valid),
    .report_cycles(dout_report_cycles)
  );

  assign dout_fifo_read_enable = dout_issue;
  assign dout_done = dout_report_valid;

  // the FIFO data is taken into a port write register before it goes out to the channels
  logic [7:0]   dout_fifo_row;
  logic [7:0]   dout_fifo_bank;
  logic [7:0]   dout_row;
  logic [7:0]   dout_bank;
  logic [127:0] dout_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      dout_fifo_bank <= '0;
      dout_bank <= '0;
    end else begin
      dout_fifo_bank <= dout_issue_bank;
      dout_bank <= dout_fifo_bank;
    end
  end

  always_ff @(posedge clk) begin
    dout_fifo_row <= dout_issue_row;
    dout_row <= dout_fifo_row;
    dout_data <= dout_fifo_read_data;
  end

  // emulator arbitration
  logic [7:0] stream_bank;
  logic [2:0] rx_pair;
  logic [2:0] tx_pair;
  logic [7:0] rx_bank;
  logic [7:0] tx_bank;
  logic [7:0] rx_select;
  logic [7:0] tx_select;
  logic [7:0] rx_row;
  logic [7:0] tx_row;

  // the streaming selects are registered and name the bank pairs accessed in the next cycle
  assign stream_bank = din_bank | dout_bank;
  assign rx_pair = rx_write_slot[2:0] + rx_write_word[2:0];
  assign tx_pair = tx_read_slot[2:0] + tx_read_word[2:0];
  assign rx_bank = 8'd1 << rx_pair;
  assign tx_bank = 8'd1 << tx_pair;

  // receive goes first on a shared bank pair
  assign rx_write_ready = rx_write_valid && !(|(rx_bank & stream_bank));
  assign tx_read_ready = tx_read_valid && !(|(tx_bank & (stream_bank | ({8{rx_write_valid}} & rx_bank))));

  assign rx_select = {8{rx_write_ready}} & rx_bank;
  assign tx_select = {8{tx_read_ready}} & tx_bank;
  assign rx_row = {rx_write_slot, rx_write_word[5:3]};
  assign tx_row = {tx_read_slot, tx_read_word[5:3]};

  // bank pairs
  logic [7:0][127:0] bank_data;

  for (genvar pair = 0; pair < 8; pair++) begin : g_bank
    staging_bank u_bank (
      .clk        (clk),
      .reset      (reset),
      .din_select (din_bank[pair]),
      .din_row    (din_row),
      .dout_select(dout_bank[pair]),
      .dout_row   (dout_row),
      .dout_data  (dout_data),
      .rx_select  (rx_select[pair]),
      .rx_row     (rx_row),
      .rx_data    (rx_write_data),
      .tx_select  (tx_select[pair]),
      .tx_row     (tx_row),
      .read_data  (bank_data[pair])
    );
  end

  // read ports
  staging_read_port u_din_read (
    .clk       (clk),
    .reset     (reset),
    .select    (din_bank),
    .last      (din_issue_last),
    .bank_data (bank_data),
    .data_valid(din_fifo_write_enable),
    .data_last (din_done),
    .data      (din_fifo_write_data)
  );

  // transmit data is valid four cycles after the accepting cycle, in request order
  staging_read_port u_tx_read (
    .clk       (clk),
    .reset     (reset),
    .select    (tx_select),
    .last      (1'b0),
    .bank_data (bank_data),
    .data_valid(tx_read_data_valid),
    .data_last (),
    .data      (tx_read_data)
  );

  // packet length report
  logic [6:0] din_reported;
  logic [6:0] dout_reported;

  assign din_reported = din_report_valid ? din_report_cycles : 7'd0;
  assign dout_reported = dout_report_valid ? dout_report_cycles : 7'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_cycles_valid <= 1'b0;
    end else begin
      packet_cycles_valid <= din_report_valid | dout_report_valid;
    end
  end

  always_ff @(posedge clk) begin
    packet_cycles <= din_reported > dout_reported ? din_reported : dout_reported;
  end

endmodule
