// Flush scheduler: in-flight table, page buffers, FLUSH frames and fill requests on the block ports.
module nd_hub_flush
  import nd_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic [1:0]    link_up,
  input  logic [1:0]    port_enable,       // link up and the NOTICE owed, if any, already sent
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

  output logic          event_sent,
  output logic          event_resend,
  output logic          event_discard,
  output logic          event_ack
);

  // IN-FLIGHT TABLE
  // Entry e = {shard, index}, tag {gen, e}. Only the stream lock and the scanner change an entry's state;
  // a merged acknowledgement only sets the acked bit of the entry of its bucket and the scanner frees it.
  localparam logic [2:0] FLUSH_FREE    = 3'd0;
  localparam logic [2:0] FLUSH_HUB     = 3'd1;  // image in a page buffer
  localparam logic [2:0] FLUSH_SENT    = 3'd2;  // waiting for the acknowledgement
  localparam logic [2:0] FLUSH_RESEND  = 3'd3;  // the shard must stream the snapshot again
  localparam logic [2:0] FLUSH_WAITING = 3'd4;  // re-send asked for, image not yet streaming

  logic [2:0]  estate [64];
  logic        eacked [64];
  logic        eport  [64];
  logic [13:0] eslot_ram   [64];
  logic [9:0]  egen_ram    [64];
  logic [15:0] etime_ram   [64];
  logic [3:0]  ebuffer_ram [64];
  logic [29:0] ebucket_ram [64];
  logic [9:0]  gen_next;

  initial begin
    for (int e = 0; e < 64; e++) begin
      egen_ram[e]  = '0;
      etime_ram[e] = '0;
    end
  end

  // PAGE BUFFERS
  localparam logic [2:0] BUFFER_FREE    = 3'd0;
  localparam logic [2:0] BUFFER_LOADING = 3'd1;
  localparam logic [2:0] BUFFER_QUEUED  = 3'd2;
  localparam logic [2:0] BUFFER_SENDING = 3'd3;
  localparam logic [2:0] BUFFER_OUT     = 3'd4;   // all four frames taken by the port

  logic [2:0]  bstate [16];
  logic        bport  [16];
  logic [15:0] btag   [16];
  logic        buffer_any;
  logic [3:0]  buffer_free;

  always @* begin
    buffer_any  = 1'b0;
    buffer_free = '0;
    for (int b = 15; b >= 0; b--) begin
      if (bstate[b] == BUFFER_FREE) begin
        buffer_any  = 1'b1;
        buffer_free = 4'(b);
      end
    end
  end

  logic        ram_write;
  logic [10:0] ram_write_addr;
  logic [31:0] ram_write_data;
  logic        ram_read;
  logic [10:0] ram_read_addr;
  logic [31:0] ram_read_data;

  nd_hub_ram #(.WIDTH(32), .DEPTH(2048)) page_buffers (
    .clk(clk), .wr_en(ram_write), .wr_addr(ram_write_addr), .wr_data(ram_write_data),
    .rd_en(ram_read), .rd_addr(ram_read_addr), .rd_data(ram_read_data));

  // STREAM IN
  logic        stream_active;
  logic [1:0]  stream_shard;
  logic [3:0]  stream_buffer;
  logic        stream_discard;
  logic        stream_port;
  logic        stream_port_fixed;
  logic [6:0]  stream_index;
  logic [1:0]  stream_rotate;
  logic        next_port;
  logic        chosen_port;

  logic [3:0]  entry_any;
  logic [3:0]  entry_free [4];
  logic [3:0]  resend_match;
  logic [3:0]  resend_pending;
  logic [5:0]  resend_entry [4];
  logic [15:0] resend_tag   [4];
  logic        resend_port  [4];
  logic [3:0]  acceptable;
  logic        plan;
  logic [1:0]  plan_shard;
  logic        lock;
  logic [1:0]  lock_shard;
  logic        lock_new;
  logic [5:0]  lock_entry;
  logic [3:0]  lock_buffer;
  logic        lock_match;
  logic [13:0] lock_slot;
  logic [29:0] lock_bucket;

  always @* begin
    for (int s = 0; s < 4; s++) begin
      entry_any[s]  = 1'b0;
      entry_free[s] = '0;
      for (int k = 15; k >= 0; k--) begin
        if (estate[s*16 + k] == FLUSH_FREE) begin
          entry_any[s]  = 1'b1;
          entry_free[s] = 4'(k);
        end
      end
      resend_match[s] = resend_pending[s] && resend_slot[14*s +: 14] == flush_slot[14*s +: 14];
      acceptable[s] = flush_valid[s] && flush_first[s] &&
                      (flush_resend[s] ? (!resend_match[s] || buffer_any) : (entry_any[s] && buffer_any));
    end
    plan       = 1'b0;
    plan_shard = stream_rotate;
    for (int k = 3; k >= 0; k--) begin
      if (acceptable[2'(stream_rotate + 2'(k))]) begin
        plan       = !stream_active && !lock && !rst;
        plan_shard = 2'(stream_rotate + 2'(k));
      end
    end
  end

  // The stream is taken one cycle after it was chosen. The first beat holds still meanwhile, and only the
  // lock itself takes entries and buffers; a re-send is matched again in case the scanner gave it up.
  logic       resend_still;

  always_ff @(posedge clk) begin
    if (rst) lock <= 1'b0;
    else     lock <= plan;
    lock_shard  <= plan_shard;
    lock_new    <= !flush_resend[plan_shard];
    lock_entry  <= flush_resend[plan_shard] ? resend_entry[plan_shard] : {plan_shard, entry_free[plan_shard]};
    lock_buffer <= buffer_free;
    lock_match  <= resend_match[plan_shard];
    for (int s = 0; s < 4; s++) begin
      if (plan_shard == 2'(s)) begin
        lock_slot   <= flush_slot[14*s +: 14];
        lock_bucket <= flush_bucket[30*s +: 30];
      end
    end
  end

  assign resend_still = lock_match && resend_pending[lock_shard];

  assign chosen_port = (link_up == 2'b11) ? next_port : (link_up == 2'b10);

  always @* begin
    flush_ready = '0;
    if (stream_active) flush_ready[stream_shard] = 1'b1;
  end

  logic stream_beat;
  logic stream_end;
  assign stream_beat    = stream_active && flush_valid[stream_shard];
  assign stream_end     = stream_beat && flush_last[stream_shard];
  assign ram_write      = stream_beat && !stream_discard;
  assign ram_write_addr = {stream_buffer, stream_index};
  assign ram_write_data = flush_word[32*stream_shard +: 32];

  always_ff @(posedge clk) begin
    if (lock && lock_new) begin
      eslot_ram[lock_entry]   <= lock_slot;
      ebucket_ram[lock_entry] <= lock_bucket;
      egen_ram[lock_entry]    <= gen_next;
    end
    if (lock && (lock_new || resend_still)) ebuffer_ram[lock_entry] <= lock_buffer;
  end

  // SENDERS
  localparam logic [1:0] SEND_IDLE  = 2'd0;
  localparam logic [1:0] SEND_FILL  = 2'd1;
  localparam logic [1:0] SEND_FRAME = 2'd2;

  logic [1:0]  send_state   [2];
  logic [1:0]  image_active;
  logic [3:0]  image_buffer [2];
  logic [15:0] image_tag    [2];
  logic [1:0]  image_chunk  [2];
  logic [5:0]  fetch_left   [2];
  logic [4:0]  fetch_index  [2];
  logic [5:0]  send_left    [2];
  logic [15:0] fill_tag     [2];
  logic [29:0] fill_bucket  [2];
  logic [31:0] words        [2][4];
  logic [1:0]  word_head    [2];
  logic [2:0]  word_count   [2];
  logic [1:0]  read_valid_q;
  logic [1:0]  fetch_want;
  logic        fetch_port;
  logic        fetch_rotate;
  logic [1:0]  queued_any;
  logic [3:0]  queued_pick  [2];
  logic [1:0]  take;
  logic [1:0]  abort;
  logic [1:0]  image_start;
  logic [1:0]  image_end;
  logic [1:0]  frame_started;     // first word of the current frame taken: the frame goes out whole

  always @* begin
    for (int p = 0; p < 2; p++) begin
      queued_any[p]  = 1'b0;
      queued_pick[p] = '0;
      for (int b = 15; b >= 0; b--) begin
        if (bstate[b] == BUFFER_QUEUED && bport[b] == p[0]) begin
          queued_any[p]  = 1'b1;
          queued_pick[p] = 4'(b);
        end
      end
      abort[p]       = image_active[p] && !link_up[p] && !frame_started[p];
      offer_taken[p] = send_state[p] == SEND_IDLE && !abort[p] && port_enable[p] && offer_valid[p];
      image_start[p] = send_state[p] == SEND_IDLE && !abort[p] && port_enable[p] && !offer_valid[p] &&
                       !image_active[p] && queued_any[p];
      fetch_want[p]  = send_state[p] == SEND_FRAME && (link_up[p] || frame_started[p]) && fetch_left[p] != '0 &&
                       (word_count[p] + 3'(read_valid_q[p])) < 3'd4;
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
      blk_valid[p]         = 1'b0;
      blk_type[8*p +: 8]   = MSG_FLUSH;
      blk_sub[2*p +: 2]    = image_chunk[p];
      blk_tag[16*p +: 16]  = image_tag[p];
      blk_len[6*p +: 6]    = 6'd32;
      blk_data[32*p +: 32] = words[p][word_head[p]];
      blk_last[p]          = send_left[p] == 6'd1;
      if (send_state[p] == SEND_FILL) begin
        blk_valid[p]         = link_up[p];
        blk_type[8*p +: 8]   = MSG_FILL_REQUEST;
        blk_sub[2*p +: 2]    = 2'd0;
        blk_tag[16*p +: 16]  = fill_tag[p];
        blk_len[6*p +: 6]    = 6'd1;
        blk_data[32*p +: 32] = {2'b00, fill_bucket[p]};
        blk_last[p]          = 1'b1;
      end else if (send_state[p] == SEND_FRAME) begin
        blk_valid[p] = (link_up[p] || frame_started[p]) && word_count[p] != '0;
      end
      take[p]      = blk_valid[p] && blk_ready[p];
      image_end[p] = send_state[p] == SEND_FRAME && take[p] && blk_last[p] && image_chunk[p] == 2'd3;
    end
  end

  // ACKNOWLEDGEMENT ROUTING
  // A shard returns one result per acknowledgement it takes, in order; the buckets wait here for them.
  logic [3:0]  ack_held;
  logic [29:0] result_bucket [4][2];
  logic [1:0]  result_merged [4];
  logic        result_head   [4];
  logic [1:0]  result_count  [4];
  logic [1:0]  result_known  [4];
  logic [1:0]  ack_shard     [2];
  logic [1:0]  ack_accept;

  always @* begin
    for (int p = 0; p < 2; p++) ack_shard[p] = ack_bucket[30*p +: 2];
    ack_accept[0] = ack_valid[0] && !ack_held[ack_shard[0]] && result_count[ack_shard[0]] != 2'd2 && !rst;
    ack_accept[1] = ack_valid[1] && !ack_held[ack_shard[1]] && result_count[ack_shard[1]] != 2'd2 && !rst &&
                    !(ack_accept[0] && ack_shard[0] == ack_shard[1]);
  end

  assign ack_ready       = ack_accept;
  assign shard_ack_valid = ack_held;

  // A merged result is looked up among the 16 entries of its shard, one per cycle.
  logic [1:0]  resolve_rotate;
  logic [1:0]  resolve_shard;
  logic        resolving;
  logic [3:0]  resolve_index;
  logic [5:0]  resolve_entry;
  logic [29:0] resolve_bucket;
  logic        resolve_hit;
  logic [3:0]  resolve_pop;
  logic        resolve_start;

  always @* begin
    resolve_start = 1'b0;
    for (int k = 3; k >= 0; k--)
      if (result_known[2'(resolve_rotate + 2'(k))] != '0) resolve_start = 1'b1;
    resolve_entry  = {resolve_shard, resolve_index};
    resolve_bucket = result_bucket[resolve_shard][result_head[resolve_shard]];
    resolve_hit    = resolving && result_merged[resolve_shard][result_head[resolve_shard]] &&
                     estate[resolve_entry] != FLUSH_FREE && ebucket_ram[resolve_entry] == resolve_bucket;
    resolve_pop = '0;
    resolve_pop[resolve_shard] = resolving &&
                                 (resolve_hit || resolve_index == 4'd15 ||
                                  !result_merged[resolve_shard][result_head[resolve_shard]]);
  end

  // SCANNER
  // Visits one entry per cycle: buffers that have left, time-outs, re-send requests and merged entries.
  logic [5:0]  scan;
  logic [1:0]  scan_shard;
  logic [2:0]  scan_state;
  logic        scan_acked;
  logic        scan_port;
  logic [3:0]  scan_buffer;
  logic [2:0]  scan_bstate;
  logic        scan_expired;
  logic        scan_stamp;
  logic        scan_hold;

  assign scan_shard   = scan[5:4];
  assign scan_state   = estate[scan];
  assign scan_acked   = eacked[scan];
  assign scan_port    = eport[scan];
  assign scan_buffer  = ebuffer_ram[scan];
  assign scan_bstate  = bstate[scan_buffer];
  assign scan_expired = (now_us - etime_ram[scan]) >= timeout_us;
  // The scanner leaves alone an entry the stream takes in the same cycle. An image whose flush merged while
  // it waited in the hub is still sent, and the entry is freed after it.
  assign scan_hold    = lock && (lock_new || resend_still) && lock_entry == scan;
  assign scan_stamp   = !scan_hold && (scan_state == FLUSH_HUB && scan_bstate == BUFFER_OUT && !scan_acked) ||
                        (scan_state == FLUSH_RESEND && !scan_acked && !resend_valid[scan_shard] &&
                         !resend_pending[scan_shard] && link_up != 2'b00);

  always_ff @(posedge clk) begin
    if (scan_stamp) etime_ram[scan] <= now_us;
  end

  // STATE UPDATES
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < 64; e++) estate[e] <= FLUSH_FREE;
      for (int b = 0; b < 16; b++) bstate[b] <= BUFFER_FREE;
      gen_next       <= '0;
      stream_active  <= 1'b0;
      stream_rotate  <= '0;
      next_port      <= 1'b0;
      resend_valid   <= '0;
      resend_pending <= '0;
      ack_held       <= '0;
      send_state[0]  <= SEND_IDLE;
      send_state[1]  <= SEND_IDLE;
      image_active   <= '0;
      frame_started  <= '0;
      word_count[0]  <= '0;
      word_count[1]  <= '0;
      read_valid_q   <= '0;
      fetch_rotate   <= 1'b0;
      scan           <= '0;
      resolve_rotate <= '0;
      resolving      <= 1'b0;
      for (int s = 0; s < 4; s++) begin
        result_head[s]  <= '0;
        result_count[s] <= '0;
        result_known[s] <= '0;
      end
      event_sent    <= 1'b0;
      event_resend  <= 1'b0;
      event_discard <= 1'b0;
      event_ack     <= 1'b0;
    end else begin
      event_sent    <= |image_end;
      event_resend  <= 1'b0;
      event_discard <= stream_end && stream_discard;
      event_ack     <= |(ack_held & shard_ack_ready);

      // stream in
      if (lock) begin
        stream_active  <= 1'b1;
        stream_shard   <= lock_shard;
        stream_index   <= '0;
        stream_rotate  <= lock_shard + 2'd1;
        stream_buffer  <= lock_buffer;
        stream_discard <= !lock_new && !resend_still;
        stream_port_fixed <= !lock_new;
        stream_port    <= resend_port[lock_shard];
        if (lock_new || resend_still) begin
          estate[lock_entry]   <= FLUSH_HUB;
          bstate[lock_buffer]  <= BUFFER_LOADING;
          btag[lock_buffer]    <= lock_new ? {gen_next, lock_entry} : resend_tag[lock_shard];
        end
        if (lock_new) begin
          eacked[lock_entry] <= 1'b0;
          gen_next <= gen_next + 10'd1;
        end else if (resend_still) begin
          resend_pending[lock_shard] <= 1'b0;
        end
      end
      if (stream_beat) stream_index <= stream_index + 7'd1;
      if (stream_end) begin
        stream_active <= 1'b0;
        if (!stream_discard) begin
          bstate[stream_buffer] <= BUFFER_QUEUED;
          if (stream_port_fixed) begin
            bport[stream_buffer] <= link_up[stream_port] ? stream_port : !stream_port;
          end else begin
            bport[stream_buffer] <= chosen_port;
            next_port <= !next_port;
          end
        end
      end

      // senders
      read_valid_q <= '0;
      if (|fetch_want) begin
        read_valid_q[fetch_port] <= 1'b1;
        fetch_rotate <= !fetch_port;
      end
      for (int p = 0; p < 2; p++) begin
        if (fetch_want[p] && fetch_port == p[0]) begin
          fetch_left[p]  <= fetch_left[p] - 6'd1;
          fetch_index[p] <= fetch_index[p] + 5'd1;
        end
        if (read_valid_q[p] && send_state[p] == SEND_FRAME) begin
          words[p][2'(word_head[p] + 2'(word_count[p]))] <= ram_read_data;
        end
        word_count[p] <= word_count[p] + 3'(read_valid_q[p] && send_state[p] == SEND_FRAME)
                         - 3'(send_state[p] == SEND_FRAME && take[p]);
        if (send_state[p] == SEND_FRAME && take[p]) begin
          word_head[p] <= word_head[p] + 2'd1;
          send_left[p] <= send_left[p] - 6'd1;
          frame_started[p] <= !blk_last[p];
        end

        case (send_state[p])
          SEND_IDLE: begin
            if (offer_taken[p]) begin
              send_state[p]  <= SEND_FILL;
              fill_tag[p]    <= offer_tag[16*p +: 16];
              fill_bucket[p] <= offer_bucket[30*p +: 30];
            end else if (image_start[p]) begin
              image_active[p] <= 1'b1;
              image_buffer[p] <= queued_pick[p];
              image_tag[p]    <= btag[queued_pick[p]];
              image_chunk[p]  <= 2'd0;
              bstate[queued_pick[p]] <= BUFFER_SENDING;
            end else if (image_active[p] && port_enable[p] && !abort[p]) begin
              send_state[p]  <= SEND_FRAME;
              fetch_left[p]  <= 6'd32;
              fetch_index[p] <= '0;
              send_left[p]   <= 6'd32;
              word_count[p]  <= '0;
              word_head[p]   <= '0;
            end
          end
          SEND_FILL: begin
            if (take[p] || !link_up[p]) send_state[p] <= SEND_IDLE;
          end
          default: begin
            if (take[p] && blk_last[p]) begin
              send_state[p]  <= SEND_IDLE;
              image_chunk[p] <= image_chunk[p] + 2'd1;
            end
          end
        endcase

        if (image_end[p]) begin
          image_active[p] <= 1'b0;
          bstate[image_buffer[p]] <= BUFFER_OUT;
          bport[image_buffer[p]]  <= p[0];
        end

        // A lost link puts the image back in the queue for the other port, from its first frame.
        if (abort[p]) begin
          send_state[p]   <= SEND_IDLE;
          image_active[p] <= 1'b0;
          word_count[p]   <= '0;
          bstate[image_buffer[p]] <= BUFFER_QUEUED;
          bport[image_buffer[p]]  <= !p[0];
        end
      end

      for (int s = 0; s < 4; s++) begin
        if (resend_valid[s] && resend_ready[s]) begin
          resend_valid[s] <= 1'b0;
          event_resend    <= 1'b1;
        end
      end

      // scanner
      scan <= scan + 6'd1;
      if (!scan_hold) case (scan_state)
        FLUSH_HUB: begin
          if (scan_bstate == BUFFER_OUT) begin
            estate[scan] <= scan_acked ? FLUSH_FREE : FLUSH_SENT;
            eport[scan]  <= bport[scan_buffer];
            bstate[scan_buffer] <= BUFFER_FREE;
          end else if (scan_bstate == BUFFER_QUEUED && !link_up[bport[scan_buffer]] &&
                       link_up[!bport[scan_buffer]]) begin
            bport[scan_buffer] <= !bport[scan_buffer];
          end
        end
        FLUSH_SENT: begin
          if (scan_acked) estate[scan] <= FLUSH_FREE;
          else if (scan_expired || !link_up[scan_port]) estate[scan] <= FLUSH_RESEND;
        end
        FLUSH_RESEND: begin
          if (scan_acked) estate[scan] <= FLUSH_FREE;
          else if (scan_stamp) begin
            estate[scan] <= FLUSH_WAITING;
            resend_valid[scan_shard]   <= 1'b1;
            resend_pending[scan_shard] <= 1'b1;
            resend_entry[scan_shard]   <= scan;
            resend_tag[scan_shard]     <= {egen_ram[scan], scan};
            resend_port[scan_shard]    <= scan_port;
            for (int s = 0; s < 4; s++)
              if (scan_shard == 2'(s)) resend_slot[14*s +: 14] <= eslot_ram[scan];
          end
        end
        FLUSH_WAITING: begin
          if (scan_acked || scan_expired) begin
            estate[scan] <= scan_acked ? FLUSH_FREE : FLUSH_RESEND;
            if (resend_pending[scan_shard] && resend_entry[scan_shard] == scan) resend_pending[scan_shard] <= 1'b0;
          end
        end
        default: ;
      endcase

      // acknowledgements to the shards
      for (int p = 0; p < 2; p++) begin
        for (int s = 0; s < 4; s++) begin
          if (ack_accept[p] && ack_shard[p] == 2'(s)) begin
            ack_held[s]                  <= 1'b1;
            shard_ack_bucket[30*s +: 30] <= ack_bucket[30*p +: 30];
            shard_ack_session[16*s +: 16] <= ack_session[16*p +: 16];
            shard_ack_version[32*s +: 32] <= ack_version[32*p +: 32];
          end
        end
      end
      for (int s = 0; s < 4; s++) begin
        if (ack_held[s] && shard_ack_ready[s]) begin
          ack_held[s] <= 1'b0;
          result_bucket[s][result_head[s] ^ result_count[s][0]] <= shard_ack_bucket[30*s +: 30];
        end
        if (ack_result_valid[s] && result_known[s] != result_count[s])
          result_merged[s][result_head[s] ^ result_known[s][0]] <= ack_merged[s];
        result_count[s] <= result_count[s] + 2'(ack_held[s] && shard_ack_ready[s]) - 2'(resolve_pop[s]);
        result_known[s] <= result_known[s] + 2'(ack_result_valid[s] && result_known[s] != result_count[s])
                           - 2'(resolve_pop[s]);
        if (resolve_pop[s]) result_head[s] <= !result_head[s];
      end
      if (!resolving) begin
        if (resolve_start) begin
          resolving     <= 1'b1;
          resolve_index <= '0;
          for (int k = 3; k >= 0; k--)
            if (result_known[2'(resolve_rotate + 2'(k))] != '0) resolve_shard <= 2'(resolve_rotate + 2'(k));
        end
      end else if (resolve_pop != '0) begin
        resolving      <= 1'b0;
        resolve_rotate <= resolve_shard + 2'd1;
      end else begin
        resolve_index <= resolve_index + 4'd1;
      end
      if (resolve_hit) eacked[resolve_entry] <= 1'b1;
    end
  end

endmodule
