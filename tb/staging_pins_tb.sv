`timescale 1ns/1ps

package staging_pins;

  localparam int MACROS = 16;

  int bound;
  bit judging;
  int writes [MACROS];
  int reads [MACROS];
  string names [MACROS];

  function automatic int find(string text, string part);
    for (int at = 0; at + part.len() <= text.len(); at++) begin
      if (text.substr(at, at + part.len() - 1) == part) begin
        return at;
      end
    end
    return -1;
  endfunction

endpackage

// Bound to the macro model, so that it stands beside every staging macro both in the RTL's hierarchy
// and in a flat netlist that keeps the macros as instances. Only the pins are read.
module staging_pin_monitor (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  import staging_pins::*;

  int  macro = -1;
  bit  pending [256];
  string place;

  // bank pair and half from the instance name
  initial begin
    int at;

    place = $sformatf("%m");
    at = find(place, "u_staging_buffer");
    if (at >= 0) begin
      at = find(place, "g_bank[");
      if (at < 0 || place.substr(at + 8, at + 8) != "]" || (find(place, "u_low") < 0) == (find(place, "u_high") < 0)) begin
        uasp_model::fail($sformatf("staging macro at %s: no bank pair or half in its name", place));
      end else begin
        macro = 2 * (place.getc(at + 7) - "0") + (find(place, "u_high") >= 0 ? 1 : 0);
        if (macro < 0 || macro >= MACROS || names[macro] != "") begin
          uasp_model::fail($sformatf("staging macro at %s: bank pair out of range or seen twice", place));
        end else begin
          names[macro] = $sformatf("bank pair %0d %0s", macro / 2, macro % 2 == 1 ? string'("high") : string'("low"));
          bound++;
        end
      end
    end
  end

  // Every staged row is written before it is read, and read at most once per write. A read that
  // turns into a write leaves a pair that takes words and never returns one.
  always @(posedge clk) begin
    if (macro >= 0 && judging && ce_in) begin
      if (we_in) begin
        pending[addr_in] = 1'b1;
        writes[macro]++;
      end else begin
        if (!pending[addr_in]) begin
          uasp_model::fail($sformatf("%s: row %0d read without a write since its last read", names[macro], addr_in));
        end
        pending[addr_in] = 1'b0;
        reads[macro]++;
      end
    end
  end

endmodule

bind fakeram_256x64 staging_pin_monitor u_pin_monitor (
  .clk    (clk),
  .ce_in  (ce_in),
  .we_in  (we_in),
  .addr_in(addr_in)
);

module staging_pins_tb;

  uasp_tb bench ();

  // the pins are judged once the first core reset has reached the bank registers
  int released;

  always @(posedge bench.clk_core) begin
    if (!bench.rst_core_n) begin
      released <= 0;
    end else if (released < 4) begin
      released <= released + 1;
    end
    if (released == 3) begin
      staging_pins::judging = 1'b1;
    end
  end

  // a build without the staging hierarchy or the macro model must fail, not pass unwatched
  initial begin
    #1ns;
    if (staging_pins::bound != staging_pins::MACROS) begin
      uasp_model::fail($sformatf("%0d staging macros watched, not %0d", staging_pins::bound, staging_pins::MACROS));
    end
  end

  final begin
    for (int macro = 0; macro < staging_pins::MACROS; macro++) begin
      if (!uasp_model::failed && staging_pins::writes[macro] != 0 && staging_pins::reads[macro] == 0) begin
        $display("BENCH FAIL %s: %0d writes and no read", staging_pins::names[macro], staging_pins::writes[macro]);
      end
    end
    $display("staging pins: %0d macros watched, %0d to %0d writes and %0d to %0d reads each",
             staging_pins::bound, staging_pins::writes.min()[0], staging_pins::writes.max()[0],
             staging_pins::reads.min()[0], staging_pins::reads.max()[0]);
  end

endmodule
