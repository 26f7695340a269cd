module staging_stream #(
  parameter int LEAD = 1
) (
  input  logic       clk,
  input  logic       reset,
  input  logic [2:0] cycle_count,

  input  logic       start,
  input  logic [4:0] start_slot,
  input  logic [6:0] start_words,
  output logic [2:0] start_phase,
  output logic       busy,
  output logic [2:0] phase,

  output logic       issue,
  output logic       issue_last,
  output logic [7:0] issue_row,
  output logic [7:0] issue_bank,

  output logic       report_valid,
  output logic [6:0] report_cycles
);

  logic [4:0] slot;
  logic [5:0] word;
  logic [5:0] last_word;

  // phase is counted at the bank access, which comes LEAD cycles after the request register
  assign start_phase = start_slot[2:0] - cycle_count - 3'(LEAD + 1);

  // request register
  always_ff @(posedge clk) begin
    if (reset) begin
      issue <= 1'b0;
      issue_bank <= '0;
    end else if (start) begin
      issue <= 1'b1;
      issue_bank <= 8'd1 << start_slot[2:0];
    end else if (issue_last) begin
      issue <= 1'b0;
      issue_bank <= '0;
    end else begin
      issue_bank <= {issue_bank[6:0], issue_bank[7]};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot <= start_slot;
      word <= '0;
      last_word <= start_words[5:0] - 6'd1;
      phase <= start_phase;
    end else if (issue) begin
      word <= word + 6'd1;
    end
  end

  assign issue_last = issue && word == last_word;
  assign issue_row = {slot, word[5:3]};

  // first and last word at the bank access
  logic            issue_first;
  logic [LEAD-1:0] first_line;
  logic [LEAD-1:0] last_line;
  logic            access_first;
  logic            access_last;

  assign issue_first = issue && word == '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_line <= '0;
      last_line <= '0;
    end else begin
      first_line <= (first_line << 1) | LEAD'(issue_first);
      last_line <= (last_line << 1) | LEAD'(issue_last);
    end
  end

  assign access_first = first_line[LEAD-1];
  assign access_last = last_line[LEAD-1];

  // the phase stays claimed until the last access, while words are still in the pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (access_last) begin
      busy <= 1'b0;
    end
  end

  // cycles from first to last access
  logic [6:0] elapsed;

  always_ff @(posedge clk) begin
    if (access_first) begin
      elapsed <= 7'd1;
    end else if (busy) begin
      elapsed <= elapsed + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= access_last;
    end
  end

  always_ff @(posedge clk) begin
    if (access_last) begin
      report_cycles <= access_first ? 7'd1 : elapsed + 7'd1;
    end
  end

endmodule
