# Full-length top-level run (RTL of 18a85e3)

`PGO=1 JOBS=4 TOP_BUILD=full-2 tb/top/run.sh full` on a clean clone of 18a85e3, seed 1, 491,520 requests per host
at the reference mix and rate (the walk of `runs/top-full-1.md`: the missing tenth fills every set in order, then
a third pass evicts). This machine runs the profile-guided build at 130 to 350 us of simulated time per second,
several times the 45 us of the machine of `runs/sim-speed.md`, so the run that was projected at 6 hours took
2 h 15 min (8,113 s, 134.9 us per second on average, beside place-and-route runs and unit simulations). The build
with its training run took 319 s.

## Results

Every directory filled at 656 ms, within 18 us of each other, after the 65,536 walk misses plus the misses of the
random buckets, and the steady state ran from there to 982.9 ms.

```
tb: shard 0 directory full at 655980625421 ps after 655771 requests
RESULT window_us 655999.0 to 982851.0 issued 326852 answered 326853 answered_ops_per_s 1000003
RESULT all cached_lookups 703323 mean_us 1.646 p99_us 2.681 max_us 7.103 over_4us 43
RESULT steady cached_lookups 233964 mean_us 1.619 p99_us 2.645 max_us 4.443 over_4us 9
TB FAIL at 983339430000 ps: a cached lookup took 7.103 us, the limit is 4 us
```

| quantity | whole run | steady state (656.0 to 982.9 ms) |
|---|---|---|
| requests | 983,040 issued | 326,852 issued, 326,853 answered |
| achieved rate | | 1,000,000 per second (target 1,000,000) |
| cached lookups | 703,323 | 233,964 |
| mean, 99th percentile, maximum | 1.646, 2.681, 7.103 us | 1.619, 2.645, 4.443 us |
| over 4 us | 43 | 9 |
| fills into empty slots | 65,660 | |
| clean and dirty evictions | 32,523 and 131 | |
| snapshots streamed and FLUSH_ACKs taken | 224,132 and 224,132 | |
| flushes re-sent | 0 | |
| link CRC errors, retrains, replays | 0 | |
| SDRAM protocol violations, channel recoveries | 0 | |

Per shard, slots held at the end were 16,381 to 16,384 of 16,384, dirty evictions 28 to 35 and snapshots 55,829
to 56,303. The merges are the acknowledgements taken less the stale ones, and no stale acknowledgement was
counted. The end-of-run checks that every directory was full, that every shard evicted a dirty page and that a
steady-state window exists all passed. The test fails only its 4 us check on cached lookups (README known
issue 2). Of the 43 lookups over 4 us, 34 fall outside the steady-state window.

Only 131 of the 32,654 evictions were of dirty pages. A dirty eviction needs both ways of the set dirty or
flushing when the set is missed, and the walk sends half of the REFERENCEs to the pages it will miss 40 us later.
Why so few of those pages are still dirty then was not traced; a page's snapshot is acknowledged a few
microseconds after its change, which may be the reason.

The reference model's check of the record (`python3 -m nd_model.check`, 1,049,307,939 bytes after the sort) was
started by `run.sh` at the end of the simulation and had run for two hours, at 8.5 GB, without a verdict when this
record was written. The 20 ms `load` record of 703f201, whose RTL is the same, passes that check.

With the faster checker and the token count through the 16-bit wrap (`runs/checker-speed.md`) the record gets its
verdict in about 3.7 minutes at 5.75 GB. Every ordering, map, re-send, port and FREED rule passes, and the check
fails only at the final counter read: `counter 0310 reads 98167, the record holds between 98183 and 98183
FILL_REQUEST messages`. The dispatcher counted one FILL_REQUEST when both ports took an offer in the same cycle
(`runs/event-counts.md`), which is fixed since.

## Not checked

The run is of 18a85e3, before the per-shard reset flop, the claim register, the re-send turn and the lookup
sharing of a merge's reads. Their effect on this run is not known, but `load` shows the sharing's gain at the
start. Only seed 1 was run.
