#!/usr/bin/env python3
"""Deliberate test bug: u_bank1's SRAM moves 15 um west in the placed DEF, into the cells beside it."""

import re
import sys
from pathlib import Path

BUILD = Path(sys.argv[1] if len(sys.argv) > 1 else "build")
DEF = BUILD / "loddon_tbb/placed.def"

# 15 um keeps the channel to u_bank0 over 60 um, so the keep-out is the only rule broken
SHIFT_UM = 15.0

text = DEF.read_text()
dbu = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
place = re.compile(r"^(\s*- u_bank1[./\\]+u_macro \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))", re.M)
found = place.findall(text)
if len(found) != 1:
    sys.exit(f"{DEF}: {len(found)} placements of u_bank1's macro, not one")

moved = place.sub(lambda m: f"{m[1]}{int(m[2]) - round(SHIFT_UM * dbu)} {m[3]}{m[4]}", text)
scratch = DEF.with_suffix(".def.new")
scratch.write_text(moved)
scratch.replace(DEF)
print(f"u_bank1's macro moved {SHIFT_UM:g} um west in {DEF}")
