// Fill scheduler: fill tags, FILL_REQUEST offers to the ports, re-sends and FILL_DATA forwarding.
module nd_hub_fill
  import nd_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic [1:0]    link_up,
  input  logic [15:0]   now_us,
  input  logic [15:0]   timeout_us,

  // SHARD FILL REQUESTS
  input  logic [3:0]    req_valid,
  output logic [3:0]    req_ready,
  input  logic [119:0]  req_bucket,
  input  logic [55:0]   req_slot,

  // FILL_REQUEST OFFERS, taken in the cycle they are offered
  output logic [1:0]    offer_valid,
  input  logic [1:0]    offer_taken,
  output logic [31:0]   offer_tag,
  output logic [59:0]   offer_bucket,

  // FILL_DATA FROM THE PORTS
  input  logic [1:0]    data_valid,
  output logic [1:0]    data_ready,
  input  logic [1:0]    data_first,
  input  logic [1:0]    data_last,
  input  logic [31:0]   data_tag,
  input  logic [3:0]    data_chunk,
  input  logic [63:0]   data_word,

  // SHARD FILL DATA
  output logic [3:0]    fill_data_valid,
  input  logic [3:0]    fill_data_ready,
  output logic [55:0]   fill_data_slot,
  output logic [7:0]    fill_data_chunk,
  output logic [127:0]  fill_data_word,
  output logic [3:0]    fill_data_last,
  output logic [3:0]    fill_done_valid,
  input  logic [3:0]    fill_done_ready,
  output logic [55:0]   fill_done_slot,

  output logic          event_stale,
  output logic          event_duplicate,
  output logic          event_resend,
  output logic [1:0]    event_request      // offers taken this cycle, 0 to 2
);

  // ENTRIES
  // Entry e = {shard, index}, four per shard, tag {generation, e}. The scanner is the only writer of an
  // entry's state; the forwarders only mark the chunks they delivered.
  localparam logic [1:0] S_FREE    = 2'd0;
  localparam logic [1:0] S_WAIT    = 2'd1;  // FILL_REQUEST still to be offered
  localparam logic [1:0] S_OFFERED = 2'd2;  // in its port's offer register
  localparam logic [1:0] S_SENT    = 2'd3;

  logic [2:0]  status_ram [16];     // {state, port}
  logic [3:0]  mask [16];
  logic [29:0] bucket_ram [16];
  logic [13:0] slot_ram   [16];
  logic [11:0] gen_ram    [16];
  logic [15:0] time_ram   [16];

  initial begin
    for (int e = 0; e < 16; e++) begin
      gen_ram[e]    = '0;
      status_ram[e] = '0;
    end
  end

  // The table is cleared after a reset, one entry per cycle, before the scanner acts.
  logic        clearing;
  logic [3:0]  clear_index;

  // LOOKUP PORT
  // One read of the table per cycle, for a forwarder checking a first beat or else for the scanner.
  logic [1:0]  look_request;
  logic        look_forwarder;
  logic [3:0]  look_entry;
  logic [3:0]  scan;
  logic        s1_valid;
  logic        s1_forwarder;
  logic        s1_port;
  logic [3:0]  s1_entry;
  logic [1:0]  s1_state;
  logic        s1_port_field;
  logic [29:0] s1_bucket;
  logic [13:0] s1_slot;
  logic [11:0] s1_gen;
  logic        s1_expired;
  logic        s1_complete;
  logic        s1_arrived;          // every chunk of the latest tag is in, delivered or still buffered
  logic [1:0]  s1_gen_match;         // per port: the held first beat's generation matches the entry
  logic [1:0]  s1_chunk_open;        // and its chunk is neither delivered nor stored
  logic [3:0]  stored [16];        // chunks in the buffer, not yet delivered

  // The address is registered, then the read.
  logic        a_valid;
  logic        a_forwarder;
  logic        a_port;
  logic [3:0]  a_entry;
  logic        scan_wrote;           // the scanner wrote an entry in the last cycle
  logic [3:0]  scan_wrote_entry;

  always @* begin
    look_forwarder = look_request != 2'b00;
    look_entry     = scan;
    if (look_request[0])      look_entry = data_tag[3:0];
    else if (look_request[1]) look_entry = data_tag[19:16];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid  <= 1'b0;
      s1_valid <= 1'b0;
      scan     <= '0;
    end else begin
      a_valid  <= 1'b1;
      s1_valid <= a_valid;
      if (!look_forwarder) scan <= scan + 4'd1;
    end
    a_forwarder   <= look_forwarder;
    a_port        <= !look_request[0];
    a_entry       <= look_entry;
    s1_forwarder  <= a_forwarder;
    s1_port       <= a_port;
    s1_entry      <= a_entry;
    s1_state      <= status_ram[a_entry][2:1];
    s1_port_field <= status_ram[a_entry][0];
    s1_bucket     <= bucket_ram[a_entry];
    s1_slot       <= slot_ram[a_entry];
    s1_gen        <= gen_ram[a_entry];
    s1_expired    <= (now_us - time_ram[a_entry]) >= timeout_us;
    // A chunk marked meanwhile is seen on the next visit; a fill found incomplete and expired is at worst
    // requested once more.
    s1_complete   <= mask[a_entry] == 4'b1111;
    s1_arrived    <= (mask[a_entry] | stored[a_entry]) == 4'b1111;
    // A first beat is held from its look-up until it is judged, so its tag and chunk are compared here, a cycle
    // ahead of the judge, to keep the compare off the forwarder's decision path.
    for (int p = 0; p < 2; p++) begin
      s1_gen_match[p]  <= gen_ram[a_entry] == data_tag[16*p + 4 +: 12];
      s1_chunk_open[p] <= !mask[a_entry][data_chunk[2*p +: 2]] && !stored[a_entry][data_chunk[2*p +: 2]];
    end
  end

  // FORWARDERS
  // A first beat waits until its shard is free, looks up its tag, then goes to the shard or is dropped.
  localparam logic [2:0] FWD_IDLE    = 3'd0;
  localparam logic [2:0] FWD_READ    = 3'd1;   // its entry is being read
  localparam logic [2:0] FWD_LOOK    = 3'd2;   // and is judged now
  localparam logic [2:0] FWD_FORWARD = 3'd3;
  localparam logic [2:0] FWD_DROP    = 3'd4;

  logic [2:0]  forward       [2];
  logic [3:0]  forward_entry [2];
  logic [1:0]  forward_chunk [2];
  logic [1:0]  forward_void;        // the fill was re-sent meanwhile: the chunk no longer counts
  logic [1:0]  store_pending;       // the chunk's last beat was written in the last cycle
  logic [3:0]  shard_locked;
  logic        lock_port [4];
  logic [1:0]  chunk_end;
  logic [4:0]  forward_word [2];
  logic        judge_current;
  logic        judge_stale, judge_stale_q;
  logic        judge_sent;
  logic [1:0]  judge_shard;
  logic [1:0]  judge_chunk;

  always @* begin
    for (int p = 0; p < 2; p++) begin
      look_request[p] = forward[p] == FWD_IDLE && data_valid[p] && data_first[p] &&
                        !shard_locked[data_tag[16*p + 2 +: 2]] && !rst;
    end
    if (look_request[0]) look_request[1] = 1'b0;
    judge_shard   = s1_entry[3:2];
    judge_chunk   = data_chunk[2*s1_port +: 2];
    // An entry the scanner wrote while it was read is read again. A delivered chunk is marked a cycle before
    // its stored bit clears, and both are read in the same cycle, so the judge always sees one of the two.
    // The test is registered from the scanner's write and the entry being read in the cycle before.
    judge_stale   = judge_stale_q;
    judge_sent    = (s1_state == S_OFFERED || s1_state == S_SENT) && s1_gen_match[s1_port];
    judge_current = judge_sent && s1_chunk_open[s1_port];
  end

  // Chunks are written into their shard's buffer at the port's pace, so a shard that is busy or in reset
  // never holds a port's receive stream. Only two ports writing to one shard's buffer wait for each other.
  always @* begin
    data_ready = '0;
    chunk_end  = '0;
    for (int p = 0; p < 2; p++) begin
      if (forward[p] == FWD_DROP || forward[p] == FWD_FORWARD) data_ready[p] = 1'b1;
      chunk_end[p] = forward[p] == FWD_FORWARD && data_valid[p] && data_last[p];
    end
  end

  // SCANNER DECISIONS
  logic       scan_act;
  logic [1:0] scan_shard;
  logic       chosen_port;
  logic       next_port;
  logic       allocate;
  logic       resend;
  logic       to_offer;
  logic       offered_sent;
  logic       offered_lost;
  logic       complete;
  logic [1:0] offer_busy;
  logic [1:0] offer_sent;

  // The scanner and the offers see link_up a cycle late, from a register beside them, because the link ports
  // are placed at the edges. An offer is shown only while the registered view is up, so the scanner never
  // takes back an offer in the cycle it is taken. The reply queues and the flush senders keep copies of the
  // same register, and keep stops synthesis from merging them into one far from some of its loads.
  logic [1:0] port_up;

  (* keep *) always_ff @(posedge clk) begin
    if (rst) port_up <= '0;
    else     port_up <= link_up;
  end

  assign scan_act    = s1_valid && !s1_forwarder && !clearing && !rst;
  assign scan_shard  = s1_entry[3:2];
  assign chosen_port = (port_up == 2'b11) ? next_port : (port_up == 2'b10);

  always @* begin
    allocate     = scan_act && s1_state == S_FREE && req_valid[scan_shard];
    to_offer     = scan_act && s1_state == S_WAIT && port_up[s1_port_field] && !offer_busy[s1_port_field];
    offered_sent = scan_act && s1_state == S_OFFERED && offer_sent[s1_port_field];
    offered_lost = scan_act && s1_state == S_OFFERED && !offer_sent[s1_port_field] && !port_up[s1_port_field];
    complete     = scan_act && s1_state == S_SENT && s1_complete && !fill_done_valid[scan_shard];
    // A fill whose four chunks are all in the hub is complete, although the shard may not have taken them yet,
    // so neither a time-out nor a lost port requests it again.
    resend       = scan_act && s1_state == S_SENT && !s1_arrived &&
                   (!port_up[s1_port_field] || s1_expired);
    req_ready = '0;
    req_ready[scan_shard] = allocate;
  end

  logic       status_write;
  logic [2:0] status_value;

  always @* begin
    status_write = 1'b1;
    status_value = {s1_state, s1_port_field};
    if (allocate)          status_value = {S_WAIT, chosen_port};
    else if (to_offer)     status_value = {S_OFFERED, s1_port_field};
    else if (offered_sent) status_value = {S_SENT, s1_port_field};
    else if (offered_lost) status_value = {S_WAIT, s1_port_field};
    else if (complete)     status_value = {S_FREE, s1_port_field};
    else if (resend)       status_value = {S_WAIT, port_up[!s1_port_field] ? !s1_port_field : s1_port_field};
    else if (scan_act && s1_state == S_WAIT && !port_up[s1_port_field] && port_up[!s1_port_field])
                           status_value = {S_WAIT, !s1_port_field};
    else                   status_write = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (clearing) status_ram[clear_index] <= '0;
    else if (status_write) status_ram[s1_entry] <= status_value;
    scan_wrote_entry <= s1_entry;
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      bucket_ram[s1_entry] <= req_bucket[30*scan_shard +: 30];
      slot_ram[s1_entry]   <= req_slot[14*scan_shard +: 14];
    end
    if (allocate || resend) gen_ram[s1_entry] <= s1_gen + 12'd1;
    if (offered_sent) time_ram[s1_entry] <= now_us;
  end

  // offer registers, one per port
  logic [15:0] offer_tag_held    [2];
  logic [29:0] offer_bucket_held [2];

  always @* begin
    for (int p = 0; p < 2; p++) begin
      offer_valid[p]           = offer_busy[p] && !offer_sent[p] && port_up[p];
      offer_tag[16*p +: 16]    = offer_tag_held[p];
      offer_bucket[30*p +: 30] = offer_bucket_held[p];
    end
  end

  // CHUNK BUFFERS
  // One block RAM per shard, 16 chunks at {entry index, chunk, word}. Writes are registered.
  logic [3:0]  write_valid;
  logic [8:0]  write_addr [4];
  logic [31:0] write_data [4];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      write_valid[s] <= !rst && shard_locked[s] && forward[lock_port[s]] == FWD_FORWARD && data_valid[lock_port[s]];
      write_addr[s]  <= {forward_entry[lock_port[s]][1:0], forward_chunk[lock_port[s]], forward_word[lock_port[s]]};
      write_data[s]  <= data_word[32*lock_port[s] +: 32];
    end
    for (int p = 0; p < 2; p++) begin
      if (forward[p] != FWD_FORWARD) forward_word[p] <= '0;
      else if (data_valid[p]) forward_word[p] <= forward_word[p] + 5'd1;
    end
  end

  // DELIVERY
  // Each shard takes its stored chunks one at a time. The block RAM output is one stage and the shard
  // register the next, so the shard's ready only steers loads.
  logic [3:0]  deliver_busy;
  logic [1:0]  deliver_index [4];
  logic [1:0]  deliver_chunk [4];
  logic [4:0]  deliver_word  [4];
  logic [3:0]  deliver_reading;
  logic [3:0]  deliver_void;
  logic [3:0]  deliver_end, deliver_end_q, deliver_end_qq;
  logic [3:0]  ram_valid, ram_last, ram_read, load_out;
  logic [31:0] ram_data [4];
  logic [15:0] candidates [4];
  logic [3:0]  pick_any;
  logic [3:0]  pick_slot [4];

  for (genvar s = 0; s < 4; s++) begin : g_buffer
    nd_hub_ram #(.WIDTH(32), .DEPTH(512)) chunk_buffer (
      .clk(clk), .wr_en(write_valid[s]), .wr_addr(write_addr[s]), .wr_data(write_data[s]),
      .rd_en(ram_read[s]), .rd_addr({deliver_index[s], deliver_chunk[s], deliver_word[s]}), .rd_data(ram_data[s]));
  end

  always @* begin
    for (int s = 0; s < 4; s++) begin
      candidates[s] = {stored[4*s + 3], stored[4*s + 2], stored[4*s + 1], stored[4*s]};
      pick_any[s]   = candidates[s] != '0;
      pick_slot[s]  = '0;
      for (int k = 15; k >= 0; k--) if (candidates[s][k]) pick_slot[s] = 4'(k);
      load_out[s]    = ram_valid[s] && (!fill_data_valid[s] || fill_data_ready[s]);
      ram_read[s]    = deliver_reading[s] && (!ram_valid[s] || load_out[s]);
      deliver_end[s] = fill_data_valid[s] && fill_data_ready[s] && fill_data_last[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      deliver_busy    <= '0;
      deliver_reading <= '0;
      deliver_end_q   <= '0;
      deliver_end_qq  <= '0;
      ram_valid       <= '0;
      fill_data_valid <= '0;
    end else begin
      deliver_end_q  <= deliver_end;
      deliver_end_qq <= deliver_end_q;
      for (int s = 0; s < 4; s++) begin
        if (!deliver_busy[s] && pick_any[s]) begin
          deliver_busy[s]    <= 1'b1;
          deliver_reading[s] <= 1'b1;
          deliver_index[s]   <= pick_slot[s][3:2];
          deliver_chunk[s]   <= pick_slot[s][1:0];
          deliver_word[s]    <= '0;
          deliver_void[s]    <= 1'b0;
          fill_data_slot[14*s +: 14] <= slot_ram[{2'(s), pick_slot[s][3:2]}];
          fill_data_chunk[2*s +: 2]  <= pick_slot[s][1:0];
        end
        if (resend && s1_entry == {2'(s), deliver_index[s]}) deliver_void[s] <= 1'b1;
        if (ram_read[s]) begin
          deliver_word[s] <= deliver_word[s] + 5'd1;
          ram_last[s]     <= deliver_word[s] == 5'd31;
          if (deliver_word[s] == 5'd31) deliver_reading[s] <= 1'b0;
        end
        ram_valid[s] <= ram_read[s] || (ram_valid[s] && !load_out[s]);
        if (load_out[s]) begin
          fill_data_valid[s]         <= 1'b1;
          fill_data_word[32*s +: 32] <= ram_data[s];
          fill_data_last[s]          <= ram_last[s];
        end else if (fill_data_ready[s]) begin
          fill_data_valid[s] <= 1'b0;
        end
        if (deliver_end_qq[s]) deliver_busy[s] <= 1'b0;
      end
    end
  end

  // STATE UPDATES
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing        <= 1'b1;
      clear_index     <= '0;
      forward[0]      <= FWD_IDLE;
      forward[1]      <= FWD_IDLE;
      for (int e = 0; e < 16; e++) stored[e] <= '0;
      scan_wrote      <= 1'b0;
      judge_stale_q   <= 1'b0;
      shard_locked    <= '0;
      store_pending   <= '0;
      next_port       <= 1'b0;
      offer_busy      <= '0;
      offer_sent      <= '0;
      fill_done_valid <= '0;
      event_stale     <= 1'b0;
      event_duplicate <= 1'b0;
      event_resend    <= 1'b0;
      event_request   <= '0;
    end else begin
      event_stale     <= 1'b0;
      event_duplicate <= 1'b0;
      event_resend    <= resend;
      event_request   <= 2'(offer_taken[0] && offer_valid[0]) + 2'(offer_taken[1] && offer_valid[1]);
      scan_wrote      <= status_write || allocate || resend;
      judge_stale_q   <= (status_write || allocate || resend) && a_entry == s1_entry;
      if (clearing) begin
        clear_index <= clear_index + 4'd1;
        if (clear_index == 4'd15) clearing <= 1'b0;
      end

      // forwarders
      for (int p = 0; p < 2; p++) begin
        case (forward[p])
          FWD_IDLE: if (look_request[p]) forward[p] <= FWD_READ;
          FWD_READ: forward[p] <= FWD_LOOK;
          FWD_LOOK: begin
            if (judge_stale) begin
              forward[p] <= FWD_IDLE;
            end else if (!judge_sent || !judge_current) begin
              forward[p]      <= FWD_DROP;
              event_stale     <= !judge_sent;
              event_duplicate <= judge_sent;
            end else if (shard_locked[judge_shard]) begin
              forward[p] <= FWD_IDLE;
            end else begin
              forward[p]         <= FWD_FORWARD;
              forward_entry[p]   <= s1_entry;
              forward_chunk[p]   <= judge_chunk;
              forward_void[p]    <= 1'b0;
              shard_locked[judge_shard] <= 1'b1;
              lock_port[judge_shard]    <= p[0];
            end
          end
          FWD_FORWARD: begin
            if (resend && s1_entry == forward_entry[p]) forward_void[p] <= 1'b1;
            if (chunk_end[p]) forward[p] <= FWD_IDLE;
          end
          default: if (data_valid[p] && data_last[p]) forward[p] <= FWD_IDLE;
        endcase
      end

      // A buffered chunk is stored a cycle after its last beat, so the port's valid reaches only the pending
      // flag and not the 64 store enables. Its shard stays locked until then, so no other FILL_DATA beat is
      // judged while the chunk is neither stored nor marked. It is stored unless its fill was sent again
      // meanwhile; a delivered one is marked a cycle after it left, unless its fill was sent again meanwhile,
      // and leaves the store a cycle after that.
      store_pending <= chunk_end;
      for (int p = 0; p < 2; p++) begin
        if (store_pending[p]) begin
          shard_locked[forward_entry[p][3:2]] <= 1'b0;
          if (!forward_void[p] && !(resend && s1_entry == forward_entry[p]))
            stored[forward_entry[p]][forward_chunk[p]] <= 1'b1;
        end
      end
      for (int s = 0; s < 4; s++) begin
        if (deliver_end_q[s] && !deliver_void[s] && !(resend && s1_entry == {2'(s), deliver_index[s]}))
          mask[{2'(s), deliver_index[s]}][deliver_chunk[s]] <= 1'b1;
        if (deliver_end_qq[s]) stored[{2'(s), deliver_index[s]}][deliver_chunk[s]] <= 1'b0;
      end

      // offers taken by the block ports
      for (int p = 0; p < 2; p++) if (offer_taken[p] && offer_valid[p]) offer_sent[p] <= 1'b1;
      fill_done_valid <= fill_done_valid & ~fill_done_ready;

      // scanner
      if (allocate) begin
        mask[s1_entry]   <= '0;
        stored[s1_entry] <= '0;
        next_port      <= !next_port;
      end
      if (to_offer) begin
        offer_busy[s1_port_field]        <= 1'b1;
        offer_sent[s1_port_field]        <= 1'b0;
        offer_tag_held[s1_port_field]    <= {s1_gen, s1_entry};
        offer_bucket_held[s1_port_field] <= s1_bucket;
      end
      if (offered_sent || offered_lost) begin
        offer_busy[s1_port_field] <= 1'b0;
        offer_sent[s1_port_field] <= 1'b0;
      end
      if (complete) begin
        for (int s = 0; s < 4; s++) begin
          if (scan_shard == 2'(s)) begin
            fill_done_valid[s]         <= 1'b1;
            fill_done_slot[14*s +: 14] <= s1_slot;
          end
        end
      end
      if (resend) begin
        mask[s1_entry]   <= '0;
        stored[s1_entry] <= '0;
      end
    end
  end

`ifndef SYNTHESIS
  // REGISTERED PORT VIEW AND PENDING STORE
  logic [1:0] link_up_before;

  always @(posedge clk) begin
    if (rst === 1'b0 && judge_stale_q !== (scan_wrote && scan_wrote_entry == s1_entry))
      $fatal(1, "%m: registered stale test differs from the scanner's last write");
    if (rst === 1'b0 && port_up !== link_up_before)
      $fatal(1, "%m: registered port view differs from link_up of the cycle before");
    link_up_before <= rst ? 2'b00 : link_up;
    for (int p = 0; p < 2; p++) begin
      if (rst === 1'b0 && store_pending[p] === 1'b1 &&
          (!shard_locked[forward_entry[p][3:2]] || lock_port[forward_entry[p][3:2]] !== p[0]))
        $fatal(1, "%m: chunk of port %0d stored after its shard was unlocked", p);
    end
  end
`endif

endmodule
