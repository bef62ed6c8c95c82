// Line interface of a host link: DDR gearboxes and edge clocks for four lanes each way.
module nd_link_phy #(
  parameter int RX_DATA_DELAY  = 11,    // DELAYF taps on every received data lane, the centred setting
  parameter int TX_CLOCK_DELAY = 33     // DELAYF taps on the forwarded clock, half a bit at 25 ps a tap
) (
  input  logic [3:0]  rx_data_pin,
  input  logic        rx_clk_pin,
  output logic [3:0]  tx_data_pin,
  output logic        tx_clk_pin,
  input  logic        clk_tx_edge,

  input  logic        rx_stop,          // asynchronous, from the start-up sequence
  input  logic        rx_gearbox_reset, // asynchronous, from the start-up sequence
  output logic        rx_clk,
  output logic [15:0] rx_word,
  input  logic [3:0]  rx_slip,

  input  logic        tx_stop,          // asynchronous, from the start-up sequence
  input  logic        tx_gearbox_reset, // asynchronous, from the start-up sequence
  output logic        tx_clk,
  input  logic [15:0] tx_word
);

  // RECEIVE CLOCKS
  logic rx_edge;

  ECLKSYNCB rx_edge_sync (.ECLKI(rx_clk_pin), .STOP(rx_stop), .ECLKO(rx_edge));
  CLKDIVF #(.DIV("2.0")) rx_divider (.CLKI(rx_edge), .RST(rx_gearbox_reset), .ALIGNWD(1'b0), .CDIVX(rx_clk));

  // RECEIVE LANES
  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_lane
    logic delayed;

    // verilator lint_off PINCONNECTEMPTY
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DATA_DELAY)) delay (
      .A(rx_data_pin[lane]), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z(delayed), .CFLAG());
    // verilator lint_on PINCONNECTEMPTY

    // Q0 is the first bit in time and goes to the top of the lane nibble.
    IDDRX2F gearbox (
      .D(delayed), .SCLK(rx_clk), .ECLK(rx_edge), .RST(rx_gearbox_reset), .ALIGNWD(rx_slip[lane]),
      .Q0(rx_word[4*lane+3]), .Q1(rx_word[4*lane+2]), .Q2(rx_word[4*lane+1]), .Q3(rx_word[4*lane]));
  end

  // TRANSMIT CLOCKS
  logic tx_edge;

  ECLKSYNCB tx_edge_sync (.ECLKI(clk_tx_edge), .STOP(tx_stop), .ECLKO(tx_edge));
  CLKDIVF #(.DIV("2.0")) tx_divider (.CLKI(tx_edge), .RST(tx_gearbox_reset), .ALIGNWD(1'b0), .CDIVX(tx_clk));

  // TRANSMIT LANES
  for (genvar lane = 0; lane < 4; lane++) begin : g_tx_lane
    ODDRX2F gearbox (
      .SCLK(tx_clk), .ECLK(tx_edge), .RST(tx_gearbox_reset),
      .D0(tx_word[4*lane+3]), .D1(tx_word[4*lane+2]), .D2(tx_word[4*lane+1]), .D3(tx_word[4*lane]),
      .Q(tx_data_pin[lane]));
  end

  // FORWARDED CLOCK
  logic tx_clock_undelayed;

  ODDRX2F clock_gearbox (
    .SCLK(tx_clk), .ECLK(tx_edge), .RST(tx_gearbox_reset),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(tx_clock_undelayed));

  // verilator lint_off PINCONNECTEMPTY
  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(TX_CLOCK_DELAY)) clock_delay (
    .A(tx_clock_undelayed), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z(tx_clk_pin), .CFLAG());
  // verilator lint_on PINCONNECTEMPTY

endmodule
