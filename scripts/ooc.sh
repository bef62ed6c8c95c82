#!/usr/bin/env bash
# Time one unit alone, out of context, about a third faster than its clocks, on the seeds given.
# Usage: scripts/ooc.sh shard|hub|link|sdram|regs [seed ...]
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
unit=${1:?usage: ooc.sh shard|hub|link|sdram|regs [seed ...]}
shift
seeds=${*:-1}
out=build/ooc/$unit
mkdir -p "$out"
files=$(grep -v '^\s*#' rtl/files.f | grep -v '^\s*$' | tr '\n' ' ')

# Targets: core logic at 125 MHz, the link's 150 MHz line clocks at 200 MHz, management at 33.33 MHz
# The shard is mapped to LUTs by ABC's LUT script in place of abc9, as in the image (flow/synth.ys).
synth="synth_ecp5 -nowidelut -top"
case "$unit" in
  shard) top=nd_shard;      clocks='ctx.addClock("clk", 125)'
    luts="check -latchonly -assert; techmap -map +/lattice/latches_map.v; abc -lut 4; clean"
    synth="synth_ecp5 -nowidelut -run begin:map_luts -top nd_shard; $luts; synth_ecp5 -nowidelut -run map_cells: -top" ;;
  hub)   top=nd_hub;        clocks='ctx.addClock("clk", 125)' ;;
  link)  top=nd_link_layer; clocks='ctx.addClock("rx_clk", 200)
ctx.addClock("tx_clk", 200)
ctx.addClock("clk_core", 125)' ;;
  regs)  top=nd_regs;       clocks='ctx.addClock("clk_mgmt", 33.33)
ctx.addClock("clk_core", 125)' ;;
  sdram)
    # The channel's pin registers need pin-constrained I/O, so one channel (SDRAM_CHANNEL, 0 by default) keeps
    # its pins from the image's LPF and the core-side ports go on free pins. Core logic at 125 MHz, the 125 MHz
    # SDRAM clocks at 165 MHz. Each read capture flop is fixed to the free flop nearest its pad.
    top=nd_sdram_channel
    channel=${SDRAM_CHANNEL:-0}
    sed -n "s/\"sd${channel}_/\"sd_/p" constraints/nd_top.lpf > "$out/channel.lpf"
    cat > "$out/prepack.py" <<EOF
ctx.addClock("clk_core", 125)
ctx.addClock("clk_sdram", 165)
ctx.addClock("clk_capture", 165)
EOF
    yosys -q -l "$out/yosys.log" -p "read_slang flow/ecp5_blackboxes.sv $files --top $top; synth_ecp5 -nowidelut -top $top; tee -o $out/stat.txt stat; write_json $out/$top.json" || exit 1
    for seed in $seeds; do
      ND_LPF="$out/channel.lpf" ND_CAPTURE_FLOPS=40 \
        nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static --seed "$seed" --json "$out/$top.json" \
        --lpf "$out/channel.lpf" --lpf-allow-unconstrained --pre-pack "$out/prepack.py" \
        --pre-pack flow/capture_pins.py \
        --report "$out/report_$seed.json" --detailed-timing-report --log "$out/nextpnr_$seed.log" > /dev/null 2>&1 &
    done
    wait
    status=0
    grep -E "^\s+[0-9]+\s+(LUT4|CCU2C|TRELLIS_FF|TRELLIS_IO|ODDRX1F)$" "$out/stat.txt"
    for seed in $seeds; do
      results=$(grep -E "Max frequency for clock" "$out/nextpnr_$seed.log" | tail -2)
      [ -n "$results" ] || { echo "seed $seed: no routed timing"; status=1; continue; }
      echo "$results" | sed "s/^/seed $seed: /"
      echo "$results" | grep -q FAIL && status=1
      # routed delay from each data pad's input buffer to its capture flop, and from there to clk_sdram
      python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
pads = [e["delay"][1] for n in report["detailed_net_timings"] if n["net"].startswith("phy.dq_in[")
        for e in n["endpoints"] if "captured" in e["cell"]]
moves = [e["delay"][1] for n in report["detailed_net_timings"] if n["net"].startswith("phy.captured[")
         for e in n["endpoints"] if "read_word" in e["cell"]]
print("seed %s: channel %s, pad to capture flop routing %.3f to %.3f ns (%d pads), capture to read_word routing %.3f ns at most"
      % (sys.argv[2], sys.argv[3], min(pads), max(pads), len(pads), max(moves)))
sys.exit(len(pads) != 40)' "$out/report_$seed.json" "$seed" "$channel" || status=1
    done
    exit $status ;;
  *) echo "ooc.sh: unknown unit $unit"; exit 1 ;;
esac
echo "$clocks" > "$out/clocks.py"

yosys -q -l "$out/yosys.log" -p "read_slang flow/ecp5_blackboxes.sv $files --top $top; $synth $top; tee -o $out/stat.txt stat; write_json $out/$top.json" || exit 1

for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed "$seed" \
    --json "$out/$top.json" --pre-pack "$out/clocks.py" --report "$out/report_$seed.json" \
    --log "$out/nextpnr_$seed.log" > /dev/null 2>&1 &
done
wait

status=0
grep -E "^\s+[0-9]+\s+(LUT4|CCU2C|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4)$" "$out/stat.txt" | tail -5
for seed in $seeds; do
  log=$out/nextpnr_$seed.log
  [ -f "$log" ] || { echo "seed $seed: no log"; status=1; continue; }
  # The last block of frequency lines is the routed result
  results=$(grep -E "Max frequency for clock" "$log" | tail -"$(grep -c addClock "$out/clocks.py")")
  [ -n "$results" ] || { echo "seed $seed: no routed timing"; status=1; continue; }
  echo "$results" | sed "s/^/seed $seed: /"
  echo "$results" | grep -q FAIL && status=1
done
exit $status
