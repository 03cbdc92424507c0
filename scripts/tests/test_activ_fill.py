# Tests of the Activ fill script on small layouts: a clean fill that keeps the kit's distances, and three bad
# inputs that its own checks must reject (a fill shape off the grid, no room to fill, a stray pattern cell)
import subprocess
import sys
from pathlib import Path

import klayout.db as db

SCRIPT = Path(__file__).resolve().parents[1] / "activ_fill.py"


def um(value):
    return int(round(value * 1000))


def make_layout(path, extra=None):
    # A 120 x 80 um block with a row of cells: Activ with GatPoly and Cont across it, and an NWell
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tralee_ics")
    top.shapes(layout.layer(0, 0)).insert(db.Box(0, 0, um(120), um(80)))
    top.shapes(layout.layer(1, 0)).insert(db.Box(um(20), um(30), um(60), um(34)))
    top.shapes(layout.layer(5, 0)).insert(db.Box(um(30), um(28), um(31), um(36)))
    top.shapes(layout.layer(6, 0)).insert(db.Box(um(40), um(31), um(40.16), um(31.16)))
    top.shapes(layout.layer(31, 0)).insert(db.Box(um(18), um(33), um(62), um(40)))
    if extra:
        extra(layout, top)
    layout.write(str(path))


def run(source, target):
    return subprocess.run([sys.executable, str(SCRIPT), str(source), str(target)], capture_output=True, text=True)


def test_fill_keeps_distances(tmp_path):
    make_layout(tmp_path / "in.gds")
    result = run(tmp_path / "in.gds", tmp_path / "out.gds")
    assert result.returncode == 0, result.stdout + result.stderr
    layout = db.Layout()
    layout.read(str(tmp_path / "out.gds"))
    top = layout.top_cell()
    assert [cell.name for cell in layout.each_cell()] == ["tralee_ics"]
    fill = db.Region(top.shapes(layout.layer(1, 22)))
    activ = db.Region(top.shapes(layout.layer(1, 0)))
    poly = db.Region(top.shapes(layout.layer(5, 0)))
    nwell = db.Region(top.shapes(layout.layer(31, 0)))
    assert fill.area() > 0.3 * um(120) * um(80)
    assert fill.inside(db.Region(db.Box(um(1.5), um(1.5), um(118.5), um(78.5)))).count() == fill.count()
    assert fill.separation_check(activ, um(0.42)).is_empty()
    assert fill.separation_check(poly, um(1.1)).is_empty()
    assert fill.interacting(nwell.sized(um(1.0))).is_empty()
    assert fill.space_check(um(1.0)).is_empty()
    assert fill.width_check(um(1.0)).is_empty()


def test_rejects_off_grid_fill(tmp_path):
    make_layout(tmp_path / "in.gds",
                lambda layout, top: top.shapes(layout.layer(1, 22)).insert(db.Box(10001, 10001, 11001, 11001)))
    result = run(tmp_path / "in.gds", tmp_path / "out.gds")
    assert result.returncode != 0
    assert "off the 5 nm grid" in result.stdout
    assert not (tmp_path / "out.gds").exists()


def test_rejects_empty_fill(tmp_path):
    make_layout(tmp_path / "in.gds",
                lambda layout, top: top.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, um(120), um(80))))
    result = run(tmp_path / "in.gds", tmp_path / "out.gds")
    assert result.returncode != 0
    assert "no fill shape was placed" in result.stdout
    assert not (tmp_path / "out.gds").exists()


def test_rejects_stray_pattern_cell(tmp_path):
    def stray(layout, top):
        cell = layout.create_cell("activ_fill_stray")
        cell.shapes(layout.layer(1, 22)).insert(db.Box(0, 0, um(1), um(1)))
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(um(100), um(10))))

    make_layout(tmp_path / "in.gds", stray)
    result = run(tmp_path / "in.gds", tmp_path / "out.gds")
    assert result.returncode != 0
    assert "pattern cells left" in result.stdout
    assert not (tmp_path / "out.gds").exists()
