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
