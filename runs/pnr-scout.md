# Scouting place and route of the whole image

We placed and routed the whole image once before the hub and shard reworks had landed, to learn whether the design
routes on the real pinout at all, how long a run takes, and where the core clock stands. The netlist came from the
working tree of 18:20 (commit 0276408 plus uncommitted hub and shard files), so its figures are not a result of any
commit and appear nowhere else. Seeds 1 and 2 ran side by side with `--placer static`, the real LPF and no relaxing
option, while other simulations loaded the machine.

## What we saw

| | seed 1 | seed 2 |
|---|---|---|
| TRELLIS_COMB | 65,618 / 83,640 (78%) | same netlist |
| TRELLIS_FF | 29,842 | |
| DP16KD | 156 / 208 | |
| clk_core (93.75 MHz) | 50.05 MHz, FAIL | 49.41 MHz, FAIL |
| clk_sdram (125 MHz) | 122.23 MHz, FAIL | 139.06 MHz, PASS |
| link rx/tx clocks (150 MHz) | 206 to 218 MHz, PASS | 208 to 229 MHz, PASS |
| clk_ref (25 MHz) | 89.44 MHz, PASS | 91.55 MHz, PASS |
| hold violations reported | none | none |
| wall time | about 40 min | about 40 min |

```
Info: Max frequency for clock              '$glbnet$clk_core': 50.05 MHz (FAIL at 93.76 MHz)
Info:   clk-to-q  0.40  0.40 Source hub.writer.issue_phase_TRELLIS_FF_Q.Q
Info:      setup  0.00  19.98 Source g_shard[2].shard.waits.ready_TRELLIS_FF_Q_29.DI
```

## What it decided

- The image routes at 78% of the LUTs on this pinout, in about 40 minutes a seed, so four seeds side by side fit in
  an hour and the release run can be one make target.
- The worst core path runs from the hub's request writer straight into a shard's waiting-request table, about
  20 ns, most of it routing between the centre and the shard's channel side. Every request and reply that crosses
  between the hub and a shard must leave and enter through a register, so a unit boundary is never part of a
  combinational path.
- The SDRAM clock is marginal on one seed. The read-capture path and the front half of the controller are the next
  things to look at once the core is close.
