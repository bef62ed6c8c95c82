// Reset asserted at once and released two cycles after the request clears.
module nd_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_in,     // asynchronous, active high
  output logic rst_out
);

  logic [STAGES-1:0] chain = {STAGES{1'b1}};  // configuration value: in reset

  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) chain <= '1;
    else        chain <= {chain[STAGES-2:0], 1'b0};
  end

  assign rst_out = chain[STAGES-1];

endmodule
