#!/usr/bin/env bash
# Builds the testbench and runs it once for each plusargs entry of design.json, or for each
# argument given (an argument holds one entry, for example "+test=mixed +seed=2").
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/bench
mkdir -p "$build"
if command -v ccache > /dev/null; then
  export OBJCACHE=ccache
fi

mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
if [ "$#" -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi

verilator --binary --timing -j 4 --threads 1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY \
  --top-module uasp_tb -Itb --Mdir "$build/obj" -o uasp_tb \
  rtl/macros/*.sv tb/models/icg_cell.sv "${design_files[@]}" "${bench_files[@]}" \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

failures=0
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/run_${name//[^A-Za-z0-9_,=.-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  if ./"$build/obj/uasp_tb" $entry +period_ns=1.111 > "$log" 2>&1; then
    status=0
  else
    status=$?
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    echo "FAIL  $name  (${seconds} s)  $(grep -m1 -e 'BENCH FAIL' -e '%Error' "$log" || echo "$last")"
    failures=$((failures + 1))
  else
    echo "PASS  $name  (${seconds} s)  $(grep -m1 '^FIGURE' "$log" || true)"
  fi
done

[ "$failures" -eq 0 ]
