# Event counts across a port loss

`doc/registers.rst` names dispatcher events 4 and 3 "FILL_REQUEST sent" and "flush sent again", and the top-level
register test compares the counters with the messages that the SoCs received. We take a message as sent when its
port takes its last word, because the link layer delivers it from then on, across a retrain. The register map now
says so, and that a dropped FILL_REQUEST is not a fill requested again.

## Cause

- The fill unit counted a FILL_REQUEST when the flush unit's sender took the offer into its output register. If
  the port went down before taking the word, the sender dropped it, but the fill unit had already marked the entry
  sent. The scanner then requested the fill again on the other port with a new tag, so one message on the wire
  counted twice as sent and once as requested again.
- The flush unit counted a flush sent again when a shard took the re-send request. A copy whose flush is
  acknowledged before the copy leaves is dropped in the hub (after the stream, event 14, or from its buffer), so
  the counter could exceed the copies sent.
- Flush sent (event 5) was already counted at the last word of the fourth frame and needed no change. FLUSH_ACK
  passed to its shard (event 11) is a handshake with the shard, which is the event itself.
- Shard event 7 was `acc_uncorrectable || giveup_pulse`, one pulse for a give-up and an uncorrectable word in the
  same cycle.

## Fix

- The sender reports `request_sent` when the port takes a FILL_REQUEST word and `request_dropped` when it gives one
  up because its port went down. The fill unit holds the offer meanwhile, counts event 4 on `request_sent`, and
  marks the entry sent only then. A dropped request leaves the entry waiting with its tag, and the scanner offers it
  on the other port as for an offer lost before it was taken.
- Event 3 counts the images that end on a port from a buffer holding a copy, 0 to 2 a cycle.
- The shard keeps a 2-bit count of owed event 7 pulses, saturating at 3, so both sources of one cycle are counted.

## Tests

Hub unit test, two new cases in `test_event_counts`:

- A FILL_REQUEST is shown to a port whose link side does not take it, and the port goes down. The request must
  leave on the other port, the fill must complete there, event 4 must equal the FILL_REQUESTs taken, and event 2
  must not move.
- The shard takes a re-send request but streams the copy only after the acknowledgement of the original. The copy
  must be dropped (event 14), and event 3 must equal the copies seen at the ports.

Copies are now counted at the ports, as images whose bucket and version an earlier image carried, and the
stress test compares event 3 with them. The coincidence case makes copies end on both ports in one cycle.

Shard unit test: with `+eventpair=1` the testbench forces `acc_uncorrectable` high in each cycle of a give-up, and
every run compares the event 7 pulses with the uncorrectable words and give-ups raised at the two sources.

| result | f2f56e4 | fixed |
|---|---|---|
| FILL_REQUEST lost with its port: counted sent / sent / requested again | 2 / 1 / 1 | 1 / 1 / 0 |
| copy cancelled by its acknowledgement: counted / sent | 1 / 0 | 0 / 0 |
| `tb_hub +only=event_counts` (Verilator) | 27 passed, 3 failed | 30 passed |
| event 7 with a forced word in the give-up (`+requests=300 +seed=3 +ecc=1 +eventpair=1`) | 8 counted, 9 raised | 9, 9 |
| `JOBS=3 tb/unit/hub/run.sh` | | 597 passed, 0 failed (8 min 29 s) |
| `PLANTED_JOBS=3 tb/unit/shard/run.sh` | | 96 passed, 0 failed (16 min 22 s) |

The hub unit run has 597 checks where main had 571: twelve more in each of its two simulator runs and two planted
faults. `request_counted_at_offer` and `copy_counted_at_request` count at the offer and at the re-send handshake
again, and the new cases catch both. `request_count_or` and `resend_count_or` follow their rewritten lines. The
shard run adds `verilator_uncorrectable_with_give_up`, its planted-fault baseline and `uncorrectable_event_or`,
which puts the OR back and is caught with `uncorrectable error events: 8 counted, 9 raised (1 with a forced word)`.

## Top level

`JOBS=3 tb/top/run.sh ci` passes 22 of 22, each record passing the model check. The register test compared
FILL_REQUEST sent exactly across its retrain and clock loss before, and now compares flush sent and flush sent again
exactly (30 and 1 in the CI run, 654 and 1 at 1,500 operations). With a copy of the hub that counted only port 0's
images and every image as a copy, it failed on both (`flushes sent reads 57, expected 113`, `flushes sent again
reads 113, expected 1`). No FILL_REQUEST was dropped by a port in either run, so the top level does not reach the
case fixed here. Holding host 1's credits for 30 or 150 us before its retrain did not reach it either, and we did
not find out why, so that stimulus was not kept.

## Timing

`scripts/ooc.sh hub 1 2` meets 125 MHz on both seeds. The worst paths are in the ordering queue (seed 1, the LANDED
check into the landed-state RAM's write enable) and the port input (seed 2), away from the changed logic.

| hub alone | seed 1 | seed 2 | LUT4 | CCU2C | flops |
|---|---:|---:|---:|---:|---:|
| main (`runs/event-counts.md`) | 132.64 MHz | 133.80 MHz | 9,906 | 614 | 9,785 |
| fixed | 130.94 MHz | 139.06 MHz | 9,986 | 614 | 9,785 |

```
seed 1: Info: Max frequency for clock 'clk': 130.94 MHz (PASS at 125.00 MHz)
seed 2: Info: Max frequency for clock 'clk': 139.06 MHz (PASS at 125.00 MHz)
```

## Not checked

- The shard alone was not timed. The change adds a 2-bit count beside the event flops, away from the delta path
  that limits it.
- The case in which an acknowledgement arrives while a copy waits in a page buffer and is its port's registered
  pick was only read, not simulated. There the hub keeps the copy and sends it, where the specification says an
  acknowledgement before the copy's first frame cancels it. Such a copy is counted as sent again, since it leaves.
- A message that its port took is counted even when the peer then resets its link layer and discards it.
