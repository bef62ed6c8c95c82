`timescale 1ns / 1ps
// Simulation model of the ECP5 ECLKSYNCB edge clock gate.
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  // STOP is taken while the clock is low, so the output never shows a short pulse.
  reg stopped = 1'b0;

  always @(ECLKI or STOP) begin
    if (!ECLKI) stopped <= STOP;
  end

  assign ECLKO = ECLKI & !stopped;

endmodule
