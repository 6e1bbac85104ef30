#!/usr/bin/env python3
"""Swap every flip-flop of a synthesized netlist for its scan twin."""

import argparse
import re
import sys

SCAN_TWINS = {
    "asap7": {
        "DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L",
        "DFFHQNx2_ASAP7_75t_L": "SDFHx2_ASAP7_75t_L",
        "DFFHQNx3_ASAP7_75t_L": "SDFHx3_ASAP7_75t_L",
    },
    "ihp": {
        "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
        "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
        "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    },
}

SCAN_PINS = {
    "asap7": {"enable": "SE", "input": "SI", "outputs": ["QN"]},
    "ihp": {"enable": "SCE", "input": "SCD", "outputs": ["Q", "Q_N"]},
}

# every storage cell of the kit, to catch one that has no twin
STORAGE_CELLS = {
    "asap7": re.compile(r"^(DFF|SDF|DHL|DLL|ICG)"),
    "ihp": re.compile(r"^sg13g2_(dfr|sdf|dl|lgcp|slgcp)"),
}

ALREADY_SCAN = {
    "asap7": re.compile(r"^(SDF|ICG)"),
    "ihp": re.compile(r"^sg13g2_(sdf|slgcp)"),
}

INSTANCE_HEAD = re.compile(r"^(\s*)(\S+)\s+(\S+)\s*\(\s*$")
PIN_LINE = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")


def swap(lines, kit, enable_net):
    twins = SCAN_TWINS[kit]
    pins = SCAN_PINS[kit]
    output = []
    swapped = 0
    unmatched = []
    index = 0
    while index < len(lines):
        line = lines[index]
        head = INSTANCE_HEAD.match(line)
        if not head or head.group(2) in ("module", "input", "output", "wire"):
            output.append(line)
            index += 1
            continue

        # gather the instance's pin lines
        indent, cell, name = head.groups()
        body = []
        index += 1
        while index < len(lines) and not lines[index].strip().startswith(");"):
            body.append(lines[index])
            index += 1
        closing = lines[index] if index < len(lines) else ""
        index += 1

        if cell not in twins:
            if STORAGE_CELLS[kit].match(cell) and not ALREADY_SCAN[kit].match(cell):
                unmatched.append(f"{cell} {name}")
            output.append(line)
            output.extend(body)
            output.append(closing)
            continue

        # the scan input takes the flop's own output until the chains are
        # stitched after placement; with scan_en low the function is unchanged
        connections = {}
        for pin_line in body:
            pin = PIN_LINE.match(pin_line)
            if not pin:
                raise SystemExit(f"scan_swap: cannot read pin line of {name}: {pin_line.strip()}")
            # an escaped name keeps the blank that ends it
            net = pin.group(2).strip()
            if net.startswith("\\"):
                net += " "
            connections[pin.group(1)] = net
        scan_input = ""
        for pin_name in pins["outputs"]:
            if connections.get(pin_name):
                scan_input = connections[pin_name]
                break
        if not scan_input:
            scan_input = connections.get("D", "")
        if not scan_input:
            raise SystemExit(f"scan_swap: {name} has neither output nor data net")

        output.append(f"{indent}{twins[cell]} {name} (")
        pin_indent = indent + "  "
        new_pins = [f"{pin_indent}.{pin_name}({net})" for pin_name, net in connections.items()]
        new_pins.append(f"{pin_indent}.{pins['enable']}({enable_net})")
        new_pins.append(f"{pin_indent}.{pins['input']}({scan_input})")
        output.append(",\n".join(new_pins))
        output.append(closing)
        swapped += 1

    return output, swapped, unmatched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, choices=sorted(SCAN_TWINS))
    parser.add_argument("--enable", default="scan_en", help="net of the scan enable")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    if not re.search(r"\binput\b[^;]*\b" + re.escape(arguments.enable) + r"\b", text):
        sys.exit(f"scan_swap: no input port {arguments.enable} in {arguments.netlist}")

    lines, swapped, unmatched = swap(text.split("\n"), arguments.kit, arguments.enable)
    if unmatched:
        for item in unmatched[:20]:
            print(f"scan_swap: no scan twin for {item}", file=sys.stderr)
        sys.exit(f"scan_swap: {len(unmatched)} storage cells have no scan twin")
    if swapped == 0:
        sys.exit("scan_swap: no flip-flop was found")

    with open(arguments.output, "w") as target:
        target.write("\n".join(lines))
    print(f"scan_swap: {swapped} flip-flops swapped for scan flip-flops")


if __name__ == "__main__":
    main()
