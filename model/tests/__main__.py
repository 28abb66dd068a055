"""Runs the model's self-tests, then once more for every deliberately wrong input."""

import os
import re
import subprocess
import sys
import unittest

from model.tests import WRONG

FOLDER = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(FOLDER))


def wrong_inputs():
    names = set()
    for name in os.listdir(FOLDER):
        if name.startswith("test_") and name.endswith(".py"):
            with open(os.path.join(FOLDER, name)) as handle:
                names.update(re.findall(r"""pick\(["'](\w+)["']""", handle.read()))
    return sorted(names)


def main():
    suite = unittest.defaultTestLoader.discover(FOLDER, top_level_dir=ROOT)
    if not unittest.TextTestRunner(verbosity=1).run(suite).wasSuccessful():
        return 1

    # every test must be seen to fail on its wrong input
    missed = []
    for name in wrong_inputs():
        environment = dict(os.environ, **{WRONG: name})
        run = subprocess.run([sys.executable, "-m", "unittest", "discover", "-s", FOLDER, "-t", ROOT],
                             cwd=ROOT, env=environment, capture_output=True, text=True)
        failed = run.returncode != 0
        print(f"wrong input {name:12s} {'fails as it must' if failed else 'PASSES'}")
        if not failed:
            missed.append(name)
    if missed:
        print(f"tests that did not catch their wrong input: {', '.join(missed)}")
        return 1
    print(f"all {len(wrong_inputs())} wrong inputs were caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
