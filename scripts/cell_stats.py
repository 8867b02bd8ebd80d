#!/usr/bin/env python3
"""Cell count and area of a synthesized netlist from the synthesis cell report."""

import re
import sys

MACRO = re.compile(r"^RM_IHPSG13_")
PAD = re.compile(r"^sg13g2_(IOPad|Corner|Filler)")
BUFFER = re.compile(r"^sg13g2_(buf_|tiehi|tielo)")


def main(path):
    rows = []
    for line in open(path):
        match = re.match(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if match:
            rows.append((match.group(3), int(match.group(1)), float(match.group(2))))
    if not rows:
        sys.exit(f"{path}: no cell rows")

    def total(select):
        picked = [(count, area) for name, count, area in rows if select(name)]
        return sum(c for c, _ in picked), sum(a for _, a in picked)

    standard = lambda n: n.startswith("sg13g2_") and not PAD.match(n)
    cells = total(standard)
    logic = total(lambda n: standard(n) and not BUFFER.match(n))
    flops = total(lambda n: re.match(r"^sg13g2_s?df", n) is not None)
    macros = total(lambda n: MACRO.match(n) is not None)
    pads = total(lambda n: PAD.match(n) is not None)

    print(f"{'item':<34}{'count':>8}{'area um2':>14}")
    print(f"{'standard cells':<34}{cells[0]:>8}{cells[1]:>14.1f}")
    print(f"{'standard cells without buffers, ties':<34}{logic[0]:>8}{logic[1]:>14.1f}")
    print(f"{'flip-flops':<34}{flops[0]:>8}{flops[1]:>14.1f}")
    print(f"{'memory macros':<34}{macros[0]:>8}{macros[1]:>14.1f}")
    print(f"{'pad ring cells':<34}{pads[0]:>8}{pads[1]:>14.1f}")


if __name__ == "__main__":
    main(sys.argv[1])
