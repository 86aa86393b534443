#!/usr/bin/env python3
"""Each design's goals beside their figures, each with the report that it was read from.

The goals are reported, not judged: the script fails only when a figure cannot be read.
"""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

MODES = ("wide", "cruise", "shift")
SLOW = "ss_100C_1v60"
FAST = "ff_n40C_1v95"

# Release 2.1's goals for both designs, set against release 2.0 (a9ce76d): insertion at ss no
# later than 2.0's worst (3.407 ns), skew at most 0.45 ns, setup in wide at ss +1.0 ns, hold
# at ff +0.05 ns, the cells' power in tracking at most 2% over 2.0's, and the saving in
# tracking in wide by the transistor-level estimate (runs/sram_energy_2.1.rst) at least
# 3.91 mW less 10%.
SRAM_IDLE_MW = 3.794
SAVING_GOAL_MW = 3.91 * 0.9
GOALS = {
    "loddon_tbb": {
        "insertion_ns": 3.407,
        "setup_ns": 1.0,
        "tree_power_mw": None,
        "cells_power_mw": {"tracking_wide": 12.67 * 1.02, "tracking_cruise": 9.33 * 1.02},
        "release_cells_mw": {"tracking_wide": 12.67, "tracking_cruise": 9.33},
        "tree_cells": {"clkbuf_16": 403, "clkbuf_8": 113, "clkbuf_4": 248, "clkbuf_2": 0, "clkbuf_1": 0},
        "reference": "2.0",
    },
    "loddon_tbb_dual": {
        "insertion_ns": 3.407,
        "setup_ns": 1.0,
        "tree_power_mw": None,
        "cells_power_mw": {"tracking_wide": 12.54 * 1.02, "tracking_cruise": 9.28 * 1.02},
        "release_cells_mw": {"tracking_wide": 12.54, "tracking_cruise": 9.28},
        "tree_cells": {"clkbuf_16": 425, "clkbuf_8": 168, "clkbuf_4": 281, "clkbuf_2": 0, "clkbuf_1": 0},
        "reference": "2.0",
    },
}


class Unreadable(Exception):
    pass


def read(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    return path.read_text()


def tree_figures(folder, mode, corner):
    path = folder / f"{mode}_{corner}.txt"
    text = read(path)
    found = re.search(rf"^{mode}\s+{corner}\s+(\d+) sinks\s+insertion ([0-9.]+) ns\s+skew ([0-9.]+) ns", text, re.M)
    if not found:
        raise Unreadable(f"{path} has no insertion and skew line")
    return float(found[2]), float(found[3]), path


def power_figures(path, activities):
    text = read(path)
    cells = {}
    for found in re.finditer(r"^power: (\w+): cells' power ([0-9.]+) mW", text, re.M):
        cells[found[1]] = float(found[2])
    header = re.search(r"^unit\s+(.+)$", text, re.M)
    row = re.search(r"^clock tree\s+(.+)$", text, re.M)
    if not header or not row:
        raise Unreadable(f"{path} has no clock tree row in its table by unit")
    tree = dict(zip(header[1].split(), (float(value) for value in row[1].split())))
    for activity in activities:
        if activity not in cells or activity not in tree:
            raise Unreadable(f"{path} has no figures for {activity}")
    return cells, tree


def sram_edges(path):
    """Edges that the SRAM port gates pass in tracking in wide, and the cycles counted."""
    text = read(path)
    found = re.search(r"^\w+: tracking in wide, (\d+) core cycles: (.+)$", text, re.M)
    if not found:
        raise Unreadable(f"{path} has no edge count of tracking in wide")
    counts = {name: int(value) for name, value in re.findall(r"(\w+) (\d+)", found[2])}
    ports = {name: value for name, value in counts.items() if re.fullmatch(r"\w+_port[01]", name)}
    if len(ports) != 14:
        raise Unreadable(f"{path} counts {len(ports)} SRAM ports, not 14")
    return sum(ports.values()), int(found[1]) * len(ports)


def tree_cells(path):
    text = read(path)
    counts = Counter()
    for found in re.finditer(r"^\s*sky130_fd_sc_hd__(clkbuf_\d+)\s+clk_core_\w+", text, re.M):
        counts[found[1]] += 1
    if not counts:
        raise Unreadable(f"{path} holds no clk_core tree buffer")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", choices=sorted(GOALS), required=True)
    parser.add_argument("--tree", type=Path, required=True, help="folder of make check-tree's reports")
    parser.add_argument("--power", type=Path, required=True, help="make check-power's report")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off's report.json")
    parser.add_argument("--netlist", type=Path, required=True, help="hand-off netlist")
    parser.add_argument("--edges", type=Path, required=True, help="make check-gate-edges' log")
    arguments = parser.parse_args()
    goals = GOALS[arguments.design]

    rows = []
    unread = []

    def goal(name, figure, target, met, source):
        rows.append((name, figure, target, "met" if met else "missed", str(source)))

    for mode in MODES:
        try:
            insertion, _, source = tree_figures(arguments.tree, mode, "ss")
            goal(f"clk_core insertion, {mode}, ss", f"{insertion:.3f} ns", f"at most {goals['insertion_ns']:.3f} ns",
                 insertion <= goals["insertion_ns"], source)
        except Unreadable as error:
            unread.append(str(error))
        for corner in ("ss", "ff"):
            try:
                _, skew, source = tree_figures(arguments.tree, mode, corner)
                goal(f"clk_core skew, {mode}, {corner}", f"{skew:.3f} ns", "at most 0.45 ns", skew <= 0.45, source)
            except Unreadable as error:
                unread.append(str(error))

    try:
        cells, tree = power_figures(arguments.power, goals["cells_power_mw"])
        if goals["tree_power_mw"] is not None:
            goal("clock tree power, tracking in wide", f"{tree['tracking_wide']:.2f} mW",
                 f"below {goals['tree_power_mw']:.2f} mW", tree["tracking_wide"] < goals["tree_power_mw"], arguments.power)
        else:
            rows.append(("clock tree power, tracking in wide", f"{tree['tracking_wide']:.2f} mW", "", "figure",
                         str(arguments.power)))
        for activity, release in goals["cells_power_mw"].items():
            goal(f"cells' power, {activity.replace('_', ' in ')}", f"{cells[activity]:.2f} mW",
                 f"at most {release:.2f} mW", cells[activity] <= release, arguments.power)
        passed, possible = sram_edges(arguments.edges)
        saving = SRAM_IDLE_MW * (1 - passed / possible) \
            + goals["release_cells_mw"]["tracking_wide"] - cells["tracking_wide"]
        goal("saving in tracking in wide, by the estimate", f"{saving:.2f} mW", f"at least {SAVING_GOAL_MW:.2f} mW",
             saving >= SAVING_GOAL_MW, f"{arguments.power}, {arguments.edges}")
    except Unreadable as error:
        unread.append(str(error))

    try:
        counts = tree_cells(arguments.netlist)
        for size, release in goals["tree_cells"].items():
            rows.append((f"clk_core tree {size}", str(counts.get(size, 0)), f"{goals['reference']} had {release}",
                         "count", str(arguments.netlist)))
    except Unreadable as error:
        unread.append(str(error))

    try:
        figures = json.loads(read(arguments.signoff)).get("figures", {})
        name = f"setup_slack_wide_{SLOW}_ns"
        if name not in figures:
            raise Unreadable(f"{arguments.signoff} has no figure {name}")
        goal("setup, wide, ss", f"{figures[name]:+.3f} ns", f"at least {goals['setup_ns']:+.1f} ns",
             figures[name] >= goals["setup_ns"], arguments.signoff)
        for mode in MODES:
            name = f"hold_slack_{mode}_{FAST}_ns"
            if name not in figures:
                raise Unreadable(f"{arguments.signoff} has no figure {name}")
            goal(f"hold, {mode}, ff", f"{figures[name]:+.3f} ns", "at least +0.05 ns", figures[name] >= 0.05,
                 arguments.signoff)
    except (Unreadable, json.JSONDecodeError) as error:
        unread.append(str(error))

    widths = [max(len(row[column]) for row in rows) for column in range(4)] if rows else []
    for row in rows:
        print("goals: " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[4])
    met = sum(row[3] == "met" for row in rows)
    judged = sum(row[3] in ("met", "missed") for row in rows)
    print(f"goals: {met} of {judged} met")
    for message in unread:
        print(f"goals: cannot read a figure: {message}", file=sys.stderr)
    return 1 if unread else 0


if __name__ == "__main__":
    sys.exit(main())
