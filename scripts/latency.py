#!/usr/bin/env python3
"""Switch-point and sample latencies of every chain: RTL simulation in Verilator, and register stages in the synthesized netlist."""

import argparse
import json
import os
import subprocess
import sys
import time

from scan_shift import CELL_MODELS, PROJECT, SRAM_MODELS, ChainError, Design, Parser, model_pins

SAMPLE_LIMIT = 5
DIRECTIONS = {"u_chain_dl0": "ant_tx_data", "u_chain_dl1": "ant_tx_data", "u_chain_ul0": "fh_tx_data", "u_chain_ul1": "fh_tx_data"}


def simulate(build, root, description):
    with open(os.path.join(PROJECT, description)) as handle:
        design = json.load(handle)
    files = [os.path.join(root, name) for name in design["files"]]
    macros = [name for name in design["macros"] if name.startswith("RM_IHPSG13_")] + ["RM_IHPSG13_1P_core_behavioral_bm_bist"]
    srams = [os.path.join(SRAM_MODELS, f"{name}.v") for name in macros]
    tests = os.path.join(PROJECT, "tests")
    command = ["verilator", "--binary", "--timing", "-j", "4", "--Mdir", os.path.join(build, "obj"), "--top-module", "latency_tb",
               "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "--timescale", "1ns/1ps", os.path.join(tests, "latency_cells.sv")] + srams + files + [os.path.join(tests, "latency_tb.sv")]
    log = os.path.join(build, "verilator.log")
    with open(log, "w") as handle:
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode:
            print(f"latency: Verilator failed, see {log}")
            return False
    result = subprocess.run([os.path.join(build, "obj", "Vlatency_tb")], capture_output=True, text=True, timeout=600)
    with open(os.path.join(build, "simulation.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    verdict = [line for line in lines if line.startswith("LATENCY")]
    print("\n".join(line for line in lines if not line.startswith(("LATENCY", "- "))))
    if result.returncode or verdict != ["LATENCY PASS"]:
        print("latency: simulation " + (verdict[0] if verdict else "ended without a verdict"))
        return False
    return True


def stages(block, partition):
    """Register stages from each chain's out_data pins to the output port it reaches, in the synthesized netlist."""
    cells = model_pins([os.path.join(CELL_MODELS, "sg13g2_stdcell.v")] +
                       [os.path.join(SRAM_MODELS, name) for name in os.listdir(SRAM_MODELS) if name.startswith("RM_IHPSG13_1P_") and "core" not in name])
    modules = {}
    for path in (block, partition):
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    design = Design(modules, cells)
    top = modules["tarn_tda"]

    # loads of every net: (instance, cell, pin bit)
    loads, outputs = {}, {}
    for cell, name, pins in top.instances:
        for bit, direction, net in design.connections(cell, pins):
            if direction == "input":
                loads.setdefault(net, []).append((name, cell, bit))
            else:
                outputs.setdefault(name, {})[bit] = net
    aliases = {}
    for left, right in top.assigns:
        for target, source in zip(left, right):
            aliases.setdefault(source, []).append(target)

    ok = True
    for chain, port in DIRECTIONS.items():
        port_bits = set(top.port_bits(port))
        pins = {bit: net for _, name, conns in top.instances if name == chain for bit, _, net in design.connections("tda_chain", conns)}
        found = set()
        for index in range(32):
            front, depth = {pins[f"out_data[{index}]"]}, 0
            while front and depth <= 2 * SAMPLE_LIMIT:
                registered, combinational, seen = set(), list(front), set()
                while combinational:
                    net = combinational.pop()
                    if net in seen:
                        continue
                    seen.add(net)
                    if net in port_bits:
                        found.add(depth)
                    combinational += aliases.get(net, [])
                    for name, cell, bit in loads.get(net, []):
                        if cell not in cells:
                            continue
                        if design.is_flop(cell):
                            if bit in ("D", "SCD"):
                                registered.add(outputs[name].get("Q"))
                        elif "CLK" not in cells[cell] and "GATE" not in cells[cell]:
                            combinational += [out for out in outputs.get(name, {}).values()]
                front = {net for net in registered if net}
                depth += 1
        if not found:
            print(f"  {chain}: FAIL, out_data reaches no bit of {port}")
            ok = False
            continue
        worst = max(found)
        print(f"  {chain} to {port}: {', '.join(str(d) for d in sorted(found))} register stages{'  FAIL over the limit' if worst > SAMPLE_LIMIT else ''}")
        ok &= worst <= SAMPLE_LIMIT
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--block", default=os.path.join(PROJECT, "build/tarn_tda/synth/tarn_tda.v"), help="synthesized netlist of tarn_tda")
    parser.add_argument("--partition", default=os.path.join(PROJECT, "build/tda_chain/synth/tda_chain.v"), help="synthesized netlist of tda_chain")
    parser.add_argument("--design", default="designs/tarn_tda.json", help="design description of the block, for its RTL and SRAMs")
    parser.add_argument("--rtl", default=PROJECT, help="root of the RTL files named in the design description")
    parser.add_argument("--build", default=os.path.join(PROJECT, "build", "scripts_checks", "latency"))
    args = parser.parse_args()
    start = time.time()
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)

    passed = simulate(build, os.path.abspath(args.rtl), args.design)

    print(f"sample path in the synthesized netlist (limit {SAMPLE_LIMIT})")
    for path in (args.block, args.partition):
        if not os.path.exists(path):
            print(f"  FAIL, {path} does not exist")
            passed = False
    if all(os.path.exists(path) for path in (args.block, args.partition)):
        try:
            passed &= stages(args.block, args.partition)
        except ChainError as error:
            print(f"  FAIL, {error}")
            passed = False

    print(f"run time {time.time() - start:.0f} s, build folder {build}")
    print("LATENCY PASS" if passed else "LATENCY FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
