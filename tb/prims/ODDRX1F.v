`timescale 1ns / 1ps
// Simulation model of the ECP5 ODDRX1F output register.
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input      SCLK,
  input      RST,
  input      D0,
  input      D1,
  output reg Q
);

  // D0 leaves during the high half of SCLK and D1 during the low half.
  reg second = 1'b0;

  initial Q = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      Q      <= 1'b0;
      second <= 1'b0;
    end else begin
      Q      <= D0;
      second <= D1;
    end
  end

  always @(negedge SCLK) begin
    if (!RST) Q <= second;
  end

endmodule
