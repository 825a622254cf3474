"""Sample arithmetic of the four chains and the two output sums, from the recorded control."""

import numpy as np

from arith import decimate, gate, interpolate, pack, rotate, sat16, unpack
from control import ModelError


def accumulated_phase(ports, chain, slot_cycles, kind):
    """Phase accumulator value held in each slot cycle: sum of earlier steps since reset."""
    changes = chain.nco_changes[kind]
    change_cycles = np.array([c for c, _ in changes], dtype=np.int64)
    change_values = np.array([v for _, v in changes], dtype=np.int64)
    index = np.searchsorted(change_cycles, slot_cycles, side="right") - 1
    step = np.where(index >= 0, change_values[np.maximum(index, 0)], 0)
    segment = np.searchsorted(ports.reset_starts, slot_cycles, side="right")
    total = np.cumsum(step) - step
    first = np.concatenate([[True], segment[1:] != segment[:-1]]) if len(segment) else np.zeros(0, dtype=bool)
    offset = np.maximum.accumulate(np.where(first, np.arange(len(step)), 0)) if len(step) else step
    return (total - total[offset]) & 0xFFFFFFFF


def lookup(cycles, values, wanted):
    index = np.searchsorted(cycles, wanted)
    index = np.minimum(index, max(len(cycles) - 1, 0))
    found = (cycles[index] == wanted) if len(cycles) else np.zeros(len(wanted), dtype=bool)
    return np.where(found, values[index] if len(cycles) else 0, 0), found


class Datapath:
    def __init__(self, ports, control):
        self.p = ports
        self.c = control
        self.n = ports.n
        self.group_starts = []
        for direction in (0, 1):
            ph = ports.ph[direction]
            eff = ports.ph_effective[direction]
            starts = np.flatnonzero((eff[:self.n] == 0) & (ph[1:self.n + 1] == 1))
            self.group_starts.append(starts)
        self.chain_out = [self.chain_output(chain) for chain in control.chains]
        self.buses = [self.bus(direction) for direction in (0, 1)]

    def epochs(self, direction):
        starts = self.group_starts[direction]
        if len(starts) == 0:
            return []
        cuts = np.flatnonzero(np.diff(starts) != 15) + 1
        bounds = np.concatenate([[0], cuts, [len(starts)]])
        return [(int(a), int(b)) for a, b in zip(bounds[:-1], bounds[1:])]

    def chain_output(self, chain):
        p = self.p
        n = self.n
        out = np.zeros(n, dtype=np.int64)
        sessions = [s for s in chain.sessions if s["ticks"]]
        if not chain.sessions:
            return out
        direction = chain.direction
        starts = self.group_starts[direction]
        ph = p.ph[direction]
        eff = p.ph_effective[direction]
        chain_reset = p.chain_reset[chain.index]

        # activity and realignment
        active = np.zeros(n + 1, dtype=np.int64)
        for s in chain.sessions:
            active[s["start"]] += 1
            active[min(s["end"], n)] -= 1
        active = np.cumsum(active)[:n] > 0
        for cycle in p.realigns[direction]:
            if cycle < n and active[cycle]:
                raise ModelError(f"chain {chain.index} is active at the phase realignment in cycle {cycle}")

        # phase accumulators
        in_slots = np.flatnonzero(((eff[:n] == 0) | (eff[:n] == 5) | (eff[:n] == 10)) & ~chain_reset)
        down_phase = accumulated_phase(p, chain, in_slots, "down")
        out_slots = np.flatnonzero(((ph[:n] == 4) | (ph[:n] == 9) | (ph[:n] == 14)) & ~chain_reset)
        up_phase = accumulated_phase(p, chain, out_slots, "up")

        # gate ticks, grouped by the global index of the sample they gate
        tick_cycles = np.concatenate([np.array(s["ticks"], dtype=np.int64) for s in sessions]) if sessions else np.zeros(0, dtype=np.int64)
        tick_group = np.searchsorted(starts, tick_cycles, side="right") - 1
        if np.any(starts[tick_group] + 13 != tick_cycles):
            raise ModelError(f"chain {chain.index}: gate tick outside a regular group")
        sample_group = tick_group - 3

        epochs = self.epochs(direction)
        epoch_of = np.zeros(len(starts), dtype=np.int64)
        for number, (a, b) in enumerate(epochs):
            epoch_of[a:b] = number

        # decimator output for every ticked sample
        d_i = np.zeros(len(tick_cycles), dtype=np.int64)
        d_q = np.zeros(len(tick_cycles), dtype=np.int64)
        gains = np.concatenate([np.array(s["gains"], dtype=np.int64) for s in sessions]) if sessions else np.zeros(0, dtype=np.int64)
        for number, (a, b) in enumerate(epochs):
            chosen = np.flatnonzero((epoch_of[np.maximum(tick_group, 0)] == number) & (gains != 0))
            if len(chosen) == 0:
                continue
            if np.any(sample_group[chosen] < a):
                raise ModelError(f"chain {chain.index}: gate opens on a sample from before cycle {starts[a]}")
            first = int(sample_group[chosen].min()) - 10
            first = max(first, a)
            last = int(sample_group[chosen].max()) + 1
            group_cycles = starts[first:last]
            slot_cycles = (group_cycles[:, None] + np.array([0, 5, 10])[None, :]).ravel()
            expected = np.tile([0, 5, 10], len(group_cycles))
            inside = slot_cycles < n
            slot_cycles = np.minimum(slot_cycles, n - 1)
            ok = inside & (eff[slot_cycles] == expected) & ~chain_reset[slot_cycles]
            words = np.where(ok & p.inreg_valid[direction][slot_cycles], p.inreg_data[direction][slot_cycles], 0)
            x_i, x_q = unpack(words)
            phase, _ = lookup(in_slots, down_phase, slot_cycles)
            c_i, c_q, _ = rotate(x_i, x_q, (-phase) & 0xFFFFFFFF)
            # the history before the window starts as zero, exactly as after an epoch start
            dec_i, dec_q = decimate(c_i, c_q)
            index = sample_group[chosen] - first
            if first > a and np.any(index < 9):
                raise ModelError("decimator window too short")
            d_i[chosen] = dec_i[index]
            d_q[chosen] = dec_q[index]

        g_i, g_q = gate(d_i, d_q, gains)

        # delay line per session: read before write, zero until filled
        e_i = np.zeros(len(tick_cycles), dtype=np.int64)
        e_q = np.zeros(len(tick_cycles), dtype=np.int64)
        position = 0
        for s in sessions:
            count = len(s["ticks"])
            groups = sample_group[position:position + count]
            if np.any(np.diff(groups) != 1):
                raise ModelError(f"chain {chain.index}: gate ticks of one burst are not consecutive")
            delay = s["delay"]
            if count > delay:
                e_i[position + delay:position + count] = g_i[position:position + count - delay]
                e_q[position + delay:position + count] = g_q[position:position + count - delay]
            position += count

        # interpolator and up rotator per epoch
        for number, (a, b) in enumerate(epochs):
            chosen = np.flatnonzero((epoch_of[np.maximum(sample_group, 0)] == number) & ((e_i != 0) | (e_q != 0))
                                    & (sample_group >= a))
            if len(chosen) == 0:
                continue
            first = int(sample_group[chosen].min())
            last = min(int(sample_group[chosen].max()) + 10, b - 8)
            if last < first:
                continue
            epoch_e_i = np.zeros(last - first, dtype=np.int64)
            epoch_e_q = np.zeros(last - first, dtype=np.int64)
            local = sample_group[chosen] - first
            keep = local < len(epoch_e_i)
            epoch_e_i[local[keep]] = e_i[chosen][keep]
            epoch_e_q[local[keep]] = e_q[chosen][keep]
            u_i, u_q = interpolate(epoch_e_i, epoch_e_q)
            groups = np.arange(first, last)
            emit = starts[groups + 8][:, None] + np.array([4, 9, 14])[None, :]
            expected = np.array([4, 9, 14])[None, :].repeat(len(groups), axis=0)
            nonzero = (u_i != 0) | (u_q != 0)
            rows, cols = np.nonzero(nonzero)
            cycles = emit[rows, cols]
            inside = cycles < n
            rows, cols, cycles = rows[inside], cols[inside], cycles[inside]
            # a reset cuts the epoch, and the samples still in the pipeline are lost
            ok = (ph[cycles] == expected[rows, cols]) & ~chain_reset[cycles]
            rows, cols, cycles = rows[ok], cols[ok], cycles[ok]
            phase, found = lookup(out_slots, up_phase, cycles - 30)
            if not np.all(found):
                raise ModelError(f"chain {chain.index}: up rotator phase slot missing near cycle {int(cycles[0])}")
            y_i, y_q, _ = rotate(u_i[rows, cols], u_q[rows, cols], phase)
            out[cycles] = pack(y_i, y_q)

        # a stopped chain must already hold zero in its up path
        hidden = (out != 0) & ~active
        if np.any(hidden):
            raise ModelError(f"chain {chain.index}: nonzero output while inactive at cycle {int(np.flatnonzero(hidden)[0])}")
        return out

    def bus(self, direction):
        p = self.p
        n = self.n
        first_i, first_q = unpack(self.chain_out[2 * direction])
        second_i, second_q = unpack(self.chain_out[2 * direction + 1])
        total = pack(sat16(first_i + second_i), sat16(first_q + second_q))
        data = np.zeros(n, dtype=np.int64)
        data[4:] = total[:n - 4]
        data[p.port_clear] = 0
        valid = p.bus_valid[direction]
        return valid, np.where(valid, data, 0)
