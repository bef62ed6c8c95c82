# Run 20: the RTL of d2f2ee5

One `PNR_LIMIT=9000 SEEDS="1 2 3 4 5 6" make seeds` from a clean clone of d2f2ee5, without regions, the transmit
stop cells fixed as in run 19. Against run 19 (499d4d5) only the flush scheduler changed: the deferred head image,
the port's hold while a copy is owed and its 6.66 us limit, and copy loading registered
(`runs/copies-after-loss-2.md`). Synthesis gives 57,841 LUT4 and 46,040 FF (58,071 and 46,021 in run 19); the
flush scheduler grew by 56 LUT4 and 19 FF, and the shards, whose RTL did not change, map to 286 LUT4 fewer. After
packing TRELLIS_COMB is 73,053 of 83,640 (87%), TRELLIS_FF 45,640, DP16KD 165 of 208.

| clock | target MHz | seed 2 (committed) | seed 1 | seed 3 | seed 4 | seed 5 | seed 6 |
|---|---|---|---|---|---|---|---|
| clk_core | 93.75 | 104.85 | 105.25 | 107.20 | 102.63 | 95.00 | 100.86 |
| clk_sdram | 125 | 133.71 | 151.77 | 160.33 | 136.69 | 135.30 | 125.83 |
| lowest link clock | 150 | 202.63 | 194.48 | 213.22 | 177.05 | 202.18 | 197.32 |
| clk_ref | 25 | 90.67 | 91.03 | 92.79 | 88.72 | 89.33 | 89.96 |
| hold violations, crossings | 0 | 0, 16 pairs 0 | 0, 16 pairs 0 | 0, 16 pairs 0 | 0, 16 pairs 0 | 0, 16 pairs 0 | 0, 16 pairs 0 |
| transmit stop, link 0 / 1 (ns) | 3.333 | 1.209 / 1.112 | 1.209 / 1.843 | 1.209 / 1.209 | 1.209 / 1.209 | 1.209 / 1.209 | 1.234 / 1.209 |

All six seeds met every clock with no hold violation, every crossing within its bound and both transmit stop
paths within one edge-clock period before insertion, and packed their bitstreams:

```
nextpnr exit 0, routed True, hold violations 0      (each of the six seeds)
committed seed met: True; other seeds met: 5 of 5
```

Worst core paths:

```
seed 2: 9.54 ns, link 0 control head0 -> received (link layer)
seed 1: 9.50 ns, shard 1 ack_read_index -> ack_scan (7 levels)
seed 3: 9.33 ns, hub.flush act_expired -> resend_open (9 levels, the scanner's act)
seed 4: 9.74 ns, shard 1 delta clearing -> waits ready
seed 5: 10.53 ns, channel 1 command_crossing wr_bin -> wr_gray (5 levels, 9.23 ns of routing)
seed 6: 9.91 ns, shard 1 access tail -> entry_address write enable
```

The committed seed's worst core path is 9.54 ns, 1.13 ns of slack, against 10.25 ns in run 19. No seed's worst core path runs from
`link_up` into the flush scheduler's start pick or buffer state any more, which seeds 1 and 5 of run 19 showed;
copy loading is now a flop. Seed 3's worst path is the scanner's act into the re-send flags, which the deferred
states lengthen by about a level. Seed 5 has 0.14 ns of core slack, on an SDRAM command crossing's write pointer,
9.23 ns of it routing. On seed 1 the stop OR of link 1 reached STOP through a longer route (0.810 ns, 0.176 ns on
every other seed and link); the fixed sites hold, and the path is still 1.49 ns inside its budget.

![placement, run 20 committed seed 2](pnr-20/placement-open-seed2.png)

## Not done

- The shard regions were not tried.
- The insertion of tx[p] is not known, so the stop's margin is not proven at the pins.
