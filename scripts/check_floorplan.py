#!/usr/bin/env python3
"""Holds a placed layout and the flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys

PORT_SIDES = {
    "west": "clk rst_n tuner_bclk tuner_a_ws tuner_a_i tuner_a_q tuner_b_ws tuner_b_i tuner_b_q",
    "north": "spi_sclk spi_cs_n spi_mosi test_mode scan_en bist_en spi_miso bist_done bist_fail",
    "east": "sb_clk sb_data[*] sb_valid sb_sym_start",
    "south": "scan_in[*] scan_out[*]",
}
MACRO_ORIENT = {
    "state_b_lo": "FS", "state_b_up": "FS", "softbit_buf": "FS",
    "state_a_lo": "N", "state_a_up": "N",
    "xf0": "FS", "xf1": "FS", "xf2": "FS", "xf3": "FS",
    "cap_a0": "N", "cap_a1": "N", "cap_b0": "N", "cap_b1": "N",
    "twiddle": "W",
}
TARGET_UTILIZATION = 0.56
OUTLINE_TOLERANCE = 0.005
CHAINS = 6
HALO = 20.0
TWIDDLE_HALO_MAX = 30.0
SIGNAL_LAYERS = "Metal1-Metal5"
SIGNAL_LAYER_NAMES = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lefs(paths):
    sizes = {}
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                pin = None
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "OUTPUT"] and macro and pin:
                outputs.setdefault(macro, set()).add(pin)
    return sizes, outputs


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    components = []
    for item in section(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components.append((name, master, int(x) / units, int(y) / units, orient))
        else:
            components.append((item.split()[1], item.split()[2], None, None, None))
    pins = {}
    for item in section(text, "PINS"):
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        name = item.split()[1]
        pins[name] = (int(match.group(1)) / units, int(match.group(2)) / units) if match else None
    nets_text = section_text(text, "NETS")
    routed = set(re.findall(r"(?:ROUTED|NEW) (\w+)", nets_text))
    connections = {}
    for item in nets_text.split(";"):
        item = item.strip()
        if not item.startswith("-"):
            continue
        head = item.split("+", 1)[0]
        name = head.split()[1]
        connections[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return units, die, rows, components, pins, routed, connections


def unescape(name):
    return name.replace("\\", "")


def root_clocks(components, connections, outputs, passing):
    """Net at the root of each cell's CLK pin, traced back through the cells that pass a clock."""
    masters = {unescape(component[0]): component[1] for component in components}
    net_of = {}
    for net, members in connections.items():
        for member in members:
            net_of[member] = net
    roots = {}
    for inst in masters:
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                break
            driver = next((member for member in connections[net]
                           if member[1] in outputs.get(masters.get(member[0]), ())), None)
            through = None
            if driver:
                through = next((pin for pattern, pin in passing if fnmatch.fnmatchcase(masters[driver[0]], pattern)), None)
            if through is None or (driver[0], through) not in net_of:
                break
            net = net_of[(driver[0], through)]
        roots[inst] = net
    return roots


def section_text(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def box(component, sizes):
    name, master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("settings")
    parser.add_argument("chains")
    parser.add_argument("synthesis_stats")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, outputs = read_lefs(args.lef)
    units, die, rows, components, pins, routed, connections = read_def(args.layout)
    faults = []

    # outline
    if float(settings["utilization"]) != TARGET_UTILIZATION:
        faults.append(f"utilization setting {settings['utilization']}, not {TARGET_UTILIZATION}")
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + float(settings["row_height"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    stats = {}
    for line in open(args.synthesis_stats):
        match = re.match(r"^(.+?)\s+(\d+)\s+([\d.]+)$", line.strip())
        if match:
            stats[match.group(1)] = float(match.group(3))
    synthesized = stats["standard cells"] + stats["memory macros"]
    utilization = synthesized / core_area
    frozen = settings.get("frozen_core_side", "")
    if frozen:
        if max(abs(core[2] - core[0] - float(frozen)), abs(core[3] - core[1] - float(frozen))) > float(settings["row_height"]):
            faults.append(f"core is {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, not the frozen {frozen} um")
    elif abs(utilization - TARGET_UTILIZATION) > OUTLINE_TOLERANCE:
        faults.append(f"outline holds the synthesized area at {utilization:.3f}, not {TARGET_UTILIZATION}")
    if abs((die[2] - die[0]) - (die[3] - die[1])) > 0.001:
        faults.append("die is not square")

    # placement and halos
    macros = {}
    cells = []
    for component in components:
        name, master, x, y, orient = component
        if x is None:
            faults.append(f"{name} is not placed")
            continue
        if master.startswith("RM_IHPSG13_"):
            wrapper = re.search(r"\.(\w+)\.g_\w+\.macro$", name)
            macros[wrapper.group(1) if wrapper else name] = component
        elif master.startswith("sg13g2_") and not re.match(r"sg13g2_(IOPad|Corner|Filler)", master):
            cells.append(component)
    for wrapper, orient in MACRO_ORIENT.items():
        if wrapper not in macros:
            faults.append(f"macro {wrapper} missing")
        elif macros[wrapper][4] != orient:
            faults.append(f"macro {wrapper} is {macros[wrapper][4]}, not {orient}")
    halo = float(settings["band_halo"])
    if halo < HALO - 1e-6 or halo > TWIDDLE_HALO_MAX:
        faults.append(f"halo {halo} um outside {HALO} to {TWIDDLE_HALO_MAX}")
    boxes = {wrapper: box(component, sizes) for wrapper, component in macros.items()}
    for wrapper, (x0, y0, x1, y1) in boxes.items():
        if x0 < core[0] - 1e-6 or y0 < core[1] - 1e-6 or x1 > core[2] + 1e-6 or y1 > core[3] + 1e-6:
            faults.append(f"macro {wrapper} outside the core")
        for other, (u0, v0, u1, v1) in boxes.items():
            if other < wrapper and x0 < u1 and u0 < x1 and y0 < v1 and v0 < y1:
                faults.append(f"macros {wrapper} and {other} overlap")
    keepout = halo - 0.01
    for cell in cells:
        cx0, cy0, cx1, cy1 = box(cell, sizes)
        for wrapper, (x0, y0, x1, y1) in boxes.items():
            if cx0 < x1 + keepout and x0 - keepout < cx1 and cy0 < y1 + keepout and y0 - keepout < cy1:
                faults.append(f"cell {cell[0]} inside the halo of {wrapper}")
                break
    xf_end = max(boxes[w][2] for w in ("xf0", "xf1", "xf2", "xf3") if w in boxes) if boxes else core[2]
    if core[2] - xf_end < float(settings["east_channel_min"]):
        faults.append(f"east channel of the middle strip is {core[2] - xf_end:.1f} um")

    # pads and port sides
    for side, ports in PORT_SIDES.items():
        for pattern in ports.split():
            matched = [p for p in pins if fnmatch.fnmatchcase(p, pattern.replace("[", "[[]"))]
            if not matched:
                faults.append(f"port {pattern} missing")
            for port in matched:
                location = pins[port]
                if location is None:
                    faults.append(f"port {port} has no place")
                    continue
                x, y = location
                edges = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
                if min(edges, key=edges.get) != side:
                    faults.append(f"port {port} is not on the {side} side")
    supply = [c for c in components if re.match(r"sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$", c[1])]
    for first in supply:
        for second in supply:
            if first[0] < second[0] and first[4] == second[4]:
                a, b = box(first, sizes), box(second, sizes)
                if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                    faults.append(f"supply pads {first[0]} and {second[0]} abut")

    # scan chains
    lengths = {}
    last = {}
    order = {}
    for line in open(args.chains):
        words = line.split()
        if words[2] == "flop":
            lengths[words[1]] = lengths.get(words[1], 0) + 1
            last[words[1]] = words[3]
        if words[2] in ("flop", "lockup"):
            order.setdefault(words[1], []).append((words[2], unescape(words[3])))
    if len(lengths) != CHAINS or int(settings["scan_chains"]) != CHAINS:
        faults.append(f"{len(lengths)} scan chains, not {CHAINS}")
    if lengths and max(lengths.values()) - min(lengths.values()) > 1:
        faults.append(f"scan chains unbalanced: {sorted(lengths.values())}")
    scan_flops = [c for c in components if re.match(r"sg13g2_sdf", c[1])]
    if sum(lengths.values()) != len(scan_flops):
        faults.append(f"{sum(lengths.values())} flip-flops in chains, {len(scan_flops)} in the layout")
    plain_flops = [c for c in components if re.match(r"sg13g2_df", c[1])]
    if plain_flops:
        faults.append(f"{len(plain_flops)} flip-flops without scan, such as {plain_flops[0][0]}")
    for chain, flop in last.items():
        if fnmatch.fnmatchcase(flop, settings["sync_first_stage"]):
            faults.append(f"chain {chain} ends on the synchronizer stage {flop}")

    # flip-flops behind clock gates, buffers and the test clock muxes share their root's chains, and a
    # lockup latch stands exactly where a chain passes from one root clock to another
    passing = settings.get("clock_passing", "").split()
    if not passing or len(passing) % 2:
        faults.append("no clock_passing setting to trace root clocks by")
    roots = root_clocks(components, connections, outputs, list(zip(passing[0::2], passing[1::2])))
    latches = 0
    unclocked = []
    for chain, items in sorted(order.items()):
        previous = None
        between = 0
        for kind, name in items:
            if kind == "lockup":
                between += 1
                latches += 1
                continue
            root = roots.get(name)
            if root is None:
                unclocked.append(name)
            elif previous and previous[1] is not None:
                if root != previous[1] and not between:
                    faults.append(f"chain {chain} passes from {previous[0]} ({previous[1]}) to {name} ({root}) "
                                  "without a lockup latch")
                if root == previous[1] and between:
                    faults.append(f"chain {chain} has a lockup latch between {previous[0]} and {name}, both on {root}")
            previous = (name, root)
            between = 0
    if unclocked:
        faults.append(f"{len(unclocked)} chain flip-flops have no clock net in the layout, such as {unclocked[0]}")

    # routing layers
    if settings["signal_layers"] != SIGNAL_LAYERS:
        faults.append(f"signal layers {settings['signal_layers']}, not {SIGNAL_LAYERS}")
    if routed - SIGNAL_LAYER_NAMES:
        faults.append(f"signal wires on {sorted(routed - SIGNAL_LAYER_NAMES)}")

    for fault in faults[:50]:
        print(f"FAIL {fault}")
    if len(faults) > 50:
        print(f"FAIL and {len(faults) - 50} more")
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, outline utilization {utilization:.4f}, "
          f"{len(macros)} macros, {len(cells)} cells, chains {sorted(lengths.values())}, {latches} lockup latches")
    members = [name for items in order.values() for kind, name in items if kind == "flop"]
    for root in sorted({roots.get(name) for name in members} - {None}):
        print(f"root clock {root}: {sum(roots.get(name) == root for name in members)} chain flip-flops")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
