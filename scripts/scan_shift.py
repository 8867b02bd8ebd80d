#!/usr/bin/env python3
"""Flushes a pattern through every scan chain of a gate-level netlist in a two-state simulation."""

import argparse
import os
import re
import subprocess
import sys

CHAINS = 6


def read_chains(path):
    lengths = {}
    flops = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 4 and words[0] == "chain" and words[2] == "length":
            lengths[int(words[1])] = int(words[3])
        elif len(words) >= 4 and words[0] == "chain" and words[2] == "flop":
            flops[int(words[1])] = flops.get(int(words[1]), 0) + 1
        elif words and words[0] == "chain" and words[2] != "lockup":
            raise ValueError(f"{path}: unread line: {line.strip()}")
    return lengths, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--models", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    faults = []
    lengths, flops = read_chains(args.chains)
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"scan shift: FAIL, {args.chains} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    for chain in range(CHAINS):
        if flops.get(chain, 0) != lengths[chain]:
            faults.append(f"chain {chain} lists {flops.get(chain, 0)} flip-flops for a length of {lengths[chain]}")
    # the flip-flop count need not divide by six, so the chains may differ by one
    if max(lengths.values()) - min(lengths.values()) > 1:
        faults.append("chain lengths differ by more than one: " + ", ".join(str(lengths[c]) for c in range(CHAINS)))

    # two-state build; every register starts at a random value
    os.makedirs(args.work, exist_ok=True)
    build = os.path.join(args.work, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
               "--x-assign", "unique", "--top-module", "scan_shift_tb", "-j", str(args.threads),
               "--Mdir", build, "-o", "scan_shift", args.models, args.netlist, args.bench]
    with open(os.path.join(args.work, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"scan shift: FAIL, the simulation did not build (see {log.name})")
    plusargs = [f"+length{c}={lengths[c]}" for c in range(CHAINS)]
    run = subprocess.run([os.path.join(build, "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+7", *plusargs],
                         capture_output=True, text=True, timeout=600)
    with open(os.path.join(args.work, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)

    results = {}
    for line in run.stdout.splitlines():
        if line.startswith("SCAN MISMATCH"):
            print(line)
        match = re.match(r"SCAN chain (\d+) length (\d+) checked (\d+) errors (\d+)", line)
        if match:
            results[int(match.group(1))] = tuple(int(v) for v in match.group(2, 3, 4))
    if run.returncode != 0 or "SCAN DONE" not in run.stdout or sorted(results) != list(range(CHAINS)):
        sys.exit(f"scan shift: FAIL, the simulation did not finish (status {run.returncode})")

    for chain in range(CHAINS):
        length, checked, errors = results[chain]
        print(f"chain {chain}: length {length}, {checked} bits out after {length} shifts, {errors} wrong")
        if errors or checked == 0:
            faults.append(f"chain {chain} delivered {errors} of {checked} bits wrong")
    for fault in faults:
        print(f"fault: {fault}")
    print(f"scan shift: {'FAIL' if faults else 'PASS'} ({os.path.basename(args.netlist)}, {CHAINS} chains)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
