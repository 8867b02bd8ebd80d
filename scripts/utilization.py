#!/usr/bin/env python3
"""Die and core sizes of a placed layout, and its cell and macro area over the core area."""

import argparse
import re
import sys

from check_floorplan import TOPS


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": None}
            elif name and words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:])
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return macros


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, across, up, step_x, step_y = match.groups()
        rows.append((site, int(x) / units, int(y) / units, int(across) * int(step_x) / units))
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not body:
        raise ValueError(f"{path}: no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", body.group(1), re.M)
    return die, rows, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF of the placed layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--row-height", type=float, default=3.78)
    parser.add_argument("--core-site", default="CoreSite")
    parser.add_argument("--synthesis-stats", help="synthesis area report, whose cells and macros are shown beside")
    parser.add_argument("--tolerance", type=float, default=0.005, help="allowed distance from the target, as a fraction")
    parser.add_argument("--top", default="iboc_chip", choices=sorted(TOPS), help="the top whose starting utilization holds")
    args = parser.parse_args()

    macros = read_lef(args.lef)
    die, rows, components = read_def(args.layout)
    rows = [row for row in rows if row[0] == args.core_site]
    if not rows or not components:
        sys.exit("utilization: FAIL, the layout has no core rows or no components")
    core = (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[1] + row[3] for row in rows), max(row[2] for row in rows) + args.row_height)
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    area = {"cells": 0.0, "macros": 0.0, "fill and decap": 0.0, "pad ring": 0.0}
    count = dict.fromkeys(area, 0)
    unknown = set()
    for _, master in components:
        if master not in macros or macros[master]["size"] is None:
            unknown.add(master)
            continue
        width, height = macros[master]["size"]
        kind = macros[master]["class"]
        if kind.startswith("CORE SPACER"):
            group = "fill and decap"
        elif kind.startswith("CORE"):
            group = "cells"
        elif kind.startswith("BLOCK"):
            group = "macros"
        else:
            group = "pad ring"
        area[group] += width * height
        count[group] += 1
    if unknown:
        sys.exit(f"utilization: FAIL, no LEF size for {' '.join(sorted(unknown))}")

    utilization = (area["cells"] + area["macros"]) / (core_width * core_height)
    print(f"die   {die[2] - die[0]:9.2f} x {die[3] - die[1]:9.2f} um")
    print(f"core  {core_width:9.2f} x {core_height:9.2f} um at ({core[0]:.2f}, {core[1]:.2f}), {core_width * core_height / 1e6:.4f} mm2")
    for group in area:
        print(f"{group:15} {count[group]:7d} {area[group]:12.1f} um2")
    if args.synthesis_stats:
        stats = {}
        for line in open(args.synthesis_stats):
            match = re.match(r"^(.+?)\s+(\d+)\s+([\d.]+)$", line.strip())
            if match:
                stats[match.group(1)] = float(match.group(3))
        synthesized = stats["standard cells"] + stats["memory macros"]
        print(f"synthesized cells and macros {synthesized:.1f} um2, {synthesized / (core_width * core_height):.4f} of the core")
    target = TOPS[args.top]["starting_utilization"]
    low, high = target - args.tolerance, target + args.tolerance
    print(f"utilization {utilization:.4f} (cells and macros over the core), target {target:.3f} within {low:.3f} to {high:.3f}")
    faults = []
    if not low <= utilization <= high:
        faults.append(f"utilization {utilization:.4f} is outside {low:.3f} to {high:.3f}")
    if abs((die[2] - die[0]) - (die[3] - die[1])) > 1e-3:
        faults.append("the die is not square")
    for fault in faults:
        print(f"fault: {fault}")
    print(f"utilization: {'FAIL' if faults else 'PASS'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
