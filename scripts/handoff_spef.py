#!/usr/bin/env python3
"""SPEF of the slow and fast corners from the typical extraction, with every capacitance scaled."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("typical", help="SPEF extracted with the kit's typical rules, in pF")
    parser.add_argument("--scale", nargs=2, action="append", metavar=("OUTPUT", "FACTOR"), required=True,
                        help="write OUTPUT with capacitance multiplied by FACTOR")
    args = parser.parse_args()

    with open(args.typical) as handle:
        text = handle.read()
    unit = re.search(r"^\*C_UNIT 1 PF$", text[:4096], re.M)
    if not unit:
        sys.exit(f"{args.typical}: no '*C_UNIT 1 PF' in its header")

    # the unit scales every ground and coupling capacitance of the file, and resistance stays
    for output, factor in args.scale:
        value = float(factor)
        with open(output, "w") as handle:
            handle.write(text[:unit.start()])
            handle.write(f"*C_UNIT {value:g} PF")
            handle.write(text[unit.end():])
        print(f"{output}: capacitance x {value:g}")


if __name__ == "__main__":
    main()
