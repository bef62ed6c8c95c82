# Run 5: the four shards in their homes, the links and the hub free

The netlist is that of commit 287fd77, whose RTL is the RTL of run 4 (`make synth`, 7 min on an idle machine).
Run 4 showed that the seven floorplan regions stall both placers, while the same netlist placed without regions
met every clock on one seed of three. This run constrains only the four shards, with their SDRAM channel
controllers, to their 85% homes and leaves the links, the hub, the registers and the pin flops to the placer:
`REGIONS=shard0,shard1,shard2,shard3 scripts/pnr.sh 1` to `4`, and `REGIONS=0 scripts/pnr.sh 3` for the open seed
that run 4 did not finish, all five side by side with nextpnr-ecp5 `--placer static`, router1 and no relaxing
option. The machine was shared with unit simulations and out-of-context runs throughout (load average 6 to 43 on
15 cores). The place-and-route runs were given nice -5 after two hours.

## Placement

Each shard-region seed reached strict legalisation and went on to annealing, as the open seed did. With the
shards constrained, the solver handed the legaliser a COMB overlap of 13.2 to 13.4%, against 10.0% on the open
seed and 15.8% with all seven regions in run 4.

| | shards seed 1 | shards seed 2 | shards seed 3 | shards seed 4 | open seed 3 |
|---|---|---|---|---|---|
| COMB overlap at legalisation | 13.3% | 13.3% | 13.2% | 13.4% | 10.0% |
| HPWL after legalisation | 662,854 | 668,495 | 652,337 | 680,232 | 643,360 |
| annealing, s | 804 | 764 | 1,049 | 795 | 904 |
| clk_core estimate after placement, MHz | 72.40 | 68.40 | 64.80 | 70.81 | 66.21 |
| clk_sdram estimate, MHz | 116.28 | 138.31 | 105.00 | 140.73 | 112.38 |

In run 4 routing gained 14 to 22 MHz on the core clock over the estimate after placement.

`runs/pnr-5/placement-shards-seed3.png` shows seed 3 after placement, one colour per unit and the four shard
regions outlined. Each shard fills its home, the hub takes the middle column between the lower shards and the
band under the top shards, and the links sit at the left and right ends of that band beside their banks.

## Routing

Seeds 3 and 1 with the shard regions finished routing after 14,345 s and 18,304 s (router1). nextpnr exits 1 on
both because the core clock fails, so no bitstream was packed.

| clock | target MHz | shards seed 1 (committed) | shards seed 3 | run 4, open seeds 1, 2, 4 |
|---|---|---|---|---|
| clk_core | 93.75 | 88.50 FAIL | 87.85 FAIL | 91.18, 98.48, 92.50 |
| clk_sdram | 125 | 152.00 | 139.49 | 156.23, 144.86, 165.67 |
| link 0 rx, tx | 150 | 238.61, 197.55 | 225.23, 216.68 | 221.09 to 232.13, 208.55 to 221.93 |
| link 1 rx, tx | 150 | 213.49, 218.63 | 234.91, 194.36 | 217.77 to 223.66, 183.55 to 215.98 |
| clk_ref | 25 | 93.50 | 89.65 | 84.61 to 91.47 |
| hold violations | 0 | 0 | 0 | 0 |
| crossings (`scripts/check_crossings.py`) | 0 failures | 16 pairs, 0 | 16 pairs, 0 | 16 pairs, 0 |

Routing gained 16 and 23 MHz over the estimates after placement. On both seeds the worst core path no longer runs
in a shard. On seed 3 it runs
in the hub, which the regions leave free, from `session_open` through the port's slot and mode logic and
`fill_valid` into the fill unit's `forward_void` and the clock enable of `fill.stored` (11.38 ns, 2.38 ns logic and
9.01 ns routing), across 31 rows of the hub's column:

```
clk-to-q hub.session_open_TRELLIS_FF_Q.Q
route    hub.session_open (52,66) -> (72,66)                                        1.21
route    hub.fill.forward_void_LUT4_C_Z[1] (64,60) -> (62,51)                       1.22
route    hub.fill.forward_void_LUT4_C_Z_LUT4_C_Z[3] (62,51) -> (61,37)              1.14
setup    hub.fill.stored[1]_TRELLIS_FF_Q.CE
```

Seed 1 fails on the same path into `fill.stored[4]` (11.30 ns, 8.93 ns routing, one route of 1.82 ns from row 51
to row 38).

The RTL merged after this netlist compares a held FILL_DATA beat a cycle before it is judged (a5fdb04), which
takes this compare off the path into `fill.stored`; the hub alone then has its worst path from the ordering
queue's `clearing` flag into the same enables. That netlist has not been placed.

Router1 took 14,345 s on seed 3, against 13,234 s for open seed 2 in run 4, and the other seeds were slower.
Arcs still to route, read from the logs:

| time | shards seed 1 | shards seed 2 | shards seed 3 | shards seed 4 | open seed 3 |
|---|---|---|---|---|---|
| 18:54, about 25 min of routing for seeds 1 and 2 | 120,621 | 125,388 | placing | placing | 141,201 |
| 20:03 | 56,306 | 62,850 | 83,215 | 84,006 | 64,169 |
| 21:12 | 30,259 | 39,200 | 38,675 | 51,105 | 39,836 |
| 22:25 | 16,451 | 21,033 | 8,593 | 28,286 | 29,447 |
| 23:05 | 2,198 | 9,665 | routed | 20,889 | 21,953 |
| 23:38 | routed | 3,936 | routed | 18,103 | 21,461 |


## Router2

Seed 1 with the shard regions was also routed with `ROUTER=router2`, from the same placement. Its overuse fell from
115,902 wires at the first iteration to 26,340 at the ninth and then rose again, to 33,095 at the fourteenth,
after 50 minutes. We stopped it.

## Not checked

Seeds 2 and 4 with regions and the open seed 3 had not finished routing when this record was written,
and they end with the session, so the four-seed figure that `make seeds` gives is not known. The netlist is
that of 287fd77, which is older than the merged RTL (PARKED order queue, release FIFO depth, hub port and fill
changes, the second and third shard timing rounds), and that RTL has not been placed. No bitstream was packed.
