Interface
=========

This is what the hosts, the SDRAM parts and the board see at the FPGA's pins. The behaviour behind it (what a
request does, when a reply is sent, what resets do) is in the specification, and the rules given there are not
repeated here.

Top-level ports
---------------

``C`` is the SDRAM channel (0 to 3) and shard. LVDS ports are named by their true pin, and the complement pin is
implied by the I/O standard. Every other port is single-ended. Pin and bank assignments are in the pinout document.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 20 40

   * - Port
     - Width
     - Dir
     - Standard
     - Function
   * - ``clk_ref``
     - 1
     - in
     - LVCMOS25
     - 25 MHz board reference. Management clock and PLL input
   * - ``rst_n``
     - 1
     - in
     - LVCMOS25
     - board reset, active low, asynchronous. Resets every domain
   * - ``status[1:0]``
     - 2
     - out
     - LVCMOS25
     - bit 0: core PLL locked, core out of reset and SESSION written. Bit 1: both links up
   * - ``alert_n[1:0]``
     - 2
     - out
     - LVCMOS25
     - bit p, active low, to SoC p: asserted while the error log holds an entry, and from a core reset until
       NOTICE(core reset) has been sent on port p. Deasserted (high) while ``rst_n`` is low and until the
       management reset ends
   * - ``l0_rx_data[3:0]``, ``l1_rx_data[3:0]``
     - 4
     - in
     - LVDS
     - receive lanes, 600 Mb/s each, DDR on ``rx_clk``
   * - ``l0_rx_clk``, ``l1_rx_clk``
     - 1
     - in
     - LVDS
     - forwarded 300 MHz receive clock
   * - ``l0_tx_data[3:0]``, ``l1_tx_data[3:0]``
     - 4
     - out
     - LVDS
     - transmit lanes, 600 Mb/s each, DDR on ``tx_clk``
   * - ``l0_tx_clk``, ``l1_tx_clk``
     - 1
     - out
     - LVDS
     - forwarded 300 MHz transmit clock
   * - ``sdC_clk``
     - 1
     - out
     - LVCMOS33
     - 125 MHz SDRAM clock
   * - ``sdC_cke``
     - 1
     - out
     - LVCMOS33
     - clock enable
   * - ``sdC_cs_n``, ``sdC_ras_n``, ``sdC_cas_n``, ``sdC_we_n``
     - 1 each
     - out
     - LVCMOS33
     - command
   * - ``sdC_dqm``
     - 1
     - out
     - LVCMOS33
     - data mask, one for all five byte lanes. Low in normal operation, because every write is a whole word
   * - ``sdC_ba[1:0]``
     - 2
     - out
     - LVCMOS33
     - bank address
   * - ``sdC_a[11:0]``
     - 12
     - out
     - LVCMOS33
     - row and column address
   * - ``sdC_dq[39:0]``
     - 40
     - inout
     - LVCMOS33
     - data bits 31:0 and SEC-DED check bits 39:32

Each link uses 10 pairs and each SDRAM channel 61 signals.

Host links
----------

The physical layer, training, frame format, sequence numbers, acknowledgements, credits and replay are specified
in the host link document, included at the end of this one. The application layer sees one message per frame.
The frame header gives the message type, a 16-bit tag, the sub field and the payload length in 32-bit words.

Messages
--------

Codes are those of the common package (``nd_pkg``). Payload words are listed in order, word 0 first. Every bit
not named is zero on transmit. A message whose length is not the one listed, or whose code is not listed for its
direction, is malformed. A malformed message is dropped and counted (dispatcher event 6), its credit is returned to the
pool it was sent in (the completion pool for an unlisted code), and no reply is sent for it.

Host to FPGA
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 7 12 7 14 44

   * - Message
     - Code
     - Pool
     - Words
     - Tag
     - Payload
   * - LOOKUP
     - 0x01
     - request
     - 8
     - token
     - ``fp[255:224]`` ... ``fp[31:0]``
   * - REFERENCE
     - 0x02
     - request
     - 10
     - token
     - fp as in LOOKUP, then ``extent[63:32]``, ``extent[31:0]``
   * - DEREFERENCE
     - 0x03
     - dereference
     - 8
     - token
     - fp as in LOOKUP
   * - LANDED
     - 0x04
     - completion
     - 1
     - LANDED token
     - bits 7:0 handle
   * - FILL_DATA
     - 0x05
     - completion
     - 32
     - fill tag
     - page words ``32*sub`` to ``32*sub+31``, sub = 0 to 3
   * - FLUSH_ACK
     - 0x06
     - completion
     - 3
     - tag of the FLUSH
     - bucket, session (bits 15:0), version
   * - REG_WRITE
     - 0x07
     - completion
     - 2
     - any
     - address (bits 15:0), data
   * - REG_READ
     - 0x08
     - completion
     - 1
     - any
     - address (bits 15:0)

The sub field is 0 except in FILL_DATA and FLUSH.

FPGA to host
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 16 54

   * - Message
     - Code
     - Words
     - Tag
     - Payload
   * - HIT
     - 0x41
     - 4
     - LOOKUP token
     - ``extent[63:32]``, ``extent[31:0]``, count, stamp
   * - ABSENT
     - 0x42
     - 1
     - LOOKUP token
     - stamp
   * - APPLIED
     - 0x43
     - 5
     - REFERENCE token
     - ``extent[63:32]``, ``extent[31:0]``, count, stamp, flags (bit 0 inserted)
   * - FULL
     - 0x44
     - 1
     - REFERENCE token
     - stamp
   * - RELEASE
     - 0x45
     - 1
     - REFERENCE token
     - 0
   * - FAILED
     - 0x46
     - 1
     - REFERENCE token
     - reason code, 3 (lost)
   * - PARKED
     - 0x47
     - 1
     - DEREFERENCE token
     - bits 7:0 handle
   * - DONE
     - 0x48
     - 2
     - DEREFERENCE token
     - count, stamp of the -1
   * - ERROR
     - 0x49
     - 2
     - token of the request
     - bits 7:0 code, then the stamp (0 for a code that takes none)
   * - FREED
     - 0x4A
     - 10
     - 0
     - fp (8 words as in LOOKUP), ``extent[63:32]``, ``extent[31:0]``
   * - REG_DATA
     - 0x4B
     - 1
     - REG_READ tag
     - data
   * - NOTICE
     - 0x4C
     - 2
     - 0
     - code (bits 7:0), value
   * - FILL_REQUEST
     - 0x51
     - 1
     - fill tag
     - bits 29:0 bucket
   * - FLUSH
     - 0x52
     - 32
     - flush tag
     - page words ``32*sub`` to ``32*sub+31``, sub = 0 to 3

The shard's stamp is the 32-bit serial number of the applied request (specification, stamps). HIT, ABSENT,
APPLIED, FULL, DONE and the ERRORs of an applied -1 carry the stamp of the request that produced them. RELEASE
and FAILED carry the token of the REFERENCE they finish in their tag.

FILL_REQUEST and FLUSH use the host's receive pool 0 and every other message from the FPGA its pool 2, so
replies never wait behind flushes for credit.

Fill tags and flush tags are chosen by the FPGA and have no meaning for the SoC, which copies them into every
FILL_DATA chunk and into FLUSH_ACK. Every FILL_REQUEST has a tag that no other fill in progress uses, a re-sent
request included. The four FLUSH chunks of one image carry one tag, and no other flush in progress on that port
uses it. The FPGA matches an acknowledgement only by bucket, session and version. A flush is always four FLUSH
messages on one port, sub 0 to 3 in order, not interleaved with another flush on that port, and a re-sent flush
is four more. An image whose port is lost after its first chunk is finished on that port once it is up
again, unless the peer restarted its link layer meanwhile, and the copy sent at once on the other port is four
more.

.. list-table:: ERROR codes
   :header-rows: 1
   :widths: 10 20 14 56

   * - Code
     - Name
     - Stamp
     - Sent for
   * - 1
     - underflow
     - yes
     - a -1 on an entry whose logical count is 0
   * - 2
     - absent
     - yes
     - a -1 on a fingerprint with no entry
   * - 3
     - lost
     - yes
     - an applied -1 on an entry destroyed by an uncorrectable memory error
   * - 4
     - bad request
     - no
     - not sent by this release, which drops malformed messages and counts them
   * - 5
     - memory
     - no
     - a LOOKUP, REFERENCE or -1 waiting for a fill whose page failed its checks

A LANDED names its row by the handle and carries a new token of the host's sequence in its tag, which the -1
records in the entry. A LANDED whose row is not in state PARKED is dropped and counted (dispatcher event 1) and
changes nothing.

.. list-table:: NOTICE codes
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Name
     - Value and when
   * - 1
     - core reset
     - the session in force, 0 until SESSION is written. Sent first on every live port after a core reset
       ends, on a port that was down then as soon as it comes up, and on a port whose SoC has reset its link
       layer. A host that already knows the session in force can therefore tell that no core reset happened
   * - 2
     - port up
     - the port (0 or 1) that finished training. Sent on every live port

Credit pools
~~~~~~~~~~~~

Requests, dereferences and completions use separate credit pools. The dereference pool holds 256 messages per
host, one per parked row, and a credit returns when the row is freed. Completions (LANDED, FILL_DATA, FLUSH_ACK,
register packets) never wait on a resource that only another completion frees, so the completion pool is never
blocked. After a core reset, no request or dereference credit is granted until SESSION has been written. The hub
then grants each host 32 request credits, one per slot of its request buffer, and 256 dereference credits. A
request or DEREFERENCE that arrives without credit, before SESSION included, is dropped and counted (dispatcher
event 7) and gets no reply. The credit fields are in the link section.

Registers
---------

The register map, with addresses, widths, access and reset values, is in the register document, included here.
Register packets arrive on either link, travel in the completion pool and are served by the 25 MHz management
domain one at a time in arrival order. Each is answered by REG_DATA on the port it came from, with its tag: a
REG_READ with the register's value, a REG_WRITE with 0 once the write has taken effect.

.. include:: registers.rst

SDRAM
-----

Each channel is one 4M x 32 part and one 4M x 16 part sharing clock, command and address. The check bits use
byte lane 4 of the x16 part. The controller uses 4 banks, 4,096 rows and 256 columns, bursts of at most 32 words
within one row, auto-refresh every 15.6 us (assumed part requirement), CL = 3 and tRCD = tRP = 3 cycles at
125 MHz. It also keeps tRAS 42 ns, tRC 70 ns, tRRD 14 ns, tWR 14 ns, tRFC 70 ns and tMRD 2 clocks, and waits
200 us after power-up (assumed part timing). The pin timing budget (clock to output, input capture, board delays,
assumed part figures) is in the SDRAM section of the clock document.

SEC-DED covers each 40-bit word: the check bits are computed over the 32 data bits and written with them.
An error injected in one bit is corrected and counted. An error in two bits is detected and handled as in the
specification (uncorrectable memory errors).

Where requests meet
-------------------

Two requests can reach the same entry, page, slot, token, handle, register or port at once. The outcome is given
below. Where the table says the order is free, either order is correct and the reference model accepts either,
because it replays each shard in stamp order.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A request arriving when its pool has no room
     - Dropped and counted (dispatcher event 7). A host that respects its credits never sees this.
   * - Same fingerprint referenced by both hosts, entry absent
     - The order is free. The first one applied inserts (``inserted`` 1, count 1), the second finds the entry and
       adds 1 (``inserted`` 0, count 2, the first request's extent). Both are released.
   * - LOOKUP and REFERENCE of one fingerprint from different hosts
     - The order is free. The lookup sees the count before or after the +1, never between.
   * - Two requests of one host to one page
     - Applied in the order they crossed the link.
   * - LOOKUP during a merge or a snapshot of its page
     - During a snapshot, including the one chained to a zero-count removal, and while a merge still reads the
       page, the lookup may read the page at once. During a merge's writes it waits for the busy state to clear.
       Since a merge and a snapshot leave every logical count unchanged, the answer is the same either way, except
       that an entry the merge removes may answer HIT with count 0 before the removal and ABSENT after it.
   * - REFERENCE to a page whose flush is in flight
     - The +1 goes to the pending part and the page stays dirty. It is in the next snapshot, taken after the
       merge, and its RELEASE waits for that snapshot's acknowledgement.
   * - DEREFERENCE and REFERENCE on one entry whose count is 1
     - The order is free. -1 first: count 0, then the REFERENCE adds 1 to the same entry (count 1). REFERENCE
       first: count 2, then the -1 leaves 1. If a merge removed the entry between them, the REFERENCE inserts it
       afresh at the lowest unused index with its own extent.
   * - Two DEREFERENCEs of one entry whose count is 1
     - The order is free. The first -1 gives DONE with count 0, the second ERROR(underflow), or ERROR(absent) if
       the entry was removed between them.
   * - REFERENCE to a full page from both hosts
     - Each is answered FULL. Nothing changes.
   * - LANDED and a REFERENCE or LANDED of the same host to one shard
     - Handed to the shard in the order they crossed the link, and applied in that order where they reach one
       page. Between pages the order is free, so a -1 whose page must first be filled can be applied after a
       later request to a cached page.
   * - Two LANDED for one handle
     - The first moves the row to LANDED. The second finds the row not in PARKED and is dropped and counted.
   * - A handle reused
     - A handle is reused only after the DONE or ERROR of its row has been handed to the link. A LANDED is always
       applied to the row as it is when the LANDED arrives. A late LANDED for the old use of the handle therefore
       lands the new DEREFERENCE, so the host must send LANDED only for a row it holds.
   * - FILL_DATA for a shard that is busy or in reset
     - Taken at once into the hub's buffer of that shard, which holds a chunk for every fill in progress, so the
       port's later messages (a register write, for example) are not held. Two ports sending chunks for one
       shard at the same time wait for each other, for one chunk at most.
   * - LANDED and requests of the same host to the row's shard
     - The -1 reaches the shard after every request sent before the LANDED and before every one sent after it. It
       is applied in that place among the requests to its page.
   * - FILL_DATA with a stale tag
     - Dropped and counted. The slot waits for the data of its latest request.
   * - FILL_DATA chunks of one fill on both ports
     - Only the chunks carrying the latest tag count. A fill is complete when chunks 0 to 3 with that tag have
       arrived in the hub, even if its shard has not taken them yet, and is then never requested again.
   * - Two FLUSH_ACK for one version
     - The first matching one merges. The second finds no flush in flight with that version and is counted as
       stale.
   * - A flush acknowledged on both ports
     - Same as two FLUSH_ACK for one version, whichever port is first.
   * - FLUSH_ACK of an earlier session
     - Stale, counted and dropped.
   * - FLUSH_ACK for a page no longer cached
     - Stale, counted and dropped.
   * - REFERENCE inserting a fingerprint whose removal flush is not yet acknowledged
     - The insert cancels the FREED of the removed entry. A FREED already sent is not recalled and can reach the
       other SoC after the insert.
   * - Two FLUSHes of one bucket reaching the two SoCs
     - The store's compare-and-write keeps the newer (session, version). Both SoCs acknowledge an image equal to
       the stored one and discard an older one.
   * - A change and an epoch close
     - The change is tagged with the epoch open when it is applied. Which epoch that is, is free.
   * - Misses to one uncached page from both hosts
     - One fill serves both. The requests wait in the outstanding-miss table and are applied in arrival order
       once the page is filled.
   * - Two unfinished requests of one host with one token
     - Not allowed. Each reply carries only the token, so the host could not tell them apart.
   * - A miss to a set whose ways are both being filled or evicted
     - The miss waits in the outstanding-miss table until a way can be chosen.
   * - Register writes from both ports to one register
     - Applied in the order they reach the management domain, which is free between ports. The last one stays,
       except for SESSION, where only the first write after a core reset takes effect.
   * - REG_READ and REG_WRITE of one register from different ports
     - The order is free. The read returns the value before or after the write.
   * - A counter read and its event
     - The read reflects every event at least 10 us older than the read. Newer events may or may not be counted.
   * - A register packet during a management reset
     - Held by the link until the reset ends, then served.
   * - A request arriving during a core reset
     - Not accepted, because the port grants no credit. After the reset it is sent again by the host.
   * - An SDRAM access in the first cycle after a channel reset ends
     - Accepted by the controller once its initialization is done. Accesses made before are held by the shard.

.. include:: link.rst
