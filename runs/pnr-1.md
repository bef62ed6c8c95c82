# Run 1: place and route of the whole image, commit fab1ef8

`make seeds` on a clean checkout of fab1ef8: synthesis of the whole design with the hierarchy kept, then
nextpnr-ecp5 `--85k --package CABGA756 --speed 8 --placer static` with `constraints/nd_top.lpf` on seeds 1 to 4
side by side, no relaxing option. The hub in this commit is the first version, before its rework. The machine was
shared with simulations, and each seed took about an hour.

## Results

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| clk_core, 93.75 MHz | 56.57 FAIL | 57.33 FAIL | 54.07 FAIL | 58.30 FAIL |
| clk_sdram, 125 MHz | 137.17 PASS | 124.33 FAIL | 130.72 PASS | 138.73 PASS |
| link rx and tx clocks, 150 MHz | 214.9 to 220.6 PASS | 203.3 to 211.6 PASS | 202.6 to 219.5 PASS | 199.5 to 224.3 PASS |
| clk_ref, 25 MHz | 88.64 PASS | 92.13 PASS | 87.80 PASS | 87.06 PASS |
| hold violations reported | none | none | none | none |
| bitstream | not packed (timing) | not packed (timing) | not packed (timing) | not packed (timing) |

Utilization, the same on every seed: TRELLIS_COMB 76,145 of 83,640 (91%), TRELLIS_FF 33,378 (39%), DP16KD 164 of
208 (78%), TRELLIS_IO 270 of 365, three EHXPLLL, no multiplier.

```
ERROR: Max frequency for clock              '$glbnet$clk_core': 56.57 MHz (FAIL at 93.76 MHz)
Info:    routing  2.49  2.89 Net shard_req_valid[2] (43,56) -> (69,33)
Info:                          Sink hub.shard_free_LUT4_Z_1.C
Info:      setup  0.00  17.68 Source hub.g_order[0].order.g_fifo[2].count_TRELLIS_FF_Q_9.DI
```

Seed 3 fails the same way, from `shard_fill_data_ready[3]` into the hub's fill logic and on into an ordering queue's
distributed RAM (18.5 ns).

The timing summary (`scripts/timing_summary.py`) closes with `committed seed met: False; other seeds met: 0 of 3`.

## Placement

`runs/pnr-1/placement-seed1.png`, one colour per unit: shard 0 red, shard 1 orange, shard 2 olive, shard 3 brown,
hub blue, link 0 green, link 1 cyan, SDRAM channels purple, registers pink. The hub spreads over the whole centre
and wraps round the shards; shard 1 sits on the right although its channel is on the top and bottom edges.

## Cause and next step

- Both worst paths start at a shard's handshake output and pass combinationally through the hub into one of its
  tables, 14 to 16 ns of it routing. The hub of this commit is 17,465 LUT4 alone and fills the centre. A reworked
  hub (b958830, 8,589 LUT4, 125 MHz alone) stalls three top-level tests (`runs/hub-rework.md`), so the image keeps
  this hub until the stall is found; the next run takes the fixed rework, with every hub-shard signal registered
  on both sides.
- At 91% of the LUTs the placer has no room to keep units compact. The shard (8,546 LUT4 alone, 101 to 104 MHz)
  is next, starting with its waiting-request table.
- The SDRAM clock passes on seeds 1, 3 and 4 and misses by 0.7 MHz on seed 2; its read-capture path and the
  controller's front half come next.
