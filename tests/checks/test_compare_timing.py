import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "checks" / "compare_timing.py"

# one setup path as report_checks prints it with the cap, slew and fanout fields
PATH = """Startpoint: a$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
Endpoint: b$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: max

Fanout      Cap     Slew    Delay     Time   Description
---------------------------------------------------------------------------------
                            0.000    0.000   clock clk (rise edge)
                            1.500    1.500   clock network delay (propagated)
                   0.080    0.000    1.500 ^ a$_DFF_P_/CLK (sg13g2_dfrbpq_1)
     1    0.013    0.077    0.400    1.900 v a$_DFF_P_/Q (sg13g2_dfrbpq_1)
     1    0.046    0.845    ARRIVE_DELAY    ARRIVE_TIME ^ u1/Y (sg13g2_nand4_1)
                   0.845    0.003    ARRIVAL v b$_DFF_P_/D (sg13g2_dfrbpq_1)
                                     ARRIVAL   data arrival time

                            5.086    5.086   clock clk (rise edge)
                                     6.000   data required time
---------------------------------------------------------------------------------
                                     6.000   data required time
                                    -ARRIVAL   data arrival time
---------------------------------------------------------------------------------
                                     SLACK   slack (MET)

"""

SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "dsp_core"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT CUNIT PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 n1
*2 n2
*3 a$_DFF_P_
*4 u1
*5 b$_DFF_P_

*D_NET *1 0.010
*CONN
*I *3:Q O *D sg13g2_dfrbpq_1
*I *4:A I *D sg13g2_nand4_1
*CAP
1 *1:1 0.006
2 *1:1 *2:1 0.004
*RES
1 *3:Q *1:1 10.0
2 *1:1 *4:A 20.0
*END

*D_NET *2 0.040
*CONN
*I *4:Y O *D sg13g2_nand4_1
*I *5:D I *D sg13g2_dfrbpq_1
*CAP
1 *2:1 0.036
2 *2:1 *1:1 0.004
*RES
1 *4:Y *2:1 100.0
2 *2:1 *5:D 113.5
*END
"""


def path_report(slack, arrival):
    delay = arrival - 0.003 - 1.900
    return (PATH.replace("ARRIVE_DELAY", f"{delay:.3f}").replace("ARRIVE_TIME", f"{arrival - 0.003:.3f}")
            .replace("ARRIVAL", f"{arrival:.3f}").replace("SLACK", f"{slack:.3f}"))


def run(tmp_path, flow_slack=0.100, signoff_slack=0.043, flow_spef=None, signoff_text=None, extra=()):
    flow_paths = tmp_path / "flow.txt"
    flow_paths.write_text(path_report(flow_slack, 6.0 - flow_slack))
    signoff_paths = tmp_path / "signoff.txt"
    signoff_paths.write_text(signoff_text if signoff_text is not None else path_report(signoff_slack, 6.0 - signoff_slack))
    flow = tmp_path / "flow.spef"
    flow.write_text(flow_spef if flow_spef is not None else SPEF.replace("CUNIT", "1.12"))
    signoff = tmp_path / "signoff.spef"
    signoff.write_text(SPEF.replace("CUNIT", "1.12").replace("0.036", "0.0385"))
    command = [sys.executable, str(SCRIPT), "--flow-paths", str(flow_paths), "--signoff-paths", str(signoff_paths),
               "--flow-spef", str(flow), "--signoff-spef", str(signoff), "--scale", "1000", "--digits", "1", *extra]
    return subprocess.run(command, capture_output=True, text=True)


def test_compares_slack_arrival_and_nets(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    # slack and arrival of each side, and their difference, in ps
    assert "100.0        43.0      57.0" in result.stdout
    # the nand4's net: ground and coupling scaled by C_UNIT 1.12 to fF, resistance summed
    assert "40.320    4.480   44.800     213.5" in result.stdout
    assert "43.120    4.480   47.600     213.5" in result.stdout
    assert "u1/Y (sg13g2_nand4_1) n2" in result.stdout
    assert "flow minus sign-off 57.0" in result.stdout


def test_gap_over_limit_fails(tmp_path):
    result = run(tmp_path, extra=("--limit", "15"))
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_gap_within_limit_passes(tmp_path):
    result = run(tmp_path, flow_slack=0.050, extra=("--limit", "15"))
    assert result.returncode == 0, result.stdout + result.stderr


def test_unreadable_spef_value_cannot_be_parsed(tmp_path):
    result = run(tmp_path, flow_spef=SPEF.replace("CUNIT", "1").replace("113.5", "x113"))
    assert result.returncode == 2
    assert "cannot read" in result.stderr


def test_spef_without_units_cannot_be_parsed(tmp_path):
    result = run(tmp_path, flow_spef=SPEF.replace("*C_UNIT CUNIT PF\n", ""))
    assert result.returncode == 2


def test_report_without_slack_cannot_be_parsed(tmp_path):
    text = path_report(0.043, 5.957).replace("slack (MET)", "")
    result = run(tmp_path, signoff_text=text)
    assert result.returncode == 2
    assert "no data arrival time or slack" in result.stderr


def test_report_of_other_endpoints_cannot_be_compared(tmp_path):
    text = path_report(0.043, 5.957).replace("b$_DFF_P_", "c$_DFF_P_")
    result = run(tmp_path, signoff_text=text)
    assert result.returncode == 2
    assert "share none" in result.stderr
