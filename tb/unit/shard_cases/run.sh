#!/usr/bin/env bash
# Pipeline protocol cases played at the shard's ports under Icarus; each aligned case at every offset.
# OFFSETS picks the offsets, JOBS the simulations run at once. A case named in known_misses.txt must still fail:
# it is reported as a known miss, and if it passes the run fails until it leaves the list.
set -u

repo=$(cd "$(dirname "$0")/../../.." && pwd)
build=$repo/build/shard_cases
mkdir -p "$build"
cd "$repo"

rtl="rtl/common/nd_pkg.sv rtl/common/nd_queue.sv rtl/common/nd_skid.sv rtl/shard/nd_shard_ram.sv
     rtl/shard/nd_shard_directory.sv rtl/shard/nd_shard_delta.sv rtl/shard/nd_shard_access.sv
     rtl/shard/nd_shard_buffer.sv rtl/shard/nd_shard_wait.sv rtl/shard/nd_shard_epoch.sv rtl/shard/nd_shard.sv"
bench="tb/unit/shard/tb_shard_memory.sv tb/unit/shard_cases/tb_shard_cases.sv"
offsets=${OFFSETS:-$(seq 0 15)}
known=$(grep -v '^\s*#' tb/unit/shard_cases/known_misses.txt | awk '{print $1}')

passed=0
failed=0
missed=0

if ! iverilog -g2012 -o "$build/sim" $rtl $bench > "$build/build.log" 2>&1; then
  echo "FAIL build"
  grep -i error "$build/build.log" | head -5
  exit 1
fi

# ONE SIMULATION
play() {
  local name=$1 offset=$2
  local log=$build/$name.$offset.log
  if timeout 600 vvp -n "$build/sim" +case="$build/$name.cmd" +offset="$offset" > "$log" 2>&1 &&
     grep -q '^RESULT PASS' "$log"; then
    echo pass > "$build/$name.$offset.verdict"
  else
    echo fail > "$build/$name.$offset.verdict"
  fi
}

cases=$(grep -l '^init set' tests/cases/protocol/*.txt)
for case in $cases; do
  name=$(basename "$case" .txt)
  rm -f "$build/$name".*.verdict
  python3 tb/unit/shard_cases/translate.py "$case" "$build/$name.cmd" > "$build/$name.translate" 2>&1 || continue
  # A rushed acknowledgement is also held for 3000 cycles once, so a change that did not wait is seen.
  sweep=0
  grep -qE '^(align|follow)' "$build/$name.cmd" && sweep=$offsets
  grep -q '^rush' "$build/$name.cmd" && sweep="$offsets 3000"
  for offset in $sweep; do
    while [ "$(jobs -rp | wc -l)" -ge "${JOBS:-4}" ]; do sleep 0.2; done
    play "$name" "$offset" &
  done
done
wait

# VERDICTS
for case in $cases; do
  name=$(basename "$case" .txt)
  listed=0
  echo "$known" | grep -qx "$name" && listed=1
  if ! ls "$build/$name".*.verdict > /dev/null 2>&1; then
    result="FAIL $name (not translated: $(head -1 "$build/$name.translate"))"
    bad=1
  else
    runs=$(cat "$build/$name".*.verdict | wc -l)
    bad=$(grep -l fail "$build/$name".*.verdict | wc -l)
    if [ "$bad" -eq 0 ]; then
      result="PASS $name ($runs runs)"
    else
      first=$(grep -l fail "$build/$name".*.verdict | head -1)
      result="FAIL $name ($bad of $runs runs; $(grep -m1 FAIL "${first%.verdict}.log"))"
    fi
  fi
  if [ "$listed" = 1 ] && [ "$bad" -ne 0 ]; then
    missed=$((missed + 1))
    echo "KNOWN MISS ${result#FAIL }"
  elif [ "$listed" = 1 ]; then
    failed=$((failed + 1))
    echo "FAIL $name passes but is listed as a known miss"
  elif [ "$bad" -eq 0 ]; then
    passed=$((passed + 1))
    echo "$result"
  else
    failed=$((failed + 1))
    echo "$result"
  fi
done

echo "$passed passed, $failed failed, $missed known misses"
[ "$failed" -eq 0 ]
