#!/usr/bin/env python3
"""The D nets' drivers of the registers that release 1.4 isolates (measures f1 to f6), priced
on an ASAP7 base's sign-off power run (release 1.5, section 2).

r14/function/forecast.py prices an isolated register's fewer D toggles by the flip-flops'
fit alone (the flip-flop's own internal power on its D pin). The D net's switching (its wire
and the D pin's capacitance) and the driving cell's internal power are booked by sign-off to
the driving cell, not to the flip-flop; on ASAP7 they cost about as much again. This script
prices them from the base:

  for each group NAME=PATTERN (the isolated registers, by register name as power_lines.py
  reads them: the instance name without the synthesis suffix "$_DFF_P_"; "*" and "?" are
  wildcards, brackets literal, patterns joined by "|"), the cells that drive the flip-flops'
  D pins in the routed netlist, each cell's power in the run attributed to the group by the
  share of its output net's load pins that are the group's D pins, over the group's D
  toggles in the run (sign-off's activity): uW per M D toggles/s;

and, with --isolation (forecast.py's forecast_isolation.txt), each group's forecast D
toggles before and after (M/s a flop, times the flops) priced at that rate: the drivers'
saving, beside the fit's.

What it leaves out, said in its output: after isolation the driver is a gate whose other
inputs still toggle (an AND with the load enable, or the write mux with its selects), and
its input pins' internal power is not netted; a driver shared with other loads keeps
toggling for them (only the group's share is priced).

Exits 1 on an unreadable input, a group or pattern that matches no flip-flop, a flip-flop
whose D net has no driving cell, or a group of the isolation file with no group here.

    python3 r15/power/d_drivers.py --netlist build/asap7_r13/eco/dsp_core.v --lib LIB ...
        --run build/r15/power/r13_whole --group "f1=u_cl?.u_regfile.g_entry[*].value[*]" ...
        [--isolation build/r15/power/forecast/forecast_isolation.txt] --out FILE
"""
import argparse
import csv
import fnmatch
import gzip
import re
import sys
from pathlib import Path

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")


def fail(message):
    print(f"d_drivers.py: FAIL {message}")
    sys.exit(1)


def read_outputs(libs):
    """{cell: set of output pins} of the Liberty files."""
    outputs = {}
    for lib in libs:
        try:
            handle = gzip.open(lib, "rt", errors="replace") if lib.endswith(".gz") else open(lib, errors="replace")
        except OSError as error:
            fail(f"cannot read {lib}: {error}")
        cell = pin = None
        with handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    outputs.setdefault(cell, set())
                    pin = None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin and found.group(1) == "output":
                    outputs[cell].add(pin)
    if not outputs:
        fail("no cell in the Liberty files")
    return outputs


def read_netlist(path, outputs):
    """{instance: (cell, {pin: net})}, {net: driver instance}, {net: [(instance, pin)] loads}."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    instances = {}
    for found in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = found.groups()
        pins = {pin.group(1): pin.group(2).strip().lstrip("\\")
                for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body)}
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"{path}: no ASAP7 instance read")
    drivers, loads = {}, {}
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            # the physical cells (fill, decap, tap) have no Liberty view and no signal pin
            if re.match(r"(FILLER|DECAP|TAPCELL)", cell) and not pins:
                continue
            fail(f"cell {cell} of {name} is not in the Liberty files")
        for pin, net in pins.items():
            if not net:
                continue
            if pin in outputs[cell]:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))
    return instances, drivers, loads


def read_power(path):
    table = {}
    try:
        with open(path, encoding="utf-8") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or rows[0] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: not sign-off's power table")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 6:
            fail(f"{path}: line {number} has {len(row)} fields, not 6")
        try:
            table[row[0].replace("\\", "")] = float(row[5])
        except ValueError:
            fail(f"{path}: line {number}: a field that is not a number")
    return table


def read_d_rates(path, flops):
    wanted = {f"{name}.D" for name in flops}
    rates = {}
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            found = ACTIVITY.match(line.rstrip("\n"))
            if found:
                name = found.group(1).replace("\\", "")
                if name in wanted:
                    rates[name[:-2]] = float(found.group(2)) / 1e6
    missing = [name for name in flops if name not in rates]
    if missing:
        fail(f"{path}: no D activity of {missing[:2]}")
    return rates


def matcher(pattern):
    parts = []
    for part in pattern.split("|"):
        regex = fnmatch.translate(part.replace("[", "\x00").replace("]", "\x01"))
        parts.append(re.compile(regex.replace("\x00", r"\[").replace("\x01", r"\]")))
    return parts


def read_isolation(path):
    """forecast.py's isolation lines: {measure: [(flops, before, after) per line]} (M/s a flop)."""
    groups = {}
    pattern = re.compile(r"^(f\d)\s+\S+\s+(\d+) flops\s+D\s+([\d.]+) ->\s+([\d.]+) M/s a flop")
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        if line.startswith("f"):
            found = pattern.match(line)
            if not found:
                fail(f"{path}: unread line '{line[:60]}'")
            groups.setdefault(found.group(1), []).append(
                (int(found.group(2)), float(found.group(3)), float(found.group(4))))
    if not groups:
        fail(f"{path}: no measure line")
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", required=True, nargs="+")
    parser.add_argument("--run", required=True, type=Path)
    parser.add_argument("--group", action="append", required=True, help="NAME=PATTERN")
    parser.add_argument("--isolation", type=Path)
    parser.add_argument("--out", required=True, type=Path)
    options = parser.parse_args()

    outputs = read_outputs(options.lib)
    instances, drivers, loads = read_netlist(options.netlist, outputs)
    power = read_power(options.run / "power" / "instances.tsv")
    flops = {name.split("$", 1)[0]: name for name, (cell, _) in instances.items() if FLOP.match(cell)}
    isolation = read_isolation(options.isolation) if options.isolation else {}

    lines = [f"# The D nets' drivers of the isolated registers, written by r15/power/d_drivers.py from "
             f"{options.netlist} and run {options.run}",
             "# price: the driving cells' power (attributed by their D-pin share of the net's loads) over the "
             "group's D toggles in the run",
             f"{'group':6s} {'flops':>6s} {'D M/s':>10s} {'drivers':>8s} {'drivers mW':>10s} {'uW per M D':>11s} "
             f"{'forecast dD M/s':>16s} {'drivers saving mW':>18s}  driving cells"]
    total_mw = 0.0
    seen = set()
    for group in options.group:
        name, _, pattern = group.partition("=")
        if not pattern:
            fail(f"group '{group}' is not NAME=PATTERN")
        members = []
        for regex in matcher(pattern):
            found = [register for register in flops if regex.fullmatch(register)]
            if not found:
                fail(f"group {name}: no flip-flop matches {regex.pattern}")
            members.extend(register for register in found if register not in members)
        instances_of = [flops[register] for register in members]
        rates = read_d_rates(options.run / "activity" / "activity.tcl", instances_of)
        d_rate = sum(rates.values())
        member_set = set(instances_of)
        attributed = 0.0
        driving = {}
        cells = {}
        for flop in instances_of:
            net = instances[flop][1].get("D")
            driver = drivers.get(net)
            if driver is None:
                fail(f"group {name}: the D net {net} of {flop} has no driving cell")
            driving.setdefault(driver, net)
        for driver, net in driving.items():
            net_loads = loads.get(net, [])
            share = sum(1 for load, pin in net_loads if load in member_set and pin == "D") / len(net_loads)
            attributed += power[driver] * 1e6 * share
            cells[instances[driver][0]] = cells.get(instances[driver][0], 0) + 1
        price = attributed / d_rate if d_rate > 0 else 0.0
        change = sum(count * (before - after) for count, before, after in isolation.get(name, []))
        saving_mw = price * change / 1e3
        if name in isolation:
            seen.add(name)
            total_mw += saving_mw
        commonest = ", ".join(f"{cell} {count}" for cell, count in sorted(cells.items(), key=lambda item: -item[1])[:3])
        lines.append(f"{name:6s} {len(members):6d} {d_rate:10.0f} {len(driving):8d} {attributed / 1e3:10.4f} "
                     f"{price:11.6f} {change:16.0f} {saving_mw:18.4f}  {commonest}")
    missing = [name for name in isolation if name not in seen]
    if missing:
        fail(f"the isolation file's measures {missing} have no group here")
    if isolation:
        try:
            run_ns = float(re.search(r"\(\d+ clk cycles, ([\d.]+) ns\)", options.isolation.read_text()).group(1))
        except (AttributeError, ValueError):
            fail(f"{options.isolation}: no run length in its head")
        lines.append(f"total of the drivers' saving, f1 to f6: {total_mw:.3f} mW, {total_mw * run_ns * 1e-3:.1f} nJ "
                     f"over the run ({run_ns:.1f} ns), beside the fit's in forecast_isolation.txt")
    lines.append("not netted: the isolating gate's other inputs (the load enable or the write mux's selects) and its "
                 "input pins' internal power; a shared driver's toggling for its other loads")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text(text)


if __name__ == "__main__":
    main()
