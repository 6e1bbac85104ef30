import pathlib
import subprocess
import sys

from small_def import write_def

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "checks" / "outline_aspect.py"


def run(path):
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)


def test_three_by_two_passes(tmp_path):
    result = run(write_def(tmp_path / "good.def", die=(0, 0, 150000, 100000)))
    assert result.returncode == 0, result.stdout + result.stderr


def test_square_fails(tmp_path):
    result = run(write_def(tmp_path / "bad.def", die=(0, 0, 100000, 100000)))
    assert result.returncode == 1


def test_upright_fails(tmp_path):
    result = run(write_def(tmp_path / "bad.def", die=(0, 0, 100000, 150000)))
    assert result.returncode == 1


def test_two_percent_off_fails(tmp_path):
    result = run(write_def(tmp_path / "bad.def", die=(0, 0, 153000, 100000)))
    assert result.returncode == 1


def test_l_shape_fails(tmp_path):
    corners = [(0, 0), (150000, 0), (150000, 50000), (75000, 50000), (75000, 100000), (0, 100000)]
    result = run(write_def(tmp_path / "bad.def", die=corners))
    assert result.returncode == 1
