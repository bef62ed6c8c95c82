`timescale 1ns / 1ps
// Simulation model of the ECP5 ECLKSYNCB edge clock gate.
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  // STOP is taken while the clock is low, so the output never shows a short pulse.
  reg stopped = 1'b0;

  // STOP ROUTE DELAY
  // A route to STOP that the placer does not time can land the stop late. Plusarg ECLKSYNCB_STOP_DELAY_PS, or a
  // testbench writing stop_delay_ps, gives STOP a transport delay. At 0 STOP is taken as it comes.
  integer stop_delay_ps = 0;
  reg     stop_late = 1'b0;

  initial begin
    if ($value$plusargs("ECLKSYNCB_STOP_DELAY_PS=%d", stop_delay_ps) && stop_delay_ps < 0) begin
      $display("ECLKSYNCB model: negative STOP delay %0d ps", stop_delay_ps);
      $finish;
    end

    // STOP can hold its configuration value from time 0 without an event
    #0.001 stop_late = STOP;
  end

  always @(STOP) stop_late <= #(stop_delay_ps / 1000.0) STOP;

  always @(ECLKI or STOP or stop_late) begin
    if (!ECLKI) stopped <= (stop_delay_ps == 0) ? STOP : stop_late;
  end

  assign ECLKO = ECLKI & !stopped;

endmodule
