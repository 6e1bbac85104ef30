"""The pass-through lines of the bench in sign-off's gate simulation of the routed netlist.

Reads OUT/gatesim/final/run.*.log of a sign-off output folder (each bench run on the
final netlist, in each start state) and prints, for each run, the bench's count of
cycles in which it compared the pass-through's output with its input two cycles before,
and the run's verdict line. The bench fails a run on the first cycle that differs
(tb/dsp_core_tb.sv, "pass-through: out equals in two cycles later").

Usage: python3 runs/gatesim_excerpt.py OUT [--run NAME]
It fails when the folder holds no run log, or a log lacks the count or the verdict.
"""
import argparse
import pathlib
import re
import sys

COUNT = re.compile(r"^pass-through: (\d+) cycles compared")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="sign-off output folder")
    parser.add_argument("--run", default="", help="name of the run, for the first line")
    options = parser.parse_args()

    logs = sorted(pathlib.Path(options.out).glob("gatesim/final/run.*.log"))
    if not logs:
        print(f"gatesim excerpt: no run log under {options.out}/gatesim/final", file=sys.stderr)
        return 1
    print(f"# pass-through lines of the gate simulation of the final netlist, run {options.run}")
    print("# written by runs/gatesim_excerpt.py; columns: run, cycles compared, verdict")
    total = 0
    for path in logs:
        count = None
        verdict = None
        for line in path.read_text(encoding="utf-8", errors="replace").splitlines():
            match = COUNT.match(line)
            if match:
                count = int(match.group(1))
            match = VERDICT.match(line)
            if match:
                verdict = match.group(1)
        if count is None or verdict is None:
            print(f"gatesim excerpt: {path.name} lacks the pass-through count or the verdict", file=sys.stderr)
            return 1
        name = path.name[len("run."):-len(".log")]
        print(f"{name} {count} {verdict}")
        total += count
    print(f"# {len(logs)} runs, {total} cycles compared in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
