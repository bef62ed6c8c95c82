`timescale 1ns / 1ps
// Self-checking testbench of one host link port against the SoC-side link model.
module tb_nd_link_port;

  localparam int MSG_BITS = 1056;

  // TEST SELECTION
  string test_name;
  real   peer_ppm;
  bit    failed;
  int    run_us;

  task automatic fail(input string text);
    $display("%0t ERROR %s", $time, text);
    failed = 1;
  endtask

  // CLOCKS
  logic ref_clk = 1'b0;
  logic clk_tx_edge, tx_pll_lock, clk_core, core_pll_lock;

  always #20.0 ref_clk = ~ref_clk;

  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(12), .CLKOP_DIV(2), .SIM_LOCK_CYCLES(16)) tx_pll (
    .CLKI(ref_clk), .CLKFB(clk_tx_edge), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_tx_edge), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(tx_pll_lock), .INTLOCK(),
    .REFCLK(), .CLKINTFB());

  EHXPLLL #(.CLKI_DIV(4), .CLKFB_DIV(15), .CLKOP_DIV(8), .SIM_LOCK_CYCLES(16)) core_pll (
    .CLKI(ref_clk), .CLKFB(clk_core), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_core), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(core_pll_lock), .INTLOCK(),
    .REFCLK(), .CLKINTFB());

  // DEVICE UNDER TEST
  logic [3:0]  rx_data_pin, tx_data_pin, peer_line_in;
  logic        rx_clk_pin, tx_clk_pin;
  logic        rst_rx = 1'b1, rst_tx = 1'b1, rst_core = 1'b1;
  logic        rx_valid, rx_ready, rx_last;
  logic [7:0]  rx_type;
  logic [1:0]  rx_sub;
  logic [15:0] rx_tag;
  logic [5:0]  rx_len;
  logic [31:0] rx_data;
  logic [2:0]  rx_credit_return;
  logic        rsp_valid, rsp_ready, rsp_last;
  logic [7:0]  rsp_type;
  logic [1:0]  rsp_sub;
  logic [15:0] rsp_tag;
  logic [5:0]  rsp_len;
  logic [31:0] rsp_data;
  logic        blk_valid, blk_ready, blk_last;
  logic [7:0]  blk_type;
  logic [1:0]  blk_sub;
  logic [15:0] blk_tag;
  logic [5:0]  blk_len;
  logic [31:0] blk_data;
  logic        link_up, peer_reset;
  logic [7:0]  event_pulse;
  logic        force_retrain = 1'b0;
  logic [3:0]  line_noise = 4'd0;
  logic        lock_drop = 1'b0;

  // The core side here stands for the hub after SESSION, so the link starts with the pools the hub would grant.
  nd_link_port #(.REQUEST_CREDITS(32), .DEREF_CREDITS(256)) dut (
    .rx_data_pin(rx_data_pin), .rx_clk_pin(rx_clk_pin), .tx_data_pin(tx_data_pin), .tx_clk_pin(tx_clk_pin),
    .clk_tx_edge(clk_tx_edge), .tx_pll_lock(tx_pll_lock && !lock_drop), .rst_rx(rst_rx), .rst_tx(rst_tx),
    .clk_core(clk_core), .rst_core(rst_core),
    .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_type(rx_type), .rx_sub(rx_sub), .rx_tag(rx_tag),
    .rx_len(rx_len), .rx_data(rx_data), .rx_last(rx_last), .rx_credit_return(rx_credit_return),
    .rsp_valid(rsp_valid), .rsp_ready(rsp_ready), .rsp_type(rsp_type), .rsp_sub(rsp_sub),
    .rsp_tag(rsp_tag), .rsp_len(rsp_len), .rsp_data(rsp_data), .rsp_last(rsp_last),
    .blk_valid(blk_valid), .blk_ready(blk_ready), .blk_type(blk_type), .blk_sub(blk_sub),
    .blk_tag(blk_tag), .blk_len(blk_len), .blk_data(blk_data), .blk_last(blk_last),
    .link_up(link_up), .peer_reset(peer_reset), .event_pulse(event_pulse), .force_retrain(force_retrain));

  assign peer_line_in = tx_data_pin ^ line_noise;

  logic [3:0] peer_line_out;

  nd_link_peer #(.VERBOSE(0)) peer (
    .line_out(peer_line_out), .clock_out(rx_clk_pin), .line_in(peer_line_in), .clock_in(tx_clk_pin));

  // RECEIVE LANE SOURCE
  // A test that must hold the port's training in one state drives the port's receive lanes itself, centre-aligned
  // to the model's forwarded clock, instead of the model's lanes. A new pattern starts on a nibble boundary.
  localparam int SOURCE_PEER = 0, SOURCE_IDLE = 1, SOURCE_TRAIN1 = 2, SOURCE_TRAIN2 = 3;
  localparam real HALF_BIT_NS = 0.8;

  int         source_next = SOURCE_PEER;
  int         source_mode = SOURCE_PEER;
  int         source_bit;
  bit         source_on;
  logic [3:0] source_lanes = 4'd0;

  always @(posedge rx_clk_pin or negedge rx_clk_pin) begin
    source_bit = (source_bit + 1) % 4;
    if (source_bit == 0) source_mode = source_next;
    source_on    <= #(HALF_BIT_NS) source_mode != SOURCE_PEER;
    source_lanes <= #(HALF_BIT_NS) {4{source_mode == SOURCE_TRAIN1 ? source_bit == 0 :
                                      source_mode == SOURCE_TRAIN2 ? source_bit < 2 : 1'b0}};
  end

  assign rx_data_pin = source_on ? source_lanes : peer_line_out;

  // WORDS AT THE PEER
  // The port's lanes are assembled as a peer's receiver does it: a bit per lane on both edges of the forwarded
  // clock, a word every fourth edge, and every lane aligned on its own by bit slips on the training nibbles. An
  // aligned lane stays aligned until the test asks for a new alignment, as a peer's receiver does until its own
  // retrain. The port has had no link layer reset of its own since it came up, so a TRAIN2R-shaped word between
  // frames is an error while watched. In the tests that never let the port finish its training, every other word
  // must be TRAIN1 or TRAIN2 as well, or the IDLE of a transmit drain.
  function automatic bit training_nibble(input logic [3:0] nibble);
    return nibble == 4'b1000 || nibble == 4'b1100 || nibble == 4'b1110;
  endfunction

  logic [7:0]  watch_history [4];
  bit          watch_locked [4];
  int          watch_offset [4], watch_good [4], watch_settle [4];
  int          watch_edges;
  bit          watch_on, watch_aligned;
  int          watch_train1, watch_train2, watch_bad, watch_bad_window;
  int          watch_train1_after;   // since the last transmit edge clock stop
  logic [15:0] watch_last, watch_before;
  int          watch_train2r;        // TRAIN2R-shaped words between frames
  int          watch_shifted;        // other words off the training patterns, with STOP late
  bit          watch_frames;         // the port also sends frames while watched
  bit          watch_follow_peer;    // align again whenever the SoC model does
  int          watch_frame_words;
  bit          watch_frame_head;
  int          watch_idle;           // IDLE words of transmit drains

  // TRANSMIT DRAIN WINDOW
  // IDLE may reach the peer from the start of a transmit restart or reset until the restart, and in the first
  // nibble of each lane made only of bits sent after the restart, which is the word the gearboxes held. Bits are
  // counted in forwarded clock edges from the restart, so the window fits the lanes whatever the delay of STOP.
  bit          drain_open, drain_restarted;
  int          drain_edges;

  always @(posedge dut.layer.tx_domain_reset) begin
    drain_open      = 1;
    drain_restarted = 0;
  end

  always @(negedge dut.phy.tx_edge_sync.STOP) begin
    if (drain_open) begin
      drain_restarted = 1;
      drain_edges     = 0;
    end
  end

  function automatic bit drain_idle_legal();
    bit legal;
    legal = drain_open;
    for (int l = 0; l < 4; l++)
      if (drain_restarted && drain_edges - watch_offset[l] >= 8) legal = 0;
    return legal;
  endfunction

  // A STOP that lands late at the edge clock gate can cut a word anywhere and leave the peer's alignment off the
  // port's words until the peer aligns again, so other words are only counted then.
  function automatic bit watch_strict();
    return !watch_frames && dut.phy.tx_edge_sync.stop_delay_ps == 0;
  endfunction

  task automatic watch_realign();
    for (int l = 0; l < 4; l++) begin
      watch_locked[l] = 0;
      watch_good[l]   = 0;
      watch_settle[l] = 0;
    end
    watch_aligned = 0;
    watch_train1  = 0;
    watch_train2  = 0;
    watch_bad_window = 0;
    watch_last    = 'x;
    watch_frame_words = 0;
    watch_frame_head  = 0;
    watch_on      = 1;
  endtask

  always @(posedge tx_clk_pin or negedge tx_clk_pin) begin
    logic [15:0] word;
    for (int l = 0; l < 4; l++) watch_history[l] = {watch_history[l][6:0], tx_data_pin[l]};
    watch_edges++;
    if (drain_restarted) drain_edges++;
    if (watch_edges % 4 == 0) begin
      for (int l = 0; l < 4; l++) word[4*l +: 4] = watch_history[l][watch_offset[l] +: 4];
      if (watch_on && watch_aligned) begin
        watch_before = watch_last;
        watch_last   = word;
        if (watch_frame_words > 0) begin
          watch_frame_words--;
          if (watch_frame_head) begin
            watch_frame_head  = 0;
            watch_frame_words = (word[5:0] <= 6'd32) ? 8 + 2 * int'(word[5:0]) : 0;
          end
        end else if (word == 16'h8888) begin
          watch_train1++;
          watch_train1_after++;
        end else if (word == 16'hCCCC) begin
          watch_train2++;
        end else if (word == 16'hEEEE) begin
          watch_bad++;
          watch_bad_window++;
          watch_train2r++;
          if (watch_train2r > 20)
            failed = 1;
          else
            fail($sformatf("peer received a TRAIN2R word after %h without a link layer reset of the port (STOP %0d ps late)",
                           watch_before, dut.phy.tx_edge_sync.stop_delay_ps));
        end else if (watch_frames) begin
          if (word == 16'hA55A) begin
            watch_frame_head  = 1;
            watch_frame_words = 1;
          end
        end else if (word == 16'h0000 && drain_idle_legal()) begin
          watch_idle++;
        end else if (!watch_strict() && word != 16'h0000) begin
          watch_bad++;
          watch_bad_window++;
          watch_shifted++;
        end else begin
          watch_bad++;
          watch_bad_window++;
          if (watch_bad_window > 3)
            failed = 1;
          else
            fail($sformatf("peer received %h after %h while the port trains", word, watch_before));
        end
      end
      if (drain_restarted && drain_edges >= 12) drain_open = 0;
      watch_aligned = 1;
      for (int l = 0; l < 4; l++) begin
        if (!watch_locked[l]) begin
          if (watch_settle[l] > 0) begin
            watch_settle[l]--;
          end else if (training_nibble(word[4*l +: 4])) begin
            watch_good[l]++;
            if (watch_good[l] == 8) watch_locked[l] = 1;
          end else begin
            watch_good[l]   = 0;
            watch_offset[l] = (watch_offset[l] + 1) % 4;
            watch_settle[l] = 6;
          end
        end
        if (!watch_locked[l]) watch_aligned = 0;
      end
    end
  end

  // TRANSMIT EDGE CLOCK STOPS
  localparam real WORD_NS = 6.6667;

  int      tx_stops;
  realtime tx_stop_time, tx_word_start;

  always @(posedge dut.phy.tx_clk) tx_word_start = $realtime;

  always @(posedge dut.phy.tx_edge_sync.STOP) begin
    tx_stops++;
    tx_stop_time       = $realtime;
    watch_train1_after = 0;
  end

  // The SoC model aligns again at every training of its own.
  always @(peer.train_start) if (watch_follow_peer) watch_realign();

  // RETRAIN START AT THE LANES
  // After every transmit restart while watched, the lanes are read from the first bit the edge clock sends again,
  // independently of any earlier alignment. Past at most seven bits of IDLE, the held word and the bits that the
  // stop cut off, every lane must carry TRAIN1 for START_WORDS words at one word boundary, and from there only
  // TRAIN1 and TRAIN2 until the port sends IDLE or a frame, or the next restart drains the lanes. This holds
  // whatever the delay of STOP. The IDLE run that ends at each stop is measured at the lanes from the start of the
  // restart, and must last at least DRAIN_WORDS words.
  localparam int START_WORDS = 32;
  localparam int START_IDLE  = 7;
  localparam int START_BITS  = 4 * START_WORDS + START_IDLE;
  localparam int DRAIN_WORDS = 20;

  logic [START_BITS-1:0] start_bits [4];
  logic [3:0]  start_nibble [4];
  int          start_count, start_offset, start_words;
  int          start_phase = 3;      // 0 reading TRAIN1, 1 training, 2 up, 3 not watched
  int          start_restarts, start_good;
  logic [15:0] start_word, start_last;
  int          drain_bits;
  int          drain_min = -1, drain_max = -1, start_idle_min = -1, start_idle_max = -1;

  function automatic string first_bits(input int lane);
    string text;
    text = "";
    for (int b = 0; b < 16; b++) text = {text, start_bits[lane][b] ? "1" : "0"};
    return text;
  endfunction

  always @(posedge dut.layer.tx_domain_reset) drain_bits = 0;

  always @(posedge dut.phy.tx_edge_sync.STOP) begin
    if (start_phase == 0) begin
      fail($sformatf("transmit side stopped again %0d bits after a restart, before TRAIN1 could be read", start_count));
    end
    start_phase = 3;
  end

  always @(negedge dut.phy.tx_edge_sync.STOP) begin
    if (watch_on) begin
      start_restarts++;
      start_count = 0;
      start_words = 0;
      start_phase = 0;
      start_last  = 'x;
      $display("%0t restart %0d: %0.2f words of IDLE at the lanes before the stop", $time, start_restarts,
               drain_bits / 4.0);
      if (drain_bits < 4 * DRAIN_WORDS)
        fail($sformatf("restart %0d: only %0.2f words of IDLE at the lanes before the stop", start_restarts,
                       drain_bits / 4.0));
      if (drain_min < 0 || drain_bits < drain_min) drain_min = drain_bits;
      if (drain_bits > drain_max) drain_max = drain_bits;
    end
    drain_bits = 0;
  end

  task automatic start_take(input logic [3:0] lanes);
    for (int l = 0; l < 4; l++) start_nibble[l] = {start_nibble[l][2:0], lanes[l]};
    start_count = (start_count + 1) % 4;
    if (start_count == 0 && start_phase == 1) begin
      start_word = {start_nibble[3], start_nibble[2], start_nibble[1], start_nibble[0]};
      start_words++;
      if (start_word == 16'h8888 || start_word == 16'hCCCC) begin
        start_last = start_word;
      end else if ((start_word == 16'h0000 || start_word == 16'hA55A) && start_last == 16'hCCCC) begin
        start_phase = 2;
      end else if (start_word == 16'h0000 && drain_open && !drain_restarted) begin
        start_phase = 3;
      end else begin
        fail($sformatf("%0d words after a retrain started the port sent %h after %h", START_WORDS + start_words,
                       start_word, start_last));
        start_phase = 3;
      end
    end
  endtask

  always @(posedge tx_clk_pin or negedge tx_clk_pin) begin
    bit train1;
    logic [3:0] lanes;
    if (drain_open && !drain_restarted) drain_bits = (tx_data_pin == 4'd0) ? drain_bits + 1 : 0;
    if (start_phase == 0) begin
      for (int l = 0; l < 4; l++) start_bits[l][start_count] = tx_data_pin[l];
      start_count++;
      if (start_count == START_BITS) begin
        start_offset = -1;
        for (int skip = START_IDLE; skip >= 0; skip--) begin
          train1 = 1;
          for (int l = 0; l < 4; l++) begin
            for (int b = 0; b < skip; b++)
              if (start_bits[l][b] != 1'b0) train1 = 0;
            for (int b = 0; b < 4 * START_WORDS; b++)
              if (start_bits[l][skip + b] != (b % 4 == 0)) train1 = 0;
          end
          if (train1) start_offset = skip;
        end
        if (start_offset < 0) begin
          fail($sformatf("retrain did not start with TRAIN1 after at most %0d bits of IDLE at the lanes, first bits of lanes 0 to 3: %s %s %s %s",
                         START_IDLE, first_bits(0), first_bits(1), first_bits(2), first_bits(3)));
          start_phase = 3;
        end else begin
          start_good++;
          $display("%0t restart %0d: %0d bits of IDLE before TRAIN1", $time, start_restarts, start_offset);
          if (start_idle_min < 0 || start_offset < start_idle_min) start_idle_min = start_offset;
          if (start_offset > start_idle_max) start_idle_max = start_offset;

          // the bits read past the TRAIN1 words begin the next word
          start_phase = 1;
          start_count = 0;
          for (int b = start_offset + 4 * START_WORDS; b < START_BITS && start_phase == 1; b++) begin
            for (int l = 0; l < 4; l++) lanes[l] = start_bits[l][b];
            start_take(lanes);
          end
        end
      end
    end else if (start_phase == 1 || start_phase == 2) begin
      start_take(tx_data_pin);
    end
  end

  // GEARBOX START-UP ORDER
  // At the primitives of each direction: the divider and DDR resets are released only while the edge clock
  // is stopped and quiet, the edge clock restarts only with those resets released, and the domain leaves
  // reset only after that. A domain release counts as a start when a legal reset release came before it.
  localparam real QUIET_NS = 10.0;

  int      rx_starts, tx_starts, order_errors;
  realtime rx_edge_time = -1.0e9, tx_edge_time = -1.0e9;
  realtime rx_release_time = -1.0e9, tx_release_time = -1.0e9;
  bit      rx_armed, tx_armed;
  logic    rx_resets, tx_resets;

  assign rx_resets = dut.phy.rx_divider.RST | dut.phy.g_rx_lane[0].gearbox.RST | dut.phy.g_rx_lane[1].gearbox.RST |
                     dut.phy.g_rx_lane[2].gearbox.RST | dut.phy.g_rx_lane[3].gearbox.RST;
  assign tx_resets = dut.phy.tx_divider.RST | dut.phy.g_tx_lane[0].gearbox.RST | dut.phy.g_tx_lane[1].gearbox.RST |
                     dut.phy.g_tx_lane[2].gearbox.RST | dut.phy.g_tx_lane[3].gearbox.RST |
                     dut.phy.clock_gearbox.RST;

  task automatic order_error(input string text);
    order_errors++;
    fail(text);
  endtask

  always @(dut.phy.rx_edge) rx_edge_time = $realtime;
  always @(dut.phy.tx_edge) tx_edge_time = $realtime;

  always @(negedge dut.phy.rx_divider.RST or negedge dut.phy.g_rx_lane[0].gearbox.RST or
           negedge dut.phy.g_rx_lane[1].gearbox.RST or negedge dut.phy.g_rx_lane[2].gearbox.RST or
           negedge dut.phy.g_rx_lane[3].gearbox.RST) begin
    if (dut.phy.rx_edge_sync.STOP !== 1'b1 || $realtime - rx_edge_time < QUIET_NS)
      order_error("receive divider or gearbox reset released while the edge clock runs");
    else if (rx_resets === 1'b0) begin
      rx_armed        = 1;
      rx_release_time = $realtime;
    end
  end

  always @(negedge dut.phy.tx_divider.RST or negedge dut.phy.g_tx_lane[0].gearbox.RST or
           negedge dut.phy.g_tx_lane[1].gearbox.RST or negedge dut.phy.g_tx_lane[2].gearbox.RST or
           negedge dut.phy.g_tx_lane[3].gearbox.RST or negedge dut.phy.clock_gearbox.RST) begin
    if (dut.phy.tx_edge_sync.STOP !== 1'b1 || $realtime - tx_edge_time < QUIET_NS)
      order_error("transmit divider or gearbox reset released while the edge clock runs");
    else if (tx_resets === 1'b0) begin
      tx_armed        = 1;
      tx_release_time = $realtime;
    end
  end

  always @(negedge dut.phy.rx_edge_sync.STOP)
    if (rx_resets !== 1'b0) order_error("receive edge clock restarted with a gearbox reset still asserted");
  always @(negedge dut.phy.tx_edge_sync.STOP)
    if (tx_resets !== 1'b0) order_error("transmit edge clock restarted with a gearbox reset still asserted");

  always @(posedge dut.layer.rx_rst) rx_armed = 0;
  always @(posedge dut.layer.tx_rst) tx_armed = 0;

  always @(negedge dut.layer.rx_rst) begin
    if (dut.phy.rx_edge_sync.STOP !== 1'b0 || rx_resets !== 1'b0 || !rx_armed)
      order_error("receive domain left reset before its gearbox start-up finished");
    else rx_starts++;
  end

  always @(negedge dut.layer.tx_rst) begin
    if (dut.phy.tx_edge_sync.STOP !== 1'b0 || tx_resets !== 1'b0 || !tx_armed)
      order_error("transmit domain left reset before its gearbox start-up finished");
    else tx_starts++;
  end

  function automatic bit model_flagged();
    return dut.phy.rx_divider.release_error || dut.phy.tx_divider.release_error ||
           dut.phy.g_rx_lane[0].gearbox.release_error || dut.phy.g_rx_lane[1].gearbox.release_error ||
           dut.phy.g_rx_lane[2].gearbox.release_error || dut.phy.g_rx_lane[3].gearbox.release_error ||
           dut.phy.g_tx_lane[0].gearbox.release_error || dut.phy.g_tx_lane[1].gearbox.release_error ||
           dut.phy.g_tx_lane[2].gearbox.release_error || dut.phy.g_tx_lane[3].gearbox.release_error ||
           dut.phy.clock_gearbox.release_error;
  endfunction

  // EVENT COUNTS
  int events [8];
  int peer_reset_pulses;

  always @(posedge clk_core) begin
    for (int i = 0; i < 8; i++) if (event_pulse[i] === 1'b1) events[i]++;
    if (peer_reset === 1'b1) peer_reset_pulses++;
    if (event_pulse[6] === 1'b1 && $test$plusargs("EVENTS")) $display("%0t clock loss event", $time);
  end

  // MESSAGE RECORDS
  // A record is {type, sub, tag, len, payload}; payload word 0 carries a serial number.
  function automatic logic [MSG_BITS-1:0] pack(input logic [7:0] mtype, input logic [1:0] sub,
                                              input logic [15:0] tag, input logic [5:0] len,
                                              input logic [1023:0] payload);
    return {mtype, sub, tag, len, payload};
  endfunction

  function automatic int length_of(input logic [7:0] mtype);
    case (mtype)
      8'h01: return 8;  8'h02: return 10; 8'h03: return 8;  8'h04: return 1;
      8'h05: return 32; 8'h06: return 3;  8'h07: return 2;  8'h08: return 1;
      8'h41: return 4;  8'h42: return 1;  8'h43: return 5;  8'h44: return 1;
      8'h45: return 1;  8'h46: return 1;  8'h47: return 1;  8'h48: return 2;
      8'h49: return 2;  8'h4A: return 10; 8'h4B: return 1;  8'h4C: return 2;
      8'h51: return 1;  8'h52: return 32;
      default: return 1;
    endcase
  endfunction

  function automatic int fpga_pool(input logic [7:0] mtype);
    if (mtype == 8'h01 || mtype == 8'h02) return 0;
    if (mtype == 8'h03) return 1;
    return 2;
  endfunction

  int serial;

  function automatic logic [MSG_BITS-1:0] random_message(input logic [7:0] mtype);
    logic [1023:0] payload;
    int            len;
    len = length_of(mtype);
    payload = '0;
    for (int i = 0; i < len; i++) payload[32*i +: 32] = $urandom;
    payload[31:0] = serial;
    serial++;
    return pack(mtype, 2'($urandom), 16'($urandom), 6'(len), payload);
  endfunction

  // SCOREBOARD
  // Messages are checked in order per stream. A message queued before the last lossy event
  // (a link layer reset on either side) may be missing, nothing may arrive twice or out of order.
  int generation;
  bit loss_window;                 // between a lossy event and the link settling again
  int record_generation;

  assign record_generation = loss_window ? generation - 1 : generation;
  int lost_allowed, lost_seen;

  logic [MSG_BITS-1:0] expect_host [$];      // host to FPGA, in submission order
  int                  expect_host_gen [$];
  logic [MSG_BITS-1:0] expect_rsp [$], expect_blk [$];
  int                  expect_rsp_gen [$], expect_blk_gen [$];
  int                  delivered_to_fpga, delivered_to_host;

  // The peer keeps order within each FPGA pool, so the oldest entry of the same pool must match. A change
  // (REFERENCE or LANDED) held behind an older change in a pool without credit may be passed by any other
  // message of its pool, as the peer model allows, but never by another change.
  function automatic bit is_change(input logic [7:0] mtype);
    return mtype == 8'h02 || mtype == 8'h04;
  endfunction

  task automatic check_host_to_fpga(input logic [MSG_BITS-1:0] got);
    logic [MSG_BITS-1:0] candidate;
    int pool, index;
    bit matched;
    pool = fpga_pool(got[1055:1048]);
    matched = 0;
    index = 0;
    while (!matched) begin
      candidate = '0;
      while (index < expect_host.size()) begin
        candidate = expect_host[index];
        if (fpga_pool(candidate[1055:1048]) == pool &&
            !(is_change(candidate[1055:1048]) && !is_change(got[1055:1048]))) break;
        index++;
      end
      if (index >= expect_host.size()) begin
        fail($sformatf("FPGA received unexpected message type %h serial %0d", got[1055:1048], got[31:0]));
        return;
      end
      if (candidate == got) begin
        matched = 1;
      end else if (expect_host_gen[index] < generation) begin
        lost_seen++;
      end else begin
        fail($sformatf("FPGA received type %h serial %0d, expected type %h serial %0d", got[1055:1048],
                       got[31:0], candidate[1055:1048], candidate[31:0]));
        return;
      end
      expect_host.delete(index);
      expect_host_gen.delete(index);
    end
    delivered_to_fpga++;
  endtask

  task automatic check_fpga_to_host(input logic [MSG_BITS-1:0] got);
    logic [MSG_BITS-1:0] candidate;
    int gen;
    bit bulk, matched;
    bulk = got[1055:1048] == 8'h51 || got[1055:1048] == 8'h52;
    matched = 0;
    while (!matched) begin
      if ((bulk ? expect_blk.size() : expect_rsp.size()) == 0) begin
        fail($sformatf("host received unexpected message type %h serial %0d", got[1055:1048], got[31:0]));
        return;
      end
      if (bulk) begin
        candidate = expect_blk.pop_front();
        gen       = expect_blk_gen.pop_front();
      end else begin
        candidate = expect_rsp.pop_front();
        gen       = expect_rsp_gen.pop_front();
      end
      if (candidate == got) begin
        matched = 1;
      end else if (gen < generation) begin
        lost_seen++;
      end else begin
        fail($sformatf("host received type %h serial %0d, expected serial %0d", got[1055:1048],
                       got[31:0], candidate[31:0]));
        return;
      end
    end
    delivered_to_host++;
  endtask

  // LATENCY AT THE PINS
  // Receive: last bit of a request frame at the pins to its first word at rx_valid.
  // Transmit: first reply word taken at rsp to the first bit of its frame at the pins.
  // Reply wait: first cycle a reply is offered at rsp to the first bit of its frame at the pins.
  longint rsp_taken_time [$];
  // The bulk frame granted just before the reply: its 12-word lead (140 ns), its header and 8 entries before the
  // line starts it (150 ns) and the frame itself (74 line words, 493 ns); the last 8 entries of the frame before
  // it (107 ns) and the reply's own way to the pins (about 100 ns).
  localparam real REPLY_WAIT_LIMIT_NS = 1000.0;
  longint rsp_offer_time [$];
  longint offer_time;
  real    wait_max;
  int     rsp_taken_serial [$];
  real    receive_sum, receive_max, transmit_sum, transmit_max;
  real    receive_min = 1.0e9, transmit_min = 1.0e9;
  int     receive_count, transmit_count;
  int     bulk_words;

  task automatic note_receive_latency(input logic [31:0] serial);
    logic [1055:0] sent;
    longint        sent_time;
    real           latency;
    while (peer.sent_log.size() != 0) begin
      sent      = peer.sent_log.pop_front();
      sent_time = peer.sent_log_time.pop_front();
      if (sent[31:0] == serial) begin
        latency = ($realtime * 1000.0 - sent_time) / 1000.0;
        receive_sum = receive_sum + latency;
        if (latency > receive_max) receive_max = latency;
        if (latency < receive_min) receive_min = latency;
        receive_count++;
        return;
      end
    end
  endtask

  task automatic note_transmit_latency(input logic [31:0] serial, input longint arrival);
    longint taken;
    int     taken_serial;
    real    latency;
    while (rsp_taken_serial.size() != 0) begin
      taken        = rsp_taken_time.pop_front();
      taken_serial = rsp_taken_serial.pop_front();
      offer_time   = rsp_offer_time.pop_front();
      if (taken_serial == serial) begin
        if ((arrival - offer_time) / 1000.0 > wait_max) wait_max = (arrival - offer_time) / 1000.0;
        latency = (arrival - taken) / 1000.0;
        transmit_sum = transmit_sum + latency;
        if (latency > transmit_max) transmit_max = latency;
        if (latency < transmit_min) transmit_min = latency;
        transmit_count++;
        return;
      end
    end
  endtask

  // TRAFFIC CONTROL
  bit traffic_on;
  int rsp_gap, blk_gap, host_gap;
  int rx_ready_percent;
  bit credits_withheld, rx_blocked;
  bit withdraw_on_down;            // offers drop while the link is down, until their first word is taken
  int gap_percent;                 // chance that a started reply shows no word in a cycle; bulk then every other
  bit rsp_hole, blk_hole;
  bit rsp_offered_before;
  longint rsp_first_offer;

  always @(posedge clk_core) begin
    rsp_hole <= gap_percent != 0 && $urandom_range(99) < gap_percent;
    blk_hole <= gap_percent != 0 && !blk_hole;
  end

  // REPLY AND BULK DRIVERS
  logic [MSG_BITS-1:0] rsp_message, blk_message;
  int                  rsp_beat, blk_beat, rsp_wait, blk_wait;
  bit                  rsp_busy, blk_busy;

  localparam logic [12*8-1:0] REPLY_TYPES = {8'h4C, 8'h4B, 8'h4A, 8'h49, 8'h48, 8'h47,
                                              8'h46, 8'h45, 8'h44, 8'h43, 8'h42, 8'h41};

  assign rsp_valid = rsp_busy && (!withdraw_on_down || link_up || rsp_beat != 0) && !(rsp_hole && rsp_beat != 0);
  assign rsp_type  = rsp_message[1055:1048];
  assign rsp_sub   = rsp_message[1047:1046];
  assign rsp_tag   = rsp_message[1045:1030];
  assign rsp_len   = rsp_message[1029:1024];
  assign rsp_data  = rsp_message[32*rsp_beat +: 32];
  assign rsp_last  = rsp_beat == int'(rsp_len) - 1;

  assign blk_valid = blk_busy && (!withdraw_on_down || link_up || blk_beat != 0) && !(blk_hole && blk_beat != 0);
  assign blk_type  = blk_message[1055:1048];
  assign blk_sub   = blk_message[1047:1046];
  assign blk_tag   = blk_message[1045:1030];
  assign blk_len   = blk_message[1029:1024];
  assign blk_data  = blk_message[32*blk_beat +: 32];
  assign blk_last  = blk_beat == int'(blk_len) - 1;

  // A message granted in the last cycle of link_up starts in the next one.
  logic link_up_before;

  always @(posedge clk_core) link_up_before <= link_up;

  always @(posedge clk_core) begin
    if (rst_core) begin
      // Messages stay offered through the reset and start again from their first word.
      if (rsp_ready || blk_ready || rx_valid)
        fail($sformatf("port shows a transfer while in core reset: rsp_ready %b blk_ready %b rx_valid %b rst %b %b",
                       rsp_ready, blk_ready, rx_valid, rst_core, dut.layer.control.rst));
      rsp_beat <= 0;
      blk_beat <= 0;
      if (!rsp_busy && traffic_on) begin
        rsp_message <= random_message(REPLY_TYPES[8*$urandom_range(11) +: 8]);
        rsp_busy    <= 1'b1;
      end
    end else begin
      // replies
      if (rsp_valid && rsp_beat == 0 && !rsp_offered_before) rsp_first_offer = longint'($realtime * 1000.0);
      rsp_offered_before = rsp_valid && rsp_beat == 0 && !rsp_ready;
      if (rsp_busy && rsp_ready && !(rsp_hole && rsp_beat != 0)) begin
        if (rsp_beat == 0 && !link_up && !link_up_before) fail("reply accepted while the link is down");
        if (rsp_beat == 0) begin
          rsp_taken_time.push_back(longint'($realtime * 1000.0));
          rsp_taken_serial.push_back(rsp_message[31:0]);
          rsp_offer_time.push_back(rsp_first_offer);
        end
        if (rsp_last) begin
          expect_rsp.push_back(rsp_message);
          expect_rsp_gen.push_back(record_generation);
          rsp_beat <= 0;
          if (rsp_gap == 0 && traffic_on) begin
            rsp_message <= random_message(REPLY_TYPES[8*$urandom_range(11) +: 8]);
          end else begin
            rsp_busy <= 1'b0;
            rsp_wait <= $urandom_range(rsp_gap);
          end
        end else begin
          rsp_beat <= rsp_beat + 1;
        end
      end else if (!rsp_busy) begin
        if (rsp_wait > 0) rsp_wait <= rsp_wait - 1;
        else if (traffic_on) begin
          rsp_message <= random_message(REPLY_TYPES[8*$urandom_range(11) +: 8]);
          rsp_busy    <= 1'b1;
        end
      end

      // fill requests and flushes
      if (blk_busy && blk_ready && !(blk_hole && blk_beat != 0)) begin
        if (blk_beat == 0 && !link_up && !link_up_before) fail("bulk message accepted while the link is down");
        if (blk_last) begin
          expect_blk.push_back(blk_message);
          expect_blk_gen.push_back(record_generation);
          blk_busy <= 1'b0;
          blk_beat <= 0;
          blk_wait <= $urandom_range(blk_gap);
        end else begin
          blk_beat <= blk_beat + 1;
        end
      end else if (!blk_busy) begin
        if (blk_wait > 0) blk_wait <= blk_wait - 1;
        else if (traffic_on) begin
          blk_message <= random_message(($urandom_range(3) == 0) ? 8'h51 : 8'h52);
          blk_busy    <= 1'b1;
        end
      end
    end
  end

  // RECEIVED MESSAGE SINK AND CREDIT RETURN
  logic [MSG_BITS-1:0] sink_message;
  int                  sink_beat;
  int                  credit_due0 [$], credit_due1 [$], credit_due2 [$];
  int                  core_cycle;

  always @(posedge clk_core) begin
    core_cycle++;
    rx_ready <= !rst_core && !rx_blocked && ($urandom_range(99) < rx_ready_percent);
    if (!rst_core && rx_valid && rx_ready) begin
      if (sink_beat == 0) begin
        sink_message = pack(rx_type, rx_sub, rx_tag, rx_len, '0);
        note_receive_latency(rx_data);
      end
      sink_message[32*sink_beat +: 32] = rx_data;
      if (rx_last) begin
        if (sink_beat != int'(rx_len) - 1) fail("rx_last on the wrong beat");
        check_host_to_fpga(sink_message);
        case (fpga_pool(rx_type))
          0: credit_due0.push_back(core_cycle + $urandom_range(300));
          1: credit_due1.push_back(core_cycle + $urandom_range(300));
          default: credit_due2.push_back(core_cycle + $urandom_range(300));
        endcase
        sink_beat = 0;
      end else begin
        sink_beat++;
      end
    end
    rx_credit_return <= 3'b000;
    if (!credits_withheld && !rst_core) begin
      if (credit_due0.size() != 0 && credit_due0[0] <= core_cycle) begin
        rx_credit_return[0] <= 1'b1;
        void'(credit_due0.pop_front());
      end
      if (credit_due1.size() != 0 && credit_due1[0] <= core_cycle) begin
        rx_credit_return[1] <= 1'b1;
        void'(credit_due1.pop_front());
      end
      if (credit_due2.size() != 0 && credit_due2[0] <= core_cycle) begin
        rx_credit_return[2] <= 1'b1;
        void'(credit_due2.pop_front());
      end
    end
    if (rst_core) begin
      sink_beat = 0;
      credit_due0.delete();
      credit_due1.delete();
      credit_due2.delete();
    end
  end

  // HOST TRAFFIC

  initial begin
    logic [MSG_BITS-1:0] message;
    logic [7:0]          mtype;
    wait (traffic_on);
    forever begin
      #($urandom_range(host_gap) * 1.0);
      if (traffic_on) begin
        mtype   = 8'($urandom_range(8, 1));
        message = random_message(mtype);
        expect_host.push_back(message);
        expect_host_gen.push_back(record_generation);
        peer.send(message[1055:1048], message[1047:1046], message[1045:1030], message[1029:1024],
                  message[1023:0]);
      end
    end
  end

  initial begin
    logic [7:0]    mtype;
    logic [1:0]    sub;
    logic [15:0]   tag;
    logic [5:0]    len;
    logic [1023:0] payload;
    longint        arrival;
    forever begin
      peer.receive(mtype, sub, tag, len, payload, arrival);
      if (mtype != 8'h51 && mtype != 8'h52) note_transmit_latency(payload[31:0], arrival);
      else bulk_words = bulk_words + len;
      check_fpga_to_host(pack(mtype, sub, tag, len, payload));
    end
  end

  // TEST STEPS
  task automatic wait_us(input real us);
    #(us * 1000.0);
  endtask

  task automatic wait_link(input real limit_us);
    real start;
    start = $realtime;
    while (!(link_up && peer.link_up) && ($realtime - start) < limit_us * 1000.0) #100;
    if (!(link_up && peer.link_up)) fail("link did not come up");
  endtask

  // Stimulus changes on the falling edge, so both simulators see it the same way.
  // With during_accept set, the reset starts while a reply is being taken.
  task automatic core_reset(input int cycles, input bit during_accept);
    @(negedge clk_core);
    while (during_accept && !rsp_ready) @(negedge clk_core);
    rst_core = 1'b1;
    repeat (cycles) @(negedge clk_core);
    rst_core = 1'b0;
  endtask

  task automatic inject_noise(input int lane);
    line_noise[lane] = 1'b1;
    #1.6;
    line_noise[lane] = 1'b0;
  endtask

  function automatic int pending();
    return expect_host.size() + expect_rsp.size() + expect_blk.size() + peer.queued();
  endfunction

  // From a lossy event until the link settles again, queued messages may be missing.
  task automatic open_loss_window();
    generation++;
    loss_window = 1;
  endtask

  task automatic settle_after_loss(input real limit_us);
    wait_us(2.0);
    wait_link(limit_us);
    wait_us(2.0);
    loss_window = 0;
  endtask

  // CHECK CODE VECTORS
  // A LANDED frame worked out by hand from the frame rules; RTL and model must both give it.
  localparam logic [16*12-1:0] LANDED_FRAME = {16'h0401, 16'h0705, 16'h1234, 16'h0020, 16'h0100,
                                               16'h0040, 16'h26CF, 16'h0000, 16'h002A, 16'h3109,
                                               16'hFD92, 16'h0000};

  function automatic logic [15:0] landed_word(input int index);
    return LANDED_FRAME[16*(11 - index) +: 16];
  endfunction

  initial begin
    logic [15:0] crc16;
    logic [31:0] crc32;
    crc16 = 16'hFFFF;
    crc32 = 32'hFFFFFFFF;
    for (int i = 0; i < 6; i++) crc16 = nd_link_pkg::crc16_step(crc16, landed_word(i));
    for (int i = 0; i < 9; i++) crc32 = nd_link_pkg::crc32_step(crc32, landed_word(i));
    if (crc16 != landed_word(6) || ~crc32 != {landed_word(9), landed_word(10)})
      fail($sformatf("RTL check codes %h %h differ from the worked frame", crc16, ~crc32));
    for (int i = 0; i < 9; i++) peer.frame_scratch[i] = landed_word(i);
    if (peer.crc16_over_scratch(6) != landed_word(6) ||
        peer.crc32_over_scratch(0, 9) != {landed_word(9), landed_word(10)})
      fail("model check codes differ from the worked frame");
  end

  // SILENCE AFTER LINK UP
  // Every time the peer goes up it must have taken a good frame from the port since its receiver went up, or take
  // one within the bound of the link document. A frame can come first when the port goes up before the peer.
  localparam real UP_SILENCE_NS = 2000.0;

  int  peer_ups;
  int  frames_at_peer_receiver_up;
  real longest_up_silence;

  always @(posedge peer.rx_up) frames_at_peer_receiver_up = peer.stat_frames;

  initial begin
    forever begin
      realtime up_time;
      int      frames_before;
      @(posedge peer.link_up);
      up_time       = $realtime;
      frames_before = frames_at_peer_receiver_up;
      peer_ups++;
      while (peer.link_up && peer.stat_frames == frames_before && $realtime - up_time <= UP_SILENCE_NS) #10;
      if (peer.stat_frames != frames_before) begin
        if ($realtime - up_time > longest_up_silence) longest_up_silence = $realtime - up_time;
      end else if (peer.link_up) begin
        fail($sformatf("peer up for %0.0f ns without a frame from the port", $realtime - up_time));
      end
    end
  end

  // RESTARTS WITH TRAIN2 ON THE LANES
  // The time-out comes after the 2 us down state and 40 us of training, counted at 94 core cycles to the
  // microsecond, from the restart that began the down state.
  localparam real TIMEOUT_NS = 42.0 * 94.0 * 10.6667;
  localparam int  KINDS = 5;
  localparam int  ROUNDS = 5;      // time-out rounds of each transmit start-up length

  int request_positions [KINDS][10];  // restart requests per kind and tenth of the word

  function automatic string kind_name(input int kind);
    case (kind)
      0: return "time-out";
      1: return "forced retrain";
      2: return "transmit reset";
      3: return "transmit PLL lock loss";
      default: return "TRAIN1 in the tail";
    endcase
  endfunction

  // A time already past, after a step that failed, is not waited for.
  task automatic wait_until(input realtime moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  task automatic wait_stop(input int stops, input real limit_us, input string what);
    realtime start;
    start = $realtime;
    while (tx_stops <= stops && $realtime - start < limit_us * 1000.0) #10;
    if (tx_stops <= stops) fail($sformatf("%s: transmit edge clock not stopped within %0.1f us", what, limit_us));
  endtask

  task automatic wait_train2(input int words, input real limit_us, input string what);
    realtime start;
    start = $realtime;
    while (watch_train2 < words && $realtime - start < limit_us * 1000.0) #10;
    if (watch_train2 < words) fail($sformatf("%s: %0d TRAIN2 words in %0.1f us", what, watch_train2, limit_us));
  endtask

  // A restart is requested (the retrain request rises, or a transmit reset or lock loss begins) at a phase of the
  // word in the transmit gearboxes, counted from the divided clock's rising edge where they take a word. TRAIN2
  // must be the last word at the peer at that moment.
  task automatic note_request(input int kind, input int round);
    real phase;
    phase = ($realtime - tx_word_start) / WORD_NS;
    phase = phase - $floor(phase);
    if (!(watch_on && watch_aligned && watch_last == 16'hCCCC && watch_train2 >= 8))
      fail($sformatf("%s round %0d: the last word at the peer before the restart was %h after %0d TRAIN2, not TRAIN2",
                     kind_name(kind), round, watch_last, watch_train2));
    if ($realtime - tx_word_start > 1.5 * WORD_NS)
      fail($sformatf("%s round %0d: transmit edge clock was not running", kind_name(kind), round));
    else
      request_positions[kind][$rtoi(phase * 10.0)]++;
    $display("%s round %0d: restart %0.2f words into a word, after %0d TRAIN2 words", kind_name(kind), round, phase,
             watch_train2);
  endtask

  function automatic string up_kind_name(input int kind);
    case (kind)
      0: return "forced retrain while up";
      1: return "loss of framing";
      default: return "received clock loss";
    endcase
  endfunction

  task automatic wait_down(input real limit_us, input string what);
    realtime start;
    start = $realtime;
    while (link_up && $realtime - start < limit_us * 1000.0) #10;
    if (link_up) fail($sformatf("%s: link still up after %0.1f us", what, limit_us));
  endtask

  // A retrain request within limit_us, or a failure.
  task automatic wait_request(input real limit_us, input string what);
    realtime start;
    start = $realtime;
    while (dut.layer.train_request !== 1'b1 && $realtime - start < limit_us * 1000.0) #0.1;
    if (dut.layer.train_request !== 1'b1) fail($sformatf("%s: no retrain request within %0.1f us", what, limit_us));
  endtask

  // Counted once the retrain has started: words that were neither TRAIN1 nor TRAIN2 since the last alignment, and
  // the TRAIN1 words since the stop, at least one line microsecond's worth less the start-up.
  int start_good_noted;

  task automatic note_words(input int kind, input int round);
    $display("%s round %0d: %0d words at the peer neither TRAIN1 nor TRAIN2, then %0d TRAIN1", kind_name(kind),
             round, watch_bad_window, watch_train1_after);
    if (watch_strict() && watch_train1_after < 32)
      fail($sformatf("%s round %0d: the retrain did not start with TRAIN1 at the peer", kind_name(kind), round));
    if (start_good == start_good_noted)
      fail($sformatf("%s round %0d: no restart read at the lanes that started with TRAIN1", kind_name(kind), round));
    start_good_noted = start_good;
  endtask

  // Each kind must have requested its restarts at three tenths of a word at least, in both halves of the word.
  task automatic check_positions(input int kind);
    int reached, early, late;
    reached = 0;
    early   = 0;
    late    = 0;
    for (int tenth = 0; tenth < 10; tenth++) begin
      if (request_positions[kind][tenth] != 0) reached++;
      if (tenth < 5) early += request_positions[kind][tenth];
      else           late  += request_positions[kind][tenth];
    end
    if (reached < 3 || early == 0 || late == 0)
      fail($sformatf("%s: restarts met %0d tenths of the word, %0d in its first half and %0d in its second",
                     kind_name(kind), reached, early, late));
  endtask

  // TEST SEQUENCES
  logic [MSG_BITS-1:0] leftover;

  initial begin
    if (!$value$plusargs("TEST=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("RUN_US=%d", run_us)) run_us = 160;
    rsp_gap = 60;  blk_gap = 400;  host_gap = 800;
    rx_ready_percent = 85;
    traffic_on = 0;
    peer_ppm = 0.0;
    if (test_name == "drift_fast") peer_ppm = 300.0;
    if (test_name == "drift_slow") peer_ppm = -300.0;
    peer.set_ppm(peer_ppm);

    wait (tx_pll_lock && core_pll_lock);
    #200;
    rst_tx = 1'b0;
    rst_rx = 1'b0;
    core_reset(20, 0);
    wait_link(60.0);
    traffic_on = 1;

    if (test_name == "basic") begin
      wait_us(run_us);
    end else if (test_name == "drift_fast" || test_name == "drift_slow") begin
      wait_us(run_us);
    end else if (test_name == "drift_sweep") begin
      for (int step = 0; step <= 12; step++) begin
        peer.set_ppm(-300.0 + 50.0 * step);
        wait_us(run_us / 13.0);
      end
    end else if (test_name == "crc") begin
      for (int i = 0; i < 6; i++) begin
        wait_us(12.0);
        peer.corrupt_next_crc();
        wait_us(3.0);
        inject_noise(i % 4);
      end
      wait_us(40.0);
      if (events[0] < 5) fail($sformatf("FPGA counted %0d CRC errors, expected at least 5", events[0]));
      if (events[2] < 5) fail($sformatf("FPGA sent %0d NAKs for 6 broken frames", events[2]));
      if (receive_max > 5000.0) fail($sformatf("a request took %0.0f ns to arrive, recovery was not by NAK", receive_max));
      if (peer.stat_naks_received < 1) fail("peer received no NAK");
      if (peer.stat_crc_errors + peer.stat_header_errors < 3) fail("line noise was not seen by the peer");
    end else if (test_name == "header") begin
      // Single bad headers are recovered by NAK or replay, four in a row lose framing once.
      for (int i = 0; i < 4; i++) begin
        wait_us(20.0);
        peer.corrupt_next_header();
      end
      wait_us(40.0);
      if (events[1] < 4) fail($sformatf("FPGA counted %0d header errors, expected at least 4", events[1]));
      if (events[4] != 0 || peer.stat_retrains != 0)
        fail($sformatf("single bad headers caused %0d retrains here and %0d at the peer", events[4],
                       peer.stat_retrains));
      if (receive_max > 5000.0) fail($sformatf("a request took %0.0f ns to arrive after a bad header", receive_max));
      peer.corrupt_headers(4);
      wait_us(2.0);
      wait_link(60.0);
      wait_us(20.0);
      if (events[4] != 1) fail($sformatf("four bad headers in a row caused %0d retrains, expected 1", events[4]));
    end else if (test_name == "credit") begin
      int delivered_before, stalls_before;
      wait_us(20.0);
      rsp_gap = 5;
      stalls_before = events[7];
      peer.hold_credits(1);
      wait_us(2.0);
      delivered_before = delivered_to_host;
      wait_us(28.0);
      if (events[7] == stalls_before) fail("no credit stall while the host held its credits");
      if (delivered_to_host - delivered_before > 64 + 32)
        fail($sformatf("%0d messages reached the host while it held 96 credits", delivered_to_host - delivered_before));
      peer.hold_credits(0);
      rsp_gap = 60;
      wait_us(20.0);
      host_gap = 200;
      credits_withheld = 1;
      wait_us(20.0);
      if (peer.queued() < 20) fail("host traffic was not held back by credits");
      credits_withheld = 0;
      host_gap = 800;
      wait_us(40.0);
    end else if (test_name == "clockstop") begin
      wait_us(30.0);
      fork
        peer.stop_clock(3000.0);
        begin
          wait_us(2.0);
          if (link_up) fail("link still up 2 us after the received clock stopped");
        end
      join
      wait_link(60.0);
      wait_us(30.0);
      peer.stop_clock(800.0);
      wait_link(60.0);
      wait_us(40.0);
      if (events[6] != 1) fail($sformatf("%0d clock losses counted, expected 1", events[6]));
      if (events[4] < 1) fail("no retrain counted");
    end else if (test_name == "rst_rx" || test_name == "rst_tx") begin
      // The longest reset outlasts the down time and the first TRAIN1 words of the retrain.
      for (int i = 0; i < 3; i++) begin
        wait_us(29.0);
        rsp_gap = 0;
        wait_us(1.0);
        if (test_name == "rst_rx") rst_rx = 1'b1; else rst_tx = 1'b1;
        wait_us(i == 0 ? 0.2 : i == 1 ? 3.0 : 8.0);
        @(negedge clk_core);
        if (test_name == "rst_rx") rst_rx = 1'b0; else rst_tx = 1'b0;
        @(negedge clk_core);
        if (!rsp_valid) fail("no reply offered in the first cycle after the reset");
        rsp_gap = 60;
        wait_us(1.0);
        wait_link(60.0);
      end

      // A receive reset while the transmit side sends its training tail, after the peer has seen enough of it to
      // go up, must start the training again.
      if (test_name == "rst_rx") begin
        wait_us(29.0);
        @(posedge clk_core) force_retrain <= 1'b1;
        @(posedge clk_core) force_retrain <= 1'b0;
        while (!(dut.layer.transmitter.state === 2'd2 && peer.rx_up)) #1;
        rst_rx = 1'b1;
        wait_us(8.0);
        @(negedge clk_core) rst_rx = 1'b0;
        wait_us(1.0);
        wait_link(60.0);
      end
      wait_us(40.0);
      if (events[4] < 3) fail($sformatf("%0d retrains counted, expected 3", events[4]));
    end else if (test_name == "rst_core") begin
      wait_us(28.0);
      rx_blocked = 1;
      rsp_gap = 0;
      wait_us(2.0);
      if (!rx_valid) fail("no received message waiting when the core reset starts");
      open_loss_window();
      core_reset(30, 1);
      rx_blocked = 0;
      rsp_gap = 60;
      @(posedge clk_core);
      if (!rsp_valid) fail("no reply offered in the first cycle after the reset");
      repeat (4) begin
        @(posedge clk_core);
        if (rsp_ready || blk_ready) fail("port accepted a message right after the core reset");
      end
      settle_after_loss(60.0);
      wait_us(60.0);
      if (peer.stat_fpga_resets != 2) fail($sformatf("peer saw %0d TRAIN2R resets, expected 2", peer.stat_fpga_resets));
    end else if (test_name == "peer_restart") begin
      wait_us(30.0);
      open_loss_window();
      peer.restart();
      settle_after_loss(60.0);
      wait_us(60.0);
      if (peer_reset_pulses != 2) fail($sformatf("%0d peer_reset pulses, expected 2", peer_reset_pulses));
    end else if (test_name == "withdraw") begin
      // Each retrain is forced in a cycle that would grant a reply. The core withdraws its offer once
      // link_up is low, so a grant in the last up cycle would leave acceptance, and the marker, waiting.
      withdraw_on_down = 1;
      rsp_gap = 0;
      blk_gap = 40;
      for (int i = 0; i < 4; i++) begin
        wait_us(20.0);
        @(negedge clk_core);
        while (!(dut.layer.control.grant_rsp || dut.layer.control.grant_blk)) @(negedge clk_core);
        // force_retrain is registered at the port, so the request is put behind that register
        force dut.layer.control.retrain_request = 1'b1;
        @(negedge clk_core);
        release dut.layer.control.retrain_request;
        wait_link(60.0);
      end
      wait_us(20.0);
      if (events[4] != 4) fail($sformatf("%0d retrains counted, expected 4", events[4]));
    end else if (test_name == "startup") begin
      realtime clock_back;
      if (rx_starts != 1 || tx_starts != 1)
        fail($sformatf("power-up: %0d receive and %0d transmit starts, expected 1 and 1", rx_starts, tx_starts));
      wait_us(20.0);
      @(posedge clk_core) force_retrain <= 1'b1;
      @(posedge clk_core) force_retrain <= 1'b0;
      wait_link(60.0);
      wait_us(10.0);
      if (rx_starts != 2 || tx_starts != 2)
        fail($sformatf("retrain: %0d receive and %0d transmit starts, expected 2 and 2", rx_starts, tx_starts));
      peer.stop_clock(3000.0);
      clock_back = $realtime;
      wait_link(60.0);
      wait_us(10.0);
      if (rx_starts != 3 || tx_starts != 3)
        fail($sformatf("lost clock: %0d receive and %0d transmit starts, expected 3 and 3", rx_starts, tx_starts));
      if (rx_release_time < clock_back)
        fail("receive gearboxes were not started again after the forwarded clock returned");
      $display("startup: receive starts %0d, transmit starts %0d, last receive release %0.1f ns after the clock returned",
               rx_starts, tx_starts, rx_release_time - clock_back);
    end else if (test_name == "force_retrain") begin
      for (int i = 0; i < 2; i++) begin
        wait_us(30.0);
        @(posedge clk_core) force_retrain <= 1'b1;
        @(posedge clk_core) force_retrain <= 1'b0;
        wait_link(60.0);
      end
      wait_us(40.0);
      if (events[4] != 2) fail($sformatf("%0d retrains counted, expected 2", events[4]));
    end else if (test_name == "bulk_rate") begin
      int   words_before;
      real  start;
      rsp_gap = 100000;
      blk_gap = 0;
      host_gap = 100000;
      wait_us(10.0);
      words_before = bulk_words;
      start = $realtime;
      wait_us(50.0);
      $display("bulk_rate: %0.1f MB/s of FLUSH and FILL_REQUEST payload",
               (bulk_words - words_before) * 4.0 * 1000.0 / ($realtime - start));
      blk_gap = 400;
    end else if (test_name == "reply_wait") begin
      // Replies among back-to-back bulk frames wait for at most the frame granted before them.
      blk_gap = 0;
      wait_us(run_us);
      blk_gap = 400;
      if (wait_max > REPLY_WAIT_LIMIT_NS)
        fail($sformatf("a reply waited %0.0f ns from its offer to its first bit, the limit is %0.0f ns", wait_max,
                       REPLY_WAIT_LIMIT_NS));
    end else if (test_name == "stream_gaps") begin
      // Bulk words every other cycle, as the hub's flush sender gives them with both ports busy.
      gap_percent = 25;
      blk_gap = 0;
      wait_us(run_us);
      gap_percent = 0;
      blk_gap = 400;
      if (peer.stat_crc_errors != 0)
        fail($sformatf("%0d frames ran dry on the line and were sent with a bad CRC", peer.stat_crc_errors));
    end else if (test_name == "torn_timeout") begin
      // The SoC retrains and its receiver aligns on our TRAIN1. Our receiver is kept from aligning until just before
      // our training times out, so the time-out comes while we send TRAIN2 and the SoC is aligned and not up.
      // The core and transmit clocks come from one reference, so the time-out would meet the word at one phase
      // only. A forced retrain early in each round, one core cycle later each round, and a transmit reset over
      // the start-up that follows it, longer than the delay from a transmit reset to the gearbox reset, move it
      // instead. The reset grows by a cycle each round and by one more in the second five rounds, which pairs the two
      // shifts differently, so the time-out meets both halves of the word with STOP on time or late.
      int      resets_before, stops;
      realtime opened, requested;
      wait_us(20.0);
      resets_before = peer.stat_fpga_resets;
      stops = tx_stops;
      source_next = SOURCE_TRAIN1;
      wait_stop(stops, 5.0, "SoC retrain");
      source_next = SOURCE_IDLE;
      for (int round = 0; round < 2 * ROUNDS; round++) begin
        opened = tx_stop_time;
        stops  = tx_stops;
        wait_until(opened + 2500.0);
        if (round > 0) note_words(0, round - 1);
        watch_on = 0;
        repeat (round % 5) @(posedge clk_core);
        @(posedge clk_core) force_retrain <= 1'b1;
        @(posedge clk_core) force_retrain <= 1'b0;
        wait_request(1.0, "forced retrain");
        requested = $realtime;
        wait_stop(stops, 1.0, "forced retrain");
        opened = tx_stop_time;
        stops  = tx_stops;
        @(negedge clk_core);
        @(negedge clk_core);
        if (dut.phy.tx_edge_sync.STOP !== 1'b1) fail("transmit edge clock ran when the transmit reset began");
        rst_tx = 1'b1;
        repeat (28 + round + round / ROUNDS) @(negedge clk_core);
        rst_tx = 1'b0;
        wait_until(opened + 10000.0);
        watch_realign();
        $display("time-out round %0d: stop %0.1f ns after the request", round, opened - requested);
        wait_until(requested + TIMEOUT_NS - 410.0);
        source_next = SOURCE_TRAIN1;
        wait_request(2.0, "training time-out");
        note_request(0, round);
        wait_stop(stops, 2.0, "training time-out");
        source_next = SOURCE_IDLE;
      end
      wait_until(tx_stop_time + 2500.0);
      note_words(0, 2 * ROUNDS - 1);
      watch_on = 0;
      source_next = SOURCE_PEER;
      wait_link(100.0);
      wait_us(20.0);
      check_positions(0);
      if (peer.stat_fpga_resets != resets_before)
        fail($sformatf("the SoC took %0d link layer resets of the port that never happened",
                       peer.stat_fpga_resets - resets_before));
    end else if (test_name == "torn_restart") begin
      // Every other restart that stops the transmit edge clock while we send TRAIN2, eight rounds each: a forced
      // retrain, a transmit reset and a transmit PLL losing lock while our receiver is aligned and not up, and TRAIN1
      // from the SoC during our training tail. The kinds take turns, so no training runs into its time-out.
      int      resets_before, stops;
      realtime opened;
      wait_us(20.0);
      resets_before = peer.stat_fpga_resets;
      stops = tx_stops;
      source_next = SOURCE_TRAIN1;
      wait_stop(stops, 5.0, "SoC retrain");
      for (int round = 0; round < 8; round++) begin
        for (int kind = 1; kind < KINDS; kind++) begin
          opened = tx_stop_time;
          stops  = tx_stops;
          source_next = (kind == 4) ? SOURCE_TRAIN2 : SOURCE_TRAIN1;
          wait_until(opened + 1500.0);
          if (round > 0 || kind > 1) note_words(kind == 1 ? KINDS - 1 : kind - 1, kind == 1 ? round - 1 : round);
          watch_realign();
          wait_train2(16, 10.0, kind_name(kind));
          case (kind)
            1: begin
              repeat (round % 5) @(posedge clk_core);
              @(posedge clk_core) force_retrain <= 1'b1;
              @(posedge clk_core) force_retrain <= 1'b0;
              wait_request(1.0, kind_name(kind));
              note_request(kind, round);
            end
            2, 3: begin
              @(posedge dut.phy.tx_clk);
              #(0.3 + (round % 4) * WORD_NS / 4.0);
              note_request(kind, round);
              if (kind == 2) rst_tx = 1'b1;
              else           lock_drop = 1'b1;
              wait_us(0.5);
              rst_tx    = 1'b0;
              lock_drop = 1'b0;
            end
            default: begin
              // The SoC's words meet the core clock in a pattern of eight, so eight rounds, a word later each,
              // end the training at every core cycle of the pattern.
              @(posedge rx_clk_pin);
              #(round * WORD_NS);
              source_next = SOURCE_TRAIN1;
              wait_request(1.0, kind_name(kind));
              note_request(kind, round);
            end
          endcase
          wait_stop(stops, 2.0, kind_name(kind));
        end
      end
      wait_until(tx_stop_time + 1500.0);
      note_words(KINDS - 1, 7);
      watch_on = 0;
      source_next = SOURCE_PEER;
      wait_link(100.0);
      wait_us(20.0);
      for (int kind = 1; kind < KINDS; kind++) check_positions(kind);
      if (peer.stat_fpga_resets != resets_before)
        fail($sformatf("the SoC took %0d link layer resets of the port that never happened",
                       peer.stat_fpga_resets - resets_before));
    end else if (test_name == "torn_up") begin
      // Restarts of the transmit side while up and carrying frames, four rounds each: a forced retrain, a loss of
      // framing on headers the SoC breaks, and a lost received clock. The lanes are watched at the SoC model's own
      // alignment, which it finds again at each of its trainings, and between frames only.
      int resets_before, retrains_before, to_fpga, to_host, good_before;
      wait_us(20.0);
      resets_before = peer.stat_fpga_resets;
      retrains_before = events[4];
      watch_frames = 1;
      watch_follow_peer = 1;
      watch_realign();
      @(posedge clk_core) force_retrain <= 1'b1;
      @(posedge clk_core) force_retrain <= 1'b0;
      wait_link(60.0);
      for (int round = 0; round < 4; round++) begin
        for (int kind = 0; kind < 3; kind++) begin
          wait_us(8.0);
          good_before = start_good;
          repeat (round) @(posedge clk_core);
          case (kind)
            0: begin
              @(posedge clk_core) force_retrain <= 1'b1;
              @(posedge clk_core) force_retrain <= 1'b0;
            end
            1: peer.corrupt_headers(4);
            default: peer.stop_clock(1500.0);
          endcase
          wait_down(10.0, up_kind_name(kind));
          wait_us(1.0);
          wait_link(60.0);
          to_fpga = delivered_to_fpga;
          to_host = delivered_to_host;
          wait_us(10.0);
          $display("%s round %0d: %0d TRAIN2R-shaped words so far, %0d restarts read with TRAIN1, then %0d messages to the FPGA and %0d to the host in 10 us",
                   up_kind_name(kind), round, watch_train2r, start_good - good_before, delivered_to_fpga - to_fpga,
                   delivered_to_host - to_host);
          if (start_good == good_before)
            fail($sformatf("%s round %0d: no restart read at the lanes that started with TRAIN1", up_kind_name(kind),
                           round));
          if (delivered_to_fpga - to_fpga < 5 || delivered_to_host - to_host < 5)
            fail($sformatf("%s round %0d: %0d messages to the FPGA and %0d to the host in 10 us after the link came up",
                           up_kind_name(kind), round, delivered_to_fpga - to_fpga, delivered_to_host - to_host));
        end
      end
      if (events[4] - retrains_before < 13)
        fail($sformatf("%0d retrains counted, expected at least 13", events[4] - retrains_before));
      if (peer.stat_fpga_resets != resets_before)
        fail($sformatf("the SoC took %0d link layer resets of the port that never happened",
                       peer.stat_fpga_resets - resets_before));
    end else if (test_name == "rx_stall") begin
      wait_us(20.0);
      rx_blocked = 1;
      wait_us(40.0);
      rx_blocked = 0;
      wait_us(60.0);
    end else begin
      fail({"unknown test ", test_name});
    end

    // DRAIN
    // A peer already aligned when a late stop moves our word boundary goes up only after its own training time-out,
    // and the messages queued meanwhile take up to about 250 us of line time.
    traffic_on = 0;
    begin
      real start;
      start = $realtime;
      while (pending() != 0 && $realtime - start < 600000.0) #1000;
    end
    wait_us(5.0);
    lost_allowed = generation > 0;
    while (expect_host.size() != 0) begin
      leftover = expect_host.pop_front();
      if (expect_host_gen.pop_front() < generation) lost_seen++;
      else fail($sformatf("message serial %0d never reached the FPGA", leftover[31:0]));
    end
    while (expect_rsp.size() != 0) begin
      leftover = expect_rsp.pop_front();
      if (expect_rsp_gen.pop_front() < generation) lost_seen++;
      else fail($sformatf("reply serial %0d never reached the host", leftover[31:0]));
    end
    while (expect_blk.size() != 0) begin
      leftover = expect_blk.pop_front();
      if (expect_blk_gen.pop_front() < generation) lost_seen++;
      else fail($sformatf("bulk serial %0d never reached the host", leftover[31:0]));
    end
    if (!lost_allowed && lost_seen != 0) fail($sformatf("%0d messages lost", lost_seen));
    if (model_flagged()) fail("a primitive model saw a reset released while its edge clock ran");
    if (rx_starts < 1 || tx_starts < 1) fail("no gearbox start-up seen");
    if (test_name != "bulk_rate" && (delivered_to_fpga < 50 || delivered_to_host < 50))
      fail($sformatf("too little traffic: %0d to the FPGA, %0d to the host", delivered_to_fpga, delivered_to_host));

    $display("%s: to FPGA %0d, to host %0d, lost in resets %0d, events crc %0d header %0d nak %0d replay %0d retrain %0d duplicate %0d clock %0d stall %0d",
             test_name, delivered_to_fpga, delivered_to_host, lost_seen, events[0], events[1], events[2],
             events[3], events[4], events[5], events[6], events[7]);
    $display("%s: peer crc %0d header %0d naks sent %0d received %0d replays %0d retrains %0d duplicates %0d",
             test_name, peer.stat_crc_errors, peer.stat_header_errors, peer.stat_naks_sent,
             peer.stat_naks_received, peer.stat_replays, peer.stat_retrains, peer.stat_duplicates);
    $display("%s: peer went up %0d times, longest wait for the first frame %0.0f ns", test_name, peer_ups,
             longest_up_silence);
    if (receive_count != 0 && transmit_count != 0)
      $display("%s: latency ns, receive min %0.1f mean %0.1f max %0.1f (%0d), transmit min %0.1f mean %0.1f max %0.1f (%0d), reply wait max %0.1f",
               test_name, receive_min, receive_sum / receive_count, receive_max, receive_count,
               transmit_min, transmit_sum / transmit_count, transmit_max, transmit_count, wait_max);
    if (test_name == "torn_timeout" || test_name == "torn_restart" || test_name == "torn_up") begin
      $display("%s: %0d words at the peer neither TRAIN1 nor TRAIN2 while the port trained", test_name, watch_bad);
      $display("%s: STOP %0d ps late (%0.2f edge clock periods), %0d TRAIN2R-shaped words, %0d other words off the training patterns, %0d restarts read, %0d started with TRAIN1",
               test_name, dut.phy.tx_edge_sync.stop_delay_ps, dut.phy.tx_edge_sync.stop_delay_ps / (WORD_NS * 500.0),
               watch_train2r, watch_shifted, start_restarts, start_good);
      if (drain_min < 0)
        $display("%s: no IDLE measured at the lanes before a stop", test_name);
      else
        $display("%s: IDLE at the lanes before a stop %0.2f to %0.2f words", test_name, drain_min / 4.0,
                 drain_max / 4.0);
      if (start_idle_min < 0)
        $display("%s: no restart read up to TRAIN1", test_name);
      else
        $display("%s: IDLE at the lanes after a restart %0d to %0d bits", test_name, start_idle_min, start_idle_max);
      $display("%s: %0d IDLE words at the peer in transmit drains", test_name, watch_idle);
    end
    if (failed) $display("FAIL %s", test_name);
    else        $display("PASS %s", test_name);
    $finish;
  end

  // TRACE
  initial begin
    if ($test$plusargs("TRACE")) begin
      forever begin
        #5000;
        $display("%0t trace: up %0d/%0d fpga exp %0d next %0d send %0d acked %0d | peer exp %0d next %0d send %0d acked %0d queued %0d lim %0d/%0d/%0d sent %0d/%0d/%0d",
                 $time, link_up, peer.link_up, dut.layer.control.expected_seq, dut.layer.control.next_seq,
                 dut.layer.control.send_seq, dut.layer.control.acked_seq, peer.expected_seq, peer.next_seq,
                 peer.send_seq, peer.acked_seq, peer.queued(), peer.fpga_limit[0], peer.fpga_limit[1],
                 peer.fpga_limit[2], peer.sent_count[0], peer.sent_count[1], peer.sent_count[2]);
        $display("%0t trace: fpga lim %0d/%0d sent %0d/%0d accept %0d push %0d rsp %0d blk %0d tf_free %0d", $time, dut.layer.control.peer_limit_request, dut.layer.control.peer_limit_completion, dut.layer.control.sent_request, dut.layer.control.sent_completion, dut.layer.control.accept_state, dut.layer.control.push_state, rsp_valid, blk_valid, dut.layer.control.tf_free);
      end
    end
  end

  // WATCHDOG
  initial begin
    #(2000.0 * 1000.0);
    fail("simulation time limit");
    $display("FAIL %s", test_name);
    $finish;
  end

endmodule
