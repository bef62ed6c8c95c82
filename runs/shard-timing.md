# Shard timing and area: registered park decision, single-entry port slices, tables in distributed RAM

One shard took 11,487 LUT4 alone against an estimate of 5,200 for the shard and 2,600 for its count-delta table,
and reached 104.41 and 98.72 MHz out of context against 125 MHz. In the routed image (run 3) the worst core path
ran from the request kind through the park decision into the waiting-request table's ready bits. This round
registers that decision and the next worst paths, makes four port slices single-entry and moves two sets of
per-entry registers into distributed RAM. The design is in the shard pipeline note.

## Before and after

Shard alone, `scripts/ooc.sh shard 1 2` (nextpnr-ecp5, out of context, 125 MHz target), and the per-module
figures of `synth_ecp5 -nowidelut -noflatten -top nd_shard` after `read_slang --keep-hierarchy`. The OOC netlist
is flattened, so its LUT4 total differs a little from the per-module sum.

| figure | before (33d14db) | after (42df52b) |
|---|---|---|
| shard alone, seed 1 | 104.41 MHz | 109.21 MHz |
| shard alone, seed 2 | 98.72 MHz | 111.47 MHz |
| LUT4 (OOC netlist) | 11,487 | 10,302 |
| TRELLIS_FF | 7,022 | 6,268 |
| TRELLIS_DPR16X4 | 126 | 137 |
| DP16KD | 30 | 30 |
| `nd_shard_core` LUT4 / FF | 7,776 / 3,606 | 7,206 / 3,436 |
| `nd_shard_wait` LUT4 / FF | 1,980 / 788 | 1,954 / 788 |
| request slice LUT4 / FF | 363 / 717 | 3 / 359 |
| reply slice LUT4 / FF | 207 / 405 | 3 / 203 |
| fill-done and re-send slices LUT4 / FF | 40 / 62 | 6 / 32 |
| `nd_shard_delta` LUT4 / FF | 418 / 400 | 418 / 400 |
| `nd_shard_access` LUT4 / FF | 231 / 208 | 231 / 208 |
| `nd_shard_epoch` LUT4 / FF | 147 / 82 | 147 / 82 |
| whole shard, per-module sum LUT4 / FF | 11,691 / 7,033 | 10,497 / 6,273 |

The top-level `load_short` (2,000 operations per host, seed 1) on 42df52b, against the figures the README gives
for it (afb3cff and f7c98f8, RTL of d5f5674; we did not run it on 33d14db):

| cached lookups | README | 42df52b |
|---|---|---|
| all: count, mean, 99th percentile, maximum | 2,805, 2.090 us, 4.200 us, 11.479 us | 2,853, 2.068 us, 3.970 us, 12.550 us |
| all: over 4 us | 33 | 27 |
| steady state (1,209 to 4,009 us): mean, 99th percentile, over 4 us | 2.052 us, 3.566 us, 10 | 2.031 us, 3.444 us, 6 |

```
RESULT all cached_lookups 2853 mean_us 2.068 p99_us 3.970 max_us 12.550 over_4us 27
RESULT steady cached_lookups 2021 mean_us 2.031 p99_us 3.444 max_us 10.587 over_4us 6
TB FAIL at 4250000000 ps: a cached lookup took 12.550 us, the limit is 4 us
```

The test still fails its 4 us check, as it is listed to. The maximum grew by 1.07 us, which we did not trace.

## Runs

| run | tree | command | result |
|---|---|---|---|
| shard alone, before | 33d14db | `scripts/ooc.sh shard 1 2` | 104.41 and 98.72 MHz, 11,487 LUT4, 7,022 FF |
| shard alone, park registered | working tree: park fields, four single-entry slices, request registers | same | 97.13 and 106.47 MHz, 10,840 LUT4, 6,441 FF |
| unit, same tree | same | `tb/unit/shard/run.sh` | 29 passed, 0 failed (the planted-fault copies were taken from the next step's tree) |
| shard alone, second step | working tree: plus candidate registers, access fields by request, record slot match, header fetch, merge records and FREED prints in distributed RAM, entry compare registered | `scripts/ooc.sh shard 1 2` | 98.12 and 98.96 MHz, 10,522 LUT4, 6,210 FF |
| unit, third step | working tree: plus one fingerprint word select | `tb/unit/shard/run.sh` | 29 passed, 0 failed |
| top CI set, third step | same | `JOBS=4 tb/top/run.sh ci` | 16 passed, 0 failed |
| review tests, third step | same | `JOBS=3 tb/unit/shard/review.sh` | Verilator `review3_reset_in_flight` failed (see below), run stopped before the Icarus runs ended |
| shard alone, final | 42df52b RTL: plus the decision's claim compare registered and the FREED print compare in two stages | `scripts/ooc.sh shard 1 2` | 109.21 and 111.47 MHz, 10,302 LUT4, 6,268 FF, 30 EBR |
| shard alone, adders removed from buffer addresses | working tree, not kept | `scripts/ooc.sh shard 1 2` | 99.95 and 108.15 MHz, 10,336 LUT4 |
| unit, final | 42df52b RTL | `tb/unit/shard/run.sh` | 29 passed, 0 failed (3 lint, 13 runs, 13 planted faults caught) |
| top CI set, final | 42df52b | `JOBS=4 tb/top/run.sh ci` | 16 passed, 0 failed |
| review tests, final | 42df52b | `JOBS=3 tb/unit/shard/review.sh` | 16 passed, 0 failed, 2 known misses (`review3_rebuild_torn` in both simulators, listed) |
| case sweep, final | 42df52b | `JOBS=2 tb/unit/shard_cases/run.sh` 8 passed, 0 failed, 1 known miss (`merge_sweep_bypass`, 16 of 16 runs fail as listed), 115 runs |
| load test, final | 42df52b | `tb/top/run.sh load_short` | fails its 4 us check as listed, figures above |
| review test alone, bisection | 33d14db; 33d14db with the four slices single-entry; the third step with them two-entry | `review3_reset_in_flight` (33d14db in both simulators, the others in Verilator) | pass; fail; pass |

## Worst paths and their fixes

Run 3's worst core path started at `op_kind` and ended at the wait table's `ready` bits, 27 steps. The park
inputs (kind, way, chain, ready-now) were decoded in the parking state from the decision register and the
sequencer state, then decoded again per entry. They are now registered in the state before each park (F_EVAL,
F_DELTA_MOD, F_ECC_W1), each of which always leads to its parking state one cycle later, so the park happens in
the same cycle as before and the table's update starts from flops. The worst path of neither seed ends in the
wait table after the change.

The shard alone then showed these paths, each fixed in turn:

```
33d14db seed 1: core.bg_slot -> record_infl[0] CE -> record_state[0]                         9.58 ns
33d14db seed 2: core.candidates -> access.start_owner -> acc_address -> access.entry_address   10.13 ns
step 1  seed 2: core.access.read_index -> fingerprint word select -> 32-bit compare -> entry_match   9.39 ns
step 2  seed 1: core.record_sweep -> FREED print RAM -> 48-bit compare -> record_match_q         10.19 ns
step 2  seed 2: core.op_fp -> bg_claim compare -> decision -> park_valid                         10.10 ns
final   seed 1: core.bg_entry -> entry_word adders -> bg_addr -> page_buffer ADA9                 9.16 ns
final   seed 2: core.bg_entry -> entry_word adders -> bg_addr -> page_buffer ADA9                 8.97 ns
```

- The chained snapshot compared every FREED record's slot with the background's page in the cycle it moved the
  records on. The match is now a register. Both the page and the records' slots are set long before.
- F_CAND computed its first candidate and "any left" from the candidate set through a priority encoder, and the
  grant then chose the fields of the new access. The first candidate and "any left" are now registered with the
  set, the next candidate is prepared while an entry is read, and the access fields are chosen by whether the
  request sequencer asks, which gives the same fields in every granted cycle.
- The entry compare selected the fingerprint word by the read index and compared it in the same cycle. The word,
  index and selected fingerprint word are registered and compared a cycle later. Word 7 is compared while words 8
  to 11 still arrive, so the read finishes no later.
- The decision compared the background's claimed slot with the request's set. That compare is now registered a
  cycle ahead. The background therefore no longer claims in the cycle the request sequencer takes the directory
  lock, which delays a background claim by one cycle at most.
- The FREED print compare, one record per cycle, was itself slow from the RAM read. It is now read into registers
  and compared in the next cycle.

The final worst paths on both seeds run from `bg_entry` through the entry-word adders (entry times 12 plus 8 plus
the word) and the buffer base into the page buffer's address port A. We wrote the entry word as a table and
formed the background's buffer addresses by concatenation, since every base is a multiple of 128. That tree
reached 99.95 and 108.15 MHz, worst path now in the refill's restore test (`bg_entry` through `bg_keep` into the
delta write) on seed 1 and in the refill slot compare on seed 2. The seeds differ by up to 9 MHz on one netlist,
so one run of two seeds did not show whether the change helped, and it was left out of the final tree.

## Area

The LUTs of `nd_shard_core` were located by elaborating the shard to word-level cells (`proc; opt; wreduce;
alumacc; share; opt`) and summing multiplexer, compare and adder widths per source line, then confirmed by
synthesizing variants. The largest items were the two-entry port slices (their data multiplexers and spare
registers), the request registers, the FREED records' 48-bit compares, the in-flight table's four searches and
the wait table's per-entry compares. The changes kept:

- Request, reply, fill-done and re-send slices are single-entry (`nd_skid` with `SPARE` = 0). The engine takes or
  gives at most one transfer every two cycles on each of them, so they lose no throughput. This saves 598 LUT4
  and 590 FF.
- The merge's per-entry records (way, pending part, in-flight part, 29 bits by 10 entries) sit in a 16 x 29
  distributed RAM read at the current entry, instead of registers and a 10-way select.
- The FREED records' fingerprint bits 47:0 sit in distributed RAM and are compared one record per cycle. A match
  is at most ten cycles old when an insert uses it, and a record taken for another page drops its match.
- The insert's header word is selected first and then modified, instead of building six modified words and
  selecting one, and the entry compare and the insert write share one fingerprint word select.
- The request registers' loads are written as one load from the port and one shift. Synthesis had already merged
  the old form about as well, so this saved nothing measurable.

Synthesizing the wait table alone with one compare removed at a time shows where its 1,960 LUT4 go: the per-entry
slot-event compare takes about 540 and the per-entry set compare for the page chain about 490. We did not change
the table. Its 32 entries are needed (16 stopped the top-level `hot_conflict` test in the first round), and
sharing one compare between the two, or waking on a partial slot match, changes when requests are woken.

## The review test that failed on the way

`tb/unit/shard/review.sh` failed `review3_reset_in_flight` on the tree with the single-entry slices:

```
24200410000 FAIL no reset during a snapshot read with a lookup queued
48298670000 FAIL no reset during a snapshot-slot write with a lookup queued
72410840000 FAIL no reset during a merge count write with a lookup queued
```

The same test passes at 33d14db, fails with only the four slices changed on 33d14db, and passes on the new tree
with the slices put back, in Verilator. The test keeps three lookups outstanding and looks for its reset moment
once per loop, but the loop waited inside the request handshake. With a two-entry slice that wait was short.
With one entry it lasted until the sequencer took the previous lookup, so the moment was only looked for just
after a lookup entered the shard, before its header read was queued. The test now issues a lookup only when the
port takes it at once, so the moment is looked for every cycle. Its checks are unchanged. On 42df52b it passes
in Verilator (`RESULT PASS 1806 checks`), and with the planted fault that `review.sh planted` uses for it (writes
in flight taken as confirmed at a channel reset, in `nd_shard_access`) it fails:

```
2157440000 FAIL after reset B: epoch 5 never durable (durable 4)
RESULT FAIL 9 of 2272 checks failed
```

## Not met or not run

- Not changed: the in-flight table's four parallel searches (acknowledgement bucket, request page, re-send slot,
  refill slot, estimated at about 750 LUT4 from the word-level cells) and the wait table's two per-entry compares.
- 125 MHz alone is not met on either seed (109.21 and 111.47 MHz).
- The whole image was not synthesized or placed on this tree.
- The intermediate trees in the runs table were timed alone and run through the unit testbench, the third step
  also through the CI set and the review tests. The case sweep and `load_short` ran on the final tree only.
- The shard alone was placed on two seeds per tree, which does not separate a change of a few MHz from seed noise.
- No new check was written. The changed decisions are covered by the existing unit runs and planted faults
  (29 of 29), the review tests and the case sweep. The adapted review test was seen to fail on its planted fault
  in Verilator only, and `review.sh planted` was not run.
