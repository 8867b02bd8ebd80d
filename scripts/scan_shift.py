#!/usr/bin/env python3
"""Traces every scan chain of a gate-level netlist against its chain file and flushes a pattern through it
in a two-state simulation."""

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


# cells that a scan path may pass through after stitching: repair's buffers and delay cells, and the
# lockup latches
PASS_THROUGH = {"sg13g2_buf_": "A", "sg13g2_dlygate": "A", "sg13g2_inv_": "A", "sg13g2_dllrq_": "D"}
OUTPUTS = ("Q", "X", "Y", "p2c")


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    """{instance: (master, {pin: net})} of a flat gate-level netlist."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", body) if net}
        cells[plain(name)] = (master, pins)
    return cells


def read_order(path):
    """{chain: [flip-flop, ...]} in the order of the chain file."""
    order = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 4 and words[0] == "chain" and words[2] == "flop":
            order.setdefault(int(words[1]), []).append(plain(words[3]))
    return order


def check_order(netlist, chains):
    """Chain order as stitched in the netlist against the chain file: each flip-flop's scan input is
    traced back, through buffers, delay cells and lockup latches, to the flip-flop or scan-in pad
    before it, and each scan-out pad to the last flip-flop. A flush passes a chain whose flip-flops
    are swapped, so this is what finds them."""
    cells = read_netlist(netlist)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin in OUTPUTS:
            if pin in pins:
                drivers[pins[pin]] = name

    def source(net):
        for _ in range(64):
            name = drivers.get(net)
            if name is None:
                return f"net {net}"
            master, pins = cells[name]
            through = next((pin for prefix, pin in PASS_THROUGH.items() if master.startswith(prefix)), None)
            if through is None or through not in pins:
                return name
            net = pins[through]
        return f"a loop at {net}"

    # a netlist with no pad cells at all has its chains on the ports
    padded = any(master.startswith("sg13g2_IOPad") for master, _ in cells.values())
    faults = []
    for chain, flops in read_order(chains).items():
        pads = {kind: [name for name in cells if re.fullmatch(rf"pad_\w+_scan_{kind}_{chain}", name)]
                for kind in ("in", "out")}
        if padded and (len(pads["in"]) != 1 or len(pads["out"]) != 1):
            faults.append(f"chain {chain}: no single scan-in and scan-out pad")
            continue
        expected = (pads["in"] if padded else [f"net scan_in[{chain}]"]) + flops
        wrong = 0
        for position, flop in enumerate(flops):
            found = source(cells[flop][1].get("SCD", "")) if flop in cells else "nothing, not in the netlist"
            if found != expected[position]:
                if wrong < 4:
                    print(f"SCAN ORDER chain {chain} position {position}: {flop} is fed by {found}, "
                          f"not {expected[position]}")
                wrong += 1
        if padded:
            last = source(cells[pads["out"][0]][1].get("c2p", ""))
            if last != flops[-1]:
                print(f"SCAN ORDER chain {chain}: the scan-out pad is fed by {last}, not {flops[-1]}")
                wrong += 1
        else:
            print(f"chain {chain}: no pad cells in the netlist, so the last link is left to the flush")
        print(f"chain {chain}: {len(flops)} flip-flops traced in the netlist, {wrong} out of the chain file's order")
        if wrong:
            faults.append(f"chain {chain} has {wrong} links out of the chain file's order")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--models", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--define", action="append", default=[], help="a macro of the bench, such as the top it drives")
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

    faults += check_order(args.netlist, args.chains)

    # two-state build; every register starts at a random value
    os.makedirs(args.work, exist_ok=True)
    build = os.path.join(args.work, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
               "--x-assign", "unique", "--top-module", "scan_shift_tb", "-j", str(args.threads),
               "--Mdir", build, "-o", "scan_shift", *(f"-D{name}" for name in args.define),
               args.models, args.netlist, args.bench]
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
