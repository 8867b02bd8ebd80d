#!/usr/bin/env python3
"""List the GDS layers on which two layouts of one die differ, with the area that changed on each."""

import argparse
import multiprocessing
import sys

import klayout.db as db


LAYOUTS = []


def read_layouts(paths):
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        LAYOUTS.append(layout)


def compare(task):
    top_name, layer, datatype = task
    regions = []
    for layout in LAYOUTS:
        top = layout.cell(top_name)
        if top is None:
            return None
        index = layout.find_layer(layer, datatype)
        region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
        region.merged_semantics = True
        regions.append(region)
    difference = regions[0] ^ regions[1]
    area = difference.area() * LAYOUTS[0].dbu * LAYOUTS[0].dbu
    return layer, datatype, regions[0].count(), regions[1].count(), area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow", nargs="*", default=[], help="layer/datatype pairs that may differ, such as 8/0")
    parser.add_argument("--jobs", type=int, default=1, help="layers compared side by side, each job with its own copy")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    read_layouts([arguments.before, arguments.after])
    before, after = LAYOUTS
    if abs(before.dbu - after.dbu) > 1e-12:
        sys.exit("the two layouts have different database units")
    layers = sorted({(info.layer, info.datatype) for layout in LAYOUTS for info in layout.layer_infos()})
    tasks = [(arguments.top, layer, datatype) for layer, datatype in layers]
    if arguments.jobs > 1:
        with multiprocessing.get_context("fork").Pool(arguments.jobs) as pool:
            results = list(pool.imap_unordered(compare, tasks, chunksize=1))
    else:
        results = [compare(task) for task in tasks]
    if any(result is None for result in results):
        sys.exit(f"no cell {arguments.top} in one of the layouts")

    changed = []
    with open(arguments.output, "w") as report:
        report.write("layer datatype shapes_before shapes_after changed_um2\n")
        for layer, datatype, count_before, count_after, area in sorted(results):
            report.write(f"{layer} {datatype} {count_before} {count_after} {area:.3f}\n")
            if area > 0:
                changed.append(f"{layer}/{datatype}")
                print(f"{layer}/{datatype}: {area:.3f} um2 changed")
    unexpected = [name for name in changed if name not in arguments.allow]
    print(f"{len(changed)} of {len(layers)} layers differ")
    if unexpected:
        sys.exit("layers that may not change: " + " ".join(unexpected))


if __name__ == "__main__":
    main()
