#!/usr/bin/env python3
"""Random differential simulation of dsp_core on one kit's wrappers: two RTL copies side
by side, every output compared at every edge of either clock (release 1.5).

Release 1.4's r14/function/diff_sim.py runs on the IHP wrappers alone (its RTL file list
names rtl/ihp/). This script runs the same bench (its text is taken from that script, not
copied) on the wrappers of the kit named by --kit, with that kit's cell models for the
clock gates and tie cells: --kit asap7 reads rtl/asap7/dsp_clock_gate.sv and
rtl/asap7/dsp_rev_bit.sv of both copies. The clock periods are the design file's.

The gold copy's modules are renamed NAME_gold, and its REV_VALUE (--gold-rev) is set to
the gate copy's (--gate-rev), so that REV is aside. scan_en is 0 (function mode); the
RTL's own concurrent assertions are left out, as in release 1.4's check. This is a
simulation, not a proof.

    diff_sim.py --kit asap7 --design designs/dsp_core_asap7_lp.json --models DIR
        --gold build/r13/change_src/rtl --gate build/r14/src/rtl --out DIR
        [--cycles 200000] [--seed 1 ...] [--gold-rev 11] [--gate-rev 20] [--expect fail]

Exits 1 when a seed's verdict is not the expected one (--expect fail: each seed must find
a difference, which shows that the check can fail), or when a run cannot run.
"""

import argparse
import importlib.util
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

R14_FUNCTION = Path(__file__).resolve().parent.parent.parent / "r14" / "function"
# r14/function/diff_sim.py (the bench text), loaded from its path (this script has the
# same file name); it imports r14/function/unit_equiv.py from its own folder
sys.path.insert(0, str(R14_FUNCTION))
_spec = importlib.util.spec_from_file_location("r14_diff_sim", R14_FUNCTION / "diff_sim.py")
r14_diff_sim = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(r14_diff_sim)
FILES = r14_diff_sim.FILES  # the design's RTL files (IHP kit folder), from unit_equiv.py


def kit_files(kit):
    """The design's RTL files with the kit's folder: the clock-gate wrapper first, then
    release 1.4's list with its one kit file (ihp/dsp_rev_bit.sv) taken from the kit."""
    files = [f"{kit}/dsp_clock_gate.sv"]
    moved = 0
    for name in FILES:
        if name.startswith("ihp/"):
            name = f"{kit}/" + name[len("ihp/"):]
            moved += 1
        files.append(name)
    if moved != 1:
        sys.exit(f"expected one kit file in release 1.4's list, found {moved}")
    return files


def sim_copy(source, target, names, suffix, rev_from, rev_to):
    """The named files from source into target with every RTL module renamed with suffix
    (the kit's cells keep their names) and REV_VALUE rev_from set to rev_to."""
    target.mkdir(parents=True, exist_ok=True)
    texts = {name: (source / name).read_text() for name in names}
    modules = sorted({found for text in texts.values()
                      for found in re.findall(r"^\s*module\s+(\w+)", text, re.M)})
    written = []
    for name, text in texts.items():
        for module in modules:
            text = re.sub(r"\b" + module + r"\b", module + suffix, text)
        if name == "dsp_cfg_core.sv":
            old = f"localparam logic [7:0] REV_VALUE = 8'h{rev_from};"
            if text.count(old) != 1:
                sys.exit(f"{source / name}: '{old}' not found once")
            text = text.replace(old, f"localparam logic [7:0] REV_VALUE = 8'h{rev_to};  // REV cut (diffsim)")
        if name == "dsp_pkg.sv":
            continue  # one package for both copies (dsp_pkg is the same in both)
        path = target / name.replace("/", "_")
        path.write_text(text)
        written.append(path)
    return written


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--kit", required=True, choices=("asap7", "ihp"), help="the wrappers' folder in each copy")
    parser.add_argument("--design", required=True, type=Path, help="design file: its two clock periods")
    parser.add_argument("--models", required=True, type=Path, help="folder of the kit's cell models (.v)")
    parser.add_argument("--gold", required=True, type=Path, help="the reference copy's rtl/ folder")
    parser.add_argument("--gate", required=True, type=Path, help="the compared copy's rtl/ folder")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--cycles", type=int, default=200000)
    parser.add_argument("--seed", type=int, action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--gold-rev", default="11")
    parser.add_argument("--gate-rev", default="20")
    parser.add_argument("--expect", choices=("pass", "fail"), default="pass")
    options = parser.parse_args()
    seeds = options.seed or [1]

    clocks = json.loads(options.design.read_text())["clocks"]
    period, cfg_period = clocks[0]["period_ns"], clocks[1]["period_ns"]
    names = kit_files(options.kit)
    for folder in (options.gold, options.gate):
        for name in names:
            if not (folder / name).is_file():
                sys.exit(f"missing file {folder / name}")
    models = sorted(str(path) for path in options.models.glob("*.v"))
    if not models:
        sys.exit(f"no cell models in {options.models}")

    if options.out.exists():
        shutil.rmtree(options.out)
    options.out.mkdir(parents=True)
    gold_files = sim_copy(options.gold, options.out / "gold", names, "_gold", options.gold_rev, options.gate_rev)
    gate_files = [options.gate / name for name in names]
    bench = options.out / "diff_tb.sv"
    bench.write_text(r14_diff_sim.BENCH.replace("__PERIOD__", str(period))
                     .replace("__CFG_PERIOD__", str(cfg_period)).replace("__CYCLES__", str(options.cycles))
                     .replace("written by r14/function/diff_sim.py",
                              f"written by r15/function/diff_sim.py ({options.kit} wrappers)"))

    bad = 0
    rows = []
    for seed in seeds:
        log = options.out / f"seed{seed}.log"
        command = (["poppy", "sim", "--timescale", "1ns/1ps", "--threads", str(options.threads), "--seed", str(seed),
                    "--x-initial", "0", "-nospecify", "--no-assert", "--top", "diff_tb"]
                   + models + [str(path) for path in gate_files] + [str(path) for path in gold_files] + [str(bench)])
        (options.out / f"seed{seed}.cmd").write_text(" ".join(command) + "\n")
        start = time.time()
        result = subprocess.run(command, capture_output=True, text=True)
        log.write_text(result.stdout + "\n--- standard error ---\n" + result.stderr)
        lines = [line for line in result.stdout.splitlines() if line.strip()]
        last = lines[-1] if lines else "no output"
        if result.returncode == 0 and last.startswith("DIFFSIM PASS"):
            verdict = "pass"
        elif "DIFFSIM FAIL" in result.stdout:
            verdict = "difference"
        else:
            verdict = f"could not run (exit {result.returncode}: {last})"
        ok = verdict == "pass" if options.expect == "pass" else verdict == "difference"
        if not ok:
            bad += 1
        detail = next((line for line in lines if line.startswith(("events", "DIFF at"))), "")
        row = f"{'ok  ' if ok else 'BAD '} seed {seed}: {verdict} ({time.time() - start:.0f} s) {detail} log {log}"
        print(row, flush=True)
        rows.append(row)
    head = (f"{options.kit} wrappers, {options.gate} against {options.gold}: {len(seeds) - bad} of {len(seeds)} "
            f"seeds of {options.cycles} cycles as expected ({options.expect})")
    print(head)
    (options.out / "summary.txt").write_text(head + "\n" + "\n".join(rows) + "\n")
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
