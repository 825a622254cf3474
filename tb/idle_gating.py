#!/usr/bin/env python3
"""Idle clock gating on the RTL: every bench run of the block's design description under tb/idle_gating_tb.sv."""

import argparse
import json
import os
import re
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM_MODELS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")


def build(build_dir, root, design):
    files = [os.path.join(root, name) for name in design["files"]]
    benches = [os.path.join(PROJECT, name) for name in design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "-j", "4", "--Mdir", os.path.join(build_dir, "obj"),
               "--top-module", "idle_gating_tb", "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "--timescale", "1ns/1ps",
               os.path.join(PROJECT, "tests", "latency_cells.sv")]
    macros = [name for name in design["macros"] if name.startswith("RM_IHPSG13_")] + ["RM_IHPSG13_1P_core_behavioral_bm_bist"]
    command += [os.path.join(SRAM_MODELS, f"{name}.v") for name in macros]
    command += files + benches + [os.path.join(PROJECT, "tb", "idle_gating_tb.sv")]
    log = os.path.join(build_dir, "verilator.log")
    with open(log, "w") as handle:
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode:
            print(f"idle gating: Verilator failed, see {log}")
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="designs/tarn_tda.json", help="design description of the block")
    parser.add_argument("--rtl", default=PROJECT, help="root of the RTL files named in the design description")
    parser.add_argument("--build", default=os.path.join(PROJECT, "build", "scripts_checks", "idle_gating"))
    args = parser.parse_args()
    build_dir = os.path.abspath(args.build)
    os.makedirs(build_dir, exist_ok=True)
    with open(os.path.join(PROJECT, args.design)) as handle:
        design = json.load(handle)
    if not build(build_dir, os.path.abspath(args.rtl), design):
        return 1

    # closed cycles judged per gate over all runs, so that no gate passes unjudged
    judged = {}
    passed = True
    for plusargs in design["bench"]["plusargs"]:
        name = plusargs.lstrip("+").replace(" +", ",")
        run = [os.path.join(build_dir, "obj", "Vidle_gating_tb")] + plusargs.split() + ["+period_ns=8.68"]
        try:
            result = subprocess.run(run, cwd=PROJECT, capture_output=True, text=True, timeout=300)
        except subprocess.TimeoutExpired:
            print(f"  {name}: FAIL, timed out")
            passed = False
            continue
        with open(os.path.join(build_dir, f"{name}.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        for line in lines:
            match = re.match(r"GATE (.+): (\d+) edges, (\d+) cycles judged closed", line)
            if match:
                judged[match.group(1)] = judged.get(match.group(1), 0) + int(match.group(3))
        bench = [line for line in lines if line.startswith(("BENCH PASS", "BENCH FAIL"))]
        gating = [line for line in lines if line.startswith(("GATING PASS", "GATING FAIL"))]
        errors = [line for line in lines if line.startswith("ERROR")]
        ok = result.returncode == 0 and bench == ["BENCH PASS"] and gating == ["GATING PASS"]
        verdict = "pass" if ok else "FAIL, " + "; ".join((bench + gating + errors[:1]) or ["no verdict"])
        print(f"  {name}: {verdict}")
        passed &= ok

    if not judged:
        print("idle gating: no run reported a gate")
        passed = False
    for gate, count in sorted(judged.items()):
        print(f"  {gate}: {count} cycles judged closed")
        if count == 0:
            print(f"idle gating: {gate} is never judged")
            passed = False
    print("IDLE GATING " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
