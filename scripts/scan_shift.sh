#!/usr/bin/env bash
# usage: scripts/scan_shift.sh [DATABASE [CHAIN_REPORT]]
set -euo pipefail
cd "$(dirname "$0")/.."

odb=${1:-build/uasp/4_place.odb}
report=${2:-build/uasp/reports/scan_chains.txt}
out=${SCAN_SHIFT_DIR:-build/scan_shift}
threads=${THREADS:-4}
lib_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM

fail() {
  echo "scan_shift: $*"
  echo "FAIL"
  exit 1
}

for tool in openroad yosys verilator; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$odb" ] || fail "$odb is missing"
[ -f "$report" ] || fail "$report is missing"
rm -rf "$out"
mkdir -p "$out"

# chain table from the stitching report
awk -v table="$out/chains.txt" '
  $1 == "chain" && NF == 14 && $3 == "domain" && $5 == "flops" && $7 == "inversions" && $9 == "latches" {
    print $2, $6, $8 > table
    chains++
    next
  }
  $1 == "latch" && NF == 10 && $3 == "chain" && $5 == "clock" { next }
  { print "unparsed line " NR ": " $0; bad++ }
  END { if (bad > 0 || chains != 16) { print chains + 0 " chains read"; exit 1 } }
' "$report" || fail "cannot read $report"

# netlist
SCAN_ODB=$odb SCAN_NETLIST=$out/uasp.v openroad -no_init -exit -threads "$threads" tests/scan/write_netlist.tcl \
  > "$out/netlist.log" 2>&1 || { tail -20 "$out/netlist.log"; fail "netlist not written"; }
[ -s "$out/uasp.v" ] || fail "netlist is empty"

# cell models from the kit's Liberty, all three Vt flavours
shopt -s nullglob
liberty=("$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_SS_nldm_*.lib*)
[ "${#liberty[@]}" -eq 15 ] || fail "expected 15 Liberty files in $lib_dir, found ${#liberty[@]}"
commands=""
for file in "${liberty[@]}"; do
  commands+="read_liberty -ignore_miss_func $file; "
done
yosys -q -l "$out/models.log" -p "${commands}write_verilog -noattr $out/cells.v" > /dev/null 2>&1 \
  || fail "cell models not built (see $out/models.log)"

# The clock gate has a state table, which read_liberty skips, so its model comes from the bench,
# once for each clock gate cell that the netlist uses.
gates=$(grep -o 'ICGx[0-9A-Za-z]*_ASAP7_75t_[A-Z]*' "$out/uasp.v" | sort -u)
[ -n "$gates" ] || fail "no clock gate cell in the netlist"
for gate in $gates; do
  sed "s/^module ICGx1_ASAP7_75t_R /module $gate /" tb/models/icg_cell.sv
done > "$out/icg_cells.sv"
verilator --binary --timing -j "$threads" --threads 1 -O1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
  --top-module scan_shift_tb -Mdir "$out/obj" -o scan_shift_tb \
  "$out/cells.v" "$out/icg_cells.sv" rtl/macros/*.sv "$out/uasp.v" tests/scan/scan_shift_tb.sv \
  > "$out/build.log" 2>&1 || { grep -m 20 '%Error' "$out/build.log" || tail -20 "$out/build.log"; fail "simulation not built"; }

"$out/obj/scan_shift_tb" +chains="$out/chains.txt" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
[ "$(grep -c '^chain .* pass ' "$out/run.log")" -eq 16 ] || fail "not every chain passed"
[ "$(grep -v '^- ' "$out/run.log" | tail -1)" = "PASS" ] || fail "simulation did not end with PASS"
