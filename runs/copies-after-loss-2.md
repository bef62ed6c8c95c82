# Flush copies after a port loss: held new images and the head image

A port loss in the middle of an image showed copies late by up to 6 us, with the surviving port idle for 4 us in
between. We traced it with probe modules bound into `nd_hub_flush` and `nd_shard_core` (kept in `build/`, not
committed), which print every lock, port start and end, re-send request, hold change and background operation.

## Cause

Two rules of the flush scheduler waited on each other. A new image at the head of a shard that owed a copy was
accepted only with two free buffers, or one and no new image in any buffer. The port that was owed the copy held
back every queued new image while that shard showed such a head image. The held images kept the buffers that the
head image needed, and a buffer kept for the lost port's partly sent image left only one free. Only the 4 us idle
limit broke the wait, once per held image.

Once that was mended, two more causes of late copies showed in the same runs:

- The port held new images only while a copy was visible (loading, at a stream head, or behind a new head image).
  While the copy's shard was still busy, the port was free to start a new image, and the copy that followed waited
  up to 3 us behind it. A copy at a stream head also stopped holding the port in the cycles in which the buffer
  it would take was sent out but not yet freed.
- The 4 us limit ran out before the copy reached the hub. By the specification's own steps the copy's shard needs
  about 4.8 us (the background operation it began, 2.8 us, and the slot read, 1.9 us), and in these runs its
  snapshots took 5.2 to 5.4 us. At seeds 21 and 31 of `copies_after_loss` the copy reached the hub 64 ns and
  1.2 us after the limit, behind a new image.

## Fix

- A new image ahead of a copy that finds no buffer it may take is taken off the stream unsent (entry state
  `E_DEFERRED`). The scanner asks the shard for it again once no copy is owed (`E_DEFER_ASK`), and it is sent as a
  new image, counted as sent but neither as sent again nor as dropped.
- While a copy is owed to a port, the port starts no new image as long as a buffer is free, sent out, being sent on
  a live port or holds a copy, or the copy's shard shows a new head image. When every buffer is kept for a lost
  port or holds a waiting new image, the port goes on, since the copy can only follow such an image out.
- A copy at a stream head holds the port while a buffer is free or sent out, and copy loading is registered from
  the lock event as well as the buffer state, which closed a one-cycle gap and takes it off the start pick's path.
- The idle limit is 6.66 us (624 core cycles): a copy that reaches the hub later misses the first copy's 10 us in
  any case, after its first chunk (0.34 us) and four frames (3.0 us).

## Results

`copies_after_loss` (port 0, three rounds) over seeds 1 to 40, and the new `copies_after_loss_mixed` (six rounds
on alternating ports, each loss inside an image, 0 to 5 us after three flushes are outstanding) over seeds 1 to
24. Every record passes the model check.

| RTL | `copies_after_loss`, seeds 1 to 40 | `copies_after_loss_mixed`, seeds 1 to 24 |
|---|---|---|
| 499d4d5 (release before) | 435 copies, 8 late, 0 new flushes between copies; seeds 1, 4, 8, 39 fail | 687 copies, 12 late, 1 new flush between copies; seeds 7, 11, 13, 23 fail (first copy at 13.65 and 13.96 us) |
| deferral and the hold while a copy is owed, 4 us limit | 432 copies, 11 late, 0 between; seeds 1, 21, 25, 31 fail | not run |
| this release, 6.66 us limit | 432 copies, 5 late, 0 between; seeds 1 and 25 fail | 669 copies, 0 late, 0 between; 24 of 24 pass |

The rounds after the first differ between the RTLs, because the traffic depends on when the copies went out.

Both remaining failures are the first copy of a round whose shard had begun a snapshot before the loss:

```
seed 1, round 3:  snapshot 429.873 -> 435.057 us (5.18 us), copy pushed 437.287, locked 437.361 (6.98 us after
                  the loss), port 1 idle and holding, copies at 10.542, 13.455 and 16.542 us against 10, 13, 16
seed 25, round 3: snapshot 458.705 -> 464.113 us (5.41 us), copy locked 466.087 (6.57 us after the loss),
                  copies at 10.138 and 13.138 us against 10 and 13
```

The port started each copy within 0.4 us of its lock, so the hub cannot take these copies sooner. The first copy
rests on the specification's 2.8 us for the operation the shard began, which these snapshots exceed.

The hub unit test `copy_ahead_held_buffers` builds the first traced case at the hub alone (a buffer kept for the lost
port, two held new images, a shard with a new head image and two copies behind it, another shard's copy 4 us
late). On 499d4d5 it fails: copies 2 and 3 complete at 14.99 and 17.33 us against 13 and 16 us, and a held new
image starts between the copies after the port sat idle for the 4 us limit. On this release the copies complete at
3.81, 5.84 and 7.90 us and no new image starts between them.

## Not done or not checked

- The first copy still depends on the operation the shard began before the loss. Snapshots here run 5.2 to
  5.4 us, against the specification's 2.8 us.
- A deferred image waits until no copy is owed anywhere. With re-sends asked continuously (a FLUSH_TIMEOUT shorter
  than the SoCs take to acknowledge) it can wait long. No test has shown a bound.
- `copies_after_loss_mixed` stops the clock at the first word of an image, so the port goes down about 1 us into
  it. Other points in the image were not tried.
