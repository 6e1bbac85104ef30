import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "stages" / "derate_model.py"
# the hand-off checks' own Liberty reader reads the result, apart from the step's parser
sys.path.insert(0, str(ROOT / "checks"))
from liberty_file import Library, cell_pins  # noqa: E402

DERATES = "late 1.05\nearly 0.95\nsource kit(derate) 0.05 of a test\n"

# the writer's statement of where its early times stand
EARLY = "  /* Early times stand in the groups with an sdf_cond. */\n"


def liberty(early_statement=EARLY, clock_to_output_kind="rising_edge", early_group=True,
            late_rise='"0.2,0.21,0.23", "0.25,0.26,0.28", "0.3,0.31,0.33"'):
    # a small model as laypnr writes one, in ns as the IHP models are: a clock pin with
    # pulse-width and clock-tree arcs, an input with setup and hold, and a bus bit with a
    # late and an early clock-to-output arc
    early = """
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(delay) {
 values("0.19,0.2,0.22",\\
 "0.24,0.25,0.27",\\
 "0.29,0.3,0.32");
          }
          rise_transition(load) { values("0.005,0.006,0.007"); }
          cell_fall(delay) {
 values("0.18,0.19,0.21", "0.23,0.24,0.26", "0.28,0.29,0.31");
          }
          fall_transition(load) { values("0.005,0.006,0.007"); }
        }""" if early_group else ""
    return f"""/* generated-by: a test */
library (dsp_core_slow) {{
  comment : "";
{early_statement}  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  lu_table_template(check) {{
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.01,0.02");
    index_2("0,0.01,0.02");
  }}
  lu_table_template(delay) {{
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.01,0.02");
    index_2("0.001,0.002,0.004");
  }}
  lu_table_template(load) {{
    variable_1 : total_output_net_capacitance;
    index_1("0.001,0.002,0.004");
  }}
  lu_table_template(slew) {{
    variable_1 : input_net_transition;
    index_1("0,0.01,0.02");
  }}
  cell ("dsp_core") {{
    area : 10.0;
    pin("clk") {{
      direction : input;
      clock : true;
      capacitance : 0.0020;
      timing() {{
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(slew) {{ values("0.04,0.05,0.06"); }}
        fall_constraint(slew) {{ values("0.04,0.05,0.06"); }}
      }}
      timing() {{
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(slew) {{ values("0.64143,0.65237,0.6644"); }}
        cell_fall(slew) {{ values("0.6,0.61,0.62"); }}
      }}
      timing() {{
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(slew) {{ values("0.7,0.71,0.72"); }}
        cell_fall(slew) {{ values("0.68,0.69,0.7"); }}
      }}
    }}
    pin("din") {{
      direction : input;
      capacitance : 0.0010;
      timing() {{
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) {{ values("0.02,0.03,0.04", "0.05,0.06,0.07", "0.08,0.09,0.1"); }}
        fall_constraint(check) {{ values("0.02,0.03,0.04", "0.05,0.06,0.07", "0.08,0.09,0.1"); }}
      }}
      timing() {{
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check) {{ values("-0.01,0,0.01", "0.02,0.03,0.04", "0.05,0.06,0.07"); }}
        fall_constraint(check) {{ values("-0.01,0,0.01", "0.02,0.03,0.04", "0.05,0.06,0.07"); }}
      }}
    }}
    bus("dout") {{
      bus_type : dout;
      direction : output;
      pin("dout[0]") {{
        direction : output;
        capacitance : 0.0005;{early}
        timing() {{
          related_pin : "clk";
          timing_type : {clock_to_output_kind};
          cell_rise(delay) {{ values({late_rise}); }}
          rise_transition(load) {{ values("0.005,0.006,0.007"); }}
          cell_fall(delay) {{ values("0.21,0.22,0.24", "0.26,0.27,0.29", "0.31,0.32,0.34"); }}
          fall_transition(load) {{ values("0.005,0.006,0.007"); }}
        }}
      }}
    }}
  }}
}}
"""


def run(tmp_path, text, derates=DERATES):
    written = tmp_path / "written.lib"
    written.write_text(text)
    derates_path = tmp_path / "model.derates"
    derates_path.write_text(derates)
    output = tmp_path / "dsp_core_slow.lib"
    result = subprocess.run([sys.executable, str(SCRIPT), "--derates", str(derates_path), str(written), str(output)],
                            capture_output=True, text=True)
    return result, output


def arcs(path):
    # {(pin, timing_type, early or late, table kind): rows in the file's own unit}
    library = Library(str(path))
    cell = [cell for cell in library.cells() if cell.name == "dsp_core"][0]
    found = {}
    for pin, direction in cell_pins(library, cell):
        for timing in pin.children("timing"):
            bound = "early" if timing.attribute("sdf_cond") is not None else "late"
            for group in timing.groups:
                key = (pin.name, timing.attribute("timing_type"), bound, group.kind)
                assert key not in found
                found[key] = library.table(group, str(key)).rows
    return found


def test_scales_clock_to_output_and_clock_tree_tables_only(tmp_path):
    result, output = run(tmp_path, liberty())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "4 late tables by 1.05, 4 early tables by 0.95" in result.stdout
    before = arcs(tmp_path / "written.lib")
    after = arcs(output)
    assert before.keys() == after.keys()
    expected_factor = {
        ("dout[0]", "rising_edge", "late", "cell_rise"): 1.05,
        ("dout[0]", "rising_edge", "late", "cell_fall"): 1.05,
        ("dout[0]", "rising_edge", "early", "cell_rise"): 0.95,
        ("dout[0]", "rising_edge", "early", "cell_fall"): 0.95,
        ("clk", "max_clock_tree_path", "late", "cell_rise"): 1.05,
        ("clk", "max_clock_tree_path", "late", "cell_fall"): 1.05,
        ("clk", "min_clock_tree_path", "late", "cell_rise"): 0.95,
        ("clk", "min_clock_tree_path", "late", "cell_fall"): 0.95,
    }
    for key, rows in before.items():
        factor = expected_factor.get(key, 1.0)
        for row_before, row_after in zip(rows, after[key]):
            for value_before, value_after in zip(row_before, row_after):
                assert value_after == pytest.approx(value_before * factor, rel=1e-12, abs=1e-15), key
    # transitions, setup, hold and pulse width as written, by name
    assert after[("dout[0]", "rising_edge", "late", "rise_transition")] == [[0.005, 0.006, 0.007]]
    assert after[("din", "setup_rising", "late", "rise_constraint")][0] == [0.02, 0.03, 0.04]
    assert after[("clk", "min_pulse_width", "late", "rise_constraint")] == [[0.04, 0.05, 0.06]]
    text = output.read_text()
    # exact products, in full: no place of the written value is lost
    assert 'values("0.6093585,0.6197515,0.63118")' in text
    assert 'values("0.21,0.2205,0.2415", "0.2625,0.273,0.294", "0.315,0.3255,0.3465")' in text
    # the early table keeps its line continuations
    assert ' values("0.1805,0.19,0.209",\\\n "0.228,0.2375,0.2565",\\\n "0.2755,0.285,0.304");' in text
    # the header says what was done, before the library group and after the writer's line
    lines = text.splitlines()
    assert lines[0] == "/* generated-by: a test */"
    header = text[:text.index("library (dsp_core_slow)")]
    assert "derate_model.py:" in header and "by 1.05" in header and "by 0.95" in header
    assert "kit(derate) 0.05 of a test" in header
    # from the library group on, every line but those of table values is as written
    def kept(whole):
        body = whole[whole.index("library (dsp_core_slow)"):]
        return [line for line in body.splitlines() if "values" not in line and not line.startswith(' "')]
    assert kept(text) == kept((tmp_path / "written.lib").read_text())
    assert len(kept(text)) > 50


def test_model_scaled_already_fails(tmp_path):
    result, output = run(tmp_path, liberty())
    assert result.returncode == 0, result.stdout
    (tmp_path / "again").mkdir()
    again, output_again = run(tmp_path / "again", output.read_text())
    assert again.returncode == 1
    assert "scaled already" in again.stdout
    assert not output_again.exists()


# a model whose cell has no delay arc at all
CHECKS_ONLY = """/* generated-by: a test */
library (dsp_core_slow) {
  /* Early times stand in the groups with an sdf_cond. */
  time_unit : "1ns";
  cell ("dsp_core") {
    pin("din") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("0.02"); }
        fall_constraint(scalar) { values("0.02"); }
      }
    }
  }
}
"""


@pytest.mark.parametrize("name, text, message", [
    ("nothing to scale", CHECKS_ONLY, "nothing to scale"),
    ("group not closed", liberty().rstrip().rstrip("}"), "ends inside group library"),
    ("value not a number", liberty(late_rise='"0.2,0.21,abc", "0.25,0.26,0.28", "0.3,0.31,0.33"'), "'abc' is not a number"),
    ("empty value", liberty(late_rise='"0.2,,0.23", "0.25,0.26,0.28", "0.3,0.31,0.33"'), "is not a number"),
    ("unterminated string", liberty(late_rise='"0.2,0.21,0.23, "0.25,0.26,0.28", "0.3,0.31,0.33"'), "cannot read"),
    ("unknown arc kind", liberty(clock_to_output_kind="combinational"), "not known to this step"),
    ("late arc without its early twin", liberty(early_group=False), "not one late and one early"),
    ("no statement of the early groups", liberty(early_statement=""), "is missing"),
    ("no library", "/* nothing */\n", "0 library groups"),
])
def test_model_that_cannot_be_read_fails_and_writes_nothing(tmp_path, name, text, message):
    result, output = run(tmp_path, text)
    assert result.returncode == 1, name + ": " + result.stdout
    assert "derate model: FAIL" in result.stdout
    assert message in result.stdout, result.stdout
    assert not output.exists()


@pytest.mark.parametrize("derates, message", [
    ("late 1.05\n", "both needed"),
    ("late 1.05\nearly 1.05\n", "are not derates"),
    ("late 1.05\nearly x\n", "'x' is not a number"),
    ("late 1.05\nlate 1.05\nearly 0.95\n", "once each"),
    # a source that would close the header comment leaves a file that does not read
    ("late 1.05\nearly 0.95\nsource a */ b\n", "cannot read the statement"),
])
def test_bad_derates_fail(tmp_path, derates, message):
    result, output = run(tmp_path, liberty(), derates)
    assert result.returncode == 1, result.stdout
    assert message in result.stdout, result.stdout
    assert not output.exists()
