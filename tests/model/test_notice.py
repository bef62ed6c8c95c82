from expected import build_page, make_fp
from records import Record, check

P = 0x00001230                  # shard 0
A = make_fp(P, 0xA001)
STORED = build_page(P, version=1, session=1, entries={0: (make_fp(P, 0xB001), 0x77, 1, 0x0009, 0)})
CORE_RESET, PORT_UP = 1, 2


def lookup_absent(record, token, fill_tag):
    record.lookup(0, token, A)
    record.fill(0, fill_tag, STORED)
    record.tx(0, "ABSENT", token, [0])


def around_core_reset(notices):
    """A lookup in each era with the given NOTICEs (port, code, value) right after the core reset."""
    record = Record(pages=[STORED], maps=[(0, make_fp(P, 0xB001), 0x77, 1)])
    record.session(2)
    lookup_absent(record, 0x0001, 0x0010)
    record.add("core reset")
    for port, code, value in notices:
        record.tx(port, "NOTICE", 0, [code, value])
    record.session(3)
    lookup_absent(record, 0x0002, 0x0011)
    record.dump([STORED], [(0, make_fp(P, 0xB001), 0x77, 1)])
    return record


# NOTICE(core reset) goes first on every live port when a core reset ends (specification, resets)
def test_notice_after_core_reset_passes(tmp_path):
    code, output = check(tmp_path, around_core_reset([(0, CORE_RESET, 0), (1, CORE_RESET, 0)]))
    assert code == 0, output


def test_notice_port_up_passes(tmp_path):
    notices = [(0, CORE_RESET, 0), (1, CORE_RESET, 0), (0, PORT_UP, 1), (1, PORT_UP, 1)]
    code, output = check(tmp_path, around_core_reset(notices))
    assert code == 0, output


def test_notice_with_undefined_code_fails(tmp_path):
    # the interface specification defines NOTICE codes 1 and 2 only
    notices = [(0, CORE_RESET, 0), (1, CORE_RESET, 0), (0, 9, 0)]
    code, output = check(tmp_path, around_core_reset(notices))
    assert code != 0, output


def test_reply_before_notice_after_core_reset_fails(tmp_path):
    # port 0 answers a lookup in the new era without having sent NOTICE(core reset) first
    code, output = check(tmp_path, around_core_reset([(1, CORE_RESET, 0)]))
    assert code != 0, output


def test_notice_with_wrong_length_fails(tmp_path):
    record = around_core_reset([(0, CORE_RESET, 0), (1, CORE_RESET, 0)])
    record.lines = [line.replace("type=NOTICE tag=0000 sub=0 w=00000001,00000000", "type=NOTICE tag=0000 sub=0 "
                                 "w=00000001", 1) if " h0 " in line else line for line in record.lines]
    code, output = check(tmp_path, record)
    assert code != 0, output
