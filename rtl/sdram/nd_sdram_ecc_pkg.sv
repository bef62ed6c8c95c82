// Hsiao SEC-DED code of one SDRAM word: 32 data bits, 8 check bits.
package nd_sdram_ecc_pkg;

  localparam int DATA_BITS  = 32;
  localparam int CHECK_BITS = 8;
  localparam int WORD_BITS  = DATA_BITS + CHECK_BITS;  // check bits in 39:32

  // Column k is the syndrome of a flip of data bit k, and check bit j has the column 1 << j.
  // Every data column has weight three and every check bit covers twelve data bits, so each
  // syndrome bit is a 13-input XOR and any two flips give a non-zero even syndrome.
  localparam logic [DATA_BITS*CHECK_BITS-1:0] DATA_COLUMNS = {
    8'hE0, 8'hD0, 8'hB0, 8'h70, 8'hC8, 8'hA8, 8'h68, 8'h98,   // data bits 31..24
    8'h58, 8'h38, 8'hC4, 8'hA4, 8'h64, 8'h94, 8'hC2, 8'h62,   // data bits 23..16
    8'h2A, 8'h1A, 8'h16, 8'h0E, 8'h19, 8'h85, 8'h45, 8'h25,   // data bits 15..8
    8'h15, 8'h0D, 8'h83, 8'h43, 8'h23, 8'h13, 8'h0B, 8'h07    // data bits 7..0
  };

  function automatic logic [CHECK_BITS-1:0] data_column(input int k);
    return DATA_COLUMNS[k*CHECK_BITS +: CHECK_BITS];
  endfunction

  function automatic logic [CHECK_BITS-1:0] check_bits(input logic [DATA_BITS-1:0] data);
    logic [CHECK_BITS-1:0] check;
    check = '0;
    for (int k = 0; k < DATA_BITS; k++) begin
      if (data[k]) check = check ^ data_column(k);
    end
    return check;
  endfunction

  function automatic logic [CHECK_BITS-1:0] syndrome(input logic [WORD_BITS-1:0] word);
    return check_bits(word[DATA_BITS-1:0]) ^ word[WORD_BITS-1:DATA_BITS];
  endfunction

endpackage
