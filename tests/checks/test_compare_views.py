import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "checks" / "compare_views.py"

# a small abstract: one pin on each edge, two on the north edge, a supply pin and the
# obstructions
LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dsp_core
  FOREIGN dsp_core 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN cfg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.0 9.9 4.1 10 ;
    END
  END cfg_wdata[0]
  PIN cfg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.0 9.9 6.1 10 ;
    END
  END cfg_wdata[1]
  PIN mem0_req
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.0 0 8.1 0.1 ;
    END
  END mem0_req
  PIN pt_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.0 0.1 5.1 ;
    END
  END pt_in_valid
  PIN pt_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.9 5.0 20 5.1 ;
    END
  END pt_out_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  14.0 0 16.0 10 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 20 10 ;
    LAYER M2 ;
     RECT  0 0 20 10 ;
  END
END dsp_core

END LIBRARY
"""

# a small timing model: an input with setup and hold arcs, an output with its late and
# early clock-to-output arcs, and the clock
LIB = """library (dsp_core_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20");
    index_2("0.3,3.0");
  }
  lu_table_template(template_2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,20");
    index_2("0,20");
  }
  cell ("dsp_core") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 5.0000;
    }
    pin("cfg_wdata[0]") {
      direction : input;
      capacitance : 0.5000;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_2) {
          values("10.0,12.0", "14.0,16.0");
        }
        fall_constraint(template_2) {
          values("11.0,13.0", "15.0,17.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_2) {
          values("-3.0,-2.0", "-1.0,0.5");
        }
        fall_constraint(template_2) {
          values("-3.0,-2.0", "-1.0,0.4");
        }
      }
    }
    pin("mem0_req") {
      direction : output;
      capacitance : 0.2000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("100.0,120.0", "110.0,130.0");
        }
        cell_fall(template_1) {
          values("101.0,121.0", "111.0,131.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_1) {
          values("90.0,110.0", "100.0,120.0");
        }
        cell_fall(template_1) {
          values("91.0,111.0", "101.0,121.0");
        }
      }
    }
  }
}
"""


def write_views(folder, lef=LEF, lib=LIB):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "dsp_core.lef").write_text(lef)
    for corner in ("slow", "fast"):
        (folder / f"dsp_core_{corner}.lib").write_text(lib)
    return folder


def run(old, new):
    result = subprocess.run([sys.executable, str(SCRIPT), "--kit", "asap7", "--old", str(old), "--new", str(new),
                             "--corners", "slow", "fast", "--report", str(new / "compare_views.txt")],
                            capture_output=True, text=True)
    return result


def compare(tmp_path, lef=LEF, lib=LIB):
    old = write_views(tmp_path / "old")
    new = write_views(tmp_path / "new", lef, lib)
    return run(old, new)


def test_equal_views_pass(tmp_path):
    result = compare(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "abstract: PASS" in result.stdout
    assert "5 signal pins in order (east 1, north 2, south 1, west 1)" in result.stdout
    assert "0 tables of 0 arcs moved" in result.stdout
    # the report file holds what was printed
    assert (tmp_path / "new" / "compare_views.txt").read_text() == result.stdout


def test_moved_pin_rectangle_fails(tmp_path):
    result = compare(tmp_path, lef=LEF.replace("RECT  8.0 0 8.1 0.1 ;", "RECT  8.2 0 8.3 0.1 ;"))
    assert result.returncode == 1
    assert "pin mem0_req: shape (8.0, 0.0, 8.1, 0.1) on M5 removed" in result.stdout
    assert "pin mem0_req: shape (8.2, 0.0, 8.3, 0.1) on M5 added" in result.stdout


def test_changed_pin_layer_fails(tmp_path):
    result = compare(tmp_path, lef=LEF.replace("LAYER M4 ;\n        RECT  0 5.0", "LAYER M6 ;\n        RECT  0 5.0"))
    assert result.returncode == 1
    assert "pin pt_in_valid: shape (0.0, 5.0, 0.1, 5.1) on M6 added" in result.stdout


def test_changed_direction_fails(tmp_path):
    changed = LEF.replace("PIN mem0_req\n    DIRECTION OUTPUT", "PIN mem0_req\n    DIRECTION INOUT")
    result = compare(tmp_path, lef=changed)
    assert result.returncode == 1
    assert "pin mem0_req: direction OUTPUT became INOUT" in result.stdout


def test_changed_use_fails(tmp_path):
    changed = LEF.replace("PIN mem0_req\n    DIRECTION OUTPUT ;\n    USE SIGNAL",
                          "PIN mem0_req\n    DIRECTION OUTPUT ;\n    USE CLOCK")
    result = compare(tmp_path, lef=changed)
    assert result.returncode == 1
    assert "pin mem0_req: use SIGNAL became CLOCK" in result.stdout


def test_swapped_pins_change_the_order(tmp_path):
    # the two north pins trade places
    swapped = (LEF.replace("RECT  4.0 9.9 4.1 10 ;", "RECT  X ;")
               .replace("RECT  6.0 9.9 6.1 10 ;", "RECT  4.0 9.9 4.1 10 ;")
               .replace("RECT  X ;", "RECT  6.0 9.9 6.1 10 ;"))
    result = compare(tmp_path, lef=swapped)
    assert result.returncode == 1
    assert "pin order, north edge: position 1 was cfg_wdata[0], now cfg_wdata[1]" in result.stdout


def test_pin_on_another_edge_fails(tmp_path):
    result = compare(tmp_path, lef=LEF.replace("RECT  8.0 0 8.1 0.1 ;", "RECT  0 8.0 0.1 8.1 ;"))
    assert result.returncode == 1
    assert "pin mem0_req: on the south edge, now on the west edge" in result.stdout


def test_removed_pin_fails(tmp_path):
    start = LEF.index("  PIN pt_out_valid")
    end = LEF.index("  END pt_out_valid") + len("  END pt_out_valid\n")
    result = compare(tmp_path, lef=LEF[:start] + LEF[end:])
    assert result.returncode == 1
    assert "pin pt_out_valid: removed" in result.stdout


def test_changed_size_fails(tmp_path):
    result = compare(tmp_path, lef=LEF.replace("SIZE 20 BY 10 ;", "SIZE 20 BY 10.5 ;"))
    assert result.returncode == 1
    assert "SIZE 20.0 BY 10.0 became 20.0 BY 10.5" in result.stdout


def test_changed_obstruction_fails(tmp_path):
    changed = LEF.replace("    LAYER M2 ;\n     RECT  0 0 20 10 ;\n",
                          "    LAYER M2 ;\n     RECT  0 0 20 10 ;\n    LAYER M3 ;\n     RECT  0 0 20 10 ;\n")
    result = compare(tmp_path, lef=changed)
    assert result.returncode == 1
    assert "obstruction (0.0, 0.0, 20.0, 10.0) on M3 added" in result.stdout


def test_moved_arc_is_reported(tmp_path):
    # the late clock-to-output's worst cell_rise moves from 130 ps to 140 ps; the model
    # part reports it with both values and does not decide the result
    result = compare(tmp_path, lib=LIB.replace('values("100.0,120.0", "110.0,130.0");',
                                               'values("100.0,120.0", "110.0,140.0");'))
    assert result.returncode == 0, result.stdout
    assert "moved   mem0_req rising_edge from clk cell_rise: 130.00 -> 140.00 ps (+10.00 ps)" in result.stdout
    assert "1 tables of 1 arcs moved" in result.stdout


def test_early_arc_worst_is_its_least(tmp_path):
    # the early clock-to-output's least value moves from 90 ps to 80 ps
    result = compare(tmp_path, lib=LIB.replace('values("90.0,110.0", "100.0,120.0");',
                                               'values("80.0,110.0", "100.0,120.0");'))
    assert "moved   mem0_req rising_edge early from clk cell_rise: 90.00 -> 80.00 ps (-10.00 ps)" in result.stdout


def test_small_move_is_not_reported(tmp_path):
    # 0.5 ps is below the larger of 1 ps and 1%
    result = compare(tmp_path, lib=LIB.replace('values("100.0,120.0", "110.0,130.0");',
                                               'values("100.0,120.0", "110.0,130.5");'))
    assert result.returncode == 0
    assert "  moved   " not in result.stdout
    assert "0 tables of 0 arcs moved" in result.stdout


def test_move_within_one_percent_is_not_reported(tmp_path):
    # 1.2 ps on 130 ps is above 1 ps but below 1% (1.3 ps): the larger of the two is the limit
    result = compare(tmp_path, lib=LIB.replace('values("100.0,120.0", "110.0,130.0");',
                                               'values("100.0,120.0", "110.0,131.2");'))
    assert result.returncode == 0
    assert "0 tables of 0 arcs moved" in result.stdout


def test_added_and_removed_arcs_are_reported(tmp_path):
    # the hold arc of cfg_wdata[0] is taken out and its setup arc related to another clock
    start = LIB.index("      timing() {\n        related_pin : \"clk\";\n        timing_type : hold_rising;")
    end = LIB.index("    pin(\"mem0_req\")")
    changed = LIB[:start] + "    }\n" + LIB[end:]
    changed = changed.replace('related_pin : "clk";\n        timing_type : setup_rising;',
                              'related_pin : "cfg_clk";\n        timing_type : setup_rising;')
    result = compare(tmp_path, lib=changed)
    assert result.returncode == 0, result.stdout
    assert "added   cfg_wdata[0] setup_rising from cfg_clk: rise_constraint 16.00 ps, fall_constraint 17.00 ps" \
        in result.stdout
    assert "removed cfg_wdata[0] hold_rising from clk: rise_constraint 0.50 ps, fall_constraint 0.40 ps" \
        in result.stdout
    assert "removed cfg_wdata[0] setup_rising from clk" in result.stdout


def test_moved_capacitance_is_reported(tmp_path):
    result = compare(tmp_path, lib=LIB.replace("capacitance : 0.5000;", "capacitance : 0.6000;"))
    assert "capacitance cfg_wdata[0]: 0.5000 -> 0.6000 fF (+0.1000 fF)" in result.stdout


def test_table_not_read_fails(tmp_path):
    changed = LIB.replace("        cell_fall(template_1) {\n          values(\"101.0",
                          "        ocv_sigma_cell_fall(template_1) {\n          values(\"101.0")
    result = compare(tmp_path, lib=changed)
    assert result.returncode == 2
    assert "table ocv_sigma_cell_fall is not read" in result.stdout


def test_cut_model_fails(tmp_path):
    result = compare(tmp_path, lib=LIB[:LIB.index("    pin(\"mem0_req\")")])
    assert result.returncode == 2
    assert "cannot read the views" in result.stdout


def test_missing_model_fails(tmp_path):
    old = write_views(tmp_path / "old")
    new = write_views(tmp_path / "new")
    (new / "dsp_core_fast.lib").unlink()
    result = run(old, new)
    assert result.returncode == 2
    assert "dsp_core_fast.lib: no such file" in result.stdout


def test_model_without_arcs_fails(tmp_path):
    bare = """library (dsp_core_slow) {
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  cell ("dsp_core") {
    pin("clk") {
      direction : input;
      capacitance : 5.0;
    }
  }
}
"""
    result = compare(tmp_path, lib=bare)
    assert result.returncode == 2
    assert "the cell has no timing arcs" in result.stdout


def test_abstract_without_pins_fails(tmp_path):
    start = LEF.index("  PIN cfg_wdata[0]")
    end = LEF.index("  OBS")
    result = compare(tmp_path, lef=LEF[:start] + LEF[end:])
    assert result.returncode == 2
