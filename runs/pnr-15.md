# Run 15: the merged RTL at 86% of the LUTs

Run 13's netlist (c244133) filled 90% of the LUTs, and its committed seed 2 stalled in the router twice (runs 13
and 14). Three changes followed and were placed together, with `PNR_LIMIT=10800 make seeds` on a clean clone of
7dcbfd2:

- the receive FIFO block RAM of each link fixed beside its receive clock pad (`runs/pnr-14.md`);
- the area round (`runs/area-2.md`): the shards mapped by ABC's LUT script, the wait table's park index from a
  register, and a core reset copy of the hub's own;
- the lookup latency round (`runs/lookup-latency-3.md`) and the dispatcher's event counts (`runs/event-counts.md`).

The netlist packs to 72,279 TRELLIS_COMB of 83,640 (86%). Synthesis took 5 minutes, and `make seeds` ended after
1 h 13 min in all, beside the full-length simulation, a CI run and unit simulations.

| clock | target MHz | seed 1 | committed seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_core | 93.75 | 107.02 | 106.84 | 105.09 | 96.41 |
| clk_sdram | 125 | 150.44 | 139.31 | 137.36 | 145.37 |
| link 0 rx, tx | 150 | 217.11, 225.94 | 222.87, 223.56 | 237.08, 225.58 | 233.97, 218.96 |
| link 1 rx, tx | 150 | 215.80, 214.22 | 214.36, 213.90 | 239.52, 195.31 | 232.88, 197.24 |
| clk_ref | 25 | 89.61 | 87.99 | 88.27 | 86.81 |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| crossings | 0 failures | 16 pairs, 0 | 16 pairs, 0 | 16 pairs, 0 | 16 pairs, 0 |
| bitstream | packs | packed | packed | packed | packed |
| finished after synthesis | | 45 min | 56 min | 67 min | 58 min |

```
committed seed met: True; other seeds met: 3 of 3
crossings: 16 routed pairs checked against the table, 0 failures
```

Every seed met every clock, with hold and every crossing in bound. The committed seed routed in under an hour,
where it had not finished in three at 90%.

## Worst core paths

| seed | from | to | logic, routing (ns) | longest leg |
|---|---|---|---|---|
| 1 | link 0 control, `peer_reset` | `hub.flush.bstate[2]` enable | 1.84, 7.51 | 2.82 ns, (11,20) to (68,25) |
| 2 | link 1 control, `head0` | link 1 control, `received[0]` | 2.20, 7.16 | 3.32 ns, (60,33) to (115,16) |
| 3 | shard 1, `ack_a_bucket` | shard 1, `ack_scan` enable | 1.65, 7.86 | 2.17 ns, (113,32) to (70,35) |
| 4 | `core_reset.rst_out` | channel 3 write crossing RAM, write enable | 1.20, 9.17 | 5.20 ns, (34,33) to (118,74) |

Seed 4 has the least margin (0.70 ns), on the central core reset flop that still feeds the SDRAM channels' write
crossings; the hub and the shards take copies of their own. Seed 2's path leaves link 1's control block for a LUT
at (60,33), near the hub, and comes back. A reset copy per channel and keeping the link control together are the
next fixes if a later change takes the margin.

## Not checked

The netlist is not cycle-identical to the one of runs 13 and 14, so the gain of the receive FIFO sites and of the
lower fill cannot be told apart here. The same flow on the netlist without the latency round (9cdbc3c) met every
clock on seeds 1 and 3 (105.59 and 98.03 MHz core) before its other two seeds were stopped to free the machine.

![placement, run 15 committed seed 2](pnr-15/placement-open-seed2.png)
