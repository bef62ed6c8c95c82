# Shard timing, second round: restore compare, keep decision, wait-table search and the paths behind them

The shard alone reached 102.56 and 98.90 MHz out of context on 287fd77 against 125 MHz. On both seeds the worst
path ran from `bg_infl` through the in-flight version RAM and the restore compare of a refill into the FREED
record states, in the cycle the compare was made. This round registers that compare and the decisions that came
up behind it, one at a time, and reads each new worst path from the routed report. It does not reach 125 MHz. The
design is in the registered-decision table of the shard pipeline note.

## Before and after

`scripts/ooc.sh shard 1 2` (nextpnr-ecp5, out of context, 125 MHz target).

| figure | before (287fd77) | after (bff0a62) |
|---|---|---|
| shard alone, seed 1 | 102.56 MHz | 115.04 MHz |
| shard alone, seed 2 | 98.90 MHz | 113.62 MHz |
| LUT4 | 10,491 | 10,600 |
| TRELLIS_FF | 6,290 | 6,392 |
| CCU2C | 301 | 311 |
| TRELLIS_DPR16X4, DP16KD | 145, 30 | 145, 30 |

## Runs

| step | tree | seed 1 | seed 2 | worst path after the step |
|---|---|---|---|---|
| before | 287fd77 | 102.56 MHz | 98.90 MHz | `bg_infl`, version RAM, restore compare, `record_state` enables |
| restore compare in B_HDR_LAND, version read a cycle early, `bg_keep_q`, wait-table search in groups | 19ef8ed | 117.84 MHz | 115.57 MHz | seed 1 `bg_entry` adders into page-buffer port A, seed 2 `fg_slot` into the in-flight search |
| dirty head compares registered, in-flight search in two cycles, `entry_base` registered | ebe4525 | 111.58 MHz | 105.41 MHz | seed 1 dirty FIFO output (4.26 ns) into the head compare, seed 2 wait-table flags into `op_take` |
| head compares in B_SNAP_HEAD_CMP, count zero test registered, carry-free delta event, free and replay flags registered | b33de91 | 115.31 MHz | 112.65 MHz | seed 1 tag compare into `first_candidate`, seed 2 page-buffer DOA (4.10 ns) into DIA |
| F_FIRST, copied words from `buffer_word` | 082d2ae | 118.82 MHz | 108.39 MHz | acknowledgement index, version RAM, version compare, `infl_acked` (both seeds) |
| acknowledgement selected by its one-hot hit | bff0a62 | 115.04 MHz | 113.62 MHz | `bg_entry` through two carry chains and the buffer address mux into ADA (both seeds, 8.69 and 8.80 ns) |

The figures move by several MHz between steps that do not touch the worst path, so a single seed pair says little
about a change of one or two LUT levels.

```
seed 1: ERROR: Max frequency for clock 'clk': 115.04 MHz (FAIL at 125.00 MHz)
seed 2: ERROR: Max frequency for clock 'clk': 113.62 MHz (FAIL at 125.00 MHz)
```

## Checks of the registered values

Each register that is used a cycle or more after its inputs is checked by an assertion in the RTL (outside
synthesis) in the states that use it. The unit run plants `keep_decision_stale` (`bg_keep_q` never loaded), and
the assertion stops it with "bg_keep_q differs from the keep decision in B_ENT_MOD". The unit run counts a
planted fault as caught on that message as well as on a failing check of the testbench.

The old free-entry and replay searches ran their loop from index 31 down to 0 with the last assignment winning,
so they chose the lowest free or eligible index. The grouped search keeps that choice. We compared the old and
the new `nd_shard_wait` in Icarus over 200,000 cycles of random inputs with no difference in any output, and the
same comparison against a copy that picks the highest group first differed from the second cycle. That bench is
not committed.

## Not done

- The path now worst on both seeds (`bg_entry` through an address adder into port A of the page buffer) and the `op_take` enable
  fanout of about 400 flops, which seed 2 showed once, are not cut.
- The acknowledgement compare still runs from `ack_b_index` through the version RAM in one cycle. A third
  acknowledgement stage would set `infl_acked` a cycle later, so a clear of the flag by the background in the
  cycle of the match would be undone, and it was left out.
