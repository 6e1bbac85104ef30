import pathlib
import subprocess
import sys

from small_def import LEF, write_def

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "checks" / "macros.py"

BLOCK = """MACRO RAM
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
END RAM
"""


def run(tmp_path, components, text=None):
    path = write_def(tmp_path / "placed.def", components=components)
    if text is not None:
        path.write_text(text(path.read_text()))
    lef = tmp_path / "cells.lef"
    lef.write_text(LEF.replace("END LIBRARY", BLOCK + "END LIBRARY"))
    return subprocess.run([sys.executable, str(SCRIPT), str(path), str(lef)], capture_output=True, text=True)


def test_standard_cells_pass(tmp_path):
    result = run(tmp_path, [("cell_0", "INVx1", 0, 0)])
    assert result.returncode == 0, result.stdout + result.stderr


def test_block_fails(tmp_path):
    result = run(tmp_path, [("cell_0", "INVx1", 0, 0), ("ram_0", "RAM", 0, 0)])
    assert result.returncode == 1
    assert "ram_0: RAM is of class BLOCK" in result.stdout


def test_blockage_fails(tmp_path):
    blockage = "BLOCKAGES 1 ;\n    - PLACEMENT RECT ( 0 0 ) ( 1000 1000 ) ;\nEND BLOCKAGES\nEND DESIGN"
    result = run(tmp_path, [("cell_0", "INVx1", 0, 0)], text=lambda text: text.replace("END DESIGN", blockage))
    assert result.returncode == 1


def test_cell_in_no_lef_cannot_be_judged(tmp_path):
    result = run(tmp_path, [("cell_0", "NAND9x9", 0, 0)])
    assert result.returncode == 2
