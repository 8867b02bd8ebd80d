#!/usr/bin/env python3
"""Each layout check must fail on its faulty input, for the fault it was given."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = "tests/checks"
SELFTEST = ["CHECK_STAGE=selftest"]
NO_SIGNOFF = "build/checks/selftest/no_signoff"
RELEASE = ["REQUIRE_SIGNOFF_SPEF=1", f"SIGNOFF_OUT={NO_SIGNOFF}"]
NO_PARASITICS = "CHECK_SPEF=" + " ".join(f"{corner}={CASES}/no_parasitics.spef"
                                         for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"))

RUNS = [
    ("scan shift", ["scan-shift", f"CHECK_NETLIST={CASES}/scan_broken.v", f"CHECK_CHAINS={CASES}/scan_broken_chains.txt"],
     ["chain 4 delivered", "scan shift: FAIL"]),
    ("four-state", ["fourstate", f"FOURSTATE_NETLIST={CASES}/x_output.v"],
     ["FOURSTATE sb_valid is x", "four-state: FAIL"]),
    ("flat timing", ["flat-timing", f"CHECK_DEF={CASES}/bad_timing.v"],
     ["func slow_1p08V_125C setup WNS", "flat timing: FAIL"]),
    ("port skew", ["port-skew", f"CHECK_DEF={CASES}/bad_timing.v"],
     ["from the mean, over 0.192 ns", "clock gate late_gate SCE hold slack", "port skew: FAIL"]),
    ("utilization", ["utilization", f"UTILIZATION_DEF={CASES}/overfull.def"],
     ["utilization 0.6564 is outside", "utilization: FAIL"]),
    ("utilization of the derivative", ["utilization", f"UTILIZATION_DEF={CASES}/overfull.def", "TOP=iboc_single"],
     ["utilization 0.6564 is outside 0.527 to 0.537", "utilization: FAIL"]),
    ("flat timing in a release without sign-off's parasitics", ["flat-timing", f"CHECK_DEF={CASES}/bad_timing.v", *RELEASE],
     [f"parasitics at slow_1p08V_125C: {NO_SIGNOFF}/parasitics/slow_1p08V_125C.spef",
      "parasitics of its own sign-off run, and these are missing", "flat timing: FAIL"]),
    ("flat timing in a release without sign-off's report", ["flat-timing", f"CHECK_DEF={CASES}/bad_timing.v",
                                                          "REQUIRE_SIGNOFF_REPORT=1", f"SIGNOFF_OUT={NO_SIGNOFF}"],
     [f"no sign-off report to compare with ({NO_SIGNOFF}/report.json)", "flat timing: FAIL"]),
    ("port timing through the frame clears", ["port-timing", f"CHECK_DEF={CASES}/frame_clear_race.v", NO_PARASITICS],
     ["fault: func fast_1p32V_m40C: hold u_core.u_spi_slave.wr_addr[0]$_DFFE_PN0P_/D slack -", "port timing: FAIL"]),
    ("port timing without the spi flops", ["port-timing", f"CHECK_DEF={CASES}/bad_timing.v", NO_PARASITICS],
     ["no holding flop wr_toggle in the layout", "no frame flop bit_count in the layout", "port timing: FAIL"]),
    ("port skew in a release without sign-off's parasitics", ["port-skew", f"CHECK_DEF={CASES}/bad_timing.v", *RELEASE],
     [f"parasitics at typ_1p20V_25C: {NO_SIGNOFF}/parasitics/typ_1p20V_25C.spef",
      "parasitics of its own sign-off run, and these are missing", "port skew: FAIL"]),
]


def main():
    subprocess.run([sys.executable, os.path.join(ROOT, CASES, "make_bad_inputs.py")], check=True)
    os.makedirs(os.path.join(ROOT, NO_SIGNOFF), exist_ok=True)
    failures = 0
    for name, arguments, expected in RUNS:
        run = subprocess.run(["make", "-s", "-C", ROOT, *arguments, *SELFTEST], capture_output=True, text=True)
        output = run.stdout + run.stderr
        missing = [text for text in expected if text not in output]
        if run.returncode == 0 or missing:
            failures += 1
            print(output[-3000:])
            print(f"{name}: the faulty input was not caught (status {run.returncode}, missing {missing})")
        else:
            print(f"{name}: fails on its faulty input, as it must")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
