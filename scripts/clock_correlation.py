#!/usr/bin/env python3
"""Clock arrival at every clock sink and the slack of the worst endpoints, timed on one layout with several sets of
parasitics, views and timers, each compared with a reference."""

import argparse
import concurrent.futures
import json
import os
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(__file__))
from timing_sessions import SRAMS, corner_libraries  # noqa: E402

CORNERS = {"slow": ("slow_1p08V_125C", "slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
           "typ": ("typ_1p20V_25C", "typ_1p2V_3p3V_25C", "typ_1p20V_25C"),
           "fast": ("fast_1p32V_m40C", "fast_1p32V_3p6V_m40C", "fast_1p32V_m55C")}
MODES = ("func", "shift", "mbist")
ARRIVAL_MODES = ("func", "shift")
SETUP = {"modes": ("func", "mbist"), "corners": ("slow", "typ")}
HOLD = {"modes": ("func", "shift", "mbist"), "corners": ("typ", "fast")}


def libraries(views, corner):
    """signoff: sign-off's own files; platform: the flow platform's standard cells with the kit's pads and memories;
    kit: the kit's files alone."""
    cells, pads, memories = CORNERS[corner]
    if views == "signoff":
        return corner_libraries(cells)
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib")
    standard = platform if views == "platform" else f"{kit}/sg13g2_stdcell/lib"
    files = [f"{standard}/sg13g2_stdcell_{cells}.lib", f"{kit}/sg13g2_io/lib/sg13g2_io_{pads}.lib",
             os.environ.get("IO_FILLER_LIB", "build/kit/iboc_io_fillers.lib")]
    files += [f"{kit}/sg13g2_sram/lib/RM_IHPSG13_1P_{size}_c2_bm_bist_{memories}.lib" for size in SRAMS]
    for path in files:
        if not os.path.exists(path):
            raise FileNotFoundError(path)
    return files


def read_result(path):
    result = {"sink": {}, "setup": {}, "hold": {}}
    for line in open(path):
        words = line.replace("\\", "").split()
        if words[0] == "sink" and len(words) == 7:
            result["sink"][words[1]] = (words[2], words[3], float(words[5]), float(words[6]))
        elif words[0] in ("setup", "hold") and len(words) == 3:
            slack = float(words[2])
            result[words[0]][words[1]] = min(slack, result[words[0]].get(words[1], slack))
        elif words[0] != "parasitics":
            raise ValueError(f"{path}: unread line: {line.strip()}")
    if not result["sink"] or not result["setup"] or not result["hold"]:
        raise ValueError(f"{path}: no sinks or slacks")
    return result


def run_case(case, layout, work, threads):
    name, views, timer, spefs = case
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_correlation.tcl")
    jobs = [(mode, corner) for mode in MODES for corner in spefs]

    def run(job):
        mode, corner = job
        output = os.path.join(work, f"{name}_{mode}_{corner}.txt")
        log = os.path.join(work, f"{name}_{mode}_{corner}.log")
        if os.path.exists(output):
            os.remove(output)
        environment = dict(os.environ, CHECK_LAYOUT=layout, CHECK_MODE=mode, CHECK_CLOCKS="propagated",
                           CHECK_LIBS=" ".join(libraries(views, corner)), CHECK_OUT=output,
                           CHECK_SPEF=spefs[corner], CHECK_THREADS="1")
        with open(log, "w") as handle:
            status = subprocess.run([*shlex.split(timer), script], env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=1800).returncode
        if status != 0 or not os.path.exists(output):
            raise RuntimeError(f"case {name}, {mode} at {corner} failed (see {log})")
        return job, read_result(output)

    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        return dict(pool.map(run, jobs))


def sink_kind(master):
    if master.startswith("RM_"):
        return "macro"
    if "lgcp" in master:
        return "gate"
    if master.startswith("sg13g2_dl"):
        return "latch"
    return "register"


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))] if ordered else float("nan")


def compare_arrivals(case, reference, corners):
    """Differences in ns of late and early arrival, at every sink and at the registers alone."""
    rows = []
    for mode in ARRIVAL_MODES:
        for corner in corners:
            own = case[(mode, corner)]["sink"]
            base = reference[(mode, corner)]["sink"]
            common = sorted(set(own) & set(base))
            row = {"mode": mode, "corner": corner, "sinks": len(common), "missing": len(set(base) - set(own))}
            for kind in ("all", "register"):
                names = [name for name in common if kind == "all" or sink_kind(base[name][0]) == kind]
                for side, index in (("late", 2), ("early", 3)):
                    differences = {name: own[name][index] - base[name][index] for name in names}
                    sizes = [abs(value) for value in differences.values()]
                    worst = max(differences, key=lambda name: abs(differences[name])) if differences else ""
                    # the same difference less its mean over the sink's clock, which is what skew sees
                    by_clock = {}
                    for name, value in differences.items():
                        by_clock.setdefault(base[name][1], []).append(value)
                    offsets = {clock: sum(values) / len(values) for clock, values in by_clock.items()}
                    centred = [abs(value - offsets[base[name][1]]) for name, value in differences.items()]
                    row[f"{kind}_{side}"] = {
                        "count": len(names), "max": max(sizes, default=float("nan")), "p99": percentile(sizes, 0.99),
                        "mean": sum(differences.values()) / len(differences) if differences else float("nan"),
                        "centred_max": max(centred, default=float("nan")), "centred_p99": percentile(centred, 0.99),
                        "clock_offsets": offsets, "worst": worst,
                        "worst_kind": sink_kind(base[worst][0]) if worst else ""}
            rows.append(row)
    return rows


def compare_slacks(case, reference, count, corners):
    rows = []
    for kind, checked in (("setup", SETUP), ("hold", HOLD)):
        jobs = [(mode, corner) for corner in corners if corner in checked["corners"] for mode in checked["modes"]]
        for mode, corner in jobs:
            own = case[(mode, corner)][kind]
            base = reference[(mode, corner)][kind]
            worst = sorted(base, key=lambda name: base[name])[:count]
            found = [name for name in worst if name in own]
            differences = {name: own[name] - base[name] for name in found}
            largest = max(differences, key=lambda name: abs(differences[name])) if differences else ""
            rows.append({"check": kind, "mode": mode, "corner": corner, "endpoints": len(found),
                         "missing": len(worst) - len(found),
                         "reference_worst": base[worst[0]] if worst else float("nan"),
                         "case_worst": min(own.values()) if own else float("nan"),
                         "max": abs(differences[largest]) if largest else float("nan"),
                         "mean": sum(differences.values()) / len(differences) if differences else float("nan"),
                         "mean_abs": sum(abs(value) for value in differences.values()) / len(differences)
                         if differences else float("nan"),
                         "worst": largest})
    return rows


def read_signoff(folder):
    """Sign-off's own slack per endpoint, {(mode, corner): {setup: {pin: ns}, hold: {...}}}."""
    found = {}
    for mode in MODES:
        for corner, names in CORNERS.items():
            path = os.path.join(folder, mode, names[0], "sta.tsv")
            if not os.path.exists(path):
                continue
            slacks = {"setup": {}, "hold": {}}
            for line in open(path):
                words = line.rstrip("\n").split("\t")
                if words[0] == "slack":
                    side = "setup" if words[1] == "max" else "hold"
                    value = float(words[4])
                    slacks[side][words[5]] = min(value, slacks[side].get(words[5], value))
            found[(mode, corner)] = slacks
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF of the routed layout")
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=["slow", "fast"],
                        help="corners timed, each in a session of its own; setup is compared at slow and typ, "
                             "hold at typ and fast")
    parser.add_argument("--case", nargs="+", action="append", required=True, metavar="NAME VIEWS TIMER SPEF",
                        help="VIEWS is signoff, platform or kit, followed by one SPEF for each corner in the order "
                             "of --corners; the first case is the reference")
    parser.add_argument("--paths", type=int, default=200, help="worst endpoints of the reference compared")
    parser.add_argument("--arrival-ns", type=float, default=0.030, help="largest arrival difference at a register")
    parser.add_argument("--signoff-timing", help="sign-off's timing folder, whose slacks the reference is held to")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--json")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    if len(set(args.corners)) != len(args.corners):
        sys.exit(f"clock correlation: FAIL, a corner is named twice in {' '.join(args.corners)}")
    for case in args.case:
        if len(case) != 3 + len(args.corners):
            sys.exit(f"clock correlation: FAIL, case {case[0]} needs one SPEF for each of {' '.join(args.corners)}, "
                     f"not {len(case) - 3}")
    cases = [(name, views, timer, dict(zip(args.corners, spefs))) for name, views, timer, *spefs in args.case]
    if len(cases) < 2 or any(views not in ("signoff", "platform", "kit") for _, views, _, _ in cases):
        sys.exit("clock correlation: FAIL, give a reference and one case or more, each with views signoff, platform or kit")
    try:
        results = {case[0]: run_case(case, args.layout, args.work, args.threads) for case in cases}
    except (RuntimeError, ValueError, FileNotFoundError) as error:
        sys.exit(f"clock correlation: FAIL, {error}")

    reference_name = cases[0][0]
    reference = results[reference_name]
    summary = {"reference": reference_name, "cases": {}}
    faults = []
    if args.signoff_timing:
        signoff = read_signoff(args.signoff_timing)
        if not signoff:
            faults.append(f"no sign-off timing read from {args.signoff_timing}")
        faults += [f"sign-off timing has no {mode} session at {corner}" for mode, corner in reference
                   if signoff and (mode, corner) not in signoff]
        summary["signoff"] = compare_slacks({job: signoff.get(job, {"setup": {}, "hold": {}}) for job in reference},
                                            reference, args.paths, args.corners)

    for name, _, _, _ in cases[1:]:
        summary["cases"][name] = {"arrivals": compare_arrivals(results[name], reference, args.corners),
                                  "slacks": compare_slacks(results[name], reference, args.paths, args.corners)}

    print(f"clock arrival against {reference_name}, ns (case minus reference)")
    print(f"{'case':12} {'mode':6} {'corner':6} {'sinks':>6} {'late max':>8} {'p99':>6} {'early max':>9} {'p99':>6} "
          f"{'regs max':>8} {'mean':>7} {'centred':>7} {'p99':>6}  worst sink")
    for name, found in summary["cases"].items():
        for row in found["arrivals"]:
            late, early, registers = row["all_late"], row["all_early"], row["register_late"]
            print(f"{name:12} {row['mode']:6} {row['corner']:6} {row['sinks']:6d} {late['max']:8.3f} {late['p99']:6.3f} "
                  f"{early['max']:9.3f} {early['p99']:6.3f} {registers['max']:8.3f} {registers['mean']:7.3f} "
                  f"{late['centred_max']:7.3f} {late['centred_p99']:6.3f}  {late['worst']} ({late['worst_kind']})")
            worst_register = max(row["register_late"]["max"], row["register_early"]["max"])
            if not worst_register <= args.arrival_ns:
                faults.append(f"{name} {row['mode']} {row['corner']}: a register's clock arrives "
                              f"{worst_register:.3f} ns from the reference's")
            if row["missing"]:
                faults.append(f"{name} {row['mode']} {row['corner']}: {row['missing']} sinks of the reference not timed")

    print()
    print(f"slack of the reference's {args.paths} worst endpoints, ns (case minus reference)")
    print(f"{'case':12} {'check':5} {'mode':6} {'corner':6} {'ends':>5} {'ref worst':>9} {'own worst':>9} {'max':>6} "
          f"{'mean':>7} {'mean abs':>8}  largest at")
    rows = [("signoff", row) for row in summary.get("signoff", [])]
    rows += [(name, row) for name, found in summary["cases"].items() for row in found["slacks"]]
    for name, row in rows:
        print(f"{name:12} {row['check']:5} {row['mode']:6} {row['corner']:6} {row['endpoints']:5d} "
              f"{row['reference_worst']:9.3f} {row['case_worst']:9.3f} {row['max']:6.3f} {row['mean']:7.3f} "
              f"{row['mean_abs']:8.3f}  {row['worst']}")
        if row["missing"]:
            faults.append(f"{name} {row['check']} {row['mode']} {row['corner']}: {row['missing']} endpoints not timed")

    if args.json:
        with open(args.json, "w") as handle:
            json.dump(summary, handle, indent=1)
    for fault in faults:
        print(f"fault: {fault}")
    print(f"clock correlation: {'FAIL' if faults else 'PASS'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
