#!/usr/bin/env python3
"""Write the design description of a patched copy: every file that the copy holds is taken from it."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("--copy", required=True, help="folder that holds the patched copy, from the project root")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)

    def relocate(path):
        copied = os.path.join(arguments.copy, path)
        return copied if os.path.isfile(copied) else path

    design["files"] = [relocate(path) for path in design["files"]]
    design["bench"]["files"] = [relocate(path) for path in design["bench"]["files"]]
    design["spec"] = relocate(design["spec"])
    moved = sum(path.startswith(arguments.copy) for path in design["files"] + design["bench"]["files"])
    if moved == 0:
        sys.exit(f"no file of {arguments.design} lies in {arguments.copy}")

    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main()
