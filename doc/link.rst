Host link
=========

Each SoC talks to the FPGA over one host link port (``nd_link_port``), port 0 on the left side
and port 1 on the right. A port has four LVDS lanes each way at 600 Mb/s and a forwarded clock
each way. Above the line it runs a framed link layer with CRC checks, sequence numbers,
acknowledges, a replay buffer and credit-based flow control, so that every message reaches the
other side exactly once and in order, across bit errors, lost clocks and retrains.

The port is split into three clock domains:

- the receive domain, 150 MHz divided from the forwarded clock of the SoC (lane alignment,
  training, frame checks),
- the transmit domain, 150 MHz divided from this side's 300 MHz transmit PLL output (training
  words, frame serialization, check words),
- the core domain (sequence, acknowledge, replay, credits, link state and the core-side
  message interface).

Everything the link layer must remember across a retrain lives in the core domain.

Line interface
--------------

Every 150 MHz cycle carries one 16-bit line word. Lane ``l`` carries bits ``4l+3:4l`` of the
word, bit ``4l+3`` first in time.

Receive side. The forwarded 300 MHz clock enters on a PCLK pin, drives an ECLKSYNCB and then
the edge clock of four IDDRX2F gearboxes. A CLKDIVF with ``DIV "2.0"`` makes the 150 MHz receive
clock. The SoC sends its clock centre-aligned to the data, which we assume. Every data lane
passes a DELAYF with a static tap count (parameter ``RX_DATA_DELAY``, 11, the centred setting).
IDDRX2F output Q0 is the first bit in time and becomes bit ``4l+3``.

Transmit side. The 300 MHz PLL output drives an ECLKSYNCB and the edge clock of five ODDRX2F
gearboxes, and a CLKDIVF makes the 150 MHz transmit clock. ODDRX2F input D0 leaves first. The
fifth gearbox sends the constant pattern 1, 0, 1, 0 as the forwarded clock, and a DELAYF
delays it by 33 taps (parameter ``TX_CLOCK_DELAY``), 825 ps at a nominal 25 ps a tap and the
nearest setting to half a bit, so the SoC sees it centre-aligned. The pin timing of both
directions is in the clock document (Clocks and resets, link pin timing).

Each direction starts its edge clock, CLKDIVF and gearboxes in step through a start-up sequence in the core
clock, at power-up, at every retrain and, on the receive side, when the forwarded clock returns after a loss.
The sequence and its reasons are in the clock document (Clocks and resets, Gearbox start-up).

Nibble alignment is done per lane with the IDDRX2F ``ALIGNWD`` bit slip. The CLKDIVF ``ALIGNWD``
inputs are tied low, because the four slip positions of each lane already cover every nibble
phase. The top-level pins are the P side of each LVDS pair, with ``IO_TYPE=LVDS`` in the
constraints.

Line words
----------

==========  ============  ===============================================================
Word        Value         Meaning
==========  ============  ===============================================================
IDLE        ``16'h0000``  fill between frames
TRAIN1      ``16'h8888``  my receiver is not aligned (each lane 1000)
TRAIN2      ``16'hCCCC``  my receiver is aligned (each lane 1100)
TRAIN2R     ``16'hEEEE``  my receiver is aligned and my link layer has just been reset
SOF         ``16'hA55A``  start of frame
==========  ============  ===============================================================

Training
--------

A retrain always starts with TRAIN1. A side sends TRAIN1 for at least 256 words after any
retrain or transmit reset, and then until its receiver is aligned.

- A lane is aligned when its nibble reads 1000, 1100 or 1110 for eight words in a row. Any
  other nibble slips the lane by one bit, and the lane is looked at again seven words later.
  No rotation of one pattern equals another, so a lane can lock on any training word.
- The receiver is aligned when all four lanes are. It stays aligned until the next retrain.
- An aligned side sends TRAIN2, or TRAIN2R while its link layer reset is not yet confirmed.
- The receiver goes up after 64 consecutive TRAIN2 or TRAIN2R words. Any TRAIN2R seen after
  alignment marks a peer reset.
- After its receiver goes up a side still sends 128 TRAIN2 or TRAIN2R words, and only then IDLE
  and frames. Without this tail the side that goes up first could stop training before the
  other side has seen its 64 words.
- A side goes back to TRAIN1 when its receiver is no longer up while it sends its tail or after.
  Only a receive reset can cause this, and the TRAIN1 words make the peer retrain at once instead
  of waiting for frames that cannot come.
- A side sends TRAIN2R from its core reset until it has received a frame with a good CRC-32
  while up. The peer can only send a frame after it has gone up, which needs 64 of our
  TRAIN2R words, so it has applied our reset by then.
- Training that has not finished 40 us after it started is abandoned and begun again.
- Every restart of the transmit side first sends IDLE for at least 20 words (28 to 35 in
  simulation), then stops its edge clock on a word boundary. After the restart the lanes carry at
  most seven bits of IDLE (the word the gearboxes held and the bits the stop cut off), and then the
  retrain's TRAIN1. The peer cannot align on IDLE, and a stop that misses the word boundary at the
  pins joins two parts of IDLE, so the peer never assembles a TRAIN2R (clock document, Gearbox
  start-up). Such a stop moves the word boundary, and a peer that was aligned and not yet up then
  sees no training word until its own training time-out, after which both sides train normally.

Once up, TRAIN2 and TRAIN2R words between frames are ignored (they are the tail of the peer's
training). Four consecutive TRAIN1 words between frames mean that the peer is retraining.

After each training our first frame must reach the peer no later than 2 us after the peer goes
up, and it arrives before that when we go up first. The peer goes up at the end of its own tail,
by which time our receiver has seen its 64 words. What can follow is our tail (128 words,
0.85 us), a few core cycles to take the port up and the NULL frame sent at link up, about 1.2 us
in all.

Frames
------

A frame is SOF, the header H0 to H6, the payload and the CRC-32. The payload is ``2*len``
words, each 32-bit payload word high half first, at most 32 words (128 bytes).

==========  ==============================================================================
Word        Content
==========  ==============================================================================
SOF         ``16'hA55A``
H0          ``{type[7:0], sub[1:0], len[5:0]}``, len in 32-bit payload words, 0 to 32
H1          ``{seq[7:0], ack[7:0]}``
H2          tag
H3          cumulative credit limit of the sender's receive pool 0 (request)
H4          cumulative credit limit of pool 1 (dereference)
H5          cumulative credit limit of pool 2 (completion)
H6          CRC-16 over H0 to H5
payload     ``2*len`` words
CRC         CRC-32 over H0 to H6 and the payload, two words, high half first
==========  ==============================================================================

The CRC-16 is CCITT (polynomial ``0x1021``), initial value ``16'hFFFF``, most significant bit
first, no final inversion. The CRC-32 uses the IEEE 802.3 polynomial ``0x04C11DB7``, initial
value ``32'hFFFFFFFF``, most significant bit first, not reflected, with a final inversion.
Both run over the 16-bit words in line order. Over the four words ``3132 3334 3536 3738`` the
CRC-16 is ``A12B`` and the CRC-32 is ``B61C3D04``.

Type ``FRAME_NULL`` (``8'h00``) carries only the acknowledge and the credit limits. It has
``len`` 0, is not sequenced and is never replayed. Its seq field is ignored by the receiver (we
send our next sequence number). A NULL frame with ``sub`` 1 is a NAK and asks for a replay
from ``ack+1``. Every other type is a message, carries one message and takes the next 8-bit
sequence number. A message frame of ``len`` 0 is passed to the core as one empty beat, which
the hub drops as malformed and credits.

Two frames worked out from these rules:

.. code-block:: text

   NULL, ack 05, limits 0020 0100 0040
   A55A 0000 0005 0000 0020 0100 0040 C5F1 8D6A 098C

   LANDED, seq 07, ack 05, tag 1234, limits 0020 0100 0040, payload 0000002A
   A55A 0401 0705 1234 0020 0100 0040 26CF 0000 002A 3109 FD92

Receiving
---------

Between frames the receiver hunts for SOF.

- A header whose H6 is wrong, or whose len is above 32, counts a header error. So does a word
  that is neither IDLE, SOF nor a training word while hunting, except in the 65 words that
  follow a bad header, which are taken as the rest of the broken frame. A good header clears the
  count, and four header errors without a good header between them are a loss of framing.
- The H6 comparison is registered, so the word that follows a bad header is dropped unseen and
  hunting resumes with the next one. SOF is still recognised in the 65 words after a bad header.
- A frame with a bad CRC-32 is dropped and answered with a NAK.
- The acknowledge and the credit limits are taken from every frame with a good CRC-32,
  including NULL frames, duplicates and frames that are ahead.
- An acknowledge is taken when it covers between one and all of our unacknowledged messages.
  Anything else is ignored.
- A message whose seq is the expected one is delivered and acknowledged (``ack`` is the seq
  of the last in-order message). One that is behind (``seq - expected`` modulo 256 is 128 or
  more) is a duplicate and is dropped. One that is ahead is dropped and answered with a NAK.
- Only one NAK is outstanding at a time. A further NAK is sent only after an in-order message
  has arrived or after the next link up.
- A frame that starts while the 512-entry receive buffer has fewer than 35 free entries is
  dropped and, if its CRC-32 is good, answered with a NAK. This happens only when the core
  holds ``rx_ready`` low for long.

We send a NULL frame when a message or a credit return has not been acknowledged to the peer
and no frame has gone out for 1 us, at least every 4 us, and at once after every link up.
Every frame carries the current acknowledge and credit limits.

Sending
-------

Messages are taken from the reply stream (``rsp``) and the bulk stream (``blk``) into a replay
buffer of 32 messages of up to 32 words. The sequence number is assigned when a message is
taken. A message is granted only when every message taken before it has been pushed, the push is
idle and at most 20 entries of earlier frames are still queued in the 64-entry transmit FIFO.
Between messages a waiting reply always goes first. A message is pushed into the transmit FIFO
while it is still being taken, once at most 8 entries of earlier frames are queued there. A reply
is pushed from its first word, and a bulk message from its twelfth, because the hub feeds two
busy ports from one flush buffer at one word every other cycle each, slower than the line. The
push waits for every word that has not been taken yet. NULL frames go before messages.

A reply therefore never waits behind a bulk frame in the replay buffer. At worst it is offered
just after a bulk frame was granted and waits for the tail of the frame before (20 entries at
most, 0.27 us), the bulk frame (74 line words, 0.49 us) and its own way to the pins (about
0.15 us). The ``reply_wait`` test bounds it at 1 us, where the earlier order, which took the next
bulk frame while the one before was still on the line, let a reply wait for two frames (1.33 us).

The transmitter replays from the oldest unacknowledged message:

- on a NAK,
- when no acknowledge has arrived for 16 us while transmitted frames are unacknowledged,
- after every link up.

The expected sequence number, the replay buffer and the credit counters are in the core
domain. They survive a retrain and a reset of the receive or transmit domain alone, so a message
replayed after a retrain that had already arrived is dropped as a duplicate. They are reset by
``rst_core`` and by a TRAIN2R from the peer.

The line side starts a frame once its header and up to 8 payload entries are in the transmit
FIFO. A stream that gives a word every core cycle is faster than the line takes them (one every
two line words) while the core clock is above 75 MHz. A bulk stream at half that rate keeps ahead
of the line with its 12-word lead. Should the FIFO still run dry during a frame, the frame is sent
with an inverted CRC-32 and gets replayed.

Credits
-------

A sender may send a message of pool ``p`` only while ``limit[p] - sent[p]``, taken as a signed
16-bit number, is above zero. ``sent[p]`` counts the messages of pool ``p`` taken since the
last link layer reset, and ``limit[p]`` is the peer's last advertised limit.

Our receive limit for pool ``p`` is the number of ``rx_credit_return[p]`` pulses plus the credits
the port grants by itself at a link layer reset (parameters ``REQUEST_CREDITS``, ``DEREF_CREDITS``
and ``COMPLETION_CREDITS``). LOOKUP and REFERENCE use pool 0, DEREFERENCE pool 1 and every other
type pool 2. In the image the port grants only the 64 completion credits itself. The hub grants
the request pool (32 messages) and the dereference pool (256) as returns once SESSION has been
written, because no request or dereference credit may exist before that after a core reset. The host's limits gate our reply stream (host
pool 2) and our bulk stream (host pool 0). After a reset the peer's limits count as zero until
its first frame arrives.

When the peer resets its link layer it restarts its sent counts at zero while messages of the
old numbering may still sit in our buffers. We then lower each advertised limit by the number of
messages received since the last reset, so the limit still covers exactly the free buffers.

Link state
----------

==========  ===================================================================================
State       Behaviour
==========  ===================================================================================
down        at least 2 us; gearboxes of both directions started again, receive and transmit
            domains held in training reset, IDLE sent until the transmit restart, then TRAIN1
training    training as above; left for up when the receiver is up, the marker of this training
            has been read from the receive buffer and the transmit side has finished its tail
up          ``link_up`` high, messages taken and sent
==========  ===================================================================================

The port goes down on a loss of framing, four TRAIN1 words from the peer, a receive or transmit
domain that is no longer up, a loss of the received clock, ``force_retrain``, and from training
after 40 us. The received clock counts as lost when the heartbeat of the divided receive clock (a
free-running counter bit) has not toggled for 1 us in the core clock.

While down the port quiesces. ``link_up``, ``rsp_ready`` and ``blk_ready`` go low. No message is
granted in the last up cycle, so the first word of every granted message is taken while
``link_up`` is still high, and a message whose first word was taken is still taken to its end. A
core may therefore drop ``rsp_valid`` or ``blk_valid`` when ``link_up`` falls, as long as no
first word has been taken. Messages already taken stay in the replay buffer and are replayed
after the retrain. Messages already in the receive buffer are still delivered.

Resets
------

==================  ===============================================================================
Reset               Effect
==================  ===============================================================================
``rst_rx``          Lane alignment and framing. The receive buffer and all core state are kept. The
                    port goes down and retrains, and nothing is lost or duplicated.
``rst_tx``,         Training and serialization. The transmit FIFO and all core state are kept. The
PLL lock low        port goes down and retrains, and nothing is lost or duplicated.
``rst_core``        Everything. The port sends TRAIN2R in its next training. Messages not yet
                    acknowledged by either side are discarded by both.
TRAIN2R from peer   Sequence numbers, replay buffer and credits go back to their initial values,
                    and ``peer_reset`` pulses. Our unacknowledged messages are discarded.
==================  ===============================================================================

``rst_rx`` and ``rst_tx`` are asynchronous requests, synchronized inside, and each also runs the gearbox start-up
of its direction again. ``rst_core`` is synchronous to ``clk_core``. No port accepts a transfer while the logic
behind it is in reset. ``rsp_ready``, ``blk_ready`` and ``rx_valid`` are flops cleared by ``rst_core`` itself, so
they are low from its first cycle. The gearbox start-up stops the divided clock of a direction while it holds that
domain in reset, so the line logic may see no clock edge during the whole reset. The receiver's aligned, up and
fault flags and the transmitter's up flag are therefore cleared by the domain reset itself, and the transmit side
and the core see a line domain in reset as not up within three of their own cycles. Otherwise a receive reset longer
than the down time and the first 256 TRAIN1 words (about 3.7 us) would leave the old flags standing, the transmit
side would finish its training on them and the peer would go up while our receiver was still in reset. The line
logic takes its reset through a register and registers its outputs, so a frame whose end was received just before
``rx_rst`` can still reach the receive buffer, and a frame start can still reach the line, up to the third clock
edge after the reset rises. The transmit side empties its FIFO while in reset, which loses nothing, because the
replay buffer keeps every unacknowledged frame.

Simulation-only assertions in the RTL stop a run when any of this is broken:

- a word is taken at ``rsp`` or ``blk``, or shown at ``rx``, during ``rst_core``,
- the first word of a message is taken while ``link_up`` is low,
- a frame is written into the receive buffer after the third ``rx_clk`` edge of ``rx_rst``,
- a start of frame is sent after the third ``tx_clk`` edge of ``tx_rst``.

Message payloads
----------------

Payload word 0 is sent first. The tag travels in H2. Host-to-FPGA messages name our receive
pool, FPGA-to-host messages the host's.

=================  ====  ==============  ===========================================================
Message            Pool  Tag             Payload words
=================  ====  ==============  ===========================================================
LOOKUP             0     token           fingerprint, 8 words, ``fp[255:224]`` first
REFERENCE          0     token           fingerprint, 8 words, extent, 2 words, ``extent[63:32]`` first
DEREFERENCE        1     token           fingerprint, 8 words
LANDED             2     token           word 0 bits 7:0 handle
FILL_DATA          2     fill tag        ``sub`` = chunk c, page words 32c to 32c+31
FLUSH_ACK          2     flush tag       bucket, session (bits 15:0), version
REG_WRITE          2     id              address, data
REG_READ           2     id              address
HIT                2     token           extent high, extent low, count, stamp
ABSENT             2     token           stamp
APPLIED            2     token           extent high, extent low, count, stamp, flags (bit 0 inserted)
FULL               2     token           stamp
RELEASE            2     token           0
FAILED             2     token           reason code
PARKED             2     token           handle
DONE               2     token           count, stamp
ERROR              2     token           code, stamp
FREED              2     0               fingerprint, 8 words, extent, 2 words
REG_DATA           2     id              data
NOTICE             2     0               code, session
FILL_REQUEST       0     fill tag        bucket
FLUSH              0     flush tag       ``sub`` = chunk, 32 page words
=================  ====  ==============  ===========================================================

The type codes are those of ``nd_pkg``.

Core-side interface
-------------------

All signals are in ``clk_core``. Every message has at least one payload word, and a stream
carries one beat per payload word with ``last`` on the final one.

Every output of the port is a flop, and every input meets only flops. ``rsp_ready`` and ``blk_ready`` rise the
cycle after the port has seen an offer for one cycle, so the first word of a message is taken two cycles after
``rsp_valid`` or ``blk_valid`` rises at the earliest, and two idle cycles separate two messages of one stream. Received words
leave through a two-entry register slice. ``rx_credit_return`` and ``force_retrain`` act one cycle after they
are sampled.

=========================  =====  =====================================================================
Signal                     Dir    Meaning
=========================  =====  =====================================================================
``rx_valid``               out    received message word, in order
``rx_ready``               in     may stay low as long as the core needs, nothing is lost
``rx_type/sub/tag/len``    out    held for the whole message
``rx_data``, ``rx_last``   out    payload word, last word
``rx_credit_return``       in     one pulse per message buffer freed, per pool
``rsp_*``                  in     replies, taken while ``rsp_ready``; type, sub, tag and len are
                                  read with the first word
``blk_*``                  in     FILL_REQUEST and FLUSH, as ``rsp_*``
``link_up``                out    link is up
``peer_reset``             out    one-cycle pulse when a TRAIN2R from the peer has been applied
``event_pulse[7:0]``       out    one-cycle event pulses, see below
``force_retrain``          in     a high cycle takes the port down and retrains it
=========================  =====  =====================================================================

===  ====================================================================================
Bit  Event
===  ====================================================================================
0    received frame with a bad CRC-32
1    header error (bad H6 or junk while hunting)
2    NAK sent
3    replay started (NAK, time-out or link up)
4    retrain from the up state
5    duplicate message dropped
6    received clock lost
7    a message waits for credit (once per wait)
===  ====================================================================================

Events 0 and 1 come from the receive domain through toggle synchronizers. Header errors in
consecutive words can merge into one pulse, so that count is a lower bound.

========================  =======  ===================================================================
Parameter                 Default  Meaning
========================  =======  ===================================================================
``PORT``                  0        port number, for identification only
``REQUEST_CREDITS``       0        our receive pool 0, granted at a link layer reset
``DEREF_CREDITS``         0        our receive pool 1, granted at a link layer reset
``COMPLETION_CREDITS``    64       our receive pool 2, granted at a link layer reset
``CYCLES_PER_US``         94       core cycles per microsecond, rounded up (93.75 MHz)
``RX_DATA_DELAY``         11       DELAYF taps on the received data lanes
``TX_CLOCK_DELAY``        33       DELAYF taps on the forwarded clock
========================  =======  ===================================================================

Clock crossings
---------------

==============  ===========================================  =====================================
From, to        Signals                                      Cell
==============  ===========================================  =====================================
core, receive   training request, training epoch (Gray,      ``nd_sync``, 3 bits; the epoch only
                changes while the request is held)           changes 2 us before it is read
core, transmit  training request, TRAIN2R flag               ``nd_sync``, 2 bits
receive,        receiver aligned, receiver up                ``nd_sync``, 2 bits
transmit
receive, core   up, fault                                    ``nd_sync``, 3 bits (with transmit up)
transmit, core  up                                           ``nd_sync``
receive, core   CRC error, header error, overflow            ``nd_pulse_sync``, one each
receive, core   checked frames                               ``nd_link_frame_fifo``, 512 x 36 block
                                                             RAM, Gray pointers through ``nd_sync``
core, transmit  frames to send                               ``nd_link_frame_fifo``, 64 x 36 LUT
                                                             RAM, Gray pointers through ``nd_sync``
core, receive   receive buffer reset                         ``nd_reset_sync`` of ``rst_core``
and transmit    and transmit FIFO reset
core, receive   edge clock stop, divider and gearbox         asynchronous primitive inputs, domain
and transmit    resets, domain reset request                 reset through ``nd_reset_sync``
receive, core   heartbeat of the divided receive clock       ``nd_sync``
==============  ===========================================  =====================================

The receive buffer's writer publishes its pointer only up to the last frame with a good CRC-32,
one Gray step per cycle, so the core never sees part of a bad frame. The buffer ends in the
line domains are reset by ``rst_core`` only, which keeps both FIFOs consistent through a reset
of one line domain. Out of context the worst routed crossing path between any two of the three
clocks is 0.9 to 1.3 ns on all four seeds, against clock periods of 6.7 ns and more.

Latency and rate
----------------

Measured at the pins in the ``basic`` test at about half load each way, with the registered core
ports and the transmit rules above (commit 1ad8d9d, ``tb/unit/link/run.sh``). The two figures are
from the Icarus and the Verilator run, whose random traffic differs.

===================================================  ==========  ==============  ==============
Path                                                 Minimum     Mean            Maximum
===================================================  ==========  ==============  ==============
last request bit in to first word at ``rx_valid``    139 ns      198, 196 ns     531, 529 ns
first reply word taken to first reply bit out        141 ns      180, 179 ns     350, 349 ns
first reply offer to first reply bit out                                         922, 923 ns
===================================================  ==========  ==============  ==============

The receive maximum includes waits for ``rx_ready`` (held low 15 % of the cycles in the
test) behind 32-word FILL_DATA messages. A reply is taken only when it can go to the line, so
its wait behind a bulk frame is now in the offer row. When a message was taken whole before its
push (commit ae98757), the taken row read 252 and 249 ns mean and 765 and 766 ns at most. On the
RTL of 47d4537 the ``reply_wait`` test measured 1,330 ns from offer to first bit in Icarus, and
926 and 899 ns now.

A full frame is 74 line words for 128 payload bytes, 259 MB/s of the 300 MB/s line. A stream of
bulk messages (three FLUSH frames to one FILL_REQUEST) reaches 204 and 202 MB/s of payload. The
line idles between two bulk frames only for the start of the second, whose lead of 12 words is
taken while the 20 entries of the first drain. Store-and-forward reached 187 and 196 MB/s.

Implementation
--------------

=========================  =========================================================================
Storage                    Use
=========================  =========================================================================
receive buffer             512 x 36, one DP16KD, written in the receive domain
replay buffer              32 messages x 32 words, two DP16KD, written on acceptance, read on push
replay headers             32 x 32, one DP16KD
transmit FIFO              64 x 36 LUT RAM, so no block RAM output sits in a 150 MHz path
=========================  =========================================================================

The port was synthesized (``synth_ecp5``) and placed and routed out of context with
``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static``. The
gearboxes, ECLKSYNCB, CLKDIVF and DELAYF cells need I/O sites, so the run covers
``nd_link_layer``, everything above the gearboxes, and its gearbox-side ports are plain nets.
The full ``nd_link_port`` with its primitives was synthesized separately and maps to 4 IDDRX2F,
5 ODDRX2F, 5 DELAYF, 2 ECLKSYNCB and 2 CLKDIVF. Targets are a third above the clocks.

With the status flags cleared by the line resets and the receiver's one-bit flags (commit 207d2e7,
``scripts/ooc.sh link 1 2``):

======  ===========  ===========  ===========
Seed    rx_clk       tx_clk       clk_core
        (200 MHz)    (200 MHz)    (125 MHz)
======  ===========  ===========  ===========
1       221.4 MHz    229.4 MHz    136.1 MHz
2       223.7 MHz    236.4 MHz    135.1 MHz
======  ===========  ===========  ===========

Seeds 3 and 4 were not run. The same command on the tree before these changes (cf8f929) gave 207.3, 222.1
and 140.4 MHz on seed 1 and 198.1, 217.8 and 137.7 MHz on seed 2, so its receive clock missed 200 MHz on
seed 2 (da2406a had given 201.5 and 213.5 MHz). The unit takes 1769 LUT4, 264 CCU2C, 36 TRELLIS_DPR16X4
for the transmit FIFO, 1603 flip-flops and 4 DP16KD, against the plan's 2400 LUTs and 6 block RAMs per
port. Before the start-up sequences, the port registers and the received-word slice it had 1334
flip-flops. The register packets named in the plan are not part of this unit.

Reaching these figures took these changes, in this order:

- block RAM outputs feed a register before any logic, and the transmit FIFO moved to LUT RAM
  (the DP16KD clock-to-output alone is 4.3 ns),
- the CRCs are computed in matrix form, one stage after the word is placed, and the CRC-16 of
  the transmitted header in the sequencer stage, so H6 is a plain register,
- the received H6 and CRC-32 comparisons are registered, the low CRC-32 word being compared
  while it is still on the input,
- pointers are converted from Gray code into registers, and emptiness, counts and free space
  are registered,
- acknowledges are checked and applied in two further cycles,
- status levels that cross domains come from registers,
- the receiver's state logic reads one-bit flags kept beside its training, payload and skip
  counters, and a registered "not full" of the receive buffer, instead of comparing them.

Verification
------------

The testbench (``tb/unit/link``) connects one port to the SoC-side link model
``nd_link_peer`` through its pins, with the ECP5 primitive models of ``tb/prims`` and the
transmit and core clocks from two EHXPLLL models fed by a 25 MHz reference. Random replies and
bulk messages go in at ``rsp`` and ``blk``, random host messages go in at the model, and a
scoreboard checks every message on both sides for content, order within its stream (per pool
for host messages) and exactly one delivery. ``rx_ready`` is low 15 % of the cycles and credits
are returned after random delays. Only the ``rst_core`` and ``peer_restart`` tests allow
messages queued before the reset to be missing, and even there nothing may arrive twice or out
of order. ``run.sh`` lints the RTL with Verilator, slang and Icarus, runs every test under Icarus
and Verilator, prints ``N passed, N failed`` and exits non-zero on any failure.

==================  ==============================================================================
Test                Checks beyond the scoreboard
==================  ==============================================================================
startup             one gearbox start-up per direction at power-up, one more for each after a
                    forced retrain, and one more after the forwarded clock stops for 3 us, the
                    last receive reset release after the clock has returned
basic               traffic both ways for 160 us, latency figures
crc                 six frames from the model with a bad CRC-32 and six flipped bits on our
                    transmit lanes: at least 5 CRC errors and 5 NAKs counted, the model sees a
                    NAK and the noise, no request takes over 5 us (recovery by NAK)
header              four single bad headers from the model 20 us apart: at least four header errors
                    counted, no retrain on either side, no request over 5 us; then four bad headers
                    in a row: exactly one retrain
credit              the host holds its credits 30 us: a credit stall is counted and at most 96
                    messages arrive; then the core withholds its credit returns and the model
                    must be held back
clockstop           the model's clock stops for 3 us and 0.8 us in traffic: the link is down
                    within 2 us, exactly one clock loss and at least one retrain are counted
rst_rx, rst_tx      each reset alone for 0.2 us, 3 us and 8 us in traffic, a reply offered in the
                    first cycle after each reset ends, three retrains counted; ``rst_rx`` once
                    more for 8 us during our training tail, once the peer's receiver is up
rst_core            core reset while a reply is being taken and a message waits at ``rx_valid``:
                    nothing shown as transferred during the reset or in the four cycles after,
                    the model sees two TRAIN2R resets (start and reset)
peer_restart        the model restarts its link layer: two ``peer_reset`` pulses
force_retrain       two forced retrains: exactly two retrains counted
withdraw            the core drops its offers while ``link_up`` is low, and four retrains are forced
                    in cycles that would grant a message: the link comes up each time, four retrains
rx_stall            ``rx_ready`` low for 40 us: receive buffer overflow, NAKs, duplicates
bulk_rate           bulk stream alone, payload rate printed
reply_wait          bulk messages back to back with random replies: no reply waits over 1 us from
                    its first offer to the first bit of its frame
stream_gaps         replies miss a word in 25% of the cycles and bulk messages give a word every
                    other cycle: no frame runs dry on the line
drift_fast,         the model's clock 300 ppm fast, 300 ppm slow, and swept from -300 to +300 ppm
drift_slow,         in steps of 50 ppm
drift_sweep
torn_timeout        ten trainings that time out while TRAIN2 is on the lanes, the peer aligned and not
                    up: a second receiver assembles our lanes and finds only TRAIN1 or TRAIN2 while we
                    train, besides the IDLE of a transmit drain, and the peer sees no false reset
torn_restart        the same check over eight each of forced retrains, transmit resets, transmit PLL
                    lock losses and TRAIN1 from the peer during our tail
torn_up             twelve restarts while up and carrying frames (forced retrain, loss of framing, lost
                    received clock): at least 5 messages each way within 10 us of every link-up
NAME@PS             the three torn tests again with STOP at the transmit ECLKSYNCB late by PS
                    picoseconds (0.5, 1, 1.3, 2, 2.7 and 3 edge-clock periods), through a delay in the
                    ECLKSYNCB model
==================  ==============================================================================

In the torn tests every watched transmit restart is also read at the lanes from its first bit, whatever its
alignment: at least 20 words of IDLE before the stop, at most seven bits of IDLE after the restart, then 32 TRAIN1
words at one word boundary and only TRAIN1 or TRAIN2 until IDLE or a frame, and never a word shaped like TRAIN2R
between frames.

In every test a monitor checks the start-up order at the primitives of both directions. The CLKDIVF and DDR element
resets may fall only while STOP is high and the edge clock has had no edge for 10 ns, STOP may fall only after
every one of those resets, and the domain reset may fall only after that. A domain release counts as a start only
when a legal reset release came before it. At the end no primitive model may have flagged a reset released while
its clock ran. A second monitor checks that each time the peer goes up it has received a good frame from the port
since its receiver went up, or receives one within 2 us, and the summary line gives the longest wait. Over every
test in both simulators the longest was 380 ns (commit aaf1fec).

A second testbench (``tb_prims``) checks the primitive models on their own: PLL output
frequencies, the CLKOS phase offset and the lock delay, DELAYF taps, a serializer to
deserializer loopback that must find the nibble boundary by bit slips after a start with the edge clock
stopped, the ODDRX1F halves, the CLKDIVF alignment slip, the ECLKSYNCB stop, and that a reset released while the
edge clock runs is flagged by the CLKDIVF, IDDRX2F and ODDRX2F models and shifts the divided clock by one edge
clock period. It found the first CLKDIVF model swallowing two
edge clock cycles instead of one.

Every check was seen to fail on a planted bug, each in a copy of the tree. The rows from the wrong start-up
order on are planted again by ``run.sh planted``:

=======================================================  ==================================================
Planted bug                                              Failing check
=======================================================  ==================================================
messages behind the expected seq delivered               rx_stall scoreboard (duplicates)
reply credit ignored                                     credit: 160 messages while 96 credits were held
low CRC-32 word not compared                             crc: 2 CRC errors counted; Verilator lint
no NAK for a bad CRC-32                                  crc: 0 NAKs for 6 broken frames
peer reset not applied                                   peer_restart: no pulses, messages never arrive
``rsp_ready`` not gated by ``rst_core``                  rst_core: transfer shown during reset
clock loss never declared                                clockstop: link still up 2 us after the stop
header error event removed                               header: 0 header errors counted
TRAIN2R never sent                                       rst_core: model saw no TRAIN2R
``force_retrain`` ignored                                force_retrain: 0 retrains
credit stall event removed                               credit: no stall counted
``rx_last`` one word early                               basic: wrong beat, scoreboard
transmit tail never ends                                 basic: link did not come up
one CRC-16 matrix column wrong                           basic: check codes differ from the worked frame
junk after a bad header counted word by word             header: four retrains here and at the peer
grant allowed in the last up cycle                       withdraw: reply accepted while the link is down,
                                                         replies out of order
syntax error                                             all three lints and both builds
STOP high only around the resets, so the edge clock      startup: edge clock restarted with a gearbox reset
restarts with the divider and gearboxes in reset         still asserted
divider and gearbox reset asserted again after the       startup: reset released while the edge clock runs,
edge clock restarts                                      flagged by the models as well
domain reset released with the gearbox resets            startup: two receive starts at power-up
no gearbox restart at a retrain                          startup: one start each after the retrain
``rsp_ready`` cleared synchronously by ``rst_core``      rst_core: assertion, transfer during the core reset
receiver writes its buffer while held                    rst_rx: assertion, frame written in reset
start of frame placed during training and reset          rst_tx: assertion, frame sent in reset
receiver status flags cleared only on a clock edge       rst_rx: peer up for 2 us without a frame
transmit tail and up state blind to the receiver         rst_rx: peer up for 2 us without a frame
TRAIN2 in the transmit drain                             torn_restart: drain of 0.25 words, TRAIN2 held
TRAIN1 in the transmit drain                             torn_timeout: drain of 0.50 words
drain one word past the restart                          torn_timeout: IDLE after the restart, 9 zero bits
drain until the domain reset is released                 torn_restart: no TRAIN1 in the first 135 bits
=======================================================  ==================================================

Not covered: the transmit underrun path (the FIFO never ran dry), dynamic DELAYF moves, lane
skew between lanes, bit errors inside the training sequence, and hold timing, which the
out-of-context run does not report. The receive alignment lock has no check against a lane
that locks on a rotated pattern of payload data; a training attempt that cannot finish is
abandoned after 40 us instead.

SoC-side link model
-------------------

``nd_link_peer`` is a behavioural host end for Icarus 13 and Verilator (``--binary --timing``).
It drives the FPGA's receive lanes and a centre-aligned forwarded clock from its own bit clock
(parameter ``BIT_NS``, drift set by ``START_PPM`` or at run time), samples the FPGA's lanes on both
edges of the FPGA's forwarded clock, and implements training, framing, both CRCs (written
bit-serially, independent of the RTL), sequence numbers, acknowledges, NAKs, replay and credits
by the rules above. It keeps one send queue per FPGA pool and sends the oldest message whose
pool has credit, so a pool without credit never blocks the others, except that a REFERENCE or
LANDED never overtakes an older one waiting in another pool, because the host's changes must
cross the link in token order. Its own receive pools are parameters (32, 32, 64) and are freed
as soon as a message is received. The number of frames it leaves unacknowledged is set at run
time (32 by default, up to 127), so a test can exhaust the FPGA's completion pool.

=====================================================  =========================================
Task or variable                                       Use
=====================================================  =========================================
``send(type, sub, tag, len, payload[1023:0])``         queue a message, word i in bits 32i+31:32i
``receive(type, sub, tag, len, payload, arrival)``     next message, blocking; arrival in ps
``queued()``, ``unacknowledged()``                     messages waiting, frames unacknowledged
``corrupt_next_crc()``, ``corrupt_next_header()``      break the next message frame
``corrupt_headers(n)``                                 break the headers of the next n frames
``stop_clock(ns)``                                     hold the forwarded clock low, blocking
``hold_credits(bit)``                                  freeze our advertised limits
``restart()``                                          link layer reset, retrain with TRAIN2R
``set_ppm(real)``                                      bit clock offset
``sent_log``, ``sent_log_time``                        last bit of each first transmission, ps
``replay_log``, ``replay_log_time``                    last bit of every replayed frame, ps
``acked_log``, ``acked_log_time``                      each message once acknowledged, with the
                                                       time of its first transmission
``stat_*``                                             CRC and header errors, NAKs, replays,
                                                       retrains, duplicates, TRAIN2R seen
=====================================================  =========================================

A received message is stamped with the time of the first bit of its SOF at the pins, and a sent
message with the time its last CRC bit is driven. Both are for latency measured at the pins.

The model skips the same 66 words after a bad header as the port does. It counts one more
because it checks H6 on the word itself, where the port drops one word while its comparison is
registered.

Primitive models
----------------

``tb/prims`` holds behavioural simulation models, written from the primitives' documented
behaviour with the port names of Yosys's ECP5 ``cells_bb.v``. They are never synthesized.
Where the documents leave a detail open, the models choose as follows.

=============  =================================================================================
Model          Behaviour
=============  =================================================================================
IDDRX2F        samples D on both ECLK edges, closes a word every fourth sample, Q0 first in
               time, words taken on SCLK rising; ALIGNWD high at a SCLK edge holds the word
               boundary back by one bit; RST falling within 10 ns of an ECLK edge sets
               ``release_error`` and moves the word boundary by two bits
ODDRX2F        word taken on SCLK rising, D0 leaves from the next ECLK falling edge, one bit
               per ECLK edge; RST falling within 10 ns of an ECLK edge sets ``release_error``
ODDRX1F        D0 in the high half of SCLK, D1 in the low half
ECLKSYNCB      STOP taken while the clock is low, no short pulses
CLKDIVF        ``DIV "2.0"`` only, CDIVX toggles on CLKI rising; an ALIGNWD rising edge swallows
               one CLKI cycle; RST falling within 10 ns of a CLKI edge sets ``release_error`` and
               swallows the first CLKI edge
DELAYF         25 ps per tap, 128 taps, ``USER_DEFINED`` starts at ``DEL_VALUE``, other modes at 0;
               LOADN low reloads, a MOVE rising edge steps (DIRECTION 0 adds delay), CFLAG at
               either end; transport delay
EHXPLLL        VCO = CLKI / CLKI_DIV x CLKFB_DIV x divider of the feedback output; each output
               divides the VCO; phase against CLKOP is (CPHASE - CLKOP_CPHASE) + (FPHASE -
               CLKOP_FPHASE) / 8 VCO periods; LOCK after ``SIM_LOCK_CYCLES`` (model only, 64)
               reference periods within 0.1 %, low when the reference stops for two periods or
               RST is high; outputs low until lock; dynamic phase, STDBY and ENCLK not modelled
=============  =================================================================================

Edge times of the PLL outputs and of the model's bit clock are computed absolutely, so the 1 ps
time precision never accumulates into a frequency error.
