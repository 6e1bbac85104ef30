#!/usr/bin/env python3
"""Verdict of one bench run of the release 1.3 review tests: PASS when the
simulator exited 0, the log holds no BENCH FAIL and its last line is BENCH
PASS (the rule of the project's bench check); else FAIL with the first
failure line. A missing log or exit code is a FAIL.

    python3 r13/review/verdict.py RUN.out RUN.exit > RUN.verdict
"""

import sys
from pathlib import Path


def verdict(log_path, exit_path):
    if not log_path.exists() or not exit_path.exists():
        return "FAIL no log or exit code"
    lines = [line.rstrip() for line in log_path.read_text(errors="replace").splitlines() if line.strip()]
    exit_code = exit_path.read_text().strip()
    failures = [line for line in lines if "BENCH FAIL" in line]
    if failures:
        return f"FAIL {failures[0].strip()}"
    if exit_code != "0":
        errors = [line for line in lines if "error" in line.lower()]
        first = errors[0].strip() if errors else "no message"
        return f"FAIL exit {exit_code}: {first}"
    if not lines or lines[-1].strip() != "BENCH PASS":
        return f"FAIL last line is not BENCH PASS: {lines[-1].strip() if lines else 'empty log'}"
    return "PASS"


def main():
    log_path = Path(sys.argv[1])
    exit_path = Path(sys.argv[2])
    print(verdict(log_path, exit_path))


if __name__ == "__main__":
    main()
