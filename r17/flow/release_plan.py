#!/usr/bin/env python3
"""Writes a macro's frozen floorplan plan: the outline, rows, pins and fences of a DEF.

Release 1.7 lays out dsp_core_asap7 and dsp_core_ihp again from RTL with the register
port's reset mend. The release's floorplan places the outline, the pins and the
pass-through fences from the netlist's cell areas, so a changed netlist would move them;
a level that replaces release 1.0's macro must keep them. This script copies, from
release 1.0's floorplan DEF, the lines that hold them: the header (VERSION to UNITS),
DIEAREA, every ROW, the PINS section and the REGIONS section, and nothing else. The
plan is a DEF that the floorplan procedures of r13/flow/release_floorplan.tcl read as
they read release 1.0's floorplan DEF (RELEASE_FLOORPLAN_DEF).

    release_plan.py --def build/asap7/floorplan/dsp_core.def --source "commit 0d33c36" \\
        --out flow/asap7/release10_plan.def

Exits 1 when a section is missing or appears twice.
"""
import argparse
import sys
from pathlib import Path

# the header statements, each kept once
HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="release 1.0's floorplan DEF")
    parser.add_argument("--source", required=True, help="the commit and run that the DEF comes from")
    parser.add_argument("--out", required=True, type=Path)
    options = parser.parse_args()

    lines = options.def_file.read_text().splitlines()
    kept = []
    counts = {name: 0 for name in HEADER + ("DIEAREA", "ROW", "PINS", "REGIONS")}
    section = None
    for line in lines:
        word = line.split(" ", 1)[0]
        if section is not None:
            # inside PINS or REGIONS: every line to the section's END
            kept.append(line)
            if line.startswith("END " + section):
                section = None
            continue
        if word in HEADER or word in ("DIEAREA", "ROW"):
            counts[word] += 1
            kept.append(line)
        elif word in ("PINS", "REGIONS"):
            counts[word] += 1
            section = word
            kept.append(line)

    problems = []
    for name, count in counts.items():
        if count == 0:
            problems.append(f"no {name} in {options.def_file}")
        elif count > 1 and name != "ROW":
            problems.append(f"{name} appears {count} times in {options.def_file}")
    if section is not None:
        problems.append(f"the {section} section of {options.def_file} has no END")
    if problems:
        for problem in problems:
            print(f"release_plan: {problem}", file=sys.stderr)
        return 1

    comment = [
        "# frozen floorplan plan of the macro: release 1.0's outline, rows, pins and fences",
        f"# written by r17/flow/release_plan.py from {options.def_file.name} of {options.source};",
        "# read by the release 1.7 floorplan (r17/r17.mk) through r13/flow/release_floorplan.tcl",
    ]
    options.out.write_text("\n".join(comment + kept + ["END DESIGN"]) + "\n")
    print(f"release_plan: {counts['ROW']} rows, the PINS and REGIONS sections written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
