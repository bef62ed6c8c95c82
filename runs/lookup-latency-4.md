# Cached-lookup latency: the page held by a snapshot, and the figure over twelve seeds

The reference load misses the 4 us limit in its steady state at 8 of 12 seeds, although seed 1, which the README
quotes, has none there. We ran `load` at seeds 1 to 12 on the RTL of 7dcbfd2 (8722d78), traced three of the slow
steady-state lookups, and tried holding snapshots back until their epoch closes. The trial trimmed the longest
lookups but left as many over 4 us in the steady state, so it was taken back (c04fdac, reverted by 3a78245). No RTL
change is kept.

## What the slow lookups waited for

The traces came from a copy of the testbench with a probe bound into the shard core (not committed), which printed
every state change of both sequencers, every request taken, park, replay, hand-on and reply, and every access
granted and confirmed. The probe run gave the same latency as the plain run in each case.

| seed | lookup | us | shard segment | what held it |
|---|---|---|---|---|
| 2 | host 0 token 182c, shard 0 | 5.335 | 3.957 | an inserting REFERENCE of host 1 parked on a snapshot of page 1d22 |
| 3 | host 0 token 0d46, shard 0 | 5.576 | 4.683 | a -1 of host 0 parked on a snapshot of page 14f2 |
| 6 | host 1 token 0abb, shard 2 | 6.421 | 5.525 | a REFERENCE of host 1 parked on a removal merge of page 0b72 and its chained snapshot |

All three follow one pattern. A change to the page arrives while the background holds it, and it parks because a
change may not share a snapshot or a merge that writes. The LOOKUP arrives later and queues behind the change,
since requests of one page are served in the order they were taken. When the background releases the page, the
change is replayed from the start (1.1 to 1.3 us), and the LOOKUP follows by hand-on (0.6 us, 0.9 us behind an
insert). At seed 3:

```
6693.724  snapshot of 14f2 claims the page
6693.767  page read, 8 bursts          to 6696.071
6696.444  -1 host 0 0d45 parks (WAIT_SLOT)
6696.625  LOOKUP host 0 0d46 parks behind it (WAIT_CHAIN)
6696.711  slot write, 8 bursts         to 6699.303
6699.345  directory written, page released
6699.377  -1 replayed from the start, replies 6700.636, hands the page on
6701.233  LOOKUP replies
```

The removal at seed 6 held its page from 5430.215 to 5438.279 us (whole-page merge with its page read, the writes,
then the chain's slot write), and the REFERENCE waited 7.5 us of it.

## Why a snapshot holds its page for 4.5 to 5.6 us

A snapshot is 16 bursts of 16 words, eight reads of the live page and eight writes of the slot, with at most two
unconfirmed. An idle channel confirms a burst 0.40 to 0.50 us after it is granted, so two in flight give one burst
every 0.17 to 0.30 us, where 16 words take 0.128 us at 125 MHz. At seed 2, with no request access between them, the
page read took 1.78 us and the slot write 2.20 us, and the claim lasted 4.51 us. At seed 3 it lasted 5.62 us,
because two lookups of other pages went first (requests go ahead of background work). While each waited for its
header and entry words, its reservation of the channel kept the background from using its two free places, 0.34 us
in the read and 0.37 us in the write. The entry pass between read and write took 0.37 to 0.59 us. So the snapshot
waits only for its own bursts, and the rules that bound a lookup's wait behind the background (two bursts
unconfirmed, requests first, one reservation for header and entry) are what make them slow.

Within the specification's rules the worst chain cannot get under 4 us. A change that parks just after the claim
waits about the 4.5 us of an undisturbed snapshot, and the LOOKUP behind it adds the change's replay, its own hand-on
and about 0.7 us in the hub and link. Shortening it needs one of these rule changes, the first two already tried on
branches whose records remain ("Snapshot release before the slot write", "A LOOKUP passes the waiting requests of
the other host"):

- release the page once the image is built and the parts are moved, before the slot write
- let a LOOKUP pass a parked change of the other host
- allow a third unconfirmed background burst, which lengthens every request's wait behind the background

The other slow lookups are not chains. Of the 16 over 4 us in the steady states of seeds 1 to 12, 4 spent over
3 us in the shard (the three traced above and seed 8, 4.433 us, not traced), 10 waited 1.3 to 2.5 us before the
shard (receive queue, hub dispatch and the shard's input register behind other requests of a busy shard), and 2
spent 2.3 to 2.4 us in the shard and 0.7 us in the hub's reply path.

## Snapshot hold (tried, taken back)

The two traced snapshots started 0.1 and 3.4 us after a change to their page had replied, while more requests for it
were arriving. A snapshot is needed only for an epoch that has closed, so we held snapshots back while every closed
epoch was durable, until the open epoch closed or was 128 us old. A miss that needed a victim flushed, a change
without delta room or a nearly full dirty FIFO lifted the hold until the FIFO was empty. The load uses the default
EPOCH_PERIOD of 100 us.

Per seed, over 4 us in the whole run, then in the steady state with its maximum in us:

| seed | main | hold |
|---|---|---|
| 1 | 4, 0, 3.960 | 13, 3, 4.510 |
| 2 | 20, 2, 5.335 | 13, 1, 4.296 |
| 3 | 42, 2, 5.576 | 24, 2, 4.446 |
| 4 | 28, 0, 3.729 | 30, 0, 3.652 |
| 5 | 12, 2, 4.307 | 16, 3, 4.021 |
| 6 | 22, 2, 6.421 | 20, 2, 4.471 |
| 7 | 21, 0, 3.682 | 23, 1, 4.171 |
| 8 | 15, 2, 4.433 | 5, 0, 3.814 |
| 9 | 23, 4, 4.600 | 12, 1, 4.137 |
| 10 | 12, 1, 4.009 | 8, 1, 4.112 |
| 11 | 11, 1, 4.304 | 9, 0, 3.925 |
| 12 | 14, 0, 3.987 | 7, 2, 4.356 |

| seeds 1 to 12 | main | hold |
|---|---|---|
| cached lookups | 172,688 | 172,676 |
| over 4 us | 224 | 180 |
| steady-state cached lookups | 120,972 | 120,970 |
| steady state over 4 us | 16 | 16 |
| steady-state maximum | 6.421 us | 4.510 us |
| steady state, over 3 us in the shard | 4 | 1 |
| steady state, over 1.2 us before the shard | 10 | 13 |
| steady state, other | 2 | 2 |
| FLUSH messages in the record, seed 1 | 18,304 | 17,708 |
| FLUSH messages in the record, seed 3 | 18,548 | 17,620 |

Every record passed the model check. The hold removed most chains from the steady state and its maximum fell to
4.510 us, but the lookups queued before the shard rose from 10 to 13, which we take to be the bursts of snapshots at
each close (not traced), and the steady-state count over 4 us stayed at 16. Whole runs fell from 224 to 180 over 4
us. At seed 1, the README's seed, the steady state went from 0 to 3 and the whole run from 4 to 13, with six new
lookups of 4.6 to 7.4 us between 447 and 950 us that spent 3.3 to 6.2 us in the shard (not traced). The flushes fell
by only 3 to 5%, so few pages take two changes in one epoch at this load. Under the hold a RELEASE or DONE also
waits for a snapshot taken after its epoch closes, and their latency was not measured. We took the hold back because
it leaves the count over the limit where it was and changes when every page is flushed. It is in c04fdac if the
shorter tail is wanted. The shard alone reached 131.22 and 123.67 MHz on seeds 1 and 2 with the hold (main 123.47
and 124.36 MHz), and the unit run without planted faults passed 27 of 27. The CI set and the planted faults were not
run on it.

## The figure over twelve seeds

`load` on main, run with the arguments of `tb/top/run.sh load` plus `+trace_latency`. Seed 1 reproduces the README's
figures exactly through `tb/top/run.sh load`, which now also prints each lookup over 4 us with the time it was noted
and whether that falls in the steady state. Every record passed the model check, and every run reached 1,000,000
operations per second over its steady state (5,209 to 19,209 us).

| seed | cached | over 4 us | maximum (us) | steady cached | steady over 4 us | steady maximum (us) | steady p99 (us) |
|---|---|---|---|---|---|---|---|
| 1 | 14,403 | 4 | 5.302 | 10,106 | 0 | 3.960 | 2.865 |
| 2 | 14,418 | 20 | 6.720 | 10,095 | 2 | 5.335 | 2.839 |
| 3 | 14,340 | 42 | 12.263 | 10,049 | 2 | 5.576 | 2.864 |
| 4 | 14,417 | 28 | 17.378 | 10,107 | 0 | 3.729 | 2.883 |
| 5 | 14,477 | 12 | 10.435 | 10,144 | 2 | 4.307 | 2.828 |
| 6 | 14,360 | 22 | 12.247 | 10,046 | 2 | 6.421 | 2.880 |
| 7 | 14,469 | 21 | 9.477 | 10,131 | 0 | 3.682 | 2.829 |
| 8 | 14,360 | 15 | 7.078 | 10,060 | 2 | 4.433 | 2.882 |
| 9 | 14,197 | 23 | 13.822 | 9,926 | 4 | 4.600 | 2.941 |
| 10 | 14,383 | 12 | 7.585 | 10,102 | 1 | 4.009 | 2.911 |
| 11 | 14,498 | 11 | 13.121 | 10,122 | 1 | 4.304 | 2.851 |
| 12 | 14,366 | 14 | 8.991 | 10,084 | 0 | 3.987 | 2.835 |
| all | 172,688 | 224 | 17.378 | 120,972 | 16 | 6.421 | |

So over twelve seeds the steady state has 16 of 120,972 cached lookups over 4 us (one in 7,600), at most 4 in one
seed, and none at 4 of the 12 seeds. The longest is 6.421 us. Whole runs have 4 to 42 over 4 us, 189 of the 225
that the trace lines count in the first millisecond, with a maximum of 17.378 us.

## Checks

With main's RTL and the new print, `JOBS=3 tb/top/run.sh ci` passed 25 of 25, every record passing the model
check, and `tb/top/run.sh load_short` at seed 1 gave the README's figures (2,879 cached lookups, 4 over 4 us,
maximum 5.302 us, none in the steady state) and listed the four.

## Not run

- The traces cover three of the 16 steady-state lookups. Seed 8's 4.433 us lookup and the queued ones were read
  from their segments alone.
- `make model` and the planted faults, since no RTL change is kept.
- The port-loss tests, `load_short` beyond seed 1 and the full-length run.
