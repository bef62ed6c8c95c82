#!/usr/bin/env bash
# Smoke test of the synthesized netlist, or of the RTL, with its record checked against the reference model.
# Usage: scripts/smoke.sh [netlist [JSON] | rtl]. JSON defaults to build/synth/nd_top.json, JOBS to 4.
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD
export TMPDIR=/tmp
target=${1:-netlist}
bench="tb/models/nd_link_peer.sv tb/models/nd_sdram_model.sv tb/top/nd_tb_pkg.sv tb/top/nd_soc_model.sv
       tb/top/nd_smoke_tb.sv"

# SOURCES
case "$target" in
  rtl)
    out=$root/build/smoke/rtl
    mkdir -p "$out"
    sources="tb/prims/*.v $(grep -v '^\s*#' rtl/files.f | grep -v '^\s*$')"
    ;;
  netlist)
    json=${2:-build/synth/nd_top.json}
    out=$root/build/smoke/$(basename "$json" .json)
    mkdir -p "$out"
    if [ ! -f "$json" ]; then
      echo "smoke: $json does not exist (make synth writes it)"
      echo "smoke: FAIL"
      exit 1
    fi
    # Parameters are written as plain integers, as the RTL passes them, because the PLL model subtracts phases
    # and a sized unsigned 32'd7 turns a negative phase into a huge delay.
    start=$SECONDS
    if ! TMPDIR=/tmp yosys -q -p "read_json $json; write_verilog -noattr -decimal $out/nd_top.v" > "$out/netlist.log" 2>&1; then
      tail -5 "$out/netlist.log"
      echo "smoke: FAIL, netlist not written"
      exit 1
    fi
    echo "netlist $out/nd_top.v written in $((SECONDS - start)) s"

    # The Yosys cells are read as a library, so the testbench's own DP16KD (an empty black box there) and
    # TRELLIS_IO (whose test of T against z Verilator rejects) take their place. BB is taken from the Yosys cells,
    # not from tb/prims, and Yosys maps it to TRELLIS_IO.
    cells=$(yosys-config --datdir)/ecp5
    if [ ! -f "$cells/cells_sim.v" ]; then
      echo "smoke: FAIL, $cells/cells_sim.v not found"
      exit 1
    fi
    prims=$(ls tb/prims/*.v | grep -v '/BB\.v$')
    sources="-I$cells -v $cells/cells_sim.v tb/top/DP16KD.v tb/top/TRELLIS_IO.v $prims $out/nd_top.v"
    ;;
  *)
    echo "usage: scripts/smoke.sh [netlist [JSON] | rtl]"
    exit 1
    ;;
esac

# BUILD
start=$SECONDS
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
      --output-split-cfuncs 1000 --top-module nd_smoke_tb -Mdir "$out/obj" -j "${JOBS:-4}" -O2 -Itb/top \
      $sources $bench > "$out/build.log" 2>&1; then
  grep -E "^%Error" "$out/build.log" | head -20
  echo "smoke: FAIL, build failed, see $out/build.log"
  exit 1
fi
echo "built in $((SECONDS - start)) s"

# RUN AND CHECK
start=$SECONDS
( cd "$out" && rm -f record_raw.txt record.txt && timeout "${SMOKE_TIMEOUT:-7200}" ./obj/Vnd_smoke_tb +seed="${SEED:-1}" \
    +record=record_raw.txt +limit_us=3000 > sim.log 2>&1 )
sim_status=$?
grep -E "^RESULT|^tb:|TB FAIL" "$out/sim.log" | sed 's/^/   /'
echo "simulated in $((SECONDS - start)) s"
ok=1
if [ "$sim_status" != 0 ]; then echo "   simulation exit $sim_status"; ok=0; fi
grep -q "^tb: 0 failures" "$out/sim.log" || { echo "   testbench reported failures"; ok=0; }
if [ -s "$out/record_raw.txt" ]; then
  sort -s -n -k1,1 "$out/record_raw.txt" > "$out/record.txt"
  if PYTHONPATH="$root/model" python3 -m nd_model.check "$out/record.txt" > "$out/check.log" 2>&1; then
    echo "   model check: pass"
  else
    echo "   model check: FAIL"
    tail -15 "$out/check.log" | sed 's/^/   | /'
    ok=0
  fi
else
  echo "   no record written"
  ok=0
fi
if [ "$ok" = 1 ]; then echo "smoke: pass ($target)"; else echo "smoke: FAIL ($target)"; fi
[ "$ok" = 1 ]
