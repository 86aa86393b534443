#!/usr/bin/env python3
"""Compare the scan chains traced in the layout with the flow's chain plan and report.

Writes the chain lengths and polarities that the shift testbench expects.
"""

import argparse
import sys
import tkinter
from pathlib import Path


def read_trace(path, chain_count):
    chains = [{"flops": [], "lockups": 0, "inverted": None} for _ in range(chain_count)]
    for line in Path(path).read_text().splitlines():
        index, kind, name, inverted = line.split("\t")
        chain = chains[int(index)]
        if kind == "flop":
            chain["flops"].append(name)
        elif kind == "lockup":
            chain["lockups"] += 1
        elif kind == "end":
            chain["inverted"] = int(inverted)
    return chains


def read_plan(path):
    interp = tkinter.Tcl()
    interp.eval(f"source {{{path}}}")
    plan = []
    for chain in interp.splitlist(interp.getvar("chains")):
        flops = []
        lockups = 0
        for element in interp.splitlist(chain):
            fields = interp.splitlist(element)
            if fields[0] == "flop":
                flops.append(str(fields[1]))
            else:
                lockups += 1
        plan.append({"flops": flops, "lockups": lockups})
    return plan


def read_report(path):
    lengths = {}
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if fields:
            lengths[int(fields[0])] = (int(fields[1]), int(fields[2]))
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trace", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--balance", type=float, default=0.02)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    traced = read_trace(args.trace, args.chains)
    plan = read_plan(args.plan)
    report = read_report(args.report)
    faults = []
    if len(plan) != args.chains:
        faults.append(f"the plan has {len(plan)} chains, not {args.chains}")

    print("chain  traced  plan  report  lockups  inverted")
    for index, chain in enumerate(traced):
        planned = plan[index] if index < len(plan) else {"flops": [], "lockups": 0}
        reported, reported_lockups = report.get(index, (None, None))
        length = len(chain["flops"])
        print(f"{index:5d}  {length:6d}  {len(planned['flops']):4d}  {reported!s:>6}  {chain['lockups']:7d}  "
              f"{chain['inverted']}")
        if chain["inverted"] is None:
            faults.append(f"chain {index} does not reach scan_out[{index}]")
        if chain["flops"] != planned["flops"]:
            first = next((position for position, (a, b) in enumerate(zip(chain["flops"], planned["flops"]))
                          if a != b), min(length, len(planned["flops"])))
            faults.append(f"chain {index} differs from the plan from flop {first} on")
        if reported != length or reported_lockups != chain["lockups"]:
            faults.append(f"chain {index}: the report gives {reported} flops and {reported_lockups} lockups")
        if chain["lockups"] != planned["lockups"]:
            faults.append(f"chain {index}: {chain['lockups']} lockup latches, {planned['lockups']} planned")

    lengths = [len(chain["flops"]) for chain in traced]
    if max(lengths) - min(lengths) > args.balance * max(lengths):
        faults.append(f"chains of {min(lengths)} to {max(lengths)} flops miss the balance")
    names = [name for chain in traced for name in chain["flops"]]
    if len(names) != len(set(names)):
        faults.append("a flop stands on two chains")

    lines = [f"// Scan chains traced from {args.trace}: length, then polarity at scan_out"]
    lines += [f"{length:08x} {chain['inverted'] or 0:x}" for length, chain in zip(lengths, traced)]
    Path(args.out).write_text("\n".join(lines) + "\n")

    for fault in faults:
        print(f"scan: {fault}", file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
