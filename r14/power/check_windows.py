#!/usr/bin/env python3
"""Checks the power windows of release 1.4's section 1 by a second means: sign-off's own
gate-level activity in each window run, against the RTL probe's windows (r14/power/
windows.py, windows.json).

For each --check NAME CONFIG RUN_DIR (RUN_DIR "-": the configuration alone):
- the configuration's power run equals window NAME of windows.json: its workload (the
  run's name), from_ns and to_ns (includes followed, as sign-off adds them up);
- the run's report: workload_ns is the window's length;
- the run's activity (sign-off's simulation of the routed netlist, not the RTL): the clk
  port's rises in the window equal the window's (within half a rise: sign-off's figures
  have five digits), the stall pin's duty
  is the share of the window's stalled cycles (within two cycles' share: the stall pin
  leads stall_q by a cycle at each end), and cfg_ack's pulses equal the window's
  register-port acknowledges (within one).
With --same-as LEVEL_CONFIG: each configuration takes the level's design, files, modes,
crossings, allowed structures, inserted ports and power sources.
With --whole RUN_DIR --parts RUN_DIR RUN_DIR ...: the parts' energies (mW times window)
add up to the whole run's in switching power, clock-network power and leakage within
0.01 nJ; the gap in internal power is printed, not judged (sign-off weights the
state-dependent internal power of a pin by the duties of the window, so a window's
internal power is not linear in its length).

--linear KEY ... names the figures judged to add up (default switching_power_mw,
clock_power_mw and leakage_power_mw, release 1.4's on IHP); the others are printed. On ASAP7
(release 1.5) only switching_power_mw adds up: the kit's leakage is state-dependent, and so
is its clock gates' internal power, which the clock network's figure holds, so both follow
the window's duties as the internal power does.

Exits 1 on a failed check or an input it cannot read.

    python3 r14/power/check_windows.py --windows build/r14/power/windows.json \\
        --check kernel signoff/power/dsp_core_ihp_r13_kernel.toml build/r14/power/r13_kernel ... \\
        [--whole DIR --parts DIR DIR]
"""
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

failures = []


def fail(message):
    print(f"check_windows.py: FAIL {message}")
    sys.exit(1)


def judge(ok, message):
    print(f"{'ok  ' if ok else 'BAD '} {message}")
    if not ok:
        failures.append(message)


def configuration(path, seen=()):
    """A configuration with its includes, as they add up: tables merged key by key, lists of
    tables joined, a key set twice refused."""
    path = Path(path)
    if str(path) in seen:
        fail(f"{path}: include loop")
    try:
        data = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    variables = data.get("vars", {})
    merged = {}
    includes = data.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    parts = []
    for include in includes:
        for key, value in variables.items():
            include = include.replace(f"${key}", str(value))
        parts.append(configuration(include, seen + (str(path),)))
    parts.append({key: value for key, value in data.items() if key != "include"})
    for part in parts:
        for key, value in part.items():
            if key not in merged:
                merged[key] = value
            elif isinstance(value, list) and isinstance(merged[key], list):
                merged[key] = merged[key] + value
            elif isinstance(value, dict) and isinstance(merged[key], dict):
                for inner, item in value.items():
                    if inner in merged[key] and merged[key][inner] != item:
                        fail(f"{path}: {key}.{inner} set twice")
                    merged[key][inner] = item
            elif merged[key] != value:
                fail(f"{path}: {key} set twice")
    return merged


def power_table(path):
    """The [power] keys of a configuration with its includes."""
    return configuration(path).get("power", {})


# the keys that a window's configuration takes from its level's
LEVEL_KEYS = ("design", "files", "mode", "crossing", "allow", "inserted")


def check_same(config, level):
    """The window's configuration judges the level's layout: the same design, files, modes,
    crossings, allowed structures, inserted ports and power sources."""
    ours = configuration(config)
    theirs = configuration(level)
    for key in LEVEL_KEYS:
        judge(ours.get(key) == theirs.get(key), f"{config}: {key} as in {level}")
    judge(ours.get("power", {}).get("sources") == theirs.get("power", {}).get("sources"),
          f"{config}: power sources as in {level}")


def read_activity(path, names):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    found = {}
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if match and match.group(1) in names:
                found[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    missing = [name for name in names if name not in found]
    if missing:
        fail(f"{path}: no activity of {', '.join(missing)}")
    return found


def read_figures(run_dir):
    try:
        return json.loads((Path(run_dir) / "report.json").read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{run_dir}: no report figures ({error})")


def check_window(window, config, run_dir):
    name = window["name"]
    power = power_table(config)
    judge(power.get("workload") == window["run_name"],
          f"{name}: {config} runs {power.get('workload')}, the window's run is {window['run_name']}")
    judge(abs(float(power.get("from_ns", 0.0)) - window["from_ns"]) < 1e-6,
          f"{name}: from_ns {power.get('from_ns', 0.0)} against the window's {window['from_ns']}")
    to_ns = power.get("to_ns")
    judge((to_ns is None and window["to_ns"] is None)
          or (to_ns is not None and window["to_ns"] is not None and abs(float(to_ns) - window["to_ns"]) < 1e-6),
          f"{name}: to_ns {to_ns} against the window's {window['to_ns']}")

    figures = read_figures(run_dir)
    end = window["to_ns"] if window["to_ns"] is not None else window["run_end_ns"]
    length = end - window["from_ns"]
    judge(abs(figures["workload_ns"] - length) < 0.01,
          f"{name}: sign-off's window is {figures['workload_ns']:.3f} ns, the window {length:.3f} ns")

    activity = read_activity(Path(run_dir) / "activity" / "activity.tcl", ("clk", "stall", "cfg_ack"))
    seconds = figures["workload_ns"] * 1e-9
    rises = activity["clk"][0] * seconds / 2
    judge(abs(rises - window["clk_rises"]) <= 0.5,
          f"{name}: {rises:.1f} clk rises in sign-off's activity, {window['clk_rises']} in the window "
          f"({window['cycles']} cycles)")
    stalled = sum(count for kind, count in window["classes"].items() if kind.startswith("stalled"))
    share = stalled / window["cycles"]
    judge(abs(activity["stall"][1] - share) <= 2.0 / window["cycles"],
          f"{name}: stall pin duty {activity['stall'][1]:.4f} in sign-off's activity, "
          f"stalled share {share:.4f} in the window")
    pulses = activity["cfg_ack"][0] * seconds / 2
    judge(abs(pulses - window["acks"]) <= 1.0,
          f"{name}: {pulses:.1f} cfg_ack pulses in sign-off's activity, {window['acks']} acknowledges in the window")
    return figures


LINEAR = ("switching_power_mw", "clock_power_mw", "leakage_power_mw")


def check_parts(whole_dir, part_dirs, linear=LINEAR):
    whole = read_figures(whole_dir)
    parts = [read_figures(part) for part in part_dirs]
    length = sum(part["workload_ns"] for part in parts)
    judge(abs(length - whole["workload_ns"]) < 0.01,
          f"parts: {length:.3f} ns together, the whole run {whole['workload_ns']:.3f} ns")
    for key in ("switching_power_mw", "clock_power_mw", "leakage_power_mw", "internal_power_mw", "power_mw"):
        whole_nj = whole[key] * whole["workload_ns"] / 1e3
        parts_nj = sum(part[key] * part["workload_ns"] / 1e3 for part in parts)
        text = (f"parts: {key.replace('_mw', '')} energy {parts_nj:.3f} nJ together, "
                f"{whole_nj:.3f} nJ in the whole run ({parts_nj - whole_nj:+.3f} nJ)")
        if key in linear:
            judge(abs(parts_nj - whole_nj) <= 0.01, text)
        else:
            print(f"note {text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--windows", required=True, type=Path)
    parser.add_argument("--check", nargs=3, action="append", default=[], metavar=("NAME", "CONFIG", "RUN_DIR"))
    parser.add_argument("--whole")
    parser.add_argument("--parts", nargs="+", default=[])
    parser.add_argument("--same-as", help="the level's configuration, whose layout keys each checked one must share")
    parser.add_argument("--linear", nargs="+", default=list(LINEAR),
                        choices=["switching_power_mw", "clock_power_mw", "leakage_power_mw", "internal_power_mw",
                                 "power_mw"], help="the figures judged to add up over the parts")
    options = parser.parse_args()
    try:
        windows = {item["name"]: item for item in json.loads(options.windows.read_text())["windows"]}
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {options.windows}: {error}")
    if not options.check and not options.whole:
        fail("nothing to check")
    for name, config, run_dir in options.check:
        if name not in windows:
            fail(f"no window {name} in {options.windows}")
        if options.same_as:
            if not Path(options.same_as).is_file():
                fail(f"missing {options.same_as}")
            check_same(config, options.same_as)
        if run_dir == "-":
            continue
        check_window(windows[name], config, run_dir)
    if options.whole:
        if len(options.parts) < 2:
            fail("--whole needs two --parts or more")
        check_parts(options.whole, options.parts, options.linear)
    if failures:
        print(f"check_windows.py: {len(failures)} checks failed")
        sys.exit(1)
    print("check_windows.py: all checks passed")


if __name__ == "__main__":
    main()
