#!/bin/bash
# Compares the stage fingerprints of two build folders (each the uasp folder of a build) in flow
# order and names the first stage whose result differs. A stage without a fingerprint in either
# build fails the comparison.
set -o pipefail
a=$1
b=$2
stages="1_synth 2_floorplan 3_pdn 4_place 5_1_cts_tree 5_2_cts_repair 5_cts 6_groute 7_1_droute 7_2_eco 7_route 7_4_trim final/uasp final/uasp.gds"
status=0
for stage in $stages; do
  file=$stage.odb.fingerprint
  [ "$stage" = final/uasp.gds ] && file=final/uasp.gds.fingerprint
  for build in "$a" "$b"; do
    if [ ! -s "$build/$file" ]; then
      echo "MISSING  $stage: no fingerprint $build/$file"
      exit 1
    fi
  done
  left=$(grep -v "^HOST" "$a/$file" | sed 's/ .*uasp\.gds$//')
  right=$(grep -v "^HOST" "$b/$file" | sed 's/ .*uasp\.gds$//')
  if [ "$left" = "$right" ]; then
    echo "SAME     $left"
  else
    echo "DIFFERS  $stage"
    echo "  $a: $left"
    echo "  $b: $right"
    status=1
  fi
done
exit $status
