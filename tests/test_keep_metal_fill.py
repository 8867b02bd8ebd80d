"""The ECO's GDS keeps the start's fill, less the squares that an added wire comes too near, and the
script fails on a start without fill, on a layer it can't read, and on a kept square under a new wire."""

import importlib.util
import pathlib
import subprocess
import sys

import klayout.db as db
import pytest

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "keep_metal_fill.py"
LAYERS = [8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134]
TOP = "chip"


def um(value):
    return round(value * 1000)


def layout_with_fill(path, fill_offset=0.0, wires=(), layers=LAYERS, fill=True):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    for index, layer in enumerate(layers):
        top.shapes(layout.layer(layer, 0)).insert(db.Box(um(index), um(-20), um(index + 0.5), um(-19)))
    if fill:
        # five Metal2 squares of 1 um at a pitch of 2 um, and one Metal1 square
        metal2 = layout.create_cell("fill_Metal2_0")
        metal2.shapes(layout.layer(10, 22)).insert(db.Box(0, 0, um(1), um(1)))
        start = db.Vector(um(fill_offset), um(10))
        top.insert(db.CellInstArray(metal2.cell_index(), db.Trans(start), db.Vector(um(2), 0), db.Vector(0, um(2)), 5, 1))
        metal1 = layout.create_cell("fill_Metal1_0")
        metal1.shapes(layout.layer(8, 22)).insert(db.Box(0, 0, um(1), um(1)))
        top.insert(db.CellInstArray(metal1.cell_index(), db.Trans(db.Vector(um(fill_offset), um(30)))))
    for layer, box in wires:
        top.shapes(layout.layer(layer, 0)).insert(box)
    layout.write(str(path))


# one wire 0.3 um right of the third square, which goes, 0.5 um left of the fourth, which stays, and one
# over the fifth
WIRES = [(10, db.Box(um(5.3), um(5), um(5.5), um(15))), (10, db.Box(um(8.2), um(10.2), um(8.8), um(10.8))),
         (29, db.Box(um(12), um(12), um(12.2), um(12.2)))]


def run(tmp_path, start, eco):
    output = tmp_path / "out.gds"
    report = tmp_path / "fill.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), str(start), str(eco), "--top", TOP, "-o", str(output),
                             "-r", str(report)], capture_output=True, text=True)
    return result, output, report


def shapes(path, layer, datatype):
    layout = db.Layout()
    layout.read(str(path))
    index = layout.find_layer(layer, datatype)
    if index is None:
        return []
    return sorted(polygon.bbox().to_s() for polygon in db.Region(layout.cell(TOP).begin_shapes_rec(index)).each())


def test_keeps_start_fill_less_the_squares_near_new_wires(tmp_path):
    start, eco = tmp_path / "start.gds", tmp_path / "eco.gds"
    layout_with_fill(start)
    layout_with_fill(eco, fill_offset=0.7, wires=WIRES)
    result, output, report = run(tmp_path, start, eco)
    assert result.returncode == 0, result.stdout + result.stderr
    kept = shapes(output, 10, 22)
    assert kept == sorted(db.Box(um(x), um(10), um(x + 1), um(11)).to_s() for x in (0, 2, 6))
    assert shapes(output, 8, 22) == shapes(start, 8, 22)
    for layer in LAYERS:
        assert shapes(output, layer, 0) == shapes(eco, layer, 0)
    lines = report.read_text().splitlines()
    assert "Metal2 10 3 2 0.300 2 0.42 M2Fil.c" in lines
    assert "Metal1 8 1 0 - 0 0.42 M1Fil.c" in lines
    assert "Via2 29 - - - 1 - -" in lines


def test_fails_on_a_start_without_fill(tmp_path):
    start, eco = tmp_path / "start.gds", tmp_path / "eco.gds"
    layout_with_fill(start, fill=False)
    layout_with_fill(eco, fill_offset=0.7, wires=WIRES)
    result, output, _ = run(tmp_path, start, eco)
    assert result.returncode != 0
    assert "has no fill" in result.stderr
    assert not output.exists()


def test_fails_on_a_missing_layer(tmp_path):
    start, eco = tmp_path / "start.gds", tmp_path / "eco.gds"
    layout_with_fill(start)
    layout_with_fill(eco, fill_offset=0.7, layers=[layer for layer in LAYERS if layer != 49])
    result, _, _ = run(tmp_path, start, eco)
    assert result.returncode != 0
    assert "can't read Via3 (49/0)" in result.stderr


def test_fails_on_a_kept_square_under_a_new_wire(tmp_path, monkeypatch):
    start, eco, output = tmp_path / "start.gds", tmp_path / "eco.gds", tmp_path / "out.gds"
    layout_with_fill(start)
    layout_with_fill(eco, fill_offset=0.7, wires=WIRES)
    specification = importlib.util.spec_from_file_location("keep_metal_fill", SCRIPT)
    script = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(script)
    monkeypatch.setattr(script, "squares_to_drop", lambda *arguments: ({}, {layer: None for _, layer, *_ in script.METALS}))
    monkeypatch.setattr(sys, "argv", ["keep_metal_fill.py", str(start), str(eco), "--top", TOP, "-o", str(output)])
    with pytest.raises(SystemExit) as exit:
        script.main()
    assert "Metal2 kept fill squares over an added shape 1, nearer to one than 0.42 um (M2Fil.c) 1" in str(exit.value)
    assert not output.exists()
