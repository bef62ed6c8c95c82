# Run 19: the release RTL of 499d4d5

One `PNR_LIMIT=9000 SEEDS="1 2 3 4 5 6" make seeds` from a clean clone of 499d4d5, without regions, the
transmit stop cells fixed beside each transmit ECLKSYNCB (`flow/tx_stop_sites.py`). The RTL adds the transmit
drain, the registered counter select of the register block, the per-entry acknowledgement match of the shard, the
hub's port enable without `link_up` and its wait for a copy behind a new image. Synthesis gives 58,071 LUT4 and
46,021 FF; after packing TRELLIS_COMB is 73,283 of 83,640 (88%), TRELLIS_FF 45,621, DP16KD 165 of 208.

| clock | target MHz | seed 2 (committed) | seed 1 | seed 3 | seed 4 | seed 5 | seed 6 |
|---|---|---|---|---|---|---|---|
| clk_core | 93.75 | 97.56 | 108.03 | 105.04 | 96.42 | 109.52 | 97.41 |
| clk_sdram | 125 | 136.20 | 136.43 | 148.04 | 158.78 | 151.86 | 164.39 |
| lowest link clock | 150 | 208.25 | 193.24 | 200.12 | 206.95 | 201.05 | 207.04 |
| clk_ref | 25 | 89.21 | 89.98 | 88.45 | 89.62 | 93.17 | 82.99 |
| hold violations, crossings | 0 | 0, 16 pairs 0 | 0, 16 pairs 0 | 0, 16 pairs 0 | 0, 16 pairs 0 | 0, 16 pairs 0 | 0, 16 pairs 0 |
| transmit stop, link 0 / 1 (ns) | 3.333 | 1.112 / 1.209 | 1.112 / 1.209 | 1.112 / 1.112 | 1.209 / 1.112 | 1.112 / 1.209 | 1.209 / 1.209 |

All six seeds met every clock with no hold violation, every crossing within its bound and both transmit stop
paths within one edge-clock period before insertion, and packed its bitstream. The run's summary line:

```
committed seed met: True; other seeds met: 5 of 5
```
 Run 18 had failed seeds 1 and 3 on
the register block's counter select (85.63 MHz) and a shard's acknowledgement match (92.88 MHz); both paths are
gone. Worst core paths:

```
seed 2: 10.25 ns, shard 2 ack_read_set -> ack_scan (7 levels, 8.59 ns of routing)
seed 4: 10.37 ns, shard 1 ack_read_index -> ack_scan (7 levels)
seed 3:  9.52 ns, shard 0 directory RAM -> fg_page_state_q (3 levels)
seed 1:  9.26 ns, link 1 link_up -> hub.flush.start_pick (7 levels)
seed 5:  9.13 ns, link 0 peer_reset -> hub.flush.bstate (8 levels)
```

The acknowledgement search's compare, one stage before the match that was taken apart, is now the worst core path
on the committed seed and on seed 4. The two-stage search of `runs/timing-margin.md` would cut it. `link_up` and
the peer reset still reach the flush scheduler's buffer state and start pick in one cycle through the copy rules;
only the sender's port enable lost them.

## Transmit stop

The check adds the flop's clock-to-output (0.395 ns), the routes to and from the OR and the OR (0.180 ns). With the
cells fixed, the OR to STOP is 0.176 ns on every seed, and the flop to the OR 0.361 or 0.458 ns, so the path is
1.112 to 1.209 ns against 3.333 ns, 2.12 ns of margin for the insertion of tx[p] and the set-up at STOP, which the
check counts as 0. Run 18 had 3.24 to 4.25 ns before insertion and failed four of six seeds.

![placement, run 19 committed seed 2](pnr-19/placement-open-seed2.png)

Later commits change comments in `rtl/link` only (6cb05ef), so the netlist of this run is that of the landed RTL.

## Not done

- The shard regions were not tried.
- The insertion of tx[p] is not known, so the stop's margin is not proven at the pins.
