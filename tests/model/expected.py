MASK32 = 0xFFFFFFFF

# MESSAGE CODES (interface specification, messages)
LOOKUP, REFERENCE, DEREFERENCE, LANDED = 0x01, 0x02, 0x03, 0x04
FILL_DATA, FLUSH_ACK = 0x05, 0x06
HIT, ABSENT, APPLIED, FULL, RELEASE, FAILED = 0x41, 0x42, 0x43, 0x44, 0x45, 0x46
PARKED, DONE, ERROR, FREED = 0x47, 0x48, 0x49, 0x4A
FILL_REQUEST, FLUSH = 0x51, 0x52

UNDERFLOW, ABSENT_CODE, LOST, BAD_REQUEST, MEMORY = 1, 2, 3, 4, 5


# FINGERPRINTS AND PAGES
def make_fp(bucket, tag, middle=0):
    """A fingerprint in `bucket` with fp[15:0] = tag and fp[225:16] = middle."""
    assert bucket < 1 << 30 and tag < 1 << 16 and middle < 1 << 210
    return (bucket << 226) | (middle << 16) | tag


def fp_to_words(fp):
    return [(fp >> (224 - 32 * i)) & MASK32 for i in range(8)]


def extent_to_words(extent):
    return [extent >> 32, extent & MASK32]


def entry_words(fp, extent, count, token0=0, token1=0):
    return fp_to_words(fp) + extent_to_words(extent) + [count & MASK32, (token1 << 16) | token0]


def build_page(bucket, version=0, session=0, epoch=0, entries=None, unused=None):
    """128 page words. `entries` maps index to (fp, extent, count, token0, token1) for entries in use;
    `unused` maps index to 12 stale words of an entry not in use."""
    words = [0] * 128
    words[0] = bucket
    words[1] = version
    entry_map = 0
    for k, (fp, extent, count, token0, token1) in (entries or {}).items():
        entry_map |= 1 << k
        words[3 + k // 2] |= (fp & 0xFFFF) << (16 * (k % 2))
        words[8 + 12 * k: 20 + 12 * k] = entry_words(fp, extent, count, token0, token1)
    for k, stale in (unused or {}).items():
        assert len(stale) == 12
        words[8 + 12 * k: 20 + 12 * k] = stale
    words[2] = (session << 16) | ((epoch & 0x3F) << 10) | entry_map
    return words


def page_entry(words, k):
    """Independent decode of entry k: (in use, fp, extent, count, token0, token1)."""
    base = 8 + 12 * k
    fp = 0
    for word in words[base: base + 8]:
        fp = (fp << 32) | word
    extent = (words[base + 8] << 32) | words[base + 9]
    tokens = words[base + 11]
    in_use = bool(words[2] >> k & 1)
    return in_use, fp, extent, words[base + 10], tokens & 0xFFFF, tokens >> 16


def find_entry(words, fp):
    for k in range(10):
        entry = page_entry(words, k)
        if entry[0] and entry[1] == fp:
            return k, entry
    return None, None


def token_older(a, b):
    """Token a is older than token b, 0 older than every token (specification, SoC obligations)."""
    if a == 0:
        return b != 0
    return 1 <= (b - a) % 65536 <= 32767


# EXPECTED REPLIES as (type, tag, sub, words)
def hit(tag, extent, count, stamp):
    return (HIT, tag, 0, (extent >> 32, extent & MASK32, count & MASK32, stamp))


def absent(tag, stamp):
    return (ABSENT, tag, 0, (stamp,))


def applied(tag, extent, count, stamp, inserted):
    return (APPLIED, tag, 0, (extent >> 32, extent & MASK32, count & MASK32, stamp, inserted))


def full(tag, stamp):
    return (FULL, tag, 0, (stamp,))


# RELEASE carries 0 and FAILED its reason code (interface specification, FPGA to host)
def release(tag):
    return (RELEASE, tag, 0, (0,))


def failed(tag):
    return (FAILED, tag, 0, (LOST,))


def parked(tag, handle):
    return (PARKED, tag, 0, (handle,))


def done(tag, count, stamp):
    return (DONE, tag, 0, (count & MASK32, stamp))


def error(tag, code, stamp=0):
    return (ERROR, tag, 0, (code, stamp))


def freed(fp, extent):
    return (FREED, 0, 0, tuple(fp_to_words(fp) + extent_to_words(extent)))


def as_tuple(message):
    return (message.type, message.tag, message.sub, tuple(message.words))


def as_tuples(items):
    """Replies from the model, as tuples, whether given bare or as (host, message)."""
    if items is None:
        return []
    if not isinstance(items, (list, tuple)):
        items = [items]
    result = []
    for item in items:
        if isinstance(item, tuple):
            item = item[1]
        result.append(as_tuple(item))
    return result


def host_replies(model):
    """Replies due now as (host, tuple); host None for every port."""
    return [(host, as_tuple(message)) for host, message in model.take_replies()]


# MODEL DRIVING
def persist(model, bucket):
    """Flush, store and acknowledge one page by hand. Returns the stored image words."""
    messages = model.flush(bucket)
    assert len(messages) == 4
    image = model.inflight_image(bucket)
    ack = model.soc_flush(image)
    assert ack is not None
    assert model.acknowledge(bucket, image.session, image.version)
    return list(image.words)


def flush_words(messages):
    words = []
    for sub, message in enumerate(messages):
        assert message.type == FLUSH and message.sub == sub and len(message.words) == 32
        words.extend(message.words)
    return words


def no_second_flush(model, bucket):
    """A page with a flush in flight takes no other snapshot; the model may refuse or return nothing."""
    try:
        messages = model.flush(bucket)
    except RuntimeError:
        return
    assert len(messages) == 0
