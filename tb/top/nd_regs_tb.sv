// Register block testbench: accesses, counters, error log, session rule and resets of either side.
`timescale 1ps / 1ps
module nd_regs_tb;

  logic clk_mgmt = 1'b0, clk_core = 1'b0;
  logic rst_mgmt_request = 1'b1, rst_core_request = 1'b1;
  logic rst_mgmt, rst_core;

  always #20000 clk_mgmt = ~clk_mgmt;
  always #5333 clk_core = ~clk_core;

  nd_reset_sync mgmt_reset (.clk(clk_mgmt), .rst_in(rst_mgmt_request), .rst_out(rst_mgmt));
  nd_reset_sync core_reset (.clk(clk_core), .rst_in(rst_core_request), .rst_out(rst_core));

  logic        reg_req_valid = 1'b0, reg_req_ready, reg_req_write = 1'b0, reg_req_port = 1'b0;
  logic [15:0] reg_req_tag = '0, reg_req_addr = '0;
  logic [31:0] reg_req_data = '0;
  logic        reg_rsp_valid, reg_rsp_ready = 1'b1, reg_rsp_port;
  logic [15:0] reg_rsp_tag;
  logic [31:0] reg_rsp_data;
  logic [15:0] port_event = '0, hub_event = '0;
  logic [31:0] shard_event = '0;
  logic [1:0]  notice_sent = '0, notice_core_reset, force_retrain, alert, status;
  logic [15:0] session, epoch_period_us, dirty_threshold, flush_timeout_us, fill_timeout_us;
  logic        shard_enable, control_core_reset;
  logic [3:0]  control_sdram_reset;
  logic [1:0]  control_rx_reset, control_tx_reset;

  nd_regs dut (
    .clk_mgmt(clk_mgmt), .rst_mgmt(rst_mgmt), .pll_lock(3'b111),
    .control_core_reset(control_core_reset), .control_sdram_reset(control_sdram_reset),
    .control_rx_reset(control_rx_reset), .control_tx_reset(control_tx_reset),
    .alert(alert), .status(status),
    .clk_core(clk_core), .rst_core(rst_core),
    .reg_req_valid(reg_req_valid), .reg_req_ready(reg_req_ready), .reg_req_write(reg_req_write),
    .reg_req_port(reg_req_port), .reg_req_tag(reg_req_tag), .reg_req_addr(reg_req_addr),
    .reg_req_data(reg_req_data), .reg_rsp_valid(reg_rsp_valid), .reg_rsp_ready(reg_rsp_ready),
    .reg_rsp_port(reg_rsp_port), .reg_rsp_tag(reg_rsp_tag), .reg_rsp_data(reg_rsp_data),
    .link_up(2'b11), .channel_up(4'b1111), .port_event(port_event), .shard_event(shard_event),
    .hub_event(hub_event), .notice_sent(notice_sent), .notice_core_reset(notice_core_reset),
    .session(session), .shard_enable(shard_enable), .epoch_period_us(epoch_period_us),
    .dirty_threshold(dirty_threshold), .flush_timeout_us(flush_timeout_us), .fill_timeout_us(fill_timeout_us),
    .force_retrain(force_retrain));

  int passed = 0, failed = 0;
  logic [15:0] next_tag = 16'd1;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got === want) passed++;
    else begin
      failed++;
      $display("FAIL %s: got %h, want %h", what, got, want);
    end
  endtask

  // One register access from the core side, returning the REG_DATA payload.
  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] data, output logic [31:0] result);
    logic [15:0] tag;
    tag = next_tag;
    next_tag = next_tag + 16'd1;
    // Inputs change and handshakes are sampled at the falling edge, so that every simulator agrees on which
    // rising edge transfers.
    @(negedge clk_core);
    reg_req_valid = 1'b1;
    reg_req_write = write;
    reg_req_addr  = addr;
    reg_req_data  = data;
    reg_req_tag   = tag;
    reg_req_port  = tag[0];
    while (!reg_req_ready) @(negedge clk_core);
    @(negedge clk_core);
    reg_req_valid = 1'b0;
    while (!reg_rsp_valid) @(negedge clk_core);
    check("response tag", {16'd0, reg_rsp_tag}, {16'd0, tag});
    check("response port", {31'd0, reg_rsp_port}, {31'd0, tag[0]});
    result = reg_rsp_data;
  endtask

  task automatic read_expect(input string what, input logic [15:0] addr, input logic [31:0] want);
    logic [31:0] value;
    access(1'b0, addr, 32'd0, value);
    check(what, value, want);
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] value;
    access(1'b1, addr, data, value);
    check("write response", value, 32'd0);
  endtask

  // one event for one cycle, from a falling edge
  task automatic pulse_event(input int index);
    if (index < 16)      port_event[index] = 1'b1;
    else if (index < 48) shard_event[index - 16] = 1'b1;
    else                 hub_event[index - 48] = 1'b1;
    @(negedge clk_core);
    port_event  = '0;
    shard_event = '0;
    hub_event   = '0;
  endtask

  task automatic pulse_events(input int index, input int count);
    for (int n = 0; n < count; n++) begin
      @(negedge clk_core);
      pulse_event(index);
    end
  endtask

  // Two events of one counter, the second in the cycle its counter is scanned. The value sent then leaves out the
  // second, so the counter must stay moved and be sent again.
  task automatic pulse_at_scan(input int index);
    while (dut.scan != 6'(index - 2)) @(negedge clk_core);
    for (int n = 0; n < 2; n++) begin
      pulse_event(index);
      @(negedge clk_core);
    end
  endtask

  logic [31:0] value;
  int retrains = 0;
  always @(negedge clk_core) if (force_retrain[1]) retrains++;

  initial begin
    #200000;
    rst_mgmt_request = 1'b0;
    rst_core_request = 1'b0;
    #4000000;

    // IDENTITY AND DEFAULTS
    read_expect("ID", 16'h0000, 32'h4E44_3031);
    read_expect("REVISION", 16'h0004, 32'h0001_0000);
    read_expect("EPOCH_PERIOD", 16'h0010, 32'd100);
    read_expect("FLUSH_TIMEOUT", 16'h0018, 32'd200);
    read_expect("unused", 16'h0044, 32'd0);
    check("core epoch default", {16'd0, epoch_period_us}, 32'd100);
    check("notices after reset", {30'd0, notice_core_reset}, 32'd3);
    check("alert with notices", {30'd0, alert}, 32'd3);
    read_expect("STATUS before session", 16'h0020, 32'h0000_0F1F);

    // CONFIGURATION REACHES THE CORE
    write(16'h0010, 32'd37);
    write(16'h001C, 32'h0001_0123);
    read_expect("EPOCH_PERIOD written", 16'h0010, 32'd37);
    read_expect("FILL_TIMEOUT 16 bits", 16'h001C, 32'h0000_0123);
    repeat (8) @(posedge clk_core);
    check("core epoch period", {16'd0, epoch_period_us}, 32'd37);
    check("core fill timeout", {16'd0, fill_timeout_us}, 32'h123);

    // SESSION: FIRST WRITE AFTER A CORE RESET
    write(16'h0008, 32'h0000_0042);
    write(16'h0008, 32'h0000_0077);
    check("core session", {16'd0, session}, 32'h42);
    check("shard enable", {31'd0, shard_enable}, 32'd1);
    read_expect("SESSION", 16'h0008, 32'h42);
    read_expect("STATUS enabled", 16'h0020, 32'h0000_2F1F);
    check("status pins", {30'd0, status}, 32'd3);

    // NOTICES CLEAR PER PORT
    @(negedge clk_core) notice_sent = 2'b01;
    @(negedge clk_core) notice_sent = 2'b00;
    repeat (12) @(posedge clk_mgmt);
    check("alert port 1 only", {30'd0, alert}, 32'd2);
    @(negedge clk_core) notice_sent = 2'b10;
    @(negedge clk_core) notice_sent = 2'b00;
    repeat (12) @(posedge clk_mgmt);
    check("no alert", {30'd0, alert}, 32'd0);

    // COUNTERS
    pulse_events(3, 5);                                   // port 0 event 3
    pulse_events(8 + 7, 2);                               // port 1 event 7
    pulse_events(16 + 8*2 + 6, 9);                        // shard 2 event 6
    pulse_events(48 + 15, 4);                             // hub event 15
    #3000000;
    read_expect("port 0 event 3", 16'h010C, 32'd5);
    read_expect("port 1 event 7", 16'h013C, 32'd2);
    read_expect("shard 2 event 6", 16'h0258, 32'd9);
    read_expect("hub event 15", 16'h033C, 32'd4);
    read_expect("port 0 event 2", 16'h0108, 32'd0);

    // An event in the cycle of its counter's scan
    pulse_at_scan(5);
    pulse_at_scan(16 + 8*1 + 3);
    pulse_at_scan(48 + 4);
    #3000000;
    read_expect("port 0 event 5 at its scan", 16'h0114, 32'd2);
    read_expect("shard 1 event 3 at its scan", 16'h022C, 32'd2);
    read_expect("hub event 4 at its scan", 16'h0310, 32'd2);

    // Every event at once, every cycle, for a while: nothing may be lost.
    @(negedge clk_core);
    port_event  = '1;
    shard_event = '1;
    hub_event   = '1;
    repeat (3000) @(negedge clk_core);
    port_event  = '0;
    shard_event = '0;
    hub_event   = '0;
    #20000000;
    read_expect("burst port 0 event 3", 16'h010C, 32'd3005);
    read_expect("burst port 1 event 0", 16'h0120, 32'd3000);
    read_expect("burst shard 3 event 0", 16'h0260, 32'd3000);
    read_expect("burst hub event 15", 16'h033C, 32'd3004);

    // CLEAR ON WRITE
    write(16'h010C, 32'hFFFF_FFFF);
    read_expect("cleared", 16'h010C, 32'd0);
    read_expect("neighbour kept", 16'h0108, 32'd3000);

    // ERROR LOG: shard event 7 is logged, one entry per update
    read_expect("log count full of burst", 16'h0400, 32'd16);
    for (int n = 0; n < 16; n++) begin
      access(1'b0, 16'h0404, 32'd0, value);
      check("log source is a shard", {24'd0, value[31:28], 4'd0}, 32'h20);
      check("log code", {24'd0, value[23:16]}, 32'd7);
    end
    read_expect("log empty", 16'h0400, 32'd0);
    read_expect("pop on empty", 16'h0404, 32'd0);
    pulse_events(16 + 8*1 + 7, 1);
    #2000000;
    read_expect("one log entry", 16'h0400, 32'd1);
    repeat (4) @(posedge clk_mgmt);
    check("alert on log", {30'd0, alert}, 32'd3);
    read_expect("log entry", 16'h0404, {8'h21, 8'h07, 16'd3001});
    repeat (4) @(posedge clk_mgmt);
    check("alert cleared", {30'd0, alert}, 32'd0);

    // CONTROL
    write(16'h000C, 32'h0000_A503);
    read_expect("CONTROL held bits", 16'h000C, 32'h0000_A500);
    check("sdram reset bits", {28'd0, control_sdram_reset}, 32'h5);
    check("rx reset bits", {30'd0, control_rx_reset}, 32'h2);
    check("tx reset bits", {30'd0, control_tx_reset}, 32'h2);
    repeat (20) @(posedge clk_core);
    check("one retrain pulse", retrains, 1);
    write(16'h000C, 32'h0000_0010);
    check("core reset bit", {31'd0, control_core_reset}, 32'd1);
    #3000000;
    check("core reset clears itself", {31'd0, control_core_reset}, 32'd0);
    write(16'h000C, 32'h0000_0000);

    // CORE RESET ALONE IN MID-ACCESS
    fork
      access(1'b0, 16'h0000, 32'd0, value);
      begin
        #45000;
        rst_core_request = 1'b1;
        #100000;
        rst_core_request = 1'b0;
      end
    join_any
    disable fork;
    reg_req_valid = 1'b0;
    #2000000;
    check("session cleared by core reset", {16'd0, session}, 32'd0);
    check("shards disabled", {31'd0, shard_enable}, 32'd0);
    check("notices again", {30'd0, notice_core_reset}, 32'd3);
    read_expect("ID after core reset", 16'h0000, 32'h4E44_3031);
    read_expect("config kept over core reset", 16'h0010, 32'd37);
    check("core copy reloaded", {16'd0, epoch_period_us}, 32'd37);
    write(16'h0008, 32'h0000_0043);
    check("new session", {16'd0, session}, 32'h43);

    // MANAGEMENT RESET ALONE IN MID-ACCESS
    pulse_events(0, 3);
    fork
      begin
        write(16'h0014, 32'd9);
        read_expect("access across management reset", 16'h0000, 32'h4E44_3031);
      end
      begin
        #30000;
        rst_mgmt_request = 1'b1;
        #300000;
        rst_mgmt_request = 1'b0;
      end
    join
    #1000000;
    read_expect("write held over management reset", 16'h0014, 32'd9);
    read_expect("EPOCH_PERIOD after management reset", 16'h0010, 32'd100);
    check("core takes reset values", {16'd0, epoch_period_us}, 32'd100);
    check("session kept", {16'd0, session}, 32'h43);
    read_expect("SESSION read", 16'h0008, 32'h43);
    read_expect("counter cleared", 16'h0100, 32'd0);
    pulse_events(0, 2);
    #2000000;
    read_expect("counting after management reset", 16'h0100, 32'd2);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200000000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
