#!/usr/bin/env bash
# Run every CI check side by side, keep going after a failure, and close with one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
out=build/check
rm -rf "$out"
mkdir -p "$out"

step() {
  local name=$1; shift
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    echo "pass $((SECONDS - start))" >"$out/$name.result"
  else
    echo "FAIL $((SECONDS - start))" >"$out/$name.result"
  fi
}

chain_synth() {
  make --no-print-directory synth && make --no-print-directory pack
}

names=(lint model-tests unit-common unit-regs unit-sdram unit-link unit-shard unit-shard-review unit-shard-cases unit-hub top-short pins constraints synth-pack planted-faults synchronizers)
step lint           scripts/lint.sh &
step model-tests    python3 -m pytest -q tests/model &
step unit-common    tb/unit/common/run.sh &
step unit-regs      tb/top/run.sh regs &
step unit-sdram     tb/unit/sdram/run.sh &
step unit-link      tb/unit/link/run.sh &
step unit-shard     tb/unit/shard/run.sh &
step unit-shard-review tb/unit/shard/review.sh &
step unit-shard-cases env OFFSETS="0 5 10 15" JOBS=2 tb/unit/shard_cases/run.sh &
# The hub's 26 planted faults each build a model, so they run eight at a time; the other steps are done by the
# time most of them start.
step unit-hub       env JOBS=8 tb/unit/hub/run.sh &
step top-short      tb/top/run.sh ci &
step pins           make --no-print-directory pins &
step constraints    make --no-print-directory constraints &
step synth-pack     chain_synth &
step planted-faults python3 scripts/mutants.py check --jobs 4 &
wait

# The synchronizer check reads the netlist of synth-pack, so it runs once that is done.
step synchronizers  make --no-print-directory synchronizers

passed=0
failed=0
for name in "${names[@]}"; do
  result=$(cat "$out/$name.result" 2>/dev/null || echo "FAIL 0")
  verdict=${result%% *}
  seconds=${result##* }
  printf '%-15s %s (%s s)\n' "$name" "$verdict" "$seconds"
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -25 "$out/$name.log" | sed 's/^/   | /'
  fi
done
echo "checks: $passed passed, $failed failed"
[ "$failed" = 0 ]
