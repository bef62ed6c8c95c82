#!/usr/bin/env bash
# Usage: run.sh            lint, primitive models and every test under Icarus and Verilator
#        run.sh planted [NAME]   each planted fault, or only NAME, against its test in a copy of the design
# A test named NAME@PS runs NAME with the transmit edge clock's STOP landing PS picoseconds late.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${LINK_SIM_DIR:-$root/build/link/sim}
mkdir -p "$out"

tests=${LINK_TESTS:-"startup basic crc header credit clockstop rst_rx rst_tx rst_core peer_restart force_retrain withdraw rx_stall bulk_rate reply_wait stream_gaps drift_fast drift_slow drift_sweep torn_timeout torn_restart torn_up"}

# LATE TRANSMIT STOP
# The route to the transmit ECLKSYNCB STOP is not timed by the placer. The restart tests run again with STOP late by
# 0.5, 1, 1.3, 2, 2.7 and 3 edge clock periods of 3333.3 ps. The whole periods are a few picoseconds more, so STOP
# lands just after the clock edge, as it does when on time, and not on it.
if [ -z "${LINK_TESTS:-}" ]; then
  for late in 1667 3336 4333 6669 9000 10002; do
    tests="$tests torn_timeout@$late torn_restart@$late torn_up@$late"
  done
fi
simulators=${LINK_SIMULATORS:-"icarus verilator"}

packages="$root/rtl/common/nd_pkg.sv $root/rtl/link/nd_link_pkg.sv"
modules="$root/rtl/common/nd_sync.sv
     $root/rtl/common/nd_reset_sync.sv $root/rtl/common/nd_pulse_sync.sv
     $root/rtl/link/nd_link_frame_fifo.sv $root/rtl/link/nd_link_rx.sv $root/rtl/link/nd_link_tx.sv
     $root/rtl/link/nd_link_ctrl.sv $root/rtl/link/nd_link_layer.sv $root/rtl/link/nd_link_phy.sv
     $root/rtl/link/nd_link_port.sv $root/rtl/link/nd_link_slice.sv $root/rtl/link/nd_link_start.sv"
rtl="$packages $modules"
tb="$here/tb_nd_link_port.sv $root/tb/models/nd_link_peer.sv $root/tb/prims/*.v"

passed=0
failed=0

if [ "${1:-}" = planted ]; then
  # FAULTS PLANTED IN COPIES
  # Each copy must fail its test under Icarus. A passing test on a faulty copy counts as failed.
  faults=(
    "stop_before_release%startup%nd_link_start.sv%stop          <= state == START_RESET || state == START_RELEASE || state == START_STOP;%stop          <= state == START_STOP;"
    "release_after_restart%startup%nd_link_start.sv%gearbox_reset <= state == START_RESET;%gearbox_reset <= state == START_RESET || state == START_CLOCK;"
    "domain_during_probe%startup%nd_link_start.sv%domain_reset  <= state != START_RUN;%domain_reset  <= state == START_RESET;"
    "no_restart%startup%nd_link_layer.sv%assign restart = train_request && !train_before;%assign restart = 1'b0;"
    "ready_reset_synchronous%rst_core%nd_link_ctrl.sv%  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rsp_ready <= 1'b0;%  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_ready <= 1'b0;"
    "receiver_writes_in_reset%rst_rx%nd_link_rx.sv%    fifo_write <= 1'b0;
    case (state)%    fifo_write <= hold;
    case (state)"
    "frame_start_in_reset%rst_tx%nd_link_tx.sv%placed_word <= (state == TX_TRAIN1) ? WORD_TRAIN1 : train2_word;%placed_word <= WORD_SOF;"
    "grant_in_last_up_cycle%withdraw%nd_link_ctrl.sv%assign accept_open = link_state == LINK_UP && !go_down && accept_idle%assign accept_open = link_state == LINK_UP && accept_idle"
    "receiver_status_kept_in_reset%rst_rx%nd_link_rx.sv%  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      aligned <= 1'b0;%  always_ff @(posedge clk) begin
    if (rst) begin
      aligned <= 1'b0;"
    "tail_ignores_receiver%rst_rx%nd_link_tx.sv%      if ((state == TX_TAIL || state == TX_UP) && !rx_up) begin%      if (1'b0) begin"
    "push_ahead_of_take%stream_gaps%nd_link_ctrl.sv%assign word_ready      = !chasing || push_word < {1'b0, accept_beat};%assign word_ready      = 1'b1;"
    "push_repeats_waiting_word%stream_gaps%nd_link_ctrl.sv%        tf_write <= !rst && word_read;%        tf_write <= !rst;"
    "bulk_without_lead%stream_gaps%nd_link_ctrl.sv%(accept_state == ACCEPT_RSP ? accept_beat != '0 : accept_beat >= 5'(BULK_LEAD));%accept_beat != '0;"
    "bulk_taken_early%reply_wait%nd_link_ctrl.sv%outstanding < 8'(REPLAY_SLOTS) && !replay_now && push_state == PUSH_IDLE && grant_space;%outstanding < 8'(REPLAY_SLOTS) && !replay_now;"
    "drain_sends_train2%torn_restart%nd_link_tx.sv%if (quiet) line_word <= WORD_IDLE;%if (quiet) line_word <= WORD_TRAIN2;"
    "drain_sends_train1%torn_timeout%nd_link_tx.sv%if (quiet) line_word <= WORD_IDLE;%if (quiet) line_word <= WORD_TRAIN1;"
    "drain_word_past_restart%torn_timeout%nd_link_layer.sv%assign tx_quiet = tx_rst && !tx_restarted;%logic tx_restarted_seen;
  always_ff @(posedge tx_clk) tx_restarted_seen <= tx_restarted;
  assign tx_quiet = tx_rst && !tx_restarted_seen;"
    "drain_until_release%torn_restart%nd_link_layer.sv%assign tx_quiet = tx_rst && !tx_restarted;%assign tx_quiet = tx_rst;"
  )
  for fault in "${faults[@]}"; do
    IFS='%' read -r -d '' name test file before after <<< "$fault"
    after=${after%$'\n'}
    if [ -n "${2:-}" ] && [ "$2" != "$name" ]; then continue; fi
    dir=$out/planted/$name
    rm -rf "$dir"; mkdir -p "$dir"
    copies=""
    for source in $modules; do
      cp "$source" "$dir/"
      copies="$copies $dir/$(basename "$source")"
    done
    if ! python3 - "$dir/$file" "$before" "$after" <<'PY'
import sys
path, before, after = sys.argv[1:4]
text = open(path).read()
if text.count(before) != 1:
    sys.exit(f"fault anchor not found exactly once in {path}: {before!r}")
open(path, 'w').write(text.replace(before, after))
PY
    then failed=$((failed + 1)); echo "FAIL  planted $name (anchor)"; continue; fi
    if ! iverilog -g2012 -o "$dir/icarus.vvp" -s tb_nd_link_port $packages $tb $copies > "$dir/build.log" 2>&1; then
      failed=$((failed + 1)); echo "FAIL  planted $name (build, see $dir/build.log)"; continue
    fi
    log=$dir/$test.log
    timeout 600 vvp -n "$dir/icarus.vvp" +TEST="$test" > "$log" 2>&1
    if grep -q "^PASS " "$log"; then
      failed=$((failed + 1)); echo "FAIL  planted $name not caught by $test (see $log)"
    elif grep -qE "^FAIL |^FATAL" "$log"; then
      passed=$((passed + 1)); echo "pass  planted $name caught by $test"
      grep -m 2 -E "ERROR|FATAL" "$log" | cut -c1-150
    else
      failed=$((failed + 1)); echo "FAIL  planted $name: no result from $test (see $log)"
    fi
  done
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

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

plusargs() {
  case $1 in
    *@*) echo "+TEST=${1%@*} +ECLKSYNCB_STOP_DELAY_PS=${1#*@}" ;;
    *)   echo "+TEST=$1" ;;
  esac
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
      run() { timeout 600 vvp -n "$out/icarus.vvp" $(plusargs "$1"); } ;;
    verilator)
      check verilator_prims sh -c "verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_prims \
                                       -Mdir '$out/verilator_prims' -o tb '$here/tb_prims.sv' $(echo $prims) &&
                                     timeout 600 '$out/verilator_prims/tb' | tee /dev/stderr | grep -q '^PASS prims'"
      if ! verilator --binary --timing -j "${JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style --top-module tb_nd_link_port \
           -Mdir "$out/verilator" -o tb $packages $tb $modules > "$out/verilator_build.log" 2>&1; then
        echo "FAIL  verilator build (see $out/verilator_build.log)"
        failed=$((failed + 1))
        continue
      fi
      run() { timeout 600 "$out/verilator/tb" $(plusargs "$1"); } ;;
    *)
      echo "FAIL  unknown simulator $simulator"
      failed=$((failed + 1))
      continue ;;
  esac
  # at most JOBS tests at a time, the machine is shared
  running=0
  for test in $tests; do
    run "$test" > "$out/${simulator}_$test.log" 2>&1 &
    running=$((running + 1))
    if [ "$running" -ge "${JOBS:-4}" ]; then wait -n; running=$((running - 1)); fi
  done
  wait
  for test in $tests; do
    record "$simulator $test" "$out/${simulator}_$test.log"
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
