# Hub rework: timing met alone, traffic stalls in the image

The first hub (17,465 LUT4, 34 EBR) reached 69.6 MHz alone against the 125 MHz target, and in run 1 both worst
core paths ran through it. We reworked it (commit b958830): wide state into block and distributed RAM behind
registered ports, one shared message writer for every reply, two-stage table scanners, and RELEASE and FAILED
payloads as the interface states.

| | first hub | reworked hub (b958830) |
|---|---|---|
| LUT4, out of context | 17,465 | 8,589 |
| DP16KD | 34 | 25 |
| fmax alone, 125 MHz target | 59.4 and 71.3 MHz | 128.24 and 133.42 MHz (39c0acb, `scripts/ooc.sh hub 1 2`) |
| hub unit testbench | 323 passed, 0 failed | 331 passed, 0 failed |
| top-level CI set (39c0acb, `make check`) | not run with this commit | 4 passed, 3 failed |

The three failing top-level tests never drain. `ci` reaches its 3,000 us limit with a DEREFERENCE unfinished,
`same_page_merge` leaves 67 requests open after 3,000 us, and `hot_conflict` leaves 113 open, a LOOKUP among them.

```
== ci (seed 1, 300 operations per host)
   TB FAIL at 3000000000 ps: simulation time limit reached
   | FAIL: DEREFERENCE tag 0086 of host 1 (line 1647) is unfinished at the end of the record
== hot_conflict (seed 1, 200 operations per host)
   TB FAIL at 4406810000 ps: not drained within 3000 us: host 0 87 of 200 issued, 59 open; host 1 85 of 200, 54 open
```

The hub's own testbench uses stand-in shards that always accept acknowledgements and answer in a few cycles, so
it does not reproduce the stall. Candidates named by the rework itself: one FLUSH_ACK handled at a time across all
four shards, decrements issued at 13 cycles a row, and four page buffers for flush images.

## Decision

The image goes back to the first hub, with its RELEASE and FAILED payloads corrected, so that the main path passes
its top-level tests. The reworked hub stays in the history at b958830. It returns once the stall is found with the
top-level `hot_conflict` test, which shows it in two minutes.
