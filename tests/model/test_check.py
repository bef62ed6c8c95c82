import os
import subprocess
import sys

import pytest

from conftest import MODEL_PATH
from expected import build_page, fp_to_words, make_fp

BUCKET = 0x00001230             # shard 0
FP = make_fp(BUCKET, 0xABCD, middle=0x1234)
EXTENT = 0x0000000A00000100
FP_WORDS = fp_to_words(FP)
IMAGE = build_page(BUCKET, version=1, session=1, epoch=0, entries={0: (FP, EXTENT, 1, 0x0002, 0)})
EMPTY = [BUCKET] + [0] * 127


def hexes(words):
    return ",".join(f"{word:08x}" for word in words)


def message(time, host, direction, name, tag, words, sub=0):
    return f"{time} h{host} {direction} type={name} tag={tag:04x} sub={sub} w={hexes(words)}"


def chunks(time, host, direction, name, tag, page):
    return [message(time + 100 * sub, host, direction, name, tag, page[32 * sub: 32 * sub + 32], sub)
            for sub in range(4)]


def fp_hex():
    return f"{FP:064x}"


def consistent_record():
    lines = ["1000 session set value=1"]
    lines.append(message(2000, 0, "rx", "LOOKUP", 0x0001, FP_WORDS))
    lines.append(message(2500, 0, "tx", "FILL_REQUEST", 0x0000, [BUCKET]))
    lines += chunks(3000, 0, "rx", "FILL_DATA", 0x0000, EMPTY)
    lines.append(message(4000, 0, "tx", "ABSENT", 0x0001, [0]))
    lines.append(message(5000, 0, "rx", "REFERENCE", 0x0002, FP_WORDS + [EXTENT >> 32, EXTENT & 0xFFFFFFFF]))
    lines.append(message(6000, 0, "tx", "APPLIED", 0x0002, [0x0000000A, 0x00000100, 1, 1, 1]))
    lines += chunks(7000, 0, "tx", "FLUSH", 0x0001, IMAGE)
    lines.append(f"8000 store write soc=0 bucket={BUCKET:x} session=1 version=1 w={hexes(IMAGE)}")
    lines.append(message(9000, 0, "rx", "FLUSH_ACK", 0x0001, [BUCKET, 1, 1]))
    lines.append(message(10000, 0, "tx", "RELEASE", 0x0002, [0]))
    lines.append(f"11000 h0 map_add token=0002 fp={fp_hex()} extent={EXTENT:016x}")
    lines.append(message(12000, 0, "rx", "LOOKUP", 0x0003, FP_WORDS))
    lines.append(message(13000, 0, "tx", "HIT", 0x0003, [0x0000000A, 0x00000100, 1, 2]))
    lines.append(f"14000 store page bucket={BUCKET:x} w={hexes(IMAGE)}")
    lines.append(f"14100 h0 map fp={fp_hex()} extent={EXTENT:016x} refs=1")
    return lines


def run_checker(tmp_path, lines, name="run.rec"):
    path = tmp_path / name
    path.write_text("".join(line + "\n" for line in lines))
    environment = dict(os.environ, PYTHONPATH=str(MODEL_PATH))
    result = subprocess.run([sys.executable, "-m", "nd_model.check", str(path)], capture_output=True, text=True,
                            env=environment, timeout=120)
    return result.returncode, result.stdout + result.stderr


def replace(lines, prefix, new):
    found = [index for index, line in enumerate(lines) if line.startswith(prefix)]
    assert len(found) == 1, prefix
    lines = list(lines)
    lines[found[0]] = new
    return lines


def test_consistent_record_passes(tmp_path):
    code, output = run_checker(tmp_path, consistent_record())
    assert code == 0, output


def test_empty_record_fails(tmp_path):
    code, output = run_checker(tmp_path, [])
    assert code != 0, output


def test_missing_record_fails(tmp_path):
    environment = dict(os.environ, PYTHONPATH=str(MODEL_PATH))
    result = subprocess.run([sys.executable, "-m", "nd_model.check", str(tmp_path / "none.rec")],
                            capture_output=True, text=True, env=environment, timeout=120)
    assert result.returncode != 0


@pytest.mark.parametrize("line", [
    "9500 h0 frobnicate",
    "9500 h2 rx type=LOOKUP tag=0001 sub=0 w=00000000",
    "9500 h0 rx type=LOOKUP tag=0009 sub=0 w=0000zz01",
    "h0 rx type=LOOKUP tag=0009 sub=0 w=00000001",
    "9500 store scribble soc=0 bucket=1230",
])
def test_unknown_line_fails(tmp_path, line):
    lines = consistent_record()
    lines.insert(lines.index(next(l for l in lines if l.startswith("10000 "))), line)
    code, output = run_checker(tmp_path, lines)
    assert code != 0, output


def test_wrong_hit_count_fails(tmp_path):
    lines = replace(consistent_record(), "13000 ", message(13000, 0, "tx", "HIT", 0x0003,
                                                            [0x0000000A, 0x00000100, 2, 2]))
    code, output = run_checker(tmp_path, lines)
    assert code != 0 and "HIT" in output, output


def test_wrong_applied_extent_fails(tmp_path):
    lines = replace(consistent_record(), "6000 ", message(6000, 0, "tx", "APPLIED", 0x0002,
                                                           [0x0000000A, 0x00000101, 1, 1, 1]))
    code, output = run_checker(tmp_path, lines)
    assert code != 0, output


def test_release_before_store_write_fails(tmp_path):
    lines = consistent_record()
    release = next(line for line in lines if line.startswith("10000 "))
    lines.remove(release)
    lines.insert(lines.index(next(l for l in lines if l.startswith("8000 "))),
                 release.replace("10000 ", "7900 ", 1))
    code, output = run_checker(tmp_path, lines)
    assert code != 0 and "RELEASE" in output, output


def test_durable_count_below_map_references_at_power_cut_fails(tmp_path):
    # the host persists its map reference on APPLIED, before any flush, and the power is cut
    lines = consistent_record()[:7]
    lines.append(f"6500 h0 map_add token=0002 fp={fp_hex()} extent={EXTENT:016x}")
    lines.append("7000 power cut")
    lines.append(f"7100 h0 map fp={fp_hex()} extent={EXTENT:016x} refs=1")
    code, output = run_checker(tmp_path, lines)
    assert code != 0 and "map" in output, output


def test_power_cut_with_references_covered_passes(tmp_path):
    lines = consistent_record()[:-2]
    lines.append("14000 power cut")
    lines.append(f"14100 store page bucket={BUCKET:x} w={hexes(IMAGE)}")
    lines.append(f"14200 h0 map fp={fp_hex()} extent={EXTENT:016x} refs=1")
    code, output = run_checker(tmp_path, lines)
    assert code == 0, output


def test_drop_of_reference_never_held_fails(tmp_path):
    # host 1 drops a map reference it never held, which would leave host 0's reference uncounted
    lines = consistent_record()[:15]
    lines.append(message(12000, 1, "rx", "DEREFERENCE", 0x0001, FP_WORDS))
    lines.append(message(12100, 1, "tx", "PARKED", 0x0001, [0]))
    lines.append(f"12200 h1 map_drop token=0001 fp={fp_hex()}")
    lines.append(message(12300, 1, "rx", "LANDED", 0x0001, [0]))
    second = build_page(BUCKET, version=2, session=1, epoch=1, entries={0: (FP, EXTENT, 0, 0x0002, 0x0001)})
    lines += chunks(13000, 0, "tx", "FLUSH", 0x0002, second)
    lines.append(f"13500 store write soc=0 bucket={BUCKET:x} session=1 version=2 w={hexes(second)}")
    lines.append(message(13600, 0, "rx", "FLUSH_ACK", 0x0002, [BUCKET, 1, 2]))
    removal = list(second)
    removal[1] = 3
    removal[2] = 0x00010400
    removal[3] = 0
    lines += chunks(13700, 0, "tx", "FLUSH", 0x0003, removal)
    lines.append(f"14000 store write soc=0 bucket={BUCKET:x} session=1 version=3 w={hexes(removal)}")
    lines.append(message(14100, 0, "rx", "FLUSH_ACK", 0x0003, [BUCKET, 1, 3]))
    lines.append(message(14200, 1, "tx", "DONE", 0x0001, [0, 2]))
    freed = FP_WORDS + [EXTENT >> 32, EXTENT & 0xFFFFFFFF]
    lines.append(message(14300, 0, "tx", "FREED", 0x0000, freed))
    lines.append(message(14300, 1, "tx", "FREED", 0x0000, freed))
    lines.append("15000 power cut")
    lines.append(f"15100 store page bucket={BUCKET:x} w={hexes(removal)}")
    lines.append(f"15200 h0 map fp={fp_hex()} extent={EXTENT:016x} refs=1")
    code, output = run_checker(tmp_path, lines)
    assert code != 0 and "reference" in output, output


def test_count_invariant(nd):
    from nd_model.cache import HostMaps, count_invariant
    other = make_fp(BUCKET, 0x0EEE, middle=5)
    store = nd.DurableStore()
    store.put(nd.Page(build_page(BUCKET, version=1, session=1, entries={0: (FP, EXTENT, 1, 2, 0)})))
    maps = HostMaps()
    maps.add(0, FP, EXTENT)
    assert list(count_invariant(store, maps)) == []
    maps.add(1, FP, EXTENT)
    assert list(count_invariant(store, maps)) == [(EXTENT, 1, 2)]
    maps.drop(1, FP, EXTENT)
    maps.add(1, other, 0x77)
    assert list(count_invariant(store, maps)) == [(0x77, 0, 1)]


def test_release_with_nonzero_word_fails(tmp_path):
    # RELEASE carries 0 (interface specification, FPGA to host), not the shard or anything else
    lines = replace(consistent_record(), "10000 ", message(10000, 0, "tx", "RELEASE", 0x0002, [1]))
    code, output = run_checker(tmp_path, lines)
    assert code != 0 and "RELEASE" in output, output
