#!/usr/bin/env python3
"""Writes a copy of a GDS with one standard-cell instance of the top cell moved, a bad input for mask_list.py."""

import argparse
import re
import sys

import klayout.db as kdb

GATE_POLY = (5, 0)
FILLERS = re.compile(r"fill|decap|antenna")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input", help="GDS to copy")
    parser.add_argument("output", help="GDS with the moved instance")
    parser.add_argument("--top", default="tarn_tda")
    parser.add_argument("--shift", type=float, default=0.48, help="move in x (um)")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"mask_list_fault: FAIL no cell {args.top} in {args.input}")

    # first logic cell of the top, so that its gates and diffusion move
    gate = layout.find_layer(*GATE_POLY)
    chosen = None
    if gate is not None:
        for instance in top.each_inst():
            name = instance.cell.name
            if name.startswith("sg13g2_") and not FILLERS.search(name) and not instance.cell.bbox(gate).empty():
                chosen = instance
                break
    if chosen is None:
        sys.exit(f"mask_list_fault: FAIL no logic cell with GatPoly in {args.top}")

    before = chosen.cplx_trans
    chosen.transform(kdb.DTrans(args.shift, 0.0))
    instance_name = chosen.property(1) if chosen.has_prop_id() else "unnamed"
    layout.write(args.output)
    print(f"mask_list_fault: {chosen.cell.name} {instance_name} moved from {before.disp} to {chosen.cplx_trans.disp}, "
          f"written to {args.output}")


if __name__ == "__main__":
    main()
