#!/usr/bin/env python3
"""Compares the static drop of each supply rail of a sign-off run with a bound per rail.

Sign-off's ir check gives the drop of each rail only as the text of its items
('drop/VDD': "0.82 % (at most 3), ..."), and its figure ir_drop_pct is the larger of
the two, so a goal can bound only the worse rail. The release 1.1 ECO must leave each
rail's drop no worse than release 1.0's as the release records it; this check reads
the rails' figures from the run's report.json and compares each with its bound at the
precision at which the bound is written: the figure is rounded (half up) to the
bound's decimals first, so that a bound of 0.575 passes 0.57525 and 0.5754 and fails
0.5755. Sign-off's finer digits are printed beside it.

    python3 checks/drop_per_rail.py build/signoff/dsp_core_asap7_eco1/report.json \
        --bound VDD=0.82 --bound VSS=1.19

Exit 0 when every bounded rail is found and within its bound, 1 when one is over, and
2 when the report, the ir check, a rail or its figure cannot be read.
"""

import argparse
import decimal
import json
import re
import sys

DROP_TEXT = re.compile(r"^\s*([0-9]+(?:\.[0-9]+)?)\s*%")


def rail_drops(report_path):
    """The drop in percent of each rail that the ir check lists."""
    with open(report_path, encoding="utf-8") as handle:
        report = json.load(handle)
    checks = report.get("checks")
    if not isinstance(checks, dict) or "ir" not in checks:
        raise ValueError(f"{report_path}: no ir check in the report")
    ir = checks["ir"]
    if ir.get("status") not in ("pass", "fail"):
        raise ValueError(f"{report_path}: the ir check did not run (status {ir.get('status')})")
    drops = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise ValueError(f"{report_path}: cannot read the drop of {name}: {item.get('text')!r}")
        drops[name[len("drop/"):]] = float(match.group(1))
    return drops


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--bound", action="append", required=True,
                        help="RAIL=PERCENT, the largest drop allowed on the rail")
    options = parser.parse_args(arguments)
    bounds = {}
    for entry in options.bound:
        rail, _, value = entry.partition("=")
        try:
            bounds[rail] = decimal.Decimal(value.strip())
        except decimal.InvalidOperation:
            print(f"drop_per_rail: cannot read the bound {entry!r}", file=sys.stderr)
            return 2
        if not bounds[rail].is_finite():
            print(f"drop_per_rail: cannot read the bound {entry!r}", file=sys.stderr)
            return 2
    try:
        drops = rail_drops(options.report)
    except (OSError, ValueError) as error:
        print(f"drop_per_rail: {error}", file=sys.stderr)
        return 2
    status = 0
    for rail, bound in sorted(bounds.items()):
        if rail not in drops:
            print(f"drop_per_rail: rail {rail} is not in the ir check of {options.report}", file=sys.stderr)
            return 2
        # the figure at the bound's precision: as many decimals as the bound is written with
        step = decimal.Decimal(1).scaleb(bound.as_tuple().exponent)
        rounded = decimal.Decimal(repr(drops[rail])).quantize(step, rounding=decimal.ROUND_HALF_UP)
        verdict = "pass" if rounded <= bound else "FAIL"
        if verdict == "FAIL":
            status = 1
        print(f"drop_per_rail: {rail} {drops[rail]} % (sign-off), {rounded} % at the bound's precision, "
              f"against at most {bound} %: {verdict}")
    print("drop_per_rail: pass" if status == 0 else "drop_per_rail: FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
