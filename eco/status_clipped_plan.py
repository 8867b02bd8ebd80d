#!/usr/bin/env python3
"""Plan the metal-only edit of STATUS.clipped on a finished netlist.

The nets that the edit taps are found by their function, with bit-parallel random simulation of
their fan-in cones against the RTL's definitions, and the gates are taken from the placed spare
clusters. The plan is a Tcl file that the edit stage applies; a text report goes beside it.
"""

import argparse
import collections
import math
import random
import re
import sys

VECTORS = 32768
MASK = (1 << VECTORS) - 1

WEIGHTING = "u_core.u_postproc.u_weighting."
POSTPROC = "u_core.u_postproc."
REGS = "u_core.u_regs."
SLAVE = "u_core.u_spi_slave."
STATUS_ADDRESS = 0x10
# the new flip-flops' outputs carry the names of the patched RTL's registers, by which equivalence
# pairs them
EVENT_NET = "u_core.u_postproc.clip_event"
FLAG_NET = "u_core.u_regs.clipped_flag"
REACH_UM = 150.0
REPEATER_STEP_UM = 500.0


def read_liberty(path):
    functions = collections.defaultdict(dict)
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell:
            functions[cell][pin] = match.group(1)
    compiled = {}
    for cell, pins in functions.items():
        compiled[cell] = {}
        for pin, function in pins.items():
            # every function of the library is fully bracketed, so the operators map one to one
            expression = function.replace("!", "~").replace("*", " & ").replace("+", " | ")
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", r'v["\1"]', expression)
            compiled[cell][pin] = compile(expression, f"{cell}.{pin}", "eval")
    return compiled


class Netlist:
    def __init__(self, path, functions):
        self.functions = functions
        self.cells = {}
        text = open(path).read()
        pattern = r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);"
        for match in re.finditer(pattern, text, re.S | re.M):
            master, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
            pins = {}
            for pin in re.finditer(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
                pins[pin.group(1)] = pin.group(2).strip()
            self.cells[name] = (master, pins)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def sequential(self, name):
        master = self.master(name)
        return master.startswith("RM_") or any(kind in master for kind in ("dfr", "dll", "dlh", "lgcp"))

    def register(self, prefix):
        found = [name for name in self.cells if name.startswith(prefix + "$")]
        if len(found) != 1:
            sys.exit(f"status_clipped_plan: {len(found)} registers named {prefix}")
        return found[0]

    def pin_net(self, cell, pin):
        return self.cells[cell][1][pin]

    def cone(self, ends):
        order, leaves, seen = [], set(), set()
        stack = [(net, False) for net in ends]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None or self.sequential(source[0]):
                leaves.add(net)
                continue
            stack.append((net, True))
            master, pins = self.cells[source[0]]
            for pin, input_net in pins.items():
                if pin not in self.functions[master]:
                    stack.append((input_net, False))
        return order, leaves

    def simulate(self, order, values):
        for net in order:
            name, output = self.driver[net]
            master, pins = self.cells[name]
            inputs = {pin: values[input_net] for pin, input_net in pins.items() if pin not in self.functions[master]}
            values[net] = eval(self.functions[master][output], {}, {"v": inputs}) & MASK
        return values


def read_def(path):
    places, units = {}, 1000
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if in_components:
            match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units,
                                match.group(5))
    return places


def pack(samples, function):
    value = 0
    for index, sample in enumerate(samples):
        if function(sample):
            value |= 1 << index
    return value


def count(value):
    return bin(value).count("1")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--metric-width", type=int, required=True)
    parser.add_argument("--pin-access", required=True, help="the spare pins' Via1 access, from scripts/spare_pin_access.py")
    parser.add_argument("--avoid", help="spare cells not to take, one a line with its reason")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    functions = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.netlist, functions)
    places = read_def(arguments.def_file)
    report = []
    rng = random.Random(20261223)

    def say(text):
        report.append(text)
        print(text)

    def loads(net):
        return len(netlist.loads[net])

    def where(net):
        name = netlist.driver[net][0] if net in netlist.driver else None
        if name is None or name not in places:
            return None
        return places[name][1], places[name][2]

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # limit decisions of the weighting, from its registers
    limit_high = (1 << (arguments.metric_width - 1)) - 1
    limit_low = -(1 << (arguments.metric_width - 1))
    scaled = [netlist.pin_net(netlist.register(f"{WEIGHTING}scaled[{bit}]"), "Q") for bit in range(50)]
    shift = [netlist.pin_net(netlist.register(f"{WEIGHTING}shift_t[{bit}]"), "Q") for bit in range(5)]
    erase = netlist.pin_net(netlist.register(f"{WEIGHTING}erase_t"), "Q")
    soft_ends = [netlist.pin_net(netlist.register(f"{POSTPROC}sb_din[{bit}]"), "D") for bit in range(16)]
    order, leaves = netlist.cone(soft_ends)

    # values about the limits at every shift, and over the whole register: uniform, powers of two and
    # numbers of every length of either sign, since a decision that is right near the limits can still
    # be wrong far from them
    def register_value():
        amount = rng.randrange(32)
        kind = rng.random()
        if kind < 0.4:
            width = rng.choice([rng.randrange(0, arguments.metric_width - 2), arguments.metric_width - 2,
                                arguments.metric_width - 1, arguments.metric_width - 1, arguments.metric_width,
                                arguments.metric_width, rng.randrange(arguments.metric_width, 36)])
            magnitude = rng.getrandbits(width) if width else 0
            if rng.random() < 0.3:
                magnitude = limit_high - 1 + rng.randrange(3)
            value = -magnitude - (rng.random() < 0.5) if rng.random() < 0.5 else magnitude
            register = (value << amount) | (rng.getrandbits(amount) if amount else 0)
        elif kind < 0.55:
            register = rng.getrandbits(50) - (1 << 49)
        elif kind < 0.7:
            register = rng.choice([1, -1]) * (1 << rng.randrange(50)) + rng.randrange(-2, 3)
        else:
            register = rng.getrandbits(rng.randrange(1, 50))
            register = -register if kind < 0.85 else register
        return max(min(register, (1 << 49) - 1), -(1 << 49)), amount

    samples = []
    for _ in range(VECTORS):
        register, amount = register_value()
        samples.append((register, amount, rng.random() < 0.2))
    values = {net: rng.getrandbits(VECTORS) for net in leaves}
    for bit in range(50):
        values[scaled[bit]] = pack(samples, lambda s, bit=bit: (s[0] >> bit) & 1)
    for bit in range(5):
        values[shift[bit]] = pack(samples, lambda s, bit=bit: (s[1] >> bit) & 1)
    values[erase] = pack(samples, lambda s: s[2])
    netlist.simulate(order, values)
    soft_high = pack(samples, lambda s: not s[2] and (s[0] >> s[1]) > limit_high)
    soft_low = pack(samples, lambda s: not s[2] and (s[0] >> s[1]) < limit_low)
    say(f"weighting: {len(order)} gates between its registers and sb_din, {count(soft_high)} high and "
        f"{count(soft_low)} low limits in {VECTORS} vectors")

    high = [net for net in order if values[net] == soft_high]
    if not high:
        sys.exit("status_clipped_plan: no net holds the soft bit's upper limit decision")
    high_net = min(high, key=loads)
    say(f"tap soft bit above the limit: {high_net} ({loads(high_net)} loads)")
    covers = [net for net in order if values[net] & soft_low == soft_low and values[net] != MASK]
    pairs = [(a, b) for a in covers for b in covers if a < b and values[a] & values[b] == soft_low]
    if not pairs:
        sys.exit("status_clipped_plan: no two nets give the soft bit's lower limit decision")
    low_a, low_b = min(pairs, key=lambda pair: (loads(pair[0]) + loads(pair[1]), pair))
    say(f"tap soft bit below the limit: {low_a} and {low_b} ({loads(low_a)} and {loads(low_b)} loads, "
        f"{len(pairs)} pairs found)")

    # the soft-bit buffer's write strobe, which is the D input of sb_wen, and its inverted copies
    strobe = netlist.pin_net(netlist.register(f"{POSTPROC}sb_wen"), "D")
    control_order, control_leaves = netlist.cone([strobe])
    control_leaves = sorted(control_leaves)
    if len(control_leaves) > 12:
        sys.exit(f"status_clipped_plan: the write strobe depends on {len(control_leaves)} registers")
    combinations = 1 << len(control_leaves)
    exhaustive = (1 << combinations) - 1
    table = {net: sum(((value >> index) & 1) << value for value in range(combinations))
             for index, net in enumerate(control_leaves)}

    def control_value(net, memo):
        if net in memo:
            return memo[net]
        source = netlist.driver.get(net)
        if source is None or netlist.sequential(source[0]):
            memo[net] = None
            return None
        master, pins = netlist.cells[source[0]]
        inputs = {}
        for pin, input_net in pins.items():
            if pin in functions[master]:
                continue
            value = control_value(input_net, memo)
            if value is None:
                memo[net] = None
                return None
            inputs[pin] = value
        memo[net] = eval(functions[master][source[1]], {}, {"v": inputs}) & exhaustive
        return memo[net]

    memo = dict(table)
    strobe_value = control_value(strobe, memo)
    inverted = []
    for net in list(netlist.driver):
        if control_value(net, memo) == (~strobe_value & exhaustive):
            inverted.append(net)

    # the datapath reset of post-processing, and the chip reset of the register file
    datapath_reset = netlist.pin_net(netlist.register(f"{POSTPROC}sb_wen"), "RESET_B")
    chip_reset = netlist.pin_net(netlist.register(f"{REGS}skipped_flag"), "RESET_B")

    def buffered_copies(net):
        copies, pending = [], [net]
        while pending:
            current = pending.pop()
            copies.append(current)
            for cell, pin in netlist.loads[current]:
                master = netlist.master(cell)
                if master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate"):
                    pending.append(netlist.pin_net(cell, "X"))
        return copies

    def tree_of(net):
        root = net
        while root in netlist.driver:
            cell = netlist.driver[root][0]
            master = netlist.master(cell)
            if not (master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate")):
                break
            root = netlist.pin_net(cell, "A")
        return buffered_copies(root)

    # register file: the STATUS write and read decodes, wr_data[5] and the read value of rd_data[5]
    ends = [netlist.pin_net(netlist.register(f"{REGS}{name}"), "D") for name in ("timing_lost_flag", "skipped_flag", "rd_data[4]", "rd_data[5]")]
    north_order, north_leaves = netlist.cone(ends)
    names = {net.lstrip("\\").strip(): net for net in north_leaves}
    north = {net: rng.getrandbits(VECTORS) for net in north_leaves}
    for which in ("wr_addr", "rd_addr"):
        hit = rng.getrandbits(VECTORS) & rng.getrandbits(VECTORS)
        for bit in range(7):
            net = names.get(f"{SLAVE}{which}[{bit}]")
            if net is None:
                sys.exit(f"status_clipped_plan: {SLAVE}{which}[{bit}] does not reach the register file's cone")
            wanted = MASK if (STATUS_ADDRESS >> bit) & 1 else 0
            north[net] = (north[net] & ~hit | wanted & hit) & MASK
    netlist.simulate(north_order, north)

    def leaf(name):
        net = names.get(name)
        if net is None:
            sys.exit(f"status_clipped_plan: {name} does not reach the register file's cone")
        return north[net]

    def address_is_status(which):
        value = MASK
        for bit in range(7):
            operand = leaf(f"{SLAVE}{which}[{bit}]")
            value &= operand if (STATUS_ADDRESS >> bit) & 1 else ~operand & MASK
        return value

    write_strobe = leaf(f"{REGS}u_wr_sync.q") ^ leaf(f"{REGS}wr_toggle_seen")
    read_strobe = leaf(f"{REGS}u_rd_sync.q") ^ leaf(f"{REGS}rd_toggle_seen")
    status_write = write_strobe & address_is_status("wr_addr")
    status_read = address_is_status("rd_addr")
    candidates = north_order + sorted(north_leaves)
    status_write_n = [net for net in candidates if north[net] == ~status_write & MASK]
    status_read_nets = [net for net in candidates if north[net] == status_read]
    if not status_write_n or not status_read_nets:
        sys.exit("status_clipped_plan: no net holds the STATUS write or read decode")
    status_write_n = min(status_write_n, key=loads)
    status_read_net = min(status_read_nets, key=loads)
    read_data = netlist.register(f"{REGS}rd_data[5]")
    read_next = north[netlist.pin_net(read_data, "D")]
    read_held = north[netlist.pin_net(read_data, "Q")]
    read_cone = set(netlist.cone([netlist.pin_net(read_data, "D")])[0])
    strobe_leaves = {names.get(f"{REGS}u_rd_sync.q"), names.get(f"{REGS}rd_toggle_seen")}
    read_values = [net for net in north_order
                   if net in read_cone and count(north[net]) > 0
                   and north[net] & status_read == 0
                   and read_next == (read_strobe & north[net] | ~read_strobe & read_held) & MASK
                   and netlist.cone([net])[1].isdisjoint(strobe_leaves)]
    if len(read_values) != 1:
        sys.exit(f"status_clipped_plan: {len(read_values)} nets hold rd_data[5]'s read value apart from the strobe")
    read_value = read_values[0]
    read_loads = netlist.loads[read_value]
    outside = [cell for cell, pin in read_loads
               if not any(netlist.pin_net(cell, p) in read_cone for p in netlist.cells[cell][1]
                          if p in functions[netlist.master(cell)])]
    if outside:
        sys.exit(f"status_clipped_plan: {read_value} also feeds {' '.join(outside)}, outside rd_data[5]")
    data_bit = netlist.pin_net(netlist.register(f"{SLAVE}wr_data[5]"), "Q")
    say(f"tap STATUS write decode, inverted: {status_write_n} ({loads(status_write_n)} loads)")
    say(f"tap STATUS read decode: {status_read_net} ({loads(status_read_net)} loads)")
    say(f"tap rd_data[5] read value: {read_value}, read by {' '.join(c + '/' + p for c, p in read_loads)}")

    # spare cells that are still free (every input on a tie cell), and input pins that a Via1 can reach
    # with every other wire held where it lies
    reachable = set()
    for line in open(arguments.pin_access):
        words = line.split()
        if len(words) >= 5 and words[4] == "free":
            reachable.add((words[0], words[1]))
    if not reachable:
        sys.exit(f"status_clipped_plan: {arguments.pin_access} lists no reachable spare pin")
    avoided = set()
    if arguments.avoid:
        for line in open(arguments.avoid):
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                if len(words) < 2:
                    sys.exit(f"status_clipped_plan: {words[0]} is avoided without a reason")
                avoided.add(words[0])
    spares = {}
    for name, (master, x, y, orientation) in places.items():
        if not re.fullmatch(r"spare_\d+_\d+", name) or name not in netlist.cells:
            continue
        pins = netlist.cells[name][1]
        tied = all(netlist.master(netlist.driver[net][0]).startswith("sg13g2_tielo")
                   for pin, net in pins.items()
                   if pin not in functions[master] and pin != "CLK" and net in netlist.driver)
        if tied and name not in avoided:
            spares[name] = (master, x, y)
    taken = set()

    def take(master, point, inputs):
        usable = [name for name, (kind, x, y) in spares.items()
                  if kind == master and name not in taken and all((name, pin) in reachable for pin in inputs)]
        if not usable:
            sys.exit(f"status_clipped_plan: no free {master} with pins {' '.join(inputs)} reachable")
        chosen = min(usable, key=lambda name: (distance(spares[name][1:], point), name))
        taken.add(chosen)
        return chosen

    def centroid(nets):
        points = [where(net) for net in nets]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    south_point = centroid([high_net, low_a, low_b])
    north_point = centroid([status_write_n, status_read_net, read_value, data_bit])
    # gates that take taps go near them; the rest of each group near the gate that drives it
    def place(cell):
        return spares[cell][1:]

    south_cells = {"limit": take("sg13g2_a21oi_1", south_point, ["A1", "A2", "B1"])}
    south_cells["event"] = take("sg13g2_nor2_2", place(south_cells["limit"]), ["A", "B"])
    south_cells["flop"] = take("sg13g2_sdfrbpq_1", place(south_cells["event"]), ["D", "RESET_B"])
    north_cells = {
        "write": take("sg13g2_nor2_2", north_point, ["A", "B"]),
        "clear": take("sg13g2_nand2_2", north_point, ["A", "B"]),
        "next_n": take("sg13g2_a21oi_1", north_point, ["A1", "A2", "B1"]),
        "read": take("sg13g2_and2_1", north_point, ["A", "B"]),
        "value": take("sg13g2_xor2_1", north_point, ["A", "B"]),
    }
    north_cells["next"] = take("sg13g2_inv_4", place(north_cells["next_n"]), ["A"])
    north_cells["flop"] = take("sg13g2_sdfrbpq_1", place(north_cells["next"]), ["D", "RESET_B"])
    for side, chosen in (("beside the weighting", south_cells), ("beside the register file", north_cells)):
        say(f"spares {side}: " + " ".join(f"{cell} ({spares[cell][1]:.0f} {spares[cell][2]:.0f})"
                                          for cell in chosen.values()))

    def nearest_copy(copies, point):
        near = [net for net in copies if where(net) and distance(where(net), point) <= REACH_UM]
        if near:
            return min(near, key=lambda net: (loads(net), net))
        return min((net for net in copies if where(net)), key=lambda net: distance(where(net), point))

    strobe_n = nearest_copy(inverted, place(south_cells["event"]))
    data_copy = nearest_copy(buffered_copies(data_bit), place(north_cells["clear"]))
    datapath_copy = nearest_copy(tree_of(datapath_reset), place(south_cells["flop"]))
    chip_copy = nearest_copy(tree_of(chip_reset), place(north_cells["flop"]))
    say(f"tap buffer write strobe, inverted: {strobe_n} ({loads(strobe_n)} loads, {len(inverted)} copies)")
    say(f"tap wr_data[5]: {data_copy}; datapath reset: {datapath_copy}; chip reset: {chip_copy}")

    # repeaters on the one wire between the bands, up the channel beside the transform-bank strip
    sizes = {}
    for path in arguments.macro_lef:
        macro = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    strip = [(x, y, sizes[master]) for name, (master, x, y, o) in places.items()
             if master in sizes and ".xf" in name]
    if not strip:
        sys.exit("status_clipped_plan: no transform-bank macro found")
    strip_right = max(x + (size[1] if o in ("W", "E", "FW", "FE") else size[0])
                      for (x, y, size), o in zip(strip, [places[n][3] for n in places if ".xf" in n
                                                         and places[n][0] in sizes]))
    start, end = place(south_cells["flop"]), place(north_cells["next_n"])
    east = [spares[name][1:] for name in spares if spares[name][1] > strip_right]
    channel_x = min(east, key=lambda p: p[0])[0] if east else strip_right
    waypoints = [start, (channel_x, start[1]), (channel_x, end[1]), end]
    length = sum(distance(a, b) for a, b in zip(waypoints, waypoints[1:]))
    steps = max(0, math.ceil(length / REPEATER_STEP_UM) - 1)
    repeaters = []
    for step in range(1, steps + 1):
        target = step * length / (steps + 1)
        walked = 0.0
        for a, b in zip(waypoints, waypoints[1:]):
            leg = distance(a, b)
            if walked + leg >= target:
                fraction = (target - walked) / leg if leg else 0.0
                point = (a[0] + (b[0] - a[0]) * fraction, a[1] + (b[1] - a[1]) * fraction)
                break
            walked += leg
        repeaters.append(take("sg13g2_buf_4", point, ["A"]))
    say(f"wire between the bands: {length:.0f} um by the channel at x {channel_x:.0f} um, "
        f"repeaters {' '.join(repeaters)}")

    # the plan
    cells = []
    flop_south = south_cells["flop"]
    flop_north = north_cells["flop"]
    cells.append((south_cells["limit"], "sg13g2_a21oi_1",
                  [("A1", low_a), ("A2", low_b), ("B1", high_net), ("Y", "eco_soft_limited_n")]))
    cells.append((south_cells["event"], "sg13g2_nor2_2",
                  [("A", "eco_soft_limited_n"), ("B", strobe_n), ("Y", "eco_clip_event_d")]))
    cells.append((flop_south, "sg13g2_sdfrbpq_1",
                  [("D", "eco_clip_event_d"), ("RESET_B", datapath_copy), ("Q", EVENT_NET)]))
    previous = EVENT_NET
    for index, repeater in enumerate(repeaters, 1):
        cells.append((repeater, "sg13g2_buf_4", [("A", previous), ("X", f"eco_clip_event_{index}")]))
        previous = f"eco_clip_event_{index}"
    cells.append((north_cells["write"], "sg13g2_nor2_2",
                  [("A", status_write_n), ("B", status_write_n), ("Y", "eco_status_write")]))
    cells.append((north_cells["clear"], "sg13g2_nand2_2",
                  [("A", "eco_status_write"), ("B", data_copy), ("Y", "eco_clear_clipped_n")]))
    cells.append((north_cells["next_n"], "sg13g2_a21oi_1",
                  [("A1", FLAG_NET), ("A2", "eco_clear_clipped_n"), ("B1", previous),
                   ("Y", "eco_clipped_next_n")]))
    cells.append((north_cells["next"], "sg13g2_inv_4", [("A", "eco_clipped_next_n"), ("Y", "eco_clipped_next")]))
    cells.append((flop_north, "sg13g2_sdfrbpq_1",
                  [("D", "eco_clipped_next"), ("RESET_B", chip_copy), ("Q", FLAG_NET)]))
    cells.append((north_cells["read"], "sg13g2_and2_1",
                  [("A", status_read_net), ("B", FLAG_NET), ("X", "eco_read_clipped")]))
    cells.append((north_cells["value"], "sg13g2_xor2_1",
                  [("A", read_value), ("B", "eco_read_clipped"), ("X", "eco_read_value")]))
    moves = [(cell, pin, "eco_read_value") for cell, pin in read_loads]

    # every net whose connections change: new nets, tapped nets, the moved pins' old net and tie nets
    touched = set()
    markers = []
    for cell, master, pins in cells:
        for pin, net in pins:
            touched.add(net)
            if net not in netlist.driver and net not in netlist.loads:
                if net not in markers:
                    markers.append(net)
            old = netlist.pin_net(cell, pin) if pin in netlist.cells[cell][1] else None
            if old:
                touched.add(old)
    for cell, pin, net in moves:
        touched.add(netlist.pin_net(cell, pin))
        touched.add(net)
    touched.discard("")

    def quote(net):
        return "{" + net + "}"

    with open(arguments.output, "w") as handle:
        handle.write(f"# generated by eco/status_clipped_plan.py from {arguments.netlist}\n")
        handle.write("set eco_cells {\n")
        for cell, master, pins in cells:
            handle.write(f"  {{{cell} {master} {{{' '.join(pin + ' ' + quote(net) for pin, net in pins)}}}}}\n")
        handle.write("}\nset eco_moves {\n")
        for cell, pin, net in moves:
            handle.write(f"  {{{quote(cell)} {pin} {net}}}\n")
        handle.write("}\nset eco_nets {\n")
        for net in sorted(touched):
            handle.write(f"  {quote(net)}\n")
        handle.write("}\nset eco_markers {" + " ".join(markers) + "}\n")
        handle.write(f"set eco_registers {{{flop_south} {flop_north} {quote(read_data)}}}\n")
        handle.write(f"set eco_spares_used {{{' '.join(cell for cell, master, pins in cells)}}}\n")
    say(f"plan: {len(cells)} spare cells ({len(cells) - 2} gates, 2 flip-flops), {len(moves)} moved pin, "
        f"{len(touched)} nets of the edit")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
