# Collector lane model

import math
import sys
from collections import deque
from dataclasses import dataclass

GUARD_DEPTH = 16
BINS = 512
MAP_WORDS = 256

PREPARE_CYCLES = 40
UPDATE_CYCLES = 200
SKIPPED_UPDATE_CYCLES = 2
INIT_CYCLES = 256
HOST_CYCLES = 4

FLAG_LATENCY = 5
BOUNDARY_STAGE = 2
COUNT_LIMIT = 0xFFFF


@dataclass(frozen=True)
class Timing:
    # Cycle choices that the specification leaves to the RTL. Expected results
    # are only trusted where every choice gives the same answer.
    job_start: int = 1
    job_gap: int = 0
    snapshot_free: int = 0
    haze_send: int = 1
    cfg_effect: int = 1
    queue_free_first: bool = True


class Registers:
    # Collector registers that every lane reads

    def __init__(self):
        self.reset()

    def reset(self):
        self.k = 0x0400
        self.c = 0x0100
        self.haze_shift = 3
        self.noise_shift = 3
        self.min_count = 16
        self.init_haze = 0
        self.init_noise = 0


def pack_entry(haze, count, noise):
    return (haze & 0xFFFFFF) | ((count & 0xFF) << 24) | ((noise & 0xFFFFFF) << 32)


def unpack_entry(entry):
    return entry & 0xFFFFFF, (entry >> 24) & 0xFF, (entry >> 32) & 0xFFFFFF


def prepare_threshold(entry, k, c):
    haze, _, noise = unpack_entry(entry)
    root = math.isqrt(haze)
    shot = (c * root) >> 4
    sigma = max(noise, shot)
    threshold = min((k * sigma) >> 16, 0xFFFF)
    return threshold, haze >> 8


def bin_statistics(total, squares, count):
    # Mean and sigma of one bin, both UQ16.8
    mean = (total << 8) // count
    numerator = max(count * squares - total * total, 0)
    variance = (numerator << 16) // (count * count)
    return mean, math.isqrt(variance), variance


def update_entry(entry, total, squares, count, haze_shift, noise_shift, min_count):
    # Return the new entry, or None when the bin keeps its old one
    if count == 0 or count < min_count:
        return None
    mean, sigma, _ = bin_statistics(total, squares, count)
    old_haze, old_count, old_noise = unpack_entry(entry)
    if old_count == 0:
        haze = mean
        noise = sigma
    else:
        haze = old_haze + ((mean - old_haze) >> haze_shift)
        noise = old_noise + ((sigma - old_noise) >> noise_shift)
    return pack_entry(haze, min(old_count + 1, 255), noise)


class Job:

    def __init__(self, kind, start, length, **data):
        self.kind = kind
        self.start = start
        self.end = start + length
        self.data = data


class Lane:

    def __init__(self, index=0, registers=None, timing=None, guard_depth=GUARD_DEPTH):
        self.index = index
        self.registers = registers if registers is not None else Registers()
        self.timing = timing if timing is not None else Timing()
        self.guard_depth = guard_depth
        self.map = [0] * BINS
        self.reset()

    # Registers to their reset values, map kept
    def reset(self):
        self.offset = 0
        self.running = False

        self.armed = False
        self.threshold = 0
        self.haze = 0

        self.prepared_bin = 0
        self.prepared_threshold = 0
        self.prepared_haze = 0
        self.ready = False

        self.job = None
        self.idle_since = 0
        self.prepare_request = None
        self.update_request = None
        self.host_request = None
        self.init_request = None
        self.host_answer = None

        self.snapshot = None
        self.snapshot_release = None
        self.result = None
        self.result_time = None
        self.dropped = False

        self.accumulating_armed = False
        self.total = 0
        self.squares = 0
        self.count = 0
        self.crossings = deque()
        self.line = deque()

        self.unarmed = 0
        self.lost = 0
        self.samples = 0
        self.flags = 0
        self.map_busy = False

    # Finish the job that ends now, then start the next
    def start_cycle(self, t):
        job = self.job
        if job is not None and job.kind == "init":
            word = t - 1 - job.start
            if 0 <= word < MAP_WORDS:
                self.map[2 * word] = job.data["entry"]
                self.map[2 * word + 1] = job.data["entry"]
        if job is not None and t == job.end:
            self.finish_job(t, job)
            self.job = None
            self.idle_since = t

        if self.snapshot_release is not None and t >= self.snapshot_release:
            self.snapshot = None
            self.snapshot_release = None

        # A dropped Update reports its bin once the result register is free
        # and no earlier Update still runs, so that results stay in close order
        updating = self.job is not None and self.job.kind == "update"
        if self.dropped and self.result is None and not updating:
            self.dropped = False
            self.result = (False, 0)
            self.result_time = t

        if self.job is None and t >= self.idle_since + self.timing.job_gap:
            self.start_job(t)

    def eligible(self, request_time, t):
        return request_time is not None and request_time + self.timing.job_start <= t

    def start_job(self, t):
        registers = self.registers

        if self.prepare_request is not None and self.eligible(self.prepare_request[1], t):
            target = self.prepare_request[0]
            self.prepare_request = None
            threshold, haze = prepare_threshold(self.map[target], registers.k, registers.c)
            self.job = Job("prepare", t, PREPARE_CYCLES, bin=target, threshold=threshold, haze=haze)
            return

        if self.eligible(self.update_request, t) and self.result is None:
            self.update_request = None
            closed_bin, total, squares, count = self.snapshot
            self.snapshot_release = t + self.timing.snapshot_free
            if self.snapshot_release <= t:
                self.snapshot = None
                self.snapshot_release = None
            skipped = count == 0 or count < registers.min_count
            length = SKIPPED_UPDATE_CYCLES if skipped else UPDATE_CYCLES
            self.job = Job("update", t, length, bin=closed_bin, total=total, squares=squares,
                           count=count, haze_shift=registers.haze_shift,
                           noise_shift=registers.noise_shift, min_count=registers.min_count)
            return

        if self.host_request is not None and self.eligible(self.host_request[1], t):
            operation = self.host_request[0]
            self.host_request = None
            self.job = Job("host", t, HOST_CYCLES, **operation)
            return

        if self.eligible(self.init_request, t):
            self.init_request = None
            entry = pack_entry(registers.init_haze, 0, registers.init_noise)
            self.job = Job("init", t, INIT_CYCLES, entry=entry)

    def finish_job(self, t, job):
        data = job.data

        if job.kind == "prepare":
            self.prepared_bin = data["bin"]
            self.prepared_threshold = data["threshold"]
            self.prepared_haze = data["haze"]
            self.ready = self.running

        elif job.kind == "update":
            closed_bin = data["bin"]
            entry = update_entry(self.map[closed_bin], data["total"], data["squares"],
                                 data["count"], data["haze_shift"], data["noise_shift"],
                                 data["min_count"])
            if entry is None:
                self.result = (False, 0)
            else:
                self.map[closed_bin] = entry
                self.result = (True, (entry & 0xFFFFFF) >> 8)
            self.result_time = t

        elif job.kind == "host":
            entry = self.map[data["bin"]]
            shift = 32 * data["half"]
            if data["write"]:
                value = data["value"] & (0x00FFFFFF if data["half"] else 0xFFFFFFFF)
                mask = 0xFFFFFFFF << shift
                self.map[data["bin"]] = (entry & ~mask) | (value << shift)
                self.host_answer = 0
            else:
                self.host_answer = (entry >> shift) & 0xFFFFFFFF

    def init_busy(self):
        return self.init_request is not None or (self.job is not None and self.job.kind == "init")

    def snapshot_empty(self):
        return self.snapshot is None

    # Run bit from the CONTROL register
    def set_running(self, t, running, last_bin, step):
        if running == self.running:
            return
        self.running = running
        if running:
            self.armed = False
            self.prepare_request = ((last_bin + step) % BINS, t)
            return
        self.armed = False
        self.ready = False
        self.accumulating_armed = False
        self.prepare_request = None

        # Disarm the bins whose start marker is still in the guard line. They
        # were stopped after their boundary and must neither load nor count as lost.
        self.line = deque((cycle, x, valid, None if marker is None else False)
                          for cycle, x, valid, marker in self.line)

        if self.update_request is not None:
            self.update_request = None
            self.snapshot = None
            self.dropped = True

    # Bin boundary at S1
    def boundary(self, t, new_bin, step):
        armed = self.running and self.ready and self.prepared_bin == new_bin
        self.armed = armed
        if armed:
            self.threshold = self.prepared_threshold
            self.haze = self.prepared_haze
        self.ready = False
        if self.running:
            if not armed:
                self.unarmed = min(self.unarmed + 1, 0xFFFF)
            self.prepare_request = ((new_bin + step) % BINS, t)
        return armed

    # One sample at S1, giving the flag and excess that leave five cycles after the pins
    def sample(self, cycle, value, valid, marker=None):
        x = max(value - self.offset, 0)
        residual = x - self.haze
        crossing = valid and self.running and self.armed and residual > self.threshold
        excess = residual - self.threshold if crossing else 0

        if valid and self.running:
            self.samples = (self.samples + 1) & 0xFFFFFFFF
        if crossing:
            self.flags = (self.flags + 1) & 0xFFFFFFFF
            self.crossings.append(cycle)

        self.line.append((cycle, x, valid, marker))
        return crossing, excess

    def kept(self, cycle):
        while self.crossings and self.crossings[0] < cycle - self.guard_depth:
            self.crossings.popleft()
        return not (self.crossings and self.crossings[0] <= cycle + self.guard_depth)

    # Samples leave the guard line G + 3 cycles after S1
    def guard_exit(self, cycle):
        if not self.line or self.line[0][0] != cycle:
            return None
        return self.line.popleft()

    def close(self, t, closed_bin, accepted):
        will_update = False
        if self.accumulating_armed:
            if self.running and self.snapshot_empty() and accepted:
                self.snapshot = (closed_bin, self.total, self.squares, self.count)
                self.snapshot_release = None
                self.update_request = t
                will_update = True
            else:
                self.lost = min(self.lost + 1, 0xFFFF)
        return will_update

    def restart(self, armed):
        self.accumulating_armed = armed
        self.total = 0
        self.squares = 0
        self.count = 0

    def accumulate(self, cycle, x, valid):
        if not (valid and self.running and self.accumulating_armed):
            return
        if not self.kept(cycle) or self.count == COUNT_LIMIT:
            return
        self.total += x
        self.squares += x * x
        self.count += 1

    # Result register, emptied when the haze word leaves
    def result_ready(self, t):
        return self.result is not None and self.result_time + self.timing.haze_send - 1 <= t

    def take_result(self):
        result = self.result
        self.result = None
        return result


def self_test():
    passed = 0
    failed = 0

    def check(name, got, expected):
        nonlocal passed, failed
        if got == expected:
            passed += 1
            print(f"pass  {name}")
        else:
            failed += 1
            print(f"FAIL  {name}: got {got:#x}, expected {expected:#x}")

    # Integer square root
    check("isqrt 0", math.isqrt(0), 0)
    check("isqrt 2^24 - 1", math.isqrt(0xFFFFFF), 4095)
    check("isqrt 2^48 - 1", math.isqrt((1 << 48) - 1), 0xFFFFFF)

    # Threshold with the shot-noise floor above the stored noise
    entry = pack_entry(10000 << 8, 3, 2 << 8)
    check("shot floor threshold", prepare_threshold(entry, 0x0400, 0x0100)[0], 400)
    check("prepared haze", prepare_threshold(entry, 0x0400, 0x0100)[1], 10000)

    # Threshold with the stored noise above the floor, and saturated
    entry = pack_entry(100 << 8, 1, 50 << 8)
    check("noise threshold", prepare_threshold(entry, 0x0280, 0x0100)[0], 125)
    entry = pack_entry(100 << 8, 1, 1000 << 8)
    check("saturated threshold", prepare_threshold(entry, 0xFFFF, 0x0100)[0], 0xFFFF)

    # Mean 12 and variance 8/3 of the samples 10, 12 and 14
    mean, sigma, variance = bin_statistics(36, 440, 3)
    check("mean", mean, 12 << 8)
    check("variance", variance, 174762)
    check("sigma", sigma, 418)

    # Constant samples give zero variance
    mean, sigma, variance = bin_statistics(10000 * 400, 10000 * 10000 * 400, 400)
    check("constant variance", variance, 0)

    # Largest operands, 32767 samples of 65535 and 32768 zeros in a full bin.
    # The exact variance is 32767 * 2^31, and the dividend needs 78 bits.
    total = 65535 * 32767
    squares = 65535 * 65535 * 32767
    _, sigma, variance = bin_statistics(total, squares, COUNT_LIMIT)
    check("wide variance", variance, 32767 << 31)
    check("wide sigma", sigma, 8388479)

    # First update takes the statistics, later ones blend by arithmetic shift
    fresh = pack_entry(0x123456, 0, 0x000100)
    check("first update", update_entry(fresh, 36, 440, 3, 3, 3, 1), pack_entry(12 << 8, 1, 418))
    old = pack_entry(20 << 8, 255, 1000)
    blended = update_entry(old, 36, 440, 3, 3, 2, 1)
    check("blend down", blended, pack_entry((20 << 8) - 256, 255, 1000 - 146))
    check("below min_count", update_entry(old, 36, 440, 3, 3, 3, 4) is None, True)

    # A wrong expected variance must be rejected
    _, _, variance = bin_statistics(36, 440, 3)
    if variance == 174763:
        failed += 1
        print("FAIL  wrong variance accepted")
    else:
        passed += 1
        print(f"pass  wrong variance 174763 rejected (model gives {variance})")

    print(f"{passed} passed, {failed} failed")
    return failed == 0


if __name__ == "__main__":
    sys.exit(0 if self_test() else 1)
