#!/usr/bin/env python3
"""SRAM input setup and hold, and the half-period bank reads, from a sign-off run's timing results.

Reads OUT/timing/MODE/CORNER/sta.tsv of a sign-off run (every endpoint's worst slack with its
startpoint) and reports, per mode and corner, the worst setup and hold slack at the SRAM
inputs and the worst setup slack from the banks' port-1 read data. It judges nothing: it
fails only when a figure cannot be read.
"""

import argparse
import re
import sys
from pathlib import Path

MODES = ("wide", "cruise", "shift")
CORNERS = {"ss": "ss_100C_1v60", "ff": "ff_n40C_1v95"}
SRAM_INPUT = re.compile(r"^u_\w+\.u_macro/(addr[01]|din0|csb[01]|web0|wmask0)\[?\d*\]?$")
BANK_READ = re.compile(r"^u_bank\d\.u_macro/dout1\[\d+\]$")


def fail(message):
    print(f"sram timing: {message}", file=sys.stderr)
    sys.exit(1)


def worst(rows, side, check, endpoint=None, startpoint=None):
    found = None
    for row in rows:
        if row[1] != side or row[2] != check:
            continue
        if endpoint and not endpoint.match(row[5]):
            continue
        if startpoint and not startpoint.match(row[6]):
            continue
        slack = float(row[4])
        if found is None or slack < found[0]:
            found = (slack, row[5], row[6])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", type=Path, help="the sign-off run's timing folder")
    parser.add_argument("--design", required=True)
    arguments = parser.parse_args()

    lines = [f"SRAM timing of {arguments.design}, from {arguments.timing}",
             "",
             f"{'mode':8s}{'corner':8s}{'input setup':>12s}{'input hold':>12s}{'bank read':>12s}  worst input"]
    for mode in MODES:
        for short, corner in CORNERS.items():
            path = arguments.timing / mode / corner / "sta.tsv"
            if not path.is_file():
                fail(f"{path} is missing")
            rows = []
            for number, line in enumerate(path.read_text().splitlines(), 1):
                if not line.startswith("slack\t"):
                    continue
                row = line.split("\t")
                if len(row) != 7:
                    fail(f"{path}:{number}: a slack line without seven fields")
                try:
                    float(row[4])
                except ValueError:
                    fail(f"{path}:{number}: slack {row[4]!r} is no number")
                rows.append(row)
            setup = worst(rows, "max", "setup", endpoint=SRAM_INPUT)
            hold = worst(rows, "min", "hold", endpoint=SRAM_INPUT)
            if setup is None or hold is None:
                fail(f"{path} holds no setup or hold check at an SRAM input")
            read = worst(rows, "max", "setup", startpoint=BANK_READ)
            if read is None:
                fail(f"{path} holds no path from a bank's read data")
            lines.append(f"{mode:8s}{short:8s}{setup[0]:12.3f}{hold[0]:12.3f}{read[0]:12.3f}"
                         f"  setup {setup[1]}, hold {hold[1]}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
