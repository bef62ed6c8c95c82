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
