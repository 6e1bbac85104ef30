#!/usr/bin/env python3
"""The level's bench on a gate netlist: each run of the design file, in poppy, zero delay.

Release 1.4's own gate simulation (issue section 4): the design file's bench (for
dsp_core_ihp_lp, the locked bench with release 1.1's, 1.3's and 1.4's patches in
build/r14/src/tb, and its case files) runs on the routed netlist with the kit's cell
models, without timing (-nospecify), in four states from an unknown start (every
register X until the bench's resets), one run per plusargs entry of the design file and
one more per --test (the REV case, say). Each run is judged as sign-off's bench check
and release 1.3's r13/function/run_bench.py judge a run: exit 0, last line of the
output BENCH PASS, no BENCH FAIL and no error printed. The RTL package (dsp_pkg.sv of
the design file's list) is compiled before the netlist, as the bench imports it.

    gate_bench.py --design designs/dsp_core_ihp_lp.json --netlist build/ihp_lp/eco/dsp_core.v \\
        --models DIR --out DIR [--test rev ...] [--plusargs "+rev=20"] [--expect fail]

--tests-only runs the --test runs alone (the pass-through check takes the workload
run so). --seed sets the simulator's seed, which draws the bench's $urandom stimuli
(the register port's random traffic, the random run's gaps and junk words, the memory
model's unwritten words); given again for each further seed, every run is made once per
seed, its log named with ',seed=N' (a single seed, 1 by default, keeps the plain names).
Release 1.4's level was run with seed 1 alone; release 1.5 runs it, and its own level,
with two seeds. --expect fail turns the verdict round (each run must fail with BENCH FAIL or a failed
check), which shows the check failing on a bad netlist. Writes one log per run and
summary.txt in --out; exits 1 if a run's verdict is not the expected one, 2 if a run
cannot start (a missing file, a design file without a bench).
"""
import argparse
import json
import os
import subprocess
import sys
import time
from pathlib import Path

# release 1.3's bench runner, whose verdict and run names this script shares
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "r13", "function"))

from run_bench import judge, run_name  # noqa: E402

POPPY = os.environ.get("POPPY", "poppy")
# one run's time-out, in seconds
TIMEOUT = 900


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--models", required=True, type=Path, help="folder of the kit's cell models (.v)")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--test", action="append", default=[], help="a run by test name, besides the design's")
    parser.add_argument("--tests-only", action="store_true", help="the --test runs alone, not the design's")
    parser.add_argument("--plusargs", default="", help="added to every run")
    parser.add_argument("--expect", choices=("pass", "fail"), default="pass")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, action="append",
                        help="the simulator's seed (again for each seed; default 1)")
    options = parser.parse_args()

    try:
        design = json.loads(options.design.read_text())
        bench = design["bench"]
        runs = [] if options.tests_only else list(bench["plusargs"])
        clocks = design["clocks"]
        period = clocks[0]["period_ns"]
        cfg_period = clocks[1]["period_ns"]
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"gate_bench: cannot read {options.design}: {error}", file=sys.stderr)
        return 2
    # the package that the bench imports: the design's dsp_pkg.sv
    packages = [name for name in design["files"] if Path(name).name == "dsp_pkg.sv"]
    models = sorted(str(path) for path in options.models.glob("*.v"))
    missing = [path for path in packages + bench["files"] + [str(options.netlist)] if not Path(path).is_file()]
    if len(packages) != 1 or not models or missing or not (runs or options.test):
        print(f"gate_bench: cannot run: {len(packages)} dsp_pkg.sv in the design's list, {len(models)} cell "
              f"models in {options.models}, missing {missing}, {len(runs)} runs", file=sys.stderr)
        return 2
    for test in options.test:
        runs.append(f"+test={test} +cfg_period_ns={cfg_period:g}")
    seeds = options.seed or [1]
    if len(set(seeds)) != len(seeds):
        print(f"gate_bench: a seed given twice: {seeds}", file=sys.stderr)
        return 2

    options.out.mkdir(parents=True, exist_ok=True)
    summary = []
    bad = 0
    total = time.time()
    # each run once per seed
    jobs = [(plusargs, seed) for seed in seeds for plusargs in runs]
    for plusargs, seed in jobs:
        words = plusargs.split() + options.plusargs.split() + [f"+period_ns={period}"]
        name = run_name(" ".join(plusargs.split() + options.plusargs.split()))
        if len(seeds) > 1:
            name = f"{name},seed={seed}"
        log = options.out / f"{name}.log"
        command = ([POPPY, "sim", "--timescale", bench.get("timescale", "1ns/1ps"),
                    "--threads", str(options.threads), "--seed", str(seed), "-nospecify",
                    "--top", bench["top"]] + models + packages + [str(options.netlist)] + bench["files"] + words)
        (options.out / f"{name}.cmd").write_text(" ".join(command) + "\n")
        start = time.time()
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
            text = result.stdout + "\n--- standard error ---\n" + result.stderr
            verdict = judge(result.returncode, result.stdout, result.stderr)
        except subprocess.TimeoutExpired:
            text = f"time-out after {TIMEOUT} s\n"
            verdict = "time-out"
        except OSError as error:
            text = f"cannot start {POPPY}: {error}\n"
            verdict = "cannot start"
        log.write_text(text)
        seconds = time.time() - start
        if options.expect == "pass":
            ok = verdict == "pass"
        else:
            ok = verdict not in ("pass", "time-out", "cannot start") and "BENCH FAIL" in verdict
        if not ok:
            bad += 1
        line = f"{'ok  ' if ok else 'BAD '} {name}: {verdict} ({seconds:.1f} s) log {log}"
        print(line, flush=True)
        summary.append(line)
    head = (f"gate_bench: {options.netlist} with the bench of {options.design}, expect {options.expect}, "
            f"seed{'s' if len(seeds) > 1 else ''} {', '.join(str(seed) for seed in seeds)}: "
            f"{len(jobs) - bad} of {len(jobs)} runs as expected in {time.time() - total:.0f} s")
    print(head)
    (options.out / "summary.txt").write_text(head + "\n" + "\n".join(summary) + "\n")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
