"""Phase detector: CORDIC vectoring, two iterations per cycle, fixed latency."""

import math

LATENCY = 10
ITERATIONS = 16
GUARD_BITS = 2
ANGLE_BITS = 20
DATA_BITS = 21
ATAN_TABLE = [math.floor(math.atan(2.0 ** -k) / (2 * math.pi) * (1 << ANGLE_BITS) + 0.5) for k in range(ITERATIONS)]


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cordic(sample_i, sample_q):
    """Return (phase, magnitude): phase in turns x 2^16, magnitude about 0.823 |v|."""
    x = sample_i << GUARD_BITS
    y = sample_q << GUARD_BITS
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << (ANGLE_BITS - 1)
    angle_mask = (1 << ANGLE_BITS) - 1
    for k in range(ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> k), y - (x >> k), z + ATAN_TABLE[k]
        else:
            x, y, z = x - (y >> k), y + (x >> k), z - ATAN_TABLE[k]
        x = wrap(x, DATA_BITS)
        y = wrap(y, DATA_BITS)
        z &= angle_mask
    phase = wrap(((z + 8) & angle_mask) >> 4, 16)
    magnitude = (x >> (GUARD_BITS + 1)) & 0xFFFF
    return phase, magnitude


class PhaseDetector:
    def __init__(self):
        self.pipe = [None] * LATENCY
        self.out_valid = 0
        self.out_seq = 0
        self.phase = 0
        self.magnitude = 0

    def clock(self, valid, sample_i, sample_q, seq_valid, seq_i, seq_q, squash):
        if squash:
            self.pipe = [None] * LATENCY
        else:
            entry = None
            if seq_valid:
                entry = cordic(seq_i, seq_q) + (1,)
            elif valid:
                entry = cordic(sample_i, sample_q) + (0,)
            self.pipe = [entry] + self.pipe[:-1]
        head = self.pipe[-1]
        if head is None:
            self.out_valid = 0
        else:
            self.out_valid = 1
            self.phase, self.magnitude, self.out_seq = head
