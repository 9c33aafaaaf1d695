diff -ruN a/model/block.py b/model/block.py
--- a/model/block.py	2026-12-24 01:40:32.470180059 +0000
+++ b/model/block.py	2026-12-24 01:41:36.882226523 +0000
@@ -9,6 +9,7 @@
 from .chain import Decimator, Interpolator
 
 PATHS = 4
+METAL_REVISION = 0x1   # bits 7:4 of T1
 
 
 @dataclass
@@ -30,6 +31,7 @@
     echo: list = field(default_factory=list)       # echo sum per cycle, loops only
     rx: list = field(default_factory=list)         # per frame
     residual: list = field(default_factory=list)   # e(n) per frame
+    clipped: list = field(default_factory=list)    # e(n) saturated, per frame
     forward: list = field(default_factory=list)    # u(n) per frame
     estimate: list = field(default_factory=list)   # acc_near(n) + acc_far(n) per frame, before the shift
     phase: int = None
@@ -135,6 +137,7 @@
         result.valid_gap = self.valid_gap
         result.status_byte = self.canceller.status_byte()
         result.estimate = list(self.canceller.estimates)
+        result.clipped = list(self.canceller.clipped)
         result.near = [tuple(w) for w in self.canceller.near]
         result.far = [tuple(w) for w in self.canceller.far]
         return result
@@ -159,7 +162,7 @@
         gaps = sum(int(p.valid_gap) << i for i, p in enumerate(self.paths))
         aligned = sum(int(p.phase is not None) << i for i, p in enumerate(self.paths))
         tail0 = (gaps << 4) | (int(self.refused_range) << 1)
-        return [p.status_byte for p in self.paths] + [tail0, aligned]
+        return [p.status_byte for p in self.paths] + [tail0, (METAL_REVISION << 4) | aligned]
 
 
 def run_block(frames, far_taps, inputs=None, carriers=None, echoes=None, applies=(), settings=None):
diff -ruN a/model/canceller.py b/model/canceller.py
--- a/model/canceller.py	2026-12-24 01:40:32.470236785 +0000
+++ b/model/canceller.py	2026-12-24 01:40:41.145029646 +0000
@@ -87,6 +87,7 @@
         self.delay_line = DelayLine()
         self.forward = []
         self.estimates = []
+        self.clipped = []
         self.residual_saturated = False
         self.near_coef_saturated = False
         self.far_coef_saturated = False
@@ -126,10 +127,13 @@
 
         # residual
         residual = []
+        clipped = False
         for value, acc in zip(rx, (acc_re, acc_im)):
             raw = value - round_shift(acc, 6)
-            self.residual_saturated |= is_saturated(raw, 16)
+            clipped |= is_saturated(raw, 16)
             residual.append(saturate(raw, 16))
+        self.residual_saturated |= clipped
+        self.clipped.append(clipped)
         e = tuple(residual)
         self.delay_line.write(n, e)
 
@@ -141,6 +145,12 @@
 
     def update(self, t, n, far_words, path):
         ud = latency.UPDATE_DELAY
+
+        # A frame whose e(n - UD) was saturated is held exactly as if both
+        # adapt bits were clear: no write, no step, no leak, no status.
+        if n - ud >= 0 and self.clipped[n - ud]:
+            return
+
         group = self.groups[t % len(self.groups)]
         rotation = t // len(self.groups)
         er, ei = (x10(v) for v in self.delay_line.read(n - ud))
diff -ruN a/tests/model/test_model.py b/tests/model/test_model.py
--- a/tests/model/test_model.py	2026-12-24 01:40:32.501164159 +0000
+++ b/tests/model/test_model.py	2026-12-24 01:46:03.641193888 +0000
@@ -1,6 +1,7 @@
 #!/usr/bin/env python3
 """Self-test of the reference model against properties of the specification."""
 
+import copy
 import math
 import pathlib
 import sys
@@ -158,6 +159,42 @@
     assert [a.accepted for a in result.applies] == [True, False]
 
 
+@test
+def saturated_residual_holds_the_frame():
+    # Twin cancellers from the same large taps: the first adapts in every
+    # frame, the second has both adapt bits clear in exactly the frames whose
+    # e(n - 2) saturated in the first. Taps, residuals and status must stay
+    # equal. A copy of the first that forgets that saturation shows what the
+    # held update would have done, and some of them would have saturated a
+    # coefficient.
+    rng = np.random.default_rng(11)
+    adapting = PathSettings(control=0x0F, step=0x00, leak=0x11)
+    cleared = PathSettings(control=0x0C, step=0x00, leak=0x11)
+    first = Canceller(16)
+    first.near = [[int(v) for v in rng.integers(-7000, 7001, size=2)] for _ in range(16)]
+    first.far = [[int(v) for v in rng.integers(-7000, 7001, size=2)] for _ in range(16)]
+    second = copy.deepcopy(first)
+    held = dict(near=0, far=0, saturating=0)
+    for n in range(160):
+        rx = tuple(int(v) for v in rng.integers(-12000, 12001, size=2))
+        hold = n >= latency.UPDATE_DELAY and first.clipped[n - latency.UPDATE_DELAY]
+        if hold:
+            held["near" if n % 2 == 0 else "far"] += 1
+            unheld = copy.deepcopy(first)
+            unheld.clipped[n - latency.UPDATE_DELAY] = False
+            unheld.frame(n, rx, 2, 30, adapting)
+        e1, u1 = first.frame(n, rx, 2, 30, adapting)
+        e2, u2 = second.frame(n, rx, 2, 30, cleared if hold else adapting)
+        if hold and unheld.status_byte() & ~first.status_byte() & 3:
+            held["saturating"] += 1
+        assert (e1, u1) == (e2, u2), (n, e1, e2)
+        assert first.near == second.near and first.far == second.far, n
+        assert first.status_byte() == second.status_byte(), (n, first.status_byte(), second.status_byte())
+    print("    held frames %s" % held)
+    assert held["near"] and held["far"] and held["saturating"], held
+    assert first.status_byte() & 4
+
+
 def echo_depth(frames, gain, mu):
     """Near-only canceller, one echo in the middle of the near window, depth over the last quarter."""
     target = latency.NEAR_OFFSET + 7
