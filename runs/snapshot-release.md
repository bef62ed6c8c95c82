# Snapshot release before the slot write

On f2f56e4 a snapshot held its page from its claim to the end of its snapshot-slot write, 4.7 to 5.3 us, of which
2.2 to 2.7 us was the slot write (`runs/port-loss-seed3.md`, `runs/lookup-latency-seed2.md`). A REFERENCE of the
page parked on it (WAIT_SLOT), and every later request of the page chained behind. The slot write touches neither
the live page nor any key's delta parts, so the claim was longer than the rule needs. The rule is stated in fb07657,
the pipeline model in e52a8f5, the RTL in 0239825 and the unit run's seed change in 197a4e0. Every gate below ran
on 197a4e0 unless a row says otherwise.

## Rule

- A snapshot holds its page from the claim until the image is built in the image area and every key's pending part
  has been moved into its in-flight part.
- It then writes FLUSHING (or EVICT_FLUSH) and the in-flight record, ends the claim and wakes the page's waiters
  (B_END_DIR_MOD, then the new B_SNAP_WAKE).
- The slot write follows without the claim (B_PAGE_WR), and the flush is offered to the hub in the cycle its last
  burst is confirmed. The sequencer goes idle only then.
- A change applied during the slot write goes to the live page and the pending part, so the next snapshot carries
  it. The chained snapshot of a removal keeps its claim to the end of its slot write, because its epoch, in-flight
  and FREED updates follow that write.

## Readers of the slot and rules that leaned on the claim

We read every path that could meet the page or its slot between the release and the offer:

- The re-send (B_RSD_START, then B_PAGE_RD of the slot) and the rebuild that follows an unreadable slot are
  background choices, taken only from B_IDLE. The hub asks for a re-send only of a flush it was offered.
- A merge needs a matching acknowledgement, which needs the offered flush. The in-flight record is valid a slot
  write earlier than before, and the acknowledgement and re-send searches (with their `ack_opened` and
  `rsd_opened` assertions) see it as a new entry, which no acknowledgement or re-send can name yet.
- A request that meets an uncorrectable word on the page during the slot write starts the refill, since
  `fg_refill_q` tests only the background claim. Its save, drop and fill steps are background choices after the
  offer, and the drop of a FLUSHING page waits for the acknowledgement as before.
- Eviction marks the page EVICT_FLUSH, and the page is replaced only after its merge.
- The uncorrectable-error abort (B_ABORT_*) comes only from the page read, before the release.
- `replay_near` and the claim test gate claims only. The slot write needs none, and the sequencer claims nothing
  until it is idle.
- B_SNAP_WAKE sends the slot event as B_EVENT does, in a cycle without a slot event of the request sequencer.
  `share_event` and the chain's wake-up are unchanged.
- The image area stays busy until the stream has read it, as before.

The chained snapshot, the rebuild and the restore keep their order. A core reset or power cut during the slot write
was not run (`cuts` was not run).

## Model

`proto/pipeline.m` now writes the slot as a queued scheduler write that a channel reset can repeat, sends the flush
when that write is confirmed, and lets the SoC write either the flush or the slot's copy of it. Built with
`rumur --threads 3` and run as `proto/run.sh` does:

| model | states | rules fired | time | result |
|---|---|---|---|---|
| pipeline of f2f56e4 | 2,910,125 | 11,872,237 | 89 s | no error, every cover hit |
| pipeline of e52a8f5 | 3,404,867 | 15,018,499 | 106 s | no error, every cover hit |

The two new covers were hit 19,056 times (a change applied while its page's slot is written) and 123,926 times (a
slot write carried out but not confirmed). The planted copy `snapshot_sent_before_slot_write` (its `proto/plant.sh`
program applied by hand, the rest of `make model-planted` was not run) sends the flush at the release and is caught
after 1,352 states:

```
invariant "durable count equals its included changes" failed
Rule "SoC writes the flush, or its copy re-sent from the snapshot slot, and acknowledges it", p: 0, resent: true fired.
```

## Unit testbench

The shard testbench copies the snapshot slot from its memory model as each flush's first word leaves and compares
it with the image at the last word ("flush left before its snapshot slot held its image"). The RTL of f2f56e4
passes the new check at seeds 1, 3 and 14. The planted fault `snapshot_offered_before_slot_write` puts the offer
back at B_END_DIR_MOD and is caught at seed 14:

```
PASS mutant snapshot_offered_before_slot_write caught: flush left before its snapshot slot held its image
```

The first unit run on 0239825 gave 93 passed, 1 failed: `resend_waits_for_claim` was not caught at seed 10. The
planted copy with `+parked=1` catches it at 15 of seeds 1 to 24 (1, 2, 5 to 9, 13, 15, 16, 18, 19, 22 to 24), so it
now runs at seed 13, which caught it before as well, beside its own baseline.

## Before and after

`SEED=n JOBS=3 tb/top/run.sh misses` on f2f56e4 (built from an exported copy) and on the RTL of 0239825 before its
comments and case alignment (the same logic). Counts are the testbench's, which takes the surviving host only:

| seed | test | main: over 4 us, max | change: over 4 us, max | main silences | change silences |
|---|---|---|---|---|---|
| 1 | `port_loss_framing1` | 0, 2.764 | 1, 4.377 | 0 | 0 |
| 1 | `port_loss_clock0` | 1, 5.166 | 0, 3.211 | 0 | 0 |
| 1 | `port_loss_framing0` | 0, 2.901 | 0, 2.720 | 0 | 0 |
| 1 | `load_short` | 4, 5.302 | 5, 5.854 | | |
| 2 | `port_loss_framing1` | 2, 5.769 | 9, 5.381 | 1 | 0 |
| 2 | `port_loss_clock0` | 4, 5.880 | 10, 6.727 | 0 | 0 |
| 2 | `port_loss_framing0` | 8, 9.235 | 8, 6.727 | 2 | 0 |
| 2 | `load_short` | 17, 6.720 | 14, 6.195 | | |
| 3 | `port_loss_framing1` | 9, 14.332 | 1, 4.294 | 1 | 1 |
| 3 | `port_loss_clock0` | 11, 8.151 | 3, 5.366 | 0 | 0 |
| 3 | `port_loss_framing0` | 13, 8.151 | 3, 5.366 | 0 | 0 |
| 3 | `load_short` | 40, 12.263 | 22, 10.116 | | |
| | total | 109 | 76 | 4 | 1 |

`load_short` in its steady state: 0, 0 and 3 over 4 us on main, 0, 0 and 0 with the change. Every record of both
builds passes the model check. At seed 2 the count of the port-loss tests rose. Counted over both hosts from 267 us
with `+trace_latency`, seed 2 has 37 lookups over 4 us on main and 39 with the change (maxima 12.874 and 10.328 us),
and seed 3 has 78 and 21. The slow lookups of seed 2 are on the start-up hot page of shard 3, most of them waiting in
hub dispatch and the shard's input register (the hot-shard queue), which this change does not touch. The change moved
which host's lookups waited there.

Reference load, `tb/top/run.sh load` (10,000 operations per host):

| | main (README) | change |
|---|---|---|
| cached lookups, over 4 us | 14,403, 4 | 14,396, 6 |
| mean, p99, max | 1.863, 2.888, 5.302 us | 1.861, 2.915, 5.854 us |
| steady state, over 4 us | 10,106, 0 | 10,156, 1 |
| steady mean, p99, max | 1.857, 2.865, 3.960 us | 1.854, 2.857, 4.033 us |
| rate over the steady state | 1,000,000 | 1,000,000 |
| model check | pass | pass |

The steady-state lookup over 4 us (host 1 0d98, shard 3, 4.033 us) spent 1.557 us in shard accept and 0.760 us
in link transmit. It was not traced further.

## Gates

| gate | result |
|---|---|
| `make lint` | clean (slang, Verilator, Icarus) |
| `JOBS=3 tb/top/run.sh ci` | 21 of 22 pass, every record passes the model check. `port_loss_clock1` fails its lookup check (below) |
| `tb/top/run.sh load` | fails its 4 us check as on main (table above), model check passes |
| `tb/top/run.sh memory_errors` | pass: 3 single-bit errors corrected and not logged, 3 double-bit errors counted and logged, both snapshot-slot cases re-sent, model check passes |
| `PLANTED_JOBS=3 tb/unit/shard/run.sh` | 94 of 94: 27 runs, 11 baselines, 56 planted faults |
| `tb/unit/shard/review.sh` | 18 of 18 |
| `tb/unit/shard_cases/run.sh` | 9 of 9 |
| `scripts/ooc.sh shard 1 2` | 116.00 and 124.18 MHz on seeds 1 and 2, against 123.47 and 124.36 MHz on main (below) |

`port_loss_clock1` at seed 1 (the CI seed) has 2 of host 0's 34 cached lookups over 4 us (4.377 and 4.231 us),
where main has none. Both are on shard 1. Lookup 0032 of host 0 waited 1.1 us at the hub behind REFERENCE 0031 of
host 0 on another page, whose reads and insert writes shared the channel with a snapshot of slot 0602 (claim
292.305 to 292.711 us, slot write to 295.004 us). Its own header read then took 0.67 us behind the slot write's
bursts, against 0.38 us on an idle channel. Nothing in it waited for a claim, and the traffic of the two builds has
diverged by then. Lookup 0047 (4.231 us) was not traced. Over seeds 1 to 5 the test has 0, 1, 9, 11 and 4 lookups over 4 us on main and 2, 8, 1, 9 and 3
with the change. The test stays in the CI set and fails.

The shard alone is slower on seed 1. Its worst path there runs from the delta table's `clearing` flop through the
wait table's replay choice into a wait-table `ready` flop, 8.62 ns with 6.97 ns of it routing (the first net alone
1.97 ns across the die), and it passes no signal that this change touched. On seed 2 the worst path runs from a
`bg_state` flop into the page buffer's port A address, 8.05 ns with 6.20 ns of routing. The synthesized shard has
9,696 LUT4 and 6,825 flip-flops. Seeds 3 and 4 (`scripts/ooc.sh shard 3 4`) give 126.71 and 123.24 MHz against 123.82 and 121.89 MHz on
main. The miss on seed 1 is not explained, and 125 MHz is met on seed 3 only.

## What remains

- The hot-shard queue of known issue 2 is untouched. At seeds 2 and 3 most slow lookups that are left wait in hub
  dispatch and the shard's input register on one hot page.
- Requests of the page now run while its slot write is in the channel, so their accesses can wait behind its
  bursts, where they used to wait for the claim. This is the likely cost in `port_loss_clock1`, not measured apart
  from it.
- Merges still hold their page 1.8 to 2.5 us, and a removal's chained snapshot keeps its claim through its slot
  write.
- Not run: `make model` as a whole (the message model is unchanged, and the pipeline model was run on 3 threads as
  above), `make model-planted` (only the new copy was run), `cuts`, `saturation`, `full`, `make check`, seeds
  beyond 3 of `misses`.
