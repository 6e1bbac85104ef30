#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys

from def_file import DefError, die_box, pin_box, read_def

# edge of each port group (Requirements, section 8; Architecture plan, section 6)
EDGES = [
    ("north", ["bnd0_*", "bnd1_*", "stall", "clk", "cfg_clk", "rst_n", "cfg_rst_n", "cfg_*", "scan_*"]),
    ("south", ["mem0_*", "mem1_*"]),
    ("west", ["pt_in_*"]),
    ("east", ["pt_out_*"]),
]

# cluster 0 sits in the west half of the core, cluster 1 in the east half
HALVES = [
    ("west", ["bnd0_*", "mem0_*"]),
    ("east", ["bnd1_*", "mem1_*"]),
]


def edge_rule(name):
    for edge, patterns in EDGES:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return edge
    return None


def half_rule(name):
    for half, patterns in HALVES:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return half
    return None


def edge_of(box, die):
    # the die edge that the pin's shape touches
    x1, y1, x2, y2 = box
    left, bottom, right, top = die
    touched = []
    if x1 <= left:
        touched.append("west")
    if x2 >= right:
        touched.append("east")
    if y1 <= bottom:
        touched.append("south")
    if y2 >= top:
        touched.append("north")
    if len(touched) != 1:
        return None
    return touched[0]


def bus_heights(centres, prefix):
    # heights of prefix_data[i] by index, and of prefix_valid
    heights = {}
    pattern = re.compile(re.escape(prefix) + r"_data\[(\d+)\]$")
    for name, (x, y) in centres.items():
        match = pattern.match(name)
        if match:
            heights[int(match.group(1))] = y
    valid = centres.get(prefix + "_valid")
    if valid is not None:
        valid = valid[1]
    return heights, valid


# exits 1 on a violation, 2 on an input that cannot be read or judged
def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    options = parser.parse_args(arguments)

    try:
        design = read_def(options.def_path)
        die = die_box(design)
    except (OSError, DefError) as error:
        print(f"pin_order: cannot read {options.def_path}: {error}", file=sys.stderr)
        return 2

    faults = []
    centres = {}
    signal_pins = 0

    # edges
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signal_pins += 1
        name = pin["name"]
        box = pin_box(pin)
        if box is None:
            faults.append(f"{name}: not placed")
            continue
        centres[name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        wanted = edge_rule(name)
        found = edge_of(box, die)
        if wanted is None:
            faults.append(f"{name}: no edge is planned for this port")
        elif found != wanted:
            faults.append(f"{name}: on {found or 'no single'} edge, planned {wanted}")

    if signal_pins == 0:
        print("pin_order: the DEF has no signal pins", file=sys.stderr)
        return 2

    # halves
    middle = (die[0] + die[2]) / 2
    for name, (x, y) in centres.items():
        half = half_rule(name)
        if half == "west" and x > middle:
            faults.append(f"{name}: in the east half, planned west")
        if half == "east" and x < middle:
            faults.append(f"{name}: in the west half, planned east")

    # sample bus order on the west edge
    west, west_valid = bus_heights(centres, "pt_in")
    east, east_valid = bus_heights(centres, "pt_out")
    width = len(west)
    if width == 0 or sorted(west) != list(range(width)):
        faults.append(f"pt_in_data: bits are not 0 to {width - 1} without gaps")
    if west_valid is None:
        faults.append("pt_in_valid: missing")
    else:
        order = [west[index] for index in sorted(west)] + [west_valid]
        for lower, upper in zip(order, order[1:]):
            if upper <= lower:
                faults.append("pt_in: bit 0 must be southmost, each bit above the last, and valid northmost")
                break

    # sample bus heights on the east edge
    if sorted(east) != sorted(west):
        faults.append("pt_out_data: its bits are not those of pt_in_data")
    for index in sorted(west):
        if index in east and east[index] != west[index]:
            faults.append(f"pt_out_data[{index}]: at height {east[index]}, pt_in_data[{index}] at {west[index]}")
    if east_valid is None:
        faults.append("pt_out_valid: missing")
    elif west_valid is not None and east_valid != west_valid:
        faults.append(f"pt_out_valid: at height {east_valid}, pt_in_valid at {west_valid}")

    for fault in faults:
        print(f"pin_order: {fault}")
    if faults:
        print(f"pin_order: FAIL, {len(faults)} faults in {signal_pins} pins")
        return 1
    print(f"pin_order: pass, {signal_pins} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
