// Line words, frame layout and check codes of the host link.
package nd_link_pkg;

  // LINE WORDS
  localparam logic [15:0] WORD_IDLE    = 16'h0000;
  localparam logic [15:0] WORD_TRAIN1  = 16'h8888;  // receiver not aligned
  localparam logic [15:0] WORD_TRAIN2  = 16'hCCCC;  // receiver aligned
  localparam logic [15:0] WORD_TRAIN2R = 16'hEEEE;  // receiver aligned, link layer just reset
  localparam logic [15:0] WORD_SOF     = 16'hA55A;

  localparam int MAX_LEN = 32;               // payload words of 32 bits

  // FIFO ENTRY KINDS (bits 35:32)
  localparam logic [3:0] ENTRY_HEADER0 = 4'd1;  // {H0, H1}
  localparam logic [3:0] ENTRY_HEADER1 = 4'd2;  // {H2, H3}
  localparam logic [3:0] ENTRY_HEADER2 = 4'd3;  // {H4, H5}
  localparam logic [3:0] ENTRY_DATA    = 4'd4;
  localparam logic [3:0] ENTRY_MARKER  = 4'd8;  // receiver up; bit 0 peer reset, bits 2:1 training epoch

  // TRAINING
  localparam int TRAIN_COUNT     = 64;       // consecutive TRAIN2 or TRAIN2R words to go up
  localparam int TRAIN_TAIL      = 128;      // TRAIN2 words still sent after going up
  localparam int TRAIN1_MINIMUM  = 256;      // TRAIN1 words sent at least at every retrain
  localparam int HEADER_ERRORS   = 4;        // consecutive header errors that lose framing

  // EVENT BITS
  localparam int EVENT_CRC_ERROR    = 0;
  localparam int EVENT_HEADER_ERROR = 1;
  localparam int EVENT_NAK_SENT     = 2;
  localparam int EVENT_REPLAY       = 3;
  localparam int EVENT_RETRAIN      = 4;
  localparam int EVENT_DUPLICATE    = 5;
  localparam int EVENT_CLOCK_LOSS   = 6;
  localparam int EVENT_CREDIT_STALL = 7;

  // CHECK CODES, MOST SIGNIFICANT BIT FIRST
  // One 16-bit word at a time in matrix form: the CRC-32 moves its low half up and adds the
  // columns selected by (high half xor word), the CRC-16 keeps only the columns. Flat masks
  // let synthesis build balanced XOR trees of three LUT levels.
  localparam logic [32*16-1:0] CRC32_COLUMNS = {
    16'h8B20, 16'h4590, 16'h22C8, 16'h1164, 16'h08B2, 16'h0459, 16'h890C, 16'h4486,
    16'hA243, 16'h5A01, 16'h2620, 16'h1310, 16'h8988, 16'hC4C4, 16'h6262, 16'h3131,
    16'h93B8, 16'hC9DC, 16'h64EE, 16'hB277, 16'hD21B, 16'h622D, 16'h3A36, 16'h1D1B,
    16'h85AD, 16'h49F6, 16'h24FB, 16'h995D, 16'hC78E, 16'h63C7, 16'h3AC3, 16'h1641};

  localparam logic [16*16-1:0] CRC16_COLUMNS = {
    16'h0C88, 16'h0644, 16'h0322, 16'h8191, 16'hCC40, 16'h6620, 16'hB310, 16'hD988,
    16'hECC4, 16'h7662, 16'h3B31, 16'h9110, 16'hC888, 16'h6444, 16'h3222, 16'h1911};

  function automatic logic [15:0] crc16_step(input logic [15:0] crc, input logic [15:0] word);
    logic [15:0] mixed, next;
    mixed = crc ^ word;
    for (int i = 0; i < 16; i++) next[i] = ^(mixed & CRC16_COLUMNS[16*i +: 16]);
    return next;
  endfunction

  function automatic logic [31:0] crc32_step(input logic [31:0] crc, input logic [15:0] word);
    logic [15:0] mixed;
    logic [31:0] next;
    mixed = crc[31:16] ^ word;
    next  = {crc[15:0], 16'h0000};
    for (int i = 0; i < 32; i++) next[i] = next[i] ^ (^(mixed & CRC32_COLUMNS[16*i +: 16]));
    return next;
  endfunction

  function automatic logic [1:0] gray2_next(input logic [1:0] gray);
    return {gray[0], ~gray[1]};
  endfunction

endpackage
