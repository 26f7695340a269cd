module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int CHECKED = 256;
  localparam int MAX_CYCLES = 8192;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #5ns clock = ~clock;

  // One test clock drives every clock port, resets are held inactive, and every flop takes its
  // scan input. Functional inputs are left open.
  uasp dut (
    .clk_core    (clock),
    .clk_usb     (clock),
    .clk_emu_rx  (clock),
    .clk_emu_tx  (clock),
    .clk_apb     (clock),
    .rst_core_n  (1'b1),
    .rst_usb_n   (1'b1),
    .rst_emu_rx_n(1'b1),
    .rst_emu_tx_n(1'b1),
    .rst_apb_n   (1'b1),
    .scan_enable (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  bit seen [CHAINS];
  logic [31:0] lfsr [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  // chain table: one line a chain, "index flops inversions"
  task automatic read_chains();
    string path;
    int file;
    int index;
    int flops;
    int inversions;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL: no +chains= file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d", index, flops, inversions) == 3) begin
      if (index < 0 || index >= CHAINS || seen[index] || flops < 1 || flops + CHECKED >= MAX_CYCLES) begin
        $display("FAIL: bad chain line %0d %0d %0d", index, flops, inversions);
        $finish;
      end
      seen[index] = 1'b1;
      length[index] = flops;
      invert[index] = inversions[0];
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!seen[chain]) begin
        $display("FAIL: chain %0d is missing from %s", chain, path);
        $finish;
      end
    end
  endtask

  initial begin
    int cycles;
    int failures;
    read_chains();
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h9e37_79b9 * (chain + 1) ^ 32'h5a5a_0f0f;
      cycles = (length[chain] + CHECKED > cycles) ? length[chain] + CHECKED : cycles;
    end

    // Inputs change on the falling edge. After rising edge k the output of a chain of length L
    // holds the bit driven before edge k - L + 1, inverted once a flop.
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int edge_index;
        edge_index = cycle - 1;
        if (edge_index >= length[chain] - 1 && checked[chain] < CHECKED) begin
          if (scan_out[chain] !== (sent[chain][edge_index - length[chain] + 1] ^ invert[chain])) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = checked[chain];
            end
            wrong[chain]++;
          end
          checked[chain]++;
        end
        scan_in[chain] = lfsr[chain][0];
        sent[chain][cycle] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] == CHECKED && wrong[chain] == 0) begin
        $display("chain %2d  %4d flops  %s  pass (%0d bits)", chain, length[chain],
                 invert[chain] ? "inverting" : "true     ", checked[chain]);
      end else begin
        $display("chain %2d  %4d flops  %s  FAIL (%0d of %0d bits wrong, first at bit %0d)", chain,
                 length[chain], invert[chain] ? "inverting" : "true     ", wrong[chain], checked[chain],
                 first_wrong[chain]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
