import pathlib
import subprocess
import sys

from small_def import write_def, write_lef

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "checks" / "utilization.py"

# ten rows of 100 sites: 5.4 by 2.7 um, 14.58 um2
ROWS = [f"ROW row_{index} coreSite 0 {index * 270} N DO 100 BY 1 STEP 54 0 ;" for index in range(10)]


def cells(count, macro="INVx1"):
    return [(f"cell_{index}", macro, 0, 0) for index in range(count)]


def run(tmp_path, components, rows=ROWS):
    path = write_def(tmp_path / "placed.def", components=components, rows=rows)
    lef = write_lef(tmp_path / "cells.lef")
    return subprocess.run([sys.executable, str(SCRIPT), str(path), str(lef)], capture_output=True, text=True)


def test_planned_utilization_passes(tmp_path):
    # 130 cells of 0.05832 um2 are 52.0% of the core
    result = run(tmp_path, cells(130))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "52.00%" in result.stdout


def test_low_utilization_fails(tmp_path):
    result = run(tmp_path, cells(100))
    assert result.returncode == 1
    assert "40.00%" in result.stdout


def test_high_utilization_fails(tmp_path):
    result = run(tmp_path, cells(134))
    assert result.returncode == 1


def test_cell_without_size_fails(tmp_path):
    result = run(tmp_path, cells(129) + [("odd", "NAND9x9", 0, 0)])
    assert result.returncode == 2


def test_no_rows_fails(tmp_path):
    result = run(tmp_path, cells(130), rows=[])
    assert result.returncode == 2
