#!/usr/bin/env python3
"""Verdict of one SymbiYosys run of the write_beats_reset proof, from its
mode, log and exit code: PROVEN (prove mode passed: no step of any length
breaks an assertion), COVERED (cover mode passed: every cover statement
reached), COUNTEREXAMPLE (an assertion fails, with the step and trace
named), UNCOVERED (a cover statement not reached), or UNDECIDED (anything
else: an error, a time-out, an unknown answer, a missing log). Only PROVEN
is a proof.

    python3 r13/review/proof/proof_verdict.py prove|cover sby.log sby.exit > verdict
"""

import re
import sys
from pathlib import Path


def verdict(mode, log_path, exit_path):
    if not log_path.exists() or not exit_path.exists():
        return "UNDECIDED no log or exit code"
    lines = log_path.read_text(errors="replace").splitlines()
    exit_code = exit_path.read_text().strip()
    done = [line for line in lines if re.search(r"\bDONE \(", line)]
    if not done:
        return f"UNDECIDED sby did not finish (exit {exit_code})"
    last = done[-1]
    if "DONE (PASS, rc=0)" in last and exit_code == "0":
        engines = [line.split("summary: ", 1)[1] for line in lines if "summary: engine_" in line]
        reached = [line.split("summary: ", 1)[1].strip() for line in lines if "summary:" in line and "reached cover" in line]
        if mode == "cover":
            return "COVERED " + "; ".join(engines + reached)
        return "PROVEN " + "; ".join(engines)
    if "DONE (FAIL" in last and mode == "cover":
        missed = [line.split("summary: ", 1)[1].strip() for line in lines if "summary:" in line and "unreached cover" in line]
        return "UNCOVERED " + "; ".join(missed)
    if "DONE (FAIL" in last:
        failed = [line.split("summary: ", 1)[1].strip() for line in lines
                  if "summary:" in line and ("failed assertion" in line or "counterexample trace" in line)]
        return "COUNTEREXAMPLE " + "; ".join(failed)
    return f"UNDECIDED {last.strip()} (exit {exit_code})"


def main():
    print(verdict(sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])))


if __name__ == "__main__":
    main()
