#!/usr/bin/env python3
"""Pad list of the chip in bonding order, from the placed pads of the layout."""

import argparse
import csv
import io
import sys

from def_reader import Design, read_lef

# supply of each supply pad cell
SUPPLIES = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}

# signal pads, pads a side and supply pads a side of each top, as the specification places them; the
# derivative's east side carries only the soft-bit port and its I/O supplies, and the core supplies
# that the two-branch chip has there stand at the south-east corner
PAD_RING = {
    "iboc_chip": {
        "signals": 49,
        "sides": {"west": 13, "north": 15, "east": 25, "south": 16},
        "supplies": {
            "west": {"VDD": 2, "VSS": 2, "IOVDD": 0, "IOVSS": 0},
            "north": {"VDD": 2, "VSS": 2, "IOVDD": 1, "IOVSS": 1},
            "east": {"VDD": 1, "VSS": 1, "IOVDD": 2, "IOVSS": 2},
            "south": {"VDD": 1, "VSS": 1, "IOVDD": 1, "IOVSS": 1},
        },
    },
    "iboc_single": {
        "signals": 46,
        "sides": {"west": 10, "north": 15, "east": 23, "south": 18},
        "supplies": {
            "west": {"VDD": 2, "VSS": 2, "IOVDD": 0, "IOVSS": 0},
            "north": {"VDD": 2, "VSS": 2, "IOVDD": 1, "IOVSS": 1},
            "east": {"VDD": 0, "VSS": 0, "IOVDD": 2, "IOVSS": 2},
            "south": {"VDD": 2, "VSS": 2, "IOVDD": 1, "IOVSS": 1},
        },
    },
}

# bonding order: pad 1 is the northmost pad of the west side, and the count runs counter-clockwise
SIDE_ORDER = ["west", "south", "east", "north"]


def side_of(x, y, die):
    left, bottom, right, top = die
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    return min(distances, key=distances.get)


def order_key(side, x, y):
    position = {"west": -y, "south": x, "east": y, "north": -x}[side]
    return SIDE_ORDER.index(side), position


def pad_rows(design):
    port_of_net = {net: port for port, net in design.pins.items()}
    pin_nets = design.pin_nets()
    rows = []
    for inst in design.instances.values():
        cell = inst.master.name
        if not cell.startswith("sg13g2_IOPad"):
            continue
        if cell in SUPPLIES:
            signal = SUPPLIES[cell]
        else:
            net = pin_nets.get((inst.name, "pad"))
            if net is None or net not in port_of_net:
                raise ValueError(f"pad {inst.name} reaches no chip port")
            signal = port_of_net[net]
        bond = design.instances.get(f"IO_BOND_{inst.name}")
        if bond is None:
            raise ValueError(f"pad {inst.name} has no bond pad")
        x, y = bond.center()
        side = side_of(x, y, design.die)
        rows.append((order_key(side, x, y), side, x, y, inst.name, cell, signal))
    rows.sort()
    return [[index + 1, side, f"{x:.1f}", f"{y:.1f}", name, cell, signal]
            for index, (_, side, x, y, name, cell, signal) in enumerate(rows)]


def misses_of(rows, top="iboc_chip"):
    ring = PAD_RING[top]
    misses = []
    signals = [row[6] for row in rows if row[5] not in SUPPLIES]
    if len(signals) != ring["signals"] or len(set(signals)) != len(signals):
        misses.append(f"{len(set(signals))} distinct signal pads of {len(signals)}, not {ring['signals']}")
    for side, count in ring["sides"].items():
        on_side = [row for row in rows if row[1] == side]
        if len(on_side) != count:
            misses.append(f"{len(on_side)} pads on the {side} side, not {count}")
        for supply, wanted in ring["supplies"][side].items():
            found = sum(1 for row in on_side if row[6] == supply)
            if found != wanted:
                misses.append(f"{found} {supply} pads on the {side} side, not {wanted}")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("-o", "--output", help="write the list here")
    parser.add_argument("--check", help="fail unless the list equals this committed one")
    parser.add_argument("--top", default="iboc_chip", choices=sorted(PAD_RING))
    args = parser.parse_args()

    rows = pad_rows(Design(args.def_file, read_lef(args.lef)))
    text = io.StringIO()
    writer = csv.writer(text, lineterminator="\n")
    writer.writerow(["bond", "side", "x_um", "y_um", "instance", "cell", "signal"])
    writer.writerows(rows)

    counts = ", ".join(f"{side} {sum(1 for row in rows if row[1] == side)}" for side in SIDE_ORDER)
    print(f"pads: {len(rows)} in bonding order ({counts})")
    misses = misses_of(rows, args.top)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text.getvalue())
    if args.check:
        with open(args.check) as handle:
            if handle.read() != text.getvalue():
                misses.append(f"the pad list differs from {args.check}")
    for miss in misses:
        print(f"MISS: {miss}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
