// Ordering queue of one host: release FIFOs per shard and the parked-dereference table.
module nd_hub_order
  import nd_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [31:0]  durable_epoch,    // per shard, 8 bits each
  output logic         ready,            // parked-row states cleared after reset

  // RELEASE FIFOS
  output logic [3:0]   release_ok,
  output logic [35:0]  release_tail,
  input  logic         push_valid,
  input  logic [1:0]   push_shard,
  input  logic         mark_valid,       // taken at once
  input  logic [1:0]   mark_shard,
  input  logic [8:0]   mark_qidx,
  input  logic [43:0]  mark_data,        // {mark, epoch, token, slot, entry}

  // DEREFERENCES AND LANDED
  output logic         deref_room,
  input  logic         deref_valid,      // a DEREFERENCE beat taken by the port
  input  logic         deref_first,
  input  logic         deref_last,
  input  logic [31:0]  deref_word,
  input  logic [15:0]  deref_token,
  input  logic         landed_valid,
  input  logic [7:0]   landed_handle,
  input  logic [15:0]  landed_token,     // the LANDED's own token, recorded by its -1
  input  logic [35:0]  push_count,       // per shard, requests of this host queued and taken
  input  logic [35:0]  pop_count,
  output logic [3:0]   queue_block,      // per shard: the next request must wait for a -1

  // DECREMENT ISSUE
  output logic         issue_want,
  output logic [1:0]   issue_shard,
  output logic [7:0]   issue_row,
  input  logic         issue_grant,
  output logic         load_valid,
  output logic [35:0]  load_word,
  output logic         load_last,

  // DECREMENT RESULTS FROM THE WRITER
  input  logic         result_write,
  input  logic [10:0]  result_addr,      // {row, word}
  input  logic [35:0]  result_data,
  output logic         result_ready,
  input  logic         result_state,
  input  logic         result_error,
  input  logic [7:0]   result_row,
  output logic         result_state_ready,

  // LOST CHANGES
  input  logic         lost_start,
  input  logic [1:0]   lost_shard,
  input  logic [13:0]  lost_slot,
  input  logic [3:0]   lost_entry,
  output logic         lost_done,

  // MESSAGES
  output logic         release_msg_valid,
  input  logic         release_msg_ready,
  output logic         release_msg_failed,
  output logic [15:0]  release_msg_token,
  output logic         parked_msg_valid,
  input  logic         parked_msg_ready,
  output logic [1:0]   parked_msg_kind,  // PARKED, DONE or ERROR
  output logic [15:0]  parked_msg_token,
  output logic [31:0]  parked_msg_word0,
  output logic [31:0]  parked_msg_word1,
  output logic [7:0]   parked_msg_handle,
  input  logic         row_release,      // the DONE or ERROR of this row has left on the link
  input  logic [7:0]   row_release_handle,

  output logic         deref_credit,
  output logic         event_landed_drop,
  output logic         event_release,
  output logic         event_failed,
  output logic         event_done
);

  localparam int DEPTH = 512;            // entries per release FIFO

  localparam logic [1:0] MARK_NONE    = 2'd0;
  localparam logic [1:0] MARK_APPLIED = 2'd1;
  localparam logic [1:0] MARK_RETIRED = 2'd2;
  localparam logic [1:0] MARK_FAILED  = 2'd3;

  localparam logic [1:0] KIND_PARKED = 2'd0;
  localparam logic [1:0] KIND_DONE   = 2'd1;
  localparam logic [1:0] KIND_ERROR  = 2'd2;

  // Epochs from durable+1 to durable+64 are still open or unflushed; every other value is durable.
  function automatic logic is_durable(input logic [7:0] epoch, input logic [7:0] durable);
    logic [7:0] ahead;
    ahead = epoch - durable;
    return (ahead == 8'd0) || (ahead > 8'd64);
  endfunction

  // RELEASE FIFOS
  // Four rings in one block RAM at {shard, position}. A push clears its entry, a reply marks it with the
  // token, epoch, slot and entry of the change, and the head leaves once retired, failed or durable. Marks
  // always have the write port, so a push clears its entry in the next free cycle and the entry counts for
  // the head engine only from then; the reply that marks it comes much later. The room check counts the push
  // itself, so every one of the 512 entries can be taken.
  logic [8:0]  head  [4];
  logic [8:0]  tail  [4];
  logic [9:0]  count [4];
  logic [9:0]  taken [4];
  logic        mark_q;
  logic [10:0] mark_addr_q;
  logic [43:0] mark_data_q;
  logic        clear_pending;
  logic [10:0] clear_addr;
  logic        clear_write;
  logic        status_write;
  logic [10:0] status_write_addr;
  logic [43:0] status_write_data;
  logic [10:0] status_read_addr;
  logic [43:0] status_read;
  logic [43:0] status_q;

  nd_hub_ram #(.WIDTH(44), .DEPTH(2048)) status_ram (
    .clk(clk), .wr_en(status_write), .wr_addr(status_write_addr), .wr_data(status_write_data),
    .rd_en(1'b1), .rd_addr(status_read_addr), .rd_data(status_read));

  // the block RAM output is registered before anything looks at it
  always_ff @(posedge clk) status_q <= status_read;

  always @* begin
    for (int s = 0; s < 4; s++) release_tail[9*s +: 9] = tail[s];
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) release_ok[s] <= !rst && taken[s] < 10'(DEPTH);
  end

  always_ff @(posedge clk) begin
    if (rst) mark_q <= 1'b0;
    else     mark_q <= mark_valid;
    mark_addr_q <= {mark_shard, mark_qidx};
    mark_data_q <= mark_data;
  end

  // lost scan of one ring: read, register the word, compare it, then on a hit mark it FAILED
  logic        ring_scan;
  logic [1:0]  ring_phase;
  logic [1:0]  scan_shard;
  logic [13:0] scan_slot;
  logic [3:0]  scan_entry;
  logic [8:0]  scan_pos;
  logic [9:0]  scan_left;
  logic        scan_hit;
  logic        scan_write;

  logic        scan_match;

  assign clear_write = clear_pending && !mark_q;
  assign scan_hit    = ring_scan && ring_phase == 2'd3 && scan_match;
  assign scan_write  = scan_hit && !mark_q && !clear_pending;

  // the word read stays on the block RAM output while the position is checked, then marked
  always_ff @(posedge clk) begin
    scan_match <= status_q[43:42] == MARK_APPLIED && status_q[17:0] == {scan_slot, scan_entry};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_scan <= 1'b0;
    end else if (lost_start) begin
      scan_shard <= lost_shard;
      scan_slot  <= lost_slot;
      scan_entry <= lost_entry;
      scan_pos   <= head[lost_shard];
      scan_left  <= count[lost_shard];
      ring_scan  <= count[lost_shard] != '0;
      ring_phase <= '0;
    end else if (ring_scan) begin
      if (ring_phase != 2'd3) begin
        ring_phase <= ring_phase + 2'd1;
      end else if (!scan_hit || scan_write) begin
        ring_phase <= '0;
        scan_pos   <= scan_pos + 9'd1;
        scan_left  <= scan_left - 10'd1;
        if (scan_left == 10'd1) ring_scan <= 1'b0;
      end
    end
  end

  // head engine: one shard per cycle in turn; a head is read, registered, judged and acted on, so a shard's
  // head has moved before it is read again
  logic [1:0]  head_turn;
  logic        h1_valid, h2_valid;
  logic [1:0]  h1_shard, h2_shard;
  logic [7:0]  h1_durable, h2_durable;
  logic        e_valid;
  logic [1:0]  e_shard;
  logic        e_retire;
  logic        e_message;
  logic        e_failed;
  logic [15:0] e_token;
  logic        act_message;
  logic        act_pop;

  always @* begin
    status_write      = 1'b1;
    status_write_addr = mark_addr_q;
    status_write_data = mark_data_q;
    if (mark_q) begin
      status_write_data = mark_data_q;
    end else if (clear_pending) begin
      status_write_addr = clear_addr;
      status_write_data = {MARK_NONE, 42'd0};
    end else if (scan_hit) begin
      status_write      = scan_write;
      status_write_addr = {scan_shard, scan_pos};
      status_write_data = {MARK_FAILED, status_q[41:0]};
    end else begin
      status_write = 1'b0;
    end
    status_read_addr = ring_scan ? {scan_shard, scan_pos} : {head_turn, head[head_turn]};
  end

  assign act_message = e_valid && e_message && !release_msg_valid;
  assign act_pop     = (e_valid && e_retire) || act_message;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) begin
        head[s]  <= '0;
        tail[s]  <= '0;
        count[s] <= '0;
        taken[s] <= '0;
      end
      head_turn         <= '0;
      h1_valid          <= 1'b0;
      h2_valid          <= 1'b0;
      e_valid           <= 1'b0;
      clear_pending     <= 1'b0;
      release_msg_valid <= 1'b0;
      event_release     <= 1'b0;
      event_failed      <= 1'b0;
    end else begin
      head_turn <= head_turn + 2'd1;
      // A head read in a cycle its shard's ring is written may return undefined data, and is read again on
      // the next turn.
      h1_valid  <= !ring_scan && count[head_turn] != '0 && !(mark_q && mark_addr_q[10:9] == head_turn) &&
                   !(clear_pending && clear_addr[10:9] == head_turn);
      h2_valid  <= h1_valid && !ring_scan;
      e_valid   <= h2_valid && !ring_scan;

      if (clear_write) clear_pending <= 1'b0;
      if (push_valid) begin
        clear_pending <= 1'b1;
        clear_addr    <= {push_shard, tail[push_shard]};
      end
      for (int s = 0; s < 4; s++) begin
        if (push_valid && push_shard == 2'(s)) tail[s] <= tail[s] + 9'd1;
        if (act_pop && e_shard == 2'(s))       head[s] <= head[s] + 9'd1;
        count[s] <= count[s] + 10'(clear_write && clear_addr[10:9] == 2'(s)) - 10'(act_pop && e_shard == 2'(s));
        taken[s] <= taken[s] + 10'(push_valid && push_shard == 2'(s)) - 10'(act_pop && e_shard == 2'(s));
      end

      if (release_msg_valid && release_msg_ready) release_msg_valid <= 1'b0;
      event_release <= act_message && !e_failed;
      event_failed  <= act_message && e_failed;
      if (act_message) begin
        release_msg_valid  <= 1'b1;
        release_msg_failed <= e_failed;
        release_msg_token  <= e_token;
      end
    end
    h1_shard   <= head_turn;
    h1_durable <= durable_epoch[8*head_turn +: 8];
    h2_shard   <= h1_shard;
    h2_durable <= h1_durable;
    e_shard    <= h2_shard;
    e_retire   <= status_q[43:42] == MARK_RETIRED;
    e_failed   <= status_q[43:42] == MARK_FAILED;
    e_message  <= status_q[43:42] == MARK_FAILED ||
                  (status_q[43:42] == MARK_APPLIED && is_durable(status_q[41:34], h2_durable));
    e_token    <= status_q[33:18];
  end

  // PARKED TABLE
  // Rows of eight 36-bit words in block RAM: the fingerprint with the token in bits 35:32 of words 0 to 3.
  // Once the -1 is answered, words 0 to 3 hold the count, the stamp, {shard, epoch, token, code} and
  // {slot, entry}. Row states sit in distributed RAM, read by the engine and by LANDED.
  localparam int W2_CODE  = 0;
  localparam int W2_EPOCH = 24;
  localparam int W2_SHARD = 32;

  localparam logic [2:0] R_IDLE        = 3'd0;
  localparam logic [2:0] R_NEW         = 3'd1;
  localparam logic [2:0] R_PARKED      = 3'd2;
  localparam logic [2:0] R_LANDED      = 3'd3;
  localparam logic [2:0] R_ISSUED      = 3'd4;
  localparam logic [2:0] R_DECREMENTED = 3'd5;
  localparam logic [2:0] R_ERRORED     = 3'd6;
  localparam logic [2:0] R_LOST        = 3'd7;

  logic [2:0] walk_state_ram   [256];
  logic [2:0] landed_state_ram [256];
  logic       state_write;
  logic [7:0] state_write_row;
  logic [2:0] state_write_value;
  logic       clearing;
  logic [7:0] clear_row;

  always_ff @(posedge clk) begin
    if (state_write) begin
      walk_state_ram[state_write_row]   <= state_write_value;
      landed_state_ram[state_write_row] <= state_write_value;
    end
  end

  assign ready = !clearing;

  // free rows: a 16 x 16 map with a register of groups that hold a free row
  logic [15:0] free_map      [16];
  logic [15:0] free_map_look [16];
  logic [15:0] group_free;
  logic [3:0]  pick_group;
  logic [3:0]  pick_group_q;
  logic [15:0] pick_bits;
  logic [3:0]  pick_member;
  logic [7:0]  alloc_row;
  logic        row_any;
  logic        allocate;
  logic        release_pending;
  logic [7:0]  release_row;
  logic        map_write;
  logic [3:0]  map_group;
  logic [15:0] map_word;
  logic [15:0] map_new;
  logic [7:0]  deref_row;           // row of the DEREFERENCE being received

  always @* begin
    pick_group = '0;
    for (int g = 15; g >= 0; g--) if (group_free[g]) pick_group = 4'(g);
    pick_bits   = free_map_look[pick_group_q];
    pick_member = '0;
    for (int k = 15; k >= 0; k--) if (pick_bits[k]) pick_member = 4'(k);
  end

  // The map is updated a cycle after the first beat of a DEREFERENCE took its row.
  always_ff @(posedge clk) begin
    if (rst) allocate <= 1'b0;
    else     allocate <= deref_valid && deref_first;
  end

  always @* begin
    map_group = allocate ? deref_row[7:4] : release_row[7:4];
    map_word  = free_map[map_group];
    map_new   = allocate ? (map_word & ~(16'd1 << deref_row[3:0])) : (map_word | (16'd1 << release_row[3:0]));
    map_write = allocate || release_pending || clearing;
    if (clearing) begin
      map_group = clear_row[3:0];
      map_new   = 16'hFFFF;
    end
  end

  always_ff @(posedge clk) begin
    if (map_write) begin
      free_map[map_group]      <= map_new;
      free_map_look[map_group] <= map_new;
    end
  end

  // The pick takes two registered steps; a DEREFERENCE is eight beats long, so the next one always sees a
  // pick made after the last allocation.
  always_ff @(posedge clk) begin
    pick_group_q <= pick_group;
    alloc_row    <= {pick_group_q, pick_member};
    row_any      <= group_free != '0;
  end

  always_ff @(posedge clk) deref_room <= !rst && !clearing && row_any;
  assign deref_credit = release_pending && !allocate && !clearing;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_free      <= '0;
      release_pending <= 1'b0;
    end else begin
      if (clearing) group_free[clear_row[3:0]] <= 1'b1;
      else if (allocate) group_free[map_group] <= map_new != '0;
      else if (release_pending) group_free[map_group] <= 1'b1;
      if (!allocate && !clearing) release_pending <= 1'b0;
      if (row_release) begin
        release_pending <= 1'b1;
        release_row     <= row_release_handle;
      end
    end
  end

  // row words
  logic        row_write;
  logic [10:0] row_write_addr;
  logic [35:0] row_write_data;
  logic        row_read;
  logic [10:0] row_read_addr;
  logic [35:0] row_read_data;
  logic        rx_write;
  logic [10:0] rx_write_addr;
  logic [35:0] rx_write_data;
  logic [2:0]  deref_index;
  logic        rx_new;
  logic [7:0]  rx_new_row;
  logic        rx_landed;
  logic [7:0]  rx_landed_row;
  logic        landed_check;
  logic [7:0]  landed_check_row;
  logic        landed_check_parked;
  logic        landed_wrote;
  logic [7:0]  landed_wrote_row;
  logic [15:0] rx_landed_token;
  logic [15:0] landed_check_token;
  logic        landed_apply;

  // DEREFERENCE token and shard of each row, and the token of its LANDED, in distributed RAM
  logic [15:0] token_ram [256];
  logic [1:0]  shard_ram [256];
  logic [15:0] landed_token_ram [256];
  logic [35:0] rx_landed_counts;
  logic [1:0]  landed_check_shard;
  logic [35:0] landed_check_counts;

  always_ff @(posedge clk) begin
    if (deref_valid && deref_first) begin
      token_ram[alloc_row] <= deref_token;
      shard_ram[alloc_row] <= deref_word[3:2];
    end
    if (landed_apply) landed_token_ram[landed_check_row] <= landed_check_token;
  end

  nd_hub_ram #(.WIDTH(36), .DEPTH(2048)) row_ram (
    .clk(clk), .wr_en(row_write), .wr_addr(row_write_addr), .wr_data(row_write_data),
    .rd_en(row_read), .rd_addr(row_read_addr), .rd_data(row_read_data));

  // received beats are written one cycle late, so the writer's turn depends on registers only
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_write     <= 1'b0;
      rx_new       <= 1'b0;
      rx_landed    <= 1'b0;
      landed_check <= 1'b0;
      deref_index  <= '0;
    end else begin
      rx_write     <= deref_valid;
      rx_new       <= deref_valid && deref_last;
      rx_landed    <= landed_valid;
      landed_check <= rx_landed;
      if (deref_valid) deref_index <= deref_last ? 3'd0 : deref_index + 3'd1;
    end
    if (deref_valid && deref_first) deref_row <= alloc_row;
    rx_write_addr <= {deref_first ? alloc_row : deref_row, deref_index};
    rx_write_data <= {(deref_index < 3'd4) ? deref_token[4*deref_index[1:0] +: 4] : 4'd0, deref_word};
    rx_new_row    <= deref_first ? alloc_row : deref_row;
    rx_landed_row    <= landed_handle;
    rx_landed_token  <= landed_token;
    rx_landed_counts <= push_count;
    // A LANDED reads its row's state, and writes LANDED a cycle later if the row was PARKED and no LANDED
    // for the same row was written meanwhile.
    landed_check_row    <= rx_landed_row;
    landed_check_token  <= rx_landed_token;
    landed_check_shard  <= shard_ram[rx_landed_row];
    landed_check_counts <= rx_landed_counts;
    landed_check_parked <= landed_state_ram[rx_landed_row] == R_PARKED &&
                           !(landed_wrote && landed_wrote_row == rx_landed_row);
  end

  assign result_ready   = !rx_write;
  assign row_write      = rx_write || result_write;
  assign row_write_addr = rx_write ? rx_write_addr : result_addr;
  assign row_write_data = rx_write ? rx_write_data : result_data;

  // ENGINE
  // Walks the rows in turn: PARKED for new rows, the -1 for landed rows, DONE or ERROR once due, and during
  // a lost scan marks the applied rows of the lost entry. The row state is looked at one cycle after it is
  // read, and every block RAM word is registered before it is used.
  localparam logic [3:0] E_LOOK   = 4'd0;
  localparam logic [3:0] E_TOKEN  = 4'd1;    // words 0 to 3 being read
  localparam logic [3:0] E_CLAIM  = 4'd3;
  localparam logic [3:0] E_LOAD   = 4'd4;
  localparam logic [3:0] E_ISSUED = 4'd5;
  localparam logic [3:0] E_EPOCH  = 4'd6;    // words 0 to 2 being read, then the epoch checked
  localparam logic [3:0] E_WRITE  = 4'd8;
  localparam logic [3:0] E_SCAN   = 4'd9;    // words 2 and 3 of an applied row being read
  localparam logic [3:0] E_MARK   = 4'd10;

  logic [3:0]  engine;
  logic [7:0]  walk_row;           // row whose state is being read
  logic [7:0]  look_row;           // row whose state is being looked at
  logic [2:0]  look_state;
  logic        look_valid;
  logic [7:0]  row;                // row being worked on
  logic [2:0]  row_state;
  logic [2:0]  read_step;
  logic [2:0]  read_count;
  logic        reading;
  logic [2:0]  data_step;
  logic        data_valid;
  logic        word_valid;
  logic [2:0]  word_step;
  logic [35:0] word_data;
  logic [31:0] word0, word1;
  logic [7:0]  word2;               // code
  logic [1:0]  row_shard;
  logic [17:0] word3;
  logic [15:0] nibble_token;
  logic [3:0]  claim_wait;
  logic        parked_scan;
  logic        scan_look;           // the walker has read the scanned row's state
  logic [8:0]  parked_left;
  logic        engine_write;        // a state write waiting for its turn
  logic [2:0]  engine_value;
  logic        message_write;       // the message row's state, written as its message is handed on
  logic        engine_write_ok;
  logic        lost_pending;
  logic        durable_now;
  logic        scan_row_hit;
  logic        look_action;
  logic        result_state_q;
  logic        result_state_take;   // the writer's state request is written in this cycle

  assign look_action = look_state == R_ERRORED || look_state == R_LOST || look_state == R_DECREMENTED;

  assign message_write = engine == E_WRITE && !parked_msg_valid;

  // NEW ROW QUEUE
  // PARKED must leave in the order the DEREFERENCEs arrived, so new rows queue here rather than wait for the
  // walk to reach them. A row leaves the queue when its PARKED is handed on; an attempt that a lost scan cuts
  // short takes the same head again. The head and its valid flag are registered, and the valid flag is held
  // low for the cycle after a pop, when the registered head is still the old one.
  (* ram_style = "distributed" *)
  logic [7:0] new_queue [256];
  logic [8:0] new_in, new_out;       // a host has 256 rows, so the queue never holds more
  logic [7:0] new_head;
  logic       new_head_valid;
  logic       new_pop;

  assign new_pop = message_write && engine_write_ok && row_state == R_NEW;

  always_ff @(posedge clk) begin
    if (rx_new) new_queue[new_in[7:0]] <= rx_new_row;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      new_in         <= '0;
      new_out        <= '0;
      new_head_valid <= 1'b0;
    end else begin
      if (rx_new)  new_in  <= new_in + 9'd1;
      if (new_pop) new_out <= new_out + 9'd1;
      new_head_valid <= new_in != new_out && !new_pop;
    end
    new_head <= new_queue[new_out[7:0]];
  end

  // state writes: clearing, then the received LANDED and new rows, then the engine, then the writer
  always @* begin
    state_write        = 1'b1;
    state_write_row    = row;
    state_write_value  = message_write ? ((row_state == R_NEW) ? R_PARKED : R_IDLE) : engine_value;
    engine_write_ok    = 1'b0;
    result_state_take  = 1'b0;
    if (clearing) begin
      state_write_row   = clear_row;
      state_write_value = R_IDLE;
    end else if (rx_new) begin
      state_write_row   = rx_new_row;
      state_write_value = R_NEW;
    end else if (landed_apply) begin
      state_write_row   = landed_check_row;
      state_write_value = R_LANDED;
    end else if (engine_write || message_write) begin
      engine_write_ok   = 1'b1;
    end else if (result_state_q) begin
      result_state_take  = 1'b1;
      state_write_row    = result_row;
      state_write_value  = result_error ? R_ERRORED : R_DECREMENTED;
    end else begin
      state_write = 1'b0;
    end
  end

  // The writer's state request is registered, and so is the answer, because the writer is placed apart. A
  // request taken is not repeated in the two cycles after, while the writer is still leaving its state phase.
  always_ff @(posedge clk) begin
    if (rst) begin
      result_state_q     <= 1'b0;
      result_state_ready <= 1'b0;
    end else begin
      result_state_q     <= result_state && !(result_state_q && result_state_take) && !result_state_ready;
      result_state_ready <= result_state_take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) landed_wrote <= 1'b0;
    else     landed_wrote <= landed_apply && !clearing && !rx_new;
    landed_wrote_row <= landed_check_row;
  end

  assign landed_apply = landed_check && landed_check_parked;

  assign event_landed_drop = landed_check && !clearing && !landed_check_parked;

  // LANDED MARKERS
  // The -1 of a LANDED joins the host's requests to its shard at the LANDED's place: a marker keeps the
  // number of requests queued before the LANDED, the queue stops at that number until the -1 has been
  // handed to the shard, and the -1 waits until every earlier request has been. One block RAM holds the four
  // marker queues of 256; a host has 256 rows, so they never overflow. Each queue's head sits in registers.
  logic        marker_write;
  logic [9:0]  marker_write_addr;
  logic [16:0] marker_write_data;
  logic [9:0]  marker_read_addr;
  logic [16:0] marker_read_data;
  logic [8:0]  marker_in  [4];
  logic [8:0]  marker_out [4];
  logic [3:0]  head_marker;
  logic [7:0]  head_row   [4];
  logic [8:0]  head_count [4];
  logic        fetch_pending;
  logic [1:0]  fetch_shard;
  logic        fetch_any;
  logic [1:0]  fetch_pick;
  logic [3:0]  marker_due;
  logic [3:0]  marker_due_q;       // a cycle late, for the engine only
  logic        landed_moving;
  logic        marker_take;

  logic marker_new;
  assign marker_new = landed_apply && !clearing && !rx_new && !rst;

  always_ff @(posedge clk) begin
    marker_write      <= marker_new;
    marker_write_addr <= {landed_check_shard, marker_in[landed_check_shard][7:0]};
    for (int k = 0; k < 4; k++)
      if (landed_check_shard == 2'(k)) marker_write_data <= {landed_check_row, landed_check_counts[9*k +: 9]};
  end

  nd_hub_ram #(.WIDTH(17), .DEPTH(1024)) marker_ram (
    .clk(clk), .wr_en(marker_write), .wr_addr(marker_write_addr), .wr_data(marker_write_data),
    .rd_en(1'b1), .rd_addr(marker_read_addr), .rd_data(marker_read_data));

  always @* begin
    fetch_any  = 1'b0;
    fetch_pick = '0;
    for (int s = 3; s >= 0; s--) begin
      if (!head_marker[s] && marker_in[s] != marker_out[s] &&
          !(fetch_pending && fetch_shard == 2'(s)) && !(marker_write && marker_write_addr[9:8] == 2'(s))) begin
        fetch_any  = 1'b1;
        fetch_pick = 2'(s);
      end
    end
    marker_read_addr = {fetch_pick, marker_out[fetch_pick][7:0]};
    for (int s = 0; s < 4; s++) marker_due[s] = head_marker[s] && head_count[s] == pop_count[9*s +: 9];
  end

  // a LANDED between its arrival and its marker holds every queue of the host, since its shard is not yet known
  assign landed_moving = landed_valid || rx_landed || landed_check || marker_write;
  assign marker_take   = engine == E_CLAIM && issue_grant;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++)
      queue_block[s] <= landed_moving || marker_due[s] || (!head_marker[s] && marker_in[s] != marker_out[s]);
    for (int s = 0; s < 4; s++) marker_due_q[s] <= !rst && marker_due[s] && !(marker_take && issue_shard == 2'(s));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_pending <= 1'b0;
      head_marker   <= '0;
      for (int s = 0; s < 4; s++) begin
        marker_in[s]  <= '0;
        marker_out[s] <= '0;
      end
    end else begin
      fetch_pending <= fetch_any;
      fetch_shard   <= fetch_pick;
      if (marker_new) marker_in[landed_check_shard] <= marker_in[landed_check_shard] + 9'd1;
      if (fetch_pending) begin
        head_marker[fetch_shard] <= 1'b1;
        head_row[fetch_shard]    <= marker_read_data[16:9];
        head_count[fetch_shard]  <= marker_read_data[8:0];
        marker_out[fetch_shard]  <= marker_out[fetch_shard] + 9'd1;
      end
      if (marker_take) head_marker[issue_shard] <= 1'b0;
    end
  end

  // reads: a run of words of the current row, read_step up to read_count
  assign row_read      = reading || (engine == E_CLAIM && issue_grant);
  assign row_read_addr = {row, reading ? read_step : 3'd0};
  // The claim is withdrawn a cycle before the engine gives up, because a pick made while it is still
  // offered is granted one cycle later and must find the engine waiting for it.
  // The loader that reads issue_want sits apart from the queue, so it is a flop set from the engine's next
  // state: a claim starts, goes on while it is not granted, and gives way at the sixteenth cycle.
  always_ff @(posedge clk) begin
    if (rst)                    issue_want <= 1'b0;
    else if (engine == E_LOOK)  issue_want <= !(parked_scan && !lost_start && !clearing) && marker_due_q != '0;
    else if (engine == E_CLAIM) issue_want <= !issue_grant && claim_wait < 4'd14;
    else                        issue_want <= 1'b0;
  end

  assign issue_row     = row;
  // The -1 carries the token of its LANDED in the token nibbles of words 0 to 3. Both tokens of the row are
  // read and then registered again, because synthesis puts the token tables in block RAM without an output
  // register; the row is set at least three cycles before either is used.
  logic [15:0] row_landed_read, row_landed_token;
  logic [15:0] row_token_read, row_token;

  always_ff @(posedge clk) begin
    row_landed_read  <= landed_token_ram[row];
    row_token_read   <= token_ram[row];
    row_landed_token <= row_landed_read;
    row_token        <= row_token_read;
  end

  assign load_word     = {(data_step < 3'd4) ? row_landed_token[4*data_step[1:0] +: 4] : row_read_data[35:32],
                          row_read_data[31:0]};
  assign load_valid    = engine == E_LOAD && data_valid;
  assign load_last     = load_valid && data_step == 3'd7;

  // only underflow, absent and lost carry a stamp
  logic error_stamped;
  assign error_stamped = row_state == R_LOST || word2[W2_CODE +: 8] == ERR_UNDERFLOW ||
                         word2[W2_CODE +: 8] == ERR_ABSENT || word2[W2_CODE +: 8] == ERR_LOST;
  assign scan_row_hit  = row_shard == scan_shard && word3 == {scan_slot, scan_entry};

  always_ff @(posedge clk) begin
    durable_now <= is_durable(word_data[W2_EPOCH +: 8], durable_epoch[8*word_data[W2_SHARD +: 2] +: 8]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      engine           <= E_LOOK;
      walk_row         <= '0;
      look_valid       <= 1'b0;
      clearing         <= 1'b1;
      clear_row        <= '0;
      reading          <= 1'b0;
      data_valid       <= 1'b0;
      word_valid       <= 1'b0;
      parked_msg_valid <= 1'b0;
      parked_scan      <= 1'b0;
      scan_look        <= 1'b0;
      lost_pending     <= 1'b0;
      lost_done        <= 1'b0;
      event_done       <= 1'b0;
      engine_write     <= 1'b0;
    end else begin
      lost_done  <= 1'b0;
      event_done <= 1'b0;
      data_valid <= row_read;
      data_step  <= reading ? read_step : 3'd0;
      word_valid <= data_valid && engine != E_LOAD;
      word_step  <= data_step;
      if (reading) begin
        read_step <= read_step + 3'd1;
        if (read_step == read_count) reading <= 1'b0;
      end
      if (parked_msg_valid && parked_msg_ready) parked_msg_valid <= 1'b0;
      if (engine_write_ok && !message_write) engine_write <= 1'b0;
      if (clearing) begin
        clear_row <= clear_row + 8'd1;
        if (clear_row == 8'd255) clearing <= 1'b0;
      end

      // the walker reads a state every cycle and looks at it in the next
      look_state <= walk_state_ram[walk_row];
      look_row   <= walk_row;
      look_valid <= !clearing;

      // collect the words read
      if (word_valid) begin
        case (word_step)
          3'd0: begin word0 <= word_data[31:0]; nibble_token[3:0] <= word_data[35:32]; row_shard <= word_data[3:2]; end
          3'd1: begin word1 <= word_data[31:0]; nibble_token[7:4] <= word_data[35:32]; end
          3'd2: begin
            word2             <= word_data[7:0];
            row_shard         <= word_data[W2_SHARD +: 2];
            nibble_token[11:8] <= word_data[35:32];
          end
          3'd3: begin word3 <= word_data[17:0]; nibble_token[15:12] <= word_data[35:32]; end
          default: ;
        endcase
      end

      // lost notices: the rings scan themselves, the engine scans the rows once it is free
      if (lost_start) begin
        lost_pending <= 1'b1;
        parked_scan  <= 1'b1;
      end else if (lost_pending && !parked_scan && !ring_scan) begin
        lost_pending <= 1'b0;
        lost_done    <= 1'b1;
      end

      case (engine)
        E_LOOK: begin
          if (parked_scan && !lost_start && !clearing) begin
            engine      <= E_SCAN;
            row         <= '0;
            walk_row    <= '0;
            parked_left <= 9'd256;
          end else if (marker_due_q != '0) begin
            for (int k = 3; k >= 0; k--) begin
              if (marker_due_q[k]) begin
                row         <= head_row[k];
                issue_shard <= 2'(k);
              end
            end
            claim_wait <= '0;
            engine     <= E_CLAIM;
          end else if (new_head_valid && !clearing) begin
            row        <= new_head;
            row_state  <= R_NEW;
            reading    <= 1'b1;
            read_step  <= '0;
            read_count <= 3'd3;
            engine     <= E_TOKEN;
          end else if (look_valid && look_action) begin
            // The walk stops at the next row and goes on reading its state, so the row is looked at as soon
            // as this one is done.
            row        <= look_row;
            row_state  <= look_state;
            walk_row   <= look_row + 8'd1;
            reading    <= 1'b1;
            read_step  <= '0;
            read_count <= (look_state == R_DECREMENTED) ? 3'd2 : 3'd3;
            engine     <= (look_state == R_DECREMENTED) ? E_EPOCH : E_TOKEN;
          end else begin
            walk_row <= walk_row + 8'd1;
          end
        end

        // new, errored or lost row: words 0 to 3, then the message
        E_TOKEN: begin
          if (word_valid && word_step == 3'd3) engine <= E_WRITE;
        end

        E_CLAIM: begin
          if (issue_grant) begin
            engine       <= E_LOAD;
            reading      <= 1'b1;
            read_step    <= 3'd1;
            read_count   <= 3'd7;
            engine_write <= 1'b1;
            engine_value <= R_ISSUED;
          end else begin
            claim_wait <= claim_wait + 4'd1;
            // Give way after a while, so one busy shard does not hold the other rows back.
            if (claim_wait == 4'd15) engine <= E_LOOK;
          end
        end

        E_LOAD: begin
          if (load_last) engine <= (engine_write && !engine_write_ok) ? E_ISSUED : E_LOOK;
        end

        E_ISSUED: begin
          if (!engine_write) engine <= E_LOOK;
        end

        // applied row: word 2 gives the shard and epoch; once durable, words 0 and 1 the count and stamp
        E_EPOCH: begin
          if (word_valid && word_step == 3'd2) begin
            read_step <= 3'd7;          // the durability check is ready in the next cycle
          end else if (!reading && read_step == 3'd7) begin
            engine <= durable_now ? E_WRITE : E_LOOK;
          end
        end

        // The next message is read while the writer takes the last one; the state is written when the
        // message register is free, in the cycle the message is handed on.
        E_WRITE: begin
          // a lost scan does not wait for a message the writer cannot take; the row is seen again later
          if (parked_scan && parked_msg_valid) engine <= E_LOOK;
          if (engine_write_ok) begin
            parked_msg_valid  <= 1'b1;
            parked_msg_handle <= row;
            case (row_state)
              R_NEW: begin
                parked_msg_kind  <= KIND_PARKED;
                parked_msg_token <= nibble_token;
                parked_msg_word0 <= {24'd0, row};
              end
              R_DECREMENTED: begin
                parked_msg_kind  <= KIND_DONE;
                parked_msg_token <= row_token;
                parked_msg_word0 <= word0;
                parked_msg_word1 <= word1;
                event_done       <= 1'b1;
              end
              default: begin
                parked_msg_kind  <= KIND_ERROR;
                parked_msg_token <= row_token;
                parked_msg_word0 <= {24'd0, (row_state == R_LOST) ? ERR_LOST : word2[W2_CODE +: 8]};
                parked_msg_word1 <= error_stamped ? word1 : 32'd0;
              end
            endcase
            engine <= E_LOOK;
          end
        end

        // lost scan of the rows: an applied row of the lost shard whose slot and entry match becomes LOST
        E_SCAN: begin
          // the walker reads this row's state; it is looked at in the next cycle
          walk_row <= row;
          if (!reading && !data_valid && !word_valid && read_step != 3'd6) begin
            if (scan_look && look_row == row) begin
              scan_look <= 1'b0;
              if (look_state == R_DECREMENTED) begin
                reading    <= 1'b1;
                read_step  <= 3'd2;
                read_count <= 3'd3;
              end else begin
                engine <= E_MARK;
              end
            end else begin
              scan_look <= 1'b1;
            end
          end else if (word_valid && word_step == 3'd3) begin
            read_step <= 3'd6;          // compare in the next cycle
          end else if (read_step == 3'd6) begin
            read_step <= 3'd0;
            if (scan_row_hit) begin
              engine_write <= 1'b1;
              engine_value <= R_LOST;
            end
            engine <= E_MARK;
          end
        end

        E_MARK: begin
          if (!engine_write) begin
            row         <= row + 8'd1;
            parked_left <= parked_left - 9'd1;
            engine      <= E_SCAN;
            if (parked_left == 9'd1) begin
              parked_scan <= 1'b0;
              walk_row    <= '0;
              engine      <= E_LOOK;
            end
          end
        end

        default: engine <= E_LOOK;
      endcase
    end
    word_data <= row_read_data;
  end

`ifndef SYNTHESIS
  // REGISTERED CLAIM AND STATE ANSWER
  logic [1:0] state_taken_before;

  always @(posedge clk) begin
    state_taken_before <= rst ? 2'b00 : {state_taken_before[0], result_state_take};
    if (rst === 1'b0 && result_state_take === 1'b1 && state_taken_before != 2'b00)
      $fatal(1, "%m: the writer's state request was written twice");
    if (rst === 1'b0 && issue_want !== (engine == E_CLAIM && claim_wait != 4'd15))
      $fatal(1, "%m: registered issue_want differs from the claim state");
  end
`endif

endmodule
