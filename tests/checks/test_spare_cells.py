# tests of checks/spare_cells.py on a small layout written here: four islands on a
# 2 by 2 grid, three registers of the design on one scan chain with the eight spare
# flops, a clock buffer, a scan enable buffer and a fence; each failure class of the
# check is seen on a bad copy of it
import pathlib
import re
import subprocess
import sys

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "checks" / "spare_cells.py"

# per kit: masters, pins, sizes (um), row height (um) and the scale of the drawing
KITS = {
    "asap7": {
        "scale": 1.0,
        "row": 0.27,
        "gate": ("NAND2xp33_ASAP7_75t_L", 0.324),
        "inv": ("INVx1_ASAP7_75t_L", 0.162),
        "other_gate": ("NOR2xp33_ASAP7_75t_L", 0.324),
        "flop": ("SDFHx1_ASAP7_75t_L", 1.242),
        "tie": ("TIELOx1_ASAP7_75t_L", 0.162),
        "tie_hi": ("TIEHIx1_ASAP7_75t_L", 0.162),
        "buf": ("BUFx2_ASAP7_75t_L", 0.324),
        "gate_clock": ("ICGx1_ASAP7_75t_L", 1.0),
        "diode": None,
        "tap": ("TAPCELL_ASAP7_75t_L", 0.108),
        "pins": {"tie": "L", "tie_hi": "H", "gate_out": "Y", "buf_out": "Y", "inv_out": "Y",
                 "clock": "CLK", "enable": "SE", "scan_in": "SI", "output": "QN", "reset": None},
    },
    "ihp": {
        "scale": 10.0,
        "row": 3.78,
        "gate": ("sg13g2_nand2_1", 1.92),
        "inv": ("sg13g2_inv_1", 1.44),
        "other_gate": ("sg13g2_nor2_1", 1.92),
        "flop": ("sg13g2_sdfrbpq_1", 16.8),
        "tie": ("sg13g2_tielo", 1.92),
        "tie_hi": ("sg13g2_tiehi", 1.92),
        "buf": ("sg13g2_buf_1", 1.92),
        "gate_clock": ("sg13g2_lgcp_1", 6.0),
        "diode": ("sg13g2_antennanp", 1.44),
        "tap": None,
        "pins": {"tie": "L_LO", "tie_hi": "L_HI", "gate_out": "Y", "buf_out": "X", "inv_out": "Y",
                 "clock": "CLK", "enable": "SCE", "scan_in": "SCD", "output": "Q", "reset": "RESET_B"},
    },
}

UNITS = 1000
ISLANDS = {"c0r0": (5, 5), "c1r0": (45, 5), "c0r1": (5, 35), "c1r1": (45, 35)}
# 10 um by 20 ASAP7 rows
ISLAND_SIZE = (10, 5.4)
# registers of the design at their lower-left corners, before scaling
REGISTERS = {"reg_a": (20, 12), "u_x.q\\[3\\]$_DFF_P_": (60, 20), "reg_c": (30, 30)}
FENCE = (90, 0, 95, 60)


def lef_text(kit, extra=()):
    table = KITS[kit]
    pins = table["pins"]
    height = table["row"]
    macros = [
        (table["gate"], {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
        (table["other_gate"], {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
        (table["inv"], {"A": "INPUT", "Y": "OUTPUT"}),
        (table["buf"], {"A": "INPUT", pins["buf_out"]: "OUTPUT"}),
        (table["tie"], {pins["tie"]: "OUTPUT"}),
        (table["tie_hi"], {pins["tie_hi"]: "OUTPUT"}),
        (table["gate_clock"], {"CLK": "INPUT", "GATE" if kit == "ihp" else "ENA": "INPUT", "GCLK": "OUTPUT"}),
    ]
    flop_pins = {"CLK": "INPUT", "D": "INPUT", pins["enable"]: "INPUT", pins["scan_in"]: "INPUT",
                 pins["output"]: "OUTPUT"}
    if pins["reset"]:
        flop_pins[pins["reset"]] = "INPUT"
    macros.append((table["flop"], flop_pins))
    if table["diode"]:
        macros.append((table["diode"], {"A": "INPUT"}))
    if table["tap"]:
        macros.append((table["tap"], {}))
    macros.extend(extra)
    lines = ["VERSION 5.8 ;", "SITE core", "  CLASS CORE ;", f"  SIZE 0.054 BY {height} ;", "END core"]
    for (name, width), pin_table in macros:
        lines += [f"MACRO {name}", "  CLASS CORE ;", f"  SIZE {width} BY {height} ;"]
        for pin, direction in pin_table.items():
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;",
                      "    PORT", "      LAYER M1 ;", "        RECT 0 0 0.01 0.01 ;", "    END", f"  END {pin}"]
        lines += ["  PIN VDD", "    DIRECTION INOUT ;", "    USE POWER ;", "  END VDD"]
        lines += ["  PIN VSS", "    DIRECTION INOUT ;", "    USE GROUND ;", "  END VSS"]
        lines += ["  OBS", "    LAYER M1 ;", "  END", f"END {name}"]
    lines.append("END LIBRARY")
    return "\n".join(lines) + "\n"


class Fixture:
    """The layout, record, plan and dont_touch dump, as data that a test may spoil."""

    def __init__(self, kit="asap7"):
        self.kit = kit
        table = KITS[kit]
        pins = table["pins"]
        scale = table["scale"]
        self.scale = scale
        self.components = {}
        self.nets = {}
        self.ports = {"clk": "INPUT", "cfg_clk": "INPUT", "scan_en": "INPUT", "test_mode": "INPUT",
                      "scan_in[0]": "INPUT", "scan_out[0]": "OUTPUT", "din": "INPUT", "rst_n": "INPUT"}
        self.regions = [("stage1", [tuple(value * scale for value in FENCE)])]
        self.islands = {}
        self.cells = []
        self.plan = [
            f"pitch {40 * scale:g} {30 * scale:g}",
            f"origin {5 * scale:g} {5 * scale:g}   # lower-left corner of c0r0",
            f"reach {20 * scale:g}",
            "tie_fanout 8",
            f"cell gate {table['gate'][0]} 2",
            f"cell gate {table['inv'][0]} 1",
            f"cell flop {table['flop'][0]} 2",
            f"cell tie {table['tie'][0]} 1",
        ]
        if pins["reset"]:
            self.plan.append(f"cell tiehi {table['tie_hi'][0]} 1")
        if table["diode"]:
            self.plan.append(f"cell diode {table['diode'][0]} 2")
        if kit == "asap7":
            self.plan += ["island_rows 20", "island_width 10"]

        # clock and scan enable trees of one buffer each
        self.place("clkbuf_0_clk", table["buf"][0], 50, 50)
        self.connect("clk", ("PIN", "clk"), ("clkbuf_0_clk", "A"))
        self.connect("clk_leaf", ("clkbuf_0_clk", pins["buf_out"]))
        self.place("se_buf", table["buf"][0], 50, 45)
        self.connect("scan_en", ("PIN", "scan_en"), ("se_buf", "A"))
        self.connect("se_net", ("se_buf", pins["buf_out"]))
        self.connect("din", ("PIN", "din"))
        self.connect("rst_n", ("PIN", "rst_n"))
        if table["tap"]:
            self.place("TAP_1", table["tap"][0], 0, 0)

        # spare islands
        chain = []
        for island, (x, y) in ISLANDS.items():
            x0, y0 = x * scale, y * scale
            box = (x0, y0, x0 + ISLAND_SIZE[0] * scale, y0 + ISLAND_SIZE[1] * scale)
            self.islands[island] = box
            tie = f"spare_{island}_tie0"
            self.add_spare(island, tie, table["tie"][0], "tie", x0 + 0.5 * scale, y0 + 0.5 * scale)
            tie_net = f"{tie}_net"
            self.connect(tie_net, (tie, pins["tie"]))
            for index, (master, x_off) in enumerate([(table["gate"][0], 1.5), (table["gate"][0], 2.5), (table["inv"][0], 3.5)]):
                gate = f"spare_{island}_gate{index}"
                self.add_spare(island, gate, master, "gate", x0 + x_off * scale, y0 + 0.5 * scale)
                for pin in (("A", "B") if master != table["inv"][0] else ("A",)):
                    self.connect(tie_net, (gate, pin))
            # flops with a reset (IHP) take a tie-high of their own on it, as tie1
            if pins["reset"]:
                self.add_spare(island, f"spare_{island}_tie1", table["tie_hi"][0], "tiehi",
                               x0 + 4.5 * scale, y0 + 0.5 * scale)
                self.connect(f"spare_{island}_tie1_net", (f"spare_{island}_tie1", pins["tie_hi"]))
            for index, x_off in enumerate((0.5, 3.0)):
                flop = f"spare_{island}_flop{index}"
                self.add_spare(island, flop, table["flop"][0], "flop", x0 + x_off * scale, y0 + 2 * scale)
                self.connect(tie_net, (flop, "D"))
                if pins["reset"]:
                    self.connect(f"spare_{island}_tie1_net", (flop, pins["reset"]))
                chain.append(flop)
            if table["diode"]:
                for index in range(2):
                    self.add_spare(island, f"spare_{island}_diode{index}", table["diode"][0], "diode",
                                   x0 + (5 + index) * scale, y0 + 0.5 * scale)

        # registers of the design, on the chain around the spare flops
        for name, (x, y) in REGISTERS.items():
            self.place(name, table["flop"][0], x * scale, y * scale)
            self.connect("din", (name, "D"))
        order = ["reg_a"] + chain + ["u_x.q\\[3\\]$_DFF_P_", "reg_c"]
        self.connect("scan_in[0]", ("PIN", "scan_in[0]"), ("reg_a", pins["scan_in"]))
        for index, flop in enumerate(order):
            self.connect("clk_leaf", (flop, "CLK"))
            self.connect("se_net", (flop, pins["enable"]))
            if pins["reset"] and not flop.startswith("spare_"):
                self.connect("rst_n", (flop, pins["reset"]))
            if index + 1 < len(order):
                self.connect(f"chain_{index}", (flop, pins["output"]), (order[index + 1], pins["scan_in"]))
        self.place("scan_out_buffer_0", table["buf"][0], 80, 50)
        self.connect(f"chain_{len(order) - 1}", (order[-1], pins["output"]), ("scan_out_buffer_0", "A"))
        self.connect("scan_out[0]", ("scan_out_buffer_0", pins["buf_out"]), ("PIN", "scan_out[0]"))

        # dont_touch as the flow sets it: gates only
        self.flags = {cell[1]: (cell[2], "1" if cell[3] == "gate" else "0") for cell in self.cells}
        self.dump_end = None

    def place(self, name, master, x, y, orient="N"):
        self.components[name] = [master, round(x * UNITS), round(y * UNITS), orient, "PLACED"]

    def add_spare(self, island, name, master, role, x, y):
        self.place(name, master, x, y)
        self.cells.append([island, name, master, role])

    def connect(self, net, *pins):
        self.nets.setdefault(net, []).extend(pins)

    def disconnect(self, instance, pin):
        for net, pins in self.nets.items():
            if (instance, pin) in pins:
                pins.remove((instance, pin))

    def net_of(self, instance, pin):
        for net, pins in self.nets.items():
            if (instance, pin) in pins:
                return net
        return None

    def move(self, name, x, y):
        self.components[name][1] = round(x * UNITS)
        self.components[name][2] = round(y * UNITS)

    def def_text(self):
        table = KITS[self.kit]
        die = (0, 0, round(100 * self.scale * UNITS), round(60 * self.scale * UNITS))
        row = round(table["row"] * UNITS)
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN dsp_core ;",
                 f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} ) ;"]
        for index in range(3):
            lines.append(f"ROW ROW_{index} core 0 {index * row} {'N' if index % 2 == 0 else 'FS'} DO 100 BY 1 STEP 54 0 ;")
        lines.append(f"REGIONS {len(self.regions)} ;")
        for name, rects in self.regions:
            corners = " ".join(f"( {round(r[0] * UNITS)} {round(r[1] * UNITS)} ) ( {round(r[2] * UNITS)} {round(r[3] * UNITS)} )" for r in rects)
            lines.append(f"    - {name} {corners} + TYPE FENCE ;")
        lines.append("END REGIONS")
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, (master, x, y, orient, status) in self.components.items():
            if status == "UNPLACED":
                lines.append(f"    - {name} {master} + UNPLACED ;")
            else:
                lines.append(f"    - {name} {master} + SOURCE DIST + {status} ( {x} {y} ) {orient} ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.ports)} ;")
        for name, direction in self.ports.items():
            lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                         f"      + PORT\n        + LAYER M4 ( -12 -42 ) ( 12 42 )\n        + FIXED ( 0 0 ) N ;")
        lines.append("END PINS")
        lines.append(f"NETS {len(self.nets)} ;")
        for name, pins in self.nets.items():
            connections = " ".join(f"( {instance} {pin} )" for instance, pin in pins)
            # routed wiring after the connections, as the router writes it
            lines.append(f"    - {name} {connections} + USE SIGNAL\n      + ROUTED M2 ( 100 200 ) ( 300 * ) ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        return "\n".join(lines) + "\n"

    def record_text(self):
        lines = ["# spares inserted by the placement stage"]
        for name, box in self.islands.items():
            lines.append(f"island {name} " + " ".join(f"{value:.3f}" for value in box))
        for island, name, master, role in self.cells:
            lines.append(f"cell {island} {name} {master} {role}")
        return "\n".join(lines) + "\n"

    def dump_text(self):
        lines = ["# dont_touch of instances matching spare_*"]
        for name, (master, flag) in self.flags.items():
            lines.append(f"inst {name} {master} {flag}")
        lines.append(f"end {len(self.flags) if self.dump_end is None else self.dump_end}")
        return "\n".join(lines) + "\n"

    def run(self, tmp_path, edit=None, used=None):
        files = {
            "plan": ("spares.plan", "\n".join(self.plan) + "\n"),
            "record": ("spares.txt", self.record_text()),
            "def": ("dsp_core.def", self.def_text()),
            "dump": ("dont_touch.txt", self.dump_text()),
            "lef": ("cells.lef", lef_text(self.kit)),
        }
        paths = {}
        for key, (name, text) in files.items():
            if edit and key in edit:
                text = edit[key](text)
            path = tmp_path / name
            path.write_text(text)
            paths[key] = path
        command = [sys.executable, str(SCRIPT), "--kit", self.kit, "--plan", str(paths["plan"]),
                   "--record", str(paths["record"]), "--def", str(paths["def"]),
                   "--dont-touch", str(paths["dump"]), "--lef", str(paths["lef"])]
        if used is not None:
            # a change's mapping table: term, rtl, instance, pin, base net, net
            table = tmp_path / "map.tsv"
            lines = ["# term\trtl\tinstance\tpin\tbase_net\tnet"]
            for instance, pin, net in used:
                lines.append(f"t\tr\t{instance}\t{pin}\t-\t{net}")
            table.write_text("\n".join(lines) + "\n")
            command += ["--used", str(table)]
        return subprocess.run(command, capture_output=True, text=True)


def faults_of(result):
    # the kinds of fault named in the output
    kinds = set()
    for line in result.stdout.splitlines():
        match = re.match(r"^spare_cells: ([a-z_ ]+): ", line)
        if match and match.group(1) not in ("",):
            kinds.add(match.group(1))
    return kinds


def row(result, label):
    # the value of one row of the summary table
    for line in result.stdout.splitlines():
        match = re.match(rf"^spare_cells: {re.escape(label)}\s{{2,}}(.*)$", line)
        if match:
            return match.group(1)
    raise AssertionError(f"no row {label}:\n{result.stdout}")


def expect_fail(result, kind, text=None):
    output = result.stdout + result.stderr
    assert result.returncode == 1, output
    assert kind in faults_of(result), output
    if text is not None:
        assert text in output, output


# ---------------------------------------------------------------------------------------
# good layouts


def test_good_layout_passes_with_figures(tmp_path):
    result = Fixture().run(tmp_path)
    output = result.stdout + result.stderr
    assert result.returncode == 0, output
    assert "spare_cells: pass, 24 spare cells in 4 islands, 4 whole" in output
    assert row(result, "spare cells") == "24 (12 gate, 8 flop, 4 tie)"
    # area: per island two NAND2 0.324, one INV 0.162, two flops 1.242, one tie 0.162, by 0.27
    area = 4 * 0.27 * (2 * 0.324 + 0.162 + 2 * 1.242 + 0.162)
    assert row(result, "spare cell area") == f"{area:.3f} um2"
    # reg_c's box (30, 30)-(31.242, 30.27) to c1r1 (45, 35)-(55, 40): 13.758 + 4.73
    assert row(result, "worst reach") == "18.488 um, reg_c to c1r1 (reach 20 um)"
    assert row(result, "registers judged") == "3"
    assert row(result, "largest spare tie fanout") == "7 (limit 8)"
    assert row(result, "islands") == "4, 4 whole; largest offset from the grid 0.000 um"
    # 24 spares against the 6 other cells on nets: two buffers, three registers, the
    # scan-out buffer (the tap has no net)
    assert row(result, "share of the other connected cells") == f"{100 * 24 / 6:.2f}% of 6"


def test_good_ihp_layout_passes(tmp_path):
    result = Fixture("ihp").run(tmp_path)
    output = result.stdout + result.stderr
    assert result.returncode == 0, output
    assert "36 spare cells in 4 islands, 4 whole" in output
    assert row(result, "spare cells") == "36 (12 gate, 8 flop, 4 tie, 4 tiehi, 8 diode)"


def test_rotated_register_box(tmp_path):
    # reg_c between c0r0 and c0r1, the worst register: its box (8, 24)-(9.242, 24.27) lies
    # 10.73 um under c0r1; turned on its side (W) it takes its LEF size crosswise,
    # (8, 24)-(8.27, 25.242), 9.758 um under c0r1
    fixture = Fixture()
    fixture.move("u_x.q\\[3\\]$_DFF_P_", 50, 12)
    fixture.move("reg_c", 8, 24)
    result = fixture.run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert row(result, "worst reach") == "10.730 um, reg_c to c0r1 (reach 20 um)"
    fixture.components["reg_c"][3] = "W"
    result = fixture.run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert row(result, "worst reach") == "9.758 um, reg_c to c0r1 (reach 20 um)"


# ---------------------------------------------------------------------------------------
# each failure class, on a bad copy


def test_missing_spare_cell_fails(tmp_path):
    fixture = Fixture()
    del fixture.components["spare_c1r0_gate1"]
    fixture.disconnect("spare_c1r0_gate1", "A")
    fixture.disconnect("spare_c1r0_gate1", "B")
    expect_fail(fixture.run(tmp_path), "island not whole", "spare_c1r0_gate1 of c1r0 is not in the DEF")


def test_resized_spare_cell_fails(tmp_path):
    fixture = Fixture()
    fixture.components["spare_c0r1_gate0"][0] = "NOR2xp33_ASAP7_75t_L"
    expect_fail(fixture.run(tmp_path), "island not whole", "is NOR2xp33_ASAP7_75t_L, recorded NAND2xp33_ASAP7_75t_L")


def test_unplaced_spare_cell_fails(tmp_path):
    fixture = Fixture()
    fixture.components["spare_c0r0_flop1"][4] = "UNPLACED"
    expect_fail(fixture.run(tmp_path), "island not whole", "spare_c0r0_flop1 of c0r0 is not placed")


def test_island_mix_unlike_plan_fails(tmp_path):
    fixture = Fixture()
    fixture.cells[1][2] = "NOR2xp33_ASAP7_75t_L"
    fixture.components[fixture.cells[1][1]][0] = "NOR2xp33_ASAP7_75t_L"
    fixture.flags[fixture.cells[1][1]] = ("NOR2xp33_ASAP7_75t_L", "1")
    expect_fail(fixture.run(tmp_path), "island mix", "c0r0: record differs from the plan")


def test_plan_count_unlike_record_fails(tmp_path):
    fixture = Fixture()
    fixture.plan[6] = "cell flop SDFHx1_ASAP7_75t_L 3"
    result = fixture.run(tmp_path)
    expect_fail(result, "island mix")
    assert result.stdout.count("island mix:") == 4


def test_unrecorded_spare_fails(tmp_path):
    fixture = Fixture()
    fixture.place("spare_c0r0_gate9", "INVx1_ASAP7_75t_L", 12, 6)
    expect_fail(fixture.run(tmp_path), "unrecorded spare", "spare_c0r0_gate9")


def rename(fixture, old, new):
    for cell in fixture.cells:
        if cell[1] == old:
            cell[1] = new
    fixture.components[new] = fixture.components.pop(old)
    for pins in fixture.nets.values():
        for index, (instance, pin) in enumerate(pins):
            if instance == old:
                pins[index] = (new, pin)
    fixture.flags[new] = fixture.flags.pop(old)


def test_badly_named_spare_fails(tmp_path):
    fixture = Fixture()
    rename(fixture, "spare_c0r0_gate1", "spare_c0r0_gatex")
    expect_fail(fixture.run(tmp_path), "spare name", "spare_c0r0_gatex (gate of c0r0) is not spare_c0r0_gate<k>")


def shift_island(fixture, island, dx):
    box = fixture.islands[island]
    fixture.islands[island] = (box[0] + dx, box[1], box[2] + dx, box[3])
    for owner, name, master, role in fixture.cells:
        if owner == island:
            fixture.components[name][1] += round(dx * UNITS)


def test_island_moved_along_row_passes(tmp_path):
    # the flow moves an island out of a fence along its row: still nearest its grid point
    fixture = Fixture()
    shift_island(fixture, "c1r1", -3)
    result = fixture.run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert row(result, "islands") == "4, 4 whole; largest offset from the grid 3.000 um"


def test_island_off_grid_fails(tmp_path):
    # the island's box and its cells shifted by 25 um, past half the pitch of 40
    fixture = Fixture()
    shift_island(fixture, "c1r1", 25)
    expect_fail(fixture.run(tmp_path), "island grid",
                "c1r1 lower-left at (70.000, 35.000) is nearest the grid point of c2r1; its own is (45.000, 35.000)")


def test_island_size_unlike_plan_fails(tmp_path):
    fixture = Fixture()
    fixture.plan[-2:] = ["island_rows 19", "island_width 9.5"]
    result = fixture.run(tmp_path)
    expect_fail(result, "island size", "c0r0 is 5.400 um high, 19 rows are 5.130 um")
    expect_fail(result, "island size", "c0r0 is 10.000 um wide, planned at most 9.5 um")


def test_misnamed_island_fails(tmp_path):
    fixture = Fixture()
    fixture.islands = {("north" if name == "c0r1" else name): box for name, box in fixture.islands.items()}
    for cell in fixture.cells:
        if cell[0] == "c0r1":
            cell[0] = "north"
    result = fixture.run(tmp_path)
    expect_fail(result, "island name", "north is not c<col>r<row>")
    expect_fail(result, "spare name")


def test_cell_outside_island_fails(tmp_path):
    fixture = Fixture()
    fixture.move("spare_c1r0_flop1", 54.5, 7)
    expect_fail(fixture.run(tmp_path), "cell outside its island", "spare_c1r0_flop1 at (54.500 7.000 55.742 7.270)")


def test_island_in_fence_fails(tmp_path):
    fixture = Fixture()
    fixture.regions.append(("stage2", [(0, 36, 8, 38)]))
    result = fixture.run(tmp_path)
    expect_fail(result, "island in a fence", "c0r1 box (5.000 35.000 15.000 40.400) overlaps region stage2")
    expect_fail(result, "cell in a fence", "spare_c0r1_flop0 at (5.500 37.000 6.742 37.270) overlaps region stage2")


def test_fence_touching_island_edge_passes(tmp_path):
    # a fence that only shares the island's edge holds none of it
    fixture = Fixture()
    fixture.regions.append(("stage2", [(0, 40.4, 8, 42)]))
    result = fixture.run(tmp_path)
    assert result.returncode == 0, result.stdout


def test_fence_touching_island_side_passes_and_crossing_fails(tmp_path):
    fixture = Fixture()
    fixture.regions.append(("stage2", [(15, 36, 20, 38)]))
    assert fixture.run(tmp_path).returncode == 0
    fixture.regions[-1] = ("stage2", [(14.9, 36, 20, 38)])
    expect_fail(fixture.run(tmp_path), "island in a fence", "c0r1 box")


def test_register_out_of_reach_fails(tmp_path):
    fixture = Fixture()
    fixture.move("reg_c", 30, 22)
    expect_fail(fixture.run(tmp_path), "register out of reach",
                "reg_c at (30.000 22.000 31.242 22.270): 25.358 um to the nearest whole island c1r0, reach 20 um")


def test_register_near_broken_island_only_fails(tmp_path):
    # reg_c beside c1r1 (15.488 um), 22.73 um from the next island: with a cell of c1r1
    # gone, c1r1 is not whole and reg_c is out of reach
    fixture = Fixture()
    fixture.move("reg_c", 33, 30)
    assert fixture.run(tmp_path).returncode == 0
    del fixture.components["spare_c1r1_gate2"]
    fixture.disconnect("spare_c1r1_gate2", "A")
    result = fixture.run(tmp_path)
    expect_fail(result, "island not whole")
    expect_fail(result, "register out of reach", "22.730 um to the nearest whole island c0r1")


def test_island_short_of_plan_in_record_and_def_fails(tmp_path):
    # a cell missing from both the record and the DEF: the mix differs from the plan, so
    # the island is not whole, and reg_c beside it is out of reach
    fixture = Fixture()
    fixture.move("reg_c", 33, 30)
    fixture.cells = [cell for cell in fixture.cells if cell[1] != "spare_c1r1_gate2"]
    del fixture.components["spare_c1r1_gate2"]
    del fixture.flags["spare_c1r1_gate2"]
    fixture.disconnect("spare_c1r1_gate2", "A")
    result = fixture.run(tmp_path)
    expect_fail(result, "island mix", "c1r1: record differs from the plan: missing {('gate', 'INVx1_ASAP7_75t_L'): 1}")
    expect_fail(result, "register out of reach", "22.730 um to the nearest whole island c0r1")
    assert row(result, "islands").startswith("4, 3 whole")


def test_register_not_placed_fails(tmp_path):
    fixture = Fixture()
    fixture.components["reg_a"][4] = "UNPLACED"
    expect_fail(fixture.run(tmp_path), "register not placed", "reg_a")


def test_flop_scan_input_from_other_port_fails(tmp_path):
    fixture = Fixture()
    fixture.disconnect("spare_c0r1_flop1", "SI")
    fixture.connect("din", ("spare_c0r1_flop1", "SI"))
    expect_fail(fixture.run(tmp_path), "spare flop chain", "spare_c0r1_flop1 SI on net din: driven from port din")


def test_flop_output_to_other_port_fails(tmp_path):
    # the last spare flop's output on a port that is no scan output, the chain closed
    # round it
    fixture = Fixture()
    flop = "spare_c1r1_flop1"
    following = fixture.net_of(flop, "QN")
    fixture.disconnect(flop, "QN")
    fixture.nets[fixture.net_of(flop, "SI")].extend(fixture.nets.pop(following))
    fixture.disconnect(flop, "SI")
    fixture.ports["dout"] = "OUTPUT"
    fixture.connect("dout", (flop, "QN"), ("PIN", "dout"))
    fixture.connect(fixture.net_of("reg_c", "QN"), (flop, "SI"))
    expect_fail(fixture.run(tmp_path), "spare flop chain", f"{flop}: no output of QN reaches")


def test_spare_flop_of_no_scan_master_fails(tmp_path):
    # a plain flop planned and placed as the spare flop: it has no scan input
    fixture = Fixture()
    for cell in fixture.cells:
        if cell[3] == "flop":
            cell[2] = "DFFHQNx1_ASAP7_75t_L"
            fixture.components[cell[1]][0] = "DFFHQNx1_ASAP7_75t_L"
            fixture.flags[cell[1]] = ("DFFHQNx1_ASAP7_75t_L", "0")
    fixture.plan[6] = "cell flop DFFHQNx1_ASAP7_75t_L 2"
    plain_flop = (("DFFHQNx1_ASAP7_75t_L", 1.08), {"CLK": "INPUT", "D": "INPUT", "QN": "OUTPUT"})
    result = fixture.run(tmp_path, edit={"lef": lambda text: lef_text("asap7", extra=[plain_flop])})
    expect_fail(result, "spare flop", "spare_c0r0_flop0: DFFHQNx1_ASAP7_75t_L is no scan flop of the kit")


def test_gate_input_on_design_net_fails(tmp_path):
    fixture = Fixture()
    fixture.disconnect("spare_c0r0_gate0", "B")
    fixture.connect("din", ("spare_c0r0_gate0", "B"))
    expect_fail(fixture.run(tmp_path), "untied spare input", "spare_c0r0_gate0 B: net din driven by a port")


def test_gate_input_unconnected_fails(tmp_path):
    fixture = Fixture()
    fixture.disconnect("spare_c1r1_gate2", "A")
    expect_fail(fixture.run(tmp_path), "untied spare input", "spare_c1r1_gate2 A: no net")


def test_input_tied_by_other_island_fails(tmp_path):
    fixture = Fixture()
    fixture.disconnect("spare_c0r0_flop0", "D")
    fixture.connect("spare_c1r0_tie0_net", ("spare_c0r0_flop0", "D"))
    result = fixture.run(tmp_path)
    expect_fail(result, "untied spare input", "not by a tie of island c0r0")
    expect_fail(result, "tie load", "spare_c1r0_tie0 drives spare_c0r0_flop0 D")


def test_input_tied_by_design_tie_fails(tmp_path):
    fixture = Fixture()
    fixture.place("tie_design_1", "TIEHIx1_ASAP7_75t_L", 11, 9)
    fixture.disconnect("spare_c0r0_gate1", "A")
    fixture.connect("tie_design_net", ("tie_design_1", "H"), ("spare_c0r0_gate1", "A"))
    expect_fail(fixture.run(tmp_path), "untied spare input", "driven by tie_design_1 (TIEHIx1_ASAP7_75t_L)")


def test_spare_tie_net_with_second_driver_fails(tmp_path):
    fixture = Fixture()
    fixture.place("tie_design_2", "TIELOx1_ASAP7_75t_L", 11, 9)
    fixture.connect("spare_c0r0_tie0_net", ("tie_design_2", "L"))
    expect_fail(fixture.run(tmp_path), "untied spare input", "spare_c0r0_gate0 A: net spare_c0r0_tie0_net has 2 drivers")


def test_tie_fanout_over_limit_fails(tmp_path):
    fixture = Fixture()
    fixture.plan[3] = "tie_fanout 6"
    result = fixture.run(tmp_path)
    expect_fail(result, "tie fanout", "spare_c0r0_tie0 drives 7 loads, limit 6")
    assert result.stdout.count("tie fanout:") == 4


def test_tie_driving_design_logic_fails(tmp_path):
    fixture = Fixture()
    fixture.disconnect("reg_a", "D")
    fixture.connect("spare_c0r0_tie0_net", ("reg_a", "D"))
    expect_fail(fixture.run(tmp_path), "tie load", "spare_c0r0_tie0 drives reg_a D")


def test_gate_output_connected_fails(tmp_path):
    fixture = Fixture()
    fixture.disconnect("reg_c", "D")
    fixture.connect("used", ("spare_c1r1_gate0", "Y"), ("reg_c", "D"))
    expect_fail(fixture.run(tmp_path), "spare output connected", "spare_c1r1_gate0 Y on net used with reg_c D")


def test_gate_output_on_net_of_its_own_passes(tmp_path):
    fixture = Fixture()
    fixture.connect("spare_c1r1_gate0_y", ("spare_c1r1_gate0", "Y"))
    assert fixture.run(tmp_path).returncode == 0


def test_gate_not_dont_touch_fails(tmp_path):
    fixture = Fixture()
    fixture.flags["spare_c0r1_gate2"] = ("INVx1_ASAP7_75t_L", "0")
    expect_fail(fixture.run(tmp_path), "dont_touch", "spare gate spare_c0r1_gate2 is not dont_touch")


def test_flop_dont_touch_fails(tmp_path):
    fixture = Fixture()
    fixture.flags["spare_c0r1_flop0"] = ("SDFHx1_ASAP7_75t_L", "1")
    expect_fail(fixture.run(tmp_path), "dont_touch", "spare flop spare_c0r1_flop0 is dont_touch")


def test_spare_missing_from_dump_fails(tmp_path):
    fixture = Fixture()
    del fixture.flags["spare_c1r0_gate0"]
    expect_fail(fixture.run(tmp_path), "dont_touch", "spare_c1r0_gate0 is not in the database's dump")


def test_flop_clock_from_other_port_fails(tmp_path):
    fixture = Fixture()
    fixture.disconnect("spare_c1r0_flop0", "CLK")
    fixture.connect("cfg_clk", ("PIN", "cfg_clk"), ("spare_c1r0_flop0", "CLK"))
    expect_fail(fixture.run(tmp_path), "spare flop clock", "traced to port cfg_clk")


def test_flop_clock_through_gate_fails(tmp_path):
    fixture = Fixture()
    fixture.place("u_gate", "ICGx1_ASAP7_75t_L", 40, 40)
    fixture.connect("clk_leaf", ("u_gate", "CLK"))
    fixture.connect("din", ("u_gate", "ENA"))
    fixture.disconnect("spare_c1r1_flop1", "CLK")
    fixture.connect("gated", ("u_gate", "GCLK"), ("spare_c1r1_flop1", "CLK"))
    expect_fail(fixture.run(tmp_path), "spare flop clock", "traced to cell u_gate GCLK (ICGx1_ASAP7_75t_L)")


def test_flop_clock_inverted_fails(tmp_path):
    fixture = Fixture()
    fixture.place("clkinv", "INVx1_ASAP7_75t_L", 40, 40)
    fixture.connect("clk_leaf", ("clkinv", "A"))
    fixture.disconnect("spare_c1r1_flop1", "CLK")
    fixture.connect("clk_inverted", ("clkinv", "Y"), ("spare_c1r1_flop1", "CLK"))
    expect_fail(fixture.run(tmp_path), "spare flop clock", "1 inversions")


def test_flop_clock_through_two_inverters_passes(tmp_path):
    fixture = Fixture()
    fixture.place("clkinv1", "INVx1_ASAP7_75t_L", 40, 40)
    fixture.place("clkinv2", "INVx1_ASAP7_75t_L", 41, 40)
    fixture.connect("clk_leaf", ("clkinv1", "A"))
    fixture.connect("clk_inverted", ("clkinv1", "Y"), ("clkinv2", "A"))
    fixture.disconnect("spare_c1r1_flop1", "CLK")
    fixture.connect("clk_again", ("clkinv2", "Y"), ("spare_c1r1_flop1", "CLK"))
    assert fixture.run(tmp_path).returncode == 0


def test_flop_scan_enable_from_other_port_fails(tmp_path):
    fixture = Fixture()
    fixture.disconnect("spare_c0r0_flop1", "SE")
    fixture.connect("test_mode", ("PIN", "test_mode"), ("spare_c0r0_flop1", "SE"))
    expect_fail(fixture.run(tmp_path), "spare flop scan enable", "spare_c0r0_flop1 SE on net test_mode: traced to port test_mode")


def test_flop_scan_enable_unconnected_fails(tmp_path):
    fixture = Fixture()
    fixture.disconnect("spare_c0r0_flop1", "SE")
    expect_fail(fixture.run(tmp_path), "spare flop scan enable", "spare_c0r0_flop1 SE: no net")


def test_flop_out_of_chain_fails(tmp_path):
    # the last spare flop taken out of the chain: its scan input tied, its output open,
    # the chain closed round it
    fixture = Fixture()
    flop = "spare_c1r1_flop1"
    before = fixture.net_of(flop, "SI")
    after = fixture.net_of(flop, "QN")
    fixture.disconnect(flop, "SI")
    fixture.disconnect(flop, "QN")
    fixture.nets[before].extend(fixture.nets.pop(after))
    fixture.connect("spare_c1r1_tie0_net", (flop, "SI"))
    result = fixture.run(tmp_path)
    expect_fail(result, "spare flop chain", f"{flop} SI on net spare_c1r1_tie0_net: driven from cell spare_c1r1_tie0 L")
    expect_fail(result, "spare flop chain", f"{flop}: no output of QN reaches a scan flop's SI or a scan_out port")


def test_flop_fed_by_itself_fails(tmp_path):
    fixture = Fixture()
    flop = "spare_c0r1_flop0"
    fixture.disconnect(flop, "SI")
    fixture.connect(fixture.net_of(flop, "QN"), (flop, "SI"))
    expect_fail(fixture.run(tmp_path), "spare flop chain", f"{flop} SI on net")


def test_flop_data_not_tied_fails(tmp_path):
    fixture = Fixture()
    fixture.disconnect("spare_c0r1_flop1", "D")
    fixture.connect("din", ("spare_c0r1_flop1", "D"))
    expect_fail(fixture.run(tmp_path), "untied spare input", "spare_c0r1_flop1 D: net din driven by a port")


def test_ihp_flop_reset_floating_fails(tmp_path):
    fixture = Fixture("ihp")
    fixture.disconnect("spare_c1r0_flop0", "RESET_B")
    expect_fail(fixture.run(tmp_path), "spare flop input", "spare_c1r0_flop0 RESET_B: no net")


def test_ihp_reset_on_design_net_passes(tmp_path):
    # a spare flop's reset on the design's reset net is driven: not a fault
    fixture = Fixture("ihp")
    fixture.disconnect("spare_c1r0_flop0", "RESET_B")
    fixture.connect("rst_n", ("spare_c1r0_flop0", "RESET_B"))
    assert fixture.run(tmp_path).returncode == 0


def test_ihp_tie_high_on_clock_fails(tmp_path):
    fixture = Fixture("ihp")
    fixture.disconnect("spare_c0r1_flop1", "CLK")
    fixture.connect("spare_c0r1_tie1_net", ("spare_c0r1_flop1", "CLK"))
    result = fixture.run(tmp_path)
    expect_fail(result, "tie load", "spare_c0r1_tie1 drives spare_c0r1_flop1 CLK")
    expect_fail(result, "spare flop clock", "traced to cell spare_c0r1_tie1 L_HI (sg13g2_tiehi)")


def test_ihp_tie_high_misnamed_fails(tmp_path):
    fixture = Fixture("ihp")
    rename(fixture, "spare_c1r1_tie1", "spare_c1r1_tiehi1")
    expect_fail(fixture.run(tmp_path), "spare name", "spare_c1r1_tiehi1 (tiehi of c1r1) is not spare_c1r1_tie<k>")


def test_chain_through_repeaters_passes(tmp_path):
    # the first spare flop fed straight from a port scan_in[1] and the last one's output
    # through a buffer and two inverters to the next register
    fixture = Fixture()
    first = "spare_c0r0_flop0"
    fixture.disconnect(first, "SI")
    fixture.ports["scan_in[1]"] = "INPUT"
    fixture.connect("scan_in[1]", ("PIN", "scan_in[1]"), (first, "SI"))
    last = "spare_c1r1_flop1"
    following = fixture.net_of(last, "QN")
    fixture.disconnect(last, "QN")
    fixture.place("scan_buf", "BUFx2_ASAP7_75t_L", 60, 40)
    fixture.place("scan_inv1", "INVx1_ASAP7_75t_L", 61, 40)
    fixture.place("scan_inv2", "INVx1_ASAP7_75t_L", 62, 40)
    fixture.connect("last_q", (last, "QN"), ("scan_buf", "A"))
    fixture.connect("last_b", ("scan_buf", "Y"), ("scan_inv1", "A"))
    fixture.connect("last_i", ("scan_inv1", "Y"), ("scan_inv2", "A"))
    fixture.nets[following].insert(0, ("scan_inv2", "Y"))
    result = fixture.run(tmp_path)
    assert result.returncode == 0, result.stdout


def test_ihp_flop_reset_on_undriven_net_fails(tmp_path):
    fixture = Fixture("ihp")
    fixture.disconnect("spare_c1r0_flop0", "RESET_B")
    fixture.connect("floating", ("spare_c1r0_flop0", "RESET_B"))
    expect_fail(fixture.run(tmp_path), "spare flop input", "spare_c1r0_flop0 RESET_B: net floating has no driver")


def test_dump_master_unlike_record_fails(tmp_path):
    fixture = Fixture()
    fixture.flags["spare_c0r0_gate2"] = ("INVx2_ASAP7_75t_L", "1")
    expect_fail(fixture.run(tmp_path), "dont_touch", "spare_c0r0_gate2 is INVx2_ASAP7_75t_L in the database, recorded INVx1_ASAP7_75t_L")


def test_ihp_diode_connected_fails(tmp_path):
    fixture = Fixture("ihp")
    fixture.connect("din", ("spare_c0r0_diode1", "A"))
    expect_fail(fixture.run(tmp_path), "diode connected", "spare_c0r0_diode1 A on net din")


def test_ihp_scan_pins_checked(tmp_path):
    fixture = Fixture("ihp")
    fixture.disconnect("spare_c0r0_flop0", "SCE")
    expect_fail(fixture.run(tmp_path), "spare flop scan enable", "spare_c0r0_flop0 SCE: no net")


def test_ihp_register_out_of_reach_fails(tmp_path):
    fixture = Fixture("ihp")
    fixture.move("reg_c", 300, 220)
    expect_fail(fixture.run(tmp_path), "register out of reach", "reach 200 um")


# ---------------------------------------------------------------------------------------
# inputs that cannot be judged


@pytest.mark.parametrize("key, edit, message", [
    ("plan", lambda text: text + "cells gate X 1\n", "unknown keyword 'cells'"),
    ("plan", lambda text: text.replace("reach 20\n", ""), "no 'reach' line"),
    ("plan", lambda text: text.replace("tie_fanout 8", "tie_fanout eight"), "is not a count"),
    ("plan", lambda text: text.replace("cell tie TIELOx1_ASAP7_75t_L 1\n", ""), "no tie cell"),
    ("record", lambda text: text + "cell c9r9 spare_c9r9_tie0 TIELOx1_ASAP7_75t_L tie\n", "which no earlier line names"),
    ("record", lambda text: text.replace("island c0r0 5.000", "island c0r0 five"), "not a number"),
    ("dump", lambda text: re.sub(r"end \d+\n$", "", text), "cut short"),
    ("dump", lambda text: text.replace("end 24", "end 25"), "counts 25 instances"),
    ("def", lambda text: text.replace("END DESIGN\n", ""), "cut short"),
    ("def", lambda text: text.replace("( reg_a SI )", "( reg_q SI )"), "reg_q, which is not in COMPONENTS"),
    ("lef", lambda text: text.replace("MACRO SDFHx1_ASAP7_75t_L", "MACRO SDFHx9_ASAP7_75t_L"), "SDFHx1_ASAP7_75t_L of spare_c0r0_flop0"),
    ("lef", lambda text: text.replace("    DIRECTION OUTPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M1 ;\n        RECT 0 0 0.01 0.01 ;\n    END\n  END L\n", "    USE SIGNAL ;\n  END L\n"), "has no DIRECTION"),
])
def test_unreadable_inputs_fail(tmp_path, key, edit, message):
    result = Fixture().run(tmp_path, edit={key: edit})
    assert result.returncode == 2, result.stdout + result.stderr
    assert "spare_cells: FAIL, cannot judge" in result.stdout
    assert message in result.stdout


def test_no_register_cannot_be_judged(tmp_path):
    fixture = Fixture()
    for name in REGISTERS:
        fixture.components[name][0] = "BUFx2_ASAP7_75t_L"
    result = fixture.run(tmp_path)
    assert result.returncode == 2
    assert "no register" in result.stdout


def test_missing_dump_file_fails(tmp_path):
    fixture = Fixture()
    fixture.run(tmp_path)
    (tmp_path / "dont_touch.txt").unlink()
    command = [sys.executable, str(SCRIPT), "--kit", "asap7", "--plan", str(tmp_path / "spares.plan"),
               "--record", str(tmp_path / "spares.txt"), "--def", str(tmp_path / "dsp_core.def"),
               "--dont-touch", str(tmp_path / "dont_touch.txt"), "--lef", str(tmp_path / "cells.lef")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 2


# ---------------------------------------------------------------------------------------
# a metal-only change's used spares (--used): the pins that its table connects


def changed_fixture():
    # spare_c1r1_gate0 (a NAND2) takes din on A and drives a new net read by gate1's B
    fixture = Fixture()
    fixture.disconnect("spare_c1r1_gate0", "A")
    fixture.connect("din", ("spare_c1r1_gate0", "A"))
    fixture.disconnect("spare_c1r1_gate1", "B")
    fixture.connect("chg_y", ("spare_c1r1_gate0", "Y"), ("spare_c1r1_gate1", "B"))
    return fixture


def test_change_without_table_fails(tmp_path):
    fixture = changed_fixture()
    expect_fail(fixture.run(tmp_path), "untied spare input")


def test_change_with_table_passes(tmp_path):
    fixture = changed_fixture()
    used = [("spare_c1r1_gate0", "A", "din"), ("spare_c1r1_gate0", "Y", "chg_y"),
            ("spare_c1r1_gate1", "B", "chg_y"), ("spare_c1r1_gate0", "B", "spare_c1r1_tie0_net")]
    result = fixture.run(tmp_path, used=used)
    output = result.stdout + result.stderr
    assert result.returncode == 0, output
    assert "4 spare pins connected by the change, in islands c1r1" in output, output


def test_change_pin_off_its_table_net_fails(tmp_path):
    fixture = changed_fixture()
    used = [("spare_c1r1_gate0", "A", "rst_n"), ("spare_c1r1_gate0", "Y", "chg_y"),
            ("spare_c1r1_gate1", "B", "chg_y")]
    expect_fail(fixture.run(tmp_path, used=used), "used spare pin", "the change's table gives rst_n")


def test_change_table_naming_no_spare_fails(tmp_path):
    fixture = changed_fixture()
    used = [("spare_c1r1_gate0", "A", "din"), ("spare_c1r1_gate0", "Y", "chg_y"),
            ("spare_c1r1_gate1", "B", "chg_y"), ("spare_c9r9_gate0", "A", "din")]
    expect_fail(fixture.run(tmp_path, used=used), "used spare pin", "names no spare of the record")
