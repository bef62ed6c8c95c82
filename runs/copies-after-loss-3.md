# Flush copies after a port loss: two buffers for the copies, and shard operations that step back

With the mutual wait of `runs/copies-after-loss-2.md` gone, copies were still late, less often and by less: 0.4 to
1.3 us in 7 of 240 losses of the kind below. The traces came from probe modules bound into `nd_hub_flush` and
`nd_shard_core` (kept outside the repository) and from the new copy-step monitor `tb/top/copy_steps.svh`, which
prints one line per copy with the re-send request, the shard operation it met, the slot read, the hub's take, the
frames and the arrival at the host.

## Causes

- **The copies shared one buffer.** A buffer kept for the image the lost port was sending, and new images held in
  the others while copies were owed, could leave the copies a single buffer. Each copy was then locked only after
  the one before had gone out and its buffer was freed, and copies came 3.3 to 3.9 us apart instead of 3.0. A new
  image ahead of a copy still took a buffer whenever two were free.
- **The first copy waited on the shard.** At 0.4 operations per microsecond and host a snapshot the shard had
  begun took 4.6 to 4.9 us and the slot read 2.3 us, against 2.8 and 1.9 us in the step table. A copy at its
  stream head could also wait up to 1.37 us for the hub's stream, even for an image only being taken off it, and a
  copy reaching the hub after the hold's 6.66 us let a new image go first.
- **A merge held the copy for 10 us.** Found while testing the mend: in `copies_after_loss` seeds 19 and 86 a
  merge that removed an entry began just after the loss and, with its chained snapshot, kept the shard 10.3 to
  10.5 us, so the copies behind it were late by 3.7 and 0.3 us.
- **A copy that never came.** With waiting images evicted, a copy that never reached the hub kept them deferred
  for good, since they were asked for again only once no copy was owed (hub tests `copy_wait_bound` and `stress`).

## Fix

- While copies are owed and fewer than two buffers are neither kept for a lost port nor hold a waiting new image,
  the scanner takes one waiting new image out of its buffer (entry state `E_DEFERRED`, three cycles apart so the
  counts see each one). It is asked for again once no copy is owed, like an image taken off the stream.
- A new image ahead of a copy takes a buffer only when one is free and two others are free, sent out, being sent
  on a live port or hold copies.
- While a copy is owed the stream takes no new image of a shard that owes none.
- The port holds new images for as long as a copy is owed to it. After 6.66 us of idle hold the copies are overdue,
  and until none is owed the hold ends, no image is evicted, every shard's new images are streamed and deferred
  images are asked for again.
- In the shard, a snapshot still reading its live page and a merge still reading its words step back for a found
  re-send: no more reads, wait for those in flight, release page and image, wake the requests parked on the page.
  The snapshot goes back on the dirty list, and the merge returns the FREED records it had marked to waiting.

The testbench now times a flush taken by a port by its first word and counts it as outstanding at the loss when
that word was taken by the edge at which `link_up` fell. Such an image is copied, since its frame goes out whole,
and the judge had counted its copy as a new flush between copies.

## Results

Top-level runs, every record passing the model check. 3313a03 is the release before; this RTL is that of 3b47fd3.
`copies_after_loss_any` stops the forwarded clock 0 to 5 us after three flushes are outstanding, wherever the port
is, in eight rounds on alternating ports.

| test, seeds | 3313a03 | this RTL |
|---|---|---|
| `copies_after_loss_any`, 0.4 op/us and host, 1 to 80 | 2,547 copies, 24 late; seeds 7, 16, 33, 38, 52, 63, 74, 78 fail (worst 3.14 us late) | 2,543 copies, 0 late, 0 new flushes between copies; least margin 1.46 us |
| `copies_after_loss_any`, 0.5 op/us and host (reference load), 1 to 60 | 1,986 copies, 48 late; 13 seeds fail (worst 1.32 us late) | 1,985 copies, 0 late, 0 between; least margin 0.37 us (first copy at 9.63 us) |
| `copies_after_loss_mixed`, 1 to 60 | seeds 25 and 30 fail, 5 late (seeds 25 to 54 run) | 1,695 copies, 0 late, 0 between |
| `copies_after_loss`, 1 to 120 | 1,322 copies, 19 late, 1 between; 8 seeds fail | 1,312 copies, 0 late, 0 between |

Without the merge's step back (9f0f448 with the snapshot's alone) `copies_after_loss` had 3 late copies over seeds
1 to 120 (seeds 19 and 86). The step table of the specification now gives median and maximum of each step over the
480 first copies at the reference load, from the monitor's lines:

```
first copies: 480
  request    median 0.27 max 1.29      stream     median 0.11 max 2.27
  op + gap   median 0.15 max 2.36      start      median 0.42 max 1.26
  read       median 1.87 max 2.44      frames     median 2.52 max 3.47
  at_host    median 6.18 max 9.63      host       median 0.50 max 0.51
```

The longest first copy met a snapshot in its slot write (2.31 us) and then waited 0.93 us for the hub to take that
snapshot's new image off its shard's stream. Over all copies a merge past its reads held a copy up to 4.08 us.

Unit runs:

| run | 3313a03 | this RTL |
|---|---|---|
| hub `copies_one_buffer`, `copies_held_images`, `copies_three_held` (five copies, port paced at 0.75 us a frame) | fail, copies 3.07 to 3.73 us apart, copies 2 to 5 late | pass, 2.99 us apart |
| hub `copy_stream_first` | not run | passes; with the stream rule removed the copy waits 71 cycles behind the other shard's image |
| shard `resend_during_snapshot` (seed 3) | fails, copy 6.87 to 8.58 us after the request, behind the snapshot's image | passes, copy 2.92 to 3.34 us after it |
| shard `resend_during_merge` (seed 3, seven rounds) | fails, copies 4.23 to 11.07 us after live writes of the merged page | passes, copies 2.48 to 3.24 us, before any live write |

Four existing hub tests changed with the rules: `copy_behind_new` and `copy_wait_bound` start the surviving port's
image before the loss, since another shard's new image is no longer streamed while a copy is owed;
`copy_full_buffers` expects the copies first; `held_new_other_port` checks inside the hold. The held-buffer and
deferred-image tests let their shard answer re-sends again once its copy is queued, so an evicted image can return.

## Not checked

- A merge that removes an entry is still not stepped back once it writes, and its chained snapshot follows under
  the same claim. No copy was late from it in these runs, but nothing bounds it below the copy's margin.
- The eviction's guard against a sender picking the same buffer in that cycle is reached by no test; removing it
  passed every hub test.
- Release latency with a FLUSH_TIMEOUT shorter than the SoCs' acknowledgement, where time-out copies now evict and
  defer new images too, was not measured.
