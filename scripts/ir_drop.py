#!/usr/bin/env python3
"""Static IR drop of the core grid at 1.25 times the receive and memory test loads, fed at the core supply pads."""

import argparse
import os
import re
import shutil
import subprocess
import sys

from def_reader import Design, read_lef

SUPPLY_VOLTS = 1.2
LIMIT = 0.02
LOAD_FACTOR = 1.25
CORE_SUPPLY_PADS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}
MODES = {"receive": "func", "bist": "mbist"}
BENCH_SCOPE = "iboc_tb/dut"

# sign-off asks the same share of its own workload
LEAST_ANNOTATED = 0.95

# floorplanning estimate, for a layout that has no final netlist to simulate yet: every register and
# gate toggles once in ten cycles, receive enables five of the fourteen macros in a cycle and the
# memory test all of them through their test ports. The estimate put receive at 101 mW and the
# memory test at 84 mW on the release layout, where the testbench's activity gives 45 and 71 mW,
# so its figures are no result.
ESTIMATES = {
    "receive": {"activity": 0.1, "memory_enable": 5 / 14, "bist": 0},
    "bist": {"activity": 0.02, "memory_enable": 1.0, "bist": 1},
}

SCRIPT = """
foreach lef {{{lefs}}} {{
  read_lef $lef
}}
foreach lib {{{libs}}} {{
  read_liberty $lib
}}
read_def {def_file}
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
{parasitics}
# a timing update gives the generated clock its period, which input activities are counted against
report_worst_slack -max
{activity}
report_power
foreach net {{VDD VSS}} {{
  set_pdnsim_net_voltage -net $net -voltage [expr {{$net eq "VDD" ? {volts} : 0.0}}]
  analyze_power_grid -net $net -vsrc {work}/$net.sources -voltage_file {work}/$net.voltages.csv \\
    -error_file {work}/$net.errors.txt
}}
"""


def pin_level_vcd(source, target, design, scope):
    """Copies a VCD of the netlist's nets with every net declared again at each cell pin on it.

    The timer takes activity only at pins, and a flat netlist dumped by its nets gives it none but
    the ports. Each pin is declared with its net's identifier code, so the value changes are copied
    as they are.
    """
    scope_path = scope.split("/")
    nets = {name.replace("\\", ""): connections for name, connections in design.nets.items()}
    header = []
    with open(source, "rb") as handle:
        for raw in handle:
            header.append(raw.decode())
            if raw.startswith(b"$enddefinitions"):
                break
        else:
            raise ValueError(f"{source}: no $enddefinitions")
        body = handle.tell()

    stack = []
    ports = []
    pins = {}
    unknown = []
    for line in header:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var" and stack == scope_path:
            width, code, name = int(words[2]), words[3], words[4].lstrip("\\")
            if name in design.pins or any(pin.startswith(name + "[") for pin in design.pins):
                ports.append(line)
            if width != 1:
                continue
            if name not in nets:
                unknown.append(name)
                continue
            for instance, pin in nets[name]:
                if instance in design.instances:
                    pins.setdefault(instance, []).append((pin, code))
    if not pins:
        raise ValueError(f"{source}: no net of the layout under scope {scope}")
    if unknown:
        raise ValueError(f"{source}: {len(unknown)} nets are not in the layout, first {unknown[0]}")

    with open(target, "w") as handle:
        for line in header:
            if line.startswith("$scope"):
                break
            handle.write(line)
        for name in scope_path:
            handle.write(f"$scope module {name} $end\n")
        handle.writelines(ports)
        for instance, entries in pins.items():
            handle.write(f"$scope module {instance} $end\n")
            for pin, code in entries:
                handle.write(f"$var wire 1 {code} {pin} $end\n")
            handle.write("$upscope $end\n")
        handle.write("$upscope $end\n" * len(scope_path))
        handle.write("$enddefinitions $end\n")
    with open(source, "rb") as handle, open(target, "ab") as copy:
        handle.seek(body)
        shutil.copyfileobj(handle, copy, 1 << 24)
    return sum(len(entries) for entries in pins.values())


def estimate_commands(load):
    settings = ESTIMATES[load]
    lines = [f"set_power_activity -global -activity {settings['activity']} -duty 0.5",
             "set_power_activity -input -activity 0.0 -duty 0.0",
             "set_power_activity -pins [get_pins -quiet pad_*/*] -activity 0.0 -duty 0.0"]
    pins = "[get_pins -hierarchical -quiet {{*.macro/{0}}}]"
    enable = settings["memory_enable"]
    if settings["bist"]:
        lines.append(f"set_power_activity -pins {pins.format('A_BIST_EN')} -activity 0.0 -duty 1.0")
        lines.append(f"set_power_activity -pins {pins.format('A_BIST_MEN')} -activity 0.0 -duty 1.0")
        for pin in ("A_BIST_WEN", "A_BIST_REN"):
            lines.append(f"set_power_activity -pins {pins.format(pin)} -activity 1.0 -duty 0.5")
        for pin in ("A_MEN", "A_WEN", "A_REN"):
            lines.append(f"set_power_activity -pins {pins.format(pin)} -activity 0.0 -duty 0.0")
    else:
        lines.append(f"set_power_activity -pins {pins.format('A_BIST_EN')} -activity 0.0 -duty 0.0")
        lines.append(f"set_power_activity -pins {pins.format('A_MEN')} -activity {enable} -duty {enable}")
        for pin in ("A_WEN", "A_REN"):
            lines.append(f"set_power_activity -pins {pins.format(pin)} -activity {enable} -duty {enable / 2}")
    return "\n".join(lines)


def write_sources(design, work):
    """A source at the inner edge of every core supply pad, as wide as the pad."""
    die = design.die
    for net, cell in CORE_SUPPLY_PADS.items():
        pads = [inst for inst in design.instances.values() if inst.master.name == cell]
        if not pads:
            raise ValueError(f"no {cell} pads in the layout")
        with open(os.path.join(work, f"{net}.sources"), "w") as handle:
            for pad in pads:
                width, height = pad.size()
                x, y = pad.center()
                gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
                side = min(gaps, key=gaps.get)
                # the inner edge faces the core
                if side == "west":
                    x = pad.x + width
                elif side == "east":
                    x = pad.x
                elif side == "south":
                    y = pad.y + height
                else:
                    y = pad.y
                volts = SUPPLY_VOLTS if net == "VDD" else 0.0
                handle.write(f"{x:.3f}, {y:.3f}, {min(width, height):.3f}, {volts}\n")


def worst_drop(path, net):
    worst = 0.0
    with open(path) as handle:
        for line in handle:
            fields = line.replace(",", " ").split()
            if len(fields) < 4:
                continue
            try:
                volts = float(fields[-1])
            except ValueError:
                continue
            drop = SUPPLY_VOLTS - volts if net == "VDD" else volts
            worst = max(worst, drop)
    return worst


def judge(work):
    """Figures and misses of one finished run of a load."""
    load = os.path.basename(work)
    log_path = os.path.join(work, "ir.log")
    source_path = os.path.join(work, "activity.txt")
    if not os.path.exists(log_path) or not os.path.exists(source_path):
        sys.exit(f"ir_drop: no run of {load} in {work}")
    source = open(source_path).read().strip()
    text = open(log_path).read()
    misses = []

    total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
    if not total:
        sys.exit(f"ir_drop: no power report for {load}, see {log_path}")
    power_mw = float(total.group(4)) * 1e3
    macros = re.search(r"^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
    macro_mw = float(macros.group(1)) * 1e3 if macros else 0.0
    if source.startswith("estimate"):
        print(f"{load}: {power_mw:.1f} mW, {macro_mw:.1f} mW of it in the macros "
              f"(estimated activity, a floorplanning figure and no result)")
    else:
        counts = {origin: int(count) for origin, count in
                  re.findall(r"^(vcd|saif|user|input|constant|propagated|clock|unannotated)\s+(\d+)\s*$", text, re.M)}
        if "vcd" not in counts:
            sys.exit(f"ir_drop: no activity annotation report for {load}, see {log_path}")
        share = counts["vcd"] / sum(counts.values())
        print(f"{load}: {power_mw:.1f} mW, {macro_mw:.1f} mW of it in the macros (testbench activity of "
              f"{counts['vcd']} pins, {100 * share:.1f} %, from {source})")
        if share < LEAST_ANNOTATED:
            misses.append(f"{load} activity covers {100 * share:.1f} % of the pins, below "
                          f"{100 * LEAST_ANNOTATED:.0f} %")

    for net in ("VDD", "VSS"):
        voltages = os.path.join(work, f"{net}.voltages.csv")
        if not os.path.exists(voltages):
            sys.exit(f"ir_drop: no voltages of {net} for {load}, see {log_path}")
        drop = worst_drop(voltages, net) * LOAD_FACTOR
        share = drop / SUPPLY_VOLTS
        print(f"{load}: {net} drop at {LOAD_FACTOR} times the load {1e3 * drop:.2f} mV, "
              f"{100 * share:.2f} % of {SUPPLY_VOLTS} V")
        if share > LIMIT:
            misses.append(f"{load} {net} drop is {100 * share:.2f} %, over {100 * LIMIT:.0f} %")
    return power_mw, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--lib", nargs="+", help="typical Liberty of cells and macros")
    parser.add_argument("--sdc")
    parser.add_argument("--spef", help="parasitics of the layout, for the switching power")
    parser.add_argument("--work", required=True)
    parser.add_argument("--activity", nargs=2, metavar=("LOAD", "VCD"), action="append", default=[],
                        help="the testbench's VCD of the final netlist's nets over a load's interval")
    parser.add_argument("--scope", default=BENCH_SCOPE, help="the netlist's instance in the VCD")
    parser.add_argument("--estimate", action="store_true",
                        help="estimated activity in place of the testbench's, for floorplanning only")
    parser.add_argument("--tool", default="openroad")
    parser.add_argument("--judge-only", action="store_true", help="judge the runs already in WORK")
    args = parser.parse_args()
    activity_files = dict(args.activity)

    if not args.judge_only:
        if not (args.def_file and args.lef and args.lib and args.sdc):
            parser.error("--def, --lef, --lib and --sdc are needed for a run")
        unknown = set(activity_files) - set(MODES)
        if unknown:
            parser.error(f"no load named {', '.join(sorted(unknown))}; the loads are {', '.join(MODES)}")
        if not args.estimate and set(activity_files) != set(MODES):
            parser.error("a VCD for each load (--activity receive FILE --activity bist FILE), or --estimate")
        os.makedirs(args.work, exist_ok=True)
        design = Design(args.def_file, read_lef(args.lef))
        pads = {net: sum(1 for inst in design.instances.values() if inst.master.name == cell)
                for net, cell in CORE_SUPPLY_PADS.items()}
        print(f"sources: {pads['VDD']} VDD and {pads['VSS']} VSS core supply pads")
        if args.estimate:
            print("activity: estimated, for floorplanning; these figures are no result")
        for load, mode in MODES.items():
            work = os.path.join(args.work, load)
            os.makedirs(work, exist_ok=True)
            write_sources(design, work)
            pin_vcd = os.path.join(work, "pins.vcd")
            if args.estimate:
                activity = estimate_commands(load)
                source = "estimate"
            else:
                count = pin_level_vcd(activity_files[load], pin_vcd, design, args.scope)
                print(f"{load}: {count} cell pins take their nets' activity from {activity_files[load]}")
                activity = f"read_vcd -scope {args.scope} {pin_vcd}\nreport_activity_annotation"
                source = activity_files[load]
            parasitics = f"read_spef {os.path.abspath(args.spef)}" if args.spef else ""
            script = SCRIPT.format(lefs=" ".join(args.lef), libs=" ".join(args.lib), def_file=args.def_file,
                                   sdc=os.path.abspath(args.sdc), parasitics=parasitics, volts=SUPPLY_VOLTS,
                                   work=work, activity=activity)
            with open(os.path.join(work, "ir.tcl"), "w") as handle:
                handle.write(script)
            with open(os.path.join(work, "activity.txt"), "w") as handle:
                handle.write(source + "\n")
            environment = dict(os.environ, TIMING_MODE=mode)
            with open(os.path.join(work, "ir.log"), "w") as log:
                result = subprocess.run([args.tool, "-exit", os.path.join(work, "ir.tcl")], stdout=log,
                                        stderr=subprocess.STDOUT, env=environment, timeout=3600)
            # the copy is as large as the simulator's VCD and is read only here
            if os.path.exists(pin_vcd):
                os.remove(pin_vcd)
            if result.returncode != 0:
                sys.exit(f"ir_drop: the {load} run failed, see {work}/ir.log")

    misses = []
    powers = {}
    for load in MODES:
        powers[load], found = judge(os.path.join(args.work, load))
        misses += found
    heavier = max(powers, key=powers.get)
    estimated = any(open(os.path.join(args.work, load, "activity.txt")).read().startswith("estimate") for load in MODES)
    print(f"heavier load: {heavier} ({powers[heavier]:.1f} mW{', estimated, no result' if estimated else ''})")
    for miss in misses:
        print(f"MISS: {miss}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
