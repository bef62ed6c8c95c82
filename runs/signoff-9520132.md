# Sign-off checks on the RTL of 9520132

The copies' two buffers, the stream rule and the overdue copies change the flush scheduler, and the step back of
snapshots and merges still reading changes the shard (`runs/copies-after-loss-3.md`). The four-state run, line
coverage, the smoke test, the reference load over twelve seeds and the listed misses were run again, beside the
place-and-route seeds of run 22, at load averages of about 10 to 22. The top-level sweeps and the CI set ran on
the RTL of 3b47fd3, whose hub lacks only the `ahead_done` flop of 9520132; that flop equals the compare it replaces
in every cycle, and `ci` at seed 1 and `copies_after_loss_any` at seed 7 give identical records and RESULT lines
on both.

| check | command | result |
|---|---|---|
| four-state start-up (Icarus) | `tb/top/run.sh xcheck` | 36,363 samples after 12 us, 0 with an unknown control output |
| line coverage | `JOBS=3 tb/top/run.sh coverage` | 5,236 of 5,462 lines, 95.9%, 28 runs, 671 s to merge after a 423 s build; `nd_hub_flush.sv` 512 of 541 |
| smoke test on the netlist | `make smoke` (netlist of run 22) | pass, record check passes, built in 484 s, simulated in 32 s |
| top-level CI set | `tb/top/run.sh ci` (3b47fd3) | 35 of 35 pass, `copies_after_loss` and `copies_after_loss_any` among them |
| hub unit run | `tb/unit/hub/run.sh` in `.ci/run` on a clean clone of f4dc3cc | 962 passed, 0 failed: Verilator 455 and Icarus 455 checks, stress seeds 2 and 3, 29 planted faults each caught, lint clean; the known miss `ack_cancels_held_copy` fails as listed. A run on 9520132 before `copy_behind_new` moved its copy had 961 of 962, `copy_loading_gap` not caught |
| shard unit run | `PLANTED_JOBS=4 tb/unit/shard/run.sh` (3b47fd3), then `.ci/run` on a clean clone of f4dc3cc | on 3b47fd3 102 passed, 1 failed of 33 runs, 13 baselines and 57 planted faults: the claim-wait fault `resend_waits_for_claim` was not caught at seed 10. Its faulty copy stops on the RTL's claim-wait assertion at seeds 2, 8 and 15 of 1 to 17, so it runs at seed 8 now, and the clean clone of f4dc3cc has 103 passed, 0 failed |
| hub alone | `scripts/ooc.sh hub 1 2 3 4` | 135.89, 127.08, 130.82, 133.14 MHz (10,201 LUT4); on 3b47fd3 123.30, 120.79, 126.41 and 122.53 MHz, seed 2's worst path from `ahead_wait` into `start_pick` |
| shard alone | `scripts/ooc.sh shard 1 2 3 4` (3b47fd3) | 127.89, 117.22, 134.48, 129.35 MHz (9,801 LUT4); seed 2's worst path from `channel_up_q` through the background fetch select into the page buffer's port A address |

The protocol models were not run again; neither changed since a4540bc, and neither models the copies or the step
back of a background operation.

## Reference load over twelve seeds

`tb/top/run.sh load`'s arguments (10,000 operations per host, 40,000 us limit) for seeds 1 to 12, four at a time,
from one build. Every record passes the model check, and every figure equals the runs of d2f2ee5
(`runs/signoff-d2f2ee5.md`) seed by seed: 172,663 cached lookups, 216 over 4 us, maximum 17.381 us; steady state
121,165, 20 over 4 us, maximum 5.808 us; seed 8 one request short of 1,000,000 per second as before. Without a port
loss or a re-send no copy is owed and no background operation steps back.

## Listed misses

`SEED=1 JOBS=4 tb/top/run.sh misses` on 3b47fd3:

| test | result |
|---|---|
| `port_loss_framing1` | pass; copies at 5.966, 8.306 and 10.919 us, surviving host's lookups at most 3.644 us |
| `port_loss_clock0` | pass; one copy at 9.074 us against 10 us (9.927 us on d2f2ee5), lookups at most 3.804 us |
| `port_loss_framing0` | pass; copies at 5.811 and 8.158 us |
| `old_session_image` | passes its own checks, fails the record check (an old-session image applied after SESSION) |
| `load_short` | 11 of 2,851 cached lookups over 4 us (maximum 8.605 us), as before |

`copies_after_loss` left the misses for the CI set. At seeds 2 and 3, on 9520132, five of the six port-loss runs
fail their lookup check, with every copy in bound, as on d2f2ee5:

| test | seed 2 | seed 3 |
|---|---|---|
| `port_loss_framing1` | pass | 8 lookups over 4 us (8.968 us), 2 silences |
| `port_loss_clock0` | 9 lookups over 4 us (8.232 us), 1 silence | 5 lookups over 4 us (7.300 us) |
| `port_loss_framing0` | 7 lookups over 4 us (7.938 us), 1 silence | 6 lookups over 4 us (7.300 us) |

## Not run

Saturation, the power cuts, memory errors under load and the full-length run.
