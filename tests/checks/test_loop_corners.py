import pathlib
import stat
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "checks" / "loop_corners.py"

# a stand-in for the timer that prints what its script would print
TIMER = """#!/usr/bin/env python3
import sys
print("parasitics placement")
print("time_unit 1ps")
for name in ("L1", "L2"):
    for cluster in (0, 1):
        for corner in ("slow", "typical", "fast"):
            slack = SLACK if (name, cluster, corner) == MISSED else 25.0
            print(f"loop_slack {name} {cluster} {corner} {slack} 32")
sys.exit(EXIT)
"""


def run(tmp_path, slack=25.0, missed=("L2", 1, "slow"), exit_code=0, drop=False):
    timer = tmp_path / "timer"
    text = TIMER.replace("SLACK", repr(slack)).replace("MISSED", repr(missed)).replace("EXIT", str(exit_code))
    if drop:
        text = text.replace('("slow", "typical", "fast")', '("slow", "typical")')
    timer.write_text(text)
    timer.chmod(timer.stat().st_mode | stat.S_IEXEC)
    layout = tmp_path / "placed.def"
    layout.write_text("")
    constraints = tmp_path / "flow.sdc"
    constraints.write_text("")
    command = [sys.executable, str(SCRIPT), "--kit", "ihp", "--def", str(layout), "--sdc", str(constraints),
               "--work", str(tmp_path / "work"), "--timer", str(timer)]
    return subprocess.run(command, capture_output=True, text=True)


def test_met_loops_pass(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert (tmp_path / "work" / "loop_corners.txt").read_text().count("\nL") == 12


def test_missed_corner_fails(tmp_path):
    result = run(tmp_path, slack=-1.5)
    assert result.returncode == 1
    assert "missed L2 in cluster 1 at the slow corner" in result.stdout


def test_missing_corner_cannot_be_judged(tmp_path):
    result = run(tmp_path, drop=True)
    assert result.returncode == 2


def test_failed_timer_cannot_be_judged(tmp_path):
    result = run(tmp_path, exit_code=1)
    assert result.returncode == 2
