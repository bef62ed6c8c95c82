# Full-length top-level run (RTL of c244133)

`PGO=1 TOP_BUILD=full-3 tb/top/run.sh full` on a worktree of e220ca1 (RTL of c244133), seed 1, 491,520 requests
per host at the reference mix and rate, the same walk as `runs/top-full-2.md`. It took 10,591 s beside four
place-and-route runs and other simulations.

## Results

```
tb: shard 0 directory full at 653968625406 ps after 653760 requests
RESULT window_us 654019.0 to 982851.0 issued 328832 answered 328833 answered_ops_per_s 1000003
RESULT all cached_lookups 703202 mean_us 1.647 p99_us 2.677 max_us 4.793 over_4us 36
RESULT steady cached_lookups 235298 mean_us 1.620 p99_us 2.646 max_us 4.423 over_4us 11
TB FAIL at 983352390000 ps: a cached lookup took 4.793 us, the limit is 4 us
```

| quantity | 18a85e3 | c244133 |
|---|---|---|
| every directory full at | 656.0 ms | 654.0 ms |
| steady-state rate | 1,000,000 per second | 1,000,000 per second |
| cached lookups, mean, p99, maximum | 703,323, 1.646, 2.681, 7.103 us | 703,202, 1.647, 2.677, 4.793 us |
| over 4 us, whole run and steady state | 43 and 9 | 36 and 11 |
| clean and dirty evictions | 32,523 and 131 | 32,817 and 107 |
| snapshots and FLUSH_ACKs | 224,132 and 224,132 | 223,853 and 223,853 |
| flushes re-sent, CRC errors, retrains, SDRAM violations | 0 | 0 |

The hub counted 98,431 FILL_REQUESTs. The lookup sharing of a merge's reads took the maximum from 7.103 to 4.793 us
but left the steady-state count about where it was.

## Record check not valid

The machine's disk filled for a few minutes while the simulation was at about 545 ms. The record lost a block of
text there: line 2,389,974 runs a FLUSH payload into the time stamp of a later line, and the check stops on it
(`word does not fit in 32 bits: 000000545298178000`). The record of this run therefore says nothing about the model,
and the check was not repeated on it. The testbench's own figures above come from its counters, not from the file.
