`timescale 1ns / 1ps
// Behavioural model of the ECP5 DP16KD block RAM in the modes Yosys maps memories to, for netlist simulation.
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2,
  input  DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2,
  output DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2,
  input  DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2,
  output DOB1, DOB0
);
  parameter integer DATA_WIDTH_A = 18;
  parameter integer DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  parameter integer WID = 0;
  parameter [319:0] INITVAL_00 = 320'd0;
  parameter [319:0] INITVAL_01 = 320'd0;
  parameter [319:0] INITVAL_02 = 320'd0;
  parameter [319:0] INITVAL_03 = 320'd0;
  parameter [319:0] INITVAL_04 = 320'd0;
  parameter [319:0] INITVAL_05 = 320'd0;
  parameter [319:0] INITVAL_06 = 320'd0;
  parameter [319:0] INITVAL_07 = 320'd0;
  parameter [319:0] INITVAL_08 = 320'd0;
  parameter [319:0] INITVAL_09 = 320'd0;
  parameter [319:0] INITVAL_0A = 320'd0;
  parameter [319:0] INITVAL_0B = 320'd0;
  parameter [319:0] INITVAL_0C = 320'd0;
  parameter [319:0] INITVAL_0D = 320'd0;
  parameter [319:0] INITVAL_0E = 320'd0;
  parameter [319:0] INITVAL_0F = 320'd0;
  parameter [319:0] INITVAL_10 = 320'd0;
  parameter [319:0] INITVAL_11 = 320'd0;
  parameter [319:0] INITVAL_12 = 320'd0;
  parameter [319:0] INITVAL_13 = 320'd0;
  parameter [319:0] INITVAL_14 = 320'd0;
  parameter [319:0] INITVAL_15 = 320'd0;
  parameter [319:0] INITVAL_16 = 320'd0;
  parameter [319:0] INITVAL_17 = 320'd0;
  parameter [319:0] INITVAL_18 = 320'd0;
  parameter [319:0] INITVAL_19 = 320'd0;
  parameter [319:0] INITVAL_1A = 320'd0;
  parameter [319:0] INITVAL_1B = 320'd0;
  parameter [319:0] INITVAL_1C = 320'd0;
  parameter [319:0] INITVAL_1D = 320'd0;
  parameter [319:0] INITVAL_1E = 320'd0;
  parameter [319:0] INITVAL_1F = 320'd0;
  parameter [319:0] INITVAL_20 = 320'd0;
  parameter [319:0] INITVAL_21 = 320'd0;
  parameter [319:0] INITVAL_22 = 320'd0;
  parameter [319:0] INITVAL_23 = 320'd0;
  parameter [319:0] INITVAL_24 = 320'd0;
  parameter [319:0] INITVAL_25 = 320'd0;
  parameter [319:0] INITVAL_26 = 320'd0;
  parameter [319:0] INITVAL_27 = 320'd0;
  parameter [319:0] INITVAL_28 = 320'd0;
  parameter [319:0] INITVAL_29 = 320'd0;
  parameter [319:0] INITVAL_2A = 320'd0;
  parameter [319:0] INITVAL_2B = 320'd0;
  parameter [319:0] INITVAL_2C = 320'd0;
  parameter [319:0] INITVAL_2D = 320'd0;
  parameter [319:0] INITVAL_2E = 320'd0;
  parameter [319:0] INITVAL_2F = 320'd0;
  parameter [319:0] INITVAL_30 = 320'd0;
  parameter [319:0] INITVAL_31 = 320'd0;
  parameter [319:0] INITVAL_32 = 320'd0;
  parameter [319:0] INITVAL_33 = 320'd0;
  parameter [319:0] INITVAL_34 = 320'd0;
  parameter [319:0] INITVAL_35 = 320'd0;
  parameter [319:0] INITVAL_36 = 320'd0;
  parameter [319:0] INITVAL_37 = 320'd0;
  parameter [319:0] INITVAL_38 = 320'd0;
  parameter [319:0] INITVAL_39 = 320'd0;
  parameter [319:0] INITVAL_3A = 320'd0;
  parameter [319:0] INITVAL_3B = 320'd0;
  parameter [319:0] INITVAL_3C = 320'd0;
  parameter [319:0] INITVAL_3D = 320'd0;
  parameter [319:0] INITVAL_3E = 320'd0;
  parameter [319:0] INITVAL_3F = 320'd0;

  // STORAGE
  // 1,024 words of 18 bits. A port of 9 bits or less picks its part of word ad[13:4] with ad[3:0]. Ports of 4 bits
  // or less skip bits 8 and 17, as the device does, and a 36-bit port spans words 2a and 2a+1.
  reg [17:0] memory [0:1023];

  localparam [20479:0] INITVALS = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  integer word;
  initial begin
    for (word = 0; word < 1024; word = word + 1) memory[word] = INITVALS[20 * word +: 18];
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG") $fatal(1, "DP16KD model: only REGMODE NOREG is modelled");
    if (DATA_WIDTH_B == 36 && DATA_WIDTH_A != 36) $fatal(1, "DP16KD model: a 36-bit read needs a 36-bit write port");
  end

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3,
                     DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3,
                     DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  // Chip selects: the port is enabled when CS matches the last three characters of CSDECODE.
  wire select_a = {CSA2, CSA1, CSA0} == {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
  wire select_b = {CSB2, CSB1, CSB0} == {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};

  wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;

  // ACCESS BY WIDTH
  function integer data_bit(input integer index);   // bit of a narrow element within its word
    data_bit = index < 8 ? index : index + 1;
  endfunction

  function [35:0] read_port(input integer width, input [13:0] address);
    reg [17:0] low, high;
    integer    i;
    begin
      low  = memory[address[13:4]];
      high = memory[{address[13:5], 1'b1}];
      read_port = 36'd0;
      case (width)
        36: read_port = {high, memory[{address[13:5], 1'b0}]};
        18: read_port[17:0] = low;
        9:  read_port[8:0] = address[3] ? low[17:9] : low[8:0];
        4:  for (i = 0; i < 4; i = i + 1) read_port[i] = low[data_bit(4 * address[3:2] + i)];
        2:  for (i = 0; i < 2; i = i + 1) read_port[i] = low[data_bit(2 * address[3:1] + i)];
        default: read_port[0] = low[data_bit(address[3:0])];
      endcase
    end
  endfunction

  // The word after a write of data (36 bits for the wide port, with dib above dia) at address.
  function [35:0] written(input integer width, input [13:0] address, input [35:0] data);
    reg [17:0] low, high;
    integer    i;
    begin
      low  = memory[width == 36 ? {address[13:5], 1'b0} : address[13:4]];
      high = memory[{address[13:5], 1'b1}];
      case (width)
        36: begin
          if (address[0]) low[8:0]   = data[8:0];
          if (address[1]) low[17:9]  = data[17:9];
          if (address[2]) high[8:0]  = data[26:18];
          if (address[3]) high[17:9] = data[35:27];
        end
        18: begin
          if (address[0]) low[8:0]  = data[8:0];
          if (address[1]) low[17:9] = data[17:9];
        end
        9: if (address[3]) low[17:9] = data[8:0]; else low[8:0] = data[8:0];
        4: for (i = 0; i < 4; i = i + 1) low[data_bit(4 * address[3:2] + i)] = data[i];
        2: for (i = 0; i < 2; i = i + 1) low[data_bit(2 * address[3:1] + i)] = data[i];
        default: low[data_bit(address[3:0])] = data[0];
      endcase
      written = {high, low};
    end
  endfunction

  // PORT A
  reg  [35:0] out_a, out_b;
  reg  [35:0] word_a, word_b;
  wire        reset_a = RESETMODE == "ASYNC" ? RSTA : 1'b0;
  wire        reset_b = RESETMODE == "ASYNC" ? RSTB : 1'b0;

  always @(posedge clock_a or posedge reset_a) begin
    if (reset_a || (RESETMODE != "ASYNC" && RSTA)) out_a <= 36'd0;
    else if (CEA && select_a) begin
      if (WEA) begin
        word_a = written(DATA_WIDTH_A, ada, {dib, dia});
        if (DATA_WIDTH_A == 36) begin
          memory[{ada[13:5], 1'b0}] <= word_a[17:0];
          memory[{ada[13:5], 1'b1}] <= word_a[35:18];
        end else
          memory[ada[13:4]] <= word_a[17:0];
        if (WRITEMODE_A == "READBEFOREWRITE") out_a <= read_port(DATA_WIDTH_A, ada);
        else if (WRITEMODE_A == "WRITETHROUGH") out_a <= {18'd0, dia};
      end else
        out_a <= read_port(DATA_WIDTH_A, ada);
    end
  end

  // PORT B
  always @(posedge clock_b or posedge reset_b) begin
    if (reset_b || (RESETMODE != "ASYNC" && RSTB)) out_b <= 36'd0;
    else if (CEB && select_b) begin
      if (WEB && DATA_WIDTH_B != 36) begin
        word_b = written(DATA_WIDTH_B, adb, {18'd0, dib});
        memory[adb[13:4]] <= word_b[17:0];
        if (WRITEMODE_B == "READBEFOREWRITE") out_b <= read_port(DATA_WIDTH_B, adb);
        else if (WRITEMODE_B == "WRITETHROUGH") out_b <= {18'd0, dib};
      end else
        out_b <= read_port(DATA_WIDTH_B, adb);
    end
  end

  // A 36-bit read of port B comes out on both output buses, the low half on DOA.
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1,
          DOA0} = DATA_WIDTH_B == 36 ? out_b[17:0] : out_a[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1,
          DOB0} = DATA_WIDTH_B == 36 ? out_b[35:18] : out_b[17:0];

endmodule
