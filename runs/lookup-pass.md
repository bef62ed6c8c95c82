# A LOOKUP passes the waiting requests of the other host

The traces of `runs/lookup-latency-seed2.md` and `runs/port-loss-seed3.md` found lookups chained behind a
REFERENCE parked on a snapshot (4.7 to 5.3 us) or merge of their page, and four of the six such lookups of seed 2
behind a REFERENCE of the other host. The specification left the order of requests of different hosts free
except on one page, so we relaxed the rule there for LOOKUPs only and measured it.

## The rule

A new LOOKUP whose host has no request waiting for its page, and which can read the page at once, is served then
and answered ahead of the other host's waiters. It can read the page at once when the page is CLEAN, DIRTY or
FLUSHING and not held by the background, or held by a snapshot, a chained snapshot or a merge that has not yet
written. Otherwise it chains behind the last waiter as before. A LOOKUP never passes a request of its own host,
a change never passes anything, and waiters keep their order. The stamp is taken at the reply, so the passing
LOOKUP's stamp is lower than those of the requests it passed. The rule is in `doc/specification.rst`
("Serialization and the busy state", "Access pipeline") and `doc/shard_pipeline.rst` ("Lookups passing the other
host's waiters").

In the RTL the wait table keeps the host of each entry and registers, beside the chain tail, whether a request of
either host waits for the key (`match_host_0`, `match_host_1`). The request decision (D_CHAIN) and the look-ahead
use them. A passing LOOKUP that then meets an uncorrectable word parks at the tail of the chain it passed, so a page
never has two chains. An entry that the sequencer serves is no longer woken by an event (`serve_valid`), for the
reason below.

## Measurement

The first, minimal version changed only the decision. It already gave the figures of the final RTL at seeds 1 and
2, and at seed 3 `load_short` had 36 over 4 us and `port_loss_framing1` 7 (12.978 us) with no silence. The final
RTL adds the look-ahead, the park after an uncorrectable word and the wake-up mask. Main is f2f56e4 (RTL of
7dcbfd2), run from an export of its tree. Commands: `SEED=n JOBS=2 tb/top/run.sh misses` on main and
`SEED=n JOBS=2 tb/top/run.sh misses` on the final RTL, n = 1, 2, 3. Every record of both passes the model check,
and every copy of a lost port's flush is in bound.

| test | seed | main: over 4 us, longest | final: over 4 us, longest | main silences | final silences |
|---|---|---|---|---|---|
| `port_loss_framing1` | 1 | 0, 2.764 us | 0, 2.764 us | 0 | 0 |
| `port_loss_clock0` | 1 | 1, 5.166 us | 0, 3.182 us | 0 | 0 |
| `port_loss_framing0` | 1 | 0, 2.901 us | 0, 2.901 us | 0 | 0 |
| `load_short` | 1 | 4 of 2,879, 5.302 us | 4 of 2,888, 5.302 us | | |
| `port_loss_framing1` | 2 | 2, 5.769 us | 3, 5.593 us | 1 | 0 |
| `port_loss_clock0` | 2 | 4, 5.880 us | 6, 7.540 us | 0 | 1 |
| `port_loss_framing0` | 2 | 8, 9.235 us | 6, 7.540 us | 2 | 1 |
| `load_short` | 2 | 17 of 2,883, 6.720 us | 8 of 2,891, 6.195 us | | |
| `port_loss_framing1` | 3 | 9, 14.332 us | 7, 12.978 us | 1 | 0 |
| `port_loss_clock0` | 3 | 11, 8.151 us | 4, 7.705 us | 0 | 0 |
| `port_loss_framing0` | 3 | 13, 8.151 us | 5, 7.705 us | 0 | 0 |
| `load_short` | 3 | 40 of 2,881, 12.263 us | 32 of 2,867, 12.263 us | | |
| total | | 109 | 75 | 4 | 2 |

The steady state of `load_short` has none over 4 us at seeds 1 and 2 on both RTLs, and 3 on main against 2 on the
final RTL at seed 3 (maximum 5.847 and 5.107 us). At seed 1 all three port-loss tests now pass. At seed 2 the
port-loss tests got one lookup over 4 us more in total, and `port_loss_clock0` a silence it did not have, while
`load_short` fell from 17 to 8.

A probe bound into `nd_shard_core` (not committed) counted the passes. At seed 2 of the build with the minimal
decision there were 3 to 5 per test, all in shard 3 and all at the sequencer's decision, none in the look-ahead.
In the unit runs the look-ahead passed 1 and 2 times at `+requests=4000 +seed=1` and `+seed=6 +ecc=1`. Few
lookups pass, because the hot page's chain soon holds requests of both hosts, and a LOOKUP of a host with any
request in the chain still joins its tail.

## What remains over 4 us

The causes of `runs/port-loss-seed3.md` remain:

- the hot-shard queue at start-up, where one shard is offered about one request per microsecond for one page and
  serves them one at a time;
- claim chains that hold requests of both hosts. A LOOKUP of host 0 behind a change of host 1 and a change of host
  0 still waits for both, since it may not pass its own host's change;
- the early wake-up of the passed change. The reply of a passing LOOKUP raises a slot event like every reply, so a
  change parked on a snapshot of the page is replayed and parks again, and a due replay holds off new requests.

## Wake-ups

Two versions of the wake-up failed the CI set before the final one:

- Without a slot event at a passing LOOKUP's reply, `ci` at seed 1 stopped: a miss of another page of the set
  stayed parked on its fill, register writes got no REG_DATA within 400 us and link 1 did not come up. We did not
  trace it further and left the event in.
- With the event, `error_absent` stopped on the wait table's assertion "replay of entry 0, which is no longer
  parked". A trace of shard 0 showed a REFERENCE parked on a snapshot woken by a passing LOOKUP's reply, replayed,
  and woken again by the snapshot's end while it was being served. It retired with its ready bit set, and the
  registered replay choice offered it in the next cycle. Entries being served are now not woken; one that parks
  again takes the events of its park cycle, as before.

## Protocol model

`proto/pipeline.m` now has a host per request. The LOOKUP is the last of the six requests and comes from host 0 or
host 1, chosen by the start state, and the changes are from host 0. A change that finds its page held by the
scheduler parks in one slot, later requests of the page wait behind it, and a LOOKUP with no waiting request of
its own host is taken past the waiters. At every apply and answer the model asserts that no earlier request of the
page is open, except a change of the other host before a LOOKUP. Two covers were added: a parked change, and a
LOOKUP answered ahead of one. The new order exposed two gaps of the model's own bookkeeping, both fixed:

- a request retried from the delta-wait queue could overtake an earlier request of its page that had parked or
  missed, which the RTL never does, since a replayed request parks again in its place;
- a miss marked a clean page with waiters for eviction, which nothing would ever flush, and a request given back to
  the delta-wait queue got no retry. The RTL evicts only a dirty or flushing way, and its wait table retries.

The delta-wait queue needed three places, since the reordered script can fill it with A2, a request behind it and C.

The model was compiled with `rumur --threads 1` and run on one thread beside the simulations. It found no error in
31,250,000 states (2,940 s), but its queue was still growing (500,000 states) and we stopped it, so it was not
checked to the end and its covers were not read. The earlier, smaller versions found the two bookkeeping gaps above
in 4.1 and 5.5 million states. `make model` was not run, since its checker takes every thread of the machine. The
planted copy `lookup_passes_own_host` is in `proto/plant.sh` but was not run, and neither were the other pipeline
copies on the reordered script.

## Reference model and record checker

The reference model replays each shard's stamped requests in stamp order, and the record checker orders by stamps,
so a passing LOOKUP is replayed before the requests it passed. Every record of the runs above passes the model check, and the probe counted 3 to 5
passes in each test at seed 2, so those records hold passes that the checker accepted. We did not extract one
passing LOOKUP and its passed requests from a record to show the stamps.

The checker does not check that one host's requests to a page are applied in its order. A LOOKUP that passed its
own host's change would also be accepted, because its count is right for its stamp. That rule is checked in the
RTL (a simulation copy of the wait table's keys and hosts, checked at every reply of a new request) and by the
shard unit testbench, which checks each host's reply order per bucket and that no change replies ahead of an
earlier request of its bucket.

## Gates

| gate | result | commit, command |
|---|---|---|
| lint | clean in slang, Verilator and Icarus | 0ef4ae8, `make lint` |
| top-level CI set | 22 of 22, every record passes the model check | 0ef4ae8, `JOBS=3 tb/top/run.sh ci` |
| unit shard run | 94 of 94: 27 runs, 11 baselines, 56 planted faults (`lookup_passes_own_host` caught by the RTL check) | 0ef4ae8, `PLANTED_JOBS=3 tb/unit/shard/run.sh` |
| `load` | 4 of 14,440 over 4 us, mean 1.860 us, p99 2.874 us, maximum 5.302 us; steady state 10,109, mean 1.854 us, p99 2.831 us, maximum 3.644 us, none over; 1,000,000 ops/s; model check passes (main: 4 of 14,403, maximum 5.302 us) | 0ef4ae8, `JOBS=1 tb/top/run.sh load` |
| `misses` seeds 1 to 3 | table above | 0ef4ae8 |
| shard alone | 128.02 MHz on seed 1, 120.44 MHz on seed 2, which misses 125 MHz and is below main's 124.36 MHz; the path was not read | 0ef4ae8, `scripts/ooc.sh shard 1 2` |
| `tb/unit/shard/review.sh`, `tb/unit/shard_cases/run.sh` | not run | |

## Not checked

- The park of a passing LOOKUP after an uncorrectable word is reached by no run we counted (unit runs with memory
  errors and `misses` at seed 2).
- A fault that lets changes pass was caught by the RTL check and the testbench at `+requests=4000 +seed=1`, but no
  planted-fault argument set reaches it, so it is not in the planted list.
- Why the version without the slot event stopped `ci` was not traced.
- `tb/top/run.sh full`, `make seeds` and the power-cut runs were not run.
