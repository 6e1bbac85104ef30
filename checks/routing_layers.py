#!/usr/bin/env python3

import argparse
import sys

from def_file import DefError, read_def

# signal layers (Requirements, section 7)
SIGNAL_LAYERS = {
    "asap7": ["M1", "M2", "M3", "M4", "M5", "M6", "M7"],
    "ihp": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"],
}


# exits 1 on a violation, 2 on an input that cannot be read or judged
def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--kit", required=True, choices=sorted(SIGNAL_LAYERS))
    options = parser.parse_args(arguments)
    allowed = set(SIGNAL_LAYERS[options.kit])

    try:
        design = read_def(options.def_path)
    except (OSError, DefError) as error:
        print(f"routing_layers: cannot read: {error}", file=sys.stderr)
        return 2

    faults = []
    routed = 0

    # wires of signal nets; vias are not read, so a via stack that ends
    # without a wire or pin above the signal layers is not seen
    for net in design["nets"]:
        if net["use"] in ("POWER", "GROUND"):
            continue
        if net["routed"]:
            routed += 1
        outside = sorted(net["layers"] - allowed)
        if outside:
            faults.append(f"net {net['name']}: wires on {', '.join(outside)}")

    # signal pins
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for port in pin["ports"]:
            if port["layer"] is not None and port["layer"] not in allowed:
                faults.append(f"pin {pin['name']}: on {port['layer']}")

    if routed == 0:
        print("routing_layers: no signal net is routed", file=sys.stderr)
        return 2

    for fault in faults:
        print(f"routing_layers: {fault}")
    if faults:
        print(f"routing_layers: FAIL, {len(faults)} nets or pins off {min(allowed)}..{max(allowed)}")
        return 1
    print(f"routing_layers: pass, {routed} routed signal nets on {', '.join(SIGNAL_LAYERS[options.kit])}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
