#!/usr/bin/env python3
"""Plan the functional patch of the routed start: new cells, connections and the dead cells to sweep."""

import argparse
import fnmatch
import json
import sys
import tkinter
from pathlib import Path

from eco_cones import ConePlan, new_name
from eco_netlist import Netlist, function_of, plain, read_liberty

ANCHOR_FANOUT = 16
SEED_ROUNDS = 40


def db_name(name):
    """A plain name in the escaped form that the database keeps."""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


class Routed:
    """The routed start as the database dump gives it, with names kept in both forms."""

    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.pins = {}
        self.nets = {}
        self.ports = {}
        self.names = {}
        self._trees = {}
        for line in Path(path).read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "inst":
                _, name, master, x, y, status = fields
                self.instances[plain(name)] = {"name": name, "master": master, "x": int(x), "y": int(y),
                                               "status": status}
            elif fields[0] == "pin":
                _, inst, pin, net, direction = fields
                key = (plain(inst), pin)
                self.pins[key] = net
                entry = self.nets.setdefault(net, {"drivers": [], "loads": [], "ports": []})
                if direction == "OUTPUT":
                    entry["drivers"].append(key)
                else:
                    entry["loads"].append(key)
            elif fields[0] == "port":
                _, name, net, direction = fields
                self.ports[plain(name)] = net
                self.nets.setdefault(net, {"drivers": [], "loads": [], "ports": []})["ports"].append(
                    (plain(name), direction))
            else:
                raise ValueError(f"routed: line not understood: {line[:80]}")
        for net in self.nets:
            self.names[plain(net)] = net

    def place(self, inst):
        entry = self.instances[inst]
        return entry["x"], entry["y"]

    def master(self, inst):
        return self.instances[inst]["master"]

    def view(self, inst):
        return self.cells.get(self.master(inst))

    def is_buffer(self, inst):
        view = self.view(inst)
        return view is not None and view.buffer

    def tree(self, net):
        """The net and every net behind buffers that it drives, root first. Delay cells end a
        branch, so that no new load lands behind a hold repair."""
        if net in self._trees:
            return self._trees[net]
        found = [net]
        seen = {net}
        index = 0
        while index < len(found):
            for inst, _pin in self.nets[found[index]]["loads"]:
                if self.is_buffer(inst) and "dly" not in self.master(inst):
                    out_net = self.pins.get((inst, self.view(inst).outputs()[0]))
                    if out_net is not None and out_net not in seen:
                        seen.add(out_net)
                        found.append(out_net)
            index += 1
        self._trees[net] = found
        return found

    def root_driver(self, net):
        """Driver of a net, traced back through buffers."""
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = self.nets[net]["drivers"]
            if not drivers:
                return None
            inst, pin = drivers[0]
            if not self.is_buffer(inst):
                return inst, pin
            view = self.view(inst)
            net = self.pins.get((inst, view.inputs()[0]))
            if net is None:
                return None
        return None


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def read_settings(path):
    interp = tkinter.Tcl()
    interp.eval(f"source {{{path}}}")

    def words(name):
        return [str(word) for word in interp.splitlist(interp.getvar(name))]

    pairs = words("scan_pairs")
    return {
        "scan_pairs": dict(zip(pairs[0::2], pairs[1::2])),
        "scan_exclude": words("scan_exclude"),
        "fixed_cells": words("fixed_cells"),
        "diode_master": str(interp.getvar("diode_master")),
    }


def slash_name(name):
    return plain(name).replace(".", "/")


class Patch:
    def __init__(self, args):
        self.cells = read_liberty(args.liberty)
        self.settings = read_settings(args.settings)
        self.old = Netlist(args.start, self.cells)
        self.new = Netlist(args.new, self.cells)
        self.compare = json.loads(Path(args.compare).read_text())
        if self.compare["verdict"] != "pass":
            sys.exit("patch: the compare stage did not pass")
        for new_reg, old_reg in self.compare["renamed"].items():
            self.new.aliases[new_reg] = old_reg
        self.routed = Routed(args.routed, self.cells)
        self.dbu = args.dbu
        self.added = {entry["name"] for entry in self.compare["added"]}
        self.changed = {entry["name"]: entry["pins"] for entry in self.compare["changed"]}
        self.plan = ConePlan(self.old, self.new, self.changed, self.added, self.available)

        self.new_nets = {}
        self.new_cells = {}
        self.connections = []
        self.notes = []
        self.clock_choices = {}
        self.scan_cells = []
        self.scan_insertions = []

    def available(self, inst, pin):
        if inst not in self.routed.instances:
            return False
        start_cell = self.old.instances[inst].cell
        if self.cells[start_cell].sequential:
            return True
        return function_of(self.routed.master(inst)) == function_of(start_cell)

    # Names
    def cell_name(self, name):
        if name in self.added:
            return db_name(plain(name))
        return db_name(new_name(name))

    def output_net(self, cell, pin):
        """Database name of the net on an output of a new cell, made on first use."""
        key = (cell, pin)
        if key not in self.new_nets:
            net = self.new.instances[cell].pins.get(pin)
            name = db_name(plain(net)) if cell in self.added else db_name(new_name(net))
            if plain(name) in self.routed.names:
                raise ValueError(f"patch: net {name} exists in the start")
            self.new_nets[key] = name
        return self.new_nets[key]

    def start_net(self, inst, pin):
        net = self.routed.pins.get((inst, pin))
        if net is None:
            key = ("start", inst, pin)
            if key not in self.new_nets:
                self.new_nets[key] = db_name(new_name(f"{inst}_{pin}"))
                self.connections.append((self.routed.instances[inst]["name"], pin, self.new_nets[key]))
            net = self.new_nets[key]
        return net

    def root_net(self, source):
        """Database net that a source stands for, before a branch of its buffer tree is chosen."""
        kind = source[0]
        if kind == "port":
            return self.routed.ports[source[1]]
        if kind == "new":
            return self.output_net(source[1], source[2])
        inst, pin = source[1][0]
        return self.start_net(inst, pin)

    # Seeds
    def seeds(self):
        cells = list(self.plan.copied) + sorted(self.added)
        anchors = {cell: [] for cell in cells}
        links = {cell: set() for cell in cells}
        for cell in cells:
            inst = self.new.instances[cell]
            view = self.cells[inst.cell]
            for pin, net in inst.pins.items():
                if view.direction(pin) != "input" or self.is_clock_pin(view, pin):
                    continue
                source = self.plan.sources[net]
                if source[0] == "new":
                    links[cell].add(source[1])
                    links[source[1]].add(cell)
                elif source[0] == "start":
                    start_inst, start_pin = source[1][0]
                    start_net = self.old.instances[start_inst].pins.get(start_pin)
                    if len(self.old.loads.get(start_net, [])) <= ANCHOR_FANOUT:
                        anchors[cell].append(self.routed.place(start_inst))
        for name, pin, source in self.plan.reconnect:
            if source[0] == "new":
                anchors[source[1]].append(self.routed.place(self.new.aliases.get(name, name)))
        everything = [place for places in anchors.values() for place in places]
        if not everything:
            raise ValueError("patch: the new cells have no anchor in the start")
        centre = (sum(p[0] for p in everything) / len(everything), sum(p[1] for p in everything) / len(everything))
        place = {cell: centre for cell in cells}
        for _ in range(SEED_ROUNDS):
            for cell in cells:
                points = anchors[cell] + [place[other] for other in links[cell]]
                if points:
                    place[cell] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        return {cell: (round(x), round(y)) for cell, (x, y) in place.items()}

    @staticmethod
    def is_clock_pin(view, pin):
        clocked_on = view.state.get("clocked_on", "") + view.state.get("enable", "")
        return bool(clocked_on) and pin in clocked_on.replace("!", " ").replace("(", " ").replace(")", " ").split()

    # Branches of buffer trees
    def nearest_branch(self, root, place, sinks_only=False):
        best = None
        for net in self.routed.tree(root):
            entry = self.routed.nets[net]
            pins = entry["loads"]
            if sinks_only:
                pins = [key for key in pins if self.is_clock_load(key)]
                if not pins:
                    continue
            points = [self.routed.place(inst) for inst, _pin in pins + entry["drivers"]]
            if not points:
                continue
            gap = min(distance(point, place) for point in points)
            if best is None or gap < best[0]:
                best = (gap, net)
        if best is None:
            raise ValueError(f"patch: no branch of {root} to take")
        return best[1]

    def is_clock_load(self, key):
        inst, pin = key
        view = self.routed.view(inst)
        return view is not None and view.sequential and self.is_clock_pin(view, pin)

    # Cells and connections
    def build(self):
        seeds = self.seeds()
        for cell in self.plan.copied:
            self.add_cell(cell, self.new.instances[cell].cell, seeds[cell])
        for cell in sorted(self.added):
            self.add_register(cell, seeds[cell])
        for name, pin, source in self.plan.reconnect:
            register = self.new.aliases.get(name, name)
            view = self.routed.view(register)
            if self.is_clock_pin(view, pin):
                raise ValueError(f"patch: the clock of {register} changed, which the patch does not handle")
            start_function = function_of(self.old.instances[register].cell)
            if function_of(self.new.instances[name].cell) != start_function:
                raise ValueError(f"patch: {register} changes its cell, which the patch does not handle")
            net = self.branch(source, self.routed.place(register))
            self.connections.append((self.routed.instances[register]["name"], pin, net))

    def branch(self, source, place):
        root = self.root_net(source)
        if source[0] == "new":
            return root
        return self.nearest_branch(root, place)

    def add_cell(self, cell, master, place):
        inst = self.new.instances[cell]
        view = self.cells[inst.cell]
        name = self.cell_name(cell)
        self.new_cells[cell] = (name, master, place)
        for pin, net in sorted(inst.pins.items()):
            if view.direction(pin) == "output":
                self.connections.append((name, pin, self.output_net(cell, pin)))
            else:
                self.connections.append((name, pin, self.branch(self.plan.sources[net], place)))

    def add_register(self, cell, place):
        inst = self.new.instances[cell]
        view = self.cells[inst.cell]
        family, _, drive = inst.cell.rpartition("_")
        master = inst.cell
        on_chain = not any(fnmatch.fnmatchcase(slash_name(cell), pattern) for pattern in self.settings["scan_exclude"])
        if on_chain:
            scan_family = self.settings["scan_pairs"].get(family)
            if scan_family is None:
                raise ValueError(f"patch: {inst.cell} has no scan twin")
            master = f"{scan_family}_{drive}"
            if master not in self.cells:
                master = f"{scan_family}_1"
        name = self.cell_name(cell)
        self.new_cells[cell] = (name, master, place)
        for pin, net in sorted(inst.pins.items()):
            if view.direction(pin) == "output":
                self.connections.append((name, pin, self.output_net(cell, pin)))
            elif self.is_clock_pin(view, pin):
                root = self.root_net(self.plan.sources[net])
                leaf = self.nearest_branch(root, place, sinks_only=True)
                self.clock_choices[plain(name)] = {"root": root, "leaf": leaf}
                self.connections.append((name, pin, leaf))
            else:
                self.connections.append((name, pin, self.branch(self.plan.sources[net], place)))
        if on_chain:
            self.scan_cells.append((cell, name, place))

    # Scan chains
    def stitch(self, clock_tree):
        """Each new scan flop goes into the chain link of flops on its clock tree that it lengthens least."""
        if not self.scan_cells:
            return
        routed = self.routed
        tree = set(clock_tree)
        links = []
        for (inst, pin), net in routed.pins.items():
            if pin != "SCD":
                continue
            driver = routed.root_driver(net)
            if driver is None or (driver[0], "SCD") not in routed.pins:
                continue
            if routed.pins.get((inst, "CLK")) in tree and routed.pins.get((driver[0], "CLK")) in tree:
                links.append({"from": driver[0], "to": inst, "net": net,
                              "from_place": routed.place(driver[0]), "to_place": routed.place(inst)})
        if not links:
            raise ValueError("patch: no scan link on the new flops' clock tree")
        enable_root = routed.ports["scan_en"]
        for cell, name, place in sorted(self.scan_cells, key=lambda item: item[2]):
            best = min(links, key=lambda link: distance(link["from_place"], place) + distance(place, link["to_place"])
                       - distance(link["from_place"], link["to_place"]))
            output = self.output_net(cell, "Q")
            to_name = routed.instances[best["to"]]["name"] if best["to"] in routed.instances else db_name(best["to"])
            self.connections.append((name, "SCD", best["net"]))
            self.connections.append((to_name, "SCD", output))
            self.connections.append((name, "SCE", self.nearest_branch(enable_root, place)))
            self.scan_insertions.append({"flop": plain(name), "after": plain(best["from"]), "before": plain(best["to"])})
            links.remove(best)
            links.append({"from": plain(name), "to": best["to"], "net": output, "from_place": place,
                          "to_place": best["to_place"]})
            links.append({"from": best["from"], "to": plain(name), "net": best["net"],
                          "from_place": best["from_place"], "to_place": place})

    # Sweep
    def sweep(self):
        routed = self.routed
        loads = {net: [key for key in entry["loads"] if not self.is_diode(key[0])] for net, entry in routed.nets.items()}
        touched = {}
        for inst, pin, net in self.connections:
            key = (plain(inst), pin)
            old_net = routed.pins.get(key)
            if old_net is not None and old_net != net:
                touched[old_net] = True
                if key in loads.get(old_net, []):
                    loads[old_net].remove(key)
        for net in list(touched) + [net for _inst, _pin, net in self.connections]:
            touched[net] = True
        removed = []
        removed_set = set()
        candidates = [routed.nets[net]["drivers"][0][0] for net in touched
                      if net in routed.nets and routed.nets[net]["drivers"]]
        while candidates:
            following = []
            for inst in candidates:
                if inst in removed_set or not self.removable(inst):
                    continue
                view = routed.view(inst)
                outputs = [routed.pins.get((inst, pin)) for pin in view.outputs()]
                if any(net is not None and (loads.get(net) or routed.nets[net]["ports"]) for net in outputs):
                    continue
                removed.append(inst)
                removed_set.add(inst)
                for pin in view.inputs():
                    net = routed.pins.get((inst, pin))
                    if net is None:
                        continue
                    touched[net] = True
                    if (inst, pin) in loads[net]:
                        loads[net].remove((inst, pin))
                    if not loads[net] and routed.nets[net]["drivers"]:
                        following.append(routed.nets[net]["drivers"][0][0])
            candidates = following

        # Nets left with no driver or no load, and the diodes on them
        dead_nets = []
        for net in touched:
            if net not in routed.nets:
                continue
            entry = routed.nets[net]
            drivers = [key for key in entry["drivers"] if key[0] not in removed_set]
            if not loads[net] and not entry["ports"] and not self.connected_anew(net):
                if drivers:
                    self.notes.append(f"net {plain(net)} keeps its driver {plain(drivers[0][0])} and has no load")
                    continue
                dead_nets.append(net)
        diodes = sorted({inst for net in dead_nets for inst, _pin in routed.nets[net]["loads"] if self.is_diode(inst)})
        self.removed_cells = removed + [inst for inst in diodes if inst not in removed_set]
        self.removed_nets = sorted(dead_nets)
        self.touched = sorted(net for net in touched if net not in dead_nets)

    def connected_anew(self, net):
        return any(other == net for _inst, _pin, other in self.connections)

    def is_diode(self, inst):
        return self.routed.master(inst) == self.settings["diode_master"]

    def removable(self, inst):
        view = self.routed.view(inst)
        if view is None or view.sequential or inst not in self.routed.instances:
            return False
        return not any(fnmatch.fnmatchcase(slash_name(inst), pattern) for pattern in self.settings["fixed_cells"])

    # Results
    def write(self, edits_path, plan_path):
        routed = self.routed
        lines = ["# Generated by flow/eco_patch.py from the routed start and the new netlist", ""]
        nets = sorted(set(self.new_nets.values()))
        lines.append("set patch_nets {\n" + "\n".join(f"    {tcl_word(net)}" for net in nets) + "\n}")
        cells = [f"    {{{tcl_word(name)} {master} {x} {y}}}" for name, master, (x, y) in self.new_cells.values()]
        lines.append("set patch_cells {\n" + "\n".join(cells) + "\n}")
        connections = [f"    {{{tcl_word(inst)} {pin} {tcl_word(net)}}}" for inst, pin, net in self.connections]
        lines.append("set patch_connections {\n" + "\n".join(connections) + "\n}")
        removed = [f"    {tcl_word(routed.instances[inst]['name'])}" for inst in self.removed_cells]
        lines.append("set patch_removed_cells {\n" + "\n".join(removed) + "\n}")
        lines.append("set patch_removed_nets {\n" + "\n".join(f"    {tcl_word(net)}" for net in self.removed_nets) + "\n}")
        touched = sorted(set(self.touched) | set(nets))
        lines.append("set patch_touched_nets {\n" + "\n".join(f"    {tcl_word(net)}" for net in touched) + "\n}")
        Path(edits_path).write_text("\n".join(lines) + "\n")

        plan = {
            "cells_added": [{"name": plain(name), "master": master, "seed_um": [x / self.dbu, y / self.dbu],
                             "kind": "register" if cell in self.added else "cone"}
                            for cell, (name, master, (x, y)) in self.new_cells.items()],
            "cells_removed": [{"name": inst, "master": routed.master(inst)} for inst in self.removed_cells],
            "registers_reconnected": sorted({plain(self.new.aliases.get(name, name)) for name, _pin, _source in self.plan.reconnect}),
            "nets_added": [plain(net) for net in nets],
            "nets_removed": [plain(net) for net in self.removed_nets],
            "nets_touched": [plain(net) for net in touched],
            "start_nets_reused": sum(1 for source in self.plan.sources.values() if source[0] == "start"),
            "clock_choices": self.clock_choices,
            "scan_insertions": self.scan_insertions,
            "notes": self.notes,
        }
        Path(plan_path).write_text(json.dumps(plan, indent=1) + "\n")
        return plan


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--compare", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--dbu", type=int, required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()

    patch = Patch(args)
    patch.build()

    # The new flops' clock must be the tree of the changed registers, without a gate between
    clock_roots = {choice["root"] for choice in patch.clock_choices.values()}
    if len(clock_roots) > 1:
        sys.exit(f"patch: the new flops hang on {len(clock_roots)} clock trees")
    tree = []
    if clock_roots:
        tree = patch.routed.tree(next(iter(clock_roots)))
        for name in patch.changed:
            register = patch.new.aliases.get(name, name)
            net = patch.routed.pins.get((register, "CLK"))
            if net not in tree:
                sys.exit(f"patch: {plain(register)} is clocked by {net}, off the tree of the new flops")
        patch.notes.append(f"new flops and changed registers share the ungated tree of {next(iter(clock_roots))}")
    patch.stitch(tree)
    patch.sweep()
    plan = patch.write(args.edits, args.plan)
    print(f"patch plan: {len(plan['cells_added'])} cells to add, {len(plan['cells_removed'])} to remove, "
          f"{len(plan['nets_touched'])} nets touched, {plan['start_nets_reused']} nets of the start reused")


if __name__ == "__main__":
    main()
