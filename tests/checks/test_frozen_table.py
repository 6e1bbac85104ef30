"""eco/frozen_table.py writes the except list from an ECO report, and refuses a report
that it cannot read or that lacks added clock-tree cells; a report of a hand edit,
which takes out no cell, gives a list of the added clock-tree cells alone."""
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "eco" / "frozen_table.py"

GOOD = """# written by eco/flow/apply.tcl
cells_before 10
cells_after 11
cells_added 3
cells_removed 2
cells_moved 0
added u_cfg.hold_wdata\\[3\\]$_DFF_P_ SDFHx1_ASAP7_75t_L
added eco1_clkbuf_7 BUFx4_ASAP7_75t_L
added eco1_cell_1 NAND2x1_ASAP7_75t_L
removed _100_ AND2x2_ASAP7_75t_L
removed _101_ INVx1_ASAP7_75t_L
"""


def run(tmp_path, text):
    report = tmp_path / "eco_report.txt"
    report.write_text(text)
    out = tmp_path / "frozen.toml"
    result = subprocess.run([sys.executable, str(SCRIPT), "--kit", "asap7", "--report", str(report),
                             "--out", str(out)], capture_output=True, text=True)
    return result.returncode, out


def test_good_report(tmp_path):
    code, out = run(tmp_path, GOOD)
    assert code == 0
    text = out.read_text()
    assert '"_100_",' in text and '"_101_",' in text
    assert '"u_cfg.hold_wdata[3]$_DFF_P_",' in text and '"eco1_clkbuf_7",' in text
    assert "eco1_cell_1" not in text


def test_count_disagrees(tmp_path):
    code, _ = run(tmp_path, GOOD.replace("cells_removed 2", "cells_removed 3"))
    assert code == 2


def test_unknown_line(tmp_path):
    code, _ = run(tmp_path, GOOD + "shifted _102_\n")
    assert code == 2


def test_nothing_removed(tmp_path):
    text = GOOD.replace("cells_removed 2", "cells_removed 0")
    text = "\n".join(line for line in text.splitlines() if not line.startswith("removed"))
    code, out = run(tmp_path, text + "\n")
    assert code == 0
    written = out.read_text()
    assert '"u_cfg.hold_wdata[3]$_DFF_P_",' in written and '"eco1_clkbuf_7",' in written
    assert "_100_" not in written


def test_no_clock_cell(tmp_path):
    text = "\n".join(line for line in GOOD.splitlines() if "hold_wdata" not in line and "clkbuf" not in line)
    code, _ = run(tmp_path, text.replace("cells_added 3", "cells_added 1") + "\n")
    assert code == 1
