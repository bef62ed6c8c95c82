#!/usr/bin/env bash
# Shard unit tests under Icarus and Verilator, plus planted faults that the testbench must catch.
set -u

repo=$(cd "$(dirname "$0")/../../.." && pwd)
build=$repo/build/shard
mkdir -p "$build"
cd "$repo"

rtl="rtl/common/nd_pkg.sv rtl/common/nd_queue.sv rtl/common/nd_skid.sv rtl/shard/nd_shard_ram.sv rtl/shard/nd_shard_directory.sv rtl/shard/nd_shard_delta.sv
     rtl/shard/nd_shard_access.sv rtl/shard/nd_shard_buffer.sv rtl/shard/nd_shard_wait.sv
     rtl/shard/nd_shard_epoch.sv rtl/shard/nd_shard.sv"
bench="tb/unit/shard/tb_shard_memory.sv tb/unit/shard/tb_shard.sv"
verilator_flags="--binary --timing -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY
                 --top-module tb_shard"

passed=0
failed=0
missed=0

result() {
  if [ "$2" = pass ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    echo "FAIL $1"
  fi
}

# A run passes only if the simulator exits cleanly and the testbench printed its pass line.
run_test() {
  local name=$1; shift
  # A planted-fault copy run with PLANTED=0 stops at its first failing run, which is all its check needs
  if [ "${PLANTED:-1}" = 0 ] && [ "$failed" -gt 0 ]; then return; fi
  local log=$build/$name.log
  if timeout 900 "$@" > "$log" 2>&1 && grep -q '^RESULT PASS' "$log"; then
    result "$name" pass
  else
    result "$name" fail
    grep -E 'FAIL|RESULT' "$log" | head -5
  fi
}

# A run listed as a known miss fails on the RTL for the reason given, and with that check alone. Once it passes, or
# fails on another check, the run fails until it leaves the list.
run_known_miss() {
  local name=$1 reason=$2
  shift 2
  local log=$build/$name.log
  timeout 900 "$@" > "$log" 2>&1
  if grep -q '^RESULT PASS' "$log"; then
    result "$name passes but is listed as a known miss" fail
  elif grep -q '^RESULT FAIL' "$log" && grep -Eq "^[0-9]+ FAIL $reason" "$log" &&
       ! grep -E '^[0-9]+ FAIL ' "$log" | grep -Evq "^[0-9]+ FAIL $reason"; then
    missed=$((missed + 1))
    echo "KNOWN MISS $name: $(grep -Em1 "^[0-9]+ FAIL $reason" "$log" | sed 's/^[0-9]* FAIL //')"
  else
    result "$name" fail
    grep -E 'FAIL|RESULT' "$log" | head -5
  fi
}

# The planted-fault runs use these arguments, and a fault names its own seed first where it needs one.
mutant_args="+requests=1500 +ecc=1 +review=1"
mutant_seed=${PLANTED_SEED:-+seed=14}
mutants=()

# The argument set of a planted-fault run, as a folder name
args_key() {
  local key="$*"
  key=${key//+/}
  key=${key//=/}
  echo "${key// /_}"
}

# The folder of an argument set's baseline: the default seed unless the set names one
baseline_key() {
  local seed=$mutant_seed
  case "${1:-}" in +seed=*) seed=$1; shift ;; esac
  args_key $seed "$@"
}

# Each argument set that a planted fault runs with is first run on the RTL as it stands, and must pass there, so that a
# fault is never credited with a failure the RTL has without it.
run_baseline() {
  local seed=$mutant_seed
  case "${1:-}" in +seed=*) seed=$1; shift ;; esac
  local dir
  dir=$build/baseline_$(baseline_key $seed "$@")
  rm -rf "$dir"
  mkdir -p "$dir"
  timeout 900 "$build/obj/tb_verilator" $mutant_args $seed "$@" > "$dir/run.log" 2>&1
  if grep -q '^RESULT PASS' "$dir/run.log"; then
    echo "pass planted-fault baseline $seed $*" > "$dir/result"
  else
    echo "fail planted-fault baseline $seed $*: $(grep -m1 -E ' FAIL |RESULT' "$dir/run.log")" > "$dir/result"
  fi
}

# A planted fault passes only if the testbench reports a failure of a check on the RTL's behaviour, or an RTL assertion
# fires. A coverage check alone does not count, and neither does a run whose argument set failed without the fault.
run_mutant() {
  mutants+=("$1")
  while [ "$(jobs -rp | wc -l)" -ge "${PLANTED_JOBS:-16}" ]; do wait -n; done
  mutant_job "$@" &
}

mutant_job() {
  local name=$1 file=$2 from=$3 to=$4
  shift 4
  local dir=$build/mutant_$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl/shard" "$dir/rtl/common"
  local seed=$mutant_seed
  case "${1:-}" in +seed=*) seed=$1; shift ;; esac
  echo "$build/baseline_$(baseline_key $seed "$@")" > "$dir/baseline"
  cp rtl/shard/*.sv "$dir/rtl/shard/"
  cp rtl/common/nd_pkg.sv rtl/common/nd_queue.sv rtl/common/nd_skid.sv "$dir/rtl/common/"
  if ! grep -qF -- "$from" "$dir/$file"; then
    echo "fail mutant $name (fault line not found)" > "$dir/result"
    return
  fi
  python3 - "$dir/$file" "$from" "$to" <<'EOF2'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
open(path, "w").write(text.replace(old, new, 1))
EOF2
  local mrtl=${rtl//rtl\//$dir/rtl/}
  if ! verilator ${verilator_flags/-j 4/-j 2} -Mdir "$dir/obj" -o sim $mrtl $bench > "$dir/build.log" 2>&1; then
    echo "fail mutant $name (does not build)" > "$dir/result"
    return
  fi
  timeout 900 "$dir/obj/sim" $mutant_args $seed "$@" > "$dir/run.log" 2>&1
  local caught
  caught=$(grep -E '^[0-9]+ FAIL ' "$dir/run.log" | grep -Ev '^[0-9]+ FAIL coverage: ' | head -1 | sed 's/^[0-9]* FAIL //')
  # A run that stops making progress or runs out of time fails on the RTL's behaviour too
  [ -z "$caught" ] && caught=$(grep -m1 -E '^RESULT FAIL (stalled|time limit)' "$dir/run.log" | sed 's/^RESULT FAIL //')
  if grep -q '^RESULT FAIL' "$dir/run.log" && [ -n "$caught" ]; then
    echo "pass mutant $name caught: $caught" > "$dir/result"
  elif grep -qE '%Fatal: nd_shard[a-z_]*\.sv:[0-9]+: Assertion failed' "$dir/run.log"; then
    echo "pass mutant $name caught by the RTL check: $(grep -m1 -E '%Fatal: nd_shard' "$dir/run.log" | sed 's/.*: //')" > "$dir/result"
  elif grep -q '^RESULT FAIL' "$dir/run.log"; then
    echo "fail mutant $name not caught (coverage alone: $(grep -m1 ' FAIL coverage: ' "$dir/run.log" | sed 's/^[0-9]* FAIL //'))" > "$dir/result"
  else
    echo "fail mutant $name not caught" > "$dir/result"
  fi
}

# LINT
# Icarus notes every constant select in an always_comb block; those notes are its only output here.
if verilator --lint-only -Wall tb/unit/shard/lint.vlt $rtl --top-module nd_shard > "$build/lint_verilator.log" 2>&1; then
  result lint_verilator pass
else
  result lint_verilator fail
fi
if TMPDIR=/tmp yosys -q -p "read_slang $(echo $rtl) --top nd_shard" > "$build/lint_slang.log" 2>&1 &&
   ! grep -qi warning "$build/lint_slang.log"; then
  result lint_slang pass
else
  result lint_slang fail
fi
if iverilog -g2012 -Wall -o "$build/lint_icarus.vvp" -s nd_shard $rtl > "$build/lint_icarus.log" 2>&1 &&
   ! grep -v 'constant selects in always_\* processes' "$build/lint_icarus.log" | grep -q .; then
  result lint_icarus pass
else
  result lint_icarus fail
fi

# BUILD
rm -rf "$build/tb_icarus" "$build/obj"
if ! iverilog -g2012 -o "$build/tb_icarus" $rtl $bench > "$build/icarus_build.log" 2>&1; then
  result "icarus build" fail
  grep -i error "$build/icarus_build.log" | head -5
fi
if ! verilator $verilator_flags -Mdir "$build/obj" -o tb_verilator $rtl $bench > "$build/verilator_build.log" 2>&1; then
  result "verilator build" fail
  grep -i error "$build/verilator_build.log" | head -5
fi

# TESTS
run_test icarus_seed1 vvp -n "$build/tb_icarus" +requests=120 +seed=1
run_test icarus_memory_errors vvp -n "$build/tb_icarus" +requests=20 +seed=2 +ecc=1
run_test verilator_seed1 "$build/obj/tb_verilator" +requests=4000 +seed=1
run_test verilator_seed2 "$build/obj/tb_verilator" +requests=4000 +seed=2
run_test verilator_channel_resets "$build/obj/tb_verilator" +requests=3000 +seed=3 +drops=300
run_test verilator_slow_acks "$build/obj/tb_verilator" +requests=2000 +seed=4 +ackdelay=20000
run_test verilator_delta_wait "$build/obj/tb_verilator" +requests=1000 +seed=5 +deltawait=1
run_test verilator_memory_errors "$build/obj/tb_verilator" +requests=1000 +seed=6 +ecc=1 +drops=100
run_test verilator_review3_lookup_in_snapshot "$build/obj/tb_verilator" +requests=300 +seed=3 +review=1
run_test verilator_review3_lookup_queue "$build/obj/tb_verilator" +requests=200 +seed=3 +review=2
run_test verilator_parked_before_background "$build/obj/tb_verilator" +requests=300 +seed=3 +parked=1
run_test verilator_reinsert_before_freed "$build/obj/tb_verilator" +requests=300 +seed=3 +reinsert=1
# A channel reset re-sends every unconfirmed access, which would hide a lost confirmation, so this run has none.
run_test verilator_confirm_before_read "$build/obj/tb_verilator" +requests=2000 +seed=7 +late=40
# Copies of the acknowledgement of each flush being merged, so that some meet a chained version write. Seed 8 no
# longer reaches an underflow, which the coverage check asks for, since removal merges take less time.
run_test verilator_ack_copy_at_version_write "$build/obj/tb_verilator" +requests=2000 +seed=10 +ackcopy=1
run_test icarus_removal_page_words vvp -n "$build/tb_icarus" +requests=20 +seed=2 +removal=2
run_test verilator_removal_page_words "$build/obj/tb_verilator" +requests=300 +seed=3 +removal=2
# Acknowledgements let through while a re-send reads an unreadable snapshot slot, so the rebuild is skipped.
run_test verilator_rebuild_skip_after_ack "$build/obj/tb_verilator" +requests=300 +seed=3 +rbdskip=1

# A re-send found while a snapshot of another page reads its live page. The snapshot steps back, so the copy reaches
# the flush stream first and within the bursts in flight and the slot read. A snapshot that has read its page
# finishes first, and the copy follows it.
run_test verilator_resend_during_snapshot "$build/obj/tb_verilator" +requests=300 +seed=3 +snapresend=1
run_test verilator_resend_after_page_read "$build/obj/tb_verilator" +requests=300 +seed=3 +snapresend=2

# The same for a merge of another page that still reads its words, of counts, of a removal and of the removal's
# chained snapshot, which sends its FREED exactly once. A merge that has begun its writes finishes first.
run_test verilator_resend_during_merge "$build/obj/tb_verilator" +requests=300 +seed=3 +mrgresend=1
run_test verilator_resend_after_merge_writes "$build/obj/tb_verilator" +requests=300 +seed=3 +mrgresend=2

# A lookup of another entry shares the snapshot chained to a zero-count removal and is answered before it ends.
run_test icarus_lookup_during_removal vvp -n "$build/tb_icarus" +requests=20 +seed=2 +removal=1
run_test verilator_lookup_during_removal "$build/obj/tb_verilator" +requests=300 +seed=3 +removal=1

# Lookups of one page parked behind its fill or a merge are handed on from one to the next within 100 cycles, and
# a change parked among them is answered in its place.
run_test verilator_lookups_handed_on "$build/obj/tb_verilator" +requests=300 +seed=3 +handon=1
run_test icarus_changes_among_lookups vvp -n "$build/tb_icarus" +requests=20 +seed=2 +handon=2
run_test verilator_changes_among_lookups "$build/obj/tb_verilator" +requests=300 +seed=3 +handon=2

# A request of a chain woken, not handed the page, because the look-ahead holds another page, in the cycle in which
# a snapshot waiting for the page may claim it.
run_test icarus_wakeup_at_claim vvp -n "$build/tb_icarus" +requests=20 +seed=2 +wakeup=1
run_test verilator_wakeup_at_claim "$build/obj/tb_verilator" +requests=300 +seed=3 +wakeup=1

# Fills that fail their check, word 0 off by one bit and then a tag, each counted as a memory error.
run_test icarus_fill_check_counted vvp -n "$build/tb_icarus" +requests=20 +seed=2 +fillcheck=1
run_test verilator_fill_check_counted "$build/obj/tb_verilator" +requests=300 +seed=3 +fillcheck=1

# The CI planted-fault check plants its fault in a copy of the tree and needs only the tests above, so it skips
# the faults below with PLANTED=0
if [ "${PLANTED:-1}" = 0 ]; then
  echo "$passed passed, $failed failed, $missed known misses, planted faults not run"
  [ "$failed" -eq 0 ]
  exit
fi

# PLANTED FAULTS
# Each fault builds and runs in its own folder, at most PLANTED_JOBS side by side, and leaves its verdict in a file.
# Every build takes about 0.8 GB, and 48 at once beside other runs filled the 48 GB of memory. Each argument set
# also runs without a fault, and a fault counts only where its set passed.
baselines=("" "+ackcopy=1" "+handon=1" "+handon=2" "+parked=1" "+rbdskip=1" "+reinsert=1" "+removal=1" "+removal=2"
           "+seed=8 +parked=1" "+wakeup=1" "+snapresend=1" "+mrgresend=1")
for args in "${baselines[@]}"; do
  run_baseline $args &
done

# With the shorter removal merge the default run no longer meets this fault, and the parked phase does.
run_mutant merge_keeps_in_flight rtl/shard/nd_shard.sv \
  "      delta_write_in_flight = 13'sd0;" "      delta_write_in_flight = mrg_amount[bg_entry];" +parked=1
run_mutant whole_merge_keeps_in_flight rtl/shard/nd_shard.sv \
  "      OP_MERGE: bg_delta_amount = delta_in_flight;" "      OP_MERGE: begin bg_delta_amount = delta_in_flight; bg_delta_infl_new = delta_in_flight; end"
run_mutant lookup_ignores_in_flight rtl/shard/nd_shard.sv \
  "      fg_total       <= entry_count + 32'(delta_hit ? delta_pending : 13'sd0) +" \
  "      fg_total       <= entry_count + 32'(delta_hit ? delta_pending : 13'sd0) + 32'd0 * "
run_mutant epoch_released_first rtl/shard/nd_shard_epoch.sv \
  "next_pages == '0)" "next_pages <= 15'd1)"
run_mutant bad_token_kept rtl/shard/nd_shard.sv \
  "assign bg_keep = bg_map_word[5'(bg_entry)] && !token_bad[bg_entry] && !refill_lose_all;" \
  "assign bg_keep = bg_map_word[5'(bg_entry)] && !refill_lose_all;"
run_mutant fill_check_ignores_tags rtl/shard/nd_shard.sv \
  "              if (buffer_word[15:0] != chk_tag) chk_ok <= 1'b0;" ""
run_mutant removal_without_flush rtl/shard/nd_shard.sv \
  "            else if (bg_removed) bg_state <= B_RM_WRITE;" "            else if (1'b0) bg_state <= B_RM_WRITE;"
run_mutant resend_not_rebuilt rtl/shard/nd_shard.sv \
  "                  if (bg_read_bad || bg_finish_bad) bg_state <= B_RBD_CLAIM;" \
  "                  if (1'b0) bg_state <= B_RBD_CLAIM;"
run_mutant refill_unbounded rtl/shard/nd_shard.sv \
  "            if (refill_attempts == 2'd3) begin" "            if (1'b0) begin"
run_mutant lookup_waits_for_snapshot rtl/shard/nd_shard.sv \
  "(op_kind == SREQ_LOOKUP && bg_shareable)" "1'b0"
# The look-ahead fault shows only when a request meets the page at the right cycle. With the registered background
# finish that happens in the parked phase, and only with some random sequences: with the hand-on along a chain,
# seeds 1 to 3, 5 to 7, 11 and 13 to 15 of 1 to 15 catch it, so it runs at the default seed.
run_mutant ahead_ignores_request_claim rtl/shard/nd_shard.sv \
  "!(fg_claim_valid && fg_claim_slot == {ahead_set, ahead_way}) &&" "" +parked=1
run_mutant background_ignores_replay rtl/shard/nd_shard.sv \
  "!replay_near && " "" +parked=1
# The wake-up of the cycle before is joined after the claim register and checked against the one-register form.
# Since a chain hands its page on, no random run meets a wake-up in the cycle of a claim, and the wake-up phase
# makes one in each of its rounds.
run_mutant claim_ignores_wakeup rtl/shard/nd_shard.sv \
  "claim_clear_q && !(replay_room_q && wait_replay_valid);" "claim_clear_q;" +wakeup=1
run_mutant reinsert_keeps_freed rtl/shard/nd_shard.sv \
  "      for (int r = 0; r < RECORDS; r++) if (record_cancel[r]) record_state[r] <= RECORD_FREE;" "" +reinsert=1
# The registered keep decision is checked in the RTL against the decision it replaces.
run_mutant keep_decision_stale rtl/shard/nd_shard.sv \
  "  always_ff @(posedge clk) bg_keep_q <= bg_keep;" "  always_ff @(posedge clk) if (rst) bg_keep_q <= 1'b0;"
# The stepped copy address and the registered acknowledgement compare are checked the same way.
run_mutant copy_address_stale rtl/shard/nd_shard.sv "          copy_source <= entry_base;" ""
run_mutant ack_compare_stale rtl/shard/nd_shard.sv \
  "    ack_c_equal <= (infl_write_new || infl_write_chain) && infl_write_index == ack_b_index ?" \
  "    ack_c_equal <= 1'b0 ?" +ackcopy=1
run_mutant finish_count_early rtl/shard/nd_shard.sv \
  "    else     bg_in_flight <= bg_in_flight + 2'(bg_acc_grant) - 2'(bg_acc_finish);" \
  "    else     bg_in_flight <= bg_in_flight + 2'(bg_acc_grant) - 2'((acc_read_finish && acc_read_finish_owner) || (acc_write_finish && acc_write_finish_owner));"
# The removal leaves the tag of entry 0, or writes the snapshot's session and epoch into the live page's map word.
run_mutant removal_keeps_tag rtl/shard/nd_shard.sv \
  "    else             cleared_tags[15:0]  = 16'd0;" "    else             cleared_tags[15:0]  = buffer_word[15:0];" +removal=2
run_mutant removal_rewrites_session rtl/shard/nd_shard.sv \
  "bg_wdata = bg_op == OP_MERGE ? bg_map_word : {session, bg_epoch[5:0], bg_map_word[9:0]};" \
  "bg_wdata = {session, bg_epoch[5:0], bg_map_word[9:0]};" +removal=2

# Registered key compares of the wait table, registered finishes of the request sequencer, the registered rebuild
# skip, the OR-joined re-send index and background buffer address, and the record compare in parts, each checked
# by its assertion.
run_mutant wait_key_compare_stale rtl/shard/nd_shard_wait.sv \
  "      parked_q[i]    <= !rst && park_valid && park_new && park_index == 5'(i);" "      parked_q[i]    <= 1'b0;"
run_mutant request_finish_ignores_tag rtl/shard/nd_shard_access.sv \
  "      request_finish     <= (read_last_ours && !entry_owner[reading] && !entry_tag[reading][0]) ||" \
  "      request_finish     <= (read_last_ours && !entry_owner[reading]) ||"
run_mutant rebuild_skip_stale rtl/shard/nd_shard.sv \
  "    rebuild_skip_q <= infl_acked[bg_infl] ||" "    rebuild_skip_q <= 1'b0 && infl_acked[bg_infl] ||" +rbdskip=1
run_mutant resend_index_off rtl/shard/nd_shard.sv \
  "      if (!rsd_hit && !(&rsd_index))  rsd_index <= rsd_index + 1'b1;" \
  "      if (!(&rsd_index))  rsd_index <= rsd_index + 1'b1;"
# A found re-send back behind fill data and every other background operation, caught by the RTL's count of the
# operations that pass it.
run_mutant resend_behind_fills rtl/shard/nd_shard.sv \
  "      else if (resend_turn && resend_yield)                            bg_choice <= C_RESEND;" ""
# A snapshot that keeps waiting to claim its page ahead of a found re-send, caught by the RTL's count of the
# cycles the re-send spends behind it. The parked phase keeps pages busy long enough. Since snapshots and merges
# still reading step back as well, of seeds 1 to 17 only 2, 8 and 15 meet a re-send there, so it runs at seed 8.
run_mutant resend_waits_for_claim rtl/shard/nd_shard.sv \
  "          end else if (resend_yield) begin" "          end else if (1'b0) begin" +seed=8 +parked=1
run_mutant sweep_compare_inverted rtl/shard/nd_shard.sv \
  "sweep_equal[k] <= sweep_print[12 * k +: 12] == op_fp[12 * k +: 12];" \
  "sweep_equal[k] <= sweep_print[12 * k +: 12] == ~op_fp[12 * k +: 12];" +reinsert=1
run_mutant fill_tag_unaligned rtl/shard/nd_shard.sv \
  "        bg_acc_tag     = FILL_AREA + {4'd0, bg_issued[0], 4'd0};" \
  "        bg_acc_tag     = FILL_AREA + {4'd0, bg_issued[0], 4'd1};"

# The live words of a whole-page merge and the live page shared with a lookup are checked in the RTL.
run_mutant removed_tag_unrecorded rtl/shard/nd_shard.sv "          mrg_removed[bg_entry] <= 1'b1;" ""
run_mutant removal_header_one_word rtl/shard/nd_shard.sv \
  "        bg_acc_length  = bg_issued == 4'd10 && bg_removed ? 6'd4 : 6'd1;" "        bg_acc_length  = 6'd1;"
run_mutant removal_tag_misplaced rtl/shard/nd_shard.sv \
  "        bg_acc_address = page_address(bg_slot, 1'b0, tag_word(bg_issued));" \
  "        bg_acc_address = page_address(bg_slot, 1'b0, tag_word(bg_issued + 4'd2));"
run_mutant lookup_shares_merge rtl/shard/nd_shard.sv \
  "              bg_shareable <= 1'b0;
              bg_state     <= B_MRG_CLOSE;" "              bg_state     <= B_MRG_CLOSE;" +parked=1
run_mutant chain_before_live_writes rtl/shard/nd_shard.sv \
  "          if (bg_issued == 4'd10 && !bg_acc_finish && bg_in_flight == 2'd0) begin" \
  "          if (bg_issued == 4'd10) begin"
# A merge closes its page to lookups before it writes and waits for the lookup that still reads it, checked in the
# RTL. The default run meets it, the hand-on run at seed 14 no longer does. A wait-table key without the high tag
# bits chains a lookup behind a miss of another page of its set.
run_mutant merge_close_ignores_lookup rtl/shard/nd_shard.sv \
  "    share_clear_q <= !(fg_claim_valid && fg_claim_slot == bg_slot) && " "    share_clear_q <= "
run_mutant wait_key_narrow rtl/shard/nd_shard_wait.sv \
  "      tag_equal_q[i] <= key[i][14:0] == match_key_next[14:0];" \
  "      tag_equal_q[i] <= key[i][2:0] == match_key_next[2:0];" +handon=1

# A LOOKUP hands its page on to the next LOOKUP of its chain. The successor's kind, the registered successor, the
# kept claim, the successor left unwoken and the hand-on flag are each checked in the RTL.
run_mutant hand_on_to_change rtl/shard/nd_shard_wait.sv \
  "          lookup[park_index]   <= park_lookup;" "          lookup[park_index]   <= 1'b1;"
run_mutant successor_index_stale rtl/shard/nd_shard_wait.sv \
  "    successor_index  <= next[retire_index];" "    if (rst) successor_index <= '0;"
run_mutant hand_on_drops_claim rtl/shard/nd_shard.sv \
  "            fg_handed_on <= 1'b1;" "            fg_handed_on <= 1'b1; fg_claim_valid <= 1'b0;"
run_mutant hand_on_wakes_successor rtl/shard/nd_shard_wait.sv \
  "          ready[next[retire_index]] <= !retire_hand_on;" "          ready[next[retire_index]] <= 1'b1;"
run_mutant hand_on_flag_kept rtl/shard/nd_shard.sv "          fg_handed_on <= 1'b0;" ""
# LOOKUPs parked on a page during its removal merge are woken as the chained snapshot starts, checked in the RTL.
run_mutant share_never_cleared rtl/shard/nd_shard.sv \
  "    else     share_pending <= share_event || (share_pending && !share_issue);" \
  "    else     share_pending <= share_event || share_pending;" +removal=1
run_mutant lookups_mark_stale rtl/shard/nd_shard.sv "    slot_event_lookups_q <= !fg_slot_event && !bg_slot_event;" \
  "    slot_event_lookups_q <= 1'b1;" +removal=1
run_mutant share_during_live_writes rtl/shard/nd_shard.sv \
  "  assign share_event   = bg_state == B_RM_WRITE && bg_issued == 4'd10 && !bg_acc_finish && bg_in_flight == 2'd0;" \
  "  assign share_event   = bg_state == B_RM_WRITE;" +removal=1

# Requests never handed on are answered right but replayed from the start, which only the reply gaps and header
# reads at the ports show. Header words held across an insert give the lookup behind it ABSENT, and no RTL check
# looks at them. A change handed a page that the background shares trips the RTL check of the hand-on.
run_mutant hand_on_never rtl/shard/nd_shard.sv \
  "  assign hand_on = wait_retire_valid && fg_claim_valid &&" \
  "  assign hand_on = 1'b0 && wait_retire_valid && fg_claim_valid &&" +handon=1
run_mutant hand_on_header_stale rtl/shard/nd_shard.sv \
  "          fg_header_stale <= 1'b1;" "" +handon=2
run_mutant hand_on_change_shared rtl/shard/nd_shard.sv \
  "(wait_successor_valid && !fg_shared_q && fifo_room)" "(wait_successor_valid && fifo_room)" +handon=2

# An insert queues its header write right behind its entry write. Done at the first confirmation, it leaves a write
# whose words a channel reset would fetch from the next request, which the RTL checks. A header write that is not
# marked fetches the entry's words into the header.
run_mutant insert_done_at_entry_write rtl/shard/nd_shard.sv \
  "fg_acc_finish && fg_entry_written;" "fg_acc_finish;"
run_mutant header_write_unmarked rtl/shard/nd_shard.sv \
  "        fg_header_write  = 1'b1;" ""

# The acknowledgement search reads the bucket from the in-flight RAM and is checked against the table at its end.
# Started where the last one stopped, it misses the entries below. A FREED one word short shifts every later one.
run_mutant ack_search_from_last rtl/shard/nd_shard.sv "      ack_scan_index <= '0;" ""
run_mutant freed_word_short rtl/shard/nd_shard.sv \
  "            freed_left    <= 4'd10;" "            freed_left    <= 4'd9;"
# The background's zero test of the summed parts is checked against the sum.
run_mutant parts_cancel_inverted rtl/shard/nd_shard.sv \
  "(delta_in_flight ^ delta_pending) == ((delta_in_flight" "(delta_in_flight ^ delta_pending) != ((delta_in_flight"
# The copy of the access being sent is checked against its queue entry. Loaded only with nothing unconfirmed, it
# keeps the previous access while the queue holds several.
run_mutant current_copy_stale rtl/shard/nd_shard_access.sv \
  "    if (state == S_IDLE) begin" "    if (state == S_IDLE && head == send) begin"
# The dirty mark's way state taken from the block RAM output, the merge end's registered pending flag and the
# registered background send of the access queue, each checked by its assertion.
run_mutant page_state_other_way rtl/shard/nd_shard.sv \
  "fg_page_state_q <= fg_slot[0] ? dir_states_early[5:3] : dir_states_early[2:0];" \
  "fg_page_state_q <= fg_slot[0] ? dir_states_early[2:0] : dir_states_early[5:3];"
run_mutant merge_end_pending_dropped rtl/shard/nd_shard.sv \
  "    bg_pend_q         <= bg_pend;" "    bg_pend_q         <= bg_pend && bg_state != B_END_DIR_W1;"
run_mutant background_send_any_owner rtl/shard/nd_shard_access.sv \
  "sending_background <= entry_write[current] && entry_owner[current];" \
  "sending_background <= entry_write[current];"
# A snapshot or merge still reading steps back for a found re-send, and the merge's marked records wait again.
run_mutant step_back_never rtl/shard/nd_shard.sv \
  "!bg_acc_finish) bg_step_back <= 1'b1;" "!bg_acc_finish) bg_step_back <= 1'b0;" +snapresend=1
run_mutant step_back_records_freed rtl/shard/nd_shard.sv \
  "if (record_state[r] == RECORD_SEND && mrg_marked[r]) record_state[r] <= RECORD_ACK;" \
  "if (record_state[r] == RECORD_SEND && mrg_marked[r]) record_state[r] <= RECORD_FREE;" +mrgresend=1

wait
for args in "${baselines[@]}"; do
  verdict=$(cat "$build/baseline_$(baseline_key $args)/result" 2>/dev/null ||
            echo "fail planted-fault baseline $args (no verdict)")
  result "${verdict#* }" "${verdict%% *}"
done
for name in "${mutants[@]}"; do
  verdict=$(cat "$build/mutant_$name/result" 2>/dev/null || echo "fail mutant $name (no verdict)")
  baseline=$(cat "$build/mutant_$name/baseline" 2>/dev/null)
  if [ "${verdict%% *}" = pass ] && ! grep -q "^pass" "$baseline/result" 2>/dev/null; then
    verdict="fail mutant $name (no passing baseline for ${baseline##*/baseline_})"
  fi
  result "${verdict#* }" "${verdict%% *}"
done

echo "$passed passed, $failed failed, $missed known misses"
[ "$failed" -eq 0 ]
