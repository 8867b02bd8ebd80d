#!/usr/bin/env python3
"""Registers behind each clock gate of a placed layout, counted south of, inside and north of each macro strip."""

import argparse
import re
import sys
from collections import Counter, defaultdict

from def_reader import Design, read_lef

GATE = re.compile(r"^sg13g2_(slgcp|lgcp)_")
GATE_OUTPUT = "GCLK"
# cells that pass the clock on from their input A
PASSING = re.compile(r"^sg13g2_(buf|inv|dlygate)")
PASSING_INPUT = "A"
# a synthesized flip-flop keeps its register name and bit, followed by the cell kind after a dollar sign
REGISTER = re.compile(r"^(?P<register>.+?)(?P<bits>(\[\d+\])*)\$_\w+$")


def strips(design, cover, join):
    """Macro strips from south to north as (bottom, top, wrappers)."""
    cells = [(inst.x, inst.x + inst.size()[0]) for inst in design.instances.values()
             if inst.master.kind.startswith("CORE")]
    if not cells:
        sys.exit("gate_clusters: no placed standard cells in the layout")
    core_width = max(right for _, right in cells) - min(left for left, _ in cells)

    # a strip is where macros block at least the given share of the core width; two macro rows
    # placed back to back, closer than the join distance, make one strip

    macros = [inst for inst in design.instances.values() if inst.master.kind == "BLOCK"]
    edges = sorted({edge for inst in macros for edge in (inst.y, inst.y + inst.size()[1])})
    found = []
    for bottom, top in zip(edges, edges[1:]):
        middle = (bottom + top) / 2
        blocked = sum(inst.size()[0] for inst in macros if inst.y <= middle <= inst.y + inst.size()[1])
        if blocked < cover * core_width:
            continue
        if found and bottom - found[-1][1] < join:
            found[-1][1] = top
        else:
            found.append([bottom, top])

    result = []
    for bottom, top in found:
        wrappers = sorted(wrapper(inst.name) for inst in macros
                          if inst.y < top and inst.y + inst.size()[1] > bottom)
        result.append((bottom, top, wrappers))
    return result


def wrapper(name):
    parts = name.replace("\\", "").split(".")
    return parts[-3] if len(parts) >= 3 else name


def register_name(instance):
    name = instance.replace("\\", "")
    match = REGISTER.match(name)
    return match.group("register") if match else None


def gate_sinks(design):
    """{gate instance: [leaf instance]} through buffers, inverters and delay cells."""
    loads = defaultdict(list)
    drivers = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            inst = design.instances.get(instance)
            if inst is None:
                continue
            if pin in inst.master.outputs:
                drivers[instance, pin] = net
            else:
                loads[net].append((instance, pin))

    sinks = {}
    for name, inst in design.instances.items():
        if not GATE.match(inst.master.name):
            continue
        leaves = []
        pending = [drivers.get((name, GATE_OUTPUT))]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in loads[net]:
                master = design.instances[instance].master
                if PASSING.match(master.name) and pin == PASSING_INPUT:
                    for output in master.outputs:
                        pending.append(drivers.get((instance, output)))
                else:
                    leaves.append(instance)
        sinks[name.replace("\\", "")] = leaves
    return sinks


def side(y, bottom, top):
    if y < bottom:
        return 0
    if y > top:
        return 2
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cover", type=float, default=0.5,
                        help="share of the core width that macros must block to make a strip (default 0.5)")
    parser.add_argument("--join", type=float, default=20.0,
                        help="strips closer than this in um are one strip (default 20)")
    parser.add_argument("--share", type=float, default=0.1,
                        help="share of a gate's registers on each side of a strip that makes it cross (default 0.1)")
    parser.add_argument("--registers", action="store_true",
                        help="also list, for every crossing gate, each register's flip-flops by side")
    args = parser.parse_args()

    design = Design(args.def_file, read_lef(args.lef))
    found = strips(design, args.cover, args.join)
    if not found:
        sys.exit("gate_clusters: no macro strip found")
    sinks = gate_sinks(design)
    if not sinks:
        sys.exit("gate_clusters: no clock gate in the layout")

    print("strips from south to north (y in um):")
    for index, (bottom, top, wrappers) in enumerate(found, 1):
        print(f"  {index}: {bottom:8.2f} to {top:8.2f}  {' '.join(wrappers)}")
    print()

    header = f"{'gate':54} {'regs':>5} {'other':>5}"
    for index in range(1, len(found) + 1):
        header += f"  {f'strip {index} S/I/N':>15}"
    print(header + "  crosses")

    crossing = {}
    others = Counter()
    for gate in sorted(sinks):
        leaves = sinks[gate]
        registers = 0
        counts = [[0, 0, 0] for _ in found]
        by_register = defaultdict(lambda: [Counter() for _ in found])
        for leaf in leaves:
            inst = design.instances[leaf]
            y = inst.center()[1]
            register = register_name(leaf)
            if register is None:
                others[inst.master.name] += 1
                continue
            registers += 1
            for index, (bottom, top, _) in enumerate(found):
                where = side(y, bottom, top)
                counts[index][where] += 1
                by_register[register][index][where] += 1
        least = max(1, args.share * registers)
        crosses = [str(index + 1) for index, (south, _, north) in enumerate(counts)
                   if south >= least and north >= least]
        line = f"{gate.removesuffix('.gate'):54} {registers:5d} {len(leaves) - registers:5d}"
        for south, inside, north in counts:
            line += f"  {f'{south}/{inside}/{north}':>15}"
        print(line + "  " + (",".join(crosses) if crosses else "-"))
        if crosses:
            crossing[gate] = (crosses, by_register)

    if others:
        listed = ", ".join(f"{count} {master}" for master, count in sorted(others.items()))
        print(f"\nother clock sinks, without a register name and left out of the sides: {listed}")

    if args.registers:
        for gate, (crosses, by_register) in crossing.items():
            for strip in crosses:
                index = int(strip) - 1
                print(f"\n{gate.removesuffix('.gate')} across strip {strip}: flip-flops south/inside/north")
                for register in sorted(by_register):
                    count = by_register[register][index]
                    print(f"  {register:70} {count[0]:4d} {count[1]:4d} {count[2]:4d}")


if __name__ == "__main__":
    main()
