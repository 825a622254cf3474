#!/usr/bin/env python3
"""Mask list of a metal-only ECO: the GDS layers that differ between two layouts of one top cell."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

try:
    import klayout.db as kdb
except ImportError:
    kdb = None

ROUTING_LAYERS = {
    "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
    "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2",
}

LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"

SUMMARY_ROW = re.compile(r"^(\d+)/(\d+)\s+(\d+)/(\d+)\s+(\d+)(?:\s*/\s*(\d+))?$")
SUMMARY_FIXED = (
    re.compile(r"^Result summary \(layers without differences are not shown\):$"),
    re.compile(r"^Layer\s+Output\s+Differences \((hierarchical/flat count|shape count)\)$"),
    re.compile(r"^-+$"),
)


class Failure(Exception):
    pass


def layer_names(pdk_root):
    path = os.path.join(pdk_root, LAYER_PROPERTIES)
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the kit's layer map: {error}")
    names = {}
    for entry in tree.getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source.strip()) if source else None
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name.strip()
    if not names:
        raise Failure(f"no layer names in {path}")
    return names


def routing(name):
    return name is not None and name.split(".")[0] in ROUTING_LAYERS


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_layout(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    return layout


def layer_keys(layout):
    return {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes()}


def cell_digest(cell, keys):
    digest = hashlib.sha256()
    for index, key in sorted(keys.items(), key=lambda item: item[1]):
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            digest.update(f"{key}\n".encode())
            digest.update("\n".join(shapes).encode())
    digest.update("\n".join(sorted(instance_key(instance) for instance in cell.each_inst())).encode())
    return digest.hexdigest()


def instance_key(instance):
    text = f"{instance.cell.name} {instance.cplx_trans}"
    if instance.is_regular_array():
        text += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
    if instance.has_prop_id():
        text += f" props={instance.properties()}"
    return text


def base_drawing(cell, keys, names):
    """Layers outside the routing set on which the cell or its children draw."""
    return sorted(key for index, key in keys.items()
                  if not routing(names.get(key)) and not cell.bbox(index).empty())


def top_texts(top, keys):
    texts = {}
    for index, key in keys.items():
        found = Counter(str(shape.text) for shape in top.shapes(index).each(kdb.Shapes.STexts))
        if found:
            texts[key] = found
    return texts


def tool_version():
    try:
        result = subprocess.run(["strmxor", "--version"], capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"strmxor --version: {error}")
    words = result.stdout.split()
    if result.returncode != 0 or not words:
        raise Failure("strmxor --version gave no version")
    return "strmxor " + words[0]


def run_xor(old, new, top, threads, tile, output, timeout):
    # KLayout calls its hierarchical XOR (-u) experimental, so --tile gives the flat tiled XOR as a cross-check.
    # Without -l, strmxor would skip a layer that is missing from one file.
    command = ["strmxor", "-l", "-n", str(threads), "-ta", top, "-tb", top]
    command += ["-p", str(tile), "-m"] if tile else ["-u"]
    command += [old, new, output]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise Failure("strmxor is not installed")
    except subprocess.TimeoutExpired:
        raise Failure(f"strmxor did not finish within {timeout} s")

    if result.stderr.strip():
        raise Failure(f"strmxor wrote to stderr: {result.stderr.strip().splitlines()[0]}")
    lines = [line.strip() for line in result.stdout.splitlines() if line.strip()]
    if result.returncode == 0 and lines == ["No differences found"]:
        return {}
    if result.returncode != 1:
        raise Failure(f"strmxor exit status {result.returncode}: {' '.join(lines[:3])}")

    # with differences: a fixed header, then one row per layer
    counts = {}
    for number, line in enumerate(lines):
        if number < len(SUMMARY_FIXED):
            if not SUMMARY_FIXED[number].match(line):
                raise Failure(f"unparsed strmxor line: {line}")
            continue
        match = SUMMARY_ROW.match(line)
        if not match or match.group(1, 2) != match.group(3, 4):
            raise Failure(f"unparsed strmxor line: {line}")
        flat = int(match.group(6) or match.group(5))
        counts[(int(match.group(1)), int(match.group(2)))] = flat
    if not counts:
        raise Failure("strmxor reported differences but listed no layer")
    return counts


def difference_areas(path):
    layout = read_layout(path)
    top = layout.top_cells()
    if len(top) != 1:
        raise Failure(f"{len(top)} top cells in the XOR result")
    areas = {}
    for index, key in layer_keys(layout).items():
        region = kdb.Region(top[0].begin_shapes_rec(index))
        areas[key] = region.merged().area() * layout.dbu * layout.dbu
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="released GDS")
    parser.add_argument("new", help="GDS after the ECO")
    parser.add_argument("top", help="top cell name")
    parser.add_argument("output", help="mask list to write")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=0.0,
                        help="flat XOR in tiles of this size (um) instead of the hierarchical XOR")
    parser.add_argument("--timeout", type=int, default=3600, help="strmxor limit (s)")
    parser.add_argument("--xor-output", help="keep the XOR result in this OASIS file")
    args = parser.parse_args()

    started = time.time()
    header = ["mask_list.py, top cell " + args.top]
    body = []
    problems = []
    try:
        if kdb is None:
            raise Failure("no klayout module in this Python")

        for label, path in (("old", args.old), ("new", args.new)):
            if not os.path.isfile(path):
                raise Failure(f"missing {label} GDS {path}")
        digests = {label: sha256(path) for label, path in (("old", args.old), ("new", args.new))}
        header[0] += f", old sha256 {digests['old']}, new sha256 {digests['new']}"
        header += [f"old: {args.old}", f"new: {args.new}", f"klayout module {kdb.__version__}, {tool_version()}"]
        names = layer_names(os.environ.get("PDK_ROOT", ""))

        old = read_layout(args.old)
        new = read_layout(args.new)

        # top cells
        tops = {label: sorted(cell.name for cell in layout.top_cells()) for label, layout in (("old", old), ("new", new))}
        if tops["old"] != [args.top] or tops["new"] != [args.top]:
            raise Failure(f"top cells differ from {args.top}: old {tops['old']}, new {tops['new']}")

        # child cells
        old_keys = layer_keys(old)
        new_keys = layer_keys(new)
        old_cells = {cell.name: cell for cell in old.each_cell() if cell.name != args.top}
        new_cells = {cell.name: cell for cell in new.each_cell() if cell.name != args.top}
        common = sorted(old_cells.keys() & new_cells.keys())
        changed = [name for name in common
                   if cell_digest(old_cells[name], old_keys) != cell_digest(new_cells[name], new_keys)]
        body.append(f"child cells: {len(common)} in both files, {len(changed)} with different content")
        for name in changed:
            body.append(f"  changed cell {name}")
        if changed:
            problems.append(f"child cells changed: {' '.join(changed[:10])}" + (" ..." if len(changed) > 10 else ""))

        # cells in one file only may hold new vias, never base layers
        for label, cells, keys, other in (("old", old_cells, old_keys, new_cells),
                                          ("new", new_cells, new_keys, old_cells)):
            for name in sorted(cells.keys() - other.keys()):
                base = base_drawing(cells[name], keys, names)
                layers = " ".join(f"{names.get(key, 'unnamed')} {key[0]}/{key[1]}" for key in base)
                body.append(f"  cell {name} only in {label}" + (f", draws on {layers}" if base else ""))
                if base:
                    problems.append(f"cell {name} only in {label} draws on base layers")

        # top-level instances of cells that draw on base layers, such as standard cells and macros
        placed = {}
        for label, layout, keys in (("old", old, old_keys), ("new", new, new_keys)):
            base_cells = {cell.cell_index() for cell in layout.each_cell()
                          if cell.name != args.top and base_drawing(cell, keys, names)}
            placed[label] = Counter(instance_key(instance) for instance in layout.cell(args.top).each_inst()
                                    if instance.cell_index in base_cells)
        removed = placed["old"] - placed["new"]
        added = placed["new"] - placed["old"]
        body.append(f"top-level placements of cells with base layers: {sum(placed['old'].values())} old, "
                    f"{sum(placed['new'].values())} new, {sum(removed.values())} removed or moved, "
                    f"{sum(added.values())} added or moved")
        for label, entries in (("old", removed), ("new", added)):
            for text in sorted(entries)[:20]:
                body.append(f"  only in {label}: {text}")
        if removed or added:
            problems.append("placements changed in the top cell")

        # strmxor ignores texts, so the top's own texts are compared here and those of the
        # child cells are covered by the cell digests above
        xor_started = time.time()
        with tempfile.TemporaryDirectory() as scratch:
            xor_output = args.xor_output or os.path.join(scratch, "xor.oas")
            os.makedirs(os.path.dirname(os.path.abspath(xor_output)), exist_ok=True)
            counts = run_xor(args.old, args.new, args.top, args.threads, args.tile, xor_output, args.timeout)
            areas = difference_areas(xor_output) if counts else {}
        xor_time = time.time() - xor_started
        old_texts = top_texts(old.cell(args.top), old_keys)
        new_texts = top_texts(new.cell(args.top), new_keys)

        # mask list
        keys = set(old_keys.values()) | set(new_keys.values())
        unknown = set(counts) - keys
        if unknown:
            raise Failure(f"strmxor reported layers in neither file: {sorted(unknown)}")
        rows = []
        for key in sorted(keys):
            name = names.get(key)
            text_changes = sum(((old_texts.get(key, Counter()) - new_texts.get(key, Counter()))
                                + (new_texts.get(key, Counter()) - old_texts.get(key, Counter()))).values())
            shapes = counts.get(key, 0)
            differs = shapes > 0 or text_changes > 0
            kind = "routing" if routing(name) else "base"
            if name is None:
                kind = "unnamed"
            where = "both" if key in old_keys.values() and key in new_keys.values() else \
                ("old only" if key in old_keys.values() else "new only")
            rows.append((f"{key[0]}/{key[1]}", name or "-", kind, "differs" if differs else "same",
                         str(shapes), f"{areas.get(key, 0.0):.3f}", str(text_changes), where))
            if differs and kind != "routing":
                problems.append(f"{kind} layer {name + ' ' if name else ''}{key[0]}/{key[1]} differs")
        columns = ("layer", "name", "class", "status", "xor_shapes", "xor_area_um2", "top_texts", "present")
        widths = [max(len(row[number]) for row in rows + [columns]) for number in range(len(columns))]
        table = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
                 for row in [columns] + rows]
        body = table + [""] + body
        differing = [f"{row[1]} {row[0]}" for row in rows if row[3] == "differs"]
        body.append(f"strmxor {'tiles of ' + str(args.tile) + ' um' if args.tile else 'hierarchical'}, "
                    f"{args.threads} threads, {xor_time:.0f} s")
        summary = "layers that differ: " + (", ".join(differing) if differing else "none")
        body.append(summary)

        # a layer the kit does not name fails when it differs, and is listed when it does not
        unnamed = [row[0] for row in rows if row[2] == "unnamed"]
        if unnamed:
            body.append("layers without a name in the kit's layer map: " + " ".join(unnamed))
            summary += f"; same in both but unnamed: {' '.join(unnamed)}"
    except Failure as error:
        problems.append(str(error))
    except Exception as error:
        problems.append(f"{type(error).__name__}: {error}")

    elapsed = time.time() - started
    if problems:
        result = f"mask_list: FAIL {'; '.join(problems)} ({elapsed:.0f} s)"
    else:
        result = f"mask_list: PASS {summary} ({elapsed:.0f} s)"
    lines = header + [""] + body + ["", result]
    try:
        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        result = f"mask_list: FAIL cannot write {args.output}: {error}"
        problems.append(result)
    print("\n".join(body))
    print(result)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
