#!/usr/bin/env python3
"""Scan plan and chain report of the patched layout: the start's, with the ECO's insertions."""

import argparse
import json
import sys
import tkinter
from pathlib import Path


def read_plan(path):
    interp = tkinter.Tcl()
    interp.eval(f"source {{{path}}}")
    return [[list(map(str, interp.splitlist(element))) for element in interp.splitlist(chain)]
            for chain in interp.splitlist(interp.getvar("chains"))]


def plan_name(name):
    """A flop's name as the plan writes it, with its brackets escaped inside braces."""
    return name.replace("[", "\\[").replace("]", "\\]")


def insert(plan, flop, after, before):
    for chain in plan:
        for position, element in enumerate(chain[:-1]):
            following = chain[position + 1]
            if element[:2] == ["flop", after] and following[:2] == ["flop", before]:
                chain.insert(position + 1, ["flop", flop])
                return plan.index(chain)
    raise SystemExit(f"eco scan plan: {after} and {before} are not neighbours in the start's plan")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="the start's scan_plan.tcl")
    parser.add_argument("--report", required=True, help="the start's scan_chains.txt")
    parser.add_argument("--patch", required=True, help="the ECO's patch_plan.json")
    parser.add_argument("--out-plan", required=True)
    parser.add_argument("--out-report", required=True)
    args = parser.parse_args()

    plan = read_plan(args.plan)
    added = {}
    for step in json.loads(Path(args.patch).read_text())["scan_insertions"]:
        chain = insert(plan, plan_name(step["flop"]), plan_name(step["after"]), plan_name(step["before"]))
        added[chain] = added.get(chain, 0) + 1

    lines = ["# Written by flow/eco_scan_plan.py: the start's plan with the ECO's scan insertions", "",
             "set chains {"]
    for chain in plan:
        lines.append("    {")
        for element in chain:
            if element[0] == "flop":
                lines.append(f"        {{flop {{{element[1]}}}}}")
            else:
                lines.append("        {" + " ".join(element) + "}")
        lines.append("    }")
    lines.append("}")
    Path(args.out_plan).write_text("\n".join(lines) + "\n")

    report = Path(args.report).read_text().splitlines()
    out = [report[0]]
    for line in report[1:]:
        fields = line.split()
        if fields:
            index = int(fields[0])
            flops = int(fields[1]) + added.pop(index, 0)
            line = f"{index:5d}  {flops:5d}  {int(fields[2]):7d}  {' '.join(fields[3:])}"
        out.append(line)
    if added:
        raise SystemExit(f"eco scan plan: chains {sorted(added)} are not in the start's report")
    Path(args.out_report).write_text("\n".join(out) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
