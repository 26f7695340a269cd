#!/usr/bin/env bash
# RTL_DIR points the run at another copy of rtl/, for instance one with a fault put in on purpose.
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${RTL_DIR:-rtl}
build=build/four_state
timeout_seconds=${FOUR_STATE_TIMEOUT:-300}
mkdir -p "$build"

fail() {
  echo "FOUR-STATE FAIL: $1"
  exit 1
}

for tool in iverilog vvp timeout python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

compiler_version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -1)
runtime_version=$(vvp -V 2>&1 | sed -n 's/^Icarus Verilog runtime version \([0-9]*\)\..*/\1/p' | head -1)
if [ -z "$compiler_version" ] || [ "$compiler_version" -lt 13 ]; then
  fail "Icarus Verilog 13 or later is needed, $(command -v iverilog) is version ${compiler_version:-unknown}"
fi
[ "$runtime_version" = "$compiler_version" ] ||
  fail "vvp version ${runtime_version:-unknown} does not match iverilog version $compiler_version"

mapfile -t design_files < <(python3 -c 'import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name)' "$rtl")
[ "${#design_files[@]}" -gt 0 ] || fail "design.json lists no files"

# The bench goes first so that its timescale also covers the RTL files that have none.
# Icarus cannot compile concurrent assertions, so they are left out of this run.
timeout "$timeout_seconds" iverilog -g2012 -gsupported-assertions -DFOUR_STATE -s four_state_tb \
  -o "$build/four_state.vvp" \
  tests/four_state/four_state_tb.sv "$rtl"/macros/*.sv tb/models/icg_cell.sv "${design_files[@]}" \
  > "$build/compile.log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
  tail -20 "$build/compile.log"
  [ "$status" -eq 124 ] && fail "iverilog timed out after $timeout_seconds s"
  fail "iverilog exited with $status, see $build/compile.log"
fi

# A process that reads a constant bit-select is made sensitive to the whole vector. That only
# costs extra evaluations, and every other message from the compiler ends the check.
others=$(grep -v "sorry: constant selects in always_\* processes are not fully supported" "$build/compile.log")
if [ -n "$others" ]; then
  echo "$others" | head -20
  fail "unexpected messages from iverilog, see $build/compile.log"
fi

timeout "$timeout_seconds" vvp -n "$build/four_state.vvp" > "$build/run.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "simulation timed out after $timeout_seconds s, see $build/run.log"
[ "$status" -ne 0 ] && fail "vvp exited with $status, see $build/run.log"

echo "Outputs are sampled on the edges of their own clocks once every reset has ended."
echo "The data, stream and bytes outputs of usb_sts_ and usb_din_ may be X while their valid is low,"
echo "and so may apb_prdata outside the access phase. They are checked only while valid."
echo "emu_tx_data has no valid and is checked on every edge."
echo "Concurrent assertions are left out, since Icarus cannot compile them."

failed=0
done_lines=0
while IFS= read -r line; do
  case "$line" in
    "UNKNOWN "* | "NOT SAMPLED "* | "NOT ACCEPTED "*)
      echo "$line"
      failed=1
      ;;
    "NOTE "* | "idle inputs from "* | "Command IU on tag 0 "*)
      echo "$line"
      ;;
    "DONE "*)
      echo "$line"
      done_lines=$((done_lines + 1))
      ;;
    *": \$finish called at "*)
      ;;
    *)
      echo "unexpected: $line"
      failed=1
      ;;
  esac
done < "$build/run.log"

[ "$done_lines" -eq 1 ] || fail "the bench did not finish its report, see $build/run.log"
[ "$failed" -eq 0 ] || fail "see the lines above and $build/run.log"
echo "FOUR-STATE PASS"
