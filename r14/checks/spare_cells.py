#!/usr/bin/env python3
"""Spare cells of a placed or routed release 1.4 level, with the island's clock gate.

A copy of release 1.3's checks/spare_cells.py (Architecture plan, section 9), changed for
release 1.4's addition to the island mix (Architecture plan, section 10, means for the
frozen cycles): where the plan lists a clock gate per island (role clockgate, with the
gate's own tie pair, roles gatelo and gatehi), the island's two spare flops are clocked
through that gate, and the check judges the gate and its pair as below. A plan without
those roles is judged as release 1.3's check judges it. What changed from the copy: the
roles clockgate, gatelo and gatehi (plan, record, names, mix); the spare flops' clock,
traced to the island's gate where there is one; the check of the gate and its pair
(check_island_gates); the gate pair's dont_touch flags; the summary's gate line.

The island gate (plan roles clockgate, gatelo, gatehi; one of each per island, or none):
- its clock input CLK traced back through buffers and inverters (an even count, no
  other clock gate) to the port clk, so that the gate is a sink of the clk tree;
- its test enable SCE traced back the same way to the port scan_en, so that the gate is
  open in shift and the chains shift through the spare flops;
- its enable GATE on a net whose one driver is the output of the island's gatelo tie,
  with no other pin on that net (so that the gate is closed in function, and a metal
  change alone opens it by moving GATE to the pair's tie-high); or, where the plan names
  a net with 'gate_enable' (the level's plan: rst, since sign-off leaves flops behind a
  tie-closed gate untimed), GATE traced back through buffers and an even count of
  inverters to that net, and the gatelo tie's output open as well;
- the island's gatehi tie output open (no net, or a net with no other pin);
- its output GCLK on a net with exactly the clock pins of the island's two spare flops
  and nothing else (no buffer, no other sink);
- the gatelo and gatehi ties dont_touch (tie repair neither merges nor moves them).

Reads the kit's spare plan (flow/ihp_lp/spares.plan), the flow's record of the
islands and cells it inserted (build/ihp_lp/place/spares.txt), the layout's DEF, the
kit's cell LEFs (cell sizes, pin directions) and a dump of each spare instance's
dont_touch flag from the layout database (r13/checks/dont_touch_dump.tcl; a DEF carries
no such flag). It checks:

- the record against the plan: every island named c<col>r<row>, its box's lower-left
  corner nearer its own grid point (origin + col * pitch, row * pitch) than any other
  (the flow snaps islands to rows and sites, and moves one out of a fence along its
  row), its box island_rows rows high and at most island_width wide where the plan
  gives them, its cells named spare_<island>_<role><k> (tie-high cells, role tiehi, as
  tie<k>), its mix of (role, master) equal to the plan's;
- the DEF against the record: every recorded cell present and placed with its recorded
  master, and no other spare_* cell; an island is whole when each of its cells is;
- each spare cell's placement box inside its island's box, and outside every region of
  the DEF (the pass-through's fences); each island's box outside them too;
- every register that is not a spare (each cell whose master is a flop or latch of the
  kit, by the masters' name patterns of checks/kit_cells.py; clock gates are not counted)
  within the plan's reach of a whole island: Manhattan distance between the register's
  placement box and the island's box;
- ties: every input pin of each spare gate and the D pin of each spare flop on a net
  whose one driver is the output of a tie cell (tie or tiehi) of the same island, each
  spare tie driving at most the plan's tie_fanout loads, all of them spare gate inputs
  or spare flop inputs other than clock, scan enable and scan input, of its island;
- spare gate outputs open (no net, or a net with no other pin); diode pins open;
- spare gates dont_touch, spare flops not (and the island gate's tie pair dont_touch);
- each spare flop's clock traced back through buffers and inverters (the kit's masters
  by pattern, an even count of inverters, no clock gate) to the port clk: that is how a
  net is judged to be of the clk tree; on an island with a gate, the flop's clock net
  driven by the gate's GCLK alone, and the gate's CLK traced so instead (above); its
  scan enable traced the same way to the port
  scan_en; its scan input driven, through buffers and inverters, by another scan flop's
  output or a scan_in port, and one of its outputs reaching, the same way, another scan
  flop's scan input or a scan_out port; its other inputs (reset on IHP) driven.

Run as:
  r14/checks/spare_cells.py --kit ihp --plan flow/ihp_lp/spares.plan \
      --record build/ihp_lp/place/spares.txt --def build/ihp_lp/eco/dsp_core.def \
      --dont-touch DUMP --lef TECH.lef --lef CELLS.lef [--lef ...]
Exits 0 with a summary table, 1 with the failing items named, 2 on an input that cannot
be read or judged.
"""
import argparse
import os
import re
import sys
from collections import Counter

# the project's check modules (checks/), which this copy reads as the original does
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))

import def_file
from def_file import DefError
from kit_cells import KITS, kind_of, repeater_output_pin
from lef_sizes import LefError, read_sizes

# roles of the plan and the record: tie cells are tie-low ('tie') or tie-high ('tiehi',
# which the flow uses for the IHP flops' resets); both are named spare_<island>_tie<k>.
# Release 1.4 adds the island's clock gate ('clockgate') and its own tie pair ('gatelo',
# whose output is the gate's enable, and 'gatehi', left open for a metal change), named
# spare_<island>_clockgate<k>, _gatelo<k> and _gatehi<k> (r14/flow/spares.tcl)
ROLES = ("gate", "flop", "tie", "tiehi", "diode", "clockgate", "gatelo", "gatehi")
TIE_ROLES = ("tie", "tiehi")
GATE_ROLES = ("clockgate", "gatelo", "gatehi")
NAME_OF_ROLE = {"gate": "gate", "flop": "flop", "tie": "tie", "tiehi": "tie", "diode": "diode",
                "clockgate": "clockgate", "gatelo": "gatelo", "gatehi": "gatehi"}
# the island gate's pins (the kit's clock gate sg13g2_slgcp_1; kit_cells gives CLK, GCLK)
GATE_ENABLE_PIN = "GATE"
GATE_TEST_PIN = "SCE"
CORE_CLOCK = "clk"
SCAN_ENABLE = "scan_en"
DATA_PIN = "D"
# longest repeater chain followed back from a pin before the trace gives up
TRACE_STEPS = 200
# faults listed in full up to this count per kind, then counted
LISTED = 20
ISLAND_NAME = re.compile(r"^c(\d+)r(\d+)$")


class InputError(Exception):
    pass


# ---------------------------------------------------------------------------------------
# plan and record


def words_of(path):
    """Lines of whitespace-separated words, '#' to the end of a line left out."""
    with open(path, encoding="utf-8", errors="strict") as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split("#", 1)[0].split()
            if words:
                yield number, words


def to_number(word, where):
    try:
        return float(word)
    except ValueError:
        raise InputError(f"{where}: '{word}' is not a number") from None


def to_count(word, where):
    if not word.isdigit():
        raise InputError(f"{where}: '{word}' is not a count")
    return int(word)


def read_plan(path):
    """The spare plan: pitch, origin, reach, tie_fanout and the cells of one island."""
    arity = {"pitch": 3, "origin": 3, "reach": 2, "tie_fanout": 2, "cell": 4,
             "island_rows": 2, "island_width": 2, "gate_enable": 2}
    optional = ("island_rows", "island_width", "gate_enable")
    plan = {"cells": []}
    for number, words in words_of(path):
        where = f"{path}, line {number}"
        key = words[0]
        if key not in arity:
            raise InputError(f"{where}: unknown keyword '{key}'")
        if len(words) != arity[key]:
            raise InputError(f"{where}: '{key}' takes {arity[key] - 1} values, found {len(words) - 1}")
        if key != "cell" and key in plan:
            raise InputError(f"{where}: '{key}' given twice")
        if key in ("pitch", "origin"):
            plan[key] = (to_number(words[1], where), to_number(words[2], where))
        elif key == "reach":
            plan[key] = to_number(words[1], where)
        elif key in ("tie_fanout", "island_rows"):
            plan[key] = to_count(words[1], where)
        elif key == "island_width":
            plan[key] = to_number(words[1], where)
        elif key == "gate_enable":
            # the net that holds the island gates' GATE in function, in place of the
            # island's tie-low (r14/flow/spares.tcl)
            plan[key] = words[1]
        else:
            role, master, count = words[1], words[2], to_count(words[3], where)
            if role not in ROLES:
                raise InputError(f"{where}: role '{role}' is none of {', '.join(ROLES)}")
            if count < 1:
                raise InputError(f"{where}: a count of 0")
            plan["cells"].append((role, master, count))
    for key in arity:
        if key != "cell" and key not in optional and key not in plan:
            raise InputError(f"{path}: no '{key}' line")
    if not plan["cells"]:
        raise InputError(f"{path}: no 'cell' line")
    if plan["pitch"][0] <= 0 or plan["pitch"][1] <= 0:
        raise InputError(f"{path}: the pitch must be positive")
    if plan["reach"] <= 0:
        raise InputError(f"{path}: the reach must be positive")
    roles = {role for role, master, count in plan["cells"]}
    if roles & {"gate", "flop"} and not roles & set(TIE_ROLES):
        raise InputError(f"{path}: gates or flops planned with no tie cell to tie them")
    # the island gate: one clock gate and one cell of each side of its tie pair, or none
    gate_counts = {role: sum(count for r, master, count in plan["cells"] if r == role) for role in GATE_ROLES}
    plan["gated"] = any(gate_counts.values())
    if plan["gated"] and any(count != 1 for count in gate_counts.values()):
        raise InputError(f"{path}: an island gate needs one cell of each of {', '.join(GATE_ROLES)}, "
                         f"the plan lists {gate_counts}")
    if "gate_enable" in plan and not plan["gated"]:
        raise InputError(f"{path}: 'gate_enable' given with no island gate in the mix")
    if plan["gated"] and sum(count for r, master, count in plan["cells"] if r == "flop") == 0:
        raise InputError(f"{path}: an island gate planned with no spare flop to clock")
    plan["mix"] = Counter()
    for role, master, count in plan["cells"]:
        plan["mix"][(role, master)] += count
    return plan


def read_record(path):
    """The flow's record: islands with their boxes (um), and cells with island and role."""
    islands = {}
    cells = {}
    for number, words in words_of(path):
        where = f"{path}, line {number}"
        if words[0] == "island":
            if len(words) != 6:
                raise InputError(f"{where}: 'island' takes a name and four corners")
            name = words[1]
            if name in islands:
                raise InputError(f"{where}: island {name} listed twice")
            x0, y0, x1, y1 = (to_number(word, where) for word in words[2:])
            if x1 <= x0 or y1 <= y0:
                raise InputError(f"{where}: island {name} has an empty box")
            islands[name] = (x0, y0, x1, y1)
        elif words[0] == "cell":
            if len(words) != 5:
                raise InputError(f"{where}: 'cell' takes island, instance, master and role")
            island, instance, master, role = words[1:]
            if island not in islands:
                raise InputError(f"{where}: cell {instance} of island {island}, which no earlier line names")
            if role not in ROLES:
                raise InputError(f"{where}: role '{role}' is none of {', '.join(ROLES)}")
            if instance in cells:
                raise InputError(f"{where}: cell {instance} listed twice")
            cells[instance] = {"name": instance, "island": island, "master": master, "role": role}
        else:
            raise InputError(f"{where}: unknown keyword '{words[0]}'")
    if not islands:
        raise InputError(f"{path}: no island")
    return islands, cells


def read_dont_touch(path):
    """The dump of r13/checks/dont_touch_dump.tcl: flag and master by instance name."""
    flags = {}
    ended = None
    for number, words in words_of(path):
        where = f"{path}, line {number}"
        if ended is not None:
            raise InputError(f"{where}: text after the 'end' line")
        if words[0] == "inst" and len(words) == 4 and words[3] in ("0", "1"):
            flags[def_file.unescape(words[1])] = {"master": words[2], "dont_touch": words[3] == "1"}
        elif words[0] == "end" and len(words) == 2 and words[1].isdigit():
            ended = int(words[1])
        else:
            raise InputError(f"{where}: cannot read {' '.join(words)}")
    if ended is None:
        raise InputError(f"{path}: no 'end' line: the dump is cut short")
    if ended != len(flags):
        raise InputError(f"{path}: the 'end' line counts {ended} instances, the file lists {len(flags)}")
    return flags


# ---------------------------------------------------------------------------------------
# LEF and DEF


def read_lef_pins(paths):
    """Class and signal pin directions of every MACRO, by name; supply pins left out."""
    macros = {}
    for path in paths:
        with open(path, encoding="utf-8", errors="strict") as handle:
            text = re.sub(r"#[^\n]*", " ", handle.read())
        macro = None
        pin = None
        for line in text.splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = {"class": "", "pins": {}}
                macros[words[1]] = macro
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "PIN" and len(words) >= 2:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif words[0] == "END" and len(words) >= 2:
                if pin is not None and words[1] == pin["name"]:
                    if pin["use"] not in ("POWER", "GROUND"):
                        if pin["direction"] is None:
                            raise LefError(f"{path}: pin {pin['name']} of {name} has no DIRECTION")
                        macro["pins"][pin["name"]] = pin["direction"]
                    pin = None
                elif pin is None and words[1] == name:
                    macro = None
            elif pin is not None and words[0] == "DIRECTION" and len(words) >= 2:
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE" and len(words) >= 2:
                pin["use"] = words[1]
            elif pin is None and words[0] == "CLASS":
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
    if not macros:
        raise LefError("no MACRO in " + ", ".join(paths))
    return macros


def section_text(text, name):
    """The text of one DEF section, from its head to its END line, or ''."""
    match = re.search(rf"^\s*{name}\b.*?^\s*END\s+{name}\b", text, re.M | re.S)
    return match.group(0) if match else ""


def read_regions(text, units):
    """Regions of the DEF, each a name and its rectangles in um."""
    regions = []
    for statement in def_file.statements_of(def_file.tokens_of(section_text(text, "REGIONS"))):
        if not statement or statement[0] != "-":
            continue
        if len(statement) < 2:
            raise DefError("a region has no name")
        end = statement.index("+") if "+" in statement else len(statement)
        points = def_file.points_of(statement[2:end])
        if not points or len(points) % 2:
            raise DefError(f"region {statement[1]}: the corners do not pair into rectangles")
        rects = []
        for index in range(0, len(points), 2):
            (ax, ay), (bx, by) = points[index], points[index + 1]
            rects.append((min(ax, bx) / units, min(ay, by) / units, max(ax, bx) / units, max(ay, by) / units))
        regions.append((def_file.unescape(statement[1]), rects))
    return regions


def read_connections(text):
    """Pins on every net of the NETS section: net -> [(instance, pin)], a port as ('PIN', name)."""
    nets = {}
    for statement in def_file.statements_of(def_file.tokens_of(section_text(text, "NETS"))):
        if not statement or statement[0] != "-":
            continue
        if len(statement) < 2:
            raise DefError("a net has no name")
        name = def_file.unescape(statement[1])
        if name in nets:
            raise DefError(f"net {name} listed twice")
        pins = []
        index = 2
        while index < len(statement) and statement[index] == "(":
            close = statement.index(")", index)
            group = statement[index + 1:close]
            if len(group) < 2:
                raise DefError(f"net {name}: cannot read the connection {' '.join(group)}")
            pins.append((def_file.unescape(group[0]), def_file.unescape(group[1])))
            index = close + 1
        nets[name] = pins
    return nets


class Layout:
    """A DEF read for its cells, ports, regions and the pins on each net."""

    def __init__(self, path, lef_pins, sizes):
        design = def_file.read_def(path)
        with open(path, encoding="utf-8", errors="strict") as handle:
            text = handle.read()
        if not re.search(r"^\s*NETS\b", text, re.M):
            raise DefError(f"{path}: no NETS section")
        self.path = path
        self.units = design["units"]
        self.rows = design["rows"]
        self.lef_pins = lef_pins
        self.sizes = sizes
        self.components = {}
        for component in design["components"]:
            if component["name"] in self.components:
                raise DefError(f"cell {component['name']} listed twice")
            self.components[component["name"]] = component
        self.ports = {pin["name"]: pin["direction"] for pin in design["pins"]}
        self.regions = read_regions(text, self.units)
        self.nets = read_connections(text)
        # every connection names a cell or port of the DEF, and each pin is on one net
        self.net_of = {}
        for net, pins in self.nets.items():
            for instance, pin in pins:
                if instance == "PIN" and pin not in self.ports:
                    raise DefError(f"net {net} names the port {pin}, which is not in PINS")
                if instance != "PIN" and instance not in self.components:
                    raise DefError(f"net {net} names the cell {instance}, which is not in COMPONENTS")
                if (instance, pin) in self.net_of and instance != "PIN":
                    raise DefError(f"pin {instance} {pin} is on two nets, {self.net_of[(instance, pin)]} and {net}")
                self.net_of[(instance, pin)] = net

    def row_height(self):
        heights = sorted({row["y"] for row in self.rows})
        steps = [b - a for a, b in zip(heights, heights[1:]) if b > a]
        return min(steps) / self.units if steps else 0.0

    def direction(self, instance, pin):
        """INPUT, OUTPUT or INOUT of one pin of a cell, or of a port seen from inside."""
        if instance == "PIN":
            direction = self.ports.get(pin)
            if direction is None:
                raise InputError(f"port {pin} is on a net but not in PINS")
            # a port that takes a signal in drives it inside the block
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(direction, direction)
        component = self.components.get(instance)
        if component is None:
            raise InputError(f"a net names the cell {instance}, which is not in COMPONENTS")
        macro = self.lef_pins.get(component["macro"])
        if macro is None:
            raise InputError(f"master {component['macro']} of {instance} is in no LEF given")
        if pin not in macro["pins"]:
            raise InputError(f"pin {pin} of {instance} is no signal pin of {component['macro']} in the LEF")
        return macro["pins"][pin]

    def pins_of_master(self, instance, direction):
        component = self.components[instance]
        macro = self.lef_pins.get(component["macro"])
        if macro is None:
            raise InputError(f"master {component['macro']} of {instance} is in no LEF given")
        return sorted(pin for pin, found in macro["pins"].items() if found == direction)

    def drivers(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, []) if self.direction(instance, pin) == "OUTPUT"]

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, []) if self.direction(instance, pin) == "INPUT"]

    def box(self, name):
        """Placement box of a cell in um, from its place, orientation and LEF size."""
        component = self.components[name]
        if component["status"] not in ("PLACED", "FIXED") or component["place"] is None:
            return None
        if component["macro"] not in self.sizes:
            raise InputError(f"master {component['macro']} of {name} has no SIZE in the LEF given")
        width, height = self.sizes[component["macro"]]
        x, y, orient = component["place"]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        x0 = x / self.units
        y0 = y / self.units
        return (x0, y0, x0 + width, y0 + height)


# ---------------------------------------------------------------------------------------
# geometry, in um


EPSILON = 1e-6


def box_distance(a, b):
    """Manhattan distance between two boxes; 0 where they touch or overlap."""
    dx = max(0.0, a[0] - b[2], b[0] - a[2])
    dy = max(0.0, a[1] - b[3], b[1] - a[3])
    return dx + dy


def overlaps(a, b):
    """Two boxes share an area (a shared edge is no overlap)."""
    return min(a[2], b[2]) - max(a[0], b[0]) > EPSILON and min(a[3], b[3]) - max(a[1], b[1]) > EPSILON


def inside(a, b):
    return a[0] >= b[0] - EPSILON and a[1] >= b[1] - EPSILON and a[2] <= b[2] + EPSILON and a[3] <= b[3] + EPSILON


def text_box(box):
    return "(" + " ".join(f"{value:.3f}" for value in box) + ")"


# ---------------------------------------------------------------------------------------
# traces through buffers and inverters


def trace_back(layout, kit, net):
    """From a net back through buffers and inverters to its source.

    Returns (kind, name, inversions, path): kind 'port' with the port's name, 'cell'
    with (instance, pin) of the first driver that is no buffer or inverter, or 'none'
    with a reason."""
    inversions = 0
    path = []
    for step in range(TRACE_STEPS):
        drivers = layout.drivers(net)
        if len(drivers) != 1:
            return "none", f"net {net} has {len(drivers)} drivers", inversions, path
        instance, pin = drivers[0]
        if instance == "PIN":
            return "port", pin, inversions, path
        master = layout.components[instance]["macro"]
        kind = kind_of(kit, master)
        if kind not in ("buffers", "inverters"):
            return "cell", (instance, pin), inversions, path
        path.append(instance)
        if kind == "inverters":
            inversions += 1
        net = layout.net_of.get((instance, KITS[kit]["gate_input_pin"]))
        if net is None:
            return "none", f"{instance} has no input net", inversions, path
    return "none", f"more than {TRACE_STEPS} repeaters", inversions, path


def trace_back_net(layout, kit, net):
    """From a net back through buffers and inverters to the net that the first other
    cell (or a port) drives. Returns (net name or None, what drives it, inversions)."""
    inversions = 0
    for step in range(TRACE_STEPS):
        drivers = layout.drivers(net)
        if len(drivers) != 1:
            return None, f"net {net} has {len(drivers)} drivers", inversions
        instance, pin = drivers[0]
        if instance == "PIN":
            return net, f"port {pin}", inversions
        master = layout.components[instance]["macro"]
        kind = kind_of(kit, master)
        if kind not in ("buffers", "inverters"):
            return net, f"{instance} {pin} ({master})", inversions
        if kind == "inverters":
            inversions += 1
        net = layout.net_of.get((instance, KITS[kit]["gate_input_pin"]))
        if net is None:
            return None, f"{instance} has no input net", inversions
    return None, f"more than {TRACE_STEPS} repeaters", inversions


def trace_forward(layout, kit, net):
    """Pins reached from a net through buffers and inverters: (instance, pin) of other
    cells' inputs, and ('PIN', port) of output ports."""
    reached = []
    queue = [net]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if len(seen) > TRACE_STEPS:
            break
        for instance, pin in layout.loads(net):
            if instance != "PIN":
                master = layout.components[instance]["macro"]
                kind = kind_of(kit, master)
                if kind in ("buffers", "inverters") and pin == KITS[kit]["gate_input_pin"]:
                    output = layout.net_of.get((instance, repeater_output_pin(kit, master)))
                    if output is not None:
                        queue.append(output)
                    continue
            reached.append((instance, pin))
    return reached


def open_pin(layout, instance, pin):
    """A pin with no net, or on a net with no other pin."""
    net = layout.net_of.get((instance, pin))
    if net is None:
        return True
    return all(other == (instance, pin) for other in layout.nets[net])


# ---------------------------------------------------------------------------------------
# the checks


class Faults:
    """Faults by kind, each kind listed up to LISTED items."""

    def __init__(self):
        self.items = {}

    def add(self, kind, text):
        self.items.setdefault(kind, []).append(text)

    def count(self):
        return sum(len(texts) for texts in self.items.values())

    def lines(self):
        for kind, texts in self.items.items():
            for text in texts[:LISTED]:
                yield f"{kind}: {text}"
            if len(texts) > LISTED:
                yield f"{kind}: ... and {len(texts) - LISTED} more ({len(texts)} in all)"


def read_used(path):
    """The spare pins that a metal-only change connects, from its mapping table
    (r13/change/<kit>_map.tsv: term, rtl, instance, pin, base net, net, ...): a dict of
    (instance, pin) -> the net that the table gives it. Rows of cells other than spares
    (the revision ties) are left to the REV check."""
    used = {}
    for number, line in enumerate(open(path), start=1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 6:
            raise InputError(f"{path}:{number}: {len(fields)} fields, a table row has at least 6")
        instance, pin, net = fields[2], fields[3], fields[5]
        if instance.startswith("spare_"):
            used[(instance, pin)] = net
    if not used:
        raise InputError(f"{path}: no spare pin in the table")
    return used


def check_record(plan, islands, cells, row_height, faults):
    """Island names, places on the grid, sizes, cell names and mix against the plan.
    Returns the islands whose mix differs from the plan's, and the largest offset of an
    island's lower-left corner from its grid point (um, Manhattan)."""
    differing = set()
    largest_offset = 0.0
    by_island = {name: [] for name in islands}
    for cell in cells.values():
        by_island[cell["island"]].append(cell)
    for name, box in sorted(islands.items()):
        match = ISLAND_NAME.match(name)
        if match is None:
            faults.add("island name", f"{name} is not c<col>r<row>")
        else:
            # the flow snaps an island to rows and sites and moves one out of a fence
            # along its row: the island must lie nearer its own grid point than any other
            column, row = int(match.group(1)), int(match.group(2))
            nearest_column = round((box[0] - plan["origin"][0]) / plan["pitch"][0])
            nearest_row = round((box[1] - plan["origin"][1]) / plan["pitch"][1])
            x = plan["origin"][0] + column * plan["pitch"][0]
            y = plan["origin"][1] + row * plan["pitch"][1]
            largest_offset = max(largest_offset, abs(box[0] - x) + abs(box[1] - y))
            if (nearest_column, nearest_row) != (column, row):
                faults.add("island grid", f"{name} lower-left at ({box[0]:.3f}, {box[1]:.3f}) is nearest the "
                           f"grid point of c{nearest_column}r{nearest_row}; its own is ({x:.3f}, {y:.3f})")
        # the island's size, where the plan gives it: its rows, and no wider than planned
        if "island_rows" in plan and row_height > 0:
            height = plan["island_rows"] * row_height
            if abs((box[3] - box[1]) - height) > 1e-3:
                faults.add("island size", f"{name} is {box[3] - box[1]:.3f} um high, "
                           f"{plan['island_rows']} rows are {height:.3f} um")
        if "island_width" in plan and box[2] - box[0] > plan["island_width"] + 1e-3:
            faults.add("island size", f"{name} is {box[2] - box[0]:.3f} um wide, planned at most {plan['island_width']:g} um")
        mix = Counter((cell["role"], cell["master"]) for cell in by_island[name])
        if mix != plan["mix"]:
            missing = plan["mix"] - mix
            extra = mix - plan["mix"]
            faults.add("island mix", f"{name}: record differs from the plan: missing "
                       f"{dict(missing) or '-'}, not planned {dict(extra) or '-'}")
            differing.add(name)
    for cell in cells.values():
        prefix = NAME_OF_ROLE[cell["role"]]
        pattern = rf"^spare_{re.escape(cell['island'])}_{prefix}\d+$"
        if not re.match(pattern, cell["name"]):
            faults.add("spare name", f"{cell['name']} ({cell['role']} of {cell['island']}) is not "
                       f"spare_{cell['island']}_{prefix}<k>")
    return differing, largest_offset


def check_presence(layout, islands, cells, differing, faults):
    """Every recorded cell placed with its master; no unrecorded spare_* cell. Returns the
    names of the whole islands: each cell present and placed with its recorded master,
    and the recorded mix the plan's."""
    broken = set()
    for cell in cells.values():
        component = layout.components.get(cell["name"])
        if component is None:
            faults.add("island not whole", f"{cell['name']} of {cell['island']} is not in the DEF")
            broken.add(cell["island"])
        elif component["macro"] != cell["master"]:
            faults.add("island not whole", f"{cell['name']} of {cell['island']} is {component['macro']}, "
                       f"recorded {cell['master']}")
            broken.add(cell["island"])
        elif layout.box(cell["name"]) is None:
            faults.add("island not whole", f"{cell['name']} of {cell['island']} is not placed")
            broken.add(cell["island"])
    for name in sorted(layout.components):
        if name.startswith("spare_") and name not in cells:
            faults.add("unrecorded spare", f"{name} ({layout.components[name]['macro']}) is in no island of the record")
    return {name for name in islands if name not in broken and name not in differing}


def check_places(layout, islands, cells, faults):
    """Cells inside their island's box; islands and cells outside every region."""
    fences = [(name, rect) for name, rects in layout.regions for rect in rects]
    for name, box in sorted(islands.items()):
        for fence, rect in fences:
            if overlaps(box, rect):
                faults.add("island in a fence", f"{name} box {text_box(box)} overlaps region {fence} {text_box(rect)}")
    for cell in cells.values():
        if cell["name"] not in layout.components:
            continue
        box = layout.box(cell["name"])
        if box is None:
            continue
        island_box = islands[cell["island"]]
        if not inside(box, island_box):
            faults.add("cell outside its island", f"{cell['name']} at {text_box(box)}, island "
                       f"{cell['island']} {text_box(island_box)}")
        for fence, rect in fences:
            if overlaps(box, rect):
                faults.add("cell in a fence", f"{cell['name']} at {text_box(box)} overlaps region {fence} {text_box(rect)}")


def registers_of(layout, kit):
    table = KITS[kit]
    names = []
    for name, component in layout.components.items():
        if name.startswith("spare_"):
            continue
        if table["scan_flops"].match(component["macro"]) or table["plain_flops"].match(component["macro"]):
            names.append(name)
    return sorted(names)


def check_reach(layout, kit, plan, islands, whole, faults):
    """Every register within the reach of a whole island. Returns the worst register as
    (distance, register, island) and the count of registers."""
    registers = registers_of(layout, kit)
    if not registers:
        raise InputError("the DEF holds no register of the kit's flop or latch masters")
    boxes = [(name, islands[name]) for name in sorted(whole)]
    worst = None
    for register in registers:
        box = layout.box(register)
        if box is None:
            faults.add("register not placed", register)
            continue
        if not boxes:
            continue
        distance, island = min((box_distance(box, island_box), name) for name, island_box in boxes)
        if worst is None or distance > worst[0]:
            worst = (distance, register, island)
        if distance > plan["reach"] + EPSILON:
            faults.add("register out of reach", f"{register} at {text_box(box)}: {distance:.3f} um to "
                       f"the nearest whole island {island}, reach {plan['reach']:g} um")
    if not boxes:
        faults.add("register out of reach", f"no whole island: none of the {len(registers)} registers is in reach")
    return worst, len(registers)


def check_ties(layout, kit, plan, cells, faults, used):
    """Spare gate inputs and flop D pins on ties of their own island; tie fanout and loads:
    a spare tie drives only spare gate inputs and spare flop inputs other than the clock,
    scan enable and scan input (D; on IHP the reset, from a tie-high) of its island."""
    tied_pins = []
    for cell in cells.values():
        if cell["name"] not in layout.components:
            continue
        if cell["role"] == "gate":
            for pin in layout.pins_of_master(cell["name"], "INPUT"):
                tied_pins.append((cell, pin))
        elif cell["role"] == "flop":
            tied_pins.append((cell, DATA_PIN))
    for cell, pin in tied_pins:
        where = f"{cell['name']} {pin}"
        net = layout.net_of.get((cell["name"], pin))
        # a pin that the change's table connects to logic is on the table's net; one that
        # the table keeps on its tie (a tie net of the island) is judged as tied below
        planned = used.get((cell["name"], pin))
        if planned is not None and not re.match(r"^spare_.*_tie\d+_net$", planned):
            if net != planned:
                faults.add("used spare pin", f"{where}: on net {net}, the change's table gives {planned}")
            continue
        if net is None:
            faults.add("untied spare input", f"{where}: no net")
            continue
        drivers = layout.drivers(net)
        if len(drivers) != 1:
            faults.add("untied spare input", f"{where}: net {net} has {len(drivers)} drivers")
            continue
        driver, driver_pin = drivers[0]
        tie = cells.get(driver)
        if tie is None or tie["role"] not in TIE_ROLES or tie["island"] != cell["island"]:
            described = "a port" if driver == "PIN" else f"{driver} ({layout.components[driver]['macro']})"
            faults.add("untied spare input", f"{where}: net {net} driven by {described}, "
                       f"not by a tie of island {cell['island']}")
    ties = [cell for cell in cells.values() if cell["role"] in TIE_ROLES and cell["name"] in layout.components]
    table = KITS[kit]
    not_tied = {table["clock_pin"], table["scan_enable_pin"], table["scan_input_pin"]}
    fanouts = {}
    for tie in ties:
        loads = []
        for pin in layout.pins_of_master(tie["name"], "OUTPUT"):
            net = layout.net_of.get((tie["name"], pin))
            if net is not None:
                loads.extend(layout.loads(net))
        fanouts[tie["name"]] = len(loads)
        if len(loads) > plan["tie_fanout"]:
            faults.add("tie fanout", f"{tie['name']} drives {len(loads)} loads, limit {plan['tie_fanout']}")
        for instance, pin in loads:
            load = cells.get(instance)
            fits = load is not None and load["island"] == tie["island"] and (
                load["role"] == "gate" or (load["role"] == "flop" and pin not in not_tied))
            if not fits:
                faults.add("tie load", f"{tie['name']} drives {instance} {pin}, no spare gate input or "
                           f"spare flop data or reset input of island {tie['island']}")
    return fanouts


def check_open(layout, cells, faults, used):
    """Spare gate outputs and diode pins open, but where the change's table connects them
    (on the net that it gives)."""
    for cell in cells.values():
        if cell["name"] not in layout.components:
            continue
        if cell["role"] == "gate":
            for pin in layout.pins_of_master(cell["name"], "OUTPUT"):
                if (cell["name"], pin) in used:
                    net = layout.net_of.get((cell["name"], pin))
                    if net != used[(cell["name"], pin)]:
                        faults.add("used spare pin", f"{cell['name']} {pin}: on net {net}, the change's table gives "
                                   f"{used[(cell['name'], pin)]}")
                    continue
                if not open_pin(layout, cell["name"], pin):
                    net = layout.net_of[(cell["name"], pin)]
                    others = [f"{i} {p}" for i, p in layout.nets[net] if (i, p) != (cell["name"], pin)]
                    faults.add("spare output connected", f"{cell['name']} {pin} on net {net} with {', '.join(others[:4])}")
        elif cell["role"] == "diode":
            macro = layout.lef_pins[layout.components[cell["name"]]["macro"]]
            for pin in sorted(macro["pins"]):
                if not open_pin(layout, cell["name"], pin):
                    faults.add("diode connected", f"{cell['name']} {pin} on net {layout.net_of[(cell['name'], pin)]}")


def check_dont_touch(flags, cells, faults):
    for cell in cells.values():
        flag = flags.get(cell["name"])
        if flag is None:
            faults.add("dont_touch", f"{cell['name']} is not in the database's dump")
            continue
        if flag["master"] != cell["master"]:
            faults.add("dont_touch", f"{cell['name']} is {flag['master']} in the database, recorded {cell['master']}")
        if cell["role"] == "gate" and not flag["dont_touch"]:
            faults.add("dont_touch", f"spare gate {cell['name']} is not dont_touch")
        if cell["role"] == "flop" and flag["dont_touch"]:
            faults.add("dont_touch", f"spare flop {cell['name']} is dont_touch")
        # release 1.4: the island gate's tie pair is kept as placed (its flag is judged);
        # the gate itself is a sink of the tree, whose flag is not judged
        if cell["role"] in ("gatelo", "gatehi") and not flag["dont_touch"]:
            faults.add("dont_touch", f"island gate tie {cell['name']} is not dont_touch")


def island_gates(cells):
    """The clock gate of each island that has one, by island: {island: instance}."""
    gates = {}
    for cell in cells.values():
        if cell["role"] == "clockgate":
            gates[cell["island"]] = cell["name"]
    return gates


def check_flops(layout, kit, cells, faults):
    """Clock, scan enable, chain and other inputs of each spare flop. Where the island has
    a clock gate (release 1.4), the flop's clock net is driven by that gate's output
    alone, with no repeater between; check_island_gates traces the gate to clk."""
    table = KITS[kit]
    gates = island_gates(cells)
    for cell in cells.values():
        if cell["role"] != "flop" or cell["name"] not in layout.components:
            continue
        name = cell["name"]
        master = layout.components[name]["macro"]
        if kind_of(kit, master) != "scan_flops":
            faults.add("spare flop", f"{name}: {master} is no scan flop of the kit")
            continue
        # the clock through the island's gate, where there is one
        gate = gates.get(cell["island"])
        if gate is not None:
            pin = table["clock_pin"]
            net = layout.net_of.get((name, pin))
            drivers = layout.drivers(net) if net is not None else []
            if drivers != [(gate, table["clock_gate_output_pin"])]:
                described = ", ".join(f"{i} {p}" for i, p in drivers) or "nothing"
                faults.add("spare flop clock", f"{name} {pin} on net {net}: driven by {described}; planned "
                           f"{gate} {table['clock_gate_output_pin']}, the gate of island {cell['island']}")
        # clock (on an island without a gate) and scan enable: back through buffers and
        # inverters to their ports
        ports = [(table["scan_enable_pin"], SCAN_ENABLE, "spare flop scan enable")]
        if gate is None:
            ports.insert(0, (table["clock_pin"], CORE_CLOCK, "spare flop clock"))
        for pin, port, kind in ports:
            net = layout.net_of.get((name, pin))
            if net is None:
                faults.add(kind, f"{name} {pin}: no net")
                continue
            source, found, inversions, path = trace_back(layout, kit, net)
            if source != "port" or found != port or inversions % 2:
                if source == "cell":
                    found = f"{found[0]} {found[1]} ({layout.components[found[0]]['macro']})"
                faults.add(kind, f"{name} {pin} on net {net}: traced to {source} {found} through "
                           f"{len(path)} repeaters, {inversions} inversions; planned the port {port}")
        # scan input from another scan flop's output or a scan_in port
        net = layout.net_of.get((name, table["scan_input_pin"]))
        if net is None:
            faults.add("spare flop chain", f"{name} {table['scan_input_pin']}: no net")
        else:
            source, found, inversions, path = trace_back(layout, kit, net)
            chained = (source == "port" and re.match(r"^scan_in\[\d+\]$", found)) or (
                source == "cell" and found[0] != name
                and kind_of(kit, layout.components[found[0]]["macro"]) == "scan_flops"
                and found[1] in table["outputs"])
            if not chained:
                if source == "cell":
                    found = f"{found[0]} {found[1]} ({layout.components[found[0]]['macro']})"
                faults.add("spare flop chain", f"{name} {table['scan_input_pin']} on net {net}: driven from "
                           f"{source} {found}, no scan flop output or scan_in port")
        # an output on to the next scan flop or a scan_out port
        successors = []
        for pin in table["outputs"]:
            output = layout.net_of.get((name, pin))
            if output is None:
                continue
            for instance, load_pin in trace_forward(layout, kit, output):
                if instance == "PIN" and re.match(r"^scan_out\[\d+\]$", load_pin):
                    successors.append(load_pin)
                elif (instance != "PIN" and instance != name and load_pin == table["scan_input_pin"]
                      and kind_of(kit, layout.components[instance]["macro"]) == "scan_flops"):
                    successors.append(instance)
        if not successors:
            faults.add("spare flop chain", f"{name}: no output of {', '.join(table['outputs'])} reaches a scan "
                       f"flop's {table['scan_input_pin']} or a scan_out port")
        # any other input driven
        planned = {table["clock_pin"], table["scan_enable_pin"], table["scan_input_pin"], DATA_PIN}
        for pin in layout.pins_of_master(name, "INPUT"):
            if pin in planned:
                continue
            net = layout.net_of.get((name, pin))
            if net is None or not layout.drivers(net):
                faults.add("spare flop input", f"{name} {pin}: {'no net' if net is None else f'net {net} has no driver'}")


def check_island_gates(layout, kit, plan, cells, faults):
    """The island gate of release 1.4 and its tie pair (see the module's text). Returns
    the count of islands whose gate passed every item."""
    table = KITS[kit]
    if not plan["gated"]:
        # a plan without the gate: no cell of the gate's roles may be in the record
        for cell in cells.values():
            if cell["role"] in GATE_ROLES:
                faults.add("island gate", f"{cell['name']} ({cell['role']}): the plan lists no island gate")
        return 0
    by_island = {}
    for cell in cells.values():
        by_island.setdefault(cell["island"], []).append(cell)
    passed = 0
    for island, members in sorted(by_island.items()):
        before = faults.count()
        roles = {role: [c["name"] for c in members if c["role"] == role and c["name"] in layout.components]
                 for role in GATE_ROLES + ("flop",)}
        if any(len(roles[role]) != 1 for role in GATE_ROLES):
            faults.add("island gate", f"{island}: {', '.join(f'{len(roles[r])} {r}' for r in GATE_ROLES)} "
                       "in the DEF, one of each planned")
            continue
        gate, low, high = roles["clockgate"][0], roles["gatelo"][0], roles["gatehi"][0]
        master = layout.components[gate]["macro"]
        if kind_of(kit, master) != "clock_gates":
            faults.add("island gate", f"{gate}: {master} is no clock gate of the kit")
            continue
        # CLK from clk and SCE from scan_en, through buffers and inverters only
        for pin, port in ((table["clock_gate_input_pin"], CORE_CLOCK), (GATE_TEST_PIN, SCAN_ENABLE)):
            net = layout.net_of.get((gate, pin))
            if net is None:
                faults.add("island gate", f"{gate} {pin}: no net")
                continue
            source, found, inversions, path = trace_back(layout, kit, net)
            if source != "port" or found != port or inversions % 2:
                if source == "cell":
                    found = f"{found[0]} {found[1]} ({layout.components[found[0]]['macro']})"
                faults.add("island gate", f"{gate} {pin} on net {net}: traced to {source} {found} through "
                           f"{len(path)} repeaters, {inversions} inversions; planned the port {port}")
        # GATE on the island's own tie-low, alone on its net; or, with the plan's
        # gate_enable, on that net through buffers only (an even count of inversions),
        # the pair's tie-low then open like its tie-high
        net = layout.net_of.get((gate, GATE_ENABLE_PIN))
        low_pins = [(low, pin) for pin in layout.pins_of_master(low, "OUTPUT")]
        if net is None:
            faults.add("island gate", f"{gate} {GATE_ENABLE_PIN}: no net")
        elif "gate_enable" in plan:
            source_net, reason, inversions = trace_back_net(layout, kit, net)
            if source_net != plan["gate_enable"] or inversions % 2:
                faults.add("island gate", f"{gate} {GATE_ENABLE_PIN} on net {net}: traced to net "
                           f"{source_net} ({reason}), {inversions} inversions; planned the net "
                           f"{plan['gate_enable']}")
            for pin in layout.pins_of_master(low, "OUTPUT"):
                if not open_pin(layout, low, pin):
                    other = layout.net_of[(low, pin)]
                    others = [f"{i} {p}" for i, p in layout.nets[other] if (i, p) != (low, pin)]
                    faults.add("island gate", f"{low} {pin} on net {other} with {', '.join(others[:4])}; "
                               "planned open (GATE is on the plan's gate_enable net)")
        else:
            pins = sorted(layout.nets[net])
            wanted = sorted(low_pins + [(gate, GATE_ENABLE_PIN)])
            if pins != wanted:
                described = ", ".join(f"{i} {p}" for i, p in pins)
                faults.add("island gate", f"{gate} {GATE_ENABLE_PIN} on net {net} with {described}; planned "
                           f"{low} ({layout.components[low]['macro']}) alone")
        # the pair's tie-high open, for a metal change to move GATE onto
        for pin in layout.pins_of_master(high, "OUTPUT"):
            if not open_pin(layout, high, pin):
                net = layout.net_of[(high, pin)]
                others = [f"{i} {p}" for i, p in layout.nets[net] if (i, p) != (high, pin)]
                faults.add("island gate", f"{high} {pin} on net {net} with {', '.join(others[:4])}; planned open")
        # GCLK to the island's spare flops' clock pins and nothing else
        net = layout.net_of.get((gate, table["clock_gate_output_pin"]))
        flops = sorted((name, table["clock_pin"]) for name in roles["flop"])
        if net is None:
            faults.add("island gate", f"{gate} {table['clock_gate_output_pin']}: no net")
        else:
            loads = sorted(layout.loads(net))
            if loads != flops or len(layout.drivers(net)) != 1:
                described = ", ".join(f"{i} {p}" for i, p in loads[:6]) or "nothing"
                faults.add("island gate", f"{gate} {table['clock_gate_output_pin']} on net {net} reaches "
                           f"{described}; planned the clock pins of {', '.join(n for n, p in flops)} only")
        if faults.count() == before:
            passed += 1
    return passed


def connected_cells(layout):
    """Cells with at least one pin on a net: the logic cells, fill and taps left out."""
    names = set()
    for pins in layout.nets.values():
        for instance, pin in pins:
            if instance != "PIN":
                names.add(instance)
    return names


def summary(plan, islands, whole, cells, layout, worst, registers, fanouts, grid_offset, gated):
    placed = [cell for cell in cells.values() if cell["name"] in layout.components]
    area = 0.0
    for cell in placed:
        width, height = layout.sizes[layout.components[cell["name"]]["macro"]]
        area += width * height
    logic = connected_cells(layout) - set(cells)
    by_role = Counter(cell["role"] for cell in placed)
    lines = []
    rows = [
        ("spare cells", f"{len(placed)} ({', '.join(f'{by_role[role]} {role}' for role in ROLES if by_role[role])})"),
        ("share of the other connected cells", f"{100.0 * len(placed) / len(logic):.2f}% of {len(logic)}" if logic else "-"),
        ("spare cell area", f"{area:.3f} um2"),
        ("islands", f"{len(islands)}, {len(whole)} whole; largest offset from the grid {grid_offset:.3f} um"),
        ("mix per island", ", ".join(f"{count} {master} ({role})" for role, master, count in plan["cells"])),
        ("registers judged", f"{registers}"),
        ("worst reach", f"{worst[0]:.3f} um, {worst[1]} to {worst[2]} (reach {plan['reach']:g} um)" if worst else "-"),
        ("largest spare tie fanout", f"{max(fanouts.values())} (limit {plan['tie_fanout']})" if fanouts else "-"),
        ("island gates", f"{gated} of {len(islands)} islands: CLK from clk, SCE from scan_en, GATE on "
                         + (f"the net {plan['gate_enable']} through buffers, the tie pair open"
                            if "gate_enable" in plan else "the island's tie-low, tie-high open")
                         + ", GCLK to the two spare flops only"
                         if plan["gated"] else "none in the plan"),
    ]
    width = max(len(row[0]) for row in rows)
    for label, value in rows:
        lines.append(f"{label:<{width}}  {value}")
    return lines


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", required=True, choices=sorted(KITS))
    parser.add_argument("--plan", required=True, help="the kit's spare plan")
    parser.add_argument("--record", required=True, help="the flow's spares.txt")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF")
    parser.add_argument("--dont-touch", required=True, help="dump of r13/checks/dont_touch_dump.tcl")
    parser.add_argument("--lef", action="append", required=True, help="a LEF of the kit (again for each)")
    parser.add_argument("--used", help="a metal-only change's mapping table: the spare pins that it connects; "
                        "the islands that hold them count as used, not whole, for the reach")
    options = parser.parse_args(arguments)

    faults = Faults()
    try:
        plan = read_plan(options.plan)
        islands, cells = read_record(options.record)
        flags = read_dont_touch(options.dont_touch)
        sizes = read_sizes(options.lef)
        lef_pins = read_lef_pins(options.lef)
        layout = Layout(options.def_path, lef_pins, sizes)
        differing, grid_offset = check_record(plan, islands, cells, layout.row_height(), faults)
        used = read_used(options.used) if options.used else {}
        whole = check_presence(layout, islands, cells, differing, faults)
        used_islands = sorted({cells[instance]["island"] for instance, pin in used if instance in cells})
        for instance, pin in used:
            if instance not in cells:
                faults.add("used spare pin", f"{instance} {pin}: the change's table names no spare of the record")
        whole = [name for name in whole if name not in used_islands]
        check_places(layout, islands, cells, faults)
        # the reach is the base's property: on a change, the registers that the used
        # islands leave out of reach are listed as a finding, not judged (the change may
        # use any island); the rest of the check is judged as on the base
        reach_faults = Faults() if used else faults
        worst, registers = check_reach(layout, options.kit, plan, islands, whole, reach_faults)
        fanouts = check_ties(layout, options.kit, plan, cells, faults, used)
        check_open(layout, cells, faults, used)
        check_dont_touch(flags, cells, faults)
        check_flops(layout, options.kit, cells, faults)
        gated = check_island_gates(layout, options.kit, plan, cells, faults)
        lines = summary(plan, islands, whole, cells, layout, worst, registers, fanouts, grid_offset, gated)
    except (OSError, UnicodeDecodeError, DefError, LefError, InputError, ValueError) as error:
        print(f"spare_cells: FAIL, cannot judge: {error}")
        return 2

    print(f"spare_cells: {options.def_path} against {options.plan} and {options.record}")
    for line in lines:
        print(f"spare_cells: {line}")
    for line in faults.lines():
        print(f"spare_cells: {line}")
    if faults.count():
        print(f"spare_cells: FAIL, {faults.count()} faults ({', '.join(f'{len(t)} {k}' for k, t in faults.items.items())})")
        return 1
    if used:
        print(f"spare_cells: {len(used)} spare pins connected by the change, in islands {', '.join(used_islands)}")
        for line in reach_faults.lines():
            print(f"spare_cells: finding, not judged on a change: {line}")
        print(f"spare_cells: {reach_faults.count()} registers beyond the reach of a whole island once "
              f"{', '.join(used_islands)} is used (finding)")
    print(f"spare_cells: pass, {len(cells)} spare cells in {len(islands)} islands, {len(whole)} whole")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
