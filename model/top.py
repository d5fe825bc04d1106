# Blustery-DET top model

from collections import deque, namedtuple
from dataclasses import dataclass, field

from model.lane import (BINS, GUARD_DEPTH, PREPARE_CYCLES, SKIPPED_UPDATE_CYCLES, UPDATE_CYCLES, pack_entry,
                        prepare_threshold, update_entry)

SEGMENTS = 16
LANES = 4
COLLECTORS = 4
BIN_LATENCY = 4
CLOSE_DELAY = GUARD_DEPTH + 3
MINIMUM_BIN = 320
RUN_SETTLE = 100
RUN_FUZZ = 8
LOAD_MARGIN = 8
EVENT_LIMIT = 0xFFFF

# Event kinds of a case file
POSITION = 0x01
LEVEL = 0x02
PULSE = 0x03
VALID = 0x04
CORE_RESET = 0x05
READY = 0x06
TURN = 0x07
END = 0x0F
HOST_WRITE = 0x20
HOST_READ = 0x21
HOST_POLL = 0x22
HOST_DEADLINE = 0x23
HOST_PROCEDURE = 0x24

HOST_KINDS = (HOST_WRITE, HOST_READ, HOST_POLL, HOST_DEADLINE, HOST_PROCEDURE)

# dma_ready modes
STALL = 0
READY_ALWAYS = 1
READY_RANDOM = 2

# Top registers
ANGLE_ZERO = 0x0000
RECORD_DROPS = 0x0001
HAZE_DROPS = 0x0002
HAZE_MISMATCH = 0x0003
RECORD_COUNT = 0x0004
STATUS = 0x0005
HAZE_OVERFLOW = 0x0006

# Collector registers, as offsets inside a collector's window
CONTROL = 0x000
INIT = 0x001
LANE_STATUS = 0x002
K = 0x003
C = 0x004
BLEND = 0x005
MIN_COUNT = 0x006
INIT_HAZE = 0x007
INIT_NOISE = 0x008
COLLECTOR_HAZE_DROPS = 0x009
OFFSET = 0x010
UNARMED = 0x011
LOST = 0x012
SAMPLES = 0x013
RESERVED = 0x014
FLAGS = 0x015

COLLECTOR_RESET_VALUES = {K: 0x0400, C: 0x0100, BLEND: 0x33, MIN_COUNT: 16}

# Stream packets
RECORD_TYPE = 0x01
HAZE_TYPE = 0x02
DATA_BEATS = 4

# Record fields (name, low bit, width)
RECORD_FIELDS = (
    ("sequence", 0, 16),
    ("length", 16, 16),
    ("position", 32, 32),
    ("mask", 64, 16),
    ("peak", 80, 16),
    ("peak_segment", 96, 4),
    ("bin", 100, 9),
    ("integral", 128, 32),
)

# Header type fields (name, low bit, width)
RECORD_HEADER_FIELDS = (("sequence", 0, 16), ("bin", 16, 9))
HAZE_HEADER_FIELDS = (("marks", 0, 16), ("tag", 16, 8), ("bin", 24, 9))


def collector_address(collector, register):
    return 0x1000 + 0x1000 * collector + register


def lane_address(segment, register):
    return collector_address(segment // LANES, register + 0x10 * (segment % LANES))


def map_address(segment, bin_number, half):
    return 0x8000 | (segment << 10) | (bin_number << 1) | half


def bin_of(word, angle_zero):
    return (((word >> 16) - angle_zero) & 0xFFFF) >> 7


def pack(fields, values):
    word = 0
    for name, low, width in fields:
        value = values[name]
        assert 0 <= value < (1 << width), (name, value)
        word |= value << low
    return word


def header(kind, type_field):
    return (kind << 56) | (DATA_BEATS << 48) | type_field


Event = namedtuple("Event", "cycle kind segment a b c")


def event_word(event):
    return (
        (event.cycle << 96)
        | (event.kind << 88)
        | (event.segment << 80)
        | ((event.a & 0xFFFF) << 64)
        | ((event.b & 0xFFFFFFFF) << 32)
        | (event.c & 0xFFFFFFFF)
    )


@dataclass
class Case:
    name: str
    events: list = field(default_factory=list)

    def add(self, cycle, kind, segment=0, a=0, b=0, c=0):
        self.events.append(Event(cycle, kind, segment, a, b, c))

    def position(self, cycle, angle, radius, step, valid=True):
        self.add(cycle, POSITION, a=step, b=((angle & 0xFFFF) << 16) | (radius & 0xFFFF), c=int(valid))

    def level(self, cycle, segment, value, noise_mask=0):
        self.add(cycle, LEVEL, segment, a=value, c=noise_mask)

    def pulse(self, cycle, segment, value, length=1, slope=0):
        self.add(cycle, PULSE, segment, a=value, b=length, c=slope & 0xFFFFFFFF)

    def valid(self, cycle, mask):
        self.add(cycle, VALID, a=mask)

    def core_reset(self, cycle, length, with_port=False):
        self.add(cycle, CORE_RESET, b=length, c=int(with_port))

    def ready(self, cycle, mode, check_alternation=False):
        self.add(cycle, READY, a=mode, c=int(check_alternation))

    def turn(self, haze_cycle, record_cycle):
        self.add(haze_cycle, TURN, b=haze_cycle, c=record_cycle)

    def end(self, cycle):
        self.add(cycle, END)

    def write(self, cycle, address, data):
        self.add(cycle, HOST_WRITE, b=address, c=data)

    def read(self, cycle, address, expected, latency=0):
        self.add(cycle, HOST_READ, a=latency, b=address, c=expected)

    def poll(self, cycle, address, mask):
        self.add(cycle, HOST_POLL, b=address, c=mask)

    def deadline(self, cycle):
        self.add(0, HOST_DEADLINE, c=cycle)

    def procedure(self, cycle, number, b=0, c=0):
        self.add(cycle, HOST_PROCEDURE, a=number, b=b, c=c)

    def stimulus(self):
        return sorted((event for event in self.events if event.kind not in HOST_KINDS), key=lambda event: event.cycle)

    def host(self):
        return [event for event in self.events if event.kind in HOST_KINDS]

    def last_cycle(self):
        """The END cycle, or past every event while the case is still being built."""
        ends = [event.cycle for event in self.events if event.kind == END]
        return ends[0] if ends else max(event.cycle for event in self.events) + 2000


def noise_seed(segment):
    return (0x9E3779B9 ^ (segment * 0x85EBCA6B)) & 0xFFFFFFFF


def noise_step(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


Cycle = namedtuple("Cycle", "number reset pos_valid pos_word smp_valid samples")


def drive(case, tail=0):
    """Pin values for every cycle, as the testbench drives them. Data on invalid pins is not modelled."""
    events = case.stimulus()
    last = case.last_cycle()
    levels = [0] * SEGMENTS
    masks = [0] * SEGMENTS
    noise = [noise_seed(segment) for segment in range(SEGMENTS)]
    pulses = [None] * SEGMENTS
    ramp = None
    valid_mask = 0
    reset_until = 0
    index = 0
    for number in range(last + tail):
        while index < len(events) and events[index].cycle == number:
            event = events[index]
            index += 1
            if event.kind == POSITION:
                ramp = (number, event.b >> 16, event.b & 0xFFFF, event.a, bool(event.c & 1))
            elif event.kind == LEVEL:
                levels[event.segment] = event.a
                masks[event.segment] = event.c
            elif event.kind == PULSE:
                pulses[event.segment] = (number, event.a, event.b, event.c - (1 << 32) if event.c >> 31 else event.c)
            elif event.kind == VALID:
                valid_mask = event.a
            elif event.kind == CORE_RESET:
                reset_until = number + event.b
        if number >= last:
            ramp = None
            valid_mask = 0

        pos_valid = False
        pos_word = 0
        if ramp is not None and ramp[4]:
            start, angle, radius, step, _ = ramp
            elapsed = number - start
            pos_valid = True
            pos_word = (((angle + ((elapsed * step) >> 8)) & 0xFFFF) << 16) | ((radius + elapsed) & 0xFFFF)

        samples = []
        for segment in range(SEGMENTS):
            noise[segment] = noise_step(noise[segment])
            pulse = pulses[segment]
            if pulse is not None and number < pulse[0] + pulse[2]:
                value = pulse[1] + (number - pulse[0]) * pulse[3]
            else:
                value = levels[segment] + (noise[segment] & masks[segment])
            samples.append(value & 0xFFFF)

        yield Cycle(number, number < reset_until, pos_valid, pos_word, valid_mask, samples)


class ModelError(Exception):
    pass


@dataclass
class Window:
    """A host write that takes effect at some cycle from start to end."""

    start: int
    end: int
    address: int
    data: int


def host_windows(case):
    windows = []
    pending = []
    for event in case.host():
        if event.kind == HOST_WRITE:
            pending.append(Window(event.cycle, None, event.b, event.c))
        elif event.kind == HOST_DEADLINE:
            for window in pending:
                window.end = event.c
            windows += pending
            pending = []
    if pending:
        raise ModelError(f"{case.name}: host writes at the end have no deadline")
    return windows


@dataclass
class Record:
    epoch: int
    first: int
    position: int
    bin: int
    length: int = 0
    mask: int = 0
    peak: int = 0
    peak_segment: int = 0
    integral: int = 0
    closed: int = None

    def fields(self, sequence):
        return {
            "sequence": sequence,
            "position": self.position,
            "length": self.length,
            "mask": self.mask,
            "peak": self.peak,
            "peak_segment": self.peak_segment,
            "integral": self.integral,
            "bin": self.bin,
        }


@dataclass
class HazePacket:
    epoch: int
    tag: int
    bin: int
    closed: int
    marks: int = 0
    possible: int = 0
    words: list = field(default_factory=lambda: [0] * COLLECTORS)


class LaneState:

    def __init__(self, segment):
        self.segment = segment
        self.reset()

    def reset(self):
        self.running = False
        self.run_since = None
        self.run_window = None
        self.offset = 0
        self.armed = False
        self.certain = True
        self.threshold = None
        self.haze = None
        self.prepared = None
        self.prepared_threshold = None
        self.prepared_haze = None
        self.ready_by = None
        self.sums = {}
        self.candidates = deque()
        self.crossings = deque()
        self.unarmed = 0
        self.lost = 0
        self.counts_known = True
        self.full_until = None
        self.result_free = None


class CollectorState:

    def __init__(self):
        self.registers = {}
        self.reset()

    def reset(self):
        self.registers = dict(COLLECTOR_RESET_VALUES)

    def value(self, register):
        return self.registers.get(register, 0)


class TopModel:
    """Cycle model of the pins' behaviour where the specification fixes it.

    Flags, haze marks and the UNARMED and LOST counts are predicted where the job lengths of the update engine
    decide them: bins of at least MINIMUM_BIN cycles, bins too short for a Prepare, and short bins that start with
    every engine idle. Elsewhere the marks are given as possible, flags are an error and the lane's counts are not
    read.
    """

    def __init__(self, case):
        self.case = case
        self.maps = [dict() for _ in range(SEGMENTS)]
        self.updated_bins = [[] for _ in range(SEGMENTS)]
        self.lanes = [LaneState(segment) for segment in range(SEGMENTS)]
        self.collectors = [CollectorState() for _ in range(COLLECTORS)]
        self.windows = {}
        self.control_windows = [[] for _ in range(COLLECTORS)]
        for window in host_windows(case):
            self.windows.setdefault(window.start, []).append(window)
            if 0x1000 <= window.address < 0x5000 and window.address & 0xFFF == CONTROL:
                self.control_windows[(window.address - 0x1000) >> 12].append(window)
        self.records = []
        self.haze = []
        self.epoch = -1
        self.in_reset = False
        self.core_reset()

    def core_reset(self):
        self.epoch += 1
        self.angle_zero = 0
        self.words = deque(maxlen=BIN_LATENCY + 1)
        self.held = None
        self.last_bin = None
        self.bin_start = None
        self.bin_starts = []
        self.idle_starts = {}
        self.busy_until = 0
        self.step = 1
        self.closes = 0
        self.pending_closes = []
        self.event = None
        self.bin_history = {}
        self.run_windows = []
        for lane in self.lanes:
            lane.reset()
        for collector in self.collectors:
            collector.reset()
        self.flag_counts = [0] * SEGMENTS

    # Host writes

    def apply_writes(self, number, in_reset):
        for window in self.windows.get(number, []):
            if in_reset:
                raise ModelError(f"{self.case.name}: a host write at {number} falls in a core reset")
            self.write(window)

    def check_run_windows(self, number, what):
        for window in self.run_windows:
            if window.start <= number <= window.end + RUN_FUZZ:
                raise ModelError(f"{self.case.name}: {what} at {number} while a RUN bit may still change")

    def write(self, window):
        address, data = window.address, window.data
        if address == ANGLE_ZERO:
            self.angle_zero = data & 0xFFFF
        elif 0x1000 <= address < 0x5000:
            collector = (address - 0x1000) >> 12
            register = address & 0xFFF
            self.collectors[collector].registers[register] = data
            for lane_index in range(LANES):
                lane = self.lanes[collector * LANES + lane_index]
                if register == CONTROL:
                    self.set_running(window, lane, bool((data >> lane_index) & 1))
                elif register == INIT and (data >> lane_index) & 1:
                    self.initialize(collector, lane)
                elif register == OFFSET + 0x10 * lane_index:
                    lane.offset = data & 0xFFFF
                elif register == FLAGS + 0x10 * lane_index:
                    self.flag_counts[lane.segment] = 0
                elif register == UNARMED + 0x10 * lane_index:
                    lane.unarmed = 0
                elif register == LOST + 0x10 * lane_index:
                    lane.lost = 0
        elif 0x8000 <= address < 0xC000:
            segment = (address >> 10) & 0xF
            if self.lanes[segment].running:
                return
            bin_number = (address >> 1) & 0x1FF
            entry = self.maps[segment].get(bin_number, 0)
            if address & 1:
                entry = (entry & 0xFFFFFFFF) | ((data & 0xFFFFFF) << 32)
            else:
                entry = (entry & ~0xFFFFFFFF) | (data & 0xFFFFFFFF)
            self.maps[segment][bin_number] = entry

    def initialize(self, collector, lane):
        if lane.running:
            return
        registers = self.collectors[collector]
        entry = pack_entry(registers.value(INIT_HAZE), 0, registers.value(INIT_NOISE))
        self.maps[lane.segment] = {bin_number: entry for bin_number in range(BINS)}

    def set_running(self, window, lane, running):
        if running == lane.running:
            return
        self.run_windows.append(window)
        lane.run_window = window
        lane.running = running
        lane.armed = False
        lane.run_since = window.end if running else None
        if not running:
            lane.prepared = None
        if running and self.last_bin is not None:
            self.prepare(lane, (self.last_bin + self.step) % BINS)
            self.busy_until = max(self.busy_until, window.end) + PREPARE_CYCLES
            lane.ready_by = self.busy_until

    # Lanes

    def prepare(self, lane, bin_number):
        collector = self.collectors[lane.segment // LANES]
        entry = self.maps[lane.segment].get(bin_number)
        lane.prepared = bin_number
        if entry is None:
            lane.prepared_threshold = None
            lane.prepared_haze = None
        else:
            lane.prepared_threshold, lane.prepared_haze = prepare_threshold(entry, collector.value(K), collector.value(C))

    def boundary(self, number, new_bin):
        previous = self.last_bin
        previous_start = self.bin_start
        previous_length = None if previous_start is None else number - previous_start
        self.check_run_windows(number, "a bin starts")
        if previous is not None:
            self.pending_closes.append((number + CLOSE_DELAY, previous, previous_length))
            if new_bin == (previous + 1) % BINS:
                self.step = 1
            elif new_bin == (previous - 1) % BINS:
                self.step = -1

        # A Prepare outranks every other job, so one asked for at cycle r ends between r + 40 and r + 242. One asked
        # for after latest_request cannot arm the new bin, and those before it must have ended before the last boundary.
        latest_request = number - PREPARE_CYCLES
        requests = [start for start in self.bin_starts if start <= latest_request]
        engine_clear = not requests or requests[-1] + PREPARE_CYCLES + UPDATE_CYCLES + 2 <= previous_start
        short_before = previous_length is not None and previous_length <= PREPARE_CYCLES
        long_before = previous_length is not None and previous_length >= MINIMUM_BIN
        prompt = previous_length is not None and previous_length >= PREPARE_CYCLES + LOAD_MARGIN
        prompt = prompt and self.idle_starts.get(previous_start, False)

        # Count every Prepare and every Update in full, so that the engines are surely idle from busy_until on
        self.idle_starts[number] = self.busy_until <= number
        self.busy_until = max(self.busy_until, number) + PREPARE_CYCLES
        for lane in self.lanes:
            if not lane.running:
                lane.armed = False
                continue
            settled = number - lane.run_since >= RUN_SETTLE
            started_during = previous_start is not None and lane.run_since > previous_start
            started_long_before = previous_start is not None and lane.run_since + RUN_SETTLE <= previous_start
            # A stop clears the ready flag, so a lane started during the bin arms only from the Prepare of its start
            restart_ready = lane.ready_by is not None and lane.ready_by <= number
            lane.certain = settled and ((started_during and restart_ready) or long_before or (started_long_before and prompt))
            prepared = previous is not None and lane.prepared == new_bin
            lane.armed = prepared and lane.prepared_threshold is not None

            # Count the unarmed bins where the specification leaves no choice
            too_soon = short_before and (started_during or (started_long_before and engine_clear))
            if previous is None or too_soon:
                lane.armed = False
                lane.unarmed += 1
            elif not prepared and long_before:
                lane.unarmed += 1
            elif not (lane.armed and lane.certain):
                lane.counts_known = False
            lane.threshold = lane.prepared_threshold
            lane.haze = lane.prepared_haze
            self.bin_history.setdefault(lane.segment, {})[new_bin] = (lane.armed, lane.certain)
            self.prepare(lane, (new_bin + self.step) % BINS)
        self.bin_starts.append(number)
        self.last_bin = new_bin
        self.bin_start = number

    def stop_after(self, lane, number):
        """The first write after this cycle that clears the lane's RUN bit."""
        bit = 1 << (lane.segment % LANES)
        for window in self.control_windows[lane.segment // LANES]:
            if window.start > number and not window.data & bit:
                return window
        return None

    def lane_sample(self, number, lane, value, valid):
        if not (valid and lane.running and lane.armed):
            return 0
        x = max(value - lane.offset, 0)
        residual = x - lane.haze
        if residual > lane.threshold:
            if not lane.certain:
                raise ModelError(f"{self.case.name}: segment {lane.segment} crosses at {number} in a bin whose arming is not certain")
            lane.crossings.append(number)
            self.flag_counts[lane.segment] += 1
            return residual - lane.threshold
        return 0

    def close(self, number, closed_bin, length):
        packet = HazePacket(self.epoch, self.closes & 0xFF, closed_bin, number)
        self.closes += 1
        boundary = number - CLOSE_DELAY
        ends = {}
        loading = False
        for lane in self.lanes:
            history = self.bin_history.get(lane.segment, {}).pop(closed_bin, None)
            total, squares, count = lane.sums.pop(closed_bin, (0, 0, 0))
            if history is None or not history[0]:
                continue

            # A lane stopped by a write that may land on either side of the close may still load and update
            window = lane.run_window
            racing = window is not None and window.start <= number <= window.end + RUN_FUZZ
            if not lane.running and not racing:
                continue
            if racing:
                lane.counts_known = False

            # The previous bin's Update waits for the Prepare asked for at the next bin's start
            if history[1] and lane.full_until is not None and number < lane.full_until:
                lane.lost += 1
                continue

            loading = True

            # With the engine idle at the bin's start, the previous Update has freed the snapshot in time
            prompt = length >= PREPARE_CYCLES + LOAD_MARGIN and self.idle_starts.get(boundary - length, False)
            certain = history[1] and (length >= MINIMUM_BIN or prompt) and not racing
            if certain:
                lane.full_until = boundary + PREPARE_CYCLES
            elif not racing:
                lane.counts_known = False
            collector = self.collectors[lane.segment // LANES]
            blend = collector.value(BLEND)
            entry = self.maps[lane.segment][closed_bin]
            updated = update_entry(entry, total, squares, count, blend & 0xF, (blend >> 4) & 0xF, collector.value(MIN_COUNT))

            # The Update cannot start before the Prepare, nor before the previous result has left with its haze word.
            # Only certain loads count towards these lower bounds.
            start = max(number, boundary + PREPARE_CYCLES, lane.result_free or 0)
            if certain:
                ends[lane.segment] = start + (SKIPPED_UPDATE_CYCLES if updated is None else UPDATE_CYCLES)
            # A stop that lands before the Update can start drops it, and one soon after leaves the outcome open
            stop = self.stop_after(lane, number)
            if stop is not None and stop.end + RUN_FUZZ < start:
                continue
            if stop is not None and stop.start <= start + PREPARE_CYCLES:
                certain = False
                lane.counts_known = False
            if updated is None:
                continue
            bit = 1 << lane.segment
            if certain:
                packet.marks |= bit
                self.maps[lane.segment][closed_bin] = updated
                self.updated_bins[lane.segment].append(closed_bin)
            else:
                packet.possible |= bit
            packet.words[lane.segment // LANES] |= ((updated & 0xFFFFFF) >> 8) << (16 * (lane.segment % LANES))

        if loading:
            self.busy_until = max(self.busy_until, number) + UPDATE_CYCLES

        # Each result leaves only with the haze word of its collector, once every loaded lane has one
        for collector in range(COLLECTORS):
            segments = [segment for segment in ends if segment // LANES == collector]
            if segments:
                sent = max(ends[segment] for segment in segments)
                for segment in segments:
                    self.lanes[segment].result_free = sent
        self.haze.append(packet)

    def accumulate(self, number, lane, value, valid, bin_number):
        if valid and lane.running and lane.armed:
            lane.candidates.append((number, max(value - lane.offset, 0), bin_number))

    def settle_candidates(self, number):
        """Count a sample once no crossing can lie within GUARD_DEPTH cycles of it."""
        for lane in self.lanes:
            while lane.crossings and lane.crossings[0] < number - 3 * GUARD_DEPTH:
                lane.crossings.popleft()
            while lane.candidates and lane.candidates[0][0] + GUARD_DEPTH < number:
                sample_cycle, x, bin_number = lane.candidates.popleft()
                if any(abs(crossing - sample_cycle) <= GUARD_DEPTH for crossing in lane.crossings):
                    continue
                total, squares, count = lane.sums.get(bin_number, (0, 0, 0))
                if count < 0xFFFF:
                    lane.sums[bin_number] = (total + x, squares + x * x, count + 1)

    # Fusion

    def fuse(self, number, flags, excess, paired_word, bin_number):
        if flags == 0:
            if self.event is not None:
                self.finish_event(number)
            return
        if self.event is None:
            self.event = Record(self.epoch, number, paired_word, bin_number)
        event = self.event
        event.length += 1
        event.mask |= flags
        for segment in range(SEGMENTS):
            if not (flags >> segment) & 1:
                continue
            if excess[segment] > event.peak or (excess[segment] == event.peak and segment < event.peak_segment):
                event.peak = excess[segment]
                event.peak_segment = segment
        event.integral = min(event.integral + sum(excess), 0xFFFFFFFF)
        if event.length == EVENT_LIMIT:
            self.finish_event(number + 1)

    def finish_event(self, number):
        self.event.closed = number
        self.records.append(self.event)
        self.event = None

    # Main loop

    def run(self, tail=4 * CLOSE_DELAY):
        for cycle in drive(self.case, tail):
            number = cycle.number
            self.apply_writes(number, cycle.reset)
            if cycle.reset:
                if not self.in_reset:
                    self.core_reset()
                self.in_reset = True
                continue
            self.in_reset = False

            # Bin unit
            if cycle.pos_valid:
                self.held = cycle.pos_word
            self.words.append(self.held)
            paired = self.words[0] if len(self.words) > BIN_LATENCY else None
            bin_number = None if paired is None else bin_of(paired, self.angle_zero)
            if bin_number is not None and bin_number != self.last_bin:
                self.boundary(number, bin_number)

            # Lanes
            flags = 0
            excess = [0] * SEGMENTS
            for lane in self.lanes:
                valid = bin_number is not None and bool((cycle.smp_valid >> lane.segment) & 1)
                excess[lane.segment] = self.lane_sample(number, lane, cycle.samples[lane.segment], valid)
                if excess[lane.segment]:
                    flags |= 1 << lane.segment
                self.accumulate(number, lane, cycle.samples[lane.segment], valid, bin_number)
            self.settle_candidates(number)
            while self.pending_closes and self.pending_closes[0][0] <= number:
                _, closed_bin, length = self.pending_closes.pop(0)
                self.close(number, closed_bin, length)

            self.fuse(number, flags, excess, paired, bin_number)
        return self


# Expected packets

EXPECT_RECORD = 1
EXPECT_HAZE = 2
EXPECT_EPOCH = 3


def record_packet(record, sequence):
    type_field = pack(RECORD_HEADER_FIELDS, {"sequence": sequence, "bin": record.bin})
    return header(RECORD_TYPE, type_field), pack(RECORD_FIELDS, record.fields(sequence))


def haze_packet(packet):
    type_field = pack(HAZE_HEADER_FIELDS, {"marks": packet.marks, "tag": packet.tag, "bin": packet.bin})
    data = 0
    for index, word in enumerate(packet.words):
        data |= word << (64 * index)
    return header(HAZE_TYPE, type_field), data


def expect_word(kind, epoch, head=0, data=0, possible=0):
    return (kind << 376) | (epoch << 368) | (possible << 352) | (head << 256) | data


@dataclass
class EpochRule:
    """How much of an epoch must arrive, and whether drops are allowed in it."""

    required_before: int = None
    record_drops: bool = False
    haze_drops: bool = False
    dropped: list = field(default_factory=list)


def expectations(model, rules):
    """Lines of the expect file: per epoch a summary, then its records and haze packets in order."""
    lines = []
    for epoch in range(model.epoch + 1):
        rule = rules.get(epoch, EpochRule())
        records = [record for record in model.records if record.epoch == epoch]
        packets = [packet for packet in model.haze if packet.epoch == epoch and packet not in rule.dropped]
        if rule.required_before is None:
            required_records, required_packets = len(records), len(packets)
        else:
            required_records = sum(record.closed < rule.required_before for record in records)
            required_packets = sum(packet.closed < rule.required_before for packet in packets)
        summary = (
            len(records)
            | (required_records << 16)
            | (len(packets) << 32)
            | (required_packets << 48)
            | (int(rule.record_drops) << 64)
            | (int(rule.haze_drops) << 65)
        )
        lines.append(expect_word(EXPECT_EPOCH, epoch, data=summary))
        for sequence, record in enumerate(records):
            lines.append(expect_word(EXPECT_RECORD, epoch, *record_packet(record, sequence & 0xFFFF)))
        for packet in packets:
            lines.append(expect_word(EXPECT_HAZE, epoch, *haze_packet(packet), possible=packet.possible))
    return lines
