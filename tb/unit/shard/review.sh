#!/usr/bin/env bash
# Directed shard tests of the pipeline review cases in Icarus and Verilator.
# Usage: review.sh               every test in both simulators
#        review.sh TEST...       the named tests only
#        review.sh planted       each test against a copy of the RTL with a fault it must catch
set -u

repo=$(cd "$(dirname "$0")/../../.." && pwd)
build=$repo/build/shard_review
mkdir -p "$build"
cd "$repo"

rtl="rtl/common/nd_pkg.sv rtl/common/nd_queue.sv rtl/common/nd_skid.sv rtl/shard/nd_shard_ram.sv
     rtl/shard/nd_shard_directory.sv rtl/shard/nd_shard_delta.sv rtl/shard/nd_shard_access.sv
     rtl/shard/nd_shard_buffer.sv rtl/shard/nd_shard_wait.sv rtl/shard/nd_shard_epoch.sv rtl/shard/nd_shard.sv"
bench=tb/unit/shard/tb_shard_review.sv
jobs=${JOBS:-4}
[ "$jobs" -gt 4 ] && jobs=4

tests="review3_rebuild_torn review3_rebuild_range review3_rebuild_epoch review3_cancel_frees review3_merge_lookup
       review3_snapshot_insert review3_reset_in_flight review3_ecc_in_flight review3_merge_after_decrement"

passed=0
failed=0

result() {
  if [ "$2" = pass ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    echo "FAIL $1"
  fi
}

# A run leaves pass or fail in NAME.result. It passes only on a clean exit with the pass line.
run_one() {
  local name=$1; shift
  if timeout 3600 "$@" > "$build/$name.log" 2>&1 && grep -q '^RESULT PASS' "$build/$name.log"; then
    echo pass > "$build/$name.result"
  else
    echo fail > "$build/$name.result"
  fi
}

# Run the queued commands, at most $jobs at once.
run_all() {
  local running=0
  while read -r name command; do
    run_one "$name" $command &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
  wait
}

# PLANTED FAULTS
# A copy of the RTL takes one fault, builds in Icarus and runs only the test that must catch it.
fault_into() {
  local test=$1 file=$2 from=$3 to=$4
  local dir=$build/planted_$test
  [ -f "$dir/verdict" ] && return
  sed -i "\\|planted_$test/|d" "$build/planted.queue"
  if ! python3 - "$dir/$file" "$from" "$to" <<'EOF'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
EOF
  then
    echo "fault text not found once" > "$dir/verdict"
  elif ! iverilog -g2012 -o "$dir/sim" ${rtl//rtl\//$dir/rtl/} $bench > "$dir/build.log" 2>&1; then
    echo "does not build" > "$dir/verdict"
  else
    echo "planted_$test/run vvp -n $dir/sim +test=$test" >> "$build/planted.queue"
  fi
}

plant() {
  local dir=$build/planted_$1
  rm -rf "$dir"
  mkdir -p "$dir/rtl/shard" "$dir/rtl/common"
  cp rtl/shard/*.sv "$dir/rtl/shard/"
  cp rtl/common/*.sv "$dir/rtl/common/"
  fault_into "$@"
}

if [ "${1:-}" = planted ]; then
  : > "$build/planted.queue"
  plant review3_rebuild_range rtl/shard/nd_shard.sv \
    "(delta_hit && (delta_pending == 13'sd4095 ||
                                         14'(delta_pending) + 14'(delta_in_flight) >= 14'sd4095))" \
    "(delta_hit && (delta_pending == 13'sd4095))"
  plant review3_rebuild_epoch rtl/shard/nd_shard.sv \
    "          infl_pend_valid[bg_infl]   <= 1'b0;
          infl_counted[bg_infl]      <= infl_counted[bg_infl] || infl_pend_counted[bg_infl];
          infl_pend_counted[bg_infl] <= 1'b0;" ""
  # The request sequencer, the snapshot and the merge commit each free a word whose parts are both 0, so the
  # fault goes where all three write the table.
  plant review3_cancel_frees rtl/shard/nd_shard_delta.sv \
    "write_entry_q <= {write_valid, write_key[17:9]" "write_entry_q <= {1'b1, write_key[17:9]"
  plant review3_merge_lookup rtl/shard/nd_shard.sv \
    "(op_kind == SREQ_LOOKUP && bg_shareable)" "(op_kind == SREQ_LOOKUP)"
  fault_into review3_merge_lookup rtl/shard/nd_shard.sv \
    "(req_kind == SREQ_LOOKUP && bg_shareable)" "(req_kind == SREQ_LOOKUP)"
  plant review3_snapshot_insert rtl/shard/nd_shard.sv \
    "(op_kind == SREQ_LOOKUP && bg_shareable)" "(bg_shareable)"
  fault_into review3_snapshot_insert rtl/shard/nd_shard.sv \
    "(req_kind == SREQ_LOOKUP && bg_shareable)" "(bg_shareable)"
  plant review3_reset_in_flight rtl/shard/nd_shard_access.sv \
    "        issued    <= '0;" \
    "        for (int i = 0; i < 4; i++) if (issued[i] && entry_write[i]) confirmed[i] <= 1'b1;
        issued    <= '0;"
  plant review3_ecc_in_flight rtl/shard/nd_shard.sv \
    "if (bg_acc_finish && bg_finish_bad) bg_read_bad <= 1'b1;" "if (1'b0) bg_read_bad <= 1'b1;"
  plant review3_merge_after_decrement rtl/shard/nd_shard.sv \
    "(op_kind == SREQ_LOOKUP && bg_shareable)" \
    "((op_kind == SREQ_LOOKUP && bg_shareable) || op_kind == SREQ_DECREMENT)"
  fault_into review3_merge_after_decrement rtl/shard/nd_shard.sv \
    "(req_kind == SREQ_LOOKUP && bg_shareable)" \
    "((req_kind == SREQ_LOOKUP && bg_shareable) || req_kind == SREQ_DECREMENT)"
  run_all < "$build/planted.queue"

  for test in review3_rebuild_range review3_rebuild_epoch review3_cancel_frees review3_merge_lookup \
              review3_snapshot_insert review3_reset_in_flight review3_ecc_in_flight review3_merge_after_decrement; do
    dir=$build/planted_$test
    if [ -f "$dir/verdict" ]; then
      result "planted $test ($(cat "$dir/verdict"))" fail
    elif grep -q '^RESULT FAIL' "$dir/run.log" 2>/dev/null; then
      result "planted $test caught: $(grep -m1 ' FAIL ' "$dir/run.log" | sed 's/^[0-9]* FAIL //')" pass
    elif grep -qE '^FATAL: .*/rtl/shard/nd_shard[a-z_]*\.sv:[0-9]+: ' "$dir/run.log" 2>/dev/null; then
      result "planted $test caught by the RTL check: $(grep -m1 '^FATAL: ' "$dir/run.log" | sed 's/.*: //')" pass
    else
      result "planted $test not caught" fail
    fi
  done
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

[ $# -gt 0 ] && tests="$*"

# BUILD
if ! iverilog -g2012 -o "$build/tb_icarus" $rtl $bench > "$build/icarus_build.log" 2>&1; then
  result "icarus build" fail
fi
if ! verilator --binary --timing -O2 -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
     --top-module tb_shard_review -Mdir "$build/obj" -o tb_verilator $rtl $bench \
     > "$build/verilator_build.log" 2>&1; then
  result "verilator build" fail
fi

# TESTS
rm -f "$build"/*.result
for test in $tests; do
  echo "icarus_$test vvp -n $build/tb_icarus +test=$test"
  echo "verilator_$test $build/obj/tb_verilator +test=$test"
done | run_all

# A test listed below fails on the RTL for the reason given. It is reported as a known miss and must still fail:
# once it passes, the run fails until it leaves the list.
known_misses=""
missed=0
for test in $tests; do
  for simulator in icarus verilator; do
    name=${simulator}_$test
    verdict=$(cat "$build/$name.result" 2>/dev/null || echo fail)
    if [[ " $known_misses " == *" $test "* ]]; then
      if [ "$verdict" = pass ]; then
        result "$name passes but is listed as a known miss" fail
      else
        missed=$((missed + 1))
        echo "KNOWN MISS $name"
      fi
      continue
    fi
    result "$name" "$verdict"
    [ "$verdict" = pass ] || grep -E ' FAIL |RESULT' "$build/$name.log" | head -4
  done
done

echo "$passed passed, $failed failed, $missed known misses"
[ "$failed" -eq 0 ]
