#!/usr/bin/env python3
"""Bit-exact, cycle-exact reference model of tarn_tda, driven by a scenario file."""

import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from arith import signature  # noqa: E402
from control import Control, ModelError  # noqa: E402
from datapath import Datapath  # noqa: E402
from ports import Ports  # noqa: E402
from scenario import Scenario, ScenarioError  # noqa: E402

SIGNATURE_WINDOW = 1000


class Model:
    def __init__(self, scenario):
        self.scenario = scenario
        self.ports = Ports(scenario)
        self.control = Control(self.ports)
        self.control.run()
        self.datapath = Datapath(self.ports, self.control)
        n = self.ports.n
        self.ant_valid, self.ant_data = self.datapath.buses[0]
        self.fh_valid, fh_data = self.datapath.buses[1]
        self.fh_data = fh_data.copy()
        self.status = sorted(self.control.emissions)
        for cycle, word in self.status:
            if self.fh_valid[cycle]:
                raise ModelError(f"status word in a valid cycle {cycle}")
            self.fh_data[cycle] = word
        self.vcxo_updates = sorted(self.control.vcxo_updates)
        self.vcxo_word = np.full(n, 32768, dtype=np.int64)
        self.vcxo_update = np.zeros(n, dtype=bool)
        for cycle, word, update in sorted(self.control.vcxo_changes, key=lambda c: c[0]):
            if cycle < n:
                self.vcxo_word[cycle:] = word
                self.vcxo_update[cycle] |= update

    def expected_lines(self):
        n = self.ports.n
        lines = []
        for cycle, word in self.status:
            lines.append((cycle, 0, f"status {cycle} {word:08x}"))
        for cycle, word in self.vcxo_updates:
            lines.append((cycle, 1, f"vcxo {cycle} {word:04x}"))
        last = n - 1
        ends = list(range(SIGNATURE_WINDOW - 1, last + 1, SIGNATURE_WINDOW))
        if not ends or ends[-1] != last:
            ends.append(last)
        first = 0
        for end in ends:
            fields = []
            for valid, data in ((self.ant_valid, self.ant_data), (self.fh_valid, self.fh_data)):
                cycles = np.flatnonzero(valid[first:end + 1]) + first
                fields.append(f"{signature(cycles, data[cycles]):08x} {len(cycles)}")
            lines.append((end, 2, f"sig {end} {fields[0]} {fields[1]}"))
            first = end + 1
        lines.append((last, 3, f"end {last}"))
        lines.sort(key=lambda line: (line[0], line[1]))
        return [text for _, _, text in lines]

    def cycles_per_sample(self):
        start, stop = self.scenario.measure
        if start is None or stop is None:
            return None
        spacing = []
        for valid in (self.ant_valid, self.fh_valid):
            cycles = np.flatnonzero(valid[start:stop]) + start
            spacing.append((cycles[-1] - cycles[0]) / (len(cycles) - 1) if len(cycles) > 1 else float("inf"))
        return spacing

    def trace(self, out, first, last):
        out.write("# cycle ant_tx_valid ant_tx_data fh_tx_valid fh_tx_data vcxo_update vcxo_word\n")
        for c in range(first, last + 1):
            out.write(f"{c} {int(self.ant_valid[c])} {int(self.ant_data[c]):08x} "
                      f"{int(self.fh_valid[c])} {int(self.fh_data[c]):08x} "
                      f"{int(self.vcxo_update[c])} {int(self.vcxo_word[c]):04x}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("scenario", help="scenario file (tests/cases/NAME.scn)")
    parser.add_argument("-o", "--output", help="expected file to write (default: standard output)")
    parser.add_argument("--trace", action="store_true", help="print every output cycle")
    parser.add_argument("--inputs", action="store_true", help="print the port inputs of every cycle")
    parser.add_argument("--first", type=int, default=0, help="first cycle printed by --trace and --inputs")
    parser.add_argument("--last", type=int, help="last cycle printed by --trace and --inputs")
    parser.add_argument("--figures", action="store_true", help="print the throughput figure and run notes")
    parser.add_argument("--command", help="command named in the header line of the expected file")
    args = parser.parse_args(argv)

    started = time.time()
    try:
        with open(args.scenario) as handle:
            scenario = Scenario(handle.read(), args.scenario)
        if args.inputs:
            scenario.print_inputs(sys.stdout, args.first, args.last)
            return 0
        model = Model(scenario)
    except (ScenarioError, ModelError) as error:
        sys.stderr.write(f"error: {error}\n")
        return 1

    last = scenario.cycles - 1 if args.last is None else min(args.last, scenario.cycles - 1)
    if args.trace:
        model.trace(sys.stdout, args.first, last)
        return 0

    command = args.command or "python3 model/tarn_tda_model.py " + " ".join(sys.argv[1:])
    text = [f"# Generated by the reference model, do not edit: {command}"] + model.expected_lines()
    if args.output:
        with open(args.output, "w") as handle:
            handle.write("\n".join(text) + "\n")
    else:
        sys.stdout.write("\n".join(text) + "\n")

    if args.figures:
        spacing = model.cycles_per_sample()
        if spacing is not None:
            print(f"FIGURE cycles_per_sample {max(spacing):.4f} (ant_tx {spacing[0]:.4f}, fh_tx {spacing[1]:.4f})")
        for note in model.control.notes:
            print(f"note: {note}")
        print(f"model run time {time.time() - started:.1f} s for {scenario.cycles} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
