#!/bin/sh
# Smoke test of the core control units inside the whole top. The units named in STAND_INS
# are replaced by the behavioural models in stand_ins/, all others are the real RTL. The
# link ports are replaced because the device model does not train the link, and the
# register block because the test reads the core's counters from its model.
# RTL_DIR selects another RTL tree, for instance a copy with a fault put in on purpose.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${BUILD_DIR:-$root/build/core/smoke}

replaced=${STAND_INS:-emu_tx_port emu_rx_port apb_regs}
stand_ins=""
for name in $replaced; do
  stand_ins="$stand_ins $here/stand_ins/$name.sv"
done
files=""
for file in $(python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/design.json"); do
  name=$(basename "$file" .sv)
  case " $replaced " in
    *" $name "*) ;;
    *) files="$files $rtl/$name.sv" ;;
  esac
done

rm -rf "$out"
mkdir -p "$out"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module core_tb -Mdir "$out" -o core_tb \
  "$here/core_test_pkg.sv" $stand_ins $files \
  "$root"/rtl/macros/*.sv "$root/tb/models/icg_cell.sv" "$here/core_tb.sv" \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

"$out/core_tb" +verilator+seed+7 | tee "$out/run.log"
grep -q '^PASS core smoke test' "$out/run.log"
