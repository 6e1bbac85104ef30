# tests of checks/rev_ties.py on a small netlist and DEF written here: the eight REV
# bits, each a pair of ties beside its read-data register, through an AND gate of the
# read mux; each failure class of the check is seen on a bad copy of it
import pathlib
import re
import subprocess
import sys

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "checks" / "rev_ties.py"

KITS = {
    "asap7": {"hi": ("TIEHIx1_ASAP7_75t_L", "H"), "lo": ("TIELOx1_ASAP7_75t_L", "L"),
              "and": "AND2x2_ASAP7_75t_L", "and_out": "Y", "buf": "BUFx2_ASAP7_75t_L", "buf_out": "Y",
              "flop": "SDFHx1_ASAP7_75t_L", "flop_out": "QN", "row": 0.27, "flop_width": 1.242},
    "ihp": {"hi": ("sg13g2_tiehi", "L_HI"), "lo": ("sg13g2_tielo", "L_LO"),
            "and": "sg13g2_and2_1", "and_out": "X", "buf": "sg13g2_buf_1", "buf_out": "X",
            "flop": "sg13g2_sdfrbpq_1", "flop_out": "Q", "row": 3.78, "flop_width": 16.8},
}
UNITS = 1000


def lef_text(kit):
    table = KITS[kit]
    flop_pins = {"CLK": "INPUT", "D": "INPUT", "SE" if kit == "asap7" else "SCE": "INPUT",
                 "SI" if kit == "asap7" else "SCD": "INPUT", table["flop_out"]: "OUTPUT"}
    macros = [
        (table["hi"][0], 0.5, {table["hi"][1]: "OUTPUT"}),
        (table["lo"][0], 0.5, {table["lo"][1]: "OUTPUT"}),
        (table["and"], 0.5, {"A": "INPUT", "B": "INPUT", table["and_out"]: "OUTPUT"}),
        (table["buf"], 0.5, {"A": "INPUT", table["buf_out"]: "OUTPUT"}),
        (table["flop"], table["flop_width"], flop_pins),
    ]
    lines = ["VERSION 5.8 ;"]
    for name, width, pins in macros:
        lines += [f"MACRO {name}", "  CLASS CORE ;", f"  SIZE {width} BY {table['row']} ;"]
        for pin, direction in pins.items():
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", f"  END {pin}"]
        lines += ["  PIN VDD", "    DIRECTION INOUT ;", "    USE POWER ;", "  END VDD", f"END {name}"]
    lines.append("END LIBRARY")
    return "\n".join(lines) + "\n"


class Fixture:
    """Cells with places and pins; the netlist and the DEF are written from the same data
    unless a test spoils one of them."""

    def __init__(self, kit="asap7", value=0x10, separator="."):
        self.kit = kit
        table = KITS[kit]
        self.cells = {}
        self.ports = {"cfg_clk": "input", "sel": "input", "scan_en": "input"}
        for bit in range(8):
            self.ports[f"rdata[{8 + bit}]"] = "output"
        s = separator
        for bit in range(8):
            x = 10.0 * bit
            register = f"u_cfg_core{s}read_data[{8 + bit}]$_DFF_P_"
            hi = f"u_cfg_core{s}u_rev_{bit}{s}u_tie_hi"
            lo = f"u_cfg_core{s}u_rev_{bit}{s}u_tie_lo"
            side = "hi" if value >> bit & 1 else "lo"
            bit_net = f"rev_net_{bit}"
            self.add(hi, table["hi"][0], x, 1.0, {table["hi"][1]: bit_net if side == "hi" else None})
            self.add(lo, table["lo"][0], x + 1.0, 1.0, {table["lo"][1]: bit_net if side == "lo" else None})
            self.add(f"_mux{bit}_", table["and"], x + 2.0, 1.0,
                     {"A": bit_net, "B": "sel", table["and_out"]: f"mux_{bit}"})
            pins = {"CLK": "cfg_clk", "D": f"mux_{bit}", table["flop_out"]: f"q_{bit}",
                    ("SE" if kit == "asap7" else "SCE"): "scan_en"}
            self.add(register, table["flop"], x, 2.0, pins)
            self.add(f"out_buf_{bit}", table["buf"], x + 3.0, 3.0, {"A": f"q_{bit}", table["buf_out"]: f"rdata[{8 + bit}]"})
        self.names = {"register": lambda bit: f"u_cfg_core{s}read_data[{8 + bit}]$_DFF_P_",
                      "hi": lambda bit: f"u_cfg_core{s}u_rev_{bit}{s}u_tie_hi",
                      "lo": lambda bit: f"u_cfg_core{s}u_rev_{bit}{s}u_tie_lo"}
        self.def_cells = None

    def add(self, name, master, x, y, pins):
        self.cells[name] = {"master": master, "x": x, "y": y, "pins": dict(pins)}

    def pin_name(self, side):
        return KITS[self.kit][side][1]

    def netlist_text(self, cells):
        bases = list(dict.fromkeys(re.sub(r"\[.*", "", port) for port in self.ports))
        lines = ["// routed netlist", f"module dsp_core ({', '.join(bases)});"]
        seen = set()
        for port, direction in self.ports.items():
            base = re.sub(r"\[.*", "", port)
            if base in seen:
                continue
            seen.add(base)
            if port.endswith("]"):
                lines.append(f"  {direction} [15:8] {base};")
            else:
                lines.append(f"  {direction} {base};")
        nets = sorted({net for cell in cells.values() for net in cell["pins"].values() if net and net not in self.ports})
        for net in nets:
            lines.append(f"  wire {net if '[' not in net else net.split('[')[0]};")
        for name, cell in cells.items():
            written = "\\" + name + " " if re.search(r"[^\w]", name) else name
            connections = ", ".join(f".{pin}({net})" for pin, net in cell["pins"].items() if net)
            lines.append(f"  {cell['master']} {written} ({connections});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def def_text(self, cells):
        def escape(name):
            return name.replace("[", "\\[").replace("]", "\\]")
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN dsp_core ;",
                 f"UNITS DISTANCE MICRONS {UNITS} ;", "DIEAREA ( 0 0 ) ( 100000 100000 ) ;"]
        lines.append(f"COMPONENTS {len(cells)} ;")
        for name, cell in cells.items():
            lines.append(f"    - {escape(name)} {cell['master']} + PLACED ( {round(cell['x'] * UNITS)} {round(cell['y'] * UNITS)} ) N ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.ports)} ;")
        for port, direction in self.ports.items():
            lines.append(f"    - {port} + NET {port} + DIRECTION {direction.upper()} + USE SIGNAL ;")
        lines.append("END PINS")
        nets = {}
        for port in self.ports:
            nets.setdefault(port, []).append(("PIN", port))
        for name, cell in cells.items():
            for pin, net in cell["pins"].items():
                if net:
                    nets.setdefault(net, []).append((escape(name), pin))
        lines.append(f"NETS {len(nets)} ;")
        for net, pins in nets.items():
            lines.append(f"    - {escape(net)} " + " ".join(f"( {i} {p} )" for i, p in pins) + " + USE SIGNAL ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        return "\n".join(lines) + "\n"

    def run(self, tmp_path, expect="0x10", bound="5", netlist_edit=None, def_edit=None, options=()):
        def_cells = self.def_cells if self.def_cells is not None else self.cells
        netlist = self.netlist_text(self.cells)
        layout = self.def_text(def_cells)
        if netlist_edit:
            netlist = netlist_edit(netlist)
        if def_edit:
            layout = def_edit(layout)
        (tmp_path / "dsp_core.v").write_text(netlist)
        (tmp_path / "dsp_core.def").write_text(layout)
        (tmp_path / "cells.lef").write_text(lef_text(self.kit))
        command = [sys.executable, str(SCRIPT), "--kit", self.kit, "--netlist", str(tmp_path / "dsp_core.v"),
                   "--def", str(tmp_path / "dsp_core.def"), "--lef", str(tmp_path / "cells.lef"),
                   "--expect", expect, "--bound", bound, *options]
        return subprocess.run(command, capture_output=True, text=True)


def expect_fail(result, text):
    output = result.stdout + result.stderr
    assert result.returncode == 1, output
    assert text in output, output


def bit_rows(result):
    # table rows: bit, ID bit, value, side, net, loads, register, hi um, lo um, near um,
    # load um
    rows = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 12 and words[1].isdigit() and words[2].isdigit():
            rows[int(words[1])] = words[2:]
    return rows


# ---------------------------------------------------------------------------------------
# good layouts


def test_base_value_passes(tmp_path):
    result = Fixture().run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "rev_ties: pass, REV 0x10 from 16 tie cells on 8 nets" in result.stdout
    rows = bit_rows(result)
    assert sorted(rows) == list(range(8))
    assert rows[4][:4] == ["12", "1", "hi", "rev_net_4"]
    assert rows[0][:4] == ["8", "0", "lo", "rev_net_0"]
    # the tie-high of bit 0 at (0, 1) just under its register at (0, 2): 1 - 0.27 um;
    # the tie-low at (1, 1) the same
    # bit 0's tie-low at (1, 1)-(1.5, 1.27) from its load _mux0_ at (2, 1): 0.5 um
    assert rows[0][6:] == ["0.730", "0.730", "0.730", "0.500"]


def test_change_value_passes(tmp_path):
    result = Fixture(value=0x11).run(tmp_path, expect="0x11")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "REV 0x11" in result.stdout


def test_ihp_passes(tmp_path):
    result = Fixture("ihp").run(tmp_path, expect="16")
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.mark.parametrize("separator", ["/", "_"])
def test_other_name_forms_pass(tmp_path, separator):
    result = Fixture(separator=separator).run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr


def test_open_output_on_net_of_its_own_passes(tmp_path):
    fixture = Fixture()
    fixture.cells["u_cfg_core.u_rev_3.u_tie_hi"]["pins"]["H"] = "dangling_3"
    result = fixture.run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr


# ---------------------------------------------------------------------------------------
# each failure class, on a bad copy


def test_wrong_value_fails(tmp_path):
    expect_fail(Fixture().run(tmp_path, expect="0x11"), "REV reads 0x10, expected 0x11")


def test_missing_tie_fails(tmp_path):
    fixture = Fixture()
    del fixture.cells["u_cfg_core.u_rev_3.u_tie_hi"]
    expect_fail(fixture.run(tmp_path), "bit 3: 0 cells u_cfg_core.u_rev_3.u_tie_hi in the netlist")


def test_wrong_master_fails(tmp_path):
    fixture = Fixture()
    cell = fixture.cells["u_cfg_core.u_rev_2.u_tie_hi"]
    cell["master"] = "TIELOx1_ASAP7_75t_L"
    cell["pins"] = {"L": None}
    expect_fail(fixture.run(tmp_path), "bit 2: u_cfg_core.u_rev_2.u_tie_hi is TIELOx1_ASAP7_75t_L, planned TIEHIx1_ASAP7_75t_L")


def test_copy_by_tie_repair_fails(tmp_path):
    fixture = Fixture()
    fixture.add("u_cfg_core.u_rev_0.u_tie_lo_1", "TIELOx1_ASAP7_75t_L", 0.5, 1.0, {"L": "spare_tie"})
    expect_fail(fixture.run(tmp_path), "u_cfg_core.u_rev_0.u_tie_lo_1 (TIELOx1_ASAP7_75t_L): a cell named after a REV tie")


def test_both_outputs_loaded_fails(tmp_path):
    fixture = Fixture()
    fixture.cells["u_cfg_core.u_rev_5.u_tie_hi"]["pins"]["H"] = "extra_5"
    fixture.add("extra_gate", "AND2x2_ASAP7_75t_L", 50, 5, {"A": "extra_5", "B": "sel", "Y": None})
    expect_fail(fixture.run(tmp_path), "bit 5: 2 of the pair's outputs have loads (hi and lo)")


def test_other_output_not_open_fails(tmp_path):
    # the tie-high of bit 6 on a net with no load but another cell's pin
    fixture = Fixture()
    fixture.cells["u_cfg_core.u_rev_6.u_tie_hi"]["pins"]["H"] = "shared_6"
    fixture.add("tie_x", "TIEHIx1_ASAP7_75t_L", 60, 5, {"H": "shared_6"})
    result = fixture.run(tmp_path)
    expect_fail(result, "bit 6: u_cfg_core.u_rev_6.u_tie_hi is not open: net shared_6 with tie_x H")


def test_no_load_fails(tmp_path):
    fixture = Fixture()
    fixture.cells["_mux1_"]["pins"]["A"] = "sel"
    expect_fail(fixture.run(tmp_path), "bit 1: 0 of the pair's outputs have loads: REV bit has no net")


def test_ties_shorted_fails(tmp_path):
    fixture = Fixture()
    fixture.cells["u_cfg_core.u_rev_7.u_tie_hi"]["pins"]["H"] = "rev_net_7"
    expect_fail(fixture.run(tmp_path), "bit 7: both ties on the net rev_net_7")


def test_second_driver_fails(tmp_path):
    fixture = Fixture()
    fixture.add("rebuffer9", "BUFx2_ASAP7_75t_L", 30, 5, {"A": "sel", "Y": "rev_net_2"})
    expect_fail(fixture.run(tmp_path), "bit 2: net rev_net_2 has the drivers")


def test_merged_ties_fail(tmp_path):
    # tie repair merged bit 6 into bit 5's tie-low: bit 6's tie-low drives nothing, and
    # bit 5's net reaches both registers
    fixture = Fixture()
    fixture.cells["u_cfg_core.u_rev_6.u_tie_lo"]["pins"]["L"] = None
    fixture.cells["_mux6_"]["pins"]["A"] = "rev_net_5"
    result = fixture.run(tmp_path)
    expect_fail(result, "bit 6: 0 of the pair's outputs have loads")
    expect_fail(result, "bit 5: net rev_net_5 reaches the read-data registers of REV bits 6")
    expect_fail(result, "REV cannot be read")


def test_shared_net_fails(tmp_path):
    # bit 6's tie-low on bit 5's net as well as its own: two drivers, and a net shared
    fixture = Fixture()
    fixture.cells["u_cfg_core.u_rev_6.u_tie_lo"]["pins"]["L"] = "rev_net_5"
    fixture.cells["_mux6_"]["pins"]["A"] = "rev_net_5"
    result = fixture.run(tmp_path)
    expect_fail(result, "bits 5, 6 share the net rev_net_5")
    expect_fail(result, "bit 5: net rev_net_5 has the drivers")


def test_swapped_bits_fail(tmp_path):
    # bits 0 and 1 are both 0: swapping their nets keeps the value but not the bits
    fixture = Fixture()
    fixture.cells["_mux0_"]["pins"]["A"] = "rev_net_1"
    fixture.cells["_mux1_"]["pins"]["A"] = "rev_net_0"
    result = fixture.run(tmp_path)
    expect_fail(result, "bit 0: net rev_net_0 does not reach the D pin of u_cfg_core.read_data[8]$_DFF_P_")
    expect_fail(result, "bit 0: net rev_net_0 reaches the read-data registers of REV bits 1")


def test_missing_register_fails(tmp_path):
    fixture = Fixture()
    fixture.cells["u_cfg_core.read_datx[11]$_DFF_P_"] = fixture.cells.pop("u_cfg_core.read_data[11]$_DFF_P_")
    expect_fail(fixture.run(tmp_path), "bit 3: 0 registers u_cfg_core.read_data[11] in the netlist")


def test_two_registers_of_a_bit_fail(tmp_path):
    fixture = Fixture()
    fixture.add("u_cfg_core.read_data_reg[11]", "SDFHx1_ASAP7_75t_L", 50, 5, {"CLK": "cfg_clk", "D": "sel"})
    expect_fail(fixture.run(tmp_path), "bit 3: 2 registers u_cfg_core.read_data[11] in the netlist")


def test_tie_too_far_fails(tmp_path):
    fixture = Fixture()
    fixture.cells["u_cfg_core.u_rev_4.u_tie_lo"]["x"] = 70.0
    expect_fail(fixture.run(tmp_path), "bit 4: u_cfg_core.u_rev_4.u_tie_lo at (70.000 1.000 70.500 1.270) is 29.488 um "
                "from u_cfg_core.read_data[12]$_DFF_P_, bound 5 um")


def test_bound_to_any_register(tmp_path):
    # bit 4's tie-low beside bit 6's register at (60, 2): 29.488 um from its own, 0.73
    # from bit 6's: within the bound of 5 um to any register, not to its own
    fixture = Fixture()
    fixture.cells["u_cfg_core.u_rev_4.u_tie_lo"]["x"] = 60.0
    result = fixture.run(tmp_path, options=["--bound-to", "any"])
    assert result.returncode == 0, result.stdout
    assert "of the nearest read-data register of REV (bound 5 um)" in result.stdout
    expect_fail(fixture.run(tmp_path, options=["--bound-to", "own"]), "bit 4: u_cfg_core.u_rev_4.u_tie_lo at (60.000")
    # beyond the last register (x 70 to 71.242): 10 um from it
    fixture.cells["u_cfg_core.u_rev_4.u_tie_lo"]["x"] = 81.242
    expect_fail(fixture.run(tmp_path, options=["--bound-to", "any"]),
                "bit 4: u_cfg_core.u_rev_4.u_tie_lo at (81.242 1.000 81.742 1.270) is 10.730 um from the nearest read-data register")


def test_def_net_differs_fails(tmp_path):
    fixture = Fixture()
    result = fixture.run(tmp_path, def_edit=lambda text: text.replace("( _mux3_ A )", ""))
    expect_fail(result, "bit 3: the DEF's net rev_net_3 differs from the netlist's rev_net_3")


def test_def_master_differs_fails(tmp_path):
    fixture = Fixture()
    fixture.def_cells = {name: dict(cell) for name, cell in fixture.cells.items()}
    fixture.def_cells["u_cfg_core.u_rev_1.u_tie_hi"]["master"] = "TIELOx1_ASAP7_75t_L"
    fixture.def_cells["u_cfg_core.u_rev_1.u_tie_hi"]["pins"] = {}
    expect_fail(fixture.run(tmp_path), "bit 1: u_cfg_core.u_rev_1.u_tie_hi is TIELOx1_ASAP7_75t_L in the DEF")


def test_tie_missing_from_def_fails(tmp_path):
    fixture = Fixture()
    fixture.def_cells = {name: cell for name, cell in fixture.cells.items() if name != "u_cfg_core.u_rev_0.u_tie_hi"}
    expect_fail(fixture.run(tmp_path), "bit 0: u_cfg_core.u_rev_0.u_tie_hi is not in the DEF")


def test_other_output_not_open_in_def_fails(tmp_path):
    fixture = Fixture()
    result = fixture.run(tmp_path, def_edit=lambda text: text.replace(
        "( _mux2_ B )", "( _mux2_ B ) ( u_cfg_core.u_rev_2.u_tie_hi H )"))
    expect_fail(result, "bit 2: u_cfg_core.u_rev_2.u_tie_hi is not open in the DEF")


# ---------------------------------------------------------------------------------------
# inputs that cannot be judged


def test_cut_netlist_cannot_be_judged(tmp_path):
    result = Fixture().run(tmp_path, netlist_edit=lambda text: text.replace("endmodule\n", ""))
    assert result.returncode == 2, result.stdout
    assert "cannot judge" in result.stdout


def test_unknown_master_cannot_be_judged(tmp_path):
    fixture = Fixture()
    fixture.cells["_mux0_"]["master"] = "AND9x9_ASAP7_75t_L"
    fixture.def_cells = None
    result = fixture.run(tmp_path)
    assert result.returncode == 2, result.stdout
    assert "AND9x9_ASAP7_75t_L of _mux0_ is in no LEF given" in result.stdout


@pytest.mark.parametrize("expect", ["0x100", "ten"])
def test_bad_expected_value_refused(tmp_path, expect):
    result = Fixture().run(tmp_path, expect=expect)
    assert result.returncode == 2
    assert "--expect" in result.stderr
