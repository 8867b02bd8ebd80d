#!/usr/bin/env python3
"""Static IR drop of the core grid at 1.25 times full-load receive and all-macro BIST, fed at the core supply pads."""

import argparse
import os
import re
import subprocess
import sys

from def_reader import Design, read_lef

SUPPLY_VOLTS = 1.2
LIMIT = 0.02
LOAD_FACTOR = 1.25
CORE_SUPPLY_PADS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}

# Switching estimates, used where the testbench gives no activity file. Every register and gate of
# the datapath toggles once in ten cycles while a symbol is processed; receive accesses at most five
# of the fourteen macros in a cycle, and BIST accesses all of them in every cycle through their test
# ports with the datapath idle. Pads draw from IOVDD and are left out.
LOADS = {
    "receive": {"mode": "func", "activity": 0.1, "memory_enable": 5 / 14, "bist": 0},
    "bist": {"mode": "mbist", "activity": 0.02, "memory_enable": 1.0, "bist": 1},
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


def activity_commands(load, activity_file):
    lines = []
    if activity_file:
        kind = "saif" if activity_file.endswith(".saif") else "vcd"
        lines.append(f"read_{kind} -scope iboc_tb/dut {activity_file}")
        return "\n".join(lines)
    settings = LOADS[load]
    lines.append(f"set_power_activity -global -activity {settings['activity']} -duty 0.5")
    lines.append("set_power_activity -input -activity 0.0 -duty 0.0")
    lines.append("set_power_activity -pins [get_pins -quiet pad_*/*] -activity 0.0 -duty 0.0")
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


def judge(work, source):
    """Figures and misses of one finished run of a load."""
    load = os.path.basename(work)
    log_path = os.path.join(work, "ir.log")
    if not os.path.exists(log_path):
        sys.exit(f"ir_drop: no run of {load} in {work}")
    text = open(log_path).read()
    total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
    if not total:
        sys.exit(f"ir_drop: no power report for {load}, see {log_path}")
    power_mw = float(total.group(4)) * 1e3
    misses = []
    for net in ("VDD", "VSS"):
        voltages = os.path.join(work, f"{net}.voltages.csv")
        if not os.path.exists(voltages):
            sys.exit(f"ir_drop: no voltages of {net} for {load}, see {log_path}")
        drop = worst_drop(voltages, net) * LOAD_FACTOR
        share = drop / SUPPLY_VOLTS
        print(f"{load}: {power_mw:.1f} mW ({source}), {net} drop at {LOAD_FACTOR} times the load "
              f"{1e3 * drop:.2f} mV, {100 * share:.2f} % of {SUPPLY_VOLTS} V")
        if share > LIMIT:
            misses.append(f"{load} {net} drop is {100 * share:.2f} %, over {100 * LIMIT:.0f} %")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--lib", nargs="+", help="typical Liberty of cells and macros")
    parser.add_argument("--sdc")
    parser.add_argument("--work", required=True)
    parser.add_argument("--activity", nargs=2, metavar=("LOAD", "FILE"), action="append", default=[],
                        help="an activity file (VCD or SAIF) of the testbench for a load")
    parser.add_argument("--tool", default="openroad")
    parser.add_argument("--judge-only", action="store_true", help="judge the runs already in WORK")
    args = parser.parse_args()
    activity_files = dict(args.activity)

    if not args.judge_only:
        if not (args.def_file and args.lef and args.lib and args.sdc):
            parser.error("--def, --lef, --lib and --sdc are needed for a run")
        os.makedirs(args.work, exist_ok=True)
        design = Design(args.def_file, read_lef(args.lef))
        pads = {net: sum(1 for inst in design.instances.values() if inst.master.name == cell)
                for net, cell in CORE_SUPPLY_PADS.items()}
        print(f"sources: {pads['VDD']} VDD and {pads['VSS']} VSS core supply pads")
        for load in LOADS:
            work = os.path.join(args.work, load)
            os.makedirs(work, exist_ok=True)
            write_sources(design, work)
            script = SCRIPT.format(lefs=" ".join(args.lef), libs=" ".join(args.lib), def_file=args.def_file,
                                   sdc=os.path.abspath(args.sdc), volts=SUPPLY_VOLTS, work=work,
                                   activity=activity_commands(load, activity_files.get(load)))
            with open(os.path.join(work, "ir.tcl"), "w") as handle:
                handle.write(script)
            environment = dict(os.environ, TIMING_MODE=LOADS[load]["mode"])
            with open(os.path.join(work, "ir.log"), "w") as log:
                result = subprocess.run([args.tool, "-exit", os.path.join(work, "ir.tcl")], stdout=log,
                                        stderr=subprocess.STDOUT, env=environment, timeout=3600)
            if result.returncode != 0:
                sys.exit(f"ir_drop: the {load} run failed, see {work}/ir.log")

    misses = []
    for load in LOADS:
        source = "activity file" if load in activity_files else "estimated activity"
        misses += judge(os.path.join(args.work, load), source)
    for miss in misses:
        print(f"MISS: {miss}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
