# Sign-off checks on the RTL of 55fb208

The design-fault mends changed the shard, hub and link RTL, so the four-state run, line coverage and the smoke
test were run again at becb5c6, whose RTL is that of 55fb208 (run 18). The coverage and smoke runs went beside the
place-and-route runs of run 18 and the twelve `load` seeds, at load averages of 10 to 40.

| check | command | result |
|---|---|---|
| four-state start-up (Icarus) | `tb/top/run.sh xcheck` | 36,363 samples after 12 us, 0 with an unknown control output |
| line coverage | `JOBS=3 tb/top/run.sh coverage` | 5,145 of 5,367 lines, 95.9%, 28 runs, 693 s to merge after a 295 s build |
| smoke test on the netlist | `make smoke` | pass, record check passes, built in 489 s, simulated in 29 s |

The protocol models were not run again. Neither model changed since a4540bc, and none of the mends is a rule that
they describe: the refill and removal changes are below the shard's access rules that the pipeline model takes as
single steps, and the copy rules of the flush scheduler are not in the message model.

## Coverage

The 28 runs are the directed tests of the CI set, the new fault tests and the short port, reset, table, ordering
and ERROR tests at seed 1. `port_loss_framing1`, `port_loss_clock0` and `old_session_image` fail there, as in the
misses set, and still count their lines. The total rose from 94.0% on 7dcbfd2, mostly because the fault tests
reach the shard's refill paths (`nd_shard.sv` 89.1% to 91.4%).

| file | covered | lines | percent |
|---|---|---|---|
| rtl/shard/nd_shard.sv | 1,568 | 1,715 | 91.4% |
| rtl/hub/nd_hub_flush.sv | 462 | 485 | 95.3% |
| rtl/hub/nd_hub_order.sv | 411 | 426 | 96.5% |
| rtl/link/nd_link_tx.sv | 102 | 107 | 95.3% |
| rtl/sdram/nd_sdram_front.sv | 73 | 77 | 94.8% |
| every other file | 2,529 | 2,557 | 98.9% |
| total | 5,145 | 5,367 | 95.9% |

The 222 unreached lines were not read one by one.

## Smoke test

```
   RESULT host0 issued 4 lookups 2 released 1 done 1 full 0 errors 0 flush_acks 2 fill_chunks 4
   RESULT host1 issued 3 lookups 1 released 2 done 0 full 0 errors 0 flush_acks 2 fill_chunks 4
   RESULT sdram_violations 0 0 0 0
   tb: 0 failures
```

## Reference load over twelve seeds

`SEED=n tb/top/run.sh load` for n = 1 to 12 on the RTL of 55fb208 (at becb5c6), four at a time. Every record
passes the model check. The steady state is 5,209 to 19,209 us.

| seed | cached | over 4 us | maximum us | steady state | over 4 us | maximum us | requests in the window |
|---|---|---|---|---|---|---|---|
| 1 | 14,394 | 13 | 8.605 | 10,122 | 2 | 5.808 | 14,000 |
| 2 | 14,457 | 14 | 6.717 | 10,152 | 0 | 3.903 | 14,000 |
| 3 | 14,271 | 38 | 12.259 | 10,006 | 1 | 4.124 | 14,000 |
| 4 | 14,411 | 31 | 17.381 | 10,077 | 3 | 4.278 | 14,000 |
| 5 | 14,405 | 12 | 10.438 | 10,058 | 2 | 4.199 | 14,000 |
| 6 | 14,346 | 20 | 12.251 | 10,030 | 1 | 4.059 | 14,000 |
| 7 | 14,351 | 27 | 9.479 | 10,124 | 2 | 4.160 | 14,000 |
| 8 | 14,394 | 3 | 6.497 | 10,110 | 2 | 4.377 | 13,999 |
| 9 | 14,294 | 21 | 13.752 | 9,989 | 3 | 4.362 | 14,000 |
| 10 | 14,344 | 16 | 7.568 | 10,135 | 2 | 4.763 | 14,000 |
| 11 | 14,487 | 10 | 13.111 | 10,168 | 1 | 4.299 | 14,000 |
| 12 | 14,509 | 11 | 5.880 | 10,194 | 1 | 4.717 | 14,000 |

Over the twelve seeds 216 of 172,663 cached lookups took longer than 4 us, 20 of 121,165 in the steady state
(maximum 5.808 us). The same seeds on the RTL of 7dcbfd2 gave 224 and 16 (`runs/lookup-latency-4.md`). At seed 8
the hosts issued one request fewer than the 14,000 of the window and 13,997 were answered in it; that was not
traced.

## Listed misses at seed 1

`SEED=1 JOBS=4 tb/top/run.sh misses` at becb5c6: `port_loss_framing0` passes. `port_loss_framing1` and
`port_loss_clock0` report the loss at 0 ps and fail every check timed from it. `copies_after_loss` has one new
flush between two copies. `old_session_image` and `fill_check_word0` fail only the record check. `load_short` has
11 of 2,851 cached lookups over 4 us (maximum 8.605 us).
