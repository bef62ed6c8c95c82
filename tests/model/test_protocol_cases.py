import pytest

from conftest import ROOT

CASES = sorted((ROOT / "tests" / "cases" / "protocol").glob("*.txt"))


def test_protocol_counterexamples_replay(nd):
    if not CASES:
        pytest.skip("no protocol counterexamples in tests/cases/protocol")
    replay = getattr(nd, "replay_case", None)
    assert replay is not None, "the model offers no entry point to replay a protocol counterexample"
    for case in CASES:
        replay(case.read_text())
