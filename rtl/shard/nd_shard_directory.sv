// Page directory of one shard, 8K sets of two ways plus a victim bit per set.
module nd_shard_directory (
  input  logic        clk,
  input  logic        rst,
  output logic        ready,             // clear after reset finished

  input  logic        read_enable,
  input  logic [12:0] read_set,
  output logic [35:0] read_word,         // two cycles after read_enable
  output logic [5:0]  read_states_early, // way states at the block RAM output, a cycle ahead of read_word
  output logic        read_victim,

  input  logic        write_enable,
  input  logic [12:0] write_set,
  input  logic [35:0] write_word,
  input  logic        write_victim
);

  logic [13:0] clear_count;
  logic        clearing;

  // CLEAR SWEEP
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_count <= '0;
      clearing    <= 1'b1;
    end else if (clearing) begin
      clear_count <= clear_count + 1'b1;
      if (clear_count == 14'd8191) clearing <= 1'b0;
    end
  end

  assign ready = !clearing;

  logic        ram_write;
  logic [12:0] ram_set;
  logic [35:0] ram_word;
  logic        ram_victim;

  // WRITE REGISTER
  // The write reaches the block RAMs one cycle late. No user reads a set in the cycle after writing it, and the
  // other sequencer gets the directory lock two cycles later at the earliest.
  logic        write_q;
  logic [12:0] write_set_q;
  logic [35:0] write_word_q;
  logic        write_victim_q;

  always_ff @(posedge clk) begin
    if (rst) write_q <= 1'b0;
    else     write_q <= write_enable;
    write_set_q    <= write_set;
    write_word_q   <= write_word;
    write_victim_q <= write_victim;
  end

  assign ram_write  = clearing || write_q;
  assign ram_set    = clearing ? clear_count[12:0] : write_set_q;
  assign ram_word   = clearing ? 36'd0 : write_word_q;
  assign ram_victim = clearing ? 1'b0 : write_victim_q;

  logic [35:0] word_raw;
  logic        victim_raw;

  nd_shard_ram #(.WIDTH(36), .DEPTH(8192)) ways (
    .clk, .write_enable(ram_write), .write_address(ram_set), .write_data(ram_word),
    .read_enable, .read_address(read_set), .read_data(word_raw));

  nd_shard_ram #(.WIDTH(1), .DEPTH(8192)) victims (
    .clk, .write_enable(ram_write), .write_address(ram_set), .write_data(ram_victim),
    .read_enable, .read_address(read_set), .read_data(victim_raw));

  assign read_states_early = {word_raw[35:33], word_raw[17:15]};

  // Output register after the block select, so the tag compare starts from a flop.
  always_ff @(posedge clk) begin
    read_word   <= word_raw;
    read_victim <= victim_raw;
  end

endmodule
