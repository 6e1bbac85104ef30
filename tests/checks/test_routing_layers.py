import pathlib
import subprocess
import sys

from small_def import write_def

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "checks" / "routing_layers.py"

GOOD_NET = (
    "    - net_a ( cell_0 Y ) ( cell_1 A ) + USE SIGNAL\n"
    "      + ROUTED M2 ( 1000 2000 ) ( 5000 * ) M2_M1 NEW M3 ( 5000 2000 ) ( * 9000 ) M3_M2\n"
    "      NEW M7 ( 100 100 ) ( 200 * ) ;"
)
HIGH_NET = (
    "    - net_b ( cell_0 Y ) ( cell_1 A ) + USE SIGNAL\n"
    "      + ROUTED M2 ( 1000 2000 ) ( 5000 * ) M2_M1 NEW M8 ( 5000 2000 ) ( * 9000 ) ;"
)
POWER_NET = "    - VDD ( * VDD ) + USE POWER\n      + ROUTED M8 ( 0 0 ) ( 100 * ) ;"
IHP_NET = "    - net_c ( cell_0 Y ) ( cell_1 A ) + USE SIGNAL\n      + ROUTED Metal2 ( 1000 2000 ) ( 5000 * ) NEW TopMetal1 ( 0 0 ) ( 0 100 ) ;"


def run(path, kit):
    return subprocess.run([sys.executable, str(SCRIPT), str(path), "--kit", kit], capture_output=True, text=True)


def test_signal_layers_pass(tmp_path):
    result = run(write_def(tmp_path / "good.def", nets=[GOOD_NET, POWER_NET]), "asap7")
    assert result.returncode == 0, result.stdout + result.stderr


def test_wire_on_m8_fails(tmp_path):
    result = run(write_def(tmp_path / "bad.def", nets=[GOOD_NET, HIGH_NET]), "asap7")
    assert result.returncode == 1
    assert "net net_b: wires on M8" in result.stdout


def test_ihp_wire_on_top_metal_fails(tmp_path):
    result = run(write_def(tmp_path / "bad.def", nets=[IHP_NET]), "ihp")
    assert result.returncode == 1
    assert "TopMetal1" in result.stdout


def test_pin_on_asap7_layer_fails_on_ihp(tmp_path):
    net = "    - net_d ( cell_0 Y ) + USE SIGNAL\n      + ROUTED Metal3 ( 0 0 ) ( 100 * ) ;"
    result = run(write_def(tmp_path / "bad.def", nets=[net]), "ihp")
    assert result.returncode == 1
    assert "on M4" in result.stdout


def test_unrouted_design_fails(tmp_path):
    result = run(write_def(tmp_path / "bare.def", nets=[]), "asap7")
    assert result.returncode == 2


def test_router_patch_takes_the_layer_of_its_point(tmp_path):
    patched = (
        "    - net_e ( cell_0 Y ) ( cell_1 A ) + USE SIGNAL\n"
        "      + ROUTED M2 ( 22761 1125 ) RECT ( 5 -9 23 9 )\n"
        "      NEW M2 ( 22977 1305 ) RECT ( 5 -9 23 9 ) ;"
    )
    result = run(write_def(tmp_path / "patched.def", nets=[patched]), "asap7")
    assert result.returncode == 0, result.stdout + result.stderr


def test_router_patch_on_a_high_layer_fails(tmp_path):
    patched = (
        "    - net_f ( cell_0 Y ) ( cell_1 A ) + USE SIGNAL\n"
        "      + ROUTED M8 ( 22761 1125 ) RECT ( 5 -9 23 9 ) ;"
    )
    result = run(write_def(tmp_path / "patched.def", nets=[patched]), "asap7")
    assert result.returncode == 1
