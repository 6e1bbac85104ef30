#!/usr/bin/env python3

import argparse
import re
import sys

from def_file import DefError, read_def
from routing_layers import SIGNAL_LAYERS

# metal stack from the bottom, by kit
STACKS = {
    "asap7": ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"],
    "ihp": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"],
}

# settings of the flow that name signal layers
LAYER_SETTINGS = ["signal_layers", "clock_layers", "bus_layers"]


def layers_of(value, stack):
    # "M2-M7" is a range of the stack, "M4" one layer
    value = value.strip("{}\" ")
    if "-" in value:
        low, high = value.split("-", 1)
        if low not in stack or high not in stack:
            raise ValueError(f"unknown layer in {value}")
        first = stack.index(low)
        last = stack.index(high)
        if last < first:
            raise ValueError(f"range {value} runs downwards")
        return stack[first:last + 1]
    if value not in stack:
        raise ValueError(f"unknown layer {value}")
    return [value]


def read_settings(path):
    # set kit(NAME) VALUE lines of the kit's setup
    settings = {}
    pattern = re.compile(r"^\s*set\s+kit\((\w+)\)\s+(.+?)\s*$")
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# exits 1 on a violation, 2 on an input that cannot be read or judged
def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("setup", help="the kit's setup script of the flow")
    parser.add_argument("def_path")
    parser.add_argument("--kit", required=True, choices=sorted(STACKS))
    options = parser.parse_args(arguments)
    stack = STACKS[options.kit]
    allowed = SIGNAL_LAYERS[options.kit]

    try:
        settings = read_settings(options.setup)
        design = read_def(options.def_path)
    except (OSError, DefError) as error:
        print(f"flow_layers: cannot read: {error}", file=sys.stderr)
        return 2

    faults = []
    lines = []

    # layer settings
    for name in LAYER_SETTINGS:
        if name not in settings:
            print(f"flow_layers: {options.setup} sets no kit({name})", file=sys.stderr)
            return 2
        try:
            layers = layers_of(settings[name], stack)
        except ValueError as error:
            print(f"flow_layers: kit({name}): {error}", file=sys.stderr)
            return 2
        outside = [layer for layer in layers if layer not in allowed]
        lines.append(f"kit({name}) {settings[name]}")
        if outside:
            faults.append(f"kit({name}) {settings[name]} reaches {', '.join(outside)}")

    # layers given routing adjustments
    adjustments = settings.get("route_adjustments", "").strip("{}").split()
    for layer in adjustments[0::2]:
        if layer not in allowed:
            faults.append(f"kit(route_adjustments) names {layer}")

    # signal pins
    pins = 0
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for port in pin["ports"]:
            if port["layer"] is None:
                continue
            pins += 1
            if port["layer"] not in allowed:
                faults.append(f"pin {pin['name']} on {port['layer']}")
    if pins == 0:
        print("flow_layers: the DEF has no signal pin shapes", file=sys.stderr)
        return 2

    for line in lines:
        print(f"flow_layers: {line}")
    for fault in faults:
        print(f"flow_layers: {fault}")
    if faults:
        print(f"flow_layers: FAIL, {len(faults)} settings or pins off {allowed[0]}-{allowed[-1]}")
        return 1
    print(f"flow_layers: pass, settings and {pins} pin shapes on {allowed[0]}-{allowed[-1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
