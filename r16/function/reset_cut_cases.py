#!/usr/bin/env python3
"""Reads the reset-cut case lines of bench logs of release 1.4's RTL (before the
register port's reset mend) and checks that the cases that fail are those that
issue 31 names.

Each case of the bench's reset_cut test prints one line:

    reset_cut case N: k=K variant=V request=R length=L extra=E acknowledged_before_cut=A
        mode=M counter=C ack_rises_in_reset=X verdict=pass|FAIL [(REASONS)]

(one line in the log; REASONS are separated by "; "). A failure is of one of two kinds:
a register failure (MODE or the counter read a value that the interface document,
section 10.4, does not allow: the access was performed with the pins driven during the
reset) or an acknowledge failure (cfg_ack rose at an edge that sampled cfg_rst_n low,
10.4: an access in progress is not acknowledged).

The check, for each log:
  - the log has case lines, every one of them is read, and k = 0 and k = 1 are there;
  - every case with k = 0 (cfg_rst_n low in the cycle in which cfg_req rises) passes;
  - every case with k = 1 (the cut right after the request edge S) has a register
    failure: this is the issue's fault;
  - no case with another k has a register failure.
Acknowledge failures at other offsets are not the issue's fault as filed; they are
listed by offset, so that the report names them.

Prints one table row per log (cases, failures by kind and offset) and exits 0 when
every log meets the check, 1 when one does not, and 2 when a log cannot be read or
holds a case line that does not parse.

    reset_cut_cases.py LOG [LOG ...]
"""

import re
import sys
from collections import defaultdict
from pathlib import Path

CASE = re.compile(
    r"^reset_cut case (?P<number>\d+): k=(?P<k>\d+) variant=(?P<variant>\S+) request=(?P<request>\S+) "
    r"length=(?P<length>\d+) extra=(?P<extra>\d+) acknowledged_before_cut=(?P<acked>[01]) "
    r"mode=(?P<mode>[0-9a-fA-FxXzZ]+) counter=(?P<counter>[0-9a-fA-FxXzZ]+) "
    r"ack_rises_in_reset=(?P<rises>\d+) verdict=(?P<verdict>pass|FAIL)(?: \((?P<reasons>.*)\))?$")
ACK_REASON = "cfg_ack rose at an edge that sampled cfg_rst_n low"


def read_cases(path):
    """The parsed case lines of one log; exits 2 on an unreadable log or line."""
    if not path.is_file():
        print(f"{path}: no such log")
        sys.exit(2)
    cases = []
    for line in path.read_text().splitlines():
        if not line.startswith("reset_cut case "):
            continue
        found = CASE.match(line.strip())
        if found is None:
            print(f"{path}: case line not read: {line}")
            sys.exit(2)
        case = found.groupdict()
        case["k"] = int(case["k"])
        reasons = [reason for reason in (case["reasons"] or "").split("; ") if reason]
        case["ack_failure"] = ACK_REASON in reasons
        case["register_failure"] = any(reason != ACK_REASON for reason in reasons)
        if case["verdict"] == "FAIL" and not reasons:
            print(f"{path}: a failed case with no reason: {line}")
            sys.exit(2)
        cases.append(case)
    if not cases:
        print(f"{path}: no reset_cut case lines")
        sys.exit(2)
    return cases


def check(path, cases):
    """The faults of one log against the issue's cases; (row, list of faults)."""
    faults = []
    by_k = defaultdict(list)
    for case in cases:
        by_k[case["k"]].append(case)
    for needed in (0, 1):
        if not by_k[needed]:
            faults.append(f"no case with k = {needed}")
    for case in by_k[0]:
        if case["verdict"] != "pass":
            faults.append(f"case {case['number']} (k = 0, variant {case['variant']}, {case['request']}) fails")
    for case in by_k[1]:
        if not case["register_failure"]:
            faults.append(f"case {case['number']} (k = 1, variant {case['variant']}, {case['request']}) "
                          f"has no register failure")
    for case in cases:
        if case["k"] != 1 and case["register_failure"]:
            faults.append(f"case {case['number']} (k = {case['k']}) has a register failure")
    register = defaultdict(int)
    acknowledge = defaultdict(int)
    for case in cases:
        if case["register_failure"]:
            register[case["k"]] += 1
        if case["ack_failure"]:
            acknowledge[case["k"]] += 1
    failed = sum(1 for case in cases if case["verdict"] == "FAIL")

    def by_offset(counts):
        return ", ".join(f"k={k}: {counts[k]}" for k in sorted(counts)) or "none"

    row = (f"{path}: {len(cases)} cases, {failed} failed; k = 0: {len(by_k[0])} cases, "
           f"{sum(1 for case in by_k[0] if case['verdict'] == 'pass')} passed; register failures by offset: "
           f"{by_offset(register)}; acknowledge rises in reset by offset: {by_offset(acknowledge)}")
    return row, faults


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        sys.exit(2)
    bad = 0
    for name in sys.argv[1:]:
        path = Path(name)
        row, faults = check(path, read_cases(path))
        print(("ok   " if not faults else "BAD  ") + row)
        for fault in faults:
            print(f"     {fault}")
        if faults:
            bad += 1
    print(f"{len(sys.argv) - 1 - bad} of {len(sys.argv) - 1} logs show the issue's failing cases and no other "
          f"register failure")
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
