// Dual-clock FIFO with Gray-coded pointers.
module nd_async_fifo #(
  parameter int WIDTH      = 32,
  parameter int ADDR_BITS  = 4       // depth 2**ADDR_BITS
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [WIDTH-1:0] storage [DEPTH];

  // WRITE SIDE
  logic [ADDR_BITS:0] wr_bin, wr_gray, rd_gray_at_wr;
  logic [ADDR_BITS:0] wr_bin_next;

  assign wr_bin_next = wr_bin + 1'b1;
  assign wr_ready = (wr_gray != {~rd_gray_at_wr[ADDR_BITS:ADDR_BITS-1], rd_gray_at_wr[ADDR_BITS-2:0]});

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_valid && wr_ready) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_valid && wr_ready) storage[wr_bin[ADDR_BITS-1:0]] <= wr_data;
  end

  // READ SIDE
  logic [ADDR_BITS:0] rd_bin, rd_gray, wr_gray_at_rd;
  logic [ADDR_BITS:0] rd_bin_next;

  assign rd_valid = (rd_gray != wr_gray_at_rd);
  assign rd_bin_next = rd_bin + 1'b1;
  assign rd_data = storage[rd_bin[ADDR_BITS-1:0]];

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_valid && rd_ready) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // POINTER CROSSINGS
  nd_sync #(.WIDTH(ADDR_BITS + 1)) sync_rd_to_wr (
    .clk(wr_clk), .rst(wr_rst), .d(rd_gray), .q(rd_gray_at_wr));

  nd_sync #(.WIDTH(ADDR_BITS + 1)) sync_wr_to_rd (
    .clk(rd_clk), .rst(rd_rst), .d(wr_gray), .q(wr_gray_at_rd));

endmodule
