#!/usr/bin/env python3
"""Writes a copy of a design file for release 1.6's function checks, with the runs or
the clocks that a check needs. Nothing but those checks reads the copy; sign-off reads
the design files themselves.

--equal-clocks: cfg_clk's period_ns and target_ns take clk's period. The reset-cut case
runs at the functional clocks and at equal clock periods (issue 31), and
r13/function/run_bench.py gives a --test run the design's cfg_clk period
(+cfg_period_ns) and clk period (+period_ns); the bench takes the first +cfg_period_ns
that it is given, so an equal-period run needs a design file whose two periods are equal.

--first-test NAME: a run of test NAME, at the design's cfg_clk period, goes before the
design's own runs. r14/function/mutants.py runs a mutant against the runs of a design
file (after rev, workload and random); the design files of the levels hold the most
runs that sign-off allows (twelve), so the reset-cut case cannot be one of them, and the
mutants of the reset mend need it in their list.

    design_copy.py --design designs/dsp_core_ihp_r13.json --out FILE
        [--equal-clocks] [--first-test reset_cut]
"""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--equal-clocks", action="store_true", help="cfg_clk at the clk period")
    parser.add_argument("--first-test", help="a run of this test before the design's runs")
    options = parser.parse_args()
    if not options.equal_clocks and not options.first_test:
        sys.exit("nothing to change: give --equal-clocks or --first-test")

    design = json.loads(options.design.read_text())
    clocks = design["clocks"]
    # the order that run_bench.py reads: clk first, cfg_clk second
    if len(clocks) != 2 or clocks[0]["port"] != "clk" or clocks[1]["port"] != "cfg_clk":
        sys.exit(f"{options.design}: expected the clocks clk and cfg_clk, in that order")
    changes = []
    if options.equal_clocks:
        period = clocks[0]["period_ns"]
        clocks[1]["period_ns"] = period
        clocks[1]["target_ns"] = period
        changes.append(f"clk and cfg_clk at {period} ns")
    if options.first_test:
        runs = design["bench"]["plusargs"]
        if any(f"+test={options.first_test}" in run.split() for run in runs):
            sys.exit(f"{options.design}: already runs {options.first_test}")
        run = f"+test={options.first_test} +cfg_period_ns={clocks[1]['period_ns']:g}"
        design["bench"]["plusargs"] = [run] + runs
        changes.append(f"run '{run}' first, then the design's {len(runs)} runs")
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"wrote {options.out}: " + "; ".join(changes))


if __name__ == "__main__":
    main()
