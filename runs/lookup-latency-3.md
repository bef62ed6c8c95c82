# Cached-lookup latency: the page handed along the whole chain, insert writes back to back

The reference load still had 8 cached lookups over 4 us on c244133, all before the steady state. We traced each of
them, found that most of their time went to changes in a page's chain that were replayed from the start and to
inserts whose two writes were confirmed one after the other, and changed both. The limit is still missed at start-up.

## What the eight slow lookups waited for

The 8 lookups over 4 us in `load` are the same 8 as in `load_short` (same hosts, tokens, times and figures), since
both runs are identical until `load_short` stops issuing. We traced them in `load_short` at seed 1 on the RTL of
c244133 with `+trace_latency` and a scratch probe (not committed) included into a copy of the shard. It printed every
request taken, every state change of the request sequencer, the look-ahead and the background, every park, replay and
hand-on, and every access queued for the channel. The probe run gave the same eight figures as the plain run.

| # | lookup | us | shard segment | where the time went |
|---|---|---|---|---|
| 1 | host 1 token 0005, shard 3 | 6.688 | 5.685 | start-up chain on page 09f8, see below |
| 2 | host 0 token 0006, shard 3 | 6.815 | 5.387 | the same chain, then behind lookup 1 |
| 3 | host 0 token 0007, shard 3 | 5.414 | 3.669 | the same chain, 0.98 us at the shard's input behind lookups 1 and 2 |
| 4 | host 1 token 0008, shard 3 | 4.216 | 3.104 | 0.34 us at the shard's input behind the chain's last lookups, then its own 0.8 us |
| 5 | host 1 token 0010, shard 1 | 4.826 | 4.053 | input register behind an insert replayed from the start, then a change and its own replay |
| 6 | host 0 token 0047, shard 1 | 6.436 | 5.355 | behind a REFERENCE parked on a snapshot of its page |
| 7 | host 0 token 0068, shard 1 | 4.701 | 3.307 | behind a REFERENCE parked on a snapshot of its page and a lookup replayed after it |
| 8 | host 0 token 00c2, shard 3 | 4.219 | 2.539 | hub and input register behind an insert whose accesses queued behind fill writes |

Link, hub and reply segments were at their usual values (0.04 to 0.15, 0.25 and 0.18 us) except where the table
says otherwise.

**Cases 1 to 4.** Page 09f8 of shard 3 (set 04fc, tag 4882) is hot from the start. LOOKUP 0001 of host 0 missed at
208.6 us. The four fill chunks were received and written from 210.5 to 214.7 us (0.34 us to take each chunk and
0.7 us to write it), and the fill check read the page back from 214.8 to 216.9 us (eight reads of 16 words, two in
flight). Eight requests parked meanwhile: three LOOKUPs, an inserting REFERENCE (host 0, 0002), three LOOKUPs and a
REFERENCE of an existing entry (host 0, 0005). From 216.9 us the three LOOKUPs answered ABSENT by hand-on (0.19 us
each). The insert was replayed from the start and took 1.37 us (header read 0.30 us, entry write 0.41 us, header
write 0.29 us). The LOOKUP behind it was replayed from the start (0.93 us), two were handed on (0.59 us each), and
the last REFERENCE was replayed from the start (1.17 us). Lookup 1 reached the shard's input register at
218.34 us and was taken at 219.22 us, in a gap between two replays. It parked behind the last REFERENCE, was replayed
at 223.08 us and answered at 224.03 us. Lookups 2 and 3 arrived at 221.53 and 222.90 us, chained behind it and were
handed on. Lookup 4 waited at the shard's input behind them and found the page free.

```
P 217841333 s3 REPLAY ix3                                   insert, host 0 token 0002
P 218460000 s3 FG F_INS_ENTRY>F_INS_ENTRY_WAIT
P 218865333 s3 FG F_INS_ENTRY_WAIT>F_INS_HDR
P 219164000 s3 FG F_INS_HDR_WAIT>F_DIRTY_REQ
P 219217333 s3 REQ h1 t0005 k1 set04fc tag4882              lookup 1 leaves the input register
P 219398667 s3 REPLAY ix4                                   the LOOKUP behind the insert, from the start
```

**Case 5.** Page 0602 of shard 1. The lookup sat in the input register from 238.57 to 239.70 us while an inserting
REFERENCE of the page was replayed from the start (1.70 us, its entry write 0.53 us and header write 0.35 us one
after the other). It then parked behind a REFERENCE replayed from the start whose token write waited 0.65 us behind
the slot writes of a snapshot of another page, and was itself replayed from the start (1.05 us).

**Cases 6 and 7.** A REFERENCE of a hot page (0602, then 2292) parked on the page's snapshot, because a change may
not share a snapshot, and the lookup parked behind it. In case 6 the snapshot's slot write ran from 344.75 to
347.00 us, a request of another page went first (0.9 us), the REFERENCE was replayed (1.26 us) and the lookup was
replayed from the start (0.96 us). In case 7 the REFERENCE (1.27 us) and a LOOKUP behind it (0.95 us) were replayed
from the start before the lookup was handed on (0.63 us).

**Case 8.** The lookup waited 0.38 us in the hub and 0.61 us at the shard's input behind an inserting REFERENCE of
page 09f8 that took 1.73 us, because its header read (0.55 us) and its two writes (0.42 and 0.54 us, one after the
other) each queued behind the fill writes of another page.

So, in cases 1 to 7, every change in a chain was replayed from the start (payload load, directory read and decision,
header read, about 0.4 us more than a hand-on), and so was the request behind it. In cases 1 to 5 and 8 an insert
waited for its entry write to be confirmed before queueing its header write. Cases 6 and 7 also waited for a whole
snapshot, and the start-up cases for a fill that lands 4 to 6 us after the hub's fill completion. The testbench
counts a lookup as cached from 2 us after that completion. The port-loss lookups were not traced.

## Fix

- **Insert writes back to back.** The header write is queued right behind the entry write and the insert waits
  for both confirmations. The channel keeps their order. The header write carries tag 2, so its fetch takes the
  header words even while the sequencer has moved on to waiting.
- **Hand-on along the whole chain.** A replayed request that holds its page hands it to the next request of its
  chain whatever the two kinds, instead of only from LOOKUP to LOOKUP. A change is handed a page only when the
  background did not hold it in the cycle before (`fg_shared_q`), since a change may not share a snapshot or merge
  with the LOOKUP ahead of it. The request behind an insert reads the header words again (`fg_header_stale`). A
  request of another page held by the look-ahead goes before the rest of a chain.

The first form of the hand-on (aae1cdd) set the insert's map bit and tag in the held header words. In `load` it
gave 5 lookups over 4 us (maximum 5.015 us), but the shard alone fell to 122.93, 125.14, 109.97 and 109.00 MHz on
seeds 1 to 4, the last two with their worst path into the enables of `hdr_word`. `port_loss_clock1` at seed 1 also
failed, its second flush copy reaching port 0 13.284 us after the loss against 13.000 us, behind a new flush and
another copy on the surviving port. The header read again and the look-ahead's turn (014466c) replaced it.

Four planted faults were added to the shard unit run and `hand_on_after_change` left it, since the rule it broke
is now the design. `hand_on_header_stale` takes its place. Each was seen caught with the unit run's planted-fault
arguments:

| fault | caught by |
|---|---|
| `insert_done_at_entry_write` | RTL check "insert done with 1 of its writes unconfirmed" |
| `header_write_unmarked` | "flush image of bucket 25 matches no prefix of its changes" |
| `hand_on_header_stale` | "lookup b14 f7 kind 2 expected HIT" (`+handon=2`) |
| `hand_on_change_shared` | RTL check "page shared with a request that is not a lookup" (`+handon=2`) |

## Before and after

Seed 1. Before is c244133 (the binary of e220ca1 with the arguments of `run.sh`), after is 014466c
(`tb/top/run.sh load` and `JOBS=1 tb/top/run.sh misses`).

| figure | `load` before | `load` after | `load_short` before | `load_short` after |
|---|---|---|---|---|
| cached lookups | 14,423 | 14,403 | 2,865 | 2,879 |
| mean | 1.860 | 1.863 | 1.869 | 1.882 |
| 99th percentile | 2.933 | 2.888 | 3.235 | 3.043 |
| maximum | 6.815 | 5.302 | 6.815 | 5.302 |
| over 4 us | 8 | 4 | 8 | 4 |
| steady state: lookups | 10,133 | 10,106 | 2,040 | 2,037 |
| steady state: mean | 1.855 | 1.857 | 1.844 | 1.863 |
| steady state: 99th percentile | 2.861 | 2.865 | 2.961 | 2.888 |
| steady state: maximum | 3.803 | 3.960 | 3.504 | 3.588 |
| steady state: over 4 us | 0 | 0 | 0 | 0 |
| model check | pass | pass | pass | pass |

Start-up varies strongly from seed to seed, and a change in one shard's timing moves which lookups meet a hot
page's chain, so we ran `load_short` at seeds 1 to 7 from the binaries of each RTL. "Insert only" is 8446e55,
"first hand-on" aae1cdd and "after" 014466c. Seeds 4 to 7 of c244133 ran from the probe copy with the probe off,
which gives the plain binary's figures at seed 1. Each cell gives the lookups over 4 us and the maximum in us.

| seed | c244133 | insert only | first hand-on | after | c244133 steady | after steady |
|---|---|---|---|---|---|---|
| 1 | 8, 6.815 | 12, 9.430 | 3, 5.015 | 4, 5.302 | 0, 3.504 | 0, 3.588 |
| 2 | 22, 10.167 | 26, 9.907 | 22, 6.420 | 20, 10.039 | 1, 8.221 | 0, 3.494 |
| 3 | 26, 12.928 | 19, 12.162 | 32, 11.103 | 41, 12.263 | 2, 4.451 | 3, 5.847 |
| 4 | 46, 16.971 | | 46, 15.905 | 34, 17.378 | 1, 4.676 | 2, 8.790 |
| 5 | 16, 10.300 | | 15, 9.862 | 11, 10.435 | 0, 3.634 | 1, 4.224 |
| 6 | 46, 12.352 | | 24, 10.801 | 23, 12.247 | 1, 5.194 | 2, 4.840 |
| 7 | 15, 8.529 | | 12, 8.916 | 21, 9.477 | 1, 4.178 | 0, 3.874 |
| all | 179 | | 154 | 154 | 6 | 8 |

Over the seven seeds the count falls by a seventh, but two seeds get worse and the maxima do not move. The insert
change alone is within the spread (57 against 56 over seeds 1 to 3). The steady-state counts are a handful either
way, and we cannot tell them apart.

## What is still over 4 us

At seed 1, after (4.962, 5.302, 4.101 and 4.504 us):

- Lookups 0005 of host 1, 0006 and 0007 of host 0, shard 3. We traced them on the first hand-on, where they took
  4.675, 5.015 and under 4 us. The chain of eight requests behind the fill check runs without a replay, 216.9 to
  221.2 us, 0.54 us a request, and the header read behind the insert adds 0.29 us to that now. Lookup 0005 waits
  in the input register for the whole chain, and it and the two behind it are then taken one at a time from the
  register, 0.8 us each, since only parked requests are handed on.
- Lookup 0059 of host 1, shard 0 (4.277 us on the first hand-on): behind an inserting REFERENCE that parked on a
  snapshot of its page, 1.6 us for the snapshot's slot write, then the insert (1.08 us) and the hand-on (0.59 us).
- `load` has 4 over 4 us with the same maximum, which we take to be the same four (`run.sh` does not print them).
  On the first hand-on `load` also had two lookups at 5,118 and 19,742 us, just outside the steady window, that
  spent 1.2 and 1.1 us in the receive queue behind another message on their port (not traced).

At seed 3, 32 of the 41 are in shard 0 before 300 us. Both hosts send requests for one page (14f2) faster than the
shard serves them. These requests are taken from the input register one at a time at 0.8 us each, and the hub's
dispatch segment reaches 5.2 us. Neither change reaches this. What would:

- Handing the page on to the next request in the input register when it is of the page just served, which saves
  its directory and header reads.
- Reusing the entry words when the next request of the chain is of the same fingerprint, which saves its entry
  read (0.35 us), as in the start-up chains of the hot fingerprints.
- Letting a change proceed during a snapshot's slot write, after the snapshot has moved every key's parts. This
  touches the ordering of the directory write at the snapshot's end and needs the pipeline model first.

## Protocol model

The pipeline model hands a page on: when the request engine finishes a request and the next request in arrival
order is of the same page and no request of the page waits for delta room, the engine keeps the page busy and
takes it, a LOOKUP straight to its read and a change straight to its update. A change is not handed a page that a
snapshot or merge shares with the LOOKUP before it.

| run | result |
|---|---|
| pipeline, checker built with one thread | no error, no deadlock, every cover hit, the new one ("request handed its page by the one before") 13,248 times, 2,910,125 states, 11,872,237 rules, 371 s at a load average of about 15 |
| the 13 pipeline copies of `proto/plant.sh`, one thread each | 11 caught with the errors the list expects, `merge_ignores_lookup` and `hand_on_change_shared` pass as they must (2,910,295 and 2,910,125 states, 311 and 296 s) |

The script's order (+1 on A, LOOKUP of A, +1 on B, +1 on C, -1 on A, +1 on A's second entry) puts a change right
behind a LOOKUP of its page nowhere, so the model cannot reach the new hazard, a change handed a page that a LOOKUP
shares. `hand_on_change_shared` is listed as a copy that must pass, and the hazard is caught in the shard unit run.
A script with the +1 on A's second entry moved behind the LOOKUP reaches it, but that script deadlocked in 24 s
with the hand-on turned off as well (727,813 states), and we did not trace why. The model run took longer than the
five minutes of `proto/run.sh` on one thread on a loaded machine. `make model` builds it for all threads.

## Other checks

On 014466c unless named:

| check | result |
|---|---|
| `scripts/lint.sh` | clean (slang, Verilator, Icarus) |
| `JOBS=3 tb/top/run.sh ci` | 22 passed, 0 failed, every record check passes |
| `PLANTED_JOBS=3 tb/unit/shard/run.sh` | 82 passed, 8 failed: 3 lint, 22 runs, 10 baselines and 47 of the 55 planted faults pass, the four new ones and the rewritten `hand_on_never` included. Five faults did not build because the shared disk filled up during the run. Three were not caught at their seeds (below) |
| the five that did not build, built and run alone as `run.sh` does | each caught by its RTL check (`parts_cancel_inverted`, `current_copy_stale`, `page_state_other_way`, `merge_end_pending_dropped`, `background_send_any_owner`) |
| `PLANTED_JOBS=4 tb/unit/shard/run.sh` on e9bd616, the two faults moved (below) | 89 passed, 1 failed: 3 lint, 22 runs, 10 baselines and 54 of the 55 planted faults caught. `claim_ignores_wakeup` is not caught |
| `JOBS=2 tb/unit/shard/review.sh` | 18 passed, 0 failed, 0 known misses (an earlier run lost its Verilator build to the full disk) |
| `JOBS=2 tb/unit/shard_cases/run.sh` | 9 passed, 0 failed, 0 known misses |
| `scripts/ooc.sh shard 1 2` | seed 1 127.58 MHz, seed 2 120.79 MHz (FAIL at 125), 10,522 LUT4, 6,819 FF, 30 DP16KD. c244133: 130.51 and 122.20 MHz |
| `port_loss_clock1` at seeds 2 and 3 (binary, `run.sh` arguments) | both fail, as on c244133. Seed 2 has 1 of the surviving host's lookups over 4 us (4.239 us, c244133 3 and 9.406 us). Seed 3 has 9 (14.332 us, c244133 12 and 14.324 us) and the fast-reply check fails three times (twice on c244133). Every flush copy is in bound on both |

Three planted faults are reached by the random phases only at some seeds, and the new timing moved them. Each was
built alone and run at other seeds with the planted-fault arguments:

| fault | seeds that catch it | now runs at |
|---|---|---|
| `ahead_ignores_request_claim` (`+parked=1`, was seed 10) | 1, 2, 3, 5, 6, 7, 11, 13, 14, 15 of 1 to 15 | seed 14, `+parked=1` |
| `merge_close_ignores_lookup` (`+handon=1`, seed 14) | seed 14 with the default, `+parked=1`, `+handon=2` and `+removal=1` arguments, seed 10 with `+parked=1`, seeds 1, 2, 3, 5 and 7 with `+handon=1` | seed 14, default arguments |
| `claim_ignores_wakeup` (seed 14) | none of seeds 1 to 45 with the default arguments, nor seed 14 with any of the other eight argument sets or seed 10 with `+parked=1` | seed 14, still listed and not caught |

The first two moved to argument sets whose baselines already run. The third tests the claim test's join of a
wake-up from the cycle before. A chain handed on wakes no request, so those wake-ups became rare, and no run meets
one in the cycle of a claim. It stays listed as a planted fault that is not caught, and the unit run fails on it
until a directed case reaches it.

A directed phase of the unit run (`+wakeup=1`) now reaches it. The hand-on is refused while the look-ahead holds
another page, and a refused hand-on wakes the next request of the chain, which is the wake-up the phase uses. Three
+1 of an uncached page park behind its fill, and the testbench holds the replies at the port. The reply register
takes the first, which hands the page on, and the second waits in F_REPLY with the page and the third behind it.
Its dirty mark starts a snapshot of the page, which waits in B_SNAP_HEAD with its claim armed, and a lookup of
another cached page is then held by the look-ahead. When the replies are let go, the third request is woken in the
cycle after the sequencer drops the page, which is the first cycle in which the snapshot's registered claim test is
clear, so only the wake-up term holds the snapshot back. The testbench checks that the background does not claim
the page before the shard's core has sent all three replies, and a coverage check asks for the wake-up at the claim
test in each of the three rounds. The window ends at the core's reply rather than at the port, because a reply may
wait in the reply register after the snapshot has rightly claimed the page. The fault runs at seed 14 with
`+wakeup=1`, beside its own baseline.

| run (planted-fault arguments, `+wakeup=1`) | result |
|---|---|
| RTL as it stands, seeds 1 to 20 | pass, the wake-up meets the armed claim test in 3 of 3 rounds at every seed |
| `claim_ignores_wakeup`, seeds 1 to 20 | caught in round 1 by the RTL check "background claim test differs from the wake-up of the cycle before" |
| the fault with that RTL check removed (scratch copy), seeds 1 to 20 | caught by the testbench in all 3 rounds ("wake-up at a claim, b4: background claimed the page 1 times ahead of the woken +1") |
| no lookup for the look-ahead (scratch testbench), seed 14 | "look-ahead did not hold the other page" and the coverage check fail in each round, since the page is handed on |
| replies not held (scratch testbench of cf5352e), seed 14 | "no snapshot waited for a held reply" fails in each round |

With the phase, `PLANTED_JOBS=4 tb/unit/shard/run.sh` gives 93 passed and 0 failed: 3 lint, 24 runs, 11 baselines
and all 55 planted faults caught (20 min). `JOBS=2 tb/unit/shard/review.sh` gives 18 passed and `make lint` is
clean. The RTL is unchanged.

The worst paths of the shard alone are not in this round's logic:

```
seed 1: Max frequency for clock 'clk': 127.58 MHz (PASS at 125.00 MHz)
core.op_replay, core.waits.park_index, the entry decode, core.waits.key[1] CE
seed 2: Max frequency for clock 'clk': 120.79 MHz (FAIL at 125.00 MHz)
core.bg_tag, the next state of bg_state, core.chk_ok LSR
```

Both are slower than on c244133, so the shard alone misses its bar of not getting slower on seeds 1 and 2.

The misses set at seed 1 (`JOBS=1 tb/top/run.sh misses`): `port_loss_framing1` and `port_loss_framing0` now pass
(every surviving host's lookup within 4 us, maxima 2.764 and 2.901 us, every flush copy in bound). They failed their
lookup check on c244133 with 1 and 4 lookups over 4 us. `port_loss_clock0` still fails it, with 1 lookup over 4 us
(5.166 us against 4.745 us on c244133). All three record checks pass. We left the two in the misses set, since at
seeds 2 and 3 they have not been run on this RTL.

```
== port_loss_clock0 (seed 1, 150 operations per host)
   RESULT port_loss host 1 cached_lookups 31 over_4us 1 max_us 5.166
== load_short (seed 1, 2000 operations per host)
   RESULT all cached_lookups 2879 mean_us 1.882 p99_us 3.043 max_us 5.302 over_4us 4
   RESULT steady cached_lookups 2037 mean_us 1.863 p99_us 2.888 max_us 3.588 over_4us 0
   TB FAIL at 4240000000 ps: a cached lookup took 5.302 us, the limit is 4 us
```

## What was not run or is not shown

- The port-loss lookups over 4 us were not traced.
- The message model was not run, since this round does not change it, and neither was `make model` as one command.
- Seeds 3 and 4 of the shard alone were run on the first hand-on only. Place and route of the whole image, the
  full-length run, saturation, power cuts, coverage and the netlist smoke test were not run on this RTL.
- The probe and the scripts that matched its events to the slow lookups were not committed.
