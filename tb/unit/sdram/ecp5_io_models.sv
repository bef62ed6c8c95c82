// Behavioural models of the two ECP5 I/O primitives the SDRAM channel instantiates.
module BB (
  input  wire I,
  input  wire T,
  output wire O,
  inout  wire B
);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule

module ODDRX1F (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output wire Q
);
  reg first, second;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end
  end

  assign Q = SCLK ? first : second;
endmodule
