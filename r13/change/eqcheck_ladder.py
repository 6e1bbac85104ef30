#!/usr/bin/env python3
"""Names the registers of the change's synthesis hints as the edited base names them.

The equivalence step (make equivalence-place, tools/checks.mk) proves a netlist against
RTL with the stages of that RTL's synthesis as hints. For release 1.3's metal-only
change the netlist is the edited base (r13/flow/change_edit.tcl) and the RTL is the
change's (build/r13/change_src), synthesised on its own. Their ladder (ladder.txt) names,
for each register of the RTL, the instance that holds it: every register but one has
the base's name there, and u_cfg_core.xerr, which the change adds, is a spare flop in
the edited base. The spare flops that the change leaves unused are registers of the
netlist that no line of the ladder names.

This script writes a copy of the ladder in which u_cfg_core.xerr's instance is the
spare flop that the change's table gives (the row of the flop's data pin, term
'xerr_next'), and every other register is paired by name as release 1.1's
eco/eqcheck_map.py pairs them (one to one, the synthesis tag dropped). It refuses
(exit 1) where a register of the ladder has no register of the netlist, or several,
where the spare flop is not in the netlist or lacks the ladder's pin, and where a
register of the netlist is named by no line unless it is a spare flop of the flow's
record (spares.txt) that the change does not use. Each such unused spare is listed in
the record written beside the ladder. Exit 2 on an input it cannot read.

    python3 r13/change/eqcheck_ladder.py --ladder build/r13m/asap7/synth/stages/ladder.txt \\
        --netlist build/r13m/asap7/edit/dsp_core.v --map r13/change/asap7_map.tsv \\
        --spares build/asap7_r13/place/spares.txt \\
        --out build/r13m/asap7/edit/eqcheck_hints/stages/ladder.txt \\
        --record build/r13m/asap7/edit/eqcheck_hints/register_map.tsv
"""
import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "eco"))
sys.path.insert(0, os.path.join(HERE, "..", "..", "checks"))
import eqcheck_map  # noqa: E402
from spare_cells import InputError, read_record  # noqa: E402

# the register that the change adds, as the change's RTL names it
NEW_REGISTER = "u_cfg_core.xerr"
# the table's term on the row of the spare flop's data pin
FLOP_TERM = "xerr_next"


def flop_of_map(path):
    """The spare flop that holds XERR, from the change's table."""
    found = []
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                raise ValueError(f"{path}:{number}: {len(fields)} fields, not 8")
            if fields[0] == FLOP_TERM:
                found.append(fields[2])
    if len(found) != 1:
        raise ValueError(f"{path}: {len(found)} rows of the term {FLOP_TERM}")
    return found[0]


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ladder", required=True, help="ladder.txt of the change's synthesis")
    parser.add_argument("--netlist", required=True, help="the edited netlist that eqcheck proves")
    parser.add_argument("--map", required=True, help="the change's table (r13/change/<kit>_map.tsv)")
    parser.add_argument("--spares", required=True, help="the base's spare record (spares.txt)")
    parser.add_argument("--out", required=True, help="the ladder to write")
    parser.add_argument("--record", required=True, help="a table of the pairs and the unused spares")
    options = parser.parse_args(arguments)
    try:
        lines = eqcheck_map.read_ladder(options.ladder)
        registers = eqcheck_map.read_registers(options.netlist)
        flop = flop_of_map(options.map)
        _, cells = read_record(options.spares)
    except (OSError, ValueError, InputError) as error:
        print(f"eqcheck_ladder: {error}", file=sys.stderr)
        return 2

    faults = []
    spare_flops = sorted(name for name, cell in cells.items() if cell["role"] == "flop")
    if flop not in spare_flops:
        faults.append(f"{flop}, the table's XERR flop, is no spare flop of the record")
    if flop not in registers:
        faults.append(f"{flop}, the table's XERR flop, is not a register of the netlist")

    # the new register's line names the spare flop
    new_lines = [entry for kind, entry in lines
                 if kind == "register" and entry["source"] == NEW_REGISTER]
    if len(new_lines) != 1:
        faults.append(f"{len(new_lines)} lines of the ladder for {NEW_REGISTER}")
    else:
        new_lines[0]["instance"] = flop

    # every other spare flop of the record stands aside, unnamed
    unused = [name for name in spare_flops if name != flop]
    missing = [name for name in unused if name not in registers]
    if missing:
        faults.append(f"{len(missing)} spare flops of the record are not in the netlist: {', '.join(missing[:5])}")
    paired_registers = {name: value for name, value in registers.items() if name not in unused}
    pairs, pair_faults = eqcheck_map.pair(lines, paired_registers)
    faults.extend(pair_faults)
    if faults:
        for fault in faults[:20]:
            print(f"eqcheck_ladder: {fault}", file=sys.stderr)
        print(f"eqcheck_ladder: {len(faults)} faults; nothing written", file=sys.stderr)
        return 1

    text = [lines[0][1],
            f"# register instances named as in {options.netlist} by r13/change/eqcheck_ladder.py: "
            f"{NEW_REGISTER} is {flop}; {len(unused)} unused spare flops named by no line"]
    for kind, entry in lines[1:]:
        if kind == "text":
            text.append(entry)
        else:
            text.append("\t".join(entry[column] for column in eqcheck_map.LADDER_COLUMNS))
    with open(options.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(text) + "\n")
    with open(options.record, "w", encoding="utf-8") as handle:
        handle.write(f"# written by r13/change/eqcheck_ladder.py from {options.ladder}, {options.netlist} "
                     f"and {options.map}\n")
        handle.write("# source\tladder instance\tnetlist instance\tcell\n")
        for source, old, new, cell in pairs:
            handle.write(f"{source}\t{old}\t{new}\t{cell}\n")
        for name in unused:
            handle.write(f"-\t-\t{name}\tunused spare flop\n")
    print(f"eqcheck_ladder: {len(pairs)} registers paired ({NEW_REGISTER} = {flop}), "
          f"{len(unused)} unused spare flops; written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
