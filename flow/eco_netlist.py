"""Gate netlists, cell views and structural cone hashes for the ECO scripts."""

import hashlib
import random
import re
from pathlib import Path

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
DRIVE = re.compile(r"_\d+$")


def digest(*parts):
    return hashlib.blake2b(repr(parts).encode(), digest_size=16).hexdigest()


def plain(name):
    """Name without the escapes of the router's database."""
    return name.replace("\\", "")


def function_of(cell):
    """Cell name without its drive strength, so that sizes compare equal."""
    return DRIVE.sub("", cell)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.sequential = False
        self.state = {}

    def direction(self, pin):
        return self.pins.get(pin.split("[")[0], self.pins.get(pin))

    def inputs(self):
        return sorted(pin for pin, direction in self.pins.items() if direction == "input")

    def outputs(self):
        return sorted(pin for pin, direction in self.pins.items() if direction == "output")

    @property
    def buffer(self):
        inputs = self.inputs()
        outputs = self.outputs()
        return (not self.sequential and len(inputs) == 1 and len(outputs) == 1
                and self.functions.get(outputs[0], "").strip('"() ') == inputs[0])

    @property
    def tie(self):
        return not self.sequential and not self.inputs() and bool(self.outputs())


def read_liberty(paths):
    """Pin directions, output functions and sequential kind of every cell."""
    cells = {}
    group_open = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*(.+?)\s*;")
    sequential_groups = ("ff", "latch", "statetable", "memory")
    for path in paths:
        stack = []
        cell = None
        for line in Path(path).read_text().splitlines():
            opened = group_open.match(line)
            braces = line.count("{") - line.count("}")
            if opened:
                kind = opened.group(1)
                name = opened.group(2).split(",")[0].strip().strip('"')
                stack.append((kind, name))
                braces -= 1
                if kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                elif cell is not None and kind in sequential_groups:
                    cell.sequential = True
            else:
                found = attribute.match(line)
                if found and cell is not None:
                    key, value = found.groups()
                    value = value.strip('"')
                    if key == "clock_gating_integrated_cell":
                        cell.sequential = True
                    elif stack and stack[-1][0] in ("ff", "latch"):
                        cell.state[key] = value
                    elif stack and stack[-1][0] in ("pin", "bus"):
                        pin = stack[-1][1]
                        if key == "direction":
                            cell.pins[pin] = value
                        elif key == "function":
                            cell.functions[pin] = value
            for _ in range(braces):
                stack.append(("", ""))
            for _ in range(-braces):
                if stack:
                    kind, _name = stack.pop()
                    if kind == "cell":
                        cell = None
    return cells


class Instance:
    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    """One flat module: ports, instances and the driver and loads of every net."""

    def __init__(self, path, cells):
        self.cells = cells
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self._parse(Path(path).read_text())
        self._connect()
        self._hashes = {}
        self.aliases = {}

    def _parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = []
        for match in TOKEN.finditer(text):
            escaped, word, constant, number, mark = match.groups()
            if escaped is not None:
                tokens.append(("id", escaped))
            elif word is not None:
                tokens.append(("id", word))
            elif constant is not None:
                tokens.append(("const", constant))
            elif number is not None:
                tokens.append(("num", number))
            else:
                tokens.append(("mark", mark))
        statements = []
        current = []
        for token in tokens:
            if token == ("mark", ";"):
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements:
            if not statement:
                continue
            head = statement[0][1]
            if head == "module":
                continue
            if head in ("input", "output", "inout"):
                self._declare_ports(head, statement[1:])
            elif head == "wire" or head == "endmodule":
                continue
            elif head == "assign":
                raise ValueError("netlist: assign statements are not read")
            else:
                self._instance(statement)

    def _declare_ports(self, direction, tokens):
        bits = None
        names = []
        index = 0
        while index < len(tokens):
            kind, value = tokens[index]
            if value == "[":
                high = int(tokens[index + 1][1])
                low = int(tokens[index + 3][1])
                bits = range(min(high, low), max(high, low) + 1)
                index += 5
                continue
            if kind == "id":
                names.append(value)
            index += 1
        for name in names:
            if bits is None:
                self.ports[name] = direction
            else:
                for bit in bits:
                    self.ports[f"{name}[{bit}]"] = direction

    def _instance(self, statement):
        cell = statement[0][1]
        name = statement[1][1]
        pins = {}
        index = 3
        while index < len(statement):
            kind, value = statement[index]
            if value == ".":
                pin = statement[index + 1][1]
                depth = 0
                expression = []
                index += 2
                while True:
                    token = statement[index]
                    if token[1] == "(":
                        depth += 1
                        if depth > 1:
                            expression.append(token)
                    elif token[1] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                        expression.append(token)
                    else:
                        expression.append(token)
                    index += 1
                nets = self._expression(expression)
                if len(nets) == 1 and not (expression and expression[0][1] == "{"):
                    if nets[0] is not None:
                        pins[pin] = nets[0]
                else:
                    width = len(nets)
                    for position, net in enumerate(nets):
                        if net is not None:
                            pins[f"{pin}[{width - 1 - position}]"] = net
            index += 1
        if cell not in self.cells:
            raise ValueError(f"netlist: cell {cell} of {name} has no view")
        self.instances[name] = Instance(name, cell, pins)

    @staticmethod
    def _expression(tokens):
        nets = []
        index = 0
        while index < len(tokens):
            kind, value = tokens[index]
            if kind == "id":
                if index + 1 < len(tokens) and tokens[index + 1][1] == "[":
                    nets.append(f"{value}[{tokens[index + 2][1]}]")
                    index += 4
                    continue
                nets.append(value)
            elif kind == "const":
                nets.append(f"const:{value}")
            index += 1
        if not tokens:
            nets.append(None)
        return nets

    def _connect(self):
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads.setdefault(name, []).append(("port", name))
        for inst in self.instances.values():
            cell = self.cells[inst.cell]
            for pin, net in inst.pins.items():
                direction = cell.direction(pin)
                if direction == "output":
                    if net in self.driver:
                        raise ValueError(f"netlist: {net} has two drivers")
                    self.driver[net] = (inst.name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((inst.name, pin))
                else:
                    raise ValueError(f"netlist: pin {pin} of {inst.cell} has no direction")

    def cell_of(self, name):
        return self.cells[self.instances[name].cell]

    def registers(self):
        return sorted(name for name, inst in self.instances.items() if self.cells[inst.cell].sequential)

    def net_hash(self, net):
        """Hash of a net's cone up to registers, ports and constants, buffers passed."""
        if net in self._hashes:
            return self._hashes[net]
        stack = [net]
        opened = set()
        while stack:
            top = stack[-1]
            if top in self._hashes:
                stack.pop()
                continue
            waiting = [n for n in self.fanin(top) if n not in self._hashes]
            if waiting and top not in opened:
                opened.add(top)
                stack.extend(waiting)
                continue
            if waiting:
                # A combinational loop: the net is named instead of hashed.
                self._hashes[top] = digest("loop", top)
            else:
                self._hashes[top] = self._hash_now(top)
            stack.pop()
        return self._hashes[net]

    def fanin(self, net):
        driver = self.driver.get(net)
        if driver is None or driver[0] == "port":
            return []
        inst = self.instances[driver[0]]
        cell = self.cells[inst.cell]
        if cell.sequential or cell.tie:
            return []
        return [inst.pins[pin] for pin in cell.inputs() if pin in inst.pins]

    def _hash_now(self, net):
        if net.startswith("const:"):
            return digest("const", net)
        driver = self.driver.get(net)
        if driver is None:
            return digest("undriven", net)
        if driver[0] == "port":
            return digest("port", driver[1])
        inst = self.instances[driver[0]]
        cell = self.cells[inst.cell]
        if cell.sequential:
            return digest("register", self.aliases.get(inst.name, inst.name), driver[1])
        if cell.tie:
            return digest("const", driver[1])
        if cell.buffer:
            source = inst.pins.get(cell.inputs()[0])
            return self._hashes[source] if source is not None else digest("open")
        return digest(self.gate_hash(inst.name), driver[1])

    def gate_hash(self, name):
        inst = self.instances[name]
        cell = self.cells[inst.cell]
        inputs = tuple((pin, self._hashes[inst.pins[pin]] if pin in inst.pins else "open") for pin in cell.inputs())
        return digest(function_of(inst.cell), inputs)

    def register_signature(self, name):
        """Cell function and the cone hash on every input pin of a register."""
        inst = self.instances[name]
        cell = self.cells[inst.cell]
        pins = {}
        for pin in sorted(inst.pins):
            if cell.direction(pin) == "input":
                pins[pin] = self.net_hash(inst.pins[pin])
        return function_of(inst.cell), pins


def compile_expression(text):
    """A Liberty function as Python code over integers used as bit vectors."""
    python = text.replace("!", "~").replace("+", "|").replace("*", "&")
    return compile(python, text, "eval")


class Simulation:
    """Random patterns, many at once as the bits of integers, through the logic between registers.

    Every leaf value follows from its name alone, so that two netlists whose registers pair by
    name see the same patterns."""

    def __init__(self, netlist, width=4096, seed="eco"):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.values = {}
        self.codes = {}

    def leaf(self, key):
        return random.Random(f"{self.seed}:{key}").getrandbits(self.width)

    def code(self, text):
        if text not in self.codes:
            self.codes[text] = compile_expression(text)
        return self.codes[text]

    def evaluate(self, text, names):
        return eval(self.code(text), {"__builtins__": {}}, names) & self.mask

    def state(self, name):
        return self.leaf("state:" + self.netlist.aliases.get(name, name))

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        opened = set()
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            waiting = [n for n in self.netlist.fanin(top) if n not in self.values]
            if waiting and top not in opened:
                opened.add(top)
                stack.extend(waiting)
                continue
            self.values[top] = self.leaf("loop:" + top) if waiting else self._value_now(top)
            stack.pop()
        return self.values[net]

    def _value_now(self, net):
        netlist = self.netlist
        driver = netlist.driver.get(net)
        if driver is None:
            return self.leaf("undriven:" + net)
        if driver[0] == "port":
            return self.leaf("port:" + driver[1])
        inst = netlist.instances[driver[0]]
        cell = netlist.cells[inst.cell]
        pin = driver[1]
        if cell.sequential:
            name = netlist.aliases.get(inst.name, inst.name)
            function = cell.functions.get(pin, "")
            if cell.state and function == "IQ":
                return self.state(inst.name)
            if cell.state and function == "IQ_N":
                return ~self.state(inst.name) & self.mask
            return self.leaf(f"output:{name}:{pin}")
        if cell.tie:
            return self.mask if pin == "HI" else 0
        return self.evaluate(cell.functions[pin], self.inputs(inst))

    def inputs(self, inst):
        cell = self.netlist.cells[inst.cell]
        names = {}
        for pin in cell.inputs():
            net = inst.pins.get(pin)
            names[pin] = self.values[net] if net is not None else self.leaf(f"open:{inst.name}:{pin}")
        return names

    def register(self, name):
        """Next state, clock and clear of a flip-flop or latch, or each input of another register."""
        netlist = self.netlist
        inst = netlist.instances[name]
        cell = netlist.cells[inst.cell]
        for pin, net in inst.pins.items():
            if cell.direction(pin) == "input":
                self.value(net)
        if cell.state:
            names = self.inputs(inst)
            names["IQ"] = self.state(name)
            names["IQ_N"] = ~names["IQ"] & self.mask
            signature = {}
            for key in ("next_state", "clocked_on", "clear", "preset", "data_in", "enable"):
                if key in cell.state:
                    signature[key] = self.evaluate(cell.state[key], names)
            return signature
        return {pin: self.value(net) for pin, net in sorted(inst.pins.items()) if cell.direction(pin) == "input"}
