#!/usr/bin/env python3
"""Write the loop testbench's stimulus and expected outputs from the reference model."""

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from loddon.loop import IDLE_INPUTS, Loop, Uplink, freq_word, rate_word  # noqa: E402
from loddon.phase_detector import cordic  # noqa: E402

MASK48 = (1 << 48) - 1

# name and width of each field, most significant first as in the testbench
INPUT_FIELDS = [
    ("active", 1), ("fifo_valid", 1), ("fifo_data", 25), ("cruise", 1), ("flush", 1), ("squash", 1),
    ("enable", 1), ("load", 1), ("load_abs", 1), ("add_valid", 1), ("seq_valid", 1), ("snapshot", 1),
    ("kp_wide", 6), ("kf_wide", 6), ("kr_wide", 6), ("kp_cruise", 6), ("kf_cruise", 6), ("kr_cruise", 6),
    ("load_freq", 48), ("load_rate", 48), ("load_phase", 48), ("add_phase", 48), ("seq_i", 16), ("seq_q", 16),
]
EXPECTED_FIELDS = [
    ("fifo_pop", 1), ("loop_valid", 1), ("boundary", 1), ("pd_valid", 1), ("pd_seq", 1), ("kick_valid", 1),
    ("loop_i", 16), ("loop_q", 16), ("gaps", 16), ("phase", 48), ("cosine", 16), ("sine", 16),
    ("pd_phase", 16), ("pd_magnitude", 16), ("freq", 48), ("rate", 48), ("kick", 48),
    ("err_last", 16), ("err_worst", 16), ("transport_worst", 8),
]


def pack(fields, values):
    word = 0
    total = 0
    for name, width in fields:
        word = (word << width) | (values[name] & ((1 << width) - 1))
        total += width
    return f"{word:0{(total + 3) // 4}x}"


def check_cordic(generator):
    """Model self-check: CORDIC angle against atan2 over random and extreme vectors."""
    corners = [(-32768, -32768), (32767, 32767), (-32768, 0), (0, -32768), (1, 0), (0, 1), (-1, 0), (5, -3)]
    cases = corners + [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(2000)]
    worst = 0.0
    for value_i, value_q in cases:
        phase, _ = cordic(value_i, value_q)
        if abs(value_i) + abs(value_q) < 64:
            continue
        reference = math.atan2(value_q, value_i) / (2 * math.pi) * 65536
        error = (phase - reference + 32768) % 65536 - 32768
        worst = max(worst, abs(error))
    if worst > 3.0:
        raise SystemExit(f"CORDIC angle error {worst:.2f} LSB exceeds 3")
    return worst


class Stimulus:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.loop = Loop()
        self.uplink = Uplink(offset_hz=250e3, rate_hz_s=2e8, amplitude=1800.0, noise=40.0, seed=seed)
        self.base = dict(IDLE_INPUTS)
        self.base.update(kp_wide=2, kf_wide=13, kr_wide=22, kp_cruise=3, kf_cruise=14, kr_cruise=22)
        self.inputs = []
        self.expected = []
        self.sample_period = 4
        self.starved = False
        self.cycle = 0

    def gains(self, values):
        keys = ["kp_wide", "kf_wide", "kr_wide", "kp_cruise", "kf_cruise", "kr_cruise"]
        self.base.update(zip(keys, values))

    def step(self, **pulses):
        drive = dict(self.base, **pulses)
        drive["gains_wide"] = (drive["kp_wide"], drive["kf_wide"], drive["kr_wide"])
        drive["gains_cruise"] = (drive["kp_cruise"], drive["kf_cruise"], drive["kr_cruise"])
        if self.starved:
            drive["fifo_valid"], drive["fifo_data"] = 0, 0
        else:
            drive["fifo_valid"], drive["fifo_data"] = self.uplink.pop()
            if drive["fifo_valid"] and self.random.random() < 0.01:
                drive["fifo_data"] |= 1 << 24
        seen = self.loop.cycle(drive)
        drive["active"] = 1
        self.inputs.append(pack(INPUT_FIELDS, drive))
        self.expected.append(pack(EXPECTED_FIELDS, seen))
        self.uplink.advance(4 // self.sample_period)
        self.cycle += 1
        return seen

    def run(self, cycles, **pulses):
        for _ in range(cycles):
            self.step(**pulses)

    def at_boundary(self, **pulses):
        while not self.loop.front_end.boundary:
            self.step()
        return self.step(**pulses)

    def switch(self, cruise):
        self.base["cruise"] = cruise
        self.at_boundary(flush=1)
        self.run(3)
        self.sample_period = 2 if cruise else 4
        self.uplink.advance(6)

    def true_freq(self):
        seconds = self.uplink.head_index() / 19.5e6
        return freq_word(self.uplink.offset_hz + self.uplink.rate_hz_s * seconds)


def build(seed):
    stimulus = Stimulus(seed)
    generator = stimulus.random

    # open loop, the tone turns through every angle
    stimulus.run(1500)

    # peak bins from the sequencer, extremes included
    extremes = [(-32768, -32768), (32767, 32767), (-32768, 32767), (0, 0), (0, -32768), (-1, -1)]
    for value_i, value_q in extremes + [(generator.randint(-32768, 32767), generator.randint(-32768, 32767))
                                        for _ in range(60)]:
        stimulus.step(seq_valid=1, seq_i=value_i, seq_q=value_q)
    stimulus.run(100)

    # handover with a relative phase, then track
    stimulus.base["enable"] = 1
    stimulus.at_boundary(load=1, squash=1, flush=1, add_valid=1, add_phase=generator.getrandbits(48),
                         load_freq=(stimulus.true_freq() + freq_word(400.0)) & MASK48,
                         load_rate=rate_word(2e8, 0) & MASK48)
    stimulus.run(3000)
    stimulus.step(snapshot=1)
    stimulus.run(500)

    # wide to cruise, ring load in cruise, back to wide
    stimulus.switch(1)
    stimulus.run(2500)
    stimulus.at_boundary(load=1, load_abs=1, squash=1, flush=1, load_phase=generator.getrandbits(48),
                         load_freq=(stimulus.true_freq() - freq_word(300.0)) & MASK48,
                         load_rate=rate_word(1e8, 1) & MASK48)
    stimulus.run(2500)
    stimulus.step(snapshot=1)
    stimulus.switch(0)
    stimulus.run(2500)

    # starved FIFO gives substitute boundaries, then a burst at one sample per cycle
    stimulus.starved = True
    stimulus.run(600)
    stimulus.starved = False
    stimulus.run(400)

    # random gains, including full-scale shifts
    for _ in range(8):
        stimulus.gains([generator.randint(0, 63) for _ in range(6)])
        stimulus.run(200)
    stimulus.gains([2, 13, 22, 3, 14, 22])
    stimulus.at_boundary(load=1, load_abs=1, squash=1, flush=1, load_phase=generator.getrandbits(48),
                         load_freq=stimulus.true_freq() & MASK48, load_rate=0)
    stimulus.run(1000)

    # random control pulses anywhere in the cycle
    for _ in range(3000):
        pulses = {}
        draw = generator.random()
        if draw < 0.004:
            pulses = dict(flush=1)
        elif draw < 0.008:
            pulses = dict(squash=1)
        elif draw < 0.012:
            pulses = dict(load=1, load_freq=generator.getrandbits(48), load_rate=generator.getrandbits(48))
        elif draw < 0.016:
            pulses = dict(load_abs=1, load_phase=generator.getrandbits(48))
        elif draw < 0.020:
            pulses = dict(add_valid=1, add_phase=generator.getrandbits(48))
        elif draw < 0.030:
            pulses = dict(snapshot=1)
        elif draw < 0.034:
            stimulus.base["enable"] ^= 1
        elif draw < 0.036:
            stimulus.base["cruise"] ^= 1
            stimulus.sample_period = 2 if stimulus.base["cruise"] else 4
        stimulus.step(**pulses)
    return stimulus


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()

    worst = check_cordic(random.Random(arguments.seed))
    stimulus = build(arguments.seed)
    arguments.directory.mkdir(parents=True, exist_ok=True)
    (arguments.directory / "loop_inputs.hex").write_text("\n".join(stimulus.inputs) + "\n")
    (arguments.directory / "loop_expected.hex").write_text("\n".join(stimulus.expected) + "\n")
    filter_state = stimulus.loop.filter
    print(f"{len(stimulus.inputs)} cycles, CORDIC worst {worst:.2f} LSB, "
          f"transport {filter_state.transport_worst}, gaps {stimulus.loop.front_end.gaps}")


if __name__ == "__main__":
    main()
