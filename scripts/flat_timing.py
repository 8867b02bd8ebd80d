#!/usr/bin/env python3
"""Flat setup and hold timing of the whole chip in every mode at the slow and fast corners."""

import argparse
import json
import math
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from timing_sessions import MODES, run_sessions  # noqa: E402

CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
SPEF_ORIGINS = {
    "signoff": "sign-off's extraction",
    "flow": "the flow's extraction of the final layout, scaled per corner, not sign-off's",
    "flow-single": "the flow's single extraction of the final layout, the same file at every corner, not sign-off's",
    "given": "the files named on the command line",
}


def read_result(path):
    result = {}
    for line in open(path):
        words = line.split()
        if words[0] in ("setup", "hold"):
            result[words[0]] = (float(words[1]), float(words[2]))
        elif words[0] in ("clocks", "parasitics"):
            result[words[0]] = " ".join(words[1:])
        else:
            raise ValueError(f"{path}: unread line: {line.strip()}")
    if "setup" not in result or "hold" not in result:
        raise ValueError(f"{path}: no setup or hold slack")
    return result


def signoff_figure(report, name):
    figures = report.get("figures", {})
    if isinstance(figures, list):
        figures = {item.get("name"): item for item in figures if isinstance(item, dict)}
    value = figures.get(name)
    if isinstance(value, dict):
        value = value.get("value")
    return None if value is None else float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF of the placed or final layout")
    parser.add_argument("--spef", nargs="*", default=[], help="CORNER=FILE, extracted parasitics of the final layout")
    parser.add_argument("--spef-origin", choices=sorted(SPEF_ORIGINS), default="given")
    parser.add_argument("--require-spef", action="store_true",
                        help="fail before timing unless the parasitics given for every corner exist, as a release must")
    parser.add_argument("--signoff-report", help="sign-off's report.json, compared where it exists")
    parser.add_argument("--require-signoff-report", action="store_true",
                        help="fail unless the sign-off report exists to compare with, as a release must")
    parser.add_argument("--agree-ns", type=float, default=0.05)
    parser.add_argument("--timer", default="openroad -exit -no_init")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
    spef = dict(item.split("=", 1) for item in args.spef)
    routed = bool(spef)
    if (routed or args.require_spef) and not set(CORNERS) <= set(spef):
        sys.exit(f"flat timing: FAIL, parasitics given for {sorted(spef)}, not for {list(CORNERS)}")
    if routed:
        print(f"parasitics from {SPEF_ORIGINS[args.spef_origin]}")
        for corner in CORNERS:
            print(f"parasitics at {corner}: {spef[corner]}")
    if args.spef_origin == "flow-single":
        print("warning: the flow wrote no parasitics per corner, so its one extraction stands for both corners")

    if not os.path.exists(args.layout):
        sys.exit(f"flat timing: FAIL, {args.layout} does not exist")
    # every file given must exist, the typical corner's too, although only slow and fast are timed
    missing = [path for path in dict.fromkeys(spef.values()) if not os.path.exists(path)]
    if missing and args.require_spef:
        sys.exit(f"flat timing: FAIL, the release reads the parasitics of its own sign-off run, and these are missing: "
                 f"{', '.join(missing)}")
    if missing:
        sys.exit(f"flat timing: FAIL, parasitics missing: {', '.join(missing)}")
    if args.require_signoff_report and not (args.signoff_report and os.path.exists(args.signoff_report)):
        sys.exit(f"flat timing: FAIL, no sign-off report to compare with ({args.signoff_report})")

    try:
        outputs = run_sessions(script, args.timer, args.layout, args.work, CORNERS,
                               "propagated" if routed else "ideal", spef, args.threads)
        results = {job: read_result(path) for job, path in outputs.items()}
    except (RuntimeError, ValueError, FileNotFoundError) as error:
        sys.exit(f"flat timing: FAIL, {error}")

    report = None
    if args.signoff_report and os.path.exists(args.signoff_report):
        report = json.load(open(args.signoff_report))
    if not routed:
        print("flat timing of the placed layout, without parasitics and with ideal clocks (no routed layout yet)")
    faults = []
    print(f"{'mode':6} {'corner':16} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}  sign-off setup, hold")
    for mode in MODES:
        for corner in CORNERS:
            result = results[(mode, corner)]
            (setup, setup_total), (hold, hold_total) = result["setup"], result["hold"]
            compared = ""
            if report is not None:
                theirs = [signoff_figure(report, f"{kind}_slack_{mode}_{corner}_ns") for kind in ("setup", "hold")]
                compared = "  " + ", ".join("-" if value is None else f"{value:.3f}" for value in theirs)
                for kind, ours, value in zip(("setup", "hold"), (setup, hold), theirs):
                    if value is not None and abs(ours - value) > args.agree_ns:
                        faults.append(f"{mode} {corner} {kind} slack {ours:.3f} ns, sign-off's {value:.3f} ns")
            print(f"{mode:6} {corner:16} {setup:10.3f} {setup_total:10.3f} {hold:10.3f} {hold_total:10.3f}{compared}")
            for kind, value in (("setup", setup), ("hold", hold)):
                if not math.isfinite(value) or abs(value) > 1e6:
                    faults.append(f"{mode} {corner} has no {kind} paths")
                elif value < 0:
                    faults.append(f"{mode} {corner} {kind} WNS {value:.3f} ns")
    if report is None:
        print("no sign-off report to compare with")
    else:
        # the worst slack over every mode and corner is compared even where sign-off gives no split
        for kind in ("setup", "hold"):
            ours = min(results[job][kind][0] for job in results)
            value = signoff_figure(report, f"{kind}_slack_ns")
            print(f"worst {kind} slack {ours:.3f} ns, sign-off's " + ("missing" if value is None else f"{value:.3f} ns"))
            if value is None:
                faults.append(f"sign-off's report has no {kind}_slack_ns")
            elif abs(ours - value) > args.agree_ns:
                faults.append(f"worst {kind} slack {ours:.3f} ns, sign-off's {value:.3f} ns")
    for fault in faults:
        print(f"fault: {fault}")
    print(f"flat timing: {'FAIL' if faults else 'PASS'} ({'routed, extracted' if routed else 'placed, no parasitics'})")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
