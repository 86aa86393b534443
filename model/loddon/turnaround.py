"""Turnaround: downlink frequency word from the tracked frequency, ratio and ramp."""

MASK48 = (1 << 48) - 1


def signed48(value):
    value &= MASK48
    return value - (1 << 48) if value >> 47 else value


def downlink_word(freq, ratio, ramp):
    """((freq * ratio) >>> 31) + ramp, wrapped to 48 bits."""
    product = signed48(freq) * (ratio & 0xFFFFFFFF)
    return ((product >> 31) + ramp) & MASK48


class Turnaround:
    """One word per loop sample, the ramp advancing after each."""

    def __init__(self):
        self.ramp = 0

    def sample(self, freq, ratio, ramp_rate):
        word = downlink_word(freq, ratio, self.ramp)
        self.ramp = (self.ramp + ramp_rate) & MASK48
        return word
