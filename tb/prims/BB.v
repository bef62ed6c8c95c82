`timescale 1ns / 1ps
// Behavioural model of the ECP5 bidirectional buffer, for simulation only.
module BB (
  input  wire I,
  input  wire T,
  output wire O,
  inout  wire B
);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule
