# Dispatcher event counts

The full-length run of 18a85e3 failed its record check at the last counter read. Counter 0x0310 (FILL_REQUEST
sent) read 98,167 while the record held 98,183 FILL_REQUEST messages, every one distinct and sent well over
10 us before the read, and the hub counter in the run's own summary agreed with the register. The dispatcher
had counted 16 fewer than it sent.

## Cause

The fill and flush units each reported an event as one bit, the OR over the ports or shards that raised it in
that cycle. Two events raised together therefore became one pulse. The hub's pulse stage already kept an owed
count for events that each port raises on its own wire, but these four reached it on the first wire only:

| event | source | raised together by |
|---|---|---|
| 3, flush sent again | `nd_hub_flush`, `\|(resend_valid & resend_ready)` | up to four shards taking a held re-send request |
| 4, FILL_REQUEST sent | `nd_hub_fill`, `\|(offer_taken & offer_valid)` | both ports taking an offer |
| 5, flush sent | `nd_hub_flush`, `\|image_end` | both ports ending an image |
| 11, FLUSH_ACK passed to its shard | `nd_hub_flush`, `\|(shard_ack_valid & shard_ack_ready)` | nobody today, because the acknowledgement state machine holds one at a time |

The other twelve dispatcher events come from one source a cycle (the fill scanner and forwarders, the stream
lock) or from one source per port on separate wires (ordering queues, port inputs, reply queues and the writer's
FREED), and those were already counted in full. The port and shard counters in `nd_regs` take one pulse per cycle
per event. We read their sources and found no event built from two handshakes, except shard event 7, which is
`acc_uncorrectable || giveup_pulse`. A fill given up in the background can in principle end in the cycle in
which a foreground read reports an uncorrectable word. We left it alone and did not test it.

## Fix

The fill unit now reports the number of offers taken in the cycle (0 to 2), and the flush unit the number of
image ends (0 to 2), re-send handshakes and acknowledgement handshakes (0 to 4). The pulse stage registers a
3-bit count per event instead of the two port bits, and each owed count takes the whole number, gives back one
pulse a cycle and saturates at 7 as before. The register stage between the units and the pulses is unchanged.

## Test

`test_event_counts` in the hub unit testbench makes each coincidence happen and compares the counters with the
messages and handshakes seen at the hub's edges:

- Both ports owe a NOTICE (a peer reset) while their reply outputs are held, two shards ask for fills, and the
  NOTICEs are released together, so both FILL_REQUEST offers are taken in one cycle.
- Four images are sent with the testbench holding the last beat of each until the other port also shows one.
- The four re-send requests after the time-out are held until all are waiting, then taken together.

The test also checks that each coincidence was reached, reading the hub's offer and image-end signals. The
stress test now compares the same four counters with what it saw over the whole run.

| result | main (d6b8991) | fixed |
|---|---|---|
| FILL_REQUEST counted / sent | 1 / 2 | 2 / 2 |
| flushes counted / sent | 6 / 8 | 8 / 8 |
| re-sends counted / asked | 1 / 4 | 4 / 4 |
| `test_event_counts` checks | 15 passed, 3 failed | 18 passed |
| `tb/unit/hub/run.sh` | | 571 passed, 0 failed |

The stress comparison passed on main at seeds 1, 2 and 3, so random back-pressure alone does not reach these
coincidences. It was seen to fail with one port's image ends dropped (`counted 31/32/3/63, seen 31/63/3/63`).
Three planted faults in `tb/unit/hub/run.sh` put the OR form back for events 3, 4 and 5, and each is caught by
the new test. Event 11 has no planted fault, because no stimulus raises two acknowledgements in one cycle.

## Timing

The hub alone (`scripts/ooc.sh hub 1 2`) meets 125 MHz on both seeds. The worst paths on both seeds are in the
ordering queue (`free_map` into `group_free`, and `marker_due_q` into the marker RAM's address), far from the
event logic, so we take the change in speed to be placement noise. Both rows were run with the same tools.

| hub alone | seed 1 | seed 2 | LUT4 | CCU2C | flops |
|---|---:|---:|---:|---:|---:|
| main (d6b8991) | 139.82 MHz | 136.54 MHz | 9,927 | 614 | 9,773 |
| fixed | 132.64 MHz | 133.80 MHz | 9,906 | 614 | 9,785 |

```
seed 1: Info: Max frequency for clock 'clk': 132.64 MHz (PASS at 125.00 MHz)
seed 2: Info: Max frequency for clock 'clk': 133.80 MHz (PASS at 125.00 MHz)
```

## Top level

`JOBS=3 tb/top/run.sh ci` passes 22 of 22, each record passing the model check. `tb/top/run.sh load_short`
(seed 1) fails only on its known 4 us check, with the same figures as before (8 of 2,865 cached lookups over
4 us, maximum 6.815 us) and a passing model check. Neither reads the hub counters against the record, so the
top level does not test the fix.

## Not checked

- We did not run the full-length run again, so the 16 missing FILL_REQUESTs of 18a85e3 are explained by
  inspection and by the unit test, not by a new record.
- FILL_REQUEST is counted when the sender takes the offer. If the port goes down before the message's word is
  taken, the count still rises, and the fill is then requested again on the other port. Across a port loss
  the counter can therefore exceed the messages on the wire. We did not change this.
- Shard event 7 (above) is not tested for coincident sources.
