#!/usr/bin/env python3
"""Hold buffers of a layout build: how many each stage inserted, how many stand after it, and the unit
that each one of the final layout serves."""

import argparse
import csv
import os
import re
import sys

from def_reader import Design, read_lef

TOP = "iboc_chip"
START = "place"
STAGES = [("cts", "cts.log"), ("decap_spares", "decap_spares.log"), ("route", "route.log"),
          ("clock_balance", "clock_balance.log"), ("eco", "eco.log"), ("final", "finish.log")]
HOLD_NAME = re.compile(r"^hold\d+$")
INSERTED = re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers\.")
# a design repair that finds a met mode missing repairs it at once and reports no count; the wires of the
# nets that it changed are removed, which bounds the buffers that it can have added
REPAIRED_MODE = re.compile(r"\[INFO RSZ-9950\] A mode that was met misses now, and is repaired\.\s*\n"
                           r"\[WARNING GRT-1347\] This repair removed the detailed wires of (\d+) net\(s\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[lh])")
# repair buffers and the logic that synthesis named carry no unit, so a path is followed through them
# to the nearest cells that do; a cone this wide is given up
SEARCH_LIMIT = 200


class Fault(Exception):
    pass


def hold_components(path, masters):
    """Names and area in um2 of the hold buffers among the components of a DEF."""
    if not os.path.isfile(path):
        raise Fault(f"no layout {path}")
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Fault(f"{path}: no COMPONENTS")
    names = set()
    area = 0.0
    for entry in section.group(1).split(";"):
        found = COMPONENT.match(entry)
        if found and HOLD_NAME.match(found.group(1)):
            master = masters.get(found.group(2))
            if master is None:
                raise Fault(f"{path}: no LEF for {found.group(2)}")
            names.add(found.group(1))
            area += master.width * master.height
    return names, area


def inserted(path):
    if not os.path.isfile(path):
        raise Fault(f"no log {path}")
    with open(path, errors="replace") as handle:
        text = handle.read()
    return sum(int(count) for count in INSERTED.findall(text) + REPAIRED_MODE.findall(text))


def stage_rows(build, masters):
    """A row for each stage, and the stage that inserted each buffer of the last layout."""
    before, _ = hold_components(os.path.join(build, START, f"{TOP}.def"), masters)
    rows = []
    origin = {}
    for stage, log in STAGES:
        added = inserted(os.path.join(build, stage, log))
        after, area = hold_components(os.path.join(build, stage, f"{TOP}.def"), masters)
        new = len(after - before)
        # a buffer that neither the log inserted nor the stage before left means the log and the
        # layout are not of one run
        if new > added:
            raise Fault(f"{stage}: {new} hold buffers are new in its layout, but its log inserted {added}")
        rows.append((stage, added, new, len(before - after), len(after), area))
        origin = {name: origin.get(name, stage) for name in after}
        before = after
    return rows, origin


def unit_of(name, depth):
    parts = name.split(".")
    return ".".join(parts[:-1][:depth])


def final_units(build, masters, depth, origin):
    design = Design(os.path.join(build, "final", f"{TOP}.def"), masters)
    pin_nets = design.pin_nets()
    outputs = {}
    for name, inst in design.instances.items():
        outputs[name] = [pin_nets[(name, pin)] for pin in inst.master.outputs if (name, pin) in pin_nets]
    memories = {unit_of(name, depth) for name, inst in design.instances.items()
                if inst.master.kind.startswith("BLOCK")}

    # units of the nearest cells with a unit that a buffer drives, level by level
    def ends(start):
        seen = {start}
        level = list(outputs[start])
        while level:
            found = set()
            following = []
            for net in level:
                for instance, pin in design.nets.get(net, []):
                    if instance == "PIN":
                        found.add("ports")
                        continue
                    if instance in seen:
                        continue
                    seen.add(instance)
                    inst = design.instances.get(instance)
                    if inst is None or pin not in inst.master.inputs:
                        continue
                    if "." in instance:
                        found.add(unit_of(instance, depth))
                    elif inst.master.name.startswith("sg13g2_IOPad"):
                        found.add("pads")
                    elif inst.master.kind.startswith("BLOCK") or SEQUENTIAL.match(inst.master.name):
                        found.add(re.sub(r"(_\d+)+$", "", instance))
                    else:
                        following += outputs[instance]
            if found:
                return found
            if len(seen) > SEARCH_LIMIT:
                return {"unresolved"}
            level = following
        return set()

    units = {}
    for name, inst in design.instances.items():
        if not HOLD_NAME.match(name):
            continue
        found = ends(name)
        if len(found) == 1:
            unit = found.pop()
        elif not found:
            unit = "no load"
        else:
            unit = "several memories" if found <= memories else "several units"
        if name not in origin:
            raise Fault(f"{name} is in the final layout but in no stage's layout")
        counts, area = units.get(unit, ({}, 0.0))
        counts[origin[name]] = counts.get(origin[name], 0) + 1
        units[unit] = (counts, area + inst.master.width * inst.master.height)
    return sorted(units.items(), key=lambda item: (-sum(item[1][0].values()), item[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="flow build folder, with a folder for each stage")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", default="iboc_chip", choices=("iboc_chip", "iboc_single"))
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a unit")
    parser.add_argument("--csv", help="both tables as one CSV file")
    args = parser.parse_args()
    global TOP
    TOP = args.top

    masters = read_lef(args.lef)
    try:
        stages, origin = stage_rows(args.build, masters)
        units = final_units(args.build, masters, args.depth, origin)
    except Fault as fault:
        sys.exit(f"hold buffers: {fault}")

    print(f"hold buffers of {args.build}")
    print(f"{'stage':<14}{'inserted':>10}{'new':>8}{'removed':>10}{'after':>8}{'area um2':>12}")
    for stage, added, new, removed, count, area in stages:
        print(f"{stage:<14}{added:>10}{new:>8}{removed:>10}{count:>8}{area:>12.1f}")
    # a column for each stage whose buffers are in the final layout
    columns = [stage for stage, _ in STAGES if any(stage in counts for _, (counts, _) in units)]
    print()
    print(f"{'unit at the final layout':<28}" + "".join(f"{stage:>8}" for stage in columns)
          + f"{'total':>8}{'area um2':>12}")
    for unit, (counts, area) in units + [("total", totals(units))]:
        print(f"{unit:<28}" + "".join(f"{counts.get(stage, 0):>8}" for stage in columns)
              + f"{sum(counts.values()):>8}{area:>12.1f}")

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(["table", "name", "inserted", "new", "removed"] + columns + ["buffers", "area_um2"])
            for stage, added, new, removed, count, area in stages:
                writer.writerow(["stage", stage, added, new, removed] + [""] * len(columns) + [count, f"{area:.1f}"])
            for unit, (counts, area) in units:
                writer.writerow(["unit", unit, "", "", ""] + [counts.get(stage, 0) for stage in columns]
                                + [sum(counts.values()), f"{area:.1f}"])


def totals(units):
    counts = {}
    for _, (unit_counts, _) in units:
        for stage, count in unit_counts.items():
            counts[stage] = counts.get(stage, 0) + count
    return counts, sum(area for _, (_, area) in units)


if __name__ == "__main__":
    main()
