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

## Second round: fewer time steps, a flat model and a profile-guided build

A four-hour full-length run needs about 70 us of simulated time per second, about 1.8 times the rate above. We
counted what the simulator does per simulated nanosecond, removed the time steps that no pin needs, flattened
the model and added a profile-guided build. Side by side with 226fd02 the testbench now runs 1.2 to 1.4 times as
fast, and 1.55 times as fast with profile-guided optimization. The full-length run would take about 6 hours. The
four-hour target is not met.

### Where the time goes

We put uprobes on the generated evaluation functions (`perf probe -x Vnd_top_tb -a 'e=Vnd_top_tb___024root___eval'`,
the same for `_eval_phase__act`) and counted them with `perf stat` over the first 1,500 us of `load_short` at
seed 1:

| build | time steps | active-region passes | passes per time step |
|---|---|---|---|
| 226fd02 | 6,571,495 | 28,654,309 | 4.4 |
| 8e826ab, flattened | 4,820,447 | 23,551,060 | 4.9 |

At 226fd02 the run takes about 4,400 time steps per simulated microsecond, and each costs 4 to 5 passes of the
active region. Every pass evaluates about 180 trigger expressions, checks the guard of every active-region
function and calls the resume functions of every process that waits on an event (22 at 226fd02: the DELAYF
models, the SDRAM part models, the PLL lock waits and the SoC receive waits), whether or not anything woke. The flat profile of
the new build shows this work on top, and the non-blocking region, where most of the design's logic runs, takes
about a quarter of the samples:

```
11.45%  Vnd_top_tb___024root___eval_triggers_vec__act__0
 4.16%  VlTriggerScheduler::resume
 3.70%  Vnd_top_tb___024root___eval_act__2      (four such parts, 3.5 to 3.7% each)
 3.16%  VlTriggerScheduler::moveToResumeQueue
 3.08%  Vnd_top_tb___024root___eval_triggers_vec__act__1
 2.96%  Vnd_top_tb___024root___eval_nba__0
```

The time steps per simulated microsecond come from these sources:

| source | time steps | needed by a pin or a model |
|---|---|---|
| SoC link models, a data edge and a clock edge per bit on each port (250 and -180 ppm, so never together) | 2,400 | clock edges, and data edges that change a lane |
| image transmit edge clocks, both ports together | 600 | yes |
| forwarded transmit clocks, 825 ps after the edge clock | 600 | yes |
| core, sdram and capture clocks | about 600 | yes |
| SDRAM part clocks, 3 ns after both edges of sd_clk | 250 | rising edges only |
| pollers of the testbench and the SoC models on a 10 ns grid, PLL lock watch | about 100 | see below |
| SDRAM read data (tLZ, tAC, tOH, tHZ) | varies with traffic | yes |

### What changed

- The SoC link model no longer waits for a bit edge that changes no lane and ends no message (8e826ab). It
  sleeps through to the clock edge, which it times from the picosecond that the skipped data edge would have
  fallen on, with the rounding of the delay control (the generated code rounds the same expression with
  `VL_RTOIROUND_Q_D`), so every pin keeps its time. While a port is idle this removes half of its time steps.
- The SDRAM part clocks delay only their rising edge by BOARD_CLOCK, and their falling edge follows sd_clk at
  once (8e826ab). The part models use the rising edge alone and see the same edges, and 125 time steps per
  microsecond go. The part clock is now high for 1 ns instead of 4 ns, which nothing reads. Its four processes
  add four event waits to every pass (26 in all).
- `run.sh` builds with `--flatten` (17de986). The unflattened model copies the ports of the link, channel and
  hub instances in the active region on every pass. Over the first 600 us of `load_short` the flat build took
  17.4 s against 19.1 s side by side.
- `PGO=1 tb/top/run.sh ...` builds the model instrumented, runs the first 1,500 us of `load_short`, and compiles
  it again from that profile. `make full` uses it for the full-length run. `BUILD_ONLY=1` stops after the build.

Together the two testbench changes and flattening cut the time steps by 27% and the active-region passes by 18%
over the first 1,500 us.

### Results

Every run is `load_short` at seed 1 with the plusargs of `run.sh`. The runs of a row were started together on
the shared machine.

| row | 226fd02 (`run.sh`, -O2) | 17de986 (`run.sh`, flat) | 17de986, `PGO=1` |
|---|---|---|---|
| 1, load average 12 | 134.6 s (133.9 s CPU) | 110.9 s (110.1 s CPU), same sources built with `-j 2` | |
| 2, load average 13 to 35 | 118.5 s (118.1 s CPU) | 99.6 s (99.3 s CPU) | |
| 3, load average 15 to 22, beside the 5 ms `full` run below | 140.6 s (140.1 s CPU) | 101.9 s (101.4 s CPU) | 90.9 s (90.4 s CPU) |
| simulated us per wall second | 30 to 36 | 38 to 43 | 47 |

The record of every run is the same as that of 226fd02 line for line (17,941 lines, last event at
4,237,000,000 ps), the model check passes, and the `RESULT` lines are identical. Each run fails its own 4 us
latency check (largest cached lookup 10.459 us) exactly as 226fd02 does. The profile-guided binary is the one
built for the long tests, which also runs `load_short`. The comparison does catch a shifted edge. A first form
of the link model change took `$realtime * 1000.0` directly (see the last point below), woke up to 1 ns late on
a skipped edge, and changed the record from its 13th line (a REG_READ sent at 9,078,000 ps instead of
9,085,000 ps).

`JOBS=3 tb/top/run.sh ci` passes at 17de986 (21 passed, 0 failed, 510 s including a 374 s build, and 683 s
including a 462 s build at `JOBS=2` beside the profile-guided build). The same
21 tests run one at a time with the binary of 226fd02 give the same records, line for line, and took 475 s of
CPU time against 393 s for the two at a time of 17de986. `tb/unit/link/run.sh`, which runs the SoC link model under Icarus and Verilator, passes (39 passed,
0 failed).

### Projection of the full-length run

The long tests were built with `PGO=1 BUILD_ONLY=1 JOBS=3 TOP_BUILD=full-pgo tb/top/run.sh full` (1,752 s at a
load average of 13 to 35, of which the training run took 54 s), and `full` was run with its own plusargs and
`+limit_us=5000` beside `load_short` of the same binary:

```
PROGRESS 1208 us issued 1000 done 987 misses 115 held 29 29 29 28 dirty_evictions 0 clean_evictions 0 snapshots 186 acks 185 latency_max_us 5.223
PROGRESS 4208 us issued 4000 done 3981 misses 407 held 102 101 101 101 dirty_evictions 0 clean_evictions 0 snapshots 869 acks 866 latency_max_us 6.541
- Verilator: $finish at 5ms; walltime 111.889 s; speed 44.736 us/s
```

From 1,208 us to the end it ran 3,792 us in 84.7 s (time stamps of the output lines), or 44.8 us per second,
and 48.1 us per second between the lines at 2,208 and 4,208 us. The 0.99 s of the whole run then take 5.7 to
6.1 hours. The record of the 5 ms passes the model check with `--allow-open` (21,466 events). It should be
started from a clean checkout, in a fresh build folder and in the background:

```
cd <checkout> && mkdir -p build && PGO=1 JOBS=3 TOP_BUILD=full-2 nohup tb/top/run.sh full > build/full-2.log 2>&1 &
```

### What was left

- The pollers on the 10 ns grid (`watch_up_silence`, the message log of each SoC model, the register job queues,
  the PLL lock watch) were kept. They add about 100 time steps per microsecond, but a poller that woke only on a
  change could not tell whether a change at exactly its tick came before or after it, so the link up and down
  lines of the record could move by 10 ns.
- The DELAYF models keep their delay controls, so their ten processes still wait on events in every pass. The
  PLL outputs keep one process each, because merging them saves no time step.
- Threads, `-O3` and clang (not installed) were not tried.

### Not checked

- The build with `--flatten` takes about the same time as before (374 s at `JOBS=3`, against 394 s for 226fd02).
  The profile-guided build of the long tests takes about twice the plain build.
- Only seed 1 was compared, for `load_short` and the 21 tests of the CI set. `scripts/smoke.sh`, the other modes
  of `run.sh` and the coverage build (which keeps its own options and is not flattened) were not run.
- The full-length rate is projected from 4 ms of its start, before any directory is full.
- Verilator 5.046 compiles `longint'($realtime * 1000.0)` in the SoC link model as whole nanoseconds times 1000,
  so the sent and received times in the record are whole nanoseconds. The new code takes `$realtime` into a
  real variable first. The record was left as it is.
