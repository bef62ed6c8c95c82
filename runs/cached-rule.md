# Which lookups count as cached

The 4 us requirement covers lookups of cached pages, so the top-level testbench leaves out every lookup whose
page was being filled while it was in the shard. Until a3e6eaa it took a fill's end from the fill completion
reaching the shard's port and added a 2 us guard for the shard's own work. The shard cannot answer from the page
until its fill check has read the page back, and `runs/lookup-latency-seed2.md` found that check ending 3.0 us after the
completion at the median and 12.3 us at most, because the check waits behind other fill data before its own
2.1 to 3.4 us. The guard therefore never covered it, and lookups that waited for the check were counted as
cached.

## The rule

A fill starts when the shard's fill request is taken, as before. It now ends in the cycle the shard core
finishes the fill check of the page (`bg_state` at `B_CHK_END_MOD`, bucket `chk_bucket`):

- the directory write that makes the page clean, or invalid after a failed check or a give-up
- for a refill, the check that lets the restore go on, or the last allowed attempt

A check that sends for the fill again (a bad read that is retried, a failed refill attempt) does not end the fill.
A lookup counts as cached only if its page had no fill that was unfinished at any time between the shard taking
the lookup and the hub taking its reply. In the testbench that is a page never filled, or one whose latest check
ended after its latest fill request and before the lookup entered the shard.

The 2 us guard is gone. With the end taken at the check, there is no shard work left between the fill and the
page answering that it would cover. Lookups that entered the shard less than 2 us after their page's check are
rare (2 of 14,423 at seed 1 load, 1 of 2,912 and 3 of 2,850 at seeds 2 and 3 of `load_short`, the closest 0.82
us after it). Five of these six are over 4 us, for the reason given below, not because the page is still filling.

The check's state is read by hierarchical reference into `nd_shard_core`. A first version bound a probe into
`nd_shard`, where those names do not exist, so they were taken as new nets and the condition never held. Every
filled page then stayed uncached, and seed 1 `load` and seed 2 `load_short` failed with `only 0 cached lookups
measured`, which is the failure we expect when the end of the check is not seen.

## Method

The figures come from one build of a3e6eaa's testbench with a measurement patch that was not committed. At every
shard reply to a LOOKUP it also evaluated the old rule (fill completion at the port plus 2 us) and printed both
verdicts with the fill request, completion, check end and the lookup's stage times, and it printed every tracked
lookup's latency. A script rebuilt both sets from the log. For the new rule it gives the testbench's own
`RESULT all` and `RESULT steady` lines exactly, except one steady-state 99th percentile (3.047 against 3.042 us at
seed 3) where the testbench keeps lookups noted in the same time step at their mean. For the old rule it gives
the figures the README records for main (14,423 with 8 over 4 us at seed 1, 2,916 with 22 over at seed 2, 2,850
with 26 over at seed 3). The runs used `+test=load +seed=1 +ops=10000 +limit_us=40000` and
`+test=load_short +seed=N +ops=2000 +limit_us=12000`, the arguments of `tb/top/run.sh load` and
`SEED=N tb/top/run.sh load_short`. The RTL is main's (1b096c0), and every record passed the model check. As a
direct check, main's own testbench at seed 2 of `load_short` printed the old rule's figures of the table below.

## Results

| run | rule | cached | mean (us) | p99 (us) | max (us) | over 4 us | steady cached | steady max (us) | steady over 4 us |
|---|---|---|---|---|---|---|---|---|---|
| `load` seed 1 | old | 14,423 | 1.860 | 2.933 | 6.815 | 8 | 10,133 | 3.803 | 0 |
| | new | 14,423 | 1.860 | 2.933 | 6.815 | 8 | 10,133 | 3.803 | 0 |
| `load_short` seed 2 | old | 2,916 | 1.887 | 3.237 | 10.167 | 22 | 2,048 | 8.221 | 1 |
| | new | 2,912 | 1.880 | 3.138 | 10.167 | 18 | 2,047 | 3.690 | 0 |
| `load_short` seed 3 | old | 2,850 | 1.941 | 3.782 | 12.928 | 26 | 1,970 | 4.451 | 2 |
| | new | 2,850 | 1.941 | 3.782 | 12.928 | 26 | 1,970 | 4.451 | 2 |

The steady state is 5,209 to 19,209 us at seed 1 and 1,209 to 4,009 us at seeds 2 and 3. Its mean and 99th
percentile barely move (seed 2 from 1.844 and 2.947 us to 1.841 and 2.917 us). No lookup moved into the cached
set, and all three runs still fail their 4 us check:

```
RESULT all cached_lookups 2912 mean_us 1.880 p99_us 3.138 max_us 10.167 over_4us 18
RESULT steady cached_lookups 2047 mean_us 1.841 p99_us 2.917 max_us 3.690 over_4us 0
TB FAIL at 4257000000 ps: a cached lookup took 10.167 us, the limit is 4 us
```

## What moved

Four lookups left the cached set, all at seed 2 and all among the 22 over 4 us that the trace had named. Each
entered the shard after the fill completion had reached the port and before the page's check ended, and each
was answered after the check ended.

| lookup | shard, bucket | latency (us) | completion at port | entered shard | check end | reply taken |
|---|---|---|---|---|---|---|
| host 0, 0005 | 3, 2ea6fa47 | 6.022 | 214.524 | 216.561 | 217.159 | 221.820 |
| host 1, 0005 | 3, 2ea6fa47 | 8.515 | 214.524 | 216.881 | 217.159 | 224.316 |
| host 0, 0025 | 1, 2b528d71 | 4.566 | 278.396 | 280.561 | 281.127 | 284.359 |
| host 0, 0422 | 1, 141e5845 | 8.221 | 2217.564 | 2222.567 | 2225.095 | 2229.500 |

The first three came 2.0 to 2.4 us after the completion, just past the old guard, and 0.28 to 0.60 us before the
check ended. Lookup 0422 is the only steady-state one. Its check ended 7.5 us after the completion and 2.5 us
after the lookup arrived. Seed 1 `load` and seed 3
`load_short` had no lookup in a fill check.

`port_loss_framing0` at seed 3 (`+ops=150 +limit_us=3000`), from the same two builds, moved two lookups of host 1
(003e entered 2.88 us and 0063 1.07 us before their pages' checks ended, at 9.767 and 6.106 us). One of them falls
in the surviving-host count of the test, which goes from 32 cached with 21 over 4 us on main's testbench to 31
with 20 over, the longest 15.587 us in both. The test still fails, as before.

## What the new rule still fails

The rule passes nothing by itself. 18, 26 and 8 lookups stay over 4 us in the three runs, and the longest waits
are for pages whose check had ended long before. Among them:

| run | lookup | latency (us) | page's check ended before it entered (us) |
|---|---|---|---|
| `load_short` seed 2 | host 0, 0009 | 10.167 | 10.560 |
| `load_short` seed 2 | host 1, 002c | 5.348 | 63.467 |
| `load_short` seed 3 | host 1, 0006 | 12.928 | 1.429 |
| `load_short` seed 3 | host 1, 05d4 | 4.224 | 2,826.923 |
| `load` seed 1 | host 0, 0006 | 6.815 | 2.357 |
| `load` seed 1 | host 0, 00c2 | 4.219 | 356.619 |

The early ones (before 260 us) fall in the start-up backlog of the hot page that `runs/lookup-latency-seed2.md`
describes, where the requests parked during its fill are replayed one at a time while new ones keep arriving.
Lookup 0422 is now a miss, but the 4.38 us it spent in the shard after the check (the REFERENCE ahead of it, the
look-ahead swap and the replay order, in the same record) would still be spent by a lookup arriving just after a
check.

## Gates

On a3e6eaa, `JOBS=3 tb/top/run.sh ci` gave `top-level: 22 passed, 0 failed`, and `make lint` gave
`lint: clean (slang, verilator, icarus)`. The lint covers the RTL only. Reading the testbench with `read_slang`
stops on an internal assertion of the frontend (`naming.cc:71`) for main's testbench and this one alike, so
the testbench is checked only by the Verilator build.

## What was not checked

- The refill case (a check of a refill image after an uncorrectable error) is in the rule but was not run. The
  page still cannot answer during the restore that follows the check, so a lookup that enters then would be
  counted as cached. Only `memory_errors` makes refills.
- Of the port-loss tests in the misses set, whose surviving-host figures use the same rule, only
  `port_loss_framing0` at seed 3 was rerun.
- The README's status rows and known issues still quote the old rule's seed 2 figure (22 of 2,916).
- The read of the check's state depends on the names `bg_state`, `B_CHK_END_MOD`, `chk_refill`, `bg_read_bad`,
  `chk_ok`, `refill_attempts`, `fill_give_up` and `chk_bucket` in `nd_shard_core`. A rename there breaks the
  build of the testbench.
