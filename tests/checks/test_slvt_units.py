import pathlib
import re
import subprocess
import sys

CHECKS = pathlib.Path(__file__).resolve().parents[2] / "checks"
SCRIPT = CHECKS / "slvt_units.py"

# instances of a small netlist: master flavour, master, instance name as written, and the
# row of the table that it belongs to
CELLS = [
    ("SL", "SDFHx1", "\\u_cl0.u_mac.g_accumulator[0].value[3]$_DFF_P_ ", "u_cl0 MAC"),
    ("L", "SDFHx1", "\\u_cl0.ex1_mac_op[0]$_DFF_P_ ", "u_cl0 MAC"),
    ("SL", "NAND2xp33", "\\u_cl0/u_alu/sum_3 ", "u_cl0 ALU"),
    ("L", "SDFHx1", "\\u_cl0.alu_result_q[5]$_DFF_P_ ", "u_cl0 ALU"),
    ("SL", "SDFHx1", "\\u_cl1.ex1_lsu_inc[2]$_DFF_P_ ", "u_cl1 load/store"),
    ("SL", "SDFHx1", "\\u_cl1.ex2_shf_dst[0]$_DFF_P_ ", "u_cl1 shifter"),
    ("L", "SDFHx1", "\\u_cl1.ex1_late_alu[0]$_DFF_P_ ", "u_cl1 rest of cluster"),
    ("L", "SDFHx1", "\\u_cl1.u_regfile.g_entry[1].value[0]$_DFF_P_ ", "u_cl1 register file"),
    ("SL", "SDFHx1", "\\u_cfg_core.cycles[0]$_DFF_P_ ", "u_cfg_core register port core"),
    ("L", "SDFHx1", "\\u_cfg.cfg_rdata[0]$_DFF_P_ ", "u_cfg register port"),
    ("L", "SDFHx1", "\\u_pass.out_data[7]$_DFF_P_ ", "u_pass pass-through"),
    ("SL", "INVx1", "_123_", "no unit: synthesis _N_"),
    ("L", "INVx1", "_124_", "no unit: synthesis _N_"),
    ("L", "TIELOx1", "_12__3", "no unit: tie cells"),
    ("SL", "BUFx2", "rebuffer5", "added: rebuffer*"),
    ("L", "BUFx2", "hold_pad17", "added: hold_pad*"),
    ("L", "BUFx12f", "clkbuf_leaf_3_clk", "added: clock tree clkbuf*/clkload*"),
    ("SL", "BUFx2", "zz_unnamed7", "other"),
]


def netlist(cells=CELLS, extra=""):
    lines = ["module dsp_core (a, y);", "  input a;", "  output y;", "  wire [31:0] n;"]
    for index, (flavour, master, name, row) in enumerate(cells):
        lines.append(f"  {master}_ASAP7_75t_{flavour} {name} (.A(a), .Y(n[{index}]));")
    # physical cells are not counted, whatever their flavour; a comment is no instance
    lines.append("  TAPCELL_ASAP7_75t_L TAP_TAPCELL_ROW_0_1 ();")
    lines.append("  DECAPx4_ASAP7_75t_SL FILLER_0_2 ();")
    lines.append("  FILLERxp5_ASAP7_75t_SL FILLER_0_3 ();")
    lines.append("  // BUFx2_ASAP7_75t_SL \\u_cl0.u_mac.not_an_instance  (.A(a));")
    lines.append(extra)
    lines.append("  assign y = n[0];")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run(tmp_path, text, *options):
    path = tmp_path / "net.v"
    if isinstance(text, bytes):
        path.write_bytes(text)
    else:
        path.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), str(path), *options], capture_output=True, text=True)


def rows_of(output):
    # table rows: the name, then four columns, set apart by two spaces or more
    rows = {}
    for line in output.splitlines():
        fields = re.split(r"\s{2,}", line.strip())
        if len(fields) == 5 and fields[1].isdigit():
            rows[fields[0]] = tuple(fields[1:])
    return rows


def expected_rows():
    rows = {}
    for flavour, master, name, row in CELLS:
        cells, slvt = rows.get(row, (0, 0))
        rows[row] = (cells + 1, slvt + (flavour == "SL"))
    return rows


def test_counts_by_unit(tmp_path):
    result = run(tmp_path, netlist())
    assert result.returncode == 0, result.stdout + result.stderr
    rows = rows_of(result.stdout)
    total_slvt = sum(1 for cell in CELLS if cell[0] == "SL")
    for row, (cells, slvt) in expected_rows().items():
        assert rows[row][0] == str(cells), row
        assert rows[row][1] == str(slvt), row
        assert rows[row][2] == f"{100.0 * slvt / cells:.2f}", row
        assert rows[row][3] == f"{100.0 * slvt / total_slvt:.2f}", row
    # every unit is listed, with no cell where the netlist has none
    assert rows["u_cl1 MAC"] == ("0", "0", "-", "0.00")
    assert rows["total"] == (str(len(CELLS)), str(total_slvt), f"{100.0 * total_slvt / len(CELLS):.2f}", "100.00")
    assert "zz_unnamed7" in result.stdout
    # the total line is slvt_share.py's count of the same file
    share = subprocess.run([sys.executable, str(CHECKS / "slvt_share.py"), str(tmp_path / "net.v")],
                           capture_output=True, text=True)
    assert f"slvt_share: {len(CELLS)} cells (slvt {total_slvt}," in share.stdout


def test_out_file_holds_the_table(tmp_path):
    out = tmp_path / "units.txt"
    result = run(tmp_path, netlist(), "--out", str(out))
    assert result.returncode == 0, result.stdout + result.stderr
    assert rows_of(out.read_text()) == rows_of(result.stdout)
    assert len(rows_of(result.stdout)) > 20


def test_missing_file_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "none.v")], capture_output=True, text=True)
    assert result.returncode == 2


def test_cut_netlist_fails(tmp_path):
    result = run(tmp_path, netlist().replace("endmodule\n", "INVx1_ASAP7_75t_L u_y (.A(a)"))
    assert result.returncode == 2
    assert "cannot read" in result.stderr


def test_garbled_bytes_fail(tmp_path):
    result = run(tmp_path, netlist().encode() + b"\xff\xfe\x00garbage")
    assert result.returncode == 2


def test_empty_netlist_fails(tmp_path):
    result = run(tmp_path, "")
    assert result.returncode == 2


def test_foreign_cell_fails(tmp_path):
    result = run(tmp_path, netlist(extra="  sg13g2_inv_1 u_x (.A(a), .Y(n[0]));"))
    assert result.returncode == 2
    # refused by this script's own reader, before the comparison with slvt_share.py
    assert "no known ASAP7 flavour: sg13g2_inv_1" in result.stderr


def test_totals_that_differ_fail(tmp_path, monkeypatch, capsys):
    # a reader that counts the decap cells too no longer agrees with slvt_share.py
    sys.path.insert(0, str(CHECKS))
    try:
        import slvt_units
    finally:
        sys.path.remove(str(CHECKS))
    path = tmp_path / "net.v"
    path.write_text(netlist())
    assert slvt_units.main([str(path)]) == 0
    monkeypatch.setattr(slvt_units, "PHYSICAL", ("TAPCELL", "FILLER"))
    assert slvt_units.main([str(path)]) == 2
    assert "totals differ" in capsys.readouterr().err
