#!/usr/bin/env python3
"""Four-state reset simulation of the synthesized block in Icarus, from an all-X start."""

import argparse
import os
import re
import subprocess
import sys
import time

from scan_shift import PROJECT, SRAM_MODELS, cell_models


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--block", default=os.path.join(PROJECT, "build/tarn_tda/synth/tarn_tda.v"), help="synthesized netlist of tarn_tda")
    parser.add_argument("--partition", default=os.path.join(PROJECT, "build/tda_chain/synth/tda_chain.v"), help="synthesized netlist of tda_chain")
    parser.add_argument("--no-reset", action="store_true", help="hold rst_n high throughout, which must fail")
    parser.add_argument("--build", default=os.path.join(PROJECT, "build", "scripts_checks", "reset_x"))
    args = parser.parse_args()
    start = time.time()

    for path in (args.block, args.partition):
        if not os.path.exists(path):
            print(f"reset_x: {path} does not exist")
            print("RESET_X FAIL")
            return 1
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)

    # SRAM models of the macros that the netlists place (the derivative's partition has a 1024x32)
    used = set()
    for path in (args.block, args.partition):
        with open(path) as handle:
            used |= set(re.findall(r"^\s*(RM_IHPSG13_1P_\w+)\s", handle.read(), flags=re.M))
    srams = [os.path.join(SRAM_MODELS, f"{name}.v") for name in sorted(used)]
    srams.append(os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    image = os.path.join(build, "reset_x.vvp")
    sources = [os.path.join(PROJECT, "scripts", "reset_x_tb.v"), args.block, args.partition] + cell_models(build) + srams
    compile_log = os.path.join(build, "compile.log")
    with open(compile_log, "w") as handle:
        if subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_x_tb", "-o", image] + sources,
                          stdout=handle, stderr=subprocess.STDOUT).returncode:
            print(f"reset_x: iverilog failed, see {compile_log}")
            print("RESET_X FAIL")
            return 1

    command = ["vvp", "-n", image] + (["+no_reset"] if args.no_reset else [])
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(build, "simulation.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if "PASS" in line or "FAIL" in line or line.startswith("checked")]
    print("\n".join(lines))
    print(f"run time {time.time() - start:.0f} s, build folder {build}")
    if result.returncode or not lines or lines[-1] != "RESET_X PASS":
        if not lines or not lines[-1].startswith("RESET_X"):
            print("RESET_X FAIL: the simulation ended without a verdict")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
