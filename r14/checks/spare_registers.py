#!/usr/bin/env python3
"""Names the spare flops among the registers of a release 1.4 netlist, after checking their ties.

A copy of release 1.3's checks/spare_registers.py, changed for release 1.4's island gate
(Architecture plan, section 10): the record's roles gain the island's clock gate
(clockgate) and its tie pair (gatelo, gatehi), which r14/flow/spares.tcl writes where
the plan lists them; and where an island has a gate, each of its spare flops must be
clocked by that gate's output GCLK directly (no repeater between), and the gate's clock
input must trace back to clk (the clock trace below passes through the gate, as
checks/scan_chains.py's does). Nothing else changed. The gate itself and its pair are
judged by r14/checks/spare_cells.py; this script names the flops.

Release 1.3's text follows.

The release 1.3 base holds two spare scan flops in each spare island (Architecture plan,
section 9): stitched into the scan chains, clocked from clk, data input tied by a spare
tie cell of their island, outputs on the chain only. The project's own checks see them
as follows (found on the placed ASAP7 base, build/asap7_r13/place):

- checks/scan_chains.py counts them among the scan flops and passes, naming none;
- the scan flush (make scan-flush) shifts through them and passes, naming none;
- the equivalence step (make equivalence-place) proves the netlist with them as free
  registers that no compare point sees (scan_en held at 0), naming none;
- release 1.1's ladder map (eco/eqcheck_map.py) refuses them: no line of the ladder
  names them.

This script is the step that names them. From the flat netlist and the flow's record of
the spare cells (build/<kit>_r13/place/spares.txt) it checks:

- every flop of the record is in the netlist, once, as a scan flop of the kit;
- its data pin is on a net that one tie cell drives, that tie being a spare tie of the
  same island by the record, and every other pin on that net an input of a spare cell
  of the same island (no other logic shares the tie);
- its clock traces back, through buffers and inverters (an even count), to the port clk;
- nothing reads it: its outputs, followed through buffers and inverters, reach only
  scan inputs of scan flops and scan_out ports (a flop that a change uses is given as
  --used, and must be read and off its tie instead);
- every other register of the netlist is read by something besides the scan path, so
  that no register is let off as a spare without being listed and tied, and no register
  named spare_* is missing from the record;
- with --chains, the flow's chain report (the one the scan flush reads) lists each
  spare flop exactly once, and its chain and place are written down;
- with --ladder, the register ladder of the synthesis hints names every register of
  the netlist that is not a spare, by its instance name, one to one, and no spare:
  the spares are the registers that the ladder does not name, and each is named here.

It writes a table of the spare flops (--report) and prints a summary. Run by make
(r13/signoff.mk; this copy by r14/signoff.mk) as:

    python3 r14/checks/spare_registers.py --kit ihp --netlist build/ihp_lp/eco/dsp_core.v \\
        --spares build/ihp_lp/place/spares.txt \\
        [--chains build/ihp_lp/place/scan_chains.txt] \\
        [--ladder build/ihp_lp/synth/stages/ladder.txt] \\
        [--used spare_c2r1_flop0] --report build/r14/checks_chains_eco/spares.txt

Exits 0 when every check holds, 1 with the failing items named, 2 on an input that
cannot be read or judged (a missing file, an unread line, a record without islands).
"""

import argparse
import os
import re
import sys

# the project's check modules (checks/), which this copy reads as the original does
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))

from kit_cells import KITS, repeater_output_pin
from netlist_file import NetlistError, read_netlist
from scan_chains import Design, read_report

CORE_CLOCK = "clk"
SCAN_OUT = "scan_out["
DATA_PIN = "D"

# tie cells by kit: name pattern, output pin and the value it gives
TIES = {
    "asap7": [
        (re.compile(r"^TIELOx1_ASAP7_75t_(L|SL|R)$"), "L", 0),
        (re.compile(r"^TIEHIx1_ASAP7_75t_(L|SL|R)$"), "H", 1),
    ],
    "ihp": [
        (re.compile(r"^sg13g2_tielo$"), "L_LO", 0),
        (re.compile(r"^sg13g2_tiehi$"), "L_HI", 1),
    ],
}

# pin names that are outputs of the kits' cells: gates (Y, X, CON, SN), registers (Q, QN,
# Q_N), clock gates (GCLK) and ties (L, H, L_LO, L_HI). A spare cell's pin of one of these
# names on a tie net would drive it, and is a fault
OUTPUT_PINS = {"Y", "X", "CON", "SN", "Q", "QN", "Q_N", "GCLK", "L", "H", "L_LO", "L_HI"}

# the register outputs of plain flops and latches, which kit_cells gives for scan flops only
REGISTER_OUTPUTS = ("Q", "QN", "Q_N")

# the record's roles (r14/flow/spares.tcl): tie cells are 'tie' (tie-low) or 'tiehi';
# release 1.4 adds the island's clock gate and its own tie pair
ROLES = ("gate", "flop", "tie", "tiehi", "diode", "clockgate", "gatelo", "gatehi")
TIE_ROLES = ("tie", "tiehi")

# faults listed in full per kind, then counted
LISTED = 20


class InputError(Exception):
    pass


def read_record(path):
    """The flow's spares.txt: islands, then 'cell ISLAND NAME MASTER ROLE' lines."""
    islands = set()
    cells = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}, line {number}"
            if words[0] == "island" and len(words) == 6:
                islands.add(words[1])
            elif words[0] == "cell" and len(words) == 5:
                island, name, master, role = words[1:]
                if island not in islands:
                    raise InputError(f"{where}: cell {name} of island {island}, which no earlier line names")
                if role not in ROLES:
                    raise InputError(f"{where}: role '{role}' is none of {', '.join(ROLES)}")
                if name in cells:
                    raise InputError(f"{where}: cell {name} listed twice")
                cells[name] = {"island": island, "master": master, "role": role}
            else:
                raise InputError(f"{where}: cannot read '{line.strip()}'")
    if not islands:
        raise InputError(f"{path}: no island")
    return cells


def read_ladder(path):
    """The instance names that the ladder's register lines give (not '-'), in order."""
    named = []
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# generated-by:"):
        raise InputError(f"{path}: the first line is not the generated-by line of the synthesis")
    registers = 0
    for number, text in enumerate(lines, 1):
        fields = text.split("\t")
        if text.startswith("#") or not text.strip():
            continue
        if fields[0] == "stage" and len(fields) == 4:
            continue
        if len(fields) != 6:
            raise InputError(f"{path}, line {number}: cannot read '{text[:80]}'")
        registers += 1
        if fields[2] != "-":
            named.append(fields[2])
    if registers == 0:
        raise InputError(f"{path}: no register line")
    return named


class Netlist:
    """The netlist with what this check asks of it: registers, ties, readers of a net."""

    def __init__(self, kit, path):
        self.kit = kit
        self.table = KITS[kit]
        self.design = Design(kit, read_netlist(path))
        # every name that an assign joins into a net, so that a port reached through an
        # assign is seen
        self.names = {}
        for name in list(self.design.alias) + list(self.design.ports):
            self.names.setdefault(self.design.net(name), set()).add(name)
        self.by_name = {}
        for index, instance in enumerate(self.design.instances):
            self.by_name.setdefault(instance["name"], []).append(index)

    def instance(self, index):
        return self.design.instances[index]

    def is_register(self, index):
        return self.instance(index)["kind"] in ("scan_flops", "plain_flops")

    def register_outputs(self, index):
        instance = self.instance(index)
        if instance["kind"] == "scan_flops":
            return self.design.output_pins(instance)
        return [pin for pin in REGISTER_OUTPUTS if instance["pins"].get(pin)]

    def tie_of(self, index):
        """(output pin, value) of a tie cell, or None."""
        cell = self.instance(index)["cell"]
        for pattern, pin, value in TIES[self.kit]:
            if pattern.match(cell):
                return pin, value
        return None

    def drives(self, index, pin):
        """Whether a pin is an output of a cell kind that this check knows."""
        instance = self.instance(index)
        kind = instance["kind"]
        if kind in ("scan_flops", "plain_flops"):
            return pin in REGISTER_OUTPUTS
        if kind in ("buffers", "inverters"):
            return pin == repeater_output_pin(self.kit, instance["cell"])
        if kind == "clock_gates":
            return pin == self.table["clock_gate_output_pin"]
        tie = self.tie_of(index)
        return tie is not None and pin == tie[0]

    def readers(self, net):
        """What reads a net, followed through buffers and inverters; the scan path's ends
        (a scan flop's scan input, a scan_out port) do not count."""
        found = []
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for name in sorted(self.names.get(net, {net})):
                if self.design.ports.get(name) == "output" and not name.startswith(SCAN_OUT):
                    found.append(f"port {name}")
            for index, pin in self.design.pins_on.get(net, []):
                instance = self.instance(index)
                kind = instance["kind"]
                if self.drives(index, pin):
                    continue
                if kind == "scan_flops" and pin == self.table["scan_input_pin"]:
                    continue
                if kind in ("buffers", "inverters") and pin == self.table["gate_input_pin"]:
                    queue.append(instance["pins"].get(repeater_output_pin(self.kit, instance["cell"])))
                    continue
                found.append(f"{instance['name']}.{pin}")
        return found

    def register_readers(self, index):
        found = []
        for pin in self.register_outputs(index):
            found.extend(self.readers(self.instance(index)["pins"][pin]))
        return found


class Faults:
    def __init__(self):
        self.by_kind = {}

    def add(self, kind, text):
        self.by_kind.setdefault(kind, []).append(text)

    def count(self):
        return sum(len(items) for items in self.by_kind.values())

    def lines(self):
        for kind, items in self.by_kind.items():
            for text in items[:LISTED]:
                yield f"{kind}: {text}"
            if len(items) > LISTED:
                yield f"{kind}: and {len(items) - LISTED} more"


def check_tie(netlist, cells, name, island, net, faults):
    """The data pin's tie: one tie cell of the island drives the net, every other pin on
    it is an input of a spare cell of the same island. Returns (tie name, value) or None."""
    if net is None:
        faults.add("tie", f"{name}: data pin {DATA_PIN} is open")
        return None
    if net.startswith("const:"):
        faults.add("tie", f"{name}: data pin {DATA_PIN} is the constant {net[6:]}, not a spare tie's net")
        return None
    if any(netlist.design.ports.get(alias) for alias in netlist.names.get(net, {net})):
        faults.add("tie", f"{name}: data pin {DATA_PIN} is on a port's net {net}")
        return None
    ties = []
    others = []
    for index, pin in netlist.design.pins_on.get(net, []):
        tie = netlist.tie_of(index)
        if tie is not None and pin == tie[0]:
            ties.append((netlist.instance(index)["name"], tie[1]))
        else:
            others.append((netlist.instance(index)["name"], pin))
    if len(ties) != 1:
        faults.add("tie", f"{name}: data net {net} has {len(ties)} tie cells driving it"
                   + (f" ({', '.join(tie for tie, value in ties)})" if ties else ""))
        return None
    tie, value = ties[0]
    listed = cells.get(tie)
    if listed is None or listed["role"] not in TIE_ROLES or listed["island"] != island:
        where = "not in the record" if listed is None else f"a {listed['role']} of island {listed['island']}"
        faults.add("tie", f"{name}: data net {net} is driven by {tie}, {where}, not a spare tie of island {island}")
        return None
    prefix = f"spare_{island}_"
    for other, pin in others:
        if not other.startswith(prefix) or other not in cells:
            faults.add("tie", f"{name}: its tie net {net} also reaches {other}.{pin}, which is no spare cell of island {island}")
            return None
        if pin in OUTPUT_PINS:
            faults.add("tie", f"{name}: its tie net {net} is also on the output {other}.{pin}")
            return None
    return tie, value


def check_clock(netlist, name, instance, gate, faults):
    """The flop's clock traced to clk; where its island has a gate (release 1.4), the
    flop's clock net driven by that gate's GCLK directly. Returns the clock's port, with
    the gate's name before it where there is one."""
    net = instance["pins"].get(netlist.table["clock_pin"])
    clock, inversions = netlist.design.source_port(net) if net else (None, 0)
    if clock != CORE_CLOCK or inversions % 2:
        faults.add("clock", f"{name}: clock traced to {clock} with {inversions} inversions, not to {CORE_CLOCK}")
    if gate is None:
        return clock
    driver = netlist.design.driver(net) if net else None
    driven_by = netlist.instance(driver[1])["name"] if driver and driver[0] == "instance" else None
    if driven_by != gate:
        faults.add("clock", f"{name}: clock net {net} driven by {driven_by or driver}, not by its island's gate {gate}")
    return f"{gate} from {clock}"


def chain_places(report):
    places = {}
    for chain, names in report.items():
        for position, name in enumerate(names):
            places.setdefault(name, []).append((chain, position))
    return places


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", required=True, choices=sorted(TIES))
    parser.add_argument("--netlist", required=True, help="the flat netlist (placed or routed)")
    parser.add_argument("--spares", required=True, help="the flow's record of the spare cells, spares.txt")
    parser.add_argument("--chains", help="the flow's chain report, scan_chains.txt")
    parser.add_argument("--ladder", help="ladder.txt of the synthesis hints")
    parser.add_argument("--used", action="append", default=[], help="a spare flop that a change uses (again for each)")
    parser.add_argument("--report", help="the table of the spare flops, written here")
    options = parser.parse_args(arguments)

    try:
        cells = read_record(options.spares)
        netlist = Netlist(options.kit, options.netlist)
        report = read_report(options.chains) if options.chains else None
        ladder = read_ladder(options.ladder) if options.ladder else None
    except (OSError, UnicodeDecodeError, NetlistError, InputError, ValueError) as error:
        print(f"spare_registers: cannot read: {error}", file=sys.stderr)
        return 2

    registers = [index for index in range(len(netlist.design.instances)) if netlist.is_register(index)]
    if not registers:
        print(f"spare_registers: cannot judge: {options.netlist} holds no register of the kit", file=sys.stderr)
        return 2
    spares = sorted(name for name, cell in cells.items() if cell["role"] == "flop")
    # the island gates of release 1.4, by island
    gates = {cell["island"]: name for name, cell in cells.items() if cell["role"] == "clockgate"}
    faults = Faults()
    if not spares:
        faults.add("record", f"{options.spares} lists no spare flop")
    for name in options.used:
        if name not in spares:
            faults.add("used", f"{name} is given as used but is no spare flop of the record")
    places = chain_places(report) if report is not None else {}

    # each spare flop of the record
    rows = []
    spare_indices = set()
    for name in spares:
        island = cells[name]["island"]
        found = netlist.by_name.get(name, [])
        if len(found) != 1:
            faults.add("presence", f"{name}: {len(found)} instances of that name in the netlist")
            continue
        index = found[0]
        spare_indices.add(index)
        instance = netlist.instance(index)
        if instance["kind"] != "scan_flops":
            faults.add("presence", f"{name}: {instance['cell']} is not a scan flop of the kit")
            continue
        clock = check_clock(netlist, name, instance, gates.get(island), faults)
        readers = netlist.register_readers(index)
        data = instance["pins"].get(DATA_PIN)
        if name in options.used:
            # a spare that a change uses: read, and its data no longer on a spare tie
            tie = None
            if not readers:
                faults.add("used", f"{name}: given as used, but nothing reads it")
            if data and not data.startswith("const:") and any(
                    netlist.tie_of(other) for other, pin in netlist.design.pins_on.get(data, [])):
                faults.add("used", f"{name}: given as used, but its data net {data} is on a tie cell")
            state = "used"
        else:
            tie = check_tie(netlist, cells, name, island, data, faults)
            if readers:
                faults.add("read", f"{name}: a listed spare, but read by {', '.join(readers[:3])}"
                           + (" .." if len(readers) > 3 else ""))
            state = "spare"
        chain = position = "-"
        if report is not None:
            listed = places.get(name, [])
            if len(listed) != 1:
                faults.add("chains", f"{name}: listed {len(listed)} times in the chain report {options.chains}")
            else:
                chain, position = listed[0]
        rows.append([name, island, instance["cell"], state, data or "-", tie[0] if tie else "-",
                     str(tie[1]) if tie else "-", clock or "-", str(chain), str(position),
                     ", ".join(readers[:3]) if readers else "nothing"])

    # every other register: read by more than the scan path, and not named spare_*
    others = [index for index in registers if index not in spare_indices]
    for index in others:
        instance = netlist.instance(index)
        if instance["name"].startswith("spare_"):
            faults.add("unlisted", f"{instance['name']}: a register named spare_* that the record does not list as a flop")
        elif not netlist.register_readers(index):
            faults.add("unread", f"{instance['name']}: nothing but the scan path reads it, and it is no listed spare")

    # the ladder names every register but the spares, one to one
    if ladder is not None:
        register_names = {netlist.instance(index)["name"] for index in registers}
        seen = set()
        for name in ladder:
            if name in seen:
                faults.add("ladder", f"{name}: named by two lines of the ladder")
            seen.add(name)
            if name in spares:
                faults.add("ladder", f"{name}: a spare flop, but the ladder names it")
            elif name not in register_names:
                faults.add("ladder", f"{name}: named by the ladder, but no register of the netlist has that name")
        for index in others:
            name = netlist.instance(index)["name"]
            if name not in seen:
                faults.add("ladder", f"{name}: a register of the netlist that the ladder does not name, and no spare")

    # the table
    if options.report:
        sources = [options.netlist, options.spares] + [path for path in (options.chains, options.ladder) if path]
        with open(options.report, "w", encoding="utf-8") as handle:
            handle.write(f"# written by r14/checks/spare_registers.py from {', '.join(sources)}\n")
            handle.write("# spare flop\tisland\tcell\tstate\tdata net\ttie\ttie value\tclock\tchain\tposition\tread by\n")
            for row in rows:
                handle.write("\t".join(row) + "\n")

    for line in faults.lines():
        print(f"spare_registers: {line}")
    if faults.count():
        print(f"spare_registers: FAIL, {faults.count()} faults; {len(spares)} spare flops in the record, "
              f"{len(registers)} registers in {options.netlist}")
        return 1
    unused = len(spares) - len(options.used)
    through = f" through its island's gate ({len(gates)} gates)" if gates else ""
    parts = [f"{unused} spare flops named, each tied by a spare tie of its island, clocked from {CORE_CLOCK}"
             f"{through} and read by nothing but the scan path"]
    if options.used:
        parts.append(f"{len(options.used)} used by the change and read")
    if report is not None:
        chains = sorted({int(row[8]) for row in rows})
        parts.append(f"each on one chain of the report (chains {', '.join(str(chain) for chain in chains)})")
    if ladder is not None:
        parts.append(f"the ladder names the other {len(others)} registers, one to one, and no spare")
    else:
        parts.append(f"the other {len(others)} registers each read")
    print(f"spare_registers: pass, {'; '.join(parts)}"
          + (f"; table {options.report}" if options.report else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
