#!/usr/bin/env python3
"""Summary of the power recovery estimate of r15/power/recovery.tcl (release 1.5, section 2),
and the base's buffers by kind, which a stage that removes buffers would work on.

Inputs: --swaps (recovery.tcl's ss output: its head line and one swap a line), --power
(recovery.tcl's tt output: every instance whose power changed, and the total before and
after), --run (the sign-off power run, whose power/instances.tsv gives the buffers' power
and whose report.json the run's figures).

Writes --out and prints it: the swaps by old and new master, the power before and after
(which must equal sign-off's figure before, within 0.001 mW: the same inputs), the forecast
saving of a recovery stage (downsizing alone, as estimated), and the power of the base's
buffers by name (rebuffer*: repair buffers, which a stage may remove where slack allows;
hold* and hold_pad*: hold buffers, left as they are; port and scan-out buffers; the others)
with their count. Exits 1 on an unreadable input, a swap list without its head, or a total
before that differs from sign-off's.

    python3 r15/power/recovery.py --swaps SWAPS --power POWER.tsv --run RUN --out FILE
"""
import argparse
import csv
import json
import re
import sys
from pathlib import Path

BUFFER_KINDS = (("repair buffers (rebuffer*)", r"^rebuffer"), ("hold buffers (hold_pad*)", r"^hold_pad"),
                ("hold buffers (hold*)", r"^hold"), ("port and scan-out buffers", r"^(port_buffer|scan_out_buffer)"),
                ("other buffers (synthesis, fanout)", r""))


def fail(message):
    print(f"recovery.py: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--swaps", required=True, type=Path)
    parser.add_argument("--power", required=True, type=Path)
    parser.add_argument("--run", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    options = parser.parse_args()

    try:
        swap_lines = options.swaps.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {options.swaps}: {error}")
    if not swap_lines or not swap_lines[0].startswith("# recovery.tcl ss:"):
        fail(f"{options.swaps}: no head line of recovery.tcl")
    by_pair = {}
    for line in swap_lines[1:]:
        words = line.split("\t")
        if len(words) != 3:
            fail(f"{options.swaps}: unread line '{line[:60]}'")
        by_pair[(words[1], words[2])] = by_pair.get((words[1], words[2]), 0) + 1

    try:
        with open(options.power, encoding="utf-8") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {options.power}: {error}")
    if not rows or rows[0] != ["instance", "cell", "before_w", "after_w"] or rows[-1][0] != "total":
        fail(f"{options.power}: not recovery.tcl's tt table (no header or no total)")
    try:
        before_mw = float(rows[-1][2]) * 1e3
        after_mw = float(rows[-1][3]) * 1e3
    except (ValueError, IndexError):
        fail(f"{options.power}: unread total line")
    try:
        figures = json.loads((options.run / "report.json").read_text())["figures"]
        run_mw = float(figures["power_mw"])
        run_ns = float(figures["workload_ns"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{options.run}: no report figures ({error})")
    if abs(before_mw - run_mw) > 0.001:
        fail(f"the timer's power before the swaps is {before_mw:.4f} mW, sign-off's {run_mw:.4f} mW")

    buffers = {label: [0, 0.0] for label, _ in BUFFER_KINDS}
    try:
        with open(options.run / "power" / "instances.tsv", encoding="utf-8") as handle:
            reader = csv.reader(handle, delimiter="\t")
            next(reader, None)
            for row in reader:
                if len(row) != 6:
                    fail(f"{options.run}/power/instances.tsv: a row without its six fields")
                if not row[1].startswith(("BUF", "HB")) or row[0].startswith("clkbuf"):
                    continue
                for label, pattern in BUFFER_KINDS:
                    if re.match(pattern, row[0]):
                        buffers[label][0] += 1
                        buffers[label][1] += float(row[5]) * 1e3
                        break
    except OSError as error:
        fail(f"cannot read {options.run}/power/instances.tsv: {error}")

    saving = before_mw - after_mw
    lines = [f"# Power recovery estimate on {options.run} (r15/power/recovery.tcl, summed by r15/power/recovery.py)",
             f"# {swap_lines[0][2:]}",
             "# each kept swap: one size step down on the setup slack at SS above the floor, the wires as routed;",
             "# power by the same timer at TT with the run's activity and extraction (sign-off's inputs)",
             f"{'swaps':>6s}  from -> to"]
    for (old, new), count in sorted(by_pair.items(), key=lambda item: -item[1]):
        lines.append(f"{count:6d}  {old} -> {new}")
    lines += [f"power of the run by the timer: {before_mw:.4f} mW before (sign-off's {run_mw:.4f}), "
              f"{after_mw:.4f} mW after the swaps",
              f"forecast saving of a recovery stage: {saving:.4f} mW, {saving * run_ns / 1e3:.3f} nJ over the run "
              f"(downsizing alone; buffer removal not estimated)",
              "",
              "# the base's buffers (not the clock tree) by name: what a stage that removes buffers works on",
              f"{'kind':40s} {'cells':>6s} {'mW':>8s} {'nJ':>7s}"]
    for label, _ in BUFFER_KINDS:
        count, power = buffers[label]
        lines.append(f"{label:40s} {count:6d} {power:8.4f} {power * run_ns / 1e3:7.3f}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text(text)


if __name__ == "__main__":
    main()
