# Sign-off checks on the RTL of 7dcbfd2

The sign-off checks outside CI had last run on older RTL: coverage and the smoke test on 33d14db, the four-state
run on afb3cff, the protocol models on a4540bc. We ran them again at f2f56e4, whose RTL is that of 7dcbfd2 (run 15,
the full-length run), at a load average of about 5.

| check | command | result | time |
|---|---|---|---|
| four-state start-up (Icarus) | `tb/top/run.sh xcheck` | 36,363 samples after 12 us, 0 with an unknown control output | 16 s |
| protocol models | `make model` | messages: pass, 11,179,806 states; pipeline: pass, 2,910,125 states | 43 s and 17 s |
| planted bad rules | `make model-planted` | 29 copies: 26 caught, 3 pass as they must (`check_after_session`, `merge_ignores_lookup`, `hand_on_change_shared`) | 179 s |
| line coverage | `JOBS=3 tb/top/run.sh coverage` | 4,978 of 5,297 lines, 94.0%, 24 tests | 196 s after a 101 s build |
| smoke test on the netlist | `make smoke` | pass, record check passes | 545 s with synthesis |

## Coverage

The 24 tests are the directed tests of the CI set and the short port, reset, table, ordering and ERROR tests at
seed 1. `port_loss_clock0` fails there, as in the misses set (one of the surviving host's lookups over 4 us), and
still counts its lines. The RTL has 526 more counted lines than at 33d14db (5,297 against 4,771), and the total
rose from 93.6% to 94.0%.

| file | covered | lines | percent |
|---|---|---|---|
| rtl/shard/nd_shard.sv | 1,520 | 1,706 | 89.1% |
| rtl/hub/nd_hub_order.sv | 364 | 426 | 85.4% |
| rtl/hub/nd_hub.sv | 199 | 221 | 90.0% |
| rtl/hub/nd_hub_flush.sv | 435 | 450 | 96.7% |
| every other file | 2,460 | 2,494 | 98.6% |
| total | 4,978 | 5,297 | 94.0% |

The unreached lines were not read one by one in this run, so we do not know whether they are still mostly the
shard's uncorrectable-error paths, as they were on 33d14db.

## Smoke test

```
   RESULT host0 issued 4 lookups 2 released 1 done 1 full 0 errors 0 flush_acks 2 fill_chunks 4
   RESULT host1 issued 3 lookups 1 released 2 done 0 full 0 errors 0 flush_acks 2 fill_chunks 4
   RESULT sdram_violations 0 0 0 0
   tb: 0 failures
   model check: pass
smoke: pass (netlist)
```

The limits of the smoke test in the README's known issues still hold: Verilator only, one seed, no delays, and
behavioural models of DP16KD and TRELLIS_IO.

## Not run

The planted copies were run once each on one thread; their state counts were not compared with the earlier
record. The message model's 43 s is on a machine at a load average of about 5.
