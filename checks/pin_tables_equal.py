#!/usr/bin/env python3
"""Two pin tables of the sample bus (checks/pin_table.py) hold the same pins.

The tables are compared apart from their header lines, that is the lines before the
table's first rule: the generator's line, and the caption, which names the kit, the run
and the DEF. From the first rule on, each line must be a rule, the column heads or a
row of one bit (bit, west pin, layer, x, y, east pin, layer, x, y). The column heads
and the rows must be the same in both, cell by cell as text, in the same order: a pin
on another layer or at another centre, a pin added, removed or out of order differs.

    pin_tables_equal.py doc/integration_pins_asap7.rst doc/integration_pins_asap7_fast.rst

Exits 0 when the tables are the same, 1 when they differ, and 2 when a file cannot be
read, holds no table or no row, or has a line in its table that is not understood.
"""
import argparse
import re
import sys

# a rule of the table: columns of '=' with single spaces between them
RULE = re.compile(r"^=+( =+)*$")
# one bit of the bus, as checks/pin_table.py writes it
ROW = re.compile(r"^(\d+|valid)\s+``([^`]+)``\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)"
                 r"\s+``([^`]+)``\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$")
HEADS = ["bit", "west pin", "layer", "x (um)", "y (um)", "east pin", "layer", "x (um)", "y (um)"]


class TableError(Exception):
    pass


def read_table(path):
    """The column heads and the rows of the table in one file, header lines left out."""
    with open(path, encoding="utf-8") as handle:
        lines = [line.rstrip("\n").rstrip() for line in handle]
    # the header ends at the table's first rule
    start = None
    for index, line in enumerate(lines):
        if RULE.match(line):
            start = index
            break
    if start is None:
        raise TableError(f"{path}: no table (no rule line)")
    rules = 0
    heads = None
    rows = []
    for number, line in enumerate(lines[start:], start=start + 1):
        if not line:
            continue
        if RULE.match(line):
            rules += 1
            continue
        match = ROW.match(line)
        if match:
            rows.append(match.groups())
            continue
        # the column heads stand between the first two rules
        if rules == 1 and heads is None:
            heads = line.split()
            continue
        raise TableError(f"{path}, line {number}: not a rule, the column heads or a row: {line!r}")
    if heads is None or " ".join(heads) != " ".join(HEADS):
        raise TableError(f"{path}: column heads {heads}, expected {HEADS}")
    if rules != 3:
        raise TableError(f"{path}: {rules} rule lines, 3 expected")
    if not rows:
        raise TableError(f"{path}: no rows of pins")
    return heads, rows


def differences(old_rows, new_rows):
    """Lines that name each row that differs, by its bit."""
    lines = []
    old_by_bit = {row[0]: row for row in old_rows}
    new_by_bit = {row[0]: row for row in new_rows}
    if len(old_by_bit) != len(old_rows) or len(new_by_bit) != len(new_rows):
        lines.append("a bit is listed twice")
    if [row[0] for row in old_rows] != [row[0] for row in new_rows]:
        lines.append(f"bits differ: {len(old_rows)} rows against {len(new_rows)}, "
                     f"missing {sorted(set(old_by_bit) - set(new_by_bit))[:10]}, "
                     f"added {sorted(set(new_by_bit) - set(old_by_bit))[:10]}")
    for bit, old in old_by_bit.items():
        new = new_by_bit.get(bit)
        if new is not None and new != old:
            lines.append(f"bit {bit}: {' '.join(old[1:])} against {' '.join(new[1:])}")
    return lines


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", help="the pin table that the other must equal")
    parser.add_argument("compared", help="the pin table compared with it")
    options = parser.parse_args(arguments)
    try:
        _, old_rows = read_table(options.reference)
        _, new_rows = read_table(options.compared)
    except (OSError, UnicodeDecodeError, TableError) as error:
        print(f"pin_tables_equal: FAIL, cannot read the tables: {error}")
        return 2
    found = differences(old_rows, new_rows)
    for line in found:
        print(f"pin_tables_equal: {line}")
    if found:
        print(f"pin_tables_equal: FAIL, {options.compared} differs from {options.reference}")
        return 1
    print(f"pin_tables_equal: pass, {len(new_rows)} rows of {options.compared} equal to {options.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
