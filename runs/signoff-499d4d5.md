# Sign-off checks on the RTL of 499d4d5

The transmit drain and stop placement, the registered counter select, the per-entry acknowledgement match, the hub's
port enable and its wait for a copy behind a new image changed the link, register, shard and hub RTL, so the
four-state run, line coverage, the smoke test, the reference load over twelve seeds and the listed misses were run
again in the tree of 5d43531, whose RTL is that of 499d4d5 (run 19). They ran beside the place-and-route seeds of
run 19 and a CI run, at load averages of about 10 to 25.

| check | command | result |
|---|---|---|
| four-state start-up (Icarus) | `tb/top/run.sh xcheck` | 36,363 samples after 12 us, 0 with an unknown control output |
| line coverage | `JOBS=3 tb/top/run.sh coverage` | 5,193 of 5,415 lines, 95.9%, 28 runs, 498 s to merge after a 315 s build |
| smoke test on the netlist | `make smoke` | pass, record check passes, built in 610 s, simulated in 37 s |

The protocol models were not run again; neither model changed since a4540bc, and none of these changes is a rule
that they describe.

## Reference load over twelve seeds

`SEED=n tb/top/run.sh load` for n = 1 to 12, four at a time. Every record passes the model check. The steady
state is 5,207 to 19,207 us. Every figure equals the run of 55fb208 (`runs/signoff-55fb208.md`) seed by seed: none
of the changes moves a cycle of a run without a retrain, a port loss or a request in the acknowledgement's
rebuild window.

| seed | cached | over 4 us | maximum us | steady state | over 4 us | maximum us | requests in the window | model check |
|---|---|---|---|---|---|---|---|---|
| 1 | 14,394 | 13 | 8.605 | 10,122 | 2 | 5.808 | 14,000 | pass |
| 2 | 14,457 | 14 | 6.717 | 10,152 | 0 | 3.903 | 14,000 | pass |
| 3 | 14,271 | 38 | 12.259 | 10,006 | 1 | 4.124 | 14,000 | pass |
| 4 | 14,411 | 31 | 17.381 | 10,077 | 3 | 4.278 | 14,000 | pass |
| 5 | 14,405 | 12 | 10.438 | 10,058 | 2 | 4.199 | 14,000 | pass |
| 6 | 14,346 | 20 | 12.251 | 10,030 | 1 | 4.059 | 14,000 | pass |
| 7 | 14,351 | 27 | 9.479 | 10,124 | 2 | 4.160 | 14,000 | pass |
| 8 | 14,394 | 3 | 6.497 | 10,110 | 2 | 4.377 | 13,999 | pass |
| 9 | 14,294 | 21 | 13.752 | 9,989 | 3 | 4.362 | 14,000 | pass |
| 10 | 14,344 | 16 | 7.568 | 10,135 | 2 | 4.763 | 14,000 | pass |
| 11 | 14,487 | 10 | 13.111 | 10,168 | 1 | 4.299 | 14,000 | pass |
| 12 | 14,509 | 11 | 5.880 | 10,194 | 1 | 4.717 | 14,000 | pass |

Over the twelve seeds 216 of 172,663 cached lookups took longer than 4 us, 20 of 121,165 in the steady state
(maximum 5.808 us). The first build of seeds 9 to 12 failed, because four runs rebuilt one model folder at once
after the misses set had built it with other tests; the folder was removed and the four seeds run again from one
build.

## Listed misses at seed 1

`SEED=1 JOBS=3 tb/top/run.sh misses`:

| test | result |
|---|---|
| `port_loss_framing1` | 1 failure: 2 of the surviving host's 32 cached lookups over 4 us (4.747 us); every copy in bound |
| `port_loss_clock0` | 2 failures: 1 cached lookup over 4 us (4.594 us) and a silence of the surviving port |
| `port_loss_framing0` | pass |
| `old_session_image` | passes its own checks, fails the record check (an old-session image applied after SESSION) |
| `copies_after_loss` | rounds 1 and 2 in bound, round 3 late: 10.309, 13.402 and 16.175 us against 10, 13 and 16 us, no new flush between copies |
| `load_short` | 11 of 2,851 cached lookups over 4 us (maximum 8.605 us), 3 in its steady state (4.957 us) |

`copies_after_loss` at seed 1 on the hub branch alone (a0824c3) had two late copies in round 3 (10.405 and 13.071
us); with the register, shard and hub timing changes beside it all three copies of that round are late, by 0.18
to 0.40 us. The seeds 1 to 40 of `runs/copies-after-loss.md` were not run on this RTL.
