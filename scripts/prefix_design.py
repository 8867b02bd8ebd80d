#!/usr/bin/env python3
"""Write a design description whose file paths start from another folder.

A design description names its files from the root of the tree it belongs to. Sign-off of a release
whose sources stand in an unpacked tree runs from this project's root, so every path is given the
tree's folder in front.
"""
import argparse
import json
import sys

PATH_LISTS = ("files", "inc", "verilog")
PATHS = ("spec", "model")
BENCH_PATH_LISTS = ("files", "inc", "data")
# a plusarg that names a folder of cases
CASES = "+cases="


def prefixed(paths, folder, where):
    if not isinstance(paths, list):
        sys.exit(f"prefix_design: {where} is not a list")
    out = []
    for path in paths:
        if not isinstance(path, str) or not path or path.startswith("/"):
            sys.exit(f"prefix_design: {where} holds {path!r}, not a path from the tree's root")
        out.append(f"{folder}/{path}")
    return out


def prefixed_one(path, folder, where):
    return prefixed([path], folder, where)[0]


def prefixed_plusargs(text, folder):
    words = []
    for word in text.split():
        if word.startswith(CASES):
            word = CASES + prefixed_one(word[len(CASES):], folder, "a cases plusarg")
        words.append(word)
    return " ".join(words)


def with_cases(run, cases):
    """A run that reads the testbench's default cases folder, relative to where the simulator runs,
    names the folder by plusarg, which is then given the tree's folder in front, and keeps the name
    that sign-off gave it without the plusarg."""
    if isinstance(run, str):
        run = {"name": ",".join(word.lstrip("+") for word in run.split()), "plusargs": run}
    if CASES not in run["plusargs"]:
        run = dict(run, plusargs=f"{run['plusargs']} {CASES}{cases}")
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("folder")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--cases", help="the testbench's default cases folder, given to every run that names none")
    args = parser.parse_args()
    folder = args.folder.rstrip("/")
    with open(args.design) as handle:
        design = json.load(handle)
    if not design.get("files"):
        sys.exit(f"prefix_design: {args.design} names no files")
    for key in PATH_LISTS:
        if key in design:
            design[key] = prefixed(design[key], folder, key)
    for key in PATHS:
        if key in design:
            design[key] = prefixed_one(design[key], folder, key)
    flow = design.get("flow")
    if flow is not None:
        if "config" in flow:
            flow["config"] = prefixed_one(flow["config"], folder, "flow config")
        if "sdc" in flow:
            flow["sdc"] = prefixed(flow["sdc"], folder, "flow sdc")
    bench = design.get("bench")
    if bench is None:
        sys.exit(f"prefix_design: {args.design} has no bench")
    for key in BENCH_PATH_LISTS:
        if key in bench:
            bench[key] = prefixed(bench[key], folder, f"bench {key}")
    runs = []
    for run in bench.get("plusargs", []):
        if args.cases and (isinstance(run, str) or (isinstance(run, dict) and isinstance(run.get("plusargs"), str))):
            run = with_cases(run, args.cases)
        if isinstance(run, str):
            runs.append(prefixed_plusargs(run, folder))
        elif isinstance(run, dict) and isinstance(run.get("plusargs"), str):
            runs.append(dict(run, plusargs=prefixed_plusargs(run["plusargs"], folder)))
        else:
            sys.exit(f"prefix_design: a bench run {run!r} is neither plusargs nor a named run")
    if "plusargs" in bench:
        bench["plusargs"] = runs
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main()
