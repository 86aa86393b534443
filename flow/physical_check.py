#!/usr/bin/env python3
"""Check a physical netlist against the routed DEF: every component, every supply pin."""

import argparse
import re
import sys
from collections import Counter

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{}.,;:=\#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}


class CheckError(Exception):
    pass


def plain(name):
    """Instance or net name without DEF or Verilog escapes."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_lefs(paths):
    """Class and supply pins ({pin: POWER or GROUND}) of every macro."""
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    masters[macro] = {"class": "", "supplies": {}}
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
                elif words[0] == "CLASS" and pin is None:
                    masters[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "USE" and pin is not None and len(words) > 1:
                    if words[1] in ("POWER", "GROUND"):
                        masters[macro]["supplies"][pin] = words[1]
    if not masters:
        raise CheckError("no MACRO in the LEF files")
    return masters


def def_sections(path, wanted):
    """Tokens of each wanted DEF section, from its header to its END line."""
    sections = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in wanted:
                    current = words[0]
                    sections[current] = {"declared": int(words[1]), "tokens": []}
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            else:
                sections[current]["tokens"].extend(words)
    missing = [name for name in wanted if name not in sections]
    if missing:
        raise CheckError(f"{path}: no {', '.join(missing)} section")
    if current is not None:
        raise CheckError(f"{path}: section {current} has no END")
    return sections


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise CheckError(f"DEF statement without ';': {' '.join(statement[:6])}")


def read_def(path):
    sections = def_sections(path, ("COMPONENTS", "PINS", "SPECIALNETS"))

    components = {}
    for statement in statements(sections["COMPONENTS"]["tokens"]):
        if statement[0] != "-" or len(statement) < 3:
            raise CheckError(f"{path}: cannot read the component {' '.join(statement[:6])}")
        components[plain(statement[1])] = statement[2]
    if len(components) != sections["COMPONENTS"]["declared"]:
        raise CheckError(f"{path}: {len(components)} components read, "
                         f"{sections['COMPONENTS']['declared']} declared")

    # Supply nets, the instance pins that each one names ('*' for every instance), its ports
    supply_nets = {}
    expected = {}
    for statement in statements(sections["SPECIALNETS"]["tokens"]):
        if statement[0] != "-":
            raise CheckError(f"{path}: cannot read the special net {' '.join(statement[:6])}")
        net = statement[1]
        use = None
        for index, token in enumerate(statement[:-1]):
            if token == "USE":
                use = statement[index + 1]
        if use not in ("POWER", "GROUND"):
            continue
        supply_nets[net] = use
        connections = statement[:statement.index("+")] if "+" in statement else statement
        for index, token in enumerate(connections[:-3]):
            if token == "(" and connections[index + 3] == ")" and connections[index + 1] != "PIN":
                expected[(plain(connections[index + 1]), connections[index + 2])] = net

    supply_ports = {}
    for statement in statements(sections["PINS"]["tokens"]):
        fields = dict(zip(statement, statement[1:]))
        if fields.get("USE") in ("POWER", "GROUND"):
            supply_ports[statement[1]] = fields.get("NET", statement[1])
    return components, supply_nets, expected, supply_ports


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"netlist line {line}: cannot read {text[match.start():match.start() + 20]!r}")
        tokens.append(plain(match.group()) if kind == "escaped" else match.group())
    return tokens


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule" and not statement:
            yield [token]
        else:
            statement.append(token)
    if statement:
        raise CheckError(f"netlist: statement without ';': {' '.join(statement[:8])}")


def read_instance(statement):
    """Master, name and {pin: connection tokens} of one instance statement."""
    master, name = statement[0], statement[1]
    if statement[2] != "(" or statement[-1] != ")":
        raise CheckError(f"netlist: cannot read the statement {' '.join(statement[:8])}")
    pins = {}
    body = statement[3:-1]
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or body[index + 2] != "(":
            raise CheckError(f"netlist: {name} has a connection that is not by name")
        pin = body[index + 1]
        depth = 0
        end = index + 2
        while True:
            if body[end] in ("(", "{"):
                depth += 1
            elif body[end] in (")", "}"):
                depth -= 1
            if depth == 0:
                break
            end += 1
        pins[pin] = body[index + 3:end]
        index = end + 1
    return master, name, pins


def read_netlist(path, top):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    modules = []
    ports = []
    directions = {}
    instances = {}
    for statement in split_statements(tokens):
        keyword = statement[0]
        if keyword == "module":
            modules.append(statement[1])
            ports = [token for token in statement[2:] if token not in ("(", ")", ",")]
        elif keyword == "endmodule":
            continue
        elif keyword in DECLARATIONS:
            names = statement[1:]
            if names and names[0] == "[":
                names = names[names.index("]") + 1:]
            for net in names:
                if net == ",":
                    continue
                if keyword in ("input", "output", "inout") or net not in directions:
                    directions[net] = keyword
        elif keyword == "assign":
            continue
        else:
            master, name, pins = read_instance(statement)
            if name in instances:
                raise CheckError(f"netlist: {name} is written twice")
            instances[name] = (master, pins)
    if modules != [top]:
        raise CheckError(f"netlist: expected the one flat module {top}, found {modules or 'none'}")
    return ports, directions, instances


def category(master, lef_class):
    if lef_class == "CORE WELLTAP":
        return "tap"
    if lef_class == "CORE SPACER":
        return "decap" if "decap" in master else "fill"
    if lef_class == "CORE ANTENNACELL":
        return "diode"
    if lef_class.startswith("BLOCK"):
        return "macro"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        components, supply_nets, expected, supply_ports = read_def(args.def_file)
        ports, directions, instances = read_netlist(args.netlist, args.top)
    except (OSError, ValueError, IndexError, CheckError) as error:
        print(f"physical check: FAIL  {error}", file=sys.stderr)
        return 1

    faults = []

    for port, net in sorted(supply_ports.items()):
        if port not in ports or directions.get(port) != "inout":
            faults.append(f"supply port {port} is not an inout port of {args.top}")
        if net not in supply_nets:
            faults.append(f"supply port {port} is on {net}, which the DEF gives no supply use")

    for name, master in sorted(components.items()):
        if name not in instances:
            faults.append(f"{name} ({master}) is missing")
        elif instances[name][0] != master:
            faults.append(f"{name} is {instances[name][0]} in the netlist and {master} in the DEF")
    for name in sorted(set(instances) - set(components)):
        faults.append(f"{name} ({instances[name][0]}) is not in the DEF")

    supply_pins = 0
    for name, (master, pins) in sorted(instances.items()):
        if master not in masters:
            faults.append(f"{name}: {master} is in no LEF")
            continue
        for pin, use in sorted(masters[master]["supplies"].items()):
            supply_pins += 1
            connection = pins.get(pin, [])
            if len(connection) != 1:
                faults.append(f"{name}/{pin} is not connected to a supply net")
                continue
            net = connection[0]
            if supply_nets.get(net) != use:
                faults.append(f"{name}/{pin} is on {net}, not on a {use.lower()} net")
                continue
            want = expected.get((name, pin), expected.get(("*", pin)))
            if want is not None and net != want:
                faults.append(f"{name}/{pin} is on {net}, and the DEF puts it on {want}")

    in_def = Counter(category(master, masters.get(master, {}).get("class", ""))
                     for master in components.values())
    in_netlist = Counter(category(master, masters.get(master, {}).get("class", ""))
                         for master, _ in instances.values())
    print(f"{'kind':8s} {'DEF':>8s} {'netlist':>8s}")
    for kind in ("logic", "macro", "tap", "decap", "fill", "diode"):
        print(f"{kind:8s} {in_def[kind]:8d} {in_netlist[kind]:8d}")
    print(f"{'all':8s} {len(components):8d} {len(instances):8d}")
    print(f"supply pins {supply_pins}, supply ports {', '.join(sorted(supply_ports))}")

    if faults:
        for fault in faults[:20]:
            print(f"physical check: FAIL  {fault}")
        if len(faults) > 20:
            print(f"physical check: and {len(faults) - 20} more")
        return 1
    print(f"physical check: every component and supply pin of {args.top} is in the netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
