#!/usr/bin/env python3
"""The floorplan check must reject a layout with a turned macro, transform banks 1.44 um above the state macros, a cell in a halo, a short scan set, misplaced lockup latches and a gated register across the strip, and the two-branch layout as the derivative's, whose outline differs from the derivative's frozen one."""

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
CASES = [
    ([], [
        "macro twiddle is N, not W",
        "macros xf2 and state_a_up are 1.44 um apart, below the strip gap of 3.78 um",
        "cell u_core.stray_cell inside the halo of twiddle",
        "5 scan chains, not 6",
        "flip-flops without scan",
        "chain 4 ends on the synchronizer stage",
        "chain 0 has a lockup latch between u_core.chain0_bit0 and u_core.chain0_bit1, both on clk_core",
        "chain 1 passes from u_core.chain1_bit0 (clk_core) to u_core.chain1_bit1 (tuner_bclk_core) without a lockup latch",
        "1 of 1 registers of u_core.u_fft_north_clock_gate.gate lie off the north side of the strip between the bands",
    ]),
    # the two-branch layout read as the derivative's
    (["--top", "iboc_single", "--top-settings", os.path.join(ROOT, "flow", "settings_iboc_single.tcl")], [
        "macro state_a_lo is N, not FS",
        "macro xf2 is FS, not N",
        "port tuner_b_ws is not a port of iboc_single",
        "outline holds the synthesized area at 0.560, not",
        "outline die is",
        "outline core_width is",
    ]),
]

failed = []
for options, expected in CASES:
    result = subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"),
         os.path.join(HERE, "check_floorplan", "bad_layout.def"),
         os.path.join(ROOT, "flow", "settings.tcl"),
         os.path.join(HERE, "check_floorplan", "bad_chains.txt"),
         os.path.join(HERE, "check_floorplan", "stats.txt"),
         "--lef", *LEFS, *options],
        capture_output=True, text=True)
    print(result.stdout, end="")
    missing = [text for text in expected if text not in result.stdout]
    if result.returncode != 1 or missing:
        failed.append(f"check_floorplan.py {' '.join(options[:2])} passed a bad layout or missed: {missing}")
if failed:
    sys.exit("\n".join(failed))
print("check_floorplan.py rejects the bad layouts")
