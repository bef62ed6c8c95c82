// Simple dual-port block RAM with a registered read.
module nd_shard_ram #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512
) (
  input  logic                     clk,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic                     read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  // The users never read a word in the cycle it is written, so no collision logic is built.
  (* no_rw_check *) logic [WIDTH-1:0] storage [DEPTH];

  always_ff @(posedge clk) begin
    if (write_enable) storage[write_address] <= write_data;
  end

  always_ff @(posedge clk) begin
    if (read_enable) read_data <= storage[read_address];
  end

endmodule
