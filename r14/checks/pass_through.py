#!/usr/bin/env python3
"""The pass-through of a routed netlist: exactly two register stages and no other logic.

The pass-through (Architecture plan, sections 3 and 6; dsp_core specification, the
sample bus) takes pt_in_valid and pt_in_data[127:0] to pt_out_valid and
pt_out_data[127:0] through two registers on clk, so that each output is the input of
two cycles before. Release 1.4 keeps it so (Architecture plan, section 10: the
pass-through's two stages and no other logic). This check reads the flat netlist with
the kit's LEFs (pin directions) and asks, for each of the 129 bits:

- the output port pt_out_<bit> is driven, back through buffers and inverters only, by
  the output of one register (stage 2), with the inversions along the way and the
  register's output pin (Q, or the inverted Q_N) making no net inversion;
- that register's data pin D is driven the same way by one other register (stage 1);
- stage 1's D is driven the same way by the input port pt_in_<bit>;
- both registers are flops of the kit clocked from the port clk (through the tree's
  buffers and inverters, an even count; a clock gate is no part of it), and each with a
  reset pin has it on a tie-high cell or the constant 1 (no reset logic);
- the input port reaches, forward through buffers and inverters, no pin but stage 1's
  D; stage 1's output reaches no pin but stage 2's D and scan inputs of scan flops (the
  chain); stage 2's output reaches no pin but the output port and scan inputs: so no
  other logic hangs on the bus, and no register is shared by two bits.

With --bench-log (again for each log of the level's bench on the same netlist, written
by r14/checks/gate_bench.py), each log must also hold the bench's line
'pass-through: N cycles compared, each output the input of two cycles before' with N
above zero and end with BENCH PASS: the bench compares the outputs with the inputs of
two cycles before in every cycle (the locked tb/dsp_core_tb.sv), so the structure and
the cycle count are seen together.

    pass_through.py --netlist build/ihp_lp/eco/dsp_core.v --lef TECH.lef --lef CELLS.lef \\
        [--bench-log build/r14/checks_gatesim_eco/test=workload,cfg_period_ns=20.log ...]

Exits 0 when every bit holds, 1 with the failing bits named, 2 on an input that cannot
be read or judged (a missing file, a netlist without the ports, a log without the line).
"""
import argparse
import os
import re
import sys

# the project's check modules (checks/)
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))

from kit_cells import KITS, kind_of, repeater_output_pin  # noqa: E402
from lef_sizes import LefError  # noqa: E402
from netlist_file import NetlistError  # noqa: E402
from rev_ties import Netlist  # noqa: E402
from spare_cells import InputError, read_lef_pins  # noqa: E402

BITS = 128
CORE_CLOCK = "clk"
# tie-high cells by kit, and the reset pin of the kit's flops
TIE_HIGH = {"ihp": ("sg13g2_tiehi", "L_HI"), "asap7": ("TIEHIx1_ASAP7_75t_L", "H")}
RESET_PIN = {"ihp": "RESET_B", "asap7": None}
DATA_PIN = "D"
# longest repeater chain followed from one pin
TRACE_STEPS = 200
BENCH_COUNT = re.compile(r"^pass-through: (\d+) cycles compared, each output the input of two cycles before")
# faults listed in full, then counted
LISTED = 30


def bus_bits():
    """(input port, output port) of each bit: data 0 to 127, then valid."""
    pairs = [(f"pt_in_data[{bit}]", f"pt_out_data[{bit}]") for bit in range(BITS)]
    pairs.append(("pt_in_valid", "pt_out_valid"))
    return pairs


class Bus:
    """The netlist with the traces that this check needs."""

    def __init__(self, kit, netlist):
        self.kit = kit
        self.table = KITS[kit]
        self.netlist = netlist

    def kind(self, instance):
        return kind_of(self.kit, self.netlist.instances[instance]["cell"])

    def back(self, net):
        """From a net back through buffers and inverters to its source: ('port', name),
        ('register', instance, pin) or ('other', text), with the inversions passed."""
        inversions = 0
        for step in range(TRACE_STEPS):
            drivers = self.netlist.drivers(net)
            if len(drivers) != 1:
                return ("other", f"net {net} has {len(drivers)} drivers"), inversions
            instance, pin = drivers[0]
            if instance == "PIN":
                return ("port", pin), inversions
            kind = self.kind(instance)
            if kind in ("scan_flops", "plain_flops"):
                return ("register", instance, pin), inversions
            if kind not in ("buffers", "inverters"):
                cell = self.netlist.instances[instance]["cell"]
                return ("other", f"{instance} {pin} ({cell})"), inversions
            if kind == "inverters":
                inversions += 1
            net = self.netlist.instances[instance]["pins"].get(self.table["gate_input_pin"])
            if net is None:
                return ("other", f"{instance} has no input net"), inversions
        return ("other", f"more than {TRACE_STEPS} repeaters"), inversions

    def forward(self, net):
        """Pins reached from a net through buffers and inverters: (instance, pin) of other
        cells' inputs and ('PIN', port) of output ports."""
        reached = []
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.netlist.loads(net):
                if instance != "PIN" and self.kind(instance) in ("buffers", "inverters") \
                        and pin == self.table["gate_input_pin"]:
                    cell = self.netlist.instances[instance]["cell"]
                    output = self.netlist.instances[instance]["pins"].get(repeater_output_pin(self.kit, cell))
                    if output is not None:
                        queue.append(output)
                    continue
                reached.append((instance, pin))
        return reached

    def output_inverts(self, pin):
        """Whether a register's output pin gives the inverted state (Q_N, QN)."""
        return bool(self.table["outputs"].get(pin, pin in ("QN", "Q_N")))

    def clock_port(self, instance):
        """The port that a register's clock traces back to through buffers and
        inverters, with the inversions; a clock gate or other cell ends the trace."""
        net = self.netlist.instances[instance]["pins"].get(self.table["clock_pin"])
        if net is None:
            return None, 0
        source, inversions = self.back(net)
        if source[0] != "port":
            return None, inversions
        return source[1], inversions

    def reset_tied_high(self, instance):
        """True where the register has no reset pin, or its reset pin is on a tie-high
        cell's output or the constant 1."""
        pin = RESET_PIN.get(self.kit)
        cell = self.netlist.instances[instance]
        if pin is None:
            return True
        # the netlist reader leaves constants off the pin map
        net = cell["pins"].get(pin)
        if net is None:
            return False
        drivers = self.netlist.drivers(net)
        master, output = TIE_HIGH[self.kit]
        return len(drivers) == 1 and drivers[0][0] != "PIN" \
            and self.netlist.instances[drivers[0][0]]["cell"] == master and drivers[0][1] == output


def raw_reset_constant(path, kit):
    """Register names whose reset pin is written as the constant 1'b1 in the netlist text
    (the netlist reader drops constants from the pin map)."""
    pin = RESET_PIN.get(kit)
    if pin is None:
        return set()
    found = set()
    pattern = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    for match in pattern.finditer(text):
        if re.search(rf"\.{pin}\(\s*1'b1\s*\)", match.group(3)):
            found.add(match.group(2).replace("\\", ""))
    return found


def check_bit(bus, kit, in_port, out_port, used, constant_resets, faults):
    """One bit; returns (stage 1, stage 2) or None where it fails."""
    netlist = bus.netlist
    name = out_port
    # stage 2: the register that drives the output port
    out_net = netlist.resolve(out_port)
    source, inversions = bus.back(out_net)
    if source[0] != "register":
        faults.append(f"{name}: driven from {source[0]} {' '.join(source[1:])}, no register")
        return None
    stage2, pin2 = source[1], source[2]
    if (inversions + bus.output_inverts(pin2)) % 2:
        faults.append(f"{name}: {stage2} {pin2} reaches the port with a net inversion")
        return None
    # stage 1: the register that drives stage 2's data pin
    data2 = netlist.instances[stage2]["pins"].get(DATA_PIN)
    if data2 is None:
        faults.append(f"{name}: stage 2 {stage2} has no data net")
        return None
    source, inversions = bus.back(data2)
    if source[0] != "register":
        faults.append(f"{name}: stage 2 {stage2} D driven from {source[0]} {' '.join(source[1:])}, no register")
        return None
    stage1, pin1 = source[1], source[2]
    if stage1 == stage2:
        faults.append(f"{name}: {stage2} feeds itself")
        return None
    if (inversions + bus.output_inverts(pin1)) % 2:
        faults.append(f"{name}: {stage1} {pin1} reaches stage 2's D with a net inversion")
        return None
    # the input port on stage 1's data pin
    data1 = netlist.instances[stage1]["pins"].get(DATA_PIN)
    if data1 is None:
        faults.append(f"{name}: stage 1 {stage1} has no data net")
        return None
    source, inversions = bus.back(data1)
    if source != ("port", in_port) or inversions % 2:
        faults.append(f"{name}: stage 1 {stage1} D driven from {source[0]} {' '.join(source[1:])} with "
                      f"{inversions} inversions; planned the port {in_port}")
        return None
    # clocks and resets of both stages
    for stage in (stage1, stage2):
        port, clock_inversions = bus.clock_port(stage)
        if port != CORE_CLOCK or clock_inversions % 2:
            faults.append(f"{name}: {stage} clocked from {port} with {clock_inversions} inversions, not from {CORE_CLOCK}")
        if not (bus.reset_tied_high(stage) or stage in constant_resets):
            faults.append(f"{name}: {stage} has its reset on logic, not on a tie-high")
    # nothing else on the bus: the port's, stage 1's and stage 2's loads
    scan_input = bus.table["scan_input_pin"]

    def extra(loads, allowed):
        return [f"{i} {p}" for i, p in loads if (i, p) not in allowed
                and not (i != "PIN" and p == scan_input and bus.kind(i) == "scan_flops")]

    port_loads = bus.forward(netlist.resolve(in_port))
    others = [f"{i} {p}" for i, p in port_loads if (i, p) != (stage1, DATA_PIN)]
    if others:
        faults.append(f"{name}: {in_port} also reaches {', '.join(others[:4])}")
    others = extra(bus.forward(netlist.instances[stage1]["pins"][pin1]), {(stage2, DATA_PIN)})
    if others:
        faults.append(f"{name}: stage 1 {stage1} also reaches {', '.join(others[:4])}")
    others = extra(bus.forward(netlist.instances[stage2]["pins"][pin2]), {("PIN", out_port)})
    if others:
        faults.append(f"{name}: stage 2 {stage2} also reaches {', '.join(others[:4])}")
    for stage in (stage1, stage2):
        if stage in used:
            faults.append(f"{name}: {stage} is also a stage of {used[stage]}")
        used[stage] = name
    return stage1, stage2


def bench_counts(paths):
    """The bench's pass-through count and verdict of each log: [(path, count)]."""
    counts = []
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle]
        count = None
        for line in lines:
            match = BENCH_COUNT.match(line)
            if match:
                count = int(match.group(1))
        if count is None:
            raise InputError(f"{path}: no line 'pass-through: N cycles compared' of the bench")
        output = [line for line in lines if line.strip() and not line.startswith("--- standard error")]
        passed = "BENCH PASS" in (line.strip() for line in output) and not any("BENCH FAIL" in line for line in lines)
        counts.append((path, count, passed))
    return counts


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", default="ihp", choices=sorted(TIE_HIGH))
    parser.add_argument("--netlist", required=True, help="the flat routed netlist")
    parser.add_argument("--lef", action="append", required=True, help="a LEF of the kit (again for each)")
    parser.add_argument("--bench-log", action="append", default=[], help="a log of the level's bench on the netlist")
    options = parser.parse_args(arguments)

    try:
        lef_pins = read_lef_pins(options.lef)
        netlist = Netlist(options.netlist, lef_pins)
        constant_resets = raw_reset_constant(options.netlist, options.kit)
        for in_port, out_port in bus_bits():
            for port, direction in ((in_port, "input"), (out_port, "output")):
                if netlist.ports.get(port) != direction:
                    raise InputError(f"{options.netlist}: no {direction} port {port}")
        bus = Bus(options.kit, netlist)
        faults = []
        used = {}
        stages = {}
        for in_port, out_port in bus_bits():
            found = check_bit(bus, options.kit, in_port, out_port, used, constant_resets, faults)
            if found is not None:
                stages[out_port] = found
        counts = bench_counts(options.bench_log)
    except (OSError, UnicodeDecodeError, NetlistError, LefError, InputError, ValueError, KeyError) as error:
        print(f"pass_through: FAIL, cannot judge: {error}")
        return 2

    for path, count, passed in counts:
        print(f"pass_through: bench {path}: {count} cycles compared, {'BENCH PASS' if passed else 'not passed'}")
        if count <= 0:
            faults.append(f"bench {path}: the bench compared no cycle")
        if not passed:
            faults.append(f"bench {path}: the run did not pass")
    example = stages.get("pt_out_data[0]")
    if example:
        print(f"pass_through: bit 0: pt_in_data[0] -> {example[0]} -> {example[1]} -> pt_out_data[0]")
    for fault in faults[:LISTED]:
        print(f"pass_through: {fault}")
    if len(faults) > LISTED:
        print(f"pass_through: ... and {len(faults) - LISTED} more")
    if faults:
        print(f"pass_through: FAIL, {len(faults)} faults; {len(stages)} of {len(bus_bits())} bits traced")
        return 1
    cycles = sum(count for path, count, passed in counts)
    print(f"pass_through: pass, {len(stages)} bits each through two registers on {CORE_CLOCK} and buffers only, "
          f"no other load on the bus" + (f"; {len(counts)} bench runs compared {cycles} cycles" if counts else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
