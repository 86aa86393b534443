#!/usr/bin/env python3
"""Deliberate test bug: the most loaded clk_core leaf net gets 20 kOhm at its driver in the hand-off parasitics."""

import re
import sys
from pathlib import Path

BUILD = Path(sys.argv[1] if len(sys.argv) > 1 else "build")
SPEFS = [BUILD / "handoff/loddon_tbb_ss.spef", BUILD / "handoff/loddon_tbb_ff.spef"]
LEAF = re.compile(r"clk_core_leaf_[\d_]+_out")

# A nearly open via at the leaf buffer. On a lightly loaded early leaf the gated tree of release
# 1.2 absorbed even 60 kOhm, so the fault takes the leaf with the most capacitance.
OHMS = 20000.0

for spef in SPEFS:
    lines = spef.read_text().splitlines(keepends=True)
    first_net = next(n for n, line in enumerate(lines) if line.startswith("*D_NET"))
    names = {}
    for line in lines[:first_net]:
        words = line.split()
        if len(words) == 2 and LEAF.fullmatch(words[1]):
            names[words[0]] = words[1]
    if not names:
        sys.exit(f"{spef}: no clk_core leaf net")
    loads = {}
    for line in lines[first_net:]:
        words = line.split()
        if words[:1] == ["*D_NET"] and words[1] in names:
            loads[words[1]] = float(words[2])
    if not loads:
        sys.exit(f"{spef}: no parasitics of a clk_core leaf net")
    index = max(sorted(loads), key=lambda key: loads[key])
    leaf = names[index]

    # Resistor at the leaf buffer's output pin
    start = next(n for n in range(first_net, len(lines)) if lines[n].split()[:2] == ["*D_NET", index])
    end = next(n for n in range(start, len(lines)) if lines[n].startswith("*END"))
    driver = next((lines[n].split()[1] for n in range(start, end) if lines[n].split()[:1] == ["*I"]
                   and lines[n].split()[2] == "O"), None)
    section = next((n for n in range(start, end) if lines[n].startswith("*RES")), end)
    resistor = next((n for n in range(section, end) if driver in lines[n].split()[1:3]), None)
    if resistor is None:
        sys.exit(f"{spef}: no resistor at the driver of {leaf}")
    words = lines[resistor].split()
    lines[resistor] = f"{words[0]} {words[1]} {words[2]} {OHMS:g}\n"
    spef.write_text("".join(lines))
    print(f"{spef}: {leaf} from {words[1]} to {words[2]} raised from {words[3]} to {OHMS:g} Ohm")

# The tree reports do not list the parasitics among their inputs, so they are removed
# to make check-tree read the changed files.
for report in (BUILD / "checks/tree").glob("*.txt"):
    report.unlink()
