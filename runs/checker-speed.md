# Record checker on long records

The reference model's record check (`python3 -m nd_model.check`) had run for two hours at 8.5 GB on the 1 GB
record of the full-length run (`runs/top-full-2.md`, RTL of 18a85e3) without a verdict, while the 20 ms `load`
record took 40 s. We profiled it with cProfile on prefixes of that record, cut at line boundaries (5, 20, 50, 100
and 200 MB). A prefix ends without its final dump and with requests open, so the profile driver allowed open
requests, ran the checker's passes one by one and went on past the missing dump. No pass reported a failure on
any prefix.

## Cause

Most of the time went to work that grew with the square of the record:

- The replay of each shard saved a full copy of every page run of the shard at each choice point (a missing stamp,
  or a request that a zero-count removal may precede). On the 20 MB prefix that was 2,587 saves and 1.3 million
  page-run copies, 26 s of the 45 s.
- The replay set-up scanned every image, fill and stamped reply of the era once per bucket.
- `check_maps` scanned every request of the record for each `map_add` and `map_drop` (9 s on 20 MB).
- The FREED checks, the one-flush-in-flight check and the port-loss check of fills scanned every FLUSH_ACK, FREED,
  removal or fill of the record for each FREED, removal, image or fill request.
- A `map_drop` scanned the host's whole map, and the release-order check compared every REFERENCE with every
  earlier one of its host and shard.
- Each counter or register read scanned every message of the record.

Memory, about 2.2 kB per line of record, was mostly the parsed record. Each line kept its text, its key names as new
strings and one integer object per payload word, and every page copy allocated its 128 words again.

## Fix

- The replay saves nothing at a choice point. A page run is copied only when it is first changed after the latest
  mark, and the run it replaced is kept on a trail. Going back to a mark puts the replaced runs back, and a mark
  whose choices are used up passes its trail to the mark below. The backtracking order, the 10,000-attempt limit
  and the first failure reported are those of the old replay.
- Images, fills and answered stamps are grouped by bucket once per shard, and the candidates for a missing stamp
  are sorted once.
- FLUSH_ACK times (first per key, and first per key and era), requests by host, kind, tag and fingerprint,
  removals and FREEDs by entry, fills by bucket, register writes by address and the send times of each message
  type are put in tables once. Counter reads count send times with a binary search.
- The release-order check keeps the latest retirement so far and names the first earlier REFERENCE only when it
  fails.
- The reader parses a payload of plain 32-bit hexadecimal words in one pass and shares one object per distinct
  value, interns key and event names, and no longer keeps the line's text. A payload in any other form goes
  through the old per-word parser, so its value or its error message is unchanged. A page copy shares its
  words, and messages, requests, images and fills have slots.

Every rule is still applied to every line, and no bound or margin changed.

## Results

Times are user CPU of one process on the shared machine (load average 8 to 15), and memory is the peak resident
size that `/usr/bin/time` gives in kB, divided by 1,000. The prefix runs use the profile driver, the others the
command line.

| record | lines | before | after |
|---|---|---|---|
| prefix 5 MB | 22,381 | 4.3 s, 67 MB | 1.4 s, 46 MB |
| prefix 20 MB | 89,274 | 86.7 s, 202 MB (46 s in an earlier run) | 6.1 s, 126 MB |
| prefix 50 MB | 223,074 | 424 s, 487 MB | 14.8 s, 309 MB |
| prefix 100 MB | 445,755 | 1,869 s, 952 MB | 26.3 s, 588 MB |
| prefix 200 MB | 888,436 | not run | 48.2 s, 1.22 GB |
| `load`, 20 ms (RTL of e220ca1) | 89,657 | 40.5 s, 215 MB, pass | 3.6 s, 138 MB, pass |
| full-length, 1,049 MB (RTL of 18a85e3) | 4,445,074 | no verdict after two hours, 8.5 GB | 204 s (3 min 30 s wall), 5.73 GB, FAIL |

Before the fix, doubling the prefix from 50 to 100 MB multiplied the time by 4.4. After it, the cost is about 0.2
to 0.3 s and 6 MB per MB of record at every size.

The old and new checkers gave the same output, byte for byte with the exit code, on:

- the 91 records that the model tests write (198 tests, each record kept with `--basetemp`), failing ones included,
- the 22 records of `JOBS=2 tb/top/run.sh ci` and the 4 of `misses` on the RTL of e220ca1, where every record
  passes the model check and the 4 of `misses` fail only the testbench's 4 us check,
- 153 records of earlier top-level runs of the short, port, reset, order, `load_short` and `load` tests on
  several RTL versions (151 pass, 2 fail on a port loss),
- the `load` record above.

New model tests (`tests/model/test_check_cross.py`) cover the rebuilt look-ups that no test reached: a second
flush of a page before the first is acknowledged, a `map_add` before its RELEASE, a LANDED before its `map_drop`, a
FREED of another extent after a removal, and payload words with a `0x` prefix, nine digits or more than 32 bits.
Both checkers pass all eight. Each failing case was checked by taking its rule out of a copy of the checker (or
widening the fast word pattern to nine digits), which made the test fail. Faults planted in the new tables (the
release-order maximum never raised, counter times taken from inbound messages, the FREED acknowledgement compared
late, one FREED per entry kept, the trail not put back) each made one or more existing tests fail. A FREED
matched to the removals of other entries was at first caught by no test, which is why the FREED test above was
added. With the new tests, 206 model tests pass, the protocol case replays included.

## Verdict on the full-length record

The check fails in its rule that no change is applied twice in one era:

```
FAIL: line 1333545 (303434175000 ps): DEREFERENCE tag 6e1b of host 0 (line 1333545) applied twice in one era
```

This is a fault of the checker, not of the RTL. The rule keys a change by host, token, fingerprint and sign, and
host tokens are 16 bits. The DEREFERENCE of line 235221 (tag 6e1c, 53.8 ms) and that of line 1333545 (tag 6e1b,
303.4 ms) are both of fingerprint 08b201e7...f29c2f5d, and their LANDED messages both carry token 6e1e, 124,816
requests of host 0 apart. Each has its own PARKED, LANDED and DONE. The rule was left as it is, because a change of
it would change a verdict.

To see what follows, we ran a copy of the checker outside the repository in which a repeat counts only when the
two requests are fewer than 32,768 requests of their host apart. It found one more coincidence (REFERENCE tag 2a3a
of host 0 at lines 1188074 and 1735183, 62,393 requests apart), passed the ordering, map, re-send, port and FREED
checks, and failed the register check at the final counter read:

```
FAIL: line 4305001 (983330551000 ps): counter 0310 reads 98167, the record holds between 98183 and 98183
      FILL_REQUEST messages
```

The record holds 98,183 FILL_REQUEST messages (49,092 on port 0, 49,091 on port 1, every line distinct, one
bucket requested twice), all sent more than 10 us before the read, and the testbench counted 98,182 walk misses.
The hub counter line of the run's summary also gives 98,167, so the register holds what the RTL counted, and the
RTL counted 16 fewer FILL_REQUESTs than it sent. This looks like an RTL fault in the fill request counter, and
its cause was not traced.

## Not checked

- The old checker was not run on the 200 MB prefix or on the full record again. Its figure for the full record is
  that of `runs/top-full-2.md`.
- The prefixes exercise every pass but not the final dump comparison, which runs once per dump and is linear.
- Records with power cuts were only those of the CI set, the model tests and the earlier runs above. The 200-cut
  run was not repeated.
- Peak memory on the full record is 5.73 GB. The parsed record is still kept whole, because the checker sorts it
  and its passes refer back to it.

## Token wrap in the repeat rule

Host tokens are 16 bits, and the testbench's hosts also take their LOOKUP tokens from the change sequence, so each
host wraps about every 62,000 requests (host 0 reached a count of 516,205 tokens in its 491,520 operations of the
full-length run). Four rules keyed a change on its bare token over a whole era or the whole record: the repeat
rule, the look-up of a `map_add` or `map_drop` request, the re-send rule and the check that no `sent` line copies a
received message. Two changes of one fingerprint 65,536 tokens apart were taken for one, which is what stopped the
full-length check at line 1333545.

The rule is now stated as follows. Two changes are the same change when they have the same host, fingerprint and
sign and their tokens, the LANDED's for a -1, fall at the same count of the host's sequence. The checker counts
each host's REFERENCE, DEREFERENCE and LANDED tokens through the wrap in record order. A token up to 32,767 after
the newest so far is newer and any other is older, as in the specification's token comparison, and a `map_add` or
`map_drop` is placed in the count at its time without moving it. A duplicated request or a LANDED token used for a
second row in one era, and a change sent again after a core reset although its first copy is durable, are
therefore still caught while the host's newest token is at most 32,768 past the first copy's. Beyond that window
the check after a core reset could not tell the two apart either. A -1 applied at the DEREFERENCE and again at the
LANDED is one request and one change in the replay, so the stored count and the DONE count catch it, not this rule.

New model tests (`tests/model/test_token_wrap.py`) cover a +1 and a -1 applied twice, a token reused 0x3fff
tokens later, a change sent again within its window, a `map_add` before its RELEASE after the wrap, a `sent` copy of
a received REFERENCE and a -1 applied twice by one request, all of which must fail, and the same tokens used for
new changes after the wrap, which must pass. The old checker fails the five passing cases with the old faults
(applied twice, LANDED before its map page, sent again, recorded as sent). We planted faults in copies of the new
checker and ran every model test on each:

- The repeat, re-send and `sent` rules taken out, and the `map_add` rule taken out or keyed on the bare token
  again. Each made the new failing cases of its rule pass, so their tests failed.
- The `sent` rule keyed on the bare token again. The passing `sent` case then failed.
- A count that never takes a token as older. Three new tests and two older ones failed.
- The stored-count check taken out. The -1 applied twice by one request still failed, on its DONE count.

| record | old checker | new checker |
|---|---|---|
| full-length, 1,049 MB (RTL of 18a85e3) | FAIL at line 1333545, applied twice, 237 s user (4 min 3 s wall), 5.73 GB | FAIL at line 4305001, counter 0310, 215 s user (3 min 42 s wall), 5.75 GB |
| 21 records of the CI set at `build/top` | 21 pass | the same output, byte for byte with the exit code |
| 199 earlier top-level records of other branches | 194 pass, 5 fail | the same output, byte for byte with the exit code |
| model tests | 206 pass, and 6 of the 12 new ones fail | 218 pass |

The full-length record holds 196,920 changes in one era. Keyed on the bare token, two keys repeat (the -1 of LANDED
token 6e1e of host 0 and the +1 of REFERENCE 2a3a of host 0), and keyed on the count, none do. Host 1 reaches a
count of 516,089. Every rule up to the register check passes, and the counter read remains the only failure.
The two full-length times were taken beside one other checker run at a load average of about 13. Another run of
the new checker beside the record comparison took 272 s.

A second full-length run, on the RTL of the main branch, was at 505 ms of its 983 ms when we stopped, and its
sorted record did not exist yet. We checked a prefix of its raw record instead (the first 485.6 ms, 2,128,951
lines, sorted as the run script sorts), with open requests allowed and the passes run one by one, so that the
missing final dump stopped none of them. The new checker found no failure in 109 s and 2.94 GB. The prefix holds 96,991 changes, one
bare-token key repeats and no count does. The old checker fails it at `REFERENCE tag 7062 of host 0 (line 789786)
applied twice in one era`. The final dump and the last register reads of that run were not checked.

The case replays of the protocol models, which use the reference model and not the checker, keep their tokens in
tables keyed on the bare token. Their traces are a few lines long and never wrap, so they were left alone. The
matching of replies to requests by tag also keys on the bare token, but it takes the oldest request still waiting
for that reply, so a wrapped request that was answered cannot take it.
