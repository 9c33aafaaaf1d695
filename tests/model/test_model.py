#!/usr/bin/env python3
"""Self-test of the reference model against properties of the specification."""

import concurrent.futures
import copy
import math
import pathlib
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import latency  # noqa: E402
from model.arith import round_shift, x10  # noqa: E402
from model.block import Apply, EchoPath, Path, loop_response, run_block  # noqa: E402
from model import canceller  # noqa: E402
from model.canceller import Canceller, PathSettings, Settings, settings_accepted, update_groups  # noqa: E402
from model.chain import HB1, HB2, HB3  # noqa: E402
from model.signals import carrier, tone  # noqa: E402

TESTS = []
HOLD_LIMIT = 16


def test(function):
    TESTS.append(function)
    return function


def transparent(**changes):
    settings = Settings(paths=[PathSettings(control=0x00) for _ in range(4)])
    for name, value in changes.items():
        setattr(settings, name, value)
    return settings


@test
def coefficient_sums():
    assert sum(HB1) == 32 and sum(HB2) == 256 and sum(HB3) == 4096, (sum(HB1), sum(HB2), sum(HB3))
    for taps in (HB1, HB2, HB3):
        assert list(taps) == list(reversed(taps))
        centre = len(taps) // 2
        # half-band: every second tap from the centre is zero
        assert all(taps[i] == 0 for i in range(len(taps)) if (i - centre) % 2 == 0 and i != centre)


@test
def operand_rounding():
    cases = {32767: 511, -32768: -511, 32: 1, 31: 0, -32: 0, -33: -1, 32703: 511, 32672: 511, 32671: 510}
    for value, expected in cases.items():
        assert x10(value) == expected, (value, x10(value), expected)


@test
def rotation_table():
    table = {8: (2, [16, 8]), 16: (2, [16, 16]), 24: (3, [16, 16, 8])}
    for far_taps, (rounds, sizes) in table.items():
        groups = update_groups(far_taps)
        assert len(groups) == rounds, (far_taps, len(groups))
        assert [len(g) for g in groups] == sizes, (far_taps, [len(g) for g in groups])
        assert groups[0] == [("near", k) for k in range(16)]
        assert [t for g in groups[1:] for t in g] == [("far", k) for k in range(far_taps)]


@test
def settings_range():
    n0 = latency.NEAR_OFFSET
    for far_taps in (8, 16, 24):
        longest = 1023 - far_taps - latency.UPDATE_DELAY
        assert settings_accepted(2, n0 + 16, far_taps)
        assert settings_accepted(2, longest - 2, far_taps)
        assert settings_accepted(longest - n0 - 16, n0 + 16, far_taps)
        assert not settings_accepted(1, n0 + 16, far_taps)
        assert not settings_accepted(2, n0 + 15, far_taps)
        assert not settings_accepted(3, longest - 2, far_taps)


@test
def unity_passband_gain():
    frames = 160
    cycles = 8 * frames
    offsets = (-2.0e6, -1.0e6, 0.5e6, 2.0e6)
    inputs = [[(0, 0)] * (3 + 2 * k) + [(v, 1) for v in tone(cycles, 1000, f)][:cycles - 3 - 2 * k] for k, f in enumerate(offsets)]
    result = run_block(frames, 16, inputs=inputs, settings=transparent())
    for offset, path in zip(offsets, result.paths):
        dac = np.array([d for d, v in path.dac[-512:]], dtype=float)
        cycle = np.arange(cycles - 512, cycles)
        basis = np.exp(2j * np.pi * (0.25 + offset / 61.44e6) * cycle)
        amplitude = 2 * abs(np.mean(dac * np.conj(basis)))
        gain = 20 * math.log10(amplitude / 1000)
        assert abs(gain) < 0.25, (offset, gain)


@test
def latency_equal_for_every_phase():
    frames = 60
    onsets = []
    for phase in range(8):
        start = 24 * 8 + phase
        lines = [(0, 0)] * start + [(0, 1)] * (8 * frames - start)
        lines[start + 40] = (1500, 1)
        inputs = [lines] + [[(0, 0)] * (8 * frames)] * 3
        result = run_block(frames, 16, inputs=inputs, settings=transparent(delay=2))
        dac = result.paths[0].dac
        response = [d for d, v in dac]
        first = next(c for c, d in enumerate(response) if d)
        onsets.append((first - start, tuple(response[first:first + 64])))
    assert len(set(onsets)) == 1, [o[0] for o in onsets]


@test
def unwritten_reads_are_zero():
    canceller = Canceller(16)
    path = PathSettings(control=0x0F, step=0x00)
    for n in range(40):
        e, u = canceller.frame(n, (1000 + n, -n), 100, 48, path)
        assert u == (0, 0)


@test
def leakage():
    canceller = Canceller(16)
    canceller.near[3] = [100, -7]
    canceller.near[4] = [0, 1]
    path = PathSettings(control=0x05, step=0x0F, leak=0x01)
    for n in range(40):
        canceller.frame(n, (0, 0), 32, 48, path)
    # 40 frames are 20 rotations, 10 of them leak rotations
    assert canceller.near[3] == [90, 0], canceller.near[3]
    assert canceller.near[4] == [0, 0], canceller.near[4]


@test
def update_first_used_by_next_sample():
    canceller = Canceller(16)
    path = PathSettings(control=0x05, step=0x00, leak=0x00)
    residuals = []
    for n in range(24):
        e, u = canceller.frame(n, (3000, 0), 2, 48, path)
        residuals.append(e)
    # tap 0 gets its first nonzero update in frame 18 (e(16) times u(2)), so e(18) is untouched and e(19) is not
    changed = [n for n, e in enumerate(residuals) if e != (3000, 0)]
    assert changed and changed[0] == 19, changed[:3]


@test
def settings_apply_timing():
    frames = 80
    cycles = 8 * frames
    rng = np.random.default_rng(9)
    inputs = [[(0, 0)] * 11 + [(v, 1) for v in carrier(rng, cycles - 11, 400)]] * 4
    change = Settings(delay=5, far_start=40, paths=[PathSettings(control=0x0F, step=0x00) for _ in range(4)])
    refused = Settings(delay=1, far_start=40, paths=[PathSettings(control=0x00, step=0x00) for _ in range(4)])
    result = run_block(frames, 16, inputs=inputs, applies=[Apply(40, change), Apply(60, refused)])
    path = result.paths[0]
    assert path.forward[40] == path.residual[40 - 32] and path.forward[41] == path.residual[41 - 5]
    # a refused apply changes nothing, so the filters stay enabled after frame 60
    assert path.forward[70] == path.residual[65] and result.refused_range
    assert any(path.residual[n] != path.rx[n] for n in range(62, frames))
    assert [a.accepted for a in result.applies] == [True, False]


@test
def saturated_residual_holds_the_frame():
    # Twin cancellers from the same large taps: the first adapts in every
    # frame, the second has both adapt bits clear in exactly the frames that
    # the hold rule holds. Taps, residuals and status must stay equal. A copy
    # of the first that forgets the saturation shows what a held update would
    # have done, and some of them would have saturated a coefficient. In the
    # release mode a clipped frame must update as an unclipped one with the
    # reduced step. Every other stretch of 40 frames is weak with the filters
    # off, so that the count also empties.
    rng = np.random.default_rng(11)
    adapting = PathSettings(control=0x0F, step=0x00, leak=0x11)
    slower = PathSettings(control=0x0F, step=0x33, leak=0x11)
    cleared = PathSettings(control=0x0C, step=0x00, leak=0x11)
    off = PathSettings(control=0x00, step=0x00, leak=0x11)
    first = Canceller(16)
    first.near = [[int(v) for v in rng.integers(-7000, 7001, size=2)] for _ in range(16)]
    first.far = [[int(v) for v in rng.integers(-7000, 7001, size=2)] for _ in range(16)]
    second = copy.deepcopy(first)
    held = dict(near=0, far=0, saturating=0, slow=0, mode_cleared=0)
    count = 0
    mode = False
    for n in range(400):
        strong = (n // 40) % 2 == 0
        level = 12000 if strong else 300
        rx = tuple(int(v) for v in rng.integers(-level, level + 1, size=2))
        clipped = n >= latency.UPDATE_DELAY and first.clipped[n - latency.UPDATE_DELAY]
        hold = clipped and not mode
        slow = clipped and mode
        count = min(count + 1, HOLD_LIMIT) if clipped else max(count - 1, 0)
        held["mode_cleared"] += int(mode and count == 0)
        mode = (mode or count == HOLD_LIMIT) and count != 0
        if hold:
            held["near" if n % 2 == 0 else "far"] += 1
            unheld = copy.deepcopy(first)
            unheld.clipped[n - latency.UPDATE_DELAY] = False
            unheld.near_coef_saturated = unheld.far_coef_saturated = False
            unheld.frame(n, rx, 2, 30, adapting if strong else off)
        if slow and strong:
            held["slow"] += 1
            plain = copy.deepcopy(first)
            plain.clipped[n - latency.UPDATE_DELAY] = False
            plain.frame(n, rx, 2, 30, slower)
        e1, u1 = first.frame(n, rx, 2, 30, adapting if strong else off)
        e2, u2 = second.frame(n, rx, 2, 30, off if not strong else cleared if hold else adapting)
        if hold and unheld.status_byte() & 3:
            held["saturating"] += 1
        if slow and strong:
            assert first.near == plain.near and first.far == plain.far, n
        assert first.held[n] == hold, n
        assert (e1, u1) == (e2, u2), (n, e1, e2)
        assert first.near == second.near and first.far == second.far, n
        assert first.status_byte() == second.status_byte(), (n, first.status_byte(), second.status_byte())
    print("    frames %s" % held)
    assert all(held.values()), held
    assert first.status_byte() & 4


@test
def reduced_step():
    # mu + 3, but never a smaller step than mu 11 unless mu is already there
    assert [canceller.reduced_step(mu) for mu in range(16)] == [3, 4, 5, 6, 7, 8, 9, 10, 11, 11, 11, 11, 12, 13, 14, 15]


class FadingEcho:
    """The path's own DAC word back on its ADC after a lag, with a gain that
    rises linearly, stays and then drops to zero."""

    def __init__(self, lag, rise, stay, peak):
        self.lag = lag
        self.rise = rise
        self.stay = stay
        self.peak = peak

    def gain(self, frame):
        if frame < self.rise:
            return int(round(256 * self.peak * frame / self.rise))
        if frame < self.rise + self.stay:
            return int(round(256 * self.peak))
        return 0

    def sum(self, dac_value, cycle):
        return round_shift(self.gain(cycle // 8) * dac_value(cycle - self.lag), 8)


class AlwaysHeld(Canceller):
    """A canceller that holds every frame on a clipped residual."""

    def update(self, t, n, far_words, path):
        self.release_mode = False
        super().update(t, n, far_words, path)


ECHO_RISE = 5000
ECHO_STAY = 1000
ECHO_REMOVAL = ECHO_RISE + ECHO_STAY
CARRIER_FRAMES = 9000


def fading_echo_run(step, echo, frames, seed, always_held=False):
    """Path 0 alone at C0 = 0x0F, the given C1 and no leak, D = 10, F = 48,
    on a 400 rms carrier and the given echo: DAC data and clipped frames."""
    # Beyond frame 9,000 the carrier comes from a second seed, so that a
    # longer run repeats the first 9,000 frames exactly.
    samples = carrier(np.random.default_rng(seed), 8 * min(frames, CARRIER_FRAMES), 400)
    if frames > CARRIER_FRAMES:
        samples += carrier(np.random.default_rng(1000 + seed), 8 * (frames - CARRIER_FRAMES), 400)
    start = 19
    lines = [(0, 0)] * start + [(v, 1) for v in samples[:8 * frames - start]]
    path_settings = PathSettings(control=0x0F, step=step, leak=0x00)
    settings = Settings(delay=10, far_start=48, paths=[path_settings] * 4)
    if echo is None:
        path = Path(frames, 16, inputs=lines)
    else:
        path = Path(frames, 16, carrier=lines, echo=echo)
    if always_held:
        path.canceller = AlwaysHeld(16)
    for _ in range(latency.TX_FRAMES):
        path.transmit((0, 0))
    for frame in range(frames):
        path.receive(frame)
        path.transmit(path.cancel(frame, settings, path_settings))
    result = path.finish()
    dac = np.array([d for d, v in result.dac], dtype=float)
    return dac, result.clipped


def echo_removed(step, seed, always_held=False):
    """Window result of the removed echo: clipped frames with the echo, clipped
    frames and DAC rms against the carrier alone in the last 1,500 of 3,000
    frames after the removal."""
    frames = ECHO_REMOVAL + 3000
    dac, clipped = fading_echo_run(step, FadingEcho(28, ECHO_RISE, ECHO_STAY, 2.4), frames, seed, always_held)
    quiet, _ = fading_echo_run(step, None, frames, seed)
    last = slice(8 * (frames - 1500), 8 * frames)
    rms = math.sqrt(np.mean(dac[last] ** 2))
    carrier_rms = math.sqrt(np.mean(quiet[last] ** 2))
    clipped_before = sum(clipped[:ECHO_REMOVAL])
    clipped_last = sum(clipped[frames - 1500:])
    print("    C1 0x%02x, seed %d%s: %d clipped frames with the echo, %d of the last 1,500; "
          "DAC rms %.0f against %.0f with the carrier alone" % (
              step, seed, ", every clipped frame held" if always_held else "", clipped_before, clipped_last, rms, carrier_rms))
    return clipped_before, clipped_last, rms, carrier_rms


# An echo of gain 2.4, 28 clk_conv cycles late, is tracked while it rises over
# 5,000 frames and stays for 1,000, and is then removed. The filters' estimate,
# fed back through the delay line, then drives the residual into sat16. The
# path must leave that state by itself: of the last 1,500 of 3,000 frames after
# the removal at most 15 may have a clipped residual, and the DAC rms must be
# within 25% of a run with the carrier alone. If every clipped frame were held,
# the path would stay clipped.

@test
def removed_echo_releases_the_hold():
    before, last, rms, carrier_rms = echo_removed(0x22, 21)
    assert before < 10, before
    assert last <= 15 and rms < 1.25 * carrier_rms, (last, rms, carrier_rms)
    before, last, rms, carrier_rms = echo_removed(0x22, 21, always_held=True)
    assert last == 1500 and rms > 2 * carrier_rms, (last, rms, carrier_rms)


@test
def removed_echo_releases_the_hold_mu3():
    before, last, rms, carrier_rms = echo_removed(0x33, 21)
    assert before < 10, before
    assert last <= 15 and rms < 1.25 * carrier_rms, (last, rms, carrier_rms)


RECOVERY_FRAMES = 12000
RECOVERY_SEEDS = range(1, 31)


def recovery(seed):
    frames = ECHO_REMOVAL + RECOVERY_FRAMES
    _, clipped = fading_echo_run(0x22, FadingEcho(28, ECHO_RISE, ECHO_STAY, 2.4), frames, seed)
    window = sum(clipped[ECHO_REMOVAL + 1500:ECHO_REMOVAL + 3000])
    last = max([n for n in range(ECHO_REMOVAL, frames) if clipped[n]], default=ECHO_REMOVAL)
    return seed, window, last - ECHO_REMOVAL, sum(clipped[frames - 1500:])


@test
def removed_echo_recovers_every_seed():
    # The same case at C1 = 0x22 for 30 carriers, 12,000 frames after the
    # removal. Some carriers still clip in the 3,000-frame window, but every
    # path must be clean in the last 1,500 frames.
    with concurrent.futures.ProcessPoolExecutor(max_workers=6) as pool:
        results = list(pool.map(recovery, RECOVERY_SEEDS))
    slow = ["seed %d (%d clipped, last at %d)" % (seed, window, last) for seed, window, last, _ in results if window > 15]
    print("    last clipped frame after the removal: worst %d, median %d; over 15 clipped in the window: %s" % (
        max(r[2] for r in results), sorted(r[2] for r in results)[len(results) // 2], ", ".join(slow) or "none"))
    stuck = [(seed, tail) for seed, _, _, tail in results if tail]
    assert not stuck, stuck


def echo_depth(frames, gain, mu):
    """Near-only canceller, one echo in the middle of the near window, depth over the last quarter."""
    target = latency.NEAR_OFFSET + 7
    response = loop_response(1)
    energy = [(lag, v[0] ** 2 + v[1] ** 2) for lag, v in response]
    centre = sum(l * e for l, e in energy) / sum(e for _, e in energy)
    lag = int(round(1 + 8 * (target - centre)))
    samples = carrier(np.random.default_rng(5), 8 * frames, 250)
    start = 20 * 8 + 3
    carriers = [[(0, 0)] * start + [(v, 1) for v in samples[:8 * frames - start]]] * 4
    echo = EchoPath(8, [(lag, int(gain * 256))])
    settings = Settings(paths=[PathSettings(control=0x05, step=mu * 0x11) for _ in range(4)])
    result = run_block(frames, 16, carriers=carriers, echoes=[echo, None, None, None], inputs=[None] + [[]] * 3, settings=settings)
    reference = run_block(frames, 16, inputs=[[]] * 4, carriers=carriers, echoes=[EchoPath(8, []), None, None, None],
                          settings=transparent())
    window = slice(3 * frames // 4, frames)
    rx = np.array([complex(*v) for v in result.paths[0].rx[window]])
    e = np.array([complex(*v) for v in result.paths[0].residual[window]])
    u = np.array([complex(*v) for v in result.paths[0].forward[window]])
    clean = np.array([complex(*v) for v in reference.paths[0].rx[window]])
    echo_power = np.mean(np.abs(rx - clean) ** 2)
    depth = 10 * math.log10(echo_power / np.mean(np.abs(e - clean) ** 2))

    # steady-state misadjustment of the LMS, with the carrier as its disturbance
    step = 2.0 ** -(mu + 32)
    misadjustment = step * 16 * np.mean(np.abs(u) ** 2) / 2
    predicted = 10 * math.log10(echo_power / (misadjustment * np.mean(np.abs(clean) ** 2)))
    return depth, predicted


@test
def lms_cancels_an_echo():
    depth, predicted = echo_depth(2000, 0.6, 2)
    print("    echo depth %.1f dB, misadjustment bound %.1f dB" % (depth, predicted))
    assert depth > 8.0 and depth > predicted - 3.0, (depth, predicted)


def main():
    failed = 0
    for function in TESTS:
        try:
            function()
            print("PASS %s" % function.__name__)
        except Exception as error:
            failed += 1
            print("FAIL %s %s: %s" % (function.__name__, type(error).__name__, error))
    print("%d of %d model tests failed" % (failed, len(TESTS)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
