# Power cuts across the mix, commits 0f922f8 and c051d1c

`CUTS=200 PARALLEL=3 tb/top/run.sh cuts` in Verilator, from a clean export of 0f922f8: 200 runs of the
`cut_mix` test, three side by side, one power cut each. Every run powers up, sets EPOCH_PERIOD to 10, 25, 50 or
100 us by seed, runs the reference load from both hosts, and cuts power at a point chosen by the seed. At the cut
the durable store and both hosts' maps are dumped, and the reference model checks the whole record: every reply,
every flush image, the store against the model's store, and the durable invariant (every extent's durable count
no lower than its durable map references). Runs took 30 s of wall time on average and 64 s at most. The cuts fell
between 255 and 636 us of simulated time, after 31,489 requests in all.

Over both batches below, 280 cuts: 271 passed. Eight failures come from the record and its checker, and one
(seed 499) is a real under-count of a durable reference, caused by the ordering rules.

| cut kind | how the cut is placed | runs | passed |
|---|---|---|---|
| anywhere | 0 to 100 us after a random start | 25 | 24 |
| snapshot | 0 to 3 us after a shard starts streaming a snapshot | 25 | 25 |
| merge | 0 to 1.5 us after a shard takes a FLUSH_ACK | 25 | 25 |
| flush_at_soc | 0 to 0.5 us after a SoC holds a flush it has not yet written | 25 | 25 |
| retrain | 0 to 60 us after a forced retrain of a random port | 25 | 25 |
| sdram_reset | 0 to 4 us into a held SDRAM channel reset | 25 | 25 |
| core_reset | 0 to 200 us after a core reset | 25 | 25 |
| link_reset | 0 to 50 us into a held receive- or transmit-side reset of a port | 25 | 19 |
| total | | 200 | 193 |

What was in progress at the cut, counted over the 200 runs: a snapshot streaming in 32, a flush held at a SoC in
28, a link down in 20, an SDRAM channel down in 25. No cut fell while the core was held in reset, and only one
fell inside a core-reset recovery (before SESSION was written again), because the test waited for the register
reply before it started the delay. Two of the 25 retrain cuts fell while the link was training.

## Failures

All seven failures are in the record and its checker, not in the durable state. The checker finishes the final
dump, with the store comparison and the durable invariant, before it replays the shards, and all 200 runs
passed that part.

* Six link_reset runs (seeds 23, 39, 79, 103, 143 and 167) fail with `stamp N of shard S in era 0 was taken by
  no recorded request`. Four had the transmit side of a port held in reset and two the receive side. The image
  took and applied a request whose link acknowledgement could not reach the SoC before the cut, and the SoC
  model records only acknowledged requests, so the stamp has no candidate. A request sent but not acknowledged
  at a power cut must go into the record as possibly delivered, and the checker must accept it with or without
  its effect.
* Seed 168 (anywhere) fails with `LOOKUP tag 0045 of host 0 answered ABSENT, the model expects HIT ... count 0`.
  The FLUSH_ACK whose merge left the entry at zero arrived at 340.5 us, the lookup was answered ABSENT at
  355.8 us, and the power was cut at 355.9 us, before the removal snapshot reached the link. The checker allows
  the removal only once its image has been seen, so a cut between the merge and the removal flush is judged
  wrong although the specification allows either answer.

## Second batch, inside training and recovery

The first batch cut power inside a link training in 2 of 25 retrain runs and never while the core was held in
reset, because the test waited for the register reply before it started the delay. Commit c051d1c adds two
kinds that only post the write: `in_training` cuts 0 to 15 us after a posted retrain, `in_recovery` 0 to 40 us
after a posted core reset. We ran 80 more cuts of these two kinds (`CUT_SEEDS="$(seq 208 10 598) $(seq 209 10
599)" PARALLEL=3 tb/top/run.sh cuts`, 33 s of wall time on average).

| cut kind | runs | passed | link down at the cut | shards not yet enabled | host still recovering |
|---|---|---|---|---|---|
| in_training | 40 | 39 | 12 | 0 | 0 |
| in_recovery | 40 | 39 | 3 | 7 | 2 |

Seed 268 (in_training) fails like seed 168: the entry was removed by its merge and the lookup answered ABSENT
1.7 us before the cut, and the removal flush never left.

Seed 499 (in_recovery) breaks the durable invariant, and the failure is in the design's rules, not the record:

```
FAIL: line 927 (429195000 ps): extent 22de3d2383cda41c has durable count 4 below its 5 durable map references
```

| time | event |
|---|---|
| 302.2 us | host 1 sends REFERENCE 0030 to the entry |
| 318.2 us | host 1 sends DEREFERENCE 0038 to the same entry, PARKED at 329.4 us, LANDED at 330.4 us |
| 372.7 us | flush v4 leaves, with the -1 of 0038 applied: count 4, host 1's last token 0038 |
| 375.5 us | REFERENCE 0030 is applied at last (APPLIED, count 5), 73 us after it was sent |
| 376.0 us | SoC 1 stores v4 |
| 408.3 us | core reset |
| 416.4 us | SoC 1 finds 0038 in the durable entry, newer than 0030, judges 0030 applied and adds the map reference |
| 429.2 us | power cut: durable count 4, map references 5 |

The -1 of the later DEREFERENCE overtook the earlier REFERENCE of the same host to the same entry, which took
73 us to reach the shard. The durable entry then holds a token newer than the REFERENCE without its +1, and the
SoC rule after a core reset takes the token as proof that the REFERENCE was applied. The specification says a
wrongly judged change only ever leaves a count too high, and lists a similar case that needs a removal and "a
stall far beyond any queue in the design". Here no removal was needed and the stall was the design's own
queueing. Either a host's -1 must not be applied ahead of that host's earlier requests to the page, or the rule
after a core reset must not rely on the last token alone.

## Not covered

No cut fell while the core itself was held in reset (2.56 us), and a cut in the middle of a refill after an
uncorrectable error is not attempted.

## Eleven record failures on the merged design, RTL of 8e733aa

The 200-cut run of the merged design (long runs, round 4) failed 11 cuts. We reran each seed alone
(`CUT_SEEDS="49 79 99 189 199 29 169 106 156 196 180" PARALLEL=4 tb/top/run.sh cuts`) and all eleven failed as
before. None is an RTL fault. The RTL follows the specification in each case, and the checker or the testbench
was wrong.

- Seeds 49, 79, 99, 189 and 199 (in recovery). The cut fell after the posted core reset and before the links came
  up again. The SoC drops its unacknowledged messages only when it sees the link layer restart in training, so at
  the cut its replay buffer still held messages sent before the reset, the CONTROL write itself among them, and
  they were written as `sent` in the era that the reset ends. They may have reached the FPGA before the reset, so
  the line is right. The checker now accepts such a line and fails it once its port has come up after the reset.
- Seeds 29, 169, 106, 156 and 196. The CONTROL write that resets the core was acknowledged at the link, and its
  REG_DATA was lost when the reset restarted the link. The specification allows this ("a reply handed to a link
  before the reset can be lost"). The checker paired the next REG_DATA with the lost one. It now lets a packet go
  unanswered when a core reset falls between it and the next REG_DATA on its port, and keeps the order check.
- Seed 180 (anywhere). No flush had been acknowledged and no reference released at the cut, so the store and both
  maps were empty and the dump wrote nothing. The testbench now starts the final dump with a `store dump` line.

```
seed 29:  FAIL: line 402 (298435000 ps): REG_DATA with tag e002 on port 1 answers the register packet with tag e001 (line 382) out of order
seed 49:  FAIL: line 480 (310174000 ps): a 'sent' line in an era that a core reset ends
seed 180: FAIL: the record ends without a dump of the durable store and the host maps
```

| seeds | kind | checker of 5ca2309, testbench of 5ca2309 | checker and testbench of 83736e6 |
|---|---|---|---|
| 49, 79, 99, 189, 199 | `sent` before a core reset | 0 of 5 | 5 of 5 |
| 29, 169, 106, 156, 196 | REG_DATA lost to a core reset | 0 of 5 | 5 of 5 |
| 180 | empty final dump | 0 of 1 | 1 of 1 |

The right-hand column is the checker of 83736e6 run on the records that the rebuilt testbench wrote for the
eleven seeds. Each changed check still fails a planted fault in a copy of a record: a REG_DATA deleted with no
core reset near it (seed 49, out of order at the next one), a REG_DATA with a wrong tag after the reset (seed 29),
a `sent` line of a port that came up after the reset (seed 29), and the `store dump` line removed from seed 180.
The model tests (`python3 -m pytest -q tests/model`) pass 196 of 196, with a test of the `sent` rule either
way.

The full run on 83736e6 (`PARALLEL=4 CUTS=200 tb/top/run.sh cuts`) passed 200 of 200, 20 of 20 for each kind of
cut, with the core in reset at 5 of the cuts and a link down at 37.

Not run: `tb/top/run.sh ci` on 83736e6. Messages that the
SoC drops at an ordinary core reset (the `lost` count) still go into no record, although one of them may have
reached the FPGA before the reset.
