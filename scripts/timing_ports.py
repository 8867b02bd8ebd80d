#!/usr/bin/env python3
"""Board timing of every signal port of the final layout in every mode and corner, on sign-off's views, and of
spi_cs_n through the clears of the spi frame flops."""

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


FRAME_CLEAR_CHECKS = ("hold", "recovery", "removal", "crossing")
SCAN_INPUTS = ("SCD", "SCE")


def read_frame_clear(path):
    facts = dict(found={}, route=None, rows=[])
    for line in open(path):
        words = line.split()
        if len(words) == 4 and words[0] == "found" and words[3].isdigit():
            facts["found"][(words[1], words[2])] = int(words[3])
            continue
        if len(words) == 2 and words[0] == "route" and words[1] in ("direct", "synchronizer"):
            facts["route"] = words[1]
            continue
        if len(words) < 3 or words[0] not in FRAME_CLEAR_CHECKS:
            raise ValueError(f"{path}: unread line: {line.strip()}")
        check, register, rest = words[0], words[1], words[2:]
        row = dict(check=check, register=register)
        if rest == ["none"]:
            row["kind"] = "none"
        elif len(rest) == 4 and rest[0] == "bound":
            row.update(kind="bound", slack=float(rest[1]), endpoint=rest[2], through=rest[3])
        elif len(rest) == 12:
            slack, launch_time, capture_time, uncertainty = (float(rest[i]) for i in (1, 4, 7, 9))
            external = 0.0 if rest[8] == "-" else float(rest[8])
            row.update(kind=rest[0], slack=slack, launch=f"{rest[2]} {rest[3]}", capture=f"{rest[5]} {rest[6]}",
                       launch_clock=rest[2], external=external, endpoint=rest[10], through=rest[11])
            # times at spi_cs_n's pin, as for the ports
            if rest[0] == "recovery":
                row["figure"] = ("setup before the edge", capture_time - launch_time - external - slack)
            elif rest[0] in ("hold", "removal"):
                row["figure"] = ("hold after the edge", launch_time + external - capture_time - slack)
        else:
            raise ValueError(f"{path}: unread line: {line.strip()}")
        facts["rows"].append(row)
    return facts


def flop(row):
    """The register of a row; a hold row names the input pin."""
    return row["register"].rsplit("/", 1)[0] if row["check"] == "hold" else row["register"]


def judge_frame_clear(mode, corner, facts):
    """The faults of one session: objects not found, paths missing where the structure needs them, wrong
    kinds of check and negative slack."""
    where = f"{mode} {corner}"
    faults = []
    found = facts["found"]
    for group in ("holding", "frame"):
        names = [name for (each, name) in found if each == group]
        if not names:
            faults.append(f"{where}: the session listed no {group} flops")
        faults += [f"{where}: no {group} flop {name} in the layout" for name in names if found[(group, name)] == 0]
    synchronizer = [count for (group, _), count in found.items() if group == "synchronizer"]
    if not synchronizer or (0 in synchronizer and any(synchronizer)):
        faults.append(f"{where}: the frame-end synchronizer is incomplete ({synchronizer} flops by name)")
    if faults:
        return faults
    route = facts["route"]
    if route is None:
        return [f"{where}: the session gave no route for the frame clears"]

    counts = {group: sum(n for (each, _), n in found.items() if each == group) for group in ("holding", "frame")}
    expected = {"hold": "holding", "recovery": "frame", "removal": "frame"}
    if route == "synchronizer":
        expected["crossing"] = "holding"
    reached = {}
    for check, group in expected.items():
        registers = {flop(row) for row in facts["rows"] if row["check"] == check}
        if len(registers) != counts[group]:
            faults.append(f"{where}: {check} results for {len(registers)} of the {counts[group]} {group} flops")
    for row in facts["rows"]:
        check, register = row["check"], flop(row)
        if check == "hold":
            reached.setdefault(register, False)
        if row["kind"] == "none":
            # pins other than the data inputs have no path from spi_cs_n
            if check != "hold":
                faults.append(f"{where}: no {check} path to {register} on the {route} route")
            continue
        if check == "hold":
            reached[register] = True
        wanted = {"hold": ("hold",), "recovery": ("recovery",), "removal": ("removal",),
                  "crossing": ("bound", "setup")}[check]
        if row["kind"] not in wanted:
            faults.append(f"{where}: the {check} path to {row['endpoint']} ends in a {row['kind']} check")
        # outside shift scan_en is held 0, so a holding flop takes its data input and the scan input's
        # hold says nothing of the write; it is shown but judged in shift alone
        scan_input = check == "hold" and row["register"].rsplit("/", 1)[1] in SCAN_INPUTS and mode != "shift"
        if row["slack"] < 0 and not scan_input:
            faults.append(f"{where}: {check} {row['endpoint']} slack {row['slack']:.3f} ns")
        if check in ("recovery", "removal"):
            if route == "direct" and row["through"] != "-":
                faults.append(f"{where}: spi_cs_n reaches {register} through {row['through']}, not directly, "
                              f"and the layout has no frame-end synchronizer")
            if route == "synchronizer" and row["through"] == "-":
                faults.append(f"{where}: the {check} path to {register} passes no synchronizer flop")
        # the interface lets spi_cs_n rise at once after the last edge
        if check == "hold" and row.get("launch_clock") == "spi_sclk" and row["external"] != 0.0:
            faults.append(f"{where}: spi_cs_n is held {row['external']} ns in the constraints, not 0")
    # with the synchronizer between them, spi_cs_n reaches no holding flop by construction, and the
    # crossing rows show that the frame clears still reach every one
    if route == "direct":
        faults += [f"{where}: no hold path from spi_cs_n to {register}" for register, seen in reached.items() if not seen]
    return faults


def report_frame_clear(results):
    faults = []
    for mode in MODES:
        for corner in CORNERS:
            faults += judge_frame_clear(mode, corner, results[(mode, corner)])
    print("spi_cs_n through the frame flops' clears, clear arcs enabled, worst of every corner and of the holding "
          "flops by input pin; times in ns at the pins")
    print(f"{'mode':6} {'check':12} {'flops':12} {'route':12} {'slack':>8} {'corner':16} {'launch':16} "
          f"{'endpoint':56} figure")
    for mode in MODES:
        if any(results[(mode, corner)]["route"] is None for corner in CORNERS):
            print(f"board: {mode} spi_cs_n through the frame clears: not timed, the flops that it names are missing")
            continue
        routes = "/".join(sorted({results[(mode, corner)]["route"] for corner in CORNERS}))
        worst, flops = {}, {}
        for corner in CORNERS:
            for row in results[(mode, corner)]["rows"]:
                check = row["check"]
                register = flop(row)
                if check == "hold":
                    check = f"hold {row['register'].rsplit('/', 1)[1]}"
                flops.setdefault(row["check"], set()).add(register)
                if row["kind"] == "none":
                    worst.setdefault(check, None)
                    continue
                if worst.get(check) is None or row["slack"] < worst[check][0]["slack"]:
                    worst[check] = (row, corner)
        # pins that no path from spi_cs_n reaches (clock, reset, scan enable) are left out, unless no pin is reached
        holds = [check for check in worst if check.startswith("hold ")]
        if holds and all(worst[check] is None for check in holds):
            worst["hold"] = None
        figures = {}
        for check in sorted(worst, key=lambda name: (FRAME_CLEAR_CHECKS.index(name.split()[0]), name)):
            group = "frame" if check in ("recovery", "removal") else "holding"
            count = f"{len(flops[check.split()[0]])} {group}"
            if worst[check] is None:
                if check in ("hold", "crossing", "recovery", "removal"):
                    print(f"{mode:6} {check:12} {count:12} {routes:12} {'none':>8} {'-':16} {'-':16} {'-':56} "
                          f"no path")
                continue
            row, corner = worst[check]
            figure = ""
            if "figure" in row:
                figure = f"{row['figure'][0]} {row['figure'][1]:.3f}"
                pin = f" at {check.split()[1]}" if check.startswith("hold ") else ""
                figures.setdefault(check.split()[0], []).append(
                    (row["slack"], f"{row['figure'][0].split()[0]} {row['figure'][1]:.2f} ns{pin}"))
            if check.split()[-1] in SCAN_INPUTS and mode != "shift":
                figure += " (scan input, not judged outside shift)"
            print(f"{mode:6} {check:12} {count:12} {routes:12} {row['slack']:8.3f} {corner:16} "
                  f"{row.get('launch', '-'):16} {row['endpoint']:56} {figure}")
        hold = ", ".join(text for _, text in sorted(figures["hold"])) if "hold" in figures else "no path from spi_cs_n"
        release = [min(figures[check])[1] if check in figures else f"{check} not timed" for check in ("recovery", "removal")]
        print(f"board: {mode} spi_cs_n through the frame clears: holding flops {hold}; release at the frame's start "
              f"{', '.join(release)}")
    return faults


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
        os.environ.pop("PORT_TIMING_PART", None)
        outputs = run_sessions(script, args.timer, args.layout, args.work, CORNERS, "propagated", spef, args.threads)
        results = {job: read_ports(path) for job, path in outputs.items()}
        # the clear arcs stay off in the sessions above, so that no other path through a reset tree moves a port's figure
        os.environ["PORT_TIMING_PART"] = "frame_clear"
        outputs = run_sessions(script, args.timer, args.layout, os.path.join(args.work, "frame_clear"), CORNERS,
                               "propagated", spef, args.threads)
        clears = {job: read_frame_clear(path) for job, path in outputs.items()}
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

    faults += report_frame_clear(clears)
    for fault in faults:
        print(f"fault: {fault}")
    print(f"port timing: {'FAIL' if faults else 'PASS'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
