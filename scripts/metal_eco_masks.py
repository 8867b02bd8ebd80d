#!/usr/bin/env python3
"""List the GDS layers on which two layouts of one die differ, with the area that changed on each."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow", nargs="*", default=[], help="layer/datatype pairs that may differ, such as 8/0")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    layouts = []
    for path in arguments.before, arguments.after:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    before, after = layouts
    if abs(before.dbu - after.dbu) > 1e-12:
        sys.exit("the two layouts have different database units")

    layers = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    changed = []
    with open(arguments.output, "w") as report:
        report.write("layer datatype shapes_before shapes_after changed_um2\n")
        for layer, datatype in layers:
            regions = []
            for layout in layouts:
                top = layout.cell(arguments.top)
                if top is None:
                    sys.exit(f"no cell {arguments.top} in one of the layouts")
                index = layout.find_layer(layer, datatype)
                region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
                region.merged_semantics = True
                regions.append(region)
            regions[0].enable_progress("xor")
            difference = regions[0] ^ regions[1]
            area = difference.area() * before.dbu * before.dbu
            report.write(f"{layer} {datatype} {regions[0].count()} {regions[1].count()} {area:.3f}\n")
            if area > 0:
                changed.append(f"{layer}/{datatype}")
                print(f"{layer}/{datatype}: {area:.3f} um2 changed")
    unexpected = [name for name in changed if name not in arguments.allow]
    print(f"{len(changed)} of {len(layers)} layers differ")
    if unexpected:
        sys.exit("layers that may not change: " + " ".join(unexpected))


if __name__ == "__main__":
    main()
