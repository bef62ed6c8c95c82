from expected import (ABSENT_CODE, MASK32, UNDERFLOW, absent, applied, as_tuple, as_tuples, build_page, done,
                      entry_words, error, freed, hit, host_replies, make_fp, no_second_flush, parked, persist,
                      release)
from records import Record, check

P = 0x00001233                  # shard 3
A = make_fp(P, 0xA001, middle=1)
B = make_fp(P, 0xB002, middle=2)
EXTENT_A = 0x000000A1000000A2
EXTENT_B = 0x000000B1000000B2


def to_zero(model):
    model.reference(0, 0x0001, A, EXTENT_A)
    model.reference(1, 0x0001, B, EXTENT_B)
    handle = model.dereference(1, 0x0002, A).words[0]
    assert as_tuples(model.landed(1, handle, 0x0003)) == []
    return handle


def test_zero_count_entry_is_removed_and_freed(nd):
    model = nd.Model(session=3)
    to_zero(model)
    assert as_tuple(model.lookup(0, 0x0003, A)) == hit(0x0003, EXTENT_A, 0, 3)
    model.close_epoch(3)
    image = persist(model, P)
    assert image[18] == 0 and image[2] & 0x3FF == 0b11

    # the merge removes entry 0 and sends the removal snapshot at once
    removal = list(model.inflight_image(P).words)
    expected = build_page(P, version=2, session=3, epoch=1, entries={1: (B, EXTENT_B, 1, 0, 0x0001)},
                          unused={0: entry_words(A, EXTENT_A, 0, 0x0001, 0x0003)})
    assert removal == expected
    assert sorted(host_replies(model)) == sorted([(0, release(0x0001)), (1, release(0x0001)),
                                                  (1, done(0x0002, 0, 2))])

    # FREED only once the removal is acknowledged, on every port
    assert model.soc_flush(model.inflight_image(P)) is not None
    assert host_replies(model) == []
    assert model.acknowledge(P, 3, 2)
    assert host_replies(model) == [(None, freed(A, EXTENT_A))]
    assert host_replies(model) == []
    assert model.store.get(P).words[2] & 0x3FF == 0b10

    assert as_tuple(model.lookup(0, 0x0004, A)) == absent(0x0004, 4)
    assert as_tuple(model.dereference(1, 0x0006, A)) == parked(0x0006, 0)
    assert as_tuples(model.landed(1, 0, 0x0007)) + [reply for _, reply in host_replies(model)] == \
        [error(0x0006, ABSENT_CODE, 5)]

    # a new REFERENCE inserts afresh with its own extent
    assert as_tuple(model.reference(0, 0x0005, A, 0x99)) == applied(0x0005, 0x99, 1, 6, 1)
    model.close_epoch(3)
    image = persist(model, P)
    assert image[2] & 0x3FF == 0b11 and image[3] == 0xB002A001
    assert image[8:20] == entry_words(A, 0x99, 1, 0x0005, 0)


def test_zero_count_entry_still_answers(nd):
    model = nd.Model(session=3)
    to_zero(model)
    assert as_tuple(model.reference(0, 0x0003, A, 0x77)) == applied(0x0003, EXTENT_A, 1, 3, 0)
    model.close_epoch(3)
    persist(model, P)
    assert model.inflight_image(P) is None
    assert as_tuple(model.lookup(0, 0x0004, A)) == hit(0x0004, EXTENT_A, 1, 4)
    assert all(reply[1][0] != 0x4A for reply in host_replies(model))


def test_change_in_flight_window_prevents_removal(nd):
    model = nd.Model(session=3)
    to_zero(model)
    model.close_epoch(3)
    model.flush(P)
    model.reference(0, 0x0003, A, 0x77)
    assert model.soc_flush(model.inflight_image(P)) is not None
    assert model.acknowledge(P, 3, 1)
    assert as_tuple(model.lookup(1, 0x0004, A)) == hit(0x0004, EXTENT_A, 1, 4)
    image = persist(model, P)
    assert image[1] == 2 and image[2] & 0x3FF == 0b11 and image[18] == 1
    assert model.inflight_image(P) is None
    assert all(reply[1][0] != 0x4A for reply in host_replies(model))


# REMOVAL SNAPSHOT (specification, zero-count removal: taken and sent in the merge's page access)
def test_removal_snapshot_carries_pending_changes(nd):
    model = nd.Model(session=3)
    to_zero(model)
    model.close_epoch(3)
    model.flush(P)
    assert as_tuple(model.reference(0, 0x0003, B, 0)) == applied(0x0003, EXTENT_B, 2, 3, 0)
    assert model.soc_flush(model.inflight_image(P)) is not None
    assert model.acknowledge(P, 3, 1)

    # the +1 of 0x0003 (epoch 1) leaves with the removal, so epoch 0 is durable and epoch 1 waits on it
    removal = list(model.inflight_image(P).words)
    expected = build_page(P, version=2, session=3, epoch=1, entries={1: (B, EXTENT_B, 2, 0x0003, 0x0001)},
                          unused={0: entry_words(A, EXTENT_A, 0, 0x0001, 0x0003)})
    assert removal == expected
    no_second_flush(model, P)
    assert sorted(host_replies(model)) == sorted([(0, release(0x0001)), (1, release(0x0001)),
                                                  (1, done(0x0002, 0, 2))])
    assert model.close_epoch(3)
    assert model.flush_due() == []
    assert model.durable_epoch(3) == 0
    assert host_replies(model) == []

    assert model.soc_flush(model.inflight_image(P)) is not None
    assert model.acknowledge(P, 3, 2)
    assert model.durable_epoch(3) == 1
    assert sorted(host_replies(model), key=repr) == sorted([(0, release(0x0003)), (None, freed(A, EXTENT_A))],
                                                           key=repr)
    assert as_tuple(model.lookup(1, 0x0004, B)) == hit(0x0004, EXTENT_B, 2, 4)
    assert model.inflight_image(P) is None


def test_insert_after_removal_merge_waits_for_next_snapshot(nd):
    model = nd.Model(session=3)
    to_zero(model)
    model.close_epoch(3)
    persist(model, P)
    host_replies(model)

    # A is gone from the page as soon as the merge ends, before the removal is acknowledged
    assert as_tuple(model.reference(1, 0x0005, A, 0x55)) == applied(0x0005, 0x55, 1, 3, 1)
    removal = list(model.inflight_image(P).words)
    assert removal[1] == 2 and removal[2] & 0x3FF == 0b10 and removal[8:20] == entry_words(A, EXTENT_A, 0, 1, 3)

    assert model.soc_flush(model.inflight_image(P)) is not None
    assert model.acknowledge(P, 3, 2)
    assert not model.acknowledge(P, 3, 2)

    # the insert cancelled the FREED of the removed entry
    assert host_replies(model) == []
    model.close_epoch(3)
    image = persist(model, P)
    assert image[1] == 3 and image[2] & 0x3FF == 0b11
    assert image[8:20] == entry_words(A, 0x55, 1, 0, 0x0005)
    assert host_replies(model) == [(1, release(0x0005))]


# RECORD CHECK: ONE DURABLE REFERENCE, THEN ITS -1 LANDED
def landed_last_decrement():
    bucket = 0x00001230
    fp = make_fp(bucket, 0xA001, middle=1)
    record = Record()
    record.session(1)
    record.reference(0, 0x0002, fp, EXTENT_A)
    record.fill(0, 0x0000, [bucket] + [0] * 127)
    record.tx(0, "APPLIED", 0x0002, [EXTENT_A >> 32, EXTENT_A & MASK32, 1, 0, 1])
    first = build_page(bucket, version=1, session=1, entries={0: (fp, EXTENT_A, 1, 0x0002, 0)})
    record.flush(0, 0x0100, first)
    record.tx(0, "RELEASE", 0x0002, [0])
    record.map_add(0, 0x0002, fp, EXTENT_A)

    record.dereference(0, 0x0003, fp)
    record.tx(0, "PARKED", 0x0003, [0])
    record.map_drop(0, 0x0003, fp)
    record.landed(0, 0x0004, 0)
    return record, bucket, fp


# RECORD CHECK: POWER CUT BETWEEN THE MERGE THAT LEAVES ZERO AND THE REMOVAL SNAPSHOT
def cut_before_removal_snapshot(answer_after_merge, answer):
    record, bucket, fp = landed_last_decrement()
    second = build_page(bucket, version=2, session=1, entries={0: (fp, EXTENT_A, 0, 0x0004, 0)})
    record.lookup(1, 0x0001, fp)
    if not answer_after_merge:
        record.tx(1, *answer)
    record.flush(0, 0x0101, second)
    record.tx(0, "DONE", 0x0003, [0, 1])
    if answer_after_merge:
        record.tx(1, *answer)
    record.add("power cut")
    record.dump([second])
    return record


ZERO_HIT = ("HIT", 0x0001, [EXTENT_A >> 32, EXTENT_A & MASK32, 0, 2])
ZERO_ABSENT = ("ABSENT", 0x0001, [2])


def test_cut_before_removal_snapshot_accepts_either_answer(tmp_path):
    for answer in (ZERO_HIT, ZERO_ABSENT):
        code, output = check(tmp_path, cut_before_removal_snapshot(True, answer))
        assert code == 0, output


def test_absent_before_the_merge_fails(tmp_path):
    code, output = check(tmp_path, cut_before_removal_snapshot(False, ZERO_ABSENT))
    assert code != 0 and "ABSENT" in output, output


# RECORD CHECK: A SECOND -1 ANSWERED BEFORE THE MERGE THAT LEAVES ZERO
# The entry is still in the page with count 0 until the FLUSH_ACK of the image that carries the zero arrives, so
# a -1 answered before that finds the count at 0 and never the entry absent.
def extra_decrement_before_merge(code):
    record, bucket, fp = landed_last_decrement()
    record.dereference(0, 0x0005, fp)
    record.tx(0, "PARKED", 0x0005, [1])
    record.landed(0, 0x0006, 1)
    record.tx(0, "ERROR", 0x0005, [code, 2])
    second = build_page(bucket, version=2, session=1, entries={0: (fp, EXTENT_A, 0, 0x0004, 0)})
    record.flush(0, 0x0101, second)
    record.tx(0, "DONE", 0x0003, [0, 1])
    record.add("power cut")
    record.dump([second])
    return record


def test_underflow_before_the_merge_passes(tmp_path):
    code, output = check(tmp_path, extra_decrement_before_merge(UNDERFLOW))
    assert code == 0, output


def test_absent_decrement_before_the_merge_fails(tmp_path):
    code, output = check(tmp_path, extra_decrement_before_merge(ABSENT_CODE))
    assert code != 0 and "ERROR" in output, output
