# Timing margin: acknowledgement search, channel reset copies, registered delta sum

Run 15 (7dcbfd2) met every clock on all four seeds, but with thin core margins: 0.70 ns on seed 4 from the central
core reset flop into channel 3's write crossing, and the acknowledgement search, link 0's `peer_reset` and link 1's
receive counters on the other seeds. Run 16 added the registered delta sum, which brought the shard alone to 125 MHz
on three seeds, but its image failed the committed seed on shard 3's acknowledgement search (86.94 MHz). We made
four changes that keep every cycle, checked each against the CI records of f2f56e4 (RTL 7dcbfd2), and placed the
netlist of the first three on seeds 2 and 1. Both seeds meet every clock.

## Changes

- Acknowledgement search (7b5be34). The search read an entry's slot and tag from the in-flight RAM, registered
  them, and in the next cycle compared the 30-bit bucket, tested the entry's valid flag and decided the end of the
  search, which cleared `ack_scan` and set `ack_b_valid`. The compare now sits in the read cycle and is registered
  as `ack_read_equal`, with `ack_read_last` for entry 15, so the hit and end test start from flops. The
  acknowledgement's bucket `ack_a_bucket` loads only while `ack_busy` is low, and a read is valid only while the
  search runs, so the early compare gives the same result as the late one and every register keeps its value. Two
  simulation checks cover this: `ack_scan` never runs with `ack_busy` low, and `ack_read_equal` equals the compare
  of the registered entry with `ack_a_bucket`. The registered slot and tag remain in simulation only.
- Channel reset copies (a741d66). `nd_reset_sync` of the core reset has six copies of its last stage, one each for
  the four SDRAM channels beside those of the hub and of the rest. All copies release in the same cycle.
- Registered delta sum (8bc2171, 257f69a, 95e11ce). This is the change of run 16 (b259975, dc26b34, 2a9f13b),
  which applied without conflict. The delta table registers the sum of pending and in-flight beside its parts,
  and the planted faults `lookup_ignores_in_flight` and `review3_rebuild_range` follow the rewritten lines.
- Cleanups (cf2258e). The wait table took its next free entry (`free_index_next`) from a flat 32-entry search
  beside the grouped search that registers the same entry. The groups are now searched once before their
  registers, and the next choice is picked from them. The insert set `fg_entry_written` on `fg_acc_finish` in
  both F_INS_HDR and F_INS_HDR_WAIT, and the two states now share one case arm.

We left link control as it is. `peer_reset` is a flop with loads only in the hub, and its D input comes from link
control's receive FIFO, so a duplicate would have the same connections and the same placement. A register at the
boundary would move the hub's port enable by one cycle. Link 1's `head0` to `received` path lies inside link
control. Its flops were placed near the hub at (60,32) on run 15's seed 2, and it is not a boundary crossing.
Neither path is among the worst of the two seeds placed here.

## Checks

Each step was checked on its RTL before the next one was started. The CI records of f2f56e4 were built in a
separate folder from a clean export of that commit, and every record (`record.txt`) of each step was compared
with them byte by byte.

| check | 7b5be34 | a741d66 | 95e11ce | cf2258e |
|---|---|---|---|---|
| `make lint` | clean | clean | clean | clean |
| `JOBS=3 tb/top/run.sh ci` | 22 of 22 | 22 of 22 | 22 of 22 | 22 of 22 |
| records identical to f2f56e4 | 22 of 22 | 22 of 22 | 22 of 22 | 22 of 22 |
| `PLANTED_JOBS=3 tb/unit/shard/run.sh` | 93 of 93 | shard unchanged | 93 of 93 | 93 of 93 (`PLANTED_JOBS=2`) |
| `tb/unit/shard/review.sh planted` | | | | 8 of 8 caught |

The hub was not changed, so `tb/unit/hub/run.sh` was not run. Both new simulation checks fire on a planted fault.
They were tested in a scratch copy of the shard with the unit testbench (`+requests=1500 +ecc=1 +review=1
+seed=14 +ackcopy=1`):

```
ack_busy_dropped:        %Fatal: nd_shard.sv:3654: acknowledgement search runs while a new acknowledgement can be taken
ack_compare_stale_entry: %Fatal: nd_shard.sv:3657: bucket compare of the read cycle differs from the entry read and the acknowledgement
```

The first fault leaves `ack_busy` low when an acknowledgement is taken. The second compares the entry read one
cycle earlier. Neither is in the unit run's fault table.

## Shard alone

`scripts/ooc.sh shard 1 2 3 4` at 125 MHz. The figures of f2f56e4 were run again here and equal those of run 16.

| RTL | seed 1 | seed 2 | seed 3 | seed 4 | LUT4 | TRELLIS_FF |
|---|---|---|---|---|---|---|
| f2f56e4 | 123.47 | 124.36 | 123.82 | 121.89 | 9,668 | 6,824 |
| 7b5be34, search | 124.13 | 125.49 | 118.75 | 121.77 | 9,675 | 6,802 |
| 95e11ce, and delta sum | 125.39 | 125.47 | 129.89 | 128.12 | 9,678 | 6,816 |
| cf2258e, and cleanups | 124.16 | 127.84 | 128.95 | 125.20 | 9,698 | 6,816 |

On f2f56e4 and after the search change, every seed's worst path runs from the delta table's pending or in-flight
part into `fg_delta_limit`. After the delta sum, three seeds end at the table's own registered sum (`delta.tag_d2`
to `delta.total`, 7.70 to 7.98 ns) and seed 4 at the wait table's ready flags. After the cleanups, seed 1 misses
on `bg_state` into the directory RAM address (1.65 ns logic, 6.41 ns routing, one leg of 2.43 ns), which neither
cleanup touches.

The cleanups do not save area in the shard as a whole. Synthesized alone, the wait table falls from 2,201 to 2,181
LUT4. Each cleanup alone takes the shard from 9,678 to 9,618 (wait table) or 9,662 (insert flag) LUT4, but both
together give 9,698. ABC's mapping of the whole shard varies by that much.

## Image

`make synth` and `python3 scripts/resources.py build/synth/nd_top.json`:

| RTL | LUT4 | TRELLIS_FF | EBR |
|---|---|---|---|
| 7dcbfd2 (README) | 57,139 | 45,702 | 165 |
| a741d66 | 57,078 | 45,618 | 165 |
| 95e11ce | 56,829 | 45,674 | 165 |
| cf2258e | 56,964 | 45,674 | 165 |

We placed 95e11ce rather than cf2258e, since it met 125 MHz alone on all four seeds.
`REGIONS=0 PNR_LIMIT=7200 scripts/pnr.sh 2` and `... 1` ran side by side from 10:22 (TRELLIS_COMB 71,969 of 83,640,
86%). Seed 1 finished after 35 minutes and seed 2 after 38.

| clock | target MHz | committed seed 2 | seed 1 | run 15, seeds 2 and 1 | run 16, seeds 2 and 1 |
|---|---|---|---|---|---|
| clk_core | 93.75 | 100.96 | 102.45 | 106.84, 107.02 | 86.94 FAIL, 102.44 |
| clk_sdram | 125 | 141.96 | 137.29 | 139.31, 150.44 | 154.58, 121.09 FAIL |
| link 0 rx, tx | 150 | 236.02, 216.83 | 242.37, 219.39 | 222.87, 223.56; 217.11, 225.94 | |
| link 1 rx, tx | 150 | 220.07, 216.08 | 224.32, 200.84 | 214.36, 213.90; 215.80, 214.22 | |
| clk_ref | 25 | 88.09 | 90.61 | 87.99, 89.61 | 88.94, 91.76 |
| hold violations | 0 | 0 | 0 | 0, 0 | 0, 0 |
| crossings | 0 failures | 16 pairs, 0 | 16 pairs, 0 | 16 pairs, 0 | 16 pairs, 0 |
| bitstream | packs | packed | packed | packed | |

```
committed seed met: True; other seeds met: 1 of 1
crossings: 16 routed pairs checked against the table, 0 failures
```

The core margin is 0.76 ns on seed 2 and 0.91 ns on seed 1. That is more than run 16 on the same seeds and less
than run 15, whose margins on these seeds were 1.31 and 1.32 ns. Neither worst core path is in the search itself, the
reset or link control.

| seed | clock | from | to | logic, routing (ns) | longest leg |
|---|---|---|---|---|---|
| 2 | core | shard 1, `access.tail` | shard 1, `access.entry_write[0]` enable | 2.02, 7.89 | 2.35 ns, (107,61) to (107,19) |
| 1 | core | shard 0, `ack_c_select` | shard 0, `event_pulse` | 1.65, 8.11 | 1.79 ns, (40,23) to (18,11) |
| 2 | sdram | channel 1, `buffer_count` | channel 1, `current_started` reset | 1.40, 5.64 | 2.79 ns, (116,14) to (114,74) |
| 1 | sdram | channel 1, `write_ready` | channel 1, `next_valid` enable | 1.12, 6.17 | 2.82 ns, (114,38) to (118,86) |

Seed 1's core path is the last stage of the acknowledgement match, after the search, and shard 0's logic on it is
spread from (17,8) to (40,23):

```
routing  1.38  5.57 Net g_shard[0].shard.core.rebuild_skip_q_..._Z[0] (18,23) -> (40,23)
routing  1.79  7.54 Net g_shard[0].shard.core.ack_c_equal_..._Z[1] (40,23) -> (18,11)
routing  1.74  9.46 Net g_shard[0].shard.core.ack_c_equal_..._Z[1] (18,11) -> (34,31)
setup    0.00  9.76 Source g_shard[0].shard.core.event_pulse_TRELLIS_FF_Q_5.DI
```

The SDRAM clock's worst path is still channel 1's sequencer, whose pins are split between the top and bottom edges.

The reset copies helped only on seed 2. There the six flops sit in four tiles, and the longest leg to a channel is
3.73 ns. On seed 1 the placer left all six beside the synchronizer at (47,42), so channel 3's copy still reaches
its logic over 5.20 ns, as the single flop did in run 15. Its path was not among the worst on seed 1.

## Seed 4

After the two runs above we placed 95e11ce on seed 4 as well (`REGIONS=0 PNR_LIMIT=4800 scripts/pnr.sh 4`). It
routed but failed the core clock at 92.51 MHz against 93.75 MHz (run 15: 96.41 MHz), with every other clock, hold
and the 16 crossings in bound. The worst path is again the last stage of shard 0's acknowledgement match, from
`bg_infl` into `event_pulse` (1.65 ns logic, 9.15 ns routing), with a leg of 3.02 ns from (15,30) to (55,50). The
reset copies sat in two tiles and reached the channels within 4.59 ns. The match stage after the search, which
reads `ack_c_select`, `ack_c_equal` and the rebuild hold into the event counts, is the next path to cut.

## Not run or not met

- Seed 4 of 95e11ce fails the core clock (92.51 MHz), so the image does not meet every clock on all four seeds.
- Seed 3 was not placed.
- cf2258e, with the cleanups, was placed on seed 2 only, from a clean export of its RTL beside seed 4. It meets
  every clock (core 99.21, SDRAM 152.60 MHz, TRELLIS_COMB 72,104), with hold clean, 16 crossings and 0 failures,
  and the bitstream packed. Its worst core path runs from shard 1's `bg_infl` into `infl_acked` (1.65 ns logic,
  8.43 ns routing). Seed 1 was not placed for it.

- cf2258e alone misses 125 MHz on seed 1 (124.16 MHz).
- The synthesized-netlist smoke test, coverage, the four-state run and the full-length runs were not run.
