-- SIZES

const
  WAYS: 2;                 -- directory ways of the one set
  PAGES: 3;                -- pages A, B and C all map to that set
  ENTRIES: 2;              -- page A uses two entries, B and C one
  DWAYS: 2;                -- ways of the one count-delta set that every key maps to
  REQS: 6;
  WAITCAP: 2;
  MAXEPOCH: 6;
  QUEUE: 3;                -- SDRAM accesses in flight
  BACKGROUND: 2;           -- of them background accesses

-- TYPES

type
  Way: 0..WAYS-1;
  Page: 0..PAGES-1;
  Entry: 0..ENTRIES-1;
  DWay: 0..DWAYS-1;
  Req: 0..REQS-1;
  Key: 0..WAYS*ENTRIES-1;  -- slot * ENTRIES + entry
  Count: 0..4;
  Part: -2..3;
  Epoch: 0..MAXEPOCH;
  WaitSlot: 0..WAITCAP-1;
  WaitFill: 0..WAITCAP;

  DirState: enum {INVALID, FILLING, PRESENT};

  -- busy, dirty, flushing and evicting are kept beside the state, because the state that follows a
  -- request depends on whether a flush is in flight
  DirEntry: record
    tag: Page;
    state: DirState;
    busy: boolean;
    dirty: boolean;        -- pending parts not yet snapshotted
    flushing: boolean;     -- one flush in flight
    evicting: boolean;
    pending_epoch: Epoch;  -- oldest epoch in the pending parts
    inflight_epoch: Epoch; -- oldest epoch in the in-flight parts
  end;

  DeltaEntry: record
    valid: boolean;
    key: Key;
    pending: Part;
    inflight: Part;
  end;

  Agent: enum {NOBODY, REQUESTER, SCHEDULER, FILLER};
  PassKind: enum {LOOKUP, UPDATE, ANSWER, SNAPSHOT_START, SNAPSHOT_MOVE, MERGE_START, MERGE_COMMIT, FILL_DONE};

  Pass: record
    agent: Agent;
    kind: PassKind;
    page: Page;
    entry: Entry;
    req: Req;
  end;

  Location: enum {NOT_APPLIED, IN_PENDING, IN_FLIGHT, IN_LIVE};

  -- delta word of one entry as the sweep found it, way DWAYS when the key has none
  Kept: record
    way: 0..DWAYS;
    pending: Part;
    inflight: Part;
  end;

  -- SDRAM access, its words held by its owner until it is confirmed
  Access: record
    owner: Agent;
    write: boolean;
    page: Page;
  end;

  SdramPhase: enum {READS_DUE, READS_OUT, WRITES_DUE, WRITES_OUT};
  QueueIndex: 0..QUEUE-1;
  QueueFill: 0..QUEUE;

-- STATE

var
  -- tables
  dir: array[Way] of DirEntry;
  delta: array[DWay] of DeltaEntry;

  -- pipeline, a pass reads both tables in R and writes them in W one cycle later
  stage_r: Pass;
  stage_w: Pass;
  seen_dir: array[Way] of DirEntry;       -- EBR output registers of the pass in W
  seen_delta: array[DWay] of DeltaEntry;
  last_dir: array[Way] of DirEntry;       -- set written in the previous cycle, for the bypass
  last_dir_written: boolean;
  last_delta: DeltaEntry;                 -- delta word written in the previous cycle
  last_delta_way: DWay;                   -- undefined when none was written

  -- request engine
  arrived: 0..REQS;
  taken: 0..REQS;                         -- requests taken from the input FIFO
  current: Req;
  current_way: Way;
  current_next: PassKind;
  current_issued: boolean;
  shared_way: Way;                        -- page a LOOKUP shares with its snapshot, undefined when none
  lookup_live: Count;                     -- count word read by a LOOKUP
  miss: Req;                              -- outstanding-miss slot
  waiting: array[WaitSlot] of Req;        -- delta-wait queue
  waiting_count: WaitFill;
  retry_wait: boolean;                    -- set when a merge frees a delta entry
  handed_on: boolean;                     -- a request was handed its page, for the cover only

  -- fill and flush scheduler
  job: PassKind;                          -- SNAPSHOT_START or MERGE_START, undefined when idle
  job_page: Page;
  job_way: Way;
  job_next: PassKind;                     -- undefined while the job waits for SDRAM
  job_entry: Entry;
  job_issued: boolean;
  job_sdram: SdramPhase;
  kept: array[Entry] of Kept;             -- merge sweep registers
  image: array[Entry] of Count;           -- snapshot being built
  merged: array[Entry] of Count;          -- count words read by a merge
  chained: boolean;                       -- the merge chains a snapshot, undefined when no merge or chain runs
  merge_open: boolean;                    -- a LOOKUP may still read the merged page, undefined when no merge runs

  -- fills
  fill_page: Page;
  fill_way: Way;
  fill_arrived: boolean;                  -- fill write queued
  fill_written: boolean;                  -- fill write confirmed
  fill_issued: boolean;

  -- SDRAM channel, accesses confirmed in queue order
  queue: array[QueueIndex] of Access;
  queued: QueueFill;
  executed: QueueFill;                    -- merge writes at the head, carried out, not confirmed

  -- SDRAM and the SoCs
  live: array[Page] of array[Entry] of Count;
  flush_image: array[Page] of array[Entry] of Count;
  flush_sent: array[Page] of boolean;
  acked: array[Page] of boolean;
  durable: array[Page] of array[Entry] of Count;

  -- epochs and releases
  open_epoch: Epoch;
  open_used: boolean;
  applied_epoch: array[Req] of Epoch;
  released: array[Req] of boolean;

  -- ghosts
  location: array[Req] of Location;
  durable_has: array[Req] of boolean;
  flush_has: array[Page] of array[Req] of boolean;
  owner: array[Way] of Agent;
  references: array[Page] of array[Entry] of Count;

-- SCRIPT

-- The requests arrive in this order at any cycle: +1 on A, LOOKUP of A, +1 on B, +1 on C, -1 on A and +1
-- on the second entry of A. The -1 is from a host whose map page dropping the initial reference to A has
-- landed.
function req_page(r: Req): Page;
begin
  switch r
  case 2: return 1;
  case 3: return 2;
  else return 0;
  end;
end;

function req_entry(r: Req): Entry;
begin
  if r = 5 then return 1; end;
  return 0;
end;

function req_delta(r: Req): Part;
begin
  switch r
  case 1: return 0;
  case 4: return -1;
  else return 1;
  end;
end;

function is_lookup(r: Req): boolean;
begin
  return r = 1;
end;

function uses(p: Page; e: Entry): boolean;
begin
  return e = 0 | p = 0;
end;

function base_count(p: Page; e: Entry): Count;
begin
  if p = 0 & e = 0 then return 1; end;
  return 0;
end;

function key(w: Way; e: Entry): Key;
begin
  return w * ENTRIES + e;
end;

function last_entry(p: Page): Entry;
begin
  if p = 0 then return 1; end;
  return 0;
end;

-- GHOST SUMS

function ghost_sum(p: Page; e: Entry; l: Location): Part;
var n: Part;
begin
  n := 0;
  for r: Req do
    if req_page(r) = p & req_entry(r) = e & location[r] = l then
      n := n + req_delta(r);
    end;
  end;
  return n;
end;

function logical_count(p: Page; e: Entry): Part;
var n: Part;
begin
  n := base_count(p, e);
  for r: Req do
    if req_page(r) = p & req_entry(r) = e & location[r] != NOT_APPLIED then
      n := n + req_delta(r);
    end;
  end;
  return n;
end;

function durable_sum(p: Page; e: Entry): Part;
var n: Part;
begin
  n := base_count(p, e);
  for r: Req do
    if req_page(r) = p & req_entry(r) = e & durable_has[r] then
      n := n + req_delta(r);
    end;
  end;
  return n;
end;

-- TABLE FUNCTIONS

function find_way(d: array[Way] of DirEntry; p: Page): 0..WAYS;
begin
  for w: Way do
    if d[w].state != INVALID then
      if d[w].tag = p then return w; end;
    end;
  end;
  return WAYS;
end;

function find_key(d: array[DWay] of DeltaEntry; k: Key): 0..DWAYS;
begin
  for i: DWay do
    if d[i].valid then
      if d[i].key = k then return i; end;
    end;
  end;
  return DWAYS;
end;

function find_free(d: array[DWay] of DeltaEntry): 0..DWAYS;
begin
  for i: DWay do
    if !d[i].valid then return i; end;
  end;
  return DWAYS;
end;

function shared(w: Way): boolean;
begin
  if isundefined(shared_way) then return false; end;
  return shared_way = w;
end;

function snapshot_holds(w: Way): boolean;
begin
  if isundefined(job) | isundefined(job_way) then return false; end;
  return job = SNAPSHOT_START & job_way = w;
end;

-- A merge reads the page before it writes anything, and a LOOKUP may read the page with it until the merge
-- closes the page for its writes.
function merge_open_on(w: Way): boolean;
begin
  if isundefined(merge_open) | isundefined(job_way) then return false; end;
  return merge_open & job_way = w;
end;

function clean_way(x: DirEntry): boolean;
begin
  return x.state = PRESENT & !x.busy & !x.dirty & !x.flushing & !x.evicting;
end;

function evicting_any(d: array[Way] of DirEntry): boolean;
begin
  return exists w: Way do d[w].state = PRESENT & d[w].evicting endexists;
end;

function page_waits(p: Page): boolean;
begin
  if !isundefined(miss) then
    if req_page(miss) = p then return true; end;
  end;
  return exists i: WaitSlot do i < waiting_count & req_page(waiting[i]) = p endexists;
end;

-- An epoch is durable once it is closed and no page holds an unacknowledged change of it or of an earlier one.
function epoch_durable(t: Epoch): boolean;
begin
  if t >= open_epoch then return false; end;
  for w: Way do
    if !isundefined(dir[w].pending_epoch) then
      if dir[w].pending_epoch <= t then return false; end;
    end;
    if !isundefined(dir[w].inflight_epoch) then
      if dir[w].inflight_epoch <= t then return false; end;
    end;
  end;
  return true;
end;

procedure clear_entry(var x: DirEntry);
begin
  undefine x;
  x.state := INVALID;
end;

procedure clear_delta(var x: DeltaEntry);
begin
  undefine x;
  x.valid := false;
end;

procedure take_busy(w: Way; a: Agent);
begin
  assert !dir[w].busy & owner[w] = NOBODY "page busy state has two owners";
  owner[w] := a;
end;

procedure drop_busy(w: Way; a: Agent);
begin
  assert owner[w] = a "page busy state released by another owner";
  owner[w] := NOBODY;
end;

-- Requests are numbered in arrival order, so inserting by number keeps every page's order.
procedure push_wait(r: Req);
var i: WaitFill;
begin
  assert waiting_count < WAITCAP "delta-wait queue overflow";
  i := waiting_count;
  while i > 0 & waiting[i - 1] > r do
    waiting[i] := waiting[i - 1];
    i := i - 1;
  end;
  waiting[i] := r;
  waiting_count := waiting_count + 1;
end;

-- A request that cannot start its miss goes back to where it came from, so the engine stays free.
procedure give_back(r: Req);
begin
  if r + 1 = taken then
    taken := r;
  else
    push_wait(r);
  end;
  undefine current;
  undefine current_next;
end;

procedure start_fill(w: Way; p: Page);
begin
  assert isundefined(fill_page) "second fill";
  fill_page := p;
  fill_way := w;
  fill_arrived := false;
  fill_written := false;
  fill_issued := false;
end;

-- SDRAM QUEUE

function unconfirmed(a: Agent): QueueFill;
var n: QueueFill;
begin
  n := 0;
  for i: QueueIndex do
    if i < queued then
      if queue[i].owner = a then n := n + 1; end;
    end;
  end;
  return n;
end;

function background_room(): boolean;
begin
  return unconfirmed(SCHEDULER) + unconfirmed(FILLER) < BACKGROUND;
end;

function page_in_queue(p: Page): boolean;
begin
  return exists i: QueueIndex do i < queued & queue[i].page = p endexists;
end;

procedure push(a: Agent; write: boolean; p: Page);
begin
  assert queued < QUEUE "SDRAM queue overflow";
  queue[queued].owner := a;
  queue[queued].write := write;
  queue[queued].page := p;
  queued := queued + 1;
end;

-- A request that holds its page hands it on to the next request of the page in arrival order, which then skips
-- its directory pass. A change is never handed a page that a snapshot or merge still holds with a LOOKUP.
function hand_on_ready(d: array[Way] of DirEntry; p: Page; w: Way): boolean;
begin
  if taken >= arrived then return false; end;
  if req_page(taken) != p | page_waits(p) then return false; end;
  return is_lookup(taken) | !shared(w) | !d[w].busy;
end;

procedure hand_on(var d: array[Way] of DirEntry; w: Way; p: Page; var dir_written: boolean);
begin
  current := taken;
  taken := taken + 1;
  current_way := w;
  current_issued := false;
  if is_lookup(current) then
    current_next := ANSWER;
    push(REQUESTER, false, p);
  else
    if shared(w) then
      undefine shared_way;
      take_busy(w, REQUESTER);
      d[w].busy := true;
      dir_written := true;
    end;
    current_next := UPDATE;
  end;
end;

function merge_reads(e: Entry): boolean;
begin
  return kept[e].way < DWAYS & kept[e].inflight != 0;
end;

-- A merge reads the count word of every entry with a non-zero in-flight part and then writes them back.
-- Its one-word accesses go out back to back in one row, and the model takes them as one access each way.
function merge_has_counts(): boolean;
begin
  return exists e: Entry do uses(job_page, e) & merge_reads(e) endexists;
end;

procedure queue_job_access();
begin
  if background_room() then
    push(SCHEDULER, job_sdram = WRITES_DUE, job_page);
    if job_sdram = READS_DUE then
      job_sdram := READS_OUT;
    else
      job_sdram := WRITES_OUT;
    end;
  end;
end;

-- A merge keeps the delta words of the page in registers and writes nothing until its commit. The model
-- takes this sweep in the pass that claims the page, because every key is in one count-delta set and the
-- busy state keeps every other writer off those words until the commit.
procedure sweep_page(w: Way; p: Page; t: array[DWay] of DeltaEntry);
var i: 0..DWAYS;
begin
  for e: Entry do
    if uses(p, e) then
      i := find_key(t, key(w, e));
      kept[e].way := i;
      if i < DWAYS then
        kept[e].pending := t[i].pending;
        kept[e].inflight := t[i].inflight;
      else
        kept[e].pending := 0;
        kept[e].inflight := 0;
      end;
    end;
  end;

  undefine job_next;
  if merge_has_counts() then
    job_sdram := READS_DUE;
    queue_job_access();
  else
    job_next := MERGE_COMMIT;
    job_entry := 0;
  end;
end;

-- W STAGE

-- The pass computes on what its EBR reads returned, corrected by the bypass, and writes whole words back.
procedure execute(x: Pass; var d: array[Way] of DirEntry; var t: array[DWay] of DeltaEntry;
                  var dir_written: boolean; var delta_written: 0..DWAYS);
var w: 0..WAYS;
    i: 0..DWAYS;
    k: Key;
    victim: 0..WAYS;
    answer: -4..8;
begin
  dir_written := false;
  delta_written := DWAYS;

  switch x.kind
  case LOOKUP:
    current_issued := false;
    w := find_way(d, x.page);
    if w < WAYS then
      if d[w].state = PRESENT & !d[w].evicting then
        if d[w].busy then
          -- a LOOKUP reads a page during its snapshot, which changes neither the live page nor any key's sum
          if is_lookup(x.req) & snapshot_holds(w) then
            shared_way := w;
            current_way := w;
            current_next := ANSWER;
            push(REQUESTER, false, x.page);
            return;
          end;
          if is_lookup(x.req) & merge_open_on(w) then
            shared_way := w;
            current_way := w;
            current_next := ANSWER;
            push(REQUESTER, false, x.page);
            return;
          end;
          return;                         -- busy page, look up again
        end;
        take_busy(w, REQUESTER);
        d[w].busy := true;
        dir_written := true;
        current_way := w;
        if is_lookup(x.req) then
          current_next := ANSWER;
          push(REQUESTER, false, x.page);
        else
          current_next := UPDATE;
        end;
        return;
      end;
      -- filling or evicting, wait as a miss
      if isundefined(miss) then
        miss := x.req;
        undefine current;
        undefine current_next;
      else
        give_back(x.req);
      end;
      return;
    end;

    if !isundefined(miss) then
      give_back(x.req);                   -- one outstanding miss
      return;
    end;
    victim := WAYS;
    for v: Way do
      if victim = WAYS & d[v].state = INVALID then victim := v; end;
    end;
    for v: Way do
      if victim = WAYS & clean_way(d[v]) & !page_waits(d[v].tag) then victim := v; end;
    end;
    if victim < WAYS then
      if d[victim].state = PRESENT then
        assert !page_in_queue(d[victim].tag) "page replaced with an SDRAM access in flight";
        undefine live[d[victim].tag];
      end;
      d[victim].tag := x.page;
      d[victim].state := FILLING;
      d[victim].busy := false;
      d[victim].dirty := false;
      d[victim].flushing := false;
      d[victim].evicting := false;
      undefine d[victim].pending_epoch;
      undefine d[victim].inflight_epoch;
      dir_written := true;
      undefine live[x.page];
      start_fill(victim, x.page);
      miss := x.req;
      undefine current;
      undefine current_next;
      return;
    end;
    -- both ways dirty or flushing, give one a last flush
    if evicting_any(d) | exists v: Way do d[v].state = FILLING endexists then
      give_back(x.req);
      return;
    end;
    for v: Way do
      if victim = WAYS & !d[v].busy then victim := v; end;
    end;
    if victim < WAYS then
      d[victim].evicting := true;
      dir_written := true;
      miss := x.req;
      undefine current;
      undefine current_next;
    else
      give_back(x.req);
    end;

  case UPDATE:
    current_issued := false;
    w := current_way;
    k := key(w, x.entry);
    i := find_key(t, k);
    if i = DWAYS then
      i := find_free(t);
      if i = DWAYS then
        -- delta set full, release the page and wait
        push_wait(x.req);
        d[w].busy := false;
        dir_written := true;
        drop_busy(w, REQUESTER);
        undefine current;
        undefine current_way;
        undefine current_next;
        return;
      end;
      t[i].valid := true;
      t[i].key := k;
      t[i].pending := 0;
      t[i].inflight := 0;
    end;
    t[i].pending := t[i].pending + req_delta(x.req);
    delta_written := i;

    assert location[x.req] = NOT_APPLIED "change applied twice";
    location[x.req] := IN_PENDING;
    applied_epoch[x.req] := open_epoch;
    open_used := true;

    d[w].dirty := true;
    if isundefined(d[w].pending_epoch) then
      d[w].pending_epoch := open_epoch;
    end;
    dir_written := true;
    undefine current;
    undefine current_way;
    undefine current_next;
    if hand_on_ready(d, x.page, w) then
      hand_on(d, w, x.page, dir_written);
      handed_on := true;
    else
      d[w].busy := false;
      drop_busy(w, REQUESTER);
    end;

  case ANSWER:
    current_issued := false;
    w := current_way;
    i := find_key(t, key(w, x.entry));
    answer := lookup_live;
    if i < DWAYS then
      answer := answer + t[i].pending + t[i].inflight;
    end;
    assert answer = logical_count(x.page, x.entry) "lookup answered a wrong count";
    released[x.req] := true;
    undefine lookup_live;
    undefine current;
    undefine current_way;
    undefine current_next;
    if hand_on_ready(d, x.page, w) then
      hand_on(d, w, x.page, dir_written);
      handed_on := true;
    elsif shared(w) then
      undefine shared_way;
    else
      d[w].busy := false;
      dir_written := true;
      drop_busy(w, REQUESTER);
    end;

  case SNAPSHOT_START:
    job_issued := false;
    w := find_way(d, x.page);
    if w < WAYS then
      if d[w].state = PRESENT & d[w].dirty & !d[w].flushing & !d[w].busy & !shared(w) then
        take_busy(w, SCHEDULER);
        d[w].busy := true;
        dir_written := true;
        job_way := w;
        undefine job_next;
        job_sdram := READS_DUE;
        queue_job_access();
        return;
      end;
    end;
    undefine job;
    undefine job_page;
    undefine job_next;

  -- pending part moves to the in-flight part and into the image read before, entry by entry
  case SNAPSHOT_MOVE:
    job_issued := false;
    w := job_way;
    i := find_key(t, key(w, x.entry));
    if i < DWAYS then
      assert t[i].inflight = 0 "snapshot over an in-flight part";
      image[x.entry] := image[x.entry] + t[i].pending;
      t[i].inflight := t[i].pending;
      t[i].pending := 0;
      delta_written := i;
    end;
    for r: Req do
      if req_page(r) = x.page & req_entry(r) = x.entry & location[r] = IN_PENDING then
        location[r] := IN_FLIGHT;
      end;
    end;
    if x.entry < last_entry(x.page) then
      job_entry := x.entry + 1;
      return;
    end;

    assert !flush_sent[x.page] & !acked[x.page] "second flush in flight";
    for f: Entry do
      if !uses(x.page, f) then image[f] := 0; end;
    end;
    flush_image[x.page] := image;
    undefine image;
    flush_sent[x.page] := true;
    for r: Req do
      flush_has[x.page][r] := req_page(r) = x.page & (location[r] = IN_FLIGHT | location[r] = IN_LIVE);
    end;
    d[w].dirty := false;
    d[w].flushing := true;
    if isundefined(d[w].pending_epoch) then
      undefine d[w].inflight_epoch;
    else
      d[w].inflight_epoch := d[w].pending_epoch;
      undefine d[w].pending_epoch;
    end;
    d[w].busy := false;
    dir_written := true;
    drop_busy(w, SCHEDULER);
    undefine chained;
    undefine job;
    undefine job_page;
    undefine job_way;
    undefine job_next;
    undefine job_entry;

  case MERGE_START:
    job_issued := false;
    w := find_way(d, x.page);
    assert w < WAYS "acknowledged page not cached";
    if d[w].busy | shared(w) then
      return;                             -- busy page, start again
    end;
    take_busy(w, SCHEDULER);
    d[w].busy := true;
    dir_written := true;
    job_way := w;
    merge_open := true;
    sweep_page(w, x.page, t);
    -- The model has no entry map, so a merge that changes the count of the first entry of P stands for one that
    -- takes a count to zero and removes the entry.
    chained := x.page = 0 & kept[0].way < DWAYS & kept[0].inflight != 0;

  -- count words are written by now, the in-flight parts are cleared from the kept words
  case MERGE_COMMIT:
    job_issued := false;
    w := job_way;
    i := kept[x.entry].way;
    if i < DWAYS then
      if kept[x.entry].pending = 0 then
        clear_delta(t[i]);
        retry_wait := waiting_count > 0;  -- a change that waits later has seen this word free
      else
        t[i].valid := true;
        t[i].key := key(w, x.entry);
        t[i].pending := kept[x.entry].pending;
        t[i].inflight := 0;
      end;
      delta_written := i;
    end;
    for r: Req do
      if req_page(r) = x.page & req_entry(r) = x.entry & location[r] = IN_FLIGHT then
        location[r] := IN_LIVE;
      end;
    end;
    if x.entry < last_entry(x.page) then
      job_entry := x.entry + 1;
      return;
    end;

    acked[x.page] := false;
    undefine kept;
    undefine merged;
    d[w].flushing := false;
    undefine d[w].inflight_epoch;

    -- A removal snapshots the merged page under the same claim, and a LOOKUP may read the page from here on.
    undefine merge_open;
    if chained & !d[w].evicting then
      dir_written := true;
      job := SNAPSHOT_START;
      undefine job_next;
      undefine job_entry;
      job_sdram := READS_DUE;
      queue_job_access();
      return;
    end;
    undefine chained;
    d[w].busy := false;
    drop_busy(w, SCHEDULER);
    if d[w].evicting & !d[w].dirty then
      -- last flush acknowledged, replace the page
      assert !isundefined(miss) "evicting without a miss";
      assert !page_in_queue(x.page) "page replaced with an SDRAM access in flight";
      undefine live[x.page];
      d[w].tag := req_page(miss);
      d[w].state := FILLING;
      d[w].evicting := false;
      start_fill(w, req_page(miss));
    end;
    dir_written := true;
    undefine job;
    undefine job_page;
    undefine job_way;
    undefine job_next;
    undefine job_entry;

  case FILL_DONE:
    fill_issued := false;
    assert d[fill_way].state = FILLING & d[fill_way].tag = x.page "fill into a page not filling";
    d[fill_way].state := PRESENT;
    dir_written := true;
    undefine fill_page;
    undefine fill_way;
    undefine fill_arrived;
    undefine fill_written;
    undefine fill_issued;
  end;
end;

-- NORMALISING

procedure lower(var first: Epoch; var x: DirEntry);
begin
  if !isundefined(x.pending_epoch) then
    if x.pending_epoch < first then first := x.pending_epoch; end;
  end;
  if !isundefined(x.inflight_epoch) then
    if x.inflight_epoch < first then first := x.inflight_epoch; end;
  end;
end;

procedure shift(var x: DirEntry; first: Epoch);
begin
  if !isundefined(x.pending_epoch) then x.pending_epoch := x.pending_epoch - first; end;
  if !isundefined(x.inflight_epoch) then x.inflight_epoch := x.inflight_epoch - first; end;
end;

-- The directory copies in the pipeline registers hold epochs too, and are shifted with the rest.
procedure normalise();
var first: Epoch;
begin
  first := open_epoch;
  for w: Way do
    lower(first, dir[w]);
    lower(first, seen_dir[w]);
    lower(first, last_dir[w]);
  end;
  for r: Req do
    if !isundefined(applied_epoch[r]) then
      if applied_epoch[r] < first then first := applied_epoch[r]; end;
    end;
  end;
  if first > 0 then
    open_epoch := open_epoch - first;
    for w: Way do
      shift(dir[w], first);
      shift(seen_dir[w], first);
      shift(last_dir[w], first);
    end;
    for r: Req do
      if !isundefined(applied_epoch[r]) then applied_epoch[r] := applied_epoch[r] - first; end;
    end;
  end;
end;

-- CLOCK

function ready(a: Agent): boolean;
begin
  switch a
  case NOBODY:
    return true;
  case REQUESTER:
    if isundefined(current_next) then return false; end;
    return !current_issued & (current_next != ANSWER | unconfirmed(REQUESTER) = 0);
  case SCHEDULER:
    return !isundefined(job_next) & !job_issued;
  case FILLER:
    if isundefined(fill_written) then return false; end;
    return fill_written & !fill_issued;
  end;
end;

function next_pass(a: Agent): Pass;
var x: Pass;
begin
  undefine x;
  x.agent := a;
  switch a
  case REQUESTER:
    x.kind := current_next;
    x.req := current;
    x.page := req_page(current);
    x.entry := req_entry(current);
    current_issued := true;
  case SCHEDULER:
    x.kind := job_next;
    x.page := job_page;
    if job_next = SNAPSHOT_MOVE | job_next = MERGE_COMMIT then
      x.entry := job_entry;
    end;
    job_issued := true;
  case FILLER:
    x.kind := FILL_DONE;
    x.page := fill_page;
    fill_issued := true;
  else
  end;
  return x;
end;

-- One rule firing is one cycle. The pass in R reads both tables before the pass in W writes them, as
-- registered EBR reads do, and the bypass hands it the words written in this cycle one cycle later.
ruleset a: Agent do
  rule "clock"
    ready(a)
  ==>
  var view_dir: array[Way] of DirEntry;
      view_delta: array[DWay] of DeltaEntry;
      read_dir: array[Way] of DirEntry;
      read_delta: array[DWay] of DeltaEntry;
      dir_written: boolean;
      delta_written: 0..DWAYS;
  begin
    read_dir := dir;
    read_delta := delta;
    handed_on := false;

    dir_written := false;
    delta_written := DWAYS;
    if !isundefined(stage_w.agent) then
      view_dir := seen_dir;
      view_delta := seen_delta;
      if last_dir_written then
        view_dir := last_dir;
      end;
      if !isundefined(last_delta_way) then
        view_delta[last_delta_way] := last_delta;
      end;
      execute(stage_w, view_dir, view_delta, dir_written, delta_written);
      if isundefined(current) then
        undefine current_way;
        undefine current_issued;
      end;
      if isundefined(job) then
        undefine job_issued;
      end;
      if dir_written then
        dir := view_dir;
      end;
      if delta_written < DWAYS then
        delta[delta_written] := view_delta[delta_written];
      end;
    end;

    last_dir_written := dir_written;
    if dir_written then
      last_dir := dir;
    else
      undefine last_dir;
    end;
    if delta_written < DWAYS then
      last_delta_way := delta_written;
      last_delta := delta[delta_written];
    else
      undefine last_delta_way;
      undefine last_delta;
    end;

    stage_w := stage_r;
    if isundefined(stage_r.agent) then
      undefine seen_dir;
      undefine seen_delta;
    else
      seen_dir := read_dir;
      seen_delta := read_delta;
    end;
    if a = NOBODY then
      undefine stage_r;
    else
      stage_r := next_pass(a);
    end;
    normalise();
  end;
end;

-- ENVIRONMENT

rule "request arrives"
  arrived < REQS
==>
begin
  if arrived = 4 then
    references[0][0] := references[0][0] - 1;   -- LANDED of the map page dropping it
  end;
  arrived := arrived + 1;
  normalise();
end;

-- Requests leave the input in order, and one behind a waiting request of its page waits behind it.
rule "request engine takes the next request"
  isundefined(current) & taken < arrived &
  !(!isundefined(miss) & req_page(miss) = req_page(taken)) &
  !(waiting_count = WAITCAP & page_waits(req_page(taken)))
==>
begin
  if page_waits(req_page(taken)) then
    push_wait(taken);
  else
    current := taken;
    current_next := LOOKUP;
    current_issued := false;
  end;
  taken := taken + 1;
  normalise();
end;

rule "request engine retries the outstanding miss"
  isundefined(current) & !isundefined(miss) & isundefined(fill_page) &
  !evicting_any(dir)
==>
begin
  current := miss;
  undefine miss;
  current_next := LOOKUP;
  current_issued := false;
  normalise();
end;

rule "request engine retries the delta-wait queue"
  isundefined(current) & retry_wait & waiting_count > 0
==>
begin
  current := waiting[0];
  for i: 0..WAITCAP-2 do
    if i + 1 < waiting_count then
      waiting[i] := waiting[i + 1];
    else
      undefine waiting[i];
    end;
  end;
  undefine waiting[WAITCAP - 1];
  waiting_count := waiting_count - 1;
  retry_wait := false;
  current_next := LOOKUP;
  current_issued := false;
  normalise();
end;

rule "scheduler starts a merge"
  isundefined(job) & exists p: Page do acked[p] endexists
==>
begin
  for p: Page do
    if isundefined(job) & acked[p] then
      job := MERGE_START;
      job_page := p;
      job_next := MERGE_START;
      job_issued := false;
    end;
  end;
  normalise();
end;

ruleset w: Way do
  rule "scheduler starts a snapshot"
    isundefined(job) & dir[w].state = PRESENT & dir[w].dirty & !dir[w].flushing & !dir[w].busy & !shared(w)
  ==>
  begin
    job := SNAPSHOT_START;
    job_page := dir[w].tag;
    job_next := SNAPSHOT_START;
    job_issued := false;
    normalise();
  end;
end;

ruleset p: Page do
  rule "SoC writes the flush and acknowledges it"
    flush_sent[p]
  ==>
  begin
    for r: Req do
      if durable_has[r] & req_page(r) = p then
        assert flush_has[p][r] "durable change overwritten";
      end;
      if flush_has[p][r] then durable_has[r] := true; end;
    end;
    durable[p] := flush_image[p];
    undefine flush_image[p];
    undefine flush_has[p];
    flush_sent[p] := false;
    acked[p] := true;
    normalise();
  end;
end;

rule "fill data arrives and its write is queued"
  !isundefined(fill_page) & !fill_arrived & background_room()
==>
begin
  push(FILLER, true, fill_page);
  fill_arrived := true;
  normalise();
end;

rule "epoch closes"
  open_used
==>
begin
  assert open_epoch < MAXEPOCH "epoch range";
  open_epoch := open_epoch + 1;
  open_used := false;
  normalise();
end;

ruleset r: Req do
  rule "ordering queue sends RELEASE or DONE"
    location[r] != NOT_APPLIED & !released[r] & epoch_durable(applied_epoch[r])
  ==>
  begin
    assert durable_has[r] "reply sent before the change is durable";
    released[r] := true;
    undefine applied_epoch[r];
    if req_delta(r) > 0 then
      references[req_page(r)][req_entry(r)] := references[req_page(r)][req_entry(r)] + 1;
    end;
    normalise();
  end;
end;

-- SDRAM CHANNEL

rule "scheduler queues its SDRAM access when there is room"
  !isundefined(job_sdram) & (job_sdram = READS_DUE | (job_sdram = WRITES_DUE & !merge_open_on(job_way))) &
  background_room()
==>
begin
  queue_job_access();
  normalise();
end;

-- Once its count reads are done, and before its count writes, a merge closes its page to lookups. It goes on only
-- when no LOOKUP reads the page. A merge without count words has no in-flight part, so its commit changes no sum
-- and the model lets a LOOKUP share it to the end, where the RTL closes the page before its version write.
rule "merge closes its page to lookups"
  !isundefined(merge_open) & merge_open & !shared(job_way) & !isundefined(job_sdram) & job_sdram = WRITES_DUE
==>
begin
  merge_open := false;
  normalise();
end;

-- The oldest access leaves the queue, and its owner moves on once it has none left.
procedure confirm_oldest();
var a: Access;
begin
  a := queue[0];
  for i: 0..QUEUE-2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE - 1];
  queued := queued - 1;
  if executed > 0 then
    executed := executed - 1;
  end;

  switch a.owner
  case FILLER:
    fill_written := true;
  case SCHEDULER:
    if unconfirmed(SCHEDULER) = 0 then
      if job_sdram = READS_OUT & job = MERGE_START then
        job_sdram := WRITES_DUE;
      else
        undefine job_sdram;
        job_entry := 0;
        if job = SNAPSHOT_START then
          job_next := SNAPSHOT_MOVE;
        else
          job_next := MERGE_COMMIT;
        end;
      end;
    end;
  else
  end;
end;

-- Only a merge write waits for its confirmation after it is carried out, so that a channel reset can
-- repeat it. Reads and fill writes are carried out and confirmed in one step at the head of the queue,
-- since repeating them writes the same words by index. The durable page cannot change while its page
-- fills, because only clean pages are replaced.
rule "channel carries out the next access"
  executed < queued & ((queue[executed].write & queue[executed].owner = SCHEDULER) | executed = 0)
==>
var a: Access;
begin
  a := queue[executed];
  if a.write & a.owner = SCHEDULER then
    for e: Entry do
      if uses(a.page, e) & merge_reads(e) then
        live[a.page][e] := merged[e] + kept[e].inflight;
      end;
    end;
    executed := executed + 1;
  elsif a.write then
    live[a.page] := durable[a.page];
    confirm_oldest();
  elsif a.owner = REQUESTER then
    lookup_live := live[a.page][req_entry(current)];
    confirm_oldest();
  else
    if job = SNAPSHOT_START then
      for e: Entry do
        if uses(a.page, e) then
          image[e] := live[a.page][e];
        end;
      end;
    else
      for e: Entry do
        if uses(a.page, e) & merge_reads(e) then
          merged[e] := live[a.page][e];
        end;
      end;
    end;
    confirm_oldest();
  end;
  normalise();
end;

rule "channel confirms the oldest write"
  executed > 0
==>
begin
  confirm_oldest();
  normalise();
end;

-- The controller keeps what it carried out and drops the rest, and the queue sends every unconfirmed
-- access again in its original order. Resets are not counted, since a reset with nothing carried out
-- changes nothing.
rule "SDRAM channel resets"
  executed > 0
==>
begin
  executed := 0;
  normalise();
end;

-- START

procedure initialise();
begin
  for w: Way do
    clear_entry(dir[w]);
    owner[w] := NOBODY;
  end;
  for i: DWay do
    clear_delta(delta[i]);
  end;
  undefine stage_r;
  undefine stage_w;
  undefine seen_dir;
  undefine seen_delta;
  undefine last_dir;
  last_dir_written := false;
  undefine last_delta;
  undefine last_delta_way;

  arrived := 0;
  taken := 0;
  undefine current;
  undefine current_way;
  undefine current_next;
  undefine current_issued;
  undefine shared_way;
  undefine lookup_live;
  undefine miss;
  undefine waiting;
  waiting_count := 0;
  retry_wait := false;
  handed_on := false;

  undefine job;
  undefine job_page;
  undefine job_way;
  undefine job_next;
  undefine job_entry;
  undefine job_issued;
  undefine job_sdram;
  undefine kept;
  undefine image;
  undefine merged;
  undefine chained;
  undefine merge_open;

  undefine fill_page;
  undefine fill_way;
  undefine fill_arrived;
  undefine fill_written;
  undefine fill_issued;

  undefine queue;
  queued := 0;
  executed := 0;

  undefine live;
  undefine flush_image;
  undefine flush_has;
  for p: Page do
    flush_sent[p] := false;
    acked[p] := false;
    for e: Entry do
      if uses(p, e) then
        durable[p][e] := base_count(p, e);
        references[p][e] := base_count(p, e);
      else
        durable[p][e] := 0;
        references[p][e] := 0;
      end;
    end;
  end;

  open_epoch := 0;
  open_used := false;
  undefine applied_epoch;
  for r: Req do
    released[r] := false;
    location[r] := NOT_APPLIED;
    durable_has[r] := false;
  end;
end;

startstate "shard idle"
begin
  initialise();
end;

-- END OF A RUN

function finished(): boolean;
begin
  return (forall r: Req do released[r] endforall)
       & isundefined(stage_r.agent) & isundefined(stage_w.agent)
       & isundefined(job) & isundefined(fill_page) & queued = 0
       & (forall p: Page do !flush_sent[p] & !acked[p] endforall);
end;

rule "run complete, start again"
  finished()
==>
begin
  initialise();
end;

-- PROPERTIES

function part_of(w: Way; e: Entry; inflight: boolean): Part;
var i: 0..DWAYS;
begin
  i := find_key(delta, key(w, e));
  if i = DWAYS then return 0; end;
  if inflight then return delta[i].inflight; end;
  return delta[i].pending;
end;

-- A merge writes its count words before it clears the in-flight parts, and holds the page busy across both.
function merging(w: Way): boolean;
begin
  if owner[w] != SCHEDULER then return false; end;
  return job = MERGE_START;
end;

function tables_match(): boolean;
var p: Page;
begin
  for w: Way do
    if dir[w].state = PRESENT & !merging(w) then
      p := dir[w].tag;
      for e: Entry do
        if uses(p, e) then
          if live[p][e] != base_count(p, e) + ghost_sum(p, e, IN_LIVE) then return false; end;
          if part_of(w, e, false) != ghost_sum(p, e, IN_PENDING) then return false; end;
          if part_of(w, e, true) != ghost_sum(p, e, IN_FLIGHT) then return false; end;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "live counts and delta parts hold every applied change once"
  tables_match();

invariant "a page that is not cached holds no unflushed change"
  forall r: Req do
    (location[r] = IN_PENDING | location[r] = IN_FLIGHT) -> find_way(dir, req_page(r)) < WAYS
  endforall;

invariant "durable count equals its included changes"
  forall p: Page do
    forall e: Entry do
      uses(p, e) -> durable[p][e] = durable_sum(p, e)
    endforall
  endforall;

invariant "durable count covers the durable map references"
  forall p: Page do
    forall e: Entry do
      durable[p][e] >= references[p][e]
    endforall
  endforall;

invariant "page busy state has exactly its owner"
  forall w: Way do
    (dir[w].state != INVALID & dir[w].busy) = (owner[w] != NOBODY)
  endforall;

-- COVERAGE

function busy_lookup(): boolean;
var w: 0..WAYS;
begin
  if isundefined(stage_w.agent) then return false; end;
  if stage_w.kind != LOOKUP then return false; end;
  w := find_way(dir, stage_w.page);
  if w = WAYS then return false; end;
  return dir[w].busy;
end;

function forwarded_delta(): boolean;
begin
  if isundefined(stage_w.agent) | isundefined(last_delta_way) then return false; end;
  return stage_w.kind = UPDATE | stage_w.kind = SNAPSHOT_START | stage_w.kind = MERGE_START;
end;

cover "request waits on a full delta set"
  waiting_count > 0;

cover "dirty page evicting"
  evicting_any(dir);

cover "lookup finds its page busy"
  busy_lookup();

cover "delta word forwarded to the next pass"
  forwarded_delta();

cover "two background accesses in flight"
  unconfirmed(SCHEDULER) + unconfirmed(FILLER) = BACKGROUND;

cover "lookup reads a page during its snapshot"
  !isundefined(shared_way);

cover "request handed its page by the one before"
  handed_on;

function chain_shared(): boolean;
begin
  if isundefined(shared_way) | isundefined(chained) then return false; end;
  return chained;
end;

cover "lookup reads a page during the snapshot chained to a merge"
  chain_shared();

function merge_shared(): boolean;
begin
  if isundefined(shared_way) then return false; end;
  return merge_open_on(shared_way);
end;

cover "lookup reads a page while its merge reads"
  merge_shared();

cover "merge write carried out but not confirmed"
  executed > 0 & queue[0].owner = SCHEDULER & queue[0].write;

cover "change added while a flush is in flight"
  exists w: Way do dir[w].state = PRESENT & dir[w].flushing & dir[w].dirty endexists;
