# Run 11: per-shard reset flop and the claim test after its register

Run 10 closed the core clock with little margin, and its worst paths named two fixes. On seeds 3 and 4 the core
reset left its central synchronizer and crossed the device to a shard's logic (4.3 to 4.8 ns of routing on the one
net). On seed 2 the wait table's `replay_due`, an OR over its 32 entries, crossed a shard placed in two parts into
the background's `claim_clear_q` (3.30 ns on that net). Both are in e405f26:

- Each shard takes the core reset through a flop of its own (`reset_local`, kept apart by synthesis). The shard
  enters and leaves reset one cycle after the hub and the channel, whose boundary slices hold ready low during
  their own reset, so no transfer is taken in the cycle between.
- The wake-up of the cycle before is joined with the claim register's output from the wait table's registered
  `replay_valid`, which is that cycle's `replay_due`, and with a registered copy of the dirty FIFO's room. The claim
  test is unchanged cycle for cycle. A simulation check compares it with the one-register form in every cycle, and
  the planted fault `claim_ignores_wakeup` is caught by it. The 21 records of the top-level CI set with this change
  alone are identical, line for line, to those of 18a85e3.

We ran `PNR_LIMIT=10800 make seeds` on a clean clone of e405f26 (synthesis 6 min, TRELLIS_COMB 74,304 of 83,640,
88%), with the full-length simulation, two other unit runs and a second place-and-route run on the machine.

| clock | target MHz | seed 1 | committed seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_core | 93.75 | 102.47 | 101.93 | 101.29 | 102.40 |
| clk_sdram | 125 | 145.05 | 159.92 | 155.59 | 145.77 |
| link 0 rx, tx | 150 | 233.97, 234.91 | 213.31, 194.93 | 151.33, 221.29 | 231.32, 234.80 |
| link 1 rx, tx | 150 | 181.55, 234.96 | 179.28, 188.43 | 196.35, 186.15 | 218.20, 190.88 |
| clk_ref | 25 | 91.37 | 92.79 | 92.58 | 89.84 |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| crossings | 0 failures | 16 pairs, 0 | 16 pairs, 0 | 16 pairs, 0 | 16 pairs, 0 |
| bitstream | packs | packed | packed | packed | packed |
| finished after synthesis | | 55 min | 42 min | 1 h 38 min | 53 min |

`make seeds` ended on its own with exit 0 after 1 h 44 min: "committed seed met: True; other seeds met: 3 of 3", and
every crossing pair within its bound. This is the first run that placed and routed all four seeds from a clean
checkout with the one command. Seed 3's link 0 receive clock passes with 1.33 MHz to spare, the least margin of any
clock in the run.

| core clock | run 10 (8ad3448) | run 11 (e405f26) |
|---|---|---|
| seed 1 | not finished, 42,442 arcs left at 4 h 50 min | 102.47 |
| seed 2 | 97.16 | 101.93 |
| seed 3 | 100.11 | 101.29 |
| seed 4 | 93.85 | 102.40 |

The reset and the wait table are gone from the worst paths. What leads now:

```
seed 1: routing 2.80  3.20 Net rst_core (48,32) -> (89,19)               into the hub's fill forwarder, 9.76 ns
seed 2: routing 2.58  6.69 Net g_shard[3].shard.core.ack_read_valid_... (58,59) -> (74,85)
        routing 1.81  8.68 ... (74,85) -> (66,63)                          into ack_scan, 9.81 ns
seed 3: routing 2.10  5.31 Net g_shard[0].shard.core.ack_c_equal_... (8,40) -> (57,40)
        routing 2.07  7.56 ... (57,40) -> (10,40)                          into event_pulse, 9.87 ns
seed 4: routing 1.89  5.31 Net g_shard[0].shard.core.ack_c_equal_... (9,35) -> (50,35)
        routing 1.93  7.42 ... (50,35) -> (8,36)                           into event_pulse, 9.77 ns
```

The core reset still reaches the hub from the central flop, and the acknowledgement search of a shard placed wide
is the next shard path. Neither needs fixing for closure at this margin (0.80 to 0.91 ns on the four seeds).
The SDRAM clock's worst paths are in the channels' sequencers (`mode` flops' reset), 6.25 to 6.89 ns.

The placer's core estimates were 67.80 to 78.41 MHz, as low as in runs 9 and 10, and the router made up the rest.
This machine routes much faster than the one of run 10: seeds 1, 2 and 4 ended 42 to 55 minutes after synthesis,
where run 10 needed 1 h 41 min to 2 h 12 min and did not finish seed 1.

`runs/pnr-11/placement-open-seed2.png` shows the committed seed (shard 0 red, shard 1 orange, shard 2 olive,
shard 3 brown, hub blue, links green and cyan, SDRAM channels purple, registers pink).

## Not checked

The bitstreams were packed but never loaded into a device. The run's RTL lacks the re-send turn of the port-loss
fix, which run 12 carries.
