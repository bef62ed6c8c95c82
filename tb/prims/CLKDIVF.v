`timescale 1ns / 1ps
// Simulation model of the ECP5 CLKDIVF edge clock divider, divide by two.
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input      CLKI,
  input      RST,
  input      ALIGNWD,
  output reg CDIVX
);

  // CDIVX toggles on every CLKI rising edge. A rising edge of ALIGNWD swallows one CLKI cycle,
  // which moves the divided clock by one edge clock period. Only DIV "2.0" is modelled.
  reg align_seen = 1'b0;

  initial begin
    CDIVX = 1'b0;
    if (DIV != "2.0") begin
      $display("CLKDIVF model: DIV %s is not modelled", DIV);
      $finish;
    end
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      CDIVX      <= 1'b0;
      align_seen <= 1'b0;
    end else begin
      align_seen <= ALIGNWD;
      if (!(ALIGNWD && !align_seen)) CDIVX <= ~CDIVX;
    end
  end

endmodule
