  // ---------------------------------------------------------------------------------------------------------------
  // SHARD CASES AT THE PINS: REFILL TOKENS, HELD REMOVALS, FAILED FILL CHECKS

  localparam bit [15:0] REG_ERROR_LOG_COUNT = 16'h0400;
  localparam bit [15:0] REG_ERROR_LOG_POP   = 16'h0404;
  localparam bit [7:0]  CODE_LOST           = 8'd3;
  localparam bit [7:0]  CODE_MEMORY         = 8'd5;

  // Live last-token word of an entry, {host 1, host 0}
  function automatic bit [31:0] live_tokens(input int channel, input int slot, input int k);
    return sdram_peek(channel, page_word_address(slot, 1'b0, 8 + 12 * k + 11))[31:0];
  endfunction

  // REFILL AFTER AN UNCORRECTABLE WORD, WITH CHANGES THAT CANCEL
  // A page of five entries, each referenced once by host 0 and durable. Host 0 references entry `flushed` and its
  // flush is stored with the acknowledgement held. Host 1 then references entry k and host 0 lands a -1 on it, so
  // both changes sit in k's pending part with a sum of 0. A double-bit error goes into a word of the live page and
  // a LOOKUP reads it, then the acknowledgement is let go and the page is refilled. With `lose_k` clear the bad
  // word is the count word of entry `bad`, so k is kept and the store must end with host 1's token and host 0's
  // LANDED token in k. With `lose_k` set the bad word is k's last-token word, so k is lost, and host 1's REFERENCE
  // must be answered FAILED and the -1 ERROR(lost). A later image of the page must hold k as the refill left it.
  task automatic refill_cancel_round(input bit [29:0] bucket, input int k, input int flushed, input int bad,
                                     input bit lose_k);
    bit [255:0] fps [5];
    int         serial, first, reference, deref, probe, slot, channel, address, index;
    int         counts [5];
    int         failed_before, failed_first_before, lost_before, released_before;
    bit [15:0]  reference_token, landed_token;
    bit [31:0]  tokens, stored_tokens;
    longint     read_ps;
    string      round;
    round = $sformatf("page %0h, flush on entry %0d, bad word in entry %0d", bucket, flushed, lose_k ? k : bad);
    $display("tb: round %s", round);
    channel = int'(bucket[1:0]);
    known_buckets.push_back(bucket);

    // FIVE DURABLE ENTRIES
    for (int i = 0; i < 5; i++) begin
      fps[i] = soc0.random_fp(bucket);
      counts[i] = 1;
      serial = soc0.next_serial;
      soc0.issue(REFERENCE, fps[i], soc0.extent_for(fps[i]), soc0.take_token());
    end
    wait_finished(0, serial, 300, "REFERENCEs of the five entries");
    slot = cached_slot(bucket);
    if (slot < 0) begin
      fail(now_ps(), $sformatf("page %0h not cached after its REFERENCEs", bucket));
      return;
    end
    for (int i = 0; i < 5; i++)
      if (live_entry(channel, slot, fps[i]) != i)
        fail(now_ps(), $sformatf("fingerprint %0d is at entry %0d of the live page", i, live_entry(channel, slot, fps[i])));

    // FLUSH IN FLIGHT
    soc0.ack_held_buckets[bucket] = 1'b1;
    soc1.ack_held_buckets[bucket] = 1'b1;
    first = soc0.next_serial;
    soc0.issue(REFERENCE, fps[flushed], soc0.extent_for(fps[flushed]), soc0.take_token());
    counts[flushed]++;
    for (int waited = 0; waited < 300 && durable_count(fps[flushed]) != counts[flushed]; waited++) #1000000;
    if (durable_count(fps[flushed]) != counts[flushed]) begin
      fail(now_ps(), $sformatf("%s: the flush of entry %0d was not stored within 300 us", round, flushed));
      soc0.ack_held_buckets.delete();
      soc1.ack_held_buckets.delete();
      return;
    end

    stored_tokens = {durable_token(fps[k], 1), durable_token(fps[k], 0)};

    // +1 AND -1 ON ENTRY K
    reference = soc1.next_serial;
    reference_token = soc1.next_token;
    soc1.issue(REFERENCE, fps[k], soc1.extent_for(fps[k]), soc1.take_token());
    wait_state(1, reference, 4'd2, 100, "REFERENCE of host 1 on entry k");
    deref = soc0.next_serial;
    soc0.issue_dereference(fps[k]);
    if (lose_k) soc0.error_expected[deref] = CODE_LOST;
    for (int waited = 0; waited < 1000 && soc0.ops.exists(deref); waited++) begin
      if (soc0.ops[deref].landed_sent) break;
      #100000;
    end
    if (!soc0.ops.exists(deref) || !soc0.ops[deref].landed_sent) begin
      fail(now_ps(), $sformatf("%s: the DEREFERENCE finished or was not landed within 100 us", round));
      soc0.ack_held_buckets.delete();
      soc1.ack_held_buckets.delete();
      return;
    end
    landed_token = soc0.ops[deref].landed_token;
    for (int waited = 0; waited < 1000 && live_tokens(channel, slot, k) != {reference_token, landed_token}; waited++)
      #100000;
    tokens = live_tokens(channel, slot, k);
    if (tokens != {reference_token, landed_token}) begin
      fail(now_ps(), $sformatf("%s: live last tokens of entry %0d read %08x, expected %04x%04x", round, k, tokens,
                               reference_token, landed_token));
      soc0.ack_held_buckets.delete();
      soc1.ack_held_buckets.delete();
      return;
    end
    if (!soc0.ops.exists(first) || !soc1.ops.exists(reference) || !soc0.ops.exists(deref))
      fail(now_ps(), $sformatf("%s: a change was finished while the acknowledgement was held", round));

    // DOUBLE-BIT ERROR, READ BY A LOOKUP
    index = lose_k ? k : bad;
    address = page_word_address(slot, 1'b0, 8 + 12 * index + (lose_k ? 11 : 10));
    failed_before   = soc1.failed_seen;
    failed_first_before = soc0.failed_seen;
    lost_before     = soc0.errors_as_expected;
    released_before = soc1.references_released;
    sdram_inject(channel, address, 2);
    probe = soc0.next_serial;
    soc0.hit_count.delete(fps[index]);
    soc0.issue(LOOKUP, fps[index], 64'd0, soc0.take_token());
    for (int waited = 0; waited < 1000 && sdram_reads_of(channel, address) == 0; waited++) #100000;
    if (sdram_reads_of(channel, address) <= 0) begin
      fail(now_ps(), $sformatf("%s: the word with the double-bit error was not read within 100 us", round));
      soc0.ack_held_buckets.delete();
      soc1.ack_held_buckets.delete();
      return;
    end
    read_ps = now_ps();
    wait_us(10);

    // ACKNOWLEDGEMENT, REFILL
    soc0.ack_held_buckets.delete();
    soc1.ack_held_buckets.delete();
    wait_finished(0, first, 300, "REFERENCE whose flush was in flight");
    wait_finished(0, probe, 300, "LOOKUP that read the bad word");
    wait_finished(1, reference, 300, "REFERENCE of host 1 on entry k");
    wait_finished(0, deref, 300, "DEREFERENCE of host 0 on entry k");
    $display("RESULT refill_cancel %s: fills %0d, FAILED %0d, ERROR(lost) %0d, stored tokens %04x %04x count %0d",
             round, fill_requests_of(bucket, read_ps), soc1.failed_seen - failed_before,
             soc0.errors_as_expected - lost_before, durable_token(fps[k], 0), durable_token(fps[k], 1),
             durable_count(fps[k]));
    if (fill_requests_of(bucket, read_ps) == 0) fail(now_ps(), $sformatf("%s: no refill of the page", round));
    if (soc0.failed_seen != failed_first_before)
      fail(now_ps(), $sformatf("%s: the REFERENCE whose flush was stored was answered FAILED", round));

    if (lose_k) begin
      if (soc1.failed_seen != failed_before + 1)
        fail(now_ps(), $sformatf("%s: %0d FAILED for host 1's REFERENCE on the lost entry, expected 1", round,
                                 soc1.failed_seen - failed_before));
      if (soc0.errors_as_expected != lost_before + 1)
        fail(now_ps(), $sformatf("%s: the -1 on the lost entry was not answered ERROR(lost)", round));
    end else begin
      if (soc1.references_released != released_before + 1)
        fail(now_ps(), $sformatf("%s: host 1's REFERENCE on entry %0d was not released", round, k));
      if (durable_token(fps[k], 1) != reference_token || durable_token(fps[k], 0) != landed_token)
        fail(now_ps(), $sformatf("%s: stored last tokens of entry %0d are %04x (host 0) and %04x (host 1), expected the LANDED token %04x and %04x",
                                 round, k, durable_token(fps[k], 0), durable_token(fps[k], 1), landed_token,
                                 reference_token));
    end
    for (int i = 0; i < 5; i++) lookup_count(1, fps[i], 32'(counts[i]), $sformatf("%s: entry %0d", round, i));

    // LATER IMAGE
    // A REFERENCE of entry 1 flushes the page again, which must carry k as the refill left it.
    serial = soc0.next_serial;
    soc0.issue(REFERENCE, fps[1], soc0.extent_for(fps[1]), soc0.take_token());
    counts[1]++;
    wait_finished(0, serial, 300, "REFERENCE after the refill");
    for (int i = 0; i < 5; i++)
      if (durable_count(fps[i]) != counts[i])
        fail(now_ps(), $sformatf("%s: stored count of entry %0d is %0d, expected %0d", round, i,
                                 durable_count(fps[i]), counts[i]));
    tokens = {durable_token(fps[k], 1), durable_token(fps[k], 0)};
    if (tokens != (lose_k ? stored_tokens : {reference_token, landed_token}))
      fail(now_ps(), $sformatf("%s: the later image holds last tokens %08x in entry %0d, expected %08x", round, tokens,
                               k, lose_k ? stored_tokens : {reference_token, landed_token}));
  endtask

  task automatic test_refill_cancel(input bit lose_k);
    set_register(0, REG_EPOCH_PERIOD, 32'd10);
    refill_cancel_round({28'($urandom), 2'd1}, 2, 2, 4, lose_k);
    refill_cancel_round({28'($urandom), 2'd3}, 2, 0, 4, lose_k);
    soc0.operations = soc0.issued;
    soc1.operations = soc1.issued;
    drain(500);
  endtask

  // ZERO-COUNT REMOVALS ON TEN PAGES OF ONE SHARD AT ONCE
  // Ten fingerprints on ten pages of shard 2 are referenced and released, then each is dereferenced and landed
  // with the FLUSH_ACKs held. The ten acknowledgements of the -1s are let go together and the removal flushes that
  // follow are held 60 us. Every entry must then be removed and freed on both ports, and a later image of each
  // page must lack it.
  localparam int REMOVAL_PAGES = 10;

  task automatic test_removal_records();
    bit [29:0]  buckets [REMOVAL_PAGES];
    bit [255:0] fps [REMOVAL_PAGES];
    bit [255:0] fresh;
    int         serial, derefs [REMOVAL_PAGES], stored, removed, freed_before [2];
    longint     acknowledged_ps;
    set_register(0, REG_EPOCH_PERIOD, 32'd10);
    for (int i = 0; i < REMOVAL_PAGES; i++) begin
      buckets[i] = {28'($urandom), 2'd2};
      known_buckets.push_back(buckets[i]);
      fps[i] = soc0.random_fp(buckets[i]);
      serial = soc0.next_serial;
      soc0.issue(REFERENCE, fps[i], soc0.extent_for(fps[i]), soc0.take_token());
    end
    wait_finished(0, serial, 300, "REFERENCEs of the ten pages");
    for (int i = 0; i < REMOVAL_PAGES; i++)
      if (durable_count(fps[i]) != 1) fail(now_ps(), $sformatf("page %0d stored with count %0d", i, durable_count(fps[i])));

    // -1S STORED, ACKNOWLEDGEMENTS HELD
    for (int i = 0; i < REMOVAL_PAGES; i++) begin
      soc0.ack_held_buckets[buckets[i]] = 1'b1;
      soc1.ack_held_buckets[buckets[i]] = 1'b1;
    end
    for (int i = 0; i < REMOVAL_PAGES; i++) begin
      derefs[i] = soc0.next_serial;
      soc0.issue_dereference(fps[i]);
    end
    stored = 0;
    for (int waited = 0; waited < 300 && stored < REMOVAL_PAGES; waited++) begin
      #1000000;
      stored = 0;
      for (int i = 0; i < REMOVAL_PAGES; i++) if (durable_count(fps[i]) == 0) stored++;
    end
    if (stored != REMOVAL_PAGES) fail(now_ps(), $sformatf("only %0d of the ten -1s stored within 300 us", stored));
    wait_us(5);
    for (int i = 0; i < REMOVAL_PAGES; i++)
      if (!soc0.ops.exists(derefs[i])) fail(now_ps(), $sformatf("DONE of page %0d before its acknowledgement", i));

    // ACKNOWLEDGEMENTS TOGETHER, REMOVAL FLUSHES HELD 60 US
    // The held acknowledgements are polled every 100 ns, so 1 us lets every one of them go, and a removal flush
    // cannot reach a SoC that soon after its merge's acknowledgement left.
    freed_before[0] = soc0.freed_seen;
    freed_before[1] = soc1.freed_seen;
    soc0.ack_held_buckets.delete();
    soc1.ack_held_buckets.delete();
    #1000000;
    for (int i = 0; i < REMOVAL_PAGES; i++) begin
      soc0.ack_held_buckets[buckets[i]] = 1'b1;
      soc1.ack_held_buckets[buckets[i]] = 1'b1;
    end
    wait_us(60);
    soc0.ack_held_buckets.delete();
    soc1.ack_held_buckets.delete();
    acknowledged_ps = now_ps();
    for (int i = 0; i < REMOVAL_PAGES; i++) wait_finished(0, derefs[i], 300, $sformatf("DEREFERENCE of page %0d", i));

    // EVERY REMOVAL MADE AND FREED ON BOTH PORTS
    for (int waited = 0; waited < 400; waited++) begin
      removed = 0;
      for (int i = 0; i < REMOVAL_PAGES; i++) if (durable_count(fps[i]) < 0) removed++;
      if (removed == REMOVAL_PAGES && soc0.freed_seen - freed_before[0] >= REMOVAL_PAGES &&
          soc1.freed_seen - freed_before[1] >= REMOVAL_PAGES) break;
      #1000000;
    end
    wait_us(20);
    removed = 0;
    for (int i = 0; i < REMOVAL_PAGES; i++) if (durable_count(fps[i]) < 0) removed++;
    $display("RESULT removal_records removed %0d of %0d, FREED %0d and %0d, %0.1f us after the last acknowledgement",
             removed, REMOVAL_PAGES, soc0.freed_seen - freed_before[0], soc1.freed_seen - freed_before[1],
             real'(now_ps() - acknowledged_ps) / 1.0e6);
    for (int i = 0; i < REMOVAL_PAGES; i++)
      if (durable_count(fps[i]) >= 0)
        fail(now_ps(), $sformatf("page %0d still stores the entry at count %0d", i, durable_count(fps[i])));
    if (soc0.freed_seen - freed_before[0] != REMOVAL_PAGES || soc1.freed_seen - freed_before[1] != REMOVAL_PAGES)
      fail(now_ps(), $sformatf("FREED %0d on port 0 and %0d on port 1, expected %0d on each",
                               soc0.freed_seen - freed_before[0], soc1.freed_seen - freed_before[1], REMOVAL_PAGES));

    // LATER IMAGES
    for (int i = 0; i < REMOVAL_PAGES; i++) begin
      fresh = soc1.random_fp(buckets[i]);
      serial = soc1.next_serial;
      soc1.issue(REFERENCE, fresh, soc1.extent_for(fresh), soc1.take_token());
    end
    wait_finished(1, serial, 300, "REFERENCEs of fresh entries on the ten pages");
    for (int i = 0; i < REMOVAL_PAGES; i++)
      if (find_entry(store_read(buckets[i]), fps[i]) >= 0)
        fail(now_ps(), $sformatf("a later image of page %0d still holds the entry", i));
    soc0.operations = soc0.issued;
    soc1.operations = soc1.issued;
    drain(500);
  endtask

  // FILL THAT FAILS ITS CHECK
  // The durable page of a bucket of shard `shard` is put in the store with one fault, and a LOOKUP of the bucket
  // fills it. The LOOKUP must be answered ERROR(memory), the failed fill must leave exactly one entry in the error
  // log from that shard, and alert_n must be asserted on both pins while the entry is held. The faults are word 0
  // off by one bit, an entry in use whose tag is not its fp[15:0], and an entry in use whose fingerprint belongs to
  // another bucket. A page put in the store at run time is recorded at time 0, so the record check takes it as
  // part of the initial store.
  localparam int FAULT_WORD0 = 0, FAULT_TAG = 1, FAULT_BUCKET = 2;

  task automatic fill_check_round(input int shard, input int fault);
    bit [29:0]  bucket;
    bit [255:0] fp, probe_fp;
    page_t      page;
    bit [31:0]  value, entry, counter;
    int         serial;
    string      round;
    round = fault == FAULT_WORD0 ? "word 0" : fault == FAULT_TAG ? "entry tag" : "entry bucket";
    bucket = {28'($urandom), 2'(shard)};
    fp = soc0.random_fp(bucket);
    if (fault == FAULT_BUCKET) fp[255:226] = bucket ^ 30'h0000_4000;
    page = empty_page(bucket);
    page[1*32 +: 32] = 32'd1;
    page[2*32 +: 32] = 32'h0000_0001;
    page[3*32 +: 16] = fault == FAULT_TAG ? fp[15:0] ^ 16'h0100 : fp[15:0];
    for (int j = 0; j < 8; j++) page[32*(8 + j) +: 32] = fp[255 - 32*j -: 32];
    page[32*16 +: 32] = soc0.extent_for(fp) >> 32;
    page[32*17 +: 32] = soc0.extent_for(fp);
    page[32*18 +: 32] = 32'd1;
    page[32*19 +: 32] = 32'h0000_0001;
    if (fault == FAULT_WORD0) page[0 +: 32] = 32'(bucket ^ 30'h0000_0080);
    store[bucket] = page;
    record(0, {$sformatf("store page bucket=%0h ", bucket), word_list(page, 128)});
    probe_fp = fault == FAULT_BUCKET ? soc0.random_fp(bucket) : fp;

    expect_register(0, REG_ERROR_LOG_COUNT, 32'd0, {round, ": error log before the fill"});
    if (alert_n != 2'b11) fail(now_ps(), $sformatf("%s: alert_n %b before the fill", round, alert_n));

    // LOOKUP, ERROR(MEMORY)
    serial = soc0.next_serial;
    soc0.issue(LOOKUP, probe_fp, 64'd0, soc0.take_token());
    soc0.error_expected[serial] = CODE_MEMORY;
    wait_finished(0, serial, 300, {round, ": LOOKUP of the bad page"});
    if (soc0.hit_count.exists(probe_fp)) fail(now_ps(), $sformatf("%s: the LOOKUP was answered HIT", round));

    // ONE LOG ENTRY, ALERT WHILE HELD
    wait_us(10);
    read_register(0, REG_ERROR_LOG_COUNT, value);
    $display("RESULT fill_check %s: ERROR_LOG_COUNT %0d alert_n %b", round, value, alert_n);
    if (value != 32'd1) fail(now_ps(), $sformatf("%s: ERROR_LOG_COUNT %0d after the failed fill, expected 1", round, value));
    if (alert_n != 2'b00) fail(now_ps(), $sformatf("%s: alert_n %b after the failed fill, expected 00", round, alert_n));
    if (value != 32'd0) begin
      read_register(0, REG_ERROR_LOG_POP, entry);
      read_register(0, 16'h0200 + 16'(32 * shard + 4 * int'(entry[23:16] & 8'h07)), counter);
      $display("RESULT fill_check %s: log entry %08x, shard %0d counter %0d reads %0d", round, entry, shard,
               entry[23:16], counter);
      if (entry[31:24] != 8'h20 + 8'(shard) || entry[23:16] > 8'd7)
        fail(now_ps(), $sformatf("%s: log entry %08x does not come from shard %0d", round, entry, shard));
      if (counter == 0 || counter[15:0] != entry[15:0])
        fail(now_ps(), $sformatf("%s: shard %0d counter %0d reads %0d against the entry's %0d", round, shard,
                                 entry[23:16], counter, entry[15:0]));
      while (value != 0) begin
        read_register(0, REG_ERROR_LOG_COUNT, value);
        if (value != 0) read_register(0, REG_ERROR_LOG_POP, entry);
      end
      wait_us(2);
      if (alert_n != 2'b11) fail(now_ps(), $sformatf("%s: alert_n %b with the log empty", round, alert_n));
    end
  endtask

  task automatic test_fill_check(input bit word0);
    if (word0) fill_check_round(3, FAULT_WORD0);
    else begin
      fill_check_round(1, FAULT_TAG);
      fill_check_round(2, FAULT_BUCKET);
    end
    soc0.operations = soc0.issued;
    soc1.operations = soc1.issued;
    drain(500);
  endtask

  initial begin
    @(posedge ports_test_start);
    if (test_name == "refill_cancel_kept") begin test_refill_cancel(1'b0); ports_test_done = 1'b1; end
  end
  initial begin
    @(posedge ports_test_start);
    if (test_name == "refill_cancel_lost") begin test_refill_cancel(1'b1); ports_test_done = 1'b1; end
  end
  initial begin @(posedge ports_test_start); if (test_name == "removal_records") begin test_removal_records(); ports_test_done = 1'b1; end end
  initial begin @(posedge ports_test_start); if (test_name == "fill_check_logged") begin test_fill_check(1'b0); ports_test_done = 1'b1; end end
  initial begin @(posedge ports_test_start); if (test_name == "fill_check_word0") begin test_fill_check(1'b1); ports_test_done = 1'b1; end end
