#!/usr/bin/env python3
"""One-line mutants of release 1.4's RTL changes, run again on the ASAP7 wrappers for
release 1.5's level dsp_core_asap7_lp.

This is r14/function/mutants.py (imported, not copied: its reading of the list, its
copy of each mutant, its bench runs, its judging and its table) with two changes:

1. The list (--list, r15/function/mutants.txt) must draw the mutants as release 1.4's
   list does (--draw-from, r14/function/mutants.txt): every mutant of that list is in
   this one with the same name, file, anchor, line and mutated line, in the same order;
   a list may add mutants after them (of a new line). Otherwise nothing runs (exit 1).
2. A listed survivor's simulation check ("check cluster" without --cluster-proofs, and
   "check diffsim") runs r15/function/diff_sim.py on the ASAP7 wrappers with the ASAP7
   kit's cell models (--models), in place of r14/function/diff_sim.py, which runs on the
   IHP wrappers. The proofs ("check equiv UNIT", and "check cluster" with
   --cluster-proofs) run r14's scripts as they are: their formal model reads no kit file
   for the units that they prove (r15/function/kit_free.py). A proof agrees with the
   listed reason only when its verdict is PASS: r14's driver also let an UNDECIDED one
   agree, which would leave the reason unproven.

The bench runs take the design file's runs and clocks (--design
designs/dsp_core_asap7_lp.json: the ASAP7 wrappers, each mutant's copy of the wrapper
folder rtl/asap7/) and the ASAP7 models (--models). Every other option is r14's:

    mutants.py --list r15/function/mutants.txt --src build/r14/src
        --design designs/dsp_core_asap7_lp.json --models build/r13/function_models/asap7
        --out DIR [--jobs 4] [--only NAME ...] [--only-check cluster --cluster-proofs]

Writes OUT/mutants.txt (the table of r14/function/mutants.py, its second line naming this
script) and exits as r14/function/mutants.py does: 1 on a verdict that the list does not
expect, on a line to change not found once, or when the unchanged copy fails a run.
"""

import argparse
import importlib.util
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
R14_LIST = ROOT / "r14" / "function" / "mutants.txt"
DIFF_SIM = HERE / "diff_sim.py"

# r14/function/mutants.py, loaded from its path (this script has the same file name)
_spec = importlib.util.spec_from_file_location("r14_mutants", ROOT / "r14" / "function" / "mutants.py")
r14_mutants = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(r14_mutants)

R14_CHECK_SURVIVOR = r14_mutants.check_survivor
# the fields that make a mutant: the same in both lists
DRAW_KEYS = ("name", "file", "after", "from", "to")


def same_draw(list_path, draw_path):
    """(ok, message): whether every mutant of draw_path is in list_path, first and in
    order, with the same draw."""
    ours = r14_mutants.read_list(list_path)
    theirs = r14_mutants.read_list(draw_path)
    if len(ours) < len(theirs):
        return False, f"{list_path} has {len(ours)} mutants, {draw_path} {len(theirs)}"
    for index, (mine, other) in enumerate(zip(ours, theirs)):
        for key in DRAW_KEYS:
            if mine.get(key) != other.get(key):
                return False, (f"mutant {index + 1} ({mine['name']}, {list_path}:{mine['line']}) differs from "
                               f"{other['name']} ({draw_path}:{other['line']}) in '{key}'")
    added = len(ours) - len(theirs)
    return True, f"{len(theirs)} mutants drawn as in {draw_path}, {added} added"


def check_survivor(options, mutant, folder):
    """A listed survivor's check: the simulation on the ASAP7 wrappers, the proofs as in
    release 1.4. (outcome text, whether it agrees with the listed reason)."""
    words = mutant["check"].split()
    if words[0] == "equiv" or (words[0] == "cluster" and options.cluster_proofs):
        # r14's driver lets an UNDECIDED proof agree with the listed reason (only a FAIL
        # refutes it); here a proof agrees only when it is PASS, so that an undecided
        # proof fails the run
        outcome, _ = R14_CHECK_SURVIVOR(options, mutant, folder)
        return outcome, outcome.startswith("proof: PASS")
    if words[0] in ("diffsim", "cluster"):
        command = [sys.executable, str(DIFF_SIM), "--kit", "asap7", "--design", str(options.design),
                   "--models", str(options.models), "--gold", str(options.src / "rtl"),
                   "--gate", str(folder / "rtl"), "--gold-rev", "20", "--gate-rev", "20",
                   "--cycles", str(options.diffsim_cycles), "--seed", "1", "--threads", "1",
                   "--out", str(folder / "diffsim")]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode == 0:
            proof = " (the cluster's proof: r15-mutant-proofs, r14-mutant-proofs)" if words[0] == "cluster" else ""
            return (f"no proof{proof}; diffsim on the ASAP7 wrappers: no output differs in "
                    f"{options.diffsim_cycles} random cycles"), True
        last = (result.stdout.strip().splitlines() or [result.stderr.strip() or "no output"])[0]
        return f"diffsim on the ASAP7 wrappers: {last}", False
    sys.exit(f"mutant {mutant['name']}: unknown check '{mutant['check']}'")


def main():
    parser = argparse.ArgumentParser(add_help=False)
    parser.add_argument("--list", required=True, type=Path)
    parser.add_argument("--draw-from", type=Path, default=R14_LIST)
    parser.add_argument("--out", type=Path)
    known, rest = parser.parse_known_args()

    ok, message = same_draw(known.list, known.draw_from)
    print(f"the list: {message}", flush=True)
    if not ok:
        sys.exit(1)

    # r14's driver, with the survivors' simulation on the ASAP7 wrappers: its judge()
    # looks check_survivor up in its module when a survivor is checked
    r14_mutants.check_survivor = check_survivor
    sys.argv = [sys.argv[0], "--list", str(known.list)] + rest
    if known.out is not None:
        sys.argv += ["--out", str(known.out)]
    code = 0
    try:
        r14_mutants.main()
    except SystemExit as end:
        code = end.code
    table = known.out / "mutants.txt" if known.out is not None else None
    if table is not None and table.is_file():
        lines = table.read_text().splitlines(keepends=True)
        written = "# written by r14/function/mutants.py "
        if len(lines) > 1 and lines[1].startswith(written):
            lines[1] = ("# written by r15/function/mutants.py (r14/function/mutants.py's copies, bench runs and "
                        "table; survivors' simulations on the ASAP7 wrappers) " + lines[1][len(written):])
            table.write_text("".join(lines))
    sys.exit(code)


if __name__ == "__main__":
    main()
