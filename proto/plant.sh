#!/bin/sh
set -u
cd "$(dirname "$0")/.."
out=build/proto/planted
mkdir -p "$out"
status=0

# name @ model @ expected errors (extended regular expression), or pass for a copy that must pass @ sed program
cat > "$out/list" <<'EOF'
stale_ack@messages@reply sent before the change is durable|FREED before the removal is durable@s/^      if m.session = session & m.version = flight_version then$/      if true then/
early_release@messages@reply sent before the change is durable@s/^    if pending_epoch <= t then return false; end;$/    if false then return false; end;/
write_without_compare@messages@durable change overwritten@s/^    if newer(m.image, durable) then$/    if true then/
retrain_forgets_sequence@messages@DEREFERENCE parked twice@s/^  down_wire\[0\] := 0;$/  down_wire[0] := 0; down_received[0] := 0;/;s/^  up_wire\[0\] := 0;$/  up_wire[0] := 0; up_received[0] := 0;/
fill_tag_ignored@messages@fill did not read the newest durable page@s/^      if m.tag = fill_tag then$/      if true then/
decrement_before_landed@messages@decrement applied before LANDED@s/^    parked\[h\].change := m.change;$/&\n    accept_request(h, true, m.fp, m.token, m.token, m.change);/;/^    accept_request(h, true, parked\[h\].fp, m.token, parked\[h\].token, parked\[h\].change);$/d
decrement_records_dereference_token@messages@a finished change is durable@s/^    accept_request(h, true, parked\[h\].fp, m.token,/    accept_request(h, true, parked[h].fp, parked[h].token,/;s/ >= ops\[h\]\[i\]\.landed;$/ >= ops[h][i].token;/
zero_token_resend@messages@change applied twice|decrement below zero@s/durable\.last\[key(e, h)\] = 0 | durable\.last/durable.last/
zero_token_resend_removal_waits@messages@change applied twice|decrement below zero@s/durable\.last\[key(e, h)\] = 0 | durable\.last/durable.last/;s/^procedure remove_zero_entries();$/function done_owed(e: Fp): boolean;\nbegin\n  return exists h: Host do exists n: QSlot do n < reply_count[h] \& replies[h][n].kind = R_DONE \& replies[h][n].fp = e endexists endexists;\nend;\n\n&/;s/ & inflight_count\[e\] = 0 then$/ \& inflight_count[e] = 0 \& !done_owed(e) then/;s/^    reply_count\[h\] := reply_count\[h\] - 1;$/&\n    if r.kind = R_DONE \& dir = PRESENT then remove_zero_entries(); end;/
freed_before_durable@messages@FREED before the removal is durable@s/^      removal\[e\] := REMOVED;$/      removal[e] := FREED_OWED;/
freed_checked_at_soc@messages@FREED met a durable entry@s/^  case FREED:$/&\n    assert !durable.valid[m.fp] "FREED met a durable entry";/
check_after_session@messages@pass@s/^    session_owed\[h\] := true;$/    session_owed[h] := true; send_up(h, message(SESSION));/;/^    send_up(h, message(SESSION));$/d
check_before_drain@messages@change applied twice|decrement below zero|a finished change is durable|durable count covers@s/^    session_owed\[h\] & drained\[0\] & drained\[1\] & up_room(h)$/    session_owed[h] \& up_room(h)/
check_one_at_a_time@messages@a finished change is durable|durable count covers|change applied twice@s/^    session_owed\[h\] & drained\[0\] & drained\[1\] & up_room(h)$/    (session_owed[h] | exists j: OpIndex do ops[h][j].status = OP_RECOVER endexists) \& drained[0] \& drained[1] \& up_room(h)/;s/^      if ops\[h\]\[i\]\.status = OP_RECOVER then$/      if ops[h][i].status = OP_RECOVER \& (i = 0 | ops[h][0].status = OP_FINISHED) then/;s/^    send_up(h, message(SESSION));$/    if session_owed[h] then send_up(h, message(SESSION)); end;/
second_flush_in_flight@messages@one flush in flight per page@s/^    mode = RUNNING & dir = PRESENT & isundefined(flight_version) & dirty() & down_room(h)$/    mode = RUNNING \& dir = PRESENT \& dirty() \& down_room(h)/
no_epoch_close@messages@deadlock@s/^  mode = RUNNING & open_used$/  false/
no_directory_bypass@pipeline@page busy state@s/^      if last_dir_written then$/      if false then/
merge_frees_pending@pipeline@live counts and delta parts hold every applied change once@s/^      if kept\[x.entry\].pending = 0 then$/      if true then/
busy_ignored@pipeline@page busy state has two owners@s/^        if d\[w\].busy then$/        if false then/
no_delta_bypass@pipeline@live counts and delta parts hold every applied change once@s/^      if !isundefined(last_delta_way) then$/      if false then/
retry_as_pulse@pipeline@deadlock@s/^    read_delta := delta;$/&\n    retry_wait := false;/
merge_drops_busy@pipeline@live counts and delta parts hold every applied change once|lookup answered a wrong count@s/^    sweep_page(w, x.page, t);$/&\n    d[w].busy := false;\n    drop_busy(w, SCHEDULER);/;s/^    i := kept\[x.entry\].way;$/&\n    if x.entry = 0 then\n      if d[w].busy | shared(w) then return; end;\n      take_busy(w, SCHEDULER);\n      d[w].busy := true;\n      dir_written := true;\n    end;/
reset_takes_write_as_done@pipeline@live counts and delta parts hold every applied change once@/^rule "SDRAM channel resets"$/,/^end;$/{s/^  executed > 0$/  executed < queued \& queue[executed].write \& queue[executed].owner = SCHEDULER/;s/^  executed := 0;$/  executed := executed + 1;/}
lookup_shares_merge@pipeline@lookup answered a wrong count@s/^          if is_lookup(x.req) \& snapshot_holds(w) then$/          if is_lookup(x.req) \& owner[w] = SCHEDULER then/
merge_ignores_lookup@pipeline@pass@s/^    if d\[w\].busy | shared(w) then$/    if d[w].busy then/
chain_shared_from_merge_claim@pipeline@lookup answered a wrong count@s/^          if is_lookup(x.req) \& snapshot_holds(w) then$/          if is_lookup(x.req) \& (snapshot_holds(w) | (owner[w] = SCHEDULER \& !isundefined(chained))) then/
merge_close_ignores_lookup@pipeline@lookup answered a wrong count@s/^  !isundefined(merge_open) \& merge_open \& !shared(job_way) \& /  !isundefined(merge_open) \& merge_open \& /
merge_writes_while_open@pipeline@lookup answered a wrong count@s/^  !isundefined(job_sdram) \& (job_sdram = READS_DUE | (job_sdram = WRITES_DUE \& !merge_open_on(job_way))) \&$/  !isundefined(job_sdram) \& (job_sdram = READS_DUE | job_sdram = WRITES_DUE) \&/
hand_on_change_shared@pipeline@pass@s/^  return is_lookup(taken) | !shared(w) | !d\[w\].busy;$/  return true;/
EOF

# BUILD
while IFS='@' read -r name model expect program; do
  sed "$program" "proto/$model.m" > "$out/$name.m"
  rm -f "$out/$name"
  if ! cmp -s "proto/$model.m" "$out/$name.m"; then
    (rumur "$out/$name.m" -o "$out/$name.c" > /dev/null &&
      cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread) &
  fi
done < "$out/list"
wait

# RUN
while IFS='@' read -r name model expect program; do
  if cmp -s "proto/$model.m" "$out/$name.m"; then
    echo "$name: planted edit did not apply"
    status=1
    continue
  fi
  if [ ! -x "$out/$name" ]; then
    echo "$name: build failed"
    status=1
    continue
  fi
  timeout 900 "$out/$name" > "$out/$name.log"
  code=$?
  states=$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' "$out/$name.log")
  error=$(grep -A2 'error trace for the error' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
  if [ "$expect" = pass ]; then
    if [ "$code" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
      echo "$name: passes as it must ($states)"
    else
      echo "$name: FAILS, but must pass (exit $code; $error; $states)"
      status=1
    fi
  elif [ "$code" -eq 1 ] && echo "$error" | grep -Eq "$expect"; then
    echo "$name: caught ($error; $states)"
  else
    echo "$name: NOT caught (exit $code; $error; $states)"
    status=1
  fi
done < "$out/list"

exit $status
