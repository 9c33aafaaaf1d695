--- a/tests/cases/make_vectors.py	2026-12-24 01:40:32.491936270 +0000
+++ b/tests/cases/make_vectors.py	2026-12-24 01:47:27.263795420 +0000
@@ -14,15 +14,15 @@
 sys.path.insert(0, str(ROOT))
 
 from model import latency  # noqa: E402
-from model.block import Apply, EchoPath, loop_response, run_block  # noqa: E402
-from model.canceller import PathSettings, Settings  # noqa: E402
+from model.block import METAL_REVISION, Apply, EchoPath, loop_response, run_block  # noqa: E402
+from model.canceller import PathSettings, Settings, update_groups  # noqa: E402
 from model.signals import carrier, power, tone  # noqa: E402
 
 GENERATOR = "tests/cases/make_vectors.py"
 BEFORE_RESET = 0xFFFF
 ECHO_SHIFT = 8
 RUNS = ("workload", "overload", "settings_midtraffic", "limits", "echo_near", "echo_far", "leakage",
-        "reset_midtraffic")
+        "reset_midtraffic", "saturation_hold")
 
 
 def package_value(name):
@@ -33,6 +33,14 @@
     return int(match.group(1))
 
 
+def package_revision():
+    text = (ROOT / "rtl" / "ics_pkg.sv").read_text()
+    match = re.search(r"parameter\s+logic\s*\[3:0\]\s*METAL_REVISION\s*=\s*4'h([0-9a-fA-F])\s*;", text)
+    if not match:
+        raise SystemExit("ics_pkg.sv has no METAL_REVISION")
+    return int(match.group(1), 16)
+
+
 def minimum_far_start():
     return latency.NEAR_OFFSET + 16
 
@@ -231,14 +239,15 @@
     lead_frames = 256
     lead_cycles = 8 * lead_frames
     lead_starts = start_cycles(rng)
-    full = [(2047 if v >= 0 else -2048) for v in carrier(rng, lead_cycles, 900)]
-    square = [(2047, 2047, -2048, -2048)[c % 4] for c in range(lead_cycles)]
-    lead = [
-        stream(full, lead_starts[0], lead_cycles),
-        stream(tone(lead_cycles, 2047, 1.0e6), lead_starts[1], lead_cycles),
-        stream(square, lead_starts[2], lead_cycles),
-        stream(tone(lead_cycles, 2047, -0.7e6), lead_starts[3], lead_cycles),
-    ]
+    # Adaptation holds while the residual is saturated, so steady full-scale
+    # traffic no longer drives the estimates that far. A square wave at fs/4
+    # whose phase flips every 32 frames does: the filters learn it between the
+    # flips, and the saturated residuals of a flip then reach them as
+    # references. The carrier is still drawn, so that the traffic after the
+    # reset stays as it was.
+    carrier(rng, lead_cycles, 900)
+    square = [(2047, 2047, -2048, -2048)[c % 4] * (1 if (c // 256) % 2 == 0 else -1) for c in range(lead_cycles)]
+    lead = [stream([max(-2048, min(2047, v)) for v in square], s, lead_cycles) for s in lead_starts]
 
     # traffic after the reset, which saturates nothing
     frames = 64
@@ -260,7 +269,90 @@
     # An estimate of 2^22 is twice the residual's 16-bit range after the shift by 6.
     if smallest[frame] < 1 << 22:
         raise SystemExit("reset_midtraffic: no frame ahead of the reset has every estimate beyond 2^22")
-    return frame, smallest[frame]
+    return frame, dict(smallest_estimate="2^%.1f" % math.log2(smallest[frame]))
+
+
+def run_saturation_hold(far_taps, rng):
+    # Noise with two bursts of a full-scale square wave at fs/4, which
+    # saturate the residual while the filters adapt. Path 0 adapts its near
+    # filter, path 1 its far filter, path 2 its near filter until the first
+    # apply and its far filter after it, and path 3 both with the largest
+    # step. The first apply falls in a frame in which path 2's residual
+    # saturates, ahead of a far frame. The second stops the filters of paths 0
+    # and 1 and lets them adapt on an fs/4 tone, so both coefficient-saturation
+    # bits are set by frames that are not held. The third stops adaptation, so
+    # the last frames show the taps that the run left.
+    frames = 248
+    cycles = 8 * frames
+    groups = len(update_groups(far_taps))
+    starts = start_cycles(rng)
+    square = [(2047, 2047, -2048, -2048)[c % 4] for c in range(cycles)]
+    steady = tone(cycles, 1800, 0.0)
+    burst_frames = list(range(50, 54)) + list(range(100, 108))
+    inputs = []
+    for p, s in enumerate(starts):
+        samples = carrier(rng, cycles, 400)
+        for c in range(cycles):
+            if c // 8 in burst_frames:
+                samples[c] = square[c]
+            elif p < 2 and c // 8 >= 128:
+                samples[c] = steady[c]
+        inputs.append(stream(samples, s, cycles))
+
+    low = minimum_far_start()
+    steps = [0x30, 0x03, 0x22, 0x00]
+    leaks = [0x44, 0x44, 0x33, 0x22]
+    initial = settings(2, low, [0x0D, 0x0E, 0x0D, 0x0F], steps, leaks)
+    clipped = run_block(frames, far_taps, inputs=inputs, settings=initial).paths[2].clipped
+    candidates = [a for a in range(16, 90) if clipped[a - 1] and (a + latency.APPLY_FRAMES) % groups != 0]
+    if not candidates:
+        raise SystemExit("saturation_hold: no frame ahead of the second burst saturates path 2's residual ahead of a far frame")
+    applies = [
+        Apply(candidates[0], settings(2, low, [0x0D, 0x0E, 0x0E, 0x0F], steps, leaks)),
+        Apply(136, settings(2, low, [0x01, 0x02, 0x0E, 0x0F], [0x00, 0x00, 0x22, 0x00], [0x00, 0x00, 0x33, 0x22])),
+        Apply(216, settings(2, low, [0x00, 0x00, 0x0C, 0x0C], steps, leaks)),
+    ]
+    return dict(frames=frames, inputs=inputs, initial=initial, applies=applies, lead=inputs,
+                reset_pick=held_reset_frame, check=check_holds)
+
+
+def held_frames(result, applies, initial, far_taps):
+    """Frames held by a saturated e(t - 2) that adapt bits would otherwise update, per filter."""
+    groups = len(update_groups(far_taps))
+    held = dict(near=0, far=0)
+    for p, path in enumerate(result.paths):
+        control = initial.paths[p].control
+        for t in range(2, len(path.clipped)):
+            for a in applies:
+                if t == a.frame + latency.APPLY_FRAMES and a.accepted:
+                    control = a.settings.paths[p].control
+            if path.clipped[t - 2]:
+                if t % groups == 0 and control & 1:
+                    held["near"] += 1
+                if t % groups != 0 and control & 2:
+                    held["far"] += 1
+    return held
+
+
+def check_holds(result, spec, far_taps):
+    held = held_frames(result, result.applies, spec["initial"], far_taps)
+    status = result.status()[:4]
+    if not held["near"] or not held["far"]:
+        raise SystemExit("saturation_hold: held frames near %d, far %d" % (held["near"], held["far"]))
+    if not any(b & 1 for b in status) or not any(b & 2 for b in status):
+        raise SystemExit("saturation_hold: the run sets no near or no far coefficient saturation (%s)" % status)
+    return dict(held_near=held["near"], held_far=held["far"])
+
+
+def held_reset_frame(lead, initial, far_taps):
+    """Frame of the reset in the second burst in which most paths have a hold pending (e(r - 2) or e(r - 1) saturated)."""
+    frames = len(lead[0]) // 8
+    result = run_block(frames, far_taps, inputs=lead, settings=initial)
+    pending = [sum(int(p.clipped[n - 2] or p.clipped[n - 1]) for p in result.paths) for n in range(frames)]
+    frame = max(range(100, 130), key=lambda n: (pending[n], -n))
+    if pending[frame] < 3:
+        raise SystemExit("saturation_hold: no frame of the second burst has a hold pending in three paths")
+    return frame, dict(paths_pending=pending[frame])
 
 
 # files
@@ -346,15 +438,17 @@
           [" ".join("%02x" % b for b in result.status())])
 
     summary = dict(status=" ".join("%02x" % b for b in result.status()), phases=[p.phase for p in result.paths])
+    if "check" in spec:
+        summary.update(spec["check"](result, spec, far_taps))
     if "lead" in spec:
-        frame, smallest = reset_frame(spec["lead"], spec["initial"], far_taps)
+        frame, note = spec.get("reset_pick", reset_frame)(spec["lead"], spec["initial"], far_taps)
         for p, words in enumerate(spec["lead"]):
             lines = [port_word(d, v) for d, v in words[:8 * (frame + 1)]]
             write(directory / ("lead%d.hex" % p),
                   header("ADC port of path %d per clk_conv cycle up to the mid-traffic reset in its last frame, {valid, data}" % p,
                          far_taps), lines)
         summary["reset_frame"] = frame
-        summary["smallest_estimate"] = "2^%.1f" % math.log2(smallest)
+        summary.update(note)
     if loop:
         echo = spec["echo"]
         words = [echo.shift, len(echo.taps)]
@@ -390,12 +484,15 @@
     if package_value("NEAR_OFFSET") != latency.NEAR_OFFSET:
         raise SystemExit("ics_pkg NEAR_OFFSET %d differs from NEAR_OFFSET %d in model/latency.py"
                          % (package_value("NEAR_OFFSET"), latency.NEAR_OFFSET))
+    if package_revision() != METAL_REVISION:
+        raise SystemExit("ics_pkg METAL_REVISION %d differs from METAL_REVISION %d in model/block.py"
+                         % (package_revision(), METAL_REVISION))
     out = pathlib.Path(args.out)
 
     builders = dict(workload=run_workload, overload=run_overload, settings_midtraffic=run_settings_midtraffic,
                     limits=run_limits, echo_near=lambda t, r: run_echo(t, r, "near"),
                     echo_far=lambda t, r: run_echo(t, r, "far"), leakage=run_leakage,
-                    reset_midtraffic=run_reset_midtraffic)
+                    reset_midtraffic=run_reset_midtraffic, saturation_hold=run_saturation_hold)
     for name in args.runs.split(","):
         rng = np.random.default_rng(100 + RUNS.index(name))
         summary = write_run(out / name, builders[name](far_taps, rng), far_taps)
