#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import sys

from kit_cells import KITS, kind_of, repeater_output_pin
from netlist_file import NetlistError, read_netlist

CHAIN_COUNT = 16
# chain 15 holds the register port's flops (Interface, section 11.2)
PORT_CLOCK_CHAIN = 15
CORE_CLOCK = "clk"
PORT_CLOCK = "cfg_clk"
SCAN_ENABLE = "scan_en"


class Design:
    def __init__(self, kit, module):
        self.kit = kit
        self.table = KITS[kit]
        self.ports = module["ports"]
        self.instances = module["instances"]

        # assigns join two names into one net
        self.alias = {}
        for target, source in module["assigns"]:
            self.alias[target] = source

        self.pins_on = {}
        for index, instance in enumerate(self.instances):
            instance["kind"] = kind_of(kit, instance["cell"])
            for pin, net in instance["pins"].items():
                if net is None:
                    continue
                net = self.net(net)
                instance["pins"][pin] = net
                self.pins_on.setdefault(net, []).append((index, pin))

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    def output_pins(self, instance):
        kind = instance["kind"]
        if kind == "scan_flops":
            return [pin for pin in self.table["outputs"] if instance["pins"].get(pin)]
        if kind in ("buffers", "inverters"):
            return [repeater_output_pin(self.kit, instance["cell"])]
        if kind == "clock_gates":
            return [self.table["clock_gate_output_pin"]]
        return []

    def driver(self, net):
        # the repeater or clock gate that drives a net, or the input port
        if self.ports.get(net) == "input":
            return ("port", net)
        for index, pin in self.pins_on.get(net, []):
            instance = self.instances[index]
            if pin in self.output_pins(instance) and instance["kind"] != "scan_flops":
                return ("instance", index)
        return None

    def source_port(self, net):
        # follow a net back through repeaters and clock gates to an input port
        inversions = 0
        for step in range(200):
            found = self.driver(net)
            if found is None:
                return None, inversions
            if found[0] == "port":
                return found[1], inversions
            instance = self.instances[found[1]]
            if instance["kind"] == "inverters":
                inversions += 1
            if instance["kind"] == "clock_gates":
                net = instance["pins"].get(self.table["clock_gate_input_pin"])
            else:
                net = instance["pins"].get(self.table["gate_input_pin"])
            if net is None:
                return None, inversions
        return None, inversions

    def chain_ends(self, net):
        # scan inputs and scan output ports reached from a net through repeaters
        ends = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.ports.get(net) == "output" and net.startswith("scan_out["):
                ends.append(("port", net, inversions))
            for index, pin in self.pins_on.get(net, []):
                instance = self.instances[index]
                kind = instance["kind"]
                if kind == "scan_flops" and pin == self.table["scan_input_pin"]:
                    ends.append(("flop", index, inversions))
                elif kind in ("buffers", "inverters") and pin == self.table["gate_input_pin"]:
                    output = instance["pins"].get(repeater_output_pin(self.kit, instance["cell"]))
                    if output is not None:
                        queue.append((output, inversions + (1 if kind == "inverters" else 0)))
        return ends


def trace_chain(design, chain, faults):
    # from scan_in[chain] to its scan output; returns flop indices and inversions
    start = f"scan_in[{chain}]"
    if design.ports.get(start) != "input":
        faults.append(f"chain {chain}: no input port {start}")
        return None
    order = []
    on_chain = set()
    inversions = 0
    ends = design.chain_ends(start)
    while True:
        if len(ends) != 1:
            where = design.instances[order[-1]]["name"] if order else start
            listing = ", ".join(str(end[1]) if end[0] == "port" else design.instances[end[1]]["name"] for end in ends)
            faults.append(f"chain {chain}: {len(ends)} scan inputs or outputs follow {where} ({listing})")
            return None
        kind, target, path_inversions = ends[0]
        inversions += path_inversions
        if kind == "port":
            if target != f"scan_out[{chain}]":
                faults.append(f"chain {chain}: ends on {target}")
                return None
            return order, inversions
        if target in on_chain:
            faults.append(f"chain {chain}: returns to {design.instances[target]['name']}")
            return None
        order.append(target)
        on_chain.add(target)
        instance = design.instances[target]
        ends = []
        for pin in design.output_pins(instance):
            pin_ends = design.chain_ends(instance["pins"][pin])
            if design.table["outputs"][pin]:
                pin_ends = [(end[0], end[1], end[2] + 1) for end in pin_ends]
            ends.extend(pin_ends)


def synchroniser_first_stages(rtl_folder, top):
    # instance paths of every dsp_sync, read from the RTL's instantiations
    instantiation = re.compile(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\(", re.M)
    children = {}
    for name in sorted(os.listdir(rtl_folder)):
        if not name.endswith(".sv"):
            continue
        with open(os.path.join(rtl_folder, name), encoding="utf-8") as handle:
            text = handle.read()
        match = re.search(r"^\s*module\s+(\w+)", text, re.M)
        if match is None:
            continue
        children[match.group(1)] = instantiation.findall(text)
    if top not in children:
        raise NetlistError(f"no module {top} in {rtl_folder}")
    paths = []
    queue = [(top, "")]
    while queue:
        module, prefix = queue.pop()
        for child, instance in children.get(module, []):
            path = prefix + instance
            if child == "dsp_sync":
                paths.append(path + ".stage1")
            elif child in children:
                queue.append((child, path + "."))
    return sorted(paths)


def read_report(path):
    # the flow's chain report: flop names by chain, in order
    chains = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "chain":
                continue
            if len(words) != 4:
                raise NetlistError(f"{path}: cannot read the line {line.strip()}")
            chains.setdefault(int(words[0]), []).append(words[2])
    return chains


def register_name(instance_name):
    # the netlist's flop name without the suffix that synthesis adds
    return instance_name.split("$")[0]


# exits 1 on a violation, 2 on an input that cannot be read or judged
def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--kit", required=True, choices=sorted(KITS))
    parser.add_argument("--rtl", required=True, help="folder of the RTL, for the synchronisers")
    parser.add_argument("--report", help="the flow's chain report, compared flop by flop")
    options = parser.parse_args(arguments)

    try:
        module = read_netlist(options.netlist)
        first_stages = synchroniser_first_stages(options.rtl, module["name"])
        report = read_report(options.report) if options.report else None
    except (OSError, UnicodeDecodeError, NetlistError, ValueError) as error:
        print(f"scan_chains: cannot read: {error}", file=sys.stderr)
        return 2
    if not first_stages:
        print("scan_chains: the RTL has no synchroniser", file=sys.stderr)
        return 2

    design = Design(options.kit, module)
    faults = []

    # flops
    scan_flops = [index for index, instance in enumerate(design.instances) if instance["kind"] == "scan_flops"]
    plain_flops = [index for index, instance in enumerate(design.instances) if instance["kind"] == "plain_flops"]
    if not scan_flops:
        print("scan_chains: the netlist has no scan flop", file=sys.stderr)
        return 2
    for index in plain_flops:
        faults.append(f"{design.instances[index]['name']}: {design.instances[index]['cell']} has no scan input")

    # chains
    chains = {}
    for chain in range(CHAIN_COUNT):
        traced = trace_chain(design, chain, faults)
        if traced is not None:
            chains[chain] = traced
    extra = sorted(port for port in design.ports if port.startswith("scan_in[") and int(port[8:-1]) >= CHAIN_COUNT)
    if extra:
        faults.append(f"ports beyond {CHAIN_COUNT} chains: {', '.join(extra)}")

    # every scan flop on exactly one chain
    chained = {}
    for chain, (order, inversions) in chains.items():
        for index in order:
            chained[index] = chain
    if len(chains) == CHAIN_COUNT:
        for index in scan_flops:
            if index not in chained:
                faults.append(f"{design.instances[index]['name']}: on no chain")

    # clock and scan enable of each flop
    for index in scan_flops:
        instance = design.instances[index]
        clock_net = instance["pins"].get(design.table["clock_pin"])
        clock, clock_inversions = design.source_port(clock_net) if clock_net else (None, 0)
        if clock not in (CORE_CLOCK, PORT_CLOCK) or clock_inversions % 2:
            faults.append(f"{instance['name']}: clock traced to {clock}, {clock_inversions} inversions")
        elif index in chained:
            wanted = PORT_CLOCK if chained[index] == PORT_CLOCK_CHAIN else CORE_CLOCK
            if clock != wanted:
                faults.append(f"{instance['name']}: on chain {chained[index]} with clock {clock}, planned {wanted}")
        enable_net = instance["pins"].get(design.table["scan_enable_pin"])
        enable, enable_inversions = design.source_port(enable_net) if enable_net else (None, 0)
        if enable != SCAN_ENABLE or enable_inversions % 2:
            faults.append(f"{instance['name']}: scan enable traced to {enable}, {enable_inversions} inversions")

    # balance of the core clock's chains
    core_lengths = [len(chains[chain][0]) for chain in chains if chain != PORT_CLOCK_CHAIN]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        faults.append(f"chains 0 to {PORT_CLOCK_CHAIN - 1}: lengths {min(core_lengths)} to {max(core_lengths)}, more than one apart")

    # no chain ends on a synchroniser's first stage
    names = {register_name(design.instances[index]["name"]): index for index in scan_flops}
    for path in first_stages:
        if path not in names:
            faults.append(f"synchroniser stage {path}: no flop of that name")
    for chain, (order, inversions) in chains.items():
        if order and register_name(design.instances[order[-1]]["name"]) in first_stages:
            faults.append(f"chain {chain}: ends on the synchroniser stage {design.instances[order[-1]]['name']}")

    # the flow's chain report
    if report is not None:
        for chain in range(CHAIN_COUNT):
            listed = report.get(chain)
            if listed is None:
                faults.append(f"chain {chain}: not in the report")
                continue
            if chain not in chains:
                continue
            traced = [design.instances[index]["name"] for index in chains[chain][0]]
            if traced != listed:
                faults.append(f"chain {chain}: {len(traced)} flops in the netlist differ from the report's {len(listed)}")

    for chain in sorted(chains):
        order, inversions = chains[chain]
        print(f"scan_chains: chain {chain} {len(order)} flops, {inversions} inversions, last {design.instances[order[-1]]['name'] if order else '-'}")
    for fault in faults:
        print(f"scan_chains: {fault}")
    if faults:
        print(f"scan_chains: FAIL, {len(faults)} faults in {len(scan_flops)} scan flops")
        return 1
    print(f"scan_chains: pass, {CHAIN_COUNT} chains, {len(scan_flops)} scan flops, synchronisers {', '.join(first_stages)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
