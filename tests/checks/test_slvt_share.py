import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "checks" / "slvt_share.py"


def netlist(flavours, extra=""):
    lines = ["module dsp_core (a, y);", "  input a;", "  output y;", "  wire [9:0] n;"]
    for index, flavour in enumerate(flavours):
        lines.append(f"  INVx1_ASAP7_75t_{flavour} \\u_cl0.g{index}$x  (.A(a), .Y(n[{index}]));")
    lines.append("  TAPCELL_ASAP7_75t_L tap_0 ();")
    lines.append("  // SDFHx1_ASAP7_75t_SL not_an_instance (.D(a));")
    lines.append(extra)
    lines.append("  assign y = n[0];")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run(tmp_path, text):
    path = tmp_path / "net.v"
    path.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)


def test_share_under_cap_passes(tmp_path):
    result = run(tmp_path, netlist(["SL", "SL", "L", "L", "L", "L", "L", "L", "R", "L"]))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "SLVT 20.00%" in result.stdout


def test_share_over_cap_fails(tmp_path):
    result = run(tmp_path, netlist(["SL", "SL", "SL", "L", "L", "L", "L", "L", "L", "L"]))
    assert result.returncode == 1
    assert "SLVT 30.00%" in result.stdout


def test_foreign_cell_fails(tmp_path):
    result = run(tmp_path, netlist(["L"] * 10, extra="  sg13g2_inv_1 u_x (.A(a), .Y(n[0]));"))
    assert result.returncode == 2


def test_cut_netlist_fails(tmp_path):
    result = run(tmp_path, netlist(["L"] * 10).replace("endmodule\n", "INVx1_ASAP7_75t_L u_y (.A(a)"))
    assert result.returncode == 2
