import argparse
import bisect
import copy
import sys

from . import codes as C
from .cache import (Message, hit, absent, applied, full, done, error, HostMaps, count_invariant)
from .page import Page, bucket_of, shard_of, words_fp, token_older
from .record import RecordError, read_record
from .store import DurableStore, newer

INFINITY = float("inf")
HANDLE_MARGIN = 1_000_000       # ps, a row freed this shortly before a DEREFERENCE may still look taken
FREED_MARGIN = 100_000_000      # ps, a FREED not cancelled is read out this soon after its acknowledgement
FREED_MATCH = (1 << 48) - 1     # fingerprint bits the shard compares to cancel a FREED
RESEND_MARGIN = 100_000_000     # ps, the same for a flush or fill that a port loss must send again
COUNTER_LAG = 10_000_000        # ps, an event reaches its counter within 10 us
LINK_MARGIN = 1_000_000         # ps, how far the record's link events may lag the frames around them
COPY_FIRST = 10_000_000         # ps, first flush copy of a lost port complete on the other port
COPY_NEXT = 3_000_000           # ps, each further copy
IMMEDIATE = (C.HIT, C.ABSENT, C.APPLIED, C.FULL)
CHANGE_TOKENS = (C.REFERENCE, C.DEREFERENCE, C.LANDED)


class CheckFailure(Exception):
    pass


def fail(text, event=None):
    where = f"line {event.line} ({event.time} ps): " if event is not None else ""
    raise CheckFailure(where + text)


def is_dump_line(event):
    return (event.source[0] == "store" and event.event in ("dump", "page")) or \
        (event.source[0] == "host" and event.event == "map")


def show(message):
    return repr(message)


def stamp_of(reply):
    """Stamp carried by a stamped reply (HIT, ABSENT, APPLIED, FULL, DONE, ERROR)."""
    if reply.type in (C.HIT, C.APPLIED):
        return reply.words[3]
    if reply.type in (C.ABSENT, C.FULL):
        return reply.words[0]
    return reply.words[1]


# HOST MESSAGES AND REQUESTS
class HostMessage:
    __slots__ = ("event", "host", "time", "line", "type", "tag", "sub", "words", "inbound", "unacknowledged",
                 "handed", "serial")

    def __init__(self, event):
        self.event = event
        self.host = event.source[1]
        self.time = event.time
        self.line = event.line
        self.type = event.keys["type"]
        self.tag = event.keys["tag"]
        self.sub = event.keys["sub"]
        self.words = event.keys["w"]
        self.inbound = event.event in ("rx", "sent")
        self.unacknowledged = event.event == "sent"
        self.handed = self.time         # earliest time the FPGA may have handed it to its port
        self.serial = None              # change token counted without the wrap

    def held_over(self, outage):
        """Place a message that may have waited in the replay buffer across the outage starting at `outage`."""
        if outage is not None:
            self.handed = outage - 1

    def message(self):
        return Message(self.type, self.tag, self.sub, self.words)

    def well_formed(self):
        return self.type in C.TO_FPGA and len(self.words) == C.LENGTH[self.type] and \
            (self.sub == 0 or self.type == C.FILL_DATA)


class Request:
    """A LOOKUP, REFERENCE or DEREFERENCE and everything that answered it."""

    __slots__ = ("message", "era", "host", "kind", "tag", "time", "fp", "extent", "bucket", "shard", "reply", "final",
                 "handle", "landed", "stamp", "change", "unstamped_error", "landed_token")

    def __init__(self, message, era):
        self.message = message
        self.era = era
        self.host = message.host
        self.kind = message.type
        self.tag = message.tag
        self.time = message.time
        self.fp = words_fp(message.words[0:8])
        self.extent = (message.words[8] << 32 | message.words[9]) if self.kind == C.REFERENCE else None
        self.bucket = bucket_of(self.fp)
        self.shard = shard_of(self.bucket)
        self.reply = None           # HIT, ABSENT, APPLIED, FULL or PARKED
        self.final = None           # RELEASE, FAILED, DONE or ERROR
        self.handle = None
        self.landed = None          # the LANDED message that landed this row
        self.stamp = None
        self.change = None          # the change it made in the replay
        self.unstamped_error = None

    def name(self):
        return f"{C.NAMES[self.kind]} tag {self.tag:04x} of host {self.host} (line {self.message.line})"

    def stamped_reply(self):
        """The reply that carries the stamp of the applied request, or None."""
        if self.kind == C.DEREFERENCE:
            if self.final is not None and self.final.type in (C.DONE, C.ERROR):
                if self.final.type == C.DONE or self.final.words[0] & 0xFF != C.ERR_MEMORY:
                    return self.final
            return None
        if self.reply is not None and self.reply.type != C.ERROR:
            return self.reply
        return None

    def apply_time(self):
        """Time before which the request cannot have been applied."""
        if self.kind == C.DEREFERENCE:
            return self.landed.time if self.landed is not None else INFINITY
        return self.time

    def answered_by(self):
        """Time by which the request had been applied, when an immediate reply shows it."""
        if self.kind != C.DEREFERENCE and self.reply is not None and self.reply.type != C.ERROR:
            return self.reply.time
        return INFINITY

    def applied_by(self):
        """Time by which the request had been applied, from any stamped reply, the DONE or ERROR of a -1 too."""
        reply = self.stamped_reply()
        return reply.time if reply is not None else INFINITY


class ChangeRecord:
    __slots__ = ("request", "host", "token", "delta", "entry", "stamp", "lost", "image_key", "claimed_lost",
                 "answered")

    def __init__(self, request, token, delta, entry, stamp, answered):
        self.request = request
        self.host = request.host
        self.token = token
        self.delta = delta
        self.entry = entry
        self.stamp = stamp
        self.lost = False
        self.claimed_lost = False
        self.image_key = None
        self.answered = answered

    def clone(self):
        other = ChangeRecord(self.request, self.token, self.delta, self.entry, self.stamp, self.answered)
        other.lost = self.lost
        other.claimed_lost = self.claimed_lost
        other.image_key = self.image_key
        return other


# FLUSH IMAGES AND FILLS
class FlushImage:
    __slots__ = ("port", "tag", "chunks", "time", "handed", "line", "page", "done_time", "era")

    def __init__(self, port, tag, first):
        self.port = port
        self.tag = tag
        self.chunks = [first]
        self.time = first.time
        self.handed = first.handed
        self.line = first.line
        self.page = None
        self.done_time = None

    def add(self, message):
        if message.sub != len(self.chunks):
            fail(f"FLUSH chunk {message.sub} with tag {self.tag:04x} where chunk {len(self.chunks)} was due",
                 message.event)
        self.chunks.append(message)
        if len(self.chunks) == 4:
            self.page = Page([w for chunk in self.chunks for w in chunk.words])
            self.done_time = message.time

    @property
    def key(self):
        return (self.page.bucket, self.page.session, self.page.version)


class Removal:
    """A zero-count removal and the inserts that follow it in its page, up to the next removal of its entry."""

    def __init__(self, image, fp, extent, inserts):
        self.image = image
        self.fp = fp
        self.extent = extent
        self.inserts = inserts


class Fill:
    __slots__ = ("port", "tag", "bucket", "request_time", "chunks", "time", "line", "page", "latest", "problems",
                 "store_page")

    def __init__(self, port, tag, bucket, request_time, first):
        self.port = port
        self.tag = tag
        self.bucket = bucket
        self.request_time = request_time
        self.chunks = [first]
        self.time = None
        self.line = first.line
        self.page = None
        self.latest = False
        self.problems = []

    def add(self, message):
        if message.sub != len(self.chunks):
            fail(f"FILL_DATA chunk {message.sub} with tag {self.tag:04x} where chunk {len(self.chunks)} was due",
                 message.event)
        self.chunks.append(message)
        if len(self.chunks) == 4:
            self.page = Page([w for chunk in self.chunks for w in chunk.words])
            self.time = message.time
            self.problems = self.page.check_fill(self.bucket)


class Era:
    def __init__(self, index, start):
        self.index = index
        self.start = start
        self.start_kind = "start of record"
        self.end = INFINITY
        self.end_kind = "end of record"
        self.session = None
        self.session_time = None
        self.messages = []
        self.images = []
        self.fills = []
        self.ecc = []
        self.sent = []              # messages that the FPGA never acknowledged before the power cut
        self.requests = []
        self.changes = {}           # shard -> changes in stamp order, after the replay
        self.removals = []


# STORE HISTORY
class StoreHistory:
    def __init__(self, store):
        self.store = store
        self.writes = {}        # bucket -> [(time, session, version)]
        self.pages = {}

    def record(self, time, page, bucket=None):
        bucket = page.bucket if bucket is None else bucket
        self.writes.setdefault(bucket, []).append((time, page.session, page.version))
        self.pages.setdefault(bucket, []).append((time, page.copy()))

    def page_at(self, bucket, time):
        history = self.pages.get(bucket, [])
        held = [page for when, page in history if when <= time]
        return held[-1] if held else Page.empty(bucket)

    def key_at(self, bucket, time):
        """(session, version) the store held for a bucket just before `time`, or None."""
        history = self.writes.get(bucket, [])
        index = bisect.bisect_left(history, (time,)) - 1
        if index < 0:
            return None
        return history[index][1:]

    def durable_time(self, bucket, key):
        """Time of the first write of a bucket with (session, version) at least `key`."""
        for time, session, version in self.writes.get(bucket, []):
            if (session, version) >= key:
                return time
        return INFINITY


# REPLAY OF ONE SHARD
class PageRun:
    def clone(self):
        other = copy.copy(self)
        other.page = self.page.copy() if self.page is not None else None
        other.changes = [change.clone() for change in self.changes]
        other.removals = list(self.removals)
        other.inserts = list(self.inserts)
        return other

    def __init__(self, bucket):
        self.bucket = bucket
        self.page = None
        self.base = None                # last durable image of the page (fill or acknowledged flush)
        self.previous_image = None      # last matched image in this era
        self.images = []
        self.image_index = 0
        self.fills = []
        self.fill_index = 0
        self.changes = []
        self.included = 0
        self.epoch = None
        self.epoch_low = None           # stamp of the change that set the epoch of the last image, or one before
        self.removals = []              # (image, fp, extent, inserts before it)
        self.inserts = []               # REFERENCEs that inserted an entry, in replay order
        self.answered = []              # (stamp, time) of the page's immediate replies
        self.mark = None                # latest mark of the replay when this copy was made


class Mark:
    __slots__ = ("trail", "used", "saved")

    def __init__(self, trail, used):
        self.trail = trail
        self.used = used
        self.saved = set()


class ReplayState:
    """The pages of one shard's replay, with marks to go back to.

    A run is copied only when it is first changed after the latest mark, and the copy it replaced goes on the
    trail. Going back to a mark puts the replaced runs back, so a mark costs only the pages changed after it.
    """

    def __init__(self):
        self.runs = {}
        self.used = set()               # candidate requests applied in gaps or at the tail
        self.trail = []                 # (bucket, run replaced)
        self.used_trail = []
        self.marks = []

    def run(self, bucket):
        """The run of a bucket, ready to be changed."""
        run = self.runs[bucket]
        if not self.marks:
            return run
        mark = self.marks[-1]
        if run.mark is mark:
            return run
        other = run.clone()
        other.mark = mark
        self.trail.append((bucket, run))
        mark.saved.add(bucket)
        self.runs[bucket] = other
        return other

    def use(self, request):
        if request in self.used:
            return
        self.used.add(request)
        if self.marks:
            self.used_trail.append(request)

    def mark(self):
        mark = Mark(len(self.trail), len(self.used_trail))
        self.marks.append(mark)
        return mark

    def commit(self, mark):
        """Drop the latest mark and keep what followed it."""
        assert self.marks[-1] is mark
        self.marks.pop()
        if not self.marks:
            self.trail.clear()
            self.used_trail.clear()
            return
        parent = self.marks[-1]
        kept = []
        for bucket, run in self.trail[mark.trail:]:
            self.runs[bucket].mark = parent
            if bucket not in parent.saved:
                parent.saved.add(bucket)
                kept.append((bucket, run))
        del self.trail[mark.trail:]
        self.trail.extend(kept)

    def drop(self, mark):
        """Forget the latest mark, which no choice is left to go back to."""
        assert self.marks[-1] is mark
        self.marks.pop()

    def restore(self, mark):
        """Go back to the state at the latest mark, which stays."""
        assert self.marks[-1] is mark
        for bucket, run in reversed(self.trail[mark.trail:]):
            self.runs[bucket] = run
        del self.trail[mark.trail:]
        for request in self.used_trail[mark.used:]:
            self.used.discard(request)
        del self.used_trail[mark.used:]
        mark.saved.clear()


class Checker:
    def __init__(self, events, allow_open=False):
        self.events = events
        self.allow_open = allow_open
        self.store = DurableStore()
        self.history = StoreHistory(self.store)
        self.maps = HostMaps()
        self.eras = []
        self.images_by_key = {}
        self.flush_acks = []
        self.ack_time = {}              # (bucket, session, version) -> first FLUSH_ACK in any era
        self.era_ack_time = {}          # (era, bucket, session, version) -> first FLUSH_ACK in that era
        self.map_events = []
        self.map_extents = [{}, {}]     # fp -> extents the host map may hold for it
        self.freed = []
        self.dumps = 0
        self.traffic = 0
        self.store_pages_at = []        # snapshots of the store at dumps
        self.planted = set()            # buckets whose initial page holds another bucket in word 0
        self.acknowledgeable = {}       # (soc, bucket, session, version) -> times written or kept
        self.link_events = []           # (time, port, up)
        self.mgmt_resets = []
        self.sent_before_reset = []     # eras ended by a core reset that hold 'sent' lines
        self.newest_serial = [None, None]
        self.map_serial = {}            # line of a map_add or map_drop -> serial of its token

    # FIRST PASS: TIME ORDER
    def walk(self):
        era = Era(0, 0)
        self.eras.append(era)
        assembling_flush = {}
        assembling_fill = {}
        fill_requests = {}
        latest_fill_request = {}
        dump = None
        seen_other = False

        # A frame handed to a port before it went down is replayed after training, ahead of the NOTICE(port up)
        # that the FPGA sends on the port once it is up. A message arriving before that NOTICE may therefore
        # have been handed over before the outage began, and is placed there.
        outage = [None, None]

        for event in self.events:
            kind, index = event.source
            if is_dump_line(event):
                if dump is not None and event.event == "dump":
                    fail("a dump starts inside another dump", event)
                if dump is None:
                    dump = {"event": event, "pages": {}, "maps": [{}, {}], "initial": not seen_other}
                if event.event == "dump":
                    continue
                if kind == "store":
                    bucket = event.keys["bucket"]
                    if bucket in dump["pages"]:
                        fail(f"bucket {bucket:x} dumped twice", event)
                    page = Page(event.keys["w"])
                    # A page of the initial store whose word 0 names another bucket is a planted fault, which
                    # every fill of it must reject. A later dump may hold it only while no image replaced it.
                    if page.bucket != bucket:
                        if dump["initial"]:
                            self.planted.add(bucket)
                        elif bucket not in self.planted or page != self.store.pages.get(bucket):
                            fail(f"dumped page of bucket {bucket:x} holds bucket {page.bucket:x} in word 0", event)
                    dump["pages"][bucket] = page
                else:
                    key = (event.keys["fp"], event.keys["extent"])
                    if key in dump["maps"][index]:
                        fail("map reference dumped twice", event)
                    dump["maps"][index][key] = event.keys["refs"]
                continue
            if dump is not None:
                self.finish_dump(dump)
                dump = None
            seen_other = True

            if kind == "core" or kind == "power":
                self.check_sent(era, kind == "power")
                era.end = event.time
                era.end_kind = "core reset" if kind == "core" else "power cut"
                era = Era(len(self.eras), event.time)
                era.start_kind = "core reset" if kind == "core" else "power cut"
                self.eras.append(era)
                assembling_flush = {}
                assembling_fill = {}
                fill_requests = {}
                latest_fill_request = {}
                outage = [None, None]
                continue
            if kind == "session":
                if era.session is not None and era.session != event.keys["value"]:
                    fail("the session is set twice in one era with different values", event)
                era.session = event.keys["value"]
                if era.session_time is None:
                    era.session_time = event.time
                continue
            if kind == "ecc":
                era.ecc.append(event)
                continue
            if kind == "link":
                self.link_events.append((event.time, index, event.event == "up"))
                if event.event == "down" and outage[index] is None:
                    outage[index] = event.time
                continue
            if kind == "mgmt":
                self.mgmt_resets.append(event.time)
                continue
            if kind in ("sdram", "rx", "tx"):
                continue

            if kind == "store":
                self.store_event(event, era)
                continue

            # host events
            if event.event == "map_add":
                self.map_events.append(event)
                self.map_serial[event.line] = self.unwrap(index, event.keys["token"], advance=False)
                self.map_add(index, event.keys["fp"], event.keys["extent"])
                continue
            if event.event == "map_drop":
                self.map_events.append(event)
                self.map_serial[event.line] = self.unwrap(index, event.keys["token"], advance=False)
                held = [e for e in self.map_extents[index].get(event.keys["fp"], ())
                        if self.maps.refs[index].get((event.keys["fp"], e), 0) > 0]
                if len(held) != 1:
                    fail(f"host {index} drops a reference to fp {event.keys['fp']:x} but holds "
                         f"{len(held)} extents for it", event)
                self.maps.drop(index, event.keys["fp"], held[0])
                if (event.keys["fp"], held[0]) not in self.maps.refs[index]:
                    self.map_extents[index][event.keys["fp"]].discard(held[0])
                continue

            message = HostMessage(event)
            era.messages.append(message)
            self.traffic += 1
            if message.unacknowledged:
                era.sent.append(message)
            if message.inbound and message.type in CHANGE_TOKENS and message.well_formed():
                message.serial = self.unwrap(index, message.tag, advance=True)
            if event.event == "tx":
                message.held_over(outage[index])
                if message.type == C.NOTICE and (message.words[0] == C.NOTICE_CORE_RESET or
                                                 message.words[:2] == [C.NOTICE_PORT_UP, index]):
                    outage[index] = None
            if event.event == "tx" and message.type == C.FLUSH:
                key = (index, message.tag)
                if message.sub == 0:
                    if key in assembling_flush:
                        fail(f"FLUSH with tag {message.tag:04x} starts again before its chunk 3", event)
                    assembling_flush[key] = FlushImage(index, message.tag, message)
                elif key not in assembling_flush:
                    fail(f"FLUSH chunk {message.sub} without chunk 0", event)
                else:
                    image = assembling_flush[key]
                    image.add(message)
                    if image.page is not None:
                        del assembling_flush[key]
                        image.era = era
                        era.images.append(image)
                        self.images_by_key.setdefault((index,) + image.key, []).append(image)
            elif event.event == "tx" and message.type == C.FILL_REQUEST:
                bucket = message.words[0] & 0x3FFFFFFF
                fill_requests[message.tag] = (bucket, message.time)
                latest = latest_fill_request.get(bucket)
                if latest is None or not (latest.host != index and message.handed < latest.time):
                    latest_fill_request[bucket] = message
            elif message.inbound and message.type == C.FILL_DATA and message.well_formed():
                key = (index, message.tag)
                if message.sub == 0:
                    if message.tag not in fill_requests:
                        fail(f"FILL_DATA with tag {message.tag:04x}, which no FILL_REQUEST carried", event)
                    bucket, request_time = fill_requests[message.tag]
                    fill = Fill(index, message.tag, bucket, request_time, message)
                    assembling_fill[key] = fill
                    expected = self.store.get(bucket)
                    fill.store_page = expected
                elif key not in assembling_fill:
                    fail(f"FILL_DATA chunk {message.sub} without chunk 0", event)
                else:
                    fill = assembling_fill[key]
                    fill.add(message)
                    if fill.page is not None:
                        del assembling_fill[key]
                        if fill.page != fill.store_page:
                            fail(f"FILL_DATA of bucket {fill.bucket:x} differs from the durable store "
                                 f"({fill.page.describe()} against {fill.store_page.describe()})", event)
                        latest = latest_fill_request.get(fill.bucket)
                        fill.latest = latest is not None and latest.tag == fill.tag
                        era.fills.append(fill)
            elif message.inbound and message.type == C.FLUSH_ACK and message.well_formed():
                self.flush_ack(message, era)
            elif event.event == "tx" and message.type == C.FREED:
                self.freed.append((era, message))

        for era_of, message, bucket, session, version in self.flush_acks:
            key = (bucket, session, version)
            self.ack_time[key] = min(self.ack_time.get(key, INFINITY), message.time)
            key = (era_of,) + key
            self.era_ack_time[key] = min(self.era_ack_time.get(key, INFINITY), message.time)

        if dump is not None:
            self.finish_dump(dump)
        self.check_sent(era, True)
        self.check_sent_across_reset()
        if self.traffic == 0:
            raise CheckFailure("the record holds no host traffic")
        if self.dumps == 0:
            raise CheckFailure("the record ends without a dump of the durable store and the host maps")
        last = self.events[-1]
        if not is_dump_line(last):
            raise CheckFailure("the record does not end with a dump of the durable store and the host maps")

    def unwrap(self, host, token, advance):
        """Place a 16-bit change token in its host's sequence as a count that does not wrap.

        A token within 32,767 after the newest one so far is newer, any other is older, as in the token
        comparison. Tokens of requests sent again after a reset therefore keep the count of their first copy. A
        map event names a token already sent, so it does not advance the sequence.
        """
        newest = self.newest_serial[host]
        if newest is None:
            serial = token
        else:
            ahead = (token - newest) & C.MASK16
            serial = newest + ahead if ahead <= 32767 else newest + ahead - 65536
        if advance and (newest is None or serial > newest):
            self.newest_serial[host] = serial
        return serial

    def map_add(self, host, fp, extent):
        self.maps.add(host, fp, extent)
        self.map_extents[host].setdefault(fp, set()).add(extent)

    def check_sent(self, era, last):
        """Messages sent but never acknowledged are recorded only where the record stops, at a power cut or at its
        end, once each."""
        if not era.sent:
            return
        if not last:
            self.sent_before_reset.append(era)
        received = {(m.host, m.type, m.tag, m.serial, m.sub, tuple(m.words)) for m in era.messages
                    if m.inbound and not m.unacknowledged}
        for message in era.sent:
            key = (message.host, message.type, message.tag, message.serial, message.sub, tuple(message.words))
            if key in received:
                fail("a message recorded as acknowledged is also recorded as sent without acknowledgement",
                     message.event)

    def check_sent_across_reset(self):
        """A SoC drops its unacknowledged messages when it sees the link layer restart that a core reset causes,
        which is in training, before its link is up. One still held at the cut was sent before the reset and may
        have reached the FPGA then, but only while its port has not come up since."""
        for era in self.sent_before_reset:
            for message in era.sent:
                if any(port == message.host and up and era.end < time for time, port, up in self.link_events):
                    fail("a 'sent' line in an era that a core reset ends, although its port came up after the reset",
                         message.event)

    def store_event(self, event, era):
        keys = event.keys
        bucket, session, version, soc = keys["bucket"], keys["session"], keys["version"], keys["soc"]
        candidates = [image for image in self.images_by_key.get((soc, bucket, session, version), [])
                      if image.done_time <= event.time]
        if not candidates:
            fail(f"store {event.event} of bucket {bucket:x} session {session:x} version {version:x} by SoC {soc}, "
                 f"which no FLUSH on port {soc} carried before", event)
        sent = candidates[-1]
        if era.start_kind == "power cut" and sent.time < era.start:
            fail("a SoC applied a FLUSH sent before the power cut", event)
        if sent.time < era.start and era.session is not None:
            fail("a SoC applied a FLUSH of the old session after SESSION was written", event)
        current = self.store.get(bucket)
        key = (session, version)
        if event.event == "write":
            page = Page(keys["w"])
            if page != sent.page:
                fail(f"stored page differs from the FLUSH image of version {version:x}", event)
            if page.bucket != bucket or (page.session, page.version) != key:
                fail("stored page header disagrees with the event's keys", event)
            if not newer(page, current):
                fail(f"store wrote ({session:x}, {version:x}) over the newer or equal "
                     f"({current.session:x}, {current.version:x})", event)
            self.store.put(page)
            self.history.record(event.time, page)
        elif event.event == "keep":
            if (current.session, current.version) != key:
                fail(f"store kept ({session:x}, {version:x}) but holds ({current.session:x}, {current.version:x})",
                     event)
            if current != sent.page:
                fail("store kept an image that differs from the stored page of the same version", event)
        else:
            if not newer(current, sent.page):
                fail(f"store discarded ({session:x}, {version:x}) while holding the older "
                     f"({current.session:x}, {current.version:x})", event)
        if event.event != "discard":
            self.acknowledgeable.setdefault((soc, bucket, session, version), []).append(event.time)

    def flush_ack(self, message, era):
        bucket, session, version = message.words[0] & 0x3FFFFFFF, message.words[1] & 0xFFFF, message.words[2]
        times = self.acknowledgeable.get((message.host, bucket, session, version), [])
        if not any(t <= message.time for t in times):
            fail(f"FLUSH_ACK of bucket {bucket:x} ({session:x}, {version:x}) on port {message.host} before SoC "
                 f"{message.host} wrote or kept it", message.event)
        self.flush_acks.append((era, message, bucket, session, version))

    def finish_dump(self, dump):
        event = dump["event"]
        if dump["initial"]:
            for bucket, page in dump["pages"].items():
                self.store.put(page, bucket)
                self.history.record(event.time, page, bucket)
            for host in range(2):
                for (fp, extent), refs in dump["maps"][host].items():
                    for _ in range(refs):
                        self.map_add(host, fp, extent)
            return
        self.dumps += 1
        held = set(self.store.pages)
        dumped = set(dump["pages"])
        if held != dumped:
            missing = sorted(held - dumped)[:4]
            extra = sorted(dumped - held)[:4]
            fail(f"store dump differs from the model's store: missing buckets {[hex(b) for b in missing]}, "
                 f"unexpected {[hex(b) for b in extra]}", event)
        for bucket, page in dump["pages"].items():
            expected = self.store.get(bucket)
            if page != expected:
                fail(f"dumped page of bucket {bucket:x} is {page.describe()}, the model predicts "
                     f"{expected.describe()}", event)
        for host in range(2):
            if dump["maps"][host] != {k: n for k, n in self.maps.refs[host].items() if n}:
                fail(f"host {host} map dump differs from its map_add and map_drop events", event)
        short = count_invariant(self.store, self.maps)
        if short:
            extent, count, refs = short[0]
            fail(f"extent {extent:x} has durable count {count} below its {refs} durable map references", event)

    # SECOND PASS: ONE ERA AT A TIME
    def check_era(self, era):
        if not era.messages:
            return
        requests = self.match_replies(era)
        needs_session = any(m.type in (C.FLUSH, C.FILL_REQUEST) for m in era.messages)
        if needs_session and era.session is None:
            fail(f"era {era.index} (from {era.start} ps) has flushes or fills but no 'session set'")
        self.check_notices(era)
        self.check_reply_order(era, requests)
        for shard in range(4):
            self.replay_shard(era, shard, requests)
        self.check_durability(era, requests)
        self.check_release_order(era, requests)
        self.check_one_in_flight(era)

    def match_replies(self, era):
        open_by_tag = {}
        rows = [{}, {}]
        freed_at = [{}, {}]             # handle -> time its row was freed in this era
        requests = []
        era.requests = requests
        for message in era.messages:
            event = message.event
            host = message.host
            if message.inbound:
                if not message.well_formed():
                    continue
                if message.type in (C.LOOKUP, C.REFERENCE, C.DEREFERENCE):
                    request = Request(message, era)
                    requests.append(request)
                    open_by_tag.setdefault((host, message.type, message.tag), []).append(request)
                elif message.type == C.LANDED:
                    handle = message.words[0] & 0xFF
                    request = rows[host].get(handle)
                    if message.words[0] >> 8 or request is None or request.landed is not None:
                        continue
                    request.landed = message
                continue

            # tx
            kind = message.type
            if kind in (C.HIT, C.ABSENT):
                request = self.take(open_by_tag, host, C.LOOKUP, message, lambda r: r.reply is None)
                request.reply = message
            elif kind in (C.APPLIED, C.FULL):
                request = self.take(open_by_tag, host, C.REFERENCE, message, lambda r: r.reply is None)
                request.reply = message
            elif kind in (C.RELEASE, C.FAILED):
                request = self.take(open_by_tag, host, C.REFERENCE, message,
                                    lambda r: r.reply is not None and r.reply.type == C.APPLIED and r.final is None)
                expected = 0 if kind == C.RELEASE else C.ERR_LOST
                if message.words[0] != expected:
                    fail(f"{C.NAMES[kind]} carries {message.words[0]:08x}, not {expected:08x}", event)
                request.final = message
            elif kind == C.PARKED:
                request = self.take(open_by_tag, host, C.DEREFERENCE, message, lambda r: r.reply is None)
                handle = message.words[0]
                if handle > 0xFF:
                    fail(f"PARKED handle {handle:x} is not 8 bits", event)
                if handle in rows[host]:
                    fail(f"PARKED hands out handle {handle} of host {host}, which "
                         f"{rows[host][handle].name()} still holds", event)
                # Specification, parked dereferences: the lowest free row. A row freed within HANDLE_MARGIN of the
                # DEREFERENCE may not be seen as free yet.
                for lower in range(handle):
                    if lower not in rows[host] and freed_at[host].get(lower, -INFINITY) <= request.time - HANDLE_MARGIN:
                        fail(f"PARKED hands out handle {handle} of host {host} while row {lower} was free", event)
                request.reply = message
                request.handle = handle
                rows[host][handle] = request
            elif kind in (C.DONE, C.ERROR):
                code = message.words[0] & 0xFF if kind == C.ERROR else None
                if code == C.ERR_MEMORY:
                    request = self.take_any(open_by_tag, host, message)
                    request.unstamped_error = message
                    if request.kind == C.DEREFERENCE:
                        request.final = message
                        if rows[host].pop(request.handle, None) is not None:
                            freed_at[host][request.handle] = message.time
                    else:
                        request.reply = message
                    continue
                request = self.take(open_by_tag, host, C.DEREFERENCE, message,
                                    lambda r: r.final is None and r.landed is not None)
                if kind == C.ERROR and code not in (C.ERR_UNDERFLOW, C.ERR_ABSENT, C.ERR_LOST):
                    fail(f"ERROR code {code} is not a DEREFERENCE outcome", event)
                request.final = message
                if rows[host].get(request.handle) is request:
                    del rows[host][request.handle]
                    freed_at[host][request.handle] = message.time
        self.close_requests(era, requests)
        return requests

    def take(self, open_by_tag, host, kind, message, condition):
        for request in open_by_tag.get((host, kind, message.tag), []):
            if request.time <= message.time and condition(request):
                return request
        fail(f"{C.NAMES[message.type]} with tag {message.tag:04x} on port {host} answers no "
             f"{C.NAMES[kind]} of that host", message.event)

    def take_any(self, open_by_tag, host, message):
        for kind in (C.LOOKUP, C.REFERENCE, C.DEREFERENCE):
            for request in open_by_tag.get((host, kind, message.tag), []):
                if request.time > message.time:
                    continue
                if kind == C.DEREFERENCE:
                    if request.final is None and request.landed is not None:
                        return request
                elif request.reply is None:
                    return request
        fail(f"ERROR(memory) with tag {message.tag:04x} answers no request", message.event)

    def close_requests(self, era, requests):
        if era.end_kind != "end of record" or self.allow_open:
            return
        for request in requests:
            if request.message.unacknowledged:
                continue
            if request.kind == C.DEREFERENCE:
                finished = request.final is not None
            elif request.kind == C.REFERENCE:
                finished = request.reply is not None and (request.reply.type != C.APPLIED or request.final)
            else:
                finished = request.reply is not None
            if not finished:
                fail(f"{request.name()} is unfinished at the end of the record")

    # REPLAY
    def replay_shard(self, era, shard, requests):
        stamped = {}
        candidates = []
        for request in requests:
            if request.shard != shard:
                continue
            reply = request.stamped_reply()
            if reply is None:
                if request.unstamped_error is not None:
                    if not any(f.bucket == request.bucket and f.problems for f in era.fills):
                        fail(f"{request.name()} answered ERROR(memory) but no fill of its page failed its checks",
                             request.unstamped_error.event)
                    continue
                if request.kind == C.DEREFERENCE and request.landed is None:
                    continue
                candidates.append(request)
                continue
            stamp = stamp_of(reply)
            if stamp in stamped:
                fail(f"stamp {stamp} of shard {shard} answers both {stamped[stamp].name()} and {request.name()}",
                     reply.event)
            request.stamp = stamp
            stamped[stamp] = request
        buckets = {r.bucket for r in requests if r.shard == shard}
        buckets |= {i.page.bucket for i in era.images if i.page.bucket & 3 == shard}
        if not stamped and not candidates and not buckets:
            return
        top = max(stamped) if stamped else -1
        arrivals = sorted(candidates, key=lambda r: r.apply_time())

        # Group by bucket
        images = {}
        for image in era.images:
            if image.page.bucket & 3 == shard:
                images.setdefault(image.page.bucket, []).append(image)
        fills = {}
        for fill in era.fills:
            if fill.latest and not fill.problems:
                fills.setdefault(fill.bucket, []).append(fill)
        answered = {}
        for stamp, request in stamped.items():
            if request.answered_by() < INFINITY:
                answered.setdefault(request.bucket, []).append((stamp, request.answered_by()))

        state = ReplayState()
        for bucket in buckets:
            run = PageRun(bucket)
            run.images = self.era_images(era, bucket, images.get(bucket, []))
            run.fills = fills.get(bucket, [])
            run.answered = sorted(answered.get(bucket, []))
            state.runs[bucket] = run

        bound = {}
        answered_after = {}
        earliest = INFINITY
        hosts = set()
        for stamp in range(top, -1, -1):
            bound[stamp] = earliest
            answered_after[stamp] = frozenset(hosts)
            if stamp in stamped:
                request = stamped[stamp]
                earliest = min(earliest, request.stamped_reply().time)
                if request.kind != C.DEREFERENCE:
                    hosts.add(request.host)

        # A missing stamp belongs to a request whose reply was lost, and a zero-count removal can fall before or
        # after a request that met it in its window. Each choice is tried in turn, going back to the latest choice
        # when a later check fails.
        def attempt(position, request, defer, alternatives):
            self.deferrable = False
            try:
                if position in stamped:
                    self.apply_request(era, state, request, position, answered=True, defer=defer)
                else:
                    self.apply_option(era, state, request, position, defer)
            finally:
                if self.deferrable:
                    if alternatives is None:
                        raise AssertionError(f"removal before {request.name()} met without a saved state")
                    alternatives.insert(0, (request, True))

        stack = []
        first_failure = None
        position = 0
        retry = None
        attempts = 0
        while True:
            try:
                if retry is not None:
                    (request, defer), gap = retry
                    retry = None
                    attempt(gap, request, defer, stack[-1][1])
                    position = gap + 1
                while position <= top:
                    if position in stamped:
                        choices = [(stamped[position], False)]
                    else:
                        options = self.gap_options(state, arrivals, bound[position], answered_after[position])
                        if not options:
                            fail(f"stamp {position} of shard {shard} in era {era.index} was taken by no recorded "
                                 f"request")
                        choices = [(request, False) for request in options]
                    request = choices[0][0]
                    alternatives = None
                    if len(choices) > 1 or self.may_remove(state, request):
                        alternatives = choices[1:]
                        stack.append((position, alternatives, state.mark()))
                    attempt(position, request, False, alternatives)
                    if alternatives == []:
                        state.commit(stack.pop()[2])
                    position += 1
                self.finish_shard(era, state, candidates)
                break
            except CheckFailure as failure:
                if first_failure is None:
                    first_failure = failure
                attempts += 1
                while stack and not stack[-1][1]:
                    state.drop(stack.pop()[2])
                if not stack or attempts > 10000:
                    raise first_failure
                gap, options, saved = stack.pop()
                stack.append((gap, options[1:], saved))
                state.restore(saved)
                retry = (options[0], gap)

        self.collect_changes(era, shard, state)

    def era_images(self, era, bucket, images):
        by_version = {}
        for image in images:
            version = image.page.version
            if version in by_version:
                if by_version[version].page != image.page:
                    fail(f"FLUSH of bucket {bucket:x} version {version:x} sent again with another image",
                         image.chunks[0].event)
                continue
            by_version[version] = image
        images = [by_version[v] for v in sorted(by_version)]
        for image in images:
            if image.page.session != era.session:
                fail(f"FLUSH of bucket {bucket:x} carries session {image.page.session:x}, the era's is "
                     f"{era.session:x}", image.chunks[0].event)
        return images

    def gap_options(self, state, arrivals, bound, answered_hosts):
        """Requests that may have taken a missing stamp.

        A shard's immediate replies to one host leave in stamp order, so a LOOKUP or REFERENCE of a host that has
        an immediate reply with a later stamp cannot have taken the stamp.
        """
        options = []
        lookup_taken = False
        for request in arrivals:
            if request in state.used or request.apply_time() > bound:
                continue
            if request.kind != C.DEREFERENCE and request.host in answered_hosts:
                continue
            if request.kind == C.LOOKUP:
                if lookup_taken:
                    continue
                lookup_taken = True
            options.append(request)
        return options

    def apply_option(self, era, state, request, position, defer=False):
        state.use(request)
        if request.kind != C.LOOKUP:
            self.apply_request(era, state, request, position, answered=False, defer=defer)

    @staticmethod
    def may_remove(state, request):
        """Whether a removal can fall just before the request, so the replay may have to try both orders.

        Only an entry in use with logical count 0 can be removed, and a fill or refill still to come may bring one.
        """
        run = state.runs[request.bucket]
        if run.page is None or run.fill_index < len(run.fills):
            return True
        return any(run.page.count(k) == 0 for k in run.page.entries())

    def begin_page(self, era, run, request):
        if run.page is not None:
            return
        if not run.fills:
            fail(f"{request.name()} was applied but no fill of bucket {run.bucket:x} arrived in this era")
        fill = run.fills[0]
        if fill.time > request.answered_by():
            fail(f"{request.name()} was answered before bucket {run.bucket:x} was filled (line {fill.line})",
                 request.stamped_reply().event)
        run.fill_index = 1
        run.page = fill.page.copy()
        run.base = fill.page.copy()

    def refills_before(self, era, run, request, stamp):
        while run.fill_index < len(run.fills):
            fill = run.fills[run.fill_index]
            if request is not None and not self.after(run, request, stamp, fill):
                return
            self.match_images(era, run, fill.request_time)
            self.refill(era, run, fill)
            run.fill_index += 1

    @staticmethod
    def after(run, request, stamp, fill):
        """Whether a request was applied after a refill of its page.

        A reply sent after the fill arrived shows it. Without an immediate reply (a -1, or a request whose reply
        was lost at a reset) the request goes after the refill unless a later stamp of the page was answered
        before the fill arrived, it was lost to the refill, or an image sent before the refill was requested
        still waits for it.
        """
        if request.answered_by() < INFINITY:
            return request.answered_by() > fill.time

        # The page's requests are applied in stamp order, so the refill cannot fall before this one when a
        # later one of the same page was answered from the old page.
        if any(later > stamp and time <= fill.time for later, time in run.answered):
            return False
        final = request.final
        if final is not None and final.type == C.ERROR and final.words[0] & 0xFF == C.ERR_LOST:
            return False
        if final is not None and final.time < fill.request_time:
            return False
        waiting = run.images[run.image_index:]
        return not any(image.time < fill.request_time for image in waiting)

    def refill(self, era, run, fill):
        pending = [c for c in run.changes[run.included:] if not c.lost]
        if fill.page != run.base:
            fail(f"refill of bucket {run.bucket:x} is not the page's last durable image", fill.chunks[-1].event)
        if not pending:
            if run.page != fill.page:
                fail(f"bucket {run.bucket:x} was refilled while its cached page held changes that no "
                     f"acknowledged flush carried", fill.chunks[-1].event)
            run.page = fill.page.copy()
            return
        old = run.page
        durable = fill.page
        double = [e for e in era.ecc if e.keys["bits"] == 2 and e.keys["ch"] == run.bucket & 3]
        if not double:
            fail(f"bucket {run.bucket:x} was refilled with changes pending and no uncorrectable error injected",
                 fill.chunks[-1].event)
        lost = set()
        for change in pending:
            k = change.entry
            if not durable.in_use(k) or durable.fp(k) != old.fp(k) or change.claimed_lost:
                lost.add(k)
        page = durable.copy()
        for k in range(C.ENTRIES):
            if durable.in_use(k) and k not in lost:
                page.copy_entry_from(old, k)
        for change in pending:
            if change.entry in lost:
                change.lost = True
        run.page = page

    def match_images(self, era, run, before, request=None, defer=False):
        limit = run.fills[run.fill_index].request_time if run.fill_index < len(run.fills) else INFINITY
        while run.image_index < len(run.images):
            image = run.images[run.image_index]
            if image.time > limit:
                return
            if self.image_matches(era, run, image, request, defer):
                run.image_index += 1
                continue
            if image.time < before:
                expected = run.page.image(era.session, image.page.epoch)
                fail(f"FLUSH of bucket {run.bucket:x} version {image.page.version:x} matches no prefix of the "
                     f"page's changes: sent {image.page.describe()}, the model has {expected.describe()} after "
                     f"{len(run.changes)} changes", image.chunks[0].event)
            return

    def image_matches(self, era, run, image, request=None, defer=False):
        if run.page is None:
            return False
        got = image.page
        expected = run.page.image(era.session, got.epoch)
        removed = []
        if got != expected:
            removal = run.page.removable(run.previous_image)
            if not removal:
                return False
            # The removal happens at the merge, some time after the acknowledgement of the previous image, and
            # the snapshot leaves in the same page access. A request answered before the acknowledgement saw the
            # entry, and one that arrived after the snapshot left did not. In between either order is legal, so
            # the replay removes the entry first and keeps the other order (defer) as a choice to go back to.
            merged = self.ack_time.get((run.bucket, run.previous_image.session, run.previous_image.version),
                                       INFINITY)
            if request is not None and request.applied_by() < merged:
                return False
            if request is not None and image.time >= request.apply_time():
                if defer:
                    return False
                self.deferrable = True
            variant = run.page.copy()
            for k in removal:
                variant.remove(k)
            if got != variant.image(era.session, got.epoch):
                return False
            removed = removal
        # An epoch closes only after a change has been applied in it, so from the oldest change of the previous
        # image to the newest change of this one the epoch moves forward by at most the stamps between them.
        # Within that bound the 6-bit field is compared exactly, and beyond 63 stamps any value is legal.
        carried = [change for change in run.changes[run.included:] if not change.lost]
        if carried:
            low, high = carried[0].stamp, carried[-1].stamp
        else:
            low, high = (run.changes[-1].stamp if run.changes else None), None
        if run.epoch is not None and run.epoch_low is not None and high is not None:
            step = (got.epoch - run.epoch) % 64
            if step > high - run.epoch_low:
                fail(f"FLUSH of bucket {run.bucket:x} version {got.version:x} has epoch {got.epoch}, which is not "
                     f"the page's previous {run.epoch} or up to {high - run.epoch_low} epochs after it (stamps "
                     f"{run.epoch_low} to {high})", image.chunks[0].event)
        for k in removed:
            run.removals.append((image, run.page.fp(k), run.page.extent(k), len(run.inserts)))
            run.page.remove(k)
        run.page.version = got.version
        run.page.set_header(era.session, got.epoch)
        run.epoch = got.epoch
        run.epoch_low = low
        run.previous_image = got.copy()
        run.base = got.copy()
        for change in run.changes[run.included:]:
            if not change.lost:
                change.image_key = (run.bucket, got.session, got.version)
        run.included = len(run.changes)
        return True

    def remove_unsent(self, run, request, defer):
        """A zero-count removal whose snapshot had not left when the era or the record ended.

        The merge removes the entry whether or not its snapshot reaches the link, so a request answered after the
        FLUSH_ACK may see the entry or not, as in image_matches.
        """
        removal = run.page.removable(run.previous_image)
        if not removal:
            return
        merged = self.ack_time.get((run.bucket, run.previous_image.session, run.previous_image.version))
        if merged is None or request.applied_by() < merged or defer:
            return
        self.deferrable = True
        for k in removal:
            run.page.remove(k)

    def apply_request(self, era, state, request, stamp, answered, defer=False):
        run = state.run(request.bucket)
        self.begin_page(era, run, request)
        self.match_images(era, run, -1, request, defer)
        self.refills_before(era, run, request, stamp)
        self.match_images(era, run, request.apply_time(), request, defer)
        if run.image_index == len(run.images):
            self.remove_unsent(run, request, defer)
        page = run.page
        reply = request.stamped_reply() if answered else None
        if request.kind == C.LOOKUP:
            result = page.lookup(request.fp)
            expected = hit(request.tag, result[1], result[2], stamp) if result[0] == "HIT" else \
                absent(request.tag, stamp)
        elif request.kind == C.REFERENCE:
            result = page.reference(request.host, request.tag, request.fp, request.extent)
            if result[0] == "FULL":
                expected = full(request.tag, stamp)
            else:
                expected = applied(request.tag, result[1], result[2], stamp, result[3])
                change = ChangeRecord(request, request.tag, +1, result[4], stamp, answered)
                run.changes.append(change)
                if result[3]:
                    run.inserts.append(request)
        else:
            result = page.decrement(request.host, request.landed.tag, request.fp)
            if result[0] == "ERROR":
                expected = error(request.tag, result[1], stamp)
            else:
                expected = done(request.tag, result[1], stamp)
                change = ChangeRecord(request, request.landed.tag, -1, result[2], stamp, answered)
                run.changes.append(change)
                if reply is not None and reply.type == C.ERROR and reply.words[0] & 0xFF == C.ERR_LOST:
                    change.claimed_lost = True
                    expected = error(request.tag, C.ERR_LOST, stamp)
        if reply is not None and reply.message() != expected:
            fail(f"{request.name()} answered {show(reply.message())}, the model expects {show(expected)} "
                 f"(stamp {stamp} of shard {request.shard})", reply.event)

    def finish_shard(self, era, state, candidates):
        """Bring every page to the end of the era.

        Requests applied after the last recorded stamp, whose replies were lost at the end of the era, are added
        in arrival order while an image still needs them.
        """
        waiting = {}
        for request in candidates:
            if request.kind != C.LOOKUP:
                waiting.setdefault(request.bucket, []).append(request)
        for bucket in sorted(state.runs):
            tail = [r for r in waiting.get(bucket, []) if r not in state.used]
            tail.sort(key=lambda r: r.apply_time())
            if state.runs[bucket].page is None and not state.runs[bucket].images:
                continue
            run = state.run(bucket)
            if run.page is None:
                if not tail:
                    fail(f"bucket {bucket:x} was flushed but no request touched it in this era")
                self.begin_page(era, run, tail[0])
            stamp = 1 << 40
            while True:
                self.match_images(era, run, -1)
                image = run.images[run.image_index] if run.image_index < len(run.images) else None
                fill = run.fills[run.fill_index] if run.fill_index < len(run.fills) else None
                if image is not None and (fill is None or image.time < fill.request_time):
                    usable = [r for r in tail if r not in state.used and r.apply_time() < image.time]
                    if not usable:
                        expected = run.page.image(era.session, image.page.epoch)
                        fail(f"FLUSH of bucket {bucket:x} version {image.page.version:x} matches no prefix of the "
                             f"page's changes: sent {image.page.describe()}, the model has {expected.describe()}",
                             image.chunks[0].event)
                    state.use(usable[0])
                    self.apply_request(era, state, usable[0], stamp, answered=False)
                    stamp += 1
                    continue
                if fill is not None:
                    self.match_images(era, run, fill.request_time)
                    self.refill(era, run, fill)
                    run.fill_index += 1
                    continue
                break
            for change in run.changes:
                if change.claimed_lost and not change.lost:
                    fail(f"{change.request.name()} was answered ERROR(lost) but its entry survived",
                         change.request.final.event)

    def collect_changes(self, era, shard, state):
        changes = []
        for run in state.runs.values():
            changes.extend(run.changes)
            for index, (image, fp, extent, position) in enumerate(run.removals):
                following = [p for _, f, _, p in run.removals[index + 1:] if f == fp]
                inserts = [r for r in run.inserts[position:min(following + [len(run.inserts)])]
                           if (r.fp ^ fp) & FREED_MATCH == 0]
                era.removals.append(Removal(image, fp, extent, inserts))
        changes.sort(key=lambda c: c.stamp)
        era.changes[shard] = changes

    # CROSS CHECKS
    def check_durability(self, era, requests):
        for shard, changes in era.changes.items():
            latest = -INFINITY
            needed = []
            for change in changes:
                if not change.lost:
                    when = INFINITY if change.image_key is None else \
                        self.history.durable_time(change.image_key[0], change.image_key[1:])
                    latest = max(latest, when)
                needed.append(latest)
            stamps = [c.stamp for c in changes]
            for change in changes:
                request = change.request
                final = request.final
                if change.lost:
                    if final is not None and final.type in (C.RELEASE, C.DONE):
                        fail(f"{request.name()} was finished although its change was lost", final.event)
                    if final is None and era.end_kind == "end of record" and not self.allow_open:
                        fail(f"{request.name()} lost its change but was never answered FAILED or ERROR(lost)")
                    continue
                if final is None:
                    continue
                if final.type in (C.FAILED,) or (final.type == C.ERROR and final.words[0] & 0xFF == C.ERR_LOST):
                    fail(f"{request.name()} answered {C.NAMES[final.type]} but its change was not lost",
                         final.event)
                if final.type in (C.RELEASE, C.DONE):
                    index = bisect.bisect_right(stamps, change.stamp) - 1
                    if final.time <= needed[index]:
                        if change.image_key is None or needed[index] == INFINITY:
                            why = "a change of the shard up to this stamp is in no stored image"
                        else:
                            why = f"the store held every change up to this stamp only at {needed[index]} ps"
                        fail(f"{C.NAMES[final.type]} for {request.name()} sent before its change was durable: "
                             f"{why}", final.event)
        removals = {}
        for removal in era.removals:
            removals.setdefault((removal.fp, removal.extent), []).append(removal)
        for era_of, message in self.freed:
            if era_of is not era:
                continue
            fp = words_fp(message.words[0:8])
            extent = message.words[8] << 32 | message.words[9]
            owed = [r for r in removals.get((fp, extent), []) if r.image.time < message.time]
            if not owed:
                fail(f"FREED for fp {fp:x} without a removal of that entry", message.event)
            keys = {r.image.key for r in owed}
            if not any(self.era_ack_time.get((era,) + key, INFINITY) <= message.time for key in keys):
                fail("FREED sent before the removal flush was acknowledged", message.event)

    def check_notices(self, era):
        first = {}
        for message in era.messages:
            if message.event.event != "tx":
                continue
            first.setdefault(message.host, message)
            if message.type != C.NOTICE:
                continue
            code, value = message.words
            if message.tag or message.sub:
                fail(f"NOTICE with tag {message.tag:04x} and sub {message.sub}, where both are 0", message.event)
            if code == C.NOTICE_CORE_RESET:
                if value not in (0, era.session):
                    fail(f"NOTICE(core reset) carries {value:x}, neither 0 nor the era's session", message.event)
            elif code == C.NOTICE_PORT_UP:
                if value > 1:
                    fail(f"NOTICE(port up) names port {value:x}", message.event)
            else:
                fail(f"NOTICE with code {code:08x}, which is not a defined NOTICE code", message.event)
        if era.start_kind == "start of record":
            return
        for port, message in sorted(first.items()):
            if message.type != C.NOTICE or message.words[0] != C.NOTICE_CORE_RESET:
                fail(f"port {port} sends {C.NAMES[message.type]} as its first message after the {era.start_kind}, "
                     f"where NOTICE(core reset) comes first", message.event)

    def check_reply_order(self, era, requests):
        immediate = [r for r in requests if r.reply is not None and r.reply.type in IMMEDIATE]
        immediate.sort(key=lambda r: (r.reply.time, r.reply.line))
        previous = {}
        for request in immediate:
            stamp = stamp_of(request.reply)
            key = (request.host, request.shard)
            if key in previous and stamp <= stamp_of(previous[key].reply):
                earlier = previous[key]
                fail(f"{C.NAMES[request.reply.type]} for {request.name()} with stamp {stamp} leaves after "
                     f"{C.NAMES[earlier.reply.type]} with stamp {stamp_of(earlier.reply)} (line {earlier.reply.line}), "
                     f"out of shard {request.shard}'s stamp order", request.reply.event)
            previous[key] = request

    def check_release_order(self, era, requests):
        for host in range(2):
            for shard in range(4):
                references = [r for r in requests if r.host == host and r.shard == shard and r.kind == C.REFERENCE]
                retired = []
                for request in references:
                    if request.final is not None:
                        retired.append(request.final.time)
                    elif request.reply is not None and request.reply.type != C.APPLIED:
                        retired.append(request.reply.time)
                    else:
                        retired.append(INFINITY)
                latest = -INFINITY
                for index, request in enumerate(references):
                    if request.final is not None and request.final.type == C.RELEASE and \
                            latest > request.final.time:
                        for earlier in range(index):
                            if retired[earlier] > request.final.time:
                                fail(f"RELEASE of {request.name()} overtakes {references[earlier].name()} in the "
                                     f"release FIFO of shard {shard}", request.final.event)
                    latest = max(latest, retired[index])

    def check_one_in_flight(self, era):
        by_bucket = {}
        for image in era.images:
            by_bucket.setdefault(image.page.bucket, []).append(image)
        for bucket, images in by_bucket.items():
            images.sort(key=lambda i: i.time)
            versions = {i.page.version for i in images}
            for image in images:
                version = image.page.version
                previous = version - 1
                if previous not in versions:
                    continue
                if not self.ack_time.get((bucket, era.session, previous), INFINITY) < image.time:
                    fail(f"FLUSH of bucket {bucket:x} version {version:x} sent while version {previous:x} was "
                         f"unacknowledged", image.chunks[0].event)

    def check_maps(self):
        sent = {}
        for era in self.eras:
            for request in era.requests:
                sent.setdefault((request.host, request.kind, request.message.serial, request.fp), []).append(request)
        for event in self.map_events:
            host = event.source[1]
            token = event.keys["token"]
            serial = self.map_serial[event.line]
            fp = event.keys["fp"]
            era = self.era_at(event.time)
            if event.event == "map_add":
                references = sent.get((host, C.REFERENCE, serial, fp), [])
                releases = [r for r in references
                            if r.final is not None and r.final.type == C.RELEASE and r.final.time <= event.time]
                if releases:
                    if releases[-1].reply.words[0] << 32 | releases[-1].reply.words[1] != event.keys["extent"]:
                        fail("map_add names another extent than the APPLIED reply", event)
                    continue
                # Without a RELEASE, only a REFERENCE cut off by a reset and found in the durable entry.
                page = self.history.page_at(bucket_of(fp), event.time)
                k = page.find(fp)
                contained = k is not None and not token_older(page.tokens(k)[host], token)
                earlier = [r for r in references if r.time < event.time]
                cut_off = bool(earlier) and earlier[-1].era is not era
                if not contained or not cut_off:
                    fail(f"host {host} persisted map reference {token:04x} without its RELEASE", event)
            else:
                lands = [r for r in sent.get((host, C.DEREFERENCE, serial, fp), []) if r.landed is not None]
                for request in lands:
                    if request.landed.time < event.time:
                        fail(f"LANDED of {request.name()} sent before its map page landed", request.landed.event)

    def check_repeats(self):
        """No change is applied twice in one era.

        A change is known by its host, fingerprint, sign and token, the LANDED's for a -1. Tokens wrap, so two
        changes are the same only when their tokens also fall at the same count of the host's sequence. A copy is
        caught while the host's newest token is at most 32,768 past the token of the first one.
        """
        for era in self.eras:
            seen = set()
            for changes in era.changes.values():
                for change in changes:
                    carrier = change.request.message if change.delta > 0 else change.request.landed
                    key = (change.host, carrier.serial, change.request.fp, change.delta)
                    if key in seen:
                        fail(f"{change.request.name()} applied twice in one era")
                    seen.add(key)

    def check_resends(self):
        """A change unfinished at a reset is sent again only when the durable entry lacks it.

        The host reads the entry once the old session's flushes have drained, so it is judged at the era's
        'session set' (or at the request, if that comes first). A landed DEREFERENCE is judged by the token of its
        LANDED. A DEREFERENCE that never landed is sent again as a new one and is not judged.
        """
        latest = {}
        for era in self.eras:
            for request in era.requests:
                if request.kind == C.LOOKUP:
                    continue
                key = (request.host, request.kind, request.message.serial, request.fp)
                previous = latest.get(key)
                latest[key] = request
                request.landed_token = request.landed.tag if request.landed is not None else None
                if previous is None or previous.era is era or not self.unfinished(previous):
                    continue
                if request.kind == C.DEREFERENCE:
                    if request.landed_token is None:
                        request.landed_token = previous.landed_token
                    if previous.landed_token is None:
                        continue
                when = request.time if era.session_time is None else min(request.time, era.session_time)
                page = self.history.page_at(request.bucket, when)
                k = page.find(request.fp)
                last = page.tokens(k)[request.host] if k is not None else 0
                if request.kind == C.REFERENCE:
                    owed = k is None or token_older(last, request.tag)
                    rule = "the entry is absent or holds an older token of the host"
                else:
                    owed = k is not None and last != 0 and token_older(last, previous.landed_token)
                    rule = "the entry exists and holds a non-zero token of the host older than the LANDED's"
                if not owed:
                    held = "was absent" if k is None else f"held last token {last:04x} of the host"
                    fail(f"{request.name()} was sent again after a reset although its durable entry {held}, and a "
                         f"change is sent again only when {rule}", request.message.event)

    @staticmethod
    def unfinished(request):
        if request.kind == C.REFERENCE:
            return request.final is None and (request.reply is None or request.reply.type == C.APPLIED)
        return request.final is None

    # PORTS OF FILLS AND FLUSHES
    def port_up(self, port, time):
        """Whether a port is up at a time, from the record's link events (up at the start)."""
        up = True
        for when, index, state in self.link_events:
            if index == port and when <= time:
                up = state
        return up

    def went_down(self, port, start, end):
        """Whether a port was down at some time in (start, end]."""
        if not self.port_up(port, end):
            return True
        return any(index == port and not state and start < when <= end for when, index, state in self.link_events)

    def check_ports(self, era):
        """Specification, count deltas and flushes, and fills: which port carries a flush or a fill."""
        # The record's link events are the SoC's view, which can see the link up a little after the first frame.
        for message in era.messages:
            if message.event.event == "tx" and message.type in (C.FLUSH, C.FILL_REQUEST) and \
                    not self.port_up(message.host, message.time - LINK_MARGIN) and \
                    not self.port_up(message.host, message.time + LINK_MARGIN):
                fail(f"{C.NAMES[message.type]} sent on port {message.host} while it was down", message.event)

        # Flushes: a copy sent again stays on its port while that port is up, and a port loss sends it on the other.
        copies = {}
        for image in era.images:
            copies.setdefault(image.key, []).append(image)
        acked = {}
        for era_of, message, bucket, session, version in self.flush_acks:
            if era_of is era:
                key = (bucket, session, version)
                acked[key] = min(acked.get(key, INFINITY), message.time)
        def copy_due(port, when):
            """When the last copy of the flushes a port carried unacknowledged at its loss is due."""
            carried = sum(1 for k, i in copies.items()
                          if any(c.port == port and c.time < when for c in i) and acked.get(k, INFINITY) > when)
            return when + COPY_FIRST + COPY_NEXT * max(carried - 1, 0)

        for key, images in copies.items():
            images.sort(key=lambda i: i.handed)
            for first, second in zip(images, images[1:]):
                if second.port != first.port and not self.went_down(first.port, first.handed, second.time):
                    fail(f"FLUSH of bucket {key[0]:x} version {key[2]:x} sent again on port {second.port} while "
                         f"port {first.port}, which carried it, was up", second.chunks[0].event)
            self.check_port_loss(era, images, acked.get(key, INFINITY), f"FLUSH of bucket {key[0]:x} version "
                                 f"{key[2]:x}", copy_due=copy_due)

        # Fills: a fill requested again gets a new tag and goes on the other port unless that one is down.
        requests = sorted((m for m in era.messages if m.event.event == "tx" and m.type == C.FILL_REQUEST),
                          key=lambda m: m.handed)
        by_bucket = {}
        for message in requests:
            by_bucket.setdefault(message.words[0] & 0x3FFFFFFF, []).append(message)
        completed = {}
        for fill in era.fills:
            if fill.latest:
                completed.setdefault(fill.bucket, []).append(fill.time)
        for bucket, sent in by_bucket.items():
            done = sorted(completed.get(bucket, []))
            for first, second in zip(sent, sent[1:]):
                if any(first.handed < t <= second.time for t in done):
                    continue
                if second.tag == first.tag:
                    fail(f"FILL_REQUEST of bucket {bucket:x} sent again with its old tag {first.tag:04x}",
                         second.event)
                other = 1 - first.host
                if second.host == first.host and self.port_up(other, second.time):
                    fail(f"FILL_REQUEST of bucket {bucket:x} sent again on port {first.host} while port {other} "
                         f"was up", second.event)
            for index, first in enumerate(sent):
                finished = min([t for t in done if t > first.handed] + [INFINITY])
                self.check_port_loss(era, [first] + sent[index + 1:], finished,
                                     f"FILL_REQUEST of bucket {bucket:x} (tag {first.tag:04x})", single=True)

    def check_port_loss(self, era, copies, settled, what, single=False, copy_due=None):
        """A port that goes down while it carries a flush or fill makes it go out on the other port. A flush
        acknowledged before its copy is due needs none, and one acknowledged later must have its copy."""
        first = copies[0]
        port = first.host if single else first.port
        for when, index, state in self.link_events:
            if index != port or state or not first.time < when < min(settled, era.end):
                continue
            if not self.port_up(1 - port, when) or min(era.end, self.events[-1].time) - when < RESEND_MARGIN:
                continue
            # The record's link events are the SoC's view, which can see the loss after the FPGA acted on it.
            later = [c for c in copies[1:] if (c.host if single else c.port) != port and c.time > when - LINK_MARGIN]
            if not later and copy_due is not None and settled <= copy_due(port, when) + LINK_MARGIN:
                break
            if not later:
                due = f" nor acknowledged by {copy_due(port, when)} ps" if copy_due is not None else ""
                fail(f"port {port} went down at {when} ps while it carried the {what}, which was not sent on "
                     f"port {1 - port}{due}")
            if not single:
                break

    # FREED
    def check_freed_ports(self, era):
        """FREED on every live port once per removal, and none after an insert that cancels it."""
        removals = sorted(era.removals, key=lambda r: r.image.time)
        end = min(era.end, self.events[-1].time)

        # Next removal of the same entry, and the FREED messages of each entry
        following = [INFINITY] * len(removals)
        next_time = {}
        for index in range(len(removals) - 1, -1, -1):
            key = (removals[index].fp, removals[index].extent)
            following[index] = next_time.get(key, INFINITY)
            next_time[key] = removals[index].image.time
        freed = {}
        for e, m in self.freed:
            if e is era:
                freed.setdefault((words_fp(m.words[0:8]), m.words[8] << 32 | m.words[9]), []).append(m)

        for index, removal in enumerate(removals):
            fp, extent = removal.fp, removal.extent
            acked = self.era_ack_time.get((era,) + removal.image.key)
            if acked is None:
                continue
            until = following[index]
            sent = [m for m in freed.get((fp, extent), []) if acked <= m.time < until]

            # Cancel before the acknowledgement
            # An insert answered by the time the acknowledgement reached the port was applied before the merge
            # that makes the FREED sendable, so it must have cancelled the FREED.
            before = [r for r in removal.inserts if r.reply is not None and r.reply.time <= acked]
            if before:
                if sent:
                    fail(f"FREED for fp {fp:x} after {before[0].name()} inserted it again before the removal "
                         f"was acknowledged at {acked} ps", sent[0].event)
                continue

            # Cancel before the read-out
            # A later insert cancels the FREED only while it has not been read out, and once read out it goes to
            # every live port. Any insert that arrived within FREED_MARGIN may have come first.
            if not sent and any(r.time < acked + FREED_MARGIN for r in removal.inserts):
                continue

            # Every live port
            # A port that goes down between the acknowledgement and the FREED on the other port owes none.
            first = min([m.time for m in sent] + [end])
            for port in (0, 1):
                mine = [m for m in sent if m.host == port]
                if len(mine) > 1:
                    fail(f"FREED for fp {fp:x} sent twice on port {port} for one removal", mine[1].event)
                # A port that was down when the removal was acknowledged, or went down before the FREED, owes none.
                if not mine and self.port_up(port, acked) and \
                        not self.went_down(port, acked - LINK_MARGIN, first + LINK_MARGIN) and \
                        end - acked >= FREED_MARGIN:
                    fail(f"no FREED for fp {fp:x} on live port {port} after its removal was acknowledged at "
                         f"{acked} ps")

    # REGISTERS
    REGISTER_RESET = {0x0000: 0x4E443031, 0x0004: 0x00010000, 0x000C: 0, 0x0010: 100, 0x0014: 64, 0x0018: 200,
                      0x001C: 200}
    WRITABLE = {0x0010, 0x0014, 0x0018, 0x001C}
    COUNTED = {0x0310: C.FILL_REQUEST, 0x0320: C.RELEASE, 0x0324: C.FAILED, 0x0328: C.DONE, 0x0334: C.NOTICE,
               0x033C: C.FREED}

    def check_registers(self):
        """Register packets against the register map and the counts of the record."""
        messages = sorted((m for era in self.eras for m in era.messages), key=lambda m: (m.time, m.line))
        resets = sorted(self.mgmt_resets)
        self.register_writes = {}       # address -> REG_WRITE messages in time order
        self.sent_times = {}            # message type -> times the FPGA sent one, in order
        for message in messages:
            if message.type == C.REG_WRITE and message.inbound and message.well_formed():
                self.register_writes.setdefault(message.words[0] & 0xFFFF, []).append(message)
            if message.event.event == "tx":
                self.sent_times.setdefault(message.type, []).append(message.time)
        packets = [[], []]
        for message in messages:
            if message.inbound and message.type in (C.REG_READ, C.REG_WRITE) and message.well_formed():
                if message.unacknowledged and not any(
                        m.host == message.host and m.type == C.REG_DATA and m.tag == message.tag and
                        message.time < m.time < self.era_at(message.time).end for m in messages):
                    continue
                packets[message.host].append(message)
        # A core reset restarts the links, so the REG_DATA of a packet taken before it can be lost, the write to
        # CONTROL that causes it included. The packets after it are still answered in order.
        core_resets = [era.start for era in self.eras if era.start_kind == "core reset"]

        def reset_between(start, end):
            return any(start < reset < end for reset in core_resets)

        for port in (0, 1):
            answers = [m for m in messages if m.host == port and m.event.event == "tx" and m.type == C.REG_DATA]
            waiting = packets[port]
            position = 0
            for answer in answers:
                while position < len(waiting) and waiting[position].tag != answer.tag and \
                        reset_between(waiting[position].time, answer.time):
                    position += 1
                if position == len(waiting):
                    fail(f"REG_DATA on port {port} without a register packet", answer.event)
                packet = waiting[position]
                if answer.tag != packet.tag or answer.time < packet.time:
                    fail(f"REG_DATA with tag {answer.tag:04x} on port {port} answers the register packet with tag "
                         f"{packet.tag:04x} (line {packet.line}) out of order", answer.event)
                self.check_register_value(packet, answer, resets)
                position += 1
            if self.allow_open:
                continue
            for missing in waiting[position:]:
                if not reset_between(missing.time, INFINITY) and \
                        missing.time < self.events[-1].time - RESEND_MARGIN:
                    fail(f"register packet with tag {missing.tag:04x} on port {port} was never answered",
                         missing.event)

    def check_register_value(self, packet, answer, resets):
        address = packet.words[0] & 0xFFFF
        value = answer.words[0]
        if packet.type == C.REG_WRITE:
            if value != 0:
                fail(f"REG_WRITE of {address:04x} answered {value:08x}, not 0", answer.event)
            return
        since_reset = max([t for t in resets if t < packet.time] + [-INFINITY])
        writes = [m for m in self.register_writes.get(address, []) if since_reset < m.time < packet.time]
        if address in self.WRITABLE:
            expected = {writes[-1].words[1] & 0xFFFF} if writes else {self.REGISTER_RESET[address]}
            if writes and answer.time - writes[-1].time < COUNTER_LAG:
                expected.add(self.REGISTER_RESET[address] if len(writes) == 1 else writes[-2].words[1] & 0xFFFF)
        elif address in (0x0000, 0x0004):
            expected = {self.REGISTER_RESET[address]}
        elif address == 0x0008:
            era = self.era_at(packet.time)
            expected = {0} if era.session is None or packet.time < era.session_time else {0, era.session}
            if era.session_time is not None and packet.time - era.session_time > COUNTER_LAG:
                expected = {era.session}
        elif address in self.COUNTED:
            kind = self.COUNTED[address]
            start = max([since_reset] + [m.time for m in writes])
            times = self.sent_times.get(kind, [])
            before = bisect.bisect_right(times, start)
            low = max(0, bisect.bisect_right(times, packet.time - COUNTER_LAG) - before)
            high = max(0, bisect.bisect_right(times, answer.time) - before)
            if not low <= value <= high:
                fail(f"counter {address:04x} reads {value}, the record holds between {low} and {high} "
                     f"{C.NAMES[kind]} messages", answer.event)
            return
        elif address in (0x000C, 0x0020, 0x0400, 0x0404) or 0x0100 <= address < 0x0400:
            return
        else:
            expected = {0}
        if value not in expected:
            fail(f"REG_READ of {address:04x} returned {value:08x}, the register map gives "
                 f"{' or '.join(f'{v:08x}' for v in sorted(expected))}", answer.event)

    def era_at(self, time):
        for era in reversed(self.eras):
            if era.start <= time:
                return era
        return self.eras[0]

    def run(self):
        self.walk()
        for era in self.eras:
            self.check_era(era)
        self.check_maps()
        self.check_repeats()
        self.check_resends()
        for era in self.eras:
            self.check_ports(era)
            self.check_freed_ports(era)
        self.check_registers()
        return sum(len(e.requests) for e in self.eras)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m nd_model.check",
                                     description="Check a top-level run record against the reference model.")
    parser.add_argument("record")
    parser.add_argument("--allow-open", action="store_true",
                        help="accept requests still unfinished at the end of the record")
    arguments = parser.parse_args(argv)
    try:
        events = read_record(arguments.record)
    except (OSError, UnicodeDecodeError) as problem:
        print(f"{arguments.record}: cannot read: {problem}", file=sys.stderr)
        return 2
    except RecordError as problem:
        print(f"{arguments.record}: {problem}", file=sys.stderr)
        return 2
    if not events:
        print(f"{arguments.record}: empty record", file=sys.stderr)
        return 2
    checker = Checker(events, allow_open=arguments.allow_open)
    try:
        requests = checker.run()
    except CheckFailure as failure:
        print(f"{arguments.record}: FAIL: {failure}", file=sys.stderr)
        return 1
    print(f"{arguments.record}: PASS: {len(events)} events, {requests} requests, {len(checker.eras)} eras, "
          f"{checker.dumps} dumps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
