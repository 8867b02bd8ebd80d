#!/usr/bin/env python3
"""Decap area of a layout against its standard-cell area."""

import argparse
import sys

from def_reader import Design, read_lef

SHARE = 0.04
DECAP = "sg13g2_decap_"
FILL = "sg13g2_fill_"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    design = Design(args.def_file, read_lef(args.lef))
    if design.unplaced:
        sys.exit(f"{len(design.unplaced)} instances are not placed, first {design.unplaced[0]}")
    decap = 0.0
    cells = 0.0
    count = 0
    for inst in design.instances.values():
        master = inst.master
        if not master.kind.startswith("CORE"):
            continue
        area = master.width * master.height
        if master.name.startswith(DECAP):
            decap += area
            count += 1
        elif not master.name.startswith(FILL):
            cells += area
    if cells == 0.0:
        sys.exit("check_decap: no standard cells in the layout")
    share = decap / cells
    print(f"decap: {count} cells, {decap:.0f} um2, {100 * share:.2f} % of {cells:.0f} um2 of standard cells")
    if share < SHARE:
        print(f"MISS: decap is {100 * share:.2f} % of the standard-cell area, below {100 * SHARE:.0f} %")
        sys.exit(1)


if __name__ == "__main__":
    main()
