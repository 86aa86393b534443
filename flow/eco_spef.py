#!/usr/bin/env python3
"""Parasitics for a patched layout: the start's extraction, with the touched nets taken from an estimate."""

import argparse
import re
import sys
from pathlib import Path

MAPPED = re.compile(r"\*(\d+)")
UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Header lines, the name map and the net sections, each kept as its lines."""
    header = []
    names = {}
    sections = []
    current = None
    in_map = False
    with open(path) as spef:
        for line in spef:
            if current is not None:
                current["lines"].append(line)
                if line.startswith("*END"):
                    sections.append(current)
                    current = None
                continue
            if line.startswith("*D_NET"):
                key = line.split()[1]
                current = {"key": key, "lines": [line]}
                in_map = False
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
                header.append(line)
                continue
            if in_map and line.startswith("*") and len(line.split()) == 2 and MAPPED.fullmatch(line.split()[0]):
                index, name = line.split()
                names[index[1:]] = name
                header.append(line)
                continue
            if line.strip() and not line.startswith("*") and in_map:
                in_map = False
            header.append(line)
    if current is not None:
        sys.exit(f"spef: {path} ends inside the net {current['key']}")
    return header, names, sections


def net_name(section, names):
    key = section["key"]
    if key.startswith("*") and key[1:] in names:
        return names[key[1:]]
    return key


def units(header):
    found = {}
    for line in header:
        words = line.split()
        if words and words[0] in UNITS:
            found[words[0]] = " ".join(words[1:])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="extraction of the start")
    parser.add_argument("--estimate", required=True, help="estimate of the patched layout")
    parser.add_argument("--touched", required=True, help="file of touched net names, one a line")
    parser.add_argument("--removed", required=True, help="file of removed net names, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    touched = {plain(name) for name in Path(args.touched).read_text().split()}
    removed = {plain(name) for name in Path(args.removed).read_text().split()}
    start_header, start_names, start_sections = read_spef(args.start)
    estimate_header, estimate_names, estimate_sections = read_spef(args.estimate)
    if units(start_header) != units(estimate_header):
        sys.exit(f"spef: units differ, {units(start_header)} against {units(estimate_header)}")

    kept = [section for section in start_sections if plain(net_name(section, start_names)) not in touched | removed]
    taken = []
    for section in estimate_sections:
        if plain(net_name(section, estimate_names)) not in touched:
            continue
        lines = [MAPPED.sub(lambda match: estimate_names.get(match.group(1), match.group(0)), line)
                 for line in section["lines"]]
        taken.append(lines)
    found = {plain(net_name(section, estimate_names)) for section in estimate_sections} & touched
    missing = sorted(touched - found)

    with open(args.out, "w") as out:
        out.writelines(start_header)
        for section in kept:
            out.writelines(section["lines"])
            out.write("\n")
        for lines in taken:
            out.writelines(lines)
            out.write("\n")
    print(f"spef: {len(kept)} nets from the start, {len(taken)} from the estimate, {len(missing)} touched nets in neither")
    for name in missing[:20]:
        print(f"spef: no estimate for {name}")


if __name__ == "__main__":
    main()
