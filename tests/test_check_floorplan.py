#!/usr/bin/env python3
"""The floorplan check must reject a layout with a turned macro, a cell in a halo, a short scan set and misplaced lockup latches."""

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
LEFS = [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(KIT, "sg13g2_io", "lef", "sg13g2_io.lef")]
LEFS += [os.path.join(KIT, "sg13g2_sram", "lef", f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef")
         for size in ("1024x32", "512x32", "512x64", "1024x16")]
EXPECTED = [
    "macro twiddle is N, not W",
    "cell u_core.stray_cell inside the halo of twiddle",
    "5 scan chains, not 6",
    "flip-flops without scan",
    "chain 4 ends on the synchronizer stage",
    "chain 0 has a lockup latch between u_core.chain0_bit0 and u_core.chain0_bit1, both on clk_core",
    "chain 1 passes from u_core.chain1_bit0 (clk_core) to u_core.chain1_bit1 (tuner_bclk_core) without a lockup latch",
]

result = subprocess.run(
    [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"),
     os.path.join(HERE, "check_floorplan", "bad_layout.def"),
     os.path.join(ROOT, "flow", "settings.tcl"),
     os.path.join(HERE, "check_floorplan", "bad_chains.txt"),
     os.path.join(HERE, "check_floorplan", "stats.txt"),
     "--lef", *LEFS],
    capture_output=True, text=True)
print(result.stdout, end="")
missing = [text for text in EXPECTED if text not in result.stdout]
if result.returncode != 1 or missing:
    sys.exit(f"check_floorplan.py passed a bad layout or missed: {missing}")
print("check_floorplan.py rejects the bad layout")
