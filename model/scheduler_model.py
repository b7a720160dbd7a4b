import pathlib
import re

# The finish-tag width is the design's sizing parameter, read from the RTL package.
PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "scheduler_pkg.sv"
TAG_WIDTH = int(re.search(r"localparam int TAG_WIDTH = (\d+);", PACKAGE.read_text()).group(1))
TAG_MASK = (1 << TAG_WIDTH) - 1
HALF_RANGE = 1 << (TAG_WIDTH - 1)
PRODUCT_LIMIT = HALF_RANGE - 1
MAX_SHIFT = TAG_WIDTH - 12
FLOWS = 256
BUCKETS = 2048
BUCKET_MASK = 0xFFF
COUNTER_MASK = (1 << 28) - 1

# REGISTERS
WEIGHT = 0
SHIFT = 1
HORIZON = 2
EVENT_COUNT = 4
DECISION_COUNT = 5
CREDIT_COUNT = 6
ERROR_COUNT = 7
COUNT_HIGH = 8

RESPONSE_OK = 0x8000
RESPONSE_ERROR = 0xC000

# EVENT KINDS
KIND_FLOW = 0
KIND_WRITE = 1
KIND_READ = 2
KIND_RESERVED = 3


def flow_event_word(flow, length, backlog=1):
    return (KIND_FLOW << 30) | ((flow & 0xFF) << 22) | ((length & 0x3FFF) << 8) | ((backlog & 1) << 7)


def config_word(kind, register, index=0, data=0):
    return (kind << 30) | ((register & 0xF) << 26) | ((index & 0xFF) << 18) | (data & 0xFFFF)


def decision_word(flow, bucket):
    return ((bucket & 0x7F) << 8) | (flow & 0xFF)


def quarter(tag):
    return (tag >> (TAG_WIDTH - 2)) & 3


def is_ahead(tag, vtime):
    return ((tag - vtime) & TAG_MASK) < HALF_RANGE


class FlowState:
    __slots__ = ("last_tag", "valid", "weight", "flag_tag")

    def __init__(self):
        self.last_tag = 0
        self.valid = False
        self.weight = 1
        self.flag_tag = 0                 # tag whose quarter the old marking reads; the last tag unless faulted


class Filing:
    """One flow filed in the calendar, with the details the tests print."""

    __slots__ = ("flow", "sequence", "bucket", "effective", "start", "product", "lead", "offset", "finish")

    def __init__(self, **fields):
        for name, value in fields.items():
            setattr(self, name, value)


class PortModel:
    """One port: tag engine lane, calendar, credits, registers and counters."""

    def __init__(self, faults=()):
        self.faults = set(faults)         # deliberate deviations, used to show that a scenario is sensitive
        self.neighbour = 0                # neighbour_quarter_B: marking reads the quarter of flow f ^ 2^B
        for fault in self.faults:
            if fault.startswith("neighbour_quarter_"):
                self.neighbour = 1 << int(fault.rsplit("_", 1)[1])
        self.reset()

    def reset(self):
        self.flows = [FlowState() for _ in range(FLOWS)]
        self.shift = 4
        self.horizon = 2047
        self.vtime = 0
        self.current = 0                  # effective bucket of the last decision, counted with laps
        self.calendar = []
        self.sequence = 0
        self.credits = 0
        self.events = 0
        self.decisions = 0
        self.credit_count = 0
        self.errors = 0
        self.count_high = 0
        self.quarter_log = []

    # TAGS AND BUCKETS
    def compute(self, flow, length):
        state = self.flows[flow]
        vtime = self.vtime
        start = state.last_tag if (state.valid and is_ahead(state.last_tag, vtime)) else vtime
        product = min(length * state.weight, PRODUCT_LIMIT)
        if "no_saturation" in self.faults:
            product = (length * state.weight) & PRODUCT_LIMIT
        lead = ((start - vtime) & TAG_MASK) + product
        raw_offset = lead >> self.shift
        if "fold_before_clamp" in self.faults:
            raw_offset = ((vtime + lead) >> self.shift) - (vtime >> self.shift)
            raw_offset &= BUCKETS - 1
        largest = (self.horizon << self.shift) | ((1 << self.shift) - 1)
        if "clamp_early" in self.faults and state.valid and is_ahead(state.last_tag, vtime) and lead > largest - 128:
            raw_offset = self.horizon + 1
        if raw_offset <= self.horizon:
            offset = raw_offset
            finish = (vtime + lead) & TAG_MASK
        else:
            offset = self.horizon
            finish = (vtime + (self.horizon << self.shift)) & TAG_MASK
        bucket = ((vtime >> self.shift) + offset) & BUCKET_MASK
        return start, product, lead, offset, finish, bucket

    def effective_bucket(self, bucket):
        distance = (bucket - self.current) & BUCKET_MASK
        if distance >= BUCKETS:
            return self.current
        return self.current + distance

    # EVENTS
    def flow_event(self, flow, length, backlog=1):
        self.events += 1
        if not backlog:
            return None
        start, product, lead, offset, finish, bucket = self.compute(flow, length)
        state = self.flows[flow]
        state.last_tag = finish
        state.flag_tag = finish
        state.valid = is_ahead(finish, self.vtime)
        filing = Filing(flow=flow, sequence=self.sequence, bucket=bucket,
                        effective=self.effective_bucket(bucket), start=start,
                        product=product, lead=lead, offset=offset, finish=finish)
        self.sequence += 1
        self.calendar.append(filing)
        return filing

    # DECISIONS
    def add_credits(self, count):
        self.credit_count += count
        self.credits += count

    def can_decide(self):
        return self.credits > 0 and bool(self.calendar)

    def decide(self):
        assert self.can_decide()
        chosen = min(self.calendar, key=lambda item: (item.effective, item.sequence))
        self.calendar.remove(chosen)
        self.credits -= 1
        self.decisions += 1
        self.current = chosen.effective
        self.advance_vtime(chosen.effective & BUCKET_MASK)
        return chosen

    def decide_all(self):
        sent = []
        while self.can_decide():
            sent.append(self.decide())
        return sent

    def advance_vtime(self, bucket):
        shift = self.shift
        old = self.vtime
        old_bucket = (old >> shift) & BUCKET_MASK
        if ((bucket - old_bucket) & BUCKET_MASK) >= BUCKETS:
            return
        high = old >> (shift + 12)
        if bucket < old_bucket and "no_lap_carry" not in self.faults:
            high += 1
        new = ((high << (shift + 12)) | (bucket << shift)) & TAG_MASK
        self.vtime = new
        if "no_old_marking" in self.faults:
            return
        first = quarter(old)
        steps = (quarter(new) - first) & 3
        for step in range(1, steps + 1):
            entered = (first + step) & 3
            stale = (entered - 2) & 3
            marked = 0
            for index, state in enumerate(self.flows):
                if state.valid and quarter(self.flows[index ^ self.neighbour].flag_tag) == stale:
                    state.valid = False
                    marked += 1
            self.quarter_log.append((entered, marked))

    # CONFIGURATION
    def idle(self):
        return not self.calendar

    def refuse(self):
        self.errors += 1
        return RESPONSE_ERROR

    def config_write(self, register, index, data):
        if register == WEIGHT:
            self.flows[index & 0xFF].weight = data & 0xFFFF
            if "weight_write_moves_quarter" in self.faults:
                self.flows[index & 0xFF].flag_tag = self.vtime
            return RESPONSE_OK
        if register == SHIFT:
            if data > MAX_SHIFT or not self.idle():
                return self.refuse()
            self.shift = data
            self.vtime = ((self.current & BUCKET_MASK) << data) & TAG_MASK
            for state in self.flows:
                state.valid = False
            return RESPONSE_OK
        if register == HORIZON:
            if data > BUCKETS - 1 or not self.idle():
                return self.refuse()
            self.horizon = data
            return RESPONSE_OK
        return self.refuse()

    def config_read(self, register):
        counters = {EVENT_COUNT: self.events, DECISION_COUNT: self.decisions,
                    CREDIT_COUNT: self.credit_count, ERROR_COUNT: self.errors}
        if register == SHIFT:
            return RESPONSE_OK | self.shift
        if register == HORIZON:
            return RESPONSE_OK | self.horizon
        if register in counters:
            value = counters[register] & COUNTER_MASK
            self.count_high = value >> 14
            return RESPONSE_OK | (value & 0x3FFF)
        if register == COUNT_HIGH:
            return RESPONSE_OK | self.count_high
        return self.refuse()

    def config(self, word):
        kind = (word >> 30) & 3
        register = (word >> 26) & 0xF
        index = (word >> 18) & 0xFF
        data = word & 0xFFFF
        if kind == KIND_WRITE:
            return self.config_write(register, index, data)
        if kind == KIND_READ:
            return self.config_read(register)
        if kind == KIND_RESERVED:
            return self.refuse()
        raise ValueError("flow events do not get a response")


class SchedulerModel:
    def __init__(self, ports=4, faults=()):
        self.ports = [PortModel(faults) for _ in range(ports)]

    def reset(self):
        for port in self.ports:
            port.reset()
