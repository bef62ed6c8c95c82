# Port loss: re-sends ahead of other background work

On 18a85e3 `port_loss_clock1` never copied the second of its two outstanding flushes at seeds 1, 2 and 3. At seed
3 the copy was missing from three more port-loss tests. The seed 1 cause was known from the first port-loss
runs. We traced seed 3 with a probe module bound into `nd_hub_flush` and `nd_shard_core` (kept in `build/`, not
committed). It printed the hub's in-flight entries, its re-send requests and stream locks, and each background
operation the shard started. The fix is in 3d0b5ce, and its checks are in 1023bc2.

## Cause

- **Seed 1.** The shard's background took a re-send only when nothing else waited. Three fills' data (one chunk
  every 0.49 us, 1.1 us to write each) kept it waiting, and the original was acknowledged on the returned port
  17 us after the loss, before the re-send had started.
- **Seed 3.** A first form of the fix, which gave a found re-send the turn after any operation started while it
  waited, was not enough. Shard 0 had started a snapshot at 290.897 us, before the loss, and the snapshot waited
  in `B_SNAP_HEAD` to claim a page that requests kept busy until 300.54 us. The re-send came at 293.606 us and was
  found at once, but it could not start until the snapshot had claimed its page and finished (305.36 us). Fill
  data then went first, since the snapshot had started before the re-send came. The hub locked the copy at
  308.401 us and it left 18.9 us after the loss.

```
293.596 hub    entry 8 SENT -> WAITING, re-send to shard 0 slot 2888
293.628 shard 0 re-send search ends, entry found (snapshot of 290.897 waiting to claim)
300.540 shard 0 snapshot claims its page, runs to 305.361
305.383 shard 0 fill data (turn not taken), re-send starts at 306.460
308.401 hub    locks shard 0's copy, entry 8 sent at 312.017
```

## Fix

- A found re-send with a free image takes the background's next turn. The turn goes to it after whatever operation
  runs while it waits, so fill data, fill checks, refill steps, FREED reads and merges hold it back by one
  operation at most.
- A snapshot in `B_SNAP_HEAD` or a merge in `B_MRG_CLAIM` that cannot claim its page has changed nothing yet, so it
  goes back to idle when a found re-send is waiting and is chosen again afterwards. The claim test itself
  (`claim_clear_q`, `bg_can_claim`, `replay_near`) is unchanged.
- Two simulation assertions check the rule. One counts the other operations started while a found re-send had a
  free image and fails at two. The other fails when a found re-send has waited four cycles behind a claim wait.
- Two planted faults in the shard unit run: `resend_behind_fills` removes the priority line and is caught by the
  first assertion (`a found re-send waited behind two other background operations`, seed 14), and
  `resend_waits_for_claim` removes the snapshot's step back and is caught by the second with `+parked=1`.

## Results

`SEED=n JOBS=1 tb/top/run.sh misses` and `OPS=150 SEED=n tb/top/run.sh port_loss_clock1` on 3bf9efb, and the
same tests run from a build of 18a85e3 with the same seeds and operation counts.
Copy times run from the loss to the whole FLUSH at the surviving host, bounds in brackets. "never" means a flush
outstanding on the lost port had no copy by the time the test checked.

| test, seed | copies before (us) | copies after (us) | lookups over 4 us, before / after (longest after) |
|---|---|---|---|
| port_loss_clock1, 1 | 5.031, never | 5.031, 8.111 (10, 13) | 0 / 0 (3.548) |
| port_loss_clock1, 2 | 8.957, never | 8.831, 11.464 (10, 13) | 0 / 0 (3.351) |
| port_loss_clock1, 3 | 5.897, never | 5.671, 8.937 (10, 13) | 14 / 14 (12.351) |
| port_loss_framing1, 1 | 7.668, 10.215 | 7.668, 10.215 (10, 13) | 1 / 1 (5.636) |
| port_loss_framing1, 2 | 6.568, 12.135 | 6.568, 12.135 (10, 13) | 2 / 2 (6.887) |
| port_loss_framing1, 3 | 6.567, never | 6.100, 8.913 (10, 13) | 14 / 17 (11.551) |
| port_loss_clock0, 1 | 6.260 | 6.260 (10) | 1 / 1 (4.745) |
| port_loss_clock0, 2 | 5.820, 8.313 | 5.820, 8.313 (10, 13) | 2 / 2 (4.785) |
| port_loss_clock0, 3 | never | 8.553 (10) | 8 / 11 (13.388) |
| port_loss_framing0, 1 | 5.148, 7.708 | 5.148, 7.708 (10, 13) | 4 / 4 (6.140) |
| port_loss_framing0, 2 | 5.864, 10.804 | 5.864, 10.804 (10, 13) | 1 / 1 (5.739) |
| port_loss_framing0, 3 | never | 12.240 (10), late | 10 / 10 (13.416) |

Every record passed the model check after the fix. `port_loss_clock1` now passes at seeds 1 and 2 and joins the CI
set. At seed 3 it fails only its lookup check, as before the fix. `load_short` is unchanged at seeds 1, 2 and 3 (11,
33 and 46 of about 2,870 cached lookups over 4 us, longest 6.815, 10.167 and 12.928 us). On 18a85e3,
`port_loss_clock0` at seed 3 also broke the reply-gap bound (port 1 silent for 5.6 us while it owed a fast reply).
After the fix no test breaks it. An earlier form of the fix without the step back broke it at seed 3 of
`port_loss_clock1` (5.3 us).

## Still open

- **`port_loss_framing0`, seed 3.** Its one counted copy (shard 0) arrived 12.24 us after the loss against 10 us.
  Shard 0 had begun a fill's check just before the re-send came (295.985 to 299.206 us, 3.2 us against the 2.8 us
  the specification allows for the operation in progress), and the snapshot-slot read took 2.75 us. Meanwhile
  port 1 carried a copy of shard 3's image, which port 0 had begun to send when it went down but of which SoC 0
  held no frame, and then started a new image of shard 1 at 302.2 us, before shard 0's copy had reached a page buffer. The copy
  followed at 305.96 us. The testbench counts only the flushes that the lost SoC had seen, so shard 3's copy does
  not give shard 0's copy the second place (13 us) that the specification's count by arrival would. We changed
  neither the hub's port order nor the testbench's count.
- **Cached lookups.** The three tests left in the misses fail their 4 us lookup check at every seed, and at seed 3
  all four tests have 10 to 17 slow lookups, before and after the fix. The slowest spend 7.2 us in the shard and
  3.8 us waiting for the shard to take them (`latency_segment` 4 and 2 of `port_loss_clock1` seed 3), as the
  first port-loss record found. That is known issue 2.
- **Shard timing.** `scripts/ooc.sh shard 1 2` gives 124.64 and 125.83 MHz on 3d0b5ce against 125 MHz, so seed 1
  misses by 0.02 ns. 18a85e3 gives 127.76 and 130.28 MHz on this machine, as recorded for 2c68694. The worst path
  of seed 1 runs from the background state through `buf_we` into port A's address of the page buffer (8.02 ns, 2.04
  ns of logic), which the change does not touch. We tried five variants of the same logic, each placed on both
  seeds, and none met both. The change adds 45 LUT4 and one flop (10,129 LUT4 against 10,084).

| variant of 3d0b5ce | seed 1 (MHz) | seed 2 (MHz) |
|---|---|---|
| as committed | 124.64 | 125.83 |
| step back registered a cycle, turn from it too | 119.19 | 124.55 |
| step back in snapshots only | 124.89 | 128.97 |
| step back from a register, turn unchanged | 130.94 | 119.83 |
| turn without the pending term | 126.76 | 121.15 |
| step back in snapshots only, turn without the pending term | 127.24 | 123.78 |

  Results move by up to 11 MHz between forms that differ by a register or a term. The worst paths of the failing
  runs start in existing logic each time (the background state into the page-buffer address, the re-send search
  into `rsd_index`, the access queue's write flags, the durable epoch, the FREED records, the wait table's keys).
  The shard has no margin left for a change of any size, so this needs a timing round of its own.

## On the merged RTL (c244133)

With the per-shard reset flop, the registered claim test and the lookup latency round added, `JOBS=3
tb/top/run.sh misses` at seed 1 gives every copy in bound, and each test fails only its lookup check:

| test | copies after the loss (bound) | surviving host's lookups over 4 us |
|---|---|---|
| `port_loss_framing1` | 7.668 us (10), 10.215 us (13) | 1 of 29, 5.636 us |
| `port_loss_clock0` | 6.260 us (10) | 1 of 25, 4.745 us |
| `port_loss_framing0` | 5.148 us (10), 7.708 us (13) | 4 of 31, 6.126 us |

`port_loss_clock1` passes in the CI set (22 of 22, `JOBS=3 tb/top/run.sh ci`). Seeds 2 and 3 were not run on
this RTL.

Seeds 2 and 3 on the same RTL (`SEED=n JOBS=2 TOP_BUILD=misses tb/top/run.sh misses` on a worktree of e220ca1).
Every copy is in bound and every record passes the model check, but the lookup check fails on all six, and at seed
3 the surviving port also breaks the reply-gap bound: it stayed silent for more than 4 us while it owed a fast
reply, which no test did on 3bf9efb.

| test, seed | copies after the loss (bound) | surviving host's lookups over 4 us | silent past the bound |
|---|---|---|---|
| `port_loss_framing1`, 2 | 7.027 (10), 9.553 (13) | 4 of 29, 9.406 us | no |
| `port_loss_clock0`, 2 | 5.840 (13), 10.907 (16) | 2 of 37, 5.013 us | no |
| `port_loss_framing0`, 2 | 5.833 (10), 8.180 (13), 10.527 (16) | 2 of 32, 4.994 us | no |
| `port_loss_framing1`, 3 | 6.768 (10), 9.115 (13) | 10 of 31, 14.557 us | port 0, 280.58 to 284.83 us |
| `port_loss_clock0`, 3 | 9.800 (10), 12.613 (13) | 14 of 32, 15.587 us | port 1, 279.35 to 283.87 us |
| `port_loss_framing0`, 3 | 9.328 (10), 11.881 (13) | 21 of 32, 15.587 us | port 1, three times from 279.35 to 342.63 us |

`port_loss_framing0` at seed 3 now counts two copies, both in bound, where 3bf9efb had one late copy at 12.240 us.
`load_short` in the same runs has 22 of 2,916 cached lookups over 4 us at seed 2 (maximum 10.167 us, 1 of 2,048 in
the steady state at 8.221 us) and 26 of 2,850 at seed 3 (maximum 12.928 us, 2 of 1,970 in the steady state,
4.451 us). The slow lookups at seeds 2 and 3 were not traced on this RTL.
