// Flush scheduler: in-flight table, page buffers, FLUSH frames and fill requests on the block ports.
module nd_hub_flush
  import nd_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic [1:0]    link_up,
  input  logic [1:0]    port_enable,       // link up and the NOTICE owed, if any, already sent
  input  logic [1:0]    peer_reset,        // the peer restarted its link layer: a partial image is gone there
  input  logic [15:0]   now_us,
  input  logic [15:0]   timeout_us,

  // SHARD FLUSH STREAMS
  input  logic [3:0]    flush_valid,
  output logic [3:0]    flush_ready,
  input  logic [3:0]    flush_first,
  input  logic [3:0]    flush_last,
  input  logic [3:0]    flush_resend,
  input  logic [55:0]   flush_slot,
  input  logic [119:0]  flush_bucket,
  input  logic [127:0]  flush_word,
  output logic [3:0]    resend_valid,
  input  logic [3:0]    resend_ready,
  output logic [55:0]   resend_slot,

  // ACKNOWLEDGEMENTS, matched by bucket, session and version only
  input  logic [1:0]    ack_valid,
  output logic [1:0]    ack_ready,
  input  logic [59:0]   ack_bucket,
  input  logic [31:0]   ack_session,
  input  logic [63:0]   ack_version,
  output logic [3:0]    shard_ack_valid,
  input  logic [3:0]    shard_ack_ready,
  output logic [119:0]  shard_ack_bucket,
  output logic [63:0]   shard_ack_session,
  output logic [127:0]  shard_ack_version,
  input  logic [3:0]    ack_result_valid,
  input  logic [3:0]    ack_merged,

  // FILL REQUESTS
  input  logic [1:0]    offer_valid,
  output logic [1:0]    offer_taken,
  input  logic [31:0]   offer_tag,
  input  logic [59:0]   offer_bucket,

  // BLOCK PORTS
  output logic [1:0]    blk_valid,
  input  logic [1:0]    blk_ready,
  output logic [15:0]   blk_type,
  output logic [3:0]    blk_sub,
  output logic [31:0]   blk_tag,
  output logic [11:0]   blk_len,
  output logic [63:0]   blk_data,
  output logic [1:0]    blk_last,

  output logic [1:0]    event_sent,        // images ended this cycle, 0 to 2
  output logic [2:0]    event_resend,      // copies ended this cycle, 0 to 2
  output logic          event_discard,
  output logic [2:0]    event_ack          // 0 to 4
);

  // IN-FLIGHT TABLE
  // Entry e = {shard, index} is one block RAM word, and the flush tag is e itself: acknowledgements are matched
  // by bucket, so the tag only has to differ from every other flush in progress. Only the scanner and the
  // stream lock write the table.
  localparam logic [2:0] E_FREE      = 3'd0;
  localparam logic [2:0] E_HUB       = 3'd1;  // image in a page buffer
  localparam logic [2:0] E_HUB_ACKED = 3'd2;  // merged while its image is still in the hub
  localparam logic [2:0] E_SENT      = 3'd3;  // waiting for the acknowledgement
  localparam logic [2:0] E_RESEND    = 3'd4;  // the shard must stream the snapshot again
  localparam logic [2:0] E_WAITING   = 3'd5;  // re-send asked for, image not yet streaming
  localparam logic [2:0] E_DEFERRED  = 3'd6;  // new image taken off the stream unsent, to be streamed again
  localparam logic [2:0] E_DEFER_ASK = 3'd7;  // deferred image asked for again

  localparam int F_TIME   = 0;
  localparam int F_BUCKET = 16;   // bucket[29:2], the shard being the entry's
  localparam int F_SLOT   = 44;
  localparam int F_BUFFER = 58;
  localparam int F_PORT   = 60;
  localparam int F_STATE  = 61;
  localparam int W_ENTRY  = 64;

  logic               table_write;
  logic [5:0]         table_write_addr;
  logic [W_ENTRY-1:0] table_write_data;
  logic [5:0]         table_read_addr;
  logic [W_ENTRY-1:0] table_read_data;

  nd_hub_ram #(.WIDTH(W_ENTRY), .DEPTH(64)) entry_table (
    .clk(clk), .wr_en(table_write), .wr_addr(table_write_addr), .wr_data(table_write_data),
    .rd_en(1'b1), .rd_addr(table_read_addr), .rd_data(table_read_data));

  // PAGE BUFFERS
  localparam logic [2:0] B_FREE    = 3'd0;
  localparam logic [2:0] B_LOADING = 3'd1;
  localparam logic [2:0] B_QUEUED  = 3'd2;
  localparam logic [2:0] B_SENDING = 3'd3;
  localparam logic [2:0] B_OUT     = 3'd4;   // all four frames taken by the port

  localparam int BUFFERS = 4;

  logic [2:0] bstate [BUFFERS];
  logic       bport  [BUFFERS];
  logic       bcopy  [BUFFERS];    // holds a copy sent again from the snapshot slot
  logic [5:0] bentry [BUFFERS];
  logic       buffer_any;
  logic       buffer_soon;         // a buffer is free or sent out, so free within a scanner lap
  logic       copy_room_two;       // two buffers neither kept for a lost port nor holding a waiting new image
  logic       copy_room_three;
  logic       copies_overdue;      // a port held for its whole wait, so new images flow until no copy is owed
  logic [1:0] buffer_free;
  // buffer state changes registered for the next cycle
  logic       lock_event;
  logic [1:0] lock_event_buffer;
  logic [5:0] lock_event_entry;
  logic       lock_event_copy;
  logic [1:0] abort_event;
  logic [1:0] abort_event_buffer [2];
  logic       free_event;
  logic [1:0] free_event_buffer;
  logic       detach_event;          // the buffer now belongs to its sender alone
  logic [3:0] detached;
  logic [1:0] start_event;         // a sender started a buffer in the last cycle
  logic [1:0] start_event_buffer [2];
  logic       queue_port;
  logic [3:0] port_load [2];

  always @* begin
    buffer_free = '0;
    for (int b = BUFFERS - 1; b >= 0; b--) if (bstate[b] == B_FREE) buffer_free = 2'(b);
  end

  // Free buffer counts for the acceptance are a cycle old. Only a lock takes a buffer, and the stream it starts
  // keeps the next plan more than a hundred cycles away.
  always_ff @(posedge clk) begin
    logic any, two, three;
    any   = 1'b0;
    two   = 1'b0;
    three = 1'b0;
    buffer_any  <= 1'b0;
    buffer_soon <= 1'b0;
    for (int b = BUFFERS - 1; b >= 0; b--) begin
      if (bstate[b] == B_FREE) buffer_any <= 1'b1;
      if (bstate[b] == B_FREE || bstate[b] == B_OUT) buffer_soon <= 1'b1;
      if (!(bstate[b] == B_SENDING && !link_up[bport[b]]) &&
          !((bstate[b] == B_LOADING || bstate[b] == B_QUEUED) && !bcopy[b])) begin
        three = two;
        two   = any;
        any   = 1'b1;
      end
    end
    copy_room_two   <= two;
    copy_room_three <= three;
  end

  // images waiting or leaving on each port, a cycle old
  logic [3:0] port_count [2];

  always @* begin
    port_count[0] = '0;
    port_count[1] = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      if ((bstate[b] == B_QUEUED || bstate[b] == B_SENDING) && !bport[b]) port_count[0] = port_count[0] + 4'd1;
      if ((bstate[b] == B_QUEUED || bstate[b] == B_SENDING) &&  bport[b]) port_count[1] = port_count[1] + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    port_load[0] <= port_count[0];
    port_load[1] <= port_count[1];
  end

  logic        ram_write;
  logic [8:0]  ram_write_addr;
  logic [31:0] ram_write_data;
  logic        ram_read;
  logic [8:0]  ram_read_addr;
  logic [31:0] ram_read_data;

  nd_hub_ram #(.WIDTH(32), .DEPTH(512)) page_buffers (
    .clk(clk), .wr_en(ram_write), .wr_addr(ram_write_addr), .wr_data(ram_write_data),
    .rd_en(ram_read), .rd_addr(ram_read_addr), .rd_data(ram_read_data));

  // RE-SEND REQUESTS
  // Two may be open per shard, so a shard holds its next re-send while it makes a copy and takes no snapshot
  // between the copies of a lost port. Requests still leave one at a time on each shard's resend_valid.
  localparam int RESENDS     = 2;
  localparam int RESEND_BITS = 1;

  logic [RESENDS-1:0] resend_open  [4];            // asked for, its copy not yet locked
  logic [RESENDS-1:0] resend_first [4];            // a deferred image, never sent
  logic [3:0]         resend_index [4][RESENDS];
  logic [13:0]        resend_want  [4][RESENDS];
  logic               resend_port  [4][RESENDS];   // port the flush last left on
  logic [3:0]         copy_pending;                // a copy is owed, not counting deferred images
  logic [13:0]        resend_slot_held [4];

  always @* begin
    for (int s = 0; s < 4; s++) begin
      resend_slot[14*s +: 14] = resend_slot_held[s];
      copy_pending[s]         = (resend_open[s] & ~resend_first[s]) != '0;
    end
  end

  // FREE ENTRIES
  // The scanner leaves one free entry per shard for the next new flush.
  logic [3:0] spare_valid;
  logic [3:0] spare_index [4];
  logic       spare_offer;
  logic [1:0] spare_shard;
  logic [3:0] spare_entry;

  // The table is cleared after a reset, and the scanner acts again only once every entry it holds was read
  // after its clearing.
  logic       clearing;
  logic [6:0] clear_index;

  // STREAM LOCK
  // A first beat is chosen in one cycle and locked in the next; only the lock takes entries and buffers.
  logic        plan;
  logic [1:0]  plan_shard;
  logic [1:0]  stream_rotate;
  logic        stream_active;

  logic        lock;
  logic [1:0]  lock_shard;
  logic        lock_new;
  logic        lock_match;
  logic [3:0]  lock_index;
  logic [1:0]  lock_buffer;
  logic [13:0] lock_slot;
  logic [27:0] lock_bucket;
  logic        lock_take;
  logic        lock_pending;        // the re-send was still asked for when its beat was chosen
  logic        lock_first;          // the re-send is of a deferred image
  logic        lock_defer;          // taken off the stream without a buffer
  logic        lock_first_image;
  logic [RESEND_BITS-1:0] lock_element;
  logic        drop_event;          // the scanner gave up a re-send in the last cycle
  logic [1:0]  drop_event_shard;
  logic [RESEND_BITS-1:0] drop_event_element;
  logic [5:0]  lock_entry;

  // The acceptance of each shard's first beat is registered, and the beat holds still meanwhile. A re-sent
  // image that no longer matches its request is taken and dropped.
  logic [3:0] acceptable;
  logic [3:0] candidate;           // acceptable and of the most preferred kind
  logic [3:0] deferral;            // would be taken off the stream
  logic [3:0] resend_match;
  logic [3:0] slot_match;
  logic [3:0] slot_first;
  logic [RESEND_BITS-1:0] slot_element [4];
  logic [RESEND_BITS-1:0] match_element [4];
  logic       buffer_ahead;

  assign buffer_ahead = buffer_any && copy_room_three;

  always @* begin
    for (int s = 0; s < 4; s++) begin
      slot_match[s]   = 1'b0;
      slot_element[s] = '0;
      for (int k = RESENDS - 1; k >= 0; k--) begin
        if (resend_open[s][k] && resend_want[s][k] == flush_slot[14*s +: 14]) begin
          slot_match[s]   = 1'b1;
          slot_element[s] = RESEND_BITS'(k);
        end
      end
      slot_first[s] = resend_first[s][slot_element[s]];
    end
  end

  // While a copy is owed, the stream takes no new image of a shard that owes none, so a copy reaching its stream
  // head never waits for one. A new image that a copy of its own shard waits behind takes a buffer only if two
  // others stay free, sent out, being sent on a live port or holding copies, so the copies keep two buffers and
  // each loads while the one before it is sent. Otherwise it is taken off the stream and asked for again once no
  // copy is owed. A deferred image streamed again is taken like a copy.
  logic [3:0] head_new, accept_next, copy_next, ahead_next, deferral_next;

  always @* begin
    for (int s = 0; s < 4; s++) begin
      head_new[s]      = flush_valid[s] && flush_first[s] && !flush_resend[s];
      accept_next[s]   = flush_valid[s] && flush_first[s] && !flush_ready[s] &&
                         (flush_resend[s] ? (!slot_match[s] || buffer_any) :
                                            (spare_valid[s] && (copy_pending == '0 || copies_overdue ? buffer_any :
                                                                copy_pending[s])));
      copy_next[s]     = accept_next[s] && flush_resend[s];
      ahead_next[s]    = accept_next[s] && !flush_resend[s] && copy_pending[s];
      deferral_next[s] = head_new[s] && copy_pending[s] && !buffer_ahead && !copies_overdue;
    end
  end

  // Copies for a lost port go first, so a new image never holds the stream or the buffers a copy needs. A shard
  // whose copy waits behind a new image comes next, since its stream gives the copy only after that image. The
  // preferred shards are registered, so the plan is one rotation.
  always_ff @(posedge clk) begin
    acceptable <= accept_next;
    candidate  <= (copy_next != '0) ? copy_next : (ahead_next != '0) ? ahead_next : accept_next;
    deferral   <= deferral_next;
    for (int s = 0; s < 4; s++) begin
      resend_match[s]  <= slot_match[s];
      match_element[s] <= slot_element[s];
    end
  end

  always @* begin
    plan       = !stream_active && !lock && !clearing && !rst && acceptable != '0;
    plan_shard = stream_rotate;
    for (int k = 3; k >= 0; k--) begin
      if (candidate[2'(stream_rotate + 2'(k))]) plan_shard = 2'(stream_rotate + 2'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) lock <= 1'b0;
    else     lock <= plan;
    lock_shard   <= plan_shard;
    lock_new     <= !flush_resend[plan_shard];
    lock_match   <= resend_match[plan_shard];
    lock_element <= match_element[plan_shard];
    lock_pending <= resend_open[plan_shard][match_element[plan_shard]];
    lock_first   <= resend_first[plan_shard][match_element[plan_shard]];
    lock_defer   <= deferral[plan_shard];
    lock_index   <= spare_index[plan_shard];
    lock_buffer  <= buffer_free;
    for (int s = 0; s < 4; s++) begin
      if (plan_shard == 2'(s)) begin
        lock_slot   <= flush_slot[14*s +: 14];
        lock_bucket <= flush_bucket[30*s + 2 +: 28];
      end
    end
  end

  // A re-send is matched again in case the scanner gave it up meanwhile: the pending flag is taken when the
  // beat is chosen, and a give-up in that cycle is seen as a registered event. The scanner acts in no lock
  // cycle, so it cannot give it up in the lock cycle itself.
  assign lock_take  = lock && (lock_new || (lock_match && lock_pending &&
                                            !(drop_event && drop_event_shard == lock_shard &&
                                              drop_event_element == lock_element)));
  assign lock_entry = {lock_shard, lock_new ? lock_index : resend_index[lock_shard][lock_element]};
  assign lock_first_image = lock_new || (lock_match && lock_first);

  // STREAM IN
  logic [1:0] stream_shard;
  logic [1:0] stream_buffer;
  logic       stream_discard;
  logic       stream_defer;
  logic       stream_port_fixed;
  logic       stream_port;
  logic [6:0] stream_index;
  logic       stream_beat;
  logic       stream_end;
  logic       stream_done;
  logic       next_port;
  logic       chosen_port;

  always @* begin
    flush_ready = '0;
    if (stream_active) flush_ready[stream_shard] = 1'b1;
  end

  assign stream_beat = stream_active && flush_valid[stream_shard];
  assign stream_end  = stream_beat && flush_last[stream_shard];

  // images go to the port with fewer waiting, re-sends to their own port while it is up
  always @* begin
    if (link_up == 2'b11) chosen_port = (port_load[0] == port_load[1]) ? next_port : (port_load[1] < port_load[0]);
    else                  chosen_port = link_up[1];
  end

  always_ff @(posedge clk) begin
    ram_write      <= stream_beat && !stream_discard;
    ram_write_addr <= {stream_buffer, stream_index};
    ram_write_data <= flush_word[32*stream_shard +: 32];
  end

  // ACKNOWLEDGEMENTS
  // One at a time: held for its shard, its result awaited and, when merged, matched by the scanner against
  // every entry of the shard.
  localparam logic [1:0] A_IDLE  = 2'd0;
  localparam logic [1:0] A_HELD  = 2'd1;
  localparam logic [1:0] A_WAIT  = 2'd2;
  localparam logic [1:0] A_MATCH = 2'd3;

  logic [1:0]  ack_state;
  logic [1:0]  ack_target;
  logic [29:0] ack_held_bucket;
  logic [15:0] ack_held_session;
  logic [31:0] ack_held_version;
  logic [5:0]  ack_visits;
  logic        ack_pick;
  logic        ack_done;

  assign ack_pick     = !ack_valid[0];
  assign ack_ready[0] = ack_state == A_IDLE && !rst;
  assign ack_ready[1] = ack_state == A_IDLE && !rst && !ack_valid[0];

  always @* begin
    for (int s = 0; s < 4; s++) begin
      shard_ack_bucket[30*s +: 30]  = ack_held_bucket;
      shard_ack_session[16*s +: 16] = ack_held_session;
      shard_ack_version[32*s +: 32] = ack_held_version;
    end
  end

  // SCANNER
  // Four stages: read an entry, register the block RAM word, judge it against registered facts, write it
  // back. An entry the lock wrote while it was in the pipe is left for the next lap.
  logic [5:0]         scan_read;
  logic [5:0]         scan_word;
  logic [5:0]         scan_judge;
  logic [5:0]         scan_act;
  logic               lock_wrote_1, lock_wrote_2;
  logic [5:0]         lock_entry_1, lock_entry_2;
  logic [W_ENTRY-1:0] judge_word;
  logic [W_ENTRY-1:0] act_word;
  logic [2:0]         act_state;
  logic               act_port;
  logic [1:0]         act_buffer;
  logic               act_expired;
  logic               act_match;
  logic               act_stale;
  logic               act_commit;
  logic [1:0]         act_shard;
  logic [2:0]         act_bstate;
  logic               act_bport;
  logic               act_bcopy;
  logic               act_evict;          // copies are owed and fewer than two buffers are left to them
  logic [1:0]         evict_gap;          // cycles until an eviction shows in the buffer counts
  logic               act_port_down;
  logic               act_bport_down;     // the port that is sending the entry's image is down
  logic               act_resend_free;
  logic               act_resend_idle;    // no copy is owed and the shard has no re-send open or being asked
  logic [RESEND_BITS-1:0] ask_element;    // a free re-send slot of the entry's shard
  logic [RESEND_BITS-1:0] drop_element;   // the open re-send of the entry, if any
  logic               act_drop_hit;
  logic               asked;              // a re-send was asked for in the last cycle
  logic [1:0]         asked_shard;

  assign table_read_addr = scan_read;
  assign act_shard       = scan_act[5:4];

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_read    <= '0;
      lock_wrote_1 <= 1'b0;
      lock_wrote_2 <= 1'b0;
    end else begin
      scan_read    <= scan_read + 6'd1;
      lock_wrote_1 <= lock_take;
      lock_wrote_2 <= lock_wrote_1;
    end
    scan_word    <= scan_read;
    scan_judge   <= scan_word;
    scan_act     <= scan_judge;
    lock_entry_1 <= lock_entry;
    lock_entry_2 <= lock_entry_1;
    judge_word   <= table_read_data;

    // judge
    act_word    <= judge_word;
    act_state   <= judge_word[F_STATE +: 3];
    act_port    <= judge_word[F_PORT];
    act_buffer  <= judge_word[F_BUFFER +: 2];
    act_bstate  <= bstate[judge_word[F_BUFFER +: 2]];
    act_bport   <= bport[judge_word[F_BUFFER +: 2]];
    act_bcopy   <= bcopy[judge_word[F_BUFFER +: 2]];
    act_evict   <= copy_pending != '0 && !copy_room_two && !copies_overdue;
    act_expired <= (now_us - judge_word[F_TIME +: 16]) >= timeout_us;
    act_match   <= ack_state == A_MATCH && !ack_done && ack_target == scan_judge[5:4] &&
                   ack_held_bucket[29:2] == judge_word[F_BUCKET +: 28];
    act_stale   <= (lock_take && lock_entry == scan_judge) || (lock_wrote_1 && lock_entry_1 == scan_judge) ||
                   (lock_wrote_2 && lock_entry_2 == scan_judge);
    // Facts a cycle old are good enough here: a port lost meanwhile is seen on the next lap, and a re-send
    // asked for in the last cycle is excluded when acting.
    act_port_down   <= !link_up[judge_word[F_PORT]];
    act_bport_down  <= !link_up[bport[judge_word[F_BUFFER +: 2]]];
    act_resend_free <= !resend_valid[scan_judge[5:4]] && resend_open[scan_judge[5:4]] != '1 && link_up != 2'b00;
    act_resend_idle <= !resend_valid[scan_judge[5:4]] && resend_open[scan_judge[5:4]] == '0 &&
                       (copy_pending == '0 || copies_overdue) &&
                       link_up != 2'b00;
    act_drop_hit    <= 1'b0;
    for (int k = RESENDS - 1; k >= 0; k--) begin
      if (!resend_open[scan_judge[5:4]][k]) ask_element <= RESEND_BITS'(k);
      if (resend_open[scan_judge[5:4]][k] && resend_index[scan_judge[5:4]][k] == scan_judge[3:0]) begin
        drop_element <= RESEND_BITS'(k);
        act_drop_hit <= 1'b1;
      end
    end
  end

  // act
  logic [2:0] next_state;
  logic       next_port_field;
  logic       set_time;
  logic       free_buffer;
  logic       detach_buffer;
  logic       ask_resend;
  logic       drop_resend;
  logic       take_result;
  logic       evict;
  logic [1:0] image_start;
  logic [1:0] start_buffer [2];
  logic [1:0] queued_any_q;        // each port's registered pick of a queued buffer
  logic [1:0] start_pick [2];
  logic       drop_hit;
  logic       queued_unpicked;     // the entry's buffer waits and no sender has picked or started it

  // A re-send judged open is closed meanwhile only by its lock, which is checked again here.
  assign drop_hit = act_drop_hit && resend_open[act_shard][drop_element];

  assign queued_unpicked = act_bstate == B_QUEUED &&
                           !(start_event[0] && start_event_buffer[0] == act_buffer) &&
                           !(start_event[1] && start_event_buffer[1] == act_buffer) &&
                           !(queued_any_q[0] && start_pick[0] == act_buffer) &&
                           !(queued_any_q[1] && start_pick[1] == act_buffer);

  always @* begin
    next_state      = act_state;
    next_port_field = act_port;
    set_time        = 1'b0;
    free_buffer     = 1'b0;
    detach_buffer   = 1'b0;
    ask_resend      = 1'b0;
    drop_resend     = 1'b0;
    take_result     = 1'b0;
    evict           = 1'b0;
    case (act_state)
      E_HUB, E_HUB_ACKED: begin
        if (act_bstate == B_OUT) begin
          free_buffer     = 1'b1;
          next_state      = (act_state == E_HUB_ACKED) ? E_FREE : E_SENT;
          next_port_field = act_bport;
          set_time        = 1'b1;
        end else if (act_state == E_HUB_ACKED && queued_unpicked) begin
          // merged before it left: the image is not sent
          free_buffer = 1'b1;
          next_state  = E_FREE;
        end else if (act_bstate == B_SENDING && act_bport_down) begin
          // An image whose port went down after its first frame is finished there after the retrain, so the
          // port sees four chunks. Its buffer is left to the sender, and the flush is sent again at once from
          // the shard, on the other port, unless it was acknowledged already.
          detach_buffer   = 1'b1;
          next_state      = (act_state == E_HUB_ACKED) ? E_FREE : E_RESEND;
          next_port_field = !act_bport;
        end else if (act_state == E_HUB && act_match) begin
          take_result = 1'b1;
          next_state  = E_HUB_ACKED;
        end else if (act_state == E_HUB && act_evict && evict_gap == 2'd0 && !act_bcopy && queued_unpicked) begin
          // A waiting new image leaves its buffer to the copies and is asked for again once no copy is owed. One
          // at a time, so the counts show each eviction before the next.
          free_buffer = 1'b1;
          evict       = 1'b1;
          next_state  = E_DEFERRED;
        end
      end
      // The port field names where a re-send goes. A lost port sends it to the other one for good, even if the
      // lost port is back before the shard has streamed the copy; a time-out keeps it on its own port.
      E_SENT: begin
        if (act_match) begin
          take_result = 1'b1;
          next_state  = E_FREE;
        end else if (act_port_down || act_expired) begin
          next_state = E_RESEND;
          if (act_port_down) next_port_field = !act_port;
          if (act_resend_free && !(asked && asked_shard == act_shard)) begin
            ask_resend = 1'b1;
            next_state = E_WAITING;
            set_time   = 1'b1;
          end
        end
      end
      E_RESEND: begin
        if (act_match) begin
          take_result = 1'b1;
          next_state  = E_FREE;
        end else if (act_resend_free && !(asked && asked_shard == act_shard)) begin
          ask_resend = 1'b1;
          next_state = E_WAITING;
          set_time   = 1'b1;
        end
      end
      E_WAITING, E_DEFER_ASK: begin
        if (act_match) begin
          take_result = 1'b1;
          next_state  = E_FREE;
          drop_resend = 1'b1;
        end else if (act_expired) begin
          next_state  = (act_state == E_DEFER_ASK) ? E_DEFERRED : E_RESEND;
          drop_resend = 1'b1;
        end
      end
      // A deferred image is asked for again only while no copy is owed and its shard has no re-send open, so it
      // never takes the place of a copy.
      E_DEFERRED: begin
        if (act_match) begin
          take_result = 1'b1;
          next_state  = E_FREE;
        end else if (act_resend_idle && !(asked && asked_shard == act_shard)) begin
          ask_resend = 1'b1;
          next_state = E_DEFER_ASK;
          set_time   = 1'b1;
        end
      end
      default: ;
    endcase
  end

  // the scanner leaves every lock cycle to the lock
  assign act_commit = !act_stale && !lock && !clearing && !rst;
  assign ack_done   = take_result && act_commit;

  always_ff @(posedge clk) begin
    if (rst) begin
      asked      <= 1'b0;
      drop_event <= 1'b0;
      evict_gap  <= '0;
    end else begin
      asked      <= ask_resend && act_commit;
      drop_event <= drop_resend && act_commit && drop_hit;
      if (evict && act_commit) evict_gap <= 2'd3;
      else if (evict_gap != 2'd0) evict_gap <= evict_gap - 2'd1;
    end
    asked_shard        <= act_shard;
    drop_event_shard   <= act_shard;
    drop_event_element <= drop_element;
  end

  always @* begin
    table_write      = 1'b0;
    table_write_addr = scan_act;
    table_write_data = act_word;
    table_write_data[F_STATE +: 3] = next_state;
    table_write_data[F_PORT]       = next_port_field;
    if (set_time) table_write_data[F_TIME +: 16] = now_us;
    if (lock_take) begin
      table_write      = 1'b1;
      table_write_data = {lock_defer ? E_DEFERRED : E_HUB, 1'b0, lock_buffer, lock_slot, lock_bucket, 16'd0};
      table_write_addr = lock_entry;
    end else if (clearing) begin
      table_write      = !clear_index[6];
      table_write_addr = clear_index[5:0];
      table_write_data[F_STATE +: 3] = E_FREE;
    end else if (act_commit) begin
      // An unchanged entry is written back as read, so the write enable waits for no decision. Only the lock
      // writes the table meanwhile, and act_stale covers it.
      table_write = 1'b1;
    end
  end

  // a free entry seen by the scanner
  always_ff @(posedge clk) begin
    if (rst) spare_offer <= 1'b0;
    else     spare_offer <= act_commit && next_state == E_FREE;
    spare_shard <= act_shard;
    spare_entry <= scan_act[3:0];
  end

  // SENDERS
  // Each port has an output word and one spare behind it, filled from the shared page buffer read port.
  localparam logic [1:0] SEND_IDLE  = 2'd0;
  localparam logic [1:0] SEND_FILL  = 2'd1;
  localparam logic [1:0] SEND_FRAME = 2'd2;

  logic [1:0]  send_state   [2];
  logic [1:0]  image_active;
  logic [1:0]  image_buffer [2];
  logic [5:0]  image_tag    [2];
  logic [1:0]  image_chunk  [2];
  logic [4:0]  fetch_index  [2];
  logic [1:0]  fetch_done;
  logic [5:0]  send_left    [2];
  logic [15:0] fill_tag     [2];
  logic [1:0]  out_valid;
  logic [31:0] out_data     [2];
  logic [1:0]  spare_word_valid;
  logic [31:0] spare_word   [2];
  logic [1:0]  read_valid_q;
  logic [1:0]  fetch_want;
  logic        fetch_port;
  logic        fetch_rotate;
  logic [1:0]  queued_any;
  logic [1:0]  take;
  logic [1:0]  abort;
  logic [1:0]  image_end;
  logic [1:0]  image_out;         // an image's last frame was taken in the last cycle
  logic [1:0]  frame_started;     // first word of the current frame taken: the frame goes out whole
  logic [1:0]  arriving;
  logic [1:0]  peer_restarted;     // since this image started
  logic [1:0]  chunk_loaded;       // the next chunk of the image is in its buffer

  // The senders see link_up a cycle late, from a register, so that blk_valid can be a flop. The link grants
  // no message in its last up cycle, so a first word shown in the cycle after link_up falls is never taken.
  logic [1:0]  port_up;

  (* keep *) always_ff @(posedge clk) begin
    if (rst) port_up <= '0;
    else     port_up <= link_up;
  end

  // A buffer waits for its port, or for either port once its own is down. The pick is registered and
  // checked again when it is taken. The two ports never pick one buffer: a port picks only while its own
  // link is up and it holds no new image back, and it picks a new image of the other port only while that
  // link is down or holds new images back. A copy goes first, and may
  // start while it is still loading, because its port is fixed at the lock. Each frame then waits until its
  // chunk is in the buffer. A new image is not started while a copy for the port waits for its first chunk, or
  // stands at a shard's stream head with a buffer free or sent out, because the copy will be ready within one
  // stream.
  logic [1:0] copy_loading;
  logic [1:0] copy_head_q;

  // Copy loading is registered from the lock event as well as the buffer state, so it follows the copy's stream
  // head without a gap.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      copy_loading[p] <= lock_event && lock_event_copy && (stream_port == p[0] || !link_up[stream_port]);
      for (int b = 0; b < BUFFERS; b++)
        if (bstate[b] == B_LOADING && bcopy[b] && (bport[b] == p[0] || !link_up[bport[b]])) copy_loading[p] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      copy_head_q[p] <= 1'b0;
      for (int s = 0; s < 4; s++)
        if (flush_valid[s] && flush_first[s] && flush_resend[s] && slot_match[s] && !slot_first[s] && buffer_soon &&
            (resend_port[s][slot_element[s]] == p[0] || !link_up[resend_port[s][slot_element[s]]]))
          copy_head_q[p] <= 1'b1;
    end
  end

  // While a shard owes the port a copy, the port starts no other new image, so the copy goes first even when
  // its shard is busy or streams a new image ahead of it. Waiting new images give up their buffers when copies
  // are short of them, so the hold never keeps a copy out. Once a port has held for 6.66 us of idle time, the
  // copies are overdue, because the shard met a long operation, and a copy that reaches the hub later misses its
  // 10 us bound after its first chunk and four frames in any case. New images then flow as if no copy were owed,
  // and deferred ones are asked for again, until every copy has been locked, so a copy that never comes stalls
  // nothing.
  localparam logic [9:0] AHEAD_WAIT = 10'd624;

  logic [1:0] owed         [4];   // shard s has a copy open that goes to port p
  logic [1:0] ahead_copy;
  logic [1:0] ahead_copy_q;
  logic [9:0] ahead_wait   [2];
  logic [1:0] ahead_done;         // ahead_wait is at AHEAD_WAIT, kept as a flop off the start pick's path
  logic [1:0] ahead_hold;
  logic [1:0] new_held;           // the port starts no new image, and the other port may take them

  always @* begin
    for (int s = 0; s < 4; s++) begin
      owed[s] = '0;
      for (int k = 0; k < RESENDS; k++)
        for (int p = 0; p < 2; p++)
          if (resend_open[s][k] && !resend_first[s][k] &&
              (resend_port[s][k] == p[0] || !link_up[resend_port[s][k]])) owed[s][p] = 1'b1;
    end
    for (int p = 0; p < 2; p++) begin
      ahead_copy[p] = 1'b0;
      for (int s = 0; s < 4; s++)
        if (owed[s][p]) ahead_copy[p] = 1'b1;
      ahead_hold[p] = ahead_copy_q[p] && !ahead_done[p] && !copies_overdue;
      new_held[p]   = copy_loading[p] || copy_head_q[p] || ahead_hold[p];
    end
  end

  always_ff @(posedge clk) begin
    ahead_copy_q <= ahead_copy;
    if (rst || copy_pending == '0) copies_overdue <= 1'b0;
    else if (ahead_done != 2'b00) copies_overdue <= 1'b1;
    for (int p = 0; p < 2; p++) begin
      if (rst || !ahead_copy_q[p] || image_start[p]) begin
        ahead_wait[p] <= '0;
        ahead_done[p] <= 1'b0;
      end else if (ahead_hold[p] && !image_active[p]) begin
        ahead_wait[p] <= ahead_wait[p] + 10'd1;
        ahead_done[p] <= ahead_wait[p] == AHEAD_WAIT - 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      queued_any_q[p] <= 1'b0;
      start_pick[p]   <= '0;
      for (int b = BUFFERS - 1; b >= 0; b--) begin
        if (bstate[b] == B_QUEUED && (bport[b] == p[0] || !link_up[bport[b]] || new_held[bport[b]]) &&
            link_up[p] && !bcopy[b] && !new_held[p]) begin
          queued_any_q[p] <= 1'b1;
          start_pick[p]   <= 2'(b);
        end
      end
      for (int b = BUFFERS - 1; b >= 0; b--) begin
        if ((bstate[b] == B_QUEUED || (bstate[b] == B_LOADING && stream_index[6:5] != 2'd0)) &&
            (bport[b] == p[0] || !link_up[bport[b]]) && link_up[p] && bcopy[b]) begin
          queued_any_q[p] <= 1'b1;
          start_pick[p]   <= 2'(b);
        end
      end
    end
  end

  always @* begin
    for (int p = 0; p < 2; p++) begin
      start_buffer[p] = start_pick[p];
      queued_any[p]   = queued_any_q[p] && !(free_event && free_event_buffer == start_pick[p]) &&
                        (bstate[start_pick[p]] == B_QUEUED || bstate[start_pick[p]] == B_LOADING);
      chunk_loaded[p] = !(stream_active && stream_buffer == image_buffer[p]) || stream_index[6:5] > image_chunk[p];
      abort[p]       = image_active[p] && !port_up[p] && !frame_started[p] &&
                       (image_chunk[p] == 2'd0 || peer_restarted[p]);
      offer_taken[p] = send_state[p] == SEND_IDLE && !abort[p] && port_enable[p] && offer_valid[p];
      image_start[p] = send_state[p] == SEND_IDLE && port_enable[p] && !offer_valid[p] && !image_active[p] &&
                       queued_any[p];
      fetch_want[p]  = send_state[p] == SEND_FRAME && (port_up[p] || frame_started[p]) && !fetch_done[p] &&
                       2'(out_valid[p] && !take[p]) + 2'(spare_word_valid[p]) + 2'(read_valid_q[p]) < 2'd2;
      arriving[p]    = read_valid_q[p] && send_state[p] == SEND_FRAME;
    end
  end

  always @* begin
    fetch_port = fetch_rotate;
    if (!fetch_want[fetch_rotate]) fetch_port = !fetch_rotate;
  end

  assign ram_read      = |fetch_want;
  assign ram_read_addr = {image_buffer[fetch_port], image_chunk[fetch_port], fetch_index[fetch_port]};

  always @* begin
    for (int p = 0; p < 2; p++) begin
      blk_type[8*p +: 8]   = (send_state[p] == SEND_FILL) ? MSG_FILL_REQUEST : MSG_FLUSH;
      blk_sub[2*p +: 2]    = (send_state[p] == SEND_FILL) ? 2'd0 : image_chunk[p];
      blk_tag[16*p +: 16]  = (send_state[p] == SEND_FILL) ? fill_tag[p] : {10'd0, image_tag[p]};
      blk_len[6*p +: 6]    = (send_state[p] == SEND_FILL) ? 6'd1 : 6'd32;
      blk_data[32*p +: 32] = out_data[p];
      blk_last[p]          = send_state[p] == SEND_FILL || send_left[p] == 6'd1;
      take[p]      = blk_valid[p] && blk_ready[p];
      image_end[p] = send_state[p] == SEND_FRAME && take[p] && blk_last[p] && image_chunk[p] == 2'd3;
    end
  end

  // NEXT SENDER STATE
  // blk_valid is registered from the output word, sender state and link_up that the next cycle will have.
  logic [1:0] send_state_next [2];
  logic [1:0] out_valid_next;
  logic [1:0] frame_started_next;

  always @* begin
    for (int p = 0; p < 2; p++) begin
      out_valid_next[p] = out_valid[p];
      if (take[p] || !out_valid[p]) out_valid_next[p] = spare_word_valid[p] || arriving[p];
      send_state_next[p] = send_state[p];
      case (send_state[p])
        SEND_IDLE: begin
          if (offer_taken[p]) begin
            send_state_next[p] = SEND_FILL;
            out_valid_next[p]  = 1'b1;
          end else if (!image_start[p] && image_active[p] && port_enable[p] && !abort[p] && chunk_loaded[p]) begin
            send_state_next[p] = SEND_FRAME;
          end
        end
        SEND_FILL: begin
          if (take[p] || !port_up[p]) begin
            send_state_next[p] = SEND_IDLE;
            out_valid_next[p]  = 1'b0;
          end
        end
        default: if (take[p] && blk_last[p]) send_state_next[p] = SEND_IDLE;
      endcase
      if (abort[p]) begin
        send_state_next[p] = SEND_IDLE;
        out_valid_next[p]  = 1'b0;
      end
      frame_started_next[p] = (send_state[p] == SEND_FRAME && take[p]) ? !blk_last[p] : frame_started[p];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) blk_valid <= '0;
    else begin
      for (int p = 0; p < 2; p++) begin
        blk_valid[p] <= out_valid_next[p] &&
                        (link_up[p] || (send_state_next[p] == SEND_FRAME && frame_started_next[p]));
      end
    end
  end

  // HANDSHAKE COUNTS
  logic [2:0] ack_taken;

  always @* begin
    ack_taken = '0;
    for (int s = 0; s < 4; s++) ack_taken = ack_taken + 3'(shard_ack_valid[s] && shard_ack_ready[s]);
  end

  // STATE UPDATES
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_state        <= A_IDLE;
      shard_ack_valid  <= '0;
      spare_valid      <= '0;
      clearing         <= 1'b1;
      clear_index      <= '0;
      stream_active    <= 1'b0;
      stream_done      <= 1'b0;
      stream_rotate    <= '0;
      next_port        <= 1'b0;
      resend_valid     <= '0;
      for (int s = 0; s < 4; s++) begin
        resend_open[s]  <= '0;
        resend_first[s] <= '0;
      end
      send_state[0]    <= SEND_IDLE;
      send_state[1]    <= SEND_IDLE;
      image_active     <= '0;
      peer_restarted   <= '0;
      image_out        <= '0;
      frame_started    <= '0;
      out_valid        <= '0;
      spare_word_valid <= '0;
      read_valid_q     <= '0;
      fetch_rotate     <= 1'b0;
      event_sent       <= '0;
      event_resend     <= '0;
      event_discard    <= 1'b0;
      event_ack        <= '0;
    end else begin
      event_sent    <= 2'(image_end[0]) + 2'(image_end[1]);
      image_out     <= image_end;
      event_resend  <= 3'(image_end[0] && bcopy[image_buffer[0]]) + 3'(image_end[1] && bcopy[image_buffer[1]]);
      event_discard <= stream_end && stream_discard && !stream_defer;
      stream_done   <= stream_end;
      event_ack     <= ack_taken;
      if (clearing) begin
        clear_index <= clear_index + 7'd1;
        if (clear_index == 7'd67) begin
          clearing    <= 1'b0;
          spare_valid <= 4'b1111;
          for (int s = 0; s < 4; s++) spare_index[s] <= '0;
        end
      end

      // stream in
      if (lock) begin
        stream_active     <= 1'b1;
        stream_shard      <= lock_shard;
        stream_index      <= '0;
        stream_rotate     <= lock_shard + 2'd1;
        stream_buffer     <= lock_buffer;
        stream_discard    <= !lock_take || lock_defer;
        stream_defer      <= lock_take && lock_defer;
        stream_port_fixed <= !lock_first_image;
        stream_port       <= resend_port[lock_shard][lock_element];
        if (lock_new) spare_valid[lock_shard] <= 1'b0;
        else if (lock_take) resend_open[lock_shard][lock_element] <= 1'b0;
      end
      if (stream_beat) stream_index <= stream_index + 7'd1;
      if (stream_end) begin
        stream_active <= 1'b0;
        queue_port <= stream_port_fixed ? (link_up[stream_port] ? stream_port : !stream_port) : chosen_port;
        if (!stream_port_fixed && !stream_discard) next_port <= !next_port;
      end

      // senders
      read_valid_q <= '0;
      if (|fetch_want) begin
        read_valid_q[fetch_port] <= 1'b1;
        fetch_rotate <= !fetch_port;
      end
      for (int p = 0; p < 2; p++) begin
        if (fetch_want[p] && fetch_port == p[0]) begin
          fetch_index[p] <= fetch_index[p] + 5'd1;
          if (fetch_index[p] == 5'd31) fetch_done[p] <= 1'b1;
        end

        // output word and spare
        if (take[p] || !out_valid[p]) begin
          out_valid[p] <= spare_word_valid[p] || arriving[p];
          out_data[p]  <= spare_word_valid[p] ? spare_word[p] : ram_read_data;
          spare_word_valid[p] <= spare_word_valid[p] && arriving[p];
          spare_word[p] <= ram_read_data;
        end else if (arriving[p]) begin
          spare_word_valid[p] <= 1'b1;
          spare_word[p]       <= ram_read_data;
        end
        if (send_state[p] == SEND_FRAME && take[p]) begin
          send_left[p]     <= send_left[p] - 6'd1;
          frame_started[p] <= !blk_last[p];
        end

        case (send_state[p])
          SEND_IDLE: begin
            if (offer_taken[p]) begin
              send_state[p]  <= SEND_FILL;
              fill_tag[p]    <= offer_tag[16*p +: 16];
              out_valid[p]   <= 1'b1;
              out_data[p]    <= {2'b00, offer_bucket[30*p +: 30]};
            end else if (image_start[p]) begin
              image_active[p] <= 1'b1;
              image_buffer[p] <= start_buffer[p];
              image_tag[p]    <= bentry[start_buffer[p]];
              image_chunk[p]  <= 2'd0;
            end else if (image_active[p] && port_enable[p] && !abort[p] && chunk_loaded[p]) begin
              send_state[p]  <= SEND_FRAME;
              fetch_index[p] <= '0;
              fetch_done[p]  <= 1'b0;
              send_left[p]   <= 6'd32;
            end
          end
          SEND_FILL: begin
            if (take[p] || !port_up[p]) begin
              send_state[p] <= SEND_IDLE;
              out_valid[p]  <= 1'b0;
            end
          end
          default: begin
            if (take[p] && blk_last[p]) begin
              send_state[p]  <= SEND_IDLE;
              image_chunk[p] <= image_chunk[p] + 2'd1;
            end
          end
        endcase

        if (image_end[p]) image_active[p] <= 1'b0;
        if (peer_reset[p]) peer_restarted[p] <= 1'b1;
        if (image_start[p] || abort[p]) peer_restarted[p] <= 1'b0;

        if (abort[p]) begin
          send_state[p]       <= SEND_IDLE;
          image_active[p]     <= 1'b0;
          out_valid[p]        <= 1'b0;
          spare_word_valid[p] <= 1'b0;
        end
      end

      // scanner actions
      if (act_commit) begin

        if (ask_resend) begin
          resend_valid[act_shard]              <= 1'b1;
          resend_slot_held[act_shard]          <= act_word[F_SLOT +: 14];
          resend_open[act_shard][ask_element]  <= 1'b1;
          resend_index[act_shard][ask_element] <= scan_act[3:0];
          resend_want[act_shard][ask_element]  <= act_word[F_SLOT +: 14];
          resend_port[act_shard][ask_element]  <= next_port_field;
          resend_first[act_shard][ask_element] <= act_state == E_DEFERRED;
        end
        if (drop_resend && drop_hit) resend_open[act_shard][drop_element] <= 1'b0;
      end
      for (int s = 0; s < 4; s++) begin
        if (resend_valid[s] && resend_ready[s]) resend_valid[s] <= 1'b0;
      end

      // a free entry becomes its shard's spare a cycle after it is seen
      if (spare_offer && !spare_valid[spare_shard]) begin
        spare_valid[spare_shard] <= 1'b1;
        spare_index[spare_shard] <= spare_entry;
      end

      // acknowledgements
      case (ack_state)
        A_IDLE: begin
          if (ack_valid != 2'b00) begin
            ack_state       <= A_HELD;
            shard_ack_valid <= 4'b0001 << ack_bucket[30*ack_pick +: 2];
          end
        end
        A_HELD: begin
          if (shard_ack_ready[ack_target]) shard_ack_valid <= '0;
          if (shard_ack_ready[ack_target])
            ack_state <= !ack_result_valid[ack_target] ? A_WAIT : ack_merged[ack_target] ? A_MATCH : A_IDLE;
        end
        A_WAIT: begin
          if (ack_result_valid[ack_target]) ack_state <= ack_merged[ack_target] ? A_MATCH : A_IDLE;
        end
        default: begin
          if (ack_done || ack_visits == 6'd33) ack_state <= A_IDLE;
        end
      endcase
      // A merged result is given up once the scanner has judged every entry of the shard with it twice, so
      // an entry skipped once because the lock wrote it is still seen.
      if (ack_state != A_MATCH) ack_visits <= '0;
      else if (act_shard == ack_target) ack_visits <= ack_visits + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_state == A_IDLE) begin
      ack_target       <= ack_bucket[30*ack_pick +: 2];
      ack_held_bucket  <= ack_bucket[30*ack_pick +: 30];
      ack_held_session <= ack_session[16*ack_pick +: 16];
      ack_held_version <= ack_version[32*ack_pick +: 32];
    end
  end

  // BUFFER STATES
  // A sender's start takes its buffer at once; every other change is registered as an event and applied a
  // cycle later, so the state logic starts from flops. A buffer being freed is not started meanwhile.

  always_ff @(posedge clk) begin
    if (rst) begin
      lock_event  <= 1'b0;
      abort_event <= '0;
      free_event  <= 1'b0;
      detach_event <= 1'b0;
      start_event <= '0;
    end else begin
      lock_event  <= lock_take && !lock_defer;
      abort_event <= abort;
      free_event  <= act_commit && free_buffer;
      detach_event <= act_commit && detach_buffer;
      start_event <= image_start;
    end
    lock_event_buffer     <= lock_buffer;
    lock_event_entry      <= lock_entry;
    lock_event_copy       <= !lock_first_image;
    abort_event_buffer[0] <= image_buffer[0];
    abort_event_buffer[1] <= image_buffer[1];
    free_event_buffer     <= act_buffer;
    start_event_buffer[0] <= start_buffer[0];
    start_event_buffer[1] <= start_buffer[1];
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      if (rst) begin
        bstate[b]   <= B_FREE;
        bcopy[b]    <= 1'b0;
        detached[b] <= 1'b0;
      end else begin
        if (lock_event && lock_event_buffer == 2'(b)) begin
          bstate[b] <= B_LOADING;
          bentry[b] <= lock_event_entry;
          bcopy[b]  <= lock_event_copy;
          bport[b]  <= stream_port;
        end
        if (stream_done && !stream_discard && stream_buffer == 2'(b) && bstate[b] == B_LOADING) begin
          bstate[b] <= B_QUEUED;
          bport[b]  <= queue_port;
        end
        if (free_event && free_event_buffer == 2'(b)) bstate[b] <= B_FREE;
        // a detached buffer is freed by its last frame; one whose last frame left meanwhile is freed now
        if (detach_event && free_event_buffer == 2'(b)) begin
          if (bstate[b] == B_OUT || (image_out[0] && image_buffer[0] == 2'(b)) ||
              (image_out[1] && image_buffer[1] == 2'(b))) bstate[b] <= B_FREE;
          else detached[b] <= 1'b1;
        end
        for (int p = 0; p < 2; p++) begin
          if (image_out[p] && image_buffer[p] == 2'(b)) begin
            bstate[b] <= detached[b] ? B_FREE : B_OUT;
            detached[b] <= 1'b0;
          end
          if (detach_event && free_event_buffer == 2'(b) && image_out[p] && image_buffer[p] == 2'(b))
            bstate[b] <= B_FREE;
          // a lost link puts the image back in the queue for the other port, from its first frame
          if (abort_event[p] && abort_event_buffer[p] == 2'(b)) begin
            bstate[b] <= B_QUEUED;
            bport[b]  <= !p[0];
          end
          if (image_start[p] && start_buffer[p] == 2'(b)) begin
            bstate[b] <= B_SENDING;
            bport[b]  <= p[0];
          end
        end
      end
    end
  end

`ifndef SYNTHESIS
  // REGISTERED VALID
  logic [1:0] link_up_before;

  always @(posedge clk) begin
    if (rst === 1'b0 && port_up !== link_up_before)
      $fatal(1, "%m: registered port view differs from link_up of the cycle before");
    link_up_before <= rst ? 2'b00 : link_up;
    for (int p = 0; p < 2; p++) begin
      if (rst === 1'b0 &&
          blk_valid[p] !== (out_valid[p] && (port_up[p] || (send_state[p] == SEND_FRAME && frame_started[p]))))
        $fatal(1, "%m: registered blk_valid of port %0d differs from the sender state", p);
    end
    // a lock takes only a free buffer, and a deferred image takes none
    if (rst === 1'b0 && lock_event && bstate[lock_event_buffer] != B_FREE)
      $fatal(1, "%m: image locked into buffer %0d, which is not free", lock_event_buffer);
  end
`endif

endmodule
