// One SDRAM access at a time, kept until confirmed and issued again after a channel reset.
module nd_shard_access (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        write,
  input  logic [21:0] address,
  input  logic [5:0]  length,             // words, 1 to 32
  output logic        idle,
  output logic        finish,             // pulse, access confirmed
  output logic        finish_uncorrectable,

  output logic        fetch_valid,        // write data wanted on fetch_data the next cycle
  output logic [4:0]  fetch_index,
  input  logic [31:0] fetch_data,

  output logic        read_valid,
  output logic [4:0]  read_index,
  output logic [31:0] read_data,
  output logic        corrected_pulse,
  output logic        uncorrectable_pulse,

  output logic        mem_cmd_valid,
  input  logic        mem_cmd_ready,
  output logic        mem_cmd_write,
  output logic [21:0] mem_cmd_addr,
  output logic [5:0]  mem_cmd_len,
  output logic [3:0]  mem_cmd_id,
  output logic        mem_wdata_valid,
  input  logic        mem_wdata_ready,
  output logic [31:0] mem_wdata,
  input  logic        mem_rdata_valid,
  input  logic [31:0] mem_rdata,
  input  logic        mem_rdata_last,
  input  logic [3:0]  mem_rdata_id,
  input  logic        mem_rdata_corrected,
  input  logic        mem_rdata_uncorrectable,
  input  logic        mem_done_valid,
  input  logic [3:0]  mem_done_id,
  input  logic        mem_channel_up
);

  typedef enum logic [2:0] {S_IDLE, S_DOWN, S_CMD, S_DATA, S_WAIT} state_t;

  state_t      state;
  logic        write_q;
  logic [21:0] address_q;
  logic [5:0]  length_q;
  logic [3:0]  id_q;
  logic [5:0]  fetched, sent, received;
  logic        bad;

  // WRITE DATA PREFETCH
  // Two words of buffering cover the one-cycle source latency at full rate.
  logic [31:0] buffer_word [2];
  logic [1:0]  buffer_count;
  logic        fetch_pending;
  logic        buffer_pop;
  logic        prefetch_on;

  assign prefetch_on = write_q && (state == S_CMD || state == S_DATA) && mem_channel_up;
  assign fetch_valid = prefetch_on && fetched != length_q &&
                       (2'(buffer_count) + 2'(fetch_pending)) < 2'(2'd2 + 2'(buffer_pop));
  assign fetch_index = fetched[4:0];

  assign mem_wdata_valid = state == S_DATA && buffer_count != 2'd0 && mem_channel_up;
  assign mem_wdata       = buffer_word[0];
  assign buffer_pop      = mem_wdata_valid && mem_wdata_ready;

  always_ff @(posedge clk) begin
    if (rst || !prefetch_on) begin
      buffer_count  <= '0;
      fetch_pending <= 1'b0;
    end else begin
      fetch_pending <= fetch_valid;
      case ({fetch_pending, buffer_pop})
        2'b10: begin
          buffer_word[buffer_count[0]] <= fetch_data;
          buffer_count <= buffer_count + 1'b1;
        end
        2'b01: begin
          buffer_word[0] <= buffer_word[1];
          buffer_count   <= buffer_count - 1'b1;
        end
        2'b11: begin
          if (buffer_count == 2'd1) buffer_word[0] <= fetch_data;
          else begin
            buffer_word[0] <= buffer_word[1];
            buffer_word[1] <= fetch_data;
          end
        end
        default: ;
      endcase
    end
  end

  // COMMAND
  assign mem_cmd_valid = state == S_CMD && mem_channel_up;
  assign mem_cmd_write = write_q;
  assign mem_cmd_addr  = address_q;
  assign mem_cmd_len   = length_q;
  assign mem_cmd_id    = id_q;
  assign idle          = state == S_IDLE;

  // READ DATA
  logic word_ours;
  assign word_ours = mem_rdata_valid && mem_rdata_id == id_q && !write_q &&
                     (state == S_WAIT) && mem_channel_up;

  assign read_valid          = word_ours;
  assign read_index          = received[4:0];
  assign read_data           = mem_rdata;
  assign corrected_pulse     = word_ours && mem_rdata_corrected;
  assign uncorrectable_pulse = word_ours && mem_rdata_uncorrectable;

  // SEQUENCE
  always_ff @(posedge clk) begin
    finish <= 1'b0;
    if (rst) begin
      state   <= S_IDLE;
      id_q    <= '0;
      write_q <= 1'b0;
      fetched <= '0;
      sent    <= '0;
      received <= '0;
      bad     <= 1'b0;
      finish_uncorrectable <= 1'b0;
    end else begin
      if (fetch_valid) fetched <= fetched + 1'b1;
      if (buffer_pop)  sent    <= sent + 1'b1;
      if (word_ours) begin
        received <= received + 1'b1;
        if (mem_rdata_uncorrectable) bad <= 1'b1;
      end

      case (state)
        S_IDLE: if (start) begin
          write_q   <= write;
          address_q <= address;
          length_q  <= length;
          fetched   <= '0;
          sent      <= '0;
          received  <= '0;
          bad       <= 1'b0;
          id_q      <= id_q + 1'b1;
          state     <= S_CMD;
        end
        S_CMD: if (mem_cmd_ready && mem_cmd_valid) begin
          if (write_q) state <= S_DATA;
          else         state <= S_WAIT;
        end
        S_DATA: if (buffer_pop && sent == length_q - 1'b1) state <= S_WAIT;
        S_WAIT: begin
          if (write_q && mem_done_valid && mem_done_id == id_q) begin
            state  <= S_IDLE;
            finish <= 1'b1;
            finish_uncorrectable <= 1'b0;
          end
          if (word_ours && mem_rdata_last) begin
            state  <= S_IDLE;
            finish <= 1'b1;
            finish_uncorrectable <= bad || mem_rdata_uncorrectable;
          end
        end
        S_DOWN: if (mem_channel_up) begin
          fetched  <= '0;
          sent     <= '0;
          received <= '0;
          bad      <= 1'b0;
          id_q     <= id_q + 1'b1;
          state    <= S_CMD;
        end
        default: state <= S_IDLE;
      endcase

      // A channel reset drops whatever it had accepted, so the access starts over.
      if (!mem_channel_up && state != S_IDLE) state <= S_DOWN;
    end
  end

endmodule
