#!/usr/bin/env python3
"""Forecast of a clock gate per spare island on ASAP7 (release 1.5, section 2; design review,
DR-24): what the islands' spare flops draw on a base's sign-off power run, against what a gate
of their own and its tie pair would draw in their place.

Inputs:
  --run RUN       one `signoff run ... --only power` folder of the base (its power/
                  instances.tsv, activity/activity.tcl, report.json)
  --gates FILE    r14/power/flop_split.tcl's table of the same run's clock gates
                  (SPLIT_GATES_OUT): each gate's power as is and closed (every pin but its
                  clock at zero toggles), for the closed gate's price at its place in the tree
  --lib FILE ...  the TT Liberty files, for the clock pins' capacitance and the supply
  --gate-master   the island gate's master (the smallest usable clock gate, ICGx1_ASAP7_75t_L)
  --tie-masters   the tie pair's masters (TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L)
  --enable-pin    the flip-flop whose data output's duty gives the share of time the gate is
                  open in function (release 1.4's form: GATE on the core's retimed reset rst,
                  high only in reset): rst$_DFF_P_.QN, whose duty is the share with rst low

The forecast, per island (spare_<island>_flop<k>, two flops an island on the base):
  saved   the spare flops' power less their leakage: with the clock stopped, D tied low and
          QN static, a flop draws its leakage alone (their CLK, D and Q toggles from the run)
  saved   the leaf clock net's switching on the flops' clock pins, 0.5 C V^2 f for each pin
          (C: the flop's CLK capacitance in the Liberty, f: the pin's toggle rate in the run)
  cost    a closed gate of the master, as the run's one instance of it draws closed (its
          clock pin's internal power at its place in the tree, and its leakage), plus its open
          share times what opening adds (the gate fit's g_open of r15/power/flop_fit.py is not
          needed: with GATE on rst the gate is open only in reset; what opening adds is
          priced by the gate's own as-is less closed power over its open share)
  cost    the leaf clock net's switching on the gate's clock pin (its CLK capacitance)
  cost    the tie pair's power: the mean power of each tie master's instances in the run
The wire of the leaf net is taken as unchanged (the gate sits in the island beside its two
flops), and the tree's buffers' internal power as unchanged by their load; both are said so
in the output.

Writes --out (text) and prints it. Exits 1 on a missing input, no spare flop, a master not
found in the run or the Liberty, or an island without exactly two spare flops.

    python3 r15/power/island_gate.py --run build/r15/power/r13_whole
        --gates build/r15/power/split/r13_whole_gates.tsv --lib LIB ... --out FILE
"""
import argparse
import csv
import gzip
import json
import re
import sys
from pathlib import Path

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"island_gate.py: FAIL {message}")
    sys.exit(1)


def open_text(path):
    return gzip.open(path, "rt", errors="replace") if str(path).endswith(".gz") else open(path, errors="replace")


def liberty_pin_caps(libs, wanted):
    """{(cell, pin): capacitance in fF} of the wanted cells' input pins, and the supply in V."""
    caps = {}
    voltage = None
    for lib in libs:
        try:
            handle = open_text(lib)
        except OSError as error:
            fail(f"cannot read {lib}: {error}")
        cell = None
        pin = None
        with handle:
            for line in handle:
                found = re.match(r"\s*voltage_map\s*\(\s*VDD\s*,\s*([\d.]+)\s*\)", line)
                if found:
                    voltage = float(found.group(1)) if voltage is None else voltage
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    pin = None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*capacitance\s*:\s*([\d.eE+-]+)\s*;", line)
                if found and (cell, pin) in wanted and (cell, pin) not in caps:
                    caps[(cell, pin)] = float(found.group(1))
    missing = [key for key in wanted if key not in caps]
    if missing:
        fail(f"no capacitance of {missing} in the Liberty files")
    if voltage is None:
        fail("no VDD voltage_map in the Liberty files")
    return caps, voltage


def read_power(path):
    rows = {}
    try:
        with open(path, encoding="utf-8") as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader, None)
            if header is None or header[:2] != ["instance", "cell"] or len(header) not in (6, 10):
                fail(f"{path}: not a power table (header {header})")
            for number, row in enumerate(reader, start=2):
                if len(row) != len(header):
                    fail(f"{path}: line {number} has {len(row)} fields, not {len(header)}")
                try:
                    rows[row[0].replace("\\", "")] = (row[1], [float(value) for value in row[2:]])
                except ValueError:
                    fail(f"{path}: line {number} has a field that is not a number")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return rows


def read_activity(path, names):
    found = {}
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            match = ACTIVITY.match(line.rstrip("\n"))
            if match:
                name = match.group(1).replace("\\", "")
                if name in names:
                    found[name] = (float(match.group(2)), float(match.group(3)))
    missing = [name for name in names if name not in found]
    if missing:
        fail(f"{path}: no activity of {missing[:3]}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", required=True, type=Path)
    parser.add_argument("--gates", required=True, type=Path)
    parser.add_argument("--lib", required=True, nargs="+")
    parser.add_argument("--gate-master", default="ICGx1_ASAP7_75t_L")
    parser.add_argument("--tie-masters", nargs="+", default=["TIEHIx1_ASAP7_75t_L", "TIELOx1_ASAP7_75t_L"])
    parser.add_argument("--enable-pin", default="rst$_DFF_P_.QN")
    parser.add_argument("--out", required=True, type=Path)
    options = parser.parse_args()

    power = read_power(options.run / "power" / "instances.tsv")
    gates = read_power(options.gates)
    try:
        figures = json.loads((options.run / "report.json").read_text())["figures"]
        run_ns = float(figures["workload_ns"])
        run_mw = float(figures["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{options.run}: no report figures ({error})")

    flops = {name: value for name, value in power.items() if re.match(r"spare_\w+_flop\d+$", name)}
    if not flops:
        fail("no spare flop (spare_<island>_flop<k>) in the run")
    islands = {}
    for name in flops:
        islands.setdefault(name.rsplit("_flop", 1)[0], []).append(name)
    uneven = [island for island, members in islands.items() if len(members) != 2]
    if uneven:
        fail(f"islands without two spare flops: {uneven[:3]}")
    flop_masters = {cell for cell, _ in flops.values()}
    if len(flop_masters) != 1:
        fail(f"the spare flops are of several masters: {sorted(flop_masters)}")
    flop_master = flop_masters.pop()

    closed = [values for cell, values in gates.values() if cell == options.gate_master]
    if not closed:
        fail(f"no {options.gate_master} in {options.gates}")
    # the table's columns: as-is internal, switching, leakage, total, then the same closed
    gate_as_is_uw = sum(values[3] for values in closed) / len(closed) * 1e6
    gate_closed_uw = sum(values[7] for values in closed) / len(closed) * 1e6
    gate_names = [name for name, (cell, _) in gates.items() if cell == options.gate_master]
    ties = {}
    for master in options.tie_masters:
        rows = [values for cell, values in power.values() if cell == master]
        if not rows:
            fail(f"no {master} in the run")
        ties[master] = sum(values[3] for values in rows) / len(rows) * 1e6

    caps, voltage = liberty_pin_caps(options.lib, [(flop_master, "CLK"), (options.gate_master, "CLK")])
    activity = read_activity(options.run / "activity" / "activity.tcl",
                             [f"{name}.CLK" for name in flops] + [f"{name}.CLK" for name in gate_names]
                             + [f"{name}.GCLK" for name in gate_names] + [options.enable_pin])
    # the gate's open share in function: the share of time that rst is high (its flop's QN low)
    open_share = 1.0 - activity[options.enable_pin][1]
    # what opening adds, from the run's instance(s) of the master: as-is less closed, over
    # their open share (GCLK toggles over CLK toggles)
    instance_open = sum(activity[f"{name}.GCLK"][0] / activity[f"{name}.CLK"][0] for name in gate_names) / len(gate_names)
    open_uw = (gate_as_is_uw - gate_closed_uw) / instance_open if instance_open > 0 else 0.0

    def pin_uw(cap_ff, toggles):
        return 0.5 * cap_ff * 1e-15 * voltage ** 2 * toggles * 1e6

    lines = [f"# Forecast of a clock gate per spare island, written by r15/power/island_gate.py from {options.run}",
             f"# (run {run_ns:.3f} ns, {run_mw:.4f} mW) and {options.gates}; {len(islands)} islands, "
             f"{len(flops)} spare flops ({flop_master}); gate {options.gate_master}, tie pair "
             f"{' + '.join(options.tie_masters)}; supply {voltage} V",
             f"{'island':14s} {'flops uW':>9s} {'leak uW':>8s} {'pins uW':>8s} {'gate uW':>8s} {'gate pin':>8s} "
             f"{'ties uW':>8s} {'net uW':>8s}"]
    totals = {"flops": 0.0, "leak": 0.0, "pins": 0.0, "gate": 0.0, "gate_pin": 0.0, "ties": 0.0, "net": 0.0}
    for island in sorted(islands):
        members = islands[island]
        flop_uw = sum(flops[name][1][3] for name in members) * 1e6
        leak_uw = sum(flops[name][1][2] for name in members) * 1e6
        clock = max(activity[f"{name}.CLK"][0] for name in members)
        pins = sum(pin_uw(caps[(flop_master, "CLK")], activity[f"{name}.CLK"][0]) for name in members)
        gate = gate_closed_uw + open_uw * open_share
        gate_pin = pin_uw(caps[(options.gate_master, "CLK")], clock)
        tie_uw = sum(ties.values())
        net = (flop_uw - leak_uw) + pins - gate - gate_pin - tie_uw
        for key, value in (("flops", flop_uw), ("leak", leak_uw), ("pins", pins), ("gate", gate),
                           ("gate_pin", gate_pin), ("ties", tie_uw), ("net", net)):
            totals[key] += value
        lines.append(f"{island:14s} {flop_uw:9.4f} {leak_uw:8.4f} {pins:8.4f} {gate:8.4f} {gate_pin:8.4f} "
                     f"{tie_uw:8.4f} {net:8.4f}")
    lines.append(f"{'all':14s} {totals['flops']:9.4f} {totals['leak']:8.4f} {totals['pins']:8.4f} {totals['gate']:8.4f} "
                 f"{totals['gate_pin']:8.4f} {totals['ties']:8.4f} {totals['net']:8.4f}")
    net_mw = totals["net"] / 1e3
    lines += [
        f"spare flops now: {totals['flops'] / 1e3:.4f} mW ({len(flops)} flops, leakage {totals['leak'] / 1e3:.5f} mW); "
        f"their clock pins' share of the leaf nets' switching {totals['pins'] / 1e3:.4f} mW "
        f"(CLK {caps[(flop_master, 'CLK')]:.3f} fF each)",
        f"gates: {options.gate_master} closed {gate_closed_uw:.4f} uW (the run's {len(closed)} instance(s), every pin "
        f"but CLK at zero toggles), open share {open_share:.4f} (rst high) at {open_uw:.3f} uW when open; its CLK "
        f"pin {caps[(options.gate_master, 'CLK')]:.3f} fF on the leaf net; tie pair {sum(ties.values()):.4f} uW",
        f"forecast saving of a gate per island: {net_mw:.4f} mW, {net_mw * run_ns / 1e3:.3f} nJ over the run "
        f"({100 * net_mw / run_mw:.2f}% of the run's power), for {3 * len(islands)} added cells "
        f"({len(islands)} gates and {len(islands)} tie pairs)",
        "not priced: the leaf nets' wire (the gate sits beside its two flops), the tree buffers' internal power "
        "as their load changes, and a tree that the added pin capacitance rebuilds differently",
    ]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text(text)


if __name__ == "__main__":
    main()
