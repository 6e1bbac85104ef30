"""r13/flow/splice_def.py: the touched list is checked against the edits, the routed
nets' entries go into the base's text and nothing else changes, and the comparison finds
a single changed byte outside the routed nets."""
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "r13" / "flow" / "splice_def.py"

HEADER = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsp_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
"""
COMPONENTS = """COMPONENTS 4 ;
    - u0 INVx1 + PLACED ( 1000 1000 ) N ;
    - u1 INVx1 + PLACED ( 3000 1000 ) N ;
    - u2 INVx1 + PLACED ( 5000 1000 ) N ;
    - t0 TIELO + PLACED ( 7000 1000 ) N ;
END COMPONENTS
"""
PINS = """PINS 1 ;
    - in0 + NET in0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + PLACED ( 100 0 ) N ;
END PINS
"""
SPECIAL = """SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 100 + SHAPE STRIPE ( 0 500 ) ( 20000 500 ) ;
END SPECIALNETS
"""


def net_a(pins="( u0 Y ) ( u1 A )", extra=""):
    return (f"    - net_a {pins} + USE SIGNAL\n"
            "      + ROUTED M2 ( 1000 1100 ) ( 3000 * )\n"
            f"      NEW M5 ( 1000 1100 ) ( * 5000 ){extra} ;\n")


def net_b(pins="( u1 Y ) ( u2 A )"):
    return (f"    - net_b {pins} + USE SIGNAL\n"
            "      + ROUTED M3 ( 3000 1200 ) ( * 4000 ) ;\n")


NET_T = "    - net_t ( t0 L ) + USE SIGNAL ;\n"
NET_IN = "    - in0 ( PIN in0 ) ( u0 A ) + USE SIGNAL\n      + ROUTED M4 ( 100 0 ) ( * 1000 ) ;\n"


def write(path, nets, components=COMPONENTS, special=SPECIAL, tail="END DESIGN\n"):
    text = HEADER + components + PINS + special + f"NETS {len(nets)} ;\n" + "".join(nets) + "END NETS\n" + tail
    path.write_text(text)
    return path


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)


def base(tmp_path):
    return write(tmp_path / "base.def", [NET_IN, net_a(), net_b(), NET_T])


def edited(tmp_path):
    # u2's input moves from net_b to the tie's net
    return write(tmp_path / "edited.def", [NET_IN, net_a(), net_b("( u1 Y )"), "    - net_t ( t0 L ) ( u2 A ) + USE SIGNAL ;\n"])


def touched(tmp_path, names):
    path = tmp_path / "touched.txt"
    path.write_text("".join(f"{name}\n" for name in names))
    return path


def routed(tmp_path, net_t_pins="( t0 L ) ( u2 A )", diode_line=""):
    # the scratch session's DEF: other nets special, the routed nets in NETS
    special = "SPECIALNETS 3 ;\n    - VDD ( * VDD ) + USE POWER ;\n    - net_a ( u0 Y ) ( u1 A ) + USE SIGNAL ;\n    - in0 ( PIN in0 ) ( u0 A ) + USE SIGNAL ;\nEND SPECIALNETS\n"
    nets = ["    - net_b ( u1 Y ) + USE SIGNAL ;\n",
            f"    - net_t {net_t_pins} + USE SIGNAL\n      + ROUTED M2 ( 7000 1100 ) ( 5000 * ) ;\n"]
    path = write(tmp_path / "routed.def", nets, special=special, tail="GROUPS 0 ;\nEND GROUPS\nEND DESIGN\n")
    listed = tmp_path / "routed_nets.txt"
    listed.write_text("# written by route_change.tcl\nnet net_b\nnet net_t\n" + diode_line)
    return path, listed


def test_plan_passes_and_names_gains_and_losses(tmp_path):
    result = run("plan", "--base", base(tmp_path), "--edited", edited(tmp_path),
                 "--touched", touched(tmp_path, ["net_b", "net_t"]), "--out", tmp_path / "plan.txt")
    assert result.returncode == 0, result.stdout + result.stderr
    text = (tmp_path / "plan.txt").read_text()
    assert "net_b  # gains nothing; loses u2/A" in text
    assert "net_t  # gains u2/A; loses nothing" in text


def test_plan_fails_on_a_changed_net_left_off_the_list(tmp_path):
    result = run("plan", "--base", base(tmp_path), "--edited", edited(tmp_path),
                 "--touched", touched(tmp_path, ["net_t"]), "--out", tmp_path / "plan.txt")
    assert result.returncode == 1
    assert "net net_b: connections changed but it is not in the touched list" in result.stdout
    assert not (tmp_path / "plan.txt").exists()


def test_plan_fails_when_an_untouched_net_is_rewired(tmp_path):
    moved = write(tmp_path / "edited.def", [NET_IN, net_a(extra="\n      NEW M2 ( 0 0 ) ( 10 * )"),
                                            net_b("( u1 Y )"), "    - net_t ( t0 L ) ( u2 A ) + USE SIGNAL ;\n"])
    result = run("plan", "--base", base(tmp_path), "--edited", moved,
                 "--touched", touched(tmp_path, ["net_b", "net_t"]), "--out", tmp_path / "plan.txt")
    assert result.returncode == 1
    assert "net net_a: its entry differs from the base's" in result.stdout


def test_plan_fails_when_a_cell_moves(tmp_path):
    moved = write(tmp_path / "edited.def", [NET_IN, net_a(), net_b("( u1 Y )"), "    - net_t ( t0 L ) ( u2 A ) + USE SIGNAL ;\n"],
                  components=COMPONENTS.replace("( 5000 1000 )", "( 5054 1000 )"))
    result = run("plan", "--base", base(tmp_path), "--edited", moved,
                 "--touched", touched(tmp_path, ["net_b", "net_t"]), "--out", tmp_path / "plan.txt")
    assert result.returncode == 1
    assert "COMPONENTS of the edited DEF differs" in result.stdout


def test_splice_takes_the_routed_entries_and_keeps_every_other_line(tmp_path):
    routed_def, listed = routed(tmp_path)
    out = tmp_path / "out.def"
    result = run("splice", "--base", base(tmp_path), "--edited", edited(tmp_path), "--routed", routed_def,
                 "--nets", listed, "--out", out)
    assert result.returncode == 0, result.stdout + result.stderr
    base_lines = (tmp_path / "base.def").read_text().splitlines()
    out_lines = out.read_text().splitlines()
    # the base's lines but the two routed entries, in the base's order; no GROUPS of the routed DEF
    assert "    - net_t ( t0 L ) ( u2 A ) + USE SIGNAL" in out_lines
    assert "      + ROUTED M2 ( 7000 1100 ) ( 5000 * ) ;" in out_lines
    assert "    - net_b ( u1 Y ) + USE SIGNAL ;" in out_lines
    kept = [line for line in base_lines if "net_b" not in line and "net_t" not in line and "M3 ( 3000 1200 )" not in line]
    assert kept == [line for line in out_lines if "net_b" not in line and "net_t" not in line and "M2 ( 7000 1100 )" not in line]
    assert "GROUPS" not in out.read_text()
    check = run("compare", "--base", tmp_path / "base.def", "--result", out, "--nets", listed)
    assert check.returncode == 0, check.stdout
    assert "entries equal: COMPONENTS 4, PINS 1, SPECIALNETS 1, NETS 2" in check.stdout


def test_splice_refuses_a_routed_net_whose_pins_are_not_the_edits(tmp_path):
    routed_def, listed = routed(tmp_path, net_t_pins="( t0 L )")
    out = tmp_path / "out.def"
    result = run("splice", "--base", base(tmp_path), "--edited", edited(tmp_path), "--routed", routed_def,
                 "--nets", listed, "--out", out)
    assert result.returncode == 1
    assert "net net_t: routed connections" in result.stdout
    assert not out.exists()


def test_splice_takes_a_spare_diode_only_when_listed(tmp_path):
    pins = "( t0 L ) ( u2 A ) ( spare_c0r0_diode0 A )"
    routed_def, listed = routed(tmp_path, net_t_pins=pins, diode_line="diode spare_c0r0_diode0 A net_t\n")
    out = tmp_path / "out.def"
    result = run("splice", "--base", base(tmp_path), "--edited", edited(tmp_path), "--routed", routed_def,
                 "--nets", listed, "--out", out)
    assert result.returncode == 0, result.stdout
    routed_def, listed = routed(tmp_path, net_t_pins=pins)
    result = run("splice", "--base", base(tmp_path), "--edited", edited(tmp_path), "--routed", routed_def,
                 "--nets", listed, "--out", tmp_path / "out2.def")
    assert result.returncode == 1
    assert "spare_c0r0_diode0" in result.stdout


def test_splice_refuses_a_routed_def_whose_cells_differ(tmp_path):
    routed_def, listed = routed(tmp_path)
    routed_def.write_text(routed_def.read_text().replace("( 3000 1000 )", "( 3054 1000 )"))
    result = run("splice", "--base", base(tmp_path), "--edited", edited(tmp_path), "--routed", routed_def,
                 "--nets", listed, "--out", tmp_path / "out.def")
    assert result.returncode == 1
    assert "COMPONENTS of the routed DEF differs" in result.stdout


def test_a_new_net_goes_at_the_end_and_the_count_follows(tmp_path):
    new_edited = write(tmp_path / "edited.def", [NET_IN, net_a(), net_b("( u1 Y )"), NET_T,
                                                 "    - net_new ( u2 A ) ( t0 L ) + USE SIGNAL ;\n"])
    special = "SPECIALNETS 0 ;\nEND SPECIALNETS\n"
    routed_def = write(tmp_path / "routed.def", ["    - net_b ( u1 Y ) + USE SIGNAL ;\n",
                                                 "    - net_new ( u2 A ) ( t0 L ) + USE SIGNAL\n      + ROUTED M2 ( 5000 1100 ) ( 7000 * ) ;\n"],
                       special=special)
    listed = tmp_path / "routed_nets.txt"
    listed.write_text("net net_b\nnet net_new\n")
    out = tmp_path / "out.def"
    # the tie's output on two nets: the edit left it on net_t
    plan = run("plan", "--base", base(tmp_path), "--edited", new_edited,
               "--touched", touched(tmp_path, ["net_b", "net_new"]), "--out", tmp_path / "plan.txt")
    assert plan.returncode == 1
    assert "pin t0/L is on nets net_t and net_new" in plan.stdout
    new_edited = write(tmp_path / "edited.def", [NET_IN, net_a(), net_b("( u1 Y )"), "    - net_t + USE SIGNAL ;\n",
                                                 "    - net_new ( u2 A ) ( t0 L ) + USE SIGNAL ;\n"])
    # taken off net_t, whose entry then changes too: it must be listed
    plan = run("plan", "--base", base(tmp_path), "--edited", new_edited,
               "--touched", touched(tmp_path, ["net_b", "net_new"]), "--out", tmp_path / "plan.txt")
    assert plan.returncode == 1 and "net net_t: connections changed" in plan.stdout
    plan = run("plan", "--base", base(tmp_path), "--edited", new_edited,
               "--touched", touched(tmp_path, ["net_b", "net_t", "net_new"]), "--out", tmp_path / "plan.txt")
    assert plan.returncode == 0, plan.stdout
    routed_def = write(tmp_path / "routed.def", ["    - net_b ( u1 Y ) + USE SIGNAL ;\n", "    - net_t + USE SIGNAL ;\n",
                                                 "    - net_new ( u2 A ) ( t0 L ) + USE SIGNAL\n      + ROUTED M2 ( 5000 1100 ) ( 7000 * ) ;\n"],
                       special=special)
    listed.write_text("net net_b\nnet net_t\nnet net_new\n")
    result = run("splice", "--base", base(tmp_path), "--edited", new_edited, "--routed", routed_def,
                 "--nets", listed, "--out", out)
    assert result.returncode == 0, result.stdout
    text = out.read_text()
    assert "NETS 5 ;" in text
    assert text.index("- net_new") > text.index("- net_t") and text.index("- net_new") < text.index("END NETS")


def test_compare_finds_one_changed_byte_outside_the_routed_nets(tmp_path):
    routed_def, listed = routed(tmp_path)
    out = tmp_path / "out.def"
    assert run("splice", "--base", base(tmp_path), "--edited", edited(tmp_path), "--routed", routed_def,
               "--nets", listed, "--out", out).returncode == 0
    for old, new, where in (("NEW M5 ( 1000 1100 ) ( * 5000 )", "NEW M5 ( 1000 1100 ) ( * 5001 )", "NETS entry net_a"),
                            ("M6 100 + SHAPE", "M6 101 + SHAPE", "SPECIALNETS entry VDD"),
                            ("( 7000 1000 ) N", "( 7000 1000 ) S", "COMPONENTS entry t0")):
        bad = tmp_path / "bad.def"
        bad.write_text(out.read_text().replace(old, new))
        result = run("compare", "--base", tmp_path / "base.def", "--result", bad, "--nets", listed)
        assert result.returncode == 1, old
        assert f"{where} differs from the base's" in result.stdout


def test_compare_finds_an_entry_out_of_order(tmp_path):
    swapped = write(tmp_path / "swapped.def", [net_a(), NET_IN, net_b(), NET_T])
    listed = tmp_path / "routed_nets.txt"
    listed.write_text("net net_t\n")
    result = run("compare", "--base", base(tmp_path), "--result", swapped, "--nets", listed)
    assert result.returncode == 1
    assert "not the base's, in the base's order" in result.stdout


def test_a_def_that_cannot_be_read_is_not_judged(tmp_path):
    broken = tmp_path / "broken.def"
    broken.write_text(HEADER + COMPONENTS + "NETS 1 ;\n" + net_b())
    listed = tmp_path / "routed_nets.txt"
    listed.write_text("net net_b\n")
    result = run("compare", "--base", base(tmp_path), "--result", broken, "--nets", listed)
    assert result.returncode == 2
    assert "section NETS has no END" in result.stderr
    listed.write_text("route net_b\n")
    result = run("compare", "--base", base(tmp_path), "--result", base(tmp_path), "--nets", listed)
    assert result.returncode == 2
