#!/usr/bin/env python3
"""Spare cells of a layout: their share of the instances, their mix, tied inputs and reach."""

import argparse
import math
import re
import sys

from def_reader import Design, read_lef

SHARE = 0.01
REACH_UM = 200.0
SPARE_PREFIX = "spare_"
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")
SCAN_FLOP = "sg13g2_sdf"
SCAN_PINS = ("SCD", "SCE")
CLOCK_PIN = "CLK"
CLOCK_BUFFER = "sg13g2_buf_"
PHYSICAL = ("sg13g2_fill_", "sg13g2_decap_")
USED_LINE = re.compile(r"^set eco_spares_used \{([^}]*)\}", re.M)


def read_used(path):
    """Spare cells that a metal-only ECO's plan takes, from its eco_spares_used line."""
    with open(path) as handle:
        found = USED_LINE.search(handle.read())
    if not found:
        sys.exit(f"{path} has no eco_spares_used line")
    return found.group(1).split()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", help="plan of a metal-only ECO; the spare cells it takes are logic now and "
                        "are left out of the share, the tie check and the reach")
    args = parser.parse_args()

    design = Design(args.def_file, read_lef(args.lef))
    if design.unplaced:
        sys.exit(f"{len(design.unplaced)} instances are not placed, first {design.unplaced[0]}")
    instances = [inst for inst in design.instances.values() if not inst.master.name.startswith(PHYSICAL)]
    every_spare = [inst for inst in instances
                   if inst.name.startswith(SPARE_PREFIX) and inst.master.name not in TIE_CELLS]
    misses = []

    # tie nets, for the inputs of spare cells
    pin_nets = design.pin_nets()
    tie_nets = set()
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance in design.instances and design.instances[instance].master.name in TIE_CELLS:
                tie_nets.add(net)

    # spare cells in use must be spares of the layout with an input taken off its tie; a flip-flop in use
    # stays out of the scan chains, with its scan pins tied
    used = []
    if args.used:
        used = read_used(args.used)
        print(f"spare cells in use: {len(used)}, {' '.join(used)}")
    names = {inst.name for inst in every_spare}
    for name in used:
        if name not in names:
            misses.append(f"{name} is listed as used, but is no spare cell of the layout")
            continue
        inst = design.instances[name]
        if all(pin_nets.get((name, pin)) in tie_nets for pin in inst.master.inputs if pin != CLOCK_PIN):
            misses.append(f"{name} is listed as used, but every input of it is still tied")
        if inst.master.name.startswith(SCAN_FLOP):
            misses += [f"{name} is listed as used, and its scan pin {pin} is not tied" for pin in SCAN_PINS
                       if pin_nets.get((name, pin)) not in tie_nets]
    spares = [inst for inst in every_spare if inst.name not in used]
    flops = [inst for inst in spares if inst.master.name.startswith(SCAN_FLOP)]
    gates = [inst for inst in spares if not inst.master.name.startswith(SCAN_FLOP)]

    share = len(spares) / len(instances)
    print(f"spare cells: {len(spares)} of {len(instances)} instances ({100 * share:.2f} %), "
          f"{len(gates)} gates and {len(flops)} scan flip-flops")
    if share < SHARE:
        misses.append(f"spare cells are {100 * share:.2f} % of the instances, below {100 * SHARE:.0f} %")
    if not gates or not flops:
        misses.append("spare cells lack gates or scan flip-flops")

    # every input of a spare cell on a net that a tie cell drives
    loose = [f"{inst.name}/{pin}" for inst in spares for pin in sorted(inst.master.inputs)
             if pin != CLOCK_PIN and pin_nets.get((inst.name, pin)) not in tie_nets]
    print(f"spare inputs not tied: {len(loose)}")
    if loose:
        misses.append(f"{len(loose)} spare inputs are not tied, first {loose[0]}")

    # spare flip-flops hang on a buffer of the clock tree
    drivers = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            inst = design.instances.get(instance)
            if inst is not None and pin in inst.master.outputs:
                drivers[net] = inst.master.name
    unclocked = [inst.name for inst in every_spare if inst.master.name.startswith(SCAN_FLOP)
                 and not drivers.get(pin_nets.get((inst.name, CLOCK_PIN)), "").startswith(CLOCK_BUFFER)]
    print(f"spare flip-flops off the clock tree: {len(unclocked)}")
    if unclocked:
        misses.append(f"{len(unclocked)} spare flip-flops are off the clock tree, first {unclocked[0]}")

    # distance from every core cell to the nearest spare cell, by buckets of the reach
    buckets = {}
    free = {inst.name for inst in spares}
    for inst in spares:
        x, y = inst.center()
        buckets.setdefault((int(x // REACH_UM), int(y // REACH_UM)), []).append((x, y))
    farthest = 0.0
    farthest_name = ""
    for inst in instances:
        if not inst.master.kind.startswith("CORE") or inst.name in free:
            continue
        x, y = inst.center()
        column, row = int(x // REACH_UM), int(y // REACH_UM)
        nearest = math.inf
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for sx, sy in buckets.get((column + dx, row + dy), []):
                    nearest = min(nearest, math.hypot(sx - x, sy - y))
        if nearest > farthest:
            farthest = nearest
            farthest_name = inst.name
    if math.isinf(farthest):
        print(f"farthest core cell from a spare cell: {farthest_name}, over {REACH_UM:.0f} um")
    else:
        print(f"farthest core cell from a spare cell: {farthest_name}, {farthest:.1f} um")
    if farthest > REACH_UM:
        misses.append(f"{farthest_name} is farther than {REACH_UM:.0f} um from every spare cell")

    for miss in misses:
        print(f"MISS: {miss}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
