#!/usr/bin/env python3
"""Writes the [frozen] table of a release 1.1 ECO configuration from the ECO's report.

The table keeps the release 1.0 layout's ports, pins, pin order, outline, clock tree
and placement, and lists under 'except' the cells that the ECO took out of it (none
since the ECO became a hand edit on the release's own counter logic; the earlier copy
of the resynthesised cones took out the release's cones) and the registers and clock
buffers that it added to the clock tree (the 29 held write-data registers, which
release 1.0 lacks). Run by make (eco/eco.mk):

    python3 eco/frozen_table.py --kit asap7 --report build/eco1/asap7/eco/eco_report.txt \
        --out signoff/dsp_core_asap7_eco1.frozen.toml

It exits 2 on a report that it cannot read, and 1 if the report lists no added
register, which the change always has.
"""

import argparse
import sys

HEADER = """# release 1.1: what the ECO keeps of the release 1.0 layout
# written by eco/frozen_table.py from {report}; do not edit by hand
"""

REASON = (
    "release 1.1 ECO (dsp_core interface, section 12): the cells listed are the registers and "
    "clock buffers that the change adds to the clock tree: the 29 registers that hold write data "
    "bits 31:3 on cfg_clk, which release 1.0 does not have (it reads bits 2:0 only), and the leaf "
    "buffers that clock them (IHP: within the fanout limit of 8); the hand edit of the counters "
    "takes out no cell of the release"
)


def read_report(path):
    """Removed cells and added clock-tree cells, by the names that sign-off prints."""
    removed = []
    clock_added = []
    counts = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) == 2 and words[1].isdigit():
                counts[words[0]] = int(words[1])
                continue
            if len(words) != 3 and words[0] in ("added", "removed"):
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            if words[0] == "removed":
                removed.append(words[1].replace("\\", ""))
            elif words[0] == "added":
                name = words[1].replace("\\", "")
                master = words[2]
                # registers and clock buffers join the tree; the cone's gates do not
                if name.startswith("eco1_clkbuf_") or "$_" in name:
                    clock_added.append(name)
            elif words[0] in ("resized", "moved"):
                continue
            else:
                raise ValueError(f"{path}:{number}: unknown line '{line.strip()}'")
    for key in ("cells_removed", "cells_added"):
        if key not in counts:
            raise ValueError(f"{path}: no {key} line")
    if counts["cells_removed"] != len(removed):
        raise ValueError(f"{path}: cells_removed {counts['cells_removed']}, but {len(removed)} listed")
    return removed, clock_added


def toml_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", required=True, choices=["asap7", "ihp"])
    parser.add_argument("--report", required=True, help="the ECO stage's eco_report.txt")
    parser.add_argument("--out", required=True, help="the TOML file to write")
    options = parser.parse_args(arguments)
    try:
        removed, clock_added = read_report(options.report)
    except (OSError, ValueError) as error:
        print(f"frozen_table: {error}", file=sys.stderr)
        return 2
    if not clock_added:
        print(f"frozen_table: {len(removed)} removed and no added clock-tree cell; "
              "the change adds 29 registers", file=sys.stderr)
        return 1
    lines = [HEADER.format(report=options.report), "[frozen]"]
    lines.append(f'start = "build/{options.kit}/eco/dsp_core.def"')
    lines.append('keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]')
    lines.append(f"reason = {toml_string(REASON)}")
    lines.append("except = [")
    for name in sorted(removed) + sorted(clock_added):
        lines.append(f"  {toml_string(name)},")
    lines.append("]")
    with open(options.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"frozen_table: {len(removed)} removed and {len(clock_added)} added clock-tree cells "
          f"written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
