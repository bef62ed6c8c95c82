from expected import build_page, fp_to_words, make_fp
from test_check import (BUCKET, EMPTY, EXTENT, FP, FP_WORDS, IMAGE, chunks, consistent_record, fp_hex, hexes, message,
                        run_checker)

FREED_WORDS = FP_WORDS + [EXTENT >> 32, EXTENT & 0xFFFFFFFF]
SECOND = build_page(BUCKET, version=2, session=1, epoch=1, entries={0: (FP, EXTENT, 0, 0x0005, 0)})
REMOVAL = list(SECOND)
REMOVAL[1:4] = [3, 0x00010400, 0]


def removal_record(handle=0, freed_ports=(0, 1), flush_port=0, extra=()):
    """Host 0 drops its one reference to FP, the entry reaches 0, is removed and announced by FREED."""
    lines = consistent_record()[:-2]
    lines.append(message(15000, 0, "rx", "DEREFERENCE", 0x0004, FP_WORDS))
    lines.append(message(15500, 0, "tx", "PARKED", 0x0004, [handle]))
    lines.append(f"16000 h0 map_drop token=0004 fp={fp_hex()}")
    lines.append(message(17000, 0, "rx", "LANDED", 0x0005, [handle]))
    lines += chunks(18000, flush_port, "tx", "FLUSH", 0x0002, SECOND)
    lines += list(extra)
    lines.append(f"19000 store write soc={flush_port} bucket={BUCKET:x} session=1 version=2 w={hexes(SECOND)}")
    lines.append(message(19100, flush_port, "rx", "FLUSH_ACK", 0x0002, [BUCKET, 1, 2]))
    lines += chunks(19200, 0, "tx", "FLUSH", 0x0003, REMOVAL)
    lines.append(f"19600 store write soc=0 bucket={BUCKET:x} session=1 version=3 w={hexes(REMOVAL)}")
    lines.append(message(19700, 0, "rx", "FLUSH_ACK", 0x0003, [BUCKET, 1, 3]))
    lines.append(message(19800, 0, "tx", "DONE", 0x0004, [0, 3]))
    for port in freed_ports:
        lines.append(message(19900, port, "tx", "FREED", 0x0000, FREED_WORDS))
    lines.append(f"200000000 store page bucket={BUCKET:x} w={hexes(REMOVAL)}")
    return sorted(lines, key=lambda line: int(line.split()[0]))


def test_removal_record_passes(tmp_path):
    code, output = run_checker(tmp_path, removal_record())
    assert code == 0, output


# HANDLES
def test_parked_handle_above_a_free_row_fails(tmp_path):
    code, output = run_checker(tmp_path, removal_record(handle=1))
    assert code == 1 and "while row 0 was free" in output, output


def test_done_for_a_row_never_landed_fails(tmp_path):
    lines = [line for line in removal_record() if " type=LANDED " not in line]
    code, output = run_checker(tmp_path, lines)
    assert code == 1 and "DONE" in output, output


# PORTS OF FLUSHES AND FILLS
def test_flush_sent_again_on_the_other_port_while_its_own_is_up_fails(tmp_path):
    extra = chunks(18500, 1, "tx", "FLUSH", 0x0002, SECOND)
    code, output = run_checker(tmp_path, removal_record(extra=extra))
    assert code == 1 and "while port 0, which carried it, was up" in output, output


def test_flush_sent_again_on_the_other_port_after_a_port_loss_passes(tmp_path):
    extra = ["18450 link0 down"] + chunks(18500, 1, "tx", "FLUSH", 0x0002, SECOND) + ["18900 link0 up"]
    code, output = run_checker(tmp_path, removal_record(extra=extra))
    assert code == 0, output


def replayed_original(copy_time, notice_time=18350, second_down=None):
    """Port 0 goes down with the removal's first flush handed to it but not delivered. The original arrives after
    the retrain, and its copy goes on port 1 at `copy_time`."""
    lines = removal_record(extra=["17500 link0 down", "17900 link0 up"])
    lines = [line for line in lines if not (" h0 tx type=FLUSH tag=0002 " in line)]
    lines += chunks(18000, 0, "tx", "FLUSH", 0x0002, SECOND)
    lines += [message(notice_time, port, "tx", "NOTICE", 0x0000, [2, 0]) for port in (0, 1)]
    lines += chunks(copy_time, 1, "tx", "FLUSH", 0x0002, SECOND)
    if second_down is not None:
        lines += [f"{second_down} link0 down", f"{second_down + 300} link0 up"]
    return sorted(lines, key=lambda line: int(line.split()[0]))


def test_original_replayed_after_a_retrain_ahead_of_its_copy_passes(tmp_path):
    code, output = run_checker(tmp_path, replayed_original(18500))
    assert code == 0, output


def test_original_delivered_after_the_port_up_notice_and_copied_while_up_fails(tmp_path):
    # With the NOTICE(port up) ahead of it, the original was handed over after the retrain, so the copy on port 1
    # was decided while port 0 was up.
    code, output = run_checker(tmp_path, replayed_original(18500, notice_time=17950))
    assert code == 1 and "while port 0, which carried it, was up" in output, output


def test_copy_after_a_later_loss_of_the_original_port_passes(tmp_path):
    code, output = run_checker(tmp_path, replayed_original(18600, notice_time=17950, second_down=18450))
    assert code == 0, output


def late(lines, start, shift):
    """The record with every event from `start` on moved `shift` ps later."""
    moved = []
    for line in lines:
        time, rest = line.split(" ", 1)
        moved.append(f"{int(time) + shift if int(time) >= start else int(time)} {rest}")
    return sorted(moved, key=lambda line: int(line.split()[0]))


def test_flush_replayed_after_a_retrain_and_copied_passes(tmp_path):
    extra = ["17500 link0 down", "17900 link0 up"] + chunks(18500, 1, "tx", "FLUSH", 0x0002, SECOND)
    code, output = run_checker(tmp_path, removal_record(extra=extra))
    assert code == 0, output


def test_flush_replayed_long_after_a_retrain_on_a_quiet_port_passes(tmp_path):
    # The port delivered nothing since its loss, so the FPGA's side of it may still have been down.
    extra = ["17500 link0 down", "17900 link0 up"] + chunks(18500, 1, "tx", "FLUSH", 0x0002, SECOND)
    code, output = run_checker(tmp_path, late(removal_record(extra=extra), 18000, 30_000_000))
    assert code == 0, output


def test_flush_copied_long_after_a_retrain_fails(tmp_path):
    extra = ["17500 link0 down", "17900 link0 up"] + chunks(18500, 1, "tx", "FLUSH", 0x0002, SECOND)
    lines = late(removal_record(extra=extra), 18000, 30_000_000)
    lines = sorted(lines + [message(20_000_000, 0, "tx", "NOTICE", 0x0000, [2, 0])],
                   key=lambda line: int(line.split()[0]))
    code, output = run_checker(tmp_path, lines)
    assert code == 1 and "while port 0, which carried it, was up" in output, output


def test_port_loss_acknowledged_before_the_copy_was_due_passes(tmp_path):
    extra = ["18450 link0 down", "18900 link0 up"]
    code, output = run_checker(tmp_path, removal_record(extra=extra))
    assert code == 0, output


def test_port_loss_without_sending_the_flush_again_fails(tmp_path):
    extra = ["18450 link0 down", "18900 link0 up"]
    code, output = run_checker(tmp_path, late(removal_record(extra=extra), 19000, 20_000_000))
    assert code == 1 and "went down" in output and "not sent on port 1 nor acknowledged by" in output, output


def fill_again(port):
    """The consistent record with its fill requested again, tag 1, on `port`, which answers it."""
    lines = [line for line in consistent_record() if " type=FILL_DATA " not in line]
    lines.insert(3, message(2700, port, "tx", "FILL_REQUEST", 0x0001, [BUCKET]))
    lines[4:4] = chunks(3000, port, "rx", "FILL_DATA", 0x0001, [BUCKET] + [0] * 127)
    return lines


def replayed_fill_request(notice_time):
    """Port 0 goes down with FILL_REQUEST tag 0 handed to it, and the fill is requested again on port 1 with tag
    1 and answered there. The first request arrives after the retrain, and SoC 0 answers it once the page has
    taken a change."""
    lines = [line for line in consistent_record() if " type=FILL_DATA " not in line and " type=FILL_REQUEST " not in line]
    lines += ["2400 link0 down", message(2500, 1, "tx", "FILL_REQUEST", 0x0001, [BUCKET])]
    lines += chunks(2600, 1, "rx", "FILL_DATA", 0x0001, EMPTY)
    lines += ["2950 link0 up", message(3000, 0, "tx", "FILL_REQUEST", 0x0000, [BUCKET])]
    lines += [message(notice_time, port, "tx", "NOTICE", 0x0000, [2, 0]) for port in (0, 1)]
    lines += chunks(6500, 0, "rx", "FILL_DATA", 0x0000, EMPTY)
    return sorted(lines, key=lambda line: int(line.split()[0]))


def test_fill_request_replayed_after_a_retrain_is_stale_and_passes(tmp_path):
    code, output = run_checker(tmp_path, replayed_fill_request(3100))
    assert code == 0, output


def test_fill_requested_again_on_the_other_port_passes(tmp_path):
    code, output = run_checker(tmp_path, fill_again(1))
    assert code == 0, output


def test_fill_requested_again_on_the_same_port_fails(tmp_path):
    code, output = run_checker(tmp_path, fill_again(0))
    assert code == 1 and "sent again on port 0 while port 1 was up" in output, output


# FREED
def test_freed_missing_on_a_live_port_fails(tmp_path):
    code, output = run_checker(tmp_path, removal_record(freed_ports=(0,)))
    assert code == 1 and "no FREED" in output and "live port 1" in output, output


def reinsert_after_removal(insert_time, reply_time=None, freed_ports=(), fp=FP):
    """The removed FP inserted again by host 1, FREED sent on `freed_ports`, and the power cut at 150 us."""
    if reply_time is None:
        reply_time = insert_time + 500
    lines = [line for line in removal_record(freed_ports=freed_ports) if " store page " not in line]
    extent = [EXTENT >> 32, EXTENT & 0xFFFFFFFF]
    lines.append(message(insert_time, 1, "rx", "REFERENCE", 0x0010, fp_to_words(fp) + extent))
    lines.append(message(reply_time, 1, "tx", "APPLIED", 0x0010, extent + [1, 4, 1]))
    lines.append("150000000 power cut")
    lines.append(f"150000000 store page bucket={BUCKET:x} w={hexes(REMOVAL)}")
    return sorted(lines, key=lambda line: int(line.split()[0]))


def test_insert_after_the_acknowledgement_cancels_the_freed(tmp_path):
    code, output = run_checker(tmp_path, reinsert_after_removal(25000))
    assert code == 0, output


def test_insert_long_after_the_acknowledgement_leaves_the_freed_owed(tmp_path):
    code, output = run_checker(tmp_path, reinsert_after_removal(120_000_000))
    assert code == 1 and "no FREED" in output, output


# The removal's FLUSH_ACK reaches port 0 at 19,700 ps, and the removal flush starts at 19,200 ps.
def test_insert_arriving_before_the_freed_is_due_cancels_it(tmp_path):
    code, output = run_checker(tmp_path, reinsert_after_removal(100_019_000, 100_500_000))
    assert code == 0, output


def test_insert_arriving_after_the_freed_is_due_leaves_it_owed(tmp_path):
    code, output = run_checker(tmp_path, reinsert_after_removal(100_020_000, 100_500_000))
    assert code == 1 and "no FREED" in output and "live port 0" in output, output


def test_insert_before_the_removal_flush_leaves_cancels_the_freed(tmp_path):
    code, output = run_checker(tmp_path, reinsert_after_removal(19110, 19150))
    assert code == 0, output


def test_freed_after_an_insert_before_the_removal_flush_leaves_fails(tmp_path):
    code, output = run_checker(tmp_path, reinsert_after_removal(19110, 19150, freed_ports=(0, 1)))
    assert code == 1 and "inserted it again before the removal was acknowledged" in output, output


def test_freed_after_an_insert_before_the_acknowledgement_fails(tmp_path):
    code, output = run_checker(tmp_path, reinsert_after_removal(19300, 19650, freed_ports=(0, 1)))
    assert code == 1 and "inserted it again before the removal was acknowledged" in output, output


def test_freed_crossing_an_insert_after_the_acknowledgement_passes(tmp_path):
    code, output = run_checker(tmp_path, reinsert_after_removal(19750, 19950, freed_ports=(0, 1)))
    assert code == 0, output


def test_freed_read_out_goes_to_both_ports_despite_an_insert(tmp_path):
    code, output = run_checker(tmp_path, reinsert_after_removal(25000, freed_ports=(0,)))
    assert code == 1 and "no FREED" in output and "live port 1" in output, output


def test_insert_of_another_fingerprint_leaves_the_freed_owed(tmp_path):
    other = make_fp(BUCKET, 0xABCE, middle=0x1234)
    code, output = run_checker(tmp_path, reinsert_after_removal(25000, fp=other))
    assert code == 1 and "no FREED" in output, output


def test_insert_agreeing_on_the_compared_bits_cancels_the_freed(tmp_path):
    # Specification, zero-count removal: the shard compares the page and fingerprint bits 47:0 only
    alias = FP | 1 << 200
    code, output = run_checker(tmp_path, reinsert_after_removal(25000, fp=alias))
    assert code == 0, output


def test_freed_before_the_acknowledgement_fails(tmp_path):
    lines = [line for line in removal_record() if " type=FREED " not in line]
    lines += [message(19650, port, "tx", "FREED", 0x0000, FREED_WORDS) for port in (0, 1)]
    code, output = run_checker(tmp_path, sorted(lines, key=lambda line: int(line.split()[0])))
    assert code == 1 and "FREED sent before the removal flush was acknowledged" in output, output


def test_freed_without_a_removal_fails(tmp_path):
    lines = consistent_record()
    lines.insert(-2, message(13500, 0, "tx", "FREED", 0x0000, FREED_WORDS))
    code, output = run_checker(tmp_path, lines)
    assert code == 1 and "without a removal of that entry" in output, output


def test_freed_sent_twice_on_one_port_fails(tmp_path):
    lines = removal_record() + [message(19950, 1, "tx", "FREED", 0x0000, FREED_WORDS)]
    code, output = run_checker(tmp_path, sorted(lines, key=lambda line: int(line.split()[0])))
    assert code == 1 and "sent twice on port 1" in output, output


def test_freed_not_owed_on_a_port_that_is_down(tmp_path):
    lines = removal_record(freed_ports=(0,)) + ["19650 link1 down"]
    code, output = run_checker(tmp_path, sorted(lines, key=lambda line: int(line.split()[0])))
    assert code == 0, output


def test_freed_not_owed_on_a_port_down_since_before_the_acknowledgement(tmp_path):
    # Port 1 goes down before the removal is acknowledged and is up again only after the FREED on port 0.
    lines = removal_record(freed_ports=(0,)) + ["18900 link1 down", "19950 link1 up"]
    code, output = run_checker(tmp_path, late(lines, 18950, 5_000_000))
    assert code == 0, output


def test_freed_owed_on_a_port_up_again_before_the_acknowledgement(tmp_path):
    lines = removal_record(freed_ports=(0,)) + ["18900 link1 down", "18940 link1 up"]
    code, output = run_checker(tmp_path, late(lines, 18950, 5_000_000))
    assert code == 1 and "no FREED" in output and "on live port 1" in output, output


# REGISTERS
def register_record(reads):
    """The consistent record with register packets on port 1 after it, 20 us apart, then its dump."""
    lines = consistent_record()
    dump = lines[-2:]
    lines = lines[:-2]
    time = 20_000_000
    for tag, (kind, words, answer) in enumerate(reads, start=0x100):
        lines.append(message(time, 1, "rx", kind, tag, words))
        lines.append(message(time + 1_000_000, 1, "tx", "REG_DATA", tag, [answer]))
        time += 20_000_000
    return lines + [f"{time} " + line.split(" ", 1)[1] for line in dump]


def test_register_reads_that_follow_the_map_pass(tmp_path):
    reads = [("REG_READ", [0x0000], 0x4E443031), ("REG_READ", [0x0010], 100), ("REG_WRITE", [0x0010, 50], 0),
             ("REG_READ", [0x0010], 50), ("REG_READ", [0x0008], 1), ("REG_READ", [0x0320], 1),
             ("REG_WRITE", [0x0320, 0], 0), ("REG_READ", [0x0320], 0), ("REG_READ", [0x0040], 0)]
    code, output = run_checker(tmp_path, register_record(reads))
    assert code == 0, output


def test_register_read_of_a_written_value_fails_when_wrong(tmp_path):
    reads = [("REG_WRITE", [0x0010, 50], 0), ("REG_READ", [0x0010], 100)]
    code, output = run_checker(tmp_path, register_record(reads))
    assert code == 1 and "REG_READ of 0010" in output, output


def test_release_counter_that_misses_a_release_fails(tmp_path):
    code, output = run_checker(tmp_path, register_record([("REG_READ", [0x0320], 0)]))
    assert code == 1 and "counter 0320" in output, output


def test_register_packet_answered_with_another_tag_fails(tmp_path):
    lines = register_record([("REG_READ", [0x0000], 0x4E443031)])
    lines = [line.replace("type=REG_DATA tag=0100", "type=REG_DATA tag=0101") for line in lines]
    code, output = run_checker(tmp_path, lines)
    assert code == 1 and "REG_DATA with tag 0101" in output, output
