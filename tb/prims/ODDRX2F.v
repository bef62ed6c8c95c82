`timescale 1ns / 1ps
// Simulation model of the ECP5 ODDRX2F output gearbox.
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input      SCLK,
  input      ECLK,
  input      RST,
  input      D3,
  input      D2,
  input      D1,
  input      D0,
  output reg Q
);

  // The word taken at a SCLK rising edge leaves D0 first, starting at the next ECLK falling
  // edge, one bit per ECLK edge.
  reg [3:0] hold  = 4'd0;
  reg [3:0] shift = 4'd0;

  initial Q = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) hold <= 4'd0;
    else     hold <= {D3, D2, D1, D0};
  end

  always @(posedge ECLK or negedge ECLK) begin
    if (RST) begin
      Q     <= 1'b0;
      shift <= 4'd0;
    end else if (!ECLK && SCLK) begin
      Q     <= hold[0];
      shift <= {1'b0, hold[3:1]};
    end else begin
      Q     <= shift[0];
      shift <= {1'b0, shift[3:1]};
    end
  end

endmodule
