import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "checks" / "loop_exceptions.py"

GOOD = """
create_clock -name clk -period 1017.25 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# test mode
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# request level into its synchroniser
set_max_delay -ignore_clock_latency 1017.25 -from [get_cells {u_cfg.req_level*}] -to [get_cells {u_cfg_core.u_req_sync.stage1*}]
# no hold check across the clocks
set_false_path -hold -from [get_cells {u_cfg.req_level*}] \\
  -to [get_cells {u_cfg_core.u_req_sync.stage1*}]
# scan enable only through its port
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks cfg_clk]
"""

BAD = {
    "register": "set_multicycle_path 2 -setup -to [get_cells {u_cl0.alu_result_q[3]$_DFF_P_}]\n",
    "accumulator_pin": "set_false_path -through [get_pins {u_cl1/u_mac/accumulator_reg[7]/D}]\n",
    "hierarchical": "set_max_delay 900 -from [get_cells -hierarchical g_accumulator*] -to [get_cells {u_cfg.x*}]\n",
    "wildcard": "set_false_path -to [get_pins {u_cl*}]\n",
    "clock": "set_false_path -from [get_clocks clk] -to [get_clocks {clk}]\n",
    "open_end": "set_max_delay 500 -from [get_cells {u_cl0.alu_result_q*}]\n",
    "no_lists": "set_min_delay 0\n",
    "disable": "set_disable_timing -from A -to Y [get_cells u_cl0.u_alu.sum_12]\n",
    "case": "set_case_analysis 0 [get_pins {u_cl0.u_mac.g_accumulator[1].u_gate.u_cell/ENA}]\n",
    "in_control": "if {1} {\n  foreach unit {0 1} {\n    set_false_path -to [get_cells u_cl1.alu_result_q*]\n  }\n}\n",
}

UNJUDGED = {
    "variable": "set targets [get_cells u_cfg.*]\nset_false_path -to $targets\n",
    "unknown_command": "set_false_path -to [all_fanout -from [get_ports stall]]\n",
    "unbalanced": "set_false_path -to [get_cells {u_cfg.x*}\n",
    "regexp": "set_false_path -to [get_cells -regexp {u_cfg.*}]\n",
}


def run(folder, text):
    path = folder / "test.sdc"
    path.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)


def test_good_constraints_pass(tmp_path):
    result = run(tmp_path, GOOD)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "pass, 1 files" in result.stdout


def test_each_loop_exception_fails(tmp_path):
    for name, text in BAD.items():
        result = run(tmp_path, GOOD + text)
        assert result.returncode == 1, f"{name}: {result.stdout}{result.stderr}"
        assert "FAIL" in result.stdout, name


def test_unjudged_constraints_fail(tmp_path):
    for name, text in UNJUDGED.items():
        result = run(tmp_path, GOOD + text)
        assert result.returncode == 2, f"{name}: {result.stdout}{result.stderr}"


def test_missing_file_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "none.sdc")], capture_output=True, text=True)
    assert result.returncode == 2
