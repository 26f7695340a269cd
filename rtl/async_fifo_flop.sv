module async_fifo_flop #(
  parameter int WIDTH = 8
) (
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,
  output logic [2:0]       write_used,

  input  logic             read_clk,
  input  logic             read_reset,
  input  logic             read_enable,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,

  input  logic             test_enable
);

  logic [3:0][WIDTH-1:0] entry;

  // write pointer
  logic       push;
  logic [2:0] write_pointer;
  logic [2:0] write_pointer_next;
  logic [2:0] write_gray;
  logic [2:0] read_gray_seen;
  logic [2:0] read_pointer_seen;
  logic [2:0] used_next;
  logic [2:0] read_gray;

  assign push = write_enable && write_ready;
  assign write_pointer_next = write_pointer + {2'b00, push};

  gray_sync #(
    .WIDTH(3)
  ) u_read_sync (
    .clk     (write_clk),
    .gray_in (read_gray),
    .gray_out(read_gray_seen)
  );

  assign read_pointer_seen[2] = read_gray_seen[2];
  assign read_pointer_seen[1] = read_gray_seen[2] ^ read_gray_seen[1];
  assign read_pointer_seen[0] = read_gray_seen[2] ^ read_gray_seen[1] ^ read_gray_seen[0];

  assign used_next = write_pointer_next - read_pointer_seen;
  assign write_used = write_pointer - read_pointer_seen;

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
      write_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      write_ready <= used_next != 3'd4;
    end
  end

  // storage
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk        (write_clk),
      .enable     (push && write_pointer[1:0] == 2'(i)),
      .reset      (write_reset),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign entry[i] = word;
  end

  // read pointer
  logic       pop;
  logic [2:0] read_pointer;
  logic [2:0] read_pointer_next;
  logic [2:0] read_gray_next;
  logic [2:0] write_gray_seen;

  assign pop = read_enable && read_valid;
  assign read_pointer_next = read_pointer + {2'b00, pop};
  assign read_gray_next = read_pointer_next ^ (read_pointer_next >> 1);

  gray_sync #(
    .WIDTH(3)
  ) u_write_sync (
    .clk     (read_clk),
    .gray_in (write_gray),
    .gray_out(write_gray_seen)
  );

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_gray_next;
      read_valid <= read_gray_next != write_gray_seen;
    end
  end

  // head word, reloaded every cycle so that it is settled by the time read_valid rises
  always_ff @(posedge read_clk) begin
    if (pop) begin
      read_data <= entry[read_pointer[1:0] + 2'd1];
    end else begin
      read_data <= entry[read_pointer[1:0]];
    end
  end

endmodule
