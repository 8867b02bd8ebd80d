#!/usr/bin/env python3
"""Power of a sign-off power run by group and by unit, from its report.json and power/instances.tsv."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

GROUPS = ["clock", "sequential", "combinational", "macro", "pad", "leakage"]

# instance names that carry no unit: the tree, the test clock lines, repair buffers and the cells that
# synthesis names by number
OTHER_CLASSES = [
    ("clock tree", re.compile(r"clkbuf_|clkload|test_clock_")),
    ("clock gates", re.compile(r".*clock_gate|.*u_gate")),
    ("pads", re.compile(r"pad_|IO_|corner_")),
    ("spares and decap", re.compile(r"spare_|DECAP|FILLER|ANTENNA")),
]


def unit_of(name):
    parts = name.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return parts[1]
    if parts[0] == "u_core" and len(parts) == 2:
        return "core top"
    for label, pattern in OTHER_CLASSES:
        if pattern.match(name):
            return label
    return "logic named by synthesis"


def breakdown(folder):
    report = json.loads((folder / "report.json").read_text())
    figures = report.get("figures", {})
    missing = [g for g in GROUPS + ["power", "workload"] if not any(k.startswith(g) for k in figures)]
    if "power_mw" not in figures or missing:
        sys.exit(f"{folder}: report has no power figures ({', '.join(missing) or 'power_mw'})")
    table = folder / "power" / "instances.tsv"
    if not table.exists():
        sys.exit(f"{table}: missing")
    units = {}
    total = 0.0
    with table.open() as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if rows.fieldnames is None or "total_w" not in rows.fieldnames:
            sys.exit(f"{table}: no total_w column")
        for row in rows:
            watts = float(row["total_w"])
            units[unit_of(row["instance"])] = units.get(unit_of(row["instance"]), 0.0) + watts
            total += watts
    return figures, units, total * 1e3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="label=folder of a sign-off power run")
    parser.add_argument("-o", "--output", help="CSV of every figure")
    arguments = parser.parse_args()

    results = []
    for item in arguments.runs:
        label, _, folder = item.partition("=")
        figures, units, total = breakdown(Path(folder))
        if abs(total - figures["power_mw"]) > 0.01 * figures["power_mw"]:
            sys.exit(f"{folder}: instances add up to {total:.3f} mW, the report gives {figures['power_mw']:.3f}")
        results.append((label, figures, units))

    rows = [("window_ns", [f["workload_ns"] for _, f, _ in results])]
    rows.append(("power_mw", [f["power_mw"] for _, f, _ in results]))
    for group in GROUPS:
        rows.append((f"{group}_mw", [f[f"{group}_power_mw"] for _, f, _ in results]))
    names = sorted({u for _, _, units in results for u in units},
                   key=lambda u: -max(units.get(u, 0.0) for _, _, units in results))
    for name in names:
        rows.append((f"unit {name}", [units.get(name, 0.0) * 1e3 for _, _, units in results]))

    print(f"{'':32}" + "".join(f"{label:>14}" for label, _, _ in results))
    for key, values in rows:
        print(f"{key:32}" + "".join(f"{value:14.3f}" for value in values))
    if arguments.output:
        with open(arguments.output, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["figure"] + [label for label, _, _ in results])
            for key, values in rows:
                writer.writerow([key] + [f"{value:.4f}" for value in values])


if __name__ == "__main__":
    main()
