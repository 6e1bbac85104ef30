import pathlib
import subprocess
import sys

from small_def import DIE, planned_pins, write_def

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "checks" / "pin_order.py"


def run(path):
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)


def test_planned_pins_pass(tmp_path):
    result = run(write_def(tmp_path / "good.def"))
    assert result.returncode == 0, result.stdout + result.stderr


def test_memory_pin_on_north_edge_fails(tmp_path):
    places = planned_pins(overrides={"mem0_req": (40000, DIE[3], "S")})
    result = run(write_def(tmp_path / "bad.def", places))
    assert result.returncode == 1
    assert "mem0_req: on north edge, planned south" in result.stdout


def test_sample_bus_reversed_fails(tmp_path):
    heights = [40000 - bit * 1000 for bit in range(5)]
    result = run(write_def(tmp_path / "bad.def", planned_pins(sample_heights=heights)))
    assert result.returncode == 1
    assert "bit 0 must be southmost" in result.stdout


def test_output_bit_at_other_height_fails(tmp_path):
    places = planned_pins(overrides={"pt_out_data[2]": (DIE[2], 60000, "W")})
    result = run(write_def(tmp_path / "bad.def", places))
    assert result.returncode == 1
    assert "pt_out_data[2]: at height" in result.stdout


def test_cluster_pin_in_wrong_half_fails(tmp_path):
    places = planned_pins(overrides={"bnd1_valid": (20000, DIE[3], "S")})
    result = run(write_def(tmp_path / "bad.def", places))
    assert result.returncode == 1
    assert "bnd1_valid: in the west half" in result.stdout


def test_unplanned_port_fails(tmp_path):
    places = planned_pins(overrides={"debug_out": (70000, DIE[3], "S")})
    result = run(write_def(tmp_path / "bad.def", places))
    assert result.returncode == 1
    assert "debug_out: no edge is planned" in result.stdout


def test_cut_file_fails(tmp_path):
    path = write_def(tmp_path / "cut.def")
    path.write_text(path.read_text().replace("END DESIGN\n", ""))
    assert run(path).returncode == 2
