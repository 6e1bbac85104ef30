#!/usr/bin/env python3
"""Which of release 1.4's proofs read a kit's file (release 1.5): for each unit that a
proof of r14/function (unit_equiv.py, cluster_equiv.py) takes as its top, whether the
formal model of that unit holds any module or cell of a kit.

Both proofs build their formal model with unit_equiv.py's formal_copy: every
dsp_clock_gate instance becomes a load enable (the wrapper's file is not read), and the
tie cells of dsp_rev_bit become constants (IHP names; rtl/ihp/dsp_rev_bit.sv is among the
files read). A unit whose model, elaborated with the unit as its top, holds no
dsp_clock_gate, no dsp_rev_bit and no cell that the RTL does not define is KIT-FREE: its
proof is the same text whichever kit's wrappers the design is built with, and so stands
for the ASAP7 wrappers as for the IHP ones, given that the kit's gate cell acts as a load
enable (r15/function/gate_cell.py). A unit that holds one of them is KIT: its proof
depends on a kit's wrapper and must be run again with that kit's.

This script makes the same formal copy (formal_copy of r14/function/unit_equiv.py, on the
--rtl folder), elaborates each unit with Yosys with its hierarchy kept (read_slang
--best-effort-hierarchy, hierarchy -top UNIT) and lists the modules and cells that the
unit holds. Units come from the mutant list's survivor checks ("check equiv
UNIT"; "check cluster" is dsp_cluster) and from --unit.

    kit_free.py --rtl build/r14/src/rtl --list r15/function/mutants.txt --out DIR
        [--unit dsp_cfg_core ...] [--expect kit]

Verdict per unit in OUT/summary.txt. Exits 0 when every unit's verdict is the expected
one (--expect kit: each unit must be found to read a kit file, which shows that the
check can fail), 1 otherwise or when Yosys cannot read a unit.
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

R14_FUNCTION = Path(__file__).resolve().parent.parent.parent / "r14" / "function"
sys.path.insert(0, str(R14_FUNCTION))
from unit_equiv import TIE_MODELS, formal_copy  # noqa: E402

# module and cell names that belong to a kit or to the kits' wrappers
KIT_NAMES = re.compile(r"dsp_clock_gate|dsp_rev_bit|^sg13g2_|_ASAP7_")


def units_of_list(path):
    """The units that the list's survivor checks prove."""
    units = []
    for raw in path.read_text().splitlines():
        words = raw.split()
        if words[:1] != ["check"] or len(words) < 2:
            continue
        if words[1] == "equiv":
            unit = words[2]
        elif words[1] == "cluster":
            unit = "dsp_cluster"
        else:
            continue
        if unit not in units:
            units.append(unit)
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--rtl", required=True, type=Path, help="the rtl/ folder whose formal copy is read")
    parser.add_argument("--list", type=Path, help="mutant list: the units of its survivor checks")
    parser.add_argument("--unit", action="append", default=[])
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--expect", choices=("free", "kit"), default="free")
    options = parser.parse_args()

    units = units_of_list(options.list) if options.list else []
    units += [unit for unit in options.unit if unit not in units]
    if not units:
        sys.exit("no unit to judge")
    if options.out.exists():
        shutil.rmtree(options.out)
    options.out.mkdir(parents=True)
    files, gates = formal_copy(options.rtl, options.out / "formal", "")
    (options.out / "ties.sv").write_text(TIE_MODELS)
    sources = " ".join(str(path.resolve()) for path in [options.out / "ties.sv"] + files)
    defined = {found for path in files for found in re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M)}

    rows = []
    bad = 0
    for unit in units:
        json_path = (options.out / f"{unit}.json").resolve()
        script = f"read_slang --best-effort-hierarchy --top {unit} {sources}; hierarchy -top {unit}; write_json {json_path}"
        log = options.out / f"{unit}.log"
        with open(log, "w") as handle:
            code = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT).returncode
        if code != 0 or not json_path.is_file():
            rows.append(f"BAD  {unit}: Yosys could not read the unit (exit {code}, {log})")
            bad += 1
            continue
        modules = json.loads(json_path.read_text())["modules"]
        held = set()
        for name, module in modules.items():
            if KIT_NAMES.search(name):
                held.add(name)
            for cell in module["cells"].values():
                kind = cell["type"]
                if kind.startswith("$"):
                    continue  # Yosys's own cells
                if KIT_NAMES.search(kind) or (kind not in defined and kind not in modules):
                    held.add(kind)
        verdict = "KIT" if held else "KIT-FREE"
        ok = (verdict == "KIT-FREE") == (options.expect == "free")
        if not ok:
            bad += 1
        # a module that the reader specialised per instance is named NAME$INSTANCE
        kinds = sorted({name.split("$")[0] for name in held})
        counts = [f"{sum(1 for name in held if name.split('$')[0] == kind)} {kind}" for kind in kinds]
        what = f"holds {', '.join(counts)}" if held else "holds no clock gate, REV bit or kit cell"
        rows.append(f"{'ok  ' if ok else 'BAD '} {verdict} {unit}: {len(modules)} modules, {what} ({log})")
    head = (f"formal copy of {options.rtl} ({gates} clock gates made load enables): {len(units) - bad} of "
            f"{len(units)} units as expected ({options.expect})")
    print("\n".join(rows))
    print(head)
    (options.out / "summary.txt").write_text(head + "\n" + "\n".join(rows) + "\n")
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
