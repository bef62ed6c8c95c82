# Run 6: the merged RTL of 718778a with the shard regions

The netlist is that of commit 718778a (`make synth`, 7 min), the first to hold the queue of new parked rows, the
512-entry release FIFOs, the hub port fixes and the second and third shard timing rounds. `make seeds` placed and
routed seeds 1 to 4 side by side with the default floorplan, which constrains only the four shards to their homes
(nextpnr-ecp5 `--placer static`, router1, no relaxing option, nice -5). The machine was shared with unit
simulations, top-level runs and out-of-context runs throughout (load average 6 to 100 on 15 cores).

Two more variants ran beside it and were stopped. With the hub given a region as well
(`REGIONS=shard0,shard1,shard2,shard3,hub`), the hub's region is 92% full and the legaliser made no progress for
13 minutes at 17.7% COMB overlap, as with all seven regions in run 4. An open seed 2 (`REGIONS=0`) was stopped
during annealing to free a core for the next netlist.

## Placement

| | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| COMB overlap at strict legalisation | 13.6% | 13.4% | 13.5% | 13.7% |
| annealing, s | 1,137 | 994 | 1,176 | 1,125 |
| clk_core estimate after placement, MHz | 77.15 | 74.99 | 78.03 | 81.10 |
| clk_sdram estimate after placement, MHz | 113.90 | 112.31 | 129.43 | 118.06 |
| run 5 (287fd77), clk_core estimate, MHz | 72.40 | 68.40 | 64.80 | 70.81 |

The core estimates after placement are 5 to 16 MHz above those of run 5. In runs 4 and 5 routing gained 14 to
23 MHz over this estimate. `runs/pnr-6/placement-seed1.png` shows seed 1 after placement, with the shard regions
outlined: each shard fills its home, and the hub takes the middle column and the band between the shard rows, as
in run 5.

## Routing

Router1 slowed down as in run 5. Arcs still to route, read from the logs at the router's own time:

| router time | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| 1 h | 96,424 | 71,543 | 119,215 | 77,844 |
| 2 h | 79,635 | 35,354 | 75,572 | 44,582 |
| 3 h | 68,906 | 21,316 | 61,528 | 36,477 |
| about 3.9 h | 62,408 | 14,888 | 56,303 | 30,473 |
| about 4.9 h | 53,906 | 5,787 | 49,771 | 21,217 |

Seed 2 held between 5,500 and 5,800 arcs for the last 40 minutes, ripping up and rerouting the same congested
wires. All four were stopped at that point to free the machine for CI, so the routed figures are not known and no worst path was read from this run.

## Later netlists

Run 7 placed the netlist of fdd7eb4, which adds the hub timing round, on seeds 1 and 2 (core estimates 77.63 and
80.74 MHz after placement). It was stopped after 1.6 and 1.5 hours of routing with 89,876 and 117,467 arcs left,
to free the machine for run 8. Run 8 placed the netlist of b2ed561, which adds the fourth shard timing round and
the removal merge rework, on seeds 1 and 3: core estimates 75.09 and 75.44 MHz after placement, and 86,820 and
86,990 arcs left after 1.7 and 1.8 hours of routing, when they were stopped with run 6.

## Not checked

No seed of runs 6 to 8 finished routing, so neither timing nor hold nor the clock crossings are known for these
netlists, and no bitstream was packed. Router1 spends its last hours on a few thousand arcs at 90% of the device's
LUTs; at this fill, a run that is to finish within a working session needs fewer LUTs (known issue 4) more than
another seed.
