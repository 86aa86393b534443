#!/usr/bin/env python3
"""Power of sign-off runs by part, by unit and by register group, as reStructuredText tables.

Each argument is LABEL=FOLDER, where FOLDER is the --out folder of a sign-off run with the
power and ir checks. The cells' power is the total less the SRAM part, which holds the
specification's fixed allowance per SRAM and the views' clock-pin energy, so it is an estimate.
"""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

SRAM_CELL = re.compile(r"sky130_sram_")
FLOP_CELL = re.compile(r"__(s?df|sdff|edf|dfr|dfs|dfb|dlx|dlr|sedf)")
GATE_CELL = re.compile(r"__(sdlclkp|dlclkp)")
CLOCK_CELL = re.compile(r"__(clkbuf|clkinv|clkdlybuf)")
FILLER_CELL = re.compile(r"__(decap|fill|tapvpwrvgnd|diode)")


def fail(message):
    print(f"power breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_run(folder):
    report_file = folder / "report.json"
    table_file = folder / "power" / "instances.tsv"
    for needed in (report_file, table_file):
        if not needed.is_file():
            fail(f"{needed} is missing")
    report = json.loads(report_file.read_text())
    for check in ("power", "ir"):
        status = report["checks"].get(check, {}).get("status")
        if status != "pass":
            fail(f"{folder}: the {check} check did not pass ({status})")
    figures = report["figures"]
    for name in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                 "combinational_power_mw", "leakage_power_mw"):
        if name not in figures:
            fail(f"{folder}: figure {name} is missing")
    drops = {}
    for item in report["checks"]["ir"]["items"]:
        found = re.match(r"drop/(\w+)$", item["name"])
        value = re.match(r"([0-9.]+) %", item["text"])
        if found and value:
            drops[found[1]] = float(value[1])
    if set(drops) != {"VPWR", "VGND"}:
        fail(f"{folder}: the IR drop of VPWR and VGND is not in the report")

    units = defaultdict(float)
    groups = defaultdict(float)
    flops = defaultdict(int)
    rows = 0
    with table_file.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows += 1
            name, cell = row["instance"], row["cell"]
            milliwatts = float(row["total_w"]) * 1e3
            unit = name.split(".")[0] if "." in name else ""
            if SRAM_CELL.search(cell):
                units["SRAM views (estimate)"] += milliwatts
            elif GATE_CELL.search(cell):
                units["clock gates"] += milliwatts
            elif CLOCK_CELL.search(cell) or name.startswith("clk_"):
                units["clock tree"] += milliwatts
            elif FLOP_CELL.search(cell) and unit:
                units[f"{unit} registers"] += milliwatts
                flops[unit] += 1
                register = re.sub(r"(\\?\[[0-9]+\\?\])+.*$", "", name[len(unit) + 1:])
                register = re.sub(r"\$_.*$", "", register)
                groups[f"{unit}.{register}"] += milliwatts
            elif FILLER_CELL.search(cell):
                units["taps, fill, decaps, diodes"] += milliwatts
            else:
                units["other logic"] += milliwatts
    if rows == 0:
        fail(f"{table_file} has no instances")
    return figures, drops, units, groups, flops


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule, ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER")
    parser.add_argument("--groups", type=int, default=12, help="register groups listed per run")
    parser.add_argument("--target", action="append", default=[], metavar="LABEL=MW",
                        help="fail when the cells' power of run LABEL is above MW")
    arguments = parser.parse_args()

    runs = []
    for argument in arguments.runs:
        label, _, folder = argument.partition("=")
        if not folder:
            fail(f"{argument} is not LABEL=FOLDER")
        runs.append((label, read_run(Path(folder))))

    rows = []
    for label, (figures, drops, _, _, _) in runs:
        cells = figures["power_mw"] - figures["macro_power_mw"]
        rows.append([label, f"{figures['power_mw']:.2f}", f"{cells:.2f}", f"{figures['clock_power_mw']:.2f}",
                     f"{figures['sequential_power_mw']:.2f}", f"{figures['combinational_power_mw']:.2f}",
                     f"{figures['leakage_power_mw']:.3f}", f"{figures['macro_power_mw']:.2f}",
                     f"{drops['VPWR']:.2f}", f"{drops['VGND']:.2f}"])
    print("Power by part (mW) and IR drop (%)\n")
    print(table(["activity", "total", "cells", "clock", "sequential", "combinational", "leakage",
                 "SRAM (estimate)", "VPWR drop", "VGND drop"], rows))

    names = sorted({name for _, run in runs for name in run[2]}, key=lambda name: -max(
        run[2].get(name, 0.0) for _, run in runs))
    rows = [[name, *(f"{run[2].get(name, 0.0):.2f}" for _, run in runs)] for name in names]
    print("Power by unit (mW), from each instance's power\n")
    print(table(["unit", *(label for label, _ in runs)], rows))

    for label, (_, _, _, groups, _) in runs:
        top = sorted(groups.items(), key=lambda item: -item[1])[:arguments.groups]
        print(f"Largest register groups, {label} (mW)\n")
        print(table(["register group", "power"], [[name, f"{value:.3f}"] for name, value in top]))

    cells = {label: figures["power_mw"] - figures["macro_power_mw"] for label, (figures, *_) in runs}
    missed = 0
    for target in arguments.target:
        label, _, limit = target.rpartition("=")
        if label not in cells:
            fail(f"target {target} names no run")
        verdict = "meets" if cells[label] <= float(limit) else "misses"
        missed += verdict == "misses"
        print(f"power: {label}: cells' power {cells[label]:.2f} mW {verdict} its target of at most {float(limit):.2f} mW")
    if missed:
        fail(f"{missed} power targets missed")


if __name__ == "__main__":
    main()
