#!/usr/bin/env python3
"""Sign-off's [frozen] table of the ECO, from the patch record and the register comparison."""

import argparse
import json
import sys
from pathlib import Path


def toml_list(names, indent="    "):
    return "[\n" + "".join(f'{indent}"{name}",\n' for name in names) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True, help="the ECO's patch.json")
    parser.add_argument("--compare", required=True, help="the ECO's compare.json")
    parser.add_argument("--start", required=True, help="the start's DEF, as sign-off's configuration names it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    record = json.loads(Path(args.record).read_text())
    compare = json.loads(Path(args.compare).read_text())
    removed = sorted(record["removed"])
    registers = sorted(register["name"] for register in compare["added"])
    if record["moved"] or record["resized"]:
        raise SystemExit("eco frozen: start cells were moved or resized, which the table does not allow")

    reason = (f"Release 1.1 ECO of the turnaround's ramp. The {len(removed)} removed cells are the 1.0 ramp "
              f"adder and its strobe enable, which no longer drive anything once the new cones feed the "
              f"ramp registers. The {len(registers)} added registers are the ramp's 64-cycle counter, on "
              f"the ungated clk_core leaf of the ramp registers and stitched into scan chain 0.")
    text = (
        "# Written by flow/eco_frozen.py from the ECO's patch record (make eco-frozen). Do not edit.\n\n"
        "[frozen]\n"
        f'start = "{args.start}"\n'
        'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n'
        f"except = {toml_list(removed + registers)}\n"
        f'reason = "{reason}"\n'
    )
    Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
