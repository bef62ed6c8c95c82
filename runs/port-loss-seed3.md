# Port loss at seed 3: where the surviving port's time went

At seed 3 the three port-loss tests in the misses set fail only their surviving-port checks. Every flush copy is in
bound. We traced them on 202bee5 (RTL of c244133). Only two slow lookups owe their wait to the loss itself. The
seed's traffic puts most requests of both hosts on one page (bucket 3fafa9e4, slot 14f2 of shard 0). That shard
cannot serve the page as fast as the requests come, and every change to the page that meets a snapshot or merge
parks with the lookups queued behind it. 26 of the 45 slow lookups were sent before the port went down, and the
first silence in each test comes 14 to 19 us before the loss.

## Method

`SEED=3 JOBS=3 tb/top/run.sh port_loss_framing0 port_loss_clock0 port_loss_framing1` (300 operations per host) gives
the figures of the earlier misses run at 150 exactly, and every record passes the model check:

```
RESULT port_loss host 1 cached_lookups 32 over_4us 21 max_us 15.587
TB FAIL at 283865000 ps: port_loss: port 1 silent from 279352000 to 283865000 ps while it owed a fast reply since 279352000 ps
RESULT port_loss port 1 replies 63 longest_gap_us 9.633 gaps_over_bound 4
```

For the trace we added scratch probes at build time (`EXTRA_MODELS`, kept in `build/`, not committed). The probe in
`nd_hub` printed messages taken from each port, loader picks, shard request registers loaded, shard replies, the
replies and bulk frames handed to each link, and `link_up`. The probe in each shard printed requests taken, parked
(with the wait kind), replayed and answered, state changes of all three sequencers, background claims and SDRAM
commands. The probe in `nd_hub_flush` printed the in-flight entries. We ran the model with `+seed=3 +ops=150
+trace_latency`, which printed the same figures again. Each lookup over 4 us was then followed through the hub and
its shard. The window of the count starts at 267 us, which gives the testbench's counts exactly (21, 14 and 10 over
4 us).

## Causes

| cause | `port_loss_framing0` | `port_loss_clock0` | `port_loss_framing1` | silences |
|---|---|---|---|---|
| hot-shard queue: the lookup waits at the hub and in the shard's input register behind up to 11 requests for shard 0 | 9 (8 before the loss) | 11 (7) | 6 (6) | the first one in each test |
| claim chain: the lookup waits behind a change parked on a snapshot or merge of its page | 10 (1) | 3 (1) | 4 (3) | three of `port_loss_framing0` |
| fill chain: the lookup waits behind a change parked on its page's fill, whose check had not run | 2 (0) | 0 | 0 | part of one of `port_loss_framing0` |
| total over 4 us, longest | 21 of 32, 15.587 us | 14 of 32, 15.587 us | 10 of 31, 14.557 us | 4, 1 and 1 |

Each lookup is counted under the cause that took most of its time. Two lookups of `port_loss_framing1` (0028 and
002a) also spent 2 to 3 us in a claim chain after 6 to 7 us in the queue. The mean time of each part, from the
testbench's stamps and the probe:

| cause | lookups | latency | link receive | hub queue and dispatch | shard input register | sequencer | wait table | hub reply and link transmit |
|---|---|---|---|---|---|---|---|---|
| hot-shard queue | 26 | 11.31 | 0.24 | 7.82 | 0.74 | 1.76 | 0.20 | 0.55 |
| claim chain | 17 | 8.29 | 0.17 | 0.75 | 0.18 | 0.63 | 6.02 | 0.55 |
| fill chain | 2 | 7.85 | 0.14 | 0.25 | 0.00 | 0.45 | 6.39 | 0.62 |

The sequencer column holds the lookup's own two reads and its wait in the look-ahead behind the request ahead. The
link, the hub's reply path and the writer never took more than 1.43 us of a slow lookup together.

## Traffic on one page

From 200 to 265 us, 47 of the 54 LOOKUPs and REFERENCEs of both hosts went to shard 0, and 41 of them to bucket
3fafa9e4. From about 267 us the test adds a fresh-bucket LOOKUP and a REFERENCE of a known fingerprint every 3 us,
and shard 0 was offered 1.03 requests per us until the loss (34 of 46, 28 of them for the hot page). In the same 33
us the busiest shard was offered 0.61 requests per us at seed 1 and 0.85 at seed 2, where this test has 4 and 2
lookups over 4 us.

On one page the shard serves requests strictly one after another, because the look-ahead never takes a page that the
request ahead holds. From 240 to 360 us in `port_loss_framing0` a new lookup in shard 0 took 0.84 us of sequencer
time (median of 36) and a REFERENCE 1.11 us, or 1.77 us when replayed. While fill data was written in the same shard
(`port_loss_clock0`, 299 to 309 us) a lookup took 0.91 to 1.11 us, since its reads wait behind the fill's write
bursts. The shard therefore serves this mix at about one request per us, which is what it was offered.

`load_short` at seed 3 shows the same pattern without any port loss. 24 of its 26 lookups over 4 us were sent
between 218 and 370 us, with 41 of 51 requests on shard 0 at 200 to 260 us, for the same causes. In its steady
window (from 1209 us) 2 lookups were over 4 us, and from 1200 to 1300 us shard 0 had 34% of the requests. The
port-loss tests at 150 operations end at about 512 us, so they run wholly in the early phase of the traffic. The
generator (`issue_random` in `tb/top/nd_soc_model.sv`) draws most lookups and half of the REFERENCEs from the
fingerprints referenced so far (`known_fps`), so early in a run a few pages carry most of the traffic. Each
REFERENCE of a known fingerprint adds another copy of it to the list, which keeps its page ahead.

## Examples

**Hot-shard queue.** Lookup 002b of host 1 in `port_loss_framing0`, the slowest at 15.587 us:

```
297759000 ps: cached lookup host 1 token 002b shard 0: 15.587 us, segments 0.149 0.000 11.957 1.056 1.653 0.181 0.590
```

| time (us) | event |
|---|---|
| 265.361 | a snapshot of slot 14f2 claims the page, runs to 270.695 (page read, then the 2.3 us snapshot-slot write) |
| 266.929 | REFERENCE 001d of host 1 for the page parks (WAIT_SLOT), four lookups and a REFERENCE chain behind it by 269.649 |
| 270.727 to 279.590 | eight chunks of fill data written in shard 0, then two fill checks to 286.033 |
| 272.967 to 280.209 | the two REFERENCEs and four lookups answered one at a time, ahead of new requests |
| 282.172 | 002b sent, taken by the hub's port 1 at 282.321, 10 requests for shard 0 ahead of it (6 of host 0) |
| 294.279 | loaded into shard 0's request register, taken into the look-ahead at 295.335 |
| 296.977 | answered, at the host at 297.759 |

The queue built up from 272.6 us and lasted until about 306 us, after host 0's traffic had stopped with its port at
297.809 us. Port 1's first silence (279.352 to 283.865 us) is this queue. Its lookup 0023, sent at 273.080 us,
waited at the hub from 273.404 to 281.105 us.

**Claim chain.** Lookup 004b of host 1 in `port_loss_framing0`, 9.531 us, in the fourth silence (343.08 to 352.59 us
at the hub, longest gap 9.633 us at the host):

| time (us) | event |
|---|---|
| 337.169 | snapshot of slot 14f2 chosen, waits to claim the page until 342.897 because requests keep it busy |
| 342.897 | snapshot claims the page, reads it to 345.287, writes the snapshot slot 345.308 to 347.569 |
| 342.929 | REFERENCE 0047 of host 0 parks on the claim, lookup 0048 of host 0 and REFERENCE 004a of host 1 chain behind |
| 344.174 | 004b sent, in shard 0 at 344.689, chained at 344.753 |
| 347.569 | claim ends, a merge of the other hot page (slot 2888) runs to 351.089 |
| 348.828, 350.023, 351.751 | 0047, 0048 and 004a answered |
| 352.881 | 004b answered, at the host at 353.705 |

The other post-loss silences of `port_loss_framing0` are the same. At 322.68 to 330.43 us lookup 003f waited behind
REFERENCE 003d on the snapshot of 322.161 to 327.463 us, and at 338.06 to 342.63 us lookups 0047 and 0048 waited
behind two -1s on the merge of 334.631 to 337.137 us. The hot page was claimed for 22.1 us of the 97 us from 265 to
362 us, by three snapshots (4.7 to 5.3 us, of which 2.3 to 2.7 us is the snapshot-slot write) and three merges (1.8
to 2.5 us). The page got a change every 4.9 us on average (16 REFERENCEs and 4 -1s), and five of the six claims
caught one. Two of them came after a wait to claim (0.7 and 5.7 us) and took the page as soon as the requests let it
go, so the next change parked 0.03 us after the claim and a new chain started.

**Fill chain.** Lookup 003e of host 1 in `port_loss_framing0`, shard 1, 9.767 us:

| time (us) | event |
|---|---|
| 298.9 to 299.9 | the hub requests again on port 1 the fills port 0 had outstanding, three of them for shard 1 |
| 307.185 to 320.316 | shard 1 writes twelve chunks of fill data, 1.07 us each, and the fill checks wait, since fill data goes first |
| 312.113 | REFERENCE 0036 of host 0 misses on bucket 35bdb859 and parks on its fill (slot 1c2c), a second REFERENCE and a lookup chain behind |
| 320.348 | the hub hands over the fill's end, 320.348 to 322.897 the check of an earlier page runs |
| 322.567 | 003e reaches the shard 2.2 us after the fill's end, so the testbench counts it as cached, and chains |
| 322.940 to 325.457 | the page's own check |
| 327.335 to 331.089 | the two REFERENCEs, the lookup of host 0 and 003e answered |

This is the one cause that the port loss brings, through the burst of fills moved to the surviving port. The
testbench counts a lookup as cached 2 us after the fill's end (`FILL_GUARD`), and the page's check here started 2.6
us after it. A check alone took 2.1 to 3.4 us in these runs (135 checks), so even an unqueued check outlasts the
guard. `port_loss_clock1`, traced as well (12 of 27 over 4 us), has two more. There, lookup 0037 waited behind four
requests of its page. Three of them had parked from 287 to 290 us on a fill that the lost port had outstanding,
whose data was written at 302.7 to 306.3 us and whose check ended at 309.191 us.

## Longer runs

The same three tests at 2,000 operations per host (`+ops=2000 +limit_us=20000`, the counts of `ports_long`) take the
port down at 433 to 440 us, after a 200 us warm-up. Every copy is in bound there too, and the slow lookups have the
same two main causes, all on slot 14f2:

| test | over 4 us, longest | hot-shard queue (before the loss) | claim chain (before the loss) | silences |
|---|---|---|---|---|
| `port_loss_framing0` | 11 of 168, 7.560 us | 6 (6) | 5 (2) | 2 |
| `port_loss_clock0` | 13 of 175, 7.217 us | 7 (6) | 6 (2) | 1 |
| `port_loss_framing1` | 12 of 166, 14.454 us | 4 (3) | 8 (2) | 5 |

The first silence again comes before the loss (415.679 to 419.712 us on port 1, 412.185 to 416.932 us on port 0). In
`port_loss_framing1` the claim chains go on until the end of the window (834 us), when the hot page still had 49% of
all requests (70 of 142 from 700 to 850 us) and shard 0 was offered 0.59 requests per us. The queue still forms
while the test adds its references before the loss (0.84 to 0.89 requests per us to shard 0 from 380 us to the loss)
and is short after it, but the claim chain stays. None of these runs has a fill chain.

These runs end with `not drained within 3000 us` (about 1,830 of 2,000 operations issued per host) and their records
fail the model check on requests still open. The test drains for 3,000 us after its window, and 2,000 operations at
one per 2 us need about 4,000 us, so `ports_long` cannot pass as set up. The figures above are from the window,
which ends long before.

## Smaller contributions

- The loader's rotation runs over all picks, not per shard. A port whose pick for another shard came last yields
  shard 0 to the other port again. From 265 us to the loss, a port got shard 0's register twice in a row while the
  other port waited in 3 of 20 (`port_loss_framing0`), 3 of 15 and 5 of 17 contested loads. Each cost the waiting
  lookup about 1 us. Host 1's lookup 0023 was at the head of port 1's queue for shard 0 from 276.700 us. Port 0 got
  the register at 276.721 in its turn and again at 278.673, because port 1's pick for shard 1 at 277.532 came in
  between.
- A reply waits behind bulk frames on the surviving port (flush copies and fill requests). The link transmit segment
  of a slow lookup was at most 0.87 us.
- The flush re-sends (one each in shards 0 and 3, started at 295.4 to 298.8 us) left the lookups answered during
  them at 0.7 to 1.2 us of sequencer time, as before.
- SDRAM accesses have no errors or recoveries in these runs. The channel adds time only through the fill writes
  above.

## On the shard work in progress (014466c)

We ran the same three tests with the same probes on 014466c, the head of the shard latency work three commits past
e220ca1. It queues an insert's header write right behind its entry write, hands a page on along a chain whatever
the kinds of request, and lets a request of another page that the look-ahead holds go before the rest of a chain.
`SEED=3 JOBS=3 tb/top/run.sh` of the three tests there, without probes, gives the figures below, and every record
passes the model check. The window and the counts of the trace match them:

| test | over 4 us, longest | hot-shard queue (before the loss) | claim chain (before the loss) | fill chain | silences |
|---|---|---|---|---|---|
| `port_loss_framing0` | 13 of 29, 8.151 us | 10 (8) | 3 (2) | 0 | 0 |
| `port_loss_clock0` | 11 of 25, 8.151 us | 7 (6) | 4 (2) | 0 | 0 |
| `port_loss_framing1` | 9 of 27, 14.332 us | 0 | 9 (7) | 0 | 1 |

Both main causes remain, all on slot 14f2. A chain now drains at about 0.77 us a request (12 replies from 293.351 to
301.852 us in `port_loss_framing1`) against 1.35 to 1.45 us in the two examples above, so the queue behind it is
shorter (longest 7.932 us against 15.587 us) and one silence is left. It comes before the loss in
`port_loss_framing1` (270.519 to 275.012 us), from a chain behind a REFERENCE on the snapshot of 269.361 to 275.399
us. The claims are as long as before (snapshots of the page 5.5 to 6.7 us, merges 1.7 to 3.6 us). A request of the
page that comes after the claim has ended now waits in the shard's input register or the look-ahead while the chain
is handed on, instead of in the wait table. Lookup 0033 of host 0 in `port_loss_framing1` waited 8.5 us there behind
11 requests, and REFERENCE 0034 sat 6.4 us in the input register, which held lookup 0035 at the hub for 4.8 us. We
counted both under the claim chain. No fill chain occurred, but the loss came 0.5 to 0.9 us earlier in the framing
tests and the traffic's timing changed, so these runs do not show whether it is gone. Every copy was in bound.

## What a fix would have to do

- **Hot-shard queue.** At 1.03 requests per us on one shard, a lookup stays within 4 us only if the shard serves its
  hot page at about 1.3 requests per us or faster (80% busy), so that the queue stays within the 1.66 us the latency
  table leaves for queueing. That needs same-page requests to overlap, for instance a lookup behind a lookup that
  keeps the header words as the hand-on does for replays. The latency table assumes a quarter of the load per shard,
  and the requirement does not say how the load is spread. Whether the 4 us limit must hold with 60 to 76% of both
  hosts' requests on one page is a question for the requirement. If it need not, the generator's self-reinforcing
  draw should be capped and the port-loss tests given a warm-up that reaches the spread of the steady window.
- **Claim chain.** A lookup behind a parked change waits for the rest of the claim and then for every request
  chained ahead, at 0.6 to 2.0 us each, so the wait must come down to about 1.5 us. One way is to release the
  snapshot's page claim before the snapshot-slot write, which does not touch the live page. The in-flight and
  directory updates at the end of the snapshot would then need another guard. Another is to let a lookup pass parked
  changes of other keys, which changes the per-page apply order of the specification and the reference model.
  Neither was tried.
- **Fill chain.** The testbench should take the end of the page's fill check, not the fill's end, as the start of
  `FILL_GUARD`, or these lookups are misses counted as cached. The time itself comes from a fill burst in one shard
  written at 1.07 us per chunk with every check after all the data.

## Not checked

- No change was tried, in RTL or testbench. The fixes above are directions, not measured.
- The classification takes the largest share of each lookup. The window start of 267 us was chosen to match the
  testbench's counts, and the fourth silence of `port_loss_framing0` is placed from the hub's reply times, because
  the testbench prints only the first three.
- Seeds 1 and 2 were run only for the spread of requests. The longer runs were classified but their examples were
  not traced one by one.
