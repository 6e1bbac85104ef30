#!/usr/bin/env python3
"""Port VCDs of the workload run for pricing power at placement (release 1.4, section 3:
each power measure measured at placement or global route), with laypnr's set_power_test
-input_vcd and report_power_profile -input_vcd (r14/power/profile.tcl).

It builds the locked bench with the RTL of a design file in Verilator with tracing and
r14/power/port_dump.sv bound into dsp_core (it only reads), runs the workload run as
sign-off runs it (seed 1, the design's first clock as +period_ns last), and cuts two windows
out of the dump, each a VCD of dsp_core's ports alone (clocks among them) under the scope
dsp_core_tb/dut, its times counted from the window's start and its first values those at
the start:
  kernel_ports.vcd   --cycles clk cycles (2,048 at most: set_power_test plays no more) in
                     the middle of the workload's longest busy segment, every cycle busy
  readout_ports.vcd  the workload's longest frozen and empty segment (a register-port
                     readout with the core frozen), whole if it is no longer than --cycles
                     (the run has none longer than 1,592 cycles), else its first --cycles
The segments come from windows.py (OUT/segments of its folder, --segments). Window ends lie
1 ps before a rising clk edge, as windows.py's. Writes OUT/port_windows.json with each
window's from_ns, to_ns, cycles and classes, and each VCD; exits 1 on a failed build or run,
a dump without dsp_core's ports, or a segment that is not busy or frozen as expected.

    python3 r14/power/port_vcd.py --design designs/dsp_core_ihp_r13.json \\
        --segments "build/r14/power/segments/test=workload,cfg_period_ns=20.txt" \\
        --out build/r14/power/vcd [--cycles 2048] [--threads 4]
"""
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
DUMP = HERE / "port_dump.sv"
MODELS = HERE / "cell_models.sv"
EDGE_OFFSET_NS = 0.001


def fail(message):
    print(f"port_vcd.py: FAIL {message}")
    sys.exit(1)


def read_segments(path):
    """windows.py's segment file: [(first cycle, start ns, end ns, class, cycles)]."""
    segments = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 9:
            fail(f"{path}: unreadable line '{line}'")
        segments.append((int(words[0]), float(words[1]), float(words[2]), words[3], int(words[4])))
    if not segments:
        fail(f"{path}: no segment")
    return segments


def port_names(design):
    """dsp_core's port names, from its RTL."""
    top = [name for name in design["files"] if Path(name).name == f"{design['top']}.sv"]
    if len(top) != 1:
        fail(f"no single {design['top']}.sv among the design's files")
    text = Path(top[0]).read_text()
    header = text[text.index("(", text.index(f"module {design['top']}")):text.index(");")]
    names = re.findall(r"(?:input|output)\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", header)
    if not names:
        fail(f"no ports read from {top[0]}")
    return set(names)


def build_and_run(design, obj, threads, vcd, log):
    files = design["files"] + design["bench"]["files"]
    command = ["verilator", "--binary", "--timing", "--trace", "--timescale",
               design["bench"].get("timescale", "1ns/1ps"), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique", "--Mdir", str(obj),
               "--top-module", design["bench"]["top"], "-o", "bench", "-j", str(threads),
               str(MODELS)] + files + [str(DUMP)]
    obj.mkdir(parents=True, exist_ok=True)
    result = subprocess.run(command, capture_output=True, text=True)
    (obj.parent / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"Verilator build failed, log {obj.parent / 'build.log'}")
    workload = [plusargs for plusargs in design["bench"]["plusargs"] if "test=workload" in plusargs]
    if len(workload) != 1:
        fail("the design file has no single workload run")
    period = design["clocks"][0]["period_ns"]
    run = ([str(obj / "bench"), "+verilator+seed+1"] + workload[0].split()
           + [f"+h1_vcd={vcd}", f"+period_ns={period}"])
    result = subprocess.run(run, capture_output=True, text=True, timeout=900)
    log.write_text(" ".join(run) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or "BENCH PASS" not in result.stdout:
        fail(f"the workload run did not pass, log {log}")


def read_vcd(path, ports):
    """The VCD's time unit in ns, its port variables under dsp_core_tb/dut
    ({code: (name, width)}), and the lines of its body."""
    scope = []
    variables = {}
    unit_ns = None
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                found = re.match(r"\$timescale\s+(\d+)\s*(\w+)", line.strip())
                if found is None:
                    fail(f"{path}: unreadable timescale '{line.strip()}'")
                scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[found.group(2)]
                unit_ns = int(found.group(1)) * scale
            elif words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                if scope[-2:] == ["dsp_core_tb", "dut"] and words[4] in ports:
                    variables[words[3]] = (words[4], int(words[2]))
            elif words[0] == "$enddefinitions":
                break
        body = handle.readlines()
    names = {name for name, _ in variables.values()}
    if unit_ns is None or names != ports:
        fail(f"{path}: dsp_core's ports not all found under dsp_core_tb.dut (missing "
             f"{sorted(ports - names)[:5]})")
    return unit_ns, variables, body


def cut(unit_ns, variables, body, from_ns, to_ns, path):
    """A VCD of the ports from from_ns to to_ns, with times from the window's start."""
    start = round(from_ns / unit_ns)
    stop = round(to_ns / unit_ns)
    values = {}
    out = [f"$timescale 1ps $end" if unit_ns == 1e-3 else f"$timescale {unit_ns} ns $end",
           "$scope module dsp_core_tb $end", "$scope module dut $end"]
    for code, (name, width) in sorted(variables.items(), key=lambda item: item[1][0]):
        out.append(f"$var wire {width} {code} {name}{f' [{width - 1}:0]' if width > 1 else ''} $end")
    out += ["$upscope $end", "$upscope $end", "$enddefinitions $end"]
    time = 0
    started = False
    changes = []
    for line in body:
        if line.startswith("#"):
            time = int(line[1:])
            if time > stop:
                break
            if time > start and not started:
                started = True
                out.append("#0")
                out.append("$dumpvars")
                for code in sorted(variables):
                    if code not in values:
                        fail(f"{path}: no value of {variables[code][0]} before the window")
                    out.append(values[code])
                out.append("$end")
            if started:
                changes.append(f"#{time - start}")
            continue
        if line.startswith("$"):
            continue
        text = line.strip()
        if not text:
            continue
        code = text.split()[1] if text[0] in "br" else text[1:]
        if code not in variables:
            continue
        values[code] = text
        if started:
            changes.append(text)
    if not started:
        fail(f"{path}: the dump ends before the window")
    out.extend(changes)
    out.append(f"#{stop - start}")
    Path(path).write_text("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", required=True, type=Path)
    parser.add_argument("--segments", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--cycles", type=int, default=2048)
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    if not 1 <= options.cycles <= 2048:
        fail("--cycles must lie from 1 to 2,048 (set_power_test plays 2,048 cycles at most)")

    design = json.loads(options.design.read_text())
    period = design["clocks"][0]["period_ns"]
    segments = read_segments(options.segments)

    # kernel: the middle of the longest busy segment; readout: the longest frozen, empty one
    busy = max((item for item in segments if item[3] == "busy"), key=lambda item: item[4])
    frozen = max((item for item in segments if item[3] == "stalled_empty"), key=lambda item: item[4])
    if busy[4] < options.cycles:
        fail(f"the longest busy segment has {busy[4]} cycles, fewer than {options.cycles}")
    # cycle n of a segment starts at its start plus n periods of the simulated clock; the
    # bench's half period is rounded to the picosecond
    step = 2 * round(period / 2, 3)
    first = (busy[4] - options.cycles) // 2
    kernel_from = round(busy[1] + first * step - EDGE_OFFSET_NS, 4)
    kernel_to = round(busy[1] + (first + options.cycles) * step - EDGE_OFFSET_NS, 4)
    readout_cycles = min(frozen[4], options.cycles)
    readout_from = round(frozen[1] - EDGE_OFFSET_NS, 4)
    readout_to = round(frozen[1] + readout_cycles * step - EDGE_OFFSET_NS, 4)
    if readout_cycles == frozen[4] and abs(readout_to - (frozen[2] - EDGE_OFFSET_NS)) > 1e-6:
        fail(f"the frozen segment ends at {frozen[2]} ns, not after {frozen[4]} periods of {step} ns")

    options.out.mkdir(parents=True, exist_ok=True)
    dump = options.out / "workload_all.vcd"
    build_and_run(design, options.out / "obj", options.threads, dump, options.out / "workload.log")
    unit_ns, variables, body = read_vcd(dump, port_names(design))
    windows = {
        "kernel": {"from_ns": kernel_from, "to_ns": kernel_to, "cycles": options.cycles,
                   "segment": f"busy from cycle {busy[0]} ({busy[4]} cycles)", "vcd": "kernel_ports.vcd"},
        "readout": {"from_ns": readout_from, "to_ns": readout_to, "cycles": readout_cycles,
                    "segment": f"stalled_empty from cycle {frozen[0]} ({frozen[4]} cycles)",
                    "vcd": "readout_ports.vcd"},
    }
    for name, item in windows.items():
        cut(unit_ns, variables, body, item["from_ns"], item["to_ns"], options.out / item["vcd"])
        print(f"port_vcd.py: {name}: {item['from_ns']} to {item['to_ns']} ns, {item['cycles']} cycles "
              f"({item['segment']}), {options.out / item['vcd']}")
    (options.out / "port_windows.json").write_text(json.dumps({"design": str(options.design), "period_ns": period,
                                                               "windows": windows}, indent=2) + "\n")
    dump.unlink()


if __name__ == "__main__":
    main()
