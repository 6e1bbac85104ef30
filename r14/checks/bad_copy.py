#!/usr/bin/env python3
"""Writes a bad copy of one input of release 1.4's own checks, with one named fault.

Each own check of r14/checks.mk is seen to fail on a bad input (r14/checks/faults.mk):
this script makes that input from the good one, by a small edit of its text that must
match exactly where it is meant to (a fault that finds nothing to change, or more than
one place, stops the script with exit 2, so that a demonstration never runs on an
unchanged copy). The faults:

  def-flop-clock-open     DEF: spare_c0r0_flop0's clock pin taken off its net
  def-gate-enable-high    DEF: spare_c0r0_clockgate0's GATE moved from the island
                          gate's tie-low net to its tie-high net (the gate opened)
  netlist-rev-bit0        netlist: REV bit 0's two tie outputs swap nets, so the bit
                          flips (REV 0x20 reads 0x21)
  report-drop-spare-flop  chain report: the first spare flop's line left out
  netlist-flop-clock-low  netlist: spare_c0r0_flop0's clock pin on the constant 0
  netlist-gate-sce-low    netlist: spare_c0r0_clockgate0's SCE on the constant 0 (the
                          gate stays closed in shift)
  netlist-hold-cfg-ack    netlist: the register of cfg_ack takes its own output as data,
                          so that no reset sets it
  sdc-fast-clock          constraints: clk's functional period 1 ns
  netlist-pass-bypass     netlist: pass-through bit 5's second register takes the bit's
                          input port net, bypassing the first
  netlist-swap-gate       netlist: the first two-input NAND outside the spares and the
                          pass-through becomes a NOR
  report-drop-over-share  sign-off report.json: each rail's drop text set to 0.668 %
  def-pin-swap            DEF: the placements of pt_in_data[0] and pt_in_data[1] swap
  lef-pin-swap            LEF: the shapes of pt_in_data[0] and pt_in_data[1] swap

    bad_copy.py --fault NAME --input FILE --output FILE

Exits 0 with the copy written and the edit described, 2 when the fault cannot be made.
"""
import argparse
import json
import re
import sys


class FaultError(Exception):
    pass


def once(pattern, text, what, flags=0):
    """The one match of a pattern; none or several is an error."""
    found = list(re.finditer(pattern, text, flags))
    if len(found) != 1:
        raise FaultError(f"{what}: {len(found)} matches, one expected")
    return found[0]


def splice(text, match, group, value):
    """The text with one group of a match replaced."""
    return text[:match.start(group)] + value + text[match.end(group):]


def def_net_section(text):
    """Start and end of the DEF's NETS section (regular nets)."""
    start = once(r"^NETS \d+ ;", text, "NETS section", re.M).start()
    end = text.index("\nEND NETS", start)
    return start, end


def def_flop_clock_open(text):
    start, end = def_net_section(text)
    section = text[start:end]
    match = once(r" \( spare_c0r0_flop0 CLK \)", section, "spare_c0r0_flop0 CLK in NETS")
    section = section[:match.start()] + section[match.end():]
    return text[:start] + section + text[end:], "spare_c0r0_flop0 CLK taken off its net"


def def_gate_enable_high(text):
    start, end = def_net_section(text)
    section = text[start:end]
    pin = " ( spare_c0r0_clockgate0 GATE )"
    match = once(re.escape(pin), section, "spare_c0r0_clockgate0 GATE in NETS")
    section = section[:match.start()] + section[match.end():]
    match = once(r"^\s*- spare_c0r0_gatehi0_net( \( spare_c0r0_gatehi0 L_HI \))", section, "the gatehi net", re.M)
    section = section[:match.end(1)] + pin + section[match.end(1):]
    return text[:start] + section + text[end:], "spare_c0r0_clockgate0 GATE moved to spare_c0r0_gatehi0_net"


def netlist_rev_bit0(text):
    high = once(r"\\u_cfg_core\.u_rev_0\.u_tie_hi\s*\(\.L_HI\(([^)]*)\)\)", text, "REV bit 0 tie-high")
    low = once(r"\\u_cfg_core\.u_rev_0\.u_tie_lo\s*\(\.L_LO\(([^)]*)\)\)", text, "REV bit 0 tie-low")
    high_net, low_net = high.group(1), low.group(1)
    # replace the later match first, so that the earlier one's offsets hold
    for match, value in sorted(((high, low_net), (low, high_net)), key=lambda pair: -pair[0].start(1)):
        text = splice(text, match, 1, value)
    return text, f"REV bit 0: tie-high now on {low_net}, tie-low on {high_net}"


def report_drop_spare_flop(text):
    lines = text.splitlines(keepends=True)
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 4 and not line.startswith("#") and re.match(r"^spare_\S+_flop\d+$", words[2]):
            del lines[index]
            return "".join(lines), f"chain report: the line of {words[2]} left out"
    raise FaultError("the chain report names no spare flop")


def netlist_pin_constant(text, instance, pin, value):
    body = once(re.escape(instance) + r"\s*\((.*?)\);", text, instance, re.S)
    inner = body.group(1)
    pin_match = once(r"\." + pin + r"\(([^)]*)\)", inner, f"{instance} .{pin}")
    start = body.start(1) + pin_match.start(1)
    end = body.start(1) + pin_match.end(1)
    old = text[start:end]
    return text[:start] + value + text[end:], f"{instance} {pin}: {old} replaced by {value}"


def netlist_flop_clock_low(text):
    return netlist_pin_constant(text, "spare_c0r0_flop0 ", "CLK", "1'b0")


def netlist_gate_sce_low(text):
    return netlist_pin_constant(text, "spare_c0r0_clockgate0 ", "SCE", "1'b0")


def netlist_hold_cfg_ack(text):
    body = once(r"sg13g2_sdfrbpq_\d+ (\\u_cfg\.cfg_ack\S*)\s*\((.*?)\);", text, "the register of cfg_ack", re.S)
    output = once(r"\.Q\(([^)]*)\)", body.group(2), "its Q").group(1)
    return netlist_pin_constant(text, body.group(1) + " ", "D", output)


def sdc_fast_clock(text):
    match = once(r"^\s*set clk_period (5\.08626)\s*$", text, "clk's functional period", re.M)
    return splice(text, match, 1, "1.0"), "clk's functional period 5.08626 ns made 1.0 ns"


def netlist_pass_bypass(text):
    stage1 = once(r"sg13g2_sdfrbpq_\d+ \\u_pass\.stage1_data\[5\]\S*\s*\((.*?)\);", text,
                  "pass-through bit 5 stage 1", re.S)
    data = once(r"\.D\(([^)]*)\)", stage1.group(1), "its D").group(1)
    stage2 = once(r"sg13g2_sdfrbpq_\d+ (\\u_pass\.out_data\[5\]\S*)\s*\(", text, "pass-through bit 5 stage 2")
    return netlist_pin_constant(text, stage2.group(1) + " ", "D", data)


def netlist_swap_gate(text):
    for match in re.finditer(r"^\s*sg13g2_nand2_1 (\S+)\s*\(", text, re.M):
        name = match.group(1)
        if not name.startswith("spare_") and "u_pass" not in name:
            start = match.start() + match.group(0).index("sg13g2_nand2_1")
            end = start + len("sg13g2_nand2_1")
            return text[:start] + "sg13g2_nor2_1" + text[end:], f"{name}: sg13g2_nand2_1 made sg13g2_nor2_1"
    raise FaultError("no sg13g2_nand2_1 outside the spares")


def report_drop_over_share(text):
    report = json.loads(text)
    items = report["checks"]["ir"]["items"]
    changed = []
    for item in items:
        if item.get("name", "").startswith("drop/"):
            old = item["text"]
            item["text"] = re.sub(r"^\s*[0-9.]+\s*%", "0.668 %", old)
            changed.append(item["name"])
    if not changed:
        raise FaultError("the report's ir check lists no drop/ item")
    return json.dumps(report, indent=1), f"{', '.join(changed)} set to 0.668 %"


def def_pin_swap(text):
    places = []
    for bit in (0, 1):
        pin = once(r"^\s*- pt_in_data\[" + str(bit) + r"\] \+ NET .*?;", text, f"pin pt_in_data[{bit}]", re.M | re.S)
        place = once(r"\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) \w+", pin.group(0), f"pt_in_data[{bit}] placement")
        places.append((pin.start() + place.start(), pin.start() + place.end(), place.group(0)))
    (a0, a1, a), (b0, b1, b) = places
    text = text[:b0] + a + text[b1:]
    text = text[:a0] + b + text[a1:]
    return text, "placements of pt_in_data[0] and pt_in_data[1] swapped"


def lef_pin_swap(text):
    ports = []
    for bit in (0, 1):
        pin = once(r"^\s*PIN pt_in_data\[" + str(bit) + r"\]\s*$(.*?)^\s*END pt_in_data\[" + str(bit) + r"\]",
                   text, f"LEF pin pt_in_data[{bit}]", re.M | re.S)
        port = once(r"PORT.*?END", pin.group(1), f"pt_in_data[{bit}] PORT", re.S)
        ports.append((pin.start(1) + port.start(), pin.start(1) + port.end(), port.group(0)))
    (a0, a1, a), (b0, b1, b) = ports
    text = text[:b0] + a + text[b1:]
    text = text[:a0] + b + text[a1:]
    return text, "shapes of pt_in_data[0] and pt_in_data[1] swapped"


FAULTS = {
    "def-flop-clock-open": def_flop_clock_open,
    "def-gate-enable-high": def_gate_enable_high,
    "netlist-rev-bit0": netlist_rev_bit0,
    "report-drop-spare-flop": report_drop_spare_flop,
    "netlist-flop-clock-low": netlist_flop_clock_low,
    "netlist-gate-sce-low": netlist_gate_sce_low,
    "netlist-hold-cfg-ack": netlist_hold_cfg_ack,
    "sdc-fast-clock": sdc_fast_clock,
    "netlist-pass-bypass": netlist_pass_bypass,
    "netlist-swap-gate": netlist_swap_gate,
    "report-drop-over-share": report_drop_over_share,
    "def-pin-swap": def_pin_swap,
    "lef-pin-swap": lef_pin_swap,
}


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args(arguments)
    try:
        with open(options.input, encoding="utf-8") as handle:
            text = handle.read()
        bad, described = FAULTS[options.fault](text)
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
