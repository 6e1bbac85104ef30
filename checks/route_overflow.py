#!/usr/bin/env python3
"""Compares a layout's global-route overflow with the bound that the project stated for it.

The figure is the router's own count at the end of the global-route stage: the last
GRT-9010 line of the stage's log, 'N gcell edges exceed the adjusted capacity by M
tracks', which is how the run records give overflow (run record *Global-route
overflow*). A level passes when both N and M are at most its bound, the best figures
that the project stated for the level before (run records closure-3, r14-1 and grade-2;
issue 39). A log without a GRT-9010 line cannot be read: a route that ends with no
overflow at all is not recognised by this check and fails it (exit 2).

    python3 checks/route_overflow.py build/ihp/route_global/stage.log --edges 128 --tracks 139

Exit 0 when the figure is within the bound, 1 when it is over, and 2 when the log is
missing or holds no global route that can be read.
"""

import argparse
import re
import sys

OVERFLOW = re.compile(
    r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")


def last_overflow(log_path):
    """(edges, tracks) of the last global route in the log."""
    with open(log_path, encoding="utf-8", errors="replace") as handle:
        lines = handle.read().splitlines()
    figure = None
    for line in lines:
        match = OVERFLOW.search(line)
        if match:
            figure = (int(match.group(1)), int(match.group(2)))
    if figure is None:
        raise ValueError(f"{log_path}: no global-route overflow line (GRT-9010)")
    return figure


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", help="the global-route stage's log")
    parser.add_argument("--edges", type=int, required=True, help="bound on the gcell edges over capacity")
    parser.add_argument("--tracks", type=int, required=True, help="bound on the tracks by which they are over")
    parser.add_argument("--level", default="", help="the level's name, for the message")
    args = parser.parse_args()
    name = args.level or args.log
    try:
        edges, tracks = last_overflow(args.log)
    except (OSError, ValueError) as error:
        print(f"route overflow: {name}: cannot read the figure: {error}")
        return 2
    verdict = "PASS" if edges <= args.edges and tracks <= args.tracks else "FAIL"
    print(f"route overflow: {name}: {edges} gcell edges over by {tracks} tracks, "
          f"bound {args.edges} by {args.tracks}: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
