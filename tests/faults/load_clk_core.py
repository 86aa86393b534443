#!/usr/bin/env python3
"""Deliberate test bug: the clk_core net at the mux output carries 50 fF more in the ss parasitics."""

import re
import sys
from pathlib import Path

BUILD = Path(sys.argv[1] if len(sys.argv) > 1 else "build")
SPEF = BUILD / "handoff/loddon_tbb_ss.spef"
DRIVER = re.compile(r"u_clock_gen\\?[./]u_nand_mux\\?[./]u_nand_out")

# A few hundred microns of detour on the measuring net, which unbalances the rise and fall of u_nand_out
EXTRA_PF = 0.050

lines = SPEF.read_text().splitlines(keepends=True)
first_net = next(n for n, line in enumerate(lines) if line.startswith("*D_NET"))
index = next((line.split()[0] for line in lines[:first_net]
              if len(line.split()) == 2 and DRIVER.fullmatch(line.split()[1])), None)
if index is None:
    sys.exit(f"{SPEF}: no u_nand_out in the name map")

# The net that u_nand_out drives
driver = f"{index}:Y"
start = None
for number in range(first_net, len(lines)):
    if lines[number].startswith("*D_NET"):
        net = number
    elif lines[number].split()[:3] == ["*I", driver, "O"]:
        start = net
        break
if start is None:
    sys.exit(f"{SPEF}: no net driven by u_nand_out")

# Its total, and the ground capacitance at the driver's pin
end = next(n for n in range(start, len(lines)) if lines[n].startswith("*END"))
pin = next((n for n in range(start, end) if len(lines[n].split()) == 3 and lines[n].split()[1] == driver), None)
if pin is None:
    sys.exit(f"{SPEF}: no capacitance at {driver}")
words = lines[start].split()
lines[start] = f"{words[0]} {words[1]} {float(words[2]) + EXTRA_PF:g}\n"
number, node, value = lines[pin].split()
lines[pin] = f"{number} {node} {float(value) + EXTRA_PF:g}\n"
SPEF.write_text("".join(lines))
print(f"{SPEF}: net {words[1]} of u_nand_out has {EXTRA_PF * 1000:g} fF more")

# The SDF does not list the parasitics among its inputs, and make keeps a missing SDF
# missing while the runs that read it are newer, so the ss SDF and runs are removed.
runs = BUILD / "checks/switch/sdf"
for stale in [*runs.glob("tree_ss*.sdf"), *runs.glob("ss*.log")]:
    stale.unlink()
