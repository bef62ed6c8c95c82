  // ---------------------------------------------------------------------------------------------------------------
  // LOAD, SATURATION, FULL-LENGTH, MEMORY-ERROR AND POWER-CUT TESTS

  localparam longint LATENCY_LIMIT_PS = 4000000;
  localparam real    RATE_TARGET      = 1.0e6;

  // CACHED-LOOKUP LATENCIES
  // Every latency the SoC models note is kept with its arrival time, for the percentile and the steady-state
  // figures. Lookups noted in the same time step cannot be told apart and are kept at their mean, except a new
  // maximum among them, which is known exactly.
  longint latency_list [$];
  longint latency_time [$];
  int     latencies_taken;
  longint latency_sum_taken;
  longint latency_max_taken;
  int     latencies_merged;

  always @(latency_count) begin
    int     added;
    longint sum;
    added = latency_count - latencies_taken;
    sum   = latency_sum_ps - latency_sum_taken;
    if (added > 1) latencies_merged += added;
    if (added > 1 && latency_max_ps > latency_max_taken) begin
      latency_list.push_back(latency_max_ps);
      latency_time.push_back(now_ps());
      sum -= latency_max_ps;
      added--;
    end
    for (int i = 0; i < added; i++) begin
      latency_list.push_back(sum / added);
      latency_time.push_back(now_ps());
    end
    latencies_taken   = latency_count;
    latency_sum_taken = latency_sum_ps;
    latency_max_taken = latency_max_ps;
  end

  // Mean, 99th percentile and maximum of the cached lookups that arrived in [from_ps, to_ps).
  task automatic report_latency(input string label, input longint from_ps, input longint to_ps,
                                output longint worst_ps);
    longint picked [$];
    longint sum;
    int     index;
    sum = 0;
    foreach (latency_list[i])
      if (latency_time[i] >= from_ps && latency_time[i] < to_ps) begin
        picked.push_back(latency_list[i]);
        sum += latency_list[i];
      end
    picked.sort();
    worst_ps = picked.size() == 0 ? 0 : picked[picked.size() - 1];
    index = (picked.size() * 99 + 99) / 100 - 1;
    if (index < 0) index = 0;
    $display("RESULT %s cached_lookups %0d mean_us %0.3f p99_us %0.3f max_us %0.3f over_4us %0d", label,
             picked.size(), picked.size() == 0 ? 0.0 : real'(sum) / picked.size() / 1.0e6,
             picked.size() == 0 ? 0.0 : real'(picked[index]) / 1.0e6, real'(worst_ps) / 1.0e6,
             count_over(picked, LATENCY_LIMIT_PS));
  endtask

  // Every cached lookup over the limit, with the time it was noted and whether that lies in [from_ps, to_ps).
  task automatic report_slow_lookups(input longint from_ps, input longint to_ps);
    foreach (latency_list[i])
      if (latency_list[i] > LATENCY_LIMIT_PS)
        $display("RESULT slow_lookup noted_us %0.3f latency_us %0.3f steady %0d", real'(latency_time[i]) / 1.0e6,
                 real'(latency_list[i]) / 1.0e6, latency_time[i] >= from_ps && latency_time[i] < to_ps);
  endtask

  function automatic int count_over(input longint values [$], input longint limit);
    int count;
    count = 0;
    foreach (values[i]) if (values[i] > limit) count++;
    return count;
  endfunction

  // ACHIEVED RATE
  // The SoC models offer one request per host on every tick of their interval and skip a tick while their
  // window of requests waiting for a first reply or their link queue is full. Counting the requests issued
  // between two instants half an interval off the ticks therefore gives exactly the offered rate while the image
  // keeps up, and less as soon as it pushes back.
  longint window_start_ps, window_end_ps;
  int     window_start_issued, window_end_issued;
  int     window_start_answered, window_end_answered;

  // Requests that have had their first reply (HIT, ABSENT, APPLIED, FULL, PARKED or ERROR).
  function automatic int answered_both();
    return soc0.issued - soc0.waiting_reply + soc1.issued - soc1.waiting_reply;
  endfunction

  function automatic int issued_both();
    return soc0.issued + soc1.issued;
  endfunction

  // Time of the next request issued by either host, which lies on a tick.
  task automatic find_tick(output longint tick_ps);
    int     issued_then;
    longint deadline;
    issued_then   = issued_both();
    deadline = now_ps() + 64'd200000000;
    while (issued_both() == issued_then && now_ps() < deadline) #1000;
    tick_ps = now_ps() - (now_ps() % 1000);
  endtask

  // Waits for the first sampling point at or after at_ps, on the grid of tick_ps and interval_ps.
  task automatic wait_grid(input longint tick_ps, input longint interval_ps, input longint at_ps);
    longint point;
    point = tick_ps + interval_ps / 2;
    if (at_ps > point) point += ((at_ps - point + interval_ps - 1) / interval_ps) * interval_ps;
    if (point > now_ps()) #(point - now_ps());
  endtask

  task automatic open_window();
    window_start_ps       = now_ps();
    window_start_issued   = issued_both();
    window_start_answered = answered_both();
  endtask

  task automatic close_window(output real rate);
    window_end_ps       = now_ps();
    window_end_issued   = issued_both();
    window_end_answered = answered_both();
    rate = real'(window_end_issued - window_start_issued) / (real'(window_end_ps - window_start_ps) / 1.0e12);
    rate_start_ps  = window_start_ps;
    rate_end_ps    = window_end_ps;
    rate_start_ops = window_start_issued;
    rate_end_ops   = window_end_issued;
    $display("RESULT window_us %0.1f to %0.1f issued %0d answered %0d answered_ops_per_s %0.0f",
             real'(window_start_ps) / 1.0e6, real'(window_end_ps) / 1.0e6, window_end_issued - window_start_issued,
             window_end_answered - window_start_answered,
             real'(window_end_answered - window_start_answered) / (real'(window_end_ps - window_start_ps) / 1.0e12));
  endtask

  // REGISTER COUNTERS
  task automatic read_counters(input string label);
    bit [31:0] value;
    string     text;
    for (int s = 0; s < 4; s++) begin
      text = "";
      for (int i = 0; i < 8; i++) begin
        soc0.register_access(1'b0, 16'h0200 + 16'(32 * s + 4 * i), 32'd0, value);
        text = {text, $sformatf(" %0d", value)};
      end
      $display("RESULT %s shard%0d_counters%s", label, s, text);
    end
    text = "";
    for (int i = 0; i < 16; i++) begin
      soc0.register_access(1'b0, 16'h0300 + 16'(4 * i), 32'd0, value);
      text = {text, $sformatf(" %0d", value)};
    end
    $display("RESULT %s hub_counters%s", label, text);
  endtask

  // DIRECTORY SHADOW
  // Kept from each shard's directory write port. It tells the tests which pages are cached and where, and counts
  // fills and evictions. A way that goes to EVICTING (code 6, or 7 while its last flush is in flight) from any
  // other state is a dirty eviction, and a CLEAN way that goes straight to FILLING is a clean one.
  bit [35:0] directory_shadow [4][8192];
  int        slots_held [4];
  int        fills_into_empty [4], clean_evictions [4], dirty_evictions [4];
  longint    directory_full_ps [4];
  int        directory_full_issued [4];
  int        snapshots_streamed [4], flushes_resent [4], acks_taken [4];

  function automatic bit [2:0] way_state(input bit [35:0] word, input int way);
    return way == 0 ? word[17:15] : word[35:33];
  endfunction

  function automatic bit [14:0] way_tag(input bit [35:0] word, input int way);
    return way == 0 ? word[14:0] : word[32:18];
  endfunction

  function automatic void note_directory_write(input int shard, input bit [12:0] set, input bit [35:0] word);
    bit [2:0] old_state, new_state;
    for (int way = 0; way < 2; way++) begin
      old_state = way_state(directory_shadow[shard][set], way);
      new_state = way_state(word, way);
      if (old_state == nd_pkg::WAY_INVALID && new_state != nd_pkg::WAY_INVALID) slots_held[shard]++;
      if (old_state != nd_pkg::WAY_INVALID && new_state == nd_pkg::WAY_INVALID) slots_held[shard]--;
      if (old_state == nd_pkg::WAY_INVALID && new_state == nd_pkg::WAY_FILLING) fills_into_empty[shard]++;
      if (old_state == nd_pkg::WAY_CLEAN && new_state == nd_pkg::WAY_FILLING) clean_evictions[shard]++;
      if (old_state < 3'd6 && new_state >= 3'd6) dirty_evictions[shard]++;
    end
    directory_shadow[shard][set] = word;
    if (slots_held[shard] == 16384 && directory_full_ps[shard] == 0) begin
      directory_full_ps[shard]     = now_ps();
      directory_full_issued[shard] = issued_both();
      $display("tb: shard %0d directory full at %0d ps after %0d requests", shard, now_ps(), issued_both());
    end
  endfunction

  for (genvar s = 0; s < 4; s++) begin : g_directory_watch
    always @(posedge dut.clk_core) begin
      if (dut.rst_core) begin
        for (int set = 0; set < 8192; set++) directory_shadow[s][set] = '0;
        slots_held[s] = 0;
      end else begin
        if (dut.g_shard[s].shard.core.directory.write_enable)
          note_directory_write(s, dut.g_shard[s].shard.core.directory.write_set,
                               dut.g_shard[s].shard.core.directory.write_word);
        if (dut.shard_flush_valid[s] && dut.shard_flush_ready[s] && dut.shard_flush_first[s]) begin
          if (dut.shard_flush_resend[s]) flushes_resent[s]++;
          else                           snapshots_streamed[s]++;
        end
        if (dut.shard_ack_valid[s] && dut.shard_ack_ready[s]) acks_taken[s]++;
      end
    end
  end

  // Slot of a cached bucket, or -1. FILLING, EVICTING and INVALID ways do not count as cached.
  function automatic int cached_slot(input bit [29:0] bucket);
    bit [35:0] word;
    bit [2:0]  state;
    word = directory_shadow[bucket[1:0]][bucket[14:2]];
    for (int way = 0; way < 2; way++) begin
      state = way_state(word, way);
      if (way_tag(word, way) == bucket[29:15] && state >= nd_pkg::WAY_CLEAN && state <= nd_pkg::WAY_FLUSHING)
        return int'({bucket[14:2], 1'(way)});
    end
    return -1;
  endfunction

  // SDRAM word address of word w of the live page or the snapshot of a slot.
  function automatic int page_word_address(input int slot, input bit snapshot, input int word);
    bit [13:0] s;
    s = 14'(slot);
    return int'({snapshot, s[0], s[12:1], s[13], 7'(word)});
  endfunction

  task automatic report_directory(input string label);
    for (int s = 0; s < 4; s++)
      $display("RESULT %s shard%0d slots_held %0d fills_into_empty %0d clean_evictions %0d dirty_evictions %0d snapshots %0d resent %0d acks %0d full_at_us %0.1f",
               label, s, slots_held[s], fills_into_empty[s], clean_evictions[s], dirty_evictions[s],
               snapshots_streamed[s], flushes_resent[s], acks_taken[s], real'(directory_full_ps[s]) / 1.0e6);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // RECEIVE STALLS AND WAITING QUEUE HEADS
  // A port's receive stream is stalled in a cycle where the link offers a beat and the hub does not take it. The
  // cause is the message held in the hub's receive stage. A queue head waits in a cycle where a port's request
  // queue for a shard holds a request and the loader does not take it. In the load tests, stalls of 1 us or more
  // are printed as they end.
  localparam int STALL_CAUSES = 6;
  localparam string STALL_NAMES [STALL_CAUSES] = '{"hold", "fill_data", "flush_ack", "register", "other",
                                                   "draining"};
  localparam int HEAD_CAUSES = 6;
  localparam string HEAD_NAMES [HEAD_CAUSES] = '{"shard_register", "loader_busy", "landed_place", "release_fifo",
                                                 "reply_room", "arbitration"};
  localparam longint STALL_PRINT_PS = 1000000;

  longint stall_cycles [2][STALL_CAUSES];
  longint stall_worst_ps [2][STALL_CAUSES];
  longint head_cycles [2][2][HEAD_CAUSES];   // port, head is a REFERENCE, cause
  longint head_worst_ps [2][HEAD_CAUSES];

  function automatic bit stall_printed(input longint length_ps);
    return length_ps >= STALL_PRINT_PS &&
           (test_name == "load" || test_name == "load_short" || test_name == "saturation");
  endfunction

  function automatic int stall_cause(input bit hold, input bit in_valid, input bit in_ready, input bit [2:0] mode);
    if (hold) return 0;
    if (!in_valid || in_ready) return 5;
    case (mode)
      3'd3:    return 1;
      3'd4:    return 2;
      3'd5:    return 3;
      default: return 4;
    endcase
  endfunction

  for (genvar p = 0; p < 2; p++) begin : g_stall_watch
    longint stall_start;
    int     stall_kind;
    bit     stalled;
    longint head_start [4];
    int     head_kind [4];
    bit     head_waiting [4];

    always @(posedge dut.clk_core) begin
      int cause;
      if (dut.rst_core) begin
        stalled = 1'b0;
        head_waiting = '{4{1'b0}};
      end else begin
        if (dut.port_rx_valid[p] && !dut.port_rx_ready[p]) begin
          cause = stall_cause(dut.hub.g_port_in[p].port_in.hold, dut.hub.g_port_in[p].port_in.in_valid,
                              dut.hub.g_port_in[p].port_in.in_ready, dut.hub.g_port_in[p].port_in.mode);
          stall_cycles[p][cause]++;
          if (!stalled) begin
            stalled     = 1'b1;
            stall_start = now_ps();
            stall_kind  = cause;
          end
          if (cause != 5) stall_kind = cause;
        end else if (stalled) begin
          stalled = 1'b0;
          if (now_ps() - stall_start > stall_worst_ps[p][stall_kind])
            stall_worst_ps[p][stall_kind] = now_ps() - stall_start;
          if (stall_printed(now_ps() - stall_start))
            $display("tb: %0d ps: port %0d receive stalled %0.3f us by %s", now_ps(), p,
                     real'(now_ps() - stall_start) / 1.0e6, STALL_NAMES[stall_kind]);
        end

        for (int s = 0; s < 4; s++) begin
          if (dut.hub.head_valid[p][s] && !(dut.hub.port_grant[p] && dut.hub.load_shard == 2'(s))) begin
            if (dut.shard_req_valid[s])                                         cause = 0;
            else if (dut.hub.shard_loading[s] || dut.hub.loading)               cause = 1;
            else if (dut.hub.queue_block[p][s])                                 cause = 2;
            else if (dut.hub.head_reference[p][s] && !dut.hub.release_ok[p][s]) cause = 3;
            else if (!dut.hub.reserve_ok[p])                                    cause = 4;
            else                                                                cause = 5;
            head_cycles[p][dut.hub.head_reference[p][s]][cause]++;
            if (!head_waiting[s]) begin
              head_waiting[s] = 1'b1;
              head_start[s]   = now_ps();
              head_kind[s]    = cause;
            end
            if (cause < head_kind[s]) head_kind[s] = cause;
          end else if (head_waiting[s]) begin
            head_waiting[s] = 1'b0;
            if (now_ps() - head_start[s] > head_worst_ps[p][head_kind[s]])
              head_worst_ps[p][head_kind[s]] = now_ps() - head_start[s];
            if (stall_printed(now_ps() - head_start[s]))
              $display("tb: %0d ps: port %0d queue head of shard %0d waited %0.3f us, mostly for %s", now_ps(), p, s,
                       real'(now_ps() - head_start[s]) / 1.0e6, HEAD_NAMES[head_kind[s]]);
          end
        end
      end
    end
  end

  task automatic report_stalls();
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < STALL_CAUSES; c++)
        $display("RESULT receive_stall port %0d %s cycles %0d longest_us %0.3f", p, STALL_NAMES[c],
                 stall_cycles[p][c], real'(stall_worst_ps[p][c]) / 1.0e6);
      for (int c = 0; c < HEAD_CAUSES; c++)
        $display("RESULT queue_head_wait port %0d %s lookup_cycles %0d reference_cycles %0d longest_us %0.3f", p,
                 HEAD_NAMES[c], head_cycles[p][0][c], head_cycles[p][1][c], real'(head_worst_ps[p][c]) / 1.0e6);
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // LOAD AT THE REFERENCE RATE
  // Both hosts at 500,000 requests per second, the reference mix and 10% misses. The steady state runs from a
  // quarter of the nominal issue time, when the cache is warm, to 95% of it, before the hosts run out.
  task automatic test_load();
    longint interval_ps, tick_ps, span_ps, start_ps, worst_ps, steady_worst_ps;
    real    rate;
    power_up();
    start_rate();
    set_traffic(operations, 2000, 10);
    interval_ps = longint'(soc0.interval_ns) * 1000;
    start_ps = now_ps();
    span_ps  = longint'(operations) * interval_ps;
    find_tick(tick_ps);
    wait_grid(tick_ps, interval_ps, start_ps + span_ps / 4);
    open_window();
    wait_grid(tick_ps, interval_ps, start_ps + span_ps * 95 / 100);
    close_window(rate);
    while (soc0.issued < soc0.operations || soc1.issued < soc1.operations) #1000000;
    drain(3000);
    rate_start_ps  = window_start_ps;
    rate_end_ps    = window_end_ps;
    rate_start_ops = window_start_issued;
    rate_end_ops   = window_end_issued;

    report_latency("all", 0, 64'h7FFF_FFFF_FFFF_FFFF, worst_ps);
    report_latency("steady", window_start_ps, window_end_ps, steady_worst_ps);
    report_slow_lookups(window_start_ps, window_end_ps);
    $display("RESULT steady_window_us %0.1f to %0.1f requests %0d rate_ops_per_s %0.0f offered_ops_per_s %0.0f",
             real'(window_start_ps) / 1.0e6, real'(window_end_ps) / 1.0e6, window_end_issued - window_start_issued,
             rate, 2.0e12 / real'(interval_ps));
    $display("RESULT latencies_merged %0d", latencies_merged);
    report_stalls();
    if (latency_count < operations / 2)
      fail(now_ps(), $sformatf("only %0d cached lookups measured", latency_count));
    if (worst_ps > LATENCY_LIMIT_PS)
      fail(now_ps(), $sformatf("a cached lookup took %0.3f us, the limit is 4 us", real'(worst_ps) / 1.0e6));
    if (rate < RATE_TARGET)
      fail(now_ps(), $sformatf("achieved %0.0f operations per second in the steady state, the target is 1,000,000",
                               rate));
    finish_run(1'b0);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // SATURATION
  // The offered rate rises by 200,000 requests per second a step, from the reference rate, until the achieved
  // rate grows by less than 2% from one step to the next. Each step settles for 100 us and is measured over
  // 1 ms on its own tick grid.
  task automatic test_saturation();
    longint interval_ps, tick_ps, worst_ps;
    real    offered, rate, best, previous;
    int     step;
    power_up();
    start_rate();
    set_traffic(1000000, 2000, 10);
    wait_us(200);
    best     = 0.0;
    previous = 0.0;
    for (step = 0; step < 16; step++) begin
      offered     = 1.0e6 + 2.0e5 * step;
      interval_ps = longint'(2.0e12 / offered);
      soc0.interval_ns = int'(interval_ps / 1000);
      soc1.interval_ns = int'(interval_ps / 1000);
      interval_ps = longint'(soc0.interval_ns) * 1000;
      find_tick(tick_ps);
      wait_grid(tick_ps, interval_ps, now_ps() + 64'd100000000);
      open_window();
      wait_grid(tick_ps, interval_ps, now_ps() + 64'd1000000000);
      close_window(rate);
      report_latency($sformatf("step%0d", step), window_start_ps, window_end_ps, worst_ps);
      $display("RESULT step%0d offered_ops_per_s %0.0f achieved_ops_per_s %0.0f", step,
               2.0e12 / real'(interval_ps), rate);
      if (rate > best) best = rate;
      if (step > 0 && rate < previous * 1.02) break;
      previous = rate;
    end
    soc0.operations = soc0.issued;
    soc1.operations = soc1.issued;
    drain(3000);
    $display("RESULT saturation_ops_per_s %0.0f headroom_ops_per_s %0.0f headroom_percent %0.1f", best,
             best - RATE_TARGET, (best - RATE_TARGET) / RATE_TARGET * 100.0);
    if (best < RATE_TARGET)
      fail(now_ps(), $sformatf("the achieved rate saturates at %0.0f operations per second, below 1,000,000", best));
    rate_start_ps = 0;
    rate_end_ps   = 0;
    finish_run(1'b0);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // FULL-LENGTH RUN
  // The reference mix and rate, with the missing tenth of the requests walking the directory sets in order: miss
  // m goes to shard m mod 4, set (m / 4) mod 8192, with a fresh tag on every pass over the sets. Two passes fill
  // every slot, and each later miss evicts. Half of the REFERENCEs go to the two pages of the set that the walk
  // reaches four misses later, so that victims are often dirty or flushing when their set is missed.
  int          walk_next;                  // next miss of the walk
  bit [14:0]   walk_tag_base;
  bit [29:0]   resident [$];               // buckets brought in by the walk, newest last
  bit [255:0]  bucket_fps [bit [29:0]][$]; // fingerprints the hosts referenced, by bucket
  int          mix_issued [2][4];          // per host: LOOKUP, REFERENCE, DEREFERENCE, misses

  function automatic bit [29:0] walk_bucket(input int miss);
    bit [14:0] tag;
    tag = walk_tag_base + 15'((miss / 32768) * 977);
    return {tag, 13'((miss / 4) % 8192), 2'(miss % 4)};
  endfunction

  function automatic bit host_ready(input int host);
    if (host == 0) return !soc0.recovering && soc0.waiting_reply < soc0.window && soc0.link.queued() < 8;
    return !soc1.recovering && soc1.waiting_reply < soc1.window && soc1.link.queued() < 8;
  endfunction

  task automatic host_issue(input int host, input bit [7:0] kind, input bit [255:0] fp);
    if (host == 0)
      soc0.issue(kind, fp, kind == REFERENCE ? soc0.extent_for(fp) : 64'd0, soc0.take_token());
    else
      soc1.issue(kind, fp, kind == REFERENCE ? soc1.extent_for(fp) : 64'd0, soc1.take_token());
  endtask

  // A fingerprint of a cached page that the host holds a reference to and does not drop yet.
  function automatic bit pick_dereference(input int host, output bit [255:0] fp);
    int count;
    count = host == 0 ? soc0.map_fps.size() : soc1.map_fps.size();
    for (int attempt = 0; attempt < 8 && count != 0; attempt++) begin
      if (host == 0) begin
        fp = soc0.map_fps[$urandom_range(count - 1)];
        if (soc0.map_refs[fp] > soc0.map_dropping[fp] && cached_slot(bucket_of(fp)) >= 0) begin
          soc0.map_dropping[fp]++;
          return 1'b1;
        end
      end else begin
        fp = soc1.map_fps[$urandom_range(count - 1)];
        if (soc1.map_refs[fp] > soc1.map_dropping[fp] && cached_slot(bucket_of(fp)) >= 0) begin
          soc1.map_dropping[fp]++;
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // A cached bucket brought in by the walk, or the newest one.
  function automatic bit [29:0] pick_resident();
    bit [29:0] bucket;
    for (int attempt = 0; attempt < 16; attempt++) begin
      bucket = resident[$urandom_range(resident.size() - 1)];
      if (cached_slot(bucket) >= 0) return bucket;
    end
    return resident[resident.size() - 1];
  endfunction

  // One of the two pages of the set that miss m will hit, whichever the directory holds.
  function automatic bit [29:0] pick_victim_page(input int miss, input int way);
    bit [29:0] target;
    bit [35:0] word;
    target = walk_bucket(miss);
    word   = directory_shadow[target[1:0]][target[14:2]];
    if (way_state(word, way) == nd_pkg::WAY_INVALID) return pick_resident();
    return {way_tag(word, way), target[14:2], target[1:0]};
  endfunction

  function automatic bit [255:0] pick_fp(input bit [29:0] bucket, input int known_percent);
    if (bucket_fps.exists(bucket) && bucket_fps[bucket].size() != 0 &&
        ($urandom_range(99) < known_percent || bucket_fps[bucket].size() >= 10))
      return bucket_fps[bucket][$urandom_range(bucket_fps[bucket].size() - 1)];
    return soc0.random_fp(bucket);
  endfunction

  function automatic bit known_in(input bit [29:0] bucket, input bit [255:0] fp);
    foreach (bucket_fps[bucket][i]) if (bucket_fps[bucket][i] == fp) return 1'b1;
    return 1'b0;
  endfunction

  task automatic directed_request(input int host);
    int         draw;
    bit [29:0]  bucket;
    bit [255:0] fp;
    bit [7:0]   kind;
    draw = $urandom_range(99);
    kind = draw < 80 ? LOOKUP : draw < 95 ? REFERENCE : DEREFERENCE;
    if (kind == DEREFERENCE) begin
      if (pick_dereference(host, fp)) begin
        mix_issued[host][2]++;
        host_issue(host, DEREFERENCE, fp);
        return;
      end
      kind = LOOKUP;
    end

    // The tenth that misses, spread over LOOKUP and REFERENCE so that misses are 10% of all requests.
    if (resident.size() == 0 || $urandom_range(949) < 100) begin
      bucket = walk_bucket(walk_next);
      walk_next++;
      resident.push_back(bucket);
      if (resident.size() > 65536) void'(resident.pop_front());
      mix_issued[host][3]++;
    end else if (kind == REFERENCE && $urandom_range(1) == 0) begin
      bucket = pick_victim_page(walk_next + 4, $urandom_range(1));
    end else begin
      bucket = pick_resident();
    end

    fp = pick_fp(bucket, kind == LOOKUP ? 90 : 70);
    if (kind == REFERENCE) begin
      if (!bucket_fps.exists(bucket)) bucket_fps[bucket] = {};
      if (bucket_fps[bucket].size() < 10 && !known_in(bucket, fp)) bucket_fps[bucket].push_back(fp);
      mix_issued[host][1]++;
    end else begin
      mix_issued[host][0]++;
    end
    host_issue(host, kind, fp);
  endtask

  task automatic directed_traffic(input int host, input longint interval_ps);
    forever begin
      #(interval_ps);
      if ((host == 0 ? soc0.issued >= soc0.operations : soc1.issued >= soc1.operations)) return;
      if (host_ready(host)) directed_request(host);
    end
  endtask

  task automatic test_full();
    longint interval_ps, steady_ps, worst_ps, steady_worst_ps, last_report;
    real    rate;
    power_up();
    walk_tag_base = 15'($urandom);
    interval_ps   = 64'd2000000;
    soc0.operations = operations;
    soc1.operations = operations;
    soc0.traffic_on = 1'b0;
    soc1.traffic_on = 1'b0;
    start_rate();

    // Ticks start on a whole interval, so the rate window below can sit half an interval off them.
    #(interval_ps - now_ps() % interval_ps);
    fork
      directed_traffic(0, interval_ps);
      directed_traffic(1, interval_ps);
      begin
        last_report = now_ps();
        while (soc0.issued < soc0.operations || soc1.issued < soc1.operations) begin
          #1000000;
          if (window_start_ps == 0 && directory_full_ps[0] != 0 && directory_full_ps[1] != 0 &&
              directory_full_ps[2] != 0 && directory_full_ps[3] != 0) begin
            wait_grid(0, interval_ps, now_ps());
            open_window();
          end
          if (now_ps() - last_report >= 64'd1000000000) begin
            last_report = now_ps();
            $display("PROGRESS %0.0f us issued %0d done %0d misses %0d held %0d %0d %0d %0d dirty_evictions %0d clean_evictions %0d snapshots %0d acks %0d latency_max_us %0.3f",
                     real'(now_ps()) / 1.0e6, issued_both(), operations_done, walk_next,
                     slots_held[0], slots_held[1], slots_held[2], slots_held[3],
                     dirty_evictions[0] + dirty_evictions[1] + dirty_evictions[2] + dirty_evictions[3],
                     clean_evictions[0] + clean_evictions[1] + clean_evictions[2] + clean_evictions[3],
                     snapshots_streamed[0] + snapshots_streamed[1] + snapshots_streamed[2] + snapshots_streamed[3],
                     acks_taken[0] + acks_taken[1] + acks_taken[2] + acks_taken[3], real'(latency_max_ps) / 1.0e6);
            $fflush();
          end
          if (window_start_ps != 0 && window_end_ps == 0 &&
              (soc0.issued > soc0.operations - 200 || soc1.issued > soc1.operations - 200)) begin
            wait_grid(0, interval_ps, now_ps());
            close_window(rate);
          end
        end
      end
    join

    drain(5000);
    if (window_start_ps != 0 && window_end_ps != 0) begin
      rate_start_ps  = window_start_ps;
      rate_end_ps    = window_end_ps;
      rate_start_ops = window_start_issued;
      rate_end_ops   = window_end_issued;
    end
    read_counters("full");
    report_directory("full");
    report_latency("all", 0, 64'h7FFF_FFFF_FFFF_FFFF, worst_ps);
    report_latency("steady", window_start_ps, window_end_ps == 0 ? now_ps() : window_end_ps, steady_worst_ps);
    for (int h = 0; h < 2; h++)
      $display("RESULT host%0d mix lookup %0d reference %0d dereference %0d misses %0d", h, mix_issued[h][0],
               mix_issued[h][1], mix_issued[h][2], mix_issued[h][3]);
    $display("RESULT walk misses %0d passes %0.2f", walk_next, real'(walk_next) / 32768.0);
    if (window_end_ps != 0)
      $display("RESULT steady_window_us %0.1f to %0.1f requests %0d rate_ops_per_s %0.0f",
               real'(window_start_ps) / 1.0e6, real'(window_end_ps) / 1.0e6, window_end_issued - window_start_issued,
               rate);
    for (int s = 0; s < 4; s++)
      if (directory_full_ps[s] == 0) fail(now_ps(), $sformatf("shard %0d directory never full", s));
    if (dirty_evictions[0] == 0 || dirty_evictions[1] == 0 || dirty_evictions[2] == 0 || dirty_evictions[3] == 0)
      fail(now_ps(), "a shard evicted no dirty page");
    if (window_end_ps == 0) fail(now_ps(), "no steady-state window after every directory was full");
    else if (rate < RATE_TARGET)
      fail(now_ps(), $sformatf("achieved %0.0f operations per second in the steady state, the target is 1,000,000",
                               rate));
    if (steady_worst_ps > LATENCY_LIMIT_PS || worst_ps > LATENCY_LIMIT_PS)
      fail(now_ps(), $sformatf("a cached lookup took %0.3f us, the limit is 4 us", real'(worst_ps) / 1.0e6));
    finish_run(1'b0);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // POWER CUTS ACROSS THE MIX
  // One cut per run, at a point the seed chooses: anywhere, or during a snapshot, a merge, a flush held at a SoC,
  // a retrain, an SDRAM channel reset, a core reset and its recovery, or a link reset. The epoch period varies
  // with the seed so that flushes and merges are dense in some runs and sparse in others.
  localparam int CUT_KINDS = 10;
  localparam string CUT_NAMES [CUT_KINDS] = '{"anywhere", "snapshot", "merge", "flush_at_soc", "retrain",
                                              "sdram_reset", "core_reset", "link_reset", "in_training",
                                              "in_recovery"};
  localparam int EPOCH_CHOICES [4] = '{10, 25, 50, 100};

  task automatic wait_any_snapshot(input int timeout_us);
    longint deadline;
    deadline = now_ps() + longint'(timeout_us) * 1000000;
    while (!(|(dut.shard_flush_valid & dut.shard_flush_ready & dut.shard_flush_first & ~dut.shard_flush_resend)) &&
           now_ps() < deadline)
      @(posedge dut.clk_core);
  endtask

  task automatic wait_any_merge(input int timeout_us);
    longint deadline;
    deadline = now_ps() + longint'(timeout_us) * 1000000;
    while (!(|(dut.shard_ack_valid & dut.shard_ack_ready)) && now_ps() < deadline) @(posedge dut.clk_core);
  endtask

  // What was in progress at the cut, from the pins and the unit boundaries of nd_top.
  task automatic report_cut_state(input int kind);
    bit snapshot, flush_held, link_down, channel_down, core_down, recovering;
    snapshot     = |dut.shard_flush_valid;
    flush_held   = flushes_pending[0] + flushes_pending[1] != 0;
    link_down    = !soc0.link.link_up || !soc1.link.link_up;
    channel_down = dut.channel_up != 4'hF;
    core_down    = dut.rst_core || !dut.shard_enable;
    recovering   = soc0.recovering || soc1.recovering || soc0.reset_pending || soc1.reset_pending;
    $display("RESULT cut kind %s at_us %0.3f snapshot %0d flush_held %0d link_down %0d channel_down %0d core_reset %0d recovering %0d acks %0d issued %0d",
             CUT_NAMES[kind], real'(now_ps()) / 1.0e6, snapshot, flush_held, link_down, channel_down, core_down,
             recovering, acks_taken[0] + acks_taken[1] + acks_taken[2] + acks_taken[3], issued_both());
  endtask

  task automatic test_cut_mix();
    int kind, host, port;
    kind = seed % CUT_KINDS;
    power_up();
    write_register(0, REG_EPOCH_PERIOD, 32'(EPOCH_CHOICES[(seed / CUT_KINDS) % 4]));
    start_rate();
    set_traffic(1000000, 2000, 10);
    wait_us(40 + $urandom_range(200));
    host = $urandom_range(1);
    port = $urandom_range(1);
    case (kind)
      1: begin
        wait_any_snapshot(500);
        #($urandom_range(3000) * 1000);
      end
      2: begin
        wait_any_merge(500);
        #($urandom_range(1500) * 1000);
      end
      3: begin
        for (int waited = 0; flushes_pending[0] + flushes_pending[1] == 0 && waited < 500000; waited++) #1000;
        #($urandom_range(500) * 1000);
      end
      4: begin
        control(host, 32'(1) << port);
        #($urandom_range(60000) * 1000);
      end
      5: begin
        control(host, 32'(1) << (8 + $urandom_range(3)));
        #($urandom_range(4000) * 1000);
      end
      6: begin
        if (host == 0) soc0.post_register_write(REG_CONTROL, 32'h10);
        else           soc1.post_register_write(REG_CONTROL, 32'h10);
        #($urandom_range(200000) * 1000);
      end
      7: begin
        control(1 - port, 32'(1) << ($urandom_range(1) == 0 ? 12 + port : 14 + port));
        #($urandom_range(50000) * 1000);
      end
      // The retrain request is only posted, so the cut can fall inside the training that follows.
      8: begin
        if (host == 0) soc0.post_register_write(REG_CONTROL, 32'(1) << port);
        else           soc1.post_register_write(REG_CONTROL, 32'(1) << port);
        #($urandom_range(15000) * 1000);
      end
      9: begin
        if (host == 0) soc0.post_register_write(REG_CONTROL, 32'h10);
        else           soc1.post_register_write(REG_CONTROL, 32'h10);
        #($urandom_range(40000) * 1000);
      end
      default: #($urandom_range(100000) * 1000);
    endcase
    report_cut_state(kind);
    rate_end_ps  = now_ps();
    rate_end_ops = operations_done;
    finish_run(1'b1);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // MEMORY ERRORS UNDER LOAD
  // A single-bit and a double-bit error each go into an entry of a live page, a snapshot slot holding a flush
  // in flight, and a page header, while both hosts run the reference load. A single-bit error must be corrected
  // and counted, and the default log mask keeps it out of the error log. A double-bit error must be counted and
  // logged, and the page must follow the refill and FAILED rules, which the record check judges together with the
  // durable invariant.
  function automatic bit [39:0] sdram_peek(input int channel, input int address);
    case (channel)
      0: return sdram0.peek(address);
      1: return sdram1.peek(address);
      2: return sdram2.peek(address);
      default: return sdram3.peek(address);
    endcase
  endfunction

  function automatic int sdram_reads_of(input int channel, input int address);
    case (channel)
      0: return sdram0.reads_of(address);
      1: return sdram1.reads_of(address);
      2: return sdram2.reads_of(address);
      default: return sdram3.reads_of(address);
    endcase
  endfunction

  task automatic sdram_inject(input int channel, input int address, input int bits);
    int first, second;
    case (channel)
      0: sdram0.inject_error(address, bits, first, second);
      1: sdram1.inject_error(address, bits, first, second);
      2: sdram2.inject_error(address, bits, first, second);
      default: sdram3.inject_error(address, bits, first, second);
    endcase
    record(now_ps(), $sformatf("ecc inject ch=%0d addr=%0h bits=%0d", channel, address, bits));
    $display("tb: %0d ps: %0d-bit error at channel %0d word %06x (bits %0d %0d)", now_ps(), bits, channel, address,
             first, second);
  endtask

  // Entry index of fp in the live page of a slot, read from the part, or -1.
  function automatic int live_entry(input int channel, input int slot, input bit [255:0] fp);
    bit [31:0] map;
    map = sdram_peek(channel, page_word_address(slot, 1'b0, 2))[31:0];
    for (int k = 0; k < 10; k++)
      if (map[k] && sdram_peek(channel, page_word_address(slot, 1'b0, 8 + 12 * k))[31:0] == fp[255:224] &&
          sdram_peek(channel, page_word_address(slot, 1'b0, 8 + 12 * k + 7))[31:0] == fp[31:0])
        return k;
    return -1;
  endfunction

  function automatic int live_entries(input int channel, input int slot);
    return $countones(sdram_peek(channel, page_word_address(slot, 1'b0, 2))[9:0]);
  endfunction

  bit [29:0] error_buckets [$];

  function automatic bit used_for_error(input bit [29:0] bucket);
    foreach (error_buckets[i]) if (error_buckets[i] == bucket) return 1'b1;
    return 1'b0;
  endfunction

  // The log holds 16 entries, so it is emptied after every injection.
  int logged_corrected [4], logged_uncorrectable [4];

  task automatic pop_error_log();
    bit [31:0] value;
    int        count;
    soc0.register_access(1'b0, 16'h0400, 32'd0, value);
    count = int'(value);
    for (int i = 0; i < count; i++) begin
      soc0.register_access(1'b0, 16'h0404, 32'd0, value);
      $display("RESULT error_log entry %08x", value);
      if (value[31:24] >= 8'h20 && value[31:24] < 8'h24 && value[23:16] == 8'd6) logged_corrected[value[25:24]]++;
      if (value[31:24] >= 8'h20 && value[31:24] < 8'h24 && value[23:16] == 8'd7) logged_uncorrectable[value[25:24]]++;
    end
  endtask

  // A referenced fingerprint whose page is cached, on a page not used by an earlier injection.
  task automatic pick_cached_fp(input int channel, input int want_room, output bit [255:0] fp, output int slot);
    bit [29:0] bucket;
    for (int attempt = 0; attempt < 4000; attempt++) begin
      fp     = known_fps[$urandom_range(known_fps.size() - 1)];
      bucket = bucket_of(fp);
      slot   = cached_slot(bucket);
      if (slot >= 0 && int'(bucket[1:0]) == channel && !used_for_error(bucket) &&
          live_entry(channel, slot, fp) >= 0 &&
          (want_room == 0 || live_entries(int'(bucket[1:0]), slot) < 10)) begin
        error_buckets.push_back(bucket);
        return;
      end
      if (attempt % 100 == 99) #1000000;
    end
    fail(now_ps(), "no cached page with an entry found for an injection");
    slot = -1;
  endtask

  // Waits until the controller has read the bad word, or up to timeout_us.
  task automatic wait_read(input int channel, input int address, input int timeout_us, input string what);
    for (int waited = 0; waited < timeout_us; waited++) begin
      if (sdram_reads_of(channel, address) > 0) begin
        $display("tb: %s read after %0d us", what, waited);
        return;
      end
      if (sdram_reads_of(channel, address) < 0) begin
        $display("tb: %s overwritten after %0d us before any read", what, waited);
        return;
      end
      #1000000;
    end
    $display("tb: %s not read within %0d us", what, timeout_us);
  endtask

  // LOOKUP of fp from host 0, outside the random traffic.
  task automatic probe_lookup(input bit [255:0] fp);
    soc0.issue(LOOKUP, fp, 64'd0, soc0.take_token());
    soc0.operations++;
  endtask

  int injected_shards_single [4], injected_shards_double [4];

  task automatic inject_live_entry(input int channel, input int bits);
    bit [255:0] fp, fresh;
    int         slot, k, address;
    pick_cached_fp(channel, bits == 2 ? 1 : 0, fp, slot);
    if (slot < 0) return;
    if (bits == 2) begin
      // A fresh insert, hit before its first snapshot: the unflushed-insert case.
      fresh = soc0.random_fp(bucket_of(fp));
      soc0.issue(REFERENCE, fresh, soc0.extent_for(fresh), soc0.take_token());
      soc0.operations++;
      for (int waited = 0; waited < 200 && live_entry(channel, slot, fresh) < 0; waited++) #100000;
      k = live_entry(channel, slot, fresh);
      if (k < 0) begin
        fail(now_ps(), "the fresh insert for the double-bit case never reached the live page");
        return;
      end
      fp = fresh;
      address = page_word_address(slot, 1'b0, 8 + 12 * k + 11);
    end else begin
      k = live_entry(channel, slot, fp);
      address = page_word_address(slot, 1'b0, 8 + 12 * k + 10);
    end
    sdram_inject(channel, address, bits);
    if (bits == 2) injected_shards_double[channel]++; else injected_shards_single[channel]++;
    probe_lookup(fp);
    wait_read(channel, address, 300, $sformatf("%0d-bit live entry error", bits));
  endtask

  task automatic inject_header(input int channel, input int bits);
    bit [255:0] fp;
    int         slot, address;
    pick_cached_fp(channel, 0, fp, slot);
    if (slot < 0) return;
    address = page_word_address(slot, 1'b0, 3 + $urandom_range(4));
    sdram_inject(channel, address, bits);
    if (bits == 2) injected_shards_double[channel]++; else injected_shards_single[channel]++;
    probe_lookup(fp);
    wait_read(channel, address, 300, $sformatf("%0d-bit header error", bits));
  endtask

  // The page is changed, its flush is held at both SoCs past FLUSH_TIMEOUT, and the error goes into the snapshot
  // slot, which the re-send reads.
  task automatic inject_snapshot(input int channel, input int bits);
    bit [255:0] fp;
    int         slot, address, gated, resent;
    pick_cached_fp(channel, 0, fp, slot);
    if (slot < 0) return;
    gated = soc0.flushes_gated + soc1.flushes_gated;
    soc0.gate_bucket = bucket_of(fp);
    soc1.gate_bucket = bucket_of(fp);
    soc0.flush_gate_on = 1'b1;
    soc1.flush_gate_on = 1'b1;
    soc0.issue(REFERENCE, fp, soc0.extent_for(fp), soc0.take_token());
    soc0.operations++;
    for (int waited = 0; waited < 600 && soc0.flushes_gated + soc1.flushes_gated == gated; waited++) #1000000;
    if (soc0.flushes_gated + soc1.flushes_gated == gated) begin
      fail(now_ps(), "no flush of the page for the snapshot case within 600 us");
    end else begin
      resent  = flushes_resent[channel];
      address = page_word_address(slot, 1'b1, 8 + 12 * live_entry(channel, slot, fp) + 10);
      sdram_inject(channel, address, bits);
      if (bits == 2) injected_shards_double[channel]++; else injected_shards_single[channel]++;
      wait_read(channel, address, 300, $sformatf("%0d-bit snapshot error", bits));
      for (int waited = 0; waited < 100 && flushes_resent[channel] == resent; waited++) #1000000;
      $display("tb: flushes re-sent on shard %0d during the snapshot case: %0d", channel,
               flushes_resent[channel] - resent);
      // The re-send reads the bad slot, so it must still leave, corrected or rebuilt.
      if (flushes_resent[channel] == resent)
        fail(now_ps(), $sformatf("no flush re-sent on shard %0d after the %0d-bit error in its snapshot slot",
                                 channel, bits));
    end
    soc0.flush_gate_on = 1'b0;
    soc1.flush_gate_on = 1'b0;
  endtask

  task automatic test_memory_errors();
    bit [31:0] corrected [4], uncorrectable [4];
    power_up();
    write_register(0, REG_FLUSH_TIMEOUT, 32'd30);
    start_rate();
    set_traffic(operations, 2000, 10);
    wait_us(200);

    inject_live_entry(0, 1);
    wait_us(20);
    pop_error_log();
    inject_header(1, 1);
    wait_us(20);
    pop_error_log();
    inject_snapshot(2, 1);
    wait_us(20);
    pop_error_log();
    inject_live_entry(3, 2);
    wait_us(40);
    pop_error_log();
    inject_header(2, 2);
    wait_us(40);
    pop_error_log();
    inject_snapshot(1, 2);
    wait_us(40);
    pop_error_log();

    drain(4000);

    // COUNTERS AND ERROR LOG
    for (int s = 0; s < 4; s++) begin
      soc0.register_access(1'b0, 16'h0200 + 16'(32 * s + 4 * 6), 32'd0, corrected[s]);
      soc0.register_access(1'b0, 16'h0200 + 16'(32 * s + 4 * 7), 32'd0, uncorrectable[s]);
    end
    pop_error_log();
    for (int s = 0; s < 4; s++) begin
      $display("RESULT shard%0d injected single %0d double %0d counted corrected %0d uncorrectable %0d logged %0d %0d",
               s, injected_shards_single[s], injected_shards_double[s], corrected[s], uncorrectable[s],
               logged_corrected[s], logged_uncorrectable[s]);
      if (injected_shards_single[s] != 0 && corrected[s] == 0)
        fail(now_ps(), $sformatf("shard %0d counted no corrected error", s));
      if (logged_corrected[s] != 0)
        fail(now_ps(), $sformatf("shard %0d logged %0d corrected errors under the default log mask", s,
                                 logged_corrected[s]));
      if (injected_shards_double[s] != 0 && uncorrectable[s] == 0)
        fail(now_ps(), $sformatf("shard %0d counted no uncorrectable error", s));
      if (injected_shards_double[s] != 0 && logged_uncorrectable[s] == 0)
        fail(now_ps(), $sformatf("shard %0d logged no uncorrectable error", s));
    end
    $display("RESULT injected single %0d double %0d", sdram0.injected_single + sdram1.injected_single +
             sdram2.injected_single + sdram3.injected_single, sdram0.injected_double + sdram1.injected_double +
             sdram2.injected_double + sdram3.injected_double);
    finish_run(1'b0);
  endtask
