#!/usr/bin/env python3
"""One-line mutants of release 1.4's RTL changes (r14/rtl.patch) against release
1.4's bench.

Reads the mutant list (r14/function/mutants.txt: blocks of "mutant NAME", "file PATH",
optionally "after LINE" (a line that occurs once; the line to change is then the first
"from" line after it), "from LINE", "to LINE" or "to (deleted)", "what TEXT", and
"survives REASON" for a mutant expected to pass every run). For each mutant it makes a
copy of the patched copy's rtl/ folder with the one line changed, then runs the bench on it
with r13/function/run_bench.py (the RTL from the mutant's copy, the bench from the
patched copy, --bench-from), test by test in the order given, until a run fails
(the mutant is killed). A mutant that passes every run survives. Mutants run side by
side (--jobs), each simulation on one thread.

First the unchanged copy runs every test: each must pass, or nothing is judged.

A listed survivor with "check ..." is then checked against the unchanged copy: "check
equiv UNIT [OUTPUT=VALID ...]" runs the unit equivalence (a proof that it changes no
output of the unit, r14/function/unit_equiv.py; PASS, FAIL or UNDECIDED is written in
its row), "check diffsim" the random differential simulation of the whole core
(r14/function/diff_sim.py, no proof), "check cluster" the same diffsim, or with
--cluster-proofs the cluster's proof by induction (r14/function/cluster_equiv.py: PASS
is a proof, UNDECIDED is not). A FAIL or a difference there makes the verdict
unexpected, as the listed reason is then wrong.

A survivor must be listed in the mutant list with "survives REASON"; a survivor that
the list does not mark, or a marked mutant that is killed, is reported as unexpected
(the list is then wrong and must be mended: a killed mutant that the list expected to
survive means that the reason given was wrong). Writes OUT/mutants.txt (one row per
mutant: verdict, the run that killed it and its first failure line, or the listed
reason) and exits 1 on an unexpected verdict, on a line to change not found exactly
once, or when the unchanged copy fails.

    mutants.py --list r14/function/mutants.txt --src build/r14/src
        --design designs/dsp_core_ihp_r13.json --models DIR --out DIR [--jobs 4]
        [--only NAME ...]
"""

import argparse
import concurrent.futures
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
RUN_BENCH = HERE.parent.parent / "r13" / "function" / "run_bench.py"
# the runs that kill most mutants soonest: REV, then the dense workload and the random
# programs; the design's other runs follow in their own order
FIRST_TESTS = ("rev", "workload", "random")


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
        elif key in ("file", "after", "from", "to", "what", "survives", "check"):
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
    """The patched copy's rtl/ folder with the mutant's line changed; its place."""
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(src / "rtl", folder / "rtl")
    target = folder / mutant["file"]
    lines = target.read_text().splitlines(keepends=True)
    first = 0
    if "after" in mutant:
        # the line to change is the first 'from' line after a line that occurs once
        anchors = [index for index, line in enumerate(lines) if line.strip() == mutant["after"]]
        if len(anchors) != 1:
            sys.exit(f"mutant {mutant['name']}: '{mutant['after']}' occurs {len(anchors)} times in {target}")
        first = anchors[0] + 1
        hits = [index for index in range(first, len(lines)) if lines[index].strip() == mutant["from"]][:1]
    else:
        hits = [index for index, line in enumerate(lines) if line.strip() == mutant["from"]]
    if len(hits) != 1:
        sys.exit(f"mutant {mutant['name']}: '{mutant['from']}' occurs {len(hits)} times in {target}"
                 + (" after its anchor" if "after" in mutant else ""))
    index = hits[0]
    old = lines[index]
    indent = old[:len(old) - len(old.lstrip())]
    if mutant["to"] == "(deleted)":
        lines[index] = ""
    else:
        lines[index] = indent + mutant["to"] + "\n"
    if lines[index] == old:
        sys.exit(f"mutant {mutant['name']}: 'to' is the line as written")
    target.write_text("".join(lines))
    return f"{mutant['file']}:{index + 1}"


def run_test(options, rtl_from, test, out):
    """One bench run of one test; (passed, summary line)."""
    command = [sys.executable, str(RUN_BENCH), "--design", str(options.design),
               "--models", str(options.models), "--test", test, "--out", str(out),
               "--threads", "1", "--bench-from", str(options.src),
               "--rtl-from", str(rtl_from)]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("ok", "BAD"))]
    if result.returncode not in (0, 1) or not lines:
        raise RuntimeError(f"run_bench.py could not run {test}: {result.stdout}{result.stderr}")
    return result.returncode == 0, lines[0]


def judge(options, mutant, order):
    """Runs one mutant; its table row and whether its verdict is the expected one."""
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
    expected = True
    if verdict == "survived":
        if "survives" in mutant:
            detail += f"; listed: {mutant['survives']}"
            if "check" in mutant:
                outcome, agrees = check_survivor(options, mutant, folder)
                detail += f"; {outcome}"
                expected = agrees
        else:
            expected = False
            detail += "; NOT LISTED"
    elif "survives" in mutant:
        expected = False
        detail += f"; the list expected a survivor ({mutant['survives']})"
    # a mutant's copy is large; its runs' logs are kept
    shutil.rmtree(folder / "rtl")
    row = f"{mutant['name']} | {where} | {mutant['what']} | {verdict} | {detail}"
    return row, expected


def check_survivor(options, mutant, folder):
    """The check that a listed survivor changes no output, against the unchanged copy:
    "equiv UNIT [OUTPUT=VALID ...]" runs the unit equivalence (r14/function/unit_equiv.py:
    PASS is a proof), "diffsim" the random differential simulation of the whole core
    (r14/function/diff_sim.py: no difference is no proof). (outcome text, whether it
    agrees with the listed reason: a FAIL or a difference does not)."""
    words = mutant["check"].split()
    if words[0] == "equiv":
        command = [sys.executable, str(HERE / "unit_equiv.py"), "--unit", words[1],
                   "--gold", str(options.src / "rtl"), "--gate", str(folder / "rtl"),
                   "--gold-rev", "20", "--gate-rev", "20", "--budget", "120",
                   "--out", str(folder / "equiv")]
        for qualify in words[2:]:
            command += ["--qualify", qualify]
        result = subprocess.run(command, capture_output=True, text=True)
        last = (result.stdout.strip().splitlines() or ["no verdict"])[-1]
        verdict = last.split(" ", 1)[0]
        return f"proof: {last}", verdict != "FAIL"
    if words[0] == "cluster" and options.cluster_proofs:
        command = [sys.executable, str(HERE / "cluster_equiv.py"), "--gold", str(options.src / "rtl"),
                   "--gate", str(folder / "rtl"), "--gold-rev", "20", "--gate-rev", "20",
                   "--budget", "1200", "--out", str(folder / "cluster_equiv")]
        result = subprocess.run(command, capture_output=True, text=True)
        last = (result.stdout.strip().splitlines() or ["no verdict"])[-1]
        return f"proof: {last}", True
    if words[0] in ("diffsim", "cluster"):
        command = [sys.executable, str(HERE / "diff_sim.py"), "--models", str(options.models),
                   "--gold", str(options.src / "rtl"), "--gate", str(folder / "rtl"),
                   "--gold-rev", "20", "--gate-rev", "20", "--cycles", str(options.diffsim_cycles),
                   "--seed", "1", "--threads", "1", "--out", str(folder / "diffsim")]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode == 0:
            proof = " (the cluster's proof: r14-mutant-proofs)" if words[0] == "cluster" else ""
            return f"no proof{proof}; diffsim: no output differs in {options.diffsim_cycles} random cycles", True
        last = (result.stdout.strip().splitlines() or ["no output"])[0]
        return f"diffsim: {last}", False
    sys.exit(f"mutant {mutant['name']}: unknown check '{mutant['check']}'")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--list", required=True, type=Path)
    parser.add_argument("--src", required=True, type=Path, help="the patched copy (rtl/ and tb/)")
    parser.add_argument("--design", required=True, type=Path, help="design file: its runs and clocks")
    parser.add_argument("--models", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", action="append", default=[], help="run only the named mutants")
    parser.add_argument("--diffsim-cycles", type=int, default=50000, help="cycles of a survivor's diffsim check")
    parser.add_argument("--only-check", help="run only the mutants whose check is of this kind (e.g. cluster)")
    parser.add_argument("--cluster-proofs", action="store_true",
                        help='"check cluster" runs the cluster proof (about 5 minutes each) in place of diffsim')
    parser.add_argument("--copy", nargs=2, metavar=("NAME", "DIR"),
                        help="only write the named mutant's rtl/ folder into DIR (a bad input for other checks)")
    options = parser.parse_args()

    mutants = read_list(options.list)
    if options.copy:
        chosen = [mutant for mutant in mutants if mutant["name"] == options.copy[0]]
        if not chosen:
            sys.exit(f"not in the list: {options.copy[0]}")
        print(f"{options.copy[0]}: {make_copy(options.src, chosen[0], Path(options.copy[1]))} in {options.copy[1]}/rtl")
        return
    if options.only_check:
        mutants = [mutant for mutant in mutants if mutant.get("check", "").split()[:1] == [options.only_check]]
        if not mutants:
            sys.exit(f"no mutant has a check '{options.only_check}'")
    if options.only:
        missing = set(options.only) - {mutant["name"] for mutant in mutants}
        if missing:
            sys.exit(f"not in the list: {sorted(missing)}")
        mutants = [mutant for mutant in mutants if mutant["name"] in options.only]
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
        passed, line = run_test(options, options.src, test, options.out / "unchanged")
        print(f"unchanged: {line}", flush=True)
        if not passed:
            sys.exit("the unchanged copy fails a run: no mutant is judged")

    rows = {}
    unexpected = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {pool.submit(judge, options, mutant, order): mutant["name"] for mutant in mutants}
        for future in concurrent.futures.as_completed(futures):
            row, expected = future.result()
            rows[futures[future]] = row
            if not expected:
                unexpected += 1
            print(("" if expected else "UNEXPECTED ") + row, flush=True)

    ordered = [rows[mutant["name"]] for mutant in mutants]
    killed = sum(1 for row in ordered if " | killed | " in row)
    survived = len(ordered) - killed
    head = (f"{killed} of {len(ordered)} mutants killed, {survived} survived, "
            f"{unexpected} verdicts not as the list expects, in {time.time() - start:.0f} s")
    table = ["# mutant | line | fault | verdict | run that failed: first failure (log), or the listed reason",
             f"# written by r14/function/mutants.py from {options.list}, copy {options.src},"
             f" design {options.design}", head] + ordered
    (options.out / "mutants.txt").write_text("\n".join(table) + "\n")
    print(head)
    sys.exit(1 if unexpected else 0)


if __name__ == "__main__":
    main()
