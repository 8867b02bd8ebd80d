#!/usr/bin/env python3
"""Picture of a placed layout: each unit's cells in a colour of its own, and the registers of the clock
gates that the RTL splits by band marked north or south, so that a gated tree across a strip shows."""
import argparse

from def_reader import Design, read_lef
from handoff_pictures import Canvas

SPLIT_GATES = (("u_core.u_fft_north_clock_gate.gate", "north"), ("u_core.u_post_north_clock_gate.gate", "north"),
               ("u_core.u_fft_south_clock_gate.gate", "south"), ("u_core.u_post_south_clock_gate.gate", "south"))
UNITS = (("u_core.u_front_end", 0x1F77B4), ("u_core.u_fft", 0x17BECF), ("u_core.u_postproc", 0xFF7F0E),
         ("u_core.u_port", 0xD62728), ("u_core.u_sequencer", 0x9467BD), ("u_core.u_regs", 0x8C564B),
         ("u_core.u_spi_slave", 0xE377C2), ("u_core.u_mbist", 0xBCBD22), ("u_core.u_tuner_rx", 0x2CA02C))
SIDE_COLOURS = {"north": 0x000080, "south": 0x800000}
# a register of a split gate is drawn this much larger than its cell, to stand out of its unit
MARK = 3.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", default="iboc_chip")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    design = Design(args.layout, read_lef(args.lef))
    pins = design.pin_nets()
    gated = {}
    for gate, side in SPLIT_GATES:
        if (gate, "GCLK") not in pins:
            raise SystemExit(f"units_picture: {args.layout} has no clock gate {gate}")
        gated[pins[(gate, "GCLK")]] = side

    canvas = Canvas()
    left, bottom, right, top = design.die
    frame = canvas.layer(0x000000, solid=False)
    macros = canvas.layer(0xE8E8E8, frame=0x606060)
    canvas.box(frame, left, bottom, right, top)
    layers = {name: canvas.layer(colour) for name, colour in UNITS}
    other = canvas.layer(0xCCCCCC)
    sides = {side: canvas.layer(colour) for side, colour in SIDE_COLOURS.items()}
    ink = canvas.layer(0x000000)

    marked = {"north": 0, "south": 0}
    for inst in design.instances.values():
        kind = inst.master.kind
        width, height = inst.size()
        if kind.startswith("BLOCK") or kind.startswith("PAD"):
            canvas.box(macros, inst.x, inst.y, inst.x + width, inst.y + height)
            continue
        if not kind.startswith("CORE") or inst.master.name.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        side = gated.get(pins.get((inst.name, "CLK")))
        if side:
            marked[side] += 1
            canvas.box(sides[side], inst.x - MARK, inst.y - MARK, inst.x + width + MARK, inst.y + height + MARK)
            continue
        layer = next((layers[name] for name, _ in UNITS if inst.name.startswith(name + ".")), other)
        canvas.box(layer, inst.x, inst.y, inst.x + width, inst.y + height)
    if not marked["north"] or not marked["south"]:
        raise SystemExit(f"units_picture: registers of the split gates not found ({marked})")

    # legend: the units in two rows, then the two sides, then the title
    span = (right - left) / 5
    y = top + 60
    for index, (name, _) in enumerate(UNITS):
        x = left + span * (index % 5)
        row = y + 70 * (index // 5)
        canvas.box(layers[name], x, row - 20, x + 40, row + 20)
        canvas.text(ink, name.split(".")[-1], x + 60, row, 40)
    y += 160
    for index, side in enumerate(("north", "south")):
        x = left + 2 * span * index
        canvas.box(sides[side], x, y - 20, x + 40, y + 20)
        canvas.text(ink, f"{side} gate registers ({marked[side]})", x + 60, y, 40)
    y += 90
    canvas.text(ink, f"{args.top}: units and split-gate registers, placed", left, y, 60)
    canvas.save(args.output, (left - 50, bottom - 50, right + 50, y + 80), args.width)


if __name__ == "__main__":
    main()
