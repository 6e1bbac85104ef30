"""eco/eqcheck_map.py writes the synthesis ladder with the instance names of the ECO
netlist's registers, paired by the name without the synthesis tag; it refuses a ladder
register without exactly one partner, a partner that lacks the ladder's pin, a netlist
register that no ladder line names, and lines that it cannot read."""
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "eco" / "eqcheck_map.py"

# a ladder as gatesyn writes it: stages, then one line per register bit
LADDER = """# generated-by: gatesyn 0.19.0 source=058d8684d804 build=rules
stage\tread\tread.v\tdsp_core
stage\tmapped\tmapped.v\tdsp_core
# source\tfate\tinstance\tpin\tpolarity\tdetail
rst\tkept\trst$_DFF_P_\tQN\tinverted\t-
u_cfg_core.cycles[0]\tkept\tu_cfg_core.cycles[0]$_SDFFE_PP0P_\tQN\tinverted\t-
u_cfg.hold_wdata[3]\tkept\tu_cfg.hold_wdata[3]$_DFF_P_\tQN\tinverted\t-
u_lsu.read_pointer[2]\tremoved\t-\t-\t-\tunused
"""

# an ECO netlist as the layout writes it: escaped names, the counter under release 1.0's tag
NETLIST = """module dsp_core (clk, d, q);
 input clk;
 input [1:0] d;
 output q;
 wire _1_;
 wire _2_;
 // the release's counter register, edited through its scan pins
 SDFHx1_ASAP7_75t_L \\u_cfg_core.cycles[0]$_SDFF_PP0_  (.CLK(clk),
    .QN(_1_),
    .D(d[0]),
    .SE(_2_),
    .SI(d[1]));
 SDFHx1_ASAP7_75t_L \\rst$_DFF_P_  (.CLK(clk),
    .QN(_2_),
    .D(d[1]),
    .SE(1'b0),
    .SI(d[0]));
 SDFHx1_ASAP7_75t_L \\u_cfg.hold_wdata[3]$_DFF_P_  (.CLK(clk),
    .QN(q),
    .D(_1_),
    .SE(1'b0),
    .SI(_2_));
 ICGx1_ASAP7_75t_L \\u_cfg_core.u_cycles_gate.u_cell  (.CLK(clk),
    .ENA(d[0]),
    .SE(1'b0),
    .GCLK());
 TAPCELL_ASAP7_75t_L PHY_0 ();
 assign q = _1_;
endmodule
"""


def run(tmp_path, ladder=LADDER, netlist=NETLIST):
    ladder_file = tmp_path / "ladder_in.txt"
    ladder_file.write_text(ladder)
    netlist_file = tmp_path / "dsp_core.v"
    netlist_file.write_text(netlist)
    out = tmp_path / "ladder.txt"
    record = tmp_path / "register_map.tsv"
    result = subprocess.run([sys.executable, str(SCRIPT), "--ladder", str(ladder_file),
                             "--netlist", str(netlist_file), "--out", str(out), "--record", str(record)],
                            capture_output=True, text=True)
    return result, out, record


def test_counter_renamed(tmp_path):
    result, out, record = run(tmp_path)
    assert result.returncode == 0, result.stderr
    lines = out.read_text().splitlines()
    # the synthesis's first line stays first, the note follows it
    assert lines[0] == LADDER.splitlines()[0]
    assert lines[1].startswith("# register instances named as in") and "1 of 3 renamed" in lines[1]
    assert "u_cfg_core.cycles[0]\tkept\tu_cfg_core.cycles[0]$_SDFF_PP0_\tQN\tinverted\t-" in lines
    assert "rst\tkept\trst$_DFF_P_\tQN\tinverted\t-" in lines
    # everything else as the synthesis wrote it, in its order
    assert lines[2:] == [line.replace("$_SDFFE_PP0P_", "$_SDFF_PP0_") for line in LADDER.splitlines()[1:]]
    assert "SDFFE" not in out.read_text()
    rows = [line.split("\t") for line in record.read_text().splitlines() if not line.startswith("#")]
    assert ["u_cfg_core.cycles[0]", "u_cfg_core.cycles[0]$_SDFFE_PP0P_", "u_cfg_core.cycles[0]$_SDFF_PP0_",
            "SDFHx1_ASAP7_75t_L"] in rows
    assert len(rows) == 3


def test_plain_names(tmp_path):
    # a netlist of gatesyn escapes only names that need it (rst$_DFF_P_ is plain), and
    # IHP's cells drive Q
    netlist = NETLIST.replace("\\rst$_DFF_P_  (", "rst$_DFF_P_ (")
    assert "rst$_DFF_P_ (" in netlist
    netlist = netlist.replace(".QN(", ".Q(")
    ladder = LADDER.replace("\tQN\tinverted\t", "\tQ\tsame\t")
    result, out, _ = run(tmp_path, ladder=ladder, netlist=netlist)
    assert result.returncode == 0, result.stderr
    assert "u_cfg_core.cycles[0]\tkept\tu_cfg_core.cycles[0]$_SDFF_PP0_\tQ\tsame\t-" in out.read_text()


def test_ladder_register_missing(tmp_path):
    # the release 1.0 netlist lacks the held write-data registers
    netlist = NETLIST.replace("hold_wdata[3]", "hold_other[3]")
    result, out, record = run(tmp_path, netlist=netlist)
    assert result.returncode == 1
    assert "u_cfg.hold_wdata[3]$_DFF_P_: 0 registers of the netlist" in result.stderr
    assert not out.exists() and not record.exists()


def test_netlist_register_unnamed(tmp_path):
    ladder = "".join(line + "\n" for line in LADDER.splitlines() if not line.startswith("rst\t"))
    result, out, _ = run(tmp_path, ladder=ladder)
    assert result.returncode == 1
    assert "named by no line of the ladder: rst$_DFF_P_" in result.stderr
    assert not out.exists()


def test_two_partners(tmp_path):
    extra = (" SDFHx1_ASAP7_75t_L \\u_cfg_core.cycles[0]$_DFF_P_  (.CLK(clk),\n"
             "    .QN(),\n    .D(d[0]),\n    .SE(1'b0),\n    .SI(d[1]));\n")
    netlist = NETLIST.replace(" TAPCELL", extra + " TAPCELL")
    result, out, _ = run(tmp_path, netlist=netlist)
    assert result.returncode == 1
    assert "2 registers of the netlist under its name" in result.stderr
    assert not out.exists()


def test_pin_missing(tmp_path):
    # a partner that drives Q where the ladder reads QN is no pair
    netlist = NETLIST.replace(".QN(_2_)", ".Q(_2_)")
    result, out, _ = run(tmp_path, netlist=netlist)
    assert result.returncode == 1
    assert "drives no pin QN" in result.stderr
    assert not out.exists()


def test_unconnected_pin(tmp_path):
    netlist = NETLIST.replace(".QN(_2_)", ".QN()")
    result, _, _ = run(tmp_path, netlist=netlist)
    assert result.returncode == 1
    assert "drives no pin QN" in result.stderr


def test_unreadable_ladder_line(tmp_path):
    result, out, _ = run(tmp_path, ladder=LADDER + "u_x\tkept\tu_x$_DFF_P_\tQN\n")
    assert result.returncode == 2
    assert "cannot read" in result.stderr
    assert not out.exists()


def test_ladder_without_header(tmp_path):
    result, _, _ = run(tmp_path, ladder="\n".join(LADDER.splitlines()[1:]) + "\n")
    assert result.returncode == 2
    assert "generated-by" in result.stderr


def test_ladder_without_registers(tmp_path):
    ladder = "".join(line + "\n" for line in LADDER.splitlines() if "\tkept\t" not in line and "\tremoved\t" not in line)
    result, _, _ = run(tmp_path, ladder=ladder)
    assert result.returncode == 2
    assert "no register line" in result.stderr


def test_unreadable_netlist(tmp_path):
    netlist = NETLIST.replace(" TAPCELL_ASAP7_75t_L PHY_0 ();", " TAPCELL_ASAP7_75t_L PHY_0 .A(x);")
    result, _, _ = run(tmp_path, netlist=netlist)
    assert result.returncode == 2
    assert "cannot read the statement" in result.stderr


def test_netlist_without_registers(tmp_path):
    netlist = "module dsp_core (a, y);\n input a;\n output y;\n INVx1_ASAP7_75t_L u (.A(a), .Y(y));\nendmodule\n"
    result, _, _ = run(tmp_path, netlist=netlist)
    assert result.returncode == 2
    assert "no register found" in result.stderr
