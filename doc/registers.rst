Register map
~~~~~~~~~~~~

The registers sit in the 25 MHz management domain and are reached by register packets from either link.
Addresses are byte addresses of 32-bit registers in a 16-bit space. Bits not listed read 0 and ignore writes, and
so do addresses not listed. Configuration registers are 16 bits wide.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 10 12 32

   * - Address
     - Name
     - Width
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ID
     - 32
     - RO
     - 0x4E443031
     - "ND01"
   * - 0x0004
     - REVISION
     - 32
     - RO
     - 0x00010000
     - image revision, major in bits 31:16
   * - 0x0008
     - SESSION
     - 16
     - RW
     - 0
     - session in force. The first write after a core reset sets it and enables the shards. Later writes are
       ignored until the next core reset
   * - 0x000C
     - CONTROL
     - 16
     - RW
     - 0
     - see below
   * - 0x0010
     - EPOCH_PERIOD
     - 16
     - RW
     - 100
     - microseconds after which an open epoch with a change is closed. 0 closes an epoch at its first change
   * - 0x0014
     - DIRTY_THRESHOLD
     - 16
     - RW
     - 64
     - pages changed in the open epoch that close it. 0 turns the threshold off
   * - 0x0018
     - FLUSH_TIMEOUT
     - 16
     - RW
     - 200
     - microseconds before an unacknowledged flush is sent again
   * - 0x001C
     - FILL_TIMEOUT
     - 16
     - RW
     - 200
     - microseconds before an incomplete fill is requested again
   * - 0x0020
     - STATUS
     - 14
     - RO
     - see below
     - link, PLL and channel state
   * - 0x0100 + 0x20p + 4i
     - PORT_COUNTER
     - 32
     - RO, write clears
     - 0
     - port p (0, 1), event i (0 to 7)
   * - 0x0200 + 0x20s + 4i
     - SHARD_COUNTER
     - 32
     - RO, write clears
     - 0
     - shard s (0 to 3), event i (0 to 7)
   * - 0x0300 + 4i
     - HUB_COUNTER
     - 32
     - RO, write clears
     - 0
     - dispatcher event i (0 to 15)
   * - 0x0400
     - ERROR_LOG_COUNT
     - 5
     - RO
     - 0
     - entries held, 0 to 16
   * - 0x0404
     - ERROR_LOG_POP
     - 32
     - RO, read pops
     - 0
     - the oldest entry, which the read removes. Reads 0 when the log is empty

A write to SESSION, EPOCH_PERIOD, DIRTY_THRESHOLD or a time-out reaches the core within a few microseconds. The
core applies a new epoch period or threshold to the open epoch and a new time-out to the next one started.

CONTROL
^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Function
   * - 1:0
     - force a retrain of port 1:0. Write 1 for one retrain. Reads 0
   * - 4
     - core reset. Held for 64 management cycles (2.56 us) after the write, then cleared by itself, because the
       packet that would clear it has to pass through the core
   * - 11:8
     - SDRAM channel 3:0 reset, held while set
   * - 13:12
     - receive-side reset of port 1:0, held while set
   * - 15:14
     - transmit-side reset of port 1:0, held while set

A host that holds the receive or transmit reset of its own port cuts itself off, and must clear it from the other
port.

STATUS
^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Function
   * - 1:0
     - port 1:0 up
   * - 4:2
     - PLL locked: bit 2 core, bit 3 transmit left, bit 4 transmit right
   * - 11:8
     - SDRAM channel 3:0 initialized and out of reset
   * - 12
     - core in reset
   * - 13
     - shards enabled (SESSION written since the last core reset)

Counters
^^^^^^^^

Counters are 32 bits and saturate at 0xFFFFFFFF. A write of any value clears the counter. A management reset
clears all of them. An event reaches its counter within 10 us, except while nearly every event fires in every
cycle, when a counter can wait up to 960 core cycles (10.24 us) for its next update.

.. list-table:: Port events
   :header-rows: 1
   :widths: 10 90

   * - i
     - Event
   * - 0
     - frame with a CRC error
   * - 1
     - header check error
   * - 2
     - negative acknowledgement sent
   * - 3
     - replay started
   * - 4
     - retrain
   * - 5
     - duplicate frame dropped
   * - 6
     - receive clock lost
   * - 7
     - transmit held for want of credit

.. list-table:: Shard events
   :header-rows: 1
   :widths: 10 90

   * - i
     - Event
   * - 0
     - a request's directory read claims a cached page (a request replayed from the start counts again, one handed
       the page by the request before it does not)
   * - 1
     - miss that starts a fill
   * - 2
     - entry inserted
   * - 3
     - REFERENCE answered FULL
   * - 4
     - snapshot taken
   * - 5
     - stale FLUSH_ACK dropped
   * - 6
     - corrected memory error
   * - 7
     - memory error: an uncorrectable word read (a word read twice counts twice), a fill given up, or a fill that
       fails its check

.. list-table:: Dispatcher events
   :header-rows: 1
   :widths: 10 90

   * - i
     - Event
   * - 0
     - FILL_DATA with a stale tag dropped
   * - 1
     - LANDED for a row not in state PARKED dropped
   * - 2
     - fill requested again
   * - 3
     - flush image sent again that went out to a port (four FLUSH messages)
   * - 4
     - FILL_REQUEST sent
   * - 5
     - flush image sent (four FLUSH messages), images sent again included
   * - 6
     - malformed message dropped
   * - 7
     - request or dereference dropped for want of room (the host overran its credits)
   * - 8
     - RELEASE sent
   * - 9
     - FAILED sent
   * - 10
     - DONE sent
   * - 11
     - FLUSH_ACK passed to its shard
   * - 12
     - FILL_DATA chunk received twice dropped
   * - 13
     - NOTICE sent, one for each port it is sent on
   * - 14
     - flush image dropped before sending (an image taken off the stream or out of its page buffer to let
       copies pass is sent later and not counted here)
   * - 15
     - FREED sent, one for each port it is sent on

Events of both ports are counted together in the dispatcher counters. Every FILL_DATA message is one event, so
a fill that is requested again because its port went down before the SoC answered counts once as requested again
and can add up to four stale FILL_DATA events, one for each chunk of the old request that reaches the FPGA after
the retrain. The refill after an uncorrectable error is a FILL_REQUEST sent but neither a miss nor a fill
requested again.

Error log
^^^^^^^^^

The log holds up to 16 entries in arrival order. An event selected for logging (by default only the memory
error of each shard, event 7) adds an entry when it is counted, unless the log is full, in which case
the entry is lost but the counter still counts. An entry is:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:24
     - source: 0x10 + p for port p, 0x20 + s for shard s, 0x30 for the dispatcher
   * - 23:16
     - event index i
   * - 15:0
     - the counter's value after the event, low 16 bits

While the log holds an entry, both ``alert_n`` pins are asserted. ``alert_n[p]`` is also asserted from a core
reset until NOTICE(core reset) has been sent on port p.
