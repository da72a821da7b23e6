"""Generate the SCE bench cases from the reference model.

Usage: python3 model/make_cases.py OUTPUT_FOLDER

Every case folder holds the files of the verification contract and three more:

- record_shifts<k>.hex: for each line of records<k>.hex, the index of its
  failing shift within the run (16 hex digits).
- pauses.hex: lane pauses for the controller model, 16 hex digits each,
  {lane[63:56], stream[55:48], word[47:32], shifts[31:16], clocks[15:0]}.
  Word `word` of that stream and every later one is held until slice `lane`
  has made `shifts` shifts in this run and `clocks` more clocks have passed.
  The list ends with a line of all ones.
- apb.hex: a scripted APB sequence, 22 hex digits each, {op[87:84],
  strobe[83:80], addr[79:64], data[63:32], mask[31:0]}. Op 1 writes data
  with those strobes, op 2 reads and expects (prdata & mask) == data with
  pslverr low, op f ends the script.

Cases whose run meets a load_seed hold seeded<k>.hex as well: line j is
the MISR of slice k at the end of the run if the load_seed meets unload
word j, so that word is the first compressed after the seed (8 hex
digits, one line more than the run has shifts).

A stream or record file without entries holds one zero line, which counts.hex
does not count. In a halt case line 50 of counts.hex is one more than the
index of the shift whose fail raised the first halt request. Records of the
shifts below it are certain, and the strip makes at least that many shifts.
Steps, loads and records past the halt are listed as if the run went on.

The runs use their cases in this order, from the bench's reset:

- workload, literal, starve, backpressure: one case.
- signature: signature, then signature_switch and signature_next. In
  signature_switch every stream holds one FILL0 word of 65,536 slices, and
  the expected word is held back until 200 clocks after shift 100. The
  bench writes CTRL = 0 to every slice after 100 shifts, which acts from
  the next run, so the run ends in signature mode. signature_next writes no
  CTRL and runs in compare mode on that write, while the bench writes
  CTRL = 1 to every slice halfway through it.
- reset_apb: reset_apb, then reset_apb_seed, a signature run in which the
  bench writes load_seed to every slice and cuts the write with an APB
  reset.
- halt: halt_0 to halt_11 and disable_quiet, each after a FLUSH but the
  first. halt_0 fails in every slice at once, halt_1 to halt_8 in slice 0
  to 7 while shifting, halt_9 in slice 3 while its lane is starved, halt_10
  in slice 6 just before a capture step. halt_11 fails in slice 5 on one
  enabled chain beside differing chains that are masked, disabled or both,
  while slice 1 differs only on disabled chains. disable_quiet enables the
  halt in slices 0 to 3 and makes no halt: slice 2 differs only on a
  disabled chain, slice 3 has every chain disabled, and slice 6 fails
  without halt.
- reset_core: reset_core_a, core reset, reset_core_b.
- restart: restart_a (halts), FLUSH, restart_b.
- registers: the APB script alone, with pat_source_ready high and no words.
- crossbar: overflow, then crossbar_0 to crossbar_7, each after a FLUSH.
  Before the start of overflow the bench fills every FIFO and sends one word
  more on each stream, which the engine must drop. Each crossbar case gives
  every load and unload map of every slice a new offset, with random data
  after two words of alternating bits, an unmasked random expected word and
  a random unload word at every shift, so every shift fails. Case k holds
  back the last one to four load words of lane k until the strip has
  stalled, so that slice meets the end of the run short of data.
- maps: maps_0 to maps_7, each after a FLUSH but the first, continue the map
  walk of the crossbar cases in six shifts each, so that over the sixteen
  maps every output of both crossbars takes every odd offset. Then the APB
  script of maps_read reads back every map entry of slice 0, the bench
  applies a core reset, and maps_reset runs on the maps that the reset left.
  Then disable_live runs with a broadcast write to DISABLE_LO in its
  middle. Its files hold the run with the value before the write, and those
  of disable_live_after, which the bench does not run, hold the same run
  with the value after it; regs.hex of disable_live_after holds that one
  write. Every shift from 280 to 343 of both makes a record in every slice.

Map offsets stay within -16 to 15, so the results hold for any XBAR_REACH
from 32 to 64.
"""

import copy
import os
import random
import sys

import sce_model as model

MASK64 = model.MASK64
TERMINATOR = 0xFFFF00000000
PAUSE_END = (1 << 64) - 1
OFFSET_RANGE = (-16, 15)
MAP_READ_MASK = 0xFFFFFFDF


# REGISTER VALUES

def step(kind, clocks, capture=0):
    return (capture << 20) | (kind << 16) | (clocks - 1)


def loop(first, last, end):
    return first | (last << 8) | (end << 16)


def field(offset):
    return offset & 0x3F


def configuration(ctrl, steps, loop_value, passes, load_maps, unload_maps, polys=None, seeds=None, disables=None):
    table = steps + [0] * (16 - len(steps))
    result = []
    for number in range(model.SLICES):
        disable = disables[number] if disables else 0
        values = {
            model.CTRL: ctrl[number] if isinstance(ctrl, list) else ctrl,
            model.LOOP: loop_value,
            model.PASSES: passes,
            model.MISR_POLY: polys[number] if polys else model.POLY_RESET,
            model.MISR_SEED: seeds[number] if seeds else model.SEED_RESET,
            model.DISABLE_LO: disable & model.MASK32,
            model.DISABLE_HI: disable >> 32,
        }
        for index in range(16):
            values[model.STEP + 4 * index] = table[index]
        for channel in range(model.CHANNELS):
            values[model.LOAD_MAP + 4 * channel] = field(load_maps[number][channel])
            values[model.UNLOAD_MAP + 4 * channel] = field(unload_maps[number][channel])
        result.append(values)
    return result


def config_writes(engine, desired):
    writes = []
    for offset in desired[0]:
        values = [desired[number][offset] for number in range(model.SLICES)]
        current = [engine.slices[number].read(offset, engine.state) for number in range(model.SLICES)]
        if values == current:
            continue
        if len(set(values)) == 1:
            writes.append(((model.BROADCAST_WINDOW << 12) | offset, values[0]))
            continue
        for number in range(model.SLICES):
            if values[number] != current[number]:
                writes.append((((number + 1) << 12) | offset, values[number]))
    return writes


# CROSSBAR MAPS

def unload_plan(rng, swaps, cycles):
    offsets = [0] * model.CHANNELS
    used = set()

    def place(distances):
        for _ in range(1000):
            start = rng.randrange(model.CHANNELS)
            chains = [start]
            for distance in distances:
                chains.append((chains[-1] + distance) % model.CHANNELS)
            if used.isdisjoint(chains):
                break
        else:
            raise RuntimeError("no room for a map cycle")
        used.update(chains)
        total = 0
        for chain, distance in zip(chains, distances):
            offsets[chain] = distance
            total += distance
        offsets[chains[-1]] = -total

    place([5, 3])
    offsets_wrap = [rng.randint(2, 9)]
    for _ in range(100):
        start = rng.randint(model.CHANNELS - offsets_wrap[0], model.CHANNELS - 1)
        other = (start + offsets_wrap[0]) % model.CHANNELS
        if start not in used and other not in used:
            used.update([start, other])
            offsets[start] = offsets_wrap[0]
            offsets[other] = -offsets_wrap[0]
            break
    for _ in range(swaps):
        place([rng.randint(1, 15)])
    for _ in range(cycles):
        first = rng.randint(1, 8)
        place([first, rng.randint(1, 16 - first)])
    return offsets


def load_plan(rng, entries):
    offsets = [0] * model.CHANNELS
    offsets[0] = -rng.randint(1, 16)
    offsets[model.CHANNELS - 1] = rng.randint(1, 15)
    channels = rng.sample(range(1, model.CHANNELS - 1), entries)
    for channel in channels:
        offset = 0
        while offset == 0:
            offset = rng.randint(*OFFSET_RANGE)
        offsets[channel] = offset
    return offsets


def unload_inverse(logical, offsets):
    word = 0
    for chain in range(model.CHANNELS):
        channel = (chain + offsets[chain]) % model.CHANNELS
        word |= ((logical >> chain) & 1) << channel
    return word


def check_permutation(offsets):
    targets = {(chain + offsets[chain]) % model.CHANNELS for chain in range(model.CHANNELS)}
    if len(targets) != model.CHANNELS:
        raise RuntimeError("unload map is not a permutation")


def slice_maps(rng, load_entries, swaps, cycles, shared=True):
    if shared:
        load_maps = [load_plan(rng, load_entries)] * model.SLICES
        unload_maps = [unload_plan(rng, swaps, cycles)] * model.SLICES
    else:
        load_maps = [load_plan(rng, load_entries) for _ in range(model.SLICES)]
        unload_maps = [unload_plan(rng, swaps, cycles) for _ in range(model.SLICES)]
    for offsets in unload_maps:
        check_permutation(offsets)
    return load_maps, unload_maps


# STREAM BUILDER

def dense(rng):
    return rng.getrandbits(64)


def sparse(rng):
    return rng.getrandbits(64) & rng.getrandbits(64) & rng.getrandbits(64)


class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.words = []
        self.slices = []
        self.last = 0

    def control(self, kind, count):
        ignored = self.rng.getrandbits(46) if self.rng.random() < 0.3 else 0
        self.words.append(model.control_word(kind, count, ignored))

    def repeat(self, count):
        self.control(model.REPEAT, count)
        self.slices += [self.last] * count

    def fill(self, value, count):
        self.control(model.FILL1 if value else model.FILL0, count)
        self.last = MASK64 if value else 0
        self.slices += [self.last] * count

    def literal(self, raw):
        self.control(model.LITERAL, len(raw))
        self.words += raw
        self.slices += raw
        self.last = raw[-1]

    def mixed(self, count, data, literal_share=0.25, runs=(6, 30), literals=(2, 6),
              ones_share=0.3, start_repeat=False):
        target = len(self.slices) + count
        after_literal = False
        if start_repeat:
            self.repeat(min(count, self.rng.randint(*runs)))
        while len(self.slices) < target:
            left = target - len(self.slices)
            if not after_literal and self.rng.random() < literal_share:
                length = min(left, self.rng.randint(*literals))
                self.literal([data(self.rng) for _ in range(length)])
                after_literal = True
                continue
            length = min(left, self.rng.randint(*runs))
            if not after_literal and self.rng.random() < 0.05:
                length = 1
            after_literal = False
            if self.last != 0 and self.rng.random() < 0.4:
                self.repeat(length)
            elif self.rng.random() < ones_share:
                self.fill(1, length)
            else:
                self.fill(0, length)

    def literal_run(self, count, data, lengths=(20, 250)):
        target = len(self.slices) + count
        while len(self.slices) < target:
            length = min(target - len(self.slices), self.rng.randint(*lengths))
            self.literal([data(self.rng) for _ in range(length)])

    def one_and_half(self, pairs, data):
        for _ in range(pairs):
            self.literal([data(self.rng)])
            self.fill(0, 1)


def slices_before(words, index):
    count = 0
    position = 0
    while position < index:
        kind, length = model.decode_control(words[position])
        if kind == model.LITERAL:
            available = min(length, index - position - 1)
            count += available
            position += 1 + length
            continue
        count += length
        position += 1
    return count


def pause(lane, stream, words, index, clocks, margin=8):
    shifts = max(0, slices_before(words, index) - margin)
    return (lane << 56) | (stream << 48) | (index << 32) | (shifts << 16) | clocks


# FAILS AND UNLOAD WORDS

def fail_bits(rng, mask, style):
    open_bits = ~mask & MASK64
    if not open_bits:
        return 0
    if style == "word":
        bits = rng.getrandbits(64) & open_bits
        return bits or (open_bits & -open_bits)
    positions = [bit for bit in range(model.CHANNELS) if (open_bits >> bit) & 1]
    chosen = rng.sample(positions, min(len(positions), rng.choice([1, 1, 2, 3])))
    bits = 0
    for bit in chosen:
        bits |= 1 << bit
    return bits


# Masks here are the effective ones (mask OR disable). A flip inverts
# logical chains on top of the noise, and fails on the chains that it leaves
# open.
def make_unloads(rng, expected, masks, offsets, fails, noise, flips=None):
    open_shifts = [index for index in range(len(masks)) if masks[index] != MASK64]
    planned = {}
    for shift, style in fails:
        later = [index for index in open_shifts if index >= shift and index not in planned]
        earlier = [index for index in open_shifts if index < shift and index not in planned]
        planned[later[0] if later else earlier[-1]] = style
    words = []
    injected = {}
    for index in range(len(masks)):
        logical = expected[index] if expected is not None else rng.choice([0, MASK64, dense(rng), dense(rng)])
        if rng.random() < noise:
            logical ^= rng.getrandbits(64) & masks[index]
        if index in planned and expected is not None:
            bits = fail_bits(rng, masks[index], planned[index])
            logical ^= bits
            injected[index] = bits
        flip = flips(index) if flips else 0
        if flip:
            logical ^= flip
            if flip & ~masks[index] and expected is not None:
                injected[index] = injected.get(index, 0) | (flip & ~masks[index] & MASK64)
        words.append(unload_inverse(logical, offsets))
    return words, injected


# CASES

class Case:
    def __init__(self, name, action):
        self.name = name
        self.action = action
        self.writes = []
        self.streams = [[[] for _ in range(model.STREAMS)] for _ in range(model.SLICES)]
        self.unloads = [[] for _ in range(model.SLICES)]
        self.pauses = []
        self.apb = []
        self.result = None
        self.shifts = 0
        self.advances = 0
        self.misr = [model.SEED_RESET] * model.SLICES
        self.sticky = [0] * model.SLICES
        self.maps = None
        self.seeded = None
        self.late_writes = []


def prepare(engine, case, desired):
    if case.action == "reset":
        engine.reset_core()
    elif case.action == "flush":
        engine.flush()
    case.writes = config_writes(engine, desired)
    for address, data in case.writes:
        engine.write(address, data)
    if not engine.start():
        raise RuntimeError("start refused in %s" % case.name)
    case.advances = len(engine.plan)
    case.shifts = sum(1 for advance in engine.plan if advance.kind == model.SHIFT)
    return case.shifts


def collect_streams(case, builders):
    for number in range(model.SLICES):
        for stream in range(model.STREAMS):
            builder = builders[number][stream]
            if builder is None:
                continue
            decoded, _ = model.expand(builder.words)
            if decoded != builder.slices or len(decoded) != case.shifts:
                raise RuntimeError("%s slice %d stream %d decodes wrongly" % (case.name, number, stream))
            case.streams[number][stream] = builder.words


def conclude(engine, case):
    case.result = engine.run(case.streams, case.unloads)
    for number in range(model.SLICES):
        slice_result = case.result.slices[number]
        case.misr[number] = slice_result.misr
        case.sticky[number] = slice_result.sticky
    return case


def finish(engine, case, builders, fails, rng, unload_maps, noise=0.3, flips=None):
    collect_streams(case, builders)
    expected_fails = {}
    for number in range(model.SLICES):
        unit = engine.slices[number]
        expected = None if unit.signature() else builders[number][model.EXPECTED].slices
        masks = [mask | unit.disable for mask in builders[number][model.MASK].slices]
        case.unloads[number], injected = make_unloads(
            rng, expected, masks, unload_maps[number], fails.get(number, []), noise,
            (flips or {}).get(number))
        expected_fails[number] = injected
    conclude(engine, case)
    for number in range(model.SLICES):
        slice_result = case.result.slices[number]
        found = {shift: model.record_fields(record)["fail"]
                 for shift, record in zip(slice_result.record_shifts, slice_result.records)}
        if found != expected_fails[number]:
            raise RuntimeError("%s slice %d fails differ from the plan" % (case.name, number))
    return case


def builders_for(rng, engine, shifts, load_style, expected_style, mask_style):
    result = []
    for number in range(model.SLICES):
        unit = engine.slices[number]
        row = [Stream(rng), None if unit.signature() else Stream(rng), Stream(rng)]
        load_style(number, row[model.LOAD], shifts)
        if row[model.EXPECTED] is not None:
            expected_style(number, row[model.EXPECTED], shifts)
        mask_style(number, row[model.MASK], shifts)
        result.append(row)
    return result


def plain(start_repeat_lanes=(), **options):
    def style(number, stream, shifts):
        stream.mixed(shifts, options.get("data", dense), start_repeat=number in start_repeat_lanes,
                     **{key: value for key, value in options.items() if key != "data"})
    return style


def mask_plain(**options):
    options.setdefault("ones_share", 0.15)
    return plain(data=sparse, **options)


def spread_fails(rng, shifts, per_slice, early=()):
    fails = {}
    styles = ["bit", "few", "word"]
    for number in range(model.SLICES):
        chosen = sorted(rng.sample(range(8, shifts - 8), per_slice))
        if number in early:
            chosen = sorted(set([early[number]] + chosen))
        fails[number] = [(shift, rng.choice(styles)) for shift in chosen]
    return fails


# THROUGHPUT CHECK

def check_rate(case, prefill=128):
    for number in range(model.SLICES):
        needed = []
        for stream in range(model.STREAMS):
            words = case.streams[number][stream]
            counts = [0] * (case.shifts + 1)
            position = 0
            produced = 0
            while position < len(words):
                kind, length = model.decode_control(words[position])
                size = 1 + (length if kind == model.LITERAL else 0)
                for offset in range(length):
                    used = position + (offset + 2 if kind == model.LITERAL else 1)
                    counts[produced + offset + 1] = used
                position += size
                produced += length
            needed.append(counts)
            debt = 0
            for shift in range(1, case.shifts + 1):
                debt = max(0, debt + counts[shift] - counts[shift - 1] - 1)
                if debt > 2:
                    raise RuntimeError("%s slice %d stream %d outruns its decoder" % (case.name, number, stream))
                if counts[shift] > prefill + shift / 3.0:
                    raise RuntimeError("%s slice %d stream %d outruns its share" % (case.name, number, stream))
        for shift in range(1, case.shifts + 1):
            total = sum(counts[shift] for counts in needed)
            if total > 3 * prefill - 64 + 0.8 * shift:
                raise RuntimeError("%s lane %d outruns its lane" % (case.name, number))


def lane_ratio(case):
    return max(sum(len(words) for words in case.streams[number]) / float(case.shifts)
               for number in range(model.SLICES))


# RUNS

def run_workload():
    rng = random.Random(101)
    engine = model.Engine()
    load_maps, unload_maps = slice_maps(rng, 1, 0, 0, shared=False)
    steps = [step(2, 3), step(0, 40), step(0, 500), step(0, 60), step(0, 300), step(1, 2, 0x9), step(3, 2)]
    polys = [model.POLY_RESET if number % 2 == 0 else 0x1EDC6F41 + number for number in range(model.SLICES)]
    seeds = [0x10000001 * (number + 1) for number in range(model.SLICES)]
    desired = configuration(0, steps, loop(2, 3, 6), 3, load_maps, unload_maps, polys, seeds)
    case = Case("workload", None)
    shifts = prepare(engine, case, desired)
    builders = builders_for(rng, engine, shifts, plain(start_repeat_lanes=(0, 2, 4, 6)),
                            plain(start_repeat_lanes=(1, 5)), mask_plain(start_repeat_lanes=(3,)))
    fails = spread_fails(rng, shifts, 8, early={0: 0, 3: 1, 5: 2, 7: 0})
    finish(engine, case, builders, fails, rng, unload_maps)
    check_rate(case)
    return [case]


def run_literal():
    rng = random.Random(202)
    engine = model.Engine()
    load_maps, unload_maps = slice_maps(rng, 2, 1, 0)
    steps = [step(0, 800), step(1, 1, 0x1)]
    desired = configuration(0, steps, loop(3, 1, 1), 5, load_maps, unload_maps)
    case = Case("literal", None)
    shifts = prepare(engine, case, desired)

    def literal_style(data):
        def style(number, stream, count):
            stream.literal_run(count, data)
        return style

    builders = builders_for(rng, engine, shifts, literal_style(dense), literal_style(dense), literal_style(sparse))
    finish(engine, case, builders, spread_fails(rng, shifts, 3), rng, unload_maps)
    return [case]


def run_halt():
    rng = random.Random(303)
    engine = model.Engine()
    load_maps, unload_maps = slice_maps(rng, 1, 0, 0, shared=False)
    shifting = [step(2, 1), step(0, 100)]
    cases = []

    def sub_run(index, steps, loop_value, fails, special=None, disables=None, flips=None, halt_shift=None):
        case = Case("halt_%d" % index, "flush" if index else None)
        desired = configuration(model.CTRL_HALT_ENABLE, steps, loop_value, 0, load_maps, unload_maps,
                                disables=disables)
        shifts = prepare(engine, case, desired)
        builders = builders_for(rng, engine, shifts, plain(start_repeat_lanes=range(0, 8, 2)),
                                plain(start_repeat_lanes=range(1, 8, 2)), mask_plain(ones_share=0.0))
        if special:
            special(case, builders, shifts)
        finish(engine, case, builders, fails, rng, unload_maps, noise=0.2, flips=flips)
        if halt_shift is None:
            halt_shift = min(shift for shifts_list in fails.values() for shift, _ in shifts_list)
        if case.result.halt_limit != halt_shift + 1:
            raise RuntimeError("%s halts at the wrong shift" % case.name)
        cases.append(case)
        return case

    sub_run(0, shifting, loop(1, 1, 1), {number: [(37, "few")] for number in range(model.SLICES)})
    for number in range(model.SLICES):
        sub_run(number + 1, shifting, loop(1, 1, 1), {number: [(20 + 7 * number, "bit")]})

    stall_shift = 230

    def starve_lane(case, builders, shifts):
        for stream in range(model.STREAMS):
            builder = Stream(rng)
            if stream == model.LOAD:
                builder.literal_run(stall_shift + 6, dense, (30, 60))
                index = len(builder.words)
                builder.literal_run(shifts - stall_shift - 6, dense, (10, 20))
                case.pauses.append(pause(3, stream, builder.words, index, 80, margin=5))
            else:
                builder.literal_run(shifts, dense if stream == model.EXPECTED else sparse, (30, 60))
            builders[3][stream] = builder

    sub_run(9, [step(2, 1), step(0, 260)], loop(1, 1, 1), {3: [(stall_shift, "bit")]}, starve_lane)
    sub_run(10, [step(0, 50), step(1, 12, 0x6), step(0, 50)], loop(0, 0, 2), {6: [(49, "word")]})

    # Slice 1 has two broken chains, disabled before the run, that differ
    # in every word. In shift 60 of slice 5 a true fail on chain 27 meets
    # differing chains that are masked (50), disabled (45) or both (12), and
    # only chain 27 may fail and halt.
    broken = (1 << 9) | (1 << 40)
    true_fail, masked_x, disabled_x, both_x = 1 << 27, 1 << 50, 1 << 45, 1 << 12
    fail_shift = 60
    disables = [0] * model.SLICES
    disables[1] = broken
    disables[5] = disabled_x | both_x
    disables[3] = 0x0000FF00FF000000

    def fail_word(case, builders, shifts):
        mask = Stream(rng)
        mask.mixed(fail_shift, sparse, ones_share=0.0)
        mask.literal([(sparse(rng) & ~(true_fail | disabled_x)) | masked_x | both_x])
        mask.mixed(shifts - fail_shift - 1, sparse, ones_share=0.0)
        builders[5][model.MASK] = mask

    def slice_five(index):
        if index == fail_shift:
            return true_fail | masked_x | disabled_x | both_x
        return disabled_x | both_x

    case = sub_run(11, shifting, loop(1, 1, 1), {}, fail_word, disables,
                   {1: lambda index: broken, 5: slice_five}, fail_shift)
    expected, _ = model.expand(case.streams[5][model.EXPECTED])
    logical = model.unload_crossbar(case.unloads[5][fail_shift], unload_maps[5], 64)
    if (logical ^ expected[fail_shift]) & (true_fail | masked_x | disabled_x | both_x) \
            != true_fail | masked_x | disabled_x | both_x:
        raise RuntimeError("halt_11: the noise cancelled a bit of the failing word")
    if case.result.slices[1].records or case.result.slices[5].record_shifts != [fail_shift]:
        raise RuntimeError("halt_11: records off the plan")

    # No halt: slices 0 to 3 enable it, slice 2 fails only on a disabled
    # chain and slice 3 has every chain disabled and random unload words,
    # while slice 6, without halt, fails and records.
    cases.append(disable_quiet(rng, engine, load_maps, unload_maps))
    return cases


def disable_quiet(rng, engine, load_maps, unload_maps):
    ctrl = [model.CTRL_HALT_ENABLE] * 4 + [0] * 4
    disables = [0, 0, 1 << 33, MASK64, 0, 0xF0000000000000F0, 0, 0]
    steps = [step(0, 80), step(1, 1, 0x3), step(0, 60)]
    desired = configuration(ctrl, steps, loop(0, 2, 2), 0, load_maps, unload_maps, disables=disables)
    case = Case("disable_quiet", "flush")
    shifts = prepare(engine, case, desired)
    builders = builders_for(rng, engine, shifts, plain(), plain(), mask_plain(ones_share=0.0))
    flips = {2: lambda index: 1 << 33, 3: lambda index: dense(rng)}
    finish(engine, case, builders, {6: [(10, "few"), (70, "word"), (120, "bit")]}, rng, unload_maps,
           noise=0.5, flips=flips)
    for number in range(model.SLICES):
        if bool(case.result.slices[number].records) != (number == 6):
            raise RuntimeError("disable_quiet: slice %d records off the plan" % number)
    if case.result.halt_limit:
        raise RuntimeError("disable_quiet halts")
    return case


def run_starve():
    rng = random.Random(404)
    engine = model.Engine()
    load_maps, unload_maps = slice_maps(rng, 3, 2, 1)
    steps = [step(3, 1), step(0, 120), step(1, 1, 0x1), step(0, 60)]
    desired = configuration(0, steps, loop(1, 2, 3), 2, load_maps, unload_maps)
    case = Case("starve", None)
    shifts = prepare(engine, case, desired)
    builders = builders_for(rng, engine, shifts, plain(start_repeat_lanes=(3,)), plain(), mask_plain())

    load = Stream(rng)
    load.mixed(150, dense)
    literal_start = len(load.words)
    load.literal([dense(rng) for _ in range(60)])
    load.mixed(shifts - 210, dense)
    builders[3][model.LOAD] = load
    case.pauses.append(pause(3, model.LOAD, load.words, literal_start + 31, 150))

    mask = Stream(rng)
    mask.mixed(100, sparse, ones_share=0.15)
    mask.one_and_half(30, sparse)
    mask.mixed(shifts - 160, sparse, ones_share=0.15)
    builders[5][model.MASK] = mask

    expected = Stream(rng)
    expected.mixed(shifts - 3, dense)
    tail = len(expected.words)
    expected.literal([dense(rng) for _ in range(3)])
    builders[6][model.EXPECTED] = expected
    case.pauses.append(pause(6, model.EXPECTED, expected.words, tail + 1, 100))
    case.pauses.append(pause(6, model.EXPECTED, expected.words, tail + 3, 60))

    fails = spread_fails(rng, shifts, 3, early={2: 0})
    finish(engine, case, builders, fails, rng, unload_maps)
    return [case]


def run_signature():
    rng = random.Random(505)
    engine = model.Engine()
    load_maps, unload_maps = slice_maps(rng, 3, 2, 1)
    steps = [step(0, 64), step(1, 1, 0x2), step(2, 1)]
    polys = [model.POLY_RESET, 0x1EDC6F41, 0x04C11DB7, 0x741B8CD7, 0x814141AB, 0x32583499, 0xA833982B, 0x000000AF]
    seeds = [model.SEED_RESET, 0, 0x12345678, 0xDEADBEEF, 0x80000000, 0x00000001, 0xCAFEF00D, 0x5A5A5A5A]
    disables = [0, 1, 1 << 63, 0xFFFFFFFF00000000, 0x00000000FFFFFFFF, 0x0123456789ABCDEF,
                MASK64 ^ (1 << 17), MASK64]
    desired = configuration(model.CTRL_SIGNATURE, steps, loop(0, 2, 2), 4, load_maps, unload_maps, polys, seeds,
                            disables)
    case = Case("signature", None)
    shifts = prepare(engine, case, desired)
    builders = builders_for(rng, engine, shifts, plain(start_repeat_lanes=(0,)), plain(),
                            mask_plain(ones_share=0.3, start_repeat_lanes=(4,)))
    finish(engine, case, builders, {}, rng, unload_maps, noise=0.5)
    return [case] + signature_switch(rng, engine, load_maps, unload_maps)


SWITCH_SHIFTS = 300
SWITCH_HOLD = (100, 200)


def signature_switch(rng, engine, load_maps, unload_maps):
    seeds = [0x3C5A7E91 + number for number in range(model.SLICES)]
    desired = configuration(model.CTRL_SIGNATURE, [step(0, SWITCH_SHIFTS)], loop(0, 0, 0), 0, load_maps, unload_maps,
                            seeds=seeds)
    case = Case("signature_switch", "flush")
    shifts = prepare(engine, case, desired)
    fill = model.control_word(model.FILL0, 65536)
    held, clocks = SWITCH_HOLD
    for number in range(model.SLICES):
        case.streams[number] = [[fill], [fill], [fill]]
        case.unloads[number] = [dense(rng) for _ in range(shifts)]
        case.pauses.append((number << 56) | (model.EXPECTED << 48) | (held << 16) | clocks)
    case.late_writes = [((model.BROADCAST_WINDOW << 12) | model.CTRL, 0)]
    conclude(engine, case)
    for address, data in case.late_writes:
        engine.write(address, data)

    after = Case("signature_next", "flush")
    desired = configuration(0, [step(0, 80)], loop(0, 0, 0), 0, load_maps, unload_maps, seeds=seeds)
    shifts = prepare(engine, after, desired)
    if any(address & 0xFFC == model.CTRL for address, _ in after.writes):
        raise RuntimeError("signature_next writes CTRL")
    builders = builders_for(rng, engine, shifts, plain(), plain(), mask_plain())
    after.late_writes = [((model.BROADCAST_WINDOW << 12) | model.CTRL, model.CTRL_SIGNATURE)]
    finish(engine, after, builders, spread_fails(rng, shifts, 2), rng, unload_maps)
    for address, data in after.late_writes:
        engine.write(address, data)
    return [case, after]


def run_reset_core():
    rng = random.Random(606)
    engine = model.Engine()
    load_maps, unload_maps = slice_maps(rng, 3, 2, 1)
    steps = [step(0, 100), step(1, 1, 0x3), step(2, 2)]
    disables = [0x5555555555555555 << (number % 2) for number in range(model.SLICES)]
    desired = configuration(0, steps, loop(0, 2, 2), 3, load_maps, unload_maps, disables=disables)
    first = Case("reset_core_a", None)
    shifts = prepare(engine, first, desired)
    builders = builders_for(rng, engine, shifts, plain(), plain(), mask_plain())
    early = {number: 1 + number for number in range(model.SLICES)}
    finish(engine, first, builders, spread_fails(rng, shifts, 4, early=early), rng, unload_maps)

    load_maps, unload_maps = slice_maps(rng, 2, 1, 1)
    steps = [step(2, 2), step(0, 90), step(1, 1, 0xC), step(0, 40)]
    desired = configuration(0, steps, loop(1, 2, 3), 1, load_maps, unload_maps)
    second = Case("reset_core_b", "reset")
    shifts = prepare(engine, second, desired)
    builders = builders_for(rng, engine, shifts, plain(start_repeat_lanes=range(8)),
                            plain(start_repeat_lanes=range(8)), mask_plain(start_repeat_lanes=range(8)))
    finish(engine, second, builders, spread_fails(rng, shifts, 3, early={4: 0}), rng, unload_maps)

    # Every slice must fail in the second case on a chain that the first
    # one disabled, so that a disable left by the core reset shows.
    for number in range(model.SLICES):
        sticky = second.result.slices[number].sticky
        if not sticky & disables[number]:
            raise RuntimeError("reset_core_b slice %d fails on no chain disabled before the reset" % number)
    return [first, second]


def run_reset_apb():
    rng = random.Random(707)
    engine = model.Engine()
    load_maps, unload_maps = slice_maps(rng, 3, 2, 1)
    steps = [step(1, 1, 0xF), step(2, 2), step(0, 90), step(1, 2, 0x3), step(0, 30), step(1, 1, 0x8)]
    disables = [(0x8000000000000001 | (0xFF << (7 * number))) & MASK64 for number in range(model.SLICES)]
    desired = configuration(0, steps, loop(2, 3, 5), 3, load_maps, unload_maps, disables=disables)
    case = Case("reset_apb", None)
    shifts = prepare(engine, case, desired)
    builders = builders_for(rng, engine, shifts, plain(), plain(), mask_plain())
    finish(engine, case, builders, spread_fails(rng, shifts, 4), rng, unload_maps)
    return [case, seed_case(rng, engine, load_maps, unload_maps)]


SEED_SHIFTS = 400
SEED_WRITE = 0x2


def seed_case(rng, engine, load_maps, unload_maps):
    seeds = [0x2468ACE1 ^ (0x01010101 * number) for number in range(model.SLICES)]
    desired = configuration(model.CTRL_SIGNATURE, [step(0, SEED_SHIFTS)], loop(0, 0, 0), 0, load_maps, unload_maps,
                            seeds=seeds)
    case = Case("reset_apb_seed", "flush")
    shifts = prepare(engine, case, desired)
    before = copy.deepcopy(engine)
    builders = builders_for(rng, engine, shifts, plain(), plain(), mask_plain())
    finish(engine, case, builders, {}, rng, unload_maps, noise=0.5)
    check_rate(case)
    case.seeded = [model.seeded_signatures(engine.slices[number].seed, engine.slices[number].poly,
                                           case.result.slices[number].compressed)
                   for number in range(model.SLICES)]

    # Each MISR must name its word alone, and the model's run with the
    # write at one word must give the same value.
    address = (model.BROADCAST_WINDOW << 12) | model.COMMAND
    first = [shifts // 2 + number for number in range(model.SLICES)]
    result = copy.deepcopy(before).run(case.streams, case.unloads, [(address, SEED_WRITE, first)])
    for number in range(model.SLICES):
        if len(set(case.seeded[number])) != shifts + 1:
            raise RuntimeError("reset_apb_seed slice %d: two words give the same MISR" % number)
        if result.slices[number].misr != case.seeded[number][first[number]]:
            raise RuntimeError("reset_apb_seed slice %d: the load_seed during the run differs" % number)
    return case


def run_backpressure():
    rng = random.Random(808)
    engine = model.Engine()
    load_maps, unload_maps = slice_maps(rng, 3, 2, 1)
    steps = [step(0, 30), step(1, 1, 0x1), step(0, 50), step(1, 1, 0x4)]
    desired = configuration(0, steps, loop(2, 3, 3), 3, load_maps, unload_maps)
    case = Case("backpressure", None)
    shifts = prepare(engine, case, desired)
    builders = builders_for(rng, engine, shifts, plain(), plain(), mask_plain(ones_share=0.0))
    fails = {number: [(shift, rng.choice(["bit", "few", "word"])) for shift in range(shifts)]
             for number in range(model.SLICES)}
    finish(engine, case, builders, fails, rng, unload_maps, noise=0.2)
    return [case]


def run_restart():
    rng = random.Random(909)
    engine = model.Engine()
    load_maps, unload_maps = slice_maps(rng, 3, 2, 1)
    steps = [step(2, 1), step(0, 150)]
    desired = configuration(model.CTRL_HALT_ENABLE, steps, loop(1, 1, 1), 0, load_maps, unload_maps)
    first = Case("restart_a", None)
    shifts = prepare(engine, first, desired)
    builders = builders_for(rng, engine, shifts, plain(), plain(), mask_plain())
    finish(engine, first, builders, {2: [(50, "few")]}, rng, unload_maps)

    steps = [step(2, 2), step(0, 40), step(1, 1, 0x5), step(0, 80), step(1, 1, 0xA), step(3, 1), step(0, 20)]
    desired = configuration(0, steps, loop(3, 5, 6), 2, load_maps, unload_maps)
    second = Case("restart_b", "flush")
    shifts = prepare(engine, second, desired)
    builders = builders_for(rng, engine, shifts, plain(start_repeat_lanes=range(8)),
                            plain(start_repeat_lanes=range(8)), mask_plain(start_repeat_lanes=range(8)))
    mask = Stream(rng)
    mask.repeat(10)
    mask.mixed(60, sparse, ones_share=0.1)
    mask.one_and_half(40, sparse)
    mask.mixed(shifts - 150, sparse, ones_share=0.1)
    builders[0][model.MASK] = mask
    for stream in range(model.STREAMS):
        burst = Stream(rng)
        burst.mixed(120, sparse if stream == model.MASK else dense, start_repeat=True)
        burst.literal_run(120, sparse if stream == model.MASK else dense, (40, 80))
        burst.mixed(shifts - 240, sparse if stream == model.MASK else dense)
        builders[4][stream] = burst
    fails = {number: [(shift, "few") for shift in (5 + 3 * number, 45 + number, 130 + 11 * number, 279)]
             for number in range(model.SLICES)}
    fails[1].insert(0, (0, "bit"))
    finish(engine, second, builders, fails, rng, unload_maps)
    return [first, second]


# CROSSBAR WALK

# Step tables of the walk, each ending in a block of shifts: (steps, loop, passes).
# One table uses all sixteen steps.
WALK_TABLES = [
    ([step(0, 24)], loop(0, 0, 0), 0),
    ([step(2, 2), step(0, 5), step(1, 1, 0x3), step(0, 3), step(0, 9)], loop(1, 3, 4), 2),
    ([step(0, 7), step(1, 2, 0x5), step(3, 1)], loop(0, 1, 2), 2),
    ([step(1, 1, 0x9), step(0, 2), step(0, 9)], loop(0, 1, 2), 12),
    ([step(0, 1), step(1, 1, 0xF), step(0, 8)], loop(0, 1, 2), 18),
    ([step(0, 9), step(2, 1), step(0, 4), step(1, 1, 0x6), step(0, 11)], loop(1, 3, 4), 1),
    ([step(0, 2), step(2, 1), step(0, 1), step(1, 1, 0x1), step(0, 2), step(3, 1), step(0, 1), step(1, 1, 0x2),
      step(0, 3), step(0, 1), step(2, 2), step(0, 2), step(1, 1, 0x4), step(0, 4), step(1, 1, 0x8), step(0, 10)],
     loop(4, 8, 15), 1),
    ([step(0, 10), step(1, 1, 0x8), step(0, 10), step(2, 2), step(0, 9)], loop(3, 1, 4), 5),
]


WALK_MAPS = 16
WINDOW = 32
PATTERNS = [0x5555555555555555, 0xAAAAAAAAAAAAAAAA]


def walk_offset(value):
    return value - WINDOW if value >= WINDOW // 2 else value


def walk_maps(index):
    # Map k of the walk gives every output an odd window position, and over
    # the sixteen maps each output takes every odd position once. Every node
    # of the lowest tree level is then used from its odd side, and every node
    # above it from both sides.
    load = [walk_offset(2 * ((channel + index) % 16) + 1) for channel in range(model.CHANNELS)]
    unload = [walk_offset(2 * ((channel + 3 * index + 5) % 16) + 1) for channel in range(model.CHANNELS)]
    return [load] * model.SLICES, [unload] * model.SLICES


def patterned(rng, count):
    # Neighbouring channels differ in the first two words, so each node of
    # the lowest tree level sees both values on its selected input with the
    # other input opposite.
    return PATTERNS[:count] + [dense(rng) for _ in range(count - len(PATTERNS))]


def window_source(output, position):
    return (output + position - (WINDOW if position >= WINDOW // 2 else 0)) % model.CHANNELS


def check_walk(cases):
    # Each odd window position of each output, selected with a one and with
    # a zero beside a one
    seen = set()
    for case in cases:
        load_offsets, unload_offsets = case.maps
        for number in range(model.SLICES):
            loads, _ = model.expand(case.streams[number][model.LOAD])
            for side, offsets, words in ((0, load_offsets, loads), (1, unload_offsets, case.unloads[number])):
                for output in range(model.CHANNELS):
                    position = offsets[output] % WINDOW
                    if position % 2 == 0:
                        continue
                    chosen = window_source(output, position)
                    beside = window_source(output, position - 1)
                    for word in words:
                        if (word >> chosen) & 1:
                            seen.add((number, side, output, position, 1))
                        elif (word >> beside) & 1:
                            seen.add((number, side, output, position, 0))
    wanted = model.SLICES * 2 * model.CHANNELS * (WINDOW // 2) * 2
    if len(seen) != wanted:
        raise RuntimeError("map walk leaves %d of %d odd window cases unused" % (wanted - len(seen), wanted))


def overflow_case(rng, engine):
    load_maps, unload_maps = slice_maps(rng, 3, 2, 1)
    steps = [step(0, 80), step(1, 1, 0x4), step(0, 80)]
    desired = configuration(0, steps, loop(0, 2, 2), 0, load_maps, unload_maps)
    case = Case("overflow", None)
    shifts = prepare(engine, case, desired)

    def literal_style(data):
        def style(number, stream, count):
            stream.literal_run(count, data, (20, 40))
        return style

    builders = builders_for(rng, engine, shifts, literal_style(dense), literal_style(dense), literal_style(sparse))
    finish(engine, case, builders, spread_fails(rng, shifts, 4), rng, unload_maps)
    return case


def walk_case(rng, engine, index):
    steps, loop_value, passes = WALK_TABLES[index]
    load_maps, unload_maps = walk_maps(index)
    desired = configuration(0, steps, loop_value, passes, load_maps, unload_maps)
    case = Case("crossbar_%d" % index, "flush")
    shifts = prepare(engine, case, desired)
    late = 4 - index % 4
    case.maps = (load_maps[0], unload_maps[0])
    builders = []
    for number in range(model.SLICES):
        load = Stream(rng)
        if number == index:
            load.literal(patterned(rng, shifts - late))
            held = len(load.words)
            load.literal([dense(rng) for _ in range(late)])
            case.pauses.append(pause(number, model.LOAD, load.words, held, 40, margin=0))
        else:
            load.literal(patterned(rng, shifts))
        builders.append(walk_streams(rng, load, shifts))
    return walk_finish(rng, engine, case, builders, shifts)


def walk_streams(rng, load, shifts):
    expected = Stream(rng)
    expected.literal([dense(rng) for _ in range(shifts)])
    mask = Stream(rng)
    mask.fill(0, shifts)
    return [load, expected, mask]


def walk_finish(rng, engine, case, builders, shifts):
    collect_streams(case, builders)
    case.unloads = [patterned(rng, shifts) for _ in range(model.SLICES)]
    conclude(engine, case)
    for number in range(model.SLICES):
        if len(case.result.slices[number].records) != shifts:
            raise RuntimeError("%s slice %d: a shift without a fail" % (case.name, number))
    return case


def run_crossbar():
    rng = random.Random(1010)
    engine = model.Engine()
    cases = [overflow_case(rng, engine)]
    for index in range(len(WALK_TABLES)):
        cases.append(walk_case(rng, engine, index))
    return cases


# MAP WALK AND MAP RESET

MAP_SHIFTS = 6


def map_case(rng, engine, name, action, load_maps, unload_maps):
    desired = configuration(0, [step(0, MAP_SHIFTS)], loop(0, 0, 0), 0, load_maps, unload_maps)
    case = Case(name, action)
    case.maps = (load_maps[0], unload_maps[0])
    shifts = prepare(engine, case, desired)
    builders = []
    for number in range(model.SLICES):
        load = Stream(rng)
        load.literal(patterned(rng, shifts))
        builders.append(walk_streams(rng, load, shifts))
    return walk_finish(rng, engine, case, builders, shifts)


def run_maps():
    rng = random.Random(1111)
    engine = model.Engine()
    cases = []
    for index in range(len(WALK_TABLES), WALK_MAPS):
        load_maps, unload_maps = walk_maps(index)
        name = "maps_%d" % (index - len(WALK_TABLES))
        cases.append(map_case(rng, engine, name, "flush" if cases else None, load_maps, unload_maps))

    # Read-back of every map entry of slice 0, the instance that stands for
    # the slice, since each entry has its own read-back gates.
    script = Script(engine)
    for channel in range(model.CHANNELS):
        script.read(slice_address(0, model.LOAD_MAP + 4 * channel), MAP_READ_MASK)
        script.read(slice_address(0, model.UNLOAD_MAP + 4 * channel), MAP_READ_MASK)
    read = Case("maps_read", None)
    read.apb = script.lines
    cases.append(read)

    # After a core reset every map entry must be back at offset 0, because
    # each has its own clock gate that reset must open.
    zero = [[0] * model.CHANNELS] * model.SLICES
    cases.append(map_case(rng, engine, "maps_reset", "reset", zero, zero))
    cases += live_disable(rng, engine, zero)
    return cases


# DISABLE WRITE DURING A RUN

LIVE_SHIFTS = 600
LIVE_WINDOW = range(280, 344)
LIVE_WRITE = 0x0000FFFF


def live_chains(number):
    return 1 << ((5 * number + 3) % 16), 1 << (16 + (3 * number + 7) % 16)


def splice(before, after, first):
    # Records of the words ahead of `first` from the run with the old value,
    # the rest from the run with the new one; only the first record of the
    # run carries the first flag.
    records = []
    for record, shift in zip(before.records, before.record_shifts):
        if shift < first:
            records.append(record)
    for record, shift in zip(after.records, after.record_shifts):
        if shift >= first:
            records.append(record)
    return [(record & ~1) | int(index == 0) for index, record in enumerate(records)]


def live_disable(rng, engine, zero):
    # Chain B of each slice is enabled before the write and disabled after
    # it, chain C the other way, and both differ in every word of the window
    # that the bench writes in. Every shift there makes a record, and the
    # records show the first word that met the new value. The window is kept
    # short because eight slices that fail in every shift fill their record
    # buffers and stall the strip. Random fails on chains 32 to 47 stay
    # enabled throughout, and chains 48 to 63 stay disabled and differ at
    # random.
    disables = []
    for number in range(model.SLICES):
        low = 0xFFFF0000 & ~(1 << (16 + (3 * number + 15) % 16))
        disables.append((0xFFFF0000 << 32) | low)
    desired = configuration(0, [step(0, LIVE_SHIFTS)], loop(0, 0, 0), 0, zero, zero, disables=disables)
    case = Case("disable_live", "flush")
    shifts = prepare(engine, case, desired)
    before = copy.deepcopy(engine)

    def mask_style(number, stream, count):
        keep = sum(live_chains(number))
        stream.mixed(count, lambda generator: sparse(generator) & ~keep, ones_share=0.0)

    builders = builders_for(rng, engine, shifts, plain(), plain(), mask_style)
    flips = {}
    for number in range(model.SLICES):
        random_fails = {}
        for index in rng.sample(range(shifts), shifts // 10):
            random_fails[index] = 1 << (32 + rng.randrange(16))

        def flip(index, both=sum(live_chains(number)), random_fails=random_fails):
            return (both if index in LIVE_WINDOW else 0) | random_fails.get(index, 0) | (dense(rng) & (0xFFFF << 48))
        flips[number] = flip
    finish(engine, case, builders, {}, rng, zero, noise=0.0, flips=flips)
    check_rate(case)

    address = (model.BROADCAST_WINDOW << 12) | model.DISABLE_LO
    after = Case("disable_live_after", "flush")
    after.writes = [(address, LIVE_WRITE)]
    after.streams = case.streams
    after.unloads = case.unloads
    after.advances = case.advances
    after.shifts = case.shifts
    late = copy.deepcopy(before)
    late.write(address, LIVE_WRITE)
    conclude(late, after)

    # the model's run with the write at one word in each slice against the
    # splice of the two runs
    arrivals = [model.slice_arrival(0, number) for number in range(model.SLICES)]
    first = [shifts // 2 + arrival - arrivals[0] for arrival in arrivals]
    middle = copy.deepcopy(before)
    result = middle.run(case.streams, case.unloads, [(address, LIVE_WRITE, first)])
    for number in range(model.SLICES):
        old = case.result.slices[number]
        new = after.result.slices[number]
        chain_b, chain_c = live_chains(number)
        for result_run, chain in ((old, chain_b), (new, chain_c)):
            seen = [shift for shift, record in zip(result_run.record_shifts, result_run.records)
                    if model.record_fields(record)["fail"] & (chain_b | chain_c) == chain]
            if seen != list(LIVE_WINDOW):
                raise RuntimeError("disable_live slice %d: chains B and C off the plan" % number)
        if result.slices[number].records != splice(old, new, first[number]):
            raise RuntimeError("disable_live slice %d: the write during the run differs from the splice" % number)
    return [case, after]


# REGISTER SCRIPT

class Script:
    def __init__(self, engine):
        self.engine = engine
        self.lines = []

    def write(self, address, data, strobe=0xF):
        self.engine.write(address, data, strobe)
        self.lines.append((1, strobe, address, data, 0))

    def read(self, address, mask=model.MASK32):
        self.lines.append((2, 0xF, address, self.engine.read(address) & mask, mask))

    def wait(self, reads):
        for _ in range(reads):
            self.read(model.TOP_ID)


def slice_address(number, offset):
    return ((number + 1) << 12) | offset


def broadcast(offset):
    return (model.BROADCAST_WINDOW << 12) | offset


def run_registers():
    engine = model.Engine()
    script = Script(engine)
    case = Case("registers", None)
    offsets = [model.CTRL, model.LOOP, model.PASSES, model.MISR_POLY, model.MISR_SEED, model.MISR,
               model.COMMAND, model.STICKY_LO, model.STICKY_HI, model.DISABLE_LO, model.DISABLE_HI,
               model.STEP, model.STEP + 60,
               model.LOAD_MAP, model.LOAD_MAP + 252, model.UNLOAD_MAP, model.UNLOAD_MAP + 252]
    map_mask = 0xFFFFFFDF

    # RESET VALUES
    script.read(model.TOP_ID)
    script.read(model.TOP_COMMAND)
    script.read(model.TOP_TEST_CYCLE)
    for offset in offsets:
        script.read(slice_address(0, offset))
    for offset in offsets:
        script.read(broadcast(offset))
    script.read(model.TOP_STATUS)
    script.read(slice_address(0, model.STATUS))
    script.read(broadcast(model.STATUS))

    # WRITE AND READ BACK
    for offset in (model.CTRL, model.LOOP, model.PASSES, model.MISR_POLY, model.MISR_SEED,
                   model.STEP + 20, model.LOAD_MAP + 40, model.UNLOAD_MAP + 80):
        mask = map_mask if offset >= model.LOAD_MAP else model.MASK32
        for value in (0xFFFFFFFF, 0xA5A5A5A5, 0x5A5A5A5A):
            script.write(slice_address(2, offset), value)
            script.read(slice_address(2, offset), mask)
        script.read(slice_address(3, offset))
    for value in (0x15, 0x2A, 0x30):
        script.write(slice_address(5, model.LOAD_MAP + 4 * 63), value)
        script.read(slice_address(5, model.LOAD_MAP + 4 * 63), map_mask)
        script.write(slice_address(6, model.UNLOAD_MAP), value)
        script.read(slice_address(6, model.UNLOAD_MAP), map_mask)

    # LOW ADDRESS BITS
    script.write(slice_address(3, model.LOOP) | 3, 0x000A0502)
    script.read(slice_address(3, model.LOOP))
    script.read(slice_address(3, model.LOOP) | 2)

    # BROADCAST WINDOW
    script.write(broadcast(model.PASSES), 0x123456)
    for number in range(model.SLICES):
        script.read(slice_address(number, model.PASSES))
    for number in range(model.SLICES):
        script.write(slice_address(number, model.PASSES), 1 << (3 * number))
    script.read(broadcast(model.PASSES))
    script.write(broadcast(model.PASSES), 0)
    script.read(broadcast(model.PASSES))

    # COMPARE DISABLE
    disables = (model.DISABLE_LO, model.DISABLE_HI)
    for number in range(model.SLICES):
        for offset in disables:
            script.read(slice_address(number, offset))
    for value in (0xFFFFFFFF, 0xA5A5A5A5, 0x5A5A5A5A, 0):
        for offset in disables:
            script.write(broadcast(offset), value ^ (0xFFFFFFFF if offset == model.DISABLE_HI and value else 0))
        for number in range(model.SLICES):
            for offset in disables:
                script.read(slice_address(number, offset))
    for number in range(model.SLICES):
        script.write(slice_address(number, model.DISABLE_LO), 0x11 << (3 * number))
        script.write(slice_address(number, model.DISABLE_HI), 0x80000000 >> (5 * number))
        for other in range(model.SLICES):
            script.read(slice_address(other, model.DISABLE_LO))
            script.read(slice_address(other, model.DISABLE_HI))
    for offset in disables:
        script.read(broadcast(offset))

    # Partial strobes, to one slice and to all
    for strobe in range(15):
        script.write(slice_address(6, model.DISABLE_LO), 0xFFFFFFFF ^ (1 << strobe), strobe)
        script.write(broadcast(model.DISABLE_HI), 0x0F0F0F0F << (strobe % 4), strobe)
    for number in range(model.SLICES):
        for offset in disables:
            script.read(slice_address(number, offset))
    for offset in disables:
        script.write(broadcast(offset), 0)
        script.read(broadcast(offset))

    # UNMAPPED ADDRESSES
    for address in (0x0010, 0x0FFC, 0x9000, 0x9008, 0xE004, 0x1030, 0x103C, 0x1080, 0x10FC, 0x1300,
                    0x1FFC, 0xF300):
        script.read(address)
    for address in (0x9008, 0xA00C, 0xE014, 0x1030, 0x1300):
        script.write(address, 0xFFFFFFFF)
    script.read(broadcast(model.LOOP))
    script.read(broadcast(model.PASSES))

    # READ ONLY REGISTERS
    for address in (model.TOP_ID, model.TOP_STATUS, model.TOP_TEST_CYCLE,
                    slice_address(1, model.STATUS), slice_address(1, model.MISR),
                    slice_address(1, model.STICKY_LO), slice_address(1, model.STICKY_HI)):
        script.write(address, 0x0000FFFF)
        script.read(address)

    # PARTIAL STROBES
    script.write(slice_address(0, model.CTRL), 0x3)
    for strobe in (0x1, 0x7, 0xE, 0x0):
        script.write(slice_address(0, model.CTRL), 0x0, strobe)
        script.read(slice_address(0, model.CTRL))
    script.write(slice_address(0, model.CTRL), 0x0)
    script.write(model.TOP_COMMAND, 0x1, 0x1)
    script.write(model.TOP_COMMAND, 0x2, 0xE)

    # SLICE COMMANDS
    script.write(slice_address(4, model.MISR_SEED), 0x13579BDF)
    script.read(slice_address(4, model.MISR))
    script.write(slice_address(4, model.COMMAND), 0x2)
    script.read(slice_address(4, model.MISR))
    script.read(slice_address(5, model.MISR))
    script.write(slice_address(4, model.COMMAND), 0x5)
    script.read(slice_address(4, model.STICKY_LO))
    script.read(slice_address(4, model.STATUS))

    # RUN WITHOUT SHIFTS
    script.write(slice_address(2, model.CTRL), 0)
    script.write(slice_address(3, model.LOOP), 0)
    script.write(broadcast(model.STEP), step(1, 3, 0x5))
    script.write(broadcast(model.STEP + 4), step(3, 2))
    script.write(broadcast(model.STEP + 20), 0)
    script.write(broadcast(model.LOOP), loop(0, 1, 1))
    script.write(broadcast(model.PASSES), 2)
    script.write(slice_address(5, model.MISR_SEED), 0x2468ACE0)
    script.write(model.TOP_COMMAND, 0x1)
    script.wait(4)
    script.read(model.TOP_STATUS)
    script.read(model.TOP_TEST_CYCLE)
    script.read(slice_address(5, model.MISR))
    script.read(slice_address(4, model.MISR))

    # RUN WAITING FOR DATA
    script.write(broadcast(model.STEP + 8), step(0, 4))
    script.write(broadcast(model.LOOP), loop(0, 1, 2))
    script.write(model.TOP_COMMAND, 0x1)
    script.wait(2)
    script.read(model.TOP_STATUS)
    script.read(broadcast(model.STATUS))
    script.read(model.TOP_TEST_CYCLE)
    script.write(model.TOP_COMMAND, 0x1)
    script.read(model.TOP_STATUS)
    script.write(model.TOP_COMMAND, 0x4)
    script.read(model.TOP_STATUS)
    script.write(model.TOP_COMMAND, 0x2)
    script.wait(2)
    script.read(model.TOP_STATUS)
    script.read(slice_address(7, model.STATUS))
    script.read(model.TOP_TEST_CYCLE)

    # START AND FLUSH TOGETHER
    script.write(model.TOP_COMMAND, 0x3)
    script.wait(2)
    script.read(model.TOP_STATUS, 0xFFFFFFDF)
    script.write(model.TOP_COMMAND, 0x4)
    script.read(model.TOP_STATUS)
    script.read(model.TOP_ID)

    case.apb = script.lines
    return [case]


# OUTPUT

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values or [0]:
            handle.write("%0*x\n" % (digits, value))


def write_case(folder, case):
    path = os.path.join(folder, case.name)
    os.makedirs(path, exist_ok=True)
    write_lines(os.path.join(path, "regs.hex"),
                [(address << 32) | data for address, data in case.writes] + [TERMINATOR], 12)
    write_lines(os.path.join(path, "pauses.hex"), case.pauses + [PAUSE_END], 16)
    write_lines(os.path.join(path, "apb.hex"),
                [(op << 84) | (strobe << 80) | (address << 64) | (data << 32) | mask
                 for op, strobe, address, data, mask in case.apb] + [0xF << 84], 22)
    result = case.result
    counts = [case.advances, case.shifts]
    for number in range(model.SLICES):
        for stream in range(model.STREAMS):
            words = case.streams[number][stream]
            write_lines(os.path.join(path, "lane%d_%d.hex" % (number, stream)), words, 16)
            counts.append(len(words))
    for number in range(model.SLICES):
        slice_result = result.slices[number] if result else model.SliceResult()
        write_lines(os.path.join(path, "load%d.hex" % number), slice_result.loads, 16)
        write_lines(os.path.join(path, "unload%d.hex" % number), slice_result.unloads, 16)
        write_lines(os.path.join(path, "records%d.hex" % number), slice_result.records, 32)
        write_lines(os.path.join(path, "record_shifts%d.hex" % number), slice_result.record_shifts, 16)
    counts += [len(result.slices[number].records) if result else 0 for number in range(model.SLICES)]
    counts += case.misr
    counts += case.sticky
    counts.append(result.halt_limit if result else 0)
    write_lines(os.path.join(path, "counts.hex"), counts, 16)
    write_lines(os.path.join(path, "steps.hex"), result.steps if result else [], 2)
    if case.seeded:
        for number in range(model.SLICES):
            write_lines(os.path.join(path, "seeded%d.hex" % number), case.seeded[number], 8)


# REACH CHECK

def replay(cases, reach):
    engine = model.Engine(reach)
    for case in cases:
        if case.action == "reset":
            engine.reset_core()
        elif case.action == "flush":
            engine.flush()
        if case.apb:
            continue
        for address, data in case.writes:
            engine.write(address, data)
        engine.start()
        result = engine.run(case.streams, case.unloads)
        for address, data in case.late_writes:
            engine.write(address, data)
        for number in range(model.SLICES):
            ours = result.slices[number]
            theirs = case.result.slices[number]
            if (ours.loads, ours.records, ours.misr, ours.sticky) != \
                    (theirs.loads, theirs.records, theirs.misr, theirs.sticky):
                raise RuntimeError("%s differs at XBAR_REACH %d" % (case.name, reach))


# MAIN

RUNS = [run_workload, run_literal, run_halt, run_starve, run_signature, run_reset_core, run_reset_apb,
        run_backpressure, run_restart, run_registers, run_crossbar, run_maps]


def main(arguments):
    if len(arguments) != 1:
        sys.stderr.write("usage: make_cases.py OUTPUT_FOLDER\n")
        return 2
    folder = arguments[0]
    walked = []
    for generate in RUNS:
        cases = generate()
        replay(cases, 32)
        walked += [case for case in cases if case.maps]
        for case in cases:
            write_case(folder, case)
            records = sum(len(slice_result.records) for slice_result in case.result.slices) if case.result else 0
            ratio = lane_ratio(case) if case.shifts else 0.0
            print("%-14s advances %5d shifts %5d records %5d words per shift %.2f"
                  % (case.name, case.advances, case.shifts, records, ratio))
    check_walk(walked)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
