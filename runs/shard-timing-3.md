# Shard timing, third round: buffer address, request take, acknowledgement compare and background finish

The shard alone reached 115.04 and 113.62 MHz out of context on ab25a6b against 125 MHz. On both seeds the worst
path ran from `bg_entry` through two carry chains (the entry word offset, then the area base) and the address mux
into port A of the page buffer. This round removes those adders, cuts the paths that came up behind them one at a
time, and reads each new worst path from the routed report. It does not reach 125 MHz. The design is in the
registered-decision table of the shard pipeline note.

## Cause and fix

- Entry and tag word offsets are tables of constants, and every page area starts on a multiple of 128 words, so
  the background's buffer addresses join area and offset with no adder. The removal copy and the FREED read-out
  step their addresses in registers with `bg_copy`.
- The request registers follow the port register in every idle cycle, so the take decision no longer drives the
  enables of about 400 flops.
- The acknowledgement takes three stages. The version compare is registered, and in a cycle where a chained or
  rebuilt snapshot writes the entry's version (and clears its acknowledged flag) the written version is compared
  instead of the table. Without this a repeated acknowledgement of the old version set the flag again a cycle
  after the clear.
- The background acts on its access finishes a cycle late, and its count in flight drops with the registered
  finish.

## Before and after

`scripts/ooc.sh shard 1 2` (nextpnr-ecp5, out of context, 125 MHz target).

| figure | before (ab25a6b) | after (7311451) |
|---|---|---|
| shard alone, seed 1 | 115.04 MHz | 123.73 MHz |
| shard alone, seed 2 | 113.62 MHz | 120.54 MHz |
| LUT4 | 10,600 | 10,605 |
| TRELLIS_FF | 6,392 | 6,444 |
| CCU2C | 311 | 276 |
| TRELLIS_DPR16X4, DP16KD | 145, 30 | 145, 30 |

## Runs

| step | seed 1 | seed 2 | worst path after the step |
|---|---|---|---|
| before (ab25a6b) | 115.04 MHz | 113.62 MHz | `bg_entry`, two carry chains, address mux, ADA (8.69 and 8.80 ns) |
| offset tables and area concatenation | 118.18 MHz | 110.67 MHz | seed 1 `bg_record` through `record_base + bg_copy` into ADA (8.46 ns), seed 2 `ack_b_index`, version RAM, compare, `infl_acked` (9.04 ns) |
| idle-cycle request load, stepped copy addresses, third acknowledgement stage | 105.81 MHz | 116.89 MHz | seed 1 access finish into the background's `record_state` enables (9.45 ns), seed 2 `bg_slot` through the rebuild claim test into `bg_epoch` (8.56 ns) |
| registered background finish (7311451) | 123.73 MHz | 120.54 MHz | seed 1 `infl_acked[bg_infl]` through the rebuild claim test into `bg_version` (8.08 ns), seed 2 `match_key_q` through the wait-table match into `match_tail` (8.30 ns) |
| rebuild claim test registered (not kept) | 113.61 MHz | 120.29 MHz | seed 1 `match_key_q` through the wait-table match (8.80 ns), seed 2 `sweep_slot_match` into `record_match_q` (8.31 ns) |

The first step's run was started while the request-register change was being made, so it may or may not hold
that change. The figures move by several MHz between steps that do not touch the worst path, as in the round
before.

```
seed 1: ERROR: Max frequency for clock 'clk': 123.73 MHz (FAIL at 125.00 MHz)
seed 2: ERROR: Max frequency for clock 'clk': 120.54 MHz (FAIL at 125.00 MHz)
```

The rebuild claim test was registered from the next values of its inputs and checked by an assertion, but no
unit or review test enters B_RBD_CLAIM with the claim skipped, so neither of two planted faults in it (the skip
never loaded, the refill compare not following `fg_refill`) was caught. It was taken out again.

## Checks of the registered values

The stepped copy addresses, the registered acknowledgement compare and the registered finish each have an
assertion in the RTL, and the unit run plants one fault for each (`copy_address_stale`, `ack_compare_stale`,
`finish_count_early`). A repeated acknowledgement rarely meets a version write in its compare, so the new unit run
`verilator_ack_copy_at_version_write` sends a copy of the acknowledgement of the flush being merged in every free
cycle of the merge. It met the version write 53 times in 2,000 requests (seed 8), and each copy came back not
merged. With the written-version compare taken out, the acknowledgement assertion stops the run.

## Checks

| check | result |
|---|---|
| `scripts/lint.sh` | clean (slang, Verilator, Icarus) |
| `tb/unit/shard/run.sh` | 34 passed, 0 failed (3 lint, 2 Icarus and 12 Verilator runs, 17 planted faults) |
| `JOBS=2 tb/unit/shard/review.sh` | 18 passed, 0 failed |
| `OFFSETS="0 5 10 15" JOBS=2 tb/unit/shard_cases/run.sh` | 9 passed, 0 failed |
| `JOBS=2 tb/top/run.sh ci` | 19 passed, 0 failed |

The first unit run on these changes gave 33 passed and 1 failed: the planted fault `ahead_ignores_request_claim`
(the look-ahead ignores the request sequencer's claim) was no longer caught in its run (1,500 requests, seed 11).
It is caught on 8040de5, so the registered finish or the third acknowledgement stage moved the timing away from
the collision it needs. With the parked phase added (`+parked=1`) the same run catches it ("insert count"), and
the clean RTL passes that run, so the fault now runs with it.

## Not done

- The wait-table match (`match_key_q` to `match_any` and `match_tail`, about seven LUT levels over 32 entries)
  and the rebuild claim test in B_RBD_CLAIM are the worst paths left. A registered copy of the key per group of
  eight entries would cut the key's fanout, but Yosys merged two kept copies of one register in a trial, so it
  was not tried on the shard.
- The FREED record sweep (`sweep_print` against `op_fp[47:0]` into `record_match_q`) showed on one seed.
