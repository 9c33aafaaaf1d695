--- a/tests/cases/make_vectors.py	2026-12-24 02:24:03.280961496 +0000
+++ b/tests/cases/make_vectors.py	2026-12-24 02:46:53.520183611 +0000
@@ -14,15 +14,16 @@
 sys.path.insert(0, str(ROOT))
 
 from model import latency  # noqa: E402
-from model.block import Apply, EchoPath, loop_response, run_block  # noqa: E402
-from model.canceller import PathSettings, Settings  # noqa: E402
+from model.arith import round_shift  # noqa: E402
+from model.block import METAL_REVISION, Apply, EchoPath, loop_response, run_block  # noqa: E402
+from model.canceller import Canceller, PathSettings, Settings, update_groups  # noqa: E402
 from model.signals import carrier, power, tone  # noqa: E402
 
 GENERATOR = "tests/cases/make_vectors.py"
 BEFORE_RESET = 0xFFFF
 ECHO_SHIFT = 8
 RUNS = ("workload", "overload", "settings_midtraffic", "limits", "echo_near", "echo_far", "leakage",
-        "reset_midtraffic")
+        "reset_midtraffic", "saturation_hold")
 
 
 def package_value(name):
@@ -33,6 +34,14 @@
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
 
@@ -231,14 +240,15 @@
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
@@ -260,7 +270,181 @@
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
+    # saturates, ahead of a far frame. The second switches the filters of
+    # paths 0 and 1 off and lets them adapt on the full-scale square, whose
+    # residual then equals rx and is not saturated. Its parts sit at the
+    # clip of the error rounding in both signs, once the square's phase has
+    # flipped. The flip drives coefficients to the negative limit before the
+    # delayed references follow it. Both coefficient-saturation bits are set
+    # by frames that are not held. After a quiet stretch that empties the
+    # delay line, the third apply stops adaptation and switches every filter
+    # on, so weak noise shows the taps that the run left.
+    frames = 360
+    first_frames = 248
+    flip = 176
+    quiet = 224
+    stop = 288
+    cycles = 8 * frames
+    groups = len(update_groups(far_taps))
+    starts = start_cycles(rng)
+    square = [(2047, 2047, -2048, -2048)[c % 4] for c in range(cycles)]
+    burst_frames = list(range(50, 54)) + list(range(100, 108))
+
+    # The noise of the first 248 frames is drawn first, so it does not depend
+    # on the run's length.
+    noise = [carrier(rng, 8 * first_frames, 400) for _ in starts]
+    more = 8 * (frames - first_frames)
+    noise = [words + carrier(rng, more, 400) for words in noise]
+    inputs = []
+    for p, s in enumerate(starts):
+        samples = list(noise[p])
+        for c in range(cycles):
+            frame = c // 8
+            if frame in burst_frames:
+                samples[c] = square[c]
+            elif p >= 2 or frame < 128:
+                continue
+            elif frame < flip:
+                samples[c] = square[c]
+            elif frame < quiet:
+                samples[c] = square[(c + 2) % 4]
+            elif frame < stop:
+                samples[c] = 0
+            else:
+                samples[c] = int(round(noise[p][c] * 0.15))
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
+        Apply(stop, settings(2, low, [0x0C] * 4, steps, leaks)),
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
+def adapting_frames(result, applies, initial, far_taps):
+    """Per path, the frames t whose update runs (adapt bit of the frame's filter set, e(t - 2) not saturated)."""
+    groups = len(update_groups(far_taps))
+    frames = []
+    for p, path in enumerate(result.paths):
+        control = initial.paths[p].control
+        adapting = []
+        for t in range(2, len(path.clipped)):
+            for a in applies:
+                if t == a.frame + latency.APPLY_FRAMES and a.accepted:
+                    control = a.settings.paths[p].control
+            if not path.clipped[t - 2] and control & (1 if t % groups == 0 else 2):
+                adapting.append(t)
+        frames.append(adapting)
+    return frames
+
+
+def error_clips(result, applies, initial, far_taps):
+    """Per path, the parts and signs of e(t - 2) that reach the clip of x10 in a frame that adapts."""
+    clips = []
+    for path, adapting in zip(result.paths, adapting_frames(result, applies, initial, far_taps)):
+        reached = set()
+        for t in adapting:
+            for part, value in enumerate(path.residual[t - 2]):
+                if round_shift(value, 6) >= 512:
+                    reached.add(("re", "im")[part] + "+")
+                if round_shift(value, 6) <= -512:
+                    reached.add(("re", "im")[part] + "-")
+        clips.append(reached)
+    return clips
+
+
+def negative_coefficient_saturations(result, initial, far_taps):
+    """Per path, the frames in which an update saturates a tap part at the negative limit, from a replay of its canceller."""
+    low_limit = -(1 << 13)
+    found = []
+    for p, path in enumerate(result.paths):
+        canceller = Canceller(far_taps)
+        current = initial
+        frames = []
+        for n, rx in enumerate(path.rx):
+            for a in result.applies:
+                if n == a.frame + latency.APPLY_FRAMES and a.accepted:
+                    current = a.settings
+            before = [part for w in canceller.near + canceller.far for part in w]
+            canceller.near_coef_saturated = canceller.far_coef_saturated = False
+            e, _ = canceller.frame(n, rx, current.delay, current.far_start, current.paths[p])
+            if e != path.residual[n]:
+                raise SystemExit("saturation_hold: the replay of path %d differs from the run in frame %d" % (p, n))
+            after = [part for w in canceller.near + canceller.far for part in w]
+            moved = [new for old, new in zip(before, after) if new != old]
+            # A positive saturation leaves 8191 where no leak follows, and a
+            # frame with one is not counted.
+            saturated = canceller.near_coef_saturated or canceller.far_coef_saturated
+            if saturated and low_limit in moved and -low_limit - 1 not in moved:
+                frames.append(n)
+        found.append(frames)
+    return found
+
+
+def check_holds(result, spec, far_taps):
+    held = held_frames(result, result.applies, spec["initial"], far_taps)
+    status = result.status()[:4]
+    if not held["near"] or not held["far"]:
+        raise SystemExit("saturation_hold: held frames near %d, far %d" % (held["near"], held["far"]))
+    if not any(b & 1 for b in status) or not any(b & 2 for b in status):
+        raise SystemExit("saturation_hold: the run sets no near or no far coefficient saturation (%s)" % status)
+    clips = error_clips(result, result.applies, spec["initial"], far_taps)
+    for p in (0, 1):
+        if clips[p] != {"re+", "re-", "im+", "im-"}:
+            raise SystemExit("saturation_hold: path %d reaches the error clip only in %s" % (p, sorted(clips[p])))
+    negative = negative_coefficient_saturations(result, spec["initial"], far_taps)
+    if not any(negative):
+        raise SystemExit("saturation_hold: no update saturates a coefficient at the negative limit")
+    return dict(held_near=held["near"], held_far=held["far"], error_clips=[len(c) for c in clips],
+                negative_saturations=[len(f) for f in negative])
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
@@ -346,15 +530,17 @@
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
@@ -390,12 +576,15 @@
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
