#!/usr/bin/env python3
"""Self-checks of the reference model; exits nonzero on the first failure."""

import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import arith  # noqa: E402
from scenario import Scenario  # noqa: E402
from tarn_tda_model import Model  # noqa: E402

failures = []


def check(condition, text):
    print(("pass  " if condition else "FAIL  ") + text)
    if not condition:
        failures.append(text)


def arithmetic():
    check(arith.crc32_bytes(b"123456789") == 0x0376E6E7, "CRC-32 check value 0376E6E7")
    data = bytes(random.Random(1).randrange(256) for _ in range(1000))
    check(arith.crc32_fast(data) == arith.crc32_bytes(data), "fast CRC equals the bitwise CRC")

    rng = np.random.default_rng(2)
    i_in = rng.integers(-32768, 32768, 20000)
    q_in = rng.integers(-32768, 32768, 20000)
    angle = rng.integers(0, 1 << 32, 20000)
    i_out, q_out, peak = arith.rotate(i_in, q_in, angle)
    theta = angle / 2.0 ** 32 * 2 * math.pi
    gain = arith.cordic_gain()
    ref_i = gain * (i_in * np.cos(theta) - q_in * np.sin(theta))
    ref_q = gain * (i_in * np.sin(theta) + q_in * np.cos(theta))
    inside = (np.abs(ref_i) < 32760) & (np.abs(ref_q) < 32760)
    error = max(np.abs(i_out - ref_i)[inside].max(), np.abs(q_out - ref_q)[inside].max())
    check(error < 4, f"rotator within 4 LSB of floating point (worst {error:.2f}, gain {gain:.5f})")
    check(peak < 1 << 19, f"rotator stays within 20 bits (peak {peak})")

    check(sum(arith.DECIMATOR_TAPS) == 32768, "decimator DC gain 1 (taps sum to 32768)")
    check(sum(arith.INTERPOLATOR_TAPS) == 98304, "interpolator DC gain 3 (taps sum to 98304)")
    phases = [sum(arith.INTERPOLATOR_TAPS[p::3]) for p in range(3)]
    check(max(abs(p - 32768) for p in phases) <= 8, f"interpolator phases sum to within 8 of 32768 {phases}")
    worst = max(sum(abs(t) for t in arith.INTERPOLATOR_TAPS[p::3]) for p in range(3))
    check(worst * 32768 + (1 << 14) < 1 << 31, f"interpolator absolute phase sum {worst}: 32-bit sums cannot overflow")
    ramp = [round(32767 * (1 - math.cos(math.pi * (i + 0.5) / 32)) / 2) for i in range(32)]
    check(ramp == arith.RAMP, "ramp table equals its formula")

    response = np.abs(np.fft.rfft(np.array(arith.DECIMATOR_TAPS, dtype=float) / 32768, 23040))
    pass_db = 20 * math.log10(response[2250])
    stop_db = 20 * math.log10(response[5400:].max())
    check(pass_db > -0.5 and stop_db < (-59 if arith.FILTER_COLUMNS == 4 else -56), f"decimator {pass_db:.2f} dB at 2.25 MHz, {stop_db:.1f} dB from 5.4 MHz")

    # DC through decimator, open gate and interpolator
    dc = np.full(300, 10000, dtype=np.int64)
    d_i, _ = arith.decimate(dc, dc)
    u_i, _ = arith.interpolate(d_i, d_i)
    check(int(d_i[-1]) == 10000 and np.all(np.abs(u_i[-1] - 10000) <= 2),
          f"DC passes decimator and interpolator ({int(d_i[-1])}, {list(u_i[-1])})")


# direct chain reference for one simple burst schedule, written from the plan's formulas

def direct_chain(scn, port_valid, port_data, nco_down, nco_down_from, nco_up, nco_up_from,
                 ph_zero, frames, delay, n):
    """Output of one chain at its output pins, per cycle, for wake/open/close in each frame."""
    first_valid = int(np.flatnonzero(port_valid)[0])
    group0 = first_valid + 1
    groups = (n - group0) // 15 + 1

    # input slots from reset: ph counts from ph_zero until the realignment at group0
    early_slots = [c for c in range(ph_zero, group0) if (c - ph_zero) % 15 in (5, 10)]
    slot_cycles = early_slots + [group0 + 5 * k for k in range(3 * groups)]
    phase = {}
    acc = 0
    for c in slot_cycles:
        phase[c] = acc
        if c >= nco_down_from:
            acc = (acc + nco_down) & 0xFFFFFFFF

    x = []
    for k in range(3 * groups):
        c = group0 + 5 * k
        word = int(port_data[c - 1]) if c - 1 < n and port_valid[c - 1] else 0
        x.append(word)
    x_i, x_q = arith.unpack(np.array(x))
    angles = [(-phase[group0 + 5 * k]) & 0xFFFFFFFF for k in range(3 * groups)]
    c_i, c_q, _ = arith.rotate(x_i, x_q, np.array(angles))

    def decimated(rail, g):
        total = sum(arith.DECIMATOR_TAPS[j] * int(rail[3 * g + 2 - j]) for j in range(len(arith.DECIMATOR_TAPS)) if 3 * g + 2 - j >= 0)
        return max(-32768, min(32767, (total + (1 << 14)) >> 15))

    tick = [group0 + 15 * (g + 3) + 13 for g in range(groups)]

    def ticks_before(cycle):
        return max(0, -(-(cycle - tick[0]) // 15))

    def warm_end(wake):
        return tick[0] + 15 * (ticks_before(wake) + 15) + 1

    def gain_at(t):
        for wake, opened, closed in frames:
            opened = max(opened, warm_end(wake))
            if opened <= t < closed:
                i = ticks_before(t) - ticks_before(opened)
                return arith.RAMP[i] if i < 32 else -1
            if t >= closed:
                j = ticks_before(t) - ticks_before(closed)
                if j < 32:
                    return arith.RAMP[31 - j]
        return 0

    gate_i, gate_q = [0] * groups, [0] * groups
    for g in range(groups):
        gain = gain_at(tick[g])
        if gain:
            d_i, d_q = decimated(c_i, g), decimated(c_q, g)
            if gain < 0:
                gate_i[g], gate_q[g] = d_i, d_q
            else:
                gate_i[g] = (d_i * gain + (1 << 14)) >> 15
                gate_q[g] = (d_q * gain + (1 << 14)) >> 15

    e_i, e_q = [0] * groups, [0] * groups
    for g in range(groups):
        session = [w for w, _, _ in frames if w <= tick[g]]
        if not session:
            continue
        ticks_since_wake = ticks_before(tick[g]) - ticks_before(session[-1])
        if ticks_since_wake >= delay and g - delay >= 0:
            e_i[g], e_q[g] = gate_i[g - delay], gate_q[g - delay]

    out_slots = [c for c in range(ph_zero, n) if c < group0 and (c - ph_zero) % 15 in (4, 9, 14)]
    out_slots += [c for c in range(group0, n) if (c - group0) % 15 in (4, 9, 14)]
    up_phase = {}
    acc = 0
    for c in out_slots:
        up_phase[c] = acc
        if c >= nco_up_from:
            acc = (acc + nco_up) & 0xFFFFFFFF

    out = np.zeros(n, dtype=np.int64)
    for g in range(groups):
        for p in range(3):
            u = []
            for rail in (e_i, e_q):
                total = sum(arith.INTERPOLATOR_TAPS[j] * rail[g - (j - p) // 3]
                            for j in range(p, len(arith.INTERPOLATOR_TAPS), 3) if g - (j - p) // 3 >= 0)
                u.append(max(-32768, min(32767, (total + (1 << 14)) >> 15)))
            if u == [0, 0]:
                continue
            cycle = group0 + 15 * (g + 8) + 4 + 5 * p
            if cycle >= n:
                continue
            y_i, y_q, _ = arith.rotate([u[0]], [u[1]], [up_phase[cycle - 30]])
            out[cycle] = int(arith.pack(y_i, y_q)[0])
    return out


def chain_against_direct():
    # packets: frame length, NCO and delay of both downlink chains, a table, a commit
    frame_cycles = 10000
    table = [(1000, 0x8AA00000), (1050, 0x80400000), (1400, 0x81000000), (4000, 0x9FE00000)]
    lines = ["straps 1 3", "reset 16", "wait 10", "fh_stream 3 0x1234 0",
             "packet 1 1 1 0x002 9999",
             "packet 1 1 2 0x201 0x10000000", "packet 1 1 3 0x202 0x0CCCCCCD",
             "packet 1 1 4 0x241 0xF0000000", "packet 1 1 5 0x242 0x06000000",
             "packet 1 1 6 0x243 7"]
    for index, (cycle, actions) in enumerate(table):
        lines.append(f"packet 1 1 {7 + index} 0x{0x100 + index:03x} 0x{actions | cycle:08x}")
    lines += ["packet 1 1 11 0x104 0", "packet 1 3 12 0 0", "pilot 5129 10000", "wait 36000", "end"]
    scn = Scenario("\n".join(lines), "direct")
    model = Model(scn)
    n = scn.cycles

    w3 = [c for c in range(n) if not scn.fh_valid[c] and scn.fh_data[c] >> 24 == 0xC8]
    ph_zero = 18
    pilot_sample = 5129
    first_frame = pilot_sample - 400 + frame_cycles
    outputs = []
    for chain, delay, nco in ((0, 0, (0x10000000, w3[1] + 4, 0x0CCCCCCD, w3[2] + 4)),
                              (1, 7, (0xF0000000, w3[3] + 4, 0x06000000, w3[4] + 4))):
        frames = []
        # dl0 opens inside its warm-up, so the open waits for the warm-up end
        for m in range(3):
            start = first_frame + m * frame_cycles
            wake, open_dl0, open_dl1, close = (start + cycle + 4 for cycle, _ in table)
            frames.append((wake, open_dl0 if chain == 0 else open_dl1, close))
        outputs.append(direct_chain(scn, scn.fh_valid, scn.fh_data, nco[0], nco[1], nco[2], nco[3],
                                    ph_zero, frames, delay, n))

    first_i, first_q = arith.unpack(outputs[0])
    second_i, second_q = arith.unpack(outputs[1])
    total = arith.pack(arith.sat16(first_i + second_i), arith.sat16(first_q + second_q))
    expected = np.zeros(n, dtype=np.int64)
    expected[4:] = total[:n - 4]
    valid = model.ant_valid
    mismatch = np.flatnonzero(valid & (model.ant_data != expected))
    if len(mismatch) and os.environ.get("DEBUG"):
        for c in mismatch[:10]:
            print(c, f"{int(model.ant_data[c]):08x} {int(expected[c]):08x}")
        print("model nonzero", np.flatnonzero(valid & (model.ant_data != 0))[[0, -1]])
        print("direct nonzero", np.flatnonzero(expected)[[0, -1]])
    busy = int(np.count_nonzero(valid & (expected != 0)))
    check(len(mismatch) == 0 and busy > 1000,
          f"downlink sum equals the direct chain formulas ({busy} nonzero samples, "
          f"{len(mismatch)} mismatches{', first at ' + str(mismatch[0]) if len(mismatch) else ''})")

    # first nonzero output follows the ramp's first tick by 70 cycles
    group0 = int(np.flatnonzero(scn.fh_valid)[0]) + 1
    wake = first_frame + 1000 + 4
    first_tick = group0 + 13 + 15 * -(-(wake - group0 - 13) // 15)
    ramp_tick = first_tick + 16 * 15
    first_output = int(np.flatnonzero(model.ant_data)[0])
    check(ramp_tick + 70 <= first_output < ramp_tick + 70 + 15 * 6,
          f"first output {first_output - ramp_tick} cycles after the first ramp tick, 16 ticks after the wake")


def status_timing():
    text = "\n".join(["straps 3 3", "reset 16", "wait 10", "ant_stream 0 5 0",
                      "packet 3 2 1 0x000 0", "packet 3 2 2 0x001 0", "packet 3 2 3 0x1FF 0", "wait 200", "end"])
    try:
        Model(Scenario(text, "status"))
        check(False, "read of an unwritten shadow entry is refused by the model")
    except Exception as error:
        check("never written" in str(error), "read of an unwritten shadow entry is refused by the model")

    text = "\n".join(["straps 3 3", "reset 16", "wait 10", "ant_stream 0 5 0",
                      "packet 3 2 1 0x000 0", "packet 3 2 2 0x001 0", "packet 4 2 3 0x001 0",
                      "packet 3 2 4 0x001 0 badcrc", "packet 3 7 5 0x001 0", "packet 3 1 6 0x000 5",
                      "packet 15 1 7 0x009 0", "packet 3 2 8 0x009 0", "wait 300", "end"])
    model = Model(Scenario(text, "status"))
    words = [w for _, w in model.status]
    codes = [(w >> 16) & 0xF for w in words[0::3]]
    check(codes == [1, 1, 3, 5, 5, 1], f"status codes of read, read, bad CRC, bad op, read-only write, read {codes}")
    check(words[1] == 0xD67DA000 and words[2] >> 16 == 0xD702, "ID register reads 7DA00002")
    check(words[-2:] == [0xD6000000, 0xD7000000], "broadcast write clears CRC_ERRORS without an answer")
    w3 = [c for c in range(model.ports.n) if model.scenario.fh_data[c] >> 24 == 0xC8 and not model.scenario.fh_valid[c]]
    idle = ~model.fh_valid
    s0 = model.status[0][0]
    expected = next(c for c in range(w3[0] + 10, model.ports.n) if idle[c])
    check(s0 == expected, f"first S0 in the first idle fh_tx cycle at or after t+10 ({s0})")


def main():
    arithmetic()
    chain_against_direct()
    status_timing()
    if failures:
        print(f"{len(failures)} self-check(s) failed")
        return 1
    print("all self-checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
