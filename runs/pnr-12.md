# Runs 12 and 13: the re-send turn and the lookup latency round on the closed image

Run 11 closed every clock on all four seeds with the per-shard reset flop and the registered claim test. Two
rounds of shard logic followed and were placed the same way, with `PNR_LIMIT=10800 make seeds` on a clean clone:

- run 12, 1d90068: run 11's RTL and the re-send turn of the port-loss fix (a found re-send takes the background's
  next turn, and a snapshot or merge waiting to claim its page steps back for it, `runs/port-loss-2.md`);
- run 13, c244133: run 12's RTL and the lookup latency round (a lookup may read its page while a merge still
  reads it, and wait chains are keyed by the whole bucket, `runs/lookup-latency-2.md`). This is the RTL of the
  README.

The three runs overlapped on the machine with the full-length simulation, unit runs and a CI run.

## Run 12 (1d90068, TRELLIS_COMB 74,143, 88%)

| clock | target MHz | seed 1 | committed seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_core | 93.75 | stopped | 93.92 | 99.78 | 101.24 |
| clk_sdram | 125 | | 159.57 | 159.06 | 168.21 |
| link 0 rx, tx | 150 | | 210.70, 221.29 | 216.08, 163.51 | 242.42, 216.83 |
| link 1 rx, tx | 150 | | 238.38, 228.10 | 94.64 FAIL, 203.50 | 232.18, 232.29 |
| clk_ref | 25 | | 92.07 | 83.71 | 86.60 |
| hold violations | 0 | | 0 | 0 | 0 |
| bitstream | packs | | packed | not packed | packed |

Seed 1 was stopped by hand with 21,138 arcs left once run 13 had started, since run 13 supersedes it. The
committed seed met every clock with 0.02 ns of core slack. Its worst path is the acknowledgement search of a shard
placed in two parts, the compare and the rebuild skip crossing the device twice:

```
routing  2.62  6.34 Net g_shard[0].shard.core.ack_c_equal_... (21,12) -> (31,51)
routing  2.79  9.31 Net g_shard[0].shard.core.rebuild_skip_q_..._DI_... (31,51) -> (22,11)
setup    0.00 10.65 Source g_shard[0].shard.core.event_pulse_TRELLIS_FF_Q_5.DI
```

The same path, ending in the merge event pulse, led seeds 3 and 4 of run 11. Seed 3 failed on link 1's receive
clock: one LUT of the receiver's room logic was placed at (19,26), on the far side of the device from the rest of
the receiver at (116 to 122, 23 to 26), and the path crossed twice (4.32 and 4.17 ns). Run 9's open seed 1 failed
on link 0's receive clock the same way.

## Run 13 (c244133, TRELLIS_COMB 75,750, 90%)

| clock | target MHz | seed 1 | committed seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_core | 93.75 | 103.02 | still routing | 101.46 | 100.72 |
| clk_sdram | 125 | 129.77 |  | 128.90 | 137.67 |
| link 0 rx, tx | 150 | 221.83, 214.45 |  | 112.74 FAIL, 202.92 | 237.93, 227.69 |
| link 1 rx, tx | 150 | 216.08, 169.78 |  | 211.46, 207.21 | 227.48, 165.59 |
| clk_ref | 25 | 89.39 |  | 90.44 | 89.91 |
| hold violations | 0 | 0 |  | 0 | 0 |
| crossings | 0 failures | 16 pairs, 0 |  | 16 pairs, 0 | 16 pairs, 0 |
| bitstream | packs | packed |  | not packed | packed |
| finished after synthesis | | 1 h 12 min | not finished | 1 h 24 min | 34 min |

The committed seed 2 was still routing when this record was written, 1 h 55 min after synthesis, with 31,177
arcs left and the router taking 45 s per thousand iterations, so `make seeds` had not yet printed its summary.
Seeds 1 and 4 meet every clock with hold and every crossing in bound; the summary script run on seeds 1, 3 and 4
alone gives "other seeds met: 1 of 2" behind seed 1.

The latency round's per-bucket keys took the image from 88% to 90% of the LUTs, and the worst core paths of seeds
3 and 4 are now in the wait table of a shard, from the free-entry choice into the chain heads (9.86 and 9.93 ns).
Seed 1's runs from the directory's block RAM output across shard 0 into the foreground's page state (9.71 ns, 4.26
ns of it the RAM's clock-to-output):

```
seed 1: routing 2.82  8.48 Net g_shard[0].shard.core.directory.ways.read_data_... (71,45) -> (21,40)
seed 3: routing 1.35  7.39 Net g_shard[0].shard.core.waits.next_lookup_..._CE_... (9,25) -> (6,17)
seed 4: routing 1.16  2.53 Net g_shard[1].shard.core.waits.free_index_... (79,51) -> (82,48)
```

Seed 3 failed on link 0's receive clock exactly as run 12's seed 3 did on link 1. One LUT of the receiver's write
logic was placed at (72,43), far from the rest of the receiver at (7 to 9, 37 to 43), and the path from the
receiver state to the CRC register's enable crossed the device twice (3.34 and 3.02 ns of 8.87 ns). It is the
placer's choice, not a long path in the RTL: the receive clocks of both links reach 210 MHz or more on the other
seeds of runs 12 and 13. Run 11's seed 3 passed link 0's receive clock at only 151.33 MHz, which may be the same
pattern (its path was not read). We have not found why that one LUT is pulled away. Seed 3's SDRAM clock passes with 3.9 MHz to spare, and its worst path
also crosses the device twice inside channel 1's sequencer (2.81 and 2.85 ns).

`runs/pnr-12/placement-open-seed1.png` shows seed 1 of run 13 (colours as in run 11).

| core clock MHz | run 10 (8ad3448) | run 11 (e405f26) | run 12 (1d90068) | run 13 (c244133) |
|---|---|---|---|---|
| seed 1 | not finished | 102.47 | stopped | 103.02 |
| seed 2 | 97.16 | 101.93 | 93.92 | still routing |
| seed 3 | 100.11 | 101.29 | 99.78 (link 1 rx failed) | 101.46 (link 0 rx failed) |
| seed 4 | 93.85 | 102.40 | 101.24 | 100.72 |

## Not checked

The bitstreams were packed but never loaded into a device.
