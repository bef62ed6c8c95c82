# Design faults at the pins: refill tokens, torn TRAIN2R, removals, fill checks, credits, copies, counts

Nine faults were found by tests at the pins of the image on the RTL of 7dcbfd2. Each has a directed test written
from the specification, seen to fail on that RTL and to pass on the mend, except where the table says otherwise.
The RTL of this record is 55fb208.

| fault | test | before (7dcbfd2) | after |
|---|---|---|---|
| refill keeps a cancelled +1 and -1 without their last tokens | `refill_cancel_kept` | store holds tokens 0006 / 0000 for entry k, expected 0008 / 0001; record check fails | pass, record check passes |
| refill does not lose an entry whose last-token word is bad when its +1 and -1 cancelled | `refill_cancel_lost` | DONE with count 2 instead of ERROR(lost), no FAILED | FAILED 1 and ERROR(lost) 1 on each page |
| removal put off for want of a FREED record is dropped | `removal_records` | 8 of 10 removed, FREED 8 and 8 | 10 of 10 removed, FREED 10 and 10, 55.8 us after the last acknowledgement |
| failed fill check not counted or logged | `fill_check_logged`, shard unit `+fillcheck=1` | ERROR_LOG_COUNT 0, alert_n high; unit: 0 memory-error events | count 1, entries 21070001 and 22070001, alert_n low while held |
| failed fill check, word 0 off | `fill_check_word0` (listed miss) | count 0, alert_n high | count 1 and alert_n low, fails only the record check (known issue 16) |
| torn TRAIN2R at a training time-out | link `torn_timeout` | 10 of 10 rounds bad, 2,344 words other than TRAIN1 or TRAIN2 (Icarus), one false peer reset | 0 bad words in Icarus and Verilator |
| torn words at other transmit restarts | link `torn_restart` | 32 of 32 rounds bad, 2,064 bad words | 0 bad words |
| retrain request into the line clocks from a state decode | `make synchronizers` | elaborated netlist: 4 first stages fed by a decode of `link_state` | 365 first-stage bits, 0 failing in both netlists |
| malformed messages keep their credit | `malformed_credit` | 61 of 64 completion credits after three code 0x0A frames; port 0 stuck after 64 | 211 counted, every pool back to full, port 0 sends FILL_DATA, FLUSH_ACK and register packets |
| copies after a port loss behind new flushes | `copies_after_loss` (listed miss) | fails at seeds 1 to 5, third copy 20.38 us against 16 us at seed 1 | passes at seeds 2, 3 and 5; seed 1 one new flush between copies in bound; seed 4 one new flush and two copies late (19.347 and 22.447 us against 19 and 22 us) |
| event 3 counts re-send requests | `resend_count`, hub `event_counts` | counter 3 reads 11 for 2 copies sent | 2, 4 and 5 at seeds 1 to 3, equal to the copies at the SoCs |

## Causes and mends

- Refill. The restore copied the saved last-token word only for an entry that still had a count-delta word, and
  the loss decision needed one too. A +1 and a -1 in one pending window free the delta word. The restore now copies
  the token word into every entry it keeps, and an entry whose token word is unreadable is lost whenever its page
  held changes that the store lacks (DIRTY or EVICTING, an unsent flush, or a pending part behind the flush). The
  loss decision is registered like the keep decision, and an RTL assertion compares the two.
- Removal. B_CNT_WR removed an entry only while a FREED record was free and otherwise moved on, and later merges
  visit only entries with a delta word. A merge that puts a removal off now chains its snapshot anyway and marks the
  flush, and the merge of that flush's acknowledgement reads the whole page and removes the entry once a record is
  free.
- Fill check. The failed check in B_CHK_END_MOD raised no event. It now raises shard event 7, which the default
  log mask logs.
- Torn words. The transmit start-up stopped the edge clock at any point of a word, and the synchronized reset flag
  turned the last TRAIN2 into TRAIN2R for one word. The stop request is now taken into tx[p] and raised at a falling
  edge, so the clock stops between words, a transmit reset resets the gearboxes 8 core cycles after the stop, and
  the transmitter holds TRAIN2 while it is held.
- Retrain request. `train_request` was `link_state == LINK_DOWN`. It is now a flop set and cleared with the state.
  Yosys recodes the state one-hot, so the synthesized netlist already had a flop there, and only the elaborated
  netlist shows the fault.
- Credits. The hub returned a malformed message's credit only for a known code, and the link control took a
  non-NULL frame of length 0 in sequence without handing a beat to the hub. An unlisted code now returns its credit
  to the completion pool, and a frame of length 0 reaches the hub as one empty beat.
- Copies. The scheduler asked a shard for one re-send at a time and preferred a copy only at the head of its shard's
  stream. Two re-sends may now be open per shard, a new image that a copy waits behind is taken next at the stream,
  new images from other shards leave two buffers free while a re-send is open, and a port starts no new image
  while a copy for it loads or waits at a stream head with a buffer free. A new image already in a buffer can still
  start while the next copy has not reached the hub, which is what fails at seeds 1 and 4. Holding new images as
  long as any re-send for the port is open passed seed 4, still failed seed 1, and made the three copies of a round
  of seed 5 late by 0.54 to 0.86 us (10.862 us against 10 us for the first), so it was not kept.
- Event 3. It counted re-send requests a shard took. It now counts copies whose last word a port took.

The receive data lanes also moved from 0 to 11 DELAYF taps, the centred setting derived in the clock document's
link pin timing, where 0 taps left the hold side 0.012 ns short of the assumed SoC and board skews. The link unit
run passes 43 of 43 at 11 taps (before the torn-word tests were added).

## Not done or not checked

- The OR form of the event-3 planted fault is caught only because the hub unit test now ends time-out copies on
  both ports in one cycle. The hub's stress test still compares event 3 with re-send requests.
- With 8 flushes held at twice the reference rate, one copy in 40 seeds of a scratch hub run was 1.09 us late.
- The transmit stop path from the falling-edge flop to ECLKSYNCB STOP is not timed by nextpnr. Its routed delay is
  given in the run record of the image.
