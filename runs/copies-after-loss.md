# Flush copies after a port loss: new images ahead of a copy

On c918082 `copies_after_loss` (300 operations per host, 3,000 us) failed at seeds 1 and 4 of 1 to 8 and at 8 of
seeds 1 to 40. We traced seeds 1 and 4 with probe modules bound into `nd_hub_flush` and `nd_shard_core` (kept in
`build/`, not committed), which printed the page buffers, the open re-sends, every stream head, lock and port
start, and each background operation and stream push of the shards. The fix is in a0824c3.

## Cause

In both seeds the shard that owed the copies had begun a snapshot before the loss, so its stream held a new image
ahead of the copy. The hub takes such an image next, but its copy reaches the hub only after the image has
streamed in and the snapshot slot has been read, about 2 us later.

- **Seed 1, round 1.** Shard 2's snapshot of 294.631 us pushed its new image at 300.156 us, 2.4 us after the
  loss. The image was queued at 302.951 us, the port finished the first copy at 302.684 us, and the port started
  the new image at 302.961 us, the cycle in which the copy appeared at the stream head behind it.
- **Seed 4, round 3.** Shard 0's snapshot of 452.465 us pushed its image at 457.148 us. It needs two free
  buffers while other new images wait in the hub, and it waited for them until 465.415 us, while its two copies
  waited behind it in the shard. When the port became free at 465.831 us, a new image held back since 456.401 us
  started, and the two copies came 0.35 and 0.45 us late.

```
297.777 link_up 10
300.156 shard 2 push  new slot 10884          (snapshot of 294.631)
302.481 shard 2 push COPY slot 8970
302.684 end port 1, first copy
302.961 start port 1 buffer 1                 (new image 10884)
302.961 head shard 2 COPY slot 8970
```

The shard's snapshots took 5.0 us on average in this test, from the background's start to the push (241 at
seed 1 and 257 at seed 4, longest 13.5 us), where the specification's first-copy steps count 2.8 us.

## Fix

- Once a shard that owes a port a copy shows a new image at its stream head, or has had one taken since its
  re-send was asked, that port starts no other new image until the shard's re-sends are locked. The head image
  alone starts no wait while more than two new images are unsent, because it could then get no buffer.
- The wait ends after 4 us of idle port time (375 cycles), because the shard can meet a long operation first.
- A new image held back on one port may leave on the other port when that is up and holds nothing back. Once the
  lost port is back, this empties the buffers that held images had filled.

Two other forms were tried and dropped. Holding only while the image ahead was loading or queued failed 5 of
seeds 1 to 24, among them seed 5, where that image left on the other port while its copy was still in the
shard. Letting the image ahead take the last free buffer when no copy waited at a stream head failed 3 of seeds
1 to 40, and at seeds 20 and 26 all six copies of a round were late, because copies then found no buffer.

## Results

| seed | c918082: copies, late, new between, least margin | a0824c3: copies, late, new between, least margin |
|---|---|---|
| 1 | 11, 0, 1, 2.010 us | 9, 2, 0, -0.405 us |
| 2 | 12, 0, 0, 2.430 us | 12, 0, 0, 2.430 us |
| 3 | 10, 0, 0, 2.955 us | 10, 0, 0, 2.446 us |
| 4 | 14, 2, 1, -0.447 us | 14, 0, 0, 2.217 us |
| 5 | 10, 0, 0, 1.929 us | 9, 0, 0, 0.938 us |
| 6 | 10, 0, 0, 1.458 us | 11, 0, 0, 3.251 us |
| 7 | 11, 0, 0, 2.849 us | 11, 0, 0, 1.442 us |
| 8 | 9, 0, 0, 1.638 us | 10, 0, 0, 2.855 us |
| 1 to 40 | 120 rounds, 440 copies: 6 late, 7 new between, seeds 1, 4, 13, 21, 22, 29, 32 and 39 fail | 120 rounds, 441 copies: 3 late, 0 new between, seeds 1 and 39 fail |

The rounds after the first differ between the two RTLs, because the traffic depends on when the copies went out.
Every record passed the model check.

- **Seed 1, round 3** still fails. Shard 2 owed all three copies and had begun a snapshot 0.67 us before the
  loss, which pushed its image 4.7 us after starting. The copy read followed, the copy was locked 6.8 us after the
  loss, and the port was idle from 5.9 us until it started the copy. The copies came at 10.405 and 13.071 us
  against 10 and 13 us. The hub cannot take the copy sooner.
- **Seed 39, round 3** fails by one copy, 19.207 us against 19 us. Shard 3's new image ahead of its copy waited
  8.8 us for two free buffers.

The new hub unit tests fail on c918082: `copy_behind_new` (the copy went after a new image), `copy_wait_bound`
(the port waited 36 cycles, against 412 after the fix) and `held_new_other_port` (the held image never left on
the port that came back). Three planted faults remove the wait, its limit and the other port's pick, and each is
caught. Without the limit the unit stress test also fails (`every flush image acknowledged and merged once`).

## Other checks

- The CI set passes, 31 of 31 (`JOBS=3 tb/top/run.sh ci`), and so does `port_loss_clock1`.
- `SEED=1 tb/top/run.sh misses` gives the verdicts that the README lists for the release RTL. Only
  `port_loss_framing0` passes, `load_short` has its longest cached lookup at 8.605 us again, and
  `port_loss_framing1` and `port_loss_clock0`, run on c918082 as well, fail the same checks with the same figures.
- The hub alone (`scripts/ooc.sh hub`), on this machine:

| RTL | seed 1 | seed 2 | seed 3 | seed 4 | LUT4 | FF |
|---|---|---|---|---|---|---|
| c918082 | 124.55 MHz | 127.31 MHz | not run | not run | 10,068 | 9,920 |
| a0824c3 | 121.64 MHz | 130.96 MHz | 135.52 MHz | 136.07 MHz | 10,214 | 9,944 |

  Seed 1 misses 125 MHz on both. Its worst path was the ordering queue's `parked_msg_valid` and is now the fill
  scheduler's `s1_forwarder` into its status RAM, neither of which changed.

## Not done or not checked

- The first copy still depends on the operation that the shard began before the loss. In this test it is a
  snapshot of about 5 us, longer than the specification's first-copy steps allow for.
- The wait cannot help an image ahead of a copy that finds no buffer while the lost port stays down. The test
  brings the port back after about 4.6 us each time, so a lasting loss with held images was not run.
- The port-loss tests were run at seed 1 only, and `copies_after_loss` at seeds 1 to 40.
