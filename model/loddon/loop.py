"""Closed carrier loop, bit-exact to the RTL cycle by cycle, with an ADC tone source.

Run as a module to print the lock figures for the default gains.
"""

import math
import random

from .front_end import FrontEnd
from .loop_filter import LoopFilter
from .nco import CarrierNco, MASK48
from .phase_detector import PhaseDetector

ADC_RATE = 19.5e6
HI_RATE = 78e6
LOOP_CYCLES = 64
DEFAULT_GAINS_WIDE = (2, 13, 22)
DEFAULT_GAINS_CRUISE = (3, 14, 22)
TRANSPORT_LIMIT = 24

IDLE_INPUTS = {
    "fifo_valid": 0, "fifo_data": 0, "cruise": 0, "flush": 0, "squash": 0, "enable": 0,
    "gains_wide": DEFAULT_GAINS_WIDE, "gains_cruise": DEFAULT_GAINS_CRUISE,
    "load": 0, "load_freq": 0, "load_rate": 0, "load_abs": 0, "load_phase": 0,
    "add_valid": 0, "add_phase": 0, "seq_valid": 0, "seq_i": 0, "seq_q": 0, "snapshot": 0,
}


class Loop:
    """Front end, carrier NCO, phase detector and loop filter wired as in the top."""

    def __init__(self):
        self.front_end = FrontEnd()
        self.nco = CarrierNco()
        self.detector = PhaseDetector()
        self.filter = LoopFilter()

    def cycle(self, inputs):
        """Advance one core cycle and return the signals seen during it."""
        front_end, nco, detector, loop_filter = self.front_end, self.nco, self.detector, self.filter
        kick_valid, kick = loop_filter.kick(inputs["load"])
        add_valid = inputs["add_valid"] or kick_valid
        add_phase = inputs["add_phase"] if inputs["add_valid"] else kick
        seen = {
            "fifo_pop": inputs["fifo_valid"],
            "loop_valid": front_end.loop_valid, "loop_i": front_end.loop_i, "loop_q": front_end.loop_q,
            "boundary": front_end.boundary, "gaps": front_end.gaps,
            "phase": nco.phase, "cosine": nco.cosine, "sine": nco.sine,
            "pd_valid": detector.out_valid, "pd_seq": detector.out_seq,
            "pd_phase": detector.phase, "pd_magnitude": detector.magnitude,
            "freq": loop_filter.freq & MASK48, "rate": loop_filter.rate & MASK48,
            "kick_valid": kick_valid, "kick": kick & MASK48,
            "err_last": loop_filter.err_last, "err_worst": loop_filter.err_worst,
            "transport_worst": loop_filter.transport_worst,
        }
        cosine, sine = nco.cosine, nco.sine
        error_valid = detector.out_valid and not detector.out_seq
        nco.clock(inputs["fifo_valid"], loop_filter.freq, add_valid, add_phase,
                  inputs["load_abs"], inputs["load_phase"])
        detector.clock(front_end.loop_valid, front_end.loop_i, front_end.loop_q,
                       inputs["seq_valid"], inputs["seq_i"], inputs["seq_q"], inputs["squash"])
        loop_filter.clock(inputs["enable"], inputs["cruise"], inputs["gains_wide"], inputs["gains_cruise"],
                          error_valid, detector.phase if error_valid else 0, front_end.loop_valid,
                          inputs["load"], inputs["load_freq"], inputs["load_rate"], inputs["snapshot"],
                          inputs["squash"])
        front_end.clock(inputs["fifo_valid"], inputs["fifo_data"], cosine, sine,
                        inputs["cruise"], inputs["flush"])
        return seen


def freq_word(hertz):
    return round(hertz / ADC_RATE * (1 << 48))


def rate_word(hertz_per_second, cruise):
    loop_period = LOOP_CYCLES * (2 if cruise else 1) / HI_RATE
    return round(hertz_per_second * loop_period / ADC_RATE * (1 << 48))


class Uplink:
    """Carrier tone at the ADC with an asynchronous FIFO in front of the core.

    Time counts clk_hi periods, so an ADC sample takes 4 units and a cruise cycle 2.
    """

    SYNC_UNITS = 6

    def __init__(self, offset_hz, rate_hz_s=0.0, amplitude=1500.0, noise=0.0, phase=0.0, seed=1):
        self.offset_hz = offset_hz
        self.rate_hz_s = rate_hz_s
        self.amplitude = amplitude
        self.noise = noise
        self.phase = phase
        self.random = random.Random(seed)
        self.time = 0
        self.next_index = 0
        self.queue = []
        self.popped = None

    def carrier_turns(self, index):
        seconds = index / ADC_RATE
        return self.phase + self.offset_hz * seconds + 0.5 * self.rate_hz_s * seconds * seconds

    def sample(self, index):
        angle = 2 * math.pi * self.carrier_turns(index)
        noise_i = self.random.gauss(0.0, self.noise) if self.noise else 0.0
        noise_q = self.random.gauss(0.0, self.noise) if self.noise else 0.0
        value_i = max(-2048, min(2047, math.floor(self.amplitude * math.cos(angle) + noise_i + 0.5)))
        value_q = max(-2048, min(2047, math.floor(self.amplitude * math.sin(angle) + noise_q + 0.5)))
        return value_i, value_q

    def advance(self, units):
        """Move time on by a core cycle (or a clock pause) and queue the samples that arrived."""
        self.time += units
        while 4 * self.next_index + self.SYNC_UNITS <= self.time:
            if len(self.queue) < 16:
                self.queue.append(self.next_index)
            self.next_index += 1

    def head_index(self):
        return self.queue[0] if self.queue else self.next_index

    def pop(self):
        if not self.queue:
            return 0, 0
        self.popped = self.queue.pop(0)
        value_i, value_q = self.sample(self.popped)
        return 1, ((value_i & 0xFFF) << 12) | (value_q & 0xFFF)


class Run:
    """Closed-loop run with handover, mode switches and loop-state loads at boundaries."""

    SWITCH_PAUSE_UNITS = 6

    def __init__(self, uplink, gains_wide=DEFAULT_GAINS_WIDE, gains_cruise=DEFAULT_GAINS_CRUISE):
        self.loop = Loop()
        self.uplink = uplink
        self.inputs = dict(IDLE_INPUTS, gains_wide=gains_wide, gains_cruise=gains_cruise)
        self.cruise_clock = 0
        self.clock_switch_in = None
        self.pending = []
        self.cycles = 0
        self.errors = []
        self.tracking = []

    def handover(self, freq_error_hz, rate_hz_s, phase_error_deg):
        """Load freq, rate and absolute phase at the next boundary, then close the loop."""
        self.pending.append(("handover", freq_error_hz, rate_hz_s, phase_error_deg))

    def switch(self, cruise):
        self.pending.append(("switch", cruise))

    def _apply(self, action, drive):
        uplink = self.uplink
        cruise = self.inputs["cruise"]
        if action[0] == "handover":
            _, freq_error_hz, rate_hz_s, phase_error_deg = action
            seconds = uplink.head_index() / ADC_RATE
            true_hz = uplink.offset_hz + uplink.rate_hz_s * seconds
            turns = uplink.carrier_turns(uplink.head_index()) - phase_error_deg / 360.0
            drive.update(load=1, load_abs=1, flush=1, squash=1,
                         load_freq=freq_word(true_hz + freq_error_hz) & MASK48,
                         load_rate=rate_word(rate_hz_s, cruise) & MASK48,
                         load_phase=round((turns % 1.0) * (1 << 48)) & MASK48)
            self.inputs["enable"] = 1
        else:
            drive.update(flush=1)
            self.inputs["cruise"] = action[1]
            self.clock_switch_in = 3

    def step(self):
        drive = dict(self.inputs)
        if self.pending and self.loop.front_end.boundary:
            self._apply(self.pending.pop(0), drive)
        drive["fifo_valid"], drive["fifo_data"] = self.uplink.pop()
        seen = self.loop.cycle(drive)
        if seen["pd_valid"] and not seen["pd_seq"] and drive["enable"]:
            self.errors.append((self.cycles, seen["pd_phase"]))
        if drive["fifo_valid"] and seen["boundary"] and drive["enable"]:
            turns = self.uplink.carrier_turns(self.uplink.popped) - seen["phase"] / (1 << 48)
            self.tracking.append((self.cycles, round(((turns + 0.5) % 1.0 - 0.5) * 65536)))
        self.cycles += 1

        units = 2 if self.cruise_clock else 1
        if self.clock_switch_in is not None:
            self.clock_switch_in -= 1
            if self.clock_switch_in == 0:
                self.clock_switch_in = None
                self.cruise_clock = self.inputs["cruise"]
                units += self.SWITCH_PAUSE_UNITS
        self.uplink.advance(units)
        return seen

    def run(self, cycles):
        for _ in range(cycles):
            self.step()


def degrees(error):
    return error * 360.0 / 65536


def settle_cycle(errors, start, limit_deg):
    """First cycle after start from which every error stays within the limit."""
    settled = None
    for cycle, error in errors:
        if cycle < start:
            continue
        if abs(degrees(error)) > limit_deg:
            settled = None
        elif settled is None:
            settled = cycle
    return settled


def worst_deg(errors, start, end):
    values = [abs(degrees(error)) for cycle, error in errors if start <= cycle < end]
    return max(values) if values else float("nan")


def rms_deg(errors, start, end):
    values = [degrees(error) ** 2 for cycle, error in errors if start <= cycle < end]
    return math.sqrt(sum(values) / len(values)) if values else float("nan")


def lock_figures(cruise, gains_wide=DEFAULT_GAINS_WIDE, gains_cruise=DEFAULT_GAINS_CRUISE, offset_hz=400.0,
                 rate_hz_s=100.0, noise=0.0, phase_error_deg=60.0, segment=40000, seed=1):
    """Handover in one mode with frequency, rate and phase errors, then a switch there and back."""
    uplink = Uplink(offset_hz=250e3, rate_hz_s=rate_hz_s, noise=noise, seed=seed)
    run = Run(uplink, gains_wide, gains_cruise)
    if cruise:
        run.switch(1)
    run.run(400)
    start = run.cycles
    run.handover(offset_hz, 0.0, phase_error_deg)
    run.run(segment)
    lock = settle_cycle(run.tracking, start, 5.0)
    settle = settle_cycle(run.tracking, start, 1.0)
    figures = {
        "lock_5deg_cycles": None if lock is None else lock - start,
        "settle_1deg_cycles": None if settle is None else settle - start,
        "steady_worst_deg": worst_deg(run.tracking, start + segment // 2, run.cycles),
        "steady_rms_deg": rms_deg(run.tracking, start + segment // 2, run.cycles),
    }
    switch_at = run.cycles
    run.switch(1 - cruise)
    run.run(segment // 2)
    run.switch(cruise)
    run.run(segment // 2)
    figures["switch_worst_deg"] = worst_deg(run.tracking, switch_at, run.cycles)
    figures["switch_worst_error_deg"] = worst_deg(run.errors, switch_at, run.cycles)
    figures["transport_cycles"] = run.loop.filter.transport_worst
    return figures


def switch_transport(segment=4000):
    """Worst transport delay of a loop that tracks in wide and switches to cruise and back."""
    return lock_figures(0, segment=segment)["transport_cycles"]


def main():
    for cruise in (0, 1):
        for noise in (0.0, 300.0):
            figures = lock_figures(cruise, noise=noise)
            text = ", ".join(f"{key} {value:.2f}" if isinstance(value, float) else f"{key} {value}"
                             for key, value in figures.items())
            print(f"{'cruise' if cruise else 'wide'} handover, noise {noise:.0f}: {text}")


if __name__ == "__main__":
    main()
