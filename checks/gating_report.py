#!/usr/bin/env python3
"""Clock-gating checks on the glitch-free mux legs and on every clock gate, read from sign-off's timing results."""

import argparse
import re
import sys
from pathlib import Path

MUX_MODES = ("wide", "cruise")
GATE_MODES = ("wide", "cruise", "shift")
CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
LEGS = {
    "hi": "u_clock_gen.u_nand_mux.u_nand_hi/B",
    "lo": "u_clock_gen.u_nand_mux.u_nand_lo/B",
}

# The mux legs are timed as inferred gating checks. A clock-gate cell carries its own setup
# and hold arcs on GATE, which the timer reports under the plain roles.
LEG_ROLES = {"clock gating setup": "setup", "clock gating hold": "hold"}
GATE_ROLES = {"setup": "setup", "hold": "hold", **LEG_ROLES}
GATE_CELL = re.compile(r"^\s*(sky130_fd_sc_hd__s?dlclkp_\w+)\s+(\S+)\s*\(")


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


def netlist_gates(path):
    """Instance names of every clock-gate cell in a netlist or in the elaborated RTL."""
    return sorted(plain(match.group(2)) for match in map(GATE_CELL.match, path.read_text().splitlines()) if match)


def worst_slacks(rows, pin, roles):
    slacks = {}
    for fields in rows:
        role = roles.get(fields[2])
        if role and plain(fields[5]) == pin:
            value = float(fields[4])
            slacks[role] = min(value, slacks.get(role, value))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, help="sign-off's timing folder, holding MODE/CORNER/")
    parser.add_argument("--netlist", required=True, help="the layout's netlist, which must hold the design's gates")
    parser.add_argument("--design", required=True, help="the RTL elaborated for the design, which names the clock gates")
    parser.add_argument("--out", help="table of the slacks")
    args = parser.parse_args()

    faults = []
    netlist = Path(args.netlist)
    design = Path(args.design)
    for path in (netlist, design):
        if not path.is_file():
            print(f"gating: {path} is missing", file=sys.stderr)
            return 1
    gates = netlist_gates(design)
    if not gates:
        print(f"gating: no clock gate in {design}", file=sys.stderr)
        return 1
    laid = netlist_gates(netlist)
    faults += [f"{gate} of the design is not in {netlist.name}" for gate in gates if gate not in laid]
    faults += [f"{gate} of {netlist.name} is not in the design" for gate in laid if gate not in gates]

    checks = []
    for mode in GATE_MODES:
        for corner in CORNERS:
            if mode in MUX_MODES:
                checks += [(mode, corner, leg, pin, LEG_ROLES) for leg, pin in LEGS.items()]
            checks += [(mode, corner, gate, f"{gate}/GATE", GATE_ROLES) for gate in gates]

    table = ["mode    corner        check                                     setup (ns)  hold (ns)"]
    results = {}
    for mode, corner, label, pin, roles in checks:
        path = Path(args.timing) / mode / corner / "sta.tsv"
        if (mode, corner) not in results:
            if not path.is_file():
                faults.append(f"{path} is missing")
                results[(mode, corner)] = None
            else:
                rows, worst = read_results(path)
                if not rows or worst != {"max", "min"}:
                    faults.append(f"{path} has no slack section for setup and hold")
                    results[(mode, corner)] = None
                else:
                    results[(mode, corner)] = rows
        rows = results[(mode, corner)]
        if rows is None:
            continue
        slacks = worst_slacks(rows, pin, roles)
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
        table.append(f"{mode:7s} {corner:13s} {label:40s}  {cells[0]:>10s}  {cells[1]:>9s}")

    table.append(f"{len(gates)} clock gates in the design, {len(laid)} in {netlist.name}, {len(checks)} checks, "
                 f"{len(faults)} faults")
    text = "\n".join(table)
    print(text)
    if args.out:
        Path(args.out).write_text(text + "\n")
    for fault in faults:
        print(f"gating: {fault}", file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
