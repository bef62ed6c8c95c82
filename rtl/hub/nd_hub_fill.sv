// Fill scheduler: fill tags, FILL_REQUEST offers to the ports, re-sends and FILL_DATA forwarding.
module nd_hub_fill
  import nd_pkg::*;
#(
  parameter int PER_SHARD = 4
) (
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
  output logic          event_request
);

  localparam int FILL_ENTRIES = 4 * PER_SHARD;
  localparam int INDEX_BITS   = $clog2(FILL_ENTRIES);
  localparam int LOCAL_BITS   = $clog2(PER_SHARD);
  localparam int GEN_BITS     = 16 - INDEX_BITS;

  // Entry e belongs to shard e / PER_SHARD. Only the scanner gives an entry a new tag or a port.
  localparam logic [2:0] FILL_FREE    = 3'd0;
  localparam logic [2:0] FILL_NEW     = 3'd1;  // allocated, no tag yet
  localparam logic [2:0] FILL_WAIT    = 3'd2;  // FILL_REQUEST still to be offered
  localparam logic [2:0] FILL_OFFERED = 3'd3;  // in its port's offer register
  localparam logic [2:0] FILL_SENT    = 3'd4;  // sent, time not yet stamped
  localparam logic [2:0] FILL_TIMED   = 3'd5;
  localparam logic [2:0] FILL_DONE    = 3'd6;  // all four chunks forwarded
  localparam logic [2:0] FILL_CLOSING = 3'd7;  // in the completion register

  logic [2:0] state [FILL_ENTRIES];
  logic       port  [FILL_ENTRIES];
  logic [3:0] mask  [FILL_ENTRIES];

  // distributed RAM fields
  logic [29:0]         bucket_ram [FILL_ENTRIES];
  logic [13:0]         slot_ram   [FILL_ENTRIES];
  logic [GEN_BITS-1:0] gen_ram    [FILL_ENTRIES];
  logic [15:0]         time_ram   [FILL_ENTRIES];

  initial begin
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      gen_ram[e]  = '0;
      time_ram[e] = '0;
    end
  end

  // ALLOCATION
  // One shard per cycle, in turn.
  logic [3:0]            shard_has_free;
  logic [LOCAL_BITS-1:0] shard_free_local [4];
  logic [1:0]            allocate_rotate;
  logic [1:0]            allocate_shard;
  logic                  allocate;
  logic [INDEX_BITS-1:0] allocate_entry;

  always @* begin
    for (int s = 0; s < 4; s++) begin
      shard_has_free[s]   = 1'b0;
      shard_free_local[s] = '0;
      for (int k = PER_SHARD - 1; k >= 0; k--) begin
        if (state[s*PER_SHARD + k] == FILL_FREE) begin
          shard_has_free[s]   = 1'b1;
          shard_free_local[s] = LOCAL_BITS'(k);
        end
      end
    end
    allocate_shard = allocate_rotate;
    for (int k = 3; k >= 0; k--) begin
      if (req_valid[2'(allocate_rotate + 2'(k))] && shard_has_free[2'(allocate_rotate + 2'(k))])
        allocate_shard = 2'(allocate_rotate + 2'(k));
    end
    allocate = !rst && req_valid[allocate_shard] && shard_has_free[allocate_shard];
    req_ready = '0;
    req_ready[allocate_shard] = allocate;
    allocate_entry = {allocate_shard, shard_free_local[allocate_shard]};
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      for (int s = 0; s < 4; s++) begin
        if (allocate_shard == 2'(s)) begin
          bucket_ram[allocate_entry] <= req_bucket[30*s +: 30];
          slot_ram[allocate_entry]   <= req_slot[14*s +: 14];
        end
      end
    end
  end

  // SCANNER
  // Visits one entry per cycle: tags, offers, time stamps, time-outs, completions.
  logic [INDEX_BITS-1:0] scan;
  logic [2:0]            scan_state;
  logic                  scan_port;
  logic [3:0]            scan_mask;
  logic [GEN_BITS-1:0]   scan_gen;
  logic [15:0]           scan_time;
  logic                  scan_expired;
  logic                  next_port;
  logic                  chosen_port;
  logic                  gen_write;
  logic                  time_write;

  assign scan_state   = state[scan];
  assign scan_port    = port[scan];
  assign scan_mask    = mask[scan];
  assign scan_gen     = gen_ram[scan];
  assign scan_time    = time_ram[scan];
  assign scan_expired = (now_us - scan_time) >= timeout_us;
  assign chosen_port  = (link_up == 2'b11) ? next_port : (link_up == 2'b10);

  // offer registers, one per port, and the completion register
  logic [1:0]            offer_busy;
  logic [1:0]            offer_sent;
  logic [15:0]           offer_tag_held    [2];
  logic [29:0]           offer_bucket_held [2];
  logic                  done_busy;
  logic [INDEX_BITS-1:0] done_entry;
  logic [13:0]           done_slot;

  // resend: a new tag, on the other port when it is up
  logic scan_resend;
  assign scan_resend = (scan_state == FILL_SENT || scan_state == FILL_TIMED) && scan_mask != 4'b1111 &&
                       (!link_up[scan_port] || (scan_state == FILL_TIMED && scan_expired));

  assign gen_write  = scan_state == FILL_NEW || scan_resend;
  assign time_write = scan_state == FILL_SENT && !scan_resend && scan_mask != 4'b1111;

  always_ff @(posedge clk) begin
    if (gen_write)  gen_ram[scan]  <= scan_gen + 1'b1;
    if (time_write) time_ram[scan] <= now_us;
  end

  always @* begin
    for (int p = 0; p < 2; p++) begin
      offer_valid[p]           = offer_busy[p] && !offer_sent[p] && link_up[p];
      offer_tag[16*p +: 16]    = offer_tag_held[p];
      offer_bucket[30*p +: 30] = offer_bucket_held[p];
    end
    for (int s = 0; s < 4; s++) begin
      fill_done_valid[s]         = done_busy && done_entry[INDEX_BITS-1 -: 2] == 2'(s);
      fill_done_slot[14*s +: 14] = done_slot;
    end
  end

  // FORWARDING
  // A chunk is checked on its first beat and forwarded from the next cycle on, or dropped.
  localparam logic [1:0] FWD_IDLE    = 2'd0;
  localparam logic [1:0] FWD_FORWARD = 2'd1;
  localparam logic [1:0] FWD_DROP    = 2'd2;

  logic [1:0]            forward       [2];
  logic [INDEX_BITS-1:0] forward_entry [2];
  logic [GEN_BITS-1:0]   forward_gen   [2];
  logic [1:0]            forward_chunk [2];
  logic [13:0]           forward_slot  [2];
  logic [3:0]            shard_locked;
  logic                  lock_port     [4];
  logic [INDEX_BITS-1:0] check_entry   [2];
  logic [1:0]            check_shard   [2];
  logic [1:0]            check_stale;
  logic [1:0]            check_current;
  logic [1:0]            acquire;
  logic [1:0]            chunk_end;
  logic [1:0]            chunk_counts;

  // An offered tag counts as sent: the host can only know it once its port took the offer.
  logic [1:0] check_sent;

  always @* begin
    for (int p = 0; p < 2; p++) begin
      check_entry[p]   = (forward[p] == FWD_IDLE) ? data_tag[16*p +: INDEX_BITS] : forward_entry[p];
      check_shard[p]   = check_entry[p][INDEX_BITS-1 -: 2];
      check_sent[p]    = state[check_entry[p]] == FILL_OFFERED || state[check_entry[p]] == FILL_SENT ||
                         state[check_entry[p]] == FILL_TIMED;
      check_stale[p]   = !check_sent[p] || gen_ram[check_entry[p]] != data_tag[16*p + INDEX_BITS +: GEN_BITS];
      check_current[p] = !check_stale[p] && !mask[check_entry[p]][data_chunk[2*p +: 2]];
      chunk_counts[p]  = check_sent[p] && gen_ram[check_entry[p]] == forward_gen[p];
    end
    acquire = '0;
    // port 0 wins a shard both want in the same cycle
    if (forward[0] == FWD_IDLE && data_valid[0] && data_first[0] && check_current[0] && !shard_locked[check_shard[0]])
      acquire[0] = 1'b1;
    if (forward[1] == FWD_IDLE && data_valid[1] && data_first[1] && check_current[1] &&
        !shard_locked[check_shard[1]] && !(acquire[0] && check_shard[0] == check_shard[1]))
      acquire[1] = 1'b1;
  end

  always @* begin
    fill_data_valid = '0;
    fill_data_last  = '0;
    fill_data_slot  = '0;
    fill_data_chunk = '0;
    fill_data_word  = '0;
    data_ready      = '0;
    chunk_end       = '0;
    for (int s = 0; s < 4; s++) begin
      fill_data_valid[s]         = shard_locked[s] && data_valid[lock_port[s]];
      fill_data_last[s]          = data_last[lock_port[s]];
      fill_data_slot[14*s +: 14] = forward_slot[lock_port[s]];
      fill_data_chunk[2*s +: 2]  = forward_chunk[lock_port[s]];
      fill_data_word[32*s +: 32] = data_word[32*lock_port[s] +: 32];
    end
    for (int p = 0; p < 2; p++) begin
      if (forward[p] == FWD_DROP) data_ready[p] = 1'b1;
      if (forward[p] == FWD_FORWARD) data_ready[p] = fill_data_ready[forward_entry[p][INDEX_BITS-1 -: 2]];
      chunk_end[p] = forward[p] == FWD_FORWARD && data_valid[p] && data_last[p] && data_ready[p];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      forward[0]      <= FWD_IDLE;
      forward[1]      <= FWD_IDLE;
      shard_locked    <= '0;
      event_stale     <= 1'b0;
      event_duplicate <= 1'b0;
    end else begin
      event_stale     <= 1'b0;
      event_duplicate <= 1'b0;
      for (int p = 0; p < 2; p++) begin
        case (forward[p])
          FWD_IDLE: begin
            if (acquire[p]) begin
              forward[p]       <= FWD_FORWARD;
              forward_entry[p] <= check_entry[p];
              forward_gen[p]   <= data_tag[16*p + INDEX_BITS +: GEN_BITS];
              forward_chunk[p] <= data_chunk[2*p +: 2];
              forward_slot[p]  <= slot_ram[check_entry[p]];
              for (int s = 0; s < 4; s++) begin
                if (check_shard[p] == 2'(s)) begin
                  shard_locked[s] <= 1'b1;
                  lock_port[s]    <= p[0];
                end
              end
            end else if (data_valid[p] && data_first[p] && !check_current[p]) begin
              forward[p]      <= FWD_DROP;
              event_stale     <= check_stale[p];
              event_duplicate <= !check_stale[p];
            end
          end
          FWD_FORWARD: begin
            if (chunk_end[p]) begin
              forward[p] <= FWD_IDLE;
              for (int s = 0; s < 4; s++) if (forward_entry[p][INDEX_BITS-1 -: 2] == 2'(s)) shard_locked[s] <= 1'b0;
            end
          end
          default: begin
            if (data_valid[p] && data_last[p]) forward[p] <= FWD_IDLE;
          end
        endcase
      end
    end
  end

  // ENTRY UPDATES
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < FILL_ENTRIES; e++) state[e] <= FILL_FREE;
      scan            <= '0;
      next_port       <= 1'b0;
      allocate_rotate <= '0;
      offer_busy      <= '0;
      offer_sent      <= '0;
      done_busy       <= 1'b0;
      event_resend    <= 1'b0;
      event_request   <= 1'b0;
    end else begin
      event_resend  <= 1'b0;
      event_request <= |(offer_taken & offer_valid);

      if (allocate) begin
        state[allocate_entry] <= FILL_NEW;
        allocate_rotate <= allocate_shard + 2'd1;
      end

      for (int p = 0; p < 2; p++) begin
        if (offer_taken[p] && offer_valid[p]) offer_sent[p] <= 1'b1;
        if (chunk_end[p] && chunk_counts[p]) mask[forward_entry[p]][forward_chunk[p]] <= 1'b1;
      end

      if (done_busy && fill_done_ready[done_entry[INDEX_BITS-1 -: 2]]) begin
        done_busy         <= 1'b0;
        state[done_entry] <= FILL_FREE;
      end

      scan <= scan + 1'b1;
      case (scan_state)
        FILL_NEW: begin
          state[scan] <= FILL_WAIT;
          mask[scan]  <= '0;
          port[scan]  <= chosen_port;
          next_port   <= !next_port;
        end
        FILL_WAIT: begin
          if (!link_up[scan_port] && link_up[!scan_port]) port[scan] <= !scan_port;
          else if (link_up[scan_port] && !offer_busy[scan_port]) begin
            state[scan] <= FILL_OFFERED;
            offer_busy[scan_port]  <= 1'b1;
            offer_sent[scan_port]  <= 1'b0;
            offer_tag_held[scan_port]    <= {scan_gen, scan};
            offer_bucket_held[scan_port] <= bucket_ram[scan];
          end
        end
        FILL_OFFERED: begin
          if (offer_sent[scan_port]) begin
            state[scan] <= FILL_SENT;
            offer_busy[scan_port] <= 1'b0;
            offer_sent[scan_port] <= 1'b0;
          end else if (!link_up[scan_port]) begin
            state[scan] <= FILL_WAIT;
            offer_busy[scan_port] <= 1'b0;
          end
        end
        FILL_SENT, FILL_TIMED: begin
          if (scan_mask == 4'b1111) begin
            state[scan] <= FILL_DONE;
          end else if (scan_resend) begin
            state[scan]  <= FILL_WAIT;
            mask[scan]   <= '0;
            event_resend <= 1'b1;
            if (link_up[!scan_port]) port[scan] <= !scan_port;
          end else if (scan_state == FILL_SENT) begin
            state[scan] <= FILL_TIMED;
          end
        end
        FILL_DONE: begin
          if (!done_busy) begin
            state[scan] <= FILL_CLOSING;
            done_busy   <= 1'b1;
            done_entry  <= scan;
            done_slot   <= slot_ram[scan];
          end
        end
        default: ;
      endcase
    end
  end

endmodule
