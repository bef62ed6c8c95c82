`timescale 1ps / 1ps
// Four-state start-up check of the top level: no control output is unknown once the resets have ended.
module nd_top_xcheck_tb;

  logic clk_ref = 1'b0;
  logic rst_n   = 1'b1;
  logic peer_clock = 1'b0;
  logic [3:0] peer_data = 4'd0;

  always #20000 clk_ref = ~clk_ref;

  // Forwarded 300 MHz clocks from two idle SoCs, slightly off the reference.
  always #1667 peer_clock = ~peer_clock;

  wire [1:0]  status, alert_n;
  wire [3:0]  l0_tx_data, l1_tx_data;
  wire        l0_tx_clk, l1_tx_clk;
  wire [3:0]  sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_dqm;
  wire [1:0]  sd_ba [4];
  wire [11:0] sd_a [4];
  tri0 [39:0] sd0_dq, sd1_dq, sd2_dq, sd3_dq;   // no parts fitted, the lines are pulled down

  nd_top dut (
    .clk_ref(clk_ref), .rst_n(rst_n), .status(status), .alert_n(alert_n),
    .l0_rx_data(peer_data), .l0_rx_clk(peer_clock), .l0_tx_data(l0_tx_data), .l0_tx_clk(l0_tx_clk),
    .l1_rx_data(peer_data), .l1_rx_clk(peer_clock), .l1_tx_data(l1_tx_data), .l1_tx_clk(l1_tx_clk),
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

  // CONTROL OUTPUTS
  // Everything but the SDRAM data lines, which carry data only.
  logic [97:0] controls;

  assign controls = {status, alert_n, l0_tx_data, l0_tx_clk, l1_tx_data, l1_tx_clk,
                     sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_dqm,
                     sd_ba[0], sd_ba[1], sd_ba[2], sd_ba[3], sd_a[0], sd_a[1], sd_a[2], sd_a[3]};

  int samples = 0;
  int unknown = 0;
  int settle_us = 12;
  int run_us = 40;

  // A sample every 1.1 ns sees every half period of the 300 MHz outputs.
  initial begin
    if (!$value$plusargs("settle_us=%d", settle_us)) settle_us = 12;
    if (!$value$plusargs("run_us=%d", run_us)) run_us = 40;
    // The board reset is pulsed once the PLLs have locked. A request that is already high at time zero gives the
    // reset synchronizers no edge in a four-state simulation, where the configuration reset does not exist.
    #5000000;
    rst_n = 1'b0;
    #1000000;
    rst_n = 1'b1;
    #(longint'(settle_us) * 1000000);
    repeat (longint'(run_us) * 1000000 / 1100) begin
      #1100;
      samples++;
      if ($isunknown(controls)) begin
        unknown++;
        if (unknown <= 10) $display("xcheck: unknown control output at %0t ps: %b", $time, controls);
      end
    end
    $display("xcheck: %0d samples after %0d us, %0d with an unknown control output", samples, settle_us, unknown);
    if (unknown == 0 && samples > 0) $display("xcheck: 1 passed, 0 failed");
    else                              $display("xcheck: 0 passed, 1 failed");
    $finish;
  end

endmodule
