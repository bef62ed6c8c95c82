# Port loss: flush copies on the surviving port

The four port-loss tests take one port down by its clock or by its framing while both hosts run at 1,000,000
operations per second. Before the loss the lost port's SoC holds its FLUSH_ACKs and FILL_DATA for 24 us, so two
to four flushes and four to six fills are outstanding on it. Each must reach the surviving host, and the
surviving host's cached lookups must stay within 4 us. On 33d14db three of the four tests failed because flush
copies arrived later than the 10 us the specification allowed, and all four but `port_loss_framing1` failed the
4 us lookup check. The short mixed test (`ci`) failed its record check on a flush that a retrained port
acknowledged before its copy left.

## Where a copy's time goes

We bound a probe module into `nd_hub_flush`, `nd_shard_core` and `nd_link_ctrl` (kept in `build/`, not committed)
and ran `port_loss_clock1` at 300 operations on 33d14db. Port 1 goes down at 293.127 us with four flushes
outstanding, one in each shard. Times are the last frame taken by port 0:

```
293.127 link_up 01
293.169 entry 33 SENT -> WAITING, re-send of shard 2 taken at 293.180    (scan: 42 ns)
293.233 shard 2 reads its snapshot slot, pushed at 295.004              (read: 1.77 us)
295.079 hub locks shard 2's stream, ends at 296.444                     (stream: 1.37 us)
294.983 port 0 starts a new image of shard 1, ends at 296.924           (the copy waits 2 us behind it)
299.868 copy of entry 33 out    6.74 us after the loss
302.215 copy of entry 16 out    9.09 us
304.935 copy of entry 0 out    11.81 us
307.761 copy of entry 61 out   14.63 us (shard 3 started its read only at 297.223, behind a fill's
                                          four chunk writes and its check read)
```

The port sends one FLUSH in 2.35 to 2.93 us. Four frames of 74 line words at 150 MHz take 1.97 us, and the
surviving host's replies go between them (three replies took 1.05 us between two frames in the trace). The link
layer takes a frame's 32 words at one per core cycle (0.34 us) before it takes the next message, which is why a
reply can wait about 1.1 us behind a frame rather than the 0.55 us of the latency budget.

The first copy needs the scan (at most 0.73 us for 64 entries), the shard's current background operation, the
snapshot-slot read (1.9 us), its first chunk in a page buffer and its four frames (3 us), about 9 us in all.
Every further copy needs another 3 us of the port. Four copies cannot all arrive within 10 us: the port alone
needs 4 x 1.97 us after the first snapshot-slot read. At the reference load a port carries up to 100,000 flushes
per second, each acknowledged about 4 us after its first frame, so it has 0.4 unacknowledged on average and two
or more at about 6% of instants. The specification's 10 us held only for one flush.

## Causes and fixes

- **The specification's figure.** The k-th copy to arrive now has 10 us + 3 us x (k - 1), with the arithmetic in
  the specification's surviving-port section (1417919). The 4 us lookup limit and the reply-gap bound are
  unchanged.
- **Copies behind new images.** A new image could take the hub's single stream from the shards, the last page
  buffers and the surviving port ahead of a copy. The stream lock now prefers a re-send beat, a new image needs
  two free buffers while any re-send is asked for, and the port picks a queued copy before a new image. A copy's
  port is fixed when it is locked, so the port may start it one chunk behind its load instead of after all 128
  words (53d63ed). The hub unit test `test_copy_first` checks the order. With the sender's preference for copies
  removed it fails: `FAIL 32146: a copy for a lost port goes ahead of a new image still waiting, behind the one
  already started`.
- **Re-send behind other background work (not changed).** The shard takes a re-send after fill data, a fill's
  check, refill steps, FREED and merges. Moving it up to just after fill data (7bb48bb) pushed shard 3's copy in
  the trace above at 296.924 instead of 299.260, but the shard unit run then missed its planted fault
  `ahead_ignores_request_claim` (28 passed, 1 failed), so we reverted it (6ffbef5, 29 passed again). The
  specification lists this order as a known limit of the shard.
- **Acknowledgement before the copy (`ci`).** The original was finished on port 0 after a 5 us retrain and
  acknowledged 7 us after the loss, before its copy left, and the hub dropped the copy. That is right, since the
  flush was acknowledged. The specification now says that a matching FLUSH_ACK before the copy's first frame
  cancels it. The record checker accepts a missing copy only if the acknowledgement came by the copy's due time
  (d3bdf1b), and fails the same record with the acknowledgement moved past it:
  `FAIL: port 0 went down at 370780000 ps while it carried the FLUSH of bucket 2b7c9269 version 1, which was not
  sent on port 1 nor acknowledged by 380780000 ps`. With the hub change the copy now leaves first at seed 1
  (377.272 us, acknowledgement 377.772 us).
- **Replayed originals.** The checker now also takes an original whose first frame arrives within 20 us of its
  port's retrain as a replay, and counts a copy the FPGA sent up to 1 us before the SoC saw the loss. These are
  what `reset_link` and `ci` at seed 2 tripped over. A frame also counts as a possible replay while its port has
  delivered nothing since the loss, because the record's link events are the SoC's view. The model tests cover
  each rule with a passing and a failing record.

The port-loss tests keep the lost SoC's flushes unwritten and unacknowledged until the last copy is due (its
fills are answered once the port is back, as before), so an acknowledgement of the original after the retrain
cannot cancel a copy there. They print each copy against its bound.

## Results

`OPS=150 JOBS=4 tb/top/run.sh port_loss_clock1 port_loss_framing1 port_loss_clock0 port_loss_framing0` (the
counts of the misses mode), seed 1. "Before" is the RTL of 33d14db built with the testbench of 48f7e5e, "after"
is 48f7e5e. Copy times run from the loss to the whole FLUSH at the surviving host, the bound of each place in
brackets.

| test | copies before (us) | copies after (us) | longest lookup, before / after (us) | over 4 us | longest reply gap (us) |
|---|---|---|---|---|---|
| port_loss_clock1 | 7.66, 10.01, 12.73, 15.54 | 7.66, 10.01, 12.73, 15.54 (10, 13, 16, 19) | 9.625 / 9.625 | 2 / 2 | 5.033 / 5.033 |
| port_loss_framing1 | 6.71, 9.05, 12.11, 15.33 | 5.30, 8.02, 10.45, 14.01 (10, 13, 16, 19) | 6.106 / 5.234 | 1 / 2 | 5.307 / 5.260 |
| port_loss_clock0 | 7.61, 11.40 | 5.95, 10.14 (10, 13) | 4.328 / 4.328 | 1 / 1 | 8.047 / 6.640 |
| port_loss_framing0 | 7.20, 9.69 | 7.20, 9.69 (10, 13) | 7.824 / 7.824 | 2 / 2 | 7.687 / 7.687 |

No reply gap was over its bound in these runs, and every record passed the model check. On 33d14db with its own
testbench and 300 operations (`JOBS=4 tb/top/run.sh port_loss_clock1 ...`) the tests reported 3, 2, 1 and 0 of
4, 4, 2 and 2 flushes not sent again within 10 us, and longest cached lookups of 9.625, 3.539, 4.328 and 7.824 us.

The copies of both RTL versions meet the per-place bound at seed 1, so most of the copy failures came from the
single 10 us figure. The hub change takes 1.0 to 1.7 us off every copy of `port_loss_framing1` and
`port_loss_clock0` and changes nothing in the other two, where no new image competed with a copy.

Seeds 2 and 3 (after, run from the same build): every copy within its place except the second copy of
`port_loss_framing1` at seed 3 (bucket 3fafa9e4, due at 13 us, first frame at 314.072 us, 16 us after the loss).
A probe run of the build with the shard's re-send order changed (7bb48bb, the same copy time) shows why: the
shard's background sat in a snapshot waiting to claim a page that requests kept busy, from before the loss until
304.09 us, then ran that snapshot (to 310.10 us) and only then read the snapshot slot of the copy. Port 0 carried
no bulk from 303.3 to 314.1 us. This is the claim wait named in the specification's known limits.

## Cached lookups over 4 us (open)

The four tests still fail their 4 us check on the surviving host, at seeds 2 and 3 badly (12 to 24 of about 30
lookups over 4 us, up to 20.2 us). With `+trace_latency` the slow lookups of seed 1 spend their time inside the
shard (2.1 to 6.5 us between the shard taking the request and offering the reply) and some wait 0.8 to 1.1 us
more than usual behind a frame at the link port:

```
351445000 ps: cached lookup host 1 token 004c shard 1: 7.271 us, segments 0.142 0.000 0.245 0.000 6.475 0.181 0.228
320352000 ps: cached lookup host 0 token 003d shard 1: 4.177 us, segments 0.141 0.000 0.395 0.000 2.112 0.181 1.348
```

A shard trace of the 9.6 us lookup shows the cause in the shard. The lookup parks because its page is held by a
merge that reaches zero and writes the whole page (336.7 to 342.8 us, a 2.2 us page read and a 2.2 us page write
behind requests), then by the snapshot chained to it under the same claim (to 345.8 us), and it is answered at
347.3 us. A lookup may share its page with a plain snapshot but not with the chained one. Neither this nor the
link port's wait is in the hub's re-send path, so we did not change them. The seed 2 and 3 lookups were not
traced.

## Other checks

- `make check`, started on 48a5818 (the checker change of 12d4387 was edited in while it ran): 13 passed, 1
  failed in about 34 minutes. The planted faults m2 (shard delta table) and m3 (link frame FIFO) timed out after
  1500 s at load averages of 35 to 95, and m1 and m4 were caught. The CI set passed 18 of 18 in 595 s.
- `tb/unit/hub/run.sh`: 415 passed (197 in each simulator with `test_copy_first`, stress seeds 2 and 3, lint).
- `tb/unit/shard/run.sh` on the reverted shard: 29 passed. `python3 -m pytest -q tests/model`: 169 passed.
- Synthesis of the whole design (from `make check`): the fill and flush scheduler grew from 2,591 to 2,611 LUT4
  and from 1,681 to 1,690 flops.
- `scripts/ooc.sh hub 1` at 6cb195a: the hub alone reaches 127.39 MHz against 125 MHz with 10,281 LUT4 and 35 EBR.
  Seed 2 was not run.

## Not run or not settled

- `ci` at seed 3 first failed the flush check: a flush copied to port 0 and acknowledged there reached port 1 as
  the original 21 us after its copy. Port 1 delivered nothing to its host from 412.3 us to 442.5 us although the
  record showed it up from 417.9 to 435.6 us, so the original, handed over before the first loss, came with the
  replay after the second. The checker now takes a frame as a possible replay while its port has delivered nothing
  since the loss (12d4387). The record then fails the FREED check instead (an insert sent 2.2 us after the
  removal's acknowledgement, the checker window named in the README's ordering weaknesses), which we did not
  change. The CI set runs seed 1.
- Before-and-after runs at seeds 2 and 3 of 33d14db were not made, and the long port-loss runs
  (`tb/top/run.sh ports_long`) and `load_short` were not run with the change.
