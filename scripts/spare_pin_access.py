#!/usr/bin/env python3
"""List, for every input pin of a spare cell, whether a Via1 can land on it clear of other nets' Metal2.

A spare's inputs are joined to their tie cell on Metal1, so the router may have run other nets'
Metal2 over them. A pin that a metal-only change gives a net of its own needs a Via1, and with every
other wire held in place it can only take one where no Metal2 of another net comes within the
spacing rule.
"""

import argparse
import collections
import re

SPACING = 210
STEP = 10
BIN = 5000


def read_vias(path):
    vias = {}
    text = open(path).read()
    for match in re.finditer(r"VIA\s+(\S+)\s+DEFAULT(.*?)END \1", text, re.S | re.I):
        layer = None
        boxes = collections.defaultdict(list)
        for line in match.group(2).split("\n"):
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            if words[:1] == ["RECT"]:
                boxes[layer].append([round(float(value) * 1000) for value in words[1:5]])
        vias[match.group(1)] = boxes
    return vias


def read_cells(path):
    pins, heights = {}, {}
    text = open(path).read()
    for match in re.finditer(r"MACRO (\S+)\n(.*?)\nEND \1\b", text, re.S):
        body = match.group(2)
        heights[match.group(1)] = round(float(re.search(r"SIZE \S+ BY (\S+)", body).group(1)) * 1000)
        for pin in re.finditer(r"PIN (\S+)\n(.*?)END \1\n", body, re.S):
            if "DIRECTION INPUT" not in pin.group(2):
                continue
            rects = [[round(float(value) * 1000) for value in rect.split()]
                     for rect in re.findall(r"RECT ([\d. -]+) ;", pin.group(2))]
            pins[(match.group(1), pin.group(1))] = rects
    return pins, heights


def metal2_shapes(text, vias):
    shapes = collections.defaultdict(list)
    pin_nets = {}
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for entry in re.split(r"\n    - ", section)[1:]:
        name = entry.split()[0]
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+ ROUTED")[0]):
            pin_nets[(instance, pin)] = name
        if "+ ROUTED" not in entry:
            continue
        for segment in re.split(r"\+ ROUTED|\bNEW\b", entry.split("+ ROUTED", 1)[1]):
            words = segment.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            layer, points, index = words[0], [], 1
            while index < len(words):
                if words[index] == "(":
                    end = words.index(")", index)
                    values = words[index + 1:end]
                    if len(values) == 4:
                        if layer == "Metal2":
                            x, y = points[-1]
                            shapes[name].append([x + int(values[0]), y + int(values[1]),
                                                 x + int(values[2]), y + int(values[3])])
                    else:
                        x = points[-1][0] if values[0] == "*" else int(values[0])
                        y = points[-1][1] if values[1] == "*" else int(values[1])
                        points.append((x, y))
                    index = end + 1
                    continue
                if words[index] in vias:
                    x, y = points[-1]
                    for box in vias[words[index]].get("Metal2", []):
                        shapes[name].append([x + box[0], y + box[1], x + box[2], y + box[3]])
                index += 1
            if layer == "Metal2" and len(points) >= 2:
                # a routed segment extends half its width (0.2 um) beyond its points
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    shapes[name].append([min(x1, x2) - 100, min(y1, y2) - 100, max(x1, x2) + 100, max(y1, y2) + 100])
    return shapes, pin_nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--via", default="Via1_YY")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    vias = read_vias(arguments.tech_lef)
    if arguments.via not in vias or "Metal2" not in vias[arguments.via]:
        raise SystemExit(f"spare_pin_access: no via {arguments.via} with Metal2 in {arguments.tech_lef}")
    pins, heights = read_cells(arguments.cell_lef)
    text = open(arguments.def_file).read()
    components = {name: (master, int(x), int(y), orientation) for name, master, x, y, orientation in re.findall(
        r"^    - (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M)}
    shapes, pin_nets = metal2_shapes(text, vias)
    grid = collections.defaultdict(list)
    for net, rects in shapes.items():
        for rect in rects:
            for column in range(rect[0] // BIN, rect[2] // BIN + 1):
                for row in range(rect[1] // BIN, rect[3] // BIN + 1):
                    grid[(column, row)].append((net, rect))
    cut = vias[arguments.via]["Metal2"][0]

    def spot(rects, own):
        for rect in rects:
            for x in range(rect[0] + 95, rect[2] - 95 + 1, STEP):
                for y in range(rect[1] + 95, rect[3] - 95 + 1, STEP):
                    box = [x + cut[0], y + cut[1], x + cut[2], y + cut[3]]
                    near = set()
                    for dx in (-1000, 0, 1000):
                        for dy in (-1000, 0, 1000):
                            near.add(((x + dx) // BIN, (y + dy) // BIN))
                    clear = True
                    for key in near:
                        for net, other in grid[key]:
                            if net == own:
                                continue
                            if (other[0] < box[2] + SPACING and box[0] < other[2] + SPACING
                                    and other[1] < box[3] + SPACING and box[1] < other[3] + SPACING):
                                clear = False
                                break
                        if not clear:
                            break
                    if clear:
                        return x, y
        return None

    blocked = total = 0
    spares = [name for name in components if re.fullmatch(r"spare_\d+_\d+", name)]
    if not spares:
        raise SystemExit(f"spare_pin_access: no spare cell in {arguments.def_file}")
    order = sorted(spares, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    with open(arguments.output, "w") as handle:
        handle.write("spare pin master net via1\n")
        for name in order:
            master, x0, y0, orientation = components[name]
            for (cell, pin), rects in sorted(pins.items()):
                if cell != master:
                    continue
                placed = []
                for rect in rects:
                    if orientation == "N":
                        placed.append([x0 + rect[0], y0 + rect[1], x0 + rect[2], y0 + rect[3]])
                    elif orientation == "FS":
                        height = heights[master]
                        placed.append([x0 + rect[0], y0 + height - rect[3], x0 + rect[2], y0 + height - rect[1]])
                    else:
                        raise SystemExit(f"spare_pin_access: {name} is placed {orientation}, only N and FS are read")
                own = pin_nets.get((name, pin))
                found = spot(placed, own)
                total += 1
                blocked += found is None
                state = "blocked" if found is None else f"free {found[0] / 1000:.3f} {found[1] / 1000:.3f}"
                handle.write(f"{name} {pin} {master} {own} {state}\n")
    print(f"spare_pin_access: {blocked} of {total} spare input pins have no Via1 spot clear of other nets' Metal2")


if __name__ == "__main__":
    main()
