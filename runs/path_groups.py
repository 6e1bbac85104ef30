"""Worst setup and hold slack by path group, from the path reports of a sign-off run.

Reads OUT/timing/MODE/CORNER/setup.rpt and hold.rpt of a sign-off output folder (the
worst paths of each path group, as sign-off writes them) and prints one line for each
mode, corner, check and path group: the least slack among that group's paths, in ns.

Usage: python3 runs/path_groups.py OUT [--run NAME]
It fails when the folder holds no path report, or a report has a path without its group
or slack.
"""
import argparse
import pathlib
import re
import sys

GROUP = re.compile(r"^Path Group: (.+)$")
SLACK = re.compile(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)")


def worst_by_group(path):
    # the least slack of each path group in one report; a slack line closes a path
    worst = {}
    group = None
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            match = GROUP.match(line.rstrip("\n"))
            if match:
                group = match.group(1)
                continue
            match = SLACK.match(line)
            if match:
                if group is None:
                    raise ValueError(f"{path}: a slack without its path group")
                slack = float(match.group(1))
                worst[group] = min(slack, worst.get(group, slack))
                group = None
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="sign-off output folder")
    parser.add_argument("--run", default="", help="name of the run, for the first line")
    options = parser.parse_args()

    reports = sorted(pathlib.Path(options.out).glob("timing/*/*/*.rpt"))
    reports = [path for path in reports if path.name in ("setup.rpt", "hold.rpt")]
    if not reports:
        print(f"path groups: no setup.rpt or hold.rpt under {options.out}/timing", file=sys.stderr)
        return 1
    print(f"# worst slack by path group, ns, run {options.run}; written by runs/path_groups.py")
    for path in reports:
        mode = path.parent.parent.name
        corner = path.parent.name
        check = path.stem
        try:
            worst = worst_by_group(path)
        except ValueError as error:
            print(f"path groups: {error}", file=sys.stderr)
            return 1
        if not worst:
            print(f"path groups: no path in {path}", file=sys.stderr)
            return 1
        for group, slack in sorted(worst.items()):
            print(f"{mode} {corner} {check} {group.replace(' ', '_')} {slack:.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
