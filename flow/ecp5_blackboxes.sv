// ECP5 primitives the RTL instantiates, declared as black boxes for the synthesis front end and the linters.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNDRIVEN */

(* blackbox *)
module EHXPLLL #(
  parameter int    CLKI_DIV = 1,
  parameter int    CLKFB_DIV = 1,
  parameter string FEEDBK_PATH = "CLKOP",
  parameter string CLKOP_ENABLE = "ENABLED",
  parameter int    CLKOP_DIV = 8,
  parameter int    CLKOP_CPHASE = 0,
  parameter int    CLKOP_FPHASE = 0,
  parameter string CLKOS_ENABLE = "DISABLED",
  parameter int    CLKOS_DIV = 8,
  parameter int    CLKOS_CPHASE = 0,
  parameter int    CLKOS_FPHASE = 0,
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter int    CLKOS2_DIV = 8,
  parameter int    CLKOS2_CPHASE = 0,
  parameter int    CLKOS2_FPHASE = 0,
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter int    CLKOS3_DIV = 8,
  parameter int    CLKOS3_CPHASE = 0,
  parameter int    CLKOS3_FPHASE = 0,
  parameter string PLLRST_ENA = "DISABLED",
  parameter string INTFB_WAKE = "DISABLED",
  parameter string STDBY_ENABLE = "DISABLED",
  parameter string DPHASE_SOURCE = "DISABLED",
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD"
) (
  input  logic CLKI, CLKFB, RST, STDBY, PHASESEL0, PHASESEL1, PHASEDIR, PHASESTEP, PHASELOADREG, PLLWAKESYNC,
  input  logic ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);
endmodule

(* blackbox *)
module ECLKSYNCB (
  input  logic ECLKI, STOP,
  output logic ECLKO
);
endmodule

(* blackbox *)
module CLKDIVF #(
  parameter string GSR = "DISABLED",
  parameter string DIV = "2.0"
) (
  input  logic CLKI, RST, ALIGNWD,
  output logic CDIVX
);
endmodule

(* blackbox *)
module DELAYF #(
  parameter string DEL_MODE = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A, LOADN, MOVE, DIRECTION,
  output logic Z, CFLAG
);
endmodule

(* blackbox *)
module IDDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D, SCLK, ECLK, RST, ALIGNWD,
  output logic Q0, Q1, Q2, Q3
);
endmodule

(* blackbox *)
module ODDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D0, D1, D2, D3, SCLK, ECLK, RST,
  output logic Q
);
endmodule

(* blackbox *)
module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D0, D1, SCLK, RST,
  output logic Q
);
endmodule

(* blackbox *)
module BB (
  input  logic I, T,
  output logic O,
  inout  wire  B
);
endmodule
