import functools
import itertools
import re
import sys

from .codes import CODES, TO_FPGA, FROM_FPGA, LENGTH, PAGE_WORDS


class RecordError(Exception):
    pass


class Event:
    __slots__ = ("line", "time", "source", "event", "keys")

    def __init__(self, line, time, source, event, keys):
        self.line = line
        self.time = time
        self.source = source
        self.event = event
        self.keys = keys

    def __repr__(self):
        return f"line {self.line}: {self.time} {self.source[0]}{'' if self.source[1] is None else self.source[1]} " \
            f"{self.event} {self.keys}"


HEX = re.compile(r"(0x)?[0-9a-fA-F]+")
DECIMAL = re.compile(r"[0-9]+")
WORDS = re.compile(r"[0-9a-fA-F]{1,8}(,[0-9a-fA-F]{1,8})*")     # 32-bit words without a prefix


def _hex(value, what, bits=None):
    if not HEX.fullmatch(value):
        raise ValueError(f"{what} is not hexadecimal: {value!r}")
    number = int(value, 16)
    if bits is not None and number >> bits:
        raise ValueError(f"{what} does not fit in {bits} bits: {value}")
    return number


def _dec(value, what):
    if not DECIMAL.fullmatch(value):
        raise ValueError(f"{what} is not a decimal number: {value!r}")
    return int(value)


def _words(value, what, table=None):
    if value == "":
        return []
    if not WORDS.fullmatch(value):
        return [_hex(w, what, 32) for w in value.split(",")]
    words = map(int, value.split(","), itertools.repeat(16))
    if table is None:
        return list(words)
    # One object per distinct value, because a long record repeats its page words many times.
    return [table.setdefault(w, w) for w in words]


# keys of every event: name -> (parser, required)
MESSAGE_KEYS = {"type": None, "tag": (lambda v: _hex(v, "tag", 16)), "sub": (lambda v: _dec(v, "sub")),
                "w": (lambda v: _words(v, "payload word"))}
STORE_KEYS = {"soc": (lambda v: _dec(v, "soc")), "bucket": (lambda v: _hex(v, "bucket", 30)),
              "session": (lambda v: _hex(v, "session", 16)), "version": (lambda v: _hex(v, "version", 32)),
              "w": (lambda v: _words(v, "page word"))}
FP = (lambda v: _hex(v, "fp", 256))
EXTENT = (lambda v: _hex(v, "extent", 64))
TOKEN = (lambda v: _hex(v, "token", 16))

SCHEMA = {
    ("host", "rx"): (["type", "tag", "sub", "w"], []),
    ("host", "tx"): (["type", "tag", "sub", "w"], []),
    ("host", "sent"): (["type", "tag", "sub", "w"], []),
    ("host", "map_add"): (["token", "fp", "extent"], []),
    ("host", "map_drop"): (["token", "fp"], []),
    ("host", "map"): (["fp", "extent", "refs"], []),
    ("store", "write"): (["soc", "bucket", "session", "version", "w"], []),
    ("store", "keep"): (["soc", "bucket", "session", "version"], []),
    ("store", "discard"): (["soc", "bucket", "session", "version"], []),
    ("store", "page"): (["bucket", "w"], []),
    ("store", "dump"): ([], []),
    ("core", "reset"): ([], []),
    ("power", "cut"): ([], []),
    ("link", "down"): ([], []),
    ("link", "up"): ([], []),
    ("sdram", "reset"): ([], []),
    ("rx", "reset"): ([], []),
    ("tx", "reset"): ([], []),
    ("mgmt", "reset"): ([], []),
    ("ecc", "inject"): (["ch", "addr", "bits"], []),
    ("session", "set"): (["value"], []),
}

PARSERS = {
    "tag": MESSAGE_KEYS["tag"], "sub": MESSAGE_KEYS["sub"], "token": TOKEN, "fp": FP, "extent": EXTENT,
    "refs": (lambda v: _dec(v, "refs")), "soc": STORE_KEYS["soc"], "bucket": STORE_KEYS["bucket"],
    "session": STORE_KEYS["session"], "version": STORE_KEYS["version"], "ch": (lambda v: _dec(v, "ch")),
    "addr": (lambda v: _hex(v, "addr", 22)), "bits": (lambda v: _dec(v, "bits")),
    "value": (lambda v: _hex(v, "value", 16)),
}


@functools.lru_cache(maxsize=None)
def _source(word):
    """Split a source word into (kind, index)."""
    match = re.fullmatch(r"(h|link|sdram|rx|tx)([0-9]+)", word)
    if match:
        kind = "host" if match.group(1) == "h" else match.group(1)
        return kind, int(match.group(2))
    if word in ("store", "core", "power", "mgmt", "ecc", "session"):
        return word, None
    raise ValueError(f"unknown source {word!r}")


def parse_line(number, text, table=None):
    fields = text.split(" ")
    if len(fields) < 3 or "" in fields:
        raise RecordError(f"line {number}: expected '<time_ps> <source> <event> [key=value ...]', got {text!r}")
    time_text, source_text, event = fields[0], fields[1], fields[2]
    try:
        time = _dec(time_text, "time")
        source = _source(source_text)
    except ValueError as problem:
        raise RecordError(f"line {number}: {problem}") from None

    kind, index = source
    ranges = {"host": 2, "link": 2, "rx": 2, "tx": 2, "sdram": 4}
    if kind in ranges and not 0 <= index < ranges[kind]:
        raise RecordError(f"line {number}: no {source_text}")
    schema = SCHEMA.get((kind, event))
    if schema is None:
        raise RecordError(f"line {number}: unknown event {source_text} {event!r}")

    keys = {}
    for field in fields[3:]:
        name, equals, value = field.partition("=")
        if not equals:
            raise RecordError(f"line {number}: field {field!r} is not key=value")
        if name in keys:
            raise RecordError(f"line {number}: key {name} given twice")
        if name not in schema[0]:
            raise RecordError(f"line {number}: key {name!r} does not belong to {source_text} {event}")
        name = sys.intern(name)
        try:
            if name == "type":
                if value not in CODES:
                    raise ValueError(f"unknown message type {value!r}")
                keys[name] = CODES[value]
            elif name == "w":
                keys[name] = _words(value, "word", table)
            else:
                keys[name] = PARSERS[name](value)
        except ValueError as problem:
            raise RecordError(f"line {number}: {problem}") from None
    missing = [name for name in schema[0] if name not in keys]
    if missing:
        raise RecordError(f"line {number}: {source_text} {event} lacks {', '.join(missing)}")

    if kind == "host" and event in ("rx", "tx", "sent"):
        direction = FROM_FPGA if event == "tx" else TO_FPGA
        if keys["type"] not in direction and event == "tx":
            raise RecordError(f"line {number}: the FPGA never sends {fields[3]}")
        if keys["type"] not in direction and event == "sent":
            raise RecordError(f"line {number}: a SoC never sends {fields[3]}")
        if event == "tx" and len(keys["w"]) != LENGTH[keys["type"]]:
            raise RecordError(f"line {number}: {len(keys['w'])} payload words, the message has "
                              f"{LENGTH[keys['type']]}")
    if (kind, event) in (("store", "write"), ("store", "page")) and len(keys["w"]) != PAGE_WORDS:
        raise RecordError(f"line {number}: a page has {PAGE_WORDS} words, got {len(keys['w'])}")
    if kind == "ecc" and keys["bits"] not in (1, 2):
        raise RecordError(f"line {number}: bits must be 1 or 2")
    if kind == "ecc" and not 0 <= keys["ch"] < 4:
        raise RecordError(f"line {number}: no channel {keys['ch']}")
    if kind == "store" and event not in ("page", "dump") and keys["soc"] not in (0, 1):
        raise RecordError(f"line {number}: no SoC {keys['soc']}")
    return Event(number, time, source, sys.intern(event), keys)


def read_record(path):
    events = []
    table = {}
    with open(path, "r", encoding="ascii", errors="strict") as handle:
        for number, text in enumerate(handle, start=1):
            text = text.rstrip("\n").rstrip("\r")
            events.append(parse_line(number, text, table))
    # Stable sort, so events with one time keep the order the testbench wrote them in.
    events.sort(key=lambda e: e.time)
    return events
