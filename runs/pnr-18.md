# Run 18: the design-fault mends and the centred receive delay

Run 18 placed the RTL of 55fb208 (e9ec67d): the refill, removal and fill-check mends in the shard, the copy rules,
credits and event 3 in the hub, the transmit stop on a word boundary and the registered retrain request in the
link, and 11 DELAYF taps on the received data lanes. One `PNR_LIMIT=9000 make seeds` from a clean clone, seeds 1 to
4 side by side, beside CI and top-level simulations. The committed seed 2 routed in 57 minutes after synthesis.
Seeds 5 and 6 were started half an hour later on the same netlist with `scripts/pnr.sh` as a second chance; the
committed seed met, so they are not needed for the image and are reported for the spread.

| clock | target MHz | seed 2 (committed) | seed 1 | seed 3 | seed 4 | seed 5 | seed 6 |
|---|---|---|---|---|---|---|---|
| clk_core | 93.75 | 103.21 | 85.63 FAIL | 92.88 FAIL | 107.98 | 99.58 | 104.04 |
| clk_sdram | 125 | 150.69 | 152.16 | 146.37 | 155.01 | 159.92 | 137.82 |
| lowest link clock | 150 | 197.36 | 198.73 | 213.08 | 204.92 | 208.81 | 212.13 |
| clk_ref | 25 | 91.28 | 91.22 | 85.05 | 90.49 | 85.01 | 89.98 |
| hold violations, crossings | 0 | 0, 16 pairs 0 | 0, 16 pairs 0 | 0, 16 pairs 0 | 0, 16 pairs 0 | 0, 16 pairs 0 | 0, 16 pairs 0 |

```
committed seed met: True
utilization: DP16KD 165/208, EHXPLLL 3/4, TRELLIS_COMB 72748/83640, TRELLIS_FF 45546/83640, TRELLIS_IO 270/365
bitstream: packed
```

The committed seed meets every clock with hold and every crossing, at 86% of the LUTs (72,748 TRELLIS_COMB, 469
more than run 15). The core paths that fail the other seeds are in logic the mends did not touch:

```
seed 1: 11.68 ns from regs.scan to regs.count_fifo.storage (7 levels): the scan's 64-way counter select, then
        3.68 ns of routing to the count FIFO's RAM
seed 3: 10.77 ns from shard 3's bg_infl to infl_acked (7 levels), 3.31 ns of it on ack_match
seed 2: 9.69 ns from the central core reset to hub.fill.forward (9 levels), 2.53 ns on rst_hub
```

The acknowledgement match of seed 3 is the path that the two-stage search of the timing-margin work took apart, and
seed 1's is the register block's counter scan, which a registered select would cut. Neither is in this RTL.

## Transmit stop route

nextpnr does not time the path from the falling-edge stop flop of each transmit side to its ECLKSYNCB STOP. The
report gives, for the net from the OR with `stop_hold` to STOP, the arrival at STOP counted from the flop's clock,
so the figures below are the whole path (clock-to-output 0.395 ns, the route to the OR, the OR 0.180 ns and the
route to STOP), without the insertion of tx[p]:

| seed | link 0 | link 1 |
|---|---|---|
| 2 (committed) | 3.25 ns | 3.24 ns |
| 3 | 2.37 ns | 3.74 ns |

An earlier reading of this record added the flop and the OR again and gave about 3.8 ns for the committed seed.
`scripts/check_tx_stop.py`, written later, reads the terms from the report: seed 2 is 3.248 and 3.241 ns against
one edge-clock period (3.333 ns), 85 and 92 ps of margin before any clock insertion, which nextpnr does not give.
Seeds 1, 3, 5 and 6 are over the period on at least one link (up to 4.249 ns).

![placement, run 18 committed seed 2](pnr-18/placement-open-seed2.png)
