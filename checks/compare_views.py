#!/usr/bin/env python3
"""Release 1.0's hand-off views of one kit against those of a later release.

The abstract (dsp_core.lef) must be the same: the macro's SIZE and ORIGIN; each pin's
name, direction, use, layers and rectangles; the pin order, that is the edge of each
signal pin and the order of the pins along each edge, read as checks/pin_order.py reads
it from a DEF (the edge that the pin's shape touches); and the obstructions, layer by
layer and rectangle by rectangle. A changed obstruction counts as a difference like a
changed pin: it changes the layers that the top may route over the block. Any difference
is listed and fails.

The timing models (dsp_core_<corner>.lib of each corner given) are compared for the
report only: for each timing arc (pin, related pin, timing type; the early groups of the
clock-to-output arcs, those with an sdf_cond, kept apart from the late ones) the worst
value of each table (cell_rise, cell_fall, rise_transition, fall_transition,
rise_constraint, fall_constraint), and the capacitance of each pin. The worst value is
the least of an early group's tables and of min_clock_tree_path, the largest of every
other table. A table moved where its worst value changed by more than the larger of
1 ps and 1% of the old value; a capacitance moved where it changed by more than the
larger of 0.001 fF and 1% of the old value. Moved tables, arcs added and removed and
moved capacitances are listed with old and new values. The tables' index values are
not compared.

    compare_views.py --kit asap7 --old build/asap7/handoff --new build/eco1/asap7/handoff \
        --corners slow fast --report build/eco1/asap7/handoff/compare_views.txt

Exits 0 when the abstracts are the same, 1 on a difference of the abstracts, 2 when an
input cannot be read (a missing file, a statement that is not read, a model without the
cell or without arcs).
"""
import argparse
import os
import sys

from handoff_lef import LefError, read_lef_macro
from liberty_file import Library, LibertyError, cell_pins
from pin_order import edge_of

MACRO = "dsp_core"
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


class ViewError(Exception):
    pass


# ---- the abstract ----------------------------------------------------------------

def rounded(box):
    # coordinates to a thousandth of a database unit, so that equal text compares equal
    return tuple(round(value, 6) for value in box)


def read_abstract(path):
    if not os.path.isfile(path):
        raise ViewError(f"{path}: no such file")
    try:
        macro = read_lef_macro(path, MACRO)
    except (LefError, ValueError, IndexError) as error:
        raise ViewError(f"{path}: {error}") from None
    if macro["size"] is None:
        raise ViewError(f"{path}: MACRO {MACRO} has no SIZE")
    if not macro["pins"]:
        raise ViewError(f"{path}: MACRO {MACRO} has no pins")
    return macro


def pin_order(macro):
    # {edge: [pin names along the edge]}, west to east on the north and south edges and
    # south to north on the west and east edges, and {pin: edge}; a pin that touches no
    # single edge has the edge None. Supply pins are left out, as checks/pin_order.py does
    width, height = macro["size"]
    die = (0.0, 0.0, width, height)
    edges = {}
    places = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            edges[name] = None
            continue
        box = (min(shape[1][0] for shape in pin["shapes"]), min(shape[1][1] for shape in pin["shapes"]),
               max(shape[1][2] for shape in pin["shapes"]), max(shape[1][3] for shape in pin["shapes"]))
        edge = edge_of(box, die)
        edges[name] = edge
        if edge in ("north", "south"):
            position = (box[0] + box[2]) / 2
        else:
            position = (box[1] + box[3]) / 2
        places.setdefault(edge, []).append((round(position, 6), name))
    order = {edge: [name for position, name in sorted(found)] for edge, found in places.items()}
    return order, edges


def compare_abstracts(old, new):
    # the differences, each a line of text
    faults = []

    # size and origin
    if rounded(old["size"]) != rounded(new["size"]):
        faults.append(f"SIZE {old['size'][0]} BY {old['size'][1]} became {new['size'][0]} BY {new['size'][1]}")
    if rounded(old["origin"]) != rounded(new["origin"]):
        faults.append(f"ORIGIN {old['origin']} became {new['origin']}")

    # the pins: names, direction, use, layers and rectangles
    for name in sorted(set(old["pins"]) - set(new["pins"])):
        faults.append(f"pin {name}: removed")
    for name in sorted(set(new["pins"]) - set(old["pins"])):
        faults.append(f"pin {name}: added")
    for name in sorted(set(old["pins"]) & set(new["pins"])):
        before = old["pins"][name]
        after = new["pins"][name]
        for key in ("direction", "use"):
            if before[key] != after[key]:
                faults.append(f"pin {name}: {key} {before[key]} became {after[key]}")
        old_shapes = sorted((layer, rounded(box)) for layer, box in before["shapes"])
        new_shapes = sorted((layer, rounded(box)) for layer, box in after["shapes"])
        for layer, box in old_shapes:
            if (layer, box) not in new_shapes:
                faults.append(f"pin {name}: shape {box} on {layer} removed")
        for layer, box in new_shapes:
            if (layer, box) not in old_shapes:
                faults.append(f"pin {name}: shape {box} on {layer} added")
        if len(old_shapes) != len(new_shapes) and set(old_shapes) == set(new_shapes):
            faults.append(f"pin {name}: {len(old_shapes)} shapes became {len(new_shapes)}")

    # the pin order: the edge of each signal pin, then the order along each edge
    old_order, old_edges = pin_order(old)
    new_order, new_edges = pin_order(new)
    for name in sorted(set(old_edges) & set(new_edges)):
        if old_edges[name] != new_edges[name]:
            faults.append(f"pin {name}: on the {old_edges[name] or 'no single'} edge, "
                          f"now on the {new_edges[name] or 'no single'} edge")
    for edge in sorted(set(old_order) | set(new_order), key=str):
        before = old_order.get(edge, [])
        after = new_order.get(edge, [])
        if before == after:
            continue
        for position, (first, second) in enumerate(zip(before, after)):
            if first != second:
                faults.append(f"pin order, {edge or 'no single'} edge: position {position + 1} "
                              f"was {first}, now {second}")
                break
        else:
            faults.append(f"pin order, {edge or 'no single'} edge: {len(before)} pins became {len(after)}")

    # the obstructions, layer by layer
    old_obstructions = sorted((layer, rounded(box)) for layer, box in old["obstruction_shapes"])
    new_obstructions = sorted((layer, rounded(box)) for layer, box in new["obstruction_shapes"])
    for layer, box in old_obstructions:
        if (layer, box) not in new_obstructions:
            faults.append(f"obstruction {box} on {layer} removed")
    for layer, box in new_obstructions:
        if (layer, box) not in old_obstructions:
            faults.append(f"obstruction {box} on {layer} added")
    if len(old_obstructions) != len(new_obstructions) and set(old_obstructions) == set(new_obstructions):
        faults.append(f"{len(old_obstructions)} obstruction shapes became {len(new_obstructions)}")
    return faults, old_order


# ---- the timing models -------------------------------------------------------------

def read_model(path):
    # ({arc: {table: worst value in ps}}, {pin: capacitance in fF}); an arc is
    # (pin, related pin, timing type), the timing type of an early group marked so
    if not os.path.isfile(path):
        raise ViewError(f"{path}: no such file")
    try:
        library = Library(path)
        cells = [cell for cell in library.cells() if cell.name == MACRO]
        if len(cells) != 1:
            raise ViewError(f"{path}: {len(cells)} cells named {MACRO}")
        for bus in cells[0].children("bus"):
            if bus.children("timing"):
                raise ViewError(f"{path}: bus {bus.name} has timing groups of its own, which are not read")
        arcs = {}
        capacitances = {}
        for pin, direction in cell_pins(library, cells[0]):
            value = pin.attribute("capacitance")
            if value is None:
                raise ViewError(f"{path}: pin {pin.name} has no capacitance")
            capacitances[pin.name] = float(value) * library.capacitance_scale
            for timing in pin.children("timing"):
                arc, tables = read_arc(library, pin.name, timing, path)
                key = arc
                count = 1
                while key in arcs:
                    # a second group of the same arc is kept apart by its place in the file
                    count += 1
                    key = arc[:2] + (f"{arc[2]} #{count}",)
                arcs[key] = tables
    except (LibertyError, OSError, ValueError) as error:
        raise ViewError(f"{path}: {error}") from None
    if not capacitances:
        raise ViewError(f"{path}: the cell has no pins")
    if not arcs:
        raise ViewError(f"{path}: the cell has no timing arcs")
    return arcs, capacitances


def read_arc(library, pin_name, timing, path):
    kind = timing.attribute("timing_type", "combinational")
    related = timing.attribute("related_pin", "")
    early = timing.attribute("sdf_cond") is not None or kind == "min_clock_tree_path"
    label = f"{kind} early" if timing.attribute("sdf_cond") is not None else kind
    what = f"{path}: pin {pin_name}, arc {label} from {related or '-'}"
    tables = {}
    for group in timing.groups:
        if group.kind not in TABLES:
            raise ViewError(f"{what}: table {group.kind} is not read")
        table = library.table(group, what)
        values = [value * library.time_scale for row in table.rows for value in row]
        tables[group.kind] = min(values) if early else max(values)
    if not tables:
        raise ViewError(f"{what}: no tables")
    return (pin_name, related, label), tables


def moved(old, new, floor, share):
    return abs(new - old) > max(floor, share * abs(old))


def compare_models(old, new, floor=1.0, share=0.01, cap_floor=0.001):
    # (lines of the report, counts)
    old_arcs, old_caps = old
    new_arcs, new_caps = new
    lines = []
    counts = {"arcs": 0, "tables": 0, "moved tables": 0, "moved arcs": 0, "added": 0, "removed": 0,
              "pins": 0, "moved capacitances": 0}
    moved_lines = []
    for arc in sorted(set(old_arcs) & set(new_arcs)):
        counts["arcs"] += 1
        before = old_arcs[arc]
        after = new_arcs[arc]
        arc_moved = False
        for table in TABLES:
            if table in before and table in after:
                counts["tables"] += 1
                if moved(before[table], after[table], floor, share):
                    counts["moved tables"] += 1
                    arc_moved = True
                    change = after[table] - before[table]
                    moved_lines.append(f"  moved   {arc_name(arc)} {table}: {before[table]:.2f} -> "
                                       f"{after[table]:.2f} ps ({change:+.2f} ps)")
            elif table in before:
                arc_moved = True
                moved_lines.append(f"  moved   {arc_name(arc)} {table}: {before[table]:.2f} ps -> no table")
            elif table in after:
                arc_moved = True
                moved_lines.append(f"  moved   {arc_name(arc)} {table}: no table -> {after[table]:.2f} ps")
        if arc_moved:
            counts["moved arcs"] += 1
    lines.extend(moved_lines)
    for arc in sorted(set(new_arcs) - set(old_arcs)):
        counts["added"] += 1
        lines.append(f"  added   {arc_name(arc)}: {table_values(new_arcs[arc])}")
    for arc in sorted(set(old_arcs) - set(new_arcs)):
        counts["removed"] += 1
        lines.append(f"  removed {arc_name(arc)}: {table_values(old_arcs[arc])}")
    for pin in sorted(set(old_caps) & set(new_caps)):
        counts["pins"] += 1
        if moved(old_caps[pin], new_caps[pin], cap_floor, share):
            counts["moved capacitances"] += 1
            lines.append(f"  capacitance {pin}: {old_caps[pin]:.4f} -> {new_caps[pin]:.4f} fF "
                         f"({new_caps[pin] - old_caps[pin]:+.4f} fF)")
    for pin in sorted(set(old_caps) ^ set(new_caps)):
        side = "removed" if pin in old_caps else "added"
        lines.append(f"  capacitance {pin}: pin {side}")
    return lines, counts


def arc_name(arc):
    pin, related, kind = arc
    return f"{pin} {kind}" + (f" from {related}" if related else "")


def table_values(tables):
    return ", ".join(f"{table} {tables[table]:.2f} ps" for table in TABLES if table in tables)


# ---- the report ----------------------------------------------------------------------

def run(arguments):
    # (lines of the report, exit status)
    lines = [f"compare views {arguments.kit}: release 1.0 {arguments.old}, compared {arguments.new}"]
    old_abstract = read_abstract(os.path.join(arguments.old, "dsp_core.lef"))
    new_abstract = read_abstract(os.path.join(arguments.new, "dsp_core.lef"))
    old_models = {}
    new_models = {}
    for corner in arguments.corners:
        old_models[corner] = read_model(os.path.join(arguments.old, f"dsp_core_{corner}.lib"))
        new_models[corner] = read_model(os.path.join(arguments.new, f"dsp_core_{corner}.lib"))

    # the abstract, which must be the same
    faults, order = compare_abstracts(old_abstract, new_abstract)
    size = old_abstract["size"]
    signal = sum(len(names) for names in order.values())
    shapes = sum(len(pin["shapes"]) for pin in old_abstract["pins"].values())
    edges = ", ".join(f"{edge or 'no single edge'} {len(order[edge])}" for edge in sorted(order, key=str))
    layers = " ".join(sorted(old_abstract["obstructions"]))
    lines.append(f"abstract: release 1.0 size {size[0]} by {size[1]} um, {len(old_abstract['pins'])} pins "
                 f"with {shapes} shapes, {signal} signal pins in order ({edges}), "
                 f"{len(old_abstract['obstruction_shapes'])} obstruction shapes on {layers}")
    for fault in faults:
        lines.append(f"abstract: {fault}")
    if faults:
        lines.append(f"abstract: FAIL, {len(faults)} differences")
    else:
        lines.append("abstract: PASS, size, origin, pins (name, direction, use, layers, rectangles), "
                     "pin order and obstructions the same")

    # the timing models, for the report only
    for corner in arguments.corners:
        model_lines, counts = compare_models(old_models[corner], new_models[corner],
                                             arguments.delay_floor, arguments.share / 100.0,
                                             arguments.capacitance_floor)
        lines.append(f"model {corner}: {len(old_models[corner][0])} arcs in release 1.0, "
                     f"{len(new_models[corner][0])} compared; {counts['arcs']} arcs and {counts['tables']} "
                     f"tables in both, {counts['moved tables']} tables of {counts['moved arcs']} arcs moved by "
                     f"more than {arguments.delay_floor:g} ps or {arguments.share:g}%, whichever is larger; "
                     f"{counts['added']} arcs added, {counts['removed']} removed; {counts['moved capacitances']} "
                     f"of {counts['pins']} pin capacitances moved by more than "
                     f"{arguments.capacitance_floor:g} fF or {arguments.share:g}%, whichever is larger")
        lines.extend(model_lines)
    lines.append("models: report only, they do not decide the result")
    return lines, 1 if faults else 0


def main(argv):
    parser = argparse.ArgumentParser(description="release 1.0's hand-off views of one kit against a later release's")
    parser.add_argument("--kit", required=True)
    parser.add_argument("--old", required=True, help="folder of release 1.0's views")
    parser.add_argument("--new", required=True, help="folder of the views compared")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--delay-floor", type=float, default=1.0, help="ps")
    parser.add_argument("--share", type=float, default=1.0, help="percent of the old value")
    parser.add_argument("--capacitance-floor", type=float, default=0.001, help="fF")
    parser.add_argument("--report", help="also write the report to this file")
    arguments = parser.parse_args(argv)
    try:
        lines, status = run(arguments)
    except ViewError as error:
        lines = [f"compare views {arguments.kit}: FAIL, cannot read the views: {error}"]
        status = 2
    if status == 0:
        lines.append(f"compare views {arguments.kit}: PASS")
    elif status == 1:
        lines.append(f"compare views {arguments.kit}: FAIL")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w", encoding="utf-8") as handle:
            handle.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
