#!/usr/bin/env python3
"""Add the SRAM port gates' enable checks to the gating fault excerpt, from a sign-off run's timing results.

The excerpt in tests/faults/gating_timing holds release 2.0's rows for the mux legs and the
twelve register gates, which the two gating faults patch. This script writes, at the end of
each mode and corner file, the setup and hold rows of every SRAM port gate's GATE pin from
the given sign-off results (OUT/timing), replacing any such section written before.

    python3 tests/faults/gating_excerpt_sram.py build/signoff/loddon_tbb/timing
"""

import re
import sys
from pathlib import Path

EXCERPT = Path(__file__).resolve().parent / "gating_timing"
SRAM_GATE = re.compile(r"^u_\w+\.u_port[01]_gate\.u_gate/GATE$")
HEADER = "# Setup and hold checks on the enable of every SRAM port gate, from release 2.1's sign-off"

timing = Path(sys.argv[1])
for path in sorted(EXCERPT.glob("*/*/sta.tsv")):
    mode, corner = path.parts[-3], path.parts[-2]
    source = timing / mode / corner / "sta.tsv"
    if not source.is_file():
        sys.exit(f"gating excerpt: {source} is missing")
    rows = [line for line in source.read_text().splitlines()
            if line.startswith("slack\t") and len(line.split("\t")) == 7
            and line.split("\t")[2] in ("setup", "hold") and SRAM_GATE.match(line.split("\t")[5])]
    gates = {line.split("\t")[5] for line in rows}
    if len(gates) != 14 or len(rows) != 28:
        sys.exit(f"gating excerpt: {source} has {len(rows)} rows for {len(gates)} SRAM gates, not 28 for 14")
    kept = path.read_text().split(HEADER)[0].rstrip("\n")
    path.write_text(f"{kept}\n{HEADER}, {mode} at {corner}\n" + "\n".join(rows) + "\n")
    print(f"gating excerpt: {path.relative_to(EXCERPT.parent.parent.parent)}: {len(rows)} rows")
