# Collector model

from collections import deque
from dataclasses import dataclass, field

from .lane import (BINS, BOUNDARY_STAGE, FLAG_LATENCY, GUARD_DEPTH, Lane, Registers, Timing)

LANES = 4
QUEUE_DEPTH = 4
HEAD_LIFETIME = 65

CONTROL = 0x000
INIT = 0x001
STATUS = 0x002
K = 0x003
C = 0x004
BLEND = 0x005
MIN_COUNT = 0x006
INIT_HAZE = 0x007
INIT_NOISE = 0x008
HAZE_DROPS = 0x009

OFFSET = 0x0
UNARMED = 0x1
LOST = 0x2
SAMPLES = 0x3
RESERVED = 0x4
FLAGS = 0x5

MAP_WINDOW = 0x1000


def lane_register(lane, register):
    return 0x010 + 0x10 * lane + register


def map_address(lane, bin_index, half):
    return MAP_WINDOW | (lane << 10) | (bin_index << 1) | half


@dataclass
class HazeWord:
    tag: int
    bin: int
    updated: list
    haze: list

    def data(self):
        return sum(value << (16 * lane) for lane, value in enumerate(self.haze))

    def updated_bits(self):
        return sum(1 << lane for lane, bit in enumerate(self.updated) if bit)


@dataclass
class Outputs:
    flags: list = field(default_factory=lambda: [False] * LANES)
    excess: list = field(default_factory=lambda: [0] * LANES)
    haze: HazeWord = None
    ack: bool = False
    read_data: int = 0


class Collector:

    def __init__(self, timing=None, guard_depth=GUARD_DEPTH):
        self.timing = timing if timing is not None else Timing()
        self.guard_depth = guard_depth
        self.registers = Registers()
        self.lanes = [Lane(i, self.registers, self.timing, guard_depth) for i in range(LANES)]
        self.cycle = 0
        self.decisions = None
        self.reset()

    def reset(self):
        self.registers.reset()
        for lane in self.lanes:
            lane.reset()
        self.haze_drops = 0
        self.last_bin = None
        self.step_size = 1
        self.pins = deque()
        self.markers = deque()
        self.events = deque()
        self.close_count = 0
        self.owed = [0] * LANES
        self.outputs = {}
        self.request = None
        self.answer = None

    # One clock cycle, from the pins to the outputs of the same cycle
    def step(self, rst_n=1, data=(0, 0, 0, 0), valid=(0, 0, 0, 0), bin_index=0, bin_valid=0,
             request=None):
        t = self.cycle
        result = Outputs()

        if self.answer is not None and self.answer[0] == t:
            result.ack = True
            result.read_data = self.answer[1]
            self.answer = None

        for lane in self.lanes:
            lane.start_cycle(t)

        if request is not None and rst_n:
            write, address, value = request
            self.request = {"write": write, "address": address, "value": value,
                            "effect": t + self.timing.cfg_effect, "lane": None}
        self.serve_request(t)

        if rst_n:
            self.pins.append((t, tuple(data), tuple(valid), bin_index, bin_valid))
        self.front_end(t)

        closes = self.close_count
        if self.timing.queue_free_first:
            result.haze = self.send_word(t)
            self.guard_exit(t)
        else:
            self.guard_exit(t)
            result.haze = self.send_word(t)
        if result.haze is None:
            self.expire_head(t, closes)
        self.discard_results(t)

        flags, excess = self.outputs.pop(t, ((False,) * LANES, (0,) * LANES))
        result.flags = list(flags)
        result.excess = list(excess)

        if not rst_n:
            self.reset()
        self.cycle = t + 1
        return result

    # Bin change and lane arithmetic at S1, two cycles behind the pins
    def front_end(self, t):
        if not self.pins or self.pins[0][0] != t - BOUNDARY_STAGE:
            return
        cycle, data, valid, bin_index, bin_valid = self.pins.popleft()

        armed = [None] * LANES
        if bin_valid:
            if self.last_bin is None:
                self.last_bin = bin_index
            elif bin_index != self.last_bin:
                previous = self.last_bin
                if bin_index == (previous + 1) % BINS:
                    self.step_size = 1
                elif bin_index == (previous - 1) % BINS:
                    self.step_size = -1
                self.last_bin = bin_index
                self.markers.append((cycle, bin_index, previous))
                armed = [lane.boundary(t, bin_index, self.step_size) for lane in self.lanes]
                if self.decisions is not None:
                    self.decisions.append(("boundary", t, bin_index, tuple(armed)))

        flags = []
        excess = []
        for index, lane in enumerate(self.lanes):
            processed = bool(valid[index]) and bool(bin_valid)
            crossing, amount = lane.sample(cycle, data[index], processed, armed[index])
            flags.append(crossing)
            excess.append(amount)
        self.outputs[cycle + FLAG_LATENCY] = (tuple(flags), tuple(excess))

    # Samples and bin-start markers leaving the guard line
    def guard_exit(self, t):
        cycle = t - self.guard_depth - 3 - BOUNDARY_STAGE
        if self.markers and self.markers[0][0] == cycle:
            self.close(t)
        for lane in self.lanes:
            entry = lane.guard_exit(cycle)
            if entry is None:
                continue
            _, x, valid, marker = entry
            if marker is not None:
                lane.restart(marker)
            lane.accumulate(cycle, x, valid)

    def close(self, t):
        _, _, closed_bin = self.markers.popleft()
        tag = self.close_count & 0xFF
        self.close_count += 1
        accepted = len(self.events) < QUEUE_DEPTH
        will_update = [lane.close(t, closed_bin, accepted) for lane in self.lanes]
        if self.decisions is not None:
            self.decisions.append(("close", t, closed_bin, accepted, tuple(will_update)))
        if accepted:
            self.events.append({"tag": tag, "index": self.close_count - 1, "bin": closed_bin,
                                "will": will_update, "time": t})
        else:
            self.haze_drops = min(self.haze_drops + 1, 0xFFFF)

    def send_word(self, t):
        if not self.events:
            return None
        head = self.events[0]
        if t < head["time"] + self.timing.haze_send:
            return None
        for owed, lane, will in zip(self.owed, self.lanes, head["will"]):
            if will and (owed or not lane.result_ready(t)):
                return None
        self.events.popleft()
        updated = []
        haze = []
        for lane, will in zip(self.lanes, head["will"]):
            bit, value = lane.take_result() if will else (False, 0)
            updated.append(bit)
            haze.append(value if bit else 0)
        return HazeWord(head["tag"], head["bin"], updated, haze)

    # Drop a head that 64 later closes have passed before this cycle. An
    # expiry does not make room for a close of the same cycle.
    def expire_head(self, t, closes):
        if not self.events or closes - self.events[0]["index"] < HEAD_LIFETIME:
            return
        head = self.events.popleft()
        for index, will in enumerate(head["will"]):
            if will:
                self.owed[index] += 1
        self.haze_drops = min(self.haze_drops + 1, 0xFFFF)
        if self.decisions is not None:
            self.decisions.append(("expire", t, head["bin"]))

    # Results owed to expired heads come first in each lane and are thrown away
    def discard_results(self, t):
        for index, lane in enumerate(self.lanes):
            if self.owed[index] and lane.result_ready(t):
                lane.take_result()
                self.owed[index] -= 1

    # Configuration bus, one request at a time
    def serve_request(self, t):
        request = self.request
        if request is None:
            return
        if request["lane"] is not None:
            lane = self.lanes[request["lane"]]
            if lane.host_answer is not None:
                self.answer = (t + 1, lane.host_answer)
                lane.host_answer = None
                self.request = None
            return
        if t < request["effect"]:
            return

        address = request["address"] & 0x1FFF
        if address & MAP_WINDOW:
            lane_index = (address >> 10) & 0x3
            lane = self.lanes[lane_index]
            if lane.running:
                lane.map_busy = True
                self.answer = (t + 1, 0)
                self.request = None
                return
            operation = {"write": request["write"], "bin": (address >> 1) & 0x1FF,
                         "half": address & 1, "value": request["value"]}
            lane.host_request = (operation, t)
            request["lane"] = lane_index
            return

        if request["write"]:
            self.write_register(t, address, request["value"] & 0xFFFFFFFF)
            self.answer = (t + 1, 0)
        else:
            self.answer = (t + 1, self.read_register(address))
        self.request = None

    def write_register(self, t, address, value):
        registers = self.registers
        if address == CONTROL:
            for index, lane in enumerate(self.lanes):
                last_bin = self.last_bin if self.last_bin is not None else 0
                lane.set_running(t, bool(value >> index & 1), last_bin, self.step_size)
        elif address == INIT:
            for index, lane in enumerate(self.lanes):
                if not value >> index & 1:
                    continue
                if lane.running:
                    lane.map_busy = True
                elif not lane.init_busy():
                    lane.init_request = t
        elif address == STATUS:
            for index, lane in enumerate(self.lanes):
                if value >> (8 + index) & 1:
                    lane.map_busy = False
        elif address == K:
            registers.k = value & 0xFFFF
        elif address == C:
            registers.c = value & 0xFFFF
        elif address == BLEND:
            registers.haze_shift = value & 0xF
            registers.noise_shift = value >> 4 & 0xF
        elif address == MIN_COUNT:
            registers.min_count = value & 0xFFFF
        elif address == INIT_HAZE:
            registers.init_haze = value & 0xFFFFFF
        elif address == INIT_NOISE:
            registers.init_noise = value & 0xFFFFFF
        elif address == HAZE_DROPS:
            self.haze_drops = 0
        elif 0x010 <= address < 0x050:
            lane = self.lanes[(address >> 4) - 1]
            register = address & 0xF
            if register == OFFSET:
                lane.offset = value & 0xFFFF
            elif register == UNARMED:
                lane.unarmed = 0
            elif register == LOST:
                lane.lost = 0
            elif register == SAMPLES:
                lane.samples = 0
            elif register == FLAGS:
                lane.flags = 0

    def read_register(self, address):
        registers = self.registers
        lanes = self.lanes
        if address == CONTROL:
            return sum(lane.running << index for index, lane in enumerate(lanes))
        if address == STATUS:
            value = 0
            for index, lane in enumerate(lanes):
                value |= lane.running << index
                value |= lane.init_busy() << (4 + index)
                value |= lane.map_busy << (8 + index)
            return value
        if address == K:
            return registers.k
        if address == C:
            return registers.c
        if address == BLEND:
            return registers.haze_shift | registers.noise_shift << 4
        if address == MIN_COUNT:
            return registers.min_count
        if address == INIT_HAZE:
            return registers.init_haze
        if address == INIT_NOISE:
            return registers.init_noise
        if address == HAZE_DROPS:
            return self.haze_drops
        if 0x010 <= address < 0x050:
            lane = lanes[(address >> 4) - 1]
            register = address & 0xF
            if register == OFFSET:
                return lane.offset
            if register == UNARMED:
                return lane.unarmed
            if register == LOST:
                return lane.lost
            if register == SAMPLES:
                return lane.samples
            if register == FLAGS:
                return lane.flags
        return 0
