#!/usr/bin/env python3
"""Resistance and capacitance per layer and per via cut, fitted over the nets of a routed DEF to each of several
SPEF files, with the ratios of each fit to a reference extraction."""

import argparse
import json
import re
import statistics
import sys

import numpy

# a net is counted as a clock net by its DEF use
CLOCK_USE = "CLOCK"


def read_technology(paths):
    """Routing layers {name: width um}, cut layers [name] in stack order, and LEF vias
    {name: (cut layer, cuts, routing layers)}."""
    routing = {}
    cuts = []
    vias = {}
    for path in paths:
        block = None
        with open(path) as handle:
            for line in handle:
                words = line.split("#")[0].replace(";", " ").split()
                if not words:
                    continue
                keyword = words[0].upper()
                if block is None:
                    if keyword in ("PROPERTYDEFINITIONS", "UNITS"):
                        block = (keyword, keyword)
                    elif len(words) > 1 and keyword in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
                        block = (keyword, words[1])
                        kind = None
                        via = [None, 0, set()]
                        current = None
                    continue
                if keyword == "END" and len(words) > 1 and words[1] == block[1]:
                    if block[0] == "VIA" and via[0] is not None:
                        vias[block[1]] = tuple(via)
                    block = None
                    continue
                if block[0] == "LAYER":
                    if keyword == "TYPE":
                        kind = words[1].upper()
                        if kind == "CUT" and block[1] not in cuts:
                            cuts.append(block[1])
                    elif keyword == "WIDTH" and kind == "ROUTING" and block[1] not in routing:
                        routing[block[1]] = float(words[1])
                elif block[0] == "VIA":
                    if keyword == "LAYER":
                        current = words[1]
                        if current in routing:
                            via[2].add(current)
                    elif keyword in ("RECT", "POLYGON") and current in cuts:
                        via[0] = current
                        via[1] += 1
    return routing, cuts, vias


class Net:
    __slots__ = ("use", "length", "vias", "cuts")

    def __init__(self):
        self.use = "SIGNAL"
        self.length = {}
        self.vias = {}
        self.cuts = {}


def read_routing(path, routing, cut_layers, lef_vias):
    """{net: Net} with wire length per routing layer (um), and per cut layer the number of vias and the sum of
    1/cuts, which is what a resistance per cut multiplies."""
    vias = dict(lef_vias)
    nets = {}
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    section = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        if "LAYERS" in words:
            at = words.index("LAYERS")
            count = 1
            if "ROWCOL" in words:
                row = words.index("ROWCOL")
                count = int(words[row + 1]) * int(words[row + 2])
            vias[name] = (words[at + 2], count, {words[at + 1], words[at + 3]})
        else:
            rects = re.findall(r"\+ (?:RECT|POLYGON) (\S+)", entry)
            found = [layer for layer in rects if layer in cut_layers]
            if found:
                vias[name] = (found[0], len(found), {layer for layer in rects if layer in routing})

    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not section:
        raise ValueError(f"{path}: no NETS section")
    for entry in section.group(1).split(";"):
        tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        net = Net()
        nets[tokens[1].replace("\\", "")] = net
        index = 2
        layer = None
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and index + 1 < len(tokens):
                keyword = tokens[index + 1]
                if keyword == "USE":
                    net.use = tokens[index + 2]
                    index += 3
                    continue
                if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    layer = tokens[index + 2]
                    last = None
                    index += 3
                    continue
                layer = None
                index += 2
                continue
            if layer is None:
                index += 1
                continue
            if token == "NEW":
                layer = tokens[index + 1]
                last = None
                index += 2
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else float(values[0]) / scale
                y = last[1] if values[1] == "*" else float(values[1]) / scale
                if last is not None and layer in routing:
                    net.length[layer] = net.length.get(layer, 0.0) + abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
                index = close + 1
            elif token in ("RECT", "VIRTUAL"):
                # patches add metal but no length; a virtual point breaks the path
                close = tokens.index(")", index)
                if token == "VIRTUAL":
                    last = None
                index = close + 1
            elif token in ("MASK", "TAPERRULE", "STYLE"):
                index += 2
            elif token == "TAPER":
                index += 1
            elif token in vias:
                cut, count, ends = vias[token]
                net.vias[cut] = net.vias.get(cut, 0) + 1
                net.cuts[cut] = net.cuts.get(cut, 0.0) + 1.0 / count
                # a path that goes on after a via goes on in the via's other layer
                others = ends - {layer}
                if len(others) == 1:
                    layer = others.pop()
                index += 1
            else:
                raise ValueError(f"{path}: unread routing word '{token}' in net {tokens[1]}")
    return nets


def read_spef(path):
    """{net: (resistance ohm, capacitance fF)}, the capacitance being the D_NET total, couplings included."""
    names = {}
    nets = {}
    c_unit = r_unit = 1.0
    section = None
    net = None
    units = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*"):
                words = line.split()
                head = words[0]
                if head == "*C_UNIT":
                    c_unit = float(words[1]) * units[words[2].upper()]
                elif head == "*R_UNIT":
                    r_unit = float(words[1]) * units[words[2].upper()]
                elif head == "*NAME_MAP":
                    section = "map"
                elif head == "*D_NET":
                    name = words[1]
                    name = names.get(name, name).replace("\\", "")
                    net = [0.0, float(words[2]) * c_unit]
                    nets[name] = net
                    section = None
                elif head == "*RES":
                    section = "res"
                elif head in ("*CONN", "*CAP", "*END", "*PORTS"):
                    section = None
                elif section == "map" and len(words) == 2:
                    names[head] = words[1]
            elif section == "res":
                words = line.split()
                if len(words) == 4:
                    net[0] += float(words[3]) * r_unit
    if not nets:
        raise ValueError(f"{path}: no nets read")
    return nets


def fit(nets, spef, columns, value, selected):
    """Least squares of one SPEF quantity against the routing columns over the selected nets; columns that no
    selected net uses are left out (None)."""
    names = [name for name in selected if name in spef]
    matrix = numpy.array([[column(nets[name]) for column in columns] for name in names])
    target = numpy.array([spef[name][value] for name in names])
    used = matrix.sum(axis=0) > 0
    result = [None] * len(columns)
    if used.any():
        solution = numpy.linalg.lstsq(matrix[:, used], target, rcond=None)[0]
        for index, coefficient in zip(numpy.flatnonzero(used), solution):
            result[index] = float(coefficient)
    return result


def ratio_statistics(spef, reference, names, value):
    pairs = [(spef[name][value], reference[name][value]) for name in names
             if name in spef and name in reference and reference[name][value] > 0 and spef[name][value] > 0]
    if not pairs:
        return None, None, 0
    median = statistics.median(first / second for first, second in pairs)
    total = sum(first for first, _ in pairs) / sum(second for _, second in pairs)
    return median, total, len(pairs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, for layers and vias")
    parser.add_argument("--spef", nargs="+", required=True, help="NAME=FILE, two or more")
    parser.add_argument("--reference", required=True, help="NAME of the SPEF that the others are held to")
    parser.add_argument("--tolerance", type=float, default=0.10, help="largest ratio error by layer, as a share")
    parser.add_argument("--min-length", type=float, default=2000.0, help="um of wire below which a layer is not judged")
    parser.add_argument("--min-vias", type=int, default=200, help="vias below which a cut layer is not judged")
    parser.add_argument("--json", help="fits and ratios written here")
    args = parser.parse_args()

    spef_files = dict(item.split("=", 1) for item in args.spef)
    if len(spef_files) < 2 or args.reference not in spef_files:
        sys.exit("rc correlation: FAIL, give two or more SPEF files, the reference among them")

    try:
        routing, cut_layers, lef_vias = read_technology(args.lef)
        nets = read_routing(args.def_file, routing, cut_layers, lef_vias)
        extractions = {label: read_spef(path) for label, path in spef_files.items()}
    except (OSError, ValueError) as error:
        sys.exit(f"rc correlation: FAIL, {error}")
    if not routing or not nets:
        sys.exit("rc correlation: FAIL, no routing layers or routed nets read")

    routed = {name for name, net in nets.items() if net.length or net.vias}
    layers = [layer for layer in routing if any(layer in nets[name].length for name in routed)]
    cuts = [cut for cut in cut_layers if any(cut in nets[name].vias for name in routed)]
    length_columns = [lambda net, layer=layer: net.length.get(layer, 0.0) for layer in layers]
    cut_columns = [lambda net, cut=cut: net.cuts.get(cut, 0.0) for cut in cuts]
    groups = {"all": routed, "signal": {name for name in routed if nets[name].use != CLOCK_USE},
              "clock": {name for name in routed if nets[name].use == CLOCK_USE}}

    reference = extractions[args.reference]
    common = {name for name in routed if all(name in spef for spef in extractions.values())}
    missing = len(routed) - len(common)
    groups = {group: names & common for group, names in groups.items()}

    usage = {}
    for group, names in groups.items():
        usage[group] = {"length": {layer: sum(nets[name].length.get(layer, 0.0) for name in names) for layer in layers},
                        "vias": {cut: sum(nets[name].vias.get(cut, 0) for name in names) for cut in cuts},
                        "nets": len(names)}

    results = {"def": args.def_file, "reference": args.reference, "spef": spef_files, "layers": layers,
               "cuts": cuts, "usage": usage, "unmatched_nets": missing, "fits": {}, "nets": {}}
    for label, spef in extractions.items():
        results["fits"][label] = {}
        for group, names in groups.items():
            resistance = fit(nets, spef, length_columns + cut_columns, 0, names)
            capacitance = fit(nets, spef, length_columns, 1, names)
            results["fits"][label][group] = {
                "r_per_um": dict(zip(layers, resistance[:len(layers)])),
                "r_per_cut": dict(zip(cuts, resistance[len(layers):])),
                "c_per_um": dict(zip(layers, capacitance))}
        results["nets"][label] = {}
        for group, names in groups.items():
            r_median, r_sum, count = ratio_statistics(spef, reference, names, 0)
            c_median, c_sum, _ = ratio_statistics(spef, reference, names, 1)
            results["nets"][label][group] = {"nets": count, "r_median": r_median, "r_sum": r_sum,
                                             "c_median": c_median, "c_sum": c_sum}

    print(f"{len(common)} routed nets in every SPEF ({len(groups['clock'])} clock nets), {missing} routed nets missing "
          f"from some SPEF; reference {args.reference}")
    print()
    print("routing by layer, all nets")
    print(f"{'layer':10} {'length um':>12} {'clock um':>10}")
    for layer in layers:
        print(f"{layer:10} {usage['all']['length'][layer]:12.0f} {usage['clock']['length'][layer]:10.0f}")
    print(f"{'cut':10} {'vias':>12} {'clock':>10}")
    for cut in cuts:
        print(f"{cut:10} {usage['all']['vias'][cut]:12d} {usage['clock']['vias'][cut]:10d}")

    faults = []
    reference_fits = results["fits"][args.reference]
    for label in extractions:
        fits = results["fits"][label]
        print()
        print(f"{label}: least-squares fit, ratio to {args.reference}")
        print(f"{'layer':10} {'ohm/um':>9} {'ratio':>6} {'fF/um':>8} {'ratio':>6} {'clock fF/um':>11} {'ratio':>6}")
        for layer in layers:
            shown = []
            for group, key in (("all", "r_per_um"), ("all", "c_per_um"), ("clock", "c_per_um")):
                value = fits[group][key][layer]
                base = reference_fits[group][key][layer]
                ratio = value / base if value is not None and base else float("nan")
                shown.append((value if value is not None else float("nan"), ratio))
            print(f"{layer:10} {shown[0][0]:9.4f} {shown[0][1]:6.3f} {shown[1][0]:8.4f} {shown[1][1]:6.3f} "
                  f"{shown[2][0]:11.4f} {shown[2][1]:6.3f}")
            if label != args.reference and usage["all"]["length"][layer] >= args.min_length:
                for kind, ratio in (("resistance", shown[0][1]), ("capacitance", shown[1][1])):
                    if not abs(ratio - 1.0) <= args.tolerance:
                        faults.append(f"{label} {layer} {kind} {ratio:.3f} of {args.reference}")
        print(f"{'cut':10} {'ohm/cut':>9} {'ratio':>6}")
        for cut in cuts:
            value = fits["all"]["r_per_cut"][cut]
            base = reference_fits["all"]["r_per_cut"][cut]
            ratio = value / base if base else float("nan")
            print(f"{cut:10} {value:9.3f} {ratio:6.3f}")
            if label != args.reference and usage["all"]["vias"][cut] >= args.min_vias:
                if not abs(ratio - 1.0) <= args.tolerance:
                    faults.append(f"{label} {cut} resistance {ratio:.3f} of {args.reference}")

    # one value per um for estimates without layers; the vias' resistance is spread over the routed length
    print()
    print(f"per um of routed wire, weighted by the layers that each kind of net uses ({args.reference})")
    print(f"{'nets':7} {'wire ohm/um':>11} {'with vias':>9} {'fF/um':>8}")
    results["wire_rc"] = {}
    for group in ("signal", "clock"):
        lengths = usage[group]["length"]
        fitted = reference_fits[group]
        total = sum(lengths.values())
        wire = sum(lengths[layer] * fitted["r_per_um"][layer] for layer in layers) / total
        cut_sum = {cut: sum(nets[name].cuts.get(cut, 0.0) for name in groups[group]) for cut in cuts}
        vias = sum(cut_sum[cut] * (fitted["r_per_cut"][cut] or 0.0) for cut in cuts) / total
        capacitance = sum(lengths[layer] * fitted["c_per_um"][layer] for layer in layers) / total
        results["wire_rc"][group] = {"r_wire_per_um": wire, "r_per_um": wire + vias, "c_per_um": capacitance}
        print(f"{group:7} {wire:11.4f} {wire + vias:9.4f} {capacitance:8.4f}")

    print()
    print(f"net by net against {args.reference}")
    print(f"{'extraction':14} {'nets':7} {'count':>6} {'R median':>8} {'R sum':>6} {'C median':>8} {'C sum':>6}")
    for label in extractions:
        for group in ("all", "signal", "clock"):
            row = results["nets"][label][group]
            shown = [f"{row[key]:.3f}" if row[key] is not None else "-" for key in ("r_median", "r_sum", "c_median", "c_sum")]
            print(f"{label:14} {group:7} {row['nets']:6d} {shown[0]:>8} {shown[1]:>6} {shown[2]:>8} {shown[3]:>6}")

    if args.json:
        with open(args.json, "w") as handle:
            json.dump(results, handle, indent=1)
    for fault in faults:
        print(f"fault: {fault}")
    print(f"rc correlation: {'FAIL' if faults else 'PASS'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
