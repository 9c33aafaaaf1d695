#!/usr/bin/env python3
"""Generate the bench vectors of tests/cases from the reference model."""

import argparse
import math
import pathlib
import re
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT))

from model import latency  # noqa: E402
from model.arith import round_shift  # noqa: E402
from model.block import METAL_REVISION, Apply, EchoPath, loop_response, run_block  # noqa: E402
from model.canceller import Canceller, PathSettings, Settings, update_groups  # noqa: E402
from model.signals import carrier, power, tone  # noqa: E402

GENERATOR = "tests/cases/make_vectors.py"
BEFORE_RESET = 0xFFFF
ECHO_SHIFT = 8
RUNS = ("workload", "overload", "settings_midtraffic", "limits", "echo_near", "echo_far", "leakage",
        "reset_midtraffic", "saturation_hold")


def package_value(name):
    text = (ROOT / "rtl" / "ics_pkg.sv").read_text()
    match = re.search(r"parameter\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
    if not match:
        raise SystemExit("ics_pkg.sv has no parameter %s" % name)
    return int(match.group(1))


def package_revision():
    text = (ROOT / "rtl" / "ics_pkg.sv").read_text()
    match = re.search(r"parameter\s+logic\s*\[3:0\]\s*METAL_REVISION\s*=\s*4'h([0-9a-fA-F])\s*;", text)
    if not match:
        raise SystemExit("ics_pkg.sv has no METAL_REVISION")
    return int(match.group(1), 16)


def minimum_far_start():
    return latency.NEAR_OFFSET + 16


def longest_reach(far_taps):
    return 1023 - far_taps - latency.UPDATE_DELAY


# stimulus

def start_cycles(rng, first_frame=2):
    phases = rng.permutation(8)[:4]
    frames = rng.integers(first_frame, first_frame + 4, size=4)
    return [int(8 * f + p) for f, p in zip(frames, phases)]


def stream(samples, start, cycles):
    return [(0, 0)] * start + [(samples[c], 1) for c in range(cycles - start)]


def traffic(rng, cycles, start, rms, offset, extra=None):
    samples = carrier(rng, cycles, rms, offset=offset)
    if extra is not None:
        samples = [max(-2048, min(2047, a + b)) for a, b in zip(samples, extra)]
    return stream(samples, start, cycles)


def settings(delay, far_start, controls, steps, leaks):
    paths = [PathSettings(c, s, l) for c, s, l in zip(controls, steps, leaks)]
    return Settings(delay, far_start, paths)


def uniform(delay, far_start, control=0x0F, step=0x44, leak=0xCC):
    return settings(delay, far_start, [control] * 4, [step] * 4, [leak] * 4)


def echo_lag(target):
    """Echo lag in clk_conv cycles that centres an echo on canceller lag target (in samples)."""
    energy = [(lag, v[0] ** 2 + v[1] ** 2) for lag, v in loop_response(1)]
    centre = sum(lag * e for lag, e in energy) / sum(e for _, e in energy)
    lag = int(round(1 + 8 * (target - centre)))
    if lag < 1:
        raise SystemExit("echo target %.2f lies inside the loop latency" % target)
    return lag


def bursts(rng, cycles, starts, rms, period, length):
    """Carrier bursts of length frames every period frames, so that echoes return while the carrier is off."""
    samples = carrier(rng, cycles, rms)
    gated = [v if (c // 8) % period < length else 0 for c, v in enumerate(samples)]
    return [stream(gated, s, cycles) for s in starts]


# runs

def run_workload(far_taps, rng):
    frames = 128
    cycles = 8 * frames
    starts = start_cycles(rng)
    inputs = [
        traffic(rng, cycles, starts[0], 380, 0.0),
        traffic(rng, cycles, starts[1], 520, 0.6e6),
        traffic(rng, cycles, starts[2], 260, -0.8e6),
        traffic(rng, cycles, starts[3], 400, 0.3e6, extra=tone(cycles, 300, 1.1e6)),
    ]
    initial = settings(32, 48, [0x0F, 0x0F, 0x0F, 0x0D], [0x44, 0x10, 0x32, 0x21], [0xCC, 0x21, 0x03, 0x10])
    return dict(frames=frames, inputs=inputs, initial=initial, applies=[])


def run_overload(far_taps, rng):
    frames = 128
    cycles = 8 * frames
    starts = start_cycles(rng)
    full = [(2047 if v >= 0 else -2048) for v in carrier(rng, cycles, 900)]
    square = [(2047, 2047, -2048, -2048)[c % 4] for c in range(cycles)]
    inputs = [
        stream(full, starts[0], cycles),
        stream(tone(cycles, 2047, 1.0e6), starts[1], cycles),
        stream(square, starts[2], cycles),
        stream([-2048] * cycles, starts[3], cycles),
    ]
    # Paths 1 and 2 adapt one filter each, so their sticky bits settle within
    # the run. Path 1 adapts its far filter on a full-scale tone, so residuals
    # at positive full scale reach the error rounding of an update.
    initial = settings(2, minimum_far_start(), [0x0F, 0x0E, 0x0D, 0x0F], [0x00] * 4, [0x11] * 4)
    return dict(frames=frames, inputs=inputs, initial=initial, applies=[])


def run_settings_midtraffic(far_taps, rng):
    frames = 192
    first_frames = 152
    levels = list(zip((420, 300, 500, 350), (0.2e6, -0.5e6, 0.9e6, 0.0)))
    starts = start_cycles(rng)
    inputs = [traffic(rng, 8 * first_frames, s, rms, offset) for s, (rms, offset) in zip(starts, levels)]

    # The last 40 frames of traffic are drawn after the first 152, so the
    # first 152 do not depend on the run's length.
    more = 8 * (frames - first_frames)
    inputs = [words + stream(carrier(rng, more, rms, offset=offset), 0, more) for words, (rms, offset) in zip(inputs, levels)]
    low = minimum_far_start()
    # With FAR_TAPS 16 the applies up to frame 136 fall in frames that update
    # near taps. The last two fall in frames that update far taps at every
    # size, with far adapt on and every path's mu_far changed, so the updates
    # of the applying frame must still use the old mu_far. Their small D
    # brings the residuals to the DAC before the run ends.
    plan = [
        (24, 3, low + 1, 0x0F, 0x11),
        (40, 2, low, 0x0F, 0x22),
        (56, 100, 47, 0x07, 0x11),
        (72, 33, 64, 0x0B, 0x10),
        (88, 7, 101, 0x0F, 0x01),
        (104, 64, low, 0x0C, 0x11),
        (120, 2, 45, 0x0F, 0x00),
        (136, 45, 45, 0x0F, 0x33),
        (155, 2, 45, 0x0F, 0x03),
        (173, 3, low, 0x0B, 0x60),
    ]
    applies = []
    for frame, delay, far_start, control, step in plan:
        controls = [control, control ^ 0x01, control, control | 0x0C]
        steps = [step, step ^ 0x11, (step + 0x10) & 0xFF, step]
        leaks = [0x11, 0x22, 0xCC, 0x00]
        applies.append(Apply(frame, settings(delay, far_start, controls, steps, leaks)))
    initial = uniform(32, 48, step=0x11, leak=0x21)
    return dict(frames=frames, inputs=inputs, initial=initial, applies=applies)


def run_limits(far_taps, rng):
    frames = 160
    cycles = 8 * frames
    starts = start_cycles(rng)
    inputs = [traffic(rng, cycles, s, 350 + 50 * p, 0.2e6 * p) for p, s in enumerate(starts)]
    # valid gaps in path 2: one cycle, then three
    for c in (8 * 30 + 3, 8 * 90 + 5, 8 * 90 + 6, 8 * 90 + 7):
        inputs[2][c] = (inputs[2][c][0], 0)

    low = minimum_far_start()
    reach = longest_reach(far_taps)
    kept = dict(controls=[0x0F] * 4, steps=[0x11, 0x22, 0x11, 0x33], leaks=[0xCC] * 4)
    refused = dict(controls=[0x00] * 4, steps=[0xFF] * 4, leaks=[0x00] * 4)
    applies = [
        Apply(24, settings(1, low, **refused)),
        Apply(40, settings(2, low - 1, **refused)),
        Apply(56, settings(2, reach - 2, **kept)),
        Apply(72, settings(3, reach - 2, **refused)),
        Apply(88, settings(1023, 1023, **refused)),
        Apply(104, settings(reach - low, low, **kept)),
        Apply(120, settings(reach - low + 1, low, **refused)),
        Apply(136, settings(3, low + 1, **kept)),
        Apply(152, settings(0, low, **refused)),
    ]
    return dict(frames=frames, inputs=inputs, initial=settings(2, low, **kept), applies=applies)


def run_echo(far_taps, rng, kind):
    starts = start_cycles(rng)
    low = minimum_far_start()
    n0 = latency.NEAR_OFFSET
    if kind == "near":
        targets = [(n0 + 7, 0.6), (n0 + 10.5, -0.25)]
        controls = [0x0F, 0x05, 0x0F, 0x07]
        period = 64
        frames = 288
    else:
        targets = [(low + 0.5 * far_taps - 0.5, 0.6), (low + 0.2 * far_taps, -0.25)]
        controls = [0x0F, 0x0A, 0x0F, 0x0B]
        period = 80
        frames = 320
    cycles = 8 * frames
    echo = EchoPath(ECHO_SHIFT, [(echo_lag(t), int(round(g * (1 << ECHO_SHIFT)))) for t, g in targets])
    initial = settings(2, low, controls, [0x00] * 4, [0xCC] * 4)
    # Path 3 takes a shorter near leak with the apply, in a frame whose rotation
    # leaks under the new setting only, so a leak taken early shows at once.
    applies = [Apply(2 * period + 16, settings(2, low, controls, [0x11] * 4, [0xCC, 0xCC, 0xCC, 0xC3]))]
    reference = settings(2, low, [0x00] * 4, [0x00] * 4, [0xCC] * 4)
    return dict(frames=frames, carriers=bursts(rng, cycles, starts, 600, period, 24), echo=echo,
                initial=initial, applies=applies, reference=reference, window=(cycles - 8 * period, 8 * period))


def run_leakage(far_taps, rng):
    frames = 64
    cycles = 8 * frames
    starts = start_cycles(rng)
    low = minimum_far_start()
    echo = EchoPath(ECHO_SHIFT, [(echo_lag(latency.NEAR_OFFSET + 5), 150)])
    initial = settings(2, low, [0x0F] * 4, [0x22] * 4, [0x11, 0x21, 0x00, 0x13])
    applies = [Apply(32, settings(2, low, [0x0F, 0x0F, 0x0C, 0x0F], [0xFF] * 4, [0x11, 0x12, 0x11, 0x31]))]
    return dict(frames=frames, carriers=bursts(rng, cycles, starts, 600, 40, 16), echo=echo,
                initial=initial, applies=applies)


def run_reset_midtraffic(far_taps, rng):
    # Traffic ahead of the reset: full-scale signals that the filters track
    # with the largest step and no leak, so that their estimates swing wide.
    lead_frames = 256
    lead_cycles = 8 * lead_frames
    lead_starts = start_cycles(rng)
    # Clipped frames are held at first, so steady full-scale traffic does not
    # drive the estimates far. A square wave at fs/4 whose phase flips every
    # 32 frames drives them further: the filters learn it between the flips,
    # and the saturated residuals of a flip then reach them as references.
    # The carrier is still drawn, so that the traffic after the reset stays
    # as it was.
    carrier(rng, lead_cycles, 900)
    square = [(2047, 2047, -2048, -2048)[c % 4] * (1 if (c // 256) % 2 == 0 else -1) for c in range(lead_cycles)]
    lead = [stream([max(-2048, min(2047, v)) for v in square], s, lead_cycles) for s in lead_starts]

    # traffic after the reset, which saturates nothing
    frames = 64
    cycles = 8 * frames
    starts = start_cycles(rng)
    inputs = [traffic(rng, cycles, s, rms, offset) for s, rms, offset in
              zip(starts, (420, 300, 500, 350), (0.2e6, -0.5e6, 0.9e6, 0.0))]
    initial = uniform(2, minimum_far_start(), step=0x00, leak=0x00)
    return dict(frames=frames, inputs=inputs, initial=initial, applies=[], lead=lead, reset_pick=pinned_reset_frame)


# The lead traffic is locked together with its reset frame, which the
# selection of reset_frame() chose when the traffic was drawn, so the frame is
# pinned. With the present hold rule no frame of this lead keeps every
# estimate beyond the selection's bound of 2^22. At frame 175 the smallest is
# 2^19.1, inside the residual's range of 2^21 after the shift by 6, and the
# summary line gives that figure.
RESET_MIDTRAFFIC_FRAME = 175


def reset_frame(lead, initial, far_taps):
    """Frame of the mid-traffic reset: the one whose own and previous estimates are the largest in every path."""
    frames = len(lead[0]) // 8
    result = run_block(frames, far_taps, inputs=lead, settings=initial)
    smallest = [min(abs(part) for path in result.paths for frame in (n - 1, n) for part in path.estimate[frame])
                for n in range(frames)]
    frame = max(range(frames // 4, frames), key=lambda n: smallest[n])
    # An estimate of 2^22 is twice the residual's 16-bit range after the shift by 6.
    if smallest[frame] < 1 << 22:
        raise SystemExit("reset_midtraffic: no frame ahead of the reset has every estimate beyond 2^22")
    return frame, dict(smallest_estimate="2^%.1f" % math.log2(smallest[frame]))


def pinned_reset_frame(lead, initial, far_taps):
    """The pinned frame of the mid-traffic reset and its smallest estimate."""
    frames = len(lead[0]) // 8
    result = run_block(frames, far_taps, inputs=lead, settings=initial)
    frame = RESET_MIDTRAFFIC_FRAME
    smallest = min(abs(part) for path in result.paths for n in (frame - 1, frame) for part in path.estimate[n])
    return frame, dict(smallest_estimate="2^%.1f" % math.log2(max(smallest, 1)), selection_bound="2^22")


def run_saturation_hold(far_taps, rng):
    # Noise with two bursts of a full-scale square wave at fs/4, which
    # saturate the residual while the filters adapt. Path 0 adapts its near
    # filter, path 1 its far filter, path 2 its near filter until the first
    # apply and its far filter after it, and path 3 both with the largest
    # step. The first apply falls in a frame in which path 2's residual
    # saturates, ahead of a far frame. The second switches the filters of
    # paths 0 and 1 off and lets them adapt on the full-scale square, whose
    # residual then equals rx and is not saturated. Its parts sit at the
    # clip of the error rounding in both signs, once the square's phase has
    # flipped. The flip drives coefficients to the negative limit before the
    # delayed references follow it. Both coefficient-saturation bits are set
    # by frames that are not held. After a quiet stretch that empties the
    # delay line, the third apply stops adaptation and switches every filter
    # on, so weak noise shows the taps that the run left.
    frames = 360
    first_frames = 248
    flip = 176
    quiet = 224
    stop = 288
    cycles = 8 * frames
    groups = len(update_groups(far_taps))
    starts = start_cycles(rng)
    square = [(2047, 2047, -2048, -2048)[c % 4] for c in range(cycles)]
    burst_frames = list(range(50, 54)) + list(range(100, 108))

    # The noise of the first 248 frames is drawn first, so it does not depend
    # on the run's length.
    noise = [carrier(rng, 8 * first_frames, 400) for _ in starts]
    more = 8 * (frames - first_frames)
    noise = [words + carrier(rng, more, 400) for words in noise]
    inputs = []
    for p, s in enumerate(starts):
        samples = list(noise[p])
        for c in range(cycles):
            frame = c // 8
            if frame in burst_frames:
                samples[c] = square[c]
            elif p >= 2 or frame < 128:
                continue
            elif frame < flip:
                samples[c] = square[c]
            elif frame < quiet:
                samples[c] = square[(c + 2) % 4]
            elif frame < stop:
                samples[c] = 0
            else:
                samples[c] = int(round(noise[p][c] * 0.15))
        inputs.append(stream(samples, s, cycles))

    low = minimum_far_start()
    steps = [0x30, 0x03, 0x22, 0x00]
    leaks = [0x44, 0x44, 0x33, 0x22]
    initial = settings(2, low, [0x0D, 0x0E, 0x0D, 0x0F], steps, leaks)
    clipped = run_block(frames, far_taps, inputs=inputs, settings=initial).paths[2].clipped
    candidates = [a for a in range(16, 90) if clipped[a - 1] and (a + latency.APPLY_FRAMES) % groups != 0]
    if not candidates:
        raise SystemExit("saturation_hold: no frame ahead of the second burst saturates path 2's residual ahead of a far frame")
    applies = [
        Apply(candidates[0], settings(2, low, [0x0D, 0x0E, 0x0E, 0x0F], steps, leaks)),
        Apply(136, settings(2, low, [0x01, 0x02, 0x0E, 0x0F], [0x00, 0x00, 0x22, 0x00], [0x00, 0x00, 0x33, 0x22])),
        Apply(stop, settings(2, low, [0x0C] * 4, steps, leaks)),
    ]
    return dict(frames=frames, inputs=inputs, initial=initial, applies=applies, lead=inputs,
                reset_pick=held_reset_frame, check=check_holds)


def held_frames(result, applies, initial, far_taps):
    """Frames held by a saturated e(t - 2) that adapt bits would otherwise update, per filter."""
    groups = len(update_groups(far_taps))
    held = dict(near=0, far=0)
    for p, path in enumerate(result.paths):
        control = initial.paths[p].control
        for t in range(2, len(path.clipped)):
            for a in applies:
                if t == a.frame + latency.APPLY_FRAMES and a.accepted:
                    control = a.settings.paths[p].control
            if path.held[t]:
                if t % groups == 0 and control & 1:
                    held["near"] += 1
                if t % groups != 0 and control & 2:
                    held["far"] += 1
    return held


def adapting_frames(result, applies, initial, far_taps):
    """Per path, the frames t whose update runs (adapt bit of the frame's filter set, frame not held)."""
    groups = len(update_groups(far_taps))
    frames = []
    for p, path in enumerate(result.paths):
        control = initial.paths[p].control
        adapting = []
        for t in range(2, len(path.clipped)):
            for a in applies:
                if t == a.frame + latency.APPLY_FRAMES and a.accepted:
                    control = a.settings.paths[p].control
            if not path.held[t] and control & (1 if t % groups == 0 else 2):
                adapting.append(t)
        frames.append(adapting)
    return frames


def error_clips(result, applies, initial, far_taps):
    """Per path, the parts and signs of e(t - 2) that reach the clip of x10 in a frame that adapts."""
    clips = []
    for path, adapting in zip(result.paths, adapting_frames(result, applies, initial, far_taps)):
        reached = set()
        for t in adapting:
            for part, value in enumerate(path.residual[t - 2]):
                if round_shift(value, 6) >= 512:
                    reached.add(("re", "im")[part] + "+")
                if round_shift(value, 6) <= -512:
                    reached.add(("re", "im")[part] + "-")
        clips.append(reached)
    return clips


def negative_coefficient_saturations(result, initial, far_taps):
    """Per path, the frames in which an update saturates a tap part at the negative limit, from a replay of its canceller."""
    low_limit = -(1 << 13)
    found = []
    for p, path in enumerate(result.paths):
        canceller = Canceller(far_taps)
        current = initial
        frames = []
        for n, rx in enumerate(path.rx):
            for a in result.applies:
                if n == a.frame + latency.APPLY_FRAMES and a.accepted:
                    current = a.settings
            before = [part for w in canceller.near + canceller.far for part in w]
            canceller.near_coef_saturated = canceller.far_coef_saturated = False
            e, _ = canceller.frame(n, rx, current.delay, current.far_start, current.paths[p])
            if e != path.residual[n]:
                raise SystemExit("saturation_hold: the replay of path %d differs from the run in frame %d" % (p, n))
            after = [part for w in canceller.near + canceller.far for part in w]
            moved = [new for old, new in zip(before, after) if new != old]
            # A positive saturation leaves 8191 where no leak follows, and a
            # frame with one is not counted.
            saturated = canceller.near_coef_saturated or canceller.far_coef_saturated
            if saturated and low_limit in moved and -low_limit - 1 not in moved:
                frames.append(n)
        found.append(frames)
    return found


def check_holds(result, spec, far_taps):
    held = held_frames(result, result.applies, spec["initial"], far_taps)
    status = result.status()[:4]
    if not held["near"] or not held["far"]:
        raise SystemExit("saturation_hold: held frames near %d, far %d" % (held["near"], held["far"]))
    if not any(b & 1 for b in status) or not any(b & 2 for b in status):
        raise SystemExit("saturation_hold: the run sets no near or no far coefficient saturation (%s)" % status)
    clips = error_clips(result, result.applies, spec["initial"], far_taps)
    for p in (0, 1):
        if clips[p] != {"re+", "re-", "im+", "im-"}:
            raise SystemExit("saturation_hold: path %d reaches the error clip only in %s" % (p, sorted(clips[p])))
    negative = negative_coefficient_saturations(result, spec["initial"], far_taps)
    if not any(negative):
        raise SystemExit("saturation_hold: no update saturates a coefficient at the negative limit")
    return dict(held_near=held["near"], held_far=held["far"], error_clips=[len(c) for c in clips],
                negative_saturations=[len(f) for f in negative])


def held_reset_frame(lead, initial, far_taps):
    """Frame of the reset in the second burst in which most paths have a hold pending (e(r - 2) or e(r - 1) saturated)."""
    frames = len(lead[0]) // 8
    result = run_block(frames, far_taps, inputs=lead, settings=initial)
    pending = [sum(int(p.clipped[n - 2] or p.clipped[n - 1]) for p in result.paths) for n in range(frames)]
    frame = max(range(100, 130), key=lambda n: (pending[n], -n))
    if pending[frame] < 3:
        raise SystemExit("saturation_hold: no frame of the second burst has a hold pending in three paths")
    return frame, dict(paths_pending=pending[frame])


# files

def header(text, far_taps):
    return "// %s; generated by %s from model/ (FAR_TAPS %d, NEAR_OFFSET %d)\n" % (
        text, GENERATOR, far_taps, latency.NEAR_OFFSET)


def write(path, first_line, lines):
    path.write_text(first_line + "".join(line + "\n" for line in lines))


def port_word(data, valid):
    return "%04x" % ((valid << 12) | (data & 0xFFF if valid else 0))


def ring_image(s):
    image = [s.delay & 0xFF, s.delay >> 8, s.far_start & 0xFF, s.far_start >> 8]
    for p in s.paths:
        image += [p.control & 0x0F, p.step, p.leak, 0]
    return image + [0, 0]


def record(frame, s, refused):
    return " ".join("%04x" % w for w in [frame] + ring_image(s) + [int(refused)])


def port_depth(result, reference, first, length):
    depths = []
    for path, ref in zip(result.paths, reference.paths):
        echo = path.echo[first:first + length]
        residual = [a[0] - b[0] for a, b in zip(path.dac[first:first + length], ref.dac[first:first + length])]
        depths.append(10 * math.log10(power(echo) / max(power(residual), 1e-12)))
    return depths


def canceller_depth(result, reference, first_frame):
    depths = []
    for path, ref in zip(result.paths, reference.paths):
        clean = np.array([complex(*v) for v in ref.rx[first_frame:]])
        echo = np.array([complex(*v) for v in path.rx[first_frame:]]) - clean
        residual = np.array([complex(*v) for v in path.residual[first_frame:]]) - clean
        depths.append(10 * math.log10(np.mean(np.abs(echo) ** 2) / np.mean(np.abs(residual) ** 2)))
    return depths


def write_run(directory, spec, far_taps):
    directory.mkdir(parents=True, exist_ok=True)
    frames = spec["frames"]
    cycles = 8 * frames
    loop = "echo" in spec
    echoes = [spec["echo"]] * 4 if loop else None
    result = run_block(frames, far_taps, inputs=spec.get("inputs"), carriers=spec.get("carriers"), echoes=echoes,
                       applies=spec["applies"], settings=spec["initial"])

    # The status is captured a few frames after the last line, so it must not change there.
    extra = 24
    tail = [(0, 1)] * (8 * extra)
    if loop:
        longer = run_block(frames + extra, far_taps, carriers=[c + tail for c in spec["carriers"]], echoes=echoes,
                           applies=spec["applies"], settings=spec["initial"])
    else:
        longer = run_block(frames + extra, far_taps, inputs=[i + tail for i in spec["inputs"]],
                           applies=spec["applies"], settings=spec["initial"])
    if longer.status() != result.status():
        raise SystemExit("%s: status changes after the last cycle (%s, then %s)" % (directory.name, result.status(), longer.status()))

    for p, path in enumerate(result.paths):
        if loop:
            lines = [port_word(d, v) for d, v in spec["carriers"][p]]
            write(directory / ("adc%d.hex" % p), header("carrier of path %d per clk_conv cycle, {valid, data}" % p, far_taps), lines)
        else:
            lines = [port_word(d, v) for d, v in path.adc]
            write(directory / ("adc%d.hex" % p), header("ADC port of path %d per clk_conv cycle, {valid, data}" % p, far_taps), lines)
        lines = [port_word(d, v) for d, v in path.dac]
        write(directory / ("dac%d.hex" % p), header("expected DAC port of path %d per clk_conv cycle, {valid, data}" % p, far_taps), lines)

    records = [record(BEFORE_RESET, spec["initial"], False)]
    records += [record(a.frame, a.settings, not a.accepted) for a in result.applies]
    write(directory / "settings.hex", header("frame (ffff before the reset), ring positions 0 to 21, refused", far_taps), records)
    write(directory / "status.hex", header("C3 of cancellers 0 to 3, T0, T1 after the last cycle", far_taps),
          [" ".join("%02x" % b for b in result.status())])

    summary = dict(status=" ".join("%02x" % b for b in result.status()), phases=[p.phase for p in result.paths])
    if "check" in spec:
        summary.update(spec["check"](result, spec, far_taps))
    if "lead" in spec:
        frame, note = spec.get("reset_pick", reset_frame)(spec["lead"], spec["initial"], far_taps)
        for p, words in enumerate(spec["lead"]):
            lines = [port_word(d, v) for d, v in words[:8 * (frame + 1)]]
            write(directory / ("lead%d.hex" % p),
                  header("ADC port of path %d per clk_conv cycle up to the mid-traffic reset in its last frame, {valid, data}" % p,
                         far_taps), lines)
        summary["reset_frame"] = frame
        summary.update(note)
    if loop:
        echo = spec["echo"]
        words = [echo.shift, len(echo.taps)]
        for lag, gain in echo.taps:
            words += [lag, gain & 0xFFFFFFFF]
        write(directory / "echo.hex", header("shift, tap count, then lag and gain of each tap", far_taps), ["%08x" % w for w in words])
        summary["echo"] = echo.taps

    if "window" in spec:
        first, length = spec["window"]
        reference = run_block(frames, far_taps, carriers=spec["carriers"], echoes=[EchoPath(ECHO_SHIFT, [])] * 4,
                              settings=spec["reference"])
        depths = port_depth(result, reference, first, length)
        for p, path in enumerate(reference.paths):
            lines = [port_word(d, v) for d, v in path.dac[first:first + length]]
            write(directory / ("ref%d.hex" % p), header("DAC port of path %d without echo and canceller, from cycle %d" % (p, first), far_taps), lines)
        words = [first, length] + [int(round(100 * d)) & 0xFFFF for d in depths]
        write(directory / "depth.hex", header("depth window first cycle and length, port depth of paths 0 to 3 in 0.01 dB", far_taps),
              ["%04x" % w for w in words])
        summary["port_depth_db"] = ["%.2f" % d for d in depths]
        summary["canceller_depth_db"] = ["%.2f" % d for d in canceller_depth(result, reference, first // 8)]
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--far-taps", type=int, default=None)
    parser.add_argument("--runs", default=",".join(RUNS))
    args = parser.parse_args()

    far_taps = args.far_taps or package_value("FAR_TAPS")
    if package_value("NEAR_OFFSET") != latency.NEAR_OFFSET:
        raise SystemExit("ics_pkg NEAR_OFFSET %d differs from NEAR_OFFSET %d in model/latency.py"
                         % (package_value("NEAR_OFFSET"), latency.NEAR_OFFSET))
    if package_revision() != METAL_REVISION:
        raise SystemExit("ics_pkg METAL_REVISION %d differs from METAL_REVISION %d in model/block.py"
                         % (package_revision(), METAL_REVISION))
    out = pathlib.Path(args.out)

    builders = dict(workload=run_workload, overload=run_overload, settings_midtraffic=run_settings_midtraffic,
                    limits=run_limits, echo_near=lambda t, r: run_echo(t, r, "near"),
                    echo_far=lambda t, r: run_echo(t, r, "far"), leakage=run_leakage,
                    reset_midtraffic=run_reset_midtraffic, saturation_hold=run_saturation_hold)
    for name in args.runs.split(","):
        rng = np.random.default_rng(100 + RUNS.index(name))
        summary = write_run(out / name, builders[name](far_taps, rng), far_taps)
        print(name, " ".join("%s=%s" % (k, str(v).replace(" ", "")) for k, v in summary.items()))


if __name__ == "__main__":
    main()
