`timescale 1ns / 1ps
// Simulation model of the ECP5 DELAYF input or output delay line.
module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input      A,
  input      LOADN,
  input      MOVE,
  input      DIRECTION,
  output reg Z,
  output     CFLAG
);

  // The model assumes 25 ps a tap and 128 taps. LOADN low reloads DEL_VALUE, a MOVE rising edge
  // steps one tap (DIRECTION 0 adds delay, 1 removes it) and CFLAG marks either end. Modes other
  // than USER_DEFINED start from zero taps.
  localparam real TAP_NS = 0.025;

  integer taps;

  initial begin
    Z    = 1'b0;
    taps = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;
  end

  always @(negedge LOADN) taps = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;

  always @(posedge MOVE) begin
    if (LOADN === 1'b1) begin
      if (DIRECTION === 1'b0 && taps < 127) taps = taps + 1;
      if (DIRECTION === 1'b1 && taps > 0)   taps = taps - 1;
    end
  end

  assign CFLAG = (DIRECTION === 1'b0) ? (taps == 127) : (taps == 0);

  always @(A) Z <= #(taps * TAP_NS) A;

endmodule
