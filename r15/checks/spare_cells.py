#!/usr/bin/env python3
"""Spare cells of the release 1.5 level, with or without the island's clock gate, on either kit.

Release 1.4's spare check (r14/checks/spare_cells.py, which reads release 1.3's plan with
or without an island clock gate) names the island gate's enable and test enable pins
after IHP's gate (sg13g2_slgcp_1: GATE and SCE). The release 1.5 level is an ASAP7 base
whose plan may list ASAP7's gate (ICGx1_ASAP7_75t_L: enable ENA, test enable SE; its
clock CLK and output GCLK are checks/kit_cells.py's, as on IHP). This script runs release
1.4's check unchanged but for those two pin names, which it takes from the kit given
(GATE_PINS below), so that one check serves the plan that the level is given: release
1.3's ASAP7 plan (flow/asap7_r13/spares.plan, no gate) or a gated one.

The second change is the gate's enable where the plan names a gate_enable net (rst, the
core's retimed reset). Release 1.4's check traces the enable back through buffers and
inverters to the first other cell and wants that net to be the plan's, with an even count
of inversions. On IHP the reset register has a Q output, and the net rst is that output.
ASAP7's scan flop has QN alone: the flow names rst the output of an inverter behind the
register's QN (r15/flow/reset_net.tcl), so the trace passes through that inverter to QN,
and every gate failed (run on trial t3, build/asap7_lp_t3: 'traced to net _05408_
(rst$_DFF_P_ QN), 3 inversions; planned the net rst'). Here the enable passes where its
trace and the plan net's own trace end on the same net with the same parity of
inversions: the enable is then rst, through buffers and inverters. A trace that ends on
the plan's net itself with an even count passes as before; an enable on QN itself (the
inverse of rst), on a tie or on any other net fails.

Everything else, the arguments, the report and the exit codes, is release 1.4's:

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


def option_of(arguments, name):
    """The value of an option (as NAME VALUE or NAME=VALUE), or None."""
    for index, word in enumerate(arguments):
        if word == name and index + 1 < len(arguments):
            return arguments[index + 1]
        if word.startswith(name + "="):
            return word[len(name) + 1:]
    return None


def kit_of(arguments):
    return option_of(arguments, "--kit")


# release 1.4's trace from a net back through buffers and inverters
release14_trace_back_net = release14.trace_back_net


def enable_trace(plan_net):
    """A trace for the gate's enable that counts a net as the plan's gate_enable net where
    both trace back to the same net with the same parity of inversions (module text)."""
    def trace(layout, kit, net):
        source, reason, inversions = release14_trace_back_net(layout, kit, net)
        if source is None or source == plan_net:
            return source, reason, inversions
        if plan_net not in layout.nets:
            return source, f"{reason}; the plan's net {plan_net} is not in the DEF", inversions
        plan_source, plan_reason, plan_inversions = release14_trace_back_net(layout, kit, plan_net)
        if plan_source == source and (inversions - plan_inversions) % 2 == 0:
            # the same signal as the plan's net: reported as that net, no net inversion
            return plan_net, (f"{reason}, {inversions} inversions, as {plan_net} is from it "
                              f"with {plan_inversions}"), 0
        return source, reason, inversions
    return trace


def main(arguments):
    kit = kit_of(arguments)
    if kit is not None and kit not in GATE_PINS:
        print(f"spare_cells: FAIL, cannot judge: no island gate pins for the kit {kit}")
        return 2
    if kit is not None:
        # the module reads these two names when it judges an island's gate
        release14.GATE_ENABLE_PIN = GATE_PINS[kit]["enable"]
        release14.GATE_TEST_PIN = GATE_PINS[kit]["test"]
    # the plan's gate_enable net, for the enable's trace (the module traces nothing else
    # with trace_back_net); a plan that cannot be read is left to release 1.4's reader
    plan_path = option_of(arguments, "--plan")
    if plan_path is not None:
        try:
            plan = release14.read_plan(plan_path)
        except (OSError, UnicodeDecodeError, release14.InputError):
            plan = {}
        if "gate_enable" in plan:
            release14.trace_back_net = enable_trace(plan["gate_enable"])
    # a missing --kit is refused by release 1.4's own argument parser
    return release14.main(arguments)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
