#!/usr/bin/env bash
# STAGING_RTL can name another copy of rtl/, for example one with an injected fault
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${STAGING_RTL:-$root/rtl}
out=$root/build/staging/unit
mkdir -p "$out"

verilator --binary --timing -j 2 --timescale 1ns/1ps \
  --top-module staging_tb --Mdir "$out/obj" -o staging_tb \
  "$rtl/macros/fakeram_256x64.sv" \
  "$rtl/sram_1rw.sv" \
  "$rtl/staging_bank.sv" \
  "$rtl/staging_read_port.sv" \
  "$rtl/staging_stream.sv" \
  "$rtl/staging_buffer.sv" \
  "$root/tests/staging/staging_tb.sv" \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

timeout 60 "$out/obj/staging_tb" | tee "$out/sim.log"
grep -q '^PASS$' "$out/sim.log"
