// Single-cycle pulse carried across clocks as a toggle.
module nd_pulse_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic toggle;
  logic [2:0] dst_shift;

  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst)        toggle <= 1'b0;
    else if (src_pulse) toggle <= ~toggle;
  end

  // First stage is the synchronizer flop of the crossing table
  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) dst_shift <= '0;
    else         dst_shift <= {dst_shift[1:0], toggle};
  end

  assign dst_pulse = dst_shift[2] ^ dst_shift[1];

endmodule
