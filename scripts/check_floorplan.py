#!/usr/bin/env python3
"""Holds a placed layout and the flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import math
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

# the derivative: one tuner, nine macros, and an outline that the pad ring binds, so that its
# synthesized cells and macros filled 52.3% of the core at its freeze, less than the 56% that would size it.
# Both outlines are frozen, so an RTL change inside them moves the starting utilization, which
# utilization.py holds to the figure of the current sources (Floorplan and Frame of the specification).
TOPS = {
    "iboc_chip": {
        "port_sides": PORT_SIDES,
        "macro_orient": MACRO_ORIENT,
        "middle_strip": ("xf0", "xf1", "xf2", "xf3"),
        "strip_between_bands": ("xf0", "xf1", "xf2", "xf3", "state_a_lo", "state_a_up"),
        "utilization": TARGET_UTILIZATION,
        "starting_utilization": 0.573,
    },
    "iboc_single": {
        "port_sides": dict(PORT_SIDES, west="clk rst_n tuner_bclk tuner_a_ws tuner_a_i tuner_a_q"),
        "macro_orient": {
            "state_a_lo": "FS", "state_a_up": "FS",
            "xf0": "FS", "xf1": "FS", "xf3": "FS",
            "cap_a0": "N", "cap_a1": "N", "xf2": "N",
            "twiddle": "W",
        },
        "middle_strip": ("xf0", "xf1", "xf3"),
        "strip_between_bands": ("xf0", "xf1", "xf3"),
        "utilization": 0.523,
        "starting_utilization": 0.532,
        "outline": {"die": 2480.0, "core_x": 420.0, "core_y": 423.36, "core_width": 1639.68, "core_height": 1632.96},
        "absent_ports": "tuner_b_ws tuner_b_i tuner_b_q",
    },
}
# the clock gates that the RTL splits by band, each of whose registers lies on its own side of the
# strip between the bands, so that no gated tree crosses it
SPLIT_GATES = {
    "u_core.u_fft_north_clock_gate.gate": "north",
    "u_core.u_post_north_clock_gate.gate": "north",
    "u_core.u_fft_south_clock_gate.gate": "south",
    "u_core.u_post_south_clock_gate.gate": "south",
}
# pads of 80 um between the corner cells, 320 um deep on each side with the seal ring
PAD_WIDTH = 80.0
RING_DEPTH = 320.0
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
            settings[match.group(1)] = match.group(2).strip("{}").strip('"')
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
    parser.add_argument("--top", default="iboc_chip", choices=sorted(TOPS))
    parser.add_argument("--top-settings", help="the top's own settings, read over the shared ones")
    args = parser.parse_args()

    target = TOPS[args.top]
    settings = read_settings(args.settings)
    if args.top_settings:
        settings.update(read_settings(args.top_settings))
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
    # a held outline takes the starting utilization of the current sources, as make utilization does
    wanted = target.get("starting_utilization", target["utilization"]) if target.get("outline") else target["utilization"]
    if frozen:
        if max(abs(core[2] - core[0] - float(frozen)), abs(core[3] - core[1] - float(frozen))) > float(settings["row_height"]):
            faults.append(f"core is {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, not the frozen {frozen} um")
    elif abs(utilization - wanted) > OUTLINE_TOLERANCE:
        faults.append(f"outline holds the synthesized area at {utilization:.3f}, not {wanted}")
    if abs((die[2] - die[0]) - (die[3] - die[1])) > 0.001:
        faults.append("die is not square")
    outline = target.get("outline")
    if outline:
        placed = {"die": die[2] - die[0], "core_x": core[0] - die[0], "core_y": core[1] - die[1],
                  "core_width": core[2] - core[0], "core_height": core[3] - core[1]}
        for name, value in outline.items():
            if abs(placed[name] - value) > 0.005:
                faults.append(f"outline {name} is {placed[name]:.2f} um, not the frozen {value:.2f} um")
        for name in ("die_side", "core_width", "core_height"):
            held = settings.get(f"frozen_{name}", "")
            value = outline["die" if name == "die_side" else name]
            if not held or abs(float(held) - value) > 0.005:
                faults.append(f"setting frozen_{name} is '{held}', not the frozen {value:.2f} um")

    # the die is the larger of the core at the starting utilization and the pad ring's need
    side_pads = {}
    for component in components:
        match = re.match(r"pad_([a-z]+)_\d+_", component[0])
        if match:
            side_pads[match.group(1)] = side_pads.get(match.group(1), 0) + 1
    ring_die = 2 * RING_DEPTH + PAD_WIDTH * max(side_pads.values(), default=0)
    margin = core[0] - die[0]
    core_die = math.sqrt(synthesized / TARGET_UTILIZATION) + 2 * margin
    if die[2] - die[0] < ring_die:
        faults.append(f"die of {die[2] - die[0]:.0f} um is below the {ring_die:.0f} um that the pad ring needs")
    if not frozen and abs(die[2] - die[0] - max(ring_die, core_die)) > 2 * float(settings["row_height"]):
        faults.append(f"die of {die[2] - die[0]:.0f} um is not the larger of the pad ring's {ring_die:.0f} um "
                      f"and the core's {core_die:.0f} um")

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
    for wrapper, orient in target["macro_orient"].items():
        if wrapper not in macros:
            faults.append(f"macro {wrapper} missing")
        elif macros[wrapper][4] != orient:
            faults.append(f"macro {wrapper} is {macros[wrapper][4]}, not {orient}")
    halo = float(settings["band_halo"])
    if halo < HALO - 1e-6 or halo > TWIDDLE_HALO_MAX:
        faults.append(f"halo {halo} um outside {HALO} to {TWIDDLE_HALO_MAX}")
    boxes = {wrapper: box(component, sizes) for wrapper, component in macros.items()}
    strip_gap = float(settings["strip_gap"])
    for wrapper, (x0, y0, x1, y1) in boxes.items():
        if x0 < core[0] - 1e-6 or y0 < core[1] - 1e-6 or x1 > core[2] + 1e-6 or y1 > core[3] + 1e-6:
            faults.append(f"macro {wrapper} outside the core")
        for other, (u0, v0, u1, v1) in boxes.items():
            if other < wrapper and x0 < u1 and u0 < x1 and y0 < v1 and v0 < y1:
                faults.append(f"macros {wrapper} and {other} overlap")
            elif other < wrapper:
                # the macros' wells reach their edges, and the kit wants 1.8 um of p-well between wells of
                # different nets, so no two macros come closer than the strip gap
                apart = math.hypot(max(u0 - x1, x0 - u1, 0.0), max(v0 - y1, y0 - v1, 0.0))
                if apart < strip_gap - 1e-6:
                    faults.append(f"macros {wrapper} and {other} are {apart:.2f} um apart, below the strip gap of "
                                  f"{strip_gap:.2f} um")
    keepout = halo - 0.01
    for cell in cells:
        cx0, cy0, cx1, cy1 = box(cell, sizes)
        for wrapper, (x0, y0, x1, y1) in boxes.items():
            if cx0 < x1 + keepout and x0 - keepout < cx1 and cy0 < y1 + keepout and y0 - keepout < cy1:
                faults.append(f"cell {cell[0]} inside the halo of {wrapper}")
                break
    xf_end = max((boxes[w][2] for w in target["middle_strip"] if w in boxes), default=core[2])

    # registers of the split clock gates, through the buffers that repair may put on their clock
    strip = [boxes[w] for w in target["strip_between_bands"] if w in boxes]
    strip_bottom = min((b[1] for b in strip), default=core[1])
    strip_top = max((b[3] for b in strip), default=core[3])
    placed = {unescape(c[0]): c for c in components}
    net_of = {member: net for net, members in connections.items() for member in members}
    for gate, side in SPLIT_GATES.items():
        if (gate, "GCLK") not in net_of:
            faults.append(f"no clock gate {gate} in the layout")
            continue
        pending = [net_of[(gate, "GCLK")]]
        wrong = []
        registers = 0
        while pending:
            for inst, pin in connections.get(pending.pop(), []):
                cell = placed.get(inst)
                if cell is None or cell[2] is None:
                    continue
                if re.match(r"sg13g2_buf_", cell[1]) and pin == "A" and (inst, "X") in net_of:
                    pending.append(net_of[(inst, "X")])
                elif pin == "CLK":
                    registers += 1
                    x0, y0, x1, y1 = box(cell, sizes)
                    if (side == "north" and y0 < strip_top - 1e-6) or (side == "south" and y1 > strip_bottom + 1e-6):
                        wrong.append(inst)
        if wrong:
            faults.append(f"{len(wrong)} of {registers} registers of {gate} lie off the {side} side of the strip "
                          f"between the bands, such as {wrong[0]}")
    if core[2] - xf_end < float(settings["east_channel_min"]):
        faults.append(f"east channel of the middle strip is {core[2] - xf_end:.1f} um")

    # pads and port sides
    for port in target.get("absent_ports", "").split():
        if port in pins:
            faults.append(f"port {port} is not a port of {args.top}")
    for side, ports in target["port_sides"].items():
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
