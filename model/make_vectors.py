#!/usr/bin/env python3
"""Regenerate tests/cases/NAME.exp from every tests/cases/NAME.scn."""

import argparse
import glob
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from control import ModelError  # noqa: E402
from scenario import Scenario, ScenarioError  # noqa: E402
from tarn_tda_model import Model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("scenarios", nargs="*", help="scenario files (default: every tests/cases/*.scn)")
    args = parser.parse_args()
    paths = args.scenarios or sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*.scn")))
    if not paths:
        sys.stderr.write("error: no scenario files found\n")
        return 1

    failed = 0
    for path in paths:
        name = os.path.splitext(os.path.basename(path))[0]
        relative = os.path.relpath(os.path.abspath(path), ROOT)
        target = os.path.splitext(path)[0] + ".exp"
        started = time.time()
        try:
            with open(path) as handle:
                model = Model(Scenario(handle.read(), relative))
        except (ScenarioError, ModelError) as error:
            sys.stderr.write(f"{name}: error: {error}\n")
            failed += 1
            continue
        header = f"# Generated from {relative} by python3 model/make_vectors.py; do not edit"
        with open(target, "w") as handle:
            handle.write("\n".join([header] + model.expected_lines()) + "\n")
        print(f"{name}: {model.ports.n} cycles, {len(model.status) // 3} answers, "
              f"{len(model.vcxo_updates)} VCXO updates, {time.time() - started:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
