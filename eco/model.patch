diff -ruN a/model/collector.py b/model/collector.py
--- a/model/collector.py
+++ b/model/collector.py
@@ -24,7 +24,7 @@
 UNARMED = 0x1
 LOST = 0x2
 SAMPLES = 0x3
-RESERVED = 0x4
+TAIL = 0x4
 FLAGS = 0x5
 
 MAP_WINDOW = 0x1000
@@ -304,6 +304,9 @@
             register = address & 0xF
             if register == OFFSET:
                 lane.offset = value & 0xFFFF
+            elif register == TAIL:
+                lane.tail_fraction = value & 0xFF
+                lane.tail_window = value >> 8 & 0xFF
             elif register == UNARMED:
                 lane.unarmed = 0
             elif register == LOST:
@@ -350,6 +353,8 @@
                 return lane.lost
             if register == SAMPLES:
                 return lane.samples
+            if register == TAIL:
+                return lane.tail_window << 8 | lane.tail_fraction
             if register == FLAGS:
                 return lane.flags
         return 0
diff -ruN a/model/gen_collector_cases.py b/model/gen_collector_cases.py
--- a/model/gen_collector_cases.py
+++ b/model/gen_collector_cases.py
@@ -8,7 +8,7 @@
 from pathlib import Path
 
 from .collector import (BLEND, C, CONTROL, HAZE_DROPS, INIT, INIT_HAZE, INIT_NOISE, K, LANES,
-                        MAP_WINDOW, MIN_COUNT, STATUS, FLAGS, LOST, OFFSET, RESERVED,
+                        MAP_WINDOW, MIN_COUNT, STATUS, FLAGS, LOST, OFFSET, TAIL,
                         SAMPLES, UNARMED,
                         Collector, lane_register, map_address)
 from .lane import GUARD_DEPTH, Timing, pack_entry, prepare_threshold
@@ -728,9 +728,10 @@
         s.read(address)
         s.write(address, rng.getrandbits(32) & width)
         s.read(address)
+    # Write only the unused bits of TAIL, so that the tail check stays off
     for lane in range(LANES):
-        s.write(lane_register(lane, RESERVED), 0xFFFFFFFF)
-        s.read(lane_register(lane, RESERVED))
+        s.write(lane_register(lane, TAIL), 0xFFFF0000)
+        s.read(lane_register(lane, TAIL))
     for address in (INIT, 0x00A, 0x00F, 0x016, 0x04F, 0x050, 0x800, 0xFFF):
         s.write(address, 0xFFFFFFFF)
         s.read(address)
@@ -775,7 +776,7 @@
     for address in [CONTROL, INIT, STATUS, C, BLEND, MIN_COUNT, INIT_HAZE, INIT_NOISE, HAZE_DROPS]:
         s.read(address)
     for lane in range(LANES):
-        for register in (OFFSET, UNARMED, LOST, SAMPLES, RESERVED, FLAGS):
+        for register in (OFFSET, UNARMED, LOST, SAMPLES, TAIL, FLAGS):
             s.read(lane_register(lane, register))
 
     # The first bin after reset closes none, so the first haze word after
diff -ruN a/model/gen_top_cases.py b/model/gen_top_cases.py
--- a/model/gen_top_cases.py
+++ b/model/gen_top_cases.py
@@ -7,7 +7,7 @@
 from model.top import (
     ANGLE_ZERO, BIN_LATENCY, BLEND, C, COLLECTOR_RESET_VALUES, COLLECTORS, CONTROL, FLAGS,
     HAZE_DROPS, HAZE_MISMATCH, HAZE_OVERFLOW, INIT, INIT_HAZE, INIT_NOISE, K, LANE_STATUS, LANES, LOST, MIN_COUNT,
-    OFFSET, READY_ALWAYS, READY_RANDOM, RECORD_COUNT, RECORD_DROPS, RESERVED, SAMPLES, SEGMENTS, STALL, STATUS,
+    OFFSET, READY_ALWAYS, READY_RANDOM, RECORD_COUNT, RECORD_DROPS, TAIL, SAMPLES, SEGMENTS, STALL, STATUS,
     UNARMED, CLOSE_DELAY, Case, EpochRule, TopModel, bin_of, collector_address, drive, event_word, expectations, lane_address,
     map_address,
 )
@@ -165,7 +165,7 @@
     for register in range(0x10):
         case.read(cycle, collector_address(collector, register), COLLECTOR_RESET_VALUES.get(register, 0))
     for lane in range(LANES):
-        for register in (OFFSET, UNARMED, LOST, SAMPLES, RESERVED, FLAGS):
+        for register in (OFFSET, UNARMED, LOST, SAMPLES, TAIL, FLAGS):
             case.read(cycle, collector_address(collector, register + 0x10 * lane), 0)
 
 
@@ -434,8 +434,8 @@
     for address in (0x0100, 0x0FFF, 0x5000, 0x7FFF, 0xC000, 0xFFFF, collector_address(1, 0x00A)):
         case.write(20, address, 0xFFFFFFFF)
         case.read(20, address, 0)
-    case.write(20, lane_address(6, RESERVED), 0xFFFFFFFF)
-    case.read(20, lane_address(6, RESERVED), 0)
+    case.write(20, lane_address(6, TAIL), 0xFFFF0000)
+    case.read(20, lane_address(6, TAIL), 0)
     case.write(20, ANGLE_ZERO, 0x1A2B)
     case.read(20, ANGLE_ZERO, 0x1A2B)
     case.write(20, ANGLE_ZERO, 0)
diff -ruN a/model/lane.py b/model/lane.py
--- a/model/lane.py
+++ b/model/lane.py
@@ -18,6 +18,7 @@
 FLAG_LATENCY = 5
 BOUNDARY_STAGE = 2
 COUNT_LIMIT = 0xFFFF
+TAIL_FRACTION_BITS = 8
 
 
 @dataclass(frozen=True)
@@ -65,6 +66,14 @@
     return threshold, haze >> 8
 
 
+# Fraction 0 puts the tail threshold on the detection threshold, which leaves
+# no residual between them and so turns the tail check off.
+def tail_threshold(threshold, fraction):
+    if fraction == 0:
+        return threshold
+    return (fraction * threshold) >> TAIL_FRACTION_BITS
+
+
 def bin_statistics(total, squares, count):
     # Mean and sigma of one bin, both UQ16.8
     mean = (total << 8) // count
@@ -110,14 +119,18 @@
     # Registers to their reset values, map kept
     def reset(self):
         self.offset = 0
+        self.tail_fraction = 0
+        self.tail_window = 0
         self.running = False
 
         self.armed = False
         self.threshold = 0
+        self.tail = 0
         self.haze = 0
 
         self.prepared_bin = 0
         self.prepared_threshold = 0
+        self.prepared_tail = 0
         self.prepared_haze = 0
         self.ready = False
 
@@ -140,6 +153,7 @@
         self.squares = 0
         self.count = 0
         self.crossings = deque()
+        self.window_end = None
         self.line = deque()
 
         self.unarmed = 0
@@ -186,7 +200,9 @@
             target = self.prepare_request[0]
             self.prepare_request = None
             threshold, haze = prepare_threshold(self.map[target], registers.k, registers.c)
-            self.job = Job("prepare", t, PREPARE_CYCLES, bin=target, threshold=threshold, haze=haze)
+            tail = tail_threshold(threshold, self.tail_fraction)
+            self.job = Job("prepare", t, PREPARE_CYCLES, bin=target, threshold=threshold, tail=tail,
+                           haze=haze)
             return
 
         if self.eligible(self.update_request, t) and self.result is None:
@@ -220,6 +236,7 @@
         if job.kind == "prepare":
             self.prepared_bin = data["bin"]
             self.prepared_threshold = data["threshold"]
+            self.prepared_tail = data["tail"]
             self.prepared_haze = data["haze"]
             self.ready = self.running
 
@@ -282,6 +299,7 @@
         self.armed = armed
         if armed:
             self.threshold = self.prepared_threshold
+            self.tail = self.prepared_tail
             self.haze = self.prepared_haze
         self.ready = False
         if self.running:
@@ -297,10 +315,21 @@
         crossing = valid and self.running and self.armed and residual > self.threshold
         excess = residual - self.threshold if crossing else 0
 
+        # A tail crossing excludes like a crossing but raises no flag. It only
+        # continues an unbroken run above TT that a crossing began at most R
+        # cycles before, so that noise alone never excludes anything.
+        counted = valid and self.running and self.armed
+        in_window = self.window_end is not None and cycle <= self.window_end
+        tail_crossing = counted and in_window and self.tail < residual <= self.threshold
+
         if valid and self.running:
             self.samples = (self.samples + 1) & 0xFFFFFFFF
         if crossing:
             self.flags = (self.flags + 1) & 0xFFFFFFFF
+            self.window_end = cycle + self.tail_window
+        elif counted and residual <= self.tail:
+            self.window_end = None
+        if crossing or tail_crossing:
             self.crossings.append(cycle)
 
         self.line.append((cycle, x, valid, marker))
@@ -383,6 +412,55 @@
     entry = pack_entry(100 << 8, 1, 1000 << 8)
     check("saturated threshold", prepare_threshold(entry, 0xFFFF, 0x0100)[0], 0xFFFF)
 
+    # Tail threshold, floored, and off at fraction 0
+    check("tail off", tail_threshold(400, 0), 400)
+    check("tail half", tail_threshold(400, 0x80), 200)
+    check("tail floor", tail_threshold(401, 0x80), 200)
+    check("tail largest", tail_threshold(0xFFFF, 0xFF), 0xFEFF)
+    check("tail of zero", tail_threshold(0, 0xFF), 0)
+
+    # Tail crossings exclude without a flag, only in the window after a crossing
+    lane = Lane()
+    lane.running = True
+    lane.tail_window = 48
+    lane.ready = True
+    lane.prepared_bin = 5
+    lane.prepared_threshold = 400
+    lane.prepared_tail = tail_threshold(400, 0x80)
+    lane.prepared_haze = 1000
+    lane.boundary(0, 5, 1)
+    check("tail before any crossing", lane.sample(10, 1201, True)[0], False)
+    check("tail before any crossing kept", lane.kept(10), True)
+    check("crossing", lane.sample(100, 1401, True)[1], 1)
+    lane.sample(120, 1300, False)
+    flag, excess = lane.sample(148, 1201, True)
+    check("tail sample not flagged", flag, False)
+    check("tail sample excess", excess, 0)
+    check("tail excludes", lane.kept(148 + GUARD_DEPTH), False)
+    check("tail guard ends", lane.kept(149 + GUARD_DEPTH), True)
+    check("tail after window", lane.sample(149, 1201, True)[0], False)
+    check("tail after window kept", lane.kept(149 + GUARD_DEPTH), True)
+    check("tail not flagged", lane.flags, 1)
+
+    # A counted sample at or below TT ends the run
+    lane.sample(200, 1401, True)
+    lane.sample(201, 1200, True)
+    lane.sample(202, 1300, True)
+    check("run broken kept", lane.kept(202 + GUARD_DEPTH), True)
+
+    # Window 0 and fraction 0 each turn the tail check off
+    lane.tail_window = 0
+    lane.sample(300, 1401, True)
+    lane.sample(301, 1300, True)
+    check("window 0 kept", lane.kept(301 + GUARD_DEPTH), True)
+    lane.tail_window = 48
+    lane.prepared_tail = tail_threshold(400, 0)
+    lane.ready = True
+    lane.boundary(400, 5, 1)
+    lane.sample(500, 1401, True)
+    lane.sample(510, 1400, True)
+    check("fraction 0 kept", lane.kept(510 + GUARD_DEPTH), True)
+
     # Mean 12 and variance 8/3 of the samples 10, 12 and 14
     mean, sigma, variance = bin_statistics(36, 440, 3)
     check("mean", mean, 12 << 8)
diff -ruN a/model/top.py b/model/top.py
--- a/model/top.py
+++ b/model/top.py
@@ -4,7 +4,7 @@
 from dataclasses import dataclass, field
 
 from model.lane import (BINS, GUARD_DEPTH, PREPARE_CYCLES, SKIPPED_UPDATE_CYCLES, UPDATE_CYCLES, pack_entry,
-                        prepare_threshold, update_entry)
+                        prepare_threshold, tail_threshold, update_entry)
 
 SEGMENTS = 16
 LANES = 4
@@ -63,7 +63,7 @@
 UNARMED = 0x011
 LOST = 0x012
 SAMPLES = 0x013
-RESERVED = 0x014
+TAIL = 0x014
 FLAGS = 0x015
 
 COLLECTOR_RESET_VALUES = {K: 0x0400, C: 0x0100, BLEND: 0x33, MIN_COUNT: 16}
@@ -339,14 +339,17 @@
         self.armed = False
         self.certain = True
         self.threshold = None
+        self.tail = None
         self.haze = None
         self.prepared = None
         self.prepared_threshold = None
+        self.prepared_tail = None
         self.prepared_haze = None
         self.ready_by = None
         self.sums = {}
         self.candidates = deque()
         self.crossings = deque()
+        self.window_end = None
         self.unarmed = 0
         self.lost = 0
         self.counts_known = True
@@ -493,9 +496,12 @@
         lane.prepared = bin_number
         if entry is None:
             lane.prepared_threshold = None
+            lane.prepared_tail = None
             lane.prepared_haze = None
         else:
             lane.prepared_threshold, lane.prepared_haze = prepare_threshold(entry, collector.value(K), collector.value(C))
+            fraction = collector.value(TAIL + 0x10 * (lane.segment % LANES)) & 0xFF
+            lane.prepared_tail = tail_threshold(lane.prepared_threshold, fraction)
 
     def boundary(self, number, new_bin):
         previous = self.last_bin
@@ -545,6 +551,7 @@
             elif not (lane.armed and lane.certain):
                 lane.counts_known = False
             lane.threshold = lane.prepared_threshold
+            lane.tail = lane.prepared_tail
             lane.haze = lane.prepared_haze
             self.bin_history.setdefault(lane.segment, {})[new_bin] = (lane.armed, lane.certain)
             self.prepare(lane, (new_bin + self.step) % BINS)
@@ -570,7 +577,15 @@
                 raise ModelError(f"{self.case.name}: segment {lane.segment} crosses at {number} in a bin whose arming is not certain")
             lane.crossings.append(number)
             self.flag_counts[lane.segment] += 1
+            collector = self.collectors[lane.segment // LANES]
+            lane.window_end = number + (collector.value(TAIL + 0x10 * (lane.segment % LANES)) >> 8 & 0xFF)
             return residual - lane.threshold
+        if residual <= lane.tail:
+            lane.window_end = None
+        elif lane.window_end is not None and number <= lane.window_end:
+            if not lane.certain:
+                raise ModelError(f"{self.case.name}: segment {lane.segment} crosses its tail threshold at {number} in a bin whose arming is not certain")
+            lane.crossings.append(number)
         return 0
 
     def close(self, number, closed_bin, length):
