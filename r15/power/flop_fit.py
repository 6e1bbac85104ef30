#!/usr/bin/env python3
"""Least-squares fit of the ASAP7 flip-flops' power on their pins' toggle rates, and of the
clock gates' power on their open share, from one sign-off power run (release 1.5, section 1:
the prices that r14/function/forecast.py and r15/power/island_gate.py use on ASAP7).

Inputs, from one `signoff run CONFIG --only power --out RUN`:
  RUN/power/instances.tsv    sign-off's power of each instance (W: internal, switching,
                             leakage, total)
  RUN/activity/activity.tcl  the toggle rate (per second) and duty of every pin in the run

The flip-flop fit, over every flip-flop of the run (cells whose name starts with SDF, DFF or
ASYNC_DFF: the kit's scan and plain flip-flops), and over each master alone:

    total_uW = k0 + k_clk * CLK + k_d * D + k_q * Q        (CLK, D, Q in M toggles/s)

Q is the flip-flop's one data output (QN on the kit's SDFH and DFFHQN cells). k0 takes the
leakage and what does not move with the toggles. The fit is made twice, with and without
k0, and printed with its coefficient of determination and its largest and rms residuals;
the priced fit is the one with k0 over all flip-flops (its prices per toggle are those
that a change of toggles moves). The scan input SI and scan enable SE are not regressors:
in the functional run SE is 0 throughout, and SI follows the chain's previous Q; their
residual is in the printed misfit.

The clock-gate fit, over every clock gate (cells ICG*) and each master alone:

    total_uW = g0 + g_open * open_share                    (open_share = GCLK / CLK rises)

g0 is a gate that never opens (its clock pin and its latch toggling every cycle), g_open
what a gate's opening adds (its output net and the sinks' clock net, which sign-off books
to the gate as switching power).

Writes --out (JSON: the priced constants and every fit) and --text (the table), and prints
the table. Exits 1 on an unreadable or truncated input: a table row without its six fields,
a flip-flop or gate without the activity of a pin it needs, fewer flip-flops or gates than
--min-flops / --min-gates, or a fit whose coefficient of determination is under --min-r2.

    python3 r15/power/flop_fit.py --run build/r15/power/r13_whole --out FIT.json --text FIT.txt
"""
import argparse
import csv
import json
import re
import sys
from pathlib import Path

import numpy

FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"flop_fit.py: FAIL {message}")
    sys.exit(1)


def read_instances(path):
    """{instance: (cell, total W)} of the flip-flops and clock gates of sign-off's table."""
    wanted = {}
    rows = 0
    try:
        with open(path, encoding="utf-8") as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader, None)
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"{path}: not sign-off's power table (header {header})")
            for number, row in enumerate(reader, start=2):
                rows += 1
                if len(row) != 6:
                    fail(f"{path}: line {number} has {len(row)} fields, not 6")
                cell = row[1]
                if FLOP.match(cell) or GATE.match(cell):
                    try:
                        wanted[row[0].replace("\\", "")] = (cell, float(row[5]))
                    except ValueError:
                        fail(f"{path}: line {number}: total '{row[5]}' is not a number")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if rows == 0:
        fail(f"{path}: no rows")
    return wanted


def read_activity(path, instances):
    """{pin: (toggles per second, duty)} of every pin of the given instances."""
    rates = {}
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if not line.startswith("set "):
                continue
            found = ACTIVITY.match(line.rstrip("\n"))
            if not found:
                fail(f"{path}: unreadable line '{line.strip()[:80]}'")
            name = found.group(1).replace("\\", "")
            instance, _, pin = name.rpartition(".")
            if instance in instances:
                try:
                    rates[name] = (float(found.group(2)), float(found.group(3)))
                except ValueError:
                    fail(f"{path}: unreadable figures in '{line.strip()[:80]}'")
    return rates


def rate(rates, instance, pins):
    """The toggle rate in M/s of the first of pins that the instance has in the activity."""
    for pin in pins:
        key = f"{instance}.{pin}"
        if key in rates:
            return rates[key][0] / 1e6
    fail(f"no activity of {instance}.{'/'.join(pins)}")


def fit(columns, target, intercept):
    """Least squares of target (uW) on the columns; coefficients, R^2, rms and worst residual."""
    matrix = numpy.column_stack(([numpy.ones(len(target))] if intercept else []) + columns)
    coefficients, _, rank, _ = numpy.linalg.lstsq(matrix, target, rcond=None)
    if rank < matrix.shape[1]:
        fail(f"the fit's matrix has rank {rank} of {matrix.shape[1]}: the toggles do not tell the terms apart")
    predicted = matrix @ coefficients
    residual = target - predicted
    total = float(((target - target.mean()) ** 2).sum())
    r2 = 1.0 - float((residual ** 2).sum()) / total if total > 0 else 0.0
    if not intercept:
        coefficients = numpy.concatenate(([0.0], coefficients))
    return {"coefficients": [float(value) for value in coefficients], "r2": r2,
            "rms_uw": float(numpy.sqrt((residual ** 2).mean())), "worst_uw": float(numpy.abs(residual).max()),
            "count": int(len(target)), "sum_uw": float(target.sum()), "fitted_sum_uw": float(predicted.sum())}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", required=True, type=Path, help="a sign-off power run's --out folder")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--text", type=Path)
    parser.add_argument("--min-flops", type=int, default=1000)
    parser.add_argument("--min-gates", type=int, default=20)
    parser.add_argument("--min-r2", type=float, default=0.9)
    options = parser.parse_args()

    instances = read_instances(options.run / "power" / "instances.tsv")
    rates = read_activity(options.run / "activity" / "activity.tcl", instances)
    try:
        report = json.loads((options.run / "report.json").read_text())["figures"]
        run_ns = float(report["workload_ns"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{options.run}: no report figures ({error})")

    flops = sorted(name for name, (cell, _) in instances.items() if FLOP.match(cell))
    gates = sorted(name for name, (cell, _) in instances.items() if GATE.match(cell))
    if len(flops) < options.min_flops:
        fail(f"{len(flops)} flip-flops, fewer than {options.min_flops}")
    if len(gates) < options.min_gates:
        fail(f"{len(gates)} clock gates, fewer than {options.min_gates}")

    # flip-flops: CLK, D and Q toggles in M/s against total power in uW
    data = {name: (rate(rates, name, ("CLK",)), rate(rates, name, ("D",)), rate(rates, name, ("QN", "Q")),
                   instances[name][1] * 1e6) for name in flops}
    results = {"run": str(options.run), "run_ns": run_ns, "flops": {}, "gates": {}}
    lines = [f"# Fit of flip-flop and clock-gate power on toggles, from sign-off's power by instance and "
             f"activity of {options.run}",
             f"# (r15/power/flop_fit.py); run {run_ns:.3f} ns. Flip-flops: total uW = k0 + k_clk CLK + k_d D "
             f"+ k_q Q, toggles in M/s.",
             f"{'group':28s} {'flops':>6s} {'k0 uW':>9s} {'k_clk':>10s} {'k_d':>10s} {'k_q':>10s} "
             f"{'R2':>6s} {'rms uW':>8s} {'worst uW':>9s}  (k in uW per M toggles/s)"]
    groups = {"all flip-flops": flops}
    for master in sorted({instances[name][0] for name in flops}):
        members = [name for name in flops if instances[name][0] == master]
        if len(members) >= 10:
            groups[master] = members
    for label, members in groups.items():
        columns = [numpy.array([data[name][index] for name in members]) for index in range(3)]
        target = numpy.array([data[name][3] for name in members])
        for intercept in (True, False):
            result = fit(columns, target, intercept)
            key = label if intercept else f"{label}, no k0"
            results["flops"][key] = result
            k0, clock, d, q = result["coefficients"]
            lines.append(f"{key:28s} {result['count']:6d} {k0:9.5f} {clock:10.7f} {d:10.7f} {q:10.7f} "
                         f"{result['r2']:6.4f} {result['rms_uw']:8.4f} {result['worst_uw']:9.4f}")
    priced = results["flops"]["all flip-flops"]
    if priced["r2"] < options.min_r2:
        fail(f"the flip-flop fit's R2 is {priced['r2']:.4f}, under {options.min_r2}")

    # clock gates: total uW against the open share (GCLK rises over CLK rises)
    lines.append("")
    lines.append("# Clock gates: total uW = g0 + g_open x open share (GCLK toggles over CLK toggles).")
    lines.append(f"{'group':28s} {'gates':>6s} {'g0 uW':>9s} {'g_open uW':>10s} {'R2':>6s} {'rms uW':>8s} "
                 f"{'mean open':>9s} {'mean uW':>8s}")
    shares = {}
    for name in gates:
        clock = rate(rates, name, ("CLK",))
        if clock <= 0:
            fail(f"{name}: its clock pin does not toggle")
        shares[name] = rate(rates, name, ("GCLK",)) / clock
    gate_groups = {"all clock gates": gates}
    for master in sorted({instances[name][0] for name in gates}):
        members = [name for name in gates if instances[name][0] == master]
        gate_groups[master] = members
    for label, members in gate_groups.items():
        target = numpy.array([instances[name][1] * 1e6 for name in members])
        column = numpy.array([shares[name] for name in members])
        mean_open = float(column.mean())
        if len(members) >= 3 and column.max() - column.min() > 0.05:
            result = fit([column], target, True)
            g0, g_open = result["coefficients"]
            lines.append(f"{label:28s} {len(members):6d} {g0:9.4f} {g_open:10.4f} {result['r2']:6.4f} "
                         f"{result['rms_uw']:8.4f} {mean_open:9.4f} {target.mean():8.4f}")
        else:
            result = {"coefficients": None, "count": len(members)}
            lines.append(f"{label:28s} {len(members):6d} {'(too few or one open share: no fit)':>36s} "
                         f"{mean_open:9.4f} {target.mean():8.4f}")
        result.update({"mean_open": mean_open, "mean_uw": float(target.mean()),
                       "closed_uw": [float(value) for value, share in zip(target, column) if share < 0.01]})
        results["gates"][label] = result
    gate_fit = results["gates"]["all clock gates"]
    if gate_fit["coefficients"] is None:
        fail("no fit over the clock gates")

    results["priced"] = {"clock_uw_per_m": priced["coefficients"][1], "d_uw_per_m": priced["coefficients"][2],
                         "q_uw_per_m": priced["coefficients"][3], "gate_closed_uw": gate_fit["coefficients"][0],
                         "gate_open_uw": gate_fit["coefficients"][1],
                         "from": f"{options.run}: all {priced['count']} flip-flops (with k0) and all "
                                 f"{gate_fit['count']} clock gates"}
    text = "\n".join(lines) + "\n"
    print(text, end="")
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text(json.dumps(results, indent=2) + "\n")
    if options.text:
        options.text.write_text(text)
    print(f"flop_fit.py: priced k_clk {priced['coefficients'][1]:.7f}, k_d {priced['coefficients'][2]:.7f}, "
          f"k_q {priced['coefficients'][3]:.7f} uW per M toggles/s; gate g0 {gate_fit['coefficients'][0]:.4f} uW, "
          f"g_open {gate_fit['coefficients'][1]:.4f} uW; wrote {options.out}")


if __name__ == "__main__":
    main()
