#!/usr/bin/env python3
"""Record of a patch: cells and nets of the final DEF set against those of the start."""

import argparse
import fnmatch
import hashlib
import json
import re
import tkinter
from collections import Counter
from pathlib import Path

PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Components as {name: (master, place)} and nets as {name: (pins, routing digest)}."""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                section = "components"
                continue
            if words[0] == "NETS":
                section = "nets"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            name = text.split()[1]
            if section == "components":
                found = PLACE.search(text)
                place = found.groups()[1:] if found else None
                components[plain(name)] = (text.split()[2], tuple(place) if place else None)
            else:
                head, _, rest = text.partition("+")
                pins = frozenset((plain(inst), pin) for inst, pin in CONNECTION.findall(head))
                routing = re.sub(r"\s+", " ", rest)
                nets[plain(name)] = (pins, hashlib.blake2b(routing.encode(), digest_size=16).hexdigest())
    return components, nets


def filler_masters(settings):
    interp = tkinter.Tcl()
    interp.eval(f"source {{{settings}}}")
    return [str(word) for word in interp.splitlist(interp.getvar("filler_masters"))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="final DEF of the start")
    parser.add_argument("--final", required=True, help="final DEF of the patched layout")
    parser.add_argument("--plan", required=True, help="plan of the patch stage")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--report", required=True)
    parser.add_argument("--result", required=True)
    args = parser.parse_args()

    fill = filler_masters(args.settings)
    plan = json.loads(Path(args.plan).read_text())
    start_cells, start_nets = read_def(args.start)
    final_cells, final_nets = read_def(args.final)

    def is_fill(master):
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in fill)

    planned = {cell["name"]: cell for cell in plan["cells_added"]}
    added = sorted(name for name in final_cells if name not in start_cells)
    removed = sorted(name for name in start_cells if name not in final_cells)
    # Fill cells are compared by master and place, because new fill may take freed names
    kept = [name for name in final_cells if name in start_cells
            and not is_fill(final_cells[name][0]) and not is_fill(start_cells[name][0])]
    resized = sorted(name for name in kept if final_cells[name][0] != start_cells[name][0])
    moved = sorted(name for name in kept if final_cells[name][1] != start_cells[name][1])
    added_logic = [name for name in added if not is_fill(final_cells[name][0])]
    removed_logic = [name for name in removed if not is_fill(start_cells[name][0])]
    start_fill = Counter(cell for cell in start_cells.values() if is_fill(cell[0]))
    final_fill = Counter(cell for cell in final_cells.values() if is_fill(cell[0]))
    added_fill = sum((final_fill - start_fill).values())
    removed_fill = sum((start_fill - final_fill).values())
    by_repair = [name for name in added_logic if name not in planned]
    resized_new = sorted(name for name in added_logic
                         if name in planned and planned[name]["master"] != final_cells[name][0])

    nets_added = sorted(name for name in final_nets if name not in start_nets)
    nets_removed = sorted(name for name in start_nets if name not in final_nets)
    common = [name for name in final_nets if name in start_nets]
    new_pins = sorted(name for name in common if final_nets[name][0] != start_nets[name][0])
    rerouted = sorted(name for name in common if final_nets[name][1] != start_nets[name][1])
    rerouted_alone = sorted(set(rerouted) - set(new_pins))

    def um(value):
        return int(value) / args.dbu

    lines = [
        "Patch record: the patched layout against the start",
        "",
        f"start  {args.start}",
        f"final  {args.final}",
        "",
        f"{'item':40s} {'count':>6s}",
        f"{'cells added':40s} {len(added_logic):6d}",
        f"{'  copied from the new netlist':40s} {sum(1 for n in added_logic if planned.get(n, {}).get('kind') == 'cone'):6d}",
        f"{'  new registers':40s} {sum(1 for n in added_logic if planned.get(n, {}).get('kind') == 'register'):6d}",
        f"{'  added by repair or antenna repair':40s} {len(by_repair):6d}",
        f"{'cells removed':40s} {len(removed_logic):6d}",
        f"{'cells of the start resized':40s} {len(resized):6d}",
        f"{'cells of the start moved':40s} {len(moved):6d}",
        f"{'new cells resized by repair':40s} {len(resized_new):6d}",
        f"{'fill cells removed':40s} {removed_fill:6d}",
        f"{'fill cells added':40s} {added_fill:6d}",
        f"{'nets added':40s} {len(nets_added):6d}",
        f"{'nets removed':40s} {len(nets_removed):6d}",
        f"{'nets of the start with new pins':40s} {len(new_pins):6d}",
        f"{'nets of the start rerouted':40s} {len(rerouted):6d}",
        f"{'  of them with the same pins':40s} {len(rerouted_alone):6d}",
        "",
        f"{'cell added':48s} {'master':28s} {'x_um':>10s} {'y_um':>10s}",
    ]
    for name in added_logic:
        master, place = final_cells[name]
        x, y = place[:2] if place else ("0", "0")
        lines.append(f"{name:48s} {master:28s} {um(x):10.3f} {um(y):10.3f}")
    lines += ["", f"{'cell removed':48s} master"]
    lines += [f"{name:48s} {start_cells[name][0]}" for name in removed_logic]
    if resized or resized_new:
        lines += ["", f"{'cell resized':48s} {'from':28s} to"]
        lines += [f"{name:48s} {start_cells[name][0]:28s} {final_cells[name][0]}" for name in resized]
        lines += [f"{name:48s} {planned[name]['master']:28s} {final_cells[name][0]}" for name in resized_new]
    if moved:
        lines += ["", f"{'cell of the start moved':48s} from -> to"]
        lines += [f"{name:48s} {start_cells[name][1]} -> {final_cells[name][1]}" for name in moved]
    lines += ["", "nets of the start rerouted"]
    lines += [f"  {name}{'' if name in new_pins else '  (same pins)'}" for name in rerouted]
    Path(args.report).write_text("\n".join(lines) + "\n")

    result = {
        "cells_added": len(added_logic),
        "cells_added_by_repair": len(by_repair),
        "cells_removed": len(removed_logic),
        "cells_resized": len(resized),
        "cells_moved": len(moved),
        "new_cells_resized": len(resized_new),
        "fill_removed": removed_fill,
        "fill_added": added_fill,
        "nets_added": len(nets_added),
        "nets_removed": len(nets_removed),
        "nets_with_new_pins": len(new_pins),
        "nets_rerouted": len(rerouted),
        "nets_rerouted_same_pins": len(rerouted_alone),
        "added": added_logic,
        "removed": removed_logic,
        "resized": resized,
        "moved": moved,
        "rerouted": rerouted,
    }
    Path(args.result).write_text(json.dumps(result, indent=1) + "\n")
    print(f"patch record: {len(added_logic)} cells added, {len(removed_logic)} removed, {len(resized)} resized, "
          f"{len(moved)} moved, {len(rerouted)} nets rerouted")
    if moved or resized:
        raise SystemExit("patch record: cells of the start moved or changed size")


if __name__ == "__main__":
    main()
