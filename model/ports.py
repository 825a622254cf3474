"""Per-cycle views of the inputs: reset pipeline, port registers, phase counters, bus strobes."""

import sys

import numpy as np

from scenario import PILOT_CHIPS


class Ports:
    def __init__(self, scenario):
        n = self.n = scenario.cycles
        self.scenario = scenario

        # reset reaches every register 3 edges after the pin; low before cycle 0
        rst_n = np.concatenate([np.zeros(3, dtype=bool), scenario.rst_n, [True]])
        self.in_reset = ~rst_n[:n + 1]
        edges = np.diff(np.concatenate([[False], self.in_reset.astype(np.int8) > 0, [False]]).astype(np.int8))
        self.reset_starts = np.flatnonzero(edges == 1)
        reset_stops = np.flatnonzero(edges == -1) - 1
        self.reset_last = np.full(n + 1, -1, dtype=np.int64)
        for start, stop in zip(self.reset_starts, reset_stops):
            self.reset_last[start:stop + 1] = stop
        self.reset_starts = self.reset_starts[self.reset_starts < n]

        # straps: taken at the first edge after each reset
        self.unit = scenario.unit.copy()
        self.enable = scenario.enable.copy()
        for stop in reset_stops:
            start = int(stop) + 1
            if start >= n:
                continue
            following = self.reset_starts[self.reset_starts > start]
            end = int(following[0]) if len(following) else n
            for name in ("unit", "enable"):
                values = getattr(self, name)
                changed = np.flatnonzero(values[start:end] != values[start]) + start
                if np.any(scenario.rst_n[changed]):
                    sys.stderr.write(f"warning: straps change while rst_n is high after cycle {start}; "
                                     "the value at the first edge after reset is used\n")
                values[start:end] = values[start]

        live = ~self.in_reset[:n]

        # input port registers
        self.fh_port_valid = scenario.fh_valid & live
        self.fh_port_data = np.where(live, scenario.fh_data, 0)
        self.ant_port_valid = scenario.ant_valid & live
        self.ant_port_data = np.where(live, scenario.ant_data, 0)

        # chain input registers and phase counters, 0 downlink, 1 uplink
        self.inreg_valid = []
        self.inreg_data = []
        self.ph = []
        self.ph_effective = []
        self.realigns = []
        for valid, data in ((self.fh_port_valid, self.fh_port_data), (self.ant_port_valid, self.ant_port_data)):
            in_valid = np.zeros(n + 1, dtype=bool)
            in_data = np.zeros(n + 1, dtype=np.int64)
            in_valid[1:] = valid
            in_data[1:] = data
            in_valid &= ~self.in_reset
            in_data[self.in_reset] = 0
            ph, ph_effective, realigns = self.phase(in_valid)
            self.inreg_valid.append(in_valid)
            self.inreg_data.append(in_data)
            self.ph.append(ph)
            self.ph_effective.append(ph_effective)
            self.realigns.append(realigns)

        self.tick_cycles = [np.flatnonzero((ph[:n] == 13) & live) for ph in self.ph]

        # chain resets and output strobes
        self.chain_reset = []
        self.out_valid = []
        for index in range(4):
            direction, carrier = index // 2, index % 2
            disabled = ((self.enable >> carrier) & 1) == 0
            chain_reset = self.in_reset[:n] | disabled
            ph = self.ph[direction][:n]
            self.chain_reset.append(chain_reset)
            self.out_valid.append(((ph == 4) | (ph == 9) | (ph == 14)) & ~chain_reset)

        # output ports: capture, sum, spare, port register
        self.port_clear = np.zeros(n, dtype=bool)
        for shift in range(5):
            self.port_clear[shift:] |= self.in_reset[:n - shift] if n - shift > 0 else False
        self.bus_valid = []
        for direction in (0, 1):
            strobe = self.out_valid[2 * direction] | self.out_valid[2 * direction + 1]
            valid = np.zeros(n, dtype=bool)
            valid[4:] = strobe[:n - 4]
            self.bus_valid.append(valid & ~self.port_clear)
        self.fh_tx_idle_cycles = np.flatnonzero(~self.bus_valid[1])

        # configuration words
        idle_live = ~self.fh_port_valid & live
        self.fh_idle_cycles = np.flatnonzero(idle_live)
        self.c5_cycles = np.flatnonzero(idle_live & ((self.fh_port_data >> 24) == 0xC5))

        self.pilot_count = self.correlate()
        self._detections = {}

    def phase(self, in_valid):
        n = self.n
        ph = np.zeros(n + 1, dtype=np.int64)
        realigns = []
        live = np.flatnonzero(~self.in_reset)
        if len(live) == 0:
            return ph, ph.copy(), realigns
        breaks = np.flatnonzero(np.diff(live) != 1)
        starts = np.concatenate([[live[0]], live[breaks + 1]])
        stops = np.concatenate([live[breaks], [live[-1]]])
        for start, stop in zip(starts, stops):
            base = start - 1
            while True:
                candidates = np.flatnonzero(in_valid[start:stop + 1]) + start
                misaligned = candidates[((candidates - base) % 15) % 5 != 0]
                if len(misaligned) == 0:
                    ph[start:stop + 1] = (np.arange(start, stop + 1) - base) % 15
                    break
                cycle = int(misaligned[0])
                ph[start:cycle + 1] = (np.arange(start, cycle + 1) - base) % 15
                realigns.append(cycle)
                base = cycle
                start = cycle + 1
                if start > stop:
                    break
        ph_effective = ph.copy()
        ph_effective[realigns] = 0
        return ph, ph_effective, realigns

    def correlate(self):
        """Matching chips after every valid fronthaul sample; the sign history clears at reset."""
        n = self.n
        count = np.zeros(n, dtype=np.int64)
        required = np.array([1 - PILOT_CHIPS[63 - age] for age in range(64)], dtype=np.int64)
        live = ~self.in_reset[:n]
        segment = np.cumsum(np.concatenate([[0], (live[1:] & ~live[:-1]).astype(np.int64)]))
        cycles = np.flatnonzero(self.fh_port_valid)
        for seg in np.unique(segment[cycles]):
            chosen = cycles[segment[cycles] == seg]
            signs = ((self.fh_port_data[chosen] >> 31) & 1).astype(np.int64)
            padded = np.concatenate([np.zeros(63, dtype=np.int64), signs])
            both = np.convolve(padded, required)[63:63 + len(signs)]
            ones = np.convolve(padded, np.ones(64, dtype=np.int64))[63:63 + len(signs)]
            count[chosen] = 64 - ones - int(required.sum()) + 2 * both
        return count

    def next_detection(self, k, threshold):
        cycles = self._detections.get(threshold)
        if cycles is None:
            cycles = np.flatnonzero(self.fh_port_valid & (self.pilot_count >= threshold))
            self._detections[threshold] = cycles
        return self.next_after(cycles, k)

    def next_after(self, cycles, k):
        index = np.searchsorted(cycles, k, side="right")
        return int(cycles[index]) if index < len(cycles) else self.n
