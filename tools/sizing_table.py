#!/usr/bin/env python3
"""Print the logic cells of the NREGS trials against the planned sizes."""

import os
import re
import sys

PLANNED = {"asap7": 46000, "ihp": 34000}


def read_counts(path):
    counts = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) >= 2:
                counts[words[0]] = words[1:]
    return counts


def main():
    trials_dir = sys.argv[1]
    rows = []
    for name in sorted(os.listdir(trials_dir)):
        found = re.fullmatch(r"nregs_(\d+)", name)
        if not found:
            continue
        value = int(found.group(1))
        row = {"nregs": value}
        for kit in PLANNED:
            path = os.path.join(trials_dir, name, kit, "counts.txt")
            if not os.path.isfile(path):
                sys.exit(f"sizing_table: {path} is missing")
            counts = read_counts(path)
            row[kit] = int(counts["logic_cells"][0])
            row[kit + "_all"] = int(counts["all_cells"][0])
            row[kit + "_area"] = float(counts["area_um2"][0])
            row[kit + "_error"] = row[kit] / PLANNED[kit] - 1.0
        row["worst"] = max(abs(row["asap7_error"]), abs(row["ihp_error"]))
        rows.append(row)
    if not rows:
        sys.exit(f"sizing_table: no trials in {trials_dir}")

    rows.sort(key=lambda row: row["nregs"])
    print("| NREGS | ASAP7 logic cells | all | area um2 | error | IHP logic cells | all | area um2 | error | larger error |")
    print("|---|---|---|---|---|---|---|---|---|---|")
    for row in rows:
        print(
            f"| {row['nregs']} "
            f"| {row['asap7']} | {row['asap7_all']} | {row['asap7_area']:.1f} | {row['asap7_error']:+.1%} "
            f"| {row['ihp']} | {row['ihp_all']} | {row['ihp_area']:.1f} | {row['ihp_error']:+.1%} "
            f"| {row['worst']:.1%} |"
        )
    best = min(rows, key=lambda row: (row["worst"], row["nregs"]))
    print(f"nearest NREGS {best['nregs']}, larger error {best['worst']:.1%}")


if __name__ == "__main__":
    main()
