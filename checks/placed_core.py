#!/usr/bin/env python3

import argparse
import sys

from def_file import DefError, die_box, read_def
from lef_sizes import LefError, read_sizes
from utilization import core_box


def cell_area(design, sizes):
    total = 0.0
    for component in design["components"]:
        if component["macro"] not in sizes:
            raise DefError(f"cell {component['macro']} of {component['name']} has no SIZE in the LEF")
        width, height = sizes[component["macro"]]
        total += width * height
    return total


# exits 1 on a violation, 2 on an input that cannot be read or judged
def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan_def")
    parser.add_argument("placed_def")
    parser.add_argument("lef_paths", nargs="+")
    options = parser.parse_args(arguments)

    try:
        sizes = read_sizes(options.lef_paths)
        start = read_def(options.floorplan_def)
        end = read_def(options.placed_def)
        start_die = die_box(start)
        end_die = die_box(end)
        start_core = core_box(start, sizes)
        end_core = core_box(end, sizes)
        start_area = cell_area(start, sizes)
        end_area = cell_area(end, sizes)
    except (OSError, DefError, LefError) as error:
        print(f"placed_core: cannot read: {error}", file=sys.stderr)
        return 2
    if not end["components"]:
        print("placed_core: the placed DEF has no cells", file=sys.stderr)
        return 2

    faults = []

    # outline and rows as the floorplan left them
    if start["units"] != end["units"]:
        faults.append(f"units {start['units']} became {end['units']}")
    if start_die != end_die:
        faults.append(f"die {start_die} became {end_die}")
    if start_core != end_core:
        faults.append(f"core {start_core} became {end_core}")
    if len(start["rows"]) != len(end["rows"]):
        faults.append(f"{len(start['rows'])} rows became {len(end['rows'])}")

    # every cell placed
    unplaced = [component["name"] for component in end["components"] if component["status"] not in ("PLACED", "FIXED")]
    if unplaced:
        faults.append(f"{len(unplaced)} cells not placed, first {unplaced[0]}")

    units = end["units"]
    core_area = (end_core[2] - end_core[0]) * (end_core[3] - end_core[1]) / (units * units)
    print(f"placed_core: core {core_area:.1f} um2, {len(end['rows'])} rows")
    print(f"placed_core: start of placement {len(start['components'])} cells, {start_area:.1f} um2, {100 * start_area / core_area:.2f}%")
    print(f"placed_core: end of placement {len(end['components'])} cells, {end_area:.1f} um2, {100 * end_area / core_area:.2f}%")
    for fault in faults:
        print(f"placed_core: {fault}")
    if faults:
        print(f"placed_core: FAIL, {len(faults)} faults")
        return 1
    print("placed_core: pass, outline and rows of the floorplan, every cell placed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
