# Collector testbench cases

import argparse
import copy
import math
import random
import sys
from pathlib import Path

from .collector import (BLEND, C, CONTROL, HAZE_DROPS, INIT, INIT_HAZE, INIT_NOISE, K, LANES,
                        MAP_WINDOW, MIN_COUNT, STATUS, FLAGS, LOST, OFFSET, RESERVED,
                        SAMPLES, UNARMED,
                        Collector, lane_register, map_address)
from .lane import GUARD_DEPTH, Timing, pack_entry, prepare_threshold

GENERATOR = "model/gen_collector_cases.py"
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases" / "collector"

G = GUARD_DEPTH
RESET_CYCLES = 64
RESET_SETTLE = 3
REGISTER_GAP = 16
HOST_GAP = 24
INIT_WAIT = 300
DRAIN_CYCLES = 400

# Timing choices left to the RTL. Every case must give the same expected
# results under each of them.
TIMINGS = [
    Timing(),
    Timing(job_start=2, job_gap=1, snapshot_free=1, haze_send=3, cfg_effect=8,
           queue_free_first=False),
    Timing(cfg_effect=3, haze_send=2),
    Timing(job_start=2, snapshot_free=1, cfg_effect=2),
    Timing(job_gap=1, haze_send=2, cfg_effect=4, queue_free_first=False),
]


def clamp(value):
    return max(0, min(0xFFFF, int(round(value))))


class Scenario:

    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.cycles = []
        self.requests = []
        self.phases = []
        self.bin_index = 0
        self.bin_valid = 0

    @property
    def now(self):
        return len(self.cycles)

    def phase(self, text):
        self.phases.append((self.now, text))

    def cycle(self, data=(0, 0, 0, 0), valid=(0, 0, 0, 0), rst_n=1, check=1):
        self.cycles.append((rst_n, check, self.bin_valid, self.bin_index, tuple(valid), tuple(data)))

    # Outputs may keep their values for three cycles after rst_n falls. Inputs
    # are taken from the first cycle after it rises; most cases wait three.
    def reset(self, length=RESET_CYCLES, settle=RESET_SETTLE):
        self.bin_valid = 0
        for index in range(length):
            self.cycle(rst_n=0, check=0 if index < RESET_SETTLE else 1)
        self.idle(settle)

    def idle(self, count):
        for _ in range(count):
            self.cycle()

    def set_bin(self, bin_index):
        self.bin_index = bin_index % 512
        self.bin_valid = 1

    # Register requests at their issue cycle
    def request(self, write, address, value=0, at=None, check=True, exact=False, window=0):
        cycle = self.now if at is None else at
        self.requests.append({"cycle": cycle, "write": write, "address": address,
                              "value": value & 0xFFFFFFFF, "check": check,
                              "exact": exact, "window": window})

    def write(self, address, value, gap=REGISTER_GAP):
        self.request(True, address, value)
        self.idle(gap)

    # Samples within eight cycles of a RUN change may or may not count, so a
    # gap is left on both sides.
    def set_run(self, lanes, gap):
        self.idle(12)
        self.write(CONTROL, lanes, gap)

    def read(self, address, gap=REGISTER_GAP, check=True):
        self.request(False, address, check=check)
        self.idle(gap)

    def write_entry(self, lane, bin_index, entry):
        self.write(map_address(lane, bin_index, 0), entry & 0xFFFFFFFF, HOST_GAP)
        self.write(map_address(lane, bin_index, 1), entry >> 32, HOST_GAP)

    def read_entry(self, lane, bin_index):
        self.read(map_address(lane, bin_index, 0), HOST_GAP)
        self.read(map_address(lane, bin_index, 1), HOST_GAP)

    # Samples from one source per lane, where source(position) gives (value, valid)
    def samples(self, bin_index, length, sources):
        cycles = []
        for position in range(length):
            data = []
            valid = []
            for source in sources:
                value, ok = source(position)
                data.append(clamp(value))
                valid.append(1 if ok else 0)
            cycles.append((1, 1, self.bin_valid, bin_index, tuple(valid), tuple(data)))
        return cycles

    def traffic(self, length, sources):
        self.cycles.extend(self.samples(self.bin_index, length, sources))

    def bin(self, bin_index, length, sources):
        self.set_bin(bin_index)
        self.traffic(length, sources)

    # Take the first length whose arming, snapshot and queue decisions come out
    # the same under every timing, judged up to the close of this bin.
    def robust_bin(self, lockstep, bin_index, next_bin, lengths, make_sources, probe_level):
        self.set_bin(bin_index)
        for length in lengths:
            cycles = self.samples(bin_index, length, make_sources(length))
            self.set_bin(next_bin)
            probe = self.samples(next_bin, G + 10, [constant(probe_level)] * LANES)
            self.set_bin(bin_index)
            if lockstep.agrees(cycles + probe):
                self.cycles.extend(cycles)
                return length
        raise ValueError(f"{self.name}: no robust length for bin {bin_index} among {lengths}")


# Sample sources

def constant(value, valid=True):
    return lambda position: (value, valid)


def noise(rng, level, sigma, pulses=None, invalid=()):
    pulses = pulses or {}
    invalid = set(invalid)

    def source(position):
        if position in invalid:
            return 0xFFFF, False
        if position in pulses:
            return pulses[position], True
        return rng.gauss(level, sigma), True
    return source


def pattern(level, pulses=None, invalid=()):
    pulses = pulses or {}
    invalid = set(invalid)

    def source(position):
        if position in invalid:
            return 0xFFFF, False
        return pulses.get(position, level), True
    return source


# Reset, settings and a default map, with the lanes stopped
def start(s, init_haze, init_noise, k=0x0400, c=0x0100, blend=0x33, min_count=16,
          offsets=(0, 0, 0, 0)):
    s.phase("reset")
    s.reset()
    s.idle(8)
    s.phase("configure and initialise the maps")
    s.write(INIT_HAZE, init_haze)
    s.write(INIT_NOISE, init_noise)
    s.write(INIT, 0xF, INIT_WAIT)
    s.write(K, k)
    s.write(C, c)
    s.write(BLEND, blend)
    s.write(MIN_COUNT, min_count)
    for lane, offset in enumerate(offsets):
        s.write(lane_register(lane, OFFSET), offset)


def read_counters(s, lanes=range(LANES)):
    for lane in lanes:
        for register in (UNARMED, LOST, SAMPLES, FLAGS):
            s.read(lane_register(lane, register))
    s.read(STATUS)
    s.read(HAZE_DROPS)


# Flags and the five-cycle latency, thresholds from the map
def case_basic(seed):
    s = Scenario("basic", seed)
    rng = s.random
    k = 0x0300
    c = 0x0180
    offsets = (0, 100, 2000, 0)
    start(s, 1000 << 8, 20 << 8, k=k, c=c, offsets=offsets)

    # Bin entries per lane, lane 3 with a saturated threshold in bin 4
    entries = {}
    for lane in range(LANES):
        for bin_index in range(1, 6):
            if lane == 3 and bin_index == 4:
                entry = pack_entry(500 << 8, 9, 0xFFFFFF)
            else:
                haze = rng.randrange(200, 4000) << 8 | rng.randrange(256)
                sigma = rng.randrange(2, 60) << 8 | rng.randrange(256)
                entry = pack_entry(haze, rng.randrange(0, 4), sigma)
            entries[lane, bin_index] = entry
    s.phase("write bin entries through the map window")
    for (lane, bin_index), entry in entries.items():
        s.write_entry(lane, bin_index, entry)

    s.phase("ignore samples before the first position")
    s.traffic(50, [constant(60000)] * LANES)

    s.phase("start the lanes in bin 0")
    s.set_bin(0)
    s.traffic(60, [noise(rng, 1000, 3)] * LANES)
    s.set_run(0xF, 150)

    s.phase("flags in bins 1 to 5")
    length = 400
    for bin_index in range(1, 6):
        sources = []
        for lane in range(LANES):
            threshold, haze = prepare_threshold(entries[lane, bin_index], k, c)
            base = offsets[lane] + haze
            if threshold == 0xFFFF:
                pulses = {40: 0xFFFF, 41: 0xFFFF, 300: 0xFFFF}
            else:
                pulses = {
                    40: base + threshold,
                    80: base + threshold + 1,
                    120: base + threshold + 500,
                    160: base + threshold + 2,
                    161: base + threshold + 3,
                    162: base + threshold + 40,
                    250: base + threshold + 1,
                    399: base + threshold + 7,
                }
                pulses[0] = base + threshold + 1
            if lane == 2:
                pulses[200] = 1500
            sources.append(noise(rng, base, 3, pulses, invalid=[300, 301]))
        s.bin(bin_index, length, sources)

    s.phase("leave bin 5")
    s.bin(6, 300, [noise(rng, 1000 + offsets[lane], 3) for lane in range(LANES)])
    s.set_bin(6)
    s.idle(DRAIN_CYCLES)

    s.phase("stop, read counters and the updated entries")
    s.set_run(0, 60)
    read_counters(s)
    for lane in range(LANES):
        for bin_index in range(1, 6):
            s.read_entry(lane, bin_index)
    s.idle(100)
    return s


# Guard window edges, with invalid cycles inside the window
def case_guard(seed):
    s = Scenario("guard", seed)
    level = 1000
    start(s, level << 8, 30 << 8, min_count=1)
    high = level + 400
    s.phase("lanes running in bin 0")
    s.set_bin(0)
    s.traffic(100, [constant(level)] * LANES)
    s.set_run(0xF, 200)

    crossing = 300
    length = 700
    layouts = [
        # Probes just outside and just inside the window before a crossing
        [{crossing: high, crossing - G - 1: level + 11, crossing - G: level + 23}, []],
        # The same after it
        [{crossing: high, crossing + G: level + 23, crossing + G + 1: level + 11}, []],
        # Invalid cycles inside the window still count as periods
        [{crossing: high, crossing - G: level + 23, crossing - G - 1: level + 11,
          crossing + G: level + 29, crossing + G + 1: level + 13},
         list(range(crossing - G + 3, crossing - G + 13)) + list(range(crossing + 5, crossing + 20))],
        # Two crossings 2G + 1 and 2G + 2 apart
        [{crossing: high, crossing + G: level + 23, crossing + G + 1: level + 17,
          crossing + 2 * G + 1: high, 600: high, 600 + G + 1: level + 19,
          600 + 2 * G + 2: high - 1}, []],
    ]

    s.phase("single crossings at both edges of the window")
    for bin_index in (1, 2, 3):
        sources = []
        for lane in range(LANES):
            pulses, invalid = layouts[(lane + bin_index - 1) % LANES]
            sources.append(pattern(level, pulses, invalid))
        s.bin(bin_index, length, sources)

    s.phase("crossings next to a bin boundary")
    near_end = {length - 1: high, length - 1 - G: level + 23, length - 2 - G: level + 11}
    s.bin(4, length, [pattern(level, near_end if lane % 2 == 0 else {length - 3: high})
                      for lane in range(LANES)])
    near_start = {0: high, G: level + 23, G + 1: level + 11, 5: high}
    s.bin(5, length, [pattern(level, near_start if lane < 2 else {2: high, 2 + G: level + 7})
                      for lane in range(LANES)])
    s.bin(6, length, [pattern(level, {G - 3: high}) for lane in range(LANES)])
    s.bin(7, 200, [constant(level)] * LANES)
    s.idle(DRAIN_CYCLES)

    s.phase("stop and read the entries that the window decided")
    s.set_run(0, 60)
    read_counters(s)
    for lane in range(LANES):
        for bin_index in range(1, 7):
            s.read_entry(lane, bin_index)
    s.idle(100)
    return s


# Both bins of one map word, the wrap from 511 to 0, and blending
def case_bins(seed):
    s = Scenario("bins", seed)
    rng = s.random
    start(s, 1500 << 8, 40 << 8, k=0x0500, blend=0x21, min_count=20)

    s.phase("seed entries with earlier updates")
    seeded = {}
    for lane in range(LANES):
        for bin_index in (21, 22, 510, 511, 0, 1):
            count = (lane * 7 + bin_index) % 4
            count = (0, 1, 254, 255)[count]
            entry = pack_entry(rng.randrange(1450, 1550) << 8, count, rng.randrange(4, 30) << 8)
            seeded[lane, bin_index] = entry
            s.write_entry(lane, bin_index, entry)

    levels = [[rng.randrange(1450, 1550) for lane in range(LANES)] for _ in range(8)]

    s.phase("bins 19 to 24 cover words 9 to 12")
    s.set_bin(0)
    s.idle(20)
    s.set_bin(18)
    s.traffic(100, [noise(rng, 1500, 5)] * LANES)
    s.set_run(0xF, 200)
    for step, bin_index in enumerate(range(19, 25)):
        sources = [noise(rng, levels[step][lane], 4 + lane * 3,
                         {150: levels[step][lane] + 3000}) for lane in range(LANES)]
        s.bin(bin_index, 420, sources)

    s.phase("jump to 508 and wrap through 511 to 2")
    for step, bin_index in enumerate((508, 509, 510, 511, 0, 1, 2, 3)):
        sources = [noise(rng, levels[step][lane], 4 + lane,
                         {200: 9000, 201: 9000} if lane == step % LANES else None)
                   for lane in range(LANES)]
        s.bin(bin_index, 400 + 17 * step, sources)

    # Samples well below the stored haze raise no flag and give a large
    # negative haze step, so that every shift gives its own blended value.
    s.phase("jump back to bin 0 and blend with shifts 5 and 10")
    s.write(BLEND, 0xA5, 0)
    for bin_index in (0, 1, 2, 3, 4):
        if bin_index == 2:
            s.request(True, BLEND, 0x5A, at=s.now + 300)
        sources = [noise(rng, 700 + 60 * lane, 30 + 5 * lane) for lane in range(LANES)]
        s.bin(bin_index, 400, sources)
    s.idle(DRAIN_CYCLES)

    s.phase("stop and read every touched entry")
    s.set_run(0, 60)
    read_counters(s)
    for lane in range(LANES):
        for bin_index in list(range(18, 26)) + [508, 509, 510, 511, 0, 1, 2, 3]:
            s.read_entry(lane, bin_index)
    s.idle(100)
    return s


# Arming after a start mid-revolution, a jump, a reversal and a short bin
def case_arming(seed):
    s = Scenario("arming", seed)
    rng = s.random
    level = 1200
    start(s, level << 8, 10 << 8)

    def bins(sequence):
        for bin_index, length in sequence:
            sources = [noise(rng, level, 4, {length // 2: level + 400 + 50 * lane,
                                             length // 2 + 1: level + 300})
                       for lane in range(LANES)]
            s.bin(bin_index, length, sources)

    s.phase("move to bin 300 while stopped")
    s.set_bin(0)
    s.traffic(60, [noise(rng, level, 4)] * LANES)
    bins([(1, 400), (299, 400)])
    s.set_bin(300)
    s.traffic(100, [noise(rng, level, 4)] * LANES)

    s.phase("start mid-revolution in bin 300")
    s.set_run(0xF, 150)
    bins([(300, 200), (301, 400), (302, 400), (303, 400)])

    s.phase("jump to bin 100")
    bins([(100, 400), (101, 400), (102, 400)])

    s.phase("reverse at bin 102")
    bins([(101, 400), (100, 400), (99, 400)])

    s.phase("short bin 98, then 97 and 96")
    bins([(98, 30), (97, 400), (96, 400), (95, 400)])

    s.phase("short bin on the way back up")
    bins([(96, 400), (97, 25), (98, 400), (99, 400), (100, 400)])
    s.set_bin(100)
    s.idle(DRAIN_CYCLES)

    # Lane 1 skips the Update of bin 101 and then holds its result until lane
    # 0 ends its own, so its Update of bin 102 waits while RUN is cleared.
    s.phase("stop lane 1 while its Update waits for the result register")
    s.write(MIN_COUNT, 55)
    few = [noise(rng, level, 4, invalid=range(30, 400)) if lane == 1 else noise(rng, level, 4)
           for lane in range(LANES)]
    s.bin(101, 400, few)
    s.bin(102, 60, [noise(rng, level, 4)] * LANES)
    s.request(True, CONTROL, 0xD, at=s.now + 80)
    s.bin(103, 400, [noise(rng, level, 4, invalid=range(60, 110))] * LANES)
    bins([(104, 400)])
    s.set_bin(105)
    s.idle(40)
    s.write(MIN_COUNT, 16, 0)
    s.set_run(0xF, 100)

    s.phase("lane 1 arms and updates again")
    bins([(106, 400), (107, 400), (108, 400)])

    # Both short bins end before the Prepare started in the first of them
    # finishes, so bin 109 comes back unarmed although it is the prepared bin.
    s.phase("dither from 109 to 108 and back within one Prepare")
    bins([(109, 15), (108, 15), (109, 400), (110, 400)])
    s.set_bin(111)
    s.idle(DRAIN_CYCLES)

    s.phase("stop and read the counters and entries")
    s.set_run(0, 60)
    read_counters(s)
    for lane in (0, 1, 3):
        for bin_index in (300, 301, 302, 303, 95, 96, 97, 98, 99, 100, 101, 102, 103, 106, 107,
                          108, 109, 110):
            s.read_entry(lane, bin_index)
    s.idle(100)
    return s


# Bins below the minimum length, with lost bins and dropped close events
def case_short_bins(seed):
    s = Scenario("short_bins", seed)
    rng = s.random
    level = 2000
    start(s, level << 8, 12 << 8, min_count=8)

    s.phase("lanes running")
    s.set_bin(0)
    s.idle(20)
    s.set_bin(40)
    s.traffic(100, [noise(rng, level, 5)] * LANES)
    s.set_run(0xF, 200)
    lockstep = Lockstep(s)

    def sources(length):
        result = []
        for lane in range(LANES):
            pulses = {}
            if rng.random() < 0.5 and length > 10:
                pulses[rng.randrange(length)] = level + 600
            result.append(noise(rng, level + 30 * lane, 5 + lane, pulses))
        return result

    def lengths(choices):
        choices = list(choices)
        rng.shuffle(choices)
        return choices

    def run_bins(sequence, choices):
        for index, bin_index in enumerate(sequence[:-1]):
            s.robust_bin(lockstep, bin_index, sequence[index + 1], lengths(choices), sources, level)

    s.phase("armed bins, then short bins of random length")
    sequence = list(range(41, 44)) + list(range(44, 68))
    short = [30, 38, 45, 52, 60, 75, 90, 110, 130, 150, 180, 210, 240, 270, 300]
    for bin_index in range(41, 44):
        s.bin(bin_index, 400, sources(400))
    run_bins(sequence[3:] + [68], short)

    s.phase("dither across one bin edge")
    run_bins([68, 69, 68, 69, 68, 69, 68, 69, 68, 69, 70], [36, 37, 38, 50, 70, 110])

    s.phase("burst of very short bins that fills the close-event queue")
    for bin_index in (70, 71):
        s.bin(bin_index, 400, sources(400))
    run_bins(list(range(72, 83)), [40, 45, 50, 55])

    s.phase("recover with long bins")
    for bin_index in range(82, 85):
        s.bin(bin_index, 420, sources(420))
    s.idle(DRAIN_CYCLES)

    s.phase("stop and compare every touched entry")
    s.set_run(0, 60)
    read_counters(s)
    for lane in range(LANES):
        for bin_index in range(40, 85):
            s.read_entry(lane, bin_index)

    # A write clears its own counter only, and an OFFSET write clears none
    s.phase("clear the counters one at a time")
    counters = (UNARMED, LOST, SAMPLES, FLAGS)
    for lane in range(LANES):
        for register in (OFFSET,) + counters:
            value = 0 if register == OFFSET else rng.getrandbits(32)
            s.write(lane_register(lane, register), value)
            for counter in counters:
                s.read(lane_register(lane, counter))
    s.write(HAZE_DROPS, rng.getrandbits(32))
    s.read(HAZE_DROPS)
    s.idle(100)
    return s


# High haze with small noise, zero variance and a full 16-bit count
def case_variance(seed):
    s = Scenario("variance", seed)
    rng = s.random
    start(s, 10000 << 8, 0xFFFFFF, k=0xFFFF, min_count=2)

    s.phase("lanes running")
    s.set_bin(0)
    s.traffic(100, [constant(10000)] * LANES)
    s.set_run(0xF, 200)

    s.phase("haze 10000 with sigma near one")
    for bin_index, sigma in ((1, 0.6), (2, 1.0), (3, 1.5)):
        s.bin(bin_index, 600, [noise(rng, 10000 + 7 * lane, sigma + 0.2 * lane)
                               for lane in range(LANES)])

    s.phase("constant samples")
    s.bin(4, 600, [constant(10000), constant(0), constant(65535), constant(12345)])

    s.phase("one bin past the 65535-sample count")
    s.set_bin(5)
    s.traffic(40000, [constant(65535), constant(10000), constant(1), constant(40000)])
    s.traffic(30000, [constant(0), constant(10000), constant(0), constant(40001)])

    s.phase("count below and at min_count")
    s.write(MIN_COUNT, 300, 0)
    s.bin(6, 600, [noise(rng, 3000, 2, invalid=range(301, 600)),
                   noise(rng, 3000, 2, invalid=range(300, 600)),
                   noise(rng, 3000, 2, invalid=range(299, 600)),
                   noise(rng, 3000, 2)])
    s.bin(7, 400, [constant(3000)] * LANES)

    # With one to six samples a bin, a small error in n × Q − S² moves sigma
    # by many steps, and the fresh entries take sigma without blending.
    s.phase("one to six samples in a bin")
    s.request(True, MIN_COUNT, 1, at=s.now + 100)
    for bin_index in range(8, 14):
        sources = []
        for lane in range(LANES):
            count = 1 + (bin_index + lane) % 6
            base = rng.randrange(2000, 3000)
            pulses = {10 + 50 * index: base + rng.randrange(0, 12) for index in range(count)}
            quiet = [position for position in range(400) if position not in pulses]
            sources.append(pattern(base, pulses, quiet))
        s.bin(bin_index, 400, sources)
    s.bin(14, 400, [constant(3000, valid=False)] * LANES)
    s.idle(DRAIN_CYCLES)

    s.phase("stop and read the entries")
    s.set_run(0, 60)
    read_counters(s)
    for lane in range(LANES):
        for bin_index in range(1, 15):
            s.read_entry(lane, bin_index)
    s.idle(100)
    return s


# Init and Host jobs, and map accesses to running lanes
def case_map(seed):
    s = Scenario("map", seed)
    rng = s.random
    s.phase("reset")
    s.reset()
    s.idle(8)

    s.phase("Init with a Host read queued behind it")
    s.write(INIT_HAZE, 0x0ABCDE)
    s.write(INIT_NOISE, 0x012345)
    s.request(True, INIT, 0xF)
    s.idle(20)
    s.read(STATUS, 10)
    s.request(False, map_address(2, 300, 1))
    s.idle(INIT_WAIT)
    s.read(STATUS)

    s.phase("read the default entry at both ends of every map")
    for lane in range(LANES):
        for bin_index in (0, 1, 510, 511):
            s.read_entry(lane, bin_index)

    # The Host write waits for the Init and goes ahead of any later Init, so a
    # second Init started by the repeated INIT write would overwrite it.
    s.phase("INIT written again while the Init runs")
    s.request(True, INIT, 0xF)
    s.idle(30)
    s.write(INIT, 0x5)
    s.write(map_address(0, 7, 0), 0x5A123456, INIT_WAIT - 40)
    s.read(STATUS)
    s.read_entry(0, 7)
    s.read_entry(2, 7)

    s.phase("write and read back both halves of both bins of one word")
    for lane in range(LANES):
        first = pack_entry(0x100000 + lane, 7, 0x200000 + lane)
        second = pack_entry(0x300000 + lane, 200, 0x400000 + lane)
        s.write_entry(lane, 64, first)
        s.write(map_address(lane, 65, 1), second >> 32, HOST_GAP)
        s.read_entry(lane, 64)
        s.read_entry(lane, 65)
        s.write(map_address(lane, 65, 0), second & 0xFFFFFFFF, HOST_GAP)
        s.read_entry(lane, 64)
        s.read_entry(lane, 65)

    s.phase("reserved bits of a half entry are written 0")
    for lane in range(LANES):
        s.write(map_address(lane, 66, 1), 0xA5000000 | 0x00123400 | lane, HOST_GAP)
        s.read_entry(lane, 66)

    s.phase("map access to running lanes")
    s.set_bin(0)
    s.idle(20)
    s.set_run(0x3, 100)
    s.read(map_address(0, 64, 0), HOST_GAP)
    s.read(STATUS)
    s.write(map_address(1, 64, 0), 0x55555555, HOST_GAP)
    s.read(STATUS)
    s.write(INIT, 0x3)
    s.read(STATUS)
    s.write(STATUS, 0x100)
    s.read(STATUS)
    s.set_run(0x0, 60)
    s.read(STATUS)
    s.read_entry(0, 64)
    s.read_entry(1, 64)
    s.read_entry(1, 65)
    s.write(STATUS, 0xF00)
    s.read(STATUS)

    s.phase("MAP_BUSY set on every lane and cleared one lane at a time, both ways round")
    for order in (range(LANES), reversed(range(LANES))):
        s.set_run(0xF, 100)
        s.write(INIT, 0xF)
        s.set_run(0x0, 60)
        s.read(STATUS)
        for lane in order:
            s.write(STATUS, 0x100 << lane)
            s.read(STATUS)

    s.phase("thresholds from entries written through the window")
    k = 0x0280
    c = 0x0100
    s.write(K, k)
    s.write(C, c)
    entries = {}
    for lane in range(LANES):
        for bin_index in (2, 3):
            entry = pack_entry(rng.randrange(100, 900) << 8, 1, rng.randrange(10, 80) << 8)
            entries[lane, bin_index] = entry
            s.write_entry(lane, bin_index, entry)
    s.set_bin(1)
    s.idle(20)
    s.set_run(0xF, 100)
    for bin_index in (2, 3):
        sources = []
        for lane in range(LANES):
            threshold, haze = prepare_threshold(entries[lane, bin_index], k, c)
            pulses = {50: haze + threshold, 90: haze + threshold + 1, 91: haze + threshold + 9}
            sources.append(noise(rng, haze, 2, pulses))
        s.bin(bin_index, 400, sources)
    s.set_bin(4)
    s.idle(DRAIN_CYCLES)
    s.set_run(0, 60)

    s.phase("Init again, then read one entry per lane")
    s.write(INIT_HAZE, 0x000100)
    s.write(INIT_NOISE, 0x000200)
    s.write(INIT, 0x5, INIT_WAIT)
    s.write(INIT, 0xA, INIT_WAIT)
    for lane in range(LANES):
        s.read_entry(lane, 3)
    s.read(STATUS)
    s.idle(100)
    return s


# Core reset alone in mid-traffic
def case_reset(seed):
    s = Scenario("reset", seed)
    rng = s.random
    s.phase("reset")
    s.reset()
    s.idle(8)

    s.phase("write and read back every register")
    registers = [(CONTROL, 0x0), (K, 0xFFFF), (C, 0xFFFF), (BLEND, 0xFF), (MIN_COUNT, 0xFFFF),
                 (INIT_HAZE, 0xFFFFFF), (INIT_NOISE, 0xFFFFFF)]
    registers += [(lane_register(lane, OFFSET), 0xFFFF) for lane in range(LANES)]
    for address, width in registers:
        s.write(address, 0xFFFFFFFF)
        s.read(address)
        s.write(address, rng.getrandbits(32) & width)
        s.read(address)
    for lane in range(LANES):
        s.write(lane_register(lane, RESERVED), 0xFFFFFFFF)
        s.read(lane_register(lane, RESERVED))
    for address in (INIT, 0x00A, 0x00F, 0x016, 0x04F, 0x050, 0x800, 0xFFF):
        s.write(address, 0xFFFFFFFF)
        s.read(address)

    s.phase("random settings and traffic")
    level = 1500
    s.write(K, 0x0300)
    s.write(C, rng.randrange(0x080, 0x200))
    s.write(BLEND, rng.randrange(0x00, 0x100))
    s.write(MIN_COUNT, 8)
    for lane in range(LANES):
        s.write(lane_register(lane, OFFSET), rng.randrange(0, 200))
    s.write(INIT_HAZE, level << 8)
    s.write(INIT_NOISE, 15 << 8)
    s.write(INIT, 0xF, INIT_WAIT)
    s.set_bin(0)
    s.idle(20)
    s.set_run(0x7, 100)

    def sources(length):
        return [noise(rng, level + 100, 8, {rng.randrange(length): level + 2000,
                                            rng.randrange(length): level + 900})
                for lane in range(LANES)]

    for bin_index in (1, 2, 3, 40, 41):
        start_cycle = s.now
        s.bin(bin_index, rng.randrange(330, 500), sources(500))
        if bin_index == 3:
            s.request(False, map_address(0, 5, 0), at=start_cycle + 100)
            s.request(False, STATUS, at=start_cycle + 150)
    s.request(True, INIT, 0x8)
    s.traffic(20, sources(20))
    s.request(False, map_address(3, 17, 0), check=False)
    s.traffic(rng.randrange(40, 200), sources(200))

    s.phase("core reset in mid-traffic with Init and a Host read in progress")
    s.reset(settle=0)

    s.phase("access in the first cycle after reset, then every register")
    s.request(False, K, exact=True)
    s.idle(REGISTER_GAP)
    for address in [CONTROL, INIT, STATUS, C, BLEND, MIN_COUNT, INIT_HAZE, INIT_NOISE, HAZE_DROPS]:
        s.read(address)
    for lane in range(LANES):
        for register in (OFFSET, UNARMED, LOST, SAMPLES, RESERVED, FLAGS):
            s.read(lane_register(lane, register))

    # The first bin after reset closes none, so the first haze word after
    # reset is bin 137 with tag 0.
    s.phase("stopped lanes raise no flag after reset")
    s.set_bin(137)
    s.traffic(300, [constant(60000)] * LANES)
    s.bin(138, 400, [constant(60000)] * LANES)
    s.read(lane_register(0, SAMPLES))
    s.read(lane_register(0, FLAGS))

    s.phase("Init, run and flag again")
    s.write(INIT_HAZE, level << 8)
    s.write(INIT_NOISE, 15 << 8)
    s.write(INIT, 0xF, INIT_WAIT)
    s.set_run(0xF, 100)
    for bin_index in range(139, 143):
        s.bin(bin_index, 400, sources(400))
    s.idle(DRAIN_CYCLES)
    s.set_run(0, 60)
    read_counters(s)

    # The reset falls 238 cycles into bin 153, after the Update of bin 152 has
    # read its word again and before it writes the word back. Bin 153 shares
    # that word and must keep its entry. Bin 152 is not read, because a reset
    # this close to the end of an Update may or may not let its write through.
    s.phase("core reset between the re-read and the write of an Update")
    for lane in range(LANES):
        for bin_index in range(150, 156):
            entry = pack_entry(rng.randrange(1595, 1605) << 8 | rng.randrange(256),
                               rng.randrange(1, 200), rng.randrange(10, 20) << 8)
            s.write_entry(lane, bin_index, entry)
    s.set_bin(150)
    s.idle(20)
    s.set_run(0xF, 100)
    s.bin(151, 400, sources(400))
    s.bin(152, 400, sources(400))
    s.bin(153, 238, sources(238))
    s.reset()
    s.idle(20)
    for lane in range(LANES):
        for bin_index in (151, 153, 154, 155):
            s.read_entry(lane, bin_index)
    s.idle(100)
    return s


# RUN changes while the engines are busy
def case_run_changes(seed):
    s = Scenario("run_changes", seed)
    rng = s.random
    level = 1800
    start(s, level << 8, 12 << 8)

    def sources(length, quiet=()):
        return [noise(rng, level + 40 * lane, 3 + lane, {length // 2: level + 900}, quiet)
                for lane in range(LANES)]

    s.phase("lanes running")
    s.set_bin(0)
    s.idle(20)
    s.set_bin(10)
    s.traffic(100, sources(100))
    s.set_run(0xF, 200)
    s.bin(11, 400, sources(400))
    s.bin(12, 400, sources(400))

    # The restarted lane skips one bin, so its next Update runs ahead of the
    # others and its result waits about 90 cycles for theirs.
    bin_index = 13
    for lane in range(LANES):
        s.phase(f"lane {lane} stopped and started within a bin")
        begin = s.now
        s.request(True, CONTROL, 0xF & ~(1 << lane), at=begin + 100)
        s.request(True, CONTROL, 0xF, at=begin + 300)
        quiet = list(range(85, 125)) + list(range(285, 325))
        s.bin(bin_index, 400, sources(400, quiet))
        s.bin(bin_index + 1, 150, sources(150))
        s.bin(bin_index + 2, 400, sources(400))
        bin_index += 3

    # The previous bin closes while the Prepare of the next one runs. RUN is
    # cleared after the close and set again before the Prepare ends, so the
    # waiting Update must be dropped.
    s.phase("RUN cleared and set again while a Prepare runs and an Update waits")
    begin = s.now
    s.request(True, CONTROL, 0x0, at=begin + 21)
    s.request(True, CONTROL, 0xF, at=begin + 31)
    s.bin(bin_index, 400, sources(400, range(10, 50)))
    s.bin(bin_index + 1, 400, sources(400))
    bin_index += 2

    s.phase("new default entry for the next Init")
    s.write(INIT_HAZE, (level + 300) << 8 | 0x5A)
    s.write(INIT_NOISE, 20 << 8 | 0xA5)
    s.bin(bin_index, 400, sources(400))
    bin_index += 1

    # The 60-cycle bin closes while the Update of the bin before it runs. RUN
    # is cleared and set again within that Update, so the full bin's waiting
    # Update must be dropped. Two INIT writes come in between, and only the
    # first starts an Init, which waits behind the lane's next Prepare.
    s.phase("RUN cleared and set again during an Update, with an Init")
    begin = s.now
    full = [noise(rng, level + 40 * lane, 3 + lane) for lane in range(LANES)]
    s.request(True, CONTROL, 0x0, at=begin + 100)
    s.request(True, INIT, 0xF, at=begin + 115)
    s.request(True, INIT, 0xF, at=begin + 130)
    s.request(True, CONTROL, 0xF, at=begin + 150)
    s.bin(bin_index, 60, full)
    s.bin(bin_index + 1, 300, sources(300, range(25, 115)))
    s.bin(bin_index + 2, 400, sources(400))
    s.bin(bin_index + 3, 400, sources(400))
    s.bin(bin_index + 4, 400, sources(400))
    last_bin = bin_index + 4
    s.set_bin(last_bin + 1)
    s.idle(DRAIN_CYCLES)

    s.phase("stop and read the counters and entries")
    s.set_run(0, 60)
    read_counters(s)
    for lane in range(LANES):
        for entry_bin in range(10, last_bin + 1):
            s.read_entry(lane, entry_bin)
    s.idle(100)
    return s


# Stops while a close or an Update is still pending
def case_stops(seed):
    s = Scenario("stops", seed)
    rng = s.random
    level = 1600
    start(s, level << 8, 10 << 8)

    def sources(length, quiet=(), lanes=range(LANES)):
        return [noise(rng, level + 30 * lane, 3 + lane, {length // 2: level + 800},
                      quiet if lane in lanes else ())
                for lane in range(LANES)]

    s.phase("lanes running")
    s.set_bin(0)
    s.idle(20)
    s.set_bin(20)
    s.traffic(100, sources(100))
    s.set_run(0xF, 200)
    s.bin(21, 400, sources(400))
    s.bin(22, 400, sources(400))

    # Bin 22 closes 21 cycles after bin 23 starts. Lanes 0 and 1 are stopped
    # two cycles into bin 23, while the start marker of bin 23 is still in the
    # guard line. Lane 1 runs again before the close and lane 0 late in bin
    # 23. Neither lane may load or lose bin 22 or bin 23.
    s.phase("lanes 0 and 1 stopped between the start of bin 23 and the close of bin 22")
    begin = s.now
    s.request(True, CONTROL, 0xC, at=begin + 2)
    s.request(True, CONTROL, 0xE, at=begin + 12)
    s.request(True, CONTROL, 0xF, at=begin + 300)
    quiet = list(range(0, 30)) + list(range(285, 320))
    s.bin(23, 400, sources(400, quiet, lanes=(0, 1)))
    s.bin(24, 400, sources(400))
    s.request(False, lane_register(0, LOST), at=s.now + 100)
    s.request(False, lane_register(1, LOST), at=s.now + 120)
    s.bin(25, 400, sources(400))
    s.bin(26, 400, sources(400))

    # Lane 3 takes too few samples in bin 27, so its skipped Update leaves a
    # result that waits for the other lanes. Bin 28 is short and closes while
    # lane 2 still runs the Update of bin 27 and lane 3 still holds its
    # result. Both lanes are stopped and started again before either can
    # drop the Update of bin 28, which must still be dropped.
    s.phase("lanes 2 and 3 stopped and started while the Update of bin 28 waits")
    few = sources(400)
    few[3] = noise(rng, level + 90, 6, invalid=range(5, 400))
    s.bin(27, 400, few)
    begin = s.now
    s.request(True, CONTROL, 0x3, at=begin + 120)
    s.request(True, CONTROL, 0xF, at=begin + 170)
    s.bin(28, 60, [noise(rng, level + 30 * lane, 3 + lane) for lane in range(LANES)])
    s.bin(29, 400, sources(400, list(range(50, 75)) + list(range(100, 125)), lanes=(2, 3)))
    s.bin(30, 400, sources(400))
    s.request(True, INIT_HAZE, (level + 150) << 8, at=s.now + 100)
    s.bin(31, 400, sources(400))

    # Lanes 0 and 1 are stopped while the Prepare of bin 33 runs, given an
    # Init and started again, so the Init waits behind three more Prepares.
    # Bin 33 arms and closes meanwhile, and its Update must run before the
    # Init, which must still follow.
    s.phase("an Update and a waiting Init due together after a restart")
    begin = s.now
    s.request(True, CONTROL, 0xC, at=begin + 4)
    s.request(True, INIT, 0x3, at=begin + 16)
    s.request(True, CONTROL, 0xF, at=begin + 26)
    s.bin(32, 60, sources(60, range(0, 50), lanes=(0, 1)))
    s.bin(33, 40, [noise(rng, level + 30 * lane, 3 + lane) for lane in range(LANES)])
    for bin_index in range(34, 38):
        s.bin(bin_index, 400, sources(400))
    s.set_bin(38)
    s.idle(DRAIN_CYCLES)

    s.phase("stop and read the counters and entries")
    s.set_run(0, 60)
    read_counters(s)
    for lane in range(LANES):
        for entry_bin in range(21, 38):
            s.read_entry(lane, entry_bin)
    s.idle(100)
    return s


# Sustained workload, four lanes valid every cycle
def case_workload(seed):
    s = Scenario("workload", seed)
    rng = s.random
    start(s, 2000 << 8, 15 << 8, k=0x0500, c=0x0100, blend=0x32, min_count=64,
          offsets=(40, 40, 40, 40))

    def level(bin_index, lane):
        return 2040 + 80 * math.sin(2 * math.pi * bin_index / 64) + 20 * lane

    def sources(bin_index, length):
        result = []
        for lane in range(LANES):
            pulses = {}
            position = rng.randrange(0, 200)
            while position < length:
                amplitude = rng.choice([150, 300, 800, 3000])
                for offset in range(rng.randrange(1, 12)):
                    pulses[position + offset] = level(bin_index, lane) + amplitude
                position += rng.randrange(200, 600)
            result.append(noise(rng, level(bin_index, lane), 12, pulses))
        return result

    s.phase("lanes running")
    s.set_bin(0)
    s.idle(20)
    s.set_bin(200)
    s.traffic(100, sources(200, 100))
    s.set_run(0xF, 40)
    s.traffic(400, sources(200, 400))

    s.phase("measured window")
    bin_index = 201
    for index in range(52):
        length = rng.randrange(480, 660)
        s.set_bin(bin_index)
        at = s.now
        if index == 1:
            for lane in range(LANES):
                s.request(False, lane_register(lane, SAMPLES), at=at + REGISTER_GAP * lane,
                          check=False, window=1)
        if index == 50:
            for lane in range(LANES):
                s.request(False, lane_register(lane, SAMPLES), at=at + REGISTER_GAP * lane,
                          check=False, window=2)
        s.traffic(length, sources(bin_index, length))
        bin_index += 1

    s.phase("stop and read the counters")
    s.set_bin(bin_index)
    s.idle(DRAIN_CYCLES)
    s.set_run(0, 60)
    read_counters(s)
    s.idle(100)
    return s


CASES_BY_NAME = {
    "basic": case_basic,
    "guard": case_guard,
    "bins": case_bins,
    "arming": case_arming,
    "short_bins": case_short_bins,
    "variance": case_variance,
    "map": case_map,
    "reset": case_reset,
    "run_changes": case_run_changes,
    "stops": case_stops,
    "workload": case_workload,
}


class Expected:

    def __init__(self):
        self.flags = []
        self.haze = []
        self.answers = {}
        self.fast = {}
        self.cut = set()
        self.last_activity = 0
        self.haze_drops = 0


class Replay:
    # One model run over a scenario, fed as the scenario grows

    def __init__(self, scenario, timing):
        self.scenario = scenario
        self.timing = timing
        self.collector = Collector(timing)
        self.collector.decisions = []
        self.expected = Expected()
        self.requests = {}
        self.known = 0
        self.pending = None

    def advance(self):
        scenario = self.scenario
        for index in range(self.known, len(scenario.requests)):
            cycle = scenario.requests[index]["cycle"]
            if cycle in self.requests or cycle < self.collector.cycle:
                raise ValueError(f"{scenario.name}: request {index} at cycle {cycle} is misplaced")
            self.requests[cycle] = index
        self.known = len(scenario.requests)
        while self.collector.cycle < len(scenario.cycles):
            self.step(scenario.cycles[self.collector.cycle])

    def step(self, cycle):
        t = self.collector.cycle
        expected = self.expected
        rst_n, check, bin_valid, bin_index, valid, data = cycle
        request = None
        index = self.requests.pop(t, None)
        if index is not None:
            item = self.scenario.requests[index]
            if self.pending is not None:
                raise ValueError(f"{self.scenario.name}: request {index} at cycle {t} meets "
                                 f"request {self.pending} still open under {self.timing}")
            if not rst_n:
                raise ValueError(f"{self.scenario.name}: request {index} during reset")
            request = (item["write"], item["address"], item["value"])
            self.pending = index
            lane = self.collector.lanes[item["address"] >> 10 & 0x3]
            expected.fast[index] = not item["address"] & MAP_WINDOW or lane.running

        outputs = self.collector.step(rst_n, data, valid, bin_index, bin_valid, request)

        if outputs.ack:
            expected.answers[self.pending] = outputs.read_data
            expected.last_activity = max(expected.last_activity, t)
            self.pending = None
        if not rst_n and self.pending is not None:
            expected.cut.add(self.pending)
            self.pending = None
        if any(outputs.flags):
            bits = sum(1 << lane for lane, flag in enumerate(outputs.flags) if flag)
            excess = sum(value << (16 * lane) for lane, value in enumerate(outputs.excess))
            expected.flags.append((t, bits, excess))
        if not check and (outputs.haze is not None or outputs.ack):
            raise ValueError(f"{self.scenario.name}: a haze word or answer at unchecked cycle {t}")
        if outputs.haze is not None:
            word = outputs.haze
            expected.haze.append((word.bin, word.tag, word.updated_bits(), word.data()))
            expected.last_activity = max(expected.last_activity, t)

    def finish(self):
        self.advance()
        name = self.scenario.name
        collector = self.collector
        if self.pending is not None:
            raise ValueError(f"{name}: request {self.pending} still open at the end")
        for lane in collector.lanes:
            if lane.job is not None or lane.update_request is not None:
                raise ValueError(f"{name}: lane {lane.index} still busy at the end")
        if collector.events:
            raise ValueError(f"{name}: close events still queued at the end")
        self.expected.haze_drops = sum(1 for decision in collector.decisions
                                       if decision[0] == "expire"
                                       or decision[0] == "close" and not decision[3])
        return self.expected


def simulate(scenario, timing):
    return Replay(scenario, timing).finish()


class Lockstep:
    # The scenario under every timing at once, to try out the next bin's length

    def __init__(self, scenario):
        self.replays = [Replay(scenario, timing) for timing in TIMINGS]

    def agrees(self, cycles):
        results = []
        for replay in self.replays:
            replay.advance()
            model = copy.deepcopy(replay.collector)
            flags = []
            for rst_n, _, bin_valid, bin_index, valid, data in cycles:
                outputs = model.step(rst_n, data, valid, bin_index, bin_valid)
                flags.append((tuple(outputs.flags), tuple(outputs.excess)))
            results.append((model.decisions, flags))
        return all(result == results[0] for result in results[1:])


def compare(scenario, reference, other, timing):
    name = scenario.name
    problems = []
    if reference.flags != other.flags:
        for first, second in zip(reference.flags + [None], other.flags + [None]):
            if first != second:
                problems.append(f"flags differ: {first} against {second}")
                break
    if reference.haze != other.haze:
        for index, (first, second) in enumerate(zip(reference.haze + [None], other.haze + [None])):
            if first != second:
                problems.append(f"haze word {index} differs: {first} against {second}")
                break
    if reference.fast != other.fast:
        problems.append("map accesses meet running and stopped lanes")
    if reference.cut != other.cut:
        problems.append(f"requests cut by reset differ: {reference.cut} against {other.cut}")
    for index, value in reference.answers.items():
        if not scenario.requests[index]["check"]:
            continue
        if other.answers.get(index) != value:
            problems.append(f"request {index} reads {value:#x} against {other.answers.get(index)}")
    if problems:
        raise ValueError(f"{name}: result depends on a timing choice {timing}:\n  "
                         + "\n  ".join(problems[:6]))


def write_case(scenario, expected, folder):
    header = f"// {scenario.name}: generated by {GENERATOR}, do not edit\n"

    # Stimulus, one line per run of identical cycles
    lines = []
    previous = None
    repeat = 0
    for cycle in scenario.cycles + [None]:
        if cycle == previous and repeat < 0xFFFF:
            repeat += 1
            continue
        if previous is not None:
            rst_n, check, bin_valid, bin_index, valid, data = previous
            word = sum(value << (16 * lane) for lane, value in enumerate(data))
            word |= bin_index << 64 | bin_valid << 73
            word |= sum(bit << (74 + lane) for lane, bit in enumerate(valid))
            word |= rst_n << 78 | check << 79 | repeat << 80
            lines.append(f"{word:024x}")
        previous = cycle
        repeat = 1
    write_hex(folder / f"{scenario.name}_stimulus.hex", header, lines, 24)

    # Register requests with their expected read data
    lines = []
    for index, item in enumerate(scenario.requests):
        check = item["check"] and index not in expected.cut
        answer = expected.answers.get(index, 0)
        word = (0xFFFFFFFF if check else 0) | (answer if check else 0) << 32
        word |= item["value"] << 64 | item["address"] << 96 | int(item["write"]) << 109
        word |= int(item["exact"]) << 110 | item["window"] << 111
        word |= int(expected.fast[index]) << 113 | item["cycle"] << 128
        lines.append(f"{word:040x}")
    write_hex(folder / f"{scenario.name}_requests.hex", header, lines, 40)

    lines = [f"{cycle << 96 | bits << 64 | excess:032x}" for cycle, bits, excess in expected.flags]
    write_hex(folder / f"{scenario.name}_flags.hex", header, lines, 32)

    lines = [f"{bin_index << 76 | tag << 68 | updated << 64 | data:024x}"
             for bin_index, tag, updated, data in expected.haze]
    write_hex(folder / f"{scenario.name}_haze.hex", header, lines, 24)

    with open(folder / f"{scenario.name}_phases.txt", "w") as handle:
        handle.write(header)
        for cycle, text in scenario.phases:
            handle.write(f"{cycle} {text}\n")


# The first entry of every file holds the number of entries after it
def write_hex(path, header, lines, digits):
    with open(path, "w") as handle:
        handle.write(header)
        handle.write(f"{len(lines):0{digits}x}\n")
        for line in lines:
            handle.write(line + "\n")


# A random bin length can land on a cycle where the RTL may go either way.
# Such a draw is replaced by the next seed.
def draw_case(name, seed, attempts=40):
    for attempt in range(attempts):
        scenario = CASES_BY_NAME[name](seed + 1000 * attempt)
        print(f"{name}: {len(scenario.cycles)} cycles, {len(scenario.requests)} requests",
              flush=True)
        reference = simulate(scenario, TIMINGS[0])
        try:
            for timing in TIMINGS[1:]:
                compare(scenario, reference, simulate(scenario, timing), timing)
        except ValueError as problem:
            print(f"{name}: drawn again, {problem}", flush=True)
            continue
        if reference.last_activity + 100 > len(scenario.cycles):
            raise ValueError(f"{name}: activity until cycle {reference.last_activity}, "
                             f"too close to the end")
        return scenario, reference
    raise ValueError(f"{name}: no draw in {attempts} gives one result under every timing")


def main():
    parser = argparse.ArgumentParser(description="Write the collector testbench cases.")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    names = arguments.cases or list(CASES_BY_NAME)
    arguments.out.mkdir(parents=True, exist_ok=True)
    for name in names:
        scenario, reference = draw_case(name, arguments.seed)
        write_case(scenario, reference, arguments.out)
        updated = sum(bin(word[2]).count("1") for word in reference.haze)
        print(f"{name}: {len(reference.flags)} flag cycles, {len(reference.haze)} haze words "
              f"({updated} lane updates), {len(reference.answers)} answers, "
              f"{reference.haze_drops} dropped close events", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
