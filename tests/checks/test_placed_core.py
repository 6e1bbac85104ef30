import pathlib
import subprocess
import sys

from small_def import write_def, write_lef

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "checks" / "placed_core.py"

ROWS = [f"ROW row_{index} coreSite 0 {index * 270} N DO 100 BY 1 STEP 54 0 ;" for index in range(10)]


def cells(count):
    return [(f"cell_{index}", "INVx1", 0, 0) for index in range(count)]


def run(tmp_path, placed_rows=ROWS, placed_die=None, placed_text=None):
    start = write_def(tmp_path / "floorplan.def", components=cells(130), rows=ROWS)
    if placed_die is None:
        end = write_def(tmp_path / "placed.def", components=cells(140), rows=placed_rows)
    else:
        end = write_def(tmp_path / "placed.def", components=cells(140), rows=placed_rows, die=placed_die)
    if placed_text is not None:
        end.write_text(placed_text(end.read_text()))
    lef = write_lef(tmp_path / "cells.lef")
    return subprocess.run([sys.executable, str(SCRIPT), str(start), str(end), str(lef)], capture_output=True, text=True)


def test_same_core_passes(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "start of placement 130 cells" in result.stdout
    assert "end of placement 140 cells" in result.stdout


def test_changed_die_fails(tmp_path):
    result = run(tmp_path, placed_die=(0, 0, 160000, 100000))
    assert result.returncode == 1


def test_lost_row_fails(tmp_path):
    result = run(tmp_path, placed_rows=ROWS[:-1])
    assert result.returncode == 1


def test_unplaced_cell_fails(tmp_path):
    result = run(tmp_path, placed_text=lambda text: text.replace("cell_7 INVx1 + PLACED ( 0 0 ) N", "cell_7 INVx1 + UNPLACED"))
    assert result.returncode == 1
    assert "1 cells not placed" in result.stdout
