import collections

MASK64 = (1 << 64) - 1
MASK32 = (1 << 32) - 1
PATTERN_MASK = (1 << 24) - 1
SLICES = 8
CHANNELS = 64

# CONTROL WORDS
REPEAT = 0
FILL0 = 1
FILL1 = 2
LITERAL = 3

# STREAMS
LOAD = 0
EXPECTED = 1
MASK = 2
STREAMS = 3

# STEP KINDS
SHIFT = 0
CAPTURE = 1
IDLE = 2

# TOP REGISTERS
TOP_ID = 0x000
TOP_COMMAND = 0x004
TOP_STATUS = 0x008
TOP_TEST_CYCLE = 0x00C
ID_VALUE = 0x5CE00001

# SLICE REGISTERS
CTRL = 0x000
STATUS = 0x004
LOOP = 0x008
PASSES = 0x00C
MISR_POLY = 0x010
MISR_SEED = 0x014
MISR = 0x018
COMMAND = 0x01C
STICKY_LO = 0x020
STICKY_HI = 0x024
DISABLE_LO = 0x028
DISABLE_HI = 0x02C
STEP = 0x040
LOAD_MAP = 0x100
UNLOAD_MAP = 0x200

POLY_RESET = 0x04C11DB7
SEED_RESET = 0xFFFFFFFF
CTRL_SIGNATURE = 1
CTRL_HALT_ENABLE = 2
BROADCAST_WINDOW = 15


class StreamError(Exception):
    pass


# CONTROL WORD CODING

def control_word(kind, count, ignored=0):
    if not 1 <= count <= 65536:
        raise ValueError("count %d out of range" % count)
    return (kind << 62) | ((ignored & ((1 << 46) - 1)) << 16) | (count - 1)


def decode_control(word):
    return (word >> 62) & 3, (word & 0xFFFF) + 1


class Decompressor:
    def __init__(self):
        self.flush()

    def flush(self):
        self.last = 0
        self.pending = collections.deque()
        self.words = []

    def push(self, words):
        self.words.extend(words)
        self.decode()

    def decode(self):
        index = 0
        while index < len(self.words):
            kind, count = decode_control(self.words[index])
            if kind == LITERAL:
                if index + 1 + count > len(self.words):
                    break
                raw = self.words[index + 1:index + 1 + count]
                self.pending.extend(raw)
                self.last = raw[-1]
                index += 1 + count
                continue
            if kind == FILL0:
                self.last = 0
            elif kind == FILL1:
                self.last = MASK64
            self.pending.extend([self.last] * count)
            index += 1
        self.words = self.words[index:]

    def take(self, count):
        if count > len(self.pending):
            raise StreamError("stream holds %d slices, run needs %d" % (len(self.pending), count))
        return [self.pending.popleft() for _ in range(count)]


def expand(words, last=0):
    decompressor = Decompressor()
    decompressor.last = last
    decompressor.push(words)
    if decompressor.words:
        raise StreamError("stream ends inside a LITERAL")
    return list(decompressor.pending), decompressor.last


# SEQUENCER

def step_fields(value):
    kind = (value >> 16) & 3
    if kind == 3:
        kind = IDLE
    return kind, (value & 0xFFFF) + 1, (value >> 20) & 0xF


def step_order(loop_value, passes_value):
    first = loop_value & 0xF
    last = (loop_value >> 8) & 0xF
    end = (loop_value >> 16) & 0xF
    if last < first or last > end:
        return list(range(end + 1))
    order = list(range(first))
    order += list(range(first, last + 1)) * ((passes_value & PATTERN_MASK) + 1)
    order += list(range(last + 1, end + 1))
    return order


def count_shifts(steps, loop_value, passes_value):
    total = 0
    for index in step_order(loop_value, passes_value):
        kind, clocks, _ = step_fields(steps[index])
        if kind == SHIFT:
            total += clocks
    return total


Advance = collections.namedtuple("Advance", "step kind capture cycle pattern")


def advances(steps, loop_value, passes_value):
    captures = 0
    cycle = 0
    result = []
    for index in step_order(loop_value, passes_value):
        kind, clocks, capture = step_fields(steps[index])
        for _ in range(clocks):
            pattern = (captures - 1) & PATTERN_MASK
            result.append(Advance(index, kind, capture if kind == CAPTURE else 0, cycle, pattern))
            cycle += 1
        if kind == CAPTURE:
            captures += 1
    return result


def step_code(advance):
    if advance.kind == SHIFT:
        return 0x30
    if advance.kind == CAPTURE:
        return advance.capture
    return 0x20


# CROSSBARS

def map_offset(field, reach):
    bits = reach.bit_length() - 1
    value = field & ((1 << bits) - 1)
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def load_crossbar(data, offsets, reach):
    result = 0
    for channel in range(CHANNELS):
        chain = (channel + map_offset(offsets[channel], reach)) % CHANNELS
        result |= ((data >> chain) & 1) << channel
    return result


def unload_crossbar(data, offsets, reach):
    result = 0
    for chain in range(CHANNELS):
        channel = (chain + map_offset(offsets[chain], reach)) % CHANNELS
        result |= ((data >> channel) & 1) << chain
    return result


# COMPARE AND SIGNATURE

def fail_vector(unload, expected, mask, disable=0):
    return (unload ^ expected) & ~(mask | disable) & MASK64


def misr_step(misr, poly, unload, mask, disable=0):
    masked = unload & ~(mask | disable) & MASK64
    fold = (masked & MASK32) ^ (masked >> 32)
    feedback = poly if (misr >> 31) & 1 else 0
    return ((misr << 1) & MASK32) ^ feedback ^ fold


def fail_record(fail, cycle, pattern, slice_number, halt, first):
    return ((fail & MASK64) << 64) | ((cycle & MASK32) << 32) | ((pattern & PATTERN_MASK) << 8) \
        | ((slice_number & 7) << 5) | (int(halt) << 1) | int(first)


def record_fields(record):
    return {
        "fail": record >> 64,
        "cycle": (record >> 32) & MASK32,
        "pattern": (record >> 8) & PATTERN_MASK,
        "slice": (record >> 5) & 7,
        "zero": (record >> 2) & 7,
        "halt": (record >> 1) & 1,
        "first": record & 1,
    }


# SLICE

class Slice:
    def __init__(self, number, reach):
        self.number = number
        self.reach = reach
        self.ctrl = 0
        self.loop = 0
        self.passes = 0
        self.poly = POLY_RESET
        self.seed = SEED_RESET
        self.misr = SEED_RESET
        self.sticky = 0
        self.errors = 0
        self.halt_request = False
        self.disable = 0
        self.steps = [0] * 16
        self.load_map = [0] * CHANNELS
        self.unload_map = [0] * CHANNELS
        self.decompressors = [Decompressor() for _ in range(STREAMS)]

    def signature(self):
        return bool(self.ctrl & CTRL_SIGNATURE)

    def halt_enable(self):
        return bool(self.ctrl & CTRL_HALT_ENABLE)

    def streams_in_use(self):
        if self.signature():
            return [LOAD, MASK]
        return [LOAD, EXPECTED, MASK]

    def flush(self):
        for decompressor in self.decompressors:
            decompressor.flush()
        self.halt_request = False

    def map_mask(self):
        return self.reach - 1

    def write(self, offset, data):
        if offset == CTRL:
            self.ctrl = data & 3
        elif offset == LOOP:
            self.loop = data & 0x000F0F0F
        elif offset == PASSES:
            self.passes = data & PATTERN_MASK
        elif offset == MISR_POLY:
            self.poly = data & MASK32
        elif offset == MISR_SEED:
            self.seed = data & MASK32
        elif offset == DISABLE_LO:
            self.disable = (self.disable & ~MASK32) | (data & MASK32)
        elif offset == DISABLE_HI:
            self.disable = (self.disable & MASK32) | ((data & MASK32) << 32)
        elif offset == COMMAND:
            if data & 1:
                self.sticky = 0
            if data & 2:
                self.misr = self.seed
            if data & 4:
                self.errors = 0
        elif STEP <= offset < STEP + 64:
            self.steps[(offset - STEP) >> 2] = data & 0x00F3FFFF
        elif LOAD_MAP <= offset < LOAD_MAP + 256:
            self.load_map[(offset - LOAD_MAP) >> 2] = data & self.map_mask()
        elif UNLOAD_MAP <= offset < UNLOAD_MAP + 256:
            self.unload_map[(offset - UNLOAD_MAP) >> 2] = data & self.map_mask()

    def read(self, offset, state):
        if offset == CTRL:
            return self.ctrl
        if offset == STATUS:
            idle = state != "running" and not self.halt_request
            busy = state == "running"
            return int(idle) | (int(busy) << 1) | (int(self.halt_request) << 2) | (1 << 3) \
                | (self.errors << 4)
        if offset == LOOP:
            return self.loop
        if offset == PASSES:
            return self.passes
        if offset == MISR_POLY:
            return self.poly
        if offset == MISR_SEED:
            return self.seed
        if offset == MISR:
            return self.misr
        if offset == STICKY_LO:
            return self.sticky & MASK32
        if offset == STICKY_HI:
            return self.sticky >> 32
        if offset == DISABLE_LO:
            return self.disable & MASK32
        if offset == DISABLE_HI:
            return self.disable >> 32
        if STEP <= offset < STEP + 64:
            return self.steps[(offset - STEP) >> 2]
        if LOAD_MAP <= offset < LOAD_MAP + 256:
            return self.load_map[(offset - LOAD_MAP) >> 2]
        if UNLOAD_MAP <= offset < UNLOAD_MAP + 256:
            return self.unload_map[(offset - UNLOAD_MAP) >> 2]
        return 0


# WRITES DURING A RUN

# A write reaches every slice in the same clock, four clocks after the
# issue edge.
def slice_arrival(issue_edge, number):
    return issue_edge + 4


# A disable write sampled at the slice at edge `arrival` applies to every
# unload word sampled at the slice's port at that edge or later.
def first_affected(arrival, sample_edges):
    for index, edge in enumerate(sample_edges):
        if edge >= arrival:
            return index
    return len(sample_edges)


RUN_WRITES = (DISABLE_LO, DISABLE_HI, COMMAND)


# MISR at the end of a run when a load_seed meets word `first` of the words
# that the run compresses, for every `first`. The seed wins, so the word
# it meets is the first one compressed after it.
def seeded_signatures(seed, poly, words):
    result = []
    for first in range(len(words) + 1):
        misr = seed
        for word in words[first:]:
            misr = misr_step(misr, poly, word, 0)
        result.append(misr)
    return result


# RUN RESULTS

class SliceResult:
    def __init__(self):
        self.loads = []
        self.unloads = []
        self.records = []
        self.record_shifts = []
        self.compressed = []
        self.misr = 0
        self.sticky = 0


class RunResult:
    def __init__(self, advance_list):
        self.advances = advance_list
        self.steps = [step_code(advance) for advance in advance_list]
        self.shift_cycles = [advance.cycle for advance in advance_list if advance.kind == SHIFT]
        self.shift_patterns = [advance.pattern for advance in advance_list if advance.kind == SHIFT]
        self.slices = [SliceResult() for _ in range(SLICES)]
        self.halt_limit = 0


# ENGINE

class Engine:
    def __init__(self, reach=64):
        self.reach = reach
        self.reset_core()

    def reset_core(self):
        self.slices = [Slice(number, self.reach) for number in range(SLICES)]
        self.state = "idle"
        self.start_ignored = False
        self.test_cycle = 0
        self.plan = None

    def flush(self):
        for unit in self.slices:
            unit.flush()
        self.state = "idle"
        self.plan = None

    # CONFIGURATION ACCESS

    # The sequencer runs from the start until the run's last advance, and
    # after a halt until the flush, and ignores writes of its table meanwhile.
    def table_locked(self, offset):
        in_table = offset in (LOOP, PASSES) or STEP <= offset < STEP + 64
        return in_table and self.state != "idle"

    def write(self, address, data, strobe=0xF):
        if strobe != 0xF:
            return
        window = (address >> 12) & 0xF
        offset = address & 0xFFC
        if window != 0 and self.table_locked(offset):
            return
        if window == 0:
            if offset == TOP_COMMAND:
                self.command(data)
        elif 1 <= window <= SLICES:
            self.slices[window - 1].write(offset, data)
        elif window == BROADCAST_WINDOW:
            for unit in self.slices:
                unit.write(offset, data)

    def command(self, data):
        if data & 4:
            self.start_ignored = False
        if data & 2:
            self.flush()
            if data & 1:
                self.start_ignored = True
        elif data & 1:
            self.start()

    def read(self, address):
        window = (address >> 12) & 0xF
        offset = address & 0xFFC
        if window == 0:
            return self.read_top(offset)
        if 1 <= window <= SLICES:
            return self.slices[window - 1].read(offset, self.state)
        if window == BROADCAST_WINDOW:
            value = 0
            for unit in self.slices:
                value |= unit.read(offset, self.state)
            return value
        return 0

    def read_top(self, offset):
        if offset == TOP_ID:
            return ID_VALUE
        if offset == TOP_STATUS:
            requests = 0
            for unit in self.slices:
                requests |= int(unit.halt_request) << unit.number
            all_idle = self.state != "running" and requests == 0
            return int(self.state == "running") | (int(self.state == "halted") << 1) \
                | (int(all_idle) << 2) | (1 << 3) | (1 << 4) | (int(self.start_ignored) << 5) \
                | (requests << 8)
        if offset == TOP_TEST_CYCLE:
            return self.test_cycle & MASK32
        return 0

    # RUN CONTROL

    def start(self):
        if self.state != "idle":
            self.start_ignored = True
            return False
        reference = self.slices[0]
        for unit in self.slices:
            if unit.steps != reference.steps or unit.loop != reference.loop \
                    or unit.passes != reference.passes:
                raise ValueError("sequencer settings differ between slices")
        for unit in self.slices:
            unit.sticky = 0
            unit.misr = unit.seed
        self.test_cycle = 0
        self.plan = advances(reference.steps, reference.loop, reference.passes)
        self.state = "running"
        if not any(advance.kind == SHIFT for advance in self.plan):
            self.test_cycle = len(self.plan)
            self.state = "idle"
            self.plan = None
        return True

    # A change is (address, data, first), where first[k] is the index of the
    # first unload word of slice k that the write applies to.
    def run(self, streams, unloads, changes=()):
        if self.state != "running" or self.plan is None:
            raise ValueError("run without an accepted start")
        for address, _, first in changes:
            if address & 0xFFC not in RUN_WRITES or len(first) != SLICES:
                raise ValueError("no timing known for a write to %04x during a run" % address)
        result = RunResult(self.plan)
        shifts = len(result.shift_cycles)
        halt_shift = None
        for unit in self.slices:
            slice_result = result.slices[unit.number]
            for stream in range(STREAMS):
                unit.decompressors[stream].push(streams[unit.number][stream])
            in_use = unit.streams_in_use()
            decoded = {stream: unit.decompressors[stream].take(shifts) for stream in in_use}
            words = unloads[unit.number]
            if len(words) != shifts:
                raise ValueError("slice %d has %d unload words for %d shifts" % (unit.number, len(words), shifts))
            first = True
            for index in range(shifts):
                for address, data, first_word in changes:
                    window = (address >> 12) & 0xF
                    if first_word[unit.number] == index and window in (unit.number + 1, BROADCAST_WINDOW):
                        unit.write(address & 0xFFC, data)
                slice_result.loads.append(load_crossbar(decoded[LOAD][index], unit.load_map, self.reach))
                slice_result.unloads.append(words[index])
                logical = unload_crossbar(words[index], unit.unload_map, self.reach)
                mask = decoded[MASK][index]
                if unit.signature():
                    unit.misr = misr_step(unit.misr, unit.poly, logical, mask, unit.disable)
                    slice_result.compressed.append(logical & ~(mask | unit.disable) & MASK64)
                    continue
                fail = fail_vector(logical, decoded[EXPECTED][index], mask, unit.disable)
                if not fail:
                    continue
                unit.sticky |= fail
                raised = unit.halt_enable() and not unit.halt_request
                if raised:
                    unit.halt_request = True
                    if halt_shift is None or index < halt_shift:
                        halt_shift = index
                record = fail_record(fail, result.shift_cycles[index], result.shift_patterns[index],
                                     unit.number, raised, first)
                first = False
                slice_result.records.append(record)
                slice_result.record_shifts.append(index)
            slice_result.misr = unit.misr
            slice_result.sticky = unit.sticky
        if halt_shift is None:
            self.state = "idle"
            self.test_cycle = len(self.plan)
        else:
            self.state = "halted"
            self.test_cycle = None
            result.halt_limit = halt_shift + 1
        self.plan = None
        return result
