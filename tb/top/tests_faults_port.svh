  // ---------------------------------------------------------------------------------------------------------------
  // HUB AND LINK FAULTS AT THE PINS

  localparam bit [15:0] REG_DIRTY_THRESHOLD = 16'h0014;
  localparam int        POOL_FULL [3] = '{32, 256, 64};    // request, dereference, completion

  function automatic bit [15:0] hub_counter_address(input int event_index);
    return 16'h0300 + 16'(4 * event_index);
  endfunction

  // Credit the FPGA advertises to the host in a pool, less what the host has sent there.
  function automatic int pool_margin(input int host, input int pool);
    logic [15:0] margin;
    if (host == 0) margin = soc0.link.fpga_limit[pool] - soc0.link.sent_count[pool];
    else           margin = soc1.link.fpga_limit[pool] - soc1.link.sent_count[pool];
    return int'($signed(margin));
  endfunction

  task automatic expect_pools_full(input string what);
    for (int host = 0; host < 2; host++)
      for (int pool = 0; pool < 3; pool++) begin
        $display("RESULT %s host %0d pool %0d credit %0d of %0d", what, host, pool, pool_margin(host, pool),
                 POOL_FULL[pool]);
        if (pool_margin(host, pool) != POOL_FULL[pool])
          fail(now_ps(), $sformatf("%s: port %0d advertises %0d credits in pool %0d, expected %0d", what, host,
                                   pool_margin(host, pool), pool, POOL_FULL[pool]));
      end
  endtask

  // Waits until the host has sent every queued message and the FPGA has acknowledged them.
  task automatic wait_sent(input int host, input int timeout_us, input string what);
    longint deadline;
    deadline = now_ps() + longint'(timeout_us) * 1000000;
    while (host == 0 ? soc0.link.queued() + soc0.link.unacknowledged() != 0
                     : soc1.link.queued() + soc1.link.unacknowledged() != 0) begin
      if (now_ps() > deadline) begin
        fail(now_ps(), $sformatf("%s: host %0d still holds %0d messages for want of credit after %0d us", what,
                                 host, host == 0 ? soc0.link.queued() : soc1.link.queued(), timeout_us));
        return;
      end
      #100000;
    end
  endtask

  // MALFORMED MESSAGES
  // Sent under the host's credit and kept out of the record, since the FPGA drops them.
  int        malformed_sent;
  bit [15:0] malformed_tag = 16'hB000;

  task automatic send_malformed(input int host, input bit [7:0] code, input bit [5:0] length);
    logic [1023:0] payload;
    for (int i = 0; i < 32; i++) payload[32*i +: 32] = {16'hA5A5, 16'(i)};
    if (host == 0) begin
      soc0.unrecorded[{code, malformed_tag}] = 1;
      soc0.link.send(code, 2'd0, malformed_tag, length, payload);
    end else begin
      soc1.unrecorded[{code, malformed_tag}] = 1;
      soc1.link.send(code, 2'd0, malformed_tag, length, payload);
    end
    malformed_tag++;
    malformed_sent++;
  endtask

  // Unlisted codes, length 0 and wrong lengths of listed codes, in every pool. Register packets of a wrong length
  // address register 0, which is read-only, in case one is taken as a write.
  task automatic send_malformed_round(input int host);
    send_malformed(host, 8'h0A, 6'd1);
    send_malformed(host, HIT, 6'd4);
    send_malformed(host, 8'h7F, 6'd2);
    send_malformed(host, FLUSH, 6'd32);
    send_malformed(host, LANDED, 6'd0);
    send_malformed(host, REG_READ, 6'd0);
    send_malformed(host, LOOKUP, 6'd0);
    send_malformed(host, DEREFERENCE, 6'd0);
    send_malformed(host, LOOKUP, 6'd7);
    send_malformed(host, REFERENCE, 6'd8);
    send_malformed(host, DEREFERENCE, 6'd9);
    send_malformed(host, LANDED, 6'd2);
    send_malformed(host, FLUSH_ACK, 6'd2);
    send_malformed(host, REG_WRITE, 6'd1);
    send_malformed(host, REG_READ, 6'd2);
    send_malformed(host, FILL_DATA, 6'd8);
  endtask

  // Every malformed message is counted once as dispatcher event 6, gets no reply and gives its credit back, so
  // the port still carries fill data, acknowledgements and register packets after more than a pool's worth.
  task automatic test_malformed_credit();
    int        replies_before [2];
    int        chunks, acks, reg_replies;
    longint    start_ps;
    bit [31:0] value;
    set_register(0, REG_EPOCH_PERIOD, 32'd4);
    wait_us(20);
    expect_pools_full("before");
    set_register(1, hub_counter_address(6), 32'd0);
    wait_us(5);
    replies_before[0] = soc0.reply_times.size();
    replies_before[1] = soc1.reply_times.size();

    // THREE UNLISTED CODES IN THE COMPLETION POOL
    for (int i = 0; i < 3; i++) send_malformed(0, 8'h0A, 6'd1);
    wait_sent(0, 50, "code 0A");
    wait_us(20);
    $display("RESULT malformed code_0A host 0 pool 2 credit %0d", pool_margin(0, 2));
    if (pool_margin(0, 2) != POOL_FULL[2])
      fail(now_ps(), $sformatf("20 us after three messages of code 0A port 0 advertises %0d of %0d completion credits",
                               pool_margin(0, 2), POOL_FULL[2]));

    // MORE THAN A POOL'S WORTH
    for (int round = 0; round < 12; round++) send_malformed_round(0);
    send_malformed_round(1);
    wait_sent(0, 300, "malformed messages");
    wait_sent(1, 300, "malformed messages");
    wait_us(20);
    expect_pools_full("after");
    $display("RESULT malformed replies host 0 %0d host 1 %0d", soc0.reply_times.size() - replies_before[0],
             soc1.reply_times.size() - replies_before[1]);
    for (int host = 0; host < 2; host++) begin
      int replies;
      replies = (host == 0 ? soc0.reply_times.size() : soc1.reply_times.size()) - replies_before[host];
      if (replies != 0) fail(now_ps(), $sformatf("host %0d received %0d messages after malformed ones", host, replies));
    end
    read_register(1, hub_counter_address(6), value);
    expect_count("malformed messages", value, malformed_sent, malformed_sent);

    // THE PORT STILL CARRIES COMPLETIONS
    // Misses from both hosts, so the fills and flushes of some land on port 0. A message counts at its first
    // transmission.
    start_ps = now_ps();
    for (int i = 0; i < 12; i++) begin
      bit [255:0] fp;
      fp = soc0.random_fp(soc0.fresh_bucket());
      if (i % 2 == 0) soc0.issue(REFERENCE, fp, soc0.extent_for(fp), soc0.take_token());
      else            soc1.issue(REFERENCE, fp, soc1.extent_for(fp), soc1.take_token());
      wait_us(2);
    end
    soc0.operations = soc0.issued;
    soc1.operations = soc1.issued;
    drain(400);
    wait_us(20);
    reg_replies = 0;
    for (int i = 0; i < 4 && reg_replies == i; i++) begin
      read_register(0, 16'h0000, value);
      if (value == 32'h4E44_3031) reg_replies++;
    end
    wait_sent(0, 50, "completions");
    chunks = 0;
    acks   = 0;
    foreach (soc0.fill_chunk_time[i]) if (soc0.fill_chunk_time[i] > start_ps) chunks++;
    foreach (soc0.flush_ack_time[i]) if (soc0.flush_ack_time[i] > start_ps) acks++;
    $display("RESULT malformed after host 0 FILL_DATA %0d FLUSH_ACK %0d ID reads %0d", chunks, acks, reg_replies);
    if (chunks == 0) fail(now_ps(), "host 0 sent no FILL_DATA after the malformed messages");
    if (acks == 0) fail(now_ps(), "host 0 sent no FLUSH_ACK after the malformed messages");
    if (reg_replies != 4) fail(now_ps(), $sformatf("%0d of 4 ID reads on port 0 answered", reg_replies));
    wait_us(20);
    expect_pools_full("end");
  endtask

  // FLUSHES TAKEN BY EACH PORT
  // {bucket, version} from the first two words of every first chunk the port takes, timed by its first word. A
  // frame begun goes out whole, so an image whose first word was taken by the edge at which link_up falls, or
  // before, is outstanding there even when its second word follows the fall.
  bit [61:0] port_flush_key [2][$];
  longint    port_flush_time [2][$];
  int        port_flush_beat [2];
  bit        port_flush_first [2];
  bit [29:0] port_flush_bucket [2];
  longint    port_flush_start [2];

  always @(posedge dut.clk_core)
    for (int p = 0; p < 2; p++)
      if (dut.rst_core) port_flush_beat[p] = 0;
      else if (dut.port_blk_valid[p] && dut.port_blk_ready[p]) begin
        if (port_flush_beat[p] == 0)
          port_flush_first[p] = dut.port_blk_type[p*8 +: 8] == FLUSH && dut.port_blk_sub[p*2 +: 2] == 2'd0;
        if (port_flush_first[p] && port_flush_beat[p] == 0) begin
          port_flush_bucket[p] = dut.port_blk_data[p*32 +: 30];
          port_flush_start[p]  = now_ps();
        end
        if (port_flush_first[p] && port_flush_beat[p] == 1) begin
          port_flush_key[p].push_back({port_flush_bucket[p], dut.port_blk_data[p*32 +: 32]});
          port_flush_time[p].push_back(port_flush_start[p]);
        end
        port_flush_beat[p] = dut.port_blk_last[p] ? 0 : port_flush_beat[p] + 1;
      end

  function automatic bit key_listed(input bit [61:0] keys [$], input bit [61:0] key);
    foreach (keys[i]) if (keys[i] == key) return 1'b1;
    return 1'b0;
  endfunction

  // At least three flushes whole at SoC 0 and not applied, two of them of one shard, so copies of one shard
  // queue behind each other.
  function automatic bit copies_crowded();
    int per_shard [4];
    per_shard = '{4{0}};
    foreach (soc0.flush_open[tag]) per_shard[soc0.flush_open[tag][33:32]]++;
    return soc0.flush_open.size() >= 3 &&
           (per_shard[0] > 1 || per_shard[1] > 1 || per_shard[2] > 1 || per_shard[3] > 1);
  endfunction

  // FLUSH COPIES AFTER A PORT LOSS
  // Both hosts send 0.4 requests per microsecond, half of them REFERENCEs, so every shard has new images to flush
  // while the copies are owed. SoC 0 holds its answers until at least three flushes are outstanding on port 0, and
  // port 0 then loses its forwarded clock. Every flush outstanding there must reach host 1 as a copy, the k-th to
  // arrive within 10 us + 3 us x (k - 1) of link_up falling, and no new flush may start on port 1 while copies are
  // still owed.
  // The loss is repeated three times in one run, because whether a new image meets a copy at the hub depends on
  // the traffic of the moment.
  task automatic test_copies_after_loss();
    set_register(0, REG_EPOCH_PERIOD, 32'd4);
    set_register(0, REG_DIRTY_THRESHOLD, 32'd2);
    soc0.lookup_percent    = 40;
    soc1.lookup_percent    = 40;
    soc0.reference_percent = 50;
    soc1.reference_percent = 50;
    start_rate();
    set_traffic(operations, 2500, 10);
    wait_us(60);
    for (int round = 1; round <= 3; round++) begin
      copies_after_loss_round(round);
      wait_us(30);
    end
    drain(3000);
  endtask

  task automatic copies_after_loss_round(input int round);
    longint    hold_ps, down_ps, deadline;
    bit [61:0] owed [$];
    int        taken, partial, downs;

    // HOLD AT SOC 0
    hold_ps = now_ps();
    taken   = port_flush_key[0].size();
    soc0.bulk_hold = 1'b1;
    deadline = now_ps() + 400 * 64'd1000000;
    while (!copies_crowded() && now_ps() < deadline) #100000;
    if (!copies_crowded()) begin
      fail(now_ps(), $sformatf("only %0d flushes outstanding on port 0 after 400 us", soc0.flush_open.size()));
      soc0.bulk_hold = 1'b0;
      return;
    end

    // CLOCK OF PORT 0 STOPS
    downs = port_down_ps[0].size();
    fork
      soc0.link.stop_clock(3000.0);
    join_none
    for (int waited = 0; waited < 100 && port_down_ps[0].size() == downs; waited++) #100000;
    if (port_down_ps[0].size() == downs) begin
      fail(now_ps(), "port 0 still up 10 us after its clock stopped");
      soc0.bulk_hold = 1'b0;
      return;
    end
    down_ps = port_down_ps[0][downs];

    // OWED COPIES
    // Whole at SoC 0 and not applied, partly received, or taken by port 0 since the hold and never seen by the
    // SoC. SoC 0 acknowledged nothing since the hold, so each of them is unacknowledged.
    foreach (soc0.flush_open[tag]) if (!key_listed(owed, soc0.flush_open[tag])) owed.push_back(soc0.flush_open[tag]);
    partial = 0;
    foreach (soc0.flush_next_chunk[tag]) begin
      bit [61:0] key;
      key = {soc0.flush_image[tag][29:0], page_version(soc0.flush_image[tag])};
      if (!key_listed(owed, key)) begin owed.push_back(key); partial++; end
    end
    for (int i = taken; i < port_flush_key[0].size(); i++)
      if (port_flush_time[0][i] <= down_ps && !key_listed(owed, port_flush_key[0][i]))
        owed.push_back(port_flush_key[0][i]);
    foreach (owed[i]) soc0.gated_buckets[owed[i][61:32]] = 1'b1;
    soc0.bulk_hold = 1'b0;
    $display("RESULT copies round %0d outstanding_on_port_0 %0d whole %0d partial %0d down_us %0.3f", round,
             owed.size(), soc0.flush_open.size(), partial, real'(down_ps) / 1.0e6);
    foreach (owed[i])
      $display("RESULT copies round %0d owed bucket %08x shard %0d version %0d", round, owed[i][61:32],
               owed[i][33:32], owed[i][31:0]);

    judge_copies($sformatf("copies round %0d", round), round, 0, owed, down_ps);
    if (owed.size() < 3)
      fail(now_ps(), $sformatf("round %0d: only %0d flushes outstanding on port 0 at the loss", round, owed.size()));

    // PORT 0 BACK
    soc0.gated_buckets.delete();
    wait_link(0, 300);
  endtask

  // FLUSH IMAGES LEAVING EACH PORT
  // An image is open from the first word of its first chunk taken by the port to the last word of its fourth.
  // Whether it was open is noted at each fall of link_up.
  int  port_image_starts [2];
  bit  port_image_open [2];
  bit  port_image_open_at_down [2][$];
  bit  image_word_next [2];
  bit  image_chunk_flush [2];
  bit  [1:0] image_chunk_sub [2];
  bit  image_link_was [2];

  always @(posedge dut.clk_core)
    for (int p = 0; p < 2; p++) begin
      if (image_link_was[p] && !dut.link_up[p]) port_image_open_at_down[p].push_back(port_image_open[p]);
      image_link_was[p] = dut.link_up[p];
      if (dut.rst_core) begin
        port_image_open[p] = 1'b0;
        image_word_next[p] = 1'b0;
      end else if (dut.port_blk_valid[p] && dut.port_blk_ready[p]) begin
        if (!image_word_next[p]) begin
          image_chunk_flush[p] = dut.port_blk_type[p*8 +: 8] == FLUSH;
          image_chunk_sub[p]   = dut.port_blk_sub[p*2 +: 2];
          if (image_chunk_flush[p] && image_chunk_sub[p] == 2'd0) begin
            port_image_open[p] = 1'b1;
            port_image_starts[p]++;
          end
        end
        if (dut.port_blk_last[p] && image_chunk_flush[p] && image_chunk_sub[p] == 2'd3) port_image_open[p] = 1'b0;
        image_word_next[p] = !dut.port_blk_last[p];
      end
    end

  // FLUSHES AT EITHER SOC
  function automatic int flushes_open(input int host);
    return host == 0 ? soc0.flush_open.size() : soc1.flush_open.size();
  endfunction

  function automatic void gate_bucket(input int host, input bit [29:0] bucket);
    if (host == 0) soc0.gated_buckets[bucket] = 1'b1;
    else           soc1.gated_buckets[bucket] = 1'b1;
  endfunction

  function automatic void ungate_buckets(input int host);
    if (host == 0) soc0.gated_buckets.delete();
    else           soc1.gated_buckets.delete();
  endfunction

  task automatic stop_forwarded_clock(input int host);
    if (host == 0) soc0.link.stop_clock(3000.0);
    else           soc1.link.stop_clock(3000.0);
  endtask

  // Flushes the SoC holds whole and unapplied, then those it holds in part.
  function automatic void flushes_held(input int host, output bit [61:0] whole [$], output bit [61:0] part [$]);
    bit [61:0] open [bit [15:0]];
    int        next_chunk [bit [15:0]];
    page_t     image [bit [15:0]];
    whole.delete();
    part.delete();
    if (host == 0) begin open = soc0.flush_open; next_chunk = soc0.flush_next_chunk; image = soc0.flush_image; end
    else           begin open = soc1.flush_open; next_chunk = soc1.flush_next_chunk; image = soc1.flush_image; end
    foreach (open[tag]) whole.push_back(open[tag]);
    foreach (next_chunk[tag]) part.push_back({image[tag][29:0], page_version(image[tag])});
  endfunction

  // {bucket, version}, start and end of every whole FLUSH the SoC received.
  function automatic void flushes_received(input int host, output bit [61:0] keys [$], output longint starts [$],
                                           output longint ends [$]);
    if (host == 0) begin keys = soc0.flush_key; starts = soc0.flush_start_time; ends = soc0.flush_time; end
    else           begin keys = soc1.flush_key; starts = soc1.flush_start_time; ends = soc1.flush_time; end
  endfunction

  function automatic int copies_seen(input int host, input bit [61:0] owed [$], input longint from_ps);
    bit [61:0] keys [$];
    longint    starts [$], ends [$];
    int        count;
    flushes_received(host, keys, starts, ends);
    count = 0;
    foreach (owed[i]) begin
      bit seen;
      seen = 1'b0;
      foreach (keys[j]) if (keys[j] == owed[i] && ends[j] > from_ps) seen = 1'b1;
      if (seen) count++;
    end
    return count;
  endfunction

  // COPIES AT THE SURVIVING HOST
  // Every flush owed on the lost port must reach the other host as a copy, the k-th to arrive within
  // 10 us + 3 us x (k - 1) of link_up falling, and no other flush may start there between the first copy's start
  // and the last copy's end. Late copies are waited for, so their times can be reported.
  task automatic judge_copies(input string label, input int round, input int lost, input bit [61:0] owed [$],
                              input longint down_ps);
    int        other, late, overtaken;
    bit [61:0] keys [$];
    longint    starts [$], ends [$], copy_end [$], copy_start [$];
    longint    first_start, last_end;
    other = 1 - lost;
    wait_us(int'((RESEND_LIMIT_PS + RESEND_NEXT_PS * (owed.size() - 1)) / 1000000) + 1);
    for (int waited = 0; waited < 200 && copies_seen(other, owed, down_ps) < owed.size(); waited++) wait_us(1);
    flushes_received(other, keys, starts, ends);
    foreach (owed[i]) begin
      int found;
      found = -1;
      foreach (keys[j]) if (found < 0 && keys[j] == owed[i] && ends[j] > down_ps) found = j;
      if (found < 0)
        fail(now_ps(), $sformatf("round %0d: flush of bucket %08x version %0d owed on port %0d not copied to port %0d",
                                 round, owed[i][61:32], owed[i][31:0], lost, other));
      else begin
        copy_end.push_back(ends[found]);
        copy_start.push_back(starts[found]);
      end
    end
    copy_end.sort();
    copy_start.sort();
    late = 0;
    foreach (copy_end[k]) begin
      longint bound, after;
      bound = RESEND_LIMIT_PS + RESEND_NEXT_PS * k;
      after = copy_end[k] - down_ps;
      $display("RESULT %s copy %0d of %0d after_us %0.3f bound_us %0.3f%s", label, k + 1, owed.size(),
               real'(after) / 1.0e6, real'(bound) / 1.0e6,
               after > bound ? $sformatf(" late_by_us %0.3f", real'(after - bound) / 1.0e6) : "");
      if (after > bound) late++;
    end
    $display("RESULT %s late %0d", label, late);
    if (late != 0)
      fail(now_ps(), $sformatf("round %0d: %0d of %0d flush copies reached host %0d after their bound", round, late,
                               owed.size(), other));

    // NO NEW FLUSH BETWEEN COPIES
    // A flush the port had begun before the first copy may finish first.
    overtaken = 0;
    if (copy_end.size() != 0) begin
      first_start = copy_start[0];
      last_end    = copy_end[copy_end.size() - 1];
      foreach (keys[j])
        if (!key_listed(owed, keys[j]) && starts[j] > first_start && starts[j] < last_end) begin
          overtaken++;
          $display("RESULT %s new_flush bucket %08x shard %0d at_us %0.3f", label, keys[j][61:32], keys[j][33:32],
                   real'(ends[j] - down_ps) / 1.0e6);
        end
    end
    $display("RESULT %s new_flushes_between_copies %0d", label, overtaken);
    if (overtaken != 0)
      fail(now_ps(), $sformatf("round %0d: %0d new flushes reached host %0d ahead of a copy still owed", round,
                               overtaken, other));
  endtask

  // FLUSH COPIES AFTER A LOSS IN MID-IMAGE, EITHER PORT
  // Both hosts send 0.4 requests per microsecond (half LOOKUP, 35 % REFERENCE, the rest DEREFERENCE landed 1 to
  // 5 us later) on twelve pages, six of them holding entries, with a tenth of the requests going to new pages.
  // In each round one SoC holds its FLUSH_ACKs and FILL_DATA. Once three flushes are outstanding on its port, 0 to
  // 5 us later, its forwarded clock stops as the port starts sending a FLUSH image, so the port goes down with the
  // image part sent. The rounds alternate between the ports, starting on one drawn from the seed.
  // copies_after_loss_any stops the clock at the end of the 0 to 5 us instead, in eight rounds, so the loss falls
  // wherever the port happens to be: in an image, between images or idle.
  localparam int MIXED_ROUNDS = 6;
  localparam int ANY_ROUNDS   = 8;

  task automatic test_copies_after_loss_mixed(input bit at_image_start);
    bit [29:0]  buckets [12];
    bit [255:0] fp;
    int         first_port;
    set_register(0, REG_EPOCH_PERIOD, 32'd4);
    set_register(0, REG_DIRTY_THRESHOLD, 32'd2);

    // TWELVE PAGES, SIX WITH ENTRIES
    for (int i = 0; i < 12; i++) begin
      buckets[i] = {28'($urandom), 2'(i % 4)};
      known_buckets.push_back(buckets[i]);
    end
    for (int i = 0; i < 6; i++)
      for (int host = 0; host < 2; host++) begin
        fp = soc0.random_fp(buckets[i]);
        known_fps.push_back(fp);
        if (host == 0) soc0.issue(REFERENCE, fp, soc0.extent_for(fp), soc0.take_token());
        else           soc1.issue(REFERENCE, fp, soc1.extent_for(fp), soc1.take_token());
      end
    soc0.operations = soc0.issued;
    soc1.operations = soc1.issued;
    drain(300);

    // MIXED TRAFFIC
    soc0.lookup_percent    = 50;
    soc1.lookup_percent    = 50;
    soc0.reference_percent = 35;
    soc1.reference_percent = 35;
    soc0.map_delay_min_ns  = 1000;
    soc1.map_delay_min_ns  = 1000;
    soc0.map_delay_ns      = 2000;
    soc1.map_delay_ns      = 2000;
    start_rate();
    set_traffic(1000000, 2500, 10);
    wait_us(60);

    first_port = $urandom_range(1);
    for (int round = 1; round <= (at_image_start ? MIXED_ROUNDS : ANY_ROUNDS); round++) begin
      mixed_loss_round(round, (first_port + round - 1) % 2, at_image_start);
      wait_us(30);
    end
    soc0.operations = soc0.issued;
    soc1.operations = soc1.issued;
    drain(3000);
  endtask

  task automatic mixed_loss_round(input int round, input int lost, input bit at_image_start);
    int         taken, downs, image_downs, partial, image_starts, delay_ns;
    bit         mid_image;
    longint     hold_ps, crowded_ps, stop_ps, down_ps, deadline;
    bit [61:0]  owed [$], whole [$], part [$];
    string      label;
    label = at_image_start ? "mixed" : "any";

    // HOLD AT THE SOC
    hold_ps = now_ps();
    taken   = port_flush_key[lost].size();
    hold_bulk(lost, 1'b1);
    deadline = now_ps() + 400 * 64'd1000000;
    while (flushes_open(lost) < 3 && now_ps() < deadline) #100000;
    if (flushes_open(lost) < 3) begin
      fail(now_ps(), $sformatf("round %0d: only %0d flushes outstanding on port %0d after 400 us", round,
                               flushes_open(lost), lost));
      hold_bulk(lost, 1'b0);
      return;
    end
    crowded_ps = now_ps();

    // CLOCK STOPS, AS AN IMAGE STARTS IF ASKED
    delay_ns = $urandom_range(5000);
    #(longint'(delay_ns) * 1000);
    if (at_image_start) begin
      image_starts = port_image_starts[lost];
      deadline = now_ps() + 200 * 64'd1000000;
      while (port_image_starts[lost] == image_starts && now_ps() < deadline) #10000;
      if (port_image_starts[lost] == image_starts) begin
        fail(now_ps(), $sformatf("round %0d: port %0d started no FLUSH image within 200 us", round, lost));
        hold_bulk(lost, 1'b0);
        return;
      end
    end
    stop_ps     = now_ps();
    downs       = port_down_ps[lost].size();
    image_downs = port_image_open_at_down[lost].size();
    fork
      stop_forwarded_clock(lost);
    join_none
    for (int waited = 0; waited < 100 && port_down_ps[lost].size() == downs; waited++) #100000;
    if (port_down_ps[lost].size() == downs) begin
      fail(now_ps(), $sformatf("round %0d: port %0d still up 10 us after its clock stopped", round, lost));
      hold_bulk(lost, 1'b0);
      return;
    end
    down_ps = port_down_ps[lost][downs];
    for (int waited = 0; waited < 10 && port_image_open_at_down[lost].size() == image_downs; waited++) #100000;
    mid_image = port_image_open_at_down[lost].size() > image_downs && port_image_open_at_down[lost][image_downs];

    // OWED COPIES
    // Whole at the SoC and not applied, partly received, or taken by the port since the hold and never seen by
    // the SoC. The SoC acknowledged nothing since the hold, so each of them is unacknowledged.
    flushes_held(lost, whole, part);
    foreach (whole[i]) if (!key_listed(owed, whole[i])) owed.push_back(whole[i]);
    partial = 0;
    foreach (part[i]) if (!key_listed(owed, part[i])) begin owed.push_back(part[i]); partial++; end
    for (int i = taken; i < port_flush_key[lost].size(); i++)
      if (port_flush_time[lost][i] <= down_ps && !key_listed(owed, port_flush_key[lost][i]))
        owed.push_back(port_flush_key[lost][i]);
    foreach (owed[i]) gate_bucket(lost, owed[i][61:32]);
    hold_bulk(lost, 1'b0);
    $display("RESULT %s round %0d port %0d owed %0d whole %0d partial %0d mid_image %0d down_us %0.3f", label,
             round, lost, owed.size(), whole.size(), partial, mid_image, real'(down_ps) / 1.0e6);
    $display("RESULT %s round %0d port %0d held_us %0.3f delay_us %0.3f stop_to_down_us %0.3f", label, round, lost,
             real'(crowded_ps - hold_ps) / 1.0e6, real'(delay_ns) / 1.0e3, real'(down_ps - stop_ps) / 1.0e6);
    foreach (owed[i])
      $display("RESULT %s round %0d owed bucket %08x shard %0d version %0d", label, round, owed[i][61:32],
               owed[i][33:32], owed[i][31:0]);
    if (at_image_start && !mid_image)
      fail(now_ps(), $sformatf("round %0d: port %0d went down with no FLUSH image part sent", round, lost));
    if (owed.size() < 3)
      fail(now_ps(), $sformatf("round %0d: only %0d flushes outstanding on port %0d at the loss", round, owed.size(),
                               lost));

    judge_copies($sformatf("%s round %0d port %0d", label, round, lost), round, lost, owed, down_ps);

    // PORT BACK
    ungate_buckets(lost);
    wait_link(lost, 300);
  endtask

  // RE-SENDS COUNTED AS SENT
  // With FLUSH_TIMEOUT shorter than the SoCs take to acknowledge, a re-send may go out or be dropped when the
  // acknowledgement comes first. Counter 3 must match the re-sent images that reached the SoCs.
  task automatic test_resend_count();
    longint        clear_ps;
    bit [31:0]     sent, again, dropped;
    bit [61:0]     seen [bit [77:0]];
    int            messages, images;
    set_register(0, REG_EPOCH_PERIOD, 32'd4);
    set_register(0, REG_FLUSH_TIMEOUT, 32'd1);
    for (int host = 0; host < 2; host++) begin
      if (host == 0) begin soc0.flush_delay_min_ns = 2000; soc0.flush_delay_ns = 500; end
      else           begin soc1.flush_delay_min_ns = 2000; soc1.flush_delay_ns = 500; end
    end
    wait_us(10);
    set_register(0, hub_counter_address(3), 32'd0);
    set_register(0, hub_counter_address(5), 32'd0);
    set_register(0, hub_counter_address(14), 32'd0);
    clear_ps = now_ps();
    wait_us(2);

    // SIX CHANGES
    for (int i = 0; i < 6; i++) begin
      bit [255:0] fp;
      fp = soc0.random_fp(soc0.fresh_bucket());
      if (i % 2 == 0) soc0.issue(REFERENCE, fp, soc0.extent_for(fp), soc0.take_token());
      else            soc1.issue(REFERENCE, fp, soc1.extent_for(fp), soc1.take_token());
      wait_us(10);
    end
    soc0.operations = soc0.issued;
    soc1.operations = soc1.issued;
    drain(500);
    wait_us(40);

    read_register(0, hub_counter_address(3), again);
    read_register(0, hub_counter_address(5), sent);
    read_register(0, hub_counter_address(14), dropped);
    messages = 0;
    images   = 0;
    foreach (soc0.flush_key[i]) if (soc0.flush_time[i] > clear_ps) begin
      messages++;
      if (!seen.exists({soc0.flush_session[i], soc0.flush_key[i]})) begin
        seen[{soc0.flush_session[i], soc0.flush_key[i]}] = soc0.flush_key[i];
        images++;
      end
    end
    foreach (soc1.flush_key[i]) if (soc1.flush_time[i] > clear_ps) begin
      messages++;
      if (!seen.exists({soc1.flush_session[i], soc1.flush_key[i]})) begin
        seen[{soc1.flush_session[i], soc1.flush_key[i]}] = soc1.flush_key[i];
        images++;
      end
    end
    $display("RESULT resend images %0d resent %0d counters sent %0d again %0d dropped %0d", images, messages - images,
             sent, again, dropped);
    if (images == 0) fail(now_ps(), "no flush reached the SoCs");
    expect_count("flush sent again", again, messages - images, messages - images);
    // Whether a re-send also counts as a flush sent is left open by the register table, so either reading passes.
    if (sent != images && sent != messages)
      fail(now_ps(), $sformatf("flush sent reads %0d, against %0d images and %0d flushes at the SoCs", sent, images,
                               messages));
  endtask

  initial begin
    @(posedge ports_test_start);
    if (test_name == "malformed_credit") begin test_malformed_credit(); ports_test_done = 1'b1; end
  end
  initial begin
    @(posedge ports_test_start);
    if (test_name == "copies_after_loss") begin test_copies_after_loss(); ports_test_done = 1'b1; end
  end
  initial begin
    @(posedge ports_test_start);
    if (test_name == "copies_after_loss_mixed") begin test_copies_after_loss_mixed(1'b1); ports_test_done = 1'b1; end
  end
  initial begin
    @(posedge ports_test_start);
    if (test_name == "copies_after_loss_any") begin test_copies_after_loss_mixed(1'b0); ports_test_done = 1'b1; end
  end
  initial begin
    @(posedge ports_test_start);
    if (test_name == "resend_count") begin test_resend_count(); ports_test_done = 1'b1; end
  end
