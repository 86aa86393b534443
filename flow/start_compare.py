#!/usr/bin/env python3
"""Compare a sign-off report's figures with a run record (runs/signoff.csv)."""

import argparse
import csv
import json
import sys

# Sign-off's record check allows 2% of the recorded value, or 2% of the scale that
# the check gives a figure (the period for a slack, 1 for a count that must not move).
TOLERANCE = 0.02


def load_record(path, design):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or set(rows[0]) != {"name", "figure", "value"}:
        raise ValueError(f"{path}: expected the columns name, figure, value")
    record = {}
    for row in rows:
        if None in row.values() or None in row:
            raise ValueError(f"{path}: cannot read the row {row}")
        if row["name"] == design:
            record[row["figure"]] = (row["name"], row["value"], float(row["value"]))
    if not record:
        raise ValueError(f"{path}: no figure is recorded for {design}")
    return record


def load_figures(path):
    with open(path) as handle:
        report = json.load(handle)
    values = dict(report["figures"])
    scales = {}
    for check in report["checks"].values():
        for figure, entry in check.get("figures", {}).items():
            if isinstance(entry, dict) and entry.get("scale") is not None:
                scales[figure] = float(entry["scale"])
    return report["name"], values, scales


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the sign-off run")
    parser.add_argument("record", help="the run record, name,figure,value")
    args = parser.parse_args()

    try:
        design, values, scales = load_figures(args.report)
        record = load_record(args.record, design)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"compare: {error}", file=sys.stderr)
        return 1

    period = record.get("period_ns", (None, None, None))[2]
    rows = []
    failures = 0
    for figure in sorted(record):
        name, text, recorded = record[figure]
        if name != design:
            rows.append((figure, text, "-", "-", "-", "-", f"FAIL  recorded for {name}"))
            failures += 1
            continue
        if figure not in values:
            rows.append((figure, text, "-", "-", "-", "-", "FAIL  not measured"))
            failures += 1
            continue
        measured = float(values[figure])
        scale = scales.get(figure)
        if scale is None and figure.endswith("_slack_ns") and period is not None:
            scale = period
        if scale is None:
            scale = abs(recorded)
        allowed = TOLERANCE * scale
        difference = measured - recorded
        # The record keeps six significant digits, so equality is judged at that precision.
        exact = float(f"{measured:g}") == recorded
        within = abs(difference) <= allowed
        if not within:
            failures += 1
        rows.append((figure, text, f"{measured:.6g}", f"{difference:+.4g}", f"{allowed:.4g}",
                     "yes" if exact else "no", "ok" if within else "FAIL  beyond tolerance"))

    header = ("figure", "recorded", "measured", "difference", "tolerance", "exact", "verdict")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    exact_count = sum(1 for row in rows if row[5] == "yes")
    print(f"compare: {len(rows) - failures} of {len(rows)} figures within tolerance, "
          f"{exact_count} equal at the record's precision")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
