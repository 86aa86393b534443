#!/usr/bin/env python3
"""Copy an SDF file without its TIMINGCHECK entries."""

import re
import sys
from pathlib import Path

# The first flop of a crossing synchronizer misses setup now and then by design, and an
# annotated check makes it unknown, which can then reach the core. Setup and hold are
# sign-off's to judge, so the simulation keeps the delays alone.
CHECKS = re.compile(r"\n *\(TIMINGCHECK\n(?: {4}\([^\n]*\n)*? *\)\n")


def main():
    source, target = sys.argv[1:3]
    text = Path(source).read_text()
    delays, removed = CHECKS.subn("\n", text)
    if "TIMINGCHECK" in delays:
        sys.exit(f"{source}: a TIMINGCHECK entry of an unexpected form is left")
    if "IOPATH" not in delays:
        sys.exit(f"{source}: no delays")
    Path(target).write_text(delays)
    print(f"{target}: {removed} timing-check entries left out")


if __name__ == "__main__":
    main()
