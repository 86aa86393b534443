#!/usr/bin/env python3
"""Clock-gating checks on the glitch-free mux legs, read from sign-off's timing results."""

import argparse
import sys
from pathlib import Path

MODES = ("wide", "cruise")
CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
LEGS = {
    "hi": "u_clock_gen.u_nand_mux.u_nand_hi/B",
    "lo": "u_clock_gen.u_nand_mux.u_nand_lo/B",
}
ROLES = {"clock gating setup": "setup", "clock gating hold": "hold"}


def plain(name):
    return name.replace("\\", "")


def read_results(path):
    """Slack rows and the worst-slack rows of one mode and corner."""
    rows = []
    worst = set()
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) >= 6:
            rows.append(fields)
        elif fields[0] == "worst" and len(fields) >= 3:
            worst.add(fields[1])
    return rows, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, help="sign-off's timing folder, holding MODE/CORNER/")
    parser.add_argument("--out", help="table of the slacks")
    args = parser.parse_args()

    faults = []
    table = ["mode    corner        leg  setup (ns)  hold (ns)"]
    for mode in MODES:
        for corner in CORNERS:
            path = Path(args.timing) / mode / corner / "sta.tsv"
            if not path.is_file():
                faults.append(f"{path} is missing")
                continue
            rows, worst = read_results(path)
            if not rows or worst != {"max", "min"}:
                faults.append(f"{path} has no slack section for setup and hold")
                continue
            for leg, pin in LEGS.items():
                slacks = {}
                for fields in rows:
                    role = ROLES.get(fields[2])
                    if role and plain(fields[5]) == pin:
                        value = float(fields[4])
                        slacks[role] = min(value, slacks.get(role, value))
                cells = []
                for role in ("setup", "hold"):
                    if role not in slacks:
                        faults.append(f"{mode} {corner}: no {role} gating check on {pin}")
                        cells.append("missing")
                    else:
                        if slacks[role] < 0:
                            faults.append(f"{mode} {corner}: {role} gating check on {pin} fails by "
                                          f"{-slacks[role]:.3f} ns")
                        cells.append(f"{slacks[role]:.3f}")
                table.append(f"{mode:7s} {corner:13s} {leg:3s}  {cells[0]:>10s}  {cells[1]:>9s}")

    text = "\n".join(table)
    print(text)
    if args.out:
        Path(args.out).write_text(text + "\n")
    for fault in faults:
        print(f"gating: {fault}", file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
