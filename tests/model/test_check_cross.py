from expected import build_page
from test_check import (BUCKET, EXTENT, FP, FP_WORDS, IMAGE, chunks, consistent_record, fp_hex, hexes, message,
                        replace, run_checker)
from test_check_ports import FREED_WORDS, removal_record


def second_flush(time):
    second = list(IMAGE)
    second[1] = 2
    lines = consistent_record()
    lines[lines.index(next(l for l in lines if l.startswith("10000 "))):0] = chunks(time, 0, "tx", "FLUSH", 0x0002,
                                                                                    second)
    return sorted(lines, key=lambda line: int(line.split(" ")[0]))


def test_second_flush_after_acknowledgement_passes(tmp_path):
    code, output = run_checker(tmp_path, second_flush(9500))
    assert code == 0, output


def test_second_flush_before_acknowledgement_fails(tmp_path):
    code, output = run_checker(tmp_path, second_flush(8500))
    assert code != 0 and "sent while version 1 was unacknowledged" in output, output


def test_map_add_before_release_fails(tmp_path):
    lines = replace(consistent_record(), "11000 ", f"9500 h0 map_add token=0002 fp={fp_hex()} extent={EXTENT:016x}")
    lines.sort(key=lambda line: int(line.split(" ")[0]))
    code, output = run_checker(tmp_path, lines)
    assert code != 0 and "without its RELEASE" in output, output


def dereference(landed):
    lines = consistent_record()[:20]
    lines.append(message(15000, 0, "rx", "DEREFERENCE", 0x0004, FP_WORDS))
    lines.append(message(15100, 0, "tx", "PARKED", 0x0004, [0]))
    lines.append(f"15200 h0 map_drop token=0004 fp={fp_hex()}")
    lines.append(message(landed, 0, "rx", "LANDED", 0x0004, [0]))
    second = build_page(BUCKET, version=2, session=1, epoch=1, entries={0: (FP, EXTENT, 0, 0x0004, 0)})
    lines += chunks(16000, 0, "tx", "FLUSH", 0x0002, second)
    lines.append(f"16500 store write soc=0 bucket={BUCKET:x} session=1 version=2 w={hexes(second)}")
    lines.append(message(16600, 0, "rx", "FLUSH_ACK", 0x0002, [BUCKET, 1, 2]))
    lines.append(message(16700, 0, "tx", "DONE", 0x0004, [0, 3]))
    lines.append(f"17000 store page bucket={BUCKET:x} w={hexes(second)}")
    return sorted(lines, key=lambda line: int(line.split(" ")[0]))


def test_landed_after_map_drop_passes(tmp_path):
    code, output = run_checker(tmp_path, dereference(15300))
    assert code == 0, output


def test_landed_before_map_drop_fails(tmp_path):
    code, output = run_checker(tmp_path, dereference(15150))
    assert code != 0 and "sent before its map page landed" in output, output


def test_prefixed_and_padded_words_pass(tmp_path):
    lines = consistent_record()
    lines = replace(lines, "13000 ", "13000 h0 tx type=HIT tag=0003 sub=0 w=0xA,000000100,0x00000001,2")
    code, output = run_checker(tmp_path, lines)
    assert code == 0, output


def test_word_over_32_bits_fails(tmp_path):
    lines = replace(consistent_record(), "13000 ", "13000 h0 tx type=HIT tag=0003 sub=0 w=10000000a,100,1,2")
    code, output = run_checker(tmp_path, lines)
    assert code != 0 and "word does not fit in 32 bits: 10000000a" in output, output


def test_freed_of_another_extent_after_a_removal_fails(tmp_path):
    other = FREED_WORDS[:9] + [FREED_WORDS[9] ^ 1]
    lines = removal_record() + [message(19950, port, "tx", "FREED", 0x0000, other) for port in (0, 1)]
    code, output = run_checker(tmp_path, sorted(lines, key=lambda line: int(line.split()[0])))
    assert code == 1 and "without a removal of that entry" in output, output
