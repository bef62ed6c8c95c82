  // ---------------------------------------------------------------------------------------------------------------
  // ERROR REPLIES OF A -1

  localparam bit [7:0] CODE_UNDERFLOW = 8'd1;
  localparam bit [7:0] CODE_ABSENT    = 8'd2;
  localparam int       PARKED_ROWS    = 256;

  // Every parked row of the host free again: the FPGA's dereference pool is back to its full 256 credits.
  task automatic expect_rows_free(input int host, input string what);
    logic [15:0] margin;
    for (int waited = 0; waited < 100; waited++) begin
      margin = host == 0 ? soc0.link.fpga_limit[1] - soc0.link.sent_count[1] :
                           soc1.link.fpga_limit[1] - soc1.link.sent_count[1];
      if (margin == 16'(PARKED_ROWS)) break;
      #1000000;
    end
    $display("RESULT %s host %0d dereference credit %0d of %0d", what, host, margin, PARKED_ROWS);
    if (margin != 16'(PARKED_ROWS))
      fail(now_ps(), $sformatf("%s: host %0d holds %0d dereference credits at the end, expected %0d", what, host,
                               margin, PARKED_ROWS));
  endtask

  task automatic expect_errors(input int host, input int expected, input string what);
    int as_expected, seen;
    as_expected = host == 0 ? soc0.errors_as_expected : soc1.errors_as_expected;
    seen        = host == 0 ? soc0.errors_seen : soc1.errors_seen;
    $display("RESULT %s host %0d errors %0d as expected %0d of %0d, highest handle %0d", what, host, seen,
             as_expected, expected, host == 0 ? soc0.max_handle : soc1.max_handle);
    if (as_expected != expected || seen != expected)
      fail(now_ps(), $sformatf("%s: host %0d got %0d ERRORs, %0d of them as expected, expected %0d", what, host,
                               seen, as_expected, expected));
  endtask

  // Durable entry of a fingerprint as the store holds it: present flag and unsigned count.
  function automatic bit [32:0] durable_entry(input bit [255:0] fp);
    page_t page;
    int    k;
    page = store_read(bucket_of(fp));
    k = find_entry(page, fp);
    return k < 0 ? 33'd0 : {1'b1, page[32*(8 + 12*k + 10) +: 32]};
  endfunction

  // TEST: ERROR(ABSENT)
  // More -1s of fingerprints that were never inserted than a host has parked rows, from both hosts, while both
  // run their usual traffic. A third go to cached pages, a third to cached pages with an entry of the same tag
  // (fp[15:0]) and a third to pages not cached yet. Each row must be freed by its ERROR, or the host runs out of
  // dereference credit.
  localparam int ABSENT_PER_HOST = 288;

  task automatic test_error_absent();
    bit [255:0] present [$];
    bit [255:0] fp;
    int         first;
    set_register(0, REG_EPOCH_PERIOD, 32'd10);
    for (int i = 0; i < 8; i++) begin
      present.push_back(soc0.random_fp(soc0.fresh_bucket()));
      first = soc0.next_serial;
      soc0.issue(REFERENCE, present[i], soc0.extent_for(present[i]), soc0.take_token());
    end
    wait_finished(0, first, 300, "REFERENCEs of the cached pages");
    foreach (present[i]) known_fps.push_back(present[i]);

    start_rate();
    set_traffic(operations, 2000, 10);
    for (int i = 0; i < ABSENT_PER_HOST; i++) begin
      for (int host = 0; host < 2; host++) begin
        case (i % 3)
          0: fp = soc0.random_fp(bucket_of(present[(i + host) % 8]));
          1: begin
            fp = soc0.random_fp(bucket_of(present[(i + host) % 8]));
            fp[15:0] = present[(i + host) % 8][15:0];
          end
          default: fp = soc0.random_fp(soc0.fresh_bucket());
        endcase
        if (host == 0) soc0.issue_bad_dereference(fp, CODE_ABSENT);
        else           soc1.issue_bad_dereference(fp, CODE_ABSENT);
      end
      #1000000;
    end
    drain(3000);

    for (int host = 0; host < 2; host++) begin
      expect_errors(host, ABSENT_PER_HOST, "error_absent");
      expect_rows_free(host, "error_absent");
    end
    // The background references and drops these entries too, so each durable count must equal what the two
    // maps hold, whatever the absent -1s did.
    foreach (present[i]) begin
      bit [32:0] entry;
      int        references;
      entry = durable_entry(present[i]);
      references = (soc0.map_refs.exists(present[i]) ? soc0.map_refs[present[i]] : 0) +
                   (soc1.map_refs.exists(present[i]) ? soc1.map_refs[present[i]] : 0);
      if (entry[31:0] != 32'(references))
        fail(now_ps(), $sformatf("durable entry %09x of a page with absent -1s, the maps hold %0d references",
                                 entry, references));
    end
  endtask

  // TEST: ERROR(UNDERFLOW)
  // An entry referenced four times, twice by each host, and released. One -1 of each host is landed and made
  // durable, then the page's flushes are held before the store while one more -1 of each host takes the count to
  // 0 and a fifth from `extra_host` is landed. Only the fifth may be answered ERROR(underflow), and at once, since
  // it changes nothing. Once the flushes go through, the entry is removed and a sixth -1 finds it absent.
  localparam int UNDERFLOW_REFERENCES = 4;

  bit [255:0] watched_fp;
  bit         watching;

  // No durable count of the watched entry may exceed its references, which is how a count below zero shows.
  initial forever begin
    bit [32:0] entry;
    #1000000;
    if (watching) begin
      entry = durable_entry(watched_fp);
      if (entry[32] && entry[31:0] > 32'(UNDERFLOW_REFERENCES))
        fail(now_ps(), $sformatf("durable count of the watched entry reads %0d", entry[31:0]));
    end
  end

  task automatic lookup(input int host, input bit [255:0] fp, output bit [31:0] count);
    int serial;
    serial = host == 0 ? soc0.next_serial : soc1.next_serial;
    if (host == 0) soc0.hit_count.delete(fp); else soc1.hit_count.delete(fp);
    if (host == 0) soc0.issue(LOOKUP, fp, 64'd0, soc0.take_token());
    else           soc1.issue(LOOKUP, fp, 64'd0, soc1.take_token());
    wait_finished(host, serial, 100, "LOOKUP");
    count = 32'hFFFF_FFFF;
    if (host == 0 ? soc0.hit_count.exists(fp) : soc1.hit_count.exists(fp))
      count = host == 0 ? soc0.hit_count[fp] : soc1.hit_count[fp];
  endtask

  task automatic lookup_count(input int host, input bit [255:0] fp, input bit [31:0] expected, input string what);
    bit [31:0] count;
    lookup(host, fp, count);
    if (count != expected)
      fail(now_ps(), $sformatf("%s: host %0d HIT with count %0d, expected %0d", what, host, count, expected));
  endtask

  task automatic underflow_case(input int extra_host);
    bit [255:0] fp;
    bit [29:0]  bucket;
    int         serial, extra, after_removal;
    int         held [$];
    bit [31:0]  count;
    longint     extra_sent;
    bucket = soc0.fresh_bucket();
    fp     = soc0.random_fp(bucket);
    watched_fp = fp;
    watching   = 1'b1;

    // FOUR REFERENCES, DURABLE
    for (int i = 0; i < UNDERFLOW_REFERENCES; i++) begin
      serial = i % 2 == 0 ? soc0.next_serial : soc1.next_serial;
      if (i % 2 == 0) soc0.issue(REFERENCE, fp, soc0.extent_for(fp), soc0.take_token());
      else            soc1.issue(REFERENCE, fp, soc1.extent_for(fp), soc1.take_token());
      wait_finished(i % 2, serial, 300, "REFERENCE");
    end
    if (durable_entry(fp) != {1'b1, 32'(UNDERFLOW_REFERENCES)})
      fail(now_ps(), $sformatf("durable entry %09x after the references", durable_entry(fp)));

    // ONE -1 OF EACH HOST, DURABLE
    for (int host = 0; host < 2; host++) begin
      serial = host == 0 ? soc0.next_serial : soc1.next_serial;
      if (host == 0) soc0.issue_dereference(fp); else soc1.issue_dereference(fp);
      wait_finished(host, serial, 300, "first DEREFERENCEs");
    end
    if (durable_entry(fp) != {1'b1, 32'd2})
      fail(now_ps(), $sformatf("durable entry %09x after two -1s, expected count 2", durable_entry(fp)));
    lookup_count(extra_host, fp, 32'd2, "lookup after two -1s");

    // COUNT TO 0 WITH THE FLUSHES HELD
    soc0.gated_buckets[bucket] = 1'b1;
    soc1.gated_buckets[bucket] = 1'b1;
    for (int host = 0; host < 2; host++) begin
      held.push_back(host == 0 ? soc0.next_serial : soc1.next_serial);
      if (host == 0) soc0.issue_dereference(fp); else soc1.issue_dereference(fp);
    end
    for (int host = 0; host < 2; host++)
      for (int waited = 0; waited < 1000; waited++) begin
        if (host == 0 ? !soc0.ops.exists(held[0]) : !soc1.ops.exists(held[1])) break;
        if (host == 0 ? soc0.ops[held[0]].landed_sent : soc1.ops[held[1]].landed_sent) break;
        #100000;
      end
    for (int tries = 0; tries < 20; tries++) begin
      lookup(tries % 2, fp, count);
      if (count == 0) break;
    end
    if (count != 0) fail(now_ps(), $sformatf("count %0d after four -1s, expected 0", count));

    // THE EXTRA -1
    extra = extra_host == 0 ? soc0.next_serial : soc1.next_serial;
    extra_sent = now_ps();
    if (extra_host == 0) soc0.issue_bad_dereference(fp, CODE_UNDERFLOW);
    else                 soc1.issue_bad_dereference(fp, CODE_UNDERFLOW);
    wait_finished(extra_host, extra, 100, "extra DEREFERENCE");
    $display("RESULT error_underflow host %0d ERROR after %0.3f us", extra_host, real'(now_ps() - extra_sent) / 1.0e6);
    if (!soc0.ops.exists(held[0]) || !soc1.ops.exists(held[1]))
      fail(now_ps(), "a -1 was finished while the flushes of its page were held");
    lookup_count(extra_host, fp, 32'd0, "lookup after the extra -1");
    lookup_count(1 - extra_host, fp, 32'd0, "lookup after the extra -1");
    if (durable_entry(fp) != {1'b1, 32'd2})
      fail(now_ps(), $sformatf("durable entry %09x with the flushes held, expected count 2", durable_entry(fp)));

    // FLUSHES THROUGH, ENTRY REMOVED
    soc0.gated_buckets.delete(bucket);
    soc1.gated_buckets.delete(bucket);
    wait_finished(0, held[0], 300, "held DEREFERENCE of host 0");
    wait_finished(1, held[1], 300, "held DEREFERENCE of host 1");
    for (int waited = 0; waited < 300 && durable_entry(fp) != 33'd0; waited++) #1000000;
    if (durable_entry(fp) != 33'd0)
      fail(now_ps(), $sformatf("durable entry %09x after every flush, expected it removed", durable_entry(fp)));

    after_removal = extra_host == 0 ? soc1.next_serial : soc0.next_serial;
    if (extra_host == 0) soc1.issue_bad_dereference(fp, CODE_ABSENT);
    else                 soc0.issue_bad_dereference(fp, CODE_ABSENT);
    wait_finished(1 - extra_host, after_removal, 100, "DEREFERENCE after the removal");
    watching = 1'b0;
  endtask

  task automatic test_error_underflow();
    set_register(0, REG_EPOCH_PERIOD, 32'd10);

    // The background draws no DEREFERENCE, which could pick the entry under test from the hosts' maps.
    soc0.lookup_percent    = 80;
    soc0.reference_percent = 20;
    soc1.lookup_percent    = 80;
    soc1.reference_percent = 20;
    start_rate();
    set_traffic(operations, 3000, 10);
    underflow_case(1);
    underflow_case(0);
    drain(3000);

    for (int host = 0; host < 2; host++) begin
      expect_errors(host, 2, "error_underflow");
      expect_rows_free(host, "error_underflow");
    end
  endtask

  initial begin @(posedge ports_test_start); if (test_name == "error_absent") begin test_error_absent(); ports_test_done = 1'b1; end end
  initial begin
    @(posedge ports_test_start);
    if (test_name == "error_underflow") begin test_error_underflow(); ports_test_done = 1'b1; end
  end
