#!/bin/sh
# Build and run the rumur models; fails on a missing tool, a model error or a run past its limit
set -eu

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "model: $tool not found" >&2
    exit 1
  fi
done

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/model"
limit=${MODEL_SECONDS:-600}
mkdir -p "$out"

status=0
for name in messages pipeline; do
  rumur --threads 4 --deadlock-detection off --output "$out/$name.c" "$root/model/$name.m"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  start=$(date +%s)
  if timeout "$limit" "$out/$name" --counterexample-trace diff > "$out/$name.log" 2>&1; then
    result=pass
  else
    result=fail
    status=1
  fi
  seconds=$(( $(date +%s) - start ))

  # a run that ends without the verifier's verdict did not finish
  if ! grep -q "No error found" "$out/$name.log"; then
    result=fail
    status=1
  fi
  states=$(grep -o "[0-9]* states, [0-9]* rules fired" "$out/$name.log" | tail -1)
  echo "model $name: $result, $states, ${seconds} s (log $out/$name.log)"
done

exit $status
