# Area, second round: shard LUT mapping, registered park index, hub reset copy

The image of c244133 (the RTL of e220ca1) packed to 75,750 TRELLIS_COMB of 83,640 (90%), and at that fill the
router stalled on some seeds. This round brings it to 72,115 (86%) without changing any cycle. Most of the gain
comes from how the shards are mapped to LUTs, not from their RTL, and two small RTL changes take on the worst
core paths that the earlier runs named.

## Cause and fix

- LUT mapping of the shards. synth_ecp5 maps logic with abc9 (`&if -W 300`), which maps for delay and duplicates
  logic to do it. Each of the wait table's 96 key compares (13 to 15 bits) took 12 to 15 LUTs where 9 or 10 would
  do. ABC's LUT script (`abc -lut 4`, with `dch`, `mfs2` and `lutpack`) maps the shard to 9,691 LUT4 out of
  context where abc9 needs 10,486, and the wait table alone to 2,175 where abc9 needs 2,473. Its deepest LUT chain
  in the wait table is six LUTs against seven.
- Other units keep abc9. With ABC's script the link's transmit clock alone fell to 189.21 and 183.69 MHz on seeds
  1 and 2 against its 200 MHz target (219.35 and 223.81 MHz at 63a1eb6, whose link RTL is that of e220ca1), and
  the hub's top module grew by 441 LUT4. abc9 stops on a selection that leaves out modules with distributed RAM,
  so `flow/map_luts.ys` maps the whole design with abc9 and then puts in the shards' modules as ABC mapped them.
  `scripts/ooc.sh shard` maps the shard the same way.
- Park index. The wait table's park index was `op_replay ? op_index : free_index`, and `free_index` came out of
  a two-level choice from grouped registers, so the replay flag and the grouped choice drove the write enables of
  all 32 keys (896 flops), the chain heads and the ready flags. This was seed 2's worst path with the shard alone,
  and the free-entry path into the chain heads of run 13. The index is now a register, loaded in the cycle before
  each park with the replayed request's own entry or the free entry that the table will offer in the next cycle,
  found by one 32-entry search. The request and its entry do not change in that cycle. A simulation check compares
  the register with the old choice at every park.
- Hub reset. The hub took the core reset from the synchronizer flop that also feeds the links, the shards and the
  registers (run 11, seed 1, 3.20 ns of routing into the fill forwarder). `nd_reset_sync` now has a parameter for
  copies of its last flop, each kept by synthesis, and the hub takes a copy of its own. The copies share the
  earlier stages, so both are released in the same cycle.

## Before and after

Whole image, `make synth` and `python3 scripts/resources.py build/synth/nd_top.json`, then `make pack`.

| figure | e220ca1 | this round |
|---|---:|---:|
| LUT4 | 60,738 | 56,975 |
| RAM LUTs | 7,002 | 7,002 |
| CCU2C | 2,898 | 2,938 |
| TRELLIS_FF | 45,661 | 45,682 |
| DP16KD | 165 | 165 |
| LUT total (LUT4, RAM LUTs, two per CCU2C) | 73,536 | 69,853 |
| TRELLIS_COMB after packing | 75,750 (90%) | 72,115 (86%) |

By unit, LUT4 / CCU2C / FF:

| unit | e220ca1 | this round |
|---|---|---|
| shard engine (four) | 41,457 / 1,056 / 25,688 | 37,833 / 1,096 / 25,708 |
| count-delta table (four) | 1,244 / 20 / 1,600 | 1,104 / 20 / 1,600 |
| host link (two) | 3,656 / 556 / 3,234 | 3,657 / 556 / 3,234 |
| other units | unchanged | unchanged |

In one shard, `nd_shard_core` went from 6,970 to 6,353 LUT4 and `nd_shard_wait` from 2,460 to 2,203. The register
and the search of the park index cost about 20 LUT4 and 5 flops per shard, and the hub's reset copy one flop.

Units alone, `scripts/ooc.sh` (nextpnr-ecp5, out of context):

| unit | e220ca1 | this round |
|---|---|---|
| shard, seeds 1 to 4 | 130.51, 122.20, 117.25, 127.08 MHz | 132.22, 129.07, 129.08, 130.72 MHz |
| shard LUT4 / CCU2C / FF | 10,486 / 269 / 6,817 | 9,682 / 279 / 6,822 |
| hub, seeds 1 and 2 | 139.82, 136.54 MHz | unchanged RTL and mapping |

We also timed the other units alone with ABC's script, which the image does not use for them (seeds 1 and 2):
the link port's transmit, receive and core clocks 189.21 / 237.76 / 137.72 and 183.69 / 236.52 / 126.60 MHz, the
hub 138.10 and 137.38 MHz (9,775 LUT4 against 9,927), the register block's core and management clocks 150.78 /
83.53 and 146.56 / 82.75 MHz, and SDRAM channel 0's core and SDRAM clocks 168.01 / 196.27 and 146.65 / 194.48 MHz.
Only the link's transmit clock misses its target.

The shard meets 125 MHz on all four seeds. Seeds 1, 2 and 4 now end in the directory RAM's output (4.26 ns
clock-to-output) into `fg_page_state_q`, and seed 3 in `bg_entry` through the merge record RAM into
`park_ready_now` (5.91 ns of routing). The park index is no longer among the worst paths. With ABC's script alone,
before the park index register, the shard reached 125.87, 129.33, 130.82 and 121.76 MHz.

## Checks

| check | result |
|---|---|
| `JOBS=3 tb/top/run.sh ci` | 22 of 22 pass, every `record.txt` byte-identical to e220ca1's (run in a clean clone) |
| `PLANTED_JOBS=4 tb/unit/shard/run.sh` | 87 of 87, all 52 planted faults caught |
| `tb/unit/shard/review.sh` | 18 of 18 |
| `tb/unit/shard_cases/run.sh` | 9 of 9 |
| `make lint` | clean in slang, Verilator and Icarus |
| `JOBS=2 scripts/smoke.sh netlist` | passes on the netlist of this round, and its record is identical to that of `scripts/smoke.sh rtl`, times included |

A netlist with every unit mapped by ABC's script also passed the smoke test. A first smoke build of this round's
netlist stopped when the disk filled up beside other work, and the second one passed.

The new park-index check was seen to fail. With the replay case taken out of the register's input, the unit
testbench (`+requests=1500 +ecc=1 +review=1 +seed=14`) stops at 948 us with "registered park index 0 differs from
entry 17".

Verilator reports the synchronizer's new output flop as SYNCASYNCNET, because the output also resets other
synchronizers asynchronously. The rule is waived for `nd_reset_sync.sv` in `scripts/verilator_waivers.vlt` and in
the link unit's lint file.

## Not checked

- No seed of the whole image was placed or routed, so the TRELLIS_COMB figure is from packing only, and the hub
  reset copy has not been timed in the image. The hub still takes one copy for all its units.
- Synthesis takes about 6 minutes instead of 5, since the shards are mapped twice.
- The hub, link, register block and SDRAM channel were not timed alone again with abc9, since their RTL and
  mapping are as before. The link's copy of `nd_reset_sync` has the same flops under new names.
- `tb/unit/hub/run.sh` was not run, since no hub file changed.
- The acknowledgement search path (`ack_c_equal` into `rebuild_skip_q` and `event_pulse[5]`, run 11 seeds 2 to 4)
  is not changed. The session compare in `ack_match` could be registered a cycle earlier only if the session
  never changes while an acknowledgement is in its last stage, which we could not show.
