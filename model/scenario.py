"""Scenario reader and port stimulus, as the testbench drives it."""

import numpy as np

from arith import crc32_bytes

PILOT_CODE = 0xA6E35C1B9F0472D8
PILOT_CHIPS = [(PILOT_CODE >> (63 - k)) & 1 for k in range(64)]
PILOT_LEVEL = 8192


class ScenarioError(Exception):
    pass


def number(text):
    return int(text, 16) if text.lower().startswith("0x") else int(text, 10)


def xorshift_samples(seed, count, shift):
    """Packed 32-bit samples from the xorshift32 generator."""
    state = seed & 0xFFFFFFFF
    words = np.empty(count, dtype=np.int64)
    for n in range(count):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        i_rail = (state >> 16) - ((state >> 15) & 0x10000)
        q_rail = (state & 0xFFFF) - ((state << 1) & 0x10000)
        words[n] = (((i_rail >> shift) & 0xFFFF) << 16) | ((q_rail >> shift) & 0xFFFF)
    return words


def square_samples(period, amplitude, count):
    """Packed samples with I = Q, AMPLITUDE for PERIOD samples, then its complement."""
    level = np.where((np.arange(count) // period) % 2 == 0, amplitude, ~amplitude)
    rail = level & 0xFFFF
    return (rail << 16) | rail


def packet_words(unit, op, seq, address, data, badcrc=False):
    w0 = (unit << 20) | (op << 16) | (seq << 12) | address
    w1 = data >> 8
    payload = [(w0 >> 16) & 0xFF, (w0 >> 8) & 0xFF, w0 & 0xFF,
               (w1 >> 16) & 0xFF, (w1 >> 8) & 0xFF, w1 & 0xFF, data & 0xFF]
    crc = crc32_bytes(payload)
    if badcrc:
        crc ^= 1
    return [0xC5000000 | w0,
            0xC6000000 | w1,
            0xC7000000 | ((data & 0xFF) << 16) | (crc >> 16),
            0xC8000000 | (crc & 0xFFFF)]


class Scenario:
    def __init__(self, text, name="scenario"):
        self.name = name
        self.marks = []
        self.measure = [None, None]
        self._parse(text)

    def _parse(self, text):
        now = 0
        resets = []
        straps = [(0, 0, 3)]
        streams = {"fh": [], "ant": []}
        running = {"fh": None, "ant": None}
        pilots = []
        pilot = None
        packets = []
        ended = False

        def stop_stream(kind):
            if running[kind] is not None:
                start, generator = running[kind]
                streams[kind].append((start, now, generator))
                running[kind] = None

        for line_number, raw in enumerate(text.splitlines(), 1):
            line = raw.split("#", 1)[0].split()
            if not line:
                continue
            if ended:
                raise ScenarioError(f"{self.name}:{line_number}: command after end")
            command, args = line[0], line[1:]
            try:
                if command == "straps":
                    straps.append((now, number(args[0]), number(args[1])))
                elif command == "reset":
                    length = number(args[0])
                    resets.append((now, now + length))
                    now += length
                elif command in ("fh_stream", "ant_stream"):
                    kind = command.split("_")[0]
                    stop_stream(kind)
                    seed = number(args[1])
                    if seed == 0:
                        raise ScenarioError(f"{self.name}:{line_number}: seed must be nonzero")
                    shift = number(args[2])
                    running[kind] = (now + number(args[0]),
                                     lambda count, seed=seed, shift=shift: xorshift_samples(seed, count, shift))
                elif command in ("fh_square", "ant_square"):
                    kind = command.split("_")[0]
                    stop_stream(kind)
                    period, amplitude = number(args[1]), number(args[2])
                    if len(args) != 3 or period < 1 or period > 0x7FFFFFFF or amplitude < 0 or amplitude > 32767:
                        raise ScenarioError(f"{self.name}:{line_number}: {command} OFFSET PERIOD AMPLITUDE needs "
                                            f"PERIOD 1 to 2^31 - 1 and AMPLITUDE 0 to 32767")
                    running[kind] = (now + number(args[0]),
                                     lambda count, period=period, amplitude=amplitude: square_samples(period, amplitude, count))
                elif command in ("fh_stop", "ant_stop"):
                    stop_stream(command.split("_")[0])
                elif command == "pilot":
                    if pilot is not None:
                        pilots.append(pilot + (now,))
                    flips = set()
                    for flag in args[2:]:
                        if not flag.startswith("flip="):
                            raise ScenarioError(f"{self.name}:{line_number}: unknown flag {flag}")
                        flips |= {number(chip) for chip in flag.split("=", 1)[1].split(",")}
                    if any(chip < 0 or chip > 63 for chip in flips):
                        raise ScenarioError(f"{self.name}:{line_number}: chip out of range")
                    pilot = (number(args[0]), number(args[1]), frozenset(flips), now)
                elif command == "pilot_off":
                    if pilot is not None:
                        pilots.append(pilot + (now,))
                    pilot = None
                elif command == "packet":
                    flags = args[5:]
                    badcrc = "badcrc" in flags
                    keep = 4
                    for flag in flags:
                        if flag.startswith("truncate="):
                            keep = number(flag.split("=", 1)[1])
                        elif flag != "badcrc":
                            raise ScenarioError(f"{self.name}:{line_number}: unknown flag {flag}")
                    fields = [number(a) for a in args[:5]]
                    limits = [15, 15, 15, 0xFFF, 0xFFFFFFFF]
                    if any(f < 0 or f > top for f, top in zip(fields, limits)):
                        raise ScenarioError(f"{self.name}:{line_number}: packet field out of range")
                    words = packet_words(*fields, badcrc=badcrc)[:keep]
                    packets.append((now, words))
                elif command == "wait":
                    now += number(args[0])
                elif command == "until":
                    target = number(args[0])
                    if target < now:
                        raise ScenarioError(f"{self.name}:{line_number}: until {target} is in the past ({now})")
                    now = target
                elif command == "mark":
                    self.marks.append((args[0], now))
                elif command == "measure_start":
                    self.measure[0] = now
                elif command == "measure_end":
                    self.measure[1] = now
                elif command == "end":
                    ended = True
                else:
                    raise ScenarioError(f"{self.name}:{line_number}: unknown command {command}")
            except (IndexError, ValueError) as error:
                raise ScenarioError(f"{self.name}:{line_number}: bad arguments: {raw.strip()}") from error

        stop_stream("fh")
        stop_stream("ant")
        if pilot is not None:
            pilots.append(pilot + (now,))
        self.cycles = now
        self._build(resets, straps, streams, pilots, packets)

    def _build(self, resets, straps, streams, pilots, packets):
        n = self.cycles

        # reset: low from cycle 0 until the first reset command ends
        self.rst_n = np.ones(n, dtype=bool)
        if resets:
            self.rst_n[:resets[0][1]] = False
            for start, stop in resets:
                self.rst_n[start:stop] = False
        else:
            self.rst_n[:] = False

        self.unit = np.zeros(n, dtype=np.int64)
        self.enable = np.zeros(n, dtype=np.int64)
        for time, unit, enable in straps:
            self.unit[time:] = unit & 0xF
            self.enable[time:] = enable & 3

        # streams
        for kind in ("fh", "ant"):
            valid = np.zeros(n, dtype=bool)
            data = np.zeros(n, dtype=np.int64)
            for start, stop, generator in streams[kind]:
                edges = np.arange(start, min(stop, n), 5)
                if len(edges) == 0:
                    continue
                valid[edges] = True
                data[edges] = generator(len(edges))
            setattr(self, kind + "_valid", valid)
            setattr(self, kind + "_data", data)

        # pilot chips replace fronthaul samples, with the chosen chips inverted
        for first, period, flips, since, until in pilots:
            chips = [chip ^ (k in flips) for k, chip in enumerate(PILOT_CHIPS)]
            chip_words = [(PILOT_LEVEL if chip else -PILOT_LEVEL) & 0xFFFF for chip in chips]
            last = first
            while last < n:
                first_chip = last - 5 * 63
                if first_chip >= until:
                    break
                if first_chip >= since:
                    edges = [first_chip + 5 * k for k in range(64)]
                    if any(e < 0 or not self.fh_valid[e] for e in edges):
                        raise ScenarioError(f"{self.name}: pilot ending at edge {last} does not fall on fronthaul samples")
                    for e, word in zip(edges, chip_words):
                        self.fh_data[e] = word << 16
                if period == 0:
                    break
                last += period

        # packet words in idle fronthaul cycles
        idle = np.flatnonzero(~self.fh_valid)
        position = 0
        for time, words in packets:
            position = max(position, int(np.searchsorted(idle, time)))
            for word in words:
                if position >= len(idle):
                    break
                self.fh_data[idle[position]] = word
                position += 1

    def print_inputs(self, out, first=0, last=None):
        last = self.cycles - 1 if last is None else min(last, self.cycles - 1)
        out.write("# cycle rst_n fh_rx_valid fh_rx_data ant_rx_valid ant_rx_data strap_unit_id strap_carrier_en\n")
        for c in range(first, last + 1):
            out.write(f"{c} {int(self.rst_n[c])} {int(self.fh_valid[c])} {int(self.fh_data[c]):08x} "
                      f"{int(self.ant_valid[c])} {int(self.ant_data[c]):08x} {int(self.unit[c])} {int(self.enable[c])}\n")
