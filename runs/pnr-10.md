# Run 10: the merged shard, hub and link rounds placed without regions

The netlist is that of 8ad3448 (`make synth`, 5 min; TRELLIS_COMB 74,199 of 83,640, 88%, against 76,316 and 91% in
run 9). It carries the lookup hand-on, the area round, the shard timing round with the registered port-A select of
the page buffer, and the link's grant and push rules. The RTL is unchanged from 8ad3448 to 6813b64. We ran
`REGIONS=0 scripts/pnr.sh 1` to `4` side by side, nextpnr-ecp5 `--placer static`, router1, no relaxing option, on a
machine shared with unit and top-level simulations and a CI run (load average 10 to 40).

| clock | target MHz | open seed 2 | open seed 3 | open seed 4 |
|---|---|---|---|---|
| clk_core | 93.75 | 97.16 | 100.11 | 93.85 |
| clk_sdram | 125 | 167.90 | 149.08 | 159.26 |
| link 0 rx, tx | 150 | 224.01, 228.15 | 226.71, 215.10 | 236.74, 232.13 |
| link 1 rx, tx | 150 | 172.59, 212.49 | 225.48, 173.64 | 230.47, 163.00 |
| clk_ref | 25 | 91.39 | 91.76 | 90.46 |
| hold violations | 0 | 0 | 0 | 0 |
| crossings | 0 failures | 16 pairs, 0 | 16 pairs, 0 | 16 pairs, 0 |
| bitstream | packs | packed | packed | packed |

Seeds 2 and 3 ended 1 h 42 min and 1 h 41 min after their start, seed 4 after 2 h 12 min. Seed 1 was still routing
after 4 h 50 min with 42,442 arcs left and ends unfinished with this record, as open seed 1 of run 9 took 5 to 5.5
hours. The core estimates after placement were 66.13 to 73.35 MHz, as low as in
run 9, and the router made up the rest.

| core clock | run 9 (226fd02) | run 10 (8ad3448) |
|---|---|---|
| TRELLIS_COMB | 76,316 (91%) | 74,199 (88%) |
| open seed 1 | 90.56 | not finished, 42,442 arcs left at 4 h 50 min |
| open seed 2 | stopped, 30,868 arcs left | 97.16 |
| open seed 3 | stopped, 67,111 arcs left | 100.11 |
| open seed 4 | 91.68 | 93.85 |

Run 9's worst path (access queue through the fetch select into page-buffer port A) is gone. On seed 2 the worst
core path (10.29 ns against 10.67 ns, 2.02 ns logic) runs in shard 0 from the waiting-request table's ready flags
through the replay choice to `claim_clear_q`. Shard 0 was placed in two parts, its wait table at the bottom edge
and its engine at the top, and the one net between them takes 3.30 ns:

```
clk-to-q g_shard[0].shard.core.waits.ready_TRELLIS_FF_Q_20.Q
routing  3.30  8.47 Net g_shard[0].shard.core.wait_replay_due (45,87) -> (38,31)
setup    0.00 10.29 Source g_shard[0].shard.core.claim_clear_q_TRELLIS_FF_Q.DI
```

On seeds 3 and 4 the worst core path starts at the core reset flop and crosses the device to a shard's record
state (9.99 and 10.65 ns, 4.26 and 4.78 ns on the `rst_core` net alone):

```
clk-to-q core_reset.rst_out_TRELLIS_FF_Q.Q
routing  4.78  5.18 Net rst_core (68,15) -> (39,88)
setup    0.00 10.65 Source g_shard[2].shard.core.record_state[3]_TRELLIS_FF_Q_1.DI
```

A registered copy of the core reset in each shard, and a flop on `wait_replay_due` or its replay choice, are the
next fixes; neither is in this RTL.

`runs/pnr-10/placement-open-seed2.png` shows open seed 2 (shard 0 red, shard 1 orange, shard 2 olive, shard 3
brown, hub blue, links green and cyan, SDRAM channels purple, registers pink).

## What follows

`make seeds` and `make pnr` now place without regions, and the committed seed is seed 2. With the shard regions no
seed has finished routing since the design passed 90% of the LUTs (runs 6 to 9), so the regions stay available as
`REGIONS=shards` and the other variants of `scripts/pnr.sh`.

## Not checked

Seed 4 closes the core clock with 0.01 ns of slack, so it says little about margin. The bitstreams were packed but
never loaded into a device. Seed 1 did not finish.
