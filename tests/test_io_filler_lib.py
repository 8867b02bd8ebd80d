"""The run-time view of the pad ring's corner and filler cells keeps those cells alone, and fails
on a library that has none or whose groups do not close."""

import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "io_filler_lib.py"
LIBRARY = """library (placeholder) {
    time_unit : "1ps";
    cell (sg13g2_Corner) { area : 1.0; }
    cell (sg13g2_IOPadIn) { pin (c2p) { max_transition : 200; } }
    cell (sg13g2_Filler200) { area : 2.0; }
}
"""


def run(tmp_path, text):
    source, output = tmp_path / "in.lib", tmp_path / "out.lib"
    source.write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(source), "-o", str(output)], capture_output=True, text=True)
    return result, output


def test_keeps_corner_and_filler_cells_only(tmp_path):
    result, output = run(tmp_path, LIBRARY)
    assert result.returncode == 0, result.stderr
    written = output.read_text()
    assert "sg13g2_Corner" in written and "sg13g2_Filler200" in written
    assert "sg13g2_IOPadIn" not in written and "max_transition : 200" not in written
    assert written.count("{") == written.count("}")


def test_fails_without_filler_cells(tmp_path):
    result, _ = run(tmp_path, LIBRARY.replace("sg13g2_Corner", "other_a").replace("sg13g2_Filler200", "other_b"))
    assert result.returncode != 0


def test_fails_on_an_open_group(tmp_path):
    result, _ = run(tmp_path, "library (x) {\n    cell (sg13g2_Corner) { area : 1.0;\n")
    assert result.returncode != 0
