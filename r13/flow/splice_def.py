#!/usr/bin/env python3
"""Release 1.3, metal-only change: the DEF text side of routing the change
(Architecture plan, section 9).

  plan     checks the list of touched nets against the edits: the edited DEF differs
           from the base only in the connections of nets in the list (COMPONENTS, PINS,
           SPECIALNETS and every other net byte for byte as the base's); writes the list
           that route_change.tcl reads, and the pins each net gained and lost
  splice   takes the base DEF's text and puts in, for each net that the scratch session
           routed, that net's entry of the routed DEF; every other line stays the base's
  compare  proves it: every line of the result outside the routed nets' entries is the
           base's, byte for byte

Exit status: 0 pass, 1 a fault found, 2 an input that cannot be read or judged.
"""
import argparse
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")


class SpliceError(Exception):
    pass


def read_lines(path):
    # lines with their endings, so that a copy is byte for byte
    with open(path, "rb") as handle:
        data = handle.read()
    try:
        text = data.decode("ascii")
    except UnicodeDecodeError as error:
        raise SpliceError(f"{path}: not ASCII ({error})") from None
    return text.splitlines(keepends=True)


def split_def(lines, path="DEF"):
    """Cuts a DEF into blocks in file order: ("text", None, lines) for lines outside the
    four sections' entries, ("head", SECTION, lines) for a section's count line,
    ("entry", (SECTION, name), lines) for each entry. Returns the blocks and, by
    section, a dict of entry name to block index."""
    blocks = []
    index_by_section = {section: {} for section in SECTIONS}
    seen = set()
    section = None
    current = None
    for line in lines:
        words = line.split()
        if section is None:
            if words and words[0] in SECTIONS and len(words) >= 3 and words[-1] == ";":
                section = words[0]
                if section in seen:
                    raise SpliceError(f"{path}: section {section} appears twice")
                seen.add(section)
                blocks.append(("head", section, [line]))
                current = None
                continue
            if blocks and blocks[-1][0] == "text":
                blocks[-1][2].append(line)
            else:
                blocks.append(("text", None, [line]))
            continue
        if words[:2] == ["END", section]:
            section = None
            current = None
            blocks.append(("text", None, [line]))
            continue
        if words and words[0] == "-":
            if len(words) < 2:
                raise SpliceError(f"{path}: entry without a name in {section}: {line.rstrip()}")
            name = words[1]
            if name in index_by_section[section]:
                raise SpliceError(f"{path}: {section} entry {name} appears twice")
            current = ("entry", (section, name), [line])
            index_by_section[section][name] = len(blocks)
            blocks.append(current)
            continue
        if current is None:
            raise SpliceError(f"{path}: line outside an entry in {section}: {line.rstrip()}")
        current[2].append(line)
    if section is not None:
        raise SpliceError(f"{path}: section {section} has no END")
    missing = [name for name in ("COMPONENTS", "NETS") if name not in seen]
    if missing:
        raise SpliceError(f"{path}: no {' or '.join(missing)} section")
    return blocks, index_by_section


def read_def(path):
    lines = read_lines(path)
    blocks, index = split_def(lines, path)
    return {"path": path, "lines": lines, "blocks": blocks, "index": index}


def section_text(design, section):
    # the section from its count line to its END line, as one string
    out = []
    inside = False
    for kind, key, lines in design["blocks"]:
        if kind == "head" and key == section:
            inside = True
            out.extend(lines)
            continue
        if inside and kind == "text":
            out.append(lines[0])
            break
        if inside:
            out.extend(lines)
    return "".join(out)


def entry_lines(design, section, name):
    index = design["index"][section].get(name)
    if index is None:
        return None
    return design["blocks"][index][2]


def connections(lines):
    """(instance, pin) pairs of a net entry, in the order written, up to the first
    '+' or ';'; a port is ("PIN", name)."""
    text = "".join(lines)
    words = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    pairs = []
    index = 2
    while index < len(words):
        word = words[index]
        if word in ("+", ";"):
            break
        if word != "(":
            raise SpliceError(f"net {words[1]}: unexpected '{word}' among its connections")
        end = words.index(")", index)
        inside = words[index + 1:end]
        if len(inside) != 2:
            raise SpliceError(f"net {words[1]}: connection ( {' '.join(inside)} ) is not an instance and a pin")
        pairs.append(tuple(inside))
        index = end + 1
    return pairs


def read_name_list(path):
    names = []
    with open(path) as handle:
        for line in handle:
            line = re.sub(r"#.*", "", line).strip()
            if line:
                names.append(line.split()[0])
    return names


def read_routed_nets(path):
    # route_change.tcl's list: "net NAME" and "diode INSTANCE PIN NET"
    nets = []
    diodes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = re.sub(r"#.*", "", line).strip()
            if not line:
                continue
            words = line.split()
            if words[0] == "net" and len(words) == 2:
                nets.append(words[1])
            elif words[0] == "diode" and len(words) == 4:
                diodes.append((words[1], words[2], words[3]))
            else:
                raise SpliceError(f"{path}:{number}: cannot read '{line}'")
    return nets, diodes


# ---------------------------------------------------------------------------------
def plan(base, edited, touched):
    """Faults and the pins that each touched net gained and lost."""
    faults = []
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if section_text(base, section) != section_text(edited, section):
            faults.append(f"{section} of the edited DEF differs from the base's: the change may edit connections only")
    base_nets = base["index"]["NETS"]
    edited_nets = edited["index"]["NETS"]
    for name in sorted(set(base_nets) - set(edited_nets)):
        faults.append(f"net {name} of the base is gone from the edited DEF: the step removes no net")
    # a pin on two nets at once: the edit connected it without taking it off its old net
    owner = {}
    for name in edited_nets:
        for pin in connections(entry_lines(edited, "NETS", name)):
            if pin in owner and owner[pin] != name:
                faults.append(f"pin {'/'.join(pin)} is on nets {owner[pin]} and {name} of the edited DEF")
            owner[pin] = name
    changes = {}
    for name in edited_nets:
        new_lines = entry_lines(edited, "NETS", name)
        old_lines = entry_lines(base, "NETS", name)
        if old_lines is None:
            changes[name] = (sorted(connections(new_lines)), [])
            continue
        if old_lines == new_lines:
            continue
        gained = sorted(set(connections(new_lines)) - set(connections(old_lines)))
        lost = sorted(set(connections(old_lines)) - set(connections(new_lines)))
        changes[name] = (gained, lost)
    listed = set(touched)
    for name in sorted(changes):
        gained, lost = changes[name]
        if name not in listed:
            if not gained and not lost:
                faults.append(f"net {name}: its entry differs from the base's but it is not in the touched list")
            else:
                faults.append(f"net {name}: connections changed but it is not in the touched list")
    for name in touched:
        if name not in edited_nets:
            faults.append(f"touched net {name} is not in the edited DEF")
    return faults, changes


def splice(base, edited, routed, nets, diodes):
    """The base's lines with each routed net's entry taken from the routed DEF; new nets
    go at the end of NETS, whose count line then changes. Returns lines and faults."""
    faults = []
    for section in ("COMPONENTS", "PINS"):
        if section_text(base, section) != section_text(routed, section):
            faults.append(f"{section} of the routed DEF differs from the base's: routing changed a cell or pin")
    diode_pins = {}
    for instance, pin, net in diodes:
        diode_pins.setdefault(net, set()).add((instance, pin))
        if net not in nets:
            faults.append(f"diode {instance} joins net {net}, which was not routed")
    replacement = {}
    new_nets = []
    for name in nets:
        routed_lines = entry_lines(routed, "NETS", name)
        if routed_lines is None:
            faults.append(f"routed net {name} is not in the NETS of the routed DEF")
            continue
        edited_lines = entry_lines(edited, "NETS", name)
        if edited_lines is None:
            faults.append(f"routed net {name} is not in the edited DEF")
            continue
        want = set(connections(edited_lines)) | diode_pins.get(name, set())
        have = set(connections(routed_lines))
        if want != have:
            faults.append(f"net {name}: routed connections {sorted(have - want)} extra, {sorted(want - have)} missing")
        if not any(line.lstrip().startswith(("+ ROUTED", "+ FIXED")) for line in routed_lines):
            if len(have) >= 2:
                faults.append(f"net {name}: no wiring in the routed DEF")
        replacement[name] = routed_lines
        if name not in base["index"]["NETS"]:
            new_nets.append(name)
    out = []
    for kind, key, lines in base["blocks"]:
        if kind == "entry" and key[0] == "NETS" and key[1] in replacement:
            out.extend(replacement[key[1]])
            continue
        if kind == "head" and key == "NETS" and new_nets:
            words = lines[0].split()
            count = int(words[1]) + len(new_nets)
            out.append(lines[0].replace(f"NETS {words[1]} ;", f"NETS {count} ;", 1))
            continue
        if kind == "text" and lines and lines[0].split()[:2] == ["END", "NETS"] and new_nets:
            for name in new_nets:
                out.extend(replacement[name])
        out.extend(lines)
    return out, faults


def compare(base, result, touched):
    """Every block of the result is the base's, byte for byte, but the entries of the
    touched nets (and the NETS count line where nets were added). Returns faults and a
    count of the entries compared by section."""
    faults = []
    counted = {section: 0 for section in SECTIONS}
    listed = set(touched)
    base_keys = [(kind, key) for kind, key, lines in base["blocks"]]
    result_keys = [(kind, key) for kind, key, lines in result["blocks"]]
    # nets that the result adds are touched nets, placed at the end of NETS
    added = [key for kind, key in result_keys if kind == "entry" and key[0] == "NETS"
             and key[1] not in base["index"]["NETS"]]
    for section, name in added:
        if name not in listed:
            faults.append(f"net {name} is new in the result but not a touched net")
    trimmed = [item for item in result_keys if not (item[0] == "entry" and item[1] in added)]
    if trimmed != base_keys:
        faults.append("the result's sections and entries are not the base's, in the base's order")
        return faults, counted
    result_blocks = [block for block in result["blocks"]
                     if not (block[0] == "entry" and block[1] in added)]
    for (kind, key, base_lines), (_, _, result_lines) in zip(base["blocks"], result_blocks):
        if kind == "entry" and key[0] == "NETS" and key[1] in listed:
            continue
        if kind == "head" and key == "NETS" and added:
            expected = int(base_lines[0].split()[1]) + len(added)
            if result_lines[0].split()[:2] != ["NETS", str(expected)]:
                faults.append(f"NETS count line is '{result_lines[0].strip()}', expected {expected}")
            continue
        if base_lines != result_lines:
            where = f"{key[0]} entry {key[1]}" if kind == "entry" else (f"{key} count line" if kind == "head" else "text outside the sections")
            faults.append(f"{where} differs from the base's")
            continue
        if kind == "entry":
            counted[key[0]] += 1
    return faults, counted


# ---------------------------------------------------------------------------------
def command_plan(options):
    base = read_def(options.base)
    edited = read_def(options.edited)
    touched = read_name_list(options.touched)
    if not touched:
        raise SpliceError(f"{options.touched}: no touched net")
    faults, changes = plan(base, edited, touched)
    report = ["# written by r13/flow/splice_def.py plan: the touched nets, checked against the edits"]
    for name in touched:
        gained, lost = changes.get(name, ([], []))
        report.append(f"{name}  # gains {' '.join('/'.join(pin) for pin in gained) or 'nothing'};"
                      f" loses {' '.join('/'.join(pin) for pin in lost) or 'nothing'}")
    for fault in faults:
        print(f"splice_def plan: {fault}")
    if faults:
        print(f"splice_def plan: FAIL, {len(faults)} faults")
        return 1
    with open(options.out, "w") as handle:
        handle.write("\n".join(report) + "\n")
    unchanged = [name for name in touched if name not in changes]
    print(f"splice_def plan: pass, {len(touched)} touched nets ({len(unchanged)} with no connection change),"
          f" {len(edited['index']['NETS']) - len(touched)} other nets and COMPONENTS, PINS, SPECIALNETS as the base's")
    return 0


def command_splice(options):
    base = read_def(options.base)
    edited = read_def(options.edited)
    routed = read_def(options.routed)
    nets, diodes = read_routed_nets(options.nets)
    if not nets:
        raise SpliceError(f"{options.nets}: no routed net")
    lines, faults = splice(base, edited, routed, nets, diodes)
    if not faults:
        result = {"path": options.out, "lines": lines}
        result["blocks"], result["index"] = split_def(lines, options.out)
        check_faults, counted = compare(base, result, nets)
        faults.extend(check_faults)
    for fault in faults:
        print(f"splice_def splice: {fault}")
    if faults:
        print(f"splice_def splice: FAIL, {len(faults)} faults; nothing written")
        return 1
    with open(options.out, "w", newline="") as handle:
        handle.write("".join(lines))
    print(f"splice_def splice: wrote {options.out}: {len(nets)} nets from the routed DEF, {len(diodes)} diodes;"
          f" other entries as the base's: " + ", ".join(f"{section} {count}" for section, count in counted.items()))
    return 0


def command_compare(options):
    base = read_def(options.base)
    result = read_def(options.result)
    nets, diodes = read_routed_nets(options.nets)
    faults, counted = compare(base, result, nets)
    for fault in faults:
        print(f"splice_def compare: {fault}")
    if faults:
        print(f"splice_def compare: FAIL, {len(faults)} faults")
        return 1
    total = len(result["lines"])
    own = sum(len(entry_lines(result, "NETS", name) or []) for name in nets)
    print(f"splice_def compare: pass, {total - own} of {total} lines as the base's byte for byte"
          f" ({own} lines in the {len(nets)} routed nets' entries); entries equal: "
          + ", ".join(f"{section} {count}" for section, count in counted.items()))
    return 0


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("plan")
    one.add_argument("--base", required=True)
    one.add_argument("--edited", required=True)
    one.add_argument("--touched", required=True)
    one.add_argument("--out", required=True)
    two = commands.add_parser("splice")
    two.add_argument("--base", required=True)
    two.add_argument("--edited", required=True)
    two.add_argument("--routed", required=True)
    two.add_argument("--nets", required=True)
    two.add_argument("--out", required=True)
    three = commands.add_parser("compare")
    three.add_argument("--base", required=True)
    three.add_argument("--result", required=True)
    three.add_argument("--nets", required=True)
    options = parser.parse_args(arguments)
    try:
        return {"plan": command_plan, "splice": command_splice, "compare": command_compare}[options.command](options)
    except (OSError, SpliceError, ValueError) as error:
        print(f"splice_def {options.command}: cannot judge: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
