// Dual-clock frame FIFO whose writer publishes only committed entries.
module nd_link_frame_fifo #(
  parameter int WIDTH     = 36,
  parameter int ADDR_BITS = 9,
  parameter bit LUT_RAM   = 0        // distributed RAM instead of block RAM
) (
  input  logic                 wr_clk,
  input  logic                 wr_rst,
  input  logic                 wr_en,
  input  logic [WIDTH-1:0]     wr_data,
  input  logic                 wr_commit,   // publish everything written up to and including this cycle
  input  logic                 wr_rewind,   // drop everything written since the last commit
  output logic [ADDR_BITS:0]   wr_free,     // registered, low by up to two entries

  input  logic                 rd_clk,
  input  logic                 rd_rst,
  output logic                 rd_valid,
  input  logic                 rd_ready,
  output logic [WIDTH-1:0]     rd_data,
  output logic [ADDR_BITS:0]   rd_count     // registered count of entries not yet taken, a cycle old
);

  localparam int DEPTH = 1 << ADDR_BITS;

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  // Each bit as its own reduction, so synthesis builds trees rather than one long chain.
  function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] value;
    for (int i = 0; i <= ADDR_BITS; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  // WRITE SIDE
  logic [ADDR_BITS:0] write_pointer, commit_pointer, publish_pointer, publish_gray;
  logic [ADDR_BITS:0] read_gray_at_wr, read_pointer_at_wr;

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      write_pointer      <= '0;
      commit_pointer     <= '0;
      publish_pointer    <= '0;
      publish_gray       <= '0;
      read_pointer_at_wr <= '0;
      wr_free            <= '0;
    end else begin
      if (wr_rewind)    write_pointer <= commit_pointer;
      else if (wr_en)   write_pointer <= write_pointer + 1'b1;
      if (wr_commit && !wr_rewind) commit_pointer <= write_pointer + (ADDR_BITS+1)'(wr_en);

      // One step per cycle keeps the Gray pointer to a single changing bit.
      if (publish_pointer != commit_pointer) begin
        publish_pointer <= publish_pointer + 1'b1;
        publish_gray    <= to_gray(publish_pointer + 1'b1);
      end

      // The free count leaves room for the write of the current cycle.
      read_pointer_at_wr <= from_gray(read_gray_at_wr);
      wr_free <= (ADDR_BITS+1)'(DEPTH - 1) - (write_pointer - read_pointer_at_wr);
    end
  end

  // READ SIDE
  // The block RAM output register feeds a fabric output register, so no logic sits behind the
  // slow RAM clock-to-output.
  logic [ADDR_BITS:0] read_pointer, read_pointer_plus, read_gray;
  logic               nonempty;
  logic [ADDR_BITS:0] publish_gray_at_rd, publish_pointer_at_rd;
  logic [ADDR_BITS:0] stored;
  logic               read_enable, advance;
  logic [WIDTH-1:0]   ram_data;
  logic               ram_valid;
  logic [WIDTH-1:0]   output_data;
  logic               output_valid;

  assign stored      = publish_pointer_at_rd - read_pointer;
  assign advance     = ram_valid && (!output_valid || rd_ready);
  assign read_enable = nonempty && (!ram_valid || advance);
  assign rd_valid    = output_valid;
  assign rd_data     = output_data;

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      read_pointer          <= '0;
      read_pointer_plus     <= (ADDR_BITS+1)'(1);
      read_gray             <= '0;
      nonempty              <= 1'b0;
      publish_pointer_at_rd <= '0;
      ram_valid             <= 1'b0;
      output_valid          <= 1'b0;
      rd_count              <= '0;
    end else begin
      rd_count <= stored + (ADDR_BITS+1)'(ram_valid) + (ADDR_BITS+1)'(output_valid);
      publish_pointer_at_rd <= from_gray(publish_gray_at_rd);
      if (read_enable) begin
        read_pointer      <= read_pointer_plus;
        read_pointer_plus <= read_pointer_plus + 1'b1;
        read_gray         <= to_gray(read_pointer_plus);
      end

      // Emptiness against the previous published pointer, which is never ahead of the real one.
      nonempty <= read_enable ? publish_pointer_at_rd != read_pointer_plus
                              : publish_pointer_at_rd != read_pointer;
      if (read_enable)  ram_valid <= 1'b1;
      else if (advance) ram_valid <= 1'b0;
      if (advance)       output_valid <= 1'b1;
      else if (rd_ready) output_valid <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (advance) output_data <= ram_data;
  end

  // STORAGE
  if (LUT_RAM) begin : g_lut_ram
    (* ram_style = "distributed" *) logic [WIDTH-1:0] storage [DEPTH];

    always_ff @(posedge wr_clk) begin
      if (wr_en && !wr_rewind) storage[write_pointer[ADDR_BITS-1:0]] <= wr_data;
    end

    always_ff @(posedge rd_clk) begin
      if (read_enable) ram_data <= storage[read_pointer[ADDR_BITS-1:0]];
    end
  end else begin : g_block_ram
    logic [WIDTH-1:0] storage [DEPTH];

    always_ff @(posedge wr_clk) begin
      if (wr_en && !wr_rewind) storage[write_pointer[ADDR_BITS-1:0]] <= wr_data;
    end

    always_ff @(posedge rd_clk) begin
      if (read_enable) ram_data <= storage[read_pointer[ADDR_BITS-1:0]];
    end
  end

  // POINTER CROSSINGS
  nd_sync #(.WIDTH(ADDR_BITS + 1)) sync_read_to_write (
    .clk(wr_clk), .rst(wr_rst), .d(read_gray), .q(read_gray_at_wr));

  nd_sync #(.WIDTH(ADDR_BITS + 1)) sync_publish_to_read (
    .clk(rd_clk), .rst(rd_rst), .d(publish_gray), .q(publish_gray_at_rd));

endmodule
