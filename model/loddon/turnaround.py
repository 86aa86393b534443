"""Turnaround: downlink frequency word from the tracked frequency, ratio and ramp."""

MASK48 = (1 << 48) - 1
RAMP_PERIOD = 64


def signed48(value):
    value &= MASK48
    return value - (1 << 48) if value >> 47 else value


def downlink_word(freq, ratio, ramp):
    """((freq * ratio) >>> 31) + ramp, wrapped to 48 bits."""
    product = signed48(freq) * (ratio & 0xFFFFFFFF)
    return ((product >> 31) + ramp) & MASK48


class Turnaround:
    """One word per boundary, and a ramp that steps every 64 core cycles from reset.

    The ramp runs on core cycles, not on boundaries, so it keeps its slope when
    substitute boundaries replace the uplink's. A word takes the ramp as it stands
    at the start of its boundary cycle.
    """

    def __init__(self):
        self.ramp = 0
        self.count = 0

    def sample(self, freq, ratio):
        return downlink_word(freq, ratio, self.ramp)

    def cycle(self, ramp_rate):
        if self.count == RAMP_PERIOD - 1:
            self.ramp = (self.ramp + ramp_rate) & MASK48
        self.count = (self.count + 1) % RAMP_PERIOD

    def run(self, strobes, freq, ratio, ramp_rate):
        """Words for a list of strobe flags, one per core cycle from reset."""
        words = []
        for strobe in strobes:
            if strobe:
                words.append(self.sample(freq, ratio))
            self.cycle(ramp_rate)
        return words
