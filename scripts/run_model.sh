#!/usr/bin/env bash
# Usage: scripts/run_model.sh [model.m ...]   (default: both protocol models)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
threads=4
limit=${MODEL_TIME_LIMIT:-300}

if [ $# -gt 0 ]; then
  models=("$@")
else
  models=("$root/model/murphi/messages.m" "$root/model/murphi/scheduler.m")
fi

if ! command -v rumur > /dev/null; then
  echo "run_model: rumur not found (apt-get install -y rumur)" >&2
  exit 2
fi
if ! command -v gcc > /dev/null; then
  echo "run_model: gcc not found" >&2
  exit 2
fi
mkdir -p "$out" || exit 2

passed=0
failed=0

for model in "${models[@]}"; do
  name=$(basename "$model" .m)
  log=$out/$name.log
  verdict=

  # generate and compile the verifier
  if [ ! -f "$model" ]; then
    verdict="model file missing"
  elif ! rumur --threads $threads --deadlock-detection stuck --max-errors 1 \
      --output "$out/$name.c" "$model" > "$out/$name.rumur.log" 2>&1; then
    verdict="rumur rejected the model"
    cat "$out/$name.rumur.log"
  elif ! gcc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
      > "$out/$name.gcc.log" 2>&1; then
    verdict="verifier did not compile"
    tail -20 "$out/$name.gcc.log"
  fi

  # run it under the time limit
  if [ -z "$verdict" ]; then
    start=$SECONDS
    timeout $limit "$out/$name" > "$log" 2>&1
    status=$?
    wall=$((SECONDS - start))
    explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//')

    if [ $status -eq 124 ]; then
      verdict="time-out after $limit s"
    elif [ $status -ne 0 ]; then
      verdict="verifier exit status $status"
    elif ! grep -q 'No error found\.' "$log" || [ -z "$explored" ]; then
      verdict="no verdict in the verifier output"
    fi
  fi

  if [ -z "$verdict" ]; then
    printf 'PASS %-10s %s (%d s wall, %d threads)\n' "$name" "$explored" "$wall" $threads
    grep -E 'cover ".*" hit' "$log" | sed 's/^[[:space:]]*/     /'
    passed=$((passed + 1))
  else
    echo "FAIL $name: $verdict"
    if [ -f "$log" ]; then
      grep -E 'Assertion failed|invariant .* failed|deadlock|violated|not hit|fired\.|error\(s\) found' "$log" | head -60 | sed 's/^[[:space:]]*/     /'
      echo "     (full log: $log)"
    fi
    failed=$((failed + 1))
  fi
done

echo "model: $passed passed, $failed failed"
[ $failed -eq 0 ]
