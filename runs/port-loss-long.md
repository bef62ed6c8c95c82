# Long port-loss runs

The `ports_long` set of `tb/top/run.sh` runs the port-loss, reset, table and register tests at 2,000 operations per
host (1,500 and 1,000 for the last five). Each host issues at most one request per interval, 2 us in these tests, so
2,000 requests take at least 4,000 us from the start of the traffic. The tests drained for a fixed 3,000 us after
their window, which ends about 860 us into a port-loss run, so the hosts still had requests to issue when the wait
ran out (about 1,830 of 2,000 issued at seed 3, `runs/port-loss-seed3.md`), and every record failed the model check
on open requests whatever the RTL did.

## Fix

The drain in `tb/top/nd_top_tb.sv` now waits for the requests that each host has not yet issued, one interval
each, and then for its timeout (3,000 us in these tests) for the last replies and releases. The wait is the larger
of the two hosts' figures:

```
deadline = now + max over hosts of (operations - issued) x interval + timeout
```

At 860 us a host has issued at most 430 requests, so a port-loss test waits at least 1,570 x 2 us + 3,000 us =
6,140 us from there. The four port-loss runs below ended at 4,215 to 4,258 us of simulated time. A short CI test
has issued every request when it drains, so its wait is unchanged.

The first `ports_long` run also showed a testbench race. The port-loss test polls `link_up` every 100 ns, and the
fall is logged at the next core clock edge, so a poll between the two read an empty log and took the loss time as
0. `port_loss_clock1` then reported its fills as not re-sent and its copies 439.6 to 445.0 us after the loss. The
test now waits for the logged fall, and a fall that is never logged fails the test. With the log removed for port 1
in a copy of the testbench, `port_loss_clock1` fails with `fall of link_up on port 1 not logged`.

## Results

RTL of b1c104e with the testbench of d95fe26, `JOBS=3 tb/top/run.sh ports_long`, seed 1, 5 min 17 s. Twelve of the
13 tests pass, and every record passes the model check.

| test | loss at, outage (us) | copies after the loss (bound) (us) | cached lookups of the surviving host over 4 us | longest reply gap (us), over bound | model check | verdict |
|---|---|---|---|---|---|---|
| `port_loss_clock1` | 433.1, 25.0 | 6.469 (13), 9.203 (16), 11.876 (19) | 0 of 166, max 3.304 | 8.514, 0 | pass | pass |
| `port_loss_framing1` | 436.1, 25.1 | 6.780 (10), 9.320 (13), 11.667 (16), 14.213 (19) | 1 of 157, max 4.429 | 7.526, 0 | pass | fail |
| `port_loss_clock0` | 433.1, 22.1 | 6.484 (10), 9.177 (13), 11.697 (16) | 0 of 150, max 3.183 | 8.480, 0 | pass | pass |
| `port_loss_framing0` | 436.1, 22.1 | 5.407 (10), 8.520 (13), 11.047 (16) | 0 of 153, max 3.850 | 9.707, 0 | pass | pass |

Every fill outstanding on the lost port (5 or 6 per test) was requested again on the surviving port within 10 us.
In `port_loss_clock1` one of the lost port's flushes had only partly left, so its copies are bounded one place
later. The other nine tests (`reset_core`, `reset_mgmt`, `reset_sdram`, `reset_link`, `parked_full`, `delta_full`,
`credit_exhaust`, `registers`, `reference_burst`) pass with 0 testbench failures and a passing model check.

```
   RESULT port_loss host 0 cached_lookups 157 over_4us 1 max_us 4.429
   TB FAIL at 4258190000 ps: port_loss: 1 cached lookups of host 0 over 4 us, longest 4.429 us
   model check: pass
top-level: 12 passed, 1 failed
```

## Not checked

- `port_loss_framing1` fails only its 4 us check, on one lookup of 4.429 us, and stays a listed miss. That lookup
  was not traced. The causes found at seed 3 (a hot page at start-up and changes parked on a snapshot, known issue
  2 of the README) are likely but not shown.
- Only seed 1 was run. Seeds 2 and 3, where the short port-loss tests fail, were not run at this length.
- The long register test compares every counter with the hosts' view across its retrain and clock loss, but no
  FILL_REQUEST was dropped by a port there (`FILL_REQUEST dropped with its port 0`), so it does not reach the case
  fixed in `runs/event-counts-2.md`.
