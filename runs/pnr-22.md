# Run 22: the RTL of 9520132

One `PNR_LIMIT=9000 SEEDS="1 2 3 4 5 6" make seeds` from a clean clone of 9520132, without regions, the transmit
stop cells fixed as before, at load averages of 10 to 22 beside the sign-off simulations. Against run 20 (d2f2ee5)
the flush scheduler's buffer, stream and hold rules and the shard's step back changed
(`runs/copies-after-loss-3.md`). Synthesis gives 58,149 LUT4 and 46,081 FF (57,841 and 46,040 in run 20), 309 LUT4
more in the shards and one fewer in the flush scheduler. After packing TRELLIS_COMB is 73,361 of 83,640 (88%),
TRELLIS_FF 45,681, DP16KD 165 of 208.

| clock | target MHz | seed 1 (committed) | seed 2 | seed 3 | seed 4 | seed 5 | seed 6 |
|---|---|---|---|---|---|---|---|
| clk_core | 93.75 | 110.60 | 87.76 | 90.00 | 101.99 | 102.16 | 98.98 |
| clk_sdram | 125 | 137.53 | 136.22 | 111.94 | 163.93 | 143.20 | 140.51 |
| lowest link clock | 150 | 198.81 | 207.77 | 206.83 | 220.02 | 204.37 | 195.58 |
| clk_ref | 25 | 93.26 | 89.78 | 90.72 | 86.11 | 87.43 | 85.10 |
| hold violations, crossings | 0 | 0, 16 pairs 0 | 0, 16 pairs 0 | 0, 16 pairs 0 | 0, 16 pairs 0 | 0, 16 pairs 0 | 0, 16 pairs 0 |
| transmit stop, link 0 / 1 (ns) | 3.333 | 1.792 / 1.209 | 1.234 / 1.209 | 1.112 / 1.209 | 1.112 / 1.209 | 1.209 / 1.209 | 1.209 / 1.209 |

Seeds 1, 4, 5 and 6 met every clock with no hold violation and packed their bitstreams. Seed 2, committed until
now, missed the core clock, and seed 3 the core and SDRAM clocks:

```
seed 2: nextpnr exit 1, routed True, hold violations 0; clk_core 87.76 MHz FAIL
seed 3: nextpnr exit 1, routed True, hold violations 0; clk_core 90.00 MHz FAIL, clk_sdram 111.94 MHz FAIL
committed seed met: False; other seeds met: 4 of 5      (summary with seed 2 first, as run)
```

Worst core paths:

```
seed 1: 9.04 ns, core reset -> hub.fill forward (8 steps, 6.92 ns routing)
seed 2: 11.39 ns, hub.flush act_expired -> resend_first CE (7 steps, 9.74 ns routing)
seed 3: 11.11 ns, channel 1 command_crossing wr_gray -> wr_gray CE (5 steps, 9.82 ns routing)
seed 4: 9.80 ns, hub.flush act_state -> resend_first CE (7 steps, 8.15 ns routing)
seed 5: 9.79 ns, link 1 peer_reset -> hub.flush bstate LSR (9 steps, 7.49 ns routing)
seed 6: 10.10 ns, shard 0 ack_a_bucket -> ack_scan CE (7 steps, 8.45 ns routing)
```

Both failing paths are mostly routing. Seed 2's is the flush scanner's act stage into the re-send flags, which was
seed 3's worst path in run 20 at 9.33 ns and which the eviction branch joins; seed 3's is the SDRAM command
crossing's write pointer, seed 5's worst in run 20 at 10.53 ns. The committed seed moves to 1 (`SEED` in the
Makefile), the best of the four that met, with 1.62 ns of core slack. Registering the scanner's ask decision would
take a level off seed 2's path; it was not tried in this run.

Run 21, the same six seeds on 3b47fd3 (without the `ahead_done` flop), was stopped after seeds 3 to 6 had finished,
because the hub alone had shown that flop's path: seeds 3, 4 and 6 met every clock, and seed 5 missed the SDRAM
clock (117.94 MHz, channel 1's sequencer).

![placement, run 22 committed seed 1](pnr-22/placement-open-seed1.png)

## Not done

- The shard regions were not tried.
- The insertion of tx[p] is not known, so the stop's margin is not proven at the pins.
