// Small first-in first-out queue in distributed RAM; the writer checks room by count before it pushes.
module nd_queue #(
  parameter int WIDTH     = 16,
  parameter int ADDR_BITS = 2       // depth 2**ADDR_BITS
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 push,
  input  logic [WIDTH-1:0]     push_data,
  output logic                 valid,
  input  logic                 ready,
  output logic [WIDTH-1:0]     head_data,
  output logic [ADDR_BITS:0]   count
);

  logic [WIDTH-1:0]     storage [2**ADDR_BITS];
  logic [ADDR_BITS-1:0] head, tail;
  logic                 pop;

  assign valid     = count != '0;
  assign head_data = storage[head];
  assign pop       = valid && ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (push) begin
        storage[tail] <= push_data;
        tail <= tail + 1'b1;
      end
      if (pop) head <= head + 1'b1;
      count <= count + (ADDR_BITS + 1)'(push) - (ADDR_BITS + 1)'(pop);
    end
  end

endmodule
