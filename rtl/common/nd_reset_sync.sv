// Reset asserted at once and released two cycles after the request clears.
module nd_reset_sync #(
  parameter int STAGES = 3,
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_in,     // asynchronous, active high
  output logic [COPIES-1:0] rst_out
);

  logic [STAGES-2:0] chain = {(STAGES-1){1'b1}};  // configuration value: in reset

  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) chain <= '1;
    else        chain <= {chain[STAGES-3:0], 1'b0};
  end

  // LAST STAGE
  // Each copy of the last flop feeds its own units, so a reset with a wide fan-out can start near each group of
  // them. The copies share the earlier stages and are therefore released in the same cycle. Synthesis keeps them
  // apart.
  logic [COPIES-1:0] last = {COPIES{1'b1}};

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    (* keep *) always_ff @(posedge clk or posedge rst_in) begin
      if (rst_in) last[c] <= 1'b1;
      else        last[c] <= chain[STAGES-2];
    end
  end

  assign rst_out = last;

endmodule
