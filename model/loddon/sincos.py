"""Quarter-wave sine and cosine lookup shared by every unit."""

import math

SINE_TABLE = [math.floor(32767 * math.sin(2 * math.pi * i / 1024) + 0.5) for i in range(257)]


def sincos(phase10):
    """Return (cosine, sine) for a 10-bit phase, 1024 steps per turn."""
    quadrant = (phase10 >> 8) & 3
    index = phase10 & 0xFF
    direct = SINE_TABLE[index]
    mirror = SINE_TABLE[256 - index]
    if quadrant == 0:
        return mirror, direct
    if quadrant == 1:
        return -direct, mirror
    if quadrant == 2:
        return -mirror, -direct
    return direct, -mirror


def sincos48(phase):
    """Cosine and sine of a 48-bit phase, truncated to its top ten bits."""
    return sincos((phase >> 38) & 0x3FF)
