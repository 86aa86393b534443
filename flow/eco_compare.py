#!/usr/bin/env python3
"""Compare two synthesized netlists register by register: cone hashes, then random patterns where they differ."""

import argparse
import json
import sys
from pathlib import Path

from eco_cones import ConePlan, patched_netlist, write_verilog
from eco_netlist import Netlist, Simulation, plain, read_liberty


def base_name(name):
    return name.split("$")[0]


def pair_registers(old, new):
    """Registers by name, then by name without synthesis's type suffix."""
    old_registers = old.registers()
    new_registers = new.registers()
    pairs = {name: name for name in new_registers if name in old.instances}
    old_by_base = {}
    for name in old_registers:
        old_by_base.setdefault(base_name(name), []).append(name)
    taken = set(pairs.values())
    for name in new_registers:
        if name in pairs:
            continue
        candidates = [other for other in old_by_base.get(base_name(name), []) if other not in taken]
        if len(candidates) == 1:
            pairs[name] = candidates[0]
            taken.add(candidates[0])
    return pairs


def in_scope(name, scope):
    return plain(name).startswith(scope + ".") or plain(name).startswith(scope + "/")


def compare(old, new, scope):
    pairs = pair_registers(old, new)
    for new_name, old_name in pairs.items():
        if new_name != old_name:
            new.aliases[new_name] = old_name
    added = sorted(name for name in new.registers() if name not in pairs)
    removed = sorted(set(old.registers()) - set(pairs.values()))

    # Structure first, then random patterns where the structure differs
    old_patterns = Simulation(old)
    new_patterns = Simulation(new)
    changed = []
    restructured = []
    identical = 0
    for new_name in sorted(pairs):
        old_name = pairs[new_name]
        old_cell, old_pins = old.register_signature(old_name)
        new_cell, new_pins = new.register_signature(new_name)
        if old_cell == new_cell and old_pins == new_pins:
            identical += 1
            continue
        old_values = old_patterns.register(old_name)
        new_values = new_patterns.register(new_name)
        differing = sorted(key for key in set(old_values) | set(new_values) if old_values.get(key) != new_values.get(key))
        pins = sorted(pin for pin in set(old_pins) | set(new_pins) if old_pins.get(pin) != new_pins.get(pin))
        entry = {
            "name": new_name,
            "start_name": old_name,
            "cell": new.instances[new_name].cell,
            "start_cell": old.instances[old_name].cell,
            "pins": pins,
            "differs": differing,
        }
        if differing:
            changed.append(entry)
        else:
            restructured.append(entry)

    outputs = sorted(port for port, direction in new.ports.items() if direction == "output")
    ports_changed = sorted(port for port in old.ports if port not in new.ports)
    for port in outputs:
        if port not in old.ports:
            ports_changed.append(port)
        elif old.net_hash(port) != new.net_hash(port):
            if old_patterns.value(port) != new_patterns.value(port):
                ports_changed.append(port)

    outside = [entry["name"] for entry in changed if not in_scope(entry["name"], scope)]
    outside += [name for name in removed if not in_scope(name, scope)]
    added_outside = [name for name in added if not in_scope(name, scope)]
    return {
        "scope": scope,
        "patterns": old_patterns.width,
        "start_registers": len(old.registers()),
        "new_registers": len(new.registers()),
        "identical": identical,
        "restructured": len(restructured),
        "restructured_by_module": module_counts(entry["name"] for entry in restructured),
        "added": [{"name": name, "cell": new.instances[name].cell} for name in added],
        "removed": [{"name": name, "cell": old.instances[name].cell} for name in removed],
        "renamed": {new_name: old_name for new_name, old_name in pairs.items() if new_name != old_name},
        "changed": changed,
        "ports_changed": ports_changed,
        "outside_scope": outside,
        "added_outside_scope": added_outside,
        "verdict": "fail" if outside or ports_changed else "pass",
    }


def module_counts(names):
    counts = {}
    for name in names:
        module = plain(name).split(".")[0]
        counts[module] = counts.get(module, 0) + 1
    return dict(sorted(counts.items()))


def write_report(result, path, old_path, new_path):
    lines = [
        "Register comparison of two synthesized netlists",
        "",
        f"start netlist  {old_path}",
        f"new netlist    {new_path}",
        "",
        "Each register input is hashed over its fan-in cone up to registers, ports and constants.",
        "Cells compare by function (drive strength ignored) and buffers are passed through, so an",
        "equal hash means a structurally identical cone. Where the hashes differ, both cones are",
        f"run on {result['patterns']} random patterns of the registers and ports, and the next state,",
        "clock, clear and preset of the register are compared. A register that agrees on every",
        "pattern is counted as restructured, one that differs on any pattern as changed.",
        "",
        f"{'registers in the start':36s} {result['start_registers']:6d}",
        f"{'registers in the new netlist':36s} {result['new_registers']:6d}",
        f"{'identical cones':36s} {result['identical']:6d}",
        f"{'restructured, equal on every pattern':36s} {result['restructured']:6d}",
        f"{'changed':36s} {len(result['changed']):6d}",
        f"{'added':36s} {len(result['added']):6d}",
        f"{'removed':36s} {len(result['removed']):6d}",
        f"{'output ports that differ':36s} {len(result['ports_changed']):6d}",
        "",
    ]
    if result["restructured_by_module"]:
        lines.append(f"{'restructured registers by module':36s}")
        for module, count in result["restructured_by_module"].items():
            lines.append(f"  {module:34s} {count:6d}")
        lines.append("")
    if result["changed"]:
        lines.append(f"{'changed register':44s} {'cell':28s} {'differs':18s} pins")
        for entry in result["changed"]:
            lines.append(f"{plain(entry['name']):44s} {entry['cell']:28s} {' '.join(entry['differs']):18s} "
                         f"{' '.join(entry['pins'])}")
        lines.append("")
    if result["added"]:
        lines.append(f"{'added register':44s} cell")
        for entry in result["added"]:
            lines.append(f"{plain(entry['name']):44s} {entry['cell']}")
        lines.append("")
    for entry in result["removed"]:
        lines.append(f"removed register {plain(entry['name'])} ({entry['cell']})")
    for new_name, old_name in result["renamed"].items():
        lines.append(f"renamed register {plain(old_name)} -> {plain(new_name)}")
    for port in result["ports_changed"]:
        lines.append(f"output port that differs: {port}")
    for name in result["outside_scope"]:
        lines.append(f"changed outside {result['scope']}: {plain(name)}")
    if result["added_outside_scope"]:
        lines.append(f"note: {len(result['added_outside_scope'])} added registers lie outside {result['scope']}")
    if "cone_cells_copied" in result:
        lines.append(f"The start netlist with the new cones ({result['cone_cells_copied']} cells copied, "
                     f"{result['cone_nets_reused']} nets of the start reused, {result['start_cells_swept']} cells swept)")
        lines.append("is written for the equivalence proof against the new RTL.")
    lines.append("")
    if result["verdict"] == "pass":
        lines.append(f"compare: PASS, every changed register is in {result['scope']} or new")
    else:
        lines.append(f"compare: FAIL, registers or ports outside {result['scope']} changed")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="synthesized netlist of the start")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--scope", required=True, help="instance prefix where changes are allowed")
    parser.add_argument("--report", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--patched", required=True, help="start netlist with the new cones, for the proof")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    old = Netlist(args.start, cells)
    new = Netlist(args.new, cells)
    result = compare(old, new, args.scope)
    if result["verdict"] == "pass":
        plan = ConePlan(old, new, {entry["name"]: entry["pins"] for entry in result["changed"]},
                        {entry["name"] for entry in result["added"]})
        instances, cells_of, swept = patched_netlist(plan)
        write_verilog(args.patched, args.top, old.ports, instances, cells_of)
        result["cone_cells_copied"] = len(plan.copied)
        result["cone_nets_reused"] = sum(1 for source in plan.sources.values() if source[0] == "start")
        result["start_cells_swept"] = len(swept)
    write_report(result, args.report, args.start, args.new)
    Path(args.result).write_text(json.dumps(result, indent=1) + "\n")
    print(Path(args.report).read_text().rstrip().splitlines()[-1])
    if result["verdict"] != "pass":
        sys.exit(1)


if __name__ == "__main__":
    main()
