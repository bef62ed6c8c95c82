# FREED after a removal: the cancel window of the record checker

The shard and the record checker disagreed on when an insert of a removed fingerprint cancels its FREED. The
specification (zero-count removal) lets an insert cancel the FREED before the removal flush is acknowledged, and
after it while the FREED has not been read out. Every failing record we found followed that rule, so the checker
was changed and nothing in `rtl/` was.

## What failed and why

The two CI failures of 9cb97b2 (`hot_conflict` and `power_cut` at seed 1, 9e0896c) were judged by the checker of
that branch (d93c5d2). It did not yet have 82a4f58, which lets an insert answered within 100 us after the
acknowledgement excuse a missing FREED. Main had 82a4f58 by then. In `power_cut` the insert came 20 us after the
acknowledgement:

```
342282000 h0 rx type=FLUSH_ACK tag=0027 sub=0 w=1920c9f6,00000001,00000004      removal flush acknowledged
360200000 h0 rx type=REFERENCE tag=009b sub=0 w=648327d8,e21d432b,...
362412000 h0 tx type=APPLIED tag=009b sub=0 w=e6d0ea4a,3f2da504,00000001,0000002b,00000001   inserted again
```

No FREED followed, which the rule allows. The checker of d93c5d2 fails both records with "no FREED for fp ... on
live port 0", and the checker of be7a5d3 passes both.

One record fails the checker of be7a5d3 as well (`load_short` seed 2 of 9cb97b2 on its branch). The merge of the
acknowledgement of version 0x15 of bucket 2ea6fa47 removed fingerprint ba9be91d. Host 0 inserted it again, and the
insert was answered before the removal flush (version 0x16) had left:

```
1154828000 h1 rx type=FLUSH_ACK tag=0031 sub=0 w=2ea6fa47,00000001,00000015     merge removes the entry
1158199000 h0 rx type=REFERENCE tag=01f2 sub=0 w=ba9be91d,357fe037,...
1165945000 h0 tx type=APPLIED tag=01f2 sub=0 w=74c7b135,a7c77a8b,00000001,000001d1,00000001
1166199000 h1 tx type=FLUSH tag=0032 sub=0 w=2ea6fa47,00000016,00012c05,...      removal flush leaves
1168912000 h1 rx type=FLUSH_ACK tag=0032 sub=0 w=2ea6fa47,00000001,00000016
FAIL: no FREED for fp ba9be91d...a8b on live port 0 after its removal was acknowledged at 1168912000 ps
```

The insert came before the acknowledgement, so it must cancel the FREED, and the shard did. The checker counted an
insert as cancelling only when its reply fell between the removal flush's first chunk and the acknowledgement. Its
later window, for inserts after the acknowledgement, needed a reply after it. This insert was in neither.

## The fix

The checker now takes the inserts of a removal from the replay of its page. These are the REFERENCEs that inserted
an entry after the removal and before the next removal of the same fingerprint, so the removal flush's send time no
longer matters. The rules follow the specification:

- An insert answered by the time the acknowledgement reached the port was applied before the merge that makes the
  FREED sendable, so a FREED after it fails.
- With no FREED sent at all, any insert that arrived within 100 us of the acknowledgement excuses it. It was
  bounded by its reply before, but its arrival is the earliest time it can take effect.
- A FREED sent on one port was read out, so it is still owed on every live port whatever insert followed.
- An insert of another fingerprint of the page that agrees on bits 47:0 also cancels, because the shard compares
  only those bits.
- A FREED needs an acknowledged removal of its entry before it. Formerly only the first removal of that entry was
  looked at.

The 100 us is the checker's own bound on how late an uncancelled FREED may be read out. The specification gives no
such figure.

## Tests

Twelve model tests were added in `tests/model/test_check_ports.py`. Four of them fail with the checker of be7a5d3:
it misses a FREED sent after an insert answered before the removal flush left, and it rejects three legal records
(an insert answered before the removal flush left with no FREED, an insert that arrived before the 100 us and was
answered after it, and a 48-bit alias). Each new or changed condition was planted wrong in a copy of the checker,
and each copy fails at least one test:

| planted change | tests failing |
|---|---|
| cancel window starts at the removal flush's first chunk | FREED after an insert before the removal flush leaves |
| a FREED after a cancelling insert is accepted | that test and FREED after an insert before the acknowledgement |
| every insert excuses a missing FREED | insert 100 us or more after the acknowledgement, insert arriving after the FREED is due |
| the excuse is bounded by the reply | insert arriving before the FREED is due |
| inserts compared on the whole fingerprint | insert agreeing on the compared bits |
| every insert of the page cancels | insert of another fingerprint |
| the excuse also applies after a FREED on one port | FREED read out goes to both ports |
| a FREED before the acknowledgement is accepted | FREED before the acknowledgement |
| inserts taken from the start of the page's replay | 12 tests, the plain removal record among them |

## Runs

Builds of be7a5d3 (main) and of bed8557 with 9cb97b2 applied to `rtl/hub/nd_hub_port_in.sv`. The other records were
written on the 9cb97b2 branch (RTL of 9cb97b2 and 9e0896c) and checked again here.

| record | checker of d93c5d2 | checker of be7a5d3 | checker of bed8557 |
|---|---|---|---|
| `power_cut` seed 1, 9cb97b2 branch | no FREED | pass | pass |
| `hot_conflict` seed 1, 9cb97b2 branch | no FREED | pass | pass |
| `load_short` seed 2, 9cb97b2 branch | no FREED | no FREED | pass |
| `load_short` seeds 2, 3, 4, be7a5d3 | seed 2 only, pass | pass | pass |
| `load_short` seeds 2, 3, 4, bed8557 with 9cb97b2 | not run | pass | pass |
| `tb/top/run.sh ci`, bed8557 with 9cb97b2 (17 tests) | `power_cut` and `hot_conflict` pass | 17 pass | 17 pass |

Every `load_short` run fails its 4 us check, as known (largest lookup 15.29, 15.46 and 22.36 us on be7a5d3, and
15.19, 15.14 and 23.24 us with 9cb97b2). In the six `load_short` runs, every insert answered before the
acknowledgement (seven removals) was followed by no FREED. Of the 23 removals whose insert arrived within 100 us
and was answered after the acknowledgement, 19 still sent their FREED and 4 did not. `python3 -m pytest tests/`
passes 189 tests.

Both checkers were also run over 95 records with FREED from four other build folders. Only the `load_short` record
above changes its verdict. A `reset_link` record of the 9cb97b2 branch fails both with "no FREED ... on live port
1". Port 1 was up from 351.55 to 388.96 us as the SoC saw it, but nothing reached it in that time, not even
NOTICE(port up). We did not look into it further.

## Not done

- `make check` was not run. Of the planted faults only m1 was run (`scripts/mutants.py check --only m1`), the
  one that the top-level CI set must catch. It is still caught, by the testbench's CRC count after power-up.
- With 9cb97b2 on be7a5d3 the CI records differ from those of the branch and pass all three checkers. In
  `power_cut` fingerprint 648327d8 is inserted again twice, once answered before an acknowledgement and once after
  one, but the power cut falls 13 us after that acknowledgement, where no FREED is owed yet. The failing cases are
  therefore known only from the branch's records.
- The checker's description of the FREED check in the model's notes still reads as before.
