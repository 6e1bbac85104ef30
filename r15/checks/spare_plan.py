#!/usr/bin/env python3
"""The release 1.5 level's spare plan is release 1.3's ASAP7 plan, with or without the island gate.

Issue 25 (section 3) builds the level's spare islands by release 1.3's ASAP7 plan
(flow/asap7_r13/spares.plan: 24 islands of 27 cells, 648 cells, two scan flops an
island, every register within 20 um of a whole island), and the design review (DR-24)
lets the level add release 1.4's island clock gate where the power table pays for it.
The spare check (r15/checks/spare_cells.py) judges the layout against the plan that it is
given; this check judges that plan against release 1.3's, so that a plan with a longer
reach, a sparser grid or a smaller mix cannot pass as the release's. It reads both plans
and asks:

- the same pitch, reach, island_rows and tie_fanout, and the same origin; with the
  island gate the island may be wider, and its origin may then move west by half the
  added width, so that each island keeps its middle (release 1.4's IHP plan kept the
  origin, release 1.5's gated ASAP7 plan keeps the middle: either passes);
- the same mix of the roles gate, flop, tie, tiehi and diode (role, master and count);
- any other role only the island gate's three (clockgate, gatelo, gatehi), and then one
  of each, with or without a gate_enable net; island_width may then grow (the gate's
  cells take room), and must stay as it is without the gate.

    spare_plan.py --base flow/asap7_r13/spares.plan --plan flow/asap7_lp/spares.plan

Prints the plan's form (ungated, or gated with its enable) and the differences; exits 0
when the plan is the base's, 1 with the differences listed, 2 when a plan cannot be read.
"""
import argparse
import os
import sys
from collections import Counter

# release 1.4's plan reader (r14/checks/spare_cells.py), which knows the gate's roles
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "r14", "checks"))

from spare_cells import GATE_ROLES, InputError, read_plan  # noqa: E402

# the keys that must be equal, and the roles of release 1.3's mix
SAME_KEYS = ("pitch", "reach", "island_rows", "tie_fanout")
# a length in um, to the kit's grid
EPSILON = 0.0005
BASE_ROLES = ("gate", "flop", "tie", "tiehi", "diode")


def mix_of(plan, roles):
    return Counter({key: count for key, count in plan["mix"].items() if key[0] in roles})


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="release 1.3's ASAP7 plan")
    parser.add_argument("--plan", required=True, help="the level's plan")
    options = parser.parse_args(arguments)
    try:
        base = read_plan(options.base)
        plan = read_plan(options.plan)
    except (OSError, UnicodeDecodeError, InputError) as error:
        print(f"spare_plan: FAIL, cannot judge: {error}")
        return 2
    if base["gated"]:
        print(f"spare_plan: FAIL, cannot judge: the base plan {options.base} lists an island gate")
        return 2
    differences = []
    for key in SAME_KEYS:
        if base.get(key) != plan.get(key):
            differences.append(f"{key}: {plan.get(key)} in the plan, {base.get(key)} in the base")
    # the origin, or with a wider gated island the middle of island c0r0
    base_width = base.get("island_width", 0.0)
    width = plan.get("island_width", base_width)
    shift = (width - base_width) / 2 if plan["gated"] else 0.0
    middle_x = plan["origin"][0] + shift
    same_origin = abs(plan["origin"][0] - base["origin"][0]) <= EPSILON
    same_middle = abs(middle_x - base["origin"][0]) <= EPSILON
    if not (same_origin or same_middle) or abs(plan["origin"][1] - base["origin"][1]) > EPSILON:
        differences.append(f"origin: {plan['origin']} in the plan"
                           + (f" (island middle at x {middle_x + base_width / 2:.3f} um)" if shift else "")
                           + f", {base['origin']} in the base"
                           + (f" (island middle at x {base['origin'][0] + base_width / 2:.3f} um)" if shift else ""))
    if mix_of(base, BASE_ROLES) != mix_of(plan, BASE_ROLES):
        missing = mix_of(base, BASE_ROLES) - mix_of(plan, BASE_ROLES)
        extra = mix_of(plan, BASE_ROLES) - mix_of(base, BASE_ROLES)
        differences.append(f"island mix: missing {dict(missing) or '-'}, not in the base {dict(extra) or '-'}")
    others = sorted({role for role, master in plan["mix"] if role not in BASE_ROLES + GATE_ROLES})
    if others:
        differences.append(f"roles {', '.join(others)}: neither release 1.3's nor the island gate's")
    if not plan["gated"] and base.get("island_width") != plan.get("island_width"):
        differences.append(f"island_width: {plan.get('island_width')} in the plan, {base.get('island_width')} "
                           "in the base, with no island gate")
    cells = sum(count for role, master, count in plan["cells"])
    form = "ungated"
    if plan["gated"]:
        gate = [master for role, master, count in plan["cells"] if role == "clockgate"][0]
        form = f"gated: {gate} per island, enable " + (f"on the net {plan['gate_enable']}" if "gate_enable" in plan
                                                        else "on the island's tie-low")
    print(f"spare_plan: {options.plan} against {options.base}: {form}; {cells} cells an island "
          f"({sum(count for role, master, count in base['cells'])} in the base), reach {plan['reach']:g} um, "
          f"island width {plan.get('island_width', '-')} um")
    for line in differences:
        print(f"spare_plan: {line}")
    if differences:
        print(f"spare_plan: FAIL, {len(differences)} differences from release 1.3's plan")
        return 1
    print("spare_plan: pass, release 1.3's plan" + (" with the island gate" if plan["gated"] else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
