# Hub timing: registered decisions between the hub's units

In the whole image the shards are placed in their regions and the hub is left free, so it spreads over about
31 rows. Both routed seeds of run 5 failed the core clock on one hub path, from `session_open` through the
port's slot and mode logic and its FILL_DATA valid into the fill unit's `forward_void` and the clock enable of
`fill.stored` (11.3 ns, 9 ns of it routing). Alone, the hub at a5fdb04 had its worst path from the ordering
queue's `clearing` flag into the same enables:

```
Info:   clk-to-q  0.40  0.40 Source g_order[0].order.clearing_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.87 Source fill.stored[13]_TRELLIS_FF_Q.CE
Info: 1.84 ns logic, 6.03 ns routing
```

The hub's units talk through handshakes, and several of them decided a wide enable from another unit's
flops through four to eight LUT levels. Placed together in the out-of-context run this costs little, but in the
image each such path crosses the hub's spread. We counted the LUT levels from every flop to every flop, RAM
write enable and address of another unit in the synthesized netlist, cut the worst one, placed the hub alone,
and repeated with the new worst path.

## Changes

Every added cycle is checked in simulation by an assertion in the RTL, and each assertion has a planted fault
in `tb/unit/hub/run.sh` that must stop the run with its message.

| path | change | added cycle | assertion (planted fault) |
|---|---|---|---|
| ordering queue `clearing` to the port's ready, its FILL_DATA valid and `fill.stored` | the port registers the hold, set by the reset | first beat after a reset | the hold never rises outside reset (`hold_reset_value`) |
| port mode (`mode_held`, class, length) to the FILL_DATA valid | a flag set as the beat enters the input register says whether it belongs to a FILL_DATA message | none | the flag equals the mode of the beat (`fill_flag_mode`) |
| FILL_DATA valid to the 64 enables of `fill.stored` | a chunk is stored a cycle after its last beat, and its shard stays locked until then, so no other beat is judged while the chunk is neither stored nor marked | one per chunk | no chunk is stored after its shard was unlocked (`store_after_unlock`) |
| `link_up` to the fill scanner and its FILL_REQUEST offers | registered beside the scanner; an offer is shown only while the registered view is up | after a link change | the view is `link_up` of the cycle before (`fill_port_view`) |
| parked-row room and session to the port's ready and the 61 input register enables | the ready no longer waits on them, because a request or dereference is taken whether it is kept or dropped | none | none needed, same function |
| writer's unreserve to the reply queue's reservation count | registered in the reply queue; the space is kept a cycle longer | one for the room flags | the count equals the count with the unreserve applied in its own cycle (`unreserve_dropped`) |
| ordering queue's claim state to the loader's pick | `issue_want` is a flop set from the engine's next state | none | it equals the claim state (`claim_after_grant`) |
| ordering queue's state-write priority to the writer's state phase | the answer to the writer's state request is registered, and the request is held off while the writer sees it | one per decrement result | no request is written twice (`state_answer_late`) |
| one merged copy of the registered `link_up` and of the hold, driving the fill, reply and flush logic | each copy is kept in synthesis (`keep`) so it is placed beside its loads | none | covered by the port-view assertions |

The reply and bulk valids on the link side now leave flops. Each reply queue and each flush sender registers
`link_up` and uses that view throughout, and `rsp_valid` and `blk_valid` are registered from the next state of
the output word, the message state and `link_up`. A message not yet started can therefore still be offered in
the first cycle after `link_up` falls. The link port grants no message in its last up cycle and holds its ready
low while down, except to finish a message whose first word was taken (Host link, "Link state"), so
that offer is never taken, and the message is offered again from its header when the port is back. The hub
testbench's link side now behaves the same way: its ready is low while the link is down except within a
started message, and it reports a message offered while down from the second cycle on. The reply queue's and the
flush sender's registered valids are each checked against their state (`reply_valid_fetch`, `block_valid_fetch`),
and their views of `link_up` as in the fill (`reply_port_view`, `block_port_view`).

## Results

Each row is `scripts/ooc.sh hub 1 2` on the commit named, side by side with other work on the machine (load
average 18 to 34 on 15 cores). LUT4 and flops are from the synthesis of the same run.

| commit | change | seed 1 MHz | seed 2 MHz | LUT4 | flops |
|---|---|---|---|---|---|
| a5fdb04 (before, from the earlier record) | | 127.10 | 128.25 | 10,631 | 10,835 |
| 8b809dd | port hold and fill flag, fill's port view, registered reply and bulk valids | 123.76 FAIL | 131.60 | 10,646 | 10,840 |
| cc2cdcb | pending chunk store, port ready without the room checks, registered unreserve | 140.45 | 129.57 | 10,695 | 10,844 |
| 2f957ac | registered claim and state answer in the ordering queue | 135.15 | 129.38 | 10,636 | 10,848 |
| c7a1a70 | registered copies kept apart | 132.33 | 133.46 | 10,638 | 10,853 |
| fee3334 (final RTL) | writer field decoded after its register | 134.63 | 136.44 | 10,644 | 10,835 |

The worst paths of the first runs crossed units: the writer's unreserve into the reply queue's count (8b809dd,
seed 1), the ordering queue's state-write priority into the writer's state phase (cc2cdcb, seed 2), and one
merged registered `link_up` at a reply queue driving the flush sender's buffer states across the hub (2f957ac,
seed 2, 2.50 ns on its first route). On the final RTL both worst paths lie inside one ordering queue, from the
engine into the write enable of its parked-row state RAM and from the row register into the read step:

```
seed 1: Info:   clk-to-q  0.40  0.40 Source g_order[1].order.engine_TRELLIS_FF_Q_1.Q
seed 1: Info:      setup  0.27  7.43 Source g_order[1].order.landed_state_ram.0.3$DPRAM_COMB3.WRE
seed 1: Info: 1.92 ns logic, 5.51 ns routing
seed 2: Info:   clk-to-q  0.40  0.40 Source g_order[1].order.row_TRELLIS_FF_Q_7.Q
seed 2: Info:      setup  0.00  7.33 Source g_order[1].order.read_step_TRELLIS_FF_Q_2.DI
seed 2: Info: 2.02 ns logic, 5.31 ns routing
```

Counted in the synthesized netlist, the deepest path from one unit's flop into another unit's enable fell from
8 LUT levels (both ordering queues' `clearing` and both ports' `mode_held` into the 40 enables of
`fill.stored`) to 8 levels into the 12 flops of the flush sender's buffer states, from the top level's
registered port enable, and 7 from the fill's offer flags (see below).

We traced every message at the hub's link side in the hub unit testbench, on the RTL before (718778a) and on
the final RTL, with the same testbench. Up to the 256 back-to-back DONEs of `test_parked_full`, 1,461 of 1,504
messages left in the same cycle, 40 one cycle later and 2 NOTICE messages changed places. All of these lie within
2,400 cycles of the reset or within 15 cycles of a link coming back up, except in `test_landed_order`, where the
two requests behind the -1's DONE leave one cycle later and the REFERENCE's RELEASE four cycles later. In a
series of DONEs each one adds a cycle, because the writer waits a cycle longer for the ordering queue's answer.
After that series the stress test's random traffic follows a different course, so the messages cannot be paired
one by one (5,758 before, 5,767 after, every test passing). The same trace on bc0c125, before the state answer
was registered, matched to the end: 5,714 of 5,758 in the same cycle and the others within the same reset and
link-up windows. A cached lookup that waits behind no decrement result is not delayed, so the table in the
specification stands.

| check | commit | result |
|---|---|---|
| `scripts/lint.sh` | fee3334 | clean (slang, Verilator, Icarus) |
| `JOBS=1 tb/unit/hub/run.sh` | fee3334 | 536 passed, 0 failed: Icarus 252, Verilator 252, stress seeds 2 and 3 10 each, 11 planted faults each caught with its message, lint |
| `JOBS=2 tb/top/run.sh ci` | fee3334 | 21 passed, 0 failed, the link port's assertions included |
| `scripts/ooc.sh hub 1 2` | fee3334 | 134.63 and 136.44 MHz, 10,644 LUT4 |
| hub testbench with the reply's valid ignoring `link_up` and its two assertions removed (scratch copy) | fee3334 | 187 lines "offers a message while down", so the changed testbench check can fail |

The planted fault `fill_flag_first_beat` (the fill flag computed with the beat's own first flag instead of the
next one) was tried first and not caught: the link repeats a message's type on every beat, so the flag came out
the same, and we planted a fault in the mode instead.

## Not run or open

- The 135 MHz target is met on seed 2 (136.44 MHz) and missed on seed 1 by 0.4 MHz (134.63 MHz). Both worst
  paths now lie inside an ordering queue, which this round left as it was apart from its two registered
  outputs.
- Paths between units with more than three LUT levels remain on the flush side: the flush sender's start
  decision reads the fill's FILL_REQUEST offer (7 levels into the buffer states) and the top level's port enable,
  which combines the registered enable with `link_up` and `peer_reset` in the same cycle (8 levels). Making the
  buffer state change a cycle after the start needs a guard against the other port starting the same buffer in
  between, and it was not done.
- The link-side paths into the hub still start at the link's ready flops (`blk_ready` through the flush
  sender's fetch into its page buffer address, `rsp_ready` into the reply queue's next valid), and the 320-bit
  enables of the shard-side input slices follow the shard's valid through one LUT. Both are outside the hub's
  own units, and the slice is shared with the shard.
- The whole image was not placed and routed with this RTL, so the effect on the core clock in the image is
  not known.
- The planted faults run only in Verilator. `tb/unit/link/run.sh` was not run, since the link is unchanged.
