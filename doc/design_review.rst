Design review
=============

The plan was reviewed before any design work by reading it against the requirements and working concrete cases
through it. A second set of cases was raised later against the same plan. Each row below is a case that broke the
plan as first written, with the fix we adopted and the test or run that shows it. No fix eases a requirement.

The "Covered by" column names the test or run. Its state on the current commit is in the README's table of met and
open items, and a case whose test does not exist yet says so here.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A parked-dereference table indexed by token needs 65,536 rows. A bounded table that fills stops the request
       stream, so the map page never lands and no LANDED frees a row.
     - high
     - 256 parked rows per host, PARKED returns a handle that LANDED carries, and DEREFERENCE has its own credit
       pool of 256.
     - Hub unit test ``test_parked_full`` (256 parked dereferences, lookups and releases keep flowing). Top-level test
       ``parked_full`` holds host 0's LANDEDs until 256 rows are parked with distinct handles, then checks that the
       257th DEREFERENCE is held for credit, that each host still gets at least 10 lookups answered and 2
       references released, and that no request is dropped. Only host 0's table is filled.
   * - With a count-delta set full, a LANDED's -1 at the head of the completion pool blocks the FLUSH_ACKs that
       would free the set, and both ports stop.
     - high
     - LANDED only marks its parked row. The ordering queue issues the -1 when the shard and the reply path have
       room.
     - Hub unit test ``test_dereference`` (LANDED never waits), shard unit test ``delta_set_full``, protocol model
       ``pipeline``. Top-level test ``delta_full`` fills a count-delta set with eight inserts whose flushes are held,
       and checks that the ninth insert and a lookup of its page wait while other lookups are answered, and that the
       insert is applied once the flushes are acknowledged. It sends no -1 into the full set. Top-level test
       ``order_zero_race`` lands a -1 while host 0's reply pool is used up, and the removal flush that follows is
       acknowledged and its FREED sent. Top-level test ``landed_full`` lands a -1 from host 0 on an entry whose
       count-delta set holds eight inserts with their flushes held. It requires no DONE and no change to the
       durable count while the set is full, at least 10 lookups answered and 2 references released on each host
       in that time, and the DONE once the flushes are acknowledged, with the durable entry at count 1 and the
       LANDED token.
   * - A lookup between the merge's SDRAM write and the clear of the in-flight part answers the count twice. An
       insert between two snapshot bursts reaches the durable page without its tag.
     - high
     - Every access to one page is serialized through the busy state in the directory.
     - Shard unit test ``overlap_page``, top-level tests ``same_page_merge`` and ``same_page_snapshot``, protocol
       model ``pipeline``. The top-level tests send lookups and inserts of six fingerprints of one page from both
       hosts while its flushes are merged (SoCs answer at once) or snapshotted (SoCs answer within 3 us), and the
       model check judges every answer and image. They do not count how many requests met a merge or a snapshot of the
       page.
   * - Flush v13 of page P is in flight when r2 (epoch 7) lands in the pending part and epoch 7 closes. The v13
       acknowledgement completed epoch 7 and released r2, which a power cut then lost.
     - high
     - An epoch is durable only when no cached page holds an unacknowledged change tagged with it or an earlier
       epoch (oldest unacknowledged epoch per page).
     - Protocol model ``messages`` (case ``review_epoch_in_flight``), top-level test ``epoch_inflight_cut``. In it the
       second change of the page arrives while the first flush is held at the SoCs and its 10 us epoch closes, only
       the first change may be released once that flush is acknowledged, and the power cut that follows is judged by
       the durable invariant. One kind of cut in ten of the power-cut runs (``tb/top/run.sh cuts``, outside CI) falls
       while a SoC holds a flush it has not yet applied.
   * - A REFERENCE answered FULL never leaves the release FIFO, so every later release of that host waits.
     - medium
     - FULL and error replies retire their token when the reply goes out.
     - Hub unit test ``test_full_retires``, top-level test ``full_bucket`` (three FULL answers per host on a bucket of
       ten entries, and the 40 REFERENCEs that host 0 queues behind them must all be released within 2 ms).
   * - SoC 0 fails with a FILL_REQUEST outstanding. Requests to that slot wait forever and the surviving port's
       in-order releases stop behind them.
     - high
     - Fill tags, re-send on the other port after a time-out or port loss, stale FILL_DATA dropped.
     - Hub unit test ``test_fill``, protocol model ``messages`` (case ``fill_tag``). Top-level tests
       ``port_loss_clock0``, ``port_loss_clock1``, ``port_loss_framing0`` and ``port_loss_framing1`` leave the lost
       SoC's fills unanswered, take its port down by a lost clock or by framing errors, and fail unless a fill was
       outstanding on the lost port and each one is requested again on the other port within 10 us.
       ``port_loss_clock1`` is in CI, and the other three are listed misses (``tb/top/run.sh misses``) for the
       surviving port's lookup latency (README, known issue 6). The lost SoC answers its old fills once its port is
       back, and only the record check judges those late answers. Top-level test ``registers`` counts the fills
       requested again after a 20 us FILL_TIMEOUT with both SoCs silent, and counts an injected FILL_DATA with an
       unused tag as stale.
   * - A hot fingerprint keeps its page dirty, so with a direct-mapped directory every miss to that slot waits and
       both hosts stall.
     - high
     - Two-way directory that prefers a clean victim, and an evicting state that gives a dirty victim one last
       flush.
     - Top-level test ``hot_conflict`` (a hot fingerprint referenced by the two hosts in turn every 25 us while they
       miss on six other pages of its directory set, judged by the drain and the model check; it does not count
       evictions or victim flushes), protocol model ``pipeline`` (evicting page).
   * - Page versions restart after a core reset, so an old v8 still queued at a SoC collides with a new v8.
     - high
     - A session number in the header and FLUSH_ACK, changed at every core reset, and SoC compare-and-write on
       (session, version).
     - Protocol model ``messages`` (core reset, every state checked as a cut point). Top-level tests ``reset_core``
       and ``ci`` reset the core in traffic, and ``order_reference_between``, ``order_zero_race`` and
       ``order_reset_flushed`` reset it with changes of one page unfinished, two of them with a flush of the page
       stored at the SoCs and its FLUSH_ACK held. Their records pass the model check. ``reset_core`` checks that
       SESSION reads 0 until it is written, that no credit and no FILL_REQUEST comes before it, and that a page cached
       before the reset is filled again. The SoC model writes SESSION only after both SoCs have applied every flush of
       the old session, as the specification requires. Top-level test ``old_session_image`` holds a flush at SoC 1,
       stops port 1's clock and resets the core from host 0, so SoC 0 alone is live and writes SESSION. At seeds 1 to
       3 the page is then flushed in the new session with the version of the held image, and SoC 1's old image is
       discarded without a FLUSH_ACK. The test's own checks pass, but the record check rejects any old-session
       image applied after SESSION is written, although the specification asks the drain only of live SoCs, so it
       is a listed miss (``tb/top/run.sh misses``, README known issue 16). The power-cut runs (``tb/top/run.sh
       cuts``, outside CI) cut during a core reset and during its recovery. ``power_cut`` has no core reset.
   * - An SDRAM channel reset drops a queued merge write, so the next flush reuses a version.
     - high
     - The shard keeps every access until the controller confirms it and re-issues the unconfirmed ones after
       initialization.
     - SDRAM unit test (reset of the SDRAM side alone in mid-traffic, access in the first cycle after), shard unit run
       with channel resets (``+drops``) and review test ``review3_reset_in_flight``. Top-level tests ``ci`` and
       ``reset_sdram`` reset each channel alone in traffic, require the access that the shard offers in the channel's
       first cycle up to be taken, and ``reset_sdram`` also requires the channel to run its initialization again.
       Top-level test ``sdram_reset_merge`` resets each channel alone 0, 1, 2 and 4 core cycles after the channel
       takes the first write of a merge of a known page, and requires the next flush of the page to carry the
       acknowledged version plus 1 and the stored count to be right. At seeds 1 to 3 no changed word had reached the
       part in any round when the reset came.
   * - A double-bit error in an unflushed insert leaves only wrong choices: flush garbage or hold the epoch.
     - medium
     - Refill from the durable copy, re-apply the deltas, FAILED for lost inserts, no epoch waits on them.
     - Shard unit test ``memory_errors`` (three uncorrectable-error cases). Top-level test ``memory_errors`` (outside
       CI, ``tb/top/run.sh memory_errors``) puts a double-bit error in the last-token word of an insert just written
       to a cached page, and the record check and the durable invariant judge the refill and the FAILED answer. It
       does not check that the insert was still unflushed when the word was read. Top-level test ``registers`` puts a
       double-bit error in the header of a clean cached page, where no insert can be lost.
   * - The plan said a link in a 64-pin bank leaves 224 pins at 3.3 V. It leaves at most 240, still fewer than 244.
     - low
     - Arithmetic corrected in the pin plan.
     - ``scripts/pinout.py`` bank check.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Page P is dirtied in epoch 7, flushed for epoch 6 or as a victim, acknowledged and replaced before epoch 7
       closes. The rule "a flush snapshotted after the close" can then never be met, and every later release of the
       shard stops.
     - high
     - The oldest-unacknowledged-epoch rule. A page whose changes are all acknowledged holds no epoch, whether it is
       still cached or not.
     - Shard unit test ``replaced_before_close``, protocol model ``messages``. No top-level test is aimed at it.
   * - Flush v5 queued at SoC 0 is written after SoC 1 has persisted v6, because each SoC kept only the highest
       version it had seen itself.
     - high
     - Every SoC applies a FLUSH as an atomic compare-and-write on (session, version) against the shared durable
       page. Older is discarded, equal is only acknowledged.
     - SoC model in the top-level testbench (``store_apply`` in ``tb/top/nd_tb_pkg.sv``, used by every top-level
       test), protocol model ``messages`` (case ``compare_and_write``), model tests ``test_store``. Top-level test
       ``registers`` holds one flush at the SoCs while 5 to 12 copies of it arrive, so the copies after the first
       write are equal and only acknowledged. Top-level test ``old_session_image`` (a listed miss, see the
       core-reset row above) has a SoC discard an image of the old session after the page was stored in the new one.
   * - After a core reset a host cannot tell whether its unfinished DEREFERENCE was applied, so a re-send can free
       live data and no re-send can lose a decrement.
     - high
     - Each entry records the last token of each host included in the image, DONE follows durability, and hosts
       re-send only changes that the durable entry does not hold.
     - Protocol model ``messages`` (cases ``decrement_token``, ``check_all_before_resend``), model tests
       ``test_resend``. The model showed that recording the DEREFERENCE token loses a -1 (planted rule
       ``decrement_records_dereference_token``), so an applied -1 records its LANDED token, as the specification and
       the reference model do. Top-level tests ``order_reference_between`` (a REFERENCE between a DEREFERENCE and its
       LANDED, then a core reset with the -1 not yet flushed, after which host 0 must send the DEREFERENCE alone again
       and the durable entry must end at count 1 with the LANDED token), ``order_reset_flushed`` (a core reset after
       the -1 is stored and before its DONE, with no re-send) and ``order_zero_race`` (the entry removed and inserted
       again by the other host before a core reset, with no re-send). ``reset_core`` and ``ci`` reset the core in
       traffic, and the record check judges the re-sends.
   * - Refill after an uncorrectable error releases a reference whose insert was lost, and an acknowledgement still
       travelling adds its in-flight part a second time.
     - high
     - Wait for the in-flight flush, clear its parts without merging, refill, answer FAILED to unreleased
       REFERENCEs on missing entries and delete their deltas.
     - Shard unit test ``memory_errors``, model tests ``test_ecc``. Top-level test ``memory_errors`` (outside CI) puts
       double-bit errors in the last-token word of a fresh insert, in a header and in a snapshot slot under load, and
       the record check and the durable invariant judge the FAILED answers and the counts after each refill.
       Top-level test ``refill_ack_held`` puts a double-bit error in an unflushed insert while a flush of its page is
       stored and its FLUSH_ACK held at both SoCs. It requires no fill of the page and no answer to the insert or
       to the lookup that read the word while the acknowledgement is held, then the refill, FAILED for the insert,
       ABSENT for the lookup, the held change released and counted once, and the next flush stored with the count
       one higher.
   * - Entries whose count reaches zero are never removed, so a bucket fills for good, and an extent the SoC frees
       can still be handed out by a cached entry.
     - medium
     - A merge that leaves count and both parts at zero removes the entry and flushes the page. FREED is sent after
       that flush is acknowledged.
     - Shard unit test (removal and FREED), model tests ``test_removal``, protocol model ``messages`` (cases
       ``freed_crossing`` and ``zero_token_after_removal``, the latter showing that holding the removal until every
       DONE has gone out is neither needed nor enough, so the removal stays at the merge). Shard unit test
       ``removal_page_words`` (live page, image and lookups around the removal, passes). Top-level test
       ``order_zero_race`` takes a count to 0 and requires FREED at host 1, the entry gone from the durable page and a
       new insert by host 1. Top-level test ``error_underflow`` requires an entry that two hosts took to 0 to leave
       the durable page once its flushes go through, and a later -1 to be answered ERROR(absent).
   * - A change stalled on a full delta set holds the page busy, so the FLUSH_ACK that would free the set waits
       behind it and the shard hangs.
     - high
     - The delta entry is reserved before the page is taken. A change that finds its set full waits in the
       delta-wait queue with the page released.
     - Shard unit test ``delta_set_full``, protocol model ``pipeline`` (case ``wait_queue_retry``), top-level test
       ``delta_full`` (the ninth insert and a lookup of its page wait on a full set while other pages are served, and
       the insert is applied once the eight held flushes are acknowledged).

Pipelined shard
---------------

The shard was then reworked to keep several SDRAM accesses in flight, read a lookup's header and entry under one
grant, merge only the header and counts, snapshot at burst rate and cut background bursts to 16 words. Its plan
got the same kind of review before the RTL changed. The cases below broke it. We also worked through two and
three requests on one page with accesses in flight, a full count-delta set, a merge racing a lookup and a
snapshot racing an insert of the same page, a channel reset with four accesses in flight, and an uncorrectable
word in one access while others are in flight. Those held, except where a row says otherwise.

The shard unit tests in the last column were written from this table, after the RTL, by an engineer who did not
write the RTL. ``review3_lookup_in_snapshot`` and ``review3_lookup_queue`` are runs of the shard unit testbench
(``tb/unit/shard/run.sh``); the others are in ``tb/unit/shard/review.sh``, each in
Icarus and Verilator and each caught by a planted fault of its own. The protocol cases replay against the reference
model, and all but ``merge_sweep_bypass`` also play at the shard's ports (``tb/unit/shard_cases/run.sh``).

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A lookup of page P arrives one cycle after P's snapshot has claimed it and waits for the whole snapshot
       (2.78 us), so it answers after 4.58 us. If P's merge runs first and the background claims P again before the
       replay, the lookup waits for both. Hot pages are the ones snapshotted most often.
     - high
     - A lookup may read a page during its snapshot, because the snapshot changes nothing a lookup reads and its
       commit keeps pending plus in-flight of every key. The snapshot chained to a removal is shared the same
       way once its live-page writes are confirmed. A merge is shared until it closes the page before its first
       write, and refills exclude it. A request parked on a page gets the page before the background claims it
       again.
     - Shard unit tests ``review3_lookup_in_snapshot`` and ``parked_before_background`` (both pass). Protocol
       model ``pipeline`` (cases ``lookup_during_snapshot`` and ``merge_waits_for_lookup``) for the shared lookup
       only.
       Shard unit test ``lookup_during_removal`` (passes: a lookup of another entry shares the snapshot chained to a
       zero-count removal and is answered before the snapshot ends).
       Shard unit test ``lookups_handed_on`` (a lookup issued as a merge claims its page answers before the
       merge's first live write) and review test ``review3_merge_lookup``. Protocol model ``pipeline`` shares a
       merge until its close (planted rules ``merge_close_ignores_lookup`` and ``merge_writes_while_open``).
   * - The request sequencer serves one request at a time, 0.84 to 1.20 us each. Three hits to one shard within
       0.1 us during a snapshot of another page answer the third after 4.45 us, and four hits without any
       background work after 4.23 us. A queue model of the plan's figures puts 0.28% of cached lookups above 4 us.
     - high
     - Overlap requests of different pages in the request sequencer, so the next request reads its directory and
       queues its header read while the current one waits for its words. The latency budget states how many
       requests ahead it covers. The first pipelined shard still served one request at a time; the second
       added a look-ahead that takes the next request of another page through its directory read and header
       read while the current one waits.
     - Shard unit test ``review3_lookup_queue`` (passes: the fourth queued lookup within 255 core cycles against
       294). Top-level ``load`` (outside CI) fails its 4 us check, and so do ``load_short``, a listed miss
       (``tb/top/run.sh misses``), and the full-length run (known issue 2).
   * - Flush v of P is in flight, its snapshot slot has an uncorrectable word in word 5, and the port goes down.
       The rebuild writes slot words 0 to 15 as v+1 and then meets an uncorrectable word in the live page. The
       torn slot now reads clean, goes out as v+1, is stored by a SoC and acknowledged as stale, so P never leaves
       FLUSHING and the shard's releases stop.
     - medium
     - The rebuild reads the whole page before it writes the slot, so an error in the live page stops it before
       anything changes. The refill that follows does not wait for an acknowledgement. It keeps the in-flight parts
       when the refilled version is older than the in-flight one and drops them when it is equal, and the next
       re-send rebuilds the flush from the refilled page as v+1.
     - Shard unit test ``review3_rebuild_torn`` (passes in Icarus and Verilator).
   * - A SoC that stops acknowledging with its link up lets a hot entry's pending part reach 4095 while the
       in-flight part holds an earlier 4095. A rebuild adds them into the 13-bit in-flight part.
     - low
     - A change waits when pending plus in-flight would leave the range, not only when its own part would.
     - Shard unit test ``review3_rebuild_range`` (passes).
   * - A rebuild leaves the in-flight record's pending epoch and the flag that says the pending part holds the
       page's epoch count. The merge of v+1 then marks the page dirty with nothing pending, or, after a
       removal-only flush, releases the page's count from neither side, so the epoch never completes.
     - medium
     - The rebuild clears the pending fields and moves the count to the flush side of the record.
     - Shard unit test ``review3_rebuild_epoch`` (passes).
   * - A merge frees a delta word only when it visits it, and the new merge reads counts only for keys with a
       non-zero in-flight part. A +1 of host 1 and a landed -1 of host 0 on one entry in one pending window leave
       a word with both parts 0.
     - none
     - No fault as long as the merge commit visits every valid key that its sweep found, whatever its in-flight
       part. The shard's description must say so.
     - Shard unit test ``review3_cancel_frees`` (passes). In the RTL a word whose parts cancel is freed by the
       request that cancels it, so the merge never meets one.

The cached-lookup budget of the plan adds up to 2.06 us. It counts a refresh instead of the two background
bursts rather than after them (53 SDRAM cycles, not 44), and leaves out the delta and directory locks held by a
background step and the hub's register stages, about 0.17 us in all. That gives about 2.2 us for a lookup that
finds the sequencer free and its page unclaimed, and the first two rows come on top.

The cases that held have directed tests as well, all passing: ``review3_merge_lookup`` (a lookup during a merge
of its page), ``review3_snapshot_insert`` (an insert during a snapshot of its page), ``review3_reset_in_flight``
(channel resets with two and three commands in the channel and a torn write), ``review3_ecc_in_flight`` (an
uncorrectable word in a snapshot read, a merge count read and a lookup entry read with other accesses in flight)
and ``review3_merge_after_decrement`` (a merge that claims a page right after a -1 on it). Four accesses in one
reset cannot happen as built, since the background runs one operation at a time and a snapshot reads all its
bursts before it writes, so the four are covered over three resets.

Port loss
---------

The re-send rules were reviewed again when the port-loss tests measured the copies of a lost port's flushes.
The cases below broke the rules as written.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Port 1 goes down with four flushes unacknowledged, because its SoC held its acknowledgements. Each copy
       needs its snapshot slot read (1.9 us), its stream into a page buffer (1.37 us) and four frames on port 0
       (1.97 us of line time, about 3 us with replies between frames), so the fourth copy cannot arrive within the
       10 us the specification gave every copy. A new image that had just taken the port or the stream delayed
       the copies further.
     - medium
     - Copies go ahead of new images at the hub's stream, its page buffers and the port, a new image leaves one
       buffer free while a copy is asked for or is taken off the stream and sent after the copies, the port holds
       new images while a copy is owed to it, and a copy starts one chunk behind its load. The specification
       gives the k-th copy 10 us + 3 us x (k - 1), with the arithmetic in its surviving-port section. A found
       re-send takes the shard's next background turn, and a snapshot or merge waiting to claim its page steps
       back for it. One background operation longer than a snapshot still delays the copy (known limit).
     - Top-level tests ``port_loss_clock0``, ``port_loss_clock1``, ``port_loss_framing0`` and ``port_loss_framing1``
       (each copy against its place), ``copies_after_loss`` and ``copies_after_loss_mixed`` (losses inside an
       image on either port, in CI), hub unit tests ``test_copy_first`` and ``test_copy_ahead_held_buffers``, shard
       assertions on the operations and claim
       waits ahead of a found re-send with the planted faults ``resend_behind_fills`` and ``resend_waits_for_claim``.
       ``port_loss_clock1`` is in CI, and the other three are listed misses (``tb/top/run.sh misses``) for the
       surviving port's lookup latency and reply gaps, with every copy in bound (README, known issue 6). The number of
       flushes outstanding at the loss is left to the run, so four are not forced.
   * - Port 0 is down for 5 us while it carries a flush. After the retrain the original image is finished on
       port 0 and acknowledged before the shard has streamed the copy for port 1. The rule "the copy goes to the
       other port even when the lost port is back" asked for a copy that the hub rightly dropped, while dropping
       it on anything short of an acknowledgement would leave a flush neither acknowledged nor sent again.
     - low
     - A matching FLUSH_ACK that arrives before the copy's first frame is taken cancels the copy. The record
       checker accepts a missing copy only when the acknowledgement came by the time the copy was due.
     - Model tests in ``tests/model/test_check_ports.py`` pass a record whose acknowledgement comes before the copy is
       due and fail it with the acknowledgement moved later. Top-level test ``ci`` met the case at seed 1 before
       copies went ahead of new images, after which its copy left first (``runs/port-loss.md``), and whether ``ci``
       still meets it is not recorded. Hub unit test ``test_flush_merged_in_hub`` drops an image acknowledged while it
       waits in the hub with both ports down, which is a first image and not a copy for a lost port. Hub unit test
       ``test_ack_cancels_copy`` acknowledges the original image on its own port after the port is back and before
       the shard streams the copy, and requires no copy frame on either port, one merge and no later re-send.
       ``test_ack_cancels_held_copy`` does the same with the copy already in a page buffer and held back by the
       other port. It fails, since the copy still goes out, and runs as a known miss of ``tb/unit/hub/run.sh``
       (README known issue 16).
   * - Port 0 goes down with five flushes outstanding, cut in the middle of an image, which keeps one buffer for
       its return, while new images wait in two others for port 1. Every copy goes through the one buffer left and
       is locked only after the one before has gone out, so the copies come 3.3 to 3.9 us apart and the fourth and
       fifth are late. Separately, a first copy waits for a snapshot its shard has just begun (4.6 to 4.9 us at 0.4
       operations per microsecond and host) and then for its slot read (2.3 us), and may wait for the hub's stream
       to take another shard's new image, so it is complete after 10.66 to 11.26 us.
     - medium
     - Waiting new images leave their buffers, one at a time, while copies have fewer than two, and a new image
       ahead of a copy takes a buffer only when two stay for copies. The stream takes no new image of a shard that
       owes no copy while copies are owed. A snapshot still reading its page and a merge still reading its words
       step back for a found re-send. Once a port has held for 6.66 us of idle time the copies are overdue and new
       images flow again, so a copy that never comes stalls nothing. The step table gives figures measured at the
       reference load. A merge that removes an entry, past its reads, still delays a copy by up to about 4 us
       (known limit).
     - Hub unit tests ``copies_one_buffer``, ``copies_held_images``, ``copies_three_held`` and
       ``copy_stream_first`` with the planted faults ``evict_never``, ``room_counts_kept``, ``overdue_never`` and
       ``other_new_streamed``; shard runs ``resend_during_snapshot``, ``resend_during_merge``,
       ``resend_after_page_read`` and ``resend_after_merge_writes`` with the planted faults ``step_back_never`` and
       ``step_back_records_freed``; top-level test ``copies_after_loss_any`` (losses at any point of the port's
       traffic, in CI) and the seed sweeps of ``runs/copies-after-loss-3.md``.
