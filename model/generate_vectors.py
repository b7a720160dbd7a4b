#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from scheduler_model import (  # noqa: E402
    COUNT_HIGH, CREDIT_COUNT, DECISION_COUNT, ERROR_COUNT, EVENT_COUNT, HORIZON, KIND_READ,
    KIND_RESERVED, KIND_WRITE, MAX_SHIFT, SHIFT, TAG_WIDTH, WEIGHT, SchedulerModel, config_word,
    decision_word,
)

# COMMAND CODES
END = 0x00
EVENT = 0x01
CREDIT = 0x02
EXPECT = 0x03
CONFIG = 0x04
WAIT = 0x05
SETTLE = 0x06
READY = 0x07
RESET = 0x08
RANDOM = 0x09
QUIESCE = 0x0A
MARK = 0x0B
COUNT = 0x0C
RATIO = 0x0D
ORDER = 0x0E
EXACT = 0x0F
PHASE = 0x10
RESPONSE_WITHIN = 0x11
AUDIT = 0x12
FLOOD = 0x13
RACE = 0x14
RACE_END = 0x15

# READY MODES
READY_LOW = 0
READY_HIGH = 1
READY_RANDOM = 2
READY_BURSTY = 3

# RANDOM TRAFFIC PROFILE BITS
PROFILE_CONFIG = 1
PROFILE_READY = 2
PROFILE_VALID = 4

ALL_PORTS = 0xF
COMMAND = "python3 model/generate_vectors.py"


def write(register, data, index=0):
    return config_word(KIND_WRITE, register, index, data)


def read(register):
    return config_word(KIND_READ, register)


class Program:
    def __init__(self, faults=()):
        self.model = SchedulerModel(faults=faults)
        self.words = []
        self.known = [True] * 4
        self.pending_events = False
        self.pending_decisions = False
        self.pending_config = False
        self.expected = [[] for _ in range(4)]

    def emit(self, op, port=0, aux=0, a16=0, a32=0):
        self.words.append((op << 56) | (port << 52) | (aux << 48) | ((a16 & 0xFFFF) << 32) | (a32 & 0xFFFFFFFF))

    def port(self, number):
        return self.model.ports[number]

    # TIMING
    def settle(self, cycles=24):
        self.emit(SETTLE, a32=cycles)
        self.pending_events = False
        self.pending_decisions = False
        self.pending_config = False

    def wait(self, cycles):
        self.emit(WAIT, a32=cycles)

    def phase(self, number):
        self.emit(PHASE, a32=number)

    # FLOW EVENTS
    def event(self, port, flow, length, backlog=1, repeat=1, immediate=False):
        if self.pending_decisions or (self.pending_config and not immediate):
            self.settle()
        return self.raw_event(port, flow, length, backlog, repeat)

    def raw_event(self, port, flow, length, backlog=1, repeat=1, race=False):
        model = self.port(port)
        if self.known[port] and model.credits and backlog and not race:
            raise RuntimeError("flow event while a decision is due: the order would not be exact")
        filing = None
        for _ in range(repeat):
            filing = model.flow_event(flow, length, backlog)
        word = (flow << 22) | ((length & 0x3FFF) << 8) | (backlog << 7)
        self.emit(EVENT, port, a16=repeat - 1, a32=word)
        self.pending_events = True
        return filing

    # CREDITS AND DECISIONS
    def credit(self, port, count):
        if self.pending_events or self.pending_config:
            self.settle()
        return self.raw_credit(port, count)

    def raw_credit(self, port, count):
        self.emit(CREDIT, port, a16=count)
        model = self.port(port)
        model.add_credits(count)
        sent = []
        if self.known[port]:
            sent = model.decide_all()
            for filing in sent:
                word = decision_word(filing.flow, filing.effective)
                self.emit(EXPECT, port, a32=word)
                self.expected[port].append(word)
        self.pending_decisions = True
        return sent

    def drain(self, port):
        return self.credit(port, len(self.port(port).calendar))

    def drain_all(self):
        for port in range(4):
            if self.port(port).calendar:
                self.drain(port)

    # CONFIGURATION
    def config(self, port, word, immediate=False):
        if self.pending_decisions and not immediate:
            self.settle()
        if self.known[port]:
            response = self.port(port).config(word)
            self.emit(CONFIG, port, aux=0, a16=response, a32=word)
            self.expected[port].append(response)
        else:
            response = None
            self.emit(CONFIG, port, aux=1, a32=word)
        self.pending_config = True
        return response

    # BENCH CONTROL
    def ready(self, port, mode, parameter=0):
        if mode == READY_LOW and (self.pending_events or self.pending_decisions or self.pending_config):
            self.settle()
        self.emit(READY, port, aux=mode, a32=parameter)

    def reset(self, cycles=12):
        self.emit(RESET, a32=cycles)
        self.model.reset()
        self.known = [True] * 4
        self.pending_events = False
        self.pending_decisions = False
        self.pending_config = False

    def random(self, cycles, ports=ALL_PORTS, profile=0):
        self.settle()
        self.emit(RANDOM, aux=profile, a16=ports, a32=cycles)
        for port in range(4):
            if ports >> port & 1:
                self.known[port] = False

    def quiesce(self):
        self.emit(QUIESCE)
        self.pending_events = False
        self.pending_decisions = False
        self.pending_config = False

    def exact(self, port, on):
        self.emit(EXACT, port, aux=int(on))

    def order(self, port, on):
        self.emit(ORDER, port, aux=int(on))

    def forget(self, port):
        self.known[port] = False
        self.exact(port, False)

    def compact(self):
        # Queue commands between two timed commands take effect in the same cycle, so where the
        # four ports get the same sequence it is written once with port field 15.
        words = []
        segment = []
        for word in self.words + [END << 56]:
            if word >> 56 in (EVENT, CREDIT, EXPECT, CONFIG):
                segment.append(word)
                continue
            lanes = [[item & ~(0xF << 52) for item in segment if (item >> 52) & 0xF == port] for port in range(4)]
            if segment and all(lane == lanes[0] for lane in lanes) and 4 * len(lanes[0]) == len(segment):
                words += [item | (0xF << 52) for item in lanes[0]]
            else:
                words += segment
            segment = []
            words.append(word)
        return words[:-1]

    def save(self, path, title):
        self.emit(END)
        lines = [f"// generated by {COMMAND}; do not edit", f"// {title}"]
        lines += [f"{word:016x}" for word in self.compact()]
        path.write_text("\n".join(lines) + "\n")


def free_flow(model, rng, pool):
    waiting = {filing.flow for filing in model.calendar}
    choices = [flow for flow in pool if flow not in waiting]
    return rng.choice(choices)


# Moves V of every port on by a number of buckets, through decisions of one flow whose inverse
# weight is 2^shift, so that its length counts buckets. Every port must be at the same V.
def advance(program, mover, buckets, step_limit=2000):
    while buckets > 0:
        step = min(buckets, step_limit)
        for port in range(4):
            filing = program.event(port, mover, step)
            assert filing.offset == step
        program.drain_all()
        buckets -= step


# A lead within 2^(k+1) of the largest lead that is not clamped, below it or above it, as
# (weight, seed length, probe length). The seed puts the last tag w x seed length ahead of V, less
# than a bucket, and the probe adds w x probe length, never more than the largest lead alone.
def clamp_probe(rng, largest, shift, bit, above):
    span = 1 << (bit + 1)
    fraction = (1 << shift) - 1
    if above:
        low, high = largest + 1, largest + min(span, fraction)
    else:
        low, high = max(1, largest + 1 - span), largest
    if low > high:
        return None
    smallest_weight = max(1, -(-low // (16383 + fraction)))
    largest_weight = min(0xFFFF, fraction if above else high)
    for _ in range(60):
        if smallest_weight > largest_weight:
            return None
        weight = rng.randint(smallest_weight, min(largest_weight, max(smallest_weight, 2 * span)))
        multiples = range(-(-low // weight), high // weight + 1)
        if not multiples:
            continue
        total = rng.choice(multiples)
        lead = total * weight
        seed_low = -(-(lead - largest) // weight) if above else 0
        seed_high = min(fraction // weight, total)
        if seed_low > seed_high:
            continue
        seed = rng.randint(seed_low, seed_high)
        if total - seed <= 16383:
            return weight, seed, total - seed
    return None


# TAGS AND BUCKET MAPPING
def mapping(program):
    rng = random.Random(4)

    # clamp before modulo at shift 4: product 33,000 is 2,062 buckets
    program.phase(1)
    for port in range(4):
        program.config(port, write(HORIZON, 1024))
        program.config(port, write(WEIGHT, 33, index=5))
    for port in range(4):
        program.event(port, 5, 1000)
        program.event(port, 6, 0)
    program.drain_all()
    for port in range(4):
        program.config(port, write(HORIZON, 2047))
        program.event(port, 7, 1000)
        program.config(port, write(WEIGHT, 33, index=7), immediate=True)
        program.event(port, 8, 14)
    program.drain_all()
    for port in range(4):
        program.event(port, 7, 1000)
    program.drain_all()

    shifts = {0: [0, 4, 8, 12], 1: [1, 5, 9, 12], 2: [2, 6, 10, 3], 3: [3, 7, 11, 0]}
    shifts = {port: [min(shift, MAX_SHIFT) for shift in values] for port, values in shifts.items()}
    for round_number in range(4):
        program.phase(10 + round_number)
        for port in range(4):
            shift = shifts[port][round_number]
            program.config(port, write(SHIFT, shift))
            horizon = [2047, rng.choice([1024, 700, 63]), rng.randrange(2048), 0][(round_number + port) % 4]
            program.config(port, write(HORIZON, horizon))
            for flow in range(40):
                weight = rng.choice([1, 0, 0xFFFF, 2, rng.randrange(1 << 16), rng.randrange(64),
                                     1 << shift, rng.randrange(1, 1 << min(shift + 3, 16))])
                program.config(port, write(WEIGHT, weight, index=flow))
        for sweep in range(2):
            for step in range(26):
                for port in range(4):
                    model = program.port(port)
                    flow = free_flow(model, rng, range(40))
                    length = rng.choice([0, 1, 16383, rng.randrange(16384), rng.randrange(64),
                                         rng.randrange(1 << min(model.shift + 4, 14))])
                    backlog = 0 if rng.random() < 0.15 else 1
                    program.event(port, flow, length, backlog)
            program.drain_all()

    # weight written right behind an event of the same flow
    program.phase(20)
    for port in range(4):
        program.event(port, 60 + port, 3000)
        program.config(port, write(WEIGHT, 5 + port, index=60 + port), immediate=True)
    program.drain_all()
    for port in range(4):
        program.event(port, 60 + port, 3000)
    program.drain_all()

    # weight write with an event of its flow right behind it
    program.phase(21)
    for port in range(4):
        program.config(port, write(WEIGHT, 40 + port, index=70 + port))
        program.event(port, 70 + port, 2000, immediate=True)
        program.config(port, write(WEIGHT, 1, index=71 + port))
        program.event(port, 71 + port, 2000, immediate=True)
    program.drain_all()

    # Events of two flows that differ in one bit, 1 to 8 cycles apart, then a weight write of one
    # and an event of the other, 0 to 12 cycles apart. One pair per flow bit in each stream, with
    # eight words between pairs, so only the pair meets in the lane.
    program.phase(22)
    filler = 250
    bases = [0x15, 0x2A, 0x43, 0x5C, 0x61, 0x8E, 0xB7, 0xD9]
    pairs = [(base, base ^ (1 << bit)) for bit, base in enumerate(bases)]
    assert len({flow for pair in pairs for flow in pair} | {filler}) == 17
    for port in range(4):
        program.config(port, write(SHIFT, 4))
        program.config(port, write(HORIZON, 2047))
    for gap in range(1, 9):
        for order in range(2):
            for port in range(4):
                for pair in pairs:
                    program.config(port, write(WEIGHT, 1000, index=pair[order]))
                    program.config(port, write(WEIGHT, 1, index=pair[1 - order]))
            for port in range(4):
                for pair in pairs:
                    program.event(port, pair[order], 3000)
                    if gap > 1:
                        program.event(port, filler, 0, backlog=0, repeat=gap - 1)
                    program.event(port, pair[1 - order], 100)
                    program.event(port, filler, 0, backlog=0, repeat=8)
            program.drain_all()
    program.phase(23)
    for gap in range(13):
        for order in range(2):
            for port in range(4):
                for pair in pairs:
                    program.config(port, write(WEIGHT, 1, index=pair[1 - order]))
            program.settle()
            for port in range(4):
                for pair in pairs:
                    program.config(port, write(WEIGHT, 9, index=pair[order]), immediate=True)
                    if gap > 0:
                        program.event(port, filler, 0, backlog=0, repeat=gap, immediate=True)
                    program.event(port, pair[1 - order], 1600, immediate=True)
                    program.event(port, filler, 0, backlog=0, repeat=8, immediate=True)
            program.drain_all()

    # a weight write leaves the stored last tag alone: its low bits decide the next bucket
    program.phase(24)
    combinations = [(low, weight) for low in (15, 14) for weight in (1, 17, 33)]
    cases = [(base + index, low, weight) for base in (128, 200, 250, 40)
             for index, (low, weight) in enumerate(combinations)]
    for round_number in range(2):
        for port in range(4):
            for flow, low, weight in cases:
                program.config(port, write(WEIGHT, 1, index=flow))
        for port in range(4):
            for flow, low, weight in cases:
                program.event(port, flow, 16 * (40 + 9 * round_number) + low)
        program.drain_all()
        for port in range(4):
            for flow, low, weight in cases:
                program.config(port, write(WEIGHT, weight, index=flow))
        for port in range(4):
            for flow, low, weight in cases:
                program.event(port, flow, 1)
        program.drain_all()

    # The same at the largest shift, where the last tag lies a fraction of a bucket ahead of V: with
    # all low bits set and a product of 1, or none set and the largest product below a bucket, any
    # bit of the tag that a weight write changes moves the next bucket. V is then moved to the
    # complement of its bucket, so the upper tag bits take the other value.
    program.phase(25)
    mover = 120
    low_mask = (1 << MAX_SHIFT) - 1
    half = 1 << (MAX_SHIFT - 1)
    combinations = [(low_mask, 1, 1), (0, 1, low_mask), (0, low_mask, 1), (half, 3, (half + 1) // 3),
                    (half - 1, 1, half + 1)]
    cases = [(base + index, low, weight, length) for base in (20, 160)
             for index, (low, weight, length) in enumerate(combinations)]
    for port in range(4):
        program.config(port, write(SHIFT, MAX_SHIFT))
        program.config(port, write(WEIGHT, 1 << MAX_SHIFT, index=mover))
    for round_number in range(2):
        for port in range(4):
            for flow, low, weight, length in cases:
                program.config(port, write(WEIGHT, 1, index=flow))
        for port in range(4):
            for flow, low, weight, length in cases:
                filing = program.event(port, flow, low)
                assert filing.offset == 0
        program.drain_all()
        for port in range(4):
            for flow, low, weight, length in cases:
                program.config(port, write(WEIGHT, weight, index=flow))
        for port in range(4):
            for flow, low, weight, length in cases:
                filing = program.event(port, flow, length)
                assert filing.lead == low + weight * length
        program.drain_all()
        for port in range(4):
            model = program.port(port)
            distance = (0xFFF - 2 * (model.vtime >> MAX_SHIFT)) % 4096
            for step in (distance // 2, distance - distance // 2):
                if step:
                    program.event(port, mover, step)
                    program.drain(port)

    # Every partial product alone: flow 200 + j has inverse weight 2^j and takes each length 2^i,
    # so that each pair of length and weight bits meets once, at shift 0 and at the largest shift.
    # Flow 216 (weight 65,535) and length 16,383 set whole rows. Products of 2^19 and more saturate.
    program.phase(26)
    rows = [1 << bit for bit in range(14)] + [16383]
    for shift in (0, MAX_SHIFT):
        for port in range(4):
            program.config(port, write(SHIFT, shift))
            program.config(port, write(HORIZON, 2047))
            for bit in range(16):
                program.config(port, write(WEIGHT, 1 << bit, index=200 + bit))
            program.config(port, write(WEIGHT, 0xFFFF, index=216))
        for length in rows:
            for port in range(4):
                for flow in range(200, 217):
                    program.event(port, flow, length)
            program.drain_all()

    # Ahead last tags against the clamp. After a seed event puts a flow's last tag at V or a
    # fraction of a bucket ahead, its next lead lies within 2^(k+1) below or above the largest lead
    # that is not clamped, for each bit k of the tag, at every shift. Horizon and V are drawn anew
    # for each batch, so that their bits take both values.
    program.phase(27)
    rng = random.Random(27)
    mover = 99
    probes = list(range(100, 138))
    for batch in range(45):
        shift = batch % (MAX_SHIFT + 1)
        horizon = rng.randrange(1, 2048)
        for port in range(4):
            program.config(port, write(SHIFT, shift))
            program.config(port, write(HORIZON, horizon))
            program.config(port, write(WEIGHT, 1 << shift, index=mover))
        advance(program, mover, rng.randint(1, horizon), step_limit=horizon)
        largest = (horizon << shift) | ((1 << shift) - 1)
        plans = []
        for index, flow in enumerate(probes):
            plan = clamp_probe(rng, largest, shift, index % (TAG_WIDTH - 1), index >= TAG_WIDTH - 1)
            if plan:
                plans.append((flow,) + plan)
        for port in range(4):
            for flow, weight, seed, length in plans:
                program.config(port, write(WEIGHT, weight, index=flow))
        for port in range(4):
            for flow, weight, seed, length in plans:
                filing = program.event(port, flow, seed)
                assert filing.start == program.port(port).vtime and filing.offset == 0
        program.drain_all()
        for port in range(4):
            for flow, weight, seed, length in plans:
                filing = program.event(port, flow, length)
                assert filing.lead == (seed + length) * weight
        program.drain_all()
    program.settle()


# CALENDAR LAPS AND OLD TAGS
def laps(program):
    rng = random.Random(5)
    settings = {0: (4, 2047), 1: (0, 2047), 2: (7, 1500), 3: (min(10, MAX_SHIFT), 2047)}
    backlogged = range(0, 4)
    pool = range(16, 200)

    program.phase(1)
    for port, (shift, horizon) in settings.items():
        program.config(port, write(SHIFT, shift))
        program.config(port, write(HORIZON, horizon))
        weight = max(1, (1 << shift) // 8)
        for flow in list(backlogged) + list(pool):
            program.config(port, write(WEIGHT, weight, index=flow))

    for round_number in range(16):
        program.phase(10 + round_number)
        for port in range(4):
            model = program.port(port)
            for flow in backlogged:
                program.event(port, flow, rng.randrange(16384))
            for step in range(10):
                flow = free_flow(model, rng, pool)
                program.event(port, flow, rng.choice([rng.randrange(16384), rng.randrange(2048), 16383]))
            flow = free_flow(model, rng, pool)
            program.event(port, flow, 16383)
        program.drain_all()

    # old last tags at the largest shift
    program.phase(40)
    helper = 250
    idle = range(200, 216)
    horizons = {0: 2047, 1: 600, 2: 1100, 3: 2047}
    for port in range(4):
        program.config(port, write(SHIFT, MAX_SHIFT))
        program.config(port, write(HORIZON, horizons[port]))
        program.config(port, write(WEIGHT, 0xFFFF, index=helper))
        for flow in idle:
            program.config(port, write(WEIGHT, rng.choice([1, 300, 4000]), index=flow))
    for round_number in range(28):
        program.phase(41 + round_number)
        for port in range(4):
            model = program.port(port)
            if rng.random() < 0.6:
                for flow in rng.sample(list(idle), 3):
                    if flow not in {filing.flow for filing in model.calendar}:
                        program.event(port, flow, rng.choice([64, 1500, 9000, 16383]))
            program.event(port, helper, rng.choice([16383, 16383, 8000, 2000]))
        program.drain_all()
    program.settle()


# OLD LAST TAGS OF EVERY FLOW
def old_tags(program):
    everyone = range(256)

    # a valid last tag ahead of V by its low bits outlives the writes of every other flow
    program.phase(1)
    for port in range(4):
        program.config(port, write(SHIFT, 4))
        for flow in everyone:
            program.config(port, write(WEIGHT, 1, index=flow))
    for port in range(4):
        for flow in everyone:
            program.event(port, flow, 16 * 40 + 15)
    program.drain_all()
    for port in range(4):
        for flow in everyone:
            program.event(port, flow, 1)
    program.drain_all()

    # every last tag left two and a half quarters behind V is old; one flow moves V, and a second
    # round with another mover covers the first one
    program.phase(2)
    for port in range(4):
        program.config(port, write(SHIFT, MAX_SHIFT))
    for mover in (255, 0):
        for port in range(4):
            program.config(port, write(WEIGHT, 1 << MAX_SHIFT, index=mover))
        for port in range(4):
            for flow in everyone:
                if flow != mover:
                    program.event(port, flow, 0)
        program.drain_all()
        for step in range(2):
            for port in range(4):
                program.event(port, mover, 1300)
            program.drain_all()
        for port in range(4):
            for flow in everyone:
                if flow != mover:
                    program.event(port, flow, 16383)
        program.drain_all()
        for port in range(4):
            program.config(port, write(WEIGHT, 1, index=mover))

    # A decision moves V two quarters on while a train of 16 events, one per cycle, runs through
    # the lane. A train event computed under the old V lies in the quarter that the move marks old,
    # so when it returns three quarters on it must start at V. Over 256 cases every flow takes every
    # place in the train, and so meets the cycle of the clear whatever the lane's latency.
    program.phase(3)
    for port in range(4):
        for flow in everyone:
            program.config(port, write(WEIGHT, 1 << MAX_SHIFT, index=flow))
    for port in range(4):
        model = program.port(port)
        step = (512 - (model.vtime >> MAX_SHIFT)) % 1024
        if step:
            program.event(port, 1, step)
    program.drain_all()
    for case in range(256):
        train = [(case + 16 * place) % 256 for place in range(16)]
        jumper = (case + 1) % 256
        runner = (case + 2) % 256
        for port in range(4):
            filing = program.event(port, jumper, 1600)
            assert filing.offset == 1600 and (filing.bucket - 512) % 1024 == 1600 - 1024 - 512 + 512
        program.settle()
        for port in range(4):
            program.raw_credit(port, 1)
        for port in range(4):
            for flow in train:
                program.raw_event(port, flow, 0, race=True)
        program.drain_all()
        for port in range(4):
            program.event(port, runner, 1467)
        program.drain_all()
        for port in range(4):
            for flow in train:
                program.event(port, flow, 5)
        program.drain_all()

    # The old marking of a flow follows its own last tag, whatever the flows one bit away hold. For
    # each flow bit, the flows on one side store tags in one quarter and the flows on the other side
    # (the targets) two quarters later. V then moves three quarters less 72 buckets on, which makes
    # the targets' tags old although the modulo comparison would take them for ahead. The targets'
    # quarter moves on by one with each bit, so every flow is a target in every quarter.
    program.phase(4)
    quarter_buckets = 1 << (TAG_WIDTH - 2 - MAX_SHIFT)
    for port in range(4):
        for flow in everyone:
            program.config(port, write(WEIGHT, 1, index=flow))
    for bit in range(8):
        for side in (0, 1):
            targets = [flow for flow in everyone if (flow >> bit) & 1 == side]
            mover = 255 if side == 0 else 0
            partners = [flow for flow in everyone if (flow >> bit) & 1 != side and flow != mover]
            for port in range(4):
                program.config(port, write(WEIGHT, 1 << MAX_SHIFT, index=mover))
            goal = ((bit + 1) % 4) * quarter_buckets + 4
            advance(program, mover, (goal - (program.port(0).vtime >> MAX_SHIFT) - 1) % 4096 + 1)
            for port in range(4):
                for flow in partners:
                    program.event(port, flow, 0)
            program.drain_all()
            advance(program, mover, 2 * quarter_buckets)
            for port in range(4):
                for flow in targets:
                    program.event(port, flow, 0)
            program.drain_all()
            advance(program, mover, 3 * quarter_buckets - 72)
            for port in range(4):
                for flow in targets:
                    filing = program.event(port, flow, 16383)
                    assert filing.start == program.port(port).vtime
            program.drain_all()
            for port in range(4):
                program.config(port, write(WEIGHT, 1, index=mover))

    # A weight write leaves the old marking of its flow alone. Each flow in turn waits in the
    # calendar with a last tag a fraction of a bucket into the quarter after next, its weight is
    # written, and one other flow is sent, which carries V into the next quarter. The next flow
    # follows the same way, and its mover carries V into the quarter of the waiting flow. That
    # flow is sent, and its next event must start at its last tag. Two other flows move V for each
    # half of the flows, and the quarter of the weight write turns with every flow.
    program.phase(5)
    for flows, (first, second) in ((range(0, 128), (254, 255)), (range(128, 256), (0, 1))):
        for port in range(4):
            for flow in (first, second):
                program.config(port, write(WEIGHT, 1 << MAX_SHIFT, index=flow))
        goal = (flows[0] % 4) * quarter_buckets + 900
        advance(program, first, (goal - (program.port(0).vtime >> MAX_SHIFT) - 1) % 4096 + 1)
        waiting = None
        for flow in list(flows) + [None]:
            credits = 1
            if flow is not None:
                weight = 33 + 2 * (flow * 37 % 112)
                length = -(-(2000 << MAX_SHIFT) // weight)
                if length * weight == 2000 << MAX_SHIFT:
                    length += 1
                for port in range(4):
                    program.config(port, write(WEIGHT, weight, index=flow), immediate=True)
            for port in range(4):
                bucket = program.port(port).vtime >> MAX_SHIFT
                assert bucket % quarter_buckets == 900
                if flow is not None:
                    filing = program.event(port, flow, length, immediate=True)
                    assert filing.start == program.port(port).vtime and filing.offset == 2000
                program.event(port, first, quarter_buckets - 900)
                if flow is not None:
                    program.config(port, write(WEIGHT, 1, index=flow))
            if waiting is not None:
                credits = 2
            for port in range(4):
                program.credit(port, credits)
            for port in range(4):
                if waiting is not None:
                    filing = program.event(port, waiting[0], (1 << MAX_SHIFT) - waiting[1])
                    assert filing.offset == 1
                bucket = program.port(port).vtime >> MAX_SHIFT
                program.event(port, second, 900 - bucket % quarter_buckets)
            for port in range(4):
                program.credit(port, credits)
            if flow is not None:
                waiting = (flow, length * weight - (2000 << MAX_SHIFT))
    program.settle()


# SUCCESSOR SEARCH: SLOW CREDITS AND INSERTS BEHIND THE SEARCH
def search(program):
    rng = random.Random(6)
    program.phase(1)
    for port in range(4):
        program.config(port, write(SHIFT, 0))

    # multi-entry current bucket with slow credits
    program.phase(2)
    bases = [40 + 100 * port for port in range(4)]
    for port in range(4):
        for flow in (1, 2, 3):
            program.event(port, flow, bases[port])
    for port in range(4):
        program.credit(port, 1)
    program.wait(300)
    for port in range(4):
        program.credit(port, 1)
    program.wait(300)
    for port in range(4):
        program.event(port, 4, 0)
        program.event(port, 5, 5)
    for port in range(4):
        program.credit(port, 1)
    program.wait(200)
    for port in range(4):
        program.credit(port, 1)
    program.wait(200)
    for port in range(4):
        program.credit(port, 1)
    for port in range(4):
        program.event(port, 6, 0)
        program.event(port, 7, 0)
        program.event(port, 8, 3)
    for port in range(4):
        program.credit(port, 1)
    program.wait(300)
    for port in range(4):
        program.credit(port, 1)
    program.wait(100)
    for port in range(4):
        program.credit(port, 1)
    program.wait(100)
    for port in range(4):
        program.event(port, 9, 1500)
        program.event(port, 10, 1990)
    for port in range(4):
        program.credit(port, 1)
    program.wait(200)
    for port in range(4):
        program.event(port, 11, 0)
    for port in range(4):
        program.credit(port, 2)
    program.settle()

    # inserts behind each level of the search, no decision in flight
    for geometry in range(3):
        program.phase(10 + geometry)
        plan = {}
        for port in range(4):
            model = program.port(port)
            current = (model.vtime >> model.shift) & 0xFFF
            base = ((current + 16) // 256 + 1) * 256
            start = [1, 15, 200][geometry]
            plan[port] = (base, start)
            for flow in (20, 21, 22, 23):
                program.event(port, flow, base + start - current)
            program.event(port, 24, base + start + 70 - current)
            program.event(port, 25, base + start + 600 - current)
        for port in range(4):
            program.credit(port, 1)
        program.wait(100)
        for port in range(4):
            base, start = plan[port]
            current = base + start
            late = [(26, 0), (27, 1), (28, 19), (29, 74), (30, 299), (31, 1700), (32, -1 if start else 0),
                    (33, 16 - (start % 16)), (34, 256 - (start % 256))]
            for flow, distance in late:
                filing = program.event(port, flow, max(0, distance))
                assert filing.effective % 4096 == (current + max(0, distance)) % 4096
        program.settle(60)
        program.drain_all()
        program.settle()

    # inserts just behind the search while decisions stream
    program.phase(20)
    for port in range(4):
        program.config(port, write(HORIZON, 63))
        program.forget(port)
        program.order(port, True)
    for port in range(4):
        for _ in range(30):
            program.raw_event(port, 60 + _, rng.randrange(4))
        for _ in range(40):
            program.raw_event(port, 100 + _, rng.randrange(4, 61))
    program.settle(40)
    for port in range(4):
        program.raw_credit(port, 160)
    for step in range(90):
        for port in range(4):
            program.raw_event(port, 150 + step, rng.randrange(7), race=True)
        program.wait(1)
    program.quiesce()
    program.settle()


# INSERT AGAINST THE LAST DECISION OF A BUCKET
def insert_race(program):
    offsets = range(-20, 15)
    x, a, g, z = 1, 2, 3, 4

    def case(offset, with_later_bucket):
        for port in range(4):
            program.raw_event(port, x, 16)
            program.raw_event(port, a, 16)
            if with_later_bucket:
                program.raw_event(port, z, 48)
        program.settle()
        for port in range(4):
            program.raw_credit(port, 1)
        program.settle()
        if offset < 0:
            for port in range(4):
                program.raw_event(port, g, 1, race=True)
            program.wait(-offset)
            for port in range(4):
                program.raw_credit(port, 1)
        else:
            for port in range(4):
                program.raw_credit(port, 1)
            program.wait(offset)
            for port in range(4):
                program.raw_event(port, g, 1, race=True)
        program.wait(12)
        for port in range(4):
            program.raw_credit(port, 2 if with_later_bucket else 1)
        program.settle(30)
        if with_later_bucket:
            for port in range(4):
                program.emit(RACE, port, a16=offset & 0xFFFF, a32=(z << 8) | g)

    program.phase(1)
    for offset in offsets:
        case(offset, False)
    program.phase(2)
    for port in range(4):
        program.forget(port)
        program.order(port, True)
    for offset in offsets:
        case(offset, True)
    for port in range(4):
        program.emit(RACE_END, port)


# CONFIGURATION REGISTERS
def configuration(program):
    rng = random.Random(8)

    program.phase(1)
    for port in range(4):
        for register in range(16):
            program.config(port, read(register))
        for register in range(3, 16):
            program.config(port, write(register, 0x1234))
        program.config(port, config_word(KIND_RESERVED, 0, 0, 0))
        program.config(port, config_word(KIND_RESERVED, 5, 0x33, 0xFFFF))
        program.config(port, write(SHIFT, MAX_SHIFT + 1))
        program.config(port, write(SHIFT, 31))
        program.config(port, write(HORIZON, 2048))
        program.config(port, write(HORIZON, 0xFFFF))
        for value in (MAX_SHIFT, 0, 7):
            program.config(port, write(SHIFT, value))
            program.config(port, read(SHIFT))
        for value in (0, 2047, 1234):
            program.config(port, write(HORIZON, value))
            program.config(port, read(HORIZON))
        program.config(port, read(ERROR_COUNT))
        program.config(port, read(COUNT_HIGH))

    # shift and horizon writes while the port is busy
    program.phase(2)
    for port in range(4):
        for flow in range(10):
            program.event(port, flow, rng.randrange(2000))
    for port in range(4):
        program.config(port, write(SHIFT, 3))
        program.config(port, read(SHIFT))
        program.config(port, write(HORIZON, 100))
        program.config(port, read(HORIZON))
        program.config(port, write(WEIGHT, 9, index=3))
        program.config(port, read(ERROR_COUNT))
    # flow events just ahead of the write must reach the calendar before the idle test
    for port in range(4):
        program.drain(port)
    for port in range(4):
        program.event(port, 40, 100)
        program.config(port, write(SHIFT, 2), immediate=True)
        program.config(port, read(SHIFT))
    for port in range(4):
        program.drain(port)
    for port in range(4):
        program.config(port, write(SHIFT, 3))
        program.config(port, read(SHIFT))
        program.config(port, write(HORIZON, 100))
        program.config(port, read(HORIZON))
        program.config(port, read(ERROR_COUNT))

    # flow events right behind a write take the new value, or the old one when it is refused
    for port in range(4):
        program.drain(port)
    for port in range(4):
        program.config(port, write(SHIFT, 6))
        for flow in range(4):
            program.event(port, 44 + flow, rng.randrange(6000), immediate=True)
        program.config(port, write(SHIFT, 2), immediate=True)
        program.event(port, 48, rng.randrange(6000), immediate=True)
        program.config(port, write(HORIZON, 20), immediate=True)
        program.event(port, 49, 4000, immediate=True)
    for port in range(4):
        program.drain(port)
    for port in range(4):
        program.config(port, write(HORIZON, 40))
        program.event(port, 50, 6000, immediate=True)
        program.event(port, 51, 100, immediate=True)
    for port in range(4):
        program.drain(port)
    for port in range(4):
        program.config(port, write(HORIZON, 100))

    # shift change after traffic: the calendar and virtual time keep one bucket numbering
    program.phase(3)
    for port in range(4):
        program.config(port, write(SHIFT, 4))
        program.config(port, write(HORIZON, 2047))
        program.config(port, write(WEIGHT, 1, index=3))
    for round_number in range(5):
        for port in range(4):
            for flow in range(8):
                program.event(port, 50 + flow, rng.randrange(16384))
            program.event(port, 49, 16383)
        program.drain_all()
    for new_shift in (MAX_SHIFT - 3, 0, MAX_SHIFT, 1):
        program.phase(4 + new_shift)
        for port in range(4):
            program.config(port, write(SHIFT, new_shift))
        for round_number in range(3):
            for port in range(4):
                for flow in range(6):
                    program.event(port, 60 + flow, rng.randrange(16384))
            program.drain_all()

    # counters past 14 bits
    program.phase(20)
    for port in range(4):
        program.config(port, read(EVENT_COUNT))
        program.config(port, read(COUNT_HIGH))
    for port in range(4):
        program.raw_event(port, 70, 0, backlog=0, repeat=16500 - 100 * port)
    for port in range(4):
        program.config(port, read(EVENT_COUNT))
        program.config(port, read(COUNT_HIGH))
        program.config(port, read(DECISION_COUNT))
        program.config(port, read(COUNT_HIGH))
        program.config(port, read(CREDIT_COUNT))
        program.config(port, read(COUNT_HIGH))
        program.config(port, read(ERROR_COUNT))
        program.config(port, read(COUNT_HIGH))

    # a response while the decision FIFO is full and decision_ready is low
    program.phase(21)
    program.settle()
    for port in range(4):
        program.ready(port, READY_LOW)
    for port in range(4):
        for flow in range(14):
            program.event(port, 80 + flow, rng.randrange(3000))
    for port in range(4):
        program.credit(port, 14)
    program.wait(80)
    for port in range(4):
        program.config(port, read(SHIFT), immediate=True)
    program.wait(80)
    for port in range(4):
        program.ready(port, READY_HIGH)
        program.emit(RESPONSE_WITHIN, port, a32=2)
    program.settle()

    # a request behind a waiting response, and a flow event behind both
    program.phase(22)
    program.settle()
    for port in range(4):
        program.ready(port, READY_LOW)
    for port in range(4):
        for flow in range(10):
            program.event(port, 100 + flow, rng.randrange(3000))
    for port in range(4):
        program.credit(port, 8)
    program.wait(60)
    for port in range(4):
        program.config(port, read(HORIZON), immediate=True)
        program.config(port, read(EVENT_COUNT), immediate=True)
        program.raw_event(port, 120, 50, race=True)
        program.config(port, write(WEIGHT, 2, index=121), immediate=True)
    program.wait(120)
    for port in range(4):
        program.ready(port, READY_HIGH)
    program.settle()
    program.drain_all()
    program.settle()

    # requests in random traffic
    program.phase(30)
    for port in range(4):
        program.config(port, write(HORIZON, 60))
    program.settle()
    for port in range(4):
        program.forget(port)
        program.order(port, True)
    program.random(6000, profile=PROFILE_CONFIG | PROFILE_READY | PROFILE_VALID)
    program.quiesce()
    program.emit(AUDIT)
    for port in range(4):
        for register in range(16):
            program.config(port, read(register))
    program.settle()


# RESET IN TRAFFIC
def reset_test(program):
    rng = random.Random(9)

    program.phase(1)
    for port in range(4):
        program.config(port, write(SHIFT, 5))
        program.config(port, write(HORIZON, 60))
        for flow in range(16):
            program.config(port, write(WEIGHT, 700, index=flow))
    for port in range(4):
        for flow in range(16):
            program.event(port, flow, rng.randrange(16384))
    for port in range(4):
        program.credit(port, 6)
    for port in range(4):
        program.forget(port)
        program.order(port, True)
    program.random(1500, profile=PROFILE_READY | PROFILE_VALID)

    for attempt in range(3):
        program.phase(10 + attempt)
        program.reset(12)
        for port in range(4):
            program.exact(port, True)
            program.order(port, False)
            program.ready(port, READY_LOW)
        for port in range(4):
            program.raw_event(port, 3 + port, 1000 + 100 * attempt)
            program.raw_credit(port, 1)
        program.wait(300)
        for port in range(4):
            program.ready(port, READY_HIGH)
        program.settle()
        for port in range(4):
            for register in (SHIFT, HORIZON, EVENT_COUNT, DECISION_COUNT, CREDIT_COUNT, ERROR_COUNT,
                             COUNT_HIGH):
                program.config(port, read(register))
        # every last tag is old after reset, so every flow starts at the virtual time
        for port in range(4):
            for flow in range(16):
                program.event(port, flow, rng.randrange(4000))
        program.drain_all()
        for port in range(4):
            for flow in range(8):
                program.event(port, flow, rng.randrange(4000))
        program.drain_all()

        if attempt == 0:
            for port in range(4):
                program.config(port, write(HORIZON, 60))
            program.settle()
            for port in range(4):
                program.forget(port)
                program.order(port, True)
            program.random(1200, profile=PROFILE_READY | PROFILE_VALID | PROFILE_CONFIG)
        elif attempt == 1:
            # reset while a shift write settles and responses and decisions wait
            for port in range(4):
                program.ready(port, READY_LOW)
                for flow in range(12):
                    program.event(port, 30 + flow, rng.randrange(3000))
            for port in range(4):
                program.credit(port, 12)
            program.wait(40)
            for port in range(4):
                program.forget(port)
                program.config(port, write(SHIFT, 2), immediate=True)
            program.wait(6)

    program.phase(20)
    program.reset(12)
    program.wait(60)
    program.reset(5)
    for port in range(4):
        program.exact(port, True)
        program.ready(port, READY_HIGH)
    for port in range(4):
        program.raw_event(port, 9, 333)
        program.raw_credit(port, 1)
    program.settle()

    # every other flow starts from the state that initialization wrote: last tag old, weight 1
    for port in range(4):
        for flow in range(256):
            filing = program.event(port, flow, 16 * (flow * 7 % 128) + flow % 16)
            assert flow == 9 or filing.start == program.port(port).vtime
    program.drain_all()
    program.settle()
    program.emit(AUDIT)
    program.settle()


# WEIGHTS WITH FEW FLOWS AND SPARSE CREDITS
def weights(program):
    pairs = {0: ((10, 1, 256), (11, 16, 256)),
             1: ((20, 2, 1000), (21, 9, 1000)),
             2: ((30, 3, 64), (31, 1, 1500)),
             3: ((40, 5, 512), (41, 1, 512))}
    program.phase(1)
    for port, flows in pairs.items():
        for flow, weight, _ in flows:
            program.config(port, write(WEIGHT, weight, index=flow))
    for port, flows in pairs.items():
        for flow, _, length in flows:
            program.event(port, flow, length)
    program.settle(40)
    for port in range(4):
        program.emit(MARK, port)
    lengths = {port: {flow: length for flow, _, length in flows} for port, flows in pairs.items()}
    for step in range(120):
        sent = {}
        for port in range(4):
            sent[port] = program.raw_credit(port, 1)
        program.settle(4)
        for port in range(4):
            for filing in sent[port]:
                program.raw_event(port, filing.flow, lengths[port][filing.flow])
        program.wait(84)
        program.pending_events = False
    program.settle()
    for port, ((flow_a, weight_a, length_a), (flow_b, weight_b, length_b)) in pairs.items():
        numerator = weight_b * length_b
        denominator = weight_a * length_a
        while numerator > 255 or denominator > 255:
            numerator //= 2
            denominator //= 2
        program.emit(RATIO, port, a32=(numerator << 24) | (denominator << 16) | (flow_b << 8) | flow_a)
    program.drain_all()
    program.settle()


SCENARIOS = {
    "mapping": (mapping, "finish tags and bucket mapping at every shift, clamp, weights, back-to-back events"),
    "laps": (laps, "horizon 2047 through many calendar laps, old last tags at the largest shift"),
    "old_tags": (old_tags, "old last tags of every flow, and a move of V that meets an event train in the lane"),
    "search": (search, "slow credits on a multi-entry bucket, inserts behind each level of the search"),
    "insert_race": (insert_race, "inserts from 20 cycles before to 14 cycles after a bucket's last credit"),
    "config": (configuration, "every register, refused requests, counters past 14 bits, responses under backpressure"),
    "reset": (reset_test, "reset in traffic, ready timing after reset, state after reset"),
    "weights": (weights, "decision ratio of two flows of different weights with one credit per 100 cycles"),
}

# deliberate faults that the named scenarios must tell from the right model
SENSITIVITY = {
    "mapping": ["fold_before_clamp", "no_saturation", "clamp_early"],
    "laps": ["no_lap_carry", "no_old_marking"],
    "old_tags": ["neighbour_quarter_0", "neighbour_quarter_4", "weight_write_moves_quarter"],
}


def build(name, faults=()):
    program = Program(faults)
    SCENARIOS[name][0](program)
    return program


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tb" / "vectors"))
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in arguments.names or SCENARIOS:
        program = build(name)
        for fault in SENSITIVITY.get(name, []):
            # A scenario that plans on the right model's tags may stop at one of its own checks
            # under a fault, which also shows that it depends on the rule.
            try:
                faulty = build(name, (fault,))
            except AssertionError:
                continue
            if faulty.expected == program.expected:
                raise SystemExit(f"{name}: the expected words do not change with fault {fault}")
        program.save(out / f"{name}.hex", SCENARIOS[name][1])
        expects = sum(len(words) for words in program.expected)
        print(f"{name}: {len(program.words)} commands, {expects} expected words")


if __name__ == "__main__":
    main()
