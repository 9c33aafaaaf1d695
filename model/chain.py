"""Receive and transmit chains of one path: fs/4 mixers and half-band stages."""

from .arith import round_shift, saturate

HB1 = (-1, 0, 9, 16, 9, 0, -1)
HB2 = (1, 0, -11, 0, 74, 128, 74, 0, -11, 0, 1)
HB3 = (3, 0, -31, 0, 114, 0, -328, 0, 1266, 2048, 1266, 0, -328, 0, 114, 0, -31, 0, 3)


class Sequence:
    """Growing signal indexed from 0, reading zero before its first sample."""

    def __init__(self):
        self.values = []

    def __getitem__(self, index):
        if index < 0:
            return 0
        return self.values[index]

    def set(self, index, value):
        while len(self.values) <= index:
            self.values.append(0)
        self.values[index] = value

    def __len__(self):
        return len(self.values)


def fir(sequence, newest, coefficients):
    total = 0
    for i, coefficient in enumerate(coefficients):
        if coefficient:
            total += coefficient * sequence[newest - i]
    return total


class Decimator:
    """Mixer and three decimate-by-2 stages, one complex output per frame."""

    def __init__(self):
        self.xm = (Sequence(), Sequence())
        self.y1 = (Sequence(), Sequence())
        self.y2 = (Sequence(), Sequence())
        self.rx = []

    def frame(self, samples):
        # samples are a[8k] to a[8k + 7] of aligned frame k
        k = len(self.rx)
        for j, sample in enumerate(samples):
            c = 8 * k + j
            phase = c % 4
            real = (sample, 0, -sample, 0)[phase]
            imag = (0, -sample, 0, sample)[phase]
            self.xm[0].set(c, real)
            self.xm[1].set(c, imag)

        for m in range(4 * k, 4 * k + 4):
            for part in (0, 1):
                self.y1[part].set(m, saturate(fir(self.xm[part], 2 * m + 1, HB1), 16))

        for q in range(2 * k, 2 * k + 2):
            for part in (0, 1):
                total = fir(self.y1[part], 2 * q + 1, HB2)
                self.y2[part].set(q, saturate(round_shift(total, 8), 16))

        rx = tuple(saturate(round_shift(fir(self.y2[part], 2 * k + 1, HB3), 12), 16) for part in (0, 1))
        self.rx.append(rx)
        return rx


class Interpolator:
    """Three interpolate-by-2 stages and the mixer to real, eight DAC samples per frame."""

    def __init__(self):
        self.v1 = (Sequence(), Sequence())
        self.v2 = (Sequence(), Sequence())
        self.v3 = (Sequence(), Sequence())
        self.frames = 0

    def frame(self, u_tx):
        m = self.frames
        self.frames += 1
        for part in (0, 1):
            self.v1[part].set(2 * m, u_tx[part])
            self.v1[part].set(2 * m + 1, 0)

        for t in range(2 * m, 2 * m + 2):
            for part in (0, 1):
                z1 = saturate(round_shift(fir(self.v1[part], t, HB3), 11), 16)
                self.v2[part].set(2 * t, z1)
                self.v2[part].set(2 * t + 1, 0)

        for t in range(4 * m, 4 * m + 4):
            for part in (0, 1):
                z2 = saturate(round_shift(fir(self.v2[part], t, HB2), 7), 16)
                self.v3[part].set(2 * t, z2)
                self.v3[part].set(2 * t + 1, 0)

        output = []
        for c in range(8 * m, 8 * m + 8):
            real = saturate(round_shift(fir(self.v3[0], c, HB1), 4), 16)
            imag = saturate(round_shift(fir(self.v3[1], c, HB1), 4), 16)
            r = (real, -imag, -real, imag)[c % 4]
            output.append(saturate(round_shift(r, 4), 12))
        return output
