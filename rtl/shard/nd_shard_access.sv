// Queue of up to four SDRAM accesses in flight, kept until confirmed and issued again after a channel reset.
module nd_shard_access (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        start_owner,        // 1 background, 0 request sequencer
  input  logic [8:0]  start_tag,          // returned with the access's words and fetches
  input  logic        write,
  input  logic [21:0] address,
  input  logic [5:0]  length,             // words, 1 to 32
  output logic        room,               // start is taken in this cycle

  output logic        read_finish,        // pulse, a read's last word is out
  output logic        read_finish_owner,
  output logic        read_finish_uncorrectable,
  output logic        write_finish,       // pulse, a write confirmed
  output logic        write_finish_owner,
  output logic        request_finish,     // pulse, an access of owner 0 with tag bit 0 clear confirmed
  output logic        request_tag_finish, // pulse, a read of owner 0 with tag bit 0 set confirmed

  output logic        fetch_background,   // an owner 1 write is fetching its words, from flops
  output logic        fetch_valid,        // write data wanted on fetch_data the next cycle
  output logic        fetch_owner,
  output logic [8:0]  fetch_tag,
  output logic [4:0]  fetch_index,
  input  logic [31:0] fetch_data,

  output logic        read_valid,
  output logic        read_owner,
  output logic [8:0]  read_tag,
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

  // QUEUE
  logic        entry_write [4];
  logic [21:0] entry_address [4];
  logic [5:0]  entry_length [4];
  logic        entry_owner [4];
  logic [8:0]  entry_tag [4];
  logic [3:0]  entry_id [4];
  logic [2:0]  head, send, tail;      // one bit above the index, so full and empty differ

  assign room = (tail - head) != 3'd4;

  always_ff @(posedge clk) begin
    if (start && room) begin
      entry_write[tail[1:0]]   <= write;
      entry_address[tail[1:0]] <= address;
      entry_length[tail[1:0]]  <= length;
      entry_owner[tail[1:0]]   <= start_owner;
      entry_tag[tail[1:0]]     <= start_tag;
    end
  end

  // SEND
  typedef enum logic [1:0] {S_IDLE, S_CMD, S_DATA, S_DOWN} state_t;

  state_t      state;
  logic [3:0]  next_id;
  logic [5:0]  fetched, sent;
  logic [1:0]  current;

  assign current = send[1:0];

  // WRITE DATA PREFETCH
  // Two words of buffering cover the one-cycle source latency at full rate.
  logic [31:0] buffer_word [2];
  logic [1:0]  buffer_count;
  logic        fetch_pending;
  logic        buffer_pop;
  logic        prefetch_on;

  // CURRENT ACCESS
  // The access being sent is copied into flops as the sender leaves S_IDLE, so the fetch select into the page
  // buffer starts from flops instead of the queue's read mux. The entry under send cannot change meanwhile,
  // because a new access is written at the tail, which equals send only while the queue is full.
  logic        current_write, current_owner, sending;
  logic        sending_background;          // an owner 1 write in S_CMD or S_DATA, set with the sender's state
  logic [8:0]  current_tag;
  logic [5:0]  current_length;
  logic [21:0] current_address;

  always_ff @(posedge clk) begin
    if (state == S_IDLE) begin
      current_write   <= entry_write[current];
      current_owner   <= entry_owner[current];
      current_tag     <= entry_tag[current];
      current_length  <= entry_length[current];
      current_address <= entry_address[current];
    end
  end

  assign sending     = state == S_CMD || state == S_DATA;
  assign prefetch_on = current_write && sending && mem_channel_up;
  assign fetch_valid = prefetch_on && fetched != current_length &&
                       (2'(buffer_count) + 2'(fetch_pending)) < 2'(2'd2 + 2'(buffer_pop));
  assign fetch_background = sending_background && mem_channel_up;
  assign fetch_owner  = current_owner;
  assign fetch_tag   = current_tag;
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

  assign mem_cmd_valid = state == S_CMD && mem_channel_up;
  assign mem_cmd_write = current_write;
  assign mem_cmd_addr  = current_address;
  assign mem_cmd_len   = current_length;
  assign mem_cmd_id    = next_id;

  // RETURN
  // The controller completes reads in order and writes in order, but a write's confirmation and the last words
  // of the read before it cross to this clock separately and can arrive in either order. So reads are matched
  // against a queue of the reads sent, confirmations against every write sent, and an access retires from the
  // head only once it and every older one are confirmed.
  logic [3:0] confirmed, issued;            // per queue entry
  logic [1:0] read_order [4];               // queue entries of the reads sent, oldest first
  logic [2:0] read_head, read_tail;
  logic [1:0] reading;
  logic [5:0] received;
  logic       bad;
  logic       word_ours;
  logic [3:0] done_hits;

  assign reading   = read_order[read_head[1:0]];
  assign word_ours = mem_rdata_valid && mem_channel_up && read_head != read_tail &&
                     mem_rdata_id == entry_id[reading];

  always_comb begin
    for (int i = 0; i < 4; i++)
      done_hits[i] = mem_done_valid && mem_channel_up && issued[i] && !confirmed[i] && entry_write[i] &&
                     mem_done_id == entry_id[i];
  end

  // Read words are registered before the owners use them, so the id match stays off the buffer address path.
  // A read's last word comes out in the same cycle as its finish.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid          <= 1'b0;
      corrected_pulse     <= 1'b0;
      uncorrectable_pulse <= 1'b0;
    end else begin
      read_valid          <= word_ours;
      corrected_pulse     <= word_ours && mem_rdata_corrected;
      uncorrectable_pulse <= word_ours && mem_rdata_uncorrectable;
    end
    read_owner <= entry_owner[reading];
    read_tag   <= entry_tag[reading];
    read_index <= received[4:0];
    read_data  <= mem_rdata;
  end

  // OWNER 0 FINISHES
  // The finishes of owner 0 are also decoded from the next values of the finish, owner and tag, so the request
  // sequencer acts on a flop.
  logic read_last_ours, write_hit_owner;
  assign read_last_ours = word_ours && mem_rdata_last;

  always_comb begin
    write_hit_owner = 1'b0;
    for (int i = 0; i < 4; i++) if (done_hits[i]) write_hit_owner = entry_owner[i];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_finish     <= 1'b0;
      request_tag_finish <= 1'b0;
    end else begin
      request_finish     <= (read_last_ours && !entry_owner[reading] && !entry_tag[reading][0]) ||
                            (|done_hits && !write_hit_owner);
      request_tag_finish <= read_last_ours && !entry_owner[reading] && entry_tag[reading][0];
    end
  end

  always_ff @(posedge clk) begin
    read_finish  <= 1'b0;
    write_finish <= 1'b0;
    if (rst) begin
      state     <= S_IDLE;
      sending_background <= 1'b0;
      head      <= '0;
      send      <= '0;
      tail      <= '0;
      next_id   <= '0;
      fetched   <= '0;
      sent      <= '0;
      received  <= '0;
      bad       <= 1'b0;
      confirmed <= '0;
      issued    <= '0;
      read_head <= '0;
      read_tail <= '0;
      read_finish_uncorrectable <= 1'b0;
    end else begin
      if (start && room) tail <= tail + 1'b1;
      if (fetch_valid) fetched <= fetched + 1'b1;
      if (buffer_pop)  sent    <= sent + 1'b1;

      // confirmations
      if (word_ours) begin
        received <= received + 1'b1;
        if (mem_rdata_uncorrectable) bad <= 1'b1;
        if (mem_rdata_last) begin
          confirmed[reading] <= 1'b1;
          read_head   <= read_head + 1'b1;
          received    <= '0;
          bad         <= 1'b0;
          read_finish <= 1'b1;
          read_finish_uncorrectable <= bad || mem_rdata_uncorrectable;
        end
      end
      read_finish_owner <= entry_owner[reading];
      for (int i = 0; i < 4; i++) begin
        if (done_hits[i]) begin
          confirmed[i]       <= 1'b1;
          write_finish       <= 1'b1;
          write_finish_owner <= entry_owner[i];
        end
      end

      // retire
      if (head != send && confirmed[head[1:0]]) begin
        head <= head + 1'b1;
        confirmed[head[1:0]] <= 1'b0;
        issued[head[1:0]]    <= 1'b0;
      end

      case (state)
        S_IDLE: if (send != tail && mem_channel_up) begin
          // An access confirmed before a channel reset is not sent again.
          if (confirmed[current]) send <= send + 1'b1;
          else begin
            fetched <= '0;
            sent    <= '0;
            state   <= S_CMD;
            sending_background <= entry_write[current] && entry_owner[current];
          end
        end
        S_CMD: if (mem_cmd_ready && mem_cmd_valid) begin
          entry_id[current] <= next_id;
          next_id <= next_id + 1'b1;
          issued[current] <= 1'b1;
          if (current_write) state <= S_DATA;
          else begin
            read_order[read_tail[1:0]] <= current;
            read_tail <= read_tail + 1'b1;
            send      <= send + 1'b1;
            state     <= S_IDLE;
          end
        end
        S_DATA: if (buffer_pop && sent == current_length - 1'b1) begin
          send  <= send + 1'b1;
          state <= S_IDLE;
          sending_background <= 1'b0;
        end
        S_DOWN: if (mem_channel_up) state <= S_IDLE;
        default: state <= S_IDLE;
      endcase

      // A channel reset drops every access it had taken, so all unconfirmed ones are sent again in order.
      if (!mem_channel_up) begin
        state     <= S_DOWN;
        sending_background <= 1'b0;
        send      <= head;
        issued    <= '0;
        read_head <= '0;
        read_tail <= '0;
        received  <= '0;
        bad       <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  // CURRENT ACCESS COPY
  always @(posedge clk)
    if (rst === 1'b0 && sending &&
        (current_write !== entry_write[current] || current_owner !== entry_owner[current] ||
         current_tag !== entry_tag[current] || current_length !== entry_length[current] ||
         current_address !== entry_address[current]))
      $fatal(1, "%m: copy of the access being sent differs from its queue entry");
  always @(posedge clk)
    if (rst === 1'b0 && fetch_background !== (prefetch_on && current_owner))
      $fatal(1, "%m: registered background send differs from the copy of the access");

  // REGISTERED FINISHES
  always @(posedge clk)
    if (rst === 1'b0 &&
        (request_finish !== ((read_finish && !read_finish_owner && !read_tag[0]) ||
                             (write_finish && !write_finish_owner)) ||
         request_tag_finish !== (read_finish && !read_finish_owner && read_tag[0])))
      $fatal(1, "%m: registered finish of owner 0 differs from the finish, owner and tag");
`endif

endmodule
