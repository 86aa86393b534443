"""Dechirp of a captured block for one Doppler-rate hypothesis, bit-exact to the RTL."""

from .sincos import sincos48

MASK48 = (1 << 48) - 1
HALF = 512


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - ((value >> (width - 1) & 1) << width)


def saturate(value):
    return max(-32768, min(32767, value))


def pack(re, im):
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def unpack(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


def bit_reverse(value, width=10):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def phases(rate):
    """Phases of generator A (n = c) and B (n = c + 512) for c = 0..511."""
    rho = to_signed(rate, 48)
    phase_a = 0
    step_a = (rho >> 1) & MASK48
    phase_b = (rho << 17) & MASK48
    step_b = ((rho >> 1) + (rho << 9)) & MASK48
    out_a = []
    out_b = []
    for _ in range(HALF):
        out_a.append(phase_a)
        out_b.append(phase_b)
        phase_a = (phase_a + step_a) & MASK48
        phase_b = (phase_b + step_b) & MASK48
        step_a = (step_a + rho) & MASK48
        step_b = (step_b + rho) & MASK48
    return out_a + out_b


def rotate(word, phase):
    """Multiply a sample by exp(-j*phase) with the specification's rounding."""
    i, q = unpack(word)
    cos, sin = sincos48(phase)
    re = saturate((i * cos + q * sin + (1 << 14)) >> 15)
    im = saturate((q * cos - i * sin + (1 << 14)) >> 15)
    return pack(re, im)


def dechirp(samples, rate):
    """Natural-order dechirped words of a 1,024-word block."""
    return [rotate(word, phase) for word, phase in zip(samples, phases(rate))]


def load_cycles(samples, rate):
    """Load-port writes, one tuple (addr0, addr1, data0, data1) per cycle."""
    words = dechirp(samples, rate)
    cycles = []
    for c in range(HALF):
        cycles.append((bit_reverse(c), bit_reverse(c + HALF), words[c], words[c + HALF]))
    return cycles


def twiddle_fill():
    """Twiddle-table words written after reset, entry k = {cos, sin} at phase k."""
    words = []
    for k in range(256):
        cos, sin = sincos48(k << 38)
        words.append(pack(cos, sin))
    return words
