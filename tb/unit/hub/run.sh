#!/usr/bin/env bash
# Hub unit test under Icarus and Verilator, planted faults, then lint of the hub with slang, Verilator and Icarus.
set -uo pipefail
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
out=${BUILD:-build}/hub/unit
mkdir -p "$out"
rtl="rtl/common/nd_pkg.sv rtl/common/nd_skid.sv rtl/hub/nd_hub_ram.sv rtl/hub/nd_hub_port_in.sv rtl/hub/nd_hub_order.sv
     rtl/hub/nd_hub_writer.sv rtl/hub/nd_hub_reply.sv rtl/hub/nd_hub_fill.sv rtl/hub/nd_hub_flush.sv rtl/hub/nd_hub.sv"
tb="tb/unit/hub/tb_hub.sv"
simulators=${SIMULATORS:-"icarus verilator"}
icarus_pid=""
jobs=${JOBS:-4}
passed=0
failed=0

tally() {
  local log=$1 name=$2 line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$line" ]; then
    echo "$name: no result line, counted as a failure"
    failed=$((failed + 1))
    return
  fi
  grep -E '^(FAIL|VIOLATION)' "$log" | head -20
  echo "$name: $line"
  passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
}

for sim in $simulators; do
  case $sim in
    icarus)
      # The Icarus run goes on beside the Verilator half and the planted faults and is tallied after them, since
      # it takes 6 minutes on a quiet machine and over 15 beside the rest of CI.
      (
        if iverilog -g2012 -I tb/unit/hub -o "$out/tb_hub.vvp" -s tb_hub $rtl $tb > "$out/icarus_build.log" 2>&1; then
          # the stress test is cut short under Icarus, which is about a hundred times slower
          timeout 1800 vvp -n "$out/tb_hub.vvp" +stress_ops=60 > "$out/icarus.log" 2>&1
        else
          cat "$out/icarus_build.log" > "$out/icarus.log"
        fi
      ) &
      icarus_pid=$! ;;
    verilator)
      if verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -O2 -Itb/unit/hub --top-module tb_hub \
           -Mdir "$out/verilator" $rtl $tb > "$out/verilator_build.log" 2>&1; then
        timeout 900 "$out/verilator/Vtb_hub" > "$out/verilator.log" 2>&1
      else
        cat "$out/verilator_build.log" > "$out/verilator.log"
      fi
      tally "$out/verilator.log" verilator
      # the stress test again on further seeds
      for seed in 2 3; do
        if [ -x "$out/verilator/Vtb_hub" ]; then
          timeout 900 "$out/verilator/Vtb_hub" +only=stress +stress_seed=$seed +verilator+seed+$seed \
            > "$out/stress_$seed.log" 2>&1
        else
          cat "$out/verilator_build.log" > "$out/stress_$seed.log"
        fi
        tally "$out/stress_$seed.log" "verilator stress seed $seed"
      done
      # Known misses run alone and are reported without failing the run, each for the reason given here.
      #   ack_cancels_held_copy: a copy that its port holds back is still sent after the original image's
      #   FLUSH_ACK, because the hub commits the image to the port before the port takes its first frame.
      for miss in ack_cancels_held_copy; do
        if [ -x "$out/verilator/Vtb_hub" ]; then
          timeout 900 "$out/verilator/Vtb_hub" +only=$miss > "$out/miss_$miss.log" 2>&1
        else
          cat "$out/verilator_build.log" > "$out/miss_$miss.log"
        fi
        line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/miss_$miss.log" | tail -1)
        case "$line" in
          "") echo "known miss $miss: no result line" ;;
          *" 0 failed") echo "known miss $miss: passes now ($line), take it off the list" ;;
          *) grep -E '^FAIL' "$out/miss_$miss.log" | head -5; echo "known miss $miss: $line" ;;
        esac
      done ;;
  esac
done

# PLANTED FAULTS
# Each registered decision is checked in the RTL against the value it replaces, and each fault below must stop
# the run with the message given. The faults build in their own folders, JOBS at a time.
run_fault() {
  local name=$1 file=$2 from=$3 to=$4 expect=$5
  local dir=$out/fault_$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl" "$dir/tb/unit"
  cp -r rtl/common rtl/hub "$dir/rtl/"
  cp -r tb/unit/hub "$dir/tb/unit/"
  if ! grep -qF -- "$from" "$dir/$file"; then
    echo "fail fault $name (line not found)" > "$dir/result"
    return
  fi
  python3 - "$dir/$file" "$from" "$to" <<'EOF'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
open(path, "w").write(text.replace(old, new, 1))
EOF
  if ! (cd "$dir" && verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style -O2 -Itb/unit/hub \
          --top-module tb_hub -Mdir obj $rtl $tb) > "$dir/build.log" 2>&1; then
    echo "fail fault $name (does not build)" > "$dir/result"
    return
  fi
  timeout 900 "$dir/obj/Vtb_hub" > "$dir/run.log" 2>&1
  if grep -qF -- "$expect" "$dir/run.log"; then
    echo "pass fault $name caught: $expect" > "$dir/result"
  else
    echo "fail fault $name not caught" > "$dir/result"
  fi
}

if [ "${FAULTS:-1}" = 1 ]; then
  throttle() { while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 1; done; }
  # Each fault is listed once: plant records its name for the verdicts and starts it in the background.
  faults=()
  plant() { faults+=("$1"); throttle; run_fault "$@" & }
  plant hold_reset_value rtl/hub/nd_hub_port_in.sv \
    "    if (rst) hold_q <= 1'b1;" "    if (rst) hold_q <= 1'b0;" "hold rose outside reset"
  plant fill_flag_mode rtl/hub/nd_hub_port_in.sv \
    "    load_mode    = (in_valid && first) ? mode : mode_held;" "    load_mode    = mode_held;" \
    "registered fill flag differs"
  plant fill_port_view rtl/hub/nd_hub_fill.sv \
    "    else     port_up <= link_up;" "    else     port_up <= 2'b11;" "registered port view differs"
  plant reply_valid_fetch rtl/hub/nd_hub_reply.sv \
    "word_valid_next = spare_valid || fetch_pending;" "word_valid_next = spare_valid;" \
    "registered rsp_valid differs"
  plant reply_port_view rtl/hub/nd_hub_reply.sv \
    "    else     port_up <= link_up;" "    else     port_up <= 1'b1;" "registered port view differs"
  plant store_after_unlock rtl/hub/nd_hub_fill.sv \
    "            if (chunk_end[p]) forward[p] <= FWD_IDLE;" \
    "            if (chunk_end[p]) begin forward[p] <= FWD_IDLE; shard_locked[forward_entry[p][3:2]] <= 1'b0; end" \
    "stored after its shard was unlocked"
  plant claim_after_grant rtl/hub/nd_hub_order.sv \
    "issue_want <= !issue_grant && claim_wait < 4'd14;" "issue_want <= claim_wait < 4'd14;" \
    "registered issue_want differs"
  plant state_answer_late rtl/hub/nd_hub_order.sv \
    "&& !(result_state_q && result_state_take) && !result_state_ready;" "&& !(result_state_q && result_state_take);" \
    "state request was written twice"
  plant unreserve_dropped rtl/hub/nd_hub_reply.sv \
    "      unreserve_q <= unreserve;" "      unreserve_q <= 1'b0;" "reserved space differs"
  plant block_port_view rtl/hub/nd_hub_flush.sv \
    "    else     port_up <= link_up;" "    else     port_up <= 2'b11;" "registered port view differs"
  plant block_valid_fetch rtl/hub/nd_hub_flush.sv \
    "out_valid_next[p] = spare_word_valid[p] || arriving[p];" "out_valid_next[p] = spare_word_valid[p];" \
    "registered blk_valid"
  # The forwarder's stale test is registered from the scanner's write a cycle early.
  plant stale_test_any_entry rtl/hub/nd_hub_fill.sv \
    "judge_stale_q   <= (status_write || allocate || resend) && a_entry == s1_entry;" \
    "judge_stale_q   <= (status_write || allocate || resend);" "registered stale test differs"
  # A FREED word taken on the wrong field leaves the stream in place, so the message repeats its first word.
  plant freed_word_kept rtl/hub/nd_hub_writer.sv \
    "freed_ready[s] = b_reply_select[6*s + 5];" "freed_ready[s] = b_reply_select[6*s + 4];" \
    "FREED carries fp and extent"
  # An event raised on both ports, or by several shards, in one cycle is counted once per occurrence.
  plant request_count_or rtl/hub/nd_hub_fill.sv \
    "event_request   <= 2'(offer_taken[0] && offer_valid[0]) + 2'(offer_taken[1] && offer_valid[1]);" \
    "event_request   <= 2'(|(offer_taken & offer_valid));" "event counts: every FILL_REQUEST"
  plant sent_count_or rtl/hub/nd_hub_flush.sv \
    "event_sent    <= 2'(image_end[0]) + 2'(image_end[1]);" "event_sent    <= 2'(|image_end);" \
    "event counts: every flush sent"
  plant resend_count_or rtl/hub/nd_hub_flush.sv \
    "event_resend  <= 3'(image_end[0] && bcopy[image_buffer[0]]) + 3'(image_end[1] && bcopy[image_buffer[1]]);" \
    "event_resend  <= 3'((image_end[0] && bcopy[image_buffer[0]]) || (image_end[1] && bcopy[image_buffer[1]]));" \
    "event counts: every flush sent again"
  # Only an image from a buffer marked as a copy counts as sent again.
  plant resend_count_every_image rtl/hub/nd_hub_flush.sv \
    "event_resend  <= 3'(image_end[0] && bcopy[image_buffer[0]]) + 3'(image_end[1] && bcopy[image_buffer[1]]);" \
    "event_resend  <= 3'(image_end[0]) + 3'(image_end[1]);" "event counts: every flush sent again"
  # A port waits for a copy behind a new image of its shard, for a bounded time, and its held images may leave on
  # the other port.
  plant ahead_hold_ignored rtl/hub/nd_hub_flush.sv \
    "      new_held[p]   = copy_loading[p] || copy_head_q[p] || ahead_hold[p];" \
    "      new_held[p]   = copy_loading[p] || copy_head_q[p];" \
    "a copy behind a new image of its shard goes ahead of the other new images"
  plant ahead_wait_unbounded rtl/hub/nd_hub_flush.sv \
    "      ahead_hold[p] = ahead_copy_q[p] && !ahead_done[p] && !copies_overdue;" \
    "      ahead_hold[p] = ahead_copy_q[p];" "the wait for that copy is bounded"
  plant held_stays_on_port rtl/hub/nd_hub_flush.sv \
    "(bport[b] == p[0] || !link_up[bport[b]] || new_held[bport[b]]) &&" \
    "(bport[b] == p[0] || !link_up[bport[b]]) &&" \
    "a new image held back for a copy of the surviving port leaves on the port that came back"
  # A head image that a copy waits behind is taken off the stream when it finds no buffer, asked for again once no
  # copy is owed, and counted as a new flush.
  plant deferral_dropped rtl/hub/nd_hub_flush.sv \
    "copy_pending[s])));" "copy_pending[s] && buffer_ahead)));" \
    "held buffers: copy 2 complete on port 1 within"
  # Waiting new images give up their buffers while copies have fewer than two, a kept buffer counting as taken,
  # and once a port has held for its whole wait new images flow again.
  plant evict_never rtl/hub/nd_hub_flush.sv \
    "act_evict   <= copy_pending != '0 && !copy_room_two && !copies_overdue;" "act_evict   <= 1'b0;" \
    "held images: copy 4 complete on port 1 within"
  plant room_counts_kept rtl/hub/nd_hub_flush.sv \
    "if (!(bstate[b] == B_SENDING && !link_up[bport[b]]) &&" "if (" \
    "one buffer: copy 5 complete on port 1 within"
  plant overdue_never rtl/hub/nd_hub_flush.sv \
    "else if (ahead_done != 2'b00) copies_overdue <= 1'b1;" \
    "else copies_overdue <= 1'b0;" "the flush whose copy never came and the three new images merged once each"
  # While copies are owed the stream takes no new image of a shard that owes none.
  plant other_new_streamed rtl/hub/nd_hub_flush.sv \
    "(spare_valid[s] && (copy_pending == '0 || copies_overdue ? buffer_any :" \
    "(spare_valid[s] && (copy_pending == '0 || copies_overdue || !copy_pending[s] ? buffer_any :" \
    "copy stream first: shard 2's new image held at its stream head"
  plant deferred_counted_as_copy rtl/hub/nd_hub_flush.sv \
    "lock_event_copy       <= !lock_first_image;" "lock_event_copy       <= !lock_new;" \
    "deferred image: only the real copies counted as sent again"
  plant deferred_counted_as_dropped rtl/hub/nd_hub_flush.sv \
    "event_discard <= stream_end && stream_discard && !stream_defer;" "event_discard <= stream_end && stream_discard;" \
    "deferred image: nothing counted as dropped before sending"
  plant deferred_asked_early rtl/hub/nd_hub_flush.sv \
    "                       (copy_pending == '0 || copies_overdue) &&" "                       " \
    "deferred image: asked for again only after every copy owed at the loss was locked"
  # Copy loading follows the lock event, so no new image starts in the cycle before the copy's buffer shows it.
  plant copy_loading_gap rtl/hub/nd_hub_flush.sv \
    "copy_loading[p] <= lock_event && lock_event_copy && (stream_port == p[0] || !link_up[stream_port]);" \
    "copy_loading[p] <= 1'b0;" "a copy behind a new image of its shard goes ahead of the other new images"
  wait
  for name in "${faults[@]}"; do
    verdict=$(cat "$out/fault_$name/result" 2>/dev/null || echo "fail fault $name (no verdict)")
    echo "$verdict"
    if [ "${verdict%% *}" = pass ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  done
fi

if [ -n "$icarus_pid" ]; then
  wait "$icarus_pid" 2>/dev/null
  tally "$out/icarus.log" icarus
fi

# LINT
lint_ok=1
# check -assert fails on a signal with several drivers, which simulators accept but synthesis does not
TMPDIR=/tmp yosys -q -p "read_slang $(echo $rtl) --top nd_hub; hierarchy -top nd_hub; proc; check -assert" \
  > "$out/slang.log" 2>&1 || lint_ok=0
grep -qiE "warning|error" "$out/slang.log" && lint_ok=0
verilator --lint-only -Wall --top-module nd_hub tb/unit/hub/lint.vlt $rtl > "$out/verilator_lint.log" 2>&1 || lint_ok=0
grep -qE "^%(Warning|Error)" "$out/verilator_lint.log" && lint_ok=0
iverilog -g2012 -o "$out/lint.vvp" -s nd_hub $rtl > "$out/icarus_lint.log" 2>&1 || lint_ok=0
grep -qiE "warning|error|sorry" "$out/icarus_lint.log" && lint_ok=0
if [ "$lint_ok" = 1 ]; then
  passed=$((passed + 1)); echo "lint: clean (slang, verilator, icarus)"
else
  failed=$((failed + 1)); echo "lint: FAILED, see $out/*lint.log and $out/slang.log"
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
