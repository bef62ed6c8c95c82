  // ---------------------------------------------------------------------------------------------------------------
  // REVIEW CASES AT THE PINS

  // Flush of a bucket received whole by a SoC and not yet applied
  function automatic bit flush_held_at(input int host, input bit [29:0] bucket);
    if (host == 0) begin
      foreach (soc0.flush_open[tag]) if (soc0.flush_open[tag][61:32] == bucket) return 1'b1;
    end else begin
      foreach (soc1.flush_open[tag]) if (soc1.flush_open[tag][61:32] == bucket) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int fill_requests_of(input bit [29:0] bucket, input longint from_ps);
    int count;
    count = 0;
    foreach (soc0.fill_request_bucket[i])
      if (soc0.fill_request_bucket[i] == bucket && soc0.fill_request_time[i] > from_ps) count++;
    foreach (soc1.fill_request_bucket[i])
      if (soc1.fill_request_bucket[i] == bucket && soc1.fill_request_time[i] > from_ps) count++;
    return count;
  endfunction

  // The background draws no DEREFERENCE, which could pick an entry under test from the hosts' maps.
  task automatic background_without_dereferences(input int count);
    soc0.lookup_percent    = 80;
    soc0.reference_percent = 20;
    soc1.lookup_percent    = 80;
    soc1.reference_percent = 20;
    start_rate();
    set_traffic(count, 2000, 10);
  endtask

  // LANDED -1 ON A FULL COUNT-DELTA SET
  // The target entry is made durable with count 2. Eight inserts on other pages of shard 2 whose first entries
  // share the target's count-delta set are applied and their flushes held, so the set is full when host 0 lands
  // a -1 of the target. The -1 must wait without a DONE, and both hosts' lookups and releases must go on. Once the
  // held flushes are acknowledged the -1 is applied, and its DONE follows with the durable count at 1.
  task automatic test_landed_full();
    bit [29:0]  buckets [9];
    bit [255:0] fps [9];
    bit [255:0] target;
    int         serial, deref, held;
    int         inserts [8];
    int         lookups_before [2], releases_before [2];
    bit [15:0]  landed_token;
    longint     open_ps;
    set_register(0, REG_EPOCH_PERIOD, 32'd10);
    set_register(0, REG_FLUSH_TIMEOUT, 32'd5000);
    for (int i = 0; i < 9; i++) begin
      bit [13:0] slot;
      bit [8:0]  low;
      slot[0]    = 1'b0;
      slot[4:1]  = 4'(i + 1);
      low        = {slot[4:0], 4'd0};
      slot[13:5] = low ^ 9'h15A;
      buckets[i] = {15'h0522 + 15'(i), slot[13:1], 2'd2};
      fps[i]     = soc0.random_fp(buckets[i]);
    end
    target = fps[8];

    // TARGET DURABLE
    for (int i = 0; i < 2; i++) begin
      serial = soc0.next_serial;
      soc0.issue(REFERENCE, target, soc0.extent_for(target), soc0.take_token());
    end
    wait_finished(0, serial, 300, "REFERENCEs of the target");
    if (durable_count(target) != 2)
      fail(now_ps(), $sformatf("durable count of the target %0d after two REFERENCEs", durable_count(target)));

    // SET FULL
    for (int i = 0; i < 8; i++) begin
      soc0.gated_buckets[buckets[i]] = 1'b1;
      soc1.gated_buckets[buckets[i]] = 1'b1;
    end
    for (int i = 0; i < 8; i++) begin
      inserts[i] = i % 2 == 0 ? soc0.next_serial : soc1.next_serial;
      if (i % 2 == 0) soc0.issue(REFERENCE, fps[i], soc0.extent_for(fps[i]), soc0.take_token());
      else            soc1.issue(REFERENCE, fps[i], soc1.extent_for(fps[i]), soc1.take_token());
    end
    for (int i = 0; i < 8; i++) wait_state(i % 2, inserts[i], 4'd2, 300, "insert into the shared set");
    held = 0;
    for (int waited = 0; waited < 300 && held < 8; waited++) begin
      held = 0;
      for (int i = 0; i < 8; i++) if (flush_held_at(0, buckets[i]) || flush_held_at(1, buckets[i])) held++;
      #1000000;
    end
    $display("RESULT landed_full flushes held %0d of 8", held);
    if (held != 8) fail(now_ps(), $sformatf("only %0d of the eight inserts' flushes reached a SoC", held));

    // -1 LANDED ON THE FULL SET
    background_without_dereferences(operations);
    deref = soc0.next_serial;
    soc0.issue_dereference(target);
    for (int waited = 0; waited < 1000; waited++) begin
      if (!soc0.ops.exists(deref)) break;
      if (soc0.ops[deref].landed_sent) break;
      #100000;
    end
    if (!soc0.ops.exists(deref)) begin
      fail(now_ps(), "the DEREFERENCE finished before its LANDED was sent");
      return;
    end
    if (!soc0.ops[deref].landed_sent) begin
      fail(now_ps(), "LANDED not sent within 100 us");
      return;
    end
    landed_token = soc0.ops[deref].landed_token;
    open_ps = now_ps();
    for (int host = 0; host < 2; host++) begin
      lookups_before[host]  = host == 0 ? soc0.lookups_done : soc1.lookups_done;
      releases_before[host] = host == 0 ? soc0.references_released : soc1.references_released;
    end
    wait_us(operations >= 1000 ? 400 : 100);
    if (!soc0.ops.exists(deref)) fail(now_ps(), "the -1 was answered while its count-delta set was full");
    if (durable_count(target) != 2)
      fail(now_ps(), $sformatf("durable count of the target %0d while the set was full, expected 2",
                               durable_count(target)));
    for (int i = 0; i < 8; i++)
      if (!(i % 2 == 0 ? soc0.ops.exists(inserts[i]) : soc1.ops.exists(inserts[i])))
        fail(now_ps(), $sformatf("insert %0d of the shared set released while its flush was held", i));
    $display("RESULT landed_full set full %0.1f us lookups %0d %0d releases %0d %0d", real'(now_ps() - open_ps) / 1.0e6,
             soc0.lookups_done - lookups_before[0], soc1.lookups_done - lookups_before[1],
             soc0.references_released - releases_before[0], soc1.references_released - releases_before[1]);
    if (soc0.lookups_done - lookups_before[0] < 10 || soc1.lookups_done - lookups_before[1] < 10)
      fail(now_ps(), "lookups stopped while a landed -1 waited on a full count-delta set");
    if (soc0.references_released - releases_before[0] < 2 || soc1.references_released - releases_before[1] < 2)
      fail(now_ps(), "releases stopped while a landed -1 waited on a full count-delta set");

    // FLUSHES ACKNOWLEDGED, THEN DONE
    soc0.gated_buckets.delete();
    soc1.gated_buckets.delete();
    open_ps = now_ps();
    wait_finished(0, deref, 500, "DEREFERENCE after the held flushes went through");
    $display("RESULT landed_full done_after_us %0.1f", real'(now_ps() - open_ps) / 1.0e6);
    if (durable_count(target) != 1 || durable_token(target, 0) != landed_token)
      fail(now_ps(), $sformatf("durable count %0d and token %04x after DONE, expected 1 and the LANDED token %04x",
                               durable_count(target), durable_token(target, 0), landed_token));
    drain(3000);
  endtask

  // SDRAM CHANNEL RESET WITH A MERGE WRITE IN THE CHANNEL
  // The watch arms on a page, and the first write command the channel takes for that page's live copy fires a
  // reset of the channel alone `delay` core cycles later. The live page is copied from the part when the command
  // is taken, when the reset comes and once the channel is back, so the run can tell whether the write had reached
  // the part.
  bit        merge_watch_armed, merge_reset_fired;
  int        merge_watch_channel, merge_watch_slot, merge_watch_delay;
  longint    merge_write_ps, merge_reset_ps;
  bit [39:0] merge_before [128], merge_at_reset [128];

  function automatic void copy_live_page(input int channel, input int slot, output bit [39:0] words [128]);
    for (int w = 0; w < 128; w++) words[w] = sdram_peek(channel, page_word_address(slot, 1'b0, w));
  endfunction

  task automatic fire_channel_reset();
    repeat (merge_watch_delay) @(posedge dut.clk_core);
    copy_live_page(merge_watch_channel, merge_watch_slot, merge_at_reset);
    merge_reset_ps = now_ps();
    force dut.control_sdram_reset = 4'(1) << merge_watch_channel;
    merge_reset_fired = 1'b1;
    wait_us(1);
    release dut.control_sdram_reset;
  endtask

  always @(posedge dut.clk_core) begin
    int c;
    c = merge_watch_channel;
    if (merge_watch_armed && dut.mem_cmd_valid[c] && dut.mem_cmd_ready[c] && dut.mem_cmd_write[c] &&
        int'(dut.mem_cmd_addr[c*22 + 7 +: 15]) == page_word_address(merge_watch_slot, 1'b0, 0) >> 7) begin
      merge_watch_armed = 1'b0;
      merge_write_ps = now_ps();
      copy_live_page(c, merge_watch_slot, merge_before);
      fork
        fire_channel_reset();
      join_none
    end
  end

  // Four rounds, one per channel, with the reset 0, 1, 2 and 4 core cycles after the write command is taken. In
  // each round a page holds count 1, a second REFERENCE is flushed and stored with its acknowledgement held, and
  // the acknowledgement is let go with the watch armed. The merge must still take effect: the next flush of the
  // page must carry the acknowledged version plus 1, and the SoC must write it, not take it for a repeat.
  localparam int MERGE_RESET_DELAYS [4] = '{0, 1, 2, 4};

  task automatic test_sdram_reset_merge();
    bit [29:0]  bucket;
    bit [255:0] fp;
    bit [39:0]  after [128];
    int         serial, slot, changed, written, cut_rounds, loads_before;
    bit [31:0]  acknowledged;
    set_register(0, REG_EPOCH_PERIOD, 32'd10);
    cut_rounds = 0;
    for (int c = 0; c < 4; c++) begin
      bucket = {28'($urandom), 2'(c)};
      known_buckets.push_back(bucket);
      fp = soc0.random_fp(bucket);
      serial = soc0.next_serial;
      soc0.issue(REFERENCE, fp, soc0.extent_for(fp), soc0.take_token());
      wait_finished(0, serial, 300, "first REFERENCE");
      slot = cached_slot(bucket);
      if (slot < 0) begin
        fail(now_ps(), $sformatf("page %0h not cached after its REFERENCE", bucket));
        continue;
      end

      // FLUSH STORED, ACKNOWLEDGEMENT HELD
      soc0.ack_held_buckets[bucket] = 1'b1;
      soc1.ack_held_buckets[bucket] = 1'b1;
      serial = soc1.next_serial;
      soc1.issue(REFERENCE, fp, soc1.extent_for(fp), soc1.take_token());
      for (int waited = 0; waited < 300 && durable_count(fp) != 2; waited++) #1000000;
      if (durable_count(fp) != 2) begin
        fail(now_ps(), $sformatf("second flush of page %0h not stored within 300 us", bucket));
        soc0.ack_held_buckets.delete();
        soc1.ack_held_buckets.delete();
        continue;
      end
      acknowledged = page_version(store_read(bucket));

      // MERGE, CHANNEL RESET
      merge_watch_channel = c;
      merge_watch_slot    = slot;
      merge_watch_delay   = MERGE_RESET_DELAYS[c];
      merge_reset_fired   = 1'b0;
      loads_before = c == 0 ? sdram0.mode_loads : c == 1 ? sdram1.mode_loads : c == 2 ? sdram2.mode_loads :
                     sdram3.mode_loads;
      merge_watch_armed   = 1'b1;
      soc0.ack_held_buckets.delete();
      soc1.ack_held_buckets.delete();
      for (int waited = 0; waited < 1000 && !merge_reset_fired; waited++) #100000;
      merge_watch_armed = 1'b0;
      if (!merge_reset_fired) begin
        fail(now_ps(), $sformatf("no write to the live page of %0h on channel %0d within 100 us of the acknowledgement",
                                 bucket, c));
        continue;
      end
      wait_finished(1, serial, 300, "REFERENCE whose merge met the channel reset");
      for (int waited = 0; waited < 400 && !dut.channel_up[c]; waited++) #100000;
      if (!dut.channel_up[c]) fail(now_ps(), $sformatf("channel %0d not up 40 us after its reset", c));
      if ((c == 0 ? sdram0.mode_loads : c == 1 ? sdram1.mode_loads : c == 2 ? sdram2.mode_loads : sdram3.mode_loads)
          == loads_before)
        fail(now_ps(), $sformatf("channel %0d did not run its initialization again", c));
      wait_us(5);
      copy_live_page(c, slot, after);
      changed = 0;
      written = 0;
      for (int w = 0; w < 128; w++)
        if (after[w] != merge_before[w]) begin
          changed++;
          if (merge_at_reset[w] == after[w]) written++;
        end
      if (written < changed) cut_rounds++;
      $display("RESULT sdram_reset_merge channel %0d delay %0d cycles reset_after_ns %0.1f live words changed %0d written before the reset %0d",
               c, merge_watch_delay, real'(merge_reset_ps - merge_write_ps) / 1000.0, changed, written);

      // NEXT FLUSH OF THE PAGE
      serial = soc0.next_serial;
      soc0.issue(REFERENCE, fp, soc0.extent_for(fp), soc0.take_token());
      wait_finished(0, serial, 300, "REFERENCE after the channel reset");
      foreach (soc0.flush_key[i])
        if (soc0.flush_key[i][61:32] == bucket && soc0.flush_time[i] > merge_reset_ps &&
            soc0.flush_key[i][31:0] <= acknowledged)
          fail(now_ps(), $sformatf("page %0h flushed again with version %0h after version %0h was merged",
                                   bucket, soc0.flush_key[i][31:0], acknowledged));
      foreach (soc1.flush_key[i])
        if (soc1.flush_key[i][61:32] == bucket && soc1.flush_time[i] > merge_reset_ps &&
            soc1.flush_key[i][31:0] <= acknowledged)
          fail(now_ps(), $sformatf("page %0h flushed again with version %0h after version %0h was merged",
                                   bucket, soc1.flush_key[i][31:0], acknowledged));
      if (page_version(store_read(bucket)) != acknowledged + 1 || durable_count(fp) != 3)
        fail(now_ps(), $sformatf("page %0h stored with version %0h and count %0d, expected %0h and 3", bucket,
                                 page_version(store_read(bucket)), durable_count(fp), acknowledged + 1));
    end
    $display("RESULT sdram_reset_merge rounds with the merge write cut by the reset %0d of 4", cut_rounds);
    if (cut_rounds == 0) fail(now_ps(), "no reset came before the merge write had reached the part");
    soc0.operations = soc0.issued;
    soc1.operations = soc1.issued;
    drain(500);
    if (reset_transfer_violations != 0) fail(now_ps(), "transfers into logic in reset");
  endtask

  // REFILL AFTER AN UNCORRECTABLE ERROR WITH THE ACKNOWLEDGEMENT HELD
  // A page holds an entry with count 1. A second REFERENCE of it is flushed and stored, and both SoCs hold the
  // acknowledgement. A fresh insert of host 1 then goes into the page, unflushed, and a double-bit error is put in
  // its count word before a lookup reads it. The shard must wait for the flush in flight, so no fill of the page is
  // asked for and neither the lookup nor the insert is answered while the acknowledgement is held. Once it is let
  // go, the page is refilled, the insert answered FAILED, the lookup ABSENT, the second REFERENCE released, and the
  // entry must count 2, its in-flight part taken once.
  task automatic test_refill_ack_held();
    bit [29:0]  bucket;
    bit [255:0] old_fp, fresh;
    bit [31:0]  count;
    int         serial, second, insert, probe, slot, k, address, failed_before;
    longint     read_ps, release_ps;
    set_register(0, REG_EPOCH_PERIOD, 32'd10);
    bucket = {28'($urandom), 2'd1};
    known_buckets.push_back(bucket);
    old_fp = soc0.random_fp(bucket);
    serial = soc0.next_serial;
    soc0.issue(REFERENCE, old_fp, soc0.extent_for(old_fp), soc0.take_token());
    wait_finished(0, serial, 300, "first REFERENCE");

    // FLUSH IN FLIGHT
    soc0.ack_held_buckets[bucket] = 1'b1;
    soc1.ack_held_buckets[bucket] = 1'b1;
    second = soc0.next_serial;
    soc0.issue(REFERENCE, old_fp, soc0.extent_for(old_fp), soc0.take_token());
    for (int waited = 0; waited < 300 && durable_count(old_fp) != 2; waited++) #1000000;
    if (durable_count(old_fp) != 2) begin
      fail(now_ps(), "second flush of the page not stored within 300 us");
      return;
    end

    // UNFLUSHED INSERT, DOUBLE-BIT ERROR
    fresh = soc1.random_fp(bucket);
    insert = soc1.next_serial;
    soc1.issue(REFERENCE, fresh, soc1.extent_for(fresh), soc1.take_token());
    wait_state(1, insert, 4'd2, 100, "fresh insert");
    slot = cached_slot(bucket);
    k = -1;
    for (int waited = 0; waited < 200 && slot >= 0 && k < 0; waited++) begin
      k = live_entry(1, slot, fresh);
      if (k < 0) #100000;
    end
    if (k < 0) begin
      fail(now_ps(), "the fresh insert never reached the live page");
      return;
    end
    address = page_word_address(slot, 1'b0, 8 + 12 * k + 10);
    failed_before = soc1.failed_seen;
    sdram_inject(1, address, 2);
    probe = soc0.next_serial;
    soc0.hit_count.delete(fresh);
    soc0.issue(LOOKUP, fresh, 64'd0, soc0.take_token());
    for (int waited = 0; waited < 1000 && sdram_reads_of(1, address) == 0; waited++) #100000;
    if (sdram_reads_of(1, address) <= 0) begin
      fail(now_ps(), "the word with the double-bit error was not read within 100 us");
      return;
    end
    read_ps = now_ps();

    // WAIT FOR THE FLUSH IN FLIGHT
    wait_us(30);
    if (fill_requests_of(bucket, read_ps) != 0)
      fail(now_ps(), "the page was refilled while its flush in flight was not acknowledged");
    if (!soc0.ops.exists(probe)) fail(now_ps(), "the lookup that found the error was answered before the refill");
    if (!soc1.ops.exists(insert)) fail(now_ps(), "the lost insert was answered while the acknowledgement was held");
    if (!soc0.ops.exists(second)) fail(now_ps(), "the second REFERENCE was released while its acknowledgement was held");

    // ACKNOWLEDGEMENT, REFILL
    release_ps = now_ps();
    soc0.ack_held_buckets.delete();
    soc1.ack_held_buckets.delete();
    wait_finished(1, insert, 300, "lost insert");
    wait_finished(0, probe, 300, "lookup that found the error");
    wait_finished(0, second, 300, "second REFERENCE");
    $display("RESULT refill_ack_held fills %0d after the acknowledgement, FAILED %0d", fill_requests_of(bucket, release_ps),
             soc1.failed_seen - failed_before);
    if (fill_requests_of(bucket, release_ps) == 0) fail(now_ps(), "no refill of the page after the uncorrectable error");
    if (soc1.failed_seen != failed_before + 1) fail(now_ps(), "the insert with the uncorrectable word was not answered FAILED");
    if (soc0.hit_count.exists(fresh)) fail(now_ps(), "the lookup of the lost insert was answered HIT");
    lookup_count(1, old_fp, 32'd2, "lookup after the refill");

    // NEXT FLUSH CARRIES THE COUNT ONCE
    serial = soc0.next_serial;
    soc0.issue(REFERENCE, old_fp, soc0.extent_for(old_fp), soc0.take_token());
    wait_finished(0, serial, 300, "REFERENCE after the refill");
    if (durable_count(old_fp) != 3)
      fail(now_ps(), $sformatf("durable count %0d after the third REFERENCE, expected 3", durable_count(old_fp)));
    if (find_entry(store_read(bucket), fresh) >= 0) fail(now_ps(), "the lost insert reached the durable page");
    soc0.operations = soc0.issued;
    soc1.operations = soc1.issued;
    drain(500);
  endtask

  // OLD IMAGE AFTER A NEW SESSION
  // SoC 1 holds a flush of a page, port 1 loses its clock and host 0 resets the core. SoC 0 alone is live, so it
  // writes SESSION, and host 0 sends its unreleased REFERENCE again, which flushes the page in the new session.
  // When SoC 1 then applies its old image, the compare-and-write must discard it and send no FLUSH_ACK.
  task automatic test_old_session_image();
    bit [29:0]  bucket;
    bit [255:0] fp;
    bit [61:0]  held_key;
    bit [15:0]  old_session;
    page_t      stored;
    int         serial, acks_before;
    bit         held;
    set_register(0, REG_EPOCH_PERIOD, 32'd10);
    bucket = soc0.fresh_bucket();
    fp = soc0.random_fp(bucket);
    serial = soc0.next_serial;
    soc0.issue(REFERENCE, fp, soc0.extent_for(fp), soc0.take_token());
    wait_finished(0, serial, 300, "first REFERENCE");
    old_session = page_session(store_read(bucket));

    // SOC 1 HOLDS A FLUSH
    // Which port carries a flush is free, so a flush that reaches SoC 0 is let through and the page changed again.
    soc0.gated_buckets[bucket] = 1'b1;
    soc1.gated_buckets[bucket] = 1'b1;
    held = 1'b0;
    for (int attempt = 0; attempt < 12 && !held; attempt++) begin
      serial = soc0.next_serial;
      soc0.issue(REFERENCE, fp, soc0.extent_for(fp), soc0.take_token());
      for (int waited = 0; waited < 300 && !flush_held_at(0, bucket) && !flush_held_at(1, bucket); waited++)
        #1000000;
      if (flush_held_at(1, bucket)) held = 1'b1;
      else begin
        soc0.gated_buckets.delete(bucket);
        wait_finished(0, serial, 300, "REFERENCE flushed through SoC 0");
        soc0.gated_buckets[bucket] = 1'b1;
      end
    end
    if (!held) begin
      fail(now_ps(), "no flush of the page reached SoC 1 in 12 attempts");
      soc0.gated_buckets.delete();
      soc1.gated_buckets.delete();
      return;
    end
    foreach (soc1.flush_open[tag]) if (soc1.flush_open[tag][61:32] == bucket) held_key = soc1.flush_open[tag];
    $display("RESULT old_session_image held at SoC 1: version %0h session %0h, stored version %0h", held_key[31:0],
             old_session, page_version(store_read(bucket)));

    // PORT 1 LOST, CORE RESET FROM HOST 0
    // The reset follows the clock stop at once, so it comes before the lost port's flush is copied to port 0.
    soc0.gated_buckets.delete();
    soc1.link.clock_stopped = 1'b1;
    soc0.post_register_write(REG_CONTROL, 32'h10);
    for (int waited = 0; waited < 100 && !dut.rst_core; waited++) #100000;
    if (!dut.rst_core) begin
      fail(now_ps(), "CONTROL bit 4 did not reset the core");
      soc1.link.clock_stopped = 1'b0;
      return;
    end
    for (int waited = 0; waited < 6000; waited++) begin
      stored = store_read(bucket);
      if (page_session(stored) != old_session && !soc0.recovering && soc0.ops.size() == 0) break;
      #100000;
    end
    stored = store_read(bucket);
    $display("RESULT old_session_image new image: version %0h session %0h", page_version(stored), page_session(stored));
    if (page_session(stored) == old_session) begin
      fail(now_ps(), "the page was not flushed in the new session within 600 us");
      soc1.gated_buckets.delete();
      soc1.link.clock_stopped = 1'b0;
      return;
    end
    if (!flush_held_at(1, bucket)) fail(now_ps(), "SoC 1 no longer holds its old image");

    // SOC 1 APPLIES ITS OLD IMAGE
    acks_before = soc1.flush_acks_sent;
    soc1.gated_buckets.delete();
    for (int waited = 0; waited < 100 && flush_held_at(1, bucket); waited++) #100000;
    if (flush_held_at(1, bucket)) fail(now_ps(), "SoC 1 did not apply its old image");
    if (soc1.flush_acks_sent != acks_before) fail(now_ps(), "SoC 1 acknowledged its old image");
    if (store_read(bucket) != stored) fail(now_ps(), "the old image changed the durable page");
    if (durable_count(fp) != soc0.map_refs[fp])
      fail(now_ps(), $sformatf("durable count %0d against %0d references of host 0", durable_count(fp), soc0.map_refs[fp]));

    // PORT 1 BACK
    soc1.link.clock_stopped = 1'b0;
    wait_link(1, 300);
    wait_us(50);
    soc0.operations = soc0.issued;
    soc1.operations = soc1.issued;
    drain(500);
  endtask

  initial begin @(posedge ports_test_start); if (test_name == "landed_full") begin test_landed_full(); ports_test_done = 1'b1; end end
  initial begin
    @(posedge ports_test_start);
    if (test_name == "sdram_reset_merge") begin test_sdram_reset_merge(); ports_test_done = 1'b1; end
  end
  initial begin
    @(posedge ports_test_start);
    if (test_name == "refill_ack_held") begin test_refill_ack_held(); ports_test_done = 1'b1; end
  end
  initial begin
    @(posedge ports_test_start);
    if (test_name == "old_session_image") begin test_old_session_image(); ports_test_done = 1'b1; end
  end
