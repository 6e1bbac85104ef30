#!/usr/bin/env python3
"""Write the equivalence job of a synthesized netlist against the RTL."""

import argparse
import os
import re
import sys

# findings of the reference that need golden_x: dont_care
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def netlist_without_port(text, port):
    """Make an output port of the top an inner wire."""
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit("eqcheck_job: no module header in the netlist")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        raise SystemExit(f"eqcheck_job: the netlist has no port {port}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    if not declaration.search(text):
        raise SystemExit(f"eqcheck_job: no output declaration of {port}")
    return declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text, count=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth-dir", required=True)
    parser.add_argument("--libs", required=True, help="Liberty files, blank-separated")
    parser.add_argument("--clocks", default="clk cfg_clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-output", default="scan_out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall-seconds", type=int, default=3600)
    arguments = parser.parse_args()

    # inputs lie one folder below the synthesis folder, where eqcheck runs
    job_dir = os.path.join(arguments.synth_dir, "eqcheck")
    reference = os.path.join(job_dir, "ref.v")
    findings = os.path.join(job_dir, "ref.findings")
    for needed in (reference, reference + ".boxes", findings):
        if not os.path.isfile(needed):
            sys.exit(f"eqcheck_job: {needed} is missing")

    # the netlist without the scan outputs, as the reference
    with open(os.path.join(arguments.synth_dir, "dsp_core.v")) as source:
        netlist = source.read()
    with open(os.path.join(job_dir, "net.v"), "w") as target:
        target.write(netlist_without_port(netlist, arguments.scan_output))

    # an x in the reference lets the netlist take either value
    kinds = set()
    with open(findings) as source:
        for line in source:
            if line.strip():
                kinds.add(line.split()[0])
    golden_x = "dont_care" if kinds & LOOSE_FINDINGS else "free"

    stages = os.path.join(arguments.synth_dir, "stages")
    if not os.path.isdir(stages):
        sys.exit(f"eqcheck_job: {stages} is missing")

    libraries = ", ".join(f"'{path}'" for path in arguments.libs.split())
    clocks = ", ".join(f"'{name}'" for name in arguments.clocks.split())
    lines = [
        "input_paths:",
        "  - ['eqcheck/ref.v', 'eqcheck/ref.v.boxes']",
        "  - ['eqcheck/net.v', 'eqcheck/ref.v.boxes']",
        "verilog_design1_top: 'dsp_core'",
        "verilog_design2_top: 'dsp_core'",
        f"liberty_files: [{libraries}]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        "control_rule: off",
        f"constants: {{{arguments.scan_enable}: 0}}",
        "hints: ['stages']",
        "report_json: 'eqcheck/report.json'",
        "log_file: 'eqcheck/eqcheck.log'",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall_seconds}",
    ]
    with open(os.path.join(job_dir, "job.yaml"), "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"eqcheck_job: {job_dir}/job.yaml, golden_x {golden_x}")


if __name__ == "__main__":
    main()
