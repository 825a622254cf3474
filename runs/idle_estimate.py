#!/usr/bin/env python3
"""First estimate of the idle-power ratio from the synthesized netlists' flop counts.

Counts the flops under each clock branch: the free clock, the chain's root gate, the gates behind
it, and the top's gates. Power is taken as proportional to clocked flops per cycle. This is an
estimate for the floorplan decision only; the figure that counts comes from the workload's
activity on the final netlist.
"""
import re
import sys
from collections import Counter


def branches(path):
    text = open(path).read()
    cells = re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M)
    gate_input = {}
    flops = Counter()
    for master, name, body in cells:
        pins = dict(re.findall(r"\.(\w+)\(\s*([^)]*?)\s*\)", body))
        if master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
            gate_input[pins["GCLK"]] = (pins["CLK"], name)
        elif re.match(r"sg13g2_s?df", master):
            flops[pins.get("CLK", "?")] += 1
    if not flops:
        sys.exit(f"idle_estimate: no flops found in {path}")
    return gate_input, flops


def depth(net, gate_input):
    chain = []
    while net in gate_input:
        net, name = gate_input[net]
        chain.append(name)
    return net, len(chain)


def main():
    chain_netlist, top_netlist = sys.argv[1], sys.argv[2]
    gates, flops = branches(chain_netlist)
    free = root = inner = 0
    for net, count in flops.items():
        source, levels = depth(net, gates)
        if levels == 0:
            free += count
        elif levels == 1 and net == "gclk":
            root += count
        else:
            inner += count
    top_gates, top_flops = branches(top_netlist)
    top_free = sum(c for n, c in top_flops.items() if n not in top_gates)
    top_gated = sum(c for n, c in top_flops.items() if n in top_gates)
    print(f"chain flops: {free} on the free clock, {root} on the root gate only, {inner} behind inner gates")
    print(f"top flops: {top_free} on the free clock, {top_gated} behind gates")

    # Inner datapath gates load about once in 5 cycles at full load (sample rate).
    full = 4 * (free + root + inner / 5.0) + top_free + top_gated
    idle = 4 * free + top_free
    print(f"clocked flops per cycle: full load {full:.0f}, idle {idle:.0f}, ratio {100 * idle / full:.1f}%")


if __name__ == "__main__":
    main()
