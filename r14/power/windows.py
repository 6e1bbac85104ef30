#!/usr/bin/env python3
"""Power windows of the locked bench's runs, for release 1.4's power table (issue 21,
section 1) and the window configurations under signoff/power/.

It builds the locked bench with the RTL of a design file in Verilator, as sign-off's bench
and activity checks do (--timing, seed 1, the design's first clock as +period_ns added last),
with r14/power/window_probe.sv bound into dsp_core (it reads only) and r14/power/
cell_models.sv for the kit cells that the RTL instantiates. It runs each plusargs entry of
the design file, reads the probe's segments (a class per clk cycle: reset, busy, empty,
stalled_busy, stalled_empty, xfreeze; see the probe's header) and writes, into --out:

  windows.json        the named windows, each with its run, from_ns, to_ns (null: to the
                      end of the run), cycles, the cycles of each class in it, the pairs,
                      register-port acknowledges and memory requests in it, and what holds
  segments/RUN.txt    every segment of each run: first cycle, start ns, class, cycles,
                      pairs, acknowledges, requests
  sim/RUN.log         the simulation's output

The windows:
  kernel    the workload run from 0 to the end of its longest busy segment (the filter
            kernel before its first register-port readout)
  readout   the workload run from there to its end (the rest of the run: kernel and
            readout together are the whole run)
  frozen    the workload run's longest stalled_empty segment (a register-port readout
            with the core frozen and empty), alone
  stalled   the longest stalled_busy segment of the other runs (the stall pin high with
            bundles in flight)
  empty     the longest empty segment of the other runs (out of reset, not frozen, no
            bundle anywhere)
A window's from_ns and to_ns lie 1 ps before the rising clk edge that starts its first
cycle and the one after its last, since sign-off counts a toggle at time t in a window
when from_ns < t <= to_ns: the edge that starts a cycle and what it launches count with
that cycle.

Checks, each of which stops the script with exit 1: every run passes (last bench line
BENCH PASS); the probe's output is complete (segments, counts and end line agree, the
segments tile the run); each bench line "program NAME: N bundle pairs sent and taken ...
in C cycles" equals the probe's count of pairs taken since the previous program line, and
its first pair plus C cycles falls within the segment in which the line was printed (in the
workload run always; in a run whose other records also send pairs, the probe's count must
be at least the bench's); the
workload run's kernel and readout hold the bench's bundle pairs; each window is at least
--min-cycles long.

    python3 r14/power/windows.py --design designs/dsp_core_ihp_r13.json --out build/r14/power
        [--threads 4] [--min-cycles 200] [--reuse] [--models FILE]
--reuse reads the logs in --out/sim instead of simulating (for the bad-input test).
--models names the kit cells' models (default r14/power/cell_models.sv, the IHP cells;
release 1.5's ASAP7 levels use r15/power/cell_models_asap7.sv).
"""
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
PROBE = HERE / "window_probe.sv"
MODELS = HERE / "cell_models.sv"
CLASSES = ("reset", "busy", "empty", "stalled_busy", "stalled_empty", "xfreeze")
EDGE_OFFSET_NS = 0.001


def fail(message):
    print(f"windows.py: FAIL {message}")
    sys.exit(1)


def run_name(plusargs):
    """A run's name as sign-off names it: test=x,cfg_period_ns=20."""
    return ",".join(word.lstrip("+") for word in plusargs.split())


def build_bench(design, obj, threads, models=MODELS):
    """Verilator build of the bench with the probe and the cell models."""
    files = design["files"] + design["bench"]["files"]
    for name in files:
        if not Path(name).is_file():
            fail(f"missing file {name}")
    timescale = design["bench"].get("timescale", "1ns/1ps")
    command = ["verilator", "--binary", "--timing", "--timescale", timescale,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
               "--Mdir", str(obj), "--top-module", design["bench"]["top"], "-o", "bench",
               "-j", str(threads), str(models)] + files + [str(PROBE)]
    obj.mkdir(parents=True, exist_ok=True)
    (obj.parent / "build.cmd").write_text(" ".join(command) + "\n")
    result = subprocess.run(command, capture_output=True, text=True)
    (obj.parent / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"Verilator build failed, log {obj.parent / 'build.log'}")
    return obj / "bench"


def simulate(binary, plusargs, period, log):
    """One run from the project's root, as sign-off runs it: seed 1, +period_ns last."""
    command = [str(binary), "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period}"]
    log.with_suffix(".cmd").write_text(" ".join(command) + "\n")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        fail(f"{log.name}: time-out")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"{log.name}: exit {result.returncode}")


def parse_log(log):
    """The probe's segments and the bench's program lines of one run, in output order.
    Each segment: first cycle, start ns, class, cycles, pairs, acknowledges, requests,
    and the program lines printed while it lasted."""
    segments = []
    programs = []
    end = None
    bench_lines = []
    for line in log.read_text().splitlines():
        if line.startswith("H1SEG "):
            words = line.split()
            if len(words) != 4 or words[3] not in CLASSES:
                fail(f"{log.name}: unreadable line '{line}'")
            if segments and "cycles" not in segments[-1]:
                fail(f"{log.name}: segment at cycle {words[1]} follows one with no counts")
            segments.append({"first_cycle": int(words[1]), "start_ns": float(words[2]),
                             "class": words[3], "programs": []})
        elif line.startswith("H1CNT "):
            words = line.split()
            if len(words) != 5 or not segments or "cycles" in segments[-1]:
                fail(f"{log.name}: unexpected counts '{line}'")
            for key, word in zip(("cycles", "pairs", "acks", "requests"), words[1:]):
                segments[-1][key] = int(word)
        elif line.startswith("H1END "):
            words = line.split()
            if len(words) != 4:
                fail(f"{log.name}: unreadable line '{line}'")
            end = {"cycles": int(words[1]), "end_ns": float(words[2]), "last_edge_ns": float(words[3])}
        else:
            bench_lines.append(line)
            found = re.match(r"program (\S+): (\d+) bundle pairs sent and taken, .* in (\d+) cycles", line)
            if found:
                if not segments:
                    fail(f"{log.name}: program line before any segment")
                item = {"name": found.group(1), "pairs": int(found.group(2)), "cycles": int(found.group(3)),
                        "segment": len(segments) - 1}
                programs.append(item)
                segments[-1]["programs"].append(item["name"])
    if end is None or not segments or "cycles" not in segments[-1]:
        fail(f"{log.name}: the probe's output is incomplete (no end line or counts)")
    if not any(line.strip() == "BENCH PASS" for line in bench_lines) or any("BENCH FAIL" in line for line in bench_lines):
        fail(f"{log.name}: the run did not pass")
    # the segments tile the run
    cycle = 0
    for segment in segments:
        if segment["first_cycle"] != cycle:
            fail(f"{log.name}: segment at cycle {segment['first_cycle']}, expected {cycle}")
        cycle += segment["cycles"]
    if cycle != end["cycles"]:
        fail(f"{log.name}: segments hold {cycle} cycles, the end line {end['cycles']}")
    for index, segment in enumerate(segments):
        following = segments[index + 1]["start_ns"] if index + 1 < len(segments) else end["end_ns"]
        segment["end_ns"] = following
    return segments, programs, end


def check_programs(name, segments, programs, require_exact):
    """Second means: the bench's own program lines against the probe's counts. Where
    every pair of the run is taken by a program (the probe's total equals the sum of
    the program lines), each program's pairs must equal the probe's count since the
    previous program line; where other records also send pairs (register-port and
    counter sequences), the probe's count must be at least the program's. Returns
    'exact' or 'at least'."""
    exact = sum(segment["pairs"] for segment in segments) == sum(item["pairs"] for item in programs)
    if require_exact and not exact:
        fail(f"{name}: the bench's program lines take {sum(item['pairs'] for item in programs)} pairs, "
             f"the probe counts {sum(segment['pairs'] for segment in segments)}")
    first = 0
    for item in programs:
        taken = sum(segment["pairs"] for segment in segments[first:item["segment"] + 1])
        if (exact and taken != item["pairs"]) or taken < item["pairs"]:
            fail(f"{name}: program {item['name']} took {item['pairs']} pairs by the bench, "
                 f"{taken} by the probe")
        # the cycle of the program's first pair: the first busy cycle after the
        # previous program line (the probe counts a pair in the cycle it is taken)
        first_pair = None
        for segment in segments[first:item["segment"] + 1]:
            if segment["pairs"] > 0:
                first_pair = segment["first_cycle"]
                break
        if item["pairs"] > 0:
            if first_pair is None:
                fail(f"{name}: program {item['name']}: no pair found by the probe")
            ended = first_pair + item["cycles"]
            segment = segments[item["segment"]]
            if exact and not (segment["first_cycle"] - 2 <= ended <= segment["first_cycle"] + segment["cycles"] + 2):
                fail(f"{name}: program {item['name']} ends at cycle {ended} by the bench, outside the "
                     f"probe's segment {segment['first_cycle']} to {segment['first_cycle'] + segment['cycles']}")
        first = item["segment"] + 1
    return "exact" if exact else "at least"


def summarize(segments):
    """Cycles by class and the counts of a list of segments."""
    classes = {}
    for segment in segments:
        classes[segment["class"]] = classes.get(segment["class"], 0) + segment["cycles"]
    return {"cycles": sum(segment["cycles"] for segment in segments),
            "classes": classes,
            "pairs": sum(segment["pairs"] for segment in segments),
            "acks": sum(segment["acks"] for segment in segments),
            "requests": sum(segment["requests"] for segment in segments)}


def boundary(time_ns):
    """A window boundary 1 ps before a rising clk edge; the run's start stays 0."""
    return 0.0 if time_ns == 0.0 else round(time_ns - EDGE_OFFSET_NS, 4)


def window(name, plusargs, segments, first, last, end_ns, holds, to_end=False):
    # end_ns: the run's end
    """A window over segments[first..last]."""
    chosen = segments[first:last + 1]
    item = {"name": name, "run": plusargs, "run_name": run_name(plusargs),
            "from_ns": boundary(chosen[0]["start_ns"]),
            "to_ns": None if to_end else boundary(chosen[-1]["end_ns"]),
            "first_cycle": chosen[0]["first_cycle"],
            "start_edge_ns": chosen[0]["start_ns"], "end_edge_ns": chosen[-1]["end_ns"],
            "run_end_ns": end_ns}
    item.update(summarize(chosen))
    # rising clk edges that sign-off counts in the window (from_ns < t <= to_ns): the edge
    # that starts each cycle but an edge at time 0, and for a window to the end of the run,
    # the last edge, which starts the part of the run that is no cycle
    item["clk_rises"] = item["cycles"] - (1 if chosen[0]["start_ns"] == 0.0 else 0) + (1 if to_end else 0)
    # the program that the window's last cycle belongs to: the first whose line the bench
    # prints from the window's last segment on (none for a window past the last program)
    item["program"] = None
    for segment in segments[last:]:
        if segment["programs"]:
            item["program"] = segment["programs"][0]
            break
    item["holds"] = holds
    return item


def longest(runs, wanted, skip):
    """The longest segment of a class over the runs, except those named in skip:
    (plusargs, index) of the first found among equals."""
    best = None
    for plusargs, (segments, _, _) in runs.items():
        if plusargs in skip:
            continue
        for index, segment in enumerate(segments):
            if segment["class"] == wanted and (best is None or segment["cycles"] > best[2]):
                best = (plusargs, index, segment["cycles"])
    if best is None:
        fail(f"no {wanted} segment in any run")
    return best[0], best[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--min-cycles", type=int, default=200)
    parser.add_argument("--reuse", action="store_true", help="read the logs in OUT/sim, do not simulate")
    parser.add_argument("--models", type=Path, default=MODELS, help="the kit cells' models")
    options = parser.parse_args()

    try:
        design = json.loads(options.design.read_text())
        period = design["clocks"][0]["period_ns"]
        all_runs = list(design["bench"]["plusargs"])
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail(f"cannot read {options.design}: {error}")
    workload = [plusargs for plusargs in all_runs if "test=workload" in plusargs.split()[0]]
    if len(workload) != 1:
        fail("the design file has no single workload run")
    workload = workload[0]

    sim = options.out / "sim"
    sim.mkdir(parents=True, exist_ok=True)
    if not options.reuse:
        if not options.models.is_file():
            fail(f"missing models {options.models}")
        binary = build_bench(design, sim / "obj", options.threads, options.models)
    runs = {}
    checked = {}
    for plusargs in all_runs:
        log = sim / f"{run_name(plusargs)}.log"
        if not options.reuse:
            simulate(binary, plusargs, period, log)
        elif not log.is_file():
            fail(f"missing log {log}")
        runs[plusargs] = parse_log(log)
        # the workload sends pairs in its programs alone: its lines must match exactly
        checked[plusargs] = check_programs(run_name(plusargs), runs[plusargs][0], runs[plusargs][1],
                                           plusargs == workload)

    # every segment of every run, for reference
    (options.out / "segments").mkdir(exist_ok=True)
    for plusargs, (segments, _, end) in runs.items():
        lines = ["# first_cycle start_ns end_ns class cycles pairs acks requests programs_ended"]
        for segment in segments:
            lines.append(f"{segment['first_cycle']} {segment['start_ns']:.4f} {segment['end_ns']:.4f} "
                         f"{segment['class']} {segment['cycles']} {segment['pairs']} {segment['acks']} "
                         f"{segment['requests']} {','.join(segment['programs']) or '-'}")
        lines.append(f"# end {end['cycles']} cycles {end['end_ns']:.4f} ns")
        (options.out / "segments" / f"{run_name(plusargs)}.txt").write_text("\n".join(lines) + "\n")

    windows = []
    segments, programs, end = runs[workload]
    whole = summarize(segments)
    # kernel: from 0 to the end of the workload's longest busy segment
    _, kernel_last = longest({workload: runs[workload]}, "busy", ())
    windows.append(window("kernel", workload, segments, 0, kernel_last, end["end_ns"],
                          "the workload run from its start (reset, the first short freeze) to the end of "
                          "the filter kernel's last busy cycle before its first register-port readout"))
    windows.append(window("readout", workload, segments, kernel_last + 1, len(segments) - 1, end["end_ns"],
                          "the workload run from the end of the kernel window to the end of the run: the "
                          "register-port readouts with the core frozen and empty, the filter's last pairs, "
                          "the core reset and the latency program", to_end=True))
    _, frozen_index = longest({workload: runs[workload]}, "stalled_empty", ())
    windows.append(window("frozen", workload, segments, frozen_index, frozen_index, end["end_ns"],
                          "one register-port readout of the workload run alone: the stall pin high, no "
                          "bundle in flight, register-port reads"))
    others = (workload,)
    run, index = longest(runs, "stalled_busy", others)
    windows.append(window("stalled", run, runs[run][0], index, index, runs[run][2]["end_ns"],
                          "the stall pin high with bundles in flight (the core stalled mid-program), "
                          "register-port accesses beside it"))
    run, index = longest(runs, "empty", others)
    windows.append(window("empty", run, runs[run][0], index, index, runs[run][2]["end_ns"],
                          "out of reset, not frozen, no bundle in any buffer or stage register; "
                          "register-port accesses beside it"))

    # the workload's kernel and readout tile the run and hold all its pairs
    kernel, readout = windows[0], windows[1]
    if kernel["cycles"] + readout["cycles"] != whole["cycles"]:
        fail("kernel and readout do not tile the workload run")
    if kernel["pairs"] + readout["pairs"] != sum(item["pairs"] for item in programs):
        fail("kernel and readout do not hold the workload's bundle pairs")
    for item in windows:
        if item["cycles"] < options.min_cycles:
            fail(f"window {item['name']} has {item['cycles']} cycles, fewer than {options.min_cycles}")

    report = {"design": str(options.design), "period_ns": period,
              "method": "Verilator RTL simulation of the locked bench with r14/power/window_probe.sv "
                        "bound into dsp_core (r14/power/windows.py); the bench's program lines "
                        "checked against the probe's counts",
              "workload": {"run": workload, "end_ns": end["end_ns"], **whole},
              "runs": {run_name(plusargs): {"end_ns": value[2]["end_ns"], "program_lines": checked[plusargs],
                                            **summarize(value[0])}
                       for plusargs, value in runs.items()},
              "windows": windows}
    # written only when it changes, so that make runs the window runs again only then
    text = json.dumps(report, indent=2) + "\n"
    target = options.out / "windows.json"
    if not target.is_file() or target.read_text() != text:
        target.write_text(text)
    for item in windows:
        to_text = "end" if item["to_ns"] is None else f"{item['to_ns']:.4f}"
        classes = ", ".join(f"{key} {value}" for key, value in sorted(item["classes"].items()))
        print(f"{item['name']:8s} {item['run_name']:36s} {item['from_ns']:12.4f} {to_text:>12s} "
              f"{item['cycles']:6d} cycles ({classes}); pairs {item['pairs']}, acks {item['acks']}, "
              f"program {item['program']}")
    print(f"windows.py: wrote {options.out / 'windows.json'}")


if __name__ == "__main__":
    main()
