"""Carrier NCO: 48-bit phase accumulator with load and add, sine and cosine for the mixer."""

from .sincos import sincos48

MASK48 = (1 << 48) - 1


class CarrierNco:
    def __init__(self):
        self.phase = 0
        self.cosine = 32767
        self.sine = 0

    def clock(self, step, freq, add_valid, add_phase, load_abs, load_phase):
        self.cosine, self.sine = sincos48(self.phase)
        if load_abs:
            self.phase = load_phase & MASK48
        else:
            total = self.phase
            if step:
                total += freq
            if add_valid:
                total += add_phase
            self.phase = total & MASK48
