import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from nd_model import codes as C                      # noqa: E402
from nd_model.case import Case, CaseError            # noqa: E402

SREQ = {"LOOKUP": 1, "REFERENCE": 2, "DECREMENT": 3}
SRSP = {C.HIT: 1, C.ABSENT: 2, C.APPLIED: 3, C.FULL: 4, C.ERROR: 6}
DECREMENTED = 5


class Unsupported(Exception):
    """A case line that has no meaning at the shard's ports."""


def delta_set(slot, entry):
    key = slot << 4 | entry
    return (key & 0x1FF) ^ (key >> 9)


def way0_sets(target, avoid, count):
    """Directory sets whose way-0 slot puts entry 0 into count-delta set `target`."""
    found = []
    for index in range(1, 1 << 13):
        if index not in avoid and delta_set(index << 1, 0) == target:
            found.append(index)
            if len(found) == count:
                return found
    raise Unsupported("no directory sets reach the count-delta set")


class ShardScript(Case):
    """Replays a protocol case against the reference model and writes the shard driver's commands."""

    def __init__(self):
        super().__init__()
        self.commands = []
        self.stored = False
        self.crowd = None               # (waiting fp, freeing page) of a case with a full count-delta set
        self.fillers = []               # (bucket, fp) of pages that fill the count-delta set
        self.crowded = False
        self.waiting = None             # the change that must wait for the freeing merge
        self.follow = False             # the next change is followed by its page's merge at the offset

    def run(self, text):
        # A full count-delta set is built from real keys: the page whose merge frees a way and seven filler pages
        # get directory sets whose entry 0 falls in the waiting change's set, and the fillers' flushes stay
        # unacknowledged until the waiting change has been applied.
        for raw in text.splitlines():
            fields = raw.split("#", 1)[0].split()
            if fields[:2] == ["align", "same-cycle"] and "UPDATE" in fields and "MERGE" in fields:
                keys = dict(f.split("=", 1) for f in fields if "=" in f)
                self.crowd = (keys["fp"], keys["page"])
        return super().run(text)

    def init_event(self, name, fields):
        if name != "SET" or self.crowd is None:
            return super().init_event(name, fields)
        words, keys = self.keys(fields)
        first = self.bucket(words[0])
        self.set_pages = list(words)
        target = delta_set((first >> 2 & 0x1FFF) << 1, 1)
        sets = way0_sets(target, {first >> 2 & 0x1FFF}, 8)
        self.pages[self.crowd[1]] = 0x11 << 15 | sets[0] << 2
        for word in words[1:]:
            self.bucket(word)
        for number, index in enumerate(sets[1:]):
            bucket = (0x20 + number) << 15 | index << 2
            self.fillers.append((bucket, bucket << 226 | 0xF00D + number))
        return None

    def emit(self, *words):
        self.commands.append(" ".join(str(w) for w in words))

    def store_lines(self):
        if self.stored:
            return
        self.stored = True
        for bucket, page in sorted(self.model.store.pages.items()):
            self.emit("store", f"{bucket:x}", " ".join(f"{w:x}" for w in page.words))

    def event(self, fields):
        source = fields[0].lower()
        name = fields[1].upper() if len(fields) > 1 else ""
        if source != "init":
            self.store_lines()
        words, keys = self.keys(fields[2:] if source != "align" else fields[1:])
        before = [list(box) for box in self.outbox]
        super().event(fields)
        port = source[-1] if source[-1:] in "01" and source.rstrip("01") in ("", "h", "host", "soc") else None

        if source == "init":
            if name == "DELTA-SET" and (self.crowd is None or int(keys["free"]) != 2):
                raise Unsupported("a full count-delta set is built only for an aligned UPDATE and MERGE with two "
                                  "free ways")
        elif source == "align" and self.crowd is not None:
            for token, (bucket, fp) in enumerate(self.fillers, start=0x40):
                self.emit("req", SREQ["REFERENCE"], 1, f"{token:x}", "ff", f"{fp:064x}", f"{token:016x}",
                          SRSP[C.APPLIED], 1, 1)
                self.emit("fill", f"{bucket:x}")
                self.emit("flush", f"{bucket:x}", 1, 0)
            self.emit("rush")
            self.crowded = True
        elif source == "align" and words[:1] == ["next-cycle"] and "UPDATE" in words and "MERGE" in words:
            self.follow = True
        elif source == "align":
            page = keys.get("page", self.default_page())
            self.emit("align", f"{self.bucket(page):x}")
        elif source in ("core", "power", "evict") or source.startswith("link"):
            raise Unsupported(f"{source} {name} is not played at the shard's ports")
        elif source == "wait":
            if name == "EPOCH" and self.crowded:
                for bucket, fp in self.fillers:
                    self.emit("ack", f"{bucket:x}", 1, 1)
                self.crowded = False
            if name == "EPOCH":
                self.emit("epoch")
            elif words and words[0].upper() == "FLUSH":
                self.emit("resend", f"{self.bucket(keys['page']):x}")
        elif port is not None and source.startswith("soc") or name in ("FILL_DATA", "FLUSH_ACK", "WRITE"):
            bucket = self.bucket(keys["page"])
            if name == "FILL_DATA" and not any(d[1] == C.FILL_DATA and d[2] == bucket for d in self.dropped):
                self.emit("fill", f"{bucket:x}")
            elif name == "FLUSH_ACK":
                version = int(keys["version"])
                merged = not any(d[:4] == (int(port), C.FLUSH_ACK, bucket, version) for d in self.dropped)
                self.emit("ack", f"{bucket:x}", version, int(merged))
                if self.crowd is not None and bucket == self.bucket(self.crowd[1]) and self.waiting is not None:
                    self.emit("waited", *self.waiting)
                    self.waiting = None
            elif name == "WRITE":
                self.emit("write", f"{bucket:x}", int(keys["version"]))
        elif port is not None and name in ("LOOKUP", "REFERENCE"):
            reply = self.outbox[int(port)][-1]
            fp = self.fp(keys["fp"], keys)
            extent = self.extent(keys.get("extent", keys["fp"])) if name == "REFERENCE" else 0
            count = reply.words[2] if reply.type in (C.HIT, C.APPLIED) else 0
            inserted = reply.words[4] & 1 if reply.type == C.APPLIED else 0
            self.emit("req", SREQ[name], port, f"{int(keys['token']):x}", "ff", f"{fp:064x}", f"{extent:016x}",
                      SRSP[reply.type], f"{count:x}", inserted)
            if self.crowd is not None and keys["fp"] == self.crowd[0]:
                self.waiting = (port, f"{int(keys['token']):x}")
        elif port is not None and name == "LANDED":
            handle = int(keys["handle"])
            change = [r for r in self.model.parked[int(port)] if r is not None and r.get("change") is not None]
            row = self.model.parked[int(port)][handle]
            if row is None or row.get("change") is None:
                raise Unsupported("a -1 answered with an ERROR is not played at the shard's ports")
            self.emit("landed", SREQ["DECREMENT"], port, f"{int(keys['token']):x}", f"{handle:x}",
                      f"{row['fp']:064x}", "0" * 16, DECREMENTED, f"{row['count']:x}", 0)
            if self.follow:
                self.emit("follow")
                self.follow = False
        elif source == "expect":
            self.expect_commands(fields[1:])

    def expect_commands(self, fields):
        subject = fields[0].lower()
        words, keys = self.keys(fields[1:])
        what = words[0].upper() if words else ""
        if subject in ("flush", "fill_request") or what in ("FLUSH", "FILL_REQUEST"):
            kind = subject.upper() if subject in ("flush", "fill_request") else what
            rest = words if subject in ("flush", "fill_request") else words[1:]
            bucket = self.bucket(keys.get("page", self.default_page()))
            if kind == "FILL_REQUEST":
                self.emit("fill_request", f"{bucket:x}")
                return
            checks = []
            for word in rest:
                checks.append(f"absent {self.fp(word.partition('.')[2], {}):064x} 0")
            for key, value in keys.items():
                field, dot, name = key.partition(".")
                if dot:
                    checks.append(f"{field} {self.fp(name, {}):064x} {int(value):x}")
            version = keys.get("version")
            if version is None:
                raise Unsupported("a FLUSH expectation without a version")
            self.emit("flush", f"{bucket:x}", int(version), len(checks), *checks)
        elif subject == "durable":
            fp = self.fp(keys["fp"], keys)
            checks = []
            for key, value in keys.items():
                field = key.partition(".")[0]
                if field in ("count", "last0", "last1"):
                    checks.append(f"{field} {fp:064x} {int(value):x}")
            self.emit("durable", f"{fp >> 226:x}", len(checks), *checks)
        elif subject == "none" and fields[2].upper() == "RELEASE":
            _, keys = self.keys(fields[3:])
            self.emit("due", int(fields[1][-1]), f"{int(keys['token']):x}", 0)
        elif subject in ("0", "1", "h0", "h1", "host0", "host1") and what == "RELEASE":
            self.emit("due", subject[-1], f"{int(keys['token']):x}", 1)
        elif subject in ("0", "1", "h0", "h1", "host0", "host1") and what == "DONE":
            handle = self.handles[int(subject[-1])][int(keys["token"])]
            self.emit("due", 2, f"{handle:x}", 1)
        elif subject in ("0", "1") and what == "FREED":
            self.emit("freed", f"{self.fp(keys['fp'], keys):064x}")
        elif subject in ("0", "1") and what in ("PARKED", "APPLIED", "HIT", "ABSENT"):
            pass
        elif subject in ("dropped",) or subject == "invariant":
            pass
        else:
            raise Unsupported(f"expect {' '.join(fields)} has no shard-level check")


def main(argv):
    source, target = argv[1:3]
    script = ShardScript()
    try:
        script.run(Path(source).read_text())
    except Unsupported as reason:
        print(f"unsupported: {reason}")
        return 3
    except CaseError as problem:
        print(f"case error: {problem}")
        return 2
    Path(target).write_text("\n".join(script.commands) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
