#!/usr/bin/env python3
"""The lines of a sign-off power report that release 1.4's RTL changes name as their
reason (r14/rtl.patch): for each register group, the flops that match its name
pattern, their summed power, and their mean clock, D and Q toggle rates.

It reads sign-off's power/instances.tsv (power per instance, W) and, when given,
activity/activity.tcl (toggles per second per pin) of one run, such as run
release-1.3's sign-off of dsp_core_ihp_r13. A flop is an instance of a cell whose
name holds "dfrbp" (the kit's scan flops); its register name is the instance name
without the synthesis suffix ("$_DFF_P_" and after). Groups are given as NAME=PATTERN
(shell-style on the register name, with "*" and "?" as wildcards and brackets taken
literally, e.g. "u_cl0.ex3_shf_acc_data[*]"; several patterns joined by "|"). A group,
or a pattern of it, that matches no flop is an error, so that a renamed register
cannot pass as 0 mW.

    power_lines.py --instances .../power/instances.tsv [--activity .../activity.tcl]
        --group "b0=u_cl0.ex3_shf_acc_data[*]" ... [--out FILE]

Prints one line per group: name, pattern, flops, mW, and with --activity the mean
CLK, D and Q toggles per second (M/s) of its flops.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')


def read_flops(path):
    """Flop register name -> (instance name, total W)."""
    flops = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        sys.exit(f"{path}: not a power-by-instance table (no 'instance cell' header)")
    header = lines[0].split("\t")
    if "total_w" not in header:
        sys.exit(f"{path}: no total_w column")
    total_column = header.index("total_w")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            sys.exit(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
        instance, cell = fields[0], fields[1]
        if "dfrbp" not in cell:
            continue
        register = instance.replace("\\", "").split("$", 1)[0]
        flops[register] = (instance.replace("\\", ""), float(fields[total_column]))
    if not flops:
        sys.exit(f"{path}: no flops found")
    return flops


def read_activity(path):
    """Pin name -> toggles per second."""
    rates = {}
    for line in path.read_text().splitlines():
        found = ACTIVITY_LINE.match(line)
        if found:
            rates[found.group(1).replace("\\", "")] = float(found.group(2))
    if not rates:
        sys.exit(f"{path}: no activity lines")
    return rates


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--instances", required=True, type=Path)
    parser.add_argument("--activity", type=Path)
    parser.add_argument("--group", action="append", required=True, help="NAME=PATTERN")
    parser.add_argument("--out", type=Path)
    options = parser.parse_args()

    flops = read_flops(options.instances)
    rates = read_activity(options.activity) if options.activity else None
    rows = [f"# power by register group, from {options.instances}"
            + (f" and {options.activity}" if rates else "")]
    for group in options.group:
        name, _, pattern = group.partition("=")
        if not pattern:
            sys.exit(f"group '{group}' is not NAME=PATTERN")
        members = []
        for part in pattern.split("|"):
            # fnmatch reads [..] as a character set: match brackets literally
            regex = re.compile(fnmatch.translate(part.replace("[", "\x00").replace("]", "\x01"))
                               .replace("\x00", r"\[").replace("\x01", r"\]"))
            found = [register for register in flops if regex.fullmatch(register)]
            if not found:
                sys.exit(f"group {name}: no flop matches {part}")
            members.extend(register for register in found if register not in members)
        milliwatts = 1e3 * sum(flops[register][1] for register in members)
        row = f"{name}\t{pattern}\t{len(members)} flops\t{milliwatts:.3f} mW"
        if rates is not None:
            means = []
            for pin in ("CLK", "D", "Q"):
                values = [rates.get(f"{flops[register][0]}.{pin}") for register in members]
                if any(value is None for value in values):
                    sys.exit(f"group {name}: a flop has no {pin} activity")
                means.append(sum(values) / len(values) / 1e6)
            row += "\tCLK {:.1f} D {:.1f} Q {:.1f} M/s".format(*means)
        rows.append(row)
    text = "\n".join(rows) + "\n"
    print(text, end="")
    if options.out:
        options.out.write_text(text)


if __name__ == "__main__":
    main()
