#!/usr/bin/env python3
"""Runs the testbench of a design file in RTL simulation with poppy, one run
per plusargs entry, and judges each run as sign-off's bench check does: a run
passes when the simulator exits 0, its last line is BENCH PASS and no line
holds BENCH FAIL.

Release 1.3 (Architecture plan, section 9): the base's and the change's
benches, and the REV check on each release's RTL. The RTL files, the bench
files and the clocks come from the design file; the kit's cell models (clock
gates and tie cells instantiated in the RTL) from --models.

    run_bench.py --design designs/dsp_core_asap7_r13.json --models DIR --out DIR
        [--test NAME ...] [--plusargs "+rev=00"] [--bench-from DIR] [--expect fail]

--test adds runs by test name (with the design's cfg_clk period); with no
--test and no --design-runs the design's own runs are taken. --bench-from takes
the bench files from another patched copy (for the REV runs of older
releases). --expect fail turns the verdict round: each run must fail, which
shows that a check can fail. Writes one log per run and summary.txt in --out;
exits 1 if any run's verdict is not the expected one, or a run cannot run.
"""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

POPPY = "poppy"


def run_name(plusargs):
    """A run's name from its plusargs, as sign-off names it: test=x,cfg_period_ns=10."""
    return ",".join(word.lstrip("+") for word in plusargs.split())


def judge(returncode, out, err):
    """pass, or the reason of the failure. The bench prints to standard output;
    the simulator's own messages (compile warnings, $error) go to standard
    error, so the last line is taken from the output alone."""
    lines = [line for line in out.splitlines() if line.strip()]
    every = lines + [line for line in err.splitlines() if line.strip()]
    failing = [line for line in every if "BENCH FAIL" in line]
    errors = [line for line in every if line.startswith("ERROR") or "ssertion" in line and "fail" in line.lower()]
    if returncode != 0:
        reason = failing or errors or every[-1:] or ["no output"]
        return f"exit {returncode}: {reason[0]}"
    if failing:
        return "BENCH FAIL printed: " + failing[0]
    if errors:
        return "error printed: " + errors[0]
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "last line is not BENCH PASS: " + (lines[-1] if lines else "no output")
    return "pass"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", required=True, type=Path)
    parser.add_argument("--models", required=True, type=Path, help="folder of the kit's cell models (.v)")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--test", action="append", default=[], help="a run by test name")
    parser.add_argument("--design-runs", action="store_true", help="the design's runs as well as --test")
    parser.add_argument("--plusargs", default="", help="added to every run")
    parser.add_argument("--bench-from", type=Path, help="patched copy whose tb/ replaces the design's bench")
    parser.add_argument("--rtl-from", type=Path, help="folder whose rtl/ replaces the design's RTL folder")
    parser.add_argument("--expect", choices=("pass", "fail"), default="pass")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    design = json.loads(options.design.read_text())
    files = list(design["files"])
    if options.rtl_from is not None:
        # the same files from another copy: .../rtl/NAME -> RTL_FROM/rtl/NAME
        moved = []
        for name in files:
            found = re.search(r"(^|/)rtl/(.*)$", name)
            if found is None:
                sys.exit(f"{name}: not under an rtl/ folder")
            moved.append(str(options.rtl_from / "rtl" / found.group(2)))
        files = moved
    bench = list(design["bench"]["files"])
    if options.bench_from is not None:
        bench = [str(options.bench_from / "tb" / Path(name).name) for name in bench]
    models = sorted(str(path) for path in options.models.glob("*.v"))
    if not models:
        sys.exit(f"no cell models in {options.models}")
    for path in files + bench:
        if not Path(path).is_file():
            sys.exit(f"missing file {path}")

    clocks = design["clocks"]
    period = clocks[0]["period_ns"]
    cfg_period = clocks[1]["period_ns"]
    runs = []
    if options.design_runs or not options.test:
        runs.extend(design["bench"]["plusargs"])
    for test in options.test:
        runs.append(f"+test={test} +cfg_period_ns={cfg_period:g}")

    options.out.mkdir(parents=True, exist_ok=True)
    summary = []
    bad = 0
    total = time.time()
    for plusargs in runs:
        words = plusargs.split() + options.plusargs.split() + [f"+period_ns={period}"]
        name = run_name(" ".join(plusargs.split() + options.plusargs.split()))
        log = options.out / f"{name}.log"
        command = ([POPPY, "sim", "--timescale", design["bench"].get("timescale", "1ns/1ps"),
                    "--threads", str(options.threads), "--seed", str(options.seed), "-nospecify",
                    "--top", design["bench"]["top"]] + models + files + bench + words)
        (options.out / f"{name}.cmd").write_text(" ".join(command) + "\n")
        start = time.time()
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=600)
            text = result.stdout + "\n--- standard error ---\n" + result.stderr
            verdict = judge(result.returncode, result.stdout, result.stderr)
        except subprocess.TimeoutExpired:
            text = "time-out after 600 s\n"
            verdict = "time-out"
        log.write_text(text)
        seconds = time.time() - start
        ok = (verdict == "pass") if options.expect == "pass" else (verdict not in ("pass", "time-out")
                                                                   and "BENCH FAIL" in verdict)
        if not ok:
            bad += 1
        line = f"{'ok  ' if ok else 'BAD '} {name}: {verdict} ({seconds:.1f} s) log {log}"
        print(line, flush=True)
        summary.append(line)
    head = (f"{options.design} expect {options.expect}: {len(runs) - bad} of {len(runs)} runs as expected "
            f"in {time.time() - total:.0f} s")
    print(head)
    (options.out / "summary.txt").write_text(head + "\n" + "\n".join(summary) + "\n")
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
