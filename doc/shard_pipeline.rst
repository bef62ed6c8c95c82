Shard pipeline
==============

The shard keeps its two sequencers. The request sequencer serves one host request at a time, with a look-ahead
that prepares the next request of another page while the current one waits for its words. The background
sequencer runs one fill, check, snapshot, merge, re-send, rebuild or refill at a time. Both hand their SDRAM
accesses to an access queue that keeps up to four of them in the channel at once. The ordering rules of the
specification do not change.

This note records the design as built, the review cases it was checked against, and what is still open.

Port registers
--------------

Every valid/ready stream between the shard and the hub, and between the shard and its SDRAM channel, passes a
register at the shard boundary (``nd_shard`` wraps the engine ``nd_shard_core``). Outputs come from flops and
inputs feed only flops.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Stream
     - Direction
     - Register
   * - request, fill done, re-send
     - in
     - single-entry slice (``nd_skid``, ``SPARE`` = 0), ready registered
   * - fill data
     - in
     - two-entry slice (``nd_skid``), ready registered
   * - FLUSH_ACK
     - in
     - a flop stage inside the engine, ready low from the take to the result
   * - reply
     - out
     - single-entry slice
   * - lost change, fill request, flush words
     - out
     - two-entry slice
   * - FREED words, acknowledgement result, durable epoch, events
     - out
     - flops inside the engine
   * - command, write words
     - out
     - two-entry slice, emptied while the registered ``mem_channel_up`` is low
   * - read words, write done, ``mem_channel_up``
     - in
     - one flop stage (these streams have no ready)

A single-entry slice takes a transfer at most every other cycle, because its ready is registered. It is used
where the engine itself takes or gives at most one transfer every two cycles, so no throughput is lost: a request
moves the request sequencer out of its idle state, a reply is handed over once per request, and a fill completion
or a re-send starts a background operation of several cycles. A request that waits at the hub behind another
enters the slice one cycle after the previous one leaves it, instead of waiting in the second entry.

The command and word slices are emptied while the channel is down. The controller drops every command and word it
had taken, and a command left in a slice would reach the controller after it reopens, ahead of the re-issued copy,
and claim the words of the next write.

The lost-change slice counts as part of the lost queue for the durable epoch, which does not move while either
holds a lost change.

Access queue
------------

The access queue (``nd_shard_access``) holds up to four accesses of at most 32 words, never across a row. They
enter the channel in queue order, one command at a time, and a write's words follow its command. Each command sent
takes the next value of a 4-bit id. An access is confirmed by its last read word or by its write's done, and it
leaves the queue once it and every older access are confirmed.

The sequencer completes commands in order, but read words and write confirmations reach the core through two
separate crossings. A one-word write issued right behind a read is confirmed about when the read's last word is
captured, so its done can arrive before that word. The queue therefore matches read words against the oldest read
sent and a done against every write sent. Matching both against the oldest access alone lost such a done in the
top-level tests, and the shard stopped.

Every access carries its owner and a 4-bit tag, which come back with its read words, its write-data fetches and its
finish. The background uses the tag to place a word in the page buffer: the burst number of a page transfer, or the
entry of a merge count word.

Admission
~~~~~~~~~

* The request sequencer goes first whenever both offer an access.
* The background may have at most two accesses unconfirmed, each of at most 16 words. A request access therefore
  enters the channel behind at most 32 background words.
* A lookup reserves the channel from its header read until its entry read has been queued, or until the tag
  compare finds no candidate. No background command enters between them, so the entry read waits only for the tag
  compare and not for another burst.
* A write's words are fetched from its owner when its command is sent: the request sequencer's registers, or port A
  of the page buffer. The owner keeps those words unchanged until the write is confirmed.

Channel reset with accesses in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the registered ``mem_channel_up`` falls, the queue stops sending, the port slices empty, and the send pointer
moves back to the oldest unconfirmed access. When the channel is up again every unconfirmed access is sent again,
in the original order and with new ids.

* A read that had delivered some words delivers them again from word 0. Every consumer writes a read word by its
  index, so the second copy overwrites the first with the same value.
* A write fetches its words again. The controller keeps the words of unconfirmed writes up to some word and none
  beyond it, and the writes are repeated in their original order, so the page ends as without the reset.
* Accesses never leave the queue unconfirmed, so the background limit of two holds across the reset, and no
  sequencer finishes an operation while one of its accesses is unconfirmed.

Busy state
----------

The busy state of a page is the claim of one sequencer on its slot. The request sequencer claims a page when its
directory read finds it CLEAN, DIRTY or FLUSHING and not claimed, and releases it when the reply is handed to the
reply slice. The background claims a page for a snapshot, merge or rebuild and releases it after its directory
write. A request that finds its page claimed waits in the waiting-request table and is replayed by the release.

One exception: a LOOKUP may read a page while the background snapshots it. A snapshot reads the live page and
writes only the snapshot slot, and it moves each key's pending part to its in-flight part in one delta-table write,
so the live page and the sum of every key's parts are the same before, during and after it. A lookup that meets an
uncorrectable word on such a page leaves the refill to the snapshot, which reads the same words, and is replayed
after it.

Whether a lookup may take the background's page is a register, ``bg_shareable``. It is set when a snapshot or a
merge claims a page and when a removal's chained snapshot starts, and cleared when a rebuild claims one and when a
merge closes its page (below). The decision and the look-ahead read it directly, as they read the old decode of
``bg_op``.

Merge reads
~~~~~~~~~~~

A LOOKUP may also read a page while a merge of it still reads. Until its first write, a merge reads the header, the
delta parts of the entries in use and the count words that change, and a whole-page merge then reads all 128 words
into its image area. All of it goes to the page buffer and to the merge's own records, so the live page and every
key's parts are as they were before the merge, and a lookup answers what it would have answered just before it.
The merge's first write is a count or version word (B_MRG_WRITE) or, in a whole-page merge, the clear of an
in-flight part (B_ENT_MOD), and the page is closed to lookups before either:

* The merge claims the page with ``bg_shareable`` set. A lookup that finds the page claimed by it decides D_CLAIM,
  and the look-ahead takes such a page too.
* When the reads are done (after B_MRG_ADD in a partial merge, after B_HDR_CAP in a whole-page merge), the merge
  clears ``bg_shareable`` and enters B_MRG_CLOSE. A lookup decided from then on parks on the page.
* B_MRG_CLOSE waits for ``share_clear_q``. It is registered like the claim test and is set only when in the cycle
  before no request holds the page (``fg_claim_valid``, which a lookup handed on keeps), the look-ahead holds none
  of it, and neither sequencer is in a decision or claim cycle (F_EVAL, F_ACT, A_EVAL, A_ACT), which may still have
  seen the page open.
* The merge then writes as before. A removal opens the page again at the start of its chained snapshot, and the
  lookups that parked during the writes are woken as described below.

A lookup that shares a merge and meets an uncorrectable word does not start the refill, because the background holds
the page. Unlike a snapshot, a partial merge may never read that word, so the lookup parks as WAIT_SLOT, is woken
when the merge ends (or when the refill that a failed merge read starts ends) and starts the refill on its replay.
Merges and FLUSH_ACKs take no stamp, and the reference model accepts a lookup of an entry that a merge removes
either before or after the removal (the specification's removal section), so a HIT with count 0 during the reads
of a removal merge is legal.

In the reference load every slow lookup that waited for a merge had parked while the merge still read
(``runs/lookup-latency-2.md``). A lookup that arrives after the close still waits for the writes and the commit.
In the traced loads that was about 0.5 us for a partial merge, from B_MRG_VERSION to the release, and 1.2 to
1.9 us for a removal, from its entry pass to the start of its chain.

The snapshot chained to a removal (``OP_CHAIN``) is shared the same way (``bg_shareable``). We checked in the RTL
that nothing in it touches the live page or a key's sum:

* The merge's live writes end in B_RM_WRITE, which moves on to the chain only when the background has no access
  in flight and no finish waiting, so every live word is confirmed before ``bg_op`` becomes ``OP_CHAIN``.
* In the chain, B_ENT_MOD writes each key with the pending part moved into the in-flight part (the same
  ``bg_delta_pend_new`` and ``bg_delta_infl_new`` as a snapshot), B_CNT_RD to B_CNT_WR and B_HDR_WR1 and B_HDR_WR2
  change only the image area, and B_PAGE_WR addresses the snapshot slot for ``OP_CHAIN``.
* B_CHAIN_UP, B_CHAIN_DOWN and B_CHAIN_END change epoch counts, the in-flight record and the FREED records, none
  of which a lookup reads.

A chained snapshot has read its page before it starts, so a lookup that meets an uncorrectable word during the
chain does not start a refill, since the background holds the page. It parks, is woken when the chain ends and
starts the refill on its replay. The chain may end between the lookup's registered refill test and its
directory write, because the chain ends without the directory lock. The lookup then parks in the cycle of the
chain's slot event or earlier, and the wait table matches that event too.

A lookup that reaches its decision during the chain shares the page. Of the requests that parked during the
merge, only the LOOKUPs at the head of a page's waiters are woken as the chain starts, and the LOOKUPs behind them
in the chain follow by hand-on. The wake-up (``share_event``) waits in ``share_pending`` for a cycle without
another slot event and then goes out as a slot event of ``bg_slot`` marked for lookups
(``slot_event_lookups_q``). Every wait-table entry keeps whether its request is a LOOKUP, and a marked event wakes
only WAIT_SLOT entries with that bit. Other requests are woken when the chain ends, as after any background
operation.

An earlier version woke every request parked on the page as the chain started. It did not lower the count of slow
lookups in ``load_short`` (21 against 20), and the top-level ``ci`` test failed its record check, a flush copy for
a lost port missing its 10 us bound. The cause was not traced. A change woken then replays, finds the page held
and parks again, and each such replay holds the background off its claims (``replay_near``). Waking only LOOKUPs,
which share the chain and reply, avoids those replays.

* Same page, two requests. They are applied one at a time in arrival order, because the request sequencer serves
  one request at a time, a request to a page with waiters queues behind them, and the look-ahead never takes a
  page that the current request holds or that has waiters. Two LOOKUPs in a row of one page's waiters pass the
  page from one to the next (hand-on, below), which keeps this order.
* Same page, change or insert during a snapshot, or any request during a merge or rebuild. The request waits until
  the background operation has written its directory state, so it sees the page and its deltas entirely before or
  entirely after it.
* Different pages. Accesses of a request and of a background operation on different pages share the channel in
  any order.

When the background releases a page, the requests woken by it get the page first. The background does not claim
any page while a woken request waits for the request sequencer or is on its way from the replay to its directory
decision (``replay_near``). This is the second half of review case R3-1: without it the next snapshot of a hot
page claimed the page while the woken request was still loading, and the request waited for a second background
operation. The hold is dropped while the dirty FIFO is nearly full, because the sequencer then takes no replay
and only a snapshot can make room.

The delta table keeps one lock from lookup to write, so a read-add-write of one sequencer never overlaps one of the
other. The table registers its write before the block RAMs. A caller never looks a key up in the cycle after
writing it, because the lock changes hands in two cycles at best.

Hand-on along a chain
~~~~~~~~~~~~~~~~~~~~~

Requests parked on one page form a chain in the waiting-request table, and the release of the page wakes only its
head. Without a hand-on every waiter is replayed from the start once the one ahead of it has replied: payload
load, directory read and decision, claim, header read, tag compare, entry read, delta read and reply, about 1 us
each at the reference load. The start-up requests to a hot page, parked behind its fill check, and the requests
parked behind a snapshot or merge therefore queued for several microseconds.

The page need not be released between two requests of its chain, since nothing else may take it in between:

* Every wait-table entry keeps whether its request is a LOOKUP, and whether the request chained behind it is one.
  The table registers, for the entry being served, whether it has a successor (``successor_valid``), whether that
  is a LOOKUP (``successor_lookup``), and the successor's index.
* When a replayed request that holds its page hands its reply to the reply slice and has a successor, the
  sequencer keeps the claim and the header words and loads the successor's payload at once (F_LOAD), instead of
  going to F_IDLE. The successor becomes the head of the chain but is not woken, so the replay choice never takes
  it a second time.
* After the load, F_FOLLOW clears the hand-on flag and goes to F_TAGS with the held header words. The chain key is
  the whole bucket (set and tag, 28 bits), so the successor is always of the page handed on. With the earlier key of
  the set and three tag bits, a successor of another bucket could share the chain, and a lookup of a cached page
  could wait behind another page's miss and fill (9.7 us in the reference load).
* After an insert the successor reads the header words again (F_FOLLOW to F_HDR, marked by ``fg_header_stale``),
  so it compares its tags against the header as written. Setting the new map bit and tag in the held words
  instead put the insert's confirmation and entry decode on the enables of the header registers, and the shard
  alone fell to 109.97 and 109.00 MHz on seeds 3 and 4 with that path the worst.
* A request of another page that the look-ahead holds (``ahead_claim_valid``) goes first. The retire then wakes
  the successor as before, the sequencer takes the look-ahead's request and replays the chain's next request from
  the start. Without this a long chain held back every other page's request in the input register.
* A LOOKUP that shares its page with a snapshot, a chained snapshot or a merge still reading hands it on only to a
  LOOKUP, because a change may not share a page. The test is ``fg_shared_q``, the background's claim on the
  request's page registered a cycle earlier. The background never claims a page that the request sequencer holds,
  so a claim cannot appear between the register and the hand-on. A change behind such a LOOKUP is woken by the
  retire as before and replayed from the start once the background has released the page.
* A change is handed the page only while the dirty FIFO has room (``fifo_room``), the condition under which a
  replay is taken.

The background cannot claim the page during a hand-on, because the claim is never dropped, so the held header words
still match the live page. Stamps are taken at the reply as before, so they follow the chain order. A change that
finds its delta set full parks again (F_DELTA_PARK) and releases the page as after a replay, and its successors
stay behind it.

A handed-on request saves the replay choice, the directory read and decision and, except behind an insert, the
header read with its crossings, about 0.4 us at the reference load. It still loads its payload (12 cycles) and reads
its entry and delta words, and a change still writes. In the unit testbench (channel latency up to 26 cycles, 85% of
read cycles carrying a word) the gap between two replies of a hit at the first candidate was at most 74 cycles with
no background access in the channel and at most 148 cycles with one (seeds 1 and 2, 4,000 requests each). A replay
from the start takes the 61 to 75 cycles of a new request on an idle shard plus the payload load and the replay
choice, about 90. A LOOKUP that finds no candidate answers ABSENT 18 cycles after the one before it. The entry read
of a handed-on request is not reserved with a header read, so it may wait behind two background accesses.

An earlier trial handed the page from a change that did not insert to the LOOKUP behind it, and stopped there. It
lowered the count of slow lookups in the reference load by one and raised the maximum (``runs/lookup-latency-2.md``).
The chain as a whole now goes without a replay, and an insert no longer ends it.

Insert writes
~~~~~~~~~~~~~

An insert writes the entry (12 words) and then the header words 2 to 7 with the new map bit and tag. The header
write is queued right behind the entry write, and the insert waits in F_INS_HDR_WAIT until both are confirmed
(``fg_entry_written`` marks the first). The channel takes and confirms them in queue order, so no read of the page
sees the header before the entry. The header write carries tag 2 (``fg_header_write``), because its words may be
fetched while the sequencer already waits for both, and the fetch picks the header words by that tag rather than
by the sequencer's state. Both writes keep their words in the sequencer's registers until confirmed, since a
channel reset fetches them again. This saves one write round trip per insert, 0.3 to 0.5 us at the reference load.

Two unit runs check the hand-on at the shard's ports, with the reply port ready in every cycle:

* ``verilator_lookups_handed_on``: lookups of one page from both hosts, seven of its entries and three of
  fingerprints with no candidate, park behind the page's fill, and eight of them behind each of four merges. Two of
  the merges leave the page dirty, so its snapshot is due as soon as the merge ends. The group is issued once the
  merge has closed its page, and the channel model takes no command until all of it has parked. Before that,
  lookups of two buckets that share a set and the low three tag bits are issued while the fill of one of them is
  held. The four lookups of the cached one must be answered while the fill is held, and only the four of the other
  may park. Last, one lookup is issued as each of four merges claims the page, and it must be answered without
  parking before the merge's first live write.
* ``verilator_changes_among_lookups`` and ``icarus_changes_among_lookups``: an insert, a -1 and a +1 park among
  the lookups behind a fill and behind merges, and the lookups behind the insert look up the new entry. Then two
  lookups, a +1 and two more lookups park on a merge that removes an entry. The first two must be answered before
  the last slot write of the chained snapshot, and the other three after it. The two lookups share the chain, so
  the +1 is not handed the page and is replayed once the chain has ended.

Every request of a group must have parked before the fill or merge ends. The replies must leave in the order the
requests were taken, with consecutive stamps. Between the replies to two lookups in a row the page's header words
must not be read and the page must not be written, nor its snapshot slot accessed unless the lookups share a
chained snapshot. A hit must follow within 80 cycles while the channel carries nothing but entry reads of the
page, and a lookup with no candidate exactly 18 cycles after the reply before it. Between a change and the request
next to it the header words must not be read either, except once behind an insert and for the change behind
lookups that share a chained snapshot, which must read them again.

On the RTL before the hand-on both runs fail on a header read between every two lookups, and the lookups without
a candidate come 43 to 61 cycles after the reply before. The removal case fails there too, since no reply comes
before the chain ends. With the hand-on the hits come 44 to 71 cycles apart when nothing else is in the channel.
The planted faults ``hand_on_never`` and ``hand_on_header_stale`` trip no RTL assertion. The first is caught by
the header reads and gaps. The second never marks the header words stale, so the lookup behind an insert compares
its tags against the header read before the insert and answers ABSENT. On the RTL that handed pages on only
between LOOKUPs (e220ca1) the change pairs fail on their header reads, which the sequencer then read again at every
change.

On the RTL before the merge reads were shared and the chain key widened (18a85e3), ``verilator_lookups_handed_on``
fails on both new parts. All eight lookups of the two pages park behind the held fill, none of the cached page is
answered, and the lookup issued at each merge's claim parks and is answered 136 to 184 cycles after the merge's
first live write. The lookups behind the merges pass there as well, since the merge never shared its page.

Look-ahead
----------

The next request waits in the shard's input register while the request sequencer works on the current one. Once
the current request holds its page, the look-ahead takes the next request through the same directory read and
decision, without taking it out of the register:

1. Directory read under the directory lock, which now has three owners (request sequencer, background,
   look-ahead, in that order of priority).
2. Decision. The look-ahead goes on only if the page is cached (CLEAN, DIRTY or FLUSHING), the current request
   does not hold it, the background does not hold it (a lookup may share a snapshot as before), and the wait
   table has no request for its key. The wait-table match is tested once more in the next cycle, because a request
   that the sequencer parked just before the decision reaches the match one cycle late.
3. Claim and header read. The page is claimed for the look-ahead and its header read is queued as a request
   access with tag 1, behind any access of the current request. The header words go to registers of their own.
4. Handover. When the request sequencer is idle, it takes the request from the input register, takes over the
   claim and the header words, and goes on at the tag compare (or at the refill when the header read was
   uncorrectable).

Any other outcome leaves the request in the input register, and the sequencer serves it from the start when it is
next idle. If the wait table has no free entry at the handover, the look-ahead lets the page go and the request
waits in the register, since it could not park later. While the look-ahead works, the sequencer takes neither a
new request nor a replay, so the wait-table key and the directory decision are never shared between the two.

The look-ahead removes the directory work and the tag compare of a queued request from the time it waits, and its
header read enters the channel as soon as the previous request's entry read has, instead of after that request's
reply. The SDRAM time of each request stays in series.

Background operations
---------------------

Fill, snapshot and re-send move the page in eight bursts of 16 words, at most two unconfirmed, so the reads of one
page stream back to back. A snapshot reads the page into an image area, updates the counts and header there, then
writes the image to the snapshot slot in the same way.

A merge writes only what it changes:

1. Header read (words 0 to 7) for the entry map.
2. Delta lookups of the entries in use. Each entry's way, pending part and in-flight part are kept in
   distributed RAM, and nothing is written.
3. One-word reads of the count word of every entry with a nonzero in-flight part.
4. New counts are formed in the image area. When a count becomes 0 with a pending part of 0, the merge starts
   again as the whole-page merge below. Nothing was written yet.
5. One-word writes of the changed count words and of word 1 (the acknowledged version).
6. Commit: every entry found in step 2 is written with its in-flight part cleared (freed when its pending part is
   also 0), then epochs, directory state and the in-flight record as before.

A merge after a single change therefore moves 11 words (8 header, one count read, one count write, the version)
instead of 256.

The whole-page merge reads the page into the image area, clears each in-flight part as it adds it to the count
there, and removes every entry at count 0 with nothing pending (map bit and tag cleared in the image, ten words
copied to a FREED record). It then writes to the live page only what changed, in B_MRG_WRITE and B_RM_WRITE:

* the count words of the entries with a nonzero in-flight part (``mrg_need``, one word each),
* word 1 alone, or words 0 to 3 as one aligned burst when an entry was removed, since the page buffer address
  ORs the word index into an aligned tag (words 0 and 3 go out as the image holds them),
* the tag word of each removed entry, once for two removed entries that share it (``mrg_removed``).

When every one of these writes is confirmed, the merge becomes the chained snapshot (``OP_CHAIN``), which builds
the removal's flush from the image area and writes it to the snapshot slot. A removal of one entry after one
change writes 6 live words where it wrote 128, and the page is held from the claim to the end of the chain as
before, but lookups may read it from the start of the chain. A removal deferred because every FREED record was in use now waits for a merge that changes the
entry's count, since the partial merge does not look at counts it does not change.

A found re-send of a flush for a lost port does not wait for a snapshot still in its page read or a merge still
before its writes (steps 1 to 4, or the whole-page merge's page read). Either has changed nothing but the merge's
FREED records, marked for sending at its claim. It issues no more reads, waits until ``bg_in_flight`` is 0,
releases its claim and page image and ends through ``B_EVENT``, which wakes the requests parked on the page. A
snapshot first puts its page back on the dirty list (``B_REPUSH``), and a merge puts its marked records back to
waiting. The re-send then takes the next turn, and the operation is chosen again later. An uncorrectable word
already read keeps the operation going, so its refill starts as before.

Registered decisions
--------------------

The shard alone is timed at 125 MHz. The paths that set its clock were decisions taken in the cycle their inputs
arrived, so these decisions are now taken from registers:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Decision
     - Registered form
   * - background claim of a page
     - The test against the request sequencer's and the look-ahead's claims is registered. A claim state waits at
       least one cycle, and the test also excludes F_DIR_W1 (and A_DIR_W1), the cycle before a decision.
   * - wait-table key
     - Each entry compares its key with the key of the next cycle and registers the result, so the match comes two
       cycles after the directory request, which is when the decision uses it. A key parked in the same cycle is
       compared once as ``park_key``, and its entry takes that result in the next cycle.
   * - page-buffer port A during a background write
     - The fetch address is on the port for the whole write, not only in the cycles a word is wanted.
   * - entry compare and insert write
     - The read word, its index and the selected fingerprint word are registered, and the compare is made a cycle
       later. Word 7 is compared while words 8 to 11 still arrive, so the read ends no later. The compare and the
       insert write never overlap, so they share one word select.
   * - park of a request in the wait table
     - Kind, way, chain and ready-now are registered in the state before the park (F_EVAL, F_DELTA_MOD,
       F_ECC_W1), each of which always leads to its parking state. The park itself stays in the same cycle.
   * - next entry read of a lookup
     - The first candidate and whether any is left are registered with the candidate set. While an entry is read,
       the candidate after it is prepared, so F_CAND asks for its access from flops.
   * - fields of a new SDRAM access
     - Chosen by whether the request sequencer asks, not by the grant. The background is granted only when the
       request sequencer asks for nothing, so the chosen fields are the same in every granted cycle.
   * - FREED records of a chained snapshot
     - The match of each record's slot with the background's page is registered. Both are set well before the
       chained snapshot ends.
   * - background's claim in the request decision
     - The claimed slot is compared with the request's set a cycle ahead. The background does not claim in the
       cycle the request sequencer takes the directory lock, so no claim appears between that compare and the
       decision.
   * - epoch updates and dirty FIFO pushes
     - The in-flight record's flags and epochs are read from registers, taken while the page is held.
   * - delta-wait park of a change
     - One cycle after the decision, in F_DELTA_PARK, with its fields registered in F_DELTA_MOD.
   * - fill give-up of a check
     - Registered in the cycle before the check's directory write.
   * - delta table match
     - An OR of the eight ways instead of a priority chain, since a key sits in at most one way.
   * - count update of a rebuilt entry
     - Tested on the parts being nonzero instead of their sum. A rebuild whose parts cancel rewrites its count
       unchanged.
   * - restore compare of a refill
     - Word 1 of the refilled page is compared with a registered copy of the in-flight version in B_HDR_CAP, and
       the result (``refill_landed``) is acted on in its own state, B_HDR_LAND, which only a restore passes.
   * - keep decision of a restored key
     - ``bg_keep_q`` is registered from the entry map, the token marks and the lose-all flag, which do not change
       from B_ENT_REQ to B_ENT_MOD.
   * - free entry and replay choice of the wait table
     - Searched in four groups of eight with a registered result each, and the lowest group picked from those
       registers. The choice is the lowest index of the cycle before, as with the single search it replaces.
   * - dirty head against the abandoned and refilled slot
     - Compared from ``head_q`` in B_SNAP_HEAD_CMP, a state added after the dirty FIFO read, and used from
       registers in B_SNAP_HEAD. A refill that starts meanwhile updates the refill compare as it sets
       ``refill_slot``.
   * - in-flight entry of the foreground page
     - The slot compares are registered, and the index a cycle later. The flags are first used in F_DIRTY_MOD,
       after the request's SDRAM accesses.
   * - buffer address of the current entry
     - ``entry_base`` (page base plus the entry's word 0) is registered. Every state that uses it is entered at
       least a cycle after ``bg_entry`` was last set.
   * - zero test of a new count
     - Registered with the sum. The sum is zero exactly when the XOR of the operands equals their OR shifted left
       by one, which needs no carry chain.
   * - delta event of a foreground change
     - The new pending part is zero exactly when the old one is -1 before an increment or 1 before a decrement,
       so the adder is not on the event.
   * - delta event of a background write
     - The new in-flight part of a snapshot or rebuild is zero exactly when the XOR of the two parts equals their
       OR shifted left by one, so the adder is not on the event either.
   * - first candidate of a lookup
     - The tag compare is registered in F_TAGS, and the first candidate is taken from it in F_FIRST, a state
       added before F_CAND.
   * - words copied within the page buffer
     - The last-token word of a restore, the cleared tag word and the ten words of a removal record are written
       from ``buffer_word`` instead of the block RAM output. A removal copy holds the read address for two cycles
       (B_RM_COPY_WAIT).
   * - acknowledgement match
     - A search and two stages. The bucket is compared with one entry a cycle, read from the in-flight RAM a
       cycle before, and the search stops at its hit or after entry 15. An entry opened in the cycle of its read
       is skipped, since the RAM still gives its old bucket. The version of the entry found is read by index and
       compared, the session is compared beside it, and both results are registered. In the next cycle each
       entry tests its own select bit, flags and rebuild hold and sets its own acknowledged flag, so no index
       selects from the one-hot hit on the way to the flags. The session changes only at the first SESSION
       write after a core reset, before the shard takes a request, so the registered session compare never
       differs from the session in force while an entry is valid. A chained or rebuilt snapshot that writes the entry's
       version in the compare cycle also clears its acknowledged flag, and a compare against the old version
       would set the flag again for a flush the SoC has not seen. In that cycle the written version is compared
       instead of the table. Assertions check the search against all entries at its end, the per-entry flags
       against the match of the selected entry, and the registered session compare against the session.
   * - page-buffer address of the background
     - Word offsets of an entry and of a tag word are tables of constants, and a page area starts on a multiple
       of 128 words, so the area and the offset are joined rather than added. The copy of a removal record and
       the read-out of a FREED step their buffer addresses (``copy_source``, ``copy_target``) with ``bg_copy``.
   * - request take
     - The request registers follow the port register in every idle cycle of the request sequencer, so the take
       decision no longer enables about 400 flops. Nothing reads them while the sequencer is idle, and a replay
       loads every field from the payload store.
   * - background access finish
     - Registered, with its uncorrectable flag. The background's count of accesses in flight drops with the
       registered finish, so no state that waits for an empty count leaves before its last finish is seen.
   * - request sequencer's access finish
     - The access queue decodes the finishes of owner 0 (tag bit 0 clear for the sequencer, set for the
       look-ahead's header read) from the next values of the finish, owner and tag, so both are flops. No cycle
       is added.
   * - rebuild claim skip
     - ``rebuild_skip_q`` is registered for B_RBD_CLAIM from the next values of the acknowledged flag (set by a
       match in that cycle), the valid flag and the refill compare (following ``fg_refill``). ``bg_infl`` and
       ``bg_slot`` hold still from the re-send's page read to the claim.
   * - re-send search
     - One entry a cycle through the re-send port of the slot RAM, from the re-send's take, stopping at its hit.
       The entry found is tested again in every later cycle, and the choice of the re-send waits for the end of
       the search.
   * - buffer address of a background access
     - A background tag is aligned to its access (a burst of 16 on a multiple of 16, a header on its page area, a
       single word at index 0), so the word index of a read or a write fetch is ORed into the tag instead of
       added.
   * - FREED record compare
     - Bits 47:0 of the record read in a cycle are compared with the request in four parts of 12 bits, which are
       registered and joined in the next cycle, when the match was set before. The request's fingerprint is
       therefore taken a cycle earlier, which changes nothing at an insert, since it was set long before.
   * - lookups sharing the background's page
     - ``bg_shareable`` is a register set and cleared with the claims and the merge's close, in place of a decode of
       ``bg_op``. The merge's test that no lookup holds its page (``share_clear_q``) is registered like the claim
       test.

Where a registered value is used a cycle or more after its inputs were taken, an assertion in the RTL (not
synthesized) stops the simulation if the register differs from the value the logic it replaces would give in the
state that uses it. This covers ``bg_keep_q``, the dirty head compares, the foreground in-flight entry,
``entry_base``, the count zero test, the copied words, the stepped copy addresses, the registered version compare
of an acknowledgement (against the table and the entry's bucket in the match cycle) and the background finish
(never seen with no access counted). The fourth timing round adds assertions on the wait table's registered key
compares, the request sequencer's registered finishes, the registered rebuild skip in B_RBD_CLAIM, the re-send index
against the search it replaces, the background buffer address against the sum of tag and index, and every
record's registered match against its page and fingerprint at an insert. The area round adds the acknowledgement
and re-send searches against all entries at once, and the background's delta valid against its new parts. The unit run plants these faults, and
each is caught by its assertion:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Planted fault
     - Change
   * - ``keep_decision_stale``
     - ``bg_keep_q`` never loaded
   * - ``copy_address_stale``
     - ``copy_source`` not loaded at the start of a removal copy
   * - ``ack_compare_stale``
     - the table compared in a version-write cycle, run with copies of the acknowledgement (below)
   * - ``finish_count_early``
     - the count in flight dropped by the unregistered finish
   * - ``wait_key_compare_stale``
     - an entry parked in the cycle before keeps the compare of its old key
   * - ``request_finish_ignores_tag``
     - the look-ahead's header read also counts as a finish of the request sequencer
   * - ``rebuild_skip_stale``
     - ``rebuild_skip_q`` never set, run with the skipped rebuild (below)
   * - ``resend_index_off``
     - the re-send search steps on past its hit
   * - ``ack_search_from_last``
     - the acknowledgement search starts where the last one stopped
   * - ``parts_cancel_inverted``
     - the background's zero test of the summed parts inverted
   * - ``fill_tag_unaligned``
     - the tag of a fill write one word off its burst boundary
   * - ``sweep_compare_inverted``
     - the record compare takes the request's fingerprint inverted, run with the re-insert (``+reinsert=1``)
   * - ``removed_tag_unrecorded``
     - ``mrg_removed`` never set, so no tag word is written
   * - ``removal_header_one_word``
     - word 1 written alone, without words 0, 2 and 3
   * - ``removal_tag_misplaced``
     - B_RM_WRITE addresses the tag word of the wrong entry pair
   * - ``chain_before_live_writes``
     - the chain starts before the last tag write is confirmed
   * - ``lookup_shares_merge``
     - a partial merge leaves its page open to lookups through its writes (run with ``+parked=1``)
   * - ``merge_close_ignores_lookup``
     - the merge's close does not wait for a lookup that holds the page (run with ``+handon=1``)
   * - ``wait_key_narrow``
     - the wait table compares only the low three tag bits of its key (run with ``+handon=1``)
   * - ``hand_on_to_change``
     - every wait-table entry marked as a LOOKUP, so a change behind a shared lookup is handed the page
   * - ``hand_on_change_shared``
     - a change handed the page while the background shares it with the lookup before (run with ``+handon=2``)
   * - ``successor_index_stale``
     - the registered successor index never loaded
   * - ``hand_on_drops_claim``
     - the claim dropped at the hand-on
   * - ``hand_on_wakes_successor``
     - the successor woken at the hand-on, so the replay choice takes it a second time
   * - ``hand_on_flag_kept``
     - the hand-on flag never cleared
   * - ``share_never_cleared``
     - the pending wake-up of a chained snapshot never cleared (run with ``+removal=1``)
   * - ``lookups_mark_stale``
     - every slot event marked for lookups (run with ``+removal=1``)
   * - ``share_during_live_writes``
     - the wake-up sent from the first cycle of the removal's live writes (run with ``+removal=1``)
   * - ``insert_done_at_entry_write``
     - an insert moves on at the first confirmation, with its header write still unconfirmed

The five from ``removed_tag_unrecorded`` to ``chain_before_live_writes`` are caught by three assertions added with
the removal's one-word writes. When a whole-page merge leaves B_MRG_WRITE or B_RM_WRITE, every word of the image
area that differs from the page read must have been written to the live page (a simulation shadow of the image
area and of the live words written). While the background and a request hold one page, nothing may write that
live page, the background operation must be a snapshot, a chain or a merge that still reads, and the request a
lookup. In the first cycle of ``OP_CHAIN`` no background access may be in flight.

The merge's reads are checked by two more. While a lookup shares a page with a merge, the merge may not write a
delta part of the page, and a merge may not leave its reads (B_MRG_HDR to B_MRG_CLOSE, or aborting) with
``bg_shareable`` still set. ``wait_key_narrow`` is caught by the check of the wait table's
registered key compares. The narrow key of the earlier RTL also fails the unit run itself, as described above.

The hand-on and wake-up faults are caught by assertions that compare the registered successor with the chain at
every retire, check that a page is handed on only with its claim to an unwoken request of its bucket, and to a
change only while the background does not hold the page, that a tag
compare uses the header of the request's own bucket (from a simulation copy of the claimed page's tag), that the
hand-on flag is set only in F_LOAD and F_FOLLOW, that no live page is written while a LOOKUP holds it, that no
replay takes an entry that is no longer parked, and that a wake-up marked for lookups goes out only while a
chained snapshot holds the page. ``insert_done_at_entry_write`` is caught by a count of the insert's writes
granted and confirmed, which must be one at the last confirmation and none when the insert moves on. The unmarked
header write (``header_write_unmarked``) trips no assertion. It writes entry words into the header, and the unit
run's flush images no longer match the changes applied.

The version write meets an acknowledgement in its compare only when the SoC repeats the acknowledgement of a
flush that is being merged into a chained removal. The unit run ``verilator_ack_copy_at_version_write``
(``+ackcopy=1``) sends a copy of the acknowledgement of the flush being merged in every free cycle of the merge,
and checks that some copy meets the version write (about 50 in 2,000 requests). Each copy must come back not
merged.

No random phase enters B_RBD_CLAIM with the claim skipped. The unit run ``verilator_rebuild_skip_after_ack``
(``+rbdskip=1``) does so four times. It holds the acknowledgements, injects an uncorrectable word into the snapshot
slot of a flush in flight, asks for its re-send, and lets the acknowledgement through once the slot read has begun.
It checks that each claim is skipped, that no rebuilt flush follows and that the flush is merged. The fault
``rebuild_skip_stale`` passes the unit run without ``+rbdskip=1``. A refill that starts, or an acknowledgement that
matches, in the very cycle before the test is read is not reached by any run.

Lookup latency
--------------

A request access waits behind at most two background accesses of 16 words. In the SDRAM clock that is 32 data
cycles, a read-to-write turnaround (4), write recovery (2), one refresh that fell due (12) and an activation (3), 53
cycles or 0.42 us. The cached-lookup table of the specification uses this figure.

A lookup occupies the request sequencer for about 70 core cycles in the unit testbench (61 to 75 from request to
reply on an idle shard, depending on the channel model's random latency). Four hits to four pages in four consecutive cycles, during a snapshot of a fifth page,
answer the last one after 255 cycles, against 355 before the look-ahead and 294 allowed (4 us less 0.86 us outside
the shard). Each request ahead therefore costs about 60 cycles, which is its own two reads and their crossings.

The latency table of the specification gets no new cycle from this work:

* The registered background claim test adds one cycle to each background claim, which is not on the lookup path.
* The look-ahead hands a prepared request over in the sequencer's idle cycle, where a new request was taken
  before, so a lookup that waits behind another one gains its directory read, decision and tag compare, and a
  lookup on an idle shard does not use the look-ahead.
* The wait-table match is registered, so it comes two cycles after the directory request instead of one. The
  decision is two cycles after the directory request anyway, so no cycle is added.
* The epoch and directory flags that were registered for timing are read a cycle earlier than before, from a
  record that does not change while the page is held.

The timing and area round that followed adds cycles only at the port slices:

* Request slice, single entry: a request that waits at the hub behind another reaches the shard's input register
  one cycle after the previous request leaves it (one cycle, in "dispatch"). A request that finds the slice empty
  gains nothing.
* Reply slice, single entry: a reply waits for the one before it to leave the slice. With the hub taking replies
  as they come, which is the normal case, no cycle is added, since the sequencer gives at most one reply in about
  60 cycles.
* The registered park fields, access fields and entry compare add none. The entry compare ends while the entry's
  last four words still arrive.
* A background claim that falls in the cycle the request sequencer takes the directory lock waits one cycle. This
  is not on the lookup path.

The round that followed, which registered the restore compare and the decisions after it in the table above, adds
these cycles:

* F_FIRST adds one cycle to every request that reads its header, between the header read and the first entry read.
* B_HDR_LAND adds one cycle to a restore, B_SNAP_HEAD_CMP one to a snapshot and B_RM_COPY_WAIT ten to a removal.
  None of them is on the lookup path.
* The other registered decisions are used a cycle or more after their inputs settle, so they add none.

The third timing round adds these cycles, none of them on the lookup path:

* The third acknowledgement stage gives the acknowledgement result one cycle later. The hub waits for the result.
* The registered finish adds one cycle to each background access, between its finish and the next step of the
  background. A request access still waits behind at most two background accesses.
* The table offsets, the stepped copy addresses and the request registers add none.

The fourth timing round adds no cycle. Each registered value above is taken from the next values of its inputs,
or joined a cycle later in place of the register it replaces.

The area round adds none on the lookup path:

* The acknowledgement search adds up to 16 cycles to the acknowledgement result, when the entry found is the
  last. The hub sends the next acknowledgement only after the result.
* A re-send waits for its search, 16 cycles at most, before the background may choose it.
* A FREED goes to the hub as ten words of a stream, one a cycle, from the shift register that the record is
  read into, instead of 320 wires. The hub's writer takes each word as it passes its word bus.

Weaknesses fixed
----------------

Fingerprint inserted again before its FREED
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A FREED record now keeps bits 47:0 of the removed fingerprint. When a REFERENCE inserts into a page, its
fingerprint is compared with every record of that page, and a match frees the record, so no FREED is sent for a
fingerprint that is in use again. The records' fingerprint bits sit in distributed RAM. One record per cycle is
read and compared with the request in four parts, which are joined in the next cycle, so each match is at most ten cycles old when
the insert's header write is confirmed, which is when it takes effect. The request's page and fingerprint are set
long before, and a record taken for another page's removal drops its match, including the one being compared. A
record whose FREED is being read out is checked again at its end. A FREED already handed to the port is not
recalled, which the hosts allow for. The unit run
``verilator_reinsert_before_freed`` removes an entry by a merge, inserts it again while the removal's flush is held
unacknowledged, and checks that no FREED follows. It fails without the cancel (planted fault
``reinsert_keeps_freed``).

Misses that kept each other from a clean way
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The victim choice skips a clean way that has waiters, so that a page with requests waiting for it is not
replaced. Misses that wait for a victim were counted as such waiters too. In the top-level hot-conflict test three
misses of one set waited on the same clean way (slot 08ac of shard 1). Each one, when replayed, saw the other two
as waiters on that way, found no victim and parked again for a slot event that no operation would ever raise, so
their REFERENCEs were never answered. It showed once the background claim was registered, which moved the timing,
and the same wait could form before. A miss that parks for lack of a victim is now marked WAIT_VICTIM. It is woken
like WAIT_SLOT but does not count as a waiter of the way.

A miss that found the fill queue full also went straight back to its directory read. The request sequencer has
the first claim on the directory lock, so this loop kept the background from the directory while the queue stayed
full. The request now waits in F_RETRY until the queue has room. This did not cause the stop above.

Snapshot slot unreadable on a re-send
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A re-send whose snapshot slot reads uncorrectable is rebuilt rather than dropped. An image built from the live page
and the in-flight parts alone is not the one first sent when a change reached the live page after the snapshot: an
insert has written its entry and tag, and a change on an existing entry its last-token word. Such an image could
carry a newer last token without the matching count, and after a core reset the host would judge an unapplied
REFERENCE applied. We therefore take a new snapshot of the page:

* version = in-flight version plus 1, epoch field = that of the in-flight flush, or of the pending part if the flush
  carried no change,
* every count gets its in-flight and pending parts, and the pending parts move to the in-flight part,
* the in-flight record takes the new version and epoch, its pending-epoch fields are cleared, and the page's epoch
  count moves to the flush side (review case R3-5),
* from the moment the unreadable slot is found until the rebuild is committed, an acknowledgement of the old
  version is treated as stale. A SoC that stored the old version stores the new one over it.

The page is claimed for the rebuild. It reads the whole live page before it writes the slot (review case R3-3), and
an uncorrectable word there starts the refill without any delta having changed. A change waits in the delta-wait
queue when its pending part, or the sum of its pending and in-flight parts, would leave -4096 to 4095, so a rebuilt
part cannot overflow (review case R3-4).

The refill that such a rebuild starts cannot wait for the acknowledgement of its flush, since no image of it can be
sent. It is marked unsent and goes from saving the last-token words straight to its fill. A refill that already
waits for the acknowledgement when a re-send finds the slot unreadable is marked the same way and moves on to its
fill. With the mark, the restore first reads word 1 of the fill (the three buffer reads of a snapshot's header) and
compares it with the in-flight version:

* equal: the store holds the flush. Each key is written back with its in-flight part cleared, and a lost key is
  reported only if it has a pending part, as after a drop.
* different: each kept key keeps both parts, and a lost key loses both.

The in-flight record stays as it was, so the page stays FLUSHING and its epoch count stays on the flush side until
the rebuilt flush is merged. The hub keeps asking for the re-send on its time-out. A request that arrives during
the refill finds the page being refilled and is dropped, and the first one after it rebuilds the image from the
refilled page as above. The in-flight record has one more flag, set by the snapshot chained to a removal. When it
is set and the versions differ, the refilled page predates the removal, so every key of the page is lost and the
FREED records of the flush are freed. A refill that is given up after its fourth fill retires the record through
the drop's epoch steps, which put the pending epoch into the dirty FIFO for the give-up to abandon.

Besides ``review3_rebuild_torn`` we ran six variants of it in Icarus, in a copy of the review bench that is not
committed. Each passes on this RTL and fails as listed on the RTL with the named part taken out:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Variant
     - Part taken out
     - Failure
   * - the store holds flush v, unacknowledged
     - version test
     - count 3 where the logical page has 2
   * - a lookup finds the live error before the re-send finds the slot
     - mark on a waiting refill
     - page never leaves FLUSHING
   * - both of the above
     - not tried
     - not tried
   * - the store holds flush v, and the lost live word is a last-token word
     - no report for in-flight-only keys
     - a durable change reported lost
   * - the lost flush carried a removal, and a new fingerprint took its index
     - loss of all changes
     - count 1 on the removed fingerprint, no loss reported
   * - every refill fails its check (give-up)
     - retiring the flush
     - a FLUSH of the given-up page is sent

On the RTL before this change the first, second, fifth and sixth variants fail because the epoch of the pending
change never becomes durable. The variants were not run in Verilator.

The two marks back each other up. With the mark at the rebuild's abort taken out, ``review3_rebuild_torn`` still
passes, because the refill waits for the acknowledgement until the next re-send marks it. With the version test
forced to "held", the test fails on entry 3 (count 1 where the logical page has 2), so that is the fault this test
catches.

Fill that keeps failing
~~~~~~~~~~~~~~~~~~~~~~~

A fill is requested at most four times:

* A refill (after an uncorrectable error in a cached page) whose image fails its check or whose written page reads
  back uncorrectable is requested again up to three times. After the fourth failure it is given up: every pending
  part of the page is deleted and reported lost (FAILED and ERROR(lost) follow), the slot becomes INVALID, the
  page's epoch count is released when its dirty entry reaches the head of the dirty FIFO, the waiting requests get
  ERROR(memory) without a stamp, and shard event 7 is raised, which the error log records by default.
* A page fill whose written page reads back uncorrectable is requested again up to three times for one slot, then
  answered like a failed check (ERROR(memory) to the waiting requests, slot INVALID, event 7). A page fill whose
  image fails its check is answered at once, as before.

Review cases
------------

The plan was reviewed by working concrete cases through it. The table gives the state on this branch.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Case
     - Severity
     - Fix
     - Covered by
   * - R3-1. A lookup of a page under snapshot waited for the whole snapshot, 4.6 us in total.
     - high
     - A lookup may read a page while it is snapshotted, and requests woken by a background operation get the
       page before the background claims any page again.
     - ``verilator_review3_lookup_in_snapshot`` (shard part within 294 cycles) and
       ``verilator_parked_before_background`` (no second claim of the page while a change and a lookup parked on
       its merge are answered, fails without the hold).
   * - R3-2. Requests queued at the one-request sequencer: the third of three hits in 0.1 us answers after 4.45 us.
     - high
     - The look-ahead prepares the next request of another page while the current one waits for its words.
     - ``verilator_review3_lookup_queue``: the fourth of four queued hits answers after 255 cycles against 294
       (355 before).
   * - R3-3. An aborted rebuild left a torn snapshot slot that was later sent.
     - medium
     - The rebuild reads the whole live page before it writes the slot. A refill whose flush cannot be sent does
       not wait for its acknowledgement, and the refilled version decides whether the in-flight parts stay.
     - ``rebuild_unreadable_slot`` (clean live page) and ``review3_rebuild_torn`` (both copies unreadable).
   * - R3-4. The rebuild's in-flight part could overflow 13 bits.
     - low
     - A change waits while pending or pending plus in-flight would leave the range.
     - None yet (``review3_rebuild_range`` is not written).
   * - R3-5. The rebuild must move the pending-epoch fields of the in-flight record.
     - medium
     - Done as above.
     - ``rebuild_unreadable_slot`` checks that both changes become durable. ``review3_rebuild_epoch`` (removal-only
       flush) is not written.

The review also judged in-order confirmation safe by a margin of five SDRAM cycles, and suggested matching
confirmations against every unconfirmed access anyway. The top-level tests showed a confirmation ahead of the read
before it, so the queue now does so, and the unit run ``verilator_confirm_before_read`` holds read words back to
cover it.

The other cases the review worked through without a fault (two requests to one page with accesses in flight, a
full delta set, merge and snapshot racing a lookup or insert, a channel reset with four accesses in flight, an
uncorrectable word with other accesses in flight) are exercised by the random unit phases, the channel-reset run
and the memory-error run, but not yet by the directed tests the review names.

Not built yet
-------------

* Streaming snapshot: sweep the delta table first, add the pending parts as words arrive and write each burst to
  the snapshot slot as soon as it is read. The snapshot still reads, processes and writes in turn.
* A smaller waiting-request table. With 16 entries instead of 32 it takes about half the LUTs, but the top-level
  hot-conflict test then stops: a full table holds the next request at the head of the hub's queue, and the
  FILL_DATA that would free the table waits behind it on the same port. It needs the hub to keep fill data from
  waiting behind requests.
