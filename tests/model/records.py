import os
import subprocess
import sys

from conftest import MODEL_PATH
from expected import MASK32, fp_to_words


def hexes(words):
    return ",".join(f"{word & MASK32:08x}" for word in words)


class Record:
    """A top-level run record written line by line, 100 ps apart."""

    def __init__(self, pages=(), maps=()):
        self.lines = []
        self.time = 0
        for words in pages:
            self.add(f"store page bucket={words[0]:x} w={hexes(words)}")
        for host, fp, extent, refs in maps:
            self.add(f"h{host} map fp={fp:064x} extent={extent:016x} refs={refs}")

    def add(self, text):
        self.time += 100
        self.lines.append(f"{self.time} {text}")

    def message(self, host, direction, name, tag, words, sub=0):
        self.add(f"h{host} {direction} type={name} tag={tag:04x} sub={sub} w={hexes(words)}")

    def rx(self, host, name, tag, words, sub=0):
        self.message(host, "rx", name, tag, words, sub)

    def tx(self, host, name, tag, words, sub=0):
        self.message(host, "tx", name, tag, words, sub)

    # HOST REQUESTS
    def lookup(self, host, token, fp):
        self.rx(host, "LOOKUP", token, fp_to_words(fp))

    def reference(self, host, token, fp, extent):
        self.rx(host, "REFERENCE", token, fp_to_words(fp) + [extent >> 32, extent & MASK32])

    def dereference(self, host, token, fp):
        self.rx(host, "DEREFERENCE", token, fp_to_words(fp))

    def landed(self, host, token, handle):
        self.rx(host, "LANDED", token, [handle])

    def map_add(self, host, token, fp, extent):
        self.add(f"h{host} map_add token={token:04x} fp={fp:064x} extent={extent:016x}")

    def map_drop(self, host, token, fp):
        self.add(f"h{host} map_drop token={token:04x} fp={fp:064x}")

    # FPGA AND SOC TRAFFIC
    def fill(self, host, tag, page):
        self.tx(host, "FILL_REQUEST", tag, [page[0]])
        for sub in range(4):
            self.rx(host, "FILL_DATA", tag, page[32 * sub: 32 * sub + 32], sub)

    def flush(self, host, tag, page, acknowledge=True):
        """FLUSH of an image, its store write at SoC `host` and, unless told otherwise, its FLUSH_ACK."""
        for sub in range(4):
            self.tx(host, "FLUSH", tag, page[32 * sub: 32 * sub + 32], sub)
        session = page[2] >> 16
        self.add(f"store write soc={host} bucket={page[0]:x} session={session:x} version={page[1]:x} "
                 f"w={hexes(page)}")
        if acknowledge:
            self.rx(host, "FLUSH_ACK", tag, [page[0], session, page[1]])

    def session(self, value):
        self.add(f"session set value={value:x}")

    def core_reset(self):
        # Interface specification, NOTICE codes: each port opens the new era with NOTICE(core reset)
        self.add("core reset")
        for port in (0, 1):
            self.tx(port, "NOTICE", 0, [1, 0])

    # FINAL DUMP
    def dump(self, pages, maps=()):
        for words in pages:
            self.add(f"store page bucket={words[0]:x} w={hexes(words)}")
        for host, fp, extent, refs in maps:
            self.add(f"h{host} map fp={fp:064x} extent={extent:016x} refs={refs}")


def check(tmp_path, record, name="run.rec"):
    """Run the record checker in its own process; returns (exit code, output)."""
    path = tmp_path / name
    path.write_text("".join(line + "\n" for line in record.lines))
    environment = dict(os.environ, PYTHONPATH=str(MODEL_PATH))
    result = subprocess.run([sys.executable, "-m", "nd_model.check", str(path)], capture_output=True, text=True,
                            env=environment, timeout=120)
    return result.returncode, result.stdout + result.stderr

