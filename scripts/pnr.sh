#!/usr/bin/env bash
# Place and route the synthesized image on one seed, then pack the bitstream if timing closed.
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
seed=${1:?usage: pnr.sh SEED}
netlist=build/synth/nd_top.json
lpf=constraints/nd_top.lpf
out=build/pnr/seed$seed
# Sign-off runs constrain the four shards to their homes and leave the links and the hub free. REGIONS=all adds
# the link and hub regions, REGIONS=0 places without any, and REGIONS=link0,link1 keeps only the regions named.
# HOME_FILL sizes the shard and link homes.
regions=${REGIONS:-shards}
fill=${HOME_FILL:-0.85}
variant=""
[ "$regions" = shards ] || variant="${regions//,/-}-"
[ "$fill" = 0.85 ] || variant="${variant}fill${fill#0.}-"
[ "$regions" = 0 ] && variant="open-"
# ROUTER=router2 tries the second router, PLACER=heap the analytic placer
router=${ROUTER:-router1}
placer=${PLACER:-static}
route_variant=""
[ "$placer" = static ] || route_variant="$placer-"
[ "$router" = router1 ] || route_variant="$route_variant$router-"
out=build/pnr/${variant}${route_variant}seed$seed
mkdir -p "$out"

# Placement regions from the pin plan and the unit sizes, written once when seeds start together
floorplan=build/floorplan/${variant}regions.py
only="--only $regions"
[ "$regions" = 0 ] && only="--only all"
mkdir -p build/floorplan
flock build/floorplan/lock scripts/stage.py "build/floorplan/${variant}stamp" "$floorplan" "$netlist" "$lpf" \
    scripts/floorplan.py scripts/resources.py -- \
  "python3 scripts/floorplan.py $netlist $floorplan --lpf $lpf --home-fill $fill $only --table build/floorplan/${variant}regions.md" || exit 1

place_script="--pre-place $floorplan"
[ "$regions" = 0 ] && place_script=""
# nextpnr can log an error, such as a failed post-placement validity check, and still exit 0. Such a run is
# recorded with exit 3 and packs no bitstream.
# A seed still routing after PNR_LIMIT seconds (4 hours unless set) is stopped and reported as not routed, so
# make seeds ends on its own. Such a run leaves no stamp and starts again the next time.
limit=${PNR_LIMIT:-14400}
scripts/stage.py "$out/stamp" "$out/result" "$netlist" "$lpf" "$floorplan" scripts/pnr.sh flow/dump_placement.py \
    flow/capture_pins.py flow/receive_fifo_sites.py flow/tx_stop_sites.py -- \
  "ND_LPF=$lpf ND_PLACEMENT=$out/placement.txt timeout $limit nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $netlist --lpf $lpf \
     --placer $placer --router $router --seed $seed --report $out/report.json --detailed-timing-report \
     --pre-pack flow/capture_pins.py --pre-pack flow/receive_fifo_sites.py --pre-pack flow/tx_stop_sites.py $place_script --pre-route flow/dump_placement.py --textcfg $out/nd_top.config --log $out/nextpnr.log \
     > $out/stdout.txt 2>&1; code=\$?; [ \$code = 0 ] && grep -q '^ERROR' $out/nextpnr.log && code=3; \
     echo \$code > $out/result; [ \$code != 124 ]"
status=$(cat "$out/result")
outlines="--regions $floorplan"
[ "$regions" = 0 ] && outlines=""
[ -f "$out/placement.txt" ] &&
  python3 scripts/placement_png.py "$out/placement.txt" "$out/placement.png" $outlines > "$out/placement_units.txt"

if [ "$status" = 0 ] && [ -f "$out/nd_top.config" ]; then
  ecppack --compress "$out/nd_top.config" --bit "$out/nd_top.bit" > "$out/ecppack.log" 2>&1 \
    && echo "bitstream: packed" > "$out/bitstream.txt" || echo "bitstream: FAILED" > "$out/bitstream.txt"
else
  echo "bitstream: not packed, nextpnr exit $status" > "$out/bitstream.txt"
fi
echo "seed $seed: nextpnr exit $status, $(cat "$out/bitstream.txt")"
exit "$status"
