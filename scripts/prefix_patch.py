#!/usr/bin/env python3
"""Write a copy of a patch whose file paths start from another folder.

A fault's patch is applied with patch -p1 from the project's root. A release whose sources stand in an
unpacked tree is signed off from this project's root, so each file name of its patches is given the
tree's folder in front, and the copy then patches the release's sources, not this project's.
"""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("folder")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    folder = args.folder.strip("/")
    lines = open(args.patch).read().splitlines(keepends=True)
    out = []
    names = 0
    for line in lines:
        for mark, side in (("--- ", "a/"), ("+++ ", "b/")):
            if line.startswith(mark):
                name = line[len(mark):].split("\t")[0].rstrip("\n")
                if not name.startswith(side):
                    sys.exit(f"prefix_patch: {args.patch}: '{line.rstrip()}' does not name {side}PATH")
                rest = line[len(mark) + len(name):]
                line = f"{mark}{side}{folder}/{name[len(side):]}{rest if rest else chr(10)}"
                names += 1
        out.append(line)
    if names == 0 or names % 2:
        sys.exit(f"prefix_patch: {args.patch} has {names} file names, not pairs")
    with open(args.output, "w") as handle:
        handle.writelines(out)


if __name__ == "__main__":
    main()
