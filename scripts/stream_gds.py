#!/usr/bin/env python3
"""Stream the finished layout to GDS with the cells' own layouts, metal and active fill, and the seal ring."""

import argparse
import sys
import time
from fnmatch import fnmatch

import klayout.db as db

# GDS layers of the kit
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
NWELL = (31, 0)
TRANS = (26, 0)
EDGE_SEAL = (39, 0)
NO_METAL_FILL = (160, 0)
FILL_DATATYPE = 22
NO_FILL_DATATYPE = 23
PIN_DATATYPE = 2
SLIT_DATATYPE = 24

# metal fill: layer, side of the large and the small squares, least space between squares and space
# kept to the layer's own drawing (um), and the global density aimed at; the pitch of the large
# squares follows from the free area
# squares keep to the kit's least fill width of 1.0 um on Metal1 to Metal5 (MnFil.a1)
METAL_FILL = [
    ("Metal1", 8, 3.0, 1.2, 0.6, 0.45, 0.45),
    ("Metal2", 10, 3.0, 1.2, 0.6, 0.45, 0.45),
    ("Metal3", 30, 3.0, 1.2, 0.6, 0.45, 0.45),
    ("Metal4", 50, 3.0, 1.2, 0.6, 0.45, 0.45),
    ("Metal5", 67, 3.0, 1.2, 0.6, 0.45, 0.45),
    ("TopMetal1", 126, 8.0, 5.0, 3.0, 3.5, 0.40),
    ("TopMetal2", 134, 8.0, 5.0, 3.0, 3.5, 0.40),
]
# active and gate poly fill go only where no cell lies, since no device layer may cover a cell:
# large and small boxes as width, height and pitch in x and y (um)
ACTIV_FILL = [(4.0, 4.0, 5.0, 5.0), (1.6, 1.6, 2.6, 2.6)]
GATPOLY_FILL = [(5.0, 3.0, 5.8, 3.8), (2.0, 1.0, 2.8, 1.8)]
# the kit's least space between fill shapes of active (AFil.b) and gate poly (GFil.c)
ACTIV_FILL_SPACE = 0.42
GATPOLY_FILL_SPACE = 0.8
FILL_YIELD = 0.8
TILE_UM = 48.0
# the kit's least global densities of active and gate poly (AFil.g, GFil.g)
ACTIV_LEAST = 0.35
POLY_LEAST = 0.15


def log(message):
    print(f"{time.strftime('%H:%M:%S')} {message}", flush=True)


def read_def(args):
    """Read the DEF with the LEF views, and take every cell's layout from the GDS files."""
    macros = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        macros.append(layout)
    config = db.LEFDEFReaderConfiguration()
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.dbu = 0.001
    config.macro_layouts = macros
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_fills = True
    config.produce_pins = True
    config.produce_lef_pins = False
    config.produce_labels = True
    config.produce_lef_labels = False
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_via_geometry = True
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


def missing_cells(layout, top):
    """Cells placed in the DEF that the GDS files did not supply stay empty: name them."""
    empty = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.bbox().empty() and not cell.name.startswith("VIA"):
            empty.add(cell.name)
    return sorted(empty)


# cells whose insides are not flattened: their outlines are kept free of fill instead
MACRO_CELLS = "RM_IHPSG13_*"
PAD_CELLS = ["sg13g2_IOPad*", "sg13g2_Corner*", "sg13g2_Filler*", "bondpad_*"]
MACRO_LAYERS = {8, 10, 30, 50}


def layer_region(layout, cell, layer, datatype, skip=()):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    shapes = cell.begin_shapes_rec(index)
    for pattern in skip:
        shapes.unselect_cells(pattern)
    return db.Region(shapes)


def layer_area(layout, top, layer):
    """Drawn and fill area of a layer, each cell's merged area times its placements; overlaps between
    cells count twice, which only wires over cells give."""
    areas = {}
    total = 0
    for datatype in (0, FILL_DATATYPE):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        total += db.Region(top.shapes(index)).merged().area()
        for instance in top.each_inst():
            cell = instance.cell_index
            key = (cell, datatype)
            if key not in areas:
                areas[key] = db.Region(layout.cell(cell).begin_shapes_rec(index)).merged().area()
            total += areas[key] * instance.size()
    return total


def merged_area(layout, top, layer, datatype):
    """Area of a layer over the whole die with overlaps counted once, as the kit's density deck counts it."""
    index = layout.find_layer(layer, datatype)
    if index is None:
        return 0
    return db.Region(top.begin_shapes_rec(index)).merged().area()


def fill(layout, top, region, layer, datatype, patterns, name):
    """Fill the region with boxes of each pattern in turn, the later ones in what the earlier left.
    A pattern is the box's width and height and the pitch in x and y (um). Every box lies inside the
    region, and a later box keeps its own pattern's space from the earlier ones."""
    count = 0
    for index, (width, height, pitch_x, pitch_y) in enumerate(patterns):
        cell = layout.create_cell(f"{name}_{index}")
        box = db.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))
        cell.shapes(layout.layer(layer, datatype)).insert(box)
        # the rest keeps the next pattern's space from these boxes
        next_width, next_height, next_x, next_y = patterns[min(index + 1, len(patterns) - 1)]
        space = db.Vector(round((next_x - next_width) / layout.dbu), round((next_y - next_height) / layout.dbu))
        rest = db.Region()
        before = top.child_instances()
        top.fill_region(region, cell.cell_index(), box, db.Vector(round(pitch_x / layout.dbu), 0),
                        db.Vector(0, round(pitch_y / layout.dbu)), None, rest, space)
        count += top.child_instances() - before
        region = rest
    return count


def drop_close(layout, top, layer, datatype, names, least_space):
    """Delete the fill squares that stand closer than least_space to another one. The fill of each
    part of the free region has an origin of its own, so squares in two parts that lie close
    together can come nearer than the pattern's own space. Returns the number deleted."""
    cells = {layout.cell(name).cell_index() for name in names if layout.cell(name) is not None}
    squares = db.Region(top.begin_shapes_rec(layout.layer(layer, datatype)))
    pairs = squares.space_check(round(least_space / layout.dbu))
    doomed = {}
    for pair in pairs.each():
        for inst in top.each_overlapping_inst(pair.bbox().enlarged(1, 1)):
            if inst.cell_index in cells:
                doomed[(inst.cell_index, inst.bbox().p1.x, inst.bbox().p1.y)] = inst
    for inst in doomed.values():
        inst.delete()
    return len(doomed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--seal-ring", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    log("reading the DEF")
    layout = read_def(args)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")
    empty = missing_cells(layout, top)
    if empty:
        sys.exit(f"stream_gds: no layout for {', '.join(empty)}")

    # outlines: every cell keeps active and poly fill off, memories and pads keep metal fill off too
    um = 1.0 / layout.dbu
    outlines = db.Region()
    macro_outlines = db.Region()
    pad_outlines = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        outlines.insert(instance.bbox())
        if fnmatch(name, MACRO_CELLS):
            macro_outlines.insert(instance.bbox())
        elif any(fnmatch(name, pattern) for pattern in PAD_CELLS):
            pad_outlines.insert(instance.bbox())
    outlines.merge()
    skip = [MACRO_CELLS] + PAD_CELLS

    # seal ring around the die, from the kit's generator
    seal = db.Layout()
    seal.read(args.seal_ring)
    ring = layout.create_cell("sealring")
    ring.copy_tree(seal.top_cell())
    top.insert(db.CellInstArray(ring.cell_index(), db.Trans()))
    inside = layer_region(layout, ring, *EDGE_SEAL).holes()
    if inside.is_empty():
        sys.exit("stream_gds: the seal ring encloses nothing")
    inside.merge()

    # metal fill, kept clear of the layer's own wires, pins and slits, and of blocked areas and devices
    devices = layer_region(layout, top, *TRANS, skip) + layer_region(layout, top, *NO_METAL_FILL, skip)
    devices = devices.sized(round(1.0 * um))
    die_area = top.bbox().area()
    for name, layer, side, small, least_space, space, aim in METAL_FILL:
        keep = db.Region()
        for datatype in (0, PIN_DATATYPE, SLIT_DATATYPE):
            keep += layer_region(layout, top, layer, datatype, skip)
        keep += pad_outlines
        if layer in MACRO_LAYERS:
            keep += macro_outlines
        keep = keep.merged().sized(round(space * um))
        keep += layer_region(layout, top, layer, NO_FILL_DATATYPE, skip) + devices
        free = inside - keep
        now = layer_area(layout, top, layer)
        share = (aim * die_area - now) / (FILL_YIELD * free.area()) if free.area() else 0.0
        share = min((side / (side + least_space)) ** 2, max(0.05, share))
        pitch = max(side + least_space, round(side / share ** 0.5 / 0.005) * 0.005)
        patterns = [(side, side, pitch, pitch), (small, small, small + least_space, small + least_space)]
        count = fill(layout, top, free, layer, FILL_DATATYPE, patterns, f"fill_{name}")
        dropped = drop_close(layout, top, layer, FILL_DATATYPE, [f"fill_{name}_{i}" for i in range(len(patterns))],
                             least_space)
        count -= dropped
        if dropped:
            log(f"{name}: {dropped} fill squares closer than {least_space} um to another one taken out")
        log(f"{name}: {100 * now / die_area:.1f} % drawn, squares at a pitch of {pitch:.3f} um in "
            f"{free.area() * layout.dbu ** 2 / 1e6:.3f} mm2 free, {count} fill instances")

    # active and gate poly fill outside the cells, clear of the seal ring's own devices and wells. The
    # tiles of the free area are shared so that both layers end the same distance above their least
    # densities. Abutting cells overlap in active, so the drawn areas are merged over the whole die:
    # summed cell by cell, the derivative's read 1.9 points above the kit's deck, whose 34.89 % then
    # missed the 35 % that the split had aimed past.
    log("filling Activ and GatPoly")
    keep = outlines.sized(round(1.1 * um))
    for layer in (ACTIV, GATPOLY, CONT, TRANS):
        keep += layer_region(layout, ring, *layer).sized(round(1.1 * um))
    nwell = layer_region(layout, ring, *NWELL)
    keep += nwell.sized(round(1.1 * um)) - nwell.sized(round(-1.1 * um))
    free = inside - keep
    activ_now = merged_area(layout, top, *ACTIV)
    poly_now = merged_area(layout, top, *GATPOLY)
    width, height, pitch_x, pitch_y = ACTIV_FILL[0]
    activ_pattern = width * height / (pitch_x * pitch_y) * FILL_YIELD
    width, height, pitch_x, pitch_y = GATPOLY_FILL[0]
    poly_pattern = width * height / (pitch_x * pitch_y) * FILL_YIELD
    poly_area = (activ_now + activ_pattern * free.area() - poly_now - (ACTIV_LEAST - POLY_LEAST) * die_area) \
        / (activ_pattern + poly_pattern)
    poly_share = min(1.0, max(0.0, poly_area / free.area())) if free.area() else 0.0
    log(f"before fill: Activ {100 * activ_now / die_area:.1f} %, GatPoly {100 * poly_now / die_area:.1f} %, "
        f"{free.area() * layout.dbu ** 2 / 1e6:.3f} mm2 free, {100 * poly_share:.0f} % of it for GatPoly")
    tile = round(TILE_UM * um)
    box = free.bbox()
    poly_tiles = db.Region()
    index = 0
    for x in range(box.left, box.right, tile):
        for y in range(box.bottom, box.top, tile):
            if int((index + 1) * poly_share) > int(index * poly_share):
                poly_tiles.insert(db.Box(x, y, x + tile, y + tile))
            index += 1
    poly_free = (free & poly_tiles).sized(round(-0.55 * um))
    count = fill(layout, top, poly_free, GATPOLY[0], FILL_DATATYPE, GATPOLY_FILL, "fill_GatPoly")
    dropped = drop_close(layout, top, GATPOLY[0], FILL_DATATYPE, [f"fill_GatPoly_{i}" for i in range(len(GATPOLY_FILL))],
                         GATPOLY_FILL_SPACE)
    log(f"GatPoly: {count - dropped} fill instances, {dropped} taken out as too close to another one")
    activ_free = (free - poly_tiles).sized(round(-0.55 * um))
    count = fill(layout, top, activ_free, ACTIV[0], FILL_DATATYPE, ACTIV_FILL, "fill_Activ")
    dropped = drop_close(layout, top, ACTIV[0], FILL_DATATYPE, [f"fill_Activ_{i}" for i in range(len(ACTIV_FILL))],
                         ACTIV_FILL_SPACE)
    log(f"Activ: {count - dropped} fill instances, {dropped} taken out as too close to another one")
    for name, layer, now in [("Activ", ACTIV[0], activ_now), ("GatPoly", GATPOLY[0], poly_now)]:
        filled = now + merged_area(layout, top, layer, FILL_DATATYPE)
        log(f"{name}: {100 * filled / die_area:.2f} % of the die, merged")
    for name, layer, *_ in METAL_FILL:
        log(f"{name}: {100 * layer_area(layout, top, layer) / die_area:.1f} % of the die, cells summed one by one")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    # no write date in the library and cell headers, so that the same layout gives the same checksum
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    log(f"wrote {args.output}")


if __name__ == "__main__":
    main()
