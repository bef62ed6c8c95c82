# Run 17: timing-margin changes, hub event counts and shard event 7

Run 17 placed the merge of three branches that are not on main: the timing-margin changes (the shard's
acknowledgement search in two stages, a core reset copy per SDRAM channel, the registered delta sum and two
cycle-exact cleanups), the hub's message-based event counts with shard event 7's owed count, and testbench-only
directed tests. One `PNR_LIMIT=10800 make seeds` from a clean clone of that merge (0586798), 61 minutes for the four
seeds side by side.

| clock | target MHz | seed 2 (committed) | seed 1 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_core | 93.75 | 102.63 | 110.04 | 106.19 | 97.65 |
| clk_sdram | 125 | 119.76 FAIL | 141.38 | 164.66 | 138.47 |
| lowest link clock | 150 | 200.60 | 209.91 | 220.31 | 203.92 |
| clk_ref | 25 | 88.90 | 89.73 | 84.95 | 92.09 |
| hold violations, crossings | 0 | 0, 16 pairs 0 | 0, 16 pairs 0 | 0, 16 pairs 0 | 0, 16 pairs 0 |

```
committed seed met: False; other seeds met: 3 of 3
utilization: DP16KD 165/208, TRELLIS_COMB 72175/83640, TRELLIS_FF 45282/83640, TRELLIS_IO 270/365
```

The core clock gained on three seeds against run 15 (107.02, 106.84, 105.09 and 96.41 MHz on seeds 1 to 4), and
no core path of the acknowledgement search or the central reset is worst any more. The committed seed failed the
SDRAM clock in channel 1's sequencer, the path that failed seed 1 of run 16:

```
routing  3.90  5.20 Net channel1.sequencer.write_ready_LUT4_C_Z[2] (116,11) -> (115,87)
routing  1.93  7.82 Net channel1.sequencer.current_left_TRELLIS_FF_Q_DI_LUT4_Z_3_C[2] (115,87) -> (115,50)
```

Channel 1 has its data pins on the top edge and its command pins on the bottom edge, so its sequencer is spread
between them, and a seed that puts the write decision near one edge fails. None of the three branches touched
the SDRAM channel's logic. Since the committed seed failed, main keeps the RTL of run 15, and the three branches
stay off main until channel 1's sequencer is fixed (a register at each edge, or a channel-1 region).

![placement, run 17 committed seed 2](pnr-17/placement-open-seed2.png)
