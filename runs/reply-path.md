# Reply path and link transmit latency

In `load_short` on 47d4537 the hub reply segment of a cached lookup reached 3.136 us and the link transmit segment
1.404 us, where the latency budget allows 0.13 us for the reply queue, merger and transmit FIFO and 0.49 us for
one frame in transmission. One lookup in eight (346 of 2,853) spent more than 1 us in the link transmit segment
alone.

## Cause

We followed the slowest lookups of segments 5, 6 and 2 with `+trace_latency` and a scratch probe on the port
streams (grants, first words taken, pushes to the transmit FIFO). Both tails come from the order in which the
link port took messages into its replay buffer.

- The port took a message only after the one before it had started its push, and pushed a message only when
  at most 8 entries were left in the transmit FIFO. A bulk frame was therefore taken while the frame before it
  was still on the line and waited in the replay buffer, and a reply offered after it waited for both frames.
  HIT 0822 of host 0 was offered in the cycle in which FLUSH chunk 1 of its port was granted, while chunk 0 was
  on the line. It waited for both chunks and reached the pins 1.404 us after its offer.
- Between two messages of the reply stream the hub's reply queue needs five cycles to show the next one, and the
  port granted the next message two cycles after the push began. With a flush waiting, the bulk stream won the
  gap after every queued reply. HIT 053e of host 1 had six replies ahead of it in its queue (two RELEASE, one HIT,
  three DONE). Three FLUSH chunks went out between them, and each reply waited about 0.5 us for the frame
  ahead to drain, 3.136 us in all.

| lookup | segment 5 | segment 6 | ahead of it |
|---|---|---|---|
| host 1 token 053e | 3.136 us | 1.080 us | 6 replies, 3 FLUSH chunks taken between them |
| host 1 token 01f5 | 2.389 us | 0.311 us | 5 replies, 2 FLUSH chunks and a FILL_REQUEST |
| host 0 token 0563 | 2.112 us | 1.096 us | 4 RELEASE, 1 FLUSH chunk, and a FLUSH granted with the HIT's offer |
| host 0 token 0047 | 0.907 us | 1.404 us | 2 RELEASE, 1 FLUSH chunk |
| host 0 token 0822 | 0.181 us | 1.404 us | FLUSH chunk 0 on the line, chunk 1 granted in the cycle of the HIT's offer |

Segment 2 (hub dispatch, 1.355 us at most) is not on the reply path. Its slowest lookups waited at the head of
their port's queue for the shard's request register (`queue_head_wait ... shard_register`, 1.131 us at most),
which the shard frees.

## Fix

The link port now grants a message only when its push is idle and at most 20 entries of earlier frames are in
the transmit FIFO, and pushes the message while it is being taken. A reply is pushed from its first word, and the
push waits for any word not yet taken. A bulk message is pushed from its twelfth word. The hub's flush sender
reads one buffer for both ports, so with both busy each port gets a word every other cycle, slower than the line.
Without the lead 101 frames ran dry in the `stream_gaps` test and went out with a bad CRC. Because the grant
now waits for the push of the message before it, the queued replies of the hub offer their next message before
the next grant, and a bulk frame no longer slips in between them.

The replay buffer, sequence numbers, credits and replay are unchanged, so the order of messages within each
stream and the ordering rules of the replies are as before. Two simulation assertions cover the new push: no
word is read for the line before the beat that carries it was written (counted per replay slot apart from the
acceptance counter), and every frame in the transmit FIFO carries exactly its payload length.

## Link port alone

`tb/unit/link/run.sh` has two new tests. `reply_wait` sends bulk messages back to back with random replies and
fails if a reply waits over 1 us from its first offer to the first bit of its frame. `stream_gaps` drops words
of replies at random and gives bulk words every other cycle, and fails on any frame sent with a bad CRC.

| | before (47d4537) | after |
|---|---|---|
| reply wait, offer to first bit, `reply_wait` (Icarus) | 1,329.8 ns, fails | 925.8 ns |
| bulk payload rate, `bulk_rate` (Icarus) | 186.5 MB/s | 204.0 MB/s |

Four planted faults are caught: the push reads a word not yet taken (`stream_gaps`, read assertion), the push
repeats a word it waits for (`stream_gaps`, frame length assertion), a bulk message is pushed from its first
word (`stream_gaps`, frames sent dry) and a message is granted while the push is busy (`reply_wait`, 1,106 ns).

The `credit` test failed after the change because its order check was stricter than the SoC link model. The
model lets messages of a pool pass a LANDED or REFERENCE held behind an older change without credit, and the
new timing of the transmit side moved the traffic so that this happened (LANDED 489 passed by REG_WRITE 490). The
check now allows it and still requires changes to keep their order.

## Top level

Reference load and its short form, seed 1 unless named. The "after" runs use the RTL of 374d72f (later commits
change only the link testbench and the notes). The `load` row before is the record of b2ed561, whose RTL is that
of 47d4537.

| run | cached lookups | mean | p99 | max | over 4 us | segment 5 max | segment 6 mean, max | segment 2 max |
|---|---|---|---|---|---|---|---|---|
| `load_short`, before | 2,853 | 2.065 us | 4.090 us | 10.459 us | 30 | 3.136 us | 0.447, 1.404 us | 1.355 us |
| `load_short`, after | 2,825 | 1.952 us | 4.741 us | 9.063 us | 37 | 0.821 us | 0.320, 0.984 us | 2.272 us |
| `load_short` seed 2, before | 2,893 | 2.432 us | 12.948 us | 15.447 us | 156 | 2.229 us | 0.435, 1.416 us | 5.675 us |
| `load_short` seed 2, after | 2,913 | 2.239 us | 13.013 us | 17.523 us | 129 | 0.811 us | 0.302, 0.989 us | 7.936 us |
| `load`, before (b2ed561) | 14,371 | 2.022 us | 3.474 us | 10.459 us | 52 | 3.467 us | 0.456, 1.406 us | 1.355 us |
| `load`, after | 14,443 | 1.879 us | 3.061 us | 9.908 us | 52 | 0.949 us | 0.313, 0.988 us | 2.272 us |
| `load` steady state, before (b2ed561) | 10,101 | 2.012 us | 3.371 us | 9.103 us | 21 | | | |
| `load` steady state, after | 10,179 | 1.858 us | 2.937 us | 9.908 us | 14 | | | |

```
RESULT latency_segment 5 hub_reply mean_us 0.188 max_us 0.949 in_slowest_us 0.256
RESULT latency_segment 6 link_transmit mean_us 0.313 max_us 0.988 in_slowest_us 0.196
RESULT link0 crc 0 header 0 retrains 0 replays 0 duplicates 0 lost 0
RESULT link1 crc 0 header 0 retrains 0 replays 0 duplicates 0 lost 0
```

The reply path no longer puts a lookup over 4 us. Segments 5 and 6 together stay below 1.26 us in every run
after the change, where they reached 4.22 us before, and no lookup spends more than 1 us in segment 6 (346 of
2,853 in `load_short` before). No frame ran dry on either link. The record checks of the seed 1 runs pass.

The lookups over 4 us are now all shard lookups, and their number moves with the timing of the flushes and
acknowledgements, up at seed 1 of `load_short` (30 to 37) and down at seed 2 (156 to 129), equal in `load` and
down in its steady state (21 to 14). In `load_short` before, 5 of the 30 were reply-path lookups (segments 5 and
6 over 1.5 us). The start-up of seed 1 now has a burst at shard 1 between 234 and 243 us in which the port queue
heads wait up to 2.155 us for the shard's request register (1.131 us at most before), which raises the segment 2
maximum. The wait is for the shard to take its next request. We did not follow it further, since it lies in the
shard.

## Top-level CI and a testbench race

The first `JOBS=2 tb/top/run.sh ci` on the new link failed `order_zero_race` (20 of 21):

```
TB FAIL at 733850000 ps: h0: no REG_DATA for REG_READ 0020 (tag e04b) within 400 us
```

The test resets the core while host 0 reads STATUS. With the faster transmit side that read left just before
the reset and was lost, as a register packet may be at a link layer restart. The SoC model sent it again (tag
e04b) in the step in which it saw the restart, and its recovery then withdrew every queued message, e04b
included, so the read waited out its 400 us. In the run of 47d4537 no message of host 0 was in flight at the
reset (link 0 lost 0 messages, 1 after the change), and its reads went out after the retrain. The SoC model now counts its withdrawals, and a register access whose packet was withdrawn sends it
again with a new tag.

## Link port timing alone

`scripts/ooc.sh link 1 2` on the RTL of 374d72f (later commits do not change it):

| | seed 1 tx, rx, core | seed 2 tx, rx, core | LUT4 |
|---|---|---|---|
| target | 200, 200, 125 MHz | 200, 200, 125 MHz | |
| before (207d2e7, status table, not run again) | 221.39, 229.41, 136.11 MHz | 223.71, 236.35, 135.10 MHz | |
| after | 219.15, 219.35, 128.88 MHz | 226.45, 223.81, 130.77 MHz | 1,789 |

The core clock keeps 3.9 and 5.8 MHz of margin, less than before, since the grant now also looks at the push
state and the transmit FIFO's free count.

## Checks on the final RTL

| check | command | result |
|---|---|---|
| lint | `scripts/lint.sh` | clean in slang, Verilator and Icarus |
| link port, both simulators | `JOBS=1 tb/unit/link/run.sh` | 43 passed, 0 failed |
| link port planted faults | `JOBS=1 tb/unit/link/run.sh planted` | 14 passed, 0 failed (the 10 earlier and the 4 new) |
| top-level CI set | `JOBS=2 tb/top/run.sh ci` | 21 passed, 0 failed, every record check passes |
| short load | `JOBS=2 tb/top/run.sh load_short` | as in the "after" row above, record check passes, fails only on its lookups over 4 us |
| reference load | `JOBS=1 tb/top/run.sh load` | as in the "after" row above, record check passes |
| link port alone | `scripts/ooc.sh link 1 2` | met on both seeds, table above |

The hub was not changed, so its unit run and out-of-context timing were not repeated.

## Not run

- `load` on 47d4537. Its row is the recorded run of b2ed561, whose segment figures were not run again here.
- The record checks of the two seed 2 `load_short` runs.
- The port-loss tests (`tb/top/run.sh misses`), which carry the bulk stream of a lost port, and the long runs.
- Place and route of the whole image with the new link.
