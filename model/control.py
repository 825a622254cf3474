"""Cycle-exact control of the block: frame timer, pilot loop, sequencer, parser, status and gates.

The loop visits only the edges at which something can change and keeps the
frame counter as a base value plus elapsed cycles in between.
"""

import heapq

import numpy as np

from arith import RAMP, crc32_bytes

FRAME_MAX = (1 << 21) - 1
CLOSED, RAMP_UP, OPEN, RAMP_DOWN = 0, 1, 2, 3
WAKE, OPEN_ACTION, CLOSE = 1, 2, 3

# order of scheduled work inside one edge
(GATE_ACTION, LOOP_UPDATE, ERROR_FIELD, CONFIG, LOOP_GAINS, LOCK_LOST_CLEAR, LOCK_LOST_SET, SNAPSHOT, ENQUEUE,
 DETECTION) = range(10)

# Cycles after the input register holds the pilot's last sample: the error reads PILOT_CYCLE
# and then FRAME_LENGTH for its wrap, the count is compared with PILOT_THRESHOLD, the detection
# is judged with the lock state of that cycle, and an acquisition's counter correction reads
# both registers.
ERROR_READ = 1
WRAP_READ = 2
THRESHOLD_READ = 3
JUDGE = 4
CORRECTION_READ = 6


class ModelError(Exception):
    pass


class Answer:
    def __init__(self, t, seq, address, data):
        self.t = t
        self.seq = seq
        self.address = address
        self.code = None
        self.data = data
        self.frame = 0


class Chain:
    def __init__(self, index):
        self.index = index
        self.direction = index // 2
        self.carrier = index % 2
        self.sessions = []
        self.nco_changes = {"down": [], "up": []}
        self.clear(0)

    def clear(self, edge):
        if getattr(self, "session", None) is not None:
            self.session["end"] = edge
        self.session = None
        self.nco = {"down": 0, "up": 0}
        self.nco_changes["down"].append((edge, 0))
        self.nco_changes["up"].append((edge, 0))
        self.delay_register = 0
        self.active = False
        self.draining = False
        self.gate = CLOSED
        self.step = 0
        self.warming = False
        self.warm_count = 0
        self.pending = False
        self.drain_count = 0
        self.delay = 0
        self.fill = 0

    def gain(self):
        if self.gate == CLOSED:
            return 0
        if self.gate == OPEN:
            return -1
        if self.gate == RAMP_UP:
            return RAMP[self.step]
        return RAMP[31 - self.step]

    def start(self, edge):
        self.active = True
        self.draining = False
        self.gate = CLOSED
        self.step = 0
        self.warming = True
        self.warm_count = 0
        self.pending = False
        self.delay = min(self.delay_register, 1024)
        self.fill = 0
        self.session = {"start": edge, "end": None, "delay": self.delay, "ticks": [], "gains": []}
        self.sessions.append(self.session)

    def stop(self, edge):
        self.active = False
        self.draining = False
        self.gate = CLOSED
        self.warming = False
        self.pending = False
        self.session["end"] = edge
        self.session = None

    def start_drain(self):
        self.draining = True
        self.drain_count = 0

    def tick(self, cycle):
        """Gate tick in cycle, advancing at the following edge."""
        if not self.active:
            return
        self.session["ticks"].append(cycle)
        self.session["gains"].append(self.gain())
        self.fill = min(self.fill + 1, 1024)
        warming, draining = self.warming, self.draining

        if self.gate == RAMP_UP:
            if self.step == 31:
                self.gate = OPEN
            else:
                self.step += 1
        elif self.gate == RAMP_DOWN:
            if self.step == 31:
                self.gate = CLOSED
                self.start_drain()
            else:
                self.step += 1

        if warming:
            self.warm_count += 1
            if self.warm_count == 16:
                self.warming = False
                if self.pending:
                    self.pending = False
                    self.gate, self.step = RAMP_UP, 0

        if draining:
            self.drain_count += 1
            if self.drain_count == self.delay + 16:
                self.stop(cycle + 1)

    def action(self, edge, kind):
        if kind == WAKE:
            if not self.active:
                self.start(edge)
            elif self.draining:
                self.draining = False
        elif kind == OPEN_ACTION:
            if not self.active:
                self.start(edge)
                self.pending = True
            elif self.warming:
                self.pending = True
                self.draining = False
            else:
                if self.gate == CLOSED:
                    self.gate, self.step = RAMP_UP, 0
                elif self.gate == RAMP_DOWN:
                    self.gate, self.step = RAMP_UP, 31 - self.step
                self.draining = False
        elif kind == CLOSE:
            if not self.active:
                return
            if self.pending:
                self.pending = False
                if self.gate == CLOSED and not self.draining:
                    self.start_drain()
            elif self.gate == OPEN:
                self.gate, self.step = RAMP_DOWN, 0
            elif self.gate == RAMP_UP:
                self.gate, self.step = RAMP_DOWN, 31 - self.step
            elif self.gate == CLOSED and not self.draining:
                self.start_drain()

    def status(self):
        return (int(self.active) | (int(self.draining) << 1) | (self.gate << 2)
                | (int(self.pending) << 4) | (self.fill << 16))

    def read(self, offset):
        if offset == 0:
            return 0x7DA10000 | (self.direction << 1) | self.carrier
        if offset == 1:
            return self.nco["down"]
        if offset == 2:
            return self.nco["up"]
        if offset == 3:
            return self.delay_register
        return self.status()

    def write(self, edge, offset, data):
        if offset == 1:
            self.nco["down"] = data
            self.nco_changes["down"].append((edge, data))
        elif offset == 2:
            self.nco["up"] = data
            self.nco_changes["up"].append((edge, data))
        elif offset == 3:
            self.delay_register = data & 0x7FF


def wrap_error(value, length):
    period = length + 1
    half = period // 2
    return (value + half) % period - half


def clamp(value, low, high):
    return max(low, min(high, value))


class Control:
    def __init__(self, ports):
        self.p = ports
        self.n = ports.n
        self.chains = [Chain(i) for i in range(4)]
        self.heap = []
        self.sequence = 0
        self.emissions = []
        self.vcxo_changes = []
        self.vcxo_updates = []
        self.notes = []
        self.reset_state()

    # state

    def reset_state(self):
        self.control = 1
        self.frame_length = 0x1193FF
        self.wrap_length = None
        self.length_written = 0
        self.pilot_cycle = 400
        self.threshold = 60
        self.loop_gains = 0x440
        self.vcxo = 32768
        self.integ = 0
        self.crc_errors = 0
        self.error_field = 0
        self.lock_lost = False

        self.fc_base_cycle = 0
        self.fc_base_value = 0
        self.frame_number = 0

        self.locked = False
        self.misses = 0
        self.acq_frame = False
        self.det_frame = False
        self.det_error = 0
        self.acq_at = None
        self.acq_value = 0

        self.tables = [[None] * 256, [None] * 256]
        self.active_table = 0
        self.table_valid = False
        self.waiting = False
        self.commit_cycle = 0

        self.issuing = False
        self.boundary_edge = None
        self.pointer = 0
        self.previous_entry_cycle = -1
        self.ended = True

        self.parser_state = 0
        self.parser_words = []
        self.last_s2 = -1

        self.heap = []

    def frame_length_in_use(self):
        return max(999, self.frame_length)

    def boundary_length(self, k):
        """FRAME_LENGTH in use for a wrap at edge k, the value held in cycle k-3."""
        if self.wrap_length is not None and k < self.length_written + 3:
            return self.wrap_length
        return self.frame_length_in_use()

    def fc_at(self, cycle):
        return self.fc_base_value + (cycle - self.fc_base_cycle)

    def schedule(self, cycle, order, handler, *args):
        if cycle < self.n:
            self.sequence += 1
            heapq.heappush(self.heap, (cycle, order, self.sequence, handler, args))

    # main loop

    def run(self):
        k = 0
        while k < self.n:
            if self.p.in_reset[k]:
                k = self.apply_reset(k)
            else:
                self.edge(k)
            k = self.next_visit(k)
        for chain in self.chains:
            if chain.session is not None:
                chain.session["end"] = self.n

    def apply_reset(self, first):
        last = int(self.p.reset_last[first])
        for chain in self.chains:
            chain.clear(first)
        self.emissions = [e for e in self.emissions if e[0] < first]
        if self.vcxo != 32768:
            self.vcxo_changes.append((first, 32768, False))
        self.reset_state()
        self.fc_base_cycle = last
        self.fc_base_value = 0
        self.enabled = [False] * 4
        if last + 1 < self.n:
            enable = int(self.p.enable[last + 1])
            self.enabled = [bool(enable >> chain.carrier & 1) for chain in self.chains]
        return last

    def next_visit(self, k):
        p = self.p
        candidates = [self.n]
        if self.heap:
            candidates.append(self.heap[0][0])
        if self.acq_at is not None:
            candidates.append(self.acq_at)
        fc = self.fc_at(k)
        lengths = {self.frame_length_in_use()}
        if self.wrap_length is not None and k + 1 < self.length_written + 3:
            lengths.add(self.wrap_length)
        for length in lengths:
            target = length if fc <= length else FRAME_MAX
            candidates.append(k + (target - fc) + 1)
        if self.issuing and not self.ended:
            entry_cycle = self.entry_target()
            if entry_cycle is not None and entry_cycle > fc:
                candidates.append(k + (entry_cycle - fc))
        for direction in (0, 1):
            if any(c.active for c in self.chains if c.direction == direction):
                ticks = p.tick_cycles[direction]
                index = np.searchsorted(ticks, k)
                if index < len(ticks):
                    candidates.append(int(ticks[index]) + 1)
        candidates.append(p.next_detection(k, self.threshold_floor()))
        if self.parser_state == 0:
            candidates.append(p.next_after(p.c5_cycles, k))
        else:
            candidates.append(p.next_after(p.fh_idle_cycles, k))
        candidates.append(p.next_after(p.reset_starts, k))
        return max(k + 1, min(candidates))

    def edge(self, k):
        p = self.p
        waiting_before = self.waiting
        self.waiting_before = waiting_before
        locked_before = self.locked

        # frame counter
        if self.acq_at == k:
            self.fc_base_cycle, self.fc_base_value = k, self.acq_value
            self.acq_at = None
            self.locked = True
            self.acq_frame = True
            self.det_frame = False
            self.misses = 0
            # the sequencer resumes at the next boundary
            self.ended = True
        else:
            previous = self.fc_at(k - 1)
            if previous == self.boundary_length(k) or previous == FRAME_MAX:
                self.boundary(k)

        # gate ticks of the previous cycle
        for direction in (0, 1):
            if p.ph[direction][k - 1] == 13 and not p.in_reset[k - 1]:
                for chain in self.chains:
                    if chain.direction == direction and self.enabled[chain.index]:
                        chain.tick(k - 1)

        # scheduled work for this edge
        while self.heap and self.heap[0][0] == k:
            _, _, _, handler, args = heapq.heappop(self.heap)
            handler(k, *args)

        # cycle k: pilot detection, sequencer, parser
        if p.fh_port_valid[k]:
            matches = int(p.pilot_count[k])
            if matches >= self.threshold_floor():
                self.detection(k, matches)
        if self.issuing and not self.ended:
            self.sequencer(k)
        if not p.fh_port_valid[k]:
            self.parser(k, int(p.fh_port_data[k]))

        # A fall between cycles k-1 and k sets the flag at the next edge, whatever its cause.
        if locked_before and not self.locked:
            self.schedule(k + 1, LOCK_LOST_SET, self.set_lock_lost, True)

    # frame timing

    def boundary(self, k):
        if self.locked:
            if self.acq_frame:
                self.misses = 0
            elif self.det_frame:
                self.misses = 0
                if self.control & 1:
                    self.loop_update(k)
            else:
                self.misses += 1
                if self.misses == 4:
                    self.locked = False
                    self.misses = 0
        self.acq_frame = False
        self.det_frame = False
        self.frame_number = (self.frame_number + 1) & 0xFFFF
        self.fc_base_cycle, self.fc_base_value = k, 0
        self.boundary_edge = k

        if self.waiting and k >= self.commit_cycle + 4:
            self.active_table ^= 1
            self.table_valid = True
            self.waiting = False

        self.issuing = self.locked and self.table_valid
        self.pointer = 0
        self.previous_entry_cycle = -1
        self.ended = not self.issuing

    def loop_update(self, k):
        # gains as held in cycle 0 of the next frame, after this edge's writes
        self.schedule(k, LOOP_GAINS, self.loop_step, clamp(self.det_error, -2048, 2047))

    def loop_step(self, k, error):
        kp = self.loop_gains & 0xFF
        ki = (self.loop_gains >> 8) & 0xFF
        self.integ = clamp(self.integ + ki * error, -(1 << 23), (1 << 23) - 1)
        word = clamp(32768 - ((kp * error + self.integ) >> 6), 0, 65535)
        self.schedule(k + 4, LOOP_UPDATE, self.set_vcxo, word)

    def set_vcxo(self, k, word):
        self.vcxo = word
        self.vcxo_updates.append((k, word))
        self.vcxo_changes.append((k, word, True))

    def set_error_field(self, k, error):
        self.error_field = clamp(error, -2048, 2047) & 0xFFF

    def threshold_floor(self):
        """Least PILOT_THRESHOLD that a sample seen now can meet in its read cycle."""
        # A packet under way can still write the threshold before that cycle, so every sample
        # is followed until its read.
        if self.parser_state:
            return 0
        pending = [args[1] & 0x7F for _, _, _, handler, args in self.heap
                   if handler == self.top_write and args[0] == 4]
        return min([self.threshold] + pending)

    def detection(self, x, matches):
        if self.acq_at is not None:
            return
        self.schedule(x + ERROR_READ, DETECTION, self.error_difference, x, self.fc_at(x), matches)

    def error_difference(self, k, x, count, matches):
        self.schedule(x + WRAP_READ, DETECTION, self.error_wrap, x, count - self.pilot_cycle, matches)

    def error_wrap(self, k, x, difference, matches):
        error = wrap_error(difference, self.frame_length_in_use())
        self.schedule(x + THRESHOLD_READ, DETECTION, self.threshold_compare, x, error, matches)

    def threshold_compare(self, k, x, error, matches):
        if matches >= self.threshold:
            self.schedule(x + JUDGE, DETECTION, self.judge, x, error)

    def judge(self, k, x, error):
        # Acquire or track by the lock state held now, after this edge's writes and boundary.
        if self.acq_at is not None:
            return
        if not self.locked:
            self.acq_at = x + 8
            self.schedule(x + CORRECTION_READ, DETECTION, self.correction)
            self.schedule(x + 8, ERROR_FIELD, self.set_error_field, error)
            self.notes.append(f"acquisition at cycle {x}, error {error}")
        elif abs(error) <= 64:
            # counts in the frame that holds this cycle
            self.count_detection(k, error)

    def correction(self, k):
        # one subtraction only, so a value still above FRAME_LENGTH counts on to FRAME_MAX
        value = self.pilot_cycle + 8
        if value > self.frame_length_in_use():
            value -= self.frame_length_in_use() + 1
        self.acq_value = value

    def count_detection(self, k, error):
        if self.locked and not self.det_frame:
            self.det_frame = True
            self.det_error = error
            self.schedule(k + 4, ERROR_FIELD, self.set_error_field, error)

    # event sequencer

    def entry_target(self):
        """Frame cycle of the current entry, or None when the table has ended."""
        if self.pointer > 255:
            self.ended = True
            return None
        entry = self.tables[self.active_table][self.pointer]
        if entry is None:
            raise ModelError(f"sequencer reads entry {self.pointer} of table {self.active_table}, "
                             "which was never written")
        cycle = entry & 0x1FFFFF
        if (not entry >> 31 or cycle <= self.previous_entry_cycle
                or cycle > self.frame_length_in_use()):
            self.ended = True
            return None
        return cycle

    def sequencer(self, k):
        target = self.entry_target()
        if target is None or target != self.fc_at(k):
            return
        entry = self.tables[self.active_table][self.pointer]
        for chain in self.chains:
            action = (entry >> (21 + 2 * chain.index)) & 3
            if action:
                self.schedule(k + 4, GATE_ACTION, self.gate_action, chain.index, action)
        self.previous_entry_cycle = target
        self.pointer += 1
        self.entry_target()

    def gate_action(self, k, index, action):
        if self.enabled[index]:
            self.chains[index].action(k, action)

    # configuration parser

    def parser(self, k, word):
        tag = word >> 24
        if tag == 0xC5:
            self.parser_words = [word]
            self.parser_state = 1
        elif self.parser_state and tag == 0xC5 + self.parser_state:
            self.parser_words.append(word)
            self.parser_state += 1
            if self.parser_state == 4:
                self.parser_state = 0
                self.command(k, self.parser_words)
        else:
            self.parser_state = 0

    def command(self, t, words):
        w0, w1, w2, w3 = [w & 0xFFFFFF for w in words]
        unit = w0 >> 20
        op = (w0 >> 16) & 0xF
        seq = (w0 >> 12) & 0xF
        address = w0 & 0xFFF
        data = (w1 << 8) | (w2 >> 16)
        received = ((w2 & 0xFFFF) << 16) | (w3 & 0xFFFF)
        payload = [w0 >> 16, (w0 >> 8) & 0xFF, w0 & 0xFF, w1 >> 16, (w1 >> 8) & 0xFF, w1 & 0xFF, w2 >> 16]
        own = int(self.p.unit[t])
        if unit != own and unit != 0xF:
            return
        answer = Answer(t, seq, address, data) if unit != 0xF else None

        def snapshot(cycle, code=None, value=None, frame_offset=0):
            if answer is not None:
                self.schedule(cycle, SNAPSHOT, self.snapshot, answer, code, value, frame_offset)

        if crc32_bytes(payload) != received:
            self.schedule(t + 2, CONFIG, self.crc_failure)
            snapshot(t + 2, 3)
        elif op == 1:
            self.write(t, address, data, answer, snapshot)
        elif op == 2:
            self.read(t, address, answer, snapshot)
        elif op == 3:
            self.schedule(t + 2, CONFIG, self.commit, answer)
        else:
            snapshot(t + 2, 5)
        if answer is not None:
            self.schedule(t + 6, ENQUEUE, self.enqueue, answer)

    def write(self, t, address, data, answer, snapshot):
        if address < 0x40:
            if address in (1, 2, 3, 4, 5, 6, 9):
                self.schedule(t + 2, CONFIG, self.top_write, address, data, answer)
                snapshot(t + 2)
            else:
                snapshot(t + 2, 5)
        elif 0x100 <= address < 0x200:
            self.schedule(t + 2, CONFIG, self.table_write, address - 0x100, data, answer)
            snapshot(t + 2)
        elif 0x200 <= address < 0x300:
            index, offset = (address - 0x200) >> 6, address & 0x3F
            if offset in (1, 2, 3):
                self.schedule(t + 4, CONFIG, self.chain_write, index, offset, data)
                snapshot(t + 4, 0)
            else:
                snapshot(t + 2, 5)
        else:
            snapshot(t + 2, 5)

    def read(self, t, address, answer, snapshot):
        if address < 0x40:
            if address <= 9:
                snapshot(t + 2, 1, lambda: self.top_read(address))
                if address == 7 and answer is not None:
                    self.schedule(t + 3, LOCK_LOST_CLEAR, self.set_lock_lost, False)
            else:
                snapshot(t + 2, 5)
        elif 0x100 <= address < 0x200:
            snapshot(t + 2, 1, lambda: self.table_read(address - 0x100))
        elif 0x200 <= address < 0x300:
            index, offset = (address - 0x200) >> 6, address & 0x3F
            if offset <= 4:
                snapshot(t + 5, 1, lambda: self.chain_read(index, offset))
            else:
                snapshot(t + 2, 5)
        else:
            snapshot(t + 2, 5)

    def snapshot(self, k, answer, code, value, frame_offset):
        if code is not None:
            answer.code = code
        if value is not None:
            answer.data = value()
        answer.frame = (self.frame_number + frame_offset) & 0xFFFF

    def set_lock_lost(self, k, value):
        self.lock_lost = value

    def crc_failure(self, k):
        self.crc_errors = min(self.crc_errors + 1, 0xFFFF)

    def top_write(self, k, address, data, answer):
        code = 0
        if address == 1:
            self.control = data & 1
            if data & 2:
                self.locked = False
                self.misses = 0
                self.acq_frame = False
                self.det_frame = False
                # a frame that is not LOCKED in its cycle 0 issues no events
                if self.boundary_edge == k:
                    self.issuing = False
                    self.ended = True
        elif address == 2:
            self.wrap_length = self.frame_length_in_use()
            self.length_written = k
            self.frame_length = data & 0x1FFFFF
        elif address == 3:
            self.pilot_cycle = data & 0x1FFFFF
        elif address == 4:
            self.threshold = data & 0x7F
        elif address == 5:
            self.loop_gains = data & 0xFFFF
        elif address == 6:
            if self.control & 1:
                code = 5
            else:
                self.vcxo = data & 0xFFFF
                self.integ = 0
                self.vcxo_updates = [u for u in self.vcxo_updates if u[0] != k]
                self.vcxo_changes = [u for u in self.vcxo_changes if u[0] != k]
                self.vcxo_updates.append((k, self.vcxo))
                self.vcxo_changes.append((k, self.vcxo, True))
        elif address == 9:
            self.crc_errors = 0
        if answer is not None:
            answer.code = code

    def top_read(self, address):
        if address == 0:
            return 0x7DA00002
        if address == 1:
            return self.control & 1
        if address == 2:
            return self.frame_length
        if address == 3:
            return self.pilot_cycle
        if address == 4:
            return self.threshold
        if address == 5:
            return self.loop_gains
        if address == 6:
            return self.vcxo
        if address == 7:
            return (int(self.locked) | (int(self.table_valid) << 1) | (int(self.waiting) << 2)
                    | (self.active_table << 3) | (int(self.lock_lost) << 4) | (self.error_field << 16))
        if address == 8:
            return self.frame_number
        return self.crc_errors

    def table_write(self, k, index, data, answer):
        if self.waiting_before:
            code = 4
        else:
            self.tables[self.active_table ^ 1][index] = data
            code = 0
        if answer is not None:
            answer.code = code

    def table_read(self, index):
        entry = self.tables[self.active_table ^ 1][index]
        if entry is None:
            raise ModelError(f"read of shadow entry {index}, which was never written")
        return entry

    def commit(self, k, answer):
        if self.waiting_before:
            if answer is not None:
                answer.code = 4
                answer.frame = self.frame_number
            return
        self.waiting = True
        self.commit_cycle = k
        if answer is not None:
            answer.code = 2
            answer.data = 0
            self.schedule(k + 3, SNAPSHOT, self.snapshot, answer, None, None, 1)

    def chain_write(self, k, index, offset, data):
        if self.enabled[index]:
            self.chains[index].write(k, offset, data)

    def chain_read(self, index, offset):
        if not self.enabled[index]:
            return 0
        return self.chains[index].read(offset)

    # status words

    def enqueue(self, k, answer):
        idle = self.p.fh_tx_idle_cycles
        position = np.searchsorted(idle, max(answer.t + 10, self.last_s2 + 1))
        if position + 2 >= len(idle):
            return
        slots = [int(idle[position + i]) for i in range(3)]
        unit = int(self.p.unit[answer.t])
        data = answer.data & 0xFFFFFFFF
        words = [0xD5000000 | (unit << 20) | (answer.code << 16) | (answer.seq << 12) | answer.address,
                 0xD6000000 | (data >> 8),
                 0xD7000000 | ((data & 0xFF) << 16) | answer.frame]
        self.emissions.extend(zip(slots, words))
        self.last_s2 = slots[2]
