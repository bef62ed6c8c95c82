from expected import (LOST, MASK32, MEMORY, absent, applied, as_tuple, as_tuples, build_page, done, error, failed,
                      hit, host_replies, make_fp, parked, persist, release)
from records import Record, check, hexes

P = 0x00001232                  # shard 2
A = make_fp(P, 0xA001, middle=1)
B = make_fp(P, 0xB002, middle=2)
EXTENT_A = 0x00000AAA00000001
EXTENT_B = 0x00000BBB00000002


def refill(model, bucket, token_word_lost=None, unsent=False):
    return sorted((host, as_tuples([message])[0])
                  for host, message in model.uncorrectable(bucket, token_word_lost=token_word_lost, unsent=unsent))


def store_with(nd, entries, version=3, session=1):
    store = nd.DurableStore()
    store.put(nd.Page(build_page(P, version=version, session=session, entries=entries)))
    return store


def test_lost_insert_fails_and_kept_change_survives(nd):
    model = nd.Model(session=2, store=store_with(nd, {0: (A, EXTENT_A, 1, 0x0005, 0)}))
    assert as_tuple(model.reference(0, 0x0010, B, EXTENT_B)) == applied(0x0010, EXTENT_B, 1, 0, 1)
    assert as_tuple(model.reference(0, 0x0011, A, 0)) == applied(0x0011, EXTENT_A, 2, 1, 0)
    assert as_tuple(model.lookup(1, 0x0001, B)) == hit(0x0001, EXTENT_B, 1, 2)

    assert refill(model, P) == [(0, failed(0x0010))]
    assert as_tuple(model.lookup(1, 0x0002, B)) == absent(0x0002, 3)
    assert as_tuple(model.lookup(1, 0x0003, A)) == hit(0x0003, EXTENT_A, 2, 4)

    model.close_epoch(2)
    image = persist(model, P)
    assert image == build_page(P, version=4, session=2, epoch=0, entries={0: (A, EXTENT_A, 2, 0x0011, 0)})
    assert model.durable_epoch(2) == 0
    assert host_replies(model) == [(0, release(0x0011))]


def test_acknowledged_flush_is_not_merged_twice(nd):
    model = nd.Model(session=2, store=store_with(nd, {0: (A, EXTENT_A, 1, 0x0005, 0)}))
    model.reference(0, 0x0020, A, 0)
    model.flush(P)
    assert model.soc_flush(model.inflight_image(P)) is not None
    assert as_tuple(model.reference(0, 0x0021, A, 0)) == applied(0x0021, EXTENT_A, 3, 1, 0)
    assert model.acknowledge(P, 2, 4)

    # epoch 0 is still open, so both changes are unreleased when the error is found
    assert refill(model, P) == []
    assert as_tuple(model.lookup(1, 0x0001, A)) == hit(0x0001, EXTENT_A, 3, 2)
    model.close_epoch(2)
    image = persist(model, P)
    assert image == build_page(P, version=5, session=2, epoch=0, entries={0: (A, EXTENT_A, 3, 0x0021, 0)})
    assert host_replies(model) == [(0, release(0x0020)), (0, release(0x0021))]


def test_applied_decrement_on_lost_entry(nd):
    model = nd.Model(session=2)
    model.reference(0, 0x0001, A, EXTENT_A)
    model.reference(1, 0x0001, A, EXTENT_A)
    assert as_tuple(model.dereference(0, 0x0002, A)) == parked(0x0002, 0)
    assert as_tuples(model.landed(0, 0, 0x0005)) == []
    assert as_tuple(model.lookup(1, 0x0003, A)) == hit(0x0003, EXTENT_A, 1, 3)

    assert refill(model, P) == sorted([(0, failed(0x0001)), (1, failed(0x0001)),
                                       (0, error(0x0002, LOST, 2))])
    assert as_tuple(model.lookup(1, 0x0004, A)) == absent(0x0004, 4)
    assert len(model.flush(P)) == 0

    # no epoch waits on the lost changes, and the parked row is free again
    model.close_epoch(2)
    assert model.durable_epoch(2) == 0
    assert host_replies(model) == []
    assert as_tuple(model.dereference(0, 0x0005, A)) == parked(0x0005, 0)


def test_lost_token_word_loses_the_entry_changes(nd):
    entries = {0: (A, EXTENT_A, 2, 0x0005, 0x0006), 1: (B, EXTENT_B, 1, 0x0007, 0)}
    model = nd.Model(session=2, store=store_with(nd, entries))
    assert as_tuple(model.reference(0, 0x0030, A, 0)) == applied(0x0030, EXTENT_A, 3, 0, 0)
    assert as_tuple(model.reference(1, 0x0031, B, 0)) == applied(0x0031, EXTENT_B, 2, 1, 0)

    assert refill(model, P, token_word_lost=0) == [(0, failed(0x0030))]
    assert as_tuple(model.lookup(0, 0x0032, A)) == hit(0x0032, EXTENT_A, 2, 2)

    model.close_epoch(2)
    image = persist(model, P)
    expected = build_page(P, version=4, session=2, epoch=0,
                          entries={0: (A, EXTENT_A, 2, 0x0005, 0x0006), 1: (B, EXTENT_B, 2, 0x0007, 0x0031)})
    assert image == expected
    assert host_replies(model) == [(1, release(0x0031))]


# BOTH COPIES UNREADABLE (specification, uncorrectable memory errors: the flush in flight cannot be sent again)
C = make_fp(P, 0xC003, middle=3)
EXTENT_C = 0x00000CCC00000003


def unsent_page(nd):
    entries = {0: (A, EXTENT_A, 1, 0x0005, 0), 1: (B, EXTENT_B, 1, 0x0006, 0)}
    model = nd.Model(session=2, store=store_with(nd, entries))
    model.reference(0, 0x0010, A, 0)
    assert len(model.flush(P)) == 4
    model.reference(1, 0x0011, B, 0)
    return model


def test_unsent_flush_missing_from_the_store_keeps_its_changes(nd):
    model = unsent_page(nd)
    assert refill(model, P, unsent=True) == []
    image = model.inflight_image(P)
    assert list(image.words) == build_page(P, version=5, session=2, epoch=0,
                                           entries={0: (A, EXTENT_A, 2, 0x0010, 0), 1: (B, EXTENT_B, 2, 0x0006, 0x0011)})
    assert not model.acknowledge(P, 2, 4)
    model.close_epoch(2)
    assert host_replies(model) == []
    assert model.soc_flush(image) is not None
    assert model.acknowledge(P, 2, 5)
    assert sorted(host_replies(model)) == [(0, release(0x0010)), (1, release(0x0011))]


def test_unsent_flush_held_by_the_store_keeps_its_changes_despite_a_lost_token(nd):
    model = unsent_page(nd)
    assert model.soc_flush(model.inflight_image(P)) is not None
    assert refill(model, P, token_word_lost=0, unsent=True) == []
    image = model.inflight_image(P)
    assert list(image.words) == build_page(P, version=5, session=2, epoch=0,
                                           entries={0: (A, EXTENT_A, 2, 0x0010, 0), 1: (B, EXTENT_B, 2, 0x0006, 0x0011)})
    assert as_tuple(model.lookup(0, 0x0012, A)) == hit(0x0012, EXTENT_A, 2, 2)


def test_unsent_flush_missing_from_the_store_loses_a_change_with_a_lost_token(nd):
    model = unsent_page(nd)
    assert refill(model, P, token_word_lost=0, unsent=True) == [(0, failed(0x0010))]
    image = model.inflight_image(P)
    assert list(image.words) == build_page(P, version=5, session=2, epoch=0,
                                           entries={0: (A, EXTENT_A, 1, 0x0005, 0), 1: (B, EXTENT_B, 2, 0x0006, 0x0011)})


def test_unsent_removal_missing_from_the_store_loses_the_page_changes(nd):
    entries = {0: (A, EXTENT_A, 1, 0x0005, 0), 1: (B, EXTENT_B, 1, 0x0006, 0)}
    model = nd.Model(session=2, store=store_with(nd, entries))
    handle = model.dereference(0, 0x0010, A).words[0]
    assert as_tuples(model.landed(0, handle, 0x0011)) == []
    model.close_epoch(2)
    persist(model, P)
    assert host_replies(model) == [(0, done(0x0010, 0, 0))]
    assert model.inflight_image(P).version == 5

    # an insert takes the index of the removed entry while the removal is in flight, and B gets a +1
    assert as_tuple(model.reference(1, 0x0020, C, EXTENT_C)) == applied(0x0020, EXTENT_C, 1, 1, 1)
    assert as_tuple(model.reference(1, 0x0021, B, 0)) == applied(0x0021, EXTENT_B, 2, 2, 0)
    assert refill(model, P, unsent=True) == [(1, failed(0x0020)), (1, failed(0x0021))]
    image = model.inflight_image(P)
    assert list(image.words) == build_page(P, version=6, session=2, epoch=1,
                                           entries={0: (A, EXTENT_A, 0, 0x0011, 0), 1: (B, EXTENT_B, 1, 0x0006, 0)})
    assert model.soc_flush(image) is not None
    assert model.acknowledge(P, 2, 6)
    assert host_replies(model) == []
    assert as_tuple(model.lookup(1, 0x0022, C)) == absent(0x0022, 3)


# RECORD CHECK OF A REFILL (specification, uncorrectable memory errors: the request that found the error is
# served from the refilled page)
def refill_record(lookup_answer):
    bucket = 0x00001230
    kept, lost = make_fp(bucket, 0xA001, middle=1), make_fp(bucket, 0xB002, middle=2)
    durable = build_page(bucket, version=1, session=1, entries={0: (kept, EXTENT_A, 2, 0x0001, 0)})
    record = Record(pages=[durable], maps=[(0, kept, EXTENT_A, 2)])
    record.session(1)
    record.lookup(0, 0x0010, kept)
    record.fill(0, 0x0000, durable)
    record.tx(0, "HIT", 0x0010, [EXTENT_A >> 32, EXTENT_A & MASK32, 2, 0])

    # the -1 takes stamp 1 and is answered only after the refill
    record.dereference(0, 0x0011, kept)
    record.tx(0, "PARKED", 0x0011, [0])
    record.map_drop(0, 0x0011, kept)
    record.landed(0, 0x0012, 0)
    record.reference(1, 0x0020, lost, EXTENT_B)
    record.tx(1, "APPLIED", 0x0020, [EXTENT_B >> 32, EXTENT_B & MASK32, 1, 2, 1])

    record.add("ecc inject ch=0 addr=00010 bits=2")
    record.lookup(0, 0x0013, lost)
    record.fill(0, 0x0001, durable)
    record.tx(1, "FAILED", 0x0020, [LOST])
    record.tx(0, *lookup_answer)

    image = build_page(bucket, version=2, session=1, entries={0: (kept, EXTENT_A, 1, 0x0012, 0)})
    record.flush(0, 0x0100, image)
    record.tx(0, "DONE", 0x0011, [1, 1])
    record.dump([image], [(0, kept, EXTENT_A, 1)])
    return record


def test_request_that_found_the_error_answers_from_the_refill(tmp_path):
    code, output = check(tmp_path, refill_record(("ABSENT", 0x0013, [3])))
    assert code == 0, output


def test_request_that_found_the_error_answering_the_lost_insert_fails(tmp_path):
    code, output = check(tmp_path, refill_record(("HIT", 0x0013, [EXTENT_B >> 32, EXTENT_B & MASK32, 1, 3])))
    assert code != 0 and "HIT" in output, output


# RECORD CHECK OF A FILL THAT FAILS ITS CHECK (specification, fills: a page that fails its check is not used and
# waiting requests get ERROR(memory)). The initial store holds a planted page whose word 0 names another bucket.
def planted_record(answer, dump_word0=None):
    bucket = 0x00001230
    fp = make_fp(bucket, 0xA001, middle=1)
    planted = build_page(bucket, version=1, session=1, entries={0: (fp, EXTENT_A, 1, 0x0001, 0)})
    planted[0] = bucket ^ 0x80
    record = Record()
    record.add(f"store page bucket={bucket:x} w={hexes(planted)}")
    record.session(1)
    record.lookup(0, 0x0010, fp)
    record.tx(0, "FILL_REQUEST", 0x0000, [bucket])
    for sub in range(4):
        record.rx(0, "FILL_DATA", 0x0000, planted[32 * sub: 32 * sub + 32], sub)
    record.tx(0, *answer)
    dumped = list(planted)
    if dump_word0 is not None:
        dumped[0] = dump_word0
    record.add(f"store page bucket={bucket:x} w={hexes(dumped)}")
    return record


def test_planted_page_answered_error_memory_passes(tmp_path):
    code, output = check(tmp_path, planted_record(("ERROR", 0x0010, [MEMORY, 0])))
    assert code == 0, output


def test_planted_page_used_for_a_hit_fails(tmp_path):
    code, output = check(tmp_path, planted_record(("HIT", 0x0010, [EXTENT_A >> 32, EXTENT_A & MASK32, 1, 0])))
    assert code != 0 and "no fill of bucket" in output, output


def test_final_dump_word0_of_another_bucket_fails(tmp_path):
    code, output = check(tmp_path, planted_record(("ERROR", 0x0010, [MEMORY, 0]), dump_word0=0x00001231))
    assert code != 0 and "in word 0" in output, output
