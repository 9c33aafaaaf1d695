#!/usr/bin/env python3
"""Self-test of the reference model against properties of the specification."""

import copy
import math
import pathlib
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import latency  # noqa: E402
from model.arith import x10  # noqa: E402
from model.block import Apply, EchoPath, loop_response, run_block  # noqa: E402
from model.canceller import Canceller, PathSettings, Settings, settings_accepted, update_groups  # noqa: E402
from model.chain import HB1, HB2, HB3  # noqa: E402
from model.signals import carrier, tone  # noqa: E402

TESTS = []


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
    # frame, the second has both adapt bits clear in exactly the frames whose
    # e(n - 2) saturated in the first. Taps, residuals and status must stay
    # equal. A copy of the first that forgets that saturation shows what the
    # held update would have done, and some of them would have saturated a
    # coefficient.
    rng = np.random.default_rng(11)
    adapting = PathSettings(control=0x0F, step=0x00, leak=0x11)
    cleared = PathSettings(control=0x0C, step=0x00, leak=0x11)
    first = Canceller(16)
    first.near = [[int(v) for v in rng.integers(-7000, 7001, size=2)] for _ in range(16)]
    first.far = [[int(v) for v in rng.integers(-7000, 7001, size=2)] for _ in range(16)]
    second = copy.deepcopy(first)
    held = dict(near=0, far=0, saturating=0)
    for n in range(160):
        rx = tuple(int(v) for v in rng.integers(-12000, 12001, size=2))
        hold = n >= latency.UPDATE_DELAY and first.clipped[n - latency.UPDATE_DELAY]
        if hold:
            held["near" if n % 2 == 0 else "far"] += 1
            unheld = copy.deepcopy(first)
            unheld.clipped[n - latency.UPDATE_DELAY] = False
            unheld.frame(n, rx, 2, 30, adapting)
        e1, u1 = first.frame(n, rx, 2, 30, adapting)
        e2, u2 = second.frame(n, rx, 2, 30, cleared if hold else adapting)
        if hold and unheld.status_byte() & ~first.status_byte() & 3:
            held["saturating"] += 1
        assert (e1, u1) == (e2, u2), (n, e1, e2)
        assert first.near == second.near and first.far == second.far, n
        assert first.status_byte() == second.status_byte(), (n, first.status_byte(), second.status_byte())
    print("    held frames %s" % held)
    assert held["near"] and held["far"] and held["saturating"], held
    assert first.status_byte() & 4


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
