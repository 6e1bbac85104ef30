#!/usr/bin/env python3
"""The large shares of an ASAP7 level's power that a means could take (release 1.5, section 1),
each with its size in mW and nJ over the whole workload run, so that the plan can choose.
It reads the same inputs as r14/power/tables.py --kit asap7 (whose netlist reader and clock
network it uses) and adds what the tables do not split:

  clock tree     the clk tree before the gates and the buffers behind them, by master (count,
                 mW), from the whole run; the tree before the gates in the frozen window, and
                 the part of it whose every sink is a clock gate closed in that window
  frozen clock   the flip-flops whose clock runs in a frozen cycle (the frozen window's run: a
                 free clock, or a gate open in at least 1% of the window's clk rises), by unit:
                 their clock pins' power in that window, and that power over the whole run's
                 frozen cycles (the windows' count of stalled-empty cycles in the workload run
                 times the clk period)
  hold buffers   cells named hold* (the flow's hold repair), by the endpoint that their output
                 reaches through buffers and logic: a scan input (SI), a data input (D) by the
                 register's unit, or a port
  repair buffers cells named rebuffer*
  fixed shares   the pass-through unit (its flip-flops, buffers and hold buffers), the spare
                 flip-flops, and the leakage of the whole run (sign-off's figure)

    python3 r15/power/lines.py --netlist NETLIST --lib LIB ... --windows windows.json
        --whole RUN SPLIT --frozen RUN SPLIT --out FILE

Exits 1 on an input that it cannot read (the readers of tables.py stop on a truncated table
or a count of instances other than the netlist's) or on a window file without the workload's
stalled-empty cycles.
"""
import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "r14" / "power"))
import tables  # noqa: E402  (release 1.4's readers, with the ASAP7 kit)


def fail(message):
    print(f"lines.py: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", required=True, nargs="+")
    parser.add_argument("--windows", required=True, type=Path)
    parser.add_argument("--whole", required=True, nargs=2, metavar=("RUN_DIR", "SPLIT_TSV"))
    parser.add_argument("--frozen", required=True, nargs=2, metavar=("RUN_DIR", "SPLIT_TSV"))
    parser.add_argument("--out", required=True, type=Path)
    options = parser.parse_args()

    tables.KIT = "asap7"
    directions = tables.read_directions(options.lib)
    instances, outputs = tables.read_netlist(options.netlist)
    design = tables.Design(instances, outputs, directions)
    try:
        windows = json.loads(options.windows.read_text())
        period = float(windows["period_ns"])
        frozen_cycles = int(windows["workload"]["classes"]["stalled_empty"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{options.windows}: no period or stalled-empty cycles ({error})")

    whole_dir, whole_split = Path(options.whole[0]), options.whole[1]
    frozen_dir, frozen_split = Path(options.frozen[0]), options.frozen[1]
    power = tables.read_power(whole_dir / "power" / "instances.tsv", instances)
    report = tables.read_report(whole_dir / "report.json")
    run_ns = report["workload_ns"]
    frozen_power = tables.read_power(frozen_dir / "power" / "instances.tsv", instances)
    frozen_clock, _, _ = tables.read_split(frozen_split, frozen_power)
    frozen_activity = tables.read_activity(frozen_dir / "activity" / "activity.tcl")
    tables.read_split(whole_split, power)

    def nj(milliwatts, nanoseconds=run_ns):
        return milliwatts * nanoseconds / 1e3

    lines = [f"# Large shares of the power of {options.netlist}, written by r15/power/lines.py from the whole run "
             f"{whole_dir} ({report['power_mw']:.4f} mW, {run_ns:.3f} ns) and the frozen window's run {frozen_dir}",
             f"{'line':64s} {'cells':>6s} {'mW':>8s} {'nJ':>7s}"]

    def row(label, count, milliwatts, nanojoules=None):
        nanojoules = nj(milliwatts) if nanojoules is None else nanojoules
        lines.append(f"{label:64s} {count:6d} {milliwatts:8.4f} {nanojoules:7.3f}")

    # the clock tree by part and master
    parts = {}
    for name, (port, part) in design.clock_cells.items():
        key = (port, part, instances[name][0])
        entry = parts.setdefault(key, [0, 0.0])
        entry[0] += 1
        entry[1] += power[name][3] * 1e3
    lines.append("## clock network (whole run)")
    for (port, part, master), (count, milliwatts) in sorted(parts.items(), key=lambda item: -item[1][1]):
        where = "before the gates" if part == "trunk" else "behind the gates"
        row(f"{port} tree {where}: {master}", count, milliwatts)
    gates_mw = sum(power[name][3] for name in design.gates) * 1e3
    row("clock gates", len(design.gates), gates_mw)

    # flip-flops clocked in a frozen cycle, by unit
    lines.append(f"## flip-flops whose clock runs in the frozen window ({frozen_dir}), and that over the whole run's "
                 f"{frozen_cycles} frozen cycles ({frozen_cycles * period:.1f} ns)")
    by_unit = {}
    for flop, root in design.roots.items():
        if root in ("clk", "cfg_clk"):
            share = 1.0
        else:
            key = f"{root}.GCLK"
            if key not in frozen_activity:
                fail(f"{frozen_dir}: no activity of {key}")
            share = frozen_activity[key][0] / frozen_activity[design.gates[root]][0]
        if share < 0.01:
            continue
        unit = design.unit_of_named(flop)
        label = f"{unit}, {'free clock ' + root if root in ('clk', 'cfg_clk') else 'gated'}"
        entry = by_unit.setdefault(label, [0, 0.0])
        entry[0] += 1
        entry[1] += frozen_clock[flop] * 1e3
    frozen_ns = frozen_cycles * period
    total_count = 0
    total_mw = 0.0
    for label, (count, milliwatts) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        row(f"clock pins clocked in a freeze: {label}", count, milliwatts, nj(milliwatts, frozen_ns))
        total_count += count
        total_mw += milliwatts
    row("clock pins clocked in a freeze: all (mW in the window, nJ over the frozen cycles)", total_count, total_mw,
        nj(total_mw, frozen_ns))

    # trunk buffers whose every sink is a clock gate closed in the frozen window: what a gate
    # above them, open only out of a freeze, could stop in the frozen cycles (its own cost aside)
    def frozen_share(gate):
        key = f"{gate}.GCLK"
        if key not in frozen_activity:
            fail(f"{frozen_dir}: no activity of {key}")
        return frozen_activity[key][0] / frozen_activity[design.gates[gate]][0]

    stoppable = {}

    def all_closed(buffer):
        if buffer in stoppable:
            return stoppable[buffer]
        result = True
        for net in design.output_nets(buffer):
            for load, pin in design.loads.get(net, []):
                if load in design.clock_cells and design.clock_cells[load][1] == "trunk":
                    result = all_closed(load) and result
                elif tables.is_gate(instances[load][0]) and pin == "CLK":
                    result = result and frozen_share(load) < 0.01
                else:
                    result = False
        stoppable[buffer] = result
        return result

    trunk = [name for name, (port, part) in design.clock_cells.items() if port == "clk" and part == "trunk"]
    for name in trunk:
        all_closed(name)
    quiet = [name for name in trunk if stoppable[name]]
    quiet_mw = sum(frozen_power[name][3] for name in quiet) * 1e3
    trunk_mw = sum(frozen_power[name][3] for name in trunk) * 1e3
    row(f"clk tree before the gates in the frozen window (nJ over the frozen cycles)", len(trunk), trunk_mw,
        nj(trunk_mw, frozen_ns))
    row(f"  of which buffers that feed only gates closed in the frozen window", len(quiet), quiet_mw,
        nj(quiet_mw, frozen_ns))

    # hold buffers by endpoint, and repair buffers
    lines.append("## hold and repair buffers (whole run), by the endpoint that the output reaches")
    hold = {}
    for name in instances:
        if not name.startswith("hold"):
            continue
        ends = set()
        stack = [name]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for net in design.output_nets(current):
                if net in outputs:
                    ends.add(f"port ({tables.port_unit(net)})")
                for load, pin in design.loads.get(net, []):
                    cell = instances[load][0]
                    if tables.is_flop(cell):
                        ends.add("scan input" if pin in ("SI", "SE") else f"D ({tables.logic_unit(load)})")
                    elif tables.is_gate(cell):
                        ends.add("clock gate enable")
                    elif design.is_combinational(load):
                        stack.append(load)
        label = " and ".join(sorted(ends)) if len(ends) <= 2 else "several endpoints"
        entry = hold.setdefault(label or "no endpoint", [0, 0.0])
        entry[0] += 1
        entry[1] += power[name][3] * 1e3
    hold_count = hold_mw = 0
    for label, (count, milliwatts) in sorted(hold.items(), key=lambda item: -item[1][1]):
        if milliwatts >= 0.001:
            row(f"hold buffers to {label}", count, milliwatts)
        hold_count += count
        hold_mw += milliwatts
    row("hold buffers: all", hold_count, hold_mw)
    repair = [name for name in instances if name.startswith("rebuffer")]
    row("repair buffers (rebuffer*)", len(repair), sum(power[name][3] for name in repair) * 1e3)

    # fixed shares
    lines.append("## fixed shares (whole run)")
    passthrough = [name for name in instances if name.startswith("u_pass.")]
    pass_mw = sum(power[name][3] for name in passthrough) * 1e3
    pass_logic = sum(power[name][3] * design.shares[name].get("pass-through", 0.0)
                     for name in instances if design.is_combinational(name)) * 1e3
    row("pass-through flip-flops (u_pass.*)", len(passthrough), pass_mw)
    row("logic and buffers whose endpoints are the pass-through's (hold buffers among them)",
        sum(1 for name in instances if design.is_combinational(name) and "pass-through" in design.shares[name]),
        pass_logic)
    spares = [name for name in instances if name.startswith("spare_") and tables.is_flop(instances[name][0])]
    row("spare flip-flops", len(spares), sum(power[name][3] for name in spares) * 1e3)
    row("leakage of every cell (sign-off's figure)", len(instances), report["leakage_power_mw"])
    text = "\n".join(lines) + "\n"
    print(text, end="")
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text(text)


if __name__ == "__main__":
    main()
