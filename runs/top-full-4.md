# Full-length top-level run (RTL of 7dcbfd2)

`PGO=1 TOP_BUILD=full-4 tb/top/run.sh full` on a worktree of 7dcbfd2, the RTL of run 15, seed 1, 491,520 requests
per host at the reference mix and rate, the walk of `runs/top-full-1.md`. It took 9,895 s beside place-and-route
runs, CI runs and unit simulations. The record check used the checker of `runs/checker-speed.md`, which gave its
verdict in about three minutes.

## Results

```
tb: shard 3 directory full at 656241980089 ps after 656032 requests
RESULT window_us 656243.0 to 982851.0 issued 326608 answered 326608 answered_ops_per_s 1000000
RESULT all cached_lookups 703408 mean_us 1.643 p99_us 2.648 max_us 4.442 over_4us 15
RESULT steady cached_lookups 233621 mean_us 1.616 p99_us 2.622 max_us 4.442 over_4us 4
TB FAIL at 983369430000 ps: a cached lookup took 4.442 us, the limit is 4 us
model check: pass
record.txt: PASS: 4445838 events, 983040 requests, 1 eras, 1 dumps
```

| quantity | 18a85e3 | c244133 | 7dcbfd2 |
|---|---|---|---|
| every directory full at | 656.0 ms | 654.0 ms | 656.2 ms |
| steady-state rate | 1,000,000 per second | 1,000,000 per second | 1,000,000 per second |
| cached lookups, mean, p99, maximum | 703,323, 1.646, 2.681, 7.103 us | 703,202, 1.647, 2.677, 4.793 us | 703,408, 1.643, 2.648, 4.442 us |
| over 4 us, whole run and steady state | 43 and 9 | 36 and 11 | 15 and 4 |
| clean and dirty evictions | 32,523 and 131 | 32,817 and 107 | 32,677 and 120 |
| snapshots and FLUSH_ACKs | 224,132 and 224,132 | 223,853 and 223,853 | 224,181 and 224,181 |
| FILL_REQUESTs counted by the hub | 98,167 of 98,183 sent | 98,431 | 98,328, one per walk miss |
| record check | fails on the FILL_REQUEST count | void (record cut by a full disk) | passes |

No flush was re-sent, and no link or SDRAM error, retrain or recovery occurred. The record check passes every
ordering, map, re-send, port, FREED and counter rule over the whole 1 GB record, the final dump and the durable
store included. The test fails only its 4 us check on cached lookups (README known issue 2): 15 of 703,408, the
longest 4.442 us, 4 of them in the steady state.

## Not checked

Only seed 1 was run. The few dirty evictions (120 of 32,797) were not traced, as on the earlier runs.
