"""r13/flow/held_layers.py: shapes on the held layers are drawn from two DEFs and compared
net by net and layer by layer; a moved, lost or added held shape fails, a change below
the held layers or a new way of writing the same shapes does not, and what cannot be read
is not judged."""
import importlib.util
import pathlib
import subprocess
import sys

FLOW = pathlib.Path(__file__).resolve().parents[2] / "r13" / "flow"
SCRIPT = FLOW / "held_layers.py"


def load_module():
    sys.path.insert(0, str(FLOW))
    spec = importlib.util.spec_from_file_location("held_layers", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# a technology LEF with ASAP7's layer names: widths of 18 to 40 nm, one via per pair
def lef_text():
    lines = ["VERSION 5.8 ;", "UNITS", "  DATABASE MICRONS 1000 ;", "END UNITS",
             "PROPERTYDEFINITIONS", "  LAYER routingGrid REAL ;", "END PROPERTYDEFINITIONS"]
    widths = {1: 0.018, 2: 0.018, 3: 0.018, 4: 0.024, 5: 0.024, 6: 0.032, 7: 0.032, 8: 0.04, 9: 0.04}
    for number in range(1, 10):
        lines += [f"LAYER M{number}", "  TYPE ROUTING ;", f"  WIDTH {widths[number]} ;",
                  '  PROPERTY LEF58_TYPE "TYPE MIMCAP ; " ;', f"END M{number}"]
        if number < 9:
            lines += [f"LAYER V{number}", "  TYPE CUT ;", f"  WIDTH {widths[number]} ;", f"END V{number}"]
    lines += ["LAYER V9", "  TYPE CUT ;", "END V9"]
    for number in range(1, 9):
        half = int(widths[number] * 1000) // 2
        lines += [f"VIA VIA{number}{number + 1} DEFAULT",
                  f"  LAYER M{number} ;", f"    RECT -0.{half + 10:03d} -0.{half:03d} 0.{half + 10:03d} 0.{half:03d} ;",
                  f"  LAYER V{number} ;", f"    RECT -0.{half:03d} -0.{half:03d} 0.{half:03d} 0.{half:03d} ;",
                  f"  LAYER M{number + 1} ;", f"    RECT -0.{half:03d} -0.{half + 10:03d} 0.{half:03d} 0.{half + 10:03d} ;",
                  f"END VIA{number}{number + 1}"]
    lines += ["VIARULE M6_M5 GENERATE", "  LAYER M5 ;", "    ENCLOSURE 0 0 ;", "END M6_M5", "END LIBRARY"]
    return "\n".join(lines) + "\n"


NET_A = """    - net_a ( u0 Y ) ( u1 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1100 ) ( 3000 * )
      NEW M4 ( 1000 1100 ) VIA45
      NEW M5 ( 1000 1100 ) ( * 5000 )
      NEW M5 ( 1000 5000 ) RECT ( -12 0 12 40 )
      NEW M5 ( 1000 5000 ) VIA56
      NEW M6 ( 1000 5000 ) ( 9000 * ) ;
"""
NET_B = """    - net_b ( u1 Y ) ( u2 A ) + USE CLOCK + NONDEFAULTRULE wide
      + ROUTED M3 ( 3000 1200 ) ( * 4000 )
      NEW M3 ( 3000 4000 ) VIA34
      NEW M4 ( 3000 4000 ) ( 6000 * )
      NEW M4 ( 6000 4000 ) VIA45
      NEW M5 TAPER ( 6000 4000 ) ( * 7000 ) ;
"""
SPECIAL = """SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 100 + SHAPE STRIPE ( 0 8000 ) ( 20000 8000 )
      NEW M5 0 + SHAPE STRIPE ( 500 8000 ) via5_6_gen
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 20000 1080 ) ;
END SPECIALNETS
"""


def def_text(nets=(NET_A, NET_B), special=SPECIAL):
    return ("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN dsp_core ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            "DIEAREA ( 0 0 ) ( 20000 20000 ) ;\n"
            "VIAS 1 ;\n    - via5_6_gen + VIARULE M6_M5 + CUTSIZE 24 32  + LAYERS M5 V5 M6  + CUTSPACING 90 82"
            "  + ENCLOSURE 11 11 11 11  + ROWCOL 1 2  ;\nEND VIAS\n"
            "NONDEFAULTRULES 1 ;\n    - wide\n      + LAYER M3 WIDTH 36 SPACING 36\n      + LAYER M4 WIDTH 48 SPACING 48\n"
            "      + LAYER M5 WIDTH 48 SPACING 48\n    ;\nEND NONDEFAULTRULES\n"
            "COMPONENTS 3 ;\n    - u0 INVx1 + PLACED ( 1000 1000 ) N ;\n    - u1 INVx1 + PLACED ( 3000 1000 ) N ;\n"
            "    - u2 INVx1 + PLACED ( 5000 1000 ) N ;\nEND COMPONENTS\n"
            + special + f"NETS {len(nets)} ;\n" + "".join(nets) + "END NETS\nEND DESIGN\n")


def files(tmp_path, result_text, base_text=None):
    lef = tmp_path / "tech.lef"
    lef.write_text(lef_text())
    base = tmp_path / "base.def"
    base.write_text(base_text or def_text())
    result = tmp_path / "result.def"
    result.write_text(result_text)
    return lef, base, result


def run(tmp_path, result_text, base_text=None, *extra):
    lef, base, result = files(tmp_path, result_text, base_text)
    return subprocess.run([sys.executable, str(SCRIPT), "--kit", "asap7", "--lef", str(lef), "--base", str(base),
                           "--result", str(result), *extra], capture_output=True, text=True)


def test_wires_vias_patches_and_rules_are_drawn_as_the_database_draws_them(tmp_path):
    held = load_module()
    lef, base, result = files(tmp_path, def_text())
    layers, vias = held.read_lef(str(lef), 1000)
    design = held.read_def(str(base))
    vias.update(held.read_def_vias(design["lines"]))
    tech = held.Tech(layers, vias, held.read_rules(design["lines"]))
    shapes = {}
    for kind, key, lines in design["blocks"]:
        if kind == "entry" and key[0] in ("NETS", "SPECIALNETS"):
            name, drawn = held.entry_shapes(lines, tech, key[0] == "SPECIALNETS")
            shapes[name] = drawn
    # a wire is widened by half its width each side and lengthened by half its width
    assert ("M2", 991, 1091, 3009, 1109) in shapes["net_a"]
    assert ("M5", 988, 1088, 1012, 5012) in shapes["net_a"]
    # a patch from its point; a via's boxes about its point
    assert ("M5", 988, 5000, 1012, 5040) in shapes["net_a"]
    assert ("V4", 988, 1088, 1012, 1112) in shapes["net_a"]
    # a non-default rule's width, and the layer's own width on a tapered wire
    assert ("M4", 2976, 3976, 6024, 4024) in shapes["net_b"]
    assert ("M5", 5988, 3988, 6012, 7012) in shapes["net_b"]
    # special wires are not lengthened; a generated via has its cut array and enclosures
    assert ("M6", 0, 7950, 20000, 8050) in shapes["VDD"]
    assert ("V5", 431, 7984, 455, 8016) in shapes["VDD"]
    assert ("V5", 545, 7984, 569, 8016) in shapes["VDD"]
    assert ("M5", 420, 7973, 580, 8027) in shapes["VDD"]


def test_the_same_layout_passes(tmp_path):
    result = run(tmp_path, def_text())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "equal shape lists 3" in result.stdout
    assert "result pass" in result.stdout


def test_a_moved_m5_wire_fails(tmp_path):
    result = run(tmp_path, def_text().replace("NEW M5 ( 1000 1100 ) ( * 5000 )", "NEW M5 ( 1000 1100 ) ( * 5048 )"))
    assert result.returncode == 1
    assert "net net_a: M5 differs" in result.stdout
    assert "layer M5: base and result differ" in result.stdout


def test_a_lost_v4_via_fails(tmp_path):
    result = run(tmp_path, def_text().replace("      NEW M4 ( 1000 1100 ) VIA45\n", ""))
    assert result.returncode == 1
    assert "net net_a: V4 differs" in result.stdout
    assert "layer V4: base and result differ" in result.stdout


def test_a_changed_supply_stripe_fails(tmp_path):
    result = run(tmp_path, def_text(special=SPECIAL.replace("M6 100 + SHAPE STRIPE", "M6 120 + SHAPE STRIPE")))
    assert result.returncode == 1
    assert "net special:VDD: M6 differs" in result.stdout


def test_a_held_shape_that_changes_net_fails(tmp_path):
    moved = NET_A.replace("      NEW M6 ( 1000 5000 ) ( 9000 * ) ;\n", "      NEW M5 ( 1000 5000 ) VIA56 ;\n")
    taker = NET_B.replace("( * 7000 ) ;", "( * 7000 )\n      NEW M6 ( 1000 5000 ) ( 9000 * ) ;")
    result = run(tmp_path, def_text(nets=(moved, taker)))
    assert result.returncode == 1
    assert "net net_a: M6 differs" in result.stdout and "net net_b: M6 differs" in result.stdout
    # the layer as a whole is the same
    assert "layer M6" not in result.stdout


def test_changes_below_the_held_layers_pass(tmp_path):
    result = run(tmp_path, def_text().replace("ROUTED M2 ( 1000 1100 ) ( 3000 * )", "ROUTED M2 ( 1000 1100 ) ( 3500 * )")
                 .replace("NEW M4 ( 3000 4000 ) ( 6000 * )", "NEW M4 ( 3000 4000 ) ( 6000 * )\n      NEW M3 ( 100 100 ) ( * 900 )"))
    assert result.returncode == 0, result.stdout + result.stderr


def test_the_same_shapes_written_otherwise_pass(tmp_path):
    # the router joins or splits a straight wire: the merged shapes are the same
    split = def_text().replace("NEW M6 ( 1000 5000 ) ( 9000 * ) ;",
                               "NEW M6 ( 1000 5000 ) ( 4000 * )\n      NEW M6 ( 4000 5000 ) ( 9000 * ) ;")
    result = run(tmp_path, split)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "redrawn and compared 1" in result.stdout


def test_what_cannot_be_read_is_not_judged(tmp_path):
    for bad in (def_text().replace("VIA56", "VIA5X"),
                def_text().replace("NEW M6 ( 1000 5000 )", "NEW M10 ( 1000 5000 )"),
                def_text(special=SPECIAL.replace("      NEW M2 18", "      + POLYGON M2 ( 0 0 ) ( 1 1 ) ( 2 0 )\n      NEW M2 18")),
                def_text().replace("+ NONDEFAULTRULE wide", "+ WIDEBUS 3")):
        result = run(tmp_path, bad)
        assert result.returncode == 2, bad
        assert "cannot judge" in result.stderr


def test_a_base_without_held_shapes_fails(tmp_path):
    bare = def_text(nets=(NET_A.split("      NEW M4")[0] + " ;\n",), special="SPECIALNETS 0 ;\nEND SPECIALNETS\n")
    result = run(tmp_path, bare, bare)
    assert result.returncode == 1
    assert "nothing was compared" in result.stdout
