#!/usr/bin/env python3
"""clk_core tree by stage, group and cell size, written as a generated run record.

Reads the stage, group and cell tables of runs/tree_breakdown.tcl for the trial at ss and
the routed layout at ss and ff, and the instances.tsv and report.json of one sign-off power
run.
"""

import argparse
import csv
import json
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

KINDS = ["pin", "mux", "root", "trunk", "gate", "tap", "branch", "pad", "leaf", "other"]
COLUMNS = ["pin+mux", "root", "trunk", "gate", "tap", "branch", "pad", "leaf", "leaf wire", "other"]
VIEW_LINE = re.compile(r"# layout (\S+) corner (\S+) parasitics (.+) lengths (.+)$")
HEADERS = {
    "stages": "group step kind instance cell x y edge slew_ns in_ns out_ns cell_ns wire_ns load_ff pin_ff fanout "
              "wire_um hpwl_um layers",
    "groups": "group gate sinks earliest_ns latest_ns latest_sink sink_x0 sink_y0 sink_x1 sink_y1 "
              "centroid_x centroid_y gate_x gate_y gate_to_centroid_um above",
    "cells": "instance cell kind group x y fanout load_ff pin_ff wire_um hpwl_um layers",
}
TEXT_FIELDS = {"group", "kind", "instance", "cell", "edge", "layers", "gate", "latest_sink", "above"}
INTEGER_FIELDS = {"step", "fanout", "sinks"}
POWER_PARTS = ["total_w", "internal_w", "switching_w", "leakage_w"]
UPPER = {"mux", "root", "trunk", "tap"}


def fail(message):
    print(f"tree breakdown: {message}", file=sys.stderr)
    sys.exit(1)


# Tables of the Tcl script

def value(text, field, where):
    if field in TEXT_FIELDS or text == "-":
        return text
    try:
        return int(text) if field in INTEGER_FIELDS else float(text)
    except ValueError:
        fail(f"{where}: {field} '{text}' is not a number")


def read_table(path, kind):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if len(lines) < 3:
        fail(f"{path} has no rows")
    view = VIEW_LINE.match(lines[0])
    if not view:
        fail(f"{path}:1: unparsed line '{lines[0]}'")
    header = lines[1].split("\t")
    if header != HEADERS[kind].split():
        fail(f"{path}:2: unexpected header")
    rows = []
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: unparsed line, {len(fields)} fields for {len(header)}")
        rows.append({name: value(text, name, f"{path}:{number}") for name, text in zip(header, fields)})
    return dict(zip(("layout", "corner", "parasitics", "lengths"), view.groups())), rows


def read_view(folder, name):
    view = {"name": name}
    for kind in ("stages", "groups", "cells"):
        view["meta"], view[kind] = read_table(folder / f"{name}_{kind}.tsv", kind)
    view["paths"] = defaultdict(list)
    for row in view["stages"]:
        if row["kind"] not in KINDS + ["sink"]:
            fail(f"{name}: unknown stage kind {row['kind']}")
        view["paths"][row["group"]].append(row)
    view["by_group"] = {row["group"]: row for row in view["groups"]}
    if set(view["paths"]) != set(view["by_group"]):
        fail(f"{name}: the stage and group tables name different groups")
    for group, path in view["paths"].items():
        if path[0]["kind"] != "pin" or path[-1]["kind"] != "sink":
            fail(f"{name}: the path of {group} does not run from the pin to a sink")
    return view


# Power run

def read_power(path):
    if not path.is_file():
        fail(f"{path} is missing")
    power = {}
    with path.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for needed in ["instance", "cell", *POWER_PARTS]:
            if needed not in (reader.fieldnames or []):
                fail(f"{path}: no column {needed}")
        for number, row in enumerate(reader, start=2):
            if None in row or None in row.values():
                fail(f"{path}:{number}: unparsed line")
            try:
                power[row["instance"]] = {name: float(row[name]) * 1e3 for name in POWER_PARTS}
            except ValueError:
                fail(f"{path}:{number}: unparsed line")
    if not power:
        fail(f"{path} has no instances")

    report_file = path.parent.parent / "report.json"
    if not report_file.is_file():
        fail(f"{report_file} is missing")
    figures = json.loads(report_file.read_text()).get("figures", {})
    for name in ("power_mw", "clock_power_mw", "macro_power_mw"):
        if name not in figures:
            fail(f"{report_file}: figure {name} is missing")
    return power, figures


# Formatting

def label(group):
    found = re.match(r"u_(\w+)\.(?:\w+\.)?u_(\w+?)_gate\.u_gate$", group)
    return f"{found[1]}/{found[2]}" if found else group


def size(cell):
    return re.sub(r"^sky130_fd_sc_hd__", "", cell)


def place(x, y):
    return f"{x:.0f}, {y:.0f}"


def ns(number):
    return f"{number:.3f}" if number else "-"


def paragraph(text):
    return textwrap.fill(text, width=78) + "\n"


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([f".. rubric:: {title}", "", rule, line(header), rule, *(line(row) for row in rows), rule, ""])


# Delays

def stage_delays(path):
    """Delay of each stage kind on a path: the cell and the wire to the next stage's input,
    with the leaf's wire to the sink kept apart."""
    delays = defaultdict(float)
    for row in path[:-1]:
        column = "pin+mux" if row["kind"] in ("pin", "mux") else row["kind"]
        delays[column] += row["cell_ns"]
        delays["leaf wire" if row["kind"] == "leaf" else column] += row["wire_ns"]
    total = path[-1]["in_ns"] - path[0]["in_ns"]
    if abs(sum(delays.values()) - total) > 2e-3:
        fail(f"the stages to {path[-1]['instance']} add up to {sum(delays.values()):.4f} ns, not {total:.4f}")
    return delays, total


def largest_stages(path, count=3):
    delays, _ = stage_delays(path)
    return sorted(delays.items(), key=lambda item: -item[1])[:count]


def overall(view):
    latest = max(row["latest_ns"] for row in view["groups"])
    earliest = min(row["earliest_ns"] for row in view["groups"])
    return latest, latest - earliest


def insertion_rows(view, groups, columns):
    rows = []
    for group in groups:
        path = view["paths"][group]
        delays, total = stage_delays(path)
        wires = sum(row["wire_ns"] for row in path[1:-1])
        rows.append([label(group), view["by_group"][group]["sinks"], *(ns(delays.get(column, 0.0)) for column in columns),
                     f"{total:.3f}", f"{wires:.3f}"])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, type=Path, help="folder of the stage, group and cell tables")
    parser.add_argument("--trial", default="trial_ss", help="view of the trial at ss")
    parser.add_argument("--routed", default="routed_ss", help="view of the routed layout at ss")
    parser.add_argument("--fast", default="routed_ff", help="view of the routed layout at ff")
    parser.add_argument("--power", required=True, type=Path, help="instances.tsv of the tracking-in-wide power run")
    parser.add_argument("--command", default="make tree-breakdown", help="command named in the first line")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    trial = read_view(arguments.tables, arguments.trial)
    routed = read_view(arguments.tables, arguments.routed)
    fast = read_view(arguments.tables, arguments.fast)
    power, figures = read_power(arguments.power)
    for view in (trial, fast):
        if set(view["paths"]) != set(routed["paths"]):
            fail(f"{view['name']} and {routed['name']} have different groups")
    cells = routed["cells"]
    missing = [row["instance"] for row in cells if row["instance"] not in power]
    if missing:
        fail(f"{len(missing)} tree cells are not in {arguments.power}, first {missing[0]}")

    groups = sorted(routed["paths"], key=lambda name: -routed["by_group"][name]["latest_ns"])
    columns = [column for column in COLUMNS
               if any(stage_delays(view["paths"][group])[0].get(column) for view in (trial, routed, fast) for group in groups)]
    routed_latest, routed_skew = overall(routed)
    fast_latest, fast_skew = overall(fast)
    trial_latest, trial_skew = overall(trial)
    sinks = sum(row["sinks"] for row in routed["groups"])
    gate_count = len([group for group in groups if group != "ungated"])
    worst = routed["paths"][groups[0]]
    out = []
    write = out.append

    write(f".. Generated by ``{arguments.command}`` (runs/tree_breakdown.py). Edit the script, not this file.")
    write("")
    write("clk_core tree, stage by stage")
    write("=============================")
    write("")
    write(paragraph(
        f"``clk_core`` reaches {sinks:,} sinks from the mux through one root clkbuf_16 and the planned levels, "
        f"with the {gate_count} clock gates as nodes of the tree. Routed and extracted, in wide mode, its insertion "
        f"is {routed_latest:.3f} ns at ss with {routed_skew:.3f} ns of skew, and {fast_latest:.3f} ns with "
        f"{fast_skew:.3f} ns at ff. The trial before repair gave {trial_latest:.3f} ns and {trial_skew:.3f} ns at "
        f"ss. The latest sink at ss is under {label(groups[0])}."))
    write(paragraph(
        f"Each path runs from the ``{worst[0]['instance']}`` pin to the latest sink of its group, where a group "
        "is the set of sinks below one gate, or the ungated sinks. Arrivals are the latest rising edge with the "
        "mode's derates, as in the tree check. A stage's delay is its cell and the wire to the next stage's "
        "input, with the leaf's wire to the sink shown apart, and the pin stage holds the driving cell that the "
        "constraints put on the input. Routed lengths are summed from each net's wires by layer. The trial's "
        "lengths are a rectilinear spanning tree over the pin centres, not the estimate's own Steiner tree."))
    write(".. list-table:: Views\n   :header-rows: 1\n")
    write("   * - view\n     - layout\n     - corner\n     - parasitics")
    for view in (trial, routed, fast):
        write(f"   * - {view['name']}\n     - {view['meta']['layout']}\n     - {view['meta']['corner']}\n"
              f"     - {view['meta']['parasitics']}")
    write("")

    # Insertion by stage
    write("Insertion by stage")
    write("------------------")
    write("")
    write(paragraph("Groups are named by unit and gate and listed latest first at ss. A dash marks a stage that "
                    "the path does not have. The last column is the part of the total spent in wires below the "
                    "pin."))
    header = ["group", "sinks", *columns, "total", "of it wires"]
    write(table("Latest sink of each group, routed, ss, wide (ns)", header, insertion_rows(routed, groups, columns)))
    write(table("Latest sink of each group, routed, ff, wide (ns)", header, insertion_rows(fast, groups, columns)))
    rows = [[label(group), *(", ".join(f"{name} {delay:.3f}" for name, delay in largest_stages(view["paths"][group]))
                             for view in (routed, fast))] for group in groups]
    write(table("The three largest stages of each group's latest path (ns)",
                ["group", "at ss", "at ff"], rows))

    # Places
    write("Sinks, gates and the drivers above them")
    write("---------------------------------------")
    write("")
    write(paragraph("Places are in um from the die's lower left corner and distances are Manhattan. The gate "
                    "hangs on the root net at a trunk place or on a trunk net in place of a tap. The branch "
                    "and leaf are those on the path to the group's latest sink."))
    rows = []
    for group in groups:
        item = routed["by_group"][group]
        path = routed["paths"][group]
        kinds = [row["kind"] for row in path]
        above = next(row for row in reversed(path) if row["kind"] in ("root", "trunk", "tap"))
        # An SRAM port gate takes the place of its pin's leaf, so its group's path has no leaf
        branch = next((row for row in path if row["kind"] == "branch"), None)
        leaf = next((row for row in path if row["kind"] == "leaf"), None)
        gated = "gate" in kinds
        rows.append([label(group), item["sinks"],
                     f"{item['sink_x1'] - item['sink_x0']:.0f} x {item['sink_y1'] - item['sink_y0']:.0f}",
                     place(item["centroid_x"], item["centroid_y"]),
                     place(item["gate_x"], item["gate_y"]) if gated else "-",
                     f"{item['gate_to_centroid_um']:.0f}" if gated else "-",
                     f"{above['kind']} ({place(above['x'], above['y'])})",
                     place(branch["x"], branch["y"]) if branch else "-",
                     place(leaf["x"], leaf["y"]) if leaf else "- (gate in its place)",
                     place(path[-1]["x"], path[-1]["y"])])
    write(table("Sink box and centroid against the gate and its drivers, routed",
                ["group", "sinks", "box", "centroid", "gate", "gate to centroid", "fed from", "branch", "latest leaf",
                 "latest sink"], rows))

    # Trial and routed
    write("Trial and routed")
    write("----------------")
    write("")
    write(paragraph("Skew here is the spread of a group's own sinks, and the overall row takes every sink."))
    rows = []
    for group in groups:
        first, second, third = (view["by_group"][group] for view in (trial, routed, fast))
        first_skew = first["latest_ns"] - first["earliest_ns"]
        second_skew = second["latest_ns"] - second["earliest_ns"]
        rows.append([label(group), f"{first['latest_ns']:.3f}", f"{second['latest_ns']:.3f}",
                     f"{second['latest_ns'] - first['latest_ns']:+.3f}", f"{first_skew:.3f}", f"{second_skew:.3f}",
                     f"{second_skew - first_skew:+.3f}", f"{third['latest_ns']:.3f}",
                     f"{third['latest_ns'] - third['earliest_ns']:.3f}"])
    rows.append(["overall", f"{trial_latest:.3f}", f"{routed_latest:.3f}", f"{routed_latest - trial_latest:+.3f}",
                 f"{trial_skew:.3f}", f"{routed_skew:.3f}", f"{routed_skew - trial_skew:+.3f}", f"{fast_latest:.3f}",
                 f"{fast_skew:.3f}"])
    write(table("Insertion and skew, trial against routed (ns)",
                ["group", "trial ss", "routed ss", "change", "trial skew", "routed skew", "change", "routed ff",
                 "ff skew"], rows))

    write(paragraph("The latest sink of a group can differ between the two views, so a row below compares two "
                    "paths that share their upper stages."))
    rows = []
    for group in groups:
        before, _ = stage_delays(trial["paths"][group])
        after, _ = stage_delays(routed["paths"][group])
        changes = [after.get(column, 0.0) - before.get(column, 0.0) for column in columns]
        rows.append([label(group), *(f"{change:+.3f}" if abs(change) >= 5e-4 else "0" for change in changes),
                     f"{sum(changes):+.3f}"])
    write(table("Routed less trial, by stage of each group's latest path at ss (ns)", ["group", *columns, "total"], rows))

    rows = []
    for kind in KINDS:
        after = [row for row in cells if row["kind"] == kind]
        if not after:
            continue
        before = [row for row in trial["cells"] if row["kind"] == kind]
        lengths = [sum(row["wire_um"] for row in view) for view in (before, after)]
        wires = [sum(row["load_ff"] - row["pin_ff"] for row in view) for view in (before, after)]
        rows.append([kind, len(after), f"{lengths[0]:.0f}", f"{lengths[1]:.0f}", f"{wires[0]:.0f}", f"{wires[1]:.0f}",
                     *(f"{wire / length:.3f}" if length else "-" for wire, length in zip(wires, lengths))])
    write(table("Output nets of the tree cells by stage, trial estimate against extraction at ss",
                ["stage", "nets", "trial um", "routed um", "trial fF", "routed fF", "trial fF/um", "routed fF/um"],
                rows))

    # Power
    write("Tree power in tracking, wide")
    write("----------------------------")
    write("")
    spent = {row["instance"]: power[row["instance"]] for row in cells}
    tree_power = sum(item["total_w"] for item in spent.values())
    pads = [row for row in cells if row["kind"] == "pad"]
    write(paragraph(
        f"The power run is at tt and gives each instance's internal, switching and leakage power. It puts the "
        f"chip at {figures['power_mw']:.2f} mW, {figures['power_mw'] - figures['macro_power_mw']:.2f} mW of it in "
        f"cells, with a clock part of {figures['clock_power_mw']:.2f} mW. The {len(cells):,} cells of the clk_core "
        f"tree take {tree_power:.2f} mW, and the {len(pads)} delay pads "
        f"{sum(spent[row['instance']]['total_w'] for row in pads):.2f} mW of it."))
    write(paragraph(
        "A driver's switching power is the charge of the net that it drives, so that of a leaf covers the leaf "
        "wire and the sinks' clock pins. The wire column splits it in proportion to the wire and pin "
        "capacitance of the routed net at ss. The sinks' own clock-pin power is part of the flops' internal "
        "power, which the run does not split by pin, so it is not counted here."))
    titles = {"total_w": "total", "internal_w": "internal", "switching_w": "switching", "leakage_w": "leakage"}
    sizes = sorted({size(row["cell"]) for row in cells})
    by_kind = defaultdict(lambda: defaultdict(float))
    by_size = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(lambda: defaultdict(int))
    for row in cells:
        item = spent[row["instance"]]
        for name in POWER_PARTS:
            by_kind[row["kind"]][name] += item[name]
            by_size[size(row["cell"])][name] += item[name]
        if row["load_ff"] > 0:
            by_kind[row["kind"]]["wire"] += item["switching_w"] * (row["load_ff"] - row["pin_ff"]) / row["load_ff"]
        counts[row["kind"]][size(row["cell"])] += 1
    rows = []
    for kind in [kind for kind in KINDS if kind in by_kind]:
        rows.append([kind, *(counts[kind].get(name) or "-" for name in sizes),
                     *(f"{by_kind[kind][name]:.3f}" for name in [*POWER_PARTS, "wire"]),
                     f"{100 * by_kind[kind]['total_w'] / tree_power:.0f}"])
    rows.append(["all", *(sum(counts[kind].get(name, 0) for kind in counts) for name in sizes),
                 *(f"{sum(by_kind[kind][name] for kind in by_kind):.3f}" for name in [*POWER_PARTS, "wire"]), "100"])
    write(table("Tree cells and their power by stage, tracking in wide (count, mW, %)",
                ["stage", *sizes, *(titles[name] for name in POWER_PARTS), "of it wire", "%"], rows))

    rows = [[name, sum(counts[kind].get(name, 0) for kind in counts), *(f"{by_size[name][part]:.3f}" for part in POWER_PARTS),
             f"{1000 * by_size[name]['total_w'] / sum(counts[kind].get(name, 0) for kind in counts):.1f}"] for name in sizes]
    write(table("By cell, tracking in wide (mW, uW)", ["cell", "count", *(titles[name] for name in POWER_PARTS), "each"],
                rows))

    stages = ["mux to tap", "gate", "branch", "pad", "leaf"]
    rows = []
    for group in sorted({row["group"] for row in cells}, key=lambda name: -sum(
            spent[row["instance"]]["total_w"] for row in cells if row["group"] == name)):
        members = [row for row in cells if row["group"] == group]
        shares = defaultdict(float)
        for row in members:
            shares["mux to tap" if row["kind"] in UPPER else row["kind"]] += spent[row["instance"]]["total_w"]
        rows.append([label(group), len(members), sum(1 for row in members if row["kind"] == "pad"),
                     *(f"{shares[stage]:.3f}" if stage in shares else "-" for stage in stages),
                     f"{sum(shares.values()):.3f}",
                     f"{sum(spent[row['instance']]['internal_w'] for row in members):.3f}"])
    write(table("By group and stage, tracking in wide (mW); the mux, root, trunk and taps count as ungated",
                ["group", "cells", "of them pads", *stages, "total", "internal"], rows))

    layers = defaultdict(lambda: defaultdict(float))
    for row in cells:
        if row["layers"] in ("-", "none"):
            continue
        for item in row["layers"].split(","):
            layer, _, length = item.partition(":")
            layers[row["kind"]][layer] += float(length)
    names = sorted({layer for kind in layers for layer in layers[kind]})
    if not names:
        fail(f"{routed['name']} has no routed wires")
    rows = []
    for kind in [kind for kind in KINDS if kind in layers]:
        members = [row for row in cells if row["kind"] == kind]
        rows.append([kind, *(f"{layers[kind].get(layer, 0.0):.0f}" for layer in names), f"{sum(layers[kind].values()):.0f}",
                     f"{sum(row['load_ff'] - row['pin_ff'] for row in members):.0f}",
                     f"{sum(row['pin_ff'] for row in members):.0f}"])
    write(table("Routed wire of each stage's output nets by layer (um), and their capacitance at ss (fF)",
                ["stage", *names, "total", "wire", "pins"], rows))

    # Latest sinks
    write("Latest sinks")
    write("------------")
    write("")
    write(paragraph(f"The latest sink at ss is ``{worst[-1]['instance']}`` ({size(worst[-1]['cell'])}) at "
                    f"{worst[-1]['in_ns']:.3f} ns, at ({place(worst[-1]['x'], worst[-1]['y'])}). Slews are at the "
                    "stage's input."))
    rows = []
    for row in worst:
        slew = "-" if row["slew_ns"] == "-" else f"{row['slew_ns']:.3f}"
        start = [row["kind"], row["instance"], size(row["cell"]), place(row["x"], row["y"]), slew, f"{row['in_ns']:.3f}"]
        if row["kind"] == "sink":
            rows.append(start + [""] * 8)
            continue
        rows.append(start + [f"{row['out_ns']:.3f}", f"{row['cell_ns']:.3f}", f"{row['wire_ns']:.3f}",
                             f"{row['load_ff']:.1f}", f"{row['pin_ff']:.1f}", row["fanout"], f"{row['wire_um']:.0f}",
                             row["layers"]])
    write(table("Path to the latest sink, routed, ss (ns, fF, um)",
                ["stage", "instance", "cell", "place", "slew", "in", "out", "cell", "wire", "load", "pins", "fanout",
                 "wire", "layers"], rows))

    rows = []
    for group in groups:
        path = routed["paths"][group]
        fast_sink = fast["paths"][group][-1]["instance"]
        stage, delay = largest_stages(path, 1)[0]
        rows.append([label(group), path[-1]["instance"], place(path[-1]["x"], path[-1]["y"]), f"{path[-1]['in_ns']:.3f}",
                     f"{stage} {delay:.3f}", "same" if fast_sink == path[-1]["instance"] else fast_sink])
    write(table("Latest sink of each group, routed (ns)",
                ["group", "latest sink at ss", "place", "arrival", "largest stage", "latest sink at ff"], rows))

    arguments.out.write_text("\n".join(out).rstrip() + "\n")


if __name__ == "__main__":
    main()
