#!/usr/bin/env python3
"""Clock arrival at the registers on port paths, its spread against the mean per clock, and the checks of clock gates
on port paths, in every mode and corner."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from timing_sessions import CORNERS, MODES, run_sessions  # noqa: E402

# the tighter of the two bounds; memories get the wider pair
BOUND = (0.02, 0.300)
MACRO_BOUND = (0.03, 0.500)

SPEF_ORIGINS = {
    "signoff": "sign-off's extraction",
    "flow": "the flow's extraction of the final layout, scaled per corner, not sign-off's",
    "flow-single": "the flow's single extraction of the final layout, the same file at every corner, not sign-off's",
    "given": "the files named on the command line",
}


def read_result(path):
    periods = {}
    registers = []
    gates = []
    info = {}
    for line in open(path):
        words = line.split()
        if words[0] == "period":
            periods[words[1]] = float(words[2])
        elif words[0] == "register":
            registers.append((words[1], words[2], words[3], words[4] == "1", float(words[5]), float(words[6])))
        elif words[0] == "gate":
            gates.append((words[1], words[2], float(words[3]), float(words[4]), words[5], slack(words[6]), slack(words[7])))
        elif words[0] in ("clocks", "parasitics"):
            info[words[0]] = " ".join(words[1:])
        else:
            raise ValueError(f"{path}: unread line: {line.strip()}")
    return periods, registers, gates, info


def slack(text):
    """A slack in ns, or None where the timer has no check on the pin."""
    try:
        value = float(text)
    except ValueError:
        return None
    return value if abs(value) < 1e6 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF of the layout, with its clock tree once built")
    parser.add_argument("--spef", nargs="*", default=[], help="CORNER=FILE, extracted parasitics of the final layout")
    parser.add_argument("--spef-origin", choices=sorted(SPEF_ORIGINS), default="given")
    parser.add_argument("--require-spef", action="store_true",
                        help="fail before timing unless every corner's parasitics exist, as a release must")
    parser.add_argument("--timer", default="openroad -exit -no_init")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_skew.tcl")
    spef = dict(item.split("=", 1) for item in args.spef)
    if (spef or args.require_spef) and sorted(spef) != sorted(CORNERS):
        sys.exit(f"port skew: FAIL, parasitics given for {sorted(spef)}, not for {list(CORNERS)}")
    if spef:
        print(f"parasitics from {SPEF_ORIGINS[args.spef_origin]}")
        for corner in CORNERS:
            print(f"parasitics at {corner}: {spef[corner]}")
    if args.spef_origin == "flow-single":
        print("warning: the flow wrote no parasitics per corner, so its one extraction stands for all three")

    if not os.path.exists(args.layout):
        sys.exit(f"port skew: FAIL, {args.layout} does not exist")
    missing = [path for path in dict.fromkeys(spef.values()) if not os.path.exists(path)]
    if missing and args.require_spef:
        sys.exit(f"port skew: FAIL, the release reads the parasitics of its own sign-off run, and these are missing: "
                 f"{', '.join(missing)}")
    if missing:
        sys.exit(f"port skew: FAIL, parasitics missing: {', '.join(missing)}")

    try:
        outputs = run_sessions(script, args.timer, args.layout, args.work, CORNERS, "propagated", spef, args.threads)
        results = {job: read_result(path) for job, path in outputs.items()}
    except (RuntimeError, ValueError, FileNotFoundError) as error:
        sys.exit(f"port skew: FAIL, {error}")

    print("clock arrival at port registers, " + ("with extracted parasitics" if spef else "without parasitics"))
    print(f"{'mode':6} {'corner':16} {'clock':11} {'regs':>5} {'mean ns':>8} {'spread ns':>9} {'limit ns':>8}  worst register")
    faults = []
    for mode in MODES:
        for corner in CORNERS:
            periods, registers, _, _ = results[(mode, corner)]
            clocks = sorted({register[1] for register in registers})
            if not registers:
                faults.append(f"{mode} {corner}: no port registers found")
            for clock in clocks:
                members = [register for register in registers if register[1] == clock]
                mean = sum(register[4] for register in members) / len(members)
                worst = max(members, key=lambda register: abs(register[4] - mean))
                spread = abs(worst[4] - mean)
                share, floor = MACRO_BOUND if any(register[3] for register in members) else BOUND
                limit = min(share * periods[clock], floor)
                print(f"{mode:6} {corner:16} {clock:11} {len(members):5d} {mean:8.3f} {spread:9.3f} {limit:8.3f}  {worst[0]}")
                if spread > limit:
                    faults.append(f"{mode} {corner} {clock}: {worst[0]} is {spread:.3f} ns from the mean, over {limit:.3f} ns")

    # clock gates whose test enable or enable is a port path are held by their own checks, not by the bound
    print()
    print("clock gates on port paths, apart from the registers above")
    print(f"{'mode':6} {'corner':16} {'clock':11} {'arrival ns':>10} {'to mean ns':>10} {'pin':4} {'setup ns':>8} "
          f"{'hold ns':>8}  gate")
    for mode in MODES:
        for corner in CORNERS:
            _, registers, gates, _ = results[(mode, corner)]
            for name, clock, late, early, pin, setup, hold in sorted(gates):
                members = [register[4] for register in registers if register[1] == clock]
                offset = late - sum(members) / len(members) if members else float("nan")
                shown = [f"{value:8.3f}" if value is not None else f"{'none':>8}" for value in (setup, hold)]
                print(f"{mode:6} {corner:16} {clock:11} {late:10.3f} {offset:10.3f} {pin:4} {shown[0]} {shown[1]}  {name}")
                for check, value in (("setup", setup), ("hold", hold)):
                    if value is None:
                        faults.append(f"{mode} {corner}: clock gate {name} {pin} has no {check} check")
                    elif value < 0:
                        faults.append(f"{mode} {corner}: clock gate {name} {pin} {check} slack {value:.3f} ns")
    for fault in faults:
        print(f"fault: {fault}")
    print(f"port skew: {'FAIL' if faults else 'PASS'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
