# Top-level simulation speed

The full-length run (`tb/top/run.sh full`) needs about 0.98 s of simulated time. On main (718778a) the top-level
testbench ran at about 25 us of simulated time per second of wall time, so the run would take about 11 hours. We
measured where the time goes and made two changes that leave the pins, the clocks and the record as they were.
The testbench now runs 1.45 to 1.5 times as fast. That is short of the 70 us per second that a four-hour run
would need.

## How it was measured

Every figure in the table is a run of `load_short` at seed 1 (2,000 operations per host, 4,242 us simulated) with the
plusargs of `tb/top/run.sh`, from a fresh build folder and the same Verilator command. The machine was shared
with several place-and-route runs and other simulations, and its load average rose from 9 to 90 during the
work, so a single wall time says little. Each comparison therefore ran its binaries side by side, started
together, and the table gives the wall time and the CPU time that Verilator reports at the end of each run.

| pair | main, -Os | -O2 (5608471) | -O2, event controls (478a77c) |
|---|---|---|---|
| 1, load average 20 to 30 | 165 s (135 s CPU) | 126 s (98 s CPU) | |
| 2, load average 20 to 30 | 174 s (170 s CPU) | 137 s (133 s CPU) | |
| 3, load average 60 to 90 | | 120 s (119 s CPU) | 106 s (106 s CPU) |
| simulated us per wall second | 24 to 26 | 31 to 35 | 38 to 40 |

The -O2 build takes 72 to 78% of the CPU time of main, and the event controls take 89% of that again, so the
testbench runs 1.45 to 1.5 times as fast. The record of each of these runs is the same, line for line (18,150
lines, last event at 4,242,000,000 ps), the model check passes on each, and the `RESULT` lines are identical.
Each run fails its own 4 us latency check (largest cached lookup 10.694 us) exactly as on main, for the reason
in the README's known issues.

`JOBS=3 tb/top/run.sh ci` passes at 478a77c (21 passed, 0 failed, 474 s including the build). We ran the same
21 tests with the binary built from main and compared the records. All 21 are the same, line for line. `scripts/smoke.sh rtl`, which uses the same SoC models, passes at 478a77c.

## Where the time goes

`perf record -e cpu-clock` works on this machine (the hardware counters do not). On the main build, 80% of the
samples fall in Verilator's active-region evaluation and 18% in the non-blocking updates, where most of the
design's own logic runs:

```
98.26%  Vnd_top_tb___024root___eval
80.01%  Vnd_top_tb___024root___eval_phase__act
29.61%  Vnd_top_tb___024root___timing_resume
29.42%  Vnd_top_tb___024root___eval_act
25.70%  VlCoroutineHandle::resume
17.69%  Vnd_top_tb___024root___eval_phase__nba
 8.50%  Vnd_top_tb___024root___eval_triggers_vec__act
```

We read the cost as set by the number of time steps, not by the design. The two SoC link models send each bit at
600 Mb/s with its forwarded clock, two events a bit on each port, and the image's transmit edge clocks, delayed
forwarded clocks, SDRAM clocks and core clock add their own edges. Every time step evaluates up to 320 trigger
bits and about 680 guarded calls of the active region and resumes the processes that wait on them. The tristate
resolution of the four SDRAM data buses takes about 4%.

At 478a77c the flat profile of the same run is led by the same scheduling work:

```
12.33%  Vnd_top_tb___024root___eval_triggers_vec__act__0
 4.81%  Vnd_top_tb___024root___eval_triggers_vec__act__1
 3.45%  VlTriggerScheduler::resume
 3.29%  Vnd_top_tb___024root___eval_act__3      (six such parts, 3.1 to 3.3% each)
 2.95%  VlTriggerScheduler::moveToResumeQueue
 2.71%  Vnd_top_tb___024root___eval_nba__0
 2.42%  Vnd_top_tb___024root___eval_nba__1
```

## What changed

- The model and the Verilator runtime are compiled with `OPT_FAST=-O2 OPT_GLOBAL=-O2` instead of the default
  `-Os`. This took 22 to 28% off the CPU time and leaves the generated code, and so the record, unchanged.
- Verilator 5.046 compiles `wait (expression)` so that the waiting process is resumed at every evaluation of the
  active region until the expression holds. The fifteen dispatch blocks of the port tests wait on
  `ports_test_start` for the whole of every other test, the blocks of the other tests wait on `test_go` for the
  whole of every port test, and each SoC model waited on its received-message count between messages. They now
  wait on event controls (`@(posedge ports_test_start)`, `while (!test_go) @(test_go)` and
  `while (received_available <= 0) @(received_available)`), which leave the process asleep until the variable
  changes. The start of the port tests is set long after time zero, so its edge cannot be missed, while `test_go`
  is set at time zero and keeps the loop. This took 11% off the CPU time. In the generated code no process is
  left that is resumed at every evaluation, apart from the PLL models while they wait for lock.

## What did not help

- Passing a zero-tap DELAYF change on without a delay control, so that no process is forked for each edge of a
  received data lane, saved nothing measurable (141 s against 137 s side by side) and was dropped. In its first
  form, with the delayed assignment under the `else`, Verilator 5.046 dropped the 825 ps delay of the forwarded
  clock altogether. Every message from the image then reached the SoC models about 1 ns earlier, the record
  differed from its first NOTICE on, and the link unit test `tb_prims` failed its DELAYF checks
  (`DELAYF at 33 taps is 0.0000 ns, expected 0.8250`).
- Verilator threads were not tried again. The coroutines of the testbench run on one thread, and the
  non-blocking updates, where most of the design's logic runs, take less than a fifth of the time.

## Projection of the full-length run

The long tests were built from 478a77c with the same command and `+define+ND_LONG_TESTS`, and the `full` test
was run with its own plusargs (`+ops=491520`) and `+limit_us=5000`, so that it stopped after 5 ms. It prints a
`PROGRESS` line at every simulated millisecond. Run beside `load_short` (110.8 s, 38 us per second) at a load
average of about 60, it gave:

```
PROGRESS 1208 us issued 1000 done 982 misses 89 held 23 22 22 22 dirty_evictions 0 clean_evictions 0 snapshots 226 acks 223 latency_max_us 8.609
PROGRESS 4208 us issued 4000 done 3987 misses 361 held 91 90 90 90 dirty_evictions 0 clean_evictions 0 snapshots 919 acks 919 latency_max_us 8.609
- Verilator: $finish at 5ms; walltime 141.146 s; speed 36.323 us/s
- Verilator: cpu 137.654 s on 1 threads; allocated 144 MB
```

From 1,208 us to the end at 5,000 us it ran 3,792 us in 106.7 s, or 35.5 us per second, about 0.9 times the rate
of `load_short` beside it. An earlier run of the same binary beside two builds, at a load average of about 90, gave 29 to 31
us per second between the `PROGRESS` lines. The whole run simulates about 0.99 s (0.98 s of traffic, then the drain
and the final cut), so it needs about 7.7 hours at 35.5 us per second and about 9 hours at 30. On a machine
with spare cores it should come close to the first figure. The sort of the record and the model check of a
record of about 1 GB come on top and were not timed.

The run should be started from a clean checkout of a commit that holds these changes, in a fresh build folder so that the -O2 objects
are built, and in the background:

```
cd <checkout> && mkdir -p build && JOBS=4 TOP_BUILD=full-2 nohup tb/top/run.sh full > build/full-2.log 2>&1 &
```

No thread or other environment setting is needed. The build of the long tests took 890 s of make at `-j 1`
after the Verilator step on this machine, and the test's own time limit is 86,400 s.

## Build time

The two builds of the short tests, run side by side at `-j 1` from the same sources, took:

| build | wall time | CPU time |
|---|---|---|
| -Os (main) | 560 s | 537 s |
| -O2 | 777 s | 751 s |

The -O2 build needs about 40% more CPU time. Through `run.sh` with `JOBS=3` it took 277 s at a load average of
about 90, against 159 s for main with `JOBS=4` at a load average of about 9 at the start of the work. The CI set
at 478a77c took 474 s in all, of which the tests took 197 s.

## Not checked

- The SoC models, SDRAM models and clock models were not changed, so the number of time steps is the same. A
  four-hour run needs about 1.75 times the present speed again. The remaining options either change what the
  design sees (a word-level link model on the parallel side of the PHY) or give less than that (gcc
  profile-guided optimization, below, about 15%).
- gcc profile-guided optimization was tried once and is not in `run.sh`. The model was built with
  `-CFLAGS -fprofile-generate -LDFLAGS -fprofile-generate`, trained on the first 1,500 us of `load_short`, and
  built again with `-CFLAGS "-fprofile-use -fprofile-partial-training -Wno-missing-profile"`. Beside the build of
  478a77c it ran `load_short` in 95 s (95 s CPU) against 112 s (112 s CPU), 45 us per second, with the same
  record. It costs a second build and a training run, and it was not tried on the long tests.
- An existing build folder keeps its `-Os` objects after this change, because make does not rebuild objects
  whose source is unchanged. The figures above come from fresh folders, and the full-length run should use one.
- The coverage build in `run.sh coverage` keeps the default `-Os`.
- Only seed 1 was compared line for line, for `load_short` and the 21 tests of the CI set. The other modes of
  `run.sh` (`long`, `ports_long`, `misses`, `load`, `saturation`, `memory_errors`, `cuts`, `coverage`) were not
  run, and of `full` only the first 5 ms, whose record passes the model check with `--allow-open` (21,655 events)
  and fails without it only on the requests left open when the run was stopped.
- The rates of the full-length run are projections from 4 ms of its start, before any directory is full. The
  steady state, with evictions, may run at another rate.
