import os
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]

# The mutation runs point ND_MODEL_PATH at a planted copy of the package
MODEL_PATH = Path(os.environ.get("ND_MODEL_PATH", ROOT / "model")).resolve()
sys.path.insert(0, str(MODEL_PATH))


@pytest.fixture
def nd():
    import nd_model
    assert Path(nd_model.__file__).resolve().parent.parent == MODEL_PATH
    return nd_model
