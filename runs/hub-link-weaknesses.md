# Hub and link weaknesses: release FIFO depth, registered port ready, receive reset in training

## Release FIFO depth

The specification sizes each host's release FIFO for one shard at 512 entries, in one 512-position ring per
shard of the status block RAM. The hub used only 510 positions, because qidx values 510 and 511 told the writer
that a shard reply belonged to a LOOKUP or to a -1. It also stopped taking REFERENCEs while more than 507
entries were held, so a host could keep only 508 REFERENCEs per shard waiting for their epoch.

The new hub test `test_release_depth` holds shard 2's epoch open, so no entry can leave, and sends 512
REFERENCEs from host 0 within its 32 request credits. Every one must be answered APPLIED with no overrun, a 513th
must wait in its port queue, and once the epoch is durable all 513 must be released exactly once and in order.
On the RTL before the fix (49e1c87, Icarus, `+only=release_depth`) it failed:

```
FAIL 9854: 508 of 512 REFERENCEs taken with the release FIFO filling
11 passed, 1 failed
```

Fix (8d30f38):

- The ring uses all 512 positions, and the room check counts an entry from the cycle it is pushed, not from
  the cycle its entry is cleared, so the check needs no margin.
- The shard echoes qidx and handle without looking at them. The request class (lookup, REFERENCE or -1) now
  travels in the handle field, and a -1 carries its parked row in qidx. The shard is unchanged.

After the fix the same test passes (12 passed, 0 failed), and two older tests that read the -1's row from the
handle field were changed to read it from qidx (60e5a41).

## Registered port ready

`port_rx_ready` was the AND of the skid, hold and reset flops. It is now one flop, cleared by the reset itself
(as the link's own ready flops are), and set from the skid's next state and the hold (53e35ad). The hold
rises only in reset, so seeing it a cycle late when it falls only delays the first beat.

The reply and bulk valids still follow `link_up` in the same cycle. Registering them needs the next state of
the reply queue's output and of the flush sender's frame and abort logic, and it was not done.

## Receive reset during training

We wrote a link unit test that forces a retrain, waits until the core is training with the marker seen and the
receiver up, resets the receive side (0.2 us, then 3 us with a restart of the peer's link layer during the
reset), holds `rx_ready` low for 15 us after the reset, and checks that `link_up` rises only after a current
marker was read since the reset, and that the peer restart gives one `peer_reset` pulse. It passed on the
unchanged link RTL in all three variants. It also passed with `marker_seen` removed from the up condition, so it
could not fail, and it was not committed. The transmit side starts its tail again when the receiver goes down,
and in every run the new marker was read before the tail ended. We did not find a case where the link goes up
on the old marker, so the link RTL was not changed.

## Hub timing

Alone, the hub missed 125 MHz after both changes: 115.54 and 112.47 MHz on seeds 1 and 2 with the release FIFO
fix (60e5a41), 118.36 and 118.44 MHz with the registered ready as well (53e35ad), against 127.96 and 131.34 MHz
before (52704bd). Every worst path lies in the fill forwarder, which neither change touched. It runs from the
first stage of the entry read through the 12-bit generation compare and the chunk select into the forwarder's
state flops, with about 6 ns of 8.5 ns in routing:

```
Info:   clk-to-q  0.40  0.40 Source fill.s1_gen_TRELLIS_FF_Q_2.Q
Info:      setup  0.29  8.44 Source fill.forward[0]_TRELLIS_FF_Q_2.LSR
Info: 2.48 ns logic, 5.96 ns routing
```

A held FILL_DATA beat does not change between its look-up and its judgement, so the generation and chunk are now
compared as the entry is read, a cycle ahead, and the judge takes one registered bit per port (a5fdb04).

With it the hub meets 125 MHz on both seeds. The worst paths now run from the ordering queues' clearing flag
(the hold on the port's receive side) to the fill's stored-chunk enables, again mostly routing:

```
Info:   clk-to-q  0.40  0.40 Source g_order[0].order.clearing_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.87 Source fill.stored[13]_TRELLIS_FF_Q.CE
Info: 1.84 ns logic, 6.03 ns routing
```

## Results

| check | commit | result |
|---|---|---|
| `scripts/lint.sh` | a5fdb04 | clean |
| hub testbench in Icarus, `+only=release_depth` | 49e1c87 (test on the old RTL) | 11 passed, 1 failed: 508 of 512 taken |
| `tb/unit/hub/run.sh` | a5fdb04 | 525 passed, 0 failed (Icarus 252, Verilator 252, stress seeds 2 and 3 10 each, lint) |
| `tb/top/run.sh ci` | a5fdb04 | 19 passed, 0 failed |
| `scripts/ooc.sh hub 1 2` | 52704bd (before) | 127.96 / 131.34 MHz, 10,629 LUT4 (from the parked-order record) |
| `scripts/ooc.sh hub 1 2` | 60e5a41 | 115.54 / 112.47 MHz, 10,674 LUT4 |
| `scripts/ooc.sh hub 1 2` | 53e35ad | 118.36 / 118.44 MHz, 10,666 LUT4 |
| `scripts/ooc.sh hub 1 2` | a5fdb04 | 127.10 / 128.25 MHz, 10,631 LUT4, 10,835 flops, 35 EBR |

The hub unit run and the top-level CI set also passed on 53e35ad (525 and 19).

## Not run or open

- `rsp_valid` and `blk_valid` still follow `link_up` in the same cycle.
- The receive reset during training was not reproduced, and the link is unchanged.
- `tb/unit/link/run.sh` and `scripts/ooc.sh link` were not run, since the link RTL and its testbench are
  unchanged.
- The whole image was not placed and routed with these changes.
