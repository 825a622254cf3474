#!/usr/bin/env python3
"""Pin, supply and clock tables of the integration notes, from the block's hand-off views."""

import argparse
import hashlib
import os
import re
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "tarn_tda"
PARTITION = "tda_chain"
CORNERS = ("slow", "typ", "fast")
CORNER_NAMES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SUPPLIES = ("VDD", "VSS")
SUPPLY_LAYER = "TopMetal2"
CLOCK = "clk"
PARTITIONS = 4

# One row per group of ports that share an edge, a layer and a budget, in the order of the notes.
ROWS = [
    ("clock and reset", ["clk"]),
    ("clock and reset", ["rst_n"]),
    ("fronthaul converter, samples and configuration", ["fh_rx_data[31:0]", "fh_rx_valid"]),
    ("fronthaul converter, samples and status", ["fh_tx_data[31:0]", "fh_tx_valid"]),
    ("antenna converter", ["ant_rx_data[31:0]", "ant_rx_valid"]),
    ("antenna converter", ["ant_tx_data[31:0]", "ant_tx_valid"]),
    ("VCXO steering word", ["vcxo_word[15:0]", "vcxo_update"]),
    ("straps", ["strap_unit_id[3:0]", "strap_carrier_en[1:0]"]),
    ("scan and test", ["scan_en", "test_mode", "scan_in[7:0]"]),
    ("scan and test", ["scan_out[7:0]"]),
]


class TableError(Exception):
    pass


def bits(spec):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", spec)
    if not match:
        return [spec]
    name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    return [f"{name}[{index}]" for index in range(high, low - 1, -1)]


# LEF
def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)\s*$", text, flags=re.M)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, flags=re.M)
    if not macro or not size:
        raise TableError(f"{path}: no MACRO or SIZE line")
    pins = {}
    for block in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, flags=re.M | re.S):
        name, body = block.group(1), block.group(2)
        direction = re.search(r"DIRECTION (\w+) ;", body)
        use = re.search(r"USE (\w+) ;", body)
        if not direction or not use:
            raise TableError(f"{path}: pin {name} has no DIRECTION or USE")
        shapes, layer = [], None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 6:
                    raise TableError(f"{path}: pin {name}: cannot read '{line.strip()}'")
                shapes.append((layer, *(float(value) for value in words[1:5])))
        if not shapes:
            raise TableError(f"{path}: pin {name} has no shape")
        pins[name] = {"direction": direction.group(1), "use": use.group(1), "shapes": shapes}
    declared = len(re.findall(r"^  PIN ", text, flags=re.M))
    if declared != len(pins):
        raise TableError(f"{path}: {declared} PIN lines but {len(pins)} pins read")
    antenna = len(re.findall(r"^\s*ANTENNA\w*", text, flags=re.M))
    return macro.group(1), float(size.group(1)), float(size.group(2)), pins, antenna


def edge_of(name, shape, width, height):
    layer, x1, y1, x2, y2 = shape
    if x1 == 0:
        return "west", (y1 + y2) / 2
    if x2 == width:
        return "east", (y1 + y2) / 2
    if y1 == 0:
        return "south", (x1 + x2) / 2
    if y2 == height:
        return "north", (x1 + x2) / 2
    raise TableError(f"pin {name}: shape {shape} is not on the block's boundary")


# SDC
def port_regex(patterns):
    parts = [re.escape(pattern).replace(r"\*", ".*") for pattern in patterns.split()]
    return re.compile("^(" + "|".join(parts) + ")$")


def read_sdc(path, pins):
    """Each port's max and min external delay, and the clock's period and uncertainty."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    groups, budgets, clock = {}, {}, {}
    for line_number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        where = f"{path}:{line_number}"
        if line.startswith("create_clock"):
            match = re.fullmatch(r"create_clock -name (\w+) -period ([\d.]+) \[get_ports (\w+)\]", line)
            if not match:
                raise TableError(f"{where}: cannot read '{line}'")
            clock["name"], clock["period"], clock["port"] = match.group(1), float(match.group(2)), match.group(3)
            continue
        if line.startswith("set_clock_uncertainty"):
            match = re.fullmatch(r"set_clock_uncertainty -(setup|hold) ([\d.]+) \[get_clocks \w+\]", line)
            if not match:
                raise TableError(f"{where}: cannot read '{line}'")
            clock[match.group(1)] = float(match.group(2))
            continue
        match = re.fullmatch(r"set (\w+) \[get_ports \{([^}]*)\}\]", line)
        if match:
            groups[match.group(1)] = match.group(2)
            continue
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = re.fullmatch(r"set_(input|output)_delay \{\*\}\$\w+ -(max|min) ([\d.]+) (.+)", line)
        if not match:
            raise TableError(f"{where}: cannot read '{line}'")
        kind, side, value, target = match.group(1), match.group(2), float(match.group(3)), match.group(4)
        named = re.fullmatch(r"\$(\w+)", target)
        listed = re.fullmatch(r"\[get_ports (?:\{([^}]*)\}|([^\s\[\]]+))\]", target)
        if named and named.group(1) in groups:
            patterns = groups[named.group(1)]
        elif listed:
            patterns = listed.group(1) or listed.group(2)
        else:
            raise TableError(f"{where}: cannot tell the ports of '{target}'")
        matched = [name for name in pins if port_regex(patterns).match(name)]
        if not matched:
            raise TableError(f"{where}: '{patterns}' matches no pin")
        for name in matched:
            if pins[name]["direction"].lower() != kind:
                raise TableError(f"{where}: {kind} delay on {pins[name]['direction'].lower()} pin {name}")
            key = (name, side)
            if key in budgets and budgets[key] != value:
                raise TableError(f"{where}: {name} gets a second {side} delay ({budgets[key]} and {value})")
            budgets[key] = value
    for item in ("name", "period", "setup", "hold"):
        if item not in clock:
            raise TableError(f"{path}: no clock {item}")
    return budgets, clock


# Liberty
def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    names = set(re.findall(r'\bpin\("([^"]+)"\)', text))
    block = re.search(r'pin\("' + CLOCK + r'"\) \{(.*?)\n    \}', text, flags=re.S)
    if not block:
        raise TableError(f"{path}: no {CLOCK} pin")
    figures = {}
    capacitance = re.search(r"capacitance : ([\d.]+);", block.group(1))
    if not capacitance:
        raise TableError(f"{path}: no capacitance on {CLOCK}")
    figures["capacitance"] = float(capacitance.group(1))
    for arc in re.finditer(r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(\"([\d.]+)\"\);\s*\}\s*"
                           r"cell_fall\(scalar\) \{\s*values\(\"([\d.]+)\"\);", block.group(1)):
        figures[arc.group(1)] = (float(arc.group(2)), float(arc.group(3)))
    if "min" not in figures or "max" not in figures:
        raise TableError(f"{path}: no min and max clock tree path on {CLOCK}")
    return names, figures


# netlist
def input_diodes(path):
    with open(path) as handle:
        text = handle.read()
    return {net.lstrip("\\").strip() for net in re.findall(r"sg13g2_antennanp\s+input_diode_\d+\s*\(\s*\.A\(\s*([^)]+?)\s*\)\s*\)", text)}


# manifest
def check_manifest(handoff, paths):
    manifest = os.path.join(handoff, "MANIFEST.txt")
    if not os.path.exists(manifest):
        raise TableError(f"{manifest} does not exist, so the views are no complete hand-off set")
    listed = {}
    with open(manifest) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 3:
                raise TableError(f"{manifest}: cannot read '{line.strip()}'")
            listed[words[2]] = words[0]
    for path in paths:
        relative = os.path.relpath(path, handoff)
        if relative not in listed:
            raise TableError(f"{relative} is not in {manifest}")
        if sha256(path) != listed[relative]:
            raise TableError(f"{relative} differs from its line in {manifest}")
    return listed


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# clock arrival on the final database
def measure_clock(database, handoff, corner, build):
    log = os.path.join(build, f"clock_{corner}.log")
    environment = dict(os.environ, PROJECT_DIR=PROJECT, PARTITION_VIEWS=os.path.abspath(os.path.join(handoff, PARTITION)),
                       CLOCK_CORNER=corner, CLOCK_DATABASE=os.path.abspath(database),
                       CLOCK_SPEF=os.path.abspath(os.path.join(handoff, TOP, f"{TOP}_{corner}.spef")))
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "4", os.path.join(PROJECT, "scripts", "clock_insertion.tcl")],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT, cwd=PROJECT, timeout=1800)
    with open(log) as handle:
        lines = handle.read().splitlines()
    registers = [line.split() for line in lines if line.startswith("registers ")]
    partitions = [float(line.split()[2]) for line in lines if line.startswith("partition ")]
    if result.returncode or len(registers) != 1 or len(partitions) != PARTITIONS:
        raise TableError(f"clock measurement at {corner} failed, see {log}")
    count, earliest, mean, latest = registers[0][1:]
    return {"registers": int(count), "earliest": float(earliest), "mean": float(mean), "latest": float(latest), "pins": partitions}


# tables
def grid(header, rows):
    """An RST grid table."""
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    lines = [rule, "| " + " | ".join(text.ljust(width) for text, width in zip(header, widths)) + " |", rule.replace("-", "=")]
    for row in rows:
        lines.append("| " + " | ".join(text.ljust(width) for text, width in zip(row, widths)) + " |")
        lines.append(rule)
    return lines


def budget_text(names, budgets, side):
    values = {budgets.get((name, side)) for name in names}
    if None in values:
        missing = [name for name in names if (name, side) not in budgets]
        raise TableError(f"no {side} delay for {', '.join(missing[:4])}")
    if len(values) != 1:
        raise TableError(f"{names[0]} and the ports beside it have different {side} delays {sorted(values)}")
    return values.pop()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", default=os.path.join(PROJECT, "build", "handoff"), help="folder that make views writes")
    parser.add_argument("--lef", help="the block's LEF, in place of the hand-off one")
    parser.add_argument("--database", default=os.path.join(PROJECT, "build", TOP, "final", f"{TOP}.odb"),
                        help="final database of the top that the hand-off set came from")
    parser.add_argument("--run", required=True, help="run name of the top's final database")
    parser.add_argument("--partition-run", required=True, help="run name of the partition's views")
    parser.add_argument("--build", default=os.path.join(PROJECT, "build", "integration"))
    parser.add_argument("--out", default=os.path.join(PROJECT, "doc", "integration_pins.rst"))
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    handoff = args.handoff
    views = os.path.join(handoff, TOP)
    lef = args.lef or os.path.join(views, f"{TOP}.lef")

    # pins of the abstract
    macro, width, height, pins, antenna_lines = read_lef(lef)
    if macro != TOP:
        raise TableError(f"{lef} holds {macro}, not {TOP}")
    expected = [name for _, specs in ROWS for spec in specs for name in bits(spec)]
    signals = [name for name, pin in pins.items() if pin["use"] in ("SIGNAL", "CLOCK")]
    missing = [name for name in expected if name not in pins]
    extra = [name for name in signals if name not in expected]
    if missing or extra:
        raise TableError(f"{lef}: {len(missing)} expected pins missing ({', '.join(missing[:6])}), "
                         f"{len(extra)} pins in no group ({', '.join(extra[:6])})")
    for supply in SUPPLIES:
        if supply not in pins:
            raise TableError(f"{lef}: no {supply} pin")

    func_sdc = os.path.join(views, f"{TOP}_func.sdc")
    shift_sdc = os.path.join(views, f"{TOP}_shift.sdc")
    func, func_clock = read_sdc(func_sdc, pins)
    shift, shift_clock = read_sdc(shift_sdc, pins)

    netlist = os.path.join(views, f"{TOP}.v")
    diodes = input_diodes(netlist)

    # pin rows
    pin_rows = []
    all_minimums = set()
    for interface, specs in ROWS:
        names = [name for spec in specs for name in bits(spec)]
        directions = {pins[name]["direction"].lower() for name in names}
        places = [edge_of(name, shape, width, height) for name in names for shape in pins[name]["shapes"]]
        layers = {shape[0] for name in names for shape in pins[name]["shapes"]}
        edges = {edge for edge, _ in places}
        if len(directions) != 1 or len(edges) != 1 or len(layers) != 1:
            raise TableError(f"{', '.join(specs)}: pins on {sorted(edges)}, {sorted(layers)}, {sorted(directions)}")
        direction, edge, layer = directions.pop(), edges.pop(), layers.pop()
        positions = sorted(position for _, position in places)
        axis = "y" if edge in ("west", "east") else "x"
        span = f"{axis} {positions[0]:.2f}" if len(positions) == 1 else f"{axis} {positions[0]:.2f} to {positions[-1]:.2f}"
        if names == [func_clock["port"]]:
            budget = f"clock, {func_clock['period']:g} / {shift_clock['period']:g} period"
        else:
            budget = f"{budget_text(names, func, 'max'):g} / {budget_text(names, shift, 'max'):g}"
            all_minimums.add(budget_text(names, func, "min"))
            all_minimums.add(budget_text(names, shift, "min"))
        protected = "n/a" if direction != "input" else f"{sum(name in diodes for name in names)} of {len(names)}"
        ports = ", ".join(f"``{spec}``" for spec in specs)
        pin_rows.append([interface, ports, "in" if direction == "input" else "out", edge, layer, str(len(names)), span, protected, budget])

    # supply straps
    supply_rows = []
    for supply in SUPPLIES:
        shapes = pins[supply]["shapes"]
        if {shape[0] for shape in shapes} != {SUPPLY_LAYER}:
            raise TableError(f"{lef}: {supply} has shapes off {SUPPLY_LAYER}")
        straps = sorted(shape for shape in shapes if shape[1] == 0 and shape[3] == width)
        ends = [shape for shape in shapes if shape not in straps]
        if not straps:
            raise TableError(f"{lef}: {supply} has no strap across the block")
        centres = [(shape[2] + shape[4]) / 2 for shape in straps]
        widths = {round(shape[4] - shape[2], 3) for shape in straps}
        pitches = {round(after - before, 3) for before, after in zip(centres, centres[1:])}
        fed = 0
        for centre in centres:
            at = [shape for shape in ends if (shape[2] + shape[4]) / 2 == centre]
            west = any(shape[1] == 0 for shape in at)
            east = any(shape[3] == width for shape in at)
            fed += west and east
        if fed != len(straps) or len(widths) != 1 or len(pitches) > 1:
            raise TableError(f"{lef}: {supply} straps are not all alike with a pin at both ends")
        supply_rows.append([supply, SUPPLY_LAYER, str(len(straps)), f"{widths.pop():g}", f"{pitches.pop():g}" if pitches else "n/a",
                            f"{centres[0]:.2f} to {centres[-1]:.2f}", f"x 0 and x {width:.2f}, {2 * len(straps)} pin ends"])

    # clock pin of each Liberty view
    liberty_rows = []
    for corner in CORNERS:
        path = os.path.join(views, f"{TOP}_{corner}.lib")
        names, figures = read_liberty(path)
        if names != set(pins):
            raise TableError(f"{path}: its pins differ from the LEF's ({len(names ^ set(pins))} names)")
        liberty_rows.append([CORNER_NAMES[corner], f"{figures['capacitance'] * 1000:.1f}",
                             "{:.3f} / {:.3f}".format(*figures["min"]), "{:.3f} / {:.3f}".format(*figures["max"])])

    # the views must be the hand-off set, and the database the one that made it
    used = [lef, func_sdc, shift_sdc, netlist] + [os.path.join(views, f"{TOP}_{corner}{kind}") for corner in CORNERS for kind in (".lib", ".spef")]
    used += [os.path.join(handoff, PARTITION, f"{PARTITION}_{corner}.lib") for corner in CORNERS]
    listed = check_manifest(handoff, used)
    gds = os.path.join(os.path.dirname(args.database), f"{TOP}.gds")
    if not os.path.exists(args.database) or not os.path.exists(gds) or sha256(gds) != listed.get(f"{TOP}/{TOP}.gds"):
        raise TableError(f"{args.database} is not the database whose GDS is in the hand-off set")

    # clock arrival
    arrival_rows = []
    for corner in CORNERS:
        measured = measure_clock(args.database, handoff, corner, args.build)
        _, partition_figures = read_liberty(os.path.join(handoff, PARTITION, f"{PARTITION}_{corner}.lib"))
        insertion = (sum(partition_figures["min"]) + sum(partition_figures["max"])) / 4
        partition_mean = sum(measured["pins"]) / len(measured["pins"]) + insertion
        arrival_rows.append([CORNER_NAMES[corner], f"{min(measured['pins']):.3f} to {max(measured['pins']):.3f}", f"{insertion:.3f}",
                             f"{partition_mean:.3f}", f"{measured['earliest']:.3f} / {measured['mean']:.3f} / {measured['latest']:.3f}",
                             f"{measured['mean'] - partition_mean:+.3f}", str(measured["registers"])])

    # document
    short = listed[f"{TOP}/{TOP}.lef"][:12]
    lines = [f".. Generated by scripts/pin_table.py from the hand-off views of run {args.run} (make pin-table). Do not edit.", ""]
    lines += [".. pins", ""]
    lines += [f".. table:: Pins of ``{TOP}`` by interface, from its LEF (run {args.run}, sha256 {short}...)", ""]
    table = grid(["interface", "ports", "dir", "edge", "layer", "pins", "place (um)", "input diodes", "budget func / shift (ns)"], pin_rows)
    lines += ["   " + line for line in table] + [""]
    minimum = f"is {all_minimums.pop():g} ns on every port" if len(all_minimums) == 1 else f"takes the values {sorted(all_minimums)} ns"
    lines += [f"The block is {width:.2f} x {height:.2f} um. Each budget is the external delay of the SDC of that mode, "
              f"counted from the mean clock arrival at the block's registers. The minimum external delay {minimum}. "
              f"The func clock has {func_clock['setup']:g} ns setup and {func_clock['hold']:g} ns hold uncertainty. "
              + ("The LEF states no antenna value." if not antenna_lines else f"The LEF holds {antenna_lines} antenna lines."), ""]
    lines += [".. supplies", ""]
    lines += [f".. table:: Supply straps of ``{TOP}``, from its LEF (run {args.run})", ""]
    lines += ["   " + line for line in grid(["net", "layer", "straps", "width (um)", "pitch (um)", "centres, y (um)", "pins"], supply_rows)] + [""]
    lines += [".. clock", ""]
    lines += [f".. table:: The ``{CLOCK}`` pin in the Liberty views (run {args.run}), rise / fall in ns", ""]
    lines += ["   " + line for line in grid(["corner", "capacitance (fF)", "min clock tree path", "max clock tree path"], liberty_rows)] + [""]
    lines += [f".. table:: Clock arrival after the ``{CLOCK}`` pin on the final database of run {args.run}, "
              f"with the partition's views of run {args.partition_run}, in ns", ""]
    lines += ["   " + line for line in grid(["corner", "partition clk pins", "partition insertion", "partition registers, mean",
                                              "own registers, first / mean / last", "own minus partition", "own registers"],
                                             arrival_rows)] + [""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"pin_table: {len(expected)} signal pins in {len(ROWS)} groups, {len(SUPPLIES)} supplies, "
          f"{len(CORNERS)} corners measured; wrote {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (TableError, OSError, subprocess.TimeoutExpired) as error:
        print(f"pin_table: FAIL {error}")
        sys.exit(1)
