"""Canceller of one path: near and far FIRs, delayed partial-update LMS, delay line."""

from dataclasses import dataclass, field

from . import latency
from .arith import is_saturated, round_shift, saturate, x10

NEAR_TAPS = 16
DELAY_LINE_WORDS = 1024
D_DEFAULT = 32
F_DEFAULT = 48
CONTROL_DEFAULT = 0x0F
STEP_DEFAULT = 0x44
LEAK_DEFAULT = 0xCC
HOLD_LIMIT = 16
SLOW_STEP_OFFSET = 3
SLOW_STEP_FLOOR = 11


@dataclass
class PathSettings:
    control: int = CONTROL_DEFAULT
    step: int = STEP_DEFAULT
    leak: int = LEAK_DEFAULT

    @property
    def near_adapt(self):
        return bool(self.control & 1)

    @property
    def far_adapt(self):
        return bool(self.control & 2)

    @property
    def near_enable(self):
        return bool(self.control & 4)

    @property
    def far_enable(self):
        return bool(self.control & 8)


@dataclass
class Settings:
    delay: int = D_DEFAULT
    far_start: int = F_DEFAULT
    paths: list = field(default_factory=lambda: [PathSettings() for _ in range(4)])


def settings_accepted(delay, far_start, far_taps):
    if not (0 <= delay < 1024 and 0 <= far_start < 1024):
        return False
    if delay < 2:
        return False
    if far_start < latency.NEAR_OFFSET + 16:
        return False
    return delay + far_start + far_taps + latency.UPDATE_DELAY <= DELAY_LINE_WORDS - 1


def reduced_step(mu):
    """Step of a clipped frame that adapts: mu + 3, but not past mu 11 unless mu already is."""
    return min(mu + SLOW_STEP_OFFSET, max(mu, SLOW_STEP_FLOOR))


def update_groups(far_taps):
    taps = [("near", k) for k in range(NEAR_TAPS)] + [("far", k) for k in range(far_taps)]
    return [taps[i:i + 16] for i in range(0, len(taps), 16)]


class DelayLine:
    """Residual history with the written-sample count of the RTL."""

    def __init__(self):
        self.words = []

    def write(self, index, value):
        assert index == len(self.words)
        self.words.append(value)

    def read(self, index):
        # unwritten and overwritten indexes read zero
        written = len(self.words)
        if index < 0 or index >= written:
            return (0, 0)
        assert index >= written - DELAY_LINE_WORDS
        return self.words[index]


class Canceller:
    def __init__(self, far_taps):
        self.far_taps = far_taps
        self.groups = update_groups(far_taps)
        self.near = [[0, 0] for _ in range(NEAR_TAPS)]
        self.far = [[0, 0] for _ in range(far_taps)]
        self.delay_line = DelayLine()
        self.forward = []
        self.estimates = []
        self.clipped = []
        self.held = []
        self.hold_count = 0
        self.release_mode = False
        self.residual_saturated = False
        self.near_coef_saturated = False
        self.far_coef_saturated = False

    def forward_sample(self, index):
        if index < 0:
            return (0, 0)
        return self.forward[index]

    def frame(self, n, rx, delay, far_start, path):
        assert n == len(self.forward)
        n0 = latency.NEAR_OFFSET
        ud = latency.UPDATE_DELAY

        # forward read and the far reads of this frame
        u = self.delay_line.read(n - delay)
        self.forward.append(u)
        far_words = [self.delay_line.read(n - delay - far_start - k) for k in range(self.far_taps + ud)]

        # filters
        acc_re = 0
        acc_im = 0
        if path.near_enable:
            for k in range(NEAR_TAPS):
                xr, xi = (x10(v) for v in self.forward_sample(n - n0 - k))
                wr, wi = self.near[k]
                acc_re += wr * xr - wi * xi
                acc_im += wr * xi + wi * xr
        if path.far_enable:
            for k in range(self.far_taps):
                xr, xi = (x10(v) for v in far_words[k])
                wr, wi = self.far[k]
                acc_re += wr * xr - wi * xi
                acc_im += wr * xi + wi * xr

        self.estimates.append((acc_re, acc_im))

        # residual
        residual = []
        clipped = False
        for value, acc in zip(rx, (acc_re, acc_im)):
            raw = value - round_shift(acc, 6)
            clipped |= is_saturated(raw, 16)
            residual.append(saturate(raw, 16))
        self.residual_saturated |= clipped
        self.clipped.append(clipped)
        e = tuple(residual)
        self.delay_line.write(n, e)

        # update of this frame, first used by sample n + 1
        t = n - latency.UPDATE_FRAME_ORIGIN
        if t >= 0:
            self.update(t, n, far_words, path)
        return e, u

    def update(self, t, n, far_words, path):
        ud = latency.UPDATE_DELAY

        # A clipped e(n - UD) holds the frame as if both adapt bits were
        # clear (no write, no step, no leak, no status). The count rises on
        # clipped and falls on clean frames. From the frame after it reaches
        # HOLD_LIMIT until it is back at zero, clipped frames adapt with the
        # reduced step instead.
        clipped = n - ud >= 0 and self.clipped[n - ud]
        held = clipped and not self.release_mode
        slow = clipped and self.release_mode
        if clipped:
            self.hold_count = min(self.hold_count + 1, HOLD_LIMIT)
        else:
            self.hold_count = max(self.hold_count - 1, 0)
        self.release_mode = (self.release_mode or self.hold_count == HOLD_LIMIT) and self.hold_count != 0
        self.held.append(held)
        if held:
            return

        group = self.groups[t % len(self.groups)]
        rotation = t // len(self.groups)
        er, ei = (x10(v) for v in self.delay_line.read(n - ud))
        for kind, k in group:
            if kind == "near":
                if not path.near_adapt:
                    continue
                reference = self.forward_sample(n - ud - latency.NEAR_OFFSET - k)
                mu = reduced_step(path.step & 15) if slow else path.step & 15
                leak = path.leak & 15
                weights = self.near[k]
            else:
                if not path.far_adapt:
                    continue
                # the far reference is read again in this frame, with this frame's D and F
                reference = far_words[k + ud]
                mu = reduced_step(path.step >> 4) if slow else path.step >> 4
                leak = path.leak >> 4
                weights = self.far[k]
            xr, xi = (x10(v) for v in reference)
            product = (er * xr + ei * xi, ei * xr - er * xi)
            for part in (0, 1):
                raw = weights[part] + round_shift(product[part], mu + 8)
                if is_saturated(raw, 14):
                    if kind == "near":
                        self.near_coef_saturated = True
                    else:
                        self.far_coef_saturated = True
                value = saturate(raw, 14)
                if leak and rotation % (1 << leak) == 0:
                    if value > 0:
                        value -= 1
                    elif value < 0:
                        value += 1
                weights[part] = value

    def status_byte(self):
        return (int(self.residual_saturated) << 2) | (int(self.far_coef_saturated) << 1) | int(self.near_coef_saturated)
