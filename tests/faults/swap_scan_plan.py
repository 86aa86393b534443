#!/usr/bin/env python3
"""Deliberate test bug: flops 400 and 401 of chain 3 trade places in the scan plan, but not in the layout."""

import sys
from pathlib import Path

BUILD = Path(sys.argv[1] if len(sys.argv) > 1 else "build")
PLAN = BUILD / "loddon_tbb/scan_plan.tcl"
CHAIN, POSITION = 3, 400

lines = PLAN.read_text().splitlines(keepends=True)
chain, flops = -1, []
for number, line in enumerate(lines):
    if line.rstrip() == "    {":
        chain += 1
    elif chain == CHAIN and line.lstrip().startswith("{flop "):
        flops.append(number)
if len(flops) < POSITION + 2:
    sys.exit(f"{PLAN}: chain {CHAIN} has {len(flops)} flops")

first, second = flops[POSITION], flops[POSITION + 1]
lines[first], lines[second] = lines[second], lines[first]
PLAN.write_text("".join(lines))
print(f"chain {CHAIN}: flops {POSITION} and {POSITION + 1} swapped in {PLAN}")
