#!/usr/bin/env bash
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${LINK_OOC_DIR:-$root/build/link/ooc}
seeds=${*:-1}
mkdir -p "$out"
export TMPDIR=/tmp

rtl="$root/rtl/common/nd_pkg.sv $root/rtl/link/nd_link_pkg.sv $root/rtl/common/nd_sync.sv
     $root/rtl/common/nd_reset_sync.sv $root/rtl/common/nd_pulse_sync.sv
     $root/rtl/link/nd_link_frame_fifo.sv $root/rtl/link/nd_link_rx.sv $root/rtl/link/nd_link_tx.sv
     $root/rtl/link/nd_link_ctrl.sv $root/rtl/link/nd_link_layer.sv"

yosys -q -l "$out/synth.log" -p "read_slang $(echo $rtl) --top nd_link_layer;
  synth_ecp5 -top nd_link_layer -json $out/layer.json; tee -o $out/stat.txt stat"

# Targets a third above the clocks: 150 MHz line clocks at 200 MHz, the core at 125 MHz.
cat > "$out/clocks.py" <<'PY'
ctx.addClock("rx_clk", 200)
ctx.addClock("tx_clk", 200)
ctx.addClock("clk_core", 125)
PY

for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed "$seed" \
    --json "$out/layer.json" --pre-pack "$out/clocks.py" --report "$out/report_$seed.json" \
    > "$out/pnr_$seed.log" 2>&1 &
done
wait

for seed in $seeds; do
  echo "seed $seed"
  grep -E "Total LUT4s|logic LUTs|carry LUTs|RAM LUTs|TRELLIS_FF:|DP16KD:" "$out/pnr_$seed.log"
  # the last report of each clock is the routed one
  grep -E "Max frequency for clock" "$out/pnr_$seed.log" | tail -3
done
