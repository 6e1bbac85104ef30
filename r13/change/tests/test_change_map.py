"""Unit tests of release 1.3's change mapping (r13/change): the Liberty function reader,
the search for the nets that carry a term (on a small netlist made here), the bundle
layout reader, the fault injection of the table's self-check, and the ladder of the
equivalence step (a pass, and each refusal)."""
import os
import pathlib
import subprocess
import sys

import pytest

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent))
import map_change  # noqa: E402
import netlist_logic  # noqa: E402

LADDER_SCRIPT = HERE.parent / "eqcheck_ladder.py"

LIBERTY = """library (small) {
  cell (INVx1_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (NOR2x1_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(!A * !B)"; }
  }
  cell (AO22x1_ASAP7_75t_L) {
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B1) { direction : input; }
    pin (B2) { direction : input; }
    pin (Y) { direction : output; function : "(A1 * A2) + (B1 * B2)"; }
  }
  cell (SDFHx1_ASAP7_75t_L) {
    pin (CLK) { direction : input; }
    pin (D) { direction : input; }
    pin (SE) { direction : input; }
    pin (SI) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (TIELOx1_ASAP7_75t_L) {
    pin (L) { direction : output; function : "0"; }
  }
}
"""

# three registers a, b, c (QN: complements); n_ab = !(qa | qb) = a & b;
# y = (a & b) & c | 0
NETLIST = """module dsp_core (clk, scan_en, d, y);
 input clk;
 input scan_en;
 input d;
 output y;
 wire qa, qb, qc, na, n_ab, zero;
 SDFHx1_ASAP7_75t_L \\u_r.a$_DFF_P_  (.CLK(clk), .D(d), .SE(scan_en), .SI(d), .QN(qa));
 SDFHx1_ASAP7_75t_L \\u_r.b$_DFF_P_  (.CLK(clk), .D(d), .SE(scan_en), .SI(qa), .QN(qb));
 SDFHx1_ASAP7_75t_L \\u_r.c$_DFF_P_  (.CLK(clk), .D(d), .SE(scan_en), .SI(qb), .QN(qc));
 INVx1_ASAP7_75t_L u_inv (.A(qa), .Y(na));
 NOR2x1_ASAP7_75t_L u_nor (.A(qa), .B(qb), .Y(n_ab));
 TIELOx1_ASAP7_75t_L u_tie (.L(zero));
 AO22x1_ASAP7_75t_L u_ao (.A1(n_ab), .A2(qc), .B1(zero), .B2(zero), .Y(y));
endmodule
"""


@pytest.fixture()
def small(tmp_path):
    liberty = tmp_path / "small.lib"
    liberty.write_text(LIBERTY)
    netlist = tmp_path / "small.v"
    netlist.write_text(NETLIST)
    return netlist_logic.Logic("asap7", str(netlist), [str(liberty)])


def truth(function_text, names):
    compiled, used = netlist_logic.compile_function(function_text)
    count = len(names)
    mask = (1 << (1 << count)) - 1
    values = {}
    for position, name in enumerate(names):
        bits = 0
        for pattern in range(1 << count):
            if (pattern >> position) & 1:
                bits |= 1 << pattern
        values[name] = bits
    return compiled(values, mask), values, mask


def test_functions_of_the_kits():
    result, v, mask = truth("!((A1*A2)+(B1*B2)+C1)", ["A1", "A2", "B1", "B2", "C1"])
    assert result == mask & ~((v["A1"] & v["A2"]) | (v["B1"] & v["B2"]) | v["C1"])
    result, v, mask = truth("(!S*A0)+(S*A1)", ["S", "A0", "A1"])
    assert result == ((mask & ~v["S"]) & v["A0"]) | (v["S"] & v["A1"])
    result, v, mask = truth("!(A^B)", ["A", "B"])
    assert result == mask & ~(v["A"] ^ v["B"])
    result, v, mask = truth("(A * B) + (A * C) + (B * C)", ["A", "B", "C"])
    assert result == (v["A"] & v["B"]) | (v["A"] & v["C"]) | (v["B"] & v["C"])
    with pytest.raises(netlist_logic.LogicError):
        netlist_logic.compile_function("(A * B")


def test_matching_nets_with_polarity(small):
    registers = [small.register("u_r.a"), small.register("u_r.b")]
    a, b = registers
    # a & b: n_ab carries it; nothing carries its complement
    found = small.matching_nets(registers, lambda v, m: v[a] & v[b])
    assert found == [("n_ab", 1)]
    # a alone: the inverter's output carries it, the register's QN its complement
    found = dict(small.matching_nets([a], lambda v, m: v[a]))
    assert found == {"na": 1, "qa": 0}
    # a | b: no net
    assert small.matching_nets(registers, lambda v, m: v[a] | v[b]) == []


def test_support_stops_at_registers(small):
    assert small.support("y") == frozenset({"qa", "qb", "qc"})
    assert small.support("zero") == frozenset()


def test_register_names_need_one_match(small):
    with pytest.raises(netlist_logic.LogicError):
        small.register("u_r")


def test_bundle_layout(tmp_path):
    package = tmp_path / "dsp_pkg.sv"
    package.write_text("""package dsp_pkg;
  localparam int NREGS = 24;
  typedef struct packed {
    logic xrd_en;
    logic [2:0] xrd_port;
    logic [RB-1:0] lsu_reg;
    logic [15:0] alu_imm;
  } bundle_t;
endpackage
""")
    layout = map_change.bundle_fields(str(package))
    assert map_change.field_bit(layout, "alu_imm", 0) == 0
    assert map_change.field_bit(layout, "lsu_reg", 4) == 20
    assert map_change.field_bit(layout, "xrd_port", 2) == 23
    assert map_change.field_bit(layout, "xrd_en", 0) == 24
    with pytest.raises(map_change.MapError):
        map_change.field_bit(layout, "xrd_port", 3)
    package.write_text("package dsp_pkg; localparam int NREGS = 24; typedef struct packed { "
                       "logic [W:0] odd; } bundle_t; endpackage")
    with pytest.raises(map_change.MapError):
        map_change.bundle_fields(str(package))


def test_fault_injection_replaces_one_input():
    rows = [("pop", "r", "g7", "A1", "tie", "n1", "1.0", "AO22"), ("x", "r", "g7", "A2", "tie", "n2", "-", "AO22")]
    changed = map_change.inject_fault(rows, "g7:A1:n9")
    assert changed[0][5] == "n9" and changed[1] == rows[1]
    with pytest.raises(map_change.MapError):
        map_change.inject_fault(rows, "g7:B1:n9")


# ---------------------------------------------------------------------------------------
# the equivalence ladder

LADDER = """# generated-by: gatesyn test
stage\tmapped\tmapped.v\tdsp_core
# source\tfate\tinstance\tpin\tpolarity\tdetail
u_r.a\tkept\tu_r.a$_DFF_P_\tQN\tinverted\t-
u_cfg_core.xerr\tkept\tu_cfg_core.xerr$_SDFF_PP0_\tQN\tinverted\t-
"""

LADDER_NETLIST = """module dsp_core (clk, d, q);
 input clk;
 input d;
 output q;
 SDFHx1_ASAP7_75t_L \\u_r.a$_DFF_P_  (.CLK(clk), .D(d), .SE(d), .SI(d), .QN(q));
 SDFHx1_ASAP7_75t_L spare_c0r0_flop0 (.CLK(clk), .D(d), .SE(d), .SI(d), .QN(x0));
 SDFHx1_ASAP7_75t_L spare_c0r0_flop1 (.CLK(clk), .D(t), .SE(d), .SI(d), .QN(x1));
endmodule
"""

SPARES = """island c0r0 1 1 6 2
cell c0r0 spare_c0r0_flop0 SDFHx1_ASAP7_75t_L flop
cell c0r0 spare_c0r0_flop1 SDFHx1_ASAP7_75t_L flop
cell c0r0 spare_c0r0_tie0 TIELOx1_ASAP7_75t_L tie
"""

MAP = ("# table\nxerr_next\tr\tspare_c0r0_flop0\tD\tspare_c0r0_tie0_net\tr13m_xerr_d\t0.0\tSDFHx1_ASAP7_75t_L\n")


def run_ladder(tmp_path, netlist=LADDER_NETLIST, table=MAP, ladder=LADDER):
    files = {"ladder.txt": ladder, "net.v": netlist, "map.tsv": table, "spares.txt": SPARES}
    for name, text in files.items():
        (tmp_path / name).write_text(text)
    out = tmp_path / "out.txt"
    result = subprocess.run([sys.executable, str(LADDER_SCRIPT), "--ladder", str(tmp_path / "ladder.txt"),
                             "--netlist", str(tmp_path / "net.v"), "--map", str(tmp_path / "map.tsv"),
                             "--spares", str(tmp_path / "spares.txt"), "--out", str(out),
                             "--record", str(tmp_path / "record.tsv")],
                            capture_output=True, text=True, cwd=os.getcwd())
    return result, out


def test_ladder_names_the_spare_flop(tmp_path):
    result, out = run_ladder(tmp_path)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert "u_cfg_core.xerr\tkept\tspare_c0r0_flop0\tQN\tinverted\t-" in text
    assert "spare_c0r0_flop1\tunused spare flop" in (tmp_path / "record.tsv").read_text()


def test_ladder_refuses_an_unnamed_register(tmp_path):
    netlist = LADDER_NETLIST.replace("endmodule", " SDFHx1_ASAP7_75t_L \\u_r.z$_DFF_P_  "
                                     "(.CLK(clk), .D(d), .SE(d), .SI(d), .QN(z));\nendmodule")
    result, out = run_ladder(tmp_path, netlist=netlist)
    assert result.returncode == 1
    assert "u_r.z" in result.stderr and not out.exists()


def test_ladder_refuses_a_flop_that_is_no_spare(tmp_path):
    table = MAP.replace("spare_c0r0_flop0", "u_r.a$_DFF_P_")
    result, out = run_ladder(tmp_path, table=table)
    assert result.returncode == 1
    assert "no spare flop" in result.stderr and not out.exists()


def test_ladder_refuses_a_missing_register(tmp_path):
    ladder = LADDER + "u_r.gone\tkept\tu_r.gone$_DFF_P_\tQN\tinverted\t-\n"
    result, out = run_ladder(tmp_path, ladder=ladder)
    assert result.returncode == 1 and not out.exists()


def test_ladder_cannot_read(tmp_path):
    result, out = run_ladder(tmp_path, table="xerr_next\tonly three\tfields\n")
    assert result.returncode == 2
