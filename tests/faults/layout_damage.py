#!/usr/bin/env python3
"""Deliberate test bug: damages the final layout of a copied build, for sign-off's faults check.

python3 tests/faults/layout_damage.py KIND BUILD, with BUILD relative to the project's root.
"""

import argparse
import math
import os
import re
import sys

SHIFT_UM = 600.0
CUT_CHAIN = 2
SWAP_CHAIN = 3
SWAP_POSITION = 200


def chain_flops(build, chain):
    flops = []
    for line in open(os.path.join(build, "final", "scan_chains.txt")):
        words = line.split()
        if len(words) >= 4 and words[:3] == ["chain", str(chain), "flop"]:
            flops.append(words[3])
        elif len(words) >= 4 and words[:3] == ["chain", str(chain), "lockup"]:
            flops.append(None)
    return flops


def net_lines(lines):
    """{(instance, pin): line index} of every connection of a net in NETS, on the net's first line or
    on the lines of connections that follow it, before its attributes and wires."""
    found = {}
    inside = False
    connections = False
    for index, line in enumerate(lines):
        text = line.lstrip()
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside and text.startswith("- "):
            connections = True
        elif not (inside and connections and text.startswith("(")):
            connections = False
            continue
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line.split(" + ")[0]):
            found[(instance, pin)] = index
        if " + " in line or line.rstrip().endswith(";"):
            connections = False
    return found


def move_pin(lines, connections, instance, pin, target):
    """Takes a pin off its net and puts it on the net whose first line is lines[target]."""
    token = f" ( {instance} {pin} )"
    source = connections[(instance, pin)]
    if token not in lines[source]:
        sys.exit(f"layout fault: {instance} {pin} is not on the line that the net's connections gave")
    lines[source] = lines[source].replace(token, "", 1)
    name = re.match(r"\s*- (\S+)", lines[target]).group(0)
    lines[target] = lines[target].replace(name, name + token, 1)


def spare_far(lines):
    """The spare cells of the site whose loss leaves a cell farthest from every other spare, moved 600 um
    along x."""
    units = float(next(re.search(r"UNITS DISTANCE MICRONS (\d+)", line).group(1)
                       for line in lines if line.startswith("UNITS DISTANCE")))
    placed = re.compile(r"^(\s*- (\S+) (\S+) \+ PLACED \( )(-?\d+) (-?\d+)( \).*)$")
    sites = {}
    spares = {}
    cells = []
    for index, line in enumerate(lines):
        match = placed.match(line)
        if not match:
            continue
        name, master = match.group(2), match.group(3)
        x, y = int(match.group(4)) / units, int(match.group(5)) / units
        site = re.match(r"spare_(\d+)_", name)
        if site:
            sites.setdefault(site.group(1), []).append(index)
            if not master.startswith("sg13g2_tie"):
                spares.setdefault(site.group(1), []).append((x, y))
        elif re.match(r"sg13g2_[a-z]", master) and not re.match(r"sg13g2_(fill|decap|antenna)", master):
            cells.append((x, y))
    if not spares:
        sys.exit("layout fault: no spare cells in the layout")

    buckets = {}
    for site, points in spares.items():
        for x, y in points:
            buckets.setdefault((int(x // 200), int(y // 200)), []).append((site, x, y))

    def farthest_without(site):
        xs = [x for x, _ in spares[site]]
        ys = [y for _, y in spares[site]]
        worst = 0.0
        for x, y in cells:
            if not (min(xs) - 300 < x < max(xs) + 300 and min(ys) - 300 < y < max(ys) + 300):
                continue
            nearest = math.inf
            for dx in (-2, -1, 0, 1, 2):
                for dy in (-2, -1, 0, 1, 2):
                    for other, sx, sy in buckets.get((int(x // 200) + dx, int(y // 200) + dy), []):
                        if other != site:
                            nearest = min(nearest, math.hypot(sx - x, sy - y))
            worst = max(worst, nearest)
        return worst

    reach = {site: farthest_without(site) for site in spares}
    site = max(reach, key=reach.get)
    centre = sum(x for x, _ in spares[site]) / len(spares[site])
    middle = sum(x for x, _ in cells) / len(cells)
    step = round(SHIFT_UM * units) * (1 if centre < middle else -1)
    for index in sites[site]:
        match = placed.match(lines[index])
        lines[index] = f"{match.group(1)}{int(match.group(4)) + step} {match.group(5)}{match.group(6)}"
    print(f"layout fault: {len(sites[site])} spare cells of site {site} moved {SHIFT_UM:.0f} um, "
          f"which leaves a cell {reach[site]:.0f} um from the other sites")


def decap_low(lines):
    """Every other decap cell becomes a fill cell of its width."""
    decap = re.compile(r"^(\s*- \S+ )sg13g2_decap_(\d+)( .*)$")
    count = 0
    for index, line in enumerate(lines):
        match = decap.match(line)
        if match:
            if count % 2 == 0:
                lines[index] = f"{match.group(1)}sg13g2_fill_{match.group(2)}{match.group(3)}"
            count += 1
    if not count:
        sys.exit("layout fault: no decap cells in the layout")
    print(f"layout fault: {(count + 1) // 2} of {count} decap cells replaced by fill cells")


def scan_cut(lines, build):
    """A scan input in the middle of a chain tied low, which cuts the chain there."""
    flops = [flop for flop in chain_flops(build, CUT_CHAIN) if flop]
    flop = flops[len(flops) // 2]
    connections = net_lines(lines)
    tie = next(index for (instance, pin), index in connections.items() if pin == "L_LO")
    move_pin(lines, connections, flop, "SCD", tie)
    print(f"layout fault: chain {CUT_CHAIN} cut at {flop}, its scan input tied low")


def scan_swap(lines, build):
    """Two neighbouring flip-flops of a chain swapped in the stitching; the chain keeps its length."""
    flops = chain_flops(build, SWAP_CHAIN)
    first, second, after = flops[SWAP_POSITION:SWAP_POSITION + 3]
    if None in (first, second, after):
        sys.exit("layout fault: a lockup latch stands among the flip-flops to swap")
    connections = net_lines(lines)
    into_first = connections[(first, "SCD")]
    into_second = connections[(second, "SCD")]
    into_after = connections[(after, "SCD")]
    move_pin(lines, connections, second, "SCD", into_first)
    move_pin(lines, connections, first, "SCD", into_after)
    move_pin(lines, connections, after, "SCD", into_second)
    print(f"layout fault: chain {SWAP_CHAIN} stitched {second} before {first}")


def gate_test_low(lines):
    """The transform engine's north clock gate with its test enable tied low, so that shift clocks its
    registers only when the gate's functional enable happens to be set."""
    connections = net_lines(lines)
    gate = next((instance for instance, pin in connections if pin == "SCE" and "u_fft_north_clock_gate" in instance), None)
    if gate is None:
        sys.exit("layout fault: no test enable of the transform engine's clock gate in the layout")
    tie = next(index for (instance, pin), index in connections.items() if pin == "L_LO")
    move_pin(lines, connections, gate, "SCE", tie)
    print(f"layout fault: {gate} has its test enable tied low")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["spare_far", "decap_low", "scan_cut", "scan_swap", "gate_test_low"])
    parser.add_argument("build")
    parser.add_argument("--top", default="iboc_chip")
    args = parser.parse_args()
    if os.path.isabs(args.build):
        sys.exit("layout fault: give the build folder relative to the project, so that only a copy is damaged")

    path = os.path.join(args.build, "final", f"{args.top}.def")
    with open(path) as handle:
        lines = handle.read().split("\n")
    if args.kind == "spare_far":
        spare_far(lines)
    elif args.kind == "decap_low":
        decap_low(lines)
    elif args.kind == "scan_cut":
        scan_cut(lines, args.build)
    elif args.kind == "scan_swap":
        scan_swap(lines, args.build)
    else:
        gate_test_low(lines)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
