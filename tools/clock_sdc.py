#!/usr/bin/env python3
"""Write a stand-in SDC with the clocks alone, until the flow's constraints exist."""

import argparse
import json

# time unit of the kit's Liberty, and the setup uncertainty in ns
KITS = {
    "asap7": {"scale": 1000.0, "uncertainty_ns": 0.030},
    "ihp": {"scale": 1.0, "uncertainty_ns": 0.150},
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, choices=sorted(KITS))
    parser.add_argument("design")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.design) as source:
        design = json.load(source)
    kit = KITS[arguments.kit]
    clocks = design["clocks"]
    if not clocks:
        raise SystemExit(f"clock_sdc: no clocks in {arguments.design}")

    lines = []
    for clock in clocks:
        period = clock["period_ns"] * kit["scale"]
        name = clock["port"]
        lines.append(f"create_clock -name {name} -period {period:g} [get_ports {name}]")

    # the clocks are asynchronous to each other
    groups = " ".join(f"-group {clock['port']}" for clock in clocks)
    lines.append(f"set_clock_groups -asynchronous {groups}")

    uncertainty = kit["uncertainty_ns"] * kit["scale"]
    lines.append(f"set_clock_uncertainty -setup {uncertainty:g} [all_clocks]")
    lines.append("set_timing_derate -late 1.05")

    with open(arguments.output, "w") as target:
        target.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
