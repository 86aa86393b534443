#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires."""

import re
import sys
from pathlib import Path

source, target, *ports = sys.argv[1:]
text = Path(source).read_text()
header_end = text.index(");")
header, body = text[:header_end], text[header_end:]

for port in ports:
    names = re.findall(rf"\b{re.escape(port)}\b", header)
    if not names:
        sys.exit(f"netlist: no port {port} in {source}")
    header = re.sub(rf",\s*\b{re.escape(port)}\b", "", header, count=1)
    body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"netlist: no output declaration of {port} in {source}")

Path(target).write_text(header + body)
