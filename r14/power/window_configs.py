#!/usr/bin/env python3
"""Writes the window configurations of one IHP level under signoff/power/ (release 1.4,
section 1): one sign-off configuration a window of windows.json (r14/power/windows.py), each
run with `signoff run CONFIG --only power --out DIR` by r14/power.mk. The files it writes say
so in their first lines.

Two forms, as sign-off's includes allow (they add up and none may override):
- where the level's configuration sets no window of its own and the window's run is the
  level's power run (release 1.3's base: kernel, readout and frozen), the file includes the
  level's configuration and adds from_ns and to_ns to its [power] table;
- else (a run other than the level's, or a level whose locked limits fix from_ns, as
  dsp_core_ihp_lp's do), the file includes the IHP limits of releases 1.0 to 1.3
  (signoff/dsp_core_ihp.limits.toml, without a power run or goals) and what else the level
  includes but its limits, and copies the level's file as it stands, its comments with it:
  [vars], design, files, modes, crossings, allowed structures, inserted ports and the power
  sources, with the window's run, mode, corner, from_ns and to_ns in [power]; the level's
  goals are left out (a window judges none).

    python3 r14/power/window_configs.py --level signoff/dsp_core_ihp_lp.toml \\
        --windows build/r14/power/lp/windows.json --out signoff/power [--check]
--check writes nothing and exits 1 when a file on disk differs from what it would write (or
is missing).

Options for another kit (release 1.5, ASAP7; without them the files are release 1.4's):
--limits the kit's limits of releases 1.0 to 1.3 that a standalone file includes (default
signoff/dsp_core_ihp.limits.toml; ASAP7: signoff/dsp_core_asap7.limits.toml, with
--limits-name "the ASAP7 limits of releases 1.0 to 1.3"), --corner the typical corner's name
(default typ_1p20V_25C; ASAP7: TT), --section and --makefile the release section and the
makefile that the files' heads name (default "Release 1.4, section 1" and r14/power.mk). Exits 1 on a level file that it cannot read or cut as described.
"""
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

IHP_LIMITS = "signoff/dsp_core_ihp.limits.toml"
MODE = "func"
CORNER = "typ_1p20V_25C"
OPTIONS = None

# what each window holds, for the file's head
PURPOSE = {
    "kernel": "the busy filter kernel of the workload run alone: from the start of the run to the "
              "end of the kernel's last busy cycle before its first register-port readout",
    "readout": "the rest of the workload run after the kernel window, to its end (register-port "
               "readouts with the core frozen, the filter's last pairs, a core reset and the latency "
               "program); kernel and readout together are the whole run",
    "frozen": "one register-port readout of the workload run alone, with the core frozen by the "
              "stall pin and no bundle in flight",
    "stalled": "the core stalled by the stall pin with bundles in flight (section 3: measured "
               "beside the base, no target)",
    "empty": "the core empty: out of reset, not frozen, no bundle in any buffer or stage register "
             "(section 3: measured beside the base, no target)",
}


def fail(message):
    print(f"window_configs.py: FAIL {message}")
    sys.exit(1)


def wrap(text, width=93):
    """Comment lines of at most width characters."""
    lines = []
    line = "#"
    for word in text.split():
        if len(line) + 1 + len(word) > width:
            lines.append(line)
            line = "# " + word
        else:
            line = line + " " + word
    lines.append(line)
    return lines


def chunks(text):
    """The file cut at its table headers: [(header or None, lines)], the comment lines just
    before a header going with it."""
    result = [[None, []]]
    pending = []
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.startswith("#") or not stripped:
            pending.append(line)
            continue
        if stripped.startswith("["):
            result.append([stripped, pending + [line]])
        else:
            result[-1][1].extend(pending + [line])
        pending = []
    result[-1][1].extend(pending)
    return result


def standalone(level_path, level_text, window, includes):
    """The level's file with its limits include replaced, its goals left out and the window
    set in [power]."""
    out = []
    parts = chunks(level_text)
    # the part before the first header: the level's head comment is replaced by the file's
    # own; the include line is rewritten
    top = parts[0][1]
    kept_top = []
    seen_code = False
    for line in top:
        if line.startswith("include"):
            kept_top.append("include = [" + ", ".join(f'"{item}"' for item in includes) + "]")
            seen_code = True
        elif line.strip().startswith("#") and not seen_code:
            continue
        else:
            kept_top.append(line)
            seen_code = seen_code or bool(line.strip())
    if not any(line.startswith("include") for line in kept_top):
        fail(f"{level_path}: no include line")
    out.extend(kept_top)
    found_power = False
    for header, lines in parts[1:]:
        if header == "[[goal]]":
            continue
        if header == "[power]":
            found_power = True
            starts = [index for index, line in enumerate(lines) if line.startswith("sources.")]
            if not starts:
                fail(f"{level_path}: [power] has no sources")
            first = starts[0]
            while first > 0 and lines[first - 1].strip().startswith("#"):
                first -= 1
            # the comments on the sources alone: a comment on the level's own power run (its
            # window, start or workload) is left out with the keys it speaks of
            for index in range(first, starts[0]):
                if re.search(r"window|from_ns|workload|no end", lines[index]):
                    first = index + 1
            out.append("")
            out.append("# the window's run, mode and corner: the level's functional mode at the typical "
                       "corner, as")
            out.append("# the workload's power")
            out.append("[power]")
            out.extend(power_keys(window, with_run=True))
            out.extend(line for line in lines[first:] if not line.startswith(("workload", "mode", "corner",
                                                                              "from_ns", "to_ns")))
            continue
        out.extend(lines)
    if not found_power:
        fail(f"{level_path}: no [power] table")
    while out and not out[-1].strip():
        out.pop()
    return out


def power_keys(window, with_run):
    lines = []
    if with_run:
        lines.append(f'workload = "{window["run_name"]}"')
        lines.append(f'mode = "{MODE}"')
        lines.append(f'corner = "{OPTIONS.corner}"')
    lines.append(f"from_ns = {window['from_ns']:g}" if window["from_ns"] == 0 else f"from_ns = {window['from_ns']}")
    if window["to_ns"] is not None:
        lines.append(f"to_ns = {window['to_ns']}")
    return lines


def describe(window):
    classes = ", ".join(f"{count:,} {kind.replace('_', ' ')}" for kind, count in
                        sorted(window["classes"].items(), key=lambda item: -item[1]))
    end = "the end of the run" if window["to_ns"] is None else f"{window['to_ns']} ns"
    text = (f"The window: run {window['run_name']}, from {window['from_ns']:g} ns to {end}, "
            f"{window['cycles']:,} clk cycles ({classes}), {window['pairs']:,} bundle pairs taken, "
            f"{window['acks']} register-port acknowledges")
    if window.get("program"):
        text += f", in program {window['program']}"
    return text + "."


def level_settings(level_path):
    try:
        data = tomllib.loads(Path(level_path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {level_path}: {error}")
    includes = data.get("include", [])
    return data, [includes] if isinstance(includes, str) else includes


def power_of(path, variables=None, seen=()):
    """The [power] keys that a configuration sets with its includes."""
    data, includes = level_settings(path)
    variables = dict(variables or {}, **data.get("vars", {}))
    keys = set(data.get("power", {}))
    for include in includes:
        for key, value in variables.items():
            include = include.replace(f"${key}", str(value))
        if include in seen:
            fail(f"{path}: include loop")
        keys |= power_of(include, variables, seen + (include,))
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, help="the level's configuration, signoff/NAME.toml")
    parser.add_argument("--windows", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--limits", default=IHP_LIMITS)
    parser.add_argument("--limits-name", default="the IHP limits of releases 1.0 to 1.3")
    parser.add_argument("--corner", default=CORNER)
    parser.add_argument("--section", default="Release 1.4, section 1")
    parser.add_argument("--makefile", default="r14/power.mk")
    options = parser.parse_args()
    global OPTIONS
    OPTIONS = options

    level_path = options.level
    level = Path(level_path).stem
    level_text = Path(level_path).read_text() if Path(level_path).is_file() else fail(f"missing {level_path}")
    data, includes = level_settings(level_path)
    limits = [item for item in includes if item.endswith(".limits.toml")]
    if len(limits) != 1:
        fail(f"{level_path}: {len(limits)} limits files among its includes, one expected")
    others = [item for item in includes if item not in limits]
    try:
        windows = json.loads(options.windows.read_text())["windows"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {options.windows}: {error}")
    level_power = power_of(level_path)
    level_run = data.get("power", {}).get("workload")

    differ = 0
    for window in windows:
        name = window["name"]
        if name not in PURPOSE:
            fail(f"window {name} has no description here")
        head = [f"# Generated by r14/power/window_configs.py from {level_path} and {options.windows.name}",
                f"# ({options.makefile}); do not edit: change the generator or the level's file and write it again.", "#"]
        head += wrap(f"{options.section}: sign-off's power of the level {level} on {PURPOSE[name]}. "
                     f"Run with --only power and an --out folder of its own ({options.makefile}); it judges "
                     f"nothing of the level.")
        head += ["#"] + wrap(describe(window) + " Each window end lies 1 ps before a rising clk edge: sign-off "
                             "counts a toggle at t when from_ns < t <= to_ns. Found by r14/power/windows.py "
                             "in an RTL simulation of the locked bench; r14/power/check_windows.py checks it "
                             "against sign-off's own activity in the run.")
        include_form = (not level_power & {"from_ns", "to_ns"} and level_run == window["run_name"])
        if include_form:
            head += ["#"] + wrap("The level's configuration is included whole: includes add up and none may "
                                 "override, so this file only adds the window to its [power] table.")
            body = [f'include = ["{level_path}"]', "", "[power]"] + power_keys(window, with_run=False)
        else:
            why = ("the window's run is not the level's power run" if level_run != window["run_name"]
                   and level_run is not None else
                   f"the level's limits ({limits[0]}) fix the power run and its start")
            head += ["#"] + wrap(f"This file cannot include the level's configuration: {why}, and includes add up "
                                 f"and none may override. It includes {options.limits_name} "
                                 f"({options.limits}: the same clocks, modes, budgets, outline and layers, with no "
                                 f"power run or goals) and copies the rest of {level_path} as it stands: vars, "
                                 f"design, files, modes, crossings, allowed structures, inserted ports and power "
                                 f"sources; the level's goals are left out.")
            body = standalone(level_path, level_text, window, [options.limits] + others)
        text = "\n".join(head + body) + "\n"
        target = options.out / f"{level}_{name}.toml"
        if options.check:
            if not target.is_file() or target.read_text() != text:
                print(f"window_configs.py: {target} differs from what {level_path} and {options.windows} give")
                differ += 1
        else:
            options.out.mkdir(parents=True, exist_ok=True)
            target.write_text(text)
            print(f"window_configs.py: wrote {target}")
    if differ:
        fail(f"{differ} configurations are not up to date (make {Path(options.makefile).parts[0]}-power-configs)")


if __name__ == "__main__":
    main()
