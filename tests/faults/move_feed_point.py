#!/usr/bin/env python3
"""Deliberate test bug: the first VPWR feed point of a committed power-sources file moves 5 um south, off its met5 strap."""

import re
import sys
from pathlib import Path

SOURCES = Path(sys.argv[1] if len(sys.argv) > 1 else "signoff/loddon_tbb.power_sources.toml")

# Straps of one net lie 27.2 um apart with the other net's halfway between, so 5 um
# leaves the point on no strap at all
SHIFT_UM = 5.0

lines = SOURCES.read_text().splitlines(keepends=True)
start = next((n for n, line in enumerate(lines) if line.startswith("sources.VPWR = [")), None)
if start is None:
    sys.exit(f"{SOURCES}: no VPWR feed points")
point = re.compile(r'^(\s*\["met5", -?[\d.]+, )(-?[\d.]+)(\],\s*)$')
found = point.match(lines[start + 1])
if found is None:
    sys.exit(f"{SOURCES}: no met5 point after the VPWR line")

lines[start + 1] = f"{found[1]}{float(found[2]) - SHIFT_UM:.3f}{found[3]}"
scratch = SOURCES.with_suffix(".toml.new")
scratch.write_text("".join(lines))
scratch.replace(SOURCES)
print(f"{SOURCES}: VPWR feed point at y {found[2]} moved {SHIFT_UM:g} um south")
