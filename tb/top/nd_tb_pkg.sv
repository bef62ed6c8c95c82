`timescale 1ps / 1ps
// Shared state of the top-level testbench: record file, durable store, working set and statistics.
package nd_tb_pkg;

  typedef bit [4095:0] page_t;            // 128 words, word i in bits 32i+31:32i

  // MESSAGE CODES
  localparam bit [7:0] LOOKUP       = 8'h01;
  localparam bit [7:0] REFERENCE    = 8'h02;
  localparam bit [7:0] DEREFERENCE  = 8'h03;
  localparam bit [7:0] LANDED       = 8'h04;
  localparam bit [7:0] FILL_DATA    = 8'h05;
  localparam bit [7:0] FLUSH_ACK    = 8'h06;
  localparam bit [7:0] REG_WRITE    = 8'h07;
  localparam bit [7:0] REG_READ     = 8'h08;
  localparam bit [7:0] HIT          = 8'h41;
  localparam bit [7:0] ABSENT       = 8'h42;
  localparam bit [7:0] APPLIED      = 8'h43;
  localparam bit [7:0] FULL         = 8'h44;
  localparam bit [7:0] RELEASE      = 8'h45;
  localparam bit [7:0] FAILED       = 8'h46;
  localparam bit [7:0] PARKED       = 8'h47;
  localparam bit [7:0] DONE         = 8'h48;
  localparam bit [7:0] ERROR        = 8'h49;
  localparam bit [7:0] FREED        = 8'h4A;
  localparam bit [7:0] REG_DATA     = 8'h4B;
  localparam bit [7:0] NOTICE       = 8'h4C;
  localparam bit [7:0] FILL_REQUEST = 8'h51;
  localparam bit [7:0] FLUSH        = 8'h52;

  function automatic string message_name(input bit [7:0] code);
    case (code)
      LOOKUP:       return "LOOKUP";
      REFERENCE:    return "REFERENCE";
      DEREFERENCE:  return "DEREFERENCE";
      LANDED:       return "LANDED";
      FILL_DATA:    return "FILL_DATA";
      FLUSH_ACK:    return "FLUSH_ACK";
      REG_WRITE:    return "REG_WRITE";
      REG_READ:     return "REG_READ";
      HIT:          return "HIT";
      ABSENT:       return "ABSENT";
      APPLIED:      return "APPLIED";
      FULL:         return "FULL";
      RELEASE:      return "RELEASE";
      FAILED:       return "FAILED";
      PARKED:       return "PARKED";
      DONE:         return "DONE";
      ERROR:        return "ERROR";
      FREED:        return "FREED";
      REG_DATA:     return "REG_DATA";
      NOTICE:       return "NOTICE";
      FILL_REQUEST: return "FILL_REQUEST";
      FLUSH:        return "FLUSH";
      default:      return $sformatf("UNKNOWN_%02x", code);
    endcase
  endfunction

  // REGISTER ADDRESSES
  localparam bit [15:0] REG_SESSION = 16'h0008;
  localparam bit [15:0] REG_CONTROL = 16'h000C;
  localparam bit [15:0] REG_EPOCH_PERIOD = 16'h0010;
  localparam bit [15:0] REG_FLUSH_TIMEOUT = 16'h0018;
  localparam bit [15:0] REG_STATUS  = 16'h0020;

  // RECORD
  int record_fd;
  int failures;

  function automatic void record(input longint time_ps, input string line);
    if (record_fd != 0) $fwrite(record_fd, "%0d %s\n", time_ps, line);
  endfunction

  function automatic void fail(input longint time_ps, input string what);
    failures++;
    $display("TB FAIL at %0d ps: %s", time_ps, what);
  endfunction

  function automatic string word_list(input bit [4095:0] data, input int count);
    string text;
    text = "w=";
    for (int i = 0; i < count; i++) begin
      if (i != 0) text = {text, ","};
      text = {text, $sformatf("%08x", data[32*i +: 32])};
    end
    return text;
  endfunction

  // FINGERPRINTS AND PAGES
  function automatic bit [29:0] bucket_of(input bit [255:0] fp);
    return fp[255:226];
  endfunction

  function automatic page_t empty_page(input bit [29:0] bucket);
    page_t page;
    page = '0;
    page[29:0] = bucket;
    return page;
  endfunction

  function automatic bit [15:0] page_session(input page_t page);
    return page[2*32 + 16 +: 16];
  endfunction

  function automatic bit [31:0] page_version(input page_t page);
    return page[1*32 +: 32];
  endfunction

  function automatic bit [255:0] entry_fp(input page_t page, input int k);
    bit [255:0] fp;
    for (int j = 0; j < 8; j++) fp[255 - 32*j -: 32] = page[32*(8 + 12*k + j) +: 32];
    return fp;
  endfunction

  function automatic bit [63:0] entry_extent(input page_t page, input int k);
    return {page[32*(8 + 12*k + 8) +: 32], page[32*(8 + 12*k + 9) +: 32]};
  endfunction

  function automatic bit [15:0] entry_last_token(input page_t page, input int k, input int host);
    return page[32*(8 + 12*k + 11) + 16*host +: 16];
  endfunction

  // Entry index of fp in the page, or -1.
  function automatic int find_entry(input page_t page, input bit [255:0] fp);
    for (int k = 0; k < 10; k++)
      if (page[2*32 + k] && entry_fp(page, k) == fp) return k;
    return -1;
  endfunction

  // Token a is at least as new as token b (modulo 65536, 0 older than everything).
  function automatic bit token_covers(input bit [15:0] a, input bit [15:0] b);
    bit [15:0] difference;
    if (a == 16'd0) return 1'b0;
    difference = a - b;
    return difference == 16'd0 || difference < 16'd32768;
  endfunction

  // DURABLE STORE
  page_t store [bit [29:0]];
  int    max_session;                     // highest session ever set
  int    flushes_pending [2];             // images received and not yet applied, per SoC
  int    core_reset_generation [2];       // core resets each SoC has started to recover from
  bit    soc_link_up [2];

  function automatic page_t store_read(input bit [29:0] bucket);
    if (store.exists(bucket)) return store[bucket];
    return empty_page(bucket);
  endfunction

  // Compare-and-write on (session, version): 2 written, 1 equal and kept, 0 older and discarded.
  function automatic int store_apply(input longint time_ps, input int soc, input page_t image);
    page_t      current;
    bit [29:0]  bucket;
    bit [47:0]  key_new, key_old;
    string      head;
    bucket  = image[29:0];
    current = store_read(bucket);
    key_new = {page_session(image), page_version(image)};
    key_old = {page_session(current), page_version(current)};
    head = $sformatf("soc=%0d bucket=%0h session=%0h version=%0h", soc, bucket, page_session(image),
                     page_version(image));
    if (key_new > key_old) begin
      store[bucket] = image;
      record(time_ps, {"store write ", head, " ", word_list(image, 128)});
      return 2;
    end
    if (key_new == key_old) begin
      record(time_ps, {"store keep ", head});
      return 1;
    end
    record(time_ps, {"store discard ", head});
    return 0;
  endfunction

  function automatic void store_dump(input longint time_ps);
    foreach (store[bucket])
      record(time_ps, {$sformatf("store page bucket=%0h ", bucket), word_list(store[bucket], 128)});
  endfunction

  // WORKING SET
  // Fingerprints either host has referenced, buckets either host has touched.
  bit [255:0] known_fps [$];
  bit [29:0]  known_buckets [$];

  // LOOKUP STAGES INSIDE THE IMAGE
  // The testbench stamps each LOOKUP, keyed by host and token, where it crosses a unit boundary of nd_top: offered
  // and taken at the link's receive port, offered to and taken by its shard, offered and taken at the shard's
  // reply port, offered and taken at the link's reply port. STAGE_RX_AHEAD is the time the message before it on
  // the same port was taken completely. lookup_hit is decided when the shard's reply is taken.
  localparam int STAGE_RX_OFFER     = 0;
  localparam int STAGE_RX_TAKE      = 1;
  localparam int STAGE_SHARD_OFFER  = 2;
  localparam int STAGE_SHARD_IN     = 3;
  localparam int STAGE_REPLY_OFFER  = 4;
  localparam int STAGE_REPLY_TAKE   = 5;
  localparam int STAGE_TX_OFFER     = 6;
  localparam int STAGE_TX_TAKE      = 7;
  localparam int STAGE_RX_AHEAD     = 8;
  localparam int STAGES             = 9;

  bit     trace_latency;                     // print every cached lookup (+trace_latency)
  longint stage_time [int];                  // key * STAGES + stage
  bit     lookup_hit [int];                  // page cached for the whole time in the shard
  int     lookup_shard [int];
  bit [29:0] lookup_bucket [int];

  function automatic int lookup_key(input int host, input bit [15:0] token);
    return host * 65536 + int'(token);
  endfunction

  function automatic void note_stage(input int key, input int stage, input longint time_ps);
    if (!stage_time.exists(key * STAGES + stage)) stage_time[key * STAGES + stage] = time_ps;
  endfunction

  function automatic void forget_lookup(input int key);
    for (int stage = 0; stage < STAGES; stage++) stage_time.delete(key * STAGES + stage);
    lookup_hit.delete(key);
    lookup_shard.delete(key);
    lookup_bucket.delete(key);
  endfunction

  // LATENCY AND RATE
  // Cached lookups only: last request bit in to first reply bit out. Segments, in order:
  //   0 link receive      last bit in to the first word offered to the hub, less segment 1
  //   1 receive queue     the part of that in which the message ahead on the port was still being taken
  //   2 hub dispatch      first word offered to the request offered to the shard
  //   3 shard accept      to the shard taking it
  //   4 shard             to the shard offering the reply
  //   5 hub reply path    to the reply offered to the link (includes the shard's wait for the hub)
  //   6 link transmit     to the first reply bit out (includes the wait for the link's grant)
  localparam int HISTOGRAM_BINS = 10;        // 0.5 us each, last bin open
  localparam int SEGMENTS = 7;
  localparam string SEGMENT_NAMES [SEGMENTS] = '{"link_receive", "receive_queue", "hub_dispatch", "shard_accept",
                                                  "shard", "hub_reply", "link_transmit"};
  int     latency_count;
  longint latency_max_ps;
  longint latency_sum_ps;
  int     latency_histogram [HISTOGRAM_BINS];
  longint segment_sum_ps [SEGMENTS];
  longint segment_max_ps [SEGMENTS];
  longint segment_at_max_ps [SEGMENTS];      // segments of the slowest lookup
  int     lookups_missed, lookups_replayed, lookups_untracked;
  int     operations_done;
  longint rate_start_ps, rate_end_ps;
  int     rate_start_ops, rate_end_ops;

  function automatic void note_latency(input longint latency_ps, input longint segment_ps [SEGMENTS]);
    int bin;
    latency_count++;
    latency_sum_ps += latency_ps;
    if (latency_ps > latency_max_ps) begin
      latency_max_ps = latency_ps;
      segment_at_max_ps = segment_ps;
    end
    for (int i = 0; i < SEGMENTS; i++) begin
      segment_sum_ps[i] += segment_ps[i];
      if (segment_ps[i] > segment_max_ps[i]) segment_max_ps[i] = segment_ps[i];
    end
    bin = int'(latency_ps / 500000);
    if (bin >= HISTOGRAM_BINS) bin = HISTOGRAM_BINS - 1;
    latency_histogram[bin]++;
  endfunction

  // A cached LOOKUP: every stage seen, no unfinished fill of its page while it was in the shard, and its request
  // frame sent once. The arrival is the first bit of the reply at the pins.
  function automatic void note_lookup_latency(input int key, input longint sent_ps, input bit replayed,
                                              input longint arrival);
    longint segment_ps [SEGMENTS];
    longint at [STAGES];
    for (int stage = 0; stage < STAGES; stage++) begin
      if (!stage_time.exists(key * STAGES + stage) || !lookup_hit.exists(key) || sent_ps == 0) begin
        lookups_untracked++;
        forget_lookup(key);
        return;
      end
      at[stage] = stage_time[key * STAGES + stage];
    end
    if (!lookup_hit[key]) lookups_missed++;
    else if (replayed)    lookups_replayed++;
    else begin
      segment_ps[1] = at[STAGE_RX_AHEAD] > sent_ps ? at[STAGE_RX_AHEAD] - sent_ps : 0;
      segment_ps[0] = at[STAGE_RX_OFFER] - sent_ps - segment_ps[1];
      segment_ps[2] = at[STAGE_SHARD_OFFER] - at[STAGE_RX_OFFER];
      segment_ps[3] = at[STAGE_SHARD_IN] - at[STAGE_SHARD_OFFER];
      segment_ps[4] = at[STAGE_REPLY_OFFER] - at[STAGE_SHARD_IN];
      segment_ps[5] = at[STAGE_TX_OFFER] - at[STAGE_REPLY_OFFER];
      segment_ps[6] = arrival - at[STAGE_TX_OFFER];
      note_latency(arrival - sent_ps, segment_ps);
      if (trace_latency)
        $display("%0d ps: cached lookup host %0d token %04x shard %0d: %0.3f us, segments %0.3f %0.3f %0.3f %0.3f %0.3f %0.3f %0.3f",
                 arrival, key / 65536, key % 65536, lookup_shard[key], real'(arrival - sent_ps) / 1.0e6,
                 real'(segment_ps[0]) / 1.0e6, real'(segment_ps[1]) / 1.0e6, real'(segment_ps[2]) / 1.0e6,
                 real'(segment_ps[3]) / 1.0e6, real'(segment_ps[4]) / 1.0e6, real'(segment_ps[5]) / 1.0e6,
                 real'(segment_ps[6]) / 1.0e6);
    end
    forget_lookup(key);
  endfunction

endpackage
