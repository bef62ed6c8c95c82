// Host link port: line interface and link layer of one SoC connection.
module nd_link_port #(
  // verilator lint_off UNUSEDPARAM
  parameter int PORT               = 0,   // 0 on the left side, 1 on the right
  // verilator lint_on UNUSEDPARAM
  parameter int REQUEST_CREDITS    = 0,     // credits granted at a link layer reset; the core grants the rest
  parameter int DEREF_CREDITS      = 0,
  parameter int COMPLETION_CREDITS = 64,
  parameter int CYCLES_PER_US      = 94,
  parameter int RX_DATA_DELAY      = 11,
  parameter int TX_CLOCK_DELAY     = 33
) (
  input  logic [3:0]  rx_data_pin,
  input  logic        rx_clk_pin,
  output logic [3:0]  tx_data_pin,
  output logic        tx_clk_pin,
  input  logic        clk_tx_edge,
  input  logic        tx_pll_lock,
  input  logic        rst_rx,
  input  logic        rst_tx,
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

  logic        rx_clk, tx_clk, rx_stop, tx_stop, rx_gearbox_reset, tx_gearbox_reset;
  logic [15:0] rx_word, tx_word;
  logic [3:0]  rx_slip;

  nd_link_phy #(.RX_DATA_DELAY(RX_DATA_DELAY), .TX_CLOCK_DELAY(TX_CLOCK_DELAY)) phy (
    .rx_data_pin(rx_data_pin), .rx_clk_pin(rx_clk_pin), .tx_data_pin(tx_data_pin), .tx_clk_pin(tx_clk_pin),
    .clk_tx_edge(clk_tx_edge),
    .rx_stop(rx_stop), .rx_gearbox_reset(rx_gearbox_reset), .rx_clk(rx_clk), .rx_word(rx_word),
    .rx_slip(rx_slip),
    .tx_stop(tx_stop), .tx_gearbox_reset(tx_gearbox_reset), .tx_clk(tx_clk), .tx_word(tx_word));

  nd_link_layer #(
    .REQUEST_CREDITS(REQUEST_CREDITS), .DEREF_CREDITS(DEREF_CREDITS),
    .COMPLETION_CREDITS(COMPLETION_CREDITS), .CYCLES_PER_US(CYCLES_PER_US)
  ) layer (
    .rx_clk(rx_clk), .rx_word(rx_word), .rx_slip(rx_slip), .rx_stop(rx_stop),
    .rx_gearbox_reset(rx_gearbox_reset),
    .tx_clk(tx_clk), .tx_word(tx_word), .tx_stop(tx_stop), .tx_gearbox_reset(tx_gearbox_reset),
    .rst_rx(rst_rx), .rst_tx(rst_tx), .tx_pll_lock(tx_pll_lock), .clk_core(clk_core), .rst_core(rst_core),
    .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_type(rx_type), .rx_sub(rx_sub), .rx_tag(rx_tag),
    .rx_len(rx_len), .rx_data(rx_data), .rx_last(rx_last), .rx_credit_return(rx_credit_return),
    .rsp_valid(rsp_valid), .rsp_ready(rsp_ready), .rsp_type(rsp_type), .rsp_sub(rsp_sub),
    .rsp_tag(rsp_tag), .rsp_len(rsp_len), .rsp_data(rsp_data), .rsp_last(rsp_last),
    .blk_valid(blk_valid), .blk_ready(blk_ready), .blk_type(blk_type), .blk_sub(blk_sub),
    .blk_tag(blk_tag), .blk_len(blk_len), .blk_data(blk_data), .blk_last(blk_last),
    .link_up(link_up), .peer_reset(peer_reset), .event_pulse(event_pulse), .force_retrain(force_retrain));

endmodule
