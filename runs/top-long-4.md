# Long top-level runs on the merged design

The RTL is that of 8e733aa: the shard's timing round, the refill of a page whose snapshot slot and live page are
both unreadable, the hub's priority for a lost port's flush copies and the link's receive-reset flags. Each mode
ran in its own build folder (`TOP_BUILD=lr_<mode>`), four side by side with four place-and-route seeds on a shared
machine, seed 1.

| run | command | result | wall time |
|---|---|---|---|
| reference load, 10,000 operations per host | `tb/top/run.sh load` | fails its 4 us check; record check passes | 1,338 s |
| saturation, rising offered rate | `tb/top/run.sh saturation` | rate grows to 3,384,364 per second; record check fails on the parked-row rule | 1,118 s |
| memory errors under load | `tb/top/run.sh memory_errors` | passes | 337 s |
| 200 power cuts, four at a time | `PARALLEL=4 CUTS=200 tb/top/run.sh cuts` | 189 passed, 11 failed | about 25 min |

## Reference load

Both hosts offer 500,000 operations per second at the reference mix for 20 ms. Every request was issued on
schedule and answered, so the achieved rate over the steady state is the offered one.

```
RESULT all cached_lookups 14335 mean_us 2.018 p99_us 3.437 max_us 12.550 over_4us 66
RESULT steady cached_lookups 10077 mean_us 2.004 p99_us 3.343 max_us 8.853 over_4us 36
RESULT steady_window_us 5209.0 to 19209.0 requests 14000 rate_ops_per_s 1000000 offered_ops_per_s 1000000
TB FAIL at 20295000000 ps: a cached lookup took 12.550 us, the limit is 4 us
```

Against the long load of the load record (RTL of 8f93eda: mean 2.016 us, 99th percentile 3.368 us, maximum 11.479
us, 56 over 4 us) the figures did not move by more than run-to-run noise. The causes of the slow lookups are those
of that record: merges of the lookup's page, start-up replays of hot pages, and replies behind bulk frames.

## Saturation

The offered rate rises by 200,000 per second a step. The achieved rate follows it to 3,384,364 per second and falls
at the next step (3,603,604 offered, 2,993,671 achieved), so the headroom over 1,000,000 is 238%. Latency grows with
the rate, and every step has lookups over 4 us, the first step (1,000,000) three of 731.

| offered per s | achieved per s | mean us | 99th percentile us | over 4 us |
|---|---|---|---|---|
| 1,000,000 | 1,000,000 | 2.021 | 3.671 | 3 of 731 |
| 1,600,000 | 1,600,000 | 2.351 | 4.072 | 15 of 1,154 |
| 2,200,220 | 2,200,220 | 2.549 | 5.348 | 72 of 1,585 |
| 2,801,120 | 2,790,124 | 2.908 | 7.841 | 221 of 1,982 |
| 3,401,361 | 3,384,364 | 3.034 | 7.668 | 410 of 2,426 |
| 3,603,604 | 2,993,671 | 3.336 | 9.615 | 520 of 2,164 |

The record check fails on one line: `PARKED hands out handle 55 of host 0 while row 20 was free` (10,186 us), the
hub's lowest free parked row picked a cycle late, a known fault of the hub.

## Memory errors

Three single-bit and three double-bit errors go into a live entry, a header and a snapshot slot while both hosts run
the reference load. Every single-bit error was corrected and counted and, under the default log mask, not logged;
every double-bit error was counted and logged, the snapshot-slot cases were re-sent, and the record check with the
durable invariant passed.

```
RESULT shard1 injected single 1 double 1 counted corrected 19 uncorrectable 1 logged 0 1
RESULT shard3 injected single 0 double 1 counted corrected 0 uncorrectable 2 logged 0 1
RESULT injected single 3 double 3
```

## Power cuts

| kind | runs | passed |
|---|---|---|
| anywhere | 20 | 19 |
| flush at the SoC | 20 | 20 |
| snapshot | 20 | 20 |
| SDRAM reset | 20 | 20 |
| retrain | 20 | 20 |
| in training | 20 | 20 |
| merge | 20 | 20 |
| core reset | 20 | 17 |
| link reset | 20 | 20 |
| in recovery | 20 | 13 |

No run broke the durable invariant or the model match. The eleven failures fall in three classes, each a record
check on the testbench's side of the cut:

- five runs cut during a link recovery (seeds 49, 79, 99, 189, 199) carry a `sent` line in an era that a core reset
  ends, which the checker rejects;
- five runs (seeds 29, 169 in recovery, 106, 156, 196 at a core reset) have a REG_DATA answering the register
  packet after the one the checker pairs it with;
- one run (seed 180) ends without the dump of the durable store and the host maps.

Seeds 1 to 40 passed 40 of 40 on 33d14db with the checker of 82a4f58, and seed 29 fails now.
