# Cached-lookup latency at seed 2: where the slow lookups of `load_short` wait

At seed 2, `load_short` on the merged RTL (c244133, unchanged at 202bee5) answers 22 of 2,916 cached lookups
later than 4 us, the slowest in 10.167 us, and one of 2,048 in the steady state (8.221 us). We traced every one of
the 22 to find where its time went. No RTL was changed in this round.

`SEED=2 JOBS=1 tb/top/run.sh load_short` on 202bee5 gave:

```
RESULT all cached_lookups 2916 mean_us 1.887 p99_us 3.237 max_us 10.167 over_4us 22
RESULT steady cached_lookups 2048 mean_us 1.844 p99_us 2.947 max_us 8.221 over_4us 1
TB FAIL at 4257000000 ps: a cached lookup took 10.167 us, the limit is 4 us
model check: pass
```

For the trace, a scratch probe (not committed) was bound into `nd_shard_core`, `nd_shard` and `nd_hub_port_in`
through `EXTRA_MODELS`, and the binary was run with the arguments of `run.sh` and `+trace_latency`. The probe
printed the hub's queue pushes and grants, the hub's shard register, the shard's port register and the request
sequencer's takes, every state change of the request, look-ahead and background sequencers, parks, replays,
hand-ons, replies, slot events, background claims, every page access and every SDRAM command, read end and write
confirmation. The probe build gives exactly the figures above. Each slow lookup was matched by host and token to
the events of its shard.

## What the slow lookups waited for

| cause | start-up | steady state |
|---|---|---|
| 1. its page was still in its fill check when it arrived, yet the testbench counted it as cached | 3 | 1 |
| 2. the start-up backlog that the fill of shard 3's hot page left, served one request at a time | 5 | 0 |
| 3. chained behind a REFERENCE of the page that was parked on a snapshot of the page | 6 | 0 |
| 4. the backlog that this snapshot left on shard 3's hot page | 7 | 0 |

Nineteen of the 22 are on one page of shard 3 (bucket 2ea6fa47) between 216 and 247 us. At that point the test
has brought in only a few pages, and all 32 requests to shard 3 between 200 and 250 us went to this one, about 0.9
per us from both hosts in 210 to 230 us. The shard serves one request of a page at a time. A replayed LOOKUP takes
0.60 us from its replay to its reply (0.95 us when a background burst shares the channel). A REFERENCE takes 1.0
to 1.8 us, since after its reads it writes its token word, or for an insert the entry and then the header, each
confirmed before the next step. Any stall of the page therefore leaves a backlog that drains over 10 to 20 us.

Per lookup, in microseconds. The port register column is the time between the shard taking the request into its
port register and the request sequencer taking it, and the parked column runs from that take to the replay that
served it.

| lookup | shard | total | link receive and queue | hub dispatch | shard accept | port register | parked | own service | reply path | cause |
|---|---|---|---|---|---|---|---|---|---|---|
| host 0 0005 | 3 | 6.022 | 0.139 | 0.245 | 0.000 | 0.022 | 4.629 | 0.608 | 0.379 | 1 |
| host 1 0005 | 3 | 8.515 | 0.278 | 0.427 | 0.000 | 0.063 | 6.421 | 0.950 | 0.376 | 1 |
| host 0 0006 | 3 | 7.102 | 0.144 | 0.245 | 0.000 | 0.950 | 4.789 | 0.597 | 0.376 | 2 |
| host 1 0006 | 3 | 7.702 | 0.144 | 0.395 | 0.800 | 2.315 | 3.061 | 0.608 | 0.379 | 2 |
| host 1 0007 | 3 | 6.288 | 0.150 | 0.363 | 1.141 | 1.365 | 2.293 | 0.598 | 0.378 | 2 |
| host 1 0008 | 3 | 5.109 | 0.145 | 0.245 | 0.629 | 2.902 | 0.000 | 0.810 | 0.377 | 2 |
| host 0 0008 | 3 | 4.186 | 0.375 | 0.245 | 1.579 | 0.821 | 0.000 | 0.790 | 0.377 | 2 |
| host 0 0009 | 3 | 10.167 | 0.219 | 2.677 | 0.651 | 0.181 | 4.672 | 1.024 | 0.743 | 3 |
| host 1 000a | 3 | 8.384 | 0.146 | 1.547 | 0.032 | 0.181 | 5.504 | 0.598 | 0.376 | 3 |
| host 0 000a | 3 | 9.559 | 0.138 | 1.739 | 0.032 | 0.181 | 5.909 | 0.609 | 0.952 | 3 |
| host 0 000b | 3 | 7.686 | 0.143 | 0.245 | 0.000 | 0.022 | 6.187 | 0.597 | 0.492 | 3 |
| host 0 000c | 3 | 8.058 | 0.137 | 0.245 | 0.000 | 0.021 | 6.325 | 0.949 | 0.380 | 3 |
| host 1 000d | 3 | 8.551 | 0.142 | 0.245 | 0.000 | 2.816 | 4.021 | 0.949 | 0.377 | 4 |
| host 1 000e | 3 | 9.051 | 0.147 | 1.205 | 1.205 | 1.132 | 4.032 | 0.948 | 0.381 | 4 |
| host 0 000e | 3 | 9.637 | 0.146 | 2.560 | 0.981 | 1.366 | 3.605 | 0.597 | 0.381 | 4 |
| host 1 0010 | 3 | 6.332 | 0.148 | 0.245 | 0.661 | 1.132 | 3.061 | 0.607 | 0.477 | 4 |
| host 1 0011 | 3 | 5.372 | 0.143 | 0.245 | 0.000 | 1.163 | 2.293 | 0.597 | 0.930 | 4 |
| host 0 0011 | 3 | 5.736 | 0.140 | 0.395 | 1.013 | 2.901 | 0.000 | 0.843 | 0.444 | 4 |
| host 0 0012 | 3 | 4.522 | 0.144 | 0.245 | 2.059 | 0.854 | 0.000 | 0.789 | 0.431 | 4 |
| host 0 0025 | 1 | 4.566 | 0.143 | 0.245 | 0.000 | 0.022 | 2.805 | 0.970 | 0.380 | 1 |
| host 1 002c | 1 | 5.348 | 0.150 | 0.363 | 0.000 | 0.021 | 3.019 | 0.972 | 0.825 | 3 |
| host 0 0422 | 1 | 8.221 | 0.143 | 0.245 | 0.000 | 0.022 | 5.941 | 0.970 | 0.899 | 1 |

Every parked lookup parked as WAIT_CHAIN, behind an earlier request of its own page. None was parked by a merge of
its page, by delta room or for a victim, and none spent more than 1.0 us between the shard offering its reply and
its first reply bit.

## The steady-state lookup, whose page was still in its fill check

Lookup 0422 of host 0 (shard 1, bucket 141e5845, slot 2c22) arrived while its page was still being filled. The
fill had been asked for by a REFERENCE of host 1 (token 041a) that missed at 2208.8 us. The four fill chunks of
slot 2c22 were written by 2217.5 us and the fill completion was taken into the shard's port register at 2217.564
us, which is the time the testbench takes as the end of the fill. The background sequencer picks fill data ahead of
a fill completion, and the four chunks of the next fill (slot 2d18) came in behind it, each taking 1.07 us (0.34 us
to receive, 0.70 us to write as two 16-word bursts). The completion of slot 2c22 waited 5.4 us in the port
register, and the fill check then read the page for 2.1 us. The testbench counts a lookup as cached once its
page's fill completion is 2 us old, so this lookup counted.

Times from the last request bit in, with core cycles of 10.67 ns:

| event | time (us) | from start (us) | cycles |
|---|---|---|---|
| offered to the hub | 2222.321 | 0.143 | 13 |
| offered to shard 1 and taken into its port register | 2222.567 | 0.389 | 36 |
| taken by the request sequencer | 2222.588 | 0.410 | 38 |
| parked WAIT_CHAIN behind REFERENCE 041a of host 1 | 2222.631 | 0.453 | 42 |
| fill completion of slot 2c22 taken by the background | 2222.961 | 0.783 | 73 |
| fill check ends, slot event | 2225.116 | 2.938 | 275 |
| REFERENCE 041a replayed (header read 0.56 us, entry write 0.55 us, header write 0.41 us) | 2225.148 | 2.970 | 278 |
| its reply, this lookup now at the head and due | 2226.983 | 4.805 | 450 |
| look-ahead swaps in a new REFERENCE of another page (host 0, 0424) | 2227.121 | 4.943 | 463 |
| its reply | 2227.943 | 5.765 | 540 |
| replay picks entry 1 (LOOKUP 041c of host 1, woken at 2227.740) ahead of this entry 2 | 2227.953 | 5.775 | 541 |
| its reply | 2228.519 | 6.341 | 594 |
| this lookup replayed | 2228.529 | 6.351 | 595 |
| header read issued | 2228.732 | 6.554 | 614 |
| entry read issued | 2229.084 | 6.906 | 647 |
| reply offered to the hub | 2229.499 | 7.321 | 686 |
| first reply bit out | 2230.399 | 8.221 | 771 |

After its page became usable the lookup still spent 4.38 us in the shard. Three things stand in that time:

- The REFERENCE ahead of it inserted, with its writes confirmed one after another (1.83 us).
- A request sequencer that has a due replay takes no new request from the port register (`intake_ok` includes
  `!wait_replay_valid`), but the look-ahead's swap has no such condition. Its REFERENCE had claimed its page and
  read the header during the insert, and it went first (0.96 us).
- The wait table replays the lowest eligible entry, not the one that became ready first (0.58 us).

The testbench takes every fill's end from the shard's port. Over the 398 fills of this run the check ended 3.0
us after the completion reached the shard's port (median), 5.5 us at the 90th percentile and 12.3 us at most,
so the 2 us guard (`FILL_GUARD` in `nd_top_tb.sv`) never covered the check. Among the 2,916 cached lookups
exactly four entered the shard before their page's check had ended: host 0 0005 and host 1 0005 of shard 3 (0.62
and 0.30 us before), host 0 0025 of shard 1 (0.59 us before) and this one (2.55 us before). All four are among the
22.

## Start-up backlog of the hot page

The first request to bucket 2ea6fa47 (host 0, 0001) missed at 208.6 us. Fill data came back from 210.8 us, the
completion reached the shard at 214.524 us, the background took it at 215.057 us and the check ended at 217.180 us.
By then nine requests of the page were parked in one chain, two of them REFERENCEs. They were replayed one at a
time, the LOOKUPs behind a LOOKUP handed on, while new requests of the page arrived at about one per microsecond.

Lookup 0006 of host 0 (7.102 us) was offered to shard 3 at 218.566 us. It waited 0.95 us in the port register
while REFERENCE 0002 of host 0 was replayed, since the sequencer takes no new request while a replay is due, and
parked at 219.559 us with five requests ahead of it (LOOKUPs 0003 of host 1, 0004 and 0005 of host 0, REFERENCE
0004 of host 1, LOOKUP 0005 of host 1). From their directory read or tag compare to their reply those took 0.80,
0.44, 0.45, 1.03 and 0.80 us. LOOKUP 0005 of host 1 handed the page on to it at 224.305 us, and its reply was
offered 0.60 us later.

## Behind a REFERENCE parked on a snapshot, and the 2.7 us in hub dispatch

A LOOKUP may read a page during a snapshot, but a REFERENCE may not, and a request that arrives while a request of
its page is parked chains behind it. A snapshot holds its page for 4.81 us (median of 712 in this run, 5.92 us
at most). The two traced here took 2.2 to 2.6 us to read the page and 2.2 to 2.3 us to write the snapshot slot,
each as eight 16-word bursts with two in flight.

Lookup 0009 of host 0 (10.167 us, the maximum) shows both this and the hub dispatch time:

| event | time (us) | from start (us) | cycles |
|---|---|---|---|
| offered to the hub, 0.176 us behind the message ahead of it on port 0 | 224.391 | 0.219 | 21 |
| pushed into port 0's queue for shard 3 | 224.487 | 0.315 | 30 |
| sequencer takes LOOKUP 0008 of host 1, which had waited 2.9 us in the port register while four replays of the page ran | 226.097 | 1.925 | 180 |
| LOOKUP 0008 of host 0 moves from the hub's shard register to the port register | 226.098 | 1.926 | 181 |
| snapshot of the page (slot 3d22) claims it | 226.108 | 1.936 | 181 |
| the loader, which alternates between ports, loads REFERENCE 0009 of host 1 | 226.268 | 2.096 | 196 |
| this lookup loaded into the hub's shard register | 227.068 | 2.896 | 271 |
| REFERENCE 0009 of host 1 parks WAIT_SLOT on the snapshot | 227.761 | 3.589 | 337 |
| this lookup taken by the sequencer | 227.900 | 3.728 | 349 |
| parked WAIT_CHAIN behind that REFERENCE | 227.943 | 3.771 | 354 |
| snapshot ends | 231.345 | 7.173 | 672 |
| REFERENCE 0009 of host 1 replayed | 231.377 | 7.205 | 675 |
| its reply | 232.551 | 8.379 | 786 |
| this lookup replayed | 232.572 | 8.400 | 787 |
| reply offered to the hub | 233.596 | 9.424 | 883 |
| first reply bit out | 234.339 | 10.167 | 953 |

The 2.677 us of hub dispatch is the same backlog held further up. The shard's port register takes one request
and the hub's shard register one more, and neither moves while the sequencer replays the page's chain, so the
port queue holds the rest. The testbench names this `shard_register` (port 0's queue head for shard 3 waited 2.453
us). Had the hub passed the lookup on sooner, it would have waited in the wait table instead. It did block
nothing else here, because every request to shard 3 in this window was for the same page, but a request of
another page of shard 3 would have waited behind the backlog in the same registers.

Without the REFERENCE ahead of it, the lookup would have been decided as a claim at 227.9 us, since a lookup may
share a snapshot, and answered about 0.9 us later. It would still have missed 4 us by the time it spent before the
shard. The interface leaves the order of a LOOKUP and a REFERENCE of different hosts free, and only a host's own
requests to one page must be applied in arrival order. Of the six lookups of cause 3, four (host 0 0009, 000a,
000b and 000c) were behind a REFERENCE of the other host. Host 1 000a and lookup 002c of host 1 on shard 1 (5.348
us, behind REFERENCE 002b of host 1 parked on a snapshot that held slot 0fec from 289.521 to 294.439 us) were
behind their own host's REFERENCE.

## What a fix would have to do

- Cause 1 is a question of which lookups count. Either the testbench takes a fill's end from the slot event of the
  fill check, when the way leaves FILLING, or the shard has to finish the check within 2 us of the completion.
  The second is hard. Fill data that the shard does not take stops the port's receive stream (the testbench's
  `fill_data` receive stalls, longest 0.395 us in this run), so a completion cannot simply go ahead of it, and the
  check reads all 128 words. Counted by the check's end, seed 2 would have 18 lookups over 4 us, still with a
  maximum of 10.167 us, and none in the steady state. The steady-state lookup would still have taken over 4 us
  had it arrived just after the check, as its timeline shows.
- A due replay of a LOOKUP should not lose to the look-ahead's swap or to a lower-numbered entry that became ready
  later. Together they cost 1.54 us in the steady-state case. In lookup 0025 of host 0 a new request entered in
  the one cycle between a reply and the successor's replay becoming valid, which cost 0.18 us.
- A LOOKUP chained behind a REFERENCE of the other host, at least one parked on a snapshot, would have to go
  ahead while keeping a host's own order. This reaches four of the six lookups of cause 3 and shortens the backlog
  of cause 4. The serialization rules and the pipeline model would need the change first.
- The start-up hot page needs more throughput for one page than one request at a time gives, or shorter stalls
  of it. A REFERENCE that inserts costs 1.8 us, and the fill of the page took 8.5 us from miss to usable. The SoC
  model answered the fill request in 2.1 us, the shard then took 4.3 us for four chunks at 1.07 us each and
  2.1 us for the check.

## Seeds 1 and 3

At seeds 1 and 3 the probe build gives 8 and 26 lookups over 4 us (maxima 6.815 and 12.928 us), none and two of
them in the steady state. These are the figures recorded for c244133 at seed 1 and those of `SEED=3
tb/top/run.sh load_short` on 202bee5. Their slow lookups were sorted by the same scripts, and only the two
steady-state ones of seed 3 were read event by event.

| cause | seed 1 | seed 3 |
|---|---|---|
| page still in its fill check | 0 | 0 |
| start-up backlog of one hot page (shard 3 at seed 1, shard 0 at seed 3), including snapshots and merges of it | 4 | 24 |
| behind a REFERENCE of the page parked on a snapshot of the page | 2 | 1 (steady state) |
| behind REFERENCEs of the page, or of other pages in the shard's port register | 2 | 1 (steady state) |

The steady-state lookups of seed 3 are lookup 05d4 of host 1 (4.224 us), chained behind REFERENCE 05d0 of host 0
that had parked on a snapshot of the page, and lookup 0293 of host 0 (4.451 us), which waited 2.6 us in the hub's
shard register and the port register of shard 1 behind two REFERENCEs of other pages that inserted, in 1.72 and
1.11 us while fill writes shared the channel.

Seeds 4 to 9 were run from the probe build in the same way, to see how often each cause reaches the steady
state. The fill check column counts the lookups over 4 us, at any time in the run, that entered the shard before their
page's fill check had ended.

| seed | over 4 us | maximum (us) | in a fill check | steady state over 4 us | what the steady-state ones waited for |
|---|---|---|---|---|---|
| 1 | 8 | 6.815 | 0 | 0 | |
| 2 | 22 | 10.167 | 4 | 1 | fill check, then a REFERENCE that inserted and two requests taken ahead of its replay |
| 3 | 26 | 12.928 | 0 | 2 | a REFERENCE of the other host parked on a snapshot, and two REFERENCEs of other pages |
| 4 | 46 | 16.971 | 5 | 1 | a REFERENCE of the other host parked on a snapshot |
| 5 | 16 | 10.300 | 2 | 0 | |
| 6 | 46 | 12.352 | 4 | 1 | fill check, then a REFERENCE that inserted and a new LOOKUP of another page taken ahead of its replay |
| 7 | 15 | 8.529 | 0 | 1 | a REFERENCE of its own host and page (1.24 us), then 1.15 us of service and 0.88 us in the hub's reply path |
| 8 | 12 | 10.984 | 1 | 0 | |
| 9 | 23 | 14.176 | 4 | 2 | four LOOKUPs of both hosts to one shard within 0.35 us, served one after another, and 0.9 to 1.1 us behind a FILL_DATA chunk on the receive side or a reply on the transmit side |

Over the nine seeds, 8 of 214 slow lookups fall in the steady state. Two of them (seeds 2 and 6) are lookups
whose page was still in its fill check, and the same sequence follows the check in both.

## The 20 ms load at seed 2

The probe build was also run with the arguments of `tb/top/run.sh load` at seed 2. It gives 24 of 14,405 cached
lookups over 4 us (maximum 10.167 us) and 2 of 10,055 in the steady state (maximum 4.060 us), at 1,000,000
operations per second over the steady state. Its first 4 ms are those of `load_short`, and the 22 above are among
the 24. Lookup 1366 of host 0 (4.009 us) and lookup 0cdc of host 1 (4.060 us) were never parked. Each waited in
the hub's shard register or the shard's port register while the request sequencer served a REFERENCE of another
page (0.78 and 1.24 us), which is the steady-state cause that the earlier rounds recorded on `load` at seed 1.

## Port loss at seed 2

`port_loss_framing1` at seed 2 (`+ops=150 +limit_us=3000`), run from the same probe build, fails its check with 4
cached lookups of host 0 over 4 us, the longest 9.406 us. All four are on the same hot page of shard 3 between
280 and 297 us, before the port went down at 296.1 us. Lookup 0029 of host 0 (9.406 us) parked behind two
REFERENCEs of host 1 (0029 and 002a), the first of them parked on a snapshot of the page (279.057 to 284.273 us),
each replayed in 1.58 us. The other three were in the backlog that followed, and one of them (0033) was also
behind a LOOKUP of host 1 that had parked while a merge of the page wrote. They are causes 3 and 4 again.

## On the later shard changes

Two later shard commits, not in this branch, were run the same way. aae1cdd queues an insert's header write right
behind its entry write and hands a replayed request's page on to the next request of its chain whatever its kind.
014466c makes the request after an insert read the header again and lets a request of another page that the
look-ahead holds go before the rest of a chain. The test picks pages and request kinds from the directory and the
hosts' state, so each run issues different requests once its timing differs, and the lookups can be compared only
by cause. `SEED=2 tb/top/run.sh load_short` gave:

| seed 2 | c244133 | aae1cdd | 014466c |
|---|---|---|---|
| cached lookups | 2,916 | 2,903 | 2,886 |
| over 4 us | 22 | 22 | 20 |
| maximum | 10.167 | 6.420 | 10.039 |
| steady state over 4 us | 1 | 0 | 0 |
| steady state maximum | 8.221 | 3.724 | 3.494 |
| model check | pass | pass | pass |

The same probe, built on each commit, gives the same figures. A later commit, e9bd616, changes only the shard's
unit test script, and `run.sh` on it gives exactly the figures of 014466c. Sorted by script (which puts host 1
000d of c244133 in cause 3 rather than 4), the slow lookups of seed 2 and the totals of seeds 1 to 9 are:

| cause | c244133 | aae1cdd | 014466c |
|---|---|---|---|
| seed 2, page still in its fill check | 4 | 2 | 3 |
| seed 2, behind a REFERENCE parked on a snapshot of the page | 7 | 10 | 3 |
| seed 2, behind a REFERENCE parked on a merge of the page | 0 | 2 | 3 |
| seed 2, backlog of its page otherwise | 11 | 8 | 11 |
| seeds 1 to 9, over 4 us | 214 | 176 | 189 |
| seeds 1 to 9, in a fill check | 20 | 15 | 17 |
| seeds 1 to 9, steady state over 4 us | 8 | 7 | 9 |

On aae1cdd every slow lookup of seed 2 is on shard 3's hot page in the first 830 us. On 014466c 15 of the 20
are, and all 20 arrive in the first 970 us. The REFERENCEs in the chains of aae1cdd took 0.63 to 1.03 us from
their directory read or tag compare to their reply, against 0.86 to 1.70 us on c244133, and its maximum fell to
6.420 us. The count did not fall, because what starts each backlog is
unchanged: the page's fill and check, and snapshots and merges of the page with a REFERENCE parked on them.

The steady-state lookups of the other seeds show the same causes. The worst on 014466c, host 1 0460 at seed 4
(8.790 us), repeats the sequence of seed 2's steady-state lookup on c244133. Its page's fill completion reached the
shard 2.03 us before the lookup, the background took it 4.8 us after that, two new LOOKUPs of other pages were
served before its replay (0.83 and 0.57 us) and a REFERENCE of the page went before it (1.33 us). Host 0 03d7
at seed 7 on aae1cdd (5.583 us) and host 1 03ba at seed 6 on 014466c (4.840 us) follow it too. The others were
behind a REFERENCE of their page, parked on a snapshot or being served while requests of other pages went ahead
of their replay, parked while a merge of their page wrote, or behind other requests before the shard or in its
port register.

All four causes remain on both commits. Neither touches how lookups are counted during a fill check, the order in
which due replays and requests of other pages are served (014466c puts the look-ahead's request first on purpose),
or a REFERENCE parked on a snapshot or merge holding the lookups behind it.

## What was not checked

- Only seed 2 of `load_short` was traced event by event. At seeds 1 and 3 to 9 and in `load` the lookups were
  sorted by script, and only the steady-state ones were read. Those of seed 9 were read with a second probe that
  also printed the port messages, the hub's loader picks and the shard replies.
- The model check was not run on the records of the probe runs. It passed on the `run.sh` runs of seed 2 on all
  three commits and of seed 3 on c244133. Seeds other than 2 were run on the later commits only from the probe
  builds, whose figures were compared with `run.sh` at seed 2 alone.
- No fix was tried, so the gains named above are taken from the traces and not measured.
- The link transmit segment (up to 0.77 us for these lookups) and the receive queue segment were not broken down.
- Whether a LOOKUP may pass a REFERENCE of the other host that waits for a snapshot was not model-checked.
- The probe and the scripts that matched its events to the lookups were not committed.
