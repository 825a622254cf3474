#!/usr/bin/env python3
"""Idle and full-load standard-cell power by unit, from the power runs of scripts/idle_power.py."""

import argparse
import collections
import os
import pathlib
import re
import sys

from unit_sizes import CLOCK_CELL, CLOCK_GATE, FLOP, UNITS, rst_table, shown

ROOT = pathlib.Path(__file__).resolve().parent.parent
PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
LIBERTY = [PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
           PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib",
           PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"]
LEVELS = ("tda_chain", "tarn_tda")
WINDOWS = ("idle", "full")
COPIES = {"tda_chain": 4, "tarn_tda": 1}
TOLERANCE = 0.001

CLOCK_GATES = "clock gates"
TREE_FREE = "clock tree, ungated"
TREE_GATED = "clock tree, behind gates"
UNATTRIBUTED = "unattributed"


def fail(message):
    print(f"idle_breakdown: FAIL {message}")
    sys.exit(1)


# liberty pin directions
def read_outputs(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        if not pathlib.Path(path).exists():
            fail(f"missing liberty file {shown(path)}")
        stack = []
        for line in open(path):
            opened = re.match(r'\s*(\w+)\s*\(\s*"?([^)"]*)"?\s*\)\s*\{', line)
            if opened:
                stack.append(opened.groups())
                if opened.group(1) == "cell":
                    outputs[opened.group(2)]
            elif "{" in line:
                stack.append(("", ""))
            direction = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if direction and direction.group(1) == "output":
                cell = next((name for group, name in stack if group == "cell"), None)
                pin = next((name for group, name in reversed(stack) if group in ("pin", "bus")), None)
                if cell and pin:
                    outputs[cell].add(re.sub(r"\[.*$", "", pin))
            for _ in range(line.count("}")):
                if stack:
                    stack.pop()
    if not outputs:
        fail("no output pins in the liberty files")
    return outputs


# netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_netlist(path):
    """Ports and instances of the one module of a written netlist."""
    if not pathlib.Path(path).exists():
        fail(f"missing netlist {shown(path)}")
    text = open(path).read()
    body = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*)^endmodule", text, re.S | re.M)
    if not body:
        fail(f"no module in {shown(path)}")
    name, _, statements = body.groups()
    ports = {}
    instances = {}
    for statement in statements.split(";"):
        tokens = [token.lstrip("\\") for token in TOKEN.findall(statement)]
        if not tokens:
            continue
        if tokens[0] in ("input", "output", "inout"):
            width = None
            if tokens[1] == "[":
                width = (int(tokens[2]), int(tokens[4]))
                tokens = tokens[:1] + tokens[6:]
            for port in tokens[1:]:
                if port == ",":
                    continue
                if width:
                    low, high = sorted(width)
                    for bit in range(low, high + 1):
                        ports[f"{port}[{bit}]"] = tokens[0]
                else:
                    ports[port] = tokens[0]
            continue
        if tokens[0] in ("wire", "assign"):
            if tokens[0] == "assign":
                fail(f"{shown(path)}: assign statements are not handled ({' '.join(tokens[:6])})")
            continue
        if len(tokens) < 3 or tokens[2] != "(":
            fail(f"{shown(path)}: unparsed statement {' '.join(tokens[:8])}")
        kind, instance = tokens[0], tokens[1]
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            depth = 0
            nets = []
            position += 2
            while position < len(tokens):
                token = tokens[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                elif token not in ("{", "}", ",") and "'" not in token:
                    nets.append(token)
                position += 1
            pins[pin] = nets
            position += 1
        instances[instance] = (kind, pins)
    return name, ports, instances


def unit_by_name(level, name):
    for prefix, unit in UNITS[level]:
        if prefix and (name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "[")):
            return unit
    # Flops keep their RTL names, own-level ones too, and so do the ties split off their reset pins.
    if "$_" in name:
        return UNITS[level][-1][1]
    return None


def attribute(level, netlist, outputs, macro_outputs):
    _, ports, instances = netlist
    drivers = {}
    sinks = collections.defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = None
    for instance, (kind, pins) in instances.items():
        known = outputs.get(kind, macro_outputs.get(kind))
        if known is None:
            if pins:
                fail(f"cell {kind} ({instance}) has no pin directions")
            continue
        for pin, nets in pins.items():
            for net in nets:
                if pin in known:
                    drivers[net] = instance
                else:
                    sinks[net].append((instance, pin))

    def output_nets(instance):
        kind, pins = instances[instance]
        known = outputs.get(kind, macro_outputs.get(kind, set()))
        return [net for pin, nets in pins.items() if pin in known for net in nets]

    def input_nets(instance):
        kind, pins = instances[instance]
        known = outputs.get(kind, macro_outputs.get(kind, set()))
        return [net for pin, nets in pins.items() if pin not in known for net in nets]

    # clock tree from the clock port
    row = {}
    how = {}
    clock_nets = set()
    gate_leaves = collections.defaultdict(list)
    free_clocked = set()
    pending = [("clk", None)]
    while pending:
        net, gate = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for instance, pin in sinks.get(net, []):
            kind = instances[instance][0]
            if CLOCK_GATE.match(kind) and pin == "CLK":
                row[instance] = CLOCK_GATES
                how[instance] = "clock tracing"
                if gate:
                    gate_leaves[gate].append(instance)
                pending += [(out, instance) for out in output_nets(instance)]
            elif CLOCK_CELL.match(kind):
                row[instance] = TREE_GATED if gate else TREE_FREE
                how[instance] = "clock tracing"
                pending += [(out, gate) for out in output_nets(instance)]
            else:
                if gate:
                    gate_leaves[gate].append(instance)
                else:
                    free_clocked.add(instance)
    if "clk" not in sinks:
        fail(f"{level}: the netlist has no clock port clk with loads")

    # units by name
    unit = {}
    for instance in instances:
        if instance in row:
            continue
        named = unit_by_name(level, instance)
        if named:
            unit[instance] = named
            row[instance] = named
            how[instance] = "name"

    # A clock gate takes the unit of the registers it clocks, so that its enable logic follows them.
    def gate_unit(gate, seen=()):
        votes = collections.Counter()
        for leaf in gate_leaves.get(gate, []):
            if leaf in gate_leaves and leaf not in seen:
                nested = gate_unit(leaf, seen + (gate,))
                if nested:
                    votes[nested] += 1
            elif leaf in unit:
                votes[unit[leaf]] += 1
        return votes.most_common(1)[0][0] if votes else None
    for instance in list(row):
        if row[instance] == CLOCK_GATES:
            found = gate_unit(instance)
            if found:
                unit[instance] = found

    # output cone first, then input cone, one level at a time
    order = {name: index for index, name in enumerate(u for _, u in UNITS[level])}
    def spread(step, label):
        frontier = [instance for instance in unit]
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for instance in frontier:
                for other in step(instance):
                    if other and other not in row:
                        votes[other][unit[instance]] += 1
            frontier = []
            for other, counter in votes.items():
                best = max(counter.items(), key=lambda item: (item[1], -order.get(item[0], 99)))[0]
                unit[other] = best
                row[other] = best
                how[other] = label
                frontier.append(other)

    def backward(instance):
        return [drivers.get(net) for net in input_nets(instance) if net not in clock_nets]

    def forward(instance):
        return [sink for net in output_nets(instance) if net not in clock_nets for sink, _ in sinks.get(net, [])]

    spread(backward, "output cone")
    spread(forward, "input cone")
    for instance in instances:
        if instance not in row:
            row[instance] = UNATTRIBUTED
            how[instance] = "none"
    return row, how, free_clocked


def read_power(path):
    if not pathlib.Path(path).exists():
        fail(f"missing power table {shown(path)}")
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        fail(f"{shown(path)}: no header line")
    power = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            power[fields[0]] = (fields[1], float(fields[5]))
        except ValueError:
            fail(f"{shown(path)}:{number}: unparsed line {line[:80]!r}")
    return power


def read_reference(path):
    """Figures of scripts/idle_power.py for the block: top and partition per window, in mW."""
    if not pathlib.Path(path).exists():
        fail(f"missing {shown(path)} (scripts/idle_power.py tarn_tda writes it)")
    text = open(path).read()
    figures = {}
    for window in WINDOWS:
        match = re.search(rf"^{window}\s.*top standard cells ([\d.]+) mW, u_chain_dl0 standard cells ([\d.]+) mW", text, re.M)
        if not match:
            fail(f"{shown(path)}: no {window} line")
        figures[window] = {"tarn_tda": float(match.group(1)), "tda_chain": float(match.group(2))}
    match = re.search(r"^idle ([\d.]+) mW / full ([\d.]+) mW", text, re.M)
    if not match:
        fail(f"{shown(path)}: no ratio line")
    figures["block"] = {"idle": float(match.group(1)), "full": float(match.group(2))}
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", default=str(ROOT / "build/signoff"),
                        help="folder of the idle_power_LEVEL_WINDOW runs (default build/signoff)")
    parser.add_argument("--reference", default=str(ROOT / "build/idle_power/tarn_tda.txt"),
                        help="summary of scripts/idle_power.py tarn_tda")
    parser.add_argument("--chain-netlist", default=str(ROOT / "build/tda_chain/final/tda_chain.v"))
    parser.add_argument("--top-netlist", default=str(ROOT / "build/tarn_tda/final/tarn_tda.v"))
    parser.add_argument("--liberty", nargs="+", default=[str(path) for path in LIBERTY])
    parser.add_argument("--label", default="", help="run name printed with the tables")
    parser.add_argument("--out", help="also write the tables to this file")
    arguments = parser.parse_args()

    outputs = read_outputs(arguments.liberty)
    netlists = {"tda_chain": read_netlist(arguments.chain_netlist), "tarn_tda": read_netlist(arguments.top_netlist)}
    for level, netlist in netlists.items():
        if netlist[0] != level:
            fail(f"the netlist given for {level} holds {netlist[0]}")
    # The top sees each partition as a macro, with the directions of the partition's own ports.
    macro_outputs = {"tda_chain": {re.sub(r"\[.*$", "", port) for port, direction in netlists["tda_chain"][1].items()
                                   if direction == "output"}}

    reference = read_reference(arguments.reference)
    power = {}
    for level in LEVELS:
        for window in WINDOWS:
            power[level, window] = read_power(pathlib.Path(arguments.power) / f"idle_power_{level}_{window}/power/instances.tsv")

    results = {}
    for level in LEVELS:
        instances = netlists[level][2]
        for window in WINDOWS:
            missing = [name for name, (kind, watts) in power[level, window].items()
                       if kind.startswith("sg13g2_") and watts > 0 and name not in instances]
            if missing:
                fail(f"{level} {window}: {len(missing)} powered cells of the power run are not in the netlist "
                     f"(first {missing[0]}), so netlist and power run differ")
        results[level] = attribute(level, netlists[level], outputs, macro_outputs)

    # sums by unit and by how each cell got its unit
    sums = {}
    methods = {}
    for level in LEVELS:
        row, how, free_clocked = results[level]
        rows = list(dict.fromkeys(u for _, u in UNITS[level])) + [CLOCK_GATES, TREE_FREE, TREE_GATED, UNATTRIBUTED]
        sums[level] = {name: collections.Counter() for name in rows}
        methods[level] = {key: collections.Counter() for key in ("name", "clock tracing", "output cone", "input cone", "none")}
        for instance, (kind, _) in netlists[level][2].items():
            if not kind.startswith("sg13g2_") or kind.startswith(("sg13g2_fill", "sg13g2_decap")):
                continue
            group = sums[level][row[instance]]
            method = methods[level][how[instance]]
            group["cells"] += 1
            group["flops"] += 1 if FLOP.match(kind) else 0
            group["free flops"] += 1 if FLOP.match(kind) and instance in free_clocked else 0
            group["by connectivity"] += 1 if how[instance] != "name" else 0
            method["cells"] += 1
            for window in WINDOWS:
                watts = power[level, window].get(instance, (kind, 0.0))[1] * 1e3
                group[window] += watts
                method[window] += watts

    # totals against scripts/idle_power.py
    total = {(level, window): sum(group[window] for group in sums[level].values()) for level in LEVELS for window in WINDOWS}
    checks = [(f"{level} {window}", total[level, window], reference[window][level]) for level in LEVELS for window in WINDOWS]
    checks += [(f"block {window}", total["tarn_tda", window] + 4 * total["tda_chain", window], reference["block"][window])
               for window in WINDOWS]
    for name, ours, theirs in checks:
        if theirs <= 0 or abs(ours - theirs) / theirs > TOLERANCE:
            fail(f"{name}: {ours:.4f} mW by unit, {theirs:.4f} mW in {shown(arguments.reference)} (limit 0.1%)")
    for level in LEVELS:
        unpowered = [name for name, (kind, _) in netlists[level][2].items()
                     if kind.startswith("sg13g2_") and name not in power[level, "idle"]]
        if unpowered:
            fail(f"{level}: {len(unpowered)} cells of the netlist are not in the power run (first {unpowered[0]})")

    label = f" ({arguments.label})" if arguments.label else ""
    out = []
    for level in LEVELS:
        table = []
        for name, group in sums[level].items():
            if not group["cells"]:
                continue
            table.append([name, f"{group['cells']:,}", f"{group['by connectivity']:,}", f"{group['flops']:,}",
                          f"{group['free flops']:,}", f"{group['idle']:.3f}", f"{group['full']:.3f}", percent(group)])
        overall = sum(sums[level].values(), collections.Counter())
        table.append(["total", f"{overall['cells']:,}", f"{overall['by connectivity']:,}", f"{overall['flops']:,}",
                      f"{overall['free flops']:,}", f"{overall['idle']:.3f}", f"{overall['full']:.3f}", percent(overall)])
        out.append(f"Standard-cell power of {level} by unit{label}, mW at the typical corner:\n")
        out.append(rst_table(["unit", "cells", "by connectivity", "flops", "on ungated clock", "idle", "full", "idle/full"],
                             table))
        out.append("")

        table = [[key, f"{value['cells']:,}", f"{value['idle']:.3f}", f"{100 * value['idle'] / overall['idle']:.1f}%",
                  f"{value['full']:.3f}", f"{100 * value['full'] / overall['full']:.1f}%"]
                 for key, value in methods[level].items()]
        out.append(f"How the cells of {level} were given a unit{label}:\n")
        out.append(rst_table(["attributed by", "cells", "idle mW", "of idle", "full mW", "of full"], table))
        out.append("")

        # clock-tree cells by the stem of their names (delaybuf, clkbuf_leaf, clk_far_buffer, ..)
        row, how, _ = results[level]
        stems = collections.defaultdict(collections.Counter)
        for instance, (kind, _) in netlists[level][2].items():
            if row[instance] not in (TREE_FREE, TREE_GATED):
                continue
            stem = re.match(r"^(.*?)_?(\d|$)", instance).group(1)
            group = stems[stem]
            group["cells"] += 1
            group["ungated"] += 1 if row[instance] == TREE_FREE else 0
            for window in WINDOWS:
                group[window] += power[level, window][instance][1] * 1e3
        table = [[stem, f"{group['cells']:,}", f"{group['ungated']:,}", f"{group['idle']:.3f}", f"{group['full']:.3f}"]
                 for stem, group in sorted(stems.items(), key=lambda item: -item[1]["idle"])]
        out.append(f"Clock-tree cells of {level} by name{label}:\n")
        out.append(rst_table(["name", "cells", "ungated", "idle mW", "full mW"], table))
        out.append("")

    # block, each partition row counted once per copy
    table = []
    block = {window: sum(COPIES[level] * total[level, window] for level in LEVELS) for window in WINDOWS}
    for level in LEVELS:
        for name, group in sums[level].items():
            if not group["cells"]:
                continue
            title = f"top: {name}" if level == "tarn_tda" else f"4 partitions: {name}"
            idle = COPIES[level] * group["idle"]
            full = COPIES[level] * group["full"]
            table.append([title, f"{idle:.3f}", f"{100 * idle / block['idle']:.1f}%", f"{full:.3f}",
                          f"{100 * full / block['full']:.1f}%"])
    table.sort(key=lambda line: -float(line[1]))
    table.append(["block", f"{block['idle']:.3f}", "100.0%", f"{block['full']:.3f}", "100.0%"])
    out.append(f"Block standard-cell power by unit{label}, mW, largest idle first, "
               f"idle/full {100 * block['idle'] / block['full']:.2f}%:\n")
    out.append(rst_table(["unit", "idle", "of idle", "full", "of full"], table))
    out.append("")
    for name, ours, theirs in checks:
        out.append(f"check {name}: {ours:.4f} mW by unit, {theirs:.4f} mW from idle_power.py")
    print("\n".join(out))
    if arguments.out:
        pathlib.Path(arguments.out).write_text("\n".join(out) + "\n")


def percent(group):
    return f"{100 * group['idle'] / group['full']:.1f}%" if group["full"] >= 0.0005 else "n/a"


if __name__ == "__main__":
    main()
