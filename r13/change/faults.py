#!/usr/bin/env python3
"""Bad inputs for the change's own checks (r13/change.mk, r13-change-faults-<kit>): each
check must fail on its bad input.

From the change's table and the base it was made for, it writes into the folder given:

- self_check_fault.txt: INSTANCE:PIN:NET that puts the complement of pop on the gate
  input that reads pop, for map_change.py --fault (its self-check must fail);
- base_net.tsv: the table with the base net of one spare gate input changed to
  another net of the base, as a table made for another base would be (the edit stage
  must refuse it);
- rev_kept.tsv: the table without REV bit 0's rows, so that REV stays 0x10;
- pop_inverted.tsv: the table with pop's complement on the pop input;
- clear_inverted.tsv: the table with hold_wdata[3]'s complement in the clear
  (the equivalence step must fail on the three edits these make).

Complements are nets of the base found as map_change.py finds its terms. Exits 1 where
the table lacks a row it needs or no complement exists, 2 on an input it cannot read.

    python3 r13/change/faults.py --table r13/change/asap7_map.tsv --out DIR --kit asap7 \\
        --netlist ... --def ... --spares ... --rtl build/r13/src/rtl --lib ... [--lib ...]
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import map_change  # noqa: E402
from netlist_logic import LogicError  # noqa: E402


def read_rows(path):
    comments = []
    rows = []
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("#") or not line.strip():
                comments.append(line)
                continue
            fields = line.split("\t")
            if len(fields) != 8:
                raise ValueError(f"{path}: a row of {len(fields)} fields")
            rows.append(fields)
    return comments, rows


def write_rows(path, comments, rows, note):
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(f"# a bad input of r13-change-faults: {note}\n")
        for line in comments:
            handle.write(line + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")


def replace_term_net(rows, term, net):
    """The rows with net on every gate input of the term; the count replaced."""
    changed = []
    count = 0
    for row in rows:
        if row[0] == term:
            row = row[:5] + [net] + row[6:]
            count += 1
        changed.append(row)
    return changed, count


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--lib", action="append", required=True)
    options = parser.parse_args(arguments)
    try:
        comments, rows = read_rows(options.table)
        layout = map_change.bundle_fields(os.path.join(options.rtl, "dsp_pkg.sv"))
        address = map_change.status_address(os.path.join(options.rtl, "dsp_cfg_core.sv"))
        terms, _, _, _ = map_change.define_terms(layout, address)
        base = map_change.Base(options.kit, options.netlist, options.def_path, options.spares, options.lib)
    except (OSError, ValueError, map_change.MapError, LogicError) as error:
        print(f"faults: {error}", file=sys.stderr)
        return 2
    os.makedirs(options.out, exist_ok=True)
    try:
        # the complements of pop and hold_wdata[3], nearest copies first
        pop_rows = [row for row in rows if row[0] == "pop"]
        clear_rows = [row for row in rows if row[0] == "hold_wdata[3]"]
        if len(pop_rows) != 1 or len(clear_rows) != 1:
            print("faults: the table needs one row each of pop and hold_wdata[3]", file=sys.stderr)
            return 1
        not_pop = sorted(map_change.candidates(base, terms, "pop", 0))[0]
        not_w3 = sorted(map_change.candidates(base, terms, "hold_wdata[3]", 0))[0]
    except map_change.MapError as error:
        print(f"faults: {error}", file=sys.stderr)
        return 1

    with open(os.path.join(options.out, "self_check_fault.txt"), "w", encoding="utf-8") as handle:
        handle.write(f"{pop_rows[0][2]}:{pop_rows[0][3]}:{not_pop}\n")

    # one spare gate input whose base net is named as another base's table might name it
    first = next((index for index, row in enumerate(rows)
                  if row[4].startswith("spare_") and row[4] != row[5]), None)
    if first is None:
        print("faults: no spare gate input moves in the table", file=sys.stderr)
        return 1
    wrong = [list(row) for row in rows]
    wrong[first][4] = rows[first][5]
    write_rows(os.path.join(options.out, "base_net.tsv"), comments, wrong,
               f"{rows[first][2]} {rows[first][3]} said to be on {rows[first][5]} in the base")

    kept = [row for row in rows if ".u_rev_" not in row[2]]
    if len(kept) != len(rows) - 2:
        print("faults: the table does not hold REV bit 0's two rows", file=sys.stderr)
        return 1
    write_rows(os.path.join(options.out, "rev_kept.tsv"), comments, kept, "REV bit 0 left on its tie-low")

    changed, count = replace_term_net(rows, "pop", not_pop)
    write_rows(os.path.join(options.out, "pop_inverted.tsv"), comments, changed, f"pop's complement {not_pop}")
    changed, count = replace_term_net(rows, "hold_wdata[3]", not_w3)
    write_rows(os.path.join(options.out, "clear_inverted.tsv"), comments, changed,
               f"hold_wdata[3]'s complement {not_w3}")
    print(f"faults: bad inputs written to {options.out} (pop's complement {not_pop}, "
          f"hold_wdata[3]'s complement {not_w3})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
