#!/usr/bin/env bash
# Synthesize the hub alone and place and route it out of context at 125 MHz.
set -euo pipefail
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
out=build/hub/ooc
mkdir -p "$out"
files="rtl/common/nd_pkg.sv rtl/hub/nd_hub_ram.sv rtl/hub/nd_hub_port_in.sv rtl/hub/nd_hub_order.sv
       rtl/hub/nd_hub_reply.sv rtl/hub/nd_hub_fill.sv rtl/hub/nd_hub_flush.sv rtl/hub/nd_hub.sv"

yosys -q -l "$out/yosys.log" -p "read_slang $(echo $files) --top nd_hub; synth_ecp5 -nowidelut -top nd_hub; stat; write_json $out/nd_hub.json"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 125 --timing-allow-fail \
  --json "$out/nd_hub.json" --report "$out/report.json" --log "$out/nextpnr.log" > "$out/stdout.txt" 2>&1

grep -A40 "Printing statistics" "$out/yosys.log" | grep -E "LUT4|TRELLIS_FF|DP16KD|DPR16X4|CCU2C|Number of cells" || true
grep -E "Max frequency|Info: Device utilisation" -A0 "$out/nextpnr.log" | tail -3
