`timescale 1ps / 1ps
// One controller SoC: durable-store service, host traffic and block map, on a behavioural link peer.
module nd_soc_model #(
  parameter int  HOST      = 0,
  parameter real START_PPM = 0.0
) (
  output logic [3:0] line_out,
  output logic       clock_out,
  input  logic [3:0] line_in,
  input  logic       clock_in
);
  import nd_tb_pkg::*;

  nd_link_peer #(.START_PPM(START_PPM)) link (
    .line_out(line_out), .clock_out(clock_out), .line_in(line_in), .clock_in(clock_in));

  // SETTINGS (the top-level testbench changes them)
  int  operations       = 0;              // requests to issue
  int  interval_ns      = 2000;           // between requests
  int  miss_percent     = 10;
  int  hot_percent      = 0;
  int  lookup_percent   = 80;
  int  reference_percent = 15;            // the rest are dereferences
  int  window           = 32;             // requests waiting for their first reply
  int  fill_delay_ns    = 400;            // SoC response delays, uniform up to twice this
  int  flush_delay_ns   = 400;
  int  flush_delay_min_ns = 0;            // added to the flush delay
  int  map_delay_ns     = 1000;           // DEREFERENCE parked to map page landed
  int  map_delay_min_ns = 0;              // added to the map delay
  bit  traffic_on;
  bit  flush_gate_on;                     // hold flushes of gate_bucket
  bit [29:0] gate_bucket;
  int  flushes_gated;
  bit [255:0] hot_fps [$];
  bit  bulk_hold;                         // leave every FILL_REQUEST and FLUSH unanswered
  bit  landed_hold;                       // send no LANDED
  bit  gated_buckets [bit [29:0]];        // hold flushes of these buckets before the store
  bit  ack_held_buckets [bit [29:0]];     // store flushes of these buckets, hold their FLUSH_ACK
  bit  session_hold;                      // hold the SESSION write of a core-reset recovery
  int  unrecorded [bit [23:0]];           // {type, tag} of messages the FPGA drops by rule, kept out of the record
  bit  unrecorded_replies [bit [15:0]];   // and replies to them, should the FPGA answer one anyway

  // OPERATIONS IN FLIGHT
  localparam bit [3:0] WAIT_REPLY   = 4'd1;
  localparam bit [3:0] WAIT_RELEASE = 4'd2;
  localparam bit [3:0] WAIT_DROP    = 4'd3;
  localparam bit [3:0] WAIT_DONE    = 4'd4;

  typedef struct packed {
    bit [7:0]   kind;
    bit [15:0]  token;
    bit [255:0] fp;
    bit [63:0]  extent;
    bit [3:0]   state;
    bit         transmitted;
    bit         replayed;                  // request frame sent more than once
    longint     sent_ps;
    bit [7:0]   handle;
    bit         landed_sent;
    bit [15:0]  landed_token;
    bit         relanding;                 // landed again with landed_token as soon as PARKED returns
    bit         dropped;
    bit         resent;                    // sent again after a core reset
  } operation_t;

  operation_t ops [int];                  // keyed by issue order
  int         serial_of [bit [15:0]];   // request and LANDED tokens to issue order
  int         next_serial = 1;
  bit [15:0]  next_token = 16'd1;
  int         issued, waiting_reply;
  int         completed, lookups_done, references_released, dereferences_done;
  int         errors_seen, fulls_seen, failed_seen, freed_seen, notices_seen, resent_errors;

  // EXPECTED ERRORS
  // A test that sends a -1 the entry cannot take names the code it expects, keyed by issue order. Any other
  // ERROR, or a DONE for one of these, fails.
  bit [7:0]   error_expected [int];
  int         errors_as_expected;
  bit [31:0]  hit_count [bit [255:0]];    // count of the latest HIT of each fingerprint
  int         max_handle = -1;

  // BLOCK MAP
  bit [63:0]  map_extent [bit [255:0]];
  int         map_refs [bit [255:0]];
  int         map_dropping [bit [255:0]];
  bit [255:0] map_fps [$];

  // REGISTER ACCESS
  bit [15:0]  next_register_tag = 16'hE000;
  bit [31:0]  register_reply [bit [15:0]];

  // WHAT THE FPGA SENT (arrival times in ps)
  longint     reply_times [$];            // every message of the host's reply pool
  longint     cached_sent [$], cached_arrival [$];      // lookups the latency check counted
  longint     parked_sent [$], parked_arrival [$];
  bit [29:0]  fill_open [bit [15:0]];     // FILL_REQUEST received, not answered
  bit [61:0]  flush_open [bit [15:0]];    // {bucket, version} received whole, not applied
  bit [29:0]  fill_request_bucket [$];
  bit [15:0]  fill_request_tag [$];
  longint     fill_request_time [$];
  bit [15:0]  fill_chunk_tag [$];         // FILL_DATA chunks, at their first transmission
  longint     fill_chunk_time [$];
  longint     flush_ack_time [$];         // FLUSH_ACK, at its first transmission
  bit [61:0]  flush_key [$];              // {bucket, version} of every whole FLUSH
  bit [15:0]  flush_session [$];
  longint     flush_time [$];
  longint     flush_start_time [$];       // arrival of its first chunk
  bit [7:0]   notice_code [$];
  bit [31:0]  notice_value [$];
  longint     notice_time [$];
  int         inserted_by_shard [4], fulls_by_shard [4];
  int         flush_acks_sent, fill_chunks_sent;
  int         last_fill_tag = -1;
  bit [29:0]  last_fill_bucket;

  // CORE RESETS
  bit         recovering;
  bit         reset_pending;              // the FPGA's link layer restarted, a NOTICE will follow
  int         core_resets;
  int         withdrawals;                 // times the queued messages were withdrawn

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  function automatic string host_name();
    return $sformatf("h%0d", HOST);
  endfunction

  function automatic bit [15:0] take_token();
    bit [15:0] token;
    token = next_token;
    next_token = next_token + 16'd1;
    if (next_token == 16'd0) next_token = 16'd1;
    return token;
  endfunction

  function automatic logic [1023:0] fp_payload(input bit [255:0] fp, input bit [63:0] extent);
    logic [1023:0] payload;
    payload = '0;
    for (int j = 0; j < 8; j++) payload[32*j +: 32] = fp[255 - 32*j -: 32];
    payload[32*8 +: 32] = extent[63:32];
    payload[32*9 +: 32] = extent[31:0];
    return payload;
  endfunction

  // ISSUE
  task automatic issue(input bit [7:0] kind, input bit [255:0] fp, input bit [63:0] extent,
                       input bit [15:0] token);
    operation_t op;
    int         serial;
    op = '0;
    op.kind   = kind;
    op.token  = token;
    op.fp     = fp;
    op.extent = extent;
    op.state  = WAIT_REPLY;
    serial = next_serial++;
    ops[serial] = op;
    serial_of[token] = serial;
    waiting_reply++;
    issued++;
    link.send(kind, 2'd0, token, kind == REFERENCE ? 6'd10 : 6'd8, fp_payload(fp, extent));
  endtask

  // A DEREFERENCE of a fingerprint the map holds, with the bookkeeping of issue_random.
  task automatic issue_dereference(input bit [255:0] fp);
    map_dropping[fp]++;
    issue(DEREFERENCE, fp, 64'd0, take_token());
  endtask

  // A DEREFERENCE the map does not hold, which must be answered ERROR(code). It is landed as usual, and the map
  // is left alone.
  task automatic issue_bad_dereference(input bit [255:0] fp, input bit [7:0] code);
    int serial;
    serial = next_serial;
    issue(DEREFERENCE, fp, 64'd0, take_token());
    ops[serial].dropped = 1'b1;
    error_expected[serial] = code;
  endtask

  // LANDED takes a fresh token, which the -1 leaves in the entry. A DEREFERENCE sent again after a core reset is
  // landed again with the token of its first LANDED, because the check after the reset judged it by that token.
  task automatic send_landed(input int serial);
    operation_t op;
    logic [1023:0] payload;
    op = ops[serial];
    if (!op.relanding) op.landed_token = take_token();
    op.landed_sent = 1'b0;
    op.state = WAIT_DONE;
    ops[serial] = op;
    serial_of[op.landed_token] = serial;
    payload = '0;
    payload[7:0] = op.handle;
    link.send(LANDED, 2'd0, op.landed_token, 6'd1, payload);
  endtask

  // A register packet is lost legitimately only when the FPGA's link layer restarts, which drops everything
  // unacknowledged, or when the queue is withdrawn after that restart. A packet sent again at the restart can
  // still be queued when the withdrawal comes. It is then sent again with a new tag. Any other missing reply is
  // a failure.
  localparam int REGISTER_TIMEOUT_US = 400;

  task automatic register_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                                 output bit [31:0] result);
    bit [15:0]     tag;
    logic [1023:0] payload;
    int            resets, withdrawn;
    longint        deadline;
    payload = '0;
    payload[15:0]  = address;
    payload[63:32] = data;
    result = '0;
    forever begin
      tag = next_register_tag;
      next_register_tag = next_register_tag == 16'hEFFF ? 16'hE000 : next_register_tag + 16'd1;
      resets    = link.stat_fpga_resets;
      withdrawn = withdrawals;
      deadline  = now_ps() + longint'(REGISTER_TIMEOUT_US) * 1000000;
      link.send(write ? REG_WRITE : REG_READ, 2'd0, tag, write ? 6'd2 : 6'd1, payload);
      while (!register_reply.exists(tag) && link.stat_fpga_resets == resets && withdrawals == withdrawn &&
             now_ps() < deadline) #10000;
      if (register_reply.exists(tag)) begin
        result = register_reply[tag];
        register_reply.delete(tag);
        return;
      end
      if (link.stat_fpga_resets == resets && withdrawals == withdrawn) begin
        fail(now_ps(), $sformatf("%s: no REG_DATA for %s %04x (tag %04x) within %0d us", host_name(),
                                 message_name(write ? REG_WRITE : REG_READ), address, tag, REGISTER_TIMEOUT_US));
        return;
      end
    end
  endtask

  // A write whose own reply can be lost, such as the one that resets the core, is only sent.
  task automatic post_register_write(input bit [15:0] address, input bit [31:0] data);
    logic [1023:0] payload;
    payload = '0;
    payload[15:0]  = address;
    payload[63:32] = data;
    link.send(REG_WRITE, 2'd0, next_register_tag, 6'd2, payload);
    next_register_tag = next_register_tag == 16'hEFFF ? 16'hE000 : next_register_tag + 16'd1;
  endtask

  task automatic write_register(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  // TRAFFIC
  function automatic bit [255:0] random_fp(input bit [29:0] bucket);
    bit [255:0] fp;
    for (int j = 0; j < 8; j++) fp[32*j +: 32] = $urandom;
    fp[255:226] = bucket;
    return fp;
  endfunction

  function automatic bit [29:0] fresh_bucket();
    bit [29:0] bucket;
    bucket = 30'($urandom);
    known_buckets.push_back(bucket);
    return bucket;
  endfunction

  function automatic bit [29:0] known_bucket();
    if (known_buckets.size() == 0) return fresh_bucket();
    return known_buckets[$urandom_range(known_buckets.size() - 1)];
  endfunction

  function automatic bit [63:0] extent_for(input bit [255:0] fp);
    return {fp[63:32] ^ fp[255:224], fp[31:0] ^ 32'h0000_1000};
  endfunction

  task automatic issue_random();
    int         draw;
    bit [255:0] fp;
    draw = $urandom_range(99);
    if (draw >= lookup_percent + reference_percent && map_fps.size() != 0) begin
      for (int attempt = 0; attempt < 8; attempt++) begin
        fp = map_fps[$urandom_range(map_fps.size() - 1)];
        if (map_refs[fp] > map_dropping[fp]) begin
          map_dropping[fp]++;
          issue(DEREFERENCE, fp, 64'd0, take_token());
          return;
        end
      end
    end

    if (hot_fps.size() != 0 && $urandom_range(99) < hot_percent) fp = hot_fps[$urandom_range(hot_fps.size() - 1)];
    else if ($urandom_range(99) < miss_percent) fp = random_fp(fresh_bucket());
    else if (draw < lookup_percent && known_fps.size() != 0) fp = known_fps[$urandom_range(known_fps.size() - 1)];
    else if ($urandom_range(1) == 0 && known_fps.size() != 0) fp = known_fps[$urandom_range(known_fps.size() - 1)];
    else fp = random_fp(known_bucket());

    if (draw < lookup_percent) issue(LOOKUP, fp, 64'd0, take_token());
    else begin
      known_fps.push_back(fp);
      issue(REFERENCE, fp, extent_for(fp), take_token());
    end
  endtask

  initial begin
    forever begin
      #(longint'(interval_ns) * 1000);
      if (traffic_on && !recovering && issued < operations && waiting_reply < window && link.queued() < 8)
        issue_random();
    end
  end

  // SENT MESSAGES AND LINK STATE
  // The peer logs the last bit of each first transmission, which marks what the FPGA may have seen, and each
  // message again once the FPGA has acknowledged it. Only acknowledged messages go into the record, with the time
  // of their first transmission, because a message lost to a link layer reset never reached the application.
  bit link_was_up;
  int fpga_resets_seen;

  // Called by the testbench when the run ends, so a reply recorded at once never lacks its request. The messages
  // still in the peer's replay buffer after a whole first transmission may have reached the FPGA, so they are
  // recorded as sent, and the record check takes them as possibly received.
  function automatic void record_acknowledged();
    log_acknowledged();
    for (logic [7:0] seq = link.acked_seq + 8'd1; seq != link.next_seq; seq++) begin
      logic [1055:0] message;
      int            slot;
      slot    = int'(seq) % link.REPLAY_STORE;
      message = link.replay_message[slot];
      if (!link.replay_logged[slot] || unrecorded.exists({message[1055:1048], message[1045:1030]})) continue;
      // The last word may still be on the lanes, and the slot then holds the time of its previous message.
      if (link.word_ends_message && link.word_slot == slot && now_ps() - link.replay_first_time[slot] > 10000) continue;
      record(link.replay_first_time[slot], $sformatf("%s sent type=%s tag=%04x sub=%0d %s", host_name(),
                                                      message_name(message[1055:1048]), message[1045:1030],
                                                      message[1047:1046], word_list({3072'd0, message[1023:0]},
                                                      int'(message[1029:1024]))));
    end
  endfunction

  function automatic void log_acknowledged();
    logic [1055:0] message;
    longint        time_ps;
    bit [5:0]      length;
    while (link.acked_log.size() > 0) begin
      message = link.acked_log.pop_front();
      time_ps = link.acked_log_time.pop_front();
      length  = message[1029:1024];
      if (unrecorded.exists({message[1055:1048], message[1045:1030]})) begin
        unrecorded[{message[1055:1048], message[1045:1030]}]--;
        if (unrecorded[{message[1055:1048], message[1045:1030]}] == 0)
          unrecorded.delete({message[1055:1048], message[1045:1030]});
        continue;
      end
      record(time_ps, $sformatf("%s rx type=%s tag=%04x sub=%0d %s", host_name(), message_name(message[1055:1048]),
                                message[1045:1030], message[1047:1046], word_list({3072'd0, message[1023:0]},
                                int'(length))));
    end
  endfunction

  initial begin
    logic [1055:0] message;
    longint        time_ps;
    bit [7:0]      kind;
    bit [15:0]     tag;
    forever begin
      #10000;
      while (link.sent_log.size() > 0) begin
        message = link.sent_log.pop_front();
        time_ps = link.sent_log_time.pop_front();
        kind    = message[1055:1048];
        tag     = message[1045:1030];
        if ((kind == LOOKUP || kind == REFERENCE || kind == DEREFERENCE) && serial_of.exists(tag)) begin
          if (ops.exists(serial_of[tag]) && ops[serial_of[tag]].token == tag) begin
            ops[serial_of[tag]].transmitted = 1'b1;
            ops[serial_of[tag]].sent_ps     = time_ps;
          end
        end
        if (kind == LANDED && serial_of.exists(tag) && ops.exists(serial_of[tag]))
          if (ops[serial_of[tag]].landed_token == tag) ops[serial_of[tag]].landed_sent = 1'b1;
        if (kind == FILL_DATA) begin
          fill_chunk_tag.push_back(tag);
          fill_chunk_time.push_back(time_ps);
        end
        if (kind == FLUSH_ACK) flush_ack_time.push_back(time_ps);
      end
      log_acknowledged();
      while (link.replay_log.size() > 0) begin
        message = link.replay_log.pop_front();
        time_ps = link.replay_log_time.pop_front();
        kind    = message[1055:1048];
        tag     = message[1045:1030];
        if ((kind == LOOKUP || kind == REFERENCE || kind == DEREFERENCE) && serial_of.exists(tag))
          if (ops.exists(serial_of[tag]) && ops[serial_of[tag]].token == tag) ops[serial_of[tag]].replayed = 1'b1;
      end
      if (link.stat_fpga_resets != fpga_resets_seen) begin
        fpga_resets_seen = link.stat_fpga_resets;
        withdraw_queued();
      end
      if (link.link_up != link_was_up) begin
        link_was_up = link.link_up;
        soc_link_up[HOST] = link.link_up;
        if (link.link_up) record(now_ps(), $sformatf("link%0d up", HOST));
        else              record(now_ps(), $sformatf("link%0d down", HOST));
      end
    end
  end

  // RECEIVED MESSAGES
  initial begin
    logic [7:0]    kind;
    logic [1:0]    sub;
    logic [15:0]   tag;
    logic [5:0]    length;
    logic [1023:0] payload;
    longint        arrival;
    forever begin
      link.receive(kind, sub, tag, length, payload, arrival);
      if (!(unrecorded_replies.exists(tag) && kind != FILL_REQUEST && kind != FLUSH && kind != NOTICE && kind != FREED))
        record(arrival, $sformatf("%s tx type=%s tag=%04x sub=%0d %s", host_name(), message_name(kind), tag, sub,
                                word_list({3072'd0, payload}, int'(length))));
      if (kind != FILL_REQUEST && kind != FLUSH) reply_times.push_back(arrival);
      handle_message(kind, sub, tag, payload, arrival);
    end
  end

  task automatic finish_operation(input int serial);
    ops.delete(serial);
    completed++;
    operations_done++;
  endtask

  function automatic int operation_of(input bit [15:0] tag, input bit [7:0] reply);
    if (!serial_of.exists(tag) || !ops.exists(serial_of[tag])) begin
      fail(now_ps(), $sformatf("%s: %s with tag %04x matches no request", host_name(), message_name(reply), tag));
      return -1;
    end
    return serial_of[tag];
  endfunction

  task automatic handle_message(input bit [7:0] kind, input bit [1:0] sub, input bit [15:0] tag,
                                input logic [1023:0] payload, input longint arrival);
    int serial;
    case (kind)
      HIT, ABSENT: begin
        serial = operation_of(tag, kind);
        if (serial >= 0) begin
          int counted;
          counted = latency_count;
          if (kind == HIT) hit_count[ops[serial].fp] = payload[2*32 +: 32];
          note_lookup_latency(lookup_key(HOST, tag), ops[serial].sent_ps, ops[serial].replayed, arrival);
          if (latency_count != counted) begin
            cached_sent.push_back(ops[serial].sent_ps);
            cached_arrival.push_back(arrival);
          end
          waiting_reply--;
          lookups_done++;
          finish_operation(serial);
        end
      end

      APPLIED: begin
        serial = operation_of(tag, kind);
        if (serial >= 0) begin
          ops[serial].extent = {payload[31:0], payload[63:32]};
          ops[serial].state  = WAIT_RELEASE;
          if (payload[4*32]) inserted_by_shard[ops[serial].fp[227:226]]++;
          waiting_reply--;
        end
      end

      FULL: begin
        serial = operation_of(tag, kind);
        if (serial >= 0) begin
          fulls_seen++;
          fulls_by_shard[ops[serial].fp[227:226]]++;
          waiting_reply--;
          finish_operation(serial);
        end
      end

      RELEASE: begin
        serial = operation_of(tag, kind);
        if (serial >= 0) begin
          if (ops[serial].state != WAIT_RELEASE) fail(arrival, $sformatf("%s: RELEASE %04x before APPLIED", host_name(), tag));
          add_map_reference(ops[serial].token, ops[serial].fp, ops[serial].extent);
          references_released++;
          finish_operation(serial);
        end
      end

      FAILED: begin
        serial = operation_of(tag, kind);
        if (serial >= 0) begin
          failed_seen++;
          finish_operation(serial);
        end
      end

      PARKED: begin
        serial = operation_of(tag, kind);
        if (serial >= 0) begin
          ops[serial].handle = payload[7:0];
          if (int'(payload[7:0]) > max_handle) max_handle = int'(payload[7:0]);
          ops[serial].state  = WAIT_DROP;
          if (ops[serial].transmitted) begin
            parked_sent.push_back(ops[serial].sent_ps);
            parked_arrival.push_back(arrival);
          end
          waiting_reply--;
          if (ops[serial].relanding) send_landed(serial);
          else
            fork
              land_after_drop(serial);
            join_none
        end
      end

      DONE: begin
        serial = operation_of(tag, kind);
        if (serial >= 0) begin
          if (error_expected.exists(serial))
            fail(arrival, $sformatf("%s: DONE with count %0d for DEREFERENCE %04x, expected ERROR code %0d",
                                    host_name(), payload[31:0], tag, error_expected[serial]));
          dereferences_done++;
          finish_operation(serial);
        end
      end

      // A DEREFERENCE sent again after a core reset can find its entry removed or at zero, because whether its
      // first -1 was applied cannot always be told from the durable page. The record check judges those.
      ERROR: begin
        errors_seen++;
        serial = operation_of(tag, kind);
        if (serial >= 0 && error_expected.exists(serial)) begin
          if (payload[7:0] == error_expected[serial]) errors_as_expected++;
          else fail(arrival, $sformatf("%s: ERROR code %0d for tag %04x, expected code %0d", host_name(),
                                       payload[7:0], tag, error_expected[serial]));
        end else if (serial < 0 || !(ops[serial].resent && ops[serial].kind == DEREFERENCE &&
                                     (payload[7:0] == 8'd1 || payload[7:0] == 8'd2)))
          fail(arrival, $sformatf("%s: ERROR code %0d for tag %04x", host_name(), payload[7:0], tag));
        else
          resent_errors++;
        if (serial >= 0) begin
          if (ops[serial].state == WAIT_REPLY) waiting_reply--;
          finish_operation(serial);
        end
      end

      FREED: freed_seen++;

      REG_DATA: register_reply[tag] = payload[31:0];

      // A NOTICE(core reset) also follows a port coming up after our own link restart. Only one that comes
      // after the FPGA's link layer restarted, which a core reset does, starts a recovery.
      NOTICE: begin
        notices_seen++;
        notice_code.push_back(payload[7:0]);
        notice_value.push_back(payload[63:32]);
        notice_time.push_back(arrival);
        if (payload[7:0] == 8'd1 && reset_pending) begin
          reset_pending = 1'b0;
          fork
            recover_from_core_reset();
          join_none
        end
      end

      FILL_REQUEST: begin
        fill_open[tag] = payload[29:0];
        fill_request_bucket.push_back(payload[29:0]);
        fill_request_tag.push_back(tag);
        fill_request_time.push_back(arrival);
        fork
          answer_fill(tag, payload[29:0]);
        join_none
      end

      FLUSH: take_flush_chunk(tag, sub, payload);

      default: fail(arrival, $sformatf("%s: unexpected message %02x", host_name(), kind));
    endcase
  endtask

  // MAP
  function automatic void add_map_reference(input bit [15:0] token, input bit [255:0] fp, input bit [63:0] extent);
    if (!map_refs.exists(fp)) begin
      map_refs[fp]     = 0;
      map_dropping[fp] = 0;
      map_fps.push_back(fp);
    end
    map_refs[fp]++;
    map_extent[fp] = extent;
    record(now_ps(), $sformatf("%s map_add token=%04x fp=%064x extent=%016x", host_name(), token, fp, extent));
  endfunction

  task automatic land_after_drop(input int serial);
    bit [255:0] fp;
    #(longint'(map_delay_min_ns + $urandom_range(2 * map_delay_ns)) * 1000);
    while (landed_hold || recovering) #1000000;
    if (!ops.exists(serial) || ops[serial].state != WAIT_DROP) return;
    fp = ops[serial].fp;
    if (!ops[serial].dropped) begin
      map_refs[fp]--;
      map_dropping[fp]--;
      ops[serial].dropped = 1'b1;
      record(now_ps(), $sformatf("%s map_drop token=%04x fp=%064x", host_name(), ops[serial].token, fp));
    end
    send_landed(serial);
  endtask

  function automatic void report_open();
    int shown;
    shown = 0;
    foreach (ops[serial]) begin
      if (shown < 6)
        $display("  open h%0d %s token %04x state %0d transmitted %0d", HOST, message_name(ops[serial].kind),
                 ops[serial].token, ops[serial].state, ops[serial].transmitted);
      shown++;
    end
  endfunction

  function automatic void map_dump(input longint time_ps);
    foreach (map_refs[fp])
      if (map_refs[fp] != 0)
        record(time_ps, $sformatf("%s map fp=%064x extent=%016x refs=%0d", host_name(), fp, map_extent[fp],
                                  map_refs[fp]));
  endfunction

  // FILLS
  task automatic answer_fill(input bit [15:0] tag, input bit [29:0] bucket);
    page_t         page;
    logic [1023:0] chunk;
    #(longint'($urandom_range(2 * fill_delay_ns)) * 1000);
    while (bulk_hold) #100000;
    page = store_read(bucket);
    for (int c = 0; c < 4; c++) begin
      chunk = page[1024*c +: 1024];
      link.send(FILL_DATA, 2'(c), tag, 6'd32, chunk);
      fill_chunks_sent++;
    end
    fill_open.delete(tag);
    last_fill_tag    = int'(tag);
    last_fill_bucket = bucket;
  endtask

  // FLUSHES
  page_t     flush_image [bit [15:0]];
  int        flush_next_chunk [bit [15:0]];
  longint    flush_first_chunk [bit [15:0]];

  task automatic take_flush_chunk(input bit [15:0] tag, input bit [1:0] sub, input logic [1023:0] payload);
    if (sub == 2'd0) flush_next_chunk[tag] = 0;
    if (!flush_next_chunk.exists(tag) || flush_next_chunk[tag] != int'(sub)) begin
      fail(now_ps(), $sformatf("%s: FLUSH %04x chunk %0d out of order", host_name(), tag, sub));
      return;
    end
    if (sub == 2'd0) begin
      flush_image[tag]       = '0;
      flush_first_chunk[tag] = now_ps();
    end
    flush_image[tag][1024*sub +: 1024] = payload;
    flush_next_chunk[tag] = flush_next_chunk[tag] + 1;
    if (sub == 2'd3) begin
      flushes_pending[HOST]++;
      flush_open[tag] = {flush_image[tag][29:0], page_version(flush_image[tag])};
      flush_key.push_back({flush_image[tag][29:0], page_version(flush_image[tag])});
      flush_session.push_back(page_session(flush_image[tag]));
      flush_time.push_back(now_ps());
      flush_start_time.push_back(flush_first_chunk[tag]);
      fork
        apply_flush(tag, flush_image[tag]);
      join_none
      flush_next_chunk.delete(tag);
    end
  endtask

  task automatic apply_flush(input bit [15:0] tag, input page_t image);
    int            outcome;
    logic [1023:0] payload;
    #(longint'(flush_delay_min_ns + $urandom_range(2 * flush_delay_ns)) * 1000);
    if (flush_gate_on && image[29:0] == gate_bucket) begin
      flushes_gated++;
      while (flush_gate_on) #10000;
    end
    while (bulk_hold || gated_buckets.exists(image[29:0])) #100000;
    outcome = store_apply(now_ps(), HOST, image);
    while (ack_held_buckets.exists(image[29:0])) #100000;
    if (page_session(image) > 16'(max_session)) max_session = int'(page_session(image));
    if (outcome != 0) begin
      payload = '0;
      payload[29:0]   = image[29:0];
      payload[47:32]  = page_session(image);
      payload[95:64]  = page_version(image);
      link.send(FLUSH_ACK, 2'd0, tag, 6'd3, payload);
      flush_acks_sent++;
    end
    flush_open.delete(tag);
    flushes_pending[HOST]--;
  endtask

  // CORE RESET RECOVERY
  // When the FPGA's link layer restarts, everything not yet on the wire is withdrawn, because a queued LANDED
  // would name a row the new era never parked. On the NOTICE that follows, and once every live SoC has applied
  // the old era's flushes, SESSION is written and every unfinished change is judged from its durable entry. Only
  // then are the changes the entry lacks sent again, oldest token first, because a change sent again records a
  // newer token in its entry and would spoil the judgement of another.
  function automatic void withdraw_queued();
    link.send_queue0.delete();
    link.send_queue1.delete();
    link.send_queue2.delete();
    link.send_order0.delete();
    link.send_order1.delete();
    link.send_order2.delete();
    flush_next_chunk.delete();
    withdrawals++;
    recovering    = 1'b1;
    reset_pending = 1'b1;
  endfunction

  localparam int RELAND_TIMEOUT_US = 1000;

  // Age of a token against the sequence, larger is older.
  function automatic bit [15:0] token_age(input bit [15:0] token);
    return next_token - token;
  endfunction

  // Applied when the durable entry holds a token of this host at least as new as the change's own. For a landed
  // DEREFERENCE that is its LANDED token, and an absent entry or a token of 0 also counts as applied.
  function automatic bit change_applied(input operation_t op);
    page_t     page;
    int        k;
    bit [15:0] last;
    page = store_read(bucket_of(op.fp));
    k    = find_entry(page, op.fp);
    last = k >= 0 ? entry_last_token(page, k, HOST) : 16'd0;
    if (op.kind == REFERENCE) return op.transmitted && token_covers(last, op.token);
    return k < 0 || last == 16'd0 || token_covers(last, op.landed_token);
  endfunction

  task automatic recover_from_core_reset();
    int            other, resets, serial;
    int            serials [$], owed [$], unlanded [$];
    bit [15:0]     owed_token [$];
    operation_t    op;
    longint        deadline;
    core_resets++;
    core_reset_generation[HOST]++;
    other  = 1 - HOST;
    resets = link.stat_fpga_resets;

    // OLD SESSION DRAINED AT BOTH SOCS
    while (flushes_pending[HOST] != 0) #10000;
    while (soc_link_up[other] &&
           (core_reset_generation[other] < core_reset_generation[HOST] || flushes_pending[other] != 0)) #10000;
    while (session_hold) #100000;
    if (link.stat_fpga_resets != resets) return;
    fork
      write_register(REG_SESSION, 32'(max_session + 1));
    join_none

    // JUDGE EVERY UNFINISHED CHANGE
    foreach (ops[s]) serials.push_back(s);
    waiting_reply = 0;
    foreach (serials[i]) begin
      op = ops[serials[i]];
      if (op.kind == LOOKUP) begin
        ops.delete(serials[i]);
      end else if (op.kind == DEREFERENCE && !op.landed_sent && !op.relanding) begin
        unlanded.push_back(serials[i]);
        ops[serials[i]].state = WAIT_REPLY;
      end else if (!change_applied(op)) begin
        owed.push_back(serials[i]);
        owed_token.push_back(op.kind == REFERENCE ? op.token : op.landed_token);
      end else begin
        ops.delete(serials[i]);
        completed++;
        if (op.kind == REFERENCE) begin
          add_map_reference(op.token, op.fp, entry_extent(store_read(bucket_of(op.fp)),
                                                          find_entry(store_read(bucket_of(op.fp)), op.fp)));
          references_released++;
        end else begin
          dereferences_done++;
        end
      end
    end

    // OLDEST TOKEN FIRST
    for (int i = 1; i < owed.size(); i++)
      for (int j = i; j > 0 && token_age(owed_token[j]) > token_age(owed_token[j - 1]); j--) begin
        bit [15:0] token;
        serial            = owed[j];
        owed[j]           = owed[j - 1];
        owed[j - 1]       = serial;
        token             = owed_token[j];
        owed_token[j]     = owed_token[j - 1];
        owed_token[j - 1] = token;
      end

    // SEND AGAIN
    // A landed DEREFERENCE keeps its token, so its outcome can be matched with the first one, and the changes
    // behind it wait until its LANDED is queued. A later core reset abandons the rest, which stay unfinished.
    foreach (owed[i]) begin
      if (link.stat_fpga_resets != resets) return;
      op = ops[owed[i]];
      ops.delete(owed[i]);
      issue(op.kind, op.fp, op.extent, op.token);
      serial = next_serial - 1;
      ops[serial].resent = 1'b1;
      if (op.kind == DEREFERENCE) begin
        ops[serial].dropped      = 1'b1;
        ops[serial].relanding    = 1'b1;
        ops[serial].landed_token = op.landed_token;
        deadline = now_ps() + longint'(RELAND_TIMEOUT_US) * 1000000;
        while (ops.exists(serial) && link.stat_fpga_resets == resets && now_ps() < deadline)
          if (ops[serial].state != WAIT_REPLY) break;
          else #10000;
        if (ops.exists(serial) && link.stat_fpga_resets == resets && now_ps() >= deadline)
          fail(now_ps(), $sformatf("%s: no PARKED for DEREFERENCE %04x sent again after the core reset", host_name(),
                                   op.token));
      end
    end

    // A DEREFERENCE that never landed goes again as a new one.
    foreach (unlanded[i]) begin
      op = ops[unlanded[i]];
      ops.delete(unlanded[i]);
      issue(DEREFERENCE, op.fp, 64'd0, take_token());
      ops[next_serial - 1].dropped = op.dropped;
      ops[next_serial - 1].resent  = 1'b1;
    end
    recovering = 1'b0;
  endtask

endmodule
