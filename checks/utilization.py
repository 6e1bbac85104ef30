#!/usr/bin/env python3

import argparse
import sys

from def_file import DefError, read_def
from lef_sizes import LefError, read_sizes


def core_box(design, sizes):
    # each row spans count_x sites of step_x, one site high
    boxes = []
    for row in design["rows"]:
        if row["site"] not in sizes:
            raise DefError(f"row {row['name']}: site {row['site']} has no SIZE in the LEF")
        site_width, site_height = sizes[row["site"]]
        units = design["units"]
        step = row["step_x"] if row["step_x"] else site_width * units
        x1 = row["x"]
        y1 = row["y"]
        x2 = x1 + step * (row["count_x"] - 1) + site_width * units
        y2 = y1 + site_height * units * row["count_y"]
        boxes.append((x1, y1, x2, y2))
    if not boxes:
        raise DefError("no ROW: the core is not defined")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# exits 1 on a violation, 2 on an input that cannot be read or judged
def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("lef_paths", nargs="+")
    parser.add_argument("--target", type=float, default=52.0)
    parser.add_argument("--tolerance", type=float, default=1.0)
    options = parser.parse_args(arguments)

    try:
        design = read_def(options.def_path)
        sizes = read_sizes(options.lef_paths)
        x1, y1, x2, y2 = core_box(design, sizes)
    except (OSError, DefError, LefError) as error:
        print(f"utilization: cannot read: {error}", file=sys.stderr)
        return 2

    # cell area
    units = design["units"]
    core_area = (x2 - x1) * (y2 - y1) / (units * units)
    cell_area = 0.0
    for component in design["components"]:
        if component["macro"] not in sizes:
            print(f"utilization: cell {component['macro']} of {component['name']} has no SIZE in the LEF", file=sys.stderr)
            return 2
        width, height = sizes[component["macro"]]
        cell_area += width * height
    if not design["components"]:
        print("utilization: the DEF has no cells", file=sys.stderr)
        return 2

    percent = 100.0 * cell_area / core_area
    print(f"utilization: {len(design['components'])} cells, {cell_area:.1f} um2 of {core_area:.1f} um2 core, {percent:.2f}%")
    if abs(percent - options.target) > options.tolerance:
        print(f"utilization: FAIL, {percent:.2f}% is outside {options.target}% +- {options.tolerance}")
        return 1
    print("utilization: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
