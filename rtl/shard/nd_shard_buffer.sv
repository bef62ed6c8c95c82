// Page buffer with one read-write port and one read-only port.
module nd_shard_buffer (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [8:0]  address_a,
  input  logic [31:0] write_data,
  output logic [31:0] read_data_a,
  input  logic [8:0]  address_b,
  output logic [31:0] read_data_b
);

  // Port B reads only finished flush images, which port A no longer writes.
  (* no_rw_check *) logic [31:0] storage [512];

  always_ff @(posedge clk) begin
    if (write_enable) storage[address_a] <= write_data;
    read_data_a <= storage[address_a];
  end

  always_ff @(posedge clk) begin
    read_data_b <= storage[address_b];
  end

endmodule
