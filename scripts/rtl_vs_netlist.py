#!/usr/bin/env python3
"""Lockstep Verilator co-simulation of the tda_chain RTL against its final netlist, from random legal stimulus."""

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
LIBERTY = os.path.join(PDK, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_MODELS = os.path.join(PDK, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
SRAMS = ["RM_IHPSG13_1P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
BENCH = os.path.join(PROJECT, "tests", "rtl_vs_netlist_tb.sv")
CLOCK_GATE = os.path.join(PROJECT, "tests", "rtl_vs_netlist_cells.sv")
TOP = "tda_chain"
NETLIST_TOP = "tda_chain_netlist"
THREADS = 4

# The bench compares from cycle 2, the first cycle in which the reset has acted on both sides.
COMPARE_FROM = 2


def fail(message):
    print(f"rtl_vs_netlist: {message}")
    print("RTL_VS_NETLIST FAIL")
    sys.exit(1)


def run_logged(command, log, **options):
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, **options).returncode
        except OSError as error:
            fail(f"{command[0]} could not be started: {error}")


def rtl_files(description):
    if description:
        with open(os.path.join(PROJECT, description)) as handle:
            return [os.path.join(PROJECT, name) for name in json.load(handle)["files"]]
    common = sorted(glob.glob(os.path.join(PROJECT, "rtl", "common", "*.sv")))
    chain = sorted(glob.glob(os.path.join(PROJECT, "rtl", "chain", "*.sv")))
    files = [path for path in common if os.path.basename(path) != "sram_256x32.sv"] + chain
    if not chain:
        fail("no RTL under rtl/chain")
    return files


def netlist_source(path, build):
    """The netlist to compare: a Verilog file as given, or one written from a database."""
    if path.endswith(".v") and os.path.exists(path):
        return path
    database = path if path.endswith(".odb") else os.path.splitext(path)[0] + ".odb"
    if not os.path.exists(database):
        fail(f"{path} does not exist")
    if database != path:
        print(f"{path} does not exist, so the netlist is written from {database}")
    netlist = os.path.join(build, "final_netlist.v")
    script = os.path.join(build, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(database)}\nwrite_verilog {netlist}\n")
    log = os.path.join(build, "write_netlist.log")
    if run_logged(["openroad", "-exit", "-no_init", "-threads", str(THREADS), script], log) or not os.path.exists(netlist):
        fail(f"write_verilog from {database} failed, see {log}")
    return netlist


def renamed_netlist(source, build):
    """Copy of the netlist with every module renamed, so that it can sit beside the RTL."""
    with open(source) as handle:
        text = handle.read()
    names = re.findall(r"^\s*module\s+(\\?\S+?)\s*[(;#]", text, flags=re.M)
    if TOP not in names:
        fail(f"{source} holds no module {TOP}")
    for name in names:
        new = NETLIST_TOP if name == TOP else f"{name}_netlist"
        text = re.sub(rf"^(\s*module\s+|\s*){re.escape(name)}(?=[\s(#;])", rf"\g<1>{new}", text, flags=re.M)
    path = os.path.join(build, "netlist.v")
    with open(path, "w") as handle:
        handle.write(text)
    cells = set(re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s", text, flags=re.M))
    return path, cells


def sram_models(description):
    if not description:
        return SRAMS
    with open(os.path.join(PROJECT, description)) as handle:
        macros = [name for name in json.load(handle)["macros"] if name.startswith("RM_IHPSG13_")]
    return [f"{name}.v" for name in macros] + ["RM_IHPSG13_1P_core_behavioral_bm_bist.v"]


def cell_models(build, used, srams):
    """Verilator models of the kit's cells from its Liberty, plus the clock gate that it leaves out."""
    path = os.path.join(build, "sg13g2_cells.v")
    log = os.path.join(build, "cells.log")
    if run_logged(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {path}"], log):
        fail(f"yosys could not read {LIBERTY}, see {log}")
    with open(path) as handle:
        modelled = set(re.findall(r"^module\s+(\w+)", handle.read(), flags=re.M))
    with open(CLOCK_GATE) as handle:
        modelled |= set(re.findall(r"^module\s+(\w+)", handle.read(), flags=re.M))
    modelled |= {os.path.splitext(name)[0] for name in srams}
    missing = sorted(used - modelled)
    if missing:
        fail(f"no model for {', '.join(missing)}")
    return [path, CLOCK_GATE]


def build_simulator(build, netlist, cells, srams, description):
    sources = cells + [os.path.join(SRAM_MODELS, name) for name in srams] + rtl_files(description) + [netlist, BENCH]
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", "rtl_vs_netlist_tb",
               "-DFUNCTIONAL", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
               "--Mdir", os.path.join(build, "obj"), "-o", "rtl_vs_netlist"] + sources
    log = os.path.join(build, "verilator.log")
    start = time.time()
    if run_logged(command, log):
        fail(f"Verilator build failed, see {log}")
    print(f"build {time.time() - start:.0f} s, log {log}")
    return os.path.join(build, "obj", "rtl_vs_netlist")


def run_seed(binary, build, seed, cycles):
    # Every register and memory word starts from a random value of its own, the same for a seed.
    command = [binary, f"+seed={seed}", f"+cycles={cycles}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    log = os.path.join(build, f"seed_{seed}.log")
    start = time.time()
    code = run_logged(command, log)
    with open(log) as handle:
        lines = handle.read().splitlines()
    return seed, code, lines, time.time() - start, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default=os.path.join(PROJECT, "build", TOP, "final", f"{TOP}.v"),
                        help="final netlist (.v) or database (.odb) of the partition")
    parser.add_argument("--design", help="design description of the partition, for its RTL and SRAM (default: rtl/common and rtl/chain)")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4])
    parser.add_argument("--cycles", type=int, default=200000)
    parser.add_argument("--build", default=os.path.join(PROJECT, "build", "rtl_vs_netlist"))
    args = parser.parse_args()
    start = time.time()

    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    source = netlist_source(os.path.abspath(args.netlist), build)
    netlist, used = renamed_netlist(source, build)
    srams = sram_models(args.design)
    cells = cell_models(build, used, srams)
    binary = build_simulator(build, netlist, cells, srams, args.design)
    print(f"RTL against {source}: {len(args.seeds)} seeds of {args.cycles} cycles")
    print("compared: out_data, out_valid, cfg_rdata, chain_active in every cycle from the reset's action on")
    print("not compared: scan_out, which the netlist drives from its scan chains and which is don't-care with scan_en at 0")

    # seeds, one process each
    failed = False
    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        results = list(pool.map(lambda seed: run_seed(binary, build, seed, args.cycles), args.seeds))
    for seed, code, lines, seconds, log in results:
        verdict = [line for line in lines if line.startswith(("PASS", "MISMATCH"))]
        cover = [line for line in lines if line.startswith("COVER")]
        expected = f"PASS seed {seed} compared {args.cycles - COMPARE_FROM}"
        if code == 0 and verdict == [expected]:
            print(f"seed {seed}: {args.cycles - COMPARE_FROM} cycles compared, PASS ({seconds:.0f} s)")
            if cover:
                print("  " + cover[0].split(" ", 3)[3])
            continue
        failed = True
        for line in verdict or lines[-5:]:
            print(f"seed {seed}: {line}")
        print(f"seed {seed}: FAIL (exit code {code}), log {log}")

    print(f"run time {time.time() - start:.0f} s, build folder {build}")
    print("RTL_VS_NETLIST FAIL" if failed else "RTL_VS_NETLIST PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
