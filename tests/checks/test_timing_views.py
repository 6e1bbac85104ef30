import pathlib
import stat
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "checks" / "timing_views.py"

PERIOD = 1000.0

# the figures of the small block at table index 0 (point A); each table holds
# base + 3 * row + column, so that point B (row 1, column 1) reads base + 4
BASES = {
    ("setup", "rise"): 20.0, ("setup", "fall"): 30.0,
    ("hold", "rise"): 50.0, ("hold", "fall"): 60.0,
    ("late", "rise"): 200.0, ("late", "fall"): 210.0,
    ("early", "rise"): 190.0, ("early", "fall"): 195.0,
}


def values(base):
    rows = [",".join(f"{base + 3 * row + column:g}" for column in range(3)) for row in range(3)]
    return ", ".join(f'"{row}"' for row in rows)


def liberty(bases=BASES, capacitance="1.0000", drop_hold=False, arc_type="rising_edge"):
    hold = "" if drop_hold else f"""
      timing() {{
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check) {{ values({values(bases[("hold", "rise")])}); }}
        fall_constraint(check) {{ values({values(bases[("hold", "fall")])}); }}
      }}"""
    return f"""/* a small model */
library (dsp_core_slow) {{
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(check) {{
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,10,20");
    index_2("0,10,20");
  }}
  lu_table_template(delay) {{
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,10,20");
    index_2("1,2,4");
  }}
  lu_table_template(load) {{
    variable_1 : total_output_net_capacitance;
    index_1("1,2,4");
  }}
  cell (dsp_core) {{
    pin("clk") {{
      direction : input;
      clock : true;
      capacitance : 2.0000;
      timing() {{
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {{ values("500"); }}
        fall_constraint(scalar) {{ values("500"); }}
      }}
    }}
    pin("din") {{
      direction : input;
      capacitance : {capacitance};
      timing() {{
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {{ values({values(bases[("setup", "rise")])}); }}
        fall_constraint(check) {{ values({values(bases[("setup", "fall")])}); }}
      }}{hold}
    }}
    bus("dout") {{
      bus_type : dout;
      direction : output;
      pin("dout[0]") {{
        direction : output;
        capacitance : 0.5000;
        timing() {{
          related_pin : "clk";
          timing_type : {arc_type};
          sdf_cond : "1'b1";
          cell_rise(delay) {{ values({values(bases[("early", "rise")])}); }}
          rise_transition(load) {{ values("5,6,7"); }}
          cell_fall(delay) {{ values({values(bases[("early", "fall")])}); }}
          fall_transition(load) {{ values("5,6,7"); }}
        }}
        timing() {{
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(delay) {{ values({values(bases[("late", "rise")])}); }}
          rise_transition(load) {{ values("5,6,7"); }}
          cell_fall(delay) {{ values({values(bases[("late", "fall")])}); }}
          fall_transition(load) {{ values("5,6,7"); }}
        }}
      }}
    }}
    pin("dead") {{
      direction : input;
      capacitance : 0.1000;
    }}
    pin("tie") {{
      direction : output;
      capacitance : 0.2000;
    }}
  }}
}}
"""


def session(bases=BASES):
    # what the timer prints for the small block: the figures of the model at points A and
    # B, and, without the derate, 5% less
    lines = [f"period clk {PERIOD:g}", "port clk input", "port din input", "port {dout[0]} output",
             "port dead input", "port tie output"]
    for name, total, loads in (("clk", 2.0, 4), ("din", 1.0, 1), ("{dout[0]}", 0.5, 1), ("dead", 0.1, 0), ("tie", 0.2, 1)):
        lines.append(f"net {name} Net x |  Pin capacitance: 0 |  Wire capacitance: {total} |  "
                     f"Total capacitance: {total} |  Number of drivers: 1 |  Number of loads: {loads}")
    for derate, scale in (("own", 1.0), ("none", 0.95)):
        for point, step in (("A", 0.0), ("B", 4.0)):
            def at(kind, edge):
                return (BASES[(kind, edge)] + step) * scale
            lines.append(f"required {point} {derate} din (clk ^) r {at('hold', 'rise'):g}:{PERIOD - at('setup', 'rise'):g} "
                         f"f {at('hold', 'fall'):g}:{PERIOD - at('setup', 'fall'):g}")
            lines.append(f"required {point} {derate} dead (clk ^) r 0.00000:0.00000 f 0.00000:0.00000")
            lines.append(f"arrival {point} {derate} {{dout[0]}} (clk ^) r {at('early', 'rise'):g}:{at('late', 'rise'):g} "
                         f"f {at('early', 'fall'):g}:{at('late', 'fall'):g}")
            lines.append(f"arrival {point} {derate} tie ")
    lines += ["paths dead 0", "constant din din X", "constant {dout[0]} dout[0] X", "constant tie tie 0",
              "constant dead dead X", "session done"]
    return "\n".join(lines) + "\n"


# a stand-in for OpenSTA: reading a model it lists the cell's pins, timing the block it
# prints the session's lines
TIMER = """#!/usr/bin/env python3
import sys
script = open(sys.argv[-1]).read()
if "get_lib_cells" in script:
    print("cells 1")
    print("pins 5")
    sys.exit(0)
sys.stdout.write(open(SESSION).read())
sys.exit(EXIT)
"""


def run(tmp_path, lib_text=None, session_text=None, exit_code=0):
    session_path = tmp_path / "session.txt"
    session_path.write_text(session() if session_text is None else session_text)
    timer = tmp_path / "timer"
    timer.write_text(TIMER.replace("SESSION", repr(str(session_path))).replace("EXIT", str(exit_code)))
    timer.chmod(timer.stat().st_mode | stat.S_IEXEC)
    lib = tmp_path / "dsp_core_slow.lib"
    lib.write_text(liberty() if lib_text is None else lib_text)
    sdc = tmp_path / "dsp_core.sdc"
    sdc.write_text("create_clock -name clk -period 1000 [get_ports clk]\n"
                   "set_input_delay 100 -clock clk [get_ports din]\nset_load 5 [get_ports {dout[0]}]\n"
                   "set_timing_derate -early 0.95\nset_timing_derate -late 1.05\n")
    command = [sys.executable, str(SCRIPT), "--sta", str(timer), "--netlist", str(tmp_path / "dsp_core.v"),
               "--sdc", str(sdc), "--cell-libs", "slow", "cells.lib", "--corner", "slow", str(lib),
               str(tmp_path / "dsp_core.spef"), "--work", str(tmp_path / "work")]
    return subprocess.run(command, capture_output=True, text=True)


def test_agreeing_model_passes(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 ports with timing arcs compared, 5 capacitances, 21 figures, 0 failures" in result.stdout
    assert "no arc: clk: clock port" in result.stdout
    assert "no arc: dead: input that reaches no cell" in result.stdout
    assert "no arc: tie: output held constant at 0" in result.stdout
    # the figures without derate are 5% lower, and the summary says so
    assert "against the block without its OCV derate" in result.stdout
    script = (tmp_path / "work" / "block_slow.tcl").read_text()
    assert "set_input_transition 10.0 [get_ports {din}]" in script
    assert "set_load 2.0 [get_ports {dout[0]}]" in script
    constraints = (tmp_path / "work" / "block_slow.sdc").read_text()
    assert "set_input_delay" not in constraints and "set_load" not in constraints
    assert "set_timing_derate -late 1.05" in constraints


def test_one_setup_arc_changed_fails(tmp_path):
    # the setup table of a rising din, its middle entry 30 ps larger: point B reads it
    bases = dict(BASES)
    text = liberty(bases)
    changed = text.replace('"23,24,25"', '"23,54,25"', 1)
    assert changed != text
    result = run(tmp_path, lib_text=changed)
    assert result.returncode == 1, result.stdout
    assert "din: setup clk rise at point B: model 54.00, block 24.00, difference +30.00 beyond 5.00" in result.stdout
    assert result.stdout.count("FAIL:") == 1


def test_clock_to_output_arc_changed_fails(tmp_path):
    bases = dict(BASES)
    bases[("early", "fall")] = 185.0
    result = run(tmp_path, lib_text=liberty(bases))
    assert result.returncode == 1
    assert "dout[0]: clock_to_output_early clk fall at point A: model 185.00, block 195.00" in result.stdout


def test_two_percent_of_a_long_arc_passes(tmp_path):
    # 4 ps off a 200 ps arc is within 5 ps; 6 ps is not
    bases = dict(BASES)
    bases[("late", "rise")] = 204.0
    assert run(tmp_path, lib_text=liberty(bases)).returncode == 0
    bases[("late", "rise")] = 206.0
    assert run(tmp_path, lib_text=liberty(bases)).returncode == 1


def test_capacitance_changed_fails(tmp_path):
    result = run(tmp_path, lib_text=liberty(capacitance="1.0500"))
    assert result.returncode == 1
    assert "din: capacitance" in result.stdout


def test_missing_arc_fails(tmp_path):
    result = run(tmp_path, lib_text=liberty(drop_hold=True))
    assert result.returncode == 1
    assert "din: the block times hold rise against clk, the model has no arc" in result.stdout


def test_arc_that_cannot_be_read_fails(tmp_path):
    result = run(tmp_path, lib_text=liberty(arc_type="falling_edge"))
    assert result.returncode == 1
    assert "dout[0]: cannot be read" in result.stdout


def test_failed_timer_cannot_be_judged(tmp_path):
    result = run(tmp_path, exit_code=1)
    assert result.returncode == 2


def test_unfinished_session_cannot_be_judged(tmp_path):
    result = run(tmp_path, session_text=session().replace("session done\n", ""))
    assert result.returncode == 2
