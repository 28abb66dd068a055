"""Self-tests of the reference model."""

import os

WRONG = "MODEL_TEST_WRONG"


def pick(name, good, bad):
    """The test's input, or its deliberately wrong version when WRONG names the test."""
    return bad if os.environ.get(WRONG) == name else good
