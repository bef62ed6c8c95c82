// Dispatcher, response merger, ordering queues and fill and flush scheduler between the ports and the shards.
module nd_hub
  import nd_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // LINK PORTS
  input  logic [1:0]        link_up,
  input  logic [1:0]        port_rx_valid,
  output logic [1:0]        port_rx_ready,
  input  logic [2*8-1:0]    port_rx_type,
  input  logic [2*2-1:0]    port_rx_sub,
  input  logic [2*16-1:0]   port_rx_tag,
  input  logic [2*6-1:0]    port_rx_len,
  input  logic [2*32-1:0]   port_rx_data,
  input  logic [1:0]        port_rx_last,
  output logic [2*3-1:0]    port_rx_credit_return,
  output logic [1:0]        port_rsp_valid,
  input  logic [1:0]        port_rsp_ready,
  output logic [2*8-1:0]    port_rsp_type,
  output logic [2*2-1:0]    port_rsp_sub,
  output logic [2*16-1:0]   port_rsp_tag,
  output logic [2*6-1:0]    port_rsp_len,
  output logic [2*32-1:0]   port_rsp_data,
  output logic [1:0]        port_rsp_last,
  output logic [1:0]        port_blk_valid,
  input  logic [1:0]        port_blk_ready,
  output logic [2*8-1:0]    port_blk_type,
  output logic [2*2-1:0]    port_blk_sub,
  output logic [2*16-1:0]   port_blk_tag,
  output logic [2*6-1:0]    port_blk_len,
  output logic [2*32-1:0]   port_blk_data,
  output logic [1:0]        port_blk_last,
  input  logic [1:0]        port_peer_reset,

  // SHARD REQUESTS
  output logic [3:0]        shard_req_valid,
  input  logic [3:0]        shard_req_ready,
  output logic [4*3-1:0]    shard_req_kind,
  output logic [3:0]        shard_req_host,
  output logic [4*16-1:0]   shard_req_token,
  output logic [4*9-1:0]    shard_req_qidx,
  output logic [4*8-1:0]    shard_req_handle,
  output logic [4*256-1:0]  shard_req_fp,
  output logic [4*64-1:0]   shard_req_extent,

  // SHARD REPLIES
  input  logic [3:0]        shard_rsp_valid,
  output logic [3:0]        shard_rsp_ready,
  input  logic [4*4-1:0]    shard_rsp_kind,
  input  logic [3:0]        shard_rsp_host,
  input  logic [4*16-1:0]   shard_rsp_token,
  input  logic [4*9-1:0]    shard_rsp_qidx,
  input  logic [4*8-1:0]    shard_rsp_handle,
  input  logic [4*64-1:0]   shard_rsp_extent,
  input  logic [4*32-1:0]   shard_rsp_count,
  input  logic [4*32-1:0]   shard_rsp_stamp,
  input  logic [3:0]        shard_rsp_inserted,
  input  logic [4*8-1:0]    shard_rsp_code,
  input  logic [4*8-1:0]    shard_rsp_epoch,
  input  logic [4*14-1:0]   shard_rsp_slot,
  input  logic [4*4-1:0]    shard_rsp_entry,

  // SHARD DURABILITY, LOST CHANGES, FREED EXTENTS
  input  logic [4*8-1:0]    shard_durable_epoch,
  input  logic [3:0]        shard_lost_valid,
  output logic [3:0]        shard_lost_ready,
  input  logic [4*14-1:0]   shard_lost_slot,
  input  logic [4*4-1:0]    shard_lost_entry,
  input  logic [3:0]        shard_freed_valid,
  output logic [3:0]        shard_freed_ready,
  input  logic [4*32-1:0]   shard_freed_word,

  // SHARD FILLS
  input  logic [3:0]        shard_fill_req_valid,
  output logic [3:0]        shard_fill_req_ready,
  input  logic [4*30-1:0]   shard_fill_req_bucket,
  input  logic [4*14-1:0]   shard_fill_req_slot,
  output logic [3:0]        shard_fill_data_valid,
  input  logic [3:0]        shard_fill_data_ready,
  output logic [4*14-1:0]   shard_fill_data_slot,
  output logic [4*2-1:0]    shard_fill_data_chunk,
  output logic [4*32-1:0]   shard_fill_data_word,
  output logic [3:0]        shard_fill_data_last,
  output logic [3:0]        shard_fill_done_valid,
  input  logic [3:0]        shard_fill_done_ready,
  output logic [4*14-1:0]   shard_fill_done_slot,

  // SHARD FLUSHES
  input  logic [3:0]        shard_flush_valid,
  output logic [3:0]        shard_flush_ready,
  input  logic [3:0]        shard_flush_first,
  input  logic [3:0]        shard_flush_last,
  input  logic [3:0]        shard_flush_resend,
  input  logic [4*14-1:0]   shard_flush_slot,
  input  logic [4*30-1:0]   shard_flush_bucket,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4*32-1:0]   shard_flush_version,   // carried in the image itself
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4*32-1:0]   shard_flush_word,
  output logic [3:0]        shard_resend_valid,
  input  logic [3:0]        shard_resend_ready,
  output logic [4*14-1:0]   shard_resend_slot,
  output logic [3:0]        shard_ack_valid,
  input  logic [3:0]        shard_ack_ready,
  output logic [4*30-1:0]   shard_ack_bucket,
  output logic [4*16-1:0]   shard_ack_session,
  output logic [4*32-1:0]   shard_ack_version,
  input  logic [3:0]        shard_ack_result_valid,
  input  logic [3:0]        shard_ack_merged,

  // REGISTERS
  output logic              reg_req_valid,
  input  logic              reg_req_ready,
  output logic              reg_req_write,
  output logic              reg_req_port,
  output logic [15:0]       reg_req_tag,
  output logic [15:0]       reg_req_addr,
  output logic [31:0]       reg_req_data,
  input  logic              reg_rsp_valid,
  output logic              reg_rsp_ready,
  input  logic              reg_rsp_port,
  input  logic [15:0]       reg_rsp_tag,
  input  logic [31:0]       reg_rsp_data,

  // CONTROL AND STATUS
  input  logic [15:0]       session,
  input  logic [15:0]       flush_timeout_us,
  input  logic [15:0]       fill_timeout_us,
  input  logic [1:0]        notice_core_reset,
  output logic [1:0]        notice_sent,
  output logic [15:0]       event_pulse
);

  localparam logic [15:0] SESSION_ADDRESS = 16'h0008;

  // MICROSECOND TIMER
  // 93.75 cycles per microsecond: three periods of 94 cycles and one of 93.
  logic [6:0]  tick_count;
  logic [1:0]  tick_phase;
  logic [15:0] now_us;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_count <= '0;
      tick_phase <= '0;
      now_us     <= '0;
    end else if (tick_count == ((tick_phase == 2'd3) ? 7'd92 : 7'd93)) begin
      tick_count <= '0;
      tick_phase <= tick_phase + 2'd1;
      now_us     <= now_us + 16'd1;
    end else begin
      tick_count <= tick_count + 7'd1;
    end
  end

  // NOTICES
  // The core-reset level from the registers is honoured once; it re-arms when it has been seen low. A port
  // that comes up is announced by NOTICE(port up) on every port that is up at that moment.
  logic [1:0] notice_armed;
  logic [1:0] peer_owed;
  logic [1:0] notice_owed;
  logic [1:0] port_enable;
  logic [1:0] link_was_up;
  logic [1:0] port_up_owed [2];
  logic [1:0] port_up_sent [2];

  // The flush sender may start an image only while its port owes no NOTICE. The enable is registered, and a
  // peer reset in the current cycle clears it at once. It falls a cycle after link_up, so that link_up, which
  // comes from the port at the die's edge, does not reach the sender's start in the same cycle. A start in the
  // first cycle down is undone like one in the last cycle up, which the link does not grant either: the sender's
  // own registered view of the link aborts the image a cycle later, and the fill scanner asks again for a
  // FILL_REQUEST whose port is down.
  logic [1:0] port_enable_q;

  assign notice_owed = (notice_core_reset & notice_armed) | peer_owed;
  assign port_enable = port_enable_q & ~port_peer_reset;

  always_ff @(posedge clk) begin
    if (rst) port_enable_q <= '0;
    else     port_enable_q <= link_up & ~notice_owed;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      notice_armed    <= 2'b11;
      peer_owed       <= 2'b00;
      link_was_up     <= 2'b11;
      port_up_owed[0] <= 2'b00;
      port_up_owed[1] <= 2'b00;
    end else begin
      link_was_up <= link_up;
      for (int p = 0; p < 2; p++) begin
        if (notice_sent[p]) begin
          notice_armed[p] <= 1'b0;
          peer_owed[p]    <= 1'b0;
        end
        if (!notice_core_reset[p]) notice_armed[p] <= 1'b1;
        if (port_peer_reset[p]) peer_owed[p] <= 1'b1;
        for (int q = 0; q < 2; q++) begin
          if (link_up[q] && !link_was_up[q] && link_up[p]) port_up_owed[p][q] <= 1'b1;
          else if (port_up_sent[p][q] || !link_up[p]) port_up_owed[p][q] <= 1'b0;
        end
      end
    end
  end

  // SHARD-SIDE INPUT REGISTERS
  // Every stream from a shard enters through a register slice, so no shard output reaches the hub's logic
  // in the same cycle. Replies, lost changes and fill requests are slow and take a one-entry slice. Flush images
  // and freed extents stream at one word per cycle and take two entries.
  localparam int RSP_BITS = 201;

  logic [3:0]    rsp_valid, rsp_ready;
  logic [3:0]    rsp_kind [4];
  logic [3:0]    rsp_host;
  logic [63:0]   rsp_token;
  logic [35:0]   rsp_qidx;
  logic [31:0]   rsp_handle;
  logic [255:0]  rsp_extent;
  logic [127:0]  rsp_count, rsp_stamp;
  logic [3:0]    rsp_inserted;
  logic [31:0]   rsp_code, rsp_epoch;
  logic [55:0]   rsp_slot;
  logic [15:0]   rsp_entry;
  logic [15:0]   rsp_kind_bus;
  logic [3:0]    lost_valid, lost_ready;
  logic [55:0]   lost_slot_in;
  logic [15:0]   lost_entry_in;
  logic [3:0]    freed_valid, freed_ready;
  logic [127:0]  freed_word;
  logic [3:0]    fill_req_valid, fill_req_ready;
  logic [119:0]  fill_req_bucket;
  logic [55:0]   fill_req_slot;
  logic [3:0]    flush_valid, flush_ready, flush_first, flush_last, flush_resend;
  logic [55:0]   flush_slot;
  logic [119:0]  flush_bucket;
  logic [127:0]  flush_word;
  logic [31:0]   durable_epoch;

  always_ff @(posedge clk) durable_epoch <= shard_durable_epoch;

  for (genvar s = 0; s < 4; s++) begin : g_shard_in
    nd_skid #(.WIDTH(RSP_BITS), .SPARE(1'b0)) reply_slice (
      .clk(clk), .rst(rst),
      .in_valid(shard_rsp_valid[s]), .in_ready(shard_rsp_ready[s]),
      .in_data({shard_rsp_kind[4*s +: 4], shard_rsp_host[s], shard_rsp_token[16*s +: 16], shard_rsp_qidx[9*s +: 9],
                shard_rsp_handle[8*s +: 8], shard_rsp_extent[64*s +: 64], shard_rsp_count[32*s +: 32],
                shard_rsp_stamp[32*s +: 32], shard_rsp_inserted[s], shard_rsp_code[8*s +: 8],
                shard_rsp_epoch[8*s +: 8], shard_rsp_slot[14*s +: 14], shard_rsp_entry[4*s +: 4]}),
      .out_valid(rsp_valid[s]), .out_ready(rsp_ready[s]),
      .out_data({rsp_kind[s], rsp_host[s], rsp_token[16*s +: 16], rsp_qidx[9*s +: 9], rsp_handle[8*s +: 8],
                 rsp_extent[64*s +: 64], rsp_count[32*s +: 32], rsp_stamp[32*s +: 32], rsp_inserted[s],
                 rsp_code[8*s +: 8], rsp_epoch[8*s +: 8], rsp_slot[14*s +: 14], rsp_entry[4*s +: 4]}));
    assign rsp_kind_bus[4*s +: 4] = rsp_kind[s];

    nd_skid #(.WIDTH(18), .SPARE(1'b0)) lost_slice (
      .clk(clk), .rst(rst),
      .in_valid(shard_lost_valid[s]), .in_ready(shard_lost_ready[s]),
      .in_data({shard_lost_slot[14*s +: 14], shard_lost_entry[4*s +: 4]}),
      .out_valid(lost_valid[s]), .out_ready(lost_ready[s]),
      .out_data({lost_slot_in[14*s +: 14], lost_entry_in[4*s +: 4]}));

    nd_skid #(.WIDTH(32)) freed_slice (
      .clk(clk), .rst(rst),
      .in_valid(shard_freed_valid[s]), .in_ready(shard_freed_ready[s]), .in_data(shard_freed_word[32*s +: 32]),
      .out_valid(freed_valid[s]), .out_ready(freed_ready[s]), .out_data(freed_word[32*s +: 32]));

    nd_skid #(.WIDTH(44), .SPARE(1'b0)) fill_request_slice (
      .clk(clk), .rst(rst),
      .in_valid(shard_fill_req_valid[s]), .in_ready(shard_fill_req_ready[s]),
      .in_data({shard_fill_req_bucket[30*s +: 30], shard_fill_req_slot[14*s +: 14]}),
      .out_valid(fill_req_valid[s]), .out_ready(fill_req_ready[s]),
      .out_data({fill_req_bucket[30*s +: 30], fill_req_slot[14*s +: 14]}));

    nd_skid #(.WIDTH(79)) flush_slice (
      .clk(clk), .rst(rst),
      .in_valid(shard_flush_valid[s]), .in_ready(shard_flush_ready[s]),
      .in_data({shard_flush_first[s], shard_flush_last[s], shard_flush_resend[s], shard_flush_slot[14*s +: 14],
                shard_flush_bucket[30*s +: 30], shard_flush_word[32*s +: 32]}),
      .out_valid(flush_valid[s]), .out_ready(flush_ready[s]),
      .out_data({flush_first[s], flush_last[s], flush_resend[s], flush_slot[14*s +: 14], flush_bucket[30*s +: 30],
                 flush_word[32*s +: 32]}));
  end

  // PORT RECEIVE SIDES
  logic [1:0]   order_ready;
  logic [3:0]   head_valid [2];
  logic [3:0]   head_reference [2];
  logic [1:0]   port_grant;
  logic [1:0]   port_load_valid, port_load_last;
  logic [35:0]  port_load_word [2];
  logic [1:0]   deref_room, deref_valid, deref_first, deref_last, deref_credit;
  logic [63:0]  deref_word;
  logic [31:0]  deref_token;
  logic [1:0]   landed_valid;
  logic [35:0]  push_count [2];
  logic [35:0]  pop_count [2];
  logic [3:0]   queue_block [2];
  logic [15:0]  landed_handle;
  logic [31:0]  landed_token;
  logic [1:0]   fill_valid, fill_ready, fill_first, fill_last;
  logic [31:0]  fill_tag;
  logic [3:0]   fill_chunk;
  logic [63:0]  fill_word;
  logic [1:0]   ack_valid, ack_ready;
  logic [59:0]  ack_bucket;
  logic [31:0]  ack_session;
  logic [63:0]  ack_version;
  logic [1:0]   port_reg_valid, port_reg_ready, port_reg_write;
  logic [31:0]  port_reg_tag, port_reg_addr;
  logic [63:0]  port_reg_data;
  logic [1:0]   event_malformed, event_overrun;
  logic [1:0]   load_shard;

  // SESSION
  // The register block takes the first SESSION write after a core reset, in the cycle the hub hands it over;
  // the hub marks the same handshake, so both agree on when requests may have credit.
  logic session_open;

  always_ff @(posedge clk) begin
    if (rst) session_open <= 1'b0;
    else if (reg_req_valid && reg_req_ready && reg_req_write && reg_req_addr == SESSION_ADDRESS) session_open <= 1'b1;
  end

  for (genvar p = 0; p < 2; p++) begin : g_port_in
    nd_hub_port_in port_in (
      .clk(clk), .rst(rst), .hold(order_ready != 2'b11), .open(session_open),
      .rx_valid(port_rx_valid[p]), .rx_ready(port_rx_ready[p]), .rx_type(port_rx_type[8*p +: 8]),
      .rx_tag(port_rx_tag[16*p +: 16]), .rx_sub(port_rx_sub[2*p +: 2]), .rx_len(port_rx_len[6*p +: 6]),
      .rx_data(port_rx_data[32*p +: 32]), .rx_last(port_rx_last[p]),
      .credit_return(port_rx_credit_return[3*p +: 3]), .deref_credit(deref_credit[p]),
      .head_valid(head_valid[p]), .head_reference(head_reference[p]),
      .grant(port_grant[p]), .grant_shard(load_shard),
      .load_valid(port_load_valid[p]), .load_word(port_load_word[p]), .load_last(port_load_last[p]),
      .deref_room(deref_room[p]), .deref_valid(deref_valid[p]), .deref_first(deref_first[p]),
      .deref_last(deref_last[p]), .deref_word(deref_word[32*p +: 32]), .deref_token(deref_token[16*p +: 16]),
      .landed_valid(landed_valid[p]), .landed_handle(landed_handle[8*p +: 8]),
      .landed_token(landed_token[16*p +: 16]), .push_count(push_count[p]), .pop_count(pop_count[p]),
      .fill_valid(fill_valid[p]), .fill_ready(fill_ready[p]), .fill_first(fill_first[p]),
      .fill_last(fill_last[p]), .fill_tag(fill_tag[16*p +: 16]), .fill_chunk(fill_chunk[2*p +: 2]),
      .fill_word(fill_word[32*p +: 32]),
      .ack_valid(ack_valid[p]), .ack_ready(ack_ready[p]),
      .ack_bucket(ack_bucket[30*p +: 30]), .ack_session(ack_session[16*p +: 16]),
      .ack_version(ack_version[32*p +: 32]),
      .reg_valid(port_reg_valid[p]), .reg_ready(port_reg_ready[p]), .reg_write(port_reg_write[p]),
      .reg_tag(port_reg_tag[16*p +: 16]), .reg_addr(port_reg_addr[16*p +: 16]),
      .reg_data(port_reg_data[32*p +: 32]),
      .event_malformed(event_malformed[p]), .event_overrun(event_overrun[p]));
  end

  // ORDERING QUEUES
  logic [3:0]   release_ok [2];
  logic [35:0]  release_tail [2];
  logic [1:0]   push_valid;
  logic [1:0]   issue_want, order_grant;
  logic [3:0]   issue_shard;
  logic [15:0]  issue_row;
  logic [1:0]   order_load_valid, order_load_last;
  logic [35:0]  order_load_word [2];
  logic [1:0]   mark_valid;
  logic [1:0]   mark_shard;
  logic [8:0]   mark_qidx;
  logic [43:0]  mark_data;
  logic [1:0]   result_write, result_ready, result_state, result_state_ready;
  logic [10:0]  result_addr;
  logic [35:0]  result_data;
  logic         result_error;
  logic [7:0]   result_row;
  logic         lost_start;
  logic [1:0]   lost_shard;
  logic [13:0]  lost_slot;
  logic [3:0]   lost_entry;
  logic [1:0]   lost_done;
  logic [1:0]   release_msg_valid, release_msg_ready, release_msg_failed;
  logic [31:0]  release_msg_token;
  logic [1:0]   parked_msg_valid, parked_msg_ready;
  logic [3:0]   parked_msg_kind;
  logic [31:0]  parked_msg_token;
  logic [63:0]  parked_msg_word0, parked_msg_word1;
  logic [15:0]  parked_msg_handle;
  logic [1:0]   row_release;
  logic [15:0]  row_release_handle;
  logic [1:0]   event_landed_drop, event_release, event_failed, event_done;

  for (genvar h = 0; h < 2; h++) begin : g_order
    nd_hub_order order (
      .clk(clk), .rst(rst), .durable_epoch(durable_epoch), .ready(order_ready[h]),
      .release_ok(release_ok[h]), .release_tail(release_tail[h]),
      .push_valid(push_valid[h]), .push_shard(load_shard),
      .mark_valid(mark_valid[h]), .mark_shard(mark_shard), .mark_qidx(mark_qidx),
      .mark_data(mark_data),
      .deref_room(deref_room[h]), .deref_valid(deref_valid[h]), .deref_first(deref_first[h]),
      .deref_last(deref_last[h]), .deref_word(deref_word[32*h +: 32]), .deref_token(deref_token[16*h +: 16]),
      .landed_valid(landed_valid[h]), .landed_handle(landed_handle[8*h +: 8]),
      .landed_token(landed_token[16*h +: 16]), .push_count(push_count[h]), .pop_count(pop_count[h]),
      .queue_block(queue_block[h]),
      .issue_want(issue_want[h]), .issue_shard(issue_shard[2*h +: 2]), .issue_row(issue_row[8*h +: 8]),
      .issue_grant(order_grant[h]),
      .load_valid(order_load_valid[h]), .load_word(order_load_word[h]), .load_last(order_load_last[h]),
      .result_write(result_write[h]), .result_addr(result_addr), .result_data(result_data),
      .result_ready(result_ready[h]), .result_state(result_state[h]), .result_error(result_error),
      .result_row(result_row), .result_state_ready(result_state_ready[h]),
      .lost_start(lost_start), .lost_shard(lost_shard), .lost_slot(lost_slot), .lost_entry(lost_entry),
      .lost_done(lost_done[h]),
      .release_msg_valid(release_msg_valid[h]), .release_msg_ready(release_msg_ready[h]),
      .release_msg_failed(release_msg_failed[h]), .release_msg_token(release_msg_token[16*h +: 16]),
      .parked_msg_valid(parked_msg_valid[h]), .parked_msg_ready(parked_msg_ready[h]),
      .parked_msg_kind(parked_msg_kind[2*h +: 2]), .parked_msg_token(parked_msg_token[16*h +: 16]),
      .parked_msg_word0(parked_msg_word0[32*h +: 32]), .parked_msg_word1(parked_msg_word1[32*h +: 32]),
      .parked_msg_handle(parked_msg_handle[8*h +: 8]),
      .row_release(row_release[h]), .row_release_handle(row_release_handle[8*h +: 8]),
      .deref_credit(deref_credit[h]), .event_landed_drop(event_landed_drop[h]),
      .event_release(event_release[h]), .event_failed(event_failed[h]), .event_done(event_done[h]));
  end

  // DISPATCHER
  // One loader fills the shard request registers in turn: it picks a waiting request whose shard register is
  // free, from a port (LOOKUP, REFERENCE) or an ordering queue (the -1 of a landed DEREFERENCE), and the
  // source streams its words over one bus. A REFERENCE takes its release FIFO entry and a port request its
  // reply space when it is picked.
  logic [1:0]  reserve_ok;
  logic [3:0]  shard_free;
  logic        loading;
  logic [3:0]  source_any;        // sources: port 0, 1, ordering queue 0, 1
  logic [3:0]  source_ready;
  logic [1:0]  source_shard [4];
  logic        source_reference [4];
  logic [3:0]  source_mask;
  logic [3:0]  shard_mask [2];
  logic        pick_valid;
  logic [1:0]  pick_source;
  logic [3:0]  port_candidate [2];
  logic        load_bus_valid;
  logic        load_bus_last;
  logic [35:0] load_bus;
  logic [3:0]  load_index;
  logic [3:0]  shard_loading;

  assign shard_free = ~shard_req_valid & ~shard_loading & {4{!rst}};

  // Each source's candidate is chosen and registered, then one source is picked. Only the loader takes
  // queue heads and shard registers, and it picks nothing while it loads, so a registered candidate is
  // still good; an ordering queue that stopped asking is left out.
  always @* begin
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < 4; s++) begin
        port_candidate[p][s] = head_valid[p][s] && shard_free[s] && reserve_ok[p] && !queue_block[p][s] &&
                               (!head_reference[p][s] || release_ok[p][s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      source_any[p]   <= port_candidate[p] != '0;
      source_shard[p] <= '0;
      for (int s = 3; s >= 0; s--) if (port_candidate[p][s]) source_shard[p] <= 2'(s);
      for (int s = 3; s >= 0; s--) if (port_candidate[p][s] && shard_mask[p][s]) source_shard[p] <= 2'(s);
      source_any[2 + p]   <= issue_want[p] && shard_free[issue_shard[2*p +: 2]] && reserve_ok[p];
      source_shard[2 + p] <= issue_shard[2*p +: 2];
    end
  end

  always @* begin
    for (int p = 0; p < 2; p++) begin
      source_ready[p]         = source_any[p];
      source_ready[2 + p]     = source_any[2 + p] && issue_want[p];
      source_reference[p]     = head_reference[p][source_shard[p]];
      source_reference[2 + p] = 1'b0;
    end
    pick_valid  = !loading && !rst && source_ready != '0;
    pick_source = '0;
    for (int i = 3; i >= 0; i--) if (source_ready[i]) pick_source = 2'(i);
    for (int i = 3; i >= 0; i--) if (source_ready[i] && source_mask[i]) pick_source = 2'(i);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loading       <= 1'b0;
      port_grant    <= '0;
      order_grant   <= '0;
      push_valid    <= '0;
      source_mask   <= '1;
      shard_mask[0] <= '1;
      shard_mask[1] <= '1;
      shard_loading <= '0;
    end else begin
      port_grant  <= '0;
      order_grant <= '0;
      push_valid  <= '0;
      if (pick_valid) begin
        loading     <= 1'b1;
        load_shard  <= source_shard[pick_source];
        source_mask <= 4'b1110 << pick_source;
        shard_loading[source_shard[pick_source]] <= 1'b1;
        if (pick_source[1]) order_grant[pick_source[0]] <= 1'b1;
        else begin
          port_grant[pick_source[0]] <= 1'b1;
          push_valid[pick_source[0]] <= source_reference[pick_source];
          shard_mask[pick_source[0]] <= 4'b1110 << source_shard[pick_source];
        end
      end
      if (load_bus_valid && load_bus_last) begin
        loading       <= 1'b0;
        shard_loading <= '0;
      end
    end
  end

  // request kind, host, position and row, set in the shard register a cycle after the pick
  logic        picked_valid;
  logic [1:0]  picked_source;
  logic [1:0]  picked_shard;
  logic        picked_reference;
  logic [7:0]  picked_row;
  logic [2:0]  pick_kind;
  logic [8:0]  pick_qidx;
  logic [7:0]  pick_handle;

  always_ff @(posedge clk) begin
    if (rst) picked_valid <= 1'b0;
    else     picked_valid <= pick_valid;
    picked_source    <= pick_source;
    picked_shard     <= source_shard[pick_source];
    picked_reference <= source_reference[pick_source];
    picked_row       <= issue_row[8*pick_source[0] +: 8];
  end

  always @* begin
    if (picked_source[1]) begin
      pick_kind   = SREQ_DECREMENT;
      pick_qidx   = {1'b0, picked_row};
      pick_handle = CLASS_DECREMENT;
    end else begin
      pick_kind   = picked_reference ? SREQ_REFERENCE : SREQ_LOOKUP;
      pick_qidx   = picked_reference ? release_tail[picked_source[0]][9*picked_shard +: 9] : 9'd0;
      pick_handle = picked_reference ? CLASS_REFERENCE : CLASS_LOOKUP;
    end
  end

  // the load bus: only the granted source streams, so the sources are simply gated and ORed
  always_ff @(posedge clk) begin
    if (rst) begin
      load_bus_valid <= 1'b0;
      load_bus_last  <= 1'b0;
    end else begin
      load_bus_valid <= |{order_load_valid, port_load_valid};
      load_bus_last  <= |{order_load_last, port_load_last};
    end
    load_bus <= (port_load_word[0]  & {36{port_load_valid[0]}})  | (port_load_word[1]  & {36{port_load_valid[1]}}) |
                (order_load_word[0] & {36{order_load_valid[0]}}) | (order_load_word[1] & {36{order_load_valid[1]}});
    if (picked_valid) load_index <= '0;
    else if (load_bus_valid) load_index <= load_index + 4'd1;
  end

  // SHARD REQUEST REGISTERS
  for (genvar s = 0; s < 4; s++) begin : g_request
    logic         picked;
    logic         word;
    logic [2:0]   kind;
    logic         host;
    logic [15:0]  token;
    logic [8:0]   qidx;
    logic [7:0]   handle;
    logic [255:0] fp;
    logic [63:0]  extent;

    assign picked = picked_valid && picked_shard == 2'(s);
    assign word   = load_bus_valid && shard_loading[s];

    assign shard_req_kind[3*s +: 3]     = kind;
    assign shard_req_host[s]            = host;
    assign shard_req_token[16*s +: 16]  = token;
    assign shard_req_qidx[9*s +: 9]     = qidx;
    assign shard_req_handle[8*s +: 8]   = handle;
    assign shard_req_fp[256*s +: 256]   = fp;
    assign shard_req_extent[64*s +: 64] = extent;

    always_ff @(posedge clk) begin
      if (rst) begin
        shard_req_valid[s] <= 1'b0;
      end else begin
        if (shard_req_valid[s] && shard_req_ready[s]) shard_req_valid[s] <= 1'b0;
        if (word && load_bus_last) shard_req_valid[s] <= 1'b1;
      end
      if (picked) begin
        kind   <= pick_kind;
        host   <= picked_source[0];
        qidx   <= pick_qidx;
        handle <= pick_handle;
      end
      if (word) begin
        for (int k = 0; k < 4; k++) if (load_index == 4'(k)) token[4*k +: 4] <= load_bus[35:32];
        for (int k = 0; k < 8; k++) if (load_index == 4'(k)) fp[224 - 32*k +: 32] <= load_bus[31:0];
      end
      // The extent is cleared with the flops' own reset when a request is picked; it never coincides with
      // a word of the request.
      if (picked) extent <= '0;
      else if (word && load_index == 4'd8) extent[63:32] <= load_bus[31:0];
      else if (word && load_index == 4'd9) extent[31:0]  <= load_bus[31:0];
    end
  end

  // LOST CHANGES
  // One notice at a time: hold the shard's replies, let the writer finish the one in hand, scan both hosts,
  // then accept.
  localparam logic [1:0] LOST_IDLE  = 2'd0;
  localparam logic [1:0] LOST_DRAIN = 2'd1;
  localparam logic [1:0] LOST_SCAN  = 2'd2;
  localparam logic [1:0] LOST_ACK   = 2'd3;

  logic [1:0] lost_state;
  logic [1:0] lost_seen;
  logic [3:0] lost_hold;
  logic [3:0] rsp_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      lost_state       <= LOST_IDLE;
      lost_hold        <= '0;
      lost_start       <= 1'b0;
      lost_ready       <= '0;
      lost_seen        <= '0;
      lost_shard       <= '0;
    end else begin
      lost_start       <= 1'b0;
      lost_ready       <= '0;
      case (lost_state)
        LOST_IDLE: begin
          for (int s = 3; s >= 0; s--) begin
            if (lost_valid[s] && !lost_ready[s]) begin
              lost_shard   <= 2'(s);
              lost_slot    <= lost_slot_in[14*s +: 14];
              lost_entry   <= lost_entry_in[4*s +: 4];
              lost_hold    <= '0;
              lost_hold[s] <= 1'b1;
              lost_state   <= LOST_DRAIN;
            end
          end
        end
        LOST_DRAIN: begin
          if (!rsp_busy[lost_shard]) begin
            lost_start <= 1'b1;
            lost_seen  <= '0;
            lost_state <= LOST_SCAN;
          end
        end
        LOST_SCAN: begin
          if ((lost_seen | lost_done) == 2'b11) begin
            lost_ready[lost_shard] <= 1'b1;
            lost_state <= LOST_ACK;
          end
          lost_seen <= lost_seen | lost_done;
        end
        default: begin
          lost_hold  <= '0;
          lost_state <= LOST_IDLE;
        end
      endcase
    end
  end

  // REGISTER PACKETS
  // One request per port in flight, so its REG_DATA always has a holding register.
  logic [1:0]  reg_outstanding;
  logic [1:0]  reg_data_valid;
  logic [31:0] reg_data_tag;
  logic [63:0] reg_data_word;
  logic [1:0]  reg_data_take;
  logic        reg_pick;
  logic [1:0]  reg_eligible;

  assign reg_eligible = port_reg_valid & ~reg_outstanding;
  assign reg_pick     = !reg_eligible[0];

  always @* begin
    port_reg_ready = '0;
    if (!reg_req_valid && reg_eligible != 2'b00) port_reg_ready[reg_pick] = 1'b1;
  end

  assign reg_rsp_ready = !rst && !reg_data_valid[reg_rsp_port];

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_req_valid   <= 1'b0;
      reg_outstanding <= '0;
      reg_data_valid  <= '0;
    end else begin
      if (reg_req_valid && reg_req_ready) reg_req_valid <= 1'b0;
      if (port_reg_ready != 2'b00) begin
        reg_req_valid <= 1'b1;
        reg_req_port  <= reg_pick;
        reg_req_write <= port_reg_write[reg_pick];
        reg_req_tag   <= port_reg_tag[16*reg_pick +: 16];
        reg_req_addr  <= port_reg_addr[16*reg_pick +: 16];
        reg_req_data  <= port_reg_data[32*reg_pick +: 32];
        reg_outstanding[reg_pick] <= 1'b1;
      end
      for (int p = 0; p < 2; p++) begin
        if (reg_data_take[p]) begin
          reg_data_valid[p]  <= 1'b0;
          reg_outstanding[p] <= 1'b0;
        end
      end
      if (reg_rsp_valid && reg_rsp_ready) begin
        reg_data_valid[reg_rsp_port] <= 1'b1;
        reg_data_tag[16*reg_rsp_port +: 16]  <= reg_rsp_tag;
        reg_data_word[32*reg_rsp_port +: 32] <= reg_rsp_data;
      end
    end
  end

  // RESPONSE MERGER AND REPLY QUEUES
  logic [1:0]  queue_room, queue_room_freed, queue_write, queue_end, queue_unreserve;
  logic [35:0] queue_data;
  logic [1:0]  freed_sent;

  nd_hub_writer writer (
    .clk(clk), .rst(rst), .link_up(link_up),
    .rsp_valid(rsp_valid), .rsp_ready(rsp_ready), .rsp_hold(lost_hold | lost_valid),
    .rsp_kind(rsp_kind_bus), .rsp_host(rsp_host), .rsp_token(rsp_token), .rsp_qidx(rsp_qidx),
    .rsp_handle(rsp_handle), .rsp_extent(rsp_extent), .rsp_count(rsp_count),
    .rsp_stamp(rsp_stamp), .rsp_inserted(rsp_inserted), .rsp_code(rsp_code),
    .rsp_epoch(rsp_epoch), .rsp_slot(rsp_slot), .rsp_entry(rsp_entry), .rsp_busy(rsp_busy),
    .freed_valid(freed_valid), .freed_ready(freed_ready), .freed_word(freed_word), .freed_sent(freed_sent),
    .release_valid(release_msg_valid), .release_ready(release_msg_ready), .release_failed(release_msg_failed),
    .release_token(release_msg_token),
    .parked_valid(parked_msg_valid), .parked_ready(parked_msg_ready), .parked_kind(parked_msg_kind),
    .parked_token(parked_msg_token), .parked_word0(parked_msg_word0), .parked_word1(parked_msg_word1),
    .parked_handle(parked_msg_handle),
    .reg_valid(reg_data_valid), .reg_ready(reg_data_take), .reg_tag(reg_data_tag), .reg_data(reg_data_word),
    .queue_room(queue_room), .queue_room_freed(queue_room_freed), .queue_write(queue_write),
    .queue_data(queue_data), .queue_end(queue_end), .queue_unreserve(queue_unreserve),
    .mark_valid(mark_valid), .mark_shard(mark_shard), .mark_qidx(mark_qidx), .mark_data(mark_data),
    .result_write(result_write), .result_ready(result_ready), .result_addr(result_addr),
    .result_data(result_data), .result_state(result_state), .result_state_ready(result_state_ready),
    .result_error(result_error), .result_row(result_row));

  logic [1:0] event_notice;

  for (genvar p = 0; p < 2; p++) begin : g_reply_path
    nd_hub_reply reply (
      .clk(clk), .rst(rst), .link_up(link_up[p]), .session(session),
      .notice_owed(notice_owed[p]), .notice_sent(notice_sent[p]),
      .port_up_owed(port_up_owed[p]), .port_up_sent(port_up_sent[p]),
      .reserve_ok(reserve_ok[p]), .reserve_request(port_grant[p]), .unreserve(queue_unreserve[p]),
      .room(queue_room[p]), .room_freed(queue_room_freed[p]),
      .write(queue_write[p]), .write_data(queue_data), .write_end(queue_end[p]),
      .row_release(row_release[p]), .row_release_handle(row_release_handle[8*p +: 8]),
      .rsp_valid(port_rsp_valid[p]), .rsp_ready(port_rsp_ready[p]), .rsp_type(port_rsp_type[8*p +: 8]),
      .rsp_sub(port_rsp_sub[2*p +: 2]), .rsp_tag(port_rsp_tag[16*p +: 16]), .rsp_len(port_rsp_len[6*p +: 6]),
      .rsp_data(port_rsp_data[32*p +: 32]), .rsp_last(port_rsp_last[p]));
    assign event_notice[p] = notice_sent[p] || port_up_sent[p] != 2'b00;
  end

  // FILL AND FLUSH SCHEDULER
  logic [1:0]  offer_valid, offer_taken;
  logic [31:0] offer_tag;
  logic [59:0] offer_bucket;
  logic        event_stale, event_duplicate, event_fill_resend, event_discard;
  logic [1:0]  event_fill_request, event_flush_sent;
  logic [2:0]  event_flush_resend, event_ack;

  nd_hub_fill fill (
    .clk(clk), .rst(rst), .link_up(link_up), .now_us(now_us), .timeout_us(fill_timeout_us),
    .req_valid(fill_req_valid), .req_ready(fill_req_ready), .req_bucket(fill_req_bucket),
    .req_slot(fill_req_slot),
    .offer_valid(offer_valid), .offer_taken(offer_taken), .offer_tag(offer_tag), .offer_bucket(offer_bucket),
    .data_valid(fill_valid), .data_ready(fill_ready), .data_first(fill_first), .data_last(fill_last),
    .data_tag(fill_tag), .data_chunk(fill_chunk), .data_word(fill_word),
    .fill_data_valid(shard_fill_data_valid), .fill_data_ready(shard_fill_data_ready),
    .fill_data_slot(shard_fill_data_slot), .fill_data_chunk(shard_fill_data_chunk),
    .fill_data_word(shard_fill_data_word), .fill_data_last(shard_fill_data_last),
    .fill_done_valid(shard_fill_done_valid), .fill_done_ready(shard_fill_done_ready),
    .fill_done_slot(shard_fill_done_slot),
    .event_stale(event_stale), .event_duplicate(event_duplicate), .event_resend(event_fill_resend),
    .event_request(event_fill_request));

  nd_hub_flush flush (
    .clk(clk), .rst(rst), .link_up(link_up), .port_enable(port_enable), .peer_reset(port_peer_reset),
    .now_us(now_us),
    .timeout_us(flush_timeout_us),
    .flush_valid(flush_valid), .flush_ready(flush_ready), .flush_first(flush_first),
    .flush_last(flush_last), .flush_resend(flush_resend), .flush_slot(flush_slot),
    .flush_bucket(flush_bucket),
    .flush_word(flush_word),
    .resend_valid(shard_resend_valid), .resend_ready(shard_resend_ready), .resend_slot(shard_resend_slot),
    .ack_valid(ack_valid), .ack_ready(ack_ready), .ack_bucket(ack_bucket),
    .ack_session(ack_session), .ack_version(ack_version),
    .shard_ack_valid(shard_ack_valid), .shard_ack_ready(shard_ack_ready), .shard_ack_bucket(shard_ack_bucket),
    .shard_ack_session(shard_ack_session), .shard_ack_version(shard_ack_version),
    .ack_result_valid(shard_ack_result_valid), .ack_merged(shard_ack_merged),
    .offer_valid(offer_valid), .offer_taken(offer_taken), .offer_tag(offer_tag), .offer_bucket(offer_bucket),
    .blk_valid(port_blk_valid), .blk_ready(port_blk_ready), .blk_type(port_blk_type), .blk_sub(port_blk_sub),
    .blk_tag(port_blk_tag), .blk_len(port_blk_len), .blk_data(port_blk_data), .blk_last(port_blk_last),
    .event_sent(event_flush_sent), .event_resend(event_flush_resend), .event_discard(event_discard),
    .event_ack(event_ack));

  // EVENT PULSES
  // Both ports, or up to four shards, can raise the same event in one cycle. Each event keeps a count of the
  // pulses it still owes, one leaving per cycle, which saturates at 7.
  function automatic logic [2:0] owed_next(input logic [2:0] owed, input logic [2:0] raised);
    logic [3:0] total;
    total = 4'(owed) + 4'(raised);
    if (total == 4'd0)     return 3'd0;
    else if (total > 4'd8) return 3'd7;
    else                   return 3'(total - 4'd1);
  endfunction

  logic [2:0] event_raised [16];
  logic [2:0] event_owed   [16];

  always_ff @(posedge clk) begin
    event_raised[0]  <= 3'(event_stale);
    event_raised[1]  <= 3'(event_landed_drop[0]) + 3'(event_landed_drop[1]);
    event_raised[2]  <= 3'(event_fill_resend);
    event_raised[3]  <= event_flush_resend;
    event_raised[4]  <= 3'(event_fill_request);
    event_raised[5]  <= 3'(event_flush_sent);
    event_raised[6]  <= 3'(event_malformed[0]) + 3'(event_malformed[1]);
    event_raised[7]  <= 3'(event_overrun[0]) + 3'(event_overrun[1]);
    event_raised[8]  <= 3'(event_release[0]) + 3'(event_release[1]);
    event_raised[9]  <= 3'(event_failed[0]) + 3'(event_failed[1]);
    event_raised[10] <= 3'(event_done[0]) + 3'(event_done[1]);
    event_raised[11] <= event_ack;
    event_raised[12] <= 3'(event_duplicate);
    event_raised[13] <= 3'(event_notice[0]) + 3'(event_notice[1]);
    event_raised[14] <= 3'(event_discard);
    event_raised[15] <= 3'(freed_sent[0]) + 3'(freed_sent[1]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_pulse <= '0;
      for (int k = 0; k < 16; k++) event_owed[k] <= '0;
    end else begin
      for (int k = 0; k < 16; k++) begin
        event_pulse[k] <= event_owed[k] != '0 || event_raised[k] != '0;
        event_owed[k]  <= owed_next(event_owed[k], event_raised[k]);
      end
    end
  end

endmodule
