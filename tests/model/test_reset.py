import os
import subprocess
import sys

from conftest import MODEL_PATH
from expected import (MASK32, absent, applied, as_tuple, as_tuples, build_page, done, find_entry, fp_to_words,
                      host_replies, hit, make_fp, parked, persist, release, token_older)
from records import Record, check

P = 0x00001230                  # shard 0
A = make_fp(P, 0xA001, middle=3)
EXTENT = 0x0000001200000034


def must_resend_reference(store, host, fp, token):
    _, entry = find_entry(list(store.get(P).words), fp)
    return entry is None or token_older(entry[4 + host], token)


def must_resend_dereference(store, host, fp, token):
    _, entry = find_entry(list(store.get(P).words), fp)
    return entry is not None and entry[4 + host] != 0 and token_older(entry[4 + host], token)


def test_token_order(nd):
    cases = [(0, 1, True), (1, 0, False), (1, 2, True), (2, 1, False), (0xFFFF, 0x0001, True),
             (0x0001, 0x8000, True), (0x0001, 0x8001, False), (5, 5, False), (0, 0xFFFF, True)]
    for a, b, older in cases:
        assert token_older(a, b) == older, (a, b)
        assert nd.token_older(a, b) == older, (a, b)


def test_references_across_core_reset(nd):
    model = nd.Model(session=1)
    assert as_tuple(model.reference(0, 0x0001, A, EXTENT)) == applied(0x0001, EXTENT, 1, 0, 1)
    model.close_epoch(0)
    persist(model, P)
    assert host_replies(model) == [(0, release(0x0001))]

    # 0x0002 reaches the store but its acknowledgement is lost to the reset
    model.reference(0, 0x0002, A, EXTENT)
    model.close_epoch(0)
    model.flush(P)
    assert model.soc_flush(model.inflight_image(P)) is not None

    # 0x0003 and host 1's 0x0001 are only in the cache
    model.reference(0, 0x0003, A, EXTENT)
    assert as_tuple(model.reference(1, 0x0001, A, 0x5)) == applied(0x0001, EXTENT, 4, 3, 0)

    model.core_reset(2)
    assert not model.cached(P)
    unfinished = [(0, 0x0002), (0, 0x0003), (1, 0x0001)]
    resend = [(host, token) for host, token in unfinished if must_resend_reference(model.store, host, A, token)]
    assert resend == [(0, 0x0003), (1, 0x0001)]

    assert as_tuple(model.reference(0, 0x0003, A, EXTENT)) == applied(0x0003, EXTENT, 3, 0, 0)
    assert as_tuple(model.reference(1, 0x0001, A, EXTENT)) == applied(0x0001, EXTENT, 4, 1, 0)
    model.close_epoch(0)
    image = persist(model, P)
    assert image[:3] == [P, 3, 0x00020001]
    assert image[18:20] == [4, 0x00010003]
    assert sorted(host_replies(model)) == [(0, release(0x0003)), (1, release(0x0001))]


def test_dereferences_across_core_reset(nd):
    store = nd.DurableStore()
    store.put(nd.Page(build_page(P, version=6, session=2, entries={0: (A, EXTENT, 4, 0x0010, 0x0020)})))
    model = nd.Model(session=3, store=store)

    # 0x0011 is stored, 0x0012 only applied, 0x0013 never landed; LANDED tokens are 0x0015 and 0x0016
    assert as_tuple(model.dereference(0, 0x0011, A)) == parked(0x0011, 0)
    assert as_tuples(model.landed(0, 0, 0x0015)) == []
    model.close_epoch(0)
    model.flush(P)
    assert model.soc_flush(model.inflight_image(P)) is not None
    assert as_tuple(model.dereference(0, 0x0012, A)) == parked(0x0012, 1)
    assert as_tuples(model.landed(0, 1, 0x0016)) == []
    assert as_tuple(model.dereference(0, 0x0013, A)) == parked(0x0013, 2)

    model.core_reset(4)
    assert as_tuples(model.landed(0, 2, 0x0017)) == []
    assert host_replies(model) == []
    landed = {0x0011: 0x0015, 0x0012: 0x0016}
    resend = [token for token, last in landed.items() if must_resend_dereference(model.store, 0, A, last)]
    assert resend == [0x0012]

    assert as_tuple(model.lookup(1, 0x0040, A)) == hit(0x0040, EXTENT, 3, 0)
    assert as_tuple(model.dereference(0, 0x0012, A)) == parked(0x0012, 0)
    assert as_tuple(model.dereference(0, 0x0014, A)) == parked(0x0014, 1)
    assert as_tuples(model.landed(0, 0, 0x0016)) == []
    assert as_tuples(model.landed(0, 1, 0x0018)) == []
    model.close_epoch(0)
    image = persist(model, P)
    assert image[:3] == [P, 8, 0x00040001]
    assert image[18:20] == [1, 0x00200018]
    assert sorted(host_replies(model)) == [(0, done(0x0012, 2, 1)), (0, done(0x0014, 1, 2))]


def test_reset_restarts_stamps_and_keeps_versions(nd):
    model = nd.Model(session=5)
    b = make_fp(P, 0xB001)
    for token in range(1, 4):
        model.lookup(0, token, b)
    model.reference(0, 0x0010, b, 1)
    model.close_epoch(0)
    persist(model, P)
    model.core_reset(6)
    assert as_tuple(model.lookup(0, 0x0011, A)) == absent(0x0011, 0)
    model.reference(1, 0x0012, b, 1)
    model.close_epoch(0)
    image = persist(model, P)
    assert image[1] == 2 and image[2] >> 16 == 6


# RECORD CHECK OF REQUESTS SENT BUT NOT ACKNOWLEDGED AT A POWER CUT
def cut_with_unacknowledged_reference(applied_by_fpga, end="power cut", duplicate=False, sent=True):
    record = Record(pages=[[P] + [0] * 127])
    record.session(1)
    record.reference(0, 0x0001, A, EXTENT)
    record.fill(0, 0x0000, [P] + [0] * 127)
    record.tx(0, "APPLIED", 0x0001, [EXTENT >> 32, EXTENT & MASK32, 1, 0, 1])

    # host 1's REFERENCE left the SoC, but its link acknowledgement and APPLIED were lost to the cut
    if sent:
        record.message(1, "sent", "REFERENCE", 0x0005, fp_to_words(A) + [EXTENT >> 32, EXTENT & MASK32])
    if duplicate:
        record.rx(1, "REFERENCE", 0x0005, fp_to_words(A) + [EXTENT >> 32, EXTENT & MASK32])
    record.lookup(0, 0x0002, A)
    count = 2 if applied_by_fpga else 1
    record.tx(0, "HIT", 0x0002, [EXTENT >> 32, EXTENT & MASK32, count, 2 if applied_by_fpga else 1])
    if end == "power cut":
        record.add("power cut")
    elif end == "core reset":
        record.core_reset()
    elif end == "core reset, port 1 up":
        record.core_reset()
        record.add("link1 up")
    record.dump([[P] + [0] * 127])
    return record


def test_unacknowledged_request_may_have_been_applied(tmp_path):
    for applied_by_fpga in (True, False):
        code, output = check(tmp_path, cut_with_unacknowledged_reference(applied_by_fpga))
        assert code == 0, output


def test_stamp_of_unrecorded_request_fails(tmp_path):
    code, output = check(tmp_path, cut_with_unacknowledged_reference(True, sent=False))
    assert code != 0 and "no recorded request" in output, output


def test_unacknowledged_request_before_a_core_reset_passes_while_its_port_is_down(tmp_path):
    code, output = check(tmp_path, cut_with_unacknowledged_reference(True, end="core reset"))
    assert code == 0, output


def test_unacknowledged_request_before_a_core_reset_fails_once_its_port_is_up(tmp_path):
    code, output = check(tmp_path, cut_with_unacknowledged_reference(True, end="core reset, port 1 up"))
    assert code == 1 and "'sent' line in an era that a core reset ends" in output, output


def unacknowledged_lookup_at_the_end(taken_by_fpga):
    """Host 1's LOOKUP leaves the SoC as the record ends, and host 0's next LOOKUP shows whether it took a stamp."""
    record = Record(pages=[[P] + [0] * 127])
    record.session(1)
    record.lookup(0, 0x0001, A)
    record.fill(0, 0x0000, [P] + [0] * 127)
    record.tx(0, "ABSENT", 0x0001, [0])
    record.message(1, "sent", "LOOKUP", 0x0005, fp_to_words(A))
    record.lookup(0, 0x0002, A)
    record.tx(0, "ABSENT", 0x0002, [2 if taken_by_fpga else 1])
    record.dump([[P] + [0] * 127])
    return record


def test_unacknowledged_request_at_the_end_of_the_record_passes(tmp_path):
    for taken_by_fpga in (True, False):
        code, output = check(tmp_path, unacknowledged_lookup_at_the_end(taken_by_fpga))
        assert code == 0, output


def test_unrecorded_request_at_the_end_of_the_record_fails(tmp_path):
    record = unacknowledged_lookup_at_the_end(True)
    record.lines = [line for line in record.lines if " sent " not in line]
    code, output = check(tmp_path, record)
    assert code == 1 and "no recorded request" in output, output


def test_unacknowledged_request_also_received_fails(tmp_path):
    code, output = check(tmp_path, cut_with_unacknowledged_reference(False, duplicate=True))
    assert code == 1 and "without acknowledgement" in output, output


def test_generated_cuts_with_unacknowledged_requests_pass(tmp_path):
    path = tmp_path / "synth.rec"
    environment = dict(os.environ, PYTHONPATH=str(MODEL_PATH))
    subprocess.run([sys.executable, "-m", "nd_model.synth", str(path), "--seed", "17", "--steps", "800", "--cuts",
                    "4", "--errors", "2"], check=True, env=environment, timeout=120)
    assert " sent " in path.read_text()
    result = subprocess.run([sys.executable, "-m", "nd_model.check", str(path)], capture_output=True, text=True,
                            env=environment, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr
