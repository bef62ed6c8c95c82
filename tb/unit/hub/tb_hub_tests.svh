// CREDIT ONLY ONCE SESSION IS WRITTEN
task automatic test_session();
  int index;
  int dropped = events[7];
  int requests = req_count[0] + req_count[1] + req_count[2] + req_count[3];
  logic none;
  none = 1'b1;
  for (int p = 0; p < 2; p++)
    if (credits[p][POOL_REQUEST] != 0 || credits[p][POOL_DEREFERENCE] != 0) none = 1'b0;
  check(none, "no request or dereference credit before SESSION");
  send_lookup(0, 16'h0E01, make_fp(2'd0, 32'h0E01, 8'h00));
  send_deref(1, 16'h0E02, make_fp(2'd1, 32'h0E02, 8'h00));
  idle(100);
  check(events[7] == dropped + 2 && req_count[0] + req_count[1] + req_count[2] + req_count[3] == requests &&
        find_rsp(1, 0, MSG_PARKED, 16'h0E02) < 0, "a request and a dereference without credit dropped and counted");

  tx_words[0][0] = 32'h0008;
  tx_words[0][1] = {16'd0, session};
  send(0, MSG_REG_WRITE, 16'h0E03, 2'd0, 2);
  wait_rsp(0, 0, MSG_REG_DATA, 16'h0E03, 300, index);
  idle(400);
  for (int p = 0; p < 2; p++)
    check(credits[p][POOL_REQUEST] == 32 && credits[p][POOL_DEREFERENCE] == 256,
          "32 request and 256 dereference credits granted once SESSION is written");
  // later checks count returns from here on
  for (int p = 0; p < 2; p++) begin
    credits[p][POOL_REQUEST]     = 0;
    credits[p][POOL_DEREFERENCE] = 0;
  end
endtask

// NOTICE AND RESET
task automatic test_notice();
  int index;
  int count_then;
  check(rx_ready_in_reset == 0, "ports and shard interfaces take nothing in reset or while clearing");
  for (int p = 0; p < 2; p++) begin
    wait_rsp(p, 0, MSG_NOTICE, 16'd0, 200, index);
    check(index == 0, "NOTICE is the first message after a core reset");
    if (index == 0)
      check(rsp_word[p][0][0] == {24'd0, NOTICE_CORE_RESET} && rsp_word[p][0][1] == {16'd0, session},
            "NOTICE carries CORE_RESET and the session");
  end
  notice_core_reset = 2'b00;
  idle(50);
  check(count_rsp(0, 0, MSG_NOTICE, 16'd0) == 1 && count_rsp(1, 0, MSG_NOTICE, 16'd0) == 1,
        "one NOTICE per port while the level is still high");
  check(events[13] == 2, "NOTICE counted");

  // peer reset on port 1 while a reply waits: NOTICE(core reset) first, then NOTICE(port up) on both ports
  link_up[1] = 1'b0;
  idle(5);
  port_peer_reset[1] = 1'b1;
  idle(1);
  port_peer_reset[1] = 1'b0;
  count_then = rsp_count[1];
  send_lookup(1, 16'h0F01, make_fp(2'd3, 32'h0F01, 8'h00));
  idle(60);
  check(rsp_count[1] == count_then, "nothing sent while the port is down");
  link_up[1] = 1'b1;
  wait_rsp(1, 0, MSG_HIT, 16'h0F01, 200, index);
  check(index >= 3 && rsp_type[1][index - 2] == MSG_NOTICE && rsp_word[1][index - 2][0] == {24'd0, NOTICE_CORE_RESET} &&
        rsp_type[1][index - 1] == MSG_NOTICE && rsp_word[1][index - 1][0] == {24'd0, NOTICE_PORT_UP} &&
        rsp_word[1][index - 1][1] == 32'd1, "NOTICE(core reset) then NOTICE(port up) precede the held reply");
  index = -1;
  for (int i = 0; i < rsp_count[0]; i++)
    if (rsp_type[0][i] == MSG_NOTICE && rsp_word[0][i][0] == {24'd0, NOTICE_PORT_UP} && rsp_word[0][i][1] == 32'd1)
      index = i;
  check(index > 0, "NOTICE(port up) on the other port too");
endtask

// REQUEST ROUTING
task automatic test_routing();
  int index;
  int base;
  int first_request [4];
  logic [255:0] fp;
  logic [15:0] tag;
  for (int p = 0; p < 2; p++) begin
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 4; k++) first_request[k] = req_count[k];
      fp  = make_fp(2'(s), 32'h100 + 32'(4*p + s), 8'h00);
      tag = 16'h1000 + 16'(16*p + s);
      base = rsp_count[p];
      send_lookup(p, tag, fp);
      wait_rsp(p, base, MSG_HIT, tag, 300, index);
      check(index >= 0, "LOOKUP answered HIT");
      check(req_count[s] == first_request[s] + 1, "LOOKUP reaches the shard of fp[227:226]");
      for (int k = 0; k < 4; k++) if (k != s) check(req_count[k] == first_request[k], "no other shard sees it");
      check(req_kind[s][first_request[s]] == SREQ_LOOKUP && req_host[s][first_request[s]] == p[0] &&
            req_token[s][first_request[s]] == tag && req_fp[s][first_request[s]] == fp,
            "shard request carries kind, host, token and fingerprint");
      if (index >= 0) begin
        check(rsp_len[p][index] == 6'd4 && rsp_word[p][index][0] == fp[95:64] && rsp_word[p][index][1] == fp[63:32] &&
              rsp_word[p][index][2] == 32'd1000 + 32'(first_request[s]),
              "HIT carries extent and count");
      end
      check(find_rsp(1 - p, 0, MSG_HIT, tag) < 0, "no reply on the other port");
    end
  end
  base = rsp_count[0];
  send_lookup(0, 16'h1100, make_fp(2'd1, 32'h1100, 8'h01));
  wait_rsp(0, base, MSG_ABSENT, 16'h1100, 300, index);
  check(index >= 0 && rsp_len[0][index] == 6'd1, "ABSENT with its stamp");

  // both ports to all shards at once, with the shards slow to take requests
  base = rsp_count[0];
  shard_stall = 4'b1111;
  fork
    for (int i = 0; i < 12; i++) send_lookup(0, 16'h1200 + 16'(i), make_fp(2'(i), 32'h1200 + 32'(i), 8'h00));
    for (int i = 0; i < 12; i++) send_lookup(1, 16'h1300 + 16'(i), make_fp(2'(i + 1), 32'h1300 + 32'(i), 8'h00));
    begin idle(80); shard_stall = 4'b0000; end
  join
  idle(400);
  begin
    int ok0 = 1;
    int ok1 = 1;
    int order_ok = 1;
    int last_index = -1;
    for (int i = 0; i < 12; i++) begin
      if (count_rsp(0, base, MSG_HIT, 16'h1200 + 16'(i)) != 1) ok0 = 0;
      if (count_rsp(1, 0, MSG_HIT, 16'h1300 + 16'(i)) != 1) ok1 = 0;
    end
    check(ok0 == 1 && ok1 == 1, "24 concurrent LOOKUPs each answered once on their own port");
    // per port and shard, requests reach the shard in arrival order
    for (int i = 0; i < req_count[0]; i++) begin
      if (req_host[0][i] == 1'b0 && req_token[0][i] >= 16'h1200 && req_token[0][i] < 16'h1210) begin
        if (int'(req_token[0][i]) < last_index) order_ok = 0;
        last_index = int'(req_token[0][i]);
      end
    end
    check(order_ok == 1, "one port keeps its order to one shard");
  end
endtask

// RELEASE AFTER THE DURABLE EPOCH
task automatic test_release();
  int applied;
  int released;
  int base = rsp_count[0];
  shard_epoch[1] = 8'd5;
  durable[1]     = 8'd4;
  send_reference(0, 16'h2001, make_fp(2'd1, 32'h201, 8'h04), 64'h1111_2222_3333_4444);
  wait_rsp(0, base, MSG_APPLIED, 16'h2001, 300, applied);
  check(applied >= 0, "REFERENCE answered APPLIED");
  if (applied >= 0)
    check(rsp_len[0][applied] == 6'd5 && rsp_word[0][applied][0] == 32'h1111_2222 &&
          rsp_word[0][applied][1] == 32'h3333_4444 && rsp_word[0][applied][4] == 32'd1,
          "APPLIED carries extent, count, stamp and inserted");
  idle(400);
  check(find_rsp(0, base, MSG_RELEASE, 16'h2001) < 0, "no RELEASE before the epoch is durable");
  durable[1] = 8'd5;
  wait_rsp(0, base, MSG_RELEASE, 16'h2001, 200, released);
  check(released > applied, "RELEASE once the durable epoch reaches the change");
  if (released >= 0)
    check(rsp_len[0][released] == 6'd1 && rsp_word[0][released][0] == 32'd0, "RELEASE carries the word 0");

  // window of 64: durable+64 is still open, durable+65 counts as old
  base = rsp_count[0];
  durable[1]     = 8'd250;
  shard_epoch[1] = 8'd58;          // 64 ahead, modulo 256
  send_reference(0, 16'h2002, make_fp(2'd1, 32'h202, 8'h00), 64'h5);
  wait_rsp(0, base, MSG_APPLIED, 16'h2002, 300, applied);
  idle(300);
  check(applied >= 0 && find_rsp(0, base, MSG_RELEASE, 16'h2002) < 0, "epoch 64 ahead across the wrap waits");
  durable[1] = 8'd57;
  idle(200);
  check(find_rsp(0, base, MSG_RELEASE, 16'h2002) < 0, "one short of the epoch still waits");
  durable[1] = 8'd58;
  wait_rsp(0, base, MSG_RELEASE, 16'h2002, 200, released);
  check(released >= 0, "released when the wrapped epoch is durable");
endtask

// FULL AND ERROR RETIRE THEIR TOKENS
task automatic test_full_retires();
  int index;
  int r [5];
  int base = rsp_count[1];
  shard_epoch[2] = 8'd3;
  durable[2]     = 8'd2;
  send_reference(1, 16'h3000, make_fp(2'd2, 32'h300, 8'h01), 64'h30);   // full bucket
  send_reference(1, 16'h3001, make_fp(2'd2, 32'h301, 8'h00), 64'h31);
  send_reference(1, 16'h3002, make_fp(2'd2, 32'h302, 8'h00), 64'h32);
  send_reference(1, 16'h3003, make_fp(2'd2, 32'h303, 8'h02), 64'h33);   // memory error
  send_reference(1, 16'h3004, make_fp(2'd2, 32'h304, 8'h00), 64'h34);
  wait_rsp(1, base, MSG_APPLIED, 16'h3004, 400, index);
  check(find_rsp(1, base, MSG_FULL, 16'h3000) >= 0, "FULL answered");
  r[3] = find_rsp(1, base, MSG_ERROR, 16'h3003);
  check(r[3] >= 0 && rsp_word[1][r[3]][0] == {24'd0, ERR_MEMORY} && rsp_word[1][r[3]][1] == 32'd0,
        "ERROR(memory) answered with stamp 0");
  durable[2] = 8'd3;
  idle(300);
  r[0] = find_rsp(1, base, MSG_RELEASE, 16'h3000);
  r[1] = find_rsp(1, base, MSG_RELEASE, 16'h3001);
  r[2] = find_rsp(1, base, MSG_RELEASE, 16'h3002);
  r[3] = find_rsp(1, base, MSG_RELEASE, 16'h3003);
  r[4] = find_rsp(1, base, MSG_RELEASE, 16'h3004);
  check(r[1] >= 0 && r[2] > r[1] && r[4] > r[2], "REFERENCEs behind a FULL one are released in order");
  check(r[0] < 0 && r[3] < 0, "no RELEASE for the FULL or failed REFERENCE");
endtask

// RELEASE FIFO DEPTH
// With the epoch held open no entry can leave, so every REFERENCE stays in the release FIFO of host 0 for
// shard 2. All 512 must be taken and answered, the next one must wait in its port queue without being
// dropped, and once the epoch is durable every token is released once and in order.
localparam int RELEASE_DEPTH = 512;

task automatic test_release_depth();
  int base = rsp_count[0];
  int dropped = events[7];
  int applied = 0;
  int released = 0;
  int in_order = 1;
  int last = -1;
  int index;
  int returned = credits[0][POOL_REQUEST];
  shard_epoch[2] = 8'd20;
  durable[2]     = 8'd19;
  // the host keeps within its 32 request credits
  for (int i = 0; i < RELEASE_DEPTH; i++) begin
    for (int t = 0; t < 2000 && i - (credits[0][POOL_REQUEST] - returned) >= 32; t++) idle(1);
    send_reference(0, 16'hD000 + 16'(i), make_fp(2'd2, 32'hD000 + 32'(i), 8'h00), 64'(i));
  end
  idle(1000);
  for (int i = 0; i < RELEASE_DEPTH; i++) if (find_rsp(0, base, MSG_APPLIED, 16'hD000 + 16'(i)) >= 0) applied++;
  check(applied == RELEASE_DEPTH, $sformatf("%0d of %0d REFERENCEs taken with the release FIFO filling",
                                            applied, RELEASE_DEPTH));
  check(events[7] == dropped, "no REFERENCE dropped while the release FIFO fills");

  send_reference(0, 16'hD400, make_fp(2'd2, 32'hD400, 8'h00), 64'h400);
  idle(600);
  check(find_rsp(0, base, MSG_APPLIED, 16'hD400) < 0 && events[7] == dropped,
        "a REFERENCE beyond the full FIFO waits in its queue");
  check(find_rsp(0, base, MSG_RELEASE, 16'hD000) < 0, "nothing released while the epoch is open");

  durable[2] = 8'd20;
  wait_rsp(0, base, MSG_APPLIED, 16'hD400, 3000, index);
  check(index >= 0, "the waiting REFERENCE is taken once the FIFO drains");
  wait_rsp(0, base, MSG_RELEASE, 16'hD400, 20000, index);
  for (int i = 0; i < RELEASE_DEPTH; i++) begin
    index = find_rsp(0, base, MSG_RELEASE, 16'hD000 + 16'(i));
    if (index >= 0 && count_rsp(0, base, MSG_RELEASE, 16'hD000 + 16'(i)) == 1) released++;
    if (index <= last) in_order = 0;
    last = index;
  end
  check(released == RELEASE_DEPTH && in_order == 1,
        $sformatf("%0d of %0d tokens released once and in order", released, RELEASE_DEPTH));
  check(count_rsp(0, base, MSG_RELEASE, 16'hD400) == 1 &&
        find_rsp(0, base, MSG_RELEASE, 16'hD400) > find_rsp(0, base, MSG_RELEASE, 16'hD000 + 16'(RELEASE_DEPTH - 1)),
        "the waiting REFERENCE released after the full FIFO");
endtask

// FILL RE-SEND AND STALE DATA
task automatic test_fill();
  int index;
  int p1;
  int q;
  int b0 [2];
  int stale_before;
  int dup_before;
  int credit_before;
  logic [15:0] tag1;
  logic [15:0] tag2;
  logic [29:0] bucket = 30'h0ABCD3;

  for (int p = 0; p < 2; p++) b0[p] = blk_count[p];
  fill_expect_bucket[3] = bucket;
  shard_fill_req_valid[3] = 1'b1;
  shard_fill_req_bucket[90 +: 30] = bucket;
  shard_fill_req_slot[42 +: 14] = 14'h123;
  idle(100);
  p1 = (find_blk(0, b0[0], MSG_FILL_REQUEST) >= 0) ? 0 : 1;
  q  = 1 - p1;
  index = find_blk(p1, b0[p1], MSG_FILL_REQUEST);
  check(index >= 0, "FILL_REQUEST sent");
  if (index < 0) return;
  tag1 = blk_tag[p1][index];
  check(blk_word[p1][index][0] == {2'b00, bucket}, "FILL_REQUEST carries the bucket");
  check(find_blk(q, b0[q], MSG_FILL_REQUEST) < 0, "sent on one port only");

  // no answer: the same fill goes out again on the other port with a new tag
  wait_blk(q, b0[q], MSG_FILL_REQUEST, 4500, index);
  check(index >= 0, "FILL_REQUEST re-sent on the other port after the time-out");
  if (index < 0) return;
  tag2 = blk_tag[q][index];
  check(tag2 != tag1 && blk_word[q][index][0] == {2'b00, bucket}, "re-send has a new tag");
  check(events[2] >= 1, "fill re-send counted");

  // data of the old tag is dropped, data of the new one forwarded once per chunk
  stale_before  = events[0];
  dup_before    = events[12];
  credit_before = credits[p1][POOL_COMPLETION] + credits[q][POOL_COMPLETION];
  fill_words[3] = 0;
  fill_chunks[3] = 0;
  fill_chunk_seen[3] = '0;
  send_fill_data(p1, tag1, 2'd0, bucket);
  idle(20);
  check(fill_words[3] == 0 && events[0] == stale_before + 1, "FILL_DATA with a stale tag dropped and counted");
  send_fill_data(q, tag2, 2'd0, bucket);
  send_fill_data(q, tag2, 2'd2, bucket);
  send_fill_data(q, tag2, 2'd2, bucket);
  send_fill_data(q, tag2, 2'd1, bucket);
  check(fill_done_count[3] == 0, "no fill_done before all four chunks");
  send_fill_data(q, tag2, 2'd3, bucket);
  idle(150);
  check(fill_chunks[3] == 4 && fill_chunk_seen[3] == 4'b1111 && fill_words[3] == 128,
        "four chunks forwarded once each");
  check(events[12] == dup_before + 1, "repeated chunk dropped");
  check(fill_bad_words[3] == 0 && fill_chunk_slot[3] == 14'h123, "chunk words and slot intact");
  check(fill_done_count[3] == 1 && fill_done_last[3] == 14'h123, "fill_done with the slot");
  check(credits[p1][POOL_COMPLETION] + credits[q][POOL_COMPLETION] == credit_before + 6,
        "completion credit per FILL_DATA");

  // port loss: re-sent on the other port at once
  for (int p = 0; p < 2; p++) b0[p] = blk_count[p];
  shard_fill_req_valid[3] = 1'b1;
  shard_fill_req_slot[42 +: 14] = 14'h124;
  idle(200);
  p1 = (find_blk(0, b0[0], MSG_FILL_REQUEST) >= 0) ? 0 : 1;
  q  = 1 - p1;
  check(find_blk(p1, b0[p1], MSG_FILL_REQUEST) >= 0, "second FILL_REQUEST sent");
  link_up[p1] = 1'b0;
  wait_blk(q, b0[q], MSG_FILL_REQUEST, 200, index);
  check(index >= 0, "FILL_REQUEST re-sent promptly when its port goes down");
  link_up[p1] = 1'b1;
  if (index >= 0) begin
    fill_chunks[3] = 0;
    for (int c = 0; c < 4; c++) send_fill_data(q, blk_tag[q][index], 2'(c), bucket);
    idle(150);
    check(fill_done_count[3] == 2 && fill_done_last[3] == 14'h124, "fill on the surviving port completes");
  end
endtask

// FILL_DATA FOR A BUSY SHARD DOES NOT HOLD THE PORT
task automatic test_fill_busy_shard();
  int index;
  int requested_again;
  int b1;
  int b0 = blk_count[0];
  int base = rsp_count[0];
  logic [29:0] bucket = 30'h0ABCE2;
  link_up = 2'b01;
  fill_expect_bucket[2] = bucket;
  fill_words[2]  = 0;
  fill_chunks[2] = 0;
  fill_stall[2]  = 1'b1;
  shard_fill_req_valid[2] = 1'b1;
  shard_fill_req_bucket[60 +: 30] = bucket;
  shard_fill_req_slot[28 +: 14] = 14'h0222;
  wait_blk(0, b0, MSG_FILL_REQUEST, 200, index);
  check(index >= 0, "FILL_REQUEST for the busy shard sent");
  link_up = 2'b11;
  if (index < 0) return;

  // the shard takes no fill data for 1200 cycles; a register write behind the chunks is answered meanwhile
  fill_release_at = cycle + 1200;
  rx_wait_max[0] = 0;
  for (int c = 0; c < 4; c++) send_fill_data(0, blk_tag[0][index], 2'(c), bucket);
  tx_words[0][0] = 32'h0020;
  tx_words[0][1] = 32'h0000_0001;
  send(0, MSG_REG_WRITE, 16'h0057, 2'd0, 2);
  wait_rsp(0, base, MSG_REG_DATA, 16'h0057, 300, index);
  check(rx_wait_max[0] < 40, "FILL_DATA for a busy shard does not hold the port");
  check(index >= 0 && rsp_cycle[0][index] < fill_release_at,
        "REG_WRITE behind FILL_DATA for a busy shard answered while the shard is still busy");
  check(fill_words[2] == 0 && fill_done_count[2] == 0, "nothing delivered while the shard is busy");

  // every chunk is in the hub, so the fill is complete and losing its port requests nothing again
  requested_again = events[2];
  b1 = blk_count[1];
  link_up = 2'b10;
  idle(200);
  link_up = 2'b11;
  check(fill_stall[2] && events[2] == requested_again && find_blk(1, b1, MSG_FILL_REQUEST) < 0,
        "a fill whose four chunks wait in the hub is not requested again when its port goes down");
  while (fill_stall[2]) idle(1);
  idle(400);
  check(fill_chunks[2] == 4 && fill_words[2] == 128 && fill_bad_words[2] == 0,
        "buffered chunks delivered intact once the shard is ready");
  check(fill_done_count[2] == 1 && fill_done_last[2] == 14'h0222, "fill_done after the buffered chunks");
endtask

// FLUSH, RE-SEND AND ACKNOWLEDGEMENT
function automatic int find_flush_frame(input int p, input int from, input logic [1:0] sub, input logic [15:0] tag,
                                        input logic match_tag);
  for (int i = from; i < blk_count[p]; i++)
    if (blk_type[p][i] == MSG_FLUSH && blk_sub[p][i] == sub && (!match_tag || blk_tag[p][i] == tag)) return i;
  return -1;
endfunction

task automatic image_ok(input int p, input int first_frame, input logic [29:0] bucket, input logic [31:0] version,
                        output logic ok);
  int frame;
  ok = 1'b1;
  for (int c = 0; c < 4; c++) begin
    frame = find_flush_frame(p, first_frame, 2'(c), blk_tag[p][first_frame], 1'b1);
    if (frame < 0) ok = 1'b0;
    else begin
      for (int i = 0; i < 32; i++) begin
        automatic int w = 32*c + i;
        automatic logic [31:0] expected = (w == 0) ? {2'b00, bucket} : (w == 1) ? version : page_word(bucket, w);
        if (blk_word[p][frame][i] != expected) ok = 1'b0;
      end
    end
  end
endtask

task automatic test_flush();
  int frame;
  int p;
  int b0 [2];
  int resend_before;
  logic [15:0] tag;
  logic ok;
  logic [29:0] bucket = 30'h0001230;

  for (int k = 0; k < 2; k++) b0[k] = blk_count[k];
  queue_flush(0, 14'h40, bucket, 32'd7, 1'b0);
  idle(400);
  p = (find_flush_frame(0, b0[0], 2'd0, 16'd0, 1'b0) >= 0) ? 0 : 1;
  frame = find_flush_frame(p, b0[p], 2'd0, 16'd0, 1'b0);
  check(frame >= 0, "FLUSH sent");
  if (frame < 0) return;
  tag = blk_tag[p][frame];
  image_ok(p, frame, bucket, 32'd7, ok);
  check(ok, "image sent as four FLUSH frames, sub = chunk, one tag");
  check(events[5] >= 1, "flush counted");

  // no acknowledgement: the shard streams the snapshot again and the frames repeat on the same port
  resend_before = resend_seen[0];
  b0[p] = blk_count[p];
  wait_blk(p, b0[p], MSG_FLUSH, 5000, frame);
  check(resend_seen[0] == resend_before + 1 && resend_last[0] == 14'h40, "re-send asked of the shard after the time-out");
  idle(300);
  frame = find_flush_frame(p, b0[p], 2'd0, tag, 1'b1);
  check(frame >= 0, "re-sent image keeps its tag");
  if (frame >= 0) begin
    image_ok(p, frame, bucket, 32'd7, ok);
    check(ok, "re-sent image intact");
  end

  // acknowledgement: routed to the shard of b[1:0] and the entry freed, matched without its tag
  send_flush_ack(p, 16'h0000, bucket, session, 32'd7);
  idle(20);
  check(acks_seen[0] >= 1 && merges[0] == 1 && ack_last_session[0] == session, "FLUSH_ACK reaches its shard and merges");
  resend_before = resend_seen[0];
  idle(8000);
  check(resend_seen[0] == resend_before, "no re-send after the merge");

  // a stale acknowledgement goes to the shard and changes nothing
  send_flush_ack(1 - p, tag, bucket, session, 32'd6);
  idle(20);
  check(acks_seen[0] >= 2 && merges[0] == 1, "stale FLUSH_ACK dropped by the shard");

  // port loss after sending: re-sent on the other port
  for (int k = 0; k < 2; k++) b0[k] = blk_count[k];
  queue_flush(0, 14'h41, bucket, 32'd9, 1'b0);
  idle(400);
  p = (find_flush_frame(0, b0[0], 2'd3, 16'd0, 1'b0) >= 0) ? 0 : 1;
  frame = find_flush_frame(p, b0[p], 2'd0, 16'd0, 1'b0);
  check(frame >= 0, "second FLUSH sent");
  if (frame < 0) return;
  tag = blk_tag[p][frame];
  link_up[p] = 1'b0;
  idle(600);
  frame = find_flush_frame(1 - p, b0[1 - p], 2'd0, tag, 1'b1);
  check(frame >= 0, "image re-sent on the other port when its port goes down");
  if (frame >= 0) begin
    image_ok(1 - p, frame, bucket, 32'd9, ok);
    check(ok, "image on the other port intact");
  end
  link_up[p] = 1'b1;
  send_flush_ack(1 - p, tag, bucket, session, 32'd9);
  idle(20);
  check(merges[0] == 2, "acknowledged through the surviving port");
endtask

// AN IMAGE CUT BY A PORT LOSS IS FINISHED ON ITS PORT AND SENT AGAIN ON THE OTHER
task automatic test_flush_cut();
  int b0 [2];
  int frame;
  int merged_before = merges[3];
  logic ok;
  logic [29:0] bucket = 30'h0004563;
  for (int k = 0; k < 2; k++) b0[k] = blk_count[k];
  link_up = 2'b01;
  port_blk_ready[0] = 1'b0;
  queue_flush(3, 14'h90, bucket, 32'd31, 1'b0);
  idle(300);
  port_blk_ready[0] = 1'b1;
  wait_blk(0, b0[0], MSG_FLUSH, 600, frame);
  check(frame >= 0, "image started on port 0");
  if (frame < 0) begin
    link_up = 2'b11;
    return;
  end
  link_up = 2'b10;
  idle(2000);
  frame = find_flush_frame(1, b0[1], 2'd0, 16'd0, 1'b0);
  check(frame >= 0, "flush sent again on the other port once its port is lost mid-image");
  if (frame >= 0) begin
    image_ok(1, frame, bucket, 32'd31, ok);
    check(ok, "the copy on the other port is whole");
  end
  link_up = 2'b11;
  idle(2000);
  check_cut_image_finished(b0[0], bucket, "the cut image is finished on its own port, four chunks in order");
  send_flush_ack(1, 16'h0000, bucket, session, 32'd31);
  idle(100);
  check(merges[3] == merged_before + 1, "acknowledged once through the other port");
endtask

// A FLUSH WHOSE PORT WAS LOST GOES TO THE OTHER PORT, EVEN IF ITS OWN PORT IS BACK BEFORE THE COPY
task automatic test_flush_port_back();
  int b0 [2];
  int frame;
  int p;
  int asked;
  int merged_before = merges[0];
  logic [15:0] tag;
  logic [29:0] bucket = 30'h0001234;
  for (int k = 0; k < 2; k++) b0[k] = blk_count[k];
  queue_flush(0, 14'h42, bucket, 32'd11, 1'b0);
  idle(400);
  p = (find_flush_frame(0, b0[0], 2'd3, 16'd0, 1'b0) >= 0) ? 0 : 1;
  frame = find_flush_frame(p, b0[p], 2'd0, 16'd0, 1'b0);
  check(frame >= 0, "FLUSH sent before its port is lost");
  if (frame < 0) return;
  tag = blk_tag[p][frame];

  // the shard streams the copy only after the lost port is up again
  auto_resend[0] = 1'b0;
  asked = resend_seen[0];
  link_up[p] = 1'b0;
  for (int t = 0; t < 3000 && resend_seen[0] == asked; t++) idle(1);
  link_up[p] = 1'b1;
  idle(50);
  for (int k = 0; k < 2; k++) b0[k] = blk_count[k];
  queue_flush(0, 14'h42, bucket, 32'd11, 1'b1);
  auto_resend[0] = 1'b1;
  idle(600);
  check(resend_seen[0] == asked + 1 && find_flush_frame(1 - p, b0[1 - p], 2'd0, tag, 1'b1) >= 0 &&
        find_flush_frame(p, b0[p], 2'd0, tag, 1'b1) < 0,
        "a flush whose port was lost is sent again on the other port, although its own port is back");
  send_flush_ack(1 - p, tag, bucket, session, 32'd11);
  idle(50);
  check(merges[0] == merged_before + 1, "the copy on the other port acknowledged");
endtask

// AN ACKNOWLEDGEMENT ON THE ORIGINAL PORT BEFORE THE COPY'S FIRST FRAME CANCELS THE COPY
// The port is lost with the flush outstanding and comes back, the shard is asked for the copy, and the SoC
// acknowledges the original image on its own port. With held set, the copy is streamed into the hub first and
// the other port holds it back until after the acknowledgement. Otherwise the shard streams it after the merge.
task automatic ack_before_copy(input logic held, input logic [13:0] slot, input logic [29:0] bucket,
                               input logic [31:0] version);
  int b0 [2];
  int frame;
  int p;
  int asked, resends_after;
  int merged_before;
  int copy_frames [2];
  logic [15:0] tag;
  merged_before = merges[0];
  for (int k = 0; k < 2; k++) b0[k] = blk_count[k];
  queue_flush(0, slot, bucket, version, 1'b0);
  idle(400);
  p = (find_flush_frame(0, b0[0], 2'd3, 16'd0, 1'b0) >= 0) ? 0 : 1;
  frame = find_flush_frame(p, b0[p], 2'd0, 16'd0, 1'b0);
  check(frame >= 0, "FLUSH sent before its port is lost");
  if (frame < 0) return;
  tag = blk_tag[p][frame];

  // port lost and back, copy asked of the shard
  auto_resend[0] = 1'b0;
  asked = resend_seen[0];
  link_up[p] = 1'b0;
  for (int t = 0; t < 3000 && resend_seen[0] == asked; t++) idle(1);
  check(resend_seen[0] == asked + 1, "copy asked of the shard when the port is lost");
  link_up[p] = 1'b1;
  idle(50);
  for (int k = 0; k < 2; k++) b0[k] = blk_count[k];

  if (held) begin
    port_blk_ready[1 - p] = 1'b0;
    queue_flush(0, slot, bucket, version, 1'b1);
    for (int t = 0; t < 2000 && fq_head[0] != fq_tail[0]; t++) idle(1);
    check(fq_head[0] == fq_tail[0], "copy streamed into the hub while the other port holds back");
    send_flush_ack(p, tag, bucket, session, version);
    idle(50);
    port_blk_ready[1 - p] = 1'b1;
  end else begin
    send_flush_ack(p, tag, bucket, session, version);
    idle(50);
    queue_flush(0, slot, bucket, version, 1'b1);
  end
  idle(1500);

  copy_frames = '{0, 0};
  for (int k = 0; k < 2; k++)
    for (int i = b0[k]; i < blk_count[k]; i++)
      if (blk_type[k][i] == MSG_FLUSH && (blk_tag[k][i] == tag || blk_word[k][i][0] == {2'b00, bucket}))
        copy_frames[k]++;
  check(copy_frames[1 - p] == 0 && copy_frames[p] == 0,
        $sformatf("copy cancelled by an acknowledgement on the original port (%0d frames on port %0d, %0d on port %0d)",
                  copy_frames[1 - p], 1 - p, copy_frames[p], p));
  check(merges[0] == merged_before + 1, "merged exactly once");

  // nothing left in flight: no re-send after the time-out, no second merge
  auto_resend[0] = 1'b1;
  resends_after = resend_seen[0];
  idle(5000);
  check(resend_seen[0] == resends_after && merges[0] == merged_before + 1,
        "no re-send and no second merge after the cancelled copy");
endtask

task automatic test_ack_cancels_copy();
  ack_before_copy(1'b0, 14'h44, 30'h0001238, 32'd13);
endtask

task automatic test_ack_cancels_held_copy();
  ack_before_copy(1'b1, 14'h45, 30'h000123C, 32'd17);
endtask

// A COPY FOR A LOST PORT OVERTAKES THE NEW IMAGES WAITING FOR THE OTHER PORT
task automatic test_copy_first();
  int b0 [2];
  int frame;
  int p, q;
  int asked;
  int copy_at, new_at, started_at;
  logic [15:0] tag;
  logic [29:0] bucket = 30'h0003450;
  int merged_before [4];
  for (int s = 0; s < 4; s++) merged_before[s] = merges[s];
  for (int k = 0; k < 2; k++) b0[k] = blk_count[k];
  queue_flush(0, 14'h50, bucket, 32'd31, 1'b0);
  idle(400);
  p = (find_flush_frame(0, b0[0], 2'd3, 16'd0, 1'b0) >= 0) ? 0 : 1;
  q = 1 - p;
  frame = find_flush_frame(p, b0[p], 2'd0, 16'd0, 1'b0);
  check(frame >= 0, "FLUSH sent before its port is lost");
  if (frame < 0) return;
  tag = blk_tag[p][frame];

  // two new images wait for the stalled port, then the copy arrives
  auto_resend[0] = 1'b0;
  asked = resend_seen[0];
  port_blk_ready[q] = 1'b0;
  link_up[p] = 1'b0;
  for (int t = 0; t < 3000 && resend_seen[0] == asked; t++) idle(1);
  for (int k = 0; k < 2; k++) b0[k] = blk_count[k];
  queue_flush(2, 14'h52, 30'h0003452, 32'd5, 1'b0);
  idle(300);
  queue_flush(3, 14'h53, 30'h0003453, 32'd6, 1'b0);
  idle(300);
  queue_flush(0, 14'h50, bucket, 32'd31, 1'b1);
  idle(300);
  port_blk_ready[q] = 1'b1;
  idle(2500);
  // The stalled port may have started one new image before the copy was owed, and that one goes first.
  started_at = 0;
  copy_at    = -1;
  new_at     = 0;
  for (int i = b0[q]; i < blk_count[q]; i++) begin
    if (blk_type[q][i] == MSG_FLUSH && blk_sub[q][i] == 2'd0) begin
      if (blk_word[q][i][0][29:0] == bucket && copy_at < 0) copy_at = i;
      else if (copy_at < 0) started_at++;
      else new_at++;
    end
  end
  check(copy_at >= 0 && started_at <= 1 && new_at >= 1 && started_at + new_at == 2,
        "a copy for a lost port goes ahead of a new image still waiting, behind the one already started");

  // leave the table empty for later tests
  link_up[p] = 1'b1;
  auto_resend[0] = 1'b1;
  send_flush_ack(q, tag, bucket, session, 32'd31);
  for (int i = b0[q]; i < blk_count[q]; i++)
    if (blk_type[q][i] == MSG_FLUSH && blk_sub[q][i] == 2'd0 && blk_word[q][i][0][29:0] != bucket)
      send_flush_ack(q, blk_tag[q][i], blk_word[q][i][0][29:0], session, blk_word[q][i][1]);
  idle(400);
  check(merges[0] == merged_before[0] + 1 && merges[2] == merged_before[2] + 1 && merges[3] == merged_before[3] + 1,
        "the copy and both new images merged once each");
endtask

// A COPY BEHIND A NEW IMAGE OF ITS SHARD GOES BEFORE THE OTHER NEW IMAGES
// The shard streams a new image ahead of the copy for the lost port, and the port becomes free before the copy
// reaches the hub. The port waits for the copy instead of starting another new image.
task automatic test_copy_behind_new();
  int b0 [2];
  int frame;
  int p, q;
  int asked;
  int copy_at, started_at, new_at;
  logic [15:0] tag;
  logic [29:0] bucket = 30'h0003460;
  int merged_before [4];
  for (int s = 0; s < 4; s++) merged_before[s] = merges[s];
  for (int k = 0; k < 2; k++) b0[k] = blk_count[k];
  queue_flush(0, 14'h60, bucket, 32'd41, 1'b0);
  idle(400);
  p = (find_flush_frame(0, b0[0], 2'd3, 16'd0, 1'b0) >= 0) ? 0 : 1;
  q = 1 - p;
  frame = find_flush_frame(p, b0[p], 2'd0, 16'd0, 1'b0);
  check(frame >= 0, "FLUSH sent before its port is lost");
  if (frame < 0) return;
  tag = blk_tag[p][frame];

  // the other port held in one image, then the port lost
  for (int k = 0; k < 2; k++) b0[k] = blk_count[k];
  port_blk_ready[q] = 1'b0;
  queue_flush(3, 14'h67, 30'h0003467, 32'd7, 1'b0);
  idle(300);
  auto_resend[0] = 1'b0;
  asked = resend_seen[0];
  link_up[p] = 1'b0;
  for (int t = 0; t < 3000 && resend_seen[0] == asked; t++) idle(1);

  // a new image of shard 2, then one of shard 0 ahead of its copy
  queue_flush(2, 14'h62, 30'h0003462, 32'd8, 1'b0);
  idle(300);
  queue_flush(0, 14'h64, 30'h0003464, 32'd9, 1'b0);
  idle(300);
  // the copy reaches the hub after the started image has left, while the port is idle and holding
  port_blk_ready[q] = 1'b1;
  idle(450);
  queue_flush(0, 14'h60, bucket, 32'd41, 1'b1);
  idle(2500);
  started_at = -1;
  copy_at    = -1;
  new_at     = -1;
  for (int i = b0[q]; i < blk_count[q]; i++) begin
    if (blk_type[q][i] == MSG_FLUSH && blk_sub[q][i] == 2'd0) begin
      if (blk_word[q][i][0][29:0] == bucket && copy_at < 0) copy_at = i;
      else if (started_at < 0) started_at = i;
      else if (new_at < 0) new_at = i;
    end
  end
  check(copy_at >= 0 && started_at >= 0 && new_at >= 0 && started_at < copy_at && copy_at < new_at,
        "a copy behind a new image of its shard goes ahead of the other new images");

  // leave the table empty for later tests
  link_up[p] = 1'b1;
  auto_resend[0] = 1'b1;
  send_flush_ack(q, tag, bucket, session, 32'd41);
  for (int i = b0[q]; i < blk_count[q]; i++)
    if (blk_type[q][i] == MSG_FLUSH && blk_sub[q][i] == 2'd0 && blk_word[q][i][0][29:0] != bucket)
      send_flush_ack(q, blk_tag[q][i], blk_word[q][i][0][29:0], session, blk_word[q][i][1]);
  idle(400);
  check(merges[0] == merged_before[0] + 2 && merges[2] == merged_before[2] + 1 && merges[3] == merged_before[3] + 1,
        "the copy and the three new images merged once each");
endtask

// THE PORT WAITS FOR SUCH A COPY FOR A BOUNDED TIME
// The same, but the shard never streams the copy. The port stays idle for a while and then sends the new images.
task automatic test_copy_wait_bound();
  int b0 [2];
  int frame;
  int p, q;
  int asked;
  int last_end, next_end, gap;
  logic [15:0] tag;
  logic [29:0] bucket = 30'h0003470;
  int merged_before [4];
  for (int s = 0; s < 4; s++) merged_before[s] = merges[s];
  for (int k = 0; k < 2; k++) b0[k] = blk_count[k];
  queue_flush(0, 14'h70, bucket, 32'd51, 1'b0);
  idle(400);
  p = (find_flush_frame(0, b0[0], 2'd3, 16'd0, 1'b0) >= 0) ? 0 : 1;
  q = 1 - p;
  frame = find_flush_frame(p, b0[p], 2'd0, 16'd0, 1'b0);
  check(frame >= 0, "FLUSH sent before its port is lost");
  if (frame < 0) return;
  tag = blk_tag[p][frame];

  for (int k = 0; k < 2; k++) b0[k] = blk_count[k];
  port_blk_ready[q] = 1'b0;
  queue_flush(3, 14'h77, 30'h0003477, 32'd7, 1'b0);
  idle(300);
  auto_resend[0] = 1'b0;
  asked = resend_seen[0];
  link_up[p] = 1'b0;
  for (int t = 0; t < 3000 && resend_seen[0] == asked; t++) idle(1);
  queue_flush(2, 14'h72, 30'h0003472, 32'd8, 1'b0);
  idle(300);
  queue_flush(0, 14'h74, 30'h0003474, 32'd9, 1'b0);
  idle(300);
  port_blk_ready[q] = 1'b1;
  idle(2500);

  // gap from the last frame of the image already started to the first frame of the next one
  last_end = -1;
  next_end = -1;
  for (int i = b0[q]; i < blk_count[q]; i++) begin
    if (blk_type[q][i] == MSG_FLUSH && blk_sub[q][i] == 2'd3 && last_end < 0) last_end = blk_cycle[q][i];
    else if (blk_type[q][i] == MSG_FLUSH && blk_sub[q][i] == 2'd0 && last_end >= 0 && next_end < 0)
      next_end = blk_cycle[q][i];
  end
  gap = next_end - last_end;
  $display("copy wait bound: %0d cycles from the end of one image to the first frame of the next", gap);
  check(last_end >= 0, "the image already started is sent");
  check(last_end >= 0 && (next_end < 0 || gap > 550), "the port waits for the copy behind a new image");
  check(last_end >= 0 && next_end >= 0 && gap < 750, "the wait for that copy is bounded");

  link_up[p] = 1'b1;
  auto_resend[0] = 1'b1;
  send_flush_ack(p, tag, bucket, session, 32'd51);
  for (int i = b0[q]; i < blk_count[q]; i++)
    if (blk_type[q][i] == MSG_FLUSH && blk_sub[q][i] == 2'd0)
      send_flush_ack(q, blk_tag[q][i], blk_word[q][i][0][29:0], session, blk_word[q][i][1]);
  idle(400);
  check(merges[0] == merged_before[0] + 2 && merges[2] == merged_before[2] + 1 && merges[3] == merged_before[3] + 1,
        "the flush whose copy never came and the three new images merged once each");
endtask

// A NEW IMAGE HELD BACK FOR THE COPIES OF ONE PORT LEAVES ON THE OTHER
// The lost port is back before its copy reaches the hub. A new image queued for the surviving port, which waits
// for the copy, is sent on the port that came back.
task automatic test_held_new_other_port();
  int b0 [2];
  int frame;
  int p, q;
  int asked;
  int new_on_p, copy_on_q;
  logic [15:0] tag;
  logic [29:0] bucket = 30'h0003480;
  int merged_before [4];
  for (int s = 0; s < 4; s++) merged_before[s] = merges[s];
  for (int k = 0; k < 2; k++) b0[k] = blk_count[k];
  queue_flush(0, 14'h80, bucket, 32'd61, 1'b0);
  idle(400);
  p = (find_flush_frame(0, b0[0], 2'd3, 16'd0, 1'b0) >= 0) ? 0 : 1;
  q = 1 - p;
  frame = find_flush_frame(p, b0[p], 2'd0, 16'd0, 1'b0);
  check(frame >= 0, "FLUSH sent before its port is lost");
  if (frame < 0) return;
  tag = blk_tag[p][frame];

  // a new image of shard 0 queued for the surviving port while the other is down
  auto_resend[0] = 1'b0;
  asked = resend_seen[0];
  link_up[p] = 1'b0;
  for (int t = 0; t < 3000 && resend_seen[0] == asked; t++) idle(1);
  for (int k = 0; k < 2; k++) b0[k] = blk_count[k];
  port_blk_ready[q] = 1'b0;
  queue_flush(3, 14'h87, 30'h0003487, 32'd7, 1'b0);
  idle(150);
  queue_flush(0, 14'h84, 30'h0003484, 32'd9, 1'b0);
  idle(200);
  // back and checked well inside the surviving port's 6.66 us hold, after which new images flow anyway
  link_up[p] = 1'b1;
  idle(200);
  new_on_p = -1;
  for (int i = b0[p]; i < blk_count[p]; i++)
    if (blk_type[p][i] == MSG_FLUSH && blk_sub[p][i] == 2'd0 &&
        (blk_word[p][i][0][29:0] == 30'h0003484 || blk_word[p][i][0][29:0] == 30'h0003487)) new_on_p = i;
  check(new_on_p >= 0, "a new image held back for a copy of the surviving port leaves on the port that came back");

  // the copy still goes to the surviving port
  port_blk_ready[q] = 1'b1;
  queue_flush(0, 14'h80, bucket, 32'd61, 1'b1);
  auto_resend[0] = 1'b1;
  idle(1500);
  copy_on_q = find_flush_frame(q, b0[q], 2'd0, tag, 1'b1);
  check(copy_on_q >= 0, "the copy is sent on the surviving port");
  send_flush_ack(q, tag, bucket, session, 32'd61);
  for (int k = 0; k < 2; k++)
    for (int i = b0[k]; i < blk_count[k]; i++)
      if (blk_type[k][i] == MSG_FLUSH && blk_sub[k][i] == 2'd0 && blk_word[k][i][0][29:0] != bucket)
        send_flush_ack(k, blk_tag[k][i], blk_word[k][i][0][29:0], session, blk_word[k][i][1]);
  idle(400);
  check(merges[0] == merged_before[0] + 2 && merges[3] == merged_before[3] + 1,
        "the copy and the two new images merged once each");
endtask

// COPIES FOR A LOST PORT GET AHEAD OF THE NEW IMAGES HELD FOR THEM
// Port 0 is lost after the first frame of an image, with two more flushes outstanding there. The cut image keeps
// its buffer for port 0, port 1 has started one new image and two more wait for it, and shard 0 shows a new
// image at its stream head with both of its copies behind it. That leaves one buffer once port 1's image is out.
// Shard 2 streams its copy 4 us after the loss, as after a snapshot it had begun. Port 0 stays down for 30 us,
// longer than the last copy's bound, so its return cannot be what frees the buffers.
function automatic int find_image(input int p, input int from, input logic [29:0] bucket);
  for (int i = from; i < blk_count[p]; i++)
    if (blk_type[p][i] == MSG_FLUSH && blk_sub[p][i] == 2'd0 && blk_word[p][i][0] == {2'b00, bucket}) return i;
  return -1;
endfunction

function automatic int count_image(input int p, input int from, input logic [29:0] bucket);
  int n = 0;
  for (int i = from; i < blk_count[p]; i++)
    if (blk_type[p][i] == MSG_FLUSH && blk_sub[p][i] == 2'd0 && blk_word[p][i][0] == {2'b00, bucket}) n++;
  return n;
endfunction

function automatic real since_loss(input int loss_cycle, input int frame_cycle);
  return (real'(frame_cycle - loss_cycle) + 0.5) * CLOCK_PERIOD / 1000.0;
endfunction

// A CUT IMAGE AND THE TABLE AFTER A TEST
// The image cut by a port loss is finished on port 0 after its return, its four chunks in order under one tag.
task automatic check_cut_image_finished(input int from, input logic [29:0] bucket, input string message);
  int   frame, next_sub;
  logic in_order;
  next_sub = 0;
  in_order = 1'b1;
  frame    = find_image(0, from, bucket);
  for (int i = (frame >= 0) ? frame : blk_count[0]; i < blk_count[0]; i++) begin
    if (blk_type[0][i] == MSG_FLUSH && blk_tag[0][i] == blk_tag[0][frame]) begin
      if (int'(blk_sub[0][i]) != next_sub % 4) in_order = 1'b0;
      next_sub++;
    end
  end
  check(frame >= 0 && in_order && next_sub == 4, message);
endtask

// With every image acknowledged, nothing is asked for or sent again after the time-out.
task automatic check_nothing_in_flight(input string label);
  int asked_before [4];
  int b0 [2];
  flush_timeout_us = 16'd40;
  for (int s = 0; s < 4; s++) asked_before[s] = resend_seen[s];
  for (int k = 0; k < 2; k++) b0[k] = blk_count[k];
  idle(5000);
  check(resend_seen[0] == asked_before[0] && resend_seen[1] == asked_before[1] && resend_seen[2] == asked_before[2] &&
        resend_seen[3] == asked_before[3] && find_blk(0, b0[0], MSG_FLUSH) < 0 && find_blk(1, b0[1], MSG_FLUSH) < 0,
        {label, ": nothing left in flight after the acknowledgements"});
endtask

task automatic test_copy_ahead_held_buffers();
  // images 0 and 1 are outstanding on port 0, 2 is cut there, 3 is started on port 1, 4 and 5 wait for port 1
  // and 6 is shard 0's head image
  localparam int IMAGES = 7;
  localparam int OWED   = 3;
  int          shard   [IMAGES];
  logic [13:0] slot    [IMAGES];
  logic [29:0] bucket  [IMAGES];
  logic [31:0] version [IMAGES];
  int          first_frame [IMAGES];
  int          last_frame  [IMAGES];
  logic [15:0] tag [IMAGES];
  int          finish_order [OWED];
  int          start [2];
  int          b0 [2];
  int          merged_before [4];
  int          asked_before [4];
  int          expected_merges [4];
  int          ended_before, loss, shard_copy_at, back_at;
  int          frame, index, swap;
  int          window_first, window_last, new_in_window;
  real         elapsed, bound;
  string       measured;
  logic        ok, all_arrived;

  shard = '{0, 2, 0, 3, 2, 3, 0};
  for (int i = 0; i < IMAGES; i++) begin
    slot[i]    = 14'h1C0 + 14'(i);
    bucket[i]  = 30'h0003500 + 30'(16 * i + shard[i]);
    version[i] = 32'd80 + 32'(i);
  end
  for (int s = 0; s < 4; s++) begin
    merged_before[s]   = merges[s];
    expected_merges[s] = 0;
  end
  for (int i = 0; i < IMAGES; i++) expected_merges[shard[i]]++;
  // Port 1's host acknowledges only at the end, so the time-out is raised to keep its images from being sent
  // again meanwhile.
  flush_timeout_us = 16'd200;
  auto_resend[2]   = 1'b0;

  // two flushes outstanding on port 0
  for (int k = 0; k < 2; k++) begin
    start[k] = blk_count[k];
    b0[k]    = blk_count[k];
  end
  ended_before = images_taken;
  link_up = 2'b01;
  queue_flush(shard[0], slot[0], bucket[0], version[0], 1'b0);
  queue_flush(shard[1], slot[1], bucket[1], version[1], 1'b0);
  for (int t = 0; t < 2000 && images_taken < ended_before + 2; t++) idle(1);
  idle(200);
  for (int i = 0; i < 2; i++) begin
    frame = find_image(0, b0[0], bucket[i]);
    ok = 1'b0;
    if (frame >= 0) image_ok(0, frame, bucket[i], version[i], ok);
    check(ok, $sformatf("held buffers: flush of shard %0d sent whole on port 0 before the loss", shard[i]));
  end

  // port 0 starts the cut image, port 1 the next, two more wait and shard 0's head image finds no buffer
  for (int k = 0; k < 2; k++) b0[k] = blk_count[k];
  port_blk_ready = 2'b00;
  queue_flush(shard[2], slot[2], bucket[2], version[2], 1'b0);
  idle(300);
  link_up = 2'b11;
  for (int i = 3; i < IMAGES; i++) begin
    queue_flush(shard[i], slot[i], bucket[i], version[i], 1'b0);
    idle(300);
  end
  check(fq_tail[0] - fq_head[0] == 1 && fq_slot[0][fq_head[0] % FLUSH_QUEUE] == slot[6] && fs_index[0] <= 2 &&
        blk_count[0] == b0[0] && blk_count[1] == b0[1],
        "held buffers: every buffer taken and shard 0's new image waiting at its stream head");

  // port 0 lost between the first and second frames of its image
  for (int s = 0; s < 4; s++) asked_before[s] = resend_seen[s];
  port_blk_ready[0] = 1'b1;
  for (int t = 0; t < 400 && find_image(0, b0[0], bucket[2]) < 0; t++) @(negedge clk);
  port_blk_ready[0] = 1'b0;
  link_up[0] = 1'b0;
  port_blk_ready[1] = 1'b1;
  loss = cycle;
  b0[1] = blk_count[1];

  // shard 2 busy with a snapshot until 4 us after the loss
  shard_copy_at = loss + int'(4000.0 / CLOCK_PERIOD);
  back_at       = loss + int'(30000.0 / CLOCK_PERIOD);
  while (resend_seen[2] == asked_before[2] && cycle < shard_copy_at) idle(1);
  check(resend_seen[2] == asked_before[2] + 1 && resend_last[2] == slot[1],
        "held buffers: shard 2 asked for its copy before it streams it");
  while (cycle < shard_copy_at) idle(1);
  queue_flush(shard[1], slot[1], bucket[1], version[1], 1'b1);
  // shard 2 answers later re-sends again, such as one for a new image taken out of its buffer meanwhile
  auto_resend[2] = 1'b1;
  while (cycle < back_at) idle(1);
  link_up[0] = 1'b1;
  port_blk_ready[0] = 1'b1;
  idle(1500);

  // what port 1 sent after the loss
  for (int i = 0; i < IMAGES; i++) begin
    first_frame[i] = find_image(1, b0[1], bucket[i]);
    last_frame[i]  = -1;
    if (first_frame[i] >= 0)
      last_frame[i] = find_flush_frame(1, first_frame[i], 2'd3, blk_tag[1][first_frame[i]], 1'b1);
  end
  for (int i = b0[1]; i < blk_count[1]; i++) begin
    if (blk_type[1][i] == MSG_FLUSH && blk_sub[1][i] == 2'd0) begin
      index = -1;
      for (int k = 0; k < IMAGES; k++) if (first_frame[k] == i) index = k;
      frame = (index >= 0) ? last_frame[index] : -1;
      $display("held buffers: port 1 %s of shard %0d, bucket %h, first frame %.2f us, last frame %.2f us",
               (index >= 0 && index < OWED) ? "copy " : "image", blk_word[1][i][0][1:0], blk_word[1][i][0][29:0],
               since_loss(loss, blk_cycle[1][i]), (frame >= 0) ? since_loss(loss, blk_cycle[1][frame]) : -1.0);
    end
  end

  // 1. every copy reaches port 1 whole, the k-th complete within 10 us + 3 us x (k - 1)
  all_arrived = 1'b1;
  for (int i = 0; i < OWED; i++) begin
    ok = 1'b0;
    if (first_frame[i] >= 0 && last_frame[i] >= 0) image_ok(1, first_frame[i], bucket[i], version[i], ok);
    check(ok && count_image(1, b0[1], bucket[i]) == 1,
          $sformatf("held buffers: copy of shard %0d bucket %h sent once and whole on port 1", shard[i], bucket[i]));
    if (!ok) all_arrived = 1'b0;
    finish_order[i] = i;
  end
  // missing copies sort last
  for (int i = 0; i < OWED; i++)
    for (int j = 0; j < OWED - 1 - i; j++)
      if (last_frame[finish_order[j + 1]] >= 0 &&
          (last_frame[finish_order[j]] < 0 || last_frame[finish_order[j]] > last_frame[finish_order[j + 1]])) begin
        swap                = finish_order[j];
        finish_order[j]     = finish_order[j + 1];
        finish_order[j + 1] = swap;
      end
  for (int k = 0; k < OWED; k++) begin
    index   = finish_order[k];
    bound   = 10.0 + 3.0 * k;
    elapsed = (last_frame[index] >= 0) ? since_loss(loss, blk_cycle[1][last_frame[index]]) : -1.0;
    if (last_frame[index] >= 0) begin
      $display("held buffers: copy %0d (shard %0d, bucket %h) complete %.2f us after link_up fell, bound %.1f us",
               k + 1, shard[index], bucket[index], elapsed, bound);
      measured = $sformatf("%.2f us", elapsed);
    end else begin
      measured = "missing";
    end
    check(last_frame[index] >= 0 && elapsed <= bound,
          $sformatf("held buffers: copy %0d complete on port 1 within %.1f us (%s)", k + 1, bound, measured));
  end

  // 2. no new image starts on port 1 from the first copy's first frame to the last copy's last frame
  new_in_window = 0;
  if (all_arrived) begin
    window_first = first_frame[0];
    window_last  = last_frame[0];
    for (int i = 1; i < OWED; i++) begin
      if (first_frame[i] < window_first) window_first = first_frame[i];
      if (last_frame[i] > window_last)   window_last  = last_frame[i];
    end
    for (int i = OWED; i < IMAGES; i++)
      if (first_frame[i] > window_first && first_frame[i] < window_last) begin
        new_in_window++;
        $display("held buffers: new image of shard %0d starts at %.2f us, between the copies", shard[i],
                 since_loss(loss, blk_cycle[1][first_frame[i]]));
      end
  end
  check(all_arrived && new_in_window == 0, "held buffers: no new image starts on port 1 among the copies");

  // the cut image is finished on port 0 after its return
  check_cut_image_finished(b0[0], bucket[2], "held buffers: the cut image finished on port 0, four chunks in order");

  // 3. every image sent and acknowledged, and merged once
  for (int i = 0; i < IMAGES; i++) begin
    check(count_image(0, start[0], bucket[i]) + count_image(1, start[1], bucket[i]) == (i < OWED ? 2 : 1),
          $sformatf("held buffers: image of shard %0d bucket %h sent %0s", shard[i], bucket[i],
                    i < OWED ? "on port 0 and again on port 1" : "once"));
  end
  for (int i = 0; i < IMAGES; i++) begin
    tag[i] = 16'h0000;
    for (int p = 1; p >= 0; p--) begin
      index = find_image(p, start[p], bucket[i]);
      if (index >= 0) tag[i] = blk_tag[p][index];
    end
    send_flush_ack(1, tag[i], bucket[i], session, version[i]);
  end
  idle(600);
  for (int s = 0; s < 4; s++)
    check(merges[s] == merged_before[s] + expected_merges[s],
          $sformatf("held buffers: every image of shard %0d merged once (%0d of %0d)", s, merges[s] - merged_before[s],
                    expected_merges[s]));

  // table empty: nothing is sent again after the time-out
  auto_resend[2]   = 1'b1;
  check_nothing_in_flight("held buffers");
endtask

// AT MOST 16 FLUSHES IN FLIGHT PER SHARD
task automatic test_flush_limit();
  int b0 [2];
  int frame;
  int taken;
  logic [29:0] bucket;
  auto_resend[1] = 1'b0;
  for (int k = 0; k < 2; k++) b0[k] = blk_count[k];
  for (int i = 0; i < 17; i++) queue_flush(1, 14'h60 + 14'(i), 30'h100 + 30'(4*i + 1), 32'd100 + 32'(i), 1'b0);
  idle(3000);
  check(fq_head[1] == 16 && fs_active[1] && fs_index[1] <= 2, "17th image of one shard waits, at most two beats taken into the slice");
  // acknowledge the first image sent
  frame = find_flush_frame(0, b0[0], 2'd0, 16'd0, 1'b0);
  taken = 0;
  if (frame >= 0) begin
    bucket = blk_word[0][frame][0][29:0];
    send_flush_ack(0, blk_tag[0][frame], bucket, session, blk_word[0][frame][1]);
    taken = 1;
  end else begin
    frame = find_flush_frame(1, b0[1], 2'd0, 16'd0, 1'b0);
    if (frame >= 0) begin
      bucket = blk_word[1][frame][0][29:0];
      send_flush_ack(1, blk_tag[1][frame], bucket, session, blk_word[1][frame][1]);
      taken = 1;
    end
  end
  check(taken == 1, "an image of the shard was sent");
  idle(400);
  check(fq_head[1] == 17, "17th image taken once one merged");
  // leave the table empty for later tests
  for (int p = 0; p < 2; p++) begin
    for (int i = b0[p]; i < blk_count[p]; i++) begin
      if (blk_type[p][i] == MSG_FLUSH && blk_sub[p][i] == 2'd0 && blk_word[p][i][0][1:0] == 2'd1)
        send_flush_ack(p, blk_tag[p][i], blk_word[p][i][0][29:0], session, blk_word[p][i][1]);
    end
  end
  idle(200);
  check(merges[1] == 17, "every image of the shard merged");
  auto_resend[1] = 1'b1;
endtask

// AN IMAGE MERGED BEFORE IT LEFT IS NOT SENT
task automatic test_flush_merged_in_hub();
  int b0 [2];
  int frames;
  logic [29:0] bucket = 30'h0002342;
  for (int k = 0; k < 2; k++) b0[k] = blk_count[k];
  link_up = 2'b00;
  queue_flush(2, 14'h70, bucket, 32'd21, 1'b0);
  idle(400);
  check(fq_head[2] == fq_tail[2], "image taken into the hub while both ports are down");
  // a copy the SoC already holds is acknowledged, for instance after a re-send on the other port
  send_flush_ack(0, 16'h0000, bucket, session, 32'd21);
  idle(200);
  link_up = 2'b11;
  idle(600);
  frames = 0;
  for (int p = 0; p < 2; p++)
    for (int i = b0[p]; i < blk_count[p]; i++)
      if (blk_type[p][i] == MSG_FLUSH && blk_word[p][i][0] == {2'b00, bucket}) frames++;
  check(merges[2] >= 1 && frames == 0, "an image merged while it waited in the hub is not sent");
endtask

// A HEAD IMAGE TAKEN OFF THE STREAM FOR THE COPIES IS SENT LATER AS A NEW FLUSH
// As in the held-buffer case, with the copies spread over three shards: shard 1 owes one copy behind its head
// image, shard 2 one of the cut image, and shard 3 one that it streams only 6 us after the loss. Once port 1's
// started image is out, one buffer is free and the others hold the cut image and two new ones, so shard 1's head
// image is taken off the stream. Shard 1's own copy is locked before shard 3 streams, and the head image must
// still wait for shard 3's copy. It must then reach a port once as a new flush, and count as sent, never as sent
// again or as dropped.
function automatic int find_queued(input int s, input int from, input logic [13:0] slot, input logic resend);
  for (int i = from; i < fq_tail[s]; i++)
    if (fq_slot[s][i % FLUSH_QUEUE] == slot && fq_resend[s][i % FLUSH_QUEUE] == resend) return i;
  return -1;
endfunction

function automatic int count_resend_asked(input int s, input int from, input logic [13:0] slot);
  int n = 0;
  for (int i = from; i < resend_seen[s]; i++) if (resend_slot_log[s][i % RESEND_LOG] == slot) n++;
  return n;
endfunction

function automatic int find_resend_asked(input int s, input int from, input logic [13:0] slot);
  for (int i = from; i < resend_seen[s]; i++) if (resend_slot_log[s][i % RESEND_LOG] == slot) return i;
  return -1;
endfunction

task automatic test_deferred_image_counts();
  // images 0 and 1 are outstanding on port 0, 2 is cut there, 3 is started on port 1, 4 and 5 wait for port 1
  // and 6 is shard 1's head image
  localparam int IMAGES   = 7;
  localparam int OWED     = 3;
  localparam int DEFERRED = 6;
  int          shard   [IMAGES];
  logic [13:0] slot    [IMAGES];
  logic [29:0] bucket  [IMAGES];
  logic [31:0] version [IMAGES];
  int          first_frame [IMAGES];
  int          copy_queued [OWED];
  logic [15:0] tag [IMAGES];
  int          start [2];
  int          b0 [2];
  int          queue_at_loss [4];
  int          asked_before [4];
  int          merged_before [4];
  int          expected_merges [4];
  int          event_before [16];
  int          images_before;
  int          loss, shard_copy_at, back_at;
  int          ask, restream, deferred_port, frame, copies, sent;
  logic        ok, after_copies;

  shard = '{1, 3, 2, 0, 3, 0, 1};
  for (int i = 0; i < IMAGES; i++) begin
    slot[i]    = 14'h2C0 + 14'(i);
    bucket[i]  = 30'h0006700 + 30'(16 * i + shard[i]);
    version[i] = 32'd140 + 32'(i);
  end
  for (int s = 0; s < 4; s++) begin
    merged_before[s]   = merges[s];
    expected_merges[s] = 0;
  end
  for (int i = 0; i < IMAGES; i++) expected_merges[shard[i]]++;
  for (int k = 0; k < 16; k++) event_before[k] = events[k];
  images_before    = images_taken;
  flush_timeout_us = 16'd200;
  auto_resend[3]   = 1'b0;

  // two flushes outstanding on port 0
  for (int k = 0; k < 2; k++) begin
    start[k] = blk_count[k];
    b0[k]    = blk_count[k];
  end
  link_up = 2'b01;
  queue_flush(shard[0], slot[0], bucket[0], version[0], 1'b0);
  queue_flush(shard[1], slot[1], bucket[1], version[1], 1'b0);
  for (int t = 0; t < 2000 && images_taken < images_before + 2; t++) idle(1);
  idle(200);
  for (int i = 0; i < 2; i++) begin
    frame = find_image(0, b0[0], bucket[i]);
    ok = 1'b0;
    if (frame >= 0) image_ok(0, frame, bucket[i], version[i], ok);
    check(ok, $sformatf("deferred image: flush of shard %0d sent whole on port 0 before the loss", shard[i]));
  end

  // every buffer taken, shard 1's new image waiting at its stream head
  for (int k = 0; k < 2; k++) b0[k] = blk_count[k];
  port_blk_ready = 2'b00;
  queue_flush(shard[2], slot[2], bucket[2], version[2], 1'b0);
  idle(300);
  link_up = 2'b11;
  for (int i = 3; i < IMAGES; i++) begin
    queue_flush(shard[i], slot[i], bucket[i], version[i], 1'b0);
    idle(300);
  end
  check(fq_tail[1] - fq_head[1] == 1 && fq_slot[1][fq_head[1] % FLUSH_QUEUE] == slot[DEFERRED] && fs_index[1] <= 2 &&
        blk_count[0] == b0[0] && blk_count[1] == b0[1],
        "deferred image: every buffer taken and shard 1's new image waiting at its stream head");

  // port 0 lost between the first and second frames of its image
  for (int s = 0; s < 4; s++) begin
    asked_before[s]  = resend_seen[s];
    queue_at_loss[s] = fq_tail[s];
  end
  port_blk_ready[0] = 1'b1;
  for (int t = 0; t < 400 && find_image(0, b0[0], bucket[2]) < 0; t++) @(negedge clk);
  port_blk_ready[0] = 1'b0;
  link_up[0] = 1'b0;
  port_blk_ready[1] = 1'b1;
  loss = cycle;
  b0[1] = blk_count[1];

  // shard 3 streams its copy 6 us after the loss
  shard_copy_at = loss + int'(6000.0 / CLOCK_PERIOD);
  back_at       = loss + int'(30000.0 / CLOCK_PERIOD);
  while (cycle < shard_copy_at) idle(1);
  check(count_resend_asked(3, asked_before[3], slot[1]) == 1, "deferred image: shard 3 asked for its copy");
  queue_flush(shard[1], slot[1], bucket[1], version[1], 1'b1);
  // shard 3 answers later re-sends again, such as one for a new image taken out of its buffer meanwhile
  auto_resend[3] = 1'b1;
  while (cycle < back_at) idle(1);
  link_up[0] = 1'b1;
  port_blk_ready[0] = 1'b1;
  idle(1500);

  for (int i = 0; i < IMAGES; i++) first_frame[i] = find_image(1, b0[1], bucket[i]);
  for (int i = b0[1]; i < blk_count[1]; i++)
    if (blk_type[1][i] == MSG_FLUSH && blk_sub[1][i] == 2'd0)
      $display("deferred image: port 1 image of shard %0d, bucket %h, first frame %.2f us", blk_word[1][i][0][1:0],
               blk_word[1][i][0][29:0], since_loss(loss, blk_cycle[1][i]));

  // 1. the head image went through the hub unsent and was asked for again once, after every copy was locked
  for (int i = 0; i < OWED; i++) copy_queued[i] = find_queued(shard[i], queue_at_loss[shard[i]], slot[i], 1'b1);
  ask      = find_resend_asked(1, asked_before[1], slot[DEFERRED]);
  restream = find_queued(1, queue_at_loss[1], slot[DEFERRED], 1'b1);
  check(count_resend_asked(1, asked_before[1], slot[DEFERRED]) == 1 && restream >= 0 &&
        fq_head[1] == fq_tail[1],
        "deferred image: shard 1's head image taken off the stream and asked for again once");
  after_copies = ask >= 0;
  for (int i = 0; i < OWED; i++) begin
    if (copy_queued[i] < 0 || copy_queued[i] >= fq_head[shard[i]]) after_copies = 1'b0;
    else if (ask >= 0 && resend_cycle[1][ask % RESEND_LOG] <= fq_taken_at[shard[i]][copy_queued[i] % FLUSH_QUEUE]) begin
      after_copies = 1'b0;
      $display("deferred image: asked again at %.2f us, copy of shard %0d bucket %h taken at %.2f us",
               since_loss(loss, resend_cycle[1][ask % RESEND_LOG]), shard[i], bucket[i],
               since_loss(loss, fq_taken_at[shard[i]][copy_queued[i] % FLUSH_QUEUE]));
    end
  end
  check(after_copies, "deferred image: asked for again only after every copy owed at the loss was locked");

  // 2. sent once as a new flush, whole and under one tag, after the copies started
  deferred_port = (find_image(0, b0[0], bucket[DEFERRED]) >= 0) ? 0 : 1;
  frame = find_image(deferred_port, b0[deferred_port], bucket[DEFERRED]);
  ok = 1'b0;
  if (frame >= 0) image_ok(deferred_port, frame, bucket[DEFERRED], version[DEFERRED], ok);
  check(ok && count_image(0, start[0], bucket[DEFERRED]) + count_image(1, start[1], bucket[DEFERRED]) == 1,
        "deferred image: sent whole and once");
  after_copies = frame >= 0;
  for (int i = 0; i < OWED; i++)
    if (first_frame[i] < 0 || (deferred_port == 1 && first_frame[i] > frame) ||
        (deferred_port == 0 && blk_cycle[1][first_frame[i]] > blk_cycle[0][frame]))
      after_copies = 1'b0;
  check(after_copies, "deferred image: first frame after the first frame of every copy");
  for (int i = 0; i < IMAGES; i++) begin
    tag[i] = 16'h0000;
    for (int p = 1; p >= 0; p--) begin
      frame = find_image(p, start[p], bucket[i]);
      if (frame >= 0) tag[i] = blk_tag[p][frame];
    end
  end

  // 3. counted once as sent, the copies alone as sent again, nothing as dropped
  copies = 0;
  sent   = 0;
  for (int i = 0; i < IMAGES; i++) begin
    sent += count_image(0, start[0], bucket[i]) + count_image(1, start[1], bucket[i]);
    if (i < OWED) copies += count_image(1, b0[1], bucket[i]);
  end
  $display("deferred image: counted %0d sent, %0d sent again, %0d dropped; seen %0d images, %0d ended, %0d copies",
           events[5] - event_before[5], events[3] - event_before[3], events[14] - event_before[14], sent,
           images_taken - images_before, copies);
  check(sent == IMAGES + OWED && images_taken - images_before == sent && events[5] - event_before[5] == sent,
        "deferred image: every image that ended on a port counted once as sent (event 5)");
  check(copies == OWED && events[3] - event_before[3] == copies,
        "deferred image: only the real copies counted as sent again (event 3)");
  check(events[14] == event_before[14], "deferred image: nothing counted as dropped before sending (event 14)");

  // 4. acknowledged by its tag and merged once
  for (int i = 0; i < IMAGES; i++)
    if (i != DEFERRED) send_flush_ack(1, tag[i], bucket[i], session, version[i]);
  idle(600);
  check(merges[1] == merged_before[1] + expected_merges[1] - 1, "deferred image: not merged before its acknowledgement");
  send_flush_ack(deferred_port, tag[DEFERRED], bucket[DEFERRED], session, version[DEFERRED]);
  idle(600);
  for (int s = 0; s < 4; s++)
    check(merges[s] == merged_before[s] + expected_merges[s],
          $sformatf("deferred image: every image of shard %0d merged once (%0d of %0d)", s,
                    merges[s] - merged_before[s], expected_merges[s]));

  // nothing left in flight
  auto_resend[3]   = 1'b1;
  check_nothing_in_flight("deferred image");
endtask

// COPIES GET BUFFERS WHEN EVERY BUFFER IS KEPT OR HOLDS A WAITING NEW IMAGE
// Port 0 is lost after the first frame of an image, with a flush of shard 0 outstanding there. Port 1 is up but
// owes a NOTICE after its peer's restart, and its reply side is held, so at the loss it has started nothing: the
// cut image keeps one buffer and three new images fill the others. Shard 0 shows a new image at its stream head
// with its copy behind. The notice is let go once that copy stands at the head. Waiting new images must give up
// buffers to the copies, so port 1 starts a copy at once and sends no new image before the copies.
task automatic test_copy_full_buffers();
  // 0 is outstanding on port 0, 1 is cut there, 2 to 4 wait and 5 is shard 0's head image
  localparam int IMAGES   = 6;
  localparam int OWED     = 2;
  localparam int HEAD     = 5;
  localparam real GO_ON_US = 1.0;
  int          shard   [IMAGES];
  logic [13:0] slot    [IMAGES];
  logic [29:0] bucket  [IMAGES];
  logic [31:0] version [IMAGES];
  int          first_frame [IMAGES];
  int          last_frame  [IMAGES];
  int          finish_order [OWED];
  logic [15:0] tag [IMAGES];
  int          start [2];
  int          b0 [2];
  int          queue_at_loss [4];
  int          asked_before [4];
  int          merged_before [4];
  int          expected_merges [4];
  int          images_before;
  int          loss, owed_at, enabled_at, back_at;
  int          frame, first_new, index, swap, ask, new_before_copies, new_between;
  int          window_first, window_last;
  real         elapsed, bound;
  string       measured;
  logic        ok, all_arrived, after_copies;

  shard = '{0, 1, 2, 3, 2, 0};
  for (int i = 0; i < IMAGES; i++) begin
    slot[i]    = 14'h2E0 + 14'(i);
    bucket[i]  = 30'h0006900 + 30'(16 * i + shard[i]);
    version[i] = 32'd160 + 32'(i);
  end
  for (int s = 0; s < 4; s++) begin
    merged_before[s]   = merges[s];
    expected_merges[s] = 0;
  end
  for (int i = 0; i < IMAGES; i++) expected_merges[shard[i]]++;
  images_before    = images_taken;
  flush_timeout_us = 16'd200;

  // one flush outstanding on port 0
  for (int k = 0; k < 2; k++) begin
    start[k] = blk_count[k];
    b0[k]    = blk_count[k];
  end
  link_up = 2'b01;
  queue_flush(shard[0], slot[0], bucket[0], version[0], 1'b0);
  for (int t = 0; t < 2000 && images_taken < images_before + 1; t++) idle(1);
  idle(200);
  frame = find_image(0, b0[0], bucket[0]);
  ok = 1'b0;
  if (frame >= 0) image_ok(0, frame, bucket[0], version[0], ok);
  check(ok, "full buffers: flush of shard 0 sent whole on port 0 before the loss");

  // port 0 starts the image to be cut, three more wait for it and shard 0's head image finds no buffer
  for (int k = 0; k < 2; k++) b0[k] = blk_count[k];
  port_blk_ready[0] = 1'b0;
  for (int i = 1; i < IMAGES; i++) begin
    queue_flush(shard[i], slot[i], bucket[i], version[i], 1'b0);
    idle(300);
  end
  check(fq_tail[0] - fq_head[0] == 1 && fq_slot[0][fq_head[0] % FLUSH_QUEUE] == slot[HEAD] && fs_index[0] <= 2 &&
        blk_count[0] == b0[0], "full buffers: every buffer taken and shard 0's new image waiting at its stream head");

  // port 1 back, its peer restarted and its reply side held
  port_rsp_ready[1]  = 1'b0;
  port_peer_reset[1] = 1'b1;
  idle(1);
  port_peer_reset[1] = 1'b0;
  link_up[1] = 1'b1;
  idle(50);

  // port 0 lost between the first and second frames of its image
  for (int s = 0; s < 4; s++) begin
    asked_before[s]  = resend_seen[s];
    queue_at_loss[s] = fq_tail[s];
  end
  port_blk_ready[0] = 1'b1;
  for (int t = 0; t < 400 && find_image(0, b0[0], bucket[1]) < 0; t++) @(negedge clk);
  port_blk_ready[0] = 1'b0;
  link_up[0] = 1'b0;
  loss = cycle;
  b0[1] = blk_count[1];

  // the notice leaves once shard 0's copy stands at its stream head
  for (int t = 0; t < 400 && !(shard_flush_valid[0] && shard_flush_first[0] && shard_flush_resend[0]); t++) idle(1);
  check(shard_flush_valid[0] && shard_flush_first[0] && shard_flush_resend[0] &&
        fq_slot[0][fq_head[0] % FLUSH_QUEUE] == slot[0] && blk_count[1] == b0[1],
        "full buffers: shard 0's copy at its stream head, port 1 silent");
  ask = find_resend_asked(0, asked_before[0], slot[0]);
  owed_at = (ask >= 0) ? resend_cycle[0][ask % RESEND_LOG] : cycle;
  index = find_resend_asked(1, asked_before[1], slot[1]);
  if (index >= 0 && resend_cycle[1][index % RESEND_LOG] < owed_at) owed_at = resend_cycle[1][index % RESEND_LOG];
  port_rsp_ready[1] = 1'b1;
  enabled_at = cycle;
  $display("full buffers: first copy asked %.2f us after the loss, port 1 released at %.2f us",
           since_loss(loss, owed_at), since_loss(loss, enabled_at));
  check(ask >= 0 && real'(enabled_at - owed_at) * CLOCK_PERIOD / 1000.0 < 4.0 - GO_ON_US,
        "full buffers: port 1 released while a 4 us hold would outlast the limit");

  back_at = loss + int'(30000.0 / CLOCK_PERIOD);
  while (cycle < back_at) idle(1);
  link_up[0] = 1'b1;
  port_blk_ready[0] = 1'b1;
  idle(1500);

  // what port 1 sent after the loss
  for (int i = 0; i < IMAGES; i++) begin
    first_frame[i] = find_image(1, b0[1], bucket[i]);
    last_frame[i]  = -1;
    if (first_frame[i] >= 0)
      last_frame[i] = find_flush_frame(1, first_frame[i], 2'd3, blk_tag[1][first_frame[i]], 1'b1);
  end
  for (int i = b0[1]; i < blk_count[1]; i++)
    if (blk_type[1][i] == MSG_FLUSH && blk_sub[1][i] == 2'd0)
      $display("full buffers: port 1 image of shard %0d, bucket %h, first frame %.2f us", blk_word[1][i][0][1:0],
               blk_word[1][i][0][29:0], since_loss(loss, blk_cycle[1][i]));

  // 1. the port starts a copy. A port that holds nothing has the first frame out in about 40 cycles (notice,
  // registered pick, start, two fetch cycles, 32 words).
  first_new = find_flush_frame(1, b0[1], 2'd0, 16'd0, 1'b0);
  index = -1;
  for (int i = 0; i < IMAGES; i++) if (first_new >= 0 && first_frame[i] == first_new) index = i;
  elapsed = (first_new >= 0) ? real'(blk_cycle[1][first_new] - enabled_at) * CLOCK_PERIOD / 1000.0 : -1.0;
  measured = "nothing sent";
  if (first_new >= 0) measured = $sformatf("%.2f us", elapsed);
  check(index >= 0 && index < OWED && elapsed <= GO_ON_US,
        $sformatf("full buffers: port 1 starts a copy within %.1f us (%s)", GO_ON_US, measured));

  // 2. every copy whole and once on port 1, the k-th complete within 10 us + 3 us x (k - 1)
  all_arrived = 1'b1;
  for (int i = 0; i < OWED; i++) begin
    ok = 1'b0;
    if (first_frame[i] >= 0 && last_frame[i] >= 0) image_ok(1, first_frame[i], bucket[i], version[i], ok);
    check(ok && count_image(1, b0[1], bucket[i]) == 1,
          $sformatf("full buffers: copy of shard %0d bucket %h sent once and whole on port 1", shard[i], bucket[i]));
    if (!ok) all_arrived = 1'b0;
    finish_order[i] = i;
  end
  if (last_frame[finish_order[1]] >= 0 &&
      (last_frame[finish_order[0]] < 0 || last_frame[finish_order[0]] > last_frame[finish_order[1]])) begin
    swap            = finish_order[0];
    finish_order[0] = finish_order[1];
    finish_order[1] = swap;
  end
  for (int k = 0; k < OWED; k++) begin
    index   = finish_order[k];
    bound   = 10.0 + 3.0 * k;
    elapsed = (last_frame[index] >= 0) ? since_loss(loss, blk_cycle[1][last_frame[index]]) : -1.0;
    measured = "missing";
    if (last_frame[index] >= 0) measured = $sformatf("%.2f us", elapsed);
    check(last_frame[index] >= 0 && elapsed <= bound,
          $sformatf("full buffers: copy %0d complete on port 1 within %.1f us (%s)", k + 1, bound, measured));
  end

  // 3. no new image ahead of the copies or among them
  new_before_copies = 0;
  new_between       = 0;
  if (all_arrived) begin
    window_first = (first_frame[0] < first_frame[1]) ? first_frame[0] : first_frame[1];
    window_last  = (last_frame[0] > last_frame[1]) ? last_frame[0] : last_frame[1];
    for (int i = OWED; i < IMAGES; i++) begin
      if (first_frame[i] >= 0 && first_frame[i] < window_first) new_before_copies++;
      if (first_frame[i] > window_first && first_frame[i] < window_last) new_between++;
    end
  end
  check(all_arrived && new_before_copies == 0 && new_between == 0,
        $sformatf("full buffers: no new image ahead of the copies (%0d) or among them (%0d)", new_before_copies,
                  new_between));

  // 4. the head image taken off the stream, asked for again once and sent once after the copies
  ask = find_resend_asked(0, asked_before[0], slot[HEAD]);
  check(count_resend_asked(0, asked_before[0], slot[HEAD]) == 1 && find_queued(0, queue_at_loss[0], slot[HEAD], 1'b1) >= 0,
        "full buffers: shard 0's head image taken off the stream and asked for again once");
  frame = find_image(1, b0[1], bucket[HEAD]);
  ok = 1'b0;
  if (frame >= 0) image_ok(1, frame, bucket[HEAD], version[HEAD], ok);
  after_copies = all_arrived && frame > first_frame[0] && frame > first_frame[1];
  check(ok && after_copies && count_image(0, start[0], bucket[HEAD]) + count_image(1, start[1], bucket[HEAD]) == 1,
        "full buffers: the head image sent once and whole on port 1, after the copies");

  // the cut image is finished on port 0 after its return
  check_cut_image_finished(b0[0], bucket[1], "full buffers: the cut image finished on port 0, four chunks in order");

  // 5. every image sent and acknowledged, and merged once
  for (int i = 0; i < IMAGES; i++)
    check(count_image(0, start[0], bucket[i]) + count_image(1, start[1], bucket[i]) == (i < OWED ? 2 : 1),
          $sformatf("full buffers: image of shard %0d bucket %h sent %0s", shard[i], bucket[i],
                    i < OWED ? "on port 0 and again on port 1" : "once"));
  for (int i = 0; i < IMAGES; i++) begin
    tag[i] = 16'h0000;
    for (int p = 1; p >= 0; p--) begin
      index = find_image(p, start[p], bucket[i]);
      if (index >= 0) tag[i] = blk_tag[p][index];
    end
    send_flush_ack(1, tag[i], bucket[i], session, version[i]);
  end
  idle(600);
  for (int s = 0; s < 4; s++)
    check(merges[s] == merged_before[s] + expected_merges[s],
          $sformatf("full buffers: every image of shard %0d merged once (%0d of %0d)", s, merges[s] - merged_before[s],
                    expected_merges[s]));

  // table empty: nothing is sent again after the time-out
  check_nothing_in_flight("full buffers");
endtask

// COPIES THAT SHARE ONE PAGE BUFFER
// Port 1 takes a block frame at most every 0.75 us, as the link does with a reply frame between frames, so an image
// takes 3.0 us there. Copies loaded into one buffer, each only after the one before has gone out, then come more
// than 3 us apart. The images of a scene are numbered: first those outstanding on port 0 at the
// loss, whose copies are owed to port 1, then the new ones.
localparam int PACED_FRAME  = 70;    // core cycles, 0.75 us
localparam int SCENE_IMAGES = 12;

int          scene_count;
int          scene_owed;
int          scene_cut;              // image cut on port 0, or -1
logic [13:0] scene_slot_base;
logic [29:0] scene_bucket_base;
logic [31:0] scene_version_base;
int          scene_shard   [SCENE_IMAGES];
logic [13:0] scene_slot    [SCENE_IMAGES];
logic [29:0] scene_bucket  [SCENE_IMAGES];
logic [31:0] scene_version [SCENE_IMAGES];
int          scene_start   [2];      // first record of each port in the scene
int          scene_before  [2];      // first record of each port once the images are in the hub
int          scene_after   [2];      // first record of each port after the loss
int          scene_loss;
int          scene_merged  [4];

task automatic scene_begin(input logic [13:0] slot_base, input logic [29:0] bucket_base,
                           input logic [31:0] version_base, input int owed, input int cut);
  scene_count        = 0;
  scene_owed         = owed;
  scene_cut          = cut;
  scene_slot_base    = slot_base;
  scene_bucket_base  = bucket_base;
  scene_version_base = version_base;
  for (int k = 0; k < 2; k++) scene_start[k] = blk_count[k];
  for (int s = 0; s < 4; s++) scene_merged[s] = merges[s];
  // Port 1's host acknowledges only at the end, so the time-out is raised to keep its images from being sent
  // again meanwhile.
  flush_timeout_us = 16'd200;
endtask

task automatic scene_add(input int shard);
  scene_shard[scene_count]   = shard;
  scene_slot[scene_count]    = scene_slot_base + 14'(scene_count);
  scene_bucket[scene_count]  = scene_bucket_base + 30'(16 * scene_count + shard);
  scene_version[scene_count] = scene_version_base + 32'(scene_count);
  scene_count++;
endtask

task automatic scene_queue(input int i);
  queue_flush(scene_shard[i], scene_slot[i], scene_bucket[i], scene_version[i], 1'b0);
endtask

// images 0 to count - 1 sent whole on port 0 alone
task automatic scene_outstanding(input string label, input int count);
  int   ended_before, frame;
  logic ok;
  ended_before = images_taken;
  link_up = 2'b01;
  for (int i = 0; i < count; i++) scene_queue(i);
  for (int t = 0; t < 4000 && images_taken < ended_before + count; t++) idle(1);
  idle(200);
  for (int i = 0; i < count; i++) begin
    frame = find_image(0, scene_start[0], scene_bucket[i]);
    ok = 1'b0;
    if (frame >= 0) image_ok(0, frame, scene_bucket[i], scene_version[i], ok);
    check(ok, $sformatf("%s: flush of shard %0d bucket %h sent whole on port 0 before the loss", label,
                        scene_shard[i], scene_bucket[i]));
  end
endtask

// Port 0 is lost between the first and second frames of the cut image, or before it took any frame, and port 1
// goes on at the link's pace.
task automatic scene_lose_port();
  if (scene_cut >= 0) begin
    port_blk_ready[0] = 1'b1;
    for (int t = 0; t < 400 && find_image(0, scene_before[0], scene_bucket[scene_cut]) < 0; t++) @(negedge clk);
    port_blk_ready[0] = 1'b0;
  end
  link_up[0] = 1'b0;
  frame_period[1]   = PACED_FRAME;
  port_blk_ready[1] = 1'b1;
  scene_loss = cycle;
  for (int k = 0; k < 2; k++) scene_after[k] = blk_count[k];
endtask

function automatic int scene_expected(input int i);
  return (i < scene_owed) ? 2 : 1;
endfunction

function automatic logic scene_all_sent();
  for (int i = 0; i < scene_count; i++)
    if (count_image(0, scene_start[0], scene_bucket[i]) + count_image(1, scene_start[1], scene_bucket[i]) <
        scene_expected(i)) return 1'b0;
  return 1'b1;
endfunction

// Port 0 comes back after the last copy's bound, so its return cannot be what frees the buffers. Then every
// image is sent and acknowledged.
task automatic scene_finish(input string label, input real back_us);
  int          first_frame  [SCENE_IMAGES];
  int          last_frame   [SCENE_IMAGES];
  int          finish_order [SCENE_IMAGES];
  logic [15:0] tag          [SCENE_IMAGES];
  int          expected_merges [4];
  int          back_at, frame, index, swap, sent;
  int          window_first, window_last, new_in_window;
  real         elapsed, bound;
  string       measured;
  logic        ok, all_arrived;

  back_at = scene_loss + int'(back_us * 1000.0 / CLOCK_PERIOD);
  while (cycle < back_at) idle(1);
  link_up[0] = 1'b1;
  port_blk_ready[0] = 1'b1;
  for (int t = 0; t < 8000 && !scene_all_sent(); t++) idle(1);
  idle(1500);
  frame_period[1] = 0;

  // what port 1 sent after the loss
  for (int i = 0; i < scene_count; i++) begin
    first_frame[i] = find_image(1, scene_after[1], scene_bucket[i]);
    last_frame[i]  = -1;
    if (first_frame[i] >= 0)
      last_frame[i] = find_flush_frame(1, first_frame[i], 2'd3, blk_tag[1][first_frame[i]], 1'b1);
  end
  for (int i = scene_after[1]; i < blk_count[1]; i++) begin
    if (blk_type[1][i] == MSG_FLUSH && blk_sub[1][i] == 2'd0) begin
      index = -1;
      for (int k = 0; k < scene_count; k++) if (first_frame[k] == i) index = k;
      frame = (index >= 0) ? last_frame[index] : -1;
      $display("%s: port 1 %s of shard %0d, bucket %h, first frame %.2f us, last frame %.2f us", label,
               (index >= 0 && index < scene_owed) ? "copy " : "image", blk_word[1][i][0][1:0],
               blk_word[1][i][0][29:0], since_loss(scene_loss, blk_cycle[1][i]),
               (frame >= 0) ? since_loss(scene_loss, blk_cycle[1][frame]) : -1.0);
    end
  end

  // 1. every copy reaches port 1 once and whole, the k-th complete within 10 us + 3 us x (k - 1)
  all_arrived = 1'b1;
  for (int i = 0; i < scene_owed; i++) begin
    ok = 1'b0;
    if (first_frame[i] >= 0 && last_frame[i] >= 0) image_ok(1, first_frame[i], scene_bucket[i], scene_version[i], ok);
    check(ok && count_image(1, scene_after[1], scene_bucket[i]) == 1,
          $sformatf("%s: copy of shard %0d bucket %h sent once and whole on port 1", label, scene_shard[i],
                    scene_bucket[i]));
    if (!ok) all_arrived = 1'b0;
    finish_order[i] = i;
  end
  // missing copies sort last
  for (int i = 0; i < scene_owed; i++)
    for (int j = 0; j < scene_owed - 1 - i; j++)
      if (last_frame[finish_order[j + 1]] >= 0 &&
          (last_frame[finish_order[j]] < 0 || last_frame[finish_order[j]] > last_frame[finish_order[j + 1]])) begin
        swap                = finish_order[j];
        finish_order[j]     = finish_order[j + 1];
        finish_order[j + 1] = swap;
      end
  for (int k = 0; k < scene_owed; k++) begin
    index    = finish_order[k];
    bound    = 10.0 + 3.0 * k;
    measured = "missing";
    elapsed  = -1.0;
    if (last_frame[index] >= 0) begin
      elapsed  = since_loss(scene_loss, blk_cycle[1][last_frame[index]]);
      measured = $sformatf("%.2f us", elapsed);
      $display("%s: copy %0d (shard %0d, bucket %h) first frame %.2f us, complete %.2f us, bound %.1f us", label,
               k + 1, scene_shard[index], scene_bucket[index],
               since_loss(scene_loss, blk_cycle[1][first_frame[index]]), elapsed, bound);
    end
    check(last_frame[index] >= 0 && elapsed <= bound,
          $sformatf("%s: copy %0d complete on port 1 within %.1f us (%s)", label, k + 1, bound, measured));
  end

  // 2. no new image starts on port 1 from the first copy's first frame to the last copy's last frame
  new_in_window = 0;
  if (all_arrived) begin
    window_first = first_frame[0];
    window_last  = last_frame[0];
    for (int i = 1; i < scene_owed; i++) begin
      if (first_frame[i] < window_first) window_first = first_frame[i];
      if (last_frame[i] > window_last)   window_last  = last_frame[i];
    end
    for (int i = scene_owed; i < scene_count; i++)
      if (first_frame[i] > window_first && first_frame[i] < window_last) begin
        new_in_window++;
        $display("%s: new image of shard %0d starts at %.2f us, between the copies", label, scene_shard[i],
                 since_loss(scene_loss, blk_cycle[1][first_frame[i]]));
      end
  end
  check(all_arrived && new_in_window == 0, {label, ": no new image starts on port 1 among the copies"});

  // 3. the cut image is finished on port 0 after its return
  if (scene_cut >= 0)
    check_cut_image_finished(scene_before[0], scene_bucket[scene_cut],
                             {label, ": the cut image finished on port 0, four chunks in order"});

  // 4. every outstanding image sent on port 0 and again on port 1, every new image exactly once
  for (int i = 0; i < scene_count; i++) begin
    sent = count_image(0, scene_start[0], scene_bucket[i]) + count_image(1, scene_start[1], scene_bucket[i]);
    check(sent == scene_expected(i),
          $sformatf("%s: image of shard %0d bucket %h sent %0s (%0d)", label, scene_shard[i], scene_bucket[i],
                    i < scene_owed ? "on port 0 and again on port 1" : "once", sent));
  end

  // 5. every image acknowledged and merged once
  for (int s = 0; s < 4; s++) expected_merges[s] = 0;
  for (int i = 0; i < scene_count; i++) begin
    expected_merges[scene_shard[i]]++;
    tag[i] = 16'h0000;
    for (int p = 1; p >= 0; p--) begin
      index = find_image(p, scene_start[p], scene_bucket[i]);
      if (index >= 0) tag[i] = blk_tag[p][index];
    end
    send_flush_ack(1, tag[i], scene_bucket[i], session, scene_version[i]);
  end
  idle(600);
  for (int s = 0; s < 4; s++)
    check(merges[s] == scene_merged[s] + expected_merges[s],
          $sformatf("%s: every image of shard %0d merged once (%0d of %0d)", label, s, merges[s] - scene_merged[s],
                    expected_merges[s]));

  check_nothing_in_flight(label);
endtask

// Port 0 is lost in the second frame of an image of shard 1, with four flushes of shard 3 outstanding there. The
// cut image keeps its buffer, and port 1 is sending one new image and holds another. Once that image is out,
// shard 1 shows a new image ahead of its copy while two buffers are free, and shard 3 one ahead of its four
// copies, as after snapshots the shards had begun. Shard 1 has its copy ready 6 us after the loss. A hub that
// keeps two buffers for the copies sends them back to back from about 9.6 us on.
task automatic test_copies_one_buffer();
  // images 0 to 3 are outstanding on port 0, 4 is cut there, 5 is started on port 1 and 6 waits, 7 and 8 are
  // the new head images of shards 1 and 3
  localparam int CUT    = 4;
  localparam int HEAD_1 = 7;
  localparam int HEAD_3 = 8;
  int head_1_at, head_3_at, copy_1_at, started_end;

  scene_begin(14'h300, 30'h0006B00, 32'd200, 5, CUT);
  for (int i = 0; i < 4; i++) scene_add(3);
  scene_add(1);
  scene_add(0);
  scene_add(2);
  scene_add(1);
  scene_add(3);
  scene_outstanding("one buffer", 4);

  // port 0 starts the image to be cut, port 1 the next one, and one more waits
  for (int k = 0; k < 2; k++) scene_before[k] = blk_count[k];
  port_blk_ready = 2'b00;
  scene_queue(CUT);
  idle(300);
  link_up = 2'b11;
  scene_queue(5);
  idle(300);
  scene_queue(6);
  idle(300);
  check(fq_head[0] == fq_tail[0] && fq_head[1] == fq_tail[1] && fq_head[2] == fq_tail[2] &&
        blk_count[0] == scene_before[0] && blk_count[1] == scene_before[1],
        "one buffer: three new images in the hub, none sent");

  // shards 1 and 3 take their re-send requests only once their head images are out
  resend_hold[1] = 1'b1;
  resend_hold[3] = 1'b1;
  scene_lose_port();
  head_1_at = scene_loss + int'(3800.0 / CLOCK_PERIOD);
  head_3_at = scene_loss + int'(4300.0 / CLOCK_PERIOD);
  copy_1_at = scene_loss + int'(6000.0 / CLOCK_PERIOD);
  while (cycle < head_1_at) idle(1);
  started_end = find_flush_frame(1, scene_after[1], 2'd3, 16'd0, 1'b0);
  check(started_end >= 0 && blk_cycle[1][started_end] + PACED_FRAME < cycle,
        "one buffer: port 1's started image out 0.75 us before shard 1's head image");
  check(shard_resend_valid[1] && shard_resend_slot[14 +: 14] == scene_slot[CUT] && shard_resend_valid[3],
        "one buffer: shards 1 and 3 asked for copies before they stream them");
  scene_queue(HEAD_1);
  while (cycle < head_3_at) idle(1);
  scene_queue(HEAD_3);
  resend_hold[3] = 1'b0;
  while (cycle < copy_1_at) idle(1);
  resend_hold[1] = 1'b0;
  scene_finish("one buffer", 30.0);
endtask

// The same with no new head images. Port 0 is lost in the second frame of an image of shard 0, with four more
// flushes outstanding there, and port 1 is sending one new image and holds two. Shards 0, 2 and 3 take their
// re-send requests 6.6 us after the loss.
task automatic test_copies_held_images();
  // images 0 to 3 are outstanding on port 0, 4 is cut there, 5 is started on port 1 and 6 and 7 wait
  localparam int CUT = 4;
  int copies_at;

  scene_begin(14'h320, 30'h0006D00, 32'd220, 5, CUT);
  scene_add(2);
  scene_add(3);
  scene_add(2);
  scene_add(3);
  scene_add(0);
  scene_add(1);
  scene_add(1);
  scene_add(2);
  scene_outstanding("held images", 4);

  for (int k = 0; k < 2; k++) scene_before[k] = blk_count[k];
  port_blk_ready = 2'b00;
  scene_queue(CUT);
  idle(300);
  link_up = 2'b11;
  for (int i = 5; i < 8; i++) begin
    scene_queue(i);
    idle(300);
  end
  check(fq_head[0] == fq_tail[0] && fq_head[1] == fq_tail[1] && fq_head[2] == fq_tail[2] &&
        blk_count[0] == scene_before[0] && blk_count[1] == scene_before[1],
        "held images: every buffer taken, none sent");

  resend_hold = 4'b1101;
  scene_lose_port();
  copies_at = scene_loss + int'(6600.0 / CLOCK_PERIOD);
  while (cycle < copies_at) idle(1);
  check(shard_resend_valid == 4'b1101, "held images: shards 0, 2 and 3 asked for copies before they stream them");
  resend_hold = '0;
  scene_finish("held images", 30.0);
endtask

// Three new images held and no buffer kept. Port 0 has five flushes outstanding and a new image started with no
// frame taken when it is lost, so that image waits for port 1 with two others while port 1 sends a fourth.
task automatic test_copies_three_held();
  // images 0 to 4 are outstanding on port 0, 5 to 8 are new
  int copies_at;

  scene_begin(14'h340, 30'h0006F00, 32'd240, 5, -1);
  scene_add(0);
  scene_add(2);
  scene_add(3);
  scene_add(2);
  scene_add(3);
  scene_add(1);
  scene_add(2);
  scene_add(1);
  scene_add(0);
  scene_outstanding("three held", 5);

  for (int k = 0; k < 2; k++) scene_before[k] = blk_count[k];
  port_blk_ready = 2'b00;
  link_up = 2'b11;
  for (int i = 5; i < 9; i++) begin
    scene_queue(i);
    idle(300);
  end
  check(fq_head[0] == fq_tail[0] && fq_head[1] == fq_tail[1] && fq_head[2] == fq_tail[2] &&
        blk_count[0] == scene_before[0] && blk_count[1] == scene_before[1],
        "three held: every buffer taken, none sent");

  resend_hold = 4'b1101;
  scene_lose_port();
  copies_at = scene_loss + int'(6600.0 / CLOCK_PERIOD);
  while (cycle < copies_at) idle(1);
  check(shard_resend_valid == 4'b1101, "three held: shards 0, 2 and 3 asked for copies before they stream them");
  resend_hold = '0;
  scene_finish("three held", 30.0);
endtask

// WHILE A COPY IS OWED THE STREAM TAKES NO NEW IMAGE OF ANOTHER SHARD
// Port 0 is lost with one flush of shard 0 outstanding. Once the copy is asked for, shard 2 shows a new image at
// its stream head, and shard 0 streams the copy half a stream later, well inside the port's 6.66 us hold. The
// slice before the hub takes the first two beats of any image, so an image counts as taken by the hub once the
// shard's third beat is taken.
function automatic logic flush_taken(input int s, input int index);
  return fq_head[s] > index || (fq_head[s] == index && fs_index[s] > 2);
endfunction

task automatic test_copy_stream_first();
  // From the copy at the shard port, a cycle each: the slice takes its first beat, the acceptance is registered
  // (with the plan), the lock, the stream start, the slice ready again and the third beat, 6 cycles in all.
  localparam int HEAD_WAIT  = 64;    // core cycles, half of a 128-word stream
  localparam int TAKE_LIMIT = 8;     // two cycles spare
  logic [13:0] copy_slot    = 14'h360;
  logic [29:0] copy_bucket  = 30'h0007100;
  logic [31:0] copy_version = 32'd260;
  logic [13:0] new_slot     = 14'h362;
  logic [29:0] new_bucket   = 30'h0007122;
  logic [31:0] new_version  = 32'd262;
  int          start [2];
  int          after [2];
  int          merged_before [4];
  int          images_before, asked, loss;
  int          copy_index, new_index, copy_at, new_head_at, copy_head_at, copy_taken_at, new_taken_at;
  int          frame, copy_frame, new_frame, new_port;
  logic [15:0] copy_tag, new_tag;
  logic        ok, held;

  for (int s = 0; s < 4; s++) merged_before[s] = merges[s];
  for (int k = 0; k < 2; k++) start[k] = blk_count[k];
  flush_timeout_us = 16'd200;
  port_blk_ready   = 2'b11;

  // one flush of shard 0 outstanding on port 0
  images_before = images_taken;
  link_up = 2'b01;
  queue_flush(0, copy_slot, copy_bucket, copy_version, 1'b0);
  for (int t = 0; t < 2000 && images_taken < images_before + 1; t++) idle(1);
  idle(200);
  frame = find_image(0, start[0], copy_bucket);
  ok = 1'b0;
  if (frame >= 0) image_ok(0, frame, copy_bucket, copy_version, ok);
  check(ok, "copy stream first: flush of shard 0 sent whole on port 0 before the loss");
  link_up = 2'b11;
  idle(100);

  // port 0 lost, the copy asked of shard 0 and held back there
  auto_resend[0] = 1'b0;
  asked = resend_seen[0];
  link_up[0] = 1'b0;
  loss = cycle;
  for (int k = 0; k < 2; k++) after[k] = blk_count[k];
  for (int t = 0; t < 3000 && resend_seen[0] == asked; t++) idle(1);
  check(resend_seen[0] == asked + 1 && resend_last[0] == copy_slot, "copy stream first: copy asked of shard 0");

  // shard 2's new image at its stream head, then shard 0's copy
  new_index = fq_tail[2];
  queue_flush(2, new_slot, new_bucket, new_version, 1'b0);
  copy_index    = -1;
  copy_at       = -1;
  new_head_at   = -1;
  copy_head_at  = -1;
  copy_taken_at = -1;
  new_taken_at  = -1;
  held          = 1'b0;
  for (int t = 0; t < 3000 && (copy_taken_at < 0 || new_taken_at < 0); t++) begin
    idle(1);
    if (new_head_at < 0 && fq_head[2] == new_index && shard_flush_valid[2] && shard_flush_first[2]) begin
      new_head_at = cycle;
      copy_at     = cycle + HEAD_WAIT;
    end
    if (new_taken_at < 0 && flush_taken(2, new_index)) new_taken_at = cycle;
    if (copy_index >= 0) begin
      if (copy_head_at < 0 && fq_head[0] == copy_index && shard_flush_valid[0] && shard_flush_first[0])
        copy_head_at = cycle;
      if (copy_taken_at < 0 && flush_taken(0, copy_index)) copy_taken_at = cycle;
    end else if (copy_at >= 0 && cycle >= copy_at) begin
      held       = new_taken_at < 0;
      copy_index = fq_tail[0];
      queue_flush(0, copy_slot, copy_bucket, copy_version, 1'b1);
      auto_resend[0] = 1'b1;
    end
  end
  $display("copy stream first: copy asked %.2f us after the loss, shard 2 at its head %.2f us, copy at its head %.2f us",
           since_loss(loss, resend_cycle[0][asked % RESEND_LOG]), since_loss(loss, new_head_at),
           since_loss(loss, copy_head_at));
  $display("copy stream first: copy taken %0d cycles after reaching its head, shard 2's image %0d cycles after the copy",
           copy_taken_at - copy_head_at, new_taken_at - copy_taken_at);
  check(new_head_at >= 0 && copy_index >= 0 && held,
        $sformatf("copy stream first: shard 2's new image held at its stream head for %0d cycles while the copy is owed",
                  HEAD_WAIT));
  check(copy_head_at >= 0 && copy_taken_at >= 0 && copy_taken_at - copy_head_at <= TAKE_LIMIT,
        $sformatf("copy stream first: copy taken within %0d cycles of reaching its stream head (%0d)", TAKE_LIMIT,
                  (copy_taken_at >= 0 && copy_head_at >= 0) ? copy_taken_at - copy_head_at : -1));
  check(copy_taken_at >= 0 && new_taken_at > copy_taken_at,
        "copy stream first: shard 2's new image taken from its stream head only after the copy");

  // the copy first on port 1, then the new image
  for (int t = 0; t < 3000 && (find_image(1, after[1], copy_bucket) < 0 ||
                               count_image(0, after[0], new_bucket) + count_image(1, after[1], new_bucket) == 0); t++)
    idle(1);
  idle(600);
  copy_frame = find_image(1, after[1], copy_bucket);
  ok = 1'b0;
  if (copy_frame >= 0) image_ok(1, copy_frame, copy_bucket, copy_version, ok);
  check(ok && copy_frame == find_flush_frame(1, after[1], 2'd0, 16'd0, 1'b0) &&
        count_image(1, after[1], copy_bucket) == 1,
        "copy stream first: the copy is the first image on port 1, sent once and whole");
  new_port  = (find_image(0, after[0], new_bucket) >= 0) ? 0 : 1;
  new_frame = find_image(new_port, after[new_port], new_bucket);
  ok = 1'b0;
  if (new_frame >= 0) image_ok(new_port, new_frame, new_bucket, new_version, ok);
  check(ok && count_image(0, start[0], new_bucket) + count_image(1, start[1], new_bucket) == 1,
        "copy stream first: shard 2's new image sent once and whole");

  // both acknowledged and merged once
  link_up[0] = 1'b1;
  copy_tag = (copy_frame >= 0) ? blk_tag[1][copy_frame] : 16'h0000;
  new_tag  = (new_frame >= 0) ? blk_tag[new_port][new_frame] : 16'h0000;
  send_flush_ack(1, copy_tag, copy_bucket, session, copy_version);
  send_flush_ack(new_port, new_tag, new_bucket, session, new_version);
  idle(600);
  check(merges[0] == merged_before[0] + 1 && merges[2] == merged_before[2] + 1,
        "copy stream first: the flush and the new image merged once each");
  check_nothing_in_flight("copy stream first");
endtask

// LANDED NEVER WAITS, DONE AFTER THE DURABLE EPOCH
task automatic test_dereference();
  int index;
  int parked;
  int done;
  int first_request;
  int credit_before;
  logic [7:0] handle;
  logic [255:0] fp = make_fp(2'd2, 32'h600, 8'h00);
  int base = rsp_count[0];

  shard_epoch[2] = 8'd9;
  durable[2]     = 8'd8;
  first_request  = req_count[2];
  credit_before  = credits[0][POOL_DEREFERENCE];
  send_deref(0, 16'h6000, fp);
  wait_rsp(0, base, MSG_PARKED, 16'h6000, 600, parked);
  check(parked >= 0, "DEREFERENCE answered PARKED");
  if (parked < 0) return;
  handle = rsp_word[0][parked][0][7:0];
  idle(600);
  check(req_count[2] == first_request, "no decrement before LANDED");

  // shard stalled and reply path blocked: LANDED and FLUSH_ACK are still taken at once
  shard_stall[2] = 1'b1;
  port_rsp_ready[0] = 1'b0;
  rx_wait_max[0] = 0;
  send_landed(0, 16'h6000, handle);
  send_flush_ack(0, 16'hEEEE, 30'h2, session, 32'd1);
  send_landed(0, 16'h6001, 8'hFF);
  check(rx_wait_max[0] == 0, "LANDED and FLUSH_ACK never wait");
  idle(300);
  check(req_count[2] == first_request, "decrement waits for the shard");
  shard_stall[2] = 1'b0;
  port_rsp_ready[0] = 1'b1;
  idle(800);
  check(req_count[2] == first_request + 1 && req_kind[2][first_request] == SREQ_DECREMENT &&
        req_qidx[2][first_request] == {1'b0, handle} && req_handle[2][first_request] == CLASS_DECREMENT &&
        req_token[2][first_request] == 16'h6000 && req_fp[2][first_request] == fp,
        "decrement issued with its row, token and fingerprint");
  check(events[1] >= 1, "LANDED for a row not parked counted and dropped");
  check(find_rsp(0, base, MSG_DONE, 16'h6000) < 0, "no DONE before the durable epoch");
  port_rsp_ready[0] = 1'b0;
  durable[2] = 8'd9;
  idle(800);
  check(credits[0][POOL_DEREFERENCE] == credit_before, "row kept while its DONE waits in the reply queue");
  port_rsp_ready[0] = 1'b1;
  wait_rsp(0, base, MSG_DONE, 16'h6000, 800, done);
  check(done > parked, "DONE once the -1 is durable");
  if (done >= 0)
    check(rsp_len[0][done] == 6'd2 && rsp_word[0][done][0] == 32'd1000 + 32'(first_request),
          "DONE carries the count");
  idle(20);
  check(credits[0][POOL_DEREFERENCE] == credit_before + 1, "dereference credit back once DONE has left");

  // decrement answered with an error
  base = rsp_count[0];
  send_deref(0, 16'h6100, make_fp(2'd2, 32'h610, 8'h02));
  wait_rsp(0, base, MSG_PARKED, 16'h6100, 600, parked);
  if (parked >= 0) send_landed(0, 16'h6100, rsp_word[0][parked][0][7:0]);
  wait_rsp(0, base, MSG_ERROR, 16'h6100, 1200, index);
  check(index >= 0 && rsp_word[0][index][0] == {24'd0, ERR_UNDERFLOW}, "decrement ERROR sent with its code");
  idle(20);
  check(credits[0][POOL_DEREFERENCE] == credit_before + 2, "dereference credit back after ERROR");
endtask

// THE -1 TAKES ITS LANDED'S PLACE AND TOKEN
task automatic test_landed_order();
  int parked;
  int index;
  int first_request;
  logic [7:0] handle;
  int base = rsp_count[1];
  shard_epoch[1] = 8'd40;
  durable[1]     = 8'd40;
  send_deref(1, 16'h6300, make_fp(2'd1, 32'h630, 8'h00));
  wait_rsp(1, base, MSG_PARKED, 16'h6300, 600, parked);
  check(parked >= 0, "DEREFERENCE parked");
  if (parked < 0) return;
  handle = rsp_word[1][parked][0][7:0];

  // requests of the host to the same shard before and after the LANDED, which has a token of its own
  first_request = req_count[1];
  shard_stall[1] = 1'b1;
  send_lookup(1, 16'h6301, make_fp(2'd1, 32'h631, 8'h00));
  send_lookup(1, 16'h6302, make_fp(2'd1, 32'h632, 8'h00));
  send_landed(1, 16'h6303, handle);
  send_lookup(1, 16'h6304, make_fp(2'd1, 32'h634, 8'h00));
  send_reference(1, 16'h6305, make_fp(2'd1, 32'h635, 8'h00), 64'h635);
  idle(200);
  shard_stall[1] = 1'b0;
  wait_rsp(1, base, MSG_DONE, 16'h6300, 3000, index);
  check(req_count[1] == first_request + 5, "four requests and the -1 reach the shard");
  check(req_token[1][first_request] == 16'h6301 && req_token[1][first_request + 1] == 16'h6302 &&
        req_kind[1][first_request + 2] == SREQ_DECREMENT && req_token[1][first_request + 3] == 16'h6304 &&
        req_token[1][first_request + 4] == 16'h6305,
        "the -1 reaches the shard after the requests sent before its LANDED and before those sent after");
  check(req_kind[1][first_request + 2] == SREQ_DECREMENT && req_token[1][first_request + 2] == 16'h6303 &&
        req_qidx[1][first_request + 2] == {1'b0, handle} && req_handle[1][first_request + 2] == CLASS_DECREMENT,
        "the -1 carries the LANDED's token and its row");
  check(index >= 0, "DONE carries the DEREFERENCE token");
endtask

// A HOST WITH 256 PARKED DEREFERENCES KEEPS WORKING
task automatic test_parked_full();
  int index;
  int base = rsp_count[1];
  int parked = 0;
  int distinct = 1;
  int hits = 0;
  int done = 0;
  logic [255:0] seen;
  logic [7:0] handle [256];
  seen = '0;
  shard_epoch[3] = 8'd12;
  durable[3]     = 8'd12;
  for (int i = 0; i < 256; i++) send_deref(1, 16'h7000 + 16'(i), make_fp(2'd3, 32'h7000 + 32'(i), 8'h00));
  idle(2000);
  for (int i = 0; i < 256; i++) begin
    index = find_rsp(1, base, MSG_PARKED, 16'h7000 + 16'(i));
    if (index >= 0) begin
      parked++;
      handle[i] = rsp_word[1][index][0][7:0];
      if (seen[handle[i]]) distinct = 0;
      seen[handle[i]] = 1'b1;
    end
  end
  check(parked == 256 && distinct == 1, "256 DEREFERENCEs parked with distinct handles");
  begin
    int lowest = 1;
    for (int i = 0; i < 256; i++) if (handle[i] != 8'(i)) lowest = 0;
    check(lowest == 1, "each DEREFERENCE takes the lowest free row");
  end
  send_deref(1, 16'h7100, make_fp(2'd3, 32'h7100, 8'h00));
  idle(100);
  check(find_rsp(1, base, MSG_PARKED, 16'h7100) < 0 && events[7] >= 1, "257th DEREFERENCE dropped as over-credit");

  for (int i = 0; i < 16; i++) send_lookup(1, 16'h7200 + 16'(i), make_fp(2'(i), 32'h7200 + 32'(i), 8'h00));
  send_reference(1, 16'h7300, make_fp(2'd3, 32'h7300, 8'h00), 64'h73);
  idle(300);
  for (int i = 0; i < 16; i++) if (find_rsp(1, base, MSG_HIT, 16'h7200 + 16'(i)) >= 0) hits++;
  check(hits == 16, "LOOKUPs answered with the parked table full");
  check(find_rsp(1, base, MSG_RELEASE, 16'h7300) >= 0, "REFERENCE released with the parked table full");

  for (int i = 0; i < 256; i++) send_landed(1, 16'h7000 + 16'(i), handle[i]);
  idle(6000);
  for (int i = 0; i < 256; i++) if (find_rsp(1, base, MSG_DONE, 16'h7000 + 16'(i)) >= 0) done++;
  check(done == 256, "every parked dereference DONE");
endtask

// PARKED HANDLES AND REPLY ORDER AFTER OUT-OF-ORDER FREES
// Each round frees a random part of the host's parked rows in random order, then sends a burst of
// DEREFERENCEs back to back. Every PARKED must carry the lowest row that was free when its DEREFERENCE
// arrived, and the PARKED replies must leave in arrival order.
localparam int PO_ROUNDS = 12;
localparam int PO_BURST  = 256;

logic        po_held [2][256];
logic [15:0] po_row_tag [2][256];
logic [15:0] po_tag [PO_BURST];
logic [255:0] po_fp [PO_BURST];
int          po_arrival [PO_BURST];
int          po_next_tag;
logic [31:0] po_random;
logic [7:0]  po_rows [256];

function automatic int po_draw(input int range);
  po_random = po_random ^ (po_random << 13);
  po_random = po_random ^ (po_random >> 17);
  po_random = po_random ^ (po_random << 5);
  return int'(po_random % 32'(range));
endfunction

// the DEREFERENCEs follow each other with no idle cycle between them
task automatic po_send_burst(input int p, input int n);
  for (int k = 0; k < n; k++) begin
    set_fp(p, po_fp[k]);
    for (int i = 0; i < 8; i++) begin
      @(negedge clk);
      port_rx_valid[p]         = 1'b1;
      port_rx_type[8*p +: 8]   = MSG_DEREFERENCE;
      port_rx_tag[16*p +: 16]  = po_tag[k];
      port_rx_sub[2*p +: 2]    = 2'd0;
      port_rx_len[6*p +: 6]    = 6'd8;
      port_rx_data[32*p +: 32] = tx_words[p][i];
      port_rx_last[p]          = i == 7;
      #1;
      while (port_rx_ready[p] !== 1'b1) begin
        @(negedge clk);
        #1;
      end
      if (i == 0) po_arrival[k] = cycle;
    end
  end
  @(negedge clk);
  port_rx_valid[p] = 1'b0;
  port_rx_last[p]  = 1'b0;
endtask

// LANDED for every held row picked, in the order given, then wait until each has its DONE or ERROR
task automatic po_free(input int p, input int n, input string label);
  int base = rsp_count[p];
  int answered;
  for (int k = 0; k < n; k++) send_landed(p, po_row_tag[p][po_rows[k]], po_rows[k]);
  answered = 0;
  for (int t = 0; t < 40 && answered < n; t++) begin
    idle(500);
    answered = 0;
    for (int k = 0; k < n; k++)
      if (find_rsp(p, base, MSG_DONE, po_row_tag[p][po_rows[k]]) >= 0 ||
          find_rsp(p, base, MSG_ERROR, po_row_tag[p][po_rows[k]]) >= 0) answered++;
  end
  check(answered == n, $sformatf("%s: %0d of %0d landed rows of host %0d answered DONE or ERROR",
                                 label, answered, n, p));
  for (int k = 0; k < n; k++) po_held[p][po_rows[k]] = 1'b0;
endtask

task automatic test_parked_order();
  int held;
  int n;
  int pick;
  int base;
  int replied [PO_BURST];
  int handle [PO_BURST];
  int expected [PO_BURST];
  int missing;
  int wrong;
  int inversions;
  int first_wrong;
  int first_late;
  int overtaken;
  int latest;
  int freed_percent;
  string label;
  logic taken [256];
  logic [7:0] swap;

  // rows still held from earlier tests, from the replies seen so far
  for (int p = 0; p < 2; p++) begin
    for (int h = 0; h < 256; h++) po_held[p][h] = 1'b0;
    for (int i = 0; i < rsp_count[p]; i++) begin
      if (rsp_type[p][i] == MSG_PARKED) begin
        po_held[p][rsp_word[p][i][0][7:0]]    = 1'b1;
        po_row_tag[p][rsp_word[p][i][0][7:0]] = rsp_tag[p][i];
      end else if (rsp_type[p][i] == MSG_DONE || rsp_type[p][i] == MSG_ERROR) begin
        for (int h = 0; h < 256; h++)
          if (po_held[p][h] && po_row_tag[p][h] == rsp_tag[p][i]) po_held[p][h] = 1'b0;
      end
    end
  end
  for (int s = 0; s < 4; s++) durable[s] = shard_epoch[s];
  po_next_tag = 0;

  for (int round = 0; round < PO_ROUNDS; round++) begin
    int p = round % 2;
    po_random = 32'h2545F491 + 32'(round) * 32'h9E3779B9;
    label = $sformatf("parked order round %0d", round);

    // Free a random part of the held rows, in random order. Sparse frees leave long runs of held rows
    // between the free ones, which is where a reply order that follows the rows shows.
    freed_percent = (round < 2) ? 0 : (round % 4 == 0) ? 6 : (round % 4 == 1) ? 12 : (round % 4 == 2) ? 25 : 50;
    n = 0;
    for (int h = 0; h < 256; h++) begin
      if (po_held[p][h] && po_draw(100) < freed_percent) begin
        po_rows[n] = 8'(h);
        n++;
      end
    end
    for (int k = n - 1; k > 0; k--) begin
      pick = po_draw(k + 1);
      swap = po_rows[k];
      po_rows[k] = po_rows[pick];
      po_rows[pick] = swap;
    end
    if (n > 0) po_free(p, n, label);
    // The rows are free well before the burst, so the late pick of a just-freed row plays no part here. The
    // random wait moves the burst against the engine's walk of the rows.
    idle(100 + po_draw(256));

    // burst, and the reference handle of each DEREFERENCE from the rows free at its arrival
    held = 0;
    for (int h = 0; h < 256; h++) begin
      taken[h] = po_held[p][h];
      if (po_held[p][h]) held++;
    end
    // mostly every free row, so the next round frees rows of a full table
    n = 256 - held;
    if (round >= 2 && n > 16 && po_draw(3) == 0) n = 16 + po_draw(n - 16);
    for (int k = 0; k < n; k++) begin
      po_tag[k] = 16'hC000 + 16'(po_next_tag);
      po_next_tag++;
      po_fp[k]  = make_fp(2'(po_draw(4)), 32'hC000_0000 + 32'(po_tag[k]), (po_draw(6) == 0) ? 8'h02 : 8'h00);
      expected[k] = -1;
      for (int h = 255; h >= 0; h--) if (!taken[h]) expected[k] = h;
      if (expected[k] >= 0) taken[expected[k]] = 1'b1;
    end
    $display("%s: host %0d, %0d rows held, burst of %0d", label, p, held, n);
    base = rsp_count[p];
    po_send_burst(p, n);
    missing = n;
    for (int t = 0; t < 40 && missing > 0; t++) begin
      idle(200);
      missing = 0;
      for (int k = 0; k < n; k++) if (find_rsp(p, base, MSG_PARKED, po_tag[k]) < 0) missing++;
    end

    // handles and order
    wrong = 0;
    inversions = 0;
    first_wrong = -1;
    first_late = -1;
    overtaken = -1;
    latest = -1;
    for (int k = 0; k < n; k++) begin
      replied[k] = find_rsp(p, base, MSG_PARKED, po_tag[k]);
      handle[k]  = (replied[k] >= 0) ? int'(rsp_word[p][replied[k]][0]) : -1;
      if (replied[k] >= 0 && handle[k] != expected[k]) begin
        wrong++;
        if (first_wrong < 0) first_wrong = k;
      end
      // a reply that leaves before the reply of an earlier DEREFERENCE
      if (replied[k] >= 0 && latest >= 0 && replied[k] < replied[latest]) begin
        inversions++;
        if (first_late < 0) begin
          first_late = k;
          overtaken  = latest;
        end
      end
      if (replied[k] >= 0 && (latest < 0 || replied[k] > replied[latest])) latest = k;
    end
    check(missing == 0, $sformatf("%s: %0d of %0d DEREFERENCEs of host %0d answered PARKED", label, n - missing, n, p));
    if (first_wrong < 0)
      check(wrong == 0, $sformatf("%s: every handle is the lowest row free at arrival", label));
    else
      check(wrong == 0, $sformatf("%s: %0d of %0d handles not the lowest row free at arrival, first tag %04x at cycle %0d got %0d, expected %0d",
                            label, wrong, n, po_tag[first_wrong], po_arrival[first_wrong], handle[first_wrong],
                            expected[first_wrong]));
    if (first_late < 0)
      check(inversions == 0, $sformatf("%s: PARKED replies in arrival order", label));
    else
      check(inversions == 0, $sformatf("%s: %0d of %0d PARKED replies overtake an earlier DEREFERENCE's, first tag %04x (row %0d, in at cycle %0d) out at cycle %0d before tag %04x (row %0d, in at cycle %0d) out at cycle %0d",
                            label, inversions, n, po_tag[first_late], handle[first_late], po_arrival[first_late],
                            rsp_cycle[p][replied[first_late]], po_tag[overtaken], handle[overtaken],
                            po_arrival[overtaken], rsp_cycle[p][replied[overtaken]]));

    // the reference follows the handles actually given, so one wrong handle is reported only once
    for (int k = 0; k < n; k++) begin
      if (handle[k] >= 0 && handle[k] < 256) begin
        po_held[p][handle[k]]    = 1'b1;
        po_row_tag[p][handle[k]] = po_tag[k];
      end
    end
    if (missing != 0) break;
  end

  // leave both tables empty for the tests that follow
  for (int p = 0; p < 2; p++) begin
    n = 0;
    for (int h = 0; h < 256; h++) begin
      if (po_held[p][h]) begin
        po_rows[n] = 8'(h);
        n++;
      end
    end
    if (n > 0) po_free(p, n, "parked order, last free");
  end
endtask

// REGISTER PACKETS
task automatic test_registers();
  int index;
  int base0 = rsp_count[0];
  int base1 = rsp_count[1];
  tx_words[1][0] = 32'h0012;
  send(1, MSG_REG_READ, 16'h0055, 2'd0, 1);
  tx_words[0][0] = 32'h0020;
  tx_words[0][1] = 32'hCAFE_F00D;
  send(0, MSG_REG_WRITE, 16'h0056, 2'd0, 2);
  wait_rsp(1, base1, MSG_REG_DATA, 16'h0055, 200, index);
  check(index >= 0 && rsp_word[1][index][0] == 32'h0012_BEEF, "REG_READ answered on its port with its tag");
  wait_rsp(0, base0, MSG_REG_DATA, 16'h0056, 200, index);
  check(index >= 0 && rsp_word[0][index][0] == 32'hCAFE_F00D, "REG_WRITE answered on its port");
  check(find_rsp(0, base0, MSG_REG_DATA, 16'h0055) < 0, "REG_DATA not on the other port");
endtask

// LOST CHANGES
task automatic test_lost();
  int index;
  int base0 = rsp_count[0];
  int base1 = rsp_count[1];
  logic [255:0] fp = make_fp(2'd0, 32'h0A05, 8'h00);
  shard_epoch[0] = 8'd20;
  durable[0]     = 8'd19;
  send_reference(0, 16'hA000, fp, 64'hA0);
  send_reference(1, 16'hA001, fp, 64'hA0);
  send_reference(0, 16'hA002, make_fp(2'd0, 32'h0A06, 8'h00), 64'hA2);
  send_deref(0, 16'hA003, fp);
  wait_rsp(0, base0, MSG_PARKED, 16'hA003, 600, index);
  if (index >= 0) send_landed(0, 16'hA003, rsp_word[0][index][0][7:0]);
  idle(800);
  check(find_rsp(0, base0, MSG_APPLIED, 16'hA002) >= 0 && find_rsp(1, base1, MSG_APPLIED, 16'hA001) >= 0,
        "changes applied before the loss");
  shard_lost_slot[0 +: 14] = fp[21:8];
  shard_lost_entry[0 +: 4] = fp[25:22];
  shard_lost_valid[0] = 1'b1;
  idle(1500);
  check(lost_accepted[0] == 1, "lost notice accepted");
  check(find_rsp(0, base0, MSG_FAILED, 16'hA000) >= 0 && find_rsp(1, base1, MSG_FAILED, 16'hA001) >= 0,
        "FAILED to every unreleased REFERENCE on the lost entry, both hosts");
  index = find_rsp(0, base0, MSG_FAILED, 16'hA000);
  if (index >= 0)
    check(rsp_len[0][index] == 6'd1 && rsp_word[0][index][0] == {24'd0, ERR_LOST}, "FAILED carries reason 3 (lost)");
  wait_rsp(0, base0, MSG_ERROR, 16'hA003, 1000, index);
  check(index >= 0 && rsp_word[0][index][0] == {24'd0, ERR_LOST}, "ERROR(lost) for the decrement on the lost entry");
  durable[0] = 8'd20;
  idle(300);
  check(find_rsp(0, base0, MSG_RELEASE, 16'hA002) >= 0, "other entry still released");
  check(find_rsp(0, base0, MSG_RELEASE, 16'hA000) < 0 && find_rsp(1, base1, MSG_RELEASE, 16'hA001) < 0,
        "no RELEASE for a lost change");
endtask

// FREED EXTENTS
task automatic test_freed();
  int i0;
  int i1;
  logic [255:0] fp = make_fp(2'd2, 32'h0F2E, 8'h00);
  int base0 = rsp_count[0];
  int base1 = rsp_count[1];
  raise_freed(2, fp, 64'hFEED_0000_0000_BEEF);
  wait_rsp(0, base0, MSG_FREED, 16'd0, 200, i0);
  wait_rsp(1, base1, MSG_FREED, 16'd0, 200, i1);
  check(i0 >= 0 && i1 >= 0, "FREED on every live port");
  if (i0 >= 0)
    check(rsp_len[0][i0] == 6'd10 && rsp_word[0][i0][0] == fp[255:224] && rsp_word[0][i0][7] == fp[31:0] &&
          rsp_word[0][i0][8] == 32'hFEED_0000 && rsp_word[0][i0][9] == 32'h0000_BEEF, "FREED carries fp and extent");
  check(freed_taken[2] == 1, "freed extent taken from the shard once");
endtask

// REPLIES SURVIVE A PORT LOSS
task automatic test_port_loss();
  int index;
  int base = rsp_count[0];
  port_rsp_ready[0] = 1'b0;
  send_lookup(0, 16'hB000, make_fp(2'd1, 32'h0B00, 8'h00));
  send_lookup(0, 16'hB001, make_fp(2'd2, 32'h0B01, 8'h00));
  idle(100);
  link_up[0] = 1'b0;
  idle(20);
  port_rsp_ready[0] = 1'b1;
  idle(100);
  check(rsp_count[0] == base, "replies held while the port is down");
  link_up[0] = 1'b1;
  idle(200);
  check(count_rsp(0, base, MSG_HIT, 16'hB000) == 1 && count_rsp(0, base, MSG_HIT, 16'hB001) == 1,
        "held replies delivered once, whole, after the port returns");
  index = find_rsp(0, base, MSG_HIT, 16'hB000);
  check(index >= 0 && rsp_len[0][index] == 6'd4, "restarted reply complete");

  // a reply whose first word was taken goes on to its end while the port is down
  base = rsp_count[0];
  port_rsp_ready[0] = 1'b0;
  send_lookup(0, 16'hB002, make_fp(2'd3, 32'h0B02, 8'h00));
  idle(60);
  port_rsp_ready[0] = 1'b1;
  @(posedge clk);
  @(negedge clk);
  port_rsp_ready[0] = 1'b0;
  link_up[0] = 1'b0;
  idle(10);
  port_rsp_ready[0] = 1'b1;
  idle(20);
  check(count_rsp(0, base, MSG_HIT, 16'hB002) == 1, "started reply finished while the port is down");
  check(rsp_count[0] == base + 1, "no further message starts while the port is down");
  link_up[0] = 1'b1;
  idle(100);
  check(count_rsp(0, base, MSG_HIT, 16'hB002) == 1, "started reply not sent again");
endtask

// EVENTS RAISED BY BOTH PORTS OR SEVERAL SHARDS IN ONE CYCLE
// Fill offers are taken on both ports at once when both NOTICEs leave together, images and then their time-out
// copies end together with pair_ends, and held re-send requests of four shards are taken in one cycle. Every one
// must be counted. Event 3 is compared with the copies that end on a port, not with the re-sends asked.
task automatic test_event_counts();
  int b0 [2];
  int index;
  int limit;
  int resends;
  int acks;
  int copies;
  int event_before [16];
  int requests_before = fill_requests_taken;
  int images_before   = images_taken;
  int copies_before   = copies_taken;
  int paired_requests_before = paired_requests;
  int paired_ends_before     = paired_ends;
  int paired_copies_before   = paired_copy_ends;
  int grouped_resends_before = grouped_resends;
  int resends_before = 0;
  int acks_before    = 0;
  int merged_before [4];
  int done_before [2];
  logic [29:0] bucket;

  for (int k = 0; k < 16; k++) event_before[k] = events[k];
  for (int s = 0; s < 4; s++) begin
    resends_before += resend_seen[s];
    acks_before    += acks_seen[s];
    merged_before[s] = merges[s];
  end

  // two fills offered, one to each port, while both ports owe a NOTICE that cannot leave yet
  for (int p = 0; p < 2; p++) b0[p] = blk_count[p];
  port_rsp_ready  = 2'b00;
  port_peer_reset = 2'b11;
  idle(1);
  port_peer_reset = 2'b00;
  idle(20);
  for (int s = 0; s < 2; s++) begin
    done_before[s] = fill_done_count[s];
    fill_expect_bucket[s] = 30'h0055500 + 30'(s);
    shard_fill_req_bucket[30*s +: 30] = fill_expect_bucket[s];
    shard_fill_req_slot[14*s +: 14]   = 14'h250 + 14'(s);
    shard_fill_req_valid[s] = 1'b1;
  end
  idle(200);
  port_rsp_ready = 2'b11;
  idle(300);
  check(paired_requests > paired_requests_before, "event counts: fill offers taken on both ports in one cycle");
  for (int p = 0; p < 2; p++) begin
    index = find_blk(p, b0[p], MSG_FILL_REQUEST);
    if (index >= 0) begin
      bucket = blk_word[p][index][0][29:0];
      for (int c = 0; c < 4; c++) send_fill_data(p, blk_tag[p][index], 2'(c), bucket);
    end
  end
  idle(200);
  check(fill_done_count[0] == done_before[0] + 1 && fill_done_count[1] == done_before[1] + 1,
        "event counts: both fills done");

  // four images end in pairs, then all four re-send requests are taken together
  resend_hold = 4'b1111;
  pair_ends   = 1'b1;
  for (int s = 0; s < 4; s++) queue_flush(s, 14'h260 + 14'(s), 30'h0077700 + 30'(s), 32'd40 + 32'(s), 1'b0);
  limit = cycle + 4000;
  while (images_taken < images_before + 4 && cycle < limit) idle(10);
  check(paired_ends > paired_ends_before, "event counts: images ended on both ports in one cycle");
  limit = cycle + 20000;
  while (shard_resend_valid != 4'b1111 && cycle < limit) idle(1);
  check(shard_resend_valid == 4'b1111, "event counts: four re-send requests waiting");
  resend_hold = 4'b0000;

  // the copies go out on their own ports, also in pairs
  limit = cycle + 4000;
  while (copies_taken < copies_before + 4 && cycle < limit) idle(10);
  pair_ends = 1'b0;
  idle(100);
  check(grouped_resends > grouped_resends_before, "event counts: re-send requests taken together");
  check(copies_taken - copies_before == 4, $sformatf("event counts: four copies ended on the ports (%0d)",
                                                      copies_taken - copies_before));
  check(paired_copy_ends > paired_copies_before, "event counts: copies ended on both ports in one cycle");
  for (int s = 0; s < 4; s++) send_flush_ack(s % 2, 16'h0000, 30'h0077700 + 30'(s), session, 32'd40 + 32'(s));
  idle(300);
  for (int s = 0; s < 4; s++) check(merges[s] == merged_before[s] + 1, "event counts: image acknowledged");

  // every occurrence counted
  resends = -resends_before;
  acks    = -acks_before;
  for (int s = 0; s < 4; s++) begin
    resends += resend_seen[s];
    acks    += acks_seen[s];
  end
  if (events[4] - event_before[4] != fill_requests_taken - requests_before)
    $display("event counts: %0d FILL_REQUEST counted, %0d sent", events[4] - event_before[4],
             fill_requests_taken - requests_before);
  check(events[4] - event_before[4] == fill_requests_taken - requests_before, "event counts: every FILL_REQUEST");
  if (events[5] - event_before[5] != images_taken - images_before)
    $display("event counts: %0d flushes counted, %0d sent", events[5] - event_before[5], images_taken - images_before);
  check(events[5] - event_before[5] == images_taken - images_before, "event counts: every flush sent");
  copies = copies_taken - copies_before;
  if (events[3] - event_before[3] != copies)
    $display("event counts: %0d copies counted, %0d ended on the ports, %0d re-sends asked",
             events[3] - event_before[3], copies, resends);
  check(events[3] - event_before[3] == copies, "event counts: every flush sent again");
  check(events[11] - event_before[11] == acks, "event counts: every FLUSH_ACK passed on");
endtask

// CREDITS
int request_messages [2];
task automatic test_credits();
  for (int p = 0; p < 2; p++)
    check(credits[p][POOL_REQUEST] == request_messages[p], "a request credit per LOOKUP and REFERENCE");
endtask

task automatic run_tests();
  string only;
  if ($value$plusargs("only=%s", only) && only == "stress") begin
    test_session();
    test_stress();
    return;
  end
  if (only == "parked_order") begin
    test_session();
    test_parked_order();
    return;
  end
  if (only == "event_counts") begin
    test_session();
    test_event_counts();
    return;
  end
  if (only == "release_depth") begin
    test_session();
    test_release_depth();
    return;
  end
  if (only == "copy_behind_new") begin
    test_session();
    test_copy_behind_new();
    return;
  end
  if (only == "copy_wait_bound") begin
    test_session();
    test_copy_wait_bound();
    return;
  end
  if (only == "held_new_other_port") begin
    test_session();
    test_held_new_other_port();
    return;
  end
  if (only == "copy_ahead_held_buffers") begin
    test_session();
    test_copy_ahead_held_buffers();
    return;
  end
  if (only == "deferred_image_counts") begin
    test_session();
    test_deferred_image_counts();
    return;
  end
  if (only == "copy_full_buffers") begin
    test_session();
    test_copy_full_buffers();
    return;
  end
  if (only == "copies_one_buffer") begin
    test_session();
    test_copies_one_buffer();
    return;
  end
  if (only == "copies_held_images") begin
    test_session();
    test_copies_held_images();
    return;
  end
  if (only == "copies_three_held") begin
    test_session();
    test_copies_three_held();
    return;
  end
  if (only == "copy_stream_first") begin
    test_session();
    test_copy_stream_first();
    return;
  end
  if (only == "ack_cancels_held_copy") begin
    test_session();
    test_ack_cancels_held_copy();
    return;
  end
  test_session();
  test_notice();
  test_routing();
  test_release();
  test_full_retires();
  test_release_depth();
  test_fill();
  test_fill_busy_shard();
  test_flush();
  test_flush_cut();
  test_flush_port_back();
  test_ack_cancels_copy();
  test_copy_first();
  test_copy_behind_new();
  test_copy_wait_bound();
  test_held_new_other_port();
  test_copy_ahead_held_buffers();
  test_flush_limit();
  test_flush_merged_in_hub();
  test_deferred_image_counts();
  test_copy_full_buffers();
  test_copies_one_buffer();
  test_copies_held_images();
  test_copies_three_held();
  test_copy_stream_first();
  test_dereference();
  test_landed_order();
  test_parked_full();
  test_parked_order();
  test_registers();
  test_lost();
  test_freed();
  test_port_loss();
  request_messages[0] = 0;
  request_messages[1] = 0;
  for (int s = 0; s < 4; s++)
    for (int i = 0; i < req_count[s]; i++)
      if (req_kind[s][i] != SREQ_DECREMENT) request_messages[req_host[s][i]]++;
  test_credits();
  test_event_counts();
  test_stress();
endtask

// STRESS: SLOW SHARDS, RANDOM BACK-PRESSURE, EVERY REQUEST FINISHED
// Both hosts send a random mix of requests while the shards stall, answer late and take acknowledgements
// slowly, flushes and fills run with late answers from the hosts, and both ports stall their outputs. At the
// end every request must have its replies exactly once.
localparam int STRESS_Q = 512;

int          stress_ops = 400;
logic        stress_on;
int          cq_head [2], cq_tail [2];
logic [7:0]  cq_kind [2][STRESS_Q];
logic [15:0] cq_tag  [2][STRESS_Q];
logic [1:0]  cq_sub  [2][STRESS_Q];
int          cq_len  [2][STRESS_Q];
logic [31:0] cq_word [2][STRESS_Q][32];
int          cq_due  [2][STRESS_Q];
int          sent_requests [2];
int          sent_derefs   [2];
logic [7:0]  op_kind  [2][STRESS_Q];
logic [255:0] op_fp   [2][STRESS_Q];
int          op_first  [2][STRESS_Q];   // HIT, APPLIED or PARKED
int          op_second [2][STRESS_Q];   // RELEASE or DONE
int          op_other  [2][STRESS_Q];   // anything else with the tag
int          stress_extra;
int          stress_fills   [4];
int          stress_fill_goal;
logic [29:0] stress_fill_bucket [4];

function automatic logic [15:0] stress_tag(input int p, input int i);
  return 16'h8000 + 16'(16'h2000 * p + i);
endfunction

task automatic push_completion(input int p, input logic [7:0] kind, input logic [15:0] tag, input logic [1:0] sub,
                               input int len, input int delay);
  int k = cq_tail[p] % STRESS_Q;
  cq_kind[p][k] = kind;
  cq_tag[p][k]  = tag;
  cq_sub[p][k]  = sub;
  cq_len[p][k]  = len;
  cq_due[p][k]  = cycle + delay;
  cq_tail[p]    = cq_tail[p] + 1;
endtask

// completions go first, in order once due; requests only with a credit in hand
task automatic stress_sender(input int p);
  int issued = 0;
  int k;
  logic [255:0] fp;
  logic [1:0] shard;
  while (stress_on) begin
    k = cq_head[p] % STRESS_Q;
    if (cq_head[p] != cq_tail[p] && cycle >= cq_due[p][k]) begin
      for (int i = 0; i < 32; i++) tx_words[p][i] = cq_word[p][k][i];
      cq_head[p] = cq_head[p] + 1;
      send(p, cq_kind[p][k], cq_tag[p][k], cq_sub[p][k], cq_len[p][k]);
    end else if (issued < stress_ops && ($urandom % 4) == 0) begin
      shard = 2'($urandom % 4);
      fp    = make_fp(shard, 32'h00C0_0000 + 32'(1024 * p + issued), 8'h00);
      op_fp[p][issued] = fp;
      case ($urandom % 8)
        0, 1, 2: op_kind[p][issued] = MSG_LOOKUP;
        3, 4, 5: op_kind[p][issued] = MSG_REFERENCE;
        default: op_kind[p][issued] = MSG_DEREFERENCE;
      endcase
      if (op_kind[p][issued] == MSG_DEREFERENCE) begin
        if (sent_derefs[p] - credits[p][POOL_DEREFERENCE] < 256) begin
          sent_derefs[p]++;
          send_deref(p, stress_tag(p, issued), fp);
          issued++;
        end
      end else if (sent_requests[p] - credits[p][POOL_REQUEST] < 32) begin
        sent_requests[p]++;
        if (op_kind[p][issued] == MSG_LOOKUP) send_lookup(p, stress_tag(p, issued), fp);
        else send_reference(p, stress_tag(p, issued), fp, {32'hE0E0_0000, 32'(issued)});
        issued++;
      end else begin
        @(negedge clk);
      end
    end else begin
      @(negedge clk);
    end
  end
endtask

// the hosts' side: LANDED after PARKED, FLUSH_ACK after a whole image, FILL_DATA after FILL_REQUEST
task automatic stress_host(input int p, input int rsp_from, input int blk_from);
  int r = rsp_from;
  int b = blk_from;
  int k;
  while (stress_on) begin
    @(posedge clk);
    while (r < rsp_count[p]) begin
      k = int'(rsp_tag[p][r]) - int'(stress_tag(p, 0));
      if (k >= 0 && k < stress_ops) begin
        case (rsp_type[p][r])
          MSG_HIT, MSG_APPLIED, MSG_PARKED: op_first[p][k]++;
          MSG_RELEASE, MSG_DONE:            op_second[p][k]++;
          default:                          op_other[p][k]++;
        endcase
      end
      k = int'(rsp_tag[p][r]) - int'(stress_tag(1 - p, 0));
      if (k >= 0 && k < stress_ops) stress_extra++;
      if (rsp_type[p][r] == MSG_PARKED) begin
        k = cq_tail[p] % STRESS_Q;
        cq_word[p][k][0] = rsp_word[p][r][0];
        push_completion(p, MSG_LANDED, rsp_tag[p][r], 2'd0, 1, int'($urandom % 3000));
      end
      r++;
    end
    while (b < blk_count[p]) begin
      if (blk_type[p][b] == MSG_FLUSH && blk_sub[p][b] == 2'd3) begin
        // the first frame of this image is three frames back
        k = cq_tail[p] % STRESS_Q;
        cq_word[p][k][0] = blk_word[p][b - 3][0];
        cq_word[p][k][1] = {16'd0, session};
        cq_word[p][k][2] = blk_word[p][b - 3][1];
        push_completion(p, MSG_FLUSH_ACK, blk_tag[p][b], 2'd0, 3, int'($urandom % 2500));
      end
      if (blk_type[p][b] == MSG_FILL_REQUEST && ($urandom % 8) != 0) begin
        for (int c = 0; c < 4; c++) begin
          k = cq_tail[p] % STRESS_Q;
          for (int i = 0; i < 32; i++) cq_word[p][k][i] = page_word(blk_word[p][b][0][29:0], 32*c + i);
          push_completion(p, MSG_FILL_DATA, blk_tag[p][b], 2'(c), 32, int'($urandom % 1500));
        end
      end
      b++;
    end
  end
endtask

task automatic test_stress();
  int rsp_from [2];
  int blk_from [2];
  int missing = 0;
  int flush_queued = 0;
  int merged_before [4];
  int fills_before [4];
  int limit;
  int n;
  logic [255:0] fp;
  int event_before [16];
  int requests_before = fill_requests_taken;
  int images_before   = images_taken;
  int copies_before   = copies_taken;
  int resends_before  = 0;
  int acks_before     = 0;

  for (int k = 0; k < 16; k++) event_before[k] = events[k];
  for (int s = 0; s < 4; s++) begin
    resends_before += resend_seen[s];
    acks_before    += acks_seen[s];
  end
  if ($value$plusargs("stress_seed=%d", stress_seed)) ;
  if ($value$plusargs("stress_ops=%d", stress_ops)) ;
  void'($urandom(stress_seed));
  for (int p = 0; p < 2; p++) begin
    rsp_from[p] = rsp_count[p];
    blk_from[p] = blk_count[p];
    cq_head[p] = 0;
    cq_tail[p] = 0;
    sent_requests[p] = 0;
    sent_derefs[p]   = 0;
    credits[p][POOL_REQUEST]     = 0;
    credits[p][POOL_DEREFERENCE] = 0;
    for (int i = 0; i < STRESS_Q; i++) begin
      op_first[p][i]  = 0;
      op_second[p][i] = 0;
      op_other[p][i]  = 0;
      op_kind[p][i]   = MSG_LOOKUP;
    end
  end
  stress_extra = 0;
  for (int s = 0; s < 4; s++) begin
    merged_before[s] = merges[s];
    fills_before[s]  = fill_done_count[s];
    stress_fills[s]  = 0;
    shard_epoch[s]   = durable[s] + 8'd1;
  end
  stress_fill_goal = 6;
  stress    = 1'b1;
  stress_on = 1'b1;

  fork
    stress_sender(0);
    stress_sender(1);
    stress_host(0, rsp_from[0], blk_from[0]);
    stress_host(1, rsp_from[1], blk_from[1]);
    // port outputs stall at random
    while (stress_on) begin
      @(negedge clk);
      port_rsp_ready = {($urandom % 4) != 0, ($urandom % 4) != 0};
      port_blk_ready = {($urandom % 3) != 0, ($urandom % 3) != 0};
    end
    // epochs open and become durable at random, a few behind
    while (stress_on) begin
      idle(int'($urandom % 400) + 50);
      n = int'($urandom % 4);
      if (8'(shard_epoch[n] - durable[n]) < 8'd8) shard_epoch[n] = shard_epoch[n] + 8'd1;
      if (shard_epoch[n] != durable[n] && ($urandom % 2) == 0) durable[n] = durable[n] + 8'd1;
    end
    // flush images and fills from the shards
    while (stress_on) begin
      idle(int'($urandom % 600) + 100);
      n = int'($urandom % 4);
      if (flush_queued < 60 && fq_tail[n] - fq_head[n] < 4) begin
        queue_flush(n, 14'h2000 + 14'(flush_queued), 30'h0100_0000 + 30'(4 * flush_queued + n),
                    32'd500 + 32'(flush_queued), 1'b0);
        flush_queued++;
      end
      n = int'($urandom % 4);
      if (stress_fills[n] < stress_fill_goal && !shard_fill_req_valid[n] &&
          fill_done_count[n] == fills_before[n] + stress_fills[n]) begin
        stress_fill_bucket[n] = 30'h0200_0000 + 30'(64 * stress_fills[n] + n);
        fill_expect_bucket[n] = stress_fill_bucket[n];
        shard_fill_req_bucket[30*n +: 30] = stress_fill_bucket[n];
        shard_fill_req_slot[14*n +: 14]   = 14'h3000 + 14'(stress_fills[n]);
        shard_fill_req_valid[n] = 1'b1;
        stress_fills[n]++;
      end
    end
    // drain: wait for every request and every flush and fill, then let everything become durable
    begin
      limit = cycle + 400000;
      while (cycle < limit) begin
        idle(1000);
        n = 0;
        for (int p = 0; p < 2; p++)
          for (int i = 0; i < stress_ops; i++)
            if (op_first[p][i] == 0 || (op_kind[p][i] != MSG_LOOKUP && op_second[p][i] == 0)) n++;
        for (int s = 0; s < 4; s++) begin
          if (stress_fills[s] < stress_fill_goal) n++;
          if (fill_done_count[s] != fills_before[s] + stress_fills[s]) n++;
          for (int k = 0; k < 32; k++) if (inflight_valid[s][k]) n++;
        end
        if (flush_queued < 60) n++;
        if (cycle > limit - 200000)
          for (int s = 0; s < 4; s++) durable[s] = shard_epoch[s];
        if (n == 0) break;
      end
      stress_on = 1'b0;
    end
  join
  stress = 1'b0;
  port_rsp_ready = 2'b11;
  port_blk_ready = 2'b11;
  for (int s = 0; s < 4; s++) durable[s] = shard_epoch[s];
  idle(3000);

  // every request answered as it should be, exactly once
  for (int p = 0; p < 2; p++)
    for (int i = 0; i < stress_ops; i++)
      if (op_first[p][i] != 1 || op_second[p][i] != (op_kind[p][i] == MSG_LOOKUP ? 0 : 1) || op_other[p][i] != 0)
        missing++;
  if (missing != 0) begin
    $display("stress: %0d of %0d requests unfinished (seed %0d)", missing, 2 * stress_ops, stress_seed);
    for (int p = 0; p < 2; p++) begin
      int shown = 0;
      for (int i = 0; i < stress_ops; i++) begin
        if (op_first[p][i] != 1 || op_second[p][i] != (op_kind[p][i] == MSG_LOOKUP ? 0 : 1) || op_other[p][i] != 0) begin
          if (shown < 3) $display("stress:   host %0d tag %04x %s shard %0d: %0d first, %0d second, %0d other replies", p,
                   stress_tag(p, i), op_kind[p][i] == MSG_LOOKUP ? "LOOKUP" : op_kind[p][i] == MSG_REFERENCE ?
                   "REFERENCE" : "DEREFERENCE", op_fp[p][i][227:226], op_first[p][i], op_second[p][i], op_other[p][i]);
          shown++;
        end
      end
    end
  end
  check(missing == 0, "stress: every request of both hosts finished, replies exactly once");
  check(stress_extra == 0, "stress: no reply on the wrong port");
  n = 0;
  for (int s = 0; s < 4; s++) n += merges[s] - merged_before[s];
  if (n != flush_queued) $display("stress: %0d of %0d flush images merged", n, flush_queued);
  check(n == flush_queued, "stress: every flush image acknowledged and merged once");
  n = 0;
  for (int s = 0; s < 4; s++) n += fill_done_count[s] - fills_before[s];
  if (n != 4 * stress_fill_goal) $display("stress: %0d of %0d fills done", n, 4 * stress_fill_goal);
  check(n == 4 * stress_fill_goal, "stress: every fill done");
  check(fill_bad_words[0] + fill_bad_words[1] + fill_bad_words[2] + fill_bad_words[3] == 0,
        "stress: fill words intact");

  // counters against the messages and handshakes seen
  for (int s = 0; s < 4; s++) begin
    resends_before -= resend_seen[s];
    acks_before    -= acks_seen[s];
  end
  $display("stress: counted %0d/%0d/%0d/%0d, seen %0d/%0d/%0d/%0d (fill requests, flushes, copies, acks), %0d re-sends",
           events[4] - event_before[4], events[5] - event_before[5], events[3] - event_before[3],
           events[11] - event_before[11], fill_requests_taken - requests_before, images_taken - images_before,
           copies_taken - copies_before, -acks_before, -resends_before);
  check(events[4] - event_before[4] == fill_requests_taken - requests_before &&
        events[5] - event_before[5] == images_taken - images_before &&
        events[3] - event_before[3] == copies_taken - copies_before && events[11] - event_before[11] == -acks_before,
        "stress: every fill request, flush, copy and acknowledgement counted");
endtask
