// Ordering queue of one host: release FIFOs per shard and the parked-dereference table.
module nd_hub_order
  import nd_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [31:0]  durable_epoch,    // per shard, 8 bits each
  output logic         ready,            // RAM clearing after reset done

  // RELEASE FIFO PUSHES
  output logic [3:0]   release_ok,
  output logic [35:0]  release_tail,
  input  logic         push_valid,
  input  logic [1:0]   push_shard,
  input  logic [15:0]  push_token,

  // REPLY MARKS
  input  logic         mark_valid,
  input  logic [1:0]   mark_shard,
  input  logic [8:0]   mark_qidx,
  input  logic         mark_retire,      // FULL or ERROR
  input  logic [7:0]   mark_epoch,
  input  logic [13:0]  mark_slot,
  input  logic [3:0]   mark_entry,

  // DEREFERENCES AND LANDED
  output logic         deref_room,
  input  logic         deref_valid,
  input  logic         deref_first,
  input  logic         deref_last,
  input  logic [31:0]  deref_word,
  input  logic [15:0]  deref_token,
  input  logic         landed_valid,
  input  logic [7:0]   landed_handle,

  // DECREMENT ISSUE
  input  logic [3:0]   shard_free,
  input  logic         reserve_ok,
  output logic         claim_valid,
  output logic [1:0]   claim_shard,
  output logic [15:0]  claim_token,
  output logic [7:0]   claim_handle,
  input  logic         claim_grant,
  output logic         load_valid,
  output logic [1:0]   load_shard,
  output logic [3:0]   load_index,
  output logic [31:0]  load_word,
  output logic         load_last,

  // DECREMENT REPLIES
  input  logic         dec_valid,
  output logic         dec_ready,
  input  logic         dec_error,
  input  logic [7:0]   dec_handle,
  input  logic [31:0]  dec_count,
  input  logic [31:0]  dec_stamp,
  input  logic [7:0]   dec_code,
  input  logic [7:0]   dec_epoch,
  input  logic [13:0]  dec_slot,
  input  logic [3:0]   dec_entry,

  // LOST CHANGES
  input  logic         lost_start,
  input  logic [1:0]   lost_shard,
  input  logic [13:0]  lost_slot,
  input  logic [3:0]   lost_entry,
  output logic         lost_done,

  // MESSAGES
  output logic         release_msg_valid,
  input  logic         release_msg_ready,
  output logic [7:0]   release_msg_type,
  output logic [15:0]  release_msg_tag,
  output logic [31:0]  release_msg_word,
  output logic         parked_msg_valid,
  input  logic         parked_msg_ready,
  output logic [7:0]   parked_msg_type,
  output logic [15:0]  parked_msg_tag,
  output logic [5:0]   parked_msg_len,
  output logic [31:0]  parked_msg_word0,
  output logic [31:0]  parked_msg_word1,
  output logic         parked_msg_frees,
  output logic [7:0]   parked_msg_handle,
  input  logic         row_release,       // the DONE or ERROR of this row has left on the link
  input  logic [7:0]   row_release_handle,

  output logic         deref_credit,
  output logic         event_landed_drop,
  output logic         event_release,
  output logic         event_failed,
  output logic         event_done
);

  localparam int RING = 510;             // qidx 510 and 511 mark lookups and decrements

  localparam logic [1:0] MARK_APPLIED = 2'd1;
  localparam logic [1:0] MARK_RETIRED = 2'd2;
  localparam logic [1:0] MARK_FAILED  = 2'd3;

  // Epochs from durable+1 to durable+64 are still open or unflushed; every other value is durable.
  function automatic logic is_durable(input logic [7:0] epoch, input logic [7:0] durable);
    logic [7:0] ahead;
    ahead = epoch - durable;
    return (ahead == 8'd0) || (ahead > 8'd64);
  endfunction

  // LOST SCAN CONTROL
  logic        lost_active;
  logic [1:0]  scan_shard;
  logic [13:0] scan_slot;
  logic [3:0]  scan_entry;
  logic [3:0]  fifo_scan_done;
  logic        parked_scan_done;
  logic        lost_reported;

  always_ff @(posedge clk) begin
    if (rst) begin
      lost_active   <= 1'b0;
      lost_reported <= 1'b0;
      lost_done     <= 1'b0;
    end else begin
      lost_done <= 1'b0;
      if (lost_start) begin
        lost_active   <= 1'b1;
        lost_reported <= 1'b0;
        scan_shard    <= lost_shard;
        scan_slot     <= lost_slot;
        scan_entry    <= lost_entry;
      end else if (lost_active && fifo_scan_done[scan_shard] && parked_scan_done && !lost_reported) begin
        lost_active   <= 1'b0;
        lost_reported <= 1'b1;
        lost_done     <= 1'b1;
      end
    end
  end

  // RELEASE FIFOS
  // Status word: {lap, mark[1:0], epoch[7:0], slot[13:0], entry[3:0]}. A mark counts only when its lap bit
  // matches the lap of its position, so entries need no clearing when they are reused.
  logic [8:0]  clear_index;
  logic        clearing;
  logic [3:0]  want_message;
  logic [3:0]  want_failed;
  logic [15:0] head_token_word [4];
  logic [3:0]  message_grant;
  logic [1:0]  message_rotate;

  assign ready = !clearing;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing    <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 9'd1;
      if (clear_index == 9'd511) clearing <= 1'b0;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_fifo
    logic [8:0]  head_pos, tail_pos;
    logic        head_lap, tail_lap;
    logic [9:0]  count;
    logic        head_phase;
    logic        head_read;
    logic        pop;
    logic        push;
    logic [15:0] head_token;
    logic [28:0] status_read;
    logic        status_write;
    logic [8:0]  status_write_addr;
    logic [28:0] status_write_data;
    logic        status_rd_en;
    logic [8:0]  status_rd_addr;
    logic        marked;
    logic [1:0]  mark_state;
    logic        eval_valid;
    logic        eval_retired;
    logic        eval_failed;
    logic        eval_release;
    logic        mark_here;
    logic        mark_lap;

    // lost scan
    logic        scanning;
    logic [8:0]  scan_pos;
    logic        scan_lap;
    logic [9:0]  scan_left;
    logic        scan_check;
    logic [8:0]  scan_check_pos;
    logic        scan_check_lap;
    logic        scan_hit;
    logic        scan_done;

    assign fifo_scan_done[s] = scan_done;

    assign push = push_valid && push_shard == 2'(s);
    // Registered one entry short of full, because a push may follow a stale flag.
    logic room;
    always_ff @(posedge clk) room <= !rst && !clearing && count < 10'(RING - 1);
    assign release_ok[s] = room;
    assign release_tail[9*s +: 9] = tail_pos;

    nd_hub_ram #(.WIDTH(16), .DEPTH(512)) token_ram (
      .clk(clk), .wr_en(push), .wr_addr(tail_pos), .wr_data(push_token),
      .rd_en(head_read), .rd_addr(head_pos), .rd_data(head_token));

    assign mark_here = mark_valid && mark_shard == 2'(s);
    assign mark_lap  = (mark_qidx >= head_pos) ? head_lap : !head_lap;

    always @* begin
      status_write      = 1'b0;
      status_write_addr = mark_qidx;
      status_write_data = {mark_lap, mark_retire ? MARK_RETIRED : MARK_APPLIED, mark_epoch, mark_slot, mark_entry};
      if (clearing) begin
        status_write      = 1'b1;
        status_write_addr = clear_index;
        status_write_data = {1'b1, 28'd0};
      end else if (scan_hit) begin
        status_write      = 1'b1;
        status_write_addr = scan_check_pos;
        status_write_data = {scan_check_lap, MARK_FAILED, status_read[25:0]};
      end else if (mark_here) begin
        status_write = 1'b1;
      end
    end

    assign status_rd_en   = head_read || scanning;
    assign status_rd_addr = scanning ? scan_pos : head_pos;

    nd_hub_ram #(.WIDTH(29), .DEPTH(512), .INIT({1'b1, 28'd0})) status_ram (
      .clk(clk), .wr_en(status_write), .wr_addr(status_write_addr), .wr_data(status_write_data),
      .rd_en(status_rd_en), .rd_addr(status_rd_addr), .rd_data(status_read));

    // head
    assign marked     = status_read[28] == head_lap;
    assign mark_state = status_read[27:26];
    assign head_read  = !clearing && !scanning && !head_phase && !eval_valid && count != '0 &&
                        !(lost_active && scan_shard == 2'(s) && !scan_done);
    assign want_failed[s]  = eval_valid && eval_failed;
    assign want_message[s] = eval_valid && (eval_failed || eval_release);
    assign pop = (eval_valid && eval_retired) || message_grant[s];
    assign head_token_word[s] = head_token;

    always_ff @(posedge clk) begin
      if (rst) eval_valid <= 1'b0;
      else     eval_valid <= head_phase;
      eval_retired <= marked && mark_state == MARK_RETIRED;
      eval_failed  <= marked && mark_state == MARK_FAILED;
      eval_release <= marked && mark_state == MARK_APPLIED &&
                      is_durable(status_read[25:18], durable_epoch[8*s +: 8]);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        head_pos   <= '0;
        head_lap   <= 1'b0;
        tail_pos   <= '0;
        tail_lap   <= 1'b0;
        count      <= '0;
        head_phase <= 1'b0;
      end else begin
        head_phase <= head_read;
        if (push) begin
          tail_pos <= (tail_pos == 9'(RING - 1)) ? 9'd0 : tail_pos + 9'd1;
          if (tail_pos == 9'(RING - 1)) tail_lap <= !tail_lap;
        end
        if (pop) begin
          head_pos <= (head_pos == 9'(RING - 1)) ? 9'd0 : head_pos + 9'd1;
          if (head_pos == 9'(RING - 1)) head_lap <= !head_lap;
        end
        count <= count + 10'(push) - 10'(pop);
      end
    end

    // lost scan over the unreleased entries, one position per cycle
    assign scan_hit = scan_check && status_read[28] == scan_check_lap &&
                      status_read[27:26] == MARK_APPLIED &&
                      status_read[17:4] == scan_slot && status_read[3:0] == scan_entry;

    always_ff @(posedge clk) begin
      if (rst) begin
        scanning          <= 1'b0;
        scan_check        <= 1'b0;
        scan_done         <= 1'b1;
      end else begin
        scan_check     <= scanning;
        scan_check_pos <= scan_pos;
        scan_check_lap <= scan_lap;
        if (lost_start) scan_done <= lost_shard != 2'(s);
        if (lost_active && scan_shard == 2'(s) && !scan_done && !scanning && !scan_check &&
            !head_phase && !eval_valid) begin
          if (count == '0) scan_done <= 1'b1;
          else begin
            scanning  <= 1'b1;
            scan_pos  <= head_pos;
            scan_lap  <= head_lap;
            scan_left <= count;
          end
        end else if (scanning) begin
          scan_pos  <= (scan_pos == 9'(RING - 1)) ? 9'd0 : scan_pos + 9'd1;
          if (scan_pos == 9'(RING - 1)) scan_lap <= !scan_lap;
          scan_left <= scan_left - 10'd1;
          if (scan_left == 10'd1) scanning <= 1'b0;
        end else if (scan_check && !scanning && lost_active && scan_shard == 2'(s)) begin
          scan_done <= 1'b1;
        end
      end
    end
  end

  // release message arbitration
  always @* begin
    message_grant = '0;
    if (!release_msg_valid || release_msg_ready) begin
      for (int k = 3; k >= 0; k--) begin
        if (want_message[2'(message_rotate + 2'(k))]) begin
          message_grant = '0;
          message_grant[2'(message_rotate + 2'(k))] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_msg_valid <= 1'b0;
      message_rotate    <= '0;
    end else begin
      if (release_msg_valid && release_msg_ready) release_msg_valid <= 1'b0;
      for (int s = 0; s < 4; s++) begin
        if (message_grant[s]) begin
          release_msg_valid <= 1'b1;
          release_msg_type  <= want_failed[s] ? MSG_FAILED : MSG_RELEASE;
          release_msg_tag   <= head_token_word[s];
          release_msg_word  <= want_failed[s] ? {24'd0, ERR_LOST} : 32'd0;
          message_rotate    <= 2'(s + 1);
        end
      end
    end
  end

  assign event_release = |(message_grant & ~want_failed);
  assign event_failed  = |(message_grant & want_failed);

  // PARKED TABLE
  localparam logic [3:0] ROW_FREE        = 4'd0;
  localparam logic [3:0] ROW_NEW         = 4'd1;
  localparam logic [3:0] ROW_PARKED      = 4'd2;
  localparam logic [3:0] ROW_LANDED      = 4'd3;
  localparam logic [3:0] ROW_ISSUED      = 4'd4;
  localparam logic [3:0] ROW_DECREMENTED = 4'd5;
  localparam logic [3:0] ROW_ERRORED     = 4'd6;
  localparam logic [3:0] ROW_LOST        = 4'd7;
  localparam logic [3:0] ROW_REPLIED     = 4'd8;   // DONE or ERROR queued; the row frees when it has left

  // Row states sit in distributed RAM with one write port shared by the receive side (first), the
  // decrement replies and the engine.
  logic [3:0]  row_state [256];
  logic [1:0]  row_shard [256];
  logic        state_write;
  logic [7:0]  state_write_row;
  logic [3:0]  state_write_value;
  logic [7:0]  state_read_row;
  logic [3:0]  state_at_row;
  logic [1:0]  shard_at_row;
  logic [3:0]  state_at_landed;

  assign state_at_row    = row_state[state_read_row];
  assign shard_at_row    = row_shard[state_read_row];
  assign state_at_landed = row_state[landed_handle];

  always_ff @(posedge clk) begin
    if (state_write) row_state[state_write_row] <= state_write_value;
  end

  // free rows: a DEREFERENCE takes the lowest free row
  logic [255:0] row_free_map;
  logic [15:0]  group_free;
  logic [3:0]   group_pick;
  logic [15:0]  group_bits;
  logic [3:0]   member_pick;
  logic [7:0]   allocated_row;
  logic         row_allocate;
  logic [7:0]   deref_row;
  logic [2:0]   deref_index;

  always @* begin
    for (int g = 0; g < 16; g++) group_free[g] = |row_free_map[16*g +: 16];
    group_pick = '0;
    for (int g = 15; g >= 0; g--) if (group_free[g]) group_pick = 4'(g);
    group_bits = row_free_map[16*group_pick +: 16];
    member_pick = '0;
    for (int k = 15; k >= 0; k--) if (group_bits[k]) member_pick = 4'(k);
  end

  // The pick is registered; a DEREFERENCE is eight beats long, so the next one always sees a fresh pick.
  logic row_any;

  assign deref_room   = !rst && !clearing && row_any;
  assign row_allocate = deref_valid && deref_first;

  always_ff @(posedge clk) begin
    allocated_row <= {group_pick, member_pick};
    row_any       <= group_free != '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_free_map <= '1;
      deref_index  <= '0;
    end else begin
      if (row_release) row_free_map[row_release_handle] <= 1'b1;
      if (row_allocate) row_free_map[allocated_row] <= 1'b0;
      if (deref_valid) deref_index <= deref_last ? 3'd0 : deref_index + 3'd1;
      if (row_allocate) deref_row <= allocated_row;
    end
  end

  always_ff @(posedge clk) begin
    if (row_allocate) row_shard[allocated_row] <= deref_word[3:2];
  end

  // fingerprints, and after the decrement {count or code, stamp, epoch/slot/entry} in words 0..2
  logic        fp_write;
  logic [10:0] fp_write_addr;
  logic [31:0] fp_write_data;
  logic        fp_read;
  logic [10:0] fp_read_addr;
  logic [31:0] fp_read_data;
  logic        token_read;
  logic [7:0]  token_read_row;
  logic [15:0] token_read_data;
  logic [7:0]  current_row;

  assign current_row = deref_first ? allocated_row : deref_row;

  nd_hub_ram #(.WIDTH(16), .DEPTH(256)) token_ram (
    .clk(clk), .wr_en(row_allocate), .wr_addr(allocated_row), .wr_data(deref_token),
    .rd_en(token_read), .rd_addr(token_read_row), .rd_data(token_read_data));

  nd_hub_ram #(.WIDTH(32), .DEPTH(2048)) fp_ram (
    .clk(clk), .wr_en(fp_write), .wr_addr(fp_write_addr), .wr_data(fp_write_data),
    .rd_en(fp_read), .rd_addr(fp_read_addr), .rd_data(fp_read_data));

  // decrement replies
  logic        dec_busy;
  logic [1:0]  dec_step;
  logic        dec_is_error;
  logic [7:0]  dec_row;
  logic [31:0] dec_word0, dec_word1, dec_word2;
  logic        dec_fp_write;
  logic        dec_state_write;
  logic        rx_fp_write;
  logic        rx_state_write;
  logic [7:0]  rx_state_row;
  logic [3:0]  rx_state_value;

  assign dec_ready    = !rst && !dec_busy;
  assign rx_fp_write  = deref_valid;
  assign dec_fp_write = dec_busy && dec_step != 2'd3 && !rx_fp_write;

  always @* begin
    fp_write      = rx_fp_write || dec_fp_write;
    fp_write_addr = {current_row, deref_index};
    fp_write_data = deref_word;
    if (!rx_fp_write) begin
      fp_write_addr = {dec_row, 1'b0, dec_step};
      fp_write_data = (dec_step == 2'd0) ? dec_word0 : (dec_step == 2'd1) ? dec_word1 : dec_word2;
    end
  end

  always @* begin
    rx_state_write = 1'b0;
    rx_state_row   = current_row;
    rx_state_value = ROW_NEW;
    event_landed_drop = 1'b0;
    if (deref_valid && deref_last) begin
      rx_state_write = 1'b1;
    end else if (landed_valid) begin
      rx_state_row = landed_handle;
      rx_state_value = ROW_LANDED;
      rx_state_write = state_at_landed == ROW_PARKED;
      event_landed_drop = state_at_landed != ROW_PARKED;
    end
  end

  // The ISSUED write of a granted decrement may wait behind the receive side, and goes before any reply.
  logic issued_pending;
  logic issued_write;

  assign issued_write    = issued_pending && !rx_state_write && !clearing;
  assign dec_state_write = dec_busy && dec_step == 2'd3 && !rx_state_write && !issued_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_busy <= 1'b0;
      dec_step <= '0;
    end else if (!dec_busy) begin
      if (dec_valid) begin
        dec_busy     <= 1'b1;
        dec_is_error <= dec_error;
        dec_row      <= dec_handle;
        dec_word0    <= dec_error ? {24'd0, dec_code} : dec_count;
        dec_word1    <= dec_stamp;
        dec_word2    <= {6'd0, dec_epoch, dec_slot, dec_entry};
        dec_step     <= 2'd0;
      end
    end else if (dec_fp_write) begin
      dec_step <= (dec_step == 2'd2 || (dec_is_error && dec_step == 2'd1)) ? 2'd3 : dec_step + 2'd1;
    end else if (dec_state_write) begin
      dec_busy <= 1'b0;
    end
  end

  // ENGINE
  // Walks the rows in turn: PARKED for new rows, the -1 for landed rows, DONE or ERROR once due.
  localparam logic [3:0] E_WALK    = 4'd0;
  localparam logic [3:0] E_PARKED  = 4'd1;
  localparam logic [3:0] E_TOKEN   = 4'd2;
  localparam logic [3:0] E_CLAIM   = 4'd3;
  localparam logic [3:0] E_LOAD    = 4'd4;
  localparam logic [3:0] E_EPOCH   = 4'd5;
  localparam logic [3:0] E_COUNT   = 4'd6;
  localparam logic [3:0] E_FINISH  = 4'd7;
  localparam logic [3:0] E_SCAN    = 4'd8;
  localparam logic [3:0] E_COMPARE = 4'd9;
  localparam logic [3:0] E_MARK    = 4'd10;

  logic [3:0]  engine;
  logic [7:0]  walk_row;
  logic [7:0]  scan_row;
  logic [8:0]  scan_rows_left;
  logic [3:0]  claim_wait;
  logic [2:0]  load_step;
  logic        load_reading;
  logic [31:0] first_word;
  logic [7:0]  finish_type;
  logic [3:0]  row_state_seen;
  logic [1:0]  row_shard_seen;
  logic        engine_state_write;
  logic [3:0]  engine_state_value;
  logic [7:0]  engine_state_row;
  logic        state_port_free;

  assign state_read_row   = (engine == E_SCAN || engine == E_COMPARE || engine == E_MARK) ? scan_row : walk_row;
  assign state_port_free  = !clearing && !rx_state_write && !dec_state_write && !issued_pending;

  always @* begin
    state_write       = 1'b1;
    state_write_row   = rx_state_row;
    state_write_value = rx_state_value;
    if (clearing) begin
      state_write_row   = clear_index[7:0];
      state_write_value = ROW_FREE;
    end else if (rx_state_write) begin
      state_write_row   = rx_state_row;
    end else if (issued_pending) begin
      state_write       = issued_write;
      state_write_row   = walk_row;
      state_write_value = ROW_ISSUED;
    end else if (dec_state_write) begin
      state_write_row   = dec_row;
      state_write_value = dec_is_error ? ROW_ERRORED : ROW_DECREMENTED;
    end else begin
      state_write       = engine_state_write;
      state_write_row   = engine_state_row;
      state_write_value = engine_state_value;
    end
  end

  assign claim_valid  = engine == E_CLAIM && shard_free[row_shard_seen] && reserve_ok;
  assign claim_shard  = row_shard_seen;
  assign claim_handle = walk_row;

  always @* begin
    engine_state_write = 1'b0;
    engine_state_row   = walk_row;
    engine_state_value = ROW_FREE;
    case (engine)
      E_PARKED: begin
        engine_state_write = state_port_free;
        engine_state_value = ROW_PARKED;
      end
      E_FINISH: begin
        engine_state_write = state_port_free;
        engine_state_value = ROW_REPLIED;
      end
      E_MARK: begin
        engine_state_write = state_port_free;
        engine_state_row   = scan_row;
        engine_state_value = ROW_LOST;
      end
      default: ;
    endcase
  end

  assign deref_credit = row_release;

  // reads issued by the engine
  always @* begin
    fp_read        = 1'b0;
    fp_read_addr   = {walk_row, 3'd0};
    token_read     = 1'b0;
    token_read_row = walk_row;
    case (engine)
      E_WALK: begin
        token_read = 1'b1;
        if (state_at_row == ROW_DECREMENTED) begin
          fp_read = 1'b1;
          fp_read_addr = {walk_row, 3'd2};
        end else if (state_at_row == ROW_ERRORED || state_at_row == ROW_LOST) begin
          fp_read = 1'b1;
          fp_read_addr = {walk_row, 3'd0};
        end
      end
      E_EPOCH: begin
        fp_read = 1'b1;
        fp_read_addr = {walk_row, 3'd0};
      end
      E_COUNT: begin
        fp_read = 1'b1;
        fp_read_addr = {walk_row, 3'd1};
      end
      E_CLAIM: begin
        fp_read = claim_valid && claim_grant;
        fp_read_addr = {walk_row, 3'd0};
      end
      E_LOAD: begin
        fp_read = load_reading;
        fp_read_addr = {walk_row, load_step};
      end
      E_SCAN: begin
        fp_read = 1'b1;
        fp_read_addr = {scan_row, 3'd2};
      end
      default: ;
    endcase
  end

  logic lost_parked_pending;
  assign lost_parked_pending = lost_active && !parked_scan_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine           <= E_WALK;
      walk_row         <= '0;
      parked_msg_valid <= 1'b0;
      parked_scan_done <= 1'b1;
      load_valid       <= 1'b0;
      load_last        <= 1'b0;
      load_reading     <= 1'b0;
      event_done       <= 1'b0;
      issued_pending   <= 1'b0;
    end else begin
      if (issued_write) issued_pending <= 1'b0;
      event_done <= 1'b0;
      if (parked_msg_valid && parked_msg_ready) parked_msg_valid <= 1'b0;
      if (lost_start) parked_scan_done <= 1'b0;
      load_valid <= 1'b0;
      load_last  <= 1'b0;

      case (engine)
        E_WALK: if (!clearing) begin
          row_state_seen <= state_at_row;
          row_shard_seen <= shard_at_row;
          if (lost_parked_pending && !dec_busy) begin
            engine         <= E_SCAN;
            scan_row       <= '0;
            scan_rows_left <= 9'd256;
          end else if (state_at_row == ROW_NEW && !parked_msg_valid) begin
            engine <= E_PARKED;
          end else if (state_at_row == ROW_LANDED) begin
            engine     <= E_TOKEN;
          end else if (state_at_row == ROW_DECREMENTED && !parked_msg_valid) begin
            engine <= E_EPOCH;
          end else if ((state_at_row == ROW_ERRORED || state_at_row == ROW_LOST) && !parked_msg_valid) begin
            engine <= E_COUNT;
          end else begin
            walk_row <= walk_row + 8'd1;
          end
        end

        E_PARKED: begin
          if (state_port_free) begin
            parked_msg_valid <= 1'b1;
            parked_msg_type  <= MSG_PARKED;
            parked_msg_tag   <= token_read_data;
            parked_msg_len   <= 6'd1;
            parked_msg_word0 <= {24'd0, walk_row};
            parked_msg_frees <= 1'b0;
            engine           <= E_WALK;
            walk_row         <= walk_row + 8'd1;
          end
        end

        E_TOKEN: begin
          claim_token <= token_read_data;
          claim_wait  <= '0;
          engine      <= E_CLAIM;
        end

        E_CLAIM: begin
          if (claim_valid && claim_grant) begin
            issued_pending <= 1'b1;
            engine       <= E_LOAD;
            load_step    <= 3'd1;
            load_reading <= 1'b1;
            load_valid   <= 1'b1;
            load_index   <= 4'd0;
            load_shard   <= row_shard_seen;
          end else begin
            claim_wait <= claim_wait + 4'd1;
            // Give way after a while, so one busy shard does not hold the other rows back.
            if (claim_wait == 4'd15) begin
              engine   <= E_WALK;
              walk_row <= walk_row + 8'd1;
            end
          end
        end

        E_LOAD: begin
          load_valid <= load_reading;
          load_index <= {1'b0, load_step};
          if (load_reading) begin
            load_step <= load_step + 3'd1;
            if (load_step == 3'd7) begin
              load_reading <= 1'b0;
              load_last    <= 1'b1;
            end
          end else if (!issued_pending) begin
            engine   <= E_WALK;
            walk_row <= walk_row + 8'd1;
          end
        end

        E_EPOCH: begin
          // fp_read_data holds word 2 of the row here
          if (is_durable(fp_read_data[25:18], durable_epoch[8*row_shard_seen +: 8])) begin
            engine <= E_COUNT;
          end else begin
            engine   <= E_WALK;
            walk_row <= walk_row + 8'd1;
          end
        end

        E_COUNT: begin
          claim_token <= token_read_data;
          first_word  <= fp_read_data;
          finish_type <= (row_state_seen == ROW_DECREMENTED) ? MSG_DONE : MSG_ERROR;
          engine      <= E_FINISH;
        end

        E_FINISH: begin
          if (state_port_free) begin
            parked_msg_valid <= 1'b1;
            parked_msg_type  <= finish_type;
            parked_msg_tag   <= claim_token;
            parked_msg_len   <= 6'd2;
            parked_msg_word0 <= (row_state_seen == ROW_LOST) ? {24'd0, ERR_LOST} : first_word;
            // an ERROR whose code takes no stamp carries 0
            parked_msg_word1 <= (row_state_seen == ROW_ERRORED && first_word[7:0] != ERR_UNDERFLOW &&
                                 first_word[7:0] != ERR_ABSENT && first_word[7:0] != ERR_LOST) ? 32'd0 : fp_read_data;
            parked_msg_frees  <= 1'b1;
            parked_msg_handle <= walk_row;
            event_done       <= finish_type == MSG_DONE;
            engine           <= E_WALK;
            walk_row         <= walk_row + 8'd1;
          end
        end

        E_SCAN: begin
          // fp word 2 of scan_row is read this cycle
          if (state_at_row == ROW_DECREMENTED && shard_at_row == scan_shard) begin
            engine <= E_COMPARE;
          end else begin
            scan_row       <= scan_row + 8'd1;
            scan_rows_left <= scan_rows_left - 9'd1;
            if (scan_rows_left == 9'd1) begin
              parked_scan_done <= 1'b1;
              engine           <= E_WALK;
            end
          end
        end

        E_COMPARE: begin
          if (fp_read_data[17:4] == scan_slot && fp_read_data[3:0] == scan_entry) begin
            engine <= E_MARK;
          end else begin
            scan_row       <= scan_row + 8'd1;
            scan_rows_left <= scan_rows_left - 9'd1;
            engine         <= E_SCAN;
            if (scan_rows_left == 9'd1) begin
              parked_scan_done <= 1'b1;
              engine           <= E_WALK;
            end
          end
        end

        E_MARK: begin
          if (state_port_free) begin
            scan_row       <= scan_row + 8'd1;
            scan_rows_left <= scan_rows_left - 9'd1;
            engine         <= E_SCAN;
            if (scan_rows_left == 9'd1) begin
              parked_scan_done <= 1'b1;
              engine           <= E_WALK;
            end
          end
        end

        default: engine <= E_WALK;
      endcase
    end
  end

  assign load_word = fp_read_data;

endmodule
