#!/usr/bin/env python3
"""The summary of release 1.5's function checks (make r15-function), read from their logs,
and the run record's excerpt (make r15-function-excerpt).

Each part of r15-function leaves its results under build/r15 (--build): the bench
runners' summary.txt files (a head "N of M ... as expected" and one line per run, "ok" or
"BAD"), the mutant table (its third line: "K of N mutants killed, S survived, U verdicts
not as the list expects"), the verdict files of the refused bad inputs
(r15/function/expect_fail.sh: "ok" or "BAD") and the model tests' exit status. A result
passes only when its file is there, reads as expected and says that every run was as
expected; a missing file, an unread line or a BAD line fails it.

    report.py --build build/r15                       prints the summary; exit 1 unless
                                                      every result passes
    report.py --build build/r15 --signoff DIR --excerpt runs/excerpts/r15_function.txt
                                                      also writes the excerpt: the summary,
                                                      the mutants' table in short, the
                                                      cluster proofs (if run) and sign-off's
                                                      function checks (DIR/report.json)

The cluster proofs (make r15-mutant-proofs) are not part of r15-function: the excerpt
shows their table and their bad input's verdict when they have run, and says so when not.
"""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

COUNT = re.compile(r"(\d+) of (\d+) .*as expected")
MUTANTS = re.compile(r"(\d+) of (\d+) mutants killed, (\d+) survived, (\d+) verdicts not as the list expects")

# the results of make r15-function: (part, file under --build, kind)
RESULTS = [
    ("model tests", "function_model_tests/status.txt", "status"),
    ("bench", "function_bench/asap7/summary.txt", "summary"),
    ("bench, bad input", "function_bench/asap7_r13_change_rtl/summary.txt", "summary"),
    ("REV", "function_rev/release10_asap7/summary.txt", "summary"),
    ("REV", "function_rev/release11_asap7/summary.txt", "summary"),
    ("REV", "function_rev/release12_asap7_fast/summary.txt", "summary"),
    ("REV", "function_rev/release13_base_asap7/summary.txt", "summary"),
    ("REV", "function_rev/release13_change_asap7/summary.txt", "summary"),
    ("REV", "function_rev/release14_asap7_lp/summary.txt", "summary"),
    ("REV", "function_rev/release14_asap7_lp_stated/summary.txt", "summary"),
    ("REV, bad input", "function_rev/wrong_release14_asap7_lp/summary.txt", "summary"),
    ("REV, bad input", "function_rev/wrong_release13_change_asap7/summary.txt", "summary"),
    ("gate cell", "function_kits/gate_cell_asap7/summary.txt", "summary"),
    ("gate cell", "function_kits/gate_cell_ihp/summary.txt", "summary"),
    ("gate cell, bad input", "function_kits/gate_cell_refused/summary.txt", "summary"),
    ("kit-free proofs", "function_kits/kit_free/summary.txt", "summary"),
    ("kit-free proofs, bad input", "function_kits/kit_free_refused/summary.txt", "summary"),
    ("diffsim", "function_diffsim/release14/summary.txt", "summary"),
    ("diffsim, bad input", "function_diffsim/refused/summary.txt", "summary"),
    ("mutants", "function_mutants/mutants.txt", "mutants"),
    ("mutants, bad input", "function_mutants_refused/broken_copy.log.verdict", "verdict"),
    ("mutants, bad input", "function_mutants_refused/other_draw.log.verdict", "verdict"),
]


def judge(path, kind):
    """(passed, the line that says so, the file's lines)."""
    if not path.is_file():
        return False, "no result (file missing)", []
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    if not lines:
        return False, "empty file", []
    if kind == "status":
        return lines[0].endswith(" exit 0"), lines[0], lines
    if kind == "verdict":
        return lines[0].startswith("ok"), lines[0], lines
    if kind == "mutants":
        found = next((MUTANTS.search(line) for line in lines[:3] if MUTANTS.search(line)), None)
        if found is None:
            return False, "the table's count line not found", lines
        return found.group(4) == "0", found.group(0), lines
    # a runner's summary: a head with the count, or a single ok/BAD line
    bad = [line for line in lines if line.startswith("BAD")]
    found = COUNT.search(lines[0])
    if found is not None:
        return not bad and found.group(1) == found.group(2), lines[0], lines
    if len(lines) == 1 and lines[0].startswith("ok"):
        return True, lines[0], lines
    return False, "unread: " + lines[0], lines


def model_tests_lines(build):
    """The pytest result lines of the model tests' log."""
    log = build / "function_model_tests" / "r14-model-tests.log"
    if not log.is_file():
        return []
    return [line.strip() for line in log.read_text().splitlines()
            if re.search(r"\d+ (passed|failed)", line) or line.startswith("release 1.4's REV tests")]


def mutant_rows(table):
    """Short rows of a mutant table: killed ones with the run that killed them, the
    others whole (their listed reason and its check)."""
    rows = []
    for line in table.read_text().splitlines()[3:]:
        fields = line.split(" | ")
        if len(fields) < 5:
            rows.append("unread row: " + line)
            continue
        name, where, _, verdict, detail = fields[:5]
        if verdict == "killed":
            rows.append(f"killed   {name} ({where}): {detail.split(':', 1)[0]}")
        else:
            rows.append(f"{verdict} {name} ({where}): {detail}")
    return rows


def signoff_lines(folder):
    """Sign-off's verdict, each check's status and items, and the function figures, from
    its report.json."""
    report = folder / "report.json"
    if not report.is_file():
        return [f"no sign-off report in {folder}"]
    data = json.loads(report.read_text())
    lines = [f"verdict: {data.get('verdict', 'none')} (sign-off {data.get('version', '?')}, {data.get('name', '?')})"]
    for name, check in data.get("checks", {}).items():
        lines.append(f"{check.get('status', '?').upper()} {name}")
        for item in check.get("items", []):
            lines.append(f"    {item.get('status', '?')} {item.get('name', '?')}: {item.get('text', '')}")
        for note in check.get("notes", []):
            lines.append(f"    note: {note}")
    figures = data.get("figures", {})
    lines.append("figures: " + ", ".join(f"{key} = {figures[key]:g}" for key in sorted(figures)))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--build", required=True, type=Path, help="build/r15")
    parser.add_argument("--signoff", type=Path, help="sign-off's function run folder (for the excerpt)")
    parser.add_argument("--excerpt", type=Path, help="write the run record's excerpt here")
    options = parser.parse_args()

    summary = []
    failed = 0
    for part, name, kind in RESULTS:
        passed, line, _ = judge(options.build / name, kind)
        if not passed:
            failed += 1
        summary.append(f"{'PASS' if passed else 'FAIL'} {part}: {line} ({options.build / name})")
    head = f"r15-function: {len(RESULTS) - failed} of {len(RESULTS)} results pass"
    print("\n".join(summary))
    print(head)

    if options.excerpt is not None:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
        newest = max((options.build / name).stat().st_mtime for _, name, _ in RESULTS
                     if (options.build / name).is_file())
        text = [f"# excerpt of 'make r15-function' and of sign-off's function checks on dsp_core_asap7_lp, generated by",
                f"# r15/function/report.py from the logs under {options.build} (newest result "
                f"{time.strftime('%Y-%m-%d %H:%M', time.gmtime(newest))} UTC; checkout at commit {commit})",
                "", "## summary (each result: its file)"] + summary + [head]
        text += ["", "## model tests (make r14-model-tests, run by r15-model-tests)"] + model_tests_lines(options.build)
        for label, folder in (("mutants (make r15-mutants)", "function_mutants"),
                              ("cluster proofs of the surviving mutants (make r15-mutant-proofs)",
                               "function_mutant_proofs")):
            table = options.build / folder / "mutants.txt"
            text += ["", f"## {label}: {table}"]
            if table.is_file():
                lines = table.read_text().splitlines()
                text += lines[1:3] + mutant_rows(table)
            else:
                text.append("not run: no table")
        refused = options.build / "function_mutant_proofs_refused" / "undecided.log.verdict"
        text += ["", "## the proofs' bad input (make r15-mutant-proofs: an UNDECIDED proof must fail the run)"]
        text += refused.read_text().splitlines() if refused.is_file() else ["not run: no verdict file"]
        if options.signoff is not None:
            text += ["", f"## sign-off's function checks ({options.signoff}/report.json)"] + signoff_lines(options.signoff)
        options.excerpt.write_text("\n".join(text) + "\n")
        print(f"excerpt written: {options.excerpt}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
