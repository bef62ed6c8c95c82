# Sign-off checks on the RTL of d2f2ee5

The flush scheduler's deferred head image, its hold while a copy is owed and the 6.66 us limit of that hold
change the hub RTL only (`runs/copies-after-loss-2.md`). The four-state run, line coverage, the smoke test, the
reference load over twelve seeds and the listed misses were run again on this RTL, beside the place-and-route
seeds of run 20, at load averages of about 10 to 16.

| check | command | result |
|---|---|---|
| four-state start-up (Icarus) | `tb/top/run.sh xcheck` | 36,363 samples after 12 us, 0 with an unknown control output |
| line coverage | `JOBS=3 tb/top/run.sh coverage` | 5,206 of 5,434 lines, 95.8%, 28 runs, 483 s to merge after a 280 s build; `nd_hub_flush.sv` 497 of 528 |
| smoke test on the netlist | `make smoke` | pass, record check passes, built in 527 s, simulated in 38 s |
| top-level CI set | `tb/top/run.sh ci` | 33 of 33 pass, `copies_after_loss_mixed` among them |
| hub unit run | `JOBS=4 tb/unit/hub/run.sh` | 749 passed, 0 failed: Verilator 350 and Icarus 350 checks, stress seeds 2 and 3, 26 planted faults each caught, lint clean; the known miss `ack_cancels_held_copy` fails as listed |

The protocol models were not run again; neither model changed since a4540bc, and the hub's copy rules are not
among the rules they describe.

## Reference load over twelve seeds

`SEED=n tb/top/run.sh load` for n = 1 to 12, four at a time, from one build. Every record passes the model check,
and every figure equals the runs of 499d4d5 and 55fb208 (`runs/signoff-499d4d5.md`) seed by seed: without a port
loss or a re-send no copy is owed, and the flush scheduler then takes and sends images exactly as before.

| seed | cached | over 4 us | maximum us | steady state | over 4 us | maximum us |
|---|---|---|---|---|---|---|
| 1 | 14,394 | 13 | 8.605 | 10,122 | 2 | 5.808 |
| 2 | 14,457 | 14 | 6.717 | 10,152 | 0 | 3.903 |
| 3 | 14,271 | 38 | 12.259 | 10,006 | 1 | 4.124 |
| 4 | 14,411 | 31 | 17.381 | 10,077 | 3 | 4.278 |
| 5 | 14,405 | 12 | 10.438 | 10,058 | 2 | 4.199 |
| 6 | 14,346 | 20 | 12.251 | 10,030 | 1 | 4.059 |
| 7 | 14,351 | 27 | 9.479 | 10,124 | 2 | 4.160 |
| 8 | 14,394 | 3 | 6.497 | 10,110 | 2 | 4.377 |
| 9 | 14,294 | 21 | 13.752 | 9,989 | 3 | 4.362 |
| 10 | 14,344 | 16 | 7.568 | 10,135 | 2 | 4.763 |
| 11 | 14,487 | 10 | 13.111 | 10,168 | 1 | 4.299 |
| 12 | 14,509 | 11 | 5.880 | 10,194 | 1 | 4.717 |

## Listed misses at seed 1

`SEED=1 JOBS=3 tb/top/run.sh misses`:

| test | result |
|---|---|
| `port_loss_framing1` | pass; copies at 5.966, 8.613 and 10.993 us, surviving host's lookups at most 3.644 us |
| `port_loss_clock0` | pass; one copy at 9.927 us against 10 us, lookups at most 3.804 us |
| `port_loss_framing0` | pass |
| `old_session_image` | passes its own checks, fails the record check (an old-session image applied after SESSION) |
| `copies_after_loss` | rounds 1 and 2 in bound, round 3 late: 10.542, 13.455 and 16.542 us against 10, 13 and 16 us, no new flush between copies |
| `load_short` | 11 of 2,851 cached lookups over 4 us (maximum 8.605 us), 3 in its steady state (4.957 us) |

The three port-loss tests pass at seed 1 because the flush traffic after the loss moved, not because the causes
of known issue 6 went away. At seeds 2 and 3 five of the six runs fail their lookup check, with every copy in
bound:

| test | seed 2 | seed 3 |
|---|---|---|
| `port_loss_framing1` | pass | 8 lookups over 4 us (8.968 us), 2 silences |
| `port_loss_clock0` | 9 lookups over 4 us (8.232 us), 1 silence | 5 lookups over 4 us (7.300 us) |
| `port_loss_framing0` | 7 lookups over 4 us (7.938 us), 1 silence | 6 lookups over 4 us (7.300 us) |

So they stay out of the CI set.
