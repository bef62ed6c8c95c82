# Link port silent after a receive-side reset

In every seed of `reset_link`, the first receive reset of each port (bit 12 or 13 of CONTROL, held while the test
waits for the link to fall, reads STATUS and waits 3 us more) was followed by the SoC model going up 4.7 us later,
and then by silence: no frame, no NOTICE(port up), until the port's own 40 us training time-out sent TRAIN1 and
both sides trained again. Seed 1 on port 0:

```
248740000 rx0 reset
250280000 link0 down
254790000 link0 up
292210000 link0 down
296725000 h1 tx type=NOTICE tag=0000 sub=0 w=00000002,00000000
296920000 link0 up
```

The replies, FLUSH chunks and FILL_REQUEST held on that port all waited about 43 us. No check caught it, since the
test waits up to 300 us for the link.

## Cause

The gearbox start-up stops the receive edge clock while it holds the receive domain in reset, so the divided
receive clock has no edge for as long as `rst_rx` lasts. The receiver's `aligned`, `up` and `fault` flags were
plain flops cleared through the registered hold, and so kept the values of the last up state. The core went down
only when the received clock's heartbeat fell silent (1 us), and after the 2 us down time the transmit side sent
its 256 TRAIN1 words and then read the receiver as aligned and up through the rx-to-tx synchronizer. It sent TRAIN2
and its tail and went to its up state while our receiver was still in reset. The SoC model counted 64 TRAIN2 words
and went up. Our receiver later came out of reset and found IDLE and frames instead of training words, so it never
aligned. The core stayed in training without a marker, sent no NULL frame and raised no `link_up`, so the hub owed
no NOTICE. The transmitter had no rule to leave its up state while the core trained. The unit test did not show it
because its longest receive reset (3 us) ended before the 256 TRAIN1 words did.

A trace of the unit test `rst_rx` with an 8 us receive reset, before the fix (transmit state 0 is TRAIN1, 2 the
tail, 3 up; core state 0 is down, 1 training, 2 up; times in ps):

```
108056000 rst_rx 1 rx_rst 0 | tx state 3, sees rx aligned 1 up 1 | rx aligned 1 up 1 | core 2 marker 1 clock lost 0 | peer up 1
109073000 rst_rx 1 rx_rst 1 | tx state 3, sees rx aligned 1 up 1 | rx aligned 1 up 1 | core 2 marker 1 clock lost 1 | peer up 1
109084000 rst_rx 1 rx_rst 1 | tx state 3, sees rx aligned 1 up 1 | rx aligned 1 up 1 | core 0 marker 0 clock lost 1 | peer up 1
109477000 rst_rx 1 rx_rst 1 | tx state 0, sees rx aligned 1 up 1 | rx aligned 1 up 1 | core 0 marker 0 clock lost 1 | peer up 1
112837000 rst_rx 1 rx_rst 1 | tx state 2, sees rx aligned 1 up 1 | rx aligned 1 up 1 | core 1 marker 0 clock lost 1 | peer up 0
113690000 rst_rx 1 rx_rst 1 | tx state 3, sees rx aligned 1 up 1 | rx aligned 1 up 1 | core 1 marker 0 clock lost 1 | peer up 0
114131000 rst_rx 1 rx_rst 1 | tx state 3, sees rx aligned 1 up 1 | rx aligned 1 up 1 | core 1 marker 0 clock lost 1 | peer up 1
116290000 rst_rx 0 rx_rst 1 | tx state 3, sees rx aligned 0 up 0 | rx aligned 0 up 0 | core 1 marker 0 clock lost 0 | peer up 1
151217000 rst_rx 0 rx_rst 0 | tx state 3, sees rx aligned 0 up 0 | rx aligned 0 up 0 | core 0 marker 0 clock lost 0 | peer up 1
```

## Fix

- The receiver's `aligned`, `up` and `fault` and the transmitter's `up` are cleared asynchronously by their own
  domain reset, and each side's hold register is set by it, so a line domain in reset reads as not up to the
  other side and to the core within three of their cycles, clock or no clock. The core now goes down at once on
  `!rx_up` rather than after the heartbeat time-out (seed 1: the SoC sees the link fall 0.58 us after the reset
  is recorded, 1.54 us before).
- A transmitter in its tail or up state whose receiver is no longer up goes back to TRAIN1, so a receive reset
  during training makes the peer retrain at once instead of waiting for frames.
- The link document now gives the bound: after each training our first frame must reach the peer no later than 2
  us after the peer goes up (earlier when we go up first).

Out of context the receive clock missed 200 MHz on seed 2 both before the fix (198.14 MHz at cf8f929) and after it
(197.16 MHz at c7f566f). Its worst paths ran from the training-run and skip counters into the enable of the
receiver's state register, so that logic now reads one-bit flags kept beside its training, payload and skip
counters and a registered buffer-not-full instead of comparing them (207d2e7).

## Checks

- Link unit testbench: a monitor fails any test in which the peer goes up and then stays up 2 us without a good
  frame from the port since its receiver went up. `rst_rx` and `rst_tx` now hold each reset for 0.2, 3 and 8 us,
  and `rst_rx` resets the receiver once more for 8 us during our training tail once the peer's receiver is up. On
  the tree before the fix `rst_rx` failed with `116141000 ERROR peer up for 2010 ns without a frame from the
  port`. Two planted faults are added, the status flags cleared only on a clock edge and the tail blind to the
  receiver, and both are caught by `rst_rx`. `tb/unit/link/run.sh` passes 39 of 39 at aaf1fec (longest wait 380
  ns) and `run.sh planted` catches 10 of 10 (207d2e7, the two new ones again at aaf1fec).
- Top-level testbench: the same bound as an assertion on both SoC models (not committed, it belongs in
  `tb/top/nd_top_tb.sv`). Built with the RTL of cf8f929 it failed seed 1 with `TB FAIL at 256800000 ps: link 0 up
  since 254790000 ps without a frame from the FPGA` and the same for link 1 at 353110000 ps.
- The first version of both monitors counted only frames that arrived after the peer's link came up. On the fixed
  RTL it failed `registers` twice (link 0 up at 1393.05 us, link 1 at 1429.03 us): after a transmit reset the
  FPGA went up first and its NULL and NOTICE(port up) reached the SoC during the SoC's own tail, and the idle
  port had nothing more to send for 2 us. That is legal, so a frame received since the peer's receiver went up
  now counts.

## Before and after

`reset_link`, 300 operations per host (`SEED=n JOBS=2 tb/top/run.sh reset_link`). Before is cf8f929, after is
207d2e7, which gave the same records as c7f566f. The longest wait, for port 0 and port 1 over every link up, is
from the top-level assertion build with the RTL of 207d2e7, which reported no failure in these runs.

| seed | SoC up without a frame until the time-out, before | model check, before | model check, after | longest wait for the first frame, after |
|---|---|---|---|---|
| 1 | port 0 254.79 to 292.21 us, port 1 353.11 to 390.52 us | port 0 down at 318.35 us with FLUSH 244113f3 v3, no copy on port 1 | port 1 down at 425.51 us with FLUSH a744525 v8, no copy on port 0 | 0.21 us, 0.21 us |
| 2 | port 0 253.75 to 291.16 us, port 1 351.33 to 388.75 us | pass | port 1 down at 430.03 us with FLUSH 388e3308 v2, no copy on port 0 | 0.21 us, 0.21 us |
| 3 | port 0 253.75 to 291.16 us, port 1 349.27 to 386.68 us | port 1 down at 520.45 us with FLUSH 37d9d110 v4, no copy on port 0 | port 0 down at 374.58 us with FLUSH 2aa2da0c v1, no copy on port 1 | 0.21 us, 0.21 us |
| 4 | port 0 253.75 to 291.16 us, port 1 356.13 to 393.55 us | pass | port 1 down at 416.62 us with FLUSH 1088da67 v2, no copy on port 0 | 0.22 us, 0.21 us |

Every failure after the fix is the hub's known one. A port goes down in one of the test's forced retrains while it
carries a FLUSH, it is up again 4.4 to 4.7 us later, the original is finished there and acknowledged 5.6 to 7.8 us
after the loss, and the copy owed to the other port is never sent. Seeds 2 and 4 passed the record check before the
fix. Without the two 40 us outages the later part of each run is timed differently, and in those seeds too a forced
retrain now lands on a port that carries a FLUSH.

| `scripts/ooc.sh link 1 2` | rx_clk | tx_clk | clk_core |
|---|---|---|---|
| cf8f929, seed 1 | 207.30 MHz | 222.12 MHz | 140.37 MHz |
| cf8f929, seed 2 | 198.14 MHz (fails 200) | 217.82 MHz | 137.70 MHz |
| c7f566f, seed 1 | 208.46 MHz | 219.25 MHz | 125.66 MHz |
| c7f566f, seed 2 | 197.16 MHz (fails 200) | 218.87 MHz | 126.29 MHz |
| 207d2e7, seed 1 | 221.39 MHz | 229.41 MHz | 136.11 MHz |
| 207d2e7, seed 2 | 223.71 MHz | 236.35 MHz | 135.10 MHz |

`JOBS=2 tb/top/run.sh ci` at 207d2e7: 17 passed, 0 failed. The same 17 tests built with the assertion also pass,
with the longest wait 0.21 us (`registers`) and none in the others, where every first frame reached the SoC during
its tail.

## Not checked

The top-level assertion is not in the committed testbench. Seeds 3 and 4 of the out-of-context run were not run.
The transmit reset was not lengthened at the top level, and hold timing was not looked at.
