#!/bin/bash
set -euo pipefail

out=$1
model=$2
fault=${3:-0}
expected=${4:-}
here=$(cd "$(dirname "$0")" && pwd)
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIMEOUT:-300}

name=$model
if [ "$fault" != 0 ]; then
  name=$model-fault$fault
fi
mkdir -p "$out"

# BUILD
sed "s/^  FAULT: 0;/  FAULT: $fault;/" "$here/$model.m" > "$out/$name.m"
grep -q "^  FAULT: $fault;" "$out/$name.m" || { echo "$name: no FAULT constant in $model.m"; exit 1; }
rumur --quiet --threads "$threads" --deadlock-detection off --pack-state off \
  --output "$out/$name.c" "$out/$name.m"
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

# RUN
status=0
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
summary=$(grep -E "states, .* rules fired" "$out/$name.log" | sed 's/^[[:space:]]*//' || true)

if [ "$status" = 124 ]; then
  echo "$name: FAIL, did not finish in $limit s"
  exit 1
fi

# CHECK
# A seeded fault must stop the run with the error text given for it.
if [ "$fault" = 0 ]; then
  if [ "$status" != 0 ] || ! grep -q "No error found" "$out/$name.log"; then
    grep -m1 -A2 "error trace for\|violated\|not hit" "$out/$name.log" || tail -5 "$out/$name.log"
    echo "$name: FAIL, see $out/$name.log"
    exit 1
  fi
  echo "$name: pass, $summary"
else
  if [ "$status" = 0 ] || ! grep -qF "$expected" "$out/$name.log"; then
    echo "$name: FAIL, the seeded fault was not reported as \"$expected\" (exit $status)"
    exit 1
  fi
  echo "$name: caught, \"$expected\", $summary"
fi
