// Receive side of one host port: message decode, request buffer and per-shard request queues.
module nd_hub_port_in
  import nd_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         hold,              // the tables behind the port are still being cleared

  // RECEIVED MESSAGES
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [7:0]   rx_type,
  input  logic [15:0]  rx_tag,
  input  logic [1:0]   rx_sub,
  input  logic [5:0]   rx_len,
  input  logic [31:0]  rx_data,
  input  logic         rx_last,
  output logic [2:0]   credit_return,
  input  logic         deref_credit,      // a parked row of this host was freed

  // REQUEST LOADER
  input  logic [3:0]   shard_free,
  input  logic         reserve_ok,        // reply space for one more request
  input  logic [3:0]   release_ok,        // release FIFO of this host has room, per shard
  input  logic [35:0]  release_tail,
  output logic         claim_valid,
  output logic [1:0]   claim_shard,
  output logic [2:0]   claim_kind,
  output logic [15:0]  claim_token,
  output logic [8:0]   claim_qidx,
  input  logic         claim_grant,
  output logic         load_valid,
  output logic [1:0]   load_shard,
  output logic [3:0]   load_index,
  output logic [31:0]  load_word,
  output logic         load_last,

  // PARKED TABLE
  input  logic         deref_room,
  output logic         deref_valid,
  output logic         deref_first,
  output logic         deref_last,
  output logic [31:0]  deref_word,
  output logic [15:0]  deref_token,
  output logic         landed_valid,
  output logic [7:0]   landed_handle,

  // FILL DATA
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic         fill_first,
  output logic         fill_last,
  output logic [15:0]  fill_tag,
  output logic [1:0]   fill_chunk,
  output logic [31:0]  fill_word,

  // FLUSH ACKNOWLEDGEMENT
  output logic         ack_valid,
  input  logic         ack_ready,
  output logic [29:0]  ack_bucket,
  output logic [15:0]  ack_session,
  output logic [31:0]  ack_version,

  // REGISTER PACKETS
  output logic         reg_valid,
  input  logic         reg_ready,
  output logic         reg_write,
  output logic [15:0]  reg_tag,
  output logic [15:0]  reg_addr,
  output logic [31:0]  reg_data,

  output logic         event_malformed,
  output logic         event_overrun
);

  localparam logic [2:0] MODE_REQUEST = 3'd0;
  localparam logic [2:0] MODE_DEREF   = 3'd1;
  localparam logic [2:0] MODE_LANDED  = 3'd2;
  localparam logic [2:0] MODE_FILL    = 3'd3;
  localparam logic [2:0] MODE_ACK     = 3'd4;
  localparam logic [2:0] MODE_REG     = 3'd5;
  localparam logic [2:0] MODE_DROP    = 3'd6;

  localparam logic [8:0] QIDX_LOOKUP = 9'd510;

  // MESSAGE DECODE
  logic       known;
  logic [5:0] expected_len;
  logic [1:0] pool;
  logic [2:0] class_mode;

  always @* begin
    known        = 1'b1;
    expected_len = 6'd0;
    pool         = 2'(POOL_COMPLETION);
    class_mode   = MODE_DROP;
    case (rx_type)
      MSG_LOOKUP:      begin expected_len = 6'd8;  pool = 2'(POOL_REQUEST);     class_mode = MODE_REQUEST; end
      MSG_REFERENCE:   begin expected_len = 6'd10; pool = 2'(POOL_REQUEST);     class_mode = MODE_REQUEST; end
      MSG_DEREFERENCE: begin expected_len = 6'd8;  pool = 2'(POOL_DEREFERENCE); class_mode = MODE_DEREF;   end
      MSG_LANDED:      begin expected_len = 6'd1;  class_mode = MODE_LANDED; end
      MSG_FILL_DATA:   begin expected_len = 6'd32; class_mode = MODE_FILL;   end
      MSG_FLUSH_ACK:   begin expected_len = 6'd3;  class_mode = MODE_ACK;    end
      MSG_REG_WRITE:   begin expected_len = 6'd2;  class_mode = MODE_REG;    end
      MSG_REG_READ:    begin expected_len = 6'd1;  class_mode = MODE_REG;    end
      default:         known = 1'b0;
    endcase
  end

  // RECEIVE STATE
  logic       in_message;
  logic [2:0] mode_held;
  logic [5:0] word_index;
  logic       first;
  logic [2:0] mode;
  logic       beat;

  logic [31:0] slot_busy;
  logic        slot_available;
  logic [4:0]  free_slot;
  logic [4:0]  request_slot;
  logic [1:0]  request_shard;
  logic        request_reference;

  always @* begin
    slot_available = 1'b0;
    free_slot      = '0;
    for (int i = 31; i >= 0; i--) begin
      if (!slot_busy[i]) begin
        slot_available = 1'b1;
        free_slot      = 5'(i);
      end
    end
  end

  assign first = !in_message;

  // The first beat picks where the whole message goes.
  always @* begin
    if (!first)                                 mode = mode_held;
    else if (!known || rx_len != expected_len)  mode = MODE_DROP;
    else if (class_mode == MODE_REQUEST && !slot_available) mode = MODE_DROP;
    else if (class_mode == MODE_DEREF && !deref_room)       mode = MODE_DROP;
    else                                        mode = class_mode;
  end

  always @* begin
    if (rst || hold) rx_ready = 1'b0;
    else begin
      case (mode)
        MODE_FILL: rx_ready = fill_ready;
        MODE_ACK:  rx_ready = !(first && ack_valid);
        MODE_REG:  rx_ready = !(first && reg_valid);
        default:   rx_ready = 1'b1;
      endcase
    end
  end

  assign beat = rx_valid && rx_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_message <= 1'b0;
      mode_held  <= MODE_DROP;
      word_index <= '0;
    end else if (beat) begin
      in_message <= !rx_last;
      word_index <= rx_last ? 6'd0 : word_index + 6'd1;
      if (first) mode_held <= mode;
    end
  end

  // REQUEST BUFFER
  // 32 slots of 16 words in one block RAM; the slot is taken on the first beat.
  logic        buffer_write;
  logic [8:0]  buffer_write_addr;
  logic        buffer_read;
  logic [8:0]  buffer_read_addr;
  logic [31:0] buffer_read_data;
  logic [4:0]  write_slot;

  assign write_slot        = first ? free_slot : request_slot;
  assign buffer_write      = beat && mode == MODE_REQUEST && word_index < 6'd10;
  assign buffer_write_addr = {write_slot, word_index[3:0]};

  nd_hub_ram #(.WIDTH(32), .DEPTH(512)) request_buffer (
    .clk(clk), .wr_en(buffer_write), .wr_addr(buffer_write_addr), .wr_data(rx_data),
    .rd_en(buffer_read), .rd_addr(buffer_read_addr), .rd_data(buffer_read_data));

  always_ff @(posedge clk) begin
    if (beat && first && mode == MODE_REQUEST) begin
      request_slot      <= free_slot;
      request_shard     <= rx_data[3:2];   // fp[227:226]
      request_reference <= rx_type == MSG_REFERENCE;
    end
  end

  // PER-SHARD QUEUES
  // Entries hold {reference, token, slot}, so one port keeps its order to each shard.
  logic        queue_push;
  logic [1:0]  queue_push_shard;
  logic [21:0] queue_push_entry;
  logic [3:0]  queue_pop;
  logic [5:0]  queue_head [4];
  logic [5:0]  queue_tail [4];
  logic [21:0] queue_out  [4];
  logic [3:0]  queue_nonempty;

  assign queue_push       = beat && rx_last && mode == MODE_REQUEST;
  assign queue_push_shard = first ? rx_data[3:2] : request_shard;
  assign queue_push_entry = {first ? (rx_type == MSG_REFERENCE) : request_reference, rx_tag,
                             first ? free_slot : request_slot};

  for (genvar s = 0; s < 4; s++) begin : g_queue
    logic [21:0] storage [32];

    always_ff @(posedge clk) begin
      if (queue_push && queue_push_shard == 2'(s)) storage[queue_tail[s][4:0]] <= queue_push_entry;
    end

    assign queue_out[s]      = storage[queue_head[s][4:0]];
    assign queue_nonempty[s] = queue_head[s] != queue_tail[s];

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_head[s] <= '0;
        queue_tail[s] <= '0;
      end else begin
        if (queue_push && queue_push_shard == 2'(s)) queue_tail[s] <= queue_tail[s] + 6'd1;
        if (queue_pop[s]) queue_head[s] <= queue_head[s] + 6'd1;
      end
    end
  end

  // LOADER
  logic [3:0] candidate;
  logic [1:0] rotate;
  logic [1:0] pick;
  logic       loading;
  logic [4:0] load_slot;
  logic [3:0] read_index;
  logic [3:0] read_count;
  logic [1:0] read_shard;
  logic       read_last;
  logic       slot_release;

  always @* begin
    for (int s = 0; s < 4; s++) begin
      candidate[s] = queue_nonempty[s] && shard_free[s] && reserve_ok &&
                     (!queue_out[s][21] || release_ok[s]);
    end
    pick = rotate;
    for (int k = 3; k >= 0; k--) begin
      if (candidate[2'(rotate + 2'(k))]) pick = 2'(rotate + 2'(k));
    end
  end

  logic [8:0] pick_tail;

  always @* begin
    pick_tail = release_tail[8:0];
    for (int s = 1; s < 4; s++) if (pick == 2'(s)) pick_tail = release_tail[9*s +: 9];
  end

  // The claim is registered and dropped for one cycle after every grant, so it always names the queue head.
  logic [4:0] claim_slot;
  logic       claim_reference;

  always_ff @(posedge clk) begin
    if (rst) begin
      claim_valid <= 1'b0;
    end else begin
      claim_valid     <= !loading && !(claim_valid && claim_grant) && |candidate;
      claim_shard     <= pick;
      claim_reference <= queue_out[pick][21];
      claim_kind      <= queue_out[pick][21] ? SREQ_REFERENCE : SREQ_LOOKUP;
      claim_token     <= queue_out[pick][20:5];
      claim_qidx      <= queue_out[pick][21] ? pick_tail : QIDX_LOOKUP;
      claim_slot      <= queue_out[pick][4:0];
    end
  end

  always @* begin
    queue_pop = '0;
    if (claim_valid && claim_grant) queue_pop[claim_shard] = 1'b1;
  end

  assign buffer_read      = (claim_valid && claim_grant) || loading;
  assign buffer_read_addr = loading ? {load_slot, read_index} : {claim_slot, 4'd0};
  assign read_last        = loading && read_index == read_count - 4'd1;
  assign slot_release     = read_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      loading    <= 1'b0;
      rotate     <= '0;
      load_valid <= 1'b0;
      load_last  <= 1'b0;
    end else begin
      load_valid <= buffer_read;
      load_last  <= read_last;
      if (claim_valid && claim_grant) begin
        loading    <= 1'b1;
        load_slot  <= claim_slot;
        read_count <= claim_reference ? 4'd10 : 4'd8;
        read_index <= 4'd1;
        read_shard <= claim_shard;
        rotate     <= claim_shard + 2'd1;
        load_shard <= claim_shard;
        load_index <= 4'd0;
      end else if (loading) begin
        read_index <= read_index + 4'd1;
        load_index <= read_index;
        load_shard <= read_shard;
        if (read_last) loading <= 1'b0;
      end
    end
  end

  assign load_word = buffer_read_data;

  always_ff @(posedge clk) begin
    if (rst) slot_busy <= '0;
    else begin
      if (slot_release) slot_busy[load_slot] <= 1'b0;
      if (beat && first && mode == MODE_REQUEST) slot_busy[free_slot] <= 1'b1;
    end
  end

  // PARKED TABLE AND LANDED
  assign deref_valid   = rx_valid && mode == MODE_DEREF;
  assign deref_first   = first;
  assign deref_last    = rx_last;
  assign deref_word    = rx_data;
  assign deref_token   = rx_tag;
  assign landed_valid  = beat && mode == MODE_LANDED;
  assign landed_handle = rx_data[7:0];

  // FILL DATA
  assign fill_valid = rx_valid && mode == MODE_FILL;
  assign fill_first = first;
  assign fill_last  = rx_last;
  assign fill_tag   = rx_tag;
  assign fill_chunk = rx_sub;
  assign fill_word  = rx_data;

  // FLUSH ACKNOWLEDGEMENT AND REGISTER PACKETS
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid <= 1'b0;
      reg_valid <= 1'b0;
    end else begin
      if (ack_valid && ack_ready) ack_valid <= 1'b0;
      if (reg_valid && reg_ready) reg_valid <= 1'b0;
      if (beat && mode == MODE_ACK) begin
        case (word_index[1:0])
          2'd0:    ack_bucket  <= rx_data[29:0];
          2'd1:    ack_session <= rx_data[15:0];
          default: ack_version <= rx_data;
        endcase
        if (rx_last) ack_valid <= 1'b1;
      end
      if (beat && mode == MODE_REG) begin
        if (first) begin
          reg_tag   <= rx_tag;
          reg_write <= rx_type == MSG_REG_WRITE;
          reg_addr  <= rx_data[15:0];
          reg_data  <= '0;
        end else begin
          reg_data <= rx_data;
        end
        if (rx_last) reg_valid <= 1'b1;
      end
    end
  end

  // CREDITS
  // Several buffers of one pool can free in the same cycle, so returns are counted and paced.
  logic       malformed_beat;
  logic [1:0] request_freed;
  logic [1:0] deref_freed;
  logic [2:0] completion_freed;
  logic [5:0] request_owed;
  logic [8:0] deref_owed;
  logic [6:0] completion_owed;

  assign malformed_beat = beat && first && mode == MODE_DROP && known && rx_len != expected_len;

  always @* begin
    request_freed    = 2'(slot_release) + 2'(malformed_beat && pool == 2'(POOL_REQUEST));
    deref_freed      = 2'(deref_credit) + 2'(malformed_beat && pool == 2'(POOL_DEREFERENCE));
    completion_freed = 3'(malformed_beat && pool == 2'(POOL_COMPLETION))
                     + 3'(beat && rx_last && (mode == MODE_LANDED || mode == MODE_FILL))
                     + 3'(ack_valid && ack_ready) + 3'(reg_valid && reg_ready);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_owed    <= '0;
      deref_owed      <= '0;
      completion_owed <= '0;
      credit_return   <= '0;
    end else begin
      credit_return[POOL_REQUEST]     <= request_owed != '0;
      credit_return[POOL_DEREFERENCE] <= deref_owed != '0;
      credit_return[POOL_COMPLETION]  <= completion_owed != '0;
      request_owed    <= request_owed + 6'(request_freed) - 6'(request_owed != '0);
      deref_owed      <= deref_owed + 9'(deref_freed) - 9'(deref_owed != '0);
      completion_owed <= completion_owed + 7'(completion_freed) - 7'(completion_owed != '0);
    end
  end

  assign event_malformed = beat && first && mode == MODE_DROP && (!known || rx_len != expected_len);
  assign event_overrun   = beat && first && mode == MODE_DROP && known && rx_len == expected_len;

endmodule
