#!/usr/bin/env python3
"""The pins, pin order and outline of a routed DEF equal those of release 1.0's.

Release 1.4 keeps release 1.0's outline, pins and pin order (Architecture plan, section
10; the macro is a drop-in for the IHP macro of releases 1.0 to 1.3). This check reads
both DEFs (release 1.0's routed DEF, build/ihp/eco/dsp_core.def, and the level's) and
asks:

- the same DIEAREA and the same database units;
- the same set of pins, signal and supply, each with the same net, direction and use,
  and the same shapes: for each port of the pin, its layer, rectangle, placement and
  orientation, in the order the DEF gives them;
- the same pin order: the die edge that each signal pin's first shape touches (as
  checks/pin_order.py reads it) and, along each edge, the order of the pins by their
  shapes' centres (west to east on the north and south edges, south to north on the
  west and east edges), compared pin by pin.

The pin order follows from equal shapes, but it is compared and printed on its own so
that the report gives each edge's count and the first difference of order where there
is one.

    pins_equal.py --old build/ihp/eco/dsp_core.def --new build/ihp_lp/eco/dsp_core.def

Exits 0 when everything is the same, 1 with the differences listed, 2 when a DEF cannot
be read or holds no signal pin.
"""
import argparse
import os
import sys

# the project's check modules (checks/)
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))

from def_file import DefError, die_box, pin_box, read_def  # noqa: E402
from pin_order import edge_of  # noqa: E402

SUPPLY_USES = ("POWER", "GROUND")
EDGES = ("north", "south", "west", "east")
# differences listed in full, then counted
LISTED = 30


def pins_of(design):
    """Pins by name; a name given twice is an error."""
    pins = {}
    for pin in design["pins"]:
        if pin["name"] in pins:
            raise DefError(f"pin {pin['name']} listed twice")
        pins[pin["name"]] = pin
    return pins


def shape_text(port):
    return f"layer {port['layer']} rect {port['rect']} place {port['place']}"


def edge_orders(design):
    """Signal pins along each edge, in order; and the pins on no single edge."""
    die = die_box(design)
    along = {edge: [] for edge in EDGES}
    stray = []
    for pin in design["pins"]:
        if pin["use"] in SUPPLY_USES:
            continue
        box = pin_box(pin)
        edge = edge_of(box, die) if box is not None else None
        if edge is None:
            stray.append(pin["name"])
            continue
        centre_x = (box[0] + box[2]) / 2
        centre_y = (box[1] + box[3]) / 2
        key = centre_x if edge in ("north", "south") else centre_y
        along[edge].append((key, pin["name"]))
    return {edge: [name for key, name in sorted(entries)] for edge, entries in along.items()}, sorted(stray)


def compare(old, new):
    """The differences between the two designs' outlines and pins, as text lines."""
    differences = []
    if old["units"] != new["units"]:
        differences.append(f"units: {old['units']} against {new['units']}")
    if die_box(old) != die_box(new):
        differences.append(f"DIEAREA: {die_box(old)} against {die_box(new)}")
    old_pins = pins_of(old)
    new_pins = pins_of(new)
    for name in sorted(set(old_pins) - set(new_pins)):
        differences.append(f"pin {name}: in release 1.0, not in the level")
    for name in sorted(set(new_pins) - set(old_pins)):
        differences.append(f"pin {name}: in the level, not in release 1.0")
    for name in sorted(set(old_pins) & set(new_pins)):
        a, b = old_pins[name], new_pins[name]
        for key in ("net", "direction", "use"):
            if a.get(key) != b.get(key):
                differences.append(f"pin {name}: {key} {a.get(key)} against {b.get(key)}")
        if len(a["ports"]) != len(b["ports"]):
            differences.append(f"pin {name}: {len(a['ports'])} shapes against {len(b['ports'])}")
            continue
        for index, (port_a, port_b) in enumerate(zip(a["ports"], b["ports"])):
            if port_a != port_b:
                differences.append(f"pin {name} shape {index}: {shape_text(port_a)} against {shape_text(port_b)}")
    return differences


def compare_order(old, new):
    """Differences of the pin order, edge by edge, and each edge's count in the level."""
    differences = []
    old_order, old_stray = edge_orders(old)
    new_order, new_stray = edge_orders(new)
    if old_stray != new_stray:
        differences.append(f"pins on no single edge: {old_stray[:6]} against {new_stray[:6]}")
    counts = []
    for edge in EDGES:
        a, b = old_order[edge], new_order[edge]
        counts.append(f"{edge} {len(b)}")
        if a == b:
            continue
        first = next((index for index, (x, y) in enumerate(zip(a, b)) if x != y), min(len(a), len(b)))
        differences.append(f"{edge} edge: {len(a)} pins against {len(b)}; first difference at place {first}: "
                           f"{a[first] if first < len(a) else '-'} against {b[first] if first < len(b) else '-'}")
    return differences, counts


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="release 1.0's routed DEF")
    parser.add_argument("--new", required=True, help="the level's routed DEF")
    options = parser.parse_args(arguments)
    try:
        old = read_def(options.old)
        new = read_def(options.new)
        for path, design in ((options.old, old), (options.new, new)):
            if not any(pin["use"] not in SUPPLY_USES for pin in design["pins"]):
                raise DefError(f"{path} holds no signal pin")
        differences = compare(old, new)
        order_differences, counts = compare_order(old, new)
    except (OSError, UnicodeDecodeError, DefError, ValueError, IndexError) as error:
        print(f"pins_equal: FAIL, cannot judge: {error}")
        return 2
    signal = sum(1 for pin in new["pins"] if pin["use"] not in SUPPLY_USES)
    supply = len(new["pins"]) - signal
    print(f"pins_equal: {options.new} against {options.old}")
    print(f"pins_equal: the level's pin order by edge: {', '.join(counts)}")
    every = differences + order_differences
    for line in every[:LISTED]:
        print(f"pins_equal: {line}")
    if len(every) > LISTED:
        print(f"pins_equal: ... and {len(every) - LISTED} more")
    if every:
        print(f"pins_equal: FAIL, {len(differences)} differences of outline and pins, "
              f"{len(order_differences)} of pin order")
        return 1
    print(f"pins_equal: pass, the same outline and {signal} signal and {supply} supply pins, "
          f"shape by shape, and the same order along each edge")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
