from .codes import (
    NAMES, LENGTH, MASK32, MASK16, CHUNK_WORDS, PARKED_ROWS, RELEASE_DEPTH, MAX_UNFINISHED_EPOCHS,
    HIT, ABSENT, APPLIED, FULL, RELEASE, FAILED, PARKED, DONE, ERROR, FREED, FLUSH, FLUSH_ACK,
    ERR_LOST,
)
from .page import bucket_of, shard_of, fp_words, extent_words
from .store import DurableStore


class Message:
    __slots__ = ("type", "tag", "sub", "words")

    def __init__(self, type, tag=0, sub=0, words=()):
        self.type = type
        self.tag = tag & MASK16
        self.sub = sub
        self.words = [w & MASK32 for w in words]
        if len(self.words) != LENGTH[type]:
            raise ValueError(f"{NAMES[type]} has {LENGTH[type]} words, got {len(self.words)}")

    @property
    def name(self):
        return NAMES[self.type]

    def __eq__(self, other):
        return (isinstance(other, Message) and self.type == other.type and self.tag == other.tag
                and self.sub == other.sub and self.words == other.words)

    def __repr__(self):
        words = ",".join(f"{w:08x}" for w in self.words)
        return f"{self.name}(tag={self.tag:04x} sub={self.sub} w={words})"


# REPLY ENCODING
def hit(tag, extent, count, stamp):
    return Message(HIT, tag, 0, extent_words(extent) + [count, stamp])


def absent(tag, stamp):
    return Message(ABSENT, tag, 0, [stamp])


def applied(tag, extent, count, stamp, inserted):
    return Message(APPLIED, tag, 0, extent_words(extent) + [count, stamp, 1 if inserted else 0])


def full(tag, stamp):
    return Message(FULL, tag, 0, [stamp])


def release(tag):
    return Message(RELEASE, tag, 0, [0])


def failed(tag):
    return Message(FAILED, tag, 0, [ERR_LOST])


def parked(tag, handle):
    return Message(PARKED, tag, 0, [handle & 0xFF])


def done(tag, count, stamp):
    return Message(DONE, tag, 0, [count, stamp])


def error(tag, code, stamp=0):
    return Message(ERROR, tag, 0, [code & 0xFF, stamp])


def freed(fp, extent):
    return Message(FREED, 0, 0, fp_words(fp) + extent_words(extent))


def flush_messages(image, tag):
    return [Message(FLUSH, tag, sub, image.words[CHUNK_WORDS * sub:CHUNK_WORDS * (sub + 1)]) for sub in range(4)]


def flush_ack(image, tag=0):
    return Message(FLUSH_ACK, tag, 0, [image.bucket, image.session, image.version])


class Change:
    """One applied +1 or -1 on an entry."""

    __slots__ = ("host", "token", "tag", "delta", "bucket", "entry", "epoch", "stamp", "lost")

    def __init__(self, host, token, tag, delta, bucket, entry, epoch, stamp):
        self.host = host
        self.token = token
        self.tag = tag
        self.delta = delta
        self.bucket = bucket
        self.entry = entry
        self.epoch = epoch
        self.stamp = stamp
        self.lost = False


class CachedPage:
    def __init__(self, page):
        self.page = page                  # logical contents, counts are logical counts
        self.acknowledged = page.copy()   # last image the store holds (or the filled page)
        self.pending = []
        self.inflight = []
        self.inflight_image = None
        self.removed_owed = []            # (fp, extent) to announce once the removal flush is acknowledged
        self.inflight_removes = False     # the flush in flight carries a zero-count removal

    def oldest_epoch(self):
        changes = [c for c in self.inflight + self.pending if not c.lost]
        return min((c.epoch for c in changes), default=None)

    def clean(self):
        return not self.pending and self.inflight_image is None


class ShardState:
    def __init__(self):
        self.stamp = 0
        self.open_epoch = 0           # epochs are counted without wrapping here
        self.open_used = False
        self.pages = {}


class Model:
    """Transaction-level reference of the cache, its ordering queues and the common durable store.

    Requests are applied at once, in call order, which is one legal order. Flushes, acknowledgements, epoch
    closes and evictions happen only when the caller asks for them.
    """

    def __init__(self, session=1, store=None):
        self.store = store if store is not None else DurableStore()
        self.session = session & MASK16
        self._reset_core()

    def _reset_core(self):
        self.shards = [ShardState() for _ in range(4)]
        self.release_fifos = [[[] for _ in range(4)] for _ in range(2)]
        self.parked = [[None] * PARKED_ROWS for _ in range(2)]
        self.outbox = []

    # CACHE CONTENTS
    def _page(self, bucket):
        shard = self.shards[shard_of(bucket)]
        if bucket not in shard.pages:
            shard.pages[bucket] = CachedPage(self.store.get(bucket))
        return shard.pages[bucket]

    def cached(self, bucket):
        return bucket in self.shards[shard_of(bucket)].pages

    def page(self, bucket):
        """Logical contents of a bucket as the cache would snapshot it now (version is the live one)."""
        return self._page(bucket).page.copy()

    def _next_stamp(self, shard_index):
        shard = self.shards[shard_index]
        stamp = shard.stamp
        shard.stamp = (shard.stamp + 1) & MASK32
        return stamp

    def _record_change(self, cached, change):
        shard = self.shards[shard_of(change.bucket)]
        shard.open_used = True
        cached.pending.append(change)

    # REQUESTS
    def lookup(self, host, token, fp):
        bucket = bucket_of(fp)
        cached = self._page(bucket)
        stamp = self._next_stamp(shard_of(bucket))
        result = cached.page.lookup(fp)
        if result[0] == "HIT":
            return hit(token, result[1], result[2], stamp)
        return absent(token, stamp)

    def reference(self, host, token, fp, extent):
        bucket = bucket_of(fp)
        shard_index = shard_of(bucket)
        fifo = self.release_fifos[host][shard_index]
        if len(fifo) >= RELEASE_DEPTH:
            raise RuntimeError("release FIFO full: the dispatcher would hold this REFERENCE")
        cached = self._page(bucket)
        stamp = self._next_stamp(shard_index)
        result = cached.page.reference(host, token, fp, extent)
        if result[0] == "FULL":
            return full(token, stamp)
        _, extent_out, count, inserted, k = result
        if inserted:
            cached.removed_owed = [(f, e) for f, e in cached.removed_owed if f != fp]
        change = Change(host, token, token, +1, bucket, k, self.shards[shard_index].open_epoch, stamp)
        self._record_change(cached, change)
        fifo.append(change)
        return applied(token, extent_out, count, stamp, inserted)

    def dereference(self, host, token, fp):
        rows = self.parked[host]
        for handle in range(PARKED_ROWS):
            if rows[handle] is None:
                rows[handle] = {"fp": fp, "token": token, "state": "PARKED", "change": None}
                return parked(token, handle)
        raise RuntimeError("parked table full: the dereference pool holds no credit")

    def landed(self, host, handle, token):
        """LANDED(handle) with the LANDED's own token. The -1 is applied at once and records that token.

        Returns immediate replies (ERROR of the -1). A LANDED for a row that is not parked is dropped and returns
        None.
        """
        row = self.parked[host][handle & 0xFF]
        if row is None or row["state"] != "PARKED":
            return None
        token &= MASK16
        fp = row["fp"]
        bucket = bucket_of(fp)
        shard_index = shard_of(bucket)
        cached = self._page(bucket)
        stamp = self._next_stamp(shard_index)
        result = cached.page.decrement(host, token, fp)
        if result[0] == "ERROR":
            self.parked[host][handle & 0xFF] = None
            return [error(row["token"], result[1], stamp)]
        _, count, k = result
        change = Change(host, token, row["token"], -1, bucket, k, self.shards[shard_index].open_epoch, stamp)
        self._record_change(cached, change)
        row["state"] = "APPLIED"
        row["change"] = change
        row["count"] = count
        return []

    # EPOCHS
    def close_epoch(self, shard_index):
        shard = self.shards[shard_index]
        if not shard.open_used:
            return False
        if shard.open_epoch - self.durable_epoch(shard_index) >= MAX_UNFINISHED_EPOCHS:
            return False
        shard.open_epoch += 1
        shard.open_used = False
        return True

    def durable_epoch(self, shard_index):
        """Newest durable epoch of a shard (-1 when none), counted without wrapping."""
        shard = self.shards[shard_index]
        oldest = [c.oldest_epoch() for c in shard.pages.values()]
        oldest = [e for e in oldest if e is not None]
        limit = min(oldest) - 1 if oldest else shard.open_epoch - 1
        return min(limit, shard.open_epoch - 1)

    def flush_due(self):
        """Buckets the epoch rule flushes now: a pending change of a closed epoch and no flush in flight."""
        due = []
        for index, shard in enumerate(self.shards):
            for bucket, cached in sorted(shard.pages.items()):
                if cached.inflight_image is None and any(c.epoch < shard.open_epoch for c in cached.pending):
                    due.append(bucket)
        return due

    # FLUSHES
    def snapshot(self, bucket, removal=False):
        """Take the snapshot of a cached page and return its image (None when nothing to flush)."""
        cached = self._page(bucket)
        if cached.inflight_image is not None:
            raise RuntimeError("a flush of this page is already in flight")
        if not cached.pending and not removal:
            return None
        shard = self.shards[shard_of(bucket)]
        oldest = cached.oldest_epoch()
        epoch = oldest if oldest is not None else shard.open_epoch
        image = cached.page.image(self.session, epoch)
        cached.page.version = image.version
        cached.page.set_header(self.session, epoch)
        cached.inflight = cached.pending
        cached.pending = []
        cached.inflight_image = image
        cached.inflight_removes = removal
        return image.copy()

    def rebuild(self, bucket):
        """New snapshot of a page whose flush in flight cannot be sent again from its unreadable snapshot slot.

        It carries the in-flight and the pending changes together, one version above the flush in flight, and the
        flush takes it, so an acknowledgement of the old version is stale from then on. Returns the new image.
        """
        cached = self._page(bucket)
        old = cached.inflight_image
        if old is None:
            raise RuntimeError("the page has no flush in flight")
        oldest = cached.oldest_epoch()
        epoch = oldest if oldest is not None else old.epoch
        cached.page.version = old.version
        image = cached.page.image(self.session, epoch)
        cached.page.version = image.version
        cached.page.set_header(self.session, epoch)
        cached.inflight = cached.inflight + cached.pending
        cached.pending = []
        cached.inflight_image = image
        return image.copy()

    def flush(self, bucket):
        """Snapshot and return the four FLUSH messages (empty when the page has nothing to flush)."""
        image = self.snapshot(bucket)
        if image is None:
            return []
        return flush_messages(image, (shard_of(bucket) << 14))

    def acknowledge(self, bucket, session, version):
        """FLUSH_ACK. Returns True when it matched and merged, False when it was stale."""
        shard = self.shards[shard_of(bucket)]
        cached = shard.pages.get(bucket)
        if cached is None or cached.inflight_image is None:
            return False
        image = cached.inflight_image
        if (session, version) != (self.session, image.version):
            return False
        previous = image
        cached.acknowledged = image.copy()
        cached.inflight = []
        cached.inflight_image = None
        for fp, extent in cached.removed_owed:
            self.outbox.append((None, freed(fp, extent)))
        cached.removed_owed = []
        removable = cached.page.removable(previous)
        pending_entries = {c.entry for c in cached.pending}
        removable = [k for k in removable if k not in pending_entries or
                     sum(c.delta for c in cached.pending if c.entry == k) == 0]
        if removable:
            for k in removable:
                cached.removed_owed.append((cached.page.fp(k), cached.page.extent(k)))
                cached.page.remove(k)
            self.snapshot(bucket, removal=True)
        return True

    def soc_flush(self, image):
        """A SoC applying a FLUSH image. Returns the FLUSH_ACK, or None when the image was discarded."""
        outcome = self.store.apply_flush(image)
        if outcome == "discard":
            return None
        return flush_ack(image)

    def inflight_image(self, bucket):
        cached = self.shards[shard_of(bucket)].pages.get(bucket)
        return None if cached is None or cached.inflight_image is None else cached.inflight_image.copy()

    def persist(self, bucket):
        """Flush a page if it has pending changes, let a SoC store it and acknowledge it, until it is clean."""
        for _ in range(3):
            cached = self._page(bucket)
            if cached.inflight_image is None:
                if not cached.pending:
                    return
                self.snapshot(bucket)
            image = cached.inflight_image
            ack = self.soc_flush(image)
            if ack is not None:
                self.acknowledge(bucket, image.session, image.version)

    def sync(self):
        """Close every open epoch and persist every page, as a long quiet period would."""
        for index in range(4):
            self.close_epoch(index)
        for shard in self.shards:
            for bucket in sorted(shard.pages):
                self.persist(bucket)

    # EVICTION
    def evict(self, bucket):
        cached = self.shards[shard_of(bucket)].pages.get(bucket)
        if cached is None:
            return True
        if not cached.clean() or cached.removed_owed:
            return False
        del self.shards[shard_of(bucket)].pages[bucket]
        return True

    # UNCORRECTABLE ERROR
    def uncorrectable(self, bucket, token_word_lost=None, unsent=False):
        """Refill a cached page from the durable store after an uncorrectable error in its live copy.

        The in-flight flush must have been acknowledged first, unless `unsent` says that its snapshot slot cannot
        be read either. The version of the durable page then tells whether the store holds that flush. If it does
        not, the flush's changes are kept or lost with the pending ones, and all are lost when the flush carried a
        removal. The flush is rebuilt from the refilled page at once. `token_word_lost` names an entry whose
        last-token word was the uncorrectable one. Returns FAILED and ERROR(lost) replies.
        """
        cached = self._page(bucket)
        image = cached.inflight_image
        if image is not None and not unsent:
            raise RuntimeError("the refill waits for the in-flight flush to be acknowledged")
        if image is None and unsent:
            raise RuntimeError("the page has no flush in flight")
        durable = self.store.get(bucket)
        old = cached.page
        refilled = durable.copy()
        landed = image is not None and durable.version == image.version
        undone = image is not None and not landed and cached.inflight_removes
        exposed = cached.inflight + cached.pending if image is not None and not landed else cached.pending
        lost_entries = set()
        for change in exposed:
            k = change.entry
            if undone or not durable.in_use(k) or durable.fp(k) != old.fp(k) or k == token_word_lost:
                lost_entries.add(k)
        replies = []
        for change in exposed:
            if change.entry in lost_entries:
                change.lost = True
                if change.delta > 0:
                    fifo = self.release_fifos[change.host][shard_of(bucket)]
                    if change in fifo:
                        fifo.remove(change)
                    replies.append((change.host, failed(change.tag)))
                else:
                    for handle, row in enumerate(self.parked[change.host]):
                        if row is not None and row["change"] is change:
                            self.parked[change.host][handle] = None
                    replies.append((change.host, error(change.tag, ERR_LOST, change.stamp)))
        for k in range(10):
            if durable.in_use(k) and k not in lost_entries and not undone:
                refilled.copy_entry_from(old, k)
        refilled.version = durable.version
        cached.page = refilled
        cached.pending = [c for c in cached.pending if not c.lost]
        cached.inflight = [c for c in cached.inflight if not c.lost]
        cached.acknowledged = durable.copy()
        if image is not None:
            if not landed:
                cached.removed_owed = []
            self.rebuild(bucket)
        return replies

    # ORDERING QUEUES
    def take_replies(self):
        """Replies due now: RELEASE, DONE and FREED, as (host, message). FREED has host None (every port)."""
        replies = list(self.outbox)
        self.outbox = []
        for host in range(2):
            for shard_index in range(4):
                durable = self.durable_epoch(shard_index)
                fifo = self.release_fifos[host][shard_index]
                while fifo and fifo[0].epoch <= durable:
                    change = fifo.pop(0)
                    replies.append((host, release(change.tag)))
            for handle, row in enumerate(self.parked[host]):
                if row is None or row["state"] != "APPLIED":
                    continue
                change = row["change"]
                if change.epoch <= self.durable_epoch(shard_of(change.bucket)):
                    replies.append((host, done(change.tag, row["count"], change.stamp)))
                    self.parked[host][handle] = None
        return replies

    # RESETS
    def core_reset(self, session):
        """Drop every cached page and queue. The store survives. A new session must be greater."""
        self.session = session & MASK16
        self._reset_core()


class HostMaps:
    """Durable map references of both hosts, by (fp, extent)."""

    def __init__(self):
        self.refs = [{}, {}]

    def add(self, host, fp, extent):
        key = (fp, extent)
        self.refs[host][key] = self.refs[host].get(key, 0) + 1

    def drop(self, host, fp, extent):
        key = (fp, extent)
        if self.refs[host].get(key, 0) <= 0:
            raise ValueError(f"host {host} drops a reference it does not hold")
        self.refs[host][key] -= 1
        if not self.refs[host][key]:
            del self.refs[host][key]


def count_invariant(store, maps):
    """Extents whose durable count is below their durable map references, as (extent, count, refs)."""
    counts = {}
    for page in store.pages.values():
        for k in page.entries():
            counts[page.extent(k)] = counts.get(page.extent(k), 0) + page.count(k)
    refs = {}
    for host_refs in maps.refs:
        for (fp, extent), n in host_refs.items():
            refs[extent] = refs.get(extent, 0) + n
    return [(extent, counts.get(extent, 0), n) for extent, n in sorted(refs.items()) if counts.get(extent, 0) < n]
