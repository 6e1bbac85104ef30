import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "checks" / "handoff_lef.py"

DEF = """VERSION 5.8 ;
DESIGN dsp_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 2 ;
    - pt_in_valid + NET pt_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 5000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -10000 ) ( 1000 0 )
        + LAYER M9 ( -4000 -10000 ) ( -2000 0 )
        + FIXED ( 15000 10000 ) N ;
END PINS
END DESIGN
"""

LEF = """VERSION 5.8 ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dsp_core
  FOREIGN dsp_core 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN pt_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.988 0.084 5.012 ;
    END
  END pt_in_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  14 0 16 10 ;
        RECT  11 0 13 10 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 20 10 ;
  END
END dsp_core
END LIBRARY
"""


def run(tmp_path, lef_text):
    def_path = tmp_path / "dsp_core.def"
    def_path.write_text(DEF)
    lef_path = tmp_path / "dsp_core.lef"
    lef_path.write_text(lef_text)
    return subprocess.run([sys.executable, str(SCRIPT), str(def_path), str(lef_path)], capture_output=True, text=True)


def test_matching_lef_passes(tmp_path):
    result = run(tmp_path, LEF)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 pins in the LEF, 2 in the DEF, 3 DEF pin shapes compared" in result.stdout


def test_wrong_size_fails(tmp_path):
    result = run(tmp_path, LEF.replace("SIZE 20 BY 10", "SIZE 20 BY 12"))
    assert result.returncode == 1
    assert "SIZE 20.0 BY 12.0, the die is 20.0 by 10.0 um" in result.stdout


def test_moved_pin_fails(tmp_path):
    result = run(tmp_path, LEF.replace("RECT  0 4.988 0.084 5.012", "RECT  0 5.988 0.084 6.012"))
    assert result.returncode == 1
    assert "pin pt_in_valid: DEF shape" in result.stdout


def test_pin_on_another_layer_fails(tmp_path):
    result = run(tmp_path, LEF.replace("LAYER M4 ;", "LAYER M5 ;"))
    assert result.returncode == 1
    assert "on M4 is not in the LEF" in result.stdout


def test_missing_supply_strap_fails(tmp_path):
    result = run(tmp_path, LEF.replace("        RECT  11 0 13 10 ;\n", ""))
    assert result.returncode == 1
    assert "pin VDD: DEF shape (11.0, 0.0, 13.0, 10.0) on M9 is not in the LEF" in result.stdout


def test_missing_pin_fails(tmp_path):
    text = LEF[:LEF.index("  PIN VDD")] + LEF[LEF.index("  OBS"):]
    result = run(tmp_path, text)
    assert result.returncode == 1
    assert "pin VDD of the DEF is not in the LEF" in result.stdout


def test_missing_obstructions_fail(tmp_path):
    text = LEF[:LEF.index("  OBS")] + "END dsp_core\nEND LIBRARY\n"
    result = run(tmp_path, text)
    assert result.returncode == 1
    assert "the LEF has no obstructions" in result.stdout


def test_cut_lef_fails(tmp_path):
    result = run(tmp_path, LEF[:LEF.index("END dsp_core")])
    assert result.returncode == 1
    assert "FAIL" in result.stdout
