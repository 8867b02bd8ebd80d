#!/usr/bin/env python3
"""Give a metal-only ECO's GDS the active and gate poly fill of the layout that it started from.

The fill is streamed again with the ECO's metal, and the choice of tiles for gate poly follows a
density sum that the metal fill's cells can move by a rounding step, which moves whole tiles. A
metal-only change must keep the base layers, so the fill cells of active and gate poly are taken
from the start's GDS as they are.
"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", default=["fill_Activ", "fill_GatPoly"],
                        help="prefixes of the fill cells that are taken from the start")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    start = db.Layout()
    start.read(arguments.start)
    eco = db.Layout()
    eco.read(arguments.eco)
    start_top = start.cell(arguments.top)
    eco_top = eco.cell(arguments.top)
    if start_top is None or eco_top is None:
        sys.exit(f"keep_base_fill: no cell {arguments.top} in both layouts")

    def is_fill(cell):
        return any(cell.name.startswith(prefix) for prefix in arguments.cells)

    # the ECO's own fill of those layers goes, with every placement of it
    removed = [cell.cell_index() for cell in eco.each_cell() if is_fill(cell)]
    placements = sum(1 for instance in eco_top.each_inst() if is_fill(instance.cell))
    for index in removed:
        eco.delete_cell(index)

    # the start's, gathered under one cell and copied in with its placements
    gathered = start.create_cell("keep_base_fill")
    kept = 0
    for instance in start_top.each_inst():
        if is_fill(instance.cell):
            gathered.insert(instance.cell_inst)
            kept += 1
    if kept == 0:
        sys.exit(f"keep_base_fill: {arguments.start} places no cell named {' or '.join(arguments.cells)}*")
    eco_top.copy_tree(gathered)
    names = sorted(cell.name for cell in eco.each_cell() if is_fill(cell))
    clashes = [name for name in names if "$" in name]
    if clashes:
        sys.exit(f"keep_base_fill: fill cells renamed on copy: {' '.join(clashes)}")

    eco.write(arguments.output)
    print(f"keep_base_fill: {placements} placements of {len(removed)} cells replaced by the start's {kept} "
          f"placements of {len(names)} cells")


if __name__ == "__main__":
    main()
