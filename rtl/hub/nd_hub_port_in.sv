// Receive side of one host port: message decode, request buffer and per-shard request queues.
module nd_hub_port_in
  import nd_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         hold,              // the tables behind the port are still being cleared
  input  logic         open,              // SESSION written: requests and dereferences have credit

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

  // REQUEST QUEUES
  output logic [3:0]   head_valid,        // per shard: a request waits
  output logic [3:0]   head_reference,    // and it is a REFERENCE
  input  logic         grant,             // the loader takes the head of one queue
  input  logic [1:0]   grant_shard,
  output logic         load_valid,        // its words follow, {token bits, word} with the token in words 0 to 3
  output logic [35:0]  load_word,
  output logic         load_last,
  output logic [35:0]  push_count,        // per shard, requests queued and taken since reset, 9 bits each
  output logic [35:0]  pop_count,

  // PARKED TABLE
  input  logic         deref_room,
  output logic         deref_valid,       // a DEREFERENCE beat taken
  output logic         deref_first,
  output logic         deref_last,
  output logic [31:0]  deref_word,
  output logic [15:0]  deref_token,
  output logic         landed_valid,
  output logic [7:0]   landed_handle,
  output logic [15:0]  landed_token,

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

  // MESSAGE DECODE
  // Applied to a beat as it enters the receive buffer; {length right, pool, class, REFERENCE, REG_WRITE}.
  // An unlisted code has no listed length, so it is malformed, and it travels in the completion pool.
  localparam int DECODE_BITS = 8;

  function automatic logic [DECODE_BITS-1:0] decode(input logic [7:0] kind, input logic [5:0] len);
    logic       known;
    logic [5:0] expected;
    logic [1:0] pool;
    logic [2:0] class_mode;
    known      = 1'b1;
    expected   = 6'd0;
    pool       = 2'(POOL_COMPLETION);
    class_mode = MODE_DROP;
    case (kind)
      MSG_LOOKUP:      begin expected = 6'd8;  pool = 2'(POOL_REQUEST);     class_mode = MODE_REQUEST; end
      MSG_REFERENCE:   begin expected = 6'd10; pool = 2'(POOL_REQUEST);     class_mode = MODE_REQUEST; end
      MSG_DEREFERENCE: begin expected = 6'd8;  pool = 2'(POOL_DEREFERENCE); class_mode = MODE_DEREF;   end
      MSG_LANDED:      begin expected = 6'd1;  class_mode = MODE_LANDED; end
      MSG_FILL_DATA:   begin expected = 6'd32; class_mode = MODE_FILL;   end
      MSG_FLUSH_ACK:   begin expected = 6'd3;  class_mode = MODE_ACK;    end
      MSG_REG_WRITE:   begin expected = 6'd2;  class_mode = MODE_REG;    end
      MSG_REG_READ:    begin expected = 6'd1;  class_mode = MODE_REG;    end
      default:         known = 1'b0;
    endcase
    return {known && len == expected, pool, class_mode, kind == MSG_REFERENCE, kind == MSG_REG_WRITE};
  endfunction

  // RECEIVE BUFFER
  // Beats enter a two-entry buffer, so rx_ready is a register and the decision below starts from flops.
  localparam int BEAT_BITS = 51 + DECODE_BITS;   // {decode, tag, sub, data, last}

  logic                 in_valid;
  logic                 in_ready;
  logic [15:0]          in_tag;
  logic [1:0]           in_sub;
  logic [31:0]          in_data;
  logic                 in_last;
  logic                 in_length_ok;
  logic [1:0]           in_pool;
  logic [2:0]           in_class;
  logic                 in_reference;
  logic                 in_reg_write;
  logic                 skid_valid;
  logic [BEAT_BITS-1:0] skid;
  logic [BEAT_BITS-1:0] arriving;
  logic                 accept;
  logic                 skid_next;
  logic                 in_fill;       // the beat belongs to a FILL_DATA message

  assign accept    = rx_valid && rx_ready;
  assign arriving  = {decode(rx_type, rx_len), rx_tag, rx_sub, rx_data, rx_last};
  assign skid_next = (in_valid && !in_ready) && (skid_valid || accept);

  // The hold comes from the ordering queues, which are placed apart from the port, so it is registered
  // here and set by the reset. It rises only in reset, so seeing it a cycle late when it falls only delays
  // the first beat.
  logic hold_q;

  (* keep *) always_ff @(posedge clk) begin
    if (rst) hold_q <= 1'b1;
    else     hold_q <= hold;
  end

  // rx_ready is one flop, cleared by the reset itself so it is low from the first reset cycle.
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk or posedge rst) begin
    if (rst) rx_ready <= 1'b0;
    else     rx_ready <= !skid_next && !hold_q;
  end
  // verilator lint_on SYNCASYNCNET

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!in_valid || in_ready) begin
      in_valid   <= skid_valid || accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
    if (!in_valid || in_ready) begin
      {in_length_ok, in_pool, in_class, in_reference, in_reg_write, in_tag, in_sub, in_data, in_last} <=
        skid_valid ? skid : arriving;
    end
    if (accept) skid <= arriving;
  end

  // DECISION
  // The first beat picks where the whole message goes; what the beat does is done a cycle later.
  logic       in_message;
  logic [2:0] mode_held;
  logic [5:0] word_index;
  logic       first;
  logic [2:0] mode;
  logic       beat;

  // free request slots: the lowest free one, found in two registered steps; a request is eight beats or
  // more, so the next one always sees the slot the last one took as busy
  logic [31:0] slot_busy;
  logic        slot_available;
  logic [4:0]  free_slot;
  logic [3:0]  group_free;
  logic [2:0]  group_first [4];

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      group_free[g]  <= ~&slot_busy[8*g +: 8];
      group_first[g] <= '0;
      for (int i = 7; i >= 0; i--) if (!slot_busy[8*g + i]) group_first[g] <= 3'(i);
    end
    slot_available <= group_free != '0;
    free_slot      <= '0;
    for (int g = 3; g >= 0; g--) if (group_free[g]) free_slot <= {2'(g), group_first[g]};
  end

  assign first = !in_message;

  always @* begin
    if (!first)                                           mode = mode_held;
    else if (!in_length_ok)                               mode = MODE_DROP;
    else if (in_class == MODE_REQUEST && !(open && slot_available)) mode = MODE_DROP;
    else if (in_class == MODE_DEREF && !(open && deref_room))       mode = MODE_DROP;
    else                                                  mode = in_class;
  end

  // An acknowledgement or register packet still on its way into its register counts as held.
  logic act_valid;
  logic [2:0] act_mode;

  // The ready leaves the room and session checks out, because a request or dereference is taken whether it
  // is kept or dropped.
  always @* begin
    if (rst || hold_q)                                          in_ready = 1'b0;
    else if (in_fill)                                           in_ready = fill_ready;
    else if (first && in_length_ok && in_class == MODE_ACK)     in_ready = !(ack_valid || (act_valid && act_mode == MODE_ACK));
    else if (first && in_length_ok && in_class == MODE_REG)     in_ready = !(reg_valid || (act_valid && act_mode == MODE_REG));
    else                                                        in_ready = 1'b1;
  end

  assign beat = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_message <= 1'b0;
      mode_held  <= MODE_DROP;
      word_index <= '0;
    end else if (beat) begin
      in_message <= !in_last;
      word_index <= in_last ? 6'd0 : word_index + 6'd1;
      if (first) mode_held <= mode;
    end
  end

  // The beat in the input register belongs to a FILL_DATA message. It is set as the beat is loaded, so the
  // fill valid leaves flops only.
  logic       load_first;
  logic [2:0] load_mode;
  logic [BEAT_BITS-1:0] loading_beat;

  always @* begin
    loading_beat = skid_valid ? skid : arriving;
    load_first   = in_valid ? in_last : first;
    load_mode    = (in_valid && first) ? mode : mode_held;
  end

  always_ff @(posedge clk) begin
    if (!in_valid || in_ready) begin
      in_fill <= load_first ? loading_beat[BEAT_BITS-1] && loading_beat[BEAT_BITS-4 -: 3] == MODE_FILL
                            : load_mode == MODE_FILL;
    end
  end

  // FILL DATA goes on at once, since its shard's ready is part of the handshake
  assign fill_valid = in_valid && in_fill && !hold_q && !rst;
  assign fill_first = first;
  assign fill_last  = in_last;
  assign fill_tag   = in_tag;
  assign fill_chunk = in_sub;
  assign fill_word  = in_data;

  // ACTION STAGE
  logic        act_first;
  logic        act_last;
  logic [5:0]  act_index;
  logic [15:0] act_tag;
  logic [31:0] act_data;
  logic        act_reference;
  logic        act_reg_write;
  logic        act_malformed;     // dropped for its type or length
  logic        act_overrun;       // dropped for want of room
  logic [1:0]  act_pool;
  logic [4:0]  act_free_slot;

  always_ff @(posedge clk) begin
    if (rst) act_valid <= 1'b0;
    else     act_valid <= beat && mode != MODE_FILL;
    act_mode      <= mode;
    act_first     <= first;
    act_last      <= in_last;
    act_index     <= word_index;
    act_tag       <= in_tag;
    act_data      <= in_data;
    act_reference <= in_reference;
    act_reg_write <= in_reg_write;
    act_malformed <= first && mode == MODE_DROP && !in_length_ok;
    act_overrun   <= first && mode == MODE_DROP && in_length_ok;
    act_pool      <= in_pool;
    act_free_slot <= free_slot;
  end

  // REQUEST BUFFER
  // 32 slots of 16 words in one block RAM, the token in bits 35:32 of words 0 to 3.
  logic        buffer_write;
  logic [8:0]  buffer_write_addr;
  logic [35:0] buffer_write_data;
  logic        buffer_read;
  logic [8:0]  buffer_read_addr;
  logic [4:0]  request_slot;
  logic [1:0]  request_shard;
  logic        request_reference;
  logic [4:0]  write_slot;
  logic        request_beat;

  assign request_beat      = act_valid && act_mode == MODE_REQUEST;
  assign write_slot        = act_first ? act_free_slot : request_slot;
  assign buffer_write      = request_beat && act_index < 6'd10;
  assign buffer_write_addr = {write_slot, act_index[3:0]};
  assign buffer_write_data = {(act_index < 6'd4) ? act_tag[4*act_index[1:0] +: 4] : 4'd0, act_data};

  nd_hub_ram #(.WIDTH(36), .DEPTH(512)) request_buffer (
    .clk(clk), .wr_en(buffer_write), .wr_addr(buffer_write_addr), .wr_data(buffer_write_data),
    .rd_en(buffer_read), .rd_addr(buffer_read_addr), .rd_data(load_word));

  always_ff @(posedge clk) begin
    if (request_beat && act_first) begin
      request_slot      <= act_free_slot;
      request_shard     <= act_data[3:2];   // fp[227:226]
      request_reference <= act_reference;
    end
  end

  // PER-SHARD QUEUES
  // One linked list of slots per shard, so one port keeps its order to each shard. The link word of a slot
  // names the next slot and whether it holds a REFERENCE.
  logic [5:0]  link_ram [32];
  logic        push;
  logic [1:0]  push_shard;
  logic [4:0]  push_slot;
  logic        push_reference;
  logic [4:0]  queue_head  [4];
  logic [4:0]  queue_tail  [4];
  logic [5:0]  queue_count [4];
  logic [5:0]  head_link;

  assign push           = request_beat && act_last;
  assign push_shard     = act_first ? act_data[3:2] : request_shard;
  assign push_slot      = write_slot;
  assign push_reference = act_first ? act_reference : request_reference;
  assign head_link      = link_ram[queue_head[grant_shard]];

  always_ff @(posedge clk) begin
    if (push && queue_count[push_shard] != '0) link_ram[queue_tail[push_shard]] <= {push_reference, push_slot};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) queue_count[s] <= '0;
      push_count <= '0;
      pop_count  <= '0;
      head_valid <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        logic pushed, popped;
        pushed = push && push_shard == 2'(s);
        popped = grant && grant_shard == 2'(s);
        queue_count[s] <= queue_count[s] + 6'(pushed) - 6'(popped);
        if (pushed) push_count[9*s +: 9] <= push_count[9*s +: 9] + 9'd1;
        if (popped) pop_count[9*s +: 9]  <= pop_count[9*s +: 9] + 9'd1;
        if (pushed) queue_tail[s] <= push_slot;
        if (pushed && (queue_count[s] == '0 || (popped && queue_count[s] == 6'd1))) begin
          queue_head[s]     <= push_slot;
          head_reference[s] <= push_reference;
        end else if (popped) begin
          queue_head[s]     <= head_link[4:0];
          head_reference[s] <= head_link[5];
        end
        head_valid[s] <= queue_count[s] + 6'(pushed) - 6'(popped) != '0;
      end
    end
  end

  // LOADER
  // A granted request streams its words from the buffer, one per cycle.
  logic       loading;
  logic [4:0] load_slot;
  logic [3:0] read_index;
  logic [3:0] read_count;
  logic       read_last;

  assign buffer_read      = loading;
  assign buffer_read_addr = {load_slot, read_index};
  assign read_last        = loading && read_index == read_count - 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      loading    <= 1'b0;
      load_valid <= 1'b0;
      load_last  <= 1'b0;
    end else begin
      load_valid <= loading;
      load_last  <= read_last;
      if (grant) begin
        loading    <= 1'b1;
        load_slot  <= queue_head[grant_shard];
        read_count <= head_reference[grant_shard] ? 4'd10 : 4'd8;
        read_index <= '0;
      end else if (loading) begin
        read_index <= read_index + 4'd1;
        if (read_last) loading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) slot_busy <= '0;
    else begin
      if (read_last) slot_busy[load_slot] <= 1'b0;
      if (request_beat && act_first) slot_busy[act_free_slot] <= 1'b1;
    end
  end

  // PARKED TABLE AND LANDED
  assign deref_valid   = act_valid && act_mode == MODE_DEREF;
  assign deref_first   = act_first;
  assign deref_last    = act_last;
  assign deref_word    = act_data;
  assign deref_token   = act_tag;
  assign landed_valid  = act_valid && act_mode == MODE_LANDED;
  assign landed_handle = act_data[7:0];
  assign landed_token  = act_tag;

  // FLUSH ACKNOWLEDGEMENT AND REGISTER PACKETS
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid <= 1'b0;
      reg_valid <= 1'b0;
    end else begin
      if (ack_valid && ack_ready) ack_valid <= 1'b0;
      if (reg_valid && reg_ready) reg_valid <= 1'b0;
      if (act_valid && act_mode == MODE_ACK) begin
        case (act_index[1:0])
          2'd0:    ack_bucket  <= act_data[29:0];
          2'd1:    ack_session <= act_data[15:0];
          default: ack_version <= act_data;
        endcase
        if (act_last) ack_valid <= 1'b1;
      end
      if (act_valid && act_mode == MODE_REG) begin
        if (act_first) begin
          reg_tag   <= act_tag;
          reg_write <= act_reg_write;
          reg_addr  <= act_data[15:0];
        end
        if (act_last) reg_valid <= 1'b1;
      end
      // REG_READ carries no data word: the flops' own reset clears it on the first beat
      if (act_valid && act_mode == MODE_REG && act_first) reg_data <= '0;
      else if (act_valid && act_mode == MODE_REG) reg_data <= act_data;
    end
  end

  // CREDITS
  // Several buffers of one pool can free in the same cycle, so returns are counted and paced. The link grants
  // no request or dereference credit of its own; the port hands out its 32 request slots and the host's 256
  // parked rows as returns once SESSION is written, because no such credit may exist before.
  logic       opened;
  logic       malformed_beat;
  logic       fill_end;
  logic       ack_taken;
  logic       reg_taken;
  logic       slot_freed;
  logic [1:0] request_freed;
  logic [1:0] deref_freed;
  logic [2:0] completion_freed;
  logic [5:0] request_owed;
  logic [8:0] deref_owed;
  logic [6:0] completion_owed;

  assign malformed_beat = act_valid && act_malformed;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_end   <= 1'b0;
      ack_taken  <= 1'b0;
      reg_taken  <= 1'b0;
      slot_freed <= 1'b0;
    end else begin
      fill_end   <= beat && in_last && mode == MODE_FILL;
      ack_taken  <= ack_valid && ack_ready;
      reg_taken  <= reg_valid && reg_ready;
      slot_freed <= read_last;
    end
  end

  always @* begin
    request_freed    = 2'(slot_freed) + 2'(malformed_beat && act_pool == 2'(POOL_REQUEST));
    deref_freed      = 2'(deref_credit) + 2'(malformed_beat && act_pool == 2'(POOL_DEREFERENCE));
    completion_freed = 3'(malformed_beat && act_pool == 2'(POOL_COMPLETION))
                     + 3'(act_valid && act_last && act_mode == MODE_LANDED) + 3'(fill_end)
                     + 3'(ack_taken) + 3'(reg_taken);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      opened          <= 1'b0;
      request_owed    <= '0;
      deref_owed      <= '0;
      completion_owed <= '0;
      credit_return   <= '0;
    end else begin
      opened <= open;
      credit_return[POOL_REQUEST]     <= request_owed != '0;
      credit_return[POOL_DEREFERENCE] <= deref_owed != '0;
      credit_return[POOL_COMPLETION]  <= completion_owed != '0;
      request_owed    <= request_owed + 6'(request_freed) - 6'(request_owed != '0) + ((open && !opened) ? 6'd32 : 6'd0);
      deref_owed      <= deref_owed + 9'(deref_freed) - 9'(deref_owed != '0) + ((open && !opened) ? 9'd256 : 9'd0);
      completion_owed <= completion_owed + 7'(completion_freed) - 7'(completion_owed != '0);
    end
  end

  assign event_malformed = act_valid && act_malformed;
  assign event_overrun   = act_valid && act_overrun;

`ifndef SYNTHESIS
  // REGISTERED DECISIONS
  always @(posedge clk) begin
    if (rst === 1'b0 && hold === 1'b1 && hold_q === 1'b0)
      $fatal(1, "%m: hold rose outside reset, but the registered hold is a cycle late");
    if (rst === 1'b0 && in_valid === 1'b1 &&
        in_fill !== (first ? in_length_ok && in_class == MODE_FILL : mode_held == MODE_FILL))
      $fatal(1, "%m: registered fill flag differs from the message mode of the beat");
  end
`endif

endmodule
