#!/usr/bin/env bash
# Builds and runs the USB crossing testbenches. RTL_DIR points the run at another
# copy of the RTL.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=$root/build/usb
tests=$root/tests/usb
mkdir -p "$build"

common=(
  "$rtl/synchronizer.sv"
  "$rtl/reset_sync.sv"
  "$rtl/clock_gate.sv"
  "$rtl/regfile_2clk.sv"
  "$rtl/gray_sync.sv"
  "$rtl/async_fifo_flop.sv"
  "$rtl/usb_reset_handshake.sv"
  "$rtl/macros/fakeregfile_64x64.sv"
  "$root/tb/models/icg_cell.sv"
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
    tail -n 20 "$log"
    echo "FAIL $name: no PASS line in $log"
    failed=1
    return
  fi
  grep "^PASS" "$log"
}

run_test usb_ingress_tb "${common[@]}" "$rtl/usb_ingress.sv" "$tests/usb_ingress_tb.sv"
run_test usb_egress_tb "${common[@]}" "$rtl/usb_egress.sv" "$tests/usb_egress_tb.sv"

exit $failed
