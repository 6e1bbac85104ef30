#!/usr/bin/env python3

import argparse
import sys

from def_file import DefError, die_box, read_def


# exits 1 on a violation, 2 on an input that cannot be read or judged
def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--ratio", type=float, default=1.5)
    parser.add_argument("--tolerance", type=float, default=0.01)
    options = parser.parse_args(arguments)

    try:
        design = read_def(options.def_path)
    except (OSError, DefError) as error:
        print(f"outline_aspect: cannot read: {error}", file=sys.stderr)
        return 2

    try:
        x1, y1, x2, y2 = die_box(design)
    except DefError as error:
        print(f"outline_aspect: FAIL, {error}")
        return 1

    width = (x2 - x1) / design["units"]
    height = (y2 - y1) / design["units"]
    if width <= 0 or height <= 0:
        print(f"outline_aspect: FAIL, the die is {width} by {height} um")
        return 1

    ratio = width / height
    print(f"outline_aspect: die {width:.3f} by {height:.3f} um, ratio {ratio:.4f}")
    if abs(ratio / options.ratio - 1) > options.tolerance:
        print(f"outline_aspect: FAIL, {ratio:.4f} is not {options.ratio} within {100 * options.tolerance:g}%")
        return 1
    print("outline_aspect: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
