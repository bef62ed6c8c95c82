# Cached-lookup latency: lookups during a merge's reads, wait chains per bucket

The reference load still missed the 4 us cached-lookup limit after the hand-on (`runs/lookup-replay.md`). This
round lets a LOOKUP read its page while a merge of the page has not yet written anything, and keys the wait table
by the whole bucket. The limit is still missed, now only by start-up requests and by lookups that queue at the
shard behind a REFERENCE.

## What the slow lookups waited for

We ran `load` and `load_short` on the unchanged RTL (18a85e3) with `+trace_latency` and a scratch probe, not
committed, bound into every shard. It printed each request taken, parked, replayed and answered, the background's
claims and its state changes, and slot events. Each lookup over 4 us was matched to the events of its set. The
runs give exactly the figures of the README (16 and 11 over 4 us).

| cause | `load` | `load_short` |
|---|---|---|
| start-up: a hot page's fill check, then the REFERENCEs and lookups parked on the page, one at a time | 5 | 5 |
| parked while a partial merge read the page (header, delta parts, count words), replayed about 1 us after the merge | 2 | 2 |
| parked while a removal merge read the page, woken at the chained snapshot | 6 | 4 |
| chained behind another bucket's miss of the same set and low tag bits (9.710 us) | 1 | 0 |
| outside the page: hub dispatch and the shard's input register, or the receive queue and the link | 2 | 0 |

Every one of the eight merge cases parked before the merge's first write. Lookup 0903 of host 1 (shard 0, slot
3a9c) was taken 1.0 us into the removal merge's page read and answered 3.8 us later, 1.0 us after the chained
snapshot had started. Lookup 2602 of host 1 (shard 1, 9.710 us) asked for slot 068a, which was cached, but the
chain key of set 0345 and three tag bits matched a REFERENCE of host 0 that missed in slot 068b. It waited for that
fill, its check and the REFERENCE.

## Fix

- Merge reads shared. A merge claims its page with `bg_shareable` set, now a register, and a LOOKUP may take the
  page as it takes one under snapshot. When the merge's reads are done it clears the flag and waits in the new
  state B_MRG_CLOSE until a registered test (`share_clear_q`) shows that no request holds the page, the
  look-ahead holds none of it and neither sequencer is in a decision cycle. Only then does it write a count word
  or clear an in-flight part. A lookup that meets an uncorrectable word while it shares a merge parks as
  WAIT_SLOT, since a partial merge need not read that word, and starts the refill when the merge has ended.
- Wait chains per bucket. The key of a wait-table entry is the set and the whole tag (28 bits) instead of the set
  and three tag bits. F_FOLLOW no longer compares the successor's tag, since a chain holds one page.
- The specification's serialization section, the interface table and the shard pipeline note give the rule.

Three assertions check the new rule in simulation: a lookup shares a merge only while the merge reads, the merge
writes no delta part of the shared page, and no merge leaves its reads with the page still open. The planted
fault `lookup_shares_merge` now leaves a partial merge's page open through its writes, and two faults are new:
`merge_close_ignores_lookup` (the close does not wait for a lookup that holds the page) and `wait_key_narrow`
(the key compare on three tag bits). Each is caught. `hand_on_tag_stale` left the table with the tag register it
planted into.

The unit run `verilator_lookups_handed_on` checks both rules at the shard's ports. Lookups of two buckets of one
set whose tags agree in the low three bits are issued while the fill of one of them is held, and the four of the
cached page must be answered at once. One lookup is issued as each of four merges claims the page and must be
answered without parking before the merge's first live write (27 to 37 cycles before it at seed 3). The groups behind
merges are now issued once the merge has closed its page, with the channel model taking no command until they
have parked. On 18a85e3 the new parts fail: all eight lookups of the two pages park, and each lookup at a merge's
claim parks and is answered 136 to 184 cycles after the merge's first live write.

## Before and after

Seed 1, cached lookups in microseconds. Before is the RTL of 18a85e3 (the probe runs above, which give the README's
figures), after the RTL of 8c65dbd: `JOBS=3 tb/top/run.sh load` and `JOBS=3 tb/top/run.sh load_short` on the
working tree of 8c65dbd with this round's documents.

| figure | `load` before | `load` after | `load_short` before | `load_short` after |
|---|---|---|---|---|
| cached lookups | 14,395 | 14,448 | 2,861 | 2,851 |
| mean | 1.877 | 1.859 | 1.912 | 1.870 |
| 99th percentile | 3.010 | 2.945 | 3.228 | 3.207 |
| maximum | 9.710 | 6.815 | 6.815 | 6.815 |
| over 4 us | 16 | 11 | 11 | 8 |
| steady state: lookups | 10,104 | 10,141 | 2,019 | 2,021 |
| steady state: mean | 1.867 | 1.857 | 1.887 | 1.847 |
| steady state: 99th percentile | 2.941 | 2.919 | 2.972 | 2.914 |
| steady state: maximum | 9.710 | 4.257 | 6.280 | 3.576 |
| steady state: over 4 us | 4 | 3 | 2 | 0 |
| achieved rate, steady state | 1,000,000 | 1,000,000 | 1,000,000 | 1,000,000 |
| model check | pass | pass | pass | pass |

Both runs still fail their 4 us check, and both records pass the model check. The `load` after:

```
RESULT window_us 5209.0 to 19209.0 issued 14000 answered 14000 answered_ops_per_s 1000000
RESULT all cached_lookups 14448 mean_us 1.859 p99_us 2.945 max_us 6.815 over_4us 11
RESULT steady cached_lookups 10141 mean_us 1.857 p99_us 2.919 max_us 4.257 over_4us 3
TB FAIL at 20249000000 ps: a cached lookup took 6.815 us, the limit is 4 us
model check: pass
```

The maximum of 6.815 us is now a start-up lookup (host 0, token 0006, shard 3), the same one that was the maximum
of `load_short` before.

`load_short` at seeds 2 and 3, run from the binaries of the same two builds with the arguments of `run.sh`:

| figure | seed 2 before | seed 2 after | seed 3 before | seed 3 after |
|---|---|---|---|---|
| cached lookups | 2,869 | 2,913 | 2,881 | 2,846 |
| mean | 1.943 | 1.885 | 1.992 | 1.948 |
| 99th percentile | 4.376 | 3.249 | 4.935 | 3.897 |
| maximum | 10.167 | 10.167 | 12.928 | 12.928 |
| over 4 us | 33 | 21 | 46 | 27 |
| steady state: maximum | 5.205 | 3.343 | 5.422 | 4.451 |
| steady state: over 4 us | 2 | 0 | 7 | 3 |
| model check | pass | pass | pass | pass |

The maxima are start-up lookups that neither change reaches.

## What is still over 4 us

The probe on the RTL of 8c65dbd, `load`:

| cause | lookups |
|---|---|
| start-up, the same five lookups as before, behind the fill check and the REFERENCEs parked on the hot page | 5 |
| start-up, a REFERENCE parked on a snapshot of its page (a change may not share one) and the lookup behind it | 2 |
| start-up, in the shard's input register while the chain of its own page was replayed | 1 |
| steady state, in the shard's input register behind a REFERENCE (1.36 us) and a lookup of other pages | 3 |

The start-up chains are long because each REFERENCE of a freshly filled page inserts, with an entry write and a
header write that are confirmed one after the other, 1.4 to 1.7 us from replay to reply, while the lookups behind
them need 0.6 us each. The three steady-state lookups spent 1.1 us before the shard's input register and 0.8 us
in the link transmit segment as well. The shard serves one request at a time, so a lookup that arrives behind a
REFERENCE of another page waits for that REFERENCE's writes.

## Tried and left out

- Hand-on after a change. A REFERENCE that did not insert, or a -1, passed its page to the LOOKUP behind it, which
  saves the directory and header read of that LOOKUP (about 0.4 us). With the probe, `load` gave 10 over 4 us
  (steady state 3, maximum 8.131 us) and `load_short` 7 (steady state 0, maximum 8.131 us), model check pass. The
  count fell by one in both, but the replays of two hot pages of shard 1 interleaved differently at 233 to 244 us
  and a start-up lookup waited 8.131 us. It is not in this RTL.
- Timing repairs. The 28-bit key made the wait table's free search through `park_index` into the key enables the
  worst path of seed 2 (125.39 MHz). Registering `park_index` in the state before the park gave 123.82 and 131.34
  MHz. Selecting the directory's read set by the lock's owner alone on top of it gave 121.33 and 124.61 MHz. The
  worst paths of those two runs were the directory read enable into the block RAM address, the FREED record search
  into the removal step of B_CNT_WR, and the access queue's fetch address into `fg_fetch_data`, none of which this
  round changed. Neither repair is in this RTL.

## Protocol model

The pipeline model now lets a LOOKUP share a page with a merge from the merge's claim until a rule closes the page,
once the count reads are done and only when no LOOKUP shares it, before the count writes are queued. A merge
without count words has no in-flight part, so its commit changes no sum and the model leaves that page open to
the end. The close is one step against a LOOKUP's pass, where the RTL registers its test and leaves out the
decision cycles, so the model checks the rule and not the handshake.

| run | result |
|---|---|
| pipeline, checker built with one thread | no error, no deadlock, every cover hit, the new one ("lookup reads a page while its merge reads") 350 times, 2,896,877 states, 11,818,623 rules, 250 s |
| planted `merge_close_ignores_lookup` (the close ignores the sharing LOOKUP) | caught, "lookup answered a wrong count", 10,361 states |
| planted `merge_writes_while_open` (count writes queued before the close) | caught, "lookup answered a wrong count", 9,797 states |
| planted `merge_ignores_lookup` (a merge claims a page a LOOKUP shares with a snapshot) | no error, 2,897,047 states in 247 s, as it now must |

`merge_ignores_lookup` was caught before this round. The merge's close now waits for such a LOOKUP as for one
that shares the merge, so the copy is equivalent. It stays listed as a copy that must pass, and
`merge_writes_while_open` was drawn in its place. A copy that also let a merge without count words commit while
its page was open (`commit_before_close`, not committed) found no error in 3,106,079 states, which is why the model
does not close such a merge. The first model run of this round was built without a thread count and used all 15
threads for 27 s (2,955,401 states, no error). The other nine pipeline copies were caught with the errors
`proto/plant.sh` expects, each checker built with one thread.

## Other checks

On 8c65dbd with this round's documents (the RTL and testbenches are those of 8c65dbd):

| check | result |
|---|---|
| `scripts/lint.sh` | clean (slang, Verilator, Icarus) |
| `JOBS=3 tb/top/run.sh ci` | 21 passed, 0 failed, every record check passes |
| `PLANTED_JOBS=4 tb/unit/shard/run.sh` | 83 passed, 0 failed, 0 known misses: 3 lint, 22 runs, 9 planted-fault baselines, 49 planted faults |
| planted faults of this round | `lookup_shares_merge` ("merge left its reads with its page still open to lookups"), `merge_close_ignores_lookup` ("page shared with a background operation that is neither a snapshot nor a merge still reading"), `wait_key_narrow` ("registered key compare of entry 0 differs from the key"), each caught by its RTL check at seed 14 |
| `+handon=1` and `+handon=2` unit runs at seeds 1, 2, 5 and 7 (`build/shard/obj/tb_verilator`, `+requests=300`) | all pass; the lookup at a merge's claim is answered 22 to 44 cycles before the merge's first live write |
| `JOBS=3 tb/unit/shard/review.sh` | 18 passed, 0 failed, 0 known misses |
| `JOBS=3 tb/unit/shard/review.sh planted` | 8 passed, 0 failed. `review3_merge_lookup` (a lookup shares any background operation) is now caught by the RTL check "page shared with a background operation that is neither a snapshot nor a merge still reading" |
| `JOBS=3 tb/unit/shard_cases/run.sh` | 9 passed, 0 failed, 0 known misses (offsets 0 to 15) |
| `scripts/ooc.sh shard 1 2` | seed 1 126.63 MHz, seed 2 125.39 MHz, 10,454 LUT4, 6,814 FF, 30 DP16KD (127.76 and 130.28 MHz, 10,084 LUT4 at 2c68694), the same figures in two runs |

The worst paths of the shard alone:

```
seed 1: Max frequency for clock 'clk': 126.63 MHz (PASS at 125.00 MHz)
clk-to-q core.directory.ways.storage DOB7 (4.26 ns), two LUTs of the read word, fg_page_state_q, 7.90 ns
seed 2: Max frequency for clock 'clk': 125.39 MHz (PASS at 125.00 MHz)
core.waits.free_group_any, free_group_index, park_index, five LUTs of the entry decode, key[15] CE, 7.97 ns
```

The second is the free search that the earlier timing round had met, now into 28 key bits per entry instead of
16. The repairs we tried are listed above.

## What was not run or is not shown

- The message model, which this round does not change, and `make model-planted` as a target. Its message copies
  build their checkers for all threads, so only the pipeline copies were run, one thread each.
- The full-length run, saturation, the power cuts, the port-loss tests among the misses, coverage, the smoke test
  and place and route of the whole image were not run on this RTL. `make check` was not run as one command.
- The new rules are reached by the directed unit runs, the review test `review3_merge_lookup` and the top-level
  loads. That a close waited for a sharing lookup is shown only by `merge_close_ignores_lookup` being caught in the
  `+handon=1` run. Whether the random unit phases reach a shared merge was not counted. No planted fault drops the
  registered close test's exclusion of the decision cycles, since it shows only when a lookup decides in the very
  cycle the page closes.
- The probe and the scripts that matched its events to the slow lookups were not committed.

## On the merged RTL (c244133)

The round was merged with the per-shard reset flop, the registered claim test and the re-send turn
(`runs/pnr-11.md`, `runs/port-loss-2.md`). At seed 1, `tb/top/run.sh load` and the `load_short` of
`JOBS=3 tb/top/run.sh misses` on c244133 gave:

```
load:       RESULT all cached_lookups 14423 mean_us 1.860 p99_us 2.933 max_us 6.815 over_4us 8
            RESULT steady cached_lookups 10133 mean_us 1.855 p99_us 2.861 max_us 3.803 over_4us 0
load_short: RESULT all cached_lookups 2865 mean_us 1.869 p99_us 3.235 max_us 6.815 over_4us 8
            RESULT steady cached_lookups 2040 mean_us 1.844 p99_us 2.961 max_us 3.504 over_4us 0
```

| `load`, seed 1 | 18a85e3 | 8c65dbd | c244133 |
|---|---|---|---|
| over 4 us | 16 | 11 | 8 |
| steady state over 4 us | 4 | 3 | 0 |
| maximum | 9.710 us | 6.815 us | 6.815 us |

The achieved rate over the steady state was 1,000,000 per second and the model check passed. All eight lookups
over 4 us fall before the steady state; they were not traced on this RTL. The shard alone reaches 130.51, 122.20,
117.25 and 127.08 MHz on seeds 1 to 4 (`scripts/ooc.sh shard 1 2 3 4`).
