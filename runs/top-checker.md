# Record checker, SoC model and test expectations

The RTL is that of 33d14db throughout, and nothing in `rtl/` was changed. Top-level runs are Verilator builds of
the worktree at the commits named below. Seeds are the run script's default (1) unless a table names them.

## Flush copies and fill requests after a retrain (`reset_link`)

The checker ordered the copies of one flush image by the arrival of their first chunk. In `reset_link` a port is
reset while it carries a flush, the hub decides the copy for the other port when `link_up` falls, and the
original's unacknowledged chunks are replayed once the port has trained again. When the replayed original
arrived before the copy, the checker called the copy "sent again while the port was up". The same ordering
picked the latest fill tag by arrival, so a FILL_REQUEST replayed after the retrain replaced the re-request that
had already been answered on the other port, and the later stale FILL_DATA was replayed as a refill:

```
297922000 h0 tx type=FLUSH tag=0025 sub=2 ...        replayed, handed over before the loss at 250280000
298435000 h0 tx type=FILL_REQUEST tag=0025 ... w=387083f5    replayed, superseded by tag 0035 on port 1 at 250392000
298609000 h0 tx type=NOTICE tag=0000 sub=0 w=00000002,00000000
FAIL: line 517 (302722000 ps): LOOKUP tag 0027 of host 0 ... (first failure of the backtracking replay)
      bucket 387083f5 was refilled with changes pending and no uncorrectable error injected (its cause)
```

Replayed frames come out ahead of the NOTICE(port up) that the FPGA sends on the port after training, so the
checker now places a FLUSH or FILL_REQUEST that arrives after an outage and before that NOTICE at the start of the
outage. Copies are ordered by that time, a copy on the other port is legal when the carrying port went down after
it, and a request placed before the other port's request no longer becomes the latest. Whether a port loss owes a
copy is still judged from arrival, so nothing is demanded of a frame that may have been handed over late. The new
model tests show a replayed original and a replayed stale request passing (both fail on 33d14db's checker) and an
original that arrives after the NOTICE failing with "sent again on port 1 while port 0, which carried it, was up".

| `reset_link`, 300 operations | checker of 33d14db | checker of 2623048 |
|---|---|---|
| seed 1 | LOOKUP 0027 answered HIT, model expects ABSENT | port 0 went down at 318350000 ps while it carried the FLUSH of bucket 244113f3 version 3, which was not sent on port 1 |
| seed 2 | FLUSH 2df42bc4 v2 sent again on port 0 while port 1 was up | pass |
| seed 3 | FLUSH 167842d6 v1 sent again on port 1 while port 0 was up | port 1 went down at 520450000 ps while it carried the FLUSH of bucket 37d9d110 version 4, which was not sent on port 0 |
| seed 4 | FLUSH aa09b7d v1 sent again on port 0 while port 1 was up | pass |

The test stays in the misses. Seeds 1 and 3 fail the way `ci` does: the hub streams a lost port's copies one
after another (seed 3: port 1 down at 520.45 us, the copy of 3d783c34 on port 0 from 524.29 to 527.25 us), and
the original, finished on its own port after the retrain, is acknowledged (seed 1 at 327.2 us, seed 3 at
528.25 us) before the copy of 244113f3 or 37d9d110 has started, and the hub then drops the copy. The
specification sends the copy at once, whatever happens to the lost port afterwards.

The same records show a link behaviour that no check catches. In all four seeds the first receive-side reset of
each port (at about 250 and 350 us) is followed by the SoC seeing the link up 4.7 us later, but the FPGA sends
nothing on that port and no NOTICE(port up) on either port until the SoC's link layer retrains by itself about
40 us later (seed 1: down 250.28, up 254.79, down 292.21, up 296.92, NOTICE 296.73 us on port 1). The test only
waits up to 300 us for the link, so it passes.

## Fill counters in `registers`

The test expected no fill requested again and one stale FILL_DATA (the one it injects). The retrain of port 1 at
478 us catches fill 0028 of bucket 1ef5b3da, which is requested again on port 0 as 0038, and SoC 1 sends chunks
1 to 3 of 0028 after the retrain, so the dispatcher counts one re-request and 1 + 3 stale chunks. The test now
bounds both from what the SoCs saw: a request whose bucket's previous request was not answered in full when it
arrived is certainly a re-request, the old tag's chunks sent after the new request arrived are certainly stale,
and earlier ones may be. The refill after the double-bit error is left out, and the FILL_REQUEST count must equal
the shards' misses plus the re-requests plus that one refill. The register document now says how these events
are counted.

| counter | 33d14db, 300 operations | ac60ee1, 300 operations | ac60ee1, CI, 100 operations |
|---|---|---|---|
| stale FILL_DATA | 4, expected 1 | 4, expected 4 to 5 | 4, expected 4 to 5 |
| fills requested again | 1, expected 0 | 1, expected 1 to 1 | 1, expected 1 to 1 |
| FILL_REQUEST sent less misses and re-requests | not checked | 1, expected 1 | 1, expected 1 |

A copy of the design whose hub never pulses the stale and re-request events (not committed) fails all three:
stale FILL_DATA reads 0 (expected 4 to 5), fills requested again 0 (expected 1), the difference 2 (expected 1).
`registers` passes and is in the CI set.

## Power cuts with the `sent` line

At the end of a run the SoC model records every message still in its link peer's replay buffer after a whole
first transmission as `sent`. The checker accepts these lines at a power cut and at the end of the record (a core
reset still rejects them) and does not require a reply to them. `CUT_SEEDS="$(seq 1 40)" PARALLEL=4
tb/top/run.sh cuts` on the tree of f31521c:

| cut kind | runs | passed |
|---|---|---|
| anywhere | 4 | 3 (4 with 82a4f58) |
| snapshot | 4 | 4 |
| merge | 4 | 4 |
| flush_at_soc | 4 | 4 |
| retrain | 4 | 4 |
| sdram_reset | 4 | 4 |
| core_reset | 4 | 4 |
| link_reset | 4 | 4 |
| in_training | 4 | 4 |
| in_recovery | 4 | 4 |
| total | 40 | 39 (40) |

31 of the 40 records carry `sent` lines. Without them seeds 7 and 27 (both link_reset) fail with "stamp N of
shard S in era 0 was taken by no recorded request", the failure of the six link_reset runs before. Seed 40 failed
with "no FREED for fp 2a69f480... on live port 0 after its removal was acknowledged at 326284000 ps": host 1
inserted the fingerprint again at 328.2 us, after the acknowledgement and before the FREED was read out (the other
entry of that removal got its FREED at 339.65 us), which the specification allows to cancel it. The checker of
82a4f58 accepts an insert answered within the FREED's 100 us, and seed 40 then passes. Seed 499 alone
(`CUT_SEEDS=499 PARALLEL=1`), an in_recovery cut at 424.08 us after a core reset at 407.54 us, passes. We did not
check whether its -1 and REFERENCE met on one entry as in the failing run of c051d1c.

## `merge_sweep_bypass` at the shard's ports

The driver met the case's `align` line before the -1 had been issued, so it waited for a read of the page by some
earlier pass and then let the -1 finish before the FLUSH_ACK. The translation now issues the FLUSH_ACK 0 to 15
cycles after the -1's handshake, and the case passes at all 16 offsets. A trace of offsets 0, 1, 2, 8 and 15
shows the same shard timing at each: the -1's delta lookup of A at cycle 10254, its write at 10258, and the
merge's lookup of A only at 10309, because the -1 keeps the page until its last-token write has been confirmed.
The merge therefore never claims the page in the cycle after the delta write, and a copy of the shard whose delta
table writes three cycles late passed every pipeline case. A copy whose merge commit drops the pending part
fails this case at offsets 0, 7 and 15 (FLUSH version 2 count 2, the case states 1).

## Runs after the changes

| check | result | commit |
|---|---|---|
| `python3 -m pytest tests/` | 173 passed | 82a4f58 |
| `tb/unit/shard_cases/run.sh` | 9 passed, 0 failed, 0 known misses | 82a4f58 |
| `JOBS=4 tb/top/run.sh ci` | 17 passed, 0 failed | 82a4f58 |

Not run: `make check`, the port-loss tests and the long modes.
