# Run 14: receive FIFO block RAM fixed beside its link

Seed 3 of runs 12 and 13 failed a link's receive clock (94.64 and 112.74 MHz against 150). In run 13 the placer had
put link 0's receive FIFO block RAM at X71/Y46, toward the hub that reads it, and the 36 write data flops of the
receiver went with it (X72 to X78). One LUT of the receiver's state decode also feeds that write data, so the packer
put it in a slice with two of those flops, and the path from the receiver's state through the room test to the CRC
enable crossed the device twice:

```
routing  3.34  4.61 Net g_link[0].link.layer.receiver.fifo_write_..._D[2] (7,41) -> (72,43)
routing  3.02  7.81 Net g_link[0].link.layer.receiver.room_LUT4_D_Z_LUT4_D_Z[1] (72,43) -> (9,37)
setup    0.00  8.87 Source g_link[0].link.layer.receiver.crc32_TRELLIS_FF_Q_31.CE
```

The RAM is written on the 150 MHz receive clock and read on the core clock through a registered output, so the
long wire belongs on the read side. `flow/receive_fifo_sites.py`, a second pre-pack script of `scripts/pnr.sh`,
fixes each link's receive FIFO RAM to the free EBR site nearest its receive clock pad. It stops the run when the
LPF names no pad for a link or the netlist has no RAM for one (tried with `l1_rx_clk` taken out of the LPF).

We placed the netlist of run 13 (c244133, TRELLIS_COMB 75,750, 90%) again with the script on seeds 2 and 3, with
`PNR_LIMIT=10800 REGIONS=0 scripts/pnr.sh n` on a clone of 202bee5 beside the other work of the machine.

| clock | target MHz | run 13 seed 3 | run 14 seed 3 | run 14 seed 2 |
|---|---|---|---|---|
| clk_core | 93.75 | 101.46 | 98.84 | stopped |
| clk_sdram | 125 | 128.90 | 155.57 | |
| link 0 rx, tx | 150 | 112.74 FAIL, 202.92 | 231.91, 206.70 | |
| link 1 rx, tx | 150 | 211.46, 207.21 | 236.74, 212.68 | |
| clk_ref | 25 | 90.44 | 86.84 | |
| hold violations | 0 | 0 | 0 | |
| crossings | 0 failures | 16 pairs, 0 | 16 pairs, 0 | |
| bitstream | packs | not packed | packed | |

The RAMs went to X4/Y46 and X120/Y46, and the write data flops to X5 to X7 and X119 to X120, beside their
receivers. Seed 3 met every clock in 50 minutes. Its worst core path now runs in link 0's control block, from the
replay timer through the credit and go-down logic to a LUT at (51,21) and back to the replay RAM address at (18,24),
another LUT placed away from its unit (2.16 and 2.21 ns of routing).

Seed 2 was stopped by `PNR_LIMIT` after 3 hours with 21,678 arcs left, and it had stayed above 21,000 for its
last hour. Run 13's seed 2 had 17,943 arcs left after 3 hours, so the router stalls on this netlist whatever the
RAM's site.
At 90% of the LUTs that is the limit, which the area round (`runs/area-2.md`) then took to 86%.

![placement, run 14 seed 3](pnr-14/placement-open-seed3.png)
