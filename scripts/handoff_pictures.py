#!/usr/bin/env python3
"""Pictures of the finished layout for the hand-off: static IR drop, clock trees, global-route overflow,
the bonding diagram and a metal-only ECO's cells and wires, drawn with KLayout."""

import argparse
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

from check_spares import read_used
from def_reader import Design, read_lef

SUPPLY_VOLTS = 1.2
IR_TILE_UM = 20.0
CLOCK_PORTS = ("clk", "tuner_bclk", "spi_sclk")
CLOCK_COLOURS = (0xC0392B, 0x1F77B4, 0x2CA02C)
# the clock input that a tree passes through each kind of cell; a test clock mux is followed at its
# functional input, so that each domain keeps its own colour
CLOCK_INPUTS = {"sg13g2_buf_": "A", "sg13g2_dlygate": "A", "sg13g2_inv_": "A", "sg13g2_slgcp_": "CLK", "sg13g2_mux2_": "A0"}
PAD_COLOURS = {"input": 0x1F77B4, "output": 0xD62728, "core supply": 0x2CA02C, "pad supply": 0x9467BD}
LAYER_COLOURS = {"Metal1": 0x1F77B4, "Metal2": 0x2CA02C, "Metal3": 0x9467BD, "Metal4": 0xFF7F0E, "Metal5": 0x17BECF}
ECO_INSETS = 4
ECO_INSET_UM = 120.0
# dark blue to dark red, for the heat map
SCALE = [(0.0, 0x30123B), (0.25, 0x4686FB), (0.5, 0x1AE4B6), (0.75, 0xFABA39), (1.0, 0x7A0403)]


class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.01
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, colour, solid=True, frame=None):
        number = len(self.styles) + 1
        index = self.layout.layer(number, 0)
        self.styles.append((number, colour, frame if frame is not None else colour, solid))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def line(self, layer, points, width):
        self.top.shapes(layer).insert(db.DPath([db.DPoint(x, y) for x, y in points], width))

    def text(self, layer, string, x, y, size, angle=0, anchor="start"):
        region = self.font.text(string, self.layout.dbu, size / self.font.dheight())
        box = region.bbox()
        shift = {"start": -box.left, "middle": -(box.left + box.right) // 2, "end": -box.right}[anchor]
        region = region.transformed(db.ICplxTrans(1, 0, False, shift, -box.height() // 2))
        place = db.ICplxTrans(1, angle, False, round(x / self.layout.dbu), round(y / self.layout.dbu))
        self.top.shapes(layer).insert(region.transformed(place))

    def save(self, path, area, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, solid in self.styles:
            properties = lay.LayerProperties()
            properties.source = f"{number}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 0 if solid else 1
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        box = db.DBox(*area)
        height = round(width * box.height() / box.width())
        view.save_image_with_options(path, width, height, 0, 1, 0, box, False)


def colour_at(value):
    for (low, start), (high, end) in zip(SCALE, SCALE[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            channels = [round((start >> shift & 255) * (1 - share) + (end >> shift & 255) * share)
                        for shift in (16, 8, 0)]
            return channels[0] << 16 | channels[1] << 8 | channels[2]
    return SCALE[-1][1]


def outline(canvas, design, x=0.0, with_cells=False, hollow=False):
    """Die, macros, pads and optionally the standard cells, shifted by x."""
    left, bottom, right, top = design.die
    frame = canvas.layer(0x000000, solid=False)
    macros = canvas.layer(0x606060, solid=False) if hollow else canvas.layer(0xE8E8E8, frame=0x606060)
    canvas.box(frame, left + x, bottom, right + x, top)
    cells = canvas.layer(0xDDDDDD) if with_cells else None
    for inst in design.instances.values():
        kind = inst.master.kind
        width, height = inst.size()
        if kind.startswith("BLOCK") or kind.startswith("PAD"):
            canvas.box(macros, inst.x + x, inst.y, inst.x + width + x, inst.y + height)
        elif cells is not None and kind.startswith("CORE") and not inst.master.name.startswith(("sg13g2_fill", "sg13g2_decap")):
            canvas.box(cells, inst.x + x, inst.y, inst.x + width + x, inst.y + height)


def legend(canvas, x, y, length, maximum, unit, title):
    ink = canvas.layer(0x000000)
    steps = 64
    for step in range(steps):
        layer = canvas.layer(colour_at((step + 0.5) / steps))
        canvas.box(layer, x + length * step / steps, y, x + length * (step + 1) / steps, y + 60)
    for tick in range(6):
        value = maximum * tick / 5
        canvas.text(ink, f"{value:.1f}", x + length * tick / 5, y - 60, 45, anchor="middle")
    canvas.text(ink, f"{title} ({unit})", x + length + 60, y + 30, 50)


def ir_map(design, path, die_x):
    rows = numpy.genfromtxt(path, delimiter=",", skip_header=1, usecols=(3, 4, 5))
    if rows.ndim != 2 or len(rows) == 0:
        raise ValueError(f"{path}: no voltages")
    return rows


def draw_ir(args):
    design = Design(args.def_file, read_lef(args.lef))
    left, bottom, right, top = design.die
    gap = 300.0
    panels = []
    for offset, (name, path) in enumerate((("VDD", args.vdd), ("VSS", args.vss))):
        rows = ir_map(design, path, 0)
        drop = SUPPLY_VOLTS - rows[:, 2] if name == "VDD" else rows[:, 2]
        panels.append((name, rows, drop * 1000.0, offset * (right - left + gap)))
    maximum = max(drop.max() for _, _, drop, _ in panels)

    canvas = Canvas()
    bins = [canvas.layer(colour_at((index + 0.5) / 32)) for index in range(32)]
    ink = canvas.layer(0x000000)
    for name, rows, drop, x in panels:
        columns = int((right - left) / IR_TILE_UM) + 1
        tiles = numpy.full(columns * columns, -1.0)
        index = (((rows[:, 0] - left) // IR_TILE_UM) * columns + (rows[:, 1] - bottom) // IR_TILE_UM).astype(int)
        numpy.maximum.at(tiles, index, drop)
        for tile in numpy.nonzero(tiles >= 0)[0]:
            column, row = divmod(tile, columns)
            layer = bins[min(31, int(32 * tiles[tile] / maximum))]
            canvas.box(layer, left + x + column * IR_TILE_UM, bottom + row * IR_TILE_UM,
                       left + x + (column + 1) * IR_TILE_UM, bottom + (row + 1) * IR_TILE_UM)
        worst = int(numpy.argmax(drop))
        wx, wy = rows[worst, 0] + x, rows[worst, 1]
        canvas.line(ink, [(wx - 60, wy), (wx + 60, wy)], 12)
        canvas.line(ink, [(wx, wy - 60), (wx, wy + 60)], 12)
        label = "drop" if name == "VDD" else "rise"
        canvas.text(ink, f"{name} {label}, worst {drop[worst]:.2f} millivolts at ({rows[worst, 0]:.0f}, {wy:.0f}) um",
                    left + x, top + 90, 60)
        outline(canvas, design, x, hollow=True)
    canvas.text(ink, args.title, left, top + 230, 70)
    legend(canvas, left, bottom - 250, 2 * (right - left) + gap - 1400, maximum, "millivolts", "static drop")
    canvas.save(args.output, (left - 100, bottom - 400, 2 * right + gap + 100, top + 350), args.width)
    print(f"{args.output}: worst VDD drop {panels[0][2].max():.2f} mV, VSS rise {panels[1][2].max():.2f} mV")


def clock_trees(design):
    pin_nets = design.pin_nets()
    outputs = {}
    for (instance, pin), net in pin_nets.items():
        inst = design.instances.get(instance)
        if inst is not None and pin in inst.master.outputs:
            outputs.setdefault(instance, []).append(net)
    trees = {}
    for port in CLOCK_PORTS:
        pads = [name for name in design.instances if re.match(rf"^pad_[a-z]+_\d+_{port}$", name)]
        if len(pads) != 1:
            raise ValueError(f"{len(pads)} input pads for {port}")
        pending = [pin_nets[(pads[0], "p2c")]]
        nets = []
        while pending:
            net = pending.pop()
            nets.append(net)
            for instance, pin in design.nets[net]:
                inst = design.instances.get(instance)
                if inst is None or pin in inst.master.outputs:
                    continue
                cell = inst.master.name
                if any(cell.startswith(prefix) and pin == follow for prefix, follow in CLOCK_INPUTS.items()):
                    pending.extend(outputs.get(instance, []))
        trees[port] = nets
    return trees


def draw_clocks(args):
    design = Design(args.def_file, read_lef(args.lef))
    left, bottom, right, top = design.die
    canvas = Canvas()
    outline(canvas, design, with_cells=True)
    ink = canvas.layer(0x000000)
    trees = clock_trees(design)
    line = top + 90
    for port, colour in reversed(list(zip(CLOCK_PORTS, CLOCK_COLOURS))):
        wires = canvas.layer(colour)
        drivers = canvas.layer(colour)
        sinks = 0
        for net in trees[port]:
            source = None
            targets = []
            for instance, pin in design.nets[net]:
                inst = design.instances.get(instance)
                if inst is None:
                    continue
                if pin in inst.master.outputs:
                    source = inst.center()
                else:
                    targets.append(inst.center())
            if source is None:
                raise ValueError(f"clock net {net} has no driver")
            for target in targets:
                canvas.line(wires, [source, target], 3.0)
            sinks += len(targets)
            canvas.box(drivers, source[0] - 6, source[1] - 6, source[0] + 6, source[1] + 6)
        canvas.box(wires, left + 30, line - 20, left + 110, line + 20)
        canvas.text(ink, f"{port}: {len(trees[port])} nets, {sinks} loads", left + 140, line, 55)
        print(f"clock tree {port}: {len(trees[port])} nets, {sinks} loads")
        line += 90
    # clock gates drawn over the trees, each with a frame around the registers that it drives
    gates = [inst for inst in design.instances.values() if inst.master.name.startswith("sg13g2_slgcp_")]
    marks = canvas.layer(0xFFB000)
    frames = canvas.layer(0xFFB000, solid=False, frame=0xFFB000)
    outputs = {}
    for (instance, pin), net in design.pin_nets().items():
        inst = design.instances.get(instance)
        if inst is not None and pin in inst.master.outputs:
            outputs.setdefault(instance, []).append(net)
    for gate in gates:
        x, y = gate.center()
        canvas.box(marks, x - 25, y - 25, x + 25, y + 25)
        points = []
        pending = list(outputs.get(gate.name, []))
        while pending:
            net = pending.pop()
            for instance, pin in design.nets[net]:
                inst = design.instances.get(instance)
                if inst is None or pin in inst.master.outputs:
                    continue
                if inst.master.name.startswith(("sg13g2_buf_", "sg13g2_inv_")):
                    pending.extend(outputs.get(instance, []))
                else:
                    points.append(inst.center())
        if len(points) > 1:
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            canvas.box(frames, min(xs), min(ys), max(xs), max(ys))
    canvas.box(marks, left + 30, line - 20, left + 110, line + 20)
    canvas.text(ink, f"clock gates: {len(gates)}, each framed with the registers that it drives", left + 140, line, 55)
    print(f"clock gates: {len(gates)}")
    line += 90
    canvas.text(ink, args.title, left, line + 40, 70)
    canvas.save(args.output, (left - 50, bottom - 50, right + 50, line + 140), args.width)


def congestion_spots(path):
    spots = []
    text = open(path).read()
    for entry in text.split("violation type:")[1:]:
        found = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                          entry, re.S)
        if not found:
            raise ValueError(f"{path}: unread entry: {entry[:80]}")
        capacity, usage, over = (int(value) for value in found.group(1, 2, 3))
        x0, y0, x1, y1 = (float(value) for value in found.group(4, 5, 6, 7))
        spots.append(((x0 + x1) / 2, (y0 + y1) / 2, over, entry.split()[0]))
    return spots


def draw_congestion(args):
    design = Design(args.def_file, read_lef(args.lef))
    left, bottom, right, top = design.die
    canvas = Canvas()
    outline(canvas, design, with_cells=True)
    ink = canvas.layer(0x000000)
    line = top + 90
    for path, colour in reversed(list(zip(args.reports, (0xFF7F0E, 0xD62728)))):
        spots = congestion_spots(path)
        marks = canvas.layer(colour)
        for x, y, over, direction in spots:
            size = 15.0 + 10.0 * over
            canvas.box(marks, x - size, y - size, x + size, y + size)
        name = path.rsplit("/", 1)[-1].split("_")[0]
        canvas.box(marks, left + 40, line - 20, left + 80, line + 20)
        canvas.text(ink, f"{name} global route: {len(spots)} gcells over by {sum(spot[2] for spot in spots)} tracks",
                    left + 140, line, 55)
        print(f"{path}: {len(spots)} gcell edges over capacity")
        line += 90
    canvas.text(ink, args.title, left, line + 40, 70)
    canvas.save(args.output, (left - 50, bottom - 50, right + 50, line + 140), args.width)


def draw_bonding(args):
    design = Design(args.def_file, read_lef(args.lef))
    left, bottom, right, top = design.die
    with open(args.pads) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    canvas = Canvas()
    outline(canvas, design)
    ink = canvas.layer(0x000000)
    wires = canvas.layer(0x808080)
    layers = {direction: canvas.layer(colour) for direction, colour in PAD_COLOURS.items()}
    half = 35.0
    reach = 120.0
    for row in rows:
        x, y = float(row["x_um"]), float(row["y_um"])
        canvas.box(layers[row["direction"]], x - half, y - half, x + half, y + half)
        label = f"{row['bond']} {row['net']}"
        if row["side"] == "west":
            canvas.line(wires, [(x, y), (left - reach, y)], 6)
            canvas.text(ink, label, left - reach - 20, y, 42, anchor="end")
        elif row["side"] == "east":
            canvas.line(wires, [(x, y), (right + reach, y)], 6)
            canvas.text(ink, label, right + reach + 20, y, 42)
        elif row["side"] == "north":
            canvas.line(wires, [(x, y), (x, top + reach)], 6)
            canvas.text(ink, label, x, top + reach + 20, 42, angle=90)
        else:
            canvas.line(wires, [(x, y), (x, bottom - reach)], 6)
            canvas.text(ink, label, x, bottom - reach - 20, 42, angle=90, anchor="end")
    margin = 750.0
    key = bottom - margin + 60
    for direction, layer in layers.items():
        count = sum(1 for row in rows if row["direction"] == direction)
        canvas.box(layer, left, key - 25, left + 50, key + 25)
        canvas.text(ink, f"{direction} ({count})", left + 80, key, 50)
        left += 800
    canvas.text(ink, args.title, design.die[0], top + margin - 60, 70)
    canvas.save(args.output, (design.die[0] - margin, bottom - margin, right + margin, top + margin), args.width)
    print(f"{args.output}: {len(rows)} pads")


def net_wires(path, names):
    """Routed segments of the named nets, as (layer, points) in um, from the NETS section of a DEF."""
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no NETS")
    wires = {}
    for entry in section.group(1).split(";"):
        words = entry.split(None, 2)
        if len(words) < 2 or words[0] != "-" or words[1].replace("\\", "") not in names:
            continue
        segments = []
        for piece in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            if "RECT" in piece:
                continue
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece):
                points.append((points[-1][0] if x == "*" else float(x) / scale,
                               points[-1][1] if y == "*" else float(y) / scale))
            if len(points) > 1:
                segments.append((piece.split()[0], points))
        wires[words[1].replace("\\", "")] = segments
    return wires


def clip(start, end, box):
    """The part of a Manhattan segment inside a box, or None."""
    x0, y0, x1, y1 = box
    (ax, ay), (bx, by) = start, end
    if ay == by and y0 <= ay <= y1:
        low, high = max(min(ax, bx), x0), min(max(ax, bx), x1)
        return ((low, ay), (high, ay)) if low <= high else None
    if ax == bx and x0 <= ax <= x1:
        low, high = max(min(ay, by), y0), min(max(ay, by), y1)
        return ((ax, low), (ax, high)) if low <= high else None
    return None


def draw_eco(args):
    design = Design(args.def_file, read_lef(args.lef))
    left, bottom, right, top = design.die
    used = read_used(args.used)
    missing = [name for name in used if name not in design.instances]
    if missing:
        raise ValueError(f"spare cells of the plan missing from the layout: {' '.join(missing)}")
    with open(args.nets) as handle:
        names = {word.strip("{}").replace("\\", "") for word in handle.read().split()}
    wires = net_wires(args.def_file, names)
    unrouted = sorted(names - set(wires))
    if unrouted:
        raise ValueError(f"nets of the edit missing from the layout: {' '.join(unrouted[:5])}")
    attached = set()
    for net in names:
        attached.update(instance for instance, _ in design.nets.get(net, []) if instance in design.instances)
    attached -= set(used)
    length = sum(abs(x1 - x0) + abs(y1 - y0) for segments in wires.values() for _, points in segments
                 for (x0, y0), (x1, y1) in zip(points, points[1:]))

    # insets on the clusters with the most spare cells in use, in a column beside the die
    clusters = {}
    for name in used:
        clusters.setdefault(name.rsplit("_", 1)[0], []).append(design.instances[name].center())
    chosen = sorted(clusters, key=lambda cluster: (-len(clusters[cluster]), cluster))[:ECO_INSETS]
    gap = 150.0
    side = (top - bottom - gap * (len(chosen) - 1)) / len(chosen)
    column = right + 2 * gap

    canvas = Canvas()
    outline(canvas, design, with_cells=True)
    ink = canvas.layer(0x000000)
    frames = canvas.layer(0x000000, solid=False)
    grey = canvas.layer(0xDDDDDD, frame=0xAAAAAA)
    orange = canvas.layer(0xF5A623)
    red = canvas.layer(0xD62728)
    layers = {layer: canvas.layer(colour) for layer, colour in LAYER_COLOURS.items()}

    for segments in wires.values():
        for layer, points in segments:
            canvas.line(layers.get(layer, ink), points, 8.0)
    for name in used:
        x, y = design.instances[name].center()
        canvas.box(red, x - 15, y - 15, x + 15, y + 15)

    for index, cluster in enumerate(chosen):
        xs = [x for x, _ in clusters[cluster]]
        ys = [y for _, y in clusters[cluster]]
        half = max(ECO_INSET_UM, max(xs) - min(xs) + 20, max(ys) - min(ys) + 20) / 2
        cx, cy = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
        x0, y0, x1, y1 = cx - half, cy - half, cx + half, cy + half
        zoom = side / (2 * half)
        ox, oy = column, top - (index + 1) * side - index * gap

        def place(x, y):
            return ox + (x - x0) * zoom, oy + (y - y0) * zoom

        canvas.box(frames, x0, y0, x1, y1)
        canvas.text(ink, str(index + 1), x1 + 15, y1, 45)
        for inst in design.instances.values():
            if not inst.master.kind.startswith("CORE") or inst.master.name.startswith("sg13g2_fill"):
                continue
            width, height = inst.size()
            if inst.x + width < x0 or inst.x > x1 or inst.y + height < y0 or inst.y > y1:
                continue
            layer = red if inst.name in used else orange if inst.name in attached else grey
            (px0, py0), (px1, py1) = place(max(inst.x, x0), max(inst.y, y0)), \
                place(min(inst.x + width, x1), min(inst.y + height, y1))
            canvas.box(layer, px0, py0, px1, py1)
        for segments in wires.values():
            for layer, points in segments:
                for start, end in zip(points, points[1:]):
                    inside = clip(start, end, (x0, y0, x1, y1))
                    if inside:
                        canvas.line(layers.get(layer, ink), [place(*point) for point in inside], 0.4 * zoom)
        canvas.box(frames, ox, oy, ox + side, oy + side)
        in_use = sum(1 for name in used if name.rsplit("_", 1)[0] == cluster)
        canvas.text(ink, f"{index + 1} {cluster}: {in_use} in use", ox, oy + side + 35, 40)

    line = top + 90
    canvas.box(red, left, line - 20, left + 40, line + 20)
    canvas.text(ink, f"{len(used)} spare cells in use", left + 70, line, 50)
    canvas.box(orange, left + 900, line - 20, left + 940, line + 20)
    canvas.text(ink, "cells on the edit's nets", left + 970, line, 50)
    canvas.text(ink, f"{len(wires)} nets, {length:.0f} um of wire", left + 2000, line, 50)
    line += 90
    x = left
    for layer, index in layers.items():
        canvas.box(index, x, line - 20, x + 40, line + 20)
        canvas.text(ink, layer, x + 70, line, 50)
        x += 400
    canvas.text(ink, args.title, left, line + 130, 70)
    canvas.save(args.output, (left - 50, bottom - 50, column + side + 50, line + 230), args.width)
    print(f"{args.output}: {len(used)} spare cells in use, {len(wires)} nets, {length:.0f} um of wire")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("picture", choices=("ir", "clocks", "congestion", "bonding", "eco"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--vdd", help="sign-off's voltages of VDD, for ir")
    parser.add_argument("--vss", help="sign-off's voltages of VSS, for ir")
    parser.add_argument("--reports", nargs="+", help="the router's congestion reports, for congestion")
    parser.add_argument("--pads", help="the pad list, for bonding")
    parser.add_argument("--used", help="the metal-only ECO's plan, whose spare cells in use are marked, for eco")
    parser.add_argument("--nets", help="the nets of the ECO's edit, for eco")
    parser.add_argument("--title", default="")
    parser.add_argument("--top", default="iboc_chip", help="the design's name, for the title")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    titles = {
        "ir": f"{args.top}: static IR drop of the memory test, sign-off's map",
        "clocks": f"{args.top}: clock trees, each driver to its loads",
        "congestion": f"{args.top}: global-route overflow in the route stage",
        "bonding": f"{args.top}: bond pads in bonding order",
        "eco": f"{args.top}: the metal-only ECO's spare cells and wires",
    }
    args.title = args.title or titles[args.picture]
    {"ir": draw_ir, "clocks": draw_clocks, "congestion": draw_congestion, "bonding": draw_bonding,
     "eco": draw_eco}[args.picture](args)


if __name__ == "__main__":
    sys.exit(main())
