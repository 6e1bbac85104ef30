#!/usr/bin/env python3

import argparse
import re
import sys

from def_file import DefError, read_def


def read_classes(paths):
    # CLASS of every MACRO of the LEF files, by name
    classes = {}
    for path in paths:
        with open(path, encoding="utf-8", errors="strict") as handle:
            text = re.sub(r"#[^\n]*", " ", handle.read())
        name = None
        for line in text.splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                name = words[1]
            elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                name = None
            elif words[0] == "CLASS" and name is not None and len(words) >= 2:
                classes.setdefault(name, words[1])
    if not classes:
        raise DefError("no MACRO with a CLASS in " + ", ".join(paths))
    return classes


def blockage_count(path):
    # entries of the BLOCKAGES section, which the DEF reader skips
    count = 0
    inside = False
    with open(path, encoding="utf-8", errors="strict") as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["BLOCKAGES"]:
                inside = True
            elif words[:2] == ["END", "BLOCKAGES"]:
                inside = False
            elif inside and words[:1] == ["-"]:
                count += 1
    return count


# exits 1 on a violation, 2 on an input that cannot be read or judged
def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("lef_paths", nargs="+")
    options = parser.parse_args(arguments)

    try:
        design = read_def(options.def_path)
        classes = read_classes(options.lef_paths)
        blockages = blockage_count(options.def_path)
    except (OSError, DefError) as error:
        print(f"macros: cannot read: {error}", file=sys.stderr)
        return 2
    if not design["components"]:
        print("macros: the DEF has no cells", file=sys.stderr)
        return 2

    # the plan has no macro: a block cell or a keep-out would need rules that this check does not hold
    faults = []
    for component in design["components"]:
        kind = classes.get(component["macro"])
        if kind is None:
            print(f"macros: cell {component['macro']} of {component['name']} is in no LEF", file=sys.stderr)
            return 2
        if kind != "CORE":
            faults.append(f"{component['name']}: {component['macro']} is of class {kind}")
    if blockages:
        faults.append(f"{blockages} blockages in the DEF")

    for fault in faults[:20]:
        print(f"macros: {fault}")
    if faults:
        print(f"macros: FAIL, {len(faults)} macros or keep-outs, which the plan does not have")
        return 1
    print(f"macros: pass, {len(design['components'])} cells all of class CORE, no blockage: no macro orientation or keep-out to check")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
