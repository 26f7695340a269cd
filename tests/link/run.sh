#!/usr/bin/env bash
# Builds and runs the emulator link and APB register testbenches. RTL_DIR points
# the run at another copy of the RTL.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=$root/build/link
tests=$root/tests/link
mkdir -p "$build"

common=(
  "$rtl/synchronizer.sv"
  "$rtl/reset_sync.sv"
  "$rtl/regfile_2clk.sv"
  "$rtl/macros/fakeregfile_64x64.sv"
  "$rtl/prbs31_next.sv"
)

failed=0

run_test() {
  local name=$1
  shift
  local log=$build/$name.log
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$name" -Mdir "$build/$name" -o "$name" "$@" > "$build/$name.build.log" 2>&1; then
    echo "FAIL $name: build, see $build/$name.build.log"
    failed=1
    return
  fi
  if ! timeout 10 "$build/$name/$name" > "$log" 2>&1; then
    tail -n 20 "$log"
    echo "FAIL $name"
    failed=1
    return
  fi
  if ! grep -q "^PASS" "$log"; then
    echo "FAIL $name: no PASS line in $log"
    failed=1
    return
  fi
  grep "^PASS" "$log"
}

run_test emu_rx_port_tb "${common[@]}" "$rtl/emu_rx_port.sv" "$tests/emu_rx_port_tb.sv"
run_test emu_link_tb "${common[@]}" "$rtl/emu_rx_port.sv" "$rtl/emu_tx_port.sv" \
  "$tests/emu_link_end.sv" "$tests/emu_link_tb.sv"
run_test apb_regs_tb "${common[@]}" "$rtl/apb_regs.sv" "$tests/apb_regs_tb.sv"

exit $failed
