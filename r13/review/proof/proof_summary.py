#!/usr/bin/env python3
"""Table of the write_beats_reset proof runs. Each argument is
EXPECT:VERDICT_FILE, EXPECT being 'proven' (the mutant must be proven
equivalent), 'covered' (the cover statements must be reached) or
'counterexample' (the run must find a trace: the weaker reset rule, or a
control fault). Exits 1 if any run gives something else; an UNDECIDED run
never counts as any of them.

    python3 r13/review/proof/proof_summary.py --out SUMMARY EXPECT:FILE...
"""

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="summary of the proof runs")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("runs", nargs="+")
    options = parser.parse_args()
    rows = []
    differing = 0
    for run in options.runs:
        expect, name = run.split(":", 1)
        path = Path(name)
        text = path.read_text().strip() if path.exists() else "UNDECIDED no verdict file"
        found = text.split(" ", 1)[0].lower()
        state = "as expected" if found == expect else "DIFFERS"
        if found != expect:
            differing += 1
        rows.append(f"{state:11} {path.parent.name} (expected {expect}): {text}")
    rows.append(f"{len(options.runs)} proof runs; {differing} differ from what they must show")
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text("\n".join(rows) + "\n")
    print("\n".join(rows))
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
