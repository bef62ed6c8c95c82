# Run 9: the netlist of 226fd02 placed without regions

The netlist is that of 226fd02 (`make synth`, 9 min; TRELLIS_COMB 76,316 of 83,640, 91%). We ran
`REGIONS=0 scripts/pnr.sh 1` to `4` and `scripts/pnr.sh 1` (shard regions) side by side, nextpnr-ecp5
`--placer static`, router1, no relaxing option, on a machine shared with unit and top-level simulations.

| clock | target MHz | open seed 1 | open seed 4 |
|---|---|---|---|
| clk_core | 93.75 | 90.56 FAIL | 91.68 FAIL |
| clk_sdram | 125 | 145.16 | 134.32 |
| link 0 rx, tx | 150 | 98.00 FAIL, 209.69 | 229.73, 205.25 |
| link 1 rx, tx | 150 | 206.10, 205.21 | 211.91, 168.86 |
| clk_ref | 25 | 84.70 | 92.34 |
| hold violations | 0 | 0 | 0 |
| crossings | 0 failures | 16 pairs, 0 | 16 pairs, 0 |

Open seed 4 ended about 3.4 hours after its start and open seed 1 between 5.0 and 5.5 hours after it. Open seeds 2 and 3
and shard-region seed 1 were stopped with 30,868, 67,111 and 50,927 arcs left. The core estimates after placement
were 63.58 to 75.09 MHz.

The worst core path of open seed 4 (10.91 ns against 10.67 ns, 2.40 ns logic, 8.51 ns routing) runs in shard 0
from the access queue's `entry_write` through the fetch select into port A of the page buffer:

```
clk-to-q g_shard[0].shard.core.access.entry_write[1]_TRELLIS_FF_Q.Q
route    g_shard[0].shard.core.buf_addr_a[2] (35,21) -> (69,22)   1.97
setup    g_shard[0].shard.core.page_buffer.storage.0.0.ADA6
```

On open seed 1 the core path starts at shard 1's directory read word (11.04 ns, 9.39 ns routing), and link 0's
receive clock misses at 98.00 MHz. We did not read that path.

`runs/pnr-9/placement-open-seed4.png` shows open seed 4.

## Not checked

Neither seed met the core clock, so no bitstream was packed. The worst path of seed 4 is not yet mended on this
RTL, and the shard-region seed did not finish.
