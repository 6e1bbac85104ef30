"""r13/flow/route_change.tcl and route_check.tcl on a small ASAP7 layout that laypnr
routes here: a net with M5 and M6 wire gains a pin and keeps its wire, a net loses a pin
and only its branch to that pin goes, every other net and the held layers stay as they
were, and the read-back check passes; bad inputs fail. Needs laypnr and the kit
($FLOW_HOME); without them the tests fail, as a check that cannot run must."""
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
FLOW = ROOT / "r13" / "flow"
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7"
TECH_LEF = PLATFORM / "lef" / "asap7_tech_1x_201209.lef"

ROW = 270
SITE = 54
X0 = 1080
Y0 = 1080

# name, cell, site column, row
CELLS = [
    ("t0", "TIELOx1_ASAP7_75t_L", 4, 2),
    ("u_drv", "BUFx2_ASAP7_75t_L", 10, 2),
    ("u_a1", "INVx1_ASAP7_75t_L", 200, 20),
    ("u_a2", "INVx1_ASAP7_75t_L", 30, 2),
    ("t1", "TIELOx1_ASAP7_75t_L", 70, 10),
    ("u_bdrv", "BUFx2_ASAP7_75t_L", 80, 10),
    ("u_b", "INVx1_ASAP7_75t_L", 100, 10),
    ("u_c", "INVx1_ASAP7_75t_L", 102, 11),
    ("t2", "TIELOx1_ASAP7_75t_L", 150, 14),
]
NETS = {
    "n_t": ["t0 L", "u_drv A"],
    "n_a": ["u_drv Y", "u_a1 A", "u_a2 A"],
    "n_t1": ["t1 L", "u_bdrv A"],
    # a name with DEF's escapes, as the design's bus bits have
    "n_b\\[0\\]": ["u_bdrv Y", "u_b A", "u_c A"],
    "n_t2": ["t2 L"],
}


NB = "n_b\\[0\\]"


def mini_def():
    rows = [f"ROW ROW_{index} asap7sc7p5t {X0} {Y0 + index * ROW} {'N' if index % 2 == 0 else 'FS'} DO 240 BY 1 STEP {SITE} 0 ;"
            for index in range(24)]
    components = [f"    - {name} {cell} + PLACED ( {X0 + column * SITE} {Y0 + row * ROW} ) {'N' if row % 2 == 0 else 'FS'} ;"
                  for name, cell, column, row in CELLS]
    nets = [f"    - {name} " + " ".join(f"( {pin} )" for pin in pins) + " + USE SIGNAL ;" for name, pins in NETS.items()]
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN dsp_core ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {2 * X0 + 240 * SITE} {2 * Y0 + 24 * ROW} ) ;", *rows,
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
             "SPECIALNETS 2 ;", "    - VDD ( * VDD ) + USE POWER ;", "    - VSS ( * VSS ) + USE GROUND ;", "END SPECIALNETS",
             f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


# the base: n_a held to M5 and M6 where it can, so that it has wire on the held layers
BASE_SCRIPT = """source flow/asap7/setup.tcl
read_lef $kit(tech_lef)
foreach lef $kit(cell_lefs) { read_lef $lef }
read_def $::env(DEF)
source $kit(tracks_script)
set_routing_layers -signal M2-M7
set_net_routing -layers M5-M6 [get_nets n_a]
global_route
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -no_timing -skip_antennas -verbose 0
write_def $::env(OUT)
"""


def laypnr(script, environment, cwd=ROOT):
    return subprocess.run(["laypnr", "-threads", "2", "-no_splash", "-exit", str(script)], cwd=cwd,
                          env={**os.environ, **environment}, capture_output=True, text=True, timeout=600)


def python(script, *arguments):
    return subprocess.run([sys.executable, str(FLOW / script), *map(str, arguments)], cwd=ROOT,
                          capture_output=True, text=True, timeout=600)


def entry(text, name):
    start = text.index(f"\n    - {name} ") + 1
    return text[start:text.index(";\n", start) + 2]


def move_pin(text, pin, old, new):
    # the pin leaves net old and joins net new, in the connection lists alone
    old_entry = entry(text, old)
    new_entry = entry(text, new)
    text = text.replace(old_entry, old_entry.replace(f" ( {pin} )", "", 1))
    head, rest = new_entry.split(" + USE", 1)
    return text.replace(new_entry, f"{head} ( {pin} ) + USE{rest}")


def make_base(tmp_path):
    assert TECH_LEF.exists(), f"the kit's LEF is not at {TECH_LEF}: FLOW_HOME unset?"
    mini = tmp_path / "mini.def"
    mini.write_text(mini_def())
    script = tmp_path / "base.tcl"
    script.write_text(BASE_SCRIPT)
    base = tmp_path / "base.def"
    result = laypnr(script, {"DEF": str(mini), "OUT": str(base)})
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    text = base.read_text()
    assert re.search(r"NEW M[56] ", entry(text, "n_a")) or re.search(r"ROUTED M[56] ", entry(text, "n_a")), entry(text, "n_a")
    return base


def route(tmp_path, base, edited_text, touched, folder, extra=None):
    edited = tmp_path / f"{folder}_edited.def"
    edited.write_text(edited_text)
    out = tmp_path / folder
    out.mkdir()
    listed = tmp_path / f"{folder}_touched.txt"
    listed.write_text("".join(f"{name}\n" for name in touched))
    plan = python("splice_def.py", "plan", "--base", base, "--edited", edited, "--touched", listed, "--out", out / "touched.txt")
    assert plan.returncode == 0, plan.stdout + plan.stderr
    result = laypnr(FLOW / "route_change.tcl", {"KIT": "asap7", "DEF": str(edited), "TOUCHED": str(out / "touched.txt"),
                                                  "RESULTS": str(out), "REPORTS": str(out), **(extra or {})})
    return edited, out, result


def test_a_tapped_net_keeps_its_held_wire_and_the_rest_stays(tmp_path):
    base = make_base(tmp_path)
    text = base.read_text()
    # u_c leaves n_b for n_a (which has M5 and M6 wire); u_bdrv's input leaves its tie t1
    # for the tie t0, whose net gains a pin while t1's is left alone
    edited_text = move_pin(move_pin(text, "u_c A", NB, "n_a"), "u_bdrv A", "n_t1", "n_t")
    edited, out, result = route(tmp_path, base, edited_text, ["n_a", NB, "n_t", "n_t1"], "good")
    assert result.returncode == 0, result.stdout[-4000:] + result.stderr[-2000:]
    report = (out / "route_report.txt").read_text()
    assert "result pass" in report
    assert "router_violations 0" in report and "held_shape_changes 0" in report
    # n_a's wire on M5 and M6 is as long as before
    line = next(line for line in report.splitlines() if line.startswith("net n_a "))
    before, after = re.search(r"before \{(.*)\} after \{(.*)\}", line).groups()
    held_before = sorted(item for item in before.split() if item.startswith(("M5", "M6")))
    held_after = sorted(item for item in after.split() if item.startswith(("M5", "M6")))
    assert held_before and held_before == held_after, line

    spliced = tmp_path / "spliced.def"
    splice = python("splice_def.py", "splice", "--base", base, "--edited", edited, "--routed", out / "routed.def",
                    "--nets", out / "routed_nets.txt", "--out", spliced)
    assert splice.returncode == 0, splice.stdout + splice.stderr
    # untouched nets as in the base, byte for byte
    assert entry(spliced.read_text(), "n_t2") == entry(text, "n_t2")
    held = python("held_layers.py", "--kit", "asap7", "--lef", TECH_LEF, "--base", base, "--result", spliced,
                  "--nets", out / "routed_nets.txt")
    assert held.returncode == 0, held.stdout + held.stderr

    check_base = tmp_path / "check_base"
    check_base.mkdir()
    first = laypnr(FLOW / "route_check.tcl", {"KIT": "asap7", "DEF": str(base), "NETS": str(out / "routed_nets.txt"),
                                              "REPORTS": str(check_base), "RESULTS": str(check_base)})
    assert first.returncode == 0, first.stdout[-3000:]
    check = tmp_path / "check"
    check.mkdir()
    second = laypnr(FLOW / "route_check.tcl", {"KIT": "asap7", "DEF": str(spliced), "NETS": str(out / "routed_nets.txt"),
                                               "BASE_CHECK": str(check_base / "check_report.txt"),
                                               "REPORTS": str(check), "RESULTS": str(check)})
    assert second.returncode == 0, second.stdout[-3000:]
    assert "route_check: pass" in second.stdout

    # the same check on the result with a via of n_t taken out: an open
    spliced_text = spliced.read_text()
    n_t = entry(spliced_text, "n_t")
    via = re.search(r"\n      NEW M1 \( \d+ \d+ \) VIA12", n_t)
    assert via, n_t
    opened = tmp_path / "opened.def"
    opened.write_text(spliced_text.replace(n_t, n_t.replace(via.group(0), "", 1)))
    bad = tmp_path / "check_bad"
    bad.mkdir()
    third = laypnr(FLOW / "route_check.tcl", {"KIT": "asap7", "DEF": str(opened), "NETS": str(out / "routed_nets.txt"),
                                              "BASE_CHECK": str(check_base / "check_report.txt"),
                                              "REPORTS": str(bad), "RESULTS": str(bad)})
    assert third.returncode == 1, third.stdout[-3000:]
    assert "route_check: FAIL" in third.stdout


def test_bad_inputs_stop_the_route(tmp_path):
    base = make_base(tmp_path)
    text = base.read_text()
    # a supply net in the list
    edited_text = move_pin(text, "u_c A", NB, "n_t2")
    edited = tmp_path / "edited.def"
    edited.write_text(edited_text)
    listed = tmp_path / "touched.txt"
    listed.write_text(f"{NB}\nn_t2\nVDD\n")
    out = tmp_path / "supply"
    out.mkdir()
    result = laypnr(FLOW / "route_change.tcl", {"KIT": "asap7", "DEF": str(edited), "TOUCHED": str(listed),
                                                  "RESULTS": str(out), "REPORTS": str(out)})
    assert result.returncode == 1
    assert "touched net VDD is a supply or special net" in result.stdout + result.stderr
    # a net left with one pin whose wire reaches the held layers cannot lose that wire
    lonely = move_pin(move_pin(text, "u_a1 A", "n_a", "n_t2"), "u_a2 A", "n_a", "n_t")
    edited, out, result = route(tmp_path, base, lonely, ["n_a", "n_t", "n_t2"], "lonely")
    assert result.returncode == 1
    assert "net n_a keeps fewer than two pins but has wire on held layers" in result.stdout + result.stderr
    # a pin whose branch runs on the held layers leaves n_a: the router takes the branch
    # out, held shapes and all, and the step fails rather than change the masks
    dead = move_pin(text, "u_a2 A", "n_a", "n_t2")
    edited, out, result = route(tmp_path, base, dead, ["n_a", "n_t2"], "dead")
    assert result.returncode == 1, result.stdout[-3000:]
    assert re.search(r"net n_a: \d+ shapes on held layers lost", result.stdout), result.stdout[-3000:]
    # an empty list
    listed.write_text("# nothing\n")
    out = tmp_path / "empty"
    out.mkdir()
    result = laypnr(FLOW / "route_change.tcl", {"KIT": "asap7", "DEF": str(edited), "TOUCHED": str(listed),
                                                  "RESULTS": str(out), "REPORTS": str(out)})
    assert result.returncode == 1
    assert "the list of touched nets is empty" in result.stdout + result.stderr
