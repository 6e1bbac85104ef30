"""checks/spare_registers.py names the spare flops of a small netlist (two functional
registers, two spare flops of island c0r0 on their ties, two chains) and fails where a
spare's tie, reading, clock, record, chain report or ladder line is wrong, or where a
register that is no listed spare is read by nothing but the scan path."""
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "checks" / "spare_registers.py"

# the parts of the small netlist, each a statement that a test may replace
PARTS = {
    "header": "module dsp_core (clk, cfg_clk, scan_en, a, y, scan_in, scan_out);\n"
              " input clk;\n input cfg_clk;\n input scan_en;\n input a;\n output y;\n"
              " input [1:0] scan_in;\n output [1:0] scan_out;\n wire se_b, q0, q1, d1, s0, s0_b, s1;",
    "se_buffer": " BUFx2_ASAP7_75t_L se_buffer (.A(scan_en), .Y(se_b));",
    "clock_buffer": " BUFx2_ASAP7_75t_L clk_buffer (.A(clk), .Y(clk_b));",
    "reg0": " SDFHx1_ASAP7_75t_L \\u_reg.q[0]$_DFF_P_  (.CLK(clk_b), .D(a), .SE(se_b), .SI(scan_in[0]), .QN(q0));",
    "reader0": " INVx1_ASAP7_75t_L u_out (.A(q0), .Y(y));",
    "spare0": " SDFHx1_ASAP7_75t_L spare_c0r0_flop0 (.CLK(clk_b), .D(spare_c0r0_tie0_net), .SE(se_b), .SI(q0), .QN(s0));",
    "chain0_end": " BUFx2_ASAP7_75t_L chain_buffer (.A(s0), .Y(s0_b));\n assign scan_out[0] = s0_b;",
    "reg1": " SDFHx1_ASAP7_75t_L \\u_reg.q[1]$_DFF_P_  (.CLK(clk), .D(d1), .SE(se_b), .SI(scan_in[1]), .QN(q1));",
    "reader1": " AND2x2_ASAP7_75t_L u_and (.A(q1), .B(a), .Y(d1));",
    "spare1": " SDFHx1_ASAP7_75t_L spare_c0r0_flop1 (.CLK(clk), .D(spare_c0r0_tie1_net), .SE(se_b), .SI(q1), .QN(scan_out[1]));",
    "tie0": " TIELOx1_ASAP7_75t_L spare_c0r0_tie0 (.L(spare_c0r0_tie0_net));",
    "tie1": " TIELOx1_ASAP7_75t_L spare_c0r0_tie1 (.L(spare_c0r0_tie1_net));",
    "gate0": " NAND2x1_ASAP7_75t_L spare_c0r0_gate0 (.A(spare_c0r0_tie0_net), .B(spare_c0r0_tie1_net), .Y());",
    "tie_other": " TIELOx1_ASAP7_75t_L spare_c1r0_tie0 (.L(spare_c1r0_tie0_net));",
    "extra": "",
    "end": "endmodule",
}

RECORD = [
    "# spare islands and cells of the base (r13/flow/spares.tcl); um",
    "island c0r0 1.000 1.000 6.400 1.540",
    "cell c0r0 spare_c0r0_flop0 SDFHx1_ASAP7_75t_L flop",
    "cell c0r0 spare_c0r0_flop1 SDFHx1_ASAP7_75t_L flop",
    "cell c0r0 spare_c0r0_gate0 NAND2x1_ASAP7_75t_L gate",
    "cell c0r0 spare_c0r0_tie0 TIELOx1_ASAP7_75t_L tie",
    "cell c0r0 spare_c0r0_tie1 TIELOx1_ASAP7_75t_L tie",
    "island c1r0 20.000 1.000 25.400 1.540",
    "cell c1r0 spare_c1r0_tie0 TIELOx1_ASAP7_75t_L tie",
]

CHAINS = [
    "# chain length scan_in scan_out inversions, then each flop from scan_in to scan_out",
    "chain 0 2 scan_in[0] scan_out[0] 2",
    "0 0 u_reg.q[0]$_DFF_P_ QN",
    "0 1 spare_c0r0_flop0 QN",
    "chain 1 2 scan_in[1] scan_out[1] 2",
    "1 0 u_reg.q[1]$_DFF_P_ QN",
    "1 1 spare_c0r0_flop1 QN",
]

LADDER = [
    "# generated-by: gatesyn 0.19.0 source=058d8684d804 build=rules",
    "stage\tread\tread.v\tdsp_core",
    "# source\tfate\tinstance\tpin\tpolarity\tdetail",
    "u_reg.q[0]\tkept\tu_reg.q[0]$_DFF_P_\tQN\tinverted\t-",
    "u_reg.q[1]\tkept\tu_reg.q[1]$_DFF_P_\tQN\tinverted\t-",
    "u_gone\tremoved\t-\t-\t-\t-",
]


def run(tmp_path, parts=None, record=None, chains=None, ladder=None, used=()):
    netlist = dict(PARTS)
    netlist.update(parts or {})
    (tmp_path / "net.v").write_text("\n".join(netlist.values()) + "\n")
    (tmp_path / "spares.txt").write_text("\n".join(RECORD if record is None else record) + "\n")
    command = [sys.executable, str(SCRIPT), "--kit", "asap7", "--netlist", str(tmp_path / "net.v"),
               "--spares", str(tmp_path / "spares.txt"), "--report", str(tmp_path / "table.txt")]
    if chains is not False:
        (tmp_path / "chains.txt").write_text("\n".join(CHAINS if chains is None else chains) + "\n")
        command += ["--chains", str(tmp_path / "chains.txt")]
    if ladder is not False:
        (tmp_path / "ladder.txt").write_text("\n".join(LADDER if ladder is None else ladder) + "\n")
        command += ["--ladder", str(tmp_path / "ladder.txt")]
    for name in used:
        command += ["--used", name]
    return subprocess.run(command, capture_output=True, text=True)


def test_tied_unread_spares_are_named(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "pass, 2 spare flops named" in result.stdout
    assert "chains 0, 1" in result.stdout
    assert "the ladder names the other 2 registers" in result.stdout
    rows = [line.split("\t") for line in (tmp_path / "table.txt").read_text().splitlines()
            if not line.startswith("#")]
    assert [row[0] for row in rows] == ["spare_c0r0_flop0", "spare_c0r0_flop1"]
    # name, island, cell, state, data net, tie, value, clock, chain, position, read by
    assert rows[0][3:] == ["spare", "spare_c0r0_tie0_net", "spare_c0r0_tie0", "0", "clk", "0", "1", "nothing"]


def test_without_chains_and_ladder_passes(tmp_path):
    result = run(tmp_path, chains=False, ladder=False)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "the other 2 registers each read" in result.stdout


def test_spare_data_on_a_functional_net_fails(tmp_path):
    spare = PARTS["spare0"].replace(".D(spare_c0r0_tie0_net)", ".D(a)")
    result = run(tmp_path, parts={"spare0": spare})
    assert result.returncode == 1
    assert "spare_c0r0_flop0: data pin D is on a port's net a" in result.stdout


def test_spare_data_on_a_constant_fails(tmp_path):
    spare = PARTS["spare0"].replace(".D(spare_c0r0_tie0_net)", ".D(1'b0)")
    result = run(tmp_path, parts={"spare0": spare})
    assert result.returncode == 1
    assert "is the constant 1'b0, not a spare tie's net" in result.stdout


def test_spare_data_open_fails(tmp_path):
    spare = PARTS["spare0"].replace(".D(spare_c0r0_tie0_net)", ".D()")
    result = run(tmp_path, parts={"spare0": spare})
    assert result.returncode == 1
    assert "spare_c0r0_flop0: data pin D is open" in result.stdout


def test_tie_of_another_island_fails(tmp_path):
    spare = PARTS["spare0"].replace(".D(spare_c0r0_tie0_net)", ".D(spare_c1r0_tie0_net)")
    result = run(tmp_path, parts={"spare0": spare})
    assert result.returncode == 1
    assert "driven by spare_c1r0_tie0, a tie of island c1r0, not a spare tie of island c0r0" in result.stdout


def test_tie_that_the_record_does_not_list_fails(tmp_path):
    record = [line for line in RECORD if "spare_c0r0_tie0 " not in line]
    result = run(tmp_path, record=record)
    assert result.returncode == 1
    assert "driven by spare_c0r0_tie0, not in the record" in result.stdout


def test_tie_high_of_the_island_passes(tmp_path):
    # a tie-high cell, recorded with the role tiehi, ties the second spare's data
    record = RECORD + ["cell c0r0 spare_c0r0_tie2 TIEHIx1_ASAP7_75t_L tiehi"]
    spare = PARTS["spare1"].replace(".D(spare_c0r0_tie1_net)", ".D(spare_c0r0_tie2_net)")
    tie = " TIEHIx1_ASAP7_75t_L spare_c0r0_tie2 (.H(spare_c0r0_tie2_net));"
    result = run(tmp_path, parts={"spare1": spare, "extra": tie}, record=record)
    assert result.returncode == 0, result.stdout + result.stderr
    rows = [line.split("\t") for line in (tmp_path / "table.txt").read_text().splitlines()
            if not line.startswith("#")]
    assert rows[1][5:7] == ["spare_c0r0_tie2", "1"]


def test_tie_recorded_as_a_gate_fails(tmp_path):
    record = [line.replace("spare_c0r0_tie1 TIELOx1_ASAP7_75t_L tie", "spare_c0r0_tie1 TIELOx1_ASAP7_75t_L gate")
              for line in RECORD]
    result = run(tmp_path, record=record)
    assert result.returncode == 1
    assert "driven by spare_c0r0_tie1, a gate of island c0r0, not a spare tie of island c0r0" in result.stdout


def test_tie_net_shared_with_logic_fails(tmp_path):
    reader = PARTS["reader1"].replace(".B(a)", ".B(spare_c0r0_tie0_net)")
    result = run(tmp_path, parts={"reader1": reader})
    assert result.returncode == 1
    assert "its tie net spare_c0r0_tie0_net also reaches u_and.B, which is no spare cell of island c0r0" in result.stdout


def test_tie_net_driven_by_a_spare_output_fails(tmp_path):
    gate = PARTS["gate0"].replace(".Y()", ".Y(spare_c0r0_tie0_net)")
    result = run(tmp_path, parts={"gate0": gate})
    assert result.returncode == 1
    assert "is also on the output spare_c0r0_gate0.Y" in result.stdout


def test_two_ties_on_one_net_fail(tmp_path):
    tie = PARTS["tie1"].replace(".L(spare_c0r0_tie1_net)", ".L(spare_c0r0_tie0_net)")
    result = run(tmp_path, parts={"tie1": tie})
    assert result.returncode == 1
    assert "has 2 tie cells driving it" in result.stdout


def test_spare_read_by_logic_fails(tmp_path):
    # the spare's output reaches a gate through the chain's buffer
    extra = " OR2x2_ASAP7_75t_L u_or (.A(s0_b), .B(a), .Y(unused_or));"
    result = run(tmp_path, parts={"extra": extra})
    assert result.returncode == 1
    assert "spare_c0r0_flop0: a listed spare, but read by u_or.A" in result.stdout


def test_spare_read_by_an_output_port_fails(tmp_path):
    reader = " BUFx2_ASAP7_75t_L u_out (.A(s0), .Y(y));"
    result = run(tmp_path, parts={"reader0": reader})
    assert result.returncode == 1
    assert "spare_c0r0_flop0: a listed spare, but read by port y" in result.stdout
    # u_reg.q[0] lost its reader: it is read by nothing but the chain now
    assert "unread: u_reg.q[0]$_DFF_P_: nothing but the scan path reads it" in result.stdout


def test_unread_register_that_is_no_spare_fails(tmp_path):
    extra = (" SDFHx1_ASAP7_75t_L \\u_reg.q[2]$_DFF_P_  (.CLK(clk), .D(a), .SE(se_b), .SI(q1), .QN(q2));\n"
             " BUFx2_ASAP7_75t_L q2_buffer (.A(q2), .Y(q2_b));")
    result = run(tmp_path, parts={"extra": extra}, ladder=False)
    assert result.returncode == 1
    assert "unread: u_reg.q[2]$_DFF_P_: nothing but the scan path reads it, and it is no listed spare" in result.stdout


def test_spare_flop_missing_from_the_netlist_fails(tmp_path):
    spare = PARTS["spare1"].replace("spare_c0r0_flop1", "renamed_flop1")
    result = run(tmp_path, parts={"spare1": spare})
    assert result.returncode == 1
    assert "presence: spare_c0r0_flop1: 0 instances of that name in the netlist" in result.stdout
    assert "unread: renamed_flop1" in result.stdout


def test_spare_register_missing_from_the_record_fails(tmp_path):
    record = [line for line in RECORD if "spare_c0r0_flop1 " not in line]
    chains = [line for line in CHAINS]
    result = run(tmp_path, record=record, chains=chains)
    assert result.returncode == 1
    assert "unlisted: spare_c0r0_flop1: a register named spare_* that the record does not list as a flop" in result.stdout


def test_spare_flop_that_is_no_scan_flop_fails(tmp_path):
    spare = (" DFFHQNx1_ASAP7_75t_L spare_c0r0_flop0 (.CLK(clk), .D(spare_c0r0_tie0_net), .QN(s0));")
    result = run(tmp_path, parts={"spare0": spare}, chains=False)
    assert result.returncode == 1
    assert "spare_c0r0_flop0: DFFHQNx1_ASAP7_75t_L is not a scan flop of the kit" in result.stdout


def test_spare_on_the_port_clock_fails(tmp_path):
    spare = PARTS["spare1"].replace(".CLK(clk)", ".CLK(cfg_clk)")
    result = run(tmp_path, parts={"spare1": spare})
    assert result.returncode == 1
    assert "spare_c0r0_flop1: clock traced to cfg_clk with 0 inversions, not to clk" in result.stdout


def test_spare_on_an_inverted_clock_fails(tmp_path):
    buffer = " INVx1_ASAP7_75t_L clk_buffer (.A(clk), .Y(clk_b));"
    result = run(tmp_path, parts={"clock_buffer": buffer})
    assert result.returncode == 1
    assert "spare_c0r0_flop0: clock traced to clk with 1 inversions" in result.stdout


def test_spare_on_no_chain_of_the_report_fails(tmp_path):
    chains = [line for line in CHAINS if "spare_c0r0_flop1" not in line]
    chains = [line.replace("chain 1 2 ", "chain 1 1 ") for line in chains]
    result = run(tmp_path, chains=chains)
    assert result.returncode == 1
    assert "spare_c0r0_flop1: listed 0 times in the chain report" in result.stdout


def test_ladder_that_names_a_spare_fails(tmp_path):
    ladder = LADDER + ["spare\tkept\tspare_c0r0_flop0\tQN\tinverted\t-"]
    result = run(tmp_path, ladder=ladder)
    assert result.returncode == 1
    assert "spare_c0r0_flop0: a spare flop, but the ladder names it" in result.stdout


def test_register_that_the_ladder_does_not_name_fails(tmp_path):
    ladder = [line for line in LADDER if "u_reg.q[1]" not in line]
    result = run(tmp_path, ladder=ladder)
    assert result.returncode == 1
    assert "u_reg.q[1]$_DFF_P_: a register of the netlist that the ladder does not name, and no spare" in result.stdout


def test_ladder_instance_missing_from_the_netlist_fails(tmp_path):
    ladder = [line.replace("u_reg.q[1]$_DFF_P_", "u_reg.q[1]$_SDFF_PP0_") for line in LADDER]
    result = run(tmp_path, ladder=ladder)
    assert result.returncode == 1
    assert "u_reg.q[1]$_SDFF_PP0_: named by the ladder, but no register of the netlist has that name" in result.stdout


def test_record_without_flops_fails(tmp_path):
    # neither the record nor the netlist holds a spare flop: the check cannot pass on nothing
    record = [line for line in RECORD if " flop" not in line]
    parts = {"spare0": "", "spare1": "", "chain0_end": " assign scan_out[0] = q0;",
             "reader1": PARTS["reader1"] + "\n assign scan_out[1] = q1;"}
    result = run(tmp_path, parts=parts, record=record, chains=False, ladder=False)
    assert result.returncode == 1
    assert "lists no spare flop" in result.stdout


def test_used_spare_read_and_untied_passes(tmp_path):
    spare = PARTS["spare0"].replace(".D(spare_c0r0_tie0_net)", ".D(a)")
    extra = " OR2x2_ASAP7_75t_L u_xerr (.A(s0), .B(a), .Y(xerr_out));"
    result = run(tmp_path, parts={"spare0": spare, "extra": extra}, used=["spare_c0r0_flop0"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "1 spare flops named" in result.stdout
    assert "1 used by the change and read" in result.stdout


def test_used_spare_that_nothing_reads_fails(tmp_path):
    result = run(tmp_path, used=["spare_c0r0_flop0"])
    assert result.returncode == 1
    assert "spare_c0r0_flop0: given as used, but nothing reads it" in result.stdout
    assert "given as used, but its data net spare_c0r0_tie0_net is on a tie cell" in result.stdout


def test_used_name_that_is_no_spare_fails(tmp_path):
    result = run(tmp_path, used=["u_reg.q[0]$_DFF_P_"])
    assert result.returncode == 1
    assert "u_reg.q[0]$_DFF_P_ is given as used but is no spare flop of the record" in result.stdout


def test_unreadable_record_line_cannot_be_judged(tmp_path):
    result = run(tmp_path, record=RECORD + ["cell c0r0 spare_c0r0_gate9 NAND2x1_ASAP7_75t_L"])
    assert result.returncode == 2
    assert "cannot read" in result.stderr


def test_missing_netlist_cannot_be_judged(tmp_path):
    (tmp_path / "spares.txt").write_text("\n".join(RECORD) + "\n")
    command = [sys.executable, str(SCRIPT), "--kit", "asap7", "--netlist", str(tmp_path / "none.v"),
               "--spares", str(tmp_path / "spares.txt")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 2


def test_netlist_without_registers_cannot_be_judged(tmp_path):
    parts = {name: "" for name in ("reg0", "reg1", "spare0", "spare1")}
    parts["chain0_end"] = " assign scan_out[0] = a;"
    result = run(tmp_path, parts=parts, chains=False, ladder=False)
    assert result.returncode == 2
    assert "holds no register of the kit" in result.stderr


def test_ladder_without_generated_by_line_cannot_be_judged(tmp_path):
    result = run(tmp_path, ladder=LADDER[1:])
    assert result.returncode == 2
