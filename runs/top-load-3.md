# Cached-lookup latency at the reference load: where the slow lookups wait

`tb/top/run.sh load_short` (2,000 operations per host, the reference mix at 1,000,000 per second) failed its 4 us
check on main: 33 of 2,805 cached lookups over 4 us. We measured where every slow lookup waits, shortened the
hub's dispatch, and traced the rest into the shard. The 4 us limit is still missed, and the shard decides it.

## How it was measured

The load test now counts, for each port, the cycles in which the link offers a beat and the hub does not take
it, by the message held in the hub's receive stage (hold, FILL_DATA, FLUSH_ACK, register packet). It also
counts the cycles in which a port's request queue for a shard holds a request that the loader does not take, by
the first reason found (shard register still full, loader busy, a LANDED's place, release FIFO full, no reply
room, arbitration). Both appear as `RESULT receive_stall` and `RESULT queue_head_wait` lines, and a wait of 1 us
or more is printed as it ends. The per-lookup segments were printed with `+trace_latency`, and a scratch probe,
not committed, printed the request and background sequencer states of the shards in the windows of the slowest
lookups. A lookup was matched to a merge when a FLUSH_ACK of its bucket reached the pins within 12 us before the
lookup or 0.2 us after it.

## What holds the receive stream and the queue heads

Nothing held a port's receive stream behind a busy shard. The seed 1 run of the RTL of 8f93eda (testbench of
48e6098) gave:

```
RESULT receive_stall port 0 fill_data cycles 2163 longest_us 0.373
RESULT receive_stall port 0 flush_ack cycles 0 longest_us 0.000
RESULT receive_stall port 0 register cycles 0 longest_us 0.000
RESULT receive_stall port 1 fill_data cycles 2184 longest_us 0.395
RESULT queue_head_wait port 1 shard_register lookup_cycles 199 reference_cycles 56 longest_us 0.277
RESULT queue_head_wait port 1 loader_busy lookup_cycles 8671 reference_cycles 2121 longest_us 0.171
RESULT queue_head_wait port 1 release_fifo lookup_cycles 0 reference_cycles 0 longest_us 0.000
```

FILL_DATA stalls for the forwarder's three-cycle tag look-up at each chunk, and for up to one chunk of the other
port to the same shard. No lookup waited behind a REFERENCE held by its release FIFO, and lookups waited 20
cycles in all behind a LANDED's place, so reordering the per-shard queues would gain nothing at this load.
During start-up a shard register stayed full for up to 10.9 us in seed 4 and 3.3 us in seed 2, because the
shard took no request in that time.

## Cause and fix in the hub

A request was queued for the loader only after its last word, and the loader then read its eight or ten words
from the buffer again. The hub dispatch segment was therefore at least 23 cycles (0.245 us) for every lookup. We
now queue a request on its first word (its shard is in word 0) and let the loader stream it while the rest
arrives, waiting for any word not yet written. The minimum is 16 cycles (0.171 us).

The ordering rules are kept. A port's messages arrive one after another, so queuing on the first word gives the
same order per host and shard as queuing on the last, and two requests of one host to one page still reach the
shard in the order they crossed the link. A LANDED still records the number of requests queued before it: a
request sent ahead of it is queued earlier than before, and one sent behind it is queued no earlier than the
cycle after. The request credit still returns when the last word has been read, which is after the last word
was written.

## Cause in the shard

Of the 28 lookups over 4 us after the fix (seed 1), 16 waited for a merge of their page, 7 were start-up
requests to two hot pages, one waited in the reply path, and 4 spent 2.2 to 2.7 us in a busy shard and about
1 us behind a flush frame on the link or behind fill data on the port.
The slowest lookup before the fix shows the merge case (host 1, token 0314, shard 2, slot 3cce, 11.479 us, of
which 9.536 us in the shard):

```
1722173000 h1 rx type=LOOKUP tag=0314 sub=0 w=7f6de67a,861bd687,...
1722293000 h1 rx type=FLUSH_ACK tag=002c sub=0 w=1fdb799e,00000001,00000004
1733652000 h1 tx type=HIT tag=0314 sub=0 w=0106b4a2,1c2c9148,00000001,000000fe
```

- The acknowledgement crossed the link 0.12 us after the lookup, but it reaches the shard in fewer cycles than
  a request, and the background claimed the page for the merge at 1722.57 us.
- The lookup reached its directory decision at 1722.76 us and was parked in the waiting-request table
  (F_STORE).
- A count reached zero, so the merge ran as the whole-page merge: B_PAGE_RD from 1723.70 to 1725.47 us,
  B_PAGE_WR from 1726.17 to 1728.80 us, then the chained removal snapshot (OP_CHAIN) with B_PAGE_WR from 1729.04
  to 1731.23 us.
- The lookup was replayed at 1731.30 us and answered from F_REPLY at 1732.21 us.

The page was held by the background for 8.7 us, and each eight-burst page read or write took 1.8 to 2.6 us. The
lookup of host 0, token 00f7 (slot 201a of shard 1, 9.740 us) followed the same path after a FLUSH_ACK that
arrived 1.9 us before it, and was held from 676.84 to 684.57 us. A lookup during a merge must wait for the busy
state by the interface specification, so only the shard can shorten this: by letting a lookup read the live
page during the chained snapshot, as it already may during a snapshot, or by a faster page transfer.

The start-up lookups (tokens 0005 to 0009 of bucket 244113f3, slot 09f8 of shard 3) were parked behind earlier
requests to the same page, which the request sequencer replays from the waiting-request table one at a time,
about 1.1 us each from F_LOAD to F_REPLY. Lookups with a long reply segment (host 0, token 00e0, 2.08 us) sat in
the port's reply queue behind four RELEASEs while the link sent a flush frame after every one or two reply
messages.

## Results

| commit, seed | cached lookups | mean us | p99 us | max us | over 4 us | steady mean us | steady over 4 us |
|---|---|---|---|---|---|---|---|
| 8f93eda, 1 | 2,805 | 2.090 | 4.200 | 11.479 | 33 | 2.052 | 10 |
| 9cb97b2, 1 | 2,858 | 1.989 | 3.979 | 11.012 | 28 | 1.951 | 9 |
| 8f93eda, 2 | 2,875 | 2.337 | 12.017 | 14.207 | 107 | 2.031 | 5 |
| 9cb97b2, 2 | 2,894 | 2.305 | 11.984 | 14.167 | 140 | 1.950 | 14 |
| 8f93eda, 3 | 2,817 | 2.206 | 7.403 | 15.463 | 64 | 2.095 | 15 |
| 9cb97b2, 3 | 2,918 | 2.109 | 9.262 | 15.143 | 79 | 1.943 | 5 |
| 8f93eda, 4 | 2,834 | 2.332 | 14.166 | 23.474 | 98 | 2.037 | 11 |
| 9cb97b2, 4 | 2,839 | 2.265 | 14.166 | 23.474 | 93 | 1.994 | 16 |

The long `load` (10,000 operations per host, steady state 5,209 to 19,209 us) gives the same picture:

| commit | cached lookups | mean us | p99 us | max us | over 4 us | steady mean us | steady over 4 us |
|---|---|---|---|---|---|---|---|
| 8f93eda | 14,390 | 2.016 | 3.368 | 11.479 | 56 | 1.994 | 20 |
| 9e0896c | 14,291 | 1.949 | 3.368 | 11.012 | 51 | 1.936 | 17 |

Both long runs passed the record check. Of the 56 lookups over 4 us with the RTL of 8f93eda, 24 waited for a
merge of their page, 16 came before the steady state, 6 waited in the reply path and 10 in a busy shard.

Every run issued and achieved 1,000,000 operations per second over its steady state. The seed 1 rows and the
long run of 9e0896c are `tb/top/run.sh load_short` and `tb/top/run.sh load`. The other seeds and the long run of
8f93eda ran the same binaries directly with `+seed` and `+trace_latency`. The rows of 8f93eda use its RTL with
the testbench of 48e6098, whose counters do not change the design's behaviour (its seed 1 figures equal those
of 8f93eda unchanged). The hub dispatch mean fell from 0.288 to 0.215 us in seed 1, and the mean latency fell by
0.03 to 0.10 us in every run. The count over 4 us did not change beyond what any timing shift gives: 302
against 340 over the four short seeds and 56 against 51 in the long run. Those counts follow which lookups meet
a merge of their page.

## What failed or was not run

- `JOBS=2 tb/top/run.sh ci` at 9e0896c: 14 passed, 2 failed. `hot_conflict` and `power_cut` fail the record
  check with "no FREED for fp ... after its removal was acknowledged". Both pass with the RTL of 8f93eda on
  seeds 1 to 3, and with that of 9cb97b2 on seeds 2 and 3. In `power_cut` the FLUSH_ACK of the removal reached
  shard 2 at 342.50 us, but its merge waited behind 13 fills, so the FREED record was still waiting for the
  acknowledgement (state 2) when a new REFERENCE of the fingerprint cancelled it at 361.91 us. In
  `hot_conflict` the cancel came 1 us after the acknowledgement reached the port and before its merge. The
  shard ends the cancel window at the merge and the record checker at the FLUSH_ACK at the port. The same check
  fails without this change in `load_short` with the RTL of 8f93eda on seeds 2, 3 and 4.
- `scripts/lint.sh` is clean and `tb/unit/hub/run.sh` passes 409 of 409 at 9cb97b2. The hub unit test sends
  the words of a message back to back, so the loader never waits there for a word. A scratch testbench of the
  receive side alone, not committed, sent 3,000 requests with random gaps inside the messages and granted each
  queue head at once: every word and token was loaded exactly, with 4,456 to 48,225 waiting cycles of the
  loader, and a copy of the receive side without the wait failed it with 8,859 wrong words.
- `scripts/ooc.sh hub 1` at 9e0896c: 133.49 MHz against 125 MHz, 10,284 LUT4, 35 DP16KD.
- `JOBS=2 OPS=150 tb/top/run.sh` with the four port-loss tests, `reset_link` and `registers` at 9e0896c: all six
  fail as before, on flush copies not re-sent within 10 us, one or two cached lookups of the surviving host over
  4 us (longest 5.849 us), the stale FILL_DATA and re-request counts, and the copy-order record check of
  `reset_link`. `port_loss_clock0` now also fails that copy-order check ("FLUSH of bucket 20ca7538 version 3
  sent again on port 1 while port 0, which carried it, was up"), which it passed with the RTL of 8f93eda. The
  copy was decided while port 0 was down and streamed 5 us after the original's first chunk went out on the
  retrained port.
- `saturation`, the short mixed test `ci` and `make check` were not run.
