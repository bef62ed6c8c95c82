Protocol models
===============

We check the ordering rules with two Murphi models before the ordering RTL is written. The message
model (``proto/messages.m``) follows every message between the two SoCs and one cached page. The
pipeline model (``proto/pipeline.m``) follows one shard engine cycle by cycle, with its directory, its
count-delta table, its SDRAM accesses in flight and the snapshot and merge that read and write them.
Both are checked with rumur at the smallest size at which requests collide, and ``make model`` runs
them through ``proto/run.sh``.
``proto/plant.sh`` builds copies with one rule broken each and fails unless every copy is caught.

Message model
-------------

The model holds two hosts (SoC 0 on link 0, SoC 1 on link 1), the shard that caches one page P of two
entries, and the durable page that both SoCs share. Entry 0 holds fingerprint A and entry 1 holds B.
At the start the durable page holds A with count 1 and host 0's map holds that one reference, with
host 0's last token in A at 1 from the change that gave it that reference. Host 0
drops its reference to A and then references A again. Host 1 references A or B, chosen when it sends.
These three changes are the fewest that make two hosts meet on one entry, insert into the second
entry, remove A at count zero and insert it again.

The model contains:

- fills with fill tags, re-sent on the other port after a time-out, stale FILL_DATA dropped
- flushes with session and version, at most one in flight, re-sent from the snapshot with the same
  version, stale FLUSH_ACK dropped
- the SoCs' compare-and-write on (session, version) against the one durable page they both use
- REFERENCE and RELEASE with epochs, the oldest unacknowledged epoch of the page and in-order
  releases per host
- DEREFERENCE, PARKED, LANDED and DONE, with DONE only after the -1's epoch is durable
- per-entry last tokens per host, and the host's check of its unfinished changes after a core reset
- zero-count removal and FREED after the acknowledged removal flush
- a retrain of link 0 that replays the frames held for replay, with the receivers' sequence numbers
  kept, so replayed frames are dropped as duplicates
- a core reset that drops the shard's state and the frames from the SoCs, changes the session and sends
  the reset notice on both ports. The frames still on their way to a SoC are either all processed
  before the notice or all lost, chosen per link
- a power cut at any state

Every message that a state does not expect stops the check with an error, at the FPGA and at the
SoCs alike.

A power cut keeps only the durable page and the two maps. The invariants look at nothing else, so
they check every reachable state as a cut point. We do not explore the restart after a cut: it is the
start state with another durable page, and the fill reads that page like any other fill. An explicit
cut rule would be enabled in every state, and rumur's deadlock check would then never fire.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Item
     - Size
   * - Hosts, links, pages, entries
     - 2, 2, 1, 2
   * - Changes
     - 3 (host 0: -1 and +1 on A, host 1: +1 on A or B)
   * - Frames on the wire per direction
     - 3, plus the last delivered frame held for replay on link 0
   * - Faults per run
     - one retrain of link 0 or one core reset, one time-out (fill or flush), one eviction
   * - Fill tags
     - 4
   * - Versions, epochs
     - shifted down to start at zero after every step, since only their order matters

The model leaves out the ECC refill, FULL and the other error replies, LOOKUP, credits and quotas,
token and epoch wrap-around, more than one page or shard, a second core reset, a retrain and a core
reset in one run, the restart after a power cut, a SoC that stops for good, and register packets.
The parked table has one row per host. A retrain with the sequence rules is invisible above the link,
so leaving out the pair of a retrain and a core reset removes no behaviour that either alone does
not show.

Pipeline model
--------------

The pipeline model holds one directory set of two ways and three pages P, Q and R that map to it.
Page P uses entries A and A2, Q uses B and R uses C. Every count-delta key maps to one count-delta set
of two ways, so a third live key finds the set full. Six requests arrive in this order, each at any
cycle: +1 on A, a LOOKUP of A, +1 on B, +1 on C, -1 on A (after the LANDED that dropped host 0's
reference) and +1 on A2. Page C needs a way, so one of P and Q is evicted, and A2 or C can find the
delta set full.

One rule firing is one cycle. In each cycle at most one pass enters stage R and reads the directory
set and the count-delta set, as registered EBR reads do. One cycle later the pass is in stage W,
computes on what it read and writes both tables. The directory set is one word, so a pass writes the
whole set. A count-delta way is one word, so a pass writes one way. The bypass hands the pass in W the
directory set and the count-delta word that the previous cycle wrote.

SDRAM accesses go through one queue of three, in which the channel carries them out and confirms them
in order. The background (scheduler and filler together) has at most two of them unconfirmed, and the
LOOKUP's read is the third. A snapshot reads the page's count words before it moves any delta word. A
merge sweeps the page's delta words into registers when it claims the page, reads the count words of
the entries with an in-flight part, writes the new counts, and only then writes every swept word back
with its in-flight part cleared. A fill writes the page from the durable copy before the way becomes
clean. An SDRAM channel reset can come whenever a merge write has been carried out and not confirmed.
The controller keeps what it has carried out, and the queue sends every unconfirmed access again in
order.

.. list-table:: Passes
   :header-rows: 1

   * - Pass
     - Owner
     - Reads and writes
   * - LOOKUP
     - request engine
     - directory: hit takes the page busy, a miss takes a way (invalid, then clean) or marks a dirty
       way evicting. A LOOKUP that finds its page held by a snapshot, or by a merge that has not closed
       the page, shares it instead and queues its read
   * - UPDATE
     - request engine
     - count-delta word: pending part plus the change, or the change waits when the set is full;
       directory: busy released, dirty set, oldest pending epoch set
   * - ANSWER
     - request engine
     - count-delta word read after the LOOKUP's read is confirmed, answer checked against the logical
       count, busy or the shared claim released
   * - SNAPSHOT_START, SNAPSHOT_MOVE
     - scheduler
     - busy taken and the count words read, then per entry pending part moved to the in-flight part
       and added to the image, then busy released, flushing set and the FLUSH sent
   * - MERGE_START, MERGE_COMMIT
     - scheduler
     - busy taken and the delta words swept, then after the count read and write per entry the swept
       word written back with the in-flight part cleared, or freed when the pending part is zero, then
       busy released, and an evicting way with nothing pending replaced. A merge that changes the count
       of A keeps the page busy instead and chains a snapshot of it (count words read, then
       SNAPSHOT_MOVE), which a LOOKUP may share as it shares any snapshot. From its claim until its count
       reads are done a merge leaves the page open to a LOOKUP. A separate rule then closes the page,
       and only when no LOOKUP shares it, before the count writes. A merge without count words has no
       in-flight part, so its commit changes no sum, and the model leaves its page open to the end
   * - FILL_DONE
     - filler
     - after the fill write is confirmed, a filling way becomes clean

The request engine holds one request from LOOKUP to UPDATE or ANSWER, the scheduler one snapshot or
merge, and the filler one fill. Requests that miss wait in one outstanding-miss slot. Requests whose
change finds the delta set full wait in a delta-wait queue of two, and later requests to the same page
queue behind them. The SoC writes a flush and acknowledges it at any time, and the epoch closes at any
time when it holds a change.

We cut the model down in these ways, each because it removes states and no behaviour that the
properties can see:

- The header and entry reads of a change carry no count, so only the LOOKUP's read is modelled. The
  UPDATE of a change can already come any number of cycles after its LOOKUP.
- The snapshot reads the page's count words as one access and does not write the snapshot slot, since
  the slot matters only to re-sends. The one-word count reads and writes of a merge are taken as one
  access each way.
- Reads and fill writes are carried out and confirmed in one step, because carrying them out again
  writes the same words by index. Only a merge write stays carried out and unconfirmed, so a channel
  reset can repeat it.
- The merge's delta sweep is taken in the pass that claims the page, because every key is in one
  count-delta set and the busy state keeps every other writer off those words.
- The retry request of the delta-wait queue is set only while a change waits, and the live copy of an
  evicted page is forgotten. A change that waits later has seen the freed word through the bypass, so
  the first changes nothing, and the second only stops idle values from splitting states.

The model also leaves out versions, sessions, re-sent flushes, the rebuild of an unreadable snapshot
slot and fill tags (the message model has the first four), the links and the per-host order of
releases, SDRAM timing and the lookup's channel reservation, inserts, the entry map and FREED, the entry
match against the header tags, ECC, more than one directory set, and two requests overlapping in the
engine. The scheduler and the filler may overlap, which the RTL never does, so the model checks more
orders than the RTL can take. The close of a merge's page is one step against a LOOKUP's pass, where the
RTL registers its test and leaves out the cycles of a decision, so the model checks the rule and not that
handshake.

Zero-count removal is modelled only as far as it holds the page: a merge that changes the count of A stands for
one that takes a count to zero, and it chains a snapshot under its claim once its count writes are confirmed.
The chained snapshot reads the merged counts from the live page, where the RTL takes them from the page it read
for the merge, which holds the same words by then. With the -1 on A, the count of A never reaches zero in this
script, so the stand-in is needed. The chain is left out on an evicting way.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Kind
     - Property
     - Where
   * - Ownership
     - at most one flush in flight per page (no two different newer images on the links)
     - messages
   * - Ownership
     - the busy state of a page has exactly one owner, and only the owner releases it, and no page is
       replaced while one of its SDRAM accesses is unconfirmed
     - pipeline
   * - Data
     - the durable count is never below the durable map references
     - both
   * - Data
     - the durable count equals the initial count plus the changes it includes, and a finished change
       stays in the durable page
     - both
   * - Data
     - no change is applied, snapshotted or merged twice, and a durable page is never overwritten by
       one that lacks a change it holds
     - both
   * - Data
     - live counts and delta parts of a cached page hold every applied change once, except while the
       page's merge holds it, and an uncached page holds no unflushed change
     - pipeline
   * - Data
     - a LOOKUP answers the initial count plus every applied change of its entry
     - pipeline
   * - Data
     - a fill reads the newest durable page
     - messages
   * - Order
     - RELEASE and DONE only when the change is in the durable page
     - both
   * - Order
     - a -1 only after its LANDED, FREED only after the removal is durable
     - messages
   * - Deadlock
     - rumur's deadlock check (a state with no move, or whose moves all return to itself) is on;
       a finished run starts again from the start state
     - both

Data are checked with ghost fields that record which changes each count, part, image and frame
includes. Cover statements make a run fail unless it reaches the cases that matter: a stale
acknowledgement and a stale fill on their way, a replayed frame, a change sent again after a core
reset, FREED, a change added while a flush is in flight, a closed epoch held back by a pending
change, a full delta set, an evicting page, a lookup that finds its page busy, a bypassed delta
word, two background accesses in flight, a lookup that shares its page with a snapshot, a lookup
that shares its page with a chained snapshot, a lookup that shares its page with a merge that still
reads, and a merge write carried out but not confirmed.

Liveness (every state can reach the end of the run) was tried on the message model. After exploring
the states in 77 s, rumur proved about 4,000 liveness states per second against 8.4 million, so we
left it out and rely on the deadlock check.

Results
-------

.. list-table:: Runs on 15 threads (rumur v2025.02.02-1, C compiled with -O2 -mcx16)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - messages
     - 11,179,806
     - 50,109,800
     - 240 s
     - no error, no deadlock, every cover hit
   * - pipeline
     - 2,896,877
     - 11,818,623
     - 250 s on one thread (checker built with ``--threads 1``)
     - no error, no deadlock, every cover hit

The pipeline row is the model with merges shared until their close. Before that it explored 1,590,147 states in
93 to 118 s on 15 threads at a load average of 50 to 110. The spread in time comes from other jobs on the machine. At load averages of 46 to 91 on 15 cores,
both models ran past the 300 s limit (the run record of the model check has the details). Compiling
the generated C takes about 35 s for the message model.

Planted rules
-------------

Each row is one rule broken in a copy. Every copy is caught, and its counterexample is a test case,
except check_after_session, which must pass because it shows that a rule is not needed, and
merge_ignores_lookup, which became equivalent when merges were shared: a merge that claimed a page under a
LOOKUP would now wait for it at its close. It stays listed and must pass, and merge_writes_while_open was drawn
in its place. In the RTL a merge still claims no page that a lookup holds (the registered claim test). The search
runs on 15 threads, so the error found first can differ between runs, and some copies show either
of two errors.

.. list-table::
   :header-rows: 1

   * - Copy
     - Rule broken
     - Error reported
     - Test case
   * - stale_ack
     - any FLUSH_ACK merges the flush in flight
     - reply sent before the change is durable, or FREED before the removal is durable
     - stale_ack
   * - early_release
     - the pending part does not hold back its epoch
     - reply sent before the change is durable
     - early_release, review_epoch_in_flight
   * - write_without_compare
     - the SoC writes every FLUSH
     - durable change overwritten
     - compare_and_write
   * - retrain_forgets_sequence
     - the receivers lose their sequence numbers at the retrain
     - DEREFERENCE parked twice
     - retrain_replay
   * - fill_tag_ignored
     - FILL_DATA is taken whatever its tag
     - fill did not read the newest durable page
     - fill_tag
   * - decrement_before_landed
     - the -1 is applied when the DEREFERENCE arrives
     - decrement applied before LANDED
     - decrement_after_landed
   * - decrement_records_dereference_token
     - an applied -1 records the DEREFERENCE token
     - a finished change is durable (invariant)
     - decrement_token
   * - zero_token_resend
     - a host sends a landed -1 again when its last token in the entry is 0
     - change applied twice
     - zero_token_after_removal
   * - zero_token_resend_removal_waits
     - the same, with the removal held until every DONE for the entry is sent
     - change applied twice
     - zero_token_after_removal
   * - freed_before_durable
     - FREED goes out at the removal, before its flush is acknowledged
     - FREED before the removal is durable
     - freed_crossing
   * - freed_checked_at_soc
     - a SoC asserts that FREED never meets a durable entry
     - FREED met a durable entry
     - freed_crossing
   * - check_after_session
     - the host answers the reset notice first and checks later
     - none, the copy passes
     - check_before_session
   * - check_before_drain
     - the host checks before both SoCs have processed the reset notice
     - change applied twice, or a finished change is not durable
     - check_before_session
   * - check_one_at_a_time
     - the host checks a REFERENCE only after its re-sent DEREFERENCE is done
     - a finished change is not durable
     - check_all_before_resend
   * - second_flush_in_flight
     - a snapshot is taken while a flush is in flight
     - one flush in flight per page (invariant)
     - one_flush_in_flight
   * - no_epoch_close
     - the open epoch never closes
     - deadlock
     - epoch_timer
   * - no_directory_bypass
     - the directory set written in the previous cycle is not forwarded
     - page busy state has two owners, or has exactly its owner (invariant)
     - directory_bypass
   * - busy_ignored
     - a lookup takes a page that is busy
     - page busy state has two owners
     - busy_serialization
   * - merge_frees_pending
     - a merge frees a delta word whose pending part is not zero
     - live counts and delta parts hold every applied change once (invariant)
     - merge_keeps_pending
   * - retry_as_pulse
     - the retry request of the delta-wait queue lasts one cycle
     - deadlock
     - wait_queue_retry
   * - no_delta_bypass
     - the count-delta word written in the previous cycle is not forwarded
     - live counts and delta parts hold every applied change once (invariant)
     - merge_sweep_bypass
   * - merge_drops_busy
     - a merge lets the page go after its sweep and takes it back for its commit
     - live counts and delta parts hold every applied change once (invariant)
     - merge_holds_busy
   * - reset_takes_write_as_done
     - a channel reset counts a merge write that the controller had taken as carried out
     - live counts and delta parts hold every applied change once (invariant)
     - reset_repeats_write
   * - lookup_shares_merge
     - a LOOKUP shares its page with any background operation, a merge's writes and commit included
     - lookup answered a wrong count
     - lookup_during_snapshot
   * - merge_ignores_lookup
     - a merge claims a page that a LOOKUP shares with its snapshot
     - none, the copy must pass: the merge's close now waits for that LOOKUP as for one that shares the merge
     - merge_waits_for_lookup
   * - chain_shared_from_merge_claim
     - a LOOKUP shares a merge that will chain a snapshot from the merge's claim on, not from the chain's
       start
     - lookup answered a wrong count
     - none yet
   * - merge_close_ignores_lookup
     - a merge closes its page and goes on to its writes while a LOOKUP still shares it
     - lookup answered a wrong count
     - none yet
   * - merge_writes_while_open
     - a merge queues its count writes before it has closed its page
     - lookup answered a wrong count
     - none yet

Rules for the specification
---------------------------

Writing the models forced the following decisions, and checking them gave the findings marked as
such. Each must be stated in the specification.

#. *Finding.* An applied -1 records in the entry's last-token field the token carried by its LANDED,
   which the host takes from the same increasing counter as its REFERENCE and DEREFERENCE tokens.
   The -1 joins the host's stream of requests to its shard where the LANDED arrives, so one host's
   changes to an entry are applied in token order. Recording the DEREFERENCE token fails: host 0
   sends DEREFERENCE 1, REFERENCE 2 and LANDED 3, the flush carries the +1 (last token 2) but not
   the -1, a core reset follows, and the host's check takes the -1 for applied. The -1 is lost.
#. *Finding.* Zero-count removal clears the entry's last tokens. When host 1 inserts A again, host 0's
   half of the last tokens is 0, so a host whose landed -1 is unfinished at a core reset must read a
   last token of 0, like an absent entry, as a -1 that was applied. A copy that sends the -1 again on
   a last token of 0 applies it twice. An earlier version kept that reading and made the removal wait
   until every DONE for the entry had been sent instead. That is not enough once the core reset
   drops the frames on the links, because the DONE can be lost after it was sent, and the copy with
   the wait fails too. The removal stays at the merge. Host 0's own last token in A starts at 1,
   since a host holds a reference only through an earlier change of its own.
#. *Finding.* After a core reset a host checks its unfinished changes against the durable page only
   after both SoCs have processed the reset notice, so every FLUSH of the old session has been
   written or discarded. A copy that checks before that fails. The model has the host check before it
   answers the notice with SESSION, and the shard sends no FILL_REQUEST until both hosts have
   answered. An earlier version needed that order, because a host that checked later could find the
   page changed by the new session, with a removal and a new insert, and send an applied -1 again.
   Once a last token of 0 counts as applied (rule 2), a copy that answers first and checks later
   passes, so the specification asks only for the drain.
#. *Finding.* A host checks every unfinished change before it sends any of them again, because a
   change sent again records a newer token. In the first version of the model host 0 sent
   DEREFERENCE 1 again, landed it with token 3, and only then checked REFERENCE 2, which it took for
   applied although it had been dropped with the old session. The copy check_one_at_a_time, which
   checks the REFERENCE only after the re-sent DEREFERENCE is done, fails the same way.
#. With rules 1 to 4 a host that follows them never receives ERROR for a -1 after a core reset. The
   model asserts this.
#. A core reset drops every frame from the SoCs, and each port then sends the reset notice behind the
   frames its SoC had already taken, as the links restart their framing. Which frames a SoC had
   taken is free, so the model keeps all or none per link. Keeping all lets an old FLUSH reach the
   durable page after the reset, and keeping none loses a DONE that was already sent. The shard
   drops every frame from a link until that link's SESSION arrives. A host sends no new request
   until it has answered the notice.
#. A page is dirty when a change has been applied since its last snapshot, not when a part is
   non-zero. A +1 and a -1 that cancel still carry tokens and epochs that must become durable.
#. FREED goes out only after the flush that removes the entry is acknowledged, and only while the
   entry is still absent. A REFERENCE that inserts the fingerprint again before that cancels it.
   *Finding:* once sent, FREED can still cross such a REFERENCE on the other link, and a SoC can
   receive FREED after the new insert is durable. The hosts must allow for this (specification, SoC
   obligations).
#. The fill tag changes for every fill. The model keeps the tag when it sends a FILL_REQUEST again,
   while the specification gives the re-sent request a new tag. Both keep a stale FILL_DATA out of a
   newer fill, and the model checks the weaker of the two.
#. Hosts keep their token counters and the last session number across a power cut. The last-token
   check after a later core reset needs tokens that are newer than every token in the durable page,
   and a new session must be greater than every session in it. The model does not check this.
#. The busy state is kept beside the page state (clean, dirty, flushing, evicting), because the state
   after a request depends on whether a flush is in flight.
#. The oldest pending and in-flight epoch of a page are kept in its directory word and go through the
   directory read-modify-write and its bypass. The per-epoch page counters are registers updated in
   the cycle of that write.
#. The directory bypass is needed: a snapshot takes page P busy in one cycle and a lookup of page Q
   of the same set, reading one cycle earlier, writes the set back the next cycle and clears P's
   busy state.
#. *Finding.* The count-delta bypass is needed once the merge sweeps its delta words and writes them
   back at its commit. A change on page P writes its word and releases P, the merge claims P in the
   next cycle, and without the bypass its sweep keeps the word as it was before the change. The
   commit then writes that old word back (or frees it) and the change is lost (66,471 states). In the
   first pipeline model every pass read and wrote its word in one step, a copy without the delta
   bypass passed (2,884,436 states), and a stale word could only make a change wait. In the RTL the
   delta lock's handover, at least two cycles after the registered write, plays the part of the
   bypass. If the RTL overlaps requests, the bypass must forward every word of the set written in
   the previous cycle, not only a word with the same key, since two keys of one set can otherwise
   take the same free way. The model does not check an overlapping engine.
#. *Finding.* A merge that frees a delta word sets a retry request that stays set until the head of
   the delta-wait queue has been retried. A one-cycle retry pulse is lost when the engine is busy in
   that cycle, and the waiting change then waits forever.
#. A request that cannot start its miss (the one miss slot is taken, or a fill or eviction is under
   way) goes back to its queue, so the engine never holds a request that waits on a fill.
#. An evicting victim must not be busy when it is chosen, and a page is replaced only when it is
   clean and no request waits for it.
#. The shard keeps every SDRAM access until the controller confirms it, and after a channel reset it
   sends every unconfirmed access again in the original order. A page is replaced only when none of
   its accesses is unconfirmed. *Finding* (planted): a reset that counts a merge write the controller
   had taken as done loses the merged change from the live page, after the commit has already cleared
   its in-flight part.
#. A merge writes its delta words back from the values it swept when it claimed the page, so it holds
   the page busy from the sweep to the commit, across its count read and write. *Finding* (planted):
   a merge that lets the page go in between loses a change applied meanwhile, and a lookup in that
   window counts the in-flight part twice.
#. A LOOKUP may share its page with the page's snapshot and with nothing else, and its shared claim
   keeps every other background claim off the page until it has answered. *Finding* (planted): a
   merge that starts while the shared lookup is reading changes the live count between the lookup's
   SDRAM read and its delta read, and the lookup answers a count that never existed. The shard does
   this by checking the request sequencer's claim register before every background claim.

Test cases
----------

Each counterexample, planted or found, is a test case in ``tests/cases/protocol``, as a sequence of
events that the hosts and SoCs see. The first line says which rule the case exercises. In the
message cases page P holds fingerprints A and B. The pipeline cases start with ``init set``: there
P holds A and A2, Q holds B and R holds C, and the three pages share one directory set. Messages that
a case does not list are allowed unless an ``expect none`` line forbids them.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``init durable fp=A count=1``, ``init map 0 fp=A refs=1``
     - durable page and SoC map before the case
   * - ``init set P Q R``
     - P, Q and R map to one directory set of one shard
   * - ``init delta-set free=2``
     - the count-delta set of the case's keys has only two free ways
   * - ``0 REFERENCE fp=A token=1``, ``0 LANDED handle=0 token=2``
     - host 0 sends a request, LANDED (with its own token) or SESSION
   * - ``soc0 FILL_DATA page=P tag=0 version=0``
     - SoC 0 answers a FILL_REQUEST with its durable page
   * - ``soc0 FLUSH_ACK page=P version=1``
     - SoC 0 applies the FLUSH it holds by compare-and-write and answers
   * - ``soc0 WRITE page=P version=1``
     - SoC 0 applies the FLUSH but holds back its FLUSH_ACK
   * - ``soc1 DISCARD page=P version=1``
     - SoC 1 processes a FLUSH that compare-and-write discards
   * - ``wait TIMEOUT FLUSH page=P``
     - the SoC holds back its answer until the FPGA sends the FLUSH or FILL_REQUEST on the other port
   * - ``wait EPOCH``
     - wait until the epoch timer has closed the open epoch
   * - ``evict page=P``
     - misses to two other pages of P's set force P out of the cache
   * - ``link0 RETRAIN replay=DEREFERENCE``
     - link 0 retrains while the named frame is still held for replay
   * - ``link1 HOLD FREED``, ``link1 RELEASE FREED``
     - link 1 delays the named frame, then delivers it
   * - ``core RESET``, ``power CUT``
     - core reset, power cut
   * - ``align same-cycle MERGE page=P``
     - the next request reaches the directory in the cycle the named pass holds P (shard testbench)
   * - ``align next-cycle UPDATE fp=A MERGE page=P``
     - the merge claims P in the cycle after the change of A has written its delta word (shard
       testbench)
   * - ``align during SNAPSHOT page=P``
     - the next LOOKUP reaches the directory while P's snapshot holds P (shard testbench)
   * - ``align after-write MERGE page=P``
     - the next request reaches the directory after the merge's count write has been carried out and
       before its commit (shard testbench)
   * - ``channel RESET before-write MERGE page=P``
     - the SDRAM channel of P's shard resets after the controller has taken the merge's count write
       and before it carries it out
   * - ``stall LOOKUP token=1``, ``release LOOKUP token=1``
     - the shard testbench holds the named lookup between its SDRAM reads and its delta read, then
       lets it go
   * - ``expect 0 RELEASE token=1``, ``expect soc0 FLUSH page=P version=1 count.A=2``
     - the FPGA sends this message (``count.X``, ``absent.X`` and ``lastH.X`` describe the image,
       ``count`` alone the count of a HIT or APPLIED)
   * - ``expect none 1 RELEASE token=2``
     - the FPGA has not sent this message by this point
   * - ``expect dropped soc1 FLUSH_ACK page=P version=1``
     - the FPGA drops this frame as stale
   * - ``expect durable fp=A count=1 last0.A=3``
     - the durable page of both SoCs holds this now
   * - ``expect 0 NO_RESEND DEREFERENCE token=6 fp=A``
     - by the check after a core reset, host 0 must not send this change again (``RESEND``: must)

Handles are those that PARKED returns (the lowest free row, from 0), and fill tags count from 0 per
shard with every FILL_REQUEST, a re-sent one included. Versions after a core reset are those of the
filled page plus one per flush. A host that sends a change again after a core reset is judged by the
check of the specification, so a case that sends an applied change again does not replay. An
``align`` line fixes the shard's timing only, except that an aligned SNAPSHOT is taken at that line.

``nd_model.replay_case`` replays every case against the reference model, and the model unit tests run
all of them. The shard-level testbench (``tb/unit/shard_cases``) drives the four pipeline cases into
the shard RTL at its ports. It meets an ``align`` line by waiting for the named pass's first read of
the page and then sweeps the next request over 16 offsets, except in merge_sweep_bypass, where the
FLUSH_ACK follows the -1 by 0 to 15 cycles because the -1's pass has already started when its first
read is seen. In the RTL the -1 holds the page until its SDRAM write is confirmed, so the merge reads
the delta word about 50 cycles later and the case never reaches the next-cycle hazard of the model. The RTL has no single count-delta set for
every key, so for wait_queue_retry the driver gives the freeing page and seven filler pages directory
sets whose entry 0 falls in the waiting change's set, holds the fillers' flushes until the change has
been applied, and checks that the change is answered only after the freeing merge.
