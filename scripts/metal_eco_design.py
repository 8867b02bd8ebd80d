#!/usr/bin/env python3
"""Write the design description of a patched copy: every file and data folder that the copy holds is taken from it.

A bench finds its data by a path from the project's root, so a data folder that is taken from the copy is also
named to each run with --data-plusarg NAME=FOLDER (a run then gets +NAME=COPY/FOLDER). Each run keeps the name
that sign-off gives it without that plusarg.
"""

import argparse
import json
import os
import re
import shlex
import sys


def run_name(words):
    """Sign-off's name of a run: its plusargs without the plus, folders left out of values, joined by commas."""
    name = ",".join(re.sub(r"(?<==).*/", "", word[1:]) for word in words) or "default"
    return re.sub(r"[^\w.,=+-]", "_", name)[:100]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("--copy", required=True, help="folder that holds the patched copy, from the project root")
    parser.add_argument("--data-plusarg", action="append", default=[], metavar="NAME=FOLDER",
                        help="the bench reads data FOLDER from the path that +NAME= gives")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)

    def relocate(path):
        copied = os.path.join(arguments.copy, path)
        return copied if os.path.isfile(copied) else path

    def relocate_folder(path):
        copied = os.path.join(arguments.copy, path)
        return copied if os.path.isdir(copied) else path

    bench = design["bench"]
    design["files"] = [relocate(path) for path in design["files"]]
    bench["files"] = [relocate(path) for path in bench["files"]]
    design["spec"] = relocate(design["spec"])
    if design.get("model"):
        design["model"] = relocate(design["model"])
    data = bench.get("data") or []
    bench["data"] = [relocate_folder(path) for path in data]
    moved = sum(path.startswith(arguments.copy) for path in design["files"] + bench["files"])
    if moved == 0:
        sys.exit(f"no file of {arguments.design} lies in {arguments.copy}")

    added = []
    for entry in arguments.data_plusarg:
        name, _, folder = entry.partition("=")
        if folder not in data:
            sys.exit(f"{folder} is not a data folder of the bench in {arguments.design}")
        if not os.path.isdir(os.path.join(arguments.copy, folder)):
            sys.exit(f"the copy {arguments.copy} holds no {folder}")
        added.append(f"+{name}={os.path.join(arguments.copy, folder)}")
    if added:
        runs = []
        for entry in bench.get("plusargs") or [""]:
            if not isinstance(entry, str):
                sys.exit(f"a run of {arguments.design} is not a string of plusargs: {entry!r}")
            words = shlex.split(entry)
            runs.append({"name": run_name(words), "plusargs": " ".join(words + added)})
        bench["plusargs"] = runs

    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main()
