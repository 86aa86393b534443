"""Downlink NCO on clk_dac: phase accumulator, 12-bit cosine and sine at the pins."""

from .sincos import sincos48

MASK48 = (1 << 48) - 1


def round12(value):
    """Round a 16-bit sample half up to 12 bits, saturating at +2047."""
    return min((value + 8) >> 4, 2047)


class DownlinkNco:
    """Cycle model. clock() takes the word handed over in that cycle, or None."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.freq = 0
        self.phase = 0
        self.running = False
        self.valid_delay = [False, False]
        self.lookup = (0, 0)
        self.outputs = (0, 0, False)

    def clock(self, word=None):
        """Advance one clk_dac cycle and return (dl_cos, dl_sin, dl_valid) after the edge."""
        valid = self.valid_delay[1]
        cosine, sine = self.lookup
        if valid:
            self.outputs = (round12(cosine), round12(sine), True)
        else:
            self.outputs = (0, 0, False)
        self.valid_delay = [self.running, self.valid_delay[0]]
        self.lookup = sincos48(self.phase)
        self.phase = (self.phase + self.freq) & MASK48
        if word is not None:
            self.freq = word & MASK48
            self.running = True
        return self.outputs
