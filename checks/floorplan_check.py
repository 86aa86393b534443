#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys
import tkinter
from collections import defaultdict

# Targets of the floorplan
PIN_SIDES = [
    ("ADC pins", ["adc_*"], {"west"}),
    ("downlink pins", ["dl_*"], {"east"}),
    ("ring pins", ["ring_*"], {"south"}),
    ("clock pins", ["clk_hi", "clk_lo", "clk_adc", "clk_dac", "clk_ring", "test_clk", "clk_core_mon"], {"south", "west"}),
    ("reset pins", ["rst_*"], {"south"}),
    ("test pins", ["test_mode", "scan_en", "scan_in*", "scan_out*"], {"south"}),
]
CORNER_REACH = 300.0
WEST_END_SHARE = 0.25
SIGNAL_LAYERS = ["met1", "met4"]
GRID_LAYERS = {"met1", "met4", "met5"}
CHAINS = 8
LOCKUP_MASTERS = ("sky130_fd_sc_hd__dlxtn", "sky130_fd_sc_hd__dlxtp")
EDGE_TOLERANCE = 0.01


def plain(name):
    return name.replace("\\", "").replace(".", "/")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(plain(name), p) for p in patterns)


def read_settings(path):
    interp = tkinter.Tcl()
    interp.eval(f"source {{{path}}}")

    def get(name):
        return interp.getvar(name)

    def items(name):
        return [str(item) for item in interp.splitlist(get(name))]

    return get, items


def read_lefs(paths):
    sizes, pins = {}, {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = defaultdict(list)
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "RECT" and macro and pin:
                pins[macro][pin].append([float(value) for value in words[1:5]])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, pins


def statements(lines):
    text = " ".join(lines)
    for part in text.split(";"):
        part = part.strip()
        if part.startswith("-"):
            yield part[1:].split()


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    section, body = None, []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
            design["die"] = numbers[:2] + numbers[-2:]
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
            section, body = words[0], []
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body)
            section = None
        elif section:
            body.append(line)
    return design


def parse_section(design, section, body):
    for words in statements(body):
        if section == "COMPONENTS":
            place = [i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "FIRM", "COVER")]
            entry = {"master": words[1], "placed": bool(place)}
            if place:
                i = place[0]
                entry.update(x=float(words[i + 2]), y=float(words[i + 3]), orient=words[i + 5])
            design["components"][words[0]] = entry
        elif section == "PINS":
            entry = {"layer": None, "supply": "POWER" in words or "GROUND" in words}
            for i, w in enumerate(words):
                if w == "LAYER":
                    entry["layer"] = words[i + 1]
                if w in ("PLACED", "FIXED"):
                    entry.update(x=float(words[i + 2]), y=float(words[i + 3]))
            design["pins"][words[0]] = entry
        elif section == "NETS":
            members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[1:]))
            design["nets"][words[0]] = members
        elif section == "SPECIALNETS":
            # Wires only: via placements have no width, and fill patches belong to via stacks
            for i, w in enumerate(words[:-5]):
                if w in ("ROUTED", "NEW") and words[i + 2] != "0" and words[i + 5] != "DRCFILL":
                    design["special_layers"].add(words[i + 1])


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, figure=""):
        print(f"{'PASS' if ok else 'FAIL'}  {name}{': ' + figure if figure else ''}")
        self.failed += 0 if ok else 1


def placed_box(entry, size, dbu):
    x0, y0 = entry["x"] / dbu, entry["y"] / dbu
    width, height = size
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x0, y0, x0 + width, y0 + height]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    get, items = read_settings(args.settings)
    number = lambda name: float(get(name))
    sizes, lef_pins = read_lefs(args.lef)
    design = read_def(args.def_path)
    dbu = design["dbu"]
    report = Report()

    # Outline
    die = [value / dbu for value in design["die"]]
    core = [number("core_margin_x"), number("core_margin_y"),
            number("core_margin_x") + number("core_width"), number("core_margin_y") + number("core_height")]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    report.check("die is the settings' core and margins",
                 abs(die_width - (number("core_width") + 2 * number("core_margin_x"))) < 0.01
                 and abs(die_height - (number("core_height") + 2 * number("core_margin_y"))) < 0.01,
                 f"{die_width:.2f} x {die_height:.2f} um")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    report.check("core is 3:2 wide", abs(aspect - 1.5) < 0.02, f"{aspect:.3f}")

    # Components
    missing = sorted({c["master"] for c in design["components"].values()} - set(sizes))
    if missing:
        sys.exit(f"floorplan_check: no LEF for {' '.join(missing[:5])}")
    unplaced = [name for name, c in design["components"].items() if not c["placed"]]
    report.check("every instance is placed", not unplaced, f"{len(unplaced)} unplaced" if unplaced else "")
    macros, cells = {}, {}
    for name, entry in design["components"].items():
        if not entry["placed"]:
            continue
        box = placed_box(entry, sizes[entry["master"]], dbu)
        (macros if entry["master"] in lef_pins and "vccd1" in lef_pins[entry["master"]] else cells)[name] = box

    # Utilization
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum((b[2] - b[0]) * (b[3] - b[1]) for b in list(macros.values()) + list(cells.values()))
    utilization = 100.0 * used / core_area
    target, tolerance = number("utilization_target"), number("utilization_tolerance")
    report.check(f"utilization of cells, taps and SRAMs is {target:.0f}% within {tolerance:.0f} points",
                 abs(utilization - target) <= tolerance, f"{utilization:.1f}%")

    # Macros: count, keep-outs, edges, channels, grid
    halo, gap, channel = number("macro_halo"), number("macro_edge_gap"), number("macro_channel")
    report.check("seven SRAM macros", len(macros) == 7, f"{len(macros)}")
    inside = [n for n, b in macros.items() if b[0] - core[0] < gap - EDGE_TOLERANCE or core[2] - b[2] < gap - EDGE_TOLERANCE
              or b[1] - core[1] < gap - EDGE_TOLERANCE or core[3] - b[3] < gap - EDGE_TOLERANCE]
    report.check(f"no macro within {gap:.0f} um of the core edge", not inside, " ".join(inside))
    narrow = []
    names = sorted(macros)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            box_a, box_b = macros[a], macros[b]
            dx = max(box_b[0] - box_a[2], box_a[0] - box_b[2])
            dy = max(box_b[1] - box_a[3], box_a[1] - box_b[3])
            if max(dx, dy) < channel - EDGE_TOLERANCE:
                narrow.append(f"{plain(a)}/{plain(b)} {max(dx, dy):.1f}")
    report.check(f"channels of {channel:.0f} um or more between macros", not narrow, ", ".join(narrow))
    intruders = []
    for name, box in cells.items():
        for macro, mbox in macros.items():
            if box[0] < mbox[2] + halo and box[2] > mbox[0] - halo and box[1] < mbox[3] + halo and box[3] > mbox[1] - halo:
                intruders.append(plain(name))
                break
    report.check(f"no cell in the {halo:.0f} um keep-out of a macro", not intruders,
                 f"{len(intruders)} cells, first {intruders[0]}" if intruders else "")
    pitch, offset = number("sram_top_pitch"), number("sram_top_offset")
    off_grid = [plain(n) for n, b in macros.items()
                if min((b[3] - offset) % pitch, pitch - (b[3] - offset) % pitch) > 0.01]
    report.check(f"SRAM top edges {offset} um above a multiple of {pitch} um", not off_grid, " ".join(off_grid))

    # Rows, orientation and data edges
    def macro_of(wrapper):
        found = [n for n in macros if re.match(rf"^{re.escape(wrapper)}(\\?[/.]|$)", n)]
        return found[0] if len(found) == 1 else None

    upper, lower = items("upper_row"), items("lower_row")
    port1 = items("port1_pins")
    rows_found = all(macro_of(w) for w in upper + lower)
    report.check("every macro of the settings' rows is in the design", rows_found)
    if rows_found:
        upper_bottom = min(macros[macro_of(w)][1] for w in upper)
        lower_top = max(macros[macro_of(w)][3] for w in lower)
        band = upper_bottom - lower_top
        report.check(f"middle band of about {number('middle_band'):.0f} um",
                     abs(band - number("middle_band")) <= 20, f"{band:.1f} um")
        wrong = []
        facing = []
        for rows, orient, faces_down in ((upper, "FS", True), (lower, "N", False)):
            for wrapper in rows:
                name = macro_of(wrapper)
                entry = design["components"][name]
                if entry["orient"] != orient:
                    wrong.append(f"{wrapper} {entry['orient']}")
                width, height = sizes[entry["master"]]
                shapes = [r for pin, rects in lef_pins[entry["master"]].items()
                          if any(fnmatch.fnmatchcase(pin, p) for p in port1) for r in rects]
                centre = sum((r[1] + r[3]) / 2 for r in shapes) / len(shapes)
                if entry["orient"] in ("S", "FS"):
                    centre = height - centre
                if (centre < height / 2) != faces_down:
                    facing.append(wrapper)
        report.check("upper row flipped (MX), lower row unflipped (R0)", not wrong, ", ".join(wrong))
        report.check("port 1 of every macro faces the middle band", not facing, " ".join(facing))

    # Pins
    def side(pin):
        x, y = pin["x"] / dbu, pin["y"] / dbu
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    pins = design["pins"]
    unplaced_pins = [p for p, e in pins.items() if "x" not in e and not e["supply"]]
    report.check("every pin is placed", not unplaced_pins, " ".join(unplaced_pins[:5]))
    for title, patterns, sides in PIN_SIDES:
        members = [p for p in pins if "x" in pins[p] and any(fnmatch.fnmatchcase(p, pat) for pat in patterns)]
        astray = [p for p in members if side(pins[p]) not in sides]
        report.check(f"{title} on the {' or '.join(sorted(sides))} edge", members and not astray,
                     f"{len(members)} pins" + (f", astray {' '.join(astray[:4])}" if astray else ""))
    clocks = [p for p in pins if p in PIN_SIDES[3][1] and "x" in pins[p]]
    far = [p for p in clocks if (pins[p]["x"] / dbu - die[0]) + (pins[p]["y"] / dbu - die[1]) > CORNER_REACH]
    report.check(f"clock pins within {CORNER_REACH:.0f} um of the southwest corner", clocks and not far, " ".join(far))
    west_end = die[0] + WEST_END_SHARE * die_width
    east_of_end = [p for p in pins if "x" in pins[p] and any(fnmatch.fnmatchcase(p, pat)
                   for pat in PIN_SIDES[4][1] + PIN_SIDES[5][1]) and pins[p]["x"] / dbu > west_end]
    report.check("reset and test pins at the west end of the south edge", not east_of_end, " ".join(east_of_end[:4]))

    # Layers
    signal = items("signal_layers")
    report.check("signals routed on met1 to met4", signal == SIGNAL_LAYERS, "-".join(signal))
    grid = set(items("grid_layers"))
    report.check("grid on met1 rails and met4 and met5 straps", grid == GRID_LAYERS, " ".join(sorted(grid)))
    stray = sorted(layer for layer in design["special_layers"] if layer not in GRID_LAYERS and not layer.startswith("via"))
    report.check("supply wires only on the grid's layers", design["special_layers"] and not stray, " ".join(stray))
    high = [p for p, e in pins.items() if not e["supply"] and e["layer"] not in ("met1", "met2", "met3", "met4")]
    report.check("signal pins on met4 or below", not high, " ".join(high[:4]))

    # Scan chains, traced through the nets from scan_in to scan_out
    members_of = design["nets"]
    net_of = {}
    for net, members in members_of.items():
        for member in members:
            net_of[member] = net
    masters = {n: c["master"] for n, c in design["components"].items()}
    scan_flops = {n for n, m in masters.items() if m in lef_pins and "SCD" in lef_pins[m]}
    excluded = items("scan_exclude")
    synchronizers = items("synchronizer_flops")
    lengths, problems, seen = [], [], set()
    def buffered(net):
        # The net and every net behind buffers on it, as repair may buffer chain links,
        # and behind the scan_en gate at a chain's end
        nets = [net]
        for current in nets:
            for comp, pin in members_of[current]:
                passes = re.search(r"__(clk)?buf_", masters.get(comp, "")) or plain(comp).startswith("scan_out_gate_")
                if comp != "PIN" and pin == "A" and passes:
                    out = net_of.get((comp, "X"))
                    if out and out not in nets:
                        nets.append(out)
        return [member for current in nets for member in members_of[current]]

    for index in range(CHAINS):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        length, last, ended = 0, None, False
        while net:
            reach = buffered(net)
            if ("PIN", f"scan_out[{index}]") in reach:
                ended = True
                break
            following = [c for c, p in reach if c != "PIN" and (
                (p == "SCD" and c in scan_flops) or (p == "D" and masters.get(c, "").startswith(LOCKUP_MASTERS)))]
            if len(following) != 1:
                problems.append(f"chain {index} has {len(following)} links after {length} flops")
                break
            comp = following[0]
            if comp in seen:
                problems.append(f"chain {index} loops at {plain(comp)}")
                break
            seen.add(comp)
            if comp in scan_flops:
                length += 1
                last = comp
                if matches(comp, excluded):
                    problems.append(f"{plain(comp)} is on chain {index} but must stay off")
            net = net_of.get((comp, "Q"))
        if not ended:
            problems.append(f"chain {index} does not reach scan_out[{index}]")
        if last and matches(last, synchronizers):
            problems.append(f"chain {index} ends on the synchronizer {plain(last)}")
        lengths.append(length)
    unchained = scan_flops - seen
    report.check(f"{CHAINS} chains from scan_in to scan_out", not problems, "; ".join(problems[:4]))
    report.check("every scan flop is on a chain", not unchained, f"{len(unchained)} left over" if unchained else "")
    spread = (max(lengths) - min(lengths)) / max(max(lengths), 1)
    report.check(f"chains balanced within {100 * number('scan_balance'):.0f}%",
                 min(lengths) > 0 and spread <= number("scan_balance"),
                 f"{min(lengths)} to {max(lengths)} flops")

    print(f"floorplan check: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
