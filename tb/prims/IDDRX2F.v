`timescale 1ns / 1ps
// Simulation model of the ECP5 IDDRX2F input gearbox.
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input      D,
  input      SCLK,
  input      ECLK,
  input      RST,
  input      ALIGNWD,
  output reg Q3,
  output reg Q2,
  output reg Q1,
  output reg Q0
);

  // D is sampled on both edges of ECLK. Every fourth sample closes a word, and Q0 carries the
  // first bit in time. An ALIGNWD high at a SCLK edge holds the word boundary back by one bit.
  reg [3:0] history = 4'd0;      // newest sample in bit 0
  reg [3:0] word    = 4'd0;
  reg [1:0] count   = 2'd0;
  reg       slip    = 1'b0;

  initial {Q0, Q1, Q2, Q3} = 4'd0;

  always @(posedge ECLK or negedge ECLK) begin
    if (RST) begin
      count = 2'd0;
    end else begin
      history = {history[2:0], D};
      if (slip) begin
        slip = 1'b0;
      end else begin
        count = count + 2'd1;
        if (count == 2'd0) word = history;
      end
    end
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      {Q0, Q1, Q2, Q3} <= 4'd0;
      slip = 1'b0;
    end else begin
      {Q0, Q1, Q2, Q3} <= word;
      if (ALIGNWD) slip = 1'b1;
    end
  end

endmodule
