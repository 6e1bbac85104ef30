#!/usr/bin/env python3
"""Prints the drop bound of a level, read from its sign-off files, for the own drop check.

Release 1.3's own drop check (r13/signoff.mk, r13/change_signoff.mk) bounded each rail
at 3% on both kits, which is the ASAP7 limit; the IHP limit is 2%. The bound is now read
from the level's own files: the level's configuration (signoff/<level>.toml) or a limits
file, with every file that it includes (include = "..." or a list; $NAME in a path is
taken from the configuration's [vars]), as sign-off reads them:

- the limit: ir_drop_pct under [limits]; where several of the files give it, the
  smallest (a configuration can tighten a bar, never loosen it);
- with --goal, the level's goal on the same figure: the max of the [[goal]] whose
  figure is ir_drop_pct (the block's share of the drop, such as release 1.5's 1.0%);
  where several files give one, the smallest.

The figure is printed alone on standard output with six decimals, since
checks/drop_per_rail.py compares a rail's drop at the precision at which its bound is
written (a bound written 3 would pass 3.4%), and the files it was read from on standard
error:

    python3 r13/checks/drop_limit.py signoff/dsp_core_ihp_r13.toml          # 2.000000
    python3 r13/checks/drop_limit.py --goal signoff/dsp_core_asap7_lp.limits.toml  # 1.000000

Exits 0 with the figure printed, 2 when a file cannot be read or no file gives the figure
(never a default).
"""
import argparse
import os
import re
import sys
import tomllib

FIGURE = "ir_drop_pct"
VARIABLE = re.compile(r"\$([A-Za-z_][A-Za-z0-9_]*)")


class LimitError(Exception):
    pass


def read_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise LimitError(f"cannot read {path}: {error}") from None


def expand(path, variables, where):
    """A path with $NAME taken from the configuration's [vars]."""
    def value(match):
        name = match.group(1)
        if name not in variables:
            raise LimitError(f"{where}: the include {path} names ${name}, which [vars] does not give")
        return str(variables[name])
    return VARIABLE.sub(value, path)


def files_of(path, root):
    """The file and every file that it includes, depth first, each once: [(path, table)]."""
    found = []
    seen = set()
    variables = {}

    def visit(name):
        if name in seen:
            return
        seen.add(name)
        table = read_toml(os.path.join(root, name))
        found.append((name, table))
        variables.update(table.get("vars", {}))
        includes = table.get("include", [])
        if isinstance(includes, str):
            includes = [includes]
        if not isinstance(includes, list) or not all(isinstance(item, str) for item in includes):
            raise LimitError(f"{name}: include is neither a path nor a list of paths")
        for item in includes:
            visit(expand(item, variables, name))

    visit(path)
    return found


def to_number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise LimitError(f"{where}: {FIGURE} is {value!r}, not a number")
    return float(value)


def limit_of(files):
    """The smallest [limits] ir_drop_pct of the files, with the file that gives it."""
    values = []
    for name, table in files:
        limits = table.get("limits", {})
        if FIGURE in limits:
            values.append((to_number(limits[FIGURE], f"{name} [limits]"), name))
    if not values:
        raise LimitError(f"no [limits] {FIGURE} in " + ", ".join(name for name, table in files))
    return min(values)


def goal_of(files):
    """The smallest max of a [[goal]] on ir_drop_pct, with the file that gives it."""
    values = []
    for name, table in files:
        for goal in table.get("goal", []):
            if goal.get("figure") != FIGURE:
                continue
            if "max" not in goal:
                raise LimitError(f"{name}: the goal on {FIGURE} has no max")
            values.append((to_number(goal["max"], f"{name} [[goal]]"), name))
    if not values:
        raise LimitError(f"no [[goal]] on {FIGURE} in " + ", ".join(name for name, table in files))
    return min(values)


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("file", help="the level's configuration or limits file, from the project's root")
    parser.add_argument("--goal", action="store_true", help="the goal on the drop (the share), not the limit")
    parser.add_argument("--root", default=".", help="the project's root, which include paths count from")
    options = parser.parse_args(arguments)
    try:
        files = files_of(options.file, options.root)
        value, source = goal_of(files) if options.goal else limit_of(files)
    except LimitError as error:
        print(f"drop_limit: {error}", file=sys.stderr)
        return 2
    kind = "goal max" if options.goal else "[limits]"
    print(f"drop_limit: {options.file}: {FIGURE} {kind} {value:g} from {source} "
          f"(read {', '.join(name for name, table in files)})", file=sys.stderr)
    print(f"{value:.6f}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
