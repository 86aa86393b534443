"""FFT engine: bank map, butterfly, transform and peak search, bit-exact to the RTL."""

from .sincos import SINE_TABLE

POINTS = 1024
STAGES = 10
BANK_WORDS = 256


def bit_reverse(value, width=STAGES):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def parity(value):
    return bin(value).count("1") & 1


def bank_of(address):
    return (parity(address & 0x2AA) << 1) | parity(address)


def word_of(address):
    return address >> 2


def pack(re, im):
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def unpack(word):
    re = (word >> 16) & 0xFFFF
    im = word & 0xFFFF
    return re - ((re & 0x8000) << 1), im - ((im & 0x8000) << 1)


def saturate(value):
    return max(-32768, min(32767, value))


def round_shift(value, amount):
    return (value + (1 << (amount - 1))) >> amount


# Twiddle table

def twiddle_table():
    return [pack(SINE_TABLE[256 - k], SINE_TABLE[k]) for k in range(256)]


def twiddle(table, k):
    """(cos, sin) with W = cos - j*sin for k = 0..511."""
    cos, sin = unpack(table[k & 0xFF])
    if k >= 256:
        return -sin, cos
    return cos, sin


# Butterfly

def butterfly(a, b, w):
    a_re, a_im = a
    b_re, b_im = b
    cos, sin = w
    p_re = saturate(round_shift(b_re * cos + b_im * sin, 15))
    p_im = saturate(round_shift(b_im * cos - b_re * sin, 15))
    x = (saturate((a_re + p_re + 1) >> 1), saturate((a_im + p_im + 1) >> 1))
    y = (saturate((a_re - p_re + 1) >> 1), saturate((a_im - p_im + 1) >> 1))
    return x, y


# Schedule

def group_address(stage, count):
    """Base address of a group: count with zeros inserted at bits stage and stage ^ 1."""
    low = stage & ~1
    return ((count >> low) << (low + 2)) | (count & ((1 << low) - 1))


def twiddle_index(stage, address):
    return (address & ((1 << stage) - 1)) << (9 - stage)


def schedule(stage, butterflies=2):
    """Yield, cycle by cycle, a list of (top, bottom, k) per butterfly."""
    span = 1 << stage
    partner = 1 << (stage ^ 1)
    for count in range(256):
        base = group_address(stage, count)
        members = [base, base | partner]
        jobs = [(top, top | span, twiddle_index(stage, top)) for top in members]
        if butterflies == 2:
            yield jobs
        else:
            yield jobs[:1]
            yield jobs[1:]


def load_addresses(sample):
    """Engine address of input sample n (bit-reversed order)."""
    return bit_reverse(sample)


def transform(memory, table=None, butterflies=2):
    """Run ten stages in place on a list of 1,024 words in engine address order.

    Returns the natural-order result words and the result stream of the last
    stage as (bin, word) in the engine's order.
    """
    if table is None:
        table = twiddle_table()
    data = [unpack(word) for word in memory]
    stream = []
    for stage in range(STAGES):
        for cycle in schedule(stage, butterflies):
            for top, bottom, k in cycle:
                x, y = butterfly(data[top], data[bottom], twiddle(table, k))
                data[top] = x
                data[bottom] = y
                if stage == STAGES - 1:
                    stream.append((top, pack(*x)))
                    stream.append((bottom, pack(*y)))
    return [pack(*value) for value in data], stream


def load(samples):
    """Engine memory image after the load port has written natural-order samples."""
    memory = [0] * POINTS
    for n, word in enumerate(samples):
        memory[load_addresses(n)] = word
    return memory


def bank_images(memory):
    """Split a 1,024-word image into the four banks' 256-word contents."""
    banks = [[0] * BANK_WORDS for _ in range(4)]
    for address, word in enumerate(memory):
        banks[bank_of(address)][word_of(address)] = word
    return banks


# Peak search

def magnitude(word):
    re, im = unpack(word)
    high = max(abs(re), abs(im))
    low = min(abs(re), abs(im))
    return high + (low >> 1)


def peak(stream):
    """Strongest bin of a result stream; ties keep the first in stream order."""
    best = None
    for index, word in stream:
        value = magnitude(word)
        if best is None or value > best[2]:
            best = (index, word, value)
    return best
