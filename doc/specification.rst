Specification
=============

The FPGA caches 512-byte pages of the fingerprint index that the two controller SoCs keep durable. Host 0 is
the SoC on link 0 (left side) and host 1 the SoC on link 1 (right side). Both reach one common durable index,
and either one can fill or persist any page. The FPGA answers lookups from its cache, applies reference-count
changes to the cached pages, and holds every change until a SoC has acknowledged a flush that contains it. Only
then does it tell the host that the map update depending on an increment may go ahead, or that a decrement is
complete.

The fingerprint space is cut into four shards by the two low bits of the bucket number. Each shard has its own
engine, directory, count-delta table and SDRAM channel, and shards never share state. Requests to one page are
applied one at a time in arrival order. Between pages, shards and hosts the order is free unless this document
says otherwise.

Message encodings, register packets and pin timing are in the interface specification. This document gives the
behaviour that verification checks against, and the Python reference model (``model/nd_model``) implements it.

Terms
-----

* *fp* is the 256-bit SHA-256 fingerprint, *extent* a 64-bit extent address chosen by the host.
* The *bucket* of a fingerprint is ``b = fp[255:226]`` (30 bits). The page of bucket ``b`` holds up to ten
  entries. The shard and SDRAM channel of a page is ``b[1:0]``.
* A *change* is the +1 of a REFERENCE or the -1 of a landed DEREFERENCE.
* The *logical count* of an entry is its live count plus its pending part plus its in-flight part. Every count
  reported to a host is the logical count after the request, as a 32-bit unsigned number.
* An *era* is the time between two core resets (a power cut counts as one).

Operations
----------

Every request from a host carries a 16-bit token in the message tag. The replies to it carry the same tag.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Request
     - Effect
     - Replies
   * - LOOKUP(fp)
     - Finds the entry of ``fp``. Changes nothing.
     - HIT(extent, count, stamp) or ABSENT(stamp).
   * - REFERENCE(fp, extent)
     - +1 on the entry of ``fp``, or a new entry (``fp``, ``extent``, count 1) if there is none.
     - APPLIED(extent, count, stamp, inserted) at once, later RELEASE once the change is durable, or
       FAILED if an uncorrectable memory error destroyed it first. FULL(stamp) if the fingerprint is absent
       and all ten entries are in use, in which case nothing changes and no second reply follows.
   * - DEREFERENCE(fp)
     - Parks the decrement in a row of the host's parked table.
     - PARKED(handle) at once, later DONE(count, stamp) once the -1 is durable, or ERROR(code, stamp).
   * - LANDED(handle)
     - The map page that dropped the reference is durable, so the -1 may be applied. LANDED carries a token of
       its own, which the -1 records in the entry.
     - None of its own. The DEREFERENCE gets DONE or ERROR.

APPLIED returns the extent stored in the entry. For an existing entry this is the extent of the first
REFERENCE that inserted it, whatever extent the new request carries, and the host must use the returned one.
The ``inserted`` flag is 1 when the request created the entry.

The -1 of a DEREFERENCE is answered ERROR(absent) when the entry does not exist and ERROR(underflow) when its
logical count is 0. In both cases nothing changes. ERROR(lost) is described under uncorrectable errors.

The FPGA also sends, without a request:

* FILL_REQUEST(bucket) and FLUSH(page image) to a SoC, answered by FILL_DATA and FLUSH_ACK(bucket, session,
  version).
* FREED(fp, extent) on every live port once the removal of an entry with count 0 is durable, unless the
  fingerprint was inserted again first.
* NOTICE(core reset) and NOTICE(port up), described under resets.

Malformed messages are dropped and counted (interface specification, messages).

Pages
-----

A page is 128 little-endian 32-bit words, word 0 first on the link and in SDRAM. The same layout is used for the
live copy in SDRAM, the snapshot, every FLUSH and FILL_DATA, and the durable store.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Word
     - Contents
   * - 0
     - bits 29:0 bucket, bits 31:30 zero
   * - 1
     - version (32 bits)
   * - 2
     - bits 31:16 session, bits 15:10 epoch[5:0] of the snapshot, bits 9:0 entry map (bit k set: entry k in use)
   * - 3 to 7
     - tags: entry ``2j`` in bits 15:0 and entry ``2j+1`` in bits 31:16 of word ``3+j``. The tag of an entry in use
       is ``fp[15:0]``. The tag of an unused entry is 0.
   * - 8+12k to 8+12k+11
     - entry k (k = 0 to 9): words 0 to 7 ``fp``, ``fp[255:224]`` first; words 8 and 9 ``extent``,
       ``extent[63:32]`` first; word 10 count (unsigned); word 11 last tokens, bits 15:0 host 0 and bits 31:16
       host 1

The entry count is the number of set bits in the entry map. The words of an unused entry hold whatever was last
written there (zero in a page the store has never held, or the old contents of a removed entry), and they travel
with the page unchanged.

A page the durable store has never held is, for every purpose, the page whose word 0 is its bucket and whose other
127 words are zero (version 0, session 0).

The word ``count`` of an image (FLUSH, FILL_DATA, durable store) is the logical count of the entry at the moment
the snapshot was taken. The live copy in SDRAM holds the count last merged, and the count-delta table holds the
rest.

Bucket, directory and slot
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Bits
   * - shard, SDRAM channel
     - ``b[1:0]``
   * - directory set (8,192 per shard)
     - ``b[14:2]``
   * - directory tag (15 bits)
     - ``b[29:15]``
   * - slot (16,384 per shard)
     - ``set * 2 + way``

The live page of slot ``s`` is at SDRAM word address ``{0, s[0], s[12:1], s[13], word[6:0]}`` (bank, row,
column) and its snapshot at ``{1, s[0], s[12:1], s[13], word[6:0]}``. A page is half a row, the live page and its
snapshot sit in different banks, and no burst crosses a row.

Shard processing
----------------

Serialization and the busy state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every access to a cached page (lookup, change, insert, fill write, snapshot read, merge, rebuild, refill) takes the
page's directory way into the busy state for its whole duration, bursts included. A request to a busy page waits in
arrival order behind the access in progress, so each access sees the page and its deltas either before or after
another access, never in between. Accesses to different pages interleave freely, burst by burst.

A LOOKUP is the one exception: it may read a page while the page's snapshot is taken, while the snapshot that a
zero-count removal chains to its merge is taken, and while a merge of the page has not yet written anything. None
of these writes the live page or the sum of any entry's delta parts while the lookup reads, so the lookup sees the
same count at every point of it:

* A snapshot reads the live page, builds its image in the shard and writes it to the snapshot slot. For every key
  it moves the pending part into the in-flight part in one write of the count-delta table, under the table's lock,
  so the sum of the two parts is the same before and after.
* A chained snapshot starts only after every live-page write of its merge has been confirmed by the controller.
  It builds its image from the page that the merge read, writes only the snapshot slot and moves the parts as a
  snapshot does. A lookup that reads the page during the chain therefore sees the merged page and the merged
  deltas, which is what it would see after the chain.
* A merge first only reads: the page header, the delta parts of the entries in use and the count words that
  change, and for a removal the whole page. Before its first write, a count or version word or the clear of an
  in-flight part, it closes the page to new lookups and waits until no lookup reads it any more. A lookup that read the page
  during the merge therefore sees the page and the deltas from before the merge, which is what it would see if it
  had been applied before the FLUSH_ACK.

A request that waits for the page during the merge's writes waits until the merge, or its chain, has ended, with
one exception. When the chain starts, a LOOKUP at the head of the requests waiting for the page is woken and
shares the chain, and the LOOKUPs right behind it follow by the hand-on below.

When the background finishes with a page, the requests that waited for it get it before the background may take
any page again. A lookup therefore waits for at most one background operation of its page.

Requests that wait for one page are served one at a time in the order the shard accepted them. When a request that
holds its page has replied and another request waits for that page, the page is handed on to the next one without
being released. That request is not read through the directory again and uses the header words held for the page, or
reads them again behind an insert, so only its entry and delta reads and its own writes remain. The hand-on goes
along all the waiting requests of the page. It stops before a REFERENCE or -1 whose page a LOOKUP shares with a
snapshot, a chained snapshot or a merge, since a change may not share the page. That request is replayed once the
background has released the page. No request is applied before an earlier request of its page, no background
operation takes the page between two requests handed on, and the replies and their stamps keep the order of the
requests.

Requests wait for a page in a chain of their own bucket. A request of another page of the same set never waits
behind them.

A testbench sees this at the shard's ports as follows. When several LOOKUPs of one cached page are parked together,
for example behind the page's fill check or behind the writes of a merge of the page, their replies leave the shard
in the order the requests were accepted, with consecutive stamps. A LOOKUP that finds its entry at the first
candidate replies at most 80 core cycles after the one before it when no background access is in the channel, the
channel's read latency is at most 26 cycles and the reply port takes every reply at once. One that finds no
candidate replies 18 cycles after the one before it. A replay from the start took about 90 cycles for a hit. A
REFERENCE or -1 parked among them is answered in its place and is handed the page like a LOOKUP, so the header words
are not read between it and its neighbours, except once behind an insert and for a change behind LOOKUPs that share
a chained snapshot. While the look-ahead holds a request of another page, that request is served first and the next
request of the chain is replayed from the start. A LOOKUP issued as a merge of its page claims the page is answered
without parking, before the merge's first write to the live page.

Access pipeline
~~~~~~~~~~~~~~~

A shard keeps up to four SDRAM accesses in its channel at once, in the order it issued them, and keeps each one
until the controller confirms it. Requests go ahead of background work. Background work (fills, snapshots,
re-sends, merges) is cut into accesses of at most 16 words, and at most two of them are unconfirmed at a time, so a
request's access enters the channel behind at most 32 background words. A LOOKUP's header read and its entry read
go out under one reservation of the channel, and no background access is issued between them.

Two requests of different pages overlap. While one request waits for its page words, the next request in the
shard's input register reads the directory and, if its page is cached, not held and not waited for, takes the page
and queues its header read. It becomes the current request when the first one has replied. Any other outcome
leaves it in the input register, and it is then served from the start as before. The overlap changes no order,
because it never takes a page that a request ahead of it holds or waits for.

After an SDRAM channel reset the shard sends every unconfirmed access again, in the original order. A merge writes
only the words it changes: the count words, word 1 and, when it removes an entry, word 2 and the entry's tag word.
The shard pipeline note gives the details and the cases it was checked against.

A shard applies the requests of one page in the order it accepted them. For one host and one shard it accepts them
in the order in which the host's messages crossed the link, because the dispatcher keeps one queue per port and
shard. The -1 of a landed DEREFERENCE is handed to the shard at the place of its LANDED in that order, and it is
applied in that place among the host's requests to the same page. A -1 whose page must first be filled is applied
after later requests of the host to other, cached pages of the shard, as any request that misses is. Between
pages the apply order is free, because the restart rules need the order per entry only. The ordering queue issues
the -1, and the LANDED itself never waits for it (parked dereferences below).

Stamps
~~~~~~

Every request a shard applies (LOOKUP, REFERENCE, the -1 of a DEREFERENCE) takes the next value of the shard's
32-bit stamp counter, which starts at 0 after a core reset and wraps. The stamp is the serial number of the
request in that shard's apply order, and every reply that a shard request produces carries it. Snapshots,
merges, fills, refills and requests answered ERROR(memory) take no stamp. A REFERENCE
answered FULL and a -1 answered ERROR(underflow) or ERROR(absent) take one.

Replaying one shard's stamped requests in stamp order against the rules below gives every reply and every page
image exactly. The order between shards and between hosts is free. The immediate replies of one shard to one host
(HIT, ABSENT, APPLIED, FULL) leave the FPGA in stamp order. PARKED, RELEASE, FAILED, DONE and the ERRORs of a -1
come from the ordering queues and follow their own rules below.

Entry match, change and insert
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The entry of ``fp`` is the entry in use whose 256 fingerprint bits equal ``fp``. The shard compares ``fp[15:0]``
with the ten header tags and reads only the candidate entries. A page never holds two entries in use with one
fingerprint.

* LOOKUP: HIT with the entry's extent and logical count, even when the count is 0, otherwise ABSENT.
* REFERENCE on an existing entry: pending part +1, last token of the host set to the token, APPLIED with
  ``inserted`` 0.
* REFERENCE on an absent entry: the lowest unused entry index k is taken. The shard writes entry k in the live
  page (``fp``, ``extent``, count 0, last tokens with the host's half set to the token and the other half 0), sets
  entry map bit k and tag k, and adds +1 to the pending part. APPLIED with ``inserted`` 1. FULL when all ten bits
  are set.
* -1 on an existing entry with logical count of at least 1: pending part -1, last token of the host set to the
  LANDED token, DONE later.

Because a host takes its REFERENCE, DEREFERENCE and LANDED tokens from one increasing sequence and its changes to
an entry are applied in the order of their tokens, the host's last token in an entry is the token of its newest
change to that entry. The check after a core reset rests on this.

Every change is tagged with the shard's open epoch when it is applied.

Count deltas and flushes
------------------------

The count-delta table of a shard holds, for each entry with an unacknowledged change, two signed parts:

* the *pending* part, the sum of the changes not yet in any snapshot, and
* the *in-flight* part, the sum of the changes carried by the flush in flight.

A page has at most one flush in flight. To flush a page the scheduler reads the live page, adds every entry's
pending part to its count, sets the version to the live version plus 1, the session to the current session and
the epoch field to ``epoch[5:0]`` of the oldest change the snapshot carries (the open epoch if it carries none),
writes the result to the snapshot slot and sends it as FLUSH. In the same access the pending parts become the
in-flight parts and the pending parts are cleared.

A FLUSH_ACK matches when the bucket is cached, its page has a flush in flight, and the acknowledgement's session
and version equal the current session and the in-flight version. A matching FLUSH_ACK starts the merge: the
in-flight parts are added to the live counts, the live version is set to the acknowledged version and the
in-flight parts are cleared, all in one page access. Any other FLUSH_ACK is stale, so it is counted and dropped
and changes nothing. A page is merged at most once per version, however many acknowledgements arrive.

A change that arrives while a flush is in flight goes to the pending part and keeps the page dirty. It is flushed
with the next snapshot, which may be taken only after the merge.

A flush not acknowledged within FLUSH_TIMEOUT is sent again from the snapshot slot with the same image. It goes on
the same port while that port is up, otherwise on the other one. When the port that carries a flush goes down,
the flush is sent again on the other port at once. That port is chosen when ``link_up`` of the lost port falls,
so the copy goes there even when the lost port is up again before the shard has streamed it. It moves back only
if the chosen port is down in turn.

A matching FLUSH_ACK that reaches the FPGA before the first frame of the copy has been taken by the port cancels
the copy, because the flush is then acknowledged. This happens when the lost port comes back quickly, finishes
the original image there and its SoC acknowledges it. A copy whose first frame was taken goes out whole. A lost
port's flush therefore ends in one of two ways by the time the surviving-port section gives for its copy: the
copy is complete at the other host, or the flush is acknowledged. It is never left with neither.

Flushes are spread over the live ports, and which port carries a flush is free. When no port is up, flushes
wait.

Versions and sessions
~~~~~~~~~~~~~~~~~~~~~

The version counts snapshots of one page across its whole life: a page filled with version v sends v+1 next,
whatever session v was written in. The session is a 16-bit number written by a host into the SESSION register
at bring-up and after every core reset (registers section of the interface specification). Every FLUSH carries
the current session, so an image of an earlier session can never match the acknowledgement of a later one.

Epochs
------

Each shard numbers its epochs with 8 bits, modulo 256. Exactly one epoch is open. Every change takes the open
epoch as its tag.

Each cached page has an *oldest unacknowledged epoch* (OUE): the smallest epoch tag of any change in its pending
part or in its in-flight snapshot. A page with no such change has none. For every epoch the shard keeps the number
of cached pages whose OUE is that epoch. The counter of the page's OUE changes when:

* the page gets its first unacknowledged change (OUE becomes the open epoch),
* a merge clears the in-flight part (OUE becomes the epoch of the oldest pending change, or none), or
* an uncorrectable error drops the page's in-flight part (same as a merge).

The open epoch is closed when either of these holds and at least one change has been applied in it:

* EPOCH_PERIOD microseconds have passed since it opened, or
* the number of pages that received a change in it reaches DIRTY_THRESHOLD.

Closing opens the next epoch. At most 64 epochs are unfinished (closed or open but not durable). While 64 are
unfinished the open epoch is not closed. Comparisons between epochs are made relative to the oldest unfinished
one, so the modular numbers never alias.

A page with pending changes is flushed as soon as it has no flush in flight, whether or not its epoch has closed.
RELEASE and DONE still wait until the epoch of their change is durable. Epoch E is *durable* when E is closed,
every earlier epoch is durable, and no page has an OUE of E or earlier. A page whose changes are all acknowledged
blocks no epoch, so a page flushed and evicted before its epoch closes never holds the epoch back.

A change of epoch E is in an acknowledged snapshot when E is durable, and so is every change applied before it in
the same shard, because epochs are applied in order. The durable epoch of a shard moves forward only.

Ordering queues
---------------

Release FIFOs
~~~~~~~~~~~~~

Each host has one release FIFO per shard, 512 entries deep. A REFERENCE takes an entry when the dispatcher
accepts it. The entry records the epoch of the change once the shard applies it. RELEASE is sent for the
head of the FIFO when the change is applied and its epoch is durable, and the entry leaves the FIFO.

* A REFERENCE answered FULL or with an error leaves its FIFO when the reply is sent.
* A REFERENCE answered FAILED leaves its FIFO when FAILED is sent.
* A REFERENCE that finds its FIFO full waits in the host's request buffer and keeps its credit. A host that keeps
  sending such REFERENCEs therefore also holds its own requests to other shards, once its request credits are
  spent. The other host is not held.

For one host and one shard, RELEASEs are sent in the order the REFERENCEs were accepted. Between shards the
order is free.

Parked dereferences
~~~~~~~~~~~~~~~~~~~

Each host has 256 parked rows. A DEREFERENCE takes the lowest free row when it arrives, and PARKED returns its
index as the handle. The PARKED replies of one host leave in the order its DEREFERENCEs arrived. DEREFERENCE has
its own credit pool of 256 per host, so the table never overflows and a host with 256 parked rows keeps sending
its other requests. The row holds the fingerprint, the DEREFERENCE token, the shard and, once applied, the epoch
of the -1. From the LANDED until the -1 is issued, the ordering queue also keeps the LANDED token and the place of
the LANDED among the host's requests to that shard.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - State
     - Meaning
     - Leaves on
   * - PARKED
     - DEREFERENCE accepted, PARKED sent
     - LANDED for this handle
   * - LANDED
     - map page durable, -1 waiting for the shard
     - the ordering queue issuing the -1
   * - ISSUED
     - -1 queued or being applied
     - the shard applying it
   * - APPLIED
     - -1 applied with an epoch tag
     - the epoch becoming durable (DONE) or the entry being lost (ERROR)
   * - DONE, ERROR
     - reply queued
     - the reply being handed to the link, which frees the row

LANDED marks its row and never waits for the shard, the delta table or the reply path. The row keeps the LANDED's
own token, which the -1 carries to the shard, while DONE and ERROR carry the DEREFERENCE token. What waits is the
host's later requests to the same shard, which are not handed to the shard before the -1. Requests of other shards
and of the other host never wait on it. A LANDED for a row that is not in state PARKED is dropped and counted. A -1
answered ERROR(underflow) or ERROR(absent) goes from ISSUED to ERROR. DONE carries the logical count right after the
-1 and the -1's stamp. DONEs of one host are sent as their epochs become durable, in any order.

Durability rule
~~~~~~~~~~~~~~~

RELEASE of a REFERENCE and DONE of a DEREFERENCE are sent only after the epoch of the change is durable. When
either is sent, the durable store therefore holds that change and every change applied before it in the same
shard (lower stamp), except changes destroyed by an uncorrectable error.

Directory, fills and eviction
-----------------------------

The directory of a shard has 8,192 sets of two ways and one replacement bit per set. A way holds a 15-bit tag and
a 3-bit state.

.. list-table::
   :header-rows: 1
   :widths: 15 10 75

   * - State
     - Code
     - Meaning
   * - INVALID
     - 0
     - slot empty
   * - FILLING
     - 1
     - FILL_REQUEST sent, waiting for its four FILL_DATA chunks
   * - CLEAN
     - 2
     - every change acknowledged, no flush in flight
   * - DIRTY
     - 3
     - pending changes, no flush in flight
   * - BUSY
     - 4
     - a page access in progress. The state it came from is held with the access and restored after it
   * - FLUSHING
     - 5
     - a flush in flight, with or without pending changes
   * - EVICTING
     - 6
     - chosen as victim while not clean. It takes no new requests, gets one last flush, and is replaced when it
       is clean

A request whose page is not cached, is FILLING or is EVICTING waits in the shard's outstanding-miss table, in
arrival order per page. On a miss the victim way of the set is chosen in this order:

1. an INVALID way (way 0 first),
2. a CLEAN way (the one the replacement bit names when both are clean),
3. the way the replacement bit names, if it is DIRTY or FLUSHING. It becomes EVICTING.

When neither way can be chosen (both BUSY, FILLING or EVICTING) the miss waits. Every hit and every fill points
the replacement bit at the other way. A request that finds its page EVICTING waits until the slot has been
refilled with the page it needs, so a miss waits at most one flush round trip and one fill.

Only clean pages (no pending or in-flight part, no waiting request) are replaced, so a fill always reads the
newest durable page. A waiting request here is one that waits for that page. A miss that waits only because no
way of its set could be chosen does not hold the way, otherwise two such misses can keep each other from a clean
way indefinitely.

Fills
~~~~~

A fill sends FILL_REQUEST(bucket) with a 16-bit fill tag that no other fill in progress uses. A re-sent request
gets a new tag, and the fill keeps only the tag of its latest request. The SoC answers with four FILL_DATA chunks
of 32 words (sub = 0 to 3) carrying that tag.

* FILL_DATA whose tag is not the fill's latest is dropped and counted.
* A fill not complete within FILL_TIMEOUT, or whose port goes down, is requested again with a new tag on the
  other port (on the same port when the other is down). A fill is complete once its four chunks with the latest
  tag have arrived in the hub, even while they wait there for a busy shard.
* The first FILL_REQUEST goes on either live port.
* A complete fill is checked before it is used: word 0 must equal the bucket, and every entry in use must have
  its tag equal to its ``fp[15:0]`` and its bucket equal to ``b``. A page that fails is not used. Every
  request waiting for it is answered ERROR(memory) without a stamp, the slot returns to INVALID and the error is
  logged.
* A fill whose written page reads back uncorrectable is requested again, at most three times. After the fourth
  failure it is answered like a failed check.
* A refill (see uncorrectable memory errors) whose image fails its check or reads back uncorrectable is requested
  again, at most three times. After the fourth failure the page is given up: every pending part of it is lost and
  answered as in step 5 of the refill, the slot returns to INVALID, the page no longer holds back any epoch, every
  waiting request is answered ERROR(memory) without a stamp, and the error is logged.

Zero-count removal
------------------

When a merge leaves an entry in use with live count 0 and both delta parts 0, the merge removes it (entry map bit
and tag cleared, other words left as they are) and, in the same page access, takes a snapshot and sends it as a
flush. The merge reads the whole page for that snapshot, but it writes to the live page only the words it changes
(word 1, word 2, the changed count words and the removed entry's tag word), with words 0 and 3 rewritten unchanged
in the burst that carries words 1 and 2. A LOOKUP may read the page while the snapshot is written (serialization).
After that flush is acknowledged the FPGA sends FREED(fp, extent) on every live port, once per removal. A shard
holds eight FREED records. While all eight are in use the merge still takes its snapshot and sends the flush
without the removal, and the merge of that flush's acknowledgement reads the whole page again and removes the
entry then, once a record is free. A later
REFERENCE to the fingerprint inserts a new entry. A REFERENCE that inserts the fingerprint again before the removal
flush is acknowledged cancels the FREED, so FREED is sent only while the entry is still absent. Once sent, FREED can
still cross such a REFERENCE on the other link (SoC obligations).

The removal does not wait for the DONE of the -1 that took the count to 0. The host's check after a core reset
reads an absent entry, or a last token of 0 in an entry inserted again by the other host, as a -1 that was
applied.

A REFERENCE that inserts the fingerprint into its page again before the removal's flush is acknowledged cancels
the FREED. An insert after the acknowledgement also cancels it while the FREED has not yet been read out for
sending, so a host can still receive a FREED that crosses its own re-insert and must allow for it. The shard
recognizes the fingerprint by its page and bits 47:0, so another fingerprint of the same page that agrees on those
48 bits would also cancel the FREED.

An entry whose logical count is 0 but which has not been removed yet still answers HIT with count 0, and a
REFERENCE on it adds +1 to it.

This covers the time between the FLUSH_ACK whose merge leaves the entry at zero and the removal snapshot. Until
the merge access has removed the entry it is still in the page with count 0, so a LOOKUP answers HIT with count 0
before the removal is applied and ABSENT after it. The order between the FLUSH_ACK and the LOOKUP is free and
both answers are legal. Merges take no stamp, so the reference model accepts either.

Delta-wait queue
----------------

A change whose count-delta set is full (all eight ways valid, key not present), or whose pending part or the sum of
whose pending and in-flight parts would leave the range -4096 to 4095, is moved to the shard's delta-wait queue, and
the page's busy state is released, so snapshots and merges of that page and others go on. While a change of a page
waits, every later request to the same page, lookups included, queues behind it. The queue retries in order whenever
a merge frees a delta entry. A change takes its stamp when it is finally applied.

Uncorrectable memory errors
---------------------------

SEC-DED corrects one bit in a 40-bit word and detects two. A corrected error is counted in the shard's event
counter and, with the default log mask, not logged, because a stuck bit is corrected on every read and would fill
the 16-entry error log ahead of the uncorrectable errors.

An uncorrectable error found while reading the live page of a cached bucket is handled in one sequence, during
which the page takes no other access:

1. Wait until any flush in flight is acknowledged (re-sent as usual on time-out), unless its snapshot slot
   cannot be read either (see below).
2. Drop the in-flight parts without merging, because the durable copy already holds them.
3. Refill the page from the durable store (a normal fill with a new tag).
4. Keep the pending parts of every entry that is in use in the refilled page, and copy its last-token word from
   the old live page, so the tokens of the kept changes stay in the page.
5. Treat every other entry of the old live page that had a pending part as lost: an entry not in use in the
   refilled page, and an entry whose last-token word is the word that could not be corrected. A +1 and a -1 that
   cancel leave no pending part, only their last token, so an entry with an unreadable last-token word is lost
   whenever the page held changes that the store lacks, pending part or not. Delete its pending part. Answer FAILED to every REFERENCE whose change went into it and that has not been released, and
   ERROR(lost, stamp) to every -1 that was applied to it and has not been answered. A lost entry keeps the words
   of the refilled page.
6. Recount the page's OUE.

Every change that was not lost is therefore in the page as before, with its count and token, and the next
snapshot is what it would have been without the error.

No epoch waits on a lost change. The request that found the error is served from the refilled page.

An uncorrectable error in a snapshot slot, found while re-sending a flush, is repaired by a new snapshot of the page
that carries the in-flight and the pending parts together, with the in-flight version plus 1. It cannot be rebuilt
from the live page and the in-flight parts alone, because a change applied since the snapshot has already written
its last token, or its new entry, into the live page. The in-flight flush takes the new version, and while the new
snapshot is built an acknowledgement of the old version is stale. An uncorrectable error in a slot that is not
cached is never read.

When the live page cannot be read either, the new snapshot cannot be built and the flush keeps its old version.
Its image may never have reached a SoC and cannot be sent again, so no acknowledgement of it can be counted on, and
the refill does not wait for one. Steps 1 and 2 become a test after the fill:

* When word 1 of the refilled page equals the in-flight version, the store holds the flush, and the in-flight parts
  are dropped as in step 2.
* Otherwise the store holds the version before it. The in-flight parts stay, and in steps 4 and 5 they are kept or
  lost together with the pending parts of their entry.

In both cases the flush stays in flight. The next re-send finds the slot still unreadable and builds the new
snapshot from the refilled page, with the in-flight version plus 1, so the FLUSH that reaches a SoC carries every
change that was not lost. Its acknowledgement merges as usual. A late acknowledgement of the old version that
arrives before that re-send merges too, because the parts left in flight are exactly those that the refilled page
lacks.

A lost flush can carry a zero-count removal. When the store does not hold that flush, the refilled page still has
the removed entry, and its index may since have been taken by an insert whose words were only in the lost live page.
Every change of the page is then treated as lost in step 5, no FREED is sent for the removal, and the entry stays
in the page with count 0.

The hosts see the same replies as for any other uncorrectable error. A lost change is answered FAILED or
ERROR(lost). A change that survives is released (RELEASE or DONE) once the new snapshot is acknowledged. That
snapshot is built at the first re-send after the refill, up to FLUSH_TIMEOUT later, because re-sends asked for
during the refill find the page busy and are not answered. A refill of such a page that is given up (fills) loses
the in-flight parts with the pending ones, and the flush is dropped without an acknowledgement.

Resets and clock loss
---------------------

Each clock domain has its own reset, asserted asynchronously and released synchronously to its clock. No port
accepts a transfer while the logic behind it is in reset: a link grants no credit and a controller takes no
command until the logic that would handle them is out of reset. The first transfer accepted after a reset ends
is handled like any other.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - rst_n pin
     - Resets every domain. The FPGA comes up as after a core reset.
   * - core
     - Drops the cache, the count-delta tables, the ordering queues, the parked rows, the stamps and the epochs.
       The links' framing, sequence numbers and replay buffers restart, so a reply handed to a link before the
       reset can be lost (RELEASE and DONE included). When the reset ends each live port sends
       NOTICE(core reset) first. No request or dereference credit is granted until SESSION has been written,
       and no fill is requested before. Register packets keep working.
   * - SDRAM channel c
     - The controller re-runs its initialization within one refresh interval, so the page contents survive. The
       shard keeps every access that the controller has not confirmed and sends it again afterwards. Requests to
       shard c wait. Nothing is visible at the hosts except latency.
   * - link p receive side
     - Port p loses framing and retrains. The expected sequence number and the transmit replay buffer survive,
       so no message is lost or delivered twice. The other port is not affected.
   * - link p transmit side
     - Port p retrains. Unacknowledged frames are replayed from the buffer after training. The other port is not
       affected.
   * - management
     - Registers return to their reset values, counters and the error log are cleared, and the core takes the
       reset values of EPOCH_PERIOD, DIRTY_THRESHOLD and the time-outs. The session and the shard enable live in
       the core domain and are kept. Register packets wait until the reset ends.

A core reset is also taken when the core PLL loses lock, because both the core and the SDRAM clocks come from it.
The SDRAM controllers are held in reset until lock returns and then initialize. Page contents are not trusted
after a loss of lock, and after a core reset none are used. When a transmit PLL loses lock its port goes down and
retrains once lock returns. The management domain runs from ``clk_ref`` without a PLL, so it stays up and
STATUS shows the lost lock.

After a core reset the FPGA behaves as after power-up, except that the hosts know which of their changes were
unfinished. The SoC obligations below make the restart safe.

Link loss
~~~~~~~~~

When a link loses its clock or framing, that port quiesces: it stops sending, keeps its replay buffer, its
expected sequence number, the parked rows and the release FIFOs of its host, and retrains. Flushes and fills on
it are re-sent on the other port. The other port never waits on it. After training the port sends NOTICE(port
up) on both ports, replays what the host has not acknowledged and resumes. No change is applied twice because a
replayed request is dropped by its sequence number.

Surviving port
~~~~~~~~~~~~~~

Nothing on the surviving port waits for the lost one. Its replies leave from its own reply queue, the dispatcher
reserves the reply slot on the requesting port before it takes a request, and the fills and flushes moved over
from the lost port travel in the bulk stream, behind which a reply waits for at most the one bulk frame granted
before it.

The lost port's outstanding fills are requested again on the surviving port within 10 us of the port going down
(``link_up`` low). Its outstanding flushes are copied to the surviving port one after another, and copies go ahead
of new flushes at the hub's stream from the shards, in its page buffers and at the port. The hub keeps up to two
re-sends open per shard, so a shard takes no snapshot between two copies, and takes a new image that a copy
waits behind next at its stream.

While a copy is owed, the hub's stream takes no new image from a shard that owes none, so a copy that reaches its
shard's stream head never waits for another shard's image. A new image ahead of a copy at its own shard's stream
goes into a page buffer only when a buffer is free and two others are free, sent out, being sent on a live port or
holding copies. Otherwise the hub takes the image off the stream unsent. New images already waiting in buffers give
way as well: while copies are owed and fewer than two buffers are neither kept for a lost port nor hold a waiting
new image, the hub takes such an image out of its buffer, one at a time. An image taken off the stream or out of
its buffer is asked for again once no copy is owed and then sent as a new flush (counted as sent, neither as sent
again nor as dropped). The copies therefore keep two buffers, and each one loads while the one before it is sent.

While a copy is owed to a port, that port starts no new image. A copy that is loading or stands at a stream head
with a buffer free or sent out holds the port until it is sent. The hold ends after 6.66 us of idle port time (624
core cycles), because the shard can meet a long operation first, and a copy that has not reached the hub by then
misses the first copy's 10 us after its first chunk (0.34 us) and four frames (3.0 us) in any case. The copies are
then overdue. Until none is owed, new images leave as if no copy were owed: the ports start them, the stream takes
them from every shard, no waiting image leaves its buffer and images taken off are asked for again, so a copy that
never comes stalls nothing. A new image held back on one port may leave on the other port while that one is up
and holds nothing back. Counted in the order they reach the surviving host, the k-th copy is complete there within

    10 us + 3 us x (k - 1)

of the port going down. A copy cancelled by its acknowledgement keeps its place in this count. The first copy
takes the steps below. The figures are the median and the maximum over the first copies of 480 losses at the
reference load (0.5 operations per microsecond and host, eight losses in each of seeds 1 to 60 of the test
``copies_after_loss_any``, losses at any point of the port's traffic):

.. list-table:: First flush copy after a port loss, reference load
   :header-rows: 1
   :widths: 64 18 18

   * - Step
     - Median
     - Maximum
   * - scan of the 64-entry in-flight table, one entry per cycle, and the re-send request to the shard through
       two register slices
     - 0.27 us
     - 1.29 us
   * - rest of a background operation the shard has begun, a snapshot past its page read at most (see below),
       and the re-send's choice
     - 0.15 us
     - 2.36 us
   * - snapshot-slot read, 8 bursts of 16 words, at most two unconfirmed behind requests
     - 1.87 us
     - 2.44 us
   * - wait for the hub's stream, which takes a new image of the copy's shard off the stream ahead of it or
       another shard's copy
     - 0.11 us
     - 2.27 us
   * - first chunk into a page buffer, 32 words at 93.75 MHz, or the end of a FLUSH the port had begun
     - 0.42 us
     - 1.26 us
   * - four frames of 74 line words at 150 MHz (1.97 us), with reply frames between them
     - 2.52 us
     - 3.47 us
   * - last frame to the host
     - 0.50 us
     - 0.51 us
   * - total
     - 6.18 us
     - 9.63 us

The maxima fall on different losses and do not add up. The longest first copy came behind a snapshot that had
begun its slot write and whose new image the hub's stream then took off ahead of the copy. Each further copy is
paced by the port at 3.0 us (2.34 to 4.49 us apart, median 2.99 us, in the same runs). The hub takes a shard's
stream in 1.37 us, and a shard reads its next snapshot slot while the previous copy streams, so copies of one shard
follow each other within about 2.8 us. In those runs the k-th copy was complete within 9.63, 12.42, 15.24, 18.07
and 20.85 us for k = 1 to 5.

At the reference load a port carries at most 100,000 flushes per second (budgets), and a flush is acknowledged
about 4 us after its first frame (3 us of frames, the SoC's write, *assumed* under 1 us, and the acknowledgement).
A port therefore has 0.4 flushes unacknowledged on average. Taking the flushes as independent, it has two or more
at 6% of instants and three or more at 0.8%. The 10 us of the first copy covers the single flush, and each further
one needs its 3 us, so a fixed 10 us for every copy cannot hold even at the reference load. A SoC that holds its
acknowledgements lets the number grow, for example to four in the port-loss tests, whose last copy is then due
after 19 us.

Once the shard has found the re-send's entry in its in-flight table and a page image is free, the re-send takes
the background's next turn. It waits only for the operation that was running when it came. A snapshot or merge
that is still waiting to claim its page steps back for it and is chosen again afterwards, because it has changed
nothing yet. So does a snapshot still reading its live page, and a merge still reading its words (up to its last
count read, or the whole-page read of a merge that removes an entry). Each stops issuing reads, waits for those
in flight, releases its page and page image and wakes the requests parked on the page. The snapshot puts its page
back on the dirty list, and the merge puts the FREED records it marked at its claim back to waiting, so a FREED
never leaves before its merge. This step back needs no free page image, since it frees one. Fill data, fill checks, refill steps, FREED reads, snapshots past their page read and
merges past their reads therefore hold a copy back by one operation at most. That operation can still be longer
than a snapshot's rest. A fill's check took 3.2 us in the port-loss tests, and a merge that removes an entry
writes the page and then snapshots it again under the same claim, which kept a copy waiting up to 4.1 us after
the request at the reference load. These are known limits of the shard.

The surviving port's reply stream (every message in the host's pool 2) is bounded as follows. A lookup of a
cached page is answered within 4 us, and PARKED needs no shard access, so it is never later than that. We call
these two *fast* requests. After a reply at time t1, the next reply must come by

    t2 <= max(t1, s) + 4 us,

where s is the send time (last bit out of the host) of the earliest fast request answered after t1. The port can
therefore be silent for longer only while its host has no fast request outstanding. At the reference load a host
sends a request every 2 us, and 77 % of them are fast (72 % cached lookups, 5 % DEREFERENCE). A silence longer
than 4 us + 2 us x (n + 1) then needs n requests in a row that are not fast. The chance is 0.23 to the power n
per request, for example 0.3 % for n = 4, so an absolute bound depends on the traffic and we check the relative
one above. The testbench applies it to every reply of the surviving port, together with the 4 us limit on each of
its cached lookups, from before the loss until well after the lost port is back.

SoC obligations
---------------

The design is correct only if the SoCs follow these rules. The testbench's SoC models implement them.

* Apply every FLUSH to the common durable page as one atomic compare-and-write on (session, version), compared
  lexicographically: a newer image is written and acknowledged, an equal one is only acknowledged, an older one is
  discarded without acknowledgement. FLUSH_ACK carries the image's bucket, session and version.
* Answer FILL_REQUEST from the durable store with the newest page, echoing the tag in all four chunks. A bucket
  never stored is sent as the empty page described under pages.
* Issue REFERENCE, DEREFERENCE and LANDED tokens from one increasing sequence per host, modulo 65,536, skipping
  0, with fewer than 32,768 changes unfinished. Token ``a`` is older than token ``b`` when ``(b - a) mod 65536``
  is between 1 and 32,767, and 0 is older than every token.
* Persist a map reference only after its RELEASE. Send LANDED(handle) with a new token only after the map page
  dropping the reference has landed.
* Give every unfinished LOOKUP a token that no other unfinished LOOKUP of the host uses.
* After a core reset, write SESSION only when every live SoC has written, kept or discarded each flush of the old
  session it had received, with a value greater than every session used before. Check the unfinished changes as
  described below.
* An extent named by FREED is freed once between the two SoCs, and neither reuses it before both have received
  that FREED. FREED can reach one SoC after a REFERENCE of the other host has inserted the fingerprint again.

Restart after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset drops every change that no acknowledged flush carries, and it can also drop replies that were
already on the link. A power cut counts as a core reset here, and the hosts keep their token sequences and the
last session across it. Each host therefore learns from the durable page, not from the replies, which of its
unfinished changes are in the durable store. A change is unfinished when the host has not received its RELEASE,
FAILED, DONE or ERROR.

The check is made after every live SoC has written, kept or discarded each flush of the old session, so no old
image can still change the page. A host checks every one of its unfinished changes before it sends any of them
again, because a change sent again records a newer token in the entry. The check may come after SESSION is
written. The other host's changes in the new session cannot change its outcome, for the reasons given below.

The host reads the durable entry of each unfinished change and compares its own last token ``t`` in it with the
change's token. For a landed DEREFERENCE that token is the token of its LANDED.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Durable entry
     - REFERENCE (token ``r``)
     - landed DEREFERENCE (LANDED token ``l``)
   * - absent
     - not applied, send again
     - applied, count it as done
   * - ``t`` = 0
     - not applied, send again
     - applied, count it as done
   * - ``t`` older than the token
     - not applied, send again
     - not applied, send again with its LANDED
   * - ``t`` equal to or newer than the token
     - applied, persist the reference as if released
     - applied, count it as done

A REFERENCE or landed DEREFERENCE sent again keeps its token. A DEREFERENCE that never landed is sent again as a
new DEREFERENCE. The changes sent again go out in the order of their tokens, and a landed DEREFERENCE sent again
is landed again with its old LANDED token as soon as PARKED returns, ahead of any change with a newer token.

Why no -1 is applied twice:

* An applied -1 leaves ``l`` in the host's half of the last tokens. Later changes of the same host only raise it,
  because they carry newer tokens and are applied after the -1.
* The entry can lose that token only by a zero-count removal. The entry is then absent, or it was inserted again
  by the other host, which writes 0 in this host's half, or by this host with a newer token. Every one of these
  reads as applied.

Why no -1 is lost:

* While the -1 is not in the durable page, the host's own reference is still counted, so the count is at least 1
  and the entry cannot have been removed. The host changed the entry at least once through the FPGA (the REFERENCE
  that gave it that reference), so ``t`` is not 0. The exception is an entry that the store held before the FPGA
  first ran (known limits).
* Every change of the host to the entry with a token newer than ``l`` is applied after the -1, and a snapshot holds
  every change applied before it in the same page. So ``t`` is older than ``l``, and the -1 is sent again.

The same two arguments give the REFERENCE column: an applied +1 holds the count at least 1 until the host has
persisted the reference, so an absent entry or ``t`` = 0 means that it was not applied.

The other host can remove an entry only when its count is 0, which an unapplied -1 or an applied +1 of this host
prevents, and its inserts write 0 in this host's half. Its changes therefore turn no "applied" into "not applied"
or back.

Internal records
----------------

These layouts are fixed so that the unit testbenches and the reference model agree. Bit 0 is the least
significant.

.. list-table:: Directory set (37 bits, one per set)
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - 36
     - replacement bit: the way to replace next
   * - 35:18
     - way 1: state in 35:33, tag in 32:18
   * - 17:0
     - way 0: state in 17:15, tag in 14:0

.. list-table:: Count-delta entry (36 bits, 512 sets of 8 ways per shard)
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - 35
     - valid
   * - 34:26
     - tag, ``key[17:9]``
   * - 25:13
     - pending part, two's complement
   * - 12:0
     - in-flight part, two's complement

The key is ``{slot[13:0], entry[3:0]}`` and the set is ``key[8:0] xor key[17:9]``. An entry is freed when both
parts are 0 after a merge.

.. list-table:: Parked row (288 bits, two halves of 144 bits at addresses 2h and 2h+1)
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - 287:32
     - fingerprint
   * - 31:16
     - token of the DEREFERENCE
   * - 15:8
     - epoch of the -1 (valid in APPLIED)
   * - 7:6
     - shard
   * - 5
     - host
   * - 4:2
     - state: PARKED 0, LANDED 1, ISSUED 2, APPLIED 3, DONE 4, ERROR 5
   * - 1
     - valid
   * - 0
     - zero


Budgets
-------

The reference mix is 1,000,000 operations per second, 500,000 per host and 250,000 per shard: 80% LOOKUP, 15%
REFERENCE, 5% DEREFERENCE (each with one LANDED), and 10% of all operations miss the cache. Figures from outside
the design are marked *assumed*.

Link bandwidth per direction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each message is sent in its own frame (the worst case) with 10 16-bit words of frame overhead (20 bytes) plus 4
bytes per payload word. For the flush rate we take one flush per change (no two changes share a flush), the
worst case, so a port carries 100,000 flushes per second of four frames each. Fills go to the port of the host
that missed.

.. list-table:: Host to FPGA, one port
   :header-rows: 1
   :widths: 30 20 20 30

   * - Message
     - Per second
     - Bytes each
     - MB/s
   * - LOOKUP
     - 400,000
     - 52
     - 20.8
   * - REFERENCE
     - 75,000
     - 60
     - 4.5
   * - DEREFERENCE
     - 25,000
     - 52
     - 1.3
   * - LANDED
     - 25,000
     - 24
     - 0.6
   * - FILL_DATA (4 frames)
     - 50,000
     - 592
     - 29.6
   * - FLUSH_ACK
     - 100,000
     - 32
     - 3.2
   * - Total
     -
     -
     - 60.0

.. list-table:: FPGA to host, one port
   :header-rows: 1
   :widths: 30 20 20 30

   * - Message
     - Per second
     - Bytes each
     - MB/s
   * - HIT or ABSENT (HIT counted)
     - 400,000
     - 36
     - 14.4
   * - APPLIED
     - 75,000
     - 40
     - 3.0
   * - RELEASE
     - 75,000
     - 24
     - 1.8
   * - PARKED
     - 25,000
     - 24
     - 0.6
   * - DONE
     - 25,000
     - 28
     - 0.7
   * - FILL_REQUEST
     - 50,000
     - 24
     - 1.2
   * - FLUSH (4 frames)
     - 100,000
     - 592
     - 59.2
   * - Total
     -
     -
     - 80.9

A port carries 2.4 Gb/s raw (4 lanes at 600 Mb/s), 300 MB/s. One port is at most 27% busy, and with the other
port down it carries both hosts' traffic, 161.8 MB/s out and 120.0 MB/s in, 54% of its capacity. Credits,
acknowledgements and replays come on top and are covered by this margin. The requirement's figure of about 60 MB/s
each way matches the inbound total. The outbound total is higher because we count the flush worst case.

SDRAM bandwidth per channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The channel runs at 125 MHz with 32 data bits, 500 MB/s peak. Assumed part timing: CL = 3, tRCD = tRP = 3 cycles,
write recovery 2 cycles, one refresh every 15.6 us taking about 70 ns (9 cycles) plus a 3-cycle precharge. Bursts
are at most 32 words and never cross a row. Each shard sees 250,000 requests per second: 200,000 lookups, 37,500
REFERENCEs (all counted as inserts, the worst case), 12,500 decrements and 25,000 fills. With one flush per
change there are 50,000 flushes and 50,000 merges per second.

.. list-table:: One channel
   :header-rows: 1
   :widths: 34 22 14 14 16

   * - Access
     - Per second
     - Words
     - MB/s
     - Cycles (M/s)
   * - header and candidate entry read (8 + 12 words, one row)
     - 250,000
     - 20
     - 20.0
     - 8.0 (32 each)
   * - insert write (12 entry + 2 header words)
     - 37,500
     - 14
     - 2.1
     - 0.8 (22 each)
   * - fill write (4 bursts of 32)
     - 25,000
     - 128
     - 12.8
     - 4.0 (160 each)
   * - flush: live read and snapshot write
     - 50,000
     - 256
     - 51.2
     - 16.2 (324 each)
   * - merge: header and count read and write
     - 50,000
     - 18
     - 3.6
     - 1.8 (35 each)
   * - removal, on top of its merge: page read, word 2 and tag word written, chained snapshot write
     - 12,500
     - 258
     - 12.9
     - 4.1 (330 each)
   * - refresh
     - 64,100
     - 0
     - 0
     - 0.8 (12 each)
   * - Total
     -
     -
     - 102.6
     - 35.7

A removal follows at most one in four merges, because only the -1 of a DEREFERENCE (12,500 per second) can take a
count to zero. Its page read and snapshot write take what a flush takes, and words 0, 2 and 3 and the tag word add about
eight cycles to its merge's writes. It used to write back all 128 words of the page as well, which would add 6.4
MB/s and 2.0 million cycles.

The channel is busy 35.7 million of 125 million cycles, 29%. The requirement's budget is about 170 MB/s per
channel against 350 MB/s usable at 70% efficiency, and we keep it as the requirement. Our 102.6 MB/s is lower
because a lookup reads the header and one candidate entry (20 words) where the requirement's figure assumes whole
pages: 250,000 page reads of 512 bytes are 128 MB/s, plus 12.8 MB/s of fills and the flush traffic, which comes
to roughly the requirement's 170 MB/s. Either figure is within the 350 MB/s usable.

Cached lookup latency
~~~~~~~~~~~~~~~~~~~~~

From the last request bit in to the first response bit out, at full load, for a lookup that hits:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cycles
     - us
   * - deserialize, frame end, CRC check (rx 150 MHz)
     - 15 rx
     - 0.10
   * - receive FIFO into the core, dispatch to the shard queue
     - 10 core
     - 0.11
   * - shard pipeline: directory read, busy check (core 93.75 MHz)
     - 6 core
     - 0.06
   * - wait behind two background accesses of 16 words (32 data, 4 turnaround, 2 write recovery), a refresh
       that fell due (12) and an activation (3)
     - 53 sdram
     - 0.42
   * - header read (8 words) and candidate entry read (12 words) in the open row, each 6 cycles from READ to
       read word and 2 for SEC-DED
     - 36 sdram
     - 0.29
   * - SDRAM controller clock crossings for both reads: command into the 125 MHz domain and read data back,
       4 to 6 core cycles each way, 6 taken, plus the shard's port register each way
     - 28 core
     - 0.30
   * - tag compare, first candidate, entry match, delta read
     - 13 core
     - 0.14
   * - reply queue, response merger, transmit FIFO
     - 12 core
     - 0.13
   * - wait behind the bulk frame granted just before the reply (20 + 128 bytes at 2 bytes per cycle) and
       the last 20 transmit FIFO entries of the frame before it
     - 114 tx
     - 0.76
   * - serialize first word
     - 5 tx
     - 0.03
   * - Total
     -
     - 2.34

The lookup needs two SDRAM accesses in turn, because the candidate entry is known only after the header tags
have come back, so it pays the controller's clock crossings twice. Each way is the front's command register or
the read return register, plus a Gray pointer through two flops of the other clock and the register that takes
the word there.

The table is for a lookup that finds no other request in its shard. Each request ahead of it in the same shard
adds its own two reads and their crossings, about 60 core cycles (0.65 us), because the overlap of requests hides
the directory work and the tag compare but not the SDRAM time. The shard pipeline note gives the measured figures.

A reply never waits behind a bulk frame that has not been granted, but one can be granted just before the
reply is offered. It is granted while up to 20 entries of the frame before it are still queued, so that the line
stays busy between bulk frames, and the reply then waits for both. One frame in transmission alone (74 tx, 0.49
us) would leave the line idle for the grant and the 12-word lead of every bulk frame.

The 4 us figure is a requirement at full load, not an estimate. The 1.66 us left must cover queueing in the
shard at 25% channel load and behind other replies on the port, where a reply queue of about 10 short replies at
0.16 us each already takes 1.6 us, and a tag collision adds one entry read with its crossings. The table shows
that the path fits, not that the requirement is met. The measured figure is in the status table of the README.

The requirement covers lookups of cached pages only. The top-level testbench takes a page as uncached from the
moment its shard's fill request is taken until the shard finishes the fill check of the page (the directory
write that makes it clean, or invalid after a failed check or a give-up, and for a refill the check that lets
the restore go on). A lookup counts as cached only if no fill of its page was unfinished at any time between
its shard taking it and the hub taking its reply. Lookups that wait for a fill check are misses, however long
ago the fill data reached the shard.

Block RAMs and LUTs
~~~~~~~~~~~~~~~~~~~

DP16KD blocks are 18 Kbit, used as 512 x 36, 1K x 18, 2K x 9, 4K x 4, 8K x 2 or 16K x 1.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 34 16

   * - Unit (count)
     - Req. EBR
     - Our EBR
     - Basis
     - LUTs
   * - host link (2)
     - 12
     - 12
     - per port: transmit replay buffer 4 (1K x 72), receive FIFO 2
     - to be measured (4,800 estimated)
   * - SDRAM controller (4)
     - 0
     - 0
     - registers only
     - to be measured (6,000)
   * - dispatcher and response merger (1)
     - 4
     - 4
     - per-port and per-shard request queues, 512 x 36 each
     - to be measured (2,200)
   * - shard engine (4)
     - 80
     - 80
     - directory 8K x 37 bits in 19 blocks of 8K x 2, outstanding-miss table 1
     - to be measured (20,800)
   * - count-delta table (4)
     - 32
     - 32
     - 8 ways of 512 x 36
     - to be measured (10,400)
   * - ordering queue (2)
     - 12
     - 12
     - parked rows 256 x 288 in 4 blocks of 512 x 36, release FIFOs 4 x 512 x 16 in 2 blocks of 1K x 18
     - to be measured (3,600)
   * - fill and flush scheduler (1)
     - 4
     - 7
     - four flush page buffers (1) and the flush table (2), a FILL_DATA buffer of 16 chunks per shard (4)
     - to be measured (2,400)
   * - registers, counters, error log (1)
     - 2
     - 2
     - counters 64 x 32 bits, error log 16 entries
     - to be measured (1,600)
   * - Total
     - 146
     - 146
     - of 208 on the device (70%)
     - 51,800 of 83,640 (62%)

Parked rows
~~~~~~~~~~~

Dereferences arrive at 25,000 per second per host. With 256 rows, a row may stay parked for 256 / 25,000 =
10.2 ms on average before the host runs out of dereference credits. Since a row is freed only by DONE, the 10.2 ms
must cover the SoC's map write (DEREFERENCE to LANDED) plus the FPGA's part (LANDED to DONE, about one epoch
period and one flush round trip, 0.3 ms with the register defaults). That leaves about 9.9 ms for LANDED
latency. A slower SoC throttles only its own dereferences.

Pins
~~~~

The requirement puts the memories at about 264 pins (66 per channel), and we keep that as the requirement's
figure. Our channel uses 61: 40 data, 12 address, 2 bank, CS, RAS, CAS, WE, CKE, CLK and one mask common to every
byte lane, because SEC-DED writes whole words. Four channels need 244, which fits the 256 pins that the 3.3 V banks
left by the links provide. 264 would not fit.

Known limits
------------

* An entry that the durable store held before the FPGA first ran has last tokens of 0. A host whose first
  DEREFERENCE of such an entry is unfinished at a core reset does not send it again, so the count stays one too
  high.
* Tokens are compared modulo 65,536. A host's last token in an entry that the host has not changed for 32,768 or
  more of its tokens can compare as newer than the token of an unfinished change. The check then takes that change
  for applied, which loses a -1 (count one too high) or a +1 (count one too low). A host avoids this by taking a
  change for applied only when ``t`` equals its token or the token of a later change of its own to the same entry.
  The reference model and the record checker use the comparison in the table.
* The epoch field of an image depends on when epochs close, which is timing. The reference model checks it only
  for order (it never goes back for one page).

Rules settled by the protocol models
------------------------------------

The Murphi model of the message protocol was run with each of these rules and with a copy that breaks it. The
rule holds where the copy fails (protocol models note, planted rules).

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Rule
     - Decision
     - Evidence
   * - The -1 records its LANDED token and is applied at the LANDED's place in the host's requests to its page
     - adopted
     - recording the DEREFERENCE token loses a -1 when a REFERENCE goes between DEREFERENCE and LANDED
   * - A zero-count removal waits until every DONE for the entry has gone out
     - not adopted
     - not needed once a last token of 0 counts as applied, and not enough, because a core reset can lose a DONE
       already sent
   * - Each host checks after the old session has drained and before SESSION is written
     - only the first half adopted
     - a copy that checks after SESSION passes once a last token of 0 counts as applied, and a copy that checks
       before the drain fails
   * - Every unfinished change is checked before any is sent again
     - adopted
     - a change sent again records a newer token, so a later check of another change goes wrong
   * - FREED only after the removal flush is acknowledged and while the entry is absent, and hosts allow for FREED
       crossing a new insert
     - adopted
     - FREED sent at the removal reaches a SoC whose durable page still holds the entry, and a SoC check that FREED
       never meets a durable entry fails on the crossing
   * - The delta-wait retry request is held until the queue head has been retried
     - adopted
     - a one-cycle retry pulse deadlocks the pipeline model
