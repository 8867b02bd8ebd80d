"""Runs one timing session for each mode and corner, side by side."""

import concurrent.futures
import os
import shlex
import subprocess

MODES = ("func", "shift", "mbist")
SRAMS = ("1024x32", "512x32", "512x64", "1024x16")
CORNERS = {
    "slow_1p08V_125C": ("slow_1p08V_125C", "slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
    "typ_1p20V_25C": ("typ_1p20V_25C", "typ_1p2V_3p3V_25C", "typ_1p20V_25C"),
    "fast_1p32V_m40C": ("fast_1p32V_m40C", "fast_1p32V_3p6V_m40C", "fast_1p32V_m55C"),
}


def corner_libraries(corner):
    """The views that sign-off times with: the flow platform's copy of the standard cells and of those
    memories that it has, which differ from the kit's own files in pin capacitance ranges (the kit's
    read some 0.3 ns slower on the worst path), the kit's pads and other memories, and the corner and
    filler pads from their run-time view."""
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib")
    cells, pads, memories = CORNERS[corner]
    libraries = [f"{platform}/sg13g2_stdcell_{cells}.lib",
                 f"{kit}/sg13g2_io/lib/sg13g2_io_{pads}.lib",
                 os.environ.get("IO_FILLER_LIB", "build/kit/iboc_io_fillers.lib")]
    for size in SRAMS:
        name = f"RM_IHPSG13_1P_{size}_c2_bm_bist_{memories}.lib"
        own = os.path.join(platform, name)
        libraries.append(own if os.path.exists(own) else f"{kit}/sg13g2_sram/lib/{name}")
    for library in libraries:
        if not os.path.exists(library):
            raise FileNotFoundError(library)
    return libraries


def run_sessions(script, timer, layout, work, corners, clocks, spef=None, threads=4):
    """Returns {(mode, corner): output file}; raises if a session fails or writes nothing."""
    os.makedirs(work, exist_ok=True)
    jobs = [(mode, corner) for mode in MODES for corner in corners]
    session_threads = max(1, threads // min(threads, len(jobs)))

    def run(job):
        mode, corner = job
        output = os.path.join(work, f"{mode}_{corner}.txt")
        if os.path.exists(output):
            os.remove(output)
        environment = dict(os.environ, CHECK_LAYOUT=layout, CHECK_MODE=mode, CHECK_CLOCKS=clocks,
                           CHECK_LIBS=" ".join(corner_libraries(corner)), CHECK_OUT=output,
                           CHECK_SPEF=(spef or {}).get(corner, ""), CHECK_THREADS=str(session_threads))
        log = os.path.join(work, f"{mode}_{corner}.log")
        with open(log, "w") as handle:
            status = subprocess.run([*shlex.split(timer), script], env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=1800).returncode
        if status != 0 or not os.path.exists(output):
            raise RuntimeError(f"the {mode} session at {corner} failed (see {log})")
        return job, output

    with concurrent.futures.ThreadPoolExecutor(max_workers=min(threads, len(jobs))) as pool:
        return dict(pool.map(run, jobs))
