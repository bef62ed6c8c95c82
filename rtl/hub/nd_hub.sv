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
  input  logic [4*256-1:0]  shard_freed_fp,
  input  logic [4*64-1:0]   shard_freed_extent,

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

  localparam logic [8:0] QIDX_LOOKUP    = 9'd510;
  localparam logic [8:0] QIDX_DECREMENT = 9'd511;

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

  assign notice_owed = (notice_core_reset & notice_armed) | peer_owed;
  assign port_enable = link_up & ~notice_owed;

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

  // PORT RECEIVE SIDES
  logic [1:0]   order_ready;
  logic [1:0]   claim_valid_port;
  logic [3:0]   claim_shard_port;
  logic [5:0]   claim_kind_port;
  logic [31:0]  claim_token_port;
  logic [17:0]  claim_qidx_port;
  logic [3:0]   claim_grant;
  logic [3:0]   load_valid;
  logic [7:0]   load_shard;
  logic [15:0]  load_index;
  logic [127:0] load_word;
  logic [3:0]   load_last;
  logic [3:0]   shard_free;
  logic [1:0]   reserve_ok;
  logic [1:0]   reserve_request;
  logic [7:0]   release_ok;
  logic [71:0]  release_tail;
  logic [1:0]   deref_room, deref_valid, deref_first, deref_last, deref_credit;
  logic [63:0]  deref_word;
  logic [31:0]  deref_token;
  logic [1:0]   landed_valid;
  logic [15:0]  landed_handle;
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

  for (genvar p = 0; p < 2; p++) begin : g_port_in
    nd_hub_port_in port_in (
      .clk(clk), .rst(rst), .hold(order_ready != 2'b11),
      .rx_valid(port_rx_valid[p]), .rx_ready(port_rx_ready[p]), .rx_type(port_rx_type[8*p +: 8]),
      .rx_tag(port_rx_tag[16*p +: 16]), .rx_sub(port_rx_sub[2*p +: 2]), .rx_len(port_rx_len[6*p +: 6]),
      .rx_data(port_rx_data[32*p +: 32]), .rx_last(port_rx_last[p]),
      .credit_return(port_rx_credit_return[3*p +: 3]), .deref_credit(deref_credit[p]),
      .shard_free(shard_free), .reserve_ok(reserve_ok[p]), .release_ok(release_ok[4*p +: 4]),
      .release_tail(release_tail[36*p +: 36]),
      .claim_valid(claim_valid_port[p]), .claim_shard(claim_shard_port[2*p +: 2]),
      .claim_kind(claim_kind_port[3*p +: 3]), .claim_token(claim_token_port[16*p +: 16]),
      .claim_qidx(claim_qidx_port[9*p +: 9]), .claim_grant(claim_grant[p]),
      .load_valid(load_valid[p]), .load_shard(load_shard[2*p +: 2]), .load_index(load_index[4*p +: 4]),
      .load_word(load_word[32*p +: 32]), .load_last(load_last[p]),
      .deref_room(deref_room[p]), .deref_valid(deref_valid[p]), .deref_first(deref_first[p]),
      .deref_last(deref_last[p]), .deref_word(deref_word[32*p +: 32]), .deref_token(deref_token[16*p +: 16]),
      .landed_valid(landed_valid[p]), .landed_handle(landed_handle[8*p +: 8]),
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
  logic [1:0]  claim_valid_order;
  logic [3:0]  claim_shard_order;
  logic [31:0] claim_token_order;
  logic [15:0] claim_handle_order;
  logic [1:0]  push_valid;
  logic [3:0]  push_shard;
  logic [31:0] push_token;
  logic [1:0]  mark_valid;
  logic [3:0]  mark_shard;
  logic [17:0] mark_qidx;
  logic [1:0]  mark_retire;
  logic [15:0] mark_epoch;
  logic [27:0] mark_slot;
  logic [7:0]  mark_entry;
  logic [1:0]  dec_valid, dec_ready, dec_error;
  logic [15:0] dec_handle;
  logic [63:0] dec_count, dec_stamp;
  logic [15:0] dec_code, dec_epoch;
  logic [27:0] dec_slot;
  logic [7:0]  dec_entry;
  logic        lost_start;
  logic [1:0]  lost_shard;
  logic [13:0] lost_slot;
  logic [3:0]  lost_entry;
  logic [1:0]  lost_done;
  logic [1:0]  release_msg_valid, release_msg_ready;
  logic [15:0] release_msg_type;
  logic [31:0] release_msg_tag;
  logic [63:0] release_msg_word;
  logic [1:0]  parked_msg_valid, parked_msg_ready;
  logic [15:0] parked_msg_type;
  logic [31:0] parked_msg_tag;
  logic [11:0] parked_msg_len;
  logic [63:0] parked_msg_word0, parked_msg_word1;
  logic [1:0]  parked_msg_frees;
  logic [15:0] parked_msg_handle;
  logic [1:0]  row_release;
  logic [15:0] row_release_handle;
  logic [1:0]  event_landed_drop, event_release, event_failed, event_done;

  for (genvar h = 0; h < 2; h++) begin : g_order
    nd_hub_order order (
      .clk(clk), .rst(rst), .durable_epoch(shard_durable_epoch), .ready(order_ready[h]),
      .release_ok(release_ok[4*h +: 4]), .release_tail(release_tail[36*h +: 36]),
      .push_valid(push_valid[h]), .push_shard(push_shard[2*h +: 2]), .push_token(push_token[16*h +: 16]),
      .mark_valid(mark_valid[h]), .mark_shard(mark_shard[2*h +: 2]), .mark_qidx(mark_qidx[9*h +: 9]),
      .mark_retire(mark_retire[h]), .mark_epoch(mark_epoch[8*h +: 8]), .mark_slot(mark_slot[14*h +: 14]),
      .mark_entry(mark_entry[4*h +: 4]),
      .deref_room(deref_room[h]), .deref_valid(deref_valid[h]), .deref_first(deref_first[h]),
      .deref_last(deref_last[h]), .deref_word(deref_word[32*h +: 32]), .deref_token(deref_token[16*h +: 16]),
      .landed_valid(landed_valid[h]), .landed_handle(landed_handle[8*h +: 8]),
      .shard_free(shard_free), .reserve_ok(reserve_ok[h]),
      .claim_valid(claim_valid_order[h]), .claim_shard(claim_shard_order[2*h +: 2]),
      .claim_token(claim_token_order[16*h +: 16]), .claim_handle(claim_handle_order[8*h +: 8]),
      .claim_grant(claim_grant[2 + h]),
      .load_valid(load_valid[2 + h]), .load_shard(load_shard[2*(2 + h) +: 2]),
      .load_index(load_index[4*(2 + h) +: 4]), .load_word(load_word[32*(2 + h) +: 32]),
      .load_last(load_last[2 + h]),
      .dec_valid(dec_valid[h]), .dec_ready(dec_ready[h]), .dec_error(dec_error[h]),
      .dec_handle(dec_handle[8*h +: 8]), .dec_count(dec_count[32*h +: 32]), .dec_stamp(dec_stamp[32*h +: 32]),
      .dec_code(dec_code[8*h +: 8]), .dec_epoch(dec_epoch[8*h +: 8]), .dec_slot(dec_slot[14*h +: 14]),
      .dec_entry(dec_entry[4*h +: 4]),
      .lost_start(lost_start), .lost_shard(lost_shard), .lost_slot(lost_slot), .lost_entry(lost_entry),
      .lost_done(lost_done[h]),
      .release_msg_valid(release_msg_valid[h]), .release_msg_ready(release_msg_ready[h]),
      .release_msg_type(release_msg_type[8*h +: 8]), .release_msg_tag(release_msg_tag[16*h +: 16]),
      .release_msg_word(release_msg_word[32*h +: 32]),
      .parked_msg_valid(parked_msg_valid[h]), .parked_msg_ready(parked_msg_ready[h]),
      .parked_msg_type(parked_msg_type[8*h +: 8]), .parked_msg_tag(parked_msg_tag[16*h +: 16]),
      .parked_msg_len(parked_msg_len[6*h +: 6]), .parked_msg_word0(parked_msg_word0[32*h +: 32]),
      .parked_msg_word1(parked_msg_word1[32*h +: 32]), .parked_msg_frees(parked_msg_frees[h]),
      .parked_msg_handle(parked_msg_handle[8*h +: 8]), .row_release(row_release[h]),
      .row_release_handle(row_release_handle[8*h +: 8]),
      .deref_credit(deref_credit[h]), .event_landed_drop(event_landed_drop[h]),
      .event_release(event_release[h]), .event_failed(event_failed[h]), .event_done(event_done[h]));
  end

  // SHARD REQUEST REGISTERS
  // Sources 0 and 1 are the port loaders, 2 and 3 the decrement issuers of hosts 0 and 1. A source claims a
  // free register, then streams the fingerprint (and extent) words into it.
  logic [3:0]   source_claim;
  logic [7:0]   source_shard;
  logic [3:0]   request_busy;
  logic [1:0]   request_source [4];
  logic [1:0]   arbiter_rotate [4];

  assign source_claim = {claim_valid_order, claim_valid_port};
  assign source_shard = {claim_shard_order, claim_shard_port};

  always @* begin
    claim_grant = '0;
    for (int s = 0; s < 4; s++) begin
      for (int k = 3; k >= 0; k--) begin
        if (shard_free[s] && source_claim[2'(arbiter_rotate[s] + 2'(k))] &&
            source_shard[2*(2'(arbiter_rotate[s] + 2'(k))) +: 2] == 2'(s)) begin
          for (int i = 0; i < 4; i++) begin
            if (source_shard[2*i +: 2] == 2'(s)) claim_grant[i] = 1'b0;
          end
          claim_grant[2'(arbiter_rotate[s] + 2'(k))] = 1'b1;
        end
      end
    end
  end

  assign shard_free = ~shard_req_valid & ~request_busy & {4{!rst}};

  for (genvar p = 0; p < 2; p++) begin : g_push
    assign push_valid[p]      = claim_grant[p] && claim_kind_port[3*p +: 3] == SREQ_REFERENCE;
    assign push_shard[2*p +: 2] = claim_shard_port[2*p +: 2];
    assign push_token[16*p +: 16] = claim_token_port[16*p +: 16];
    assign reserve_request[p] = claim_grant[p];
  end

  for (genvar s = 0; s < 4; s++) begin : g_request
    logic [1:0]  owner;
    logic        word_valid;
    logic [3:0]  word_index;
    logic [31:0] word;
    logic        word_last;
    logic [255:0] fp;
    logic [63:0]  extent;

    assign shard_req_fp[256*s +: 256]    = fp;
    assign shard_req_extent[64*s +: 64]  = extent;

    assign owner      = request_source[s];
    assign word_valid = request_busy[s] && load_valid[owner] && load_shard[2*owner +: 2] == 2'(s);
    assign word_index = load_index[4*owner +: 4];
    assign word       = load_word[32*owner +: 32];
    assign word_last  = load_last[owner];

    always_ff @(posedge clk) begin
      if (rst) begin
        shard_req_valid[s] <= 1'b0;
        request_busy[s]    <= 1'b0;
        arbiter_rotate[s]  <= '0;
      end else begin
        if (shard_req_valid[s] && shard_req_ready[s]) shard_req_valid[s] <= 1'b0;
        for (int i = 0; i < 4; i++) begin
          if (claim_grant[i] && source_shard[2*i +: 2] == 2'(s)) begin
            request_busy[s]   <= 1'b1;
            request_source[s] <= 2'(i);
            arbiter_rotate[s] <= 2'(i + 1);
            extent <= '0;
            if (i < 2) begin
              shard_req_kind[3*s +: 3]    <= claim_kind_port[3*i +: 3];
              shard_req_host[s]           <= i[0];
              shard_req_token[16*s +: 16] <= claim_token_port[16*i +: 16];
              shard_req_qidx[9*s +: 9]    <= claim_qidx_port[9*i +: 9];
              shard_req_handle[8*s +: 8]  <= 8'd0;
            end else begin
              shard_req_kind[3*s +: 3]    <= SREQ_DECREMENT;
              shard_req_host[s]           <= i[0];
              shard_req_token[16*s +: 16] <= claim_token_order[16*(i-2) +: 16];
              shard_req_qidx[9*s +: 9]    <= QIDX_DECREMENT;
              shard_req_handle[8*s +: 8]  <= claim_handle_order[8*(i-2) +: 8];
            end
          end
        end
        if (word_valid) begin
          if (word_index < 4'd8) fp[224 - 32*word_index +: 32] <= word;
          else if (word_index == 4'd8) extent[63:32] <= word;
          else extent[31:0] <= word;
          if (word_last) begin
            request_busy[s]    <= 1'b0;
            shard_req_valid[s] <= 1'b1;
          end
        end
      end
    end
  end

  // SHARD REPLY REGISTERS
  // Each reply waits here until its port writes it out or the ordering queue takes it.
  logic [3:0]   reply_valid;
  logic [3:0]   reply_host;
  logic [3:0]   reply_to_order;
  logic [3:0]   reply_kind_error;
  logic [3:0]   reply_kind_applied;
  logic [3:0]   reply_reference;
  logic [7:0]   reply_type   [4];
  logic [5:0]   reply_len    [4];
  logic [15:0]  reply_token  [4];
  logic [8:0]   reply_qidx   [4];
  logic [7:0]   reply_handle [4];
  logic [63:0]  reply_extent [4];
  logic [31:0]  reply_count  [4];
  logic [31:0]  reply_stamp  [4];
  logic [7:0]   reply_code   [4];
  logic [7:0]   reply_epoch  [4];
  logic [13:0]  reply_slot   [4];
  logic [3:0]   reply_entry  [4];
  logic [3:0]   reply_inserted;
  logic [3:0]   lost_hold;
  logic [3:0]   take  [2];
  logic [3:0]   order_take;

  for (genvar s = 0; s < 4; s++) begin : g_reply
    logic [3:0]  kind;
    logic        capture;

    assign kind    = shard_rsp_kind[4*s +: 4];
    assign shard_rsp_ready[s] = !rst && !reply_valid[s] && !shard_lost_valid[s] && !lost_hold[s];
    assign capture = shard_rsp_valid[s] && shard_rsp_ready[s];

    always_ff @(posedge clk) begin
      if (rst) begin
        reply_valid[s] <= 1'b0;
      end else begin
        if (take[0][s] || take[1][s] || order_take[s]) reply_valid[s] <= 1'b0;
        if (capture) begin
          reply_valid[s]        <= 1'b1;
          reply_host[s]         <= shard_rsp_host[s];
          reply_to_order[s]     <= kind == SRSP_DECREMENTED ||
                                   (kind == SRSP_ERROR && shard_rsp_qidx[9*s +: 9] == QIDX_DECREMENT);
          reply_kind_error[s]   <= kind == SRSP_ERROR;
          reply_kind_applied[s] <= kind == SRSP_APPLIED;
          reply_reference[s]    <= shard_rsp_qidx[9*s +: 9] < QIDX_LOOKUP;
          reply_token[s]        <= shard_rsp_token[16*s +: 16];
          reply_qidx[s]         <= shard_rsp_qidx[9*s +: 9];
          reply_handle[s]       <= shard_rsp_handle[8*s +: 8];
          reply_extent[s]       <= shard_rsp_extent[64*s +: 64];
          reply_count[s]        <= shard_rsp_count[32*s +: 32];
          reply_stamp[s]        <= shard_rsp_stamp[32*s +: 32];
          reply_inserted[s]     <= shard_rsp_inserted[s];
          reply_code[s]         <= shard_rsp_code[8*s +: 8];
          reply_epoch[s]        <= shard_rsp_epoch[8*s +: 8];
          reply_slot[s]         <= shard_rsp_slot[14*s +: 14];
          reply_entry[s]        <= shard_rsp_entry[4*s +: 4];
          case (kind)
            SRSP_HIT:     begin reply_type[s] <= MSG_HIT;     reply_len[s] <= 6'd4; end
            SRSP_APPLIED: begin reply_type[s] <= MSG_APPLIED; reply_len[s] <= 6'd5; end
            SRSP_ABSENT:  begin reply_type[s] <= MSG_ABSENT;  reply_len[s] <= 6'd1; end
            SRSP_FULL:    begin reply_type[s] <= MSG_FULL;    reply_len[s] <= 6'd1; end
            default:      begin reply_type[s] <= MSG_ERROR;   reply_len[s] <= 6'd2; end
          endcase
        end
      end
    end
  end

  // replies with a message for port p
  logic [3:0]   port_reply_valid [2];
  logic [31:0]  reply_type_flat;
  logic [63:0]  reply_tag_flat;
  logic [23:0]  reply_len_flat;
  logic [255:0] reply_extent_flat;
  logic [127:0] reply_count_flat, reply_stamp_flat;
  logic [31:0]  reply_code_flat;

  always @* begin
    for (int s = 0; s < 4; s++) begin
      reply_type_flat[8*s +: 8]   = reply_type[s];
      reply_tag_flat[16*s +: 16]  = reply_token[s];
      reply_len_flat[6*s +: 6]    = reply_len[s];
      reply_extent_flat[64*s +: 64] = reply_extent[s];
      reply_count_flat[32*s +: 32]  = reply_count[s];
      reply_stamp_flat[32*s +: 32]  = reply_stamp[s];
      reply_code_flat[8*s +: 8]     = reply_code[s];
    end
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < 4; s++) begin
        port_reply_valid[p][s] = reply_valid[s] && !reply_to_order[s] && reply_host[s] == p[0];
      end
    end
  end

  // Release FIFO marks when a REFERENCE reply has been written out.
  always @* begin
    for (int h = 0; h < 2; h++) begin
      mark_valid[h]          = 1'b0;
      mark_shard[2*h +: 2]   = '0;
      mark_qidx[9*h +: 9]    = '0;
      mark_retire[h]         = 1'b0;
      mark_epoch[8*h +: 8]   = '0;
      mark_slot[14*h +: 14]  = '0;
      mark_entry[4*h +: 4]   = '0;
      for (int s = 0; s < 4; s++) begin
        if (take[h][s] && reply_reference[s]) begin
          mark_valid[h]          = 1'b1;
          mark_shard[2*h +: 2]   = 2'(s);
          mark_qidx[9*h +: 9]    = reply_qidx[s];
          mark_retire[h]         = !reply_kind_applied[s];
          mark_epoch[8*h +: 8]   = reply_epoch[s];
          mark_slot[14*h +: 14]  = reply_slot[s];
          mark_entry[4*h +: 4]   = reply_entry[s];
        end
      end
    end
  end

  // decrement replies to the ordering queue of their host
  always @* begin
    order_take = '0;
    for (int h = 0; h < 2; h++) begin
      dec_valid[h]          = 1'b0;
      dec_error[h]          = 1'b0;
      dec_handle[8*h +: 8]  = '0;
      dec_count[32*h +: 32] = '0;
      dec_stamp[32*h +: 32] = '0;
      dec_code[8*h +: 8]    = '0;
      dec_epoch[8*h +: 8]   = '0;
      dec_slot[14*h +: 14]  = '0;
      dec_entry[4*h +: 4]   = '0;
      for (int s = 3; s >= 0; s--) begin
        if (reply_valid[s] && reply_to_order[s] && reply_host[s] == h[0]) begin
          dec_valid[h]          = 1'b1;
          dec_error[h]          = reply_kind_error[s];
          dec_handle[8*h +: 8]  = reply_handle[s];
          dec_count[32*h +: 32] = reply_count[s];
          dec_stamp[32*h +: 32] = reply_stamp[s];
          dec_code[8*h +: 8]    = reply_code[s];
          dec_epoch[8*h +: 8]   = reply_epoch[s];
          dec_slot[14*h +: 14]  = reply_slot[s];
          dec_entry[4*h +: 4]   = reply_entry[s];
        end
      end
      for (int s = 3; s >= 0; s--) begin
        if (reply_valid[s] && reply_to_order[s] && reply_host[s] == h[0] && dec_ready[h]) begin
          order_take[s] = 1'b1;
          for (int t = 0; t < s; t++) order_take[t] = 1'b0;
        end
      end
    end
  end

  // LOST CHANGES
  // One notice at a time: hold the shard's replies, drain its reply register, scan both hosts, then accept.
  localparam logic [1:0] LOST_IDLE  = 2'd0;
  localparam logic [1:0] LOST_DRAIN = 2'd1;
  localparam logic [1:0] LOST_SCAN  = 2'd2;
  localparam logic [1:0] LOST_ACK   = 2'd3;

  logic [1:0] lost_state;
  logic [1:0] lost_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      lost_state       <= LOST_IDLE;
      lost_hold        <= '0;
      lost_start       <= 1'b0;
      shard_lost_ready <= '0;
      lost_seen        <= '0;
      lost_shard       <= '0;
    end else begin
      lost_start       <= 1'b0;
      shard_lost_ready <= '0;
      case (lost_state)
        LOST_IDLE: begin
          for (int s = 3; s >= 0; s--) begin
            if (shard_lost_valid[s]) begin
              lost_shard <= 2'(s);
              lost_slot  <= shard_lost_slot[14*s +: 14];
              lost_entry <= shard_lost_entry[4*s +: 4];
            end
          end
          if (|shard_lost_valid) begin
            lost_state <= LOST_DRAIN;
            for (int s = 3; s >= 0; s--) begin
              if (shard_lost_valid[s]) begin
                lost_hold    <= '0;
                lost_hold[s] <= 1'b1;
              end
            end
          end
        end
        LOST_DRAIN: begin
          if (!reply_valid[lost_shard]) begin
            lost_start <= 1'b1;
            lost_seen  <= '0;
            lost_state <= LOST_SCAN;
          end
        end
        LOST_SCAN: begin
          if ((lost_seen | lost_done) == 2'b11) begin
            shard_lost_ready[lost_shard] <= 1'b1;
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

  // FREED EXTENTS
  // Sent on every port that is up when the shard hands the extent over.
  logic         freed_hold;
  logic [1:0]   freed_pending;
  logic [255:0] freed_fp;
  logic [63:0]  freed_extent;
  logic [1:0]   freed_take;
  logic [1:0]   freed_pick;
  logic         freed_any;

  always @* begin
    freed_any  = |shard_freed_valid;
    freed_pick = '0;
    for (int s = 3; s >= 0; s--) if (shard_freed_valid[s]) freed_pick = 2'(s);
    shard_freed_ready = '0;
    if (!rst && !freed_hold && link_up != 2'b00) shard_freed_ready[freed_pick] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      freed_hold    <= 1'b0;
      freed_pending <= '0;
    end else begin
      if (freed_hold) begin
        freed_pending <= freed_pending & ~freed_take & link_up;
        if ((freed_pending & ~freed_take & link_up) == 2'b00) freed_hold <= 1'b0;
      end else if (freed_any && link_up != 2'b00) begin
        freed_hold    <= 1'b1;
        freed_pending <= link_up;
        freed_fp      <= shard_freed_fp[256*freed_pick +: 256];
        freed_extent  <= shard_freed_extent[64*freed_pick +: 64];
      end
    end
  end

  // REGISTER PACKETS
  // One request per port in flight, so its REG_DATA always has a holding register.
  logic [1:0]  reg_outstanding;
  logic [1:0]  reg_data_valid;
  logic [15:0] reg_data_tag [2];
  logic [31:0] reg_data_word [2];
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
        reg_data_tag[reg_rsp_port]   <= reg_rsp_tag;
        reg_data_word[reg_rsp_port]  <= reg_rsp_data;
      end
    end
  end

  // REPLY PATHS
  logic [1:0] event_notice;
  logic [1:0] event_freed;

  for (genvar p = 0; p < 2; p++) begin : g_reply_path
    nd_hub_reply reply (
      .clk(clk), .rst(rst), .link_up(link_up[p]), .session(session),
      .notice_owed(notice_owed[p]), .notice_sent(notice_sent[p]),
      .port_up_owed(port_up_owed[p]), .port_up_sent(port_up_sent[p]),
      .reserve_ok(reserve_ok[p]), .reserve_request(reserve_request[p]),
      .shard_valid(port_reply_valid[p]), .shard_type(reply_type_flat), .shard_tag(reply_tag_flat),
      .shard_len(reply_len_flat), .shard_extent(reply_extent_flat), .shard_count(reply_count_flat),
      .shard_stamp(reply_stamp_flat), .shard_code(reply_code_flat), .shard_inserted(reply_inserted),
      .shard_take(take[p]),
      .release_valid(release_msg_valid[p]), .release_ready(release_msg_ready[p]),
      .release_type(release_msg_type[8*p +: 8]), .release_tag(release_msg_tag[16*p +: 16]),
      .release_word(release_msg_word[32*p +: 32]),
      .parked_valid(parked_msg_valid[p]), .parked_ready(parked_msg_ready[p]),
      .parked_type(parked_msg_type[8*p +: 8]), .parked_tag(parked_msg_tag[16*p +: 16]),
      .parked_len(parked_msg_len[6*p +: 6]), .parked_word0(parked_msg_word0[32*p +: 32]),
      .parked_word1(parked_msg_word1[32*p +: 32]), .parked_frees(parked_msg_frees[p]),
      .parked_handle(parked_msg_handle[8*p +: 8]), .row_release(row_release[p]),
      .row_release_handle(row_release_handle[8*p +: 8]),
      .reg_valid(reg_data_valid[p]), .reg_ready(reg_data_take[p]), .reg_tag(reg_data_tag[p]),
      .reg_data(reg_data_word[p]),
      .freed_valid(freed_hold && freed_pending[p]), .freed_ready(freed_take[p]),
      .freed_fp(freed_fp), .freed_extent(freed_extent),
      .rsp_valid(port_rsp_valid[p]), .rsp_ready(port_rsp_ready[p]), .rsp_type(port_rsp_type[8*p +: 8]),
      .rsp_sub(port_rsp_sub[2*p +: 2]), .rsp_tag(port_rsp_tag[16*p +: 16]), .rsp_len(port_rsp_len[6*p +: 6]),
      .rsp_data(port_rsp_data[32*p +: 32]), .rsp_last(port_rsp_last[p]));
    assign event_notice[p] = notice_sent[p] || port_up_sent[p] != 2'b00;
    assign event_freed[p]  = freed_take[p];
  end

  // FILL AND FLUSH SCHEDULER
  logic [1:0]  offer_valid, offer_taken;
  logic [31:0] offer_tag;
  logic [59:0] offer_bucket;
  logic        event_stale, event_duplicate, event_fill_resend, event_fill_request;
  logic        event_flush_sent, event_flush_resend, event_discard, event_ack;

  nd_hub_fill fill (
    .clk(clk), .rst(rst), .link_up(link_up), .now_us(now_us), .timeout_us(fill_timeout_us),
    .req_valid(shard_fill_req_valid), .req_ready(shard_fill_req_ready), .req_bucket(shard_fill_req_bucket),
    .req_slot(shard_fill_req_slot),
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
    .clk(clk), .rst(rst), .link_up(link_up), .port_enable(port_enable), .now_us(now_us),
    .timeout_us(flush_timeout_us),
    .flush_valid(shard_flush_valid), .flush_ready(shard_flush_ready), .flush_first(shard_flush_first),
    .flush_last(shard_flush_last), .flush_resend(shard_flush_resend), .flush_slot(shard_flush_slot),
    .flush_bucket(shard_flush_bucket),
    .flush_word(shard_flush_word),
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
  // Both ports can raise the same event in one cycle, so each event keeps a small count of pulses owed.
  logic [15:0] event_first, event_second;
  logic [3:0]  event_owed [16];

  always @* begin
    event_first  = {event_freed[0], event_discard, event_notice[0], event_duplicate, event_ack,
                    event_done[0], event_failed[0], event_release[0], event_overrun[0], event_malformed[0],
                    event_flush_sent, event_fill_request, event_flush_resend, event_fill_resend,
                    event_landed_drop[0], event_stale};
    event_second = {event_freed[1], 1'b0, event_notice[1], 2'b00, event_done[1], event_failed[1], event_release[1],
                    event_overrun[1], event_malformed[1], 4'b0000, event_landed_drop[1], 1'b0};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_pulse <= '0;
      for (int k = 0; k < 16; k++) event_owed[k] <= '0;
    end else begin
      for (int k = 0; k < 16; k++) begin
        event_pulse[k] <= (event_owed[k] != '0) || event_first[k] || event_second[k];
        event_owed[k]  <= event_owed[k] + 4'(event_first[k]) + 4'(event_second[k])
                          - 4'((event_owed[k] != '0) || event_first[k] || event_second[k]);
      end
    end
  end

endmodule
