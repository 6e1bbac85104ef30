#!/usr/bin/env python3
"""One-line mutants of release 1.3's change against the change's bench.

Reads the mutant list (r13/function/mutants.txt), and for each mutant makes a
copy of the change's rtl/ folder with the one line changed, then runs the
change's bench on it with r13/function/run_bench.py, test by test, until a run
fails (the mutant is killed). The tests that hold the change's cases run first
(xread: XERR; register_port and rev: REV); a mutant that passes them runs the
design's other tests too, so that a survivor has passed every run.

First the unchanged copy runs every test: each must pass, or nothing is judged.
Writes OUT/mutants.txt (one row per mutant: verdict, the run that killed it and
its first failure line, the log). Exits 1 when a mutant survives that the list
does not mark with "survives REASON", when a line to change is not found once,
or when the unchanged copy fails.

    mutants.py --list r13/function/mutants.txt --src build/r13/change_src
        --design designs/dsp_core_asap7_r13m.json --models DIR --out DIR
"""

import argparse
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
FIRST_TESTS = ("xread", "register_port", "rev")


def read_list(path):
    """The mutant blocks of the list, in order."""
    mutants = []
    current = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        key, _, value = line.partition(" ")
        if key == "mutant":
            current = {"name": value.strip(), "line": number}
            mutants.append(current)
        elif key in ("file", "from", "to", "what", "survives"):
            if current is None:
                sys.exit(f"{path}:{number}: '{key}' before the first mutant")
            current[key] = value.strip()
        else:
            sys.exit(f"{path}:{number}: unknown key '{key}'")
    for mutant in mutants:
        for key in ("file", "from", "to", "what"):
            if key not in mutant:
                sys.exit(f"{path}:{mutant['line']}: mutant {mutant['name']} has no '{key}'")
    names = [mutant["name"] for mutant in mutants]
    if len(set(names)) != len(names):
        sys.exit(f"{path}: a mutant name is given twice")
    return mutants


def make_copy(src, mutant, folder):
    """The change's rtl/ folder with the mutant's line changed; the diff line."""
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(src / "rtl", folder / "rtl")
    target = folder / mutant["file"]
    lines = target.read_text().splitlines(keepends=True)
    hits = [index for index, line in enumerate(lines) if line.strip() == mutant["from"]]
    if len(hits) != 1:
        sys.exit(f"mutant {mutant['name']}: '{mutant['from']}' occurs {len(hits)} times in {target}")
    index = hits[0]
    old = lines[index]
    indent = old[:len(old) - len(old.lstrip())]
    if mutant["to"] == "(deleted)":
        lines[index] = ""
    else:
        lines[index] = indent + mutant["to"] + "\n"
    target.write_text("".join(lines))
    return f"{mutant['file']}:{index + 1}"


def run_test(options, rtl_from, test, out):
    """One bench run of one test; (passed, summary line)."""
    command = [sys.executable, str(HERE / "run_bench.py"), "--design", str(options.design),
               "--models", str(options.models), "--test", test, "--out", str(out),
               "--threads", str(options.threads)]
    if rtl_from is not None:
        command += ["--rtl-from", str(rtl_from)]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("ok", "BAD"))]
    if result.returncode not in (0, 1) or not lines:
        sys.exit(f"run_bench.py could not run {test}: {result.stdout}{result.stderr}")
    return result.returncode == 0, lines[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--list", required=True, type=Path)
    parser.add_argument("--src", required=True, type=Path, help="the change's patched copy")
    parser.add_argument("--design", required=True, type=Path)
    parser.add_argument("--models", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    mutants = read_list(options.list)
    design = json.loads(options.design.read_text())
    tests = [word.split("=", 1)[1] for plusargs in design["bench"]["plusargs"]
             for word in plusargs.split() if word.startswith("+test=")]
    order = [test for test in FIRST_TESTS if test in tests or test == "rev"]
    order += [test for test in tests if test not in order]
    if options.out.exists():
        shutil.rmtree(options.out)
    options.out.mkdir(parents=True)
    start = time.time()

    # the unchanged copy passes every run
    for test in order:
        passed, line = run_test(options, None, test, options.out / "unchanged")
        print(f"unchanged: {line}", flush=True)
        if not passed:
            sys.exit("the unchanged copy fails a run: no mutant is judged")

    rows = []
    unexpected = 0
    for mutant in mutants:
        folder = options.out / mutant["name"]
        where = make_copy(options.src, mutant, folder)
        verdict = "survived"
        detail = "every run passed"
        for test in order:
            passed, line = run_test(options, folder, test, folder / "runs")
            if not passed:
                verdict = "killed"
                detail = f"{test}: {line.split(': ', 1)[1]}"
                break
        if verdict == "survived":
            if "survives" in mutant:
                detail += f"; listed: {mutant['survives']}"
            else:
                unexpected += 1
        row = f"{mutant['name']} | {where} | {mutant['what']} | {verdict} | {detail}"
        print(row, flush=True)
        rows.append(row)

    killed = sum(1 for row in rows if " | killed | " in row)
    head = (f"{killed} of {len(rows)} mutants killed, {len(rows) - killed} survived "
            f"({unexpected} not listed), in {time.time() - start:.0f} s")
    table = ["# mutant | line | fault | verdict | run that failed: first failure (log)",
             f"# written by r13/function/mutants.py from {options.list}, change copy {options.src},"
             f" design {options.design}", head] + rows
    (options.out / "mutants.txt").write_text("\n".join(table) + "\n")
    print(head)
    sys.exit(1 if unexpected else 0)


if __name__ == "__main__":
    main()
