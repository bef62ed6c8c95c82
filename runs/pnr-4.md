# Run 4: the merged design of 5ca2309, with and without the floorplan regions

The netlist is that of commit 5ca2309 (`make synth`: 60,732 LUT4, 44,495 FF, 165 DP16KD; after packing
TRELLIS_COMB 75,426 of 83,640, 90%). We placed and routed it with `REGIONS=0 scripts/pnr.sh 1` to `4` side by
side, nextpnr-ecp5 `--placer static`, router1, no relaxing option, and tried seed 1 with the regions twice, once
with each placer.

## Results

| clock | target MHz | open seed 1 | open seed 2 | open seed 3 | open seed 4 |
|---|---|---|---|---|---|
| clk_core | 93.75 | 91.18 FAIL | 98.48 | not finished | 92.50 FAIL |
| clk_sdram | 125 | 156.23 | 144.86 | | 165.67 |
| link 0 rx, tx | 150 | 232.13, 209.64 | 228.78, 208.55 | | 221.09, 221.93 |
| link 1 rx, tx | 150 | 223.66, 215.98 | 217.77, 206.40 | | 219.73, 183.55 |
| clk_ref | 25 | 84.61 | 91.47 | | 84.84 |
| hold violations | 0 | 0 | 0 | | 0 |
| crossings (`scripts/check_crossings.py`) | 0 failures | 16 pairs, 0 | 16 pairs, 0 | | 16 pairs, 0 |
| bitstream | | not packed | packed | | not packed |

Open seed 2 meets every clock with no hold violation, and nextpnr exits 0, so `scripts/pnr.sh` packed its bitstream
(not committed). Router1 took 13,234 s on it with the machine shared by five other place-and-route runs and three
simulation jobs. Seed 3 was still routing (15,196 arcs left) when this record was written. After placement the
estimates were 66 to 78 MHz for the core clock, so routing gained 14 to 22 MHz on every seed, as in run 3.

The worst core path of seed 2 (10.15 ns, 2.02 ns logic and 8.14 ns routing) runs in shard 3 from the background's
in-flight index through the in-flight record compare into the FREED record state:

```
clk-to-q g_shard[3].shard.core.bg_infl_TRELLIS_FF_Q_DI_..._TRELLIS_FF_Q.Q
route    g_shard[3].shard.core.bg_infl_..._Q[2] (90,76) -> (91,69)   1.26
setup    g_shard[3].shard.core.record_state[1]_TRELLIS_FF_Q_1.DI
```

On seed 4 the worst core path (10.81 ns, 8.98 ns routing) runs in shard 2 from `ack_b_index` through the in-flight
version RAM and the acknowledgement compare into `bg_claim_valid` and `event_pulse`, with routes of 2.00, 2.24 and
1.66 ns, because the placer split shard 2 over rows 60 to 90.

## Regions

With the floorplan regions (85% homes) the static placer reached its strict legalisation at a COMB overlap of 15.8%,
against 9.9% without regions, and then ran for 95 minutes without a further log line. We stopped it. The analytic
placer with the same regions ran 78 minutes after "Running main analytical placer" without a log line and was
stopped as well. Run 3 (97% homes) legalised with regions. We read the static placer's legaliser in the nextpnr
source: it searches at random around each cell's solver position with a radius that grows slowly, and only then
checks the region, so cells that the solver left outside their region take a long search each. We have not shown
that this is the cause.

## Placement

`runs/pnr-4/placement-open-seed2.png`, colours as in run 1. Without regions the shards lie in broad bands, and
shard 0 is split into two parts on seed 1.

## Not checked

The committed seed (seed 1 with regions) does not place, so `make seeds` as written does not give this result; the
routed figures are from seeds placed without regions. Seed 3 was not finished. The bitstream was not loaded on a
board.
