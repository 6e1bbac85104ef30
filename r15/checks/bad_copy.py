#!/usr/bin/env python3
"""Writes a bad copy of one input of release 1.5's own checks, with one named fault.

Each own check of r15/checks.mk is seen to fail on a bad input (r15/checks/faults.mk):
this script makes that input from the good one by a small edit of its text, as release
1.4's r14/checks/bad_copy.py does for its IHP level. That script's edits name IHP's cells
and pins; this one takes the kit (--kit asap7 for the release 1.5 level, --kit ihp for
trying the edits on an IHP layout) and names its cells and pins from the tables below.
An edit must match exactly where it is meant to: a fault that finds nothing to change,
or more than one place, stops the script with exit 2, so that a demonstration never runs
on an unchanged copy. The faults:

  def-flop-clock-open     DEF: spare_c0r0_flop0's clock pin taken off its net
  def-gate-enable-high    DEF: spare_c0r0_clockgate0's enable moved from its net to the
                          net of the island's gate tie-high (the gate opened)
  def-gate-enable-inverse DEF: spare_c0r0_clockgate0's enable moved to the input net of
                          the inverter that drives the net rst (ASAP7: rst is an
                          inverter behind the reset register's QN), the inverse of rst
  netlist-rev-bit0        netlist: REV bit 0's two tie outputs swap nets, so the bit
                          flips (REV 0x20 reads 0x21)
  report-drop-spare-flop  chain report: the first spare flop's line left out
  netlist-flop-clock-low  netlist: spare_c0r0_flop0's clock pin on the constant 0
  netlist-gate-test-low   netlist: spare_c0r0_clockgate0's test enable on the constant 0
                          (the gate stays closed in shift)
  netlist-hold-cfg-ack    netlist: the register of cfg_ack takes its own output as data,
                          so that no reset sets it
  sdc-fast-clock          constraints: clk's functional period a tenth of the level's
  sdc-clock-period        constraints: clk's functional period set to --value (in the
                          SDC's unit)
  netlist-pass-bypass     netlist: pass-through bit 5's second register takes the first
                          register's data net, bypassing it
  netlist-swap-gate       netlist: the first two-input NAND outside the spares and the
                          pass-through becomes a NOR
  netlist-port-invert     netlist: the port buffer of mem0_req becomes an inverter of
                          the same drive (the output port inverted)
  netlist-slvt-over-cap   netlist: low Vt logic cells made super-low Vt, in netlist order,
                          until the SLVT share is --value percent of the counted cells
  report-drop-set         sign-off report.json: each rail's drop text set to --value %
  def-pin-swap            DEF: the placements of pt_in_data[0] and pt_in_data[1] swap
  lef-pin-swap            LEF: the shapes of pt_in_data[0] and pt_in_data[1] swap
  plan-reach              spare plan: the reach line set to --value um

    bad_copy.py --kit asap7 --fault NAME --input FILE --output FILE [--value V]

Exits 0 with the copy written and the edit described, 2 when the fault cannot be made.
"""
import argparse
import json
import os
import re
import sys

# release 1.4's edits, whose helpers and kit-free faults this script reads
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "r14", "checks"))

import bad_copy as release14  # noqa: E402
from bad_copy import FaultError, def_net_section, netlist_pin_constant, once, splice  # noqa: E402

# the kits' cells and pins that the edits name
KITS = {
    "asap7": {
        "gate_enable": "ENA",
        "gate_test": "SE",
        "tie_high_pin": "H",
        "tie_low_pin": "L",
        "flop": r"SDF[HL]x\d+_ASAP7_75t_(?:L|SL|R)",
        "flop_output": "QN",
        "nand2": "NAND2x1_ASAP7_75t_L",
        "nor2": "NOR2x1_ASAP7_75t_L",
        # a buffer master and its inverter of the same drive, with their output pins
        "buffer": r"BUFx(\d+)_ASAP7_75t_L",
        "inverter": r"INVx\1_ASAP7_75t_L",
        "buffer_output": "Y",
        "inverter_output": "Y",
    },
    "ihp": {
        "gate_enable": "GATE",
        "gate_test": "SCE",
        "tie_high_pin": "L_HI",
        "tie_low_pin": "L_LO",
        "flop": r"sg13g2_sdfrbpq_\d+",
        "flop_output": "Q",
        "nand2": "sg13g2_nand2_1",
        "nor2": "sg13g2_nor2_1",
        "buffer": r"sg13g2_buf_(\d+)",
        "inverter": r"sg13g2_inv_\1",
        "buffer_output": "X",
        "inverter_output": "Y",
    },
}


def def_gate_enable_high(text, kit, value):
    table = KITS[kit]
    start, end = def_net_section(text)
    section = text[start:end]
    pin = f" ( spare_c0r0_clockgate0 {table['gate_enable']} )"
    match = once(re.escape(pin), section, f"spare_c0r0_clockgate0 {table['gate_enable']} in NETS")
    section = section[:match.start()] + section[match.end():]
    high = re.escape(f" ( spare_c0r0_gatehi0 {table['tie_high_pin']} )")
    match = once(r"^\s*- (\S+)(" + high + ")", section, "the net of the island gate's tie-high", re.M)
    section = section[:match.end(2)] + pin + section[match.end(2):]
    return (text[:start] + section + text[end:],
            f"spare_c0r0_clockgate0 {table['gate_enable']} moved to {match.group(1)}, the net of spare_c0r0_gatehi0")


def def_gate_enable_inverse(text, kit, value):
    table = KITS[kit]
    start, end = def_net_section(text)
    section = text[start:end]
    pin = f" ( spare_c0r0_clockgate0 {table['gate_enable']} )"
    match = once(re.escape(pin), section, f"spare_c0r0_clockgate0 {table['gate_enable']} in NETS")
    section = section[:match.start()] + section[match.end():]
    # the net rst and the inverter that drives it (an output pin Y)
    rst = once(r"^\s*- rst \( (\S+) Y \)", section, "the net rst driven by an inverter's Y", re.M)
    inverter = rst.group(1)
    source = once(r"^\s*- (\S+)((?: \( [^)]* \))*?) \( " + re.escape(inverter) + r" A \)", section,
                  f"the input net of {inverter}", re.M)
    section = section[:source.end()] + pin + section[source.end():]
    return (text[:start] + section + text[end:],
            f"spare_c0r0_clockgate0 {table['gate_enable']} moved to {source.group(1)}, the input of {inverter}, "
            "which drives rst")


def netlist_rev_bit0(text, kit, value):
    table = KITS[kit]
    high = once(r"\\u_cfg_core\.u_rev_0\.u_tie_hi\s*\(\." + table["tie_high_pin"] + r"\(([^)]*)\)\)", text,
                "REV bit 0 tie-high")
    low = once(r"\\u_cfg_core\.u_rev_0\.u_tie_lo\s*\(\." + table["tie_low_pin"] + r"\(([^)]*)\)\)", text,
               "REV bit 0 tie-low")
    high_net, low_net = high.group(1), low.group(1)
    # replace the later match first, so that the earlier one's offsets hold
    for match, replacement in sorted(((high, low_net), (low, high_net)), key=lambda pair: -pair[0].start(1)):
        text = splice(text, match, 1, replacement)
    return text, f"REV bit 0: tie-high now on {low_net}, tie-low on {high_net}"


def netlist_gate_test_low(text, kit, value):
    return netlist_pin_constant(text, "spare_c0r0_clockgate0 ", KITS[kit]["gate_test"], "1'b0")


def netlist_hold_cfg_ack(text, kit, value):
    table = KITS[kit]
    body = once(r"(?:" + table["flop"] + r") (\\u_cfg\.cfg_ack\S*)\s*\((.*?)\);", text, "the register of cfg_ack",
                re.S)
    output = once(r"\." + table["flop_output"] + r"\(([^)]*)\)", body.group(2), f"its {table['flop_output']}").group(1)
    return netlist_pin_constant(text, body.group(1) + " ", "D", output)


def clock_period(text):
    """The functional period of clk: the else branch of the constraints' mode switch
    (if {$mode eq "shift"} { set clk_period ... } else { set clk_period ... })."""
    return once(r"^\s*\} else \{\s*\n\s*set clk_period ([0-9.]+)\s*$", text, "clk's functional period", re.M)


def sdc_fast_clock(text, kit, value):
    match = clock_period(text)
    old = float(match.group(1))
    new = f"{old / 10:g}"
    return splice(text, match, 1, new), f"clk's functional period {match.group(1)} made {new}"


def sdc_clock_period(text, kit, value):
    if value is None:
        raise FaultError("sdc-clock-period needs --value, the new period")
    match = clock_period(text)
    return splice(text, match, 1, value), f"clk's functional period {match.group(1)} made {value}"


def netlist_pass_bypass(text, kit, value):
    table = KITS[kit]
    stage1 = once(r"(?:" + table["flop"] + r") \\u_pass\.stage1_data\[5\]\S*\s*\((.*?)\);", text,
                  "pass-through bit 5 stage 1", re.S)
    data = once(r"\.D\(([^)]*)\)", stage1.group(1), "its D").group(1)
    stage2 = once(r"(?:" + table["flop"] + r") (\\u_pass\.out_data\[5\]\S*)\s*\(", text, "pass-through bit 5 stage 2")
    return netlist_pin_constant(text, stage2.group(1) + " ", "D", data)


def netlist_swap_gate(text, kit, value):
    table = KITS[kit]
    for match in re.finditer(r"^\s*" + re.escape(table["nand2"]) + r" (\S+)\s*\(", text, re.M):
        name = match.group(1)
        if not name.startswith("spare_") and "u_pass" not in name:
            start = match.start() + match.group(0).index(table["nand2"])
            end = start + len(table["nand2"])
            return text[:start] + table["nor2"] + text[end:], f"{name}: {table['nand2']} made {table['nor2']}"
    raise FaultError(f"no {table['nand2']} outside the spares")


def netlist_port_invert(text, kit, value):
    table = KITS[kit]
    match = once(r"^(\s*)(" + table["buffer"] + r")( port_buffer_mem0_req\s*\()(.*?)\);", text,
                 "the port buffer of mem0_req", re.M | re.S)
    master = re.sub("^" + table["buffer"] + "$", table["inverter"], match.group(2))
    pins = match.group(5).replace(f".{table['buffer_output']}(", f".{table['inverter_output']}(")
    replaced = match.group(1) + master + match.group(4) + pins + ");"
    return (text[:match.start()] + replaced + text[match.end():],
            f"port_buffer_mem0_req: {match.group(2)} made {master}")


# instances of ASAP7 cells, with the flavour of their name (as checks/slvt_share.py reads it)
ASAP7_INSTANCE = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(SL|L|R)(\s+\S+\s*\()", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def netlist_slvt_over_cap(text, kit, value):
    if kit != "asap7":
        raise FaultError("netlist-slvt-over-cap is an ASAP7 fault (the share of its SLVT cells)")
    if value is None:
        raise FaultError("netlist-slvt-over-cap needs --value, the share in percent")
    share = float(value)
    cells = [match for match in ASAP7_INSTANCE.finditer(text) if not match.group(2).startswith(PHYSICAL)]
    slvt = sum(1 for match in cells if match.group(3) == "SL")
    wanted = int(share * len(cells) / 100.0) + 1
    if not cells or wanted > len(cells):
        raise FaultError(f"{len(cells)} counted cells: cannot reach {share}% SLVT")
    pieces = []
    last = 0
    made = 0
    for match in cells:
        if slvt + made >= wanted:
            break
        if match.group(3) != "L":
            continue
        pieces.append(text[last:match.start(3)])
        pieces.append("SL")
        last = match.end(3)
        made += 1
    if slvt + made < wanted:
        raise FaultError(f"only {made} low Vt cells to change, {wanted - slvt} needed")
    pieces.append(text[last:])
    return "".join(pieces), (f"{made} low Vt cells made SLVT: {slvt + made} of {len(cells)} counted cells, "
                             f"{100.0 * (slvt + made) / len(cells):.2f}%")


def report_drop_set(text, kit, value):
    if value is None:
        raise FaultError("report-drop-set needs --value, the drop in percent")
    report = json.loads(text)
    changed = []
    for item in report["checks"]["ir"]["items"]:
        if item.get("name", "").startswith("drop/"):
            old = item["text"]
            item["text"] = re.sub(r"^\s*[0-9.]+\s*%", f"{value} %", old)
            changed.append(item["name"])
    if not changed:
        raise FaultError("the report's ir check lists no drop/ item")
    return json.dumps(report, indent=1), f"{', '.join(changed)} set to {value} %"


def plan_reach(text, kit, value):
    if value is None:
        raise FaultError("plan-reach needs --value, the reach in um")
    match = once(r"^reach\s+(\S+)\s*$", text, "the plan's reach line", re.M)
    return splice(text, match, 1, value), f"the plan's reach {match.group(1)} um made {value} um"


def kit_free(fault):
    """A fault of release 1.4's script that names no cell or pin of a kit."""
    return lambda text, kit, value: fault(text)


FAULTS = {
    "def-flop-clock-open": kit_free(release14.def_flop_clock_open),
    "def-gate-enable-high": def_gate_enable_high,
    "def-gate-enable-inverse": def_gate_enable_inverse,
    "netlist-rev-bit0": netlist_rev_bit0,
    "report-drop-spare-flop": kit_free(release14.report_drop_spare_flop),
    "netlist-flop-clock-low": kit_free(release14.netlist_flop_clock_low),
    "netlist-gate-test-low": netlist_gate_test_low,
    "netlist-hold-cfg-ack": netlist_hold_cfg_ack,
    "sdc-fast-clock": sdc_fast_clock,
    "sdc-clock-period": sdc_clock_period,
    "netlist-pass-bypass": netlist_pass_bypass,
    "netlist-swap-gate": netlist_swap_gate,
    "netlist-port-invert": netlist_port_invert,
    "netlist-slvt-over-cap": netlist_slvt_over_cap,
    "report-drop-set": report_drop_set,
    "def-pin-swap": kit_free(release14.def_pin_swap),
    "lef-pin-swap": kit_free(release14.lef_pin_swap),
    "plan-reach": plan_reach,
}


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", required=True, choices=sorted(KITS))
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--value", help="the value that some faults set")
    options = parser.parse_args(arguments)
    try:
        with open(options.input, encoding="utf-8") as handle:
            text = handle.read()
        bad, described = FAULTS[options.fault](text, options.kit, options.value)
        if bad == text:
            raise FaultError("the copy is unchanged")
        with open(options.output, "w", encoding="utf-8") as handle:
            handle.write(bad)
    except (OSError, UnicodeDecodeError, ValueError, KeyError, FaultError) as error:
        print(f"bad_copy: cannot make {options.fault} from {options.input}: {error}", file=sys.stderr)
        return 2
    print(f"bad_copy: {options.fault}: {described}; {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
