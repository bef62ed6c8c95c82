`timescale 1ns / 1ps
// Self-checking testbench of the ECP5 primitive simulation models.
module tb_prims;

  bit failed;

  task automatic fail(input string text);
    $display("%0t ERROR %s", $time, text);
    failed = 1;
  endtask

  task automatic expect_near(input string what, input real value, input real wanted, input real slack);
    if (value < wanted - slack || value > wanted + slack)
      fail($sformatf("%s is %0.4f ns, expected %0.4f", what, value, wanted));
  endtask

  // PLL
  logic ref_clk = 1'b0;
  logic clkop, clkos, clkos2, clkos3, lock;

  always #20.0 ref_clk = ~ref_clk;

  // VCO 600 MHz: CLKOP 300 MHz, CLKOS 150 MHz delayed by 1.5 VCO periods, CLKOS2 75 MHz.
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(12), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(2), .CLKOS_FPHASE(4),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(8), .CLKOS2_CPHASE(1), .SIM_LOCK_CYCLES(64)
  ) pll (
    .CLKI(ref_clk), .CLKFB(clkop), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b0),
    .CLKOP(clkop), .CLKOS(clkos), .CLKOS2(clkos2), .CLKOS3(clkos3), .LOCK(lock), .INTLOCK(),
    .REFCLK(), .CLKINTFB());

  real op_rise [$], os_rise [$], os2_rise [$];

  always @(posedge clkop)  op_rise.push_back($realtime);
  always @(posedge clkos)  os_rise.push_back($realtime);
  always @(posedge clkos2) os2_rise.push_back($realtime);

  // EDGE CLOCK, DIVIDER AND GEARBOXES
  // A 300 MHz edge clock serializes a test pattern, the same edge clock delayed by half a bit
  // samples it again.
  logic slip_divider = 1'b0, stop = 1'b0;
  logic edge_clock, divided, sample_clock;
  logic serial;
  logic [3:0] send_word = 4'd0;
  logic q0, q1, q2, q3;
  logic slip = 1'b0, gear_rst = 1'b1, divider_rst = 1'b1;

  ECLKSYNCB sync (.ECLKI(clkop), .STOP(stop), .ECLKO(edge_clock));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(edge_clock), .RST(divider_rst), .ALIGNWD(slip_divider), .CDIVX(divided));

  ODDRX2F serializer (
    .SCLK(divided), .ECLK(edge_clock), .RST(gear_rst),
    .D0(send_word[3]), .D1(send_word[2]), .D2(send_word[1]), .D3(send_word[0]), .Q(serial));

  logic move = 1'b0, loadn = 1'b1, direction = 1'b0, cflag;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(33)) clock_delay (
    .A(edge_clock), .LOADN(loadn), .MOVE(move), .DIRECTION(direction), .Z(sample_clock), .CFLAG(cflag));

  IDDRX2F deserializer (
    .D(serial), .SCLK(divided), .ECLK(sample_clock), .RST(gear_rst), .ALIGNWD(slip),
    .Q0(q0), .Q1(q1), .Q2(q2), .Q3(q3));

  // ODDRX1F
  logic ddr_out;

  ODDRX1F single_rate (.SCLK(divided), .RST(gear_rst), .D0(1'b1), .D1(1'b0), .Q(ddr_out));

  // A counting nibble stream: word k is k modulo 16, sent first bit first.
  always @(posedge divided) send_word <= send_word + 4'd1;

  initial begin
    real period, phase, delay_start;
    int  counted, previous;
    logic [3:0] received;

    // LOCK AFTER A DELAY
    #1000;
    if (lock) fail("LOCK high after 1 us, before 64 reference cycles");
    wait (lock);
    if ($realtime < 64 * 40.0) fail($sformatf("LOCK after %0.0f ns, expected at least 2560", $realtime));

    // FREQUENCIES AND PHASE
    #200;
    op_rise.delete();
    os_rise.delete();
    os2_rise.delete();
    #400;
    period = (op_rise[op_rise.size() - 1] - op_rise[0]) / (op_rise.size() - 1);
    expect_near("CLKOP period", period, 10.0 / 3.0, 0.001);
    period = (os_rise[os_rise.size() - 1] - os_rise[0]) / (os_rise.size() - 1);
    expect_near("CLKOS period", period, 20.0 / 3.0, 0.001);
    period = (os2_rise[os2_rise.size() - 1] - os2_rise[0]) / (os2_rise.size() - 1);
    expect_near("CLKOS2 period", period, 40.0 / 3.0, 0.001);
    // CLKOS lags the CLKOP edge before it by 1.5 VCO periods (2.5 ns).
    phase = os_rise[1];
    while (op_rise.size() > 1 && op_rise[1] <= phase) void'(op_rise.pop_front());
    expect_near("CLKOS delay after CLKOP", phase - op_rise[0], 2.5, 0.002);
    if (clkos3 !== 1'b0) fail("disabled CLKOS3 toggles");

    // DELAY LINE
    @(posedge edge_clock);
    delay_start = $realtime;
    @(posedge sample_clock);
    expect_near("DELAYF at 33 taps", $realtime - delay_start, 0.825, 0.001);
    move = 1'b1;
    #1 move = 1'b0;
    @(posedge edge_clock);
    delay_start = $realtime;
    @(posedge sample_clock);
    expect_near("DELAYF after one step up", $realtime - delay_start, 0.850, 0.001);
    loadn = 1'b0;
    #1 loadn = 1'b1;
    @(posedge edge_clock);
    delay_start = $realtime;
    @(posedge sample_clock);
    expect_near("DELAYF after reload", $realtime - delay_start, 0.825, 0.001);
    if (cflag) fail("CFLAG set in the middle of the range");

    // GEARBOXES: start with the edge clock stopped, slip until the received nibbles count up, then check the order
    @(negedge clkop);
    stop = 1'b1;
    #20;
    divider_rst = 1'b0;
    gear_rst = 1'b0;
    #20;
    stop = 1'b0;
    repeat (8) @(posedge divided);
    if (divider.release_error || serializer.release_error || deserializer.release_error)
      fail("reset released with the edge clock stopped was flagged");
    counted = 0;
    previous = 0;
    for (int cycle = 0; cycle < 200 && counted < 16; cycle++) begin
      @(posedge divided);
      #0.1;
      received = {q0, q1, q2, q3};
      if (received == 4'(previous + 1)) begin
        counted++;
      end else begin
        counted = 0;
        if (cycle % 4 == 0) begin
          slip = 1'b1;
          @(posedge divided);
          #0.1 slip = 1'b0;
        end
      end
      previous = received;
    end
    if (counted < 16) fail("gearbox loopback never delivered a counting sequence");

    // ODDRX1F: high in the high half of SCLK, low in the low half
    @(posedge divided);
    #1.0;
    if (ddr_out !== 1'b1) fail("ODDRX1F D0 not in the high half");
    @(negedge divided);
    #1.0;
    if (ddr_out !== 1'b0) fail("ODDRX1F D1 not in the low half");

    // DIVIDER ALIGNMENT: an ALIGNWD pulse holds the divided clock for one edge clock period
    @(posedge divided);
    delay_start = $realtime;
    slip_divider = 1'b1;
    @(posedge edge_clock);
    #0.1 slip_divider = 1'b0;
    @(posedge divided);
    expect_near("divided period around ALIGNWD", $realtime - delay_start, 3.0 * 10.0 / 3.0, 0.002);

    // EDGE CLOCK STOP
    @(negedge clkop);
    stop = 1'b1;
    repeat (3) @(posedge clkop);
    if (edge_clock !== 1'b0) fail("ECLKSYNCB output runs while stopped");
    stop = 1'b0;

    // LATE STOP: raised 0.1 ns after a rising edge, STOP passes no further rising edge, and one more when its
    // route delays it by 1.3 periods; the restart is late by one period the same way
    for (int late = 0; late < 2; late++) begin
      sync.stop_delay_ps = late ? 4333 : 0;
      @(posedge clkop);
      #0.1 stop = 1'b1;
      counted = 0;
      repeat (6) begin
        @(posedge clkop);
        #0.1 if (edge_clock === 1'b1) counted++;
      end
      if (counted != late)
        fail($sformatf("ECLKSYNCB with STOP %0d ps late passed %0d rising edges after STOP, expected %0d",
                       sync.stop_delay_ps, counted, late));
      stop = 1'b0;
      delay_start = $realtime;
      @(posedge edge_clock);
      expect_near($sformatf("ECLKSYNCB restart with STOP %0d ps late", sync.stop_delay_ps),
                  $realtime - delay_start, (late ? 2.0 : 1.0) * 10.0 / 3.0 - 0.1, 0.002);
    end
    sync.stop_delay_ps = 0;

    // RELEASE WHILE RUNNING: each model flags it, and the divider starts on the other phase
    divider_rst = 1'b1;
    gear_rst    = 1'b1;
    #20;
    @(posedge clkop);
    #1.0;
    delay_start = $realtime;
    divider_rst = 1'b0;
    gear_rst    = 1'b0;
    @(posedge divided);
    if (!divider.release_error) fail("CLKDIVF released while running was not flagged");
    if (!serializer.release_error) fail("ODDRX2F released while running was not flagged");
    if (!deserializer.release_error) fail("IDDRX2F released while running was not flagged");
    expect_near("first divided edge after a release while running", $realtime - delay_start,
                2.0 * 10.0 / 3.0 - 1.0, 0.002);

    if (failed) $display("FAIL prims");
    else        $display("PASS prims");
    $finish;
  end

  initial begin
    #100000;
    fail("time limit");
    $display("FAIL prims");
    $finish;
  end

endmodule
