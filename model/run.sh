#!/bin/sh
# Build and run the protocol models with rumur
set -eu

for tool in rumur cc sed timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "model: $tool not found" >&2
    exit 1
  fi
done

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/model"
limit=${MODEL_SECONDS:-600}
mkdir -p "$out"

cp "$root/model/messages.m" "$out/messages.m"
cp "$root/model/pipeline.m" "$out/pipeline.m"

# The pipeline model runs once for each hand-over design.
sed 's/^\(  CLOSING_SLOT: \)false;/\1true;/' "$root/model/pipeline.m" > "$out/pipeline_closing.m"
if ! grep -q '^  CLOSING_SLOT: true;' "$out/pipeline_closing.m"; then
  echo "model: CLOSING_SLOT not found in pipeline.m" >&2
  exit 1
fi

status=0
for name in messages pipeline pipeline_closing; do
  rumur --threads 4 --deadlock-detection off --output "$out/$name.c" "$out/$name.m"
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
