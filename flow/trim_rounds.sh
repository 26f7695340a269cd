#!/bin/bash
# The schedule trim's rounds on the ECO's routed block (flow/trim.tcl). Round 1 makes the clock
# edits of flow/trim_edits.tcl; sign-off then extracts and times the result, and while a setup or
# hold slack is short of TRIM_MARGIN_NS at a mode and corner, a register clock pin has more than
# TRIM_CLOCK_SLEW_PS of slew at the typical corner, or the round's route left a router marker,
# another round mends the hold misses that flow/eco_hold.tcl lists, for at most TRIM_ROUNDS rounds.
# Usage: trim_rounds.sh BUILD (OPENROAD names the OpenROAD command with its thread count).
set -o pipefail
build=$1
logs=$build/logs
margin=${TRIM_MARGIN_NS:-0.003}
rounds=${TRIM_ROUNDS:-3}
clock_slew=${TRIM_CLOCK_SLEW_PS:-55}
output=$build/7_4_trim.odb

extract() {
  rm -rf "$2"
  signoff run signoff/uasp.toml --only slack,electrical -D layout="$1" --out "$2" > "$3" 2>&1 || true
  for process in SS FF; do
    test -s "$2/parasitics/$process.spef" || { echo "trim: no sign-off extraction $2/parasitics/$process.spef (see $3)"; exit 1; }
  done
}

input=$build/7_route.odb
extract "$input" "$build/trim_signoff" "$logs/7_4_trim_signoff.log"
parasitics=$build/trim_signoff/parasitics
for round in $(seq 1 "$rounds"); do
  if [ "$round" -gt 1 ]; then
    for mode in func shift; do
      for corner in slow fast; do
        ECO_IN=$input ECO_PARASITICS=$parasitics ECO_MODE=$mode ECO_CORNER=$corner $OPENROAD flow/eco_hold.tcl 2>&1 \
          | tee "$logs/7_4_trim_hold_${mode}_${corner}_r$round.log" || exit 1
      done
    done
  fi
  rm -f "$build/reports/7_4_trim_markers.txt"
  TRIM_IN=$input TRIM_OUT=$output TRIM_ROUND=$round TRIM_PARASITICS=$parasitics $OPENROAD flow/trim.tcl 2>&1 \
    | tee "$logs/7_4_trim_r$round.log" || exit 1
  input=$output
  markers=$(sed -n 's/^markers \([0-9][0-9]*\)$/\1/p' "$build/reports/7_4_trim_markers.txt" 2>/dev/null)
  test -n "$markers" || { echo "trim: no marker count in $build/reports/7_4_trim_markers.txt"; exit 1; }
  next=$build/trim_signoff_r$((round + 1))
  extract "$input" "$next" "$logs/7_4_trim_signoff_r$round.log"
  parasitics=$next/parasitics
  python3 flow/eco_verdict.py "$next/report.json" "$margin" "$clock_slew" | tee "$logs/7_4_trim_verdict_r$round.log"
  verdict=$?
  if [ "$verdict" = 0 ] && [ "$markers" != 0 ]; then
    echo "trim verdict: $markers router markers left, another round" | tee -a "$logs/7_4_trim_verdict_r$round.log"
    verdict=1
  fi
  case $verdict in
    0) echo "trim: done after $round rounds"; exit 0 ;;
    1) ;;
    *) exit 1 ;;
  esac
done
echo "trim: the margin of $margin ns is not met after $rounds rounds; sign-off judges the last round"
exit 0
