# Transmit stop at the pins

The word-boundary stop of the transmit start-up rests on the route from the falling-edge stop flop through the OR
with `stop_hold` to ECLKSYNCB STOP, which nextpnr does not time. We placed those cells beside the ECLKSYNCB, wrote
a check of the routed path, and changed the start-up so that a late stop can tear no TRAIN2R.

## What a late stop does

The link unit testbench got a transport delay of STOP in the ECLKSYNCB model (plusarg `ECLKSYNCB_STOP_DELAY_PS`,
0 by default, checked in `tb_prims`), and the three torn tests run again with STOP late by 0.5, 1, 1.3, 2, 2.7 and
3 edge-clock periods. Every transmit restart is read at the lanes from its first bit.

| RTL | STOP on time | STOP late by 1 or 1.3 periods | STOP late by 3 periods |
|---|---|---|---|
| c918082 (word-boundary stop alone) | the gearboxes send their held TRAIN2 or IDLE word before TRAIN1 at every restart | EEEE after CCCC at 8 to 9 of 10 time-outs, the SoC model takes a false reset, 350 to 364 messages never arrive | EEEE in 2 rounds |
| 1d68006 (TRAIN1 for 16 core cycles before the stop) | pass | no TRAIN2R, but the SoC model aligns on the TRAIN1 before the stop, the late stop moves the boundary by two bits, and the link does not come up (livelock through the model's training time-outs) | same |
| e164bcc (IDLE before the stop) | pass | pass | pass; one Icarus round took one extra model time-out (about 35 us) to come up |

IDLE cannot be aligned on, and two parts of IDLE, or of IDLE and TRAIN1, never read as TRAIN2R. A peer that was
aligned and not yet up when the boundary moved still waits for its own training time-out. The link unit run went
from 47 to 85 checks and passes 85 of 85 (5d43531's tree). Four planted faults in the drain are each caught.

## Placement

`flow/tx_stop_sites.py` fixes the stop flop and the OR to slice C of the tile two rows above each transmit
ECLKSYNCB, and the synchronizer to slice D one row further up. A probe of all LUT sites in ten tiles each side found
that tile fastest (0.176 ns from the OR to STOP). nextpnr 0.11.1 logs a failed validity check when the falling-edge
flop shares a tile with rising-edge flops and still exits 0, so `scripts/pnr.sh` now fails a run whose log holds
an error.

`scripts/check_tx_stop.py` on a whole-image seed 2 of c918082's RTL with the placement:

| ns | run 18 link 0 | run 18 link 1 | placed link 0 | placed link 1 |
|---|---|---|---|---|
| clock-to-output | 0.395 | 0.395 | 0.395 | 0.395 |
| flop to OR | 1.801 | 0.791 | 0.458 | 0.458 |
| OR | 0.180 | 0.180 | 0.180 | 0.180 |
| OR to STOP | 0.872 | 1.875 | 0.738 | 0.176 |
| path | 3.248 | 3.241 | 1.771 | 1.209 |

The insertion of tx[p] and the set-up at STOP are in neither the report nor the database, so the check counts
them as 0; the margins left for them are 1.56 and 2.12 ns. On run 18 the check fails seeds 1, 3, 5 and 6. Its
self-test of 13 damaged reports runs in `make seeds`.

## Not done

- The insertion of tx[p] is not known, so the word boundary is not assured at the pins; the drain makes that
  harmless for TRAIN2R only.
- Restarts made while the lane watcher is off are not read, and the drain check opens on an internal signal.
