`timescale 1ps / 1ps
// Smoke test at the pins only, so it runs unchanged on the RTL and on the synthesized netlist.
module nd_smoke_tb;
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

  // SOCS AND SDRAM PARTS
  // As in the top-level testbench: forwarded clocks a few hundred ppm off, board delays assumed.
  nd_soc_model #(.HOST(0), .START_PPM(250.0)) soc0 (
    .line_out(l0_rx_data), .clock_out(l0_rx_clk), .line_in(l0_tx_data), .clock_in(l0_tx_clk));
  nd_soc_model #(.HOST(1), .START_PPM(-180.0)) soc1 (
    .line_out(l1_rx_data), .clock_out(l1_rx_clk), .line_in(l1_tx_data), .clock_in(l1_tx_clk));

  localparam int BOARD_CLOCK  = 3000;     // ps
  localparam int RETURN_DELAY = 2000;     // ps

  wire [3:0] part_clk;

  assign #(BOARD_CLOCK) part_clk = sd_clk;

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

  task automatic wait_us(input int us);
    #(longint'(us) * 1000000);
  endtask

  // RESULTS
  task automatic finish_run();
    soc0.record_acknowledged();
    soc1.record_acknowledged();
    record(now_ps(), "store dump");
    store_dump(now_ps());
    soc0.map_dump(now_ps());
    soc1.map_dump(now_ps());
    $display("RESULT host0 issued %0d lookups %0d released %0d done %0d full %0d errors %0d flush_acks %0d fill_chunks %0d",
             soc0.issued, soc0.lookups_done, soc0.references_released, soc0.dereferences_done, soc0.fulls_seen,
             soc0.errors_seen, soc0.flush_acks_sent, soc0.fill_chunks_sent);
    $display("RESULT host1 issued %0d lookups %0d released %0d done %0d full %0d errors %0d flush_acks %0d fill_chunks %0d",
             soc1.issued, soc1.lookups_done, soc1.references_released, soc1.dereferences_done, soc1.fulls_seen,
             soc1.errors_seen, soc1.flush_acks_sent, soc1.fill_chunks_sent);
    $display("RESULT link0 crc %0d header %0d retrains %0d", soc0.link.stat_crc_errors, soc0.link.stat_header_errors,
             soc0.link.stat_retrains);
    $display("RESULT link1 crc %0d header %0d retrains %0d", soc1.link.stat_crc_errors, soc1.link.stat_header_errors,
             soc1.link.stat_retrains);
    $display("RESULT sdram_violations %0d %0d %0d %0d", sdram0.violations, sdram1.violations, sdram2.violations,
             sdram3.violations);
    $display("RESULT sim_time_us %0.1f", real'(now_ps()) / 1.0e6);
    if (sdram0.violations + sdram1.violations + sdram2.violations + sdram3.violations != 0)
      fail(now_ps(), "SDRAM timing violations");
    $display("tb: %0d failures", failures);
    $fclose(record_fd);
    record_fd = 0;
    $finish;
  endtask

  task automatic expect_count(input string what, input int value, input int expected);
    if (value != expected) fail(now_ps(), $sformatf("%s: %0d, expected %0d", what, value, expected));
  endtask

  // BRING-UP
  // Both links train, the SoCs write SESSION, and STATUS read over link 0 shows the image running.
  task automatic power_up();
    longint    deadline, enabled_ps;
    bit [31:0] value;
    rst_n = 1'b0;
    wait_us(1);
    rst_n = 1'b1;
    deadline = now_ps() + 600 * 1000000;
    forever begin
      value = '0;
      if (status == 2'b11 && !soc0.recovering && !soc1.recovering && soc0.link.link_up && soc1.link.link_up) begin
        soc0.register_access(1'b0, REG_STATUS, 32'd0, value);
        enabled_ps = now_ps();
        if (value[13:0] == 14'h2F1F) break;
      end
      if (now_ps() > deadline) begin
        fail(now_ps(), $sformatf("image not ready within 600 us (pins %b, STATUS %08x)", status, value));
        finish_run();
      end
      #2000000;
    end

    // The session is recorded at the STATUS answer that showed the shards enabled, the latest time at which the
    // pins can tell that it was set.
    soc0.register_access(1'b0, REG_SESSION, 32'd0, value);
    if (value[15:0] == 16'd0) fail(now_ps(), "SESSION still 0 with the shards enabled");
    max_session = int'(value[15:0]);
    record(enabled_ps, $sformatf("session set value=%0h", value[15:0]));
  endtask

  // DIRECTED TRAFFIC
  // Two inserts from different hosts, a second reference to one of them, lookups that hit and one that finds
  // nothing, and a DEREFERENCE with its LANDED once the first insert is released.
  task automatic test_smoke();
    bit [29:0]  bucket_a, bucket_b;
    bit [255:0] fp_a, fp_b, fp_absent;
    int         first, deadline_us;
    power_up();
    soc0.write_register(REG_EPOCH_PERIOD, 32'd5);

    bucket_a  = {28'h1A2B3C4, 2'd1};
    bucket_b  = {28'h0D0E0F1, 2'd2};
    fp_a      = soc0.random_fp(bucket_a);
    fp_b      = soc1.random_fp(bucket_b);
    fp_absent = soc0.random_fp(bucket_a);
    known_buckets.push_back(bucket_a);
    known_buckets.push_back(bucket_b);
    known_fps.push_back(fp_a);
    known_fps.push_back(fp_b);

    first = soc0.next_serial;
    soc0.issue(REFERENCE, fp_a, soc0.extent_for(fp_a), soc0.take_token());
    soc1.issue(REFERENCE, fp_b, soc1.extent_for(fp_b), soc1.take_token());
    wait_us(20);
    soc1.issue(REFERENCE, fp_a, soc1.extent_for(fp_a), soc1.take_token());
    soc0.issue(LOOKUP, fp_b, 64'd0, soc0.take_token());
    soc1.issue(LOOKUP, fp_a, 64'd0, soc1.take_token());
    soc0.issue(LOOKUP, fp_absent, 64'd0, soc0.take_token());

    deadline_us = 400;
    while (soc0.ops.exists(first) && deadline_us > 0) begin
      wait_us(1);
      deadline_us--;
    end
    if (soc0.ops.exists(first)) begin
      fail(now_ps(), "first REFERENCE not released within 400 us");
      finish_run();
    end
    soc0.issue_dereference(fp_a);

    soc0.operations = soc0.issued;
    soc1.operations = soc1.issued;
    deadline_us = 1000;
    while ((soc0.ops.size() != 0 || soc1.ops.size() != 0) && deadline_us > 0) begin
      wait_us(1);
      deadline_us--;
    end
    if (soc0.ops.size() != 0 || soc1.ops.size() != 0) begin
      fail(now_ps(), "requests still open after 1000 us");
      soc0.report_open();
      soc1.report_open();
    end

    // Every kind of answer must have come, so a run that answers nothing cannot pass.
    expect_count("lookups answered", soc0.lookups_done + soc1.lookups_done, 3);
    expect_count("references released", soc0.references_released + soc1.references_released, 3);
    expect_count("dereferences done", soc0.dereferences_done, 1);
    expect_count("FULL or ERROR answers", soc0.fulls_seen + soc1.fulls_seen + soc0.errors_seen + soc1.errors_seen, 0);
    if (soc0.flush_acks_sent + soc1.flush_acks_sent == 0) fail(now_ps(), "no flush acknowledged");
    if (soc0.fill_chunks_sent + soc1.fill_chunks_sent == 0) fail(now_ps(), "no fill answered");
    finish_run();
  endtask

  initial begin
    string record_name;
    int    seed;
    rst_n = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("record=%s", record_name)) record_name = "record.txt";
    void'($urandom(seed));
    record_fd = $fopen(record_name, "w");
    if (record_fd == 0) begin
      $display("tb: cannot open %s", record_name);
      $finish;
    end
    $display("tb: smoke test seed %0d record %s", seed, record_name);
    test_smoke();
  end

  // Whole-run guard: a hung run fails rather than running on.
  initial begin
    longint limit_us;
    if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 3000;
    #(limit_us * 1000000);
    fail(now_ps(), "simulation time limit reached");
    finish_run();
  end

endmodule
