# Cached-lookup latency: lookups handed on and woken at a removal's snapshot

The reference load missed the 4 us cached-lookup limit, and the slowest lookups waited in the shard for their page.
This round lets a LOOKUP pass its page to the next waiting LOOKUP of the page and wakes the LOOKUPs parked during a
removal merge as its chained snapshot starts. The limit is still missed.

## What the slow lookups waited for

We ran `load_short` on the unchanged RTL (bab2e69, at b916ac4) with `+trace_latency` and a scratch probe, not
committed, that printed the request sequencer's decisions, parks, replays and replies and the background
sequencer's claims and operations. Each lookup over 4 us was matched to the events of its page. At seed 1 the 30
lookups over 4 us waited for:

| cause | lookups |
|---|---|
| start-up (first 400 us): a hot page behind its fill check, then the earlier requests of the page, replayed one at a time | 9 |
| a merge or snapshot of the page, then the earlier requests of the page | 8 |
| a removal merge and its chained snapshot | 7 |
| not parked: the shard's input register, the reply path or a frame on the link | 6 |

Seeds 2 and 3 had 156 and 105 lookups over 4 us, of which 99 and 65 were start-up requests behind a fill check and
each other. Every request parked on a page was replayed from the start after the one ahead of it had replied, 0.75
to 1.0 us each, and a new request in the shard's input register waited while the replays ran (token 0012 of seed
1 was taken from there about 2.8 us after it arrived).

A typical start-up chain (seed 1, shard 3, slot 09f8) holds LOOKUPs and REFERENCEs of both hosts. The LOOKUPs may
follow each other quickly, but every REFERENCE between them is applied in its place and takes 1.0 to 1.2 us
(header read, entry write, header write, directory write), so the chain cannot collapse below the REFERENCEs.

## Fix

- Hand-on. When a replayed LOOKUP that holds its page replies and the next request of its chain in the wait table
  is a LOOKUP, the request sequencer keeps the claim and the header words and loads the successor at once. After
  the load, F_FOLLOW checks the successor's bucket tag (two buckets can share a chain) and goes straight to the tag
  compare. The successor becomes the chain's head without being woken. The hand-on stops at the first successor
  that is not a LOOKUP. The wait table keeps whether each entry and its successor are LOOKUPs and registers the
  successor of the entry being served.
- Wake-up at the chained snapshot. When a removal merge's live writes are confirmed and its chained snapshot
  starts, a slot event marked for lookups wakes the LOOKUPs at the head of the page's waiters, which share the
  chain as a new LOOKUP already could. Other requests still wait for the chain to end. An earlier version woke
  every waiter and failed the `ci` test (`runs/removal-latency.md`).
- The rule is in the specification's serialization section and the shard pipeline note, with what a unit
  testbench sees at the shard's ports.

Every new state and registered value has a simulation assertion, and nine planted faults in
`tb/unit/shard/run.sh` break them (see the shard pipeline note).

In the unit testbench (seed 1, 4,000 requests, RTL of 092835e) 603 LOOKUPs were handed on. The gap between two replies of a
handed-on hit at its first candidate was at most 74 cycles with no background access in the channel (148 with
one), and 18 cycles for an ABSENT. A replay from the start takes about 90.

The first form of the wake-up compared every wait-table entry with a slot of its own, and the shard grew to 11,170
LUT4 and failed 125 MHz on both seeds (124.66 and 117.47 MHz, worst paths in the page buffer's address logic). The
wake-up now goes out on the existing slot-event channel, and the chain successor's kind is kept beside the
successor link, which brought the shard to 10,783 LUT4.

## Before and after

`load_short`, cached lookups in microseconds. Before is the RTL of bab2e69. For seed 1 the after column is
`tb/top/run.sh load_short` at 7f9fd3a. Seeds 2 and 3 ran the probe copies directly (`+seed=2`, `+seed=3`, with
`+trace_latency`) and are the RTL of 203bd7f, whose wake-up used its own compare. It wakes the same requests one
cycle earlier when no other slot event falls in that cycle. The column "hand-on only" is the RTL of 092835e.

| figure | seed 1 before | seed 1 hand-on only | seed 1 after | seed 2 before | seed 2 after | seed 3 before | seed 3 after |
|---|---|---|---|---|---|---|---|
| cached lookups | 2,853 | 2,893 | 2,873 | 2,893 | 2,914 | 2,881 | 2,878 |
| mean | 2.065 | 2.057 | 2.033 | 2.432 | 2.140 | 2.289 | 2.141 |
| 99th percentile | 4.090 | 4.243 | 3.851 | 12.948 | 7.337 | 10.452 | 5.385 |
| maximum | 10.459 | 9.580 | 6.848 | 15.447 | 10.679 | 15.783 | 12.962 |
| over 4 us | 30 | 32 | 23 | 156 | 68 | 105 | 47 |
| steady state: lookups | 2,011 | 2,030 | 2,044 | 2,012 | 2,058 | 2,030 | 1,998 |
| steady state: mean | 2.009 | 2.023 | 1.988 | 2.062 | 2.014 | 2.085 | 2.068 |
| steady state: 99th percentile | 3.524 | 3.505 | 3.219 | 4.170 | 3.447 | 3.959 | 3.653 |
| steady state: maximum | 6.258 | 9.580 | 6.368 | 9.909 | 6.245 | 10.440 | 7.054 |
| steady state: over 4 us | 6 | 9 | 6 | 24 | 7 | 19 | 8 |
| achieved rate, steady state | 1,000,000 | 1,000,000 | 1,000,000 | 1,000,000 | 1,000,000 | 1,000,000 | 1,000,000 |
| model check | pass | pass | pass | pass | pass | pass | pass |

With the hand-on alone, seeds 2 and 3 gave 71 and 81 lookups over 4 us (steady state 9 and 16). At seed 1 the hand-on
alone changed the timing so that more lookups met a removal merge (15 of the 32 against 7 of 30), and only 15
LOOKUPs were handed on in the whole run. The count over 4 us follows which lookups meet a merge of their page.

The seed 1 run after:

```
RESULT window_us 1209.0 to 4009.0 issued 2800 answered 2800 answered_ops_per_s 1000000
RESULT all cached_lookups 2873 mean_us 2.033 p99_us 3.851 max_us 6.848 over_4us 23
RESULT steady cached_lookups 2044 mean_us 1.988 p99_us 3.219 max_us 6.368 over_4us 6
TB FAIL at 4236000000 ps: a cached lookup took 6.848 us, the limit is 4 us
model check: pass
```

The 24 traced lookups above 4.000 us in the seed 1 run after (the testbench counts 23) waited for:

| cause | lookups |
|---|---|
| start-up: a hot page behind its fill check, then earlier requests of the page, REFERENCEs among them | 7 |
| a removal merge up to the start of its chained snapshot (3 to 5 us), then woken | 7 |
| a merge or snapshot of the page, then earlier requests | 6 |
| not parked: the shard's input register, the reply path or a frame on the link | 4 |

What remains in the shard is mostly the removal merge before its chain starts: its header and count reads, the
whole-page read and its live writes, during which a lookup may not read the page.

The 20 ms `load` was started on 7f9fd3a from the binary that `tb/top/run.sh ci` built, with the arguments of
`tb/top/run.sh load`, beside the other checks. At a load average of 15 to 75 it reached 10.85 ms of simulated time
in 20 minutes and was stopped unfinished to leave the cores to the unit run. The before figures of the status table
(b2ed561: 52 of 14,371 over 4 us, maximum 10.459 us, steady state 21 of 10,101) therefore have no after column.

## Other checks

On 7f9fd3a (the later commits change documents), at a load average of 15 to 75 with the checks side by side on
three cores:

| check | result |
|---|---|
| `scripts/lint.sh` | clean (slang, Verilator, Icarus) |
| `tb/unit/shard/run.sh`, tests | 20 passed, 2 failed: lint 3 of 3, 17 of 19 unit tests in both simulators. `icarus_memory_errors` and `icarus_removal_page_words` ran past the 900 s limit (below). The run was stopped at its planted faults |
| planted faults of this round | 9 of 9 caught, each by its assertion, built and run as `run.sh` does (`+requests=1500 +seed=11 +ecc=1 +review=1`, the wake-up faults with `+removal=1`) from a copy of its mutant function: `hand_on_to_change`, `successor_index_stale` ("registered successor of entry 0 differs from its chain at the retire"), `hand_on_drops_claim` ("page handed on without its claim"), `hand_on_wakes_successor` ("replay of entry 0, which is no longer parked"), `hand_on_tag_stale`, `hand_on_flag_kept`, `share_never_cleared`, `share_during_live_writes` ("lookups woken for a page that no chained snapshot holds"), `lookups_mark_stale` |
| `JOBS=2 tb/top/run.sh ci` | 21 passed, 0 failed, every record check passes, `ci` included |
| `tb/top/run.sh load_short` | fails its 4 us check as before (23 over 4 us), model check passes; run from the binary `ci` built, with the arguments of `run.sh` |
| `JOBS=2 tb/unit/shard/review.sh` | 18 passed, 0 failed, 0 known misses |
| `OFFSETS="0 5 10 15" JOBS=2 tb/unit/shard_cases/run.sh` | not run |
| `scripts/ooc.sh shard 1 2` | seed 1 128.30 MHz, seed 2 122.20 MHz (fails 125 MHz), 10,783 LUT4, 6,585 FF (127.29 and 127.00 MHz, 10,650 LUT4 before) |

The worst path of seed 2 is the acknowledgement match, which this round does not touch:

```
seed 2: ERROR: Max frequency for clock 'clk': 122.20 MHz (FAIL at 125.00 MHz)
clk-to-q core.ack_a_bucket_TRELLIS_FF_Q_2, six LUT levels of core.ack_hits, core.ack_b_index_TRELLIS_FF_Q LSR, 8.18 ns
```

Seed 1 of the first form of the wake-up (203bd7f) failed in the page buffer's address logic (`bg_entry` and the
access queue's `entry_tag` into `page_buffer.address_a`), also not logic of this round. The extra LUTs move the
placement, and these paths had 0.2 to 0.3 ns of margin.

## What failed, was not run or is not shown

- The shard alone fails 125 MHz on seed 2 (122.20 MHz). No further attempt was made, since the checks had to
  start on the final RTL. Taking the wake-up out would save part of the 133 LUT4, but the failing path is not in
  this round's logic and the seeds move with any change.
- The full unit run (`tb/unit/shard/run.sh`) did not finish its planted faults. Its 41 mutant builds could not
  run on three shared cores in the time left, so the run was stopped when it reached them, and only the nine new
  faults were built and run, from a copy of the script's mutant function. The other 32 planted faults were not run
  on this RTL.
- Two Icarus unit runs, `icarus_memory_errors` and `icarus_removal_page_words`, ran past the script's 900 s limit
  at that load and count as failed in the unit run. Run again alone from the same Icarus build with a 2,400 s
  limit, both pass (`RESULT PASS 12785 checks` and `RESULT PASS 7798 checks`).
- The 20 ms `load` was stopped at 10.85 ms of simulated time (above). The shard cases were not run.
- The pipeline model was not changed or run. No two accesses hold a page at once that could not before: the
  hand-on passes the claim from one LOOKUP to the next without a release, and the wake-up lets a LOOKUP share the
  chained snapshot, which the model already allows. The model's script has one LOOKUP, so it cannot reach a
  hand-on, and it does not model the header words that the hand-on reuses.
- The tag-mismatch path of F_FOLLOW (a successor of another bucket that shares the chain key) is reached by no
  unit run, since the testbench's buckets never share a key, and its assertion (the tag compare against the
  claimed page's tag) was not seen to fail.
- The unit test of the rule, written from the specification's text, is left to another engineer. The bound of 80
  cycles there rests on the gaps measured by a probe in three unit runs.
- Seeds 2 and 3 of `load_short` after are the RTL of 203bd7f, not of the final commit. Seed 1 of both gives the
  same figures.
