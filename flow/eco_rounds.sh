#!/bin/bash
# ECO rounds on the routed block. Each round lists hold misses on sign-off's extraction of its input,
# one mode and corner a session, and runs flow/eco.tcl. Sign-off then extracts and times the result,
# and another round starts from it until every setup and hold slack holds ECO_MARGIN_NS at each
# mode and corner, no register clock pin has more than ECO_CLOCK_SLEW_PS of slew at the typical
# corner, and the round's route left no router marker, for at most ECO_ROUNDS rounds. A rebuild on
# another host gave a hold miss of -2.2 ps after one round, so one round is not enough.
# Usage: eco_rounds.sh BUILD (OPENROAD names the OpenROAD command with its thread count).
set -o pipefail
build=$1
logs=$build/logs
margin=${ECO_MARGIN_NS:-0.003}
rounds=${ECO_ROUNDS:-3}
clock_slew=${ECO_CLOCK_SLEW_PS:-55}
checks=slack,electrical

extract() {
  rm -rf "$2"
  signoff run signoff/uasp.toml --only $checks -D layout="$1" --out "$2" > "$3" 2>&1 || true
  for process in SS FF; do
    test -s "$2/parasitics/$process.spef" || { echo "ECO: no sign-off extraction $2/parasitics/$process.spef (see $3)"; exit 1; }
  done
}

input=$build/7_1_droute.odb
extract "$input" "$build/eco_signoff" "$logs/7_2_eco_signoff.log"
for round in $(seq 1 "$rounds"); do
  suffix=$([ "$round" = 1 ] && echo "" || echo "_r$round")
  parasitics=$build/eco_signoff$([ "$round" = 1 ] && echo "" || echo "_r$round")/parasitics
  for mode in func shift; do
    for corner in slow fast; do
      ECO_IN=$input ECO_PARASITICS=$parasitics ECO_MODE=$mode ECO_CORNER=$corner $OPENROAD flow/eco_hold.tcl 2>&1 \
        | tee "$logs/7_2_eco_hold_${mode}_$corner$suffix.log" || exit 1
    done
  done
  rm -f "$build/reports/7_2_eco_markers.txt"
  ECO_IN=$input ECO_ROUND=$round ECO_PARASITICS=$parasitics ECO_CLOCK_SLEW_PS=$clock_slew $OPENROAD flow/eco.tcl 2>&1 | tee "$logs/7_2_eco$suffix.log" || exit 1
  input=$build/7_route.odb
  markers=$(sed -n 's/^markers \([0-9][0-9]*\)$/\1/p' "$build/reports/7_2_eco_markers.txt" 2>/dev/null)
  test -n "$markers" || { echo "ECO: no marker count in $build/reports/7_2_eco_markers.txt"; exit 1; }

  # the result, timed by sign-off; a later round reads this extraction
  next=$build/eco_signoff_r$((round + 1))
  extract "$input" "$next" "$logs/7_3_eco_signoff_r$round.log"
  python3 flow/eco_verdict.py "$next/report.json" "$margin" "$clock_slew" | tee "$logs/7_3_eco_verdict_r$round.log"
  verdict=$?
  if [ "$verdict" = 0 ] && [ "$markers" != 0 ]; then
    echo "ECO verdict: $markers router markers left, another round" | tee -a "$logs/7_3_eco_verdict_r$round.log"
    verdict=1
  fi
  case $verdict in
    0) echo "ECO: done after $round rounds"; exit 0 ;;
    1) ;;
    *) exit 1 ;;
  esac
done
echo "ECO: the margin of $margin ns is not met after $rounds rounds; sign-off judges the last round"
exit 0
