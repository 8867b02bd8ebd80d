#!/usr/bin/env python3
"""Compare the chip's ports with real clock gates and with every gate held open."""

import argparse
import concurrent.futures
import json
import os
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
PERIOD_NS = "9.598"
RUN_SECONDS = 600


def kit_models():
    kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    models = [
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    ]
    for model in models:
        if not model.is_file():
            sys.exit(f"gating-check: FAIL, kit model {model} is missing")
    # the kit's pad models drive their pad pin both ways, which Verilator refuses
    return [str(model) for model in models] + [str(HERE / "pad_cells.sv")]


def build(root, source, design, variant, out, threads):
    files = [str(root / name) for name in design["files"]]
    if variant == "open":
        files = [name for name in files if not name.endswith("/clock_gate.sv")]
        files.append(str(HERE / "clock_gate_open.sv"))
    bench = design["bench"]
    files += [str(root / name) for name in bench["files"]]
    files += [str(source / "tb" / "sram_models.sv"), str(HERE / "port_monitor.sv")]
    obj = out / variant
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", bench["top"],
               "--Mdir", str(obj), "-o", "bench", "-j", str(threads), "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "-I" + str(source / "rtl"), "-I" + str(source / "tb")]
    command += ["-D" + name for name in bench.get("defines", [])]
    command += kit_models() + files
    log = out / f"build_{variant}.log"
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=root, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f"build {variant}: FAIL, see {log}")
        return None
    return obj / "bench"


def run_name(plusargs):
    return plusargs.lstrip("+").replace(" +", ",")[:60]


def file_name(name):
    # a run's name can hold a path (a copy's cases folder): its records stay in the output folder
    return name.replace("/", "_")


def run(root, binary, variant, name, plusargs, out, every):
    name = file_name(name)
    record = out / f"{variant}.{name}.ports"
    log = out / f"{variant}.{name}.log"
    command = [str(binary), "+verilator+seed+1"] + plusargs.split() + [
        f"+period_ns={PERIOD_NS}", f"+gating_record={record}", f"+gating_every={every}"]
    # a run that hangs counts as failed
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, cwd=root, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS).returncode
        except subprocess.TimeoutExpired:
            status = None
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    errors = [line for line in lines if line.startswith("%Error") or "Assertion failed" in line]
    passed = status == 0 and verdicts[-1:] == ["BENCH PASS"] and not errors
    figure = next((line.split()[2] for line in lines if line.startswith("FIGURE symbol_cycles")), None)
    return passed, record, figure


def first_difference(gated, opened):
    if not gated.is_file() or not opened.is_file():
        return "record missing"
    for number, (left, right) in enumerate(zip(gated.read_text().splitlines(),
                                               opened.read_text().splitlines()), 1):
        if left != right:
            return f"line {number}: gated '{left}' against open '{right}'"
    if gated.stat().st_size != opened.stat().st_size:
        return "records differ in length"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", default=".", help="checkout whose RTL and testbench are compared")
    parser.add_argument("--design", help="design description of a patched copy, whose paths and runs start "
                        "from the project's root; its RTL and testbench are compared")
    parser.add_argument("--out", default="build/gating", help="build and record folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--every", type=int, default=1000, help="clk cycles per record line")
    args = parser.parse_args()

    root = pathlib.Path(args.root).resolve()
    design_path = pathlib.Path(args.design).resolve() if args.design else root / "design.json"
    source = design_path.parent
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads(design_path.read_text())
    # a copy's description gives each run a name and its plusargs
    runs = [(run_name(run), run) if isinstance(run, str) else (run["name"], run["plusargs"])
            for run in design["bench"]["plusargs"]]
    if not runs:
        sys.exit("gating-check: FAIL, design.json lists no bench runs")
    names = [name for name, _ in runs]
    if len(set(map(file_name, names))) != len(names):
        sys.exit("gating-check: FAIL, two bench runs share a name")

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        builds = {variant: pool.submit(build, root, source, design, variant, out, max(1, args.threads // 2))
                  for variant in ("gated", "open")}
    binaries = {variant: future.result() for variant, future in builds.items()}
    if None in binaries.values():
        sys.exit("gating-check: FAIL, a build failed")

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        for name, plusargs in runs:
            for variant in ("gated", "open"):
                jobs[(name, variant)] = pool.submit(run, root, binaries[variant], variant, name, plusargs,
                                                    out, args.every)
    failures = 0
    for name, plusargs in runs:
        gated_pass, gated_record, figure = jobs[(name, "gated")].result()
        open_pass, open_record, _ = jobs[(name, "open")].result()
        difference = first_difference(gated_record, open_record)
        verdict = "PASS" if gated_pass and open_pass and difference is None else "FAIL"
        notes = []
        if not gated_pass:
            notes.append("gated bench failed")
        if not open_pass:
            notes.append("open bench failed")
        if difference:
            notes.append(f"ports differ at {difference}")
        if figure:
            notes.append(f"symbol_cycles {figure}")
        print(f"{verdict} {name}" + (": " + "; ".join(notes) if notes else ""))
        failures += verdict == "FAIL"

    if failures:
        sys.exit(f"gating-check: FAIL, {failures} of {len(runs)} runs")
    print(f"gating-check: PASS, {len(runs)} runs with identical ports")


if __name__ == "__main__":
    main()
