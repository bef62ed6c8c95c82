// Host link above the gearboxes: receive, transmit and core parts with their clock crossings.
module nd_link_layer #(
  parameter int REQUEST_CREDITS    = 0,     // credits granted at a link layer reset; the core grants the rest
  parameter int DEREF_CREDITS      = 0,
  parameter int COMPLETION_CREDITS = 64,
  parameter int CYCLES_PER_US      = 94
) (
  // gearbox side
  input  logic        rx_clk,
  input  logic [15:0] rx_word,
  output logic [3:0]  rx_slip,
  output logic        rx_stop,
  output logic        rx_gearbox_reset,
  input  logic        tx_clk,
  output logic [15:0] tx_word,
  output logic        tx_stop,
  output logic        tx_gearbox_reset,

  input  logic        rst_rx,
  input  logic        rst_tx,
  input  logic        tx_pll_lock,
  input  logic        clk_core,
  input  logic        rst_core,

  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [7:0]  rx_type,
  output logic [1:0]  rx_sub,
  output logic [15:0] rx_tag,
  output logic [5:0]  rx_len,
  output logic [31:0] rx_data,
  output logic        rx_last,
  input  logic [2:0]  rx_credit_return,

  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [7:0]  rsp_type,
  input  logic [1:0]  rsp_sub,
  input  logic [15:0] rsp_tag,
  input  logic [5:0]  rsp_len,
  input  logic [31:0] rsp_data,
  input  logic        rsp_last,

  input  logic        blk_valid,
  output logic        blk_ready,
  input  logic [7:0]  blk_type,
  input  logic [1:0]  blk_sub,
  input  logic [15:0] blk_tag,
  input  logic [5:0]  blk_len,
  input  logic [31:0] blk_data,
  input  logic        blk_last,

  output logic        link_up,
  output logic        peer_reset,
  output logic [7:0]  event_pulse,
  input  logic        force_retrain
);

  // GEARBOX START-UP
  // Each direction stops its edge clock, resets the divider and the DDR elements, releases them while the
  // clock is stopped and restarts it before its domain leaves reset. Both directions start again at every
  // retrain, and the receive side also when its divided clock falls silent.
  logic rx_start_rst, tx_start_rst;
  logic rx_domain_reset, tx_domain_reset;
  logic train_request, train_before, restart;
  logic rx_beat, core_rx_beat;

  nd_reset_sync rx_start_reset (.clk(clk_core), .rst_in(rst_rx | rst_core), .rst_out(rx_start_rst));
  nd_reset_sync tx_start_reset (.clk(clk_core), .rst_in(rst_tx | rst_core | !tx_pll_lock), .rst_out(tx_start_rst));

  always_ff @(posedge clk_core) begin
    if (rst_core) train_before <= 1'b1;
    else          train_before <= train_request;
  end

  assign restart = train_request && !train_before;

  nd_link_start #(.PROBE(1'b1), .LOSS_CYCLES(CYCLES_PER_US)) rx_start (
    .clk(clk_core), .rst(rx_start_rst), .restart(restart), .heartbeat(core_rx_beat),
    // verilator lint_off PINCONNECTEMPTY
    .stop(rx_stop), .stop_hold(), .gearbox_reset(rx_gearbox_reset), .domain_reset(rx_domain_reset));
    // verilator lint_on PINCONNECTEMPTY

  logic tx_stop_request, tx_stop_hold;

  nd_link_start #(.PROBE(1'b0), .STOP_DELAY(16), .RESET_DELAY(24), .LOSS_CYCLES(CYCLES_PER_US)) tx_start (
    .clk(clk_core), .rst(tx_start_rst), .restart(restart), .heartbeat(1'b0),
    .stop(tx_stop_request), .stop_hold(tx_stop_hold), .gearbox_reset(tx_gearbox_reset),
    .domain_reset(tx_domain_reset));

  // RECEIVED CLOCK HEARTBEAT
  // The counter has no reset and runs whenever the divided clock does, so the core sees a lost forwarded
  // clock and never a reset. A reset could also make a false heartbeat edge while the clock is gone.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] rx_beat_count = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rx_clk) rx_beat_count <= rx_beat_count + 1'b1;

  assign rx_beat = rx_beat_count[3];

  nd_sync sync_rx_beat (.clk(clk_core), .rst(rx_start_rst), .d(rx_beat), .q(core_rx_beat));

  // RESETS
  // The released resets feed both the asynchronous clears of the crossing cells and the
  // synchronous resets of the line logic.
  // verilator lint_off SYNCASYNCNET
  // The frame FIFO ends in the line clocks follow the core reset only, so a reset of one
  // line clock alone keeps both FIFOs consistent with the core side.
  logic rx_rst, tx_rst, rx_fifo_rst, tx_fifo_rst;

  nd_reset_sync rx_reset       (.clk(rx_clk), .rst_in(rx_domain_reset), .rst_out(rx_rst));
  nd_reset_sync rx_fifo_reset  (.clk(rx_clk), .rst_in(rst_core), .rst_out(rx_fifo_rst));
  nd_reset_sync tx_reset       (.clk(tx_clk), .rst_in(tx_domain_reset), .rst_out(tx_rst));
  nd_reset_sync tx_fifo_reset  (.clk(tx_clk), .rst_in(rst_core), .rst_out(tx_fifo_rst));
  // verilator lint_on SYNCASYNCNET

  // TRANSMIT STOP ON A WORD BOUNDARY
  // The edge clock stops after the falling edge that sends the third bit of a word, so the gearboxes send the
  // fourth after the restart and the peer assembles every word whole. A stop at any other edge would join part
  // of one word to the next, and the first half of TRAIN2 with the first half of TRAIN1 reads as TRAIN2R. The
  // request is taken into tx_clk and raises STOP at a falling edge of tx_clk, within the last bit pair of the
  // word. stop_hold keeps STOP high while the gearboxes are reset and released, also when tx_clk does not run.
  logic tx_stop_synced, tx_stop_word, tx_stop_clear;

  assign tx_stop_clear = !tx_stop_request;

  nd_sync sync_tx_stop (.clk(tx_clk), .rst(tx_stop_clear), .d(tx_stop_request), .q(tx_stop_synced));

  always_ff @(negedge tx_clk or posedge tx_stop_clear) begin
    if (tx_stop_clear) tx_stop_word <= 1'b0;
    else               tx_stop_word <= tx_stop_synced;
  end

  assign tx_stop = tx_stop_word || tx_stop_hold;

  // CORE TO LINE CONTROL
  logic       reset_flag;
  logic [1:0] train_epoch;
  logic       rx_train_request, tx_train_request, tx_reset_flag;
  logic [1:0] rx_train_epoch;

  nd_sync #(.WIDTH(3), .RESET_VALUE(3'b100)) sync_train_rx (
    .clk(rx_clk), .rst(rx_rst), .d({train_request, train_epoch}),
    .q({rx_train_request, rx_train_epoch}));

  nd_sync #(.WIDTH(2), .RESET_VALUE(2'b11)) sync_train_tx (
    .clk(tx_clk), .rst(tx_rst), .d({train_request, reset_flag}),
    .q({tx_train_request, tx_reset_flag}));

  // RECEIVE SIDE
  logic        rf_write, rf_commit, rf_rewind;
  logic [35:0] rf_write_data;
  logic [9:0]  rf_free;
  logic        rx_aligned, rx_up, rx_fault;
  logic        rx_crc_error, rx_header_error, rx_overflow;

  nd_link_rx receiver (
    .clk(rx_clk), .rst(rx_rst), .line_word(rx_word), .align_slip(rx_slip),
    .train_request(rx_train_request), .train_epoch(rx_train_epoch),
    .fifo_write(rf_write), .fifo_data(rf_write_data), .fifo_commit(rf_commit),
    .fifo_rewind(rf_rewind), .fifo_free(rf_free),
    .aligned(rx_aligned), .up(rx_up), .fault(rx_fault),
    .crc_error(rx_crc_error), .header_error(rx_header_error), .overflow(rx_overflow));

  logic        rf_valid, rf_ready;
  logic [35:0] rf_data;

  nd_link_frame_fifo #(.WIDTH(36), .ADDR_BITS(9)) receive_fifo (
    .wr_clk(rx_clk), .wr_rst(rx_fifo_rst), .wr_en(rf_write), .wr_data(rf_write_data),
    .wr_commit(rf_commit), .wr_rewind(rf_rewind), .wr_free(rf_free),
    .rd_clk(clk_core), .rd_rst(rst_core), .rd_valid(rf_valid), .rd_ready(rf_ready),
    // verilator lint_off PINCONNECTEMPTY
    .rd_data(rf_data), .rd_count());
    // verilator lint_on PINCONNECTEMPTY

  // TRANSMIT SIDE
  // The transmit FIFO holds one frame and the tail of another, so it fits in LUT RAM and
  // keeps the slow block RAM output out of the 150 MHz domain.
  logic        tf_write;
  logic [35:0] tf_data;
  logic [6:0]  tf_free;
  logic        tf_valid, tf_ready;
  logic [35:0] tf_read_data;
  logic [6:0]  tf_count;
  logic        tx_rx_aligned, tx_rx_up, tx_up;

  nd_link_frame_fifo #(.WIDTH(36), .ADDR_BITS(6), .LUT_RAM(1)) transmit_fifo (
    .wr_clk(clk_core), .wr_rst(rst_core), .wr_en(tf_write), .wr_data(tf_data),
    .wr_commit(tf_write), .wr_rewind(1'b0), .wr_free(tf_free),
    .rd_clk(tx_clk), .rd_rst(tx_fifo_rst), .rd_valid(tf_valid), .rd_ready(tf_ready),
    .rd_data(tf_read_data), .rd_count(tf_count));

  nd_sync #(.WIDTH(2)) sync_rx_to_tx (
    .clk(tx_clk), .rst(tx_rst), .d({rx_aligned, rx_up}), .q({tx_rx_aligned, tx_rx_up}));

  // TRANSMIT DRAIN
  // From the start of a transmit restart or reset until the gearboxes are reset, the lanes carry IDLE. A stop that
  // misses the word boundary at the pins then joins two IDLE words, and a peer that retrains cannot align on them,
  // so it aligns on the TRAIN1 after the restart. The flag is set by the gearbox reset, which is released while
  // the edge clock is stopped.
  logic tx_restarted, tx_quiet;

  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge tx_clk or posedge tx_gearbox_reset) begin
    if (tx_gearbox_reset) tx_restarted <= 1'b1;
    else if (!tx_rst)     tx_restarted <= 1'b0;
  end
  // verilator lint_on SYNCASYNCNET

  assign tx_quiet = tx_rst && !tx_restarted;

  nd_link_tx transmitter (
    .clk(tx_clk), .rst(tx_rst), .train_request(tx_train_request), .reset_flag(tx_reset_flag),
    .rx_aligned(tx_rx_aligned), .rx_up(tx_rx_up), .quiet(tx_quiet),
    .fifo_valid(tf_valid), .fifo_data(tf_read_data), .fifo_count(tf_count), .fifo_ready(tf_ready),
    .line_word(tx_word), .up(tx_up));

  // LINE TO CORE STATUS
  logic core_rx_up, core_rx_fault, core_tx_up;
  logic core_crc_error, core_header_error, core_overflow;

  nd_sync #(.WIDTH(3)) sync_status (
    .clk(clk_core), .rst(rst_core), .d({rx_up, rx_fault, tx_up}),
    .q({core_rx_up, core_rx_fault, core_tx_up}));

  nd_pulse_sync sync_crc_error (
    .src_clk(rx_clk), .src_rst(rx_fifo_rst), .src_pulse(rx_crc_error),
    .dst_clk(clk_core), .dst_rst(rst_core), .dst_pulse(core_crc_error));

  nd_pulse_sync sync_header_error (
    .src_clk(rx_clk), .src_rst(rx_fifo_rst), .src_pulse(rx_header_error),
    .dst_clk(clk_core), .dst_rst(rst_core), .dst_pulse(core_header_error));

  nd_pulse_sync sync_overflow (
    .src_clk(rx_clk), .src_rst(rx_fifo_rst), .src_pulse(rx_overflow),
    .dst_clk(clk_core), .dst_rst(rst_core), .dst_pulse(core_overflow));

`ifndef SYNTHESIS
  // LINE ASSERTIONS
  // The receiver and the transmitter take their reset through a register and register their outputs, so a
  // frame may still reach the receive buffer or the line up to the third clock edge of rx_rst or tx_rst, and
  // none after. The transmitter does drain its FIFO in reset, because the replay buffer keeps every
  // unacknowledged frame.
  logic [2:0] rx_reset_age;
  logic [3:0] tx_reset_age;

  always @(posedge rx_clk) begin
    rx_reset_age <= {rx_reset_age[1:0], rx_rst === 1'b1};
    if (rx_reset_age == 3'b111 && rx_rst === 1'b1 && (rf_write || rf_commit) === 1'b1)
      $fatal(1, "%m: received frame written while the receive domain is in reset");
  end

  always @(posedge tx_clk) begin
    tx_reset_age <= {tx_reset_age[2:0], tx_rst === 1'b1};
    if (tx_reset_age == 4'b1111 && tx_rst === 1'b1 && tx_word === nd_link_pkg::WORD_SOF)
      $fatal(1, "%m: frame sent while the transmit domain is in reset");
  end
`endif

  // CORE SIDE
  nd_link_ctrl #(
    .REQUEST_CREDITS(REQUEST_CREDITS), .DEREF_CREDITS(DEREF_CREDITS),
    .COMPLETION_CREDITS(COMPLETION_CREDITS), .CYCLES_PER_US(CYCLES_PER_US)
  ) control (
    .clk(clk_core), .rst(rst_core),
    .rf_valid(rf_valid), .rf_data(rf_data), .rf_ready(rf_ready),
    .tf_write(tf_write), .tf_data(tf_data), .tf_free(tf_free),
    .rx_up(core_rx_up), .rx_fault(core_rx_fault), .tx_up(core_tx_up),
    .rx_heartbeat(core_rx_beat), .rx_crc_error(core_crc_error),
    .rx_header_error(core_header_error), .rx_overflow(core_overflow),
    .train_request(train_request), .train_epoch(train_epoch), .reset_flag(reset_flag),
    .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_type(rx_type), .rx_sub(rx_sub), .rx_tag(rx_tag),
    .rx_len(rx_len), .rx_data(rx_data), .rx_last(rx_last), .rx_credit_return(rx_credit_return),
    .rsp_valid(rsp_valid), .rsp_ready(rsp_ready), .rsp_type(rsp_type), .rsp_sub(rsp_sub),
    .rsp_tag(rsp_tag), .rsp_len(rsp_len), .rsp_data(rsp_data), .rsp_last(rsp_last),
    .blk_valid(blk_valid), .blk_ready(blk_ready), .blk_type(blk_type), .blk_sub(blk_sub),
    .blk_tag(blk_tag), .blk_len(blk_len), .blk_data(blk_data), .blk_last(blk_last),
    .link_up(link_up), .peer_reset(peer_reset), .event_pulse(event_pulse),
    .force_retrain(force_retrain));

endmodule
