`timescale 1ns/1ps
// Unit testbench of the hub with behavioural shards, host ports and register block.
module tb_hub;
  import nd_pkg::*;

  localparam real CLOCK_PERIOD = 10.666;   // ns, core clock

  logic clk = 1'b0;
  logic rst;
  always #(CLOCK_PERIOD / 2) clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // CHECKS
  int passed = 0;
  int failed = 0;

  task automatic check(input logic condition, input string name);
    if (condition === 1'b1) passed++;
    else begin
      failed++;
      $display("FAIL %0d: %s", cycle, name);
    end
  endtask

  // DUT SIGNALS
  logic [1:0]       link_up;
  logic [1:0]       port_rx_valid;
  logic [1:0]       port_rx_ready;
  logic [15:0]      port_rx_type;
  logic [3:0]       port_rx_sub;
  logic [31:0]      port_rx_tag;
  logic [11:0]      port_rx_len;
  logic [63:0]      port_rx_data;
  logic [1:0]       port_rx_last;
  logic [5:0]       port_rx_credit_return;
  logic [1:0]       port_rsp_valid, port_rsp_ready;
  logic [15:0]      port_rsp_type;
  logic [3:0]       port_rsp_sub;
  logic [31:0]      port_rsp_tag;
  logic [11:0]      port_rsp_len;
  logic [63:0]      port_rsp_data;
  logic [1:0]       port_rsp_last;
  logic [1:0]       port_blk_valid, port_blk_ready;
  logic [15:0]      port_blk_type;
  logic [3:0]       port_blk_sub;
  logic [31:0]      port_blk_tag;
  logic [11:0]      port_blk_len;
  logic [63:0]      port_blk_data;
  logic [1:0]       port_blk_last;
  logic [1:0]       port_peer_reset;

  logic [3:0]       shard_req_valid, shard_req_ready;
  logic [11:0]      shard_req_kind;
  logic [3:0]       shard_req_host;
  logic [63:0]      shard_req_token;
  logic [35:0]      shard_req_qidx;
  logic [31:0]      shard_req_handle;
  logic [1023:0]    shard_req_fp;
  logic [255:0]     shard_req_extent;
  logic [3:0]       shard_rsp_valid, shard_rsp_ready;
  logic [15:0]      shard_rsp_kind;
  logic [3:0]       shard_rsp_host;
  logic [63:0]      shard_rsp_token;
  logic [35:0]      shard_rsp_qidx;
  logic [31:0]      shard_rsp_handle;
  logic [255:0]     shard_rsp_extent;
  logic [127:0]     shard_rsp_count, shard_rsp_stamp;
  logic [3:0]       shard_rsp_inserted;
  logic [31:0]      shard_rsp_code, shard_rsp_epoch;
  logic [55:0]      shard_rsp_slot;
  logic [15:0]      shard_rsp_entry;
  logic [31:0]      shard_durable_epoch;
  logic [3:0]       shard_lost_valid, shard_lost_ready;
  logic [55:0]      shard_lost_slot;
  logic [15:0]      shard_lost_entry;
  logic [3:0]       shard_freed_valid, shard_freed_ready;
  logic [127:0]     shard_freed_word;
  logic [3:0]       shard_fill_req_valid, shard_fill_req_ready;
  logic [119:0]     shard_fill_req_bucket;
  logic [55:0]      shard_fill_req_slot;
  logic [3:0]       shard_fill_data_valid, shard_fill_data_ready;
  logic [55:0]      shard_fill_data_slot;
  logic [7:0]       shard_fill_data_chunk;
  logic [127:0]     shard_fill_data_word;
  logic [3:0]       shard_fill_data_last;
  logic [3:0]       shard_fill_done_valid, shard_fill_done_ready;
  logic [55:0]      shard_fill_done_slot;
  logic [3:0]       shard_flush_valid, shard_flush_ready, shard_flush_first, shard_flush_last, shard_flush_resend;
  logic [55:0]      shard_flush_slot;
  logic [119:0]     shard_flush_bucket;
  logic [127:0]     shard_flush_version, shard_flush_word;
  logic [3:0]       shard_resend_valid, shard_resend_ready;
  logic [55:0]      shard_resend_slot;
  logic [3:0]       shard_ack_valid, shard_ack_ready;
  logic [119:0]     shard_ack_bucket;
  logic [63:0]      shard_ack_session;
  logic [127:0]     shard_ack_version;
  logic [3:0]       shard_ack_result_valid, shard_ack_merged;
  logic             reg_req_valid, reg_req_ready, reg_req_write, reg_req_port;
  logic [15:0]      reg_req_tag, reg_req_addr;
  logic [31:0]      reg_req_data;
  logic             reg_rsp_valid, reg_rsp_ready, reg_rsp_port;
  logic [15:0]      reg_rsp_tag;
  logic [31:0]      reg_rsp_data;
  logic [15:0]      session;
  logic [15:0]      flush_timeout_us, fill_timeout_us;
  logic [1:0]       notice_core_reset, notice_sent;
  logic [15:0]      event_pulse;

  // LINK SIDE
  // Like the link port, the ready is low while the link is down, except to finish a message whose first
  // word was taken. The tests set port_rsp_ready and port_blk_ready as the link's willingness.
  logic [1:0] rsp_mid, blk_mid;
  logic [1:0] link_rsp_ready, link_blk_ready;
  logic [1:0] link_up_before;

  // With pair_ends set, the last beat of an image waits until the other port also shows one, so that both
  // images end in the same cycle.
  logic       pair_ends = 1'b0;
  logic [1:0] at_image_end, end_hold;

  always @* begin
    for (int p = 0; p < 2; p++)
      at_image_end[p] = port_blk_valid[p] && port_blk_last[p] && port_blk_type[8*p +: 8] == MSG_FLUSH &&
                        port_blk_sub[2*p +: 2] == 2'd3;
    end_hold = {2{pair_ends && at_image_end != 2'b11}} & at_image_end;
  end

  // With frame_period[p] set, port p starts a block message at most once in that many cycles, as the link does
  // when a reply frame goes between two frames.
  int         frame_period [2];
  int         frame_begin  [2];
  logic [1:0] pace_hold;

  initial begin
    frame_period = '{0, 0};
    frame_begin  = '{0, 0};
  end

  assign pace_hold[0] = frame_period[0] != 0 && !blk_mid[0] && cycle < frame_begin[0] + frame_period[0];
  assign pace_hold[1] = frame_period[1] != 0 && !blk_mid[1] && cycle < frame_begin[1] + frame_period[1];

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++)
      if (port_blk_valid[p] && link_blk_ready[p] && !blk_mid[p]) frame_begin[p] <= cycle;
  end

  assign link_rsp_ready = port_rsp_ready & (link_up | rsp_mid);
  assign link_blk_ready = port_blk_ready & (link_up | blk_mid) & ~end_hold & ~pace_hold;

  nd_hub dut (.*, .port_rsp_ready(link_rsp_ready), .port_blk_ready(link_blk_ready));

  // HOST SIDE: SENDING
  logic [31:0] tx_words [2][32];

  initial begin
    port_rx_valid = '0;
    port_rx_type  = '0;
    port_rx_sub   = '0;
    port_rx_tag   = '0;
    port_rx_len   = '0;
    port_rx_data  = '0;
    port_rx_last  = '0;
  end

  // Beats are driven after the falling edge; ready is sampled just before the rising edge that takes them.
  int rx_wait_max [2];

  task automatic send(input int p, input logic [7:0] kind, input logic [15:0] tag, input logic [1:0] sub,
                      input int len);
    int waited;
    for (int i = 0; i < len; i++) begin
      @(negedge clk);
      port_rx_valid[p]        = 1'b1;
      port_rx_type[8*p +: 8]  = kind;
      port_rx_tag[16*p +: 16] = tag;
      port_rx_sub[2*p +: 2]   = sub;
      port_rx_len[6*p +: 6]   = 6'(len);
      port_rx_data[32*p +: 32] = tx_words[p][i];
      port_rx_last[p]         = i == len - 1;
      #1;
      waited = 0;
      while (port_rx_ready[p] !== 1'b1) begin
        @(negedge clk);
        #1;
        waited++;
      end
      if (waited > rx_wait_max[p]) rx_wait_max[p] = waited;
    end
    @(negedge clk);
    port_rx_valid[p] = 1'b0;
    port_rx_last[p]  = 1'b0;
  endtask

  function automatic logic [255:0] make_fp(input logic [1:0] shard, input logic [31:0] id, input logic [7:0] flags);
    logic [255:0] fp;
    fp = {28'hA5C3F0E, shard, 2'b00, {5{id}}, id ^ 32'h5A5A5A5A, 6'd0, 4'(id % 10), id[13:0], flags};
    return fp;
  endfunction

  task automatic set_fp(input int p, input logic [255:0] fp);
    for (int k = 0; k < 8; k++) tx_words[p][k] = fp[255 - 32*k -: 32];
  endtask

  task automatic send_lookup(input int p, input logic [15:0] tag, input logic [255:0] fp);
    set_fp(p, fp);
    send(p, MSG_LOOKUP, tag, 2'd0, 8);
  endtask

  task automatic send_reference(input int p, input logic [15:0] tag, input logic [255:0] fp, input logic [63:0] extent);
    set_fp(p, fp);
    tx_words[p][8] = extent[63:32];
    tx_words[p][9] = extent[31:0];
    send(p, MSG_REFERENCE, tag, 2'd0, 10);
  endtask

  task automatic send_deref(input int p, input logic [15:0] tag, input logic [255:0] fp);
    set_fp(p, fp);
    send(p, MSG_DEREFERENCE, tag, 2'd0, 8);
  endtask

  task automatic send_landed(input int p, input logic [15:0] tag, input logic [7:0] handle);
    tx_words[p][0] = {24'd0, handle};
    send(p, MSG_LANDED, tag, 2'd0, 1);
  endtask

  function automatic logic [31:0] page_word(input logic [29:0] bucket, input int index);
    return {bucket[15:0], 8'hC0, 8'(index)};
  endfunction

  task automatic send_fill_data(input int p, input logic [15:0] tag, input logic [1:0] chunk, input logic [29:0] bucket);
    for (int i = 0; i < 32; i++) tx_words[p][i] = page_word(bucket, 32*chunk + i);
    send(p, MSG_FILL_DATA, tag, chunk, 32);
  endtask

  task automatic send_flush_ack(input int p, input logic [15:0] tag, input logic [29:0] bucket,
                                input logic [15:0] ack_session, input logic [31:0] version);
    tx_words[p][0] = {2'b00, bucket};
    tx_words[p][1] = {16'd0, ack_session};
    tx_words[p][2] = version;
    send(p, MSG_FLUSH_ACK, tag, 2'd0, 3);
  endtask

  // HOST SIDE: RECEIVING
  localparam int RSP_LOG = 16384;
  localparam int BLK_LOG = 4096;
  int          rsp_count [2];
  logic [7:0]  rsp_type  [2][RSP_LOG];
  logic [15:0] rsp_tag   [2][RSP_LOG];
  logic [5:0]  rsp_len   [2][RSP_LOG];
  logic [31:0] rsp_word  [2][RSP_LOG][12];
  int          rsp_cycle [2][RSP_LOG];
  int          rsp_index [2];
  int          blk_count [2];
  logic [7:0]  blk_type  [2][BLK_LOG];
  logic [15:0] blk_tag   [2][BLK_LOG];
  logic [1:0]  blk_sub   [2][BLK_LOG];
  logic [31:0] blk_word  [2][BLK_LOG][32];
  int          blk_cycle [2][BLK_LOG];
  int          blk_index [2];
  int          credits   [2][3];
  int          events    [16];
  int          fill_requests_taken;
  int          images_taken;
  int          paired_requests;           // cycles in which both ports took a fill offer
  int          paired_ends;               // cycles in which both ports ended an image
  int          grouped_resends;           // cycles with more than one re-send handshake
  int          copies_taken;              // images ended on a port whose bucket and version ended before
  int          paired_copy_ends;          // cycles in which both ports ended a copy

  // An image is taken as a copy when an image of the same bucket and version has already ended on a port. This
  // holds only while originals are not cut by a port loss, so only the event test reads these counts.
  localparam int KEY_LOG = 1024;
  logic [61:0] image_key [2];
  logic [61:0] ended_key [KEY_LOG];
  int          ended_count;
  logic [1:0]  copy_end;

  function automatic logic key_ended(input logic [61:0] key);
    for (int i = 0; i < ended_count && i < KEY_LOG; i++) if (ended_key[i] == key) return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    for (int p = 0; p < 2; p++) begin
      rsp_count[p] = 0;
      blk_count[p] = 0;
      rsp_index[p] = 0;
      blk_index[p] = 0;
      rx_wait_max[p] = 0;
      for (int k = 0; k < 3; k++) credits[p][k] = 0;
    end
    for (int k = 0; k < 16; k++) events[k] = 0;
    fill_requests_taken = 0;
    images_taken        = 0;
    paired_requests     = 0;
    paired_ends         = 0;
    grouped_resends     = 0;
    copies_taken        = 0;
    paired_copy_ends    = 0;
    ended_count         = 0;
  end

  always @(posedge clk) begin
    copy_end = '0;
    for (int p = 0; p < 2; p++) begin
      if (port_rsp_valid[p] && link_rsp_ready[p]) begin
        rsp_word[p][rsp_count[p]][rsp_index[p]] = port_rsp_data[32*p +: 32];
        rsp_index[p] = rsp_index[p] + 1;
        if (port_rsp_last[p]) begin
          rsp_type[p][rsp_count[p]]  = port_rsp_type[8*p +: 8];
          rsp_tag[p][rsp_count[p]]   = port_rsp_tag[16*p +: 16];
          rsp_len[p][rsp_count[p]]   = port_rsp_len[6*p +: 6];
          rsp_cycle[p][rsp_count[p]] = cycle;
          if (rsp_index[p] != int'(port_rsp_len[6*p +: 6])) begin
            failed++;
            $display("FAIL %0d: port %0d reply length %0d, %0d words", cycle, p, port_rsp_len[6*p +: 6], rsp_index[p]);
          end
          rsp_count[p] = rsp_count[p] + 1;
          rsp_index[p] = 0;
        end
      end
      if (port_blk_valid[p] && link_blk_ready[p]) begin
        blk_word[p][blk_count[p]][blk_index[p]] = port_blk_data[32*p +: 32];
        blk_index[p] = blk_index[p] + 1;
        if (port_blk_last[p]) begin
          blk_type[p][blk_count[p]]  = port_blk_type[8*p +: 8];
          blk_tag[p][blk_count[p]]   = port_blk_tag[16*p +: 16];
          blk_sub[p][blk_count[p]]   = port_blk_sub[2*p +: 2];
          blk_cycle[p][blk_count[p]] = cycle;
          blk_count[p] = blk_count[p] + 1;
          if (port_blk_type[8*p +: 8] == MSG_FILL_REQUEST) fill_requests_taken++;
          if (port_blk_type[8*p +: 8] == MSG_FLUSH && port_blk_sub[2*p +: 2] == 2'd0)
            image_key[p] = {blk_word[p][blk_count[p] - 1][0][29:0], blk_word[p][blk_count[p] - 1][1]};
          if (port_blk_type[8*p +: 8] == MSG_FLUSH && port_blk_sub[2*p +: 2] == 2'd3) begin
            images_taken++;
            if (key_ended(image_key[p])) begin
              copies_taken++;
              copy_end[p] = 1'b1;
            end else begin
              ended_key[ended_count % KEY_LOG] = image_key[p];
              ended_count++;
            end
          end
          blk_index[p] = 0;
        end
      end
      for (int k = 0; k < 3; k++) if (port_rx_credit_return[3*p + k]) credits[p][k]++;
    end
    for (int k = 0; k < 16; k++) if (event_pulse[k]) events[k]++;
    if ((dut.offer_valid & dut.offer_taken) == 2'b11) paired_requests++;
    if (dut.flush.image_end == 2'b11) paired_ends++;
    if (copy_end == 2'b11) paired_copy_ends++;
    if (3'(shard_resend_valid[0] && shard_resend_ready[0]) + 3'(shard_resend_valid[1] && shard_resend_ready[1]) +
        3'(shard_resend_valid[2] && shard_resend_ready[2]) + 3'(shard_resend_valid[3] && shard_resend_ready[3]) > 3'd1)
      grouped_resends++;
  end

  // first reply of a type and tag at or after index from, or -1
  function automatic int find_rsp(input int p, input int from, input logic [7:0] kind, input logic [15:0] tag);
    for (int i = from; i < rsp_count[p]; i++) if (rsp_type[p][i] == kind && rsp_tag[p][i] == tag) return i;
    return -1;
  endfunction

  function automatic int count_rsp(input int p, input int from, input logic [7:0] kind, input logic [15:0] tag);
    int n = 0;
    for (int i = from; i < rsp_count[p]; i++) if (rsp_type[p][i] == kind && rsp_tag[p][i] == tag) n++;
    return n;
  endfunction

  function automatic int find_blk(input int p, input int from, input logic [7:0] kind);
    for (int i = from; i < blk_count[p]; i++) if (blk_type[p][i] == kind) return i;
    return -1;
  endfunction

  task automatic wait_rsp(input int p, input int from, input logic [7:0] kind, input logic [15:0] tag,
                          input int limit, output int index);
    index = -1;
    for (int t = 0; t < limit && index < 0; t++) begin
      @(posedge clk);
      index = find_rsp(p, from, kind, tag);
    end
    @(negedge clk);
  endtask

  task automatic wait_blk(input int p, input int from, input logic [7:0] kind, input int limit, output int index);
    index = -1;
    for (int t = 0; t < limit && index < 0; t++) begin
      @(posedge clk);
      index = find_blk(p, from, kind);
    end
    @(negedge clk);
  endtask

  task automatic idle(input int n);
    repeat (n) @(posedge clk);
    @(negedge clk);
  endtask

  // PROTOCOL CHECKS
  // No message starts on a port that is down, a started message goes on to its end, and a beat offered but
  // not taken holds still unless the port went down before the message started.
  int   violations = 0;
  logic [1:0]  rsp_hold_valid, blk_hold_valid;
  logic [63:0] rsp_hold_data, blk_hold_data;
  logic [15:0] rsp_hold_type, blk_hold_type;
  logic [3:0]  req_hold_valid;
  logic [1023:0] req_hold_fp;

  always @(posedge clk) begin
    if (!rst) begin
      for (int p = 0; p < 2; p++) begin
        // The hub sees link_up through a register, so a message not yet started may still be shown in the
        // first cycle after link_up falls, but never later. The link side above takes no first word then.
        if (!link_up[p] && !link_up_before[p] &&
            ((port_rsp_valid[p] && !rsp_mid[p]) || (port_blk_valid[p] && !blk_mid[p]))) begin
          violations++;
          $display("VIOLATION %0d: port %0d offers a message while down", cycle, p);
        end
        if (rsp_hold_valid[p] && (link_up[p] || rsp_mid[p]) &&
            (!port_rsp_valid[p] || port_rsp_data[32*p +: 32] != rsp_hold_data[32*p +: 32] ||
             port_rsp_type[8*p +: 8] != rsp_hold_type[8*p +: 8])) begin
          violations++;
          $display("VIOLATION %0d: port %0d reply beat changed before it was taken", cycle, p);
        end
        if (blk_hold_valid[p] && (link_up[p] || blk_mid[p]) &&
            (!port_blk_valid[p] || port_blk_data[32*p +: 32] != blk_hold_data[32*p +: 32] ||
             port_blk_type[8*p +: 8] != blk_hold_type[8*p +: 8])) begin
          violations++;
          $display("VIOLATION %0d: port %0d block beat changed before it was taken", cycle, p);
        end
        if (port_rsp_valid[p] && link_rsp_ready[p]) rsp_mid[p] <= !port_rsp_last[p];
        if (port_blk_valid[p] && link_blk_ready[p]) blk_mid[p] <= !port_blk_last[p];
        rsp_hold_valid[p] <= port_rsp_valid[p] && !link_rsp_ready[p];
        blk_hold_valid[p] <= port_blk_valid[p] && !link_blk_ready[p];
      end
      for (int s = 0; s < 4; s++) begin
        if (req_hold_valid[s] && (!shard_req_valid[s] || shard_req_fp[256*s +: 256] != req_hold_fp[256*s +: 256])) begin
          violations++;
          $display("VIOLATION %0d: shard %0d request changed before it was taken", cycle, s);
        end
        req_hold_valid[s] <= shard_req_valid[s] && !shard_req_ready[s];
      end
      rsp_hold_data <= port_rsp_data;
      rsp_hold_type <= port_rsp_type;
      blk_hold_data <= port_blk_data;
      blk_hold_type <= port_blk_type;
      req_hold_fp   <= shard_req_fp;
      link_up_before <= link_up;
    end else begin
      link_up_before <= link_up;
      rsp_hold_valid <= '0;
      blk_hold_valid <= '0;
      rsp_mid        <= '0;
      blk_mid        <= '0;
      req_hold_valid <= '0;
    end
  end

  // SHARD STAND-INS
  // Replies follow the request kind and the low fingerprint byte: bit 0 gives ABSENT or FULL, bit 1 ERROR.
  localparam int REQ_LOG = 2048;
  int           req_count [4];
  logic [2:0]   req_kind  [4][REQ_LOG];
  logic         req_host  [4][REQ_LOG];
  logic [15:0]  req_token [4][REQ_LOG];
  logic [8:0]   req_qidx  [4][REQ_LOG];
  logic [7:0]   req_handle[4][REQ_LOG];
  logic [255:0] req_fp    [4][REQ_LOG];
  logic [63:0]  req_extent[4][REQ_LOG];
  int           req_cycle [4][REQ_LOG];
  int           reply_next [4];
  int           stamp [4];
  logic [7:0]   shard_epoch [4];
  logic [7:0]   durable [4];
  logic [3:0]   shard_stall;
  int           reply_latency;
  int           req_delay [4][REQ_LOG];

  // STRESS MODE
  // Seeded random back-pressure and delays on every shard-side handshake: request and acknowledgement
  // intake, answer delay, acknowledgement result, fill data, fill done and re-send requests.
  logic         stress = 1'b0;
  int           stress_seed = 1;
  logic [3:0]   stress_req_stall, stress_ack_stall, stress_fill_stall, stress_done_stall, stress_resend_stall;

  always @(posedge clk) begin
    if (stress) begin
      for (int s = 0; s < 4; s++) begin
        stress_req_stall[s]    <= ($urandom % 100) < 70;
        stress_ack_stall[s]    <= ($urandom % 100) < 80;
        stress_fill_stall[s]   <= ($urandom % 100) < 60;
        stress_done_stall[s]   <= ($urandom % 100) < 80;
        stress_resend_stall[s] <= ($urandom % 100) < 80;
      end
    end else begin
      stress_req_stall    <= '0;
      stress_ack_stall    <= '0;
      stress_fill_stall   <= '0;
      stress_done_stall   <= '0;
      stress_resend_stall <= '0;
    end
  end

  initial begin
    for (int s = 0; s < 4; s++) begin
      req_count[s]   = 0;
      reply_next[s]  = 0;
      stamp[s]       = 0;
      shard_epoch[s] = 8'd1;
      durable[s]     = 8'd0;
    end
    shard_stall   = '0;
    reply_latency = 4;
  end

  always @* begin
    for (int s = 0; s < 4; s++) shard_durable_epoch[8*s +: 8] = durable[s];
  end

  assign shard_req_ready = ~shard_stall & ~stress_req_stall;

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (shard_req_valid[s] && shard_req_ready[s]) begin
        req_kind[s][req_count[s]]   = shard_req_kind[3*s +: 3];
        req_host[s][req_count[s]]   = shard_req_host[s];
        req_token[s][req_count[s]]  = shard_req_token[16*s +: 16];
        req_qidx[s][req_count[s]]   = shard_req_qidx[9*s +: 9];
        req_handle[s][req_count[s]] = shard_req_handle[8*s +: 8];
        req_fp[s][req_count[s]]     = shard_req_fp[256*s +: 256];
        req_extent[s][req_count[s]] = shard_req_extent[64*s +: 64];
        req_cycle[s][req_count[s]]  = cycle;
        req_delay[s][req_count[s]]  = stress ? 4 + int'($urandom % 600) : reply_latency;
        req_count[s] = req_count[s] + 1;
      end
    end
  end

  int           r;
  logic [255:0] fp;
  logic [3:0]   kind;

  always @(posedge clk) begin
    if (rst) begin
      shard_rsp_valid <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (shard_rsp_valid[s] && shard_rsp_ready[s]) shard_rsp_valid[s] <= 1'b0;
        if ((!shard_rsp_valid[s] || shard_rsp_ready[s]) && reply_next[s] < req_count[s] &&
            cycle >= req_cycle[s][reply_next[s]] + req_delay[s][reply_next[s]]) begin
          r    = reply_next[s];
          fp   = req_fp[s][r];
          if (req_kind[s][r] == SREQ_LOOKUP)         kind = fp[0] ? SRSP_ABSENT : SRSP_HIT;
          else if (req_kind[s][r] == SREQ_REFERENCE) kind = fp[0] ? SRSP_FULL : fp[1] ? SRSP_ERROR : SRSP_APPLIED;
          else                                        kind = fp[1] ? SRSP_ERROR : SRSP_DECREMENTED;
          shard_rsp_valid[s]             <= 1'b1;
          shard_rsp_kind[4*s +: 4]       <= kind;
          shard_rsp_host[s]              <= req_host[s][r];
          shard_rsp_token[16*s +: 16]    <= req_token[s][r];
          shard_rsp_qidx[9*s +: 9]       <= req_qidx[s][r];
          shard_rsp_handle[8*s +: 8]     <= req_handle[s][r];
          shard_rsp_extent[64*s +: 64]   <= (req_kind[s][r] == SREQ_REFERENCE) ? req_extent[s][r] : fp[95:32];
          shard_rsp_count[32*s +: 32]    <= 32'd1000 + 32'(r);
          shard_rsp_stamp[32*s +: 32]    <= 32'(stamp[s]);
          shard_rsp_inserted[s]          <= fp[2];
          shard_rsp_code[8*s +: 8]       <= (req_kind[s][r] == SREQ_DECREMENT) ? ERR_UNDERFLOW : ERR_MEMORY;
          shard_rsp_epoch[8*s +: 8]      <= shard_epoch[s];
          shard_rsp_slot[14*s +: 14]     <= fp[21:8];
          shard_rsp_entry[4*s +: 4]      <= fp[25:22];
          stamp[s]      = stamp[s] + 1;
          reply_next[s] = reply_next[s] + 1;
        end
      end
    end
  end

  // lost changes and freed extents, raised by the tests. A FREED is ten words, the fingerprint from its top word,
  // then the extent high and low.
  int lost_accepted [4];
  int freed_taken [4];
  logic [319:0] shard_freed_record [4];
  int           shard_freed_left [4];
  initial begin
    shard_lost_valid  = '0;
    shard_freed_valid = '0;
    shard_lost_slot   = '0;
    shard_lost_entry  = '0;
    shard_freed_word  = '0;
    for (int s = 0; s < 4; s++) begin
      lost_accepted[s]    = 0;
      freed_taken[s]      = 0;
      shard_freed_left[s] = 0;
    end
  end

  task automatic raise_freed(input int s, input logic [255:0] fp, input logic [63:0] extent);
    shard_freed_record[s]       = {fp, extent};
    shard_freed_left[s]         = 10;
    shard_freed_word[32*s +: 32] = fp[255:224];
    shard_freed_valid[s]        = 1'b1;
  endtask

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (shard_lost_valid[s] && shard_lost_ready[s]) begin
        shard_lost_valid[s] <= 1'b0;
        lost_accepted[s] = lost_accepted[s] + 1;
      end
      if (shard_freed_valid[s] && shard_freed_ready[s]) begin
        shard_freed_record[s] = shard_freed_record[s] << 32;
        shard_freed_left[s]   = shard_freed_left[s] - 1;
        shard_freed_word[32*s +: 32] <= shard_freed_record[s][319:288];
        if (shard_freed_left[s] == 0) begin
          shard_freed_valid[s] <= 1'b0;
          freed_taken[s] = freed_taken[s] + 1;
        end
      end
    end
  end

  // fills
  int          fill_words [4];
  int          fill_chunks [4];
  logic [3:0]  fill_chunk_seen [4];
  logic [13:0] fill_chunk_slot [4];
  int          fill_bad_words [4];
  int          fill_done_count [4];
  logic [13:0] fill_done_last [4];
  logic [29:0] fill_expect_bucket [4];

  initial begin
    shard_fill_req_valid  = '0;
    shard_fill_req_bucket = '0;
    shard_fill_req_slot   = '0;
    for (int s = 0; s < 4; s++) begin
      fill_words[s] = 0;
      fill_chunks[s] = 0;
      fill_chunk_seen[s] = '0;
      fill_bad_words[s] = 0;
      fill_done_count[s] = 0;
    end
  end

  logic [3:0] fill_stall = '0;
  int         fill_release_at = 0;

  always @(posedge clk) if (fill_stall != '0 && fill_release_at != 0 && cycle >= fill_release_at) fill_stall <= '0;
  assign shard_fill_data_ready = ~stress_fill_stall & ~fill_stall;
  assign shard_fill_done_ready = ~stress_done_stall;

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (shard_fill_req_valid[s] && shard_fill_req_ready[s]) shard_fill_req_valid[s] <= 1'b0;
      if (shard_fill_data_valid[s] && shard_fill_data_ready[s]) begin
        if (shard_fill_data_word[32*s +: 32] !=
            page_word(fill_expect_bucket[s], 32*shard_fill_data_chunk[2*s +: 2] + (fill_words[s] % 32)))
          fill_bad_words[s] = fill_bad_words[s] + 1;
        fill_words[s] = fill_words[s] + 1;
        fill_chunk_slot[s] = shard_fill_data_slot[14*s +: 14];
        if (shard_fill_data_last[s]) begin
          fill_chunks[s] = fill_chunks[s] + 1;
          fill_chunk_seen[s][shard_fill_data_chunk[2*s +: 2]] = 1'b1;
        end
      end
      if (shard_fill_done_valid[s] && shard_fill_done_ready[s]) begin
        fill_done_count[s] = fill_done_count[s] + 1;
        fill_done_last[s]  = shard_fill_done_slot[14*s +: 14];
      end
    end
  end

  // flushes: queued images stream out one after another; a re-send request streams the recorded image again
  localparam int FLUSH_QUEUE = 64;
  logic [13:0] fq_slot    [4][FLUSH_QUEUE];
  logic [29:0] fq_bucket  [4][FLUSH_QUEUE];
  logic [31:0] fq_version [4][FLUSH_QUEUE];
  logic        fq_resend  [4][FLUSH_QUEUE];
  int          fq_head [4];
  int          fq_tail [4];
  int          fs_index [4];
  logic [3:0]  fs_active;
  logic [3:0]  auto_resend;
  int          first_offered [4];
  int          fq_taken_at [4][FLUSH_QUEUE];   // cycle the hub took the image's first beat
  int          resend_seen [4];
  logic [13:0] resend_last [4];
  // re-send requests taken, for the order of requests against streams
  localparam int RESEND_LOG = 256;
  int          resend_cycle [4][RESEND_LOG];
  logic [13:0] resend_slot_log [4][RESEND_LOG];
  // pages in flight at the shard, for its merge decision
  logic        inflight_valid   [4][32];
  logic [29:0] inflight_bucket  [4][32];
  logic [31:0] inflight_version [4][32];
  logic [13:0] inflight_slot    [4][32];
  int          acks_seen [4];
  int          merges [4];
  logic [15:0] ack_last_session [4];

  initial begin
    fs_active   = '0;
    auto_resend = '1;
    shard_ack_result_valid = '0;
    shard_ack_merged = '0;
    for (int s = 0; s < 4; s++) begin
      fq_head[s] = 0;
      fq_tail[s] = 0;
      fs_index[s] = 0;
      first_offered[s] = 0;
      resend_seen[s] = 0;
      acks_seen[s] = 0;
      merges[s] = 0;
      for (int k = 0; k < 32; k++) inflight_valid[s][k] = 1'b0;
    end
  end

  always @* begin
    for (int s = 0; s < 4; s++) begin
      shard_flush_valid[s]          = fs_active[s];
      shard_flush_first[s]          = fs_index[s] == 0;
      shard_flush_last[s]           = fs_index[s] == 127;
      shard_flush_resend[s]         = fq_resend[s][fq_head[s] % FLUSH_QUEUE];
      shard_flush_slot[14*s +: 14]  = fq_slot[s][fq_head[s] % FLUSH_QUEUE];
      shard_flush_bucket[30*s +: 30] = fq_bucket[s][fq_head[s] % FLUSH_QUEUE];
      shard_flush_version[32*s +: 32] = fq_version[s][fq_head[s] % FLUSH_QUEUE];
      shard_flush_word[32*s +: 32]  = (fs_index[s] == 0) ? {2'b00, fq_bucket[s][fq_head[s] % FLUSH_QUEUE]} :
                                      (fs_index[s] == 1) ? fq_version[s][fq_head[s] % FLUSH_QUEUE] :
                                      page_word(fq_bucket[s][fq_head[s] % FLUSH_QUEUE], fs_index[s]);
    end
  end

  task automatic queue_flush(input int s, input logic [13:0] slot, input logic [29:0] bucket,
                             input logic [31:0] version, input logic resend);
    fq_slot[s][fq_tail[s] % FLUSH_QUEUE]    = slot;
    fq_bucket[s][fq_tail[s] % FLUSH_QUEUE]  = bucket;
    fq_version[s][fq_tail[s] % FLUSH_QUEUE] = version;
    fq_resend[s][fq_tail[s] % FLUSH_QUEUE]  = resend;
    fq_tail[s] = fq_tail[s] + 1;
    if (!resend) begin
      for (int k = 0; k < 32; k++) begin
        if (!inflight_valid[s][k]) begin
          inflight_valid[s][k]   = 1'b1;
          inflight_bucket[s][k]  = bucket;
          inflight_version[s][k] = version;
          inflight_slot[s][k]    = slot;
          break;
        end
      end
    end
  endtask

  logic merged;
  logic [3:0] ack_result_pending;
  logic [3:0] ack_result_merged;
  int         ack_result_due [4];

  logic [3:0] resend_hold = '0;
  assign shard_resend_ready = ~stress_resend_stall & ~resend_hold;
  assign shard_ack_ready    = ~stress_ack_stall & ~ack_result_pending;

  initial ack_result_pending = '0;

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (shard_flush_valid[s] && shard_flush_first[s] && !shard_flush_ready[s]) first_offered[s] = first_offered[s] + 1;
      if (fs_active[s] && shard_flush_ready[s]) begin
        if (fs_index[s] == 0) fq_taken_at[s][fq_head[s] % FLUSH_QUEUE] = cycle;
        if (fs_index[s] == 127) begin
          fs_active[s] <= 1'b0;
          fs_index[s]  <= 0;
          fq_head[s]   <= fq_head[s] + 1;
        end else begin
          fs_index[s] <= fs_index[s] + 1;
        end
      end else if (!fs_active[s] && fq_head[s] != fq_tail[s]) begin
        fs_active[s] <= 1'b1;
        first_offered[s] = 0;
      end
      if (shard_resend_valid[s] && shard_resend_ready[s]) begin
        resend_cycle[s][resend_seen[s] % RESEND_LOG]    = cycle;
        resend_slot_log[s][resend_seen[s] % RESEND_LOG] = shard_resend_slot[14*s +: 14];
        resend_seen[s] = resend_seen[s] + 1;
        resend_last[s] = shard_resend_slot[14*s +: 14];
        if (auto_resend[s]) begin
          for (int k = 0; k < 32; k++) begin
            if (inflight_valid[s][k] && inflight_slot[s][k] == shard_resend_slot[14*s +: 14])
              queue_flush(s, inflight_slot[s][k], inflight_bucket[s][k], inflight_version[s][k], 1'b1);
          end
        end
      end
      shard_ack_result_valid[s] <= 1'b0;
      if (ack_result_pending[s] && cycle >= ack_result_due[s]) begin
        ack_result_pending[s] = 1'b0;
        shard_ack_result_valid[s] <= 1'b1;
        shard_ack_merged[s] <= ack_result_merged[s];
      end
      if (shard_ack_valid[s] && shard_ack_ready[s]) begin
        merged = 1'b0;
        acks_seen[s] = acks_seen[s] + 1;
        ack_last_session[s] = shard_ack_session[16*s +: 16];
        for (int k = 0; k < 32; k++) begin
          if (inflight_valid[s][k] && inflight_bucket[s][k] == shard_ack_bucket[30*s +: 30] &&
              inflight_version[s][k] == shard_ack_version[32*s +: 32]) begin
            inflight_valid[s][k] = 1'b0;
            merged = 1'b1;
          end
        end
        if (merged) merges[s] = merges[s] + 1;
        if (stress) begin
          ack_result_pending[s] = 1'b1;
          ack_result_merged[s]  = merged;
          ack_result_due[s]     = cycle + 1 + int'($urandom % 60);
        end else begin
          shard_ack_result_valid[s] <= 1'b1;
          shard_ack_merged[s] <= merged;
        end
      end
    end
  end

  // REGISTER BLOCK STAND-IN
  int reg_requests = 0;
  logic reg_pending;
  int   reg_due;
  initial begin
    reg_rsp_valid = 1'b0;
    reg_pending   = 1'b0;
  end
  assign reg_req_ready = !reg_pending;

  always @(posedge clk) begin
    if (reg_rsp_valid && reg_rsp_ready) reg_rsp_valid <= 1'b0;
    if (reg_req_valid && reg_req_ready) begin
      reg_requests++;
      reg_pending  <= 1'b1;
      reg_due      = cycle + 6;
      reg_rsp_port <= reg_req_port;
      reg_rsp_tag  <= reg_req_tag;
      reg_rsp_data <= reg_req_write ? reg_req_data : {reg_req_addr, 16'hBEEF};
    end
    if (reg_pending && cycle >= reg_due && !reg_rsp_valid) begin
      reg_rsp_valid <= 1'b1;
      reg_pending   <= 1'b0;
    end
  end

  // RESET
  // Counts cycles in which anything is accepted while the hub is in reset or clearing its tables.
  int rx_ready_in_reset = 0;
  always @(posedge clk) begin
    if (rst && (port_rx_ready != 2'b00 || shard_rsp_ready != 4'b0000 || shard_fill_req_ready != 4'b0000 ||
                shard_flush_ready != 4'b0000 || shard_freed_ready != 4'b0000 || reg_rsp_ready))
      rx_ready_in_reset++;
    if (!(dut.order_ready == 2'b11) && port_rx_ready != 2'b00) rx_ready_in_reset++;
  end

  task automatic reset_hub();
    rst = 1'b1;
    idle(4);
    @(negedge clk);
    rst = 1'b0;
    // release FIFO and parked-row clearing
    idle(600);
  endtask

  // TESTS
  `include "tb_hub_tests.svh"

  initial begin
    rst = 1'b1;
    link_up = 2'b11;
    port_rsp_ready = 2'b11;
    port_blk_ready = 2'b11;
    port_peer_reset = 2'b00;
    session = 16'h5E55;
    flush_timeout_us = 16'd40;
    fill_timeout_us  = 16'd30;
    notice_core_reset = 2'b11;
    reset_hub();
    run_tests();
    check(violations == 0, "no port or shard protocol violations");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
