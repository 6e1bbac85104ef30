#!/usr/bin/env python3

import argparse
import re
import sys

# flavour by the cell name's suffix
FLAVOURS = {
    "SL": "slvt",
    "L": "lvt",
    "R": "rvt",
    "SRAM": "sram",
}
CELL_NAME = re.compile(r"^\S+_ASAP7_75t_(SL|L|R|SRAM)$")

# physical cells with no logic are not counted
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic",
    "assign", "supply0", "supply1", "tri", "parameter", "localparam", "specify",
    "endspecify", "timescale", "`timescale", "defparam",
}


def statements_of(text):
    # comments out; escaped names end at white space
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statement = []
    for word in re.findall(r"\\\S+|[A-Za-z_`$][\w$]*|\S", text):
        if word == ";":
            yield statement
            statement = []
        elif word == "endmodule":
            if statement:
                yield statement
            yield ["endmodule"]
            statement = []
        else:
            statement.append(word)
    if statement:
        raise ValueError("the file ends inside a statement: " + " ".join(statement[:8]))


# exits 1 on a violation, 2 on an input that cannot be read or judged
def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--cap", type=float, default=25.0)
    options = parser.parse_args(arguments)

    try:
        with open(options.netlist, encoding="utf-8", errors="strict") as handle:
            statements = list(statements_of(handle.read()))
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"slvt_share: cannot read {options.netlist}: {error}", file=sys.stderr)
        return 2

    # module names, so that instances of the netlist's own modules are not cells
    modules = set()
    for statement in statements:
        if statement and statement[0] == "module" and len(statement) > 1:
            modules.add(statement[1])
    if not modules:
        print("slvt_share: no module in the netlist", file=sys.stderr)
        return 2

    # instances: CELL [#(...)] NAME ( ... )
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    unknown = {}
    for statement in statements:
        if not statement or statement[0] in KEYWORDS or statement[0].startswith("`"):
            continue
        if statement[0].startswith("(") or statement[0] == "endmodule":
            continue
        cell = statement[0]
        if cell in modules:
            continue
        match = CELL_NAME.match(cell)
        if match and cell.startswith(PHYSICAL):
            continue
        if match:
            counts[FLAVOURS[match.group(1)]] += 1
        else:
            unknown[cell] = unknown.get(cell, 0) + 1

    if unknown:
        for cell, count in sorted(unknown.items()):
            print(f"slvt_share: {count} instances of {cell}, which is no ASAP7 cell of a known flavour", file=sys.stderr)
        return 2

    total = sum(counts.values())
    if total == 0:
        print("slvt_share: the netlist has no cells", file=sys.stderr)
        return 2

    share = 100.0 * counts["slvt"] / total
    listing = ", ".join(f"{flavour} {count}" for flavour, count in counts.items())
    print(f"slvt_share: {total} cells ({listing}), SLVT {share:.2f}%")
    if share > options.cap:
        print(f"slvt_share: FAIL, over the cap of {options.cap}%")
        return 1
    print("slvt_share: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
