#!/usr/bin/env python3
"""The spare-cell, decap, pad-list and IR-drop checks must reject their bad inputs."""

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CASES = os.path.join(HERE, "backend_checks")
KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
LEFS = [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(KIT, "sg13g2_io", "lef", "sg13g2_io.lef"),
        os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "bondpad_70x70.lef")]

CHECKS = [
    (["check_spares.py", os.path.join(CASES, "spares.def"), "--lef", *LEFS],
     ["spare cells are 0.79 % of the instances", "1 spare inputs are not tied",
      "1 spare flip-flops are off the clock tree", "farther than 200 um from every spare cell"]),
    (["check_spares.py", os.path.join(CASES, "spares_used.def"), "--used", os.path.join(CASES, "spares_plan.tcl"),
      "--lef", *LEFS],
     ["spare inputs not tied: 0", "spare_0_1 is listed as used, and its scan pin SCD is not tied",
      "spare_0_2 is listed as used, but every input of it is still tied",
      "spare_7_1 is listed as used, but is no spare cell of the layout"]),
    (["check_decap.py", os.path.join(CASES, "decap.def"), "--lef", *LEFS],
     ["decap is 1.00 % of the standard-cell area, below 4 %"]),
    (["pad_list.py", os.path.join(CASES, "pads.def"), "--lef", *LEFS],
     ["4 distinct signal pads of 4, not 49", "4 pads on the west side, not 13", "0 pads on the east side, not 25",
      "0 VDD pads on the west side, not 2"]),
    (["pad_list.py", os.path.join(CASES, "pads.def"), "--top", "iboc_single", "--lef", *LEFS],
     ["4 distinct signal pads of 4, not 46", "4 pads on the west side, not 10", "0 pads on the east side, not 23",
      "0 VDD pads on the south side, not 2"]),
    (["ir_drop.py", "--work", os.path.join(CASES, "ir"), "--judge-only"],
     ["receive VDD drop is 2.60 %, over 2 %"]),
    (["ir_drop.py", "--work", os.path.join(CASES, "ir_sparse"), "--judge-only"],
     ["receive activity covers 0.0 % of the pins, below 95 %", "bist activity covers 0.0 % of the pins, below 95 %"]),
]

failed = []
for command, expected in CHECKS:
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", command[0]), *command[1:]],
                            capture_output=True, text=True)
    missing = [text for text in expected if text not in result.stdout]
    # the bad inputs' misses are printed only when the check fails to find them, so that a log of the
    # real layout's checks never carries them
    if result.returncode != 1 or missing:
        print(result.stdout, end="")
        failed.append(f"{command[0]} passed a bad input or missed: {missing}")
    else:
        case = next(argument for argument in command if argument.startswith(CASES))
        print(f"{command[0]} rejects {os.path.relpath(case, CASES)}")
for line in failed:
    print(line)
if failed:
    sys.exit(1)
print("the layout checks reject every bad input")
