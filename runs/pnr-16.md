# Run 16: registered delta sum, not taken

The shard alone misses 125 MHz on all four seeds at 7dcbfd2 (123.47, 124.36, 123.82 and 121.89 MHz). On every
seed the worst path starts at the delta table's registered pending and in-flight parts and runs through their sum
into the foreground's delta limit, total and underflow test, two carry chains in one cycle. We tried a change
that keeps every cycle: the delta table registers the sum beside its parts, and the foreground compares the
registered sum. A simulation check compares the sum with its parts, and the two planted faults on those lines
(`lookup_ignores_in_flight` in the shard unit run, `review3_rebuild_range` among the review faults) were moved to
the new lines.

| check | result |
|---|---|
| `JOBS=3 tb/top/run.sh ci` | 22 of 22, every record byte-identical to those of 36a2edd |
| `PLANTED_JOBS=5 tb/unit/shard/run.sh` | 93 of 93, 55 planted faults caught |
| `tb/unit/shard/review.sh planted` | 8 of 8 caught |
| `scripts/ooc.sh shard 1 2 3 4` | 130.72, 121.40, 129.74 and 126.69 MHz |

Alone, the shard then met 125 MHz on seeds 1, 3 and 4. Seed 2's worst path moved to the in-flight index of the
background into a token check's reset (`bg_infl` to `token_bad`, 6.30 ns of routing).

`PNR_LIMIT=10800 make seeds` on a clean clone of that change (TRELLIS_COMB 71,951, 86%) ended after 54 minutes:

| clock | target MHz | seed 1 | committed seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_core | 93.75 | 102.44 | 86.94 FAIL | 103.24 | 95.45 |
| clk_sdram | 125 | 121.09 FAIL | 154.58 | 141.28 | 151.19 |
| lowest link clock | 150 | 194.97 | 204.21 | 209.64 | 208.64 |
| clk_ref | 25 | 91.76 | 88.94 | 90.10 | 87.59 |
| hold violations, crossings | 0 | 0, 16 pairs 0 | 0, 16 pairs 0 | 0, 16 pairs 0 | 0, 16 pairs 0 |

```
committed seed met: False; other seeds met: 2 of 3
```

The committed seed failed on shard 3's acknowledgement scan, placed in three parts across the device:

```
routing  3.35  3.74 Net g_shard[3].shard.core.ack_read_index[1] (87,43) -> (112,85)
routing  2.95 10.28 Net g_shard[3].shard.core.ack_read_valid_..._Z[3] (110,64) -> (76,39)
setup    0.00 11.50 Source g_shard[3].shard.core.ack_b_valid_TRELLIS_FF_Q.DI
```

Seed 1 failed the SDRAM clock in channel 1's sequencer, whose write decision at (115,66) drove a flop at (113,8)
(3.15 ns). Channel 1 has its data pins on the top edge and its command pins on the bottom edge, so its sequencer
sits between them. Neither path touches the changed logic. The change moved the placement of the whole image, and
this seed drew a worse one.

We kept the RTL of run 15, which met every clock on all four seeds, and left this change out, so the shard alone
still misses 125 MHz. The acknowledgement scan was the worst core path of runs 11 and 12 as well, and of seed 3 of
run 15. Registering it in two stages and a reset copy per SDRAM channel would come before this change is tried
again.
