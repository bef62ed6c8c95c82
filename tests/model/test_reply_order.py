import pytest

from expected import build_page, make_fp
from records import Record, check

P = 0x00001230                  # shard 0
Q = 0x00001234                  # shard 0, another page
HELD = {P: make_fp(P, 0xB001), Q: make_fp(Q, 0xB002)}
PAGES = [build_page(bucket, version=1, session=1, entries={0: (fp, bucket, 1, 0x0009, 0)})
         for bucket, fp in HELD.items()]
MAPS = [(0, fp, bucket, 1) for bucket, fp in HELD.items()]


def two_lookups(replies):
    """Host 0 looks up one absent fingerprint in each of two pages of shard 0; replies as (token, stamp)."""
    record = Record(pages=PAGES, maps=MAPS)
    record.session(2)
    record.lookup(0, 0x0001, make_fp(P, 0xA001))
    record.lookup(0, 0x0002, make_fp(Q, 0xA002))
    record.fill(0, 0x0010, PAGES[0])
    record.fill(0, 0x0011, PAGES[1])
    for token, stamp in replies:
        record.tx(0, "ABSENT", token, [stamp])
    record.dump(PAGES, MAPS)
    return record


# The order between pages is free, but the immediate replies of one shard to one host leave in stamp order
# (specification, stamps)
@pytest.mark.parametrize("replies", [[(1, 0), (2, 1)], [(2, 0), (1, 1)]])
def test_immediate_replies_in_stamp_order_pass(tmp_path, replies):
    code, output = check(tmp_path, two_lookups(replies))
    assert code == 0, output


@pytest.mark.parametrize("replies", [[(1, 1), (2, 0)], [(2, 1), (1, 0)]])
def test_immediate_replies_out_of_stamp_order_fail(tmp_path, replies):
    code, output = check(tmp_path, two_lookups(replies))
    assert code != 0, output


def two_references(releases):
    """Host 0 references one new fingerprint in each of two pages of shard 0; both are made durable."""
    record = Record(pages=PAGES, maps=MAPS)
    record.session(2)
    images = []
    for token, (bucket, page) in enumerate(zip((P, Q), PAGES), start=1):
        fp = make_fp(bucket, 0xA000 + token)
        record.reference(0, token, fp, 0x100 + token)
        record.fill(0, 0x0010 + token, page)
        record.tx(0, "APPLIED", token, [0, 0x100 + token, 1, token - 1, 1])
        entries = {0: (HELD[bucket], bucket, 1, 0x0009, 0), 1: (fp, 0x100 + token, 1, token, 0)}
        images.append((token, fp, build_page(bucket, version=2, session=2, epoch=0, entries=entries)))
    for token, _, image in images:
        record.flush(0, 0x0020 + token, image)
    for token in releases:
        record.tx(0, "RELEASE", token, [0])
    for token, fp, _ in images:
        record.map_add(0, token, fp, 0x100 + token)
    record.dump([image for _, _, image in images], MAPS + [(0, fp, 0x100 + token, 1) for token, fp, _ in images])
    return record


# RELEASEs of one host and shard go out in the order their REFERENCEs were accepted (specification,
# release FIFOs)
def test_releases_in_acceptance_order_pass(tmp_path):
    code, output = check(tmp_path, two_references([1, 2]))
    assert code == 0, output


def test_releases_out_of_acceptance_order_fail(tmp_path):
    code, output = check(tmp_path, two_references([2, 1]))
    assert code != 0 and "RELEASE" in output, output
