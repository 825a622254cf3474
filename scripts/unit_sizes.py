#!/usr/bin/env python3
"""Cells and area per unit from a hierarchical synthesis, and cell classes of the final databases."""

import argparse
import collections
import json
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
STDCELL_LIB = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
LEVELS = ("tda_chain", "tarn_tda")
COPIES = {"tda_chain": 4, "tarn_tda": 1}
ESTIMATE = {"tda_chain": 18000, "tarn_tda": 13000}
ESTIMATE_BLOCK = 85000

# Units by instance path, longest prefix first. A path module's own cells (a load strobe, the up
# phase register) go with its rotator.
UNITS = {
    "tda_chain": [
        ("u_down_path.u_rotator", "down rotator"),
        ("u_down_path.u_decimator", "decimator"),
        ("u_down_path", "down rotator"),
        ("u_gate", "gate"),
        ("u_delay_line", "delay line"),
        ("u_up_path.u_interpolator", "interpolator"),
        ("u_up_path.u_rotator", "up rotator"),
        ("u_up_path", "up rotator"),
        ("u_control", "control"),
        ("", "pin registers and output stage"),
    ],
    "tarn_tda": [
        ("u_port_stage", "port stage"),
        ("u_downlink_sum", "downlink sum"),
        ("u_uplink_sum", "uplink sum"),
        ("u_frame_timer", "frame timer"),
        ("u_correlator", "pilot correlator"),
        ("u_acquisition", "frame acquisition"),
        ("u_pi_filter", "PI filter"),
        ("u_sequencer", "event sequencer"),
        ("u_parser", "configuration parser"),
        ("u_status", "status sender"),
        ("g_distribution", "chain distribution (4)"),
        ("u_registers", "registers"),
        ("u_reset", "reset"),
        ("", "top glue"),
    ],
}
CLOCK_GATES = "clock gates"
TIES = "ties and buffers"

FLOP = re.compile(r"^sg13g2_(s?df|dl[hl])")
CLOCK_GATE = re.compile(r"^sg13g2_(s?lgcp)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_")
# cells that the clock tree is built of, the delay cells of its rebuilt delay chains included
CLOCK_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate)")
SYNTH_NAME = re.compile(r"^_\d+_$")


def fail(message):
    print(f"unit_sizes: FAIL {message}")
    sys.exit(1)


def unit_of(level, path):
    for prefix, unit in UNITS[level]:
        if not prefix or path == prefix or path.startswith(prefix + ".") or path.startswith(prefix + "["):
            return unit
    return UNITS[level][-1][1]


def unit_rows(level):
    rows = []
    for _, unit in UNITS[level]:
        if unit not in rows:
            rows.append(unit)
    return rows + [CLOCK_GATES, TIES]


def read_areas(path):
    areas = {}
    cell = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
        if match and cell and cell not in areas:
            areas[cell] = float(match.group(1))
    if not areas:
        fail(f"no cell areas in {path}")
    return areas


def read_modules(path):
    """Instances of each module of a Yosys netlist: {module: [(cell type, instance name)]}."""
    modules = {}
    current = None
    header = re.compile(r"^module\s+(\\\S+|[\w$]+)\s*\(")
    instance = re.compile(r"^\s+(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
    for line in open(path):
        match = header.match(line)
        if match:
            current = match.group(1).lstrip("\\")
            modules[current] = []
            continue
        if line.startswith("endmodule"):
            current = None
            continue
        match = instance.match(line)
        if match and current is not None:
            kind, name = (token.lstrip("\\").rstrip() for token in match.groups())
            if kind not in ("module", "assign", "wire", "input", "output"):
                modules[current].append((kind, name))
    if not modules:
        fail(f"no modules in {path}")
    return modules


def cells_by_path(modules, top):
    """Every library cell of the design as (instance path of its module, cell type, name)."""
    found = []
    stack = [(top, "")]
    while stack:
        module, path = stack.pop()
        for kind, name in modules[module]:
            if kind in modules:
                stack.append((kind, f"{path}.{name}" if path else name))
            else:
                found.append((path, kind, name))
    return found


def synthesized_table(level, netlist, areas):
    modules = read_modules(netlist)
    if level not in modules:
        fail(f"{netlist} has no module {level}")
    table = collections.OrderedDict((row, {"cells": 0, "flops": 0, "area": 0.0}) for row in unit_rows(level))
    macros = collections.Counter()
    for path, kind, _ in cells_by_path(modules, level):
        if not kind.startswith("sg13g2_"):
            macros[kind] += 1
            continue
        if kind not in areas:
            fail(f"{netlist}: cell {kind} has no area in the liberty file")
        own_level = unit_of(level, path) == UNITS[level][-1][1]
        if CLOCK_GATE.match(kind):
            row = CLOCK_GATES
        elif TIE.match(kind) or (own_level and kind.startswith("sg13g2_buf")):
            row = TIES
        else:
            row = unit_of(level, path)
        table[row]["cells"] += 1
        table[row]["flops"] += 1 if FLOP.match(kind) else 0
        table[row]["area"] += areas[kind]
    return table, macros


def flat_count(netlist, areas):
    modules = read_modules(netlist)
    cells = [kind for module in modules.values() for kind, _ in module if kind.startswith("sg13g2_")]
    return len(cells), sum(areas[kind] for kind in cells), sum(1 for kind in cells if FLOP.match(kind))


def shown(path):
    path = pathlib.Path(path).absolute()
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def run_logged(command, log, env):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        tail = open(log).read().splitlines()[-20:]
        print("\n".join(tail))
        fail(f"{' '.join(map(str, command[:4]))} ... failed, see {log}")


def hierarchical_synthesis(level, build, cores):
    work = build / "hier" / level
    results = work / "results/ihp-sg13g2" / level / "base"
    for name in ("1_1_yosys_canonicalize.rtlil", "1_2_yosys.v"):
        (results / name).unlink(missing_ok=True)
    work.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, PROJECT_DIR=str(ROOT), LEVEL=level, NUM_CORES=str(cores))
    command = ["make", "-C", str(FLOW_HOME), f"DESIGN_CONFIG={ROOT / 'flow' / level / 'config.mk'}",
               f"WORK_HOME={work}", f"NUM_CORES={cores}", "SYNTH_HIERARCHICAL=1", "SYNTH_MINIMUM_KEEP_SIZE=0",
               str(results / "1_2_yosys.v")]
    print(f"unit_sizes: hierarchical synthesis of {level} in {shown(work)}", flush=True)
    run_logged(command, work / "synth.log", env)
    return results / "1_2_yosys.v"


def flat_synthesis(level, build, cores):
    folder = build / "flat" / level
    env = dict(os.environ, NUM_CORES=str(cores))
    command = [sys.executable, str(ROOT / "flow/stages.py"), level, "--to", "synth", "--build", str(folder)]
    print(f"unit_sizes: flat synthesis of {level} in {shown(folder)}", flush=True)
    folder.mkdir(parents=True, exist_ok=True)
    run_logged(command, folder / "stages.log", env)
    return folder / "synth" / f"{level}.v"


# Placed and routed classes
# This part runs inside 'openroad -python', which passes the database on the command line.
PLACED_CLASSES = ["flops (scan)", "clock gates", "logic", "timing and repair buffers", "clock-tree buffers",
                  "hold buffers and delay cells", "antenna diodes", "ties"]


def placed_classes(odb_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, str(odb_path))
    block = database.getChip().getBlock()
    counts = {name: {"cells": 0, "area": 0.0} for name in PLACED_CLASSES}
    skipped = collections.Counter()
    macros = collections.Counter()
    scan = 0
    unit = block.getDbUnitsPerMicron()
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getName()
        kind_type = master.getType()
        if kind_type == "BLOCK":
            macros[kind] += 1
            continue
        if kind_type in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP") or re.search(r"fill|decap|tap", kind):
            skipped[kind_type] += 1
            continue
        name = inst.getName()
        if kind_type == "CORE_ANTENNACELL" or "antenna" in kind:
            group = "antenna diodes"
        elif TIE.match(kind):
            group = "ties"
        elif CLOCK_GATE.match(kind):
            group = "clock gates"
        elif FLOP.match(kind):
            group = "flops (scan)"
            scan += 1 if kind.startswith("sg13g2_sdf") else 0
        elif CLOCK_CELL.match(kind) and on_clock_net(inst):
            group = "clock-tree buffers"
        elif kind.startswith("sg13g2_dlygate") or name.startswith("hold"):
            group = "hold buffers and delay cells"
        elif BUFFER.match(kind) and not SYNTH_NAME.match(name):
            group = "timing and repair buffers"
        else:
            group = "logic"
        counts[group]["cells"] += 1
        counts[group]["area"] += master.getWidth() * master.getHeight() / unit / unit
    return {"classes": counts, "scan_flops": scan, "macros": dict(macros), "skipped": dict(skipped),
            "design": block.getName()}


def on_clock_net(inst):
    for term in inst.getITerms():
        net = term.getNet()
        if net is not None and term.isInputSignal() and net.getSigType() == "CLOCK":
            return True
    return False


def placed_counts(odb_path, build):
    out = build / f"placed_{pathlib.Path(odb_path).stem}.json"
    log = build / f"placed_{pathlib.Path(odb_path).stem}.log"
    command = ["openroad", "-python", "-exit", str(pathlib.Path(__file__).resolve()),
               "--count-odb", str(odb_path), "--json", str(out)]
    env = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    out.unlink(missing_ok=True)
    run_logged(command, log, env)
    if not out.exists():
        fail(f"openroad wrote no counts for {odb_path} (see {log})")
    return json.loads(out.read_text())


# RST tables
def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def number(value):
    return f"{value:,.0f}"


def signed(value):
    return f"{value:+,.0f}"


def revision():
    """Last commit that changed the RTL or the synthesis settings, and whether the checkout differs from it."""
    sources = ["rtl", "flow/synth.tcl", "flow/tda_chain/config.mk", "flow/tarn_tda/config.mk"]
    last = subprocess.run(["git", "log", "-1", "--format=%h", "--", *sources], cwd=ROOT, capture_output=True,
                          text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", *sources], cwd=ROOT, capture_output=True, text=True).stdout
    if not last:
        fail("git gives no commit for the RTL")
    return last + (" with local changes" if dirty.strip() else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build/h_analysis"), help="work folder (default build/h_analysis)")
    parser.add_argument("--chain-odb", default=str(ROOT / "build/tda_chain/final/tda_chain.odb"))
    parser.add_argument("--top-odb", default=str(ROOT / "build/tarn_tda/final/tarn_tda.odb"))
    parser.add_argument("--liberty", default=str(STDCELL_LIB), help="cell areas (the flow's slow corner)")
    parser.add_argument("--reuse", action="store_true", help="take the netlists already in the work folder")
    parser.add_argument("--chain-run", default="", help="run name of the partition's final database")
    parser.add_argument("--top-run", default="", help="run name of the top's final database")
    parser.add_argument("-j", type=int, default=4, help="threads for synthesis (at most 4)")
    parser.add_argument("--count-odb", help=argparse.SUPPRESS)
    parser.add_argument("--json", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.count_odb:
        pathlib.Path(arguments.json).write_text(json.dumps(placed_classes(arguments.count_odb), indent=1))
        return

    build = pathlib.Path(arguments.build).absolute()
    build.mkdir(parents=True, exist_ok=True)
    cores = min(arguments.j, 4)
    areas = read_areas(arguments.liberty)
    odbs = {"tda_chain": pathlib.Path(arguments.chain_odb).absolute(), "tarn_tda": pathlib.Path(arguments.top_odb).absolute()}
    for level, path in odbs.items():
        if not path.exists():
            fail(f"missing final database of {level}: {shown(path)}")
    rtl = revision()
    print(f"unit_sizes: RTL and synthesis settings as of {rtl}")

    # synthesis, kept hierarchy and flat
    synthesized = {}
    for level in LEVELS:
        hier = build / "hier" / level / "results/ihp-sg13g2" / level / "base/1_2_yosys.v"
        flat = build / "flat" / level / "synth" / f"{level}.v"
        if not arguments.reuse:
            hier = hierarchical_synthesis(level, build, cores)
            flat = flat_synthesis(level, build, cores)
        for path in (hier, flat):
            if not path.exists():
                fail(f"missing netlist {shown(path)}")
        table, macros = synthesized_table(level, hier, areas)
        synthesized[level] = {"table": table, "macros": macros, "flat": flat_count(flat, areas)}

    # final databases
    placed = {level: placed_counts(odbs[level], build) for level in LEVELS}
    for level in LEVELS:
        if placed[level]["design"] != level:
            fail(f"{shown(odbs[level])} holds {placed[level]['design']}, not {level}")

    runs = {"tda_chain": arguments.chain_run, "tarn_tda": arguments.top_run}
    label = f" ({' and '.join(run for run in runs.values() if run)})" if any(runs.values()) else ""
    out = []
    for level in LEVELS:
        table = synthesized[level]["table"]
        cells = sum(row["cells"] for row in table.values())
        flops = sum(row["flops"] for row in table.values())
        area = sum(row["area"] for row in table.values())
        flat_cells, flat_area, flat_flops = synthesized[level]["flat"]
        rows = [[unit, number(row["cells"]), number(row["flops"]), number(row["area"])] for unit, row in table.items()]
        rows.append(["total, units kept", number(cells), number(flops), number(area)])
        rows.append(["total, flat (the flow's own)", number(flat_cells), number(flat_flops), number(flat_area)])
        rows.append(["kept minus flat", signed(cells - flat_cells), signed(flops - flat_flops), signed(area - flat_area)])
        macros = ", ".join(f"{count} x {name}" for name, count in sorted(synthesized[level]["macros"].items()))
        out.append(f"{level} synthesized from {rtl}, macros left out ({macros}):\n")
        out.append(rst_table(["unit", "cells", "flops", "area (um2)"], rows))
        out.append("")

    for level in LEVELS:
        classes = placed[level]["classes"]
        total = sum(entry["cells"] for entry in classes.values())
        rows = [[name, number(entry["cells"]), number(entry["area"])] for name, entry in classes.items()]
        rows.append(["total", number(total), number(sum(entry["area"] for entry in classes.values()))])
        macros = ", ".join(f"{count} x {name}" for name, count in sorted(placed[level]["macros"].items()))
        run = f" ({runs[level]})" if runs[level] else ""
        out.append(f"{level} placed and routed, {shown(odbs[level])}{run}, without fill, "
                   f"{placed[level]['scan_flops']} scan flops, macros {macros}:\n")
        out.append(rst_table(["class", "cells", "area (um2)"], rows))
        out.append("")

    # totals against the estimate
    rows = []
    block = collections.Counter()
    for level in LEVELS:
        copies = COPIES[level]
        flat_cells = synthesized[level]["flat"][0]
        kept = sum(row["cells"] for row in synthesized[level]["table"].values())
        final = sum(entry["cells"] for entry in placed[level]["classes"].values())
        rows.append([f"{level} (x{copies})" if copies > 1 else level, number(ESTIMATE[level]), number(flat_cells),
                     number(kept), number(final)])
        block.update({"estimate": copies * ESTIMATE[level], "flat": copies * flat_cells, "kept": copies * kept,
                      "final": copies * final})
    rows.append(["block", number(ESTIMATE_BLOCK), number(block["flat"]), number(block["kept"]), number(block["final"])])
    out.append(f"Cells against the estimate, synthesized from {rtl}, placed and routed{label}:\n")
    out.append(rst_table(["level", "estimate", "synthesized flat", "synthesized, units kept", "placed and routed"], rows))
    out.append("")

    # where the placed count departs from the estimate
    added = ["ties", "hold buffers and delay cells", "clock-tree buffers", "timing and repair buffers", "antenna diodes"]
    function = ["flops (scan)", "clock gates", "logic"]
    def cells(level, names):
        return sum(placed[level]["classes"][name]["cells"] for name in names)
    def line(title, values, sign=False):
        values = values + [sum(COPIES[level] * value for level, value in zip(LEVELS, values))]
        return [title] + [signed(value) if sign else number(value) for value in values]
    rows = [line(name, [cells(level, [name]) for level in LEVELS]) for name in function + added]
    rows.append(line("function cells (flops, gates, logic)", [cells(level, function) for level in LEVELS]))
    rows.append(line("added by the physical flow", [cells(level, added) for level in LEVELS]))
    rows.append(line("estimate", [ESTIMATE[level] for level in LEVELS]))
    rows.append(line("placed minus the estimate", [cells(level, function + added) - ESTIMATE[level] for level in LEVELS], True))
    rows.append(line("function cells minus the estimate", [cells(level, function) - ESTIMATE[level] for level in LEVELS], True))
    out.append(f"Placed cells by class against the estimate{label}:\n")
    out.append(rst_table(["class", "tda_chain", "tarn_tda", "block (4 + 1)"], rows))
    print("\n".join(out))
    (build / "unit_sizes.txt").write_text("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
