#!/usr/bin/env bash
# Lint the synthesizable RTL with slang, Verilator and Icarus; any error or Verilator warning fails.
set -euo pipefail
cd "$(dirname "$0")/.."
build=${BUILD:-build}/lint
mkdir -p "$build"
files="flow/ecp5_blackboxes.sv $(grep -v '^\s*#' rtl/files.f | grep -v '^\s*$' | tr '\n' ' ')"
missing=0
for f in $files; do
  [ -f "$f" ] || { echo "lint: missing RTL file $f"; missing=1; }
done
for f in rtl/*/*.sv; do
  grep -qx "$f" rtl/files.f || { echo "lint: $f is not listed in rtl/files.f"; missing=1; }
done
[ "$missing" = 0 ] || exit 1

status=0

echo "== slang"
if ! TMPDIR=/tmp yosys -q -l "$build/slang.log" -p "read_slang $files --top nd_top; hierarchy -top nd_top" >/dev/null 2>&1; then
  grep -iE "error|warning" "$build/slang.log" | head -40
  status=1
fi

echo "== verilator"
if ! verilator --lint-only -Wall -Wno-fatal --top-module nd_top scripts/verilator_waivers.vlt $files \
    >"$build/verilator.log" 2>&1; then
  status=1
fi
if grep -qE "^%(Warning|Error)" "$build/verilator.log"; then
  grep -E "^%(Warning|Error)" "$build/verilator.log" | head -40
  status=1
fi

echo "== icarus"
if ! iverilog -g2012 -o "$build/icarus.vvp" -s nd_top $files >"$build/icarus.log" 2>&1; then
  head -40 "$build/icarus.log"
  status=1
fi
# Icarus notes that a constant part-select widens an always_* sensitivity list; that is harmless and filtered.
grep -v "constant selects in always_\* processes are not fully supported" "$build/icarus.log" > "$build/icarus.filtered" || true
if grep -qiE "warning|error|sorry" "$build/icarus.filtered"; then
  grep -iE "warning|error|sorry" "$build/icarus.filtered" | head -40
  status=1
fi

[ "$status" = 0 ] && echo "lint: clean (slang, verilator, icarus)" || echo "lint: FAILED"
exit "$status"
