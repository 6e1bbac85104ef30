#!/usr/bin/env python3
"""Revision field REV of a release 1.3 layout (Architecture plan, section 9; design
review, DR-16): its 16 tie cells, eight nets and value, in the routed netlist and DEF.

REV bit i (ID bit 8 + i) comes from the pair u_cfg_core.u_rev_<i>.u_tie_hi and
u_tie_lo; the netlist may write the names escaped (\\u_cfg_core.u_rev_0.u_tie_hi ),
with '/' or flattened with '_' between the levels: any of '.', '/' and '_' is taken. The
check reads the flat netlist (connections) and the DEF (places, and the same nets again)
with the kit's LEFs (pin directions, cell sizes), and asks:

- each of the 16 cells there once, with its kit master (TIEHIx1_ASAP7_75t_L pin H,
  TIELOx1_ASAP7_75t_L pin L | sg13g2_tiehi pin L_HI, sg13g2_tielo pin L_LO), and no
  other cell named after one of them (a copy that tie repair makes, as <name>_1);
- per bit, one output of the pair on a net with at least one load, whose only driver is
  that output (no other cell drives it: not merged, not buffered), and the pair's other
  output open (no net, or a net with no other pin); the eight nets distinct;
- each bit's net reaching, forward through combinational cells, its own read-data
  register u_cfg_core.read_data[8 + i] (the read mux's output) and none of the other
  seven of read_data[15:8]: so the bits are not swapped;
- the value that the connections give (a bit is 1 where its net comes from the tie-high)
  equal to the expected value given;
- the DEF holding the same 16 cells with the same masters, placed, and on each bit's net
  the same pins as the netlist; each tie within the bound given (Manhattan distance
  between placement boxes, in um) of its own bit's read-data register, or with
  --bound-to any of the nearest of the eight. The table gives both distances and the
  length to the farthest load of each bit's net.

Run as:
  rev_ties.py --kit asap7 --netlist build/asap7_r13/eco/dsp_core.v \
      --def build/asap7_r13/eco/dsp_core.def --lef TECH.lef --lef CELLS.lef \
      --expect 0x10 --bound 10 [--bound-to own|any]
Exits 0 with the table of bits, 1 with the failing items named, 2 on an input that
cannot be read or judged.
"""
import argparse
import re
import sys

from def_file import DefError
from kit_cells import KITS
from lef_sizes import LefError, read_sizes
from netlist_file import NetlistError, read_netlist
from spare_cells import InputError, Layout, box_distance, read_lef_pins, text_box

BITS = 8
# REV bit i is ID bit FIRST_ID_BIT + i, registered in u_cfg_core.read_data[FIRST_ID_BIT + i]
FIRST_ID_BIT = 8
TIES = {
    "asap7": {"hi": ("TIEHIx1_ASAP7_75t_L", "H"), "lo": ("TIELOx1_ASAP7_75t_L", "L")},
    "ihp": {"hi": ("sg13g2_tiehi", "L_HI"), "lo": ("sg13g2_tielo", "L_LO")},
}
TIE_NAME = re.compile(r"^u_cfg_core[./_]u_rev_(\d+)[./_]u_tie_(hi|lo)(.*)$")
READ_DATA_NAME = re.compile(r"^u_cfg_core[./_]read_data(?:_reg)?(?:\[(\d+)\]|_(\d+)_?)(?:\$\S*)?$")
# largest forward cone, in cells, followed from one bit's net
CONE_LIMIT = 5000


def plain(name):
    """A name without the escapes of Verilog or DEF."""
    return name.replace("\\", "")


def is_register(kit, master):
    table = KITS[kit]
    return bool(table["scan_flops"].match(master) or table["plain_flops"].match(master)
                or table["clock_gates"].match(master))


class Netlist:
    """A flat netlist's pins by net, with directions from the LEF."""

    def __init__(self, path, lef_pins):
        module = read_netlist(path)
        self.ports = module["ports"]
        self.lef_pins = lef_pins
        alias = {}
        for target, source in module["assigns"]:
            alias[target] = source
        self.alias = alias
        self.instances = {}
        self.pins_on = {}
        for instance in module["instances"]:
            name = plain(instance["name"])
            if name in self.instances:
                raise NetlistError(f"instance {name} written twice")
            pins = {}
            for pin, net in instance["pins"].items():
                if net is None or net.startswith("const:"):
                    continue
                net = self.resolve(net)
                pins[pin] = net
                self.pins_on.setdefault(net, []).append((name, pin))
            self.instances[name] = {"cell": instance["cell"], "pins": pins}
        for port, direction in self.ports.items():
            self.pins_on.setdefault(self.resolve(port), []).append(("PIN", port))

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def direction(self, instance, pin):
        if instance == "PIN":
            return {"input": "OUTPUT", "output": "INPUT"}.get(self.ports[pin], "INOUT")
        master = self.instances[instance]["cell"]
        macro = self.lef_pins.get(master)
        if macro is None:
            raise InputError(f"master {master} of {instance} is in no LEF given")
        if pin not in macro["pins"]:
            raise InputError(f"pin {pin} of {instance} is no signal pin of {master} in the LEF")
        return macro["pins"][pin]

    def drivers(self, net):
        return [(i, p) for i, p in self.pins_on.get(net, []) if self.direction(i, p) == "OUTPUT"]

    def loads(self, net):
        return [(i, p) for i, p in self.pins_on.get(net, []) if self.direction(i, p) == "INPUT"]

    def outputs(self, instance):
        master = self.instances[instance]["cell"]
        macro = self.lef_pins.get(master)
        if macro is None:
            raise InputError(f"master {master} of {instance} is in no LEF given")
        return [pin for pin, direction in macro["pins"].items() if direction == "OUTPUT"]


def find_cells(netlist, kit, faults):
    """The 16 REV ties by (bit, side) and the read-data registers by ID bit."""
    ties = {}
    registers = {}
    for name, instance in netlist.instances.items():
        match = TIE_NAME.match(name)
        if match:
            bit, side, rest = int(match.group(1)), match.group(2), match.group(3)
            if rest or bit >= BITS:
                faults.append(f"{name} ({instance['cell']}): a cell named after a REV tie that is none of the 16")
                continue
            ties.setdefault((bit, side), []).append(name)
        match = READ_DATA_NAME.match(name)
        if match and is_register(kit, instance["cell"]):
            index = int(match.group(1) if match.group(1) is not None else match.group(2))
            registers.setdefault(index, []).append(name)
    found = {}
    for bit in range(BITS):
        for side in ("hi", "lo"):
            names = ties.get((bit, side), [])
            master, pin = TIES[kit][side]
            if len(names) != 1:
                faults.append(f"bit {bit}: {len(names)} cells u_cfg_core.u_rev_{bit}.u_tie_{side} in the netlist"
                              + (f" ({', '.join(names)})" if names else ""))
                continue
            name = names[0]
            if netlist.instances[name]["cell"] != master:
                faults.append(f"bit {bit}: {name} is {netlist.instances[name]['cell']}, planned {master}")
                continue
            found[(bit, side)] = name
    read_data = {}
    for bit in range(BITS):
        index = FIRST_ID_BIT + bit
        names = registers.get(index, [])
        if len(names) != 1:
            faults.append(f"bit {bit}: {len(names)} registers u_cfg_core.read_data[{index}] in the netlist")
        else:
            read_data[bit] = names[0]
    return found, read_data


def open_output(pins_on, instance, net):
    """No net, or a net with no other pin."""
    return net is None or all(other[0] == instance for other in pins_on.get(net, []))


def bit_nets(netlist, kit, ties, faults):
    """Per bit: (value, side, tie, net, loads) where the connections decide it."""
    bits = {}
    for bit in range(BITS):
        if (bit, "hi") not in ties or (bit, "lo") not in ties:
            continue
        nets = {}
        for side in ("hi", "lo"):
            name = ties[(bit, side)]
            nets[side] = netlist.instances[name]["pins"].get(TIES[kit][side][1])
        if nets["hi"] is not None and nets["hi"] == nets["lo"]:
            faults.append(f"bit {bit}: both ties on the net {nets['hi']}")
            continue
        loaded = [side for side in ("hi", "lo") if nets[side] is not None and netlist.loads(nets[side])]
        if len(loaded) != 1:
            faults.append(f"bit {bit}: {len(loaded)} of the pair's outputs have loads"
                          + (" (hi and lo)" if len(loaded) == 2 else ": REV bit has no net"))
            continue
        side = loaded[0]
        other = "lo" if side == "hi" else "hi"
        tie = ties[(bit, side)]
        net = nets[side]
        if not open_output(netlist.pins_on, ties[(bit, other)], nets[other]):
            pins = [f"{i} {p}" for i, p in netlist.pins_on[nets[other]] if i != ties[(bit, other)]]
            faults.append(f"bit {bit}: {ties[(bit, other)]} is not open: net {nets[other]} with {', '.join(pins[:4])}")
        drivers = netlist.drivers(net)
        if drivers != [(tie, TIES[kit][side][1])]:
            listed = ", ".join(f"{i} {p}" for i, p in drivers)
            faults.append(f"bit {bit}: net {net} has the drivers {listed}; planned {tie} alone")
        bits[bit] = {"value": 1 if side == "hi" else 0, "side": side, "tie": tie, "net": net,
                     "loads": netlist.loads(net)}
    # eight distinct nets
    by_net = {}
    for bit, found in bits.items():
        by_net.setdefault(found["net"], []).append(bit)
    for net, shared in by_net.items():
        if len(shared) > 1:
            faults.append(f"bits {', '.join(map(str, shared))} share the net {net}")
    return bits


def cone_registers(netlist, kit, net):
    """Registers reached forward from a net through combinational cells, with the pin."""
    reached = set()
    queue = [net]
    seen_nets = set()
    cells = set()
    while queue:
        net = queue.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for instance, pin in netlist.loads(net):
            if instance == "PIN":
                continue
            if is_register(kit, netlist.instances[instance]["cell"]):
                reached.add((instance, pin))
                continue
            if instance in cells:
                continue
            cells.add(instance)
            if len(cells) > CONE_LIMIT:
                raise InputError(f"the cone from {net} passes {CONE_LIMIT} cells")
            for output in netlist.outputs(instance):
                following = netlist.instances[instance]["pins"].get(output)
                if following is not None:
                    queue.append(following)
    return reached


def check_cones(netlist, kit, bits, read_data, faults):
    names = {name: bit for bit, name in read_data.items()}
    for bit, found in sorted(bits.items()):
        reached = cone_registers(netlist, kit, found["net"])
        ours = sorted((names[name], pin) for name, pin in reached if name in names)
        found["reaches"] = ours
        if bit in read_data and (bit, "D") not in ours:
            faults.append(f"bit {bit}: net {found['net']} does not reach the D pin of {read_data[bit]}")
        others = sorted({other for other, pin in ours if other != bit})
        if others:
            faults.append(f"bit {bit}: net {found['net']} reaches the read-data registers of REV bits "
                          f"{', '.join(map(str, others))}")


def check_layout(layout, netlist, kit, ties, read_data, bits, bound, bound_to, faults):
    """Same cells and nets in the DEF; each tie within the bound of its bit's register
    (bound_to 'own') or of the nearest of the eight (bound_to 'any'). Returns the
    distances (um) of each tie from its bit's register and from the nearest of the eight;
    each bit's driving tie's distance from the farthest cell that its net loads is kept
    in bits, for the table."""
    distances = {}
    nearest = {}
    register_boxes = [layout.box(name) for name in read_data.values()
                      if name in layout.components and layout.box(name) is not None]
    for (bit, side), name in sorted(ties.items()):
        component = layout.components.get(name)
        master = netlist.instances[name]["cell"]
        if component is None:
            faults.append(f"bit {bit}: {name} is not in the DEF")
            continue
        if component["macro"] != master:
            faults.append(f"bit {bit}: {name} is {component['macro']} in the DEF, {master} in the netlist")
            continue
        box = layout.box(name)
        if box is None:
            faults.append(f"bit {bit}: {name} is not placed")
            continue
        if register_boxes:
            nearest[(bit, side)] = min(box_distance(box, other) for other in register_boxes)
            if bound_to == "any" and nearest[(bit, side)] > bound:
                faults.append(f"bit {bit}: {name} at {text_box(box)} is {nearest[(bit, side)]:.3f} um from the "
                              f"nearest read-data register of REV, bound {bound:g} um")
        register = read_data.get(bit)
        if register is None:
            continue
        if register not in layout.components or layout.box(register) is None:
            faults.append(f"bit {bit}: {register} is not placed in the DEF")
            continue
        distance = box_distance(box, layout.box(register))
        distances[(bit, side)] = distance
        if bound_to == "own" and distance > bound:
            faults.append(f"bit {bit}: {name} at {text_box(box)} is {distance:.3f} um from {register}, bound {bound:g} um")
    # each bit's net with the netlist's pins, the other output open
    for bit, found in sorted(bits.items()):
        tie_box = layout.box(found["tie"]) if found["tie"] in layout.components else None
        load_boxes = [layout.box(i) for i, p in found["loads"] if i != "PIN" and i in layout.components]
        if tie_box is not None and load_boxes and None not in load_boxes:
            found["load_distance"] = max(box_distance(tie_box, other) for other in load_boxes)
        pin = TIES[kit][found["side"]][1]
        net = layout.net_of.get((found["tie"], pin))
        if net is None:
            faults.append(f"bit {bit}: {found['tie']} {pin} has no net in the DEF")
            continue
        in_def = sorted(layout.nets[net])
        in_netlist = sorted(netlist.pins_on[found["net"]])
        if in_def != in_netlist:
            missing = sorted(set(in_netlist) - set(in_def))
            extra = sorted(set(in_def) - set(in_netlist))
            faults.append(f"bit {bit}: the DEF's net {net} differs from the netlist's {found['net']}: "
                          f"missing {missing[:4]}, added {extra[:4]}")
        other = "lo" if found["side"] == "hi" else "hi"
        other_name = ties.get((bit, other))
        if other_name is not None and other_name in layout.components:
            other_pin = TIES[kit][other][1]
            other_net = layout.net_of.get((other_name, other_pin))
            if other_net is not None and any(i != other_name for i, p in layout.nets[other_net]):
                faults.append(f"bit {bit}: {other_name} is not open in the DEF: net {other_net}")
    return distances, nearest


def figure(value):
    return f"{value:.3f}" if value is not None else "-"


def table(bits, ties, read_data, distances, nearest):
    """One row a bit: hi um and lo um are each tie's distance from the bit's register
    (the bound applies to these), near um the larger of the pair's distances from the
    nearest of the eight registers, load um the driving tie's from its farthest load."""
    lines = ["bit  ID bit  value  from  net                   loads  register                            "
             "  hi um    lo um  near um  load um"]
    for bit in range(BITS):
        found = bits.get(bit) or {}
        near = [nearest[(bit, side)] for side in ("hi", "lo") if (bit, side) in nearest]
        lines.append(
            f"{bit:>3}  {FIRST_ID_BIT + bit:>6}  {found.get('value', '-'):>5}  "
            f"{found.get('side', '-'):<4}  {found.get('net', '-'):<20}  "
            f"{len(found['loads']) if found else '-':>5}  {read_data.get(bit, '-'):<34}  "
            f"{figure(distances.get((bit, 'hi'))):>7}  {figure(distances.get((bit, 'lo'))):>7}  "
            f"{figure(max(near) if near else None):>7}  {figure(found.get('load_distance')):>7}")
    return lines


def value_of(text):
    try:
        value = int(text, 0)
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not a number") from None
    if not 0 <= value < 1 << BITS:
        raise argparse.ArgumentTypeError(f"{text} does not fit in {BITS} bits")
    return value


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", required=True, choices=sorted(TIES))
    parser.add_argument("--netlist", required=True, help="the layout's flat Verilog netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF")
    parser.add_argument("--lef", action="append", required=True, help="a LEF of the kit (again for each)")
    parser.add_argument("--expect", required=True, type=value_of, help="REV expected, as 0x10")
    parser.add_argument("--bound", required=True, type=float, help="largest distance of a tie from a read-data register, um")
    parser.add_argument("--bound-to", choices=("own", "any"), default="own",
                        help="the bound holds to the tie's own bit's register (own) or to the nearest of the eight (any)")
    options = parser.parse_args(arguments)

    faults = []
    try:
        lef_pins = read_lef_pins(options.lef)
        sizes = read_sizes(options.lef)
        netlist = Netlist(options.netlist, lef_pins)
        layout = Layout(options.def_path, lef_pins, sizes)
        ties, read_data = find_cells(netlist, options.kit, faults)
        bits = bit_nets(netlist, options.kit, ties, faults)
        check_cones(netlist, options.kit, bits, read_data, faults)
        distances, nearest = check_layout(layout, netlist, options.kit, ties, read_data, bits,
                                          options.bound, options.bound_to, faults)
    except (OSError, UnicodeDecodeError, NetlistError, DefError, LefError, InputError, ValueError) as error:
        print(f"rev_ties: FAIL, cannot judge: {error}")
        return 2

    value = None
    if len(bits) == BITS:
        value = sum(found["value"] << bit for bit, found in bits.items())
    print(f"rev_ties: {options.netlist} and {options.def_path}")
    for line in table(bits, ties, read_data, distances, nearest):
        print(f"rev_ties: {line}")
    if value is None:
        faults.append(f"REV cannot be read: {BITS - len(bits)} bits have no net of their own")
    elif value != options.expect:
        faults.append(f"REV reads 0x{value:02X}, expected 0x{options.expect:02X}")
    for fault in faults:
        print(f"rev_ties: {fault}")
    if faults:
        print(f"rev_ties: FAIL, {len(faults)} faults")
        return 1
    if options.bound_to == "own":
        worst = max(distances.values())
        whose = "its own bit's read-data register"
    else:
        worst = max(nearest.values())
        whose = "the nearest read-data register of REV"
    print(f"rev_ties: pass, REV 0x{value:02X} from {len(ties)} tie cells on {len(bits)} nets, "
          f"each tie within {worst:.3f} um of {whose} (bound {options.bound:g} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
