#!/usr/bin/env python3
"""Write a probe module for every sdlclkp clock gate of a netlist, which must hold the design's gates."""

import argparse
import re
import sys

GATE_CELL = re.compile(r"^\s*(sky130_fd_sc_hd__sdlclkp_\d+)\s+(\\\S+|\w+)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")
GATE_NAME = re.compile(r"^u_(\w+)\.(?:\w+\.)*u_(\w+)_gate\.u_gate$")


def reference(net):
    """Hierarchical reference to a net of the top, escaped where the netlist escapes it."""
    net = net.strip()
    if net.startswith("\\"):
        return f"tb.dut.{net} "
    return f"tb.dut.{net}"


def read_gates(path):
    gates = []
    current = None
    text = ""
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                match = GATE_CELL.match(line)
                if not match:
                    continue
                current = (match.group(1), match.group(2).lstrip("\\"))
                text = line[match.end():]
            else:
                text += line
            if current is not None and ");" in text:
                pins = {name: net for name, net in PIN.findall(text)}
                gates.append((current[0], current[1], pins))
                current = None
    return gates


def gate_names(path):
    """Instance names of the sdlclkp cells of a netlist or of the elaborated RTL."""
    with open(path) as text:
        return {match.group(2).lstrip("\\") for match in map(GATE_CELL.match, text) if match}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", required=True, help="table of the gates found")
    parser.add_argument("--design", required=True, help="the RTL elaborated for the design, which names its gates")
    arguments = parser.parse_args()

    gates = read_gates(arguments.netlist)
    if not gates:
        sys.exit(f"gate probes: no sdlclkp instance in {arguments.netlist}")

    # The netlist must hold exactly the design's gates
    design = gate_names(arguments.design)
    if not design:
        sys.exit(f"gate probes: no sdlclkp instance in {arguments.design}")
    found = {instance for cell, instance, pins in gates}
    missing = sorted(design - found)
    extra = sorted(found - design)
    for instance in missing:
        print(f"gate probes: {instance} of the design is not in {arguments.netlist}", file=sys.stderr)
    for instance in extra:
        print(f"gate probes: {instance} of {arguments.netlist} is not in the design", file=sys.stderr)
    if missing or extra:
        sys.exit(f"gate probes: {len(found)} clock gates in {arguments.netlist}, the design has {len(design)}")

    rows = []
    for cell, instance, pins in gates:
        name = GATE_NAME.match(instance)
        if not name:
            sys.exit(f"gate probes: {instance} is not named u_<unit>.u_<group>_gate.u_gate, with or without a block between")
        if "GCLK" not in pins or "CLK" not in pins:
            sys.exit(f"gate probes: {instance} has no GCLK or CLK connection")
        rows.append((name.group(1), name.group(2), instance, cell, pins["GCLK"].strip()))

    # A gate of a wrapper that the top holds more than once, such as an SRAM port's, is named
    # by its instance as well (capture0_port1)
    names = [row[1] for row in rows]
    rows = [(unit, f"{unit}_{group}" if names.count(group) > 1 else group, instance, cell, net)
            for unit, group, instance, cell, net in rows]
    rows.sort()

    groups = [row[1] for row in rows]
    if len(set(groups)) != len(groups):
        sys.exit("gate probes: two gates share a group name")

    lines = [
        f"// Clock gate probes of {arguments.netlist}, written by checks/gate_probes.py",
        "module gate_probes;",
        "",
        f"  localparam int GATES = {len(rows)};",
        "",
        "  int     gates = GATES;",
        "  wire    [GATES-1:0] gated;",
        "  longint edges [0:GATES-1];",
        "  string  group [0:GATES-1];",
        "  string  path [0:GATES-1];",
        "",
    ]
    for index, (unit, group, instance, cell, net) in enumerate(rows):
        lines.append(f"  assign gated[{index}] = {reference(net)};")
    lines.append("")
    lines.append("  initial begin")
    for index, (unit, group, instance, cell, net) in enumerate(rows):
        lines.append(f'    group[{index}] = "{group}";')
        lines.append(f'    path[{index}] = "{instance}";')
    lines += [
        "  end",
        "",
        "  for (genvar index = 0; index < GATES; index++) begin : g_count",
        "    initial edges[index] = 0;",
        "",
        "    always @(posedge gated[index]) begin",
        "      edges[index]++;",
        "    end",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines))

    with open(arguments.list, "w") as table:
        for unit, group, instance, cell, net in rows:
            table.write(f"{group}\t{instance}\t{cell}\t{net}\n")
    print(f"gate probes: {len(rows)} clock gates in {arguments.netlist}, as in the design")


if __name__ == "__main__":
    main()
