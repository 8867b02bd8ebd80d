#!/usr/bin/env python3
"""Board timing of every signal port of the final layout in every mode and corner, on sign-off's views."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from timing_sessions import MODES, run_sessions  # noqa: E402

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


def read_ports(path):
    rows = []
    for line in open(path):
        words = line.split()
        if len(words) < 4:
            raise ValueError(f"{path}: unread line: {line.strip()}")
        port, check, direction, kind = words[:4]
        if kind == "none":
            continue
        if kind == "bound" and len(words) == 5:
            rows.append(dict(port=port, check=check, direction=direction, kind=kind, slack=float(words[4])))
            continue
        if len(words) != 13:
            raise ValueError(f"{path}: unread line: {line.strip()}")
        slack, launch_time, capture_time, uncertainty = (float(words[i]) for i in (4, 7, 10, 12))
        external = 0.0 if words[11] == "-" else float(words[11])
        row = dict(port=port, check=check, direction=direction, kind=kind, slack=slack,
                   launch=f"{words[5]} {words[6]}", capture=f"{words[8]} {words[9]}")
        # times at the pins, clock uncertainty included
        if direction == "input" and check == "max":
            row["figure"] = ("setup before the edge", capture_time - launch_time - external - slack)
        elif direction == "input":
            row["figure"] = ("hold after the edge", launch_time + external - capture_time - slack)
        elif check == "max":
            row["figure"] = ("valid before the edge", slack - external - uncertainty)
        else:
            row["figure"] = ("held after the edge", slack + external + uncertainty)
        rows.append(row)
    if not rows:
        raise ValueError(f"{path}: no port paths")
    return rows


def bus(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF of the final layout")
    parser.add_argument("--spef", nargs="+", required=True, help="CORNER=FILE for each corner")
    parser.add_argument("--timer", default="openroad -exit -no_init")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "timing_ports.tcl")
    spef = dict(item.split("=", 1) for item in args.spef)
    if sorted(spef) != sorted(CORNERS):
        sys.exit(f"port timing: FAIL, parasitics given for {sorted(spef)}, not for {list(CORNERS)}")
    for path in [args.layout, *spef.values()]:
        if not os.path.exists(path):
            sys.exit(f"port timing: FAIL, {path} does not exist")
    try:
        outputs = run_sessions(script, args.timer, args.layout, args.work, CORNERS, "propagated", spef, args.threads)
        results = {job: read_ports(path) for job, path in outputs.items()}
    except (RuntimeError, ValueError, FileNotFoundError) as error:
        sys.exit(f"port timing: FAIL, {error}")

    for corner in CORNERS:
        print(f"parasitics at {corner}: {spef[corner]}")
    print("worst of every corner for each port or bus; times in ns at the pins, clock uncertainty included")
    faults = []
    header = f"{'mode':6} {'port':14} {'check':9} {'slack':>8} {'corner':16} {'launch':16} {'capture':16} figure"
    print(header)
    for mode in MODES:
        worst = {}
        for corner in CORNERS:
            for row in results[(mode, corner)]:
                key = (bus(row["port"]), row["check"])
                if key not in worst or row["slack"] < worst[key][0]["slack"]:
                    worst[key] = (row, corner)
                if row["slack"] < 0:
                    faults.append(f"{mode} {corner} {row['port']} {row['kind']} slack {row['slack']:.3f} ns")
        for (port, check), (row, corner) in sorted(worst.items()):
            figure = ""
            if "figure" in row:
                figure = f"{row['figure'][0]} {row['figure'][1]:.3f}"
            print(f"{mode:6} {port:14} {row['kind']:9} {row['slack']:8.3f} {corner:16} {row.get('launch', '-'):16} "
                  f"{row.get('capture', '-'):16} {figure}")
    for fault in faults:
        print(f"fault: {fault}")
    print(f"port timing: {'FAIL' if faults else 'PASS'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
