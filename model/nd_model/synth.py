import argparse
import random
import sys

from . import codes as C
from .cache import Model, HostMaps, Message, flush_messages, flush_ack
from .page import bucket_of, shard_of, fp_words, token_older


def words(values):
    return ",".join(f"{w:08x}" for w in values)


class RecordWriter:
    """Drives the model as both hosts and both SoCs would, and writes what the testbench would record."""

    def __init__(self, seed, buckets=6, fingerprints=40):
        self.random = random.Random(seed)
        self.time = 1000
        self.lines = []
        self.session = 1
        self.model = Model(session=self.session)
        self.maps = HostMaps()
        self.next_token = [1, 1]
        self.next_fill_tag = [0, 0, 0, 0]
        bucket_list = [self.random.getrandbits(30) for _ in range(buckets)]
        self.fps = []
        for index in range(fingerprints):
            bucket = bucket_list[index % buckets]
            self.fps.append((bucket << 226) | self.random.getrandbits(226))
        self.extent = {fp: self.random.getrandbits(48) << 12 for fp in self.fps}
        self.parked = [{}, {}]            # handle -> (dereference tag, fp, LANDED token once landed)
        self.applied = [{}, {}]           # reference tag -> (fp, extent)
        self.hold_replies = None          # host whose replies are lost before a power cut
        self.unknown_handles = set()
        self.open_references = [{}, {}]   # tag -> (fp, extent) until RELEASE
        self.landed_open = [{}, {}]       # dereference tag -> (fp, LANDED token), from LANDED until DONE

    # OUTPUT
    def emit(self, text):
        self.time += self.random.randint(200, 3000)
        self.lines.append(f"{self.time} {text}")

    def message(self, host, direction, message):
        self.emit(f"h{host} {direction} type={message.name} tag={message.tag:04x} sub={message.sub} "
                  f"w={words(message.words)}")

    def reply(self, host, message):
        if self.hold_replies == host:
            return
        self.message(host, "tx", message)
        if message.type == C.RELEASE:
            fp, extent = self.applied[host].pop(message.tag)
            self.open_references[host].pop(message.tag, None)
            self.maps.add(host, fp, extent)
            self.emit(f"h{host} map_add token={message.tag:04x} fp={fp:064x} extent={extent:016x}")
        elif message.type in (C.FULL, C.FAILED):
            self.open_references[host].pop(message.tag, None)
        elif message.type in (C.DONE, C.ERROR):
            self.landed_open[host].pop(message.tag, None)

    def token(self, host):
        token = self.next_token[host]
        self.next_token[host] = token + 1 if token < 0xFFFF else 1
        return token

    # FILLS AND FLUSHES
    def ensure_cached(self, host, bucket):
        if self.model.cached(bucket):
            return
        shard = shard_of(bucket)
        tag = (shard << 14) | self.next_fill_tag[shard]
        self.next_fill_tag[shard] = (self.next_fill_tag[shard] + 1) & 0x3FFF
        self.message(host, "tx", Message(C.FILL_REQUEST, tag, 0, [bucket]))
        page = self.model.store.get(bucket)
        for sub in range(4):
            self.message(host, "rx", Message(C.FILL_DATA, tag, sub, page.words[32 * sub:32 * sub + 32]))
        self.model.page(bucket)

    def flush_page(self, bucket):
        image = self.model.inflight_image(bucket)
        if image is None:
            messages = self.model.flush(bucket)
            if not messages:
                return
            image = self.model.inflight_image(bucket)
        self.send_flush(image)

    def send_flush(self, image):
        port = (image.bucket >> 2) & 1
        for message in flush_messages(image, shard_of(image.bucket) << 14):
            self.message(port, "tx", message)
        outcome = self.model.store.apply_flush(image)
        extra = f" w={words(image.words)}" if outcome == "write" else ""
        self.emit(f"store {outcome} soc={port} bucket={image.bucket:x} session={image.session:x} "
                  f"version={image.version:x}{extra}")
        if outcome == "discard":
            return
        ack = flush_ack(image, shard_of(image.bucket) << 14)
        self.message(port, "rx", ack)
        self.model.acknowledge(image.bucket, image.session, image.version)
        after = self.model.inflight_image(image.bucket)
        if after is not None:
            self.send_flush(after)

    def background(self):
        for shard in range(4):
            if self.random.random() < 0.5:
                self.model.close_epoch(shard)
        for bucket in self.model.flush_due():
            if self.random.random() < 0.7:
                self.flush_page(bucket)
        for host, message in self.model.take_replies():
            if message.type == C.FREED:
                for port in (0, 1):
                    self.reply(port, message)
            else:
                self.reply(host, message)
        if self.random.random() < 0.05:
            for shard in self.model.shards:
                for bucket in list(shard.pages):
                    if self.random.random() < 0.3:
                        self.model.evict(bucket)

    # HOST REQUESTS
    def step(self):
        host = self.random.randrange(2)
        choice = self.random.random()
        held = [(fp, extent) for (fp, extent), n in self.maps.refs[host].items() if n > 0]
        pending_drops = sum(1 for v in self.parked[host].values() if v[2] is None)
        if choice < 0.1 and self.parked[host]:
            self.land(host)
        elif choice < 0.25 and held and pending_drops < len(held):
            fp, extent = self.random.choice(held)
            if any(v[1] == fp for v in self.parked[host].values()):
                return
            tag = self.token(host)
            self.send_dereference(host, tag, fp, None)
        elif choice < 0.55:
            fp = self.random.choice(self.fps)
            self.send_reference(host, self.token(host), fp)
        else:
            fp = self.random.choice(self.fps)
            tag = self.random.getrandbits(16)
            self.message(host, "rx", Message(C.LOOKUP, tag, 0, fp_words(fp)))
            self.ensure_cached(host, bucket_of(fp))
            self.reply(host, self.model.lookup(host, tag, fp))

    def send_reference(self, host, tag, fp):
        extent = self.extent[fp]
        self.open_references[host][tag] = (fp, extent)
        self.message(host, "rx", Message(C.REFERENCE, tag, 0, fp_words(fp) + [extent >> 32, extent & 0xFFFFFFFF]))
        self.ensure_cached(host, bucket_of(fp))
        reply = self.model.reference(host, tag, fp, extent)
        if reply.type == C.APPLIED:
            self.applied[host][tag] = (fp, reply.words[0] << 32 | reply.words[1])
        self.reply(host, reply)

    def send_dereference(self, host, tag, fp, landed):
        self.message(host, "rx", Message(C.DEREFERENCE, tag, 0, fp_words(fp)))
        reply = self.model.dereference(host, tag, fp)
        self.reply(host, reply)
        self.parked[host][reply.words[0]] = (tag, fp, landed)
        if self.hold_replies == host:
            self.unknown_handles.add((host, reply.words[0]))

    def power_cut(self, kind="power cut"):
        """Lose one host's replies for a few steps, reset or cut the power, and restart as the hosts would."""
        self.hold_replies = self.random.randrange(2)
        start = len(self.lines)
        for _ in range(self.random.randint(1, 8)):
            self.step()
            self.background()
        if kind == "power cut":
            self.unacknowledged(self.hold_replies, start)
        self.hold_replies = None
        self.unknown_handles = set()
        self.emit(kind)
        if kind == "power cut":
            self.dump()
        for port in (0, 1):
            self.message(port, "tx", Message(C.NOTICE, 0, 0, [C.NOTICE_CORE_RESET, 0]))
        self.session += 1
        self.model.core_reset(self.session)
        self.next_fill_tag = [0, 0, 0, 0]
        self.emit(f"session set value={self.session:x}")
        for host in range(2):
            parked = self.parked[host]
            self.parked[host] = {}
            self.applied[host] = {}
            for tag, (fp, extent) in sorted(self.open_references[host].items()):
                page = self.model.store.get(bucket_of(fp))
                k = page.find(fp)
                if k is not None and not token_older(page.tokens(k)[host], tag):
                    del self.open_references[host][tag]
                    self.maps.add(host, fp, page.extent(k))
                    self.emit(f"h{host} map_add token={tag:04x} fp={fp:064x} extent={page.extent(k):016x}")
                else:
                    self.send_reference(host, tag, fp)
            for tag, (fp, landed) in sorted(self.landed_open[host].items()):
                page = self.model.store.get(bucket_of(fp))
                k = page.find(fp)
                last = page.tokens(k)[host] if k is not None else 0
                if last == 0 or not token_older(last, landed):
                    del self.landed_open[host][tag]
                else:
                    self.send_dereference(host, tag, fp, landed)
            for handle, (tag, fp, landed) in sorted(parked.items()):
                if landed is None:
                    self.send_dereference(host, tag, fp, None)

    def unacknowledged(self, host, start):
        """The host's last message, if a request or LANDED, was never acknowledged before the cut."""
        prefix = f" h{host} rx "
        for index in range(len(self.lines) - 1, start - 1, -1):
            if prefix not in self.lines[index]:
                continue
            kinds = ("LOOKUP", "REFERENCE", "DEREFERENCE", "LANDED")
            if any(f" type={kind} " in self.lines[index] for kind in kinds) and self.random.random() < 0.5:
                self.lines[index] = self.lines[index].replace(prefix, f" h{host} sent ", 1)
            return

    def retrain(self):
        """One link goes down and trains again. Nothing is lost, and both ports hear NOTICE(port up)."""
        port = self.random.randrange(2)
        self.emit(f"link{port} down")
        self.emit(f"link{port} up")
        for other in (0, 1):
            self.message(other, "tx", Message(C.NOTICE, 0, 0, [C.NOTICE_PORT_UP, port]))

    def uncorrectable(self):
        """A double-bit error in the live copy of a dirty page, and the refill that follows it."""
        dirty = [b for shard in self.model.shards for b, cached in sorted(shard.pages.items()) if cached.pending]
        if not dirty:
            return
        bucket = self.random.choice(dirty)
        self.emit(f"ecc inject ch={shard_of(bucket)} addr={(bucket >> 2) & 0x1FFF:x} bits=2")
        if self.model.inflight_image(bucket) is not None:
            self.send_flush(self.model.inflight_image(bucket))
        host = self.random.randrange(2)
        shard = shard_of(bucket)
        tag = (shard << 14) | self.next_fill_tag[shard]
        self.next_fill_tag[shard] = (self.next_fill_tag[shard] + 1) & 0x3FFF
        self.message(host, "tx", Message(C.FILL_REQUEST, tag, 0, [bucket]))
        page = self.model.store.get(bucket)
        for sub in range(4):
            self.message(host, "rx", Message(C.FILL_DATA, tag, sub, page.words[32 * sub:32 * sub + 32]))
        for port, message in self.model.uncorrectable(bucket):
            self.reply(port, message)

    def land(self, host):
        handles = [h for h in sorted(self.parked[host]) if (host, h) not in self.unknown_handles]
        if not handles:
            return
        handle = self.random.choice(handles)
        tag, fp, landed = self.parked[host][handle]
        if landed is None:
            extents = [e for (f, e), n in self.maps.refs[host].items() if f == fp and n > 0]
            self.maps.drop(host, fp, extents[0])
            self.emit(f"h{host} map_drop token={tag:04x} fp={fp:064x}")
            landed = self.token(host)
        self.landed_open[host][tag] = (fp, landed)
        self.message(host, "rx", Message(C.LANDED, landed, 0, [handle]))
        self.ensure_cached(host, bucket_of(fp))
        for message in self.model.landed(host, handle, landed):
            self.reply(host, message)
        del self.parked[host][handle]

    def dump(self):
        self.emit("store dump")
        for bucket in sorted(self.model.store.pages):
            self.emit(f"store page bucket={bucket:x} w={words(self.model.store.pages[bucket].words)}")
        for host in range(2):
            for (fp, extent), refs in sorted(self.maps.refs[host].items()):
                self.emit(f"h{host} map fp={fp:064x} extent={extent:016x} refs={refs}")

    def run(self, steps, cuts=0, errors=0):
        self.emit(f"session set value={self.session:x}")
        cut_at = sorted(self.random.sample(range(steps // 4, steps), cuts)) if cuts else []
        error_at = sorted(self.random.sample(range(steps), errors)) if errors else []
        for index in range(steps):
            self.step()
            self.background()
            if index in error_at:
                self.uncorrectable()
            if self.random.random() < 0.01:
                self.retrain()
            if index in cut_at:
                self.power_cut(self.random.choice(["power cut", "core reset"]))
        for host in range(2):
            while self.parked[host]:
                self.land(host)
        for _ in range(4):
            for shard in range(4):
                self.model.close_epoch(shard)
            for bucket in self.model.flush_due():
                self.flush_page(bucket)
            for host, message in self.model.take_replies():
                for port in ((0, 1) if message.type == C.FREED else (host,)):
                    self.reply(port, message)
        self.dump()
        return "\n".join(self.lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m nd_model.synth",
                                     description="Write a legal run record by driving the reference model.")
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--steps", type=int, default=400)
    parser.add_argument("--cuts", type=int, default=0)
    parser.add_argument("--errors", type=int, default=0)
    arguments = parser.parse_args(argv)
    text = RecordWriter(arguments.seed).run(arguments.steps, arguments.cuts, arguments.errors)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
