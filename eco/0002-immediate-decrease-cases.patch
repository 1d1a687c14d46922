Cases of the ECO revision from the model with the immediate decrease, and the directed case immediate

--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,4 +1,4 @@
-"""Writes the testbench cases tests/cases/NAME.stim and NAME.exp from the reference model."""
+"""Writes the testbench cases tests/cases/NAME.stim and NAME.exp of the ECO revision from the reference model."""
 
 import argparse
 import os
@@ -10,11 +10,11 @@
 from collections import deque
 from dataclasses import replace
 
-from cce_model import (ALL_FLOWS, BARRIER, DECREASE, DEFAULT_SLICES, FIRST, GUARD, HALF_TIME, HOLD, INCREASE,
-                       LOCAL_FLOWS, OP_DRAIN, OP_END, OP_HOLD, OP_READ, OP_REPLY, OP_RESET, OP_SEND, OP_WRITE,
-                       RESET_BUS, RESET_CORE, RESET_CSR, TIME_MASK, WINDOW_MASK, ClassEntry, Record, Stim,
-                       decrease_factor, gradient, leading_one, process_reply, reciprocal, reply_word, run_case,
-                       send_word, write_exp, write_stim)
+from cce_model import (ALL_FLOWS, BARRIER, DECREASE, DECREASES, DEFAULT_SLICES, FIRST, GUARD, HALF_TIME, HOLD,
+                       INCREASE, LOCAL_FLOWS, OP_DRAIN, OP_END, OP_HOLD, OP_READ, OP_REPLY, OP_RESET, OP_SEND,
+                       OP_WRITE, RESET_BUS, RESET_CORE, RESET_CSR, TIME_MASK, WINDOW_MASK, ClassEntry, Record, Stim,
+                       clamp, decrease_factor, decrease_step, gradient, leading_one, process_reply, reciprocal,
+                       reply_word, run_case, send_word, write_exp, write_stim)
 
 CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
 
@@ -24,6 +24,9 @@
 # Cycles between the end of a drain and the next item
 DRAIN_MARGIN = 40
 
+# Every case is written for the revision with immediate decrease
+ECO = True
+
 # Register map
 ID, CONFIG, STATUS = 0x000, 0x001, 0x002
 
@@ -105,10 +108,10 @@
     def drain(self, cycle):
         return self._add(Stim(cycle, OP_DRAIN))
 
-    def simulate(self, eco=False):
+    def simulate(self, eco=ECO):
         return run_case(self.items + [Stim(0, OP_END)], self.num_slices, eco)
 
-    def finish(self, eco=False, abandoned=0):
+    def finish(self, eco=ECO, abandoned=0):
         """Runs the model, fills in the expected read data and checks that the case has one outcome."""
         self._add(Stim(0, OP_END))
         self.result = run_case(self.items, self.num_slices, eco)
@@ -189,7 +192,12 @@
         if rx is None:
             rx = self.record.tdec + GUARD_CLEAR + (self.noise.randrange(1 << 22) if self.noise else 0)
         rx &= TIME_MASK
-        record, result = process_reply(self.record, self.classes[class_index], delay, rx)
+        entry = self.classes[class_index]
+
+        # The immediate decrease comes ahead of every planned case but the first sample
+        if ECO and outcome != FIRST and delay > 2 * entry.target:
+            outcome = DECREASE
+        record, result = process_reply(self.record, entry, delay, rx, ECO)
         assert result == outcome, (self.flow, class_index, delay, result, outcome)
         self.record = record
         self.replies.append((class_index, delay, rx, dwell))
@@ -263,7 +271,7 @@
     walk = Walk(flow, {0: ClassEntry()})
     walk.add(0, 1500, FIRST)
     walk.add(0, 4000, DECREASE)
-    walk.add(0, 4200, GUARD, rx=(walk.record.tdec + 100) & TIME_MASK)
+    walk.add(0, 4050, GUARD, rx=(walk.record.tdec + 100) & TIME_MASK)
     walk.add(0, 1000, INCREASE)
     for _ in range(misses):
         walk.miss()
@@ -274,18 +282,20 @@
 # the smoothed delay to its own delay. A cut decreases by a factor below its cap, which the window
 # shows exactly. An edge reply has its gradient sum at the threshold or one below it, so a gradient
 # that is off by one either way changes a decrease into a hold or back. A floor decrease ends below
-# the window minimum.
+# the window minimum. In the ECO revision the gradient and the factor decide only for delays above the
+# target and at most twice the target, so every class but the lift has a target that leaves room for
+# its replies there. The edge walks lift the previous delay into the middle of that range first.
 LIFT = ClassEntry(target=HALF_TIME - 1, gain=0, a=0, beta=0, fmax=0, wmin=0x100000, gth=-1024, wmax=WINDOW_MASK)
-CUT = ClassEntry(target=0, gain=0, a=0, beta=0xFF, fmax=0xFF, wmin=1, gth=-1024, wmax=WINDOW_MASK)
-EDGE_ZERO = ClassEntry(target=0, gain=0, a=0, beta=0xFF, fmax=4, wmin=1, gth=0, wmax=WINDOW_MASK)
+CUT = ClassEntry(target=0x3FFFFF, gain=0, a=0, beta=0xFF, fmax=0xFF, wmin=1, gth=-1024, wmax=WINDOW_MASK)
+EDGE_ZERO = ClassEntry(target=0x3FFFFF, gain=0, a=0, beta=0xFF, fmax=4, wmin=1, gth=0, wmax=WINDOW_MASK)
 EDGE_HIGH = replace(EDGE_ZERO, gth=1000)
 EDGE_LOW = replace(EDGE_ZERO, gth=-1000)
-FLOOR = ClassEntry(target=0, gain=0, a=0, beta=0x80, fmax=0xFF, wmin=0xC0000, gth=-1024, wmax=WINDOW_MASK)
-HALVE = ClassEntry(target=0, gain=0, a=0, beta=0xFF, fmax=0x80, wmin=1, gth=-1024, wmax=WINDOW_MASK)
+FLOOR = ClassEntry(target=10000, gain=0, a=0, beta=0x80, fmax=0xFF, wmin=0xC0000, gth=-1024, wmax=WINDOW_MASK)
+HALVE = ClassEntry(target=50000, gain=0, a=0, beta=0xFF, fmax=0x80, wmin=1, gth=-1024, wmax=WINDOW_MASK)
 
 # A cut with a target and beta of mixed bits, whose cap of 224 and those of the two trims give 256 - fmax
 # every Booth digit pattern of the full decrease that a cap can
-CUT_TARGET = ClassEntry(target=0x1B5A5, gain=0, a=0, beta=0x9B, fmax=224, wmin=1, gth=-1024, wmax=WINDOW_MASK)
+CUT_TARGET = ClassEntry(target=0x3DA5A5, gain=0, a=0, beta=0x9B, fmax=224, wmin=1, gth=-1024, wmax=WINDOW_MASK)
 TRIMS = (replace(HALVE, fmax=254), replace(HALVE, fmax=248))
 
 
@@ -311,7 +321,7 @@
                     if residue % (1 << shift):
                         continue
                     excess = (residue >> shift) * inverse % (modulus >> shift)
-                    if modulus <= excess * step < (CUT_TARGET.fmax - 1) * modulus:
+                    if modulus <= excess * step < (CUT_TARGET.fmax - 1) * modulus and excess <= CUT_TARGET.target:
                         found[side].append((srtt, excess))
                         mantissas.add(mantissa)
                         break
@@ -362,11 +372,19 @@
     delay = gradient_delay(walk.record, value, highest)
     if delay is None:
         return False
-    threshold = walk.classes[edge].gth
-    walk.add(edge, delay, HOLD if setter + value < threshold else DECREASE)
+    entry = walk.classes[edge]
+    if delay <= entry.target:
+        walk.add(edge, delay, INCREASE)
+    else:
+        walk.add(edge, delay, HOLD if setter + value < entry.gth else DECREASE)
     return True
 
 
+def lift_previous(walk, lift):
+    """A lift to the middle of the edge classes' range of delays, which leaves the base delay as it is."""
+    walk.add(lift, 3 * EDGE_ZERO.target // 2, INCREASE)
+
+
 def add_cut(walk, lift, cut, srtt, highest=False, factor=200):
     """A lift to the smoothed delay srtt, then a cut whose factor is factor or the nearest below it, at
     the smallest (or largest) delay that gives that factor."""
@@ -376,7 +394,7 @@
     def scaled(delay):
         return decrease_factor(delay - entry.target, entry.beta, srtt, entry.fmax)
 
-    low, high = entry.target + 1, HALF_TIME - 1
+    low, high = entry.target + 1, min(HALF_TIME - 1, 2 * entry.target)
     delay = first_reaching(scaled, factor, low, high)
     if delay > high or (scaled(delay) > factor and delay > low):
         delay -= 1
@@ -391,7 +409,8 @@
 def settle(walk, lift, cut, delay):
     """A second lift at the same delay when the gradients would hold the cut, since it leaves the
     previous gradient at 0."""
-    _, outcome = process_reply(walk.record, walk.classes[cut], delay, (walk.record.tdec + GUARD_CLEAR) & TIME_MASK)
+    _, outcome = process_reply(walk.record, walk.classes[cut], delay, (walk.record.tdec + GUARD_CLEAR) & TIME_MASK,
+                               ECO)
     if outcome == HOLD:
         walk.add(lift, walk.record.prev, INCREASE)
 
@@ -510,13 +529,15 @@
         cycle += 120
 
     # In every slice a walk of lift and edge pairs five cycles apart, so that each edge reply takes its
-    # record, and the gradient that decides it, from the forwarding register
+    # record, and the gradient that decides it, from the forwarding register. The edge replies lie near
+    # 3000, and a target of 2000 keeps them at or below twice the target, where the gradient still decides.
     lift, edge = 1, 2
+    edge_entry = replace(EDGE_ZERO, target=2000)
     case.write_class(cycle, lift, LIFT, spacing=110)
-    cycle = case.write_class(cycle + 440, edge, EDGE_ZERO, spacing=110) + 200
+    cycle = case.write_class(cycle + 440, edge, edge_entry, spacing=110) + 200
     walks = []
     for slice_index in range(case.num_slices):
-        walk = Walk(flow_of(slice_index, 90), {lift: LIFT, edge: EDGE_ZERO})
+        walk = Walk(flow_of(slice_index, 90), {lift: LIFT, edge: edge_entry})
         walk.add(lift, 3000, FIRST)
         for setter, value in ZERO_EDGES:
             assert add_edge(walk, lift, edge, setter, value, highest=value < 0)
@@ -824,6 +845,7 @@
         for mantissa in range(128):
             walk = new_walk()
             walk.add(lift, (128 + mantissa) << (1 + mantissa % 11), FIRST)
+            lift_previous(walk, lift)
             add_edge(walk, lift, edge_high, 0, 1000)
             add_edge(walk, lift, edge_high, 0, 999, highest=True)
             if mantissa % 4 == 0:
@@ -833,6 +855,7 @@
         # A base delay of 1, where a gradient step is 255 units
         walk = new_walk()
         walk.add(lift, 1, FIRST)
+        lift_previous(walk, lift)
         for setter, value in ((255, -255), (1023, -1024), (0, 0), (-255, 255)):
             add_edge(walk, lift, edge_zero, setter, value, highest=value < 0)
 
@@ -841,6 +864,7 @@
         for position in range(1, 20):
             walk = new_walk()
             walk.add(lift, (1 << position) | case.random.randrange(1 << position), FIRST)
+            lift_previous(walk, lift)
             for setter, value in ZERO_EDGES:
                 add_edge(walk, lift, edge_zero, setter, value, highest=value < 0)
             add_edge(walk, lift, edge_high, 0, 1000)
@@ -852,11 +876,11 @@
         # one that stays above it
         walk = new_walk()
         walk.add(lift, 5000, FIRST)
-        for delay in (5000, 20000):
+        for delay, srtt in ((FLOOR.target + 5000, 5000), (FLOOR.target + 10000, 20000)):
             record = walk.add(floor, delay, DECREASE)
             assert record.win == FLOOR.wmin
-            walk.add(lift, delay, INCREASE)
-        record = walk.add(floor, 2500, DECREASE)
+            walk.add(lift, srtt, INCREASE)
+        record = walk.add(floor, FLOOR.target + 2500, DECREASE)
         assert record.win > FLOOR.wmin
 
         # A cut to 4096 W and twelve halvings give the small window W exactly. A guard hold there must
@@ -868,9 +892,9 @@
             add_cut(walk, lift, cut, 100000, factor=256 - window)
             assert walk.record.win == 4096 * window
             for _ in range(12):
-                walk.add(halve, 100000, DECREASE)
+                walk.add(halve, 2 * HALVE.target + 1, DECREASE)
             assert walk.record.win == window
-            walk.add(halve, 100000, GUARD, rx=(walk.record.tdec + 1) & TIME_MASK)
+            walk.add(halve, 2 * HALVE.target, GUARD, rx=(walk.record.tdec + 1) & TIME_MASK)
             walk.add(index, 100000, INCREASE)
 
         # Cuts above a target, with smoothed delays at random leading-one positions from 8 to 20
@@ -981,6 +1005,160 @@
     return case
 
 
+# Immediate decrease
+
+# Classes of the immediate walks, each with its own target, so that the compare of the delay with twice
+# the target meets other bits. A gradient threshold of 1023 holds nearly every reply that the immediate
+# decrease does not take, and the guard class has a threshold of -1024, which leaves the guard to decide.
+IMMEDIATE_HOLD = ClassEntry(target=0x0D2B, gain=1, a=0x0800, beta=0x40, fmax=0x50, wmin=2, gth=1023, wmax=WINDOW_MASK)
+IMMEDIATE_GUARD = ClassEntry(target=0x1A5B, gain=2, a=0x0400, beta=0x60, fmax=0x90, wmin=1, gth=-1024,
+                             wmax=WINDOW_MASK)
+IMMEDIATE_CLASSES = {
+    "lift": LIFT,
+    "hold": IMMEDIATE_HOLD,
+    "guard": IMMEDIATE_GUARD,
+    "none": replace(IMMEDIATE_HOLD, target=0x0077, fmax=0),
+    "all": replace(IMMEDIATE_HOLD, target=0x2C3D, fmax=0xFF, wmin=1),
+    "floor": replace(IMMEDIATE_HOLD, target=0x0531, fmax=0xC0, wmin=0x30000),
+    "ceiling": replace(IMMEDIATE_HOLD, target=0x0A96, fmax=0x10, wmax=0x50000),
+    "inverted": replace(IMMEDIATE_HOLD, target=0x14E2, fmax=0x30, wmin=0x2000, wmax=0x1000),
+    "top": replace(IMMEDIATE_HOLD, target=0x3FFFFF),
+    "beyond": replace(IMMEDIATE_HOLD, target=0x400000),
+    "zero": replace(IMMEDIATE_HOLD, target=0, fmax=0x20),
+}
+
+
+def add_deciding(walk, class_index, delay, rx):
+    """A reply whose outcome is compared with the base revision's on the same record. Above twice the
+    target it must be an immediate decrease with another result than the base revision's, and at or below
+    it both revisions must agree. Returns the base revision's outcome."""
+    entry = walk.classes[class_index]
+    before = walk.record
+    rx &= TIME_MASK
+    base_record, base_outcome = process_reply(before, entry, delay, rx)
+    record, outcome = process_reply(before, entry, delay, rx, ECO)
+    if delay > 2 * entry.target:
+        assert outcome == DECREASE and record.tdec == rx
+        assert record.win == clamp(before.win - decrease_step(before.win, entry.fmax), entry)
+        assert (base_outcome, base_record) != (outcome, record)
+    else:
+        assert (base_outcome, base_record) == (outcome, record)
+    walk.add(class_index, delay, outcome, rx=rx)
+    return base_outcome
+
+
+def immediate_walk(flow, classes, noise):
+    """Every edge of the immediate decrease in one flow. Returns the walk and the positions of replies
+    that follow the previous one at the five-cycle spacing."""
+    entries = {index: IMMEDIATE_CLASSES[name] for name, index in classes.items()}
+    walk = Walk(flow, entries, noise)
+    quick = set()
+
+    def later():
+        return walk.record.tdec + GUARD_CLEAR + noise.randrange(1 << 22)
+
+    def lift(delay):
+        walk.add(classes["lift"], delay, INCREASE, rx=later())
+        walk.add(classes["lift"], delay, INCREASE, rx=later())
+
+    # The first sample wins over a delay above twice the target
+    hold = IMMEDIATE_HOLD
+    record = walk.add(classes["hold"], 2 * hold.target + 1, FIRST, rx=later())
+    assert record.win == hold.wmin and record.tdec == 0
+
+    # Gradient holds at twice the target and below, and just above it a decrease at fmax
+    for name in ("hold", "top", "floor", "ceiling", "inverted", "none", "all"):
+        edge = IMMEDIATE_CLASSES[name].target * 2
+        for delay in (edge + 1, edge, edge - 1):
+            lift(edge)
+            base_outcome = add_deciding(walk, classes[name], delay, later())
+            assert base_outcome == HOLD, (name, delay, base_outcome)
+    lift(0x7FFFFE)
+    assert add_deciding(walk, classes["beyond"], 0x7FFFFF, later()) == HOLD
+
+    # Clamps: fmax 255 down to the minimum of 1, a minimum above the result, a maximum below it and an
+    # inverted pair
+    lift(2 * IMMEDIATE_CLASSES["all"].target)
+    for _ in range(4):
+        add_deciding(walk, classes["all"], 2 * IMMEDIATE_CLASSES["all"].target + 1, later())
+    assert walk.record.win == 1
+    for name, windows in (("floor", (0x40000, 0x30000)), ("ceiling", (0x50000, 0x4B000)), ("inverted", (0x2000,))):
+        entry = IMMEDIATE_CLASSES[name]
+        lift(2 * entry.target)
+        for window in windows:
+            add_deciding(walk, classes[name], 2 * entry.target + 1, later())
+            assert walk.record.win == window, (name, walk.record.win)
+
+    # The guard at twice the target and below, and just above it a decrease that overrides the guard
+    guard = IMMEDIATE_GUARD
+    edge = 2 * guard.target
+    lift(edge)
+    assert add_deciding(walk, classes["guard"], edge + 1, walk.record.tdec + 1) == GUARD
+    assert add_deciding(walk, classes["guard"], edge, walk.record.tdec + 2) == GUARD
+    assert add_deciding(walk, classes["guard"], edge - 1, walk.record.tdec + 3) == GUARD
+    assert add_deciding(walk, classes["guard"], edge, walk.record.tdec + walk.record.srtt) == DECREASE
+
+    # Five cycles after an immediate decrease, a reply that only the new decrease time guards
+    lift(edge)
+    assert add_deciding(walk, classes["guard"], edge + 1, later()) == DECREASE
+    quick.add(len(walk.replies))
+    assert add_deciding(walk, classes["guard"], edge, walk.record.tdec + 1) == GUARD
+
+    # The same after a decrease at fmax 0, which keeps the window
+    lift(2 * IMMEDIATE_CLASSES["none"].target)
+    window = walk.record.win
+    assert add_deciding(walk, classes["none"], 2 * IMMEDIATE_CLASSES["none"].target + 1, later()) == HOLD
+    assert walk.record.win == window
+    quick.add(len(walk.replies))
+    assert add_deciding(walk, classes["guard"], edge, walk.record.tdec + 1) == GUARD
+
+    # Across the timestamp wrap: a decrease just before it, an immediate decrease under its guard, and
+    # guard and decrease after the wrap
+    lift(edge)
+    assert add_deciding(walk, classes["guard"], edge, 0xFFFF00 - noise.randrange(0x100)) == DECREASE
+    assert add_deciding(walk, classes["guard"], edge + 1, 0xFFFFF0) == GUARD
+    assert add_deciding(walk, classes["guard"], edge, 0x000010) == GUARD
+    assert add_deciding(walk, classes["guard"], edge, 0xFFFFF0 + walk.record.srtt) == DECREASE
+
+    # A target of 0, where a delay of 1 is above twice the target
+    lift(1)
+    assert add_deciding(walk, classes["zero"], 1, later()) == HOLD
+    return walk, quick
+
+
+def build_immediate():
+    """Edges of the immediate decrease in every slice: delays at twice the target and one either side, a
+    gradient hold and a guard that it overrides, a first sample above it, fmax at 0 and 255, the clamps,
+    the timestamp wrap and the decrease counters."""
+    case = Case("immediate", seed=14, timed=True)
+    classes = {name: index for index, name in enumerate(IMMEDIATE_CLASSES, start=1)}
+    cycle = FIRST_CYCLE
+    for name, index in classes.items():
+        cycle = case.write_class(cycle, index, IMMEDIATE_CLASSES[name], spacing=110)
+
+    walks = []
+    events = []
+    start = cycle + 200
+    for slice_index in range(case.num_slices):
+        walk, quick = immediate_walk(flow_of(slice_index, 70 + 11 * slice_index), classes, case.random)
+        walks.append(walk)
+        reply_cycle = start + slice_index // 2
+        for position in range(len(walk.replies)):
+            reply_cycle += 5 if position in quick else 40
+            emit_reply(case, events, walk, position, reply_cycle, slice_index & 1, lead=20)
+        cycle = max(cycle, reply_cycle)
+    case.items = sorted_by_cycle(events) + case.items
+    read_all_counters(case, cycle + 300)
+    case.finish()
+    check_walks(case, walks)
+
+    # Each slice counts every decrease of its walk, immediate or not
+    for slice_index, walk in enumerate(walks):
+        planned = sum(update.outcome == DECREASE for update in case.result.updates if update.flow == walk.flow)
+        assert case.result.engines[0].slices[slice_index].counters[DECREASES] == planned >= 20, planned
+    return case
+
+
 # Class table and registers
 
 def build_classes():
@@ -1304,6 +1482,7 @@
     "ring": build_ring,
     "order": build_order,
     "delay": build_delay,
+    "immediate": build_immediate,
     "classes": build_classes,
     "backpressure": build_backpressure,
     "reset_core": build_reset_core,
