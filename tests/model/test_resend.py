from expected import MASK32, build_page, entry_words, fp_to_words, make_fp
from records import Record, check

P = 0x00001233                  # shard 3
A = make_fp(P, 0xA001, middle=1)
EXTENT = 0x000000A1000000A2
EMPTY = [P] + [0] * 127


def applied(record, host, token, count, stamp, inserted):
    record.tx(host, "APPLIED", token, [EXTENT >> 32, EXTENT & MASK32, count, stamp, inserted])


def parked_and_landed(record, host, token, handle, drop=True):
    record.dereference(host, token, A)
    record.tx(host, "PARKED", token, [handle])
    if drop:
        record.map_drop(host, token, A)
    record.landed(host, token, handle)


# REFERENCE (specification, SoC obligations: sent again when the entry is absent or holds an older token)
def reference_then_reset(stored):
    record = Record()
    record.session(1)
    record.reference(0, 0x0002, A, EXTENT)
    record.fill(0, 0x0010, EMPTY)
    applied(record, 0, 0x0002, 1, 0, 1)
    first = build_page(P, version=1, session=1, epoch=0, entries={0: (A, EXTENT, 1, 0x0002, 0)})
    if stored:
        record.flush(0, 0x0020, first, acknowledge=False)
    record.core_reset()
    record.session(2)
    return record, first


def test_reference_absent_from_store_is_sent_again(tmp_path):
    record, _ = reference_then_reset(stored=False)
    record.reference(0, 0x0002, A, EXTENT)
    record.fill(0, 0x0011, EMPTY)
    applied(record, 0, 0x0002, 1, 0, 1)
    image = build_page(P, version=1, session=2, epoch=0, entries={0: (A, EXTENT, 1, 0x0002, 0)})
    record.flush(0, 0x0021, image)
    record.tx(0, "RELEASE", 0x0002, [0])
    record.map_add(0, 0x0002, A, EXTENT)
    record.dump([image], [(0, A, EXTENT, 1)])
    code, output = check(tmp_path, record)
    assert code == 0, output


def test_reference_held_by_store_is_finished_without_resend(tmp_path):
    record, first = reference_then_reset(stored=True)
    record.map_add(0, 0x0002, A, EXTENT)
    record.dump([first], [(0, A, EXTENT, 1)])
    code, output = check(tmp_path, record)
    assert code == 0, output


def test_reference_held_by_store_sent_again_fails(tmp_path):
    record, first = reference_then_reset(stored=True)
    record.reference(0, 0x0002, A, EXTENT)
    record.fill(0, 0x0011, first)
    applied(record, 0, 0x0002, 2, 0, 0)
    second = build_page(P, version=2, session=2, epoch=0, entries={0: (A, EXTENT, 2, 0x0002, 0)})
    record.flush(0, 0x0021, second)
    record.tx(0, "RELEASE", 0x0002, [0])
    record.map_add(0, 0x0002, A, EXTENT)
    record.dump([second], [(0, A, EXTENT, 1)])
    code, output = check(tmp_path, record)
    assert code != 0 and "again" in output, output


# DEREFERENCE (specification, SoC obligations: sent again only when the entry exists and holds a
# last token of the host that is not 0 and older than the DEREFERENCE token)
def landed_then_reset(count, token0, stored):
    """Host 0 drops one of its references to A and LANDED arrives; the -1 reaches the store or not."""
    start = build_page(P, version=1, session=1, epoch=0, entries={0: (A, EXTENT, count, token0, 0)})
    record = Record(pages=[start], maps=[(0, A, EXTENT, 1), (1, A, EXTENT, 1)])
    record.session(2)
    parked_and_landed(record, 0, 0x0010, 0)
    record.fill(0, 0x0040, start)
    current = start
    if stored:
        current = build_page(P, version=2, session=2, epoch=0, entries={0: (A, EXTENT, count - 1, 0x0010, 0)})
        record.flush(0, 0x0020, current, acknowledge=False)
    record.core_reset()
    record.session(3)
    return record, current


def resend_dereference(record, durable, count):
    """Host 0 sends its DEREFERENCE again after the reset and the -1 is made durable."""
    parked_and_landed(record, 0, 0x0010, 0, drop=False)
    record.fill(0, 0x0041, durable)
    image = build_page(P, version=durable[1] + 1, session=3, epoch=0,
                       entries={0: (A, EXTENT, count, 0x0010, durable[19] >> 16)})
    record.flush(0, 0x0021, image)
    record.tx(0, "DONE", 0x0010, [count, 0])
    return image


def test_dereference_with_older_token_is_sent_again(tmp_path):
    record, durable = landed_then_reset(count=2, token0=0x0005, stored=False)
    image = resend_dereference(record, durable, 1)
    record.dump([image], [(1, A, EXTENT, 1)])
    code, output = check(tmp_path, record)
    assert code == 0, output


def test_dereference_held_by_store_sent_again_fails(tmp_path):
    record, durable = landed_then_reset(count=3, token0=0x0005, stored=True)
    image = resend_dereference(record, durable, 1)
    record.dump([image], [(1, A, EXTENT, 1)])
    code, output = check(tmp_path, record)
    assert code != 0 and "again" in output, output


def test_dereference_with_last_token_zero_is_finished_without_resend(tmp_path):
    record, durable = landed_then_reset(count=2, token0=0, stored=False)
    record.dump([durable], [(1, A, EXTENT, 1)])
    code, output = check(tmp_path, record)
    assert code == 0, output


def test_dereference_with_last_token_zero_sent_again_fails(tmp_path):
    # the entry predates every token of host 0, so the host cannot tell whether its -1 is in it
    record, durable = landed_then_reset(count=2, token0=0, stored=False)
    image = resend_dereference(record, durable, 1)
    record.dump([image], [(1, A, EXTENT, 1)])
    code, output = check(tmp_path, record)
    assert code != 0 and "again" in output, output


def removed_then_reset():
    """Host 0 drops the last reference, the merge removes the entry and the removal is durable."""
    start = build_page(P, version=1, session=1, epoch=0, entries={0: (A, EXTENT, 1, 0x0005, 0)})
    record = Record(pages=[start], maps=[(0, A, EXTENT, 1)])
    record.session(2)
    parked_and_landed(record, 0, 0x0010, 0)
    record.fill(0, 0x0040, start)
    record.flush(0, 0x0020, build_page(P, version=2, session=2, epoch=0, entries={0: (A, EXTENT, 0, 0x0010, 0)}))
    removal = build_page(P, version=3, session=2, epoch=1, unused={0: entry_words(A, EXTENT, 0, 0x0010, 0)})
    record.flush(0, 0x0021, removal)
    for host in (0, 1):
        record.tx(host, "FREED", 0, fp_to_words(A) + [EXTENT >> 32, EXTENT & MASK32])
    record.core_reset()
    record.session(3)
    return record, removal


def test_dereference_of_removed_entry_is_finished_without_resend(tmp_path):
    record, removal = removed_then_reset()
    record.dump([removal])
    code, output = check(tmp_path, record)
    assert code == 0, output


def test_dereference_of_removed_entry_sent_again_fails(tmp_path):
    record, removal = removed_then_reset()
    parked_and_landed(record, 0, 0x0010, 0, drop=False)
    record.fill(0, 0x0041, removal)
    record.tx(0, "ERROR", 0x0010, [2, 0])
    record.dump([removal])
    code, output = check(tmp_path, record)
    assert code != 0 and "again" in output, output


def reinserted_by_other_host():
    """After the removal host 1 inserts A afresh, so host 0's last token in the entry is 0."""
    record, removal = removed_then_reset()
    record.reference(1, 0x0001, A, EXTENT)
    record.fill(1, 0x0042, removal)
    applied(record, 1, 0x0001, 1, 0, 1)
    inserted = build_page(P, version=4, session=3, epoch=0, entries={0: (A, EXTENT, 1, 0, 0x0001)})
    record.flush(1, 0x0022, inserted)
    record.tx(1, "RELEASE", 0x0001, [0])
    record.map_add(1, 0x0001, A, EXTENT)
    return record, inserted


def test_dereference_after_reinsert_by_other_host_is_finished_without_resend(tmp_path):
    record, inserted = reinserted_by_other_host()
    record.dump([inserted], [(1, A, EXTENT, 1)])
    code, output = check(tmp_path, record)
    assert code == 0, output


def test_dereference_after_reinsert_by_other_host_sent_again_fails(tmp_path):
    # a second -1 of host 0 would take the reference that host 1 holds
    record, _ = reinserted_by_other_host()
    parked_and_landed(record, 0, 0x0010, 0, drop=False)
    emptied = build_page(P, version=5, session=3, epoch=1, entries={0: (A, EXTENT, 0, 0x0010, 0x0001)})
    record.flush(0, 0x0023, emptied)
    record.tx(0, "DONE", 0x0010, [0, 1])
    record.dump([emptied], [(1, A, EXTENT, 1)])
    code, output = check(tmp_path, record)
    assert code != 0, output
