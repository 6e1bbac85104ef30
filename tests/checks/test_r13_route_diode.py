"""r13/flow/route_change.tcl's spare diodes on a small IHP layout that laypnr routes
here: a net named in DIODE_NETS gets the nearest free spare diode (sg13g2_antennanp,
spare_*_diode*) and the diode's pin is routed, which the splice takes; with a copy of the
kit's LEF whose antenna rules no wire can meet, the antenna check fails, the free diode
joins a failing net, and the step fails with the nets it could not mend. Needs laypnr
and the kit ($FLOW_HOME); without them the tests fail."""
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
FLOW = ROOT / "r13" / "flow"
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "ihp-sg13g2"
TECH_LEF = PLATFORM / "lef" / "sg13g2_tech.lef"

ROW = 3780
SITE = 480
X0 = 9600
Y0 = 7560

# name, cell, site column, row
CELLS = [
    ("t0", "sg13g2_tielo", 4, 2),
    ("u_drv", "sg13g2_buf_1", 10, 2),
    ("u_near", "sg13g2_inv_1", 20, 2),
    ("u_far", "sg13g2_inv_1", 180, 16),
    ("spare_c0r0_diode0", "sg13g2_antennanp", 176, 16),
    ("t1", "sg13g2_tielo", 150, 16),
    ("u_drv2", "sg13g2_buf_1", 160, 16),
    ("u_mid", "sg13g2_inv_1", 170, 15),
]
NETS = {
    "n_t": ["t0 L_LO", "u_drv A"],
    "n_a": ["u_drv X", "u_near A"],
    "n_t1": ["t1 L_LO", "u_drv2 A"],
    "n_b": ["u_drv2 X", "u_far A", "u_mid A"],
}

BASE_SCRIPT = """source flow/ihp/setup.tcl
read_lef $kit(tech_lef)
foreach lef $kit(cell_lefs) { read_lef $lef }
read_def $::env(DEF)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/make_tracks.tcl
set_routing_layers -signal Metal2-Metal5
global_route
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -no_timing -skip_antennas -verbose 0
write_def $::env(OUT)
"""


def mini_def():
    rows = [f"ROW ROW_{index} CoreSite {X0} {Y0 + index * ROW} {'N' if index % 2 == 0 else 'FS'} DO 200 BY 1 STEP {SITE} 0 ;"
            for index in range(20)]
    components = [f"    - {name} {cell} + PLACED ( {X0 + column * SITE} {Y0 + row * ROW} ) {'N' if row % 2 == 0 else 'FS'} ;"
                  for name, cell, column, row in CELLS]
    nets = [f"    - {name} " + " ".join(f"( {pin} )" for pin in pins) + " + USE SIGNAL ;" for name, pins in NETS.items()]
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN dsp_core ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {2 * X0 + 200 * SITE} {2 * Y0 + 20 * ROW} ) ;", *rows,
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
             "SPECIALNETS 2 ;", "    - VDD ( * VDD ) + USE POWER ;", "    - VSS ( * VSS ) + USE GROUND ;", "END SPECIALNETS",
             f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def laypnr(script, environment):
    return subprocess.run(["laypnr", "-threads", "2", "-no_splash", "-exit", str(script)], cwd=ROOT,
                          env={**os.environ, **environment}, capture_output=True, text=True, timeout=600)


def python(script, *arguments):
    return subprocess.run([sys.executable, str(FLOW / script), *map(str, arguments)], cwd=ROOT,
                          capture_output=True, text=True, timeout=600)


def entry(text, name):
    start = text.index(f"\n    - {name} ") + 1
    return text[start:text.index(";\n", start) + 2]


def prepared(tmp_path):
    """The routed base, and an edit: u_mid leaves n_b for n_a, a long new branch."""
    assert TECH_LEF.exists(), f"the kit's LEF is not at {TECH_LEF}: FLOW_HOME unset?"
    mini = tmp_path / "mini.def"
    mini.write_text(mini_def())
    script = tmp_path / "base.tcl"
    script.write_text(BASE_SCRIPT)
    base = tmp_path / "base.def"
    result = laypnr(script, {"DEF": str(mini), "OUT": str(base)})
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    text = base.read_text()
    old_b = entry(text, "n_b")
    old_a = entry(text, "n_a")
    head, rest = old_a.split(" + USE", 1)
    edited_text = text.replace(old_b, old_b.replace(" ( u_mid A )", "", 1)).replace(old_a, f"{head} ( u_mid A ) + USE{rest}")
    edited = tmp_path / "edited.def"
    edited.write_text(edited_text)
    listed = tmp_path / "list.txt"
    listed.write_text("n_a\nn_b\n")
    plan = python("splice_def.py", "plan", "--base", base, "--edited", edited, "--touched", listed, "--out", tmp_path / "touched.txt")
    assert plan.returncode == 0, plan.stdout + plan.stderr
    return base, edited, tmp_path / "touched.txt"


def test_a_named_net_gets_the_nearest_spare_diode(tmp_path):
    base, edited, touched = prepared(tmp_path)
    out = tmp_path / "route"
    out.mkdir()
    result = laypnr(FLOW / "route_change.tcl", {"KIT": "ihp", "DEF": str(edited), "TOUCHED": str(touched),
                                                  "RESULTS": str(out), "REPORTS": str(out), "DIODE_NETS": "n_a"})
    assert result.returncode == 0, result.stdout[-4000:]
    report = (out / "route_report.txt").read_text()
    assert "diode spare_c0r0_diode0/A net n_a round 1" in report
    assert "diode spare_c0r0_diode0 A n_a" in (out / "routed_nets.txt").read_text()
    spliced = tmp_path / "spliced.def"
    splice = python("splice_def.py", "splice", "--base", base, "--edited", edited, "--routed", out / "routed.def",
                    "--nets", out / "routed_nets.txt", "--out", spliced)
    assert splice.returncode == 0, splice.stdout + splice.stderr
    n_a = entry(spliced.read_text(), "n_a")
    assert "( spare_c0r0_diode0 A )" in n_a and "( u_mid A )" in n_a
    # the diode's pin is reached: the wiring check finds no open
    check = tmp_path / "check"
    check.mkdir()
    read_back = laypnr(FLOW / "route_check.tcl", {"KIT": "ihp", "DEF": str(spliced), "NETS": str(out / "routed_nets.txt"),
                                                  "REPORTS": str(check), "RESULTS": str(check)})
    assert read_back.returncode == 0, read_back.stdout[-3000:]
    assert "wiring_faults 0" in (check / "check_report.txt").read_text()
    # a name that is not a touched net is refused
    other = tmp_path / "other"
    other.mkdir()
    result = laypnr(FLOW / "route_change.tcl", {"KIT": "ihp", "DEF": str(edited), "TOUCHED": str(touched),
                                                  "RESULTS": str(other), "REPORTS": str(other), "DIODE_NETS": "n_t"})
    assert result.returncode == 1
    assert "DIODE_NETS names n_t, which is not a touched net" in result.stdout + result.stderr


def test_failing_antennas_take_the_free_diode_and_fail_the_step_when_none_is_left(tmp_path):
    base, edited, touched = prepared(tmp_path)
    # a copy of the kit's LEF whose cumulative ratio no wire meets unless a diffusion of
    # 1 um2 or more (the diode, not a driver) joins the gate
    strict = tmp_path / "strict_tech.lef"
    text = TECH_LEF.read_text()
    text = re.sub(r"ANTENNACUMAREARATIO 200 ;", "ANTENNACUMAREARATIO 1 ;", text)
    text = re.sub(r"ANTENNACUMDIFFAREARATIO PWL \( \( 0 200 \) \( 0\.159 200 \) \( 0\.16  3200 \) \( 100 2000000 \) \) ;",
                  "ANTENNACUMDIFFAREARATIO PWL ( ( 0 1 ) ( 1.0 1 ) ( 1.01 3200 ) ( 100 2000000 ) ) ;", text)
    assert text.count("ANTENNACUMAREARATIO 1 ;") >= 5
    strict.write_text(text)
    out = tmp_path / "route"
    out.mkdir()
    result = laypnr(FLOW / "route_change.tcl", {"KIT": "ihp", "DEF": str(edited), "TOUCHED": str(touched),
                                                  "RESULTS": str(out), "REPORTS": str(out), "TECH_LEF": str(strict)})
    assert result.returncode == 1, result.stdout[-4000:]
    output = result.stdout
    assert re.search(r"round 0: 2 touched nets fail the antenna check", output), output[-4000:]
    assert re.search(r"spare diode spare_c0r0_diode0/A joins n_[ab] ", output), output[-4000:]
    assert "no free spare diode for" in output
    assert "FAIL: antenna violations left on" in output
    report = (out / "route_report.txt").read_text()
    assert "result FAIL" in report and "diodes_used 1" in report
