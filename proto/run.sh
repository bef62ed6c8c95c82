#!/bin/sh
set -u
cd "$(dirname "$0")/.."
out=build/proto
limit=300
mkdir -p "$out"

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: $tool not found" >&2
    exit 2
  fi
done

rumur --version > "$out/summary.txt"
status=0

for model in messages pipeline; do
  rm -f "$out/$model" "$out/$model.c" "$out/$model.log"
  if ! rumur "proto/$model.m" -o "$out/$model.c" ||
     ! cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread; then
    echo "$model: build failed" | tee -a "$out/summary.txt"
    status=1
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$out/$model" > "$out/$model.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))

  explored=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$model.log")
  if [ "$code" -eq 0 ] && grep -q 'No error found' "$out/$model.log"; then
    result=pass
  elif [ "$code" -eq 124 ]; then
    result="FAIL (time limit of $limit s)"
  else
    result="FAIL (exit $code: $(grep -A2 'error trace for the error' "$out/$model.log" | tail -1 | sed 's/^[[:space:]]*//'))"
    grep 'not hit' "$out/$model.log"
  fi
  [ "$result" = pass ] || status=1
  echo "$model: $result, ${explored:-no count}, ${seconds} s" | tee -a "$out/summary.txt"
done

exit $status
