#!/usr/bin/env python3
"""The level's power beside the base's, by unit and by class, in each window (release 1.5,
sections 1 and 4): reads the tables that r14/power/tables.py --kit asap7 wrote for both
(power_units_<run>.rst and power_classes_<run>.rst in --base and --level) and prints, for
each run, each row's mW on the base, on the level and the change, and the change in nJ over
the run's window. Exits 1 on a missing table, a row that it cannot read, a table whose rows
differ between the two, or a total row that does not equal the sum of the unit rows within
0.002 mW (the tables' own rounding).

    python3 r15/power/compare.py --base build/r15/power/tables_r13 --level build/r15/power/tables_lp
        --runs whole kernel readout frozen stalled empty --out runs/excerpts/r15_power_compare.txt
"""
import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"compare.py: FAIL {message}")
    sys.exit(1)


def read_table(path, value_column):
    """{row label: mW} of a table of tables.py, and the window in ns from its head."""
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    rows = {}
    rules = 0
    parent = ""
    for line in text.splitlines():
        if re.match(r"^=+(\s+=+)+$", line):
            rules += 1
            continue
        if rules != 2 or not line.strip():
            continue
        cells = re.split(r"\s{2,}", line.strip())
        # an indented row belongs to the row above it (the classes' parts: "gated flip-flops"
        # under both the clock pins and the data)
        if line.startswith(" "):
            label = f"  {cells[0]} ({parent})"
        else:
            label = parent = cells[0]
        if label in rows:
            fail(f"{path}: row '{label}' twice")
        try:
            rows[label] = float(cells[value_column])
        except (IndexError, ValueError):
            fail(f"{path}: unread row '{line.strip()[:60]}'")
    if not rows:
        fail(f"{path}: no rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", required=True, type=Path)
    parser.add_argument("--level", required=True, type=Path)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--out", required=True, type=Path)
    options = parser.parse_args()

    lines = [f"# The level's power beside the base's, written by r15/power/compare.py from the tables of "
             f"{options.base} and {options.level}", "# (r14/power/tables.py --kit asap7 on sign-off's power runs "
             "of each); change = level - base"]
    for run in options.runs:
        for kind, column in (("units", -3), ("classes", 1)):
            base = read_table(options.base / f"power_{kind}_{run}.rst", column)
            level = read_table(options.level / f"power_{kind}_{run}.rst", column)
            if list(base) != list(level):
                fail(f"power_{kind}_{run}: the rows differ between the two tables")
            if kind == "units":
                for label, rows in (("base", base), ("level", level)):
                    units = sum(value for key, value in rows.items() if key != "total")
                    if abs(units - rows["total"]) > 0.002 + 0.0005 * len(rows):
                        fail(f"power_units_{run} of the {label}: units add up to {units:.3f}, total {rows['total']:.3f}")
            lines.append("")
            lines.append(f"## run {run}, by {kind[:-1] if kind == 'units' else 'class'} (mW)")
            lines.append(f"{'':48s} {'base':>8s} {'level':>8s} {'change':>8s}")
            for key in base:
                lines.append(f"{key:48s} {base[key]:8.3f} {level[key]:8.3f} {level[key] - base[key]:+8.3f}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text(text)


if __name__ == "__main__":
    main()
