#!/usr/bin/env python3
"""Plan the metal-only edit by which STATUS.clipped also counts branch B's soft bits and the branch sums.

The nets that the edit taps are found by their function, with bit-parallel random simulation of their
fan-in cones against the RTL's definitions, and only nets whose wires lie on Metal1 to Metal3 are taken.
With --taps the planner writes the tapped nets' drivers for a timing run and stops; given that run's
arrival times it takes the spare cluster with the best estimated slack to clip_event, writes the plan as
a Tcl file for the edit stage, and checks the edited netlist's clip_event input against the RTL's
definition by simulation.
"""

import argparse
import collections
import random
import re
import sys

VECTORS = 32768
MASK = (1 << VECTORS) - 1

POSTPROC = "u_core.u_postproc."
WEIGHTING = POSTPROC + "u_weighting."
MEMORY_OUTPUT = "u_core.softbit_buf.dout"
EVENT = POSTPROC + "clip_event"
# the new flip-flops' outputs carry the names of the patched RTL's registers, by which equivalence
# pairs them
STEP_NETS = (POSTPROC + "sum_step_delay[0]", POSTPROC + "sum_step_delay[1]")
SOUTH_GATE = "u_core.u_post_south_clock_gate.gate"
LOW_LAYERS = {"Metal1", "Metal2", "Metal3"}
# estimate of a new stage at the slow corner: cell delay and wire delay per um of Manhattan length
STAGE_NS = 0.25
WIRE_NS_PER_UM = 0.0012
REACH_UM = 150.0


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
            sys.exit(f"clipped_branches_plan: {len(found)} registers named {prefix}")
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
    """Placed components, and the routed layers and length of every net."""
    places, wiring, units = {}, {}, 1000
    section = None
    net = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS"):
            section = "components"
            continue
        if line.startswith("NETS"):
            section = "nets"
            continue
        if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            section = None
            continue
        if section == "components":
            match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units,
                                match.group(5))
        elif section == "nets":
            words = line.split()
            if words[:1] == ["-"]:
                net = words[1].replace("\\", "")
                wiring[net] = collections.Counter()
            if net is None:
                continue
            match = re.search(r"(?:ROUTED|NEW|FIXED)\s+(\w+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)", line)
            if match:
                points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", match.group(2))
                length, last = 0, None
                for x, y in points:
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    if last is not None:
                        length += abs(x - last[0]) + abs(y - last[1])
                    last = (x, y)
                wiring[net][match.group(1)] += length / units
                via = re.search(r"\)\s+(Via\w+)", line)
                if via:
                    wiring[net][via.group(1)] += 0
    return places, wiring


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
    parser.add_argument("--metric-width", type=int, required=True)
    parser.add_argument("--pin-access", required=True, help="the spare pins' Via1 access, from scripts/spare_pin_access.py")
    parser.add_argument("--spares", required=True, help="the spare list with each flip-flop's clock, handoff/spare_cells.csv")
    parser.add_argument("--taps", help="write the tapped nets' drivers here for the timing run, and stop")
    parser.add_argument("--arrivals", help="the timing run's arrival times at the taps and required time at clip_event")
    parser.add_argument("--avoid", help="spare cells not to take, one a line with its reason")
    parser.add_argument("-o", "--output")
    parser.add_argument("--report")
    arguments = parser.parse_args()
    if not arguments.taps and not (arguments.arrivals and arguments.output and arguments.report):
        sys.exit("clipped_branches_plan: give --taps, or --arrivals with -o and --report")

    functions = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.netlist, functions)
    places, wiring = read_def(arguments.def_file)
    report = []
    rng = random.Random(20261223)

    def say(text):
        report.append(text)
        print(text)

    def loads(net):
        return len(netlist.loads[net])

    def plain(net):
        return net.lstrip("\\").strip()

    def layers(net):
        return wiring.get(plain(net), collections.Counter())

    def low(net):
        used = {layer for layer in layers(net) if layer.startswith("Metal") or layer.startswith("Top")}
        return used <= LOW_LAYERS

    def describe(net):
        wires = layers(net)
        metal = " ".join(f"{layer} {length:.0f}" for layer, length in sorted(wires.items())
                         if layer.startswith("Metal") or layer.startswith("Top"))
        return f"{plain(net)} ({loads(net)} loads; {metal or 'no wire'} um)"

    def where_cell(name):
        return places[name][1], places[name][2]

    def where(net):
        name = netlist.driver[net][0] if net in netlist.driver else None
        if name is None or name not in places:
            return None
        return where_cell(name)

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # values about the limits at every shift and over the whole register: uniform, powers of two and
    # numbers of every length of either sign, since a decision that is right near the limits can still
    # be wrong far from them; the buffer's word is drawn about the sum's limits and over its whole range
    limit_high = (1 << (arguments.metric_width - 1)) - 1
    limit_low = -(1 << (arguments.metric_width - 1))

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

    def soft_of(register, amount, erased):
        return 0 if erased else max(min(register >> amount, limit_high), limit_low)

    samples = []
    for _ in range(VECTORS):
        register, amount = register_value()
        erased = rng.random() < 0.2
        soft = soft_of(register, amount, erased)
        kind = rng.random()
        if kind < 0.5:
            target = rng.choice([limit_high, limit_high + 1, limit_low, limit_low - 1]) + rng.randrange(-3, 4)
            other = target - soft
        elif kind < 0.8:
            other = rng.randrange(limit_low, limit_high + 1)
        else:
            other = rng.randrange(-32768, 32768)
        samples.append((register, amount, erased, max(min(other, 32767), -32768)))

    scaled = [netlist.pin_net(netlist.register(f"{WEIGHTING}scaled[{bit}]"), "Q") for bit in range(50)]
    shift = [netlist.pin_net(netlist.register(f"{WEIGHTING}shift_t[{bit}]"), "Q") for bit in range(5)]
    erase = netlist.pin_net(netlist.register(f"{WEIGHTING}erase_t"), "Q")
    other_bits = [netlist.pin_net(netlist.register(f"{MEMORY_OUTPUT}[{bit}]"), "Q") for bit in range(16)]
    event_register = netlist.register(EVENT)
    event_d = netlist.pin_net(event_register, "D")
    sum_ends = [netlist.pin_net(netlist.register(f"{POSTPROC}bin_word[{bit}]"), "D") for bit in range(32)]
    order, leaves = netlist.cone(sum_ends + [event_d])

    def data_values(order, leaves):
        values = {net: rng.getrandbits(VECTORS) for net in leaves}
        for bit in range(50):
            values[scaled[bit]] = pack(samples, lambda s, bit=bit: (s[0] >> bit) & 1)
        for bit in range(5):
            values[shift[bit]] = pack(samples, lambda s, bit=bit: (s[1] >> bit) & 1)
        values[erase] = pack(samples, lambda s: s[2])
        for bit in range(16):
            values[other_bits[bit]] = pack(samples, lambda s, bit=bit: ((s[3] & 0xFFFF) >> bit) & 1)
        return netlist.simulate(order, values)

    values = data_values(order, leaves)
    shifted = [s[0] >> s[1] for s in samples]
    sums = [s[3] + soft_of(*s[:3]) for s in samples]
    not_erased = pack(samples, lambda s: not s[2])
    decisions = {
        "soft above": pack(range(VECTORS), lambda i: shifted[i] > limit_high),
        "soft below": pack(range(VECTORS), lambda i: shifted[i] < limit_low),
        "sum above": pack(range(VECTORS), lambda i: sums[i] > limit_high),
        "sum below": pack(range(VECTORS), lambda i: sums[i] < limit_low),
    }
    say(f"weighting and branch sum: {len(order)} gates between the registers and sb_din, bin_word and "
        f"clip_event, {VECTORS} vectors")

    # each decision as one net of either polarity, with or without the erasure; the last gate masks
    # erased subcarriers, so either form serves
    taps = {}
    for name, wanted in decisions.items():
        found = []
        for form, value in (("", wanted), (" of a subcarrier not erased", wanted & not_erased)):
            for polarity, target in (("", value), ("inverted ", ~value & MASK)):
                for net in order:
                    if values[net] == target:
                        found.append((polarity.strip() or "true", form, net))
        if not found:
            sys.exit(f"clipped_branches_plan: no net holds the {name} decision")
        for polarity, form, net in found:
            say(f"  {name}{form}, {polarity}: {describe(net)}{'' if low(net) else ', upper layers'}")
        usable = [entry for entry in found if low(entry[2])]
        if not usable:
            sys.exit(f"clipped_branches_plan: every net of the {name} decision has wire above Metal3")
        taps[name] = usable
    # the gates below take soft above and below inverted and the sum decisions as the netlist has
    # them most often; other polarities would need other gates
    wanted_polarity = {"soft above": "inverted", "soft below": "inverted", "sum above": "true",
                       "sum below": "inverted"}
    chosen = {}
    for name, polarity in wanted_polarity.items():
        usable = [entry for entry in taps[name] if entry[0] == polarity]
        if not usable:
            sys.exit(f"clipped_branches_plan: no {polarity} net of the {name} decision on Metal1 to Metal3")
        chosen[name] = min(usable, key=lambda entry: (sum(layers(entry[2]).values()), loads(entry[2]), entry[2]))[2]
        say(f"tap {name}, {polarity}: {describe(chosen[name])}")

    # the soft-bit buffer's write strobe (the D input of sb_wen) and its inverted copies, exhaustively
    strobe = netlist.pin_net(netlist.register(f"{POSTPROC}sb_wen"), "D")
    control_order, control_leaves = netlist.cone([strobe])
    control_leaves = sorted(control_leaves)
    if len(control_leaves) > 12:
        sys.exit(f"clipped_branches_plan: the write strobe depends on {len(control_leaves)} registers")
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
    inverted = sorted(net for net in netlist.driver if control_value(net, memo) == (~strobe_value & exhaustive))
    for net in inverted:
        say(f"  write strobe, inverted: {describe(net)}{'' if low(net) else ', upper layers'}")
    inverted = [net for net in inverted if low(net)]
    if not inverted:
        sys.exit("clipped_branches_plan: no inverted copy of the write strobe on Metal1 to Metal3")

    # the read enable of the soft-bit buffer, whose register starts branch B's step
    read_enable = netlist.pin_net(netlist.register(f"{POSTPROC}sb_ren"), "Q")
    say(f"tap soft-bit buffer read enable: {describe(read_enable)}")
    if not low(read_enable):
        sys.exit("clipped_branches_plan: the read enable's net has wire above Metal3")

    # the datapath reset of post-processing, every buffered copy on Metal1 to Metal3
    datapath_reset = netlist.pin_net(netlist.register(f"{POSTPROC}sb_wen"), "RESET_B")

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

    root = datapath_reset
    while root in netlist.driver:
        cell = netlist.driver[root][0]
        master = netlist.master(cell)
        if not (master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate")):
            break
        root = netlist.pin_net(cell, "A")
    resets = [net for net in buffered_copies(root) if low(net) and where(net)]

    # the gate in front of clip_event, whose four AND inputs the edit moves to the new logic; its
    # erasure input and its output net stay as they are, since both carry upper-layer wire
    event_gate = netlist.driver[event_d][0]
    if netlist.master(event_gate) != "sg13g2_a221oi_1":
        sys.exit(f"clipped_branches_plan: clip_event is driven by a {netlist.master(event_gate)}, not an a221oi")
    gate_pins = netlist.cells[event_gate][1]
    if gate_pins["C1"] != erase:
        sys.exit("clipped_branches_plan: the gate in front of clip_event does not take erase_t on C1")
    say(f"gate in front of clip_event: {event_gate} at {where_cell(event_gate)}; output {describe(event_d)}; "
        f"erase_t {describe(erase)}")
    moved_nets = {pin: gate_pins[pin] for pin in ("A1", "A2", "B1", "B2")}
    for pin, net in moved_nets.items():
        say(f"  {pin} leaves {describe(net)}")
        if not low(net):
            sys.exit(f"clipped_branches_plan: {net} on {pin} has wire above Metal3")

    if arguments.taps:
        with open(arguments.taps, "w") as handle:
            for name in ("soft above", "soft below", "sum above", "sum below"):
                net = chosen[name]
                cell, pin = netlist.driver[net]
                handle.write(f"{name.replace(' ', '_')} {cell}/{pin}\n")
            for net in inverted:
                cell, pin = netlist.driver[net]
                handle.write(f"strobe_inverted {cell}/{pin}\n")
            cell, pin = netlist.driver[read_enable]
            handle.write(f"read_enable {cell}/{pin}\n")
            handle.write(f"event {event_register}/D\n")
        return

    # arrival times at the taps and the required time at clip_event, at the slow corner
    arrival = {}
    required = None
    for line in open(arguments.arrivals):
        words = line.split()
        if len(words) == 3 and words[0] == "arrival":
            arrival[words[1]] = float(words[2])
        elif len(words) == 3 and words[0] == "required":
            required = float(words[2])
    if required is None:
        sys.exit(f"clipped_branches_plan: {arguments.arrivals} gives no required time at clip_event")

    def arrival_of(net):
        cell, pin = netlist.driver[net]
        key = f"{cell}/{pin}"
        if key not in arrival:
            sys.exit(f"clipped_branches_plan: {arguments.arrivals} has no arrival at {key}")
        return arrival[key]

    # spare cells that are still free, with input pins that a Via1 can reach with every other wire held
    reachable = set()
    for line in open(arguments.pin_access):
        words = line.split()
        if len(words) >= 5 and words[4] == "free":
            reachable.add((words[0], words[1]))
    if not reachable:
        sys.exit(f"clipped_branches_plan: {arguments.pin_access} lists no reachable spare pin")
    avoided = set()
    if arguments.avoid:
        for line in open(arguments.avoid):
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                if len(words) < 2:
                    sys.exit(f"clipped_branches_plan: {words[0]} is avoided without a reason")
                avoided.add(words[0])
    clocks = {}
    for line in open(arguments.spares):
        fields = line.strip().split(",")
        if len(fields) >= 8 and fields[0].startswith("spare_"):
            clocks[fields[0]] = fields[7]
    spares = collections.defaultdict(dict)
    for name, (master, x, y, orientation) in places.items():
        match = re.fullmatch(r"spare_(\d+)_\d+", name)
        if not match or name not in netlist.cells or name in avoided:
            continue
        pins = netlist.cells[name][1]
        tied = all(netlist.master(netlist.driver[net][0]).startswith("sg13g2_tielo")
                   for pin, net in pins.items()
                   if pin not in functions[master] and pin != "CLK" and net in netlist.driver)
        if tied:
            spares[int(match.group(1))][name] = (master, x, y)

    gate_inputs = {"sg13g2_and2_1": ["A", "B"], "sg13g2_nand2_2": ["A", "B"], "sg13g2_a21oi_1": ["A1", "A2", "B1"],
                   "sg13g2_nor2_2": ["A", "B"], "sg13g2_inv_4": ["A"], "sg13g2_mux2_1": ["A0", "A1", "S"]}
    flop_inputs = ["D", "RESET_B"]

    def usable(name, master, inputs):
        return all((name, pin) in reachable for pin in inputs)

    def pick_gates(cluster):
        picked = {}
        for master, inputs in gate_inputs.items():
            names = sorted(name for name, entry in spares[cluster].items()
                           if entry[0] == master and usable(name, master, inputs))
            if not names:
                return None
            picked[master] = names[0]
        return picked

    south_flops = sorted((name for cluster in spares for name, entry in spares[cluster].items()
                          if entry[0] == "sg13g2_sdfrbpq_1" and clocks.get(name) == SOUTH_GATE
                          and usable(name, entry[0], flop_inputs)),
                         key=lambda name: name)
    if len(south_flops) < 2:
        sys.exit("clipped_branches_plan: fewer than two free flip-flops on the post-processing south gate")

    def point(name):
        for cluster in spares.values():
            if name in cluster:
                return cluster[name][1:]
        raise KeyError(name)

    gate_point = where_cell(event_gate)
    read_point = where(read_enable)

    # estimated slack to clip_event through the new gates, for one cluster and its step flip-flops
    def estimate(picked, first, second):
        at = {master: point(name) for master, name in picked.items()}

        def stage(start_ns, source, sink):
            return start_ns + STAGE_NS + WIRE_NS_PER_UM * distance(source, sink)

        copy = min(inverted, key=lambda net: distance(where(net), at["sg13g2_nor2_2"]))
        soft_ok = stage(max(arrival_of(chosen["soft above"]), arrival_of(chosen["soft below"])),
                        where(chosen["soft above"]), at["sg13g2_and2_1"])
        either = stage(max(soft_ok, arrival_of(chosen["sum below"])), at["sg13g2_and2_1"], at["sg13g2_nand2_2"])
        limited_n = stage(max(either, arrival_of(chosen["sum above"])), at["sg13g2_nand2_2"], at["sg13g2_a21oi_1"])
        branch_a = stage(max(soft_ok, arrival_of(copy)), at["sg13g2_and2_1"], at["sg13g2_nor2_2"])
        branch_a_n = stage(branch_a, at["sg13g2_nor2_2"], at["sg13g2_inv_4"])
        step = stage(0.0, point(second), at["sg13g2_mux2_1"]) + arrival_of(read_enable) - 0.4
        selected = stage(max(limited_n, branch_a_n, step), at["sg13g2_mux2_1"], gate_point)
        # the gate in front of clip_event and its existing wire
        event = selected + STAGE_NS + 0.6
        span = distance(read_point, point(first)) + distance(point(first), point(second))
        return required - event, copy, span

    candidates = []
    for cluster in sorted(spares):
        picked = pick_gates(cluster)
        if picked is None:
            continue
        for first in south_flops:
            for second in south_flops:
                if first == second:
                    continue
                slack, copy, span = estimate(picked, first, second)
                candidates.append((slack, -span, cluster, first, second, picked, copy))
    if not candidates:
        sys.exit("clipped_branches_plan: no cluster has every gate of the edit free and reachable")
    # the best estimated slack, then the shortest step wire among clusters within 0.2 ns of it
    best = max(candidate[0] for candidate in candidates)
    slack, negative_span, cluster, first, second, picked, strobe_net = max(
        (candidate for candidate in candidates if candidate[0] >= best - 0.2), key=lambda c: (c[1], c[0]))
    say(f"{len(candidates)} cluster and flip-flop choices; best estimated slack {best:.2f} ns at the slow corner")
    say(f"spares: cluster {cluster} ({' '.join(sorted(picked.values()))}), step flip-flops {first} and {second} "
        f"on the south gate; estimated slack {slack:.2f} ns, step wire {-negative_span:.0f} um")
    say(f"tap write strobe, inverted: {describe(strobe_net)}")

    def nearest(copies, at):
        near = [net for net in copies if distance(where(net), at) <= REACH_UM]
        if near:
            return min(near, key=lambda net: (loads(net), net))
        return min(copies, key=lambda net: distance(where(net), at))

    reset_first = nearest(resets, point(first))
    reset_second = nearest(resets, point(second))
    say(f"tap datapath reset: {describe(reset_first)} for {first}, {describe(reset_second)} for {second}")

    # the plan
    gate = {master: name for master, name in picked.items()}
    cells = [
        (first, "sg13g2_sdfrbpq_1", [("D", read_enable), ("RESET_B", reset_first), ("Q", STEP_NETS[0])]),
        (second, "sg13g2_sdfrbpq_1", [("D", STEP_NETS[0]), ("RESET_B", reset_second), ("Q", STEP_NETS[1])]),
        (gate["sg13g2_and2_1"], "sg13g2_and2_1",
         [("A", chosen["soft above"]), ("B", chosen["soft below"]), ("X", "eco_soft_in_range")]),
        (gate["sg13g2_nand2_2"], "sg13g2_nand2_2",
         [("A", "eco_soft_in_range"), ("B", chosen["sum below"]), ("Y", "eco_soft_or_sum_low")]),
        (gate["sg13g2_a21oi_1"], "sg13g2_a21oi_1",
         [("A1", "eco_soft_or_sum_low"), ("A2", "eco_soft_or_sum_low"), ("B1", chosen["sum above"]),
          ("Y", "eco_branch_b_in_range")]),
        (gate["sg13g2_nor2_2"], "sg13g2_nor2_2",
         [("A", strobe_net), ("B", "eco_soft_in_range"), ("Y", "eco_branch_a_limited")]),
        (gate["sg13g2_inv_4"], "sg13g2_inv_4", [("A", "eco_branch_a_limited"), ("Y", "eco_branch_a_limited_n")]),
        (gate["sg13g2_mux2_1"], "sg13g2_mux2_1",
         [("A0", "eco_branch_a_limited_n"), ("A1", "eco_branch_b_in_range"), ("S", STEP_NETS[1]),
          ("X", "eco_clip_event_n")]),
    ]
    moves = [(event_gate, pin, "eco_clip_event_n") for pin in ("A1", "A2", "B1", "B2")]

    # the edited netlist's clip_event input against the RTL's, with the step register as an input
    edited = Netlist.__new__(Netlist)
    edited.functions = functions
    edited.cells = {name: (master, dict(pins)) for name, (master, pins) in netlist.cells.items()}
    for cell, master, pins in cells:
        for pin, net in pins:
            edited.cells[cell][1][pin] = net
    for cell, pin, net in moves:
        edited.cells[cell][1][pin] = net
    edited.driver, edited.loads = {}, collections.defaultdict(list)
    for name, (master, pins) in edited.cells.items():
        for pin, net in pins.items():
            if pin in functions.get(master, {}):
                edited.driver[net] = (name, pin)
            else:
                edited.loads[net].append((name, pin))
    check_order, check_leaves = edited.cone([event_d])
    check_values = {net: rng.getrandbits(VECTORS) for net in check_leaves}
    for bit in range(50):
        check_values[scaled[bit]] = pack(samples, lambda s, bit=bit: (s[0] >> bit) & 1)
    for bit in range(5):
        check_values[shift[bit]] = pack(samples, lambda s, bit=bit: (s[1] >> bit) & 1)
    check_values[erase] = pack(samples, lambda s: s[2])
    for bit in range(16):
        check_values[other_bits[bit]] = pack(samples, lambda s, bit=bit: ((s[3] & 0xFFFF) >> bit) & 1)
    if STEP_NETS[1] not in check_leaves:
        sys.exit("clipped_branches_plan: the step register does not reach clip_event in the edited netlist")
    edited.simulate(check_order, check_values)
    # the write strobe from its control registers, in the same random values
    strobe_check = edited.cone([strobe])
    strobe_values = {net: check_values.get(net, rng.getrandbits(VECTORS)) for net in strobe_check[1]}
    edited.simulate(strobe_check[0], strobe_values)
    for net in strobe_check[1]:
        if net in check_values and strobe_values[net] != check_values[net]:
            sys.exit("clipped_branches_plan: the strobe's registers differ between the two simulations")
    write = strobe_values[strobe]
    step = check_values[STEP_NETS[1]]
    soft_limited = (decisions["soft above"] | decisions["soft below"]) & not_erased
    sum_limited = (decisions["sum above"] | decisions["sum below"]) & not_erased
    expected = (step & (soft_limited | sum_limited)) | (~step & write & soft_limited)
    got = check_values[event_d]
    if got != expected & MASK:
        sys.exit(f"clipped_branches_plan: the edited clip_event input differs from the RTL's in "
                 f"{count(got ^ expected & MASK)} of {VECTORS} vectors")
    say(f"edited clip_event input equals sum_step ? (soft_limited | sum_limited) : (buffer_write & soft_limited) "
        f"in {VECTORS} vectors ({count(step)} with the step, {count(write)} with the write strobe)")

    # every net whose connections change: new nets, tapped nets, the moved pins' old nets and tie nets
    touched = set()
    markers = []
    for cell, master, pins in cells:
        for pin, net in pins:
            touched.add(net)
            if net not in netlist.driver and net not in netlist.loads and net not in markers:
                markers.append(net)
            old = netlist.pin_net(cell, pin) if pin in netlist.cells[cell][1] else None
            if old:
                touched.add(old)
    for cell, pin, net in moves:
        touched.add(netlist.pin_net(cell, pin))
        touched.add(net)
    touched.discard("")
    for net in sorted(touched):
        if net in markers:
            continue
        if not low(net):
            sys.exit(f"clipped_branches_plan: the edit would reroute {describe(net)}")

    def quote(net):
        return "{" + plain(net) + "}"

    with open(arguments.output, "w") as handle:
        handle.write(f"# generated by eco/clipped_branches_plan.py from {arguments.netlist}\n")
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
        handle.write(f"set eco_registers {{{first} {second}}}\n")
        handle.write(f"set eco_spares_used {{{' '.join(cell for cell, master, pins in cells)}}}\n")
    say(f"plan: {len(cells)} spare cells ({len(cells) - 2} gates, 2 flip-flops), {len(moves)} moved pins, "
        f"{len(touched)} nets of the edit, {len(markers)} of them new")
    for net in sorted(touched):
        if net not in markers:
            say(f"  rerouted: {describe(net)}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
