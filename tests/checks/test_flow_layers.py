import pathlib
import subprocess
import sys

from small_def import write_def

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "checks" / "flow_layers.py"

SETUP = """set kit(signal_layers) M2-M7
set kit(clock_layers) M4-M7
set kit(bus_layers) M4-M6
set kit(route_adjustments) {M2 0.25 M3 0.25}
"""


def run(tmp_path, setup=SETUP):
    setup_path = tmp_path / "setup.tcl"
    setup_path.write_text(setup)
    path = write_def(tmp_path / "placed.def")
    return subprocess.run([sys.executable, str(SCRIPT), str(setup_path), str(path), "--kit", "asap7"],
                          capture_output=True, text=True)


def test_flow_layers_pass(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr


def test_signal_range_into_the_grid_fails(tmp_path):
    result = run(tmp_path, SETUP.replace("M2-M7", "M2-M8"))
    assert result.returncode == 1
    assert "reaches M8" in result.stdout


def test_adjustment_on_a_grid_layer_fails(tmp_path):
    result = run(tmp_path, SETUP.replace("M3 0.25", "M9 0.25"))
    assert result.returncode == 1


def test_missing_setting_cannot_be_judged(tmp_path):
    result = run(tmp_path, SETUP.replace("set kit(bus_layers) M4-M6\n", ""))
    assert result.returncode == 2
