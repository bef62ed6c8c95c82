// SEC-DED check and correction of read words, two register stages.
module nd_sdram_decoder
  import nd_sdram_ecc_pkg::*;
(
  input  logic        clk,
  input  logic        flush,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [3:0]  in_id,
  input  logic [WORD_BITS-1:0] in_word,
  output logic        out_valid,
  output logic [38:0] out_data    // {id[3:0], last, uncorrectable, corrected, data[31:0]}
);

  // SYNDROME
  logic                  syndrome_valid, syndrome_last;
  logic [3:0]            syndrome_id;
  logic [DATA_BITS-1:0]  syndrome_data;
  logic [CHECK_BITS-1:0] syndrome_value;

  always_ff @(posedge clk) begin
    if (flush) syndrome_valid <= 1'b0;
    else       syndrome_valid <= in_valid;
    syndrome_last  <= in_last;
    syndrome_id    <= in_id;
    syndrome_data  <= in_word[DATA_BITS-1:0];
    syndrome_value <= syndrome(in_word);
  end

  // CORRECTION
  // An odd syndrome that names a column is a single flip: a data column is corrected, a
  // check column needs no change. Any other non-zero syndrome is uncorrectable.
  logic [DATA_BITS-1:0] flip;
  logic check_flip, corrected, uncorrectable;

  always_comb begin
    for (int k = 0; k < DATA_BITS; k++) flip[k] = syndrome_value == data_column(k);
    check_flip    = 1'b0;
    for (int j = 0; j < CHECK_BITS; j++) check_flip = check_flip || syndrome_value == CHECK_BITS'(1 << j);
    corrected     = (|flip) || check_flip;
    uncorrectable = syndrome_value != '0 && !corrected;
  end

  always_ff @(posedge clk) begin
    if (flush) out_valid <= 1'b0;
    else       out_valid <= syndrome_valid;
    out_data <= {syndrome_id, syndrome_last, uncorrectable, corrected, syndrome_data ^ flip};
  end

endmodule
