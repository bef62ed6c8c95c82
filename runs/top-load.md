# Top-level load test at the reference rate, commit 931ea16

`tb/top/run.sh load` (seed 1, 1,000 operations per host) in Verilator at the top-level pins: both SoC models offer
500,000 operations per second each at the reference mix (80% LOOKUP, 15% REFERENCE, 5% DEREFERENCE, 10% missing),
with no injected faults. The RTL is that of 931ea16 (first hub with corrected payloads). The record passes the
reference model's checker; the testbench fails its 4 us check.

```
TB FAIL at 2301560000 ps: a cached lookup took 25.643 us, the limit is 4 us
RESULT cached_lookups 1426
RESULT latency_mean_us 5.758
RESULT rate_ops_per_s 954198
build/top/load-1/record.txt: PASS: 8799 events, 2000 requests, 1 eras, 1 dumps
```

| segment of a cached lookup | mean us | max us |
|---|---|---|
| link receive | 0.10 | 0.14 |
| waiting in the receive buffer | 1.61 | 15.55 |
| hub dispatch | 0.52 | 10.82 |
| shard accept | 0.53 | 5.10 |
| shard | 2.47 | 21.84 |
| hub reply | 0.13 | 1.95 |
| link transmit | 0.40 | 1.34 |

Of 1,426 cached lookups, 671 finished within 4 us and 755 did not (693 over 4.5 us).

## Cause

The shard serves one request at a time, and a lookup's two SDRAM reads each wait behind the background burst in
flight. A merge rereads and rewrites the whole page instead of the header and counts, and a snapshot takes about
6.7 us against the 2.6 us the budget assumes, so a lookup parked behind its page's merge or snapshot waits for all
of it. FILL_DATA waits at the head of a port's receive stream until the shard's background sequencer is idle, and
every message behind it waits too (the receive-buffer segment). The fixes are in the shard (merge writes only the
header and counts, header and entry read under one grant, more than one access in flight) and in the hub (fill
chunks buffered so FILL_DATA never holds a port). The achieved rate, 954,198 operations per second, is short of one
million for the same reasons.
