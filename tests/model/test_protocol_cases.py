import pytest

from conftest import ROOT

CASES = sorted((ROOT / "tests" / "cases" / "protocol").glob("*.txt"))


# Listed miss: the case files use events (init durable, align, ...) that nd_model.replay_case does not read yet.
# Strict, so the suite goes red the day the cases replay and this mark must come off.
@pytest.mark.xfail(strict=True, reason="protocol case format not yet read by nd_model.replay_case")
def test_protocol_counterexamples_replay(nd):
    if not CASES:
        pytest.skip("tests/cases/protocol holds no counterexample yet, so there is nothing to replay")

    # Once a case exists it must be replayed, so a missing entry point is a failure and never a skip
    replay = getattr(nd, "replay_case", None)
    assert replay is not None, "the model offers no replay_case() for the counterexamples in tests/cases/protocol"
    failures = []
    for case in CASES:
        try:
            result = replay(case.read_text())
        except Exception as problem:
            failures.append(f"{case.name}: {problem!r}")
            continue
        if result is False:
            failures.append(f"{case.name}: replay reported a mismatch")
    assert not failures, failures
