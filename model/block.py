"""Whole block at the ports: four paths, settings timeline and optional echo loops."""

import copy
from dataclasses import dataclass, field

from . import latency
from .arith import round_shift, saturate
from .canceller import Canceller, Settings, settings_accepted
from .chain import Decimator, Interpolator

PATHS = 4
METAL_REVISION = 0x1   # bits 7:4 of T1


@dataclass
class EchoPath:
    shift: int
    taps: list  # (lag in clk_conv cycles, integer gain)

    def sum(self, dac_value, cycle):
        total = 0
        for lag, gain in self.taps:
            total += round_shift(gain * dac_value(cycle - lag), self.shift)
        return total


@dataclass
class PathResult:
    adc: list = field(default_factory=list)        # (data, valid) per cycle, as driven
    dac: list = field(default_factory=list)        # (data, valid) per cycle
    echo: list = field(default_factory=list)       # echo sum per cycle, loops only
    rx: list = field(default_factory=list)         # per frame
    residual: list = field(default_factory=list)   # e(n) per frame
    clipped: list = field(default_factory=list)    # e(n) saturated, per frame
    held: list = field(default_factory=list)       # frame n held for a saturated e(n - UD)
    forward: list = field(default_factory=list)    # u(n) per frame
    estimate: list = field(default_factory=list)   # acc_near(n) + acc_far(n) per frame, before the shift
    phase: int = None
    first_aligned_frame: int = None
    valid_gap: bool = False
    status_byte: int = 0
    near: list = field(default_factory=list)      # final coefficients
    far: list = field(default_factory=list)


class Path:
    def __init__(self, frames, far_taps, inputs=None, carrier=None, echo=None):
        self.cycles = 8 * frames
        self.inputs = inputs
        self.carrier = carrier
        self.echo_path = echo
        self.decimator = Decimator()
        self.canceller = Canceller(far_taps)
        self.interpolator = Interpolator()
        self.aligned = {}
        self.first_valid = None
        self.phase = None
        self.first_aligned_frame = None
        self.valid_gap = False
        self.dac_data = [0] * (self.cycles + 64)
        self.valid_start = None
        self.dac_final = 0
        self.result = PathResult()

    def dac_value(self, cycle):
        if cycle < 0:
            return 0
        if cycle >= self.dac_final:
            raise RuntimeError("echo lag reaches a DAC cycle that the loop has not produced yet")
        return self.dac_data[cycle] if self.dac_valid(cycle) else 0

    def dac_valid(self, cycle):
        return int(self.valid_start is not None and cycle >= self.valid_start)

    def port_input(self, cycle):
        if self.echo_path is None:
            if cycle < len(self.inputs):
                return self.inputs[cycle]
            return (0, 0)
        carrier, valid = self.carrier[cycle] if cycle < len(self.carrier) else (0, 0)
        echo = self.echo_path.sum(self.dac_value, cycle)
        self.result.echo.append(echo)
        return saturate(carrier + echo, 12), valid

    def receive(self, frame):
        # capture and alignment
        for cycle in range(8 * frame, 8 * frame + 8):
            data, valid = self.port_input(cycle)
            self.result.adc.append((data, valid))
            if valid and self.first_valid is None:
                self.first_valid = cycle
                position = cycle + latency.ADC_CAPTURE_CYCLES
                self.phase = position % 8
                self.first_aligned_frame = position // 8 + 1
            if self.first_valid is None:
                continue
            if not valid:
                self.valid_gap = True
            aligned_cycle = cycle + latency.ADC_CAPTURE_CYCLES + 8 - self.phase
            self.aligned[aligned_cycle] = data if valid else 0

        # decimation of the aligned frame that entered in this frame
        samples = [self.aligned.pop(c, 0) for c in range(8 * frame, 8 * frame + 8)]
        self.decimator.frame(samples)

    def cancel(self, frame, settings, path_settings):
        source = frame - latency.RX_FRAMES
        rx = self.decimator.rx[source] if source >= 0 else (0, 0)
        e, u = self.canceller.frame(frame, rx, settings.delay, settings.far_start, path_settings)
        self.result.rx.append(rx)
        self.result.residual.append(e)
        self.result.forward.append(u)
        return u

    def transmit(self, u_tx):
        m = self.interpolator.frames
        samples = self.interpolator.frame(u_tx)
        if self.phase is None:
            assert not any(samples)
        else:
            offset = self.phase + latency.DAC_OUTPUT_CYCLES
            self.valid_start = 8 * (self.first_aligned_frame + latency.DAC_VALID_FRAMES) + offset
            for j, value in enumerate(samples):
                line = 8 * m + j + offset
                if line >= len(self.dac_data):
                    continue
                if line >= self.valid_start:
                    self.dac_data[line] = value
                else:
                    assert value == 0
        self.dac_final = 8 * (m + 1) + latency.DAC_OUTPUT_CYCLES

    def finish(self):
        result = self.result
        result.dac = [(self.dac_data[c] if self.dac_valid(c) else 0, self.dac_valid(c)) for c in range(self.cycles)]
        result.phase = self.phase
        result.first_aligned_frame = self.first_aligned_frame
        result.valid_gap = self.valid_gap
        result.status_byte = self.canceller.status_byte()
        result.estimate = list(self.canceller.estimates)
        result.clipped = list(self.canceller.clipped)
        result.held = list(self.canceller.held)
        result.near = [tuple(w) for w in self.canceller.near]
        result.far = [tuple(w) for w in self.canceller.far]
        return result


@dataclass
class Apply:
    frame: int
    settings: Settings
    accepted: bool = None


@dataclass
class BlockResult:
    paths: list
    applies: list
    settings: Settings
    refused_range: bool
    frames: int

    def status(self):
        gaps = sum(int(p.valid_gap) << i for i, p in enumerate(self.paths))
        aligned = sum(int(p.phase is not None) << i for i, p in enumerate(self.paths))
        tail0 = (gaps << 4) | (int(self.refused_range) << 1)
        return [p.status_byte for p in self.paths] + [tail0, (METAL_REVISION << 4) | aligned]


def run_block(frames, far_taps, inputs=None, carriers=None, echoes=None, applies=(), settings=None):
    """inputs: per path a list of (data, valid) per cycle; or carriers and echoes for loops."""
    paths = []
    for index in range(PATHS):
        if echoes is not None and echoes[index] is not None:
            paths.append(Path(frames, far_taps, carrier=carriers[index], echo=echoes[index]))
        else:
            paths.append(Path(frames, far_taps, inputs=inputs[index]))

    current = copy.deepcopy(settings) if settings is not None else Settings()
    pending = []
    refused_range = False
    records = []
    schedule = sorted(applies, key=lambda a: a.frame)
    if schedule and schedule[-1].frame >= frames:
        raise ValueError("apply in frame %d lies beyond the run" % schedule[-1].frame)

    # transmit frames ahead of the first forward sample
    for path in paths:
        for _ in range(latency.TX_FRAMES):
            path.transmit((0, 0))

    for frame in range(frames):
        for record in schedule:
            if record.frame == frame:
                accepted = settings_accepted(record.settings.delay, record.settings.far_start, far_taps)
                refused_range = not accepted
                records.append(Apply(record.frame, copy.deepcopy(record.settings), accepted))
                if accepted:
                    pending.append((frame + latency.APPLY_FRAMES, copy.deepcopy(record.settings)))
        for start, new in list(pending):
            if start == frame:
                current = new
                pending.remove((start, new))

        for index, path in enumerate(paths):
            path.receive(frame)
            u = path.cancel(frame, current, current.paths[index])
            path.transmit(u)

    return BlockResult([p.finish() for p in paths], records, current, refused_range, frames)


def loop_response(lag, start_cycle=0, amplitude=4096, frames=64):
    """rx(n) seen by the canceller for a forward impulse u(m0) = amplitude through a unity echo of the given lag."""
    shift = 8
    path = Path(frames, 8, carrier=[(0, 0)] * start_cycle + [(0, 1)] * (8 * frames), echo=EchoPath(shift, [(lag, 1 << shift)]))
    for _ in range(latency.TX_FRAMES):
        path.transmit((0, 0))
    impulse_frame = 8
    response = []
    for frame in range(frames):
        path.receive(frame)
        source = frame - latency.RX_FRAMES
        response.append(path.decimator.rx[source] if source >= 0 else (0, 0))
        path.transmit((amplitude, 0) if frame == impulse_frame else (0, 0))
    return [(n - impulse_frame, value) for n, value in enumerate(response) if n > impulse_frame]
