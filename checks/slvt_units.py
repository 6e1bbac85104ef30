#!/usr/bin/env python3
# SLVT share by unit of a flat ASAP7 netlist written by the layout tool: each counted cell
# is put in a unit by its instance name (the units of the layout picture, with the
# execution units of each cluster apart), or, where its name carries no unit, in a class
# of the cells that synthesis or the flow added, by the name's prefix; a cell that no rule
# places goes to "other". The cells counted and the SLVT total are those of
# checks/slvt_share.py, whose reader this script imports; its totals are compared with
# that script's own count, and a difference is an error.
# Run as: python3 checks/slvt_units.py NETLIST [--out FILE]
# Exits 0 with the table, 2 on an input that cannot be read or on totals that differ.

import argparse
import contextlib
import io
import re
import sys

import slvt_share
from slvt_share import CELL_NAME, KEYWORDS, PHYSICAL, statements_of

# units of a cluster, after the cluster's prefix u_cl0. or u_cl1. (the netlist keeps the
# RTL's hierarchy in the names of registers and instantiated cells only). The first rule
# that fits the name wins: ex1_late_alu and ex1_late_shf are the operand bypass selects,
# and ex1_operand the operand registers, so they stay with the rest of the cluster
CLUSTER_UNITS = [
    ("load/store", r"(u_lsu[./]|ex\d+_lsu_)"),
    ("ALU", r"(u_alu[./]|alu_|ex\d+_alu_|ex\d+_adder_control)"),
    ("shifter", r"(u_shf[./]|shf_|ex\d+_shf_)"),
    ("MAC", r"(u_mac[./]|ex\d+_mac_)"),
    ("register file", r"u_regfile[./]"),
    ("rest of cluster", r""),
]

UNITS = [("u_pass pass-through", r"u_pass[./]")]
for cluster in (0, 1):
    for unit, pattern in CLUSTER_UNITS:
        UNITS.append((f"u_cl{cluster} {unit}", rf"u_cl{cluster}[./]{pattern}"))
UNITS += [
    ("u_buf0 input buffer", r"u_buf0[./]"),
    ("u_buf1 input buffer", r"u_buf1[./]"),
    ("u_control control", r"u_control[./]"),
    ("u_cfg register port", r"u_cfg[./]"),
    ("u_cfg_core register port core", r"u_cfg_core[./]"),
]

# cells with no unit in their names, by the prefix that synthesis or the flow gives them
# (the layout tool's repair, clock tree and port buffering, the flow's own procedures in
# flow/lib); a tie cell is known by its master
ADDED = [
    ("no unit: synthesis _N_", r"_\d+_$"),
    ("no unit: tie cells", None),
    ("added: hold*", r"hold\d+$"),
    ("added: hold_pad*", r"hold_pad\d*$"),
    ("added: eco*_hold_pad*", r"eco\d*_hold_pad\d*$"),
    ("added: rebuffer*", r"rebuffer\d+$"),
    ("added: split*", r"split\d+$"),
    ("added: clone*", r"clone\d+$"),
    ("added: remap*", r"remap\d+$"),
    ("added: wire*", r"wire\d+$"),
    ("added: fanout*", r"fanout\d+$"),
    ("added: max_length*", r"max_length\d+$"),
    ("added: max_cap*", r"max_cap\d+$"),
    ("added: load_slew*", r"load_slew\d+$"),
    ("added: place*", r"place\d+$"),
    ("added: input*/output*", r"(input|output)\d+$"),
    ("added: clock tree clkbuf*/clkload*", r"(clkbuf|clkload|clkinv)_"),
    ("added: port_buffer*", r"port_buffer_"),
    ("added: scan_out_buffer*", r"scan_out_buffer_"),
]
TIE = re.compile(r"TIE(HI|LO)")
OTHER = "other"


def unescape(name):
    # an escaped name (\u_cl0.u_mac.x ) loses its backslash; the reader already ended it
    # at the white space
    return name[1:] if name.startswith("\\") else name


def instance_name(statement):
    # CELL [#( ... )] NAME ( ... ): the name follows the master, or its parameter list
    position = 1
    if position < len(statement) and statement[position] == "#":
        depth = 0
        position += 1
        while position < len(statement):
            if statement[position] == "(":
                depth += 1
            elif statement[position] == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
            position += 1
    if position >= len(statement):
        raise ValueError("an instance without a name: " + " ".join(statement[:8]))
    return unescape(statement[position])


def cells_of(statements):
    # (master, name) of each counted cell, chosen as slvt_share.py chooses them: instances
    # of the netlist's own modules and the physical cells are left out; a master of no
    # known ASAP7 flavour is an error
    modules = set()
    for statement in statements:
        if statement and statement[0] == "module" and len(statement) > 1:
            modules.add(statement[1])
    if not modules:
        raise ValueError("no module in the netlist")
    cells = []
    unknown = set()
    for statement in statements:
        if not statement or statement[0] in KEYWORDS or statement[0].startswith("`"):
            continue
        if statement[0].startswith("(") or statement[0] == "endmodule":
            continue
        master = statement[0]
        if master in modules:
            continue
        match = CELL_NAME.match(master)
        if match and master.startswith(PHYSICAL):
            continue
        if not match:
            unknown.add(master)
            continue
        cells.append((master, instance_name(statement)))
    if unknown:
        raise ValueError("masters of no known ASAP7 flavour: " + ", ".join(sorted(unknown)[:5]))
    if not cells:
        raise ValueError("the netlist has no cells")
    return cells


def group_of(master, name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    for group, pattern in ADDED:
        if pattern is None:
            if TIE.match(master):
                return group
        elif re.match(pattern, name):
            return group
    return OTHER


def is_slvt(master):
    return CELL_NAME.match(master).group(1) == "SL"


def reference_counts(path):
    # slvt_share.py's own count of the same file: (cells, SLVT cells), or None where it
    # cannot judge the file; its messages are kept for the error report
    output = io.StringIO()
    with contextlib.redirect_stdout(output), contextlib.redirect_stderr(output):
        code = slvt_share.main([path])
    match = re.search(r"slvt_share: (\d+) cells \(.*\bslvt (\d+)\b.*\)", output.getvalue())
    if code == 2 or not match:
        return None, output.getvalue()
    return (int(match.group(1)), int(match.group(2))), output.getvalue()


def percent(part, whole):
    if whole == 0:
        return "-"
    return f"{100.0 * part / whole:.2f}"


def table_of(rows, total, total_slvt):
    lines = []
    header = ("unit", "cells", "SLVT", "SLVT % of unit", "% of all SLVT")
    width = max(len(row[0]) for row in rows + [("total",)])
    width = max(width, len(header[0]))
    lines.append(f"{header[0]:<{width}}  {header[1]:>7}  {header[2]:>7}  {header[3]:>14}  {header[4]:>13}")
    for unit, cells, slvt in rows:
        lines.append(f"{unit:<{width}}  {cells:>7}  {slvt:>7}  {percent(slvt, cells):>14}  {percent(slvt, total_slvt):>13}")
    lines.append(f"{'total':<{width}}  {total:>7}  {total_slvt:>7}  {percent(total_slvt, total):>14}  {percent(total_slvt, total_slvt):>13}")
    return "\n".join(lines) + "\n"


def main(arguments):
    parser = argparse.ArgumentParser(description="SLVT share by unit of a flat ASAP7 netlist")
    parser.add_argument("netlist")
    parser.add_argument("--out", help="also write the table to this file")
    options = parser.parse_args(arguments)

    try:
        with open(options.netlist, encoding="utf-8", errors="strict") as handle:
            statements = list(statements_of(handle.read()))
        cells = cells_of(statements)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"slvt_units: cannot read {options.netlist}: {error}", file=sys.stderr)
        return 2

    # counts by group, in the order of the rules; every unit is listed, an added class
    # only where it has cells, and "other" always
    counts = {}
    examples = []
    for master, name in cells:
        group = group_of(master, name)
        cells_slvt = counts.setdefault(group, [0, 0])
        cells_slvt[0] += 1
        if is_slvt(master):
            cells_slvt[1] += 1
        if group == OTHER and len(examples) < 5:
            examples.append(f"{name} ({master})")
    rows = []
    for unit, pattern in UNITS:
        rows.append((unit, *counts.get(unit, [0, 0])))
    for group, pattern in ADDED:
        if group in counts:
            rows.append((group, *counts[group]))
    rows.append((OTHER, *counts.get(OTHER, [0, 0])))

    total = sum(row[1] for row in rows)
    total_slvt = sum(row[2] for row in rows)
    if total != len(cells):
        print(f"slvt_units: the table holds {total} cells of {len(cells)} read", file=sys.stderr)
        return 2

    # the totals must be slvt_share.py's
    reference, messages = reference_counts(options.netlist)
    if reference is None:
        print(f"slvt_units: slvt_share.py cannot judge {options.netlist}:\n{messages}", file=sys.stderr)
        return 2
    if reference != (total, total_slvt):
        print(f"slvt_units: totals differ: here {total} cells, {total_slvt} SLVT; "
              f"slvt_share.py {reference[0]} cells, {reference[1]} SLVT", file=sys.stderr)
        return 2

    table = table_of(rows, total, total_slvt)
    print(f"slvt_units: {options.netlist}")
    print(table, end="")
    if examples:
        print("slvt_units: first cells in other: " + ", ".join(examples))
    print(f"slvt_units: totals equal slvt_share.py's ({reference[0]} cells, {reference[1]} SLVT)")
    if options.out:
        try:
            with open(options.out, "w", encoding="utf-8") as handle:
                handle.write(f"# SLVT share by unit of {options.netlist}, written by checks/slvt_units.py\n")
                handle.write(table)
        except OSError as error:
            print(f"slvt_units: cannot write {options.out}: {error}", file=sys.stderr)
            return 2
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
