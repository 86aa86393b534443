#!/usr/bin/env python3
"""Write tests/cases/mode_switch.hex: the mode-switch run, the loop model's trajectory and the tolerances."""

import argparse
import math
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from loddon.loop import (ADC_RATE, DEFAULT_GAINS_CRUISE, DEFAULT_GAINS_WIDE, MASK48, Run, Uplink,  # noqa: E402
                         degrees, freq_word, rate_word)
from loddon.loop_filter import wrap48  # noqa: E402

OFFSET_HZ = 250e3
RATE_HZ_S = 2000.0
AMPLITUDE = 1500
PHASE_TURNS = 0.3
LOAD_CYCLES = 1000

# Core cycles from the in-lock start
CRUISE_AT = 4000
WIDE_AT = 16000
END_AT = 20000
TAIL = 1000

# Phase step of the tone in cruise, below the start's own transient of 0.18 degrees
STEP_DEG = 0.1
STEP_AFTER = 6000

# The bench's APPLY frame raises its request at byte 6, about 7.5 cycles of the 10 MHz ring
# clock after it starts, and the core takes it at the boundary after that.
APPLY_NS = 750.0
CORE_NS = {0: 1e3 / 78.0, 1: 1e3 / 39.0}

# Tolerances, in the units of the telemetry
# One LSB of phase error moves the rate integrator by 2^(32 - kr) and the frequency integrator
# by 2^(32 - kf) in a loop sample. Model runs whose switches are moved by up to 128 cycles
# and whose tone starts up to three clk_hi periods later depart from the case by at most
# 2 LSB of phase error and 4 of these steps in each integrator, with the wide mode's kf
# (--spread prints them). The tolerances are twice that.
KR = DEFAULT_GAINS_WIDE[2]
KF = DEFAULT_GAINS_WIDE[1]
PHASE_TOLERANCE = 4
RATE_TOLERANCE = 8 << (32 - KR)
FREQ_TOLERANCE = 8 << (32 - KF)
SLACK_CYCLES = 64

HEADER = [
    "amplitude", "offset_mhz", "rate_mhz_s", "phase_turns_2p32", "load_freq", "load_rate", "load_phase",
    "gains_wide", "gains_cruise", "cruise_at", "wide_at", "end_at", "model_worst_mdeg", "step_turns_2p32",
    "step_after", "model_cruise_switch", "model_wide_switch", "phase_tolerance", "rate_tolerance",
    "freq_tolerance", "slack_cycles", "entries",
]


class BenchUplink(Uplink):
    """The tone reaches the ADC only once the loop state has been loaded, as in the testbench,
    and takes a phase step when asked."""

    def __init__(self, start_units, **kwargs):
        super().__init__(**kwargs)
        self.start_units = start_units
        self.step_index = None
        self.step_turns = 0.0

    def carrier_turns(self, index):
        turns = super().carrier_turns(index)
        if self.step_index is not None and index >= self.step_index:
            turns += self.step_turns
        return turns

    def advance(self, units):
        self.time += units
        while 4 * self.next_index + self.SYNC_UNITS + self.start_units <= self.time:
            if len(self.queue) < 16:
                self.queue.append(self.next_index)
            self.next_index += 1


def gains_word(gains):
    kp, kf, kr = gains
    return kp | (kf << 8) | (kr << 16)


def word(value):
    return value & ((1 << 64) - 1)


def simulate(delays=(0, 0), start_units=0):
    """Run the bench's scenario in the model and return its trajectory and clock switches.

    delays moves the two switch requests by some core cycles, start_units the tone's start.
    """
    uplink = BenchUplink(LOAD_CYCLES + start_units, offset_hz=OFFSET_HZ, rate_hz_s=RATE_HZ_S,
                         amplitude=AMPLITUDE, phase=PHASE_TURNS)
    run = Run(uplink, DEFAULT_GAINS_WIDE, DEFAULT_GAINS_CRUISE)
    run.handover(0.0, RATE_HZ_S, 0.0)
    run.run(LOAD_CYCLES)
    start = run.cycles

    requests = {
        CRUISE_AT + math.ceil(APPLY_NS / CORE_NS[0]) + delays[0]: 1,
        WIDE_AT + math.ceil(APPLY_NS / CORE_NS[1]) + delays[1]: 0,
    }
    switches = []
    trajectory = []
    while run.cycles - start < END_AT + TAIL:
        cycle = run.cycles - start
        if cycle in requests:
            run.switch(requests[cycle])
        if len(switches) == 1 and cycle == switches[0] + STEP_AFTER:
            uplink.step_index = uplink.next_index + 2
            uplink.step_turns = STEP_DEG / 360.0
        clock = run.cruise_clock
        errors = len(run.errors)
        run.step()
        if run.cruise_clock != clock:
            switches.append(run.cycles - start)
        if len(run.errors) > errors:
            _, error = run.errors[-1]
            truth = freq_word(OFFSET_HZ + RATE_HZ_S * uplink.head_index() / ADC_RATE)
            loop_filter = run.loop.filter
            trajectory.append((cycle, abs(error), wrap48(loop_filter.rate), wrap48(loop_filter.freq) - truth))
    if len(switches) != 2:
        sys.exit(f"model: {len(switches)} clock switches instead of 2")
    return trajectory, switches


def segment_offsets(trajectory, switches):
    """Each entry as (segment, cycles since the segment began, values)."""
    starts = [0] + switches
    result = []
    for entry in trajectory:
        segment = sum(1 for switch in switches if entry[0] >= switch)
        result.append((segment, entry[0] - starts[segment], entry[1:]))
    return result


def departure(reference, other):
    """Largest distance of the other run's values from the reference's range within the slack,
    with both runs aligned on their clock switches."""
    worst = [0, 0, 0]
    for segment, offset, values in other:
        near = [entry[2] for entry in reference
                if entry[0] == segment and abs(entry[1] - offset) <= SLACK_CYCLES]
        if not near:
            continue
        for column, value in enumerate(values):
            low = min(entry[column] for entry in near)
            high = max(entry[column] for entry in near)
            worst[column] = max(worst[column], low - value, value - high)
    return worst


def spread():
    """Print how far model runs with other switch moments and tone starts depart from the case."""
    reference = segment_offsets(*simulate())
    worst = [0, 0, 0]
    for delays, start_units in (((0, 0), 2), ((32, 96), 1), ((64, 64), 3), ((96, 16), 0), ((128, 128), 2),
                                ((16, 128), 1), ((128, 0), 3), ((48, 112), 0)):
        departures = departure(reference, segment_offsets(*simulate(delays, start_units)))
        worst = [max(pair) for pair in zip(worst, departures)]
        print(f"switches moved by {delays[0]} and {delays[1]} cycles, tone start by {start_units} "
              f"clk_hi periods: phase error {departures[0]} LSB, rate {departures[1]}, frequency {departures[2]}")
    print(f"largest: phase error {worst[0]} LSB, rate {worst[1]} ({worst[1] / (1 << (32 - KR)):.1f} steps), "
          f"frequency {worst[2]} ({worst[2] / (1 << (32 - KF)):.1f} steps, {worst[2] / freq_word(1.0):.3f} Hz)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases" / "mode_switch.hex"))
    parser.add_argument("--spread", action="store_true",
                        help="compare runs with other switch moments instead of writing the case")
    args = parser.parse_args()

    if args.spread:
        spread()
        return
    trajectory, switches = simulate()
    in_run = [entry for entry in trajectory if entry[0] <= END_AT]
    worst = max(degrees(entry[1]) for entry in in_run)

    values = {
        "amplitude": AMPLITUDE,
        "offset_mhz": round(OFFSET_HZ * 1000),
        "rate_mhz_s": round(RATE_HZ_S * 1000),
        "phase_turns_2p32": round(PHASE_TURNS * (1 << 32)),
        "load_freq": freq_word(OFFSET_HZ) & MASK48,
        "load_rate": rate_word(RATE_HZ_S, False) & MASK48,
        "load_phase": round((PHASE_TURNS % 1.0) * (1 << 48)) & MASK48,
        "gains_wide": gains_word(DEFAULT_GAINS_WIDE),
        "gains_cruise": gains_word(DEFAULT_GAINS_CRUISE),
        "cruise_at": CRUISE_AT,
        "wide_at": WIDE_AT,
        "end_at": END_AT,
        "model_worst_mdeg": math.ceil(worst * 1000),
        "step_turns_2p32": round(STEP_DEG / 360.0 * (1 << 32)),
        "step_after": STEP_AFTER,
        "model_cruise_switch": switches[0],
        "model_wide_switch": switches[1],
        "phase_tolerance": PHASE_TOLERANCE,
        "rate_tolerance": RATE_TOLERANCE,
        "freq_tolerance": FREQ_TOLERANCE,
        "slack_cycles": SLACK_CYCLES,
        "entries": len(trajectory),
    }
    lines = ["// Generated by checks/gen_mode_switch_case.py from the loop model; do not edit."]
    lines += [f"{values[name]:016x} // {name}" for name in HEADER]
    lines.append("// cycle, phase error magnitude, rate integrator, frequency integrator less the tone")
    lines += [" ".join(f"{word(value):016x}" for value in entry) for entry in trajectory]
    Path(args.out).write_text("\n".join(lines) + "\n")

    end = in_run[-1]
    print(f"model: switches at cycles {switches[0]} and {switches[1]}, worst phase error {worst:.3f} deg, "
          f"{len(trajectory)} loop samples, frequency {end[3] / freq_word(1.0):+.3f} Hz from the tone "
          f"and rate {end[2]} at cycle {end[0]}")


if __name__ == "__main__":
    main()
