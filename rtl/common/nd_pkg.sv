// Shared encodings and sizes of the fingerprint-index cache.
package nd_pkg;

  // MESSAGE TYPES, HOST TO FPGA
  localparam logic [7:0] MSG_LOOKUP       = 8'h01;  // request pool, 8 words
  localparam logic [7:0] MSG_REFERENCE    = 8'h02;  // request pool, 10 words
  localparam logic [7:0] MSG_DEREFERENCE  = 8'h03;  // dereference pool, 8 words
  localparam logic [7:0] MSG_LANDED       = 8'h04;  // completion pool, 1 word
  localparam logic [7:0] MSG_FILL_DATA    = 8'h05;  // completion pool, 32 words, sub = chunk
  localparam logic [7:0] MSG_FLUSH_ACK    = 8'h06;  // completion pool, 3 words
  localparam logic [7:0] MSG_REG_WRITE    = 8'h07;  // completion pool, 2 words
  localparam logic [7:0] MSG_REG_READ     = 8'h08;  // completion pool, 1 word

  // MESSAGE TYPES, FPGA TO HOST
  localparam logic [7:0] MSG_HIT          = 8'h41;  // 4 words
  localparam logic [7:0] MSG_ABSENT       = 8'h42;  // 1 word
  localparam logic [7:0] MSG_APPLIED      = 8'h43;  // 5 words
  localparam logic [7:0] MSG_FULL         = 8'h44;  // 1 word
  localparam logic [7:0] MSG_RELEASE      = 8'h45;  // 1 word
  localparam logic [7:0] MSG_FAILED       = 8'h46;  // 1 word
  localparam logic [7:0] MSG_PARKED       = 8'h47;  // 1 word
  localparam logic [7:0] MSG_DONE         = 8'h48;  // 2 words
  localparam logic [7:0] MSG_ERROR        = 8'h49;  // 2 words
  localparam logic [7:0] MSG_FREED        = 8'h4A;  // 10 words
  localparam logic [7:0] MSG_REG_DATA     = 8'h4B;  // 1 word
  localparam logic [7:0] MSG_NOTICE       = 8'h4C;  // 2 words
  localparam logic [7:0] MSG_FILL_REQUEST = 8'h51;  // bulk, 1 word
  localparam logic [7:0] MSG_FLUSH        = 8'h52;  // bulk, 32 words, sub = chunk

  // LINK CONTROL FRAME
  localparam logic [7:0] FRAME_NULL       = 8'h00;  // acknowledge and credits only, not sequenced

  // CREDIT POOLS
  localparam int POOL_REQUEST     = 0;
  localparam int POOL_DEREFERENCE = 1;
  localparam int POOL_COMPLETION  = 2;

  // ERROR AND REASON CODES
  localparam logic [7:0] ERR_UNDERFLOW    = 8'd1;   // count would go below zero
  localparam logic [7:0] ERR_ABSENT       = 8'd2;   // entry absent
  localparam logic [7:0] ERR_LOST         = 8'd3;   // destroyed by an uncorrectable memory error
  localparam logic [7:0] ERR_BAD_REQUEST  = 8'd4;   // malformed message
  localparam logic [7:0] ERR_MEMORY       = 8'd5;   // uncorrectable error, page could not be read

  // NOTICE CODES
  localparam logic [7:0] NOTICE_CORE_RESET = 8'd1;
  localparam logic [7:0] NOTICE_PORT_UP    = 8'd2;

  // SHARD REQUEST KINDS
  localparam logic [2:0] SREQ_LOOKUP      = 3'd1;
  localparam logic [2:0] SREQ_REFERENCE   = 3'd2;
  localparam logic [2:0] SREQ_DECREMENT   = 3'd3;  // the -1 of a landed dereference

  // REQUEST CLASSES
  // The shard echoes qidx and handle. Every qidx value is a release FIFO position, so the class travels in
  // the handle field and the -1 of a parked row carries its row in qidx.
  localparam logic [7:0] CLASS_LOOKUP     = 8'd0;
  localparam logic [7:0] CLASS_REFERENCE  = 8'd1;
  localparam logic [7:0] CLASS_DECREMENT  = 8'd2;

  // SHARD REPLY KINDS
  localparam logic [3:0] SRSP_HIT         = 4'd1;
  localparam logic [3:0] SRSP_ABSENT      = 4'd2;
  localparam logic [3:0] SRSP_APPLIED     = 4'd3;
  localparam logic [3:0] SRSP_FULL        = 4'd4;
  localparam logic [3:0] SRSP_DECREMENTED = 4'd5;
  localparam logic [3:0] SRSP_ERROR       = 4'd6;

  // SIZES
  localparam int FP_BITS        = 256;
  localparam int EXTENT_BITS    = 64;
  localparam int BUCKET_BITS    = 30;
  localparam int SLOT_BITS      = 14;   // 16K page slots per shard
  localparam int SET_BITS       = 13;   // 8K directory sets
  localparam int DIR_TAG_BITS   = 15;
  localparam int ENTRIES        = 10;
  localparam int PAGE_WORDS     = 128;
  localparam int HEADER_WORDS   = 8;
  localparam int ENTRY_WORDS    = 12;
  localparam int CHUNK_WORDS    = 32;
  localparam int EPOCH_BITS     = 8;
  localparam int STAMP_BITS     = 32;
  localparam int QIDX_BITS      = 9;    // release FIFO position, or the parked row of a -1
  localparam int HANDLE_BITS    = 8;    // request class
  localparam int SDRAM_ADDR_BITS = 22;  // {bank[1:0], row[11:0], column[7:0]}
  localparam int SDRAM_ID_BITS  = 4;

  // DIRECTORY WAY STATES
  localparam logic [2:0] WAY_INVALID  = 3'd0;
  localparam logic [2:0] WAY_FILLING  = 3'd1;
  localparam logic [2:0] WAY_CLEAN    = 3'd2;
  localparam logic [2:0] WAY_DIRTY    = 3'd3;
  localparam logic [2:0] WAY_BUSY     = 3'd4;
  localparam logic [2:0] WAY_FLUSHING = 3'd5;
  localparam logic [2:0] WAY_EVICTING = 3'd6;

  function automatic logic [BUCKET_BITS-1:0] bucket_of(input logic [FP_BITS-1:0] fp);
    return fp[FP_BITS-1 -: BUCKET_BITS];
  endfunction

  // Live page of slot s in bank {0,s[0]}, its snapshot in bank {1,s[0]}.
  function automatic logic [SDRAM_ADDR_BITS-1:0] page_address(input logic [SLOT_BITS-1:0] slot,
                                                              input logic snapshot,
                                                              input logic [6:0] word);
    return {snapshot, slot[0], slot[12:1], slot[13], word};
  endfunction

endpackage
