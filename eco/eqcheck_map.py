#!/usr/bin/env python3
"""Names the registers of the synthesis hints as the ECO netlist names them.

The equivalence step of release 1.1 (make eco1-equivalence) proves the ECO netlist
against the patched RTL with the stages of the patched synthesis as hints. Their
ladder (ladder.txt) gives, for each register of the RTL, the instance that holds it,
its output pin and its polarity. The ECO netlist keeps release 1.0's registers: the
counters CYCLES and MACS there are the release's cells, whose instance names carry
another tag of the synthesis (u_cfg_core.cycles[0]$_SDFF_PP0_ where the patched
synthesis wrote u_cfg_core.cycles[0]$_SDFFE_PP0P_). A ladder that names instances the
netlist lacks does not serve, and without it eqcheck finds no relation between the
registers.

This script writes a copy of the ladder in which each register's instance is the
register of the ECO netlist with the same name once the tag ($_...) is dropped. It
changes nothing else: the source names, pins and polarities stay as the synthesis
wrote them, and eqcheck believes none of it (hints only guide its search). Run by
make (eco/eco.mk, eco1-equivalence):

    python3 eco/eqcheck_map.py --ladder build/eco1/asap7/synth/stages/ladder.txt \
        --netlist build/eco1/asap7/eco/dsp_core.v \
        --out build/checks/asap7/eqcheck_eco1_hints/stages/ladder.txt \
        --record build/checks/asap7/eqcheck_eco1_hints/register_map.tsv

It pairs one to one or not at all: it exits 2 on a ladder or netlist line that it
cannot read, and 1 where a register of the ladder has no register of the netlist, or
several, under its name, where that register lacks the ladder's output pin, or where
a register of the netlist is named by no line of the ladder.
"""

import argparse
import re
import sys

# the tag that synthesis appends to a register's name, such as $_DFF_P_ or $_SDFFE_PP0P_
TAG = re.compile(r"^(?P<base>.+)\$_[A-Z0-9]+(?:_[A-Z0-9]+)*_$")

# an instance statement: cell, instance name (plain or escaped), then the connections
INSTANCE = re.compile(r"^\s*(?P<cell>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\((?P<pins>.*)\)\s*$",
                      re.S)

# one connection by name, .PIN(net); the net may be empty, as in .PIN()
CONNECTION = re.compile(r"\.(?P<pin>[A-Za-z_]\w*)\s*\(\s*(?P<net>[^()]*?)\s*\)")

# statements of a netlist that are not instances
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0",
            "supply1", "tri", "wand", "wor", "parameter", "localparam", "defparam"}

# the columns of a register line of the ladder
LADDER_COLUMNS = ["source", "fate", "instance", "pin", "polarity", "detail"]


def base_name(instance):
    """An instance name without the tag of the synthesis; a name without a tag is its own base."""
    match = TAG.match(instance)
    return match.group("base") if match else instance


def strip_comments(text):
    """Verilog text without its comments; the netlists here hold no string literals."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_registers(path):
    """The flip-flops and latches of a flat netlist: {name: (cell, {pin: net})}.

    A register is an instance with a data pin D and a clock pin CLK, the pins of the
    ASAP7 and IHP register cells; clock gates have no D and are not registers."""
    with open(path, encoding="utf-8") as handle:
        text = strip_comments(handle.read())
    registers = {}
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            # a module header ends with its port list and is skipped above; what is
            # left and is no instance is a line this script does not know
            raise ValueError(f"{path}: cannot read the statement '{' '.join(words)[:80]}'")
        pins = {}
        for connection in CONNECTION.finditer(match.group("pins")):
            pins[connection.group("pin")] = connection.group("net")
        if "D" not in pins or "CLK" not in pins:
            continue
        name = match.group("name")
        if name.startswith("\\"):
            name = name[1:]
        if name in registers:
            raise ValueError(f"{path}: two instances are named {name}")
        registers[name] = (match.group("cell"), pins)
    if not registers:
        raise ValueError(f"{path}: no register found")
    return registers


def read_ladder(path):
    """The ladder's lines, each either kept as text or split into its six columns."""
    lines = []
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            fields = text.split("\t")
            if text.startswith("#") or not text.strip():
                lines.append(("text", text))
            elif fields[0] == "stage" and len(fields) == 4:
                lines.append(("text", text))
            elif len(fields) == len(LADDER_COLUMNS):
                lines.append(("register", dict(zip(LADDER_COLUMNS, fields))))
            else:
                raise ValueError(f"{path}:{number}: cannot read '{text[:80]}'")
    if not lines or lines[0][0] != "text" or not lines[0][1].startswith("# generated-by:"):
        raise ValueError(f"{path}: the first line is not the generated-by line of the synthesis")
    if not any(kind == "register" for kind, _ in lines):
        raise ValueError(f"{path}: no register line")
    return lines


def pair(lines, registers):
    """Each register line of the ladder with the netlist's register of the same base name.

    Returns the pairs (source, ladder instance, netlist instance, cell) and a list of the
    faults found; the lines are changed in place."""
    by_base = {}
    for name in registers:
        by_base.setdefault(base_name(name), []).append(name)
    pairs = []
    faults = []
    used = set()
    for kind, entry in lines:
        if kind != "register" or entry["instance"] == "-":
            continue
        ladder_instance = entry["instance"]
        candidates = by_base.get(base_name(ladder_instance), [])
        if len(candidates) != 1:
            faults.append(f"{ladder_instance}: {len(candidates)} registers of the netlist under its name"
                          + (f" ({', '.join(sorted(candidates))})" if candidates else ""))
            continue
        name = candidates[0]
        cell, pins = registers[name]
        # the pin that the ladder reads must be an output that the netlist's register drives
        if entry["pin"] != "-" and not pins.get(entry["pin"]):
            faults.append(f"{ladder_instance}: the netlist's {name} ({cell}) drives no pin {entry['pin']}")
            continue
        if name in used:
            faults.append(f"{ladder_instance}: the netlist's {name} is named by two lines of the ladder")
            continue
        used.add(name)
        entry["instance"] = name
        pairs.append((entry["source"], ladder_instance, name, cell))
    unnamed = sorted(set(registers) - used)
    if unnamed:
        faults.append(f"{len(unnamed)} registers of the netlist are named by no line of the ladder: "
                      + ", ".join(unnamed[:5]) + (" .." if len(unnamed) > 5 else ""))
    return pairs, faults


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ladder", required=True, help="ladder.txt of the synthesis stages")
    parser.add_argument("--netlist", required=True, help="the netlist that eqcheck proves")
    parser.add_argument("--out", required=True, help="the ladder to write")
    parser.add_argument("--record", required=True, help="a table of the pairs, for reading")
    options = parser.parse_args(arguments)
    try:
        lines = read_ladder(options.ladder)
        registers = read_registers(options.netlist)
    except (OSError, ValueError) as error:
        print(f"eqcheck_map: {error}", file=sys.stderr)
        return 2
    pairs, faults = pair(lines, registers)
    if faults:
        for fault in faults[:20]:
            print(f"eqcheck_map: {fault}", file=sys.stderr)
        print(f"eqcheck_map: {len(faults)} faults; nothing written", file=sys.stderr)
        return 1
    renamed = sum(1 for _, old, new, _ in pairs if old != new)

    # the generated-by line of the synthesis stays first; a comment after it tells of the change
    text = [lines[0][1],
            f"# register instances named as in {options.netlist} by eco/eqcheck_map.py: "
            f"{renamed} of {len(pairs)} renamed"]
    for kind, entry in lines[1:]:
        if kind == "text":
            text.append(entry)
        else:
            text.append("\t".join(entry[column] for column in LADDER_COLUMNS))
    with open(options.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(text) + "\n")

    with open(options.record, "w", encoding="utf-8") as handle:
        handle.write(f"# written by eco/eqcheck_map.py from {options.ladder} and {options.netlist}\n")
        handle.write("# source\tladder instance\tnetlist instance\tcell\n")
        for source, old, new, cell in pairs:
            handle.write(f"{source}\t{old}\t{new}\t{cell}\n")
    print(f"eqcheck_map: {len(pairs)} registers of the ladder paired with those of {options.netlist}, "
          f"{renamed} under another tag; written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
