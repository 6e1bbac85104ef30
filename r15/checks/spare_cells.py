#!/usr/bin/env python3
"""Spare cells of the release 1.5 level, with or without the island's clock gate, on either kit.

Release 1.4's spare check (r14/checks/spare_cells.py, which reads release 1.3's plan with
or without an island clock gate) names the island gate's enable and test enable pins
after IHP's gate (sg13g2_slgcp_1: GATE and SCE). The release 1.5 level is an ASAP7 base
whose plan may list ASAP7's gate (ICGx1_ASAP7_75t_L: enable ENA, test enable SE; its
clock CLK and output GCLK are checks/kit_cells.py's, as on IHP). This script runs release
1.4's check unchanged but for those two pin names, which it takes from the kit given
(GATE_PINS below), so that one check serves the plan that the level is given: release
1.3's ASAP7 plan (flow/asap7_r13/spares.plan, no gate) or a gated one. Everything else,
the arguments, the report and the exit codes, is release 1.4's:

    r15/checks/spare_cells.py --kit asap7 --plan flow/asap7_lp/spares.plan \\
        --record build/asap7_lp/place/spares.txt --def build/asap7_lp/recover/dsp_core.def \\
        --dont-touch DUMP --lef TECH.lef --lef CELLS.lef [--lef ...]

Exits 0 with a summary table, 1 with the failing items named, 2 on an input that cannot
be read or judged (or a kit without a gate's pin names here).
"""
import os
import sys

# release 1.4's check, read as a module (r14/checks/spare_cells.py)
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "r14", "checks"))

import spare_cells as release14  # noqa: E402

# the island gate's enable and test enable pins, by kit: the kit's clock gate with a test
# enable (r14/flow/spares.tcl and flow/asap7_lp/setup.tcl name the same cells and pins)
GATE_PINS = {
    "ihp": {"enable": "GATE", "test": "SCE"},
    "asap7": {"enable": "ENA", "test": "SE"},
}


def kit_of(arguments):
    """The value of --kit (as --kit NAME or --kit=NAME), or None."""
    for index, word in enumerate(arguments):
        if word == "--kit" and index + 1 < len(arguments):
            return arguments[index + 1]
        if word.startswith("--kit="):
            return word[len("--kit="):]
    return None


def main(arguments):
    kit = kit_of(arguments)
    if kit is not None and kit not in GATE_PINS:
        print(f"spare_cells: FAIL, cannot judge: no island gate pins for the kit {kit}")
        return 2
    if kit is not None:
        # the module reads these two names when it judges an island's gate
        release14.GATE_ENABLE_PIN = GATE_PINS[kit]["enable"]
        release14.GATE_TEST_PIN = GATE_PINS[kit]["test"]
    # a missing --kit is refused by release 1.4's own argument parser
    return release14.main(arguments)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
