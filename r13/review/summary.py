#!/usr/bin/env python3
"""Table of the release 1.3 review runs: each verdict file against what it
must show. EXPECT is pass (the test must pass) or fail (a broken RTL copy,
or a probe of the wrong release: the test must fail, and the run is then
'caught'). Exits 1 if any run differs from EXPECT, or if a verdict file is
missing, so that the make target fails with it.

    python3 r13/review/summary.py --expect pass --out SUMMARY VERDICT...
"""

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="summary of review runs")
    parser.add_argument("--expect", choices=("pass", "fail"), required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("verdicts", nargs="+", type=Path)
    options = parser.parse_args()
    rows = []
    differing = 0
    for path in options.verdicts:
        text = path.read_text().strip() if path.exists() else "FAIL no verdict file"
        passed = text == "PASS"
        if options.expect == "pass":
            state = "pass" if passed else "FAIL"
            differing += 0 if passed else 1
        else:
            state = "caught" if not passed else "MISSED"
            differing += 1 if passed else 0
        name = path.name[:-len(".verdict")] if path.name.endswith(".verdict") else path.name
        rows.append(f"{state:7} {path.parent.name}/{name}: {text}")
    rows.append(f"{len(options.verdicts)} runs, expected to {options.expect}; {differing} differ")
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text("\n".join(rows) + "\n")
    print("\n".join(rows))
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
