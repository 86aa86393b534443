"""Acquisition: capture, rate sweep, threshold and handover values, bit-exact to the RTL."""

from . import fft
from .dechirp import MASK48, dechirp, to_signed

BLOCK = 1024

# APPLY command bits
SETTINGS = 0x1
LOAD = 0x2
START = 0x4
ABORT = 0x8


def after_apply(state, command):
    """What the sequencer does with an APPLY that reaches the core in a telemetry state.

    state is "idle", "capture", "sweep" (up to the handover) or "track". The result is
    "idle", "track", "restart" (a new capture) or the state unchanged. An abort goes before a
    load and a load before a start. Settings restart a capture or sweep whatever they change,
    so that one capture and its sweep use one set of them.
    """
    if command & ABORT:
        return "idle"
    if command & LOAD:
        return "track"
    if command & START or (command & SETTINGS and state in ("capture", "sweep")):
        return "restart"
    return state


def loop_after_apply(state, command, freq, rate, center, switch=None):
    """Sequencer state and the two integrators after an APPLY, while the loop stays open.

    freq and rate are the integrators as the apply's boundary finds them, center is the
    CENTER_FREQ in force after the apply, and switch is "cruise" or "wide" when the apply also
    switches the mode. Returns (state, freq, rate) with state "idle", "capture" or "track",
    and freq and rate None once the loop tracks, since they then move with every update.
    An abort keeps both integrators whatever else the apply holds. A start, or settings in a
    capture or sweep, clears the rate and loads CENTER_FREQ at that same boundary, even where
    the new capture has to wait for a dechirp pass to end.
    """
    if switch == "cruise":
        rate = (rate << 1) & MASK48
    elif switch == "wide":
        rate = (to_signed(rate, 48) >> 1) & MASK48
    after = after_apply(state, command)
    if after == "track":
        return "track", None, None
    if after == "restart":
        return "capture", center & MASK48, 0
    return after, freq, rate


def capture(samples):
    """Capture-buffer contents: the first 1,024 valid loop samples as words."""
    block = list(samples[:BLOCK])
    if len(block) < BLOCK:
        raise ValueError("capture needs 1,024 samples")
    return block[:512], block[512:]


def hypothesis_count(setting, butterflies=2):
    """Hypotheses run for a HYPOTHESES setting, limited to 1..8*BUTTERFLIES."""
    return min(max(setting, 1), 8 * butterflies)


def rate_of(rate_base, rate_step, hypothesis):
    return (rate_base + hypothesis * rate_step) & MASK48


def transform_peak(block, rate, butterflies=2, table=None):
    """(bin, word, magnitude) of the strongest bin for one hypothesis."""
    memory = fft.load(dechirp(block, rate))
    _, stream = fft.transform(memory, table, butterflies)
    return fft.peak(stream)


def sweep(block, rate_base, rate_step, setting, butterflies=2):
    """Run every hypothesis and keep the best (strictly greater replaces).

    Returns (results, best) where results holds one (bin, word, magnitude)
    per hypothesis and best is (hypothesis, bin, word, magnitude, rate).
    """
    table = fft.twiddle_table()
    results = []
    best = None
    for hypothesis in range(hypothesis_count(setting, butterflies)):
        rate = rate_of(rate_base, rate_step, hypothesis)
        found = transform_peak(block, rate, butterflies, table)
        results.append(found)
        if best is None or found[2] > best[3]:
            best = (hypothesis, found[0], found[1], found[2], rate)
    return results, best


def signed_bin(index):
    return index - BLOCK if index >= BLOCK // 2 else index


EXTRAPOLATION = 2


def handover(center, rate, index, pd_phase, sample, cruise):
    """Loop state for a handover at loop sample `sample` (first captured = 0).

    Returns (freq, rate, phase_add), each 48 bits: the frequency and rate
    integrators' new values and the step added to the NCO phase.
    pd_phase is the phase detector's 16-bit answer for the peak bin. The state
    is extrapolated to EXTRAPOLATION loop samples past the handover sample.
    """
    sample = sample + EXTRAPOLATION
    shift = 5 if cruise else 4
    rho = to_signed(rate, 48)
    k = signed_bin(index)
    freq = (center + ((k << 38) >> shift) + ((rho * sample) >> shift)) & MASK48
    new_rate = (rho >> shift) & MASK48
    theta0 = (pd_phase & 0xFFFF) << 32
    phase_add = (theta0 + ((k * sample) << 38) + ((rho * sample * sample) >> 1)) & MASK48
    return freq, new_rate, phase_add
