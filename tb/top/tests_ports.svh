  // ---------------------------------------------------------------------------------------------------------------
  // PORT LOSS, RESET, FULL TABLE, REGISTER AND ORDERING TESTS

  localparam longint CACHED_LIMIT_PS = 4_000_000;    // cached lookup, requirement
  localparam longint RESEND_LIMIT_PS = 10_000_000;   // fill re-sent, or first flush copy, after its port went down
  localparam longint RESEND_NEXT_PS  = 3_000_000;    // each further flush copy on the surviving port
  localparam int     STATUS_RUNNING  = 32'h2F1F;

  // PORT STATE SEEN INSIDE THE IMAGE
  // Every change of link_up is recorded at the time it happens. A test that must time something from a fall waits
  // for the fall to appear here, never for link_up itself, because the record is written after link_up has changed.
  longint port_down_ps [2][$], port_up_ps [2][$];

  for (genvar p = 0; p < 2; p++) begin : g_port_state
    always @(negedge dut.link_up[p]) port_down_ps[p].push_back(now_ps());
    always @(posedge dut.link_up[p]) port_up_ps[p].push_back(now_ps());
  end

  function automatic int downs_since(input int port, input longint from_ps);
    int count;
    count = 0;
    foreach (port_down_ps[port][i]) if (port_down_ps[port][i] >= from_ps) count++;
    return count;
  endfunction

  // THE FIRST WORD OF A MESSAGE IS TAKEN ONLY WHILE THE PORT IS UP
  // A message whose first word was taken is still taken to its end, so only first words count.
  bit rsp_in_message [2], blk_in_message [2];

  always @(posedge dut.clk_core) begin
    for (int p = 0; p < 2; p++) begin
      bit first_grant;
      first_grant = (dut.port_rsp_valid[p] && dut.port_rsp_ready[p] && !rsp_in_message[p]) ||
                    (dut.port_blk_valid[p] && dut.port_blk_ready[p] && !blk_in_message[p]);
      if (!dut.rst_core && !dut.link_up[p] && first_grant) begin
        reset_transfer_violations++;
        fail(now_ps(), $sformatf("port %0d took the first word of a message while down", p));
      end
      if (dut.port_rsp_valid[p] && dut.port_rsp_ready[p]) rsp_in_message[p] = !dut.port_rsp_last[p];
      if (dut.port_blk_valid[p] && dut.port_blk_ready[p]) blk_in_message[p] = !dut.port_blk_last[p];
      if (dut.rst_core) begin
        rsp_in_message[p] = 1'b0;
        blk_in_message[p] = 1'b0;
      end
    end
  end

  // No command reaches the SDRAM pins while the channel's own reset is asserted.
  // The pins are checked once the reset has been seen for five clocks. It passes a two-flop synchronizer, the
  // sequencer and the I/O flop first.
  int sdram_reset_cycles [4];

  always @(posedge dut.clk_sdram) begin
    for (int c = 0; c < 4; c++) begin
      sdram_reset_cycles[c] = dut.rst_sdram[c] ? sdram_reset_cycles[c] + 1 : 0;
      if (sdram_reset_cycles[c] > 5 && !sd_cs_n[c] && !(sd_ras_n[c] && sd_cas_n[c] && sd_we_n[c])) begin
        reset_transfer_violations++;
        fail(now_ps(), $sformatf("SDRAM channel %0d issued command %b%b%b in reset", c, sd_ras_n[c], sd_cas_n[c],
                                 sd_we_n[c]));
      end
    end
  end

  // FIRST CYCLE AFTER A RESET
  // Core: the ports restart their link layers, so the first core cycle must show no grant and nothing received.
  // SDRAM channel: an access the shard holds is offered in the first cycle the channel is up and must be taken
  // there. Management: a register request held through the reset must be taken once it ends.
  bit     core_reset_was, mgmt_reset_was;
  bit     channel_up_was [4], channel_reset_seen_any [4];
  int     first_cycle_probes, first_cycle_taken, first_cycle_refused, first_cycle_idle;
  longint mgmt_reset_end_ps;
  longint core_reset_end_ps;

  always @(posedge dut.clk_core) begin
    if (core_reset_was && !dut.rst_core) begin
      core_reset_end_ps = now_ps();
      first_cycle_probes++;
      for (int p = 0; p < 2; p++)
        if (dut.port_rsp_ready[p] || dut.port_blk_ready[p] || dut.port_rx_valid[p])
          fail(now_ps(), $sformatf("port %0d ready or valid in the first cycle after a core reset", p));
    end
    core_reset_was = dut.rst_core;

    for (int c = 0; c < 4; c++) begin
      if (!channel_up_was[c] && dut.channel_up[c] && !dut.rst_core && channel_reset_seen_any[c]) begin
        first_cycle_probes++;
        if (!dut.mem_cmd_valid[c]) first_cycle_idle++;
        else if (dut.mem_cmd_ready[c]) first_cycle_taken++;
        else begin
          first_cycle_refused++;
          fail(now_ps(), $sformatf("channel %0d refused the access offered in its first cycle up", c));
        end
        $display("tb: channel %0d up at %0d ps, first-cycle access %s", c, now_ps(),
                 !dut.mem_cmd_valid[c] ? "not offered" : dut.mem_cmd_ready[c] ? "taken" : "refused");
      end
      channel_up_was[c] = dut.channel_up[c];
    end
  end

  always @(posedge dut.clk_core)
    for (int c = 0; c < 4; c++) if (dut.control_sdram_reset[c]) channel_reset_seen_any[c] = 1'b1;

  always @(posedge clk_ref) begin
    if (mgmt_reset_was && !dut.rst_mgmt) mgmt_reset_end_ps = now_ps();
    mgmt_reset_was = dut.rst_mgmt;
  end

  // SOC ACCESS BY NUMBER
  task automatic hold_bulk(input int host, input bit hold);
    if (host == 0) soc0.bulk_hold = hold; else soc1.bulk_hold = hold;
  endtask

  function automatic bit link_of_up(input int host);
    return host == 0 ? soc0.link.link_up : soc1.link.link_up;
  endfunction

  // REGISTER ACCESS
  // One server per host takes the accesses of these tests from a queue, so Verilator inlines the access code twice
  // rather than at every check.
  bit [80:0] register_jobs [2][$];        // {ticket, write, address, data}
  bit [31:0] register_answers [int];
  int        register_tickets;

  initial forever begin
    bit [80:0] job;
    bit [31:0] result;
    while (register_jobs[0].size() == 0) #20000;
    job = register_jobs[0].pop_front();
    soc0.register_access(job[48], job[47:32], job[31:0], result);
    register_answers[int'(job[80:49])] = result;
  end

  initial forever begin
    bit [80:0] job;
    bit [31:0] result;
    while (register_jobs[1].size() == 0) #20000;
    job = register_jobs[1].pop_front();
    soc1.register_access(job[48], job[47:32], job[31:0], result);
    register_answers[int'(job[80:49])] = result;
  end

  task automatic register_job(input int host, input bit write, input bit [15:0] address, input bit [31:0] data,
                              output bit [31:0] result);
    int ticket;
    ticket = register_tickets++;
    register_jobs[host].push_back({32'(ticket), write, address, data});
    while (!register_answers.exists(ticket)) #20000;
    result = register_answers[ticket];
    register_answers.delete(ticket);
  endtask

  task automatic read_register(input int host, input bit [15:0] address, output bit [31:0] value);
    register_job(host, 1'b0, address, 32'd0, value);
  endtask

  task automatic set_register(input int host, input bit [15:0] address, input bit [31:0] value);
    bit [31:0] unused;
    register_job(host, 1'b1, address, value, unused);
  endtask

  task automatic expect_register(input int host, input bit [15:0] address, input bit [31:0] expected,
                                 input string what);
    bit [31:0] value;
    read_register(host, address, value);
    if (value != expected)
      fail(now_ps(), $sformatf("%s: host %0d read %04x as %08x, expected %08x", what, host, address, value,
                               expected));
  endtask

  // Known fingerprints of one shard, for directed traffic.
  function automatic bit [255:0] known_fp_of_shard(input int shard);
    for (int attempt = 0; attempt < 200 && known_fps.size() != 0; attempt++) begin
      bit [255:0] fp;
      fp = known_fps[$urandom_range(known_fps.size() - 1)];
      if (int'(fp[227:226]) == shard) return fp;
    end
    return soc0.random_fp({28'($urandom), 2'(shard)});
  endfunction

  // SURVIVING PORT
  // Cached lookups of the host sent inside the window, against the 4 us requirement.
  task automatic check_cached_latency(input int host, input longint from_ps, input longint to_ps, input string what);
    longint worst;
    int     count, over;
    worst = 0;
    count = 0;
    over  = 0;
    if (host == 0) begin
      foreach (soc0.cached_sent[i])
        if (soc0.cached_sent[i] >= from_ps && soc0.cached_sent[i] <= to_ps) begin
          count++;
          if (soc0.cached_arrival[i] - soc0.cached_sent[i] > worst) worst = soc0.cached_arrival[i] - soc0.cached_sent[i];
          if (soc0.cached_arrival[i] - soc0.cached_sent[i] > CACHED_LIMIT_PS) over++;
        end
    end else begin
      foreach (soc1.cached_sent[i])
        if (soc1.cached_sent[i] >= from_ps && soc1.cached_sent[i] <= to_ps) begin
          count++;
          if (soc1.cached_arrival[i] - soc1.cached_sent[i] > worst) worst = soc1.cached_arrival[i] - soc1.cached_sent[i];
          if (soc1.cached_arrival[i] - soc1.cached_sent[i] > CACHED_LIMIT_PS) over++;
        end
    end
    $display("RESULT %s host %0d cached_lookups %0d over_4us %0d max_us %0.3f", what, host, count, over,
             real'(worst) / 1.0e6);
    if (count == 0) fail(now_ps(), $sformatf("%s: no cached lookup of host %0d measured", what, host));
    if (over != 0)
      fail(now_ps(), $sformatf("%s: %0d cached lookups of host %0d over 4 us, longest %0.3f us", what, over, host,
                               real'(worst) / 1.0e6));
  endtask

  // Reply gap: after each reply, the next one must come within 4 us of the moment the port owes a fast reply,
  // that is a cached lookup or a DEREFERENCE outstanding or sent since (specification, resets and port loss).
  task automatic check_reply_gaps(input int host, input longint from_ps, input longint to_ps, input string what);
    longint replies [$], fast_sent [$], fast_arrival [$];
    longint longest, deadline, start;
    int     gaps, breaches;
    if (host == 0) begin
      foreach (soc0.reply_times[i]) if (soc0.reply_times[i] >= from_ps && soc0.reply_times[i] <= to_ps)
        replies.push_back(soc0.reply_times[i]);
      foreach (soc0.cached_sent[i]) begin fast_sent.push_back(soc0.cached_sent[i]); fast_arrival.push_back(soc0.cached_arrival[i]); end
      foreach (soc0.parked_sent[i]) begin fast_sent.push_back(soc0.parked_sent[i]); fast_arrival.push_back(soc0.parked_arrival[i]); end
    end else begin
      foreach (soc1.reply_times[i]) if (soc1.reply_times[i] >= from_ps && soc1.reply_times[i] <= to_ps)
        replies.push_back(soc1.reply_times[i]);
      foreach (soc1.cached_sent[i]) begin fast_sent.push_back(soc1.cached_sent[i]); fast_arrival.push_back(soc1.cached_arrival[i]); end
      foreach (soc1.parked_sent[i]) begin fast_sent.push_back(soc1.parked_sent[i]); fast_arrival.push_back(soc1.parked_arrival[i]); end
    end
    replies.sort();
    longest  = 0;
    gaps     = 0;
    breaches = 0;
    for (int i = 1; i < replies.size(); i++) begin
      gaps++;
      if (replies[i] - replies[i - 1] > longest) longest = replies[i] - replies[i - 1];
      deadline = 64'h7FFF_FFFF_FFFF_FFFF;
      foreach (fast_sent[j])
        if (fast_arrival[j] > replies[i - 1] && fast_sent[j] < replies[i]) begin
          start = fast_sent[j] > replies[i - 1] ? fast_sent[j] : replies[i - 1];
          if (start + CACHED_LIMIT_PS < deadline) deadline = start + CACHED_LIMIT_PS;
        end
      if (replies[i] > deadline) begin
        breaches++;
        if (breaches <= 3)
          fail(replies[i], $sformatf("%s: port %0d silent from %0d to %0d ps while it owed a fast reply since %0d ps",
                                     what, host, replies[i - 1], replies[i], deadline - CACHED_LIMIT_PS));
      end
    end
    $display("RESULT %s port %0d replies %0d longest_gap_us %0.3f gaps_over_bound %0d", what, host, replies.size(),
             real'(longest) / 1.0e6, breaches);
    if (replies.size() < 10) fail(now_ps(), $sformatf("%s: only %0d replies on port %0d", what, replies.size(), host));
  endtask

  // TEST 1: ONE PORT LOST, THE OTHER NEVER STALLS
  // Before the loss the lost port's SoC stops answering fills and flushes, so both are outstanding on it when it
  // goes down, and each must be sent again on the surviving port.
  task automatic test_port_loss(input int lost, input bit by_clock);
    int         survivor;
    longint     window_start, down_ps, up_ps, window_end;
    bit [29:0]  open_fills [$];
    bit [61:0]  open_flushes [$];
    int         fpga_resets [2];
    int         notices_before [2];
    int         warmup_us, after_us, core_resets_before;
    int         partial_flushes, downs_before;
    longint     copy_times [$];
    survivor  = 1 - lost;
    core_resets_before = soc0.core_resets + soc1.core_resets;
    warmup_us = operations >= 1000 ? 200 : 60;
    after_us  = operations >= 1000 ? 400 : 40;
    set_register(0, REG_EPOCH_PERIOD, 32'd10);
    start_rate();
    set_traffic(operations, 2000, 10);
    wait_us(warmup_us);

    window_start = now_ps();
    fpga_resets[0]    = soc0.link.stat_fpga_resets;
    fpga_resets[1]    = soc1.link.stat_fpga_resets;
    notices_before[0] = soc0.notice_code.size();
    notices_before[1] = soc1.notice_code.size();
    hold_bulk(lost, 1'b1);
    for (int i = 0; i < 8; i++) begin
      bit [255:0] fp;
      fp = soc0.random_fp(soc0.fresh_bucket());
      if (i % 2 == 0) soc0.issue(LOOKUP, fp, 64'd0, soc0.take_token());
      else            soc1.issue(LOOKUP, fp, 64'd0, soc1.take_token());
      if (known_fps.size() != 0) begin
        fp = known_fps[$urandom_range(known_fps.size() - 1)];
        if (i % 2 == 0) soc1.issue(REFERENCE, fp, soc1.extent_for(fp), soc1.take_token());
        else            soc0.issue(REFERENCE, fp, soc0.extent_for(fp), soc0.take_token());
      end
      wait_us(3);
    end

    // TAKE THE PORT DOWN
    // The loss is the first fall recorded after the fault.
    downs_before = port_down_ps[lost].size();
    if (by_clock) begin
      fork
        if (lost == 0) soc0.link.stop_clock(3000.0); else soc1.link.stop_clock(3000.0);
      join_none
    end else begin
      for (int attempt = 0; attempt < 6 && port_down_ps[lost].size() == downs_before; attempt++) begin
        if (lost == 0) soc0.link.corrupt_headers(4); else soc1.link.corrupt_headers(4);
        for (int waited = 0; waited < 100 && port_down_ps[lost].size() == downs_before; waited++) #100000;
      end
    end
    for (int waited = 0; waited < 100 && port_down_ps[lost].size() == downs_before; waited++) #100000;
    if (port_down_ps[lost].size() == downs_before) begin
      fail(now_ps(), $sformatf("port %0d still up after the %s fault", lost, by_clock ? "clock" : "framing"));
      return;
    end
    down_ps = port_down_ps[lost][downs_before];
    $display("tb: port %0d down at %0d ps", lost, down_ps);
    // The lost SoC answers again once its port is back, except the flushes it holds, which it neither writes nor
    // acknowledges until the last copy is due. An acknowledgement of the original after the retrain would rightly
    // cancel a copy not yet sent.
    if (lost == 0) begin
      foreach (soc0.fill_open[tag]) open_fills.push_back(soc0.fill_open[tag]);
      foreach (soc0.flush_open[tag]) open_flushes.push_back(soc0.flush_open[tag]);
      partial_flushes = soc0.flush_next_chunk.size();
      foreach (soc0.flush_open[tag]) soc0.gated_buckets[soc0.flush_open[tag][61:32]] = 1'b1;
      foreach (soc0.flush_next_chunk[tag]) soc0.gated_buckets[soc0.flush_image[tag][29:0]] = 1'b1;
    end else begin
      foreach (soc1.fill_open[tag]) open_fills.push_back(soc1.fill_open[tag]);
      foreach (soc1.flush_open[tag]) open_flushes.push_back(soc1.flush_open[tag]);
      partial_flushes = soc1.flush_next_chunk.size();
      foreach (soc1.flush_open[tag]) soc1.gated_buckets[soc1.flush_open[tag][61:32]] = 1'b1;
      foreach (soc1.flush_next_chunk[tag]) soc1.gated_buckets[soc1.flush_image[tag][29:0]] = 1'b1;
    end
    $display("RESULT port_loss outstanding_on_lost_port fills %0d flushes %0d partial %0d", open_fills.size(),
             open_flushes.size(), partial_flushes);
    hold_bulk(lost, 1'b0);

    // RE-SENT ON THE SURVIVING PORT
    // Copies leave the surviving port one after another, so the k-th to arrive has 3 us more than the one before.
    // A flush the lost port had only partly sent is copied too and may take an earlier place.
    wait_us(int'((RESEND_LIMIT_PS + RESEND_NEXT_PS * (open_flushes.size() + partial_flushes)) / 1000000) + 1);
    foreach (open_fills[i]) begin
      bit seen;
      seen = 1'b0;
      if (survivor == 0) begin
        foreach (soc0.fill_request_bucket[j])
          if (soc0.fill_request_bucket[j] == open_fills[i] && soc0.fill_request_time[j] > down_ps &&
              soc0.fill_request_time[j] <= down_ps + RESEND_LIMIT_PS) seen = 1'b1;
      end else begin
        foreach (soc1.fill_request_bucket[j])
          if (soc1.fill_request_bucket[j] == open_fills[i] && soc1.fill_request_time[j] > down_ps &&
              soc1.fill_request_time[j] <= down_ps + RESEND_LIMIT_PS) seen = 1'b1;
      end
      if (!seen) fail(now_ps(), $sformatf("fill of bucket %0h outstanding on port %0d not re-sent on port %0d",
                                          open_fills[i], lost, survivor));
    end
    foreach (open_flushes[i]) begin
      longint arrival;
      arrival = 0;
      if (survivor == 0) begin
        foreach (soc0.flush_key[j])
          if (soc0.flush_key[j] == open_flushes[i] && soc0.flush_time[j] > down_ps && arrival == 0)
            arrival = soc0.flush_time[j];
      end else begin
        foreach (soc1.flush_key[j])
          if (soc1.flush_key[j] == open_flushes[i] && soc1.flush_time[j] > down_ps && arrival == 0)
            arrival = soc1.flush_time[j];
      end
      if (arrival == 0)
        fail(now_ps(), $sformatf("flush of bucket %0h version %0h outstanding on port %0d not re-sent on port %0d",
                                 open_flushes[i][61:32], open_flushes[i][31:0], lost, survivor));
      else copy_times.push_back(arrival - down_ps);
    end
    copy_times.sort();
    foreach (copy_times[k]) begin
      longint bound;
      bound = RESEND_LIMIT_PS + RESEND_NEXT_PS * (k + partial_flushes);
      $display("RESULT port_loss flush_copy %0d of %0d after_us %0.3f bound_us %0.3f", k + 1, copy_times.size(),
               real'(copy_times[k]) / 1.0e6, real'(bound) / 1.0e6);
      if (copy_times[k] > bound)
        fail(now_ps(), $sformatf("flush copy %0d of %0d reached port %0d %0.3f us after the loss, later than %0.3f us",
                                 k + 1, copy_times.size(), survivor, real'(copy_times[k]) / 1.0e6,
                                 real'(bound) / 1.0e6));
    end
    if (lost == 0) soc0.gated_buckets.delete(); else soc1.gated_buckets.delete();
    if (open_fills.size() == 0) fail(now_ps(), "no fill was outstanding on the lost port");
    if (open_flushes.size() == 0) fail(now_ps(), "no flush was outstanding on the lost port");

    // RETRAIN AND RESUME
    wait_link(lost, 300);
    up_ps = 0;
    foreach (port_up_ps[lost][i]) if (up_ps == 0 && port_up_ps[lost][i] > down_ps) up_ps = port_up_ps[lost][i];
    wait_us(after_us);
    window_end = now_ps();
    drain(3000);

    // CHECKS
    if (downs_since(survivor, window_start) != 0)
      fail(now_ps(), $sformatf("surviving port %0d went down %0d times", survivor, downs_since(survivor, window_start)));
    if (soc0.link.stat_fpga_resets != fpga_resets[0] || soc1.link.stat_fpga_resets != fpga_resets[1])
      fail(now_ps(), "a link layer restarted, so sequence numbers or the replay buffer were lost");
    if (soc0.core_resets + soc1.core_resets != core_resets_before) fail(now_ps(), "a core reset happened");
    for (int host = 0; host < 2; host++) begin
      bit seen;
      seen = 1'b0;
      if (host == 0) begin
        for (int i = notices_before[0]; i < soc0.notice_code.size(); i++)
          if (soc0.notice_code[i] == 8'd2 && soc0.notice_value[i] == 32'(lost) && soc0.notice_time[i] > down_ps) seen = 1'b1;
      end else begin
        for (int i = notices_before[1]; i < soc1.notice_code.size(); i++)
          if (soc1.notice_code[i] == 8'd2 && soc1.notice_value[i] == 32'(lost) && soc1.notice_time[i] > down_ps) seen = 1'b1;
      end
      if (!seen) fail(now_ps(), $sformatf("no NOTICE(port up, %0d) on port %0d", lost, host));
    end
    $display("RESULT port_loss down_us %0.3f up_us %0.3f outage_us %0.3f", real'(down_ps) / 1.0e6,
             real'(up_ps) / 1.0e6, real'(up_ps - down_ps) / 1.0e6);
    check_cached_latency(survivor, window_start, window_end, "port_loss");
    check_reply_gaps(survivor, window_start, window_end, "port_loss");
  endtask

  // TEST 2: EACH RESET ALONE IN MID-TRAFFIC
  task automatic test_reset_sdram();
    bit [31:0] value;
    int        loads [4];
    int        core_resets_before;
    core_resets_before = soc0.core_resets + soc1.core_resets;
    start_rate();
    set_traffic(operations, 2000, 10);
    wait_us(40);
    for (int c = 0; c < 4; c++) begin
      longint released_ps;
      loads[0] = sdram0.mode_loads;
      loads[1] = sdram1.mode_loads;
      loads[2] = sdram2.mode_loads;
      loads[3] = sdram3.mode_loads;
      set_register(c % 2, REG_CONTROL, 32'(1) << (8 + c));

      // Accesses to the channel wait in its shard while it is in reset.
      for (int i = 0; i < 4; i++) begin
        bit [255:0] fp;
        fp = known_fp_of_shard(c);
        soc0.issue(LOOKUP, fp, 64'd0, soc0.take_token());
        fp = known_fp_of_shard(c);
        soc1.issue(LOOKUP, fp, 64'd0, soc1.take_token());
      end
      read_register(1 - c % 2, REG_STATUS, value);
      if (value[8 + c]) fail(now_ps(), $sformatf("STATUS shows channel %0d up while its reset is held", c));

      // Channel 0 is released by the host that set its reset, as a host normally would. The others are released
      // from the other host, because a fill for the channel can hold the first host's receive stream until the
      // channel is up, and then the release could not arrive.
      set_register(c == 0 ? 0 : 1 - c % 2, REG_CONTROL, 32'd0);
      released_ps = now_ps();
      for (int waited = 0; waited < 400 && !dut.channel_up[c]; waited++) #100000;
      $display("RESULT reset_sdram channel %0d up %0.2f us after the register write returned", c,
               real'(now_ps() - released_ps) / 1.0e6);
      if (!dut.channel_up[c]) fail(now_ps(), $sformatf("channel %0d not up 40 us after its reset", c));
      else if (now_ps() - released_ps > 64'd15_600_000)
        fail(now_ps(), $sformatf("channel %0d took over one refresh interval to initialize", c));
      wait_us(15);
      read_register(c % 2, REG_STATUS, value);
      if (!value[8 + c]) fail(now_ps(), $sformatf("STATUS shows channel %0d down after its reset", c));
      if ((c == 0 ? sdram0.mode_loads : c == 1 ? sdram1.mode_loads : c == 2 ? sdram2.mode_loads : sdram3.mode_loads)
          == loads[c])
        fail(now_ps(), $sformatf("channel %0d did not run its initialization again", c));
    end
    if (soc0.core_resets + soc1.core_resets != core_resets_before) fail(now_ps(), "a core reset happened");
    $display("RESULT reset_sdram first_cycle probes %0d taken %0d refused %0d not_offered %0d", first_cycle_probes,
             first_cycle_taken, first_cycle_refused, first_cycle_idle);
    $display("RESULT reset_sdram refresh_gap_max_us %0.2f %0.2f %0.2f %0.2f", real'(sdram0.refresh_gap_max) / 1.0e6,
             real'(sdram1.refresh_gap_max) / 1.0e6, real'(sdram2.refresh_gap_max) / 1.0e6,
             real'(sdram3.refresh_gap_max) / 1.0e6);
    drain(3000);
    if (reset_transfer_violations != 0) fail(now_ps(), "transfers into logic in reset");
  endtask

  // Receive and transmit side of each link, each alone, reset from the other host. The reset host queues
  // requests and a register read during the reset, so they are the first frames it sends once the port is back.
  task automatic test_reset_link();
    bit [31:0] value;
    int        fpga_resets [2];
    int        core_resets_before;
    core_resets_before = soc0.core_resets + soc1.core_resets;
    start_rate();
    set_traffic(operations, 2000, 10);
    wait_us(40);
    fpga_resets[0] = soc0.link.stat_fpga_resets;
    fpga_resets[1] = soc1.link.stat_fpga_resets;
    for (int p = 0; p < 2; p++)
      for (int side = 0; side < 2; side++) begin
        longint start_ps;
        bit     id_ok;
        start_ps = now_ps();
        set_register(1 - p, REG_CONTROL, 32'(1) << ((side == 0 ? 12 : 14) + p));
        for (int waited = 0; waited < 50 && dut.link_up[p]; waited++) #100000;
        if (dut.link_up[p]) fail(now_ps(), $sformatf("port %0d still up in its %s reset", p, side == 0 ? "receive" : "transmit"));
        read_register(1 - p, REG_STATUS, value);
        if (value[p]) fail(now_ps(), $sformatf("STATUS shows port %0d up in its %s reset", p, side == 0 ? "receive" : "transmit"));
        id_ok = 1'b0;
        fork
          begin
            bit [31:0] id;
            read_register(p, 16'h0000, id);
            id_ok = id == 32'h4E44_3031;
          end
          begin
            for (int i = 0; i < 4; i++) begin
              bit [255:0] fp;
              fp = known_fps.size() != 0 ? known_fps[$urandom_range(known_fps.size() - 1)] : soc0.random_fp(30'h1234);
              if (p == 0) soc0.issue(LOOKUP, fp, 64'd0, soc0.take_token());
              else        soc1.issue(LOOKUP, fp, 64'd0, soc1.take_token());
            end
            wait_us(3);
            set_register(1 - p, REG_CONTROL, 32'd0);
          end
        join
        if (!id_ok) fail(now_ps(), $sformatf("register read queued on port %0d during its reset came back wrong", p));
        wait_link(p, 300);
        if (downs_since(1 - p, start_ps) != 0)
          fail(now_ps(), $sformatf("port %0d went down during the reset of port %0d", 1 - p, p));
        wait_us(15);
      end

    // Forced retrains in a cycle in which a reply waits for its grant. Its first word must not be taken once the
    // port is down.
    set_traffic(operations, 2000, 10);
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < 4; i++) begin
        bit fired;
        fired = 1'b0;
        for (int cycles = 0; cycles < 20000 && !fired; cycles++) begin
          @(posedge dut.clk_core);
          if (dut.link_up[p] && dut.port_rsp_valid[p] && !rsp_in_message[p] && !dut.port_rsp_ready[p]) begin
            force dut.force_retrain = 2'(1) << p;
            @(posedge dut.clk_core);
            release dut.force_retrain;
            fired = 1'b1;
          end
        end
        if (!fired) fail(now_ps(), $sformatf("no reply waiting on port %0d to time a forced retrain", p));
        wait_link(p, 300);
        wait_us(5);
      end
    if (soc0.link.stat_fpga_resets != fpga_resets[0] || soc1.link.stat_fpga_resets != fpga_resets[1])
      fail(now_ps(), "a line-side reset restarted a link layer");
    if (soc0.core_resets + soc1.core_resets != core_resets_before) fail(now_ps(), "a core reset happened");
    drain(3000);
    if (reset_transfer_violations != 0) fail(now_ps(), "transfers into logic in reset");
  endtask

  // Core reset in traffic. The SoCs hold their SESSION write, so the window before it can be checked: NOTICE first
  // with value 0, no request or dereference credit, no fill, a request sent without credit dropped and counted,
  // register packets served, alert_n asserted until the NOTICE.
  task automatic test_reset_core();
    bit [31:0]  value, dropped_before, dropped_after;
    bit [255:0] probe_fp;
    int         probe_serial;
    longint     reset_ps, session_ps;
    int         fills_before [2];
    int         notices_before [2];
    bit         alert_seen [2];
    start_rate();
    set_traffic(operations, 2000, 10);
    wait_us(60);
    read_register(0, 16'h0300 + 16'(4 * 7), dropped_before);
    probe_fp = known_fps.size() != 0 ? known_fps[0] : soc0.random_fp(30'h2345);

    soc0.session_hold = 1'b1;
    soc1.session_hold = 1'b1;
    notices_before[0] = soc0.notice_code.size();
    notices_before[1] = soc1.notice_code.size();
    alert_seen = '{2{1'b0}};
    reset_ps = now_ps();
    soc1.post_register_write(REG_CONTROL, 32'h10);
    fork
      begin
        for (int waited = 0; waited < 2000; waited++) begin
          if (!alert_n[0]) alert_seen[0] = 1'b1;
          if (!alert_n[1]) alert_seen[1] = 1'b1;
          #100000;
          if (soc0.notice_code.size() > notices_before[0] && soc1.notice_code.size() > notices_before[1]) break;
        end
      end
    join_none
    for (int waited = 0; waited < 100 && !dut.rst_core; waited++) #100000;
    if (!dut.rst_core) begin
      fail(now_ps(), "CONTROL bit 4 did not reset the core");
      return;
    end
    for (int waited = 0; waited < 100 && dut.rst_core; waited++) #100000;
    $display("tb: core reset %0d to %0d ps", reset_ps, core_reset_end_ps);

    // WINDOW BEFORE SESSION
    for (int waited = 0; waited < 3000 && !(soc0.link.link_up && soc1.link.link_up &&
         soc0.notice_code.size() > notices_before[0] && soc1.notice_code.size() > notices_before[1]); waited++)
      #100000;
    fills_before[0] = soc0.fill_request_time.size();
    fills_before[1] = soc1.fill_request_time.size();
    if (soc0.notice_code.size() <= notices_before[0] || soc1.notice_code.size() <= notices_before[1])
      fail(now_ps(), "no NOTICE after the core reset");
    else begin
      if (soc0.notice_code[notices_before[0]] != 8'd1 || soc0.notice_value[notices_before[0]] != 32'd0)
        fail(now_ps(), $sformatf("port 0: first notice code %0d value %0d, expected core reset with 0",
                                 soc0.notice_code[notices_before[0]], soc0.notice_value[notices_before[0]]));
      if (soc1.notice_code[notices_before[1]] != 8'd1 || soc1.notice_value[notices_before[1]] != 32'd0)
        fail(now_ps(), $sformatf("port 1: first notice code %0d value %0d, expected core reset with 0",
                                 soc1.notice_code[notices_before[1]], soc1.notice_value[notices_before[1]]));
    end
    wait_us(5);
    if (!alert_seen[0] || !alert_seen[1]) fail(now_ps(), "alert_n not asserted after the core reset");
    if (alert_n != 2'b11) fail(now_ps(), $sformatf("alert_n %b after both NOTICEs", alert_n));
    read_register(0, REG_STATUS, value);
    if (value[13] || value[12]) fail(now_ps(), $sformatf("STATUS %04x before SESSION: expected out of reset, shards disabled", value));
    read_register(1, REG_SESSION, value);
    if (value != 0) fail(now_ps(), $sformatf("SESSION reads %0h before it is written", value));
    for (int host = 0; host < 2; host++) begin
      logic [15:0] margin0, margin1;
      margin0 = host == 0 ? soc0.link.fpga_limit[0] - soc0.link.sent_count[0] : soc1.link.fpga_limit[0] - soc1.link.sent_count[0];
      margin1 = host == 0 ? soc0.link.fpga_limit[1] - soc0.link.sent_count[1] : soc1.link.fpga_limit[1] - soc1.link.sent_count[1];
      if (margin0 != 0 && !margin0[15]) fail(now_ps(), $sformatf("port %0d grants %0d request credits before SESSION", host, margin0));
      if (margin1 != 0 && !margin1[15]) fail(now_ps(), $sformatf("port %0d grants %0d dereference credits before SESSION", host, margin1));
    end

    // A request without credit is dropped and counted, and gets no reply.
    soc0.unrecorded[{LOOKUP, 16'hFEED}] = 1;
    soc0.unrecorded_replies[16'hFEED] = 1'b1;
    soc0.link.send_uncredited(LOOKUP, 2'd0, 16'hFEED, 6'd8, soc0.fp_payload(probe_fp, 64'd0));
    wait_us(30);
    read_register(0, 16'h0300 + 16'(4 * 7), dropped_after);
    if (dropped_after != dropped_before + 1)
      fail(now_ps(), $sformatf("dispatcher event 7 reads %0d after one request without credit, %0d before",
                               dropped_after, dropped_before));
    if (soc0.fill_request_time.size() != fills_before[0] || soc1.fill_request_time.size() != fills_before[1])
      fail(now_ps(), "FILL_REQUEST sent before SESSION was written");

    // SESSION, THEN THE CACHE IS EMPTY
    session_ps = now_ps();
    soc0.session_hold = 1'b0;
    soc1.session_hold = 1'b0;
    wait_ready(600);
    probe_serial = soc0.next_serial;
    soc0.issue(LOOKUP, probe_fp, 64'd0, soc0.take_token());
    wait_finished(0, probe_serial, 400, "LOOKUP after the core reset");
    begin
      bit seen;
      seen = 1'b0;
      foreach (soc0.fill_request_bucket[i])
        if (soc0.fill_request_bucket[i] == bucket_of(probe_fp) && soc0.fill_request_time[i] > core_reset_end_ps) seen = 1'b1;
      foreach (soc1.fill_request_bucket[i])
        if (soc1.fill_request_bucket[i] == bucket_of(probe_fp) && soc1.fill_request_time[i] > core_reset_end_ps) seen = 1'b1;
      if (!seen) fail(now_ps(), "a page cached before the core reset was used without a fill");
    end
    read_register(1, REG_STATUS, value);
    if (value[13:0] != STATUS_RUNNING) fail(now_ps(), $sformatf("STATUS %04x after SESSION", value));
    wait_us(40);
    drain(3000);
    if (reset_transfer_violations != 0) fail(now_ps(), "transfers into logic in reset");
  endtask

  // Management reset in traffic, with a register read waiting on it. Registers and counters return to their reset
  // values, the session and shard enable are kept, and traffic never stops.
  task automatic test_reset_mgmt();
    bit [31:0] value, session_before;
    int        done_before [2];
    set_register(0, REG_EPOCH_PERIOD, 32'd50);
    set_register(1, 16'h0014, 32'd32);
    set_register(0, REG_FLUSH_TIMEOUT, 32'd150);
    set_register(1, 16'h001C, 32'd150);
    read_register(0, REG_SESSION, session_before);
    start_rate();
    set_traffic(operations, 2000, 10);
    for (int i = 0; i < 3; i++) begin
      soc0.link.corrupt_next_crc();
      wait_us(5);
    end
    wait_us(20);
    expect_register(1, 16'h0100, 32'd3, "CRC errors before the management reset");

    done_before[0] = soc0.completed;
    done_before[1] = soc1.completed;
    fork
      begin
        wait_us(1);
        expect_register(0, 16'h0000, 32'h4E44_3031, "ID read across the management reset");
      end
      begin
        record(now_ps(), "mgmt reset");
        force dut.mgmt_reset_request = 1'b1;
        wait_us(3);
        release dut.mgmt_reset_request;
      end
    join
    $display("tb: management reset ended at %0d ps", mgmt_reset_end_ps);
    if (soc0.completed == done_before[0] || soc1.completed == done_before[1])
      fail(now_ps(), "a host finished nothing during the management reset");
    wait_us(5);
    for (int host = 0; host < 2; host++) begin
      expect_register(host, REG_EPOCH_PERIOD, 32'd100, "EPOCH_PERIOD after the management reset");
      expect_register(host, 16'h0014, 32'd64, "DIRTY_THRESHOLD after the management reset");
      expect_register(host, REG_FLUSH_TIMEOUT, 32'd200, "FLUSH_TIMEOUT after the management reset");
      expect_register(host, 16'h001C, 32'd200, "FILL_TIMEOUT after the management reset");
      expect_register(host, 16'h0100, 32'd0, "CRC counter after the management reset");
      expect_register(host, REG_STATUS, STATUS_RUNNING, "STATUS after the management reset");
      expect_register(host, REG_SESSION, session_before, "SESSION after the management reset");
    end
    wait_us(20);
    drain(3000);
    if (reset_transfer_violations != 0) fail(now_ps(), "transfers into logic in reset");
  endtask

  // TEST 3: FULL TABLES AT THE PINS
  // 256 parked dereferences on host 0 with LANDED held back. The 257th waits for credit, and lookups and releases
  // keep flowing on both hosts.
  task automatic test_parked_full();
    bit [255:0] fps [$];
    int         parked, extra_serial;
    int         lookups_before [2], releases_before [2];
    bit         handles [int];
    set_register(0, REG_EPOCH_PERIOD, 32'd10);
    // The references go at the host's normal pace, each page filled by its first one before the rest.
    for (int i = 0; i < 32; i++) fps.push_back(soc0.random_fp(soc0.fresh_bucket()));
    for (int round = 0; round < 9; round++) begin
      foreach (fps[i]) begin
        soc0.issue(REFERENCE, fps[i], soc0.extent_for(fps[i]), soc0.take_token());
        wait_us(2);
      end
      if (round == 0) for (int waited = 0; waited < 500 && soc0.ops.size() != 0; waited++) #1000000;
    end
    for (int waited = 0; waited < 2000 && soc0.ops.size() != 0; waited++) #1000000;
    if (soc0.ops.size() != 0) fail(now_ps(), "references of host 0 not released within 2 ms");
    foreach (fps[i]) known_fps.push_back(fps[i]);

    soc0.landed_hold = 1'b1;
    for (int i = 0; i < 257; i++) soc0.issue_dereference(fps[i % 32]);
    extra_serial = soc0.next_serial - 1;
    for (int waited = 0; waited < 400; waited++) begin
      parked = 0;
      foreach (soc0.ops[serial]) if (soc0.ops[serial].kind == DEREFERENCE && soc0.ops[serial].state == 4'd3) parked++;
      if (parked == 256) break;
      #1000000;
    end
    handles.delete();
    foreach (soc0.ops[serial])
      if (soc0.ops[serial].kind == DEREFERENCE && soc0.ops[serial].state == 4'd3) handles[int'(soc0.ops[serial].handle)] = 1'b1;
    $display("RESULT parked_full parked %0d distinct_handles %0d", parked, handles.size());
    if (parked != 256 || handles.size() != 256) fail(now_ps(), $sformatf("%0d rows parked with %0d handles, expected 256",
                                                                       parked, handles.size()));

    // TRAFFIC WITH THE TABLE FULL
    soc0.lookup_percent    = 85;
    soc0.reference_percent = 15;
    lookups_before[0]  = soc0.lookups_done;
    lookups_before[1]  = soc1.lookups_done;
    releases_before[0] = soc0.references_released;
    releases_before[1] = soc1.references_released;
    start_rate();
    set_traffic(operations, 2000, 10);
    wait_us(operations >= 1000 ? 600 : 100);
    if (!soc0.ops.exists(extra_serial)) fail(now_ps(), "the 257th DEREFERENCE finished while 256 rows were parked");
    else if (soc0.ops[extra_serial].transmitted)
      fail(now_ps(), "the 257th DEREFERENCE was sent while 256 rows were parked");
    if (soc0.link.stat_credit_waits[1] == 0) fail(now_ps(), "host 0 never waited for dereference credit");
    $display("RESULT parked_full lookups %0d %0d releases %0d %0d", soc0.lookups_done - lookups_before[0],
             soc1.lookups_done - lookups_before[1], soc0.references_released - releases_before[0],
             soc1.references_released - releases_before[1]);
    if (soc0.lookups_done - lookups_before[0] < 10 || soc1.lookups_done - lookups_before[1] < 10)
      fail(now_ps(), "lookups stopped while the parked table was full");
    if (soc0.references_released - releases_before[0] < 2 || soc1.references_released - releases_before[1] < 2)
      fail(now_ps(), "releases stopped while the parked table was full");
    expect_register(1, 16'h0300 + 16'(4 * 7), 32'd0, "requests dropped for want of room");

    soc0.landed_hold = 1'b0;
    drain(3000);
  endtask

  // 288 REFERENCEs to 32 uncached pages, queued at once by one host. Every one must be applied and released.
  task automatic test_reference_burst();
    bit [255:0] fps [$];
    set_register(0, REG_EPOCH_PERIOD, 32'd10);
    for (int i = 0; i < 32; i++) fps.push_back(soc0.random_fp(soc0.fresh_bucket()));
    for (int round = 0; round < 9; round++)
      foreach (fps[i]) soc0.issue(REFERENCE, fps[i], soc0.extent_for(fps[i]), soc0.take_token());
    soc0.operations = soc0.issued;
    soc1.operations = soc1.issued;
    start_rate();
    drain(operations >= 1000 ? 3000 : 1500);
  endtask

  // Nine pages of one shard whose first entries share a count-delta set (the set is key[8:0] xor key[17:9], key
  // {slot, entry}). Eight inserts are flushed and their acknowledgements held, so their in-flight parts fill the
  // set. The ninth insert must wait, with a lookup of its page behind it, while other pages are served.
  task automatic test_delta_full();
    bit [29:0]  buckets [9];
    bit [255:0] fps [9];
    bit [255:0] probe;
    int         ninth, probe_serial;
    int         lookups_before [2];
    set_register(0, REG_EPOCH_PERIOD, 32'd10);
    set_register(0, REG_FLUSH_TIMEOUT, 32'd5000);
    for (int i = 0; i < 9; i++) begin
      bit [13:0] slot;
      bit [8:0]  low;
      slot[0]    = 1'b0;
      slot[4:1]  = 4'(i + 1);
      low        = {slot[4:0], 4'd0};
      slot[13:5] = low ^ 9'h0A5;
      buckets[i] = {15'h0311 + 15'(i), slot[13:1], 2'd2};
      fps[i]     = soc0.random_fp(buckets[i]);
      soc0.gated_buckets[buckets[i]] = 1'b1;
      soc1.gated_buckets[buckets[i]] = 1'b1;
      known_buckets.push_back(buckets[i]);
    end
    for (int i = 0; i < 8; i++) soc0.issue(REFERENCE, fps[i], soc0.extent_for(fps[i]), soc0.take_token());
    wait_us(60);

    start_rate();
    set_traffic(operations, 2000, 10);
    ninth = soc0.next_serial;
    soc0.issue(REFERENCE, fps[8], soc0.extent_for(fps[8]), soc0.take_token());
    probe_serial = soc0.next_serial;
    soc0.issue(LOOKUP, fps[8], 64'd0, soc0.take_token());
    lookups_before[0] = soc0.lookups_done;
    lookups_before[1] = soc1.lookups_done;
    wait_us(40);
    if (!soc0.ops.exists(ninth)) fail(now_ps(), "the ninth insert finished while its count-delta set was full");
    else if (soc0.ops[ninth].state != 4'd1)
      fail(now_ps(), "the ninth insert was answered while its count-delta set was full");
    if (!soc0.ops.exists(probe_serial))
      fail(now_ps(), "a lookup behind the waiting change was answered");
    if (soc0.lookups_done - lookups_before[0] < 5 || soc1.lookups_done - lookups_before[1] < 5)
      fail(now_ps(), "other lookups stopped while a count-delta set was full");
    $display("RESULT delta_full flushes held %0d", soc0.flush_open.size() + soc1.flush_open.size());
    if (soc0.flush_open.size() + soc1.flush_open.size() == 0) fail(now_ps(), "no flush was in flight while the set was full");

    soc0.gated_buckets.delete();
    soc1.gated_buckets.delete();
    for (int waited = 0; waited < 200; waited++) begin
      if (!soc0.ops.exists(ninth)) break;
      if (soc0.ops[ninth].state != 4'd1) break;
      #1000000;
    end
    if (soc0.ops.exists(ninth))
      if (soc0.ops[ninth].state == 4'd1) fail(now_ps(), "the ninth insert was never applied after the flushes were acknowledged");
    drain(3000);
  endtask

  // Credit exhaustion on every pool of both links: request and completion pools at the FPGA (pool 1 is filled in
  // parked_full), then the hosts' own pools.
  task automatic test_credit_exhaust();
    bit [31:0] value;
    int        register_ok, register_done;
    start_rate();
    set_traffic(operations, 2000, 10);
    wait_us(30);

    // FPGA REQUEST POOL
    for (int i = 0; i < 80; i++) begin
      soc0.issue(LOOKUP, known_fp_of_shard(0), 64'd0, soc0.take_token());
      soc1.issue(LOOKUP, known_fp_of_shard(0), 64'd0, soc1.take_token());
    end

    // FPGA COMPLETION POOL
    // The port acknowledges a message when its core reads it from the receive buffer and returns the credit when
    // the message moves on, so a host that keeps 32 messages unacknowledged never holds all 64 completion credits.
    // The hosts open their window to 96 messages for this burst of register reads, which are served one at a time.
    soc0.link.replay_window = 96;
    soc1.link.replay_window = 96;
    register_ok   = 0;
    register_done = 0;
    for (int i = 0; i < 150; i++) begin
      fork
        begin
          bit [31:0] id;
          soc0.register_access(1'b0, 16'h0000, 32'd0, id);
          if (id == 32'h4E44_3031) register_ok++;
          register_done++;
        end
        begin
          bit [31:0] id;
          soc1.register_access(1'b0, 16'h0004, 32'd0, id);
          if (id == 32'h0001_0000) register_ok++;
          register_done++;
        end
      join_none
    end
    for (int waited = 0; waited < 2000 && register_done < 300; waited++) #1000000;
    if (register_ok != 300) fail(now_ps(), $sformatf("%0d of 300 register reads came back right", register_ok));
    soc0.link.replay_window = 32;
    soc1.link.replay_window = 32;

    // HOST POOLS
    soc0.link.hold_credits(1'b1);
    soc1.link.hold_credits(1'b1);
    wait_us(30);
    soc0.link.hold_credits(1'b0);
    soc1.link.hold_credits(1'b0);
    drain(3000);
    wait_us(20);

    $display("RESULT credit_exhaust waits link0 %0d %0d %0d link1 %0d %0d %0d", soc0.link.stat_credit_waits[0],
             soc0.link.stat_credit_waits[1], soc0.link.stat_credit_waits[2], soc1.link.stat_credit_waits[0],
             soc1.link.stat_credit_waits[1], soc1.link.stat_credit_waits[2]);
    for (int p = 0; p < 2; p++) begin
      if ((p == 0 ? soc0.link.stat_credit_waits[0] : soc1.link.stat_credit_waits[0]) == 0)
        fail(now_ps(), $sformatf("host %0d never found the request pool empty", p));
      if ((p == 0 ? soc0.link.stat_credit_waits[2] : soc1.link.stat_credit_waits[2]) == 0)
        fail(now_ps(), $sformatf("host %0d never found the completion pool empty", p));
      read_register(p, 16'h0100 + 16'(32 * p + 4 * 7), value);
      $display("RESULT credit_exhaust port %0d transmit_held %0d", p, value);
      if (value == 0) fail(now_ps(), $sformatf("port %0d counted no wait for host credit", p));
    end
    expect_register(0, 16'h0300 + 16'(4 * 7), 32'd0, "requests dropped for want of room");
  endtask

  // TEST 4: REGISTERS FROM BOTH HOSTS
  localparam int PORT_EVENTS = 8, SHARD_EVENTS = 8, HUB_EVENTS = 16;

  bit [31:0] counter_value [bit [15:0]];

  task automatic read_all_counters(input int host);
    bit [31:0] value;
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < PORT_EVENTS; i++) begin
        read_register(host, 16'h0100 + 16'(32 * p + 4 * i), value);
        counter_value[16'h0100 + 16'(32 * p + 4 * i)] = value;
      end
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < SHARD_EVENTS; i++) begin
        read_register(host, 16'h0200 + 16'(32 * s + 4 * i), value);
        counter_value[16'h0200 + 16'(32 * s + 4 * i)] = value;
      end
    for (int i = 0; i < HUB_EVENTS; i++) begin
      read_register(host, 16'h0300 + 16'(4 * i), value);
      counter_value[16'h0300 + 16'(4 * i)] = value;
    end
  endtask

  task automatic clear_all_counters(input int host);
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < PORT_EVENTS; i++) set_register(host, 16'h0100 + 16'(32 * p + 4 * i), 32'd0);
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < SHARD_EVENTS; i++) set_register(host, 16'h0200 + 16'(32 * s + 4 * i), 32'd0);
    for (int i = 0; i < HUB_EVENTS; i++) set_register(host, 16'h0300 + 16'(4 * i), 32'd0);
  endtask

  function automatic bit [31:0] port_counter(input int port, input int event_index);
    return counter_value[16'h0100 + 16'(32 * port + 4 * event_index)];
  endfunction

  function automatic bit [31:0] shard_counter(input int shard, input int event_index);
    return counter_value[16'h0200 + 16'(32 * shard + 4 * event_index)];
  endfunction

  function automatic bit [31:0] hub_counter(input int event_index);
    return counter_value[16'h0300 + 16'(4 * event_index)];
  endfunction

  task automatic expect_count(input string what, input longint value, input longint low, input longint high);
    $display("RESULT registers %s %0d (expected %0d to %0d)", what, value, low, high);
    if (value < low || value > high) fail(now_ps(), $sformatf("%s reads %0d, expected %0d to %0d", what, value, low, high));
  endtask

  // Fills requested again and stale FILL_DATA, bounded from what the SoCs received and sent. A request whose
  // bucket's previous request was not yet answered in full when it arrived must be a fill requested again, and
  // one that follows a full answer may be one (a port loss can hold the answer back) or a new fill. The old tag's
  // chunks sent after the new request arrived are dropped as stale, and those sent before it may be. The refill
  // of `refill_bucket` after `refill_ps` follows an uncorrectable error and is left out.
  task automatic tally_fill_requests(input longint start_ps, input longint end_ps, input bit [29:0] refill_bucket,
                                     input longint refill_ps, output int again_low, output int again_high,
                                     output int stale_low, output int stale_high);
    bit [29:0] request_bucket [$];
    bit [15:0] request_tag [$];
    longint    request_time [$];
    int        request_soc [$];
    again_low  = 0;
    again_high = 0;
    stale_low  = 0;
    stale_high = 0;
    foreach (soc0.fill_request_bucket[i]) begin
      request_bucket.push_back(soc0.fill_request_bucket[i]);
      request_tag.push_back(soc0.fill_request_tag[i]);
      request_time.push_back(soc0.fill_request_time[i]);
      request_soc.push_back(0);
    end
    foreach (soc1.fill_request_bucket[i]) begin
      request_bucket.push_back(soc1.fill_request_bucket[i]);
      request_tag.push_back(soc1.fill_request_tag[i]);
      request_time.push_back(soc1.fill_request_time[i]);
      request_soc.push_back(1);
    end

    foreach (request_bucket[later]) begin
      int     previous, answered_before, answered_after;
      longint window_end;
      if (request_time[later] <= start_ps || request_time[later] > end_ps) continue;
      previous = -1;
      foreach (request_bucket[i])
        if (request_bucket[i] == request_bucket[later] && request_time[i] < request_time[later] &&
            (previous < 0 || request_time[i] > request_time[previous]))
          previous = i;
      if (previous < 0) continue;
      if (request_bucket[later] == refill_bucket && request_time[later] > refill_ps &&
          request_time[previous] <= refill_ps) continue;

      // Chunks of the previous tag from its SoC, up to that SoC's next request with the same tag.
      window_end = end_ps;
      foreach (request_bucket[i])
        if (request_soc[i] == request_soc[previous] && request_tag[i] == request_tag[previous] &&
            request_time[i] > request_time[previous] && request_time[i] < window_end)
          window_end = request_time[i];
      answered_before = 0;
      answered_after  = 0;
      if (request_soc[previous] == 0) begin
        foreach (soc0.fill_chunk_tag[c])
          if (soc0.fill_chunk_tag[c] == request_tag[previous] && soc0.fill_chunk_time[c] > request_time[previous] &&
              soc0.fill_chunk_time[c] <= window_end) begin
            if (soc0.fill_chunk_time[c] <= request_time[later]) answered_before++; else answered_after++;
          end
      end else begin
        foreach (soc1.fill_chunk_tag[c])
          if (soc1.fill_chunk_tag[c] == request_tag[previous] && soc1.fill_chunk_time[c] > request_time[previous] &&
              soc1.fill_chunk_time[c] <= window_end) begin
            if (soc1.fill_chunk_time[c] <= request_time[later]) answered_before++; else answered_after++;
          end
      end
      if (answered_before < 4) again_low++;
      again_high++;
      stale_low  += answered_after;
      stale_high += answered_after + answered_before;
    end
  endtask

  // Live-page address of header word 2 of bucket b (the first word a lookup reads), from the slot its fill used.
  function automatic int header_address(input bit [29:0] bucket, output int shard);
    shard = int'(bucket[1:0]);
    foreach (fill_slot_bucket[key])
      if (fill_slot_bucket[key] == bucket && key / 16384 == shard) begin
        bit [13:0] slot;
        slot = 14'(key % 16384);
        return int'({1'b0, slot[0], slot[12:1], slot[13], 7'd2});
      end
    return -1;
  endfunction

  task automatic test_registers();
    bit [31:0]  value;
    int         crc_injected [2], headers_injected, stale_acks [4], retrains [2], clock_losses [2];
    int         base_release, base_done, base_notice, base_freed, base_failed, base_acks;
    int         base_fill_requests, base_inserted [4], base_fulls [4];
    longint     clear_ps;
    int         images [4], images_total, flush_messages;
    bit [61:0]  image_keys [bit [79:0]];
    int         fill_requests_by_shard [4];
    bit [255:0] single_fp, double_fp;
    int         single_shard, double_shard, address;
    longint     read_ps;
    int         again_low, again_high, stale_low, stale_high;
    longint     double_ps;

    // IDENTITY, READ-ONLY AND UNLISTED ADDRESSES
    for (int host = 0; host < 2; host++) begin
      expect_register(host, 16'h0000, 32'h4E44_3031, "ID");
      expect_register(host, 16'h0004, 32'h0001_0000, "REVISION");
    end
    set_register(0, 16'h0000, 32'h1234_5678);
    set_register(1, 16'h0004, 32'hFFFF_FFFF);
    set_register(0, REG_STATUS, 32'h0000_0000);
    expect_register(1, 16'h0000, 32'h4E44_3031, "ID after a write");
    expect_register(0, 16'h0004, 32'h0001_0000, "REVISION after a write");
    expect_register(1, REG_STATUS, STATUS_RUNNING, "STATUS after a write");
    for (int host = 0; host < 2; host++) begin
      expect_register(host, 16'h0024, 32'd0, "unlisted address 0024");
      expect_register(host, 16'h0500, 32'd0, "unlisted address 0500");
      expect_register(host, 16'h0408, 32'd0, "unlisted address 0408");
    end

    // SESSION
    expect_register(0, REG_SESSION, 32'(max_session), "SESSION");
    expect_register(1, REG_SESSION, 32'(max_session), "SESSION");
    set_register(1, REG_SESSION, 32'(max_session + 7));
    expect_register(0, REG_SESSION, 32'(max_session), "SESSION after a second write");

    // CONFIGURATION: RESET VALUES, WIDTH, BOTH HOSTS
    for (int host = 0; host < 2; host++) begin
      expect_register(host, REG_CONTROL, 32'd0, "CONTROL reset value");
      expect_register(host, REG_EPOCH_PERIOD, 32'd100, "EPOCH_PERIOD reset value");
      expect_register(host, 16'h0014, 32'd64, "DIRTY_THRESHOLD reset value");
      expect_register(host, REG_FLUSH_TIMEOUT, 32'd200, "FLUSH_TIMEOUT reset value");
      expect_register(host, 16'h001C, 32'd200, "FILL_TIMEOUT reset value");
      expect_register(host, 16'h0400, 32'd0, "ERROR_LOG_COUNT reset value");
      expect_register(host, 16'h0404, 32'd0, "ERROR_LOG_POP of an empty log");
    end
    for (int r = 0; r < 4; r++) begin
      bit [15:0] address_r;
      address_r = 16'h0010 + 16'(4 * r);
      set_register(r % 2, address_r, 32'hABCD_0000 + 32'(r + 7));
      expect_register(1 - r % 2, address_r, 32'(r + 7), "configuration register written by the other host");
    end
    set_register(0, REG_EPOCH_PERIOD, 32'd100);
    set_register(1, 16'h0014, 32'd64);
    set_register(0, REG_FLUSH_TIMEOUT, 32'd200);
    set_register(1, 16'h001C, 32'd200);

    // COUNTERS AGAINST THE TESTBENCH'S OWN COUNTS
    wait_us(20);
    clear_all_counters(0);
    read_all_counters(1);
    foreach (counter_value[a]) if (counter_value[a] != 0 && a != 16'h0100 + 16'(32 * 0 + 4 * 3) &&
                                   a != 16'h0100 + 16'(32 * 1 + 4 * 3))
      fail(now_ps(), $sformatf("counter %04x reads %0d after its clear", a, counter_value[a]));
    clear_ps = now_ps();
    base_release = soc0.references_released + soc1.references_released;
    base_done    = soc0.dereferences_done + soc1.dereferences_done;
    base_notice  = soc0.notices_seen + soc1.notices_seen;
    base_freed   = soc0.freed_seen + soc1.freed_seen;
    base_failed  = soc0.failed_seen + soc1.failed_seen;
    base_acks    = soc0.flush_acks_sent + soc1.flush_acks_sent;
    base_fill_requests = soc0.fill_request_bucket.size() + soc1.fill_request_bucket.size();
    for (int s = 0; s < 4; s++) begin
      base_inserted[s] = soc0.inserted_by_shard[s] + soc1.inserted_by_shard[s];
      base_fulls[s]    = soc0.fulls_by_shard[s] + soc1.fulls_by_shard[s];
      stale_acks[s]    = 0;
    end
    crc_injected     = '{0, 0};
    headers_injected = 0;
    retrains         = '{0, 0};
    clock_losses     = '{0, 0};

    start_rate();
    set_traffic(operations, 2000, 10);
    wait_us(40);
    for (int i = 0; i < 3; i++) begin soc0.link.corrupt_next_crc(); crc_injected[0]++; wait_us(4); end
    for (int i = 0; i < 2; i++) begin soc1.link.corrupt_next_crc(); crc_injected[1]++; wait_us(4); end
    for (int i = 0; i < 2; i++) begin soc0.link.corrupt_next_header(); headers_injected++; wait_us(20); end

    // Malformed message, LANDED for a free row, stale FILL_DATA, stale FLUSH_ACK.
    soc0.unrecorded[{LOOKUP, 16'hFACE}] = 1;
    soc0.link.send(LOOKUP, 2'd0, 16'hFACE, 6'd7, '0);
    begin
      logic [1023:0] payload;
      payload = '0;
      payload[7:0] = 8'd250;
      soc1.unrecorded[{LANDED, 16'hBEEF}] = 1;
      soc1.link.send(LANDED, 2'd0, 16'hBEEF, 6'd1, payload);
    end
    // The stale FILL_DATA carries a tag that no FILL_REQUEST has used, so it cannot land in a live fill.
    begin
      page_t page;
      page = store_read(known_buckets[0]);
      foreach (soc0.fill_open[tag]) if (tag == 16'hFFF0) fail(now_ps(), "tag FFF0 is in use by a fill");
      foreach (soc1.fill_open[tag]) if (tag == 16'hFFF0) fail(now_ps(), "tag FFF0 is in use by a fill");
      soc0.unrecorded[{FILL_DATA, 16'hFFF0}] = 1;
      soc0.link.send(FILL_DATA, 2'd0, 16'hFFF0, 6'd32, page[1023:0]);
    end
    begin
      logic [1023:0] payload;
      bit [29:0]     bucket;
      bucket = known_buckets[0];
      payload = '0;
      payload[29:0]  = bucket;
      payload[47:32] = 16'(max_session);
      payload[95:64] = 32'hFFFF_FF00;
      soc1.unrecorded[{FLUSH_ACK, 16'hACED}] = 1;
      soc1.link.send(FLUSH_ACK, 2'd0, 16'hACED, 6'd3, payload);
      stale_acks[bucket[1:0]]++;
    end

    // Retrain of port 1 from host 0, clock loss on port 0, host 1 holding its credits.
    set_register(0, REG_CONTROL, 32'h2);
    retrains[1]++;
    wait_link(1, 300);
    wait_us(10);
    soc0.link.stop_clock(3000.0);
    retrains[0]++;
    clock_losses[0]++;
    wait_link(0, 300);
    wait_us(10);
    // Host 1 stops freeing its reply pool and then asks for more replies than the pool holds.
    soc1.link.hold_reply_credits(1'b1);
    begin
      int replies_before;
      replies_before = soc1.reply_times.size();
      for (int i = 0; i < 80; i++)
        soc1.issue(LOOKUP, known_fps[$urandom_range(known_fps.size() - 1)], 64'd0, soc1.take_token());
      for (int waited = 0; waited < 3000 && soc1.reply_times.size() < replies_before + 64; waited++) #100000;
      $display("RESULT registers replies to host 1 with its pool held %0d", soc1.reply_times.size() - replies_before);
    end
    wait_us(5);
    soc1.link.hold_reply_credits(1'b0);
    drain(3000);

    // ERROR INJECTION IN TWO CLEAN CACHED PAGES
    wait_us(400);
    single_fp = known_fps[0];
    double_fp = known_fps[1];
    foreach (known_fps[i])
      if (known_fps[i][227:226] != single_fp[227:226]) begin
        double_fp = known_fps[i];
        break;
      end
    address = header_address(bucket_of(single_fp), single_shard);
    if (address < 0) fail(now_ps(), "no cached slot for the single-bit error");
    else begin
      case (single_shard)
        0: sdram0.flip_bits(address, 3, -1);
        1: sdram1.flip_bits(address, 3, -1);
        2: sdram2.flip_bits(address, 3, -1);
        default: sdram3.flip_bits(address, 3, -1);
      endcase
      record(now_ps(), $sformatf("ecc inject ch=%0d addr=%06x bits=1", single_shard, address));
      soc0.issue(LOOKUP, single_fp, 64'd0, soc0.take_token());
    end
    address = header_address(bucket_of(double_fp), double_shard);
    if (address < 0) fail(now_ps(), "no cached slot for the double-bit error");
    else begin
      case (double_shard)
        0: sdram0.flip_bits(address, 5, 9);
        1: sdram1.flip_bits(address, 5, 9);
        2: sdram2.flip_bits(address, 5, 9);
        default: sdram3.flip_bits(address, 5, 9);
      endcase
      record(now_ps(), $sformatf("ecc inject ch=%0d addr=%06x bits=2", double_shard, address));
      double_ps = now_ps();
      soc1.issue(LOOKUP, double_fp, 64'd0, soc1.take_token());
    end
    soc0.operations = soc0.issued;
    soc1.operations = soc1.issued;
    drain(1000);
    wait_us(20);

    // READ EVERY COUNTER FROM BOTH HOSTS
    read_ps = now_ps();
    read_all_counters(0);
    begin
      bit [31:0] first [bit [15:0]];
      first = counter_value;
      read_all_counters(1);
      foreach (first[a]) if (first[a] != counter_value[a] && a[15:8] != 8'h01)
        fail(now_ps(), $sformatf("counter %04x reads %0d from host 0 and %0d from host 1", a, first[a], counter_value[a]));
    end

    // Tallies from what the hosts saw since the clear.
    images_total   = 0;
    flush_messages = 0;
    for (int s = 0; s < 4; s++) begin images[s] = 0; fill_requests_by_shard[s] = 0; end
    foreach (soc0.flush_key[i]) if (soc0.flush_time[i] > clear_ps) begin
      flush_messages++;
      if (!image_keys.exists({soc0.flush_session[i], soc0.flush_key[i]})) begin
        image_keys[{soc0.flush_session[i], soc0.flush_key[i]}] = soc0.flush_key[i];
        images[soc0.flush_key[i][33:32]]++;
        images_total++;
      end
    end
    foreach (soc1.flush_key[i]) if (soc1.flush_time[i] > clear_ps) begin
      flush_messages++;
      if (!image_keys.exists({soc1.flush_session[i], soc1.flush_key[i]})) begin
        image_keys[{soc1.flush_session[i], soc1.flush_key[i]}] = soc1.flush_key[i];
        images[soc1.flush_key[i][33:32]]++;
        images_total++;
      end
    end
    foreach (soc0.fill_request_bucket[i]) if (soc0.fill_request_time[i] > clear_ps) fill_requests_by_shard[soc0.fill_request_bucket[i][1:0]]++;
    foreach (soc1.fill_request_bucket[i]) if (soc1.fill_request_time[i] > clear_ps) fill_requests_by_shard[soc1.fill_request_bucket[i][1:0]]++;

    // PORT COUNTERS
    for (int p = 0; p < 2; p++) begin
      expect_count($sformatf("port %0d CRC errors", p), port_counter(p, 0), crc_injected[p], crc_injected[p]);
      expect_count($sformatf("port %0d NAKs sent", p), port_counter(p, 2),
                   p == 0 ? soc0.link.stat_naks_received : soc1.link.stat_naks_received,
                   p == 0 ? soc0.link.stat_naks_received : soc1.link.stat_naks_received);
      expect_count($sformatf("port %0d retrains", p), port_counter(p, 4), downs_since(p, clear_ps), downs_since(p, clear_ps));
      expect_count($sformatf("port %0d retrains caused", p), downs_since(p, clear_ps), retrains[p], retrains[p]);
      expect_count($sformatf("port %0d clock losses", p), port_counter(p, 6), clock_losses[p], clock_losses[p]);
      expect_count($sformatf("port %0d replays", p), port_counter(p, 3),
                   (p == 0 ? soc0.link.stat_naks_sent : soc1.link.stat_naks_sent), 32'hFFFF_FFFF);
      $display("RESULT registers port %0d duplicates %0d", p, port_counter(p, 5));
    end
    expect_count("port 0 header errors", port_counter(0, 1), 1, headers_injected);
    expect_count("port 1 transmit held for credit", port_counter(1, 7), 1, 32'hFFFF_FFFF);

    // SHARD COUNTERS
    for (int s = 0; s < 4; s++) begin
      expect_count($sformatf("shard %0d misses starting a fill", s), shard_counter(s, 1),
                   fill_requests_by_shard[s] - hub_counter(2) - (s == double_shard ? 1 : 0), fill_requests_by_shard[s]);
      expect_count($sformatf("shard %0d inserts", s), shard_counter(s, 2),
                   soc0.inserted_by_shard[s] + soc1.inserted_by_shard[s] - base_inserted[s],
                   soc0.inserted_by_shard[s] + soc1.inserted_by_shard[s] - base_inserted[s]);
      expect_count($sformatf("shard %0d FULL", s), shard_counter(s, 3),
                   soc0.fulls_by_shard[s] + soc1.fulls_by_shard[s] - base_fulls[s],
                   soc0.fulls_by_shard[s] + soc1.fulls_by_shard[s] - base_fulls[s]);
      expect_count($sformatf("shard %0d snapshots", s), shard_counter(s, 4), images[s], images[s]);
      expect_count($sformatf("shard %0d stale acknowledgements", s), shard_counter(s, 5), stale_acks[s],
                   stale_acks[s] + hub_counter(3));
      expect_count($sformatf("shard %0d corrected errors", s), shard_counter(s, 6), s == single_shard ? 1 : 0,
                   s == single_shard ? 32'hFFFF : 0);
      expect_count($sformatf("shard %0d uncorrectable errors", s), shard_counter(s, 7), s == double_shard ? 1 : 0,
                   s == double_shard ? 1 : 0);
      $display("RESULT registers shard %0d served_from_cache %0d", s, shard_counter(s, 0));
    end

    // DISPATCHER COUNTERS
    // The injected FILL_DATA with a tag no request used is stale as well. Every FILL_REQUEST is a shard's miss, a
    // fill requested again or the one refill after the double-bit error.
    tally_fill_requests(clear_ps, read_ps, bucket_of(double_fp), double_ps, again_low, again_high, stale_low,
                        stale_high);
    expect_count("stale FILL_DATA", hub_counter(0), 1 + stale_low, 1 + stale_high);
    expect_count("LANDED for a row not parked", hub_counter(1), 1, 1);
    expect_count("FILL_REQUEST sent", hub_counter(4), soc0.fill_request_bucket.size() + soc1.fill_request_bucket.size() -
                 base_fill_requests, soc0.fill_request_bucket.size() + soc1.fill_request_bucket.size() - base_fill_requests);
    expect_count("fills requested again", hub_counter(2), again_low, again_high);
    expect_count("FILL_REQUEST sent less misses and fills requested again",
                 hub_counter(4) - shard_counter(0, 1) - shard_counter(1, 1) - shard_counter(2, 1) - shard_counter(3, 1) -
                 hub_counter(2), 1, 1);
    expect_count("flushes sent and sent again", hub_counter(5) + (hub_counter(5) == flush_messages ? 0 : hub_counter(3)),
                 flush_messages, flush_messages);
    expect_count("malformed messages", hub_counter(6), 1, 1);
    expect_count("requests dropped for want of room", hub_counter(7), 0, 0);
    expect_count("RELEASE sent", hub_counter(8), soc0.references_released + soc1.references_released - base_release,
                 soc0.references_released + soc1.references_released - base_release);
    expect_count("FAILED sent", hub_counter(9), soc0.failed_seen + soc1.failed_seen - base_failed,
                 soc0.failed_seen + soc1.failed_seen - base_failed);
    expect_count("DONE sent", hub_counter(10), soc0.dereferences_done + soc1.dereferences_done - base_done,
                 soc0.dereferences_done + soc1.dereferences_done - base_done);
    expect_count("FLUSH_ACK passed to a shard", hub_counter(11), soc0.flush_acks_sent + soc1.flush_acks_sent - base_acks + 1,
                 soc0.flush_acks_sent + soc1.flush_acks_sent - base_acks + 1);
    expect_count("FILL_DATA chunk twice", hub_counter(12), 0, 0);
    expect_count("NOTICE sent", hub_counter(13), soc0.notices_seen + soc1.notices_seen - base_notice,
                 soc0.notices_seen + soc1.notices_seen - base_notice);
    expect_count("FREED sent", hub_counter(15), soc0.freed_seen + soc1.freed_seen - base_freed,
                 soc0.freed_seen + soc1.freed_seen - base_freed);
    $display("RESULT registers flush images %0d messages %0d dropped_before_sending %0d", images_total, flush_messages,
             hub_counter(14));

    // ERROR LOG AND ALERTS
    for (int host = 0; host < 2; host++) expect_register(host, 16'h0400, 32'd1, "ERROR_LOG_COUNT after one double-bit error");
    if (alert_n != 2'b00) fail(now_ps(), $sformatf("alert_n %b while the error log holds an entry", alert_n));
    expect_register(1, 16'h0404, {8'(8'h20 + double_shard), 8'd7, 16'd1}, "error log entry of the double-bit error");
    expect_register(0, 16'h0404, 32'd0, "ERROR_LOG_POP of an emptied log");
    expect_register(0, 16'h0400, 32'd0, "ERROR_LOG_COUNT after the pop");
    if (alert_n != 2'b11) fail(now_ps(), $sformatf("alert_n %b with the error log empty", alert_n));

    // WRITE CLEARS
    clear_all_counters(1);
    read_all_counters(0);
    foreach (counter_value[a]) if (counter_value[a] != 0 && a != 16'h0100 + 16'(4 * 3) && a != 16'h0120 + 16'(4 * 3))
      fail(now_ps(), $sformatf("counter %04x reads %0d after its clear", a, counter_value[a]));

    // CONTROL BY EFFECT
    set_register(1, REG_CONTROL, 32'h1);
    expect_register(1, REG_CONTROL, 32'd0, "CONTROL after a forced retrain");
    wait_link(0, 300);
    expect_register(1, 16'h0100 + 16'(4 * 4), 32'd1, "port 0 retrain after CONTROL bit 0");
    for (int c = 0; c < 4; c++) begin
      set_register(c % 2, REG_CONTROL, 32'(1) << (8 + c));
      expect_register(1 - c % 2, REG_CONTROL, 32'(1) << (8 + c), "CONTROL with a channel reset held");
      expect_register(1 - c % 2, REG_STATUS, STATUS_RUNNING & ~(32'(1) << (8 + c)), "STATUS with a channel reset held");
      set_register(c % 2, REG_CONTROL, 32'd0);
      wait_us(20);
      expect_register(1 - c % 2, REG_STATUS, STATUS_RUNNING, "STATUS after a channel reset");
    end
    for (int p = 0; p < 2; p++)
      for (int side = 0; side < 2; side++) begin
        bit [31:0] bits;
        bits = 32'(1) << ((side == 0 ? 12 : 14) + p);
        set_register(1 - p, REG_CONTROL, bits);
        expect_register(1 - p, REG_CONTROL, bits, "CONTROL with a line reset held");
        wait_us(2);
        expect_register(1 - p, REG_STATUS, STATUS_RUNNING & ~(32'(1) << p), "STATUS with a line reset held");
        set_register(1 - p, REG_CONTROL, 32'd0);
        wait_link(p, 300);
        wait_us(10);
      end

    // TIME-OUTS AND EPOCH SETTINGS BY EFFECT
    begin
      bit [255:0] fp;
      int         serial, resends_before, first_flushes;
      set_register(0, REG_EPOCH_PERIOD, 32'd10);
      set_register(0, REG_FLUSH_TIMEOUT, 32'd20);
      fp = soc0.random_fp(soc0.fresh_bucket());
      soc0.gated_buckets[bucket_of(fp)] = 1'b1;
      soc1.gated_buckets[bucket_of(fp)] = 1'b1;
      read_register(1, 16'h0300 + 16'(4 * 3), value);
      resends_before = int'(value);
      serial = soc0.next_serial;
      soc0.issue(REFERENCE, fp, soc0.extent_for(fp), soc0.take_token());
      wait_us(200);
      first_flushes = 0;
      foreach (soc0.flush_key[i]) if (soc0.flush_key[i][61:32] == bucket_of(fp)) first_flushes++;
      foreach (soc1.flush_key[i]) if (soc1.flush_key[i][61:32] == bucket_of(fp)) first_flushes++;
      read_register(1, 16'h0300 + 16'(4 * 3), value);
      $display("RESULT registers flush_timeout_20us copies %0d resends %0d", first_flushes, int'(value) - resends_before);
      if (first_flushes < 5 || first_flushes > 12) fail(now_ps(), $sformatf("%0d copies of a flush held 200 us with a 20 us time-out", first_flushes));
      soc0.gated_buckets.delete();
      soc1.gated_buckets.delete();
      set_register(0, REG_FLUSH_TIMEOUT, 32'd200);

      set_register(1, 16'h001C, 32'd20);
      hold_bulk(0, 1'b1);
      hold_bulk(1, 1'b1);
      read_register(0, 16'h0300 + 16'(4 * 2), value);
      resends_before = int'(value);
      fp = soc0.random_fp(soc0.fresh_bucket());
      soc1.issue(LOOKUP, fp, 64'd0, soc1.take_token());
      wait_us(70);
      read_register(0, 16'h0300 + 16'(4 * 2), value);
      $display("RESULT registers fill_timeout_20us re-requests %0d", int'(value) - resends_before);
      if (int'(value) - resends_before < 2 || int'(value) - resends_before > 4)
        fail(now_ps(), $sformatf("%0d fill re-requests in 70 us with a 20 us time-out", int'(value) - resends_before));
      hold_bulk(0, 1'b0);
      hold_bulk(1, 1'b0);
      set_register(1, 16'h001C, 32'd200);
      wait_us(20);

      set_register(0, REG_EPOCH_PERIOD, 32'd2000);
      set_register(0, 16'h0014, 32'd2);
      fp = soc0.random_fp({28'($urandom), 2'd3});
      serial = soc0.next_serial;
      soc0.issue(REFERENCE, fp, soc0.extent_for(fp), soc0.take_token());
      wait_us(150);
      if (!soc0.ops.exists(serial)) fail(now_ps(), "a change was released within 150 us with a 2 ms epoch period");
      fp = soc0.random_fp({28'($urandom), 2'd3});
      soc0.issue(REFERENCE, fp, soc0.extent_for(fp), soc0.take_token());
      wait_us(60);
      if (soc0.ops.exists(serial)) fail(now_ps(), "a second dirty page did not close the epoch at DIRTY_THRESHOLD 2");
      fp = soc0.random_fp({28'($urandom), 2'd3});
      serial = soc0.next_serial;
      set_register(0, 16'h0014, 32'd64);
      soc0.issue(REFERENCE, fp, soc0.extent_for(fp), soc0.take_token());
      wait_us(100);
      if (!soc0.ops.exists(serial)) fail(now_ps(), "a change was released within 100 us with a 2 ms epoch period");
      set_register(0, REG_EPOCH_PERIOD, 32'd5);
      wait_us(60);
      if (soc0.ops.exists(serial)) fail(now_ps(), "a 5 us epoch period did not release the open epoch's change");
      set_register(0, REG_EPOCH_PERIOD, 32'd100);
    end
    soc0.operations = soc0.issued;
    soc1.operations = soc1.issued;
    drain(2000);
  endtask

  // TEST 5: THE THREE ORDERING CASES
  // Tokens of the -1s taken by the shards, per host
  bit [15:0] decrement_tokens [2][$];

  always @(posedge dut.clk_core)
    for (int s = 0; s < 4; s++)
      if (dut.shard_req_valid[s] && dut.shard_req_ready[s] && dut.shard_req_kind[s*3 +: 3] == nd_pkg::SREQ_DECREMENT)
        decrement_tokens[int'(dut.shard_req_host[s])].push_back(dut.shard_req_token[s*16 +: 16]);

  task automatic wait_finished(input int host, input int serial, input int timeout_us, input string what);
    for (int waited = 0; waited < timeout_us * 10; waited++) begin
      if (host == 0 ? !soc0.ops.exists(serial) : !soc1.ops.exists(serial)) return;
      #100000;
    end
    fail(now_ps(), $sformatf("%s not finished within %0d us", what, timeout_us));
  endtask

  task automatic wait_state(input int host, input int serial, input bit [3:0] state, input int timeout_us,
                            input string what);
    for (int waited = 0; waited < timeout_us * 10; waited++) begin
      if (host == 0) begin
        if (soc0.ops.exists(serial))
          if (soc0.ops[serial].state == state) return;
      end else begin
        if (soc1.ops.exists(serial))
          if (soc1.ops[serial].state == state) return;
      end
      #100000;
    end
    fail(now_ps(), $sformatf("%s did not reach state %0d within %0d us", what, state, timeout_us));
  endtask

  function automatic bit [15:0] durable_token(input bit [255:0] fp, input int host);
    page_t page;
    int    k;
    page = store_read(bucket_of(fp));
    k = find_entry(page, fp);
    return k < 0 ? 16'hFFFF : entry_last_token(page, k, host);
  endfunction

  function automatic int durable_count(input bit [255:0] fp);
    page_t page;
    int    k;
    page = store_read(bucket_of(fp));
    k = find_entry(page, fp);
    return k < 0 ? -1 : int'(page[32*(8 + 12*k + 10) +: 32]);
  endfunction

  // A REFERENCE sent between a DEREFERENCE and its LANDED, then a core reset while the -1 is applied in the cache
  // but not yet flushed. The acknowledgement of the REFERENCE's flush is held, so the page keeps that flush in
  // flight and the -1 waits in its pending part. The durable entry holds the REFERENCE's token, which is older than
  // the LANDED's, so host 0 must take the REFERENCE as applied and send the -1 again with its LANDED token.
  task automatic test_order_reference_between();
    bit [255:0] fp;
    int         first, deref, between, issued_before, seen_before;
    bit [15:0]  between_token, landed_token;
    set_register(0, REG_EPOCH_PERIOD, 32'd10);
    fp = soc0.random_fp(soc0.fresh_bucket());
    first = soc0.next_serial;
    soc0.issue(REFERENCE, fp, soc0.extent_for(fp), soc0.take_token());
    wait_finished(0, first, 300, "first REFERENCE");

    soc0.landed_hold = 1'b1;
    deref = soc0.next_serial;
    soc0.issue_dereference(fp);
    wait_state(0, deref, 4'd3, 100, "DEREFERENCE");
    soc0.ack_held_buckets[bucket_of(fp)] = 1'b1;
    soc1.ack_held_buckets[bucket_of(fp)] = 1'b1;
    between = soc0.next_serial;
    between_token = soc0.next_token;
    soc0.issue(REFERENCE, fp, soc0.extent_for(fp), soc0.take_token());
    for (int waited = 0; waited < 3000 && !(durable_count(fp) == 2 && durable_token(fp, 0) == between_token); waited++)
      #100000;
    if (durable_count(fp) != 2 || durable_token(fp, 0) != between_token)
      fail(now_ps(), $sformatf("durable count %0d and token %04x after the second flush, expected 2 and %04x",
                               durable_count(fp), durable_token(fp, 0), between_token));
    if (!soc0.ops.exists(between)) fail(now_ps(), "REFERENCE released before its flush was acknowledged");

    // THE -1 STAYS IN THE CACHE
    seen_before = decrement_tokens[0].size();
    soc0.landed_hold = 1'b0;
    for (int waited = 0; waited < 3000 && decrement_tokens[0].size() == seen_before; waited++) #100000;
    if (!soc0.ops.exists(deref) || !soc0.ops[deref].landed_sent) begin
      fail(now_ps(), "LANDED not sent, or the DEREFERENCE finished while a flush of its page was held");
      return;
    end
    landed_token = soc0.ops[deref].landed_token;
    if (!token_covers(landed_token, between_token) || landed_token == between_token)
      fail(now_ps(), $sformatf("LANDED token %04x is not newer than the REFERENCE's %04x", landed_token, between_token));
    if (decrement_tokens[0].size() != seen_before + 1)
      fail(now_ps(), $sformatf("%0d decrements of host 0 reached a shard after the LANDED, expected 1",
                               decrement_tokens[0].size() - seen_before));
    else if (decrement_tokens[0][seen_before] != landed_token)
      fail(now_ps(), $sformatf("the -1 reached the shard with token %04x, expected the LANDED token %04x",
                               decrement_tokens[0][seen_before], landed_token));
    wait_us(20);
    if (durable_count(fp) != 2 || durable_token(fp, 0) != between_token)
      fail(now_ps(), $sformatf("durable count %0d and token %04x before the reset, expected the -1 unflushed",
                               durable_count(fp), durable_token(fp, 0)));

    // CORE RESET, THE -1 IS SENT AGAIN
    issued_before = soc0.issued;
    soc1.post_register_write(REG_CONTROL, 32'h10);
    for (int waited = 0; waited < 100 && !dut.rst_core; waited++) #100000;
    soc0.ack_held_buckets.delete();
    soc1.ack_held_buckets.delete();
    wait_ready(600);
    soc0.operations = soc0.issued;
    soc1.operations = soc1.issued;
    drain(1000);
    if (soc0.issued != issued_before + 1)
      fail(now_ps(), $sformatf("host 0 sent %0d requests again after the reset, expected the DEREFERENCE alone",
                               soc0.issued - issued_before));
    wait_us(20);
    if (durable_count(fp) != 1 || durable_token(fp, 0) != landed_token)
      fail(now_ps(), $sformatf("durable count %0d and token %04x at the end, expected 1 and the LANDED token %04x",
                               durable_count(fp), durable_token(fp, 0), landed_token));
  endtask

  // A zero-count removal racing a DONE. Host 0's DONE is held back by its credits while the merge removes the entry,
  // host 1 inserts it afresh, and a core reset comes before the DONE goes out. Host 0 must not send the -1 again.
  task automatic test_order_zero_race();
    bit [255:0] fp;
    int         first, deref, insert, resends_before, lookups_before;
    set_register(0, REG_EPOCH_PERIOD, 32'd10);
    fp = soc0.random_fp(soc0.fresh_bucket());
    first = soc0.next_serial;
    soc0.issue(REFERENCE, fp, soc0.extent_for(fp), soc0.take_token());
    wait_finished(0, first, 300, "REFERENCE");

    // Host 0's reply pool is used up by lookups before the LANDED goes, so its DONE cannot leave.
    soc0.landed_hold = 1'b1;
    deref = soc0.next_serial;
    soc0.issue_dereference(fp);
    wait_state(0, deref, 4'd3, 100, "DEREFERENCE");
    soc0.link.hold_reply_credits(1'b1);
    lookups_before = soc0.lookups_done;
    for (int i = 0; i < 72; i++) soc0.issue(LOOKUP, fp, 64'd0, soc0.take_token());
    for (int waited = 0; waited < 2000 && soc0.lookups_done < lookups_before + 64; waited++) #100000;
    wait_us(5);
    $display("RESULT order_zero_race lookups answered with the pool held %0d", soc0.lookups_done - lookups_before);
    soc0.landed_hold = 1'b0;
    for (int waited = 0; waited < 3000 && soc1.freed_seen == 0; waited++) #100000;
    if (soc1.freed_seen == 0) fail(now_ps(), "no FREED on port 1 for the removed entry");
    if (!soc0.ops.exists(deref)) fail(now_ps(), "host 0 finished its DEREFERENCE with its credits held");
    if (durable_count(fp) != -1) fail(now_ps(), "the durable page still holds the entry after FREED");

    insert = soc1.next_serial;
    soc1.issue(REFERENCE, fp, soc1.extent_for(fp), soc1.take_token());
    wait_finished(1, insert, 300, "REFERENCE of host 1 after the removal");
    if (durable_count(fp) != 1 || durable_token(fp, 0) != 16'd0)
      fail(now_ps(), $sformatf("re-inserted entry holds count %0d and host 0 token %04x, expected 1 and 0",
                               durable_count(fp), durable_token(fp, 0)));

    resends_before = soc0.issued;
    soc1.post_register_write(REG_CONTROL, 32'h10);
    for (int waited = 0; waited < 100 && !dut.rst_core; waited++) #100000;
    soc0.link.hold_reply_credits(1'b0);
    wait_ready(600);
    wait_us(20);
    if (soc0.issued != resends_before) fail(now_ps(), "host 0 sent its -1 again after the core reset");
    if (durable_count(fp) != 1) fail(now_ps(), $sformatf("durable count %0d at the end, expected 1", durable_count(fp)));
    soc0.operations = soc0.issued;
    soc1.operations = soc1.issued;
    drain(500);
  endtask

  // A core reset after the -1 was flushed and stored, before its DONE went out: the host judges it applied.
  task automatic test_order_reset_flushed();
    bit [255:0] fp;
    int         first, deref, resends_before;
    bit [15:0]  landed_token;
    set_register(0, REG_EPOCH_PERIOD, 32'd10);
    fp = soc0.random_fp(soc0.fresh_bucket());
    for (int i = 0; i < 2; i++) begin
      first = soc0.next_serial;
      soc0.issue(REFERENCE, fp, soc0.extent_for(fp), soc0.take_token());
    end
    wait_finished(0, first, 300, "REFERENCEs");
    soc0.ack_held_buckets[bucket_of(fp)] = 1'b1;
    soc1.ack_held_buckets[bucket_of(fp)] = 1'b1;

    deref = soc0.next_serial;
    soc0.issue_dereference(fp);
    for (int waited = 0; waited < 3000 && soc0.ops.exists(deref); waited++) begin
      if (soc0.ops[deref].landed_sent) break;
      #100000;
    end
    landed_token = soc0.ops.exists(deref) ? soc0.ops[deref].landed_token : 16'd0;
    for (int waited = 0; waited < 3000 && durable_token(fp, 0) != landed_token; waited++) #100000;
    if (landed_token == 16'd0 || durable_token(fp, 0) != landed_token)
      fail(now_ps(), "the -1 never reached the durable store with its LANDED token");
    wait_us(20);
    if (!soc0.ops.exists(deref)) fail(now_ps(), "DONE sent before the flush carrying the -1 was acknowledged");
    resends_before = soc0.issued;
    soc1.post_register_write(REG_CONTROL, 32'h10);
    for (int waited = 0; waited < 100 && !dut.rst_core; waited++) #100000;
    soc0.ack_held_buckets.delete();
    soc1.ack_held_buckets.delete();
    wait_ready(600);
    wait_us(20);
    if (soc0.issued != resends_before) fail(now_ps(), "host 0 sent the stored -1 again after the core reset");
    if (durable_count(fp) != 1) fail(now_ps(), $sformatf("durable count %0d at the end, expected 1", durable_count(fp)));
    soc0.operations = soc0.issued;
    soc1.operations = soc1.issued;
    drain(500);
  endtask

  // DISPATCH
  // Each test runs in its own initial block, so each becomes its own function in the Verilator model. The start is
  // set long after time zero, so an edge is never missed, and Verilator leaves a block at an edge asleep where it
  // would resume a block in wait() at every evaluation.
  bit ports_test_start, ports_test_done;

  task automatic run_ports_test();
    power_up();
    ports_test_start = 1'b1;
    while (!ports_test_done) #1000000;
    finish_run(1'b0);
  endtask

  initial begin
    @(posedge ports_test_start);
    if (test_name.len() > 10 && test_name.substr(0, 9) == "port_loss_") begin
      test_port_loss(test_name.substr(test_name.len() - 1, test_name.len() - 1) == "0" ? 0 : 1,
                     test_name.substr(10, 14) == "clock");
      ports_test_done = 1'b1;
    end
  end

  initial begin @(posedge ports_test_start); if (test_name == "reset_core")  begin test_reset_core();  ports_test_done = 1'b1; end end
  initial begin @(posedge ports_test_start); if (test_name == "reset_mgmt")  begin test_reset_mgmt();  ports_test_done = 1'b1; end end
  initial begin @(posedge ports_test_start); if (test_name == "reset_sdram") begin test_reset_sdram(); ports_test_done = 1'b1; end end
  initial begin @(posedge ports_test_start); if (test_name == "reset_link")  begin test_reset_link();  ports_test_done = 1'b1; end end
  initial begin @(posedge ports_test_start); if (test_name == "parked_full") begin test_parked_full(); ports_test_done = 1'b1; end end
  initial begin @(posedge ports_test_start); if (test_name == "reference_burst") begin test_reference_burst(); ports_test_done = 1'b1; end end
  initial begin @(posedge ports_test_start); if (test_name == "delta_full")  begin test_delta_full();  ports_test_done = 1'b1; end end
  initial begin @(posedge ports_test_start); if (test_name == "credit_exhaust") begin test_credit_exhaust(); ports_test_done = 1'b1; end end
  initial begin @(posedge ports_test_start); if (test_name == "registers")   begin test_registers();   ports_test_done = 1'b1; end end
  initial begin
    @(posedge ports_test_start);
    if (test_name == "order_reference_between") begin test_order_reference_between(); ports_test_done = 1'b1; end
  end
  initial begin @(posedge ports_test_start); if (test_name == "order_zero_race") begin test_order_zero_race(); ports_test_done = 1'b1; end end
  initial begin
    @(posedge ports_test_start);
    if (test_name == "order_reset_flushed") begin test_order_reset_flushed(); ports_test_done = 1'b1; end
  end
