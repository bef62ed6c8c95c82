// Fingerprint-index cache top level: clocks and resets, two host links, hub, four shards and SDRAM channels.
module nd_top (
  input  logic        clk_ref,
  input  logic        rst_n,
  output logic [1:0]  status,
  output logic [1:0]  alert_n,

  input  logic [3:0]  l0_rx_data,
  input  logic        l0_rx_clk,
  output logic [3:0]  l0_tx_data,
  output logic        l0_tx_clk,
  input  logic [3:0]  l1_rx_data,
  input  logic        l1_rx_clk,
  output logic [3:0]  l1_tx_data,
  output logic        l1_tx_clk,

  output logic        sd0_clk, sd0_cke, sd0_cs_n, sd0_ras_n, sd0_cas_n, sd0_we_n, sd0_dqm,
  output logic [1:0]  sd0_ba,
  output logic [11:0] sd0_a,
  inout  wire  [39:0] sd0_dq,
  output logic        sd1_clk, sd1_cke, sd1_cs_n, sd1_ras_n, sd1_cas_n, sd1_we_n, sd1_dqm,
  output logic [1:0]  sd1_ba,
  output logic [11:0] sd1_a,
  inout  wire  [39:0] sd1_dq,
  output logic        sd2_clk, sd2_cke, sd2_cs_n, sd2_ras_n, sd2_cas_n, sd2_we_n, sd2_dqm,
  output logic [1:0]  sd2_ba,
  output logic [11:0] sd2_a,
  inout  wire  [39:0] sd2_dq,
  output logic        sd3_clk, sd3_cke, sd3_cs_n, sd3_ras_n, sd3_cas_n, sd3_we_n, sd3_dqm,
  output logic [1:0]  sd3_ba,
  output logic [11:0] sd3_a,
  inout  wire  [39:0] sd3_dq
);

  // CLOCKS
  logic       clk_core, clk_sdram, clk_capture;
  logic       core_lock;
  logic [1:0] clk_tx_edge, tx_lock;

  nd_clocks clocks (
    .clk_ref(clk_ref),
    .clk_core(clk_core),
    .clk_sdram(clk_sdram),
    .clk_capture(clk_capture),
    .core_lock(core_lock),
    .clk_tx_edge(clk_tx_edge),
    .tx_lock(tx_lock)
  );

  // RESETS
  // rst_n resets every domain. The PLL domains are also held in reset while their PLL is unlocked, and each domain
  // can be reset alone from CONTROL. The management reset has its own request so that it can be exercised alone.
  logic        control_core_reset;
  logic [3:0]  control_sdram_reset;
  logic [1:0]  control_rx_reset, control_tx_reset;
  logic        board_reset, mgmt_reset_request;
  logic        rst_mgmt, rst_core;
  logic [3:0]  rst_sdram;
  logic        core_reset_request;
  logic [3:0]  sdram_reset_request;
  logic [1:0]  rx_reset_request, tx_reset_request;

  assign board_reset        = !rst_n;
  assign mgmt_reset_request = board_reset;

  nd_reset_sync mgmt_reset (.clk(clk_ref), .rst_in(mgmt_reset_request), .rst_out(rst_mgmt));

  assign core_reset_request  = board_reset || !core_lock || control_core_reset;
  assign sdram_reset_request = {4{board_reset || !core_lock}} | control_sdram_reset;
  assign rx_reset_request    = {2{board_reset}} | control_rx_reset;
  assign tx_reset_request    = {2{board_reset}} | ~tx_lock | control_tx_reset;

  // The hub takes its own copy of the core reset's last stage, so the reset reaches the hub's logic from a flop
  // placed among it rather than from the one that also feeds the links, the shards and the registers.
  logic rst_hub;

  nd_reset_sync #(.COPIES(2)) core_reset (.clk(clk_core), .rst_in(core_reset_request), .rst_out({rst_hub, rst_core}));

  for (genvar c = 0; c < 4; c++) begin : g_sdram_reset
    nd_reset_sync sdram_reset (.clk(clk_sdram), .rst_in(sdram_reset_request[c]), .rst_out(rst_sdram[c]));
  end

  // HOST LINKS
  logic [1:0][3:0]     rx_data_pins, tx_data_pins;
  logic [1:0]          rx_clk_pins, tx_clk_pins;

  logic [1:0]          link_up, peer_reset, force_retrain;
  logic [2*8-1:0]      port_event;
  logic [1:0]          port_rx_valid, port_rx_ready, port_rx_last;
  logic [2*8-1:0]      port_rx_type;
  logic [2*2-1:0]      port_rx_sub;
  logic [2*16-1:0]     port_rx_tag;
  logic [2*6-1:0]      port_rx_len;
  logic [2*32-1:0]     port_rx_data;
  logic [2*3-1:0]      port_rx_credit_return;
  logic [1:0]          port_rsp_valid, port_rsp_ready, port_rsp_last;
  logic [2*8-1:0]      port_rsp_type;
  logic [2*2-1:0]      port_rsp_sub;
  logic [2*16-1:0]     port_rsp_tag;
  logic [2*6-1:0]      port_rsp_len;
  logic [2*32-1:0]     port_rsp_data;
  logic [1:0]          port_blk_valid, port_blk_ready, port_blk_last;
  logic [2*8-1:0]      port_blk_type;
  logic [2*2-1:0]      port_blk_sub;
  logic [2*16-1:0]     port_blk_tag;
  logic [2*6-1:0]      port_blk_len;
  logic [2*32-1:0]     port_blk_data;

  assign rx_data_pins = {l1_rx_data, l0_rx_data};
  assign rx_clk_pins  = {l1_rx_clk, l0_rx_clk};
  assign {l1_tx_data, l0_tx_data} = tx_data_pins;
  assign {l1_tx_clk, l0_tx_clk}   = tx_clk_pins;

  for (genvar p = 0; p < 2; p++) begin : g_link
    nd_link_port #(.PORT(p)) link (
      .rx_data_pin(rx_data_pins[p]),
      .rx_clk_pin(rx_clk_pins[p]),
      .tx_data_pin(tx_data_pins[p]),
      .tx_clk_pin(tx_clk_pins[p]),
      .clk_tx_edge(clk_tx_edge[p]),
      .tx_pll_lock(tx_lock[p]),
      .rst_rx(rx_reset_request[p]),
      .rst_tx(tx_reset_request[p]),
      .clk_core(clk_core),
      .rst_core(rst_core),
      .rx_valid(port_rx_valid[p]),
      .rx_ready(port_rx_ready[p]),
      .rx_type(port_rx_type[p*8 +: 8]),
      .rx_sub(port_rx_sub[p*2 +: 2]),
      .rx_tag(port_rx_tag[p*16 +: 16]),
      .rx_len(port_rx_len[p*6 +: 6]),
      .rx_data(port_rx_data[p*32 +: 32]),
      .rx_last(port_rx_last[p]),
      .rx_credit_return(port_rx_credit_return[p*3 +: 3]),
      .rsp_valid(port_rsp_valid[p]),
      .rsp_ready(port_rsp_ready[p]),
      .rsp_type(port_rsp_type[p*8 +: 8]),
      .rsp_sub(port_rsp_sub[p*2 +: 2]),
      .rsp_tag(port_rsp_tag[p*16 +: 16]),
      .rsp_len(port_rsp_len[p*6 +: 6]),
      .rsp_data(port_rsp_data[p*32 +: 32]),
      .rsp_last(port_rsp_last[p]),
      .blk_valid(port_blk_valid[p]),
      .blk_ready(port_blk_ready[p]),
      .blk_type(port_blk_type[p*8 +: 8]),
      .blk_sub(port_blk_sub[p*2 +: 2]),
      .blk_tag(port_blk_tag[p*16 +: 16]),
      .blk_len(port_blk_len[p*6 +: 6]),
      .blk_data(port_blk_data[p*32 +: 32]),
      .blk_last(port_blk_last[p]),
      .link_up(link_up[p]),
      .peer_reset(peer_reset[p]),
      .event_pulse(port_event[p*8 +: 8]),
      .force_retrain(force_retrain[p])
    );
  end

  // REGISTERS
  logic        reg_req_valid, reg_req_ready, reg_req_write, reg_req_port;
  logic [15:0] reg_req_tag, reg_req_addr;
  logic [31:0] reg_req_data;
  logic        reg_rsp_valid, reg_rsp_ready, reg_rsp_port;
  logic [15:0] reg_rsp_tag;
  logic [31:0] reg_rsp_data;
  logic [15:0] session, epoch_period_us, dirty_threshold, flush_timeout_us, fill_timeout_us;
  logic        shard_enable;
  logic [1:0]  notice_core_reset, notice_sent;
  logic [15:0] hub_event;
  logic [31:0] shard_event;
  logic [3:0]  channel_up;
  logic [1:0]  alert;

  nd_regs regs (
    .clk_mgmt(clk_ref),
    .rst_mgmt(rst_mgmt),
    .pll_lock({tx_lock[1], tx_lock[0], core_lock}),
    .control_core_reset(control_core_reset),
    .control_sdram_reset(control_sdram_reset),
    .control_rx_reset(control_rx_reset),
    .control_tx_reset(control_tx_reset),
    .alert(alert),
    .status(status),
    .clk_core(clk_core),
    .rst_core(rst_core),
    .reg_req_valid(reg_req_valid),
    .reg_req_ready(reg_req_ready),
    .reg_req_write(reg_req_write),
    .reg_req_port(reg_req_port),
    .reg_req_tag(reg_req_tag),
    .reg_req_addr(reg_req_addr),
    .reg_req_data(reg_req_data),
    .reg_rsp_valid(reg_rsp_valid),
    .reg_rsp_ready(reg_rsp_ready),
    .reg_rsp_port(reg_rsp_port),
    .reg_rsp_tag(reg_rsp_tag),
    .reg_rsp_data(reg_rsp_data),
    .link_up(link_up),
    .channel_up(channel_up),
    .port_event(port_event),
    .shard_event(shard_event),
    .hub_event(hub_event),
    .notice_sent(notice_sent),
    .notice_core_reset(notice_core_reset),
    .session(session),
    .shard_enable(shard_enable),
    .epoch_period_us(epoch_period_us),
    .dirty_threshold(dirty_threshold),
    .flush_timeout_us(flush_timeout_us),
    .fill_timeout_us(fill_timeout_us),
    .force_retrain(force_retrain)
  );

  // A port's alert is low while its host is still owed NOTICE(core reset) or the error log holds an entry.
  assign alert_n = ~alert;

  // HUB
  logic [3:0]              shard_req_valid;
  logic [3:0]              shard_req_ready;
  logic [4*3-1:0]          shard_req_kind;
  logic [3:0]              shard_req_host;
  logic [4*16-1:0]         shard_req_token;
  logic [4*9-1:0]          shard_req_qidx;
  logic [4*8-1:0]          shard_req_handle;
  logic [4*256-1:0]        shard_req_fp;
  logic [4*64-1:0]         shard_req_extent;
  logic [3:0]              shard_rsp_valid;
  logic [3:0]              shard_rsp_ready;
  logic [4*4-1:0]          shard_rsp_kind;
  logic [3:0]              shard_rsp_host;
  logic [4*16-1:0]         shard_rsp_token;
  logic [4*9-1:0]          shard_rsp_qidx;
  logic [4*8-1:0]          shard_rsp_handle;
  logic [4*64-1:0]         shard_rsp_extent;
  logic [4*32-1:0]         shard_rsp_count;
  logic [4*32-1:0]         shard_rsp_stamp;
  logic [3:0]              shard_rsp_inserted;
  logic [4*8-1:0]          shard_rsp_code;
  logic [4*8-1:0]          shard_rsp_epoch;
  logic [4*14-1:0]         shard_rsp_slot;
  logic [4*4-1:0]          shard_rsp_entry;
  logic [4*8-1:0]          shard_durable_epoch;
  logic [3:0]              shard_lost_valid;
  logic [3:0]              shard_lost_ready;
  logic [4*14-1:0]         shard_lost_slot;
  logic [4*4-1:0]          shard_lost_entry;
  logic [3:0]              shard_freed_valid;
  logic [3:0]              shard_freed_ready;
  logic [4*32-1:0]         shard_freed_word;
  logic [3:0]              shard_fill_req_valid;
  logic [3:0]              shard_fill_req_ready;
  logic [4*30-1:0]         shard_fill_req_bucket;
  logic [4*14-1:0]         shard_fill_req_slot;
  logic [3:0]              shard_fill_data_valid;
  logic [3:0]              shard_fill_data_ready;
  logic [4*14-1:0]         shard_fill_data_slot;
  logic [4*2-1:0]          shard_fill_data_chunk;
  logic [4*32-1:0]         shard_fill_data_word;
  logic [3:0]              shard_fill_data_last;
  logic [3:0]              shard_fill_done_valid;
  logic [3:0]              shard_fill_done_ready;
  logic [4*14-1:0]         shard_fill_done_slot;
  logic [3:0]              shard_flush_valid;
  logic [3:0]              shard_flush_ready;
  logic [3:0]              shard_flush_first;
  logic [3:0]              shard_flush_last;
  logic [3:0]              shard_flush_resend;
  logic [4*14-1:0]         shard_flush_slot;
  logic [4*30-1:0]         shard_flush_bucket;
  logic [4*32-1:0]         shard_flush_version;
  logic [4*32-1:0]         shard_flush_word;
  logic [3:0]              shard_resend_valid;
  logic [3:0]              shard_resend_ready;
  logic [4*14-1:0]         shard_resend_slot;
  logic [3:0]              shard_ack_valid;
  logic [3:0]              shard_ack_ready;
  logic [4*30-1:0]         shard_ack_bucket;
  logic [4*16-1:0]         shard_ack_session;
  logic [4*32-1:0]         shard_ack_version;
  logic [3:0]              shard_ack_result_valid;
  logic [3:0]              shard_ack_merged;

  nd_hub hub (
    .clk(clk_core),
    .rst(rst_hub),
    .link_up(link_up),
    .port_rx_valid(port_rx_valid),
    .port_rx_ready(port_rx_ready),
    .port_rx_type(port_rx_type),
    .port_rx_sub(port_rx_sub),
    .port_rx_tag(port_rx_tag),
    .port_rx_len(port_rx_len),
    .port_rx_data(port_rx_data),
    .port_rx_last(port_rx_last),
    .port_rx_credit_return(port_rx_credit_return),
    .port_rsp_valid(port_rsp_valid),
    .port_rsp_ready(port_rsp_ready),
    .port_rsp_type(port_rsp_type),
    .port_rsp_sub(port_rsp_sub),
    .port_rsp_tag(port_rsp_tag),
    .port_rsp_len(port_rsp_len),
    .port_rsp_data(port_rsp_data),
    .port_rsp_last(port_rsp_last),
    .port_blk_valid(port_blk_valid),
    .port_blk_ready(port_blk_ready),
    .port_blk_type(port_blk_type),
    .port_blk_sub(port_blk_sub),
    .port_blk_tag(port_blk_tag),
    .port_blk_len(port_blk_len),
    .port_blk_data(port_blk_data),
    .port_blk_last(port_blk_last),
    .port_peer_reset(peer_reset),
    .shard_req_valid(shard_req_valid),
    .shard_req_ready(shard_req_ready),
    .shard_req_kind(shard_req_kind),
    .shard_req_host(shard_req_host),
    .shard_req_token(shard_req_token),
    .shard_req_qidx(shard_req_qidx),
    .shard_req_handle(shard_req_handle),
    .shard_req_fp(shard_req_fp),
    .shard_req_extent(shard_req_extent),
    .shard_rsp_valid(shard_rsp_valid),
    .shard_rsp_ready(shard_rsp_ready),
    .shard_rsp_kind(shard_rsp_kind),
    .shard_rsp_host(shard_rsp_host),
    .shard_rsp_token(shard_rsp_token),
    .shard_rsp_qidx(shard_rsp_qidx),
    .shard_rsp_handle(shard_rsp_handle),
    .shard_rsp_extent(shard_rsp_extent),
    .shard_rsp_count(shard_rsp_count),
    .shard_rsp_stamp(shard_rsp_stamp),
    .shard_rsp_inserted(shard_rsp_inserted),
    .shard_rsp_code(shard_rsp_code),
    .shard_rsp_epoch(shard_rsp_epoch),
    .shard_rsp_slot(shard_rsp_slot),
    .shard_rsp_entry(shard_rsp_entry),
    .shard_durable_epoch(shard_durable_epoch),
    .shard_lost_valid(shard_lost_valid),
    .shard_lost_ready(shard_lost_ready),
    .shard_lost_slot(shard_lost_slot),
    .shard_lost_entry(shard_lost_entry),
    .shard_freed_valid(shard_freed_valid),
    .shard_freed_ready(shard_freed_ready),
    .shard_freed_word(shard_freed_word),
    .shard_fill_req_valid(shard_fill_req_valid),
    .shard_fill_req_ready(shard_fill_req_ready),
    .shard_fill_req_bucket(shard_fill_req_bucket),
    .shard_fill_req_slot(shard_fill_req_slot),
    .shard_fill_data_valid(shard_fill_data_valid),
    .shard_fill_data_ready(shard_fill_data_ready),
    .shard_fill_data_slot(shard_fill_data_slot),
    .shard_fill_data_chunk(shard_fill_data_chunk),
    .shard_fill_data_word(shard_fill_data_word),
    .shard_fill_data_last(shard_fill_data_last),
    .shard_fill_done_valid(shard_fill_done_valid),
    .shard_fill_done_ready(shard_fill_done_ready),
    .shard_fill_done_slot(shard_fill_done_slot),
    .shard_flush_valid(shard_flush_valid),
    .shard_flush_ready(shard_flush_ready),
    .shard_flush_first(shard_flush_first),
    .shard_flush_last(shard_flush_last),
    .shard_flush_resend(shard_flush_resend),
    .shard_flush_slot(shard_flush_slot),
    .shard_flush_bucket(shard_flush_bucket),
    .shard_flush_version(shard_flush_version),
    .shard_flush_word(shard_flush_word),
    .shard_resend_valid(shard_resend_valid),
    .shard_resend_ready(shard_resend_ready),
    .shard_resend_slot(shard_resend_slot),
    .shard_ack_valid(shard_ack_valid),
    .shard_ack_ready(shard_ack_ready),
    .shard_ack_bucket(shard_ack_bucket),
    .shard_ack_session(shard_ack_session),
    .shard_ack_version(shard_ack_version),
    .shard_ack_result_valid(shard_ack_result_valid),
    .shard_ack_merged(shard_ack_merged),
    .reg_req_valid(reg_req_valid),
    .reg_req_ready(reg_req_ready),
    .reg_req_write(reg_req_write),
    .reg_req_port(reg_req_port),
    .reg_req_tag(reg_req_tag),
    .reg_req_addr(reg_req_addr),
    .reg_req_data(reg_req_data),
    .reg_rsp_valid(reg_rsp_valid),
    .reg_rsp_ready(reg_rsp_ready),
    .reg_rsp_port(reg_rsp_port),
    .reg_rsp_tag(reg_rsp_tag),
    .reg_rsp_data(reg_rsp_data),
    .session(session),
    .flush_timeout_us(flush_timeout_us),
    .fill_timeout_us(fill_timeout_us),
    .notice_core_reset(notice_core_reset),
    .notice_sent(notice_sent),
    .event_pulse(hub_event)
  );

  // SHARDS
  logic [3:0]      mem_cmd_valid, mem_cmd_ready, mem_cmd_write;
  logic [4*22-1:0] mem_cmd_addr;
  logic [4*6-1:0]  mem_cmd_len;
  logic [4*4-1:0]  mem_cmd_id;
  logic [3:0]      mem_wdata_valid, mem_wdata_ready;
  logic [4*32-1:0] mem_wdata;
  logic [3:0]      mem_rdata_valid, mem_rdata_last, mem_rdata_corrected, mem_rdata_uncorrectable;
  logic [4*32-1:0] mem_rdata;
  logic [4*4-1:0]  mem_rdata_id;
  logic [3:0]      mem_done_valid;
  logic [4*4-1:0]  mem_done_id;

  for (genvar s = 0; s < 4; s++) begin : g_shard
    nd_shard #(.SHARD(s)) shard (
      .clk(clk_core),
      .rst(rst_core),
      .req_valid(shard_req_valid[s]),
      .req_ready(shard_req_ready[s]),
      .req_kind(shard_req_kind[s*3 +: 3]),
      .req_host(shard_req_host[s]),
      .req_token(shard_req_token[s*16 +: 16]),
      .req_qidx(shard_req_qidx[s*9 +: 9]),
      .req_handle(shard_req_handle[s*8 +: 8]),
      .req_fp(shard_req_fp[s*256 +: 256]),
      .req_extent(shard_req_extent[s*64 +: 64]),
      .rsp_valid(shard_rsp_valid[s]),
      .rsp_ready(shard_rsp_ready[s]),
      .rsp_kind(shard_rsp_kind[s*4 +: 4]),
      .rsp_host(shard_rsp_host[s]),
      .rsp_token(shard_rsp_token[s*16 +: 16]),
      .rsp_qidx(shard_rsp_qidx[s*9 +: 9]),
      .rsp_handle(shard_rsp_handle[s*8 +: 8]),
      .rsp_extent(shard_rsp_extent[s*64 +: 64]),
      .rsp_count(shard_rsp_count[s*32 +: 32]),
      .rsp_stamp(shard_rsp_stamp[s*32 +: 32]),
      .rsp_inserted(shard_rsp_inserted[s]),
      .rsp_code(shard_rsp_code[s*8 +: 8]),
      .rsp_epoch(shard_rsp_epoch[s*8 +: 8]),
      .rsp_slot(shard_rsp_slot[s*14 +: 14]),
      .rsp_entry(shard_rsp_entry[s*4 +: 4]),
      .durable_epoch(shard_durable_epoch[s*8 +: 8]),
      .lost_valid(shard_lost_valid[s]),
      .lost_ready(shard_lost_ready[s]),
      .lost_slot(shard_lost_slot[s*14 +: 14]),
      .lost_entry(shard_lost_entry[s*4 +: 4]),
      .freed_valid(shard_freed_valid[s]),
      .freed_ready(shard_freed_ready[s]),
      .freed_word(shard_freed_word[s*32 +: 32]),
      .fill_req_valid(shard_fill_req_valid[s]),
      .fill_req_ready(shard_fill_req_ready[s]),
      .fill_req_bucket(shard_fill_req_bucket[s*30 +: 30]),
      .fill_req_slot(shard_fill_req_slot[s*14 +: 14]),
      .fill_data_valid(shard_fill_data_valid[s]),
      .fill_data_ready(shard_fill_data_ready[s]),
      .fill_data_slot(shard_fill_data_slot[s*14 +: 14]),
      .fill_data_chunk(shard_fill_data_chunk[s*2 +: 2]),
      .fill_data_word(shard_fill_data_word[s*32 +: 32]),
      .fill_data_last(shard_fill_data_last[s]),
      .fill_done_valid(shard_fill_done_valid[s]),
      .fill_done_ready(shard_fill_done_ready[s]),
      .fill_done_slot(shard_fill_done_slot[s*14 +: 14]),
      .flush_valid(shard_flush_valid[s]),
      .flush_ready(shard_flush_ready[s]),
      .flush_first(shard_flush_first[s]),
      .flush_last(shard_flush_last[s]),
      .flush_resend(shard_flush_resend[s]),
      .flush_slot(shard_flush_slot[s*14 +: 14]),
      .flush_bucket(shard_flush_bucket[s*30 +: 30]),
      .flush_version(shard_flush_version[s*32 +: 32]),
      .flush_word(shard_flush_word[s*32 +: 32]),
      .resend_valid(shard_resend_valid[s]),
      .resend_ready(shard_resend_ready[s]),
      .resend_slot(shard_resend_slot[s*14 +: 14]),
      .ack_valid(shard_ack_valid[s]),
      .ack_ready(shard_ack_ready[s]),
      .ack_bucket(shard_ack_bucket[s*30 +: 30]),
      .ack_session(shard_ack_session[s*16 +: 16]),
      .ack_version(shard_ack_version[s*32 +: 32]),
      .ack_result_valid(shard_ack_result_valid[s]),
      .ack_merged(shard_ack_merged[s]),
      .session(session),
      .epoch_period_us(epoch_period_us),
      .dirty_threshold(dirty_threshold),
      .enable(shard_enable),
      .mem_cmd_valid(mem_cmd_valid[s]),
      .mem_cmd_ready(mem_cmd_ready[s]),
      .mem_cmd_write(mem_cmd_write[s]),
      .mem_cmd_addr(mem_cmd_addr[s*22 +: 22]),
      .mem_cmd_len(mem_cmd_len[s*6 +: 6]),
      .mem_cmd_id(mem_cmd_id[s*4 +: 4]),
      .mem_wdata_valid(mem_wdata_valid[s]),
      .mem_wdata_ready(mem_wdata_ready[s]),
      .mem_wdata(mem_wdata[s*32 +: 32]),
      .mem_rdata_valid(mem_rdata_valid[s]),
      .mem_rdata(mem_rdata[s*32 +: 32]),
      .mem_rdata_last(mem_rdata_last[s]),
      .mem_rdata_id(mem_rdata_id[s*4 +: 4]),
      .mem_rdata_corrected(mem_rdata_corrected[s]),
      .mem_rdata_uncorrectable(mem_rdata_uncorrectable[s]),
      .mem_done_valid(mem_done_valid[s]),
      .mem_done_id(mem_done_id[s*4 +: 4]),
      .mem_channel_up(channel_up[s]),
      .event_pulse(shard_event[s*8 +: 8])
    );
  end

  // SDRAM CHANNELS
  nd_sdram_channel channel0 (
    .clk_core(clk_core),
    .rst_core(rst_core),
    .cmd_valid(mem_cmd_valid[0]),
    .cmd_ready(mem_cmd_ready[0]),
    .cmd_write(mem_cmd_write[0]),
    .cmd_addr(mem_cmd_addr[0*22 +: 22]),
    .cmd_len(mem_cmd_len[0*6 +: 6]),
    .cmd_id(mem_cmd_id[0*4 +: 4]),
    .wdata_valid(mem_wdata_valid[0]),
    .wdata_ready(mem_wdata_ready[0]),
    .wdata(mem_wdata[0*32 +: 32]),
    .rdata_valid(mem_rdata_valid[0]),
    .rdata(mem_rdata[0*32 +: 32]),
    .rdata_last(mem_rdata_last[0]),
    .rdata_id(mem_rdata_id[0*4 +: 4]),
    .rdata_corrected(mem_rdata_corrected[0]),
    .rdata_uncorrectable(mem_rdata_uncorrectable[0]),
    .done_valid(mem_done_valid[0]),
    .done_id(mem_done_id[0*4 +: 4]),
    .channel_up(channel_up[0]),
    .clk_sdram(clk_sdram),
    .clk_capture(clk_capture),
    .rst_sdram(rst_sdram[0]),
    .sd_clk(sd0_clk),
    .sd_cke(sd0_cke),
    .sd_cs_n(sd0_cs_n),
    .sd_ras_n(sd0_ras_n),
    .sd_cas_n(sd0_cas_n),
    .sd_we_n(sd0_we_n),
    .sd_dqm(sd0_dqm),
    .sd_ba(sd0_ba),
    .sd_a(sd0_a),
    .sd_dq(sd0_dq)
  );

  nd_sdram_channel channel1 (
    .clk_core(clk_core),
    .rst_core(rst_core),
    .cmd_valid(mem_cmd_valid[1]),
    .cmd_ready(mem_cmd_ready[1]),
    .cmd_write(mem_cmd_write[1]),
    .cmd_addr(mem_cmd_addr[1*22 +: 22]),
    .cmd_len(mem_cmd_len[1*6 +: 6]),
    .cmd_id(mem_cmd_id[1*4 +: 4]),
    .wdata_valid(mem_wdata_valid[1]),
    .wdata_ready(mem_wdata_ready[1]),
    .wdata(mem_wdata[1*32 +: 32]),
    .rdata_valid(mem_rdata_valid[1]),
    .rdata(mem_rdata[1*32 +: 32]),
    .rdata_last(mem_rdata_last[1]),
    .rdata_id(mem_rdata_id[1*4 +: 4]),
    .rdata_corrected(mem_rdata_corrected[1]),
    .rdata_uncorrectable(mem_rdata_uncorrectable[1]),
    .done_valid(mem_done_valid[1]),
    .done_id(mem_done_id[1*4 +: 4]),
    .channel_up(channel_up[1]),
    .clk_sdram(clk_sdram),
    .clk_capture(clk_capture),
    .rst_sdram(rst_sdram[1]),
    .sd_clk(sd1_clk),
    .sd_cke(sd1_cke),
    .sd_cs_n(sd1_cs_n),
    .sd_ras_n(sd1_ras_n),
    .sd_cas_n(sd1_cas_n),
    .sd_we_n(sd1_we_n),
    .sd_dqm(sd1_dqm),
    .sd_ba(sd1_ba),
    .sd_a(sd1_a),
    .sd_dq(sd1_dq)
  );

  nd_sdram_channel channel2 (
    .clk_core(clk_core),
    .rst_core(rst_core),
    .cmd_valid(mem_cmd_valid[2]),
    .cmd_ready(mem_cmd_ready[2]),
    .cmd_write(mem_cmd_write[2]),
    .cmd_addr(mem_cmd_addr[2*22 +: 22]),
    .cmd_len(mem_cmd_len[2*6 +: 6]),
    .cmd_id(mem_cmd_id[2*4 +: 4]),
    .wdata_valid(mem_wdata_valid[2]),
    .wdata_ready(mem_wdata_ready[2]),
    .wdata(mem_wdata[2*32 +: 32]),
    .rdata_valid(mem_rdata_valid[2]),
    .rdata(mem_rdata[2*32 +: 32]),
    .rdata_last(mem_rdata_last[2]),
    .rdata_id(mem_rdata_id[2*4 +: 4]),
    .rdata_corrected(mem_rdata_corrected[2]),
    .rdata_uncorrectable(mem_rdata_uncorrectable[2]),
    .done_valid(mem_done_valid[2]),
    .done_id(mem_done_id[2*4 +: 4]),
    .channel_up(channel_up[2]),
    .clk_sdram(clk_sdram),
    .clk_capture(clk_capture),
    .rst_sdram(rst_sdram[2]),
    .sd_clk(sd2_clk),
    .sd_cke(sd2_cke),
    .sd_cs_n(sd2_cs_n),
    .sd_ras_n(sd2_ras_n),
    .sd_cas_n(sd2_cas_n),
    .sd_we_n(sd2_we_n),
    .sd_dqm(sd2_dqm),
    .sd_ba(sd2_ba),
    .sd_a(sd2_a),
    .sd_dq(sd2_dq)
  );

  nd_sdram_channel channel3 (
    .clk_core(clk_core),
    .rst_core(rst_core),
    .cmd_valid(mem_cmd_valid[3]),
    .cmd_ready(mem_cmd_ready[3]),
    .cmd_write(mem_cmd_write[3]),
    .cmd_addr(mem_cmd_addr[3*22 +: 22]),
    .cmd_len(mem_cmd_len[3*6 +: 6]),
    .cmd_id(mem_cmd_id[3*4 +: 4]),
    .wdata_valid(mem_wdata_valid[3]),
    .wdata_ready(mem_wdata_ready[3]),
    .wdata(mem_wdata[3*32 +: 32]),
    .rdata_valid(mem_rdata_valid[3]),
    .rdata(mem_rdata[3*32 +: 32]),
    .rdata_last(mem_rdata_last[3]),
    .rdata_id(mem_rdata_id[3*4 +: 4]),
    .rdata_corrected(mem_rdata_corrected[3]),
    .rdata_uncorrectable(mem_rdata_uncorrectable[3]),
    .done_valid(mem_done_valid[3]),
    .done_id(mem_done_id[3*4 +: 4]),
    .channel_up(channel_up[3]),
    .clk_sdram(clk_sdram),
    .clk_capture(clk_capture),
    .rst_sdram(rst_sdram[3]),
    .sd_clk(sd3_clk),
    .sd_cke(sd3_cke),
    .sd_cs_n(sd3_cs_n),
    .sd_ras_n(sd3_ras_n),
    .sd_cas_n(sd3_cas_n),
    .sd_we_n(sd3_we_n),
    .sd_dqm(sd3_dqm),
    .sd_ba(sd3_ba),
    .sd_a(sd3_a),
    .sd_dq(sd3_dq)
  );

endmodule
