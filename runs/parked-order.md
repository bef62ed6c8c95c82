# PARKED replies in arrival order

The record checker failed the long saturation record on the parked-row rule:

```
PARKED hands out handle 55 of host 0 while row 20 was free
```

## Cause and fix

The row choice was right. Each DEREFERENCE took the lowest free row on its first beat and marked the row new
on its last. PARKED, however, was sent by the ordering queue's engine when its walk of the rows reached a new
row, so the replies of one host left in row order. A DEREFERENCE that took row 54 was answered before an
earlier one that took row 8 whenever the walk stood between the two rows. The checker sees row 8 still free
when handle 54 goes out and flags it.

Each host's ordering queue now keeps a queue of its new rows in arrival order (256 entries of 8 bits in
distributed RAM, since a host has at most 256 rows). The engine takes the head ahead of the walk and behind
the -1 markers, reads the row's token words and hands PARKED on. The head row and its valid flag are
registered, so the queue adds no logic in front of the writer's arbitration, which still sees only the
message register. The head leaves the queue when its PARKED is handed on, so a reply that a lost scan cuts
short is taken again from the same head. The walk no longer acts on new rows.

The hub test `test_parked_order` frees rows in random order and then sends bursts of DEREFERENCEs. It checks
every handle against the lowest row free at arrival and the PARKED order against the arrival order.

| RTL | `test_parked_order` alone (`+only=parked_order`) |
|---|---|
| before the fix, Icarus and Verilator | 51 passed, 2 failed: rounds 4 and 9, "16 of 19 PARKED replies overtake an earlier DEREFERENCE's" |
| with the queue, Icarus | 53 passed, 0 failed |
| with the queue, no hold of the valid flag after a pop (planted), Verilator | the full hub run: 193 passed, 15 failed, among them `test_parked_full`, parked order round 2 and the stress test |

## Timing of the hub alone

`scripts/ooc.sh hub 1 2`, 125 MHz target:

| | seed 1 | seed 2 | LUT4 | flops | DPR16X4 | EBR |
|---|---|---|---|---|---|---|
| before (287fd77) | 127.39 MHz | 126.15 MHz | 10,281 | 10,717 | 156 | 35 |
| with the queue | 127.96 MHz | 131.34 MHz | 10,629 | 10,771 | 220 | 35 |

Before the fix both worst paths ran from the ordering queue's reset clear and dereference room into the
input port's acceptance logic (`order.clearing` to `fill.stored`, 7.85 ns, and `order.deref_room` to
`port_in.skid_valid`, 7.93 ns). With the queue the worst paths are the engine's state-write priority
(`landed_check` to `event_done`, 7.81 ns) on seed 1 and the flush table write enable (`act_bstate` to
`entry_table`, 7.62 ns) on seed 2. Neither passes through the queue. The queue costs about 170 LUT4 and 32
DPR16X4 per host, mostly the read multiplexer of 256 entries.

## Other checks

All on the RTL of df3282d, which the later commits of this change leave as it is:

| Check | Result |
|---|---|
| `scripts/lint.sh` | clean (slang, Verilator, Icarus) |
| `tb/unit/hub/run.sh` with `test_parked_order` | 511 passed, 0 failed (Icarus 245, Verilator 245, stress seeds 2 and 3 10 each, lint 1) |
| `tb/top/run.sh ci` | 19 passed, 0 failed, model check passes on every record |
| `tb/top/run.sh saturation` | model check passes; 3,362,368 operations per second (236.2% above 1,000,000), 1,211 s |
| `tb/top/run.sh load` | fails its 4 us check, model check passes; 54 of 14,405 cached lookups over 4 us, mean 2.021 us, 99th percentile 3.395 us, maximum 10.123 us (9.045 us of it in the shard) |

The saturation record now passes the parked-row rule, which its record of 8e733aa failed at 10,186 us. We did
not run saturation on the RTL just before the fix. Every step still has cached lookups over 4 us (6 in the
first step, 417 in the last, maximum 16.531 us), which is the open latency issue and not part of this change.

## Not run

The whole image was not placed and routed with the queue, and the power-cut runs were not repeated.
