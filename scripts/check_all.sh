#!/usr/bin/env bash
# Run every CI check in turn, keep going after a failure, and close with one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
mkdir -p build/check
passed=0
failed=0
failures=()

step() {
  local name=$1; shift
  local log=build/check/$name.log
  local start=$SECONDS
  echo "== $name"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/   | /'
  fi
}

step lint            scripts/lint.sh
step model-tests     python3 -m pytest -q tests/model
step unit-sdram      tb/unit/sdram/run.sh
step unit-link       tb/unit/link/run.sh
step unit-shard      tb/unit/shard/run.sh
step unit-hub        tb/unit/hub/run.sh
step top-short       tb/top/run.sh ci
step synth           make --no-print-directory synth
step pins            make --no-print-directory pins
step constraints     make --no-print-directory constraints
step pack            make --no-print-directory pack
step planted-bugs    python3 scripts/mutants.py check

echo
for f in "${failures[@]}"; do echo "failed: $f"; done
echo "checks: $passed passed, $failed failed"
[ "$failed" = 0 ]
