#!/usr/bin/env python3
"""Times the final layout on the flow's standard-cell views and on sign-off's, with the same parasitics,
and compares the worst paths and the pin capacitances of their cells."""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

MODES = ("func", "shift", "mbist")
CORNERS = {
    "slow_1p08V_125C": ("slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
    "typ_1p20V_25C": ("typ_1p2V_3p3V_25C", "typ_1p20V_25C"),
    "fast_1p32V_m40C": ("fast_1p32V_3p6V_m40C", "fast_1p32V_m55C"),
}
SRAMS = ("1024x32", "512x32", "512x64", "1024x16")
VIEWS = ("flow", "signoff", "flow_without_ranges")


def without_ranges(source, work, write=False):
    """A copy of a Liberty file without its pin capacitance ranges, so that every pin keeps one value."""
    copy = os.path.join(work, "liberty", os.path.basename(source))
    if write:
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        with open(source) as original, open(copy, "w") as stripped:
            stripped.writelines(line for line in original if "capacitance_range" not in line)
    return copy


def libraries(view, corner, work=None):
    """The views differ in the standard cells alone. The flow platform's memory views differ from the
    kit's only in how one limit is written, so every view takes the kit's."""
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib")
    pads, memories = CORNERS[corner]
    cells = platform if view == "signoff" else f"{kit}/sg13g2_stdcell/lib"
    standard = f"{cells}/sg13g2_stdcell_{corner}.lib"
    if view == "flow_without_ranges":
        standard = without_ranges(standard, work)
    files = [standard, f"{kit}/sg13g2_io/lib/sg13g2_io_{pads}.lib",
             os.environ.get("IO_FILLER_LIB", "build/kit/iboc_io_fillers.lib")]
    files += [f"{kit}/sg13g2_sram/lib/RM_IHPSG13_1P_{size}_c2_bm_bist_{memories}.lib" for size in SRAMS]
    for path in files:
        if not os.path.exists(path):
            raise FileNotFoundError(path)
    return files


def read_result(path):
    result = {"end": {"setup": {}, "hold": {}}, "stage": {"setup": [], "hold": []}, "path": {}}
    for line in open(path):
        words = line.split()
        if words and words[0] in ("setup", "hold") and len(words) == 3:
            result[words[0]] = (float(words[1]), float(words[2]))
        elif words and words[0] == "end" and len(words) == 4:
            result["end"][words[1]][words[2]] = float(words[3])
        elif words and words[0] == "path" and len(words) == 8:
            result["path"][words[1]] = (words[2], *(float(word) for word in words[3:]))
        elif words and words[0] == "stage" and len(words) == 6:
            load = None if words[5] == "-" else float(words[5])
            result["stage"][words[1]].append((words[2], words[3], float(words[4]), load))
        else:
            raise ValueError(f"{path}: unread line: {line.strip()}")
    for kind in ("setup", "hold"):
        if kind not in result or not result["end"][kind] or not result["stage"][kind] or kind not in result["path"]:
            raise ValueError(f"{path}: no {kind} result")
    return result


def pin_capacitances(path, cells):
    """{(cell, pin): {attribute: value or (low, high)}} for the named cells of a Liberty file."""
    found = {}
    cell = pin = None
    depth = cell_depth = pin_depth = 0
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match and cell is None and match.group(1) in cells:
            cell, cell_depth = match.group(1), depth
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match and cell is not None and pin is None:
            pin, pin_depth = match.group(1), depth
        if pin is not None and depth == pin_depth + 1:
            match = re.match(r"\s*((?:rise_|fall_)?capacitance)\s*:\s*([-0-9.eE]+)", line)
            if match:
                found.setdefault((cell, pin), {})[match.group(1)] = float(match.group(2))
            match = re.match(r"\s*((?:rise|fall)_capacitance_range)\s*\(\s*([-0-9.eE]+)\s*,\s*([-0-9.eE]+)", line)
            if match:
                found.setdefault((cell, pin), {})[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    return found


def run(script, timer, layout, spef, work, job):
    view, mode, corner = job
    output = os.path.join(work, f"{view}_{mode}_{corner}.txt")
    if os.path.exists(output):
        os.remove(output)
    environment = dict(os.environ, CHECK_LAYOUT=layout, CHECK_MODE=mode, CHECK_CLOCKS="propagated",
                       CHECK_LIBS=" ".join(libraries(view, corner, work)), CHECK_OUT=output, CHECK_SPEF=spef[corner],
                       CHECK_THREADS="1")
    log = os.path.join(work, f"{view}_{mode}_{corner}.log")
    with open(log, "w") as handle:
        status = subprocess.run([*shlex.split(timer), script], env=environment, stdout=handle,
                                stderr=subprocess.STDOUT, timeout=1800).returncode
    if status != 0 or not os.path.exists(output):
        raise RuntimeError(f"the {view} session of {mode} at {corner} failed (see {log})")
    return job, read_result(output)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF of the final layout")
    parser.add_argument("--spef", nargs="+", required=True, help="CORNER=FILE for each corner")
    parser.add_argument("--timer", default="openroad -exit -no_init")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "views_timing.tcl")
    spef = dict(item.split("=", 1) for item in args.spef)
    if sorted(spef) != sorted(CORNERS):
        sys.exit(f"views: FAIL, parasitics given for {sorted(spef)}, not for {list(CORNERS)}")
    for path in [args.layout, *spef.values()]:
        if not os.path.exists(path):
            sys.exit(f"views: FAIL, {path} does not exist")
    os.makedirs(args.work, exist_ok=True)
    for corner in CORNERS:
        without_ranges(libraries("flow", corner)[0], args.work, write=True)
    jobs = [(view, mode, corner) for mode in MODES for corner in CORNERS for view in VIEWS]
    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
            results = dict(pool.map(lambda job: run(script, args.timer, args.layout, spef, args.work, job), jobs))
    except (RuntimeError, ValueError, FileNotFoundError) as error:
        sys.exit(f"views: FAIL, {error}")

    for corner in CORNERS:
        print(f"parasitics at {corner}: {spef[corner]}")
    print("worst slack and total negative slack in ns; flow: the kit's standard-cell Liberty, "
          "signoff: the flow platform's, no ranges: the kit's without its pin capacitance ranges; "
          "the shift of the endpoints that both views list, from flow to signoff")
    print(f"{'mode':6} {'corner':16} {'kind':6} {'flow WNS':>9} {'signoff WNS':>11} {'difference':>10} "
          f"{'no ranges':>9} {'flow TNS':>9} {'signoff TNS':>11} {'common ends':>11} {'mean':>7} {'largest':>7}")
    for mode in MODES:
        for corner in CORNERS:
            flow, signoff = results[("flow", mode, corner)], results[("signoff", mode, corner)]
            stripped = results[("flow_without_ranges", mode, corner)]
            for kind in ("setup", "hold"):
                ours, theirs = flow["end"][kind], signoff["end"][kind]
                common = sorted(set(ours) & set(theirs))
                shifts = [theirs[end] - ours[end] for end in common]
                mean = sum(shifts) / len(shifts) if shifts else float("nan")
                largest = max(shifts, key=abs) if shifts else float("nan")
                print(f"{mode:6} {corner:16} {kind:6} {flow[kind][0]:9.3f} {signoff[kind][0]:11.3f} "
                      f"{signoff[kind][0] - flow[kind][0]:10.3f} {stripped[kind][0]:9.3f} "
                      f"{flow[kind][1]:9.3f} {signoff[kind][1]:11.3f} "
                      f"{len(common):11d} {mean:7.3f} {largest:7.3f}")

    # the worst setup path at the slow corner and the worst hold path at the fast one, stage by stage
    cells = set()
    for kind, corner in (("setup", "slow_1p08V_125C"), ("hold", "fast_1p32V_m40C")):
        flow, signoff = results[("flow", "func", corner)], results[("signoff", "func", corner)]
        print(f"worst {kind} path, func at {corner}, on the flow's views; delays in ns and loads in pF")
        print(f"{'pin':60} {'cell':24} {'flow':>7} {'signoff':>7} {'load':>7} {'load':>7}")
        theirs = {pin: (delay, load) for pin, _, delay, load in signoff["stage"][kind]}
        for pin, cell, delay, load in flow["stage"][kind]:
            other = theirs.get(pin, (float("nan"), None))
            loads = [f"{value:7.4f}" if value is not None else f"{'':7}" for value in (load, other[1])]
            print(f"{pin:60} {cell:24} {delay:7.4f} {other[0]:7.4f} {loads[0]} {loads[1]}")
            cells.add(cell)
        same = set(theirs) == {stage[0] for stage in flow["stage"][kind]}
        print(f"data path {sum(stage[2] for stage in flow['stage'][kind]):.4f} ns on the flow's views, "
              f"{sum(delay for delay, _ in theirs.values()):.4f} ns on sign-off's"
              + ("" if same else " (sign-off's worst path is another one)"))
        for view, result in (("flow", flow), ("signoff", signoff)):
            endpoint, launch, capture, pessimism, library, slack = result["path"][kind]
            print(f"{view:8} endpoint {endpoint}: launch clock {launch:.4f}, capture clock {capture:.4f}, "
                  f"reconvergence {pessimism:.4f}, library {library:.4f}, slack {slack:.4f}")

    # input pin capacitance of the path's cells in the two slow Liberty files
    kit_file, platform_file = (libraries(view, "slow_1p08V_125C")[0] for view in ("flow", "signoff"))
    ours, theirs = pin_capacitances(kit_file, cells), pin_capacitances(platform_file, cells)
    if not ours or not theirs:
        sys.exit("views: FAIL, no pin capacitance read for the cells of the worst path")
    print("input pin capacitance of those cells at slow_1p08V_125C in pF: the kit's file, then the platform's")
    for key in sorted(ours):
        if "rise_capacitance_range" not in ours[key] and "capacitance" not in ours[key]:
            continue

        def text(values):
            parts = []
            for name in ("capacitance", "rise_capacitance_range", "fall_capacitance_range"):
                value = values.get(name)
                if isinstance(value, tuple):
                    parts.append(f"{name.split('_')[0]} {value[0]:.5f} to {value[1]:.5f}")
                elif value is not None:
                    parts.append(f"{value:.5f}")
            return ", ".join(parts)
        print(f"{key[0]:24} {key[1]:6} {text(ours[key]):56} | {text(theirs.get(key, {}))}")
    print("views: DONE")


if __name__ == "__main__":
    main()
