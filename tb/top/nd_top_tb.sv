`timescale 1ps / 1ps
// Top-level testbench: two SoCs, their shared durable store and four SDRAM channels around the image, at its pins.
module nd_top_tb;
  import nd_tb_pkg::*;

  // REFERENCE CLOCK AND BOARD RESET
  logic clk_ref;
  logic rst_n;

  initial begin
    clk_ref = 1'b0;
    forever #20000 clk_ref = ~clk_ref;
  end

  // PINS
  wire [1:0]  status, alert_n;
  wire [3:0]  l0_rx_data, l0_tx_data, l1_rx_data, l1_tx_data;
  wire        l0_rx_clk, l0_tx_clk, l1_rx_clk, l1_tx_clk;
  wire [3:0]  sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_dqm;
  wire [1:0]  sd_ba [4];
  wire [11:0] sd_a [4];
  wire [39:0] sd0_dq, sd1_dq, sd2_dq, sd3_dq;

  nd_top dut (
    .clk_ref(clk_ref), .rst_n(rst_n), .status(status), .alert_n(alert_n),
    .l0_rx_data(l0_rx_data), .l0_rx_clk(l0_rx_clk), .l0_tx_data(l0_tx_data), .l0_tx_clk(l0_tx_clk),
    .l1_rx_data(l1_rx_data), .l1_rx_clk(l1_rx_clk), .l1_tx_data(l1_tx_data), .l1_tx_clk(l1_tx_clk),
    .sd0_clk(sd_clk[0]), .sd0_cke(sd_cke[0]), .sd0_cs_n(sd_cs_n[0]), .sd0_ras_n(sd_ras_n[0]),
    .sd0_cas_n(sd_cas_n[0]), .sd0_we_n(sd_we_n[0]), .sd0_dqm(sd_dqm[0]), .sd0_ba(sd_ba[0]), .sd0_a(sd_a[0]),
    .sd0_dq(sd0_dq),
    .sd1_clk(sd_clk[1]), .sd1_cke(sd_cke[1]), .sd1_cs_n(sd_cs_n[1]), .sd1_ras_n(sd_ras_n[1]),
    .sd1_cas_n(sd_cas_n[1]), .sd1_we_n(sd_we_n[1]), .sd1_dqm(sd_dqm[1]), .sd1_ba(sd_ba[1]), .sd1_a(sd_a[1]),
    .sd1_dq(sd1_dq),
    .sd2_clk(sd_clk[2]), .sd2_cke(sd_cke[2]), .sd2_cs_n(sd_cs_n[2]), .sd2_ras_n(sd_ras_n[2]),
    .sd2_cas_n(sd_cas_n[2]), .sd2_we_n(sd_we_n[2]), .sd2_dqm(sd_dqm[2]), .sd2_ba(sd_ba[2]), .sd2_a(sd_a[2]),
    .sd2_dq(sd2_dq),
    .sd3_clk(sd_clk[3]), .sd3_cke(sd_cke[3]), .sd3_cs_n(sd_cs_n[3]), .sd3_ras_n(sd_ras_n[3]),
    .sd3_cas_n(sd_cas_n[3]), .sd3_we_n(sd_we_n[3]), .sd3_dqm(sd_dqm[3]), .sd3_ba(sd_ba[3]), .sd3_a(sd_a[3]),
    .sd3_dq(sd3_dq)
  );

  // SOCS
  // The forwarded clocks start a few hundred ppm apart from the reference and from each other.
  nd_soc_model #(.HOST(0), .START_PPM(250.0)) soc0 (
    .line_out(l0_rx_data), .clock_out(l0_rx_clk), .line_in(l0_tx_data), .clock_in(l0_tx_clk));
  nd_soc_model #(.HOST(1), .START_PPM(-180.0)) soc1 (
    .line_out(l1_rx_data), .clock_out(l1_rx_clk), .line_in(l1_tx_data), .clock_in(l1_tx_clk));

  // SDRAM PARTS
  // The board delays the clock on its way to the parts and the read data on its way back (assumed figures).
  localparam int BOARD_CLOCK  = 3000;     // ps
  localparam int RETURN_DELAY = 2000;     // ps

  logic [3:0] part_clk = 4'd0;

  // Only the rising edge is delayed, and the falling edge follows sd_clk at once. The parts use the rising edge
  // alone, and a delayed falling edge would cost a time step of its own every clock. BOARD_CLOCK must stay below
  // half a clock period (4 ns).
  for (genvar c = 0; c < 4; c++) begin : g_part_clock
    always @(posedge sd_clk[c]) part_clk[c] <= #(BOARD_CLOCK) 1'b1;
    always @(negedge sd_clk[c]) part_clk[c] = 1'b0;
  end

  nd_sdram_model #(.SEED(11), .T_AC(5400 + RETURN_DELAY), .T_OH(2700 + RETURN_DELAY), .T_HZ(5400 + RETURN_DELAY),
                   .T_LZ(1000 + RETURN_DELAY)) sdram0 (
    .clk(part_clk[0]), .cke(sd_cke[0]), .cs_n(sd_cs_n[0]), .ras_n(sd_ras_n[0]), .cas_n(sd_cas_n[0]),
    .we_n(sd_we_n[0]), .dqm(sd_dqm[0]), .ba(sd_ba[0]), .a(sd_a[0]), .dq(sd0_dq));
  nd_sdram_model #(.SEED(12), .T_AC(5400 + RETURN_DELAY), .T_OH(2700 + RETURN_DELAY), .T_HZ(5400 + RETURN_DELAY),
                   .T_LZ(1000 + RETURN_DELAY)) sdram1 (
    .clk(part_clk[1]), .cke(sd_cke[1]), .cs_n(sd_cs_n[1]), .ras_n(sd_ras_n[1]), .cas_n(sd_cas_n[1]),
    .we_n(sd_we_n[1]), .dqm(sd_dqm[1]), .ba(sd_ba[1]), .a(sd_a[1]), .dq(sd1_dq));
  nd_sdram_model #(.SEED(13), .T_AC(5400 + RETURN_DELAY), .T_OH(2700 + RETURN_DELAY), .T_HZ(5400 + RETURN_DELAY),
                   .T_LZ(1000 + RETURN_DELAY)) sdram2 (
    .clk(part_clk[2]), .cke(sd_cke[2]), .cs_n(sd_cs_n[2]), .ras_n(sd_ras_n[2]), .cas_n(sd_cas_n[2]),
    .we_n(sd_we_n[2]), .dqm(sd_dqm[2]), .ba(sd_ba[2]), .a(sd_a[2]), .dq(sd2_dq));
  nd_sdram_model #(.SEED(14), .T_AC(5400 + RETURN_DELAY), .T_OH(2700 + RETURN_DELAY), .T_HZ(5400 + RETURN_DELAY),
                   .T_LZ(1000 + RETURN_DELAY)) sdram3 (
    .clk(part_clk[3]), .cke(sd_cke[3]), .cs_n(sd_cs_n[3]), .ras_n(sd_ras_n[3]), .cas_n(sd_cas_n[3]),
    .we_n(sd_we_n[3]), .dqm(sd_dqm[3]), .ba(sd_ba[3]), .a(sd_a[3]), .dq(sd3_dq));

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  string test_name;
  bit    test_go = 1'b0;                 // set once the test's name is known
  int    seed;
  int    operations;

  // ---------------------------------------------------------------------------------------------------------------
  // RESETS AND SESSIONS SEEN INSIDE THE IMAGE
  // Resets are recorded when their request reaches the image, the session when the shards are enabled.
  bit        watch_resets;
  bit        last_core_reset, last_enable;
  bit [3:0]  last_sdram_reset;
  bit [1:0]  last_rx_reset, last_tx_reset;

  always @(posedge clk_ref) begin
    if (watch_resets) begin
      if (dut.rst_core && !last_core_reset) record(now_ps(), "core reset");
      for (int c = 0; c < 4; c++)
        if (dut.control_sdram_reset[c] && !last_sdram_reset[c]) record(now_ps(), $sformatf("sdram%0d reset", c));
      for (int p = 0; p < 2; p++) begin
        if (dut.control_rx_reset[p] && !last_rx_reset[p]) record(now_ps(), $sformatf("rx%0d reset", p));
        if (dut.control_tx_reset[p] && !last_tx_reset[p]) record(now_ps(), $sformatf("tx%0d reset", p));
      end
    end
    last_core_reset  = dut.rst_core;
    last_sdram_reset = dut.control_sdram_reset;
    last_rx_reset    = dut.control_rx_reset;
    last_tx_reset    = dut.control_tx_reset;
  end

  always @(posedge dut.clk_core) begin
    if (dut.shard_enable && !last_enable) begin
      record(now_ps(), $sformatf("session set value=%0h", dut.session));
      if (int'(dut.session) > max_session) max_session = int'(dut.session);
    end
    last_enable = dut.shard_enable;
  end

  // NO TRANSFER INTO LOGIC IN RESET
  // Checked at the core side of every unit boundary. After a channel reset from CONTROL, the wait from the
  // channel coming up to its first accepted command is timed.
  int     reset_transfer_violations;
  longint channel_back_ps [4], channel_first_access_ps [4];   // channel up again, longest wait for an access
  bit     channel_was_up [4], channel_waiting [4], channel_reset_seen [4], channel_reset_was [4];
  int     channel_recoveries [4];

  always @(posedge dut.clk_core) begin
    for (int c = 0; c < 4; c++) begin
      if (dut.mem_cmd_ready[c] && !dut.channel_up[c]) begin
        reset_transfer_violations++;
        fail(now_ps(), $sformatf("channel %0d ready while not up", c));
      end
      if (dut.control_sdram_reset[c] && !channel_reset_was[c]) channel_reset_seen[c] = 1'b1;
      channel_reset_was[c] = dut.control_sdram_reset[c];
      if (channel_was_up[c] && !dut.channel_up[c] && channel_reset_seen[c]) begin
        channel_waiting[c]    = 1'b1;
        channel_reset_seen[c] = 1'b0;
      end
      if (!channel_was_up[c] && dut.channel_up[c]) channel_back_ps[c] = now_ps();
      if (channel_waiting[c] && dut.mem_cmd_valid[c] && dut.mem_cmd_ready[c]) begin
        channel_waiting[c] = 1'b0;
        channel_recoveries[c]++;
        if (now_ps() - channel_back_ps[c] > channel_first_access_ps[c])
          channel_first_access_ps[c] = now_ps() - channel_back_ps[c];
      end
      channel_was_up[c] = dut.channel_up[c];
    end
    for (int p = 0; p < 2; p++)
      if (dut.rst_core && dut.port_rx_valid[p] && dut.port_rx_ready[p]) begin
        reset_transfer_violations++;
        fail(now_ps(), $sformatf("port %0d transfer during core reset", p));
      end
    if (dut.reg_req_valid && dut.reg_req_ready && dut.regs.mgmt_reset_core) begin
      reset_transfer_violations++;
      fail(now_ps(), "register request accepted during management reset");
    end
  end

  // FIRST FRAME AFTER A LINK COMES UP
  // Every time a SoC's link comes up, the FPGA's first frame since the SoC's receiver went up must have reached it
  // already or reach it within the 2 us that the link document allows.
  localparam longint UP_SILENCE_PS = 2000000;

  longint longest_up_silence_ps [2];

  task automatic watch_up_silence(input int host);
    bit     was_up, was_receiving, waiting, up, receiving;
    int     frames, frames_before;
    longint up_ps;
    forever begin
      #10000;
      up        = host == 0 ? soc0.link.link_up : soc1.link.link_up;
      receiving = host == 0 ? soc0.link.rx_up : soc1.link.rx_up;
      frames    = host == 0 ? soc0.link.stat_frames : soc1.link.stat_frames;
      if (receiving && !was_receiving) frames_before = frames;
      if (up && !was_up) begin
        up_ps   = now_ps();
        waiting = 1'b1;
      end
      if (waiting && (!up || frames != frames_before)) begin
        waiting = 1'b0;
        if (up && now_ps() - up_ps > longest_up_silence_ps[host]) longest_up_silence_ps[host] = now_ps() - up_ps;
      end else if (waiting && now_ps() - up_ps > UP_SILENCE_PS) begin
        waiting = 1'b0;
        fail(now_ps(), $sformatf("link %0d up since %0d ps without a frame from the FPGA", host, up_ps));
      end
      was_up        = up;
      was_receiving = receiving;
    end
  endtask

  initial watch_up_silence(0);
  initial watch_up_silence(1);

  // LOOKUP PATH THROUGH THE IMAGE
  // Every LOOKUP is stamped where it crosses a unit boundary of nd_top, and the shards' fills are followed, so the
  // SoC models can split the latency of cached lookups and leave out misses. A fill starts when the shard's fill
  // request is taken and ends when the shard finishes the fill check of its page, the first point at which the
  // page can answer. A lookup counts as cached only if its page had no fill that was unfinished at any time
  // between the shard taking the lookup and the hub taking its reply.
  bit        rx_in_message [2], tx_in_message [2];
  longint    rx_message_done [2];          // last word of the latest message taken from the port
  longint    fill_started [bit [29:0]], fill_checked [bit [29:0]];
  bit [29:0] fill_slot_bucket [int];

  // A fill is finished in the cycle its check moves the page out of filling (clean, or invalid after a failed
  // check or a give-up), or lets a refill go on to its restore. A check that sends for the fill again does not
  // finish it.
  for (genvar s = 0; s < 4; s++) begin : g_fill_check
    always @(posedge dut.clk_core)
      if (!dut.rst_core && dut.g_shard[s].shard.core.bg_state == dut.g_shard[s].shard.core.B_CHK_END_MOD &&
          (dut.g_shard[s].shard.core.chk_refill ?
             (!dut.g_shard[s].shard.core.bg_read_bad && dut.g_shard[s].shard.core.chk_ok) ||
             dut.g_shard[s].shard.core.refill_attempts == 2'd3 :
             !dut.g_shard[s].shard.core.bg_read_bad || dut.g_shard[s].shard.core.fill_give_up))
        fill_checked[dut.g_shard[s].shard.core.chk_bucket] = now_ps();
  end

  always @(posedge dut.clk_core) begin
    longint    t;
    int        key;
    bit [29:0] bucket;
    t = now_ps();
    if (dut.rst_core) begin
      stage_time.delete();
      lookup_hit.delete();
      lookup_shard.delete();
      lookup_bucket.delete();
      rx_in_message = '{2{1'b0}};
      tx_in_message = '{2{1'b0}};
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (dut.port_rx_valid[p] && !rx_in_message[p] && dut.port_rx_type[p*8 +: 8] == LOOKUP) begin
          key = lookup_key(p, dut.port_rx_tag[p*16 +: 16]);
          note_stage(key, STAGE_RX_OFFER, t);
          note_stage(key, STAGE_RX_AHEAD, rx_message_done[p]);
          if (dut.port_rx_ready[p]) note_stage(key, STAGE_RX_TAKE, t);
        end
        if (dut.port_rx_valid[p] && dut.port_rx_ready[p]) begin
          rx_in_message[p] = !dut.port_rx_last[p];
          if (dut.port_rx_last[p]) rx_message_done[p] = t;
        end

        if (dut.port_rsp_valid[p] && !tx_in_message[p] &&
            (dut.port_rsp_type[p*8 +: 8] == HIT || dut.port_rsp_type[p*8 +: 8] == ABSENT)) begin
          key = lookup_key(p, dut.port_rsp_tag[p*16 +: 16]);
          note_stage(key, STAGE_TX_OFFER, t);
          if (dut.port_rsp_ready[p]) note_stage(key, STAGE_TX_TAKE, t);
        end
        if (dut.port_rsp_valid[p] && dut.port_rsp_ready[p]) tx_in_message[p] = !dut.port_rsp_last[p];
      end

      for (int s = 0; s < 4; s++) begin
        if (dut.shard_req_valid[s] && dut.shard_req_kind[s*3 +: 3] == nd_pkg::SREQ_LOOKUP) begin
          key = lookup_key(int'(dut.shard_req_host[s]), dut.shard_req_token[s*16 +: 16]);
          note_stage(key, STAGE_SHARD_OFFER, t);
          if (dut.shard_req_ready[s]) begin
            note_stage(key, STAGE_SHARD_IN, t);
            lookup_shard[key]  = s;
            lookup_bucket[key] = dut.shard_req_fp[s*256 + 226 +: 30];
          end
        end
        if (dut.shard_rsp_valid[s] && (dut.shard_rsp_kind[s*4 +: 4] == nd_pkg::SRSP_HIT ||
                                       dut.shard_rsp_kind[s*4 +: 4] == nd_pkg::SRSP_ABSENT)) begin
          key = lookup_key(int'(dut.shard_rsp_host[s]), dut.shard_rsp_token[s*16 +: 16]);
          note_stage(key, STAGE_REPLY_OFFER, t);
          if (dut.shard_rsp_ready[s] && lookup_bucket.exists(key) && !lookup_hit.exists(key)) begin
            note_stage(key, STAGE_REPLY_TAKE, t);
            bucket = lookup_bucket[key];
            lookup_hit[key] = !fill_started.exists(bucket) ||
                              (fill_checked.exists(bucket) && fill_checked[bucket] > fill_started[bucket] &&
                               fill_checked[bucket] < stage_time[key * STAGES + STAGE_SHARD_IN]);
          end
        end

        if (dut.shard_fill_req_valid[s] && dut.shard_fill_req_ready[s]) begin
          bucket = dut.shard_fill_req_bucket[s*30 +: 30];
          fill_started[bucket] = t;
          fill_slot_bucket[s * 16384 + int'(dut.shard_fill_req_slot[s*14 +: 14])] = bucket;
        end
      end
    end
  end

  // Register traffic at the core side of the register block, printed with +trace_registers.
  bit trace_registers;

  initial begin
    trace_registers = $test$plusargs("trace_registers");
    trace_latency   = $test$plusargs("trace_latency");
  end

  always @(posedge dut.clk_core) begin
    if (trace_registers && dut.reg_req_valid && dut.reg_req_ready)
      $display("%0d ps: register request port %0d tag %04x write %0d address %04x data %08x", now_ps(),
               dut.reg_req_port, dut.reg_req_tag, dut.reg_req_write, dut.reg_req_addr, dut.reg_req_data);
    if (trace_registers && dut.reg_rsp_valid && dut.reg_rsp_ready)
      $display("%0d ps: register reply port %0d tag %04x data %08x", now_ps(), dut.reg_rsp_port, dut.reg_rsp_tag,
               dut.reg_rsp_data);
  end

  // ---------------------------------------------------------------------------------------------------------------
  // COMMON TASKS
  task automatic wait_us(input int us);
    #(longint'(us) * 1000000);
  endtask

  task automatic control(input int host, input bit [31:0] value);
    if (host == 0) soc0.write_register(REG_CONTROL, value);
    else           soc1.write_register(REG_CONTROL, value);
  endtask

  task automatic write_register(input int host, input bit [15:0] address, input bit [31:0] value);
    if (host == 0) soc0.write_register(address, value);
    else           soc1.write_register(address, value);
  endtask

  // Ready: both links up, no recovery running, and STATUS read over link 0 shows every PLL locked, every SDRAM
  // channel up and the shards enabled.
  task automatic wait_ready(input int timeout_us);
    longint    deadline;
    bit [31:0] value;
    deadline = now_ps() + longint'(timeout_us) * 1000000;
    forever begin
      if (status == 2'b11 && !soc0.recovering && !soc1.recovering && soc0.link.link_up && soc1.link.link_up) begin
        soc0.register_access(1'b0, REG_STATUS, 32'd0, value);
        if (value[13:0] == 14'h2F1F) return;
      end
      if (now_ps() > deadline) begin
        fail(now_ps(), $sformatf("image not ready within %0d us (pins %b, STATUS %08x)", timeout_us, status, value));
        return;
      end
      #2000000;
    end
  endtask

  task automatic wait_link(input int host, input int timeout_us);
    longint deadline;
    deadline = now_ps() + longint'(timeout_us) * 1000000;
    #2000000;
    while (!(host == 0 ? soc0.link.link_up : soc1.link.link_up)) begin
      if (now_ps() > deadline) begin
        fail(now_ps(), $sformatf("link %0d not up within %0d us", host, timeout_us));
        return;
      end
      #100000;
    end
  endtask

  // Plusargs override the SoC response delays, the miss rate and the share of hot fingerprints.
  task automatic apply_plusargs();
    int value;
    if ($value$plusargs("fill_delay_ns=%d", value))  begin soc0.fill_delay_ns = value;  soc1.fill_delay_ns = value;  end
    if ($value$plusargs("flush_delay_ns=%d", value)) begin soc0.flush_delay_ns = value; soc1.flush_delay_ns = value; end
    if ($value$plusargs("map_delay_ns=%d", value))   begin soc0.map_delay_ns = value;   soc1.map_delay_ns = value;   end
    if ($value$plusargs("hot_percent=%d", value))    begin soc0.hot_percent = value;    soc1.hot_percent = value;    end
    if ($value$plusargs("miss_percent=%d", value))   begin soc0.miss_percent = value;   soc1.miss_percent = value;   end
    if ($value$plusargs("interval_ns=%d", value))    begin soc0.interval_ns = value;    soc1.interval_ns = value;    end
  endtask

  task automatic set_traffic(input int count, input int interval_ns, input int miss_percent);
    soc0.operations    = soc0.issued + count;
    soc1.operations    = soc1.issued + count;
    soc0.interval_ns   = interval_ns;
    soc1.interval_ns   = interval_ns;
    soc0.miss_percent  = miss_percent;
    soc1.miss_percent  = miss_percent;
    apply_plusargs();
    soc0.traffic_on    = 1'b1;
    soc1.traffic_on    = 1'b1;
  endtask

  // Waits for every issued request of both hosts to finish.
  task automatic drain(input int timeout_us);
    longint deadline;
    deadline = now_ps() + longint'(timeout_us) * 1000000;
    while (soc0.issued < soc0.operations || soc1.issued < soc1.operations ||
           soc0.ops.size() != 0 || soc1.ops.size() != 0) begin
      if (now_ps() > deadline) begin
        fail(now_ps(), $sformatf("not drained within %0d us: host 0 %0d of %0d issued, %0d open; host 1 %0d of %0d, %0d open",
                                 timeout_us, soc0.issued, soc0.operations, soc0.ops.size(), soc1.issued,
                                 soc1.operations, soc1.ops.size()));
        soc0.report_open();
        soc1.report_open();
        return;
      end
      #1000000;
    end
    rate_end_ps  = now_ps();
    rate_end_ops = operations_done;
  endtask

  task automatic start_rate();
    rate_start_ps  = now_ps();
    rate_start_ops = operations_done;
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // RESULTS
  task automatic report();
    real    seconds;
    longint lower;
    $display("RESULT test %s", test_name);
    $display("RESULT cached_lookups %0d", latency_count);
    $display("RESULT lookups_left_out missed %0d replayed %0d untracked %0d", lookups_missed, lookups_replayed,
             lookups_untracked);
    $display("RESULT latency_max_us %0.3f", real'(latency_max_ps) / 1.0e6);
    $display("RESULT latency_mean_us %0.3f", latency_count == 0 ? 0.0 : real'(latency_sum_ps) / latency_count / 1.0e6);
    for (int i = 0; i < SEGMENTS; i++)
      $display("RESULT latency_segment %0d %s mean_us %0.3f max_us %0.3f in_slowest_us %0.3f", i, SEGMENT_NAMES[i],
               latency_count == 0 ? 0.0 : real'(segment_sum_ps[i]) / latency_count / 1.0e6,
               real'(segment_max_ps[i]) / 1.0e6, real'(segment_at_max_ps[i]) / 1.0e6);
    for (int bin = 0; bin < HISTOGRAM_BINS; bin++) begin
      lower = longint'(bin) * 500000;
      if (bin == HISTOGRAM_BINS - 1)
        $display("RESULT latency_bin %0.1f-inf %0d", real'(lower) / 1.0e6, latency_histogram[bin]);
      else
        $display("RESULT latency_bin %0.1f-%0.1f %0d", real'(lower) / 1.0e6, real'(lower + 500000) / 1.0e6,
                 latency_histogram[bin]);
    end
    seconds = real'(rate_end_ps - rate_start_ps) / 1.0e12;
    $display("RESULT operations %0d", rate_end_ops - rate_start_ops);
    $display("RESULT rate_ops_per_s %0.0f", seconds > 0.0 ? real'(rate_end_ops - rate_start_ops) / seconds : 0.0);
    $display("RESULT host0 issued %0d released %0d done %0d full %0d failed %0d freed %0d errors %0d (%0d after re-send)",
             soc0.issued, soc0.references_released, soc0.dereferences_done, soc0.fulls_seen, soc0.failed_seen,
             soc0.freed_seen, soc0.errors_seen, soc0.resent_errors);
    $display("RESULT host1 issued %0d released %0d done %0d full %0d failed %0d freed %0d errors %0d (%0d after re-send)",
             soc1.issued, soc1.references_released, soc1.dereferences_done, soc1.fulls_seen, soc1.failed_seen,
             soc1.freed_seen, soc1.errors_seen, soc1.resent_errors);
    $display("RESULT link0 crc %0d header %0d retrains %0d replays %0d duplicates %0d lost %0d",
             soc0.link.stat_crc_errors, soc0.link.stat_header_errors, soc0.link.stat_retrains,
             soc0.link.stat_replays, soc0.link.stat_duplicates, soc0.link.stat_lost);
    $display("RESULT link1 crc %0d header %0d retrains %0d replays %0d duplicates %0d lost %0d",
             soc1.link.stat_crc_errors, soc1.link.stat_header_errors, soc1.link.stat_retrains,
             soc1.link.stat_replays, soc1.link.stat_duplicates, soc1.link.stat_lost);
    $display("RESULT link_first_frame_max_us %0.3f %0.3f", real'(longest_up_silence_ps[0]) / 1.0e6,
             real'(longest_up_silence_ps[1]) / 1.0e6);
    $display("RESULT sdram_violations %0d %0d %0d %0d", sdram0.violations, sdram1.violations, sdram2.violations,
             sdram3.violations);
    $display("RESULT channel_recoveries %0d %0d %0d %0d", channel_recoveries[0], channel_recoveries[1],
             channel_recoveries[2], channel_recoveries[3]);
    $display("RESULT channel_first_access_max_us %0.3f %0.3f %0.3f %0.3f", real'(channel_first_access_ps[0]) / 1.0e6,
             real'(channel_first_access_ps[1]) / 1.0e6, real'(channel_first_access_ps[2]) / 1.0e6,
             real'(channel_first_access_ps[3]) / 1.0e6);
    $display("RESULT alert_n %b status %b", alert_n, status);
    $display("RESULT core_resets %0d %0d", soc0.core_resets, soc1.core_resets);
    $display("RESULT sim_time_us %0.1f", real'(now_ps()) / 1.0e6);
    if (sdram0.violations + sdram1.violations + sdram2.violations + sdram3.violations != 0)
      fail(now_ps(), "SDRAM timing violations");
    $display("tb: %0d failures", failures);
  endtask

  task automatic finish_run(input bit power_cut);
    if (power_cut) begin
      record(now_ps(), "power cut");
      soc0.traffic_on = 1'b0;
      soc1.traffic_on = 1'b0;
    end
    soc0.record_acknowledged();
    soc1.record_acknowledged();
    record(now_ps(), "store dump");
    store_dump(now_ps());
    soc0.map_dump(now_ps());
    soc1.map_dump(now_ps());
    report();
    $fclose(record_fd);
    record_fd = 0;
    $finish;
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // TESTS

  task automatic power_up();
    bit [31:0] value;
    rst_n = 1'b0;
    wait_us(1);
    rst_n = 1'b1;
    watch_resets = 1'b1;
    wait_ready(600);

    // No frame has been sent yet, so neither port may have counted a CRC error: a count here is a pulse
    // invented by a reset.
    for (int p = 0; p < 2; p++) begin
      soc0.register_access(1'b0, 16'h0100 + 16'(32 * p), 32'd0, value);
      if (value != 0) fail(now_ps(), $sformatf("port %0d counts %0d CRC errors after power-up", p, value));
    end
  endtask

  // Short CI test: traffic with every fault the design must ride through.
  task automatic test_ci();
    power_up();
    start_rate();
    set_traffic(operations, 1500, 10);

    fork
      // DRIFTING CLOCKS
      if (!$test$plusargs("no_drift")) begin
        real ppm0, ppm1;
        ppm0 = 250.0;
        ppm1 = -180.0;
        repeat (400) begin
          wait_us(5);
          ppm0 = ppm0 + ($urandom_range(40) - 20);
          ppm1 = ppm1 + ($urandom_range(40) - 20);
          if (ppm0 > 300.0) ppm0 = 300.0;
          if (ppm0 < -300.0) ppm0 = -300.0;
          if (ppm1 > 300.0) ppm1 = 300.0;
          if (ppm1 < -300.0) ppm1 = -300.0;
          soc0.link.set_ppm(ppm0);
          soc1.link.set_ppm(ppm1);
        end
      end
      // CHECK ERRORS ON BOTH LINKS
      if (!$test$plusargs("no_corrupt")) begin
        repeat (40) begin
          wait_us(7);
          if ($urandom_range(1) == 0) soc0.link.corrupt_next_crc(); else soc1.link.corrupt_next_crc();
          wait_us(6);
          if ($urandom_range(1) == 0) soc1.link.corrupt_next_header(); else soc0.link.corrupt_next_header();
        end
      end
    join_none

    wait_us(40);

    // CREDIT EXHAUSTION AND SLOW SOCS
    soc0.link.hold_credits(1'b1);
    soc1.flush_delay_ns = 3000;
    wait_us(25);
    soc0.link.hold_credits(1'b0);
    soc1.flush_delay_ns = 400;
    wait_us(20);

    // SDRAM CHANNELS ONE AT A TIME
    for (int c = 0; c < 4; c++) begin
      control(c % 2, 32'(1) << (8 + c));
      wait_us(2);
      control(c % 2, 32'd0);
      wait_us(15);
    end

    // RECEIVE AND TRANSMIT SIDES OF EACH LINK, RESET FROM THE OTHER HOST
    for (int p = 0; p < 2; p++) begin
      control(1 - p, 32'(1) << (12 + p));
      wait_us(3);
      control(1 - p, 32'd0);
      wait_link(p, 200);
      wait_us(10);
      control(1 - p, 32'(1) << (14 + p));
      wait_us(3);
      control(1 - p, 32'd0);
      wait_link(p, 200);
      wait_us(10);
    end

    // FORCED RETRAIN AND A LOST CLOCK
    control(1, 32'd1);
    wait_link(0, 200);
    wait_us(10);
    soc1.link.stop_clock(3000.0);
    wait_link(1, 200);
    wait_us(10);

    // MANAGEMENT DOMAIN ALONE, WITH A REGISTER READ WAITING ON IT
    fork
      begin
        bit [31:0] id;
        wait_us(1);
        soc0.register_access(1'b0, 16'h0000, 32'd0, id);
        if (id != 32'h4E44_3031) fail(now_ps(), $sformatf("ID read across management reset gave %08x", id));
      end
      begin
        record(now_ps(), "mgmt reset");
        force dut.mgmt_reset_request = 1'b1;
        wait_us(3);
        release dut.mgmt_reset_request;
      end
    join
    wait_us(20);

    // CORE ALONE
    soc0.post_register_write(REG_CONTROL, 32'h10);
    wait_us(10);
    wait_ready(600);
    wait_us(20);

    drain(3000);
    finish_run(1'b0);
  endtask

  // Lookups and inserts streamed at one page while its flushes are merged or snapshotted.
  task automatic test_same_page(input bit merge);
    bit [29:0] bucket;
    power_up();
    write_register(0, REG_EPOCH_PERIOD, merge ? 32'd4 : 32'd6);
    bucket = 30'h0ABC_DE40;
    for (int i = 0; i < 6; i++) begin
      soc0.hot_fps.push_back(soc0.random_fp(bucket));
      soc1.hot_fps.push_back(soc0.hot_fps[i]);
      known_fps.push_back(soc0.hot_fps[i]);
    end
    known_buckets.push_back(bucket);
    soc0.flush_delay_ns = merge ? 0 : 1500;
    soc1.flush_delay_ns = merge ? 0 : 1500;
    soc0.hot_percent = 90;
    soc1.hot_percent = 90;
    soc0.lookup_percent = 60;
    soc1.lookup_percent = 60;
    soc0.reference_percent = 35;
    soc1.reference_percent = 35;
    start_rate();
    set_traffic(operations, 300, 0);
    drain(3000);
    finish_run(1'b0);
  endtask

  // Flush in flight when the epoch closes, the acknowledgement, then a power cut before the next flush lands.
  task automatic test_epoch_inflight_cut();
    bit [29:0]  bucket;
    bit [255:0] first, second;
    int         first_serial, second_serial;
    power_up();
    write_register(0, REG_EPOCH_PERIOD, 32'd10);
    write_register(0, REG_FLUSH_TIMEOUT, 32'd60000);
    bucket = 30'h1234_5670;
    first  = soc0.random_fp(bucket);
    second = soc0.random_fp(bucket);
    soc0.gate_bucket = bucket;
    soc1.gate_bucket = bucket;
    soc0.flush_gate_on = 1'b1;
    soc1.flush_gate_on = 1'b1;

    first_serial = soc0.next_serial;
    soc0.issue(REFERENCE, first, soc0.extent_for(first), soc0.take_token());
    for (int waited = 0; soc0.flushes_gated + soc1.flushes_gated == 0; waited++) begin
      if (waited == 500) begin
        fail(now_ps(), "no flush of the page within 500 us");
        finish_run(1'b0);
      end
      #1000000;
    end
    $display("tb: first flush of the page held at %0d ps", now_ps());

    second_serial = soc0.next_serial;
    soc0.issue(REFERENCE, second, soc0.extent_for(second), soc0.take_token());
    wait_us(35);
    if (!soc0.ops.exists(first_serial) || !soc0.ops.exists(second_serial))
      fail(now_ps(), "a change was finished while its flush was held");

    // Let exactly the held flush through, then hold every later one.
    soc0.flush_gate_on = 1'b0;
    soc1.flush_gate_on = 1'b0;
    #1000000;
    soc0.flush_gate_on = 1'b1;
    soc1.flush_gate_on = 1'b1;
    wait_us(40);
    if (soc0.ops.exists(first_serial)) fail(now_ps(), "first change not released after its flush was acknowledged");
    if (!soc0.ops.exists(second_serial)) fail(now_ps(), "second change released on a flush taken before it");
    finish_run(1'b1);
  endtask

  // A full bucket answers FULL, and the changes behind it are still released.
  task automatic test_full_bucket();
    bit [29:0]  bucket;
    bit [255:0] fps [$];
    bit [255:0] fp;
    power_up();
    bucket = 30'h0F00_0D04;
    for (int i = 0; i < 10; i++) begin
      fp = soc0.random_fp(bucket);
      fps.push_back(fp);
      soc0.issue(REFERENCE, fp, soc0.extent_for(fp), soc0.take_token());
    end
    wait_us(20);
    for (int i = 0; i < 3; i++) begin
      fp = soc0.random_fp(bucket);
      soc0.issue(REFERENCE, fp, soc0.extent_for(fp), soc0.take_token());
      fp = soc1.random_fp(bucket);
      soc1.issue(REFERENCE, fp, soc1.extent_for(fp), soc1.take_token());
    end
    for (int i = 0; i < 20; i++) begin
      soc0.issue(REFERENCE, fps[i % 10], soc0.extent_for(fps[i % 10]), soc0.take_token());
      fp = soc0.random_fp(soc0.fresh_bucket());
      soc0.issue(REFERENCE, fp, soc0.extent_for(fp), soc0.take_token());
    end
    soc0.operations = soc0.issued;
    soc1.operations = soc1.issued;
    start_rate();
    drain(2000);
    if (soc0.fulls_seen != 3 || soc1.fulls_seen != 3)
      fail(now_ps(), $sformatf("FULL answers %0d and %0d, expected 3 each", soc0.fulls_seen, soc1.fulls_seen));
    finish_run(1'b0);
  endtask

  // A hot fingerprint referenced 40,000 times a second while both hosts miss on its directory set.
  task automatic test_hot_conflict();
    bit [29:0]  hot_bucket;
    bit [29:0]  conflicts [$];
    bit [255:0] hot;
    power_up();
    hot_bucket = {15'h0123, 13'h0456, 2'd1};
    for (int t = 1; t <= 6; t++) conflicts.push_back({15'h0123 + 15'(t * 97), 13'h0456, 2'd1});
    hot = soc0.random_fp(hot_bucket);
    start_rate();
    set_traffic(operations, 2500, 10);
    fork
      repeat (24) begin
        soc0.issue(REFERENCE, hot, soc0.extent_for(hot), soc0.take_token());
        wait_us(25);
        soc1.issue(REFERENCE, hot, soc1.extent_for(hot), soc1.take_token());
        wait_us(25);
      end
      for (int round = 0; round < 16; round++) begin
        bit [255:0] fp;
        fp = soc0.random_fp(conflicts[round % conflicts.size()]);
        soc0.issue(REFERENCE, fp, soc0.extent_for(fp), soc0.take_token());
        fp = soc1.random_fp(conflicts[(round + 3) % conflicts.size()]);
        soc1.issue(LOOKUP, fp, 64'd0, soc1.take_token());
        wait_us(6);
      end
    join
    soc0.operations = soc0.issued > soc0.operations ? soc0.issued : soc0.operations;
    soc1.operations = soc1.issued > soc1.operations ? soc1.issued : soc1.operations;
    drain(3000);
    finish_run(1'b0);
  endtask

  // Random traffic cut off at a random moment.
  task automatic test_power_cut();
    int cut_us;
    power_up();
    start_rate();
    set_traffic(1000000, 1000, 10);
    cut_us = 60 + $urandom_range(240);
    wait_us(cut_us);
    #($urandom_range(999999));
    rate_end_ps  = now_ps();
    rate_end_ops = operations_done;
    finish_run(1'b1);
  endtask

  `include "tests_ports.svh"
  `include "tests_errors.svh"
  `include "tests_load.svh"
  `include "tests_review.svh"
  `include "tests_faults_shard.svh"
  `include "tests_faults_port.svh"
  `include "copy_steps.svh"

  initial begin
    string record_name;
    rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "ci";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("ops=%d", operations)) operations = 300;
    if (!$value$plusargs("record=%s", record_name)) record_name = "record.txt";
    void'($urandom(seed));
    record_fd = $fopen(record_name, "w");
    if (record_fd == 0) begin
      $display("tb: cannot open %s", record_name);
      $finish;
    end
    $display("tb: test %s seed %0d operations %0d record %s", test_name, seed, operations, record_name);
    case (test_name)
      "ci", "load", "load_short", "saturation", "full", "cut_mix", "memory_errors", "same_page_merge",
      "same_page_snapshot", "epoch_inflight_cut", "full_bucket", "hot_conflict", "power_cut":
        test_go = 1'b1;
      "port_loss_clock1", "port_loss_framing1", "port_loss_clock0", "port_loss_framing0", "reset_core",
      "reset_mgmt", "reset_sdram", "reset_link", "parked_full", "delta_full", "credit_exhaust", "registers",
      "order_reference_between", "order_zero_race", "order_reset_flushed", "reference_burst", "error_absent",
      "error_underflow", "landed_full", "sdram_reset_merge", "refill_ack_held", "old_session_image":
        run_ports_test();
      "refill_cancel_kept", "refill_cancel_lost", "removal_records", "fill_check_logged", "fill_check_word0",
      "malformed_credit", "copies_after_loss", "copies_after_loss_mixed", "copies_after_loss_any", "resend_count":
        run_ports_test();
      default: begin
        $display("tb: unknown test %s", test_name);
        failures++;
        $display("tb: %0d failures", failures);
        $finish;
      end
    endcase
  end

  // Each test runs from an initial block of its own, because Verilator inlines a task at every call site and one
  // block calling every test becomes a single function that takes many minutes to compile. The blocks wait on an
  // event control rather than wait(), because Verilator resumes a process blocked in wait() at every evaluation.
  initial begin while (!test_go) @(test_go); if (test_name == "ci") test_ci(); end
  initial begin while (!test_go) @(test_go); if (test_name == "load" || test_name == "load_short") test_load(); end
`ifdef ND_LONG_TESTS
  initial begin while (!test_go) @(test_go); if (test_name == "saturation") test_saturation(); end
  initial begin while (!test_go) @(test_go); if (test_name == "full") test_full(); end
  initial begin while (!test_go) @(test_go); if (test_name == "cut_mix") test_cut_mix(); end
  initial begin while (!test_go) @(test_go); if (test_name == "memory_errors") test_memory_errors(); end
`else
  initial begin
    while (!test_go) @(test_go);
    if (test_name inside {"saturation", "full", "cut_mix", "memory_errors"}) begin
      fail(now_ps(), $sformatf("test %s is built only with ND_LONG_TESTS (tb/top/run.sh %s)", test_name, test_name));
      finish_run(1'b0);
    end
  end
`endif
  initial begin while (!test_go) @(test_go); if (test_name == "same_page_merge") test_same_page(1'b1); end
  initial begin while (!test_go) @(test_go); if (test_name == "same_page_snapshot") test_same_page(1'b0); end
  initial begin while (!test_go) @(test_go); if (test_name == "epoch_inflight_cut") test_epoch_inflight_cut(); end
  initial begin while (!test_go) @(test_go); if (test_name == "full_bucket") test_full_bucket(); end
  initial begin while (!test_go) @(test_go); if (test_name == "hot_conflict") test_hot_conflict(); end
  initial begin while (!test_go) @(test_go); if (test_name == "power_cut") test_power_cut(); end

  // Whole-run guard: a hung run fails rather than running on.
  initial begin
    longint limit_us;
    if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 20000;
    #(limit_us * 1000000);
    fail(now_ps(), "simulation time limit reached");
    finish_run(1'b0);
  end

endmodule
