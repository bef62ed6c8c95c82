from .codes import ENTRIES, PAGE_WORDS, MASK32, MASK16, ERR_ABSENT, ERR_UNDERFLOW

HEADER_WORDS = 8
ENTRY_WORDS = 12
FP_MASK = (1 << 256) - 1
EXTENT_MASK = (1 << 64) - 1


def bucket_of(fp):
    return (fp >> 226) & 0x3FFFFFFF


def shard_of(bucket):
    return bucket & 3


def directory_set(bucket):
    return (bucket >> 2) & 0x1FFF


def directory_tag(bucket):
    return (bucket >> 15) & 0x7FFF


def sdram_address(slot, word, snapshot):
    """Word address {bank, row, column} of word of the live page (or snapshot) of slot."""
    bank = (int(snapshot) << 1) | (slot & 1)
    row = (slot >> 1) & 0xFFF
    column = (((slot >> 13) & 1) << 7) | (word & 0x7F)
    return (bank << 20) | (row << 8) | column


def fp_words(fp):
    return [(fp >> (224 - 32 * i)) & MASK32 for i in range(8)]


def words_fp(words):
    value = 0
    for word in words:
        value = (value << 32) | (word & MASK32)
    return value


def extent_words(extent):
    return [(extent >> 32) & MASK32, extent & MASK32]


def token_older(a, b):
    """True when token a is older than token b (0 is older than every token)."""
    if a == 0:
        return b != 0
    return 1 <= ((b - a) & MASK16) <= 32767


class Page:
    """A 512-byte page as 128 words. Counts in a model page are logical counts."""

    __slots__ = ("words",)

    def __init__(self, words):
        if len(words) != PAGE_WORDS:
            raise ValueError(f"a page has {PAGE_WORDS} words, got {len(words)}")
        if min(words) < 0 or max(words) > MASK32:
            self.words = [w & MASK32 for w in words]
        else:
            self.words = list(words)

    @classmethod
    def empty(cls, bucket):
        words = [0] * PAGE_WORDS
        words[0] = bucket & 0x3FFFFFFF
        return cls(words)

    def copy(self):
        return Page(self.words)

    def __eq__(self, other):
        return isinstance(other, Page) and self.words == other.words

    def __hash__(self):
        return hash(tuple(self.words))

    # HEADER
    @property
    def bucket(self):
        return self.words[0] & 0x3FFFFFFF

    @property
    def version(self):
        return self.words[1]

    @version.setter
    def version(self, value):
        self.words[1] = value & MASK32

    @property
    def session(self):
        return self.words[2] >> 16

    @property
    def epoch(self):
        return (self.words[2] >> 10) & 0x3F

    @property
    def entry_map(self):
        return self.words[2] & 0x3FF

    def set_header(self, session, epoch):
        self.words[2] = ((session & MASK16) << 16) | ((epoch & 0x3F) << 10) | self.entry_map

    def in_use(self, k):
        return bool(self.entry_map >> k & 1)

    def entry_count(self):
        return bin(self.entry_map).count("1")

    def tag(self, k):
        word = self.words[3 + k // 2]
        return (word >> 16) & MASK16 if k & 1 else word & MASK16

    def _set_tag(self, k, tag):
        index = 3 + k // 2
        if k & 1:
            self.words[index] = (self.words[index] & 0x0000FFFF) | ((tag & MASK16) << 16)
        else:
            self.words[index] = (self.words[index] & 0xFFFF0000) | (tag & MASK16)

    def _set_map_bit(self, k, value):
        if value:
            self.words[2] |= 1 << k
        else:
            self.words[2] &= ~(1 << k) & MASK32

    # ENTRIES
    @staticmethod
    def base(k):
        return HEADER_WORDS + ENTRY_WORDS * k

    def fp(self, k):
        b = self.base(k)
        return words_fp(self.words[b:b + 8])

    def extent(self, k):
        b = self.base(k)
        return (self.words[b + 8] << 32) | self.words[b + 9]

    def count(self, k):
        return self.words[self.base(k) + 10]

    def set_count(self, k, value):
        self.words[self.base(k) + 10] = value & MASK32

    def tokens(self, k):
        word = self.words[self.base(k) + 11]
        return (word & MASK16, word >> 16)

    def set_token(self, k, host, token):
        index = self.base(k) + 11
        if host:
            self.words[index] = (self.words[index] & 0x0000FFFF) | ((token & MASK16) << 16)
        else:
            self.words[index] = (self.words[index] & 0xFFFF0000) | (token & MASK16)

    def entries(self):
        return [k for k in range(ENTRIES) if self.in_use(k)]

    def find(self, fp):
        tag = fp & MASK16
        for k in range(ENTRIES):
            if self.in_use(k) and self.tag(k) == tag and self.fp(k) == fp:
                return k
        return None

    def write_entry(self, k, fp, extent, count, host, token):
        b = self.base(k)
        self.words[b:b + 8] = fp_words(fp)
        self.words[b + 8:b + 10] = extent_words(extent)
        self.words[b + 10] = count & MASK32
        self.words[b + 11] = (token & MASK16) << 16 if host else token & MASK16
        self._set_map_bit(k, True)
        self._set_tag(k, fp & MASK16)

    def remove(self, k):
        """Zero-count removal: map bit and tag cleared, entry words kept."""
        self._set_map_bit(k, False)
        self._set_tag(k, 0)

    def copy_entry_from(self, other, k):
        b = self.base(k)
        self.words[b:b + ENTRY_WORDS] = other.words[b:b + ENTRY_WORDS]
        self._set_map_bit(k, other.in_use(k))
        self._set_tag(k, other.tag(k))

    # REQUESTS, AS A SHARD APPLIES THEM
    def lookup(self, fp):
        k = self.find(fp)
        if k is None:
            return ("ABSENT",)
        return ("HIT", self.extent(k), self.count(k))

    def reference(self, host, token, fp, extent):
        k = self.find(fp)
        if k is not None:
            self.set_count(k, self.count(k) + 1)
            self.set_token(k, host, token)
            return ("APPLIED", self.extent(k), self.count(k), 0, k)
        for k in range(ENTRIES):
            if not self.in_use(k):
                self.write_entry(k, fp, extent & EXTENT_MASK, 1, host, token)
                return ("APPLIED", extent & EXTENT_MASK, 1, 1, k)
        return ("FULL",)

    def decrement(self, host, token, fp):
        k = self.find(fp)
        if k is None:
            return ("ERROR", ERR_ABSENT)
        if self.count(k) == 0:
            return ("ERROR", ERR_UNDERFLOW)
        self.set_count(k, self.count(k) - 1)
        self.set_token(k, host, token)
        return ("DONE", self.count(k), k)

    # SNAPSHOTS
    def image(self, session, epoch):
        """The snapshot of this page: version + 1, current session, epoch field of the oldest change."""
        result = self.copy()
        result.version = self.version + 1
        result.set_header(session, epoch)
        return result

    def removable(self, previous):
        """Entries that the merge of image `previous` removes now: live count 0 and both parts 0.

        An entry that was in `previous` has the live count it had there. One inserted since has live count 0.
        """
        if previous is None:
            return []
        found = []
        for k in self.entries():
            if self.count(k) != 0:
                continue
            if previous.in_use(k) and previous.fp(k) == self.fp(k) and previous.count(k) != 0:
                continue
            found.append(k)
        return found

    def check_fill(self, bucket):
        """Problems that make a filled page unusable (empty list when it is good)."""
        problems = []
        if self.words[0] != bucket:
            problems.append(f"word 0 is {self.words[0]:08x}, bucket {bucket:08x}")
        for k in self.entries():
            if self.tag(k) != self.fp(k) & MASK16:
                problems.append(f"entry {k} tag {self.tag(k):04x} does not match its fingerprint")
            if bucket_of(self.fp(k)) != bucket:
                problems.append(f"entry {k} fingerprint belongs to bucket {bucket_of(self.fp(k)):08x}")
        return problems

    def describe(self):
        parts = [f"bucket {self.bucket:08x} v{self.version} s{self.session} e{self.epoch}"]
        for k in self.entries():
            h0, h1 = self.tokens(k)
            parts.append(f"[{k}] fp ..{self.fp(k) & 0xFFFFFFFF:08x} extent {self.extent(k):x} count {self.count(k)}"
                         f" tokens {h0:04x}/{h1:04x}")
        return ", ".join(parts)
