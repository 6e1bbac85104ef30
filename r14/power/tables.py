#!/usr/bin/env python3
"""Power by unit and by class from sign-off's power by instance, for release 1.4's power
table (issue 21, section 1; Architecture plan, section 10).

Inputs, for each run given with --run NAME RUN_DIR SPLIT_TSV:
  RUN_DIR/power/instances.tsv   sign-off's power of each instance (W: internal, switching,
                                leakage, total)
  RUN_DIR/activity/activity.tcl the activity of each pin in the run's window (toggles per
                                second, duty), for the clock gates' open share
  RUN_DIR/report.json           the run's figures (power_mw, clock_power_mw, workload_ns ...)
  SPLIT_TSV                     each flip-flop's power as is and with only its clock pin
                                toggling (r14/power/flop_split.tcl on the same run)
and, once: --netlist (the level's final netlist), --lib (the typical Liberty, for pin
directions), --rtl (the level's RTL folder, for the clock gates' enables).

Rules (stated in the tables' heads as well):
- Named instances (flip-flops, clock gates, ties) go to their unit by their RTL path:
  u_clK.u_regfile register file, u_clK.u_mac MAC, u_clK.u_lsu LSU, the other flip-flops
  and gates of u_clK stage registers, u_bufK input buffer K, u_pass pass-through, u_cfg and
  u_cfg_core and cfg_rst register port, u_control and rst control, spare_* (the spare
  islands' flip-flops, gates and ties) and every tie cell spares and ties, clkbuf* clock tree.
- The clock network is every buffer and inverter reached from the clk and cfg_clk ports
  through buffers, inverters and clock gates, and the clock gates; a flip-flop is gated
  when its clock pin traces back through buffers to a clock gate, ungated when to a port.
- Each other (combinational) cell, the flat logic named _NNNN_, rebuffer*, remap*,
  fanout*, hold* and the port buffers, goes to the unit that owns most of the endpoints
  that its output reaches through combinational cells alone: flip-flop data inputs (by the
  flip-flop's logic unit: in a cluster, operand and late-bypass registers are read muxes
  and bypass, alu_result_q and alu_saturated_q ALU, shf_result_q and ex3_shf_acc_* shifter,
  other EX1 to EX3 fields stage registers), clock-gate enables (the gate's unit), scan data
  and scan enables (scan chains) and output ports (by port). Equal counts share the cell's
  power equally. A cell that reaches no endpoint is unattributed; its share is reported,
  and so is the share of cells whose unit holds under half of their endpoints.
- A flip-flop's clock pin part is its power with only the clock pin toggling (SPLIT_TSV);
  its data part is sign-off's total less that. The gap between SPLIT_TSV's as-is power and
  sign-off's is reported as the split's error.
- Flip-flops clocked in busy and frozen cycles (--busy NAME --frozen NAME): each flip-flop's
  clock share in a window is its gate's GCLK toggle rate over the clk port's (1 for a
  flip-flop on the free clk, cfg_clk's own for the register port's cfg_clk side); with
  --whole NAME each gate's open share over that run too (where a gate is placed, DR-22).

Writes, into --out: power_units_NAME.rst and power_classes_NAME.rst for each run,
power_summary.rst (units and classes, every run, mW and nJ), and clocked_flops.rst and
clock_gates.rst when --busy and --frozen are given; prints the same. Exits 1 on a missing,
truncated or unreadable input (a table row without its six fields, a count of instances
other than the netlist's, a report without its figures), or when the tables do not add up
to sign-off's figures within 0.001 mW.

    python3 r14/power/tables.py --netlist build/ihp_r13/eco/dsp_core.v --lib TYP.lib \\
        --rtl build/r13/src/rtl --out build/r14/power/tables_r13 \\
        --run kernel build/r14/power/r13_kernel build/r14/power/split/r13_kernel.tsv ... \\
        [--busy kernel --frozen frozen [--whole whole]]

--kit asap7 (release 1.5; default ihp, release 1.4's) reads an ASAP7 netlist: cells named
*_ASAP7_75t_*, --lib the kit's TT Liberty files (several, gzipped or not), flip-flops SDF*,
DFF* and ASYNC_DFF* (scan pins SI and SE), clock gates ICG* (scan enable SE), ties TIE*,
clock buffers and inverters BUF*, INV* and HB* on their pin A; the physical cells FILLER*,
DECAP* and TAPCELL*, which have no Liberty view, go with ties and physical cells.
"""
import argparse
import csv
import json
import re
import sys
from pathlib import Path

CLUSTER_UNITS = ("register file", "read muxes and bypass", "ALU", "MAC", "shifter", "LSU", "stage registers")
OTHER_UNITS = ("input buffer 0", "input buffer 1", "pass-through", "register port", "control", "scan chains",
               "spares and ties", "clock tree", "unattributed")
UNITS = tuple(f"cluster {k} {unit}" for k in (0, 1) for unit in CLUSTER_UNITS) + OTHER_UNITS
TOLERANCE_MW = 0.001


def fail(message):
    print(f"tables.py: FAIL {message}")
    sys.exit(1)


# ---- inputs ----------------------------------------------------------------------------

KIT = "ihp"


def read_directions(libs):
    """Output pins of each cell of the Liberty files: {cell: set of output pins}."""
    outputs = {}
    for lib in ([libs] if isinstance(libs, str) else libs):
        read_directions_of(lib, outputs)
    if not outputs:
        fail(f"no cell in {libs}")
    return outputs


def read_directions_of(lib, outputs):
    cell = None
    pin = None
    try:
        if lib.endswith(".gz"):
            import gzip
            handle = gzip.open(lib, "rt", encoding="utf-8", errors="replace")
        else:
            handle = open(lib, encoding="utf-8", errors="replace")
    except OSError as error:
        fail(f"cannot read {lib}: {error}")
    with handle:
        for line in handle:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                outputs[cell] = set()
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if found and cell is not None and pin is not None and found.group(1) == "output":
                outputs[cell].add(pin)


def read_netlist(path):
    """Instances {name: (cell, {pin: net})} and output ports (bit names) of a flat netlist."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    instances = {}
    cells = r"\w+_ASAP7_75t_\w+" if KIT == "asap7" else r"sg13g2_\w+"
    for found in re.finditer(r"^\s*(" + cells + r")\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = found.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances[name] = (cell, pins)
    outputs = set()
    for found in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        high, low, name = found.groups()
        if high is None:
            outputs.add(name)
        else:
            for bit in range(int(low), int(high) + 1):
                outputs.add(f"{name}[{bit}]")
    if not instances or not outputs:
        fail(f"{path}: no instances or no output ports read")
    return instances, outputs


def read_power(path, expected):
    """sign-off's instances.tsv: {instance: (internal, switching, leakage, total) in W}."""
    table = {}
    try:
        with open(path, encoding="utf-8") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or rows[0] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: not sign-off's power table (header {rows[0] if rows else 'missing'})")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 6:
            fail(f"{path}: line {number} has {len(row)} fields, not 6")
        try:
            table[row[0].replace("\\", "")] = tuple(float(value) for value in row[2:6])
        except ValueError:
            fail(f"{path}: line {number} has a field that is not a number")
    missing = [name for name in expected if name not in table]
    if len(table) != len(expected) or missing:
        fail(f"{path}: {len(table)} instances, the netlist has {len(expected)}; "
             f"{len(missing)} of the netlist's missing (first: {missing[:1]})")
    return table


def read_activity(path):
    """The activity file's toggle rate and duty of the pins and ports that these tables use:
    the clock ports and every clock gate's GCLK."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if not line.startswith("set "):
                continue
            found = pattern.match(line.rstrip("\n"))
            if not found:
                fail(f"{path}: unreadable line '{line.strip()[:80]}'")
            name = found.group(1).replace("\\", "")
            if name in ("clk", "cfg_clk") or name.endswith(".GCLK"):
                activity[name] = (float(found.group(2)), float(found.group(3)))
    for port in ("clk", "cfg_clk"):
        if port not in activity:
            fail(f"{path}: no activity of {port}")
    return activity


def read_split(path, power):
    """flop_split.tcl's table: {flop: clock-pin part in W}, and the largest gap between its
    as-is total and sign-off's, in W, and the sum of those gaps."""
    split = {}
    worst = 0.0
    total_gap = 0.0
    try:
        with open(path, encoding="utf-8") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or len(rows[0]) != 10 or rows[0][0] != "instance":
        fail(f"{path}: not a flop_split.tcl table")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 10:
            fail(f"{path}: line {number} has {len(row)} fields, not 10")
        name = row[0].replace("\\", "")
        try:
            as_is = float(row[5])
            clock = float(row[9])
        except ValueError:
            fail(f"{path}: line {number} has a field that is not a number")
        if name not in power:
            fail(f"{path}: {name} is not in sign-off's table")
        gap = as_is - power[name][3]
        worst = max(worst, abs(gap))
        total_gap += gap
        split[name] = clock
    return split, worst, total_gap


def read_report(path):
    try:
        figures = json.loads(Path(path).read_text())["figures"]
        needed = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                  "leakage_power_mw", "workload_ns", "workload_energy_nj")
        return {key: float(figures[key]) for key in needed}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no power figures ({error})")


def read_gate_enables(rtl):
    """{(module, gate instance): enable text} of every dsp_clock_gate in the RTL, and
    {(module, instance): module} of every submodule instance."""
    enables = {}
    children = {}
    for path in sorted(Path(rtl).rglob("*.sv")):
        text = path.read_text()
        for module in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.S | re.M):
            name, body = module.groups()
            for gate in re.finditer(r"dsp_clock_gate\s+(\w+)\s*\((.*?)\);", body, re.S):
                found = re.search(r"\.en\s*\((.*?)\)\s*,", gate.group(2), re.S)
                enables[(name, gate.group(1))] = " ".join(found.group(1).split()) if found else "?"
            for child in re.finditer(r"^\s*(dsp_\w+)\s+(u_\w+)\s*\(", body, re.M):
                children[(name, child.group(2))] = child.group(1)
    if not enables:
        fail(f"no clock gate found in the RTL under {rtl}")
    return enables, children


# ---- classes and units -------------------------------------------------------------------

def is_flop(cell):
    if KIT == "asap7":
        return cell.startswith(("SDF", "DFF", "ASYNC_DFF"))
    return "dfrbp" in cell


def is_gate(cell):
    if KIT == "asap7":
        return cell.startswith("ICG")
    return "lgcp" in cell


def is_tie(cell):
    if KIT == "asap7":
        return cell.startswith("TIE")
    return "_tie" in cell


def is_physical(cell):
    if KIT == "asap7":
        return cell.startswith(("FILLER", "DECAP", "TAPCELL"))
    return "_fill" in cell or "antenna" in cell or "decap" in cell


def is_clock_buffer(cell):
    """A buffer or inverter, which the clock network may hold."""
    if KIT == "asap7":
        return cell.startswith(("BUF", "INV", "HB"))
    return re.search(r"_(buf|inv)_", cell) is not None


# scan data and scan enable pins of a flip-flop, and a clock gate's scan enable
def scan_pins():
    return ("SI", "SE") if KIT == "asap7" else ("SCD", "SCE")


def gate_scan_pin():
    return "SE" if KIT == "asap7" else "SCE"


def named_unit(name):
    """The unit of a named instance (flip-flop, gate, tie, clock buffer), or None."""
    if name.startswith("spare_"):
        return "spares and ties"
    if name.startswith(("clkbuf", "clkload")):
        return "clock tree"
    found = re.match(r"u_cl([01])\.(.*)$", name)
    if found:
        cluster, rest = found.groups()
        if rest.startswith("u_regfile."):
            return f"cluster {cluster} register file"
        if rest.startswith("u_mac."):
            return f"cluster {cluster} MAC"
        if rest.startswith("u_lsu."):
            return f"cluster {cluster} LSU"
        return f"cluster {cluster} stage registers"
    if name.startswith("u_buf0."):
        return "input buffer 0"
    if name.startswith("u_buf1."):
        return "input buffer 1"
    if name.startswith("u_pass."):
        return "pass-through"
    if name.startswith(("u_cfg.", "u_cfg_core.", "cfg_rst$")):
        return "register port"
    if name.startswith(("u_control.", "rst$")):
        return "control"
    return None


def logic_unit(name):
    """The unit of the logic that feeds a flip-flop's data input."""
    found = re.match(r"u_cl([01])\.([a-z0-9_]+)", name)
    if found and not found.group(2).startswith("u_"):
        cluster, register = found.groups()
        if register.startswith(("ex1_operand", "ex1_late_alu", "ex1_late_shf")):
            return f"cluster {cluster} read muxes and bypass"
        if register.startswith(("alu_result_q", "alu_saturated_q")):
            return f"cluster {cluster} ALU"
        if register.startswith(("shf_result_q", "ex3_shf_acc")):
            return f"cluster {cluster} shifter"
    return named_unit(name)


def port_unit(port):
    base = port.split("[")[0]
    if base.startswith("mem0_"):
        return "cluster 0 LSU"
    if base.startswith("mem1_"):
        return "cluster 1 LSU"
    if base == "bnd0_ready":
        return "input buffer 0"
    if base == "bnd1_ready":
        return "input buffer 1"
    if base.startswith("cfg_"):
        return "register port"
    if base.startswith("pt_out"):
        return "pass-through"
    if base.startswith("scan_out"):
        return "scan chains"
    fail(f"output port {port} has no unit")


class Design:
    """The netlist with its clock network, each flip-flop's clock root and each
    combinational cell's unit shares."""

    def __init__(self, instances, outputs, directions):
        self.instances = instances
        self.outputs = outputs
        self.directions = directions
        self.drivers = {}
        self.loads = {}
        for name, (cell, pins) in instances.items():
            if cell not in directions:
                # ASAP7's fill, decap and tap cells have no Liberty view and no signal pin
                if KIT == "asap7" and is_physical(cell) and not pins:
                    continue
                fail(f"cell {cell} of {name} is not in the Liberty file")
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in directions[cell]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.find_clock_network()
        self.find_roots()
        self.attribute()

    def output_net(self, name):
        cell, pins = self.instances[name]
        nets = [pins[pin] for pin in self.directions[cell] if pins.get(pin)]
        return nets[0] if len(nets) == 1 else None

    def output_nets(self, name):
        """The nets a cell drives: on ASAP7 every output (the full adder FAx1 has two, CON and
        SN); on IHP the one output, none for a cell with more (release 1.4's tables)."""
        if KIT == "asap7":
            cell, pins = self.instances[name]
            return [pins[pin] for pin in sorted(self.directions[cell]) if pins.get(pin)]
        net = self.output_net(name)
        return [net] if net else []

    def find_clock_network(self):
        """Buffers and inverters reached from the clock ports through buffers, inverters and
        gates: {name: (port, 'trunk' or 'gated')}; and the clock gates: {name: port}."""
        self.clock_cells = {}
        self.gates = {}
        stack = [(port, port, "trunk") for port in ("clk", "cfg_clk")]
        seen = set()
        while stack:
            net, port, part = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                cell = self.instances[name][0]
                if is_gate(cell) and pin == "CLK":
                    self.gates[name] = port
                    stack.append((self.output_net(name), port, "gated"))
                elif is_clock_buffer(cell) and pin == "A":
                    self.clock_cells[name] = (port, part)
                    stack.append((self.output_net(name), port, part))

    def find_roots(self):
        """Each flip-flop's clock root: a gate's name or a port's name."""
        self.roots = {}
        for name, (cell, pins) in self.instances.items():
            if not is_flop(cell):
                continue
            net = pins.get("CLK")
            hops = 0
            while net in self.drivers and hops < 64:
                driver, _ = self.drivers[net]
                driver_cell, driver_pins = self.instances[driver]
                if is_gate(driver_cell):
                    net = driver
                    break
                if driver not in self.clock_cells:
                    fail(f"clock of {name} traces to {driver} ({driver_cell}), outside the clock network")
                net = driver_pins["A"]
                hops += 1
            if net not in self.gates and net not in ("clk", "cfg_clk"):
                fail(f"clock of {name} traces to {net}, neither a gate nor a clock port")
            self.roots[name] = net

    def is_combinational(self, name):
        cell = self.instances[name][0]
        return not (is_flop(cell) or is_gate(cell) or is_tie(cell) or is_physical(cell)
                    or name in self.clock_cells)

    def attribute(self):
        """Unit shares of each combinational cell: {name: {unit: share}}; {} if it reaches
        no endpoint. Also self.weak: cells whose first unit holds under half their endpoints."""
        endpoint_bit = {}
        unit_masks = {}

        def bit(key, unit):
            if key not in endpoint_bit:
                endpoint_bit[key] = 1 << len(endpoint_bit)
                unit_masks[unit] = unit_masks.get(unit, 0) | endpoint_bit[key]
            return endpoint_bit[key]

        def endpoint(name, pin):
            cell = self.instances[name][0]
            if is_flop(cell):
                if pin == "D":
                    return bit((name, pin), logic_unit(name))
                if pin in scan_pins():
                    return bit((name, pin), "scan chains")
                return bit((name, pin), named_unit(name) or "unattributed")
            if is_gate(cell):
                if pin == gate_scan_pin():
                    return bit((name, pin), "scan chains")
                return bit((name, pin), named_unit(name) or "unattributed")
            return 0

        reach = {}
        combinational = [name for name in self.instances if self.is_combinational(name)]
        # depth-first, without recursion, in the order of the output cones
        for start in combinational:
            if start in reach:
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in reach:
                    continue
                nets = self.output_nets(name)
                loads = [load for net in nets for load in self.loads.get(net, [])]
                if not expanded:
                    stack.append((name, True))
                    for load, _ in loads:
                        if self.is_combinational(load) and load not in reach:
                            stack.append((load, False))
                    continue
                mask = 0
                for load, pin in loads:
                    if self.is_combinational(load):
                        mask |= reach.get(load, 0)
                    else:
                        mask |= endpoint(load, pin)
                for net in nets:
                    if net in self.outputs:
                        mask |= bit(("port", net), port_unit(net))
                reach[name] = mask
        self.shares = {}
        self.weak = set()
        for name in combinational:
            mask = reach[name]
            if mask == 0:
                self.shares[name] = {}
                continue
            counts = {unit: (mask & unit_mask).bit_count() for unit, unit_mask in unit_masks.items()}
            best = max(counts.values())
            winners = [unit for unit, count in counts.items() if count == best]
            self.shares[name] = {unit: 1.0 / len(winners) for unit in winners}
            if best * 2 < mask.bit_count():
                self.weak.add(name)

    def unit_of_named(self, name):
        cell = self.instances[name][0]
        if is_tie(cell):
            return "spares and ties"
        if name in self.clock_cells:
            return "clock tree"
        unit = named_unit(name)
        if unit is None:
            if is_physical(cell):
                return "spares and ties"
            fail(f"instance {name} ({cell}) has no unit")
        return unit


# ---- tables -----------------------------------------------------------------------------

def tally(design, power, split):
    """Per unit: flops, clock-pin mW, data mW, gate mW, combinational mW, total; and the
    class sums. All in mW."""
    units = {unit: {"flops": 0, "clock_pin": 0.0, "data": 0.0, "gates": 0.0, "comb": 0.0, "clock_tree": 0.0,
                    "other": 0.0} for unit in UNITS}
    classes = {key: 0.0 for key in ("trunk_clk", "trunk_cfg_clk", "gated_buffers", "gates",
                                    "pin_gated", "pin_ungated", "data_gated", "data_ungated",
                                    "combinational", "ties_physical")}
    unattributed = 0.0
    weak = 0.0
    for name, (cell, _) in design.instances.items():
        total = power[name][3] * 1e3
        if is_flop(cell):
            unit = design.unit_of_named(name)
            clock = split[name] * 1e3
            units[unit]["flops"] += 1
            units[unit]["clock_pin"] += clock
            units[unit]["data"] += total - clock
            gated = design.roots[name] in design.gates
            classes["pin_gated" if gated else "pin_ungated"] += clock
            classes["data_gated" if gated else "data_ungated"] += total - clock
        elif is_gate(cell):
            units[design.unit_of_named(name)]["gates"] += total
            classes["gates"] += total
        elif name in design.clock_cells:
            port, part = design.clock_cells[name]
            units["clock tree"]["clock_tree"] += total
            classes["gated_buffers" if part == "gated" else f"trunk_{port}"] += total
        elif is_tie(cell) or is_physical(cell):
            units["spares and ties"]["other"] += total
            classes["ties_physical"] += total
        elif name.startswith("spare_"):
            # the spare islands' logic gates: unconnected until a metal change uses them
            units["spares and ties"]["comb"] += total
            classes["combinational"] += total
        else:
            classes["combinational"] += total
            shares = design.shares[name]
            if not shares:
                units["unattributed"]["comb"] += total
                unattributed += total
            for unit, share in shares.items():
                units[unit]["comb"] += total * share
            if name in design.weak:
                weak += total
    for row in units.values():
        row["total"] = row["clock_pin"] + row["data"] + row["gates"] + row["comb"] + row["clock_tree"] + row["other"]
    return units, classes, unattributed, weak


def rst_table(headers, rows):
    """A simple reStructuredText table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value:.3f}"


def check_sum(name, label, ours, theirs):
    if abs(ours - theirs) > TOLERANCE_MW:
        fail(f"run {name}: {label} adds up to {ours:.4f} mW, sign-off's figure is {theirs:.4f} mW")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", required=True, nargs="+")
    parser.add_argument("--kit", choices=("ihp", "asap7"), default="ihp")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("NAME", "RUN_DIR", "SPLIT_TSV"))
    parser.add_argument("--busy", help="the run whose window is busy cycles")
    parser.add_argument("--frozen", help="the run whose window is frozen cycles")
    parser.add_argument("--whole", help="the run of the whole workload, for the gates' open share over it")
    options = parser.parse_args()

    global KIT
    KIT = options.kit
    directions = read_directions(options.lib)
    instances, outputs = read_netlist(options.netlist)
    design = Design(instances, outputs, directions)
    enables, children = read_gate_enables(options.rtl)
    options.out.mkdir(parents=True, exist_ok=True)

    results = {}
    for name, run_dir, split_path in options.run:
        run_dir = Path(run_dir)
        power = read_power(run_dir / "power" / "instances.tsv", instances)
        activity = read_activity(run_dir / "activity" / "activity.tcl")
        report = read_report(run_dir / "report.json")
        split, worst_gap, total_gap = read_split(split_path, power)
        if len(split) != sum(1 for cell, _ in instances.values() if is_flop(cell)):
            fail(f"{split_path}: {len(split)} flip-flops, the netlist has another count")
        units, classes, unattributed, weak = tally(design, power, split)
        total = sum(row["total"] for row in units.values())
        check_sum(name, "the units", total, report["power_mw"])
        check_sum(name, "the clock network (buffers and gates)",
                  classes["trunk_clk"] + classes["trunk_cfg_clk"] + classes["gated_buffers"] + classes["gates"],
                  report["clock_power_mw"])
        check_sum(name, "the flip-flops", classes["pin_gated"] + classes["pin_ungated"] + classes["data_gated"]
                  + classes["data_ungated"], report["sequential_power_mw"])
        results[name] = {"units": units, "classes": classes, "unattributed": unattributed, "weak": weak,
                         "report": report, "activity": activity, "worst_gap": worst_gap, "total_gap": total_gap,
                         "run_dir": str(run_dir)}

        # power by unit
        ns = report["workload_ns"]
        rows = []
        for unit in UNITS:
            row = units[unit]
            rows.append([unit, row["flops"], mw(row["clock_pin"]), mw(row["data"]), mw(row["gates"]),
                         mw(row["comb"]), mw(row["clock_tree"] + row["other"]), mw(row["total"]),
                         f"{row['total'] * ns / 1e3:.2f}", f"{100 * row['total'] / total:.1f}"])
        rows.append(["total", sum(row["flops"] for row in units.values()), "", "", "", "", "", mw(total),
                     f"{total * ns / 1e3:.2f}", "100.0"])
        heads = ["unit", "flops", "flop clock pins mW", "flop data mW", "clock gates mW", "logic mW",
                 "clock tree, ties mW", "total mW", "nJ", "%"]
        text = [f"Power by unit, run {name} ({run_dir}): {report['power_mw']:.3f} mW over "
                f"{ns:.3f} ns, {report['workload_energy_nj']:.2f} nJ (sign-off's figures). "
                f"Logic attributed by the output cone's endpoints (r14/power/tables.py); "
                f"unattributed {unattributed:.3f} mW ({100 * unattributed / total:.2f}%), cells whose unit "
                f"holds under half their endpoints {weak:.3f} mW ({100 * weak / total:.2f}%). Flip-flop "
                f"clock pins from r14/power/flop_split.tcl; its as-is power differs from sign-off's "
                f"by at most {worst_gap * 1e3:.6f} mW a flip-flop, {total_gap * 1e3:+.6f} mW in all.",
                "", rst_table(heads, rows)]
        (options.out / f"power_units_{name}.rst").write_text("\n".join(text) + "\n")
        print("\n".join(text) + "\n")

        # power by class
        pins = classes["pin_gated"] + classes["pin_ungated"]
        data = classes["data_gated"] + classes["data_ungated"]
        network = classes["trunk_clk"] + classes["trunk_cfg_clk"] + classes["gated_buffers"] + classes["gates"]
        rows = [
            ["clock network", mw(network), f"{network * ns / 1e3:.2f}", f"sign-off's clock {report['clock_power_mw']:.3f}"],
            ["  clk tree before the gates", mw(classes["trunk_clk"]), f"{classes['trunk_clk'] * ns / 1e3:.2f}", ""],
            ["  cfg_clk tree", mw(classes["trunk_cfg_clk"]), f"{classes['trunk_cfg_clk'] * ns / 1e3:.2f}", ""],
            ["  buffers behind clock gates", mw(classes["gated_buffers"]), f"{classes['gated_buffers'] * ns / 1e3:.2f}", ""],
            ["  clock gates", mw(classes["gates"]), f"{classes['gates'] * ns / 1e3:.2f}", f"{len(design.gates)} gates"],
            ["flip-flops' clock pins", mw(pins), f"{pins * ns / 1e3:.2f}", ""],
            ["  gated flip-flops", mw(classes["pin_gated"]), f"{classes['pin_gated'] * ns / 1e3:.2f}", ""],
            ["  ungated flip-flops", mw(classes["pin_ungated"]), f"{classes['pin_ungated'] * ns / 1e3:.2f}", ""],
            ["flip-flops' data", mw(data), f"{data * ns / 1e3:.2f}", ""],
            ["  gated flip-flops", mw(classes["data_gated"]), f"{classes['data_gated'] * ns / 1e3:.2f}", ""],
            ["  ungated flip-flops", mw(classes["data_ungated"]), f"{classes['data_ungated'] * ns / 1e3:.2f}", ""],
            ["combinational", mw(classes["combinational"]), f"{classes['combinational'] * ns / 1e3:.2f}",
             f"sign-off's {report['combinational_power_mw']:.3f}"],
            ["ties and physical cells", mw(classes["ties_physical"]), f"{classes['ties_physical'] * ns / 1e3:.2f}", ""],
            ["total", mw(total), f"{total * ns / 1e3:.2f}", f"sign-off's {report['power_mw']:.3f}"],
        ]
        gated = sum(1 for flop in design.roots.values() if flop in design.gates)
        text = [f"Power by class, run {name}: flip-flops {len(design.roots)} ({gated} behind "
                f"{len(design.gates)} clock gates, {len(design.roots) - gated} on a free clock).",
                "", rst_table(["class", "mW", "nJ", "note"], rows)]
        (options.out / f"power_classes_{name}.rst").write_text("\n".join(text) + "\n")
        print("\n".join(text) + "\n")

    # every run side by side
    names = [name for name, _, _ in options.run]
    heads = ["unit"] + [f"{name} mW" for name in names] + [f"{name} nJ" for name in names]
    rows = []
    for unit in UNITS:
        rows.append([unit] + [mw(results[name]["units"][unit]["total"]) for name in names]
                    + [f"{results[name]['units'][unit]['total'] * results[name]['report']['workload_ns'] / 1e3:.2f}"
                       for name in names])
    rows.append(["total"] + [mw(results[name]["report"]["power_mw"]) for name in names]
                + [f"{results[name]['report']['workload_energy_nj']:.2f}" for name in names])
    rows.append(["window ns"] + [f"{results[name]['report']['workload_ns']:.3f}" for name in names] + [""] * len(names))
    text = ["Power by unit, every run (sign-off's windows; nJ = mW x window).", "", rst_table(heads, rows)]
    (options.out / "power_summary.rst").write_text("\n".join(text) + "\n")
    print("\n".join(text) + "\n")

    if options.busy and options.frozen:
        clocked_tables(design, results, options.busy, options.frozen, enables, children, options.out, options.whole)


def gate_group(name):
    """A gate's group: its RTL path with generate indices as [*], without the cell."""
    return re.sub(r"\[\d+\]", "[*]", name.replace(".u_cell", ""))


def enable_of(name, enables, children):
    """The RTL enable of a gate instance path (u_cl0.u_regfile.g_entry[3].u_gate.u_cell)."""
    parts = [part for part in name.replace(".u_cell", "").split(".") if not part.startswith("g_")]
    module = "dsp_core"
    for part in parts[:-1]:
        module = children.get((module, part))
        if module is None:
            return "?"
    return enables.get((module, parts[-1]), "?")


def clocked_tables(design, results, busy, frozen, enables, children, out, whole=None):
    """Flip-flops whose clock runs in busy and in frozen cycles, by unit and by gate group;
    with whole, each gate group's open share over that run as well."""
    for name in (busy, frozen) + ((whole,) if whole else ()):
        if name not in results:
            fail(f"--busy/--frozen names a run not given: {name}")

    def share(run, root):
        activity = results[run]["activity"]
        if root in ("clk", "cfg_clk"):
            return 1.0
        key = f"{root}.GCLK"
        if key not in activity:
            fail(f"run {run}: no activity of {key}")
        clock = design.gates[root]
        return activity[key][0] / activity[clock][0]

    by_unit = {}
    by_group = {}
    for flop, root in design.roots.items():
        unit = design.unit_of_named(flop)
        row = by_unit.setdefault(unit, {"flops": 0, "free": 0, "busy_every": 0, "busy_some": 0, "busy_eq": 0.0,
                                        "frozen_every": 0, "frozen_some": 0, "frozen_eq": 0.0})
        row["flops"] += 1
        row["free"] += root in ("clk", "cfg_clk")
        for run, key in ((busy, "busy"), (frozen, "frozen")):
            value = share(run, root)
            row[f"{key}_eq"] += value
            if value >= 0.99:
                row[f"{key}_every"] += 1
            elif value > 0.0:
                row[f"{key}_some"] += 1
        group = "free clock " + root if root in ("clk", "cfg_clk") else gate_group(root)
        item = by_group.setdefault(group, {"gates": set(), "flops": 0, "units": set(), "enable": "",
                                           "busy": [], "frozen": [], "whole": []})
        item["flops"] += 1
        item["units"].add(unit)
        if root not in ("clk", "cfg_clk") and root not in item["gates"]:
            item["gates"].add(root)
            item["enable"] = enable_of(root, enables, children)
            item["busy"].append(share(busy, root))
            item["frozen"].append(share(frozen, root))
            if whole:
                item["whole"].append(share(whole, root))
        elif root in ("clk", "cfg_clk"):
            item["enable"] = "none (free clock)"
            item["busy"] = [1.0]
            item["frozen"] = [1.0]
            item["whole"] = [1.0]
    rows = []
    for unit in UNITS:
        if unit not in by_unit:
            continue
        row = by_unit[unit]
        rows.append([unit, row["flops"], row["free"], row["busy_every"], row["busy_some"], f"{row['busy_eq']:.0f}",
                     row["frozen_every"], row["frozen_some"], f"{row['frozen_eq']:.0f}"])
    rows.append(["total"] + [sum(row[key] for row in by_unit.values()) for key in ("flops", "free", "busy_every", "busy_some")]
                + [f"{sum(row['busy_eq'] for row in by_unit.values()):.0f}"]
                + [sum(row[key] for row in by_unit.values()) for key in ("frozen_every", "frozen_some")]
                + [f"{sum(row['frozen_eq'] for row in by_unit.values()):.0f}"])
    heads = ["unit", "flops", "free clock", f"{busy}: every cycle", f"{busy}: some cycles", f"{busy}: flops per cycle",
             f"{frozen}: every cycle", f"{frozen}: some cycles", f"{frozen}: flops per cycle"]
    text = [f"Flip-flops whose clock runs, by unit: in the window of run {busy} (busy) and of run {frozen} "
            f"(frozen). A flip-flop's share is its gate's GCLK toggle rate over its clock port's in the run's "
            f"window (1 on a free clock); 'every cycle' is a share of at least 0.99, 'flops per cycle' the sum "
            f"of the shares.", "", rst_table(heads, rows)]
    (out / "clocked_flops.rst").write_text("\n".join(text) + "\n")
    print("\n".join(text) + "\n")

    rows = []
    for group in sorted(by_group, key=lambda key: -by_group[key]["flops"]):
        item = by_group[group]
        busy_share = sum(item["busy"]) / len(item["busy"])
        frozen_share = sum(item["frozen"]) / len(item["frozen"])
        row = [group, len(item["gates"]), item["flops"], ", ".join(sorted(item["units"])), item["enable"],
               f"{busy_share:.3f}", f"{frozen_share:.3f}"]
        if whole:
            row.append(f"{sum(item['whole']) / len(item['whole']):.3f}")
        rows.append(row)
    heads = ["gate (RTL path)", "gates", "flops", "unit", "enable (RTL)", f"open share {busy}", f"open share {frozen}"]
    if whole:
        heads.append(f"open share {whole}")
    text = [f"Clock gates by RTL path, with their enables and mean open share (GCLK rises over clock rises) "
            f"in the windows of runs {busy} and {frozen}.", "", rst_table(heads, rows)]
    (out / "clock_gates.rst").write_text("\n".join(text) + "\n")
    print("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
