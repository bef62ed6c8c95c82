// Table of requests waiting on a slot, on delta room or behind an earlier request to the same page.
module nd_shard_wait #(
  parameter int ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst,

  // Both choices below are picked from registers. The user takes at most one of them per request and spends longer
  // than a cycle on it, so a choice one cycle old is never taken twice.
  output logic        free_available,
  output logic [4:0]  free_index,
  output logic [4:0]  free_index_next,    // free_index of the next cycle, for a park index taken from a register

  // Page chain of a new request, and the waiters of the two slots of its set. The key is the whole bucket, set
  // and tag, so each chain holds requests of one page only. A request only ever waits on a slot of its own set, so
  // an entry keeps just the way of that slot.
  input  logic [27:0] match_key_next,     // the key of the next cycle, set above tag
  output logic        match_any,          // registered, two cycles after match_key_next
  output logic [4:0]  match_tail,

  input  logic        query_exclude_valid,
  input  logic [4:0]  query_exclude,
  output logic        query_waiters_0,    // registered
  output logic        query_waiters_1,

  // park a new request or park a replayed one again
  input  logic        park_valid,
  input  logic [4:0]  park_index,
  input  logic        park_new,
  input  logic        park_chain,         // new request behind park_after
  input  logic [4:0]  park_after,
  input  logic [27:0] park_key,
  input  logic [1:0]  park_kind,          // WAIT_SLOT, WAIT_DELTA, WAIT_CHAIN, WAIT_VICTIM
  input  logic        park_way,
  input  logic        park_ready_now,
  input  logic        park_lookup,        // the request is a LOOKUP

  input  logic        loaded_valid,
  input  logic [4:0]  loaded_index,

  input  logic        retire_valid,
  input  logic [4:0]  retire_index,
  input  logic        retire_hand_on,     // the successor takes the page at once and is not woken
  output logic        successor_valid,    // registered, for retire_index: it has a successor
  output logic        successor_lookup,   // registered, for retire_index: its successor is a LOOKUP
  output logic [4:0]  successor_index,

  input  logic        slot_event_valid,
  input  logic [13:0] slot_event,
  input  logic        slot_event_lookups, // the page may be shared by lookups from now on, which wakes only them
  input  logic        delta_event,

  output logic        replay_due,         // a waiter is woken, one cycle ahead of replay_valid
  output logic        replay_valid,
  output logic [4:0]  replay_index,
  input  logic        replay_take
);

  localparam logic [1:0] WAIT_SLOT  = 2'd0;
  localparam logic [1:0] WAIT_DELTA = 2'd1;
  localparam logic [1:0] WAIT_CHAIN = 2'd2;
  localparam logic [1:0] WAIT_VICTIM = 2'd3;   // a miss waiting for a way of its set, not for the page in it

  logic [ENTRIES-1:0] valid, loaded, head, ready, has_next, lookup, next_lookup;
  logic [1:0]         kind     [ENTRIES];
  logic               way      [ENTRIES];
  logic [27:0]        key      [ENTRIES];
  logic [4:0]         next     [ENTRIES];

  // FREE ENTRY
  // The search runs in four groups of eight, each with its own registered result, and the first group with a
  // free entry is picked from those registers. Whether any entry is free is registered on its own. The choice is
  // the lowest free index of the cycle before, as it was with one registered search over all 32.
  localparam int GROUPS = ENTRIES / 8;

  logic [GROUPS-1:0] free_group_any;
  logic [2:0]        free_group_index [GROUPS];

  always_ff @(posedge clk) begin
    free_available <= !(&valid);
    for (int g = 0; g < GROUPS; g++) begin
      free_group_any[g]   <= 1'b0;
      free_group_index[g] <= '0;
      for (int i = 7; i >= 0; i--) begin
        if (!valid[8*g + i]) begin
          free_group_any[g]   <= 1'b1;
          free_group_index[g] <= 3'(i);
        end
      end
    end
  end

  always_comb begin
    free_index = '0;
    for (int g = GROUPS - 1; g >= 0; g--)
      if (free_group_any[g]) free_index = {2'(g), free_group_index[g]};
  end

  always_comb begin
    free_index_next = '0;
    for (int i = ENTRIES - 1; i >= 0; i--)
      if (!valid[i]) free_index_next = 5'(i);
  end

  // KEY COMPARE
  // Every entry compares its key with the next match key and registers the result, so the match below starts
  // from flops instead of a key that fans out to all 32 compares. A key written in the same cycle is compared
  // once, as park_key, and its entry takes that result.
  logic [ENTRIES-1:0] set_equal_q, tag_equal_q, parked_q, set_equal, tag_equal;
  logic               park_set_equal_q, park_tag_equal_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      set_equal_q[i] <= key[i][27:15] == match_key_next[27:15];
      tag_equal_q[i] <= key[i][14:0] == match_key_next[14:0];
      parked_q[i]    <= !rst && park_valid && park_new && park_index == 5'(i);
    end
    park_set_equal_q <= park_key[27:15] == match_key_next[27:15];
    park_tag_equal_q <= park_key[14:0] == match_key_next[14:0];
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      set_equal[i] = parked_q[i] ? park_set_equal_q : set_equal_q[i];
      tag_equal[i] = parked_q[i] ? park_tag_equal_q : tag_equal_q[i];
    end
  end

  // CHAIN TAIL
  // A key has one chain, so at most one tail matches and its index is an OR of the matching bits.
  logic [ENTRIES-1:0] tail_hit, set_hit, way_one, excluded;
  logic [4:0]         tail_index;
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      set_hit[i]  = valid[i] && set_equal[i];
      tail_hit[i] = set_hit[i] && !has_next[i] && tag_equal[i];
      way_one[i]  = way[i];
      // Misses waiting for a victim do not hold a page, or two of them could keep each other from a clean way.
      excluded[i] = kind[i] == WAIT_CHAIN || kind[i] == WAIT_VICTIM ||
                    (query_exclude_valid && query_exclude == 5'(i));
    end
    tail_index = '0;
    for (int i = 0; i < ENTRIES; i++) if (tail_hit[i]) tail_index = tail_index | 5'(i);
  end

  always_ff @(posedge clk) begin
    match_any  <= |tail_hit;
    match_tail <= tail_index;
  end

  // SLOT WAITERS
  always_ff @(posedge clk) begin
    query_waiters_0 <= |(set_hit & ~excluded & ~way_one);
    query_waiters_1 <= |(set_hit & ~excluded & way_one);
  end

  // REPLAY CHOICE
  logic [ENTRIES-1:0] eligible;
  assign eligible   = valid & loaded & head & ready;
  assign replay_due = |eligible;

  // Grouped like the free search, lowest index first
  logic [GROUPS-1:0] replay_group_any;
  logic [2:0]        replay_group_index [GROUPS];

  always_ff @(posedge clk) begin
    replay_valid <= |eligible;
    for (int g = 0; g < GROUPS; g++) begin
      replay_group_any[g]   <= 1'b0;
      replay_group_index[g] <= '0;
      for (int i = 7; i >= 0; i--) begin
        if (eligible[8*g + i]) begin
          replay_group_any[g]   <= 1'b1;
          replay_group_index[g] <= 3'(i);
        end
      end
    end
  end

  always_comb begin
    replay_index = '0;
    for (int g = GROUPS - 1; g >= 0; g--)
      if (replay_group_any[g]) replay_index = {2'(g), replay_group_index[g]};
  end

  // SUCCESSOR OF THE SERVED ENTRY
  // Registered, since the entry being served gets no new successor while the sequencer serves it.
  always_ff @(posedge clk) begin
    successor_valid  <= valid[retire_index] && has_next[retire_index];
    successor_lookup <= valid[retire_index] && has_next[retire_index] && next_lookup[retire_index];
    successor_index  <= next[retire_index];
  end

  // ENTRY UPDATES
  logic [ENTRIES-1:0] woken;
  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      woken[i] = (slot_event_valid && {key[i][27:15], way[i]} == slot_event &&
                  (slot_event_lookups ? kind[i] == WAIT_SLOT && lookup[i] :
                                        kind[i] == WAIT_SLOT || kind[i] == WAIT_VICTIM)) ||
                 (delta_event && kind[i] == WAIT_DELTA);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid    <= '0;
      loaded   <= '0;
      head     <= '0;
      ready    <= '0;
      has_next <= '0;
    end else begin
      ready <= ready | woken;

      if (replay_take) ready[replay_index] <= 1'b0;

      if (loaded_valid) loaded[loaded_index] <= 1'b1;

      if (park_valid) begin
        kind[park_index] <= park_kind;
        way[park_index]  <= park_way;
        ready[park_index] <= park_ready_now ||
                             (slot_event_valid && slot_event == {park_key[27:15], park_way} &&
                              (slot_event_lookups ? park_kind == WAIT_SLOT && park_lookup :
                                                    park_kind == WAIT_SLOT || park_kind == WAIT_VICTIM)) ||
                             (park_kind == WAIT_DELTA && delta_event);
        if (park_new) begin
          valid[park_index]    <= 1'b1;
          loaded[park_index]   <= 1'b0;
          lookup[park_index]   <= park_lookup;
          has_next[park_index] <= 1'b0;
          key[park_index]      <= park_key;
          head[park_index]     <= !park_chain;
          if (park_chain) begin
            has_next[park_after]    <= 1'b1;
            next_lookup[park_after] <= park_lookup;
            next[park_after]        <= park_index;
          end
        end
      end

      if (retire_valid) begin
        valid[retire_index] <= 1'b0;
        if (has_next[retire_index]) begin
          head[next[retire_index]]  <= 1'b1;
          ready[next[retire_index]] <= !retire_hand_on;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // REGISTERED KEY COMPARE
  logic [27:0] match_key;
  always_ff @(posedge clk) match_key <= match_key_next;

  always @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++)
      if (rst === 1'b0 && valid[i] &&
          (set_equal[i] !== (key[i][27:15] == match_key[27:15]) || tag_equal[i] !== (key[i][14:0] == match_key[14:0])))
        $fatal(1, "%m: registered key compare of entry %0d differs from the key", i);
  end

  // HAND-ON
  always @(posedge clk) begin
    if (rst === 1'b0 && retire_valid &&
        (successor_valid !== (valid[retire_index] && has_next[retire_index]) ||
         successor_lookup !== (valid[retire_index] && has_next[retire_index] && lookup[next[retire_index]]) ||
         (has_next[retire_index] && next_lookup[retire_index] !== lookup[next[retire_index]]) ||
         (has_next[retire_index] && successor_index !== next[retire_index])))
      $fatal(1, "%m: registered successor of entry %0d differs from its chain at the retire", retire_index);
    if (rst === 1'b0 && retire_valid && retire_hand_on &&
        (!successor_valid || !loaded[next[retire_index]] || head[next[retire_index]] || ready[next[retire_index]]))
      $fatal(1, "%m: page handed on to entry %0d, which is not a request parked behind entry %0d",
             next[retire_index], retire_index);
    if (rst === 1'b0 && replay_take && !valid[replay_index])
      $fatal(1, "%m: replay of entry %0d, which is no longer parked", replay_index);
  end
`endif

endmodule
