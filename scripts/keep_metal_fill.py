#!/usr/bin/env python3
"""Give a metal-only ECO's GDS the fill of the layout that it started from, less the metal fill squares
that stand too near a wire or via that the ECO added."""

import argparse
import sys

import klayout.db as db

FILL_DATATYPE = 22
DRAWING_DATATYPE = 0

# least space from a fill square to a drawn shape of its own layer (um): MnFil.c on Metal1 to Metal5,
# TM1Fil.c and TM2Fil.c on the top metals
METALS = [
    ("Metal1", 8, 0.42, "M1Fil.c"),
    ("Metal2", 10, 0.42, "M2Fil.c"),
    ("Metal3", 30, 0.42, "M3Fil.c"),
    ("Metal4", 50, 0.42, "M4Fil.c"),
    ("Metal5", 67, 0.42, "M5Fil.c"),
    ("TopMetal1", 126, 3.0, "TM1Fil.c"),
    ("TopMetal2", 134, 3.0, "TM2Fil.c"),
]
VIAS = [("Via1", 19), ("Via2", 29), ("Via3", 49), ("Via4", 66), ("TopVia1", 125), ("TopVia2", 133)]
OTHER_FILL = {1: "Activ", 5: "GatPoly"}


def fail(message):
    sys.exit(f"keep_metal_fill: {message}")


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"can't read {path}: {error}")
    return layout


def fill_cells(layout, top):
    """Cells placed in the top cell that hold fill shapes and nothing else, with the GDS layers of their shapes."""
    cells = {}
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.child_cells() or list(cell.each_parent_cell()) != [top.cell_index()]:
            continue
        layers = {layout.get_info(layer) for layer in layout.layer_indexes() if not cell.shapes(layer).is_empty()}
        if layers and all(info.datatype == FILL_DATATYPE for info in layers):
            cells[index] = {info.layer for info in layers}
    return cells


def added_shapes(start, start_top, eco, top, layers):
    """Drawn shapes of the ECO that the start lacks, per GDS layer. Only what differs cell by cell is
    flattened: shapes and placements of the ECO's top cell that the start's lacks, and every placement
    of a lower cell whose own content differs. The start's shapes around them are then taken away."""
    drawn = {(layer, DRAWING_DATATYPE) for layer in layers}
    candidates = {layer: db.Region() for layer in layers}
    placements = []
    changed_cells = set()
    state = {"cell": None, "layer": None}

    def begin_cell(cell_a, cell_b):
        state["cell"] = None if cell_b is None else cell_b.cell_index()

    def begin_layer(info, layer_a, layer_b):
        state["layer"] = (info.layer, info.datatype)

    def polygon(shape, properties):
        if state["layer"] not in drawn:
            return
        if state["cell"] == top.cell_index():
            candidates[state["layer"][0]].insert(shape)
        else:
            changed_cells.add(state["cell"])

    # the callback's instance is valid only during the call, so its cell and placements are copied
    def placement(instance, properties):
        if state["cell"] == top.cell_index():
            placements.append((instance.cell_index, [transformation for transformation in instance.each_cplx_trans()]))
        else:
            changed_cells.add(state["cell"])

    difference = db.LayoutDiff()
    difference.on_begin_cell(begin_cell)
    difference.on_begin_layer(begin_layer)
    difference.on_polygon_in_b_only(polygon)
    difference.on_instance_in_b_only(placement)
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
             | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.NoProperties | db.LayoutDiff.NoTextDetails)
    difference.compare(start_top, top, flags, 0)

    added = {}
    for layer in layers:
        index = eco.find_layer(layer, DRAWING_DATATYPE)
        region = candidates[layer]
        flat = {}
        for cell_index, transformations in placements:
            if cell_index not in flat:
                flat[cell_index] = db.Region(eco.cell(cell_index).begin_shapes_rec(index))
            for transformation in transformations:
                region.insert(flat[cell_index].transformed(transformation))
        if changed_cells:
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_all_cells()
            shapes.select_cells(list(changed_cells))
            region.insert(db.Region(shapes))
        if region.is_empty():
            added[layer] = region
            continue
        # start's shapes near the candidates only, so that the whole die is never flattened
        around = db.Region([polygon.bbox().enlarged(1, 1) for polygon in region.each()]).merged()
        near = db.RecursiveShapeIterator(start, start_top, start.find_layer(layer, DRAWING_DATATYPE), around, False)
        added[layer] = (region - db.Region(near)).merged()
    return added


def distance(square, shape):
    if square.touches(shape):
        return 0.0
    square_edges = list(square.each_edge())
    shape_edges = list(shape.each_edge())
    return min(min(edge.euclidian_distance(point) for point in (other.p1, other.p2))
               for first, second in ((square_edges, shape_edges), (shape_edges, square_edges))
               for edge in first for other in second)


def square_key(array, element):
    return array.cell_index, array.to_s(), element


def squares_to_drop(start, top, fill, added):
    """Fill squares of the start that touch an added shape of their layer or stand nearer to it than the
    layer's space, with their distance to the nearest one (dbu), and the farthest of those per layer."""
    dropped = {}
    farthest = {}
    for name, layer, space, rule in METALS:
        limit = space / start.dbu
        reach = round(limit)
        fill_layer = start.find_layer(layer, FILL_DATATYPE)
        farthest[layer] = None
        if fill_layer is None:
            continue
        near = {}
        for shape in added[layer].each():
            for instance in top.each_overlapping_inst(shape.bbox().enlarged(reach, reach)):
                if layer not in fill.get(instance.cell_index, ()):
                    continue
                array = instance.cell_inst
                squares = list(db.Region(instance.cell.shapes(fill_layer)).each())
                for element, transformation in enumerate(array.each_cplx_trans()):
                    for square in squares:
                        placed = square.transformed(transformation)
                        if not placed.bbox().enlarged(reach, reach).overlaps(shape.bbox()):
                            continue
                        gap = distance(placed, shape)
                        key = square_key(array, element)
                        if gap < limit and gap < near.get(key, limit):
                            near[key] = gap
        farthest[layer] = max(near.values()) if near else None
        dropped.update(near)
    return dropped, farthest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="finished GDS that the ECO started from, with its fill")
    parser.add_argument("eco", help="the ECO's streamed GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("-r", "--report")
    arguments = parser.parse_args()

    start = read(arguments.start)
    eco = read(arguments.eco)
    if abs(start.dbu - eco.dbu) > 1e-12:
        fail("the two layouts have different database units")
    start_top = start.cell(arguments.top)
    eco_top = eco.cell(arguments.top)
    if start_top is None or eco_top is None:
        fail(f"no cell {arguments.top} in both layouts")

    names = {layer: name for name, layer, *_ in METALS}
    names.update({layer: name for name, layer in VIAS})
    for path, layout in (arguments.start, start), (arguments.eco, eco):
        missing = [f"{names[layer]} ({layer}/{DRAWING_DATATYPE})" for layer in names
                   if layout.find_layer(layer, DRAWING_DATATYPE) is None]
        if missing:
            fail(f"can't read {', '.join(missing)} in {path}")
        for index in layout.layer_indexes():
            if layout.get_info(index).datatype == FILL_DATATYPE and not layout.cell(arguments.top).shapes(index).is_empty():
                fail(f"{path} has fill drawn in {arguments.top} itself, not placed as cells")

    start_fill = fill_cells(start, start_top)
    if not start_fill:
        fail(f"{arguments.start} has no fill")
    eco_fill = fill_cells(eco, eco_top)
    for index in eco_fill:
        eco.delete_cell(index)

    added = added_shapes(start, start_top, eco, eco_top, list(names))

    dropped, farthest = squares_to_drop(start, start_top, start_fill, added)
    dbu = start.dbu

    # the start's fill cells and placements, less the dropped squares
    mapped = {}
    for index in start_fill:
        source = start.cell(index)
        if eco.has_cell(source.name):
            fail(f"cell {source.name} of the start's fill is also a cell of the ECO's layout")
        copy = eco.create_cell(source.name)
        for layer in start.layer_indexes():
            if not source.shapes(layer).is_empty():
                copy.shapes(eco.layer(start.get_info(layer))).insert(source.shapes(layer))
        mapped[index] = copy.cell_index()
    kept = {layer: 0 for layer in {layer for layers in start_fill.values() for layer in layers}}
    lost = {layer: 0 for layer in kept}
    for instance in start_top.each_inst():
        if instance.cell_index not in start_fill:
            continue
        array = instance.cell_inst
        layers = start_fill[instance.cell_index]
        members = list(array.each_cplx_trans())
        gone = [element for element in range(len(members)) if square_key(array, element) in dropped]
        for layer in layers:
            kept[layer] += len(members) - len(gone)
            lost[layer] += len(gone)
        if not gone:
            placed = array.dup()
            placed.cell_index = mapped[instance.cell_index]
            eco_top.insert(placed)
            continue
        for element, transformation in enumerate(members):
            if element not in gone:
                eco_top.insert(db.CellInstArray(mapped[instance.cell_index], transformation))

    # no kept square may touch or stand within the rule's space of an added shape
    faults = []
    for name, layer, space, rule in METALS:
        if added[layer].is_empty() or eco.find_layer(layer, FILL_DATATYPE) is None:
            continue
        limit = round(space / dbu)
        around = db.Region([shape.bbox().enlarged(limit, limit) for shape in added[layer].each()]).merged()
        squares = db.RecursiveShapeIterator(eco, eco_top, eco.find_layer(layer, FILL_DATATYPE), around, False)
        squares.unselect_all_cells()
        squares.select_cells(list(mapped.values()))
        near = db.Region(squares)
        under = near.interacting(added[layer]).count()
        close = added[layer].separation_check(near, limit, False, db.Metrics.Euclidian).count()
        if under or close:
            faults.append(f"{name} kept fill squares over an added shape {under}, nearer to one than {space} um "
                          f"({rule}) {close}")

    lines = ["layer gds kept dropped farthest_um added_polygons space_um rule"]
    for name, layer, space, rule in METALS:
        reach = "-" if farthest[layer] is None else f"{farthest[layer] * dbu:.3f}"
        lines.append(f"{name} {layer} {kept.get(layer, 0)} {lost.get(layer, 0)} {reach} {added[layer].count()} "
                     f"{space} {rule}")
    for name, layer in VIAS:
        lines.append(f"{name} {layer} - - - {added[layer].count()} - -")
    for layer in sorted(set(kept) - set(names)):
        lines.append(f"{OTHER_FILL.get(layer, 'layer' + str(layer))} {layer} {kept[layer]} {lost[layer]} - - - -")
    print("\n".join(lines))
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    print(f"keep_metal_fill: {len(eco_fill)} fill cells of the ECO replaced by the start's {len(start_fill)}")
    if faults:
        fail("; ".join(faults))

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    eco.write(arguments.output, options)


if __name__ == "__main__":
    main()
