#!/usr/bin/env bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${LINK_SIM_DIR:-$root/build/link/sim}
mkdir -p "$out"

tests=${LINK_TESTS:-"basic crc header credit clockstop rst_rx rst_tx rst_core peer_restart force_retrain withdraw rx_stall bulk_rate drift_fast drift_slow drift_sweep"}
simulators=${LINK_SIMULATORS:-"icarus verilator"}

packages="$root/rtl/common/nd_pkg.sv $root/rtl/link/nd_link_pkg.sv"
modules="$root/rtl/common/nd_sync.sv
     $root/rtl/common/nd_reset_sync.sv $root/rtl/common/nd_pulse_sync.sv
     $root/rtl/link/nd_link_frame_fifo.sv $root/rtl/link/nd_link_rx.sv $root/rtl/link/nd_link_tx.sv
     $root/rtl/link/nd_link_ctrl.sv $root/rtl/link/nd_link_layer.sv $root/rtl/link/nd_link_phy.sv
     $root/rtl/link/nd_link_port.sv"
rtl="$packages $modules"
tb="$here/tb_nd_link_port.sv $root/tb/models/nd_link_peer.sv $root/tb/prims/*.v"

passed=0
failed=0

check() {
  local name=$1; shift
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (see $out/$name.log)"
  fi
}

# LINT
prims=$(ls "$root"/tb/prims/*.v)
check lint_verilator verilator --lint-only -Wall --timing "$here/lint.vlt" $prims $rtl --top-module nd_link_port
check lint_slang env TMPDIR=/tmp yosys -q -p "read_slang $(yosys-config --datdir)/ecp5/cells_bb.v $(echo $rtl) --top nd_link_port --empty-blackboxes"
check lint_icarus iverilog -g2012 -o "$out/lint.vvp" -s nd_link_port $prims $rtl

record() {
  local name=$1 log=$2
  if grep -q "^PASS " "$log"; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (see $log)"
    grep -E "ERROR|FAIL|rror" "$log" | head -5
  fi
}

for simulator in $simulators; do
  case $simulator in
    icarus)
      check icarus_prims sh -c "iverilog -g2012 -o '$out/icarus_prims.vvp' -s tb_prims '$here/tb_prims.sv' $(echo $prims) &&
                                  timeout 600 vvp -n '$out/icarus_prims.vvp' | tee /dev/stderr | grep -q '^PASS prims'"
      if ! iverilog -g2012 -o "$out/icarus.vvp" -s tb_nd_link_port $packages $tb $modules > "$out/icarus_build.log" 2>&1; then
        echo "FAIL  icarus build (see $out/icarus_build.log)"
        failed=$((failed + 1))
        continue
      fi
      run() { timeout 600 vvp -n "$out/icarus.vvp" "+TEST=$1"; } ;;
    verilator)
      check verilator_prims sh -c "verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_prims \
                                       -Mdir '$out/verilator_prims' -o tb '$here/tb_prims.sv' $(echo $prims) &&
                                     timeout 600 '$out/verilator_prims/tb' | tee /dev/stderr | grep -q '^PASS prims'"
      if ! verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style --top-module tb_nd_link_port \
           -Mdir "$out/verilator" -o tb $packages $tb $modules > "$out/verilator_build.log" 2>&1; then
        echo "FAIL  verilator build (see $out/verilator_build.log)"
        failed=$((failed + 1))
        continue
      fi
      run() { timeout 600 "$out/verilator/tb" "+TEST=$1"; } ;;
    *)
      echo "FAIL  unknown simulator $simulator"
      failed=$((failed + 1))
      continue ;;
  esac
  pids=()
  for test in $tests; do
    run "$test" > "$out/${simulator}_$test.log" 2>&1 &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do wait "$pid"; done
  for test in $tests; do
    record "$simulator $test" "$out/${simulator}_$test.log"
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
