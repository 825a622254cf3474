#!/usr/bin/env python3
"""Runs one level's flow stages in order, each only when the content of its inputs changed.

A stage's key hashes its scripts, its settings array, its extra input files and the output of
the stage before it, and is stored beside its own output.
"""

import argparse
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CORES = os.environ.get("NUM_CORES", "4")

RTL = {
    "tda_chain": ["rtl/common/*.sv", "rtl/chain/*.sv"],
    "tarn_tda": ["rtl/common/*.sv", "rtl/chain/*.sv", "rtl/top/*.sv"],
}

# The single-SRAM derivative's levels build release 2.0's modules from their own file lists
# (designs/LEVEL.json). Their settings and scripts are release 2.0's, with the level's own folder
# looked up first and its settings.tcl read after the base level's.
DERIVATIVES = {
    "tda_chain_1k": {"base": "tda_chain"},
    "tarn_tda_1k": {"base": "tarn_tda", "partition": "tda_chain_1k"},
}
LEVELS = sorted(RTL) + sorted(DERIVATIVES)


def base_level(level):
    return DERIVATIVES[level]["base"] if level in DERIVATIVES else level


def partition_level(level):
    return DERIVATIVES.get(level, {}).get("partition", "tda_chain")


def rtl_files(level):
    if level in DERIVATIVES:
        with open(os.path.join(PROJECT, "designs", f"{level}.json")) as handle:
            return ["designs/" + level + ".json"] + json.load(handle)["files"]
    return [os.path.relpath(path, PROJECT) for pattern in RTL[level] for path in sorted(glob.glob(os.path.join(PROJECT, pattern)))]

# name, output, scripts, extra inputs; scripts are looked up in the level's folder first
# The last script of a stage is the one run; the others are sourced by it.
STAGES = [
    ("synth", "synth/{level}.v", ["synth.tcl", "config.mk"], ["{sdc}"]),
    ("floorplan", "2_floorplan.odb", ["open.tcl", "floorplan.tcl"], ["{macro_views}"]),
    ("macros", "3_macros.odb", ["open.tcl", "rows.tcl", "macros.tcl"], ["{macro_views}"]),
    ("pins", "4_pins.odb", ["open.tcl", "pins.tcl"], []),
    ("scan", "5_scan.odb", ["open.tcl", "scan.tcl"], []),
    ("pdn", "6_pdn.odb", ["open.tcl", "pdn.tcl"], []),
    ("global_place", "7_global_place.odb", ["open.tcl", "global_place.tcl"], ["{sdc}", "{macro_views}"]),
    ("stitch", "8_stitch.odb", ["open.tcl", "check_placed.tcl", "stitch.tcl"], ["{macro_views}"]),
    ("spares", "8_spares.odb", ["open.tcl", "spares.tcl"], ["{macro_views}"]),
    ("repair", "9_repair.odb", ["open.tcl", "repair.tcl"], ["{sdc}", "{macro_views}"]),
    ("detail_place", "10_detail_place.odb", ["open.tcl", "detail_place.tcl"], ["{macro_views}"]),
    ("timing", "11_timing.done", ["open.tcl", "timing.tcl"], ["{sdc}", "{macro_views}"]),
]
ABSTRACT = ("abstract", "12_abstract.done", ["open.tcl", "abstract.tcl"], ["{sdc}"])
# From the placed database to the routed one, the final files and the views from them
ROUTE = [
    ("cts", "13_cts.odb", ["corners.tcl", "ties.tcl", "clock_slots.tcl", "delay_chains.tcl", "cts.tcl"], ["{sdc}", "{sdc_shift}"]),
    ("global_route", "14_global_route.odb", ["corners.tcl", "diodes.tcl", "macro_diodes.tcl", "global_route.tcl"], ["{sdc}"]),
    ("detail_route", "15_detail_route.odb", ["corners.tcl", "detail_route.tcl"], ["{sdc}"]),
    ("eco", "16_eco.odb", ["corners.tcl", "eco.tcl"], ["{sdc}"]),
    ("final", "final/{level}.odb", ["corners.tcl", "final.tcl"], ["{sdc}"]),
    ("views", "17_views.done", ["routed_model.tcl", "views.tcl"], ["{sdc}"]),
]
# The top's tree and GDS also follow the partition's views and GDS. Its views are for hand-off.
# Every top stage that times the design keys on the partition's views: a top placed with an older
# partition's Liberty came out different from one placed with the new (runs D2 and C7).
TOP_ROUTE = [
    ("cts", "13_cts.odb", ["corners.tcl", "ties.tcl", "clock_slots.tcl", "delay_chains.tcl", "cts.tcl"], ["{sdc}", "{sdc_shift}", "{partition_views}"]),
    ("global_route", "14_global_route.odb", ["corners.tcl", "diodes.tcl", "macro_diodes.tcl", "global_route.tcl"], ["{sdc}", "{sdc_shift}", "{partition_views}"]),
    ("detail_route", "15_detail_route.odb", ["corners.tcl", "detail_route.tcl"], ["{sdc}", "{partition_views}"]),
    ("eco", "16_eco.odb", ["corners.tcl", "eco.tcl"], ["{sdc}", "{partition_views}"]),
    ("final", "final/{level}.odb", ["corners.tcl", "final.tcl"], ["{sdc}", "{partition_gds}", "{partition_views}"]),
    ("views", "17_views.done", ["routed_model.tcl", "views.tcl"], ["{sdc}", "{partition_views}"]),
]
ROUTES = {"tda_chain": ROUTE, "tarn_tda": TOP_ROUTE}
# Metal-only ECO on a copy of a released final database, then its final files and views
METAL_ECO = ("metal_eco", "16_metal_eco.odb", ["corners.tcl", "metal_eco.tcl"], ["{sdc}", "{patch}"])


def script_path(level, name):
    levels = [level] + ([base_level(level)] if level in DERIVATIVES else [])
    folders = [os.path.join(PROJECT, "flow", name) for name in levels] + [os.path.join(PROJECT, "flow", "common"), os.path.join(PROJECT, "flow")]
    for candidate in (os.path.join(folder, name) for folder in folders):
        if os.path.exists(candidate):
            return candidate
    sys.exit(f"stages: no script {name} for {level}")


def settings_lines(level, array):
    """The settings of one stage: each 'set ARRAY(KEY) VALUE', with the lines of a braced value."""
    levels = ([base_level(level)] if level in DERIVATIVES else []) + [level]
    pattern = re.compile(r"^\s*set\s+(%s)\(" % array)
    found, depth = [], 0
    for name in levels:
        with open(os.path.join(PROJECT, "flow", name, "settings.tcl")) as handle:
            for line in handle:
                if depth or pattern.match(line):
                    found.append(line.rstrip())
                    depth += line.count("{") - line.count("}")
    return found


def setting(level, array, key):
    value = ""
    for line in settings_lines(level, array):
        match = re.match(r"^\s*set\s+\w+\((\w+)\)\s+(.*)$", line)
        if match and match.group(1) == key:
            value = match.group(2).strip()
    return value


def digest_file(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


def extra_files(level, entries):
    found = []
    views = os.environ.get("PARTITION_VIEWS", "")
    for entry in entries:
        if entry == "{sdc}":
            found.append(setting(level, "design", "sdc"))
        elif entry == "{sdc_shift}":
            found.append(setting(level, "design", "sdc_shift"))
        elif entry == "{macro_views}":
            if views:
                found.extend(os.path.join(views, name) for name in ("tda_chain.lef", "tda_chain_slow.lib"))
        elif entry == "{partition_views}":
            found.extend(os.path.join(views, name) for name in ("tda_chain.lef", "tda_chain_slow.lib", "tda_chain_typ.lib", "tda_chain_fast.lib",
                                                                "tda_chain_slow_arrival.txt", "tda_chain_fast_arrival.txt"))
        elif entry == "{patch}":
            found.append(os.path.relpath(os.environ["PATCH"], PROJECT))
        elif entry == "{partition_gds}":
            found.append(os.path.join(os.path.dirname(views), "final", "tda_chain.gds"))
        else:
            found.append(entry)
    return [os.path.join(PROJECT, name) for name in found if name]


def stage_inputs(level, stage, previous):
    name, _, scripts, extras = stage
    inputs = {}
    for script in scripts:
        path = script_path(level, script)
        inputs[os.path.relpath(path, PROJECT)] = digest_file(path)
        # A derivative's own script may source the base level's script of the same name, and a
        # level's script the common one.
        with open(path) as handle:
            text = handle.read()
        for base in (os.path.join("flow", base_level(level), script), os.path.join("flow", "common", script)):
            if os.path.relpath(path, PROJECT) != base and base in text.replace("$::env(PROJECT_DIR)/", ""):
                inputs[base] = digest_file(os.path.join(PROJECT, base))
        # A level's own script also keys on the level's files that it sources by name.
        if os.path.relpath(path, PROJECT).startswith(os.path.join("flow", base_level(level)) + os.sep):
            for named in re.findall(r"flow/%s/[\w.]+\.tcl" % re.escape(base_level(level)), text):
                if named != os.path.relpath(path, PROJECT) and os.path.exists(os.path.join(PROJECT, named)):
                    inputs[named] = digest_file(os.path.join(PROJECT, named))
    for path in extra_files(level, extras):
        if not os.path.exists(path):
            sys.exit(f"stages: {name} needs {os.path.relpath(path, PROJECT)}, which does not exist")
        inputs[os.path.relpath(path, PROJECT)] = digest_file(path)
    if name == "synth":
        for path in rtl_files(level):
            inputs[path] = digest_file(os.path.join(PROJECT, path))
    arrays = ["design", name]
    settings = [line for array in arrays for line in settings_lines(level, array)]
    inputs["settings"] = hashlib.sha256("\n".join(settings).encode()).hexdigest()
    if previous:
        inputs["previous:" + os.path.basename(previous)] = digest_file(previous)
    return inputs


def run_logged(command, log, env):
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=PROJECT, env=env, stdout=handle, stderr=subprocess.STDOUT)
    elapsed = time.time() - start
    if result.returncode:
        with open(log) as handle:
            tail = handle.readlines()[-30:]
        sys.stdout.write("".join(tail))
        sys.exit(f"stages: failed, see {log}")
    return elapsed


def run_synth(level, design, build, env):
    work = os.path.join(build, "synth", "orfs")
    results = os.path.join(work, "results", "ihp-sg13g2", level, "base")
    for name in ("1_1_yosys_canonicalize.rtlil", "1_2_yosys.v"):
        if os.path.exists(os.path.join(results, name)):
            os.remove(os.path.join(results, name))
    command = [
        "make", "-C", FLOW_HOME,
        f"DESIGN_CONFIG={os.path.join(PROJECT, 'flow', level, 'config.mk')}",
        f"WORK_HOME={work}", f"NUM_CORES={CORES}",
        os.path.join(results, "1_2_yosys.v"),
    ]
    elapsed = run_logged(command, os.path.join(build, "synth", f"{level}.log"), env)
    shutil.copy(os.path.join(results, "1_2_yosys.v"), os.path.join(build, "synth", f"{design}.v"))
    reports = os.path.join(work, "reports", "ihp-sg13g2", level, "base")
    os.makedirs(os.path.join(build, "reports"), exist_ok=True)
    for name in ("synth_stat.txt", "synth_clock_gates.txt"):
        shutil.copy(os.path.join(reports, name), os.path.join(build, "reports", name))
    return elapsed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--to", help="last stage to run (default: timing, or views with --route)")
    parser.add_argument("--build", help="build folder (default: build/LEVEL)")
    parser.add_argument("--force", help="rerun from this stage even if its inputs are unchanged")
    parser.add_argument("--abstract", action="store_true", help="also write the abstract views")
    parser.add_argument("--route", action="store_true", help="go on to the routed database, the final files and their views")
    parser.add_argument("--partition", help="build folder of the partition whose views the block uses (default: build/tda_chain, or the derivative's)")
    parser.add_argument("--dry-run", action="store_true", help="say which stages would run, and run none")
    parser.add_argument("--metal-eco", metavar="PATCH", help="metal-only ECO of a released database with this patch, into --build")
    parser.add_argument("--start", help="released database for --metal-eco (default: build/LEVEL/final/LEVEL.odb)")
    args = parser.parse_args()
    if args.metal_eco and not args.build:
        parser.error("--metal-eco needs a --build folder of its own")

    level = args.level
    design = setting(level, "design", "top")
    build = os.path.abspath(args.build or os.path.join(PROJECT, "build", level))
    os.makedirs(build, exist_ok=True)
    route = ROUTES[base_level(level)]
    routed = args.route or any(name in [stage[0] for stage in route] for name in (args.to, args.force))
    if routed and args.abstract:
        parser.error("--abstract writes views of the placed database, and --route those of the routed one: choose one")
    stages = STAGES + (route if routed else []) + ([ABSTRACT] if args.abstract else [])
    previous = None
    if args.metal_eco:
        os.environ["PATCH"] = os.path.abspath(args.metal_eco)
        start = os.path.abspath(args.start or os.path.join(PROJECT, "build", level, "final", f"{design}.odb"))
        previous = os.path.join(build, "start", f"{design}.odb")
        os.makedirs(os.path.dirname(previous), exist_ok=True)
        if not os.path.exists(previous) or digest_file(previous) != digest_file(start):
            shutil.copy(start, previous)
        stages = [METAL_ECO] + [stage for stage in route if stage[0] in ("final", "views")]
    names = [stage[0] for stage in stages]
    last = names.index(args.to) if args.to else len(stages) - 1
    forced = names.index(args.force) if args.force else len(stages)

    env = dict(os.environ, PROJECT_DIR=PROJECT, LEVEL=level, BUILD_DIR=build, NUM_CORES=CORES)
    env.setdefault("QT_QPA_PLATFORM", "offscreen")
    if base_level(level) == "tarn_tda":
        partition = os.path.abspath(args.partition or os.path.join(PROJECT, "build", partition_level(level)))
        env["PARTITION_VIEWS"] = os.environ["PARTITION_VIEWS"] = os.path.join(partition, "views")
    if args.metal_eco:
        env["PATCH"] = os.environ["PATCH"]
    for index, stage in enumerate(stages[: last + 1]):
        name, output = stage[0], os.path.join(build, stage[1].format(level=design))
        os.makedirs(os.path.dirname(output), exist_ok=True)
        key_path = os.path.splitext(output)[0] + ".key"
        if args.dry_run and previous and not os.path.exists(previous):
            print(f"{name:13s} would run (after {os.path.basename(previous)})", flush=True)
            if name != "timing" and name != "abstract":
                previous = output
            continue
        inputs = stage_inputs(level, stage, previous if name != "abstract" else os.path.join(build, STAGES[-2][1]))
        stored = {}
        if os.path.exists(key_path):
            with open(key_path) as handle:
                stored = json.load(handle)
        if index < forced and os.path.exists(output) and stored == inputs:
            print(f"{name:13s} up to date")
        else:
            changed = sorted(k for k in set(inputs) | set(stored) if stored.get(k) != inputs.get(k)) if stored else ["no key"]
            if args.dry_run:
                print(f"{name:13s} would run ({', '.join(changed)})", flush=True)
                if name != "timing" and name != "abstract":
                    previous = output
                continue
            print(f"{name:13s} running ({', '.join(changed)})", flush=True)
            if os.path.exists(key_path):
                os.remove(key_path)
            if name == "synth":
                elapsed = run_synth(level, design, build, env)
            else:
                script = script_path(level, stage[2][-1])
                stage_env = dict(env, STAGE=name, INPUT=previous or "", OUTPUT=output)
                if name == "abstract":
                    stage_env["INPUT"] = os.path.join(build, STAGES[-2][1])
                command = ["openroad", "-exit", "-no_init", "-threads", CORES, script]
                elapsed = run_logged(command, os.path.splitext(output)[0] + ".log", stage_env)
                if output.endswith(".done"):
                    with open(output, "w") as handle:
                        handle.write(time.strftime("%Y-%m-%d %H:%M:%S\n"))
            with open(key_path, "w") as handle:
                json.dump(inputs, handle, indent=1, sort_keys=True)
            with open(os.path.join(build, "runtimes.txt"), "a") as handle:
                handle.write(f"{name} {elapsed:.0f} s\n")
            print(f"{name:13s} done in {elapsed:.0f} s", flush=True)
        if name != "timing" and name != "abstract":
            previous = output


if __name__ == "__main__":
    main()
