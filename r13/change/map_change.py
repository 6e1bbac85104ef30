#!/usr/bin/env python3
"""Maps release 1.3's metal-only change onto the spare cells of a base (Architecture
plan, section 9; issue 18, section 2).

The change (r13/change_rtl.patch): STATUS bit 3, XERR, a sticky flag in u_cfg_core,

    xerr_next = rst ? 0 : (xerr & !xerr_clear) | xerr_set
    xerr_set   = pop & (reserved[0] | reserved[1])
    reserved[k] = head_xrd_en[k] & head_xrd_port[k][2] & head_xrd_port[k][1]
    xerr_clear = active & is_status & access_we & hold_wdata[3]

read through bit 3 of u_cfg_core.read_data, whose next value becomes the base's
next value OR (xerr & is_status & !access_we); and REV bit 0 moved from its tie-low to
its tie-high.

The script finds, in the base's netlist, a net for each term the gates need and its
polarity: each term is a function of registers, and a net whose sources all lie among
those registers is evaluated over every combination of their values (r13/change/
netlist_logic.py). It then picks the spare island whose cells lie nearest to the nets
it taps, writes the table of the edit (term, spare instance, pin, net in the base, net
after the edit) that r13/flow/change_edit.tcl applies, and checks the mapped gates
against the change's equations on random values of every register they read.

Run by make (r13/change.mk) as:

    python3 r13/change/map_change.py --kit asap7 \\
        --netlist build/asap7_r13/eco/dsp_core.v --def build/asap7_r13/eco/dsp_core.def \\
        --spares build/asap7_r13/place/spares.txt --rtl build/r13/src/rtl \\
        --lib SLOW.lib [--lib ...] --out build/r13m/asap7/edit/map.tsv

Exits 0 with the table written, 1 where a term has no net, no island holds the cells,
the base's REV bit 0 is not on its tie-low, or the mapped gates differ from the
equations; 2 on an input that cannot be read.
"""
import argparse
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
from netlist_logic import Logic, LogicError  # noqa: E402
from def_file import DefError, read_def  # noqa: E402
from spare_cells import InputError, read_record  # noqa: E402

# prefix of the nets that the edit makes
NEW_NET = "r13m_"
# random patterns of the self-check, as bits of one integer
CHECK_PATTERNS = 4096
CHECK_SEED = 13
# names of the cells that the flow's hold repair inserts (holdNNNN, hold_padNNNN): their
# nets carry delayed copies, mostly on the scan path, which a tap would slow further and
# whose hold margin a tap would move; taken only where no other copy exists
HOLD_PAD = re.compile(r"^hold")
# the REV bit that the change moves, and the pair's cells and output pins by kit
REV_BIT = 0
REV_TIES = {
    "asap7": {"hi": "H", "lo": "L"},
    "ihp": {"hi": "L_HI", "lo": "L_LO"},
}
# fanout limit of a net by kit (IHP's Liberty limits every output to 8): a tapped copy
# must stay within it
FANOUT_LIMIT = {"asap7": None, "ihp": 8}


class MapError(Exception):
    pass


# ---------------------------------------------------------------------------------------
# the bundle layout: bit positions of xrd_en and xrd_port in the input buffers' heads

def bundle_fields(package_path):
    """(name, lsb, width) of each field of bundle_t, from dsp_pkg.sv (most significant
    field first, as the package declares it)."""
    with open(package_path, encoding="utf-8") as handle:
        text = handle.read()
    nregs = re.search(r"localparam\s+int\s+NREGS\s*=\s*(\d+)\s*;", text)
    if not nregs:
        raise MapError(f"{package_path}: no NREGS")
    parameters = {"NREGS": int(nregs.group(1))}
    parameters["RB"] = max(1, math.ceil(math.log2(parameters["NREGS"])))
    struct = re.search(r"typedef\s+struct\s+packed\s*\{(.*?)\}\s*bundle_t\s*;", text, re.S)
    if not struct:
        raise MapError(f"{package_path}: no struct bundle_t")
    fields = []
    for line in struct.group(1).split(";"):
        line = line.strip()
        if not line:
            continue
        match = re.match(r"^logic\s*(?:\[(.+?)\s*:\s*0\])?\s*(\w+)$", line)
        if not match:
            raise MapError(f"{package_path}: cannot read the field '{line}'")
        width = 1
        if match.group(1) is not None:
            expression = match.group(1)
            for name, value in parameters.items():
                expression = re.sub(rf"\b{name}\b", str(value), expression)
            if not re.fullmatch(r"[\d\s+\-*]+", expression):
                raise MapError(f"{package_path}: cannot size the field '{line}'")
            width = eval(expression) + 1  # noqa: S307 - digits and + - * only, checked above
        fields.append((match.group(2), width))
    layout = []
    lsb = sum(width for _, width in fields)
    for name, width in fields:
        lsb -= width
        layout.append((name, lsb, width))
    return layout


def field_bit(layout, name, bit):
    for field, lsb, width in layout:
        if field == name:
            if bit >= width:
                raise MapError(f"field {name} has {width} bits, not bit {bit}")
            return lsb + bit
    raise MapError(f"bundle_t has no field {name}")


def status_address(cfg_core_path):
    """The address that decodes is_status in dsp_cfg_core.sv."""
    with open(cfg_core_path, encoding="utf-8") as handle:
        text = handle.read()
    match = re.search(r"assign\s+is_status\s*=\s*access_addr\s*==\s*12'h([0-9a-fA-F]+)\s*;", text)
    if not match:
        raise MapError(f"{cfg_core_path}: no 'assign is_status = access_addr == 12'h...'")
    return int(match.group(1), 16)


# ---------------------------------------------------------------------------------------
# the terms: functions of the registers' values (bit vectors), by RTL register name

def define_terms(layout, address):
    en = field_bit(layout, "xrd_en", 0)
    port1 = field_bit(layout, "xrd_port", 1)
    port2 = field_bit(layout, "xrd_port", 2)
    addr = [f"u_cfg_core.access_addr[{i}]" for i in range(12)]

    def is_status(v, m):
        result = m
        for i, name in enumerate(addr):
            result &= v[name] if (address >> i) & 1 else (m & ~v[name])
        return result

    def pop(v, m):
        # dsp_control: pair_valid & !freeze, freeze = stall_q | xfreeze
        pair = v["u_buf0.head_valid"] & v["u_buf1.head_valid"]
        done = v["u_control.xrd_use[0]"] | v["u_control.xrd_use[1]"]
        enable = v[f"u_buf0.head[{en}]"] | v[f"u_buf1.head[{en}]"]
        xfreeze = pair & enable & (m & ~done) & (m & ~v["u_control.stall_q"])
        return pair & (m & ~(v["u_control.stall_q"] | xfreeze))

    def register(name):
        return ([name], lambda v, m: v[name])

    terms = {
        "pop": (["u_buf0.head_valid", "u_buf1.head_valid", "u_control.stall_q", "u_control.xrd_use[0]",
                 "u_control.xrd_use[1]", f"u_buf0.head[{en}]", f"u_buf1.head[{en}]"], pop),
        "rst": register("rst"),
        "hold_wdata[3]": register("u_cfg.hold_wdata[3]"),
        "access_we": register("u_cfg_core.access_we"),
        "is_status": (addr, is_status),
        "active & is_status & access_we": (addr + ["u_cfg_core.active", "u_cfg_core.access_we"],
                                           lambda v, m: is_status(v, m) & v["u_cfg_core.active"]
                                           & v["u_cfg_core.access_we"]),
    }
    for k in (0, 1):
        terms[f"head_xrd_en[{k}]"] = register(f"u_buf{k}.head[{en}]")
        terms[f"head_xrd_port[{k}][2]"] = register(f"u_buf{k}.head[{port2}]")
        terms[f"head_xrd_port[{k}][1]"] = register(f"u_buf{k}.head[{port1}]")
        # both upper bits of the port: 6 or 7
        terms[f"head_xrd_port[{k}][2:1]==3"] = (
            [f"u_buf{k}.head[{port2}]", f"u_buf{k}.head[{port1}]"],
            lambda v, m, k=k: v[f"u_buf{k}.head[{port2}]"] & v[f"u_buf{k}.head[{port1}]"])
    bits = {"xrd_en": en, "xrd_port[2]": port2, "xrd_port[1]": port1}
    return terms, bits, is_status, pop


# ---------------------------------------------------------------------------------------
# the gates of the change, per kit: (name of the output net, master, which of the
# island's cells of that master (0 = the first), {pin: input}, output pin). An input is
# ("term", name, polarity): a net of the base carrying the term (1) or its complement
# (0); ("net", name): the output of another gate here; ("tie",): left on its tie-low;
# ("tiehi",): the island's tie-high; ("flop",): the used spare flop's output as it is;
# ("read",): the net on read_data[3]'s data pin in the base. Comments give each gate's
# function. The flop entry is (master, which, data pin, output pin, 1 where the output
# gives the stored value).
#
# ASAP7 (island mix of flow/asap7_r13/spares.plan): every register output is QN, the
# complement, so the head fields' xrd_en and the flop's own value come inverted; the
# netlist holds true copies of xrd_port's bits. Gates are taken so that their inputs lie
# on as few of the island's tie nets as possible (the plan's ties feed them in the
# record's order): the inverters and AO32 (tie 0), AO221 and the first AO21 (tie 1),
# the second AO21 and the first AO22 (tie 2), NOR2 and NAND2 (tie 5, which also ties
# the first flop's data pin).
TEMPLATES = {
    "asap7": {
        # the island's second spare flop: the first's data pin hangs on its tie net by a
        # branch that the base routed through M5, a held mask, which moving the pin would
        # take away (route_change.tcl refuses it: run r13m-asap7-1, spare_c3r3_tie5_net)
        "flop": ("SDFHx1_ASAP7_75t_L", 1, "D", "QN", 0),
        "gates": [
            # en1 = head_xrd_en[1], from its complement
            ("r13m_xerr_en1", "INVx1_ASAP7_75t_L", 0, {"A": ("term", "head_xrd_en[1]", 0)}, "Y"),
            # xerr, from the spare flop's QN
            ("r13m_xerr_q", "INVx1_ASAP7_75t_L", 1, {"A": ("flop",)}, "Y"),
            # en & port[2] of bundle 0 = !(!en | !port[2])
            ("r13m_xerr_hit0", "NOR2x1_ASAP7_75t_L", 0,
             {"A": ("term", "head_xrd_en[0]", 0), "B": ("term", "head_xrd_port[0][2]", 0)}, "Y"),
            # en & port[2] of bundle 1
            ("r13m_xerr_hit1", "AO21x1_ASAP7_75t_L", 0,
             {"A1": ("net", "r13m_xerr_en1"), "A2": ("term", "head_xrd_port[1][2]", 1), "B": ("tie",)}, "Y"),
            # reserved[0] | reserved[1], with port[1] of each
            ("r13m_xerr_reserved", "AO221x1_ASAP7_75t_L", 0,
             {"A1": ("net", "r13m_xerr_hit0"), "A2": ("term", "head_xrd_port[0][1]", 1),
              "B1": ("net", "r13m_xerr_hit1"), "B2": ("term", "head_xrd_port[1][1]", 1), "C": ("tie",)}, "Y"),
            # !xerr_clear = !(active & is_status & access_we & hold_wdata[3])
            ("r13m_xerr_keep", "NAND2x1_ASAP7_75t_L", 0,
             {"A": ("term", "active & is_status & access_we", 1), "B": ("term", "hold_wdata[3]", 1)}, "Y"),
            # set | xerr & !clear
            ("r13m_xerr_next", "AO22x1_ASAP7_75t_L", 0,
             {"A1": ("term", "pop", 1), "A2": ("net", "r13m_xerr_reserved"),
              "B1": ("net", "r13m_xerr_q"), "B2": ("net", "r13m_xerr_keep")}, "Y"),
            # the synchronous reset: !rst & next
            ("r13m_xerr_d", "AO21x1_ASAP7_75t_L", 1,
             {"A1": ("term", "rst", 0), "A2": ("net", "r13m_xerr_next"), "B": ("tie",)}, "Y"),
            # read_data[3]'s next value: the base's | xerr & is_status & !access_we
            ("r13m_read_data3_d", "AO32x1_ASAP7_75t_L", 0,
             {"A1": ("net", "r13m_xerr_q"), "A2": ("term", "is_status", 1), "A3": ("term", "access_we", 0),
              "B1": ("read",), "B2": ("read",)}, "Y"),
        ],
        # the flop's data pin and read_data[3]'s data pin take these nets
        "flop_data": "r13m_xerr_d",
        "read_data": "r13m_read_data3_d",
        # the taps of read_data[3] weigh twice in the choice of island
        "read_weight": 2,
    },
    # IHP (island mix of flow/ihp_r13/spares.plan): inverting gates and a mux, the
    # registers' Q true. A head register at the Liberty's fanout limit of 8 is tapped
    # through a copy of it (a repair buffer's output) within the limit; on the placed
    # base, u_buf1.head[103] (xrd_port[1] of bundle 1) had no such copy, and the table
    # then tapped the base's NAND of bundle 1's xrd_port[2] and [1], which the routed
    # base no longer has. Bundle 1's NAND of its port bits is the island's OAI21 with
    # one OR input tied low. The tie-high of the island (which ties the spare flops'
    # resets) gives the mux's constant 1; an XNOR with one input on its tie-low is the
    # third inverter.
    "ihp": {
        "flop": ("sg13g2_sdfrbpq_1", 0, "D", "Q", 1),
        "gates": [
            # !(en & port[2]) of bundle 0
            ("r13m_xerr_hit0_n", "sg13g2_nand2_1", 0,
             {"A": ("term", "head_xrd_en[0]", 1), "B": ("term", "head_xrd_port[0][2]", 1)}, "Y"),
            # en & port[2] of bundle 0
            ("r13m_xerr_hit0", "sg13g2_inv_1", 0, {"A": ("net", "r13m_xerr_hit0_n")}, "Y"),
            # port[2] & port[1] of bundle 1: the mux with its 0 input on the tie-low (the
            # island's two NAND2s serve bundle 0 and the clear)
            ("r13m_xerr_port1", "sg13g2_mux2_1", 0,
             {"S": ("term", "head_xrd_port[1][2]", 1), "A0": ("tie",), "A1": ("term", "head_xrd_port[1][1]", 1)}, "X"),
            # !(reserved[0] | reserved[1])
            ("r13m_xerr_reserved_n", "sg13g2_a221oi_1", 0,
             {"A1": ("net", "r13m_xerr_hit0"), "A2": ("term", "head_xrd_port[0][1]", 1),
              "B1": ("term", "head_xrd_en[1]", 1), "B2": ("net", "r13m_xerr_port1"), "C1": ("tie",)}, "Y"),
            # reserved[0] | reserved[1]: XNOR with 0
            ("r13m_xerr_reserved", "sg13g2_xnor2_1", 0,
             {"A": ("net", "r13m_xerr_reserved_n"), "B": ("tie",)}, "Y"),
            # !xerr_clear
            ("r13m_xerr_keep", "sg13g2_nand2_1", 1,
             {"A": ("term", "active & is_status & access_we", 1), "B": ("term", "hold_wdata[3]", 1)}, "Y"),
            # !(set | xerr & !clear)
            ("r13m_xerr_next_n", "sg13g2_a22oi_1", 0,
             {"A1": ("term", "pop", 1), "A2": ("net", "r13m_xerr_reserved"),
              "B1": ("flop",), "B2": ("net", "r13m_xerr_keep")}, "Y"),
            # the synchronous reset: !(rst | !next)
            ("r13m_xerr_d", "sg13g2_nor2_1", 0,
             {"A": ("term", "rst", 1), "B": ("net", "r13m_xerr_next_n")}, "Y"),
            # !(xerr & is_status)
            ("r13m_xerr_read_n", "sg13g2_a21oi_1", 0,
             {"A1": ("flop",), "A2": ("term", "is_status", 1), "B1": ("tie",)}, "Y"),
            # read_data[3]'s next value comes from the base's OAI21 on its data pin, Y = !((A1
            # | A2) & B1), whose B1 is the base's A21OI, Y = !((A1 & A2) | B1), the register
            # file's read arriving on the A21OI's A1 and the OAI21's A2. The change ORs its
            # read term into the A21OI's B1: B1' = B1 | xerr & is_status & !access_we, so
            # that the A21OI's output is held low and the OAI21's high where XERR reads,
            # and both read paths keep their gates (run r13m-ihp-1 put a mux on the data
            # pin: -6 ps; r13m-ihp-2 an inverter and an OAI21 there: -126 ps; r13m-ihp-3
            # the term on the OAI21's B1, one gate on the second read path: +0.37 ps)
            ("r13m_read_b1_n", "sg13g2_inv_1", 1, {"A": ("read",)}, "Y"),
            ("r13m_read_data3_d", "sg13g2_o21ai_1", 0,
             {"A1": ("net", "r13m_xerr_read_n"), "A2": ("term", "access_we", 1), "B1": ("net", "r13m_read_b1_n")}, "Y"),
        ],
        "flop_data": "r13m_xerr_d",
        "read_data": "r13m_read_data3_d",
        # the change's read term goes onto the input reached by walking back from
        # read_data[3]'s data pin through these (pin, master) levels
        "read_at": [("B1", "sg13g2_o21ai_1"), ("B1", "sg13g2_a21oi_1")],
        # a term that a repair buffer copies is tapped at the copy: in run r13m-ihp-4 the
        # tap on u_buf1.head[105]'s own output (xrd_en of bundle 1, 101 um of new wire)
        # took the register-file clock gates' enable path from the base's +316 ps to +218 ps
        "prefer_copies": True,
        # the taps of read_data[3] weigh ten times in the choice of island: its data path
        # from the register file's read mux is the change's one path near the clock (run
        # r13m-ihp-1: -6 ps with the island 108 um from the register)
        "read_weight": 10,
    },
}


# ---------------------------------------------------------------------------------------

class Base:
    """The base's netlist logic, places (um) and spare record."""

    def __init__(self, kit, netlist, def_path, spares, libs):
        self.kit = kit
        self.logic = Logic(kit, netlist, libs)
        design = read_def(def_path)
        units = design["units"]
        self.places = {}
        for component in design["components"]:
            if component["place"] is not None:
                x, y, _ = component["place"]
                self.places[component["name"]] = (x / units, y / units)
        self.islands, self.cells = read_record(spares)

    def place(self, instance):
        if instance not in self.places:
            raise MapError(f"{instance} is not placed in the DEF")
        return self.places[instance]

    def net_pins(self, net):
        pins = []
        if net in self.logic.driver:
            pins.append(self.logic.driver[net])
        pins.extend(self.logic.loads.get(net, []))
        return pins

    def distance_to_net(self, net, point):
        """Manhattan distance (um) from a point to the nearest cell on the net."""
        best = None
        for instance, _ in self.net_pins(net):
            if instance not in self.places:
                continue
            x, y = self.places[instance]
            distance = abs(x - point[0]) + abs(y - point[1])
            if best is None or distance < best:
                best = distance
        if best is None:
            raise MapError(f"net {net} has no placed cell")
        return best


def island_centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def island_cells(base, island, master, role):
    """The island's cells of a master and role, in the record's order."""
    return [name for name, cell in base.cells.items()
            if cell["island"] == island and cell["master"] == master and cell["role"] == role]


def island_tie_high(base, island):
    """The output net of the island's tie-high, within the kit's fanout limit."""
    highs = [name for name, cell in base.cells.items() if cell["island"] == island and cell["role"] == "tiehi"]
    if len(highs) != 1:
        raise MapError(f"island {island} holds {len(highs)} tie-high cells, the change needs one")
    pins = base.logic.instances[highs[0]]["pins"]
    if len(pins) != 1:
        raise MapError(f"{highs[0]} has {len(pins)} connected pins")
    net = next(iter(pins.values()))
    limit = FANOUT_LIMIT[base.kit]
    if limit is not None and len(base.logic.loads.get(net, [])) + 1 > limit:
        raise MapError(f"{highs[0]}'s net {net} is at the fanout limit")
    return net


def tie_net_of(base, instance, pin):
    net = base.logic.instances.get(instance, {"pins": {}})["pins"].get(pin)
    if net is None:
        raise MapError(f"{instance} pin {pin} has no net in the base")
    driver = base.logic.driver.get(net)
    if driver is None or base.cells.get(driver[0], {}).get("role") not in ("tie", "tiehi"):
        raise MapError(f"{instance} pin {pin} is on {net}, not on a spare tie: the cell is in use")
    return net


def candidates(base, terms, name, polarity):
    """The base's nets that carry a term (polarity 1) or its complement (0)."""
    registers_rtl, function = terms[name]
    instances = [base.logic.register(register) for register in registers_rtl]
    renamed = {instance: rtl for instance, rtl in zip(instances, registers_rtl)}

    def target(values, mask):
        return function({renamed[instance]: bits for instance, bits in values.items()}, mask)

    found = [net for net, sense in base.logic.matching_nets(instances, target) if sense == polarity]
    if not found:
        raise MapError(f"no net of the base carries {'' if polarity else '!'}({name})")
    return found


def choose_copy(base, nets, point, prefer_copies=False):
    """The copy to tap: not a hold pad's where another exists, within the kit's fanout
    limit, nearest to the point; with prefer_copies, a repair buffer's copy before a
    register's own output, whose first gates lie on the base's paths from the register."""
    limit = FANOUT_LIMIT[base.kit]
    usable = []
    for net in nets:
        driver = base.logic.driver.get(net)
        pad = driver is not None and HOLD_PAD.match(driver[0]) is not None
        register = prefer_copies and net in base.logic.register_of_net
        loads = len(base.logic.loads.get(net, []))
        if limit is not None and loads + 1 > limit:
            continue
        usable.append((pad, register, base.distance_to_net(net, point), net))
    if not usable:
        raise MapError(f"every copy of {', '.join(nets)} is at the fanout limit")
    usable.sort()
    return usable[0][3], usable[0][2]


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", required=True, choices=sorted(REV_TIES))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True, help="the placement stage's spares.txt")
    parser.add_argument("--rtl", required=True, help="the base's RTL folder (dsp_pkg.sv, dsp_cfg_core.sv)")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files of the kit's cells")
    parser.add_argument("--island", help="take this island, whatever the ranking")
    parser.add_argument("--fault", metavar="INSTANCE:PIN:NET",
                        help="put NET on one gate input before the self-check (the check's own test: "
                             "it must then fail)")
    parser.add_argument("--out", required=True, help="the table to write (TSV)")
    options = parser.parse_args(arguments)

    if options.kit not in TEMPLATES:
        print(f"map_change: no gate template for {options.kit} yet", file=sys.stderr)
        return 1
    template = TEMPLATES[options.kit]
    try:
        layout = bundle_fields(os.path.join(options.rtl, "dsp_pkg.sv"))
        address = status_address(os.path.join(options.rtl, "dsp_cfg_core.sv"))
        terms, bits, is_status, pop = define_terms(layout, address)
        base = Base(options.kit, options.netlist, options.def_path, options.spares, options.lib)
    except (OSError, MapError, LogicError, DefError, InputError) as error:
        print(f"map_change: {error}", file=sys.stderr)
        return 2

    try:
        table, summary = build_table(base, template, terms, bits, options)
        if options.fault:
            table = inject_fault(table, options.fault)
        check_table(base, template, terms, table, is_status, pop, bits)
    except (MapError, LogicError) as error:
        print(f"map_change: {error}", file=sys.stderr)
        return 1
    write_table(options, table, summary)
    print(f"map_change: {len(table)} rows written to {options.out}; island {summary['island']}, "
          f"{summary['taps']} nets tapped, {summary['new']} new nets, {summary['ties']} tie nets left by pins")
    return 0


def gate_inputs(template):
    """(gate index, pin, input) of every gate input."""
    for index, (_, _, _, pins, _) in enumerate(template["gates"]):
        for pin, source in pins.items():
            yield index, pin, source


def build_table(base, template, terms, bits, options):
    # each term's copies, by the polarity the gates want
    wanted = {}
    for _, _, source in gate_inputs(template):
        if source[0] == "term":
            key = (source[1], source[2])
            if key not in wanted:
                wanted[key] = candidates(base, terms, source[1], source[2])

    # the base's read_data[3] register and the net on its data pin
    read_register = base.logic.register("u_cfg_core.read_data[3]")
    read_net = base.logic.instances[read_register]["pins"].get("D")
    if read_net is None:
        raise MapError(f"{read_register} has no data net")
    # where the change's read term goes: read_data[3]'s data pin, or an input of the gate
    # that drives it (template "read_at")
    read_target = (read_register, "D")
    # each level: the gate driving the net reached so far must be of the level's master,
    # and the walk goes on through the level's input pin
    for read_pin, read_master in template.get("read_at", []):
        driver = base.logic.driver.get(read_net)
        if driver is None:
            raise MapError(f"net {read_net} on read_data[3]'s data path has no driver")
        driver_cell = base.logic.instances[driver[0]]["cell"]
        if driver_cell != read_master:
            raise MapError(f"net {read_net} on read_data[3]'s data path is driven by {driver[0]} "
                           f"({driver_cell}), not by a {read_master}")
        read_target = (driver[0], read_pin)
        read_net = base.logic.instances[driver[0]]["pins"].get(read_pin)
        if read_net is None:
            raise MapError(f"{driver[0]} has no net on {read_pin}")

    # islands that hold the template's cells, ranked by the length of the taps from the
    # island's centre to the nearest cell of each chosen copy, and of its output to
    # read_data[3]
    needed = {}
    for _, master, which, _, _ in template["gates"]:
        needed[master] = max(needed.get(master, 0), which + 1)
    flop_master, flop_which, _, _, _ = template["flop"]
    ranking = []
    for island, box in base.islands.items():
        if any(len(island_cells(base, island, master, "gate")) < count for master, count in needed.items()):
            continue
        if len(island_cells(base, island, flop_master, "flop")) <= flop_which:
            continue
        centre = island_centre(box)
        length = 0.0
        for nets in wanted.values():
            length += choose_copy(base, nets, centre, template.get("prefer_copies", False))[1]
        length += base.distance_to_net(read_net, centre) * template["read_weight"]
        ranking.append((length, island))
    if not ranking:
        raise MapError("no island holds the template's cells")
    ranking.sort()
    island = options.island or ranking[0][1]
    if island not in base.islands:
        raise MapError(f"no island {island}")

    # the island's cells for each gate, and the flop
    gate_cells = []
    for name, master, which, pins, out_pin in template["gates"]:
        cells = island_cells(base, island, master, "gate")
        if len(cells) <= which:
            raise MapError(f"island {island} holds {len(cells)} {master}, the change needs {which + 1}")
        gate_cells.append(cells[which])
    flop = island_cells(base, island, flop_master, "flop")[flop_which]
    _, _, flop_data_pin, flop_output_pin, _ = template["flop"]
    flop_output = base.logic.instances[flop]["pins"].get(flop_output_pin)
    if flop_output is None:
        raise MapError(f"{flop} has no net on {flop_output_pin}: it is not on the scan chain")

    rows = []
    taps = set()
    tie_nets = set()
    for index, (net_name, master, which, pins, out_pin) in enumerate(template["gates"]):
        instance = gate_cells[index]
        point = base.place(instance)
        for pin, source in pins.items():
            base_net = tie_net_of(base, instance, pin)
            kind = source[0]
            distance = "-"
            if kind == "term":
                net, length = choose_copy(base, wanted[(source[1], source[2])], point, template.get("prefer_copies", False))
                term = source[1] if source[2] else f"!({source[1]})"
                rtl = term_rtl(source[1], bits)
                distance = f"{length:.1f}"
                taps.add(net)
            elif kind == "net":
                net = source[1]
                term = net
                rtl = "gate output of this change"
            elif kind == "tie":
                net = base_net
                term = "0 (tie-low kept)"
                rtl = "-"
            elif kind == "tiehi":
                net = island_tie_high(base, island)
                taps.add(net)
                term = "1 (the island's tie-high)"
                rtl = "-"
                distance = f"{base.distance_to_net(net, point):.1f}"
            elif kind == "flop":
                net = flop_output
                term = "xerr" if template["flop"][4] else "!xerr"
                rtl = f"u_cfg_core.xerr, the spare flop {flop} {flop_output_pin} (on the scan chain)"
                distance = f"{base.distance_to_net(net, point):.1f}"
                taps.add(net)
            elif kind == "read":
                net = read_net
                term = "read_data[3] next value of the base" if read_target[1] == "D" else \
                    f"{read_target[0]} {read_target[1]} of the base"
                rtl = f"the net on {read_target[0]} {read_target[1]} in the base"
                distance = f"{base.distance_to_net(net, point):.1f}"
                taps.add(net)
            else:
                raise MapError(f"unknown input kind {kind}")
            if net != base_net:
                tie_nets.add(base_net)
            rows.append((term, rtl, instance, pin, base_net, net, distance, master))
        out_net = base.logic.instances[instance]["pins"].get(out_pin)
        if out_net is not None and base.logic.loads.get(out_net):
            raise MapError(f"{instance} {out_pin} drives {out_net}: the gate is in use")
        rows.append((net_name, "this gate's output", instance, out_pin, out_net or "-", net_name, "-", master))

    # the flop's data pin, and its output kept on the chain
    flop_base = tie_net_of(base, flop, flop_data_pin)
    tie_nets.add(flop_base)
    rows.append(("xerr_next", "(xerr & !xerr_clear | xerr_set), 0 under rst", flop, flop_data_pin,
                 flop_base, template["flop_data"], "0.0", flop_master))
    sense = "xerr" if template["flop"][4] else "!xerr"
    rows.append((sense, f"u_cfg_core.xerr ({sense}), kept on the scan chain", flop, flop_output_pin,
                 flop_output, flop_output, "-", flop_master))
    # read_data[3]'s data pin, or the input of its driver that the template names
    reader = base.place(read_target[0])
    spare_point = base.place(gate_cells[-1])
    function = "base's | xerr & is_status & !access_we" if read_target[1] == "D" else \
        "the template's read term on this input, so that read_data[3]'s next is base's | xerr & is_status & !access_we"
    rows.append(("read_data[3] next", function, read_target[0], read_target[1], read_net,
                 template["read_data"], f"{abs(reader[0] - spare_point[0]) + abs(reader[1] - spare_point[1]):.1f}",
                 base.logic.instances[read_target[0]]["cell"]))

    # REV bit 0: tie-high onto the bit's net, tie-low onto the tie-high's former net
    ties = REV_TIES[base.kit]
    high = f"u_cfg_core.u_rev_{REV_BIT}.u_tie_hi"
    low = f"u_cfg_core.u_rev_{REV_BIT}.u_tie_lo"
    for name in (high, low):
        if name not in base.logic.instances:
            raise MapError(f"no cell {name} in the base")
    high_net = base.logic.instances[high]["pins"].get(ties["hi"])
    low_net = base.logic.instances[low]["pins"].get(ties["lo"])
    if low_net is None or not base.logic.loads.get(low_net):
        raise MapError(f"REV bit {REV_BIT}: the tie-low drives no load: the base's bit is not 0 from its tie-low")
    if high_net is None:
        raise MapError(f"REV bit {REV_BIT}: the tie-high's output has no net to trade")
    if base.logic.loads.get(high_net):
        raise MapError(f"REV bit {REV_BIT}: the tie-high already drives a load")
    rows.append((f"rev[{REV_BIT}]", "REV bit 0 = 1 (REV 0x11)", high, ties["hi"], high_net, low_net, "0.2",
                 base.logic.instances[high]["cell"]))
    rows.append((f"rev[{REV_BIT}] tie-low, open", "the tie-low's output on the tie-high's former net",
                 low, ties["lo"], low_net, high_net, "-", base.logic.instances[low]["cell"]))

    summary = {
        "island": island,
        "ranking": ranking[:6],
        "read_weight": template["read_weight"],
        "taps": len(taps),
        "tap_nets": sorted(taps),
        "new": len(template["gates"]),
        "ties": len(tie_nets),
        "tie_nets": sorted(tie_nets),
        "rev_nets": [low_net, high_net],
        "forced": options.island is not None,
        "bits": bits,
    }
    return rows, summary


def inject_fault(rows, fault):
    """The table with one input's net replaced, for the self-check's own test."""
    parts = fault.split(":")
    if len(parts) != 3:
        raise MapError(f"--fault takes INSTANCE:PIN:NET, not {fault}")
    instance, pin, net = parts
    changed = []
    hits = 0
    for row in rows:
        if row[2] == instance and row[3] == pin:
            row = row[:5] + (net,) + row[6:]
            hits += 1
        changed.append(row)
    if hits != 1:
        raise MapError(f"--fault: {hits} rows for {instance} {pin}")
    return changed


def term_rtl(name, bits):
    match = re.fullmatch(r"head_xrd_port\[(\d)\]\[2:1\]==3", name)
    if match:
        return (f"u_buf{match.group(1)}.head[{bits['xrd_port[2]']}] & u_buf{match.group(1)}.head"
                f"[{bits['xrd_port[1]']}] (xrd_port 6 or 7)")
    match = re.match(r"head_xrd_(en|port)\[(\d)\](?:\[(\d)\])?", name)
    if match:
        field = "xrd_en" if match.group(1) == "en" else f"xrd_port[{match.group(3)}]"
        return f"u_buf{match.group(2)}.head[{bits[field]}] ({field})"
    return {
        "pop": "u_control pop = pair_valid & !freeze",
        "rst": "rst (retimed reset register)",
        "hold_wdata[3]": "u_cfg.hold_wdata[3]",
        "access_we": "u_cfg_core.access_we",
        "is_status": "u_cfg_core is_status",
        "active & is_status & access_we": "u_cfg_core active & is_status & access_we",
    }.get(name, name)


# ---------------------------------------------------------------------------------------
# self-check: the mapped gates against the change's equations on random register values

def check_table(base, template, terms, rows, is_status, pop, bits):
    logic = base.logic
    generator = random.Random(CHECK_SEED)
    mask = (1 << CHECK_PATTERNS) - 1
    values = {}

    def free(net):
        return generator.getrandbits(CHECK_PATTERNS)

    # the RTL registers' values: each register's output net is a source; its value is
    # the net's value or its complement
    def register_value(rtl_name):
        instance = logic.register(rtl_name)
        net, true_sense = logic.register_output[instance]
        bits_now = logic.evaluate(net, values, mask, {}, free)
        return bits_now if true_sense else (mask & ~bits_now)

    rtl = {}
    for name in set(sum((registers for registers, _ in terms.values()), [])):
        rtl[name] = register_value(name)
    xerr = generator.getrandbits(CHECK_PATTERNS)

    # the nets the gates read, then the gates in order
    by_instance = {}
    for term, _, instance, pin, base_net, net, _, master in rows:
        by_instance.setdefault(instance, {})[pin] = net
    nets = {}
    flop = None
    for name in by_instance:
        if base.cells.get(name, {}).get("role") == "flop":
            flop = name
    flop_output_pin = template["flop"][3]
    flop_net = by_instance[flop][flop_output_pin]
    cache = {}
    for net_name, master, _, pins, out_pin in template["gates"]:
        instance = next(i for i, p in by_instance.items() if p.get(out_pin) == net_name)
        inputs = {}
        for pin in pins:
            net = by_instance[instance][pin]
            if net in nets:
                inputs[pin] = nets[net]
            elif net == flop_net:
                # the flop's QN: the complement of the stored xerr on ASAP7
                inputs[pin] = xerr if template["flop"][4] else (mask & ~xerr)
            elif base.cells.get(logic.driver.get(net, ("", ""))[0], {}).get("role") == "tie":
                inputs[pin] = 0
            elif base.cells.get(logic.driver.get(net, ("", ""))[0], {}).get("role") == "tiehi":
                inputs[pin] = mask
            else:
                inputs[pin] = logic.evaluate(net, values, mask, cache, free)
        nets[net_name] = logic.cell_output(master, out_pin, inputs, mask)

    en = bits["xrd_en"]
    reserved = 0
    for k in (0, 1):
        reserved |= (rtl[f"u_buf{k}.head[{en}]"] & rtl[f"u_buf{k}.head[{bits['xrd_port[2]']}]"]
                     & rtl[f"u_buf{k}.head[{bits['xrd_port[1]']}]"])
    status = is_status(rtl, mask)
    clear = rtl["u_cfg_core.active"] & status & rtl["u_cfg_core.access_we"] & rtl["u_cfg.hold_wdata[3]"]
    expected = (mask & ~rtl["rst"]) & ((xerr & (mask & ~clear)) | (pop(rtl, mask) & reserved))
    got = nets[template["flop_data"]]
    if got != expected:
        raise MapError(f"self-check: the flop's data differs from xerr_next in "
                       f"{bin(got ^ expected).count('1')} of {CHECK_PATTERNS} patterns")
    read_register = logic.register("u_cfg_core.read_data[3]")
    data_net = logic.instances[read_register]["pins"]["D"]
    old = logic.evaluate(data_net, values, mask, cache, free)
    expected = old | (xerr & status & (mask & ~rtl["u_cfg_core.access_we"]))
    got = nets[template["read_data"]]
    # the gates of the read_at walk, from the data pin back, each with its other inputs
    # as in the base and the walk's input on the net below it: the first one's output
    # is read_data[3]'s next value
    chain = []
    net = data_net
    for read_pin, _ in template.get("read_at", []):
        driver, driver_pin = logic.driver[net]
        chain.append((driver, driver_pin, read_pin))
        net = logic.instances[driver]["pins"][read_pin]
    for driver, driver_pin, read_pin in reversed(chain):
        inputs = {}
        for pin, pin_net in logic.instances[driver]["pins"].items():
            if pin == driver_pin:
                continue
            inputs[pin] = got if pin == read_pin else logic.evaluate(pin_net, values, mask, cache, free)
        got = logic.cell_output(logic.instances[driver]["cell"], driver_pin, inputs, mask)
    if got != expected:
        raise MapError(f"self-check: read_data[3]'s data differs in {bin(got ^ expected).count('1')} "
                       f"of {CHECK_PATTERNS} patterns")
    # the set must have been seen both ways, or the check says nothing about it
    set_term = pop(rtl, mask) & reserved
    if set_term in (0, mask):
        raise MapError("self-check: the random values never (or always) set XERR")


def write_table(options, rows, summary):
    with open(options.out, "w", encoding="utf-8") as handle:
        handle.write(f"# generated by r13/change/map_change.py from {options.netlist}, {options.def_path} and "
                     f"{options.spares}; do not edit\n")
        handle.write(f"# kit {options.kit}; bundle bits: xrd_en {summary['bits']['xrd_en']}, xrd_port[2] "
                     f"{summary['bits']['xrd_port[2]']}, xrd_port[1] {summary['bits']['xrd_port[1]']}\n")
        reason = "given on the command line" if summary["forced"] else "the shortest taps"
        handle.write(f"# island {summary['island']} ({reason}); islands by the length of the taps from the island's "
                     f"centre to each tapped net's nearest cell, read_data[3] counted {summary['read_weight']} times (um): "
                     + ", ".join(f"{island} {length:.1f}" for length, island in summary["ranking"]) + "\n")
        handle.write(f"# nets tapped ({summary['taps']}): {' '.join(summary['tap_nets'])}\n")
        handle.write(f"# tie nets that lose pins ({summary['ties']}): {' '.join(summary['tie_nets'])}\n")
        handle.write(f"# REV bit {REV_BIT} nets: {' '.join(summary['rev_nets'])}; new nets: {summary['new']}\n")
        handle.write("# term\trtl\tinstance\tpin\tbase_net\tnet\tdistance_um\tmaster\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
