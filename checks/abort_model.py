#!/usr/bin/env python3
"""Compare the abort run's applies, transforms, handovers and loop states with the reference model."""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from loddon import acquisition, fft, loop  # noqa: E402
from loddon.phase_detector import cordic  # noqa: E402

# Telemetry state at an apply, and the sequencer state after it as the model names it. A
# sequencer already in CAPTURE one edge after an apply has begun the new capture at once.
STATES = ("idle", "capture", "sweep", "track")
AFTER = {"IDLE": "idle", "START": "restart", "CAPTURE": "restart", "SWEEP": "sweep", "DECIDE": "sweep",
         "PHASE": "sweep", "COMPUTE": "sweep", "WAIT": "sweep", "TRACK": "track"}
SWITCHES = (None, "cruise", "wide")


def parse(path):
    butterflies = None
    captures = {}
    applies = []
    transforms = []
    handovers = []
    loop_events = []
    transports = []
    end = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "butterflies" and len(fields) == 2 and butterflies is None:
                butterflies = int(fields[1])
                if butterflies not in (1, 2):
                    raise ValueError(f"{butterflies} butterflies")
            elif fields[0] == "capture" and len(fields) == 4 + acquisition.BLOCK:
                captures[int(fields[1])] = (int(fields[2]), int(fields[3], 16), [int(word, 16) for word in fields[4:]])
            elif fields[0] == "apply" and len(fields) == 6:
                applies.append({
                    "index": int(fields[1]), "state": STATES[int(fields[2])], "command": int(fields[3], 16),
                    "busy": fields[4] == "1", "after": AFTER[fields[5]],
                })
            elif fields[0] == "transform" and len(fields) == 8:
                index, block = int(fields[1]), int(fields[2])
                transforms.append({
                    "index": index, "block": block, "rate": int(fields[3], 16), "bin": int(fields[4]),
                    "word": int(fields[5], 16), "magnitude": int(fields[6]), "in_flight": fields[7] == "1",
                })
            elif fields[0] == "handover" and len(fields) == 15:
                values = [int(field) for field in fields[1:3]] + [int(field, 16) for field in fields[3:6]] \
                    + [int(field) for field in fields[6:12]] + [int(field, 16) for field in fields[12:15]]
                keys = ("block", "cruise", "center", "rate_base", "rate_step", "hypotheses", "threshold", "sample",
                        "hypothesis", "bin", "magnitude", "freq", "rate", "phase")
                handovers.append(dict(zip(keys, values)))
            elif fields[0] == "loop" and len(fields) == 8:
                loop_events.append({
                    "kind": "apply", "index": int(fields[1]), "state": STATES[int(fields[2])],
                    "command": int(fields[3], 16), "switch": SWITCHES[int(fields[4])], "center": int(fields[5], 16),
                    "freq": int(fields[6], 16), "rate": int(fields[7], 16),
                })
            elif fields[0] == "telemetry" and len(fields) == 5:
                status = int(fields[2], 16)
                loop_events.append({
                    "kind": "snapshot", "index": int(fields[1]), "status": status, "state": STATES[status & 3],
                    "freq": int(fields[3], 16), "rate": int(fields[4], 16),
                })
            elif fields[0] == "transport" and len(fields) == 3:
                transports.append({"cruise": fields[1] == "1", "cycles": int(fields[2])})
            elif fields[0] == "end" and len(fields) == 6:
                end = tuple(int(field) for field in fields[1:])
            else:
                raise ValueError("unknown record")
        except (ValueError, IndexError, KeyError) as error:
            raise SystemExit(f"{path}:{number}: cannot read the line ({error})")
    if end is None:
        raise SystemExit(f"{path}: no end record, the run did not finish")
    if butterflies is None:
        raise SystemExit(f"{path}: no butterflies record, the bench did not read the ID register")
    return butterflies, captures, applies, transforms, handovers, loop_events, transports, end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", type=Path)
    args = parser.parse_args()
    if not args.dump.is_file():
        raise SystemExit(f"{args.dump}: no such file")

    butterflies, captures, applies, transforms, handovers, loop_events, transports, end = parse(args.dump)
    cases, transform_count, handover_count, apply_count, loop_cases = end
    table = fft.twiddle_table()
    peaks = {}
    failures = []

    def model_peak(block, rate):
        key = (block, rate)
        if key not in peaks:
            peaks[key] = acquisition.transform_peak(captures[block][2], rate, butterflies, table)
        return peaks[key]

    if len(transforms) != transform_count or len(handovers) != handover_count:
        failures.append(f"{len(transforms)} transforms and {len(handovers)} handovers recorded, "
                        f"the run counted {transform_count} and {handover_count}")
    in_flight = [record for record in transforms if record["in_flight"]]
    busy = sum(record["busy"] for record in applies)
    if len(applies) != apply_count or len(applies) < cases + loop_cases or len(in_flight) != busy \
            or len(handovers) < cases:
        failures.append(f"{len(applies)} applies of {apply_count}, {len(in_flight)} transforms in flight at an "
                        f"apply of {busy} with the engine busy, and {len(handovers)} handovers for {cases} "
                        f"acquisition cases and {loop_cases} loop-state cases")

    # What the sequencer did with each apply
    for record in applies:
        expected = acquisition.after_apply(record["state"], record["command"])
        name = f"apply {record['index']} (command {record['command']:x} in the {record['state']})"
        if record["after"] != expected:
            failures.append(f"{name}: the sequencer went to {record['after']}, the model to {expected}")
        else:
            print(f"model: {name}: {expected}, as the model")

    # Every transform, the ones left running by an apply among them
    for record in transforms:
        if record["block"] not in captures:
            failures.append(f"transform {record['index']}: capture {record['block']} was not recorded")
            continue
        expected = model_peak(record["block"], record["rate"])
        found = (record["bin"], record["word"], record["magnitude"])
        if found != expected:
            failures.append(f"transform {record['index']}: bin {found[0]}, value {found[1]:08x}, magnitude {found[2]}; "
                            f"model bin {expected[0]}, value {expected[1]:08x}, magnitude {expected[2]}")
        elif record["in_flight"]:
            print(f"model: transform {record['index']}, in flight at the apply: bin {found[0]}, magnitude {found[2]}, "
                  f"as the model")

    # Every sweep that handed over, and its handover values
    for record in handovers:
        if record["block"] not in captures:
            failures.append(f"handover: capture {record['block']} was not recorded")
            continue
        cruise, center, _ = captures[record["block"]]
        count = acquisition.hypothesis_count(record["hypotheses"], butterflies)
        name = f"handover from capture {record['block']} ({'cruise' if cruise else 'wide'})"

        # The capture under the same settings
        if center != record["center"]:
            failures.append(f"{name}: the capture began with the carrier at {center:012x}, the handover has "
                            f"CENTER_FREQ {record['center']:012x}")
            continue

        # The whole sweep under the settings in force at the handover
        rates = [transform["rate"] for transform in transforms if transform["block"] == record["block"]]
        expected_rates = [acquisition.rate_of(record["rate_base"], record["rate_step"], hypothesis)
                          for hypothesis in range(count)]
        if rates != expected_rates:
            failures.append(f"{name}: the sweep ran rates {' '.join(f'{rate:012x}' for rate in rates)}; the settings "
                            f"at the handover give {' '.join(f'{rate:012x}' for rate in expected_rates)}")
            continue

        best = None
        for hypothesis in range(count):
            rate = acquisition.rate_of(record["rate_base"], record["rate_step"], hypothesis)
            found = model_peak(record["block"], rate)
            if best is None or found[2] > best[3]:
                best = (hypothesis, found[0], found[1], found[2], rate)
        hypothesis, index, word, magnitude, rate = best
        if (record["hypothesis"], record["bin"], record["magnitude"]) != (hypothesis, index, magnitude):
            failures.append(f"{name}: hypothesis {record['hypothesis']}, bin {record['bin']}, magnitude "
                            f"{record['magnitude']}; model {hypothesis}, {index}, {magnitude}")
            continue
        if magnitude < record["threshold"]:
            failures.append(f"{name}: the model's best magnitude {magnitude} is below the threshold "
                            f"{record['threshold']}, so there is no handover to make")
            continue
        pd_phase, _ = cordic(*fft.unpack(word))
        freq, new_rate, phase_add = acquisition.handover(record["center"], rate, index, pd_phase, record["sample"],
                                                         cruise)
        if (record["freq"], record["rate"], record["phase"]) != (freq, new_rate, phase_add):
            failures.append(f"{name}: frequency {record['freq']:012x}, rate {record['rate']:012x}, phase step "
                            f"{record['phase']:012x}; model {freq:012x}, {new_rate:012x}, {phase_add:012x}")
            continue
        print(f"model: {name}: {count} hypotheses, best {hypothesis} at bin {index}, magnitude {magnitude}, "
              f"handover at loop sample {record['sample']} with frequency {freq:012x}, rate {new_rate:012x}, "
              f"phase step {phase_add:012x}, as the model")

    # The loop from apply to apply. While the loop is open the model carries the integrators
    # on, so that an apply must find them where the one before left them. Once the loop
    # tracks they move, and the next apply starts again from what its boundary found.
    held = None
    after = None
    for event in loop_events:
        if event["kind"] == "apply":
            name = f"apply {event['index']} (command {event['command']:x} in the {event['state']})"
            found = (event["freq"], event["rate"])
            if held is not None and found != held:
                failures.append(f"{name}: FREQ {found[0]:012x} and RATE {found[1]:012x} at its boundary; the model "
                                f"holds {held[0]:012x} and {held[1]:012x} from the apply before")
            start = found if held is None else held
            state, freq, rate = acquisition.loop_after_apply(event["state"], event["command"], *start,
                                                             event["center"], event["switch"])
            held = None if freq is None else (freq, rate)
            after = (event["index"], state, held)
            continue
        if after is None or event["index"] != after[0]:
            failures.append(f"snapshot after apply {event['index']}: the apply was not recorded")
            continue
        index, state, expected = after
        name = f"snapshot after apply {index}"
        if event["state"] != state:
            failures.append(f"{name}: STATUS {event['status']:x} ({event['state']}), the model {state}")
        elif expected is not None and (event["freq"], event["rate"]) != expected:
            failures.append(f"{name}: FREQ {event['freq']:012x} and RATE {event['rate']:012x} in the {state}; "
                            f"model {expected[0]:012x} and {expected[1]:012x}")
        elif expected is not None:
            print(f"model: {name}: {state} with FREQ {expected[0]:012x} and RATE {expected[1]:012x}, as the model")
        else:
            print(f"model: {name}: {state}, as the model")

    # TRANSPORT across mode switches while tracking
    if transports:
        expected = loop.switch_transport()
        for record in transports:
            name = f"TRANSPORT tracking in {'cruise' if record['cruise'] else 'wide'}"
            if record["cycles"] != expected or record["cycles"] > loop.TRANSPORT_LIMIT:
                failures.append(f"{name}: {record['cycles']} cycles; the model's loop gives {expected} across a "
                                f"switch each way, and the limit is {loop.TRANSPORT_LIMIT}")
            else:
                print(f"model: {name}: {record['cycles']} cycles, as the model")

    for failure in failures:
        print(f"model: ERROR {failure}")
    if failures:
        return 1
    print(f"model: {len(applies)} applies, {len(transforms)} transforms, {len(handovers)} handovers and "
          f"{sum(event['kind'] == 'snapshot' for event in loop_events)} loop-state snapshots agree with the reference "
          f"model with BUTTERFLIES {butterflies}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
