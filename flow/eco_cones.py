"""Cones of the changed registers, copied from the new netlist onto the start netlist."""

from eco_netlist import plain

NEW_PREFIX = "eco_"


class ConePlan:
    """What the start netlist needs so that the changed and added registers take their new cones.

    A source is ("port", name), ("new", cell, pin) for a copied cell or an added register, or
    ("start", [(cell, pin), ...]) for nets of the start whose cones are structurally the same,
    best candidate first."""

    def __init__(self, old, new, changed, added, available=None):
        self.available = available or (lambda inst, pin: True)
        self.old = old
        self.new = new
        self.changed = changed
        self.added = added
        self.copied = []
        self.sources = {}
        self.reconnect = []
        self._by_hash = self._start_nets()
        self._plan()

    def _start_nets(self):
        by_hash = {}
        for net, driver in self.old.driver.items():
            if driver[0] == "port":
                continue
            cell = self.old.cell_of(driver[0])
            if cell.sequential:
                continue
            by_hash.setdefault(self.old.net_hash(net), []).append((cell.buffer, driver[0], driver[1]))
        return {key: [(inst, pin) for _buffer, inst, pin in sorted(entries)] for key, entries in by_hash.items()}

    def source(self, net):
        if net in self.sources:
            return self.sources[net]
        new = self.new
        driver = new.driver.get(net)
        if driver is None:
            raise ValueError(f"cones: net {net} of the new netlist has no driver")
        if driver[0] == "port":
            found = ("port", driver[1])
        else:
            inst = new.instances[driver[0]]
            cell = new.cells[inst.cell]
            if cell.sequential:
                if inst.name in self.added:
                    found = ("new", inst.name, driver[1])
                else:
                    register = new.aliases.get(inst.name, inst.name)
                    if not self.available(register, driver[1]):
                        raise ValueError(f"cones: register {register} is missing from the start")
                    found = ("start", [(register, driver[1])])
            else:
                matches = [match for match in self._by_hash.get(new.net_hash(net), []) if self.available(*match)]
                if matches:
                    found = ("start", matches)
                else:
                    found = ("new", inst.name, driver[1])
                    self._copy(inst.name)
        self.sources[net] = found
        return found

    def _copy(self, name):
        if name in self._copying:
            return
        self._copying.add(name)
        inst = self.new.instances[name]
        cell = self.new.cells[inst.cell]
        for pin in cell.inputs():
            if pin in inst.pins:
                self.source(inst.pins[pin])
        self.copied.append(name)

    def _plan(self):
        self._copying = set()
        for name in sorted(self.added):
            inst = self.new.instances[name]
            cell = self.new.cells[inst.cell]
            for pin, net in sorted(inst.pins.items()):
                if cell.direction(pin) == "input":
                    self.source(net)
        for name, pins in sorted(self.changed.items()):
            inst = self.new.instances[name]
            for pin in pins:
                net = inst.pins.get(pin)
                if net is None:
                    raise ValueError(f"cones: pin {pin} of {name} is open in the new netlist")
                self.reconnect.append((name, pin, self.source(net)))


def new_name(name):
    """Name of a copied cell or its net in the start's name space."""
    return NEW_PREFIX + plain(name)


def patched_netlist(plan):
    """The start netlist with the plan applied and dead cells swept, as instances and ports."""
    old = plan.old
    new = plan.new
    instances = {name: dict(inst.pins) for name, inst in old.instances.items()}
    cells = {name: inst.cell for name, inst in old.instances.items()}

    def net_of(source):
        kind = source[0]
        if kind == "port":
            return source[1]
        if kind == "new":
            cell_name, pin = source[1], source[2]
            if cell_name in plan.added:
                return new.instances[cell_name].pins[pin]
            return new_name(new.instances[cell_name].pins[pin])
        inst, pin = source[1][0]
        net = instances[inst].get(pin)
        if net is None:
            net = new_name(f"{inst}_{pin}")
            instances[inst][pin] = net
        return net

    for name in plan.copied:
        inst = new.instances[name]
        cell = new.cells[inst.cell]
        pins = {}
        for pin, net in inst.pins.items():
            if cell.direction(pin) == "output":
                pins[pin] = new_name(net)
            else:
                pins[pin] = net_of(plan.sources[net])
        instances[new_name(name)] = pins
        cells[new_name(name)] = inst.cell
    for name in plan.added:
        inst = new.instances[name]
        cell = new.cells[inst.cell]
        pins = {}
        for pin, net in inst.pins.items():
            pins[pin] = net if cell.direction(pin) == "output" else net_of(plan.sources[net])
        instances[name] = pins
        cells[name] = inst.cell
    for name, pin, source in plan.reconnect:
        instances[new.aliases.get(name, name)][pin] = net_of(source)

    swept = sweep(instances, cells, old.cells, set(port for port, d in old.ports.items() if d == "output"))
    return instances, cells, swept


def sweep(instances, cells, views, outputs):
    """Remove cells without logic that no longer drive a load, until none is left."""
    loads = {}
    drivers = {}
    for name, pins in instances.items():
        view = views[cells[name]]
        for pin, net in pins.items():
            if view.direction(pin) == "input":
                loads[net] = loads.get(net, 0) + 1
            else:
                drivers.setdefault(net, []).append(name)
    swept = []
    candidates = list(instances)
    while candidates:
        next_candidates = []
        for name in candidates:
            if name not in instances:
                continue
            view = views[cells[name]]
            if view.sequential:
                continue
            outputs_of = [net for pin, net in instances[name].items() if view.direction(pin) == "output"]
            if any(loads.get(net, 0) or net in outputs for net in outputs_of):
                continue
            for pin, net in instances[name].items():
                if view.direction(pin) == "input":
                    loads[net] -= 1
                    if loads[net] == 0:
                        next_candidates.extend(drivers.get(net, []))
            del instances[name]
            swept.append(name)
        candidates = next_candidates
    return swept


def write_verilog(path, top, ports, instances, cells):
    def escaped(name):
        return "\\" + name + " "

    lines = [f"module {top} ("]
    names = sorted({port.split("[")[0] for port in ports})
    lines.append("  " + ", ".join(names) + ");")
    widths = {}
    for port in ports:
        base = port.split("[")[0]
        if "[" in port:
            widths.setdefault(base, []).append(int(port.split("[")[1].rstrip("]")))
        else:
            widths.setdefault(base, None)
    for base in names:
        direction = next(d for p, d in ports.items() if p.split("[")[0] == base)
        bits = widths[base]
        if bits is None:
            lines.append(f"  {direction} {base};")
        else:
            lines.append(f"  {direction} [{max(bits)}:{min(bits)}] {base};")
    nets = set()
    for pins in instances.values():
        nets.update(pins.values())
    for net in sorted(nets):
        if net not in ports:
            lines.append(f"  wire {escaped(net)};")

    def reference(net):
        if net in ports and "[" in net:
            base, bit = net.split("[")
            return f"{base}[{bit}"
        if net in ports:
            return net
        return escaped(net)

    for name in sorted(instances):
        pins = instances[name]
        buses = {}
        plain_pins = {}
        for pin, net in pins.items():
            if "[" in pin:
                base, bit = pin.split("[")
                buses.setdefault(base, {})[int(bit.rstrip("]"))] = net
            else:
                plain_pins[pin] = net
        connections = [f".{pin}({reference(net)})" for pin, net in sorted(plain_pins.items())]
        for base, bits in sorted(buses.items()):
            width = max(bits) + 1
            members = []
            for bit in range(width - 1, -1, -1):
                if bit not in bits:
                    raise ValueError(f"netlist: bit {bit} of {base} on {name} is open")
                members.append(reference(bits[bit]))
            connections.append(f".{base}({{ {', '.join(members)} }})")
        lines.append(f"  {cells[name]} {escaped(name)}(")
        lines.append("    " + ",\n    ".join(connections))
        lines.append("  );")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
