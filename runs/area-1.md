# Area, first round: where the shard's and the hub's LUTs go

The whole image packs to 90% of the device's LUTs, and at that fill the router does not finish. We synthesized the
shard and the hub alone, as `scripts/ooc.sh` does (`synth_ecp5 -nowidelut`), and charged every logic cell to
the source it comes from. ABC drops the source of the LUTs it maps, so `scripts/lut_sources.py` charges each LUT
and carry cell to the flops, RAMs and outputs that it reaches through other LUTs, shared evenly when it reaches
several, and groups them by register or by the capitals section of the line that assigns the register. The
tables below are from 226fd02 (`python3 scripts/lut_sources.py nd_shard.json --by register`).

## Where the LUTs go

Shard, 10,650 LUT4, 266 CCU2C, 145 DPR16X4, 6,496 flops. LUT total counts a carry cell as two LUTs and a
distributed RAM as six.

| register, RAM or output | where | LUT4 | CCU2C | DPR16X4 | FF | LUT total |
|---|---|---:|---:|---:|---:|---:|
| `waits.ready` (wait table) | nd_shard_wait.sv:182 | 746 | 0 | 0 | 32 | 746 |
| `fg_fetch_data` (write words of a request) | nd_shard.sv:1351 | 584 | 0 | 0 | 32 | 584 |
| `waits.set_equal_q` (wait table key compare) | nd_shard_wait.sv:99 | 342 | 0 | 0 | 32 | 342 |
| `ack_b_index` (FLUSH_ACK bucket match) | nd_shard.sv:701 | 314 | 0 | 0 | 4 | 314 |
| `epochs.pages` | nd_shard_epoch.sv:76 | 72 | 17 | 32 | 0 | 299 |
| `op_fp` (request fingerprint) | nd_shard.sv:1526 | 292 | 0 | 0 | 256 | 292 |
| page buffer block RAM ports | nd_shard_buffer.sv | 283 | 3 | 0 | 0 | 289 |
| `fg_infl_hits` (in-flight entry of the request's page) | nd_shard.sv:1297 | 276 | 0 | 0 | 16 | 276 |
| `infl_refill_q` (in-flight entry of the refill) | nd_shard.sv:666 | 276 | 0 | 0 | 16 | 276 |
| `bg_state` | nd_shard.sv | 207 | 0 | 0 | 90 | 207 |
| `candidates` (tag compare) | nd_shard.sv:1550 | 205 | 0 | 0 | 10 | 205 |
| `ack_b_select` (FLUSH_ACK bucket match) | nd_shard.sv:701 | 199 | 0 | 0 | 16 | 199 |
| `hdr_word` | nd_shard.sv:1123 | 198 | 0 | 0 | 246 | 198 |
| `rsd_index_q` (re-send search) | nd_shard.sv:2045 | 180 | 0 | 0 | 4 | 180 |
| `record_state` (FREED records) | nd_shard.sv:943 | 167 | 0 | 0 | 16 | 167 |
| `rsd_found_q` (re-send search) | nd_shard.sv:2045 | 112 | 0 | 0 | 1 | 112 |

By section the request sequencer holds 2,389 LUT4, the background sequencer's registers 1,365, the wait table
1,919, the in-flight records 890 and the port slices 338. The four searches of the 16-entry in-flight table
(the acknowledgement's bucket, the re-send's slot, the request's page and the refill's page) took 1,357 LUT4
together, 13% of the shard, for work that is rare except on the request's page.

Hub, 10,644 LUT4, 617 CCU2C, 220 DPR16X4, 10,835 flops.

| register, RAM or output | where | LUT4 | CCU2C | DPR16X4 | FF | LUT total |
|---|---|---:|---:|---:|---:|---:|
| writer's word bus `w_bus` (also seen as `mark_data`) | nd_hub_writer.sv:477 | 1,446 | 0 | 0 | 32 | 1,446 |
| `new_queue` of each ordering queue | nd_hub_order.sv:537 | 40 | 0 | 64 | 0 | 424 |
| `fill.stored` | nd_hub_fill.sv | 205 | 0 | 0 | 40 | 205 |
| `fill.slot_ram` | nd_hub_fill.sv:60 | 52 | 0 | 20 | 0 | 172 |
| `fill.bucket_ram` | nd_hub_fill.sv:59 | 90 | 0 | 8 | 0 | 138 |
| `load_bus` | nd_hub.sv:544 | 138 | 0 | 0 | 36 | 138 |
| `group_free` of each ordering queue | nd_hub_order.sv:381 | 266 | 0 | 0 | 32 | 266 |
| walk and landed states of each ordering queue | nd_hub_order.sv:302 | 132 | 0 | 64 | 0 | 516 |

The writer's word bus is one 32-bit AND-OR of 66 sources: five reply fields and ten FREED words of each shard, and
six words of the ordering queues and register packets. The ten FREED words of each shard came from a 320-bit
slice in the hub, loaded from 320 wires out of a 320-bit shift register in the shard. By file the ordering
queues (both) hold 2,875 LUT4, the writer 2,020, the port slices 388 LUT4 and 2,992 flops.

## Changes

Each change keeps every reply, message and FREED bit-exact. None touches the request sequencer, the wait table or
the look-ahead.

- Re-send search (91b7973). The background looked up the re-send's slot in all sixteen in-flight entries in
  every cycle. The entry is now searched one a cycle through the re-send port of the slot RAM that already fed
  the re-send's fields, and the choice of a re-send waits for the end of the search, 16 cycles at most. The entry
  found is tested again every cycle, so an acknowledgement or a free meanwhile drops it as before. A simulation
  assertion compares the result in B_RSD_START with all entries at once. The first unit run stopped on it: an
  entry can open a new flush after the search passed it, by a chained or rebuilt snapshot as well as by a new
  one, and the parallel search would then re-send that new flush at once. The search leaves it to the hub's next
  time-out, which the SoC takes either way, and the assertion now allows exactly that case. The planted fault
  `resend_index_off` now steps the search past its hit.
- Acknowledgement search (3597acc). A FLUSH_ACK compared its 28-bit bucket with all sixteen entries. It is now
  compared with one entry a cycle, reading tag and slot from distributed RAM, and the version compare and the
  flag test follow as before, so the version-write race is handled as it was. `ack_ready` is low from the take
  to the result, which the hub waits for anyway (its acknowledgement state machine sends one at a time). The
  result comes up to 15 cycles later. The tag flops (240) go, since only the search read them. An assertion
  checks the search's end against all entries, allowing only an entry opened after the search passed it, and
  the planted fault `ack_search_from_last` starts the search where the last one stopped. The unit testbench's
  acknowledgement copies now wait for `ack_ready`, so fewer of them meet a version write (7 in 2,000 requests,
  about 50 before), and the test still needs at least one.
- FREED stream (19bd98c). The shard hands a FREED over as ten words, one a cycle, from the top of the shift
  register that the record is read into, instead of 320 wires. The hub takes the words through a two-entry
  32-bit slice, and its writer takes each word as it passes the word bus, so the bus ORs 30 sources instead of 66
  and the hub's four 320-bit slices go. Shard and hub are joined by 1,120 fewer wires, which matters for the
  image's routing. The writer asserts that no FREED word is taken in a cycle that rewinds, which cannot happen
  because a job issues only after the one before has finished. Planted faults: `freed_word_kept` in the hub run
  (the FREED repeats its first word), `freed_word_short` in the shard run (nine words, which shifts every later
  FREED).
- Timing repairs (8c2b9d4). With fewer LUTs the placements moved, and the first runs failed 125 MHz on paths
  that the cuts had made or that had been close before (table below). The background's delta valid of a snapshot
  or rebuild tested the summed parts for zero through the carry chain and fed `delta_event`; it now compares
  the XOR of the parts with their OR shifted left by one, as the count zero test already does, with an
  assertion against the sum (planted fault `parts_cancel_inverted`). The acknowledgement search compared its
  RAM read in the same cycle and drove the index's enable; the read is now registered and compared a cycle
  later, and an entry opened in the cycle of its read is skipped, since the RAM still gives its old bucket. In
  the hub the forwarder's stale test (`judge_stale`) is registered from the scanner's write a cycle early, which
  takes the entry compare off the path into `lock_port`, with an assertion against the old expression
  (planted fault `stale_test_any_entry`).

We did not cut the wait table and the request's write-word select, since both belong to the request sequencer,
which is being changed for latency at the same time.

## Before and after

Out of context (`scripts/ooc.sh shard 1 2`, `scripts/ooc.sh hub 1 2`, nextpnr-ecp5 at 125 MHz), pinned to three
cores beside other work (load average 14 to 86). The before figures are those of the last timing rounds
(`runs/shard-timing-4.md`, `runs/hub-timing.md`) on the RTL that 226fd02 carries, not run again here. The LUT4
counts of 226fd02 are from our own synthesis, which gives the same numbers.

| unit | commit | seed 1 MHz | seed 2 MHz | LUT4 | CCU2C | DPR16X4 | flops | worst path |
|---|---|---|---|---|---|---|---|---|
| shard | 226fd02 (before) | 127.29 | 127.00 | 10,650 | 266 | 145 | 6,496 | |
| shard | 19bd98c | 123.69 FAIL | 118.41 FAIL | 9,936 | 266 | 153 | 6,279 | both seeds `delta.pending` or `delta.in_flight` through the snapshot's part sum into `delta_event` (8.09 and 8.44 ns) |
| shard | delta valid by XOR (working tree) | 118.84 FAIL | 121.29 FAIL | 9,959 | 266 | 153 | 6,279 | seed 1 `bg_state` through the access queue's fetch select into port A of the page buffer (8.41 ns), seed 2 `ack_scan_index` through the RAM read and the bucket compare into its own enable (8.24 ns) |
| shard | 8c2b9d4 (after) | 124.58 FAIL | 118.46 FAIL | 10,014 | 269 | 153 | 6,309 | both seeds the access queue's `entry_write[current]` and fetch select into port A of the page buffer (8.03 and 8.44 ns, 6.2 and 6.6 ns of it routing) |
| hub | 226fd02 (before) | 134.63 | 136.44 | 10,644 | 617 | 220 | 10,835 | |
| hub | 19bd98c | 116.75 FAIL | 134.52 | 9,946 | 614 | 220 | 9,777 | seed 1 `fill.s1_entry` through the stale test and the forwarder's decision into the enable of `fill.lock_port` (8.56 ns, 6.7 ns routing) |
| hub | 8c2b9d4 (after) | 139.82 | 136.54 | 9,927 | 614 | 220 | 9,773 | |

```
shard seed 1: ERROR: Max frequency for clock 'clk': 124.58 MHz (FAIL at 125.00 MHz)
shard seed 2: ERROR: Max frequency for clock 'clk': 118.46 MHz (FAIL at 125.00 MHz)
hub seed 1: Info: Max frequency for clock 'clk': 139.82 MHz (PASS at 125.00 MHz)
hub seed 2: Info: Max frequency for clock 'clk': 136.54 MHz (PASS at 125.00 MHz)
```

The shard alone no longer meets 125 MHz. Its last worst path is in the access queue and the page-buffer port A
select, which none of these changes touched: the current entry's write flag and owner, read by the send pointer,
choose the fetch address for port A of the page buffer. Before, that path was within the 0.2 to 0.3 ns of margin
that the last timing round left, and each of our three placements put a different path over the limit. The next
step is to register the port A select of a background write from the access queue's next state, which moves
into logic outside this round.

Whole design (`make synth`, `python3 scripts/resources.py build/synth/nd_top.json`), 226fd02 against 8c2b9d4:

| unit | LUT4 before | LUT4 after | flops before | flops after | LUT total before | LUT total after | ratio after |
|---|---|---|---|---|---|---|---|
| dispatcher and response merger | 4,770 | 4,016 | 6,801 | 5,743 | 5,332 | 4,572 | 2.08 |
| shard engine (4) | 41,585 | 38,986 | 24,404 | 23,656 | 47,153 | 44,770 | 2.15 |
| ordering queues (2) | 3,388 | 3,388 | 2,510 | 2,510 | 5,000 | 5,000 | 1.39 |
| fill and flush scheduler | 2,679 | 2,681 | 1,694 | 1,690 | 3,059 | 3,061 | 1.28 |
| total | 61,586 | 58,235 | 45,437 | 43,627 | 74,138 | 70,997 | 1.37 |

The whole design loses 3,351 LUT4 and 3,141 LUT equivalents (the shards gain 32 distributed RAMs for the search
ports), and 1,810 flops.

Simulation on the final RTL:

| check | commit | result |
|---|---|---|
| `scripts/lint.sh` | 8c2b9d4 | clean (slang, Verilator, Icarus) |
| `tb/unit/hub/run.sh` (JOBS=2), both simulators, 13 planted faults | 8c2b9d4 | 538 passed, 0 failed, every fault caught |
| `PLANTED=0 tb/unit/shard/run.sh`, both simulators | 8c2b9d4 | 22 passed, 0 failed (acknowledgement copies at a version write: 17) |
| shard planted faults `ack_search_from_last`, `freed_word_short`, `parts_cancel_inverted`, `resend_index_off`, `ack_compare_stale`, with the run's own `run_mutant` | 8c2b9d4 | 5 of 5 caught, each by its assertion or the FREED check |
| `JOBS=2 tb/top/run.sh ci` | 8c2b9d4 | 21 passed, 0 failed |
| `JOBS=2 tb/unit/shard/review.sh` | 8c2b9d4 | 18 passed, 0 failed |
| `OFFSETS="0 5 10 15" JOBS=2 tb/unit/shard_cases/run.sh` | 8c2b9d4 | 9 passed, 0 failed |

## Not done

- The shard alone misses 125 MHz on both seeds (124.58 and 118.46 MHz), on the access queue's port A select, as
  above. It is not fixed in this round.
- The other 30 planted faults of the shard run were started once with the full run on 8c2b9d4 and stopped
  unfinished: the 33 builds side by side on three cores, at a machine load of about 86, would not have ended
  within the session. Their lines and the logic they plant into are unchanged by this round, except
  `ack_compare_stale` and `resend_index_off`, which were run.
- The before figures of the shard and hub alone are taken from the earlier records and were not run again.
- The image was not placed or routed with these netlists.
- The unit testbench's acknowledgement copies now meet a version write 7 to 17 times in 2,000 requests, against
  about 50 before, because each copy waits for `ack_ready`.
- A re-send whose flush was reopened after its search passed the entry is left to the hub's next time-out,
  where the parallel search re-sent the new flush at once. Nothing in the tests depends on it, and the SoC takes
  either.
