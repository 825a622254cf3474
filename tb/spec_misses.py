#!/usr/bin/env python3
"""Known RTL differences from the specification: every tests/cases/misses run on the RTL bench."""

import argparse
import glob
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

from scenario import Scenario  # noqa: E402
from tarn_tda_model import Model  # noqa: E402
from idle_gating import PROJECT, SRAM_MODELS, SRAMS  # noqa: E402

CASES = os.path.join(PROJECT, "tests", "cases", "misses")


def build(build_dir, design):
    command = ["verilator", "--binary", "--timing", "-j", "4", "--Mdir", os.path.join(build_dir, "obj"),
               "--top-module", design["bench"]["top"], "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "--timescale", "1ns/1ps",
               os.path.join(PROJECT, "tests", "latency_cells.sv")]
    command += [os.path.join(SRAM_MODELS, name) for name in SRAMS]
    command += [os.path.join(PROJECT, name) for name in design["files"] + design["bench"]["files"]]
    log = os.path.join(build_dir, "verilator.log")
    with open(log, "w") as handle:
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode:
            print(f"spec misses: Verilator failed, see {log}")
            return None
    return os.path.join(build_dir, "obj", "V" + design["bench"]["top"])


def model_matches(scenario, expected):
    """The committed expected file must still be what the model writes, so the miss is the spec's outcome."""
    relative = os.path.relpath(scenario, PROJECT)
    with open(scenario) as handle:
        model = Model(Scenario(handle.read(), relative))
    with open(expected) as handle:
        committed = [line for line in handle.read().splitlines() if not line.startswith("#")]
    return committed == model.expected_lines()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cases", nargs="*", help="scenario files (default: every tests/cases/misses/*.scn)")
    parser.add_argument("--build", default=os.path.join(PROJECT, "build", "scripts_checks", "spec_misses"))
    args = parser.parse_args()
    cases = args.cases or sorted(glob.glob(os.path.join(CASES, "*.scn")))
    if not cases:
        print("spec misses: no cases found")
        return 1

    build_dir = os.path.abspath(args.build)
    os.makedirs(build_dir, exist_ok=True)
    with open(os.path.join(PROJECT, "designs", "tarn_tda.json")) as handle:
        design = json.load(handle)
    simulator = build(build_dir, design)
    if simulator is None:
        return 1

    # every case runs with all its errors counted
    misses = 0
    broken = 0
    for scenario in cases:
        scenario = os.path.abspath(scenario)
        case = os.path.relpath(os.path.splitext(scenario)[0], os.path.join(PROJECT, "tests", "cases"))
        name = os.path.basename(case)
        if not model_matches(scenario, os.path.splitext(scenario)[0] + ".exp"):
            print(f"ERROR {name}: the expected file is not the model's output, run make vectors")
            broken += 1
            continue

        run = [simulator, f"+case={case}", "+period_ns=8.68", "+max_errors=100000"]
        try:
            result = subprocess.run(run, cwd=PROJECT, capture_output=True, text=True, timeout=300)
        except subprocess.TimeoutExpired:
            print(f"ERROR {name}: timed out")
            broken += 1
            continue
        with open(os.path.join(build_dir, name + ".log"), "w") as handle:
            handle.write(result.stdout + result.stderr)

        verdicts = [line for line in result.stdout.splitlines() if line.startswith(("BENCH PASS", "BENCH FAIL"))]
        failed = re.fullmatch(r"BENCH FAIL \((\d+) errors\)", verdicts[0]) if len(verdicts) == 1 else None
        if verdicts == ["BENCH PASS"]:
            print(f"FIXED {name}: the RTL now passes; move the case into the bench runs")
        elif failed:
            print(f"MISS {name}: {failed.group(1)} differences (listed in the verification plan)")
            misses += 1
        else:
            print(f"ERROR {name}: no bench verdict, see {build_dir}")
            broken += 1

    print(f"SPEC MISSES: {misses} of {len(cases)} cases fail on the RTL" + (f", {broken} did not run" if broken else ""))
    return 1 if misses or broken else 0


if __name__ == "__main__":
    sys.exit(main())
