from expected import MASK32, build_page, fp_to_words, make_fp
from records import Record, check

P = 0x00001233                  # shard 3
A = make_fp(P, 0xA001, middle=1)
B = make_fp(P, 0xB002, middle=2)
EXTENT_A = 0x000000A1000000A2
EXTENT_B = 0x000000B1000000B2
EMPTY = [P] + [0] * 127

# Steps of 0x3fff keep each token within the 32,767 that the token comparison calls newer, and three of them take
# host 0 past the wrap. The tokens between them went to requests that these records leave out.
AROUND = [0x4001, 0x8000, 0xBFFF]


class Page:
    """The page of P as host 0 changes it, flushed after every change."""

    def __init__(self, record, entries=None, version=0, stored=EMPTY):
        self.record = record
        self.entries = dict(entries or {})
        self.version = version
        self.stored = stored
        self.filled = False
        self.stamp = 0
        self.flush_tag = 0x0020

    def fill(self):
        if not self.filled:
            self.record.fill(0, 0x0010, self.stored)
            self.filled = True

    def flush(self):
        self.version += 1
        image = build_page(P, version=self.version, session=1, epoch=0, entries=self.entries)
        self.record.flush(0, self.flush_tag, image)
        self.flush_tag += 1
        return image

    def reference(self, k, token, fp, extent):
        old = self.entries.get(k)
        count = old[2] + 1 if old else 1
        self.entries[k] = (fp, extent, count, token, 0)
        self.record.reference(0, token, fp, extent)
        self.fill()
        self.record.tx(0, "APPLIED", token, [extent >> 32, extent & MASK32, count, self.stamp, 0 if old else 1])
        self.stamp += 1

    def release(self, token, fp, extent, map_first=False):
        if map_first:
            self.record.map_add(0, token, fp, extent)
        self.record.tx(0, "RELEASE", token, [0])
        if not map_first:
            self.record.map_add(0, token, fp, extent)

    def dereference(self, token, landed, handle=0, times=1):
        fp, extent, count, _, _ = self.entries[0]
        count -= times - 1
        self.entries[0] = (fp, extent, count - 1, landed, 0)
        self.record.dereference(0, token, fp)
        self.record.tx(0, "PARKED", token, [handle])
        self.record.map_drop(0, token, fp)
        self.record.landed(0, landed, handle)
        self.fill()
        image = self.flush()
        self.record.tx(0, "DONE", token, [count - 1, self.stamp])
        self.stamp += 1
        return image


# +1 (a REFERENCE of A with token 0x0002, then the same token again after the tokens in `between`)
def references_of_a(between, map_first=False):
    record = Record()
    record.session(1)
    page = Page(record)
    page.reference(0, 0x0002, A, EXTENT_A)
    page.flush()
    page.release(0x0002, A, EXTENT_A)
    for token in between:
        page.reference(1, token, B, EXTENT_B)
        page.flush()
        page.release(token, B, EXTENT_B)
    page.reference(0, 0x0002, A, EXTENT_A)
    image = page.flush()
    page.release(0x0002, A, EXTENT_A, map_first)
    maps = [(0, A, EXTENT_A, 2)] + ([(0, B, EXTENT_B, len(between))] if between else [])
    record.dump([image], maps)
    return record


def test_reference_applied_twice_fails(tmp_path):
    code, output = check(tmp_path, references_of_a([]))
    assert code == 1 and "REFERENCE tag 0002 of host 0" in output and "applied twice in one era" in output, output


def test_reference_token_repeated_within_its_window_fails(tmp_path):
    # 0x0002 is older than 0x4001 in the token comparison, so it names the first change again
    code, output = check(tmp_path, references_of_a(AROUND[:1]))
    assert code == 1 and "applied twice in one era" in output, output


def test_reference_token_repeated_after_the_wrap_passes(tmp_path):
    code, output = check(tmp_path, references_of_a(AROUND))
    assert code == 0, output


def test_map_add_before_release_after_the_wrap_fails(tmp_path):
    # the RELEASE of the first REFERENCE with the same token must not stand in for the second one's
    code, output = check(tmp_path, references_of_a(AROUND, map_first=True))
    assert code == 1 and "persisted map reference 0002 without its RELEASE" in output, output


# -1 (DEREFERENCE and LANDED token pairs of host 0 on an entry of A stored with count 6)
def dereferences_of_a(pairs, times=1):
    start = build_page(P, version=1, session=1, epoch=0, entries={0: (A, EXTENT_A, 6, 0x0005, 0)})
    record = Record(pages=[start], maps=[(0, A, EXTENT_A, 6)])
    record.session(1)
    page = Page(record, entries={0: (A, EXTENT_A, 6, 0x0005, 0)}, version=1, stored=start)
    image = None
    for token, landed in pairs:
        image = page.dereference(token, landed, times=times)
    record.dump([image], [(0, A, EXTENT_A, 6 - len(pairs))])
    return record


def test_decrement_applied_twice_fails(tmp_path):
    # a second row landed with the LANDED token of the first
    code, output = check(tmp_path, dereferences_of_a([(0x0010, 0x0011), (0x0012, 0x0011)]))
    assert code == 1 and "DEREFERENCE tag 0012 of host 0" in output and "applied twice in one era" in output, output


def test_decrement_applied_at_dereference_and_again_at_landed_fails(tmp_path):
    # one request, so the repeat rule sees one change and the stored count gives it away
    code, output = check(tmp_path, dereferences_of_a([(0x0010, 0x0011)], times=2))
    assert code == 1 and "durable count 4 below its 5 durable map references" in output, output


def test_landed_token_repeated_after_the_wrap_passes(tmp_path):
    pairs = [(0x0010, 0x0011), (0x4000, 0x4001), (0x8000, 0x8001), (0xBFF0, 0xBFF1), (0x0012, 0x0011)]
    code, output = check(tmp_path, dereferences_of_a(pairs))
    assert code == 0, output


def test_dereference_token_repeated_after_the_wrap_passes(tmp_path):
    # the first DEREFERENCE 0010 landed long before the second one's map page
    pairs = [(0x0010, 0x0011), (0x4000, 0x4001), (0x8000, 0x8001), (0xBFF0, 0xBFF1), (0x0010, 0x0013)]
    code, output = check(tmp_path, dereferences_of_a(pairs))
    assert code == 0, output


# A REFERENCE cut off by a reset and found in the store, then the same token for a new change after the wrap
def reference_cut_off_then_wrap(between):
    record = Record()
    record.session(1)
    record.reference(0, 0x0002, A, EXTENT_A)
    record.fill(0, 0x0010, EMPTY)
    record.tx(0, "APPLIED", 0x0002, [EXTENT_A >> 32, EXTENT_A & MASK32, 1, 0, 1])
    first = build_page(P, version=1, session=1, epoch=0, entries={0: (A, EXTENT_A, 1, 0x0002, 0)})
    record.flush(0, 0x0020, first, acknowledge=False)
    record.core_reset()
    record.session(2)
    record.map_add(0, 0x0002, A, EXTENT_A)

    entries = {0: (A, EXTENT_A, 1, 0x0002, 0)}
    version = 1
    stamp = 0
    for index, token in enumerate(between + [0x0002]):
        fp, extent, k = (A, EXTENT_A, 0) if token == 0x0002 else (B, EXTENT_B, 1)
        count = entries[k][2] + 1 if k in entries else 1
        record.reference(0, token, fp, extent)
        if index == 0:
            record.fill(0, 0x0011, first)
        record.tx(0, "APPLIED", token, [extent >> 32, extent & MASK32, count, stamp, 0 if k in entries else 1])
        stamp += 1
        entries[k] = (fp, extent, count, token, 0)
        version += 1
        image = build_page(P, version=version, session=2, epoch=0, entries=entries)
        record.flush(0, 0x0020 + index, image)
        record.tx(0, "RELEASE", token, [0])
        record.map_add(0, token, fp, extent)
    maps = [(0, A, EXTENT_A, 2)] + ([(0, B, EXTENT_B, len(between))] if between else [])
    record.dump([image], maps)
    return record


def test_new_reference_after_the_wrap_is_not_taken_for_a_resend(tmp_path):
    code, output = check(tmp_path, reference_cut_off_then_wrap(AROUND))
    assert code == 0, output


def test_reference_sent_again_within_its_window_fails(tmp_path):
    # the store holds 0002, so the host had to persist it as released and not send it again
    code, output = check(tmp_path, reference_cut_off_then_wrap(AROUND[:1]))
    assert code == 1 and "sent again after a reset although its durable entry held last token 0002" in output, output


# A REFERENCE still in the replay buffer at the end of the record, recorded as sent
def reference_left_unacknowledged(between):
    record = Record()
    record.session(1)
    page = Page(record)
    page.reference(0, 0x0002, A, EXTENT_A)
    image = page.flush()
    page.release(0x0002, A, EXTENT_A)
    for token in between:
        page.reference(1, token, B, EXTENT_B)
        image = page.flush()
        page.release(token, B, EXTENT_B)
    record.message(0, "sent", "REFERENCE", 0x0002, fp_to_words(A) + [EXTENT_A >> 32, EXTENT_A & MASK32])
    maps = [(0, A, EXTENT_A, 1)] + ([(0, B, EXTENT_B, len(between))] if between else [])
    record.dump([image], maps)
    return record


def test_unacknowledged_copy_of_a_received_reference_fails(tmp_path):
    code, output = check(tmp_path, reference_left_unacknowledged([]))
    assert code == 1 and "also recorded as sent without acknowledgement" in output, output


def test_unacknowledged_reference_with_a_token_used_before_the_wrap_passes(tmp_path):
    code, output = check(tmp_path, reference_left_unacknowledged(AROUND))
    assert code == 0, output
